# Receive input hold

# Delay each receive input in front of its capture register
# Data is valid 1.0 ns after rx_clk at the pins, and the capture registers clock about 4 ns later at the slow
# corner. Each input gets a chain of delay cells beside its register that covers its functional hold with
# 0.3 ns to spare, and still leaves ample setup against the 4.0 ns input budget. The shift constraints do not
# time these data pins (the pads' capture is not part of a shift), so shift mode sets no length.
set receive_ports [get_ports {rx_a_data[*] rx_a_frame rx_b_data[*] rx_b_frame}]
set capture_pins {}
foreach port $receive_ports {
  foreach iterm [[core_net [get_full_name $port]] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend capture_pins $iterm }
  }
}
estimate_parasitics -placement
foreach iterm $capture_pins {
  set need [expr {0.3 - [get_property [sta_pin $iterm] slack_min]}]
  if {$need > 0} { insert_delay $iterm $need }
}

# Report the worst capture hold
estimate_parasitics -placement
set worst [tcl::mathfunc::min {*}[lmap iterm $capture_pins {get_property [sta_pin $iterm] slack_min}]]
puts [format "receive hold: %d capture registers, worst hold slack %.3f ns" [llength $capture_pins] $worst]
