// ============================================================================
// fdc_registers.sv    AHB-Lite register slave and clock crossings
// ============================================================================

module fdc_registers (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        clk,
    input  logic        rst_n,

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

    // Control in clk
    output logic        ctrl_enable,
    output logic        ctrl_load,
    output logic        ctrl_single,
    output logic        ctrl_adapt,
    output logic [3:0]  ctrl_fade_shift,
    output logic [3:0]  ctrl_mu,

    // Status from clk
    input  logic [2:0]  sts_state,
    input  logic        sts_loaded,
    input  logic        sts_host_ok,
    input  logic        sts_frame_err,
    input  logic        sts_overrun,
    input  logic        sts_overflow,
    input  logic        sts_underrun,
    input  logic [15:0] sts_loop_max,
    input  logic [15:0] sts_block_max,
    input  logic [31:0] sts_block_count,
    output logic        clr_loop_max,
    output logic        clr_block_max,
    output logic        clr_block_count,

    // Weight bank host port
    output logic        host_req,
    output logic        host_write,
    output logic [8:0]  host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_ack,
    input  logic [31:0] host_rdata,
    input  logic        host_err
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_STATUS      = 12'h008;
    localparam logic [11:0] ADDR_LOOP_MAX    = 12'h00C;
    localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h010;
    localparam logic [11:0] ADDR_BLOCK_MAX   = 12'h014;

    localparam logic [31:0] ID_VALUE         = 32'h4644_4301;
    localparam logic [2:0]  SIZE_WORD        = 3'b010;

    // Targets behind the crossing
    localparam logic [1:0]  TARGET_WEIGHT      = 2'd0;
    localparam logic [1:0]  TARGET_LOOP_MAX    = 2'd1;
    localparam logic [1:0]  TARGET_BLOCK_COUNT = 2'd2;
    localparam logic [1:0]  TARGET_BLOCK_MAX   = 2'd3;

    // The channel state crosses to hclk as a Gray sequence, so a sample taken
    // during a step reads either the old or the new state. The result of an
    // access is part of the state. A clear by rst_n changes two bits at
    // once, but never passes through the other result, so a refusal can be
    // lost to the reset and never read as OKAY.
    localparam logic [2:0]  CHANNEL_IDLE        = 3'b000;
    localparam logic [2:0]  CHANNEL_BUSY        = 3'b001;
    localparam logic [2:0]  CHANNEL_DONE        = 3'b011;
    localparam logic [2:0]  CHANNEL_CLEAR       = 3'b010;
    localparam logic [2:0]  CHANNEL_ERROR       = 3'b101;
    localparam logic [2:0]  CHANNEL_ERROR_CLEAR = 3'b100;

    // Read data select
    localparam logic [2:0]  READ_NONE   = 3'd0;
    localparam logic [2:0]  READ_ID     = 3'd1;
    localparam logic [2:0]  READ_CTRL   = 3'd2;
    localparam logic [2:0]  READ_STATUS = 3'd3;
    localparam logic [2:0]  READ_RESULT = 3'd4;

    typedef enum logic [2:0] {
        BUS_IDLE,
        BUS_ISSUE,
        BUS_WAIT,
        BUS_ERROR_FIRST,
        BUS_ERROR_SECOND
    } bus_state_t;

    // ========================================================================
    // hclk domain
    // ========================================================================

    bus_state_t  bus_state;
    logic [1:0]  hclk_settle;
    logic        hclk_settled;

    logic        clk_running;
    logic        host_ok;
    logic        loaded;
    logic [2:0]  state_sync;
    logic [2:0]  state_last;
    logic [2:0]  state_view;
    logic [2:0]  channel_view;

    logic [11:0] control;
    logic [3:0]  sticky;
    logic [3:0]  sticky_set;
    logic [2:0]  read_select;
    logic        local_write;
    logic [11:0] local_addr;

    logic        transfer_target_weight;
    logic [1:0]  transfer_target;
    logic        transfer_write;
    logic [8:0]  transfer_addr;

    logic        request;
    logic [1:0]  request_target;
    logic        request_write;
    logic [8:0]  request_addr;
    logic [31:0] request_wdata;
    logic [31:0] result_data;

    logic        bus_ready;
    logic        access;
    logic        size_ok;
    logic        weight_access;
    logic        counter_access;
    logic        crossing_access;
    logic        crossing_refused;
    logic        issue_refused;
    logic [1:0]  counter_target;

    // clk side
    logic [2:0]  state_clk;
    logic        loaded_clk;
    logic        host_ok_clk;
    logic [2:0]  channel;
    logic        channel_refused;
    logic [31:0] channel_data;
    logic [1:0]  clk_settle;
    logic        armed;
    logic        bus_running;
    logic [1:0]  withdraw_count;
    logic        withdrawn;
    logic        request_sync;
    logic [1:0]  target;
    logic        target_write;

    // Views of the clk domain
    fdc_sync #(.WIDTH(1)) u_clk_running_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (rst_n),
        .q     (clk_running)
    );

    fdc_sync #(.WIDTH(1)) u_host_ok_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (host_ok_clk),
        .q     (host_ok)
    );

    // The views of LOADED and STATE carry no reset, so that STATUS shows the
    // clk domain from the first read after hresetn. At power-up they settle
    // within four hclk cycles of rst_n, inside its minimum length.
    fdc_sync #(.WIDTH(1)) u_loaded_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (loaded_clk),
        .q     (loaded)
    );

    fdc_sync #(.WIDTH(3)) u_state_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (state_clk),
        .q     (state_sync)
    );

    fdc_sync #(.WIDTH(3)) u_channel_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (channel),
        .q     (channel_view)
    );

    // Sticky events
    fdc_event_sync u_frame_err_sync (
        .source_clk   (clk),
        .source_rst_n (rst_n),
        .source_event (sts_frame_err),
        .target_clk   (hclk),
        .target_rst_n (hresetn),
        .target_pulse (sticky_set[0])
    );

    fdc_event_sync u_overrun_sync (
        .source_clk   (clk),
        .source_rst_n (rst_n),
        .source_event (sts_overrun),
        .target_clk   (hclk),
        .target_rst_n (hresetn),
        .target_pulse (sticky_set[1])
    );

    fdc_event_sync u_overflow_sync (
        .source_clk   (clk),
        .source_rst_n (rst_n),
        .source_event (sts_overflow),
        .target_clk   (hclk),
        .target_rst_n (hresetn),
        .target_pulse (sticky_set[2])
    );

    fdc_event_sync u_underrun_sync (
        .source_clk   (clk),
        .source_rst_n (rst_n),
        .source_event (sts_underrun),
        .target_clk   (hclk),
        .target_rst_n (hresetn),
        .target_pulse (sticky_set[3])
    );

    // Settling
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hclk_settle <= '0;
        end else begin
            hclk_settle <= {hclk_settle[0], 1'b1};
        end
    end

    // State filter
    always_ff @(posedge hclk) begin
        state_last <= state_sync;
        if (state_sync == state_last) begin
            state_view <= state_sync;
        end
    end

    assign hclk_settled = hclk_settle[1];

    // Address phase decode
    assign bus_ready      = (bus_state == BUS_IDLE) || (bus_state == BUS_ERROR_SECOND);
    assign access         = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign size_ok        = (ahb_hsize == SIZE_WORD) && (ahb_haddr[1:0] == 2'b00);
    assign weight_access  = ahb_haddr[11];
    assign counter_access = (ahb_haddr == ADDR_LOOP_MAX)
                         || (ahb_haddr == ADDR_BLOCK_COUNT)
                         || (ahb_haddr == ADDR_BLOCK_MAX);
    assign crossing_access = weight_access || counter_access;

    always_comb begin
        case (ahb_haddr)
            ADDR_LOOP_MAX:    counter_target = TARGET_LOOP_MAX;
            ADDR_BLOCK_COUNT: counter_target = TARGET_BLOCK_COUNT;
            default:          counter_target = TARGET_BLOCK_MAX;
        endcase
    end

    // Until the views have settled after hresetn the decision waits in
    // BUS_ISSUE, so a refusal never rests on a synchronizer's reset value.
    assign crossing_refused = hclk_settled && (!clk_running || (weight_access && !host_ok));
    assign issue_refused    = !clk_running || (transfer_target_weight && !host_ok);

    assign transfer_target_weight = transfer_target == TARGET_WEIGHT;

    // Bus state machine
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            bus_state       <= BUS_IDLE;
            read_select     <= READ_NONE;
            local_write     <= 1'b0;
            local_addr      <= '0;
            transfer_target <= TARGET_WEIGHT;
            transfer_write  <= 1'b0;
            transfer_addr   <= '0;
            request         <= 1'b0;
        end else begin
            local_write <= 1'b0;

            case (bus_state)
                BUS_IDLE, BUS_ERROR_SECOND: begin
                    bus_state <= BUS_IDLE;
                    if (access) begin
                        read_select <= READ_NONE;
                        if (!size_ok) begin
                            bus_state <= BUS_ERROR_FIRST;
                        end else if (crossing_access) begin
                            transfer_target <= weight_access ? TARGET_WEIGHT : counter_target;
                            transfer_write  <= ahb_hwrite;
                            transfer_addr   <= ahb_haddr[10:2];
                            if (!ahb_hwrite) begin
                                read_select <= READ_RESULT;
                            end
                            if (crossing_refused) begin
                                bus_state <= BUS_ERROR_FIRST;
                            end else begin
                                bus_state <= BUS_ISSUE;
                            end
                        end else begin
                            local_write <= ahb_hwrite;
                            local_addr  <= ahb_haddr;
                            if (!ahb_hwrite) begin
                                case (ahb_haddr)
                                    ADDR_ID:     read_select <= READ_ID;
                                    ADDR_CTRL:   read_select <= READ_CTRL;
                                    ADDR_STATUS: read_select <= READ_STATUS;
                                    default:     read_select <= READ_NONE;
                                endcase
                            end
                        end
                    end
                end

                BUS_ISSUE: begin
                    if (hclk_settled) begin
                        if (issue_refused) begin
                            bus_state <= BUS_ERROR_FIRST;
                        end else if (channel_view == CHANNEL_IDLE) begin
                            request   <= 1'b1;
                            bus_state <= BUS_WAIT;
                        end
                    end
                end

                BUS_WAIT: begin
                    if (channel_view == CHANNEL_DONE) begin
                        request   <= 1'b0;
                        bus_state <= BUS_IDLE;
                    end else if (channel_view == CHANNEL_ERROR) begin
                        request   <= 1'b0;
                        bus_state <= BUS_ERROR_FIRST;
                    end else if (!clk_running) begin
                        request   <= 1'b0;
                        bus_state <= BUS_ERROR_FIRST;
                    end
                end

                BUS_ERROR_FIRST: begin
                    read_select <= READ_NONE;
                    bus_state   <= BUS_ERROR_SECOND;
                end

                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Request and result words carry no reset: they are held across hresetn
    // so that a request already seen by clk keeps consistent fields.
    always_ff @(posedge hclk) begin
        if ((bus_state == BUS_ISSUE) && hclk_settled && !issue_refused && (channel_view == CHANNEL_IDLE)) begin
            request_target <= transfer_target;
            request_write  <= transfer_write;
            request_addr   <= transfer_addr;
            request_wdata  <= ahb_hwdata;
        end
        if ((bus_state == BUS_WAIT) && (channel_view == CHANNEL_DONE)) begin
            result_data <= channel_data;
        end
    end

    // Control and sticky status
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            control <= '0;
            sticky  <= '0;
        end else begin
            if (local_write && (local_addr == ADDR_CTRL)) begin
                control <= ahb_hwdata[11:0];
            end
            if (local_write && (local_addr == ADDR_STATUS)) begin
                sticky <= (sticky & ~ahb_hwdata[11:8]) | sticky_set;
            end else begin
                sticky <= sticky | sticky_set;
            end
        end
    end

    // Bus outputs. hreadyout stays low while hresetn is held by its
    // synchronizer, so a transfer that a master starts as soon as the pin
    // rises waits instead of being dropped.
    assign ahb_hreadyout = hresetn && bus_ready;
    assign ahb_hresp     = (bus_state == BUS_ERROR_FIRST) || (bus_state == BUS_ERROR_SECOND);

    always_comb begin
        case (read_select)
            READ_ID:     ahb_hrdata = ID_VALUE;
            READ_CTRL:   ahb_hrdata = {20'd0, control};
            READ_STATUS: ahb_hrdata = {20'd0, sticky, 4'd0, loaded, state_view};
            READ_RESULT: ahb_hrdata = result_data;
            default:     ahb_hrdata = '0;
        endcase
    end

    // ========================================================================
    // clk domain
    // ========================================================================

    // Status levels are registered here so that every synchronizer input is
    // one flip-flop, whatever decodes them in the sequencer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_clk   <= '0;
            loaded_clk  <= 1'b0;
            host_ok_clk <= 1'b0;
        end else begin
            state_clk   <= sts_state;
            loaded_clk  <= sts_loaded;
            host_ok_clk <= sts_host_ok;
        end
    end

    fdc_sync #(.WIDTH(12)) u_control_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (control),
        .q     ({ctrl_mu, ctrl_fade_shift, ctrl_adapt, ctrl_single, ctrl_load, ctrl_enable})
    );

    fdc_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    fdc_sync #(.WIDTH(1)) u_bus_running_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hresetn),
        .q     (bus_running)
    );

    // A request that is already high when clk leaves reset was issued before
    // the reset, so it is answered with an error and never served.
    //
    // When hresetn is seen while the sweep still holds off a weight access,
    // host_req is withdrawn so that no access starts after the bus reset. An
    // access the sweep issued just before is acknowledged within three
    // cycles, so the channel stays busy for four cycles and ignores that
    // acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_settle      <= '0;
            armed           <= 1'b0;
            channel         <= CHANNEL_IDLE;
            channel_refused <= 1'b0;
            withdrawn       <= 1'b0;
            withdraw_count  <= '0;
            host_req        <= 1'b0;
            clr_loop_max    <= 1'b0;
            clr_block_max   <= 1'b0;
            clr_block_count <= 1'b0;
        end else begin
            clk_settle      <= {clk_settle[0], 1'b1};
            clr_loop_max    <= 1'b0;
            clr_block_max   <= 1'b0;
            clr_block_count <= 1'b0;

            case (channel)
                CHANNEL_IDLE: begin
                    if (clk_settle[1]) begin
                        if (!request_sync) begin
                            armed <= 1'b1;
                        end else begin
                            channel_refused <= !armed || !bus_running;
                            channel         <= CHANNEL_BUSY;
                            host_req        <= armed && bus_running && (request_target == TARGET_WEIGHT);
                        end
                    end
                end

                CHANNEL_BUSY: begin
                    if (channel_refused) begin
                        channel <= CHANNEL_ERROR;
                    end else if (withdrawn) begin
                        withdraw_count <= withdraw_count + 2'd1;
                        if (withdraw_count == 2'd3) begin
                            withdrawn <= 1'b0;
                            channel   <= CHANNEL_ERROR;
                        end
                    end else if (target == TARGET_WEIGHT) begin
                        if (host_ack) begin
                            host_req <= 1'b0;
                            channel  <= host_err ? CHANNEL_ERROR : CHANNEL_DONE;
                        end else if (!bus_running) begin
                            host_req       <= 1'b0;
                            withdrawn      <= 1'b1;
                            withdraw_count <= '0;
                        end
                    end else begin
                        clr_loop_max    <= target_write && (target == TARGET_LOOP_MAX);
                        clr_block_count <= target_write && (target == TARGET_BLOCK_COUNT);
                        clr_block_max   <= target_write && (target == TARGET_BLOCK_MAX);
                        channel         <= CHANNEL_DONE;
                    end
                end

                CHANNEL_DONE: begin
                    if (!request_sync) begin
                        channel <= CHANNEL_CLEAR;
                    end
                end

                CHANNEL_ERROR: begin
                    if (!request_sync) begin
                        channel <= CHANNEL_ERROR_CLEAR;
                    end
                end

                default: begin
                    channel <= CHANNEL_IDLE;
                end
            endcase
        end
    end

    // Request capture and result
    always_ff @(posedge clk) begin
        if ((channel == CHANNEL_IDLE) && clk_settle[1] && request_sync && armed) begin
            target       <= request_target;
            target_write <= request_write;
            host_write   <= request_write;
            host_addr    <= request_addr;
            host_wdata   <= request_wdata;
        end
        if (channel == CHANNEL_BUSY) begin
            case (target)
                TARGET_WEIGHT:      channel_data <= host_rdata;
                TARGET_LOOP_MAX:    channel_data <= {16'd0, sts_loop_max};
                TARGET_BLOCK_COUNT: channel_data <= sts_block_count;
                default:            channel_data <= {16'd0, sts_block_max};
            endcase
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A weight access in a running state waits for at most one sweep (about
    // 530 clk cycles), so 700 clk and 600 hclk cycles bound every wait.
    localparam logic [15:0] WAIT_LIMIT = 16'd600;
    localparam logic [15:0] HOST_LIMIT = 16'd700;

    logic [15:0] bus_wait_cycles;
    logic [15:0] host_wait_cycles;

    // Wait counters for the bounds
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            bus_wait_cycles <= '0;
        end else if (ahb_hreadyout) begin
            bus_wait_cycles <= '0;
        end else begin
            bus_wait_cycles <= bus_wait_cycles + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_wait_cycles <= '0;
        end else if (!host_req) begin
            host_wait_cycles <= '0;
        end else begin
            host_wait_cycles <= host_wait_cycles + 16'd1;
        end
    end

    // hreadyout low for at most WAIT_LIMIT cycles
    assert property (@(posedge hclk) disable iff (!hresetn)
        bus_wait_cycles <= WAIT_LIMIT);

    // ERROR is two cycles
    assert property (@(posedge hclk) disable iff (!hresetn)
        (ahb_hresp && ahb_hreadyout) == $past(ahb_hresp && !ahb_hreadyout));

    // New request only on a free channel
    assert property (@(posedge hclk) disable iff (!hresetn)
        !$rose(request) || (($past(channel_view) == CHANNEL_IDLE) && $past(hclk_settled)));

    // No request left over from before either reset
    assert property (@(posedge clk) disable iff (!rst_n)
        !host_req || armed);

    assert property (@(posedge clk) disable iff (!rst_n)
        host_wait_cycles <= HOST_LIMIT);

endmodule
