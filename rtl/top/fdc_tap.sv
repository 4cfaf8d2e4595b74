// ============================================================================
// fdc_tap.sv    JTAG test access port for memory BIST
// ============================================================================

module fdc_tap (
    input  logic        tck,
    input  logic        tst_trst_n,
    input  logic        tst_tms,
    input  logic        tst_tdi,
    output logic        tst_tdo,

    output logic        bist_start_toggle,
    input  logic [19:0] bist_done,
    input  logic [19:0] bist_fail
);

    // ========================================================================
    // Instructions
    // ========================================================================

    localparam logic [3:0]  IR_IDCODE      = 4'b0001;
    localparam logic [3:0]  IR_BIST_START  = 4'b0100;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;

    localparam logic [31:0] IDCODE_VALUE   = 32'h1FDC_0001;

    // Controller states
    localparam logic [3:0]  TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0]  RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0]  SELECT_DR        = 4'd2;
    localparam logic [3:0]  CAPTURE_DR       = 4'd3;
    localparam logic [3:0]  SHIFT_DR         = 4'd4;
    localparam logic [3:0]  EXIT1_DR         = 4'd5;
    localparam logic [3:0]  PAUSE_DR         = 4'd6;
    localparam logic [3:0]  EXIT2_DR         = 4'd7;
    localparam logic [3:0]  UPDATE_DR        = 4'd8;
    localparam logic [3:0]  SELECT_IR        = 4'd9;
    localparam logic [3:0]  CAPTURE_IR       = 4'd10;
    localparam logic [3:0]  SHIFT_IR         = 4'd11;
    localparam logic [3:0]  EXIT1_IR         = 4'd12;
    localparam logic [3:0]  PAUSE_IR         = 4'd13;
    localparam logic [3:0]  EXIT2_IR         = 4'd14;
    localparam logic [3:0]  UPDATE_IR        = 4'd15;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  instruction;
    logic [3:0]  instruction_next;
    logic [3:0]  ir_shift;
    logic [39:0] dr_shift;
    logic        bypass;
    logic        start_request;
    logic [39:0] status_sync;

    // ========================================================================
    // TAP controller
    // ========================================================================

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tst_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tst_tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tst_tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tst_tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tst_tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tst_tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tst_tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tst_tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tst_tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tst_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tst_tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tst_tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tst_tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tst_tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tst_tms ? UPDATE_IR        : SHIFT_IR;
            default:          state_next = tst_tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge tst_trst_n) begin
        if (!tst_trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ========================================================================
    // Instruction register
    // ========================================================================

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: instruction_next = IR_IDCODE;
            UPDATE_IR:        instruction_next = ir_shift;
            default:          instruction_next = instruction;
        endcase
    end

    always_ff @(posedge tck or negedge tst_trst_n) begin
        if (!tst_trst_n) begin
            ir_shift    <= IR_IDCODE;
            instruction <= IR_IDCODE;
        end else begin
            instruction <= instruction_next;
            case (state)
                CAPTURE_IR: ir_shift <= 4'b0001;
                SHIFT_IR:   ir_shift <= {tst_tdi, ir_shift[3:1]};
                default:    ;
            endcase
        end
    end

    // ========================================================================
    // Data registers
    // ========================================================================

    // BYPASS (1111) and every unlisted code select the bypass register

    fdc_sync #(.WIDTH(40)) u_status_sync (
        .clk   (tck),
        .rst_n (tst_trst_n),
        .d     ({bist_fail, bist_done}),
        .q     (status_sync)
    );

    always_ff @(posedge tck or negedge tst_trst_n) begin
        if (!tst_trst_n) begin
            dr_shift <= '0;
            bypass   <= 1'b0;
        end else begin
            if (state == CAPTURE_DR) begin
                case (instruction)
                    IR_IDCODE:      dr_shift <= {8'd0, IDCODE_VALUE};
                    IR_BIST_STATUS: dr_shift <= status_sync;
                    default:        bypass   <= 1'b0;
                endcase
            end
            if (state == SHIFT_DR) begin
                case (instruction)
                    IR_IDCODE:      dr_shift <= {8'd0, tst_tdi, dr_shift[31:1]};
                    IR_BIST_STATUS: dr_shift <= {tst_tdi, dr_shift[39:1]};
                    default:        bypass   <= tst_tdi;
                endcase
            end
        end
    end

    // TDO changes on the falling edge of tck
    always_ff @(negedge tck or negedge tst_trst_n) begin
        if (!tst_trst_n) begin
            tst_tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tst_tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE,
                IR_BIST_STATUS: tst_tdo <= dr_shift[0];
                default:        tst_tdo <= bypass;
            endcase
        end else begin
            tst_tdo <= 1'b0;
        end
    end

    // ========================================================================
    // BIST start
    // ========================================================================

    // The request rises at the tck edge that enters Run-Test/Idle with
    // BIST_START as the instruction (loaded by Update-IR at that same edge or
    // earlier) and stays high while the controller stays there. fdc_mbist
    // synchronizes the level into clk and starts on its rising edge, so the
    // start needs no tck edge after the entry edge, and each entry gives one
    // rising edge. A reset can only lower the request, so a reset never reads
    // as a start on the clk side.
    always_ff @(posedge tck or negedge tst_trst_n) begin
        if (!tst_trst_n) begin
            start_request <= 1'b0;
        end else begin
            start_request <= (state_next == RUN_TEST_IDLE) && (instruction_next == IR_BIST_START);
        end
    end

    assign bist_start_toggle = start_request;

endmodule
