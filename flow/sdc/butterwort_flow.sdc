# Butterwort-HDT flow constraints

source flow/sdc/butterwort_mission.sdc

# Test pins
# The flow leaves the test pins free, so that repair sees the shift paths beside the functional ones.
set test_inputs [get_ports {test_mode scan_en mbist_en}]
set_input_delay -clock clk -max 2.0 $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
# Every sign-off mode holds test_mode and scan_en by case analysis, and mbist_en enters through a
# synchronizer, so a hold check on them here would only pad the scan enable and reset bypass trees of all
# 5,800 flops.
set_false_path -hold -from $test_inputs
# test_mode changes only between test sessions, and its switch of the trigger port to the scan outputs has no budget against tx_clk.
set_false_path -from [get_ports test_mode] -to [get_ports {tx_data[*] tx_busy}]

# Receive capture registers under the test clock
# With test_mode free, clk also clocks the capture registers, and the 8 ns crossing bound from the receive
# pads then leaves no room for the delay that their hold against rx_clk needs. clk clocks them only in shift
# mode, where the shift constraints time the pads.
set_false_path -from $receive_inputs -through [get_pins {u_core.u_rx_port_*.capture_*/D}] -to [get_clocks clk]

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

# Trigger port hold
# With both corners in one session the divided clock's latency mixes them, and the trigger port shows 10 ns
# of hold that no corner has. Its hold is left to sign-off, which times one corner at a time, and the clock
# scripts set the forwarded clock's delay against the beats.
set_false_path -hold -to [get_ports {tx_data[*] tx_busy}]

# Half-rate registers into the core
# The half-rate registers clock about 1.4 ns after the core registers, so their paths into the core domain
# hold by that much. The two-corner view shows them early, and scan hops between the two domains are held in
# shift mode, where clk clocks both.
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk]
