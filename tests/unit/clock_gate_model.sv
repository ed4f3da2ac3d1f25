// ----------------------------------------------------------------------------
// clock_gate_model.sv
// Behavioural clock gate for unit simulation
// ----------------------------------------------------------------------------

// The latch must pass its new value, as the kit's cell does, so the gate
// is written as an always_latch rather than taken from the cell library.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
