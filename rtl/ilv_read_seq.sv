// ----------------------------------------------------------------------------
// ilv_read_seq.sv : frame read addresses and beat flags
// ----------------------------------------------------------------------------
module ilv_read_seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic            start_set,
  input  logic            start_identity,
  output logic            done,
  output logic            done_set,

  output logic [7:0]      read_request,
  output logic [3:0][7:0] read_address,

  output logic            select_set,
  output logic [1:0]      select_rotation,
  output logic            beat_valid,
  output logic            beat_first,
  output logic            beat_last,
  output logic            beat_identity
);

  // --------------------------------------------------------------------------
  // Beat counter
  // --------------------------------------------------------------------------
  logic       active;
  logic       set;
  logic       identity;
  logic [7:0] beat;
  logic       last_beat;

  assign last_beat = (beat == 8'd255);
  assign done      = active & last_beat;
  assign done_set  = set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      set      <= start_set;
      identity <= start_identity;
      beat     <= 8'd0;
    end else if (active) begin
      beat     <= beat + 8'd1;
    end
  end


  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // Beat k reads bank b of the set at 4 (k div 4) + ((b - k) mod 4).
  assign read_request[3:0] = {4{active & ~set}};
  assign read_request[7:4] = {4{active & set}};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] = {beat[7:2], 2'(bank) - beat[1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Beat flags
  // --------------------------------------------------------------------------
  // The first stage runs beside the bank request registers, and the second
  // loads at the SRAM clock edge, so the selects travel with their data.
  logic       request_set;
  logic [1:0] request_rotation;
  logic       request_valid;
  logic       request_first;
  logic       request_last;
  logic       request_identity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_last  <= 1'b0;
      beat_valid    <= 1'b0;
      beat_first    <= 1'b0;
      beat_last     <= 1'b0;
    end else begin
      request_valid <= active;
      request_first <= active & (beat == 8'd0);
      request_last  <= done;
      beat_valid    <= request_valid;
      beat_first    <= request_first;
      beat_last     <= request_last;
    end
  end

  always_ff @(posedge clk) begin
    request_set      <= set;
    request_rotation <= beat[1:0];
    request_identity <= identity;
    select_set       <= request_set;
    select_rotation  <= request_rotation;
    beat_identity    <= request_identity;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A set completes at the earliest on the last beat of the other set's read.
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !active || last_beat);

endmodule
