# Timing after routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract with the rules that sign-off uses, one corner per session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef [file join $::env(OBJECTS_DIR) final_timing_$::env(CORNERS).spef]
write_spef $spef
read_spef $spef
puts "final timing: $::env(CHECK_ODB), $::env(CORNERS) corner, [file tail $::env(TIMING_SDC)]"

# Summarize setup and hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
