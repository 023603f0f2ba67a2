# Clock root buffer, rebuilt tree

source [file join [file dirname [info script]] pad_nets.tcl]
set block [ord::get_db_block]

# Buffer the clock pad
# The pad's input cell drives a millimetre of trunk poorly (0.8 ns of slew at the slow corner), so one large
# buffer beside its core pin takes every load. It is an sg13g2_buf_8, since the pad's own fall time at 16 fF
# is within 10 ps of the clock-path limit.
set pad_net [core_net clk]
set pad_box [[$pad_net getFirstOutput] getBBox]
set core [$block getCoreArea]
set root_x [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$core yMin]] + 2.0}]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clk_root
puts [format "clock structure: root buffer at (%.1f, %.1f) drives %d loads" $root_x $root_y [llength $loads]]
detailed_placement
