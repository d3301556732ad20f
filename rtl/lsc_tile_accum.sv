// ----------------------------------------------------------------------
// lsc_tile_accum.sv
// Working set, tile sets and tile records
// ----------------------------------------------------------------------

module lsc_tile_accum #(
    parameter int TILES_PER_ROW = 30
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cmp_valid,
    input  logic [59:0] diff,
    input  logic [5:0]  over,
    // Tile position is counted here, so the frame start flag and the
    // beat's line and word are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  cmp_flags,
    input  logic [10:0] cmp_line,
    input  logic [9:0]  cmp_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0] tile_width,
    input  logic [10:0] tile_height,
    output logic        record_valid,
    output logic [31:0] record_word0,
    output logic [31:0] record_word1,
    output logic        frame_done
);

    // A set is {largest, B count, G count, R count}, 10 bits each
    localparam int SET_BITS = 40;

    logic line_end;
    logic last_line;
    logic frame_end;

    assign line_end  = cmp_flags[1];
    assign last_line = cmp_flags[2];
    assign frame_end = cmp_flags[3];

    // ------------------------------------------------------------------
    // Tile position
    // ------------------------------------------------------------------

    logic [10:0] tile_beat;
    logic [5:0]  column;
    logic [10:0] row_line;
    logic [7:0]  row;

    logic tile_end;
    logic row_end;
    logic record;

    assign tile_end = line_end || ({tile_beat, 1'b0} == tile_width - 12'd2);
    assign row_end  = last_line || (row_line == tile_height - 11'd1);
    assign record   = tile_end && row_end;

    // ------------------------------------------------------------------
    // Beat update
    // ------------------------------------------------------------------

    logic [SET_BITS-1:0] working;
    logic [SET_BITS-1:0] updated;
    logic [SET_BITS-1:0] written;

    always_comb begin
        logic [9:0] pair_largest [3];
        logic [9:0] quad_largest;
        logic [9:0] rest_largest;

        for (int c = 0; c < 3; c++) begin
            logic [10:0] count;

            count = 11'(working[c * 10 +: 10]) + 11'(over[c]) + 11'(over[3 + c]);
            if (count[10]) begin
                updated[c * 10 +: 10] = 10'd1023;
            end else begin
                updated[c * 10 +: 10] = count[9:0];
            end
        end

        for (int i = 0; i < 3; i++) begin
            logic [9:0] even;
            logic [9:0] odd;

            even            = diff[(2 * i) * 10 +: 10];
            odd             = diff[(2 * i + 1) * 10 +: 10];
            pair_largest[i] = (even > odd) ? even : odd;
        end

        quad_largest = (pair_largest[0] > pair_largest[1]) ? pair_largest[0] : pair_largest[1];
        rest_largest = (pair_largest[2] > working[39:30]) ? pair_largest[2] : working[39:30];
        updated[39:30] = (quad_largest > rest_largest) ? quad_largest : rest_largest;

        written = record ? '0 : updated;
    end

    // ------------------------------------------------------------------
    // Tile sets
    // ------------------------------------------------------------------

    logic [SET_BITS-1:0] tile_set [TILES_PER_ROW];

    for (genvar i = 0; i < TILES_PER_ROW; i++) begin : g_set
        logic set_clk;

        lsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (cmp_valid && tile_end && (column == 6'(i))),
            .test_enable (scan_en),
            .gated_clk   (set_clk)
        );

        logic [SET_BITS-1:0] value;

        always_ff @(posedge set_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= written;
            end
        end

        assign tile_set[i] = value;
    end

    // Refreshed every cycle, so the load at a tile end never reads T ways.
    // Only the tile just left is written, never the next one.
    logic [SET_BITS-1:0] next_set;
    logic [SET_BITS-1:0] next_set_read;
    logic [5:0]          next_column;

    assign next_column = column + 6'd1;

    always_comb begin
        next_set_read = '0;
        for (int i = 0; i < TILES_PER_ROW; i++) begin
            next_set_read = next_set_read | (tile_set[i] & {SET_BITS{next_column == 6'(i)}});
        end
    end

    always_ff @(posedge clk) begin
        next_set <= next_set_read;
    end

    // ------------------------------------------------------------------
    // Working set and position counters
    // ------------------------------------------------------------------

    logic [SET_BITS-1:0] loaded;

    // A line of one tile reloads the set that is written back in the same
    // cycle, so that case takes the written value directly.
    always_comb begin
        if (!line_end) begin
            loaded = next_set;
        end else if (column == 6'd0) begin
            loaded = written;
        end else begin
            loaded = tile_set[0];
        end
    end

    logic beat_clk;

    lsc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (cmp_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            working   <= '0;
            tile_beat <= '0;
        end else begin
            if (tile_end) begin
                working   <= loaded;
                tile_beat <= '0;
            end else begin
                working   <= updated;
                tile_beat <= tile_beat + 11'd1;
            end
        end
    end

    // The column moves only at a tile end, and the row and its line only
    // at a line end, which is a tile end too; a frame end is a line end.
    // Gates on those enables clock them (record "Release 1.1: where the
    // clock power goes", section 10: 24 registers of this unit hold while
    // clocked, 0.107 mW at their clock pins).
    logic column_clk;
    logic row_clk;

    lsc_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (cmp_valid && tile_end),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= '0;
        end else begin
            column <= line_end ? '0 : next_column;
        end
    end

    lsc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (cmp_valid && line_end),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_line <= '0;
            row      <= '0;
        end else if (frame_end) begin
            row_line <= '0;
            row      <= '0;
        end else if (row_end) begin
            row_line <= '0;
            row      <= row + 8'd1;
        end else begin
            row_line <= row_line + 11'd1;
        end
    end

    // ------------------------------------------------------------------
    // Tile record
    // ------------------------------------------------------------------

    logic [7:0]          record_row;
    logic [5:0]          record_column;
    logic [SET_BITS-1:0] record_set;
    logic                record_clk;

    lsc_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (cmp_valid && record),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_row    <= row;
        record_column <= column;
        record_set    <= updated;
    end

    assign record_word0 = {2'b01, 1'b0, record_row, record_column, 5'd0, record_set[39:30]};
    assign record_word1 = {2'b00, record_set[29:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            frame_done   <= 1'b0;
        end else begin
            record_valid <= cmp_valid && record;
            frame_done   <= cmp_valid && frame_end;
        end
    end

endmodule
