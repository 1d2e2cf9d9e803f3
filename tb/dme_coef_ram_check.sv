// =============================================================================
// dme_coef_ram_check.sv : coefficient SRAM controls move only at edges
// =============================================================================

// The coefficient SRAMs are clocked by clk_s4, whose edge reaches the macros
// up to 5.1 ns after the clk_smp edge that launched it. Static timing covers
// a control that changes at a clk_smp edge. A change at any other time, such
// as a flop cleared by the asynchronous reset, can reach the macro while a
// clk_s4 edge is still on its way and corrupt a write or a read. Zero-delay
// simulation cannot show that corruption, so the time of the change is judged.
module dme_coef_ram_check (
    input wire       clk_smp,
    input wire       enable0,
    input wire       write0,
    input wire       read0,
    input wire [7:0] address0,
    input wire       enable1,
    input wire       write1,
    input wire       read1,
    input wire [7:0] address1
);

    // Whole picoseconds, since the clk_smp period is not a whole number of ns
    timeunit 1ps;
    timeprecision 1ps;

    bit          clocked  = 1'b0;
    longint      rise_ps  = 0;
    bit          stray    = 1'b0;
    longint      first_ps = 0;
    longint      last_ps  = 0;
    longint      seen_ps  = 0;
    logic [21:0] settled  = 22'd0;
    logic [21:0] changed  = 22'd0;
    logic [21:0] pins;

    assign pins = {enable0, write0, read0, address0, enable1, write1, read1, address1};

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    function automatic string describe(input logic [21:0] value);
        return $sformatf("ram0 en %b we %b re %b addr %02h, ram1 en %b we %b re %b addr %02h",
                         value[21], value[20], value[19], value[18:11],
                         value[10], value[9], value[8], value[7:0]);
    endfunction

    initial dme_top_tb.ram_check_bound = 1'b1;

    always @(posedge clk_smp) begin
        clocked = 1'b1;
        rise_ps = now_ps();
    end

    // Changes before the first clk_smp edge are let pass. No clk_s4 edge can
    // be in flight then, and the pins that no reset reaches settle from their
    // power-up value.
    always @(pins) begin
        if (clocked && now_ps() != rise_ps) begin
            if (!stray) begin
                first_ps = now_ps();
                changed  = pins;
            end
            stray   = 1'b1;
            last_ps = now_ps();
        end
        if (!stray) settled = pins;
    end

    // Judged at the falling edge, so that a change in the time step of a
    // rising edge but ahead of the block above counts as at the edge.
    always @(negedge clk_smp) begin
        if (stray && (first_ps != rise_ps || last_ps != rise_ps)) begin
            seen_ps = (first_ps != rise_ps) ? first_ps : last_ps;
            dme_top_tb.fail($sformatf("coefficient SRAM control changed at %0.3f ns, %0.3f ns from the clk_smp edge at %0.3f ns: %s to %s",
                                      real'(seen_ps) / 1000.0, real'(seen_ps - rise_ps) / 1000.0,
                                      real'(rise_ps) / 1000.0, describe(settled), describe(changed)));
        end
        stray   = 1'b0;
        settled = pins;
    end

endmodule

bind dme_top dme_coef_ram_check u_coef_ram_check (
    .clk_smp  (clk_smp),
    .enable0  (u_coef_ram0.u_sram.A_MEN),
    .write0   (u_coef_ram0.u_sram.A_WEN),
    .read0    (u_coef_ram0.u_sram.A_REN),
    .address0 (u_coef_ram0.u_sram.A_ADDR),
    .enable1  (u_coef_ram1.u_sram.A_MEN),
    .write1   (u_coef_ram1.u_sram.A_WEN),
    .read1    (u_coef_ram1.u_sram.A_REN),
    .address1 (u_coef_ram1.u_sram.A_ADDR)
);
