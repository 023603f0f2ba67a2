# Keep-out box from the database

read_db $::env(KEEPOUT_ODB)
set block [ord::get_db_block]

# Find the box that blocks each of Metal1 to Metal5
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
  dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
}
set found {}
dict for {box layers} $boxes {
  if {[llength [lsort -unique $layers]] == 5} { lappend found $box }
}
if {[llength $found] != 1} {
  puts "keepout_box: [llength $found] boxes block all of Metal1 to Metal5, expected one"
  exit 1
}
set microns [lmap value [lindex $found 0] {ord::dbu_to_microns $value}]
set handle [open $::env(KEEPOUT_OUT) w]
puts $handle $microns
close $handle
puts "keepout_box: [join $microns { }] um from $::env(KEEPOUT_ODB)"
