# Filler cells

# Fill the rows before detailed routing
# Plain fill only, because the decap cells break M1.b, and fill placed now is routed around cleanly.
filler_placement $::env(FILL_CELLS)
check_placement
