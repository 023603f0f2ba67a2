# Core straps narrowed in a database copy

# Narrow every TopMetal1 and TopMetal2 strap of both rails over the core to 0.1 um, keeping their vias, so
# the grid's top layers have about forty times their resistance while the grid stays connected. The supply
# pads' own straps lie outside the core and keep their width, since a narrowed one would no longer reach its
# rail.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::microns_to_dbu 0.1]
set narrowed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {TopMetal1 TopMetal2}} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$x2 <= [$core xMin] || $x1 >= [$core xMax] || $y2 <= [$core yMin] || $y1 >= [$core yMax]} continue
      if {$x2 - $x1 > $y2 - $y1} {
        set middle [expr {($y1 + $y2) / 2}]
        set y1 [expr {$middle - $width / 2}]
        set y2 [expr {$middle + $width / 2}]
      } else {
        set middle [expr {($x1 + $x2) / 2}]
        set x1 [expr {$middle - $width / 2}]
        set x2 [expr {$middle + $width / 2}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
      incr narrowed
    }
  }
}
write_db $::env(FAULT_OUT)
puts "narrow_straps: $narrowed straps narrowed to 0.1 um in $::env(FAULT_OUT)"
