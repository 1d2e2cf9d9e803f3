// ============================================================================
// dme_rst_sync.v : reset synchronizer with test bypass
// ============================================================================

module dme_rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift must never run through the synchronizer, because a 0 shifted
    // into it would clear the chain being shifted.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

    // the last stage without the test bypass, for logic that must see the
    // synchronized reset in the clock domain
    assign rst_sync_n = stage2;

endmodule
