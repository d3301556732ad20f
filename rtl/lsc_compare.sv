// ----------------------------------------------------------------------
// lsc_compare.sv
// Absolute differences, tolerance and gross tests
// ----------------------------------------------------------------------

module lsc_compare (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beat,
    input  logic [59:0] main_data,
    input  logic [3:0]  beat_flags,
    input  logic [10:0] beat_line,
    input  logic [9:0]  beat_word,
    input  logic [59:0] head,
    input  logic [9:0]  tol_r,
    input  logic [9:0]  tol_g,
    input  logic [9:0]  tol_b,
    input  logic [9:0]  gross,
    output logic        cmp_valid,
    output logic [59:0] diff,
    output logic [5:0]  over,
    output logic        gross_hit,
    output logic [3:0]  cmp_flags,
    output logic [10:0] cmp_line,
    output logic [9:0]  cmp_word
);

    logic [9:0] tolerance [3];

    assign tolerance[0] = tol_r;
    assign tolerance[1] = tol_g;
    assign tolerance[2] = tol_b;

    // ------------------------------------------------------------------
    // Differences and tests
    // ------------------------------------------------------------------

    logic [59:0] diff_next;
    logic [5:0]  over_next;
    logic        gross_next;

    always_comb begin
        gross_next = 1'b0;
        for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 3; c++) begin
                logic [9:0]  shadow;
                logic [9:0]  main;
                logic [9:0]  magnitude;

                shadow = head[(p * 3 + c) * 10 +: 10];
                main   = main_data[(p * 3 + c) * 10 +: 10];

                if (shadow >= main) begin
                    magnitude = shadow - main;
                end else begin
                    magnitude = main - shadow;
                end

                diff_next[(p * 3 + c) * 10 +: 10] = magnitude;
                over_next[p * 3 + c]              = magnitude > tolerance[c];
                gross_next                        = gross_next | (magnitude > gross);
            end
        end
    end

    // ------------------------------------------------------------------
    // Compare registers
    // ------------------------------------------------------------------

    logic beat_clk;

    lsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        diff      <= diff_next;
        over      <= over_next;
        gross_hit <= gross_next;
        cmp_flags <= beat_flags;
        cmp_line  <= beat_line;
        cmp_word  <= beat_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_valid <= 1'b0;
        end else begin
            cmp_valid <= beat;
        end
    end

endmodule
