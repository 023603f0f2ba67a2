# Butterwort-HDT functional mode

# Hold the scan test mode off
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Hold the memory test request off
set_case_analysis 0 [get_ports mbist_en]

source flow/sdc/butterwort_mission.sdc
