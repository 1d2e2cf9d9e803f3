// ============================================================================
// dme_ofifo.v : 1,024-sample output FIFO with east-edge skid buffer
// ============================================================================

module dme_ofifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg  [31:0] out_data,
    output reg         out_valid,
    input  wire        out_ready,
    input  wire        loss_clear_toggle,
    input  wire        overflow_clear_toggle,
    output reg  [15:0] loss,
    output reg         overflow,
    output wire        ram0_wr_en,
    output wire        ram1_wr_en,
    output wire [8:0]  ram_wr_addr,
    output wire [31:0] ram_wr_data,
    output wire        ram0_rd_en,
    output wire        ram1_rd_en,
    output wire [8:0]  ram_rd_addr,
    input  wire [31:0] ram0_rd_data,
    input  wire [31:0] ram1_rd_data
);

    // ------------------------------------------------------------------------
    // Occupancy and admission
    // ------------------------------------------------------------------------

    // count covers every stored sample, from the SRAMs through out_data, and
    // takes a transfer off one cycle late: out_ready arrives late from the
    // east edge and must not reach the count through its adder.
    // A sample that arrives while it reads 1,024 is discarded.
    reg  [10:0] count;
    reg         take_q;
    wire        accept;
    wire        discard;
    wire        take;

    assign accept  = in_valid & ~count[10];
    assign discard = in_valid & count[10];
    assign take    = out_valid & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            count  <= 11'd0;
        end else begin
            take_q <= take;
            if (accept && !take_q) begin
                count <= count + 11'd1;
            end else if (take_q && !accept) begin
                count <= count - 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loss counter and overflow flag
    // ------------------------------------------------------------------------

    reg loss_clear_seen;
    reg overflow_clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_clear_seen     <= 1'b0;
            overflow_clear_seen <= 1'b0;
            loss                <= 16'd0;
            overflow            <= 1'b0;
        end else begin
            loss_clear_seen     <= loss_clear_toggle;
            overflow_clear_seen <= overflow_clear_toggle;
            if (loss_clear_seen != loss_clear_toggle) begin
                loss <= {15'd0, discard};
            end else if (discard && loss != 16'hFFFF) begin
                loss <= loss + 16'd1;
            end
            if (discard) begin
                overflow <= 1'b1;
            end else if (overflow_clear_seen != overflow_clear_toggle) begin
                overflow <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM write
    // ------------------------------------------------------------------------

    // Consecutive samples alternate between the two macros.
    reg  [9:0]  write_pointer;
    reg         write_enable;
    reg  [9:0]  write_address;
    reg  [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            write_enable  <= 1'b0;
            write_address <= 10'd0;
            write_data    <= 32'd0;
        end else begin
            write_enable <= accept;
            if (accept) begin
                write_pointer <= write_pointer + 10'd1;
                write_address <= write_pointer;
                write_data    <= in_data;
            end
        end
    end

    assign ram0_wr_en  = write_enable & ~write_address[0];
    assign ram1_wr_en  = write_enable & write_address[0];
    assign ram_wr_addr = write_address[9:1];
    assign ram_wr_data = write_data;

    // ------------------------------------------------------------------------
    // SRAM read
    // ------------------------------------------------------------------------

    // stored counts words already written, so a read never meets the word
    // being written in the same cycle. Reads are issued only while the
    // prefetch queue and the reads in flight leave a free entry.
    reg  [10:0] stored;
    reg  [9:0]  read_pointer;
    reg         read_valid1;
    reg         read_bank1;
    reg         read_valid2;
    reg         read_bank2;
    reg  [2:0]  queue_count;
    wire [2:0]  in_flight;
    wire        read_issue;

    assign in_flight  = {2'd0, read_valid1} + {2'd0, read_valid2};
    assign read_issue = (stored != 11'd0) & ((queue_count + in_flight) < 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 11'd0;
        end else if (write_enable && !read_issue) begin
            stored <= stored + 11'd1;
        end else if (read_issue && !write_enable) begin
            stored <= stored - 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 10'd0;
            read_valid1  <= 1'b0;
            read_bank1   <= 1'b0;
            read_valid2  <= 1'b0;
            read_bank2   <= 1'b0;
        end else begin
            if (read_issue) begin
                read_pointer <= read_pointer + 10'd1;
            end
            read_valid1 <= read_issue;
            read_bank1  <= read_pointer[0];
            read_valid2 <= read_valid1;
            read_bank2  <= read_bank1;
        end
    end

    assign ram0_rd_en  = read_issue & ~read_pointer[0];
    assign ram1_rd_en  = read_issue & read_pointer[0];
    assign ram_rd_addr = read_pointer[9:1];

    // SRAM outputs go straight into flops
    reg [31:0] read_data0;
    reg [31:0] read_data1;

    always @(posedge clk) begin
        read_data0 <= ram0_rd_data;
        read_data1 <= ram1_rd_data;
    end

    // ------------------------------------------------------------------------
    // Prefetch queue
    // ------------------------------------------------------------------------

    reg  [31:0] queue0;
    reg  [31:0] queue1;
    reg  [31:0] queue2;
    reg  [31:0] queue3;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [31:0] queue_head;
    wire [31:0] queue_in;
    wire        queue_valid;
    wire        pop;
    reg         skid_valid;
    reg  [31:0] skid_data;

    assign queue_in    = read_bank2 ? read_data1 : read_data0;
    assign queue_valid = (queue_count != 3'd0);
    assign pop         = queue_valid & ~skid_valid;

    always @(posedge clk) begin
        if (read_valid2) begin
            case (queue_write)
                2'd0:    queue0 <= queue_in;
                2'd1:    queue1 <= queue_in;
                2'd2:    queue2 <= queue_in;
                default: queue3 <= queue_in;
            endcase
        end
    end

    always @(*) begin
        case (queue_read)
            2'd0:    queue_head = queue0;
            2'd1:    queue_head = queue1;
            2'd2:    queue_head = queue2;
            default: queue_head = queue3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (read_valid2) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            if (read_valid2 && !pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (pop && !read_valid2) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer and output register
    // ------------------------------------------------------------------------

    // The queue sees only the registered skid state. out_ready reaches just
    // the output and skid register enables and the occupancy count.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_data   <= 32'd0;
            skid_valid <= 1'b0;
            skid_data  <= 32'd0;
        end else if (!out_valid || out_ready) begin
            if (skid_valid) begin
                out_valid  <= 1'b1;
                out_data   <= skid_data;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= pop;
                if (pop) begin
                    out_data <= queue_head;
                end
            end
        end else if (pop) begin
            skid_valid <= 1'b1;
            skid_data  <= queue_head;
        end
    end

endmodule
