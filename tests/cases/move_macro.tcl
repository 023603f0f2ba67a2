# Moved macro fault

# Turn accumulation macro 3 to face away from channel C1 and push it into the street
read_db $::env(PLACED_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_accum\\?\[3\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {$x - [ord::microns_to_dbu 60.0]}] $y
    $inst setPlacementStatus FIRM
    puts "move macro: [$inst getName] turned to R0 and moved 60 um west"
  }
}
write_db $::env(FAULT_ODB)
