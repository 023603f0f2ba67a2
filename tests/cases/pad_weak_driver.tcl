# Weak trigger clock pad in a database copy

# Give the tx_clk pad the kit's 4 mA output cell, which has the same pins as the 30 mA one
read_db $::env(FAULT_IN)
set pad [[ord::get_db_block] findInst pad_e07_tx_clk]
$pad swapMaster [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
puts "pad weak driver: [$pad getName] is now [[$pad getMaster] getName]"
write_db $::env(FAULT_OUT)
