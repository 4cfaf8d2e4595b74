// ============================================================================
// fdc_sequencer.sv    Block schedule, operating states and counters
// ============================================================================

module fdc_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Control fields
    input  logic        ctrl_enable,
    input  logic        ctrl_load,
    input  logic        ctrl_single,
    input  logic        ctrl_adapt,
    input  logic [3:0]  ctrl_fade_shift,
    input  logic [3:0]  ctrl_mu,

    // Sample input
    output logic        smp_accept,
    output logic        next_write_b,
    input  logic        blk_begin,
    input  logic        blk_end,
    input  logic [2:0]  blk_tag,
    input  logic        blk_drop,
    input  logic        stream_end,
    input  logic        smp_taken,
    input  logic        smp_overrun,
    input  logic        smp_frame_err,

    // Engines, index 0 u_eng_xa, 1 u_eng_xb, 2 u_eng_ifft, 3 u_eng_err
    output logic [3:0]  eng_enable,
    output logic [3:0]  eng_start,
    output logic [3:0]  eng_release,
    input  logic [3:0]  eng_busy,
    input  logic [3:0]  eng_done,
    input  logic [3:0]  eng_overrun,
    input  logic [3:0]  eng_ready,
    input  logic [3:0]  eng_overflow,
    input  logic [15:0] eng_exp,

    // Weight sweep
    output logic        sw_start,
    output logic        sw_single,
    output logic        sw_fade,
    output logic        sw_zero_b,
    output logic        sw_update,
    output logic [3:0]  sw_mu,
    output logic [3:0]  sw_fade_shift,
    output logic [1:0]  sw_delay_bank,
    output logic [3:0]  sw_exp_a,
    output logic [3:0]  sw_exp_b,
    output logic [3:0]  sw_exp_a3,
    output logic [3:0]  sw_exp_b3,
    output logic [3:0]  sw_exp_e3,
    input  logic        sw_done,
    input  logic [4:0]  sw_exp_y,
    input  logic        sw_fade_zero,
    input  logic        host_req,
    output logic        sweep_clock_enable,

    // Slicer
    output logic        slc_start,
    output logic [2:0]  slc_tag,
    output logic [4:0]  slc_exp_y,
    input  logic        slc_error_half,
    input  logic        slc_done,
    input  logic        slc_busy,
    output logic        slicer_clock_enable,
    input  logic        sym_first,

    // Registers
    output logic [2:0]  sts_state,
    output logic        sts_loaded,
    output logic        sts_frame_err,
    output logic        sts_overrun,
    output logic        sts_overflow,
    output logic        sts_underrun,
    output logic [15:0] sts_loop_max,
    output logic [15:0] sts_block_max,
    output logic [31:0] sts_block_count,
    input  logic        clr_loop_max,
    input  logic        clr_block_max,
    input  logic        clr_block_count,
    output logic        host_allowed,
    output logic        host_load,

    // Memory BIST
    input  logic        mbist_active,
    output logic        mbist_allowed
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [2:0] STATE_OFF    = 3'd0;
    localparam logic [2:0] STATE_LOAD   = 3'd1;
    localparam logic [2:0] STATE_IDLE   = 3'd2;
    localparam logic [2:0] STATE_DUAL   = 3'd3;
    localparam logic [2:0] STATE_FADE   = 3'd4;
    localparam logic [2:0] STATE_SINGLE = 3'd5;
    localparam logic [2:0] STATE_MBIST  = 3'd6;

    localparam int XA   = 0;
    localparam int XB   = 1;
    localparam int IFFT = 2;
    localparam int ERR  = 3;

    localparam int BLOCK_PERIOD = 640;
    localparam int LOOP_LIMIT   = 2400;
    localparam int CLOCK_TAIL   = 8;
    localparam int WINDOW_CLEAR = 128;
    localparam int DEPTH        = 4;
    localparam int OUT_DEPTH    = 4;

    localparam logic [1:0] MODE_DUAL   = 2'd0;
    localparam logic [1:0] MODE_FADE   = 2'd1;
    localparam logic [1:0] MODE_SINGLE = 2'd2;

    // blk_end follows the last sample at the ports by one cycle, and its
    // last window write by two more. The branch transforms start one cycle
    // after that write.
    localparam logic [15:0] END_DELAY   = 16'd1;
    localparam int          START_DELAY = 3;

    // A sweep starts no earlier than SWEEP_DELAY cycles after the last
    // sample of its block, which is where it starts in steady state at one
    // sample per 5 cycles. At the end of a burst no sample writes slow down
    // pass 1 of the branch transforms, and a sweep started at once would
    // overlap pass 1 of the inverse transform longer, which stretches one
    // block period to 672 cycles.
    localparam logic [15:0] SWEEP_DELAY = 16'd600;

    // ------------------------------------------------------------------------
    // Block contexts
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [2:0]  tag;
        logic        fill;
        logic        first;
        logic        dual;
        logic        write_b;
        logic        present_b;
        logic        fade;
        logic        zero_b;
        logic        update;
        logic        reads_e;
        logic [3:0]  e_index;
        logic [3:0]  mu;
        logic [3:0]  fade_shift;
        logic [15:0] stamp;
        logic [1:0]  wraps;
    } block_t;

    typedef struct packed {
        logic [2:0]  tag;
        logic        first;
        logic [4:0]  exp_y;
        logic [15:0] stamp;
        logic [1:0]  wraps;
    } output_t;

    // A stamp is the time base in the cycle T of its block, and wraps counts
    // the wraps of the time base since then, up to 2.

    function automatic logic [1:0] wraps_after(input logic [1:0] wraps, input logic wrap);
        return (wrap && (wraps != 2'd2)) ? wraps + 2'd1 : wraps;
    endfunction

    // Cycles from a stamp to time_now, saturating at 65,535. After one wrap
    // the stamp is 65,536 cycles old or more once the time base has come
    // back to it, and after two wraps always.
    function automatic logic [15:0] cycles_since(input logic [15:0] time_now, input logic [15:0] stamp,
                                                  input logic [1:0] wraps);
        logic [16:0] difference;
        difference = {1'b0, time_now} - {1'b0, stamp};
        if (wraps[1] || (wraps[0] && !difference[16])) begin
            return 16'hffff;
        end
        return difference[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    // State
    logic [2:0]       state;
    logic [2:0]       state_next;
    logic             running;
    logic             running_next;
    logic             loaded;
    logic             traffic_allowed;
    logic             accept_state;
    logic             drained;
    logic             quiet;
    logic [9:0]       quiet_count;
    logic [15:0]      now;
    logic             now_wrap;

    // Branch mode
    logic [1:0]       mode_now;
    logic [2:0]       begin_state;
    logic             last_single;
    logic             fade_complete;
    logic             restart_b;
    logic             dual_later;
    logic             xb_drained;

    // Engines
    logic [3:0]       done_count    [4];
    logic [3:0]       release_count [4];
    logic [3:0]       release_last;
    logic [3:0]       active;
    logic [3:0]       available;
    logic [3:0]       pending;
    logic [3:0]       start_next;
    logic [3:0]       start_pending;
    logic [3:0]       release_next;

    // Sampling and bursts
    logic             sampling;
    block_t           sample_block;
    block_t           begin_block;
    block_t           end_block;
    logic [2:0]       position;
    logic             burst_open;
    logic             burst_end;
    logic [2:0]       burst_count;
    logic [START_DELAY-1:0] start_a_delay;
    logic [START_DELAY-1:0] start_b_delay;
    logic             prev_write_b;
    logic             accept_end;
    logic             engines_free;
    logic             block_dropped;

    // Block queue to the sweep
    block_t           queue [DEPTH];
    logic [DEPTH-1:0] queue_valid;
    logic [2:0]       queue_write;
    logic [2:0]       queue_read;
    logic             queue_full;
    logic             queue_empty;
    logic             queue_has_b;
    block_t           sweep_block;
    logic             sweep_pop;

    // Sweep
    logic             sweep_running;
    logic             sweep_ready;
    logic             sweep_due;
    logic             sweep_go;
    logic             sweep_wait_e;
    logic             sweep_late;
    logic             fill_go;
    logic [1:0]       delay_bank;
    logic [3:0]       history_a [3];
    logic [3:0]       history_b [3];
    logic [3:0]       sweep_tail;
    logic             sweep_work;

    // Output queue
    output_t          outputs [OUT_DEPTH];
    logic [2:0]       out_write;
    logic [2:0]       out_ifft;
    logic [2:0]       out_slice;
    logic [2:0]       out_read;
    logic             outputs_full;
    output_t          slice_entry;
    output_t          done_entry;
    logic             ifft_go;
    logic             ifft_wait;
    logic             ifft_late;
    logic             slice_ready;
    logic             slice_go;
    logic [7:0]       err_age;
    logic             err_wait;
    logic             err_late;
    logic             slicer_running;
    logic             slice_first;

    // Error spectra
    logic [3:0]       e_alloc;
    logic [3:0]       e_head;
    logic             e_ready;
    logic             err_done_block;
    logic [15:0]      discard;
    logic [15:0]      discard_mark;
    logic [2:0]       discard_count;
    logic             discard_go;

    // Counters
    logic [15:0]      loop_cycles;
    logic [15:0]      loop_base;
    logic [15:0]      interval;
    logic [15:0]      block_max_base;
    logic [31:0]      block_count_base;

    // ------------------------------------------------------------------------
    // Operating state
    // ------------------------------------------------------------------------

    assign running = (state == STATE_DUAL) | (state == STATE_FADE) | (state == STATE_SINGLE);

    assign traffic_allowed = ctrl_enable & !ctrl_load & loaded;

    // Mode of a block that would start now

    always_comb begin
        if (!ctrl_single) begin
            mode_now = MODE_DUAL;
        end else if (!fade_complete) begin
            mode_now = MODE_FADE;
        end else begin
            mode_now = MODE_SINGLE;
        end
    end

    assign next_write_b = (mode_now != MODE_SINGLE);

    always_comb begin
        if (mode_now == MODE_DUAL) begin
            begin_state = STATE_DUAL;
        end else if (mode_now == MODE_FADE || !xb_drained) begin
            begin_state = STATE_FADE;
        end else begin
            begin_state = STATE_SINGLE;
        end
    end

    // A single block reports fade until u_eng_xb has drained, so that the
    // single state always means u_eng_xb is stopped.

    always_comb begin
        state_next = state;
        case (state)
            STATE_OFF: begin
                if (mbist_active) begin
                    state_next = STATE_MBIST;
                end else if (ctrl_load) begin
                    state_next = STATE_LOAD;
                end else if (ctrl_enable && loaded) begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_LOAD: begin
                if (!ctrl_load) begin
                    state_next = ctrl_enable ? STATE_IDLE : STATE_OFF;
                end
            end
            STATE_IDLE: begin
                if (mbist_active) begin
                    state_next = STATE_MBIST;
                end else if (ctrl_load) begin
                    state_next = STATE_LOAD;
                end else if (!ctrl_enable) begin
                    state_next = STATE_OFF;
                end else if (blk_begin) begin
                    state_next = begin_state;
                end
            end
            STATE_MBIST: begin
                if (!mbist_active) begin
                    state_next = STATE_OFF;
                end
            end
            default: begin
                if (drained && !smp_taken && ctrl_load) begin
                    state_next = STATE_LOAD;
                end else if (drained && !smp_taken && !ctrl_enable) begin
                    state_next = STATE_OFF;
                end else if (drained && !smp_taken && quiet) begin
                    state_next = STATE_IDLE;
                end else if (blk_begin) begin
                    state_next = begin_state;
                end else if (state == STATE_FADE && last_single && xb_drained) begin
                    state_next = STATE_SINGLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_OFF;
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else if (state == STATE_LOAD && !ctrl_load) begin
            loaded <= 1'b1;
        end else if (state == STATE_MBIST) begin
            loaded <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_single <= 1'b0;
        end else if (blk_begin) begin
            last_single <= (mode_now == MODE_SINGLE);
        end
    end

    // Acceptance is withdrawn in the cycle that BIST takes the memories.

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_state <= 1'b0;
        end else begin
            accept_state <= traffic_allowed & ((state_next == STATE_IDLE) | running_next);
        end
    end

    assign smp_accept    = accept_state & !mbist_active;
    assign mbist_allowed = ((state == STATE_OFF) | (state == STATE_IDLE)) & !blk_begin;
    assign host_allowed  = running | (state == STATE_LOAD);
    assign host_load     = (state == STATE_LOAD);
    assign sts_state     = state;
    assign sts_loaded    = loaded;

    // ------------------------------------------------------------------------
    // Time base and quiet period
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= '0;
        end else if (running) begin
            now <= now + 16'd1;
        end
    end

    // The time base wraps at the next edge
    assign now_wrap = running & (now == 16'hffff);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= '0;
        end else if (smp_taken) begin
            quiet_count <= '0;
        end else if (!quiet) begin
            quiet_count <= quiet_count + 10'd1;
        end
    end

    assign quiet = (quiet_count == 10'(BLOCK_PERIOD));

    // ------------------------------------------------------------------------
    // Engine bookkeeping
    // ------------------------------------------------------------------------

    // Spectra done and released per engine. A spectrum is at the head of
    // OUT when more are done than released. out_ready is ignored for two
    // cycles after a release, while the engine swaps T1 and OUT.

    for (genvar e = 0; e < 4; e++) begin : g_engine
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                done_count[e]    <= '0;
                release_count[e] <= '0;
            end else begin
                if (eng_done[e]) begin
                    done_count[e] <= done_count[e] + 4'd1;
                end
                if (eng_release[e]) begin
                    release_count[e] <= release_count[e] + 4'd1;
                end
            end
        end

        assign pending[e]   = (done_count[e] != release_count[e]);
        assign active[e]    = eng_start[e] | eng_busy[e] | start_pending[e];
        assign available[e] = pending[e] & eng_ready[e] & !eng_release[e] & !release_last[e];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_start    <= '0;
            eng_release  <= '0;
            release_last <= '0;
        end else begin
            eng_start    <= start_next;
            eng_release  <= release_next;
            release_last <= eng_release;
        end
    end

    // ------------------------------------------------------------------------
    // Block in sampling
    // ------------------------------------------------------------------------

    assign position = burst_open ? burst_count : 3'd0;

    always_comb begin
        begin_block            = '0;
        begin_block.tag        = blk_tag;
        begin_block.fill       = (position == 3'd0);
        begin_block.first      = (position == 3'd1);
        begin_block.dual       = (mode_now == MODE_DUAL);
        begin_block.write_b    = next_write_b;
        begin_block.present_b  = next_write_b & prev_write_b & (position != 3'd0);
        begin_block.fade       = begin_block.present_b & (mode_now == MODE_FADE);
        begin_block.zero_b     = begin_block.present_b & restart_b;
        begin_block.reads_e    = (position >= 3'd4);
        begin_block.update     = (position >= 3'd4) & ctrl_adapt;
        begin_block.mu         = ctrl_mu;
        begin_block.fade_shift = ctrl_fade_shift;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampling     <= 1'b0;
            sample_block <= '0;
        end else if (blk_begin) begin
            sampling     <= 1'b1;
            sample_block <= begin_block;
        end else if (blk_drop || blk_end) begin
            sampling <= 1'b0;
        end
    end

    // A burst ends when the stream ends: at the end gap, or when acceptance
    // is withdrawn. A block dropped while acceptance stays (a short block, or
    // one that ends with no room) leaves the burst open, and the next block
    // uses the last complete one as its old half.
    assign burst_end = stream_end & burst_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open   <= 1'b0;
            burst_count  <= '0;
            prev_write_b <= 1'b0;
        end else if (accept_end) begin
            burst_open   <= 1'b1;
            prev_write_b <= sample_block.write_b;
            if (burst_count != 3'd4) begin
                burst_count <= burst_count + 3'd1;
            end
        end else if (burst_end) begin
            burst_open  <= 1'b0;
            burst_count <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Branch transform start
    // ------------------------------------------------------------------------

    assign queue_full   = (queue_write[1:0] == queue_read[1:0]) & (queue_write[2] != queue_read[2]);
    assign queue_empty  = (queue_write == queue_read);
    assign engines_free = !active[XA] & (!sample_block.write_b | !active[XB]);
    assign accept_end   = blk_end & sampling & !queue_full & engines_free;
    assign sweep_block  = queue[queue_read[1:0]];

    always_comb begin
        end_block         = sample_block;
        end_block.e_index = e_alloc;
        // A stamp from before the last wrap has seen that wrap
        end_block.stamp   = now - END_DELAY;
        end_block.wraps   = wraps_after({1'b0, now < END_DELAY}, now_wrap);
    end

    always_comb begin
        queue_has_b = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            queue_valid[i] = ({1'b0, 2'(i) - queue_read[1:0]} < (queue_write - queue_read));
            queue_has_b    = queue_has_b | (queue_valid[i] & queue[i].write_b);
        end
    end

    assign xb_drained = !active[XB] & !pending[XB] & !queue_has_b & !(sampling & sample_block.write_b);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            e_alloc     <= '0;
            for (int i = 0; i < DEPTH; i++) begin
                queue[i] <= '0;
            end
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                queue[i].wraps <= wraps_after(queue[i].wraps, now_wrap);
            end
            if (accept_end) begin
                queue_write             <= queue_write + 3'd1;
                queue[queue_write[1:0]] <= end_block;
                if (!sample_block.fill) begin
                    e_alloc <= e_alloc + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weight sweep
    // ------------------------------------------------------------------------

    assign outputs_full = (out_write[1:0] == out_read[1:0]) & (out_write[2] != out_read[2]);
    assign e_head       = release_count[ERR];
    assign e_ready      = available[ERR] & (e_head == sweep_block.e_index - 4'd3);

    // Inputs of the head block: both branch spectra in OUT, and E(n-3)
    assign sweep_ready = !queue_empty & !sweep_running & !sw_start
                       & available[XA] & (!sweep_block.write_b | available[XB]);

    assign sweep_due    = cycles_since(now, sweep_block.stamp, sweep_block.wraps) >= SWEEP_DELAY;
    assign fill_go      = sweep_ready & sweep_block.fill;
    assign sweep_wait_e = sweep_ready & sweep_due & !sweep_block.fill & sweep_block.reads_e & !e_ready;

    // The inverse transform of the previous block must have started before
    // this sweep writes Y into the window of u_eng_ifft. Its first pass can
    // still be reading, because the sweep writes at one word per 2 cycles in
    // the order of that pass and never overtakes it. Waiting for the end of
    // pass 1 instead would stretch the block period past 640 cycles.
    assign sweep_go = sweep_ready & sweep_due & !sweep_block.fill & !outputs_full & (out_ifft == out_write)
                    & (!sweep_block.reads_e | e_ready);

    assign sweep_pop = fill_go | (sw_done & sweep_running);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read    <= '0;
            sweep_running <= 1'b0;
            sw_start      <= 1'b0;
            sw_single     <= 1'b0;
            sw_fade       <= 1'b0;
            sw_zero_b     <= 1'b0;
            sw_update     <= 1'b0;
            sw_mu         <= '0;
            sw_fade_shift <= '0;
            sw_delay_bank <= '0;
            sw_exp_a      <= '0;
            sw_exp_b      <= '0;
            sw_exp_a3     <= '0;
            sw_exp_b3     <= '0;
            sw_exp_e3     <= '0;
            delay_bank    <= '0;
            for (int i = 0; i < 3; i++) begin
                history_a[i] <= '0;
                history_b[i] <= '0;
            end
        end else begin
            sw_start <= sweep_go;
            if (sweep_go) begin
                sweep_running <= 1'b1;
                sw_single     <= !sweep_block.present_b;
                sw_fade       <= sweep_block.fade;
                sw_zero_b     <= sweep_block.zero_b;
                sw_update     <= sweep_block.update;
                sw_mu         <= sweep_block.mu;
                sw_fade_shift <= sweep_block.fade_shift;
                sw_delay_bank <= delay_bank;
                sw_exp_a      <= eng_exp[4*XA +: 4];
                sw_exp_b      <= sweep_block.present_b ? eng_exp[4*XB +: 4] : 4'd0;
                sw_exp_a3     <= history_a[delay_bank];
                sw_exp_b3     <= history_b[delay_bank];
                sw_exp_e3     <= sweep_block.reads_e ? eng_exp[4*ERR +: 4] : 4'd0;
                history_a[delay_bank] <= eng_exp[4*XA +: 4];
                history_b[delay_bank] <= sweep_block.present_b ? eng_exp[4*XB +: 4] : 4'd0;
                delay_bank    <= (delay_bank == 2'd2) ? 2'd0 : delay_bank + 2'd1;
            end
            if (sw_done) begin
                sweep_running <= 1'b0;
            end
            if (sweep_pop) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fade and restart of branch B
    // ------------------------------------------------------------------------

    // A fade report is ignored while a dual block that started after the
    // fade block is still in flight, because its sweep may update W_B.

    always_comb begin
        dual_later = sampling & sample_block.dual;
        for (int i = 0; i < DEPTH; i++) begin
            if (queue_valid[i]) begin
                dual_later = dual_later | queue[i].dual;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fade_complete <= 1'b0;
            restart_b     <= 1'b0;
        end else if (state == STATE_LOAD) begin
            fade_complete <= 1'b0;
            restart_b     <= 1'b0;
        end else begin
            if (blk_begin && mode_now == MODE_DUAL) begin
                fade_complete <= 1'b0;
            end else if (sw_done && sweep_running && sweep_block.fade && sw_fade_zero && !dual_later) begin
                fade_complete <= 1'b1;
            end
            if (accept_end && !sample_block.write_b) begin
                restart_b <= 1'b1;
            end else if (accept_end && sample_block.present_b) begin
                restart_b <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Inverse transform, slicer and error transform
    // ------------------------------------------------------------------------

    assign ifft_wait   = (out_ifft != out_write) & active[IFFT];
    assign ifft_go     = (out_ifft != out_write) & !active[IFFT];
    assign slice_entry = outputs[out_slice[1:0]];
    assign done_entry  = outputs[out_read[1:0]];

    // The slicer writes e into the window of u_eng_err, so the previous
    // error transform must have started and finished its first pass.
    assign slice_ready = (out_slice != out_ifft) & !slicer_running & !slc_start
                       & available[IFFT];
    assign slice_go    = slice_ready & !err_wait & !slc_error_half & (err_age >= 8'(WINDOW_CLEAR));

    // Cycles since the last error transform start, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_age <= '1;
        end else if (start_next[ERR]) begin
            err_age <= '0;
        end else if (err_age != 8'hff) begin
            err_age <= err_age + 8'd1;
        end
    end

    // The error transform starts once e[64] is written and the engine has
    // finished the previous block. The rest of e follows at one word per
    // cycle, as zero-padded mode requires.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_wait <= 1'b0;
        end else if (start_next[ERR]) begin
            err_wait <= 1'b0;
        end else if (slc_error_half) begin
            err_wait <= 1'b1;
        end
    end

    assign err_done_block = eng_done[ERR] & (out_read != out_slice);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_write      <= '0;
            out_ifft       <= '0;
            out_slice      <= '0;
            out_read       <= '0;
            slicer_running <= 1'b0;
            slice_first    <= 1'b0;
            slc_start      <= 1'b0;
            slc_tag        <= '0;
            slc_exp_y      <= '0;
            for (int i = 0; i < OUT_DEPTH; i++) begin
                outputs[i] <= '0;
            end
        end else begin
            for (int i = 0; i < OUT_DEPTH; i++) begin
                outputs[i].wraps <= wraps_after(outputs[i].wraps, now_wrap);
            end
            if (sw_done && sweep_running) begin
                out_write                   <= out_write + 3'd1;
                outputs[out_write[1:0]].tag   <= sweep_block.tag;
                outputs[out_write[1:0]].first <= sweep_block.first;
                outputs[out_write[1:0]].exp_y <= sw_exp_y;
                outputs[out_write[1:0]].stamp <= sweep_block.stamp;
                outputs[out_write[1:0]].wraps <= wraps_after(sweep_block.wraps, now_wrap);
            end
            if (ifft_go) begin
                out_ifft <= out_ifft + 3'd1;
            end
            slc_start <= slice_go;
            if (slice_go) begin
                slicer_running <= 1'b1;
                slice_first    <= slice_entry.first;
                slc_tag        <= slice_entry.tag;
                slc_exp_y      <= slice_entry.exp_y;
                out_slice      <= out_slice + 3'd1;
            end
            if (slc_done) begin
                slicer_running <= 1'b0;
            end
            if (err_done_block) begin
                out_read <= out_read + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Starts and releases
    // ------------------------------------------------------------------------

    // Error spectra that no sweep will read are marked at the end of their
    // burst and released as they reach OUT, so the last error transforms of
    // a burst never wait for a release.

    always_comb begin
        discard_count = (burst_count == 3'd0) ? 3'd0 : burst_count - 3'd1;
        if (discard_count > 3'd3) begin
            discard_count = 3'd3;
        end
        discard_mark = '0;
        for (int i = 1; i <= 3; i++) begin
            if (burst_end && 3'(i) <= discard_count) begin
                discard_mark[e_alloc - 4'(i)] = 1'b1;
            end
        end
    end

    assign discard_go = available[ERR] & discard[e_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= '0;
        end else begin
            discard <= (discard & ~({15'd0, discard_go} << e_head)) | discard_mark;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_a_delay <= '0;
            start_b_delay <= '0;
        end else begin
            start_a_delay <= {start_a_delay[START_DELAY-2:0], accept_end};
            start_b_delay <= {start_b_delay[START_DELAY-2:0], accept_end & sample_block.write_b};
        end
    end

    assign start_pending = {2'b00, |start_b_delay, |start_a_delay};

    always_comb begin
        start_next       = '0;
        start_next[XA]   = start_a_delay[START_DELAY-1];
        start_next[XB]   = start_b_delay[START_DELAY-1];
        start_next[IFFT] = ifft_go;
        start_next[ERR]  = (slc_error_half | err_wait) & !active[ERR];

        release_next       = '0;
        release_next[XA]   = fill_go | (sw_done & sweep_running);
        release_next[XB]   = (fill_go | (sw_done & sweep_running)) & sweep_block.write_b;
        release_next[IFFT] = slc_done;
        release_next[ERR]  = (sw_done & sweep_running & sweep_block.reads_e) | discard_go;
    end

    // ------------------------------------------------------------------------
    // Engine and unit clock enables
    // ------------------------------------------------------------------------

    assign running_next = (state_next == STATE_DUAL) | (state_next == STATE_FADE)
                        | (state_next == STATE_SINGLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_enable <= '0;
        end else begin
            eng_enable[XA]   <= running_next | (state_next == STATE_MBIST);
            eng_enable[XB]   <= (state_next == STATE_DUAL) | (state_next == STATE_FADE)
                              | (state_next == STATE_MBIST);
            eng_enable[IFFT] <= running_next | (state_next == STATE_MBIST);
            eng_enable[ERR]  <= running_next | (state_next == STATE_MBIST);
        end
    end

    // The sweep clock runs from sw_start, or a host request, until
    // CLOCK_TAIL cycles after the work ends, to let the unit's pipeline
    // and SRAM enables settle before it stops.

    assign sweep_work = sw_start | sweep_running | host_req;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_tail <= '0;
        end else if (sweep_work) begin
            sweep_tail <= 4'(CLOCK_TAIL);
        end else if (sweep_tail != 4'd0) begin
            sweep_tail <= sweep_tail - 4'd1;
        end
    end

    assign sweep_clock_enable  = sweep_work | (sweep_tail != 4'd0);
    assign slicer_clock_enable = slc_start | slicer_running | slc_busy;

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    assign drained = !sampling & !burst_open & queue_empty & (out_write == out_read)
                   & !sweep_running & !slicer_running & !slc_busy
                   & !(|active) & !(|pending) & (discard == '0);

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    assign block_dropped = blk_end & sampling & !accept_end;

    // Each wait is reported once per block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_late <= 1'b0;
            ifft_late  <= 1'b0;
            err_late   <= 1'b0;
        end else begin
            if (sweep_pop) begin
                sweep_late <= 1'b0;
            end else if (sweep_wait_e) begin
                sweep_late <= 1'b1;
            end
            if (ifft_go) begin
                ifft_late <= 1'b0;
            end else if (ifft_wait) begin
                ifft_late <= 1'b1;
            end
            if (start_next[ERR]) begin
                err_late <= 1'b0;
            end else if (err_wait) begin
                err_late <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_frame_err <= 1'b0;
            sts_overrun   <= 1'b0;
            sts_overflow  <= 1'b0;
            sts_underrun  <= 1'b0;
        end else begin
            sts_frame_err <= smp_frame_err;
            sts_overrun   <= (|eng_overrun) | smp_overrun | block_dropped;
            sts_overflow  <= |eng_overflow;
            sts_underrun  <= (sweep_wait_e & !sweep_late) | (ifft_wait & !ifft_late)
                           | (err_wait & !start_next[ERR] & !err_late);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    assign loop_cycles      = cycles_since(now, done_entry.stamp, done_entry.wraps);
    assign loop_base        = clr_loop_max ? 16'd0 : sts_loop_max;
    assign block_max_base   = clr_block_max ? 16'd0 : sts_block_max;
    assign block_count_base = clr_block_count ? 32'd0 : sts_block_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval <= '0;
        end else if (sym_first) begin
            interval <= 16'd1;
        end else if (running && interval != 16'hffff) begin
            interval <= interval + 16'd1;
        end
    end

    // An event in the cycle of a clear counts into the cleared value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_loop_max    <= '0;
            sts_block_max   <= '0;
            sts_block_count <= '0;
        end else begin
            if (err_done_block && loop_cycles > loop_base) begin
                sts_loop_max <= loop_cycles;
            end else begin
                sts_loop_max <= loop_base;
            end
            if (sym_first && !slice_first && interval > block_max_base) begin
                sts_block_max <= interval;
            end else begin
                sts_block_max <= block_max_base;
            end
            if (sym_first) begin
                sts_block_count <= block_count_base + 32'd1;
            end else begin
                sts_block_count <= block_count_base;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // u_eng_xb stopped in single
    assert property (@(posedge clk) disable iff (!rst_n)
        (state != STATE_SINGLE) || !eng_enable[XB]);

    // No start reaches a busy engine
    for (genvar e = 0; e < 4; e++) begin : g_start_check
        assert property (@(posedge clk) disable iff (!rst_n)
            !eng_start[e] || !eng_busy[e]);
    end

    // Adaptation loop within its budget. A block period above about 780
    // cycles makes pass 2 of the error transform wait for E(n-2) to leave
    // OUT, which is reported as an overrun and exempt here.
    logic err_waited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_waited <= 1'b0;
        end else if (err_done_block) begin
            err_waited <= 1'b0;
        end else if (eng_overrun[ERR]) begin
            err_waited <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !err_done_block || err_waited || (loop_cycles <= 16'(LOOP_LIMIT)));

    // Every error done belongs to a block in flight
    assert property (@(posedge clk) disable iff (!rst_n)
        !eng_done[ERR] || (out_read != out_slice));

endmodule
