// ============================================================================
// dme_combiner.v : weighted antenna sum and correlation reference
// ============================================================================

module dme_combiner #(
    parameter ANT_LATENCY = 24
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_open,
    input  wire [23:0] rot_data0,
    input  wire [23:0] rot_data1,
    input  wire [23:0] rot_data2,
    input  wire [23:0] rot_data3,
    input  wire [63:0] weights,
    input  wire [3:0]  ref_shift,
    output reg         out_valid,
    output wire [31:0] out_data,
    output reg  [7:0]  ref_data0,
    output reg  [7:0]  ref_data1,
    output reg  [7:0]  ref_data2,
    output reg  [7:0]  ref_data3
);

    // ------------------------------------------------------------------------
    // Slot 0 marker
    // ------------------------------------------------------------------------

    // ANT_LATENCY is the partition's delay in clk_smp edges from the launch of
    // smp_data to the launch of rot_data of the same slot, and must follow
    // dme_ant. out_valid rises with the combined sample of slot 0, five edges
    // after rot_data of slot 0.
    localparam [6:0] OPEN_LAST = ANT_LATENCY + 4;

    reg [6:0] open_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_count <= 7'd0;
            out_valid  <= 1'b0;
        end else if (smp_open && !out_valid) begin
            open_count <= open_count + 7'd1;
            out_valid  <= (open_count == OPEN_LAST);
        end
    end

    // ------------------------------------------------------------------------
    // Input registers (edge t+1)
    // ------------------------------------------------------------------------

    reg signed [11:0] rot_i0;
    reg signed [11:0] rot_i1;
    reg signed [11:0] rot_i2;
    reg signed [11:0] rot_i3;
    reg signed [11:0] rot_q0;
    reg signed [11:0] rot_q1;
    reg signed [11:0] rot_q2;
    reg signed [11:0] rot_q3;
    reg signed [15:0] weight0;
    reg signed [15:0] weight1;
    reg signed [15:0] weight2;
    reg signed [15:0] weight3;
    reg        [3:0]  shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_i0  <= 12'sd0;
            rot_i1  <= 12'sd0;
            rot_i2  <= 12'sd0;
            rot_i3  <= 12'sd0;
            rot_q0  <= 12'sd0;
            rot_q1  <= 12'sd0;
            rot_q2  <= 12'sd0;
            rot_q3  <= 12'sd0;
            weight0 <= 16'sd0;
            weight1 <= 16'sd0;
            weight2 <= 16'sd0;
            weight3 <= 16'sd0;
            shift   <= 4'd0;
        end else begin
            rot_i0  <= rot_data0[23:12];
            rot_i1  <= rot_data1[23:12];
            rot_i2  <= rot_data2[23:12];
            rot_i3  <= rot_data3[23:12];
            rot_q0  <= rot_data0[11:0];
            rot_q1  <= rot_data1[11:0];
            rot_q2  <= rot_data2[11:0];
            rot_q3  <= rot_data3[11:0];
            weight0 <= weights[15:0];
            weight1 <= weights[31:16];
            weight2 <= weights[47:32];
            weight3 <= weights[63:48];
            shift   <= ref_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Weighting (t+2)
    // ------------------------------------------------------------------------

    reg signed [27:0] product_i0;
    reg signed [27:0] product_i1;
    reg signed [27:0] product_i2;
    reg signed [27:0] product_i3;
    reg signed [27:0] product_q0;
    reg signed [27:0] product_q1;
    reg signed [27:0] product_q2;
    reg signed [27:0] product_q3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i0 <= 28'sd0;
            product_i1 <= 28'sd0;
            product_i2 <= 28'sd0;
            product_i3 <= 28'sd0;
            product_q0 <= 28'sd0;
            product_q1 <= 28'sd0;
            product_q2 <= 28'sd0;
            product_q3 <= 28'sd0;
        end else begin
            product_i0 <= weight0 * rot_i0;
            product_i1 <= weight1 * rot_i1;
            product_i2 <= weight2 * rot_i2;
            product_i3 <= weight3 * rot_i3;
            product_q0 <= weight0 * rot_q0;
            product_q1 <= weight1 * rot_q1;
            product_q2 <= weight2 * rot_q2;
            product_q3 <= weight3 * rot_q3;
        end
    end

    // ------------------------------------------------------------------------
    // Adder tree and rounding (t+3, t+4)
    // ------------------------------------------------------------------------

    reg signed [28:0] pair_i01;
    reg signed [28:0] pair_i23;
    reg signed [28:0] pair_q01;
    reg signed [28:0] pair_q23;
    reg signed [29:0] sum_i;
    reg signed [29:0] sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_i01 <= 29'sd0;
            pair_i23 <= 29'sd0;
            pair_q01 <= 29'sd0;
            pair_q23 <= 29'sd0;
            sum_i    <= 30'sd0;
            sum_q    <= 30'sd0;
        end else begin
            pair_i01 <= {product_i0[27], product_i0} + {product_i1[27], product_i1};
            pair_i23 <= {product_i2[27], product_i2} + {product_i3[27], product_i3};
            pair_q01 <= {product_q0[27], product_q0} + {product_q1[27], product_q1};
            pair_q23 <= {product_q2[27], product_q2} + {product_q3[27], product_q3};
            sum_i    <= {pair_i01[28], pair_i01} + {pair_i23[28], pair_i23} + 30'sd8192;
            sum_q    <= {pair_q01[28], pair_q01} + {pair_q23[28], pair_q23} + 30'sd8192;
        end
    end

    // ------------------------------------------------------------------------
    // Combined sample (t+5)
    // ------------------------------------------------------------------------

    // Four 16x12 products and the rounding constant stay within 2^28 + 2^13,
    // so sum[29:14] always fits 16 bits and sat16 never acts.
    reg signed [15:0] out_i;
    reg signed [15:0] out_q;
    wire              unused_round;

    assign unused_round = &{1'b0, sum_i[13:0], sum_q[13:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 16'sd0;
            out_q <= 16'sd0;
        end else begin
            out_i <= sum_i[29:14];
            out_q <= sum_q[29:14];
        end
    end

    assign out_data = {out_i, out_q};

    // ------------------------------------------------------------------------
    // Reference (t+6 to t+8)
    // ------------------------------------------------------------------------

    reg signed [15:0] shifted_i;
    reg signed [15:0] shifted_q;
    reg        [7:0]  reference;
    wire       [3:0]  ref_i;
    wire       [3:0]  ref_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_i <= 16'sd0;
            shifted_q <= 16'sd0;
        end else begin
            shifted_i <= out_i >>> shift;
            shifted_q <= out_q >>> shift;
        end
    end

    assign ref_i = (shifted_i > 16'sd7) ? 4'h7 : (shifted_i < -16'sd8) ? 4'h8 : shifted_i[3:0];
    assign ref_q = (shifted_q > 16'sd7) ? 4'h7 : (shifted_q < -16'sd8) ? 4'h8 : shifted_q[3:0];

    // The last stage is one register per partition, so that the wire to each
    // partition has its own cycle. Launch is exactly t+8 (REF_LATENCY).
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= 8'd0;
            ref_data0 <= 8'd0;
            ref_data1 <= 8'd0;
            ref_data2 <= 8'd0;
            ref_data3 <= 8'd0;
        end else begin
            reference <= {ref_i, ref_q};
            ref_data0 <= reference;
            ref_data1 <= reference;
            ref_data2 <= reference;
            ref_data3 <= reference;
        end
    end

endmodule
