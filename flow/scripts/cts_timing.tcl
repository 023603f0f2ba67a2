# Timing after the clock tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock tree timing: $::env(CHECK_ODB), $::env(CORNERS) corner, [file tail $::env(TIMING_SDC)], placement estimate"

# Summarize setup and hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 60 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
