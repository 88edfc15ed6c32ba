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
  // Each increment is prepared a cycle ahead, so the adders have a whole cycle,
  // and the frame count is split into halves with a carry from the low one.
  // Events of one kind are never in consecutive cycles.
  logic [15:0] frame_low_next;
  logic [15:0] frame_high_next;
  logic        frame_low_full;
  logic [15:0] align_errors_next;
  logic [15:0] incomplete_frames_next;

  always_ff @(posedge clk) begin
    frame_low_next         <= frame_count[15:0] + 16'd1;
    frame_high_next        <= frame_count[31:16] + 16'd1;
    frame_low_full         <= &frame_count[15:0];
    align_errors_next      <= align_errors + {15'd0, ~&align_errors};
    incomplete_frames_next <= incomplete_frames + {15'd0, ~&incomplete_frames};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count       <= '0;
      align_errors      <= '0;
      incomplete_frames <= '0;
    end else begin
      if (frame_done) begin
        frame_count[15:0] <= frame_low_next;
      end
      if (frame_done && frame_low_full) begin
        frame_count[31:16] <= frame_high_next;
      end
      if (align_error) begin
        align_errors <= align_errors_next;
      end
      if (incomplete) begin
        incomplete_frames <= incomplete_frames_next;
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

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) (pulse & pulse_delayed) == 3'd0);

endmodule
