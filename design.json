{
  "top": "dvt_chip",
  "files": [
    "rtl/dvt_pkg.sv",
    "rtl/dv_tables_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/cdc_sync.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/chroma_conv.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/coef_store.sv",
    "rtl/deframer.sv",
    "rtl/dvt_chip.sv",
    "rtl/dvt_core.sv",
    "rtl/lane_close.sv",
    "rtl/level_select.sv",
    "rtl/mac_unit.sv",
    "rtl/mbist.sv",
    "rtl/port_a_rx.sv",
    "rtl/port_b_tx.sv",
    "rtl/port_c_rx.sv",
    "rtl/port_d_tx.sv",
    "rtl/qdecide.sv",
    "rtl/refit_ctrl.sv",
    "rtl/requant_levels.sv",
    "rtl/rl_expand.sv",
    "rtl/rst_ctrl.sv",
    "rtl/rst_sync.sv",
    "rtl/slot_xfer.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/status_regs.sv",
    "rtl/tap.sv",
    "rtl/trial_lane.sv",
    "rtl/trial_lanes.sv",
    "rtl/vlc_enc.sv",
    "rtl/vld.sv",
    "rtl/vld_space.sv",
    "rtl/vld_table.sv",
    "rtl/vld_words.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "io_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "io_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dvt_tb",
    "files": [
      "tb/segment_scoreboard.sv",
      "tb/port_a_driver.sv",
      "tb/port_b_monitor.sv",
      "tb/port_c_driver.sv",
      "tb/port_d_monitor.sv",
      "tb/jtag_driver.sv",
      "tb/dvt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=core_reset",
      "+test=io_reset",
      "+test=jtag_reset",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=exact",
      "+test=bist",
      "+test=iface",
      "+test=bist_rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dvt_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
