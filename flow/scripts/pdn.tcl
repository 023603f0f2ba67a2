# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring and straps
# Every TopMetal2 line keeps 5 um to its neighbours, so TM2.bR holds whatever the width.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {5.0 5.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Reach the SRAM supply pins
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Join every core supply pad to its rail
# The ring's own pad straps reach only the west and east VSS pads. A VDD pad's TopMetal2 covers its TopMetal1
# bus, and on the north and south sides a strap would have to cross the other supply's bus. So once pdngen
# has drawn the ring, each VDD pad gets TopMetal2 straps from its own TopMetal2 pin to the outer (VDD) rail,
# and each north and south VSS pad gets TopMetal1 straps from its bus, under the VDD rail, to the inner (VSS)
# rail. A strap keeps 5 um from every other TopMetal wire, which holds TM2.bR, and meets a rail on the other
# top layer through a TopVia2 array.
proc join_supply_pads {args} {
  trace remove execution pdngen leave join_supply_pads
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 7.5]
  set spacing [ord::microns_to_dbu 5.0]
  set narrowest [ord::microns_to_dbu 4.0]

  # Collect the TopMetal wires that pdngen drew
  set wires {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
        lappend wires [list $shape $net_name [[$shape getTechLayer] getName] [$shape getWireShapeType] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    set upright [expr {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]}]
    if {$master eq "sg13g2_IOPadVdd"} {
      lassign {vdd VDD TopMetal2} pin_name net_name layer_name
    } elseif {$upright} {
      lassign {vss VSS TopMetal1} pin_name net_name layer_name
    } else {
      continue
    }

    # Take the pad's largest pin shape on the strap layer, which lies on its core side
    set pin {}
    foreach geometry [[$inst findITerm $pin_name] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq $layer_name && ($pin eq "" || [$rect area] > [$pin area])} { set pin $rect }
    }
    set pin [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]

    # Find the rail that runs along the pad row in front of the pin
    # Coordinates are taken as across and along the strap, so one set of lines serves every side.
    set axes [expr {$upright ? {0 1 2 3} : {1 0 3 2}}]
    lassign [lmap index $axes {lindex $pin $index}] pin_low pin_start pin_high pin_end
    set rail {}
    foreach wire $wires {
      lassign $wire - wire_net - type
      lassign [lmap index $axes {lindex $wire [expr {$index + 4}]}] low start high end
      if {$wire_net eq $net_name && $type eq "RING" && $high - $low > $end - $start &&
          $low <= $pin_low && $high >= $pin_high && ($rail eq "" || abs($start - $pin_start) < $rail_distance)} {
        set rail $wire
        set rail_distance [expr {abs($start - $pin_start)}]
      }
    }
    lassign $rail rail_shape - rail_layer
    lassign [lmap index $axes {lindex $rail [expr {$index + 4}]}] - rail_start - rail_end

    # Span the strap from the rail to the pin's far edge, across the pin less a margin
    set along_low [expr {min($pin_start, $rail_start)}]
    set along_high [expr {max($pin_end, $rail_end)}]
    set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [lmap index $axes {lindex $box_list $index}] box_low - box_high
    set low [expr {max($pin_low, $box_low + $margin)}]
    set high [expr {min($pin_high, $box_high - $margin)}]

    # Leave out the stretches near other wires on the strap's layer
    set blocked {}
    foreach wire $wires {
      lassign $wire shape - wire_layer
      if {$wire_layer ne $layer_name || $shape eq $rail_shape} continue
      lassign [lmap index $axes {lindex $wire [expr {$index + 4}]}] wire_low wire_start wire_high wire_end
      if {$wire_start < $along_high + $spacing && $along_low - $spacing < $wire_end &&
          $wire_low < $high + $spacing && $low - $spacing < $wire_high} {
        lappend blocked [list [expr {$wire_low - $spacing}] [expr {$wire_high + $spacing}]]
      }
    }
    set spans {}
    set start $low
    foreach stretch [lsort -integer -index 0 $blocked] {
      lassign $stretch blocked_low blocked_high
      if {$blocked_low > $start} { lappend spans [list $start [expr {min($blocked_low, $high)}]] }
      set start [expr {max($start, $blocked_high)}]
    }
    lappend spans [list $start $high]

    # Split each span into straps of at most 28 um
    # The kit wants slits in TopMetal1 and TopMetal2 wider than 30 um (Slt.c), and separate straps 5 um apart
    # need none.
    set widest [ord::microns_to_dbu 28.0]
    set grid [$tech getManufacturingGrid]
    set parts {}
    foreach span $spans {
      lassign $span across_low across_high
      if {$across_high - $across_low < $narrowest} continue
      set count [expr {int(ceil(double($across_high - $across_low + $spacing) / ($widest + $spacing)))}]
      set part [expr {($across_high - $across_low - ($count - 1) * $spacing) / $count / $grid * $grid}]
      for {set index 0} {$index < $count} {incr index} {
        set part_low [expr {$across_low + $index * ($part + $spacing)}]
        lappend parts [list $part_low [expr {$index == $count - 1 ? $across_high : $part_low + $part}]]
      }
    }
    set spans $parts

    # Draw the straps, with a via array where the rail lies on the other layer
    set widths {}
    foreach span $spans {
      lassign $span across_low across_high
      if {$across_high - $across_low < $narrowest} continue
      set strap [expr {$upright ? [list $across_low $along_low $across_high $along_high] :
        [list $along_low $across_low $along_high $across_high]}]
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      odb::dbSBox_create $swire [$tech findLayer $layer_name] {*}$strap STRIPE
      if {$rail_layer ne $layer_name} {
        lassign $strap x1 y1 x2 y2
        lassign [lrange $rail 4 7] rail_x1 rail_y1 rail_x2 rail_y2
        add_topvia2_array $swire [expr {max($x1, $rail_x1)}] [expr {max($y1, $rail_y1)}] \
          [expr {min($x2, $rail_x2)}] [expr {min($y2, $rail_y2)}]
      }
      lappend widths [format %.2f [ord::dbu_to_microns [expr {$across_high - $across_low}]]]
    }
    puts "pad straps: [$inst getName] joined to the $net_name rail by $layer_name straps [join $widths { and }] um wide"
  }
}

