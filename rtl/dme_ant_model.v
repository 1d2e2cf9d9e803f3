// ============================================================================
// dme_ant_model.v : cubic delay model and phase segment setup
// ============================================================================

module dme_ant_model (
    input  wire        clk_s4,
    input  wire        rst_n,
    input  wire [1:0]  ant_id,
    input  wire [15:0] cfg_seg_len,
    input  wire [13:0] cfg_n_int,
    input  wire [31:0] cfg_sky_ratio,
    input  wire [3:0]  cfg_ant_shift,
    input  wire        cmd_arm,
    input  wire        cmd_stop,
    input  wire        coef_valid,
    input  wire [1:0]  coef_ant,
    input  wire [1:0]  coef_idx,
    input  wire [47:0] coef_data,
    input  wire        corr_valid,
    input  wire [1:0]  corr_ant,
    input  wire [31:0] corr_delay,
    input  wire [31:0] corr_phase,
    input  wire        start,
    input  wire        step_group,
    output reg  [10:0] rec_dly,
    output reg  [9:0]  rec_mu,
    output reg         rec_reload,
    output reg         rec_idle,
    output reg  [47:0] phase_offset,
    output reg  [47:0] phase_rate,
    output reg  [13:0] n_int,
    output reg  [3:0]  ant_shift,
    output reg         seg_preload,
    output reg         armed,
    output reg         running,
    output reg         flag_clamp,
    output reg         flag_step
);

    localparam [4:0]  ARM_WAIT     = 5'd20;
    localparam [15:0] PRELOAD_LEAD = 16'd96;
    localparam [15:0] PREPARE_LEAD = 16'd40;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // pcorr counts 2^-24 turns, so its top byte drops out of the 48-bit phase
    wire [7:0] corr_phase_unused = corr_phase[31:24];

    reg        arm_q;
    reg        stop_q;
    reg [15:0] seg_len_q;
    reg [13:0] n_int_q;
    reg [31:0] sky_ratio_q;
    reg        coef_valid_q;
    reg [1:0]  coef_ant_q;
    reg [1:0]  coef_idx_q;
    reg [47:0] coef_data_q;
    reg        corr_valid_q;
    reg [1:0]  corr_ant_q;
    reg [31:0] corr_delay_q;
    reg [23:0] corr_phase_q;

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            arm_q        <= 1'b0;
            stop_q       <= 1'b0;
            seg_len_q    <= 16'd0;
            n_int_q      <= 14'd0;
            sky_ratio_q  <= 32'd0;
            ant_shift    <= 4'd0;
            coef_valid_q <= 1'b0;
            coef_ant_q   <= 2'd0;
            coef_idx_q   <= 2'd0;
            coef_data_q  <= 48'd0;
            corr_valid_q <= 1'b0;
            corr_ant_q   <= 2'd0;
            corr_delay_q <= 32'd0;
            corr_phase_q <= 24'd0;
            flag_step    <= 1'b0;
        end else begin
            arm_q        <= cmd_arm;
            stop_q       <= cmd_stop;
            seg_len_q    <= cfg_seg_len;
            n_int_q      <= cfg_n_int;
            sky_ratio_q  <= cfg_sky_ratio;
            ant_shift    <= cfg_ant_shift;
            coef_valid_q <= coef_valid;
            coef_ant_q   <= coef_ant;
            coef_idx_q   <= coef_idx;
            coef_data_q  <= coef_data;
            corr_valid_q <= corr_valid;
            corr_ant_q   <= corr_ant;
            corr_delay_q <= corr_delay;
            corr_phase_q <= corr_phase[23:0];
            flag_step    <= step_group;
        end
    end

    // ------------------------------------------------------------------------
    // Next-segment coefficients and held corrections
    // ------------------------------------------------------------------------

    reg [47:0] next_f0;
    reg [47:0] next_f1;
    reg [47:0] next_f2;
    reg [47:0] next_f3;
    reg [3:0]  next_mask;
    reg [31:0] dcorr_hold;
    reg [23:0] pcorr_hold;

    wire coef_mine  = coef_valid_q & (coef_ant_q == ant_id);
    wire corr_mine  = corr_valid_q & (corr_ant_q == ant_id);
    wire arm_cmd    = arm_q & ~stop_q & ~running;
    wire stop_cmd   = stop_q | (arm_q & running);
    wire advance    = (running | (armed & start)) & ~arm_q & ~stop_q;

    reg [15:0] seg_len;
    reg [15:0] tick;

    wire       at_preload = advance & (tick == seg_len - PRELOAD_LEAD);
    wire       at_prepare = advance & (tick == seg_len - PREPARE_LEAD);
    wire       at_last    = advance & (tick == seg_len - 16'd1);

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            next_f0 <= 48'd0;
            next_f1 <= 48'd0;
            next_f2 <= 48'd0;
            next_f3 <= 48'd0;
        end else if (coef_mine) begin
            case (coef_idx_q)
                2'd0    : next_f0 <= coef_data_q;
                2'd1    : next_f1 <= coef_data_q;
                2'd2    : next_f2 <= coef_data_q;
                default : next_f3 <= coef_data_q;
            endcase
        end
    end

    // A set counts as loaded once all four arrive after the preload strobe
    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            next_mask <= 4'd0;
        end else if (arm_cmd | at_preload) begin
            next_mask <= 4'd0;
        end else if (coef_mine) begin
            next_mask[coef_idx_q] <= 1'b1;
        end
    end

    // ARM clears the held corrections, as the loop clears its own
    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            dcorr_hold <= 32'd0;
            pcorr_hold <= 24'd0;
        end else if (arm_cmd) begin
            dcorr_hold <= 32'd0;
            pcorr_hold <= 24'd0;
        end else if (corr_mine) begin
            dcorr_hold <= corr_delay_q;
            pcorr_hold <= corr_phase_q;
        end
    end

    // ------------------------------------------------------------------------
    // Segment phase setup: offset = (R * tau0)[59:12] + (pcorr << 24),
    // rate = (R * F1)[61:14], by a radix-4 multiplier over R
    // ------------------------------------------------------------------------

    reg [31:0] dcorr_prep;
    reg [23:0] pcorr_prep;
    reg [31:0] sky_ratio;
    reg        mul_go;
    reg        mul_busy;
    reg        mul_rate;
    reg [3:0]  mul_count;
    reg [50:0] mul_acc;
    reg [31:0] mul_low;

    wire [48:0] tau0     = {next_f0[47], next_f0} + {{5{dcorr_prep[31]}}, dcorr_prep, 12'd0};
    wire [48:0] mul_x    = mul_rate ? {next_f1[47], next_f1} : tau0;
    wire [51:0] mul_x1   = {{3{mul_x[48]}}, mul_x};
    wire [51:0] mul_x2   = {{2{mul_x[48]}}, mul_x, 1'b0};
    wire [51:0] mul_sum  = {mul_acc[50], mul_acc}
                         + (mul_low[0] ? mul_x1 : 52'd0)
                         + (mul_low[1] ? mul_x2 : 52'd0);
    wire [50:0] acc_next = {mul_sum[51], mul_sum[51:2]};
    wire [31:0] low_next = {mul_sum[1:0], mul_low[31:2]};
    wire        mul_last = mul_busy & (mul_count == 4'd15);
    wire        mul_done = mul_last & mul_rate;

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            mul_busy     <= 1'b0;
            mul_rate     <= 1'b0;
            mul_count    <= 4'd0;
            mul_acc      <= 51'd0;
            mul_low      <= 32'd0;
            phase_offset <= 48'd0;
            phase_rate   <= 48'd0;
        end else if (arm_cmd | stop_cmd) begin
            mul_busy <= 1'b0;
        end else if (mul_go) begin
            mul_busy  <= 1'b1;
            mul_rate  <= 1'b0;
            mul_count <= 4'd0;
            mul_acc   <= 51'd0;
            mul_low   <= sky_ratio;
        end else if (mul_busy) begin
            mul_count <= mul_count + 4'd1;
            if (mul_last & ~mul_rate) begin
                phase_offset <= {acc_next[27:0], low_next[31:12]} + {pcorr_prep, 24'd0};
                mul_rate     <= 1'b1;
                mul_acc      <= 51'd0;
                mul_low      <= sky_ratio;
            end else if (mul_last) begin
                phase_rate <= {acc_next[29:0], low_next[31:14]};
                mul_busy   <= 1'b0;
            end else begin
                mul_acc <= acc_next;
                mul_low <= low_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timeline control
    // ------------------------------------------------------------------------

    reg        arming;
    reg [4:0]  arm_count;
    reg        pending;
    reg        seg_first;
    reg [47:0] f0;
    reg [47:0] f1;
    reg [47:0] f2;
    reg [47:0] f3;
    reg [31:0] dcorr_seg;

    wire armed_next = arming & mul_done;

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            arming     <= 1'b0;
            arm_count  <= 5'd0;
            armed      <= 1'b0;
            running    <= 1'b0;
            mul_go     <= 1'b0;
            seg_len    <= 16'd256;
            n_int      <= 14'd128;
            sky_ratio  <= 32'd0;
            dcorr_prep <= 32'd0;
            pcorr_prep <= 24'd0;
            pending    <= 1'b0;
            tick       <= 16'd0;
        end else begin
            mul_go <= 1'b0;
            if (stop_cmd) begin
                arming  <= 1'b0;
                armed   <= 1'b0;
                running <= 1'b0;
            end else if (arm_cmd) begin
                arming     <= 1'b1;
                arm_count  <= 5'd0;
                armed      <= 1'b0;
                seg_len    <= seg_len_q;
                n_int      <= n_int_q;
                sky_ratio  <= sky_ratio_q;
                dcorr_prep <= 32'd0;
                pcorr_prep <= 24'd0;
                pending    <= 1'b0;
            end else if (arming) begin
                // Coefficients of segment 0 arrive within 16 cycles of ARM
                if (arm_count != ARM_WAIT) begin
                    arm_count <= arm_count + 5'd1;
                end
                mul_go <= (arm_count == ARM_WAIT - 5'd1);
                if (armed_next) begin
                    arming <= 1'b0;
                    armed  <= 1'b1;
                    tick   <= 16'd0;
                end
            end else if (advance) begin
                armed   <= 1'b0;
                running <= 1'b1;
                if (at_prepare) begin
                    pending <= (next_mask == 4'hf);
                    if (next_mask == 4'hf) begin
                        dcorr_prep <= dcorr_hold;
                        pcorr_prep <= pcorr_hold;
                        mul_go     <= 1'b1;
                    end
                end
                if (at_last) begin
                    tick    <= 16'd0;
                    pending <= 1'b0;
                end else begin
                    tick <= tick + 16'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forward differences and tick record
    // ------------------------------------------------------------------------

    wire [22:0] tau;
    wire [25:0] tau_unused;
    wire        tau_low  = tau[22];
    wire        tau_high = ~tau[22] & tau[21];

    assign {tau, tau_unused} = {f0[47], f0} + {{5{dcorr_seg[31]}}, dcorr_seg, 12'd0};

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            f0        <= 48'd0;
            f1        <= 48'd0;
            f2        <= 48'd0;
            f3        <= 48'd0;
            dcorr_seg <= 32'd0;
            seg_first <= 1'b0;
        end else if (armed_next | (at_last & pending)) begin
            f0        <= next_f0;
            f1        <= next_f1;
            f2        <= next_f2;
            f3        <= next_f3;
            dcorr_seg <= dcorr_prep;
            seg_first <= 1'b1;
        end else if (advance) begin
            f0        <= f0 + f1;
            f1        <= f1 + f2;
            f2        <= f2 + f3;
            seg_first <= 1'b0;
        end
    end

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            rec_dly     <= 11'd0;
            rec_mu      <= 10'd0;
            rec_reload  <= 1'b0;
            rec_idle    <= 1'b1;
            flag_clamp  <= 1'b0;
            seg_preload <= 1'b0;
        end else if (advance) begin
            rec_dly     <= tau_low ? 11'd0 : (tau_high ? 11'd2047 : tau[20:10]);
            rec_mu      <= tau_low ? 10'd0 : (tau_high ? 10'd1023 : tau[9:0]);
            rec_reload  <= seg_first;
            rec_idle    <= 1'b0;
            flag_clamp  <= tau_low | tau_high;
            seg_preload <= at_preload;
        end else begin
            rec_dly     <= 11'd0;
            rec_mu      <= 10'd0;
            rec_reload  <= 1'b0;
            rec_idle    <= 1'b1;
            flag_clamp  <= 1'b0;
            seg_preload <= 1'b0;
        end
    end

endmodule
