# Keep-out and pad ring

set block [ord::get_db_block]
set core [$block getCoreArea]

# Reserve 6% of the core at its northeast corner for the monitor and diode
set keepout_side [expr {round(sqrt(0.06 * [$core dx] * [$core dy]))}]
set keepout_left [expr {[$core xMax] - $keepout_side}]
set keepout_bottom [expr {[$core yMax] - $keepout_side}]
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_left $keepout_bottom [$core xMax] [$core yMax]
}
puts "keep-out: [ord::dbu_to_microns $keepout_side] um square from ([ord::dbu_to_microns $keepout_left], [ord::dbu_to_microns $keepout_bottom])"

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Spread pads evenly over a stretch of their row
proc spread_pads {row names start end} {
  set pitch [expr {($end - $start) / max(1, [llength $names])}]
  set index 0
  foreach name $names {
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
    place_pad -row $row -location [expr {round($start + ($index + 0.5) * $pitch - $width / 2)}] $name
    incr index
  }
  if {[llength $names]} { puts "pad ring: [llength $names] pads on row $row at a pitch of [format %.1f $pitch] um" }
}

# Place each side in the order of its names
# Names count west and east pads from the north, so those sides run from the top down. Supply pads at the
# keep-out end of the north and east rows face the keep-out, and the other pads share the rest of the row.
set row_start [expr {$pad_offset + $::env(IO_LENGTH)}]
set row_end [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] - $row_start}]
set keepout_starts [list w {} n [ord::dbu_to_microns $keepout_left] e [ord::dbu_to_microns $keepout_bottom] s {}]
foreach {side row} {w IO_WEST n IO_NORTH e IO_EAST s IO_SOUTH} {
  set pads {}
  foreach inst [$block getInsts] {
    if {[regexp "^pad_${side}(\[0-9\]+)_" [$inst getName] -> position]} {
      lappend pads [list [scan $position %d] [$inst getName]]
    }
  }
  set names [lmap pad [lsort -integer -index 0 $pads] {lindex $pad 1}]
  if {$side in {w e}} { set names [lreverse $names] }
  set supplies {}
  set keepout_start [dict get $keepout_starts $side]
  while {$keepout_start ne "" && [llength $names] && [[[$block findInst [lindex $names end]] getMaster] getType] eq "PAD_POWER"} {
    set supplies [linsert $supplies 0 [lindex $names end]]
    set names [lrange $names 0 end-1]
  }
  if {[llength $supplies]} {
    spread_pads $row $names $row_start $keepout_start
    spread_pads $row $supplies $keepout_start $row_end
  } else {
    spread_pads $row $names $row_start $row_end
  }
}

# Fill the ring
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_names [$inst getName] }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pad_names
remove_io_rows
