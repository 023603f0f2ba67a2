# Parasitics and timing model of one corner

set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set liberty $::env(VIEWS_LIBERTY)
set scale $::env(VIEWS_CAP_SCALE)

# Read the corner's cells, pads and SRAM alone
# With a second corner loaded, write_timing_model gives the fast view the slow corner's delays.
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# Restore the kit's cut resistances
# The flow's set_layer_rc leaves the vias at a tenth of the technology LEF's resistance in the database,
# and extraction takes them from there.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules and scale the capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $spef
set nets [exec grep -c {^\*D_NET} $spef]
puts "views liberty: wrote $spef, $nets nets, capacitance scaled by $scale"

# Leave the board driver out of the model
# The board constraints drive every input from sg13g2_buf_4, which write_timing_model would fold into each
# input arc and clock insertion, and the user's own timing adds its driver again.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}

# Time the routed chip in the functional mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "views liberty: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
  [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name butterwort_chip_$corner -cell_name butterwort_chip $liberty

# Measure the trigger port against clk
# write_timing_model cannot trace the half-rate clock to a pin, so it writes no arc for the beats and relates
# tx_clk to itself, which OpenSTA drops (STA-1212). Both clocks are divided from clk, and tx_clk falls on the
# clk edge that launches the beats, so every pin of the trigger port gets a rising_edge arc from clk, measured
# at every load of the model's table. The beats take their latest arrival and tx_clk its earliest, so that a
# setup check at the receiver is never more optimistic than the chip's own.
set trigger_ports [concat tx_clk [lmap bit {0 1 2 3 4 5 6 7} {format "tx_data\[%d\]" $bit}] tx_busy]
set tx_clock [get_clocks tx_clk]
set tx_vertex [lindex [[sta::get_port_pin [get_ports tx_clk]] vertices] 0]
proc trigger_delays {delays} {
  sta::arrivals_invalid
  worst_slack -max
  set measured {}
  foreach port $::trigger_ports {
    foreach edge {rise fall} {
      foreach delay $delays {
        if {$port eq "tx_clk"} {
          set path [sta::vertex_worst_arrival_path_rf $::tx_vertex $edge $delay]
          if {$path eq "NULL"} {
            puts "views liberty: FAIL, tx_clk has no $delay $edge arrival"
            exit 1
          }
          set time [expr {[$path arrival] - [$::tx_clock time $edge]}]
        } else {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
          if {[llength $ends] == 0} {
            puts "views liberty: FAIL, no clock launches the $delay $edge of $port"
            exit 1
          }
          set launch [get_property [lindex $ends 0] startpoint_clock]
          set time [expr {[[[lindex $ends 0] path] arrival] - [$launch time rise]}]
        }
        dict set measured $port $edge $delay [format %.5f [expr {$time * 1e9}]]
      }
      dict set measured $port ${edge}_transition [format %.5f [get_property [get_ports $port] slew_max_$edge]]
    }
  }
  return $measured
}

# Report the trigger port at the board load
set board [trigger_delays {min max}]
set beats {}
foreach port $trigger_ports {
  set values [dict get $board $port]
  puts [format "views liberty: %s corner, %s after clk, rise %s to %s ns, fall %s to %s ns" $corner $port \
    [dict get $values rise min] [dict get $values rise max] [dict get $values fall min] [dict get $values fall max]]
  if {$port ne "tx_clk"} {
    lappend beats {*}[dict values [dict get $values rise]] {*}[dict values [dict get $values fall]]
  }
}
puts [format "views liberty: %s corner, the beats change %.3f to %.3f ns after clk, tx_clk falls %.3f to %.3f ns after it" \
  $corner [tcl::mathfunc::min {*}$beats] [tcl::mathfunc::max {*}$beats] \
  [dict get $board tx_clk fall min] [dict get $board tx_clk fall max]]

# Report the port groups at the board load
# Slacks are against the port budgets of the constraints, with their uncertainty and derates.
set groups [list \
  receive [list -from [get_ports {rx_a_data[*] rx_a_frame rx_b_data[*] rx_b_frame}]] \
  trigger [list -to [get_ports {tx_data[*] tx_busy}]] \
  "SPI input" [list -from [get_ports {spi_cs_n spi_mosi}] -to [all_registers]] \
  "SPI output" [list -to [get_ports spi_miso]]]
foreach {group points} $groups {
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "views liberty: FAIL, no $delay path for the $group pins"
      exit 1
    }
    lappend slacks [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  }
  puts [format "views liberty: %s corner, %s pins, setup slack %.3f ns, hold slack %.3f ns" $corner $group {*}$slacks]
}

# Measure the arcs at the loads of the model's table
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> loads]} {
  puts "views liberty: FAIL, $liberty has no load table template"
  exit 1
}
set loads [lmap load [split $loads ,] {string trim $load}]
set arcs {}
foreach load $loads {
  set_load $load [get_ports $trigger_ports]
  dict for {port values} [trigger_delays {min max}] {
    set delay [expr {$port eq "tx_clk" ? "min" : "max"}]
    foreach edge {rise fall} {
      dict lappend arcs "$port $edge" [dict get $values $edge $delay]
      dict lappend arcs "$port ${edge}_transition" [dict get $values ${edge}_transition]
    }
  }
}

# Replace the pins' timing groups with the measured arcs
set loads_text [join $loads {,  }]
proc table {name values} {
  list "        $name\(template_1) \{" "          index_1(\"$::loads_text\");" \
    "          values(\"[join $values ,]\");" "        \}"
}
set output {}
set pin ""
set skip 0
foreach line [split $text \n] {
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name in $trigger_ports} {
    set pin $name
    set depth 0
  }
  if {$pin eq ""} {
    lappend output $line
    continue
  }
  if {!$skip && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set skip [expr {$depth + 1}]
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$skip} {
    if {$depth < $skip} { set skip 0 }
    continue
  }
  if {$depth == 0} {
    set group [list "      timing() \{" "        related_pin : \"clk\";" "        timing_type : rising_edge;"]
    foreach name {cell_rise rise_transition cell_fall fall_transition} key {rise rise_transition fall fall_transition} {
      lappend group {*}[table $name [dict get $arcs "$pin $key"]]
    }
    lappend output {*}$group "      \}"
    set pin ""
  }
  lappend output $line
}
set file [open $liberty w]
puts -nonewline $file [join $output \n]
close $file

# Count the arcs of each pin
set arcs {}
set directions {}
set file [open $liberty]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { dict set arcs $pin 0 }
  if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} { dict set directions $pin $direction }
  if {[regexp {^\s*timing\(\)} $line]} { dict incr arcs $pin }
}
close $file
set bare {}
dict for {pin count} $arcs {
  if {$count == 0 && [dict get $directions $pin] eq "output"} { lappend bare $pin }
}
puts "views liberty: wrote $liberty, [dict size $arcs] pins, [tcl::mathop::+ {*}[dict values $arcs]] arcs"
if {[llength $bare]} {
  puts "views liberty: FAIL, outputs without an arc: [join $bare {, }]"
  exit 1
}
puts "views liberty: every output has an arc"
