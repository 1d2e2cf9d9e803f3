// ============================================================================
// dme_ant_farrow_lane.v : Farrow interpolator for one real lane
// ============================================================================

module dme_ant_farrow_lane #(
    parameter INTERP_ORDER = 3
) (
    input  wire        clk_smp,
    input  wire        rst_n,
    input  wire [7:0]  a_m1,
    input  wire [7:0]  a_0,
    input  wire [7:0]  a_p1,
    input  wire [7:0]  a_p2,
    input  wire [9:0]  mu,
    output reg  [10:0] y
);

    localparam CUBIC = (INTERP_ORDER == 3);

    // ------------------------------------------------------------------------
    // Sub-filter coefficients
    // ------------------------------------------------------------------------

    // Every sum below fits 12 bits, so 12-bit arithmetic is exact
    wire signed [11:0] s_m1 = {{4{a_m1[7]}}, a_m1};
    wire signed [11:0] s_0  = {{4{a_0[7]}},  a_0};
    wire signed [11:0] s_p1 = {{4{a_p1[7]}}, a_p1};
    wire signed [11:0] s_p2 = {{4{a_p2[7]}}, a_p2};

    wire signed [11:0] c3_sum = s_p2 - s_m1 + 12'sd3 * (s_0 - s_p1);
    wire signed [11:0] c2_sum = 12'sd3 * (s_m1 + s_p1) - 12'sd6 * s_0;
    wire signed [11:0] c1_cub = 12'sd6 * s_p1 - 12'sd2 * s_m1 - 12'sd3 * s_0 - s_p2;
    wire signed [11:0] c1_sum = CUBIC ? c1_cub : 12'sd3 * (s_p1 - s_m1);
    wire signed [10:0] c0_sum = {s_0[8:0], 2'b00} + {s_0[9:0], 1'b0};

    reg signed [11:0] c3_1;
    reg signed [11:0] c2_1;
    reg signed [11:0] c1_1;
    reg signed [10:0] c0_1;
    reg        [9:0]  t_1;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            c3_1 <= 12'sd0;
            c2_1 <= 12'sd0;
            c1_1 <= 12'sd0;
            c0_1 <= 11'sd0;
            t_1  <= 10'd0;
        end else begin
            c3_1 <= CUBIC ? c3_sum : 12'sd0;
            c2_1 <= c2_sum;
            c1_1 <= c1_sum;
            c0_1 <= c0_sum;
            t_1  <= mu;
        end
    end

    // ------------------------------------------------------------------------
    // Horner steps, one multiply per stage
    // ------------------------------------------------------------------------

    // Each product keeps only its bits above 2^10, which is the >>> 10
    wire signed [10:0] t_1s = {1'b0, t_1};
    wire        [11:0] m3_top;
    wire        [9:0]  m3_unused;

    assign {m3_top, m3_unused} = c3_1 * t_1s;

    reg signed [11:0] m3_2;
    reg signed [11:0] c2_2;
    reg signed [11:0] c1_2;
    reg signed [10:0] c0_2;
    reg        [9:0]  t_2;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            m3_2 <= 12'sd0;
            c2_2 <= 12'sd0;
            c1_2 <= 12'sd0;
            c0_2 <= 11'sd0;
            t_2  <= 10'd0;
        end else begin
            m3_2 <= m3_top;
            c2_2 <= c2_1;
            c1_2 <= c1_1;
            c0_2 <= c0_1;
            t_2  <= t_1;
        end
    end

    reg signed [12:0] h2_3;
    reg signed [11:0] c1_3;
    reg signed [10:0] c0_3;
    reg        [9:0]  t_3;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            h2_3 <= 13'sd0;
            c1_3 <= 12'sd0;
            c0_3 <= 11'sd0;
            t_3  <= 10'd0;
        end else begin
            h2_3 <= {c2_2[11], c2_2} + {m3_2[11], m3_2};
            c1_3 <= c1_2;
            c0_3 <= c0_2;
            t_3  <= t_2;
        end
    end

    wire signed [10:0] t_3s = {1'b0, t_3};
    wire        [13:0] m2_top;
    wire        [9:0]  m2_unused;

    assign {m2_top, m2_unused} = h2_3 * t_3s;

    reg signed [13:0] m2_4;
    reg signed [11:0] c1_4;
    reg signed [10:0] c0_4;
    reg        [9:0]  t_4;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            m2_4 <= 14'sd0;
            c1_4 <= 12'sd0;
            c0_4 <= 11'sd0;
            t_4  <= 10'd0;
        end else begin
            m2_4 <= m2_top;
            c1_4 <= c1_3;
            c0_4 <= c0_3;
            t_4  <= t_3;
        end
    end

    reg signed [13:0] h1_5;
    reg signed [10:0] c0_5;
    reg        [9:0]  t_5;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            h1_5 <= 14'sd0;
            c0_5 <= 11'sd0;
            t_5  <= 10'd0;
        end else begin
            h1_5 <= {{2{c1_4[11]}}, c1_4} + m2_4;
            c0_5 <= c0_4;
            t_5  <= t_4;
        end
    end

    wire signed [10:0] t_5s = {1'b0, t_5};
    wire        [14:0] m1_top;
    wire        [9:0]  m1_unused;

    assign {m1_top, m1_unused} = h1_5 * t_5s;

    reg signed [14:0] m1_6;
    reg signed [10:0] c0_6;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            m1_6 <= 15'sd0;
            c0_6 <= 11'sd0;
        end else begin
            m1_6 <= m1_top;
            c0_6 <= c0_5;
        end
    end

    reg signed [14:0] h0_7;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            h0_7 <= 15'sd0;
        end else begin
            h0_7 <= {{4{c0_6[10]}}, c0_6} + m1_6;
        end
    end

    // ------------------------------------------------------------------------
    // Scale by 683/1024, round and saturate
    // ------------------------------------------------------------------------

    // Bit 9 is kept so that the rounding constant 512 can be added after the
    // shift as that bit
    wire [15:0] scaled_top;
    wire [8:0]  scaled_unused;

    assign {scaled_top, scaled_unused} = h0_7 * 25'sd683;

    reg signed [15:0] scaled_8;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            scaled_8 <= 16'sd0;
        end else begin
            scaled_8 <= scaled_top;
        end
    end

    wire signed [14:0] rounded = scaled_8[15:1] + {14'd0, scaled_8[0]};

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            y <= 11'd0;
        end else if (rounded > 15'sd1023) begin
            y <= 11'h3ff;
        end else if (rounded < -15'sd1024) begin
            y <= 11'h400;
        end else begin
            y <= rounded[10:0];
        end
    end

endmodule
