# Timing ECO on the routed database
#
# One round in one sign-off mode at one or both corners: extract the routed wires, repair with the mode's
# constraints, then place, route and fill only what changed. The environment names the round:
#   ECO_INPUT, ECO_OUTPUT  databases under RESULTS_DIR
#   ECO_SDC                the mode's constraints, as sign-off reads them
#   CORNERS                the corners of the round: slow, fast, or slow fast
#   ECO_REPAIR             any of clock, receive, weak, design, cap, macro, heavy_first, setup, heavy, resize, delay,
#                          hold, half
#   ECO_NAME               the round's name in reports and file names
# A round with both corners repairs hold with the slow corner's setup slack in view, so that no hold buffer
# goes onto a path that cannot afford it at the slow corner. With two corners in one session the divided
# clock clk_half takes the slow corner's latency up to its divider at the fast one too (3.4 ns late on this
# tree), so such a round leaves hold on every path from or to clk_half alone, and a round at the fast corner
# alone repairs those (repair 'half'). The trigger port is left to the clock scripts in every round.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
log_cmd read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set eco $::env(ECO_NAME)
set ::corners $::env(CORNERS)
set repairs $::env(ECO_REPAIR)
set block [ord::get_db_block]

if {[llength $::corners] < 1 || [llength $::corners] > 2 || [llength [lsearch -all -inline -not -regexp $::corners {^(slow|fast)$}]]} {
  error "eco $eco: corners must be slow, fast or both, not '$::corners'"
}

# Extract the routed wires
# The kit's extraction rules and cut resistances, with the capacitance scaled by 1.12 at the slow corner
# and 0.88 at the fast one, as the sign-off corners take them. Extraction rewrites the router's patches, so
# it runs in a session of its own for each corner (ECO_STEP = extract) that leaves the database alone.
proc eco_extract {name} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 fast 0.88} $::corners]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(OBJECTS_DIR)/eco_${name}_$::corners.spef
}

