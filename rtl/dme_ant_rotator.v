// ============================================================================
// dme_ant_rotator.v : fringe phase accumulator and complex rotation
// ============================================================================

module dme_ant_rotator (
    input  wire        clk_smp,
    input  wire        rst_n,
    input  wire        reload,
    input  wire        idle,
    input  wire [47:0] phase_offset,
    input  wire [47:0] phase_rate,
    input  wire [10:0] y_i,
    input  wire [10:0] y_q,
    output reg  [23:0] rot_data,
    output reg         rot_run
);

    // ------------------------------------------------------------------------
    // Slot flags to the accumulator stage
    // ------------------------------------------------------------------------

    // Flags enter at stage 7; reload_pipe[k] and idle_pipe[k] hold stage 8+k
    reg [10:0] reload_pipe;
    reg [14:0] idle_pipe;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            reload_pipe <= 11'd0;
            idle_pipe   <= {15{1'b1}};
        end else begin
            reload_pipe <= {reload_pipe[9:0], reload};
            idle_pipe   <= {idle_pipe[13:0], idle};
        end
    end

    // ------------------------------------------------------------------------
    // Phase accumulator (stages 18 and 19)
    // ------------------------------------------------------------------------

    // phase_offset and phase_rate are clk_s4 registers read only here, in the
    // slot that carries the reload flag. Idle slots load zero on their own
    // select because the offset register may already hold the next run's value.
    // The upper half adds one cycle after the lower half, with its carry, so
    // that each half is one 24-bit adder and a mux in the cycle.
    reg [23:0] phase_low;
    reg        phase_carry;
    reg [23:0] phase_high;
    reg [47:0] rate;

    wire [24:0] low_sum = {1'b0, phase_low} + {1'b0, rate[23:0]};

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            phase_low   <= 24'd0;
            phase_carry <= 1'b0;
            rate        <= 48'd0;
        end else if (idle_pipe[9]) begin
            phase_low   <= 24'd0;
            phase_carry <= 1'b0;
            rate        <= 48'd0;
        end else if (reload_pipe[9]) begin
            phase_low   <= phase_offset[23:0];
            phase_carry <= 1'b0;
            rate        <= phase_rate;
        end else begin
            phase_low   <= low_sum[23:0];
            phase_carry <= low_sum[24];
        end
    end

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            phase_high <= 24'd0;
        end else if (idle_pipe[10]) begin
            phase_high <= 24'd0;
        end else if (reload_pipe[10]) begin
            phase_high <= phase_offset[47:24];
        end else begin
            phase_high <= phase_high + rate[47:24] + {23'd0, phase_carry};
        end
    end

    // ------------------------------------------------------------------------
    // Sine and cosine (stages 20 and 21)
    // ------------------------------------------------------------------------

    wire [1:0] quadrant = phase_high[23:22];
    wire [7:0] octant   = phase_high[21:14];
    wire [8:0] sine_table;
    wire [8:0] cosine_table;

    dme_ant_sincos u_sine (
        .index (quadrant[0] ? ~octant : octant),
        .value (sine_table)
    );

    dme_ant_sincos u_cosine (
        .index (quadrant[0] ? octant : ~octant),
        .value (cosine_table)
    );

    reg [8:0] sine_mag;
    reg [8:0] cosine_mag;
    reg       sine_neg;
    reg       cosine_neg;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            sine_mag   <= 9'd0;
            cosine_mag <= 9'd0;
            sine_neg   <= 1'b0;
            cosine_neg <= 1'b0;
        end else begin
            sine_mag   <= sine_table;
            cosine_mag <= cosine_table;
            sine_neg   <= quadrant[1];
            cosine_neg <= quadrant[1] ^ quadrant[0];
        end
    end

    reg signed [9:0] sine;
    reg signed [9:0] cosine;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            sine   <= 10'sd0;
            cosine <= 10'sd0;
        end else begin
            sine   <= sine_neg   ? -$signed({1'b0, sine_mag})   : $signed({1'b0, sine_mag});
            cosine <= cosine_neg ? -$signed({1'b0, cosine_mag}) : $signed({1'b0, cosine_mag});
        end
    end

    // ------------------------------------------------------------------------
    // Complex multiply (stages 22 and 23)
    // ------------------------------------------------------------------------

    wire signed [10:0] yi = y_i;
    wire signed [10:0] yq = y_q;

    reg signed [20:0] i_cos;
    reg signed [20:0] q_sin;
    reg signed [20:0] q_cos;
    reg signed [20:0] i_sin;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            i_cos <= 21'sd0;
            q_sin <= 21'sd0;
            q_cos <= 21'sd0;
            i_sin <= 21'sd0;
        end else begin
            i_cos <= yi * cosine;
            q_sin <= yq * sine;
            q_cos <= yq * cosine;
            i_sin <= yi * sine;
        end
    end

    // |y| <= 1024 and |sin|, |cos| <= 511 keep the rounded sums inside 12 bits,
    // so the saturation to 12 bits never acts and is left out.
    wire [11:0] rot_i;
    wire [11:0] rot_q;
    wire [9:0]  rot_i_unused;
    wire [9:0]  rot_q_unused;

    assign {rot_i, rot_i_unused} = i_cos + q_sin + 22'sd512;
    assign {rot_q, rot_q_unused} = q_cos - i_sin + 22'sd512;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            rot_data <= 24'd0;
            rot_run  <= 1'b0;
        end else begin
            rot_data <= {rot_i, rot_q};
            rot_run  <= ~idle_pipe[14];
        end
    end

endmodule
