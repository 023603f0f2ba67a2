# Butterwort-HDT scan shift mode

source /opt/signoff/sdc.tcl

# Select clk for every domain
set_case_analysis 1 [get_ports test_mode]
# Open every clock gate and scan mux
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]

# Forwarded transmit clock
# The divider keeps running in shift mode, so the tx_clk pin still carries the inverted clk divided by two.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 -invert [get_ports tx_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source flow/sdc/butterwort_board.sdc

# Scan inputs and outputs
set shift_clock [at_mean_arrival clk]
set_input_delay {*}$shift_clock -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0.0 [all_inputs -no_clocks]
set shift_outputs [get_ports {tx_data[*] tx_busy spi_miso}]
set_output_delay {*}$shift_clock -max 10.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0 $shift_outputs
