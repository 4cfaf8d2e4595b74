// ============================================================================
// fdc_sample_in.sv    Sample framing and branch window writes
// ============================================================================

module fdc_sample_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clk_a,
    input  logic        clk_b,

    // Sample ports
    input  logic [11:0] smp_a_i,
    input  logic [11:0] smp_a_q,
    input  logic [11:0] smp_b_i,
    input  logic [11:0] smp_b_q,
    input  logic        smp_valid,
    input  logic        smp_start,
    input  logic [2:0]  smp_tag,

    // Sequencer
    input  logic        accept,
    input  logic        next_write_b,
    output logic        blk_begin,
    output logic        blk_end,
    output logic [2:0]  blk_tag,
    output logic        blk_drop,
    output logic        stream_end,
    output logic        smp_taken,
    output logic        smp_overrun,
    output logic        frame_err,

    // Branch datapath clock enables
    output logic        clock_enable_a,
    output logic        clock_enable_b,

    // Window writes
    output logic        xa_in_valid,
    output logic [7:0]  xa_in_addr,
    output logic [31:0] xa_in_data,
    output logic        xb_in_valid,
    output logic [7:0]  xb_in_addr,
    output logic [31:0] xb_in_data
);

    localparam int MIN_SPACING = 5;
    localparam int END_GAP     = 64;

    // ------------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------------

    logic        port_valid;
    logic        port_start;
    logic [2:0]  port_tag;
    logic [11:0] port_a_i;
    logic [11:0] port_a_q;
    logic [11:0] port_b_i;
    logic [11:0] port_b_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_start <= 1'b0;
            port_tag   <= '0;
        end else begin
            port_valid <= smp_valid;
            port_start <= smp_start;
            port_tag   <= smp_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (smp_valid) begin
            port_a_i <= smp_a_i;
            port_a_q <= smp_a_q;
            port_b_i <= smp_b_i;
            port_b_q <= smp_b_q;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic       in_block;
    logic [6:0] count;
    logic       block_write_b;
    logic [2:0] spacing;
    logic [6:0] silence;
    logic       taken;
    logic       begin_now;
    logic       write_now;
    logic       write_b_now;
    logic       last_now;
    logic       stray;
    logic       short_block;
    logic       gap_now;

    assign taken       = port_valid & accept;
    assign begin_now   = taken & port_start;
    assign stray       = taken & !port_start & !in_block;
    assign write_now   = begin_now | (taken & in_block & !port_start);
    assign write_b_now = begin_now ? next_write_b : block_write_b;
    assign last_now    = write_now & !begin_now & (count == 7'd127);

    // A start inside a block ends the short block, which is dropped.
    assign short_block = begin_now & in_block;

    // END_GAP cycles without a sample written end the burst.
    assign gap_now = (silence == 7'(END_GAP - 1)) & !write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_block      <= 1'b0;
            count         <= '0;
            block_write_b <= 1'b0;
        end else if (!accept || gap_now) begin
            in_block <= 1'b0;
        end else if (begin_now) begin
            in_block      <= 1'b1;
            count         <= 7'd1;
            block_write_b <= next_write_b;
        end else if (write_now) begin
            in_block <= !last_now;
            count    <= count + 7'd1;
        end
    end

    // Cycles since the last taken and the last written sample, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 3'(MIN_SPACING);
            silence <= 7'(END_GAP);
        end else begin
            if (taken) begin
                spacing <= 3'd1;
            end else if (spacing < 3'(MIN_SPACING)) begin
                spacing <= spacing + 3'd1;
            end
            if (write_now) begin
                silence <= '0;
            end else if (silence < 7'(END_GAP)) begin
                silence <= silence + 7'd1;
            end
        end
    end

    assign blk_begin  = begin_now;
    assign blk_end    = last_now;
    assign blk_tag    = port_tag;
    assign smp_taken  = write_now;

    // The stream ends at the end gap, or when acceptance is withdrawn
    // (CTRL.ENABLE cleared or CTRL.LOAD set), so that the next block opens
    // a new burst.
    assign stream_end = gap_now | !accept;

    // Dropped blocks: short, unfinished at the end of the stream, or
    // acceptance withdrawn
    assign blk_drop = short_block | (in_block & (gap_now | !accept));

    // Samples closer than MIN_SPACING are still written, because the
    // block stays aligned, but they are reported as an overrun.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_err   <= 1'b0;
            smp_overrun <= 1'b0;
        end else begin
            frame_err   <= short_block | stray | (in_block & gap_now & accept);
            smp_overrun <= taken & (spacing < 3'(MIN_SPACING));
        end
    end

    // ------------------------------------------------------------------------
    // Write pipeline
    // ------------------------------------------------------------------------

    // Two register stages before the engine ports give the sequencer time
    // to raise the engine enables after a block start out of idle.

    logic       stage_valid_a;
    logic       stage_valid_b;
    logic [6:0] stage_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_a <= 1'b0;
            stage_valid_b <= 1'b0;
            stage_addr    <= '0;
            xa_in_valid   <= 1'b0;
            xb_in_valid   <= 1'b0;
            xa_in_addr    <= '0;
        end else begin
            stage_valid_a <= write_now;
            stage_valid_b <= write_now & write_b_now;
            if (write_now) begin
                stage_addr <= begin_now ? 7'd0 : count;
            end
            xa_in_valid <= stage_valid_a;
            xb_in_valid <= stage_valid_b;
            if (stage_valid_a) begin
                xa_in_addr <= {1'b0, stage_addr};
            end
        end
    end

    assign xb_in_addr = xa_in_addr;

    // ------------------------------------------------------------------------
    // Branch data, gated per branch
    // ------------------------------------------------------------------------

    assign clock_enable_a = write_now | stage_valid_a;
    assign clock_enable_b = (write_now & write_b_now) | stage_valid_b;

    logic [11:0] stage_a_i;
    logic [11:0] stage_a_q;
    logic [11:0] stage_b_i;
    logic [11:0] stage_b_q;
    logic [11:0] write_a_i;
    logic [11:0] write_a_q;
    logic [11:0] write_b_i;
    logic [11:0] write_b_q;

    always_ff @(posedge clk_a) begin
        stage_a_i <= port_a_i;
        stage_a_q <= port_a_q;
        write_a_i <= stage_a_i;
        write_a_q <= stage_a_q;
    end

    always_ff @(posedge clk_b) begin
        stage_b_i <= port_b_i;
        stage_b_q <= port_b_q;
        write_b_i <= stage_b_i;
        write_b_q <= stage_b_q;
    end

    // Sign extension to the 16-bit window components
    assign xa_in_data = {{4{write_a_i[11]}}, write_a_i, {4{write_a_q[11]}}, write_a_q};
    assign xb_in_data = {{4{write_b_i[11]}}, write_b_i, {4{write_b_q[11]}}, write_b_q};

endmodule
