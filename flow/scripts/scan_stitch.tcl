# Scan chain stitch

source [file join [file dirname [info script]] pad_nets.tcl]

set block [ord::get_db_block]
set chain_count 8
set core [$block getCoreArea]

# Order the scan flops in a snake over horizontal bands
set band_height [expr {[$core dy] / 16}]
set column_width [ord::microns_to_dbu 40.0]
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {max(0, min(15, ($y - [$core yMin]) / $band_height))}]
  set column [expr {($x - [$core xMin]) / $column_width}]
  if {$band % 2} { set column [expr {100000 - $column}] }
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $band $column $height $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend ordered [lindex $entry 3]
}
set flop_count [llength $ordered]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan stitch: $flop_count flops in $chain_count chains of at most $chain_length"

# Give a flop's output a net
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

set test_mode [core_net test_mode]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # Keep a synchronizer's first stage off the chain end
  if {[string match *stage1_reg* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  # Link scan_in, the flops and the chain end
  set previous [core_net "rx_a_data\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # Drive the tx_data pad from the chain end in test mode, from a mux at the core edge beside the pad
  set pad_net [core_net "tx_data\[$chain\]"]
  set pad_input ""
  foreach iterm [$pad_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} { set pad_input $iterm }
  }
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
  set mux_net [odb::dbNet_create $block "scan_out_$chain"]
  $pad_input disconnect
  $pad_input connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  set pad_box [[$pad_input getInst] getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts "scan stitch: chain $chain from rx_a_data\[$chain\] to tx_data\[$chain\], [llength $members] flops"
}

# Connect the new muxes to the supplies
global_connect
