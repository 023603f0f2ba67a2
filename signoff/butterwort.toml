# Butterwort-HDT chip sign-off
include = "signoff/butterwort.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/butterwort/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/butterwort/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/butterwort/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/butterwort_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/butterwort_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/butterwort_mbist.sdc"]

[power]
workload = "test=workload"
