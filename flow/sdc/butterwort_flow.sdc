# Butterwort-HDT flow constraints

source flow/sdc/butterwort_mission.sdc

# Test pins
# The flow leaves the test pins free, so that repair sees the shift paths beside the functional ones.
set test_inputs [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$core_clock -max 2.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
# scan_en switches only in shift mode at 25 MHz, so its paths get four core cycles.
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
# In shift mode clk clocks every domain, so scan_en's paths into the other domains are timed only there.
set_false_path -from [get_ports scan_en] -to [get_clocks {rx_clk spi_sck clk_half}]
# test_mode changes only between test sessions, and every sign-off mode holds it by case analysis, so its own paths (through the reset bypasses and the trigger port mux) are not timed.
set_false_path -from [get_ports test_mode]

# Trigger port
# With both corners in one session the divided clock's latency mixes them, which shows the trigger port
# 7 to 10 ns off. The clock scripts set the forwarded clock's delay against its data, and sign-off times
# the port one corner at a time.
set_false_path -to [get_ports {tx_data[*] tx_busy}]

# SPI port under the test clock
# With test_mode free, clk also reaches the SPI registers through the test mux, but the SPI budgets count from spi_sck, which clk replaces only in test mode.
set_false_path -from [get_clocks clk] -to [get_ports spi_miso]
# The same holds for the SPI inputs, whose 45 ns budget fits no clk cycle.
set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]

# Scan hops between clock domains
# In test mode clk clocks every domain, so paths between the receive, SPI and half-rate domains, and from the first two to the trigger port, exist only as scan hops that the test clock already times.
set_false_path -from [get_clocks {rx_clk spi_sck}] -to [get_clocks {clk_half tx_clk}]
# The hops out of the half-rate domain are timed the same way.
set_false_path -from [get_clocks clk_half] -to [get_clocks {rx_clk spi_sck}]
# So are the hops between the receive and SPI domains.
set_false_path -from [get_clocks rx_clk] -to [get_clocks spi_sck]
# And the hops back from the SPI domain into the receive domain.
set_false_path -from [get_clocks spi_sck] -to [get_clocks rx_clk]

# Half-rate registers into the core
# The half-rate registers clock about 1.4 ns after the core registers, so their paths into the core domain
# hold by that much. The flow's two-corner view shows them early, and scan hops between the two domains are
# held in shift mode, where clk clocks both.
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk]
