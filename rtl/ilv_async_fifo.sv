// ----------------------------------------------------------------------------
// ilv_async_fifo.sv : row FIFO, lane clock to clk_core
// ----------------------------------------------------------------------------
module ilv_async_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 129
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_dropped,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_take,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             scan_en
);

  // ==========================================================================
  // Pointer coding
  // ==========================================================================

  function automatic int bits_for(input int value);
    int width;

    width = 1;
    for (int shift = 1; shift < 31; shift++) begin
      if ((1 << shift) <= value) begin
        width = shift + 1;
      end
    end
    return width;
  endfunction

  localparam int INDEX_BITS   = bits_for(DEPTH - 1);
  localparam int POINTER_BITS = bits_for(2 * DEPTH - 1);

  // Pointers count modulo 2 x DEPTH in the middle of the reflected Gray code
  // (codes 4 to 27 of 32 for DEPTH = 12), so the wrap also changes one bit.
  // DEPTH must be even.
  localparam int GRAY_OFFSET = (1 << (POINTER_BITS - 1)) - DEPTH;

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] gray_pointer(
    input logic                  lap,
    input logic [INDEX_BITS-1:0] index
  );
    logic [POINTER_BITS-1:0] position;

    position = POINTER_BITS'(index) + POINTER_BITS'(GRAY_OFFSET) + (lap ? POINTER_BITS'(DEPTH) : '0);
    return position ^ (position >> 1);
  endfunction

  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   write_index_next;
  logic                    write_lap;
  logic                    write_lap_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_full_gray;
  logic                    write_full;
  logic                    write_accept;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   read_index_next;
  logic                    read_lap;
  logic                    read_lap_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [WIDTH-1:0]        entry_word [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Full when the read pointer lags by exactly DEPTH
  assign write_full    = (read_gray_sync == write_full_gray);
  assign write_accept  = write_valid && !write_full && write_rst_n;
  assign write_dropped = write_valid && write_full && write_rst_n;

  assign write_index_next = (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
  assign write_lap_next   = (write_index == LAST_INDEX) ? !write_lap : write_lap;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_index     <= '0;
      write_lap       <= 1'b0;
      write_gray      <= gray_pointer(1'b0, '0);
      write_full_gray <= gray_pointer(1'b1, '0);
    end else if (write_accept) begin
      write_index     <= write_index_next;
      write_lap       <= write_lap_next;
      write_gray      <= gray_pointer(write_lap_next, write_index_next);
      write_full_gray <= gray_pointer(!write_lap_next, write_index_next);
    end
  end

  ilv_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // Entries, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ilv_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_accept && (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_word[entry] = data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  ilv_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign read_valid = (write_gray_sync != read_gray);

  // Head select
  // Entries are read straight from the write clock's flops. An entry is only
  // selected once its pointer has crossed, which the crossing's maximum delay
  // of one clk_core period relies on.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entry_word[entry] & {WIDTH{read_index == INDEX_BITS'(entry)}});
    end
  end

  assign read_index_next = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  assign read_lap_next   = (read_index == LAST_INDEX) ? !read_lap : read_lap;

  // read_take arrives late in the cycle and drives only this enable
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_index <= '0;
      read_lap   <= 1'b0;
      read_gray  <= gray_pointer(1'b0, '0);
    end else if (read_take) begin
      read_index <= read_index_next;
      read_lap   <= read_lap_next;
      read_gray  <= gray_pointer(read_lap_next, read_index_next);
    end
  end

endmodule
