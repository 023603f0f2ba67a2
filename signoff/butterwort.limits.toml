# Butterwort-HDT chip: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# core clock, functional and at-speed memory test
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

# core clock as the scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# forwarded receive clock
[[timing.clock]]
name = "rx_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# SPI serial clock
[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# forwarded transmit clock, half the core clock
[[timing.clock]]
name = "tx_clk"
modes = ["func", "mbist"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

# internal half-rate clock of the transmit registers
[[timing.clock]]
name = "clk_half"
modes = ["func", "mbist"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_half"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# receive ports A and B, against the forwarded clock
[[timing.port]]
name = ["rx_a_data*", "rx_a_frame", "rx_b_data*", "rx_b_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]

# trigger port, against its forwarded clock
[[timing.port]]
name = ["tx_data*", "tx_busy"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]

# SPI slave
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]

# scan shift through the receive and transmit data pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 8000

# throughput and loss of the sustained workload, bank rate, worst trigger latency
[[goal]]
figure = "bench_records_per_bin"
min = 19.9

[[goal]]
figure = "bench_records_dropped"
max = 0

[[goal]]
figure = "bench_layer_hits_per_bin"
min = 18.9

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 32

# Outline at RTL freeze: 2840 um square die, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8066000
