// ----------------------------------------------------------------------
// lsc_sram_1p.sv
// Single-port line-buffer SRAM with pair read register
// ----------------------------------------------------------------------

module lsc_sram_1p (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             advance_read,
    input  logic             read_select,
    input  logic [9:0]       read_address,
    input  logic             advance_data,
    output logic             read_now,
    output logic [31:0]      read_data,

    input  logic             write_grant,
    input  logic             write_select,
    input  logic [1:0]       queue_held,
    input  logic [1:0][8:0]  queue_pair,
    input  logic [1:0][63:0] queue_data,
    input  logic [1:0][1:0]  queue_mask,
    input  logic             queue_older,

    input  logic             half_held,
    input  logic [8:0]       half_pair,
    input  logic [31:0]      half_data,
    input  logic             half_odd
);

    // ------------------------------------------------------------------
    // Access rule
    // ------------------------------------------------------------------

    // The second beat of a pair comes from the read register, so within a
    // line a slot is read at most every second advance.
    logic       pair_valid;
    logic [8:0] pair_address;

    assign read_now = advance_read & read_select
                    & ~(pair_valid & (pair_address == read_address[9:1]));

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic [8:0]  write_pair;
    logic [63:0] write_word;
    logic [1:0]  write_mask;
    logic [63:0] macro_dout;

    assign write_pair = write_select ? queue_pair[1] : queue_pair[0];
    assign write_word = write_select ? queue_data[1] : queue_data[0];
    assign write_mask = write_select ? queue_mask[1] : queue_mask[0];

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_now | write_grant),
        .A_WEN       (write_grant),
        .A_REN       (read_now),
        .A_ADDR      (read_now ? read_address[9:1] : write_pair),
        .A_DIN       (write_word),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({{32{write_mask[1]}}, {32{write_mask[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // ------------------------------------------------------------------
    // Pending beats of the held pair
    // ------------------------------------------------------------------

    logic [1:0] queue_hit;
    logic       half_hit;

    assign queue_hit[0] = queue_held[0] & (queue_pair[0] == pair_address);
    assign queue_hit[1] = queue_held[1] & (queue_pair[1] == pair_address);
    assign half_hit     = half_held & (half_pair == pair_address);

    // ------------------------------------------------------------------
    // Pair read register
    // ------------------------------------------------------------------

    // A_DOUT is valid only in the cycle after a read, because the macro
    // does not hold it through later writes. A write into the held pair
    // updates its halves at the same edge, so the register always equals
    // the macro's word.
    logic        read_q;
    logic        address_clk;
    logic        pair_clk;
    logic        landing;
    logic [63:0] pair_base;
    logic [63:0] pair_next;
    logic [63:0] pair_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= read_now;
        end
    end

    lsc_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_now),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= 1'b1;
        end
    end

    always_ff @(posedge address_clk) begin
        pair_address <= read_address[9:1];
    end

    assign landing   = write_grant & (write_select ? queue_hit[1] : queue_hit[0]);
    assign pair_base = read_q ? macro_dout : pair_data;

    assign pair_next[31:0]  = landing & write_mask[0] ? write_word[31:0] : pair_base[31:0];
    assign pair_next[63:32] = landing & write_mask[1] ? write_word[63:32] : pair_base[63:32];

    lsc_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (read_q | landing),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_data <= pair_next;
    end

    // ------------------------------------------------------------------
    // R1 copies of the select and the half
    // ------------------------------------------------------------------

    logic r1_clk;
    logic r1_select;
    logic r1_odd;

    lsc_clock_gate u_r1_gate (
        .clk         (clk),
        .enable      (advance_read),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_select <= 1'b0;
        end else begin
            r1_select <= read_select;
        end
    end

    always_ff @(posedge r1_clk) begin
        r1_odd <= read_address[0];
    end

    // ------------------------------------------------------------------
    // Read data register (R2)
    // ------------------------------------------------------------------

    // The beat is taken from the pair as the macro holds it, overlaid
    // with beats of the same pair still in the queue (the younger entry
    // last) and then in the half-word register.
    logic [1:0]  queue_forward;
    logic        take_younger;
    logic        half_forward;
    logic [31:0] base_beat;
    logic [31:0] queue_beat;
    logic [31:0] beat_next;
    logic        data_clk;

    assign queue_forward[0] = queue_hit[0] & (r1_odd ? queue_mask[0][1] : queue_mask[0][0]);
    assign queue_forward[1] = queue_hit[1] & (r1_odd ? queue_mask[1][1] : queue_mask[1][0]);
    assign half_forward     = half_hit & (half_odd == r1_odd);

    // Entry 1 wins when it is the only hit or the younger of two
    assign take_younger = queue_forward[1] & (~queue_forward[0] | ~queue_older);

    assign base_beat  = r1_odd ? pair_base[63:32] : pair_base[31:0];
    assign queue_beat = take_younger ? (r1_odd ? queue_data[1][63:32] : queue_data[1][31:0])
                                     : (r1_odd ? queue_data[0][63:32] : queue_data[0][31:0]);

    always_comb begin
        if (half_forward) begin
            beat_next = half_data;
        end else if (|queue_forward) begin
            beat_next = queue_beat;
        end else begin
            beat_next = base_beat;
        end
    end

    lsc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance_data & r1_select),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data <= beat_next;
    end

    // ------------------------------------------------------------------
    // Port collision
    // ------------------------------------------------------------------

    // Shift loads the read and write state at random, and the capture
    // cycles of a scan test keep that state, so the check rests from the
    // first shift cycle until the next reset. Synthesis reads the form
    // without the flag, because the netlist Yosys maps depends on the text
    // of the assertions it ignores.
`ifdef SYNTHESIS
    always @(posedge clk) begin
        if (!scan_en) begin
            port_collision: assert (!(read_now && write_grant));
        end
    end
`else
    logic shifted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= 1'b0;
        end else if (scan_en) begin
            shifted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!scan_en && !shifted) begin
            port_collision: assert (!(read_now && write_grant));
        end
    end
`endif

endmodule
