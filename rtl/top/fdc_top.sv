// ============================================================================
// fdc_top.sv    Two-branch frequency-domain diversity combiner
// ============================================================================

module fdc_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        tck,
    input  logic        tst_trst_n,

    // Sample input
    input  logic [11:0] smp_a_i,
    input  logic [11:0] smp_a_q,
    input  logic [11:0] smp_b_i,
    input  logic [11:0] smp_b_q,
    input  logic        smp_valid,
    input  logic        smp_start,
    input  logic [2:0]  smp_tag,

    // Soft symbol output
    output logic [15:0] sym_i,
    output logic [15:0] sym_q,
    output logic        sym_valid,
    output logic        sym_start,
    output logic [2:0]  sym_tag,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // Test
    input  logic        tst_tms,
    input  logic        tst_tdi,
    output logic        tst_tdo,
    input  logic        tst_mode,
    input  logic        tst_scan_en,
    input  logic [11:0] tst_scan_in,
    output logic [11:0] tst_scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_clk_n;
    logic rst_hclk_n;
    logic rst_tck_n;
    logic rst_sweep_n;

    fdc_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_pin_n (rst_n),
        .test_mode (tst_mode),
        .rst_n     (rst_clk_n)
    );

    fdc_reset_sync u_rst_hclk (
        .clk       (hclk),
        .rst_pin_n (hresetn),
        .test_mode (tst_mode),
        .rst_n     (rst_hclk_n)
    );

    fdc_reset_sync u_rst_tck (
        .clk       (tck),
        .rst_pin_n (tst_trst_n),
        .test_mode (tst_mode),
        .rst_n     (rst_tck_n)
    );

    // The weight sweep takes a reset that also asserts on a clk edge, and
    // uses it synchronously, so that the weight bank's pins never move
    // between clk edges. It asserts two or three edges after rst_n falls and
    // releases two cycles after rst_clk_n.
    fdc_reset_retime u_rst_sweep (
        .clk       (clk),
        .rst_in_n  (rst_clk_n),
        .test_mode (tst_mode),
        .rst_n     (rst_sweep_n)
    );

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    // Control and status
    logic        ctrl_enable;
    logic        ctrl_load;
    logic        ctrl_single;
    logic        ctrl_adapt;
    logic [3:0]  ctrl_fade_shift;
    logic [3:0]  ctrl_mu;
    logic [2:0]  sts_state;
    logic        sts_loaded;
    logic        sts_frame_err;
    logic        sts_overrun;
    logic        sts_overflow;
    logic        sts_underrun;
    logic [15:0] sts_loop_max;
    logic [15:0] sts_block_max;
    logic [31:0] sts_block_count;
    logic        clr_loop_max;
    logic        clr_block_max;
    logic        clr_block_count;
    logic        host_allowed;
    logic        host_load;

    // Host access to the weight bank
    logic        host_req;
    logic        host_write;
    logic [8:0]  host_addr;
    logic [31:0] host_wdata;
    logic        host_ack;
    logic [31:0] host_rdata;
    logic        host_err;

    // Sample input to sequencer
    logic        smp_accept;
    logic        next_write_b;
    logic        blk_begin;
    logic        blk_end;
    logic [2:0]  blk_tag;
    logic        blk_drop;
    logic        stream_end;
    logic        smp_taken;
    logic        smp_overrun;
    logic        smp_frame_err;
    logic        sample_a_clock_enable;
    logic        sample_b_clock_enable;

    // Weight sweep
    logic        sw_start;
    logic        sw_single;
    logic        sw_fade;
    logic        sw_zero_b;
    logic        sw_update;
    logic [3:0]  sw_mu;
    logic [3:0]  sw_fade_shift;
    logic [1:0]  sw_delay_bank;
    logic [3:0]  sw_exp_a;
    logic [3:0]  sw_exp_b;
    logic [3:0]  sw_exp_a3;
    logic [3:0]  sw_exp_b3;
    logic [3:0]  sw_exp_e3;
    logic        sw_busy;
    logic        sw_done;
    logic [4:0]  sw_exp_y;
    logic        sw_fade_zero;
    logic        sweep_clock_enable;

    // Slicer
    logic        slc_start;
    logic [2:0]  slc_tag;
    logic [4:0]  slc_exp_y;
    logic        slc_error_half;
    logic        slc_done;
    logic        slc_busy;
    logic        slicer_clock_enable;

    // Engine u_eng_xa
    logic        xa_enable;
    logic        xa_in_valid;
    logic [7:0]  xa_in_addr;
    logic [31:0] xa_in_data;
    logic        xa_out_en;
    logic [7:0]  xa_out_addr;
    logic [31:0] xa_out_data;
    logic [3:0]  xa_out_exp;
    logic        xa_out_ready;
    logic        xa_out_overflow;
    logic        xa_start;
    logic        xa_busy;
    logic        xa_done;
    logic        xa_release;
    logic        xa_overrun;
    logic [3:0]  xa_bist_done;
    logic [3:0]  xa_bist_fail;

    // Engine u_eng_xb
    logic        xb_enable;
    logic        xb_in_valid;
    logic [7:0]  xb_in_addr;
    logic [31:0] xb_in_data;
    logic        xb_out_en;
    logic [7:0]  xb_out_addr;
    logic [31:0] xb_out_data;
    logic [3:0]  xb_out_exp;
    logic        xb_out_ready;
    logic        xb_out_overflow;
    logic        xb_start;
    logic        xb_busy;
    logic        xb_done;
    logic        xb_release;
    logic        xb_overrun;
    logic [3:0]  xb_bist_done;
    logic [3:0]  xb_bist_fail;

    // Engine u_eng_ifft
    logic        ifft_enable;
    logic        ifft_in_valid;
    logic [7:0]  ifft_in_addr;
    logic [31:0] ifft_in_data;
    logic        ifft_out_en;
    logic [7:0]  ifft_out_addr;
    logic [31:0] ifft_out_data;
    logic [3:0]  ifft_out_exp;
    logic        ifft_out_ready;
    logic        ifft_out_overflow;
    logic        ifft_start;
    logic        ifft_busy;
    logic        ifft_done;
    logic        ifft_release;
    logic        ifft_overrun;
    logic [3:0]  ifft_bist_done;
    logic [3:0]  ifft_bist_fail;

    // Engine u_eng_err
    logic        err_enable;
    logic        err_in_valid;
    logic [7:0]  err_in_addr;
    logic [31:0] err_in_data;
    logic        err_out_en;
    logic [7:0]  err_out_addr;
    logic [31:0] err_out_data;
    logic [3:0]  err_out_exp;
    logic        err_out_ready;
    logic        err_out_overflow;
    logic        err_start;
    logic        err_busy;
    logic        err_done;
    logic        err_release;
    logic        err_overrun;
    logic [3:0]  err_bist_done;
    logic [3:0]  err_bist_fail;

    // Top SRAMs
    logic        wt_mem_en;
    logic        wt_mem_we;
    logic [7:0]  wt_mem_addr;
    logic [63:0] wt_mem_wdata;
    logic [63:0] wt_mem_wmask;
    logic [63:0] wt_mem_rdata;
    logic [2:0]  dly_mem_en;
    logic [2:0]  dly_mem_we;
    logic [7:0]  dly_mem_addr;
    logic [63:0] dly_mem_wdata;
    logic [63:0] dly0_mem_rdata;
    logic [63:0] dly1_mem_rdata;
    logic [63:0] dly2_mem_rdata;

    // Memory BIST
    logic        mbist_active;
    logic        mbist_allowed;
    logic        bist_start_toggle;
    logic [19:0] bist_done;
    logic [19:0] bist_fail;
    logic [3:0]  mem_bist_en;
    logic [3:0]  mem_bist_mem_en;
    logic [3:0]  mem_bist_we;
    logic [7:0]  mem_bist_addr;
    logic [63:0] mem_bist_wdata;
    logic [63:0] mem_rdata [4];
    logic        eng_bist_start;
    logic [15:0] eng_bist_done;
    logic [15:0] eng_bist_fail;

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    logic clk_sample_a;
    logic clk_sample_b;
    logic clk_sweep;
    logic clk_slicer;

    fdc_clock_gate u_cg_sample_a (
        .clk         (clk),
        .enable      (sample_a_clock_enable),
        .test_enable (tst_scan_en),
        .gated_clk   (clk_sample_a)
    );

    fdc_clock_gate u_cg_sample_b (
        .clk         (clk),
        .enable      (sample_b_clock_enable),
        .test_enable (tst_scan_en),
        .gated_clk   (clk_sample_b)
    );

    // The sweep clock runs while the sweep is held in reset, so that its
    // synchronous reset takes effect.
    fdc_clock_gate u_cg_sweep (
        .clk         (clk),
        .enable      (sweep_clock_enable | ~rst_sweep_n),
        .test_enable (tst_scan_en),
        .gated_clk   (clk_sweep)
    );

    fdc_clock_gate u_cg_slicer (
        .clk         (clk),
        .enable      (slicer_clock_enable),
        .test_enable (tst_scan_en),
        .gated_clk   (clk_slicer)
    );

    // ------------------------------------------------------------------------
    // Sample input
    // ------------------------------------------------------------------------

    fdc_sample_in u_sample_in (
        .clk               (clk),
        .rst_n             (rst_clk_n),
        .clk_a             (clk_sample_a),
        .clk_b             (clk_sample_b),
        .smp_a_i           (smp_a_i),
        .smp_a_q           (smp_a_q),
        .smp_b_i           (smp_b_i),
        .smp_b_q           (smp_b_q),
        .smp_valid         (smp_valid),
        .smp_start         (smp_start),
        .smp_tag           (smp_tag),
        .accept            (smp_accept),
        .next_write_b      (next_write_b),
        .blk_begin         (blk_begin),
        .blk_end           (blk_end),
        .blk_tag           (blk_tag),
        .blk_drop          (blk_drop),
        .stream_end        (stream_end),
        .smp_taken         (smp_taken),
        .smp_overrun       (smp_overrun),
        .frame_err         (smp_frame_err),
        .clock_enable_a    (sample_a_clock_enable),
        .clock_enable_b    (sample_b_clock_enable),
        .xa_in_valid       (xa_in_valid),
        .xa_in_addr        (xa_in_addr),
        .xa_in_data        (xa_in_data),
        .xb_in_valid       (xb_in_valid),
        .xb_in_addr        (xb_in_addr),
        .xb_in_data        (xb_in_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    fdc_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_clk_n),
        .ctrl_enable         (ctrl_enable),
        .ctrl_load           (ctrl_load),
        .ctrl_single         (ctrl_single),
        .ctrl_adapt          (ctrl_adapt),
        .ctrl_fade_shift     (ctrl_fade_shift),
        .ctrl_mu             (ctrl_mu),
        .smp_accept          (smp_accept),
        .next_write_b        (next_write_b),
        .blk_begin           (blk_begin),
        .blk_end             (blk_end),
        .blk_tag             (blk_tag),
        .blk_drop            (blk_drop),
        .stream_end          (stream_end),
        .smp_taken           (smp_taken),
        .smp_overrun         (smp_overrun),
        .smp_frame_err       (smp_frame_err),
        .eng_enable          ({err_enable, ifft_enable, xb_enable, xa_enable}),
        .eng_start           ({err_start, ifft_start, xb_start, xa_start}),
        .eng_release         ({err_release, ifft_release, xb_release, xa_release}),
        .eng_busy            ({err_busy, ifft_busy, xb_busy, xa_busy}),
        .eng_done            ({err_done, ifft_done, xb_done, xa_done}),
        .eng_overrun         ({err_overrun, ifft_overrun, xb_overrun, xa_overrun}),
        .eng_ready           ({err_out_ready, ifft_out_ready, xb_out_ready, xa_out_ready}),
        .eng_overflow        ({err_out_overflow, ifft_out_overflow, xb_out_overflow, xa_out_overflow}),
        .eng_exp             ({err_out_exp, ifft_out_exp, xb_out_exp, xa_out_exp}),
        .sw_start            (sw_start),
        .sw_single           (sw_single),
        .sw_fade             (sw_fade),
        .sw_zero_b           (sw_zero_b),
        .sw_update           (sw_update),
        .sw_mu               (sw_mu),
        .sw_fade_shift       (sw_fade_shift),
        .sw_delay_bank       (sw_delay_bank),
        .sw_exp_a            (sw_exp_a),
        .sw_exp_b            (sw_exp_b),
        .sw_exp_a3           (sw_exp_a3),
        .sw_exp_b3           (sw_exp_b3),
        .sw_exp_e3           (sw_exp_e3),
        .sw_done             (sw_done),
        .sw_exp_y            (sw_exp_y),
        .sw_fade_zero        (sw_fade_zero),
        .host_req            (host_req),
        .sweep_clock_enable  (sweep_clock_enable),
        .slc_start           (slc_start),
        .slc_tag             (slc_tag),
        .slc_exp_y           (slc_exp_y),
        .slc_error_half      (slc_error_half),
        .slc_done            (slc_done),
        .slc_busy            (slc_busy),
        .slicer_clock_enable (slicer_clock_enable),
        .sym_first           (sym_valid & sym_start),
        .sts_state           (sts_state),
        .sts_loaded          (sts_loaded),
        .sts_frame_err       (sts_frame_err),
        .sts_overrun         (sts_overrun),
        .sts_overflow        (sts_overflow),
        .sts_underrun        (sts_underrun),
        .sts_loop_max        (sts_loop_max),
        .sts_block_max       (sts_block_max),
        .sts_block_count     (sts_block_count),
        .clr_loop_max        (clr_loop_max),
        .clr_block_max       (clr_block_max),
        .clr_block_count     (clr_block_count),
        .host_allowed        (host_allowed),
        .host_load           (host_load),
        .mbist_active        (mbist_active),
        .mbist_allowed       (mbist_allowed)
    );

    // ------------------------------------------------------------------------
    // Weight sweep
    // ------------------------------------------------------------------------

    fdc_weight_sweep u_weight_sweep (
        .clk            (clk_sweep),
        .rst_n          (rst_sweep_n),
        .sw_start       (sw_start),
        .sw_single      (sw_single),
        .sw_fade        (sw_fade),
        .sw_zero_b      (sw_zero_b),
        .sw_update      (sw_update),
        .sw_mu          (sw_mu),
        .sw_fade_shift  (sw_fade_shift),
        .sw_delay_bank  (sw_delay_bank),
        .sw_exp_a       (sw_exp_a),
        .sw_exp_b       (sw_exp_b),
        .sw_exp_a3      (sw_exp_a3),
        .sw_exp_b3      (sw_exp_b3),
        .sw_exp_e3      (sw_exp_e3),
        .sw_busy        (sw_busy),
        .sw_done        (sw_done),
        .sw_exp_y       (sw_exp_y),
        .sw_fade_zero   (sw_fade_zero),
        .xa_out_en      (xa_out_en),
        .xa_out_addr    (xa_out_addr),
        .xa_out_data    (xa_out_data),
        .xb_out_en      (xb_out_en),
        .xb_out_addr    (xb_out_addr),
        .xb_out_data    (xb_out_data),
        .err_out_en     (err_out_en),
        .err_out_addr   (err_out_addr),
        .err_out_data   (err_out_data),
        .ifft_in_valid  (ifft_in_valid),
        .ifft_in_addr   (ifft_in_addr),
        .ifft_in_data   (ifft_in_data),
        .wt_mem_en      (wt_mem_en),
        .wt_mem_we      (wt_mem_we),
        .wt_mem_addr    (wt_mem_addr),
        .wt_mem_wdata   (wt_mem_wdata),
        .wt_mem_wmask   (wt_mem_wmask),
        .wt_mem_rdata   (wt_mem_rdata),
        .dly_mem_en     (dly_mem_en),
        .dly_mem_we     (dly_mem_we),
        .dly_mem_addr   (dly_mem_addr),
        .dly_mem_wdata  (dly_mem_wdata),
        .dly0_mem_rdata (dly0_mem_rdata),
        .dly1_mem_rdata (dly1_mem_rdata),
        .dly2_mem_rdata (dly2_mem_rdata),
        .host_load      (host_load),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_ack       (host_ack),
        .host_rdata     (host_rdata),
        .host_err       (host_err),
        .host_allowed   (host_allowed)
    );

    // ------------------------------------------------------------------------
    // Slicer
    // ------------------------------------------------------------------------

    fdc_slicer u_slicer (
        .clk           (clk_slicer),
        .rst_n         (rst_clk_n),
        .start         (slc_start),
        .tag           (slc_tag),
        .exp_y         (slc_exp_y),
        .busy          (slc_busy),
        .done          (slc_done),
        .error_half    (slc_error_half),
        .ifft_out_en   (ifft_out_en),
        .ifft_out_addr (ifft_out_addr),
        .ifft_out_data (ifft_out_data),
        .ifft_out_exp  (ifft_out_exp),
        .err_in_valid  (err_in_valid),
        .err_in_addr   (err_in_addr),
        .err_in_data   (err_in_data),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_valid     (sym_valid),
        .sym_start     (sym_start),
        .sym_tag       (sym_tag)
    );

    // ------------------------------------------------------------------------
    // Transform engines
    // ------------------------------------------------------------------------

    fdc_engine u_eng_xa (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .cfg_mode     (2'd0),
        .cfg_inverse  (1'b0),
        .cfg_enable   (xa_enable),
        .in_valid     (xa_in_valid),
        .in_addr      (xa_in_addr),
        .in_data      (xa_in_data),
        .out_en       (xa_out_en),
        .out_addr     (xa_out_addr),
        .out_data     (xa_out_data),
        .out_exp      (xa_out_exp),
        .out_ready    (xa_out_ready),
        .out_overflow (xa_out_overflow),
        .ctl_start    (xa_start),
        .ctl_busy     (xa_busy),
        .ctl_done     (xa_done),
        .ctl_release  (xa_release),
        .ctl_overrun  (xa_overrun),
        .scan_in      (tst_scan_in[1:0]),
        .scan_out     (tst_scan_out[1:0]),
        .scan_en      (tst_scan_en),
        .test_mode    (tst_mode),
        .bist_start   (eng_bist_start),
        .bist_done    (xa_bist_done),
        .bist_fail    (xa_bist_fail)
    );

    fdc_engine u_eng_xb (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .cfg_mode     (2'd0),
        .cfg_inverse  (1'b0),
        .cfg_enable   (xb_enable),
        .in_valid     (xb_in_valid),
        .in_addr      (xb_in_addr),
        .in_data      (xb_in_data),
        .out_en       (xb_out_en),
        .out_addr     (xb_out_addr),
        .out_data     (xb_out_data),
        .out_exp      (xb_out_exp),
        .out_ready    (xb_out_ready),
        .out_overflow (xb_out_overflow),
        .ctl_start    (xb_start),
        .ctl_busy     (xb_busy),
        .ctl_done     (xb_done),
        .ctl_release  (xb_release),
        .ctl_overrun  (xb_overrun),
        .scan_in      (tst_scan_in[3:2]),
        .scan_out     (tst_scan_out[3:2]),
        .scan_en      (tst_scan_en),
        .test_mode    (tst_mode),
        .bist_start   (eng_bist_start),
        .bist_done    (xb_bist_done),
        .bist_fail    (xb_bist_fail)
    );

    fdc_engine u_eng_ifft (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .cfg_mode     (2'd1),
        .cfg_inverse  (1'b1),
        .cfg_enable   (ifft_enable),
        .in_valid     (ifft_in_valid),
        .in_addr      (ifft_in_addr),
        .in_data      (ifft_in_data),
        .out_en       (ifft_out_en),
        .out_addr     (ifft_out_addr),
        .out_data     (ifft_out_data),
        .out_exp      (ifft_out_exp),
        .out_ready    (ifft_out_ready),
        .out_overflow (ifft_out_overflow),
        .ctl_start    (ifft_start),
        .ctl_busy     (ifft_busy),
        .ctl_done     (ifft_done),
        .ctl_release  (ifft_release),
        .ctl_overrun  (ifft_overrun),
        .scan_in      (tst_scan_in[5:4]),
        .scan_out     (tst_scan_out[5:4]),
        .scan_en      (tst_scan_en),
        .test_mode    (tst_mode),
        .bist_start   (eng_bist_start),
        .bist_done    (ifft_bist_done),
        .bist_fail    (ifft_bist_fail)
    );

    fdc_engine u_eng_err (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .cfg_mode     (2'd2),
        .cfg_inverse  (1'b0),
        .cfg_enable   (err_enable),
        .in_valid     (err_in_valid),
        .in_addr      (err_in_addr),
        .in_data      (err_in_data),
        .out_en       (err_out_en),
        .out_addr     (err_out_addr),
        .out_data     (err_out_data),
        .out_exp      (err_out_exp),
        .out_ready    (err_out_ready),
        .out_overflow (err_out_overflow),
        .ctl_start    (err_start),
        .ctl_busy     (err_busy),
        .ctl_done     (err_done),
        .ctl_release  (err_release),
        .ctl_overrun  (err_overrun),
        .scan_in      (tst_scan_in[7:6]),
        .scan_out     (tst_scan_out[7:6]),
        .scan_en      (tst_scan_en),
        .test_mode    (tst_mode),
        .bist_start   (eng_bist_start),
        .bist_done    (err_bist_done),
        .bist_fail    (err_bist_fail)
    );

    // Top chains are stitched by the flow
    assign tst_scan_out[11:8] = '0;

    // ------------------------------------------------------------------------
    // Weight bank and spectrum delay banks
    // ------------------------------------------------------------------------

    fdc_sram_1p_256x64 u_sram_weight (
        .clk         (clk),
        .en          (wt_mem_en),
        .we          (wt_mem_we),
        .addr        (wt_mem_addr),
        .wdata       (wt_mem_wdata),
        .wmask       (wt_mem_wmask),
        .rdata       (wt_mem_rdata),
        .bist_en     (mem_bist_en[0]),
        .bist_mem_en (mem_bist_mem_en[0]),
        .bist_we     (mem_bist_we[0]),
        .bist_addr   (mem_bist_addr),
        .bist_wdata  (mem_bist_wdata)
    );

    fdc_sram_1p_256x64 u_sram_delay0 (
        .clk         (clk),
        .en          (dly_mem_en[0]),
        .we          (dly_mem_we[0]),
        .addr        (dly_mem_addr),
        .wdata       (dly_mem_wdata),
        .wmask       ({64{1'b1}}),
        .rdata       (dly0_mem_rdata),
        .bist_en     (mem_bist_en[1]),
        .bist_mem_en (mem_bist_mem_en[1]),
        .bist_we     (mem_bist_we[1]),
        .bist_addr   (mem_bist_addr),
        .bist_wdata  (mem_bist_wdata)
    );

    fdc_sram_1p_256x64 u_sram_delay1 (
        .clk         (clk),
        .en          (dly_mem_en[1]),
        .we          (dly_mem_we[1]),
        .addr        (dly_mem_addr),
        .wdata       (dly_mem_wdata),
        .wmask       ({64{1'b1}}),
        .rdata       (dly1_mem_rdata),
        .bist_en     (mem_bist_en[2]),
        .bist_mem_en (mem_bist_mem_en[2]),
        .bist_we     (mem_bist_we[2]),
        .bist_addr   (mem_bist_addr),
        .bist_wdata  (mem_bist_wdata)
    );

    fdc_sram_1p_256x64 u_sram_delay2 (
        .clk         (clk),
        .en          (dly_mem_en[2]),
        .we          (dly_mem_we[2]),
        .addr        (dly_mem_addr),
        .wdata       (dly_mem_wdata),
        .wmask       ({64{1'b1}}),
        .rdata       (dly2_mem_rdata),
        .bist_en     (mem_bist_en[3]),
        .bist_mem_en (mem_bist_mem_en[3]),
        .bist_we     (mem_bist_we[3]),
        .bist_addr   (mem_bist_addr),
        .bist_wdata  (mem_bist_wdata)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    fdc_registers u_registers (
        .hclk            (hclk),
        .hresetn         (rst_hclk_n),
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .ctrl_enable     (ctrl_enable),
        .ctrl_load       (ctrl_load),
        .ctrl_single     (ctrl_single),
        .ctrl_adapt      (ctrl_adapt),
        .ctrl_fade_shift (ctrl_fade_shift),
        .ctrl_mu         (ctrl_mu),
        .sts_state       (sts_state),
        .sts_loaded      (sts_loaded),
        .sts_host_ok     (host_allowed),
        .sts_frame_err   (sts_frame_err),
        .sts_overrun     (sts_overrun),
        .sts_overflow    (sts_overflow),
        .sts_underrun    (sts_underrun),
        .sts_loop_max    (sts_loop_max),
        .sts_block_max   (sts_block_max),
        .sts_block_count (sts_block_count),
        .clr_loop_max    (clr_loop_max),
        .clr_block_max   (clr_block_max),
        .clr_block_count (clr_block_count),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_ack        (host_ack),
        .host_rdata      (host_rdata),
        .host_err        (host_err)
    );

    // ------------------------------------------------------------------------
    // Test access port and memory BIST
    // ------------------------------------------------------------------------

    fdc_tap u_tap (
        .tck               (tck),
        .tst_trst_n        (rst_tck_n),
        .tst_tms           (tst_tms),
        .tst_tdi           (tst_tdi),
        .tst_tdo           (tst_tdo),
        .bist_start_toggle (bist_start_toggle),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail)
    );

    assign mem_rdata[0] = wt_mem_rdata;
    assign mem_rdata[1] = dly0_mem_rdata;
    assign mem_rdata[2] = dly1_mem_rdata;
    assign mem_rdata[3] = dly2_mem_rdata;

    assign eng_bist_done = {err_bist_done, ifft_bist_done, xb_bist_done, xa_bist_done};
    assign eng_bist_fail = {err_bist_fail, ifft_bist_fail, xb_bist_fail, xa_bist_fail};

    fdc_mbist u_mbist (
        .clk               (clk),
        .rst_n             (rst_clk_n),
        .bist_start_toggle (bist_start_toggle),
        .allowed           (mbist_allowed),
        .active            (mbist_active),
        .mem_bist_en       (mem_bist_en),
        .mem_bist_mem_en   (mem_bist_mem_en),
        .mem_bist_we       (mem_bist_we),
        .mem_bist_addr     (mem_bist_addr),
        .mem_bist_wdata    (mem_bist_wdata),
        .mem_rdata         (mem_rdata),
        .eng_bist_start    (eng_bist_start),
        .eng_bist_done     (eng_bist_done),
        .eng_bist_fail     (eng_bist_fail),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    localparam logic [2:0] STATE_IDLE = 3'd2;

    // No top SRAM in idle
    assert property (@(posedge clk) disable iff (!rst_clk_n)
        (sts_state != STATE_IDLE) || !(wt_mem_en | (|dly_mem_en) | (|mem_bist_mem_en)));

    // Reset bypass in test mode
    assert property (@(posedge clk) !tst_mode || (rst_clk_n == rst_n));
    assert property (@(posedge hclk) !tst_mode || (rst_hclk_n == hresetn));
    assert property (@(posedge tck) !tst_mode || (rst_tck_n == tst_trst_n));

endmodule
