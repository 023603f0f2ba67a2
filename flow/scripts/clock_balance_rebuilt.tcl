# Clock latency balance, rebuilt tree

source [file join [file dirname [info script]] pad_nets.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]

# Delay steps at the slow corner, each driving one clock pin
set ::delay_steps {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_1 0.12}
set ::delay_count 0
set ::delay_below 0

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_gate {inst} { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} }

proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }

# Walk a clock net through its repeaters
# Returns the gates and register clock pins below the net, stopping at gates and muxes.
proc clock_loads {net} {
  set gates {}
  set leaves {}
  if {$net eq "NULL"} { return [list $gates $leaves] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_gate $inst] && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {[is_repeater $inst]} {
      lassign [clock_loads [output_net $inst]] more_gates more_leaves
      lappend gates {*}$more_gates
      lappend leaves {*}$more_leaves
    } elseif {$pin eq "CLK"} {
      lappend leaves $iterm
    }
  }
  return [list $gates $leaves]
}

proc gate_leaves {gate} {
  lassign [clock_loads [[$gate findITerm GCLK] getNet]] gates leaves
  foreach child $gates { lappend leaves {*}[gate_leaves $child] }
  return $leaves
}

# Find the points where a delay moves one group of registers alone
# Each entry is a pin and the registers behind it: a gate's clock pin, or the first repeater of a subtree
# that holds only registers.
proc clock_entries {net} {
  set entries {}
  if {$net eq "NULL"} { return $entries }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_gate $inst] && $pin eq "CLK"} {
      lappend entries [list $iterm [gate_leaves $inst]]
    } elseif {[is_repeater $inst]} {
      set output_net [output_net $inst]
      lassign [clock_loads $output_net] gates leaves
      if {[llength $gates]} {
        lappend entries {*}[clock_entries $output_net]
      } elseif {[llength $leaves]} {
        lappend entries [list $iterm $leaves]
      }
    } elseif {$pin eq "CLK"} {
      lappend entries [list $iterm [list $iterm]]
    }
  }
  return $entries
}

proc mean_arrival {leaves} {
  set total 0.0
  set count 0
  foreach iterm $leaves {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

# Put a chain of delay cells in front of a pin
proc insert_delay {iterm delay {pins ""}} {
  if {$pins eq ""} { set pins [sta_pin $iterm] }
  set core [[ord::get_db_block] getCoreArea]
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 20000)}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # End the chain on an sg13g2_buf_4, since a delay cell's edge is too slow for the clock-path limit; an
  # sg13g2_buf_8 at the end of each of the 77 chains cost idle power where a chain sits on a tree that
  # switches in every cycle (attempt F of runs/018)
  if {$delay < 0.6 * [lindex $::delay_steps end]} return
  set delay [expr {$delay - 0.10}]
  foreach {cell step} $::delay_steps {
    while {$delay >= ($cell eq [lindex $::delay_steps end-1] ? 0.6 : 1.0) * $step} {
      incr ::delay_count
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count
      set delay [expr {$delay - $step}]
    }
  }
  incr ::delay_count
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count
}

# Delay a group at its entry, or below its gate where the enable can spare it
# A chain after a gate switches only while the gate is open. It moves the gate's clock edge earlier against its
# enable by the chain's delay, so the chain goes there only if the enable keeps 0.3 ns of setup slack. A gate on
# a root net whose enable cannot spare the delay is left for later: a chain in front of it would switch in every
# cycle, so it takes its clock from a late point of the free registers' tree instead (tap_late below).
set ::balancing_roots 0
set ::deferred {}
proc delay_entry {iterm delay} {
  set inst [$iterm getInst]
  if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
    set slack [get_property [sta_pin [$inst findITerm GATE]] slack_max]
    if {[string is double -strict $slack] && $slack > $delay + 0.3} {
      set loads [lmap load [[output_net $inst] getITerms] {
        expr {[$load isOutputSignal] ? [continue] : [sta_pin $load]}
      }]
      insert_delay [$inst findITerm GCLK] $delay $loads
      incr ::delay_below
      return
    }
    if {$::balancing_roots} {
      if {[lsearch -exact $::deferred $inst] < 0} { lappend ::deferred $inst }
      return
    }
  }
  insert_delay $iterm $delay
}

# Clock loads of a net, without its driver
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# Mean arrival at a net's loads
proc net_arrival {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend leaves $iterm }
  }
  return [mean_arrival $leaves]
}

