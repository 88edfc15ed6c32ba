{
  "top": "ilv_lane",
  "files": [
    "rtl/ilv_sync.sv",
    "rtl/ilv_reset_sync.sv",
    "rtl/ilv_clock_gate.sv",
    "rtl/ilv_clock_mux.sv",
    "rtl/ilv_lane_config.sv",
    "rtl/ilv_lane_input.sv",
    "rtl/ilv_llr_unpack.sv",
    "rtl/ilv_marker_detect.sv",
    "rtl/ilv_lock_fsm.sv",
    "rtl/ilv_llr_scale.sv",
    "rtl/ilv_llr_saturate.sv",
    "rtl/ilv_row_packer.sv",
    "rtl/ilv_async_fifo.sv",
    "rtl/ilv_row_out.sv",
    "rtl/ilv_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_hb",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_lb",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilv_tb",
    "files": [
      "rtl/ilv_clock_test_mux.sv",
      "rtl/ilv_clock_div.sv",
      "rtl/ilv_sram_256x128.sv",
      "rtl/ilv_bank_if.sv",
      "rtl/ilv_bank_arbiter.sv",
      "rtl/ilv_frame_ctrl.sv",
      "rtl/ilv_read_seq.sv",
      "rtl/ilv_read_rotate.sv",
      "rtl/ilv_column_shuffle.sv",
      "rtl/ilv_output_reg.sv",
      "rtl/ilv_event_counters.sv",
      "rtl/ilv_regfile.sv",
      "rtl/ilv_top.sv",
      "tb/ilv_model_pkg.sv",
      "tb/ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=skew_f1",
      "+test=skew_f2",
      "+test=reset_core_cfg",
      "+test=reset_lanes",
      "+test=enables",
      "+test=mode_switch",
      "+test=markers",
      "+test=axi",
      "+test=marker_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ilv_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilv_lane/config.mk",
    "sdc": [
      "constraints/ilv_lane_flow.sdc"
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
