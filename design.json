{
  "top": "xpic_top",
  "files": [
    "rtl/common/xpic_sync.sv",
    "rtl/common/xpic_reset_sync.sv",
    "rtl/common/xpic_core_reset.sv",
    "rtl/common/xpic_clock_gate.sv",
    "rtl/common/xpic_sram_256x32.sv",
    "rtl/common/xpic_sram_256x64.sv",
    "rtl/beam/xpic_lane_capture.sv",
    "rtl/beam/xpic_elastic.sv",
    "rtl/beam/xpic_deskew_buf.sv",
    "rtl/beam/xpic_lane.sv",
    "rtl/beam/xpic_cmult.sv",
    "rtl/beam/xpic_fir_bank.sv",
    "rtl/beam/xpic_fir.sv",
    "rtl/beam/xpic_pilot_gen.sv",
    "rtl/beam/xpic_pilot_window.sv",
    "rtl/beam/xpic_correlator.sv",
    "rtl/beam/xpic_lms.sv",
    "rtl/beam/xpic_tap_store.sv",
    "rtl/beam/xpic_beam_regs.sv",
    "rtl/beam/xpic_beam.sv",
    "rtl/top/xpic_reg_port_cfg.sv",
    "rtl/top/xpic_reg_port_core.sv",
    "rtl/top/xpic_reg_port.sv",
    "rtl/top/xpic_top_regs.sv",
    "rtl/top/xpic_dwell_sched.sv",
    "rtl/top/xpic_deskew_ctrl.sv",
    "rtl/top/xpic_weight_store.sv",
    "rtl/top/xpic_tx_input.sv",
    "rtl/top/xpic_cobeam.sv",
    "rtl/top/xpic_dac_out.sv",
    "rtl/top/xpic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "fb_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fb_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fb_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fb_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_model_pkg.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=resets",
      "+test=handshake +mute",
      "+test=enable +mute",
      "+test=lanes",
      "+test=pages",
      "+test=realign",
      "+test=collide",
      "+test=elastic_reset_sweep",
      "+test=cfg_reset_sweep",
      "+test=all_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xpic_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xpic_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xpic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
