# Floorplan and scan check

set results build/flow/results/ihp-sg13g2/butterwort/base
set placed_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set misses 0

proc miss {message} {
  puts "check floorplan: MISS $message"
  incr ::misses
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}

# Read the placed design
puts "check floorplan: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Find the keep-out at the core's northeast corner
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { set keepout $box }
}
if {$keepout eq ""} {
  miss "no placement blockage at the core's northeast corner"
  set keepout_area 0.0
} else {
  set keepout_area [expr {double([$keepout getDX]) * [$keepout getDY]}]
  set keepout_share [expr {100.0 * $keepout_area / $core_area}]
  puts [format "check floorplan: keep-out %.1f x %.1f um, %.2f%% of the core" \
    [ord::dbu_to_microns [$keepout getDX]] [ord::dbu_to_microns [$keepout getDY]] $keepout_share]
  if {abs($keepout_share - 6.0) > 0.2 || [$keepout getDX] != [$keepout getDY]} { miss "keep-out is not a square of 6% of the core" }
}

# Hold the utilization at the floorplan to 52 +- 3%
puts "check floorplan: reading $floorplan_file for the utilization"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
foreach {label design} [list floorplan [[$floorplan_db getChip] getBlock] placed $block] {
  set cell_area 0.0
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization($label) [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]
  puts [format "check floorplan: utilization at the %s %.1f%% of the core less the keep-out" $label $utilization($label)]
}
if {abs($utilization(floorplan) - 52.0) > 3.0} { miss "utilization at the floorplan is outside 52 +- 3%" }

# Keep cells and Metal1 to Metal5 out of the keep-out
if {$keepout ne ""} {
  lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] left bottom right top
  # Count a cell by its centre, since global placement lets cells straddle blockage edges until legalization.
  set intruders 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} { incr intruders }
    } elseif {[overlaps $box $left $bottom $right $top]} {
      incr intruders
    }
  }
  puts "check floorplan: $intruders instances in the keep-out"
  if {$intruders} { miss "$intruders instances lie in the keep-out" }
  set low_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {[$shape isVia] || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 5} continue
        if {[overlaps $shape $left $bottom $right $top]} { incr low_shapes }
      }
    }
  }
  puts "check floorplan: $low_shapes grid shapes on Metal1 to Metal5 in the keep-out"
  if {$low_shapes} { miss "$low_shapes grid shapes on Metal1 to Metal5 lie in the keep-out" }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} { miss "no $layer routing blockage over the keep-out" }
  }
}

# Put every pad on its side of the die
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc side_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $::die_center_x}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $::die_center_y}]
  if {abs($x) > abs($y)} { return [expr {$x < 0 ? "w" : "e"}] }
  return [expr {$y < 0 ? "s" : "n"}]
}
set expected_sides {
  rx_clk w rx_a_frame w rx_a_data* w
  rx_b_frame n rx_b_data* n
  tx_clk e tx_busy e tx_data* e
  clk s rst_n s spi_* s scan_en s test_mode s mbist_en s
}
array set side_count {w 0 n 0 e 0 s 0}
set misplaced 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set side [side_of $inst]
  incr side_count($side)
  if {[regexp {^pad_([nsew])[0-9]+_} [$inst getName] -> named_side] && $named_side ne $side} {
    miss "pad [$inst getName] is on side $side"
    incr misplaced
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  set wanted ""
  foreach {pattern side} $expected_sides {
    if {$wanted eq "" && [string match $pattern $port]} { set wanted $side }
  }
  if {$pad eq ""} {
    miss "port $port has no pad"
  } elseif {[side_of $pad] ne $wanted} {
    miss "port $port has its pad on side [side_of $pad], not $wanted"
    incr misplaced
  }
}
puts "check floorplan: pads west $side_count(w), north $side_count(n), east $side_count(e), south $side_count(s); $misplaced on the wrong side"

# List the signal pads that face the keep-out
# Their wires must run around the keep-out, so the list is printed for the pad order and not counted as a miss.
if {$keepout ne ""} {
  set facing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_IOPad* [$master getName]] || [$master getType] eq "PAD_POWER"} continue
    set box [$inst getBBox]
    set side [side_of $inst]
    if {$side eq "n" && [$box xMax] > [$keepout xMin] || $side eq "e" && [$box yMax] > [$keepout yMin]} {
      lappend facing [$inst getName]
    }
  }
  puts "check floorplan: [llength $facing] signal pads face the keep-out [lsort $facing]"
}
if {$side_count(w) != 22 || $side_count(n) != 21 || $side_count(e) != 16 || $side_count(s) != 15} {
  miss "pad counts per side are not 22, 21, 16 and 15"
}

