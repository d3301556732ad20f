// ----------------------------------------------------------------------
// scan_flush_cells.sv
// Clock gate model missing from the Liberty models
// ----------------------------------------------------------------------

// Latch open while CLK is low, as the kit's own model has it
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
