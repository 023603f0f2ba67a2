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

# Output pads into the board
[[timing.macro_pin]]
name = ["pad_e*_tx_*/pad", "pad_s12_spi_miso/pad"]
reason = "the board's 8 pF is above the output pads' 2.6 pF Liberty limit, and their delay tables reach 30 pF"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps the flops for scan flops, stitches eight chains and muxes their ends onto tx_data"

[power]
workload = "test=workload"
