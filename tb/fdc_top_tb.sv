// ============================================================================
// fdc_top_tb.sv    Self-checking testbench of fdc_top
// ============================================================================

module fdc_top_tb;

    // ========================================================================
    // Register map and codes
    // ========================================================================

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_STATUS      = 12'h008;
    localparam logic [11:0] ADDR_LOOP_MAX    = 12'h00c;
    localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h010;
    localparam logic [11:0] ADDR_BLOCK_MAX   = 12'h014;
    localparam logic [11:0] ADDR_WEIGHT      = 12'h800;

    localparam logic [31:0] ID_VALUE         = 32'h4644_4301;
    localparam logic [31:0] IDCODE_VALUE     = 32'h1fdc_0001;
    localparam logic [31:0] CTRL_ENABLE      = 32'h0000_0001;
    localparam logic [31:0] CTRL_LOAD        = 32'h0000_0002;

    localparam int STATE_OFF    = 0;
    localparam int STATE_LOAD   = 1;
    localparam int STATE_IDLE   = 2;
    localparam int STATE_DUAL   = 3;
    localparam int STATE_FADE   = 4;
    localparam int STATE_SINGLE = 5;
    localparam int STATE_MBIST  = 6;

    localparam logic [3:0] IR_IDCODE      = 4'b0001;
    localparam logic [3:0] IR_BIST_START  = 4'b0100;
    localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
    localparam logic [3:0] IR_BYPASS      = 4'b1111;

    // Minimum reset lengths and the output latency of the specification
    localparam real RST_N_MIN_NS        = 40.0;
    localparam real HRESETN_MIN_NS      = 40.0;
    localparam real TRST_N_MIN_NS       = 160.0;
    localparam int  OUTPUT_LATENCY      = 1704;
    localparam int  LATENCY_TOLERANCE   = 64;
    localparam int  COUNTER_LIMIT       = 65535;
    localparam int  SATURATION_GAP      = 70000;
    localparam int  LONE_SPACING        = 60;
    localparam int  SAMPLE_SPACING      = 5;
    localparam int  BLOCK_PERIOD        = 640;
    localparam int  LOOP_LIMIT          = 2400;
    localparam int  SLOW_PERIOD         = 780;
    localparam int  SLOW_LOOP_EXCESS    = 1554;
    localparam int  SWEEP_WAIT_LIMIT    = 600;
    localparam int  BIST_CYCLE_LIMIT    = 12000;
    localparam int  BIST_MIN_CYCLES     = 5000;
    localparam int  BIST_STOPPED_CYCLES = 5500;
    localparam int  REFUSAL_DELAY_FIRST = 10;
    localparam int  REFUSAL_DELAY_LAST  = 100;
    localparam int  REFUSAL_DELAY_STEP  = 3;

    // ========================================================================
    // Clocks, resets and run options
    // ========================================================================

    real    clk_period_ns;
    real    hclk_period_ns;
    real    tck_period_ns;
    real    hclk_phase_ns;
    int     seed;
    string  test_name;
    string  case_name;

    logic   clk;
    logic   hclk;
    logic   tck;
    logic   rst_n;
    logic   hresetn;
    logic   tst_trst_n;

    logic   clocks_ready;

    initial begin
        clk            = 1'b0;
        hclk           = 1'b0;
        tck            = 1'b0;
        rst_n          = 1'b1;
        hresetn        = 1'b1;
        tst_trst_n     = 1'b1;
        clocks_ready   = 1'b0;
        hclk_period_ns = 10.0;
        tck_period_ns  = 40.0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 7.5;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "";
        end
        hclk_phase_ns = real'((seed * 37) % 100) / 10.0;
        clocks_ready  = 1'b1;
    end

    initial begin
        wait (clocks_ready);
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // hclk is asynchronous to clk, with a phase that moves with the seed
    initial begin
        wait (clocks_ready);
        #(hclk_phase_ns + 0.3);
        forever begin
            #(hclk_period_ns / 2.0);
            hclk = ~hclk;
        end
    end

    // The JTAG driver can hold tck at 0 by skipping its rising edges
    logic tck_stop;

    initial begin
        wait (clocks_ready);
        #(1.7);
        forever begin
            #(tck_period_ns / 2.0);
            if (tck || !tck_stop) begin
                tck = ~tck;
            end
        end
    end

    // ========================================================================
    // Design and bench units
    // ========================================================================

    logic [11:0] smp_a_i;
    logic [11:0] smp_a_q;
    logic [11:0] smp_b_i;
    logic [11:0] smp_b_q;
    logic        smp_valid;
    logic        smp_start;
    logic [2:0]  smp_tag;

    logic [15:0] sym_i;
    logic [15:0] sym_q;
    logic        sym_valid;
    logic        sym_start;
    logic [2:0]  sym_tag;

    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;

    logic        tst_tms;
    logic        tst_tdi;
    logic        tst_tdo;
    logic [11:0] tst_scan_out;

    fdc_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .tck           (tck),
        .tst_trst_n    (tst_trst_n),
        .smp_a_i       (smp_a_i),
        .smp_a_q       (smp_a_q),
        .smp_b_i       (smp_b_i),
        .smp_b_q       (smp_b_q),
        .smp_valid     (smp_valid),
        .smp_start     (smp_start),
        .smp_tag       (smp_tag),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_valid     (sym_valid),
        .sym_start     (sym_start),
        .sym_tag       (sym_tag),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .tst_tms       (tst_tms),
        .tst_tdi       (tst_tdi),
        .tst_tdo       (tst_tdo),
        .tst_mode      (1'b0),
        .tst_scan_en   (1'b0),
        .tst_scan_in   (12'h000),
        .tst_scan_out  (tst_scan_out)
    );

    fdc_tb_ahb_master u_ahb (
        .hclk      (hclk),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata)
    );

    fdc_tb_jtag_driver u_jtag (
        .tck      (tck),
        .tms      (tst_tms),
        .tdi      (tst_tdi),
        .tdo      (tst_tdo),
        .tck_stop (tck_stop)
    );

    fdc_tb_sample_driver u_samples (
        .clk       (clk),
        .smp_a_i   (smp_a_i),
        .smp_a_q   (smp_a_q),
        .smp_b_i   (smp_b_i),
        .smp_b_q   (smp_b_q),
        .smp_valid (smp_valid),
        .smp_start (smp_start),
        .smp_tag   (smp_tag)
    );

    fdc_tb_symbol_monitor u_monitor (
        .clk       (clk),
        .sym_valid (sym_valid),
        .sym_start (sym_start),
        .sym_tag   (sym_tag),
        .sym_i     (sym_i),
        .sym_q     (sym_q)
    );

    fdc_tb_scenario u_scenario ();

    // ========================================================================
    // Reporting and random numbers
    // ========================================================================

    int          errors;
    logic [31:0] random_state;

    initial begin
        errors       = 0;
        random_state = 32'h2545_f491;
    end

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 40) begin
            $display("BENCH FAIL %s (%0t)", text, $time);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0t] %s", $time, text);
    endfunction

    // xorshift, so that a run repeats exactly for a given seed
    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    function automatic longint cycle_now();
        return u_samples.cycle;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(negedge hclk);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    // Several processes share the master, one transfer at a time.
    logic ahb_busy;

    initial begin
        ahb_busy = 1'b0;
    end

    task automatic ahb_lock();
        while (ahb_busy) begin
            @(negedge hclk);
        end
        ahb_busy = 1'b1;
    endtask

    task automatic ahb_unlock();
        ahb_busy = 1'b0;
    endtask

    task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits);
        ahb_lock();
        u_ahb.transfer(write, address, wdata, 3'b010, rdata, error);
        waits = u_ahb.last_waits;
        if (u_ahb.last_timeout) begin
            fail($sformatf("AHB %s of 0x%03h never ended", write ? "write" : "read", address));
        end
        if (u_ahb.last_error_shape) begin
            fail($sformatf("AHB %s of 0x%03h: ERROR response not two cycles long", write ? "write" : "read", address));
        end
        ahb_unlock();
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        reg_access(1'b1, address, wdata, rdata, error, waits);
        if (error) begin
            fail($sformatf("AHB write of 0x%03h refused", address));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
        logic error;
        int   waits;
        reg_access(1'b0, address, 32'h0, rdata, error, waits);
        if (error) begin
            fail($sformatf("AHB read of 0x%03h refused", address));
        end
    endtask

    // A refusal known at the address phase ends in the second data-phase cycle.
    task automatic expect_refused(input logic write, input logic [11:0] address, input int wait_limit,
                                  input string where);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        reg_access(write, address, 32'h5a5a_a5a5, rdata, error, waits);
        if (!error) begin
            fail($sformatf("%s: AHB %s of 0x%03h not refused", where, write ? "write" : "read", address));
        end else if (waits > wait_limit) begin
            fail($sformatf("%s: ERROR for 0x%03h after %0d wait states", where, address, waits));
        end
    endtask

    task automatic read_status(output int state, output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
        state = int'(status[2:0]);
    endtask

    task automatic wait_state(input int state, input int hclk_limit, input string where);
        int          now;
        logic [31:0] status;
        int          polls;
        polls = 0;
        read_status(now, status);
        while (now != state && polls * 8 < hclk_limit) begin
            wait_hclk(5);
            read_status(now, status);
            polls = polls + 1;
        end
        if (now != state) begin
            fail($sformatf("%s: STATE is %0d, expected %0d", where, now, state));
        end
    endtask

    task automatic check_sticky(input logic [3:0] expected, input string where);
        int          state;
        logic [31:0] status;
        read_status(state, status);
        if (status[11:8] != expected) begin
            fail($sformatf("%s: STATUS sticky bits 0x%01h (FRAME_ERR, OVERRUN, OVERFLOW, UNDERRUN), expected 0x%01h",
                           where, status[11:8], expected));
        end
    endtask

    task automatic check_sticky_clear(input string where);
        check_sticky(4'h0, where);
    endtask

    function automatic logic [11:0] weight_address(input int bin, input logic high);
        return ADDR_WEIGHT + 12'(bin * 8) + (high ? 12'd4 : 12'd0);
    endfunction

    // ========================================================================
    // Scenario steps
    // ========================================================================

    task automatic enter_load();
        reg_write(ADDR_CTRL, CTRL_LOAD);
        wait_state(STATE_LOAD, 200, "enter LOAD");
    endtask

    task automatic load_weights();
        enter_load();
        for (int k = 0; k < 256; k++) begin
            reg_write(weight_address(k, 1'b0), u_scenario.weight_words[k][31:0]);
            reg_write(weight_address(k, 1'b1), u_scenario.weight_words[k][63:32]);
        end
    endtask

    // Leave LOAD with the first CTRL value of the scenario
    task automatic start_scenario();
        logic [31:0] status;
        int          state;
        load_weights();
        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "leave LOAD");
        read_status(state, status);
        if (!status[3]) begin
            fail("STATUS.LOADED clear after LOAD");
        end
        reg_write(ADDR_STATUS, 32'h0000_0f00);
        reg_write(ADDR_LOOP_MAX, 32'h0);
        reg_write(ADDR_BLOCK_MAX, 32'h0);
        reg_write(ADDR_BLOCK_COUNT, 32'h0);
    endtask

    // Compare the weight bank with the model, read through the window in LOAD
    task automatic check_weights(input int output_block, input string where);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] want;
        int          wrong;
        enter_load();
        wrong = 0;
        for (int k = 0; k < 256; k++) begin
            reg_read(weight_address(k, 1'b0), low);
            reg_read(weight_address(k, 1'b1), high);
            want = u_scenario.weight_after(output_block, k);
            if ({high, low} != want) begin
                wrong = wrong + 1;
                if (wrong <= 4) begin
                    fail($sformatf("%s: weight of bin %0d is %016h, expected %016h", where, k, {high, low}, want));
                end
            end
        end
        if (wrong > 0) begin
            fail($sformatf("%s: %0d of 256 weights differ from the model", where, wrong));
        end
    endtask

    // Expected symbols of every output block that comes from the first
    // input_count input blocks
    task automatic expect_outputs(input int input_count);
        u_monitor.expected.delete();
        for (int j = 0; j < u_scenario.output_blocks; j++) begin
            if (u_scenario.input_block_of(j) < input_count) begin
                for (int i = 0; i < 128; i++) begin
                    u_monitor.expected.push_back(u_scenario.output_words[j * 128 + i]);
                end
            end
        end
        u_monitor.compare = 1'b1;
    endtask

    // Drive input blocks [first, last) of the scenario. A CTRL change is
    // written during the block before the one that samples it, at an offset
    // that moves with the seed.
    task automatic stream(input int first, input int last);
        int   from;
        int   to;
        int   block;
        logic [71:0] word;
        from  = u_scenario.block_first[first];
        to    = (last >= u_scenario.input_blocks) ? u_scenario.samples : u_scenario.block_first[last];
        block = first - 1;
        for (int i = from; i < to; i++) begin
            word = u_scenario.input_words[i];
            if (word[52]) begin
                block = block + 1;
                if (block == 2 && !history_defined) begin
                    fork
                        clear_first_overflow();
                    join_none
                end
                if (u_scenario.ctrl_for(block + 1) >= 0) begin
                    fork
                        ctrl_write_during(block, 32'(u_scenario.ctrl_for(block + 1)), random_range(2, 100));
                    join_none
                end
            end
            u_samples.send(int'(word[71:56]), word[52], word[50:48],
                           word[47:36], word[35:24], word[23:12], word[11:0]);
        end
    endtask

    // The first transform after power-up reads a window half that the SRAM
    // held at power-up, which can saturate and set OVERFLOW. Its flag is
    // cleared once, after that transform has ended.
    logic history_defined;

    initial begin
        history_defined = 1'b0;
    end

    task automatic clear_first_overflow();
        history_defined = 1'b1;
        reg_write(ADDR_STATUS, 32'h0000_0400);
    endtask

    task automatic ctrl_write_during(input int block, input logic [31:0] value, input int offset);
        wait_cycles(offset * 5);
        note($sformatf("CTRL = 0x%03h during block %0d, sample %0d", value, block, offset));
        reg_write(ADDR_CTRL, value);
    endtask

    // Wait until every expected symbol has left. The stream of one block
    // must not stall for longer than the loop of three blocks.
    task automatic wait_outputs(input string where);
        int     last_count;
        longint last_change;
        last_count  = u_monitor.symbols;
        last_change = cycle_now();
        while (u_monitor.expected.size() > 0) begin
            wait_cycles(16);
            if (u_monitor.symbols != last_count || u_samples.last_sample_cycle > last_change) begin
                last_count  = u_monitor.symbols;
                last_change = (u_samples.last_sample_cycle > cycle_now() - 16) ? u_samples.last_sample_cycle
                                                                                : cycle_now();
            end
            if (cycle_now() - last_change > 3 * BLOCK_PERIOD + OUTPUT_LATENCY) begin
                fail($sformatf("%s: output stalled with %0d symbols outstanding", where,
                               u_monitor.expected.size()));
                u_monitor.expected.delete();
            end
        end
    endtask

    // Largest interval between successive sym_start of one burst. The first
    // output block of a burst starts no interval.
    function automatic int largest_interval(input int first_start);
        int interval;
        int block;
        interval = 0;
        for (int i = first_start + 1; i < u_monitor.start_cycles.size(); i++) begin
            block = i - first_start;
            if (block < u_scenario.output_blocks
                && u_scenario.input_block_of(block) != u_scenario.input_block_of(block - 1) + 1) begin
                continue;
            end
            if (int'(u_monitor.start_cycles[i] - u_monitor.start_cycles[i - 1]) > interval) begin
                interval = int'(u_monitor.start_cycles[i] - u_monitor.start_cycles[i - 1]);
            end
        end
        return interval;
    endfunction

    function automatic logic burst_last(input int output_block);
        return output_block + 1 >= u_scenario.output_blocks
               || u_scenario.input_block_of(output_block + 1) != u_scenario.input_block_of(output_block) + 1;
    endfunction

    // At one sample per 5 cycles every sym_start interval of a burst is one
    // block period, except the last, which is one cycle shorter because no
    // sweep writes Y during pass 1 of the last inverse transform.
    task automatic check_block_spacing(input string name, input int first_start);
        int block;
        int interval;
        int expected;
        int checked;
        int last_checked;
        checked      = 0;
        last_checked = 0;
        for (int i = first_start + 1; i < u_monitor.start_cycles.size(); i++) begin
            block = i - first_start;
            if (block >= u_scenario.output_blocks
                || u_scenario.input_block_of(block) != u_scenario.input_block_of(block - 1) + 1) begin
                continue;
            end
            interval = int'(u_monitor.start_cycles[i] - u_monitor.start_cycles[i - 1]);
            expected = burst_last(block) ? BLOCK_PERIOD - 1 : BLOCK_PERIOD;
            if (interval != expected) begin
                fail($sformatf("%s: output block %0d starts %0d cycles after the previous one, expected %0d%s",
                               name, block, interval, expected, burst_last(block) ? " (last of its burst)" : ""));
            end
            checked      = checked + 1;
            last_checked = last_checked + int'(burst_last(block));
        end
        if (last_checked == 0) begin
            fail($sformatf("%s: no burst with two output blocks to check the sym_start spacing", name));
        end
        note($sformatf("%s: %0d sym_start intervals checked, %0d of them the last of a burst", name, checked,
                       last_checked));
    endtask

    // ------------------------------------------------------------------------
    // State sequence
    // ------------------------------------------------------------------------

    logic watching;
    logic watcher_done;
    int   states_seen [$];

    initial begin
        watching     = 1'b0;
        watcher_done = 1'b1;
    end

    task automatic watch_states();
        int          state;
        logic [31:0] status;
        states_seen.delete();
        watcher_done = 1'b0;
        while (watching) begin
            read_status(state, status);
            if (states_seen.size() == 0 || states_seen[states_seen.size() - 1] != state) begin
                states_seen.push_back(state);
            end
            wait_hclk(20);
        end
        read_status(state, status);
        if (states_seen.size() == 0 || states_seen[states_seen.size() - 1] != state) begin
            states_seen.push_back(state);
        end
        watcher_done = 1'b1;
    endtask

    function automatic string state_list(input int list [$]);
        string text;
        text = "";
        foreach (list[i]) begin
            text = {text, $sformatf("%0d ", list[i])};
        end
        return text;
    endfunction

    // A burst that starts before the previous one has released its last
    // error spectrum leaves no IDLE between them.
    function automatic int burst_gap(input int input_block);
        return int'(u_scenario.input_words[u_scenario.block_first[input_block]][71:56]);
    endfunction

    // Distinct states that the model's block modes imply, framed by IDLE
    function automatic void expected_states(output int list [$]);
        int state;
        int previous_block;
        list.delete();
        list.push_back(STATE_IDLE);
        previous_block = -1;
        for (int j = 0; j < u_scenario.output_blocks; j++) begin
            int block;
            block = u_scenario.input_block_of(j);
            if (previous_block >= 0 && block != previous_block + 1 && list[list.size() - 1] != STATE_IDLE
                && burst_gap(previous_block + 1) >= LOOP_LIMIT) begin
                list.push_back(STATE_IDLE);
            end
            previous_block = block;
            case (u_scenario.mode_of(j))
                3'd0:    state = STATE_DUAL;
                3'd1:    state = STATE_FADE;
                default: state = STATE_SINGLE;
            endcase
            if (list[list.size() - 1] != state) begin
                list.push_back(state);
            end
        end
        if (list[list.size() - 1] != STATE_IDLE) begin
            list.push_back(STATE_IDLE);
        end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_rst_n(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_hresetn(input real length_ns);
        hresetn = 1'b0;
        #(length_ns);
        hresetn = 1'b1;
    endtask

    task automatic pulse_trst_n(input real length_ns);
        tst_trst_n = 1'b0;
        #(length_ns);
        tst_trst_n = 1'b1;
    endtask

    task automatic reset_all();
        #(1.0);
        rst_n      = 1'b0;
        hresetn    = 1'b0;
        tst_trst_n = 1'b0;
        #(100.0);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        #(100.0);
        tst_trst_n = 1'b1;
        wait_cycles(4);
        wait_hclk(4);
        u_monitor.armed = 1'b1;
    endtask

    // Read IDCODE from Test-Logic-Reset
    task automatic check_idcode(input string where);
        logic [63:0] data_out;
        u_jtag.idle(2);
        u_jtag.shift_dr(32, 64'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) begin
            fail($sformatf("%s: IDCODE 0x%08h", where, data_out[31:0]));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // Whole scenario at full load
    // ------------------------------------------------------------------------

    logic [31:0] loop_reference;

    initial begin
        loop_reference = 32'h0;
    end

    task automatic run_scenario(input string name, input logic print_figures);
        int          expected_list [$];
        logic [31:0] loop_max;
        logic [31:0] block_max;
        logic [31:0] block_count;
        int          first_start;
        int          interval;
        int          period;
        logic        slow;

        u_scenario.load(name);
        if (u_scenario.samples < 2 || u_scenario.output_blocks == 0) begin
            fail($sformatf("no vectors for scenario %s", name));
            return;
        end
        period = 128 * int'(u_scenario.input_words[1][71:56]);
        slow   = period >= SLOW_PERIOD;
        note($sformatf("scenario %s: %0d input blocks, %0d output blocks, block period %0d", name,
                       u_scenario.input_blocks, u_scenario.output_blocks, period));
        start_scenario();
        expect_outputs(u_scenario.input_blocks);
        first_start = u_monitor.start_cycles.size();
        note($sformatf("%s: traffic starts", name));

        watching = 1'b1;
        fork
            watch_states();
        join_none
        stream(0, u_scenario.input_blocks);
        wait_outputs(name);
        wait_state(STATE_IDLE, 4000, {name, " end of burst"});
        watching = 1'b0;
        wait (watcher_done);

        // States against the model's block modes
        expected_states(expected_list);
        if (state_list(states_seen) != state_list(expected_list)) begin
            fail($sformatf("%s: STATE sequence %s, expected %s", name, state_list(states_seen),
                           state_list(expected_list)));
        end

        // Counters
        reg_read(ADDR_LOOP_MAX, loop_max);
        reg_read(ADDR_BLOCK_MAX, block_max);
        reg_read(ADDR_BLOCK_COUNT, block_count);
        interval = largest_interval(first_start);
        note($sformatf("%s: LOOP_MAX %0d, BLOCK_MAX %0d, BLOCK_COUNT %0d, largest sym_start interval %0d",
                       name, loop_max, block_max, block_count, interval));
        if (print_figures) begin
            $display("FIGURE block_cycles %0d", interval);
            $display("FIGURE loop_cycles %0d", loop_max);
        end
        if (block_count != 32'(u_scenario.output_blocks)) begin
            fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", name, block_count, u_scenario.output_blocks));
        end
        if (int'(block_max) != interval) begin
            fail($sformatf("%s: BLOCK_MAX %0d differs from the measured %0d", name, block_max, interval));
        end
        if (interval > period) begin
            fail($sformatf("%s: sym_start interval %0d over %0d", name, interval, period));
        end
        if (loop_reference != 0 && loop_max != loop_reference) begin
            fail($sformatf("%s: LOOP_MAX %0d after the second burst, %0d in the first", name, loop_max,
                           loop_reference));
        end
        if (period == 128 * SAMPLE_SPACING) begin
            check_block_spacing(name, first_start);
        end

        // From a block period of 780 cycles on, pass 2 of every error
        // transform waits for the swap of E(n-1), which pulses ctl_overrun and
        // lengthens the loop by the block period.
        if (slow) begin
            $display("FIGURE slow_loop_cycles %0d", loop_max);
            if (int'(loop_max) != period + SLOW_LOOP_EXCESS) begin
                fail($sformatf("%s: LOOP_MAX %0d at block period %0d, expected %0d", name, loop_max, period,
                               period + SLOW_LOOP_EXCESS));
            end
            check_sticky(4'b0010, name);
        end else begin
            if (loop_max > LOOP_LIMIT || loop_max == 0) begin
                fail($sformatf("%s: LOOP_MAX %0d outside 1 to %0d", name, loop_max, LOOP_LIMIT));
            end
            check_sticky_clear(name);
        end
        check_weights(u_scenario.output_blocks - 1, name);
    endtask

    // ------------------------------------------------------------------------
    // Idle between bursts
    // ------------------------------------------------------------------------

    task automatic run_idle();
        int burst_end;
        u_scenario.load("idle");
        burst_end = 1;
        while (burst_end < u_scenario.input_blocks
               && u_scenario.input_words[u_scenario.block_first[burst_end]][71:56] < 16'd640) begin
            burst_end = burst_end + 1;
        end
        note($sformatf("idle: first burst of %0d blocks", burst_end));
        fork
            idle_checks(u_samples.samples, burst_end);
        join_none
        run_scenario("idle", 1'b0);
    endtask

    // Between the bursts: no output, IDLE, and the weight bank refused
    task automatic idle_checks(input int base, input int burst_end);
        int first_outputs;
        first_outputs = u_monitor.symbols + u_scenario.outputs_before(burst_end) * 128;
        wait (u_samples.samples >= base + burst_end * 128);

        // Clear LOOP_MAX before the last loop of the burst, which is shorter
        // than the steady state. The next burst must bring back the same maximum.
        wait_cycles(2000);
        reg_read(ADDR_LOOP_MAX, loop_reference);
        reg_write(ADDR_LOOP_MAX, 32'h0);
        wait (u_monitor.symbols >= first_outputs);
        u_monitor.quiet = 1'b1;
        wait_state(STATE_IDLE, 3000, "idle between bursts");
        expect_refused(1'b0, weight_address(17, 1'b0), 1, "IDLE");
        expect_refused(1'b1, weight_address(17, 1'b1), 1, "IDLE");
        wait (u_samples.samples > base + burst_end * 128);
        u_monitor.quiet = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Framing errors
    // ------------------------------------------------------------------------

    // One sample of the scenario's input with its own gap and start
    task automatic send_sample(input int index, input int gap, input logic start);
        logic [71:0] word;
        word = u_scenario.input_words[index];
        u_samples.send(gap, start, word[50:48], word[47:36], word[35:24], word[23:12], word[11:0]);
    endtask

    task automatic expect_status(input logic [3:0] sticky, input int state, input string where);
        int          now;
        logic [31:0] status;
        wait_hclk(8);
        read_status(now, status);
        if (status[11:8] != sticky) begin
            fail($sformatf("%s: STATUS sticky bits 0x%01h, expected 0x%01h", where, status[11:8], sticky));
        end
        if (state >= 0 && now != state) begin
            fail($sformatf("%s: STATE %0d, expected %0d", where, now, state));
        end
        reg_write(ADDR_STATUS, 32'h0000_0f00);
    endtask

    task automatic run_framing();
        logic [31:0] count;
        logic [31:0] first_count;
        int          first_blocks;

        u_scenario.load("workload");
        start_scenario();
        u_monitor.compare = 1'b0;

        // A sample without smp_start in IDLE is dropped
        send_sample(1, 16, 1'b0);
        expect_status(4'b0001, STATE_IDLE, "stray sample in IDLE");

        // Block A fills the history, block B ends early and is dropped,
        // block C is complete and is output
        for (int i = 0; i < 128; i++) begin
            send_sample(i, (i == 0) ? 16 : 5, i == 0);
        end

        // Block A is the first transform since power-up, so OVERFLOW is
        // cleared one block period later, after that transform and before
        // the one of block C.
        if (!history_defined) begin
            fork
                begin
                    wait_cycles(BLOCK_PERIOD);
                    clear_first_overflow();
                end
            join_none
        end
        for (int i = 128; i < 188; i++) begin
            send_sample(i, 5, i == 128);
        end
        for (int i = 256; i < 384; i++) begin
            send_sample(i, 5, i == 256);
        end

        // A 129th sample is dropped and the burst ends
        send_sample(384, 5, 1'b0);
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_IDLE, 4000, "framing end of burst");
        expect_status(4'b0001, STATE_IDLE, "short block and 129th sample");
        reg_read(ADDR_BLOCK_COUNT, count);
        if (count != 32'd1) begin
            fail($sformatf("framing: BLOCK_COUNT %0d, expected 1", count));
        end

        // A burst that opens with a short block. The first complete block
        // opens the burst and is not output, so five complete blocks give the
        // first four output blocks of the workload.
        first_blocks = u_monitor.blocks;
        first_count  = count;
        expect_outputs(5);
        for (int i = 0; i < 60; i++) begin
            send_sample(i, (i == 0) ? 16 : 5, i == 0);
        end
        for (int i = 0; i < 5 * 128; i++) begin
            send_sample(i, 5, i % 128 == 0);
        end
        wait_outputs("short first block");
        wait_state(STATE_IDLE, 4000, "short first block end of burst");
        expect_status(4'b0001, STATE_IDLE, "short first block");
        u_monitor.compare = 1'b0;
        reg_read(ADDR_BLOCK_COUNT, count);
        note($sformatf("short first block: %0d output blocks, BLOCK_COUNT up by %0d", u_monitor.blocks - first_blocks,
                       count - first_count));
        if (u_monitor.blocks != first_blocks + 4 || count != first_count + 4) begin
            fail($sformatf("short first block: %0d output blocks and BLOCK_COUNT up by %0d, expected 4",
                           u_monitor.blocks - first_blocks, count - first_count));
        end

        // A sample three cycles after the previous one is written but flagged
        first_blocks = u_monitor.blocks;
        for (int i = 0; i < 256; i++) begin
            send_sample(i, (i == 0) ? 16 : ((i == 140) ? 3 : 5), i == 0 || i == 128);
        end
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_IDLE, 4000, "overrun end of burst");
        expect_status(4'b0010, STATE_IDLE, "sample after 3 cycles");
        if (u_monitor.blocks != first_blocks + 1) begin
            fail($sformatf("overrun: %0d output blocks, expected 1", u_monitor.blocks - first_blocks));
        end

        // ENABLE cleared in a burst: samples ignored, complete blocks drain to OFF
        first_blocks = u_monitor.blocks;
        for (int i = 0; i < 300; i++) begin
            if (i == 290) begin
                reg_write(ADDR_CTRL, 32'h0);
            end
            send_sample(i, (i == 0) ? 16 : 5, i == 0 || i == 128 || i == 256);
        end
        for (int i = 300; i < 384; i++) begin
            send_sample(i, 5, 1'b0);
        end
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_OFF, 4000, "ENABLE cleared in a burst");
        if (u_monitor.blocks != first_blocks + 1) begin
            fail($sformatf("ENABLE cleared: %0d output blocks, expected 1", u_monitor.blocks - first_blocks));
        end

        run_enable_dip();

        // Legal traffic slower than the schedule
        run_scenario("workload_slow", 1'b0);

        run_underrun_clear();
    endtask

    // ------------------------------------------------------------------------
    // UNDERRUN cleared as soon as it is seen
    // ------------------------------------------------------------------------

    localparam int UNDERRUN_FAST_SAMPLES = 40;
    localparam int UNDERRUN_POLL_HCLK    = 9000;

    // Every second block has its last 40 samples 4 cycles apart, so it ends
    // 600 cycles after the previous one. Its sweep then starts 71 cycles
    // after the inverse transform of the previous block, and the Y writes
    // that win port A stretch pass 1 of that transform past the end of the
    // sweep, so the inverse transform waits for its engine and UNDERRUN is
    // set. One handshake sets the bit once, and the next one cannot follow
    // within two hclk cycles, so a read right after the clear reads it clear.
    task automatic run_underrun_clear();
        int          seen;
        int          returned;
        logic        stalled;
        int          state;
        logic [31:0] status;
        int          gap;

        u_scenario.load("workload");
        start_scenario();
        expect_outputs(u_scenario.input_blocks);
        fork
            begin
                ahb_lock();
                u_ahb.read_and_clear(ADDR_STATUS, 32'h0000_0800, UNDERRUN_POLL_HCLK, seen, returned, stalled);
                ahb_unlock();
            end
            for (int i = 0; i < u_scenario.samples; i++) begin
                if (i == 0) begin
                    gap = 16;
                end else if ((i / 128) % 2 == 1 && i % 128 >= 128 - UNDERRUN_FAST_SAMPLES) begin
                    gap = SAMPLE_SPACING - 1;
                end else begin
                    gap = SAMPLE_SPACING;
                end
                send_sample(i, gap, i % 128 == 0);
            end
        join
        wait_outputs("underrun");
        wait_state(STATE_IDLE, 4000, "underrun end of burst");

        note($sformatf("underrun: %0d reads showed UNDERRUN, %0d of them right after its clear", seen, returned));
        if (stalled) begin
            fail("underrun: a STATUS access was not zero-wait");
        end
        if (seen == 0) begin
            fail("underrun: UNDERRUN never seen at a block interval of 600 cycles, so its clear went unchecked");
        end
        if (returned != 0) begin
            fail($sformatf("underrun: UNDERRUN read set right after its W1C clear in %0d of %0d cases", returned, seen));
        end
        read_status(state, status);
        if (!status[9]) begin
            fail("underrun: OVERRUN clear after samples 4 cycles apart");
        end
        reg_write(ADDR_STATUS, 32'h0000_0f00);
    endtask

    // ------------------------------------------------------------------------
    // ENABLE cleared for a few cycles in a burst
    // ------------------------------------------------------------------------

    localparam int DIP_BLOCKS = 8;

    longint block_first_cycle [DIP_BLOCKS];
    longint block_end_cycle   [DIP_BLOCKS];
    logic   block_output      [DIP_BLOCKS];
    longint dip_clear_cycle;
    longint dip_set_cycle;

    task automatic enable_dip(input int sample, input int delay, input int low_cycles, input logic [31:0] value);
        wait (u_samples.samples >= sample);
        wait_cycles(delay);
        reg_write(ADDR_CTRL, value & ~CTRL_ENABLE);
        dip_clear_cycle = cycle_now();
        wait_cycles(low_cycles);
        reg_write(ADDR_CTRL, value);
        dip_set_cycle = cycle_now();
    endtask

    // Blocks of the workload at one sample per 5 cycles, with the first
    // sample of block late_block given late_gap instead
    task automatic send_blocks(input int count, input int late_block, input int late_gap);
        int gap;
        for (int b = 0; b < count; b++) begin
            for (int i = 0; i < 128; i++) begin
                gap = (i > 0) ? SAMPLE_SPACING : ((b == 0) ? 16 : ((b == late_block) ? late_gap : SAMPLE_SPACING));
                send_sample(b * 128 + i, gap, i == 0);
                if (i == 0) begin
                    block_first_cycle[b] = u_samples.last_sample_cycle;
                end
            end
            block_end_cycle[b] = u_samples.last_sample_cycle;
        end
    endtask

    // Every sym_start since first_start must lie OUTPUT_LATENCY cycles after
    // T of a block marked for output, and each such block must have one.
    task automatic check_output_blocks(input string name, input int first_start, input int count);
        longint start;
        int     block;
        int     found [DIP_BLOCKS];
        int     expected;
        logic [31:0] block_count;

        foreach (found[b]) found[b] = 0;
        for (int i = first_start; i < u_monitor.start_cycles.size(); i++) begin
            start = u_monitor.start_cycles[i];
            block = -1;
            for (int b = 0; b < count; b++) begin
                if (start >= block_end_cycle[b] + OUTPUT_LATENCY - LATENCY_TOLERANCE
                    && start <= block_end_cycle[b] + OUTPUT_LATENCY + LATENCY_TOLERANCE) begin
                    block = b;
                end
            end
            if (block < 0) begin
                fail($sformatf("%s: sym_start in cycle %0d matches no block", name, start));
            end else begin
                note($sformatf("%s: block %0d output, sym_start %0d cycles after its T", name, block,
                               start - block_end_cycle[block]));
                found[block] = found[block] + 1;
                if (!block_output[block]) begin
                    fail($sformatf("%s: block %0d output (sym_start %0d cycles after its T), but it must not be",
                                   name, block, start - block_end_cycle[block]));
                end
            end
        end

        expected = 0;
        for (int b = 0; b < count; b++) begin
            expected = expected + int'(block_output[b]);
            if (block_output[b] && found[b] != 1) begin
                fail($sformatf("%s: block %0d has %0d sym_start, expected 1", name, b, found[b]));
            end
        end
        reg_read(ADDR_BLOCK_COUNT, block_count);
        if (block_count != 32'(expected)) begin
            fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", name, block_count, expected));
        end
    endtask

    // ENABLE cleared and set again ends the burst, so the next complete block
    // opens a new burst and is not output.
    task automatic run_enable_dip();
        logic [31:0] value;
        int          first_start;
        int          base;

        value = u_scenario.ctrl_for(0);
        u_monitor.compare = 1'b0;

        // Cleared inside block 4 after sample 119, set again 25 cycles later,
        // and block 5 on time. Block 4 is dropped and block 5 opens a burst.
        reg_write(ADDR_CTRL, value);
        wait_state(STATE_IDLE, 200, "IDLE before the ENABLE dip in a block");
        reg_write(ADDR_BLOCK_COUNT, 32'h0);
        reg_write(ADDR_STATUS, 32'h0000_0f00);
        first_start  = u_monitor.start_cycles.size();
        base         = u_samples.samples;
        block_output = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
        fork
            enable_dip(base + 4 * 128 + 120, 0, 25, value);
        join_none
        send_blocks(8, -1, 0);
        if (dip_clear_cycle - 3 < block_end_cycle[3] + 115 * SAMPLE_SPACING
            || dip_set_cycle + 3 >= block_first_cycle[5]) begin
            fail($sformatf("ENABLE dip in block 4: CTRL writes done in cycles %0d and %0d, outside block 4",
                           dip_clear_cycle, dip_set_cycle));
        end
        note($sformatf("ENABLE dip in block 4: CTRL writes done %0d and %0d cycles after its sample 119",
                       dip_clear_cycle - (block_first_cycle[4] + 119 * SAMPLE_SPACING),
                       dip_set_cycle - (block_first_cycle[4] + 119 * SAMPLE_SPACING)));
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_IDLE, 4000, "ENABLE dip in block 4, end of burst");
        check_output_blocks("ENABLE dip in block 4", first_start, 8);

        // Cleared 12 cycles after T of block 3 and set 14 cycles later, with
        // block 4 starting 40 cycles after T. Block 4 opens a burst.
        reg_write(ADDR_BLOCK_COUNT, 32'h0);
        reg_write(ADDR_STATUS, 32'h0000_0f00);
        first_start  = u_monitor.start_cycles.size();
        base         = u_samples.samples;
        block_output = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
        fork
            enable_dip(base + 4 * 128, 10, 11, value);
        join_none
        send_blocks(7, 4, 40);
        if (dip_clear_cycle - 3 < block_end_cycle[3] || dip_set_cycle + 3 >= block_first_cycle[4]) begin
            fail($sformatf("ENABLE dip between blocks 3 and 4: CTRL writes done in cycles %0d and %0d, T %0d, next start %0d",
                           dip_clear_cycle, dip_set_cycle, block_end_cycle[3], block_first_cycle[4]));
        end
        note($sformatf("ENABLE dip between blocks 3 and 4: CTRL writes done %0d and %0d cycles after T",
                       dip_clear_cycle - block_end_cycle[3], dip_set_cycle - block_end_cycle[3]));
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_IDLE, 4000, "ENABLE dip between blocks, end of burst");
        check_output_blocks("ENABLE dip between blocks 3 and 4", first_start, 7);
    endtask

    // ------------------------------------------------------------------------
    // LOAD before traffic
    // ------------------------------------------------------------------------

    task automatic run_load();
        int          state;
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] rdata_1;
        logic [31:0] rdata_2;
        logic        error_1;
        logic        error_2;
        int          blocks;

        u_scenario.load("workload");
        reg_read(ADDR_ID, value);
        if (value != ID_VALUE) begin
            fail($sformatf("ID 0x%08h", value));
        end
        read_status(state, status);
        if (state != STATE_OFF || status[3]) begin
            fail($sformatf("after reset STATUS 0x%08h, expected OFF and not LOADED", status));
        end

        // ENABLE is not taken before the weights are loaded
        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        u_monitor.quiet = 1'b1;
        stream(0, 3);
        wait_cycles(3 * BLOCK_PERIOD);
        read_status(state, status);
        if (state != STATE_OFF) begin
            fail($sformatf("ENABLE before LOAD: STATE %0d, expected OFF", state));
        end
        u_monitor.quiet = 1'b0;

        // Load, read back, and check the write mask of each half
        load_weights();
        for (int k = 0; k < 256; k++) begin
            reg_read(weight_address(k, 1'b0), rdata_1);
            reg_read(weight_address(k, 1'b1), rdata_2);
            if ({rdata_2, rdata_1} != u_scenario.weight_words[k]) begin
                fail($sformatf("LOAD: bin %0d reads %08h_%08h", k, rdata_2, rdata_1));
            end
        end
        reg_write(weight_address(9, 1'b0), 32'hdead_beef);
        reg_read(weight_address(9, 1'b1), value);
        if (value != u_scenario.weight_words[9][63:32]) begin
            fail("WEIGHT_LO write changed WEIGHT_HI");
        end

        // Write then read of one bin back to back
        ahb_lock();
        u_ahb.pair(1'b1, weight_address(9, 1'b1), 32'h1234_5678, 1'b0, weight_address(9, 1'b1), 32'h0,
                   rdata_1, error_1, rdata_2, error_2);
        ahb_unlock();
        if (error_1 || error_2 || rdata_2 != 32'h1234_5678) begin
            fail($sformatf("back-to-back write and read: %0b %0b 0x%08h", error_1, error_2, rdata_2));
        end
        reg_write(weight_address(9, 1'b0), u_scenario.weight_words[9][31:0]);
        reg_write(weight_address(9, 1'b1), u_scenario.weight_words[9][63:32]);

        // Traffic once loaded
        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "leave LOAD");
        read_status(state, status);
        if (!status[3]) begin
            fail("STATUS.LOADED clear after LOAD");
        end
        reg_write(ADDR_STATUS, 32'h0000_0f00);
        history_defined = 1'b0;
        blocks = 6;
        expect_outputs(blocks);
        stream(0, blocks);
        wait_outputs("load");
        wait_state(STATE_IDLE, 4000, "load end of burst");
        check_sticky_clear("load");
        check_weights(u_scenario.outputs_before(blocks) - 1, "load");
    endtask

    // ------------------------------------------------------------------------
    // Weight bank access during the sweep, and its refusals
    // ------------------------------------------------------------------------

    logic reading_weights;

    task automatic run_ahb_weights();
        logic [31:0] value;
        logic [63:0] final_word;
        u_scenario.load("workload");

        // Refusals before traffic
        expect_refused(1'b0, weight_address(0, 1'b0), 1, "OFF");
        expect_refused(1'b1, weight_address(0, 1'b0), 1, "OFF");
        reg_read(12'h100, value);
        if (value != 32'h0) begin
            fail($sformatf("unmapped offset reads 0x%08h", value));
        end
        size_refused(ADDR_CTRL, 3'b001);
        size_refused(ADDR_ID, 3'b000);
        size_refused(12'h006, 3'b010);

        // Reads from another process while the sweeps run
        reading_weights = 1'b1;
        fork
            read_weights_during_traffic(u_samples.samples);
        join_none
        run_scenario("workload", 1'b0);
        reading_weights = 1'b0;
        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "leave LOAD");
        expect_refused(1'b0, weight_address(3, 1'b1), 1, "IDLE");

        // rst_n held low: refused, and the bank untouched
        rst_n = 1'b0;
        wait_hclk(6);
        expect_refused(1'b0, weight_address(5, 1'b0), 1, "rst_n asserted");
        expect_refused(1'b1, weight_address(5, 1'b0), 1, "rst_n asserted");
        expect_refused(1'b0, ADDR_LOOP_MAX, 1, "rst_n asserted");
        rst_n = 1'b1;
        wait_cycles(4);
        reg_read(ADDR_CTRL, value);
        if (value != u_scenario.ctrl_for(0)) begin
            fail($sformatf("CTRL 0x%08h after rst_n alone", value));
        end
        enter_load();
        reg_read(weight_address(5, 1'b0), value);
        final_word = u_scenario.weight_after(u_scenario.output_blocks - 1, 5);
        if (value != final_word[31:0]) begin
            fail($sformatf("weight 0x%08h written while the clk domain was in reset", value));
        end
    endtask

    task automatic size_refused(input logic [11:0] address, input logic [2:0] size);
        logic [31:0] rdata;
        logic        error;
        ahb_lock();
        u_ahb.transfer(1'b1, address, 32'hffff_ffff, size, rdata, error);
        ahb_unlock();
        if (!error || u_ahb.last_error_shape) begin
            fail($sformatf("write of size %0d to 0x%03h not refused with a two-cycle ERROR", size, address));
        end
        reg_read(ADDR_CTRL, rdata);
        if (rdata != 32'h0) begin
            fail("refused write changed CTRL");
        end
    endtask

    // Each value read must be the weight after one of the recent sweeps
    task automatic read_weights_during_traffic(input int base);
        logic [31:0] rdata_1;
        logic [31:0] rdata_2;
        logic        error_1;
        logic        error_2;
        int          bin;
        int          finished;
        int          reads;
        int          waits;
        logic        error;

        reads = 0;
        wait (u_samples.samples > base + 128);
        while (reading_weights && u_samples.samples < base + u_scenario.samples) begin
            wait_cycles(random_range(50, 400));
            bin = random_range(0, 255);
            if (reads % 4 == 3) begin
                ahb_lock();
                u_ahb.pair(1'b0, weight_address(bin, 1'b0), 32'h0, 1'b0, weight_address(bin, 1'b1), 32'h0,
                           rdata_1, error_1, rdata_2, error_2);
                waits = u_ahb.max_waits;
                ahb_unlock();
                error = error_1 | error_2;
            end else begin
                reg_access(1'b0, weight_address(bin, reads % 2 == 1), 32'h0, rdata_1, error, waits);
                rdata_2 = rdata_1;
            end
            finished = (u_samples.samples - base) / 128;
            if (error) begin
                fail($sformatf("weight read of bin %0d refused during traffic", bin));
            end else if (waits > SWEEP_WAIT_LIMIT) begin
                fail($sformatf("weight read waited %0d cycles", waits));
            end else if (!weight_recent(bin, finished, rdata_1, rdata_2, reads % 4 == 3, reads % 2 == 1)) begin
                fail($sformatf("weight read of bin %0d during block %0d: %08h %08h matches no recent sweep",
                               bin, finished, rdata_2, rdata_1));
            end
            reads = reads + 1;
        end
        note($sformatf("%0d weight reads during traffic, largest wait %0d hclk", reads, u_ahb.max_waits));
    endtask

    function automatic logic weight_recent(input int bin, input int finished, input logic [31:0] first,
                                           input logic [31:0] second, input logic both, input logic high);
        for (int m = finished - 5; m <= finished; m++) begin
            if (m >= -1 && m < u_scenario.output_blocks) begin
                logic [63:0] word;
                word = u_scenario.weight_after(m, bin);
                if (both && word[31:0] == first && word[63:32] == second) begin
                    return 1'b1;
                end
                if (!both && (high ? word[63:32] : word[31:0]) == first) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Memory BIST through the test access port
    // ------------------------------------------------------------------------

    task automatic run_mbist();
        logic [3:0]  captured;
        logic [63:0] data_out;
        logic [31:0] status;
        int          state;
        longint      started;

        // TAP basics
        u_jtag.reset_to_idle();
        u_jtag.shift_ir(IR_IDCODE, captured);
        if (captured != 4'b0001) begin
            fail($sformatf("IR captures %04b", captured));
        end
        check_idcode("IDCODE");
        u_jtag.shift_ir_paused(IR_IDCODE, captured);
        if (captured != 4'b0001) begin
            fail($sformatf("IR captures %04b through Pause-IR", captured));
        end
        u_jtag.shift_dr_paused(32, 13, 64'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) begin
            fail($sformatf("IDCODE 0x%08h through Pause-DR", data_out[31:0]));
        end
        u_jtag.shift_ir(IR_BYPASS, captured);
        u_jtag.shift_dr(9, 64'h0a5, data_out);
        if (data_out[8:0] != {8'ha5, 1'b0}) begin
            fail($sformatf("BYPASS returns %03h", data_out[8:0]));
        end
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        u_jtag.shift_dr(40, 64'h0, data_out);
        if (data_out[39:0] != 40'h0) begin
            fail($sformatf("BIST_STATUS 0x%010h before any BIST", data_out[39:0]));
        end

        // Start from OFF
        u_jtag.shift_ir(IR_BIST_START, captured);
        u_jtag.idle(4);
        started = cycle_now();
        wait_state(STATE_MBIST, 100, "BIST start");

        // The weight bank and the sample input belong to BIST now
        expect_refused(1'b0, weight_address(1, 1'b0), 1, "MBIST");
        expect_refused(1'b1, weight_address(1, 1'b1), 1, "MBIST");
        u_monitor.quiet = 1'b1;
        u_scenario.load("workload");
        stream(0, 1);

        // A second start while BIST runs is ignored
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        u_jtag.shift_ir(IR_BIST_START, captured);
        u_jtag.idle(4);

        // March C- makes 5,120 operations on each SRAM, so no done bit can be
        // set before that many cycles have passed.
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        while (cycle_now() - started < BIST_MIN_CYCLES) begin
            @(negedge clk);
        end
        u_jtag.shift_dr(40, 64'h0, data_out);
        if (data_out[19:0] != 20'h0) begin
            fail($sformatf("BIST done bits 0x%05h before %0d cycles", data_out[19:0], BIST_MIN_CYCLES));
        end

        // Poll the status until every SRAM is done
        data_out = '0;
        while (data_out[19:0] != 20'hfffff && cycle_now() - started < BIST_CYCLE_LIMIT) begin
            u_jtag.idle(100);
            u_jtag.shift_dr(40, 64'h0, data_out);
        end
        note($sformatf("BIST_STATUS 0x%010h after %0d clk cycles", data_out[39:0], cycle_now() - started));
        if (data_out[19:0] != 20'hfffff) begin
            fail($sformatf("BIST done bits 0x%05h", data_out[19:0]));
        end
        if (data_out[39:20] != 20'h0) begin
            fail($sformatf("BIST fail bits 0x%05h", data_out[39:20]));
        end
        wait_state(STATE_OFF, 100, "after BIST");
        read_status(state, status);
        if (status[3]) begin
            fail("STATUS.LOADED still set after BIST");
        end
        u_monitor.quiet = 1'b0;

        // Outside OFF and IDLE a start only clears the status
        enter_load();
        u_jtag.shift_ir(IR_BIST_START, captured);
        u_jtag.idle(4);
        wait_hclk(20);
        read_status(state, status);
        if (state != STATE_LOAD) begin
            fail($sformatf("BIST start in LOAD: STATE %0d", state));
        end
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        u_jtag.shift_dr(40, 64'h0, data_out);
        if (data_out[39:0] != 40'h0) begin
            fail($sformatf("BIST start in LOAD left status 0x%010h", data_out[39:0]));
        end

        // Traffic after BIST, with no rst_n between them
        start_scenario();
        expect_outputs(5);
        stream(0, 5);
        wait_outputs("after BIST");
        wait_state(STATE_IDLE, 4000, "after BIST");
        check_sticky_clear("after BIST");
        check_weights(u_scenario.outputs_before(5) - 1, "after BIST");

        run_mbist_stopped_tck();
    endtask

    // The start is taken on the entry edge into Run-Test/Idle, so BIST must
    // run with tck held at 0 from the falling edge after that edge.
    task automatic run_mbist_stopped_tck();
        logic [3:0]  captured;
        logic [63:0] data_out;
        logic [31:0] status;
        int          state;
        int          previous;
        longint      entered;
        longint      first_mbist;

        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "IDLE before the stopped-tck BIST");
        u_jtag.shift_ir_stop(IR_BIST_START, captured);
        entered     = cycle_now();
        first_mbist = -1;
        previous    = STATE_IDLE;

        // STATE may only step from IDLE to MBIST and on to OFF
        while (cycle_now() - entered < BIST_STOPPED_CYCLES) begin
            read_status(state, status);
            if (state == STATE_MBIST && first_mbist < 0) begin
                first_mbist = cycle_now() - entered;
            end
            if (state != previous && !(previous == STATE_IDLE && state == STATE_MBIST)
                && !(previous == STATE_MBIST && state == STATE_OFF)) begin
                fail($sformatf("tck stopped in Run-Test/Idle: STATE %0d after %0d", state, previous));
            end
            previous = state;
            wait_hclk(8);
        end
        note($sformatf("tck stopped in Run-Test/Idle: MBIST first read %0d clk cycles after the entry edge, STATE %0d after %0d",
                       first_mbist, state, BIST_STOPPED_CYCLES));
        if (first_mbist < 0) begin
            fail($sformatf("tck stopped in Run-Test/Idle: STATE never read MBIST in %0d clk cycles", BIST_STOPPED_CYCLES));
        end
        if (state != STATE_OFF || status[3]) begin
            fail($sformatf("tck stopped in Run-Test/Idle: STATUS 0x%08h after %0d clk cycles, expected OFF and not LOADED",
                           status, BIST_STOPPED_CYCLES));
        end

        // Every done bit is set by now. Leaving Run-Test/Idle starts nothing.
        u_jtag.start_clock();
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        u_jtag.shift_dr(40, 64'h0, data_out);
        note($sformatf("tck stopped in Run-Test/Idle: status 0x%010h", data_out[39:0]));
        if (data_out[19:0] != 20'hfffff) begin
            fail($sformatf("tck stopped in Run-Test/Idle: BIST done bits 0x%05h %0d clk cycles after the entry edge",
                           data_out[19:0], cycle_now() - entered));
        end
        if (data_out[39:20] != 20'h0) begin
            fail($sformatf("tck stopped in Run-Test/Idle: BIST fail bits 0x%05h", data_out[39:20]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Each reset alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic run_resets();
        int          reset_block;
        int          offset;
        logic [31:0] value;
        logic [31:0] status;
        int          state;

        u_scenario.load("workload");

        // tst_trst_n: traffic is untouched, the TAP answers afterwards
        start_scenario();
        expect_outputs(u_scenario.input_blocks);
        fork
            trst_during_traffic(u_samples.samples + 4 * 128 + random_range(0, 127));
        join_none
        stream(0, u_scenario.input_blocks);
        wait_outputs("tst_trst_n");
        wait_state(STATE_IDLE, 4000, "tst_trst_n end of burst");
        check_sticky_clear("tst_trst_n");

        // hresetn: complete blocks are still output, then the state drains to OFF
        reset_block = 5;
        offset      = random_range(20, 100);
        start_scenario();
        expect_outputs(reset_block);
        fork
            hresetn_during_traffic(u_samples.samples + reset_block * 128 + offset);
        join_none
        stream(0, u_scenario.input_blocks);
        wait_outputs("hresetn");
        wait_state(STATE_OFF, 4000, "hresetn drain");
        read_status(state, status);
        if (!status[3]) begin
            fail("STATUS.LOADED cleared by hresetn");
        end
        check_weights(u_scenario.outputs_before(reset_block) - 1, "hresetn");

        // rst_n: blocks in flight are lost, the state is OFF and not loaded
        reset_block = 6;
        offset      = random_range(10, 60);
        start_scenario();
        expect_outputs(reset_block - 3);
        fork
            rst_n_during_traffic(u_samples.samples + reset_block * 128 + offset);
        join_none
        stream(0, reset_block + 2);
        wait_outputs("rst_n");
        wait_cycles(2 * BLOCK_PERIOD);
        u_monitor.quiet = 1'b0;
        read_status(state, status);
        if (state != STATE_OFF || status[3]) begin
            fail($sformatf("after rst_n STATUS 0x%08h, expected OFF and not LOADED", status));
        end
        reg_read(ADDR_CTRL, value);
        if (value != u_scenario.ctrl_for(0)) begin
            fail($sformatf("CTRL 0x%08h after rst_n alone", value));
        end
        reg_read(ADDR_BLOCK_COUNT, value);
        if (value != 32'h0) begin
            fail($sformatf("BLOCK_COUNT %0d after rst_n", value));
        end

        // A sample in the first cycle after rst_n ends is ignored
        reg_write(ADDR_STATUS, 32'h0000_0f00);
        reg_write(ADDR_CTRL, CTRL_LOAD);
        rst_n = 1'b0;
        #(RST_N_MIN_NS);
        @(posedge clk);
        #(clk_period_ns * 0.2);
        rst_n = 1'b1;
        u_samples.send(1, 1'b1, 3'd5, 12'h123, 12'h456, 12'h789, 12'habc);
        wait_state(STATE_LOAD, 200, "LOAD after rst_n");
        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "IDLE after rst_n");
        check_sticky_clear("sample after rst_n");
        wait_cycles(BLOCK_PERIOD);
        read_status(state, status);
        if (state != STATE_IDLE) begin
            fail($sformatf("sample after rst_n started a burst (STATE %0d)", state));
        end

        // Full recovery
        u_monitor.expected.delete();
        start_scenario();
        expect_outputs(6);
        stream(0, 6);
        wait_outputs("after resets");
        wait_state(STATE_IDLE, 4000, "after resets");
        check_weights(u_scenario.outputs_before(6) - 1, "after resets");

        run_hresetn_draining();
    endtask

    // hresetn while a finished burst drains in DUAL. The STATUS read offered
    // as the pin rises, and every one after it, must show the clk domain's
    // state and LOADED, never the cleared views of the hclk side.
    task automatic run_hresetn_draining();
        logic [31:0] status;
        int          state;
        int          previous;
        int          reads;
        longint      released;

        reg_write(ADDR_CTRL, u_scenario.ctrl_for(0));
        wait_state(STATE_IDLE, 200, "IDLE before hresetn in the drain");
        u_monitor.compare = 1'b0;
        stream(0, 4);
        wait_cycles(100);
        read_status(state, status);
        if (state != STATE_DUAL || !status[3]) begin
            fail($sformatf("hresetn in the drain: STATUS 0x%08h before the reset, expected DUAL and LOADED", status));
        end

        fork
            pulse_hresetn(HRESETN_MIN_NS);
            begin
                #(HRESETN_MIN_NS - 2.0);
                read_status(state, status);
            end
        join
        released = cycle_now();
        previous = STATE_DUAL;
        reads    = 0;
        while (1) begin
            if (state != previous && !(previous == STATE_DUAL && state == STATE_OFF)) begin
                fail($sformatf("hresetn in the drain: read %0d after the reset gives STATUS 0x%08h after STATE %0d",
                               reads, status, previous));
            end
            if (!status[3]) begin
                fail($sformatf("hresetn in the drain: read %0d after the reset gives STATUS 0x%08h, LOADED clear",
                               reads, status));
            end
            if (reads == 0 && state != STATE_DUAL) begin
                fail($sformatf("hresetn in the drain: first read after the reset gives STATUS 0x%08h, expected DUAL",
                               status));
            end
            previous = state;
            reads    = reads + 1;
            if ((state == STATE_OFF && status[3]) || cycle_now() - released > 4 * BLOCK_PERIOD + OUTPUT_LATENCY) begin
                break;
            end
            read_status(state, status);
        end
        note($sformatf("hresetn in the drain: %0d STATUS reads, STATE %0d after %0d clk cycles", reads, state,
                       cycle_now() - released));
        if (state != STATE_OFF) begin
            fail($sformatf("hresetn in the drain: STATE %0d, expected OFF once drained", state));
        end
    endtask

    task automatic trst_during_traffic(input int sample);
        logic [3:0] captured;
        wait (u_samples.samples >= sample);
        u_jtag.shift_ir(IR_BIST_STATUS, captured);
        @(negedge tck);
        #(tck_period_ns * 0.3);
        pulse_trst_n(TRST_N_MIN_NS);
        check_idcode("after tst_trst_n");
    endtask

    task automatic hresetn_during_traffic(input int sample);
        logic [31:0] value;
        logic        error;
        int          waits;
        wait (u_samples.samples >= sample);
        #(hclk_period_ns * 0.37);
        pulse_hresetn(HRESETN_MIN_NS);
        reg_access(1'b0, ADDR_ID, 32'h0, value, error, waits);
        if (error || value != ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after hresetn: %0b 0x%08h", error, value));
        end
        reg_read(ADDR_CTRL, value);
        if (value != 32'h0) begin
            fail($sformatf("CTRL 0x%08h after hresetn", value));
        end
    endtask

    task automatic rst_n_during_traffic(input int sample);
        logic [31:0] value;
        logic        error;
        int          waits;
        wait (u_samples.samples >= sample);
        #(clk_period_ns * 0.41);
        pulse_rst_n(RST_N_MIN_NS);
        u_monitor.quiet = 1'b1;
        reg_access(1'b0, ADDR_LOOP_MAX, 32'h0, value, error, waits);
        if (waits > 40) begin
            fail($sformatf("LOOP_MAX read after rst_n waited %0d cycles", waits));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets in each cycle of a crossing transfer, alone and together
    // ------------------------------------------------------------------------

    // Reset kind 0 is rst_n, 1 hresetn, 2 all three together
    task automatic reset_in_transfer(input int kind, input int offset);
        wait (ahb_htrans == 2'b10);
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        #(hclk_period_ns * 0.25 + real'(offset % 3));
        case (kind)
            0: pulse_rst_n(RST_N_MIN_NS);
            1: pulse_hresetn(HRESETN_MIN_NS);
            default: begin
                fork
                    pulse_rst_n(RST_N_MIN_NS);
                    pulse_hresetn(HRESETN_MIN_NS);
                    pulse_trst_n(TRST_N_MIN_NS);
                join
            end
        endcase
    endtask

    task automatic scan_instruction(input logic [3:0] instruction);
        logic [3:0] captured;
        u_jtag.shift_ir(instruction, captured);
    endtask

    task automatic run_reset_crossing();
        logic [31:0] current;
        logic [31:0] written;
        logic [31:0] value;
        logic [31:0] rdata;
        logic        error;
        int          waits;
        int          bin;
        longint      stamp;

        bin     = 77;
        current = 32'h0102_0304;
        enter_load();
        reg_write(weight_address(bin, 1'b0), current);

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 14; offset++) begin
                if (kind != 0) begin
                    reg_write(ADDR_CTRL, CTRL_LOAD);
                end
                wait_state(STATE_LOAD, 200, "LOAD before the crossing");
                written = random_next();
                ahb_lock();
                fork
                    u_ahb.write(weight_address(bin, 1'b0), written, error);
                    reset_in_transfer(kind, offset);
                join
                if (u_ahb.last_timeout) begin
                    fail($sformatf("reset %0d at offset %0d: write never ended", kind, offset));
                end
                ahb_unlock();

                // An access in the first cycle after the reset
                reg_access(1'b0, ADDR_ID, 32'h0, rdata, error, waits);
                if (error || rdata != ID_VALUE) begin
                    fail($sformatf("reset %0d at offset %0d: ID read %0b 0x%08h", kind, offset, error, rdata));
                end

                // The write landed once or not at all
                reg_write(ADDR_CTRL, CTRL_LOAD);
                wait_state(STATE_LOAD, 200, "LOAD after the crossing");
                reg_read(weight_address(bin, 1'b0), value);
                if (value != current && value != written) begin
                    fail($sformatf("reset %0d at offset %0d: weight 0x%08h, expected 0x%08h or 0x%08h",
                                   kind, offset, value, current, written));
                end
                current = value;
            end
        end

        // All resets together from a random point in traffic, during a scan
        u_scenario.load("workload");
        start_scenario();
        u_monitor.compare = 1'b0;
        fork
            stream(0, 5);
            scan_instruction(IR_IDCODE);
        join_none
        stamp = cycle_now() + random_range(200, 5 * BLOCK_PERIOD);
        while (cycle_now() < stamp) begin
            @(negedge clk);
        end
        #(real'(random_range(0, 70)) / 10.0);
        fork
            pulse_rst_n(RST_N_MIN_NS);
            pulse_hresetn(HRESETN_MIN_NS);
            pulse_trst_n(TRST_N_MIN_NS);
        join
        u_monitor.quiet = 1'b1;
        check_idcode("after all resets");
        wait_cycles(5 * BLOCK_PERIOD);
        u_monitor.quiet = 1'b0;

        // Recovery
        u_monitor.expected.delete();
        start_scenario();
        expect_outputs(5);
        stream(0, 5);
        wait_outputs("after all resets");
        wait_state(STATE_IDLE, 4000, "after all resets");
        check_weights(u_scenario.outputs_before(5) - 1, "after all resets");

        run_refusal_reset();
    endtask

    // ------------------------------------------------------------------------
    // rst_n while a refused weight write crosses back
    // ------------------------------------------------------------------------

    task automatic rst_n_after_address(input logic [11:0] address, input real delay_ns);
        @(posedge hclk iff (ahb_hsel && ahb_htrans == 2'b10 && ahb_haddr == address && ahb_hreadyout));
        #(delay_ns);
        pulse_rst_n(RST_N_MIN_NS);
    endtask

    // A weight write 1 to 3 cycles after the CTRL write that leaves LOAD
    // reaches the clk domain after the state has changed and is refused
    // there. The refusal is not visible at the ports, so rst_n is swept
    // across the whole crossing. OKAY is legal only for a write that landed.
    task automatic run_refusal_reset();
        logic [31:0] current [2];
        logic [31:0] written;
        logic [31:0] value;
        logic [31:0] rdata_ctrl;
        logic [31:0] rdata;
        logic        error_ctrl;
        logic        error;
        logic        high;
        int          bin;
        int          okay;
        int          refused;

        bin     = 201;
        okay    = 0;
        refused = 0;
        reg_write(ADDR_CTRL, CTRL_LOAD);
        wait_state(STATE_LOAD, 200, "LOAD before the refusal sweep");
        reg_read(weight_address(bin, 1'b0), current[0]);
        reg_read(weight_address(bin, 1'b1), current[1]);

        // WEIGHT_LO and WEIGHT_HI take turns
        for (int spacing = 1; spacing <= 3; spacing++) begin
            for (int delay = REFUSAL_DELAY_FIRST; delay <= REFUSAL_DELAY_LAST; delay += REFUSAL_DELAY_STEP) begin
                high    = 1'((delay / REFUSAL_DELAY_STEP) % 2);
                written = random_next();
                ahb_lock();
                fork
                    u_ahb.pair_spaced(1'b1, ADDR_CTRL, CTRL_ENABLE, 1'b1, weight_address(bin, high), written, spacing,
                                      rdata_ctrl, error_ctrl, rdata, error);
                    rst_n_after_address(weight_address(bin, high), real'(delay));
                join
                if (u_ahb.last_timeout) begin
                    fail($sformatf("refusal sweep, spacing %0d, rst_n at %0d ns: write never ended", spacing, delay));
                end
                if (u_ahb.last_error_shape) begin
                    fail($sformatf("refusal sweep, spacing %0d, rst_n at %0d ns: ERROR response not two cycles long",
                                   spacing, delay));
                end
                ahb_unlock();
                if (error_ctrl) begin
                    fail($sformatf("refusal sweep, spacing %0d: CTRL write refused", spacing));
                end

                // Read the bin back through LOAD
                wait_cycles(4);
                reg_write(ADDR_CTRL, CTRL_LOAD);
                wait_state(STATE_LOAD, 200, "LOAD after the refusal");
                reg_read(weight_address(bin, high), value);
                if (!error && value != written) begin
                    fail($sformatf("refusal sweep, spacing %0d, rst_n at %0d ns: write ended OKAY, bin %0d holds 0x%08h, not 0x%08h",
                                   spacing, delay, bin, value, written));
                end else if (value != current[high] && value != written) begin
                    fail($sformatf("refusal sweep, spacing %0d, rst_n at %0d ns: bin %0d holds 0x%08h, expected 0x%08h or 0x%08h",
                                   spacing, delay, bin, value, current[high], written));
                end
                current[high] = value;
                okay    = okay + int'(!error);
                refused = refused + int'(error);
            end
        end
        note($sformatf("refusal sweep: %0d writes ended OKAY, %0d with ERROR", okay, refused));
    endtask

    // ------------------------------------------------------------------------
    // Counter saturation
    // ------------------------------------------------------------------------

    // Lone smp_start samples every 60 cycles keep the burst open without a
    // complete block, so the loop of block 3 and the sym_start interval
    // before block 4 both pass 65,535 cycles.
    task automatic run_counter_saturation();
        logic [31:0] loop_max;
        logic [31:0] block_max;
        longint      gap_start;
        int          lone;
        int          first_start;
        int          interval;

        u_scenario.load("workload");
        start_scenario();
        u_monitor.compare = 1'b0;
        first_start = u_monitor.start_cycles.size();

        send_blocks(4, -1, 0);
        gap_start = cycle_now();
        lone      = 0;
        while (cycle_now() - gap_start < SATURATION_GAP) begin
            send_sample(4 * 128, LONE_SPACING, 1'b1);
            lone = lone + 1;
        end
        for (int i = 0; i < 2 * 128; i++) begin
            send_sample(4 * 128 + i, (i == 0) ? LONE_SPACING : SAMPLE_SPACING, i % 128 == 0);
        end
        wait_cycles(3 * BLOCK_PERIOD + OUTPUT_LATENCY);
        wait_state(STATE_IDLE, 4000, "counter saturation end of burst");

        interval = 0;
        for (int i = first_start + 1; i < u_monitor.start_cycles.size(); i++) begin
            if (int'(u_monitor.start_cycles[i] - u_monitor.start_cycles[i - 1]) > interval) begin
                interval = int'(u_monitor.start_cycles[i] - u_monitor.start_cycles[i - 1]);
            end
        end
        reg_read(ADDR_LOOP_MAX, loop_max);
        reg_read(ADDR_BLOCK_MAX, block_max);
        note($sformatf("counter saturation: %0d lone samples, %0d output blocks, largest sym_start interval %0d, LOOP_MAX %0d, BLOCK_MAX %0d",
                       lone, u_monitor.start_cycles.size() - first_start, interval, loop_max, block_max));
        if (u_monitor.start_cycles.size() - first_start != 5 || interval <= COUNTER_LIMIT) begin
            fail($sformatf("counter saturation: %0d output blocks and a largest interval of %0d, expected 5 and over %0d",
                           u_monitor.start_cycles.size() - first_start, interval, COUNTER_LIMIT));
        end
        if (loop_max != 32'(COUNTER_LIMIT)) begin
            fail($sformatf("counter saturation: LOOP_MAX %0d, expected %0d", loop_max, COUNTER_LIMIT));
        end
        if (block_max != 32'(COUNTER_LIMIT)) begin
            fail($sformatf("counter saturation: BLOCK_MAX %0d, expected %0d", block_max, COUNTER_LIMIT));
        end
    endtask

    // ========================================================================
    // Dispatcher and watchdog
    // ========================================================================

    real watchdog_us;

    initial begin
        wait (clocks_ready);
        watchdog_us = (test_name == "long") ? 4000.0 : 2500.0;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        wait (clocks_ready);
        reset_all();
        note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk phase %0.1f ns", test_name, seed,
                       clk_period_ns, hclk_phase_ns));
        random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
        void'(random_next());

        case (test_name)
            "workload":       run_scenario("workload", 1'b1);
            "single_branch": begin
                run_scenario("single", 1'b0);
                run_scenario("single_load", 1'b0);
            end
            "idle": begin
                run_idle();
                loop_reference = 32'h0;
                run_scenario("fade_gap", 1'b0);
            end
            "modulation": begin
                run_scenario("tags", 1'b0);
                run_scenario("levels", 1'b0);
                run_scenario("peak", 1'b0);
            end
            "mode_change":    run_scenario((case_name == "") ? "fade" : case_name, 1'b0);
            "resets":         run_resets();
            "reset_crossing": run_reset_crossing();
            "ahb_weights":    run_ahb_weights();
            "mbist":          run_mbist();
            "load":           run_load();
            "framing":        run_framing();
            "counter_saturation": run_counter_saturation();
            "long":           run_scenario("workload_long", 1'b1);
            default:          fail($sformatf("unknown test %s", test_name));
        endcase

        if (u_monitor.expected.size() != 0 && u_monitor.compare) begin
            fail($sformatf("%0d expected symbols never appeared", u_monitor.expected.size()));
        end
        errors = errors + u_monitor.errors;
        note($sformatf("%0d output blocks, %0d symbols checked", u_monitor.blocks, u_monitor.symbols));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
