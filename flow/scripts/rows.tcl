# Rows around macros and keep-out

# Cut the rows around the macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Find the keep-out at the core's northeast corner
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout_left [$box xMin]
    set keepout_bottom [$box yMin]
  }
}

# End the rows at the keep-out, so that no Metal1 rail enters it
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set site_count [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $site_count [$site getWidth]
  }
  incr trimmed
}
puts "rows: $trimmed rows ended at the keep-out"
