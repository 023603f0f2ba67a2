# Fill boxes from the database

# Print the keep-out and the row grid in microns
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    puts "keepout: [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]"
  }
}
set row [lindex [$block getRows] 0]
puts "rows: [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [[$row getSite] getHeight]]"
