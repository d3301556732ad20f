// ----------------------------------------------------------------------
// lsc_frame_params.sv
// Write bank, active bank and bank copy
// ----------------------------------------------------------------------

module lsc_frame_params #(
    parameter int TILES_PER_ROW = 30
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         bank_write,
    input  logic [5:0]   bank_index,
    input  logic [15:0]  bank_data,
    input  logic         packet_start,
    input  logic         packet_done,

    input  logic         raw_frame_start,
    input  logic         raw_parity,
    input  logic         shadow_parity,
    input  logic         main_frame_end,

    output logic         copy,
    output logic         write_complete,
    output logic         write_locked,
    output logic [9:0]   write_words,
    output logic [10:0]  write_height,

    output logic [9:0]   words,
    output logic [10:0]  height,
    output logic [11:0]  tile_width,
    output logic [10:0]  tile_height,
    output logic [9:0]   gain_r,
    output logic [9:0]   gain_g,
    output logic [9:0]   gain_b,
    output logic [9:0]   tol_r,
    output logic [9:0]   tol_g,
    output logic [9:0]   tol_b,
    output logic [9:0]   gross,
    output logic [7:0]   bucket_inc,
    output logic [15:0]  bucket_leak,
    output logic [15:0]  bucket_limit,
    output logic [329:0] knots
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam int FIELDS    = 47;
    localparam int BANK_BITS = 484;

    // The width is even and below 2048, so only bits [10:1] are kept
    function automatic int field_width(input int k);
        if (k == 0) begin
            return 10;
        end
        if (k == 2) begin
            return 12;
        end
        if (k == 1 || k == 3) begin
            return 11;
        end
        if (k == 11) begin
            return 8;
        end
        if (k == 12 || k == 13) begin
            return 16;
        end
        return 10;
    endfunction

    function automatic int field_lsb(input int k);
        return (k == 0) ? 1 : 0;
    endfunction

    function automatic int field_offset(input int k);
        int sum;
        sum = 0;
        for (int i = 0; i < k; i++) begin
            sum += field_width(i);
        end
        return sum;
    endfunction

    function automatic int field_reset(input int k);
        case (k)
            0:       return 1920;
            1:       return 1080;
            2:       return 1920 / TILES_PER_ROW;
            3:       return 64;
            4, 5, 6: return 256;
            7, 8, 9: return 4;
            10:      return 64;
            11:      return 1;
            12:      return 1;
            13:      return 1000;
            default: return ((k - 14) * 32 > 1023) ? 1023 : (k - 14) * 32;
        endcase
    endfunction

    function automatic logic [BANK_BITS-1:0] bank_reset();
        logic [BANK_BITS-1:0] bits;
        bits = '0;
        for (int k = 0; k < FIELDS; k++) begin
            for (int b = 0; b < field_width(k); b++) begin
                bits[field_offset(k) + b] = 1'((field_reset(k) >> (b + field_lsb(k))) & 1);
            end
        end
        return bits;
    endfunction

    localparam logic [BANK_BITS-1:0] RESET_BANK = bank_reset();

    // ------------------------------------------------------------------
    // Write bank
    // ------------------------------------------------------------------

    logic [BANK_BITS-1:0] write_bank;

    for (genvar k = 0; k < FIELDS; k++) begin : g_field
        localparam int WIDTH  = field_width(k);
        localparam int OFFSET = field_offset(k);
        localparam int LSB    = field_lsb(k);

        logic             field_clk;
        logic [WIDTH-1:0] value;

        lsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_write & (bank_index == 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (field_clk)
        );

        always_ff @(posedge field_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= RESET_BANK[OFFSET +: WIDTH];
            end else begin
                value <= bank_data[LSB +: WIDTH];
            end
        end

        assign write_bank[OFFSET +: WIDTH] = value;
    end

    assign write_words  = write_bank[field_offset(0) +: 10];
    assign write_height = write_bank[field_offset(1) +: 11];

    // ------------------------------------------------------------------
    // Bank state and copy
    // ------------------------------------------------------------------

    // The copy waits for a raw frame that the shadow has not started and
    // for the main side to finish every frame that the shadow has started.
    logic main_done;

    assign copy = main_done & (raw_parity ^ shadow_parity);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_complete <= 1'b0;
            write_locked   <= 1'b0;
            main_done      <= 1'b1;
        end else begin
            if (packet_start) begin
                write_complete <= 1'b0;
            end else if (packet_done) begin
                write_complete <= 1'b1;
            end
            if (raw_frame_start) begin
                write_locked <= 1'b1;
            end else if (copy) begin
                write_locked <= 1'b0;
            end
            if (main_frame_end) begin
                main_done <= 1'b1;
            end else if (copy) begin
                main_done <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Active bank
    // ------------------------------------------------------------------

    logic                 active_clk;
    logic [BANK_BITS-1:0] active_bank;

    lsc_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank <= RESET_BANK;
        end else begin
            active_bank <= write_bank;
        end
    end

    assign words        = active_bank[field_offset(0) +: 10];
    assign height       = active_bank[field_offset(1) +: 11];
    assign tile_width   = active_bank[field_offset(2) +: 12];
    assign tile_height  = active_bank[field_offset(3) +: 11];
    assign gain_r       = active_bank[field_offset(4) +: 10];
    assign gain_g       = active_bank[field_offset(5) +: 10];
    assign gain_b       = active_bank[field_offset(6) +: 10];
    assign tol_r        = active_bank[field_offset(7) +: 10];
    assign tol_g        = active_bank[field_offset(8) +: 10];
    assign tol_b        = active_bank[field_offset(9) +: 10];
    assign gross        = active_bank[field_offset(10) +: 10];
    assign bucket_inc   = active_bank[field_offset(11) +: 8];
    assign bucket_leak  = active_bank[field_offset(12) +: 16];
    assign bucket_limit = active_bank[field_offset(13) +: 16];
    assign knots        = active_bank[field_offset(14) +: 330];

endmodule
