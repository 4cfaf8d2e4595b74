// ============================================================================
// fdc_engine_tb.sv    Self-checking testbench of fdc_engine
// ============================================================================

module fdc_engine_tb;

    localparam int MAX_WORDS      = 8192;
    localparam int MAX_TRANSFORMS = 16;
    localparam int OUT_LATENCY    = 4;
    localparam int DONE_LIMIT     = 2000;
    localparam int BIST_LIMIT     = 6000;
    localparam int HALF_MARCH     = 2560;

    // ========================================================================
    // Clock, reset and run options
    // ========================================================================

    real   clk_period_ns;
    int    seed;
    string test_name;
    logic  clk;
    logic  rst_n;
    logic  options_ready;

    initial begin
        clk           = 1'b0;
        rst_n         = 1'b1;
        options_ready = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 7.5;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        options_ready = 1'b1;
    end

    initial begin
        wait (options_ready);
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic [1:0]  cfg_mode;
    logic        cfg_inverse;
    logic        cfg_enable;
    logic        in_valid;
    logic [7:0]  in_addr;
    logic [31:0] in_data;
    logic        out_en;
    logic [7:0]  out_addr;
    logic [31:0] out_data;
    logic [3:0]  out_exp;
    logic        out_ready;
    logic        out_overflow;
    logic        ctl_start;
    logic        ctl_busy;
    logic        ctl_done;
    logic        ctl_release;
    logic        ctl_overrun;
    logic [1:0]  scan_out;
    logic        bist_start;
    logic [3:0]  bist_done;
    logic [3:0]  bist_fail;

    fdc_engine dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_mode     (cfg_mode),
        .cfg_inverse  (cfg_inverse),
        .cfg_enable   (cfg_enable),
        .in_valid     (in_valid),
        .in_addr      (in_addr),
        .in_data      (in_data),
        .out_en       (out_en),
        .out_addr     (out_addr),
        .out_data     (out_data),
        .out_exp      (out_exp),
        .out_ready    (out_ready),
        .out_overflow (out_overflow),
        .ctl_start    (ctl_start),
        .ctl_busy     (ctl_busy),
        .ctl_done     (ctl_done),
        .ctl_release  (ctl_release),
        .ctl_overrun  (ctl_overrun),
        .scan_in      (2'b00),
        .scan_out     (scan_out),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .bist_start   (bist_start),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    initial begin
        cfg_mode    = 2'd0;
        cfg_inverse = 1'b0;
        cfg_enable  = 1'b0;
        in_valid    = 1'b0;
        in_addr     = '0;
        in_data     = '0;
        out_en      = 1'b0;
        out_addr    = '0;
        ctl_start   = 1'b0;
        ctl_release = 1'b0;
        bist_start  = 1'b0;
    end

    // ========================================================================
    // Reporting, cycle count and random numbers
    // ========================================================================

    int          errors;
    longint      cycle;
    logic [31:0] random_state;

    initial begin
        errors       = 0;
        cycle        = 0;
        random_state = 32'h7f4a_7c15;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 40) begin
            $display("BENCH FAIL %s (cycle %0d)", text, cycle);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // Engine vectors
    // ========================================================================

    logic [31:0] words [MAX_WORDS];
    int          transforms;
    int          case_mode;
    logic        case_inverse;
    int          input_first   [MAX_TRANSFORMS];
    int          input_count   [MAX_TRANSFORMS];
    logic        checked       [MAX_TRANSFORMS];
    logic [3:0]  expected_exp  [MAX_TRANSFORMS];
    logic        expected_flag [MAX_TRANSFORMS];
    int          expected_first[MAX_TRANSFORMS];

    task automatic load_case(input string name);
        int position;
        foreach (words[i]) words[i] = '0;
        $readmemh({"tests/cases/engine/", name, ".hex"}, words);
        transforms = 0;
        if (words[0][31:24] != 8'h45) begin
            fail($sformatf("case %s: no case word", name));
            return;
        end
        case_mode    = int'(words[0][23:20]);
        case_inverse = words[0][16];
        transforms   = int'(words[0][15:0]);
        position     = 1;
        for (int t = 0; t < transforms; t++) begin
            input_count[t]    = int'(words[position][31:16]);
            checked[t]        = words[position][0];
            input_first[t]    = position + 1;
            position          = position + 1 + input_count[t];
            expected_flag[t]  = words[position][8];
            expected_exp[t]   = words[position][3:0];
            expected_first[t] = position + 1;
            position          = position + 257;
        end
        note($sformatf("case %s: mode %0d, inverse %0b, %0d transforms", name, case_mode, case_inverse, transforms));
    endtask

    // ========================================================================
    // Protocol checks
    // ========================================================================

    // Each driver notes the rising edge that takes its request. The cycle
    // count reads E at the falling edge after rising edge E.
    longint start_edge;
    logic   start_accepted;
    longint release_edge;
    logic   release_valid;

    int     overruns;
    logic   waiting_spectrum;
    logic   previous_busy;
    logic   previous_ready;
    logic   overflow_seen;
    logic   monitor_on;

    initial begin
        monitor_on       = 1'b0;
        start_edge       = -10;
        start_accepted   = 1'b0;
        release_edge     = -10;
        release_valid    = 1'b0;
        overruns         = 0;
        waiting_spectrum = 1'b0;
        previous_busy    = 1'b0;
        previous_ready   = 1'b0;
        overflow_seen    = 1'b0;
    end

    always @(negedge clk) begin
        if (monitor_on) begin

            // Start: busy from t+1, or an overrun pulse in t+2 if busy already
            if (ctl_overrun) begin
                overruns = overruns + 1;
            end
            if (cycle == start_edge && start_accepted && !ctl_busy) begin
                fail("ctl_busy low in the cycle after ctl_start");
            end
            if (cycle == start_edge + 1 && !start_accepted && !ctl_overrun) begin
                fail("ctl_start while busy: no ctl_overrun in t+2");
            end

            // Done: busy has just fallen, and OUT takes the spectrum if free
            if (ctl_done) begin
                if (ctl_busy || !previous_busy) begin
                    fail("ctl_done not in the first cycle with ctl_busy low");
                end
                if (previous_ready) begin
                    waiting_spectrum = 1'b1;
                end else if (!out_ready) begin
                    fail("ctl_done with OUT free, but out_ready low");
                end
            end

            // Release: out_ready low in t+2, a waiting spectrum in OUT from t+3
            if (previous_ready && !out_ready && cycle != release_edge + 1) begin
                fail("out_ready fell other than in t+2 of ctl_release");
            end
            if (cycle == release_edge + 1 && release_valid && out_ready) begin
                fail("out_ready still high in t+2 of ctl_release");
            end
            if (!previous_ready && out_ready && !ctl_done) begin
                if (!waiting_spectrum || cycle != release_edge + 2) begin
                    fail("out_ready rose without ctl_done or a swap in t+3 of ctl_release");
                end
                waiting_spectrum = 1'b0;
            end
            if (cycle == release_edge + 2 && waiting_spectrum && !out_ready) begin
                fail("waiting spectrum not in OUT in t+3 of ctl_release");
            end

            if (out_overflow && !overflow_seen) begin
                fail("out_overflow set by a legal input");
                overflow_seen = 1'b1;
            end

            previous_busy  = ctl_busy;
            previous_ready = out_ready;
        end
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    task automatic reset_engine(input int mode, input logic inverse);
        @(negedge clk);
        monitor_on  = 1'b0;
        rst_n       = 1'b0;
        cfg_enable  = 1'b0;
        wait_cycles(3);
        cfg_mode    = 2'(mode);
        cfg_inverse = inverse;
        wait_cycles(2);
        rst_n       = 1'b1;
        wait_cycles(2);
        cfg_enable  = 1'b1;
        wait_cycles(2);
        waiting_spectrum = 1'b0;
        previous_ready   = 1'b0;
        previous_busy    = 1'b0;
        overflow_seen    = 1'b0;
        monitor_on       = 1'b1;
    endtask

    int starts_taken;

    initial begin
        starts_taken = 0;
    end

    task automatic write_word(input int address, input logic [31:0] data, input logic start);
        in_valid = 1'b1;
        in_addr  = 8'(address);
        in_data  = data;
        if (start) begin
            mark_start();
        end
        @(negedge clk);
        in_valid  = 1'b0;
        ctl_start = 1'b0;
    endtask

    task automatic mark_start();
        ctl_start      = 1'b1;
        start_edge     = cycle + 1;
        start_accepted = !ctl_busy;
        if (start_accepted) begin
            starts_taken = starts_taken + 1;
        end
    endtask

    task automatic pulse_start();
        mark_start();
        @(negedge clk);
        ctl_start = 1'b0;
    endtask

    // A release while out_ready is low is ignored, so it sets no new t.
    task automatic pulse_release();
        ctl_release = 1'b1;
        if (out_ready) begin
            release_edge  = cycle + 1;
            release_valid = 1'b1;
        end
        @(negedge clk);
        ctl_release = 1'b0;
    endtask

    task automatic wait_not_busy();
        int waited;
        waited = 0;
        while ((ctl_busy || cycle <= start_edge) && waited < DONE_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (waited >= DONE_LIMIT) begin
            fail("ctl_busy never fell");
        end
    endtask

    // Input of transform t. Overlap-save samples come at one per 5 cycles
    // and the start follows the last one. A zero-padded window is started
    // once index 128 + 64 is written, and the rest follows at one per cycle.
    task automatic write_input(input int t, input int spacing);
        int count;
        count = input_count[t];
        if (case_mode == 2) begin
            wait_not_busy();
        end
        for (int i = 0; i < count; i++) begin
            write_word(i, words[input_first[t] + i], case_mode == 2 && i == 65);
            if (case_mode == 0) begin
                wait_cycles(spacing - 1);
            end
        end
        if (case_mode != 2) begin
            wait_not_busy();
            pulse_start();
        end
    endtask

    // Read all of OUT at one word per cycle, each word due 4 cycles after its request
    task automatic read_out(input int t, input string where);
        int          wrong;
        logic [31:0] got [256];
        if (!out_ready) begin
            fail($sformatf("%s transform %0d: out_ready low", where, t));
        end
        if (out_exp != expected_exp[t] && checked[t]) begin
            fail($sformatf("%s transform %0d: out_exp %0d, expected %0d", where, t, out_exp, expected_exp[t]));
        end
        for (int k = 0; k < 256 + OUT_LATENCY; k++) begin
            out_en   = (k < 256);
            out_addr = 8'(k);
            if (k >= OUT_LATENCY) begin
                got[k - OUT_LATENCY] = out_data;
            end
            @(negedge clk);
        end
        out_en = 1'b0;
        wrong  = 0;
        if (checked[t]) begin
            for (int k = 0; k < 256; k++) begin
                if (got[k] != words[expected_first[t] + k]) begin
                    wrong = wrong + 1;
                    if (wrong <= 3) begin
                        fail($sformatf("%s transform %0d, index %0d: %08h, expected %08h", where, t, k, got[k],
                                       words[expected_first[t] + k]));
                    end
                end
            end
        end
        if (wrong > 0) begin
            fail($sformatf("%s transform %0d: %0d of 256 words differ", where, t, wrong));
        end
    endtask

    // ------------------------------------------------------------------------
    // Overlap-save history
    // ------------------------------------------------------------------------

    // After power-up the old half holds whatever the SRAM held, and its first
    // transform can saturate. Two blocks (zeros, then the case's first block)
    // fill both halves, and a second reset clears the flags they may leave.
    task automatic prime_history();
        int waited;
        reset_engine(case_mode, case_inverse);
        overflow_seen = 1'b1;
        for (int block = 0; block < 2; block++) begin
            wait_not_busy();
            for (int i = 0; i < 128; i++) begin
                write_word(i, (block == 0) ? 32'h0 : words[input_first[0] + i], 1'b0);
            end
            wait_not_busy();
            pulse_start();
        end
        for (int block = 0; block < 2; block++) begin
            waited = 0;
            while (!out_ready && waited < 2 * DONE_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            pulse_release();
            wait_cycles(2);
        end
        wait_not_busy();
    endtask

    // ------------------------------------------------------------------------
    // One case, back to back
    // ------------------------------------------------------------------------

    // Release of each OUT: 0 at once; 1 once the next spectrum waits in T1,
    // early in pass 1 of the transform after it; 2 once that transform has
    // left pass 1, so that its pass 2 waits for the swap and pulses ctl_overrun.
    int release_policy [MAX_TRANSFORMS];

    task automatic run_case(input string name, input int spacing, input logic mixed_releases);
        int expected_overruns;
        load_case(name);
        if (transforms == 0) begin
            return;
        end
        if (case_mode == 0) begin
            prime_history();
        end
        reset_engine(case_mode, case_inverse);
        overruns          = 0;
        starts_taken      = 0;
        expected_overruns = 0;
        for (int t = 0; t < transforms; t++) begin
            release_policy[t] = mixed_releases ? random_range(0, 2) : 0;
            if (t + 2 >= transforms && release_policy[t] == 2) begin
                release_policy[t] = 1;
            end
            if (t + 1 >= transforms) begin
                release_policy[t] = 0;
            end
            if (release_policy[t] == 2) begin
                expected_overruns = expected_overruns + 1;
            end
        end
        fork
            feed_case(spacing);
            drain_case(name);
        join
        wait_cycles(8);
        note($sformatf("%s: %0d transforms, %0d ctl_overrun pulses", name, transforms, overruns));
        if (overruns != expected_overruns) begin
            fail($sformatf("%s: %0d ctl_overrun pulses, expected %0d", name, overruns, expected_overruns));
        end
    endtask

    task automatic feed_case(input int spacing);
        for (int t = 0; t < transforms; t++) begin
            write_input(t, spacing);

            // Full-block and zero-padded windows stay untouched while pass 1 reads them
            if (case_mode != 0) begin
                wait_cycles(140);
            end
        end
    endtask

    task automatic drain_case(input string name);
        int waited;
        for (int t = 0; t < transforms; t++) begin
            waited = 0;
            while (!out_ready && waited < 4 * DONE_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!out_ready) begin
                fail($sformatf("%s transform %0d: no spectrum", name, t));
                return;
            end
            read_out(t, name);

            // OUT must hold its spectrum however long the release waits
            if (release_policy[t] == 1) begin
                waited = 0;
                while (!waiting_spectrum && waited < 4 * DONE_LIMIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                wait_cycles(random_range(0, 40));
            end
            if (release_policy[t] == 2) begin
                while (starts_taken <= t + 2) begin
                    @(negedge clk);
                end
                wait_cycles(300);
                if (!ctl_busy) begin
                    fail($sformatf("%s transform %0d: pass 2 did not wait for the swap", name, t + 2));
                end
                read_out(t, {name, " held"});
            end
            pulse_release();
            wait_cycles(2);
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // Release while out_ready is low
    // ------------------------------------------------------------------------

    longint done_cycle;

    initial begin
        done_cycle = -1;
    end

    always @(negedge clk) begin
        if (ctl_done) begin
            done_cycle = cycle;
        end
    end

    // A in OUT, B done in cycle d and released at r = d - lead, so that B
    // waits in T1. A second release at r + 2 finds out_ready low and must be
    // ignored, so B stays in OUT until the next release.
    task automatic run_release_while_low();
        longint start_cycle;
        longint release_cycle;
        longint latency;
        int     first;
        int     second;
        int     waited;

        load_case("fb_inverse_random");
        if (transforms < 4) begin
            fail("release while low: the case has fewer than four transforms");
            return;
        end

        for (int lead = 0; lead <= 2; lead++) begin
            first  = lead;
            second = lead + 1;
            reset_engine(case_mode, case_inverse);

            // A goes straight into the free OUT
            write_input(first, 1);
            start_cycle = start_edge - 1;
            waited = 0;
            while (!ctl_done && waited < DONE_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            latency = cycle - start_cycle;
            @(negedge clk);
            read_out(first, "release while low, A");

            // B ends while A is still in OUT
            write_input(second, 1);
            start_cycle = start_edge - 1;
            if (lead == 0) begin
                waited = 0;
                while (!ctl_done && waited < DONE_LIMIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
            end else begin
                while (cycle < start_cycle + latency - lead) begin
                    @(negedge clk);
                end
            end
            release_cycle = cycle;
            pulse_release();
            wait_cycles(1);
            if (out_ready) begin
                fail($sformatf("release while low, lead %0d: out_ready high in t+2 of the first release", lead));
            end
            pulse_release();

            if (done_cycle < release_cycle || done_cycle > release_cycle + 2) begin
                fail($sformatf("release while low, lead %0d: ctl_done of B in %0d, release in %0d, outside d-2 to d",
                               lead, done_cycle, release_cycle));
            end

            // B must stay in OUT from t+3 of the first release on
            for (int k = 3; k < 40; k++) begin
                if (!out_ready) begin
                    fail($sformatf("release while low, lead %0d: out_ready low in t+%0d, so the release in t+2 was taken",
                                   lead, k));
                    break;
                end
                @(negedge clk);
            end
            read_out(second, "release while low, B");
            pulse_release();
            wait_cycles(4);
            if (out_ready) begin
                fail($sformatf("release while low, lead %0d: out_ready high after B was released", lead));
            end
        end
        note("release while low: three leads checked");
    endtask

    task automatic run_start_while_busy();
        int previous_overruns;
        load_case("fb_forward_random");
        reset_engine(case_mode, case_inverse);
        for (int i = 0; i < input_count[0]; i++) begin
            write_word(i, words[input_first[0] + i], 1'b0);
        end
        pulse_start();
        wait_cycles(random_range(150, 400));
        previous_overruns = overruns;
        pulse_start();
        wait_cycles(3);
        if (overruns != previous_overruns + 1) begin
            fail($sformatf("ctl_start while busy: %0d ctl_overrun pulses", overruns - previous_overruns));
        end
        while (!out_ready) begin
            @(negedge clk);
        end
        read_out(0, "start while busy");
        pulse_release();
        wait_cycles(700);
        if (out_ready || ctl_busy) begin
            fail("ctl_start while busy was not ignored");
        end
        pulse_release();
        wait_cycles(4);
    endtask

    // Port A's half of the march ends 2,560 cycles after the start, and a
    // port B read can miscompare no earlier than 256 cycles after that.
    task automatic bist_once(input int run, input logic [3:0] expected_fail, input logic [3:0] expected_port_a);
        int waited;
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        wait_cycles(2);
        if (bist_done != 4'h0 || bist_fail != 4'h0) begin
            fail($sformatf("BIST run %0d: bist_done or bist_fail not cleared by bist_start", run));
        end
        waited = 0;
        while (bist_done != 4'hf && waited < BIST_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == HALF_MARCH && bist_fail != expected_port_a) begin
                fail($sformatf("BIST run %0d: fail bits 0x%01h after port A, expected 0x%01h", run, bist_fail,
                               expected_port_a));
            end
        end
        note($sformatf("BIST run %0d: done 0x%01h, fail 0x%01h after %0d cycles", run, bist_done, bist_fail,
                       waited));
        if (bist_done != 4'hf) begin
            fail($sformatf("BIST done bits 0x%01h", bist_done));
        end
        if (bist_fail != expected_fail) begin
            fail($sformatf("BIST fail bits 0x%01h, expected 0x%01h", bist_fail, expected_fail));
        end
    endtask

    // Two runs, so that the second start must clear the done bits of the first
    task automatic run_bist();
        int waited;
        reset_engine(1, 1'b0);
        for (int run = 0; run < 2; run++) begin
            bist_once(run, 4'h0, 4'h0);
            wait_cycles(random_range(1, 30));
        end

        // A transform straight after BIST, with no reset between them
        load_case("fb_dr4_passes");
        write_input(0, 1);
        waited = 0;
        while (!out_ready && waited < 2 * DONE_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        read_out(0, "after BIST");
        pulse_release();
        wait_cycles(2);
        wait_not_busy();

        // Transforms still work after BIST, also with the clock gated between them
        run_case("fb_forward_random", 1, 1'b0);
        run_gated("os_random", 5);
        run_gated("zp_random", 1);
    endtask

    // The SRAM model sticks one read bit of the bank named by +stuck_sram, and
    // both BIST runs must fail that bank alone, within port A's half of the
    // march for a port A fault. Without +stuck_sram every bank passes.
    task automatic run_bist_faults();
        string      site;
        string      port;
        int         bank;
        logic [3:0] expected_fail;
        logic [3:0] expected_port_a;
        expected_fail   = 4'h0;
        expected_port_a = 4'h0;
        if ($value$plusargs("stuck_sram=%s", site)) begin
            bank = -1;
            for (int i = 0; i + 6 < site.len(); i++) begin
                if (site.substr(i, i + 5) == "u_bank" && site[i + 6] >= "0" && site[i + 6] <= "3") begin
                    bank = int'(site[i + 6] - "0");
                end
            end
            if (bank < 0 || !$value$plusargs("stuck_port=%s", port)) begin
                fail($sformatf("+stuck_sram=%s names no bank u_bank0 to u_bank3, or +stuck_port is missing", site));
                return;
            end
            expected_fail   = 4'(1 << bank);
            expected_port_a = (port == "A") ? expected_fail : 4'h0;
        end
        note($sformatf("expecting BIST fail bits 0x%01h, 0x%01h after port A", expected_fail, expected_port_a));
        reset_engine(1, 1'b0);
        for (int run = 0; run < 2; run++) begin
            bist_once(run, expected_fail, expected_port_a);
            wait_cycles(random_range(1, 30));
        end
    endtask

    // One transform at a time, with cfg_enable low between them. The engine
    // must keep its window history and flags while its clock is stopped.
    task automatic run_gated(input string name, input int spacing);
        int waited;
        load_case(name);
        if (transforms == 0) begin
            return;
        end
        if (case_mode == 0) begin
            prime_history();
        end
        reset_engine(case_mode, case_inverse);
        for (int t = 0; t < transforms; t++) begin
            if (t > 0) begin
                cfg_enable = 1'b0;
                wait_cycles(random_range(5, 60));
                cfg_enable = 1'b1;
                wait_cycles(2);
            end
            write_input(t, spacing);
            waited = 0;
            while (!out_ready && waited < 2 * DONE_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            read_out(t, {name, " gated"});
            pulse_release();
            wait_cycles(2);
            wait_not_busy();
        end
        note($sformatf("%s: %0d transforms with the clock gated between them", name, transforms));
    endtask

    // ========================================================================
    // Dispatcher and watchdog
    // ========================================================================

    initial begin
        wait (options_ready);
        #(3000.0 * 1000.0);
        fail($sformatf("watchdog: %s still running", test_name));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        wait (options_ready);
        #(1.0);
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
        void'(random_next());
        note($sformatf("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns));

        case (test_name)
            "workload": begin
                run_case("os_random", 5, 1'b0);
                run_case("os_tone", 5, 1'b0);
                run_case("os_silence", 5, 1'b0);
            end
            "forward": begin
                run_case("fb_forward_random", 1, 1'b0);
                run_case("zp_random", 1, 1'b0);
                run_case("zp_tone", 1, 1'b0);
            end
            "inverse": begin
                run_case("os_inverse", 5, 1'b0);
                run_case("fb_inverse_random", 1, 1'b0);
                run_case("fb_inverse_tone", 1, 1'b0);
                run_case("fb_silence", 1, 1'b0);
                run_case("fb_extreme", 1, 1'b0);
                run_case("zp_inverse", 1, 1'b0);
            end
            "patterns": begin
                run_case("fb_dr4", 1, 1'b0);
                run_case("fb_inverse_dr4", 1, 1'b0);
                run_case("fb_dr4_passes", 1, 1'b0);
                run_case("fb_inverse_dr4_passes", 1, 1'b0);
            end
            "release": begin
                run_case("fb_inverse_random", 1, 1'b1);
                run_case("os_random", 5, 1'b1);
                run_case("zp_random", 1, 1'b1);
                run_start_while_busy();
                run_release_while_low();
            end
            "bist": run_bist();
            "bist_faults": run_bist_faults();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
