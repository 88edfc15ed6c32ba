// ----------------------------------------------------------------------------
// ilv_model_pkg.sv : reference model of the deinterleaver
// ----------------------------------------------------------------------------
package ilv_model_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int LANES        = 4;
  localparam int BEAT_LLRS    = 32;
  localparam int ROW_LLRS     = 32;
  localparam int FRAME_LLRS   = 8192;
  localparam int FRAME_ROWS   = 256;
  localparam int BANK_WORDS   = 256;
  localparam int FIFO_DEPTH   = 12;
  localparam int ALIGN_WINDOW = 11;
  localparam int MISS_LIMIT   = 4;

  // Register map
  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_CTRL              = 12'h004;
  localparam bit [11:0] REG_STATUS            = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS        = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE        = 12'h010;
  localparam bit [11:0] REG_FRAME_COUNT       = 12'h020;
  localparam bit [11:0] REG_ALIGN_ERRORS      = 12'h024;
  localparam bit [11:0] REG_INCOMPLETE_FRAMES = 12'h028;
  localparam bit [11:0] REG_LANE_BASE         = 12'h100;
  localparam bit [11:0] REG_LANE_STRIDE       = 12'h010;
  localparam bit [11:0] REG_LANE_CTRL         = 12'h000;
  localparam bit [11:0] REG_LANE_MARKER       = 12'h004;
  localparam bit [11:0] REG_LANE_STATUS       = 12'h008;

  localparam bit [31:0] ID_VALUE              = 32'h494C_5601;
  localparam bit [31:0] LANE_CTRL_MASK        = 32'h001F_7FFF;
  localparam bit [31:0] LANE_CTRL_RESET       = 32'h0002_7208;
  localparam bit [31:0] LANE_MARKER_RESET     = 32'hB2E1_4D3C;

  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_ALIGN_ERROR = 1;
  localparam int IRQ_INCOMPLETE  = 2;
  localparam int IRQ_OVERFLOW    = 3;

  typedef struct {
    bit [1:0]  format;
    bit [7:0]  scale;
    bit [2:0]  sat;
    bit [4:0]  tolerance;
    bit [31:0] marker;
  } lane_config_t;

  typedef struct {
    bit         first;
    bit [127:0] data;
    int         lane;
    int         frame;
    int         row;
    realtime    capture_time;
    realtime    lane_period;
    realtime    write_time;
  } row_t;

  typedef struct {
    bit [511:0] words [FRAME_ROWS];
    int         frame [LANES];
    int         set;
    realtime    ready_time;
    longint     complete_cycle;
  } out_frame_t;

  function automatic lane_config_t default_lane_config();
    lane_config_t settings;
    settings.format    = 2'd2;
    settings.scale     = 8'h20;
    settings.sat       = 3'd7;
    settings.tolerance = 5'd2;
    settings.marker    = LANE_MARKER_RESET;
    return settings;
  endfunction

  function automatic bit [31:0] lane_ctrl_word(lane_config_t settings, bit enable, bit clock_select);
    bit [31:0] word;
    word        = '0;
    word[0]     = enable;
    word[1]     = clock_select;
    word[3:2]   = settings.format;
    word[11:4]  = settings.scale;
    word[14:12] = settings.sat;
    word[20:16] = settings.tolerance;
    return word;
  endfunction

  function automatic bit [11:0] lane_register(int lane, bit [11:0] offset);
    return REG_LANE_BASE + REG_LANE_STRIDE * 12'(lane) + offset;
  endfunction

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================
  function automatic int llr_width(bit [1:0] format);
    case (format)
      2'd0:    return 4;
      2'd1:    return 5;
      default: return 6;
    endcase
  endfunction

  function automatic int unpack_llr(bit [191:0] data, int index, bit [1:0] format);
    int width;
    int raw;
    width = llr_width(format);
    raw = 0;
    for (int b = 0; b < width; b++)
      raw[b] = data[index * width + b];
    if (raw[width - 1])
      raw = raw - (1 << width);
    return raw;
  endfunction

  function automatic bit [31:0] beat_signs(bit [191:0] data, bit [1:0] format);
    bit [31:0] signs;
    int width;
    width = llr_width(format);
    for (int i = 0; i < BEAT_LLRS; i++)
      signs[i] = data[i * width + width - 1];
    return signs;
  endfunction

  function automatic bit marker_match(int count, bit [191:0] data, lane_config_t settings);
    if (count != BEAT_LLRS)
      return 1'b0;
    return $countones(beat_signs(data, settings.format) ^ settings.marker) <= int'(settings.tolerance);
  endfunction

  function automatic bit [3:0] normalize_llr(int llr, bit [7:0] scale, bit [2:0] sat);
    int product;
    int rounded;
    int limit;
    product = llr * int'(scale);
    rounded = (product + 16) >>> 5;
    limit = int'(sat);
    if (rounded > limit)
      rounded = limit;
    if (rounded < -limit)
      rounded = -limit;
    return rounded[3:0];
  endfunction

  // ==========================================================================
  // Bank mapping, read rotation and column shuffle
  // ==========================================================================
  function automatic int write_bank(int set, int lane, int row);
    return 4 * set + ((lane + row) % 4);
  endfunction

  function automatic int write_address(int lane, int row);
    return 4 * (row / 4) + lane;
  endfunction

  function automatic int read_address(int bank, int beat);
    return 4 * (beat / 4) + (((bank - beat) % 4 + 4) % 4);
  endfunction

  function automatic int rotation_source(int word, int beat);
    return (word + beat) % 4;
  endfunction

  function automatic bit [511:0] shuffle_columns(bit [511:0] words, bit identity);
    bit [511:0] columns;
    if (identity)
      return words;
    for (int i = 0; i < ROW_LLRS; i++)
      for (int j = 0; j < LANES; j++)
        columns[4 * (4 * i + j) +: 4] = words[128 * j + 4 * i +: 4];
    return columns;
  endfunction

  function automatic bit [511:0] unshuffle_columns(bit [511:0] columns, bit identity);
    bit [511:0] words;
    if (identity)
      return columns;
    for (int i = 0; i < ROW_LLRS; i++)
      for (int j = 0; j < LANES; j++)
        words[128 * j + 4 * i +: 4] = columns[4 * (4 * i + j) +: 4];
    return words;
  endfunction

  // ==========================================================================
  // Lane front end: lock machine and packer
  // ==========================================================================
  typedef enum int {HUNT, VERIFY, LOCKED} lock_state_t;

  class lane_model;
    int           lane;
    lane_config_t settings;
    bit           enabled;
    lock_state_t  state;
    int           llr_count;
    int           miss_count;
    bit           marker_miss;
    bit [3:0]     packer [$];
    bit           next_first;
    int           frame_tag;
    int           row_index;
    row_t         rows [$];
    int           markers_taken;
    int           markers_missed;

    function new(int lane_number);
      lane       = lane_number;
      settings     = default_lane_config();
      enabled    = 1'b0;
      frame_tag  = -1;
      clear();
    endfunction

    function void clear();
      state       = HUNT;
      llr_count   = 0;
      miss_count  = 0;
      packer.delete();
      next_first  = 1'b0;
      row_index   = 0;
    endfunction

    // Front-end reset of lock state, packer and sticky flags
    function void reset();
      clear();
      marker_miss = 1'b0;
    endfunction

    function void set_enable(bit enable, lane_config_t new_settings);
      if (!enable) begin
        clear();
        marker_miss = 1'b0;
      end else if (!enabled) begin
        settings = new_settings;
        clear();
      end
      enabled = enable;
    endfunction

    function void restart(int stream_frame);
      packer.delete();
      llr_count  = 0;
      next_first = 1'b1;
      frame_tag  = stream_frame;
      row_index  = 0;
      markers_taken++;
    endfunction

    function void take_beat(int count, bit [191:0] data, int stream_frame,
                            realtime capture_time, realtime lane_period);
      bit match;
      if (!enabled)
        return;
      if (count > BEAT_LLRS)
        count = BEAT_LLRS;
      match = marker_match(count, data, settings);

      // Hunt
      if (state == HUNT) begin
        if (match) begin
          state = VERIFY;
          restart(stream_frame);
        end
        return;
      end

      // Expected marker position
      if (llr_count >= FRAME_LLRS) begin
        if (match) begin
          state = LOCKED;
          miss_count = 0;
          restart(stream_frame);
        end else begin
          marker_miss = 1'b1;
          markers_missed++;
          if (state == VERIFY) begin
            clear();
          end else begin
            miss_count++;
            if (miss_count >= MISS_LIMIT)
              clear();
            else
              restart(stream_frame);
          end
        end
        return;
      end

      // Data
      for (int i = 0; i < count; i++) begin
        packer.push_back(normalize_llr(unpack_llr(data, i, settings.format), settings.scale, settings.sat));
        if (packer.size() == ROW_LLRS) begin
          row_t row;
          row.first        = next_first;
          row.lane         = lane;
          row.frame        = frame_tag;
          row.row          = row_index;
          row.capture_time = capture_time;
          row.lane_period  = lane_period;
          row.write_time   = 0.0;
          for (int k = 0; k < ROW_LLRS; k++)
            row.data[4 * k +: 4] = packer[k];
          packer.delete();
          rows.push_back(row);
          next_first = 1'b0;
          row_index++;
        end
      end
      llr_count += count;
    endfunction
  endclass

  // ==========================================================================
  // Lane FIFOs, frame controller, banks and read
  // ==========================================================================
  // The model runs on clk_core edges. A row enters its FIFO at write_time and
  // can reach R0 a fixed number of core cycles later. The latencies are kept
  // short so that the model decides a frame no later than the design.
  class frame_model;
    realtime      core_period;
    realtime      write_cycles;
    int           crossing_cycles;
    realtime      read_seen_cycles;
    realtime      ready_cycles;

    row_t         incoming [LANES][$];
    row_t         fifo [LANES][$];
    realtime      fifo_reads [LANES][$];
    row_t         head [LANES];
    bit           head_valid [LANES];
    realtime      write_release [LANES];
    realtime      read_release [LANES];
    bit           fifo_in_reset [LANES];
    bit           overflow [LANES];

    bit           writing;
    int           write_set;
    int           write_row;
    int           window_count;
    bit           window_running;
    int           set_reading [2];
    longint       read_end_cycle [2];
    int           read_queue [$];
    longint       cycle;

    bit [127:0]   bank [8][BANK_WORDS];
    int unsigned  bank_writes [8];
    int unsigned  bank_reads [8];
    int           set_frame [2][LANES];
    realtime      set_ready_time [2];

    out_frame_t   frames_out [$];
    int           align_errors;
    int           incomplete_frames;
    bit [3:0]     irq_events;
    bit           verbose;

    function new(realtime period);
      core_period          = period;
      write_cycles         = 3;
      crossing_cycles      = 2;
      read_seen_cycles     = 2;
      ready_cycles         = 8;
      align_errors         = 0;
      incomplete_frames    = 0;
      irq_events           = '0;
      verbose              = 1'b0;
      cycle                = 0;
      clear_bank_counts();
      foreach (overflow[lane]) begin
        overflow[lane]       = 1'b0;
        write_release[lane]  = 0.0;
        read_release[lane]   = 0.0;
        fifo_in_reset[lane]  = 1'b0;
      end
      reset_core();
    endfunction

    // Top core logic and every FIFO
    function void reset_core();
      writing        = 1'b0;
      write_set      = 0;
      write_row      = 0;
      window_count   = 0;
      window_running = 1'b0;
      set_reading[0] = 0;
      set_reading[1] = 0;
      read_queue.delete();
      for (int lane = 0; lane < LANES; lane++)
        flush_fifo(lane);
    endfunction

    function void clear_bank_counts();
      foreach (bank_writes[number]) begin
        bank_writes[number] = 0;
        bank_reads[number]  = 0;
      end
    endfunction

    function void flush_fifo(int lane);
      fifo[lane].delete();
      fifo_reads[lane].delete();
      head_valid[lane] = 1'b0;
    endfunction

    function void hold_fifo(int lane, bit hold);
      fifo_in_reset[lane] = hold;
      if (hold)
        flush_fifo(lane);
    endfunction

    function void release_fifo(int lane, realtime write_time, realtime read_time);
      fifo_in_reset[lane] = 1'b0;
      write_release[lane] = write_time;
      read_release[lane]  = read_time;
    endfunction

    function void clear_overflow(int lane);
      overflow[lane] = 1'b0;
    endfunction

    function void push_row(row_t row);
      row.write_time = row.capture_time + write_cycles * row.lane_period;
      incoming[row.lane].push_back(row);
    endfunction

    // FIFO write side
    function void write_rows(int lane, realtime now);
      while (incoming[lane].size() > 0 && incoming[lane][0].write_time <= now) begin
        row_t row;
        int unseen;
        row = incoming[lane].pop_front();
        if (fifo_in_reset[lane] || row.write_time < write_release[lane])
          continue;
        while (fifo_reads[lane].size() > 0 &&
               fifo_reads[lane][0] + read_seen_cycles * row.lane_period <= row.write_time)
          void'(fifo_reads[lane].pop_front());
        unseen = fifo_reads[lane].size();
        if (fifo[lane].size() + unseen >= FIFO_DEPTH) begin
          if (!overflow[lane]) begin
            irq_events[IRQ_OVERFLOW] = 1'b1;
            if (verbose)
              $display("[%0.3f ns] model: lane %0d FIFO overflow", now, lane);
          end
          overflow[lane] = 1'b1;
          continue;
        end
        fifo[lane].push_back(row);
      end
    endfunction

    function bit set_free(int set);
      return set_reading[set] == 0;
    endfunction

    function void store_row(int lane, int row_number);
      bank[write_bank(write_set, lane, row_number)][write_address(lane, row_number)] = head[lane].data;
      bank_writes[write_bank(write_set, lane, row_number)]++;
      if (row_number == 0)
        set_frame[write_set][lane] = head[lane].frame;
      if (row_number == FRAME_ROWS - 1) begin
        realtime bound;
        bound = head[lane].capture_time + ready_cycles * head[lane].lane_period;
        if (lane == 0 || bound > set_ready_time[write_set])
          set_ready_time[write_set] = bound;
      end
    endfunction

    // Read of a complete set, built through the bank addresses and rotation
    function void read_set(int set);
      out_frame_t frame;
      for (int beat = 0; beat < FRAME_ROWS; beat++) begin
        bit [127:0] bank_data [4];
        for (int b = 0; b < 4; b++)
          bank_data[b] = bank[4 * set + b][read_address(b, beat)];
        for (int word = 0; word < LANES; word++)
          frame.words[beat][128 * word +: 128] = bank_data[rotation_source(word, beat)];
      end
      for (int lane = 0; lane < LANES; lane++)
        frame.frame[lane] = set_frame[set][lane];
      for (int b = 0; b < 4; b++)
        bank_reads[4 * set + b] += FRAME_ROWS;
      frame.set            = set;
      frame.ready_time     = set_ready_time[set];
      frame.complete_cycle = cycle;
      frames_out.push_back(frame);
    endfunction

    function void start_reads();
      bit busy;
      busy = 1'b0;
      for (int set = 0; set < 2; set++)
        if (set_reading[set] != 0 && read_end_cycle[set] >= 0) begin
          if (read_end_cycle[set] <= cycle)
            set_reading[set] = 0;
          else
            busy = 1'b1;
        end
      if (!busy && read_queue.size() > 0) begin
        int set;
        set = read_queue.pop_front();
        read_end_cycle[set] = cycle + FRAME_ROWS;
      end
    endfunction

    // One clk_core edge
    function void step(realtime now);
      bit pop [LANES];
      bit all_valid;
      bit any_first;
      bit all_first;
      cycle++;

      for (int lane = 0; lane < LANES; lane++) begin
        write_rows(lane, now);
        pop[lane] = 1'b0;
      end

      all_valid = 1'b1;
      any_first = 1'b0;
      all_first = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!head_valid[lane]) begin
          all_valid = 1'b0;
          all_first = 1'b0;
        end else if (head[lane].first) begin
          any_first = 1'b1;
        end else begin
          all_first = 1'b0;
        end
      end

      if (!writing) begin
        // Alignment
        for (int lane = 0; lane < LANES; lane++)
          if (head_valid[lane] && !head[lane].first)
            pop[lane] = 1'b1;
        if (all_first && set_free(write_set)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            store_row(lane, 0);
            pop[lane] = 1'b1;
          end
          writing        = 1'b1;
          write_row      = 1;
          if (verbose)
            $display("[%0.3f ns] model: set %0d opened with frames %0d %0d %0d %0d", now, write_set,
                     head[0].frame, head[1].frame, head[2].frame, head[3].frame);
          window_running = 1'b0;
          window_count   = 0;
        end else if (all_first) begin
          window_running = 1'b0;
        end else if (any_first) begin
          if (window_running && window_count >= ALIGN_WINDOW) begin
            for (int lane = 0; lane < LANES; lane++)
              if (head_valid[lane] && head[lane].first)
                pop[lane] = 1'b1;
            align_errors++;
            irq_events[IRQ_ALIGN_ERROR] = 1'b1;
            if (verbose)
              $display("[%0.3f ns] model: alignment window expired", now);
            window_running = 1'b0;
            window_count   = 0;
          end else begin
            window_running = 1'b1;
            window_count++;
          end
        end else begin
          window_running = 1'b0;
          window_count   = 0;
        end
      end else if (all_valid) begin
        // Lockstep write
        if (any_first) begin
          writing = 1'b0;
          incomplete_frames++;
          irq_events[IRQ_INCOMPLETE] = 1'b1;
          if (verbose)
            $display("[%0.3f ns] model: set %0d incomplete at row %0d", now, write_set, write_row);
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            store_row(lane, write_row);
            pop[lane] = 1'b1;
          end
          write_row++;
          if (write_row == FRAME_ROWS) begin
            writing = 1'b0;
            set_reading[write_set] = 1;
            read_end_cycle[write_set] = -1;
            read_queue.push_back(write_set);
            read_set(write_set);
            if (verbose)
              $display("[%0.3f ns] model: set %0d complete", now, write_set);
            write_set = 1 - write_set;
          end
        end
      end

      start_reads();

      // R0 load
      for (int lane = 0; lane < LANES; lane++) begin
        if (pop[lane])
          head_valid[lane] = 1'b0;
        if (!head_valid[lane] && !fifo_in_reset[lane] && now >= read_release[lane] &&
            fifo[lane].size() > 0 &&
            fifo[lane][0].write_time + crossing_cycles * core_period <= now) begin
          head[lane] = fifo[lane].pop_front();
          head_valid[lane] = 1'b1;
          fifo_reads[lane].push_back(now);
        end
      end
    endfunction
  endclass

endpackage
