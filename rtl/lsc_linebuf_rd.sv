// ----------------------------------------------------------------------
// lsc_linebuf_rd.sv
// Prefetch issue, stage enables and read ports
// ----------------------------------------------------------------------

module lsc_linebuf_rd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        beat,
    input  logic        copy,
    input  logic [9:0]  words,
    input  logic [10:0] height,

    input  logic        raw_parity,
    input  logic [3:0]  frame_sequence,
    input  logic [5:0]  frame_slot,
    input  logic [3:0]  written_sequence,
    input  logic [9:0]  written_word,

    output logic [9:1]  advance,
    output logic        shadow_parity,
    output logic        read_busy,
    output logic [3:0]  read_sequence,
    output logic [5:0]  read_select,
    output logic [9:0]  read_address,

    output logic        valid_data,
    output logic [5:0]  slot,
    output logic        top,
    output logic        bottom,
    output logic        first,
    output logic        last,
    output logic [6:0]  line,

    output logic        underrun
);

    // ------------------------------------------------------------------
    // Stage enables
    // ------------------------------------------------------------------

    logic [9:0] valid;
    logic [9:0] empty_from;
    logic [9:0] stage_advance;

    // A stage moves on a beat, or when it or any stage downstream is empty
    assign empty_from[9] = ~valid[9];

    for (genvar i = 0; i < 9; i++) begin : g_empty
        assign empty_from[i] = empty_from[i + 1] | ~valid[i];
    end

    assign stage_advance = {10{beat}} | empty_from;
    assign advance       = stage_advance[9:1];
    assign underrun      = beat & ~valid[9];

    // ------------------------------------------------------------------
    // Issue position
    // ------------------------------------------------------------------

    // The border flags and the word to read are kept in registers for the
    // next position, so the readiness test starts from flops.
    logic        active;
    logic [9:0]  issue_word;
    logic [10:0] issue_line;
    logic [3:0]  issue_sequence;
    logic [5:0]  issue_slot;
    logic        issue_first;
    logic        issue_last;
    logic        issue_top;
    logic        issue_bottom;
    logic [9:0]  need_word;
    logic [3:0]  need_sequence;
    logic [9:0]  word_next;
    logic [9:0]  word_after;
    logic [10:0] line_next;
    logic        last_next;
    logic        bottom_next;

    assign word_next   = issue_word + 10'd1;
    assign word_after  = word_next + 10'd1;
    assign line_next   = issue_line + 11'd1;
    assign last_next   = word_after == words;
    assign bottom_next = line_next + 11'd1 == height;
    assign issue_first = issue_word == 10'd0;

    // ------------------------------------------------------------------
    // Readiness
    // ------------------------------------------------------------------

    // A position reads word min(w + 1, Wd - 1) of lines y - 1 to y + 1 and
    // waits until the last of those words has been written.
    logic [3:0] written_lead;
    logic       ready;
    logic       issue;

    assign written_lead = written_sequence - need_sequence;

    assign ready = (~written_lead[3] & (written_lead != 4'd0))
                 | ((written_lead == 4'd0) & (written_word >= need_word));

    assign issue = stage_advance[0] & active & ready;

    // A frame is at least 8 words wide and 4 lines high, so line 0 and
    // word 0 are never the last ones.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_word <= 10'd0;
            issue_last <= 1'b0;
            need_word  <= 10'd1;
        end else if (copy) begin
            issue_word <= 10'd0;
            issue_last <= 1'b0;
            need_word  <= 10'd1;
        end else if (issue) begin
            if (issue_last) begin
                issue_word <= 10'd0;
                issue_last <= 1'b0;
                need_word  <= 10'd1;
            end else begin
                issue_word <= word_next;
                issue_last <= last_next;
                need_word  <= last_next ? word_next : word_after;
            end
        end
    end

    // The word moves on every issue; the line, its sequence, slot and
    // border flags, the sequence it needs, and the frame state move only
    // at a copy or a line's last issue, so a gate on that enable clocks
    // them (record "Release 1.1: where the clock power goes", section 10:
    // 29 registers of this unit hold while clocked, 0.140 mW at their clock
    // pins).
    logic line_clk;

    lsc_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (copy || (issue && issue_last)),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            shadow_parity  <= 1'b0;
            issue_line     <= 11'd0;
            issue_sequence <= 4'd0;
            issue_slot     <= 6'b000001;
            issue_top      <= 1'b1;
            issue_bottom   <= 1'b0;
            need_sequence  <= 4'd1;
        end else if (copy) begin
            active         <= 1'b1;
            shadow_parity  <= raw_parity;
            issue_line     <= 11'd0;
            issue_sequence <= frame_sequence;
            issue_slot     <= frame_slot;
            issue_top      <= 1'b1;
            issue_bottom   <= 1'b0;
            need_sequence  <= frame_sequence + 4'd1;
        end else begin
            active         <= active & ~issue_bottom;
            issue_line     <= line_next;
            issue_sequence <= issue_sequence + 4'd1;
            issue_slot     <= {issue_slot[4:0], issue_slot[5]};
            issue_top      <= 1'b0;
            issue_bottom   <= bottom_next;
            need_sequence  <= bottom_next ? issue_sequence + 4'd1 : issue_sequence + 4'd2;
        end
    end

    // ------------------------------------------------------------------
    // Valid vector
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 10'd0;
        end else begin
            if (stage_advance[0]) begin
                valid[0] <= issue;
            end
            for (int i = 1; i < 10; i++) begin
                if (stage_advance[i]) begin
                    valid[i] <= valid[i - 1];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // R0: issue registers
    // ------------------------------------------------------------------

    logic       r0_clk;
    logic [5:0] r0_slot;
    logic       r0_top;
    logic       r0_bottom;
    logic       r0_first;
    logic       r0_last;
    logic [6:0] r0_line;
    logic [3:0] r0_sequence;
    logic [5:0] read_slots;

    // Slots of lines y - 1 and y + 1 sit either side of the own slot
    assign read_slots = issue_slot
                      | ({6{~issue_top}} & {issue_slot[0], issue_slot[5:1]})
                      | ({6{~issue_bottom}} & {issue_slot[4:0], issue_slot[5]});

    lsc_clock_gate u_r0_gate (
        .clk         (clk),
        .enable      (stage_advance[0]),
        .test_enable (scan_en),
        .gated_clk   (r0_clk)
    );

    always_ff @(posedge r0_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= 6'd0;
        end else begin
            read_select <= {6{issue}} & read_slots;
        end
    end

    always_ff @(posedge r0_clk) begin
        read_address <= need_word;
        r0_slot      <= issue_slot;
        r0_top       <= issue_top;
        r0_bottom    <= issue_bottom;
        r0_first     <= issue_first;
        r0_last      <= issue_last;
        r0_line      <= issue_line[6:0];
        r0_sequence  <= issue_sequence;
    end

    // Oldest position not yet read, for the overrun test
    assign read_busy     = valid[0] | active;
    assign read_sequence = valid[0] ? r0_sequence : issue_sequence;

    // ------------------------------------------------------------------
    // R1 and R2: position beside the read data
    // ------------------------------------------------------------------

    logic       r1_clk;
    logic       r2_clk;
    logic [5:0] r1_slot;
    logic       r1_top;
    logic       r1_bottom;
    logic       r1_first;
    logic       r1_last;
    logic [6:0] r1_line;

    lsc_clock_gate u_r1_gate (
        .clk         (clk),
        .enable      (stage_advance[1]),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
        r1_slot   <= r0_slot;
        r1_top    <= r0_top;
        r1_bottom <= r0_bottom;
        r1_first  <= r0_first;
        r1_last   <= r0_last;
        r1_line   <= r0_line;
    end

    lsc_clock_gate u_r2_gate (
        .clk         (clk),
        .enable      (stage_advance[2]),
        .test_enable (scan_en),
        .gated_clk   (r2_clk)
    );

    always_ff @(posedge r2_clk) begin
        slot   <= r1_slot;
        top    <= r1_top;
        bottom <= r1_bottom;
        first  <= r1_first;
        last   <= r1_last;
        line   <= r1_line;
    end

    assign valid_data = valid[2];

endmodule
