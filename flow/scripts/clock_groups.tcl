# Clock arrival by register group
# Prints, for every group of clk registers (a register's name without its bit index), the earliest and latest
# arrival of its clock pins at the run's corner in the functional constraints, for the spread and its offsets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef [file join $::env(OBJECTS_DIR) clock_groups_$::env(CORNERS).spef]
write_spef $spef
read_spef $spef

set groups [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  if {[get_name [get_property $pin clocks]] ne "clk"} continue
  if {[[[$pin instance] cell] name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "clock groups: no arrival at [get_full_name $pin]" }
  set name [get_full_name $pin]
  regsub {/CLK$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub {_reg$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  if {![dict exists $groups $name]} { dict set groups $name [list $arrival $arrival 0] }
  lassign [dict get $groups $name] low high number
  dict set groups $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [expr {$number + 1}]]
  incr count
}
if {!$count} { error "clock groups: no clk register read" }
puts "clock groups: $::env(CHECK_ODB), $::env(CORNERS) corner, extracted, $count clk registers in [dict size $groups] groups"
dict for {name values} $groups {
  puts [format "clock group: %-64s %7.3f %7.3f %5d" $name {*}$values]
}
