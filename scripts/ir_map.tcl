# Static IR map

# Read the design and its full-load activity
puts "ir_map: reading $::env(IR_ODB)"
read_db $::env(IR_ODB)
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(IR_SDC)
if {$::env(IR_SPEF) ne ""} {
  puts "ir_map: parasitics from $::env(IR_SPEF)"
  read_spef $::env(IR_SPEF)
} else {
  puts "ir_map: parasitics estimated from placement"
  source $::env(IR_RC)
  estimate_parasitics -placement
}
puts "ir_map: full-load activity from $::env(IR_VCD)"
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_power -digits 4 > $::env(IR_OUT)/power.rpt

# Write the outline of the die, the core and the macros for the pictures
set block [ord::get_db_block]
set outline [open $::env(IR_OUT)/outline.txt w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $outline "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outline "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $outline

# Write the feed points of one rail
# The pad ring's own rails are not part of the solved grid, so each supply pad feeds the grid where its
# straps reach the pad row within one pad pitch of the pad, through the pad cells it abuts.
proc write_sources {net_name master_name file_name volts} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(IR_PAD_REACH)]
  set net [$block findNet $net_name]
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pads $inst
    }
  }
  set handle [open $file_name w]
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      foreach pad $pads {
        set area [$pad getBBox]
        set along_x [expr {[$area getDX] < [$area getDY]}]
        set x_min [expr {max([$box xMin], [$area xMin] - ($along_x ? $reach : 0))}]
        set x_max [expr {min([$box xMax], [$area xMax] + ($along_x ? $reach : 0))}]
        set y_min [expr {max([$box yMin], [$area yMin] - ($along_x ? 0 : $reach))}]
        set y_max [expr {min([$box yMax], [$area yMax] + ($along_x ? 0 : $reach))}]
        if {$x_min >= $x_max || $y_min >= $y_max} continue
        set x [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]
        set y [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]
        set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
        puts $handle "$x,$y,$size,$volts"
        puts "ir_map: $net_name fed from [$pad getName] at ($x, $y) on [[$box getTechLayer] getName]"
        incr count
        break
      }
    }
  }
  close $handle
  puts "ir_map: $net_name has [llength $pads] supply pads and $count feed points"
  return $count
}

# Solve each rail
foreach {net_name master_name volts} [list VDD sg13g2_IOPadVdd $::env(IR_VOLTS) VSS sg13g2_IOPadVss 0.0] {
  set sources $::env(IR_OUT)/$net_name.vsrc
  if {[write_sources $net_name $master_name $sources $volts] == 0} {
    puts "ir_map: no supply pad feeds $net_name"
    exit 1
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(IR_OUT)/$net_name.voltage.csv \
    -error_file $::env(IR_OUT)/$net_name.error.rpt
}
