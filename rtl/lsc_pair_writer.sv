// ----------------------------------------------------------------------
// lsc_pair_writer.sv
// Beat pairing and write queue of the single-port line buffers
// ----------------------------------------------------------------------

module lsc_pair_writer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [5:0]       write_slot,
    input  logic [9:0]       write_address,
    input  logic [31:0]      write_data,
    input  logic             write_last,

    input  logic [5:0]       read_now,
    output logic [5:0]       write_grant,
    output logic [5:0]       write_select,

    output logic [5:0][1:0]  queue_held,
    output logic [1:0][8:0]  queue_pair,
    output logic [1:0][63:0] queue_data,
    output logic [1:0][1:0]  queue_mask,
    output logic             queue_older,

    output logic [5:0]       half_held,
    output logic [8:0]       half_pair,
    output logic [31:0]      half_data,
    output logic             half_odd
);

    // ------------------------------------------------------------------
    // Incoming beat
    // ------------------------------------------------------------------

    logic       beat_in;
    logic       beat_odd;
    logic [8:0] beat_pair;

    assign beat_in   = |write_slot;
    assign beat_odd  = write_address[0];
    assign beat_pair = write_address[9:1];

    // ------------------------------------------------------------------
    // Half-word register
    // ------------------------------------------------------------------

    // An even beat waits here for its odd partner. A beat that does not
    // pair pushes the held one alone and takes its place, so a cycle never
    // pushes two entries. The last beat of an odd-length line and a stray
    // odd beat are marked to leave alone in the next cycle without a beat,
    // and until then they are forwarded from here like any other.
    logic       half_valid;
    logic [5:0] half_slot;
    logic       half_flush;
    logic       pairs;
    logic       push_pair;
    logic       push_half;
    logic       push_beat;
    logic       push;
    logic       half_load;
    logic       half_clk;

    assign pairs = half_valid & ~half_odd & beat_odd
                 & (half_slot == write_slot) & (half_pair == beat_pair);

    assign push_pair = beat_in & pairs;
    assign push_half = half_valid & ~pairs & (beat_in | half_flush);
    assign push_beat = beat_in & ~half_valid & beat_odd;
    assign push      = push_pair | push_half | push_beat;

    assign half_load = beat_in & ~pairs;

    lsc_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_load),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
        end else if (beat_in) begin
            half_valid <= ~pairs & (half_valid | ~beat_odd);
        end else if (half_flush) begin
            half_valid <= 1'b0;
        end
    end

    always_ff @(posedge half_clk) begin
        half_slot  <= write_slot;
        half_pair  <= beat_pair;
        half_data  <= write_data;
        half_odd   <= beat_odd;
        half_flush <= beat_odd | write_last;
    end

    assign half_held = {6{half_valid}} & half_slot;

    // ------------------------------------------------------------------
    // Queue entry written this cycle
    // ------------------------------------------------------------------

    // A single beat is copied into both halves and its mask picks one
    logic [5:0]  push_slot;
    logic [8:0]  push_pair_address;
    logic [63:0] push_data;
    logic [1:0]  push_mask;
    logic        single_odd;

    assign single_odd = push_half ? half_odd : beat_odd;

    assign push_slot         = push_half ? half_slot : write_slot;
    assign push_pair_address = push_half ? half_pair : beat_pair;
    assign push_data[63:32]  = push_half ? half_data : write_data;
    assign push_data[31:0]   = push_beat ? write_data : half_data;
    assign push_mask         = push_pair ? 2'b11 : {single_odd, ~single_odd};

    // ------------------------------------------------------------------
    // Write grants
    // ------------------------------------------------------------------

    // Each macro writes its older entry first, at the first edge at which
    // the prefetch pipe does not read it.
    logic [1:0]       entry_valid;
    logic [1:0][5:0]  entry_slot;
    logic [1:0]       first;
    logic [1:0][5:0]  candidate;
    logic [1:0]       leave;

    assign first[0] = entry_valid[0] & (~entry_valid[1] | ~queue_older);
    assign first[1] = entry_valid[1] & (~entry_valid[0] | queue_older);

    for (genvar k = 0; k < 6; k++) begin : g_macro
        assign queue_held[k][0] = entry_valid[0] & entry_slot[0][k];
        assign queue_held[k][1] = entry_valid[1] & entry_slot[1][k];

        assign candidate[0][k] = queue_held[k][0] & ~(queue_held[k][1] & first[1]);
        assign candidate[1][k] = queue_held[k][1] & ~(queue_held[k][0] & first[0]);

        assign write_grant[k] = (queue_held[k][0] | queue_held[k][1]) & ~read_now[k];
    end

    assign write_select = candidate[1];

    assign leave[0] = |(candidate[0] & ~read_now);
    assign leave[1] = |(candidate[1] & ~read_now);

    // ------------------------------------------------------------------
    // Queue of two entries
    // ------------------------------------------------------------------

    // Entries keep their place, and queue_older names the older one
    logic [1:0] stay;
    logic       target;
    logic [1:0] entry_load;
    logic [1:0] entry_clk;

    assign stay   = entry_valid & ~leave;
    assign target = stay[0];

    assign entry_load[0] = push & ~target;
    assign entry_load[1] = push & target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            queue_older <= 1'b0;
        end else begin
            entry_valid <= stay | entry_load;
            if (push) begin
                queue_older <= ~stay[0];
            end
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
        lsc_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [5:0]  slot;
        logic [8:0]  pair;
        logic [63:0] data;
        logic [1:0]  mask;

        always_ff @(posedge entry_clk[i]) begin
            slot <= push_slot;
            pair <= push_pair_address;
            data <= push_data;
            mask <= push_mask;
        end

        assign entry_slot[i] = slot;
        assign queue_pair[i] = pair;
        assign queue_data[i] = data;
        assign queue_mask[i] = mask;
    end

    // ------------------------------------------------------------------
    // Queue checks
    // ------------------------------------------------------------------

    // Cycles spent in the queue, counting the current one
    logic [1:0][1:0] wait_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_cycles <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (entry_load[i]) begin
                    wait_cycles[i] <= 2'd1;
                end else if (stay[i]) begin
                    wait_cycles[i] <= wait_cycles[i] + 2'd1;
                end
            end
        end
    end

    // An entry leaves within three cycles, and a push always finds room
    logic [1:0] waited;

    assign waited[0] = wait_cycles[0] == 2'd3;
    assign waited[1] = wait_cycles[1] == 2'd3;

    // Shift loads the queue and its wait counts at random, and the capture
    // cycles of a scan test keep that state, so the checks rest from the
    // first shift cycle until the next reset. Synthesis reads the form
    // without the flag, because the netlist Yosys maps depends on the text
    // of the assertions it ignores.
`ifdef SYNTHESIS
    always @(posedge clk) begin
        if (!scan_en) begin
            queue_wait: assert (!(|(stay & waited)));
            queue_overflow: assert (!(push && stay[0] && stay[1]));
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
            queue_wait: assert (!(|(stay & waited)));
            queue_overflow: assert (!(push && stay[0] && stay[1]));
        end
    end
`endif

endmodule
