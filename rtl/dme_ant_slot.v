// ============================================================================
// dme_ant_slot.v : epoch start, tick capture and delay slew
// ============================================================================

module dme_ant_slot (
    input  wire        clk_smp,
    input  wire        clk_s4,
    input  wire        rst_n,
    input  wire        smp_epoch,
    input  wire        armed,
    input  wire [10:0] rec_dly,
    input  wire [9:0]  rec_mu,
    input  wire        rec_reload,
    input  wire        rec_idle,
    output reg         start,
    output reg  [10:0] dly,
    output reg  [9:0]  mu,
    output reg         reload,
    output reg         idle,
    output reg         step_group
);

    reg        epoch_q;
    reg [1:0]  tick_phase;
    reg [10:0] tick_dly;
    reg [9:0]  tick_mu;
    reg        tick_reload;
    reg        tick_idle;
    reg        step;
    reg [1:0]  group_phase;
    reg        step_acc;

    reg        s4_toggle;
    reg        s4_seen;
    reg        s4_seen_q;
    reg [1:0]  s4_count;
    reg        start_hold;

    wire        s4_next    = (s4_count == 2'd3);
    wire        start_want = (epoch_q | start_hold) & armed & ~start;
    wire        accept   = epoch_q & armed & ~start;
    wire        capture  = (tick_phase == 2'd0);
    wire        dly_up   = (tick_dly > dly);
    wire        dly_down = (tick_dly < dly);
    wire [10:0] dly_next = dly_up ? dly + 11'd1 : (dly_down ? dly - 11'd1 : dly);

    // clk_s4 phase
    // A clk_s4 toggle seen on clk_smp marks the clk_s4 edges, so that s4_next
    // is high in the cycle before each of them.
    always @(posedge clk_s4 or negedge rst_n) begin
        if (!rst_n) begin
            s4_toggle <= 1'b0;
        end else begin
            s4_toggle <= ~s4_toggle;
        end
    end

    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            s4_seen   <= 1'b0;
            s4_seen_q <= 1'b0;
            s4_count  <= 2'd0;
        end else begin
            s4_seen   <= s4_toggle;
            s4_seen_q <= s4_seen;
            s4_count  <= (s4_seen ^ s4_seen_q) ? 2'd2 : s4_count + 2'd1;
        end
    end

    // Epoch and start level
    // start never changes at a clk_s4 edge: a start due there waits one cycle.
    // The model's flops then see it at the same edge in silicon and in a
    // zero-delay simulation, 2 to 5 cycles after the epoch register, and
    // start falls once armed has dropped.
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            epoch_q    <= 1'b0;
            start      <= 1'b0;
            start_hold <= 1'b0;
        end else begin
            epoch_q    <= smp_epoch;
            start      <= start ? armed : (start_want & ~s4_next);
            start_hold <= start_want & s4_next;
        end
    end

    // Tick record capture
    // Capture lands 6 cycles after the epoch register and every 4 cycles after,
    // so tick k reaches the slots e+4k to e+4k+3 at the next stage.
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            tick_phase  <= 2'd0;
            tick_dly    <= 11'd0;
            tick_mu     <= 10'd0;
            tick_reload <= 1'b0;
            tick_idle   <= 1'b1;
        end else begin
            tick_phase <= accept ? 2'd0 : tick_phase + 2'd1;
            if (capture) begin
                tick_dly    <= rec_dly;
                tick_mu     <= rec_mu;
                tick_reload <= rec_reload;
                tick_idle   <= rec_idle;
            end else begin
                tick_reload <= 1'b0;
            end
        end
    end

    // Slot record and delay slew
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            dly    <= 11'd0;
            mu     <= 10'd0;
            reload <= 1'b0;
            idle   <= 1'b1;
            step   <= 1'b0;
        end else begin
            dly    <= dly_next;
            mu     <= tick_mu;
            reload <= tick_reload;
            idle   <= tick_idle;
            step   <= (dly_next != tick_dly);
        end
    end

    // Step flags in groups of four slots
    // Each group value holds for exactly four cycles, so the clk_s4 side
    // samples it exactly once.
    always @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            group_phase <= 2'd0;
            step_acc    <= 1'b0;
            step_group  <= 1'b0;
        end else begin
            group_phase <= group_phase + 2'd1;
            if (group_phase == 2'd3) begin
                step_group <= step_acc | step;
                step_acc   <= 1'b0;
            end else begin
                step_acc <= step_acc | step;
            end
        end
    end

endmodule
