// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift and capture between two clean frames
// ----------------------------------------------------------------------

module scan_shift_tb;

  import lsc_tb_pkg::*;

  // ====================================================================
  // Clock, reset and ports
  // ====================================================================

  logic        clk;
  logic        rst_n;
  int          cycle;
  real         period_ns;

  // Functional side, as the raw source, main pipe stand-in and scoreboard see it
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
  logic        sts_tready;

  // Random values of the shift and capture cycles
  logic        shift_raw_tvalid;
  logic        shift_raw_tready;
  logic [23:0] shift_raw_tdata;
  logic [1:0]  shift_raw_tuser;
  logic        shift_raw_tlast;
  logic        shift_main_tvalid;
  logic        shift_main_tready;
  logic [59:0] shift_main_tdata;
  logic        shift_main_tuser;
  logic        shift_main_tlast;
  logic        shift_sts_tready;

  // Block ports
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        port_raw_tvalid;
  logic        port_raw_tready;
  logic [23:0] port_raw_tdata;
  logic [1:0]  port_raw_tuser;
  logic        port_raw_tlast;
  logic        port_main_tvalid;
  logic        port_main_tready;
  logic [59:0] port_main_tdata;
  logic        port_main_tuser;
  logic        port_main_tlast;
  logic        port_sts_tready;
  logic        sts_tvalid;
  logic [31:0] sts_tdata;
  logic        sts_tlast;
  logic        fault;

  // The tester drives the ports in shift and in capture
  logic        capturing;
  logic        tester;

  assign tester = scan_en | capturing;

  assign port_raw_tvalid  = tester ? shift_raw_tvalid  : raw_tvalid;
  assign port_raw_tready  = tester ? shift_raw_tready  : raw_tready;
  assign port_raw_tdata   = tester ? shift_raw_tdata   : raw_tdata;
  assign port_raw_tuser   = tester ? shift_raw_tuser   : raw_tuser;
  assign port_raw_tlast   = tester ? shift_raw_tlast   : raw_tlast;
  assign port_main_tvalid = tester ? shift_main_tvalid : main_tvalid;
  assign port_main_tready = tester ? shift_main_tready : main_tready;
  assign port_main_tdata  = tester ? shift_main_tdata  : main_tdata;
  assign port_main_tuser  = tester ? shift_main_tuser  : main_tuser;
  assign port_main_tlast  = tester ? shift_main_tlast  : main_tlast;
  assign port_sts_tready  = tester ? shift_sts_tready  : sts_tready;

  velvetleaf_lsc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .raw_tvalid  (port_raw_tvalid),
    .raw_tready  (port_raw_tready),
    .raw_tdata   (port_raw_tdata),
    .raw_tuser   (port_raw_tuser),
    .raw_tlast   (port_raw_tlast),
    .main_tvalid (port_main_tvalid),
    .main_tready (port_main_tready),
    .main_tdata  (port_main_tdata),
    .main_tuser  (port_main_tuser),
    .main_tlast  (port_main_tlast),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (port_sts_tready),
    .sts_tdata   (sts_tdata),
    .sts_tlast   (sts_tlast),
    .fault       (fault),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  lsc_tb_main_pipe main_pipe (
    .clk         (clk),
    .cycle       (cycle),
    .raw_tvalid  (raw_tvalid),
    .raw_tready  (raw_tready),
    .raw_tdata   (raw_tdata),
    .raw_tuser   (raw_tuser),
    .raw_tlast   (raw_tlast),
    .main_tvalid (main_tvalid),
    .main_tready (main_tready),
    .main_tdata  (main_tdata),
    .main_tuser  (main_tuser),
    .main_tlast  (main_tlast)
  );

  // The scoreboard has no notion of scan, so it sees the outputs low from
  // the first shift cycle until the block has been in reset for a cycle
  logic blind;
  logic board_sts_tvalid;
  logic board_fault;

  assign board_sts_tvalid = blind ? 1'b0 : sts_tvalid;
  assign board_fault      = blind ? 1'b0 : fault;

  lsc_tb_scoreboard scoreboard (
    .clk         (clk),
    .cycle       (cycle),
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
    .sts_tvalid  (board_sts_tvalid),
    .sts_tready  (sts_tready),
    .sts_tdata   (sts_tdata),
    .sts_tlast   (sts_tlast),
    .fault       (board_fault)
  );

  // Inputs change at the falling edge
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.978;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    rst_n      = 1;
    scan_en    = 0;
    test_mode  = 0;
    capturing  = 0;
    scan_in    = '0;
    blind      = 0;
    raw_tvalid = 0;
    raw_tready = 0;
    raw_tdata  = '0;
    raw_tuser  = '0;
    raw_tlast  = 0;
    sts_tready = 1;
  end

  // ====================================================================
  // Run control
  // ====================================================================

  localparam int CYCLE_LIMIT = 30000;

  int seed;
  int shift_cycles;
  int patterns;
  int longest_shift;
  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("SCAN SHIFT FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (scoreboard.errors != 0)
      fail($sformatf("scoreboard reported %0d errors", scoreboard.errors));
    if (main_pipe.errors != 0)
      fail($sformatf("main pipe stand-in reported %0d errors", main_pipe.errors));
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  endfunction

  always @(negedge clk)
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ====================================================================
  // Random numbers
  // ====================================================================

  logic [31:0] raw_random;
  logic [31:0] shift_random;

  function automatic logic [31:0] random32();
    raw_random = xorshift(raw_random);
    return raw_random;
  endfunction

  function automatic logic [31:0] shift32();
    shift_random = xorshift(shift_random);
    return shift_random;
  endfunction

  // ====================================================================
  // Raw source
  // ====================================================================

  int raw_frames_sent;
  int raw_lines_sent;

  initial begin
    raw_frames_sent = 0;
    raw_lines_sent  = 0;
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

  task automatic raw_send(logic [23:0] data, logic [1:0] user, logic last);
    raw_tvalid <= 1;
    raw_tready <= 1;
    raw_tdata  <= data;
    raw_tuser  <= user;
    raw_tlast  <= last;
    @(negedge clk);
    raw_junk();
  endtask

  task automatic send_packet(regs_t r);
    regs_t sent;
    logic [31:0] junk;
    if (!geometry_in_range(r))
      fail("packet geometry outside the specified range");
    sent = add_junk(r, random32());
    for (int k = 0; k < PACKET_BEATS; k++) begin
      junk = random32();
      raw_send({junk[7:0], sent[k]}, {1'b1, junk[31]}, k == PACKET_BEATS - 1);
    end
  endtask

  // Rule 3 holds a line start until the main tap has finished line g - 5
  task automatic send_frame(regs_t r);
    int words;
    words = frame_width(r) / 2;
    main_pipe.params_queue.push_back(r);
    for (int y = 0; y < frame_height(r); y++) begin
      while (main_pipe.lines_done < raw_lines_sent - 4) begin
        raw_junk();
        @(negedge clk);
      end
      for (int w = 0; w < words; w++)
        raw_send(random32() & 24'hffffff, {1'b0, y == 0 && w == 0}, w == words - 1);
      raw_lines_sent++;
    end
    raw_frames_sent++;
  endtask

  // ====================================================================
  // Clean frame
  // ====================================================================

  localparam int WIDTH       = 64;
  localparam int HEIGHT      = 10;
  localparam int TILE_WIDTH  = 16;
  localparam int TILE_HEIGHT = 4;

  // Tile records and one frame record
  localparam int RECORDS = ((WIDTH + TILE_WIDTH - 1) / TILE_WIDTH) *
                           ((HEIGHT + TILE_HEIGHT - 1) / TILE_HEIGHT) + 1;

  task automatic clean_frame(string name);
    regs_t r;
    int records;
    int waited;
    r = random_regs(raw_random, WIDTH, HEIGHT, TILE_WIDTH, TILE_HEIGHT, 1);
    records = scoreboard.records_checked;
    send_packet(r);
    send_frame(r);

    while (main_pipe.frame < raw_frames_sent)
      @(negedge clk);
    waited = 0;
    while (scoreboard.pending != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(30);
    scoreboard.check_drained(name);

    if (scoreboard.unspecified)
      fail($sformatf("%s: outcome left unspecified", name));
    if (scoreboard.causes != 0)
      fail($sformatf("%s: causes %03h predicted on a clean frame", name, scoreboard.causes));
    if (scoreboard.nonzero_tiles != 0)
      fail($sformatf("%s: tile counts not zero", name));
    if (fault !== 1'b0)
      fail($sformatf("%s: fault high after a clean frame", name));
    if (scoreboard.records_checked - records != RECORDS)
      fail($sformatf("%s: %0d records checked, %0d expected", name,
                     scoreboard.records_checked - records, RECORDS));
    $display("scan_shift: %s frame clean at cycle %0d, %0d records checked", name, cycle,
             scoreboard.records_checked - records);
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  // The RTL has no chains, so shifting here means every clock gate open
  // under random inputs. Each count is the cycles in which an assertion's
  // condition held while scan_en was high.
  int shift_edges;
  int queue_waits;
  int queue_overflows;
  int port_collisions;
  int first_queue_wait;
  int first_queue_overflow;
  int first_port_collision;

  initial begin
    shift_edges          = 0;
    queue_waits          = 0;
    queue_overflows      = 0;
    port_collisions      = 0;
    first_queue_wait     = -1;
    first_queue_overflow = -1;
    first_port_collision = -1;
  end

  always @(posedge clk)
    if (scan_en) begin
      shift_edges++;
      if (|(dut.u_pair_writer.stay & dut.u_pair_writer.waited)) begin
        queue_waits++;
        if (first_queue_wait < 0)
          first_queue_wait = shift_edges;
      end
      if (dut.u_pair_writer.push && (&dut.u_pair_writer.stay)) begin
        queue_overflows++;
        if (first_queue_overflow < 0)
          first_queue_overflow = shift_edges;
      end
      if (|(dut.read_now & dut.write_grant)) begin
        port_collisions++;
        if (first_port_collision < 0)
          first_port_collision = shift_edges;
      end
    end

  task automatic shift_inputs();
    logic [31:0] bits;
    bits = shift32();
    shift_raw_tvalid  <= bits[0];
    shift_raw_tready  <= bits[1];
    shift_raw_tuser   <= bits[3:2];
    shift_raw_tlast   <= bits[4];
    shift_main_tvalid <= bits[5];
    shift_main_tready <= bits[6];
    shift_main_tuser  <= bits[7];
    shift_main_tlast  <= bits[8];
    shift_sts_tready  <= bits[9];
    shift_raw_tdata   <= 24'(shift32());
    shift_main_tdata  <= {28'(shift32()), shift32()};
    scan_in           <= 8'(shift32());
  endtask

  // rst_n falls with scan_en and test_mode, so no functional cycle starts
  // from the shifted state
  task automatic shift(int cycles);
    $display("scan_shift: shift of %0d cycles from cycle %0d at %0t", cycles, cycle + 1, $time);
    blind = 1;
    scan_en <= 1;
    test_mode <= 1;
    repeat (cycles) begin
      shift_inputs();
      @(negedge clk);
    end
    rst_n <= 0;
    scan_en <= 0;
    test_mode <= 0;
    scan_in <= '0;
    @(negedge clk);
    blind = 0;
    if (shift_edges != cycles)
      fail($sformatf("%0d shift edges, %0d intended", shift_edges, cycles));
    $display("scan_shift: shift done, %0d edges, conditions held: queue_wait %0d (first %0d), queue_overflow %0d (first %0d), port_collision %0d (first %0d)",
             shift_edges, queue_waits, first_queue_wait, queue_overflows, first_queue_overflow,
             port_collisions, first_port_collision);
  endtask

  // ====================================================================
  // Shift and capture
  // ====================================================================

  // A capture cycle runs the functional logic on the shifted state, with
  // scan_en low and rst_n high. The counts below are the capture cycles in
  // which an assertion's condition held.
  int pattern;
  int capture_cycle;
  int capture_edges;
  int capture_waits;
  int capture_overflows;
  int capture_collisions;

  initial begin
    pattern            = 0;
    capture_cycle      = 0;
    capture_edges      = 0;
    capture_waits      = 0;
    capture_overflows  = 0;
    capture_collisions = 0;
  end

  always @(posedge clk)
    if (capturing) begin
      capture_edges++;
      capture_cycle++;
      if (|(dut.u_pair_writer.stay & dut.u_pair_writer.waited)) begin
        capture_waits++;
        $display("scan_shift: pattern %0d capture cycle %0d with test_mode %0d: queue_wait condition held",
                 pattern, capture_cycle, test_mode);
      end
      if (dut.u_pair_writer.push && (&dut.u_pair_writer.stay)) begin
        capture_overflows++;
        $display("scan_shift: pattern %0d capture cycle %0d with test_mode %0d: queue_overflow condition held",
                 pattern, capture_cycle, test_mode);
      end
      if (|(dut.read_now & dut.write_grant)) begin
        capture_collisions++;
        $display("scan_shift: pattern %0d capture cycle %0d with test_mode %0d: port_collision condition held",
                 pattern, capture_cycle, test_mode);
      end
    end

  task automatic capture_inputs();
    shift_inputs();
    shift_raw_tvalid  <= 0;
    shift_main_tvalid <= 0;
  endtask

  // rst_n stays high from the first shift to the end of the last capture,
  // as on a tester, and falls with scan_en low after it
  task automatic shift_and_capture(int count, int longest);
    logic [31:0] bits;
    int cycles;
    int edges;
    blind = 1;
    for (pattern = 1; pattern <= count; pattern++) begin
      cycles = 1 + int'(shift32() % 32'(longest));
      edges = shift_edges;
      $display("scan_shift: pattern %0d shift of %0d cycles at %0t", pattern, cycles, $realtime);
      scan_en <= 1;
      test_mode <= 1;
      capturing <= 0;
      repeat (cycles) begin
        shift_inputs();
        @(negedge clk);
      end
      if (shift_edges - edges != cycles)
        fail($sformatf("pattern %0d: %0d shift edges, %0d intended", pattern, shift_edges - edges, cycles));

      bits = shift32();
      cycles = 1 + int'(bits[15:0] % 16'd3);
      edges = capture_edges;
      capture_cycle = 0;
      $display("scan_shift: pattern %0d capture of %0d cycles with test_mode %0d at %0t",
               pattern, cycles, bits[16], $realtime);
      scan_en <= 0;
      test_mode <= bits[16];
      capturing <= 1;
      repeat (cycles) begin
        capture_inputs();
        @(negedge clk);
      end
      if (capture_edges - edges != cycles)
        fail($sformatf("pattern %0d: %0d capture edges, %0d intended", pattern, capture_edges - edges, cycles));
    end

    rst_n <= 0;
    test_mode <= 0;
    capturing <= 0;
    scan_in <= '0;
    @(negedge clk);
    blind = 0;
    $display("scan_shift: %0d patterns done, %0d shift edges, %0d capture edges, conditions held in capture: queue_wait %0d, queue_overflow %0d, port_collision %0d",
             count, shift_edges, capture_edges, capture_waits, capture_overflows, capture_collisions);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    if (MAX_COLUMNS != 24)
      $fatal(1, "bench built without TILES_PER_ROW=24");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 3000;
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 0;
    if (!$value$plusargs("longest_shift=%d", longest_shift))
      longest_shift = 700;
    raw_random   = xorshift(32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15);
    shift_random = xorshift(raw_random ^ 32'h2f6b_3c1d);
    main_pipe.seed(raw_random);
    $display("scan_shift: seed %0d", seed);

    // Functional start. rst_n falls after a few cycles, so that registers
    // behind a closed clock gate see its edge.
    wait_cycles(3);
    rst_n <= 0;
    wait_cycles(4);
    rst_n <= 1;
    wait_cycles(4);

    // With patterns given, shift and capture in turn, else one long shift
    if (patterns > 0) begin
      clean_frame("before patterns");
      shift_and_capture(patterns, longest_shift);
    end else begin
      clean_frame("before shift");
      shift(shift_cycles);
    end

    // Back to functional operation through a reset
    wait_cycles(3);
    rst_n <= 1;
    wait_cycles(4);
    main_pipe.flush();
    raw_lines_sent = 0;
    clean_frame(patterns > 0 ? "after patterns" : "after shift");
    finish_run();
  end

endmodule
