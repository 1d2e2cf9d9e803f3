// ============================================================================
// dme_ant_requant.v : shift and saturate to four bits
// ============================================================================

module dme_ant_requant (
    input  wire [11:0] value,
    input  wire [3:0]  shift,
    output wire [3:0]  level
);

    wire signed [11:0] shifted = $signed(value) >>> shift;

    assign level = (shifted > 12'sd7)  ? 4'd7 :
                   (shifted < -12'sd8) ? 4'd8 :
                                         shifted[3:0];

endmodule