proc eco_report {eco when} {
  puts [format "eco %s %s at %s: %d slew and %d capacitance over" $eco $when $::corners \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$::env(ECO_STEP) eq "extract"} {
  if {[llength $::corners] != 1} { error "eco $eco: extraction takes one corner a session" }
  eco_extract $eco
  exit
}
if {[llength $::corners] == 1} {
  read_spef $::env(OBJECTS_DIR)/eco_${eco}_$::corners.spef
} else {
  foreach corner $::corners { read_spef -corner $corner $::env(OBJECTS_DIR)/eco_${eco}_$corner.spef }
}

# Leave the trigger port to its clock scripts
# Its budgets count from the forwarded tx_clk, whose latency the clock scripts set against the beats; repair
# on it would move the beats away from the clock.
set_false_path -to [get_ports {tx_data[*] tx_busy}]

# Leave the half-rate clock's hold to the one-corner rounds
# In a round with both corners, hold from and to clk_half is 3.4 ns too pessimistic at the fast corner on
# capture and as much too optimistic on launch. A round with 'half' at the fast corner alone repairs hold on
# those paths and on no other.
set half_clock [get_clocks -quiet clk_half]
if {[llength $half_clock] && [llength $::corners] > 1} {
  set_false_path -hold -from $half_clock
  set_false_path -hold -to $half_clock
  puts "eco $eco: hold from and to clk_half left to the fast-corner round"
}
if {"half" in $repairs} {
  if {![llength $half_clock] || $::corners ne "fast"} { error "eco $eco: 'half' needs clk_half and the fast corner alone" }
  set others [get_clocks [lmap clock [all_clocks] {expr {[get_full_name $clock] eq "clk_half" ? [continue] : [get_full_name $clock]}}]]
  set_false_path -hold -from $others -to $others
  puts "eco $eco: hold repaired only on paths from or to clk_half"
}

eco_report $eco before

# Remember every cell as it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the routed parasitics
# Nets that the repair changes are estimated from the incremental global route.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
# Strengthen the clock buffers that leave a slow clock pin
# The constraints hold every pin of the clock tree to 200 ps of slew at the slow corner. A leaf buffer whose
# pins sit far apart leaves some pins over it once routed, so each driver of a register clock pin over 180 ps
# at the slow corner takes the next larger buffer, up to sg13g2_buf_8.
if {"clock" in $repairs} {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set resized {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.18} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $stronger $master] || [$inst getName] in $resized} continue
      replace_cell [$inst getName] [dict get $stronger $master]
      lappend resized [$inst getName]
    }
  }
  puts "eco $eco: [llength $resized] clock buffers driving slow clock pins made larger"
  # A driver that is already the largest buffer of the list, or no buffer, keeps its near pins, and the pins
  # more than 100 um from it take an sg13g2_buf_4 at their middle. On the final layout of the first full build
  # of release 1.1 (runs/019) an sg13g2_buf_8 leaf drove two of its four registers 253 um away, which read
  # 0.26 ns of slew at the slow corner and 0.208 ns at the typical one, against sign-off's 150 ps there.
  set split_nets {}
  set far_reach [ord::microns_to_dbu 100]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.18} continue
    set sta_net [get_nets -of_objects $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $split_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $resized} continue
    dict set split_nets [$net getName] 1
    lassign [pin_centre $driver] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      lassign [pin_centre [sta::sta_to_db_pin $load]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_reach} continue
      lappend far $load
      incr sum_x $x
      incr sum_y $y
    }
    if {![llength $far]} continue
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far -location [list $x $y] -buffer_name eco_clock \
      -net_name eco_clock_net
    puts [format "eco %s: %d far clock pins of %s (%.3f ns) given a buffer at (%.1f, %.1f)" $eco [llength $far] \
      [$net getName] $slew $x $y]
  }
}
# Shorten the receive capture chains that miss setup
# The tree stage sizes each capture register's data chain for hold in both functional and shift mode, but
# the shift constraints no longer time those data pins, and on a fast receive tree the chain can pass the
# input budget. Each chain loses its last delay cell while setup is short of 0.3 ns and hold at this corner
# keeps over 1.5 ns, which leaves the fast corner, where the cells are about twice as fast, with ample hold.
set rewired {}
if {"receive" in $repairs} {
  set shortened 0
  foreach inst [$block getInsts] {
    if {![string match "*u_rx_port_*.capture_*" [$inst getName]]} continue
    set data [$inst findITerm D]
    while {1} {
      set net [$data getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match "clock_delay_*" [$cell getName]] || [llength [$net getITerms]] != 2} break
      set sta_data [get_pins "[$inst getName]/D"]
      set setup [get_property $sta_data slack_max]
      set hold [get_property $sta_data slack_min]
      set step [expr {[get_property [get_pins "[$cell getName]/X"] arrival_max_rise] -
        [get_property [get_pins "[$cell getName]/A"] arrival_max_rise]}]
      if {$setup >= 0.3 || $hold - $step < 1.5} break
      set input_net [[$cell findITerm A] getNet]
      $data disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $data connect $input_net
      lappend rewired $input_net
      incr shortened
    }
  }
  puts "eco $eco: $shortened delay cells taken out of receive capture chains"
}
# Strengthen the weak buffers of the paths short of setup or recovery, before any other change
# repair_design splits a net over the fanout limit with the smallest buffer, sized on the estimate of a net
# that its routing then makes longer, and repair_timing leaves recovery paths alone. On the rebuild of
# runs/012 two such sg13g2_buf_1 on the reset tree, at 1.2 and 1.3 ns of slew, took the reset's recovery from
# +1.11 ns to -0.78 ns over rounds 1 and 4. With the round's extracted wires, each buffer on a path within
# 0.3 ns of its limit whose output slew is over 0.4 ns takes a larger size.
if {"weak" in $repairs} {
  set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.3] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.4} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $stronger $master] || [$inst getName] in $resized} continue
      replace_cell [$inst getName] [dict get $stronger $master]
      lappend resized [$inst getName]
    }
  }
  puts "eco $eco: [llength $resized] weak buffers on paths within 0.3 ns of their limit made larger"
}
# Size repair_design's own buffers for their routed wire
# Inside a round the new nets have no parasitics, so repair_design takes the smallest buffer for a fanout
# split. On the rebuild of runs/015 two such sg13g2_buf_1 cells of round 5, each driving eight loads, reached
# 351 and 323 fF against 300 fF once routed, so in the last round ('sized'), which no later round extracts
# again, every buffer that the step adds takes sg13g2_buf_4.
if {"design" in $repairs} {
  set existing [dict create]
  foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
  log_cmd repair_design -slew_margin 20 -cap_margin 20
  set strengthened 0
  foreach inst [expr {"sized" in $repairs ? [$block getInsts] : {}}] {
    if {[dict exists $existing [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr strengthened
    }
  }
  puts "eco $eco: $strengthened buffers of repair_design made sg13g2_buf_4"
}
# Split the nets at or near their capacitance limit
# Inside a round, repair_design sizes a net from its global route estimate, which a long routed net exceeds,
# and on the rebuild of runs/011 it left two pins over their limit. Each driver within 5% of its limit at this
# round's extraction gets a buffer halfway between it and the middle of its loads, which halves the wire that
# it drives. The margin covers the round's own rerouting: on the rebuild of runs/015 a register output at
# 0.60 pF against 0.60 pF went to 602 fF, and on that of runs/016 two SRAM outputs over their 64 fF, left
# alone as macro pins, stayed over. The output pads' own pad pins carry the board load and are left alone.
if {"cap" in $repairs} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 2000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set split {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)} $line -> inst_name pin_name limit cap]} continue
    if {![string is double -strict $limit] || ![string is double -strict $cap] || $cap < 0.95 * $limit} continue
    # Look the pin up in the database by its instance and pin name; the database escapes bus brackets
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]] }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
      puts "eco $eco: capacitance miss at $inst_name/$pin_name not found in the database, left as it is"
      continue
    }
    if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $split [$net getName]]} continue
    set box [$iterm getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {!$loads} continue
    set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / $loads) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / $loads) / 2}]]
    set sta_pin [get_pins -quiet "$inst_name/$pin_name"]
    if {![llength $sta_pin]} { set sta_pin [get_pins -quiet [regsub -all {([][])} "$inst_name/$pin_name" {\\\1}]] }
    if {![llength $sta_pin]} {
      puts "eco $eco: capacitance miss at $inst_name/$pin_name not found in the timing graph, left as it is"
      continue
    }
    insert_buffer -net [get_nets -of_objects $sta_pin] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split_net
    puts [format "eco %s: %s/%s split by a buffer at (%.1f, %.1f)" $eco $inst_name $pin_name $x $y]
    dict set split [$net getName] 1
  }
  puts "eco $eco: [dict size $split] nets within 5% of their capacitance limit split by a buffer"
}
# Split the long nets into the SRAMs' inputs
# The SRAM's inputs allow 0.595 ns of slew at the slow corner. On the final layout of runs/018 (attempt C) an
# sg13g2_and2_1 about 900 um from bank 3's SRAM drove its B_DIN[24] at 0.612 ns at sign-off, and an
# sg13g2_nor2b_1 its B_BIST_MEN at 0.598 ns, after round 5's repair_design had left both. Each SRAM input over
# 0.48 ns at this round's extraction, the margin of 20% that repair_design is given, gets an sg13g2_buf_4 halfway
# between its driver and the macro pin. On that layout's sign-off parasitics the rule picks 11 pins.
if {"macro" in $repairs} {
  set split_macro 0
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_2P_*" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.48} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_centre $iterm] pin_x pin_y
    lassign [pin_centre $driver] driver_x driver_y
    set x [ord::dbu_to_microns [expr {($pin_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($pin_y + $driver_y) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name eco_macro \
      -net_name eco_macro_net
    puts [format "eco %s: %s at %.3f ns given a buffer at (%.1f, %.1f)" $eco [get_full_name $pin] $slew $x $y]
    incr split_macro
  }
  puts "eco $eco: $split_macro SRAM inputs over 0.48 ns given a buffer"
}
# Drive the slow nets of the failing paths from a buffer beside their driver
# repair_timing cannot rebuffer some long nets of small gates (RSZ-0075), and their slew then takes most of a
# path. Each output on a path within the margin whose slew is over 0.6 ns gets an sg13g2_buf_8, or with
# resize becomes one where the driver is already a small buffer. 'heavy' runs after the setup repair, on the
# slacks that repair leaves; 'heavy_first' runs before it, on the round's extracted wires alone. Once
# repair_timing has changed a net, its slack comes from the net's estimate: on the restart of runs/013 at the
# ECO stage, round 5's pin swaps left a 0.16 pF net behind an sg13g2_xnor2_1 at 2.0 ns of slew that the
# estimate put at +0.151 ns, just outside the margin, and sign-off read -0.080 ns. After a split the timer
# still gives the driver its extracted load (that sg13g2_xnor2_1 kept its 2.04 ns of slew), so a later call
# would buffer the short net between the driver and the first buffer again: it leaves those nets alone.
proc drive_slow_nets {eco repairs} {
  set heavy {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.15] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {$slew <= 0.6} continue
      set net [get_nets -of_objects $pin]
      # A net that an earlier call gave a buffer now runs from the driver to that buffer alone
      if {[dict exists $heavy [get_full_name $net]] || [string match eco_heavy_net* [get_full_name $net]]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set heavy [get_full_name $net] 1
      if {"resize" in $repairs && [regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sg13g2_buf_8
        puts "eco $eco: [$inst getName] made an sg13g2_buf_8"
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_heavy -net_name eco_heavy_net
      puts [format "eco %s: %s (%s, %.2f ns) given a buffer" $eco [get_full_name $net] [[$inst getMaster] getName] $slew]
    }
  }
  puts "eco $eco: [dict size $heavy] slow nets given a buffer"
}
if {"heavy_first" in $repairs} {
  drive_slow_nets $eco $repairs
}
if {"setup" in $repairs} {
  log_cmd repair_timing -setup -setup_margin 0.15 -repair_tns 100
}
if {"heavy" in $repairs} {
  drive_slow_nets $eco $repairs
}
# Delay the inputs of large hold misses
# Hold repair adds one buffer at a time and stops short of misses of several nanoseconds, such as the scan
# inputs, which the pads time from the clk pin while the chain heads clock 4.9 ns later at the slow corner.
# Each endpoint more than 0.3 ns short gets a chain of delay cells beside it that covers its miss with 0.3 ns
# to spare.
if {"delay" in $repairs} {
  set delay_steps {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_1 0.12}
  set delayed 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max -0.3] {
    set pin [get_property $path endpoint]
    set need [expr {0.3 - [get_property $path slack]}]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach {cell step} $delay_steps {
      while {$need >= $step} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name eco_delay \
          -net_name eco_delay_net
        incr delayed
        set need [expr {$need - $step}]
      }
    }
  }
  puts "eco $eco: $delayed delay cells on large hold misses"
}
if {"hold" in $repairs} {
  log_cmd repair_timing -hold -hold_margin 0.08 -setup_margin 0.1 -repair_tns 100
}
# Place only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net $rewired {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : 1}}]]
puts "eco $eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, mend antennas, fill the rows again
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco}_drc.rpt -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$route_args
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco $eco: antennas, round $round, $violations nets over the limit"
  if {!$violations} break
  repair_antennas -ratio_margin 30
  detailed_placement
  check_placement
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} { error "eco $eco: the design has unrouted nets" }

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
