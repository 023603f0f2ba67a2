{
  "top": "butterwort_chip",
  "files": [
    "rtl/butterwort_pkg.sv",
    "rtl/accum_bank.sv",
    "rtl/butterwort_chip.sv",
    "rtl/butterwort_core.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/noise_bank.sv",
    "rtl/reg_file.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_merge.sv",
    "rtl/rx_port.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/trigger_tx.sv",
    "rtl/window_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "butterwort_tb",
    "files": [
      "tb/butterwort_tb_pkg.sv",
      "tb/rx_sender.sv",
      "tb/trigger_monitor.sv",
      "tb/spi_master.sv",
      "tb/butterwort_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=one_layer",
      "+test=same_word",
      "+test=noise",
      "+test=window",
      "+test=records",
      "+test=spi",
      "+test=mbist",
      "+test=resets",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/butterwort_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/butterwort_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}