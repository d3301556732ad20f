// ----------------------------------------------------------------------
// lsc_tap_in.sv
// Tap input registers, main arming and main framing
// ----------------------------------------------------------------------

module lsc_tap_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    input  logic        raw_armed,
    input  logic [9:0]  words,
    input  logic [10:0] height,

    output logic        raw_beat,
    output logic [23:0] raw_data,
    output logic [1:0]  raw_user,
    output logic        raw_last,

    output logic        beat,
    output logic [59:0] main_data,
    output logic [3:0]  beat_flags,
    output logic [10:0] beat_line,
    output logic [9:0]  beat_word,
    output logic        main_framing
);

    // ------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------

    logic main_armed;
    logic main_transfer;
    logic main_user;
    logic main_last;

    assign main_transfer = main_tvalid & main_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_beat   <= 1'b0;
            beat       <= 1'b0;
            main_armed <= 1'b0;
        end else begin
            raw_beat <= raw_tvalid & raw_tready;
            beat     <= main_transfer & (main_armed | (main_tuser & raw_armed));
            if (main_transfer && main_tuser && raw_armed) begin
                main_armed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        raw_data  <= raw_tdata;
        raw_user  <= raw_tuser;
        raw_last  <= raw_tlast;
        main_data <= main_tdata;
        main_user <= main_tuser;
        main_last <= main_tlast;
    end

    // ------------------------------------------------------------------
    // Main position
    // ------------------------------------------------------------------

    logic        open;
    logic [9:0]  word_next;
    logic [10:0] line_next;
    logic        word_last;
    logic        line_last;

    assign word_next = beat_word + 10'd1;
    assign line_next = beat_line + 11'd1;
    assign word_last = word_next == words;
    assign line_last = line_next == height;

    assign beat_flags = {word_last & line_last, line_last, word_last, ~open};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open      <= 1'b0;
            beat_word <= 10'd0;
        end else if (beat) begin
            open      <= ~(word_last & line_last);
            beat_word <= word_last ? 10'd0 : word_next;
        end
    end

    // The line moves only at a line end, so a gate on that enable clocks it
    // (record "Release 1.1: where the clock power goes", section 10: 12
    // registers of this unit hold while clocked, 0.058 mW at their clock
    // pins).
    logic line_clk;

    lsc_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (beat & word_last),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_line <= 11'd0;
        end else begin
            beat_line <= line_last ? 11'd0 : line_next;
        end
    end

    // Frame start expected exactly at line 0, word 0, end of line at Wd - 1
    assign main_framing = beat & ((main_user == open) | (main_last != word_last));

endmodule
