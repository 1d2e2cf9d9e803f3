// ============================================================================
// dme_coef.v : coefficient banks and segment sequencer
// ============================================================================

module dme_coef (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        arm,
    input  wire        stop,
    input  wire        swap_request,
    input  wire        seg_preload,
    input  wire [3:0]  armed,
    input  wire [3:0]  running,
    output reg         cmd_arm,
    output reg         cmd_stop,
    output reg         coef_valid,
    output reg  [1:0]  coef_ant,
    output reg  [1:0]  coef_idx,
    output reg  [47:0] coef_data,
    output reg         active_bank,
    output wire        active_bank_next,
    output wire        swap_done,
    output reg         swap_late,
    output wire        status_armed,
    output wire        status_running,
    input  wire        host_enable,
    input  wire        host_write,
    input  wire        host_bank,
    input  wire [7:0]  host_addr,
    input  wire [63:0] host_wdata,
    input  wire [63:0] host_wmask,
    output reg  [47:0] bank_data0,
    output reg  [47:0] bank_data1,
    output wire        ram0_en,
    output wire        ram0_we,
    output wire [7:0]  ram0_addr,
    output wire [63:0] ram0_wdata,
    output wire [63:0] ram0_wmask,
    input  wire [47:0] ram0_rdata,
    output wire        ram1_en,
    output wire        ram1_we,
    output wire [7:0]  ram1_addr,
    output wire [63:0] ram1_wdata,
    output wire [63:0] ram1_wmask,
    input  wire [47:0] ram1_rdata
);

    // ------------------------------------------------------------------------
    // Partition status
    // ------------------------------------------------------------------------

    reg       preload;
    reg [3:0] armed_sampled;
    reg [3:0] running_sampled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload         <= 1'b0;
            armed_sampled   <= 4'd0;
            running_sampled <= 4'd0;
        end else begin
            preload         <= seg_preload;
            armed_sampled   <= armed;
            running_sampled <= running;
        end
    end

    assign status_armed   = &armed_sampled;
    assign status_running = |running_sampled;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg        model_on;
    reg        arm_pending;
    reg        arm_sent1;
    reg        arm_sent2;
    reg [3:0]  segment;
    reg        burst_active;
    reg [3:0]  burst_segment;
    reg [3:0]  burst_entry;
    wire       stop_now;
    wire       arm_now;
    wire       last_segment;
    wire       idle_swap;
    wire       preload_swap;
    wire       preload_late;
    wire       preload_next;
    wire       arm_start;
    wire       arm_refused;

    // ARM while running returns the model to idle, like STOP
    assign stop_now     = stop | (arm & status_running);
    assign arm_now      = arm & ~status_running;
    assign last_segment = (segment == 4'd15);

    // While the model is idle a pending swap is taken at once, so that a bank
    // loaded by the host can become active before ARM.
    assign idle_swap    = ~model_on & ~burst_active & swap_request;
    assign preload_swap = model_on & ~burst_active & preload & last_segment & swap_request;
    assign preload_late = model_on & ~burst_active & preload & last_segment & ~swap_request;
    assign preload_next = model_on & ~burst_active & preload & ~last_segment;
    assign arm_start    = arm_pending & ~burst_active & ~idle_swap & ~stop_now;

    // Each partition decides cmd_arm again one cycle after it leaves here,
    // and takes it as a STOP if an epoch has started its timeline meanwhile.
    // running_sampled shows that decision one cycle later, and the sequencer
    // then returns to idle with the partitions.
    assign arm_refused  = arm_sent2 & status_running;

    assign swap_done        = idle_swap | preload_swap;
    assign active_bank_next = active_bank ^ swap_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_on      <= 1'b0;
            arm_pending   <= 1'b0;
            arm_sent1     <= 1'b0;
            arm_sent2     <= 1'b0;
            segment       <= 4'd0;
            burst_active  <= 1'b0;
            burst_segment <= 4'd0;
            burst_entry   <= 4'd0;
            active_bank   <= 1'b0;
            cmd_arm       <= 1'b0;
            cmd_stop      <= 1'b0;
            swap_late     <= 1'b0;
        end else begin
            cmd_arm     <= arm_start;
            cmd_stop    <= stop_now;
            arm_sent1   <= cmd_arm;
            arm_sent2   <= arm_sent1;
            swap_late   <= preload_late;
            active_bank <= active_bank_next;

            if (stop_now | arm_refused) begin
                model_on    <= 1'b0;
                arm_pending <= 1'b0;
            end else if (arm_start) begin
                model_on    <= 1'b1;
                arm_pending <= 1'b0;
            end else if (arm_now) begin
                arm_pending <= 1'b1;
            end

            // one burst of 16 entries per segment, four per antenna
            if (burst_active) begin
                burst_entry <= burst_entry + 4'd1;
                if (burst_entry == 4'd15) begin
                    burst_active <= 1'b0;
                end
            end else if (arm_start || preload_swap) begin
                burst_active  <= 1'b1;
                burst_segment <= 4'd0;
                segment       <= 4'd0;
            end else if (preload_next) begin
                burst_active  <= 1'b1;
                burst_segment <= segment + 4'd1;
                segment       <= segment + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------------

    // The host reaches only the bank that is not active after this cycle, and
    // the sequencer never reads in a swap cycle, so the two never meet.
    wire       host_bank0;
    wire       host_bank1;
    wire       burst_bank0;
    wire       burst_bank1;
    wire [7:0] burst_addr;

    assign host_bank0  = host_enable & ~host_bank;
    assign host_bank1  = host_enable & host_bank;
    assign burst_bank0 = burst_active & ~active_bank;
    assign burst_bank1 = burst_active & active_bank;
    assign burst_addr  = {burst_segment, burst_entry};

    assign ram0_en    = host_bank0 | burst_bank0;
    assign ram0_we    = host_bank0 & host_write;
    assign ram0_addr  = host_bank0 ? host_addr : burst_addr;
    assign ram0_wdata = host_wdata;
    assign ram0_wmask = host_wmask;

    assign ram1_en    = host_bank1 | burst_bank1;
    assign ram1_we    = host_bank1 & host_write;
    assign ram1_addr  = host_bank1 ? host_addr : burst_addr;
    assign ram1_wdata = host_wdata;
    assign ram1_wmask = host_wmask;

    // SRAM outputs go straight into flops
    always @(posedge clk) begin
        bank_data0 <= ram0_rdata;
        bank_data1 <= ram1_rdata;
    end

    // ------------------------------------------------------------------------
    // Coefficient broadcast
    // ------------------------------------------------------------------------

    reg       read_valid1;
    reg       read_bank1;
    reg [3:0] read_entry1;
    reg       read_valid2;
    reg       read_bank2;
    reg [3:0] read_entry2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid1 <= 1'b0;
            read_bank1  <= 1'b0;
            read_entry1 <= 4'd0;
            read_valid2 <= 1'b0;
            read_bank2  <= 1'b0;
            read_entry2 <= 4'd0;
            coef_valid  <= 1'b0;
            coef_ant    <= 2'd0;
            coef_idx    <= 2'd0;
            coef_data   <= 48'd0;
        end else begin
            read_valid1 <= burst_active;
            read_bank1  <= active_bank;
            read_entry1 <= burst_entry;
            read_valid2 <= read_valid1;
            read_bank2  <= read_bank1;
            read_entry2 <= read_entry1;
            coef_valid  <= read_valid2;
            if (read_valid2) begin
                coef_ant  <= read_entry2[3:2];
                coef_idx  <= read_entry2[1:0];
                coef_data <= read_bank2 ? bank_data1 : bank_data0;
            end
        end
    end

endmodule
