// ============================================================================
// dme_ant.v : antenna partition, delay, rotation and correlation
// ============================================================================

module dme_ant (
    input  wire         clk_smp,
    input  wire         clk_s2,
    input  wire         clk_s4,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire [1:0]   ant_id,
    input  wire [15:0]  smp_data,
    input  wire         smp_epoch,
    input  wire [7:0]   ref_data,
    output wire [23:0]  rot_data,
    input  wire [15:0]  cfg_seg_len,
    input  wire [13:0]  cfg_n_int,
    input  wire [31:0]  cfg_sky_ratio,
    input  wire [3:0]   cfg_ant_shift,
    input  wire         cmd_arm,
    input  wire         cmd_stop,
    input  wire         coef_valid,
    input  wire [1:0]   coef_ant,
    input  wire [1:0]   coef_idx,
    input  wire [47:0]  coef_data,
    input  wire         corr_valid,
    input  wire [1:0]   corr_ant,
    input  wire [31:0]  corr_delay,
    input  wire [31:0]  corr_phase,
    output wire         seg_preload,
    output wire         armed,
    output wire         running,
    output wire         flag_clamp,
    output wire         flag_step,
    output wire         dump_toggle,
    output wire [143:0] dump_data
);

    // Scan chains are stitched by the flow
    assign scan_out = 2'b00;

    wire unused_scan = ^{scan_en, scan_in};

    // ------------------------------------------------------------------------
    // Model (clk_s4) and slot control (clk_smp)
    // ------------------------------------------------------------------------

    // Stage n of a slot is the register written n clk_smp cycles after the
    // register that samples smp_data. rot_data of a slot leaves at stage 23.

    wire [10:0] rec_dly;
    wire [9:0]  rec_mu;
    wire        rec_reload;
    wire        rec_idle;
    wire [47:0] phase_offset;
    wire [47:0] phase_rate;
    wire [13:0] n_int;
    wire [3:0]  ant_shift;
    wire        start;
    wire        step_group;
    wire [10:0] slot_dly;
    wire [9:0]  slot_mu;
    wire        slot_reload;
    wire        slot_idle;

    dme_ant_model u_model (
        .clk_s4        (clk_s4),
        .rst_n         (rst_n),
        .ant_id        (ant_id),
        .cfg_seg_len   (cfg_seg_len),
        .cfg_n_int     (cfg_n_int),
        .cfg_sky_ratio (cfg_sky_ratio),
        .cfg_ant_shift (cfg_ant_shift),
        .cmd_arm       (cmd_arm),
        .cmd_stop      (cmd_stop),
        .coef_valid    (coef_valid),
        .coef_ant      (coef_ant),
        .coef_idx      (coef_idx),
        .coef_data     (coef_data),
        .corr_valid    (corr_valid),
        .corr_ant      (corr_ant),
        .corr_delay    (corr_delay),
        .corr_phase    (corr_phase),
        .start         (start),
        .step_group    (step_group),
        .rec_dly       (rec_dly),
        .rec_mu        (rec_mu),
        .rec_reload    (rec_reload),
        .rec_idle      (rec_idle),
        .phase_offset  (phase_offset),
        .phase_rate    (phase_rate),
        .n_int         (n_int),
        .ant_shift     (ant_shift),
        .seg_preload   (seg_preload),
        .armed         (armed),
        .running       (running),
        .flag_clamp    (flag_clamp),
        .flag_step     (flag_step)
    );

    dme_ant_slot u_slot (
        .clk_smp    (clk_smp),
        .clk_s4     (clk_s4),
        .rst_n      (rst_n),
        .smp_epoch  (smp_epoch),
        .armed      (armed),
        .rec_dly    (rec_dly),
        .rec_mu     (rec_mu),
        .rec_reload (rec_reload),
        .rec_idle   (rec_idle),
        .start      (start),
        .dly        (slot_dly),
        .mu         (slot_mu),
        .reload     (slot_reload),
        .idle       (slot_idle),
        .step_group (step_group)
    );

    // ------------------------------------------------------------------------
    // Delay buffer and its SRAMs
    // ------------------------------------------------------------------------

    wire        ram0_wr_en;
    wire        ram1_wr_en;
    wire [8:0]  ram_wr_addr;
    wire [31:0] ram_wr_data;
    wire        ram0_rd_en;
    wire        ram1_rd_en;
    wire [8:0]  ram_rd_addr;
    wire [31:0] ram0_rd_data;
    wire [31:0] ram1_rd_data;
    wire [15:0] tap_m1;
    wire [15:0] tap_0;
    wire [15:0] tap_p1;
    wire [15:0] tap_p2;
    wire [9:0]  tap_mu;

    dme_ram_2p512x32 u_dbuf_ram0 (
        .clk     (clk_smp),
        .wr_en   (ram0_wr_en),
        .wr_addr (ram_wr_addr),
        .wr_data (ram_wr_data),
        .rd_en   (ram0_rd_en),
        .rd_addr (ram_rd_addr),
        .rd_data (ram0_rd_data)
    );

    dme_ram_2p512x32 u_dbuf_ram1 (
        .clk     (clk_smp),
        .wr_en   (ram1_wr_en),
        .wr_addr (ram_wr_addr),
        .wr_data (ram_wr_data),
        .rd_en   (ram1_rd_en),
        .rd_addr (ram_rd_addr),
        .rd_data (ram1_rd_data)
    );

    dme_ant_dbuf u_dbuf (
        .clk_smp      (clk_smp),
        .rst_n        (rst_n),
        .smp_data     (smp_data),
        .dly          (slot_dly),
        .mu_in        (slot_mu),
        .ram0_wr_en   (ram0_wr_en),
        .ram1_wr_en   (ram1_wr_en),
        .ram_wr_addr  (ram_wr_addr),
        .ram_wr_data  (ram_wr_data),
        .ram0_rd_en   (ram0_rd_en),
        .ram1_rd_en   (ram1_rd_en),
        .ram_rd_addr  (ram_rd_addr),
        .ram0_rd_data (ram0_rd_data),
        .ram1_rd_data (ram1_rd_data),
        .tap_m1       (tap_m1),
        .tap_0        (tap_0),
        .tap_p1       (tap_p1),
        .tap_p2       (tap_p2),
        .mu           (tap_mu)
    );

    // ------------------------------------------------------------------------
    // Interpolator and rotator
    // ------------------------------------------------------------------------

    wire [10:0] y_i;
    wire [10:0] y_q;
    wire        rot_run;

    dme_ant_farrow u_farrow (
        .clk_smp (clk_smp),
        .rst_n   (rst_n),
        .tap_m1  (tap_m1),
        .tap_0   (tap_0),
        .tap_p1  (tap_p1),
        .tap_p2  (tap_p2),
        .mu      (tap_mu),
        .y_i     (y_i),
        .y_q     (y_q)
    );

    dme_ant_rotator u_rotator (
        .clk_smp      (clk_smp),
        .rst_n        (rst_n),
        .reload       (slot_reload),
        .idle         (slot_idle),
        .phase_offset (phase_offset),
        .phase_rate   (phase_rate),
        .y_i          (y_i),
        .y_q          (y_q),
        .rot_data     (rot_data),
        .rot_run      (rot_run)
    );

    // ------------------------------------------------------------------------
    // Correlators
    // ------------------------------------------------------------------------

    dme_ant_corr u_corr (
        .clk_smp     (clk_smp),
        .clk_s2      (clk_s2),
        .rst_n       (rst_n),
        .rot_data    (rot_data),
        .rot_run     (rot_run),
        .ref_data    (ref_data),
        .ant_shift   (ant_shift),
        .n_int       (n_int),
        .dump_toggle (dump_toggle),
        .dump_data   (dump_data)
    );

endmodule
