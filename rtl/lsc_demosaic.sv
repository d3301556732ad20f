// ----------------------------------------------------------------------
// lsc_demosaic.sv
// Bilinear demosaic of two pixels
// ----------------------------------------------------------------------

module lsc_demosaic (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         advance,
    input  logic [143:0] window,
    input  logic         line_odd,
    output logic [71:0]  rgb
);

    // ------------------------------------------------------------------
    // Window unpacking
    // ------------------------------------------------------------------

    logic [11:0] pixel [3][4];

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            for (int k = 0; k < 4; k++) begin
                pixel[l][k] = window[(l * 4 + k) * 12 +: 12];
            end
        end
    end

    // ------------------------------------------------------------------
    // Neighbour averages
    // ------------------------------------------------------------------

    logic [11:0] own        [2];
    logic [11:0] vertical   [2];
    logic [11:0] horizontal [2];
    logic [11:0] adjacent   [2];
    logic [11:0] diagonal   [2];

    // Pixel p sits in window column p + 1
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic [12:0] north_south;
            logic [12:0] west_east;
            logic [12:0] upper_pair;
            logic [12:0] lower_pair;

            north_south  = 13'(pixel[0][p + 1]) + 13'(pixel[2][p + 1]);
            west_east    = 13'(pixel[1][p])     + 13'(pixel[1][p + 2]);
            upper_pair   = 13'(pixel[0][p])     + 13'(pixel[0][p + 2]);
            lower_pair   = 13'(pixel[2][p])     + 13'(pixel[2][p + 2]);

            own[p]        = pixel[1][p + 1];
            vertical[p]   = north_south[12:1];
            horizontal[p] = west_east[12:1];
            adjacent[p]   = 12'((14'(north_south) + 14'(west_east)) >> 2);
            diagonal[p]   = 12'((14'(upper_pair) + 14'(lower_pair)) >> 2);
        end
    end

    // ------------------------------------------------------------------
    // Site selection
    // ------------------------------------------------------------------

    logic [71:0] interpolated;

    always_comb begin
        if (line_odd) begin
            // G site, then B site
            interpolated[0 * 12 +: 12] = vertical[0];
            interpolated[1 * 12 +: 12] = own[0];
            interpolated[2 * 12 +: 12] = horizontal[0];
            interpolated[3 * 12 +: 12] = diagonal[1];
            interpolated[4 * 12 +: 12] = adjacent[1];
            interpolated[5 * 12 +: 12] = own[1];
        end else begin
            // R site, then G site
            interpolated[0 * 12 +: 12] = own[0];
            interpolated[1 * 12 +: 12] = adjacent[0];
            interpolated[2 * 12 +: 12] = diagonal[0];
            interpolated[3 * 12 +: 12] = horizontal[1];
            interpolated[4 * 12 +: 12] = own[1];
            interpolated[5 * 12 +: 12] = vertical[1];
        end
    end

    // ------------------------------------------------------------------
    // R4 register
    // ------------------------------------------------------------------

    logic stage_clk;

    lsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        rgb <= interpolated;
    end

endmodule
