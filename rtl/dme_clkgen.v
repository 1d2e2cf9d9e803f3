// ============================================================================
// dme_clkgen.v : clock dividers and clock root muxes
// ============================================================================

module dme_clkgen (
    input  wire clk_smp,
    input  wire hclk,
    input  wire test_mode,
    input  wire rst_n,
    output wire clk_smp_root,
    output wire clk_s2_root,
    output wire clk_s4_root,
    output wire hclk_root
);

    // ------------------------------------------------------------------------
    // Dividers
    // ------------------------------------------------------------------------

    reg  run;
    reg  div2;
    reg  div4;
    wire div2_next;
    wire div4_next;
    wire smp_delayed;

    // run starts the dividers one clk_smp cycle after the reset release
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else begin
            run <= 1'b1;
        end
    end

    // The divider flops take the reset through run, synchronously, so that a
    // divided clock stops low at a clk_smp edge and never gives a short pulse.
    // div4 toggles only while div2 is low, so both rise on the same edge.
    assign div2_next = run & ~div2;
    assign div4_next = run & (div4 ^ ~div2);

    always @(posedge clk_smp) begin
        div2 <= div2_next;
        div4 <= div4_next;
    end

    // clk_s4 rises only with clk_s2
    always @(posedge clk_smp) begin
        if (!div4 && div4_next) begin
            assert (!div2 && div2_next);
        end
    end

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    // The delay cell matches the divider's clock-to-output time on the
    // functional clk_smp root.
    dme_clkdly u_dly_smp (
        .clk_in  (clk_smp),
        .clk_out (smp_delayed)
    );

    dme_clkmux u_mux_smp (
        .clk_func  (smp_delayed),
        .clk_test  (clk_smp),
        .test_mode (test_mode),
        .clk_out   (clk_smp_root)
    );

    dme_clkmux u_mux_s2 (
        .clk_func  (div2),
        .clk_test  (clk_smp),
        .test_mode (test_mode),
        .clk_out   (clk_s2_root)
    );

    dme_clkmux u_mux_s4 (
        .clk_func  (div4),
        .clk_test  (clk_smp),
        .test_mode (test_mode),
        .clk_out   (clk_s4_root)
    );

    dme_clkmux u_mux_hclk (
        .clk_func  (hclk),
        .clk_test  (clk_smp),
        .test_mode (test_mode),
        .clk_out   (hclk_root)
    );

endmodule
