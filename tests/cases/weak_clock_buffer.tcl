# Weak clock leaf buffer in a database copy

# Find the strongest buffer that drives register clock pins, and of those the one with the most
# A strong buffer drives one of the heaviest nets of the tree, so the smallest buffer in its place leaves that
# net far over the clock path limit.
read_liberty $::env(FAULT_LIBERTY)
read_db $::env(FAULT_IN)
set strengths {}
set cells {}
set counts {}
foreach pin [all_registers -clock_pins] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set instance [get_cells -of_objects $driver]
    if {[regexp {^sg13g2_buf_(\d+)$} [get_property $instance ref_name] -> strength]} {
      dict set strengths [get_full_name $instance] $strength
      dict set cells [get_full_name $instance] $instance
      dict incr counts [get_full_name $instance]
    }
  }
}
set leaf ""
set best {0 0}
foreach name [lsort [dict keys $counts]] {
  set rank [list [dict get $strengths $name] [dict get $counts $name]]
  if {[lindex $rank 0] > [lindex $best 0] || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] > [lindex $best 1])} {
    set leaf $name
    set best $rank
  }
}
if {$leaf eq ""} {
  puts "weak_clock_buffer: no buffer drives a register clock pin"
  exit 1
}

# Give it the kit's smallest buffer, which has the same pins
set instance [sta::sta_to_db_inst [dict get $cells $leaf]]
set strong [[$instance getMaster] getName]
$instance swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(FAULT_OUT)
puts "weak_clock_buffer: $leaf ($strong, [lindex $best 1] register clock pins) is now sg13g2_buf_1 in $::env(FAULT_OUT)"

# Write the report line that the check must give a pin of the weak buffer, with the name escaped for grep
set handle [open $::env(FAULT_EXPECT) w]
puts $handle "over  .* [regsub -all {[\[\].*^$\\]} $leaf {\\&}] "
close $handle
