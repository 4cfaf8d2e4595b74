// ============================================================================
// fdc_reset_retime.sv    Reset asserted and released on clock edges
// ============================================================================

module fdc_reset_retime (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic held;

    // The input asserts at any phase, so it passes two flip-flops without a
    // clear, and both edges of the output follow clk.
    always_ff @(posedge clk) begin
        meta <= rst_in_n;
        held <= meta;
    end

    // In test mode the input passes straight through, so that no scan
    // flip-flop drives a clear behind this reset while the chains shift.
    assign rst_n = test_mode ? rst_in_n : held;

endmodule
