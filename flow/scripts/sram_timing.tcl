# SRAM pin timing
#
# Worst setup and hold slack at each macro's pin groups, the worst read path from A_DOUT, and the hold misses
# of the mode by kind of endpoint, at one corner. A routed database is extracted with sign-off's rules and
# its capacitance scale for the corner; a placed one is estimated.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {tx_data[*] tx_busy}]
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "sram timing: one corner a session, not '$corner'" }

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef [file join $::env(OBJECTS_DIR) sram_timing_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted, capacitance times $scale"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "sram timing: $::env(CHECK_ODB), $corner corner, [file tail $::env(TIMING_SDC)], $parasitics"

# Worst slack of a pin list, or a dash where nothing is timed
proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { return "      -" }
  return [format "%7.3f" [tcl::mathfunc::min {*}$values]]
}

set groups {A_ADDR A_MEN B_DIN B_ADDR B_MEN A_BIST B_BIST}
puts [format "sram timing: %-10s %s  %s" macro [join [lmap group $groups {format "%-15s" $group}] " "] "read"]
puts [format "sram timing: %-10s %s" "" [join [lmap group $groups {format "%-15s" " setup    hold"}] " "]]
set found 0
foreach inst [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  incr found
  set name [get_full_name $inst]
  regsub {.*(u_noise_bank_[0-9]+|gen_accum.[0-9]+.).*} $name {\1} short
  regsub {u_noise_bank_} $short {noise_} short
  regsub {gen_accum.([0-9]+).} $short {bank_\1} short
  set line [format "sram timing: %-10s" $short]
  foreach group $groups {
    set pins [get_pins -quiet $name/${group}*]
    append line [format " %s %s" [worst $pins slack_max] [worst $pins slack_min]]
  }
  set read "      -"
  foreach path [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1] {
    set read [format "%7.3f" [get_property $path slack]]
  }
  puts "$line $read"
}
if {$found != 10} { error "sram timing: $found SRAM macros found, 10 expected" }

# Hold misses by kind of endpoint
set kinds {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[regexp {u_macro/([AB]_(BIST_)?[A-Z]+)} $pin -> kind]} {
    set kind "sram $kind"
  } else {
    set kind [regsub {\$.*} [regsub {\[[0-9]+\]} [lindex [split [regsub {/[^/]*$} $pin ""] .] end] ""] ""]
  }
  dict incr kinds $kind
}
if {![dict size $kinds]} { set kinds none }
puts "sram timing: hold misses by endpoint: $kinds"
report_worst_slack -max
report_worst_slack -min
