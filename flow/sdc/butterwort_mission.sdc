# Butterwort-HDT mission clocks and ports

# Core clock
create_clock -name clk -period 8.696 [get_ports clk]

# Receive clock
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]

# SPI clock
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# Half-rate clock of the transmit registers
# Created on the test mux after the divider, because a clock on the divider's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 [get_pins u_core.u_clock_reset.u_mux_half.*/X]

# Forwarded transmit clock
# The pad gets the divider output inverted, so tx_clk falls when clk_half rises.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 -invert [get_ports tx_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source flow/sdc/butterwort_board.sdc

# Receive ports
# Port budgets count from the clock's edge at its pin, as the pads see it, so the capture registers' hold
# against the receive tree is closed by delay on the inputs.
set receive_inputs [get_ports {rx_a_data[*] rx_a_frame rx_b_data[*] rx_b_frame}]
set_input_delay -clock rx_clk -max 4.0 $receive_inputs
set_input_delay -clock rx_clk -min 1.0 $receive_inputs

# Trigger port
# Beats leave on the falling edge of tx_clk and the receiver samples them on the next rising edge, so the budget counts from that rising edge at the tx_clk pin.
set trigger_outputs [get_ports {tx_data[*] tx_busy}]
set_output_delay -clock tx_clk -max 7.0 $trigger_outputs
set_output_delay -clock tx_clk -min 0.0 $trigger_outputs

# SPI port
set_input_delay -clock spi_sck -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Chip reset
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asynchronous and released by a synchronizer in each domain, so only its delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Receive FIFO crossings
# Gray pointers cross through sync_2ff and FIFO data is read only behind them, so the delay is bounded and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# The read pointer and the core's ready level return through sync_2ff in the receive domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# SPI handshake crossings
# Request and acknowledge toggles pass sync_2ff, and the data they qualify is stable meanwhile.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Read data and the acknowledge toggle return under the same handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
