# Scan flop swap

source [file join [file dirname [info script]] pad_nets.tcl]

set block [ord::get_db_block]
set scan_enable [core_net scan_en]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the flops that drive BIST_EN
# Synthesis names a flop after its output wire, so the collars' BIST_EN flops are found by the macro pins they drive.
set bist_enable_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_BIST_EN B_BIST_EN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} { lappend bist_enable_flops [[[$net getFirstOutput] getInst] getName] }
  }
}

# Pick the flops for the chains
# The divider and the BIST_EN flops must hold their state in shift mode, so they stay plain flops.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
  if {[string match *u_clock_reset.half_divider_reg* [$inst getName]] || [$inst getName] in $bist_enable_flops} {
    lappend kept [$inst getName]
    continue
  }
  lappend flops $inst
}

# Swap each flop for its scan twin, and hold its scan input on its own output until stitching
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} { [$scan_inst findITerm SCD] connect [dict get $connections Q] }
}
puts "scan swap: [llength $flops] flops swapped, [llength [lsort -unique $kept]] kept out of the chains"
