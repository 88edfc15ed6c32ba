// ----------------------------------------------------------------------------
// ilv_tb.sv : self-checking testbench of ilv_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ilv_tb;

  import ilv_model_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam realtime HB_HIGH      = 0.555;
  localparam realtime HB_LOW       = 0.556;
  localparam realtime HB_PERIOD    = HB_HIGH + HB_LOW;
  localparam realtime LB_HIGH      = 0.666;
  localparam realtime LB_LOW       = 0.667;
  localparam realtime LB_PERIOD    = LB_HIGH + LB_LOW;
  localparam realtime SCAN_HALF    = 5.0;
  localparam realtime DM_DELAY     = 0.200;
  localparam realtime AXI_DELAY    = 0.300;
  localparam realtime RESET_DELAY  = 0.250;

  // Frame start bound, seen from the ports: the beat that completes a frame is
  // in its FIFO within the model's ready_cycles lane cycles, at R0 within
  // CROSSING_CYCLES, written in one more, and fec_valid must then rise within
  // the 6-cycle swap budget. It is looser than the swap itself.
  localparam int CROSSING_CYCLES = 5;
  localparam int WRITE_CYCLES    = 1;
  localparam int SWAP_CYCLES     = 6;
  localparam int AXI_TIMEOUT     = 64;
  localparam int MAX_REPORTS     = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  realtime     core_period = 1.0;
  logic        clk_core    = 1'b0;
  logic        clk_hb      = 1'b0;
  logic        clk_lb      = 1'b0;
  logic        scan_clk    = 1'b0;
  bit          lb_running  = 1'b1;
  longint      domain_edges [2] = '{0, 0};
  longint      core_cycle  = 0;

  // Resets fall after time 0, so that every asynchronous reset sees an edge
  logic        core_rst_n  = 1'b1;
  logic        cfg_rst_n   = 1'b1;
  logic [3:0]  lane_rst_n  = 4'hF;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  initial begin
    #0.137;
    forever begin
      domain_edges[0]++;
      clk_hb = 1'b1;
      #(HB_HIGH);
      clk_hb = 1'b0;
      #(HB_LOW);
    end
  end

  initial begin
    #0.291;
    forever begin
      if (lb_running) begin
        domain_edges[1]++;
        clk_lb = 1'b1;
      end
      #(LB_HIGH);
      clk_lb = 1'b0;
      #(LB_LOW);
    end
  end

  initial
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         dm_valid [LANES];
  logic [5:0]   dm_count [LANES];
  logic [191:0] dm_data  [LANES];

  logic         fec_valid;
  logic         fec_first;
  logic         fec_last;
  logic [511:0] fec_data;

  logic [11:0]  axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_bready  = 1'b0;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready  = 1'b0;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         cfg_clk_o;
  logic         cfg_irq;
  logic [19:0]  scan_out;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      dm_valid[lane] = 1'b0;
      dm_count[lane] = '0;
      dm_data[lane]  = '0;
    end

  ilv_top dut (
    .dm0_valid     (dm_valid[0]),
    .dm0_count     (dm_count[0]),
    .dm0_data      (dm_data[0]),
    .dm1_valid     (dm_valid[1]),
    .dm1_count     (dm_count[1]),
    .dm1_data      (dm_data[1]),
    .dm2_valid     (dm_valid[2]),
    .dm2_count     (dm_count[2]),
    .dm2_data      (dm_data[2]),
    .dm3_valid     (dm_valid[3]),
    .dm3_count     (dm_count[3]),
    .dm3_data      (dm_data[3]),
    .clk_hb        (clk_hb),
    .clk_lb        (clk_lb),
    .lane_rst_n    (lane_rst_n),
    .fec_valid     (fec_valid),
    .fec_first     (fec_first),
    .fec_last      (fec_last),
    .fec_data      (fec_data),
    .s_axi_awaddr  (axi_awaddr),
    .s_axi_awvalid (axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (axi_wdata),
    .s_axi_wstrb   (axi_wstrb),
    .s_axi_wvalid  (axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (axi_bready),
    .s_axi_araddr  (axi_araddr),
    .s_axi_arvalid (axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (axi_rready),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_o     (cfg_clk_o),
    .cfg_irq       (cfg_irq),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Result reporting
  // ==========================================================================
  string test_name = "workload";
  int    errors    = 0;
  bit    checking  = 1'b0;
  bit    verbose   = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  lane_model    lanes [LANES];
  frame_model   frames;
  lane_config_t lane_config [LANES];
  bit           lane_select [LANES];
  bit           lane_enable [LANES];
  bit           shuffle_identity = 1'b0;
  bit [3:0]     irq_enable       = '0;
  bit [3:0]     irq_expected     = '0;
  bit           core_in_reset    = 1'b1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane]       = new(lane);
      lane_config[lane] = default_lane_config();
      lane_select[lane] = 1'b0;
      lane_enable[lane] = 1'b0;
    end
    frames = new(1.0);
  end

  always @(posedge clk_core)
    if (frames != null)
      frames.step($realtime);

  // ==========================================================================
  // Demapper streams
  // ==========================================================================
  // Both lane clock domains play the same sequence of frames. A lane takes its
  // domain's position less its own lag. Idle beats are added before a marker
  // until the lag reaches its target, which is how skew is set.
  typedef enum int {PROFILE_FULL, PROFILE_PARTIAL} profile_t;

  profile_t    stream_profile = PROFILE_FULL;
  int unsigned stream_seed    = 32'h1F2E_3D4C;
  bit          streams_running = 1'b0;
  longint      stream_origin [2] = '{0, 0};
  int          stream_count [$];
  int          stream_frame [$];
  int          stream_index [$];
  int          frame_start [$];

  bit          lane_domain     [LANES] = '{0, 0, 0, 0};
  int          lane_lag        [LANES] = '{0, 0, 0, 0};
  int          lane_lag_target [LANES] = '{0, 0, 0, 0};
  bit          lane_blank      [LANES] = '{0, 0, 0, 0};
  realtime     lane_hold_until [LANES] = '{0.0, 0.0, 0.0, 0.0};
  int          lane_frame_now  [LANES] = '{-1, -1, -1, -1};
  int          lane_index_now  [LANES] = '{0, 0, 0, 0};

  int          marker_flips [int];
  bit          marker_small [int];
  int          false_marker [int];
  int          decoy_start [int];
  int          far_decoy [int];

  function automatic int unsigned mix(int unsigned value, int unsigned salt);
    int unsigned x;
    x = value ^ (salt * 32'h9E37_79B9);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned hash4(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return mix(mix(mix(mix(stream_seed, a), b), c), d);
  endfunction

  function automatic int event_key(int lane, int frame);
    return frame * 8 + lane;
  endfunction

  function automatic void add_frame();
    int frame;
    int remaining;
    int beat;
    frame = frame_start.size();
    frame_start.push_back(stream_count.size());
    stream_count.push_back(BEAT_LLRS);
    stream_frame.push_back(frame);
    stream_index.push_back(0);
    remaining = FRAME_LLRS;
    beat = 1;
    while (remaining > 0) begin
      int unsigned roll;
      int count;
      roll = hash4(32'hF0, frame, beat, 0);
      count = BEAT_LLRS;
      if (stream_profile == PROFILE_PARTIAL) begin
        if (roll % 16 == 0)
          count = -1;
        else if (roll % 16 < 5)
          count = (roll >> 8) % (BEAT_LLRS + 1);
      end
      if (count >= 0) begin
        if (count >= remaining && count < BEAT_LLRS && (roll >> 20) % 2 == 1)
          count = remaining + (BEAT_LLRS - remaining) / 2;
        if (count >= remaining)
          remaining = 0;
        else
          remaining -= count;
      end
      stream_count.push_back(count);
      stream_frame.push_back(frame);
      stream_index.push_back(beat);
      beat++;
    end
    if (stream_profile == PROFILE_PARTIAL && hash4(32'hF1, frame, 0, 0) % 2 == 1) begin
      stream_count.push_back(-1);
      stream_frame.push_back(frame);
      stream_index.push_back(beat);
    end
  endfunction

  function automatic void ensure_stream(int position);
    while (stream_count.size() <= position)
      add_frame();
  endfunction

  function automatic void put_llr(ref bit [191:0] data, input int index, input int width, input int value);
    for (int b = 0; b < width; b++)
      data[index * width + b] = value[b];
  endfunction

  function automatic void make_beat(int lane, int frame, int index, int count,
                                    output bit valid, output bit [5:0] beat_count,
                                    output bit [191:0] data);
    int width;
    int key;
    int range;
    lane_config_t settings;
    settings = lanes[lane].enabled ? lanes[lane].settings : lane_config[lane];
    width = llr_width(settings.format);
    range = 1 << width;
    key = event_key(lane, frame);
    for (int w = 0; w < 6; w++)
      data[32 * w +: 32] = hash4(lane, frame, index, 100 + w);

    if (count < 0) begin
      valid      = 1'b0;
      beat_count = 6'(hash4(lane, frame, index, 99));
      return;
    end
    valid      = 1'b1;
    beat_count = 6'(count);
    if (count == BEAT_LLRS && stream_profile == PROFILE_PARTIAL && hash4(lane, frame, index, 98) % 4 == 0)
      beat_count = 6'(BEAT_LLRS + hash4(lane, frame, index, 97) % 32);

    for (int k = 0; k < count; k++)
      put_llr(data, k, width, int'(hash4(lane, frame, index, k) % range));

    // Marker beat, false markers and decoys take the lane's sign pattern.
    // Decoy d of a run of BEAT_LLRS flips sign d and tolerance others.
    if (index == 0 || (false_marker.exists(key) && false_marker[key] == index) ||
        (far_decoy.exists(key) && far_decoy[key] == index) ||
        (decoy_start.exists(key) && index >= decoy_start[key] && index < decoy_start[key] + BEAT_LLRS)) begin
      bit [31:0] signs;
      int flips;
      signs = settings.marker;
      flips = 0;
      if (index == 0 && marker_flips.exists(key))
        flips = marker_flips[key];
      if (index != 0 && decoy_start.exists(key) && index >= decoy_start[key]) begin
        signs[index - decoy_start[key]] = ~signs[index - decoy_start[key]];
        flips = int'(settings.tolerance);
      end

      // Far decoy: the lowest tolerance + 8 signs flipped, so that the
      // distance passes 8 while it is summed
      if (index != 0 && far_decoy.exists(key) && far_decoy[key] == index) begin
        signs = settings.marker ^ 32'((64'd1 << (int'(settings.tolerance) + 8)) - 1);
        flips = 0;
      end
      begin
        int flipped;
        int salt;
        flipped = 0;
        salt = 0;
        while (flipped < flips) begin
          int bit_index;
          bit_index = hash4(lane, frame, 77 + index, salt) % 32;
          salt++;
          if (signs[bit_index] != settings.marker[bit_index])
            continue;
          signs[bit_index] = ~signs[bit_index];
          flipped++;
        end
      end
      for (int k = 0; k < BEAT_LLRS; k++) begin
        int magnitude;
        magnitude = int'(hash4(lane, frame, index, 200 + k) % (range / 2));
        if (index == 0 && marker_small.exists(key) && marker_small[key])
          magnitude = 0;
        put_llr(data, k, width, signs[k] ? -magnitude - 1 : magnitude);
      end
    end
  endfunction

  task automatic drive_lane(int lane);
    forever begin
      realtime period;
      int      domain;
      int      position;
      int      frame;
      int      index;
      int      count;
      bit      valid;
      bit [5:0] beat_count;
      bit [191:0] data;

      domain = lane_domain[lane];
      if (domain == 1) begin
        @(posedge clk_lb);
        period = LB_PERIOD;
      end else begin
        @(posedge clk_hb);
        period = HB_PERIOD;
      end
      #(DM_DELAY);

      position = int'(domain_edges[domain] - stream_origin[domain]) - lane_lag[lane];
      count = -1;
      frame = -1;
      index = 0;
      if (streams_running && position >= 0) begin
        ensure_stream(position);
        frame = stream_frame[position];
        index = stream_index[position];
        count = stream_count[position];
        if (index == 0 && lane_lag[lane] < lane_lag_target[lane]) begin
          lane_lag[lane]++;
          count = -1;
        end
      end
      make_beat(lane, frame, index, count, valid, beat_count, data);
      if (lane_blank[lane])
        valid = 1'b0;

      dm_valid[lane] = valid;
      dm_count[lane] = beat_count;
      dm_data[lane]  = data;
      lane_frame_now[lane] = frame;
      lane_index_now[lane] = index;

      if (valid && $realtime - DM_DELAY + period > lane_hold_until[lane]) begin
        lanes[lane].take_beat(int'(beat_count), data, frame, $realtime - DM_DELAY + period, period);
        while (lanes[lane].rows.size() > 0)
          frames.push_row(lanes[lane].rows.pop_front());
      end
    end
  endtask

  initial begin
    #0.001;
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
    join_none
  end

  function automatic bit lane_reached(int lane, int frame, int index);
    return lane_frame_now[lane] > frame || (lane_frame_now[lane] == frame && lane_index_now[lane] >= index);
  endfunction

  task automatic wait_lane(int lane, int frame, int index);
    while (!lane_reached(lane, frame, index))
      @(posedge clk_core);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_lane_cycles(int lane, int cycles);
    repeat (cycles)
      if (lane_domain[lane])
        @(posedge clk_lb);
      else
        @(posedge clk_hb);
  endtask

  task automatic start_streams();
    @(posedge clk_core);
    stream_origin[0] = domain_edges[0] + 1;
    stream_origin[1] = domain_edges[1] + 1;
    streams_running = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  int      axi_ready_delay = 0;
  bit      cfg_reset_window = 1'b1;

  task automatic axi_access(input bit do_write, input bit [11:0] write_address,
                            input bit [31:0] write_data, input bit [3:0] write_strobe,
                            input bit do_read, input bit [11:0] read_address,
                            output bit [31:0] read_data,
                            output realtime write_time, output realtime read_time);
    bit aw_done, w_done, b_done, ar_done, r_done;
    bit aw_now, w_now, b_now, ar_now, r_now;
    realtime aw_time, w_time;
    int cycles;
    int write_edge;
    int read_edge;

    @(posedge cfg_clk_o);
    #(AXI_DELAY);
    axi_awaddr  = write_address;
    axi_awvalid = do_write;
    axi_wdata   = write_data;
    axi_wstrb   = write_strobe;
    axi_wvalid  = do_write;
    axi_araddr  = read_address;
    axi_arvalid = do_read;
    axi_bready  = do_write && axi_ready_delay == 0;
    axi_rready  = do_read && axi_ready_delay == 0;
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    aw_time = 0.0;
    w_time  = 0.0;
    write_time = 0.0;
    read_time  = 0.0;
    read_data  = '0;
    cycles = 0;
    write_edge = -1;
    read_edge  = -1;

    while (!(b_done && r_done)) begin
      @(negedge cfg_clk_o);
      aw_now = axi_awvalid && s_axi_awready;
      w_now  = axi_wvalid && s_axi_wready;
      ar_now = axi_arvalid && s_axi_arready;
      b_now  = axi_bready && s_axi_bvalid;
      r_now  = axi_rready && s_axi_rvalid;
      if (s_axi_bvalid && !(aw_done && w_done) && do_write)
        fail($sformatf("BVALID before the write to 0x%03h was accepted", write_address));
      if (s_axi_rvalid && !ar_done && do_read)
        fail($sformatf("RVALID before the read of 0x%03h was accepted", read_address));
      if (b_now && s_axi_bresp != 2'b00)
        fail($sformatf("BRESP %0d for 0x%03h", s_axi_bresp, write_address));
      if (r_now && s_axi_rresp != 2'b00)
        fail($sformatf("RRESP %0d for 0x%03h", s_axi_rresp, read_address));
      if (r_now)
        read_data = s_axi_rdata;

      // Response timing and readies of an open request
      if (do_write && aw_done && w_done && !b_done) begin
        if (s_axi_bvalid !== (cycles >= write_edge + 2))
          fail($sformatf("BVALID %b at %0d cycles after the write to 0x%03h was accepted",
                         s_axi_bvalid, cycles - write_edge - 1, write_address));
      end
      if (do_read && ar_done && !r_done) begin
        if (s_axi_rvalid !== (cycles >= read_edge + 2))
          fail($sformatf("RVALID %b at %0d cycles after the read of 0x%03h was accepted",
                         s_axi_rvalid, cycles - read_edge - 1, read_address));
      end
      if (do_write && aw_done && !b_done && s_axi_awready)
        fail("AWREADY high while a write is open");
      if (do_write && w_done && !b_done && s_axi_wready)
        fail("WREADY high while a write is open");
      if (do_read && ar_done && !r_done && s_axi_arready)
        fail("ARREADY high while a read is open");

      @(posedge cfg_clk_o);
      if (aw_now) begin
        aw_done = 1'b1;
        aw_time = $realtime;
      end
      if (w_now) begin
        w_done = 1'b1;
        w_time = $realtime;
      end
      if (ar_now) begin
        ar_done = 1'b1;
        read_time = $realtime;
        read_edge = cycles;
      end
      if (b_now)
        b_done = 1'b1;
      if (r_now)
        r_done = 1'b1;
      write_time = aw_time > w_time ? aw_time : w_time;
      if ((aw_now || w_now) && aw_done && w_done)
        write_edge = cycles;
      cycles++;

      #(AXI_DELAY);
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      if (ar_done)
        axi_arvalid = 1'b0;
      axi_bready = !b_done && cycles >= axi_ready_delay;
      axi_rready = !r_done && cycles >= axi_ready_delay;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI access timed out (write %0d at 0x%03h, read %0d at 0x%03h)",
                       do_write, write_address, do_read, read_address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // Address and data channels offered apart, in either order
  task automatic axi_split_write(input bit [11:0] address, input bit [31:0] data, input bit address_first);
    int cycles;
    bit first_done;
    bit second_done;
    bit response_done;
    bit now;
    @(posedge cfg_clk_o);
    #(AXI_DELAY);
    axi_awaddr = address;
    axi_wdata  = data;
    axi_wstrb  = 4'hF;
    axi_bready = 1'b1;
    if (address_first)
      axi_awvalid = 1'b1;
    else
      axi_wvalid = 1'b1;
    first_done = 1'b0;
    second_done = 1'b0;
    response_done = 1'b0;
    cycles = 0;
    while (!response_done && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk_o);
      if (s_axi_bvalid && !second_done)
        fail("BVALID before both write channels were accepted");
      response_done = s_axi_bvalid && axi_bready;
      now = address_first ? (axi_awvalid && s_axi_awready) : (axi_wvalid && s_axi_wready);
      if (second_done || first_done)
        now = address_first ? (axi_wvalid && s_axi_wready) : (axi_awvalid && s_axi_awready);
      @(posedge cfg_clk_o);
      #(AXI_DELAY);
      if (now && !first_done) begin
        first_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end else if (now) begin
        second_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
      if (first_done && !second_done && cycles == 3) begin
        if (address_first)
          axi_wvalid = 1'b1;
        else
          axi_awvalid = 1'b1;
      end
      cycles++;
    end
    axi_bready = 1'b0;
    if (!response_done)
      fail($sformatf("split write to 0x%03h not answered", address));
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    realtime write_time;
    realtime read_time;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, unused, write_time, read_time);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data);
    realtime write_time;
    realtime read_time;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, data, write_time, read_time);
  endtask

  task automatic axi_expect(input bit [11:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    bit [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h %s: 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, what, data, expected, mask));
  endtask

  // Protocol checks at the slave's outputs
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata  = '0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;

  always @(negedge cfg_clk_o) begin
    if (checking && !cfg_reset_window) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_irq}))
        fail($sformatf("AXI control output or cfg_irq unknown (awready %b wready %b arready %b bvalid %b rvalid %b cfg_irq %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_irq));
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata))
        fail("RVALID dropped or RDATA changed before RREADY");
      if (last_bvalid && !last_bready && !s_axi_bvalid)
        fail("BVALID dropped before BREADY");
    end
    last_rvalid = s_axi_rvalid;
    last_rready = axi_rready;
    last_rdata  = s_axi_rdata;
    last_bvalid = s_axi_bvalid;
    last_bready = axi_bready;
  end

  // Forwarded clk_cfg runs at half the core rate in every reset but the joint one
  realtime last_cfg_edge   = 0.0;
  bit      cfg_clock_check = 1'b1;
  int      cfg_edges       = 0;

  always @(posedge cfg_clk_o) begin
    if (checking && cfg_clock_check && last_cfg_edge > 0.0 &&
        ($realtime - last_cfg_edge > 2.0 * core_period + 0.01 ||
         $realtime - last_cfg_edge < 2.0 * core_period - 0.01))
      fail($sformatf("cfg_clk_o period %0.3f ns", $realtime - last_cfg_edge));
    last_cfg_edge = $realtime;
    cfg_edges++;
  end

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================
  bit         in_frame       = 1'b0;
  bit         frame_identity = 1'b0;
  bit         have_expected  = 1'b0;
  out_frame_t expected_frame;
  int         beat_number    = 0;
  longint     first_cycle    = 0;
  int         frames_checked = 0;
  int         frame_cycles   = 0;
  realtime    last_frame_end = 0.0;
  bit         deadline_reported = 1'b0;
  int         data_reports   = 0;
  bit         delivered [LANES][int];

  function automatic string find_row(bit [127:0] data, int beat);
    for (int lane = 0; lane < LANES; lane++)
      for (int shift = -1; shift <= 1; shift++)
        if (beat + shift >= 0 && beat + shift < FRAME_ROWS &&
            expected_frame.words[beat + shift][128 * lane +: 128] == data)
          return $sformatf("lane %0d row %0d", lane, beat + shift);
    return "no row of this frame";
  endfunction

  function automatic void check_beat();
    bit [511:0] words;
    words = unshuffle_columns(fec_data, frame_identity);
    if (fec_first !== (beat_number == 0))
      fail($sformatf("fec_first %b at beat %0d", fec_first, beat_number));
    if (fec_last !== (beat_number == FRAME_ROWS - 1))
      fail($sformatf("fec_last %b at beat %0d", fec_last, beat_number));
    if (!have_expected)
      return;
    for (int word = 0; word < LANES; word++)
      if (words[128 * word +: 128] !== expected_frame.words[beat_number][128 * word +: 128]) begin
        data_reports++;
        if (data_reports <= 8)
          fail($sformatf("frame %0d beat %0d word %0d: holds %s, expected lane %0d frame %0d row %0d",
                         frames_checked, beat_number, word, find_row(words[128 * word +: 128], beat_number),
                         word, expected_frame.frame[word], beat_number));
        else
          errors++;
      end
  endfunction

  function automatic realtime frame_deadline();
    realtime deadline;
    realtime after_previous;
    deadline = frames.frames_out[0].ready_time +
               (CROSSING_CYCLES + WRITE_CYCLES + SWAP_CYCLES) * core_period;
    after_previous = last_frame_end + (SWAP_CYCLES + 1) * core_period;
    return deadline > after_previous ? deadline : after_previous;
  endfunction

  always @(negedge clk_core) begin
    if (checking && !core_in_reset) begin
      if ($isunknown({fec_valid, fec_first, fec_last}))
        fail("fec_valid, fec_first or fec_last unknown");

      if (!fec_valid) begin
        if (fec_first || fec_last)
          fail($sformatf("fec_first %b or fec_last %b without fec_valid", fec_first, fec_last));
        if (in_frame)
          fail($sformatf("fec_valid low at beat %0d of a frame", beat_number));
        in_frame = 1'b0;
      end else begin
        if (!in_frame) begin
          if (!fec_first)
            fail("fec_valid without fec_first at the start of a frame");
          if (frames.frames_out.size() == 0) begin
            fail("frame on fec_* that the model does not expect");
            have_expected = 1'b0;
          end else begin
            expected_frame = frames.frames_out.pop_front();
            have_expected = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
              delivered[lane][expected_frame.frame[lane]] = 1'b1;
            if (verbose)
              note($sformatf("frame out with lane frames %0d %0d %0d %0d", expected_frame.frame[0],
                             expected_frame.frame[1], expected_frame.frame[2], expected_frame.frame[3]));
          end
          in_frame = 1'b1;
          frame_identity = shuffle_identity;
          beat_number = 0;
          first_cycle = core_cycle;
          deadline_reported = 1'b0;
          data_reports = 0;
        end
        check_beat();
        beat_number++;
        if (beat_number == FRAME_ROWS) begin
          int span;
          span = int'(core_cycle - first_cycle) + 1;
          if (span > frame_cycles)
            frame_cycles = span;
          frames_checked++;
          frames.irq_events[IRQ_FRAME_DONE] = 1'b1;
          in_frame = 1'b0;
          last_frame_end = $realtime;
        end
      end

      if (!in_frame && frames.frames_out.size() > 0 && !deadline_reported &&
          $realtime > frame_deadline()) begin
        fail($sformatf("fec_valid not risen by %0.3f ns for a frame in its FIFOs by %0.3f ns",
                       frame_deadline(), frames.frames_out[0].ready_time));
        deadline_reported = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================
  task automatic program_lane(int lane, lane_config_t settings, bit clock_select);
    lane_config[lane] = settings;
    lane_select[lane] = clock_select;
    axi_write(lane_register(lane, REG_LANE_MARKER), settings.marker);
    axi_write(lane_register(lane, REG_LANE_CTRL), lane_ctrl_word(settings, lane_enable[lane], clock_select));
  endtask

  // The lane sees its enable a few lane cycles after the write. Beats are held
  // off around the change so that the model and the lane agree on every beat.
  task automatic set_lane_enable(int lane, bit enable);
    lane_blank[lane] = 1'b1;
    if (!enable)
      wait_lane_cycles(lane, 12);
    axi_write(lane_register(lane, REG_LANE_CTRL), lane_ctrl_word(lane_config[lane], enable, lane_select[lane]));
    wait_lane_cycles(lane, 6);
    lane_enable[lane] = enable;
    lanes[lane].set_enable(enable, lane_config[lane]);
    if (!enable)
      frames.clear_overflow(lane);
    lane_blank[lane] = 1'b0;
  endtask

  // Several lanes at once: every beat of the group is held off together
  task automatic set_lanes_enable(bit [3:0] group, bit enable);
    for (int lane = 0; lane < LANES; lane++)
      if (group[lane])
        lane_blank[lane] = 1'b1;
    if (!enable)
      wait_core(16);
    for (int lane = 0; lane < LANES; lane++)
      if (group[lane])
        axi_write(lane_register(lane, REG_LANE_CTRL), lane_ctrl_word(lane_config[lane], enable, lane_select[lane]));
    wait_core(8);
    for (int lane = 0; lane < LANES; lane++)
      if (group[lane]) begin
        lane_enable[lane] = enable;
        lanes[lane].set_enable(enable, lane_config[lane]);
        if (!enable)
          frames.clear_overflow(lane);
      end
    for (int lane = 0; lane < LANES; lane++)
      if (group[lane])
        lane_blank[lane] = 1'b0;
  endtask

  // Disables all lanes while one lane's packer holds part of a row, and
  // enables them again. The disable clears the packer, so the partial row is
  // lost and the lane's first row after the enable holds only LLRs of beats
  // that came after it. The others go with it so that none overflows while
  // the set waits. Returns the lane frame that holds that first row.
  task automatic cycle_enable_mid_row(int lane, output int next_frame);
    int waited;
    int partial;
    waited = 0;
    next_frame = -1;
    do begin
      wait_lane_cycles(lane, 1);
      #(DM_DELAY + 0.05);
      waited++;
    end while (!(lanes[lane].state != HUNT && lanes[lane].packer.size() > 0) && waited < 400);
    for (int other = 0; other < LANES; other++)
      lane_blank[other] = 1'b1;
    partial = lanes[lane].packer.size();
    if (partial == 0) begin
      fail($sformatf("lane %0d never held a partial row", lane));
      return;
    end
    note($sformatf("lanes disabled with %0d LLRs of a lane %0d row packed, in frame %0d", partial, lane,
                   lanes[lane].frame_tag));
    set_lanes_enable(4'hF, 1'b0);
    set_lanes_enable(4'hF, 1'b1);
    waited = 0;
    while (lanes[lane].row_index == 0 && waited < 2000) begin
      wait_lane_cycles(lane, 1);
      waited++;
    end
    next_frame = lanes[lane].frame_tag;
    if (lanes[lane].state == HUNT || lanes[lane].row_index == 0)
      fail($sformatf("lane %0d emitted no row within 2000 cycles of its enable", lane));
    else
      note($sformatf("lane %0d first row after the enable is row 0 of frame %0d", lane, next_frame));
  endtask

  task automatic set_shuffle(bit identity);
    shuffle_identity = identity;
    axi_write(REG_CTRL, {31'b0, identity});
  endtask

  task automatic set_irq_enable(bit [3:0] enable);
    irq_enable = enable;
    axi_write(REG_IRQ_ENABLE, {28'b0, enable});
  endtask

  // Moves a disabled lane to the other clock and its stream
  task automatic switch_lane_clock(int lane, bit clock_select, int lag);
    lane_blank[lane] = 1'b1;
    lane_select[lane] = clock_select;
    axi_write(lane_register(lane, REG_LANE_CTRL), lane_ctrl_word(lane_config[lane], 1'b0, clock_select));
    wait_core(20);
    lane_domain[lane]     = clock_select;
    lane_lag[lane]        = lag;
    lane_lag_target[lane] = lag;
    wait_core(4);
    lane_blank[lane] = 1'b0;
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================
  int base_frames     = 0;
  int base_align      = 0;
  int base_incomplete = 0;
  int base_checked    = 0;
  int model_base_align      = 0;
  int model_base_incomplete = 0;

  task automatic take_counter_baseline();
    bit [31:0] data;
    axi_read(REG_FRAME_COUNT, data);
    base_frames = int'(data);
    axi_read(REG_ALIGN_ERRORS, data);
    base_align = int'(data);
    axi_read(REG_INCOMPLETE_FRAMES, data);
    base_incomplete = int'(data);
    base_checked          = frames_checked;
    model_base_align      = frames.align_errors;
    model_base_incomplete = frames.incomplete_frames;
  endtask

  task automatic check_counters();
    axi_expect(REG_FRAME_COUNT, 32'(base_frames + frames_checked - base_checked), 32'hFFFF_FFFF, "FRAME_COUNT");
    axi_expect(REG_ALIGN_ERRORS, 32'(base_align + frames.align_errors - model_base_align), 32'h0000_FFFF, "ALIGN_ERRORS");
    axi_expect(REG_INCOMPLETE_FRAMES, 32'(base_incomplete + frames.incomplete_frames - model_base_incomplete),
               32'h0000_FFFF, "INCOMPLETE_FRAMES");
    note($sformatf("frames out %0d, alignment errors %0d, incomplete frames %0d (since baseline)",
                   frames_checked - base_checked, frames.align_errors - model_base_align,
                   frames.incomplete_frames - model_base_incomplete));
  endtask

  task automatic check_lane_status();
    bit [31:0] expected;
    bit [31:0] mask;
    expected = '0;
    mask     = 32'h0000_0FFF;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] lane_expected;
      bit [31:0] lane_mask;
      expected[lane]     = lanes[lane].state == LOCKED;
      expected[4 + lane] = frames.overflow[lane];
      expected[8 + lane] = lanes[lane].marker_miss;
      lane_expected = {29'b0, lanes[lane].marker_miss, frames.overflow[lane], lanes[lane].state == LOCKED};
      lane_mask     = 32'h7;
      axi_expect(lane_register(lane, REG_LANE_STATUS), lane_expected, lane_mask,
                 $sformatf("LANE%0d_STATUS", lane));
    end
    axi_expect(REG_STATUS, expected, mask, "STATUS");
  endtask

  task automatic check_irq();
    bit [3:0] expected;
    expected = irq_expected | frames.irq_events;
    axi_expect(REG_IRQ_STATUS, {28'b0, expected}, 32'hFFFF_FFFF, "IRQ_STATUS");
    repeat (2) @(posedge cfg_clk_o);
    @(negedge cfg_clk_o);
    if (cfg_irq !== |(expected & irq_enable))
      fail($sformatf("cfg_irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", cfg_irq, expected, irq_enable));
  endtask

  task automatic clear_irq(bit [3:0] bits);
    axi_write(REG_IRQ_STATUS, {28'b0, bits});
    irq_expected = (irq_expected | frames.irq_events) & ~bits;
    frames.irq_events = '0;
  endtask

  // Waits until every complete frame has left fec_*
  task automatic drain(int cycles = 400);
    int waited;
    streams_running = 1'b0;
    wait_core(cycles);
    waited = 0;
    while ((in_frame || frames.frames_out.size() > 0) && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (in_frame || frames.frames_out.size() > 0)
      fail($sformatf("%0d expected frames never left fec_*", frames.frames_out.size()));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up();
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    lane_rst_n = 4'h0;
    #20.0;
    @(posedge clk_core);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    lane_rst_n = 4'hF;
    repeat (8) @(posedge cfg_clk_o);
    core_in_reset    = 1'b0;
    cfg_reset_window = 1'b0;
    checking         = 1'b1;
  endtask

  task automatic release_fifo_model(int lane, realtime release_time);
    realtime period;
    period = lane_domain[lane] ? LB_PERIOD : HB_PERIOD;
    frames.release_fifo(lane, release_time + 8.0 * period, release_time + 8.0 * period + 4.0 * core_period);
  endtask

  task automatic pulse_core_reset(int cycles);
    realtime release_time;
    @(posedge clk_core);
    #(RESET_DELAY);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    frames.reset_core();
    for (int lane = 0; lane < LANES; lane++)
      frames.hold_fifo(lane, 1'b1);
    frames.frames_out.delete();
    in_frame = 1'b0;

    // fec_valid falls at the next edge and stays low
    @(posedge clk_core);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (fec_valid !== 1'b0 || fec_first !== 1'b0 || fec_last !== 1'b0)
        fail("fec_valid, fec_first or fec_last high during core reset");
    end
    @(posedge clk_core);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    release_time = $realtime;
    for (int lane = 0; lane < LANES; lane++)
      release_fifo_model(lane, release_time);
    @(negedge clk_core);
    core_in_reset = 1'b0;
  endtask

  // Held until the lane's stream has driven the given beat. Beats captured
  // from the eighth lane clock edge after release on must be taken.
  task automatic pulse_lane_reset(int lane, int release_frame, int release_index);
    realtime release_time;
    realtime period;
    period = lane_domain[lane] ? LB_PERIOD : HB_PERIOD;
    @(posedge clk_core);
    #(RESET_DELAY);
    lane_rst_n[lane] = 1'b0;
    lane_hold_until[lane] = 1.0e9;
    lanes[lane].reset();
    frames.clear_overflow(lane);
    frames.hold_fifo(lane, 1'b1);
    wait_core(4);
    axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'h7, "LANE_STATUS in lane reset");
    if (lane_reached(lane, release_frame, release_index))
      fail("lane reset released later than planned");
    wait_lane(lane, release_frame, release_index);
    #0.01;
    lane_rst_n[lane] = 1'b1;
    release_time = $realtime;
    lane_hold_until[lane] = release_time + 7.9 * period;
    release_fifo_model(lane, release_time);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic enable_all();
    for (int lane = 0; lane < LANES; lane++)
      set_lane_enable(lane, 1'b1);
  endtask

  task automatic expect_counters_zero();
    axi_expect(REG_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
    axi_expect(REG_ALIGN_ERRORS, 0, 32'hFFFF_FFFF, "ALIGN_ERRORS after reset");
    axi_expect(REG_INCOMPLETE_FRAMES, 0, 32'hFFFF_FFFF, "INCOMPLETE_FRAMES after reset");
  endtask

  // Sustained full-rate F1 traffic on all lanes
  task automatic run_workload();
    lane_config_t settings;
    int frames_wanted;
    frames_wanted = 5;
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h18 + 8'(lane * 8);
      program_lane(lane, settings, 1'b0);
    end
    set_irq_enable(4'b0001);
    enable_all();
    take_counter_baseline();
    start_streams();

    // Set state while a frame is read out
    wait_lane(0, 3, 60);
    if (!in_frame)
      fail("no frame on fec_* at frame 3 beat 60");
    axi_expect(REG_STATUS, 32'h0000_1000 << expected_frame.set, 32'h0000_3000, "STATUS set reading");
    wait_lane(0, frames_wanted, 10);
    drain();
    check_counters();
    check_lane_status();
    axi_expect(REG_STATUS, 32'h0, 32'h0000_3000, "STATUS sets free");
    check_irq();
    clear_irq(4'b0001);
    check_irq();
    if (frames_checked != frames_wanted)
      fail($sformatf("%0d frames out, expected %0d", frames_checked, frames_wanted));
  endtask

  // F2 traffic with every format, partial beats and idle beats
  task automatic run_formats();
    lane_config_t settings;
    bit [1:0] formats_a [LANES] = '{2'd0, 2'd1, 2'd2, 2'd3};
    bit [7:0] scales_a  [LANES] = '{8'h20, 8'h13, 8'hFF, 8'h07};
    bit [2:0] sats_a    [LANES] = '{3'd7, 3'd3, 3'd5, 3'd1};
    bit [4:0] tols_a    [LANES] = '{5'd0, 5'd1, 5'd3, 5'd5};
    bit [1:0] formats_b [LANES] = '{2'd1, 2'd0, 2'd3, 2'd2};
    bit [7:0] scales_b  [LANES] = '{8'h08, 8'hA5, 8'h01, 8'h5C};
    bit [2:0] sats_b    [LANES] = '{3'd0, 3'd6, 3'd2, 3'd4};
    int       relock_frame;
    stream_profile = PROFILE_PARTIAL;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_domain[lane] = 1'b1;
      settings = default_lane_config();
      settings.format    = formats_a[lane];
      settings.scale     = scales_a[lane];
      settings.sat       = sats_a[lane];
      settings.tolerance = tols_a[lane];
      settings.marker    = hash4(lane, 5, 5, 5);
      program_lane(lane, settings, 1'b1);
    end
    set_shuffle(1'b1);
    wait_core(40);
    enable_all();
    take_counter_baseline();
    start_streams();
    wait_lane(0, 2, 40);

    // New formats, scales and levels with the lanes disabled
    set_lanes_enable(4'hF, 1'b0);
    wait_core(300);
    while (in_frame || frames.frames_out.size() > 0)
      wait_core(1);
    set_shuffle(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      settings = lane_config[lane];
      settings.format = formats_b[lane];
      settings.scale  = scales_b[lane];
      settings.sat    = sats_b[lane];
      program_lane(lane, settings, 1'b1);
    end
    wait_lane(0, 3, 60);
    set_lanes_enable(4'hF, 1'b1);

    // A shuffle change in mid-frame applies from the next frame
    wait_lane(0, 5, 100);
    if (!in_frame)
      fail("no frame on fec_* at frame 5 beat 100");
    set_shuffle(1'b1);

    // Lane 2 off and on in mid-row, and its next frame checked at the output
    cycle_enable_mid_row(2, relock_frame);
    wait_lane(0, relock_frame + 1, 20);
    drain();
    check_counters();
    check_lane_status();
    if (frames_checked < 4)
      fail($sformatf("only %0d frames out", frames_checked));
    if (relock_frame >= 0 && !delivered[2].exists(relock_frame))
      fail($sformatf("lane 2 frame %0d, its first after the enable, never reached fec_*", relock_frame));
  endtask

  // Lane skew of 0 to 4 rows at the design's FIFO depth
  task automatic run_skew(bit clock_select);
    lane_config_t settings;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_domain[lane] = clock_select;
      settings = default_lane_config();
      settings.scale = 8'h28;
      program_lane(lane, settings, clock_select);
      lane_lag[lane]        = lane;
      lane_lag_target[lane] = lane;
    end
    set_shuffle(clock_select);
    wait_core(40);
    enable_all();
    take_counter_baseline();
    start_streams();

    // Skews (0 1 2 3), then (4 3 2 0), then (0 4 4 4)
    wait_lane(0, 1, 100);
    lane_lag_target = '{7, 6, 5, 3};
    wait_lane(0, 2, 100);
    lane_lag_target = '{7, 11, 11, 11};
    wait_lane(0, 4, 10);
    if (!clock_select) begin
      drain();
      check_counters();
      check_lane_status();
      for (int lane = 0; lane < LANES; lane++)
        if (frames.overflow[lane])
          fail($sformatf("model overflow in lane %0d at skew", lane));
      if (frames_checked != 4)
        fail($sformatf("%0d frames out, expected 4", frames_checked));
      return;
    end

    // Lanes 7 rows (9.3 ns) apart pair in F2, and 10 rows (13.3 ns) apart do not
    check_lane_status();
    for (int lane = 0; lane < LANES; lane++)
      if (frames.overflow[lane])
        fail($sformatf("model overflow in lane %0d at skew", lane));
    lane_lag_target = '{7, 14, 14, 14};
    wait_lane(0, 5, 100);
    lane_lag_target = '{14, 24, 24, 24};
    wait_lane(0, 6, 100);
    lane_lag_target = '{24, 24, 24, 24};
    wait_lane(0, 8, 10);
    drain();
    check_counters();
    check_lane_status();
    if (frames_checked != 7)
      fail($sformatf("%0d frames out, expected 7", frames_checked));
  endtask

  // core_rst_n alone, then cfg_rst_n alone, in mid-traffic
  task automatic run_reset_core_cfg();
    lane_config_t settings;
    int edges_before;
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h30;
      lane_domain[lane] = 1'b1;
      program_lane(lane, settings, 1'b1);
      lane_lag[lane]        = 3 - lane;
      lane_lag_target[lane] = 3 - lane;
    end
    set_irq_enable(4'b0001);
    enable_all();
    take_counter_baseline();
    start_streams();

    // Core reset while frame 0 is read out and frame 1 is written
    wait_lane(0, 1, 100);
    note("core_rst_n asserted");
    edges_before = cfg_edges;
    pulse_core_reset(24);
    if (cfg_edges - edges_before < 12)
      fail($sformatf("cfg_clk_o gave %0d edges in 26 core cycles of core reset", cfg_edges - edges_before));
    axi_expect(REG_STATUS, 32'h0000_000F, 32'h0000_300F, "STATUS first access after core reset");
    expect_counters_zero();
    take_counter_baseline();
    wait_lane(0, 4, 20);
    check_counters();

    // cfg reset with a read and a write outstanding
    note("cfg_rst_n asserted with a read and a write outstanding");
    for (int lane = 0; lane < LANES; lane++)
      lane_blank[lane] = 1'b1;
    wait_lane_cycles(0, 12);
    @(posedge cfg_clk_o);
    #(AXI_DELAY);
    axi_awaddr  = REG_IRQ_ENABLE;
    axi_wdata   = 32'h5;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = REG_ID;
    axi_arvalid = 1'b1;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    begin
      int cycles;
      cycles = 0;
      while ((axi_awvalid || axi_wvalid || axi_arvalid || !s_axi_bvalid || !s_axi_rvalid) && cycles < 20) begin
        bit aw_now, w_now, ar_now;
        @(negedge cfg_clk_o);
        aw_now = axi_awvalid && s_axi_awready;
        w_now  = axi_wvalid && s_axi_wready;
        ar_now = axi_arvalid && s_axi_arready;
        @(posedge cfg_clk_o);
        #(AXI_DELAY);
        if (aw_now)
          axi_awvalid = 1'b0;
        if (w_now)
          axi_wvalid = 1'b0;
        if (ar_now) begin
          axi_arvalid = 1'b0;
          if (cycles >= 4)
            fail($sformatf("read held through cfg reset accepted %0d cycles after release", cycles + 1));
        end
        cycles++;
      end
      if (!s_axi_bvalid || !s_axi_rvalid)
        fail("read and write not both answered before the cfg reset");
    end
    @(negedge cfg_clk_o);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low before the cfg reset with frame_done pending");
    #0.3;
    cfg_rst_n = 1'b0;
    cfg_reset_window = 1'b1;
    @(posedge cfg_clk_o);
    @(negedge cfg_clk_o);
    if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0 || cfg_irq !== 1'b0)
      fail($sformatf("RVALID %b BVALID %b cfg_irq %b one clk_cfg cycle into cfg reset",
                     s_axi_rvalid, s_axi_bvalid, cfg_irq));
    axi_arvalid = 1'b1;
    axi_araddr  = lane_register(1, REG_LANE_CTRL);
    axi_rready  = 1'b1;
    axi_bready  = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge cfg_clk_o);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid)
        fail("AXI slave accepts or answers during cfg reset");
    end

    // Register file back at reset values; the lanes are disabled and back on clk_hb
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 1'b0;
      lanes[lane].set_enable(1'b0, lane_config[lane]);
      frames.clear_overflow(lane);
      lane_config[lane] = default_lane_config();
      lane_select[lane] = 1'b0;
      lane_domain[lane] = 1'b0;
      lane_lag[lane]        = 0;
      lane_lag_target[lane] = 0;
    end
    shuffle_identity = 1'b0;
    irq_enable = '0;
    irq_expected = '0;
    frames.irq_events = '0;

    // The held read is the first access after release
    @(posedge cfg_clk_o);
    #(RESET_DELAY);
    cfg_rst_n = 1'b1;
    begin
      int cycles;
      bit done;
      bit ar_now;
      cycles = 0;
      done = 1'b0;
      while (!done && cycles < 8) begin
        @(negedge cfg_clk_o);
        if (verbose)
          note($sformatf("after cfg reset: arvalid %b arready %b rvalid %b rready %b rdata 0x%08h",
                         axi_arvalid, s_axi_arready, s_axi_rvalid, axi_rready, s_axi_rdata));
        if (s_axi_rvalid) begin
          done = 1'b1;
          if (s_axi_rdata !== LANE_CTRL_RESET)
            fail($sformatf("LANE1_CTRL 0x%08h after cfg reset", s_axi_rdata));
        end
        ar_now = axi_arvalid && s_axi_arready;
        @(posedge cfg_clk_o);
        #(AXI_DELAY);
        if (ar_now) begin
          axi_arvalid = 1'b0;
          if (cycles >= 4)
            fail($sformatf("read held through cfg reset accepted %0d cycles after release", cycles + 1));
        end
        cycles++;
      end
      if (!done)
        fail("read held through cfg reset was not answered after release");
      @(posedge cfg_clk_o);
      #(AXI_DELAY);
      axi_rready = 1'b0;
      axi_bready = 1'b0;
    end
    cfg_reset_window = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_blank[lane] = 1'b0;
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfg reset");
    axi_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after cfg reset");
    axi_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after cfg reset");
    axi_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after cfg reset");
    for (int lane = 0; lane < LANES; lane++) begin
      axi_expect(lane_register(lane, REG_LANE_CTRL), LANE_CTRL_RESET, 32'hFFFF_FFFF, "LANE_CTRL after cfg reset");
      axi_expect(lane_register(lane, REG_LANE_MARKER), LANE_MARKER_RESET, 32'hFFFF_FFFF, "LANE_MARKER after cfg reset");
    end
    check_lane_status();
    check_counters();

    // Relock on clk_hb, which the reset selected, and pair again
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h30;
      program_lane(lane, settings, 1'b0);
    end
    enable_all();
    wait_lane(0, 10, 10);
    drain();
    check_counters();
    check_lane_status();
    axi_expect(REG_STATUS, 32'h0, 32'h0000_3000, "STATUS sets free");

    // Both resets stop clk_cfg, and either release restarts it
    note("core_rst_n and cfg_rst_n asserted together");
    cfg_clock_check = 1'b0;
    cfg_reset_window = 1'b1;
    @(posedge clk_core);
    #(RESET_DELAY);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    core_in_reset = 1'b1;
    wait_core(4);
    edges_before = cfg_edges;
    wait_core(20);
    if (cfg_edges != edges_before)
      fail("cfg_clk_o runs while core_rst_n and cfg_rst_n are both low");
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    wait_core(6);
    if (cfg_edges == edges_before)
      fail("cfg_clk_o does not restart when core_rst_n alone is released");
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge cfg_clk_o);
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI slave ready while cfg_rst_n is low");
    end
    #(RESET_DELAY);
    cfg_rst_n = 1'b1;
    frames.reset_core();
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane].set_enable(1'b0, lane_config[lane]);
    repeat (4) @(posedge cfg_clk_o);
    core_in_reset = 1'b0;
    cfg_reset_window = 1'b0;
    cfg_clock_check = 1'b1;
    expect_counters_zero();
    axi_expect(lane_register(0, REG_LANE_CTRL), LANE_CTRL_RESET, 32'hFFFF_FFFF, "LANE0_CTRL after both resets");
  endtask

  // Each lane reset alone in mid-traffic
  task automatic run_reset_lanes();
    lane_config_t settings;
    bit [3:0]     released;
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h24;
      program_lane(lane, settings, 1'b0);
      lane_lag[lane]        = lane % 2;
      lane_lag_target[lane] = lane % 2;
    end
    set_irq_enable(4'b1110);
    enable_all();
    take_counter_baseline();
    start_streams();

    // Lane 0 while its set is written, with clk_lb stopped
    wait_lane(0, 1, 60);
    lb_running = 1'b0;
    note("lane_rst_n[0] asserted, clk_lb stopped");
    pulse_lane_reset(0, 1, 76);
    axi_expect(lane_register(0, REG_LANE_CTRL), lane_ctrl_word(lane_config[0], 1'b1, 1'b0),
               32'hFFFF_FFFF, "LANE0_CTRL first access after lane reset");
    wait_core(40);
    axi_expect(lane_register(0, REG_LANE_STATUS), 0, 32'h7, "LANE0_STATUS after lane reset");
    wait_lane(0, 1, 150);
    lb_running = 1'b1;

    // Lanes 1 to 3 one at a time while the lanes realign
    // Lane 3 leaves reset so that a marker is captured at the ninth lane clock
    // edge after release, which it must take
    for (int lane = 1; lane < LANES; lane++) begin
      wait_lane(lane, 2, 20 + 70 * lane);
      note($sformatf("lane_rst_n[%0d] asserted", lane));
      if (lane == 3)
        pulse_lane_reset(lane, 2, FRAME_ROWS - 7);
      else
        pulse_lane_reset(lane, 2, 36 + 70 * lane);
      axi_expect(lane_register(lane, REG_LANE_CTRL), lane_ctrl_word(lane_config[lane], 1'b1, 1'b0),
                 32'hFFFF_FFFF, "LANE_CTRL first access after lane reset");
      wait_core(40);
      axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'h7, "LANE_STATUS after lane reset");
    end

    // Every lane released four beats ahead of a marker, which it must drop.
    // The mux keeps the lane clock off until the fifth branch clock edge after
    // the release, so a lane whose clock ran on through the reset would lock.
    wait_lane(0, 5, 100);
    note("lane_rst_n asserted on every lane, each released ahead of a marker");
    @(posedge clk_core);
    #(RESET_DELAY);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_hold_until[lane] = 1.0e9;
      lanes[lane].reset();
      frames.clear_overflow(lane);
      frames.hold_fifo(lane, 1'b1);
    end
    released = '0;
    while (released != 4'hF) begin
      bit [3:0] now;
      @(posedge clk_core);
      now = '0;
      for (int lane = 0; lane < LANES; lane++)
        now[lane] = !released[lane] && lane_reached(lane, 5, FRAME_ROWS - 3);
      if (now == '0)
        continue;
      #0.01;
      for (int lane = 0; lane < LANES; lane++)
        if (now[lane]) begin
          lane_rst_n[lane] = 1'b1;
          lane_hold_until[lane] = $realtime + 7.9 * (lane_domain[lane] ? LB_PERIOD : HB_PERIOD);
          release_fifo_model(lane, $realtime);
        end
      released |= now;
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++)
      axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'h7, "LANE_STATUS after the marker it dropped");
    wait_lane(0, 8, 10);
    drain();
    check_counters();
    check_lane_status();
    check_irq();
    clear_irq(4'b1111);
    check_irq();
  endtask

  // Lanes enabled across a marker, a lane stopped for more than a frame and
  // a lane re-enabled in mid-traffic
  task automatic run_enables();
    lane_config_t settings;
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h1C;
      settings.marker = 32'h8F3A_61D5;
      program_lane(lane, settings, 1'b0);
    end
    set_irq_enable(4'b1111);
    take_counter_baseline();
    start_streams();

    // Lanes 0 and 1 before the marker of frame 1, lanes 2 and 3 after it
    wait_lane(0, 0, 180);
    set_lane_enable(0, 1'b1);
    set_lane_enable(1, 1'b1);
    wait_lane(0, 1, 8);
    set_lane_enable(2, 1'b1);
    set_lane_enable(3, 1'b1);

    // Lane 3 stopped from the middle of frame 3 to past the middle of frame 4
    wait_lane(3, 3, 100);
    set_lane_enable(3, 1'b0);
    wait_lane(3, 4, 150);
    set_lane_enable(3, 1'b1);

    // Lane 2 off and on again while the set of frame 6 is written
    wait_lane(2, 6, 60);
    set_lane_enable(2, 1'b0);
    wait_lane(2, 6, 110);
    set_lane_enable(2, 1'b1);
    wait_lane(0, 9, 10);
    drain();
    check_counters();
    check_lane_status();
    check_irq();
    clear_irq(4'b0110);
    check_irq();
  endtask

  // F1 to F2 and back with traffic, one lane at a time
  task automatic run_mode_switch();
    lane_config_t settings;
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale = 8'h2C;
      settings.format = 2'(lane % 3);
      program_lane(lane, settings, 1'b0);
    end
    enable_all();
    take_counter_baseline();
    start_streams();

    // New settings written while enabled wait for the next enable
    wait_lane(1, 1, 40);
    settings = lane_config[1];
    settings.scale     = 8'h5B;
    settings.sat       = 3'd3;
    settings.format    = 2'd0;
    settings.tolerance = 5'd1;
    settings.marker    = 32'h1357_9BDF;
    program_lane(1, settings, 1'b0);
    wait_lane(0, 2, 50);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d to clk_lb", lane));
      set_lane_enable(lane, 1'b0);
      switch_lane_clock(lane, 1'b1, 0);
      set_lane_enable(lane, 1'b1);
    end
    wait_lane(0, 4, 50);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d to clk_hb", lane));
      set_lane_enable(lane, 1'b0);
      switch_lane_clock(lane, 1'b0, 0);
      set_lane_enable(lane, 1'b1);
    end
    wait_lane(0, 9, 10);
    drain();
    check_counters();
    check_lane_status();
  endtask

  // Marker tolerance at low scale, false markers, missed markers
  task automatic run_markers();
    lane_config_t settings;
    bit [4:0] tolerances [LANES] = '{5'd0, 5'd2, 5'd3, 5'd4};
    bit [7:0] scales     [LANES] = '{8'h08, 8'h08, 8'h0C, 8'h20};
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.scale     = scales[lane];
      settings.tolerance = tolerances[lane];
      settings.marker    = hash4(lane, 9, 9, 9);
      program_lane(lane, settings, 1'b0);
      for (int frame = 0; frame < 9; frame++)
        marker_small[event_key(lane, frame)] = 1'b1;
    end

    // Lane 3 misses in VERIFY at frame 1
    marker_flips[event_key(3, 1)] = 5;
    // Frame 2: within, at and beyond the tolerance, and a false marker
    marker_flips[event_key(0, 2)] = 0;
    marker_flips[event_key(1, 2)] = 2;
    marker_flips[event_key(2, 2)] = 4;
    false_marker[event_key(3, 2)] = 77;
    false_marker[event_key(0, 2)] = 150;
    // Lane 2 misses four times in a row while locked
    marker_flips[event_key(2, 3)] = 6;
    marker_flips[event_key(2, 4)] = 4;
    marker_flips[event_key(2, 5)] = 9;
    marker_flips[event_key(1, 4)] = 3;
    marker_flips[event_key(3, 5)] = 4;

    set_irq_enable(4'b0010);
    enable_all();
    take_counter_baseline();
    start_streams();
    wait_lane(0, 8, 5);
    drain();
    check_counters();
    check_lane_status();
    check_irq();
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d markers taken %0d, missed %0d", lane,
                     lanes[lane].markers_taken, lanes[lane].markers_missed));
  endtask

  // Decoys one sign beyond the tolerance while hunting, markers exactly at
  // the tolerance, and the consecutive-miss count on every lane
  task automatic run_marker_sweep();
    lane_config_t settings;
    bit [4:0] tolerances [LANES] = '{5'd0, 5'd1, 5'd2, 5'd4};
    int       misses [$] = '{3, 4, 5, 7, 8, 9, 10};
    for (int lane = 0; lane < LANES; lane++) begin
      settings = default_lane_config();
      settings.format    = 2'(lane);
      settings.scale     = 8'h20 + 8'(lane * 3);
      settings.tolerance = tolerances[lane];
      settings.marker    = hash4(lane, 4, 4, 4);
      program_lane(lane, settings, 1'b0);
      decoy_start[event_key(lane, 0)] = 20;
      decoy_start[event_key(lane, 10)] = 30;
      far_decoy[event_key(lane, 0)] = 60;
      for (int frame = 1; frame < 13; frame++)
        marker_flips[event_key(lane, frame)] = int'(tolerances[lane]);
      foreach (misses[i])
        marker_flips[event_key(lane, misses[i])] = int'(tolerances[lane]) + 1 + i % 2;
    end
    set_irq_enable(4'b0000);
    take_counter_baseline();
    start_streams();

    // Lanes hunt through frame 0's decoys and far decoy, and lock at frame 1
    wait_lane(0, 0, 4);
    set_lanes_enable(4'hF, 1'b1);
    wait_lane(0, 2, 60);
    check_lane_status();
    wait_lane(0, 5, 60);
    check_lane_status();
    wait_lane(0, 6, 60);
    check_lane_status();
    wait_lane(0, 10, 100);
    check_lane_status();
    wait_lane(0, 12, 10);
    drain();
    check_counters();
    check_lane_status();
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d markers taken %0d, missed %0d", lane,
                     lanes[lane].markers_taken, lanes[lane].markers_missed));
  endtask

  // Every register, strobes, W1C, same-cycle read and write, unmapped space
  task automatic run_axi();
    bit [31:0] data;
    realtime write_time;
    realtime read_time;
    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h10C, 12'h140, 12'h800, 12'hFFC};

    // Reset values
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    axi_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL");
    axi_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS");
    axi_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
    axi_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_counters_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      axi_expect(lane_register(lane, REG_LANE_CTRL), LANE_CTRL_RESET, 32'hFFFF_FFFF, "LANE_CTRL");
      axi_expect(lane_register(lane, REG_LANE_MARKER), LANE_MARKER_RESET, 32'hFFFF_FFFF, "LANE_MARKER");
      axi_expect(lane_register(lane, REG_LANE_STATUS), 0, 32'hFFFF_FFFF, "LANE_STATUS");
    end

    // Read-write registers, every bit both ways
    axi_write(REG_CTRL, 32'hFFFF_FFFF);
    axi_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL all ones");
    axi_write(REG_CTRL, 32'h0);
    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL zero");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    axi_expect(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
    axi_write(REG_IRQ_ENABLE, 32'h0000_0005);
    axi_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE 0x5");
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] pattern;
      // Enable stays 0 so that no lane starts
      axi_write(lane_register(lane, REG_LANE_CTRL), 32'hFFFF_FFFE);
      axi_expect(lane_register(lane, REG_LANE_CTRL), LANE_CTRL_MASK & 32'hFFFF_FFFE, 32'hFFFF_FFFF, "LANE_CTRL ones");
      axi_write(lane_register(lane, REG_LANE_CTRL), 32'h0);
      axi_expect(lane_register(lane, REG_LANE_CTRL), 32'h0, 32'hFFFF_FFFF, "LANE_CTRL zero");
      pattern = hash4(lane, 1, 2, 3);
      axi_write(lane_register(lane, REG_LANE_MARKER), pattern);
      axi_expect(lane_register(lane, REG_LANE_MARKER), pattern, 32'hFFFF_FFFF, "LANE_MARKER");
      axi_write(lane_register(lane, REG_LANE_MARKER), ~pattern);
      axi_expect(lane_register(lane, REG_LANE_MARKER), ~pattern, 32'hFFFF_FFFF, "LANE_MARKER inverted");
    end

    // Byte strobes
    axi_write(lane_register(2, REG_LANE_MARKER), 32'h1122_3344);
    axi_write(lane_register(2, REG_LANE_MARKER), 32'hAABB_CCDD, 4'b0101);
    axi_expect(lane_register(2, REG_LANE_MARKER), 32'h11BB_33DD, 32'hFFFF_FFFF, "LANE_MARKER strobe 0101");
    axi_write(lane_register(2, REG_LANE_MARKER), 32'hEEFF_0099, 4'b1010);
    axi_expect(lane_register(2, REG_LANE_MARKER), 32'hEEBB_00DD, 32'hFFFF_FFFF, "LANE_MARKER strobe 1010");
    axi_write(lane_register(2, REG_LANE_MARKER), 32'h0, 4'b0000);
    axi_expect(lane_register(2, REG_LANE_MARKER), 32'hEEBB_00DD, 32'hFFFF_FFFF, "LANE_MARKER strobe 0000");
    axi_write(lane_register(1, REG_LANE_CTRL), 32'h001F_7FFE, 4'b0100);
    axi_expect(lane_register(1, REG_LANE_CTRL), 32'h001F_0000, 32'hFFFF_FFFF, "LANE_CTRL strobe 0100");
    axi_write(lane_register(1, REG_LANE_CTRL), 32'h0000_7F00, 4'b0010);
    axi_expect(lane_register(1, REG_LANE_CTRL), 32'h001F_7F00, 32'hFFFF_FFFF, "LANE_CTRL strobe 0010");
    axi_write(REG_IRQ_ENABLE, 32'h0000_000A, 4'b1110);
    axi_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE strobe 1110");

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_FRAME_COUNT, 32'h1234_5678);
    axi_write(REG_ALIGN_ERRORS, 32'hFFFF);
    axi_write(REG_INCOMPLETE_FRAMES, 32'hFFFF);
    axi_write(lane_register(0, REG_LANE_STATUS), 32'h7);
    axi_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    axi_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after write");
    axi_expect(lane_register(0, REG_LANE_STATUS), 0, 32'hFFFF_FFFF, "LANE_STATUS after write");
    expect_counters_zero();

    // Unmapped addresses read 0 and keep nothing
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped");
    end
    axi_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    axi_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
    axi_expect(lane_register(3, REG_LANE_MARKER), ~hash4(3, 1, 2, 3), 32'hFFFF_FFFF, "LANE3_MARKER after unmapped writes");

    // Read and write of one register offered together
    axi_write(lane_register(3, REG_LANE_MARKER), 32'hCAFE_0001);
    axi_access(1'b1, lane_register(3, REG_LANE_MARKER), 32'h0BAD_F00D, 4'hF,
               1'b1, lane_register(3, REG_LANE_MARKER), data, write_time, read_time);
    if (write_time == read_time) begin
      note("read and write accepted in the same cycle");
      if (data !== 32'hCAFE_0001)
        fail($sformatf("read in the write's cycle returned 0x%08h, expected the old 0xCAFE0001", data));
    end else begin
      note($sformatf("read accepted %0.3f ns after the write", read_time - write_time));
      if (data !== (read_time > write_time ? 32'h0BAD_F00D : 32'hCAFE_0001))
        fail($sformatf("read returned 0x%08h", data));
    end
    axi_expect(lane_register(3, REG_LANE_MARKER), 32'h0BAD_F00D, 32'hFFFF_FFFF, "LANE3_MARKER after the joint access");

    // A read accepted one cycle after the write returns the new value
    begin
      bit write_taken;
      bit read_taken;
      int cycles;
      @(posedge cfg_clk_o);
      #(AXI_DELAY);
      axi_awaddr  = lane_register(3, REG_LANE_MARKER);
      axi_wdata   = 32'h600D_CAFE;
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      axi_bready  = 1'b1;
      axi_rready  = 1'b1;
      write_taken = 1'b0;
      read_taken  = 1'b0;
      cycles = 0;
      while (!(write_taken && read_taken) && cycles < 10) begin
        bit write_now;
        bit read_now;
        @(negedge cfg_clk_o);
        write_now = axi_awvalid && axi_wvalid && s_axi_awready && s_axi_wready;
        read_now  = axi_arvalid && s_axi_arready;
        @(posedge cfg_clk_o);
        #(AXI_DELAY);
        if (read_now) begin
          axi_arvalid = 1'b0;
          read_taken = 1'b1;
        end
        if (write_now) begin
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
          axi_araddr  = lane_register(3, REG_LANE_MARKER);
          axi_arvalid = 1'b1;
          write_taken = 1'b1;
        end
        cycles++;
      end
      data = '0;
      repeat (4) begin
        @(negedge cfg_clk_o);
        if (s_axi_rvalid)
          data = s_axi_rdata;
      end
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (!(write_taken && read_taken))
        fail("write and following read not both accepted");
      else if (data !== 32'h600D_CAFE)
        fail($sformatf("read one cycle after the write returned 0x%08h", data));
    end

    // Write channels apart
    axi_split_write(lane_register(0, REG_LANE_MARKER), 32'h2468_ACE0, 1'b1);
    axi_expect(lane_register(0, REG_LANE_MARKER), 32'h2468_ACE0, 32'hFFFF_FFFF, "LANE0_MARKER address first");
    axi_split_write(lane_register(0, REG_LANE_MARKER), 32'h1357_9BDF, 1'b0);
    axi_expect(lane_register(0, REG_LANE_MARKER), 32'h1357_9BDF, 32'hFFFF_FFFF, "LANE0_MARKER data first");

    // Slow master: responses held until ready
    axi_ready_delay = 3;
    axi_write(REG_CTRL, 32'h1);
    axi_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL with slow ready");
    axi_ready_delay = 0;
    axi_write(REG_CTRL, 32'h0);

    // Alignment errors from one lane raise the interrupt
    for (int lane = 0; lane < LANES; lane++)
      program_lane(lane, default_lane_config(), 1'b0);
    set_irq_enable(4'b0000);
    set_lane_enable(0, 1'b1);
    start_streams();
    wait_lane(0, 0, 60);
    check_irq();
    set_irq_enable(4'b0010);
    check_irq();
    clear_irq(4'b1101);
    check_irq();
    axi_write(REG_IRQ_STATUS, 32'h0000_00FF, 4'b1110);
    check_irq();
    clear_irq(4'b0010);
    check_irq();
    drain(40);
    set_lane_enable(0, 1'b0);
    axi_expect(REG_ALIGN_ERRORS, 32'(frames.align_errors), 32'h0000_FFFF, "ALIGN_ERRORS");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", stream_seed));
    limit = 12000.0;
    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog at %0.3f ns in %s", $realtime, test_name);
        $finish;
      end
    join_none

    #0.01;
    frames.core_period = core_period;
    verbose = $test$plusargs("verbose");
    frames.verbose = verbose;
    note($sformatf("run %s, clk_core %0.3f ns", test_name, core_period));
    power_up();
    take_counter_baseline();

    case (test_name)
      "workload":        run_workload();
      "formats":         run_formats();
      "skew_f1":         run_skew(1'b0);
      "skew_f2":         run_skew(1'b1);
      "reset_core_cfg":  run_reset_core_cfg();
      "reset_lanes":     run_reset_lanes();
      "enables":         run_enables();
      "mode_switch":     run_mode_switch();
      "markers":         run_markers();
      "marker_sweep":    run_marker_sweep();
      "axi":             run_axi();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase

    note($sformatf("frames checked %0d", frames_checked));
    if (frames_checked > 0)
      $display("FIGURE frame_cycles %0d", frame_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
