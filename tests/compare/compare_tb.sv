// ----------------------------------------------------------------------
// compare_tb.sv
// Stimulus and port trace for the level comparison
// ----------------------------------------------------------------------

module compare_tb;

  import lsc_tb_pkg::*;

  // ====================================================================
  // Clock, reset and ports
  // ====================================================================

  logic        clk;
  logic        rst_n;
  int          cycle;

  logic        raw_tvalid;
  logic        raw_tready;
  logic [23:0] raw_tdata;
  logic [1:0]  raw_tuser;
  logic        raw_tlast;
  logic        main_tvalid;
  logic        main_tready;
  logic [59:0] main_tdata;
  logic        main_tuser;
  logic        main_tlast;
  logic        sts_tvalid;
  logic        sts_tready;
  logic [31:0] sts_tdata;
  logic        sts_tlast;
  logic        fault;
  logic [7:0]  scan_out;

  velvetleaf_lsc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .raw_tvalid  (raw_tvalid),
    .raw_tready  (raw_tready),
    .raw_tdata   (raw_tdata),
    .raw_tuser   (raw_tuser),
    .raw_tlast   (raw_tlast),
    .main_tvalid (main_tvalid),
    .main_tready (main_tready),
    .main_tdata  (main_tdata),
    .main_tuser  (main_tuser),
    .main_tlast  (main_tlast),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (sts_tready),
    .sts_tdata   (sts_tdata),
    .sts_tlast   (sts_tlast),
    .fault       (fault),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  lsc_tb_main_pipe main_pipe (.*);

  // Inputs change at the falling edge, and outputs are sampled there
  initial begin
    clk = 0;
    forever #4.489 clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    rst_n      = 1;
    raw_tvalid = 0;
    raw_tready = 0;
    raw_tdata  = '0;
    raw_tuser  = '0;
    raw_tlast  = 0;
    sts_tready = 0;
  end

  // ====================================================================
  // Run control and figures
  // ====================================================================

  string scenario;
  int    seed;
  int    errors;
  int    figures[string];

  localparam int CYCLE_LIMIT = 150000;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("COMPARE FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void figure(string name, int value);
    figures[name] = value;
  endfunction

  always @(negedge clk)
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: scenario did not finish");
      finish_run();
    end

  // ====================================================================
  // Port trace
  // ====================================================================

  // A line holds one cycle: the inputs sampled at its end and the outputs
  // it shows, then the sticky fault causes, which records carry only
  // while the records are specified.
  int          trace_file;
  logic [94:0] inputs;
  logic [31:0] shown_data;
  logic        shown_valid;
  logic        shown_last;
  logic        shown_fault;
  logic [7:0]  shown_scan;
  logic [8:0]  shown_causes;

  initial begin
    string path;
    trace_file = 0;
    if ($value$plusargs("trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0)
        $fatal(1, "cannot open trace %s", path);
    end
    shown_valid  = 0;
    shown_data   = '0;
    shown_last   = 0;
    shown_fault  = 0;
    shown_scan   = '0;
    shown_causes = '0;
  end

  always @(negedge clk) begin
    inputs = {rst_n, raw_tvalid, raw_tready, raw_tuser, raw_tlast, raw_tdata,
              main_tvalid, main_tready, main_tuser, main_tlast, main_tdata, sts_tready};
    if (trace_file != 0 && cycle > 0)
      $fwrite(trace_file, "%0d %024h %b %08h %b %b %02h %03h\n", cycle - 1, inputs, shown_valid,
              shown_data, shown_last, shown_fault, shown_scan, shown_causes);
    shown_valid  = sts_tvalid;
    shown_data   = sts_tdata;
    shown_last   = sts_tlast;
    shown_fault  = fault;
    shown_scan   = scan_out;
    shown_causes = dut.u_fault_ctrl.causes;
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  logic [31:0] raw_random;
  logic [31:0] sts_random;

  function automatic logic [31:0] random32();
    raw_random = xorshift(raw_random);
    return raw_random;
  endfunction

  function automatic int random_between(int low, int high);
    return random_range(raw_random, low, high);
  endfunction

  // ====================================================================
  // Status stream ready
  // ====================================================================

  int sts_low_percent;

  initial sts_low_percent = 0;

  always @(negedge clk) begin
    sts_random = xorshift(sts_random);
    sts_tready <= (sts_random % 100) >= sts_low_percent;
  end

  // ====================================================================
  // Raw source
  // ====================================================================

  int raw_stall_percent;   // chance of a stall before a beat
  int raw_stall_max;       // longest stall in cycles
  bit raw_stall_inside;    // stalls only between two beats of one line
  int raw_line_idle_max;   // random idle cycles before a line
  int raw_gate_lines;      // rule 3 gate in lines, 0 for none
  int raw_frames_sent;
  int raw_lines_sent;
  int raw_frame_start_cycle;
  int raw_frame;
  int raw_line;
  int raw_word;

  initial begin
    raw_stall_percent     = 0;
    raw_stall_max         = 1;
    raw_stall_inside      = 0;
    raw_line_idle_max     = 0;
    raw_gate_lines        = 5;
    raw_frames_sent       = 0;
    raw_lines_sent        = 0;
    raw_frame_start_cycle = -1000;
    raw_frame             = -1;
    raw_line              = 0;
    raw_word              = 0;
  end

  task automatic raw_junk();
    logic [31:0] junk;
    junk = random32();
    raw_tvalid <= 0;
    raw_tready <= junk[31];
    raw_tdata  <= junk[23:0];
    raw_tuser  <= junk[25:24];
    raw_tlast  <= junk[26];
  endtask

  task automatic raw_offer(logic ready, logic [23:0] data, logic [1:0] user, logic last);
    raw_tvalid <= 1;
    raw_tready <= ready;
    raw_tdata  <= data;
    raw_tuser  <= user;
    raw_tlast  <= last;
  endtask

  task automatic raw_idle();
    raw_junk();
    @(negedge clk);
  endtask

  // One transfer, after a random stall with valid or ready low
  task automatic raw_send(logic [23:0] data, logic [1:0] user, logic last, bit within_line);
    int length;
    bit ready_low;
    if (raw_stall_percent > 0 && (within_line || !raw_stall_inside) &&
        random32() % 100 < raw_stall_percent) begin
      length = random_between(1, raw_stall_max);
      ready_low = random32() % 2 == 1;
      repeat (length) begin
        if (ready_low)
          raw_offer(0, data, user, last);
        else
          raw_junk();
        @(negedge clk);
      end
    end
    raw_offer(1, data, user, last);
    @(negedge clk);
    raw_junk();
  endtask

  // A packet waits until the bank copy of the latest raw frame has certainly happened
  task automatic raw_wait_unlock();
    if (raw_frames_sent == 0)
      return;
    while (!(main_pipe.frame >= raw_frames_sent - 1 &&
             cycle >= main_pipe.last_frame_end_cycle + 8 &&
             cycle >= raw_frame_start_cycle + 8))
      raw_idle();
  endtask

  task automatic send_packet(regs_t r);
    logic [31:0] junk;
    if (!geometry_in_range(r))
      fail("packet geometry outside the specified range");
    raw_wait_unlock();
    for (int k = 0; k < PACKET_BEATS; k++) begin
      junk = random32();
      raw_send({junk[7:0], r[k]}, {1'b1, junk[31]}, k == PACKET_BEATS - 1, 0);
    end
  endtask

  // Geometry of every frame sent, for the monitors
  int frame_words[$];
  int frame_lines[$];

  task automatic send_frame(regs_t r);
    int words;
    words = frame_width(r) / 2;
    main_pipe.params_queue.push_back(r);
    frame_words.push_back(words);
    frame_lines.push_back(frame_height(r));
    raw_frame = raw_frames_sent;
    for (int y = 0; y < frame_height(r); y++) begin
      if (raw_line_idle_max > 0)
        repeat (random_between(0, raw_line_idle_max)) raw_idle();
      while (raw_gate_lines > 0 && main_pipe.lines_done < raw_lines_sent - raw_gate_lines + 1)
        raw_idle();
      for (int w = 0; w < words; w++) begin
        raw_line = y;
        raw_word = w;
        raw_send(random32() & 24'hffffff, {1'b0, y == 0 && w == 0}, w == words - 1, w > 0);
        if (y == 0 && w == 0) begin
          raw_frames_sent++;
          raw_frame_start_cycle = cycle - 1;
        end
      end
      raw_lines_sent++;
    end
  endtask

  task automatic packet_and_frame(regs_t r);
    send_packet(r);
    send_frame(r);
  endtask

  function automatic regs_t make_regs(int width, int height, int tile_w, int tile_h);
    return random_regs(raw_random, width, height, tile_w, tile_h, 1 + random_between(0, 1));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_main_done();
    while (main_pipe.frame < raw_frames_sent)
      @(negedge clk);
  endtask

  // Main lead above the minimum from the first beat of the next frame sent
  task automatic lead_from_next_frame(int extra);
    fork
      begin
        automatic int frame_index = raw_frames_sent;
        automatic int setting = extra;
        while (main_pipe.frame < frame_index)
          @(negedge clk);
        main_pipe.lead_extra = setting;
      end
    join_none
  endtask

  // ====================================================================
  // Tap monitors
  // ====================================================================

  // Raw transfers by frame, line and word, and rule 1 and rule 3 margins
  // seen at the ports
  int raw_taken[longint];
  int raw_seen_frame;
  int raw_seen_line;
  int raw_seen_word;
  int raw_sequence;
  int raw_idle_run;
  int main_seen_frame;
  int main_seen_line;
  int main_seen_word;
  int main_sequence;
  int main_line_end[int];
  int main_last_cycle;
  int main_idle_run;
  int first_cycle;

  initial begin
    raw_seen_frame  = -1;
    raw_seen_line   = 0;
    raw_seen_word   = 0;
    raw_sequence    = 0;
    raw_idle_run    = 0;
    main_seen_frame = 0;
    main_seen_line  = 0;
    main_seen_word  = 0;
    main_sequence   = 0;
    main_last_cycle = -1;
    main_idle_run   = 0;
    first_cycle     = -1;
  end

  function automatic longint place(int frame, int line, int word);
    return {16'(frame), 16'(line), 16'(word)};
  endfunction

  function automatic void count(string name, int amount = 1);
    if (!figures.exists(name))
      figures[name] = 0;
    figures[name] += amount;
  endfunction

  function automatic void lowest(string name, int value);
    if (!figures.exists(name) || value < figures[name])
      figures[name] = value;
  endfunction

  function automatic void highest(string name, int value);
    if (!figures.exists(name) || value > figures[name])
      figures[name] = value;
  endfunction

  function automatic void raw_monitor();
    int gap;
    if (!(raw_tvalid && raw_tready && !raw_tuser[1])) begin
      if (raw_seen_frame >= 0 && raw_seen_word > 0)
        raw_idle_run++;
      return;
    end
    if (raw_tuser[0]) begin
      raw_seen_frame++;
      if (raw_seen_frame > 0 && main_seen_frame == raw_seen_frame)
        figure($sformatf("frame%0d_raw_start_after_main", raw_seen_frame), cycle - main_last_cycle);
      raw_seen_line = 0;
      raw_seen_word = 0;
    end
    if (raw_seen_frame < 0)
      return;
    if (raw_seen_word > 0 && raw_idle_run > 0) begin
      count("raw_stall_cycles", raw_idle_run);
      count("raw_stalls");
      if (raw_idle_run == 1)
        count("raw_single_gaps");
    end
    raw_idle_run = 0;
    raw_taken[place(raw_seen_frame, raw_seen_line, raw_seen_word)] = cycle;

    // Rule 3 margin of a line start, negative where it is broken
    if (raw_seen_word == 0) begin
      if (raw_sequence >= 5) begin
        gap = main_line_end.exists(raw_sequence - 5) ? cycle - main_line_end[raw_sequence - 5] : -1;
        lowest("rule3_margin", gap);
        if (gap == 1)
          count("rule3_exact_lines");
        if (gap < 0)
          count("rule3_broken_lines");
      end
      raw_sequence++;
    end

    raw_seen_word++;
    if (raw_seen_word == frame_words[raw_seen_frame]) begin
      raw_seen_word = 0;
      raw_seen_line++;
    end
  endfunction

  function automatic void main_monitor();
    int words;
    int lines;
    longint key;
    int lead;
    if (!(main_tvalid && main_tready)) begin
      if (main_seen_word > 0)
        main_idle_run++;
      return;
    end
    if (main_seen_frame >= frame_words.size()) begin
      fail("main transfer of a frame that was not sent");
      return;
    end
    words = frame_words[main_seen_frame];
    lines = frame_lines[main_seen_frame];
    if (main_seen_word > 0 && main_idle_run > 0) begin
      count("main_stall_cycles", main_idle_run);
      count("main_stalls");
    end
    main_idle_run = 0;

    // Rule 1 lead
    key = place(main_seen_frame, clamp(main_seen_line + 1, lines), clamp(main_seen_word + 1, words));
    if (raw_taken.exists(key)) begin
      lead = cycle - raw_taken[key];
      lowest("lead_min", lead);
      lowest($sformatf("frame%0d_lead_min", main_seen_frame), lead);
      highest("lead_max", lead);
      count("beats");
      if (lead == LEAD_CYCLES)
        count("beats_at_minimum_lead");
      if (main_seen_line == 0 && main_seen_word == 0)
        figure($sformatf("frame%0d_first_lead", main_seen_frame), lead);
    end else
      count("beats_without_lead");

    // Rule 2 gap
    if (main_seen_line == 0 && main_seen_word == 0 && main_seen_frame > 0) begin
      lowest("frame_gap_min", cycle - main_last_cycle);
      if (cycle - main_last_cycle == GAP_CYCLES)
        count("frames_at_exact_gap");
    end
    main_last_cycle = cycle;

    main_seen_word++;
    if (main_seen_word == words) begin
      main_seen_word = 0;
      main_line_end[main_sequence] = cycle;
      main_sequence++;
      main_seen_line++;
      if (main_seen_line == lines) begin
        main_seen_line = 0;
        main_seen_frame++;
      end
    end
  endfunction

  always @(posedge clk) begin
    raw_monitor();
    main_monitor();
    if (sts_tready !== 1'b1)
      count("sts_low_cycles");
    if (cycle == first_cycle) begin
      figure($sformatf("reset%0d_first_raw_transfer", resets), int'(raw_tvalid && raw_tready));
      figure($sformatf("reset%0d_first_main_transfer", resets), int'(main_tvalid && main_tready));
      figure($sformatf("reset%0d_first_packet_beat", resets),
             int'(raw_tvalid && raw_tready && raw_tuser[1]));
    end
  end

`ifdef PAIR_PROBES
  // ====================================================================
  // Single-port line-buffer events
  // ====================================================================

  // The derivative's own conditions, counted to show that a scenario
  // reached them. Only the derivative's build defines PAIR_PROBES.
  logic [5:0] probe_landing;
  logic [5:0] probe_half_forward;
  logic [5:0] probe_queue_forward;
  logic [5:0] probe_blocked;

  for (genvar k = 0; k < 6; k++) begin : g_probe
    assign probe_landing[k]       = dut.g_slot[k].u_sram.landing;
    assign probe_half_forward[k]  = dut.g_slot[k].u_sram.half_forward & dut.g_slot[k].u_sram.advance_data &
                                    dut.g_slot[k].u_sram.r1_select;
    assign probe_queue_forward[k] = (|dut.g_slot[k].u_sram.queue_forward) & dut.g_slot[k].u_sram.advance_data &
                                    dut.g_slot[k].u_sram.r1_select & !dut.g_slot[k].u_sram.half_forward;
    assign probe_blocked[k]       = (|dut.u_pair_writer.queue_held[k]) & dut.u_pair_writer.read_now[k];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      count("probe_read_register_updates", $countones(probe_landing));
      count("probe_half_forwards", $countones(probe_half_forward));
      count("probe_queue_forwards", $countones(probe_queue_forward));
      count("probe_writes_behind_reads", $countones(probe_blocked));
      if (dut.u_pair_writer.push && !dut.u_pair_writer.push_pair)
        count("probe_lone_beats");
      if (dut.u_pair_writer.entry_valid == 2'b11)
        count("probe_two_entries");
      for (int i = 0; i < 2; i++)
        if (dut.u_pair_writer.stay[i])
          highest("probe_queue_wait_max", int'(dut.u_pair_writer.wait_cycles[i]) + 1);
    end
  end
`endif

  // ====================================================================
  // Reset
  // ====================================================================

  // Called at a falling edge. The reset synchronizer makes the second
  // cycle after the release the first ordinary one.
  int resets;

  initial resets = 0;

  task automatic reset_pulse(int low_cycles);
    resets++;
    figure($sformatf("reset%0d_cycle", resets), cycle);
`ifdef PAIR_PROBES
    figure($sformatf("probe_reset%0d_half_held", resets), int'(dut.u_pair_writer.half_valid));
    figure($sformatf("probe_reset%0d_queue_held", resets), $countones(dut.u_pair_writer.entry_valid));
`endif
    rst_n <= 0;
    repeat (low_cycles) @(negedge clk);
    rst_n <= 1;
    first_cycle = cycle + 2;
  endtask

  // ====================================================================
  // Scenarios
  // ====================================================================

  // Random stalls on both taps, with either valid or ready low
  task automatic scenario_stalls();
    regs_t r;
    sts_low_percent = 30;
    raw_stall_percent = (seed % 2 == 1) ? 30 : 50;
    raw_stall_max = (seed % 2 == 1) ? 6 : 12;
    raw_line_idle_max = 20;
    main_pipe.stall_percent = (seed % 2 == 1) ? 30 : 50;
    main_pipe.stall_max = (seed % 2 == 1) ? 8 : 12;
    main_pipe.stall_style = 2;
    main_pipe.lead_extra = (seed % 2 == 1) ? 0 : 5;
    for (int i = 0; i < 6; i++) begin
      case (i % 4)
        0:       r = make_regs(64, 8, 16, 4);
        1:       r = make_regs(48, 10, 12, 3);
        2:       r = make_regs(34, 9, 8, 3);
        default: r = make_regs(96, 8, 16, 4);
      endcase
      packet_and_frame(r);
    end
  endtask

  // One-cycle gaps between beats of a line, main tap at the minimum lead
  task automatic scenario_raw_gaps();
    regs_t r;
    raw_stall_percent = 25;
    raw_stall_max = 1;
    raw_stall_inside = 1;
    for (int i = 0; i < 6; i++) begin
      lead_from_next_frame(i % 2);
      r = (i % 3 != 2) ? make_regs(64, 8, 16, 4) : make_regs(38, 8, 8, 4);
      packet_and_frame(r);
    end
  endtask

  // Minimum lead at every beat, two frames at the exact frame gap, then
  // frames that start from an empty line buffer
  task automatic scenario_lead_min();
    regs_t r;
    r = make_regs(64, 8, 16, 4);
    main_pipe.frame_end_stall = 100;
    fork
      begin
        while (main_pipe.frame < 2)
          @(negedge clk);
        main_pipe.frame_end_stall = 0;
      end
    join_none
    for (int i = 0; i < 3; i++)
      packet_and_frame(r);
    wait_main_done();
    wait_cycles(20);
    for (int i = 0; i < 2; i++)
      packet_and_frame(r);
  endtask

  // A slow main tap holds the raw tap at rule 3
  task automatic scenario_lead_max();
    regs_t r;
    main_pipe.line_start_stall = 60;
    r = make_regs(64, 12, 16, 4);
    for (int i = 0; i < 2; i++)
      packet_and_frame(r);
    r = make_regs(34, 12, 8, 4);
    packet_and_frame(r);
  endtask

  // Each frame a few cycles above the minimum lead
  task automatic scenario_lead_above();
    regs_t r;
    for (int extra = 1; extra <= 4; extra++) begin
      lead_from_next_frame(extra);
      r = (extra % 2 == 1) ? make_regs(64, 8, 16, 4) : make_regs(42, 8, 8, 4);
      packet_and_frame(r);
      wait_main_done();
    end
  endtask

  // Every frame primes from an empty line buffer, at the minimum lead
  // and above it
  task automatic scenario_priming();
    regs_t r;
    int extras[6] = '{0, 1, 2, 3, 5, 0};
    for (int i = 0; i < 6; i++) begin
      main_pipe.lead_extra = extras[i];
      r = (i < 3) ? make_regs(64, 8, 16, 4) : make_regs(34, 8, 8, 4);
      packet_and_frame(r);
      wait_main_done();
      wait_cycles(20 + i);
    end
  endtask

  // Odd beat counts per line with both taps at full rate
  task automatic scenario_odd_width();
    regs_t r;
    int widths[4] = '{34, 38, 66, 46};
    for (int i = 0; i < 4; i++) begin
      lead_from_next_frame((i + seed - 1) % 4);
      r = make_regs(widths[i], 9, 8, 3);
      packet_and_frame(r);
      highest("odd_words_max", widths[i] / 2);
      lowest("odd_words_min", widths[i] / 2);
      if ((widths[i] / 2) % 2 == 1)
        count("odd_width_frames");
    end
  endtask

  // Reset in mid-traffic with transfers on both taps in the first cycle
  // after it, then a reset before a packet whose first beat falls in the
  // first cycle
  task automatic scenario_reset();
    regs_t r;
    int target_word;
    main_pipe.lead_extra = 2;
    target_word = 5 + seed % 4;
    r = make_regs(64, 12, 16, 4);
    fork
      begin
        while (!(raw_frame == 1 && raw_line == 4 && raw_word == target_word))
          @(negedge clk);
        figure("reset1_raw_word", raw_word);
        reset_pulse(5);
      end
    join_none
    for (int i = 0; i < 3; i++)
      packet_and_frame(r);
    wait_main_done();
    wait_cycles(200);

    // First packet beat in the first cycle after the release
    reset_pulse(6);
    wait_cycles(2);
    r = make_regs(48, 8, 12, 4);
    for (int k = 0; k < PACKET_BEATS; k++)
      raw_send({8'h00, r[k]}, 2'b10, k == PACKET_BEATS - 1, 0);
    send_frame(r);
  endtask

  // Main tap held at each line start until the raw tap passes rule 3
  task automatic scenario_overrun();
    regs_t r;
    r = make_regs(64, 12, 16, 4);
    packet_and_frame(r);
    wait_main_done();
    wait_cycles(50);
    figure("overrun_from_cycle", cycle);
    raw_gate_lines = 6;
    main_pipe.line_start_stall = 120;
    packet_and_frame(r);
  endtask

  // ====================================================================
  // Verdict
  // ====================================================================

  function automatic void finish_run();
    foreach (figures[name])
      $display("compare: figure %s %0d", name, figures[name]);
    $display("compare: figure cycles %0d", cycle);
    $display("compare: figure frames_sent %0d", raw_frames_sent);
    $display("compare: figure fault %0d", int'(fault));
    $display("compare: figure causes %0d", int'(dut.u_fault_ctrl.causes));
    if (main_pipe.errors != 0)
      fail($sformatf("main pipe stand-in reported %0d errors", main_pipe.errors));
    if (trace_file != 0)
      $fclose(trace_file);
    if (errors == 0)
      $display("COMPARE RUN DONE");
    else
      $display("COMPARE FAIL: %0d errors", errors);
    $finish;
  endfunction

  initial begin
    if (MAX_COLUMNS != 24)
      $fatal(1, "bench built without TILES_PER_ROW=24");
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "no +scenario");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    raw_random = xorshift(32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15);
    sts_random = xorshift(raw_random ^ 32'h5bd1_e995);
    main_pipe.seed(raw_random);
    $display("compare: scenario %s seed %0d", scenario, seed);

    // Reset at start, taps idle
    rst_n <= 0;
    wait_cycles(4);
    rst_n <= 1;
    wait_cycles(4);

    case (scenario)
      "stalls":     scenario_stalls();
      "raw_gaps":   scenario_raw_gaps();
      "lead_min":   scenario_lead_min();
      "lead_max":   scenario_lead_max();
      "lead_above": scenario_lead_above();
      "priming":    scenario_priming();
      "odd_width":  scenario_odd_width();
      "reset":      scenario_reset();
      "overrun":    scenario_overrun();
      default:      fail({"unknown scenario ", scenario});
    endcase

    // Drain the status FIFO
    wait_main_done();
    wait_cycles(300);
    finish_run();
  end

endmodule
