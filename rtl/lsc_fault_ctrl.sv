// ----------------------------------------------------------------------
// lsc_fault_ctrl.sv
// Leaky bucket, fault causes and fault output
// ----------------------------------------------------------------------

module lsc_fault_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cmp_valid,
    input  logic [5:0]  over,
    input  logic        gross_hit,
    // Only the line end flag is used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  cmp_flags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  bucket_inc,
    input  logic [15:0] bucket_leak,
    input  logic [15:0] bucket_limit,
    input  logic        underrun,
    input  logic        overrun,
    input  logic        tag_error,
    input  logic        raw_framing,
    input  logic        main_framing,
    input  logic        packet_error,
    input  logic        status_overflow,
    // A frame record enters the status FIFO in this cycle
    input  logic        frame_clear,
    output logic [8:0]  causes,
    output logic [2:0]  frame_causes,
    output logic [15:0] bucket_level,
    output logic        fault
);

    // ------------------------------------------------------------------
    // Leaky bucket
    // ------------------------------------------------------------------

    logic error_beat;
    logic line_end;

    assign error_beat = cmp_valid && (over != 6'd0);
    assign line_end   = cmp_valid && cmp_flags[1];

    // Both outcomes of a beat, with and without the increment, are formed
    // from the level and chosen late by the error beat, which keeps the
    // wide OR of the over flags off the adder and comparator chain.
    logic [15:0] raised_level;
    logic [15:0] raised_leaked;
    logic [15:0] kept_leaked;

    always_comb begin
        logic [16:0] raised_sum;
        logic [16:0] raised_leak_sum;
        logic [16:0] kept_leak_sum;

        raised_sum      = 17'(bucket_level) + 17'(bucket_inc);
        raised_leak_sum = 17'(bucket_level) + 17'(bucket_inc) - 17'(bucket_leak);
        kept_leak_sum   = 17'(bucket_level) - 17'(bucket_leak);

        // A saturated level leaks to 65535 - leak, the complement of leak
        if (raised_sum[16]) begin
            raised_level  = 16'hffff;
            raised_leaked = ~bucket_leak;
        end else if (raised_leak_sum[16]) begin
            raised_level  = raised_sum[15:0];
            raised_leaked = 16'd0;
        end else begin
            raised_level  = raised_sum[15:0];
            raised_leaked = raised_leak_sum[15:0];
        end

        if (kept_leak_sum[16]) begin
            kept_leaked = 16'd0;
        end else begin
            kept_leaked = kept_leak_sum[15:0];
        end
    end

    // The level moves only at a line end or an error beat, so a gate on
    // that enable clocks it (record "Release 1.1: where the clock power
    // goes", section 10: 16 registers of this unit hold while clocked,
    // 0.077 mW at their clock pins).
    logic bucket_clk;

    lsc_clock_gate u_bucket_gate (
        .clk         (clk),
        .enable      (line_end || error_beat),
        .test_enable (scan_en),
        .gated_clk   (bucket_clk)
    );

    always_ff @(posedge bucket_clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket_level <= '0;
        end else if (line_end && error_beat) begin
            bucket_level <= raised_leaked;
        end else if (line_end) begin
            bucket_level <= kept_leaked;
        end else begin
            bucket_level <= raised_level;
        end
    end

    // The leak never raises the level, so after an increment the test of
    // the raised level decides for both steps.
    logic bucket_hit;

    always_comb begin
        if (error_beat) begin
            bucket_hit = raised_level > bucket_limit;
        end else begin
            bucket_hit = line_end && (kept_leaked > bucket_limit);
        end
    end

    // ------------------------------------------------------------------
    // Causes and fault
    // ------------------------------------------------------------------

    logic [8:0] raised;

    assign raised = {status_overflow,
                     packet_error,
                     main_framing,
                     raw_framing,
                     tag_error,
                     overrun,
                     underrun,
                     bucket_hit,
                     cmp_valid && gross_hit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            causes <= '0;
            fault  <= 1'b0;
        end else begin
            causes <= causes | raised;
            fault  <= fault || (raised != 9'd0);
        end
    end

    // Frame bits of the status overflow, bucket and gross causes (release
    // 1.1): set by a cause raised since the last frame record entered the
    // FIFO, and cleared only when a frame record enters. A cause raised in
    // the cycle of that push is kept for the next frame record.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_causes <= '0;
        end else begin
            frame_causes <= (frame_clear ? 3'd0 : frame_causes) | {raised[8], raised[1:0]};
        end
    end

endmodule
