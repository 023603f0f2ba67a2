# Clock path slew

set started [clock milliseconds]
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_CORNER CLOCK_SLEW_MODE CLOCK_SLEW_LIBERTY CLOCK_SLEW_SDC CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set report $::env(CLOCK_SLEW_REPORT)
set session "$corner $mode"
file mkdir [file dirname $report]

proc fail {message} {
  puts "clock_slew: FAIL $::session, $message"
  exit 1
}

# Read the corner's cells, pads and SRAM, and the final layout
puts "clock_slew: $session, reading $::env(CLOCK_SLEW_ODB)"
foreach liberty $::env(CLOCK_SLEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CLOCK_SLEW_ODB)

# Read the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# Load parasitics
# Without a SPEF the routed wires are extracted as the sign-off corners take them: the kit's rules and cut
# resistances, with the capacitance scaled for the corner.
# A database of the clock tree stage, not yet routed, is judged with the placement estimate.
if {[info exists ::env(CLOCK_SLEW_ESTIMATE_RC)] && $::env(CLOCK_SLEW_ESTIMATE_RC) ne ""} {
  source $::env(CLOCK_SLEW_ESTIMATE_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
  set parasitics "read from $::env(CLOCK_SLEW_SPEF)"
  read_spef $::env(CLOCK_SLEW_SPEF)
} else {
  foreach name {CLOCK_SLEW_RCX_RULES CLOCK_SLEW_CAP_SCALE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set and no SPEF is given" }
  }
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set scale $::env(CLOCK_SLEW_CAP_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_SLEW_RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted with [file tail $::env(CLOCK_SLEW_RCX_RULES)], capacitance scaled by $scale"
}
puts "clock_slew: $session, parasitics $parasitics"

# Read the clock path limits back from the loaded constraints
# write_sdc gives each limit as OpenSTA holds it, one clock a line, after the mode's own Tcl has run.
set written [file rootname $report].sdc
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written
set limits {}
foreach line $lines {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition -clock_path(?: -(rise|fall))? ([0-9.eE+-]+) \[get_clocks \{([^ ]+)\}\]$} \
        $line -> edge value name]} {
    fail "cannot read the limit line '$line'"
  }
  foreach transition [expr {$edge eq "" ? {rise fall} : $edge}] {
    if {![dict exists $limits $name $transition] || $value < [dict get $limits $name $transition]} {
      dict set limits $name $transition $value
    }
  }
}

# Sort the cells that a clock can pass
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc cell_kind {instance} {
  set reference [get_property $instance ref_name]
  set library_cell [get_property $instance liberty_cell]
  set described [expr {$library_cell ne "" && $library_cell ne "NULL"}]
  if {$described && [get_property $library_cell is_memory]} { return macro }
  if {[dict exists $::registers [get_full_name $instance]]} { return register }
  if {![llength [get_pins -quiet -of_objects $instance -filter "direction == output"]]} { return load }
  if {!$described} { return unknown }
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} { return buffer }
  if {[regexp {^sg13g2_s?lgcp_} $reference]} { return gate }
  if {[regexp {^sg13g2_mux2_} $reference]} { return mux }
  if {$reference eq "sg13g2_IOPadIn" || [string match "sg13g2_IOPadOut*" $reference]} { return pad }
  return unknown
}

# List the pins of the net that a pin is on, the pin included
proc net_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Find the data inputs of a clock mux
# A mux whose select is held by case analysis passes only the selected input.
proc mux_inputs {instance} {
  switch [sta::pin_sim_logic_value [get_pins -of_objects $instance -filter "lib_pin_name == S"]] {
    0 { return A0 }
    1 { return A1 }
    default { return {A0 A1} }
  }
}

# Find the pins that carry a clock from a cell input to its outputs
# A gate held shut by case analysis is walked all the same, since its branch clocks in the other modes and
# OpenSTA counts it in the clock network.
proc pass_forward {pin} {
  set instance [$pin instance]
  set port [get_property $pin lib_pin_name]
  set kind [cell_kind $instance]
  switch $kind {
    buffer { return [get_pins -of_objects $instance -filter "direction == output"] }
    gate { set pairs {CLK GCLK} }
    mux { set pairs [concat {*}[lmap input [mux_inputs $instance] {list $input X}]] }
    pad { set pairs {pad p2c c2p pad} }
    register - macro - load { return {} }
    default { fail "the clock reaches [get_full_name $pin] of [get_property $instance ref_name], which the walk cannot pass" }
  }
  if {![dict exists $pairs $port]} { return {} }
  return [get_pins -of_objects $instance -filter "lib_pin_name == [dict get $pairs $port]"]
}

