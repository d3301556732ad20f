// ----------------------------------------------------------------------
// lsc_sram_2p.sv
// Line-buffer SRAM with write and read data registers
// ----------------------------------------------------------------------

module lsc_sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write,
    input  logic [9:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        advance_read,
    input  logic        read_select,
    input  logic [9:0]  read_address,
    input  logic        advance_data,
    output logic [31:0] read_data
);

    // ------------------------------------------------------------------
    // Write registers at the macro
    // ------------------------------------------------------------------

    logic        write_clk;
    logic        write_q;
    logic [9:0]  write_address_q;
    logic [31:0] write_data_q;

    lsc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else begin
            write_q <= write;
        end
    end

    always_ff @(posedge write_clk) begin
        write_address_q <= write_address;
        write_data_q    <= write_data;
    end

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic        read_enable;
    logic [31:0] macro_dout;

    assign read_enable = advance_read & read_select;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_q),
        .A_WEN       (write_q),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // ------------------------------------------------------------------
    // Read data register (R2)
    // ------------------------------------------------------------------

    // B_DOUT arrives about 0.6 ns before the edge, so it feeds this
    // register with no logic in between.
    logic data_clk;

    lsc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance_data),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data <= macro_dout;
    end

    // ------------------------------------------------------------------
    // Port collision
    // ------------------------------------------------------------------

    // The macro has no conflict handling. A word is read only after the
    // cycle in which it was written, so the two ports never meet.
    always @(posedge clk) begin
        assert (!(write_q && read_enable && (write_address_q == read_address)));
    end

endmodule
