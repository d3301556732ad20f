// ----------------------------------------------------------------------
// lsc_window.sv
// Slot select, line-start words and 3x4 window
// ----------------------------------------------------------------------

module lsc_window (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [5:0]   line_start_load,
    input  logic [31:0]  write_data,

    input  logic [191:0] read_data,
    input  logic         advance,
    input  logic         valid,
    input  logic [5:0]   slot,
    input  logic         top,
    input  logic         bottom,
    input  logic         first,
    input  logic         last,
    input  logic [6:0]   line,
    input  logic         parity,

    output logic [143:0] window,
    output logic         line_odd,
    output logic         tag_error
);

    // ------------------------------------------------------------------
    // Line-start words
    // ------------------------------------------------------------------

    logic [31:0] line_start [6];

    for (genvar k = 0; k < 6; k++) begin : g_line_start
        logic        start_clk;
        logic [31:0] word;

        lsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (line_start_load[k]),
            .test_enable (scan_en),
            .gated_clk   (start_clk)
        );

        always_ff @(posedge start_clk) begin
            word <= write_data;
        end

        assign line_start[k] = word;
    end

    // ------------------------------------------------------------------
    // Window (R3)
    // ------------------------------------------------------------------

    // Rows 0 to 2 are lines y - 1, y and y + 1, clamped at the borders.
    // Columns are x = 2w - 1 to 2w + 2. The first two come from the last
    // window, x = 2w + 1 from the last read, and x = 2w + 2 from this read.
    logic         load;
    logic         window_clk;
    logic [143:0] window_next;
    logic [17:0]  row_select;
    logic [2:0]   row_bad;

    assign row_select[5:0]   = top ? slot : {slot[0], slot[5:1]};
    assign row_select[11:6]  = slot;
    assign row_select[17:12] = bottom ? slot : {slot[4:0], slot[5]};

    // An empty stage loads nothing, so a bubble keeps the window history
    assign load = advance & valid;

    lsc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    for (genvar l = 0; l < 3; l++) begin : g_row
        logic [5:0]  select;
        logic [31:0] word;
        logic [31:0] start;
        logic [11:0] history;
        logic [6:0]  row_line;
        logic [7:0]  expected;

        // Slot select
        assign select = row_select[l * 6 +: 6];

        assign word = ({32{select[0]}} & read_data[0 +: 32])
                    | ({32{select[1]}} & read_data[32 +: 32])
                    | ({32{select[2]}} & read_data[64 +: 32])
                    | ({32{select[3]}} & read_data[96 +: 32])
                    | ({32{select[4]}} & read_data[128 +: 32])
                    | ({32{select[5]}} & read_data[160 +: 32]);

        assign start = ({32{select[0]}} & line_start[0])
                     | ({32{select[1]}} & line_start[1])
                     | ({32{select[2]}} & line_start[2])
                     | ({32{select[3]}} & line_start[3])
                     | ({32{select[4]}} & line_start[4])
                     | ({32{select[5]}} & line_start[5]);

        // Columns with replicated edges
        assign window_next[(l * 4 + 0) * 12 +: 12] = first ? start[11:0] : window[(l * 4 + 2) * 12 +: 12];
        assign window_next[(l * 4 + 1) * 12 +: 12] = first ? start[11:0] : window[(l * 4 + 3) * 12 +: 12];
        assign window_next[(l * 4 + 2) * 12 +: 12] = first ? start[23:12] : history;
        assign window_next[(l * 4 + 3) * 12 +: 12] = last ? word[23:12] : word[11:0];

        always_ff @(posedge window_clk) begin
            history <= word[23:12];
        end

        // Tag check
        if (l == 0) begin : g_above
            assign row_line = top ? line : line - 7'd1;
        end else if (l == 1) begin : g_own
            assign row_line = line;
        end else begin : g_below
            assign row_line = bottom ? line : line + 7'd1;
        end

        assign expected = {parity, row_line};
        assign row_bad[l] = (word[31:24] != expected) | (first & (start[31:24] != expected));
    end

    always_ff @(posedge window_clk) begin
        window   <= window_next;
        line_odd <= line[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_error <= 1'b0;
        end else begin
            tag_error <= load & (|row_bad);
        end
    end

endmodule
