// ----------------------------------------------------------------------
// lsc_white_balance.sv
// Gain multiply, round half up, saturate
// ----------------------------------------------------------------------

module lsc_white_balance (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        advance_product,
    input  logic        advance_balance,
    input  logic [71:0] rgb,
    input  logic [9:0]  gain_r,
    input  logic [9:0]  gain_g,
    input  logic [9:0]  gain_b,
    output logic [71:0] balanced
);

    logic [9:0] gain [3];

    assign gain[0] = gain_r;
    assign gain[1] = gain_g;
    assign gain[2] = gain_b;

    // ------------------------------------------------------------------
    // R5 products
    // ------------------------------------------------------------------

    // Bits [6:0] of a product never reach the rounded result, so only
    // bits [21:7] are kept.
    logic [14:0] product      [6];
    logic [14:0] product_next [6];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 3; c++) begin
                product_next[p * 3 + c] = 15'((22'(rgb[(p * 3 + c) * 12 +: 12]) * 22'(gain[c])) >> 7);
            end
        end
    end

    logic product_clk;

    lsc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance_product),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int i = 0; i < 6; i++) begin
            product[i] <= product_next[i];
        end
    end

    // ------------------------------------------------------------------
    // R6 round and saturate
    // ------------------------------------------------------------------

    logic [71:0] balanced_next;

    // (product + 128) >> 8 equals (product[21:7] + 1) >> 1
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            logic [14:0] rounded;

            rounded = 15'((16'(product[i]) + 16'd1) >> 1);

            if (rounded > 15'd4095) begin
                balanced_next[i * 12 +: 12] = 12'd4095;
            end else begin
                balanced_next[i * 12 +: 12] = rounded[11:0];
            end
        end
    end

    logic balance_clk;

    lsc_clock_gate u_balance_gate (
        .clk         (clk),
        .enable      (advance_balance),
        .test_enable (scan_en),
        .gated_clk   (balance_clk)
    );

    always_ff @(posedge balance_clk) begin
        balanced <= balanced_next;
    end

endmodule
