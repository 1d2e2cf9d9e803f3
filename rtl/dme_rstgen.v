// ============================================================================
// dme_rstgen.v : sample and AHB reset synchronizers
// ============================================================================

module dme_rstgen (
    input  wire clk_smp,
    input  wire hclk,
    input  wire test_mode,
    input  wire rst_n,
    input  wire hresetn,
    output wire rst_smp_n,
    output wire rst_ahb_n
);

    dme_rst_sync u_sync_smp (
        .clk       (clk_smp),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_n)
    );

    dme_rst_sync u_sync_ahb (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (rst_ahb_n)
    );

endmodule
