// ============================================================================
// dme_clkdly.v : clock root matching delay wrapper
// ============================================================================

module dme_clkdly (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_dlygate4sd1_1 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
