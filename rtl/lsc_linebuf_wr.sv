// ----------------------------------------------------------------------
// lsc_linebuf_wr.sv
// Raw framing, line slots and line-buffer writes
// ----------------------------------------------------------------------

module lsc_linebuf_wr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        raw_beat,
    input  logic [23:0] raw_data,
    input  logic [1:0]  raw_user,
    input  logic        raw_last,

    input  logic [9:0]  bank_words,
    input  logic [10:0] bank_height,
    input  logic        bank_complete,

    input  logic        read_busy,
    input  logic [3:0]  read_sequence,

    output logic        raw_armed,
    output logic        frame_start,
    output logic        raw_parity,
    output logic [3:0]  frame_sequence,
    output logic [5:0]  frame_slot,
    output logic [3:0]  written_sequence,
    output logic [9:0]  written_word,

    output logic [5:0]  write_slot,
    output logic [5:0]  line_start_load,
    output logic [9:0]  write_address,
    output logic [31:0] write_data,

    output logic        overrun,
    output logic        raw_framing
);

    // ------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------

    logic open;
    logic pixel;
    logic start;
    logic next_beat;
    logic restart;

    assign pixel     = raw_beat & ~raw_user[1];
    assign start     = pixel & raw_user[0];
    assign next_beat = pixel & ~raw_user[0] & raw_armed;
    assign restart   = start & (raw_armed | bank_complete);

    assign frame_start = start & bank_complete;

    // ------------------------------------------------------------------
    // Position in the frame
    // ------------------------------------------------------------------

    logic [9:0]  width_words;
    logic [10:0] height;
    logic [9:0]  raw_word;
    logic [10:0] raw_line;
    logic [9:0]  word_next;
    logic [10:0] line_next;
    logic        word_last;
    logic        line_last;
    logic        counted;
    logic [9:0]  beat_word;
    logic [6:0]  beat_line;
    logic        beat_parity;

    assign word_next = raw_word + 10'd1;
    assign line_next = raw_line + 11'd1;

    // A frame start is word 0 of line 0, which is never the last of either
    assign word_last = ~start & (word_next == width_words);
    assign line_last = ~start & (line_next == height);

    assign counted     = frame_start | (next_beat & open);
    assign beat_word   = start ? 10'd0 : raw_word;
    assign beat_line   = start ? 7'd0 : raw_line[6:0];
    assign beat_parity = raw_parity ^ start;

    // Geometry taken at the frame start
    logic geometry_clk;

    lsc_clock_gate u_geometry_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (scan_en),
        .gated_clk   (geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
        width_words <= bank_words;
        height      <= bank_height;
    end

    // ------------------------------------------------------------------
    // Arming and framing
    // ------------------------------------------------------------------

    // The word position moves on every beat. The line position, framing
    // state, line sequence and slot move only at a restart or a line end,
    // so a gate on that enable clocks them (record "Release 1.1: where the
    // clock power goes", section 10: 34 registers of this unit hold while
    // clocked, 0.164 mW at their clock pins).
    logic line_end;
    logic line_clk;

    assign line_end = counted & word_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_word <= 10'd0;
        end else if (restart) begin
            raw_word <= 10'd1;
        end else if (counted) begin
            raw_word <= word_last ? 10'd0 : word_next;
        end
    end

    // A restart is a start, which is never a line end
    lsc_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (restart | line_end),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_armed  <= 1'b0;
            open       <= 1'b0;
            raw_line   <= 11'd0;
            raw_parity <= 1'b0;
        end else if (restart) begin
            raw_armed  <= bank_complete;
            open       <= bank_complete;
            raw_line   <= 11'd0;
            raw_parity <= raw_parity ^ bank_complete;
        end else begin
            raw_line <= line_next;
            open     <= open & ~line_last;
        end
    end

    assign raw_framing = (start & raw_armed & open)
                       | (next_beat & ~open)
                       | (counted & (raw_last != word_last));

    // ------------------------------------------------------------------
    // Line sequence and slot ring
    // ------------------------------------------------------------------

    logic [3:0] raw_sequence;
    logic [5:0] raw_slot;

    logic sequence_clk;

    lsc_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (line_end),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_sequence <= 4'd0;
            raw_slot     <= 6'b000001;
        end else begin
            raw_sequence <= raw_sequence + 4'd1;
            raw_slot     <= {raw_slot[4:0], raw_slot[5]};
        end
    end

    // Taken at a frame start, behind the geometry's gate (record "Release
    // 1.1: where the clock power goes", section 10)
    always_ff @(posedge geometry_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sequence <= 4'd0;
            frame_slot     <= 6'b000001;
        end else begin
            frame_sequence <= raw_sequence;
            frame_slot     <= raw_slot;
        end
    end

    // ------------------------------------------------------------------
    // Overrun
    // ------------------------------------------------------------------

    // Once the shadow has read its whole frame, the oldest unread position
    // is line 0 of the newest raw frame, which a frame start is itself.
    logic [3:0] oldest_sequence;
    logic [3:0] lead;
    logic       too_far;

    assign oldest_sequence = read_busy ? read_sequence : frame_sequence;
    assign lead            = raw_sequence - oldest_sequence;
    assign too_far         = (lead > 4'd4) & (read_busy | ~start);

    assign overrun = counted & too_far;

    // ------------------------------------------------------------------
    // Write port and written-word pointer
    // ------------------------------------------------------------------

    logic write;

    assign write = counted & ~too_far;

    assign write_slot      = {6{write}} & raw_slot;
    assign line_start_load = {6{beat_word == 10'd0}} & write_slot;
    assign write_address   = beat_word;
    assign write_data      = {beat_parity, beat_line, raw_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_sequence <= 4'd0;
            written_word     <= 10'd0;
        end else if (write) begin
            written_sequence <= raw_sequence;
            written_word     <= beat_word;
        end
    end

endmodule
