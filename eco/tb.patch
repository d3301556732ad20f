--- a/tb/lsc_tb_pkg.sv
+++ b/tb/lsc_tb_pkg.sv
@@ -27,12 +27,19 @@
   localparam int LEAD_CYCLES  = 11;
   localparam int GAP_CYCLES   = 12;
 
-  // Geometry accepted at every TILES_PER_ROW
+  // The netlists do not carry the block's TILES_PER_ROW, so the bench
+  // takes it from a define. Without one the run stops at its start.
+`ifdef TILES_PER_ROW
+  localparam int MAX_COLUMNS  = `TILES_PER_ROW;
+`else
+  localparam int MAX_COLUMNS  = 0;
+`endif
+
+  // Register ranges
   localparam int MIN_WIDTH    = 32;
   localparam int MAX_WIDTH    = 1920;
   localparam int MIN_HEIGHT   = 8;
   localparam int MAX_HEIGHT   = 2047;
-  localparam int MAX_COLUMNS  = 20;
   localparam int MAX_ROWS     = 256;
 
   function automatic int register_bits(int index);
--- a/tb/lsc_tb_scoreboard.sv
+++ b/tb/lsc_tb_scoreboard.sv
@@ -53,6 +53,9 @@
   int          fifo_records;
   bit          model_check;
   logic [32:0] model_words[$];
+  logic [63:0] frame_records[$];
+  logic [63:0] tile_records[$];
+  int          gross_after_tile_end;
 
   // ====================================================================
   // Model state
@@ -81,6 +84,7 @@
   int          expected_base;
   bit          half;
   logic [31:0] first_word;
+  logic [2:0]  frame_bits;
 
   // Status overflow window
   bit          overflow_window;
@@ -117,6 +121,7 @@
   int          tile_max [TILES];
   int          bucket;
   int          frame_number;
+  int          tile_end_cycle;
 
   initial begin
     errors = 0;
@@ -126,6 +131,7 @@
     nonzero_tiles = 0;
     beats_checked = 0;
     records_checked = 0;
+    gross_after_tile_end = 0;
     model_check = 0;
     judged = 0;
     quiet = 0;
@@ -154,6 +160,9 @@
     pending = 0;
     half = 0;
     first_word = '0;
+    frame_bits = '0;
+    frame_records.delete();
+    tile_records.delete();
     causes = '0;
     unspecified = 0;
     lost_seen = 0;
@@ -193,6 +202,7 @@
     clear_tiles();
     bucket = 0;
     frame_number = 0;
+    tile_end_cycle = -1;
   endfunction
 
   function automatic void clear_tiles();
@@ -211,7 +221,10 @@
     if (!causes[cause])
       $display("note: cycle %0d: cause %0d expected: %s", t, cause, why);
     causes[cause] = 1;
+    if (cause == CAUSE_BUCKET)
+      frame_bits[1] = 1;
     if (cause == CAUSE_GROSS) begin
+      frame_bits[0] = 1;
       if (gross_cycle < 0 && !fault_high && allowed_from == NEVER)
         gross_cycle = t;
       if (t + 3 < allowed_from)
