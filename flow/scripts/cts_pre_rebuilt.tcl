# Macro clock pins off the tree, for the rebuilt tree

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own and balance it loosely against the registers,
# so their pins leave the root net here and get their own early branch after the tree.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set root_name [[$iterm getNet] getName]
    $iterm disconnect
    incr detached
  }
}
puts "macro clock: $detached macro clock pins detached from $root_name"

# Buffer the pad and place the gates
source [file join [file dirname [info script]] clock_structure_rebuilt.tcl]
