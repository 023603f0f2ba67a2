# Core supply pad straps

# Each core supply pad must reach its own rail of the core ring through special wires and vias that start on
# the pad's supply pin. A path through the I/O cells' buses along the pad row does not count.
set pad_pins {sg13g2_IOPadVdd {vdd VDD} sg13g2_IOPadVss {vss VSS}}
set expected_pads 12

proc touches {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  if {$layer_a ne $layer_b} { return 0 }
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$width >= 0 && $height >= 0 && $width + $height > 0}
}

proc touches_any {shapes others} {
  foreach shape $shapes {
    foreach other $others {
      if {[touches $shape $other]} { return 1 }
    }
  }
  return 0
}

# Read the database
if {![info exists ::env(SUPPLY_ODB)]} {
  puts "supply_pads: FAIL, SUPPLY_ODB names no database"
  exit 1
}
puts "supply_pads: reading $::env(SUPPLY_ODB)"
read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the core supply pads
set names {}
foreach inst [$block getInsts] {
  if {[dict exists $pad_pins [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set pads [llength $names]
puts "supply_pads: $pads core supply pads"

set missing {}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  lassign [dict get $pad_pins [[$inst getMaster] getName]] pin_name net_name
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    puts "supply_pads: $name pin $pin_name is not on $net_name"
    lappend missing $name
    continue
  }

  # Take the stretch from the pad to the core edge that it faces
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$y1 >= [$core yMax]} {
    set side north
    set y1 [$core yMax]
  } elseif {$y2 <= [$core yMin]} {
    set side south
    set y2 [$core yMin]
  } elseif {$x2 <= [$core xMin]} {
    set side west
    set x2 [$core xMin]
  } elseif {$x1 >= [$core xMax]} {
    set side east
    set x1 [$core xMax]
  } else {
    puts "supply_pads: $name does not lie outside the core"
    lappend missing $name
    continue
  }

  # Gather the net's special wires and vias in that stretch
  set nodes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
      set layers {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend layers [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
        lappend nodes [list via $layers]
      } else {
        set kind [expr {[$shape getWireShapeType] eq "RING" ? "ring" : "wire"}]
        lappend nodes [list $kind [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      }
    }
  }

  # Follow the shapes from the pin, stopping at the ring and at the vias onto it
  set ring_shapes {}
  foreach node $nodes {
    lassign $node kind shapes
    if {$kind eq "ring"} { lappend ring_shapes {*}$shapes }
  }
  set frontier {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend frontier [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set reached {}
  set ring_vias {}
  while {[llength $frontier]} {
    set next {}
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      if {$index in $reached} continue
      lassign [lindex $nodes $index] kind shapes
      if {![touches_any $shapes $frontier]} continue
      lappend reached $index
      if {$kind eq "via" && [touches_any $shapes $ring_shapes]} {
        lappend ring_vias {*}$shapes
      } elseif {$kind ne "ring"} {
        lappend next {*}$shapes
      }
    }
    set frontier $next
  }

  # Count the straps that meet the ring directly or through one via
  set straps 0
  foreach index $reached {
    lassign [lindex $nodes $index] kind shapes
    if {$kind eq "wire" && ([touches_any $shapes $ring_shapes] || [touches_any $shapes $ring_vias])} { incr straps }
  }
  puts [format "supply_pads: %-12s %-5s %-3s %2d straps to the ring" $name $side $net_name $straps]
  if {$straps == 0} { lappend missing $name }
}

# Judge
if {$pads != $expected_pads} {
  puts "supply_pads: FAIL, found $pads core supply pads, expected $expected_pads"
  exit 1
}
if {[llength $missing]} {
  puts "supply_pads: FAIL [llength $missing] of $pads pads not joined to the ring: [join $missing {, }]"
  exit 1
}
puts "supply_pads: PASS, all $pads core supply pads joined to the ring"
