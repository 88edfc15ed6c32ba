// ----------------------------------------------------------------------------
// ilv_regfile.sv : AXI4-Lite slave and control registers
// ----------------------------------------------------------------------------
module ilv_regfile (
  input  logic                 clk,
  input  logic                 rst_n,

  // AXI4-Lite slave
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic                 irq,

  // Lane configuration
  output logic [3:0]           lane_enable,
  output logic [3:0]           lane_clk_sel,
  output logic [3:0][1:0]      lane_format,
  output logic [3:0][7:0]      lane_scale,
  output logic [3:0][2:0]      lane_sat,
  output logic [3:0][31:0]     lane_marker,
  output logic [3:0][4:0]      lane_tolerance,
  output logic                 shuffle_identity,

  // Status, synchronized or from clk_core
  input  logic [3:0]           lane_locked,
  input  logic [3:0]           lane_overflow,
  input  logic [3:0]           lane_marker_miss,
  input  logic [1:0]           set_reading,
  input  logic [31:0]          frame_count,
  input  logic [15:0]          align_errors,
  input  logic [15:0]          incomplete_frames,
  input  logic                 frame_done_event,
  input  logic                 align_error_event,
  input  logic                 incomplete_event
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0]  ADDR_ID         = 10'h000;
  localparam logic [9:0]  ADDR_CTRL       = 10'h001;
  localparam logic [9:0]  ADDR_STATUS     = 10'h002;
  localparam logic [9:0]  ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0]  ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0]  ADDR_FRAMES     = 10'h008;
  localparam logic [9:0]  ADDR_ALIGN      = 10'h009;
  localparam logic [9:0]  ADDR_INCOMPLETE = 10'h00A;
  localparam logic [5:0]  LANE_BLOCK      = 6'h04;
  localparam logic [1:0]  LANE_CTRL       = 2'd0;
  localparam logic [1:0]  LANE_MARKER     = 2'd1;
  localparam logic [1:0]  LANE_STATUS     = 2'd2;

  localparam logic [31:0] ID_VALUE        = 32'h494C_5601;
  localparam logic [31:0] MARKER_RESET    = 32'hB2E1_4D3C;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    result = old_value;
    for (int index = 0; index < 4; index++) begin
      if (strobe[index]) begin
        result[8 * index +: 8] = data[8 * index +: 8];
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // Address and data are held until both have arrived, and the write lands
  // one cycle later, so a read accepted with them returns the old value.
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  assign s_axi_awready = rst_n & ~aw_held & ~s_axi_bvalid;
  assign s_axi_wready  = rst_n & ~w_held & ~s_axi_bvalid;
  assign s_axi_bresp   = 2'b00;
  assign write_now     = aw_held & w_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shuffle_identity <= 1'b0;
      irq_enable       <= 4'd0;
    end else if (write_now && write_strobe[0]) begin
      if (write_address == ADDR_CTRL) begin
        shuffle_identity <= write_data[0];
      end
      if (write_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  logic [3:0]        lane_selected;
  logic [3:0][31:0]  lane_ctrl_value;
  logic [3:0][31:0]  lane_ctrl_image;
  logic [3:0][31:0]  lane_marker_image;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_selected[lane]     = write_now
                              & (write_address[9:4] == LANE_BLOCK)
                              & (write_address[3:2] == 2'(lane));
      lane_ctrl_value[lane]   = {11'd0, lane_tolerance[lane], 1'b0, lane_sat[lane], lane_scale[lane],
                                 lane_format[lane], lane_clk_sel[lane], lane_enable[lane]};
      lane_ctrl_image[lane]   = merge(lane_ctrl_value[lane], write_data, write_strobe);
      lane_marker_image[lane] = merge(lane_marker[lane], write_data, write_strobe);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        lane_enable[lane]    <= 1'b0;
        lane_clk_sel[lane]   <= 1'b0;
        lane_format[lane]    <= 2'd2;
        lane_scale[lane]     <= 8'h20;
        lane_sat[lane]       <= 3'd7;
        lane_tolerance[lane] <= 5'd2;
        lane_marker[lane]    <= MARKER_RESET;
      end else if (lane_selected[lane] && write_address[1:0] == LANE_CTRL) begin
        lane_enable[lane]    <= lane_ctrl_image[lane][0];
        lane_clk_sel[lane]   <= lane_ctrl_image[lane][1];
        lane_format[lane]    <= lane_ctrl_image[lane][3:2];
        lane_scale[lane]     <= lane_ctrl_image[lane][11:4];
        lane_sat[lane]       <= lane_ctrl_image[lane][14:12];
        lane_tolerance[lane] <= lane_ctrl_image[lane][20:16];
      end else if (lane_selected[lane] && write_address[1:0] == LANE_MARKER) begin
        lane_marker[lane]    <= lane_marker_image[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  // An event sets its status bit even in the cycle that software clears it.
  // Overflow rises count only on enabled lanes, whose flags were cleared by
  // the disable, so that flags left over from power-up raise no interrupt.
  logic [3:0] overflow_seen;
  logic       overflow_event;
  logic [3:0] irq_event;
  logic [3:0] irq_clear;

  assign overflow_event = |(lane_overflow & ~overflow_seen & lane_enable);
  assign irq_event      = {overflow_event, incomplete_event, align_error_event, frame_done_event};
  assign irq_clear = (write_now && write_address == ADDR_IRQ_STATUS)
                   ? write_data[3:0] & {4{write_strobe[0]}}
                   : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 4'd0;
      irq_status    <= 4'd0;
      irq           <= 1'b0;
    end else begin
      overflow_seen <= lane_overflow;
      irq_status    <= (irq_status & ~irq_clear) | irq_event;
      irq           <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        ar_held;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic [1:0]  lane_index;

  assign s_axi_arready = rst_n & ~ar_held & ~s_axi_rvalid;
  assign s_axi_rresp   = 2'b00;
  assign lane_index    = read_address[3:2];

  always_comb begin
    read_value = 32'd0;
    if (read_address[9:4] == LANE_BLOCK) begin
      case (read_address[1:0])
        LANE_CTRL:   read_value = lane_ctrl_value[lane_index];
        LANE_MARKER: read_value = lane_marker[lane_index];
        LANE_STATUS: read_value = {29'd0, lane_marker_miss[lane_index], lane_overflow[lane_index], lane_locked[lane_index]};
        default:     read_value = 32'd0;
      endcase
    end else begin
      case (read_address)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_CTRL:       read_value = {31'd0, shuffle_identity};
        ADDR_STATUS:     read_value = {18'd0, set_reading, lane_marker_miss, lane_overflow, lane_locked};
        ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
        ADDR_FRAMES:     read_value = frame_count;
        ADDR_ALIGN:      read_value = {16'd0, align_errors};
        ADDR_INCOMPLETE: read_value = {16'd0, incomplete_frames};
        default:         read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held      <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
    end else begin
      ar_held <= s_axi_arvalid & s_axi_arready;
      if (ar_held) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

endmodule
