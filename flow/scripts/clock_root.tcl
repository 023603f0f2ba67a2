# Clock root buffer

# Find the buffer that the clock pad drives
proc clock_root_buffer {} {
  foreach iterm [[core_net clk] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match "clock_root*" [$inst getName]]} { return $inst }
  }
  error "no root buffer on the clock pad"
}
