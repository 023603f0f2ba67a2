{
  "top": "butterwort_chip",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "butterwort_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/butterwort_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/butterwort_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