# Nets of the free registers' tree that can clock a late group
# Each root entry that is a repeater holds only registers below it, and every net of its subtree, the delay
# chain at its head included, switches in every cycle anyway. A net that drives a macro pin or anything but
# repeaters and register clock pins is left out.
proc tap_nets {root} {
  set candidates {}
  foreach entry [clock_entries $root] {
    set inst [[lindex $entry 0] getInst]
    if {![is_repeater $inst]} continue
    foreach net [tree_nets [output_net $inst]] {
      set usable 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [is_gate $load] ||
            (![is_repeater $load] && [[$iterm getMTerm] getName] ne "CLK")} { set usable 0 }
      }
      set arrival [net_arrival $net]
      if {$usable && $arrival ne ""} { lappend candidates [list $net $arrival] }
    }
  }
  return $candidates
}

# Remove repeaters left without loads, from a net up the tree
proc prune_net {net} {
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_repeater $inst]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::pruned
    set net $input
  }
}

# Clock a pin from a net of the free registers' tree that arrives when the pin needs its edge
# The net may arrive up to 1 ns early or 0.25 ns late, the balance's own tolerance, has a pin within reach and
# keeps the fanout of eight. Of those the one with the least cost wins, counting 100 um of wire to the net's
# nearest pin as 0.25 ns of earliness, which a short chain makes up afterwards, and lateness at full weight.
# Returns 0 if no net qualifies.
set ::tapped 0
set ::pruned 0
proc tap_late {iterm needed candidates reach} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_cost ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net arrival
    if {$arrival > $needed + 0.25 || $arrival < $needed - 1.0 || [load_count $net] >= 8} continue
    set distance ""
    foreach pin [$net getITerms] {
      set pin_distance [distance $pin $x $y]
      if {$distance eq "" || $pin_distance < $distance} { set distance $pin_distance }
    }
    if {$distance eq "" || $distance > $reach} continue
    set cost [expr {[ord::dbu_to_microns $distance] / 100.0 * 0.25 + abs($needed - $arrival)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} { return 0 }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  prune_net $old
  incr ::tapped
  puts [format "clock balance: %s/%s clocked from %s, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  return 1
}

# Bring every entry of a net up to its latest one
proc balance_net {net tolerance} {
  set means {}
  foreach entry [clock_entries $net] {
    lassign $entry iterm leaves
    set mean [mean_arrival $leaves]
    if {$mean ne ""} { lappend means [list $iterm $mean] }
  }
  if {[llength $means] < 2} { return 0 }
  set target [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]
  set moved 0
  foreach item $means {
    lassign $item iterm mean
    if {$target - $mean > $tolerance} {
      delay_entry $iterm [expr {$target - $mean}]
      incr moved
    }
  }
  return $moved
}

# Order the gates from the leaves up
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_gate $inst]} { incr depth }
    if {![is_gate $inst] && ![is_repeater $inst]} break
    set net [[$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] getNet]
  }
  return $depth
}

proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] load_x load_y
  return [expr {abs($load_x - $x) + abs($load_y - $y)}]
}

# Give far clock pins of a net a buffer of their own
# The tree builder stops dividing a sparse region once it holds eight sinks, so a leaf buffer can drive
# registers 700 um apart. Register and gate clock pins farther than reach from the driver are gathered around
# the farthest one and get a buffer in their middle.
proc split_far_loads {net reach} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  lassign [[$driver getInst] getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[distance $iterm $x $y] > $reach} { lappend far $iterm }
  }
  set added 0
  while {[llength $far]} {
    set far [lsort -integer -decreasing -command [list apply {{x y a b} {
      expr {[distance $a $x $y] - [distance $b $x $y]}
    }} $x $y] $far]
    lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $far {
      if {[llength $group] < 8 && [distance $iterm $seed_x $seed_y] <= $reach} { lappend group $iterm } else { lappend rest $iterm }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    incr ::delay_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $group {sta_pin $iterm}] -location $location \
      -buffer_name clock_leaf_$::delay_count -net_name clock_leaf_net_$::delay_count
    incr added
    set far $rest
  }
  return $added
}

# Keep every clock net to the kit's fanout of eight
# The tree builder's top level can drive sixteen branch buffers. Such loads are sorted along x and each run
# of eight gets an sg13g2_buf_4 of its own.
proc split_wide_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} { return 0 }
  set loads [lsort -integer -index 0 $loads]
  set added 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    incr ::delay_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {sta_pin [lindex $load 2]}] \
      -location $location -buffer_name clock_branch_$::delay_count -net_name clock_branch_net_$::delay_count
    incr added
  }
  return $added
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_repeater $inst]} {
      set output [output_net $inst]
      if {$output ne "NULL"} { lappend nets {*}[tree_nets $output] }
    }
  }
  return $nets
}

