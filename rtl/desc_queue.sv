// ----------------------------------------------------------------------------
// desc_queue.sv
// Descriptor rings and per-channel head registers
// ----------------------------------------------------------------------------

module desc_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         port_enable,
    input  logic         bist_clear,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [63:0]  desc_data,

    output logic         ram_men,
    output logic         ram_wen,
    output logic         ram_ren,
    output logic [8:0]   ram_addr,
    output logic [63:0]  ram_din,
    output logic [63:0]  ram_bm,
    input  logic [63:0]  ram_dout,

    output logic [3:0]   head_valid,
    output logic [255:0] head_data,
    input  logic [3:0]   head_pop,

    output logic         empty
);

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic [1:0]  skid_valid;
    logic        skid_write_select;
    logic        skid_read_select;
    logic [63:0] skid_entry [2];
    logic [1:0]  skid_load;
    logic [1:0]  skid_clk;
    logic        push;
    logic        skid_pop;
    logic [1:0]  skid_valid_next;
    logic [63:0] skid_head;
    logic [1:0]  skid_channel;

    assign push = desc_valid & desc_ready;

    always_comb begin
        skid_valid_next = skid_valid;
        if (skid_pop) begin
            skid_valid_next[skid_read_select] = 1'b0;
        end
        if (push) begin
            skid_valid_next[skid_write_select] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid        <= 2'b00;
            skid_write_select <= 1'b0;
            skid_read_select  <= 1'b0;
            desc_ready        <= 1'b0;
        end else if (bist_clear) begin
            skid_valid        <= 2'b00;
            skid_write_select <= 1'b0;
            skid_read_select  <= 1'b0;
            desc_ready        <= 1'b0;
        end else begin
            skid_valid        <= skid_valid_next;
            skid_write_select <= skid_write_select ^ push;
            skid_read_select  <= skid_read_select ^ skid_pop;
            desc_ready        <= port_enable & ~(&skid_valid_next);
        end
    end

    // Entries load straight from the port
    for (genvar i = 0; i < 2; i++) begin : g_skid
        assign skid_load[i] = push & (skid_write_select == 1'(i));

        clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (skid_load[i]),
            .test_enable (scan_en),
            .gated_clk   (skid_clk[i])
        );

        logic [63:0] entry;

        always_ff @(posedge skid_clk[i]) begin
            entry <= desc_data;
        end

        assign skid_entry[i] = entry;
    end

    assign skid_head    = skid_entry[skid_read_select];
    assign skid_channel = skid_head[49:48];

    // ------------------------------------------------------------------------
    // Ring pointers and refill arbitration
    // ------------------------------------------------------------------------

    logic [6:0] read_pointer  [4];
    logic [6:0] write_pointer [4];
    logic [7:0] ring_count    [4];
    logic [3:0] refilling;
    logic [3:0] refill_need;
    logic       refill_go;
    logic [1:0] refill_channel;
    logic       write_go;
    logic       ring_full;

    for (genvar c = 0; c < 4; c++) begin : g_need
        assign refill_need[c] = ~head_valid[c] & ~refilling[c] & (ring_count[c] != 8'd0);
    end

    // Lowest channel first
    always_comb begin
        refill_channel = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (refill_need[c]) begin
                refill_channel = 2'(c);
            end
        end
    end

    assign refill_go = |refill_need;
    assign ring_full = ring_count[skid_channel][7];

    // Refills take the SRAM ahead of pushes. A push into a full ring breaks
    // the credit rule and is dropped.
    assign skid_pop = skid_valid[skid_read_select] & ~refill_go;
    assign write_go = skid_pop & ~ring_full;

    assign ram_men  = refill_go | write_go;
    assign ram_ren  = refill_go;
    assign ram_wen  = write_go;
    assign ram_addr = refill_go ? {refill_channel, read_pointer[refill_channel]}
                                : {skid_channel, write_pointer[skid_channel]};
    assign ram_din  = skid_head;
    assign ram_bm   = {64{1'b1}};

    for (genvar c = 0; c < 4; c++) begin : g_ring
        logic take;
        logic give;

        assign take = refill_go & (refill_channel == 2'(c));
        assign give = write_go & (skid_channel == 2'(c));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_pointer[c]  <= 7'd0;
                write_pointer[c] <= 7'd0;
                ring_count[c]    <= 8'd0;
            end else if (bist_clear) begin
                read_pointer[c]  <= 7'd0;
                write_pointer[c] <= 7'd0;
                ring_count[c]    <= 8'd0;
            end else begin
                read_pointer[c]  <= read_pointer[c] + 7'(take);
                write_pointer[c] <= write_pointer[c] + 7'(give);
                ring_count[c]    <= ring_count[c] + 8'(give) - 8'(take);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return and head registers
    // ------------------------------------------------------------------------

    logic        read_pending;
    logic [1:0]  read_channel;
    logic        load_pending;
    logic [1:0]  load_channel;
    logic        capture_clk;
    logic [63:0] read_data;
    logic [3:0]  head_load;
    logic [3:0]  head_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_channel <= 2'd0;
            load_pending <= 1'b0;
            load_channel <= 2'd0;
        end else if (bist_clear) begin
            read_pending <= 1'b0;
            load_pending <= 1'b0;
        end else begin
            read_pending <= refill_go;
            read_channel <= refill_channel;
            load_pending <= read_pending;
            load_channel <= read_channel;
        end
    end

    // A_DOUT is flopped beside the macro before it travels to the heads
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= ram_dout;
    end

    for (genvar c = 0; c < 4; c++) begin : g_head
        assign head_load[c] = load_pending & (load_channel == 2'(c));
        assign refilling[c] = head_load[c] | (read_pending & (read_channel == 2'(c)));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_valid[c] <= 1'b0;
            end else if (bist_clear) begin
                head_valid[c] <= 1'b0;
            end else begin
                head_valid[c] <= head_load[c] | (head_valid[c] & ~head_pop[c]);
            end
        end

        clock_gate u_head_gate (
            .clk         (clk),
            .enable      (head_load[c]),
            .test_enable (scan_en),
            .gated_clk   (head_clk[c])
        );

        // The channel field is implied by the ring and is not stored
        logic [61:0] entry;

        always_ff @(posedge head_clk[c]) begin
            entry <= {read_data[63:50], read_data[47:0]};
        end

        assign head_data[64*c +: 64] = {entry[61:48], 2'(c), entry[47:0]};
    end

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------

    logic rings_empty;

    always_comb begin
        rings_empty = 1'b1;
        for (int c = 0; c < 4; c++) begin
            rings_empty = rings_empty & (ring_count[c] == 8'd0);
        end
    end

    assign empty = ~(|skid_valid) & rings_empty & ~(|head_valid) & ~(|refilling);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    for (genvar c = 0; c < 4; c++) begin : g_check
        assert property (@(posedge clk) !head_pop[c] || head_valid[c]);
        assert property (@(posedge clk) ring_count[c] <= 8'd128);
    end

    assert property (@(posedge clk) !push || !(&skid_valid));
    // verilator lint_on SYNCASYNCNET

endmodule
