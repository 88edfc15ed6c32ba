{
  "top": "ilv_top",
  "files": [
    "build/ilv_top_revb/src/rtl/ilv_sync.sv",
    "build/ilv_top_revb/src/rtl/ilv_reset_sync.sv",
    "build/ilv_top_revb/src/rtl/ilv_clock_gate.sv",
    "build/ilv_top_revb/src/rtl/ilv_clock_mux.sv",
    "build/ilv_top_revb/src/rtl/ilv_lane_config.sv",
    "build/ilv_top_revb/src/rtl/ilv_lane_input.sv",
    "build/ilv_top_revb/src/rtl/ilv_llr_unpack.sv",
    "build/ilv_top_revb/src/rtl/ilv_marker_detect.sv",
    "build/ilv_top_revb/src/rtl/ilv_lock_fsm.sv",
    "build/ilv_top_revb/src/rtl/ilv_llr_scale.sv",
    "build/ilv_top_revb/src/rtl/ilv_llr_saturate.sv",
    "build/ilv_top_revb/src/rtl/ilv_row_packer.sv",
    "build/ilv_top_revb/src/rtl/ilv_async_fifo.sv",
    "build/ilv_top_revb/src/rtl/ilv_row_out.sv",
    "build/ilv_top_revb/src/rtl/ilv_lane.sv",
    "build/ilv_top_revb/src/rtl/ilv_clock_test_mux.sv",
    "build/ilv_top_revb/src/rtl/ilv_clock_div.sv",
    "build/ilv_top_revb/src/rtl/ilv_sram_256x128.sv",
    "build/ilv_top_revb/src/rtl/ilv_bank_if.sv",
    "build/ilv_top_revb/src/rtl/ilv_bank_arbiter.sv",
    "build/ilv_top_revb/src/rtl/ilv_frame_ctrl.sv",
    "build/ilv_top_revb/src/rtl/ilv_read_seq.sv",
    "build/ilv_top_revb/src/rtl/ilv_read_rotate.sv",
    "build/ilv_top_revb/src/rtl/ilv_column_shuffle.sv",
    "build/ilv_top_revb/src/rtl/ilv_output_reg.sv",
    "build/ilv_top_revb/src/rtl/ilv_event_counters.sv",
    "build/ilv_top_revb/src/rtl/ilv_regfile.sv",
    "build/ilv_top_revb/src/rtl/ilv_top.sv"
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
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilv_tb",
    "files": [
      "build/ilv_top_revb/src/tb/ilv_model_pkg.sv",
      "build/ilv_top_revb/src/tb/ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=marker_sweep",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ilv_top_revb/src/tb/ilv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "ilv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilv_top_revb/config.mk",
    "sdc": [
      "constraints/ilv_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
