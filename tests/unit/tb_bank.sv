// ----------------------------------------------------------------------------
// tb_bank.sv
// Merge buffer and bank port against a count model
// ----------------------------------------------------------------------------

module tb_bank #(
    parameter int MERGE_ENTRIES = 8,
    parameter int SEED          = 1,
    parameter int RANDOM_CYCLES = 40000
);

    localparam int WINDOW = 2 * MERGE_ENTRIES + 6;
    localparam int SATURATED = 32767;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic [3:0]  hit_valid;
    logic [35:0] hit_word;
    logic [7:0]  hit_bin;
    logic [3:0]  hit_flag;
    logic [3:0]  free_count;
    logic        drain_valid;
    logic [8:0]  drain_word;
    logic [15:0] drain_increment;
    logic [3:0]  drain_flag;
    logic        merge_idle;

    logic        readout_valid;
    logic [8:0]  readout_word;
    logic        readout_data_valid;
    logic [63:0] readout_data;
    logic        clear_done;
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [8:0]  sram_addr;
    logic [63:0] sram_din;
    logic [63:0] sram_bm;
    logic [63:0] sram_dout;
    logic        bist_start;
    logic        bist_compare;
    logic        bist_expect_ones;
    logic        bist_fail;
    logic        port_idle;

    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;

    merge_buffer #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .bist_clear      (1'b0),
        .hit_valid       (hit_valid),
        .freeze          (1'b0),
        .hit_word        (hit_word),
        .hit_bin         (hit_bin),
        .hit_flag        (hit_flag),
        .free_count      (free_count),
        .drain_valid     (drain_valid),
        .drain_word      (drain_word),
        .drain_increment (drain_increment),
        .drain_flag      (drain_flag),
        .idle            (merge_idle)
    );

    bank_port u_port (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .drain_valid        (drain_valid),
        .drain_word         (drain_word),
        .drain_increment    (drain_increment),
        .drain_flag         (drain_flag),
        .readout_valid      (readout_valid),
        .readout_word       (readout_word),
        .readout_data_valid (readout_data_valid),
        .readout_data       (readout_data),
        .clear_done         (clear_done),
        .sram_men           (sram_men),
        .sram_wen           (sram_wen),
        .sram_ren           (sram_ren),
        .sram_addr          (sram_addr),
        .sram_din           (sram_din),
        .sram_bm            (sram_bm),
        .sram_dout          (sram_dout),
        .bist_start         (bist_start),
        .bist_compare       (bist_compare),
        .bist_expect_ones   (bist_expect_ones),
        .bist_fail          (bist_fail),
        .idle               (port_idle)
    );

    sram_512x64 u_ram (
        .clk       (clk),
        .men       (sram_men),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (sram_din),
        .bm        (sram_bm),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    int          total [512][4];
    bit          flagged [512][4];
    int          recent [512][4][8];
    int          cycle = 0;
    int          errors = 0;
    longint      hits_sent = 0;
    int          merged_beats = 0;
    int          saturated_seen = 0;
    int          readouts = 0;
    int          latency_first = -1;

    always @(posedge clk) cycle <= cycle + 1;

    // Coverage of the drain hazards
    int send_collisions = 0;
    int select_collisions = 0;
    int entry_merges = 0;
    int full_cycles = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int j = 0; j < 4; j++) begin
                for (int e = 0; e < MERGE_ENTRIES; e++) begin
                    if (hit_valid[j] && u_merge.head[e] && u_merge.entry_valid[e]
                        && u_merge.entry_word[e] == hit_word[9*j +: 9]) begin
                        if (u_merge.drain_select) send_collisions++;
                        else select_collisions++;
                    end
                end
            end
            if (|u_merge.hit_merges) entry_merges++;
            if (free_count == 0) full_cycles++;
        end
    end

    // A bin takes at most eight hits while its entry is held, as in the
    // real pipeline; hold time is bounded by WINDOW cycles.
    function automatic bit allowed(int word, int bin);
        return recent[word][bin][7] <= cycle - WINDOW;
    endfunction

    function automatic void record(int word, int bin, bit flag);
        for (int i = 7; i > 0; i--) begin
            recent[word][bin][i] = recent[word][bin][i-1];
        end
        recent[word][bin][0] = cycle;
        total[word][bin] += 1;
        flagged[word][bin] |= flag;
        hits_sent++;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    task automatic idle_inputs();
        hit_valid = 4'd0;
        hit_word  = '0;
        hit_bin   = '0;
        hit_flag  = '0;
        readout_valid = 1'b0;
        readout_word  = '0;
    endtask

    // Present one beat of up to four hits; hits that would break the
    // held-entry bound or the free count are dropped.
    task automatic beat(int words[4], int bin_list[4], bit flags[4], bit valid[4]);
        int placed = 0;
        @(negedge clk);
        idle_inputs();
        for (int j = 0; j < 4; j++) begin
            if (valid[j] && placed < int'(free_count) && allowed(words[j], bin_list[j])) begin
                hit_valid[j]        = 1'b1;
                hit_word[9*j +: 9]  = 9'(words[j]);
                hit_bin[2*j +: 2]   = 2'(bin_list[j]);
                hit_flag[j]         = flags[j];
                record(words[j], bin_list[j], flags[j]);
                placed++;
            end
        end
        for (int j = 1; j < 4; j++) begin
            if (hit_valid[j] && hit_valid[0] && hit_word[8:0] == hit_word[9*j +: 9]) begin
                merged_beats++;
                break;
            end
        end
    endtask

    task automatic quiet(int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            idle_inputs();
        end
    endtask

    task automatic drain_all();
        @(negedge clk);
        idle_inputs();
        while (!(merge_idle && port_idle)) begin
            @(negedge clk);
        end
        quiet(2);
    endtask

    // Read words first..last every spacing cycles and check against the model
    task automatic readout(int first, int last, int spacing);
        int pending[$];
        int issued = 0;
        int issue_cycle[$];
        drain_all();
        for (int w = first; w <= last || pending.size() > 0; ) begin
            @(negedge clk);
            idle_inputs();
            if (readout_data_valid) begin
                int word = pending.pop_front();
                int start = issue_cycle.pop_front();
                if (latency_first < 0) latency_first = cycle - start;
                if (cycle - start != 3) begin
                    $display("ERROR latency %0d for word %0d", cycle - start, word);
                    errors++;
                end
                for (int k = 0; k < 4; k++) begin
                    int expected_count = total[word][k] > SATURATED ? SATURATED : total[word][k];
                    int got_count = int'(readout_data[16*k +: 15]);
                    bit got_flag = readout_data[16*k + 15];
                    if (got_count != expected_count || got_flag != flagged[word][k]) begin
                        if (errors < 20) begin
                            $display("ERROR word %0d bin %0d: got %0d/%0d expected %0d/%0d",
                                     word, k, got_count, got_flag, expected_count, flagged[word][k]);
                        end
                        errors++;
                    end
                    if (expected_count == SATURATED) saturated_seen++;
                    total[word][k] = 0;
                    flagged[word][k] = 1'b0;
                end
                readouts++;
            end
            if (w <= last && (issued % spacing) == 0) begin
                readout_valid = 1'b1;
                readout_word  = 9'(w);
                pending.push_back(w);
                issue_cycle.push_back(cycle);
                w++;
            end
            issued++;
        end
        quiet(2);
    endtask

    // Backdoor load of stored counts, many close to saturation, so that
    // every carry of the split add is reached
    int preloaded_near_top = 0;

    task automatic preload();
        for (int w = 0; w < 512; w++) begin
            logic [63:0] data;
            for (int k = 0; k < 4; k++) begin
                int value = ($urandom_range(0, 3) == 0) ? SATURATED - $urandom_range(0, 24)
                                                        : $urandom_range(0, SATURATED);
                bit flag = ($urandom_range(0, 7) == 0);
                data[16*k +: 16] = {flag, 15'(value)};
                total[w][k] = value;
                flagged[w][k] = flag;
                if (value > SATURATED - 16) preloaded_near_top++;
            end
            u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = data;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    int words[4];
    int bin_list[4];
    bit flags[4];
    bit valid[4];

    initial begin
        void'($urandom(SEED));
        idle_inputs();
        bist_start = 1'b0;
        bist_compare = 1'b0;
        bist_expect_ones = 1'b0;
        bist_en = 1'b0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        bist_addr = '0;
        bist_din = '0;
        for (int w = 0; w < 512; w++) begin
            u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = {$urandom, $urandom};
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 8; i++) recent[w][k][i] = -1000;
            end
        end

        // Reset and clear
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        while (!clear_done) @(negedge clk);
        if (cycle < 512) begin
            $display("ERROR clear done after %0d cycles", cycle);
            errors++;
        end

        // One hit, pipeline latency
        begin
            int start;
            words = '{5, 0, 0, 0};
            bin_list = '{1, 0, 0, 0};
            flags = '{0, 0, 0, 0};
            valid = '{1, 0, 0, 0};
            beat(words, bin_list, flags, valid);
            start = cycle;
            @(negedge clk);
            idle_inputs();
            while (!(u_port.write_cycle)) @(negedge clk);
            $display("INFO hit to write cycle: %0d cycles after the merge cycle", cycle - start);
        end

        // Random beats over a small set of words
        for (int i = 0; i < RANDOM_CYCLES; i++) begin
            int mode = $urandom_range(0, 99);
            if (mode < 60) begin
                for (int j = 0; j < 4; j++) begin
                    words[j] = $urandom_range(0, 23) * 7;
                    bin_list[j]  = $urandom_range(0, 3);
                    flags[j] = ($urandom_range(0, 15) == 0);
                    valid[j] = ($urandom_range(0, 3) != 0);
                end
                beat(words, bin_list, flags, valid);
            end else if (mode < 80) begin
                // eight samples on one column: two beats into one word group
                int column = $urandom_range(0, 15);
                int row = $urandom_range(0, 31);
                for (int b = 0; b < 2; b++) begin
                    for (int j = 0; j < 4; j++) begin
                        int r = (row + $urandom_range(0, 2)) % 32;
                        if ($urandom_range(0, 1) == 1) r = $urandom_range(0, 31);
                        words[j] = column * 32 + r;
                        bin_list[j]  = $urandom_range(0, 3);
                        flags[j] = ($urandom_range(0, 7) == 0);
                        valid[j] = 1'b1;
                    end
                    while (free_count < 4) begin
                        @(negedge clk);
                        idle_inputs();
                    end
                    beat(words, bin_list, flags, valid);
                end
            end else if (mode < 95) begin
                // every hit on one word and bin
                int word = $urandom_range(0, 511);
                int bin = $urandom_range(0, 3);
                words = '{word, word, word, word};
                bin_list = '{bin, bin, bin, bin};
                flags = '{0, 0, 0, 0};
                valid = '{1, 1, 1, 1};
                beat(words, bin_list, flags, valid);
            end else begin
                quiet($urandom_range(1, 6));
            end
            if (i % 10000 == 5000) begin
                readout(0, 511, 2);
                preload();
            end
        end

        // Saturation: hammer one bin of one word
        begin
            int word = 300;
            int target_cycles = 0;
            while (total[word][2] < SATURATED + 100) begin
                words = '{word, word, word, word};
                bin_list = '{2, 2, 2, 2};
                flags = '{0, 0, 1, 0};
                valid = '{1, 1, 1, 1};
                beat(words, bin_list, flags, valid);
                target_cycles++;
            end
            $display("INFO saturation reached after %0d beats", target_cycles);
        end

        readout(0, 511, 8);
        readout(0, 511, 2);

        // BIST compare through the capture register
        quiet(2);
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        bist_en = 1'b1;
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_addr = 9'd17;
        bist_din = {64{1'b1}};
        @(negedge clk);
        bist_wen = 1'b0;
        bist_ren = 1'b1;
        @(negedge clk);
        bist_ren = 1'b0;
        bist_men = 1'b0;
        bist_compare = 1'b1;
        bist_expect_ones = 1'b1;
        @(negedge clk);
        bist_compare = 1'b0;
        quiet(2);
        if (bist_fail) begin
            $display("ERROR collar failed on a good word");
            errors++;
        end
        bist_men = 1'b1;
        bist_ren = 1'b1;
        @(negedge clk);
        bist_ren = 1'b0;
        bist_men = 1'b0;
        bist_compare = 1'b1;
        bist_expect_ones = 1'b0;
        @(negedge clk);
        bist_compare = 1'b0;
        quiet(2);
        if (!bist_fail) begin
            $display("ERROR collar missed a bad word");
            errors++;
        end
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        quiet(1);
        if (bist_fail) begin
            $display("ERROR collar not cleared by start");
            errors++;
        end

        $display("INFO entries %0d seed %0d: hits %0d, beats with folded hits %0d, words read %0d, saturated bins read %0d, readout latency %0d",
                 MERGE_ENTRIES, SEED, hits_sent, merged_beats, readouts, saturated_seen, latency_first);
        $display("INFO bins preloaded within 16 of saturation %0d", preloaded_near_top);
        $display("INFO hits on the head entry while sent %0d, otherwise %0d; beats merging into entries %0d; cycles full %0d",
                 send_collisions, select_collisions, entry_merges, full_cycles);
        if (errors == 0 && saturated_seen > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL errors %0d", errors);
        end
        $finish;
    end

endmodule
