# Antenna repair after detailed route

# Make room, add diodes and route again
# The rows are full of filler cells by now, so the diodes are placed with the fill taken out.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antennas: round $round, $violations nets over the limit"
  if {!$violations} break
  remove_fillers
  repair_antennas -ratio_margin 30
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$::all_args
}
