// ============================================================================
// dme_ant_farrow.v : Farrow fractional-delay interpolator
// ============================================================================

module dme_ant_farrow #(
    parameter INTERP_ORDER = 2
) (
    input  wire        clk_smp,
    input  wire        rst_n,
    input  wire [15:0] tap_m1,
    input  wire [15:0] tap_0,
    input  wire [15:0] tap_p1,
    input  wire [15:0] tap_p2,
    input  wire [9:0]  mu,
    output wire [10:0] y_i,
    output wire [10:0] y_q
);

    dme_ant_farrow_lane #(
        .INTERP_ORDER (INTERP_ORDER)
    ) u_lane_i (
        .clk_smp (clk_smp),
        .rst_n   (rst_n),
        .a_m1    (tap_m1[15:8]),
        .a_0     (tap_0[15:8]),
        .a_p1    (tap_p1[15:8]),
        .a_p2    (tap_p2[15:8]),
        .mu      (mu),
        .y       (y_i)
    );

    dme_ant_farrow_lane #(
        .INTERP_ORDER (INTERP_ORDER)
    ) u_lane_q (
        .clk_smp (clk_smp),
        .rst_n   (rst_n),
        .a_m1    (tap_m1[7:0]),
        .a_0     (tap_0[7:0]),
        .a_p1    (tap_p1[7:0]),
        .a_p2    (tap_p2[7:0]),
        .mu      (mu),
        .y       (y_q)
    );

endmodule
