// ----------------------------------------------------------------------
// lsc_report.sv
// Frame records, status FIFO and stream output
// ----------------------------------------------------------------------

module lsc_report #(
    parameter int TILES_PER_ROW = 30
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        record_valid,
    // Constant fields of the tile record are rebuilt at the output
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] record_word0,
    input  logic [31:0] record_word1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        frame_done,
    input  logic [8:0]  causes,
    input  logic [2:0]  frame_causes,
    input  logic [15:0] bucket_level,
    input  logic        sts_tready,
    output logic        sts_tvalid,
    output logic [31:0] sts_tdata,
    output logic        sts_tlast,
    output logic        status_overflow,
    output logic        frame_clear
);

    // The FIFO holds 2T + 2 words as T record entries plus the output
    // stage, which holds the record being sent. An entry keeps only the
    // fields that are not constant:
    //   [55]    frame record
    //   [54]    lost
    //   [53:40] word 0 [28:15]
    //   [39:30] word 0 [9:0]
    //   [29:0]  word 1 [29:0]
    localparam int ENTRIES      = TILES_PER_ROW;
    localparam int ENTRY_BITS   = 56;
    localparam int POINTER_BITS = $clog2(ENTRIES);
    localparam int COUNT_BITS   = $clog2(ENTRIES + 1);

    // ------------------------------------------------------------------
    // Frame record
    // ------------------------------------------------------------------

    // Made in the cycle after the last tile record, so that one enters first
    logic       frame_pending;
    logic [7:0] frame_number;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else begin
            frame_pending <= frame_done;
        end
    end

    // The frame number, the FIFO's pointers and its count move only on
    // their own events, so gates on those enables clock them (record
    // "Release 1.1: where the clock power goes", section 10: 23 registers
    // of this unit hold while clocked, 0.111 mW at their clock pins). The
    // read pointer moves with the second word, behind u_second_gate.
    logic frame_clk;

    lsc_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_pending),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= '0;
        end else begin
            frame_number <= frame_number + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Offer, drop and lost flag
    // ------------------------------------------------------------------

    logic [COUNT_BITS-1:0] count;
    logic                  lost;
    logic                  offer;
    logic                  push;
    logic [ENTRY_BITS-1:0] offered;

    assign offer           = record_valid || frame_pending;
    assign push            = offer && (count != COUNT_BITS'(ENTRIES));
    assign status_overflow = offer && (count == COUNT_BITS'(ENTRIES));
    assign frame_clear     = frame_pending && push;

    always_comb begin
        if (frame_pending) begin
            offered = {1'b1, lost, frame_number, 6'd0, 1'b0, causes, 11'd0, frame_causes, bucket_level};
        end else begin
            offered = {1'b0, lost, record_word0[28:15], record_word0[9:0], record_word1[29:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost <= 1'b0;
        end else if (push) begin
            lost <= 1'b0;
        end else if (status_overflow) begin
            lost <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [ENTRY_BITS-1:0]   entry [ENTRIES];

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic entry_clk;

        lsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == POINTER_BITS'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [ENTRY_BITS-1:0] value;

        always_ff @(posedge entry_clk) begin
            value <= offered;
        end

        assign entry[i] = value;
    end

    logic [ENTRY_BITS-1:0] oldest;

    always_comb begin
        oldest = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            oldest = oldest | (entry[i] & {ENTRY_BITS{read_pointer == POINTER_BITS'(i)}});
        end
    end

    // ------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------

    logic        take;
    logic        load;
    logic [29:0] second_word;

    assign take = sts_tvalid && sts_tready;
    assign load = (count != '0) && (!sts_tvalid || (take && sts_tlast));

    // sts_tready arrives late in the cycle, so the next counts are formed
    // ahead of it and load only selects one.
    logic [COUNT_BITS-1:0] count_up;
    logic [COUNT_BITS-1:0] count_down;

    assign count_up   = count + COUNT_BITS'(1);
    assign count_down = count - COUNT_BITS'(1);

    // A load and a push in one cycle leave the count as it is
    logic count_clk;
    logic push_clk;

    lsc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (load != push),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= load ? count_down : count_up;
        end
    end

    lsc_clock_gate u_push_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_tvalid    <= 1'b0;
            sts_tlast     <= 1'b0;
        end else begin
            if (load) begin
                sts_tvalid <= 1'b1;
            end else if (take && sts_tlast) begin
                sts_tvalid <= 1'b0;
            end

            sts_tlast <= !load && (sts_tlast || take);
        end
    end

    // Word select
    // A first word follows an empty stage or a last word, and a second
    // word follows a first one. The stage's own state picks the word, so
    // sts_tready reaches the data registers only through the gate enables.
    logic first_next;

    assign first_next = !sts_tvalid || sts_tlast;

    logic word_clk;

    lsc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (load || (take && !sts_tlast)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (first_next) begin
            sts_tdata <= {oldest[55] ? 2'b10 : 2'b01, oldest[54], oldest[53:40], 5'd0, oldest[39:30]};
        end else begin
            sts_tdata <= {2'b00, second_word};
        end
    end

    logic second_clk;

    lsc_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_word <= oldest[29:0];
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
        end
    end

endmodule
