// ============================================================================
// fdc_engine.sv    Radix-2 block-floating-point transform engine
// ============================================================================

module fdc_engine #(
    parameter int BUTTERFLIES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  cfg_mode,
    input  logic        cfg_inverse,
    input  logic        cfg_enable,

    input  logic        in_valid,
    input  logic [7:0]  in_addr,
    input  logic [31:0] in_data,

    input  logic        out_en,
    input  logic [7:0]  out_addr,
    output logic [31:0] out_data,
    output logic [3:0]  out_exp,
    output logic        out_ready,
    output logic        out_overflow,

    input  logic        ctl_start,
    output logic        ctl_busy,
    output logic        ctl_done,
    input  logic        ctl_release,
    output logic        ctl_overrun,

    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic        bist_start,
    output logic [3:0]  bist_done,
    output logic [3:0]  bist_fail
);

    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic test_enable;
    logic clk_root;
    logic clk_datapath;
    logic clk_bist;
    logic root_enable;
    logic datapath_enable;
    logic bist_clock_enable;

    assign test_enable = scan_en || test_mode;

    fdc_clock_gate u_gate_root (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_root)
    );

    fdc_clock_gate u_gate_datapath (
        .clk         (clk_root),
        .enable      (datapath_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_datapath)
    );

    fdc_clock_gate u_gate_bist (
        .clk         (clk_root),
        .enable      (bist_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_bist)
    );

    // ------------------------------------------------------------------------
    // Ungated port registers
    // ------------------------------------------------------------------------

    // These two must see their pins while the engine clock is stopped.
    logic cfg_enable_q;
    logic bist_start_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            cfg_enable_q <= cfg_enable;
            bist_start_q <= bist_start;
        end
    end

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    logic [1:0]  cfg_mode_q;
    logic        cfg_inverse_q;
    logic        in_valid_q;
    logic [7:0]  in_addr_q;
    logic [31:0] in_data_q;
    logic        out_read_q;
    logic [7:0]  out_addr_q;
    logic        start_q;
    logic        start_ignored_q;
    logic        release_q;
    logic        bist_hold;

    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            cfg_mode_q      <= 2'd0;
            cfg_inverse_q   <= 1'b0;
            in_valid_q      <= 1'b0;
            in_addr_q       <= 8'd0;
            out_read_q      <= 1'b0;
            out_addr_q      <= 8'd0;
            start_q         <= 1'b0;
            start_ignored_q <= 1'b0;
            release_q       <= 1'b0;
        end else begin
            cfg_mode_q      <= cfg_mode;
            cfg_inverse_q   <= cfg_inverse;
            in_valid_q      <= in_valid;
            in_addr_q       <= in_addr;
            out_read_q      <= out_en && cfg_enable_q && !bist_hold;
            out_addr_q      <= out_addr;
            start_q         <= ctl_start && !ctl_busy;
            start_ignored_q <= ctl_start && ctl_busy;
            release_q       <= ctl_release && out_ready;
        end
    end

    always_ff @(posedge clk_root) begin
        in_data_q <= in_data;
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic            read_valid;
    logic            read_zero_a;
    logic [1:0]      source_bank;
    logic [1:0]      rescale;
    logic [2:0]      pass_index;
    logic [3:0]      a_en;
    logic [3:0]      a_we;
    logic [3:0][7:0] a_addr;
    logic [3:0]      b_en;
    logic [3:0]      b_we;
    logic [3:0][7:0] b_addr;
    logic [31:0]     window_wdata;
    logic [1:0]      out_bank;
    logic [1:0]      t1_bank;
    logic            t1_full;
    logic            transform_end;
    logic            hold_entry;
    logic            control_active;
    logic            write_next;
    logic            write_valid;
    logic [31:0]     write_a;
    logic [31:0]     write_b;
    logic            datapath_overflow;
    logic            datapath_busy;

    fdc_engine_control #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_control (
        .clk               (clk_root),
        .rst_n             (rst_n),
        .mode              (cfg_mode_q),
        .enable            (cfg_enable_q),
        .bist_hold         (bist_hold),
        .in_valid          (in_valid_q),
        .in_addr           (in_addr_q),
        .in_data           (in_data_q),
        .start             (start_q),
        .release_request   (release_q),
        .write_next        (write_next),
        .write_valid       (write_valid),
        .write_a           (write_a),
        .write_b           (write_b),
        .datapath_overflow (datapath_overflow),
        .read_valid        (read_valid),
        .read_zero_a       (read_zero_a),
        .source_bank       (source_bank),
        .rescale           (rescale),
        .pass_index        (pass_index),
        .a_en              (a_en),
        .a_we              (a_we),
        .a_addr            (a_addr),
        .b_en              (b_en),
        .b_we              (b_we),
        .b_addr            (b_addr),
        .window_wdata      (window_wdata),
        .out_bank          (out_bank),
        .t1_bank           (t1_bank),
        .t1_full           (t1_full),
        .out_full          (out_ready),
        .out_exponent      (out_exp),
        .overflow          (out_overflow),
        .transform_end     (transform_end),
        .hold_entry        (hold_entry),
        .active            (control_active)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    // ctl_busy is set straight from the pin so that it is high in the cycle
    // after ctl_start, as the next ctl_start is judged against it.
    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            ctl_busy    <= 1'b0;
            ctl_done    <= 1'b0;
            ctl_overrun <= 1'b0;
        end else begin
            if (ctl_start && !ctl_busy) begin
                ctl_busy <= 1'b1;
            end else if (transform_end) begin
                ctl_busy <= 1'b0;
            end
            ctl_done    <= transform_end;
            ctl_overrun <= start_ignored_q || hold_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [3:0]       a_en_pin;
    logic [3:0]       a_we_pin;
    logic [3:0][7:0]  a_addr_pin;
    logic [3:0][31:0] a_wdata_pin;
    logic [3:0]       b_en_pin;
    logic [3:0]       b_we_pin;
    logic [3:0][7:0]  b_addr_pin;
    logic [3:0][31:0] b_wdata_pin;
    logic [3:0][31:0] a_rdata;
    logic [3:0][31:0] b_rdata;
    logic [7:0]       out_addr_reversed;

    logic             bist_en;
    logic             bist_a_en;
    logic             bist_a_we;
    logic [7:0]       bist_a_addr;
    logic [31:0]      bist_a_wdata;
    logic             bist_b_en;
    logic             bist_b_we;
    logic [7:0]       bist_b_addr;
    logic [31:0]      bist_b_wdata;

    // Spectra are stored in bit-reversed order.
    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            out_addr_reversed[bit_index] = out_addr_q[7 - bit_index];
        end
    end

    // Port B of the OUT bank serves out_ reads. The select only changes at a
    // swap, which never meets a read in flight.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            a_en_pin[bank]   = a_en[bank];
            a_we_pin[bank]   = a_we[bank];
            a_addr_pin[bank] = a_addr[bank];
            b_en_pin[bank]   = b_en[bank];
            b_we_pin[bank]   = b_we[bank];
            b_addr_pin[bank] = b_addr[bank];
            if (out_bank == 2'(bank)) begin
                b_en_pin[bank]   = out_read_q;
                b_we_pin[bank]   = 1'b0;
                b_addr_pin[bank] = out_addr_reversed;
            end
        end
    end

    assign a_wdata_pin = {write_a, write_a, write_a, window_wdata};
    assign b_wdata_pin = {write_b, write_b, write_b, 32'd0};

    fdc_sram_2p_256x32 u_bank0 (
        .clk          (clk_root),
        .a_en         (a_en_pin[0]),
        .a_we         (a_we_pin[0]),
        .a_addr       (a_addr_pin[0]),
        .a_wdata      (a_wdata_pin[0]),
        .a_rdata      (a_rdata[0]),
        .b_en         (b_en_pin[0]),
        .b_we         (b_we_pin[0]),
        .b_addr       (b_addr_pin[0]),
        .b_wdata      (b_wdata_pin[0]),
        .b_rdata      (b_rdata[0]),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_we    (bist_a_we),
        .bist_a_addr  (bist_a_addr),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_en    (bist_b_en),
        .bist_b_we    (bist_b_we),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata)
    );

    fdc_sram_2p_256x32 u_bank1 (
        .clk          (clk_root),
        .a_en         (a_en_pin[1]),
        .a_we         (a_we_pin[1]),
        .a_addr       (a_addr_pin[1]),
        .a_wdata      (a_wdata_pin[1]),
        .a_rdata      (a_rdata[1]),
        .b_en         (b_en_pin[1]),
        .b_we         (b_we_pin[1]),
        .b_addr       (b_addr_pin[1]),
        .b_wdata      (b_wdata_pin[1]),
        .b_rdata      (b_rdata[1]),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_we    (bist_a_we),
        .bist_a_addr  (bist_a_addr),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_en    (bist_b_en),
        .bist_b_we    (bist_b_we),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata)
    );

    fdc_sram_2p_256x32 u_bank2 (
        .clk          (clk_root),
        .a_en         (a_en_pin[2]),
        .a_we         (a_we_pin[2]),
        .a_addr       (a_addr_pin[2]),
        .a_wdata      (a_wdata_pin[2]),
        .a_rdata      (a_rdata[2]),
        .b_en         (b_en_pin[2]),
        .b_we         (b_we_pin[2]),
        .b_addr       (b_addr_pin[2]),
        .b_wdata      (b_wdata_pin[2]),
        .b_rdata      (b_rdata[2]),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_we    (bist_a_we),
        .bist_a_addr  (bist_a_addr),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_en    (bist_b_en),
        .bist_b_we    (bist_b_we),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata)
    );

    fdc_sram_2p_256x32 u_bank3 (
        .clk          (clk_root),
        .a_en         (a_en_pin[3]),
        .a_we         (a_we_pin[3]),
        .a_addr       (a_addr_pin[3]),
        .a_wdata      (a_wdata_pin[3]),
        .a_rdata      (a_rdata[3]),
        .b_en         (b_en_pin[3]),
        .b_we         (b_we_pin[3]),
        .b_addr       (b_addr_pin[3]),
        .b_wdata      (b_wdata_pin[3]),
        .b_rdata      (b_rdata[3]),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_we    (bist_a_we),
        .bist_a_addr  (bist_a_addr),
        .bist_a_wdata (bist_a_wdata),
        .bist_b_en    (bist_b_en),
        .bist_b_we    (bist_b_we),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // Read data goes straight into these registers, because it arrives late
    // in the cycle. Every bank multiplexer comes after them.
    logic [3:0]       a_read_1;
    logic [3:0]       b_read_1;
    logic [3:0][31:0] capture_a;
    logic [3:0][31:0] capture_b;

    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            a_read_1 <= 4'd0;
            b_read_1 <= 4'd0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                a_read_1[bank] <= bist_en ? (bist_a_en && !bist_a_we) : (a_en_pin[bank] && !a_we_pin[bank]);
                b_read_1[bank] <= bist_en ? (bist_b_en && !bist_b_we) : (b_en_pin[bank] && !b_we_pin[bank]);
            end
        end
    end

    always_ff @(posedge clk_root) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (a_read_1[bank]) begin
                capture_a[bank] <= a_rdata[bank];
            end
            if (b_read_1[bank]) begin
                capture_b[bank] <= b_rdata[bank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum read port
    // ------------------------------------------------------------------------

    logic       out_read_1;
    logic       out_read_2;
    logic [1:0] out_bank_1;
    logic [1:0] out_bank_2;

    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            out_read_1 <= 1'b0;
            out_read_2 <= 1'b0;
            out_bank_1 <= 2'd0;
            out_bank_2 <= 2'd0;
            out_data   <= 32'd0;
        end else begin
            out_read_1 <= out_read_q;
            out_read_2 <= out_read_1;
            out_bank_1 <= out_bank;
            out_bank_2 <= out_bank_1;
            if (out_read_2) begin
                out_data <= capture_b[out_bank_2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    fdc_engine_datapath #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_datapath (
        .clk         (clk_datapath),
        .rst_n       (rst_n),
        .capture_a   (capture_a),
        .capture_b   (capture_b),
        .read_valid  (read_valid),
        .read_zero_a (read_zero_a),
        .source_bank (source_bank),
        .rescale     (rescale),
        .pass_index  (pass_index),
        .inverse     (cfg_inverse_q),
        .busy        (datapath_busy),
        .write_next  (write_next),
        .write_valid (write_valid),
        .write_a     (write_a),
        .write_b     (write_b),
        .overflow    (datapath_overflow)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    logic bist_busy;

    fdc_engine_bist u_bist (
        .clk       (clk_bist),
        .rst_n     (rst_n),
        .start     (bist_start_q),
        .capture_a (capture_a),
        .capture_b (capture_b),
        .bist_en   (bist_en),
        .a_en      (bist_a_en),
        .a_we      (bist_a_we),
        .a_addr    (bist_a_addr),
        .a_wdata   (bist_a_wdata),
        .b_en      (bist_b_en),
        .b_we      (bist_b_we),
        .b_addr    (bist_b_addr),
        .b_wdata   (bist_b_wdata),
        .busy      (bist_busy),
        .done      (bist_done),
        .fail      (bist_fail)
    );

    assign bist_hold = bist_start_q || bist_busy;

    // ------------------------------------------------------------------------
    // Gate enables
    // ------------------------------------------------------------------------

    // Every gate stays open while rst_n is low, and for the first cycle
    // after it rises, with the engine idle. A register behind a closed gate
    // would otherwise keep its power-up value until rst_n next falls. The
    // term comes from a register that samples rst_n, because rst_n arrives
    // too late in the cycle for the root gate, which is clocked ahead of
    // every register. It has no reset of its own, so that no path runs from
    // rst_n through a reset pin to the gates.
    logic released;

    always_ff @(posedge clk) begin
        released <= rst_n;
    end

    assign datapath_enable   = read_valid || datapath_busy || !released;
    assign bist_clock_enable = bist_start_q || bist_busy || !released;
    assign root_enable       = cfg_enable_q || control_active || bist_hold || in_valid_q || out_read_q ||
                               out_read_1 || out_read_2 || start_q || start_ignored_q || release_q ||
                               ctl_done || ctl_overrun || !released;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    logic [3:0] t1_write;
    logic [3:0] out_write;
    logic [3:0] same_address;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            t1_write[bank]     = (t1_bank == 2'(bank)) && ((a_en_pin[bank] && a_we_pin[bank]) || (b_en_pin[bank] && b_we_pin[bank]));
            out_write[bank]    = (out_bank == 2'(bank)) && ((a_en_pin[bank] && a_we_pin[bank]) || (b_en_pin[bank] && b_we_pin[bank]));
            same_address[bank] = bist_en ? (bist_a_en && bist_b_en && (bist_a_we || bist_b_we) && (bist_a_addr == bist_b_addr))
                                         : (a_en_pin[bank] && b_en_pin[bank] && (a_we_pin[bank] || b_we_pin[bank]) &&
                                            (a_addr_pin[bank] == b_addr_pin[bank]));
        end
    end

    // OUT is never written, and it changes hands only after a release.
    assert property (@(posedge clk) disable iff (!rst_n) !(|out_write));
    assert property (@(posedge clk) disable iff (!rst_n) (out_bank == $past(out_bank)) || !$past(out_ready));
    assert property (@(posedge clk) disable iff (!rst_n) !$past(out_ready) || out_ready || $past(release_q));

    // T1 holds a finished spectrum until the swap.
    assert property (@(posedge clk) disable iff (!rst_n) !(|t1_write && t1_full));

    // No bank is enabled while the engine is disabled.
    assert property (@(posedge clk) disable iff (!rst_n) $past(cfg_enable_q) || !(|{a_en_pin, b_en_pin}));

    // No read and write of one address on both ports.
    assert property (@(posedge clk) disable iff (!rst_n) !(|same_address));

endmodule
