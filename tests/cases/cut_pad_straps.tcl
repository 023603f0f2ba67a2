# Supply pad straps removed in a database copy

# Remove every special wire of the pad's supply that runs onto the pad, and the vias on those wires, which
# leaves the ring and the core straps whole but cuts the pad off from the ring.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set pad [$block findInst $::env(FAULT_PAD)]
set net [[$pad findITerm [dict get {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss} [[$pad getMaster] getName]]] getNet]
set box [$pad getBBox]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Find the wires onto the pad
set wires {}
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getWireShapeType] ne "RING" && [overlaps $shape $box]} { lappend wires $shape }
  }
}

# Add the vias on them
set vias {}
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia]} continue
    foreach wire $wires {
      if {[overlaps $shape $wire]} {
        lappend vias $shape
        break
      }
    }
  }
}

foreach shape [concat $vias $wires] { odb::dbSBox_destroy $shape }
write_db $::env(FAULT_OUT)
puts "cut_pad_straps: removed [llength $wires] [$net getName] wires and [llength $vias] vias of $::env(FAULT_PAD)\
  in $::env(FAULT_OUT)"
