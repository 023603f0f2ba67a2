# Butterwort-HDT memory test mode

# Hold the memory test request on
set_case_analysis 1 [get_ports mbist_en]
# Hold the scan test mode off
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/butterwort_mission.sdc
