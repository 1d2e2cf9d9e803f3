// ============================================================================
// dme_ant_cmac.v : two 4-bit products v * conj(ref), summed
// ============================================================================

module dme_ant_cmac (
    input  wire [7:0] v_a,
    input  wire [7:0] ref_a,
    input  wire [7:0] v_b,
    input  wire [7:0] ref_b,
    output wire [9:0] sum_i,
    output wire [9:0] sum_q
);

    wire signed [3:0] va_i = v_a[7:4];
    wire signed [3:0] va_q = v_a[3:0];
    wire signed [3:0] ra_i = ref_a[7:4];
    wire signed [3:0] ra_q = ref_a[3:0];
    wire signed [3:0] vb_i = v_b[7:4];
    wire signed [3:0] vb_q = v_b[3:0];
    wire signed [3:0] rb_i = ref_b[7:4];
    wire signed [3:0] rb_q = ref_b[3:0];

    // (v_i + j v_q)(r_i - j r_q)
    wire signed [9:0] a_i = va_i * ra_i + va_q * ra_q;
    wire signed [9:0] a_q = va_q * ra_i - va_i * ra_q;
    wire signed [9:0] b_i = vb_i * rb_i + vb_q * rb_q;
    wire signed [9:0] b_q = vb_q * rb_i - vb_i * rb_q;

    assign sum_i = a_i + b_i;
    assign sum_q = a_q + b_q;

endmodule
