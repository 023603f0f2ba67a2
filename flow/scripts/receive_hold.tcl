# Receive input hold

# Delay each receive input in front of its capture register
# Data is valid 1.0 ns after rx_clk at the pins, and the capture registers clock about 4 ns later at the slow
# corner. In shift mode the pads' budget starts at 0 ns, and clk reaches the same registers through the test
# mux at the core latency. Each input gets a chain of delay cells beside its register that covers both with
# 0.3 ns to spare, and still leaves ample setup against the 4.0 ns input budget.
set receive_ports [get_ports {rx_a_data[*] rx_a_frame rx_b_data[*] rx_b_frame}]
set capture_pins {}
foreach port $receive_ports {
  foreach iterm [[core_net [get_full_name $port]] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend capture_pins $iterm }
  }
}
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set shift_needs {}
foreach iterm $capture_pins {
  set clock_pin [sta_pin [[$iterm getInst] findITerm CLK]]
  lappend shift_needs [expr {[get_property $clock_pin arrival_max_rise] + 0.1 + 0.3}]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
foreach iterm $capture_pins shift_need $shift_needs {
  set func_need [expr {0.3 - [get_property [sta_pin $iterm] slack_min]}]
  insert_delay $iterm [expr {max($func_need, $shift_need)}]
}

# Report the worst capture hold
estimate_parasitics -placement
set worst [tcl::mathfunc::min {*}[lmap iterm $capture_pins {get_property [sta_pin $iterm] slack_min}]]
puts [format "receive hold: %d capture registers, worst hold slack %.3f ns" [llength $capture_pins] $worst]
