// ============================================================================
// dme_loop.v : time-shared phase and delay tracking loop
// ============================================================================

module dme_loop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         loop_en,
    input  wire [4:0]   kp,
    input  wire [4:0]   ki,
    input  wire         arm,
    input  wire         armed,
    input  wire [3:0]   dump_toggle,
    input  wire [575:0] dump_data,
    output reg  [575:0] dump_value,
    output reg          corr_valid,
    output reg  [1:0]   corr_ant,
    output reg  [31:0]  corr_delay,
    output reg  [31:0]  corr_phase,
    output reg  [127:0] dcorr,
    output reg  [127:0] pcorr
);

    // ------------------------------------------------------------------------
    // Dump capture
    // ------------------------------------------------------------------------

    // dump_data and dump_toggle change on the same clk_s2 edge and are timed
    // into clk_s4 as one-cycle paths, so both are sampled together.
    reg [3:0] toggle_sampled;
    reg [3:0] toggle_seen;
    reg [3:0] pending;
    reg       armed_seen;
    reg       discard;

    always @(posedge clk) begin
        dump_value <= dump_data;
    end

    // ------------------------------------------------------------------------
    // Antenna selection and detectors
    // ------------------------------------------------------------------------

    wire        any_pending;
    wire [1:0]  select;
    reg  [3:0]  select_mask;
    reg  [143:0] selected;
    reg  [23:0] early_i;
    reg  [23:0] early_q;
    reg         prompt_negative;
    reg  [23:0] prompt_q;
    reg  [23:0] late_i;
    reg  [23:0] late_q;
    wire [23:0] early_i_abs;
    wire [23:0] early_q_abs;
    wire [23:0] late_i_abs;
    wire [23:0] late_q_abs;
    wire [31:0] prompt_q_wide;
    wire [31:0] early_power;
    wire [31:0] late_power;

    // only the sign of P_I is needed
    wire unused_prompt;

    assign unused_prompt = &{1'b0, selected[94:72]};
    assign any_pending   = |pending;
    assign select      = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;

    always @(*) begin
        case (select)
            2'd0:    select_mask = 4'b0001;
            2'd1:    select_mask = 4'b0010;
            2'd2:    select_mask = 4'b0100;
            default: select_mask = 4'b1000;
        endcase
    end

    always @(*) begin
        case (select)
            2'd0:    selected = dump_value[143:0];
            2'd1:    selected = dump_value[287:144];
            2'd2:    selected = dump_value[431:288];
            default: selected = dump_value[575:432];
        endcase
        early_i         = selected[143:120];
        early_q         = selected[119:96];
        prompt_negative = selected[95];
        prompt_q        = selected[71:48];
        late_i          = selected[47:24];
        late_q          = selected[23:0];
    end

    assign early_i_abs   = early_i[23] ? -early_i : early_i;
    assign early_q_abs   = early_q[23] ? -early_q : early_q;
    assign late_i_abs    = late_i[23] ? -late_i : late_i;
    assign late_q_abs    = late_q[23] ? -late_q : late_q;
    assign prompt_q_wide = {{8{prompt_q[23]}}, prompt_q};
    assign early_power   = {8'd0, early_i_abs} + {8'd0, early_q_abs};
    assign late_power    = {8'd0, late_i_abs} + {8'd0, late_q_abs};

    reg         error_valid;
    reg  [1:0]  error_ant;
    reg  signed [31:0] error_phase;
    reg  signed [31:0] error_delay;
    reg  [2:0]  zero_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_sampled <= 4'd0;
            toggle_seen    <= 4'd0;
            pending        <= 4'd0;
            armed_seen     <= 1'b0;
            discard        <= 1'b0;
            error_valid    <= 1'b0;
            error_ant      <= 2'd0;
            error_phase    <= 32'sd0;
            error_delay    <= 32'sd0;
        end else begin
            toggle_sampled <= dump_toggle;
            toggle_seen    <= toggle_sampled;
            armed_seen     <= armed;

            // Dumps of windows that ended before an ARM are still in the
            // partitions' correlators and in the toggle samplers when the ARM
            // clears the loop. Every dump is dropped until the partitions
            // report ARMED again, after which only the new run's windows end.
            if (arm) begin
                discard <= 1'b1;
            end else if (armed & ~armed_seen) begin
                discard <= 1'b0;
            end

            if (arm | discard) begin
                pending <= 4'd0;
            end else if (any_pending) begin
                pending <= (pending & ~select_mask) | (toggle_sampled ^ toggle_seen);
            end else begin
                pending <= toggle_sampled ^ toggle_seen;
            end
            error_valid <= any_pending & loop_en & ~arm & (zero_count == 3'd0);
            error_ant   <= select;
            error_phase <= prompt_negative ? -prompt_q_wide : prompt_q_wide;
            error_delay <= early_power - late_power;
        end
    end

    // ------------------------------------------------------------------------
    // PI filters and broadcast
    // ------------------------------------------------------------------------

    reg  [127:0] acc_phase;
    reg  [127:0] acc_delay;
    reg  [31:0]  acc_phase_old;
    reg  [31:0]  acc_delay_old;
    wire [31:0]  phase_integral;
    wire [31:0]  phase_proportional;
    wire [31:0]  delay_integral;
    wire [31:0]  delay_proportional;
    wire [31:0]  acc_phase_new;
    wire [31:0]  acc_delay_new;
    wire [31:0]  pcorr_new;
    wire [31:0]  dcorr_new;
    integer      antenna;

    always @(*) begin
        case (error_ant)
            2'd0: begin
                acc_phase_old = acc_phase[31:0];
                acc_delay_old = acc_delay[31:0];
            end
            2'd1: begin
                acc_phase_old = acc_phase[63:32];
                acc_delay_old = acc_delay[63:32];
            end
            2'd2: begin
                acc_phase_old = acc_phase[95:64];
                acc_delay_old = acc_delay[95:64];
            end
            default: begin
                acc_phase_old = acc_phase[127:96];
                acc_delay_old = acc_delay[127:96];
            end
        endcase
    end

    assign phase_integral     = error_phase >>> ki;
    assign phase_proportional = error_phase >>> kp;
    assign delay_integral     = error_delay >>> ki;
    assign delay_proportional = error_delay >>> kp;
    assign acc_phase_new      = acc_phase_old + phase_integral;
    assign acc_delay_new      = acc_delay_old - delay_integral;
    assign pcorr_new          = acc_phase_new + phase_proportional;
    assign dcorr_new          = acc_delay_new - delay_proportional;

    // ARM clears the filters and sends zero corrections to all four models,
    // so that the models and DCORR and PCORR agree.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_phase  <= 128'd0;
            acc_delay  <= 128'd0;
            pcorr      <= 128'd0;
            dcorr      <= 128'd0;
            zero_count <= 3'd0;
            corr_valid <= 1'b0;
            corr_ant   <= 2'd0;
            corr_delay <= 32'd0;
            corr_phase <= 32'd0;
        end else if (arm) begin
            acc_phase  <= 128'd0;
            acc_delay  <= 128'd0;
            pcorr      <= 128'd0;
            dcorr      <= 128'd0;
            zero_count <= 3'd4;
            corr_valid <= 1'b0;
        end else if (zero_count != 3'd0) begin
            zero_count <= zero_count - 3'd1;
            corr_valid <= 1'b1;
            corr_ant   <= 2'd0 - zero_count[1:0];
            corr_delay <= 32'd0;
            corr_phase <= 32'd0;
        end else if (error_valid) begin
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                if (error_ant == antenna[1:0]) begin
                    acc_phase[32 * antenna +: 32] <= acc_phase_new;
                    acc_delay[32 * antenna +: 32] <= acc_delay_new;
                    pcorr[32 * antenna +: 32]     <= pcorr_new;
                    dcorr[32 * antenna +: 32]     <= dcorr_new;
                end
            end
            corr_valid <= 1'b1;
            corr_ant   <= error_ant;
            corr_delay <= dcorr_new;
            corr_phase <= pcorr_new;
        end else begin
            corr_valid <= 1'b0;
        end
    end

endmodule
