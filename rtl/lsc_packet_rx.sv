// ----------------------------------------------------------------------
// lsc_packet_rx.sv
// Configuration packet receiver
// ----------------------------------------------------------------------

module lsc_packet_rx (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       raw_beat,
    input  logic       raw_config,
    input  logic       raw_last,
    input  logic       locked,

    output logic       bank_write,
    output logic [5:0] bank_index,
    output logic       packet_start,
    output logic       packet_done,
    output logic       packet_error
);

    localparam logic [5:0] LAST_BEAT = 6'd46;
    localparam logic [5:0] BEYOND    = 6'd47;

    // ------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------

    logic synced;
    logic open;
    logic [5:0] count;
    logic config_beat;
    logic taken;
    logic cut_short;
    logic ended;
    logic exact;
    logic too_long;

    assign config_beat = raw_beat & raw_config;
    assign taken       = config_beat & ~locked;

    assign bank_index   = open ? count : 6'd0;
    assign bank_write   = taken & (bank_index != BEYOND);
    assign packet_start = taken & ~open;

    // A pixel beat inside a packet ends it short
    assign cut_short = raw_beat & ~raw_config & open;
    assign ended     = taken & raw_last;
    assign exact     = ended & (bank_index == LAST_BEAT);
    assign too_long  = taken & (bank_index == BEYOND);

    assign packet_done = exact;

    // Short packets before the first complete one are dropped silently
    assign packet_error = (config_beat & locked)
                        | too_long
                        | (synced & ((ended & (bank_index < LAST_BEAT)) | cut_short));

    // ------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            open   <= 1'b0;
        end else begin
            if (exact) begin
                synced <= 1'b1;
            end
            if (cut_short || ended) begin
                open <= 1'b0;
            end else if (taken) begin
                open <= 1'b1;
            end
        end
    end

    // The beat count moves only on a bank write, so a gate on that enable
    // clocks it (record "Release 1.1: where the clock power goes", section
    // 10: 8 registers of this unit hold while clocked, 0.039 mW at their
    // clock pins).
    logic count_clk;

    lsc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 6'd0;
        end else begin
            count <= bank_index + 6'd1;
        end
    end

endmodule
