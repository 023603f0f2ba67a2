# Butterwort-HDT scan shift mode

# Select clk for every domain
set_case_analysis 1 [get_ports test_mode]
# Open every clock gate and scan mux
set_case_analysis 1 [get_ports scan_en]
# The tester holds the chip reset released through shift; in test mode rst_n reaches every register's reset
# pin directly, so a low level would clear the chains.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the memory test request low through shift.
set_case_analysis 0 [get_ports mbist_en]
# The tester holds spi_cs_n low through shift, because a high level clears the SPI frame registers
# asynchronously in test mode too.
set_case_analysis 0 [get_ports spi_cs_n]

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
set_input_delay -clock clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set shift_outputs [get_ports {tx_data[*] tx_busy spi_miso}]
set_output_delay -clock clk -max 10.0 $shift_outputs
set_output_delay -clock clk -min 0.0 $shift_outputs
