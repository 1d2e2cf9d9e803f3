// =============================================================================
// dme_store_reset_check.sv : coefficient store reset, counted in clk_smp edges
// =============================================================================

// rst_store_n (rtl/dme_rstgen.v) clears the flops that drive the coefficient
// SRAMs' inputs. On silicon the divider's run flop is cleared through the
// rst_smp_n tree, so a clk_s4 edge can still leave the divider at the first
// clk_smp edge after rst_smp_n falls. The store reset therefore asserts at
// the second clk_smp edge that samples rst_smp_n low, and not before, and is
// released at the first edge that samples it high, one clk_smp cycle before
// the divider's first clk_s4 edge. It changes only at clk_smp edges. In shift
// mode it is rst_n. Zero-delay simulation stops the divider at once, so the
// SRAM pin check (dme_coef_ram_check.sv) cannot see an assertion one edge
// early; this check counts the edges.
module dme_store_reset_check (
    input wire clk_smp,
    input wire test_mode,
    input wire rst_n,
    input wire rst_smp_n,
    input wire rst_store_n
);

    timeunit 1ps;
    timeprecision 1ps;

    int     low_edges = 0;     // edges in a row that sampled rst_smp_n low, up to 2
    bit     armed     = 1'b0;  // a full reset has been seen since power-up or shift mode
    longint rise_ps   = -1;

    initial dme_top_tb.store_check_bound = 1'b1;

    // rst_smp_n as sampled at the edge, ahead of the flops' updates
    always @(posedge clk_smp) begin
        rise_ps = longint'($time);
        if (test_mode) begin
            low_edges = 0;
            armed     = 1'b0;
        end else if (rst_smp_n) begin
            low_edges = 0;
        end else if (low_edges < 2) begin
            low_edges = low_edges + 1;
        end
        if (low_edges == 2) armed = 1'b1;
    end

    // The value after each edge, judged at the falling edge
    always @(negedge clk_smp) begin
        if (test_mode) begin
            if (rst_store_n !== rst_n)
                dme_top_tb.fail($sformatf("rst_store_n %b with rst_n %b in shift mode", rst_store_n, rst_n));
        end else if (armed && rst_store_n !== (low_edges < 2)) begin
            dme_top_tb.fail($sformatf("rst_store_n %b after %0d clk_smp edges that sampled rst_smp_n low (due %b)",
                                      rst_store_n, low_edges, low_edges < 2));
        end
    end

    // No change away from a clk_smp edge in functional mode
    always @(rst_store_n) begin
        if (armed && !test_mode && longint'($time) != rise_ps)
            dme_top_tb.fail($sformatf("rst_store_n changed to %b %0d ps after the clk_smp edge",
                                      rst_store_n, longint'($time) - rise_ps));
    end

endmodule

bind dme_rstgen dme_store_reset_check u_store_reset_check (
    .clk_smp     (clk_smp),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .rst_smp_n   (rst_smp_n),
    .rst_store_n (rst_store_n)
);
