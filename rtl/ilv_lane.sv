// ----------------------------------------------------------------------------
// ilv_lane.sv : lane partition, demapper beats to core-clock rows
// ----------------------------------------------------------------------------
module ilv_lane #(
  parameter int FIFO_DEPTH = 12
) (
  input  logic         dm_valid,
  input  logic [5:0]   dm_count,
  input  logic [191:0] dm_data,
  input  logic         clk_hb,
  input  logic         clk_lb,
  input  logic         clk_core,
  input  logic         lane_rst_n,
  input  logic         core_rst_n,
  input  logic         cfg_enable,
  input  logic         cfg_clk_sel,
  input  logic [1:0]   cfg_format,
  input  logic [7:0]   cfg_scale,
  input  logic [2:0]   cfg_sat,
  input  logic [31:0]  cfg_marker,
  input  logic [4:0]   cfg_tolerance,
  output logic         sts_locked,
  output logic         sts_overflow,
  output logic         sts_marker_miss,
  output logic         row_valid,
  output logic         row_first,
  output logic [127:0] row_data,
  input  logic         row_pop,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lane_clk;
  logic front_rst_n;
  logic fifo_rst_in_n;
  logic write_rst_n;
  logic core_side_rst_n;
  logic write_rst_core_n;
  logic read_rst_n;

  ilv_clock_mux u_clock_mux (
    .clk_hb     (clk_hb),
    .clk_lb     (clk_lb),
    .select     (cfg_clk_sel),
    .lane_rst_n (lane_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk_out    (lane_clk)
  );

  ilv_reset_sync u_front_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (front_rst_n)
  );

  // FIFO reset order
  // Either reset clears both FIFO sides. The read side is released only after
  // the write side, so the write pointer is already cleared when reads start.
  assign fifo_rst_in_n = core_rst_n && lane_rst_n;

  ilv_reset_sync u_write_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (fifo_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  ilv_reset_sync u_read_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // A lane reset alone reaches the read side through a plain synchronizer.
  // Its assertion then lands on a clk_core edge, so R0 cannot turn
  // metastable while the top keeps popping the other lanes.
  ilv_sync u_write_reset_core_sync (
    .clk      (clk_core),
    .data_in  (write_rst_n),
    .data_out (write_rst_core_n)
  );

  assign read_rst_n = core_side_rst_n && write_rst_core_n;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        lane_enable;
  logic [1:0]  format;
  logic [7:0]  scale;
  logic [2:0]  sat;
  logic [31:0] marker;
  logic [4:0]  tolerance;

  ilv_lane_config u_config (
    .clk           (lane_clk),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_format    (cfg_format),
    .cfg_scale     (cfg_scale),
    .cfg_sat       (cfg_sat),
    .cfg_marker    (cfg_marker),
    .cfg_tolerance (cfg_tolerance),
    .lane_enable   (lane_enable),
    .format        (format),
    .scale         (scale),
    .sat           (sat),
    .marker        (marker),
    .tolerance     (tolerance)
  );

  // ==========================================================================
  // Front end, lane clock
  // ==========================================================================

  logic         input_valid;
  logic [5:0]   input_count;
  logic [191:0] input_data;
  logic         unpack_valid;
  logic         unpack_full;
  logic [5:0]   unpack_count;
  logic [191:0] unpack_llr;
  logic         marker_valid;
  logic         marker_match;
  logic [5:0]   marker_count;
  logic [191:0] marker_llr;
  logic         beat_pack;
  logic         beat_restart;
  logic [5:0]   beat_count;
  logic [351:0] scaled_high;
  logic [255:0] scaled_low;
  logic         sat_pack;
  logic         sat_restart;
  logic [5:0]   sat_count;
  logic [127:0] sat_llr;
  logic         packed_valid;
  logic         packed_first;
  logic [127:0] packed_data;
  logic         row_dropped;

  // L0 input
  ilv_lane_input u_input (
    .clk        (lane_clk),
    .rst_n      (front_rst_n),
    .enable     (lane_enable),
    .scan_en    (scan_en),
    .dm_valid   (dm_valid),
    .dm_count   (dm_count),
    .dm_data    (dm_data),
    .beat_valid (input_valid),
    .beat_count (input_count),
    .beat_data  (input_data)
  );

  // L1 unpack
  ilv_llr_unpack u_unpack (
    .clk       (lane_clk),
    .rst_n     (front_rst_n),
    .scan_en   (scan_en),
    .format    (format),
    .in_valid  (input_valid),
    .in_count  (input_count),
    .in_data   (input_data),
    .out_valid (unpack_valid),
    .out_full  (unpack_full),
    .out_count (unpack_count),
    .out_llr   (unpack_llr)
  );

  // L2 marker compare
  ilv_marker_detect u_marker_detect (
    .clk       (lane_clk),
    .rst_n     (front_rst_n),
    .scan_en   (scan_en),
    .marker    (marker),
    .tolerance (tolerance),
    .in_valid  (unpack_valid),
    .in_full   (unpack_full),
    .in_count  (unpack_count),
    .in_llr    (unpack_llr),
    .out_valid (marker_valid),
    .out_match (marker_match),
    .out_count (marker_count),
    .out_llr   (marker_llr)
  );

  // L3 lock decision and scale
  logic lock_flag;
  logic marker_miss_flag;
  logic overflow_flag;

  ilv_lock_fsm u_lock_fsm (
    .clk         (lane_clk),
    .rst_n       (front_rst_n),
    .enable      (lane_enable),
    .in_valid    (marker_valid),
    .in_match    (marker_match),
    .in_count    (marker_count),
    .out_pack    (beat_pack),
    .out_restart (beat_restart),
    .out_count   (beat_count),
    .locked      (lock_flag),
    .marker_miss (marker_miss_flag)
  );

  ilv_llr_scale u_scale (
    .clk         (lane_clk),
    .scan_en     (scan_en),
    .scale       (scale),
    .in_valid    (marker_valid),
    .in_llr      (marker_llr),
    .out_high    (scaled_high),
    .out_low     (scaled_low)
  );

  // L4 round and saturate
  ilv_llr_saturate u_saturate (
    .clk         (lane_clk),
    .rst_n       (front_rst_n),
    .scan_en     (scan_en),
    .sat         (sat),
    .in_pack     (beat_pack),
    .in_restart  (beat_restart),
    .in_count    (beat_count),
    .in_high     (scaled_high),
    .in_low      (scaled_low),
    .out_pack    (sat_pack),
    .out_restart (sat_restart),
    .out_count   (sat_count),
    .out_llr     (sat_llr)
  );

  // L5 pack
  ilv_row_packer u_packer (
    .clk         (lane_clk),
    .rst_n       (front_rst_n),
    .enable      (lane_enable),
    .scan_en     (scan_en),
    .in_pack     (sat_pack),
    .in_restart  (sat_restart),
    .in_count    (sat_count),
    .in_llr      (sat_llr),
    .row_dropped (row_dropped),
    .row_valid   (packed_valid),
    .row_first   (packed_first),
    .row_data    (packed_data),
    .overflow    (overflow_flag)
  );

  // Status ports
  // The lane clock is stopped while the lane is in reset, so the flags keep
  // their power-up value until it restarts. The reset synchronizer's output
  // holds the ports low meanwhile, and the top sees no false event.
  assign sts_locked      = lock_flag && front_rst_n;
  assign sts_marker_miss = marker_miss_flag && front_rst_n;
  assign sts_overflow    = overflow_flag && front_rst_n;

  // ==========================================================================
  // Clock crossing and row register
  // ==========================================================================

  logic         head_valid;
  logic [128:0] head_data;
  logic         head_take;

  ilv_async_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (129)
  ) u_fifo (
    .write_clk     (lane_clk),
    .write_rst_n   (write_rst_n),
    .write_valid   (packed_valid),
    .write_data    ({packed_first, packed_data}),
    .write_dropped (row_dropped),
    .read_clk      (clk_core),
    .read_rst_n    (read_rst_n),
    .read_take     (head_take),
    .read_valid    (head_valid),
    .read_data     (head_data),
    .scan_en       (scan_en)
  );

  ilv_row_out u_row_out (
    .clk        (clk_core),
    .rst_n      (read_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_first (head_data[128]),
    .head_data  (head_data[127:0]),
    .head_take  (head_take),
    .row_pop    (row_pop),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_data   (row_data)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

endmodule