# Place a TopVia2 array of the kit's via rule that fills a box
proc add_topvia2_array {swire x1 y1 x2 y2} {
  set block [$swire getBlock]
  set tech [ord::get_db_tech]
  set cut [ord::microns_to_dbu 0.9]
  set cut_spacing [ord::microns_to_dbu 1.06]
  set enclosure [ord::microns_to_dbu 0.55]
  set grid [$tech getManufacturingGrid]
  set columns [expr {($x2 - $x1 - 2 * $enclosure - $cut) / ($cut + $cut_spacing) + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $cut) / ($cut + $cut_spacing) + 1}]
  set array_width [expr {$columns * $cut + ($columns - 1) * $cut_spacing}]
  set array_height [expr {$rows * $cut + ($rows - 1) * $cut_spacing}]
  set x_enclosure [expr {($x2 - $x1 - $array_width) / (2 * $grid) * $grid}]
  set y_enclosure [expr {($y2 - $y1 - $array_height) / (2 * $grid) * $grid}]
  set name "pad_strap_topvia2_${columns}x${rows}_${x_enclosure}_${y_enclosure}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut_spacing
    $params setYCutSpacing $cut_spacing
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {$x1 + $x_enclosure + $array_width / 2}] \
    [expr {$y1 + $y_enclosure + $array_height / 2}] STRIPE
}
# Draw the pad straps when pdngen returns
# The flow calls pdngen right after it reads this file, and the straps must be drawn after the ring.
trace add execution pdngen leave join_supply_pads
