// =============================================================================
// dme_top_tb.sv : Dornie-DME self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module dme_top_tb;

    // =========================================================================
    // Register map
    // =========================================================================

    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CTRL      = 12'h004;
    localparam logic [11:0] ADDR_STATUS    = 12'h008;
    localparam logic [11:0] ADDR_FLAGS     = 12'h00C;
    localparam logic [11:0] ADDR_LOSS      = 12'h010;
    localparam logic [11:0] ADDR_SEG_LEN   = 12'h014;
    localparam logic [11:0] ADDR_N_INT     = 12'h018;
    localparam logic [11:0] ADDR_SKY_RATIO = 12'h01C;
    localparam logic [11:0] ADDR_SHIFTS    = 12'h020;
    localparam logic [11:0] ADDR_WEIGHT0   = 12'h030;
    localparam logic [11:0] ADDR_DCORR0    = 12'h040;
    localparam logic [11:0] ADDR_PCORR0    = 12'h050;
    localparam logic [11:0] ADDR_DUMP      = 12'h100;
    localparam logic [11:0] ADDR_COEF      = 12'h800;

    localparam logic [31:0] ID_VALUE       = 32'h444D4501;
    localparam logic [31:0] SHIFTS_RESET   = 32'h08040A08;

    localparam logic [31:0] CTRL_ARM       = 32'h0000_0001;
    localparam logic [31:0] CTRL_STOP      = 32'h0000_0002;
    localparam logic [31:0] CTRL_LOOP_EN   = 32'h0000_0004;
    localparam logic [31:0] CTRL_SWAP_REQ  = 32'h0000_0008;
    localparam logic [31:0] CTRL_COEF_BANK = 32'h0000_0100;

    localparam logic [31:0] STATUS_ARMED   = 32'h0000_0001;
    localparam logic [31:0] STATUS_RUNNING = 32'h0000_0002;
    localparam logic [31:0] STATUS_BANK    = 32'h0000_0004;
    localparam logic [31:0] STATUS_SWAP    = 32'h0000_0008;

    localparam logic [31:0] FLAG_OVERFLOW  = 32'h0000_0001;
    localparam logic [31:0] FLAG_REJECT    = 32'h0000_0004;

    // =========================================================================
    // Bench limits
    // =========================================================================

    localparam longint RESET_MIN_PS    = 140000;
    localparam longint HCLK_HALF_PS    = 5000;
    localparam int     FIFO_DEPTH      = 1024;
    localparam int     MAX_SLOTS       = 32768;
    localparam int     MAX_LIST        = 4096;
    localparam int     TICKETS         = 256;
    localparam int     AHB_HANG_CYCLES = 4000;
    localparam int     WATCHDOG_CYCLES = 60000;
    localparam int     MAX_REPORTS     = 12;
    localparam longint NO_SLOT         = 64'h7FFF_FFFF_FFFF_FFFF;

    // An access that completes within this time after rst_n is asserted may
    // still end OKAY, because the assertion reaches the AHB side through a
    // two-flop synchronizer on hclk.
    localparam real    RST_SYNC_NS     = 40.0;

    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_ABORT = 2;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    // =========================================================================
    // Ports
    // =========================================================================

    logic        clk_smp       = 1'b0;
    logic        hclk          = 1'b0;
    wire         bus_clk;
    logic        rst_n         = 1'b1;
    logic        hresetn       = 1'b1;

    logic [15:0] in0_data      = 16'd0;
    logic [15:0] in1_data      = 16'd0;
    logic [15:0] in2_data      = 16'd0;
    logic [15:0] in3_data      = 16'd0;
    logic        in0_valid     = 1'b0;
    logic        in1_valid     = 1'b0;
    logic        in2_valid     = 1'b0;
    logic        in3_valid     = 1'b0;
    logic        in_epoch      = 1'b0;

    wire  [31:0] out_data;
    wire         out_valid;
    logic        out_ready     = 1'b1;

    logic        ahb_hsel      = 1'b0;
    logic [11:0] ahb_haddr     = 12'd0;
    logic [1:0]  ahb_htrans    = 2'd0;
    logic        ahb_hwrite    = 1'b0;
    logic [2:0]  ahb_hsize     = 3'd2;
    logic [2:0]  ahb_hburst    = 3'd0;
    logic [3:0]  ahb_hprot     = 4'd3;
    logic [31:0] ahb_hwdata    = 32'd0;
    wire         ahb_hready;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [9:0]  scan_in       = 10'd0;
    wire  [9:0]  scan_out;

    dme_top dut (
        .clk_smp       (clk_smp),
        .hclk          (hclk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .in0_data      (in0_data),
        .in0_valid     (in0_valid),
        .in1_data      (in1_data),
        .in1_valid     (in1_valid),
        .in2_data      (in2_data),
        .in2_valid     (in2_valid),
        .in3_data      (in3_data),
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

    // =========================================================================
    // Run state
    // =========================================================================

    string  test_name     = "";
    int     seed          = 0;
    real    period_ns     = 8.695;
    longint smp_high_ps   = 4347;
    longint smp_low_ps    = 4348;
    longint hclk_phase_ps = 0;
    bit     clocks_on     = 1'b0;
    bit     checks_on     = 1'b0;
    int     error_count   = 0;
    int     reported      = 0;
    bit [31:0] rng_state  = 32'h1;

    longint smp_edges     = 0;
    longint smp_cycles    = 0;
    longint smp_rise_ps   = 0;
    longint bus_cycles    = 0;
    longint bus_rise_ps   = 0;

    // sample-domain reset bookkeeping
    longint release_edge  = 0;
    real    release_ns    = 0.0;
    bit     ready_pending = 1'b0;
    real    rst_assert_ns = -1.0e9;
    int     run_generation = 0;

    int     watchdog_cycles = WATCHDOG_CYCLES;
    bit     ram_check_bound = 1'b0;
    bit     store_check_bound = 1'b0;

    // Read through a variable: Verilator 5.046 takes $realtime inside the
    // cast as whole nanoseconds.
    function automatic longint now_ps();
        realtime now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    function automatic bit [31:0] rand32();
        bit [31:0] x;
        x = rng_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rng_state = x;
        return x;
    endfunction

    function automatic int rand_range(input int low, input int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic void fail(input string message);
        error_count = error_count + 1;
        if (reported < MAX_REPORTS) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
            reported = reported + 1;
        end
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
        end
        $finish;
    endtask

    function automatic void fatal(input string message);
        $display("ERROR %0.3f ns: %s", $realtime, message);
        $display("BENCH FAIL: test=%s stopped", test_name);
        $finish;
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================

    initial begin : clk_smp_source
        wait (clocks_on);
        forever begin
            #(smp_low_ps * 1ps);
            clk_smp = 1'b1;
            smp_edges = smp_edges + 1;
            smp_rise_ps = now_ps();
            #(smp_high_ps * 1ps);
            clk_smp = 1'b0;
        end
    end

    // hclk starts at a seed-dependent phase, so the two clocks meet at a
    // different offset in every run. It stays low in test mode, where the
    // design must not use it.
    initial begin : hclk_source
        wait (clocks_on);
        wait (!test_mode);
        #(hclk_phase_ps * 1ps);
        forever begin
            hclk = 1'b1;
            #(HCLK_HALF_PS * 1ps);
            hclk = 1'b0;
            #(HCLK_HALF_PS * 1ps);
        end
    end

    // The bus master follows clk_smp in test mode, as every clock root does
    assign bus_clk = test_mode ? clk_smp : hclk;

    always @(posedge bus_clk) begin
        bus_rise_ps = now_ps();
    end

    // Address phase of the next transfer, for runs that time an event
    // against it: its hclk edge, the clk_smp edges up to it and the last one.
    bit     phase_watch   = 1'b0;
    bit     phase_seen    = 1'b0;
    longint phase_ps      = 0;
    longint phase_edges   = 0;
    longint phase_rise_ps = 0;

    always @(posedge bus_clk) begin
        if (phase_watch && ahb_hsel && ahb_htrans[1] && ahb_hready) begin
            phase_watch   = 1'b0;
            phase_seen    = 1'b1;
            phase_ps      = now_ps();
            phase_edges   = smp_edges;
            phase_rise_ps = smp_rise_ps;
            if (epoch_offset > 0) epoch_edge = smp_edges + longint'(epoch_offset);
        end
    end

    initial begin : watchdog
        wait (clocks_on);
        while (smp_cycles < watchdog_cycles) begin
            @(negedge clk_smp);
        end
        fatal($sformatf("watchdog: no verdict after %0d clk_smp cycles", watchdog_cycles));
    end

    // =========================================================================
    // Test cases
    // =========================================================================

    string       case_name     = "";
    int          case_slots    = 0;
    int          case_epoch    = -1;
    int          cfg_count     = 0;
    int          act_count     = 0;
    int          rd_count      = 0;
    logic [31:0] case_len_mem  [0:0];
    logic [71:0] case_in       [0:MAX_SLOTS-1];
    logic [31:0] case_exp      [0:MAX_SLOTS-1];
    logic [43:0] case_cfg      [0:MAX_LIST-1];
    logic [67:0] case_act      [0:MAX_LIST-1];
    logic [99:0] case_rd       [0:MAX_LIST-1];

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string stem;
        stem = {"tests/cases/", name};
        foreach (case_cfg[i]) case_cfg[i] = {44{1'b1}};
        foreach (case_act[i]) case_act[i] = {68{1'b1}};
        foreach (case_rd[i])  case_rd[i]  = {100{1'b1}};
        foreach (case_len_mem[i]) case_len_mem[i] = 32'd0;

        if (!file_exists({stem, ".len.hex"}) || !file_exists({stem, ".cfg.hex"}) ||
            !file_exists({stem, ".in.hex"})  || !file_exists({stem, ".exp.hex"}) ||
            !file_exists({stem, ".act.hex"}) || !file_exists({stem, ".rd.hex"})) begin
            fatal($sformatf("case %s: missing files under tests/cases", name));
        end

        $readmemh({stem, ".len.hex"}, case_len_mem);
        case_slots = int'(case_len_mem[0]);
        if (case_slots <= 0 || case_slots > MAX_SLOTS) begin
            fatal($sformatf("case %s: bad slot count %0d", name, case_slots));
        end
        $readmemh({stem, ".in.hex"},  case_in,  0, case_slots - 1);
        $readmemh({stem, ".exp.hex"}, case_exp, 0, case_slots - 1);
        $readmemh({stem, ".cfg.hex"}, case_cfg);
        $readmemh({stem, ".act.hex"}, case_act);
        $readmemh({stem, ".rd.hex"},  case_rd);

        // list lengths up to the terminators
        cfg_count = 0;
        while (cfg_count < MAX_LIST && case_cfg[cfg_count][43:32] != 12'hFFF) cfg_count++;
        act_count = 0;
        while (act_count < MAX_LIST && case_act[act_count][67:44] != 24'hFFFFFF) act_count++;
        rd_count = 0;
        while (rd_count < MAX_LIST && case_rd[rd_count][99:76] != 24'hFFFFFF) rd_count++;
        if (cfg_count == 0 || cfg_count == MAX_LIST || act_count == MAX_LIST || rd_count == MAX_LIST) begin
            fatal($sformatf("case %s: list without terminator", name));
        end
        if (case_cfg[cfg_count-1][43:32] != ADDR_CTRL || case_cfg[cfg_count-1][0] != 1'b1) begin
            fatal($sformatf("case %s: last configuration write is not CTRL.ARM", name));
        end

        case_epoch = -1;
        for (int i = 0; i < case_slots && case_epoch < 0; i++) begin
            if (case_in[i][68]) case_epoch = i;
        end
        case_name = name;
        $display("case %s: %0d slots, %0d writes, %0d host writes, %0d checks, epoch at slot %0d",
                 name, case_slots, cfg_count, act_count, rd_count, case_epoch);
    endtask

    // =========================================================================
    // Sample ports and output checker
    // =========================================================================

    // stimulus
    bit     epoch_junk    = 1'b0;
    bit     stim_request  = 1'b0;
    int     stim_phase    = -1;
    bit     stim_active   = 1'b0;
    bit     stim_started  = 1'b0;
    longint stim_start    = 0;
    int     stim_index    = 0;
    longint drive_slot    = -1000;

    // epoch strobe placed against a bus transfer
    longint epoch_edge    = -1;
    int     epoch_offset  = -1;

    // output side
    int     ready_mode    = READY_HIGH;
    int     ready_percent = 50;
    longint xfer_count    = 0;
    bit     outputs_done  = 1'b0;
    bit     prev_valid    = 1'b0;
    bit     prev_ready    = 1'b0;
    logic [31:0] prev_data = 32'd0;
    int     mismatches    = 0;
    int     first_bad     = -1;
    longint compare_from  = -1;
    longint compare_to    = NO_SLOT;

    // output FIFO run
    bit     gap_armed     = 1'b0;
    bit     gap_known     = 1'b0;
    longint gap_start     = 0;
    longint gap_length    = 0;
    bit     low_counting  = 1'b0;
    longint low_cycles    = 0;

    // throughput window
    bit     figure_armed  = 1'b0;
    bit     figure_done   = 1'b0;
    int     figure_left   = 0;
    int     figure_count  = 0;
    longint first_out_edge = -1;

    task automatic drive_junk(input bit with_valid);
        {in0_data, in1_data} = rand32();
        {in2_data, in3_data} = rand32();
        if (with_valid) begin
            {in3_valid, in2_valid, in1_valid, in0_valid, in_epoch} = 5'b11111;
        end else begin
            {in3_valid, in2_valid, in1_valid, in0_valid} = 4'd0;
            in_epoch = 1'b0;
        end
    endtask

    task automatic drive_slot_word(input logic [71:0] word);
        in_epoch  = word[68];
        in3_valid = word[67];
        in2_valid = word[66];
        in1_valid = word[65];
        in0_valid = word[64];
        in3_data  = word[63:48];
        in2_data  = word[47:32];
        in1_data  = word[31:16];
        in0_data  = word[15:0];
    endtask

    task automatic clear_stream_state();
        stim_request = 1'b0;
        stim_active  = 1'b0;
        stim_started = 1'b0;
        stim_index   = 0;
        xfer_count   = 0;
        outputs_done = 1'b0;
        prev_valid   = 1'b0;
        gap_armed    = 1'b0;
        gap_known    = 1'b0;
        first_out_edge = -1;
    endtask

    // Inputs change on the falling edge, so the rising edge that samples them
    // is never in a race with the bench.
    task automatic drive_inputs();
        bit start_now;
        smp_cycles = smp_cycles + 1;
        if (!rst_n) begin
            drive_slot = -1000;
            clear_stream_state();
            drive_junk(1'b1);
            return;
        end

        drive_slot = smp_edges - release_edge - 4;

        // With the clocks bypassed no slot timing is defined, so no sample is
        // valid and every output must be zero.
        if (test_mode) begin
            drive_junk(1'b0);
            return;
        end

        if (drive_slot < 0) begin
            // edges E0 to E0+3 must be ignored by the design
            drive_junk(1'b1);
            return;
        end

        start_now = 1'b0;
        if (!stim_active && stim_request) begin
            if (stim_phase < 0 || case_epoch < 0) begin
                start_now = 1'b1;
            end else if (((drive_slot + longint'(case_epoch)) % 4) == longint'(stim_phase)) begin
                start_now = 1'b1;
            end
        end
        if (start_now) begin
            stim_request = 1'b0;
            stim_active  = 1'b1;
            stim_started = 1'b1;
            stim_start   = drive_slot;
            stim_index   = 0;
        end

        if (stim_active && stim_index < case_slots) begin
            drive_slot_word(case_in[stim_index]);
            stim_index = stim_index + 1;
        end else begin
            drive_junk(1'b0);
            if (stim_active) begin
                stim_index = stim_index + 1;
            end else if (epoch_junk) begin
                in_epoch = rand32()[0];
            end else if (smp_edges + 1 == epoch_edge) begin
                in_epoch = 1'b1;
            end
        end
    endtask

    task automatic drive_ready();
        case (ready_mode)
            READY_LOW:    out_ready = 1'b0;
            READY_RANDOM: out_ready = (rand32() % 100) < ready_percent;
            default:      out_ready = 1'b1;
        endcase
    endtask

    task automatic take_transfer(input logic [31:0] data);
        longint transfer;
        longint slot;
        longint index;
        logic [31:0] expected;
        bit checked;

        transfer = xfer_count;
        xfer_count = xfer_count + 1;
        if (first_out_edge < 0) first_out_edge = smp_edges;

        slot = transfer;
        if (gap_armed && transfer >= gap_start) begin
            if (!gap_known) begin
                fail($sformatf("transfer %0d passed the stored run before LOSS was read", transfer));
            end
            slot = transfer + gap_length;
        end
        if (slot >= drive_slot) begin
            fail($sformatf("transfer of slot %0d before slot %0d was presented", slot, drive_slot));
            return;
        end

        checked = 1'b1;
        index = -1;
        expected = 32'd0;
        if (stim_started && slot >= stim_start) begin
            index = slot - stim_start;
            if (index < case_slots) begin
                expected = case_exp[index];
                if (index == case_slots - 1) outputs_done = 1'b1;
            end else begin
                checked = 1'b0;
            end
        end

        if (slot < compare_from || slot >= compare_to) checked = 1'b0;

        if (checked && data !== expected) begin
            mismatches = mismatches + 1;
            if (first_bad < 0) first_bad = int'(index);
            if (index < 0) begin
                fail($sformatf("preamble slot %0d: out_data %08h, expected 0", slot, data));
            end else begin
                fail($sformatf("case %s slot %0d: out_data %08h, expected %08h",
                               case_name, index, data, expected));
            end
        end
    endtask

    task automatic check_outputs();
        if (!checks_on) return;

        if ($isunknown({out_valid, out_data})) begin
            fail("output port unknown after reset");
        end

        if (!rst_n || drive_slot == -1000) begin
            if (out_valid !== 1'b0) fail("out_valid high while rst_n is asserted");
            prev_valid = 1'b0;
            return;
        end

        if (prev_valid && !prev_ready) begin
            if (!out_valid) begin
                fail("out_valid dropped before the sample was taken");
            end else if (out_data !== prev_data) begin
                fail($sformatf("out_data changed from %08h to %08h before it was taken", prev_data, out_data));
            end
        end
        prev_valid = out_valid;
        prev_ready = out_ready;
        prev_data  = out_data;

        if (low_counting && !out_ready) low_cycles = low_cycles + 1;

        if (out_valid && out_ready) take_transfer(out_data);

        if (figure_armed && !figure_done) begin
            if (out_valid && out_ready) figure_count = figure_count + 1;
            figure_left = figure_left - 1;
            if (figure_left == 0) figure_done = 1'b1;
        end
    endtask

    initial begin : sample_port
        wait (clocks_on);
        forever begin
            @(negedge clk_smp);
            drive_inputs();
            drive_ready();
            #(1ns);
            check_outputs();
        end
    end

    // =========================================================================
    // AHB-Lite master and interconnect
    // =========================================================================

    logic        tk_dut      [TICKETS];
    logic [1:0]  tk_trans    [TICKETS];
    logic [11:0] tk_addr     [TICKETS];
    logic        tk_write    [TICKETS];
    logic [2:0]  tk_size     [TICKETS];
    logic [2:0]  tk_burst    [TICKETS];
    logic [31:0] tk_wdata    [TICKETS];
    int          tk_waits    [TICKETS];
    bit          tk_done     [TICKETS];
    bit          tk_accepted [TICKETS];
    int          tk_resp     [TICKETS];
    logic [31:0] tk_rdata    [TICKETS];
    longint      tk_accept_cycle [TICKETS];
    longint      tk_end_cycle    [TICKETS];
    real         tk_end_ns   [TICKETS];

    int     queue_head     = 0;
    int     queue_tail     = 0;
    bit     addr_valid     = 1'b0;
    int     addr_ticket    = 0;
    bit     data_valid     = 1'b0;
    int     data_ticket    = 0;
    bit     data_dut       = 1'b0;
    bit     data_other     = 1'b0;
    int     other_left     = 0;
    bit     advance        = 1'b1;
    bit     error_first    = 1'b0;
    int     data_waits     = 0;
    int     captured_resp  = 0;
    logic [31:0] captured_rdata = 32'd0;
    bit     hresetn_release = 1'b0;
    real    ahb_release_ns  = 0.0;
    real    ahb_release_at  = 1.0e30;
    bit     master_in_reset = 1'b0;
    bit     resets_expected = 1'b0;
    bit     host_hold       = 1'b0;
    bit     loss_expected   = 1'b0;

    // Another slave's data phase holds hready low for its wait states.
    assign ahb_hready = data_dut ? ahb_hreadyout : (data_other ? (other_left == 0) : 1'b1);

    function automatic int slot_of(input int ticket);
        return ticket % TICKETS;
    endfunction

    function automatic int ahb_issue(input bit dut_target, input logic [1:0] trans,
                                     input logic [11:0] addr, input bit write,
                                     input logic [2:0] size, input logic [31:0] wdata,
                                     input int waits, input logic [2:0] burst);
        int ticket;
        int index;
        ticket = queue_tail;
        queue_tail = queue_tail + 1;
        index = slot_of(ticket);
        tk_dut[index]      = dut_target;
        tk_trans[index]    = trans;
        tk_addr[index]     = addr;
        tk_write[index]    = write;
        tk_size[index]     = size;
        tk_burst[index]    = burst;
        tk_wdata[index]    = wdata;
        tk_waits[index]    = waits;
        tk_done[index]     = 1'b0;
        tk_accepted[index] = 1'b0;
        tk_resp[index]     = RESP_ABORT;
        tk_rdata[index]    = 32'd0;
        tk_accept_cycle[index] = -1;
        tk_end_cycle[index]    = -1;
        tk_end_ns[index]       = 0.0;
        return ticket;
    endfunction

    function automatic int issue_read(input logic [11:0] addr);
        return ahb_issue(1'b1, 2'b10, addr, 1'b0, 3'd2, 32'd0, 0, 3'd0);
    endfunction

    function automatic int issue_write(input logic [11:0] addr, input logic [31:0] data);
        return ahb_issue(1'b1, 2'b10, addr, 1'b1, 3'd2, data, 0, 3'd0);
    endfunction

    function automatic int issue_other(input int waits);
        return ahb_issue(1'b0, 2'b10, 12'(rand32()), rand32()[0], 3'd2, rand32(), waits, 3'd0);
    endfunction

    task automatic complete_ticket(input int ticket, input int resp, input logic [31:0] rdata);
        int index;
        index = slot_of(ticket);
        tk_resp[index]      = resp;
        tk_rdata[index]     = rdata;
        tk_end_cycle[index] = bus_cycles;
        tk_end_ns[index]    = real'(bus_rise_ps) / 1000.0;
        tk_done[index]      = 1'b1;
    endtask

    task automatic drive_bus_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 12'(rand32());
        ahb_hwrite = rand32()[0];
        ahb_hsize  = 3'd2;
        ahb_hburst = 3'd0;
    endtask

    task automatic drive_address(input int ticket);
        int index;
        index = slot_of(ticket);
        ahb_hsel   = tk_dut[index];
        ahb_htrans = tk_trans[index];
        ahb_haddr  = tk_addr[index];
        ahb_hwrite = tk_write[index];
        ahb_hsize  = tk_size[index];
        ahb_hburst = tk_burst[index];
        ahb_hprot  = 4'(rand32());
    endtask

    // Bus signals change on the falling edge of the bus clock and are read
    // 1 ns later.
    task automatic ahb_drive();
        int index;
        bus_cycles = bus_cycles + 1;

        if (hresetn_release || (!hresetn && $realtime >= ahb_release_at)) begin
            hresetn = 1'b1;
            hresetn_release = 1'b0;
            ahb_release_at = 1.0e30;
            ahb_release_ns = $realtime;
            advance = 1'b0;
        end
        if (hresetn) master_in_reset = 1'b0;

        if (!hresetn) begin
            // a master in reset forgets what it had queued before the reset
            if (!master_in_reset) begin
                while (queue_head != queue_tail) begin
                    complete_ticket(queue_head, RESP_ABORT, 32'd0);
                    queue_head = queue_head + 1;
                end
            end
            master_in_reset = 1'b1;
            if (addr_valid) complete_ticket(addr_ticket, RESP_ABORT, 32'd0);
            if (data_valid) complete_ticket(data_ticket, RESP_ABORT, 32'd0);
            addr_valid  = 1'b0;
            data_valid  = 1'b0;
            data_dut    = 1'b0;
            data_other  = 1'b0;
            advance     = 1'b0;
            error_first = 1'b0;
            drive_bus_idle();
            return;
        end

        if (advance) begin
            if (data_valid) complete_ticket(data_ticket, captured_resp, captured_rdata);
            data_valid  = addr_valid;
            data_ticket = addr_ticket;
            addr_valid  = 1'b0;
            error_first = 1'b0;
            data_waits  = 0;
            data_dut    = 1'b0;
            data_other  = 1'b0;
            ahb_hwdata  = rand32();
            if (data_valid) begin
                index = slot_of(data_ticket);
                tk_accepted[index] = 1'b1;
                tk_accept_cycle[index] = bus_cycles;
                data_dut   = tk_dut[index];
                data_other = !tk_dut[index];
                other_left = tk_waits[index];
                if (tk_write[index]) ahb_hwdata = tk_wdata[index];
            end
        end else if (data_other && other_left > 0) begin
            other_left = other_left - 1;
        end

        // a new address phase may also appear while hready is low
        if (!addr_valid && queue_head != queue_tail) begin
            addr_ticket = queue_head;
            queue_head  = queue_head + 1;
            addr_valid  = 1'b1;
            drive_address(addr_ticket);
        end
        if (!addr_valid) drive_bus_idle();
    endtask

    task automatic ahb_sample();
        int index;
        if (checks_on && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
            fail("AHB output unknown after reset");
        end

        if (!hresetn) begin
            if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                fail("hreadyout must be 1 and hresp OKAY while hresetn is asserted");
            end
            advance = 1'b0;
            return;
        end

        if (data_valid && data_dut) begin
            index = slot_of(data_ticket);
            advance = ahb_hreadyout;
            captured_resp  = ahb_hresp ? RESP_ERROR : RESP_OKAY;
            captured_rdata = ahb_hrdata;
            if (error_first) begin
                if (!(ahb_hresp && ahb_hreadyout)) begin
                    fail($sformatf("ERROR response to %03h is not two cycles long", tk_addr[index]));
                end
            end else if (ahb_hresp && ahb_hreadyout) begin
                fail($sformatf("single-cycle ERROR response to %03h", tk_addr[index]));
            end
            if (tk_trans[index] == 2'b00 && (!ahb_hreadyout || ahb_hresp)) begin
                fail("IDLE transfer not answered with a zero-wait OKAY");
            end
            if (checks_on && tk_trans[index][1] && ahb_hreadyout && (tk_write[index] || ahb_hresp) &&
                ahb_hrdata !== 32'd0) begin
                fail($sformatf("hrdata %08h in the last cycle of a %s to %03h, expected 0", ahb_hrdata,
                               ahb_hresp ? "ERROR" : "write", tk_addr[index]));
            end
            error_first = ahb_hresp && !ahb_hreadyout;
            data_waits = data_waits + 1;
            if (data_waits > AHB_HANG_CYCLES) begin
                fatal($sformatf("AHB access to %03h hangs (%0d wait states)", tk_addr[index], data_waits));
            end
        end else if (data_valid) begin
            advance = (other_left == 0);
        end else begin
            advance = 1'b1;
        end
    endtask

    initial begin : ahb_master
        wait (clocks_on);
        forever begin
            @(negedge bus_clk);
            ahb_drive();
            #(1ns);
            ahb_sample();
        end
    end

    task automatic ahb_wait(input int ticket);
        int index;
        longint limit;
        index = slot_of(ticket);
        limit = bus_cycles + AHB_HANG_CYCLES + 200;
        while (!tk_done[index]) begin
            @(negedge bus_clk);
            if (bus_cycles > limit) fatal($sformatf("AHB access to %03h never completed", tk_addr[index]));
        end
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
        int ticket;
        ticket = issue_read(addr);
        ahb_wait(ticket);
        data = tk_rdata[slot_of(ticket)];
        resp = tk_resp[slot_of(ticket)];
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
        int ticket;
        ticket = issue_write(addr, data);
        ahb_wait(ticket);
        resp = tk_resp[slot_of(ticket)];
    endtask

    task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
        int resp;
        ahb_write(addr, data, resp);
        if (resp != RESP_OKAY) fail($sformatf("write %03h = %08h: response %0d", addr, data, resp));
    endtask

    task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
        int resp;
        ahb_read(addr, data, resp);
        if (resp != RESP_OKAY) fail($sformatf("read %03h: response %0d", addr, resp));
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        read_ok(addr, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
        end
    endtask

    task automatic expect_error(input int ticket, input string what);
        ahb_wait(ticket);
        if (tk_resp[slot_of(ticket)] != RESP_ERROR) begin
            fail($sformatf("%s: response %0d, expected ERROR", what, tk_resp[slot_of(ticket)]));
        end
    endtask

    task automatic wait_bus_idle();
        while (queue_head != queue_tail || addr_valid || data_valid) @(negedge bus_clk);
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // Release away from a clk_smp rising edge, so that edge E0 is known.
    task automatic release_smp();
        longint phase;
        longint period_ps;
        period_ps = smp_high_ps + smp_low_ps;
        forever begin
            phase = now_ps() - smp_rise_ps;
            if (phase >= 300 && phase <= period_ps - 300) break;
            #(100ps);
        end
        rst_n = 1'b1;
        release_edge = smp_edges;
        release_ns = $realtime;
        ready_pending = 1'b1;
    endtask

    task automatic assert_smp();
        rst_n = 1'b0;
        rst_assert_ns = $realtime;
        run_generation = run_generation + 1;
    endtask

    // hresetn rises on a falling hclk edge. A transfer queued before the
    // release is sampled at the first rising edge after it, which the AHB side
    // still ignores.
    task automatic release_ahb();
        #(200ps);
        hresetn_release = 1'b1;
        while (!hresetn) @(negedge bus_clk);
    endtask

    // Returns just after the falling edge that puts a newly queued transfer on
    // the bus for the third rising edge after hresetn rises, the first at
    // which a transfer may start.
    task automatic wait_ahb_start();
        real target;
        target = ahb_release_ns + 2.0 * real'(HCLK_HALF_PS) / 1000.0 + 0.2;
        if ($realtime < target) #((target - $realtime) * 1ns);
    endtask

    // The simulator starts every flop at a fixed value, and an asynchronous
    // reset behind a synchronizer acts only on an edge of the synchronizer
    // output. Both resets are asserted once before the clocks start, which
    // resets whatever starts released, then released for a few cycles and
    // asserted again, which resets whatever starts in reset. Started at all
    // ones and clocked while released, the partitions' SRAM ports would read
    // and write one address at once and trip their assertion.
    task automatic power_on();
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(10ns);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        clocks_on = 1'b1;
        #(60ns);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        rst_assert_ns = $realtime;
        #(50ns);
        checks_on = 1'b1;
        #(150ns);
        release_smp();
        release_ahb();
        repeat (4) @(negedge bus_clk);
    endtask

    task automatic reset_both();
        assert_smp();
        hresetn = 1'b0;
        #(RESET_MIN_PS * 1ps);
        release_smp();
        release_ahb();
    endtask

    task automatic reset_smp();
        assert_smp();
        #(RESET_MIN_PS * 1ps);
        release_smp();
    endtask

    // Polls a sample-domain register with back-to-back reads until one ends
    // OKAY, and checks that the domain became ready within the
    // specification's 10 clk_s4 periods after E0 (plus one handshake).
    task automatic wait_sample_ready();
        int first;
        int second;
        int tries;
        real bound_ns;
        tries = 0;
        first = issue_read(ADDR_STATUS);
        forever begin
            second = issue_read(ADDR_STATUS);
            ahb_wait(first);
            if (tk_resp[slot_of(first)] == RESP_OKAY) break;
            if (tk_resp[slot_of(first)] == RESP_ABORT) fatal("ready poll aborted");
            tries = tries + 1;
            if (tries > 2000) fatal("sample domain never became ready");
            first = second;
        end
        ahb_wait(second);
        if (tk_resp[slot_of(second)] != RESP_OKAY) fail("sample domain ready flag dropped again");
        bound_ns = release_ns + period_ns * 60.0 + 80.0;
        if (ready_pending) begin
            $display("sample domain ready %0.1f ns after rst_n release", tk_end_ns[slot_of(first)] - release_ns);
        end
        if (ready_pending && tk_end_ns[slot_of(first)] > bound_ns) begin
            fail($sformatf("sample domain ready %0.1f ns after rst_n release",
                           tk_end_ns[slot_of(first)] - release_ns));
        end
        ready_pending = 1'b0;
    endtask

    // =========================================================================
    // Model case runs
    // =========================================================================

    // Neither reset clears the SRAMs, so a case repeated after a reset can
    // skip its coefficient writes, which are most of its configuration time.
    bit coefficients_kept = 1'b0;
    logic [31:0] case_shifts = SHIFTS_RESET;

    task automatic configure_case();
        logic [31:0] status;
        int polls;
        wait_sample_ready();
        epoch_junk = 1'b1;
        for (int i = 0; i < cfg_count; i++) begin
            if (i == cfg_count - 1) begin
                // an epoch while the ARM write is in flight could start the timeline
                epoch_junk = 1'b0;
                repeat (2) @(negedge clk_smp);
            end
            if (case_cfg[i][43:32] == ADDR_SHIFTS) case_shifts = case_cfg[i][31:0];
            if (!(coefficients_kept && case_cfg[i][43:32] >= ADDR_COEF)) begin
                write_ok(case_cfg[i][43:32], case_cfg[i][31:0]);
            end
        end
        polls = 0;
        forever begin
            read_ok(ADDR_STATUS, status);
            if (status[0]) break;
            polls = polls + 1;
            if (polls > 500) fatal($sformatf("case %s: STATUS.ARMED never set", case_name));
        end
    endtask

    task automatic start_stimulus(input int phase);
        stim_phase = phase;
        stim_request = 1'b1;
        while (!stim_active) @(negedge clk_smp);
    endtask

    task automatic wait_stim_slot(input int slot, input int generation);
        while (stim_index <= slot && run_generation == generation) @(negedge clk_smp);
    endtask

    task automatic host_writes(input int generation);
        int resp;
        for (int i = 0; i < act_count; i++) begin
            wait_stim_slot(int'(case_act[i][67:44]), generation);
            while (host_hold) @(negedge bus_clk);
            if (run_generation != generation) return;
            ahb_write(case_act[i][43:32], case_act[i][31:0], resp);
            for (int retry = 0; retry < 50 && resets_expected && resp != RESP_OKAY; retry++) begin
                ahb_write(case_act[i][43:32], case_act[i][31:0], resp);
            end
            if (run_generation != generation) return;
            if (resp != RESP_OKAY) begin
                fail($sformatf("case %s host write %03h at slot %0d: response %0d",
                               case_name, case_act[i][43:32], case_act[i][67:44], resp));
            end
        end
    endtask

    task automatic host_checks(input int generation);
        logic [31:0] data;
        int resp;
        logic [31:0] want;
        logic [31:0] mask;
        for (int i = 0; i < rd_count; i++) begin
            wait_stim_slot(int'(case_rd[i][99:76]), generation);
            while (host_hold) @(negedge bus_clk);
            if (run_generation != generation) return;
            ahb_read(case_rd[i][75:64], data, resp);
            for (int retry = 0; retry < 50 && resets_expected && resp != RESP_OKAY; retry++) begin
                ahb_read(case_rd[i][75:64], data, resp);
            end
            if (run_generation != generation) return;
            want = case_rd[i][63:32];
            mask = case_rd[i][31:0];
            if (loss_expected && case_rd[i][75:64] == ADDR_LOSS) mask = 32'd0;
            if (loss_expected && case_rd[i][75:64] == ADDR_FLAGS) mask = mask & ~FLAG_OVERFLOW;
            if (resp != RESP_OKAY) begin
                fail($sformatf("case %s check of %03h at slot %0d: response %0d",
                               case_name, case_rd[i][75:64], case_rd[i][99:76], resp));
            end else if ((data & mask) !== (want & mask)) begin
                fail($sformatf("case %s check of %03h at slot %0d: %08h, expected %08h mask %08h",
                               case_name, case_rd[i][75:64], case_rd[i][99:76], data, want, mask));
            end
        end
    endtask

    task automatic launch_host_traffic();
        int generation;
        generation = run_generation;
        fork
            host_writes(generation);
            host_checks(generation);
        join_none
    endtask

    task automatic wait_case_outputs();
        longint limit;
        limit = smp_cycles + longint'(case_slots) + 3 * FIFO_DEPTH + 2000;
        while (!outputs_done) begin
            @(negedge clk_smp);
            if (smp_cycles > limit) begin
                fatal($sformatf("case %s: %0d of %0d outputs after the preamble arrived",
                                case_name, xfer_count - stim_start, case_slots));
            end
        end
    endtask

    // With out_ready high a model case never fills the FIFO.
    task automatic expect_no_loss();
        expect_reg(ADDR_FLAGS, 32'd0, FLAG_OVERFLOW);
        expect_reg(ADDR_LOSS, 32'd0, 32'hFFFF_FFFF);
    endtask

    task automatic run_model_case(input int phase);
        mismatches = 0;
        configure_case();
        start_stimulus(phase);
        launch_host_traffic();
        wait_case_outputs();
        expect_no_loss();
        $display("case %s: %0d preamble slots, epoch at clk_s4 phase %0d, %0d outputs compared, %0d mismatches",
                 case_name, stim_start, (stim_start + case_epoch) % 4, stim_start + case_slots, mismatches);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    task automatic test_workload();
        power_on();
        load_case("workload");
        configure_case();
        start_stimulus(1);
        launch_host_traffic();

        // throughput at steady state, half way through the case
        while (stim_index < case_slots / 2) @(negedge clk_smp);
        figure_left  = 1000;
        figure_count = 0;
        figure_armed = 1'b1;
        while (!figure_done) @(negedge clk_smp);

        wait_case_outputs();
        expect_no_loss();
        $display("latency from slot 0 to its output: %0d clk_smp edges", first_out_edge - (release_edge + 5));
        $display("FIGURE combined_per_kcycle %0d", figure_count);
    endtask

    task automatic test_plain_case(input string name, input int phase);
        power_on();
        load_case(name);
        run_model_case(phase);
    endtask

    // The timeline starts from the epoch's own slot whatever the clk_s4 phase.
    task automatic test_epoch_phase();
        power_on();
        load_case("short");
        if (case_epoch < 0) fatal("case short has no epoch");
        for (int phase = 0; phase < 4; phase++) begin
            if (phase > 0) begin
                reset_smp();
                coefficients_kept = 1'b1;
            end
            run_model_case(phase);
        end
    endtask

    task automatic test_fifo();
        logic [31:0] flags;
        logic [31:0] loss;
        longint held;
        power_on();
        load_case("short");
        loss_expected = 1'b1;
        configure_case();
        start_stimulus(3);
        launch_host_traffic();

        // empty FIFO after reset: no error
        expect_reg(ADDR_FLAGS, 32'd0, FLAG_OVERFLOW);
        expect_reg(ADDR_LOSS, 32'd0, 32'hFFFF_FFFF);

        while (stim_index < 300) @(negedge clk_smp);
        low_cycles = 0;
        low_counting = 1'b1;
        ready_percent = 50;
        ready_mode = READY_RANDOM;
        while (stim_index < 600) @(negedge clk_smp);

        // The FIFO holds the next 1,024 samples exactly, so the first one lost
        // is 1,024 transfers after the last one taken.
        ready_mode = READY_LOW;
        @(negedge clk_smp);
        gap_start = xfer_count + FIFO_DEPTH;
        gap_armed = 1'b1;
        repeat (1200) @(negedge clk_smp);
        ready_mode = READY_HIGH;
        repeat (2) @(negedge clk_smp);
        low_counting = 1'b0;
        held = low_cycles;
        repeat (64) @(negedge clk_smp);

        read_ok(ADDR_LOSS, loss);
        read_ok(ADDR_FLAGS, flags);
        gap_length = longint'(loss[15:0]);
        gap_known = 1'b1;
        $display("fifo: out_ready low for %0d cycles, LOSS %0d, first lost transfer %0d",
                 held, gap_length, gap_start);
        if (!flags[0]) fail("FLAGS.OVERFLOW not set after overflow");
        if (gap_length == 0) fail("LOSS is 0 after overflow");
        if (gap_length < held - FIFO_DEPTH || gap_length > held - FIFO_DEPTH + 16) begin
            fail($sformatf("LOSS %0d does not match %0d cycles with out_ready low", gap_length, held));
        end

        // sticky flag and counter clear
        write_ok(ADDR_FLAGS, FLAG_OVERFLOW);
        expect_reg(ADDR_FLAGS, 32'd0, FLAG_OVERFLOW);
        write_ok(ADDR_LOSS, 32'd0);
        expect_reg(ADDR_LOSS, 32'd0, 32'hFFFF_FFFF);

        wait_case_outputs();
        $display("case %s: %0d outputs compared around a run of %0d lost samples, %0d mismatches",
                 case_name, xfer_count, gap_length, mismatches);
    endtask

    // An access still in flight at rst_n must end, with ERROR unless it ended
    // within the synchronizer time.
    task automatic check_in_flight(input int ticket, input string what);
        int index;
        ahb_wait(ticket);
        index = slot_of(ticket);
        if (tk_resp[index] == RESP_OKAY && tk_end_ns[index] > rst_assert_ns + RST_SYNC_NS) begin
            fail($sformatf("%s: in flight at rst_n but ended OKAY %0.1f ns later",
                           what, tk_end_ns[index] - rst_assert_ns));
        end
    endtask

    task automatic check_reset_values();
        expect_reg(ADDR_ID,        ID_VALUE,     32'hFFFF_FFFF);
        expect_reg(ADDR_CTRL,      32'd0,        32'hFFFF_FFFF);
        expect_reg(ADDR_STATUS,    32'd0,        32'hFFFF_FFFF);
        expect_reg(ADDR_FLAGS,     32'd0,        32'hFFFF_FFFF);
        expect_reg(ADDR_LOSS,      32'd0,        32'hFFFF_FFFF);
        expect_reg(ADDR_SEG_LEN,   32'd256,      32'hFFFF_FFFF);
        expect_reg(ADDR_N_INT,     32'd128,      32'hFFFF_FFFF);
        expect_reg(ADDR_SKY_RATIO, 32'd0,        32'hFFFF_FFFF);
        expect_reg(ADDR_SHIFTS,    SHIFTS_RESET, 32'hFFFF_FFFF);
        for (int a = 0; a < 4; a++) begin
            expect_reg(ADDR_WEIGHT0 + 12'(4 * a), 32'h4000, 32'hFFFF_FFFF);
            expect_reg(ADDR_DCORR0 + 12'(4 * a),  32'd0,    32'hFFFF_FFFF);
            expect_reg(ADDR_PCORR0 + 12'(4 * a),  32'd0,    32'hFFFF_FFFF);
            expect_reg(ADDR_DUMP + 12'(32 * a),   32'd0,    32'hFFFF_FFFF);
            expect_reg(ADDR_DUMP + 12'(32 * a + 20), 32'd0, 32'hFFFF_FFFF);
        end
    endtask

    // Queues a read one hclk cycle ahead, then releases rst_n, so the read is
    // on the bus in the first hclk cycle after the release.
    task automatic release_smp_with_access(output int ticket);
        wait_bus_idle();
        @(negedge bus_clk);
        #(200ps);
        ticket = issue_read(ADDR_STATUS);
        @(negedge bus_clk);
        #(200ps);
        release_smp();
    endtask

    task automatic test_rst_smp();
        int in_flight;
        int during_id;
        int during_write;
        int after;
        power_on();
        load_case("short");
        configure_case();
        start_stimulus(3);
        launch_host_traffic();

        while (stim_index < 1000 + rand_range(0, 500)) @(negedge clk_smp);

        // an access in flight when rst_n asserts
        wait_bus_idle();
        in_flight = issue_read(ADDR_STATUS);
        while (!tk_accepted[slot_of(in_flight)]) @(negedge bus_clk);
        repeat (rand_range(0, 6)) @(negedge bus_clk);
        #(rand_range(0, 9000) * 1ps);
        assert_smp();
        check_in_flight(in_flight, "STATUS read");

        // accesses during the reset
        during_id    = issue_read(ADDR_ID);
        during_write = issue_write(ADDR_SKY_RATIO, 32'h1234_5678);
        ahb_wait(during_write);
        if (tk_resp[slot_of(during_id)] != RESP_OKAY || tk_rdata[slot_of(during_id)] != ID_VALUE) begin
            fail("ID read during rst_n did not return the ID with OKAY");
        end
        expect_error(during_write, "SKY_RATIO write during rst_n");
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0 - 20.0) @(negedge bus_clk);

        // first hclk cycle after the release, then the first cycles after ready
        release_smp_with_access(after);
        $display("rst_n held %0.1f ns", release_ns - rst_assert_ns);
        expect_error(after, "STATUS read in the first hclk cycle after rst_n");
        wait_sample_ready();
        check_reset_values();

        coefficients_kept = 1'b1;
        run_model_case(1);
    endtask

    // One transfer between hclk and clk_s4 with hresetn asserted k hclk
    // cycles after its address phase. The scratch register is one that takes
    // effect only at ARM and that the running case neither writes nor checks.
    logic [11:0] scratch_addr  = ADDR_SKY_RATIO;
    logic [31:0] scratch_mask  = 32'hFFFF_FFFF;
    logic [31:0] scratch_value = 32'd0;

    task automatic pick_scratch();
        logic [11:0] candidates [3];
        logic [31:0] masks      [3];
        bit used;
        candidates = '{ADDR_SKY_RATIO, ADDR_N_INT, ADDR_SEG_LEN};
        masks      = '{32'hFFFF_FFFF, 32'h0000_3FFF, 32'h0000_FFFF};
        for (int c = 0; c < 3; c++) begin
            used = 1'b0;
            for (int i = 0; i < act_count; i++) if (case_act[i][43:32] == candidates[c]) used = 1'b1;
            for (int i = 0; i < rd_count; i++)  if (case_rd[i][75:64] == candidates[c]) used = 1'b1;
            if (!used) begin
                scratch_addr = candidates[c];
                scratch_mask = masks[c];
                return;
            end
        end
        fatal($sformatf("case %s touches every scratch register", case_name));
    endtask

    task automatic hresetn_during(input bit write, input int offset);
        logic [31:0] new_value;
        logic [31:0] seen;
        logic [31:0] again;
        int ticket;
        int early;
        int first;
        real start_ns;

        new_value = rand32() & scratch_mask;
        shuffle_toggle();
        wait_bus_idle();
        host_hold = 1'b1;
        ticket = write ? issue_write(scratch_addr, new_value) : issue_read(scratch_addr);
        while (!tk_accepted[slot_of(ticket)]) @(negedge bus_clk);
        repeat (offset) @(negedge bus_clk);
        #(rand_range(1000, 4000) * 1ps);
        hresetn = 1'b0;
        start_ns = $realtime;
        while ($realtime < start_ns + real'(RESET_MIN_PS) / 1000.0 - 10.0) @(negedge bus_clk);

        // a transfer at the first edge after the release is ignored, and the
        // first one allowed reads the register itself, or the ID
        early = write ? issue_write(scratch_addr, ~new_value & scratch_mask) : issue_read(scratch_addr);
        release_ahb();
        wait_ahb_start();
        first = write ? issue_read(scratch_addr) : issue_read(ADDR_ID);
        host_hold = 1'b0;
        ahb_wait(ticket);
        ahb_wait(early);
        ahb_wait(first);
        if (tk_resp[slot_of(early)] != RESP_OKAY) begin
            fail("transfer at the first edge after hresetn not answered OKAY");
        end
        seen = tk_rdata[slot_of(first)];
        if (tk_resp[slot_of(first)] == RESP_ABORT) begin
            fail("access in the first cycle after hresetn was lost");
        end else if (tk_resp[slot_of(first)] == RESP_OKAY) begin
            if (!write && seen != ID_VALUE) begin
                fail($sformatf("ID read in the first cycle after hresetn returned %08h", seen));
            end
            if (write && seen != scratch_value && seen != new_value) begin
                fail($sformatf("first read after a write cut by hresetn at cycle %0d: %08h, neither %08h nor %08h",
                               offset, seen, scratch_value, new_value));
            end
        end

        // the write took place whole or not at all, and only once
        wait_sample_ready();
        read_ok(scratch_addr, seen);
        if (seen != scratch_value && !(write && seen == new_value)) begin
            fail($sformatf("%s cut by hresetn at cycle %0d: register %08h, expected %08h%s",
                           write ? "write" : "read", offset, seen, scratch_value,
                           write ? $sformatf(" or %08h", new_value) : ""));
        end
        expect_reg(ADDR_SHIFTS, case_shifts, 32'hFFFF_FFFF);
        repeat (20) @(negedge bus_clk);
        read_ok(scratch_addr, again);
        if (again != seen) begin
            fail($sformatf("scratch register changed from %08h to %08h after hresetn (late write)", seen, again));
        end
        scratch_value = again;
    endtask

    task automatic test_rst_ahb();
        int ticket;
        int length;
        power_on();
        load_case("delay_ends");
        configure_case();
        start_stimulus(1);
        launch_host_traffic();
        resets_expected = 1'b1;

        // length of one handshake in hclk cycles
        wait_bus_idle();
        pick_scratch();
        scratch_value = rand32() & scratch_mask;
        ticket = issue_write(scratch_addr, scratch_value);
        ahb_wait(ticket);
        length = int'(tk_end_cycle[slot_of(ticket)] - tk_accept_cycle[slot_of(ticket)]) + 1;
        $display("write handshake: %0d hclk cycles", length);

        for (int offset = 0; offset <= length; offset++) begin
            hresetn_during(1'b1, offset);
            hresetn_during(1'b0, offset);
        end
        if (stim_index < case_slots) begin
            $display("hresetn offsets done at case slot %0d", stim_index);
        end else begin
            fail($sformatf("hresetn offsets outlasted case %s", case_name));
        end

        wait_case_outputs();
        expect_no_loss();
    endtask

    // Random register traffic that changes no output.
    task automatic background_traffic(input int generation);
        logic [11:0] addr;
        int pick;
        int ticket;
        while (run_generation == generation) begin
            pick = rand_range(0, 9);
            case (pick)
                0: addr = ADDR_ID;
                1: addr = ADDR_STATUS;
                2: addr = ADDR_FLAGS;
                3: addr = ADDR_LOSS;
                4: addr = ADDR_DCORR0 + 12'(4 * rand_range(0, 3));
                5: addr = ADDR_PCORR0 + 12'(4 * rand_range(0, 3));
                6: addr = ADDR_DUMP + 12'(32 * rand_range(0, 3) + 4 * rand_range(0, 5));
                7: addr = ADDR_SKY_RATIO;
                8: addr = ADDR_N_INT;
                default: addr = ADDR_SEG_LEN;
            endcase
            if (pick >= 7 && rand32()[0]) begin
                ticket = issue_write(scratch_addr, rand32() & scratch_mask);
            end else begin
                ticket = issue_read(addr);
            end
            if (rand32()[0]) ahb_wait(ticket);
            repeat (rand_range(0, 3)) @(negedge bus_clk);
        end
    endtask

    // An extra sample-domain read flips the parity of the request toggle, so
    // the cut transfer meets the reset with either toggle value.
    task automatic shuffle_toggle();
        logic [31:0] data;
        if (rand32()[0]) read_ok(ADDR_STATUS, data);
    endtask

    // The cut access is a SKY_RATIO write or read, or a read of the
    // coefficient window, which holds the SRAM for two more clk_s4 cycles.
    task automatic rst_n_during(input bit write, input bit window, input int offset);
        int ticket;
        int after;
        string what;
        if (window) write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        shuffle_toggle();
        wait_bus_idle();
        if (window) begin
            ticket = issue_read(ADDR_COEF + 12'h008);
            what = "coefficient window read";
        end else if (write) begin
            ticket = issue_write(ADDR_SKY_RATIO, rand32() | 32'h1);
            what = "SKY_RATIO write";
        end else begin
            ticket = issue_read(ADDR_SKY_RATIO);
            what = "SKY_RATIO read";
        end
        while (!tk_accepted[slot_of(ticket)]) @(negedge bus_clk);
        repeat (offset) @(negedge bus_clk);
        #(rand_range(0, 9900) * 1ps);
        assert_smp();
        check_in_flight(ticket, what);
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0 - 20.0) @(negedge bus_clk);
        release_smp_with_access(after);
        expect_error(after, "STATUS read in the first hclk cycle after rst_n");
        wait_sample_ready();

        // A write cut by the reset must not land afterwards. Registers with
        // distinct reset values show an answer that belongs to another access.
        expect_reg(ADDR_SKY_RATIO, 32'd0, 32'hFFFF_FFFF);
        expect_reg(ADDR_SEG_LEN, 32'd256, 32'hFFFF_FFFF);
        expect_reg(ADDR_SHIFTS, SHIFTS_RESET, 32'hFFFF_FFFF);
        repeat (30) @(negedge bus_clk);
        expect_reg(ADDR_SKY_RATIO, 32'd0, 32'hFFFF_FFFF);
        expect_reg(ADDR_N_INT, 32'd128, 32'hFFFF_FFFF);
        expect_reg(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    endtask

    task automatic test_rst_both();
        int early;
        int first;
        int ticket;
        int length;
        int generation;
        power_on();
        load_case("short");
        pick_scratch();
        configure_case();
        start_stimulus(2);
        launch_host_traffic();
        generation = run_generation;
        fork
            background_traffic(generation);
        join_none

        // both resets at one random instant
        while (stim_index < rand_range(200, 2000)) @(negedge clk_smp);
        #(rand_range(0, 10000) * 1ps);
        assert_smp();
        hresetn = 1'b0;
        #(100ns);
        wait_bus_idle();
        early = issue_write(ADDR_SEG_LEN, 32'h0000_1111);

        // hresetn rises on the first falling hclk edge after the minimum
        // length, and rst_n with it
        ahb_release_at = rst_assert_ns + real'(RESET_MIN_PS) / 1000.0;
        wait (hresetn);
        release_smp();
        $display("both resets held %0.1f ns", $realtime - rst_assert_ns);
        wait_ahb_start();
        first = issue_read(ADDR_ID);
        ahb_wait(early);
        if (tk_resp[slot_of(early)] != RESP_OKAY) fail("transfer at the first edge after hresetn not answered OKAY");
        ahb_wait(first);
        if (tk_resp[slot_of(first)] == RESP_OKAY && tk_rdata[slot_of(first)] != ID_VALUE) begin
            fail("ID read in the first cycle after both resets returned wrong data");
        end
        if (tk_resp[slot_of(first)] == RESP_ABORT) fail("access in the first cycle after both resets was lost");
        wait_sample_ready();
        check_reset_values();

        // rst_n alone in every cycle of a write and of a read
        wait_bus_idle();
        ticket = issue_write(ADDR_SKY_RATIO, 32'h0);
        ahb_wait(ticket);
        length = int'(tk_end_cycle[slot_of(ticket)] - tk_accept_cycle[slot_of(ticket)]) + 1;
        $display("write handshake: %0d hclk cycles", length);
        for (int offset = 0; offset <= length; offset++) begin
            rst_n_during(1'b1, 1'b0, offset);
            rst_n_during(1'b0, 1'b0, offset);
        end

        // and in every cycle of a coefficient window read
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        wait_bus_idle();
        ticket = issue_read(ADDR_COEF + 12'h008);
        ahb_wait(ticket);
        length = int'(tk_end_cycle[slot_of(ticket)] - tk_accept_cycle[slot_of(ticket)]) + 1;
        $display("window read handshake: %0d hclk cycles", length);
        for (int offset = 0; offset <= length; offset++) begin
            rst_n_during(1'b0, 1'b1, offset);
        end

        check_reset_values();
        coefficients_kept = 1'b1;
        run_model_case(3);
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        int ticket;
        int tickets [16];
        logic [11:0] unmapped [10];
        logic [7:0]  entries  [13];
        logic [2:0]  sizes    [3];

        power_on();
        wait_sample_ready();

        // reset values
        check_reset_values();

        // read-write fields
        write_ok(ADDR_SEG_LEN, 32'hFFFF_FFFF);
        expect_reg(ADDR_SEG_LEN, 32'h0000_FFFF, 32'hFFFF_FFFF);
        write_ok(ADDR_N_INT, 32'hFFFF_FFFF);
        expect_reg(ADDR_N_INT, 32'h0000_3FFF, 32'hFFFF_FFFF);
        write_ok(ADDR_SKY_RATIO, 32'hA5C3_0F96);
        expect_reg(ADDR_SKY_RATIO, 32'hA5C3_0F96, 32'hFFFF_FFFF);
        write_ok(ADDR_SHIFTS, 32'hFFFF_FFFF);
        expect_reg(ADDR_SHIFTS, 32'h1F1F_0F0F, 32'hFFFF_FFFF);
        write_ok(ADDR_SHIFTS, 32'h1509_0306);
        expect_reg(ADDR_SHIFTS, 32'h1509_0306, 32'hFFFF_FFFF);
        for (int a = 0; a < 4; a++) begin
            write_ok(ADDR_WEIGHT0 + 12'(4 * a), 32'hFFFF_0000 | 32'(16'h1111 * (a + 1)));
        end
        for (int a = 0; a < 4; a++) begin
            expect_reg(ADDR_WEIGHT0 + 12'(4 * a), 32'(16'h1111 * (a + 1)), 32'hFFFF_FFFF);
        end
        write_ok(ADDR_SEG_LEN, 32'd300);
        expect_reg(ADDR_SEG_LEN, 32'd300, 32'hFFFF_FFFF);

        // read-only registers ignore writes
        ticket = issue_write(ADDR_ID, 32'h0);
        ahb_wait(ticket);
        expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        ticket = issue_write(ADDR_STATUS, 32'hFFFF_FFFF);
        ahb_wait(ticket);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
        ticket = issue_write(ADDR_DCORR0 + 12'd4, 32'hFFFF_FFFF);
        ahb_wait(ticket);
        expect_reg(ADDR_DCORR0 + 12'd4, 32'd0, 32'hFFFF_FFFF);
        ticket = issue_write(ADDR_PCORR0 + 12'd8, 32'hFFFF_FFFF);
        ahb_wait(ticket);
        expect_reg(ADDR_PCORR0 + 12'd8, 32'd0, 32'hFFFF_FFFF);
        ticket = issue_write(ADDR_DUMP + 12'd36, 32'hFFFF_FFFF);
        ahb_wait(ticket);
        expect_reg(ADDR_DUMP + 12'd36, 32'd0, 32'hFFFF_FFFF);

        // CTRL: write-one commands and bank select
        write_ok(ADDR_CTRL, CTRL_LOOP_EN);
        expect_reg(ADDR_CTRL, CTRL_LOOP_EN, 32'hFFFF_FFFF);
        write_ok(ADDR_CTRL, CTRL_LOOP_EN | CTRL_ARM);
        expect_reg(ADDR_CTRL, CTRL_LOOP_EN, 32'hFFFF_FFFF);
        for (int polls = 0; polls < 500; polls++) begin
            read_ok(ADDR_STATUS, data);
            if (data[0]) break;
        end
        if (data !== STATUS_ARMED) fail($sformatf("STATUS %08h after ARM, expected ARMED alone", data));
        write_ok(ADDR_CTRL, CTRL_LOOP_EN | CTRL_STOP);
        expect_reg(ADDR_CTRL, CTRL_LOOP_EN, 32'hFFFF_FFFF);
        for (int polls = 0; polls < 500; polls++) begin
            read_ok(ADDR_STATUS, data);
            if (!data[0]) break;
        end
        if (data !== 32'd0) fail($sformatf("STATUS %08h after STOP, expected 0", data));
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        expect_reg(ADDR_CTRL, CTRL_COEF_BANK, 32'hFFFF_FFFF);

        // A swap request while idle is taken at once, which is how the host
        // fills the first bank.
        write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
        for (int polls = 0; polls < 50; polls++) begin
            read_ok(ADDR_STATUS, data);
            if (data[2]) break;
        end
        if (data !== STATUS_BANK) fail($sformatf("STATUS %08h after an idle swap, expected bank 1 active", data));
        expect_reg(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);

        // coefficient window on the inactive bank 0, every address bit
        entries = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                    8'hFF, 8'h55, 8'hAA, 8'h3C};
        foreach (entries[i]) begin
            tickets[0] = issue_write(ADDR_COEF + 12'({entries[i], 3'b000}), {entries[i], 8'hC0, ~entries[i], 8'(i)});
            tickets[1] = issue_write(ADDR_COEF + 12'({entries[i], 3'b100}), {16'hFFFF, 8'(i), entries[i]});
            ahb_wait(tickets[0]);
            ahb_wait(tickets[1]);
            if (tk_resp[slot_of(tickets[0])] != RESP_OKAY || tk_resp[slot_of(tickets[1])] != RESP_OKAY) begin
                fail($sformatf("coefficient write to entry %02h refused", entries[i]));
            end
        end
        foreach (entries[i]) begin
            expect_reg(ADDR_COEF + 12'({entries[i], 3'b000}), {entries[i], 8'hC0, ~entries[i], 8'(i)}, 32'hFFFF_FFFF);
            expect_reg(ADDR_COEF + 12'({entries[i], 3'b100}), {16'h0000, 8'(i), entries[i]}, 32'hFFFF_FFFF);
        end

        // the active bank 1 is refused
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        expect_error(issue_write(ADDR_COEF, 32'h0BAD_0BAD), "write to the active coefficient bank");
        expect_error(issue_read(ADDR_COEF + 12'h008), "read of the active coefficient bank");
        expect_reg(ADDR_FLAGS, FLAG_REJECT, 32'hFFFF_FFFF);
        write_ok(ADDR_FLAGS, ~FLAG_REJECT);
        expect_reg(ADDR_FLAGS, FLAG_REJECT, 32'hFFFF_FFFF);
        write_ok(ADDR_FLAGS, FLAG_REJECT);
        expect_reg(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF);
        write_ok(ADDR_CTRL, 32'd0);
        expect_reg(ADDR_COEF, {8'h00, 8'hC0, 8'hFF, 8'h00}, 32'hFFFF_FFFF);

        // sizes other than a word
        sizes = '{3'd0, 3'd1, 3'd3};
        foreach (sizes[i]) begin
            expect_error(ahb_issue(1'b1, 2'b10, ADDR_ID, 1'b0, sizes[i], 32'd0, 0, 3'd0), "narrow ID read");
            expect_error(ahb_issue(1'b1, 2'b10, ADDR_SEG_LEN, 1'b1, sizes[i], 32'd7, 0, 3'd0), "narrow SEG_LEN write");
            expect_error(ahb_issue(1'b1, 2'b10, ADDR_SEG_LEN, 1'b0, sizes[i], 32'd0, 0, 3'd0), "narrow SEG_LEN read");
            expect_error(ahb_issue(1'b1, 2'b10, 12'h024, 1'b1, sizes[i], 32'd7, 0, 3'd0), "narrow unmapped write");
            expect_error(ahb_issue(1'b1, 2'b10, ADDR_COEF, 1'b1, sizes[i], 32'd7, 0, 3'd0), "narrow coefficient write");
        end
        expect_reg(ADDR_SEG_LEN, 32'd300, 32'hFFFF_FFFF);
        expect_reg(ADDR_COEF, {8'h00, 8'hC0, 8'hFF, 8'h00}, 32'hFFFF_FFFF);

        // unmapped addresses read 0 and ignore writes
        unmapped = '{12'h024, 12'h028, 12'h02C, 12'h060, 12'h0FC, 12'h118, 12'h11C, 12'h180, 12'h400, 12'h7FC};
        foreach (unmapped[i]) begin
            write_ok(unmapped[i], 32'hFFFF_FFFF);
            expect_reg(unmapped[i], 32'd0, 32'hFFFF_FFFF);
        end
        expect_reg(ADDR_SEG_LEN, 32'd300, 32'hFFFF_FFFF);
        expect_reg(ADDR_SKY_RATIO, 32'hA5C3_0F96, 32'hFFFF_FFFF);

        // back-to-back transfers
        wait_bus_idle();
        tickets[0] = issue_write(ADDR_SEG_LEN, 32'h1234);
        tickets[1] = issue_read(ADDR_SEG_LEN);
        tickets[2] = issue_read(ADDR_ID);
        tickets[3] = issue_read(ADDR_ID);
        tickets[4] = issue_write(ADDR_N_INT, 32'h155);
        tickets[5] = issue_read(ADDR_N_INT);
        tickets[6] = issue_read(ADDR_SEG_LEN);
        tickets[7] = issue_write(ADDR_SKY_RATIO, 32'h0102_0304);
        tickets[8] = issue_read(ADDR_SKY_RATIO);
        ahb_wait(tickets[8]);
        for (int i = 0; i < 9; i++) begin
            if (tk_resp[slot_of(tickets[i])] != RESP_OKAY) fail($sformatf("back-to-back transfer %0d not OKAY", i));
        end
        if (tk_rdata[slot_of(tickets[1])] != 32'h1234)      fail("back-to-back read after write of SEG_LEN");
        if (tk_rdata[slot_of(tickets[2])] != ID_VALUE)      fail("back-to-back ID read");
        if (tk_rdata[slot_of(tickets[3])] != ID_VALUE)      fail("second back-to-back ID read");
        if (tk_rdata[slot_of(tickets[5])] != 32'h155)       fail("back-to-back read after write of N_INT");
        if (tk_rdata[slot_of(tickets[6])] != 32'h1234)      fail("back-to-back SEG_LEN read");
        if (tk_rdata[slot_of(tickets[8])] != 32'h0102_0304) fail("back-to-back read after write of SKY_RATIO");

        // other slaves hold hready low around and between our transfers
        wait_bus_idle();
        tickets[0] = issue_other(3);
        tickets[1] = issue_write(ADDR_WEIGHT0 + 12'd4, 32'h2468);
        tickets[2] = issue_other(0);
        tickets[3] = issue_other(5);
        tickets[4] = issue_read(ADDR_WEIGHT0 + 12'd4);
        tickets[5] = issue_read(ADDR_ID);
        tickets[6] = issue_other(2);
        tickets[7] = issue_write(ADDR_WEIGHT0 + 12'd8, 32'h1357);
        tickets[8] = issue_other(7);
        tickets[9] = issue_read(ADDR_WEIGHT0 + 12'd8);
        ahb_wait(tickets[9]);
        if (tk_resp[slot_of(tickets[1])] != RESP_OKAY || tk_resp[slot_of(tickets[4])] != RESP_OKAY ||
            tk_resp[slot_of(tickets[5])] != RESP_OKAY || tk_resp[slot_of(tickets[7])] != RESP_OKAY ||
            tk_resp[slot_of(tickets[9])] != RESP_OKAY) begin
            fail("transfer between other slaves' waited transfers not OKAY");
        end
        if (tk_rdata[slot_of(tickets[4])] != 32'h2468)  fail("WEIGHT1 read between other slaves' transfers");
        if (tk_rdata[slot_of(tickets[5])] != ID_VALUE)  fail("ID read between other slaves' transfers");
        if (tk_rdata[slot_of(tickets[9])] != 32'h1357)  fail("WEIGHT2 read after other slave's wait states");

        // IDLE transfers with hsel, and an INCR4 burst
        wait_bus_idle();
        tickets[0] = ahb_issue(1'b1, 2'b00, ADDR_SEG_LEN, 1'b1, 3'd2, 32'hDEAD, 0, 3'd0);
        tickets[1] = issue_read(ADDR_SEG_LEN);
        tickets[2] = ahb_issue(1'b1, 2'b00, ADDR_N_INT, 1'b0, 3'd0, 32'd0, 0, 3'd0);
        tickets[3] = ahb_issue(1'b1, 2'b10, ADDR_WEIGHT0,         1'b1, 3'd2, 32'h0A01, 0, 3'd3);
        tickets[4] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd4, 1'b1, 3'd2, 32'h0A02, 0, 3'd3);
        tickets[5] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd8, 1'b1, 3'd2, 32'h0A03, 0, 3'd3);
        tickets[6] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd12, 1'b1, 3'd2, 32'h0A04, 0, 3'd3);
        tickets[7] = ahb_issue(1'b1, 2'b10, ADDR_WEIGHT0,         1'b0, 3'd2, 32'd0, 0, 3'd3);
        tickets[8] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd4, 1'b0, 3'd2, 32'd0, 0, 3'd3);
        tickets[9] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd8, 1'b0, 3'd2, 32'd0, 0, 3'd3);
        tickets[10] = ahb_issue(1'b1, 2'b11, ADDR_WEIGHT0 + 12'd12, 1'b0, 3'd2, 32'd0, 0, 3'd3);
        ahb_wait(tickets[10]);
        if (tk_rdata[slot_of(tickets[1])] != 32'h1234) fail("IDLE transfer with hsel wrote SEG_LEN");
        for (int i = 3; i < 11; i++) begin
            if (tk_resp[slot_of(tickets[i])] != RESP_OKAY) fail($sformatf("burst beat %0d not OKAY", i - 3));
        end
        for (int i = 0; i < 4; i++) begin
            if (tk_rdata[slot_of(tickets[7 + i])] != 32'(16'h0A01 + i)) begin
                fail($sformatf("burst read of WEIGHT%0d returned %08h", i, tk_rdata[slot_of(tickets[7 + i])]));
            end
        end

        // outputs stayed zero and the FIFO never overflowed
        expect_reg(ADDR_FLAGS, 32'd0, FLAG_OVERFLOW);
        expect_reg(ADDR_LOSS, 32'd0, 32'hFFFF_FFFF);
        if (xfer_count == 0) fail("no output transfer while idle");
        $display("ahb: %0d transfers queued, %0d idle outputs checked", queue_tail, xfer_count);
    endtask

    // Test mode with scan_en low. Every clock root is clk_smp, the bus runs
    // on it while hclk stays low, and both resets bypass their synchronizers.
    task automatic test_test_mode();
        int id_first;
        int status_first;
        int refused;
        int served;
        int ticket;
        longint release_cycle;
        logic [31:0] data;
        logic [7:0]  entries [4];

        // As in power_on, both resets are asserted once before any clock edge.
        test_mode = 1'b1;
        rst_n     = 1'b0;
        hresetn   = 1'b0;
        #(10ns);
        rst_n     = 1'b1;
        hresetn   = 1'b1;
        clocks_on = 1'b1;
        #(60ns);
        assert_smp();
        hresetn = 1'b0;
        #(50ns);
        checks_on = 1'b1;

        // hresetn alone released: the first edge already serves a transfer
        repeat (3) @(negedge bus_clk);
        #(200ps);
        id_first     = issue_read(ADDR_ID);
        status_first = issue_read(ADDR_STATUS);
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0) @(negedge bus_clk);
        release_ahb();
        ahb_wait(status_first);
        if (tk_resp[slot_of(id_first)] != RESP_OKAY || tk_rdata[slot_of(id_first)] != ID_VALUE) begin
            fail($sformatf("ID read at the first edge after hresetn: response %0d, %08h",
                           tk_resp[slot_of(id_first)], tk_rdata[slot_of(id_first)]));
        end
        expect_error(status_first, "STATUS read while rst_n is asserted in test mode");

        // rst_n released with two reads queued: the first is sampled at the
        // first edge, before the ready flag, the second right after its ERROR
        wait_bus_idle();
        @(negedge bus_clk);
        #(200ps);
        refused = issue_read(ADDR_STATUS);
        served  = issue_read(ADDR_STATUS);
        @(negedge bus_clk);
        #(200ps);
        release_smp();
        release_cycle = bus_cycles;
        ahb_wait(served);
        expect_error(refused, "STATUS read at the first edge after rst_n in test mode");
        if (tk_resp[slot_of(served)] != RESP_OKAY) begin
            fail($sformatf("STATUS read %0d cycles after rst_n in test mode not served",
                           tk_accept_cycle[slot_of(served)] - release_cycle));
        end
        if (tk_accept_cycle[slot_of(served)] - release_cycle > 4) begin
            fail("second read after rst_n in test mode not sampled at the fourth edge");
        end
        $display("test mode: sample domain served an access taken %0d cycles after rst_n release",
                 tk_accept_cycle[slot_of(served)] - release_cycle);
        ready_pending = 1'b0;
        check_reset_values();

        // registers and the coefficient window on clk_smp
        write_ok(ADDR_SEG_LEN, 32'h0000_A5C3);
        write_ok(ADDR_N_INT, 32'h0000_2D4B);
        write_ok(ADDR_SKY_RATIO, 32'h5A3C_96E1);
        write_ok(ADDR_SHIFTS, 32'h1509_0B0E);
        for (int a = 0; a < 4; a++) begin
            write_ok(ADDR_WEIGHT0 + 12'(4 * a), 32'(16'h8421 << a));
        end
        write_ok(ADDR_CTRL, CTRL_LOOP_EN | CTRL_COEF_BANK);
        expect_reg(ADDR_SEG_LEN, 32'h0000_A5C3, 32'hFFFF_FFFF);
        expect_reg(ADDR_N_INT, 32'h0000_2D4B, 32'hFFFF_FFFF);
        expect_reg(ADDR_SKY_RATIO, 32'h5A3C_96E1, 32'hFFFF_FFFF);
        expect_reg(ADDR_SHIFTS, 32'h1509_0B0E, 32'hFFFF_FFFF);
        for (int a = 0; a < 4; a++) begin
            expect_reg(ADDR_WEIGHT0 + 12'(4 * a), 32'(16'(16'h8421 << a)), 32'hFFFF_FFFF);
        end
        expect_reg(ADDR_CTRL, CTRL_LOOP_EN | CTRL_COEF_BANK, 32'hFFFF_FFFF);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
        entries = '{8'h00, 8'h5A, 8'hA5, 8'hFF};
        foreach (entries[i]) begin
            write_ok(ADDR_COEF + 12'({entries[i], 3'b000}), {~entries[i], 8'h3C, entries[i], 8'(i)});
            write_ok(ADDR_COEF + 12'({entries[i], 3'b100}), {16'hFFFF, entries[i], 8'(i)});
        end
        foreach (entries[i]) begin
            expect_reg(ADDR_COEF + 12'({entries[i], 3'b000}), {~entries[i], 8'h3C, entries[i], 8'(i)}, 32'hFFFF_FFFF);
            expect_reg(ADDR_COEF + 12'({entries[i], 3'b100}), {16'h0000, entries[i], 8'(i)}, 32'hFFFF_FFFF);
        end

        // hresetn alone keeps the sample domain and serves the first edge
        wait_bus_idle();
        @(negedge bus_clk);
        #(rand_range(1000, 4000) * 1ps);
        hresetn = 1'b0;
        rst_assert_ns = $realtime;
        repeat (3) @(negedge bus_clk);
        #(200ps);
        id_first     = issue_read(ADDR_ID);
        status_first = issue_read(ADDR_SEG_LEN);
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0) @(negedge bus_clk);
        release_ahb();
        ahb_wait(status_first);
        if (tk_resp[slot_of(id_first)] != RESP_OKAY || tk_rdata[slot_of(id_first)] != ID_VALUE) begin
            fail("ID read at the first edge after hresetn alone not served in test mode");
        end
        if (tk_resp[slot_of(status_first)] != RESP_OKAY || tk_rdata[slot_of(status_first)] != 32'h0000_A5C3) begin
            fail($sformatf("SEG_LEN after hresetn alone in test mode: response %0d, %08h",
                           tk_resp[slot_of(status_first)], tk_rdata[slot_of(status_first)]));
        end
        write_ok(ADDR_SEG_LEN, 32'h0000_3C5A);
        expect_reg(ADDR_SEG_LEN, 32'h0000_3C5A, 32'hFFFF_FFFF);

        // rst_n alone: ERROR at once, then reset values
        wait_bus_idle();
        @(negedge bus_clk);
        #(rand_range(1000, 7000) * 1ps);
        assert_smp();
        @(negedge bus_clk);
        #(200ps);
        refused = issue_read(ADDR_SEG_LEN);
        ticket  = issue_read(ADDR_ID);
        ahb_wait(ticket);
        expect_error(refused, "SEG_LEN read right after rst_n in test mode");
        if (tk_resp[slot_of(ticket)] != RESP_OKAY || tk_rdata[slot_of(ticket)] != ID_VALUE) begin
            fail("ID read during rst_n in test mode did not return the ID with OKAY");
        end
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0) @(negedge bus_clk);
        wait_bus_idle();
        @(negedge bus_clk);
        #(200ps);
        refused = issue_read(ADDR_STATUS);
        served  = issue_read(ADDR_SEG_LEN);
        @(negedge bus_clk);
        #(200ps);
        release_smp();
        release_cycle = bus_cycles;
        ahb_wait(served);
        expect_error(refused, "STATUS read at the first edge after rst_n in test mode");
        if (tk_resp[slot_of(served)] != RESP_OKAY || tk_rdata[slot_of(served)] != 32'd256) begin
            fail($sformatf("SEG_LEN read after rst_n in test mode: response %0d, %08h",
                           tk_resp[slot_of(served)], tk_rdata[slot_of(served)]));
        end
        ready_pending = 1'b0;
        check_reset_values();
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        expect_reg(ADDR_COEF + 12'({8'h5A, 3'b000}), {8'hA5, 8'h3C, 8'h5A, 8'd1}, 32'hFFFF_FFFF);

        // zero inputs give zero outputs, and none was lost
        repeat (200) @(negedge clk_smp);
        expect_no_loss();
        if (xfer_count == 0) fail("no output transfer in test mode");
        $display("test mode: %0d zero outputs checked", xfer_count);
    endtask

    // =========================================================================
    // Command races and coefficient SRAM under rst_n
    // =========================================================================

    task automatic wait_armed(output logic [31:0] status);
        for (int polls = 0; polls < 500; polls++) begin
            read_ok(ADDR_STATUS, status);
            if (status[0]) return;
        end
        fatal("STATUS.ARMED never set");
    endtask

    task automatic arm_expect(input logic [31:0] command, input logic [31:0] want, input string what);
        logic [31:0] status;
        write_ok(ADDR_CTRL, command);
        wait_armed(status);
        if (status !== want) fail($sformatf("%s: STATUS %h once armed, expected %h", what, status, want));
    endtask

    task automatic stop_stimulus();
        stim_request = 1'b0;
        stim_active  = 1'b0;
    endtask

    task automatic restart_stimulus(input int phase);
        stop_stimulus();
        outputs_done = 1'b0;
        start_stimulus(phase);
    endtask

    function automatic longint edge_ps(input longint number);
        return phase_rise_ps + (number - phase_edges) * (smp_high_ps + smp_low_ps);
    endfunction

    // The clk_smp edge of the watched transfer's access in the register file.
    // Its request toggle leaves at the hclk edge after the address phase, and
    // the third clk_s4 edge after the first one that follows takes it. clk_s4
    // rises at E0+3 and every fourth edge after.
    function automatic longint access_edge();
        longint launch_ps;
        longint period_ps;
        longint number;
        period_ps = smp_high_ps + smp_low_ps;
        launch_ps = phase_ps + 2 * HCLK_HALF_PS;
        number = phase_edges + (launch_ps - phase_rise_ps) / period_ps;
        if (edge_ps(number) < launch_ps) number = number + 1;
        while ((number - release_edge) % 4 != 0) number = number + 1;
        return number + 12;
    endfunction

    task automatic wait_until_ps(input longint target_ps);
        if (target_ps <= now_ps()) fatal($sformatf("event planned for %0d ps is already past", target_ps));
        #((target_ps - now_ps()) * 1ps);
    endtask

    // -------------------------------------------------------------------------
    // ARM meeting the epoch
    // -------------------------------------------------------------------------

    int race_idle  = 0;
    int race_armed = 0;
    int race_last  = -1;

    // Written while armed from bank 1, with in_epoch the given number of
    // slots after its address phase. STATUS is read 400 slots after the epoch.
    task automatic arm_meets_epoch(input logic [31:0] command, input int offset, output logic [31:0] status);
        int ticket;
        wait_bus_idle();
        phase_seen   = 1'b0;
        epoch_offset = offset;
        phase_watch  = 1'b1;
        ticket = issue_write(ADDR_CTRL, command);
        ahb_wait(ticket);
        if (tk_resp[slot_of(ticket)] != RESP_OKAY) fail($sformatf("CTRL write %h against the epoch not OKAY", command));
        epoch_offset = -1;
        while (smp_edges < epoch_edge + 400) @(negedge clk_smp);
        read_ok(ADDR_STATUS, status);
    endtask

    // STOP, and any swap still pending is taken within 17 clk_s4 cycles. A
    // swap request while idle then makes bank 1 active again.
    task automatic back_to_bank1(input string what);
        logic [31:0] status;
        write_ok(ADDR_CTRL, CTRL_STOP);
        repeat (80) @(negedge clk_smp);
        read_ok(ADDR_STATUS, status);
        if (status !== 32'h0) fail($sformatf("%s: STATUS %h after STOP, expected 0 (idle, swap taken)", what, status));
        write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
        read_ok(ADDR_STATUS, status);
        if (status !== STATUS_BANK) fatal($sformatf("%s: STATUS %h after an idle swap, expected 4", what, status));
    endtask

    // Either outcome of the race is allowed. From idle, a SWAP_REQ is taken
    // before its write completes and ARM then loads bank 0. Armed again, the
    // request waits for bank segment 15.
    task automatic race_arm(input int offset);
        logic [31:0] status;
        logic [31:0] after;
        string what;
        what = $sformatf("ARM with the epoch %0d slots after its address phase", offset);
        arm_expect(CTRL_ARM, 32'h5, "ARM from bank 1");
        arm_meets_epoch(CTRL_ARM, offset, status);
        if (status === STATUS_BANK) begin
            race_idle = race_idle + 1;
            race_last = offset;
            write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
            read_ok(ADDR_STATUS, after);
            if (after !== 32'h0) begin
                fail($sformatf("%s left the model idle, then STATUS %h once SWAP_REQ completed, expected 0", what, after));
            end
            arm_expect(CTRL_ARM, STATUS_ARMED, $sformatf("%s, idle swap, ARM", what));
        end else if (status === (STATUS_BANK | STATUS_ARMED)) begin
            race_armed = race_armed + 1;
            write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
            expect_reg(ADDR_STATUS, STATUS_SWAP | STATUS_BANK | STATUS_ARMED, 32'hFFFF_FFFF);
        end else begin
            fail($sformatf("%s: STATUS %h, expected 4 (idle) or 5 (armed again)", what, status));
        end
        back_to_bank1(what);
    endtask

    task automatic race_arm_swap(input int offset);
        logic [31:0] status;
        string what;
        what = $sformatf("ARM and SWAP_REQ with the epoch %0d slots after their address phase", offset);
        arm_expect(CTRL_ARM, 32'h5, "ARM from bank 1");
        arm_meets_epoch(CTRL_ARM | CTRL_SWAP_REQ, offset, status);
        if (status === 32'h0) begin
            race_idle = race_idle + 1;
            arm_expect(CTRL_ARM, STATUS_ARMED, $sformatf("%s, ARM", what));
        end else if (status === (STATUS_SWAP | STATUS_BANK | STATUS_ARMED)) begin
            race_armed = race_armed + 1;
        end else begin
            fail($sformatf("%s: STATUS %h, expected 0 (idle, swap taken) or D (armed again, swap pending)",
                           what, status));
        end
        back_to_bank1(what);
    endtask

    // The case's last three writes (FLAGS clear, SWAP_REQ, ARM) follow an
    // ARM that met the epoch, and the run after them must match the model
    // from bank 0. The model does not follow the race itself, so the rounds
    // before it are judged by STATUS, with every input at zero. The last
    // offset that left the model idle is the one nearest the ARM being
    // taken, and the compared run follows an ARM at that offset.
    task automatic test_arm_epoch();
        logic [31:0] status;
        int last;
        power_on();
        load_case("arm_epoch");
        last = cfg_count - 1;
        if (case_cfg[last - 2][43:32] != ADDR_FLAGS || case_cfg[last - 1][43:32] != ADDR_CTRL ||
            case_cfg[last - 1][31:0] != CTRL_SWAP_REQ || case_cfg[last][31:0] != CTRL_ARM) begin
            fatal("case arm_epoch does not end with FLAGS, SWAP_REQ and ARM");
        end
        watchdog_cycles = 300000;
        wait_sample_ready();
        for (int i = 0; i < last - 2; i++) write_ok(case_cfg[i][43:32], case_cfg[i][31:0]);
        expect_reg(ADDR_STATUS, STATUS_BANK, 32'hFFFF_FFFF);

        for (int offset = 2; offset <= 34; offset++) race_arm(offset);
        $display("arm_epoch: ARM at epoch offsets 2 to 34, %0d ended idle, %0d armed again", race_idle, race_armed);
        if (race_idle == 0 || race_armed == 0) fail("the epoch offsets did not reach both outcomes of the race");
        race_idle = 0;
        race_armed = 0;
        for (int offset = 2; offset <= 34; offset++) race_arm_swap(offset);
        $display("arm_epoch: ARM and SWAP_REQ at epoch offsets 2 to 34, %0d ended idle, %0d armed again",
                 race_idle, race_armed);
        if (race_idle == 0 || race_armed == 0) fail("the epoch offsets did not reach both outcomes of the race");

        if (race_last < 0) race_last = 8;
        arm_expect(CTRL_ARM, 32'h5, "ARM from bank 1");
        arm_meets_epoch(CTRL_ARM, race_last, status);
        $display("arm_epoch: compared run after an ARM with the epoch %0d slots after its address phase, STATUS %h",
                 race_last, status);
        if (status === (STATUS_BANK | STATUS_ARMED)) begin
            write_ok(ADDR_CTRL, CTRL_STOP);
            repeat (80) @(negedge clk_smp);
            expect_reg(ADDR_STATUS, STATUS_BANK, 32'hFFFF_FFFF);
        end else if (status !== STATUS_BANK) begin
            fail($sformatf("ARM with the epoch %0d slots after its address phase: STATUS %h, expected 4 or 5",
                           race_last, status));
        end
        write_ok(case_cfg[last - 2][43:32], case_cfg[last - 2][31:0]);
        write_ok(case_cfg[last - 1][43:32], case_cfg[last - 1][31:0]);
        read_ok(ADDR_STATUS, status);
        if (status !== 32'h0) fail($sformatf("STATUS %h once the idle SWAP_REQ completed, expected 0", status));
        write_ok(case_cfg[last][43:32], case_cfg[last][31:0]);
        wait_armed(status);

        start_stimulus(2);
        launch_host_traffic();
        wait_case_outputs();
        expect_no_loss();
        $display("case %s: %0d outputs compared, %0d mismatches", case_name, xfer_count, mismatches);
    endtask

    // -------------------------------------------------------------------------
    // ARM after a window end
    // -------------------------------------------------------------------------

    int window_slots = 0;

    task automatic expect_corrections_clear(input string what);
        logic [31:0] values [8];
        bit dirty;
        dirty = 1'b0;
        for (int a = 0; a < 4; a++) begin
            read_ok(ADDR_DCORR0 + 12'(4 * a), values[a]);
            read_ok(ADDR_PCORR0 + 12'(4 * a), values[4 + a]);
        end
        foreach (values[i]) if (values[i] !== 32'd0) dirty = 1'b1;
        if (dirty) begin
            $display("arm_clear: %s, DCORR and PCORR not cleared", what);
            fail($sformatf("%s: DCORR0..3 %h %h %h %h, PCORR0..3 %h %h %h %h, expected 0", what,
                           values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]));
        end else begin
            $display("arm_clear: %s, DCORR and PCORR cleared", what);
        end
    endtask

    // The old run is the case itself up to the slot where the command is
    // issued. It is compared with the model that far, since the command
    // cannot act earlier.
    task automatic run_until_window_end(input int offset, output int issue_index);
        restart_stimulus(1);
        compare_from = stim_start;
        issue_index  = case_epoch + 3 * window_slots - 1 + offset;
        compare_to   = stim_start + longint'(issue_index);
        while (stim_index < issue_index) @(negedge clk_smp);
        wait_bus_idle();
        phase_seen  = 1'b0;
        phase_watch = 1'b1;
    endtask

    // Slot of the access, counted from the last slot of window 2
    function automatic longint access_after_window();
        return access_edge() - release_edge - 5 - stim_start - longint'(case_epoch + 3 * window_slots - 1);
    endfunction

    task automatic stop_then_arm(input int offset);
        int issue_index;
        int stop_ticket;
        int arm_ticket;
        longint landed;
        string what;
        run_until_window_end(offset, issue_index);
        stop_ticket = issue_write(ADDR_CTRL, CTRL_LOOP_EN | CTRL_STOP);
        arm_ticket  = issue_write(ADDR_CTRL, CTRL_LOOP_EN | CTRL_ARM);
        ahb_wait(arm_ticket);
        landed = access_after_window();
        what = $sformatf("STOP at slot %0d after a window end, then ARM", landed);
        if (tk_resp[slot_of(stop_ticket)] != RESP_OKAY || tk_resp[slot_of(arm_ticket)] != RESP_OKAY) begin
            fail($sformatf("%s: not OKAY", what));
        end
        stop_stimulus();
        compare_from = NO_SLOT;
        arm_expect_status(what);
        expect_corrections_clear(what);

        // the new run starts from a cleared loop, as the model's case does
        restart_stimulus(1);
        compare_from = stim_start;
        compare_to   = NO_SLOT;
        launch_host_traffic();
        wait_case_outputs();
        compare_from = NO_SLOT;

        // back to armed, with the loop at rest before ARM
        write_ok(ADDR_CTRL, CTRL_LOOP_EN | CTRL_STOP);
        stop_stimulus();
        repeat (100) @(negedge clk_smp);
        arm_expect(CTRL_LOOP_EN | CTRL_ARM, 32'h5, "ARM at rest");
    endtask

    task automatic arm_expect_status(input string what);
        logic [31:0] status;
        wait_armed(status);
        if (status !== 32'h5) fail($sformatf("%s: STATUS %h once armed, expected 5", what, status));
    endtask

    task automatic arm_while_running(input int offset);
        int issue_index;
        int ticket;
        longint landed;
        string what;
        run_until_window_end(offset, issue_index);
        ticket = issue_write(ADDR_CTRL, CTRL_LOOP_EN | CTRL_ARM);
        ahb_wait(ticket);
        landed = access_after_window();
        what = $sformatf("ARM while running at slot %0d after a window end", landed);
        if (tk_resp[slot_of(ticket)] != RESP_OKAY) fail($sformatf("%s: not OKAY", what));
        repeat (100) @(negedge clk_smp);
        stop_stimulus();
        compare_from = NO_SLOT;
        expect_reg(ADDR_STATUS, STATUS_BANK, 32'hFFFF_FFFF);
        expect_corrections_clear(what);
        arm_expect(CTRL_LOOP_EN | CTRL_ARM, 32'h5, "second ARM");
    endtask

    task automatic test_arm_clear();
        power_on();
        load_case("arm_clear");
        for (int i = 0; i < cfg_count; i++) begin
            if (case_cfg[i][43:32] == ADDR_N_INT) window_slots = 2 * int'(case_cfg[i][13:0]);
        end
        if (window_slots == 0) fatal("case arm_clear does not set N_INT");
        watchdog_cycles = 400000;
        configure_case();

        for (int offset = -28; offset <= 8; offset += 2) stop_then_arm(offset);
        for (int offset = -28; offset <= 16; offset += 4) arm_while_running(offset);
        expect_no_loss();
        $display("arm_clear: %0d outputs of the case's runs compared, %0d mismatches", xfer_count, mismatches);
    endtask

    // -------------------------------------------------------------------------
    // rst_n against the coefficient SRAMs
    // -------------------------------------------------------------------------

    logic [31:0] coef_expect [2][256][2];
    logic [31:0] coef_other  [2][256][2];
    bit          coef_open   [2][256][2];

    function automatic logic [31:0] coef_pattern(input int bank, input int entry, input int word);
        logic [7:0] low;
        low = 8'(entry);
        if (word == 0) return {low, (bank != 0) ? 8'hC3 : 8'h3C, ~low, (bank != 0) ? 8'hA5 : 8'h5A};
        return {16'h0000, low ^ ((bank != 0) ? 8'h96 : 8'h69), ~low};
    endfunction

    function automatic logic [11:0] coef_addr(input int entry, input int word);
        return ADDR_COEF + 12'(8 * entry + 4 * word);
    endfunction

    // The window reaches bank COEF_BANK while the other one is active
    task automatic fill_bank(input int bank);
        for (int k = 0; k < 256; k++) begin
            for (int w = 0; w < 2; w++) begin
                coef_expect[bank][k][w] = coef_pattern(bank, k, w);
                coef_open[bank][k][w] = 1'b0;
                write_ok(coef_addr(k, w), coef_expect[bank][k][w]);
            end
        end
    endtask

    // A word cut by rst_n holds its old or its new value whole, and then
    // keeps the one it holds.
    task automatic check_bank(input int bank, input string when);
        int tickets [32];
        int bad;
        int cut_new;
        logic [31:0] data;
        bad = 0;
        cut_new = 0;
        for (int base = 0; base < 512; base += 32) begin
            for (int i = 0; i < 32; i++) tickets[i] = issue_read(coef_addr((base + i) / 2, (base + i) % 2));
            for (int i = 0; i < 32; i++) begin
                int k;
                int w;
                k = (base + i) / 2;
                w = (base + i) % 2;
                ahb_wait(tickets[i]);
                data = tk_rdata[slot_of(tickets[i])];
                if (tk_resp[slot_of(tickets[i])] != RESP_OKAY) begin
                    fail($sformatf("%s: read of bank %0d entry %02h word %0d not OKAY", when, bank, k, w));
                end else if (coef_open[bank][k][w] && data === coef_other[bank][k][w]) begin
                    cut_new = cut_new + 1;
                    coef_expect[bank][k][w] = data;
                    coef_open[bank][k][w] = 1'b0;
                end else if (data !== coef_expect[bank][k][w]) begin
                    bad = bad + 1;
                    fail($sformatf("%s: bank %0d entry %02h word %0d reads %h, expected %h%s", when, bank, k, w,
                                   data, coef_expect[bank][k][w],
                                   coef_open[bank][k][w] ? $sformatf(" or %h", coef_other[bank][k][w]) : ""));
                end else begin
                    coef_open[bank][k][w] = 1'b0;
                end
            end
        end
        $display("%s: bank %0d read back, %0d words wrong, %0d cut writes found whole", when, bank, bad, cut_new);
    endtask

    // Bank 0 is active after rst_n, so bank 1 is read first
    task automatic check_banks(input string when);
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        check_bank(1, when);
        write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
        expect_reg(ADDR_STATUS, STATUS_BANK, 32'hFFFF_FFFF);
        check_bank(0, when);
    endtask

    task automatic rst_n_at(input longint target_ps, input int ticket, input string what);
        wait_until_ps(target_ps);
        assert_smp();
        check_in_flight(ticket, what);
        while ($realtime < rst_assert_ns + real'(RESET_MIN_PS) / 1000.0) @(negedge bus_clk);
        release_smp();
        wait_sample_ready();
    endtask

    // rst_n alone, a few ns after a clk_smp edge counted from the access
    // edge of a window write (the edge whose clk_s4 edge closes the write
    // cycle) or of an ARM (whose segment-load burst starts two clk_s4 cycles
    // later and lasts 16). The SRAM pin check of tb/sim.mk's build fails
    // the run on any pin change away from a clk_smp edge.
    task automatic test_rst_coef();
        int window_edge  [10] = '{0, 0, 0, -1, -2, -3, -4, -5, -6, 1};
        int window_delay [10] = '{500, 1500, 2500, 1000, 2000, 700, 1200, 2200, 400, 1000};
        int burst_edge   [6]  = '{13, 21, 31, 37, 45, 55};
        int burst_delay  [6]  = '{800, 1600, 2400, 500, 2000, 1200};
        int ticket;
        int entry;
        int word;
        longint target;
        logic [31:0] value;

        power_on();
        if (!ram_check_bound) fatal("the coefficient SRAM pin check is not built in (tb/sim.mk)");
        if (!store_check_bound) fatal("the store reset check is not built in (tb/sim.mk)");
        watchdog_cycles = 200000;
        wait_sample_ready();

        // both banks full, bank 0 active and bank 1 in the window
        write_ok(ADDR_CTRL, CTRL_COEF_BANK);
        fill_bank(1);
        write_ok(ADDR_CTRL, CTRL_SWAP_REQ);
        fill_bank(0);
        write_ok(ADDR_CTRL, CTRL_SWAP_REQ | CTRL_COEF_BANK);
        expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);

        // window writes to the inactive bank 1
        foreach (window_edge[i]) begin
            entry = (37 * i + 11) % 256;
            word  = i % 2;
            write_ok(ADDR_CTRL, CTRL_COEF_BANK);
            value = word ? (~coef_expect[1][entry][word] & 32'h0000_FFFF) : ~coef_expect[1][entry][word];
            coef_other[1][entry][word] = value;
            coef_open[1][entry][word] = 1'b1;
            wait_bus_idle();
            phase_seen  = 1'b0;
            phase_watch = 1'b1;
            ticket = issue_write(coef_addr(entry, word), value);
            wait (phase_seen);
            target = edge_ps(access_edge() + window_edge[i]) + window_delay[i];
            $display("rst_coef: rst_n %0d ps after edge %0d of the window write to entry %02h word %0d",
                     window_delay[i], window_edge[i], entry, word);
            rst_n_at(target, ticket, "window write");

            // a cut write that still ended OKAY took place
            if (tk_resp[slot_of(ticket)] == RESP_OKAY) begin
                coef_expect[1][entry][word] = value;
                coef_open[1][entry][word] = 1'b0;
            end
        end
        check_banks("after rst_n in window writes");

        // segment-load bursts after ARM
        foreach (burst_edge[i]) begin
            wait_bus_idle();
            phase_seen  = 1'b0;
            phase_watch = 1'b1;
            ticket = issue_write(ADDR_CTRL, CTRL_ARM);
            wait (phase_seen);
            target = edge_ps(access_edge() + burst_edge[i]) + burst_delay[i];
            $display("rst_coef: rst_n %0d ps after edge %0d of ARM", burst_delay[i], burst_edge[i]);
            rst_n_at(target, ticket, "ARM");
        end
        check_banks("after rst_n in segment loads");
        if (xfer_count == 0) fail("no output transfer");
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    initial begin : main
        longint period_ps;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 0;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;

        period_ps = longint'(period_ns * 1000.0);
        smp_high_ps = period_ps / 2;
        smp_low_ps = period_ps - smp_high_ps;
        rng_state = 32'h6D2B_79F5 ^ (32'(seed) * 32'h9E37_79B9);
        if (rng_state == 32'd0) rng_state = 32'h1;
        void'(rand32());
        hclk_phase_ps = 100 + longint'(rand32() % 9800);
        $display("test=%s seed=%0d clk_smp %0d ps, hclk 10000 ps from %0d ps",
                 test_name, seed, period_ps, hclk_phase_ps);

        case (test_name)
            "workload":    test_workload();
            "delay_ends":  test_plain_case("delay_ends", 2);
            "segments":    test_plain_case("segments", 3);
            "loop":        test_plain_case("loop", 1);
            "valid_gaps":  test_plain_case("valid_gaps", 2);
            "upper_clamp": test_plain_case("upper_clamp", 3);
            "antiphase":   test_plain_case("antiphase", 0);
            "epoch_phase": test_epoch_phase();
            "fifo":        test_fifo();
            "rst_smp":     test_rst_smp();
            "rst_ahb":     test_rst_ahb();
            "rst_both":    test_rst_both();
            "ahb":         test_ahb();
            "test_mode":   test_test_mode();
            "arm_epoch":   test_arm_epoch();
            "arm_clear":   test_arm_clear();
            "rst_coef":    test_rst_coef();
            default:       fatal($sformatf("unknown test %s", test_name));
        endcase

        if (first_bad >= 0) $display("first failing slot %0d, %0d output mismatches", first_bad, mismatches);
        $display("run: %0d clk_smp cycles, %0d bus cycles", smp_cycles, bus_cycles);
        finish_run();
    end

endmodule
