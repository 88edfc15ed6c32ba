// ----------------------------------------------------------------------------
// ilv_sram_pair_tb.sv : two-half bank wrapper against the 256x128 wrapper
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_sram_pair_tb;

  localparam realtime PERIOD        = 1.0;
  localparam realtime INPUT_DELAY   = 0.2;
  localparam int      WORDS         = 256;
  localparam int      BITS          = 128;
  localparam int      RANDOM_CYCLES = 40000;
  localparam int      MAX_REPORTS   = 20;

  // ==========================================================================
  // Designs under test
  // ==========================================================================
  logic           clk     = 1'b0;
  logic           ce      = 1'b0;
  logic           we      = 1'b0;
  logic [7:0]     addr    = '0;
  logic [127:0]   wd      = '0;
  logic [127:0]   rd_single;
  logic [127:0]   rd_pair;

  ilv_sram_256x128 u_single (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd_single)
  );

  ilv_sram_2x256x64 u_pair (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd_pair)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Expected memory and counts
  // ==========================================================================
  logic [127:0]   expected_word [WORDS];
  bit             written       [WORDS];
  bit             read_back     [WORDS];
  logic [127:0]   expected_rd   = 'x;
  bit             expected_known = 1'b0;

  typedef enum int {IDLE, WRITE, READ} operation_t;
  operation_t     last_operation = IDLE;
  operation_t     this_operation = IDLE;

  int             writes          = 0;
  int             reads           = 0;
  int             idle_cycles     = 0;
  int             idle_with_write = 0;
  int             back_to_back    = 0;
  int             read_after_write = 0;
  int             compares        = 0;
  int             data_checks     = 0;
  int             mismatches      = 0;
  int             errors          = 0;
  longint         cycle           = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string halves(logic [127:0] left, logic [127:0] right);
    string text = "";
    if (left[63:0] !== right[63:0])
      text = "bits 63:0";
    if (left[127:64] !== right[127:64])
      text = text == "" ? "bits 127:64" : {text, " and 127:64"};
    return text;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A bench-owned xorshift generator, so that a seed gives the same sequence
  // in every simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit [127:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Cycle drivers
  // ==========================================================================
  // Inputs change INPUT_DELAY after the edge, and the read data of an edge is
  // judged just before the next inputs are driven. Reads and idle cycles
  // carry random write data, so a write enable or chip enable that a half
  // takes wrongly stores that data.
  task automatic cycle_end();
    @(posedge clk);

    // What the edge must do
    if (ce) begin
      expected_rd    = written[addr] ? expected_word[addr] : 'x;
      expected_known = written[addr];
      if (we) begin
        expected_word[addr] = wd;
        written[addr]       = 1'b1;
      end else if (written[addr]) begin
        read_back[addr] = 1'b1;
      end
    end else begin
      expected_rd    = 'x;
      expected_known = 1'b0;
    end

    #(INPUT_DELAY);
    judge();
    last_operation = this_operation;
  endtask

  task automatic write_word(bit [7:0] address, bit [127:0] data);
    this_operation = WRITE;
    ce   = 1'b1;
    we   = 1'b1;
    addr = address;
    wd   = data;
    writes++;
    if (last_operation == WRITE)
      back_to_back++;
    cycle_end();
  endtask

  task automatic read_word(bit [7:0] address);
    this_operation = READ;
    ce   = 1'b1;
    we   = 1'b0;
    addr = address;
    wd   = random_word();
    reads++;
    if (last_operation == WRITE)
      read_after_write++;
    cycle_end();
  endtask

  // The write enable is mostly high while the chip enable is low. With an
  // address given, it is high on that address.
  task automatic idle(int address = -1);
    this_operation = IDLE;
    ce   = 1'b0;
    we   = address >= 0 || random_below(4) != 0;
    addr = address >= 0 ? address : random_below(WORDS);
    wd   = random_word();
    idle_cycles++;
    if (we)
      idle_with_write++;
    cycle_end();
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Every cycle the two wrappers must agree in all four states, the X after
  // a cycle without chip enable included. Where the word is known, both must
  // also show the expected word.
  task automatic judge();
    cycle++;
    compares++;
    if (rd_pair !== rd_single) begin
      mismatches++;
      fail($sformatf("cycle %0d, address %0d after %s: two-half wrapper %h, 256x128 wrapper %h (%s differ)",
                     cycle, addr, last_name(), rd_pair, rd_single, halves(rd_pair, rd_single)));
    end
    if (expected_known) begin
      data_checks++;
      if (rd_pair !== expected_rd)
        fail($sformatf("cycle %0d, address %0d: two-half wrapper read %h, expected %h (%s differ)",
                       cycle, addr, rd_pair, expected_rd, halves(rd_pair, expected_rd)));
      if (rd_single !== expected_rd)
        fail($sformatf("cycle %0d, address %0d: 256x128 wrapper read %h, expected %h",
                       cycle, addr, rd_single, expected_rd));
    end
  endtask

  function automatic string last_name();
    case (this_operation)
      WRITE:   return "a write";
      READ:    return "a read";
      default: return "an idle cycle";
    endcase
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int unsigned seed;
  int          length;
  bit [7:0]    address;
  bit [127:0]  pattern;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = {32'h9E37_79B9, seed} ^ 64'h5851_F42D_4C95_7F2D;
    else
      seed = 0;
    for (int word = 0; word < WORDS; word++)
      written[word] = 1'b0;

    repeat (3) idle();

    // Walking ones, then walking zeros. Pass k sets bit (a + k) mod 128 of
    // address a, so every address sees every bit.
    for (int inverted = 0; inverted < 2; inverted++)
      for (int pass = 0; pass < BITS; pass++) begin
        for (int word = 0; word < WORDS; word++) begin
          pattern = 128'd1 << ((word + pass) % BITS);
          write_word(word, inverted ? ~pattern : pattern);
        end
        for (int word = 0; word < WORDS; word++)
          read_word(word);
      end

    // Reads between writes
    for (int word = 0; word < WORDS; word++) begin
      write_word(word, random_word());
      read_word(word);
      write_word(WORDS - 1 - word, random_word());
      read_word(random_below(WORDS));
    end

    // Idle cycles with the chip enable low and the write enable high on the
    // address about to be read
    for (int word = 0; word < WORDS; word++) begin
      length = 1 + random_below(3);
      repeat (length) idle(word);
      read_word(word);
    end

    // Random mix
    for (int step = 0; step < RANDOM_CYCLES; ) begin
      case (random_below(8))
        0, 1: begin
          write_word(random_below(WORDS), random_word());
          step++;
        end
        2, 3: begin
          read_word(random_below(WORDS));
          step++;
        end
        4: begin
          length = 1 + random_below(3);
          repeat (length) idle();
          step += length;
        end
        5: begin
          length = 2 + random_below(7);
          repeat (length) write_word(random_below(WORDS), random_word());
          step += length;
        end
        6: begin
          address = random_below(WORDS);
          write_word(address, random_word());
          read_word(address);
          step += 2;
        end
        default: begin
          length = 2 + random_below(7);
          repeat (length) read_word(random_below(WORDS));
          step += length;
        end
      endcase
    end

    // Every word read back once more
    for (int word = 0; word < WORDS; word++)
      read_word(word);
    idle();

    report();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  // The run counts only if it reached every address and every kind of cycle
  task automatic report();
    int addresses = 0;
    for (int word = 0; word < WORDS; word++)
      if (written[word] && read_back[word])
        addresses++;
    if (addresses != WORDS)
      fail($sformatf("%0d of %0d addresses written and read back", addresses, WORDS));
    if (back_to_back == 0 || read_after_write == 0 || idle_with_write == 0)
      fail("a kind of cycle was never reached");

    $display("sram pair: seed %0d, %0d addresses, %0d writes (%0d back to back), %0d reads (%0d after a write), %0d idle cycles (%0d with write enable), %0d compares, %0d data checks, %0d mismatches",
             seed, addresses, writes, back_to_back, reads, read_after_write, idle_cycles, idle_with_write,
             compares, data_checks, mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
