# Pad list against the layout

set odb $::env(PAD_ODB)
set document $::env(PAD_DOC)
set list_file $::env(PAD_LIST)
puts "pad_list: reading $odb"
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Read the rows of the pad list table
# Each row is a bullet of six cells. A row of another length, or an indented line that is neither a row nor a
# cell, stops the check.
set file [open $document]
set section ""
set rows {}
set row {}
while {[gets $file line] >= 0} {
  if {[regexp {^-{3,}$} $line] && [info exists title]} { set section $title }
  set title [string trim $line]
  if {$section ne "Pad list"} continue
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    if {[llength $row]} { lappend rows $row }
    set row [list [string map {`` {}} $cell]]
  } elseif {[regexp {^     - (.*)$} $line -> cell]} {
    lappend row [string map {`` {}} $cell]
  } elseif {[regexp {^\s{4,}\S} $line] && ![regexp {^\s+:header-rows:} $line]} {
    puts "pad_list: FAIL, cannot read the pad list line '$line'"
    exit 1
  }
}
close $file
if {[llength $row]} { lappend rows $row }
set header [lindex $rows 0]
set columns {Side Position Pin Cell Direction Instance}
if {$header ne $columns} {
  puts "pad_list: FAIL, the pad list header reads '$header', expected '$columns'"
  exit 1
}
set planned {}
foreach row [lrange $rows 1 end] {
  if {[llength $row] != [llength $columns]} {
    puts "pad_list: FAIL, cannot read the pad list row '$row'"
    exit 1
  }
  lassign $row side position pin cell direction instance
  dict set planned $instance [dict create side $side position $position pin $pin cell $cell direction $direction]
}
puts "pad_list: [dict size $planned] pads in the pad list of $document"

# Find the pad cells and their bond pads
set die [$block getDieArea]
set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} { lappend pads $inst }
  if {$type eq "COVER"} { lappend bonds $inst }
}

# Give each pad its side, from the die edge nearest to it
set sides {west {} north {} east {} south {}}
foreach inst $pads {
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$die xMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}] south [expr {[$box yMin] - [$die yMin]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend sides $side [list $inst [expr {$side in {west east} ? -$y : $x}]]
}

# Compare every pad with its row
# West and east pads count from the north, north and south pads from the west.
set faults 0
set found {}
set lines [list "side,position,pin,cell,direction,instance,bond_x_um,bond_y_um"]
foreach side {west north east south} {
  set position 0
  foreach entry [lsort -integer -index 1 [dict get $sides $side]] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set box [$inst getBBox]

    # Take the port or supply from the bond pad that touches the pad
    set bond ""
    foreach candidate $bonds {
      set bond_box [$candidate getBBox]
      if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] && \
          [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} { set bond $candidate }
    }
    set pin ""
    set direction ""
    if {$bond ne ""} {
      set net [[lindex [$bond getITerms] 0] getNet]
      set port [expr {$net eq "NULL" ? "NULL" : [$block findBTerm [$net getName]]}]
      if {$port ne "NULL"} {
        set pin [$port getName]
        set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
        if {[$port getSigType] in {POWER GROUND}} { set direction supply }
      }
    }
    if {$pin eq ""} {
      puts "pad_list: $name has no bond pad on a chip port"
      incr faults
      continue
    }

    # Check the signal pads' own pad pin
    set pad_iterm [$inst findITerm pad]
    if {$direction ne "supply" && ($pad_iterm eq "NULL" || [$pad_iterm getNet] eq "NULL" || \
        [[$pad_iterm getNet] getName] ne $pin)} {
      puts "pad_list: $name does not drive or take its bond pad's port $pin"
      incr faults
    }

    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2 / $units}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2 / $units}]
    lappend lines [format "%s,%d,%s,%s,%s,%s,%.3f,%.3f" $side $position $pin $cell $direction $name $bond_x $bond_y]
    dict set found $name 1
    if {![dict exists $planned $name]} {
      puts "pad_list: $name ($pin, $side $position) is not in the pad list"
      incr faults
      incr position
      continue
    }
    set layout [dict create side $side position $position pin $pin cell $cell direction $direction]
    dict for {key value} $layout {
      if {[dict get $planned $name $key] ne $value} {
        puts "pad_list: $name has $key '$value' in the layout and '[dict get $planned $name $key]' in the pad list"
        incr faults
      }
    }
    incr position
  }
  puts "pad_list: $side side, $position pads"
}
foreach name [dict keys $planned] {
  if {![dict exists $found $name]} {
    puts "pad_list: $name of the pad list is not in the layout"
    incr faults
  }
}

# Write the pad list with the bond pad centres
set file [open $list_file w]
puts $file [join $lines \n]
close $file
puts "pad_list: wrote $list_file, [expr {[llength $lines] - 1}] pads"

# Report where the core supplies join the pad ring
# Every pad cell, filler and corner carries the pad ring's core supply rails. A strap that leaves the core
# ring outwards ends on them.
foreach supply {VDD VSS} {
  set wires {}
  foreach wire [[$block findNet $supply] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { lappend wires $box }
    }
  }
  set ring {}
  set layers {}
  foreach box $wires {
    if {[$box getWireShapeType] ne "RING"} continue
    lappend layers [[$box getTechLayer] getName]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $ring]} { set ring $edges }
    set ring [list [expr {min([lindex $ring 0], [lindex $edges 0])}] [expr {min([lindex $ring 1], [lindex $edges 1])}] \
      [expr {max([lindex $ring 2], [lindex $edges 2])}] [expr {max([lindex $ring 3], [lindex $edges 3])}]]
  }
  if {![llength $ring]} {
    puts "pad_list: $supply has no core ring"
    incr faults
    continue
  }
  lassign $ring left bottom right top
  set counts {west 0 north 0 east 0 south 0}
  foreach box $wires {
    if {[$box getWireShapeType] ne "STRIPE"} continue
    if {[$box xMin] < $left} { dict incr counts west }
    if {[$box yMax] > $top} { dict incr counts north }
    if {[$box xMax] > $right} { dict incr counts east }
    if {[$box yMin] < $bottom} { dict incr counts south }
  }
  set straps [lmap {side count} $counts {format "%d %s" $count $side}]
  puts "pad_list: $supply ring on [join [lsort -unique $layers] { and }], straps out to the pad ring: [join $straps {, }]"
}

if {$faults} {
  puts "pad_list: FAIL, $faults mismatches between the layout and the pad list"
  exit 1
}
puts "pad_list: PASS [dict size $found] pads match the pad list in side, order, cell, pin and direction"
