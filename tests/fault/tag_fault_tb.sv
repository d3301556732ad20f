// ----------------------------------------------------------------------
// tag_fault_tb.sv
// Tag bits flipped in the line-buffer SRAM model
// ----------------------------------------------------------------------

module tag_fault_tb;

  // ====================================================================
  // Frame geometry and stream schedule
  // ====================================================================

  localparam int WIDTH        = 64;
  localparam int WORDS        = WIDTH / 2;
  localparam int HEIGHT       = 16;
  localparam int FRAMES       = 2;
  localparam int LINE_CYCLES  = 40;
  localparam int BLANK_LINES  = 4;
  localparam int FRAME_CYCLES = (HEIGHT + BLANK_LINES) * LINE_CYCLES;
  localparam int FIRST_FRAME  = 200;
  localparam int PACKET_BEATS = 47;
  localparam int PACKET_LEAD  = 3 * LINE_CYCLES;
  localparam int END_CYCLE    = FIRST_FRAME + FRAMES * FRAME_CYCLES + 200;

  // The main tap lags the raw tap by three lines, so two lines wait
  // between the window and the line being written.
  localparam int MAIN_LAG = 3 * LINE_CYCLES + 12;

  localparam int CAUSE_TAG = 4;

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

  initial begin
    clk = 0;
    forever #4.489 clk = ~clk;
  end

  // A cycle runs from one rising edge to the next. Inputs change and
  // outputs are sampled at the falling edge inside it.
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
  end

  // ====================================================================
  // Configuration packet
  // ====================================================================

  // Tolerances and gross limit at 1023 can never be exceeded, so the main
  // tap carries zeros and only the tag check can raise a fault.
  logic [15:0] registers [PACKET_BEATS];

  initial begin
    registers[0]  = 16'(WIDTH);
    registers[1]  = 16'(HEIGHT);
    registers[2]  = 16'd32;
    registers[3]  = 16'd8;
    for (int c = 0; c < 3; c++) begin
      registers[4 + c] = 16'd256;
      registers[7 + c] = 16'd1023;
    end
    registers[10] = 16'd1023;
    registers[11] = 16'd1;
    registers[12] = 16'd1;
    registers[13] = 16'd1000;
    for (int i = 0; i < 33; i++)
      registers[14 + i] = 16'((32 * i > 1023) ? 1023 : 32 * i);
  end

  // ====================================================================
  // Tap drivers
  // ====================================================================

  function automatic logic [11:0] pixel(int frame, int line, int x);
    return 12'(x * 29 + line * 53 + frame * 7);
  endfunction

  // Main beats follow a schedule that each stall cycle pushes back
  int main_delay;
  int stall_left;

  initial begin
    main_delay = 0;
    stall_left = 0;
  end

  task automatic drive();
    int start;
    int offset;
    int line;
    int word;

    raw_tready  = 1;
    raw_tvalid  = 0;
    raw_tdata   = '0;
    raw_tuser   = '0;
    raw_tlast   = 0;
    main_tready = 1;
    main_tvalid = 0;
    main_tdata  = '0;
    main_tuser  = 0;
    main_tlast  = 0;

    for (int frame = 0; frame < FRAMES; frame++) begin
      start = FIRST_FRAME + frame * FRAME_CYCLES;

      // Packet in the blanking before the frame
      offset = cycle - (start - PACKET_LEAD);
      if (offset >= 0 && offset < PACKET_BEATS) begin
        raw_tvalid = 1;
        raw_tuser  = 2'b10;
        raw_tdata  = {8'd0, registers[offset]};
        raw_tlast  = offset == PACKET_BEATS - 1;
      end

      // Raw pixel beats
      offset = cycle - start;
      line   = offset / LINE_CYCLES;
      word   = offset % LINE_CYCLES;
      if (offset >= 0 && line < HEIGHT && word < WORDS) begin
        raw_tvalid = 1;
        raw_tuser  = {1'b0, line == 0 && word == 0};
        raw_tdata  = {pixel(frame, line, 2 * word + 1), pixel(frame, line, 2 * word)};
        raw_tlast  = word == WORDS - 1;
      end

      // Main beats, the same raster later
      offset = cycle - start - MAIN_LAG - main_delay;
      line   = offset / LINE_CYCLES;
      word   = offset % LINE_CYCLES;
      if (offset >= 0 && line < HEIGHT && word < WORDS && stall_left == 0) begin
        main_tvalid = 1;
        main_tuser  = line == 0 && word == 0;
        main_tlast  = word == WORDS - 1;
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      main_delay++;
    end
  endtask

  // ====================================================================
  // Status records
  // ====================================================================

  logic [31:0] first_word;
  logic [31:0] frame_words [$];
  int          tile_records;
  int          busy_tiles;

  initial begin
    sts_tready   = 1;
    first_word   = '0;
    tile_records = 0;
    busy_tiles   = 0;
  end

  always @(negedge clk) begin
    if (rst_n && sts_tvalid && sts_tready) begin
      if (!sts_tlast) begin
        first_word = sts_tdata;
      end else if (first_word[31:30] == 2'b10) begin
        frame_words.push_back(first_word);
        frame_words.push_back(sts_tdata);
      end else begin
        tile_records++;
        if (sts_tdata[29:0] != 0)
          busy_tiles++;
      end
    end
  end

`ifndef LINE_BUFFER_1P
  // ====================================================================
  // SRAM probes
  // ====================================================================

  logic [5:0]  write_port;
  logic [9:0]  write_address [6];
  logic [31:0] write_data    [6];
  logic [5:0]  read_port;
  logic [9:0]  read_address  [6];

  for (genvar k = 0; k < 6; k++) begin : g_probe
    assign write_port[k]    = dut.g_slot[k].u_sram.u_macro.A_MEN & dut.g_slot[k].u_sram.u_macro.A_WEN;
    assign write_address[k] = dut.g_slot[k].u_sram.u_macro.A_ADDR;
    assign write_data[k]    = dut.g_slot[k].u_sram.u_macro.A_DIN;
    assign read_port[k]     = dut.g_slot[k].u_sram.u_macro.B_MEN & dut.g_slot[k].u_sram.u_macro.B_REN;
    assign read_address[k]  = dut.g_slot[k].u_sram.u_macro.B_ADDR;
  end

  task automatic flip(int slot, int address, int bit_index);
    logic [31:0] mask;
    mask = 32'd1 << bit_index;
    case (slot)
      0: dut.g_slot[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
      1: dut.g_slot[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
      2: dut.g_slot[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
      3: dut.g_slot[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
      4: dut.g_slot[4].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
      default: dut.g_slot[5].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] ^= mask;
    endcase
  endtask
`endif

  // ====================================================================
  // Injection and measurement
  // ====================================================================

  // +bit is the word bit to flip (31 frame parity, 30 to 24 line number),
  // or -1 for a run without a flip. +place=latency flips the word one
  // cycle after it is written, window waits until its line is first read.
  // +stall holds the main tap for that many cycles, from +stall_at cycles
  // after the cycle of the word's first read.
  int    flip_bit;
  string place;
  int    flip_frame;
  int    flip_line;
  int    flip_word;
  int    stall;
  int    stall_at;
  int    stall_cycle;

  int    stage;
  int    slot;
  int    written_cycle;
  int    flip_cycle;
  int    shadow_line;
  int    read_cycle;
  int    reads;
  int    tag_cycle;
  int    fault_cycle;
  int    errors;

  initial begin
    if (!$value$plusargs("bit=%d", flip_bit))
      flip_bit = -1;
    if (!$value$plusargs("place=%s", place))
      place = "latency";
    if (!$value$plusargs("frame=%d", flip_frame))
      flip_frame = 1;
    if (!$value$plusargs("line=%d", flip_line))
      flip_line = 8;
    if (!$value$plusargs("word=%d", flip_word))
      flip_word = 16;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("stall_at=%d", stall_at))
      stall_at = 0;
    stall_cycle = -1;
    stage       = 0;
    slot        = -1;
    flip_cycle  = -1;
    read_cycle  = -1;
    reads       = 0;
    tag_cycle   = -1;
    fault_cycle = -1;
    errors      = 0;
  end

`ifdef LINE_BUFFER_1P
  // ====================================================================
  // SRAM probes of the single-port line buffers
  // ====================================================================

  // A macro word holds beats 2p and 2p + 1. The probes watch the half of
  // the flipped beat and give beat addresses, so that a read of the pair
  // counts as a read of the beat.
  logic        odd_beat;
  logic [5:0]  write_port;
  logic [9:0]  write_address [6];
  logic [31:0] write_data    [6];
  logic [5:0]  read_port;
  logic [9:0]  read_address  [6];

  assign odd_beat = flip_word[0];

  for (genvar k = 0; k < 6; k++) begin : g_probe
    assign write_port[k]    = dut.g_slot[k].u_sram.u_macro.A_MEN & dut.g_slot[k].u_sram.u_macro.A_WEN &
                              dut.g_slot[k].u_sram.u_macro.A_BM[odd_beat ? 32 : 0];
    assign write_address[k] = {dut.g_slot[k].u_sram.u_macro.A_ADDR, odd_beat};
    assign write_data[k]    = odd_beat ? dut.g_slot[k].u_sram.u_macro.A_DIN[63:32]
                                       : dut.g_slot[k].u_sram.u_macro.A_DIN[31:0];
    assign read_port[k]     = dut.g_slot[k].u_sram.u_macro.A_MEN & dut.g_slot[k].u_sram.u_macro.A_REN;
    assign read_address[k]  = {dut.g_slot[k].u_sram.u_macro.A_ADDR, odd_beat};
  end

  task automatic flip(int slot, int address, int bit_index);
    logic [63:0] mask;
    mask = 64'd1 << (bit_index + 32 * (address % 2));
    case (slot)
      0: dut.g_slot[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
      1: dut.g_slot[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
      2: dut.g_slot[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
      3: dut.g_slot[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
      4: dut.g_slot[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
      default: dut.g_slot[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address / 2] ^= mask;
    endcase
  endtask
`endif

  function automatic void fail(string message);
    errors++;
    $display("TAG FAULT FAIL: cycle %0d: %s", cycle, message);
  endfunction

  task automatic inject();
    if (fault && fault_cycle < 0)
      fault_cycle = cycle;
    if (dut.u_fault_ctrl.tag_error && tag_cycle < 0)
      tag_cycle = cycle;

    // Macro that takes the word
    if (stage == 0 && flip_bit >= 0 && cycle >= FIRST_FRAME + flip_frame * FRAME_CYCLES) begin
      for (int k = 0; k < 6; k++) begin
        if (write_port[k] && write_address[k] == 10'(flip_word) && write_data[k][30:24] == 7'(flip_line)) begin
          slot          = k;
          written_cycle = cycle;
          stage         = 1;
        end
      end

    // Flip after the write and before the first read
    end else if (stage == 1) begin
      if (read_port[slot] && read_address[slot] == 10'(flip_word)) begin
        fail("word read before the flip");
        stage = 3;
      end else if (place == "latency" || read_port[slot]) begin
        flip(slot, flip_word, flip_bit);
        flip_cycle  = cycle;
        shadow_line = int'(dut.u_linebuf_rd.issue_line);
        stage       = 2;
        if (fault)
          fail("fault high before the flip");
      end

    // Reads of the flipped word until the next line takes its place
    end else if (stage == 2) begin
      if (write_port[slot] && write_address[slot] == 10'(flip_word)) begin
        stage = 3;
      end else if (read_port[slot] && read_address[slot] == 10'(flip_word)) begin
        reads++;
        if (read_cycle < 0) begin
          read_cycle  = cycle;
          stall_cycle = cycle + stall_at;
          if (fault_cycle >= 0)
            fail("fault high before the word was read");
        end
      end
    end

    if (cycle == stall_cycle)
      stall_left = stall;
  endtask

  // The stall must see the read of the same cycle, so one process both
  // watches and drives.
  always @(negedge clk) begin
    inject();
    drive();
    if (cycle == END_CYCLE)
      finish_run();
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  function automatic void finish_run();
    logic [8:0] causes;
    causes = dut.u_fault_ctrl.causes;

    if (flip_bit < 0) begin
      if (fault_cycle >= 0)
        fail($sformatf("fault rose in cycle %0d without a flip", fault_cycle));
      if (causes != 0)
        fail($sformatf("causes %03h without a flip", causes));
      if (frame_words.size() != 2 * FRAMES)
        fail($sformatf("%0d frame records, expected %0d", frame_words.size() / 2, FRAMES));
      if (tile_records != 4 * FRAMES)
        fail($sformatf("%0d tile records, expected %0d", tile_records, 4 * FRAMES));
      if (busy_tiles != 0)
        fail($sformatf("%0d tile records with a count over tolerance", busy_tiles));
      for (int i = 0; i < frame_words.size(); i += 2) begin
        $display("tag_fault: frame record %08h %08h", frame_words[i], frame_words[i + 1]);
        if (frame_words[i][28:21] != 8'(i / 2) || frame_words[i][8:0] != 0 || frame_words[i + 1][18:16] != 0)
          fail($sformatf("frame record %0d is not clean", i / 2));
      end
    end else begin
      $display("tag_fault: slot %0d line %0d word %0d bit %0d place %s", slot, flip_line, flip_word,
               flip_bit, place);
      $display("tag_fault: written %0d flipped %0d shadow line %0d read %0d reads %0d tag %0d fault %0d",
               written_cycle, flip_cycle, shadow_line, read_cycle, reads, tag_cycle, fault_cycle);
      // Shown only, since records after the tag cause are not specified
      for (int i = 0; i < frame_words.size(); i += 2)
        $display("tag_fault: frame record %08h %08h", frame_words[i], frame_words[i + 1]);
      if (flip_cycle < 0)
        fail("word never flipped");
      else if (place == "latency" && shadow_line > flip_line - 2)
        fail($sformatf("shadow at line %0d, so line %0d is already in the window", shadow_line, flip_line));
      else if (place == "window" && shadow_line != flip_line - 1)
        fail($sformatf("shadow at line %0d, so line %0d is not the window's lowest line", shadow_line,
                       flip_line));
      if (read_cycle < 0)
        fail("flipped word never read");
      if (fault_cycle < 0)
        fail("fault never rose");
      if (causes != 9'(1 << CAUSE_TAG))
        fail($sformatf("causes %03h, expected the tag cause alone", causes));
      if (read_cycle >= 0 && fault_cycle >= 0)
        $display("tag_fault: count %0d stall %0d at %0d", fault_cycle - read_cycle, stall, stall_at);
    end

    $display("tag_fault: causes %03h", causes);
    if (errors == 0)
      $display("TAG FAULT PASS");
    else
      $display("TAG FAULT FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
