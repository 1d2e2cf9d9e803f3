// ============================================================================
// dme_sync2.v : two-flop level synchronizer
// ============================================================================

module dme_sync2 #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    // clear is synchronous and returns both stages to the reset value
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else if (clear) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
