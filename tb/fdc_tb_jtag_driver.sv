// ============================================================================
// fdc_tb_jtag_driver.sv    JTAG driver for the testbench
// ============================================================================

module fdc_tb_jtag_driver (
    input  logic tck,
    output logic tms,
    output logic tdi,
    input  logic tdo,
    output logic tck_stop
);

    initial begin
        tms      = 1'b1;
        tdi      = 1'b0;
        tck_stop = 1'b0;
    end

    // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
    task automatic clock_tms(input logic value);
        @(negedge tck);
        tms = value;
        @(posedge tck);
    endtask

    // ------------------------------------------------------------------------
    // State moves from and back to Run-Test/Idle
    // ------------------------------------------------------------------------

    task automatic reset_to_idle();
        for (int i = 0; i < 6; i++) begin
            clock_tms(1'b1);
        end
        clock_tms(1'b0);
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            clock_tms(1'b0);
        end
    endtask

    task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        data_out = '0;
        for (int i = 0; i < length; i++) begin
            @(negedge tck);
            tdi = data_in[i];
            tms = (i == length - 1);
            @(posedge tck);
            data_out[i] = tdo;
        end

        // Exit1 to Update, then Run-Test/Idle
        clock_tms(1'b1);
        clock_tms(1'b0);
        @(negedge tck);
        tdi = 1'b0;
    endtask

    // Shift with a stop in Pause after the first pause_at bits
    task automatic shift_paused(input int length, input int pause_at, input logic [63:0] data_in,
                                output logic [63:0] data_out);
        data_out = '0;
        for (int i = 0; i < length; i++) begin
            @(negedge tck);
            tdi = data_in[i];
            tms = (i == length - 1) || (i == pause_at - 1);
            @(posedge tck);
            data_out[i] = tdo;
            if (i == pause_at - 1 && i != length - 1) begin
                clock_tms(1'b0);
                clock_tms(1'b0);
                clock_tms(1'b1);
                clock_tms(1'b0);
            end
        end
        clock_tms(1'b1);
        clock_tms(1'b0);
        @(negedge tck);
        tdi = 1'b0;
    endtask

    task automatic shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
        logic [63:0] data_out;
        clock_tms(1'b1);
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        shift_paused(4, 2, {60'h0, instruction}, data_out);
        captured = data_out[3:0];
    endtask

    task automatic shift_dr_paused(input int length, input int pause_at, input logic [63:0] data_in,
                                   output logic [63:0] data_out);
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        shift_paused(length, pause_at, data_in, data_out);
    endtask

    task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic [63:0] data_out;
        clock_tms(1'b1);
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        shift(4, {60'h0, instruction}, data_out);
        captured = data_out[3:0];
    endtask

    task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        shift(length, data_in, data_out);
    endtask

    // ------------------------------------------------------------------------
    // Stopped clock
    // ------------------------------------------------------------------------

    // The bench's tck source skips every rising edge while tck_stop is set,
    // so tck stays at 0. A stop requested at a falling edge takes effect at
    // once, and a restart resumes on the source's own edge grid.
    task automatic stop_clock();
        tck_stop = 1'b1;
    endtask

    task automatic start_clock();
        tck_stop = 1'b0;
    endtask

    // Load an instruction, enter Run-Test/Idle and stop tck at the falling
    // edge after the entry edge
    task automatic shift_ir_stop(input logic [3:0] instruction, output logic [3:0] captured);
        shift_ir(instruction, captured);
        stop_clock();
    endtask

endmodule
