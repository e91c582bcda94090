{
  "top": "parsley_uba",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_ctrl.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/reg_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/bus_pipe.sv",
    "rtl/cap_stream.sv",
    "rtl/cap_desc_queue.sv",
    "rtl/cap_correlator.sv",
    "rtl/cap_writer.sv",
    "rtl/cap_core.sv",
    "rtl/sample_window.sv",
    "rtl/mac_lane.sv",
    "rtl/scalar_unit.sv",
    "rtl/meas_unit.sv",
    "rtl/report_writer.sv",
    "rtl/cmp_sequencer.sv",
    "rtl/cmp_core.sv",
    "rtl/parsley_uba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cmp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_cap",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_cmp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cap_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parsley_uba_tb",
    "files": [
      "tb/parsley_uba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=lags",
      "+test=long_preamble",
      "+test=descriptors",
      "+test=busy",
      "+test=reset_alone",
      "+test=reset_together +seed=1",
      "+test=reset_bridge",
      "+test=reset_handoff",
      "+test=reset_release",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/parsley_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "burst_cycles_at_three_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
