// ============================================================================
// dme_ahb.v : AHB-Lite slave and hclk to clk_s4 handshake
// ============================================================================

module dme_ahb (
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        clk_s4,
    input  wire        rst_n,
    input  wire        rst_store_n,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output wire        reg_request,
    output wire        reg_write,
    output wire [9:0]  reg_word,
    output wire [31:0] reg_wdata,
    output wire        reg_abort,
    input  wire        reg_response,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error
);

    localparam [31:0] ID_VALUE = 32'h444D_4501;

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_DECODE = 3'd1;
    localparam [2:0] STATE_WAIT   = 3'd2;
    localparam [2:0] STATE_ERROR1 = 3'd3;
    localparam [2:0] STATE_ERROR2 = 3'd4;

    // ========================================================================
    // hclk side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Synchronizers from the sample domain
    // ------------------------------------------------------------------------

    // sample_ready_flag is cleared at once by rst_n and set by the first
    // clk_s4 edge after it, so its synchronized copy is 0 while the sample
    // domain is in reset or not yet ready. The synchronizer has no reset of
    // its own, so that after an hresetn alone the AHB side is ready at once.
    wire sample_ready;
    wire sample_reset;
    wire ack_sync;
    reg  sample_ready_flag;
    reg  ack_stage3;
    reg  ack_stage4;
    reg  ack_toggle;

    dme_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_sync_ready (
        .clk   (hclk),
        .rst_n (1'b1),
        .clear (1'b0),
        .d     (sample_ready_flag),
        .q     (sample_ready)
    );

    assign sample_reset = ~sample_ready;

    // The acknowledge passes one stage more than the synchronized sample
    // reset, so that the clear always lands first and an acknowledge toggle
    // cleared by rst_n is never taken for an answer.
    dme_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk   (hclk),
        .rst_n (hrst_n),
        .clear (sample_reset),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            ack_stage3 <= 1'b0;
            ack_stage4 <= 1'b0;
        end else if (sample_reset) begin
            ack_stage3 <= 1'b0;
            ack_stage4 <= 1'b0;
        end else begin
            ack_stage3 <= ack_sync;
            ack_stage4 <= ack_stage3;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    reg  [9:0] addr_word;
    reg        addr_write;
    reg        size_ok;
    wire       start;
    wire       word_id;
    wire       word_mapped;
    wire       unused_bus;

    // HTRANS SEQ and NONSEQ are alike, and transfers are word aligned
    assign unused_bus = &{1'b0, ahb_htrans[0], ahb_haddr[1:0]};
    assign start      = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign word_id    = (addr_word == 10'd0);

    // CTRL to SHIFTS, WEIGHT, DCORR, PCORR, DUMP and the coefficient window
    assign word_mapped = ((addr_word[9:4] == 6'd0) & ((addr_word[3:0] <= 4'd8) | (addr_word[3:0] >= 4'd12)))
                       | (addr_word[9:3] == 7'd2)
                       | ((addr_word[9:5] == 5'd2) & (addr_word[2:0] <= 3'd5))
                       | addr_word[9];

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------

    // Every transfer takes at least one wait state, so that the AHB inputs
    // only ever feed flops.
    reg [2:0]  state;
    reg        ahb_alive;
    reg        request_toggle;
    reg [9:0]  hold_word;
    reg [31:0] hold_wdata;
    reg        hold_write;
    reg [31:0] rdata_hold;
    reg        error_hold;
    wire       ack_seen;
    wire       launch;

    assign ack_seen = ack_stage3 ^ ack_stage4;
    assign launch   = (state == STATE_DECODE) & size_ok & ~word_id & word_mapped & sample_ready;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state          <= STATE_IDLE;
            ahb_alive      <= 1'b0;
            ahb_hreadyout  <= 1'b1;
            ahb_hresp      <= 1'b0;
            ahb_hrdata     <= 32'd0;
            addr_word      <= 10'd0;
            addr_write     <= 1'b0;
            size_ok        <= 1'b0;
            request_toggle <= 1'b0;
        end else begin
            ahb_alive <= 1'b1;
            case (state)
                STATE_DECODE: begin
                    if (!size_ok) begin
                        state     <= STATE_ERROR1;
                        ahb_hresp <= 1'b1;
                    end else if (word_id) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata    <= addr_write ? 32'd0 : ID_VALUE;
                    end else if (!word_mapped) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata    <= 32'd0;
                    end else if (sample_reset) begin
                        state     <= STATE_ERROR1;
                        ahb_hresp <= 1'b1;
                    end else begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (sample_reset) begin
                        state     <= STATE_ERROR1;
                        ahb_hresp <= 1'b1;
                    end else if (ack_seen && error_hold) begin
                        state     <= STATE_ERROR1;
                        ahb_hresp <= 1'b1;
                    end else if (ack_seen) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata    <= addr_write ? 32'd0 : rdata_hold;
                    end
                end
                STATE_ERROR1: begin
                    state         <= STATE_ERROR2;
                    ahb_hreadyout <= 1'b1;
                    ahb_hrdata    <= 32'd0;
                end
                default: begin
                    // idle, or the last cycle of a response
                    if (start) begin
                        state         <= STATE_DECODE;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                        addr_word     <= ahb_haddr[11:2];
                        addr_write    <= ahb_hwrite;
                        size_ok       <= (ahb_hsize == 3'd2);
                    end else begin
                        state         <= STATE_IDLE;
                        ahb_hresp     <= 1'b0;
                    end
                end
            endcase

            // both ends of the handshake restart from zero after rst_n
            if (sample_reset) begin
                request_toggle <= 1'b0;
            end else if (launch) begin
                request_toggle <= ~request_toggle;
            end
        end
    end

    // Held request, deliberately without reset: a transfer that has reached
    // the clk_s4 side when hresetn asserts still completes whole.
    always @(posedge hclk) begin
        if (launch) begin
            hold_word  <= addr_word;
            hold_wdata <= ahb_hwdata;
            hold_write <= addr_write;
        end
    end

    // ========================================================================
    // clk_s4 side
    // ========================================================================

    wire ahb_alive_sync;
    wire ahb_reset;
    wire request_sync;
    reg  request_stage3;
    reg  request_stage4;

    // ahb_alive follows hresetn into the clk_s4 domain
    dme_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_sync_ahb_alive (
        .clk   (clk_s4),
        .rst_n (rst_store_n),
        .clear (1'b0),
        .d     (ahb_alive),
        .q     (ahb_alive_sync)
    );

    assign ahb_reset = ~ahb_alive_sync;

    // The request passes one stage more than the synchronized AHB reset, as
    // the acknowledge does on the hclk side.
    dme_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk   (clk_s4),
        .rst_n (rst_n),
        .clear (ahb_reset),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle        <= 1'b0;
            sample_ready_flag <= 1'b0;
        end else begin
            sample_ready_flag <= 1'b1;
            if (ahb_reset) begin
                ack_toggle <= 1'b0;
            end else if (reg_response) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    // The request reaches the coefficient SRAMs' enables, so it takes the
    // coefficient store's late-asserting reset.
    always @(posedge clk_s4 or negedge rst_store_n) begin
        if (!rst_store_n) begin
            request_stage3 <= 1'b0;
            request_stage4 <= 1'b0;
        end else if (ahb_reset) begin
            request_stage3 <= 1'b0;
            request_stage4 <= 1'b0;
        end else begin
            request_stage3 <= request_sync;
            request_stage4 <= request_stage3;
        end
    end

    // Answer held for the hclk side, without reset like the request
    always @(posedge clk_s4) begin
        if (reg_response && !ahb_reset) begin
            rdata_hold <= reg_rdata;
            error_hold <= reg_error;
        end
    end

    assign reg_request = (request_stage3 ^ request_stage4) & ~ahb_reset;
    assign reg_write   = hold_write;
    assign reg_word    = hold_word;
    assign reg_wdata   = hold_wdata;
    assign reg_abort   = ahb_reset;

endmodule
