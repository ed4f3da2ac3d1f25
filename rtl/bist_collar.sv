// ----------------------------------------------------------------------------
// bist_collar.sv
// Sticky read-data compare for one SRAM
// ----------------------------------------------------------------------------

module bist_collar #(
    parameter bit CAPTURE = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        compare,
    input  logic        expect_ones,
    input  logic [63:0] dout,
    output logic        fail
);

    logic [63:0] checked;
    logic        check;
    logic        check_ones;

    // Read data capture
    // With CAPTURE set, A_DOUT is registered beside the macro and compared
    // one cycle later, because a 64-bit compare behind the SRAM read does
    // not fit the cycle.
    if (CAPTURE) begin : g_capture
        logic        capture_clock;
        logic [63:0] dout_q;
        logic        compare_q;
        logic        expect_ones_q;

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (compare),
            .test_enable (scan_en),
            .gated_clk   (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            dout_q <= dout;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                compare_q     <= 1'b0;
                expect_ones_q <= 1'b0;
            end else begin
                compare_q     <= compare;
                expect_ones_q <= expect_ones;
            end
        end

        assign checked    = dout_q;
        assign check      = compare_q;
        assign check_ones = expect_ones_q;
    end else begin : g_direct
        assign checked    = dout;
        assign check      = compare;
        assign check_ones = expect_ones;
    end

    logic mismatch;

    // Expected word is all ones or all zeros
    assign mismatch = check_ones ? ~(&checked) : (|checked);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (check && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
