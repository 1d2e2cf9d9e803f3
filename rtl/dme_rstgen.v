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

    wire smp_sync_n;
    wire ahb_sync_n;

    dme_rst_sync u_sync_smp (
        .clk         (clk_smp),
        .rst_in_n    (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_smp_n),
        .rst_sync_n  (smp_sync_n)
    );

    dme_rst_sync u_sync_ahb (
        .clk         (hclk),
        .rst_in_n    (hresetn),
        .test_mode   (test_mode),
        .rst_out_n   (rst_ahb_n),
        .rst_sync_n  (ahb_sync_n)
    );

    // ------------------------------------------------------------------------
    // Coefficient store reset
    // ------------------------------------------------------------------------

    // The coefficient SRAMs' inputs come from flops on this reset. Its
    // assertion waits two clk_smp edges after the synchronizer clears, when
    // rst_smp_n has stopped the divider and a clk_s4 edge that had already
    // left it has reached the macros. Its release comes one clk_smp edge after
    // the synchronizer's, one clk_smp cycle before the first clk_s4 edge.
    // store_stage1 samples the synchronizer's output, and store_stage2 clears
    // after two low samples in a row and sets on the first high one. Only the
    // synchronizer's last stage is read here. When it clears, store_stage1 may
    // go metastable, while store_stage2's input is held high by store_stage1's
    // earlier high value and store_stage2 reads store_stage1 one cycle later.
    reg store_stage1;
    reg store_stage2;

    always @(posedge clk_smp) begin
        store_stage1 <= smp_sync_n;
        store_stage2 <= store_stage1 | smp_sync_n;
    end

    assign rst_store_n = test_mode ? rst_n : store_stage2;

    wire unused_rstgen = &{1'b0, ahb_sync_n};

endmodule
