# Clock tree completion and repair, rebuilt tree

set scripts [file dirname [info script]]
source $scripts/pad_nets.tcl
source $scripts/clock_root.tcl

# Rebuild the clk tree from its sinks
# CLOCK_SLEW_REPAIR (flow/backend.mk) is the slew in ns above which the repair pass makes a clock net's driver
# larger, or 'none' for no repair pass.
source $scripts/clock_tree.tcl
proc clock_slew_repair {} {
  if {$::env(CLOCK_SLEW_REPAIR) ne "none"} { repair_clock_slew $::env(CLOCK_SLEW_REPAIR) }
}
detailed_placement
clock_slew_repair

# Balance the gated trees and hang the macros on their early branch
source $scripts/clock_balance_rebuilt.tcl
source $scripts/macro_clock_rebuilt.tcl

# Repair the slew again on the legalized tree, twice, since legalization can move a repair's own buffers
foreach pass {1 2} {
  detailed_placement
  clock_slew_repair
}
detailed_placement

# Space the clock wires that switch in every cycle
# The free registers' tree, the trunk and the receive tree up to its word gates run at idle too, and routed at
# the minimum spacing their coupling doubled the tree stage's estimate of their power. Twice the spacing on every
# layer roughly halves the coupling. The receive unit gate is always open. The trees behind the gates that open
# in every cycle of traffic (the memory gate's macro branch, and the ingest, accumulation, window and merge timer
# gates) switch at partial load as at full load, 1.07 of 1.13 mW in runs/012, so they take the same rule: it
# lowers partial and full load by the same amount. The trees behind the bank-level gates switch at partial load
# less than 40% as often as at full load and keep the minimum spacing.
create_ndr -name clock_spaced -spacing *2
set ::traffic_gates {*u_clock_reset.u_gate_memory.* *u_clock_reset.u_gate_ingest.* *u_clock_reset.u_gate_accum.*
  *u_clock_reset.u_gate_window.* *u_rx_merge.u_gate_timer.* *u_gate_rx*}
proc traffic_gate {inst} {
  foreach pattern $::traffic_gates {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
proc spaced_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match "*u_clock_reset.u_mux_*" [$inst getName]] ||
        ([traffic_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets {*}[spaced_nets [$out getNet]] }
      }
    }
  }
  return $nets
}
set spaced [lsort -unique [concat [spaced_nets [core_net clk]] [spaced_nets [core_net rx_clk]]]]
foreach net $spaced {
  assign_ndr -ndr clock_spaced -net [$net getName]
}
puts "clock structure: [llength $spaced] clock nets that switch at idle or with all traffic routed at twice the spacing"

# Read the flow constraints again on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $scripts/receive_hold.tcl
source $scripts/input_hold.tcl

# Leave the trigger port to its clock scripts
# Its budgets count from the forwarded tx_clk, which clock_balance.tcl delays against the beats. With both
# corners loaded the forwarded clock takes the slow latency at the fast corner, and repair would chase misses
# that neither corner has.
set_false_path -to [get_ports {tx_data[*] tx_busy}]

# Leave the half-rate clock's hold to the routed ECO
# With both corners loaded, clk_half takes the slow corner's latency up to its divider at the fast corner too,
# so hold into the trigger transmitter's registers reads 3.4 ns short at the fast corner (66 endpoints, -3.72 ns
# on the tree of runs/011). Repair then stops on those paths and leaves every real hold miss of the tree in
# place. Hold from and to clk_half is repaired in the ECO at the fast corner alone.
set_false_path -hold -from [get_clocks clk_half]
set_false_path -hold -to [get_clocks clk_half]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
