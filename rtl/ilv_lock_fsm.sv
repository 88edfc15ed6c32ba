// ----------------------------------------------------------------------------
// ilv_lock_fsm.sv : frame lock machine, hunt, verify and locked
// ----------------------------------------------------------------------------
module ilv_lock_fsm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       in_valid,
  input  logic       in_match,
  input  logic [5:0] in_count,
  output logic       out_pack,
  output logic       out_restart,
  output logic [5:0] out_count,
  output logic       locked,
  output logic       marker_miss
);

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  localparam int FRAME_BIT = 13;
  localparam int MISS_LIMIT = 3;

  lock_state_t state;
  lock_state_t state_next;
  logic [13:0] llr_count;
  logic [13:0] llr_count_next;
  logic [1:0]  miss_count;
  logic [1:0]  miss_count_next;
  logic        expected;
  logic        pack;
  logic        restart;
  logic        miss;

  // A frame holds 8,192 LLRs, so bit 13 of the count marks the marker position
  assign expected = llr_count[FRAME_BIT];

  // Beat decision
  always_comb begin
    state_next      = state;
    llr_count_next  = llr_count;
    miss_count_next = miss_count;
    pack            = 1'b0;
    restart         = 1'b0;
    miss            = 1'b0;

    if (in_valid) begin
      case (state)
        HUNT: begin
          if (in_match) begin
            state_next     = VERIFY;
            llr_count_next = 14'd0;
            restart        = 1'b1;
          end
        end

        VERIFY: begin
          if (!expected) begin
            llr_count_next = llr_count + {8'd0, in_count};
            pack           = 1'b1;
          end else if (in_match) begin
            state_next      = LOCKED;
            llr_count_next  = 14'd0;
            miss_count_next = 2'd0;
            restart         = 1'b1;
          end else begin
            state_next = HUNT;
            miss       = 1'b1;
          end
        end

        LOCKED: begin
          if (!expected) begin
            llr_count_next = llr_count + {8'd0, in_count};
            pack           = 1'b1;
          end else if (in_match) begin
            llr_count_next  = 14'd0;
            miss_count_next = 2'd0;
            restart         = 1'b1;
          end else if (miss_count == 2'(MISS_LIMIT)) begin
            state_next      = HUNT;
            miss_count_next = 2'd0;
            miss            = 1'b1;
          end else begin
            llr_count_next  = 14'd0;
            miss_count_next = miss_count + 2'd1;
            restart         = 1'b1;
            miss            = 1'b1;
          end
        end

        default: begin
          state_next = HUNT;
        end
      endcase
    end
  end

  // State and beat flags
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state       <= HUNT;
      llr_count   <= 14'd0;
      miss_count  <= 2'd0;
      out_pack    <= 1'b0;
      out_restart <= 1'b0;
      locked      <= 1'b0;
      marker_miss <= 1'b0;
    end else begin
      state       <= state_next;
      llr_count   <= llr_count_next;
      miss_count  <= miss_count_next;
      out_pack    <= pack;
      out_restart <= restart;
      locked      <= (state_next == LOCKED);
      marker_miss <= marker_miss || miss;
    end
  end

  always_ff @(posedge clk) begin
    out_count <= in_count;
  end

endmodule
