# SDF of one corner

# Read the corner's cells, pads and SRAM, and the final layout
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(SDF_ODB)

# Load the board and the layout's parasitics
# The board file gives the input drivers and the 8 pF output loads. Its derates are dropped, since the SDF holds
# each arc's own delay and the simulation has no variation to model.
read_sdc $::env(SDF_SDC)
unset_timing_derate
read_spef $::env(SDF_SPEF)

# Write the delays
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
set cells [exec grep -c {^ *(CELL$} $::env(SDF_OUT)]
puts "write_sdf: $::env(SDF_OUT) at the $::env(SDF_CORNER) corner, $cells cells, from $::env(SDF_ODB) and $::env(SDF_SPEF)"
