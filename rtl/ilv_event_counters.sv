// ----------------------------------------------------------------------------
// ilv_event_counters.sv : frame and error counters, interrupt events
// ----------------------------------------------------------------------------
module ilv_event_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_done,
  input  logic        align_error,
  input  logic        incomplete,

  output logic [31:0] frame_count,
  output logic [15:0] align_errors,
  output logic [15:0] incomplete_frames,
  output logic        frame_done_event,
  output logic        align_error_event,
  output logic        incomplete_event
);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count       <= '0;
      align_errors      <= '0;
      incomplete_frames <= '0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end
      if (align_error && align_errors != 16'hFFFF) begin
        align_errors <= align_errors + 16'd1;
      end
      if (incomplete && incomplete_frames != 16'hFFFF) begin
        incomplete_frames <= incomplete_frames + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt events
  // --------------------------------------------------------------------------
  // Each pulse is held for two core cycles, so that a clk_cfg edge samples
  // it whatever the divider phase.
  logic [2:0] pulse;
  logic [2:0] pulse_delayed;
  logic [2:0] held;

  assign pulse = {incomplete, align_error, frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_delayed <= '0;
      held          <= '0;
    end else begin
      pulse_delayed <= pulse;
      held          <= pulse | pulse_delayed;
    end
  end

  assign frame_done_event  = held[0];
  assign align_error_event = held[1];
  assign incomplete_event  = held[2];

endmodule
