// ----------------------------------------------------------------------
// velvetleaf_lsc_1p.sv
// Lockstep checker top level, single-port line buffers
// ----------------------------------------------------------------------

module velvetleaf_lsc #(
    parameter int TILES_PER_ROW = 24
) (
    input  logic        clk,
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

    output logic        sts_tvalid,
    input  logic        sts_tready,
    output logic [31:0] sts_tdata,
    output logic        sts_tlast,
    output logic        fault,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------

    logic reset_n;

    lsc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (reset_n)
    );

    // ------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------

    logic        raw_beat;
    logic [23:0] raw_data;
    logic [1:0]  raw_user;
    logic        raw_last;
    logic        raw_armed;
    logic        beat;
    logic [59:0] main_data;
    logic [3:0]  beat_flags;
    logic [10:0] beat_line;
    logic [9:0]  beat_word;
    logic        main_framing;
    logic [9:0]  words;
    logic [10:0] height;

    lsc_tap_in u_tap_in (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .raw_tvalid   (raw_tvalid),
        .raw_tready   (raw_tready),
        .raw_tdata    (raw_tdata),
        .raw_tuser    (raw_tuser),
        .raw_tlast    (raw_tlast),
        .main_tvalid  (main_tvalid),
        .main_tready  (main_tready),
        .main_tdata   (main_tdata),
        .main_tuser   (main_tuser),
        .main_tlast   (main_tlast),
        .raw_armed    (raw_armed),
        .words        (words),
        .height       (height),
        .raw_beat     (raw_beat),
        .raw_data     (raw_data),
        .raw_user     (raw_user),
        .raw_last     (raw_last),
        .beat         (beat),
        .main_data    (main_data),
        .beat_flags   (beat_flags),
        .beat_line    (beat_line),
        .beat_word    (beat_word),
        .main_framing (main_framing)
    );

    // ------------------------------------------------------------------
    // Configuration packets and frame parameters
    // ------------------------------------------------------------------

    logic         bank_write;
    logic [5:0]   bank_index;
    logic         packet_start;
    logic         packet_done;
    logic         packet_error;
    logic         write_complete;
    logic         write_locked;
    logic [9:0]   write_words;
    logic [10:0]  write_height;
    logic         copy;
    logic         raw_frame_start;
    logic         raw_parity;
    logic         shadow_parity;
    logic [11:0]  tile_width;
    logic [10:0]  tile_height;
    logic [9:0]   gain_r;
    logic [9:0]   gain_g;
    logic [9:0]   gain_b;
    logic [9:0]   tol_r;
    logic [9:0]   tol_g;
    logic [9:0]   tol_b;
    logic [9:0]   gross;
    logic [7:0]   bucket_inc;
    logic [15:0]  bucket_leak;
    logic [15:0]  bucket_limit;
    logic [329:0] knots;

    lsc_packet_rx u_packet_rx (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .raw_beat     (raw_beat),
        .raw_config   (raw_user[1]),
        .raw_last     (raw_last),
        .locked       (write_locked),
        .bank_write   (bank_write),
        .bank_index   (bank_index),
        .packet_start (packet_start),
        .packet_done  (packet_done),
        .packet_error (packet_error)
    );

    lsc_frame_params #(
        .TILES_PER_ROW (TILES_PER_ROW)
    ) u_frame_params (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .bank_write      (bank_write),
        .bank_index      (bank_index),
        .bank_data       (raw_data[15:0]),
        .packet_start    (packet_start),
        .packet_done     (packet_done),
        .raw_frame_start (raw_frame_start),
        .raw_parity      (raw_parity),
        .shadow_parity   (shadow_parity),
        .main_frame_end  (beat & beat_flags[3]),
        .copy            (copy),
        .write_complete  (write_complete),
        .write_locked    (write_locked),
        .write_words     (write_words),
        .write_height    (write_height),
        .words           (words),
        .height          (height),
        .tile_width      (tile_width),
        .tile_height     (tile_height),
        .gain_r          (gain_r),
        .gain_g          (gain_g),
        .gain_b          (gain_b),
        .tol_r           (tol_r),
        .tol_g           (tol_g),
        .tol_b           (tol_b),
        .gross           (gross),
        .bucket_inc      (bucket_inc),
        .bucket_leak     (bucket_leak),
        .bucket_limit    (bucket_limit),
        .knots           (knots)
    );

    // ------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------

    logic [3:0]   frame_sequence;
    logic [5:0]   frame_slot;
    logic [3:0]   written_sequence;
    logic [9:0]   written_word;
    logic [5:0]   write_slot;
    logic [5:0]   line_start_load;
    logic [9:0]   write_address;
    logic [31:0]  write_data;
    logic         overrun;
    logic         raw_framing;
    logic [9:1]   advance;
    logic         read_busy;
    logic [3:0]   read_sequence;
    logic [5:0]   read_select;
    logic [9:0]   read_address;
    logic [191:0] read_data;
    logic         valid_data;
    logic [5:0]   slot;
    logic         top;
    logic         bottom;
    logic         first;
    logic         last;
    logic [6:0]   line;
    logic         underrun;

    lsc_linebuf_wr u_linebuf_wr (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .raw_beat         (raw_beat),
        .raw_data         (raw_data),
        .raw_user         (raw_user),
        .raw_last         (raw_last),
        .bank_words       (write_words),
        .bank_height      (write_height),
        .bank_complete    (write_complete),
        .read_busy        (read_busy),
        .read_sequence    (read_sequence),
        .raw_armed        (raw_armed),
        .frame_start      (raw_frame_start),
        .raw_parity       (raw_parity),
        .frame_sequence   (frame_sequence),
        .frame_slot       (frame_slot),
        .written_sequence (written_sequence),
        .written_word     (written_word),
        .write_slot       (write_slot),
        .line_start_load  (line_start_load),
        .write_address    (write_address),
        .write_data       (write_data),
        .overrun          (overrun),
        .raw_framing      (raw_framing)
    );

    lsc_linebuf_rd u_linebuf_rd (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .beat             (beat),
        .copy             (copy),
        .words            (words),
        .height           (height),
        .raw_parity       (raw_parity),
        .frame_sequence   (frame_sequence),
        .frame_slot       (frame_slot),
        .written_sequence (written_sequence),
        .written_word     (written_word),
        .advance          (advance),
        .shadow_parity    (shadow_parity),
        .read_busy        (read_busy),
        .read_sequence    (read_sequence),
        .read_select      (read_select),
        .read_address     (read_address),
        .valid_data       (valid_data),
        .slot             (slot),
        .top              (top),
        .bottom           (bottom),
        .first            (first),
        .last             (last),
        .line             (line),
        .underrun         (underrun)
    );

    // Single-port macros, written from the pair queue
    logic [5:0]       read_now;
    logic [5:0]       write_grant;
    logic [5:0]       write_select;
    logic [5:0][1:0]  queue_held;
    logic [1:0][8:0]  queue_pair;
    logic [1:0][63:0] queue_data;
    logic [1:0][1:0]  queue_mask;
    logic             queue_older;
    logic [5:0]       half_held;
    logic [8:0]       half_pair;
    logic [31:0]      half_data;
    logic             half_odd;

    lsc_pair_writer u_pair_writer (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .write_slot    (write_slot),
        .write_address (write_address),
        .write_data    (write_data),
        .write_last    (raw_last),
        .read_now      (read_now),
        .write_grant   (write_grant),
        .write_select  (write_select),
        .queue_held    (queue_held),
        .queue_pair    (queue_pair),
        .queue_data    (queue_data),
        .queue_mask    (queue_mask),
        .queue_older   (queue_older),
        .half_held     (half_held),
        .half_pair     (half_pair),
        .half_data     (half_data),
        .half_odd      (half_odd)
    );

    for (genvar k = 0; k < 6; k++) begin : g_slot
        lsc_sram_1p u_sram (
            .clk          (clk),
            .rst_n        (reset_n),
            .scan_en      (scan_en),
            .advance_read (advance[1]),
            .read_select  (read_select[k]),
            .read_address (read_address),
            .advance_data (advance[2]),
            .read_now     (read_now[k]),
            .read_data    (read_data[k * 32 +: 32]),
            .write_grant  (write_grant[k]),
            .write_select (write_select[k]),
            .queue_held   (queue_held[k]),
            .queue_pair   (queue_pair),
            .queue_data   (queue_data),
            .queue_mask   (queue_mask),
            .queue_older  (queue_older),
            .half_held    (half_held[k]),
            .half_pair    (half_pair),
            .half_data    (half_data),
            .half_odd     (half_odd)
        );
    end

    // ------------------------------------------------------------------
    // Shadow pipe
    // ------------------------------------------------------------------

    logic [143:0] window;
    logic         line_odd;
    logic         tag_error;
    logic [71:0]  rgb;
    logic [71:0]  balanced;
    logic [59:0]  head;

    lsc_window u_window (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .line_start_load (line_start_load),
        .write_data      (write_data),
        .read_data       (read_data),
        .advance         (advance[3]),
        .valid           (valid_data),
        .slot            (slot),
        .top             (top),
        .bottom          (bottom),
        .first           (first),
        .last            (last),
        .line            (line),
        .parity          (shadow_parity),
        .window          (window),
        .line_odd        (line_odd),
        .tag_error       (tag_error)
    );

    lsc_demosaic u_demosaic (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[4]),
        .window   (window),
        .line_odd (line_odd),
        .rgb      (rgb)
    );

    lsc_white_balance u_white_balance (
        .clk             (clk),
        .scan_en         (scan_en),
        .advance_product (advance[5]),
        .advance_balance (advance[6]),
        .rgb             (rgb),
        .gain_r          (gain_r),
        .gain_g          (gain_g),
        .gain_b          (gain_b),
        .balanced        (balanced)
    );

    lsc_tone_curve u_tone_curve (
        .clk            (clk),
        .scan_en        (scan_en),
        .advance_select (advance[7]),
        .advance_weight (advance[8]),
        .advance_head   (advance[9]),
        .balanced       (balanced),
        .knots          (knots),
        .head           (head)
    );

    // ------------------------------------------------------------------
    // Compare, tiles and faults
    // ------------------------------------------------------------------

    logic        cmp_valid;
    logic [59:0] diff;
    logic [5:0]  over;
    logic        gross_hit;
    logic [3:0]  cmp_flags;
    logic [10:0] cmp_line;
    logic [9:0]  cmp_word;
    logic        record_valid;
    logic [31:0] record_word0;
    logic [31:0] record_word1;
    logic        frame_done;
    logic [8:0]  causes;
    logic [2:0]  frame_causes;
    logic        frame_clear;
    logic [15:0] bucket_level;
    logic        status_overflow;

    lsc_compare u_compare (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .beat       (beat),
        .main_data  (main_data),
        .beat_flags (beat_flags),
        .beat_line  (beat_line),
        .beat_word  (beat_word),
        .head       (head),
        .tol_r      (tol_r),
        .tol_g      (tol_g),
        .tol_b      (tol_b),
        .gross      (gross),
        .cmp_valid  (cmp_valid),
        .diff       (diff),
        .over       (over),
        .gross_hit  (gross_hit),
        .cmp_flags  (cmp_flags),
        .cmp_line   (cmp_line),
        .cmp_word   (cmp_word)
    );

    lsc_tile_accum #(
        .TILES_PER_ROW (TILES_PER_ROW)
    ) u_tile_accum (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .cmp_valid    (cmp_valid),
        .diff         (diff),
        .over         (over),
        .cmp_flags    (cmp_flags),
        .cmp_line     (cmp_line),
        .cmp_word     (cmp_word),
        .tile_width   (tile_width),
        .tile_height  (tile_height),
        .record_valid (record_valid),
        .record_word0 (record_word0),
        .record_word1 (record_word1),
        .frame_done   (frame_done)
    );

    lsc_fault_ctrl u_fault_ctrl (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .cmp_valid       (cmp_valid),
        .over            (over),
        .gross_hit       (gross_hit),
        .cmp_flags       (cmp_flags),
        .bucket_inc      (bucket_inc),
        .bucket_leak     (bucket_leak),
        .bucket_limit    (bucket_limit),
        .underrun        (underrun),
        .overrun         (overrun),
        .tag_error       (tag_error),
        .raw_framing     (raw_framing),
        .main_framing    (main_framing),
        .packet_error    (packet_error),
        .status_overflow (status_overflow),
        .frame_clear     (frame_clear),
        .causes          (causes),
        .frame_causes    (frame_causes),
        .bucket_level    (bucket_level),
        .fault           (fault)
    );

    lsc_report #(
        .TILES_PER_ROW (TILES_PER_ROW)
    ) u_report (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record_word0    (record_word0),
        .record_word1    (record_word1),
        .frame_done      (frame_done),
        .causes          (causes),
        .frame_causes    (frame_causes),
        .bucket_level    (bucket_level),
        .sts_tready      (sts_tready),
        .sts_tvalid      (sts_tvalid),
        .sts_tdata       (sts_tdata),
        .sts_tlast       (sts_tlast),
        .status_overflow (status_overflow),
        .frame_clear     (frame_clear)
    );

endmodule
