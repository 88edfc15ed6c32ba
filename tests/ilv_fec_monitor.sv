// ----------------------------------------------------------------------------
// ilv_fec_monitor.sv : fec_* setup and hold at the decoder's clock
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Bound to ilv_tb in the timed netlist runs. The decoder's clock edge is
// placed +fec_reference_ps after the clk_core edge at the top's pin, because
// the fec budgets count from the mean clk_core arrival at the port registers
// and not from the pin. The figure is the arrival from which sign-off timed
// those budgets, at the register nearest the mean.
module ilv_fec_monitor;

  localparam realtime SETUP       = 0.500;
  localparam realtime HOLD        = 0.030;
  localparam int      MAX_REPORTS = 8;
  localparam int      PORTS       = 515;

  real     reference_ps   = -1.0;
  realtime reference      = 0.0;
  logic    decoder_clock  = 1'b0;
  realtime reference_edge = -1.0;

  int      edges             = 0;
  int      changed_cycles    = 0;
  int      setup_violations  = 0;
  int      hold_violations   = 0;
  bit      changed           = 1'b0;
  bit      late              = 1'b0;
  realtime setup_worst       = 1.0e9;
  realtime hold_worst        = 1.0e9;
  realtime setup_worst_time  = 0.0;
  realtime hold_worst_time   = 0.0;
  string   setup_worst_port  = "";
  string   hold_worst_port   = "";

  logic [PORTS-1:0] previous;
  wire  [PORTS-1:0] ports = {ilv_tb.fec_valid, ilv_tb.fec_first, ilv_tb.fec_last, ilv_tb.fec_data};

  wire active = ilv_tb.checking && !ilv_tb.core_in_reset;

  initial begin
    if ($value$plusargs("fec_reference_ps=%f", reference_ps) && reference_ps >= 0.0)
      reference = reference_ps / 1000.0;
    previous = ports;
  end

  // Port name of the first bit that differs from its previous value
  function automatic string changed_port(logic [PORTS-1:0] current, logic [PORTS-1:0] last_value);
    for (int bit_index = 0; bit_index < PORTS; bit_index++)
      if (current[bit_index] !== last_value[bit_index])
        case (bit_index)
          PORTS - 1: return "fec_valid";
          PORTS - 2: return "fec_first";
          PORTS - 3: return "fec_last";
          default:   return $sformatf("fec_data[%0d]", bit_index);
        endcase
    return "none";
  endfunction

  // Decoder clock
  always @(posedge ilv_tb.clk_core)
    if (reference_ps >= 0.0)
      decoder_clock <= #(reference) 1'b1;

  always @(negedge ilv_tb.clk_core)
    if (reference_ps >= 0.0)
      decoder_clock <= #(reference) 1'b0;

  always @(posedge decoder_clock) begin
    if (active)
      edges++;
    reference_edge = $realtime;
    changed        = 1'b0;
    late           = 1'b0;
  end

  // Each change is held against the reference edge before it and the one
  // after it, one period later
  always @(ports) begin
    realtime offset;
    realtime setup_margin;
    realtime hold_margin;
    string   port;
    if (active && reference_edge >= 0.0) begin
      offset       = $realtime - reference_edge;
      setup_margin = ilv_tb.core_period - SETUP - offset;
      hold_margin  = offset - HOLD;
      port         = "";

      if (!changed) begin
        changed = 1'b1;
        changed_cycles++;
        if (hold_margin < hold_worst) begin
          port            = changed_port(ports, previous);
          hold_worst      = hold_margin;
          hold_worst_time = $realtime;
          hold_worst_port = port;
        end
        if (hold_margin < 0.0) begin
          hold_violations++;
          if (hold_violations <= MAX_REPORTS) begin
            if (port == "")
              port = changed_port(ports, previous);
            $display("[%0.3f ns] fec monitor: hold violation, %s changed %0.0f ps after the reference edge",
                     $realtime, port, offset * 1000.0);
          end
        end
      end

      if (setup_margin < setup_worst) begin
        if (port == "")
          port = changed_port(ports, previous);
        setup_worst      = setup_margin;
        setup_worst_time = $realtime;
        setup_worst_port = port;
      end
      if (setup_margin < 0.0 && !late) begin
        late = 1'b1;
        setup_violations++;
        if (setup_violations <= MAX_REPORTS) begin
          if (port == "")
            port = changed_port(ports, previous);
          $display("[%0.3f ns] fec monitor: setup violation, %s changed %0.0f ps before the next reference edge",
                   $realtime, port, (ilv_tb.core_period - offset) * 1000.0);
        end
      end
    end
    previous = ports;
  end

  // Summary and verdict
  final begin
    if (reference_ps < 0.0)
      $display("fec monitor: FAIL no +fec_reference_ps given");
    else if (edges == 0 || changed_cycles == 0)
      $display("fec monitor: FAIL %0d reference edges checked, %0d with fec_* changes", edges, changed_cycles);
    else begin
      $display("fec monitor: reference %0.3f ps after clk_core at the pin, %0d edges checked, %0d cycles with fec_* changes",
               reference_ps, edges, changed_cycles);
      $display("fec monitor: worst setup margin %0.0f ps (%s at %0.3f ns), worst hold margin %0.0f ps (%s at %0.3f ns)",
               setup_worst * 1000.0, setup_worst_port, setup_worst_time,
               hold_worst * 1000.0, hold_worst_port, hold_worst_time);
      $display("fec monitor: %s, %0d edges with setup and %0d with hold violations",
               setup_violations + hold_violations == 0 ? "PASS" : "FAIL", setup_violations, hold_violations);
    end
  end

endmodule

bind ilv_tb ilv_fec_monitor u_fec_monitor ();