@@ -320,8 +333,8 @@
                        record[60:53], record[52:47], record[61], record[41:32],
                        record[9:0], record[19:10], record[29:20]);
     if (record[63:62] == 2'b10)
-      return $sformatf("frame %0d lost %0d causes %03h bucket %0d",
-                       record[60:53], record[61], record[40:32], record[15:0]);
+      return $sformatf("frame %0d lost %0d causes %03h frame bits %03b bucket %0d",
+                       record[60:53], record[61], record[40:32], record[18:16], record[15:0]);
     return $sformatf("bad record %016h", record);
   endfunction
 
@@ -365,6 +378,10 @@
     if (out_last !== 1'b1)
       error("sts_tlast low on the second word of a record");
     record = {first_word, out_data};
+    if (record[63:62] == 2'b10)
+      frame_records.push_back(record);
+    else if (record[63:62] == 2'b01)
+      tile_records.push_back(record);
 
     // The first record after the drops carries the lost flag, and every later one is exact
     if (overflow_window && record[61]) begin
@@ -374,9 +391,11 @@
       fifo_records = kept;
       $display("note: %0d records kept in the status FIFO before the loss (TILES_PER_ROW = %0d)",
                kept, kept - 1);
-      if (!(kept == 21 || kept == 25 || kept == 31 || kept == 33 || kept == 41))
-        error($sformatf("%0d records kept before the loss, expected 2*T+2 words", kept));
+      if (kept != MAX_COLUMNS + 1)
+        error($sformatf("%0d records kept before the loss, expected %0d from TILES_PER_ROW = %0d",
+                        kept, MAX_COLUMNS + 1, MAX_COLUMNS));
       while (expected_base < overflow_release && expected.size() > 0) begin
+        record_dropped(0);
         void'(expected.pop_front());
         expected_base++;
       end
@@ -404,6 +423,27 @@
     pending = expected.size();
   endfunction
 
+  // A drop raises the status overflow cause, which every later frame record shows. A dropped
+  // frame record leaves its frame bits set, and the next frame record that enters carries
+  // them with the drop's own bit.
+  function automatic void record_dropped(int index);
+    logic [2:0] carried;
+    bit placed;
+    carried = 3'b100;
+    if (expected[index][63:62] == 2'b10)
+      carried |= expected[index][18:16];
+    placed = 0;
+    for (int i = index + 1; i < expected.size(); i++)
+      if (expected[i][63:62] == 2'b10) begin
+        expected[i][32 + CAUSE_OVERFLOW] = 1'b1;
+        if (!placed)
+          expected[i][18:16] = expected[i][18:16] | carried;
+        placed = 1;
+      end
+    if (!placed)
+      frame_bits |= carried;
+  endfunction
+
   // Called by the test at the end of a phase, when every record should have arrived
   function automatic void check_drained(string phase);
     if (unspecified)
@@ -484,7 +524,7 @@
       return;
     end
     if (!geometry_in_range(write_bank)) begin
-      error("bench: frame geometry outside the specified range or above 20 tiles per line");
+      error("bench: frame geometry outside the specified range or above TILES_PER_ROW columns");
       unspecified = 1;
       return;
     end
@@ -667,6 +707,8 @@
     beats_checked++;
     if (gross_beat)
       raise(CAUSE_GROSS, t, "difference above the gross limit");
+    if (gross_beat && tile_end_cycle == t - 1)
+      gross_after_tile_end++;
 
     // Tile of this beat
     column = (2 * main_word) / tile_w;
@@ -702,6 +744,7 @@
       record[31:0]  = {2'b00, 10'(tile_count[column][2]), 10'(tile_count[column][1]),
                        10'(tile_count[column][0])};
       push_record(record);
+      tile_end_cycle = t;
       if (record[29:0] != 0)
         nonzero_tiles++;
       tile_max[column] = 0;
@@ -720,8 +763,9 @@
     main_seq_words = 0;
     if (main_line == height) begin
       record[63:32] = {2'b10, 1'b0, 8'(frame_number), 12'b0, causes};
-      record[31:0]  = {16'b0, 16'(bucket)};
+      record[31:0]  = {13'b0, frame_bits, 16'(bucket)};
       push_record(record);
+      frame_bits = '0;
       frame_number = (frame_number + 1) % 256;
       main_end[main_frame % FRAMES] = t;
       main_frames_done = main_frame + 1;
--- a/tb/velvetleaf_lsc_tb.sv
+++ b/tb/velvetleaf_lsc_tb.sv
@@ -162,11 +162,12 @@
   // Status stream ready
   // ====================================================================
 
-  int sts_mode;          // 0 ready, 1 random, 2 held low, 3 single cycles
+  int sts_mode;          // 0 ready, 1 random, 2 held low, 3 single cycles, 4 low until a cycle
   int sts_low_percent;
   int sts_pulse_cycle;
   bit sts_aimed;
   int sts_aim_offset;
+  int sts_ready_from;
 
   initial begin
     sts_mode = 0;
@@ -174,6 +175,7 @@
     sts_pulse_cycle = -1;
     sts_aimed = 0;
     sts_aim_offset = 0;
+    sts_ready_from = 0;
     sts_tready = 0;
   end
 
@@ -185,6 +187,7 @@
       0:       sts_tready <= 1;
       1:       sts_tready <= (sts_random % 100) >= sts_low_percent;
       3:       sts_tready <= (cycle == sts_pulse_cycle) || aimed_cycle();
+      4:       sts_tready <= cycle >= sts_ready_from;
       default: sts_tready <= 0;
     endcase
   end
@@ -349,7 +352,7 @@
     regs_t sent;
     logic [31:0] junk;
     if (!geometry_in_range(r))
-      fail("bench: packet geometry outside the specified range or above 20 tiles per line");
+      fail("bench: packet geometry outside the specified range or above TILES_PER_ROW columns");
     sent = add_junk(r, random32());
     raw_wait_unlock();
     for (int k = 0; k < beats; k++) begin
@@ -1078,6 +1081,151 @@
   endtask
 
   // ====================================================================
+  // geometry: the widest tile row that every TILES_PER_ROW accepts, and
+  // a frame taller than 256 lines
+  // ====================================================================
+
+  task automatic test_geometry();
+    int index;
+    int tiles_before;
+    new_phase("geometry");
+    tiles_before = scoreboard.nonzero_tiles;
+
+    // 20 tile columns of 8 pixels and tile rows of 3 lines, so that each
+    // tile set is loaded an odd number of times in a tile row: differences
+    // in columns 13, 14 and 19, two of them in one tile over two lines
+    index = frames(border_regs(160, 12, 8, 3, 1), PATTERN_SKY);
+    border_error(index, 105, 0, 0);
+    border_error(index, 106, 1, 1);
+    border_error(index, 115, 3, 2);
+    border_error(index, 153, 4, 0);
+    border_error(index, 158, 5, 2);
+    border_error(index, 104, 7, 1);
+
+    // 300 lines of 32 pixels in 150 tile rows: the raw line count passes
+    // 32, 64, 128 and 256
+    index = frames(border_regs(32, 300, 8, 2, 2), PATTERN_RANDOM);
+    border_error(index, 3, 40, 0);
+    border_error(index, 20, 100, 1);
+    border_error(index, 31, 257, 2);
+    border_error(index, 0, 299, 0);
+    border_error(index, 9, 299, 1);
+    void'(frames(border_regs(32, 300, 8, 2, 1), PATTERN_SKY));
+
+    end_phase("geometry");
+    expect_clean("geometry");
+    if (scoreboard.nonzero_tiles - tiles_before != 9)
+      fail($sformatf("geometry: %0d tiles with counts, 9 expected", scoreboard.nonzero_tiles - tiles_before));
+  endtask
+
+  // ====================================================================
+  // columns and rows: every tile set, and the largest number of tile rows
+  // ====================================================================
+
+  // Tile records that the test expects, by tile row and column: {largest, B, G, R}
+  logic [39:0] tile_expected [int];
+
+  function automatic void tile_error(int index, regs_t r, int x, int y, int channel, int delta);
+    int key;
+    logic [39:0] tile;
+    main_pipe.add_error(index, x, y, channel, delta);
+    key = (y / field(r, REG_TILE_HEIGHT)) * 64 + x / field(r, REG_TILE_WIDTH);
+    tile = tile_expected.exists(key) ? tile_expected[key] : '0;
+    tile[channel * 10 +: 10] = tile[channel * 10 +: 10] + 10'd1;
+    if (delta > int'(tile[39:30]))
+      tile[39:30] = 10'(delta);
+    tile_expected[key] = tile;
+  endfunction
+
+  // Tile records received since the phase's reset, against the test's own list
+  function automatic void expect_tiles(string name, int count);
+    logic [63:0] record;
+    logic [39:0] wanted;
+    int key;
+    int found;
+    if (scoreboard.tile_records.size() != count)
+      fail($sformatf("%s: %0d tile records, %0d expected", name, scoreboard.tile_records.size(),
+                     count));
+    found = 0;
+    foreach (scoreboard.tile_records[i]) begin
+      record = scoreboard.tile_records[i];
+      key = int'(record[60:53]) * 64 + int'(record[52:47]);
+      wanted = '0;
+      if (tile_expected.exists(key)) begin
+        wanted = tile_expected[key];
+        found++;
+      end
+      if ({record[41:32], record[29:0]} != wanted)
+        fail($sformatf("%s: %s, expected max %0d counts R %0d G %0d B %0d", name,
+                       scoreboard.describe(record), wanted[39:30], wanted[9:0], wanted[19:10],
+                       wanted[29:20]));
+    end
+    if (found != tile_expected.size())
+      fail($sformatf("%s: %0d of %0d tiles with errors reported", name, found,
+                     tile_expected.size()));
+    tile_expected.delete();
+  endfunction
+
+  task automatic test_columns();
+    regs_t r;
+    int index;
+    int tile_w;
+    int width;
+    int left;
+
+    // Reset geometry in two tile rows of 4 lines, with a largest difference of each
+    // column's own. Row 0 has it on line 0, so the tile set holds it over lines 1 to 3.
+    // Row 1 holds a count from line 5 and takes the largest on line 7.
+    new_phase("every tile column");
+    tile_w = MAX_WIDTH / MAX_COLUMNS;
+    r = border_regs(MAX_WIDTH, 8, tile_w, 4, 1);
+    index = frames(r, PATTERN_MID);
+    for (int column = 0; column < MAX_COLUMNS; column++) begin
+      left = column * tile_w;
+      tile_error(index, r, left + (7 * column) % tile_w, 0, column % 3, 20 + 2 * column);
+      tile_error(index, r, left + tile_w - 1 - (5 * column) % tile_w, 2, (column + 1) % 3, 13);
+      tile_error(index, r, left + (3 * column) % tile_w, 5, (column + 2) % 3, 13);
+      tile_error(index, r, left + tile_w - 1 - column % 2, 7, column % 3, 21 + 2 * column);
+    end
+    end_phase("every tile column");
+    expect_clean("every tile column");
+    expect_tiles("every tile column", 2 * MAX_COLUMNS);
+
+    // TILES_PER_ROW - 1 tiles of 8 pixels and a last one of 4, with differences in the
+    // last column on every tile row and one in the column before it
+    new_phase("partial last column");
+    width = 8 * (MAX_COLUMNS - 1) + 4;
+    r = border_regs(width, 8, 8, 2, 2);
+    index = frames(r, PATTERN_SKY);
+    tile_error(index, r, width - 4, 0, 0, 30);
+    tile_error(index, r, width - 1, 1, 2, 17);
+    tile_error(index, r, width - 3, 3, 1, 25);
+    tile_error(index, r, width - 2, 4, 0, 14);
+    tile_error(index, r, width - 1, 7, 1, 19);
+    tile_error(index, r, width - 5, 6, 2, 22);
+    end_phase("partial last column");
+    expect_clean("partial last column");
+    expect_tiles("partial last column", 4 * MAX_COLUMNS);
+  endtask
+
+  // 512 lines of 32 pixels in 256 tile rows of two, differences in rows 0 and 255
+  task automatic test_rows();
+    regs_t r;
+    int index;
+    new_phase("256 tile rows");
+    r = border_regs(MIN_WIDTH, 2 * MAX_ROWS, 8, 2, 1);
+    index = frames(r, PATTERN_RANDOM);
+    tile_error(index, r, 3, 0, 0, 40);
+    tile_error(index, r, 30, 1, 2, 15);
+    tile_error(index, r, 9, 2 * MAX_ROWS - 2, 1, 27);
+    tile_error(index, r, 31, 2 * MAX_ROWS - 1, 0, 33);
+    tile_error(index, r, 24, 2 * MAX_ROWS - 1, 2, 16);
+    end_phase("256 tile rows");
+    expect_clean("256 tile rows");
+    expect_tiles("256 tile rows", 4 * MAX_ROWS);
+  endtask
+
+  // ====================================================================
   // reset: in mid-traffic, between the raw and the main frame start
   // ====================================================================
 
@@ -1335,7 +1483,7 @@
     int count;
     regs_t unused;
 
-    directory = "tests/cases/vectors";
+    directory = "eco/vectors";
     if (!readable({directory, "/raw.hex"}) || !readable({directory, "/main.hex"}) ||
         !readable({directory, "/status.hex"}) || !readable({directory, "/causes.hex"})) begin
       fail("model: vector files missing");
@@ -1496,6 +1644,7 @@
         if (index < 0 || index >= scoreboard.expected.size())
           fail("status FIFO model: record not waiting in the scoreboard");
         else if (edit_drop.pop_front()) begin
+          scoreboard.record_dropped(index);
           scoreboard.expected.delete(index);
           scoreboard.pending = scoreboard.expected.size();
           records_removed++;
@@ -1701,6 +1850,190 @@
   endtask
 
   // ====================================================================
+  // frame_bits: frame cause bits of word 1 [18:16]
+  // ====================================================================
+
+  // Frame record number index since the last reset, against the values written in the test
+  function automatic void expect_frame_bits(string name, int index, int number, bit lost,
+                                            logic [2:0] bits);
+    logic [63:0] record;
+    if (index >= scoreboard.frame_records.size()) begin
+      fail($sformatf("%s: frame record %0d not received", name, index));
+      return;
+    end
+    record = scoreboard.frame_records[index];
+    if (record[60:53] != 8'(number) || record[61] != lost || record[18:16] != bits)
+      fail($sformatf("%s: frame %0d lost %0d bits %03b, expected frame %0d lost %0d bits %03b",
+                     name, record[60:53], record[61], record[18:16], number, lost, bits));
+  endfunction
+
+  function automatic void expect_frame_count(string name, int count);
+    if (scoreboard.frame_records.size() != count)
+      fail($sformatf("%s: %0d frame records, %0d expected", name,
+                     scoreboard.frame_records.size(), count));
+  endfunction
+
+  function automatic regs_t gross_regs(int width, int height, int tile_w, int tile_h);
+    regs_t r;
+    r = with_limits(make_regs(width, height, tile_w, tile_h, 1), 4, 64);
+    r[REG_BUCKET_LIMIT] = 16'hffff;
+    return r;
+  endfunction
+
+  // The leak empties the bucket at every line end, so only a single error beat crosses the limit
+  function automatic regs_t bucket_regs(int width, int height, int tile_w, int tile_h);
+    regs_t r;
+    r = with_limits(make_regs(width, height, tile_w, tile_h, 2), 4, 1023);
+    r[REG_BUCKET_INC]   = 16'd200;
+    r[REG_BUCKET_LEAK]  = 16'hffff;
+    r[REG_BUCKET_LIMIT] = 16'd150;
+    return r;
+  endfunction
+
+  task automatic test_frame_bits();
+    regs_t r;
+    int index;
+    int hits;
+
+    // Gross difference on a middle beat and on the last beat, each followed by a clean frame
+    new_phase("gross frame bit");
+    r = gross_regs(64, 8, 16, 4);
+    index = raw_frames_queued;
+    main_pipe.add_error(index, 20, 2, 1, 100);
+    main_pipe.add_error(index + 2, 63, 7, 2, 100);
+    void'(frames(r, PATTERN_MID, 4));
+    end_phase("gross frame bit");
+    expect_frame_count("gross frame bit", 4);
+    expect_frame_bits("gross on a middle beat", 0, 0, 0, 3'b001);
+    expect_frame_bits("clean frame after a gross", 1, 1, 0, 3'b000);
+    expect_frame_bits("gross on the last beat", 2, 2, 0, 3'b001);
+    expect_frame_bits("clean frame after a gross on the last beat", 3, 3, 0, 3'b000);
+
+    // Bucket limit crossed by the last beat of a middle line, then of the last line
+    new_phase("bucket frame bit");
+    r = bucket_regs(64, 8, 16, 4);
+    index = raw_frames_queued;
+    main_pipe.add_error(index, 62, 3, 0, 30);
+    main_pipe.add_error(index + 2, 63, 7, 1, 30);
+    void'(frames(r, PATTERN_MID, 3));
+    end_phase("bucket frame bit");
+    expect_frame_count("bucket frame bit", 3);
+    expect_frame_bits("bucket on the last beat of a line", 0, 0, 0, 3'b010);
+    expect_frame_bits("clean frame after a bucket fault", 1, 1, 0, 3'b000);
+    expect_frame_bits("bucket on the last beat of a frame", 2, 2, 0, 3'b010);
+
+    // Gross raised in the cycle in which tile 0 of row 0 is pushed: the beat after its last one
+    new_phase("gross at a tile record push");
+    r = gross_regs(64, 8, 16, 4);
+    index = raw_frames_queued;
+    hits = scoreboard.gross_after_tile_end;
+    main_pipe.add_error(index, 16, 3, 0, 100);
+    void'(frames(r, PATTERN_MID, 2));
+    end_phase("gross at a tile record push");
+    if (scoreboard.gross_after_tile_end == hits)
+      fail("gross at a tile record push: no gross beat in the cycle after a tile end");
+    expect_frame_count("gross at a tile record push", 2);
+    expect_frame_bits("gross at a tile record push", 0, 0, 0, 3'b001);
+    expect_frame_bits("clean frame after a gross at a tile record push", 1, 1, 0, 3'b000);
+
+    // Reset in mid-frame after a gross difference and before that frame's record
+    new_phase("reset in mid-frame");
+    r = gross_regs(64, 12, 16, 4);
+    index = raw_frames_queued;
+    main_pipe.add_error(index, 5, 2, 0, 100);
+    fork
+      begin
+        while (!(main_pipe.frame == index && main_pipe.line == 6))
+          @(negedge clk);
+        if (fault !== 1'b1)
+          fail("reset in mid-frame: fault low before the reset");
+        reset_pulse(4);
+      end
+    join_none
+    void'(frames(r, PATTERN_MID));
+    void'(frames(r, PATTERN_MID, 2));
+    end_phase("reset in mid-frame");
+    expect_clean("reset in mid-frame");
+    expect_frame_count("reset in mid-frame", 2);
+    expect_frame_bits("first frame after a reset in mid-frame", 0, 0, 0, 3'b000);
+    expect_frame_bits("second frame after a reset in mid-frame", 1, 1, 0, 3'b000);
+  endtask
+
+  // ====================================================================
+  // frame_drops: frame cause bits across dropped records
+  // ====================================================================
+
+  // sts_tready rises 2 cycles after the last main transfer of frame index, so that the last
+  // tile record (offered 3 cycles after it) finds the FIFO full and the frame record (4 cycles
+  // after it) finds two free words.
+  task automatic release_before_frame_record(int index);
+    fork
+      begin
+        while (main_pipe.frame <= index)
+          @(negedge clk);
+        sts_ready_from = main_pipe.last_frame_end_cycle + 2;
+      end
+    join_none
+  endtask
+
+  task automatic test_frame_drops();
+    regs_t r;
+    regs_t single_tile;
+    int index;
+    int tiles;
+    int dropped;
+
+    if (fifo_depth == 0)
+      measure_fifo_depth();
+
+    // Frame 0 loses its frame record, and frame 1's frame record is the next record to enter.
+    // The gross difference is on line 0, ahead of the first drop, to keep its latency figure.
+    new_phase("frame record dropped");
+    fifo_tracking = 1;
+    sts_mode = 4;
+    sts_ready_from = scoreboard.NEVER;
+    r = gross_regs(160, 8, 8, 2);
+    single_tile = bucket_regs(32, 8, 32, 8);
+    index = raw_frames_queued;
+    main_pipe.add_error(index, 50, 0, 1, 100);
+    main_pipe.add_error(index + 1, 10, 4, 0, 30);
+    release_before_frame_record(index + 1);
+    void'(frames(r, PATTERN_RANDOM));
+    void'(frames(single_tile, PATTERN_RANDOM));
+    end_phase("frame record dropped");
+    fifo_tracking = 0;
+    sts_mode = 0;
+    expect_frame_count("frame record dropped", 1);
+    expect_frame_bits("frame record after a dropped one", 0, 1, 1, 3'b111);
+
+    // Frame 0 and all tiles of frame 1 but its last fill the FIFO, so the last tile record is
+    // dropped in the cycle before the frame record is offered
+    new_phase("last tile record dropped");
+    tiles = fifo_depth / 2 - 1;
+    if (tiles % 2 != 0 || tiles / 2 > MAX_COLUMNS)
+      fail($sformatf("last tile record dropped: no frame of %0d tiles in two rows", tiles));
+    fifo_tracking = 1;
+    sts_mode = 4;
+    sts_ready_from = scoreboard.NEVER;
+    dropped = drops;
+    single_tile = gross_regs(32, 8, 32, 8);
+    r = gross_regs(8 * (tiles / 2), 8, 8, 4);
+    index = raw_frames_queued;
+    main_pipe.add_error(index, 12, 5, 2, 100);
+    release_before_frame_record(index + 1);
+    void'(frames(single_tile, PATTERN_MID));
+    void'(frames(r, PATTERN_MID));
+    end_phase("last tile record dropped");
+    fifo_tracking = 0;
+    sts_mode = 0;
+    if (drops != dropped + 1)
+      fail($sformatf("last tile record dropped: %0d records dropped, one expected", drops - dropped));
+    expect_frame_count("last tile record dropped", 2);
+    expect_frame_bits("frame before the full FIFO", 0, 0, 0, 3'b001);
+    expect_frame_bits("frame record after its dropped last tile", 1, 1, 1, 3'b100);
+  endtask
+
+  // ====================================================================
   // Test selection
   // ====================================================================
 
@@ -1708,6 +2041,11 @@
     string remaining;
     string name;
     int split;
+    if (!(MAX_COLUMNS inside {20, 24, 30, 32, 40})) begin
+      $display("BENCH FAIL: TILES_PER_ROW is %0d, the bench needs the block's own as a define",
+               MAX_COLUMNS);
+      $fatal(1, "bench built without the block's TILES_PER_ROW");
+    end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "clean";
     if (!$value$plusargs("seed=%d", seed))
@@ -1735,10 +2073,15 @@
         "lead":           test_lead();
         "hblank":         test_hblank();
         "borders":        test_borders();
+        "geometry":       test_geometry();
+        "columns":        test_columns();
+        "rows":           test_rows();
         "reset":          test_reset();
         "backpressure":   test_backpressure();
         "fifo_collision": test_fifo_collision();
         "test_mode":      test_test_mode();
+        "frame_bits":     test_frame_bits();
+        "frame_drops":    test_frame_drops();
         "workload":       test_workload();
         "model":          test_model();
         default:          fail({"unknown test ", name});
