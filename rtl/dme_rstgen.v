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
    output wire rst_store_n,
    output wire rst_ahb_n
);

    wire smp_first_n;
    wire ahb_first_n;

    dme_rst_sync u_sync_smp (
        .clk         (clk_smp),
        .rst_in_n    (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_smp_n),
        .rst_first_n (smp_first_n)
    );

    dme_rst_sync u_sync_ahb (
        .clk         (hclk),
        .rst_in_n    (hresetn),
        .test_mode   (test_mode),
        .rst_out_n   (rst_ahb_n),
        .rst_first_n (ahb_first_n)
    );

    // ------------------------------------------------------------------------
    // Coefficient store reset
    // ------------------------------------------------------------------------

    // The coefficient SRAMs' inputs come from flops on this reset. Its
    // assertion waits two clk_smp edges after rst_smp_n has stopped the
    // divider, so those inputs never move while a clk_s4 edge that already
    // left the divider is still on its way to the macros. Its release comes
    // one clk_smp cycle before the first clk_s4 edge.
    reg store_stage1;
    reg store_stage2;

    always @(posedge clk_smp) begin
        store_stage1 <= smp_first_n;
        store_stage2 <= store_stage1;
    end

    assign rst_store_n = test_mode ? rst_n : store_stage2;

    wire unused_rstgen = &{1'b0, ahb_first_n};

endmodule
