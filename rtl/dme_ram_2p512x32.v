// ============================================================================
// dme_ram_2p512x32.v : two-port 512x32 SRAM wrapper
// ============================================================================

module dme_ram_2p512x32 (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    wire [31:0] write_port_unused;

    // Port A writes, port B reads; rd_data is the macro's own output register
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (write_port_unused),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
