# Butterwort-HDT chip sign-off
include = "signoff/butterwort.limits.toml"
design = "design.json"
patience = 6

# Flow build folder, which a run may move with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/butterwort/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/butterwort/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/butterwort/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# pad cells at each corner's core and I/O supply
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/butterwort_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/butterwort_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/butterwort_mbist.sdc"]

# A second bench of the chip at its pins, from the chip bench's model and drivers: every pad one address bit
# away from a masked noisy pad must be counted
[[extra_bench]]
top = "noise_address_tb"
files = ["tb/butterwort_tb_pkg.sv", "tb/rx_sender.sv", "tb/trigger_monitor.sv", "tb/spi_master.sv",
  "tb/noise_address_tb.sv"]
plusargs = ["+test=noise_address"]

# Output pads into the board
[[timing.macro_pin]]
name = ["pad_e*_tx_*/pad", "pad_s12_spi_miso/pad"]
reason = "the board's 8 pF is above the output pads' 2.6 pF Liberty limit, and their delay tables reach 30 pF"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps the flops for scan flops, stitches eight chains and muxes their ends onto tx_data"

# Crossings between the core, receive and SPI domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo_a.wr_ptr_gray", "u_core.u_rx_fifo_a.wr_ptr[4]", "u_core.u_rx_fifo_a.rd_ptr_gray",
  "u_core.u_rx_fifo_a.rd_ptr[4]", "u_core.u_rx_fifo_a.wr_overflow_toggle", "u_core.u_rx_fifo_b.wr_ptr_gray",
  "u_core.u_rx_fifo_b.wr_ptr[4]", "u_core.u_rx_fifo_b.rd_ptr_gray", "u_core.u_rx_fifo_b.rd_ptr[4]",
  "u_core.u_rx_fifo_b.wr_overflow_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle",
  "u_core.u_reg_file.read_ack_toggle", "u_core.u_window_engine.ready"]
reason = "Gray pointers, whose top bit synthesis shares with the binary pointer, one-bit toggles and the ready level, each into sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo_a.gen_word[*].word_data", "u_core.u_rx_fifo_b.gen_word[*].word_data"]
reason = "FIFO words, read through a mux that the synchronized write pointer qualifies"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_address", "u_core.u_spi_slave.write_data", "u_core.u_spi_slave.read_address"]
reason = "request address and data, which the SPI slave holds until the register file has taken the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.read_data"]
reason = "read data, which the register file holds until the SPI slave has taken the synchronized acknowledge toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_sync_rst_clk.q", "u_core.u_clock_reset.spi_release_reg", "u_core.u_clock_reset.half_release_reg"]
reason = "the core reset clears the SPI hand-over registers asynchronously until 5 core cycles after rst_n rises, and the interface specification loses a transfer whose last SCK edge falls in that time"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.half_divider_reg"]
modes = ["func", "mbist"]
reason = "rst_n rising stops the divider asynchronously, and the synchronized core reset restarts it on a clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the chip reset, asserted asynchronously and released through sync_2ff in each domain"

[power]
workload = "test=workload"
