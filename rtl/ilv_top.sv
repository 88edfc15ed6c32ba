// ----------------------------------------------------------------------------
// ilv_top.sv : Jepara-ILV cross-carrier LLR deinterleaver
// ----------------------------------------------------------------------------
module ilv_top (
  // Demapper beats
  input  logic           dm0_valid,
  input  logic [5:0]     dm0_count,
  input  logic [191:0]   dm0_data,
  input  logic           dm1_valid,
  input  logic [5:0]     dm1_count,
  input  logic [191:0]   dm1_data,
  input  logic           dm2_valid,
  input  logic [5:0]     dm2_count,
  input  logic [191:0]   dm2_data,
  input  logic           dm3_valid,
  input  logic [5:0]     dm3_count,
  input  logic [191:0]   dm3_data,
  input  logic           clk_hb,
  input  logic           clk_lb,
  input  logic [3:0]     lane_rst_n,

  // Decoder stream
  output logic           fec_valid,
  output logic           fec_first,
  output logic           fec_last,
  output logic [511:0]   fec_data,

  // AXI4-Lite slave
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [11:0]    s_axi_araddr,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  input  logic           cfg_rst_n,
  output logic           cfg_clk_o,
  output logic           cfg_irq,

  // Core clock
  input  logic           clk_core,
  input  logic           core_rst_n,

  // Test
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  logic core_clock;
  logic cfg_divided;
  logic cfg_clock;
  logic hb_clock;
  logic lb_clock;

  ilv_clock_test_mux u_core_test_mux (
    .clk_in    (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ilv_clock_div u_clock_div (
    .clk        (core_clock),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .clk_half   (cfg_divided)
  );

  ilv_clock_test_mux u_cfg_test_mux (
    .clk_in    (cfg_divided),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  ilv_clock_test_mux u_hb_test_mux (
    .clk_in    (clk_hb),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hb_clock)
  );

  ilv_clock_test_mux u_lb_test_mux (
    .clk_in    (clk_lb),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lb_clock)
  );

  assign cfg_clk_o = cfg_clock;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic cfg_reset_n;

  ilv_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ilv_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [3:0]        lane_enable;
  logic [3:0]        lane_clk_sel;
  logic [3:0]        lane_clk_select;
  logic [3:0][1:0]   lane_format;
  logic [3:0][7:0]   lane_scale;
  logic [3:0][2:0]   lane_sat;
  logic [3:0][31:0]  lane_marker;
  logic [3:0][4:0]   lane_tolerance;
  logic [3:0]        lane_locked;
  logic [3:0]        lane_overflow;
  logic [3:0]        lane_marker_miss;
  logic [3:0]        row_valid;
  logic [3:0]        row_first;
  logic [3:0][127:0] row_data;
  logic [3:0]        row_pop;

  // Clock select held at clk_hb in configuration reset
  // The register file is reset only once clk_cfg runs again, and the lane
  // clock muxes must not sample its power-up value meanwhile.
  assign lane_clk_select = lane_clk_sel & {4{cfg_reset_n}};

  ilv_lane u_lane0 (
    .dm_valid        (dm0_valid),
    .dm_count        (dm0_count),
    .dm_data         (dm0_data),
    .clk_hb          (hb_clock),
    .clk_lb          (lb_clock),
    .clk_core        (core_clock),
    .lane_rst_n      (lane_rst_n[0]),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (lane_enable[0]),
    .cfg_clk_sel     (lane_clk_select[0]),
    .cfg_format      (lane_format[0]),
    .cfg_scale       (lane_scale[0]),
    .cfg_sat         (lane_sat[0]),
    .cfg_marker      (lane_marker[0]),
    .cfg_tolerance   (lane_tolerance[0]),
    .sts_locked      (lane_locked[0]),
    .sts_overflow    (lane_overflow[0]),
    .sts_marker_miss (lane_marker_miss[0]),
    .row_valid       (row_valid[0]),
    .row_first       (row_first[0]),
    .row_data        (row_data[0]),
    .row_pop         (row_pop[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  ilv_lane u_lane1 (
    .dm_valid        (dm1_valid),
    .dm_count        (dm1_count),
    .dm_data         (dm1_data),
    .clk_hb          (hb_clock),
    .clk_lb          (lb_clock),
    .clk_core        (core_clock),
    .lane_rst_n      (lane_rst_n[1]),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (lane_enable[1]),
    .cfg_clk_sel     (lane_clk_select[1]),
    .cfg_format      (lane_format[1]),
    .cfg_scale       (lane_scale[1]),
    .cfg_sat         (lane_sat[1]),
    .cfg_marker      (lane_marker[1]),
    .cfg_tolerance   (lane_tolerance[1]),
    .sts_locked      (lane_locked[1]),
    .sts_overflow    (lane_overflow[1]),
    .sts_marker_miss (lane_marker_miss[1]),
    .row_valid       (row_valid[1]),
    .row_first       (row_first[1]),
    .row_data        (row_data[1]),
    .row_pop         (row_pop[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  ilv_lane u_lane2 (
    .dm_valid        (dm2_valid),
    .dm_count        (dm2_count),
    .dm_data         (dm2_data),
    .clk_hb          (hb_clock),
    .clk_lb          (lb_clock),
    .clk_core        (core_clock),
    .lane_rst_n      (lane_rst_n[2]),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (lane_enable[2]),
    .cfg_clk_sel     (lane_clk_select[2]),
    .cfg_format      (lane_format[2]),
    .cfg_scale       (lane_scale[2]),
    .cfg_sat         (lane_sat[2]),
    .cfg_marker      (lane_marker[2]),
    .cfg_tolerance   (lane_tolerance[2]),
    .sts_locked      (lane_locked[2]),
    .sts_overflow    (lane_overflow[2]),
    .sts_marker_miss (lane_marker_miss[2]),
    .row_valid       (row_valid[2]),
    .row_first       (row_first[2]),
    .row_data        (row_data[2]),
    .row_pop         (row_pop[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  ilv_lane u_lane3 (
    .dm_valid        (dm3_valid),
    .dm_count        (dm3_count),
    .dm_data         (dm3_data),
    .clk_hb          (hb_clock),
    .clk_lb          (lb_clock),
    .clk_core        (core_clock),
    .lane_rst_n      (lane_rst_n[3]),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (lane_enable[3]),
    .cfg_clk_sel     (lane_clk_select[3]),
    .cfg_format      (lane_format[3]),
    .cfg_scale       (lane_scale[3]),
    .cfg_sat         (lane_sat[3]),
    .cfg_marker      (lane_marker[3]),
    .cfg_tolerance   (lane_tolerance[3]),
    .sts_locked      (lane_locked[3]),
    .sts_overflow    (lane_overflow[3]),
    .sts_marker_miss (lane_marker_miss[3]),
    .row_valid       (row_valid[3]),
    .row_first       (row_first[3]),
    .row_data        (row_data[3]),
    .row_pop         (row_pop[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains 16 to 19 are joined when the flow stitches scan.
  assign scan_out[19:16] = 4'd0;

  // --------------------------------------------------------------------------
  // Lane status
  // --------------------------------------------------------------------------
  logic [3:0] locked_sync;
  logic [3:0] overflow_sync;
  logic [3:0] marker_miss_sync;

  ilv_sync #(
    .WIDTH (12)
  ) u_status_sync (
    .clk      (cfg_clock),
    .data_in  ({lane_marker_miss, lane_overflow, lane_locked}),
    .data_out ({marker_miss_sync, overflow_sync, locked_sync})
  );

  // --------------------------------------------------------------------------
  // Frame controller and write steering
  // --------------------------------------------------------------------------
  logic             write_enable;
  logic             write_set;
  logic [7:0]       write_row;
  logic             read_start;
  logic             read_done;
  logic             read_done_set;
  logic [1:0]       set_reading;
  logic             align_error;
  logic             incomplete;
  logic [7:0]       bank_write;
  logic [3:0][7:0]  write_address;
  logic [3:0][127:0] write_data;

  ilv_frame_ctrl u_frame_ctrl (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_pop       (row_pop),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_row     (write_row),
    .read_done     (read_done),
    .read_done_set (read_done_set),
    .read_start    (read_start),
    .set_reading   (set_reading),
    .align_error   (align_error),
    .incomplete    (incomplete)
  );

  ilv_bank_arbiter u_bank_arbiter (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_row    (write_row),
    .row_data     (row_data),
    .bank_write   (bank_write),
    .bank_address (write_address),
    .bank_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  logic [7:0]       read_request;
  logic [3:0][7:0]  read_address;
  logic             select_set;
  logic [1:0]       select_rotation;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic             beat_identity;
  logic             shuffle_identity;

  ilv_read_seq u_read_seq (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .start           (read_start),
    .start_set       (write_set),
    .start_identity  (shuffle_identity),
    .done            (read_done),
    .done_set        (read_done_set),
    .read_request    (read_request),
    .read_address    (read_address),
    .select_set      (select_set),
    .select_rotation (select_rotation),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_identity   (beat_identity)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [7:0]        sram_ce;
  logic [7:0]        sram_we;
  logic [7:0][7:0]   sram_address;
  logic [7:0][127:0] sram_data;
  logic [7:0][127:0] sram_read;

  ilv_bank_if u_bank_if0 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_request  (read_request[0]),
    .read_address  (read_address[0]),
    .sram_ce       (sram_ce[0]),
    .sram_we       (sram_we[0]),
    .sram_address  (sram_address[0]),
    .sram_data     (sram_data[0])
  );

  ilv_sram_256x128 u_bank0 (
    .clk     (core_clock),
    .ce_in   (sram_ce[0]),
    .we_in   (sram_we[0]),
    .addr_in (sram_address[0]),
    .wd_in   (sram_data[0]),
    .rd_out  (sram_read[0])
  );

  ilv_bank_if u_bank_if1 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_request  (read_request[1]),
    .read_address  (read_address[1]),
    .sram_ce       (sram_ce[1]),
    .sram_we       (sram_we[1]),
    .sram_address  (sram_address[1]),
    .sram_data     (sram_data[1])
  );

  ilv_sram_256x128 u_bank1 (
    .clk     (core_clock),
    .ce_in   (sram_ce[1]),
    .we_in   (sram_we[1]),
    .addr_in (sram_address[1]),
    .wd_in   (sram_data[1]),
    .rd_out  (sram_read[1])
  );

  ilv_bank_if u_bank_if2 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_request  (read_request[2]),
    .read_address  (read_address[2]),
    .sram_ce       (sram_ce[2]),
    .sram_we       (sram_we[2]),
    .sram_address  (sram_address[2]),
    .sram_data     (sram_data[2])
  );

  ilv_sram_256x128 u_bank2 (
    .clk     (core_clock),
    .ce_in   (sram_ce[2]),
    .we_in   (sram_we[2]),
    .addr_in (sram_address[2]),
    .wd_in   (sram_data[2]),
    .rd_out  (sram_read[2])
  );

  ilv_bank_if u_bank_if3 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_request  (read_request[3]),
    .read_address  (read_address[3]),
    .sram_ce       (sram_ce[3]),
    .sram_we       (sram_we[3]),
    .sram_address  (sram_address[3]),
    .sram_data     (sram_data[3])
  );

  ilv_sram_256x128 u_bank3 (
    .clk     (core_clock),
    .ce_in   (sram_ce[3]),
    .we_in   (sram_we[3]),
    .addr_in (sram_address[3]),
    .wd_in   (sram_data[3]),
    .rd_out  (sram_read[3])
  );

  ilv_bank_if u_bank_if4 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[4]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_request  (read_request[4]),
    .read_address  (read_address[0]),
    .sram_ce       (sram_ce[4]),
    .sram_we       (sram_we[4]),
    .sram_address  (sram_address[4]),
    .sram_data     (sram_data[4])
  );

  ilv_sram_256x128 u_bank4 (
    .clk     (core_clock),
    .ce_in   (sram_ce[4]),
    .we_in   (sram_we[4]),
    .addr_in (sram_address[4]),
    .wd_in   (sram_data[4]),
    .rd_out  (sram_read[4])
  );

  ilv_bank_if u_bank_if5 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[5]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_request  (read_request[5]),
    .read_address  (read_address[1]),
    .sram_ce       (sram_ce[5]),
    .sram_we       (sram_we[5]),
    .sram_address  (sram_address[5]),
    .sram_data     (sram_data[5])
  );

  ilv_sram_256x128 u_bank5 (
    .clk     (core_clock),
    .ce_in   (sram_ce[5]),
    .we_in   (sram_we[5]),
    .addr_in (sram_address[5]),
    .wd_in   (sram_data[5]),
    .rd_out  (sram_read[5])
  );

  ilv_bank_if u_bank_if6 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[6]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_request  (read_request[6]),
    .read_address  (read_address[2]),
    .sram_ce       (sram_ce[6]),
    .sram_we       (sram_we[6]),
    .sram_address  (sram_address[6]),
    .sram_data     (sram_data[6])
  );

  ilv_sram_256x128 u_bank6 (
    .clk     (core_clock),
    .ce_in   (sram_ce[6]),
    .we_in   (sram_we[6]),
    .addr_in (sram_address[6]),
    .wd_in   (sram_data[6]),
    .rd_out  (sram_read[6])
  );

  ilv_bank_if u_bank_if7 (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_request (bank_write[7]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_request  (read_request[7]),
    .read_address  (read_address[3]),
    .sram_ce       (sram_ce[7]),
    .sram_we       (sram_we[7]),
    .sram_address  (sram_address[7]),
    .sram_data     (sram_data[7])
  );

  ilv_sram_256x128 u_bank7 (
    .clk     (core_clock),
    .ce_in   (sram_ce[7]),
    .we_in   (sram_we[7]),
    .addr_in (sram_address[7]),
    .wd_in   (sram_data[7]),
    .rd_out  (sram_read[7])
  );

  // --------------------------------------------------------------------------
  // Read rotation, shuffle and output
  // --------------------------------------------------------------------------
  logic [3:0][127:0] read_data;
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic              read_identity;
  logic [511:0]      shuffled;

  ilv_read_rotate u_read_rotate (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bank_data       (sram_read),
    .select_set      (select_set),
    .select_rotation (select_rotation),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_identity   (beat_identity),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_identity   (read_identity)
  );

  ilv_column_shuffle u_column_shuffle (
    .read_data (read_data),
    .identity  (read_identity),
    .shuffled  (shuffled)
  );

  ilv_output_reg u_output_reg (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .data_in   (shuffled),
    .valid_in  (read_valid),
    .first_in  (read_first),
    .last_in   (read_last),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_first (fec_first),
    .fec_last  (fec_last)
  );

  // --------------------------------------------------------------------------
  // Counters and register file
  // --------------------------------------------------------------------------
  logic [31:0] frame_count;
  logic [15:0] align_errors;
  logic [15:0] incomplete_frames;
  logic        frame_done_event;
  logic        align_error_event;
  logic        incomplete_event;

  ilv_event_counters u_event_counters (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .frame_done        (fec_last),
    .align_error       (align_error),
    .incomplete        (incomplete),
    .frame_count       (frame_count),
    .align_errors      (align_errors),
    .incomplete_frames (incomplete_frames),
    .frame_done_event  (frame_done_event),
    .align_error_event (align_error_event),
    .incomplete_event  (incomplete_event)
  );

  ilv_regfile u_regfile (
    .clk               (cfg_clock),
    .rst_n             (cfg_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (cfg_irq),
    .lane_enable       (lane_enable),
    .lane_clk_sel      (lane_clk_sel),
    .lane_format       (lane_format),
    .lane_scale        (lane_scale),
    .lane_sat          (lane_sat),
    .lane_marker       (lane_marker),
    .lane_tolerance    (lane_tolerance),
    .shuffle_identity  (shuffle_identity),
    .lane_locked       (locked_sync),
    .lane_overflow     (overflow_sync),
    .lane_marker_miss  (marker_miss_sync),
    .set_reading       (set_reading),
    .frame_count       (frame_count),
    .align_errors      (align_errors),
    .incomplete_frames (incomplete_frames),
    .frame_done_event  (frame_done_event),
    .align_error_event (align_error_event),
    .incomplete_event  (incomplete_event)
  );

endmodule
