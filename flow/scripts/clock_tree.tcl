# Clock tree rebuild

source [file join [file dirname [info script]] pad_nets.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc tree_gate {inst} { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} }

proc tree_repeater {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }

# Find the gates of the clk tree, deepest first
# The walk follows repeaters and gates but stops at the clock muxes, whose trees are built apart.
proc tree_gates {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match "sg13g2_inv*" [[$inst getMaster] getName]]} {
      error "clock tree: inverter [$inst getName] on clock net [$net getName]"
    }
    if {[tree_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $inst $depth]
      set output [tree_output $inst]
      if {$output ne "NULL"} { lappend found {*}[tree_gates $output [expr {$depth + 1}]] }
    } elseif {[tree_repeater $inst]} {
      lappend found {*}[tree_gates [tree_output $inst] $depth]
    }
  }
  return $found
}

# Remove the tree builder's repeaters below a net and return its sinks
proc strip_tree {net} {
  set sinks {}
  set repeaters {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [tree_repeater $inst]} {
        lappend repeaters $inst
        set output [tree_output $inst]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach inner [lrange $nets 1 end] { odb::dbNet_destroy $inner }
  incr ::stripped [llength $repeaters]
  return $sinks
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Split a set of pins into groups of at most size, halving along the longer side
proc halve {items size {reach 0}} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1 && ($reach == 0 || $count == 1 || [span $items] <= $reach)} { return [list $items] }
  set parts [expr {max($parts, 2)}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first [expr {($parts / 2) * $size}]
  if {$first >= $count} { set first [expr {($count + 1) / 2}] }
  return [concat [halve [lrange $items 0 [expr {$first - 1}]] $size $reach] [halve [lrange $items $first end] $size $reach]]
}

# Size a buffer by the reach of its loads
# Below the unit gates and at the root, where the trees switch with any traffic or in every cycle (trunk, free
# registers, the traffic gates' trees), a leaf of eight clock pins within 150 um takes an sg13g2_buf_2, a net up
# to 400 um an sg13g2_buf_4 and anything wider an sg13g2_buf_8. Below the gates of the second level and deeper,
# whose trees switch at partial load less than 40% as often as at full load, a buffer is one size larger
# (sg13g2_buf_4 within 100 um, sg13g2_buf_8 to 400 um, sg13g2_buf_16 beyond), which shortens the latest
# groups that every other group is balanced to. At the tree stage of release 1.1 (runs/019) the larger sizes
# everywhere read idle 13.0% and partial 38.1% of 17.51 mW, the smaller ones everywhere 11.2% and 36.3% of
# 15.66 mW with a mean insertion of 3.90 ns, and this split 10.6% and 35.6% of 16.48 mW with 3.79 ns.
set ::tree_strong 0
proc tree_cell {reach} {
  if {$::tree_strong} {
    if {$reach < 100.0} { return sg13g2_buf_4 }
    if {$reach < 400.0} { return sg13g2_buf_8 }
    return sg13g2_buf_16
  }
  if {$reach < 150.0} { return sg13g2_buf_2 }
  if {$reach < 400.0} { return sg13g2_buf_4 }
  return sg13g2_buf_8
}

proc tree_buffer {master x y} {
  set block [ord::get_db_block]
  incr ::tree_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_tree_$::tree_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tree_net_$::tree_count]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Build levels of buffers over a set of pins until eight or fewer buffers take them all
proc tree_levels {items reach} {
  while {1} {
    set groups [halve $items 8 $reach]
    set next {}
    foreach group $groups {
      lassign [middle $group] x y
      set buffer [tree_buffer [tree_cell [span [concat $group [list [list $x $y]]]]] $x $y]
      foreach item $group { repeat_to [lindex $item 2] [tree_output $buffer] $x $y [lindex $item 0] [lindex $item 1] }
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set items $next
    set reach 0
    if {[llength $groups] <= 8} { return $items }
  }
}

# Hang the sinks of one driver on their own trees
# Register clock pins and the clock pins of gates and muxes get separate trees, so that the balance can delay
# a group of registers at its own leaves. Up to four gates that stand beside a gate take its output directly,
# so that a level of gates costs one gate delay, and the other loads hang on buffers beside it, at most eight
# to a buffer.
proc build_tree {driver sinks} {
  lassign [pin_location $driver] driver_x driver_y
  set net [$driver getNet]
  set gate_driver [tree_gate [$driver getInst]]
  set near {}
  set far {}
  set near_reach [ord::microns_to_dbu 30]
  foreach kind {register other} {
    set items {}
    foreach iterm $sinks {
      set register [expr {[[$iterm getMTerm] getName] eq "CLK" && ![tree_gate [$iterm getInst]]}]
      if {$register != ($kind eq "register")} continue
      set item [list {*}[pin_location $iterm] $iterm]
      if {$kind eq "other" && abs([lindex $item 0] - $driver_x) + abs([lindex $item 1] - $driver_y) <= $near_reach} {
        lappend near $item
      } else {
        lappend items $item
      }
    }
    if {[llength $items]} { lappend far {*}[tree_levels $items [expr {$kind eq "register" ? 350.0 : 600.0}]] }
  }
  if {$gate_driver && [llength $near] > 3} {
    set far [concat $near $far]
    set near {}
  }
  if {!$gate_driver && [llength $near] + [llength $far] <= 8} {
    set near [concat $near $far]
    set far {}
  }
  if {[llength $far] == 1 && [span [concat $far [list [list $driver_x $driver_y]]]] <= 50.0} {
    lappend near {*}$far
    set far {}
  }
  set count 0
  set drivers {}
  foreach group [expr {[llength $far] ? [halve $far 8] : {}}] {
    set group_reach [span [concat $group [list [list $driver_x $driver_y]]]]
    set x [expr {$driver_x + 4000 + 3000 * $count}]
    set buffer [tree_buffer [tree_cell $group_reach] $x $driver_y]
    foreach item $group {
      repeat_to [lindex $item 2] [tree_output $buffer] $x $driver_y [lindex $item 0] [lindex $item 1]
    }
    lappend drivers [list $x $driver_y [$buffer findITerm A]]
    incr count
  }
  # Keep a gate's own load to one sg13g2_buf_8 and two gate clock pins
  # The gate cell is the kit's only size, and two sg13g2_buf_16 inputs behind it read 0.4 ns of slew at the
  # slow corner.
  if {$gate_driver && ([llength $near] > 2 || [llength $drivers])} {
    set x [expr {$driver_x + 4000 + 3000 * $count}]
    set buffer [tree_buffer sg13g2_buf_8 $x $driver_y]
    foreach item [concat [lrange $near 2 end] $drivers] {
      repeat_to [lindex $item 2] [tree_output $buffer] $x $driver_y [lindex $item 0] [lindex $item 1]
    }
    set near [concat [lrange $near 0 1] [list [list $x $driver_y [$buffer findITerm A]]]]
  } else {
    lappend near {*}$drivers
  }
  foreach item $near { repeat_to [lindex $item 2] $net $driver_x $driver_y [lindex $item 0] [lindex $item 1] }
}

# Repair the slew of the clock nets
# Any clock net whose pins read over 0.15 ns of slew with the placement estimate gets a stronger driver, or, where
# its driver is a gate, a pad, a logic cell or already the largest buffer, a buffer beside the driver or beside
# its far pins.
proc clock_net_list {} {
  set nets {}
  foreach port {clk rx_clk spi_sck} { lappend nets {*}[clock_nets_below [core_net $port]] }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*u_clock_reset.half_divider_reg*" [$inst getName]]} { lappend nets {*}[clock_nets_below [tree_output $inst]] }
  }
  return [lsort -unique $nets]
}
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|slgcp|inv)} $master] ||
        ([string match "sg13g2_mux2*" $master] && [[$iterm getMTerm] getName] ne "S")} {
      set output [tree_output $inst]
      if {$output ne "NULL"} { lappend nets {*}[clock_nets_below $output] }
    }
  }
  return $nets
}
proc repair_clock_slew {limit} {
  # Propagate the clocks, since an ideal clock gives the tree's own pins no slew to read
  set_propagated_clock [all_clocks]
  set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  foreach pass {1 2 3 4 5} {
    estimate_parasitics -placement
    set sized 0
    set buffered 0
    foreach net [clock_net_list] {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
      }
      if {$worst <= $limit} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      # The pad's input cell has 0.19 ns of fall time at any load, which no buffer behind it changes
      if {[[$inst getMaster] isPad]} continue
      set master [[$inst getMaster] getName]
      set beside_pad 0
      if {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
        set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
        set beside_pad [expr {$input_driver ne "NULL" && [[[$input_driver getInst] getMaster] isPad]}]
      }
      if {[dict exists $upsize $master] && !$beside_pad} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
        incr sized
      } elseif {$master eq "sg13g2_buf_16" || $beside_pad} {
        # Split a wide net of the largest buffer into two halves, each on a buffer at its middle
        set items [lmap iterm [$net getITerms] {
          expr {[$iterm isOutputSignal] ? [continue] : [list {*}[pin_location $iterm] $iterm]}
        }]
        lassign [pin_location $driver] x y
        foreach group [halve $items [expr {([llength $items] + 1) / 2}]] {
          lassign [middle $group] group_x group_y
          # A single far load takes a repeater halfway
          if {[llength $items] == 1} {
            set group_x [expr {($group_x + $x) / 2}]
            set group_y [expr {($group_y + $y) / 2}]
          }
          set buffer [tree_buffer sg13g2_buf_8 $group_x $group_y]
          foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect [tree_output $buffer]
          }
          repeat_to [$buffer findITerm A] $net $x $y $group_x $group_y
        }
        incr buffered
      } else {
        lassign [pin_location $driver] x y
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set buffer [tree_buffer sg13g2_buf_8 [expr {$x + 4000}] $y]
        foreach iterm $loads {
          $iterm disconnect
          lassign [pin_location $iterm] load_x load_y
          repeat_to $iterm [tree_output $buffer] [expr {$x + 4000}] $y $load_x $load_y
        }
        [$buffer findITerm A] connect $net
        incr buffered
      }
    }
    global_connect
    puts "clock slew: pass $pass, $sized drivers made larger, $buffered drivers given a buffer"
    if {!$sized && !$buffered} break
  }
  estimate_parasitics -placement
}

