// ----------------------------------------------------------------------
// scan_flush_tb.sv
// Scan shift bench for the gate netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

    localparam real SHIFT_PERIOD = 40.0;
    localparam int  MAX_CYCLES   = 65536;

    logic        clk = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic [7:0]  stimulus [MAX_CYCLES];
    int          cycles;
    int          response;
    string       stimulus_file;
    string       response_file;

    // ------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------

    // test_mode bypasses the reset synchronizer, so rst_n high keeps
    // every flop out of reset while the chains shift.
    velvetleaf_lsc dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .raw_tvalid  (1'b0),
        .raw_tready  (1'b0),
        .raw_tdata   (24'd0),
        .raw_tuser   (2'd0),
        .raw_tlast   (1'b0),
        .main_tvalid (1'b0),
        .main_tready (1'b0),
        .main_tdata  (60'd0),
        .main_tuser  (1'b0),
        .main_tlast  (1'b0),
        .sts_tvalid  (),
        .sts_tready  (1'b1),
        .sts_tdata   (),
        .sts_tlast   (),
        .fault       (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(SHIFT_PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Stimulus and response
    // ------------------------------------------------------------------

    // Line e of the response is scan_out after e rising edges, and
    // stimulus word e is on scan_in ahead of edge e + 1.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("response=%s", response_file) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_flush_tb: +stimulus, +response and +cycles are required");
        end
        if (cycles < 1 || cycles >= MAX_CYCLES) begin
            $fatal(1, "scan_flush_tb: %0d cycles out of range", cycles);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");

        scan_in = stimulus[0];
        #(SHIFT_PERIOD / 4);
        $fwrite(response, "%h\n", scan_out);
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            @(negedge clk);
            $fwrite(response, "%h\n", scan_out);
            if (edge_count < cycles) begin
                scan_in = stimulus[edge_count];
            end
        end

        $fclose(response);
        $display("scan_flush_tb: %0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD);
        $finish;
    end

endmodule
