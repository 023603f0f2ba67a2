# Functional constraints without the half-rate clock

source flow/sdc/butterwort_func.sdc

# Drop the clock of the transmit registers
delete_generated_clock [get_clocks clk_half]
