// ============================================================================
// dme_top.v : Dornie-DME delay and phase engine top level
// ============================================================================

module dme_top (
    input  wire        clk_smp,
    input  wire        hclk,
    input  wire        rst_n,
    input  wire        hresetn,
    input  wire [15:0] in0_data,
    input  wire [15:0] in1_data,
    input  wire [15:0] in2_data,
    input  wire [15:0] in3_data,
    input  wire        in0_valid,
    input  wire        in1_valid,
    input  wire        in2_valid,
    input  wire        in3_valid,
    input  wire        in_epoch,
    output wire [31:0] out_data,
    output wire        out_valid,
    input  wire        out_ready,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk_smp_root;
    wire clk_s2_root;
    wire clk_s4_root;
    wire hclk_root;
    wire rst_smp_n;
    wire rst_store_n;
    wire rst_ahb_n;

    dme_clkgen u_clkgen (
        .clk_smp      (clk_smp),
        .hclk         (hclk),
        .test_mode    (test_mode),
        .rst_n        (rst_smp_n),
        .clk_smp_root (clk_smp_root),
        .clk_s2_root  (clk_s2_root),
        .clk_s4_root  (clk_s4_root),
        .hclk_root    (hclk_root)
    );

    dme_rstgen u_rstgen (
        .clk_smp     (clk_smp_root),
        .hclk        (hclk_root),
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .hresetn     (hresetn),
        .rst_smp_n   (rst_smp_n),
        .rst_store_n (rst_store_n),
        .rst_ahb_n   (rst_ahb_n)
    );

    // ------------------------------------------------------------------------
    // Sample inputs
    // ------------------------------------------------------------------------

    wire [15:0] smp_data0;
    wire [15:0] smp_data1;
    wire [15:0] smp_data2;
    wire [15:0] smp_data3;
    wire [3:0]  smp_epoch;
    wire        smp_open;

    dme_inport u_inport (
        .clk       (clk_smp_root),
        .rst_n     (rst_smp_n),
        .in0_data  (in0_data),
        .in1_data  (in1_data),
        .in2_data  (in2_data),
        .in3_data  (in3_data),
        .in_valid  ({in3_valid, in2_valid, in1_valid, in0_valid}),
        .in_epoch  (in_epoch),
        .smp_data0 (smp_data0),
        .smp_data1 (smp_data1),
        .smp_data2 (smp_data2),
        .smp_data3 (smp_data3),
        .smp_epoch (smp_epoch),
        .smp_open  (smp_open)
    );

    // ------------------------------------------------------------------------
    // Antenna partitions
    // ------------------------------------------------------------------------

    wire [23:0]  rot_data0;
    wire [23:0]  rot_data1;
    wire [23:0]  rot_data2;
    wire [23:0]  rot_data3;
    wire [7:0]   ref_data0;
    wire [7:0]   ref_data1;
    wire [7:0]   ref_data2;
    wire [7:0]   ref_data3;
    wire [15:0]  cfg_seg_len;
    wire [13:0]  cfg_n_int;
    wire [31:0]  cfg_sky_ratio;
    wire [3:0]   cfg_ant_shift;
    wire         cmd_arm;
    wire         cmd_stop;
    wire         coef_valid;
    wire [1:0]   coef_ant;
    wire [1:0]   coef_idx;
    wire [47:0]  coef_data;
    wire         corr_valid;
    wire [1:0]   corr_ant;
    wire [31:0]  corr_delay;
    wire [31:0]  corr_phase;
    wire [3:0]   seg_preload;
    wire [3:0]   armed;
    wire [3:0]   running;
    wire [3:0]   flag_clamp;
    wire [3:0]   flag_step;
    wire [3:0]   dump_toggle;
    wire [575:0] dump_data;

    dme_ant u_ant0 (
        .clk_smp       (clk_smp_root),
        .clk_s2        (clk_s2_root),
        .clk_s4        (clk_s4_root),
        .rst_n         (rst_smp_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .ant_id        (2'd0),
        .smp_data      (smp_data0),
        .smp_epoch     (smp_epoch[0]),
        .ref_data      (ref_data0),
        .rot_data      (rot_data0),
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
        .seg_preload   (seg_preload[0]),
        .armed         (armed[0]),
        .running       (running[0]),
        .flag_clamp    (flag_clamp[0]),
        .flag_step     (flag_step[0]),
        .dump_toggle   (dump_toggle[0]),
        .dump_data     (dump_data[143:0])
    );

    dme_ant u_ant1 (
        .clk_smp       (clk_smp_root),
        .clk_s2        (clk_s2_root),
        .clk_s4        (clk_s4_root),
        .rst_n         (rst_smp_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .ant_id        (2'd1),
        .smp_data      (smp_data1),
        .smp_epoch     (smp_epoch[1]),
        .ref_data      (ref_data1),
        .rot_data      (rot_data1),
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
        .seg_preload   (seg_preload[1]),
        .armed         (armed[1]),
        .running       (running[1]),
        .flag_clamp    (flag_clamp[1]),
        .flag_step     (flag_step[1]),
        .dump_toggle   (dump_toggle[1]),
        .dump_data     (dump_data[287:144])
    );

    dme_ant u_ant2 (
        .clk_smp       (clk_smp_root),
        .clk_s2        (clk_s2_root),
        .clk_s4        (clk_s4_root),
        .rst_n         (rst_smp_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .ant_id        (2'd2),
        .smp_data      (smp_data2),
        .smp_epoch     (smp_epoch[2]),
        .ref_data      (ref_data2),
        .rot_data      (rot_data2),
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
        .seg_preload   (seg_preload[2]),
        .armed         (armed[2]),
        .running       (running[2]),
        .flag_clamp    (flag_clamp[2]),
        .flag_step     (flag_step[2]),
        .dump_toggle   (dump_toggle[2]),
        .dump_data     (dump_data[431:288])
    );

    dme_ant u_ant3 (
        .clk_smp       (clk_smp_root),
        .clk_s2        (clk_s2_root),
        .clk_s4        (clk_s4_root),
        .rst_n         (rst_smp_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .ant_id        (2'd3),
        .smp_data      (smp_data3),
        .smp_epoch     (smp_epoch[3]),
        .ref_data      (ref_data3),
        .rot_data      (rot_data3),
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
        .seg_preload   (seg_preload[3]),
        .armed         (armed[3]),
        .running       (running[3]),
        .flag_clamp    (flag_clamp[3]),
        .flag_step     (flag_step[3]),
        .dump_toggle   (dump_toggle[3]),
        .dump_data     (dump_data[575:432])
    );

    // Top flops are stitched into chains 8 and 9 by the scan insertion
    assign scan_out[9:8] = 2'b00;

    // ------------------------------------------------------------------------
    // Combiner
    // ------------------------------------------------------------------------

    wire [63:0] weights;
    wire [3:0]  ref_shift;
    wire        combined_valid;
    wire [31:0] combined_data;

    dme_combiner u_combiner (
        .clk       (clk_smp_root),
        .rst_n     (rst_smp_n),
        .smp_open  (smp_open),
        .rot_data0 (rot_data0),
        .rot_data1 (rot_data1),
        .rot_data2 (rot_data2),
        .rot_data3 (rot_data3),
        .weights   (weights),
        .ref_shift (ref_shift),
        .out_valid (combined_valid),
        .out_data  (combined_data),
        .ref_data0 (ref_data0),
        .ref_data1 (ref_data1),
        .ref_data2 (ref_data2),
        .ref_data3 (ref_data3)
    );

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------

    wire        loss_clear_toggle;
    wire        overflow_clear_toggle;
    wire [15:0] loss;
    wire        overflow;
    wire        ofifo_ram0_wr_en;
    wire        ofifo_ram1_wr_en;
    wire [8:0]  ofifo_wr_addr;
    wire [31:0] ofifo_wr_data;
    wire        ofifo_ram0_rd_en;
    wire        ofifo_ram1_rd_en;
    wire [8:0]  ofifo_rd_addr;
    wire [31:0] ofifo_ram0_rd_data;
    wire [31:0] ofifo_ram1_rd_data;

    dme_ofifo u_ofifo (
        .clk                   (clk_smp_root),
        .rst_n                 (rst_smp_n),
        .in_valid              (combined_valid),
        .in_data               (combined_data),
        .out_data              (out_data),
        .out_valid             (out_valid),
        .out_ready             (out_ready),
        .loss_clear_toggle     (loss_clear_toggle),
        .overflow_clear_toggle (overflow_clear_toggle),
        .loss                  (loss),
        .overflow              (overflow),
        .ram0_wr_en            (ofifo_ram0_wr_en),
        .ram1_wr_en            (ofifo_ram1_wr_en),
        .ram_wr_addr           (ofifo_wr_addr),
        .ram_wr_data           (ofifo_wr_data),
        .ram0_rd_en            (ofifo_ram0_rd_en),
        .ram1_rd_en            (ofifo_ram1_rd_en),
        .ram_rd_addr           (ofifo_rd_addr),
        .ram0_rd_data          (ofifo_ram0_rd_data),
        .ram1_rd_data          (ofifo_ram1_rd_data)
    );

    dme_ram_2p512x32 u_ofifo_ram0 (
        .clk     (clk_smp_root),
        .wr_en   (ofifo_ram0_wr_en),
        .wr_addr (ofifo_wr_addr),
        .wr_data (ofifo_wr_data),
        .rd_en   (ofifo_ram0_rd_en),
        .rd_addr (ofifo_rd_addr),
        .rd_data (ofifo_ram0_rd_data)
    );

    dme_ram_2p512x32 u_ofifo_ram1 (
        .clk     (clk_smp_root),
        .wr_en   (ofifo_ram1_wr_en),
        .wr_addr (ofifo_wr_addr),
        .wr_data (ofifo_wr_data),
        .rd_en   (ofifo_ram1_rd_en),
        .rd_addr (ofifo_rd_addr),
        .rd_data (ofifo_ram1_rd_data)
    );

    // ------------------------------------------------------------------------
    // Tracking loop
    // ------------------------------------------------------------------------

    wire         loop_en;
    wire [4:0]   kp;
    wire [4:0]   ki;
    wire         arm;
    wire         stop;
    wire [575:0] dump_value;
    wire [127:0] dcorr;
    wire [127:0] pcorr;
    wire         status_armed;

    dme_loop u_loop (
        .clk         (clk_s4_root),
        .rst_n       (rst_smp_n),
        .loop_en     (loop_en),
        .kp          (kp),
        .ki          (ki),
        .arm         (arm),
        .armed       (status_armed),
        .dump_toggle (dump_toggle),
        .dump_data   (dump_data),
        .dump_value  (dump_value),
        .corr_valid  (corr_valid),
        .corr_ant    (corr_ant),
        .corr_delay  (corr_delay),
        .corr_phase  (corr_phase),
        .dcorr       (dcorr),
        .pcorr       (pcorr)
    );

    // ------------------------------------------------------------------------
    // Coefficient store
    // ------------------------------------------------------------------------

    wire        swap_request;
    wire        swap_done;
    wire        swap_late;
    wire        active_bank;
    wire        active_bank_next;
    wire        status_running;
    wire        host_enable;
    wire        host_write;
    wire        host_bank;
    wire [7:0]  host_addr;
    wire [63:0] host_wdata;
    wire [63:0] host_wmask;
    wire [47:0] bank_data0;
    wire [47:0] bank_data1;
    wire        coef_ram0_en;
    wire        coef_ram0_we;
    wire [7:0]  coef_ram0_addr;
    wire [63:0] coef_ram0_wdata;
    wire [63:0] coef_ram0_wmask;
    wire [63:0] coef_ram0_rdata;
    wire        coef_ram1_en;
    wire        coef_ram1_we;
    wire [7:0]  coef_ram1_addr;
    wire [63:0] coef_ram1_wdata;
    wire [63:0] coef_ram1_wmask;
    wire [63:0] coef_ram1_rdata;

    dme_coef u_coef (
        .clk              (clk_s4_root),
        .rst_n            (rst_store_n),
        .arm              (arm),
        .stop             (stop),
        .swap_request     (swap_request),
        .seg_preload      (seg_preload[0]),
        .armed            (armed),
        .running          (running),
        .cmd_arm          (cmd_arm),
        .cmd_stop         (cmd_stop),
        .coef_valid       (coef_valid),
        .coef_ant         (coef_ant),
        .coef_idx         (coef_idx),
        .coef_data        (coef_data),
        .active_bank      (active_bank),
        .active_bank_next (active_bank_next),
        .swap_done        (swap_done),
        .swap_late        (swap_late),
        .status_armed     (status_armed),
        .status_running   (status_running),
        .host_enable      (host_enable),
        .host_write       (host_write),
        .host_bank        (host_bank),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_wmask       (host_wmask),
        .bank_data0       (bank_data0),
        .bank_data1       (bank_data1),
        .ram0_en          (coef_ram0_en),
        .ram0_we          (coef_ram0_we),
        .ram0_addr        (coef_ram0_addr),
        .ram0_wdata       (coef_ram0_wdata),
        .ram0_wmask       (coef_ram0_wmask),
        .ram0_rdata       (coef_ram0_rdata[47:0]),
        .ram1_en          (coef_ram1_en),
        .ram1_we          (coef_ram1_we),
        .ram1_addr        (coef_ram1_addr),
        .ram1_wdata       (coef_ram1_wdata),
        .ram1_wmask       (coef_ram1_wmask),
        .ram1_rdata       (coef_ram1_rdata[47:0])
    );

    dme_ram_1p256x64 u_coef_ram0 (
        .clk   (clk_s4_root),
        .en    (coef_ram0_en),
        .we    (coef_ram0_we),
        .addr  (coef_ram0_addr),
        .wdata (coef_ram0_wdata),
        .wmask (coef_ram0_wmask),
        .rdata (coef_ram0_rdata)
    );

    dme_ram_1p256x64 u_coef_ram1 (
        .clk   (clk_s4_root),
        .en    (coef_ram1_en),
        .we    (coef_ram1_we),
        .addr  (coef_ram1_addr),
        .wdata (coef_ram1_wdata),
        .wmask (coef_ram1_wmask),
        .rdata (coef_ram1_rdata)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire        reg_request;
    wire        reg_write;
    wire [9:0]  reg_word;
    wire [31:0] reg_wdata;
    wire        reg_abort;
    wire        reg_response;
    wire [31:0] reg_rdata;
    wire        reg_error;

    dme_ahb u_ahb (
        .hclk          (hclk_root),
        .hrst_n        (rst_ahb_n),
        .clk_s4        (clk_s4_root),
        .rst_n         (rst_smp_n),
        .rst_store_n   (rst_store_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .reg_request   (reg_request),
        .reg_write     (reg_write),
        .reg_word      (reg_word),
        .reg_wdata     (reg_wdata),
        .reg_abort     (reg_abort),
        .reg_response  (reg_response),
        .reg_rdata     (reg_rdata),
        .reg_error     (reg_error)
    );

    dme_ahb_regs u_regs (
        .clk                   (clk_s4_root),
        .rst_n                 (rst_store_n),
        .request               (reg_request),
        .write                 (reg_write),
        .word                  (reg_word),
        .wdata                 (reg_wdata),
        .abort                 (reg_abort),
        .response              (reg_response),
        .rdata                 (reg_rdata),
        .error                 (reg_error),
        .seg_len               (cfg_seg_len),
        .n_int                 (cfg_n_int),
        .sky_ratio             (cfg_sky_ratio),
        .ant_shift             (cfg_ant_shift),
        .ref_shift             (ref_shift),
        .kp                    (kp),
        .ki                    (ki),
        .weights               (weights),
        .loop_en               (loop_en),
        .arm                   (arm),
        .stop                  (stop),
        .swap_request          (swap_request),
        .swap_done             (swap_done),
        .swap_late             (swap_late),
        .status_armed          (status_armed),
        .status_running        (status_running),
        .active_bank           (active_bank),
        .active_bank_next      (active_bank_next),
        .loss                  (loss),
        .overflow              (overflow),
        .loss_clear_toggle     (loss_clear_toggle),
        .overflow_clear_toggle (overflow_clear_toggle),
        .flag_clamp            (flag_clamp),
        .flag_step             (flag_step),
        .dcorr                 (dcorr),
        .pcorr                 (pcorr),
        .dump_value            (dump_value),
        .host_enable           (host_enable),
        .host_write            (host_write),
        .host_bank             (host_bank),
        .host_addr             (host_addr),
        .host_wdata            (host_wdata),
        .host_wmask            (host_wmask),
        .bank_data0            (bank_data0),
        .bank_data1            (bank_data1)
    );

    // ------------------------------------------------------------------------
    // Ignored inputs and outputs
    // ------------------------------------------------------------------------

    // HBURST and HPROT are ignored, the coefficient words use bits 47:0 only,
    // the sequencer follows partition 0's preload strobe, and the top's own
    // chains are stitched by scan insertion.
    wire unused_top;

    assign unused_top = &{1'b0, ahb_hburst, ahb_hprot, coef_ram0_rdata[63:48], coef_ram1_rdata[63:48], seg_preload[3:1], scan_in[9:8]};

endmodule
