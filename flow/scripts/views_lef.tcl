# Chip abstract

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set lef $::env(VIEWS_LEF)

# Write the abstract with every layer blocked but the pins
write_abstract_lef -bloat_occupied_layers $lef

# Collect each port's bond pads
# A bond pad is the cover cell on the port's net, and the port must lie on the top layer of its pin.
proc microns {box} {
  list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
    [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]
}
set expected {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} continue
    set top ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
      }
    }
    lappend shapes [format "%s %g %g %g %g" [$top getName] {*}[microns [$iterm getBBox]]]
  }
  dict set expected [$bterm getName] [lsort $shapes]
}

# Read back the size, pins and obstructions
set size {}
set written {}
set obstructed {}
set section ""
set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set written $pin {}
  } elseif {[regexp {^\s*OBS\M} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $section eq "obs"} {
    lappend obstructed $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && $section eq "pin"} {
    dict lappend written $pin [format "%s %g %g %g %g" $layer $x0 $y0 $x1 $y1]
  }
}
close $file

# Compare the size with the die
set faults 0
set die [microns [$block getDieArea]]
set die_size [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 || \
    abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
  puts [format "views lef: size '%s' differs from the die, %g by %g um" $size {*}$die_size]
  incr faults
}

# Compare every pin with its bond pads
dict for {name shapes} $expected {
  if {![dict exists $written $name]} {
    puts "views lef: port $name is missing from the abstract"
    incr faults
  } elseif {[lsort [dict get $written $name]] ne $shapes} {
    puts "views lef: pin $name is at {[lsort [dict get $written $name]]}, its bond pads at {$shapes}"
    incr faults
  }
}
foreach name [dict keys $written] {
  if {![dict exists $expected $name]} {
    puts "views lef: pin $name has no port in the database"
    incr faults
  }
}

set layers {}
dict for {name shapes} $written {
  foreach shape $shapes { lappend layers [lindex $shape 0] }
}
puts "views lef: wrote $lef, [join $size { by }] um, [dict size $written] pins on [join [lsort -unique $layers] {, }]"
puts "views lef: obstructions on [join $obstructed {, }]"
if {$faults} {
  puts "views lef: $faults pins or sizes differ from the database"
  exit 1
}
puts "views lef: every pin lies on the top layer of its bond pads, and the size is the die's"
