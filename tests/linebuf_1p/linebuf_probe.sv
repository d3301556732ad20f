// ----------------------------------------------------------------------
// linebuf_probe.sv
// Write queue and forwarding counts of the single-port line buffers
// ----------------------------------------------------------------------

module lsc_queue_probe (
    input logic            clk,
    input logic            rst_n,
    input logic [1:0]      entry_valid,
    input logic [1:0]      leave,
    input logic [1:0][1:0] wait_cycles,
    input logic            push_pair,
    input logic            push_half,
    input logic            push_beat
);

    int pairs;
    int halves;
    int singles;
    int both_held;
    int longest_wait;

    always @(posedge clk) begin
        if (rst_n) begin
            pairs   += int'(push_pair);
            halves  += int'(push_half);
            singles += int'(push_beat);
            both_held += int'(&entry_valid);
            for (int i = 0; i < 2; i++) begin
                if (entry_valid[i] && leave[i] && int'(wait_cycles[i]) > longest_wait) begin
                    longest_wait = int'(wait_cycles[i]);
                end
            end
        end
    end

    final begin
        $display("queue_probe: pushes pair %0d half %0d single %0d, two entries held %0d cycles, longest wait %0d cycles",
                 pairs, halves, singles, both_held, longest_wait);
    end

endmodule

module lsc_slot_probe (
    input logic       clk,
    input logic       read_now,
    input logic       read_q,
    input logic       landing,
    input logic       data_clk_enable,
    input logic [1:0] queue_forward,
    input logic       half_forward
);

    int reads;
    int landings;
    int landings_at_load;
    int queue_forwards;
    int half_forwards;

    always @(posedge clk) begin
        reads    += int'(read_now);
        landings += int'(landing);
        landings_at_load += int'(landing & read_q);
        if (data_clk_enable) begin
            queue_forwards += int'(|queue_forward);
            half_forwards  += int'(half_forward);
        end
    end

    final begin
        $display("slot_probe %m: reads %0d landings %0d (%0d at a register load), forwarded from queue %0d, from half-word %0d",
                 reads, landings, landings_at_load, queue_forwards, half_forwards);
    end

endmodule

bind lsc_pair_writer lsc_queue_probe u_queue_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (entry_valid),
    .leave       (leave),
    .wait_cycles (wait_cycles),
    .push_pair   (push_pair),
    .push_half   (push_half),
    .push_beat   (push_beat)
);

bind lsc_sram_1p lsc_slot_probe u_slot_probe (
    .clk             (clk),
    .read_now        (read_now),
    .read_q          (read_q),
    .landing         (landing),
    .data_clk_enable (advance_data & r1_select),
    .queue_forward   (queue_forward),
    .half_forward    (half_forward)
);
