// ----------------------------------------------------------------------------
// hit_crossbar.sv
// Beat register steering hits to the merge buffers
// ----------------------------------------------------------------------------

module hit_crossbar #(
    parameter int MERGE_ENTRIES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         bist_clear,

    input  logic [3:0]   hit_valid,
    input  logic [11:0]  hit_bank,
    input  logic [35:0]  hit_word,
    input  logic [7:0]   hit_bin,
    input  logic [3:0]   hit_flag,
    output logic         freeze,

    input  logic [31:0]  free_count,
    output logic [31:0]  bank_hit_valid,
    output logic [287:0] bank_hit_word,
    output logic [63:0]  bank_hit_bin,
    output logic [31:0]  bank_hit_flag,

    output logic         idle
);

    // ------------------------------------------------------------------------
    // Bank decode
    // ------------------------------------------------------------------------

    // need[b][n-1] is set when the beat sends bank b at least n hits
    logic [7:0][3:0] target;
    logic [7:0][3:0] need;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int k = 0; k < 4; k++) begin
                target[b][k] = hit_valid[k] & (hit_bank[3*k +: 3] == 3'(b));
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_need
        logic [3:0] hits;

        assign hits = target[b];

        assign need[b][0] = |hits;
        assign need[b][1] = (hits[0] & hits[1]) | (hits[2] & hits[3]) | ((hits[0] | hits[1]) & (hits[2] | hits[3]));
        assign need[b][2] = (hits[0] & hits[1] & (hits[2] | hits[3])) | (hits[2] & hits[3] & (hits[0] | hits[1]));
        assign need[b][3] = &hits;
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    // The beat register is empty whenever a BIST run can start and takes
    // nothing during the run, so bist_clear needs no action here.
    logic [7:0][3:0] slot_valid;
    logic [7:0][3:0] need_q;
    logic            slot_clock;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (~freeze),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            need_q     <= '0;
        end else begin
            slot_valid <= target;
            need_q     <= need;
        end
    end

    // Each bank keeps its own copy of the beat, loaded only when the beat
    // sends it a hit. This splits the fanout into the eight merge buffers
    // and keeps their compares still while they receive nothing.
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic        bank_clock;
        logic [35:0] word_q;
        logic [7:0]  bin_q;
        logic [3:0]  flag_q;

        clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (~freeze & (|target[b])),
            .test_enable (scan_en),
            .gated_clk   (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            word_q <= hit_word;
            bin_q  <= hit_bin;
            flag_q <= hit_flag;
        end

        assign bank_hit_word[36*b +: 36] = word_q;
        assign bank_hit_bin[8*b +: 8]    = bin_q;
        assign bank_hit_flag[4*b +: 4]   = flag_q;
    end

    // ------------------------------------------------------------------------
    // Free-entry check
    // ------------------------------------------------------------------------

    // The need is kept as a thermometer so that only the decode of the
    // registered free count lies ahead of the freeze.
    logic [7:0][3:0] free_below;
    logic [7:0]      blocked;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int n = 1; n <= 4; n++) begin
                free_below[b][n-1] = free_count[4*b +: 4] < 4'(n);
            end
            blocked[b] = |(need_q[b] & free_below[b]);
        end
    end

    assign freeze = |blocked;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign bank_hit_valid = slot_valid; // each merge buffer applies freeze

    assign idle = ~(|slot_valid);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    for (genvar b = 0; b < 8; b++) begin : g_check
        assert property (@(posedge clk)
            free_count[4*b +: 4] <= 4'(MERGE_ENTRIES));

        assert property (@(posedge clk)
            need_q[b] == 4'((5'd1 << $countones(slot_valid[b])) - 5'd1));
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
        assert property (@(posedge clk)
            $countones({slot_valid[7][k], slot_valid[6][k], slot_valid[5][k], slot_valid[4][k],
                        slot_valid[3][k], slot_valid[2][k], slot_valid[1][k], slot_valid[0][k]}) <= 1);
    end
    // verilator lint_on SYNCASYNCNET

endmodule
