// ============================================================================
// dme_ram_1p256x64.v : single-port 256x64 SRAM wrapper
// ============================================================================

module dme_ram_1p256x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output wire [63:0] rdata
);

    wire read_enable;

    assign read_enable = en & ~we;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
