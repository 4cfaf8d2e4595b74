// ============================================================================
// fdc_tb_ahb_master.sv    AHB-Lite master for the testbench
// ============================================================================

module fdc_tb_ahb_master (
    input  logic        hclk,

    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam int         WAIT_LIMIT   = 2000;

    // Outcome of the last transfer
    int          last_waits;
    logic        last_timeout;
    logic        last_error_shape;
    int          max_waits;

    initial begin
        hsel             = 1'b0;
        haddr            = '0;
        htrans           = TRANS_IDLE;
        hwrite           = 1'b0;
        hsize            = 3'b010;
        hwdata           = '0;
        last_waits       = 0;
        last_timeout     = 1'b0;
        last_error_shape = 1'b0;
        max_waits        = 0;
    end

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge and outputs are sampled there, so the
    // values seen are those that the slave presents at the next rising edge.
    task automatic data_phase(output logic [31:0] rdata, output logic error);
        int waits;
        int error_cycles;

        waits        = 0;
        error_cycles = 0;
        last_timeout = 1'b0;
        while (!hreadyout) begin
            if (hresp) begin
                error_cycles = error_cycles + 1;
            end
            waits = waits + 1;
            if (waits > WAIT_LIMIT) begin
                last_timeout = 1'b1;
                break;
            end
            @(negedge hclk);
        end
        error = hresp;
        rdata = hrdata;

        // ERROR takes exactly two cycles, the first with hreadyout low.
        last_error_shape = error ? (error_cycles != 1) : (error_cycles != 0);
        last_waits       = waits;
        if (waits > max_waits) begin
            max_waits = waits;
        end
    endtask

    // ------------------------------------------------------------------------
    // Single transfer
    // ------------------------------------------------------------------------

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address;
        htrans = TRANS_NONSEQ;
        hwrite = write;
        hsize  = size;

        // The previous data phase has ended, so the address phase is taken
        // at the next rising edge unless the slave still holds hreadyout low.
        while (!hreadyout) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = write ? wdata : 32'h0;
        data_phase(rdata, error);
        @(negedge hclk);
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
        logic [31:0] unused;
        transfer(1'b1, address, wdata, 3'b010, unused, error);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
        transfer(1'b0, address, 32'h0, 3'b010, rdata, error);
    endtask

    // ------------------------------------------------------------------------
    // Two transfers back to back
    // ------------------------------------------------------------------------

    // The second address phase is driven during the first data phase and is
    // taken in its last cycle.
    task automatic pair(input logic write_1, input logic [11:0] address_1, input logic [31:0] wdata_1,
                        input logic write_2, input logic [11:0] address_2, input logic [31:0] wdata_2,
                        output logic [31:0] rdata_1, output logic error_1,
                        output logic [31:0] rdata_2, output logic error_2);
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address_1;
        htrans = TRANS_NONSEQ;
        hwrite = write_1;
        hsize  = 3'b010;
        while (!hreadyout) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        haddr  = address_2;
        hwrite = write_2;
        hwdata = write_1 ? wdata_1 : 32'h0;
        data_phase(rdata_1, error_1);
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = write_2 ? wdata_2 : 32'h0;
        data_phase(rdata_2, error_2);
        @(negedge hclk);
    endtask

    // Two transfers with their address phases spacing cycles apart, where 1
    // is back to back. The first must be a zero-wait access for spacings
    // above 1, and the bus is idle in between.
    task automatic pair_spaced(input logic write_1, input logic [11:0] address_1, input logic [31:0] wdata_1,
                               input logic write_2, input logic [11:0] address_2, input logic [31:0] wdata_2,
                               input int spacing,
                               output logic [31:0] rdata_1, output logic error_1,
                               output logic [31:0] rdata_2, output logic error_2);
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address_1;
        htrans = TRANS_NONSEQ;
        hwrite = write_1;
        hsize  = 3'b010;
        while (!hreadyout) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        hwdata = write_1 ? wdata_1 : 32'h0;
        if (spacing <= 1) begin
            haddr  = address_2;
            hwrite = write_2;
        end else begin
            hsel   = 1'b0;
            htrans = TRANS_IDLE;
            hwrite = 1'b0;
        end
        data_phase(rdata_1, error_1);

        for (int cycle = 2; cycle <= spacing; cycle++) begin
            @(negedge hclk);
            if (cycle == spacing) begin
                hsel   = 1'b1;
                haddr  = address_2;
                htrans = TRANS_NONSEQ;
                hwrite = write_2;
            end
        end
        while (!hreadyout) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = write_2 ? wdata_2 : 32'h0;
        data_phase(rdata_2, error_2);
        @(negedge hclk);
    endtask

    // ------------------------------------------------------------------------
    // Back-to-back reads with a clear on sight
    // ------------------------------------------------------------------------

    // Reads one zero-wait register in every cycle for the given number of
    // cycles. When a read shows a bit of mask, the next transfer writes mask
    // back (W1C) and the one after reads again. seen counts the reads that
    // show a bit of mask, and returned those among them that directly follow
    // such a clear. stalled is set if hreadyout ever falls.
    task automatic read_and_clear(input logic [11:0] address, input logic [31:0] mask, input int cycles,
                                  output int seen, output int returned, output logic stalled);
        logic current_write;
        logic current_after_clear;
        logic next_write;

        seen                = 0;
        returned            = 0;
        stalled             = 1'b0;
        current_write       = 1'b0;
        current_after_clear = 1'b0;

        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address;
        htrans = TRANS_NONSEQ;
        hwrite = 1'b0;
        hsize  = 3'b010;
        while (!hreadyout) begin
            @(negedge hclk);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge hclk);
            if (!hreadyout) begin
                stalled = 1'b1;
            end

            // Data phase of the current transfer, address phase of the next
            next_write = 1'b0;
            if (current_write) begin
                hwdata = mask;
            end else begin
                hwdata = 32'h0;
                if ((hrdata & mask) != 32'h0) begin
                    seen       = seen + 1;
                    returned   = returned + int'(current_after_clear);
                    next_write = 1'b1;
                end
            end
            if (cycle == cycles - 1 && !next_write) begin
                hsel   = 1'b0;
                htrans = TRANS_IDLE;
            end
            hwrite              = next_write;
            current_after_clear = current_write;
            current_write       = next_write;
        end

        // A clear still in flight ends its data phase here
        if (htrans != TRANS_IDLE) begin
            @(negedge hclk);
            hsel   = 1'b0;
            htrans = TRANS_IDLE;
            hwrite = 1'b0;
            hwdata = current_write ? mask : 32'h0;
        end
        @(negedge hclk);
        hwdata = 32'h0;
    endtask

endmodule
