// ----------------------------------------------------------------------
// lsc_tb_main_pipe.sv
// Main-pipe stand-in driving the main-output tap
// ----------------------------------------------------------------------

module lsc_tb_main_pipe (
  input  logic        clk,
  input  int          cycle,
  input  logic        raw_tvalid,
  input  logic        raw_tready,
  input  logic [23:0] raw_tdata,
  input  logic [1:0]  raw_tuser,
  input  logic        raw_tlast,
  output logic        main_tvalid,
  output logic        main_tready,
  output logic [59:0] main_tdata,
  output logic        main_tuser,
  output logic        main_tlast
);

  import lsc_tb_pkg::*;

  // ====================================================================
  // Settings, written by the test
  // ====================================================================

  int lead_extra;          // cycles beyond the minimum lead of rule 1
  int frame_gap;           // cycles from the last beat of a frame to the next frame
  int latency;             // lower bound from the raw beat of the same position
  int line_gap;            // idle cycles after the last beat of a line
  int line_start_stall;    // stall before the first beat of every line
  int frame_end_stall;     // stall before the last beat of every frame
  int stall_percent;
  int stall_max;
  int stall_style;         // 0 valid low, 1 ready low, 2 either

  // One beat placed at the minimum lead minus short_by
  int short_frame;
  int short_line;
  int short_word;
  int short_by;

  // Framing error: 1 tlast one word early, 2 frame start on a middle beat
  int framing_frame;
  int framing_line;
  int framing_kind;

  // Pixel errors
  error_list pixel_errors;
  int channel_error_frame;
  int channel_error_channel;
  int channel_error_delta;
  int random_error_percent[int];
  int random_error_min[int];
  int random_error_max[int];

  // Replay of model vectors
  bit          replay;
  logic [63:0] replay_beat[$];

  regs_t params_queue[$];
  int    errors;

  // ====================================================================
  // State
  // ====================================================================

  raw_lines    lines;
  bit          raw_active;

  int          frame;
  int          line;
  int          word;
  int          lines_done;
  int          last_beat_cycle;
  int          last_frame_end_cycle;
  int          stall_left;
  bit          stall_ready_low;
  bit          line_stall_done;
  bit          end_stall_done;
  int          pending_earliest;
  bit          data_cached;
  logic [59:0] cached_data;
  logic [31:0] rng;

  int          line_first_cycle;
  int          line_period_min;
  int          line_period_max;
  int          line_periods;

  function automatic void defaults();
    lead_extra = 0;
    frame_gap = GAP_CYCLES;
    latency = 0;
    line_gap = 0;
    line_start_stall = 0;
    frame_end_stall = 0;
    stall_percent = 0;
    stall_max = 1;
    stall_style = 0;
    short_frame = -1;
    short_line = 0;
    short_word = 0;
    short_by = 0;
    framing_frame = -1;
    framing_line = 0;
    framing_kind = 0;
    channel_error_frame = -1;
    channel_error_channel = 0;
    channel_error_delta = 0;
  endfunction

  initial begin
    defaults();
    replay = 0;
    errors = 0;
    rng = 32'h1234_5678;
    pixel_errors = new();
    lines = new();
    raw_active = 0;
    frame = 0;
    line = 0;
    word = 0;
    lines_done = 0;
    last_beat_cycle = -1000;
    last_frame_end_cycle = -1000;
    stall_left = 0;
    stall_ready_low = 0;
    line_stall_done = 0;
    end_stall_done = 0;
    pending_earliest = -1;
    data_cached = 0;
    cached_data = '0;
    line_first_cycle = -1;
    line_period_min = 0;
    line_period_max = 0;
    line_periods = 0;
    main_tvalid = 0;
    main_tready = 0;
    main_tdata = '0;
    main_tuser = 0;
    main_tlast = 0;
  end

  function automatic logic [31:0] next_random();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic void seed(logic [31:0] value);
    rng = xorshift(value ^ 32'h9e37_79b9);
  endfunction

  function automatic void add_error(int frame_index, int x, int y, int channel, int delta);
    pixel_errors.add(frame_index, x, y, channel, delta);
  endfunction

  // Random differences of min to max on percent of the channels of frames first to last
  function automatic void random_errors(int first, int last, int percent, int min, int max);
    for (int k = first; k <= last; k++) begin
      random_error_percent[k] = percent;
      random_error_min[k] = min;
      random_error_max[k] = max;
    end
  endfunction

  // Abandons every frame in flight and restarts the line count
  function automatic void flush();
    params_queue.delete();
    raw_active = 0;
    frame = lines.frames;
    line = 0;
    word = 0;
    lines_done = 0;
    stall_left = 0;
    line_stall_done = 0;
    end_stall_done = 0;
    data_cached = 0;
  endfunction

  function automatic void reset_line_periods();
    line_first_cycle = -1;
    line_period_min = 0;
    line_period_max = 0;
    line_periods = 0;
  endfunction

  // ====================================================================
  // Raw tap, seen as the main pipe's input
  // ====================================================================

  always @(posedge clk) begin
    if (raw_tvalid && raw_tready && !raw_tuser[1])
      take_raw_beat();
    if (main_tvalid && main_tready)
      take_main_beat();
  end

  function automatic void take_raw_beat();
    if (raw_tuser[0]) begin
      if (params_queue.size() == 0) begin
        errors++;
        $display("BENCH FAIL: main pipe: raw frame %0d has no parameters", lines.frames);
        return;
      end
      lines.start_frame(params_queue.pop_front());
      raw_active = 1;
    end
    if (raw_active && lines.store(raw_tdata, cycle))
      raw_active = 0;
  endfunction

  // ====================================================================
  // Main tap bookkeeping
  // ====================================================================

  function automatic void take_main_beat();
    regs_t r;
    r = lines.frame_regs(frame);
    last_beat_cycle = cycle;
    if (word == 0) begin
      if (line > 0 && line_first_cycle >= 0) begin
        if (line_periods == 0 || cycle - line_first_cycle < line_period_min)
          line_period_min = cycle - line_first_cycle;
        if (line_periods == 0 || cycle - line_first_cycle > line_period_max)
          line_period_max = cycle - line_first_cycle;
        line_periods++;
      end
      line_first_cycle = cycle;
    end
    line_stall_done = 0;
    end_stall_done = 0;
    data_cached = 0;
    if (advance_word(line, word, r)) begin
      lines_done++;
      if (line == frame_height(r)) begin
        line = 0;
        frame++;
        last_frame_end_cycle = cycle;
        line_first_cycle = -1;
      end
    end
  endfunction

  // ====================================================================
  // Expected main output
  // ====================================================================

  function automatic logic [59:0] beat_data(int k, int y, int w, output bit missing);
    logic [59:0] data;
    int x;
    int value;
    int delta;
    data = lines.shadow_beat(k, y, w, missing);
    for (int p = 0; p < 2; p++) begin
      x = 2 * w + p;
      for (int c = 0; c < 3; c++) begin
        value = int'(data[(p*3 + c)*10 +: 10]);
        value = pixel_errors.apply(value, k, x, y, c);
        if (k == channel_error_frame && c == channel_error_channel)
          value = offset_value(value, channel_error_delta);
        if (random_error_percent.exists(k) && (next_random() % 100) < random_error_percent[k]) begin
          delta = random_error_min[k] +
                  int'(next_random() % (random_error_max[k] - random_error_min[k] + 1));
          value = offset_value(value, delta);
        end
        data[(p*3 + c)*10 +: 10] = 10'(value);
      end
    end
    return data;
  endfunction

  // ====================================================================
  // Beat timing
  // ====================================================================

  // Earliest cycle of the next beat, or -1 while its raw words are missing
  function automatic int earliest_cycle();
    int source;
    int earliest;
    int lead;
    if (frame >= lines.frames)
      return -1;
    source = lines.lead_cycle(frame, line, word);
    if (source < 0)
      return -1;
    lead = LEAD_CYCLES + lead_extra;
    if (frame == short_frame && line == short_line && word == short_word)
      lead = LEAD_CYCLES - short_by;
    earliest = source + lead;
    if (latency > 0 && lines.taken_cycle(frame, line, word) + latency > earliest)
      earliest = lines.taken_cycle(frame, line, word) + latency;
    if (last_beat_cycle + 1 > earliest)
      earliest = last_beat_cycle + 1;
    if (line == 0 && word == 0 && last_frame_end_cycle + frame_gap > earliest)
      earliest = last_frame_end_cycle + frame_gap;
    if (word == 0 && line > 0 && last_beat_cycle + 1 + line_gap > earliest)
      earliest = last_beat_cycle + 1 + line_gap;
    return earliest;
  endfunction

  always @(negedge clk) begin
    regs_t r;
    int words;
    int earliest;
    bit missing;
    logic [59:0] data;
    logic [63:0] replayed;
    logic user;
    logic last;

    earliest = earliest_cycle();
    pending_earliest = earliest;

    if (earliest >= 0 && cycle >= earliest) begin
      r = lines.frame_regs(frame);
      words = frame_width(r) / 2;

      // Directed stalls
      if (word == 0 && !line_stall_done && line_start_stall > 0) begin
        stall_left = line_start_stall;
        stall_ready_low = 0;
        line_stall_done = 1;
      end
      if (line == frame_height(r) - 1 && word == words - 1 && !end_stall_done &&
          frame_end_stall > 0) begin
        stall_left = frame_end_stall;
        stall_ready_low = 0;
        end_stall_done = 1;
      end

      // Random stalls
      if (stall_left == 0 && stall_percent > 0 && (next_random() % 100) < stall_percent) begin
        stall_left = 1 + int'(next_random() % stall_max);
        case (stall_style)
          0:       stall_ready_low = 0;
          1:       stall_ready_low = 1;
          default: stall_ready_low = next_random() % 2 == 1;
        endcase
      end

      if (replay) begin
        replayed = (replay_beat.size() > 0) ? replay_beat[0] : '1;
        data = replayed[59:0];
        user = replayed[61];
        last = replayed[60];
      end else begin
        // Computed once per beat, so that the data holds through a stall
        if (!data_cached) begin
          cached_data = beat_data(frame, line, word, missing);
          data_cached = 1;
          if (missing) begin
            errors++;
            $display("BENCH FAIL: main pipe: raw words of frame %0d line %0d missing", frame, line);
          end
        end
        data = cached_data;
        user = (line == 0 && word == 0);
        last = (word == words - 1);
        if (frame == framing_frame && line == framing_line) begin
          if (framing_kind == 1)
            last = (word == words - 2);
          if (framing_kind == 2)
            user = (word == words / 2);
        end
      end

      if (stall_left > 0) begin
        stall_left--;
        main_tvalid <= stall_ready_low;
        main_tready <= 0;
        main_tdata  <= stall_ready_low ? data : {next_random(), next_random()};
        main_tuser  <= stall_ready_low ? user : next_random() % 2 == 1;
        main_tlast  <= stall_ready_low ? last : next_random() % 2 == 1;
      end else begin
        main_tvalid <= 1;
        main_tready <= 1;
        main_tdata  <= data;
        main_tuser  <= user;
        main_tlast  <= last;
        if (replay && replay_beat.size() > 0)
          void'(replay_beat.pop_front());
      end
    end else begin
      main_tvalid <= 0;
      main_tready <= next_random() % 2 == 1;
      main_tdata  <= {next_random(), next_random()};
      main_tuser  <= next_random() % 2 == 1;
      main_tlast  <= next_random() % 2 == 1;
    end
  end

endmodule