# Find the functional clock roots
set root_net [core_net clk]
set roots [list $root_net]
set balanced_roots [list $root_net]
foreach mux {u_mux_rx u_mux_spi u_mux_half} {
  foreach inst [$block getInsts] {
    if {![string match "*u_clock_reset.$mux.*" [$inst getName]]} continue
    lappend roots [output_net $inst]
    if {$mux ne "u_mux_rx"} { lappend balanced_roots [output_net $inst] }
  }
}

# Rebuild the receive unit gate's tree from its sinks
# The receive gate opens with the link clock, so its tree switches at 100 MHz in every load, idle included. The
# tree builder's H-tree for it spans the two port edges, whose capture registers sit beside their pads 800 um
# apart, and the far-load split then hung them on 59 leaf buffers: 0.62 mW at idle on the routed layout of
# runs/015. The tree is not balanced against any other, so it is rebuilt from its sinks alone: the sinks are
# bisected along the longer side into leaves of at most eight, each driven by an sg13g2_buf_2 at its middle
# (an sg13g2_buf_4 where a pin is over 100 um from it), the leaves in fours into branches under an
# sg13g2_buf_4 (an sg13g2_buf_8 over 100 um), and the branches hang on one sg13g2_buf_8 beside the gate.
proc bisect {items size} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first [expr {min($count, ($parts / 2) * $size)}]
  return [concat [bisect [lrange $items 0 [expr {$first - 1}]] $size] [bisect [lrange $items $first end] $size]]
}
proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}
proc group_middle {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
# Take the larger cell for a group whose farthest pin is over 100 um from its buffer
# The capture registers sit beside their pads along a whole die edge, and a leaf of eight of them on an
# sg13g2_buf_4 read 0.196 ns of slew at the slow corner, at the clock-path limit before routing.
proc reach_cell {group x y small large} {
  set far 0
  foreach item $group { set far [expr {max($far, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}] }
  return [expr {$far > [ord::microns_to_dbu 100] ? $large : $small}]
}
proc rebuild_tree {gate} {
  set top_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set repeaters {}
  set nets [list $top_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach net [lrange $nets 1 end] { odb::dbNet_destroy $net }
  set items [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  set name [string map {. _} [$gate getName]]
  set leaves {}
  set branches {}
  foreach kind {register gate} {
    set kind_items [lmap item $items {
      expr {[is_gate [[lindex $item 2] getInst]] == ($kind eq "gate") ? $item : [continue]}
    }]
    if {![llength $kind_items]} continue
    set kind_leaves {}
    foreach group [bisect $kind_items 8] {
      lassign [group_middle $group] x y
      set buffer [new_clock_buffer [reach_cell $group $x $y sg13g2_buf_2 sg13g2_buf_4] \
        clock_rebuilt_${name}_leaf_[llength $leaves] $x $y]
      foreach item $group { repeat_to [lindex $item 2] [output_net $buffer] $x $y [lindex $item 0] [lindex $item 1] }
      lappend leaves [list $x $y [$buffer findITerm A]]
      lappend kind_leaves [list $x $y [$buffer findITerm A]]
    }
    foreach group [bisect $kind_leaves 4] {
      lassign [group_middle $group] x y
      set buffer [new_clock_buffer [reach_cell $group $x $y sg13g2_buf_4 sg13g2_buf_8] \
        clock_rebuilt_${name}_branch_[llength $branches] $x $y]
      foreach item $group { repeat_to [lindex $item 2] [output_net $buffer] $x $y [lindex $item 0] [lindex $item 1] }
      lappend branches [list $x $y [$buffer findITerm A]]
      if {$kind eq "register"} { lappend ::register_branches [$buffer findITerm A] }
    }
  }
  lassign [$gate getLocation] x y
  set root [new_clock_buffer sg13g2_buf_8 clock_rebuilt_${name}_root [expr {$x + 10000}] $y]
  foreach item $branches { repeat_to [lindex $item 2] [output_net $root] [expr {$x + 10000}] $y [lindex $item 0] [lindex $item 1] }
  [$root findITerm A] connect $top_net
  global_connect
  puts "clock balance: tree of [$gate getName] rebuilt, [llength $sinks] sinks on [llength $leaves] leaves,\
    [llength $branches] branches, [llength $repeaters] repeaters removed"
}
set ::register_branches {}
foreach inst [$block getInsts] {
  if {[string match "*u_clock_reset.u_gate_rx.*" [$inst getName]] && [is_gate $inst]} { rebuild_tree $inst }
}
# Estimate the rebuilt nets before any buffer goes in, since the resizer's update stops on destroyed nets
estimate_parasitics -placement

# Shorten the long leaf wires and split the wide nets
set split 0
set branched 0
foreach root $roots {
  foreach net [tree_nets $root] {
    # The rebuilt clk tree sizes its own leaves
    if {[string match "clock_tree_net_*" [$net getName]]} continue
    incr split [split_far_loads $net [ord::microns_to_dbu 150]]
    incr branched [split_wide_net $net]
  }
}
puts "clock balance: $split buffers added for far clock loads, $branched for nets over fanout 8"

# Bring the receive capture registers to the receive clock's mean
# The clock check wants each port register within 0.5 ns of the mean arrival of all registers of its clock, which
# for the receive clock is that of the FIFO words behind their word gates. The rebuilt tree's register branches
# get the difference as a chain, which the capture chains' hold sizing then follows.
proc all_leaves {net} {
  lassign [clock_loads $net] gates leaves
  foreach gate $gates { lappend leaves {*}[gate_leaves $gate] }
  return $leaves
}
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match "*u_clock_reset.u_mux_rx.*" [$inst getName]]} { set rx_leaves [all_leaves [output_net $inst]] }
}
set port_leaves [lmap iterm $rx_leaves {
  expr {[regexp {u_rx_port_[ab]\.capture_} [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
set late [expr {[mean_arrival $rx_leaves] - [mean_arrival $port_leaves]}]
puts [format "clock balance: receive capture registers %.3f ns ahead of the receive clock's mean, %d register branches" \
  $late [llength $::register_branches]]
if {$late > 0.1} {
  foreach iterm $::register_branches { insert_delay $iterm $late }
  estimate_parasitics -placement
  puts [format "clock balance: receive capture registers %.3f ns ahead of the receive clock's mean with the chains" \
    [expr {[mean_arrival $rx_leaves] - [mean_arrival $port_leaves]}]]
}
unset_case_analysis [get_ports test_mode]

# Measure the functional trees alone
# The receive tree is left unbalanced. Its capture registers clock ahead of the FIFO words, which costs a few
# hold buffers on the capture outputs instead of delay cells that toggle at 100 MHz in every load.
set_case_analysis 0 [get_ports test_mode]
set levels {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![regexp {u_gate_rx|u_rx_fifo_|u_rx_port_} [$inst getName]]} {
    dict lappend levels [gate_depth $inst] $inst
  }
}

# Balance each level of gates, then the roots, twice to trim
foreach pass {1 2} {
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    estimate_parasitics -placement
    set moved 0
    foreach gate [dict get $levels $depth] {
      incr moved [balance_net [[$gate findITerm GCLK] getNet] 0.25]
    }
    puts "clock balance: pass $pass, gate level $depth, $moved groups delayed"
  }
  estimate_parasitics -placement
  set moved 0
  foreach root $balanced_roots {
    # Only gates of clk itself may take a net of its free registers' tree
    set ::balancing_roots [expr {$root eq $root_net}]
    incr moved [balance_net $root 0.25]
  }
  set ::balancing_roots 0
  puts "clock balance: pass $pass, roots, $moved groups delayed or left for a late clock"
}

# Clock the gates left for later from the free registers' tree
# Each such gate needs its clock edge the gate and its own tree's delay ahead of the latest group of the root,
# which the free registers' tree passes on its way to its registers.
estimate_parasitics -placement
set target ""
foreach entry [clock_entries $root_net] {
  lassign $entry iterm leaves
  if {[lsearch -exact $::deferred [$iterm getInst]] >= 0} continue
  set mean [mean_arrival $leaves]
  if {$mean ne "" && ($target eq "" || $mean > $target)} { set target $mean }
}
set candidates [tap_nets $root_net]
puts "clock balance: [llength $::deferred] gates left for a late clock, [llength $candidates] nets of the free registers' tree, latest group at $target ns"
foreach gate $::deferred {
  set clock_pin [$gate findITerm CLK]
  set own [expr {[mean_arrival [gate_leaves $gate]] - [get_property [sta_pin $clock_pin] arrival_max_rise]}]
  tap_late $clock_pin [expr {$target - $own}] $candidates [ord::microns_to_dbu 500]
}
estimate_parasitics -placement
foreach gate $::deferred {
  set short [expr {$target - [mean_arrival [gate_leaves $gate]]}]
  puts [format "clock balance: %s registers %.3f ns ahead of the latest group" [$gate getName] $short]
  if {$short > 0.25} { delay_entry [$gate findITerm CLK] $short }
}
puts "clock balance: $::tapped pins clocked from the free registers' tree, $::pruned repeaters left without loads removed"

# Clock the divider early
# The half-rate registers clock a divider clock-to-output, the mux and their own tree after the divider, so
# the divider leaves the balanced tree and takes a branch of its own from the root buffer, delayed to put the
# half-rate registers beside the core registers.
set core_leaves {}
foreach entry [clock_entries $root_net] { lappend core_leaves {*}[lindex $entry 1] }
proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}
set half_mux [find_inst "*u_clock_reset.u_mux_half.*"]
set divider [find_inst "*u_clock_reset.half_divider_reg*"]
set divider_clock [$divider findITerm CLK]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
lassign [clock_loads [output_net $half_mux]] gates half_leaves
foreach gate $gates { lappend half_leaves {*}[gate_leaves $gate] }
set late [expr {[mean_arrival $half_leaves] - [mean_arrival $core_leaves]}]
puts [format "clock balance: half-rate registers %.3f ns after the core registers" $late]
lassign [$divider getLocation] x y
$divider_clock disconnect
set root_buffer [clock_root_buffer]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_divider]
$branch_buffer setLocation [expr {$x - 10000}] $y
$branch_buffer setPlacementStatus PLACED
lassign [pin_location [$root_buffer findITerm X]] root_x root_y
repeat_to [$branch_buffer findITerm A] [[$root_buffer findITerm X] getNet] $root_x $root_y [expr {$x - 10000}] $y
set branch_net [odb::dbNet_create $block clock_divider_net]
[$branch_buffer findITerm X] connect $branch_net
$divider_clock connect $branch_net
global_connect
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set late [expr {[mean_arrival $half_leaves] - [mean_arrival $core_leaves]}]
  puts [format "clock balance: pass %d, half-rate registers %.3f ns after the core registers on the divider branch" \
    $pass $late]
  if {$late < -0.05} { insert_delay $divider_clock [expr {-$late}] }
}
unset_case_analysis [get_ports test_mode]

# Bring the test clock inputs of the muxes to the core latency
# In shift mode clk reaches the receive, SPI and half-rate registers through the muxes, so each mux's clk
# input gets the delay that puts those registers beside the core registers. A chain there would switch in
# every cycle of functional mode too, so the input first takes a late net of the free registers' tree.
set_case_analysis 1 [get_ports test_mode]
foreach pass {1 2} {
  estimate_parasitics -placement
  set core_mean [mean_arrival $core_leaves]
  foreach mux {u_mux_rx u_mux_spi u_mux_half} {
    foreach inst [$block getInsts] {
      if {![string match "*u_clock_reset.$mux.*" [$inst getName]]} continue
      lassign [clock_loads [output_net $inst]] gates leaves
      foreach gate $gates { lappend leaves {*}[gate_leaves $gate] }
      set short [expr {$core_mean - [mean_arrival $leaves]}]
      puts [format "clock balance: pass %d, %s test input %.3f ns short" $pass $mux $short]
      set test_pin [$inst findITerm A1]
      set arrival [get_property [sta_pin $test_pin] arrival_max_rise]
      if {$pass == 1 && $short > 0.3 && [tap_late $test_pin [expr {$arrival + $short}] [tap_nets $root_net] [ord::microns_to_dbu 500]]} {
        continue
      }
      if {$short > 0.05} { insert_delay $test_pin $short }
    }
  }
}

# Delay the forwarded clock to its data
# tx_clk falls as clk_half rises, and the beats must reach their pads within 1.45 ns after it, with
# identical pads after both. The delay leaves the data 0.5 ns behind the clock, so the window is centred.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
proc pad_input {port} {
  foreach iterm [[core_net $port] getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} { return $iterm }
  }
}
set data_arrival 0.0
foreach port {tx_busy tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]} {
  set pin [sta_pin [pad_input $port]]
  set data_arrival [expr {max($data_arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set clock_pin [pad_input tx_clk]
set clock_arrival [get_property [sta_pin $clock_pin] arrival_max_fall]
set late [expr {$data_arrival - $clock_arrival}]
puts [format "clock balance: trigger data %.3f ns after tx_clk at the pads" $late]
if {$late - 0.5 > 0.05} { insert_delay $clock_pin [expr {$late - 0.5}] }
estimate_parasitics -placement
set late [expr {$data_arrival - [get_property [sta_pin $clock_pin] arrival_max_fall]}]
puts [format "clock balance: trigger data %.3f ns after tx_clk at the pads with the delay" $late]
unset_case_analysis [get_ports test_mode]
puts "clock balance: $::delay_count delay cells inserted, $::delay_below chains below their gates"
