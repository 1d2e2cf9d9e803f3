// ============================================================================
// dme_ant_dbuf.v : input capture, integer delay buffer and tap window
// ============================================================================

module dme_ant_dbuf (
    input  wire        clk_smp,
    input  wire        rst_n,
    input  wire [15:0] smp_data,
    input  wire [10:0] dly,
    input  wire [9:0]  mu_in,
    output reg         ram0_wr_en,
    output reg         ram1_wr_en,
    output reg  [8:0]  ram_wr_addr,
    output reg  [31:0] ram_wr_data,
    output reg         ram0_rd_en,
    output reg         ram1_rd_en,
    output reg  [8:0]  ram_rd_addr,
    input  wire [31:0] ram0_rd_data,
    input  wire [31:0] ram1_rd_data,
    output reg  [15:0] tap_m1,
    output reg  [15:0] tap_0,
    output reg  [15:0] tap_p1,
    output reg  [15:0] tap_p2,
    output reg  [9:0]  mu
);

    localparam HISTORY = 12;

    integer k;

    // ------------------------------------------------------------------------
    // Newest samples and SRAM write
    // ------------------------------------------------------------------------

    // history[i] holds sample wp - i. A word leaves history[9:8] for the SRAMs
    // ten cycles after its odd sample arrived, so the oldest tap at the
    // largest delay is read before its word is overwritten.
    reg [15:0] history [0:HISTORY-1];
    reg [11:0] wp;

    wire [10:0] write_sample = wp[10:0] - 11'd8;
    wire [9:0]  write_word   = write_sample[10:1];

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < HISTORY; k = k + 1) begin
                history[k] <= 16'd0;
            end
            wp <= 12'd0;
        end else begin
            history[0] <= smp_data;
            for (k = 1; k < HISTORY; k = k + 1) begin
                history[k] <= history[k-1];
            end
            wp <= wp + 12'd1;
        end
    end

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            ram0_wr_en  <= 1'b0;
            ram1_wr_en  <= 1'b0;
            ram_wr_addr <= 9'd0;
            ram_wr_data <= 32'd0;
        end else begin
            ram0_wr_en <= write_sample[0] & ~write_word[0];
            ram1_wr_en <= write_sample[0] &  write_word[0];
            if (write_sample[0]) begin
                ram_wr_addr <= write_word[9:1];
                ram_wr_data <= {history[8], history[9]};
            end
        end
    end

    // The two-port macro does not arbitrate one address on both ports
    always @(posedge clk_smp) begin
        if (rst_n && ram0_wr_en && ram0_rd_en) begin
            assert (ram_wr_addr != ram_rd_addr);
        end
        if (rst_n && ram1_wr_en && ram1_rd_en) begin
            assert (ram_wr_addr != ram_rd_addr);
        end
    end

    // ------------------------------------------------------------------------
    // Read request (slot at stage 8)
    // ------------------------------------------------------------------------

    // rp is the newest tap, slot - 1 - dly. One new word is needed whenever
    // its word index moves, which is at most once per slot.
    // No tap is masked after reset: dly leaves reset at 0, the model stays
    // idle for well over 100 slots and dly moves one sample per slot, so no
    // tap reaches behind the reset-cleared history or an SRAM word that was
    // not rewritten since reset.
    reg [10:0] word_last;
    reg        fetch_8;
    reg        near_8;
    reg        shift_8;
    reg        bank_8;
    reg        odd_8;
    reg [9:0]  mu_8;

    wire [11:0] rp     = wp - 12'd8 - {1'b0, dly};
    wire [10:0] word   = rp[11:1];
    wire        fetch  = (word != word_last);
    // A word whose odd sample arrived less than three slots ago is not yet
    // readable from the SRAMs, so it is taken from history instead.
    wire        near   = (dly == 11'd0) | ((dly == 11'd1) & ~rp[0]);

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            word_last   <= 11'd0;
            fetch_8     <= 1'b0;
            near_8      <= 1'b0;
            shift_8     <= 1'b0;
            bank_8      <= 1'b0;
            odd_8       <= 1'b0;
            mu_8        <= 10'd0;
            ram0_rd_en  <= 1'b0;
            ram1_rd_en  <= 1'b0;
            ram_rd_addr <= 9'd0;
        end else begin
            word_last   <= word;
            fetch_8     <= fetch;
            near_8      <= near;
            shift_8     <= (dly == 11'd0) ? rp[0] : 1'b1;
            bank_8      <= word[0];
            odd_8       <= rp[0];
            mu_8        <= mu_in;
            ram0_rd_en  <= fetch & ~near & ~word[0];
            ram1_rd_en  <= fetch & ~near &  word[0];
            ram_rd_addr <= word[9:1];
        end
    end

    // ------------------------------------------------------------------------
    // Read data (stages 9 and 10)
    // ------------------------------------------------------------------------

    reg        fetch_9;
    reg        near_9;
    reg        shift_9;
    reg        bank_9;
    reg        odd_9;
    reg [9:0]  mu_9;
    reg [31:0] ram0_q;
    reg [31:0] ram1_q;
    reg [31:0] near_word;
    reg        fetch_10;
    reg        near_10;
    reg        bank_10;
    reg        odd_10;
    reg [9:0]  mu_10;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            fetch_9  <= 1'b0;
            near_9   <= 1'b0;
            shift_9  <= 1'b0;
            bank_9   <= 1'b0;
            odd_9    <= 1'b0;
            mu_9     <= 10'd0;
        end else begin
            fetch_9  <= fetch_8;
            near_9   <= near_8;
            shift_9  <= shift_8;
            bank_9   <= bank_8;
            odd_9    <= odd_8;
            mu_9     <= mu_8;
        end
    end

    // SRAM outputs go straight into these flops
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            ram0_q <= 32'd0;
            ram1_q <= 32'd0;
        end else begin
            ram0_q <= ram0_rd_data;
            ram1_q <= ram1_rd_data;
        end
    end

    // Words still in history are taken from there
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            near_word <= 32'd0;
            fetch_10  <= 1'b0;
            near_10   <= 1'b0;
            bank_10   <= 1'b0;
            odd_10    <= 1'b0;
            mu_10     <= 10'd0;
        end else begin
            near_word <= shift_9 ? {history[10], history[11]} : {history[9], history[10]};
            fetch_10  <= fetch_9;
            near_10   <= near_9;
            bank_10   <= bank_9;
            odd_10    <= odd_9;
            mu_10     <= mu_9;
        end
    end

    // ------------------------------------------------------------------------
    // Tap window (stages 11 and 12)
    // ------------------------------------------------------------------------

    // window_2 is the word of the newest tap; of the word two older only the
    // odd sample can be a tap
    reg [15:0] window_0;
    reg [31:0] window_1;
    reg [31:0] window_2;
    reg        odd_11;
    reg [9:0]  mu_11;

    wire [31:0] ram_word = bank_10 ? ram1_q : ram0_q;
    wire [31:0] new_word = near_10 ? near_word : ram_word;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            window_0 <= 16'd0;
            window_1 <= 32'd0;
            window_2 <= 32'd0;
            odd_11   <= 1'b0;
            mu_11    <= 10'd0;
        end else begin
            if (fetch_10) begin
                window_0 <= window_1[31:16];
                window_1 <= window_2;
                window_2 <= new_word;
            end
            odd_11   <= odd_10;
            mu_11    <= mu_10;
        end
    end

    wire [15:0] pick_m1 = odd_11 ? window_2[31:16] : window_2[15:0];
    wire [15:0] pick_0  = odd_11 ? window_2[15:0]  : window_1[31:16];
    wire [15:0] pick_p1 = odd_11 ? window_1[31:16] : window_1[15:0];
    wire [15:0] pick_p2 = odd_11 ? window_1[15:0]  : window_0;

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            tap_m1 <= 16'd0;
            tap_0  <= 16'd0;
            tap_p1 <= 16'd0;
            tap_p2 <= 16'd0;
            mu     <= 10'd0;
        end else begin
            tap_m1 <= pick_m1;
            tap_0  <= pick_0;
            tap_p1 <= pick_p1;
            tap_p2 <= pick_p2;
            mu     <= mu_11;
        end
    end

endmodule
