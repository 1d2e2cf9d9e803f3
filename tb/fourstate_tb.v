// ============================================================================
// fourstate_tb.v : four-state reset simulation of dme_top
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real    SMP_HIGH      = 4.348;
    localparam real    SMP_LOW       = 4.347;
    localparam real    HCLK_HALF     = 5.0;
    localparam real    RESET_LENGTH  = 200.0;
    localparam integer CHECK_CYCLES  = 400;
    localparam integer HCLK_CYCLES   = 300;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg         clk_smp;
    reg         hclk;
    reg         rst_n;
    reg         hresetn;
    reg  [15:0] in0_data;
    reg  [15:0] in1_data;
    reg  [15:0] in2_data;
    reg  [15:0] in3_data;
    reg         in0_valid;
    reg         in1_valid;
    reg         in2_valid;
    reg         in3_valid;
    reg         in_epoch;
    wire [31:0] out_data;
    wire        out_valid;
    reg         out_ready;
    reg         ahb_hsel;
    reg  [11:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [2:0]  ahb_hburst;
    reg  [3:0]  ahb_hprot;
    reg  [31:0] ahb_hwdata;
    reg         ahb_hready;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    reg         test_mode;
    reg         scan_en;
    reg  [9:0]  scan_in;
    wire [9:0]  scan_out;

    dme_top dut (
        .clk_smp       (clk_smp),
        .hclk          (hclk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .in0_data      (in0_data),
        .in1_data      (in1_data),
        .in2_data      (in2_data),
        .in3_data      (in3_data),
        .in0_valid     (in0_valid),
        .in1_valid     (in1_valid),
        .in2_valid     (in2_valid),
        .in3_valid     (in3_valid),
        .in_epoch      (in_epoch),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Uneven halves keep the period at exactly 8.695 ns on the 1 ps grid
    initial begin
        clk_smp = 1'b0;
        forever begin
            #(SMP_LOW);
            clk_smp = 1'b1;
            #(SMP_HIGH);
            clk_smp = 1'b0;
        end
    end

    // Offset by a third of a period so that the two clocks never share an edge
    initial begin
        hclk = 1'b0;
        #3.3;
        forever #(HCLK_HALF) hclk = !hclk;
    end

    // ------------------------------------------------------------------------
    // Idle inputs and reset
    // ------------------------------------------------------------------------

    reg checking;

    initial begin
        checking   = 1'b0;
        rst_n      = 1'b0;
        hresetn    = 1'b0;
        in0_data   = 16'h0000;
        in1_data   = 16'h0000;
        in2_data   = 16'h0000;
        in3_data   = 16'h0000;
        in0_valid  = 1'b0;
        in1_valid  = 1'b0;
        in2_valid  = 1'b0;
        in3_valid  = 1'b0;
        in_epoch   = 1'b0;
        out_ready  = 1'b1;
        ahb_hsel   = 1'b0;
        ahb_haddr  = 12'h000;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize  = 3'b010;
        ahb_hburst = 3'b000;
        ahb_hprot  = 4'b0011;
        ahb_hwdata = 32'h0000_0000;
        ahb_hready = 1'b1;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 10'h000;

        #(RESET_LENGTH);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        checking = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Outputs are sampled at falling edges, away from the rising edges that
    // change them.
    integer smp_cycles;
    integer hclk_cycles;

    initial begin
        smp_cycles  = 0;
        hclk_cycles = 0;
    end

    task fail;
        input [8*16-1:0] name;
        input [31:0]     value;
        begin
            $display("FOURSTATE FAIL %0s = %h at %0.3f ns, clk_smp cycle %0d, hclk cycle %0d after release",
                     name, value, $realtime, smp_cycles, hclk_cycles);
            $finish;
        end
    endtask

    always @(negedge clk_smp) begin
        if (checking) begin
            if (^out_valid === 1'bx)
                fail("out_valid", {31'd0, out_valid});
            if (^out_data === 1'bx)
                fail("out_data", out_data);
            if (^scan_out === 1'bx)
                fail("scan_out", {22'd0, scan_out});
            smp_cycles = smp_cycles + 1;
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            if (^ahb_hreadyout === 1'bx)
                fail("ahb_hreadyout", {31'd0, ahb_hreadyout});
            if (^ahb_hresp === 1'bx)
                fail("ahb_hresp", {31'd0, ahb_hresp});
            if (^ahb_hrdata === 1'bx)
                fail("ahb_hrdata", ahb_hrdata);
            hclk_cycles = hclk_cycles + 1;
        end
    end

    initial begin
        wait (checking);
        wait (smp_cycles >= CHECK_CYCLES && hclk_cycles >= HCLK_CYCLES);
        $display("FOURSTATE PASS %0d clk_smp cycles and %0d hclk cycles checked after reset",
                 smp_cycles, hclk_cycles);
        $finish;
    end

endmodule
