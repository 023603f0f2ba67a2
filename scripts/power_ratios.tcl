# Power of each load

# Read the design
puts "power_ratios: reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(POWER_SDC)

# Load parasitics
# Without a SPEF the wires are estimated from placement, which makes every figure an estimate.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  puts "power_ratios: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "power_ratios: parasitics estimated from placement"
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# List every instance with its nets and whether it drives a clock
# The unit tables in the reports are built from this list, since the netlist is flat.
set cells {}
set listing [open $::env(POWER_OUT)/instances.txt w]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  lappend cells $cell
  set clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [expr {[$iterm isOutputSignal] ? "out" : "in"}]:[$net getName]
  }
  puts $listing "[get_full_name $cell] [$master getName] $clock [join $nets { }]"
}
close $listing
puts "power_ratios: [llength $cells] instances listed"

# Report each load's activity and power, in total and by instance
set scene [sta::cmd_scene]
foreach {load vcd} $::env(POWER_VCDS) {
  puts "power_ratios: activity of the $load load from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $::env(POWER_OUT)/$load.annotation.rpt
  report_power -digits 4 > $::env(POWER_OUT)/$load.power.rpt
  set listing [open $::env(POWER_OUT)/$load.instances.txt w]
  foreach cell $cells {
    puts $listing "[get_full_name $cell] [sta::instance_power $cell $scene]"
  }
  close $listing
}
puts "power_ratios: reports written to $::env(POWER_OUT)"
