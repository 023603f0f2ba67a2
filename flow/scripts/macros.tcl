# Macro rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by instance name
set noise_macros {}
set accum_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_noise_bank_([0-9]+)} [$inst getName] -> index]} {
    dict set noise_macros $index $inst
  } elseif {[regexp {gen_accum\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set accum_macros $index $inst
  }
}
puts "macro rows: [dict size $noise_macros] noise and [dict size $accum_macros] accumulation macros"

# Plan the rows from the north edge
set macro_master [[lindex [dict values $noise_macros] 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set west_strip 100.0
set street 80.0
set north_band 240.0
set channel 240.0
set back_gap 40.0
set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
set row_top [expr {$core_top - $north_band}]
set row_bottoms {}
foreach gap [list 0.0 $back_gap $channel $back_gap $channel] {
  set bottom [format %.3f [expr {round(($row_top - $gap - $macro_height) / $grid) * $grid}]]
  lappend row_bottoms $bottom
  set row_top $bottom
}
set column_lefts [list [format %.3f [expr {$core_left + $west_strip}]] \
  [format %.3f [expr {$core_left + $west_strip + $macro_width + $street}]]]
puts "macro rows: row bottoms $row_bottoms, column edges $column_lefts"

# Place the macros, pins toward the north band and the two channels
set placements {}
set orientations {MX R0 MX R0 MX}
foreach {index inst} $noise_macros {
  lappend placements $inst 0 $index
}
foreach {index inst} $accum_macros {
  lappend placements $inst [expr {1 + $index / 2}] [expr {$index % 2}]
}
foreach {inst row column} $placements {
  place_macro -macro_name [$inst getName] -location [list [lindex $column_lefts $column] [lindex $row_bottoms $row]] \
    -orientation [lindex $orientations $row] -exact
  $inst setPlacementStatus FIRM
  puts "macro rows: [$inst getName] in row $row column $column, [lindex $orientations $row]"
}

# Keep cells out of the gaps between back-to-back rows
set dbu [$block getDbUnitsPerMicron]
set right_edge [expr {[lindex $column_lefts 1] + $macro_width}]
foreach row {1 3} {
  set gap_bottom [expr {[lindex $row_bottoms $row] + $macro_height}]
  set gap_top [lindex $row_bottoms [expr {$row - 1}]]
  odb::dbBlockage_create $block [expr {round([lindex $column_lefts 0] * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round($right_edge * $dbu)}] [expr {round($gap_top * $dbu)}]
}

# Keep logic out of the street beside the macro rows
set street_left [expr {[lindex $column_lefts 0] + $macro_width}]
set street_right [lindex $column_lefts 1]
foreach bottom $row_bottoms {
  set street_blockage [odb::dbBlockage_create $block [expr {round($street_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($street_right * $dbu)}] [expr {round(($bottom + $macro_height) * $dbu)}]]
  $street_blockage setSoft
}