# Find the inputs that a clock at a cell output comes from
proc pass_backward {pin} {
  set instance [$pin instance]
  set port [get_property $pin lib_pin_name]
  set kind [cell_kind $instance]
  switch $kind {
    buffer { return [get_pins -of_objects $instance -filter "direction == input"] }
    gate { set pairs {GCLK CLK} }
    mux { set pairs [list X [mux_inputs $instance]] }
    pad { set pairs {p2c pad pad c2p} }
    register {
      set clock_pins {}
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[dict exists $::register_clock_pins [get_full_name $input]]} { lappend clock_pins $input }
      }
      return $clock_pins
    }
    default { fail "the clock comes from [get_full_name $pin] of [get_property $instance ref_name], which the walk cannot pass" }
  }
  if {![dict exists $pairs $port]} { return {} }
  set inputs {}
  foreach name [dict get $pairs $port] {
    lappend inputs {*}[get_pins -of_objects $instance -filter "lib_pin_name == $name"]
  }
  return $inputs
}

# Record every pin of a net for a clock
# Pins on a net with a chip port are the board's side of the pads: their edge is the board driver's or the
# board load's, which the board constraints set, so they are listed apart and not judged.
proc take_net {clock pins} {
  set board 0
  set driver ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} { set board 1 }
    if {[$pin is_driver] && ![$pin is_top_level_port]} { set driver [get_full_name [$pin instance]] }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set ::visited $clock $name 1
    if {$board} {
      if {![$pin is_top_level_port]} { dict set ::board_pins $name $pin }
      continue
    }
    dict set ::clock_pins $name $pin
    dict set ::drivers $name $driver
    dict set ::pin_clocks $name $clock 1
  }
}

# Walk each clock from its sources through buffers, inverters, delay cells, gates, muxes and pads
# The walk stops at register and macro pins, and at cells with no output such as antenna diodes.
set visited {}
set board_pins {}
set clock_pins {}
set drivers {}
set pin_clocks {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set pending [get_property [get_clocks $clock] sources]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    if {[dict exists $visited $clock [get_full_name $pin]]} continue
    set pins [net_pins $pin]
    take_net $clock $pins
    foreach load $pins {
      if {[$load is_load] && ![$load is_top_level_port]} { lappend pending {*}[pass_forward $load] }
    }
  }
}
set forward $clock_pins

# Add the source path of each generated clock
# A generated clock is traced back from its source to the nets of the clocks walked above, through the divider
# register, so that the forwarded tx_clk, whose own source is the chip port, is judged along its path inside
# the chip.
proc net_driver {pins} {
  foreach pin $pins {
    if {[$pin is_driver]} { return $pin }
  }
  return ""
}

foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_generated]} continue
  set pending {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend pending [net_driver [net_pins $source]]
  }
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    if {$driver eq "" || [$driver is_top_level_port]} continue
    foreach input [pass_backward $driver] {
      if {[dict exists $forward [get_full_name $input]] || [dict exists $visited $clock [get_full_name $input]]} continue
      set pins [net_pins $input]
      take_net $clock $pins
      lappend pending [net_driver $pins]
    }
  }
}

# Hold the walk to OpenSTA's own clock network
# Every pin that OpenSTA counts in a clock network must have been walked, or the walk has missed a branch.
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  if {![dict exists $clock_pins $name] && ![dict exists $board_pins $name]} { lappend missed $name }
}
if {[llength $missed]} {
  fail "the walk missed [llength $missed] pins of OpenSTA's clock network: [join [lrange $missed 0 4] {, }]"
}

# Check every clock for pins and a limit
set pin_counts {}
foreach clock $clocks {
  set count 0
  dict for {name pin} $clock_pins {
    if {[dict exists $pin_clocks $name $clock]} { incr count }
  }
  if {!$count} { fail "clock $clock has no pins inside the chip" }
  if {![dict exists $limits $clock]} { fail "clock $clock has no clock path limit in $::env(CLOCK_SLEW_SDC)" }
  dict set pin_counts $clock $count
  puts [format "clock_slew: %s, clock %-8s %6d pins, limit %.3f ns rise, %.3f ns fall" $session $clock $count \
    [dict get $limits $clock rise] [dict get $limits $clock fall]]
}

