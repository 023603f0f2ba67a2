# Clock tree completion and repair

set scripts [file dirname [info script]]

# Balance the gated trees and hang the macros on their early branch
source $scripts/clock_balance.tcl
source $scripts/macro_clock.tcl
detailed_placement

# Read the flow constraints again on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $scripts/receive_hold.tcl

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