# Hold the macros to their rows and orientations
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_noise_bank_([0-9]+)} [$inst getName] -> index]} {
    lappend macros [list $inst 0 $index]
  } elseif {[regexp {gen_accum\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    lappend macros [list $inst [expr {1 + $index / 2}] [expr {$index % 2}]]
  } else {
    miss "macro [$inst getName] belongs to no row"
  }
}
set row_orients {MX R0 MX R0 MX}
foreach entry $macros {
  lassign $entry inst row column
  set box [$inst getBBox]
  dict set row_bottom $row $column [$box yMin]
  dict set row_top $row [$box yMax]
  dict set column_left $column $row [$box xMin]
  dict set column_right $column $row [$box xMax]
  if {[$inst getOrient] ne [lindex $row_orients $row]} {
    miss "macro [$inst getName] is [$inst getOrient], not [lindex $row_orients $row]"
  }
}
puts "check floorplan: [llength $macros] macros in [dict size $row_bottom] rows"
if {[llength $macros] != 10} { miss "[llength $macros] macros, not 10" }
foreach row [dict keys $row_bottom] {
  if {[llength [lsort -unique [dict values [dict get $row_bottom $row]]]] != 1} { miss "row $row is not level" }
}
foreach {upper lower gap} {0 1 40.0 2 3 40.0} {
  if {![dict exists $row_bottom $upper] || ![dict exists $row_top $lower]} continue
  set measured [ord::dbu_to_microns [expr {[lindex [dict values [dict get $row_bottom $upper]] 0] - [dict get $row_top $lower]}]]
  puts [format "check floorplan: rows %d and %d back to back, %.1f um apart" $upper $lower $measured]
  if {abs($measured - $gap) > 0.5} { miss "rows $upper and $lower are $measured um apart, not $gap" }
}
for {set row 0} {$row < 4} {incr row} {
  set next [expr {$row + 1}]
  if {![dict exists $row_bottom $row] || ![dict exists $row_bottom $next]} continue
  if {[lindex [dict values [dict get $row_bottom $row]] 0] <= [lindex [dict values [dict get $row_bottom $next]] 0]} {
    miss "row $row is not north of row $next"
  }
}
if {[dict exists $column_left 1] && [dict exists $column_right 0]} {
  set street [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}[dict values [dict get $column_left 1]]] - [tcl::mathfunc::max {*}[dict values [dict get $column_right 0]]]}]]
  puts [format "check floorplan: street between the columns %.1f um" $street]
  if {abs($street - 80.0) > 1.0} { miss "street is $street um, not 80" }
}

# Trace the scan chains from rx_a_data to tx_data
source [file join [file dirname [info script]] .. flow scripts pad_nets.tcl]

# Collect the loads of a net, looking through the buffers that placement adds
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
array set enabled {}
foreach iterm [loads_through_buffers [core_net scan_en]] {
  if {[[$iterm getMTerm] getName] eq "SCE"} { set enabled([$iterm getInst]) 1 }
}
set unenabled 0
set chained 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [core_net "rx_a_data\[$chain\]"]
  set length 0
  set last ""
  set ending ""
  while {$net ne "NULL" && $ending eq "" && $length <= $scan_flops} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { set next [$iterm getInst] }
      if {$pin eq "A1" && [string match scan_out_mux_* [[$iterm getInst] getName]]} { set ending [$iterm getInst] }
    }
    if {$ending ne "" && $length > 0 || $next eq ""} break
    if {![info exists enabled($next)]} { incr unenabled }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set pad ""
  foreach iterm [[[$block findBTerm "tx_data\[$chain\]"] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [[$iterm getInst] getName] }
  }
  set reaches_pad 0
  if {$ending ne ""} {
    foreach iterm [loads_through_buffers [[$ending findITerm X] getNet]] {
      if {[[$iterm getInst] getName] eq $pad} { set reaches_pad 1 }
    }
  }
  if {$reaches_pad} {
    incr chains
  } else {
    miss "chain $chain does not end at tx_data\[$chain\]"
  }
  if {$last ne "" && [string match *stage1_reg* [$last getName]]} { miss "chain $chain ends on a synchronizer's first stage" }
  puts "check floorplan: chain $chain from rx_a_data\[$chain\], $length flops"
  incr chained $length
}
puts "check floorplan: $chains chains end at a scan output, $chained of $scan_flops scan flops chained"
if {$chained != $scan_flops} { miss "[expr {$scan_flops - $chained}] scan flops are on no chain" }
if {$unenabled} { miss "$unenabled chained flops have no scan enable" }

# Keep signals on Metal1 to Metal5 and the grid on Metal5, TopMetal1 and TopMetal2
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set max_layer ""
foreach line [split [read $config] "\n"] {
  regexp {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
puts "check floorplan: MAX_ROUTING_LAYER is $max_layer"
if {$max_layer ne "Metal5"} { miss "MAX_ROUTING_LAYER is '$max_layer', not Metal5" }
array set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { set grid_layers([[$shape getTechLayer] getName]) 1 }
    }
  }
}
puts "check floorplan: grid layers [lsort [array names grid_layers]]"
foreach layer [array names grid_layers] {
  if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} { miss "grid straps on $layer" }
}

if {$misses} {
  puts "check floorplan: FAIL, $misses misses"
  exit 1
}
puts "check floorplan: PASS"
