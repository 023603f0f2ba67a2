# Timing after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "placed timing: $::env(CHECK_ODB) with $::env(TIMING_SDC)"

# Summarize setup and hold over both corners
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# List the worst setup endpoints and paths
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