# Drive a far pin through repeaters on the straight line from its driver
# A run of wire longer than 600 um gets evenly spaced sg13g2_buf_8 repeaters. With sg13g2_buf_16 every 300 um
# (attempt B of runs/018) every run met the clock-path limit of 0.20 ns, and the tree read 18.0% at idle.
proc repeat_to {iterm net from_x from_y to_x to_y} {
  set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set count [expr {int($length / 600.0)}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($count + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / ($count + 1)}]
    set repeater [tree_buffer sg13g2_buf_8 $x $y]
    $iterm connect [tree_output $repeater]
    set iterm [$repeater findITerm A]
  }
  $iterm connect $net
}

# Registers below a gate, through its own gates
proc gated_registers {sinks_of gate} {
  set registers {}
  foreach iterm [dict get $sinks_of [$gate getName]] {
    set inst [$iterm getInst]
    if {[tree_gate $inst] && [dict exists $sinks_of [$inst getName]]} {
      lappend registers {*}[gated_registers $sinks_of $inst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![tree_gate $inst]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Keep a gate within reach of its enable
# A gate moved away from the logic that drives its enable lengthens a path that must settle before the clock
# edge at the gate, so the move stops 250 um from the enable's driver, or where placement had it if that was
# farther. At 400 um the bank gates' enables missed setup by 0.2 ns at the tree stage.
proc enable_reach {gate x y} {
  set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return [list $x $y] }
  lassign [pin_location $driver] driver_x driver_y
  lassign [$gate getLocation] old_x old_y
  set limit [expr {max([ord::microns_to_dbu 250], abs($old_x - $driver_x) + abs($old_y - $driver_y))}]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $limit} { return [list $x $y] }
  set share [expr {double($limit) / $distance}]
  return [list [expr {int($driver_x + ($x - $driver_x) * $share)}] [expr {int($driver_y + ($y - $driver_y) * $share)}]]
}

# Collect the gates and strip the tree
set ::stripped 0
set ::tree_count 0
set root_net [[[clock_root_buffer] findITerm X] getNet]
set gates [lsort -integer -decreasing -index 1 [tree_gates $root_net 1]]
set sinks_of {}
foreach entry $gates {
  set gate [lindex $entry 0]
  set output [tree_output $gate]
  if {$output ne "NULL"} { dict set sinks_of [$gate getName] [strip_tree $output] }
}
set root_sinks [strip_tree $root_net]
puts "clock tree: [llength $gates] gates, $::stripped repeaters of the tree builder removed"

# Stand the unit gates at the hub
# The unit gates with gates of their own stand together at the middle of the clk registers, on a hub
# that the trunk from the pad reaches through repeaters, and every other root load hangs on the hub's trees.
set hub_loads {}
set rest {}
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[tree_gate $inst] && [dict exists $sinks_of [$inst getName]] &&
      [llength [lsearch -all -inline -glob [lmap load [dict get $sinks_of [$inst getName]] {
        expr {[tree_gate [$load getInst]] ? "gate" : "register"}
      }] gate]]} {
    lappend hub_loads $iterm
  } else {
    lappend rest $iterm
  }
}
set all_registers {}
foreach entry $gates {
  set gate [lindex $entry 0]
  if {[dict exists $sinks_of [$gate getName]]} { lappend all_registers {*}[gated_registers $sinks_of $gate] }
}
lassign [middle [lmap iterm $all_registers { pin_location $iterm }]] hub_x hub_y
set hub [tree_buffer sg13g2_buf_16 $hub_x $hub_y]
set offset 0
foreach iterm $hub_loads {
  set gate [$iterm getInst]
  $gate setLocation [expr {$hub_x - 6000}] [expr {$hub_y + 3780 * $offset}]
  $gate setPlacementStatus PLACED
  incr offset
}
# Place the gates
# A unit or bank gate stands at the middle of every register that it gates, its own gates' included. The gates
# below a bank gate stand beside it, so that the gate levels follow each other over short wires and each
# register sees one spread tree after its last gate.
set parent_of {}
foreach entry $gates {
  set gate [lindex $entry 0]
  if {![dict exists $sinks_of [$gate getName]]} continue
  foreach iterm [dict get $sinks_of [$gate getName]] {
    if {[tree_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { dict set parent_of [[$iterm getInst] getName] $gate }
  }
}
set placed 0
if {![info exists ::beside_depth]} { set ::beside_depth 2 }
foreach entry [lreverse $gates] {
  lassign $entry gate depth
  if {![dict exists $sinks_of [$gate getName]]} continue
  if {[lsearch -exact $hub_loads [$gate findITerm CLK]] >= 0} continue
  if {$depth >= $::beside_depth && [dict exists $parent_of [$gate getName]]} {
    lassign [[dict get $parent_of [$gate getName]] getLocation] x y
    set y [expr {$y + 3780 * (1 + $placed % 6)}]
  } else {
    set registers [gated_registers $sinks_of $gate]
    if {![llength $registers]} continue
    lassign [middle [lmap iterm $registers { pin_location $iterm }]] x y
  }
  lassign [enable_reach $gate $x $y] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr placed
}

# Legalize the gates before their trees are built around them
# A cluster of gates in a full channel moves by up to 200 um when it is legalized, and the buffers beside each
# gate must stand where the gate ends up. Each gate keeps six sites free on either side for the rest of the
# stage: on the first build of release 1.1 the gates of banks 1 and 3 stood side by side, twelve gates and ten
# of their buffers within 40 by 25 um, and global routing failed there after the repair at global route
# (GRT-0116, one horizontal track over on one cell).
set_placement_padding -masters sg13g2_slgcp_1 -left 6 -right 6
detailed_placement

# Build each gate's tree, deepest first
foreach entry $gates {
  set gate [lindex $entry 0]
  if {![dict exists $sinks_of [$gate getName]]} continue
  set sinks [dict get $sinks_of [$gate getName]]
  if {![llength $sinks]} continue
  set ::tree_strong [expr {[lindex $entry 1] >= 2}]
  build_tree [$gate findITerm GCLK] $sinks
}
set ::tree_strong 0

# Clock the receive mux's test input from the pad's buffer
# In shift mode the receive registers clock through the receive mux and their own tree, which is longer than
# the core tree, so the mux takes the earliest clk there is.
set early {}
foreach iterm $rest {
  if {[string match "*u_clock_reset.u_mux_rx.*" [[$iterm getInst] getName]]} { lappend early $iterm }
}
foreach iterm $early {
  set rest [lsearch -all -inline -exact -not $rest $iterm]
  lassign [pin_location $iterm] x y
  lassign [pin_location [[clock_root_buffer] findITerm X]] root_x root_y
  repeat_to $iterm [[[clock_root_buffer] findITerm X] getNet] $root_x $root_y $x $y
}

# Build the root tree from the clock pad's buffer
build_tree [$hub findITerm X] [concat $hub_loads $rest]
lassign [pin_location [[clock_root_buffer] findITerm X]] root_x root_y
repeat_to [$hub findITerm A] [[[clock_root_buffer] findITerm X] getNet] $root_x $root_y $hub_x $hub_y
puts [format "clock tree: hub at (%.1f, %.1f) with %d unit gates beside it" [ord::dbu_to_microns $hub_x] \
  [ord::dbu_to_microns $hub_y] [llength $hub_loads]]
# Buffer the receive and SPI clock pads
# Each pad's input cell takes a single sg13g2_buf_8 beside its core pin, as clk does, since the pad's fall time
# at the clock-path limit leaves no room for a larger load.
foreach port {rx_clk spi_sck} {
  set pad_net [core_net $port]
  set pad_pin [$pad_net getFirstOutput]
  lassign [pin_location $pad_pin] pad_x pad_y
  set core [[ord::get_db_block] getCoreArea]
  set pad_x [expr {min(max($pad_x, [$core xMin] + 2000), [$core xMax] - 12000)}]
  set pad_y [expr {min(max($pad_y, [$core yMin] + 2000), [$core yMax] - 6000)}]
  set loads [lmap iterm [$pad_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set buffer [tree_buffer sg13g2_buf_8 $pad_x $pad_y]
  foreach iterm $loads {
    $iterm disconnect
    lassign [pin_location $iterm] x y
    repeat_to $iterm [tree_output $buffer] $pad_x $pad_y $x $y
  }
  [$buffer findITerm A] connect $pad_net
  puts "clock tree: $port pad buffered for [llength $loads] loads"
}

global_connect
estimate_parasitics -placement
puts "clock tree: $::tree_count buffers built below [llength $gates] gates and the root"
