// ----------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real PERIOD       = 8.978;
    localparam int  RESET_CYCLES = 4;
    localparam int  SYNC_STAGES  = 2;
    localparam int  REPORT_LIMIT = 10;
    localparam int  WATCHDOG     = 20000;

    // Reduced frame, flat grey
    localparam int WIDTH       = 32;
    localparam int HEIGHT      = 8;
    localparam int WORDS       = WIDTH / 2;
    localparam int TILE_WIDTH  = 8;
    localparam int TILE_HEIGHT = 4;
    localparam int GRAY        = 1000;
    localparam int GAIN_R      = 300;
    localparam int GAIN_G      = 256;
    localparam int GAIN_B      = 200;
    localparam int LEAD_GAP    = 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        raw_tvalid = 1'b0;
    logic        raw_tready = 1'b1;
    logic [23:0] raw_tdata = 24'd0;
    logic [1:0]  raw_tuser = 2'd0;
    logic        raw_tlast = 1'b0;
    logic        main_tvalid = 1'b0;
    logic        main_tready = 1'b1;
    logic [59:0] main_tdata = 60'd0;
    logic        main_tuser = 1'b0;
    logic        main_tlast = 1'b0;
    logic        sts_tvalid;
    logic        sts_tready = 1'b1;
    logic [31:0] sts_tdata;
    logic        sts_tlast;
    logic        fault;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;

    velvetleaf_lsc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .raw_tvalid  (raw_tvalid),
        .raw_tready  (raw_tready),
        .raw_tdata   (raw_tdata),
        .raw_tuser   (raw_tuser),
        .raw_tlast   (raw_tlast),
        .main_tvalid (main_tvalid),
        .main_tready (main_tready),
        .main_tdata  (main_tdata),
        .main_tuser  (main_tuser),
        .main_tlast  (main_tlast),
        .sts_tvalid  (sts_tvalid),
        .sts_tready  (sts_tready),
        .sts_tdata   (sts_tdata),
        .sts_tlast   (sts_tlast),
        .fault       (fault),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------

    // Outputs are sampled at the falling edge, half a cycle after they
    // change. Checking starts once the internal reset has ended.
    logic checking = 1'b0;
    int   cycle = 0;
    int   checked = 0;
    int   unknown_control = 0;
    int   unknown_data = 0;
    int   words = 0;

    always @(negedge clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            checked = checked + 1;
            if (^{sts_tvalid, sts_tlast, fault, scan_out} === 1'bx) begin
                unknown_control = unknown_control + 1;
                if (unknown_control + unknown_data <= REPORT_LIMIT) begin
                    $display("xcheck: cycle %0d unknown control output: sts_tvalid %b sts_tlast %b fault %b scan_out %b",
                             cycle, sts_tvalid, sts_tlast, fault, scan_out);
                end
            end else if (sts_tvalid && ^sts_tdata === 1'bx) begin
                unknown_data = unknown_data + 1;
                if (unknown_control + unknown_data <= REPORT_LIMIT) begin
                    $display("xcheck: cycle %0d unknown sts_tdata %h with sts_tvalid high", cycle, sts_tdata);
                end
            end
            if (sts_tvalid === 1'b1 && sts_tready === 1'b1) begin
                words = words + 1;
            end
        end
    end

    initial begin
        #(PERIOD * WATCHDOG);
        $display("xcheck: watchdog after %0d cycles", WATCHDOG);
        $display("XCHECK FAIL");
        $finish;
    end

    // ------------------------------------------------------------------
    // Shadow result of a flat grey frame
    // ------------------------------------------------------------------

    function automatic int knot(input int index);
        knot = (32 * index > 1023) ? 1023 : 32 * index;
    endfunction

    function automatic int tone(input int gain);
        int balanced;
        int segment;
        int fraction;
        balanced = (GRAY * gain + 128) >> 8;
        if (balanced > 4095) begin
            balanced = 4095;
        end
        segment  = balanced >> 7;
        fraction = balanced % 128;
        tone = (knot(segment) * (128 - fraction) + knot(segment + 1) * fraction) >> 7;
    endfunction

    function automatic logic [59:0] main_word();
        logic [29:0] pixel;
        pixel = {10'(tone(GAIN_B)), 10'(tone(GAIN_G)), 10'(tone(GAIN_R))};
        main_word = {pixel, pixel};
    endfunction

    // ------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #1;
            raw_tvalid  = 1'b0;
            raw_tuser   = 2'd0;
            raw_tlast   = 1'b0;
            raw_tdata   = 24'd0;
            main_tvalid = 1'b0;
            main_tuser  = 1'b0;
            main_tlast  = 1'b0;
            main_tdata  = 60'd0;
        end
    endtask

    task automatic raw_beat(input logic [23:0] data, input logic [1:0] user, input logic last);
        @(posedge clk);
        #1;
        main_tvalid = 1'b0;
        raw_tvalid  = 1'b1;
        raw_tdata   = data;
        raw_tuser   = user;
        raw_tlast   = last;
    endtask

    task automatic send_packet();
        int value;
        for (int index = 0; index < 47; index++) begin
            case (index)
                0:       value = WIDTH;
                1:       value = HEIGHT;
                2:       value = TILE_WIDTH;
                3:       value = TILE_HEIGHT;
                4:       value = GAIN_R;
                5:       value = GAIN_G;
                6:       value = GAIN_B;
                7, 8, 9: value = 4;
                10:      value = 64;
                11:      value = 1;
                12:      value = 1;
                13:      value = 1000;
                default: value = knot(index - 14);
            endcase
            raw_beat(24'(value), 2'b10, index == 46);
        end
        idle(1);
    endtask

    task automatic send_raw_line(input int line);
        for (int word = 0; word < WORDS; word++) begin
            raw_beat({12'(GRAY), 12'(GRAY)}, {1'b0, line == 0 && word == 0}, word == WORDS - 1);
        end
        idle(1);
    endtask

    task automatic send_main_line(input int line);
        for (int word = 0; word < WORDS; word++) begin
            @(posedge clk);
            #1;
            raw_tvalid  = 1'b0;
            main_tvalid = 1'b1;
            main_tdata  = main_word();
            main_tuser  = line == 0 && word == 0;
            main_tlast  = word == WORDS - 1;
        end
        idle(1);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        idle(2);
        rst_n = 1'b0;
        idle(RESET_CYCLES);
        rst_n = 1'b1;
        idle(SYNC_STAGES);
        checking = 1'b1;
        $display("xcheck: internal reset ended at cycle %0d, checking from %0t ps", cycle, $realtime);

        idle(8);
        send_packet();
        idle(8);

        // Each main line follows the raw line below it by LEAD_GAP cycles
        send_raw_line(0);
        for (int line = 1; line < HEIGHT; line++) begin
            send_raw_line(line);
            idle(LEAD_GAP);
            send_main_line(line - 1);
        end
        idle(LEAD_GAP);
        send_main_line(HEIGHT - 1);
        idle(200);

        $display("xcheck: %0d cycles checked, %0d status words, fault %b", checked, words, fault);
        $display("xcheck: %0d cycles with an unknown control output, %0d with unknown sts_tdata while valid",
                 unknown_control, unknown_data);
        if (unknown_control == 0 && unknown_data == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
