# Divider reset to an unknown value
# The clock divider loads x instead of 0 while in reset, as a flop without a reset would start.
connect -port $driver$u_core.u_clock_reset.half_divider_reg AD 1'x
