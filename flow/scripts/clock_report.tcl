# Clock tree report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed database with sign-off's rules, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set spef [file join $::env(OBJECTS_DIR) clock_report_$::env(CORNERS).spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock report: $::env(CHECK_ODB), $::env(CORNERS) corner, [file tail $::env(TIMING_SDC)], $parasitics"

# Sum up a list of arrivals
proc spread {values} {
  set count [llength $values]
  if {!$count} { return "none" }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high]
}

proc print_spread {label values} {
  set summary [spread $values]
  if {$summary eq "none"} {
    puts [format "  %-34s none" $label]
    return
  }
  lassign $summary count low mean high
  puts [format "  %-34s %6d  %6.3f  %6.3f  %6.3f  %6.3f" $label $count $low $mean $high [expr {$high - $low}]]
}

# Sort register clock pins by clock
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    lappend macro_pins [get_pins "[$inst getName]/$pin"]
  }
}
array set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set name [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
  lappend arrivals($name) $arrival
  if {$name eq "clk" && [regexp {u_noise_bank_|gen_accum} [get_full_name $pin]]} {
    lappend arrivals(clk_banks) $arrival
  }
}

# Report insertion delay and skew
puts [format "  %-34s %6s  %6s  %6s  %6s  %6s" "clock tree (ns)" count min mean max skew]
foreach name [lsort [array names arrivals]] {
  print_spread "$name registers" $arrivals($name)
}

# Report the macro branch and its lead
set macro_arrivals {}
foreach pin $macro_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e3} { lappend macro_arrivals $arrival }
}
print_spread "clk macro pins" $macro_arrivals
if {[llength $macro_arrivals] && [info exists arrivals(clk_banks)]} {
  lassign [spread $macro_arrivals] count low macro_mean high
  lassign [spread $arrivals(clk_banks)] count low bank_mean high
  lassign [spread $arrivals(clk)] count low clock_mean high
  puts [format "clock report: macro lead %.3f ns against the bank registers, %.3f ns against all clk registers" \
    [expr {$bank_mean - $macro_mean}] [expr {$clock_mean - $macro_mean}]]
}

# Report the worst clock pin slews
set slews {}
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew]} { lappend slews [list $slew [get_full_name $pin]] }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews { if {[lindex $item 0] > 0.15} { incr over } }
puts [format "clock report: %d clock pins over 150 ps of slew, worst %.3f ns at %s" $over {*}[lindex $slews 0]]
