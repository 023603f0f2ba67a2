# Macro clock branch, rebuilt tree

source [file join [file dirname [info script]] pad_nets.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]

proc place_new {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }

# Group the macros by the band or channel that their pins face
# Noise macros face the north band, banks 0 to 3 channel C1 and banks 4 to 7 channel C2.
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_noise_bank_([0-9]+)} [$inst getName] -> index]} {
    dict lappend groups north $inst
    set short_name([$inst getName]) noise_$index
  } elseif {[regexp {gen_accum\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict lappend groups [expr {$index < 4 ? "c1" : "c2"}] $inst
    set short_name([$inst getName]) bank_$index
  }
}

# Find the street between the macro columns and the middle of each group's pin band
set west_right 1e9
set east_left 0
dict for {group macros} $groups {
  set pin_edges {}
  foreach macro $macros {
    set box [$macro getBBox]
    set west_right [expr {min($west_right, [$box xMax])}]
    set east_left [expr {max($east_left, [$box xMin])}]
    lappend pin_edges [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  }
  dict set band_middle $group [expr {([tcl::mathfunc::min {*}$pin_edges] + [tcl::mathfunc::max {*}$pin_edges]) / 2}]
}
set street_x [ord::dbu_to_microns [expr {($west_right + $east_left) / 2}]]

# Tap the pad net at the core edge below the street
# The memory clock gate moves there and takes the tap, so the whole branch stops with the gate.
set root_net [[[clock_root_buffer] findITerm X] getNet]
set root_y [expr {[ord::dbu_to_microns [$core yMin]] + 4.0}]
set tap_net $root_net
set memory_gate [$block findInst u_core.u_clock_reset.u_gate_memory.u_cell]
if {$memory_gate ne "NULL"} {
  $memory_gate setLocation [ord::microns_to_dbu [expr {$street_x - 12.0}]] [ord::microns_to_dbu $root_y]
  $memory_gate setPlacementStatus PLACED
  set old_net [[$memory_gate findITerm CLK] getNet]
  [$memory_gate findITerm CLK] disconnect
  [$memory_gate findITerm CLK] connect $root_net

  # Remove the tree buffers that drove only the gate
  while {$old_net ne "NULL" && $old_net ne $root_net && [llength [$old_net getITerms]] == 1} {
    set driver [[$old_net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} break
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  set tap_net [[$memory_gate findITerm GCLK] getNet]
  if {$tap_net eq "NULL"} {
    set tap_net [new_net macro_clock_gated]
    [$memory_gate findITerm GCLK] connect $tap_net
  }
  puts "macro clock: memory gate [$memory_gate getName] placed at the branch root"
}
set root_buffer [place_new macro_clock_root sg13g2_buf_8 $street_x $root_y]
[$root_buffer findITerm A] connect $tap_net
set spine [new_net macro_clock_spine]
[$root_buffer findITerm X] connect $spine

# Drive each band from the street, and each macro from a buffer beside its clock pins
set north_band [expr {[ord::dbu_to_microns [$core yMax]] - 120.0}]
dict for {group macros} $groups {
  set band_y [expr {$group eq "north" ? $north_band : [ord::dbu_to_microns [dict get $band_middle $group]]}]
  set band_buffer [place_new macro_clock_$group sg13g2_buf_8 $street_x $band_y]
  repeat_to [$band_buffer findITerm A] $spine [ord::microns_to_dbu $street_x] [ord::microns_to_dbu $root_y] \
    [ord::microns_to_dbu $street_x] [ord::microns_to_dbu $band_y]
  set band_net [new_net macro_clock_${group}_net]
  [$band_buffer findITerm X] connect $band_net
  foreach macro $macros {
    set pins [lmap pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {$macro findITerm $pin}]
    set box [[lindex $pins 0] getBBox]
    set pin_x [ord::dbu_to_microns [$box xMin]]
    set pin_y [ord::dbu_to_microns [$box yMin]]
    set outward [expr {[$macro getOrient] eq "MX" ? 16.0 : -20.0}]
    set name $short_name([$macro getName])
    set local_buffer [place_new macro_clock_$name sg13g2_buf_4 $pin_x [expr {$pin_y + $outward}]]
    repeat_to [$local_buffer findITerm A] $band_net [ord::microns_to_dbu $street_x] [ord::microns_to_dbu $band_y] \
      [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu [expr {$pin_y + $outward}]]
    set local_net [new_net macro_clock_${name}_net]
    [$local_buffer findITerm X] connect $local_net
    foreach pin $pins { $pin connect $local_net }
  }
}
global_connect
puts "macro clock: [dict size $groups] bands, branch rooted at [$root_net getName]"

# Set the lead on the bank registers at the slow corner
# A delay chain at the root of the branch sets the lead. The cells' delay into the root buffer differs from
# their nominal delay, so the first pass fills nine tenths of the gap and two more trim it.
# The lead is set with placement parasitics, and routing takes about 0.27 ns off it at the slow corner (1.031
# at the tree, 0.760 routed in runs/011, where the register tree's upper nets have twice the spacing and the
# branch has not). The tree aims at 1.15 ns for about 0.9 ns routed, which the SRAM's hold at the fast corner
# needs (0.266 ns there left 675 hold misses at the macro pins) and the port A issue paths allow.
set lead 1.15
set macro_pins {}
foreach macros [dict values $groups] {
  foreach macro $macros {
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} { lappend macro_pins [$macro findITerm $pin] }
  }
}
set bank_leaves {}
foreach entry [clock_entries $root_net] {
  foreach iterm [lindex $entry 1] {
    if {[regexp {u_noise_bank_|gen_accum} [[$iterm getInst] getName]]} { lappend bank_leaves $iterm }
  }
}
foreach {pass share} {1 0.9 2 1.0 3 1.0 4 0.0} {
  estimate_parasitics -placement
  set bank_mean [mean_arrival $bank_leaves]
  set macro_mean [mean_arrival $macro_pins]
  puts [format "macro clock: pass %d, bank registers %.3f ns, macro pins %.3f ns, lead %.3f ns" \
    $pass $bank_mean $macro_mean [expr {$bank_mean - $macro_mean}]]
  set short [expr {$share * ($bank_mean - $lead - $macro_mean)}]
  if {$short > 0.06} { insert_delay [$root_buffer findITerm A] $short }
}
