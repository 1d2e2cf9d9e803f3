// ============================================================================
// dme_ahb_regs.v : clk_s4 register file and coefficient window
// ============================================================================

module dme_ahb_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request,
    input  wire         write,
    input  wire [9:0]   word,
    input  wire [31:0]  wdata,
    input  wire         abort,
    output wire         response,
    output reg  [31:0]  rdata,
    output wire         error,
    output reg  [15:0]  seg_len,
    output reg  [13:0]  n_int,
    output reg  [31:0]  sky_ratio,
    output reg  [3:0]   ant_shift,
    output reg  [3:0]   ref_shift,
    output reg  [4:0]   kp,
    output reg  [4:0]   ki,
    output reg  [63:0]  weights,
    output reg          loop_en,
    output reg          arm,
    output reg          stop,
    output reg          swap_request,
    input  wire         swap_done,
    input  wire         swap_late,
    input  wire         status_armed,
    input  wire         status_running,
    input  wire         active_bank,
    input  wire         active_bank_next,
    input  wire [15:0]  loss,
    input  wire         overflow,
    output reg          loss_clear_toggle,
    output reg          overflow_clear_toggle,
    input  wire [3:0]   flag_clamp,
    input  wire [3:0]   flag_step,
    input  wire [127:0] dcorr,
    input  wire [127:0] pcorr,
    input  wire [575:0] dump_value,
    output wire         host_enable,
    output wire         host_write,
    output reg          host_bank,
    output wire [7:0]   host_addr,
    output wire [63:0]  host_wdata,
    output wire [63:0]  host_wmask,
    input  wire [47:0]  bank_data0,
    input  wire [47:0]  bank_data1
);

    // ------------------------------------------------------------------------
    // Register offsets (word addresses)
    // ------------------------------------------------------------------------

    localparam [9:0] WORD_CTRL      = 10'd1;
    localparam [9:0] WORD_STATUS    = 10'd2;
    localparam [9:0] WORD_FLAGS     = 10'd3;
    localparam [9:0] WORD_LOSS      = 10'd4;
    localparam [9:0] WORD_SEG_LEN   = 10'd5;
    localparam [9:0] WORD_N_INT     = 10'd6;
    localparam [9:0] WORD_SKY_RATIO = 10'd7;
    localparam [9:0] WORD_SHIFTS    = 10'd8;

    wire       write_access;
    wire       window;
    wire       window_reject;
    wire       window_read;
    wire       is_weight;
    wire       is_dcorr;
    wire       is_pcorr;
    wire       is_dump;
    wire [1:0] index;
    integer    antenna;

    assign write_access  = request & write;
    assign window        = word[9];
    assign window_reject = request & window & (host_bank == active_bank_next);
    assign window_read   = request & window & ~write & ~window_reject;
    assign is_weight     = (word[9:2] == 8'd3);
    assign is_dcorr      = (word[9:2] == 8'd4);
    assign is_pcorr      = (word[9:2] == 8'd5);
    assign is_dump       = (word[9:5] == 5'd2) & (word[2:0] <= 3'd5);
    assign index         = word[1:0];

    // ------------------------------------------------------------------------
    // Control and configuration
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm          <= 1'b0;
            stop         <= 1'b0;
            loop_en      <= 1'b0;
            swap_request <= 1'b0;
            host_bank    <= 1'b0;
            seg_len      <= 16'd256;
            n_int        <= 14'd128;
            sky_ratio    <= 32'd0;
            ant_shift    <= 4'd8;
            ref_shift    <= 4'd10;
            kp           <= 5'd4;
            ki           <= 5'd8;
            weights      <= {4{16'h4000}};
        end else begin
            arm  <= write_access & (word == WORD_CTRL) & wdata[0];
            stop <= write_access & (word == WORD_CTRL) & wdata[1];
            if (swap_done) begin
                swap_request <= 1'b0;
            end
            if (write_access) begin
                case (word)
                    WORD_CTRL: begin
                        loop_en   <= wdata[2];
                        host_bank <= wdata[8];
                        if (wdata[3]) begin
                            swap_request <= 1'b1;
                        end
                    end
                    WORD_SEG_LEN: begin
                        seg_len <= wdata[15:0];
                    end
                    WORD_N_INT: begin
                        n_int <= wdata[13:0];
                    end
                    WORD_SKY_RATIO: begin
                        sky_ratio <= wdata;
                    end
                    WORD_SHIFTS: begin
                        ant_shift <= wdata[3:0];
                        ref_shift <= wdata[11:8];
                        kp        <= wdata[20:16];
                        ki        <= wdata[28:24];
                    end
                    default: begin
                        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                            if (is_weight && index == antenna[1:0]) begin
                                weights[16 * antenna +: 16] <= wdata[15:0];
                            end
                        end
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------------

    reg       swap_late_flag;
    reg       coef_reject_flag;
    reg [3:0] clamp_flags;
    reg [3:0] step_flags;
    reg [3:0] clamp_sampled;
    reg [3:0] step_sampled;
    wire      flags_write;

    assign flags_write = write_access & (word == WORD_FLAGS);

    // a new event wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_sampled         <= 4'd0;
            step_sampled          <= 4'd0;
            swap_late_flag        <= 1'b0;
            coef_reject_flag      <= 1'b0;
            clamp_flags           <= 4'd0;
            step_flags            <= 4'd0;
            loss_clear_toggle     <= 1'b0;
            overflow_clear_toggle <= 1'b0;
        end else begin
            clamp_sampled <= flag_clamp;
            step_sampled  <= flag_step;
            if (flags_write) begin
                swap_late_flag   <= swap_late | (swap_late_flag & ~wdata[1]);
                coef_reject_flag <= window_reject | (coef_reject_flag & ~wdata[2]);
                clamp_flags      <= clamp_sampled | (clamp_flags & ~wdata[7:4]);
                step_flags       <= step_sampled | (step_flags & ~wdata[11:8]);
            end else begin
                swap_late_flag   <= swap_late | swap_late_flag;
                coef_reject_flag <= window_reject | coef_reject_flag;
                clamp_flags      <= clamp_sampled | clamp_flags;
                step_flags       <= step_sampled | step_flags;
            end
            if (flags_write && wdata[0]) begin
                overflow_clear_toggle <= ~overflow_clear_toggle;
            end
            if (write_access && word == WORD_LOSS) begin
                loss_clear_toggle <= ~loss_clear_toggle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient window
    // ------------------------------------------------------------------------

    // A window entry holds one 48-bit coefficient as two words. A read takes
    // two more cycles, through the SRAM and its output flop.
    reg read_wait1;
    reg read_wait2;
    reg read_word;

    assign host_enable = request & window & ~window_reject;
    assign host_write  = write;
    assign host_addr   = word[8:1];
    assign host_wdata  = word[0] ? {16'd0, wdata[15:0], 32'd0} : {32'd0, wdata};
    assign host_wmask  = word[0] ? {16'd0, 16'hFFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
            read_word  <= 1'b0;
        end else begin
            read_wait1 <= window_read & ~abort;
            read_wait2 <= read_wait1 & ~abort;
            if (window_read) begin
                read_word <= word[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response and read data
    // ------------------------------------------------------------------------

    wire [47:0]  bank_data;
    reg  [143:0] dump_antenna;
    reg  [23:0]  dump_field;
    reg  [15:0]  weight_value;
    reg  [31:0]  dcorr_value;
    reg  [31:0]  pcorr_value;

    assign bank_data = host_bank ? bank_data1 : bank_data0;

    always @(*) begin
        case (index)
            2'd0: begin
                weight_value = weights[15:0];
                dcorr_value  = dcorr[31:0];
                pcorr_value  = pcorr[31:0];
            end
            2'd1: begin
                weight_value = weights[31:16];
                dcorr_value  = dcorr[63:32];
                pcorr_value  = pcorr[63:32];
            end
            2'd2: begin
                weight_value = weights[47:32];
                dcorr_value  = dcorr[95:64];
                pcorr_value  = pcorr[95:64];
            end
            default: begin
                weight_value = weights[63:48];
                dcorr_value  = dcorr[127:96];
                pcorr_value  = pcorr[127:96];
            end
        endcase
    end

    // DUMP word 32 a + 4 v holds field v of antenna a, E_I first
    always @(*) begin
        case (word[4:3])
            2'd0:    dump_antenna = dump_value[143:0];
            2'd1:    dump_antenna = dump_value[287:144];
            2'd2:    dump_antenna = dump_value[431:288];
            default: dump_antenna = dump_value[575:432];
        endcase
        case (word[2:0])
            3'd0:    dump_field = dump_antenna[143:120];
            3'd1:    dump_field = dump_antenna[119:96];
            3'd2:    dump_field = dump_antenna[95:72];
            3'd3:    dump_field = dump_antenna[71:48];
            3'd4:    dump_field = dump_antenna[47:24];
            default: dump_field = dump_antenna[23:0];
        endcase
    end
    assign response   = ((request & ~window_read) | read_wait2) & ~abort;
    assign error      = window_reject;

    always @(*) begin
        rdata = 32'd0;
        if (read_wait2) begin
            rdata = read_word ? {16'd0, bank_data[47:32]} : bank_data[31:0];
        end else if (!write) begin
            case (word)
                WORD_CTRL: begin
                    rdata = {23'd0, host_bank, 4'd0, swap_request, loop_en, 2'd0};
                end
                WORD_STATUS: begin
                    rdata = {28'd0, swap_request, active_bank, status_running, status_armed};
                end
                WORD_FLAGS: begin
                    rdata = {20'd0, step_flags, clamp_flags, 1'b0, coef_reject_flag, swap_late_flag, overflow};
                end
                WORD_LOSS: begin
                    rdata = {16'd0, loss};
                end
                WORD_SEG_LEN: begin
                    rdata = {16'd0, seg_len};
                end
                WORD_N_INT: begin
                    rdata = {18'd0, n_int};
                end
                WORD_SKY_RATIO: begin
                    rdata = sky_ratio;
                end
                WORD_SHIFTS: begin
                    rdata = {3'd0, ki, 3'd0, kp, 4'd0, ref_shift, 4'd0, ant_shift};
                end
                default: begin
                    if (is_weight) begin
                        rdata = {16'd0, weight_value};
                    end else if (is_dcorr) begin
                        rdata = dcorr_value;
                    end else if (is_pcorr) begin
                        rdata = pcorr_value;
                    end else if (is_dump) begin
                        rdata = {{8{dump_field[23]}}, dump_field};
                    end
                end
            endcase
        end
    end

endmodule
