// ----------------------------------------------------------------------------
// ilv_event_counters_tb.sv : event counters at their limits, frozen and cleared
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_event_counters_tb;

  localparam realtime PERIOD       = 1.0;
  localparam realtime INPUT_DELAY  = 0.2;
  localparam int      RANDOM_CYCLES = 6000;
  localparam int      MAX_REPORTS  = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        frame_done  = 1'b0;
  logic        align_error = 1'b0;
  logic        incomplete  = 1'b0;
  logic        clear       = 1'b0;
  logic        freeze      = 1'b0;
  logic [31:0] frame_count;
  logic [15:0] align_errors;
  logic [15:0] incomplete_frames;
  logic        frame_done_event;
  logic        align_error_event;
  logic        incomplete_event;

  ilv_event_counters dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_done        (frame_done),
    .align_error       (align_error),
    .incomplete        (incomplete),
    .clear             (clear),
    .freeze            (freeze),
    .frame_count       (frame_count),
    .align_errors      (align_errors),
    .incomplete_frames (incomplete_frames),
    .frame_done_event  (frame_done_event),
    .align_error_event (align_error_event),
    .incomplete_event  (incomplete_event)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  // The freeze and the clear change only at even cycles, as the clk_cfg
  // register file drives them, and the clear lasts two cycles.
  longint      cycle            = 0;
  bit [31:0]   model_frames     = '0;
  bit [15:0]   model_align      = '0;
  bit [15:0]   model_incomplete = '0;
  bit [2:0]    model_pulse      = '0;
  bit [2:0]    model_delayed    = '0;
  bit [2:0]    model_held       = '0;
  int          errors           = 0;

  // Situations that the run must reach, each counted where it happens
  typedef enum int {
    FROZEN_AT_CARRY, COUNTED_AT_CARRY, FROZEN_SATURATED, COUNTED_SATURATED,
    CLEAR_WHILE_FROZEN, EVENT_IN_CLEAR, EVENT_AS_FREEZE_RISES, EVENT_AS_FREEZE_FALLS,
    CLEAR_AT_CARRY, SITUATIONS
  } situation_t;

  int          reached [SITUATIONS];
  bit          freeze_before = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit [15:0] saturating(bit [15:0] count);
    return count == 16'hFFFF ? count : count + 16'd1;
  endfunction

  always @(posedge clk) begin
    bit [2:0] pulse;
    pulse = {incomplete, align_error, frame_done};

    if (rst_n && freeze && frame_done && model_frames == 32'h0000_FFFF && !clear)
      reached[FROZEN_AT_CARRY]++;
    if (rst_n && !freeze && frame_done && model_frames == 32'h0000_FFFF && !clear)
      reached[COUNTED_AT_CARRY]++;
    if (rst_n && freeze && (align_error || incomplete) && (model_align == 16'hFFFF || model_incomplete == 16'hFFFF))
      reached[FROZEN_SATURATED]++;
    if (rst_n && !freeze && !clear && align_error && model_align == 16'hFFFF)
      reached[COUNTED_SATURATED]++;
    if (rst_n && freeze && clear && (model_frames != 0 || model_align != 0 || model_incomplete != 0))
      reached[CLEAR_WHILE_FROZEN]++;
    if (rst_n && clear && pulse != 0)
      reached[EVENT_IN_CLEAR]++;
    if (rst_n && freeze && !freeze_before && pulse != 0)
      reached[EVENT_AS_FREEZE_RISES]++;
    if (rst_n && !freeze && freeze_before && pulse != 0)
      reached[EVENT_AS_FREEZE_FALLS]++;
    if (rst_n && clear && model_frames[15:0] == 16'hFFFF)
      reached[CLEAR_AT_CARRY]++;
    freeze_before = freeze;

    if (!rst_n || clear) begin
      model_frames     = '0;
      model_align      = '0;
      model_incomplete = '0;
    end else if (!freeze) begin
      if (frame_done)
        model_frames = model_frames + 32'd1;
      if (align_error)
        model_align = saturating(model_align);
      if (incomplete)
        model_incomplete = saturating(model_incomplete);
    end
    if (!rst_n) begin
      model_delayed = '0;
      model_held    = '0;
    end else begin
      model_held    = pulse | model_delayed;
      model_delayed = pulse;
    end
    cycle++;
  end

  always @(negedge clk)
    if (cycle > 2) begin
      if (frame_count !== model_frames || align_errors !== model_align || incomplete_frames !== model_incomplete)
        fail($sformatf("cycle %0d: counts 0x%08h 0x%04h 0x%04h, model 0x%08h 0x%04h 0x%04h (freeze %b, clear %b)",
                       cycle, frame_count, align_errors, incomplete_frames,
                       model_frames, model_align, model_incomplete, freeze, clear));
      if ({incomplete_event, align_error_event, frame_done_event} !== model_held)
        fail($sformatf("cycle %0d: interrupt events %b, model %b (freeze %b)", cycle,
                       {incomplete_event, align_error_event, frame_done_event}, model_held, freeze));
    end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  bit [2:0] last_events = '0;

  // One cycle with the given events, of which those that came in the cycle
  // before are dropped, since events of one kind are never consecutive
  task automatic step(bit [2:0] events, bit freeze_value, bit clear_value);
    events = events & ~last_events;
    #(INPUT_DELAY);
    {incomplete, align_error, frame_done} = events;
    freeze = freeze_value;
    clear  = clear_value;
    last_events = events;
    @(posedge clk);
  endtask

  // Even cycles, so that a freeze or clear change falls where clk_cfg would
  // place it
  task automatic align_to_even();
    if (cycle % 2 == 1)
      step(3'b000, freeze, 1'b0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step(3'b000, freeze, 1'b0);
  endtask

  task automatic clear_pulse(bit [2:0] events = 3'b000);
    align_to_even();
    step(events, freeze, 1'b1);
    step(events, freeze, 1'b1);
  endtask

  task automatic set_freeze(bit value, bit [2:0] events = 3'b000);
    align_to_even();
    step(events, value, 1'b0);
  endtask

  // Unfrozen events of the selected kinds, one every other cycle, until
  // each selected count has reached its target
  task automatic count_up(bit [31:0] frames_target, bit [15:0] align_target, bit [15:0] incomplete_target);
    set_freeze(1'b0);
    while (model_frames < frames_target || model_align < align_target || model_incomplete < incomplete_target) begin
      step({model_incomplete < incomplete_target, model_align < align_target, model_frames < frames_target},
           1'b0, 1'b0);
      step(3'b000, 1'b0, 1'b0);
    end
    idle(2);
  endtask

  // Events of every kind at random, with the freeze and the clear changing
  // at even cycles
  task automatic random_traffic(int cycles, int freeze_per_mille, int clear_per_mille);
    for (int count = 0; count < cycles; count++) begin
      bit [2:0] events;
      bit       freeze_value;
      bit       clear_value;
      events = 3'($urandom_range(0, 7));
      freeze_value = freeze;
      clear_value  = clear;
      if (cycle % 2 == 0) begin
        if ($urandom_range(0, 999) < freeze_per_mille)
          freeze_value = !freeze;
        clear_value = $urandom_range(0, 999) < clear_per_mille;
      end
      step(events, freeze_value, clear_value);
    end
    if (clear && cycle % 2 == 1)
      step(3'b000, freeze, 1'b1);
    idle(2);
  endtask

  task automatic expect_counts(bit [31:0] frames, bit [15:0] align, bit [15:0] incomplete, string what);
    #(INPUT_DELAY);
    if (frame_count !== frames || align_errors !== align || incomplete_frames !== incomplete)
      fail($sformatf("%s: counts 0x%08h 0x%04h 0x%04h, expected 0x%08h 0x%04h 0x%04h", what,
                     frame_count, align_errors, incomplete_frames, frames, align, incomplete));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $display("run event_counters");
    void'($urandom(32'h5EED_0F3C));
    repeat (3) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    @(posedge clk);

    // FRAME_COUNT one below its low-half carry, the error counts one below
    // saturation
    count_up(32'h0000_FFFE, 16'hFFFE, 16'hFFFE);
    expect_counts(32'h0000_FFFE, 16'hFFFE, 16'hFFFE, "after counting up");
    $display("counts reached 0x%08h 0x%04h 0x%04h at cycle %0d", frame_count, align_errors, incomplete_frames, cycle);

    // Carry and saturation while frozen, then counted
    count_up(32'h0000_FFFF, 16'hFFFF, 16'hFFFF);
    set_freeze(1'b1);
    step(3'b111, 1'b1, 1'b0);
    idle(3);
    expect_counts(32'h0000_FFFF, 16'hFFFF, 16'hFFFF, "frozen at the carry and saturated");
    set_freeze(1'b0);
    step(3'b111, 1'b0, 1'b0);
    idle(3);
    expect_counts(32'h0001_0000, 16'hFFFF, 16'hFFFF, "counted across the carry and saturated");

    // Clear while frozen at the carry, and events in and after the clear
    clear_pulse();
    count_up(32'h0000_FFFF, 16'hFFFF, 16'hFFFF);
    set_freeze(1'b1);
    clear_pulse(3'b111);
    step(3'b000, 1'b1, 1'b0);
    step(3'b111, 1'b1, 1'b0);
    idle(2);
    expect_counts(32'h0, 16'h0, 16'h0, "cleared while frozen at the carry");
    set_freeze(1'b0, 3'b111);
    idle(2);
    expect_counts(32'h1, 16'h1, 16'h1, "counted from 0 after a clear while frozen");

    // Clear at the carry with the freeze off, then the first events after it
    count_up(32'h0000_FFFF, 16'hFFFF, 16'hFFFF);
    clear_pulse(3'b101);
    step(3'b111, 1'b0, 1'b0);
    idle(2);
    expect_counts(32'h1, 16'h1, 16'h1, "counted from 0 after a clear at the carry");

    // Random traffic across the carry and at saturation, with the freeze
    // going on and off and a rare clear
    clear_pulse();
    count_up(32'h0000_FFF0, 16'hFFF8, 16'hFFF8);
    random_traffic(RANDOM_CYCLES, 150, 0);
    count_up(32'h0000_FFF8, 16'hFFFC, 16'hFFFC);
    random_traffic(RANDOM_CYCLES, 100, 3);

    for (situation_t situation = situation.first(); situation != SITUATIONS; situation = situation.next()) begin
      $display("reached %s %0d times", situation.name(), reached[situation]);
      if (reached[situation] == 0)
        fail($sformatf("situation %s never reached", situation.name()));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
