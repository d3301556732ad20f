// ----------------------------------------------------------------------
// lsc_tb_scoreboard.sv
// Port-level prediction of status records and fault
// ----------------------------------------------------------------------

module lsc_tb_scoreboard (
  input  logic        clk,
  input  int          cycle,
  input  logic        rst_n,
  input  logic        raw_tvalid,
  input  logic        raw_tready,
  input  logic [23:0] raw_tdata,
  input  logic [1:0]  raw_tuser,
  input  logic        raw_tlast,
  input  logic        main_tvalid,
  input  logic        main_tready,
  input  logic [59:0] main_tdata,
  input  logic        main_tuser,
  input  logic        main_tlast,
  input  logic        sts_tvalid,
  input  logic        sts_tready,
  input  logic [31:0] sts_tdata,
  input  logic        sts_tlast,
  input  logic        fault
);

  import lsc_tb_pkg::*;

  localparam int RING   = 16;
  localparam int WORDS  = 960;
  localparam int FRAMES = 8;
  localparam int TILES  = 64;
  localparam int NEVER  = 32'h7fff_ffff;

  // A cause other than gross must show on fault within this many cycles
  localparam int CAUSE_WINDOW = 12;

  // Cycles after which the bank copy has certainly happened
  localparam int COPY_MARGIN = 8;

  localparam int GROSS         = 0;
  localparam int BUCKET        = 1;
  localparam int UNDERRUN      = 2;
  localparam int OVERRUN       = 3;
  localparam int RAW_FRAMING   = 5;
  localparam int MAIN_FRAMING  = 6;
  localparam int PACKET        = 7;
  localparam int OVERFLOW      = 8;

  // ====================================================================
  // Results
  // ====================================================================

  int          errors;
  int          exact_lead_beats;
  int          exact_gap_frames;
  int          exact_max_lead_lines;
  int          nonzero_tiles;
  int          beats_checked;
  int          records_checked;
  int          pending;
  logic [8:0]  causes;
  bit          unspecified;
  bit          lost_seen;
  int          fifo_records;
  bit          model_check;
  logic [32:0] model_words[$];

  // ====================================================================
  // Model state
  // ====================================================================

  // Output samples and fault expectation
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_fault;
  logic        prev_valid;
  logic        prev_ready;
  logic [31:0] prev_data;
  logic        prev_last;
  bit          judged;
  int          quiet;
  int          ordinary_from;
  int          allowed_from;
  int          required_from;
  bit          fault_high;
  int          gross_cycle;
  bit          gross_reported;

  // Status records
  logic [63:0] expected[$];
  int          expected_base;
  bit          half;
  logic [31:0] first_word;

  // Status overflow window
  bit          overflow_window;
  int          overflow_first;
  int          overflow_release;

  // Packet receiver and write bank
  bit          synced;
  bit          packet_open;
  int          packet_count;
  regs_t       write_bank;
  bit          bank_complete;

  // Raw side
  bit          raw_armed;
  bit          raw_expect_start;
  int          raw_frames;
  int          raw_line;
  int          raw_word;
  int          raw_seq;
  int          raw_next_seq;
  int          raw_arm_cycle;
  regs_t       frame_regs [FRAMES];
  int          frame_base [FRAMES];
  int          frame_start [FRAMES];
  logic [23:0] ring_pixels [RING][WORDS];
  int          ring_cycle [RING][WORDS];
  int          ring_tag [RING];
  int          ring_words [RING];
  int          ring_line_words [RING];

  // Main side
  bit          main_armed;
  bit          main_expect_start;
  int          main_frame;
  int          main_line;
  int          main_word;
  int          main_frames_done;
  int          main_end [FRAMES];
  int          main_seq;
  int          main_seq_words;
  int          main_seq_done;
  int          main_seq_end [RING];
  int          tile_count [TILES][3];
  int          tile_max [TILES];
  int          bucket;
  int          frame_number;

  initial begin
    errors = 0;
    exact_lead_beats = 0;
    exact_gap_frames = 0;
    exact_max_lead_lines = 0;
    nonzero_tiles = 0;
    beats_checked = 0;
    records_checked = 0;
    model_check = 0;
    judged = 0;
    quiet = 0;
    gross_reported = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_data = '0;
    prev_last = 0;
    out_valid = 0;
    out_data = '0;
    out_last = 0;
    out_fault = 0;
    expected_base = 0;
    reset_model();
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void reset_model();
    expected.delete();
    expected_base = 0;
    pending = 0;
    half = 0;
    first_word = '0;
    causes = '0;
    unspecified = 0;
    lost_seen = 0;
    fifo_records = -1;
    overflow_window = 0;
    overflow_first = 0;
    overflow_release = 0;
    allowed_from = NEVER;
    required_from = NEVER;
    fault_high = 0;
    gross_cycle = -1;
    ordinary_from = NEVER;
    synced = 0;
    packet_open = 0;
    packet_count = 0;
    write_bank = '0;
    bank_complete = 0;
    raw_armed = 0;
    raw_expect_start = 1;
    raw_frames = 0;
    raw_line = 0;
    raw_word = 0;
    raw_seq = 0;
    raw_next_seq = 0;
    raw_arm_cycle = 0;
    for (int i = 0; i < RING; i++) begin
      ring_tag[i] = -1;
      ring_words[i] = 0;
      ring_line_words[i] = 0;
      main_seq_end[i] = 0;
    end
    for (int i = 0; i < FRAMES; i++) begin
      frame_regs[i] = '0;
      frame_base[i] = 0;
      frame_start[i] = 0;
      main_end[i] = 0;
    end
    main_armed = 0;
    main_expect_start = 1;
    main_frame = -1;
    main_line = 0;
    main_word = 0;
    main_frames_done = 0;
    main_seq = 0;
    main_seq_words = 0;
    main_seq_done = 0;
    clear_tiles();
    bucket = 0;
    frame_number = 0;
  endfunction

  function automatic void clear_tiles();
    for (int j = 0; j < TILES; j++) begin
      tile_max[j] = 0;
      for (int c = 0; c < 3; c++)
        tile_count[j][c] = 0;
    end
  endfunction

  // ====================================================================
  // Causes
  // ====================================================================

  function automatic void raise(int cause, int t, string why);
    if (!causes[cause])
      $display("note: cycle %0d: cause %0d expected: %s", t, cause, why);
    causes[cause] = 1;
    if (cause == GROSS) begin
      if (gross_cycle < 0 && !fault_high && allowed_from == NEVER)
        gross_cycle = t;
      if (t + 3 < allowed_from)
        allowed_from = t + 3;
      if (t + 3 < required_from)
        required_from = t + 3;
    end else begin
      if (t + 1 < allowed_from)
        allowed_from = t + 1;
      if (t + CAUSE_WINDOW < required_from)
        required_from = t + CAUSE_WINDOW;
      if (cause != BUCKET)
        unspecified = 1;
    end
  endfunction

  // Outcome left open: fault may rise, and records are no longer judged
  function automatic void undefined(int t, string why);
    $display("note: cycle %0d: outcome not specified from here: %s", t, why);
    if (t + 1 < allowed_from)
      allowed_from = t + 1;
    unspecified = 1;
  endfunction

  function automatic void open_overflow_window();
    if (expected.size() != 0 || half)
      error("status FIFO not empty when the overflow window opens");
    overflow_window = 1;
    overflow_first = expected_base;
    if (cycle + 1 < allowed_from)
      allowed_from = cycle + 1;
  endfunction

  // Called when sts_tready rises again, with no record being made
  function automatic void close_overflow_window();
    overflow_release = expected_base + expected.size();
    if (cycle + 1 < required_from)
      required_from = cycle + 1;
    causes[OVERFLOW] = 1;
  endfunction

  // ====================================================================
  // Output sampling and fault checks, in the middle of each cycle
  // ====================================================================

  always @(negedge clk) begin
    out_valid = sts_tvalid;
    out_data  = sts_tdata;
    out_last  = sts_tlast;
    out_fault = fault;

    if (quiet > 0) begin
      quiet--;
      if (fault !== 1'b0 || sts_tvalid !== 1'b0)
        error($sformatf("fault=%b sts_tvalid=%b while the internal reset is asserted", fault,
                        sts_tvalid));
    end else if (judged) begin
      if (fault !== 1'b0 && fault !== 1'b1)
        error("fault is unknown");
      if (fault === 1'b1 && cycle < allowed_from)
        error("fault high without a cause");
      if (fault !== 1'b1 && cycle >= required_from)
        error($sformatf("fault low, expected high from cycle %0d", required_from));
      if (fault !== 1'b1 && fault_high)
        error("fault fell without a reset");
      if (fault === 1'b1 && !fault_high) begin
        fault_high = 1;
        if (gross_cycle >= 0 && !gross_reported) begin
          gross_reported = 1;
          $display("FIGURE gross_latency_cycles %0d", cycle - gross_cycle);
        end
      end
    end
  end

  // ====================================================================
  // Transfers, at the clock edge that takes them
  // ====================================================================

  // rst_n is read at the rising edge only, where it is stable. Low there means that the
  // internal reset holds for the next three cycles: the rest of this one and two in the
  // synchronizer.
  always @(posedge clk) begin
    if (!rst_n) begin
      judged = 1;
      quiet = 3;
      reset_model();
      ordinary_from = cycle + 3;
      prev_valid = 0;
    end else if (judged && cycle >= ordinary_from) begin
      status_transfer();
      if (!unspecified && main_tvalid && main_tready)
        main_beat(cycle);
      if (!unspecified && raw_tvalid && raw_tready)
        raw_beat(cycle);
    end
  end

  // ====================================================================
  // Status stream
  // ====================================================================

  function automatic string describe(logic [63:0] record);
    if (record[63:62] == 2'b01)
      return $sformatf("tile row %0d col %0d lost %0d max %0d counts R %0d G %0d B %0d",
                       record[60:53], record[52:47], record[61], record[41:32],
                       record[9:0], record[19:10], record[29:20]);
    if (record[63:62] == 2'b10)
      return $sformatf("frame %0d lost %0d causes %03h bucket %0d",
                       record[60:53], record[61], record[40:32], record[15:0]);
    return $sformatf("bad record %016h", record);
  endfunction

  function automatic void status_transfer();
    logic [63:0] record;
    int kept;

    // Stream rule: a word offered and not taken stays
    if (prev_valid && !prev_ready &&
        (!out_valid || out_data !== prev_data || out_last !== prev_last))
      error("sts_tvalid or the status word changed before a transfer");
    prev_valid = out_valid;
    prev_ready = sts_tready;
    prev_data  = out_data;
    prev_last  = out_last;

    if (!(out_valid && sts_tready))
      return;

    if (model_check) begin
      if (model_words.size() == 0)
        error($sformatf("status word %09h beyond the model's words", {out_last, out_data}));
      else begin
        if (model_words[0] !== {out_last, out_data})
          error($sformatf("status word %09h, model has %09h", {out_last, out_data}, model_words[0]));
        void'(model_words.pop_front());
      end
    end

    if (unspecified)
      return;

    if (!half) begin
      if (out_last !== 1'b0)
        error("sts_tlast high on the first word of a record");
      first_word = out_data;
      half = 1;
      return;
    end
    half = 0;
    if (out_last !== 1'b1)
      error("sts_tlast low on the second word of a record");
    record = {first_word, out_data};

    // A record with the lost flag ends the overflow window
    if (overflow_window && record[61]) begin
      lost_seen = 1;
      kept = expected_base - overflow_first;
      fifo_records = kept;
      $display("note: %0d records kept in the status FIFO before the loss (TILES_PER_ROW = %0d)",
               kept, kept - 1);
      if (!(kept == 21 || kept == 25 || kept == 31 || kept == 33 || kept == 41))
        error($sformatf("%0d records kept before the loss, expected 2*T+2 words", kept));
      while (expected_base < overflow_release && expected.size() > 0) begin
        void'(expected.pop_front());
        expected_base++;
      end
      if (expected_base != overflow_release || expected.size() == 0)
        error($sformatf("lost record %s does not follow the release", describe(record)));
      else begin
        expected[0][61] = 1'b1;
        if (record !== expected[0])
          error($sformatf("record %s, expected %s", describe(record), describe(expected[0])));
        records_checked++;
      end
      overflow_window = 0;
      unspecified = 1;
      pending = 0;
      return;
    end

    if (expected.size() == 0) begin
      error($sformatf("unexpected record %s", describe(record)));
      return;
    end
    if (record !== expected[0])
      error($sformatf("record %s, expected %s", describe(record), describe(expected[0])));
    void'(expected.pop_front());
    expected_base++;
    pending = expected.size();
    records_checked++;
  endfunction

  function automatic void push_record(logic [63:0] record);
    expected.push_back(record);
    pending = expected.size();
  endfunction

  // Called by the test at the end of a phase, when every record should have arrived
  function automatic void check_drained(string phase);
    if (unspecified)
      return;
    if (half)
      error($sformatf("%s: status record cut after its first word", phase));
    if (expected.size() != 0)
      error($sformatf("%s: %0d records missing, first %s", phase, expected.size(),
                      describe(expected[0])));
  endfunction

  // ====================================================================
  // Raw tap
  // ====================================================================

  // 0 unlocked, 1 locked, 2 too close to the copy to tell
  function automatic int lock_state(int t);
    int k;
    int start;
    if (raw_frames == 0)
      return 0;
    k = raw_frames - 1;
    if (k >= 1 && main_frames_done < k)
      return 1;
    start = frame_start[k % FRAMES];
    if (k >= 1 && main_end[(k - 1) % FRAMES] > start)
      start = main_end[(k - 1) % FRAMES];
    return (t >= start + COPY_MARGIN) ? 0 : 2;
  endfunction

  function automatic void raw_beat(int t);
    if (raw_tuser[1])
      configuration_beat(t);
    else
      pixel_beat(t);
  endfunction

  function automatic void configuration_beat(int t);
    case (lock_state(t))
      1: begin
        raise(PACKET, t, "configuration beat while the write bank is locked");
        return;
      end
      2: begin
        undefined(t, "configuration beat within a few cycles of the bank copy");
        return;
      end
      default: ;
    endcase
    if (!packet_open) begin
      packet_open = 1;
      packet_count = 0;
      bank_complete = 0;
    end
    if (packet_count < PACKET_BEATS)
      write_bank[packet_count] = raw_tdata[15:0];
    packet_count++;
    if (packet_count == PACKET_BEATS + 1)
      raise(PACKET, t, "packet longer than 47 beats");
    if (raw_tlast) begin
      $display("note: cycle %0d: packet of %0d beats ends", t, packet_count);
      packet_open = 0;
      if (packet_count == PACKET_BEATS) begin
        bank_complete = 1;
        synced = 1;
      end else if (packet_count < PACKET_BEATS && synced)
        raise(PACKET, t, "packet shorter than 47 beats");
    end
  endfunction

  function automatic void start_raw_frame(int t);
    int k;
    int width;
    int height;
    if (raw_frames >= 1 && lock_state(t) != 0) begin
      undefined(t, "raw frame start before the copy of the previous frame");
      return;
    end
    if (raw_frames - main_frames_done >= FRAMES - 1) begin
      error("bench: raw side too many frames ahead");
      return;
    end
    k = raw_frames;
    width = frame_width(write_bank);
    height = frame_height(write_bank);
    if (width < 16 || width > 2 * WORDS || width % 2 != 0 || height < 4 ||
        tile_width(write_bank) < 8 || tile_width(write_bank) % 2 != 0 ||
        tile_height(write_bank) < 2 ||
        (width + tile_width(write_bank) - 1) / tile_width(write_bank) > 20 ||
        (height + tile_height(write_bank) - 1) / tile_height(write_bank) > 256) begin
      error("bench: frame geometry outside the range that every TILES_PER_ROW accepts");
      unspecified = 1;
      return;
    end
    frame_regs[k % FRAMES] = write_bank;
    frame_start[k % FRAMES] = t;
    frame_base[k % FRAMES] = raw_next_seq;
    if (!raw_armed)
      raw_arm_cycle = t;
    raw_armed = 1;
    raw_frames++;
    raw_line = 0;
    raw_word = 0;
    raw_expect_start = 0;
  endfunction

  function automatic void pixel_beat(int t);
    regs_t r;
    int words;
    int slot;
    if (packet_open) begin
      packet_open = 0;
      if (synced) begin
        raise(PACKET, t, "pixel beat inside a packet");
        return;
      end
    end
    if (!raw_armed) begin
      if (raw_tuser[0] && bank_complete)
        start_raw_frame(t);
      if (!raw_armed || unspecified)
        return;
    end else if (raw_expect_start) begin
      if (!raw_tuser[0]) begin
        raise(RAW_FRAMING, t, "raw beat after the last line without a frame start");
        return;
      end
      if (!bank_complete) begin
        undefined(t, "raw frame start with an incomplete write bank");
        return;
      end
      start_raw_frame(t);
      if (unspecified)
        return;
    end else if (raw_tuser[0]) begin
      raise(RAW_FRAMING, t, "raw frame start inside a frame");
      return;
    end

    r = frame_regs[(raw_frames - 1) % FRAMES];
    words = frame_width(r) / 2;
    if (raw_word == 0) begin
      raw_seq = raw_next_seq;
      raw_next_seq++;
      slot = raw_seq % RING;
      ring_tag[slot] = raw_seq;
      ring_words[slot] = 0;
      ring_line_words[slot] = words;
      check_overrun(raw_seq, t);
      if (unspecified)
        return;
    end
    if (raw_tlast !== (raw_word == words - 1)) begin
      raise(RAW_FRAMING, t, "raw_tlast in the wrong place");
      return;
    end
    slot = raw_seq % RING;
    ring_pixels[slot][raw_word] = raw_tdata;
    ring_cycle[slot][raw_word] = t;
    ring_words[slot] = raw_word + 1;
    raw_word++;
    if (raw_word == words) begin
      raw_word = 0;
      raw_line++;
      if (raw_line == frame_height(r))
        raw_expect_start = 1;
    end
  endfunction

  // Rule 3, with lines counted over all armed frames
  function automatic void check_overrun(int seq, int t);
    int older;
    int words;
    bit reached;
    if (seq < 5)
      return;
    older = seq - 5;
    if (main_seq_done > older && main_seq_end[older % RING] < t) begin
      if (main_seq_end[older % RING] == t - 1)
        exact_max_lead_lines++;
      return;
    end
    words = ring_line_words[older % RING];
    reached = (main_seq > older) || (main_seq == older && main_seq_words >= words - 11);
    if (reached)
      undefined(t, "raw line starts between the two bounds of rule 3");
    else
      raise(OVERRUN, t, "raw line y+5 starts before main beat (y, Wd-12)");
  endfunction

  // ====================================================================
  // Main tap
  // ====================================================================

  function automatic logic [11:0] raw_pixel(int k, int x, int y, output bit missing);
    regs_t r;
    int xc;
    int yc;
    int seq;
    int slot;
    logic [23:0] pair;
    r = frame_regs[k % FRAMES];
    xc = (x < 0) ? 0 : (x >= frame_width(r)) ? frame_width(r) - 1 : x;
    yc = (y < 0) ? 0 : (y >= frame_height(r)) ? frame_height(r) - 1 : y;
    seq = frame_base[k % FRAMES] + yc;
    slot = seq % RING;
    missing = (ring_tag[slot] != seq) || (ring_words[slot] <= xc / 2);
    pair = ring_pixels[slot][xc / 2];
    return (xc % 2) ? pair[23:12] : pair[11:0];
  endfunction

  function automatic void main_beat(int t);
    regs_t r;
    int words;
    int height;
    int need_line;
    int need_word;
    int seq;
    int slot;
    int x;
    int column;
    int shadow;
    int seen;
    int difference;
    int largest;
    int over [3];
    bit missing;
    bit absent;
    bit error_beat;
    bit gross_beat;
    logic [2:0][2:0][11:0] window;
    logic [29:0] result;
    logic [63:0] record;

    // Arming and frame starts
    if (!main_armed) begin
      if (!(main_tuser && raw_armed))
        return;
      if (t <= raw_arm_cycle + 3) begin
        undefined(t, "main frame start next to the raw arming");
        return;
      end
      main_armed = 1;
      main_expect_start = 1;
    end
    if (main_expect_start) begin
      if (!main_tuser) begin
        raise(MAIN_FRAMING, t, "main beat after the last line without a frame start");
        return;
      end
      main_frame++;
      if (main_frame >= raw_frames) begin
        raise(UNDERRUN, t, "main frame start before its raw frame");
        return;
      end
      if (main_frame >= 1 && t < main_end[(main_frame - 1) % FRAMES] + GAP_CYCLES) begin
        raise(UNDERRUN, t, "main frame gap below rule 2");
        return;
      end
      if (main_frame >= 1 && t == main_end[(main_frame - 1) % FRAMES] + GAP_CYCLES)
        exact_gap_frames++;
      main_expect_start = 0;
      main_line = 0;
      main_word = 0;
      main_seq = frame_base[main_frame % FRAMES];
      main_seq_words = 0;
      clear_tiles();
    end else if (main_tuser) begin
      raise(MAIN_FRAMING, t, "main frame start inside a frame");
      return;
    end

    r = frame_regs[main_frame % FRAMES];
    words = frame_width(r) / 2;
    height = frame_height(r);
    if (main_tlast !== (main_word == words - 1)) begin
      raise(MAIN_FRAMING, t, "main_tlast in the wrong place");
      return;
    end

    // Rule 1
    need_line = (main_line + 1 < height) ? main_line + 1 : height - 1;
    need_word = (main_word + 1 < words) ? main_word + 1 : words - 1;
    seq = frame_base[main_frame % FRAMES] + need_line;
    slot = seq % RING;
    if (ring_tag[slot] != seq || ring_words[slot] <= need_word ||
        ring_cycle[slot][need_word] + LEAD_CYCLES > t) begin
      raise(UNDERRUN, t, "main beat breaks rule 1");
      return;
    end
    if (ring_cycle[slot][need_word] + LEAD_CYCLES == t)
      exact_lead_beats++;

    // Differences
    largest = 0;
    error_beat = 0;
    gross_beat = 0;
    over = '{0, 0, 0};
    missing = 0;
    for (int p = 0; p < 2; p++) begin
      x = 2 * main_word + p;
      for (int dy = 0; dy < 3; dy++)
        for (int dx = 0; dx < 3; dx++) begin
          window[dy][dx] = raw_pixel(main_frame, x + dx - 1, main_line + dy - 1, absent);
          missing |= absent;
        end
      result = shadow_pixel(window, x[0], main_line[0], r);
      for (int c = 0; c < 3; c++) begin
        shadow = int'(result[c*10 +: 10]);
        seen = int'(main_tdata[(p*3 + c)*10 +: 10]);
        difference = (shadow > seen) ? shadow - seen : seen - shadow;
        if (difference > largest)
          largest = difference;
        if (difference > tolerance(r, c)) begin
          over[c]++;
          error_beat = 1;
        end
        if (difference > gross_limit(r))
          gross_beat = 1;
      end
    end
    if (missing) begin
      error("bench: raw words of a checked beat are missing");
      return;
    end
    beats_checked++;
    if (gross_beat)
      raise(GROSS, t, "difference above the gross limit");

    // Tile of this beat
    column = (2 * main_word) / tile_width(r);
    for (int c = 0; c < 3; c++) begin
      tile_count[column][c] += over[c];
      if (tile_count[column][c] > 1023)
        tile_count[column][c] = 1023;
    end
    if (largest > tile_max[column])
      tile_max[column] = largest;

    // Leaky bucket
    if (error_beat) begin
      bucket += bucket_inc(r);
      if (bucket > 65535)
        bucket = 65535;
      if (bucket > bucket_limit(r))
        raise(BUCKET, t, "bucket above its limit after an error beat");
    end
    if (main_word == words - 1) begin
      bucket -= bucket_leak(r);
      if (bucket < 0)
        bucket = 0;
      if (bucket > bucket_limit(r))
        raise(BUCKET, t, "bucket above its limit after the leak");
    end

    // Tile record
    if ((main_line % tile_height(r) == tile_height(r) - 1 || main_line == height - 1) &&
        (main_word == words - 1 || (2 * (main_word + 1)) / tile_width(r) != column)) begin
      record[63:32] = {2'b01, 1'b0, 8'(main_line / tile_height(r)), 6'(column), 5'b0,
                       10'(tile_max[column])};
      record[31:0]  = {2'b00, 10'(tile_count[column][2]), 10'(tile_count[column][1]),
                       10'(tile_count[column][0])};
      push_record(record);
      if (record[29:0] != 0)
        nonzero_tiles++;
      tile_max[column] = 0;
      for (int c = 0; c < 3; c++)
        tile_count[column][c] = 0;
    end

    // Position
    main_word++;
    main_seq_words = main_word;
    if (main_word == words) begin
      main_seq_end[main_seq % RING] = t;
      main_seq_done = main_seq + 1;
      main_seq++;
      main_seq_words = 0;
      main_word = 0;
      main_line++;
      if (main_line == height) begin
        record[63:32] = {2'b10, 1'b0, 8'(frame_number), 12'b0, causes};
        record[31:0]  = {16'b0, 16'(bucket)};
        push_record(record);
        frame_number = (frame_number + 1) % 256;
        main_end[main_frame % FRAMES] = t;
        main_frames_done = main_frame + 1;
        main_expect_start = 1;
      end
    end
  endfunction

endmodule