# Read the slews and compare
set rows {}
set unread {}
set over 0
set kind_pins {}
set kind_over {}
set kind_worst {}
dict for {name pin} $clock_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 ||
      $rise > 1e3 || $fall > 1e3} {
    lappend unread $name
    continue
  }
  set rise_limit inf
  set fall_limit inf
  foreach clock [dict keys [dict get $pin_clocks $name]] {
    set rise_limit [expr {min($rise_limit, [dict get $limits $clock rise])}]
    set fall_limit [expr {min($fall_limit, [dict get $limits $clock fall])}]
  }
  set excess [expr {max($rise - $rise_limit, $fall - $fall_limit)}]
  set kind [cell_kind [$pin instance]]
  dict incr kind_pins $kind
  dict incr kind_over $kind [expr {$excess > 0}]
  if {![dict exists $kind_worst $kind] || max($rise, $fall) > [dict get $kind_worst $kind]} {
    dict set kind_worst $kind [expr {max($rise, $fall)}]
  }
  if {$excess > 0} { incr over }
  lappend rows [list [expr {max($rise, $fall)}] $rise $fall [expr {min($rise_limit, $fall_limit)}] $excess $name \
    [get_property [$pin instance] ref_name] [dict get $drivers $name] [lsort [dict keys [dict get $pin_clocks $name]]]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set count [dict size $clock_pins]
if {![llength $rows]} { fail "no clock pin was read" }
lassign [lindex $rows 0] worst - - worst_limit - worst_name worst_cell worst_driver
set kind_lines {}
foreach {kind label} {register "register pins" macro "SRAM clock pins" buffer "buffer, inverter and delay cell pins"
    gate "clock gate pins" mux "clock mux pins" pad "pad pins" load "antenna diode pins"} {
  if {![dict exists $kind_pins $kind]} continue
  lappend kind_lines [format "%-38s %6d read, worst %.3f ns, %d over" $label [dict get $kind_pins $kind] \
    [dict get $kind_worst $kind] [dict get $kind_over $kind]]
}
set summary [format "%s: %d pins read, worst %.3f ns at %s (%s, driven by %s), limit %.3f ns, %d over" \
  $session $count $worst $worst_name $worst_cell $worst_driver $worst_limit $over]

# Write the report
# It lists every pin over the limit, or the worst 20 when fewer are over.
proc row_line {row} {
  lassign $row - rise fall limit excess name cell driver clocks
  format "%7.4f %7.4f %7.4f %4s  %-60s %-22s %-40s %s" $rise $fall $limit [expr {$excess > 0 ? "over" : ""}] \
    $name $cell $driver [join $clocks ,]
}
set header [format "%7s %7s %7s %4s  %-60s %-22s %-40s %s" rise fall limit "" pin cell "driven by" clocks]
set handle [open $report w]
puts $handle "Clock path slew at the $corner corner in the $mode mode"
puts $handle ""
puts $handle "Database: $::env(CLOCK_SLEW_ODB)"
puts $handle "Constraints: $::env(CLOCK_SLEW_SDC)"
puts $handle "Liberty: [join $::env(CLOCK_SLEW_LIBERTY) {, }]"
puts $handle "Parasitics: $parasitics"
puts $handle ""
foreach clock $clocks {
  puts $handle [format "Clock %-8s %6d pins, clock path limit %.3f ns rise, %.3f ns fall" $clock \
    [dict get $pin_counts $clock] [dict get $limits $clock rise] [dict get $limits $clock fall]]
}
puts $handle ""
foreach line $kind_lines {
  puts $handle $line
}
puts $handle ""
puts $handle "Board side of the pads, not judged:"
dict for {name pin} $board_pins {
  puts $handle [format "  %-40s %7.4f %7.4f" $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
puts $handle ""
puts $handle "Slews in ns:"
puts $handle $header
foreach row [lrange $rows 0 [expr {max($over, 20) - 1}]] {
  puts $handle [row_line $row]
}
puts $handle ""
foreach name $unread {
  puts $handle "No slew: $name"
}
puts $handle $summary
close $handle

# Print the summary and the worst pins
foreach line $kind_lines {
  puts "clock_slew: $session, $line"
}
puts "clock_slew: $summary"
puts "clock_slew: $header"
foreach row [lrange $rows 0 19] {
  puts "clock_slew: [row_line $row]"
}
puts "clock_slew: report in $report"

# Judge
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {[llength $unread]} {
  fail "no slew at [llength $unread] clock pins: [join [lrange $unread 0 4] {, }]"
}
if {$over} {
  fail [format "%d of %d clock pins over the limit, %.0f s" $over $count $seconds]
}
puts [format "clock_slew: PASS %s, all %d clock pins within the limit, %.0f s" $session $count $seconds]
