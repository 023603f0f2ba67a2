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

# Report each load's activity and power
foreach {load vcd} $::env(POWER_VCDS) {
  puts "power_ratios: activity of the $load load from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $::env(POWER_OUT)/$load.annotation.rpt
  report_power > $::env(POWER_OUT)/$load.power.rpt
}
puts "power_ratios: reports written to $::env(POWER_OUT)"
