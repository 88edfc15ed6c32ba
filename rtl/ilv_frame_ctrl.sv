// ----------------------------------------------------------------------------
// ilv_frame_ctrl.sv : lane alignment, lockstep row pop, frame sets
// ----------------------------------------------------------------------------
module ilv_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] row_valid,
  input  logic [3:0] row_first,
  output logic [3:0] row_pop,

  output logic       write_enable,
  output logic       write_set,
  output logic [7:0] write_row,

  input  logic       read_done,
  input  logic       read_done_set,
  output logic       read_start,
  output logic [1:0] set_reading,

  output logic       align_error,
  output logic       incomplete
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic {
    ALIGN = 1'b0,
    WRITE = 1'b1
  } frame_state_t;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    READING = 2'd2
  } set_state_t;

  localparam logic [3:0] WINDOW_LAST = 4'd10;

  frame_state_t state;
  set_state_t   set_state [2];
  logic [7:0]   row_count;
  logic [3:0]   window_count;
  logic         window_expired;

  // --------------------------------------------------------------------------
  // Pop decision
  // --------------------------------------------------------------------------
  // The lane row outputs arrive late in the cycle, so everything below except
  // the final AND-OR terms comes from registers.
  logic [3:0] waiting;
  logic       all_waiting;
  logic       any_waiting;
  logic       all_valid;
  logic       any_first;
  logic       aligning;
  logic       target_free;
  logic       open_now;
  logic       expire_now;
  logic       write_now;
  logic       incomplete_now;
  logic       last_row;

  assign aligning    = (state == ALIGN);
  assign target_free = (set_state[write_set] == FREE);
  assign last_row    = (row_count == 8'd255);

  assign waiting     = row_valid & row_first;
  assign all_waiting = &waiting;
  assign any_waiting = |waiting;
  assign all_valid   = &row_valid;
  assign any_first   = |row_first;

  assign open_now       = aligning & all_waiting & target_free;
  assign expire_now     = aligning & window_expired & ~all_waiting;
  assign write_now      = ~aligning & all_valid & ~any_first;
  assign incomplete_now = ~aligning & all_valid & any_first;

  assign row_pop = (row_valid & {4{write_now | open_now}})
                 | (row_valid & ~row_first & {4{aligning}})
                 | (waiting & {4{expire_now}});

  // --------------------------------------------------------------------------
  // Row write request
  // --------------------------------------------------------------------------
  assign write_enable = write_now | open_now;
  assign write_row    = row_count;
  assign read_start   = write_now & last_row;
  assign align_error  = expire_now;
  assign incomplete   = incomplete_now;

  assign set_reading[0] = (set_state[0] == READING);
  assign set_reading[1] = (set_state[1] == READING);

  // --------------------------------------------------------------------------
  // Frame state and row count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ALIGN;
      write_set <= 1'b0;
      row_count <= 8'd0;
    end else if (open_now) begin
      state     <= WRITE;
      row_count <= 8'd1;
    end else if (read_start) begin
      state     <= ALIGN;
      write_set <= ~write_set;
      row_count <= 8'd0;
    end else if (write_now) begin
      row_count <= row_count + 8'd1;
    end else if (incomplete_now) begin
      state     <= ALIGN;
      row_count <= 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Alignment window
  // --------------------------------------------------------------------------
  // The window runs only while some but not all lanes wait at row_first. With
  // all four waiting the hold is for a set still being read, which is no
  // alignment error.
  logic partial_wait;

  assign partial_wait = aligning & any_waiting & ~all_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count   <= 4'd0;
      window_expired <= 1'b0;
    end else if (!partial_wait || expire_now) begin
      window_count   <= 4'd0;
      window_expired <= 1'b0;
    end else begin
      window_count   <= window_count + 4'd1;
      window_expired <= (window_count == WINDOW_LAST);
    end
  end

  // --------------------------------------------------------------------------
  // Set states
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (!rst_n) begin
        set_state[set] <= FREE;
      end else if (read_done && read_done_set == set[0]) begin
        set_state[set] <= FREE;
      end else if (write_set == set[0]) begin
        if (open_now) begin
          set_state[set] <= FILLING;
        end else if (read_start) begin
          set_state[set] <= READING;
        end else if (incomplete_now) begin
          set_state[set] <= FREE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) (row_pop & ~row_valid) == 4'd0);

endmodule
