// ----------------------------------------------------------------------------
// tb_merge_freeze.sv
// Merge buffer that applies the freeze itself, in lockstep with the
// reference whose hit valid bits arrive gated by the freeze
// ----------------------------------------------------------------------------
//
// Both buffers see the same beats. The reference (the merge buffer of
// 0b9ab54) gets hit_valid & ~freeze, as the crossbar gave it; the design
// gets hit_valid and freeze. Before every rising edge the check compares
// every register of the two: outputs, ring state and every entry's word,
// count and flags. The beats follow the crossbar's rule: a bank that gets
// more hits than it has free entries freezes the beat, and other banks
// freeze it at random.

module tb_merge_freeze #(
    parameter int MERGE_ENTRIES = 6,
    parameter int SEED          = 1,
    parameter int CYCLES        = 200000
);

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic [3:0]  hit_valid;
    logic        freeze;
    logic [35:0] hit_word;
    logic [7:0]  hit_bin;
    logic [3:0]  hit_flag;
    logic        bist_clear;

    logic [3:0]  dut_free, ref_free;
    logic        dut_drain_valid, ref_drain_valid;
    logic [8:0]  dut_drain_word, ref_drain_word;
    logic [15:0] dut_drain_increment, ref_drain_increment;
    logic [3:0]  dut_drain_flag, ref_drain_flag;
    logic        dut_idle, ref_idle;

    merge_buffer #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .bist_clear      (bist_clear),
        .hit_valid       (hit_valid),
        .freeze          (freeze),
        .hit_word        (hit_word),
        .hit_bin         (hit_bin),
        .hit_flag        (hit_flag),
        .free_count      (dut_free),
        .drain_valid     (dut_drain_valid),
        .drain_word      (dut_drain_word),
        .drain_increment (dut_drain_increment),
        .drain_flag      (dut_drain_flag),
        .idle            (dut_idle)
    );

    merge_buffer_gated_valid #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_ref (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .bist_clear      (bist_clear),
        .hit_valid       (hit_valid & {4{~freeze}}),
        .hit_word        (hit_word),
        .hit_bin         (hit_bin),
        .hit_flag        (hit_flag),
        .free_count      (ref_free),
        .drain_valid     (ref_drain_valid),
        .drain_word      (ref_drain_word),
        .drain_increment (ref_drain_increment),
        .drain_flag      (ref_drain_flag),
        .idle            (ref_idle)
    );

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    int errors = 0;
    int cycle = 0;
    int frozen_beats = 0;
    int frozen_allocations = 0;
    int frozen_merges = 0;
    int drains = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if ({dut_free, dut_drain_valid, dut_drain_word, dut_drain_increment, dut_drain_flag, dut_idle}
                !== {ref_free, ref_drain_valid, ref_drain_word, ref_drain_increment, ref_drain_flag, ref_idle}
                || u_dut.entry_valid !== u_ref.entry_valid
                || u_dut.head !== u_ref.head
                || u_dut.tail !== u_ref.tail
                || u_dut.drain_select !== u_ref.drain_select
                || u_dut.entry_word !== u_ref.entry_word
                || u_dut.entry_increment !== u_ref.entry_increment
                || u_dut.entry_flag !== u_ref.entry_flag) begin
                errors++;
                if (errors <= 5) begin
                    $display("LOCKSTEP FAIL cycle %0d: free %0d/%0d valid %b/%b tail %b/%b drain %b %h %h/%b %h %h",
                             cycle, dut_free, ref_free, u_dut.entry_valid, u_ref.entry_valid,
                             u_dut.tail, u_ref.tail, dut_drain_valid, dut_drain_word, dut_drain_increment,
                             ref_drain_valid, ref_drain_word, ref_drain_increment);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Words come from a small pool so that hits merge with entries and with
    // each other; a bin of an entry stays below 16 hits because an entry
    // drains within 2 * MERGE_ENTRIES cycles and a word of the pool is
    // drawn at most once a beat in each bin here.
    int unsigned state;

    function automatic int unsigned draw(int unsigned range);
        state = state * 1103515245 + 12345;
        return (state >> 8) % range;
    endfunction

    task automatic next_beat();
        int count = 0;
        int used[4];
        hit_valid  = 4'd0;
        hit_word   = '0;
        hit_bin    = '0;
        hit_flag   = '0;
        bist_clear = (draw(2000) == 0);
        for (int j = 0; j < 4; j++) begin
            if (draw(4) != 0) begin
                hit_valid[j]       = 1'b1;
                hit_word[9*j +: 9] = 9'(draw(5) * 37);
                hit_bin[2*j +: 2]  = 2'(draw(4));
                hit_flag[j]        = (draw(8) == 0);
                count++;
            end
        end
        freeze = (count > int'(dut_free)) || (draw(5) == 0);
    endtask

    initial begin
        state = SEED;
        hit_valid  = 4'd0;
        freeze     = 1'b0;
        hit_word   = '0;
        hit_bin    = '0;
        hit_flag   = '0;
        bist_clear = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            #1;
            if (cycle % 50000 == 49999) begin
                rst_n = 1'b0;
                #1;
                rst_n = 1'b1;
            end
            next_beat();
            #1;
            if (freeze && hit_valid != 4'd0) begin
                frozen_beats++;
                if (|u_dut.fresh) frozen_allocations++;
                if (|u_dut.hit_merges) frozen_merges++;
            end
            if (dut_drain_valid) drains++;
        end
        if (frozen_allocations == 0 || frozen_merges == 0 || drains == 0) begin
            $display("LOCKSTEP FAIL coverage: frozen allocations %0d, frozen merges %0d, drains %0d",
                     frozen_allocations, frozen_merges, drains);
            errors++;
        end
        if (errors == 0) begin
            $display("LOCKSTEP PASS entries %0d seed %0d cycles %0d frozen beats %0d (allocating %0d, merging %0d) drains %0d",
                     MERGE_ENTRIES, SEED, CYCLES, frozen_beats, frozen_allocations, frozen_merges, drains);
        end else begin
            $display("LOCKSTEP FAIL %0d cycles differ", errors);
        end
        $finish;
    end

endmodule
