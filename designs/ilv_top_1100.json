{
  "top": "ilv_top",
  "files": [
    "build/ilv_top_1100/src/rtl/ilv_sync.sv",
    "build/ilv_top_1100/src/rtl/ilv_reset_sync.sv",
    "build/ilv_top_1100/src/rtl/ilv_clock_gate.sv",
    "build/ilv_top_1100/src/rtl/ilv_clock_mux.sv",
    "build/ilv_top_1100/src/rtl/ilv_lane_config.sv",
    "build/ilv_top_1100/src/rtl/ilv_lane_input.sv",
    "build/ilv_top_1100/src/rtl/ilv_llr_unpack.sv",
    "build/ilv_top_1100/src/rtl/ilv_marker_detect.sv",
    "build/ilv_top_1100/src/rtl/ilv_lock_fsm.sv",
    "build/ilv_top_1100/src/rtl/ilv_llr_scale.sv",
    "build/ilv_top_1100/src/rtl/ilv_llr_saturate.sv",
    "build/ilv_top_1100/src/rtl/ilv_row_packer.sv",
    "build/ilv_top_1100/src/rtl/ilv_async_fifo.sv",
    "build/ilv_top_1100/src/rtl/ilv_row_out.sv",
    "build/ilv_top_1100/src/rtl/ilv_lane.sv",
    "build/ilv_top_1100/src/rtl/ilv_clock_test_mux.sv",
    "build/ilv_top_1100/src/rtl/ilv_clock_div.sv",
    "build/ilv_top_1100/src/rtl/ilv_sram_256x128.sv",
    "build/ilv_top_1100/src/rtl/ilv_bank_if.sv",
    "build/ilv_top_1100/src/rtl/ilv_bank_arbiter.sv",
    "build/ilv_top_1100/src/rtl/ilv_frame_ctrl.sv",
    "build/ilv_top_1100/src/rtl/ilv_read_seq.sv",
    "build/ilv_top_1100/src/rtl/ilv_read_rotate.sv",
    "build/ilv_top_1100/src/rtl/ilv_column_shuffle.sv",
    "build/ilv_top_1100/src/rtl/ilv_output_reg.sv",
    "build/ilv_top_1100/src/rtl/ilv_event_counters.sv",
    "build/ilv_top_1100/src/rtl/ilv_regfile.sv",
    "build/ilv_top_1100/src/rtl/ilv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "clk_hb",
      "period_ns": 1.0101,
      "target_ns": 1.0101
    },
    {
      "port": "clk_lb",
      "period_ns": 1.2121,
      "target_ns": 1.2121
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
      "build/ilv_top_1100/src/tb/ilv_model_pkg.sv",
      "build/ilv_top_1100/src/tb/ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=formats +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=skew_f1 +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=skew_f2 +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=reset_core_cfg +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=reset_lanes +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=enables +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=mode_switch +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=markers +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=axi +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=marker_sweep +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061",
      "+test=counters +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ilv_top_1100/src/tb/ilv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "ilv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilv_top_1100/config.mk",
    "sdc": [
      "constraints/ilv_top_1100_flow.sdc"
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
