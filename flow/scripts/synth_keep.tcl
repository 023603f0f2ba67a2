# Synthesis register keeps

# Keep each collar's copy of the BIST bus
# The ten collars register the same broadcast, and flat synthesis would merge them into one set of flops far from nine macros.
setattr -set keep 1 mbist_collar\$*/t:\$*dff*
