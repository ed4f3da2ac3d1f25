// ----------------------------------------------------------------------------
// bist_collar.sv
// Sticky read-data compare for one SRAM
// ----------------------------------------------------------------------------

module bist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        compare,
    input  logic        expect_ones,
    input  logic [63:0] dout,
    output logic        fail
);

    logic mismatch;

    // Expected word is all ones or all zeros
    assign mismatch = expect_ones ? ~(&dout) : (|dout);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (compare && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
