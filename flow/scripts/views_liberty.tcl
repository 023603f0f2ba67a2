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
  puts "views liberty: outputs without an arc: [join $bare {, }]"
}
