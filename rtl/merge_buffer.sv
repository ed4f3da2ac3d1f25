// ----------------------------------------------------------------------------
// merge_buffer.sv
// Per-bank hit merging ahead of the bank port
// ----------------------------------------------------------------------------

module merge_buffer #(
    parameter int MERGE_ENTRIES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_clear,

    input  logic [3:0]  hit_valid,
    input  logic        freeze,
    input  logic [35:0] hit_word,
    input  logic [7:0]  hit_bin,
    input  logic [3:0]  hit_flag,
    output logic [3:0]  free_count,

    output logic        drain_valid,
    output logic [8:0]  drain_word,
    output logic [15:0] drain_increment,
    output logic [3:0]  drain_flag,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    // Entries form a ring in allocation order, so the oldest entry is
    // always at the head and new entries are placed from the tail.
    logic [MERGE_ENTRIES-1:0]       entry_valid;
    logic [MERGE_ENTRIES-1:0][8:0]  entry_word;
    logic [MERGE_ENTRIES-1:0][15:0] entry_increment;
    logic [MERGE_ENTRIES-1:0][3:0]  entry_flag;
    logic [MERGE_ENTRIES-1:0]       head;
    logic [MERGE_ENTRIES-1:0]       tail;
    logic                           drain_select;

    logic [3:0][8:0] word;
    logic [3:0][1:0] bin;

    assign word = hit_word;
    assign bin  = hit_bin;

    // Head entry takes no merge in the cycle its contents are sent
    logic [MERGE_ENTRIES-1:0] entry_open;
    logic [MERGE_ENTRIES-1:0] released;

    assign released   = head & {MERGE_ENTRIES{drain_select}};
    assign entry_open = entry_valid & ~released;

    // ------------------------------------------------------------------------
    // Compares
    // ------------------------------------------------------------------------

    // Hit against entry
    logic [3:0][MERGE_ENTRIES-1:0] entry_match;
    logic [3:0]                    hit_merges;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int e = 0; e < MERGE_ENTRIES; e++) begin
                entry_match[j][e] = hit_valid[j] & entry_open[e] & (word[j] == entry_word[e]);
            end
            hit_merges[j] = |entry_match[j];
        end
    end

    // Hit against hit: member[j][i] is set when hit i folds into the group
    // led by hit j. The lead is the first hit of the beat on its word.
    logic [3:0][3:0] member;
    logic [3:0]      lead;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                if (i == j) begin
                    member[j][i] = hit_valid[i];
                end else if (i > j) begin
                    member[j][i] = hit_valid[j] & hit_valid[i] & (word[i] == word[j]);
                end else begin
                    member[j][i] = 1'b0;
                end
            end
        end

        for (int j = 0; j < 4; j++) begin
            lead[j] = hit_valid[j];
            for (int i = 0; i < j; i++) begin
                lead[j] = lead[j] & ~member[i][j];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group totals per lead
    // ------------------------------------------------------------------------

    logic [3:0][3:0][2:0] group_count;
    logic [3:0][3:0]      group_flag;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < 4; k++) begin
                group_count[j][k] = 3'd0;
                group_flag[j][k]  = 1'b0;
                for (int i = 0; i < 4; i++) begin
                    if (member[j][i] && bin[i] == 2'(k)) begin
                        group_count[j][k] = group_count[j][k] + 3'd1;
                        group_flag[j][k]  = group_flag[j][k] | hit_flag[i];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // A lead that matches no open entry takes the next free slot after
    // the tail, in lane order. The hits of a frozen beat are compared and
    // placed like any other, and the freeze is applied only to what loads
    // state: the entry clock enables, the fresh flags and the count.
    logic [3:0]                    allocate;
    logic [3:0][1:0]               offset;
    logic [2:0]                    allocate_count;
    logic [2:0]                    taken_count;
    logic [4:0][MERGE_ENTRIES-1:0] tail_step;
    logic [MERGE_ENTRIES-1:0]      head_step;
    logic [3:0][MERGE_ENTRIES-1:0] slot;

    assign allocate = lead & ~hit_merges;

    assign offset[0]      = 2'd0;
    assign offset[1]      = 2'(allocate[0]);
    assign offset[2]      = 2'(allocate[0]) + 2'(allocate[1]);
    assign offset[3]      = 2'(allocate[0]) + 2'(allocate[1]) + 2'(allocate[2]);
    assign allocate_count = 3'(allocate[0]) + 3'(allocate[1]) + 3'(allocate[2]) + 3'(allocate[3]);
    assign taken_count    = freeze ? 3'd0 : allocate_count;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            for (int e = 0; e < MERGE_ENTRIES; e++) begin
                tail_step[k][e] = tail[(e + MERGE_ENTRIES - k) % MERGE_ENTRIES];
            end
        end

        for (int e = 0; e < MERGE_ENTRIES; e++) begin
            head_step[e] = head[(e + MERGE_ENTRIES - 1) % MERGE_ENTRIES];
        end

        for (int j = 0; j < 4; j++) begin
            slot[j] = tail_step[offset[j]];
        end
    end

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    // Leads have distinct words, so at most one lead reaches an entry and
    // its group totals can be selected by an AND-OR rather than summed.
    logic [3:0][MERGE_ENTRIES-1:0]       destination;
    logic [MERGE_ENTRIES-1:0]            touched;
    logic [MERGE_ENTRIES-1:0]            fresh;
    logic [MERGE_ENTRIES-1:0]            loaded;
    logic [MERGE_ENTRIES-1:0]            taken;
    logic [MERGE_ENTRIES-1:0][8:0]       next_word;
    logic [MERGE_ENTRIES-1:0][3:0][2:0]  merge_count;
    logic [MERGE_ENTRIES-1:0][3:0]       merge_flag;
    logic [MERGE_ENTRIES-1:0][3:0][3:0]  kept_increment;
    logic [MERGE_ENTRIES-1:0][15:0]      next_increment;
    logic [MERGE_ENTRIES-1:0][3:0]       next_flag;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            destination[j] = ({MERGE_ENTRIES{lead[j]}} & entry_match[j])
                           | ({MERGE_ENTRIES{allocate[j]}} & slot[j]);
        end

        for (int e = 0; e < MERGE_ENTRIES; e++) begin
            touched[e]     = 1'b0;
            fresh[e]       = 1'b0;
            next_word[e]   = 9'd0;
            merge_count[e] = '0;
            merge_flag[e]  = 4'd0;
            for (int j = 0; j < 4; j++) begin
                touched[e]     = touched[e] | destination[j][e];
                fresh[e]       = fresh[e] | (allocate[j] & slot[j][e]);
                next_word[e]   = next_word[e] | ({9{destination[j][e]}} & word[j]);
                merge_count[e] = merge_count[e] | ({12{destination[j][e]}} & group_count[j]);
                merge_flag[e]  = merge_flag[e] | ({4{destination[j][e]}} & group_flag[j]);
            end

            for (int k = 0; k < 4; k++) begin
                kept_increment[e][k]         = fresh[e] ? 4'd0 : entry_increment[e][4*k +: 4];
                next_increment[e][4*k +: 4]  = kept_increment[e][k] + 4'(merge_count[e][k]);
            end
            next_flag[e] = (fresh[e] ? 4'd0 : entry_flag[e]) | merge_flag[e];
        end
    end

    // An entry loads, and a fresh one becomes valid, only outside a freeze
    assign loaded = touched & {MERGE_ENTRIES{~freeze}};
    assign taken  = fresh & {MERGE_ENTRIES{~freeze}};

    // Entry registers
    for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_entry
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (loaded[e]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [8:0]  word_q;
        logic [15:0] increment_q;
        logic [3:0]  flag_q;

        always_ff @(posedge entry_clock) begin
            word_q      <= next_word[e];
            increment_q <= next_increment[e];
            flag_q      <= next_flag[e];
        end

        assign entry_word[e]      = word_q;
        assign entry_increment[e] = increment_q;
        assign entry_flag[e]      = flag_q;
    end

    // ------------------------------------------------------------------------
    // Ring control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid  <= '0;
            head         <= MERGE_ENTRIES'(1);
            tail         <= MERGE_ENTRIES'(1);
            free_count   <= 4'(MERGE_ENTRIES);
            drain_select <= 1'b0;
            drain_valid  <= 1'b0;
        end else if (bist_clear) begin
            entry_valid  <= '0;
            head         <= MERGE_ENTRIES'(1);
            tail         <= MERGE_ENTRIES'(1);
            free_count   <= 4'(MERGE_ENTRIES);
            drain_select <= 1'b0;
            drain_valid  <= 1'b0;
        end else begin
            entry_valid  <= (entry_valid & ~released) | taken;
            head         <= drain_select ? head_step : head;
            tail         <= tail_step[taken_count];
            free_count   <= free_count - 4'(taken_count) + 4'(drain_select);
            drain_select <= ~drain_select & (|(entry_valid & head));
            drain_valid  <= drain_select;
        end
    end

    // ------------------------------------------------------------------------
    // Drain register
    // ------------------------------------------------------------------------

    logic        drain_clock;
    logic [8:0]  head_word;
    logic [15:0] head_increment;
    logic [3:0]  head_flag;

    always_comb begin
        head_word      = 9'd0;
        head_increment = 16'd0;
        head_flag      = 4'd0;
        for (int e = 0; e < MERGE_ENTRIES; e++) begin
            head_word      = head_word | ({9{head[e]}} & entry_word[e]);
            head_increment = head_increment | ({16{head[e]}} & entry_increment[e]);
            head_flag      = head_flag | ({4{head[e]}} & entry_flag[e]);
        end
    end

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_select),
        .test_enable (scan_en),
        .gated_clk   (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
        drain_word      <= head_word;
        drain_increment <= head_increment;
        drain_flag      <= head_flag;
    end

    assign idle = ~(|entry_valid) & ~drain_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk)
        free_count == 4'(MERGE_ENTRIES - $countones(entry_valid)));

    assert property (@(posedge clk)
        freeze || $countones(hit_valid) <= free_count);

    assert property (@(posedge clk)
        (taken & entry_valid) == '0);

    assert property (@(posedge clk)
        !drain_select || (|(entry_valid & head)));

    assert property (@(posedge clk)
        $countones(head) == 1 && $countones(tail) == 1);

    for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_check
        assert property (@(posedge clk)
            freeze || $countones({destination[3][e], destination[2][e], destination[1][e], destination[0][e]}) <= 1);

        for (genvar k = 0; k < 4; k++) begin : g_bin
            assert property (@(posedge clk)
                !loaded[e] || (5'(kept_increment[e][k]) + 5'(merge_count[e][k])) <= 5'd15);
        end

        for (genvar f = e + 1; f < MERGE_ENTRIES; f++) begin : g_pair
            assert property (@(posedge clk)
                !(entry_open[e] && entry_open[f] && entry_word[e] == entry_word[f]));
        end
    end
    // verilator lint_on SYNCASYNCNET

endmodule
