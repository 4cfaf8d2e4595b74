// ============================================================================
// fdc_weight_sweep.sv    Per-bin weight update and combine sweep
// ============================================================================

module fdc_weight_sweep (
    input  logic        clk,
    input  logic        rst_n,

    // Sequencer
    input  logic        sw_start,
    input  logic        sw_single,
    input  logic        sw_fade,
    input  logic        sw_zero_b,
    input  logic        sw_update,
    input  logic [3:0]  sw_mu,
    input  logic [3:0]  sw_fade_shift,
    input  logic [1:0]  sw_delay_bank,
    input  logic [3:0]  sw_exp_a,
    input  logic [3:0]  sw_exp_b,
    input  logic [3:0]  sw_exp_a3,
    input  logic [3:0]  sw_exp_b3,
    input  logic [3:0]  sw_exp_e3,
    output logic        sw_busy,
    output logic        sw_done,
    output logic [4:0]  sw_exp_y,
    output logic        sw_fade_zero,

    // Engine spectrum reads
    output logic        xa_out_en,
    output logic [7:0]  xa_out_addr,
    input  logic [31:0] xa_out_data,
    output logic        xb_out_en,
    output logic [7:0]  xb_out_addr,
    input  logic [31:0] xb_out_data,
    output logic        err_out_en,
    output logic [7:0]  err_out_addr,
    input  logic [31:0] err_out_data,

    // Inverse engine input
    output logic        ifft_in_valid,
    output logic [7:0]  ifft_in_addr,
    output logic [31:0] ifft_in_data,

    // Weight bank
    output logic        wt_mem_en,
    output logic        wt_mem_we,
    output logic [7:0]  wt_mem_addr,
    output logic [63:0] wt_mem_wdata,
    output logic [63:0] wt_mem_wmask,
    input  logic [63:0] wt_mem_rdata,

    // Spectrum delay banks
    output logic [2:0]  dly_mem_en,
    output logic [2:0]  dly_mem_we,
    output logic [7:0]  dly_mem_addr,
    output logic [63:0] dly_mem_wdata,
    input  logic [63:0] dly0_mem_rdata,
    input  logic [63:0] dly1_mem_rdata,
    input  logic [63:0] dly2_mem_rdata,

    // Host access
    input  logic        host_load,
    input  logic        host_req,
    input  logic        host_write,
    input  logic [8:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,
    output logic        host_err,
    input  logic        host_allowed
);

    // Bin k enters the pipeline in cycle 2k after the start cycle, and
    // stage[i] marks cycle 2k + i. The multipliers take update operands in
    // even cycles and combine operands in odd ones, so six of them serve
    // both.
    localparam int STAGES = 15;

    // rst_n asserts and releases on clk edges and every register here takes
    // it synchronously, because the weight bank samples its pins at every
    // clk edge and a clear between edges could complete a write with a
    // cleared address or mask.

    typedef enum logic [1:0] {
        HOST_IDLE,
        HOST_ACCESS,
        HOST_RELEASE
    } host_phase_t;

    logic                start;
    logic                issuing;
    logic [7:0]          issue_bin;
    logic [STAGES-1:0]   stage;

    logic                block_single;
    logic                block_fade;
    logic                block_update;
    logic                block_update_b;
    logic                block_fade_b;
    logic                block_zero_b;
    logic                block_writes;
    logic [3:0]          block_fade_shift;
    logic [3:0]          block_exp_a3;
    logic [3:0]          block_exp_b3;
    logic signed [6:0]   block_offset_a;
    logic signed [6:0]   block_offset_b;
    logic [3:0]          block_align_a;
    logic [3:0]          block_align_b;

    logic [3:0]          exp_max;
    logic signed [6:0]   offset_a;
    logic signed [6:0]   offset_b;

    logic                weight_read_next;
    logic                weight_write_next;
    logic [7:0]          weight_read_bin;
    logic [7:0]          weight_write_bin;
    logic                weight_read_pending;
    logic [63:0]         weight_word;
    logic [63:0]         weight_next;
    logic                weight_b_nonzero;
    logic                weight_b_seen;

    logic [63:0]         delayed_word;
    logic signed [32:0]  sum_a_i;
    logic signed [32:0]  sum_a_q;
    logic signed [32:0]  sum_b_i;
    logic signed [32:0]  sum_b_q;

    host_phase_t         host_phase;
    logic                host_allow;
    logic                host_issue;
    logic                host_refuse;
    logic [2:0]          host_stage;
    logic                host_upper;

    // ------------------------------------------------------------------------
    // Block context
    // ------------------------------------------------------------------------

    assign start = sw_start && !sw_busy;

    assign exp_max  = (!sw_single && sw_exp_b > sw_exp_a) ? sw_exp_b : sw_exp_a;
    assign offset_a = 7'(sw_mu) + 7'sd11 - 7'(sw_exp_e3) - 7'(sw_exp_a3);
    assign offset_b = 7'(sw_mu) + 7'sd11 - 7'(sw_exp_e3) - 7'(sw_exp_b3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_single     <= 1'b0;
            block_fade       <= 1'b0;
            block_update     <= 1'b0;
            block_update_b   <= 1'b0;
            block_fade_b     <= 1'b0;
            block_zero_b     <= 1'b0;
            block_writes     <= 1'b0;
            block_fade_shift <= '0;
            block_exp_a3     <= '0;
            block_exp_b3     <= '0;
            block_offset_a   <= '0;
            block_offset_b   <= '0;
            block_align_a    <= '0;
            block_align_b    <= '0;
            sw_exp_y         <= '0;
        end else if (start) begin
            block_single     <= sw_single;
            block_fade       <= sw_fade;
            block_update     <= sw_update;
            block_update_b   <= sw_update && !sw_single && !sw_fade;
            block_fade_b     <= sw_fade && !sw_single;
            block_zero_b     <= sw_zero_b && !sw_single;
            block_writes     <= sw_update || ((sw_fade || sw_zero_b) && !sw_single);
            block_fade_shift <= sw_fade_shift;
            block_exp_a3     <= sw_exp_a3;
            block_exp_b3     <= sw_exp_b3;
            block_offset_a   <= offset_a;
            block_offset_b   <= offset_b;
            block_align_a    <= exp_max - sw_exp_a;
            block_align_b    <= sw_single ? 4'd0 : exp_max - sw_exp_b;
            sw_exp_y         <= {1'b0, exp_max} + 5'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Bin issue and stage pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issuing   <= 1'b0;
            issue_bin <= '0;
            stage     <= '0;
        end else begin
            stage[STAGES-1:1] <= stage[STAGES-2:0];
            if (start) begin
                issuing   <= 1'b1;
                issue_bin <= '0;
                stage[0]  <= 1'b1;
            end else if (issuing && stage[0]) begin
                stage[0] <= 1'b0;
                if (issue_bin == 8'd255) begin
                    issuing <= 1'b0;
                end
            end else if (issuing) begin
                stage[0]  <= 1'b1;
                issue_bin <= issue_bin + 8'd1;
            end else begin
                stage[0] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sw_busy       <= 1'b0;
            sw_done       <= 1'b0;
            sw_fade_zero  <= 1'b0;
            weight_b_seen <= 1'b0;
        end else begin
            sw_done      <= ifft_in_valid && ifft_in_addr == 8'd255;
            sw_fade_zero <= ifft_in_valid && ifft_in_addr == 8'd255 && block_fade && !weight_b_seen;
            if (start) begin
                sw_busy <= 1'b1;
            end else if (ifft_in_valid && ifft_in_addr == 8'd255) begin
                sw_busy <= 1'b0;
            end
            if (start) begin
                weight_b_seen <= 1'b0;
            end else if (stage[9] && weight_b_nonzero) begin
                weight_b_seen <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine reads
    // ------------------------------------------------------------------------

    // E(n-3) is read in cycle 2k + 1, X_A(n) and X_B(n) in cycle 2k + 6.
    // Each address advances in the cycle after its read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_out_en   <= 1'b0;
            err_out_addr <= '0;
            xa_out_en    <= 1'b0;
            xa_out_addr  <= '0;
            xb_out_en    <= 1'b0;
            xb_out_addr  <= '0;
        end else begin
            err_out_en <= stage[0] && block_update;
            xa_out_en  <= stage[5];
            xb_out_en  <= stage[5] && !block_single;
            if (start) begin
                err_out_addr <= '0;
                xa_out_addr  <= '0;
                xb_out_addr  <= '0;
            end else begin
                if (err_out_en) begin
                    err_out_addr <= err_out_addr + 8'd1;
                end
                if (xa_out_en) begin
                    xa_out_addr <= xa_out_addr + 8'd1;
                end
                if (xb_out_en) begin
                    xb_out_addr <= xb_out_addr + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weight bank port
    // ------------------------------------------------------------------------

    // Reads fall in even cycles (2k + 6) and write-backs in odd ones
    // (2k + 11), so bin k is written five cycles after its read and before
    // any later read of it. Host accesses wait until the sweep is over.
    //
    // Outside a sweep the address, mask and data follow the host request
    // fields, which change only on clk edges, and host_issue drives only the
    // enables. host_req and host_allowed are cleared asynchronously in their
    // own units, so a field loaded on host_issue could take a mixed value.
    assign weight_read_next  = stage[5];
    assign weight_write_next = stage[10] && block_writes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wt_mem_en           <= 1'b0;
            wt_mem_we           <= 1'b0;
            wt_mem_addr         <= '0;
            wt_mem_wmask        <= '0;
            weight_read_bin     <= '0;
            weight_write_bin    <= '0;
            weight_read_pending <= 1'b0;
        end else begin
            wt_mem_en           <= weight_read_next || weight_write_next || host_issue;
            wt_mem_we           <= weight_write_next || (host_issue && host_write);
            weight_read_pending <= wt_mem_en && !wt_mem_we;
            if (weight_read_next) begin
                wt_mem_addr <= weight_read_bin;
            end else if (weight_write_next) begin
                wt_mem_addr <= weight_write_bin;
            end else if (!sw_busy) begin
                wt_mem_addr <= host_addr[8:1];
            end
            if (weight_write_next) begin
                wt_mem_wmask <= block_single ? {{34{1'b1}}, 30'd0} : {64{1'b1}};
            end else if (!sw_busy) begin
                wt_mem_wmask <= host_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
            end
            if (start) begin
                weight_read_bin  <= '0;
                weight_write_bin <= '0;
            end else begin
                if (weight_read_next) begin
                    weight_read_bin <= weight_read_bin + 8'd1;
                end
                if (stage[10]) begin
                    weight_write_bin <= weight_write_bin + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (weight_read_pending) begin
            weight_word <= wt_mem_rdata;
        end
    end

    // The write data register also holds W' for the combine operands.
    always_ff @(posedge clk) begin
        if (stage[9]) begin
            wt_mem_wdata <= weight_next;
        end else if (!sw_busy) begin
            wt_mem_wdata <= {host_wdata, host_wdata};
        end
    end

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    // A request waits while a sweep runs and is refused when the state
    // allows no weight access. One issued with sw_start is safe, because the
    // sweep's first weight read comes seven cycles later and the host access
    // uses the port for one cycle. After the acknowledge, host_req must be
    // seen low once before the next request is taken.
    assign host_allow  = host_allowed || host_load;
    assign host_issue  = host_phase == HOST_IDLE && host_req && host_allow && !sw_busy;
    assign host_refuse = host_phase == HOST_IDLE && host_req && !host_allow;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_phase <= HOST_IDLE;
            host_stage <= '0;
            host_upper <= 1'b0;
            host_ack   <= 1'b0;
            host_err   <= 1'b0;
        end else begin
            host_stage <= {host_stage[1:0], host_issue};
            host_ack   <= host_stage[2] || host_refuse;
            host_err   <= host_refuse;
            if (host_issue) begin
                host_upper <= host_addr[0];
            end
            case (host_phase)
                HOST_IDLE: begin
                    if (host_issue) begin
                        host_phase <= HOST_ACCESS;
                    end else if (host_refuse) begin
                        host_phase <= HOST_RELEASE;
                    end
                end
                HOST_ACCESS: begin
                    if (host_stage[2]) begin
                        host_phase <= HOST_RELEASE;
                    end
                end
                default: begin
                    if (!host_req && !host_ack) begin
                        host_phase <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (host_stage[2]) begin
            host_rdata <= host_upper ? weight_word[63:32] : weight_word[31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Datapath units
    // ------------------------------------------------------------------------

    fdc_spectrum_delay u_spectrum_delay (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .bank           (sw_delay_bank),
        .single         (block_single),
        .read_next      (stage[2] && block_update),
        .write_next     (stage[11]),
        .capture        (stage[10]),
        .spectrum_a     (xa_out_data),
        .spectrum_b     (xb_out_data),
        .dly_mem_en     (dly_mem_en),
        .dly_mem_we     (dly_mem_we),
        .dly_mem_addr   (dly_mem_addr),
        .dly_mem_wdata  (dly_mem_wdata),
        .dly0_mem_rdata (dly0_mem_rdata),
        .dly1_mem_rdata (dly1_mem_rdata),
        .dly2_mem_rdata (dly2_mem_rdata),
        .delayed_word   (delayed_word)
    );

    fdc_sweep_products u_products (
        .clk          (clk),
        .load_update  (stage[5] && block_update),
        .load_combine (stage[10]),
        .single       (block_single),
        .error_word   (err_out_data),
        .delayed_word (delayed_word),
        .spectrum_a   (xa_out_data),
        .spectrum_b   (xb_out_data),
        .weight_a     (wt_mem_wdata[59:30]),
        .weight_b     (wt_mem_wdata[29:0]),
        .multiply     ((stage[6] && block_update) || stage[11]),
        .sum          ((stage[7] && block_update) || stage[12]),
        .sum_a_i      (sum_a_i),
        .sum_a_q      (sum_a_q),
        .sum_b_i      (sum_b_i),
        .sum_b_q      (sum_b_q)
    );

    fdc_update u_update (
        .clk              (clk),
        .update           (block_update),
        .update_b         (block_update_b),
        .fade_b           (block_fade_b),
        .zero_b           (block_zero_b),
        .offset_a         (block_offset_a),
        .offset_b         (block_offset_b),
        .fade_shift       (block_fade_shift),
        .exp_a3           (block_exp_a3),
        .exp_b3           (block_exp_b3),
        .measure          (stage[6] && block_update),
        .target_load      (stage[7] && block_update),
        .scale            (stage[8]),
        .delayed_word     (delayed_word),
        .weight_word      (weight_word),
        .sum_a_i          (sum_a_i),
        .sum_a_q          (sum_a_q),
        .sum_b_i          (sum_b_i),
        .sum_b_q          (sum_b_q),
        .weight_next      (weight_next),
        .weight_b_nonzero (weight_b_nonzero)
    );

    fdc_combine u_combine (
        .clk      (clk),
        .align_a  (block_align_a),
        .align_b  (block_align_b),
        .align    (stage[13]),
        .sum      (stage[14]),
        .sum_a_i  (sum_a_i),
        .sum_a_q  (sum_a_q),
        .sum_b_i  (sum_b_i),
        .sum_b_q  (sum_b_q),
        .spectrum (ifft_in_data)
    );

    // ------------------------------------------------------------------------
    // Inverse engine writes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ifft_in_valid <= 1'b0;
            ifft_in_addr  <= '0;
        end else begin
            ifft_in_valid <= stage[14];
            if (start) begin
                ifft_in_addr <= '0;
            end else if (ifft_in_valid) begin
                ifft_in_addr <= ifft_in_addr + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    logic       weight_sweep_access;
    logic [8:0] weight_write_count;
    logic [8:0] delay_read_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_sweep_access <= 1'b0;
            weight_write_count  <= '0;
            delay_read_count    <= '0;
        end else begin
            weight_sweep_access <= weight_read_next || weight_write_next;
            if (start) begin
                weight_write_count <= '0;
                delay_read_count   <= '0;
            end else begin
                if (weight_sweep_access && wt_mem_we) begin
                    weight_write_count <= weight_write_count + 9'd1;
                end
                if ((dly_mem_en & ~dly_mem_we) != 3'b000) begin
                    delay_read_count <= delay_read_count + 9'd1;
                end
            end
        end
    end

    weight_port_exclusive: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(weight_sweep_access && host_stage[0])
    );

    weight_written_in_order: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(weight_sweep_access && wt_mem_we) || wt_mem_addr == weight_write_count[7:0]
    );

    weight_written_once: assert property (
        @(posedge clk) disable iff (!rst_n)
        !sw_done || weight_write_count == (block_writes ? 9'd256 : 9'd0)
    );

    delay_read_before_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(block_update && dly_mem_we != 3'b000) || {1'b0, dly_mem_addr} < delay_read_count
    );

    start_only_when_idle: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(sw_start && sw_busy)
    );

endmodule
