# Butterwort-HDT functional mode

# Hold the scan test mode off
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Hold the memory test request off
set_case_analysis 0 [get_ports mbist_en]

source flow/sdc/butterwort_mission.sdc

# Clock path slew, measured by scripts/clock_slew.tcl because OpenSTA's slew checks skip clock path limits
set_max_transition -clock_path 0.20 [all_clocks]

# Scan data pins behind the receive pads
# scan_en is held low here, so no scan flop takes its scan data pin, though the kit's Liberty gives those pins
# unconditional setup and hold checks. The chain heads take the receive pads there, behind the delay that
# their hold in shift mode needs, and that delay would read as a miss of the receive crossing bound on pins
# that capture nothing in this mode. The walk follows each pad's net through buffers and delay cells, and
# only the checks from CLK to SCD of the heads it finds are disabled.
set scan_heads {}
set nets [get_nets -of_objects [get_pins pad_*_rx_a_data_*/p2c]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend scan_heads $pin
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set nets $next
}
set_disable_timing -from CLK -to SCD [get_cells -of_objects $scan_heads]
