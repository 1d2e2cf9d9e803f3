// ============================================================================
// dme_inport.v : sample input registers and partition feed
// ============================================================================

module dme_inport (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in0_data,
    input  wire [15:0] in1_data,
    input  wire [15:0] in2_data,
    input  wire [15:0] in3_data,
    input  wire [3:0]  in_valid,
    input  wire        in_epoch,
    output reg  [15:0] smp_data0,
    output reg  [15:0] smp_data1,
    output reg  [15:0] smp_data2,
    output reg  [15:0] smp_data3,
    output reg  [3:0]  smp_epoch,
    output reg         smp_open
);

    // ------------------------------------------------------------------------
    // Slot 0 gate
    // ------------------------------------------------------------------------

    // The port registers take valid and epoch from the third edge after the
    // reset release (E0+4), when every divided-clock flop has left reset.
    reg start1;
    reg start2;
    reg port_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start1 <= 1'b0;
            start2 <= 1'b0;
        end else begin
            start1 <= 1'b1;
            start2 <= start1;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [15:0] port_data0;
    reg [15:0] port_data1;
    reg [15:0] port_data2;
    reg [15:0] port_data3;
    reg [3:0]  port_valid;
    reg        port_epoch;

    always @(posedge clk) begin
        port_data0 <= in0_data;
        port_data1 <= in1_data;
        port_data2 <= in2_data;
        port_data3 <= in3_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 4'd0;
            port_epoch <= 1'b0;
            port_open  <= 1'b0;
        end else begin
            port_valid <= in_valid & {4{start2}};
            port_epoch <= in_epoch & start2;
            port_open  <= start2;
        end
    end

    // ------------------------------------------------------------------------
    // Partition feed
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_data0 <= 16'd0;
            smp_data1 <= 16'd0;
            smp_data2 <= 16'd0;
            smp_data3 <= 16'd0;
            smp_epoch <= 4'd0;
            smp_open  <= 1'b0;
        end else begin
            smp_data0 <= port_valid[0] ? port_data0 : 16'd0;
            smp_data1 <= port_valid[1] ? port_data1 : 16'd0;
            smp_data2 <= port_valid[2] ? port_data2 : 16'd0;
            smp_data3 <= port_valid[3] ? port_data3 : 16'd0;
            smp_epoch <= {4{port_epoch}};
            smp_open  <= port_open;
        end
    end

endmodule
