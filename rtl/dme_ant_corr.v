// ============================================================================
// dme_ant_corr.v : early, prompt and late residual correlators
// ============================================================================

module dme_ant_corr (
    input  wire         clk_smp,
    input  wire         clk_s2,
    input  wire         rst_n,
    input  wire [23:0]  rot_data,
    input  wire         rot_run,
    input  wire [7:0]   ref_data,
    input  wire [3:0]   ant_shift,
    input  wire [13:0]  n_int,
    output reg          dump_toggle,
    output reg  [143:0] dump_data
);

    integer k;

    // ------------------------------------------------------------------------
    // Requantization and reference alignment (clk_smp)
    // ------------------------------------------------------------------------

    // The reference of a slot arrives 9 cycles after its v, so v is kept for
    // 11 slots: v_hist[8] meets ref_q, with v_hist[7] and v_hist[9] beside it.
    localparam V_DEPTH = 11;

    wire [3:0] v_i;
    wire [3:0] v_q;

    dme_ant_requant u_requant_i (
        .value (rot_data[23:12]),
        .shift (ant_shift),
        .level (v_i)
    );

    dme_ant_requant u_requant_q (
        .value (rot_data[11:0]),
        .shift (ant_shift),
        .level (v_q)
    );

    reg [7:0] v_hist [0:V_DEPTH-1];
    reg [9:0] run_hist;
    reg [7:0] ref_q;
    reg [7:0] ref_last;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < V_DEPTH; k = k + 1) begin
                v_hist[k] <= 8'd0;
            end
            run_hist <= 10'd0;
            ref_q    <= 8'd0;
            ref_last <= 8'd0;
        end else begin
            v_hist[0] <= {v_i, v_q};
            for (k = 1; k < V_DEPTH; k = k + 1) begin
                v_hist[k] <= v_hist[k-1];
            end
            run_hist <= {run_hist[8:0], rot_run};
            ref_q    <= ref_data;
            ref_last <= ref_q;
        end
    end

    // ------------------------------------------------------------------------
    // Slot pairs from the epoch (clk_smp, each held for two cycles)
    // ------------------------------------------------------------------------

    wire slot_run   = run_hist[8];
    wire slot_start = run_hist[8] & ~run_hist[9];

    reg         pair_phase;
    reg  [13:0] pair_count;
    reg  [31:0] pair_v;
    reg  [15:0] pair_ref;
    reg         pair_valid;
    reg         pair_first;
    reg         pair_last;

    wire second     = pair_phase & ~slot_start;
    wire both_run   = slot_run & run_hist[9];
    wire window_end = (pair_count == n_int - 14'd1);

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            pair_phase <= 1'b0;
            pair_count <= 14'd0;
            pair_v     <= 32'd0;
            pair_ref   <= 16'd0;
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last  <= 1'b0;
        end else begin
            pair_phase <= ~second;
            if (slot_start) begin
                pair_count <= 14'd0;
            end else if (second) begin
                pair_v     <= {v_hist[10], v_hist[9], v_hist[8], v_hist[7]};
                pair_ref   <= {ref_last, ref_q};
                pair_valid <= both_run;
                pair_first <= (pair_count == 14'd0);
                pair_last  <= window_end;
                if (!both_run || window_end) begin
                    pair_count <= 14'd0;
                end else begin
                    pair_count <= pair_count + 14'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair capture and products (clk_s2)
    // ------------------------------------------------------------------------

    reg [31:0] cap_v;
    reg [15:0] cap_ref;
    reg        cap_valid;
    reg        cap_first;
    reg        cap_last;

    always @(posedge clk_s2 or negedge rst_n) begin
        if (!rst_n) begin
            cap_v     <= 32'd0;
            cap_ref   <= 16'd0;
            cap_valid <= 1'b0;
            cap_first <= 1'b0;
            cap_last  <= 1'b0;
        end else begin
            cap_v     <= pair_v;
            cap_ref   <= pair_ref;
            cap_valid <= pair_valid;
            cap_first <= pair_first;
            cap_last  <= pair_last;
        end
    end

    // cap_v holds v[a-1], v[a], v[a+1], v[a+2] and cap_ref ref[a], ref[a+1]
    wire [7:0] v_before = cap_v[31:24];
    wire [7:0] v_first  = cap_v[23:16];
    wire [7:0] v_second = cap_v[15:8];
    wire [7:0] v_after  = cap_v[7:0];
    wire [7:0] ref_a    = cap_ref[15:8];
    wire [7:0] ref_b    = cap_ref[7:0];

    wire [9:0] early_i;
    wire [9:0] early_q;
    wire [9:0] prompt_i;
    wire [9:0] prompt_q;
    wire [9:0] late_i;
    wire [9:0] late_q;

    dme_ant_cmac u_early (
        .v_a    (v_second),
        .ref_a  (ref_a),
        .v_b    (v_after),
        .ref_b  (ref_b),
        .sum_i  (early_i),
        .sum_q  (early_q)
    );

    dme_ant_cmac u_prompt (
        .v_a    (v_first),
        .ref_a  (ref_a),
        .v_b    (v_second),
        .ref_b  (ref_b),
        .sum_i  (prompt_i),
        .sum_q  (prompt_q)
    );

    dme_ant_cmac u_late (
        .v_a    (v_before),
        .ref_a  (ref_a),
        .v_b    (v_first),
        .ref_b  (ref_b),
        .sum_i  (late_i),
        .sum_q  (late_q)
    );

    reg [59:0] part;
    reg        part_valid;
    reg        part_first;
    reg        part_last;

    always @(posedge clk_s2 or negedge rst_n) begin
        if (!rst_n) begin
            part       <= 60'd0;
            part_valid <= 1'b0;
            part_first <= 1'b0;
            part_last  <= 1'b0;
        end else begin
            part       <= {early_i, early_q, prompt_i, prompt_q, late_i, late_q};
            part_valid <= cap_valid;
            part_first <= cap_first;
            part_last  <= cap_last;
        end
    end

    // ------------------------------------------------------------------------
    // Window sums and dump (clk_s2)
    // ------------------------------------------------------------------------

    // Sums and dump words are ordered E_I, E_Q, P_I, P_Q, L_I, L_Q from the top
    reg  [143:0] sums;
    wire [143:0] sums_next;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_sum
            wire [9:0]  term = part[59-10*g -: 10];
            wire [23:0] base = part_first ? 24'd0 : sums[143-24*g -: 24];
            assign sums_next[143-24*g -: 24] = base + {{14{term[9]}}, term};
        end
    endgenerate

    always @(posedge clk_s2 or negedge rst_n) begin
        if (!rst_n) begin
            sums        <= 144'd0;
            dump_data   <= 144'd0;
            dump_toggle <= 1'b0;
        end else if (part_valid) begin
            sums <= sums_next;
            if (part_last) begin
                dump_data   <= sums_next;
                dump_toggle <= ~dump_toggle;
            end
        end
    end

endmodule
