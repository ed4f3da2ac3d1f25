// ----------------------------------------------------------------------------
// lane_control.sv
// Sample skid buffer, beat count and template prefetch
// ----------------------------------------------------------------------------

module lane_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        port_enable,
    input  logic        bist_clear,

    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [31:0] sample_data,

    input  logic        seg_valid,
    input  logic [1:0]  seg_decim,
    input  logic        seg_quarter,
    input  logic [1:0]  seg_plane,
    input  logic [2:0]  seg_template,
    output logic        seg_done,

    output logic        tmpl_men,
    output logic        tmpl_wen,
    output logic        tmpl_ren,
    output logic [7:0]  tmpl_addr,
    output logic [63:0] tmpl_din,
    output logic [63:0] tmpl_bm,
    input  logic [63:0] tmpl_dout,

    input  logic        tmpl_write_allowed,
    input  logic [7:0]  tmpl_write_addr,
    input  logic [63:0] tmpl_write_data,
    output logic        tmpl_write_done,

    output logic [3:0]  hit_valid,
    output logic [11:0] hit_bank,
    output logic [35:0] hit_word,
    output logic [7:0]  hit_bin,
    output logic [3:0]  hit_flag,
    input  logic        freeze,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic [1:0]  skid_valid;
    logic [1:0]  skid_stray;
    logic        skid_write_select;
    logic        skid_read_select;
    logic [31:0] skid_entry [2];
    logic [1:0]  skid_valid_next;
    logic        accept;
    logic        skid_pop;
    logic        front_valid;
    logic        front_stray;
    logic [31:0] front_data;

    assign accept      = sample_valid & sample_ready;
    assign front_valid = skid_valid[skid_read_select];
    assign front_stray = skid_stray[skid_read_select];
    assign front_data  = skid_entry[skid_read_select];

    always_comb begin
        skid_valid_next = skid_valid;
        if (skid_pop) begin
            skid_valid_next[skid_read_select] = 1'b0;
        end
        if (accept) begin
            skid_valid_next[skid_write_select] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid        <= 2'b00;
            skid_write_select <= 1'b0;
            skid_read_select  <= 1'b0;
            sample_ready      <= 1'b0;
        end else if (bist_clear) begin
            skid_valid        <= 2'b00;
            skid_write_select <= 1'b0;
            skid_read_select  <= 1'b0;
            sample_ready      <= 1'b0;
        end else begin
            skid_valid        <= skid_valid_next;
            skid_write_select <= skid_write_select ^ accept;
            skid_read_select  <= skid_read_select ^ skid_pop;
            sample_ready      <= port_enable & ~(&skid_valid_next);
        end
    end

    // Entries load straight from the port
    for (genvar i = 0; i < 2; i++) begin : g_skid
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (accept & (skid_write_select == 1'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [31:0] data_q;

        always_ff @(posedge entry_clock) begin
            data_q <= sample_data;
        end

        assign skid_entry[i] = data_q;
    end

    // ------------------------------------------------------------------------
    // Current segment and beat count
    // ------------------------------------------------------------------------

    // The head of the in-flight FIFO is copied here and popped at once, so
    // that the FIFO head already shows the next segment while this one is
    // still rendering. Its template word is then prefetched for the first
    // beat of the next segment without a bubble.
    logic       active;
    logic [1:0] decim;
    logic       quarter;
    logic [1:0] plane;
    logic [2:0] template_index;
    logic [4:0] group;
    logic [2:0] phase;
    logic [2:0] phase_last;
    logic       group_end;
    logic       segment_end;
    logic       take_beat;
    logic       drop_beat;
    logic       take_segment;
    logic       dout_valid;

    // Beat b covers columns 4(b >> decim) to 4(b >> decim) + 3. A beat left
    // over after the last segment is dropped too, so that a miscounted
    // fetch cannot hang the lanes.
    assign phase_last   = {decim == 2'd3, decim[1], decim != 2'd0};
    assign group_end    = phase == phase_last;
    assign segment_end  = take_beat & group_end & (&group);
    assign take_beat    = ~freeze & front_valid & ~front_stray & active & dout_valid;
    assign drop_beat    = front_valid & (front_stray | (~active & ~seg_valid));
    assign take_segment = seg_valid & (~active | segment_end);
    assign skid_pop     = take_beat | drop_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active   <= 1'b0;
            group    <= 5'd0;
            phase    <= 3'd0;
            seg_done <= 1'b0;
        end else if (bist_clear) begin
            active   <= 1'b0;
            group    <= 5'd0;
            phase    <= 3'd0;
            seg_done <= 1'b0;
        end else begin
            active   <= take_segment | (active & ~segment_end);
            seg_done <= take_segment;
            if (take_beat) begin
                group <= group + 5'(group_end);
                phase <= group_end ? 3'd0 : phase + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decim          <= 2'd0;
            quarter        <= 1'b0;
            plane          <= 2'd0;
            template_index <= 3'd0;
        end else if (take_segment) begin
            decim          <= seg_decim;
            quarter        <= seg_quarter;
            plane          <= seg_plane;
            template_index <= seg_template;
        end
    end

    // A beat that arrives with no segment outstanding is marked and dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_stray <= 2'b00;
        end else if (accept) begin
            skid_stray[skid_write_select] <= ~active & ~seg_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Template port
    // ------------------------------------------------------------------------

    // The macro holds A_DOUT between accesses, so a word is read only when
    // the next beat enters a new column group. A write is taken to spoil
    // the held word, which costs the lanes one beat.
    //
    // A write is decided a cycle ahead and held in write_cycle, a flop that
    // rst_n clears only on a clock edge. The posted word and its address
    // come from flops without a reset. So in a write cycle A_MEN, A_WEN,
    // A_ADDR and A_DIN hold still until the edge that writes, even when an
    // asynchronous core reset clears the rest of the core, and in any other
    // cycle A_WEN stays low until the next edge: a core reset can neither
    // write a mixed word nor write to a mixed address, and the template SRAM
    // keeps its contents. A write that the reset cuts is either completed
    // with the posted word at its own address or not made.
    logic       next_is_head;
    logic       next_group;
    logic [4:0] read_group;
    logic       read;
    logic       template_in_use;
    logic       write_start;
    logic       write_cycle;
    logic       write_taken;

    assign next_is_head = ~active | segment_end;
    assign next_group   = take_beat & group_end;
    assign read_group   = next_group ? group + 5'd1 : group;

    // The scheduler no longer sees the segment held here
    assign template_in_use = active & (template_index == tmpl_write_addr[7:5]);
    assign write_start     = tmpl_write_allowed & ~write_taken & ~write_cycle & ~template_in_use;
    assign read            = ~write_cycle & (next_is_head ? seg_valid : (next_group | ~dout_valid));

    always_comb begin
        if (write_cycle) begin
            tmpl_addr = tmpl_write_addr;
        end else if (next_is_head) begin
            tmpl_addr = {seg_template, 5'd0};
        end else begin
            tmpl_addr = {template_index, read_group};
        end
    end

    assign tmpl_men = read | write_cycle;
    assign tmpl_ren = read;
    assign tmpl_wen = write_cycle;
    assign tmpl_din = tmpl_write_data;
    assign tmpl_bm  = {64{1'b1}};

    // The reset is taken synchronously here, so that the write enable
    // changes only on clock edges. The linter reads this use of the
    // asynchronous reset net as a mix.
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
        write_cycle <= write_start & rst_n & ~bist_clear;
    end
    // verilator lint_on SYNCASYNCNET

    // A write waits for the allowance to drop before another is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_valid      <= 1'b0;
            write_taken     <= 1'b0;
            tmpl_write_done <= 1'b0;
        end else if (bist_clear) begin
            dout_valid      <= 1'b0;
            write_taken     <= 1'b0;
            tmpl_write_done <= 1'b0;
        end else begin
            dout_valid      <= read | (dout_valid & ~next_is_head & ~next_group & ~write_cycle);
            write_taken     <= write_cycle | (write_taken & tmpl_write_allowed);
            tmpl_write_done <= write_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Lane stages
    // ------------------------------------------------------------------------

    logic        stage1_valid;
    logic        stage2_valid;
    logic        stage2_load;
    logic        stage1_clock;
    logic        stage2_clock;
    logic [4:0]  stage1_group;
    logic        stage1_quarter;
    logic [1:0]  stage1_plane;
    logic [63:0] stage1_limits;
    logic [4:0]  stage2_group;

    assign stage2_load = ~freeze & stage1_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else if (bist_clear) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else if (!freeze) begin
            stage1_valid <= take_beat;
            stage2_valid <= stage1_valid;
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (take_beat),
        .test_enable (scan_en),
        .gated_clk   (stage1_clock)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage2_load),
        .test_enable (scan_en),
        .gated_clk   (stage2_clock)
    );

    always_ff @(posedge stage1_clock) begin
        stage1_group   <= group;
        stage1_quarter <= quarter;
        stage1_plane   <= plane;
        stage1_limits  <= tmpl_dout;
    end

    always_ff @(posedge stage2_clock) begin
        stage2_group <= stage1_group;
    end

    // Lane i takes sample_data[8i+7:8i] and drives hit slot i
    sample_lane u_lane [3:0] (
        .stage1_clock (stage1_clock),
        .stage2_clock (stage2_clock),
        .lane         (8'b11_10_01_00),
        .sample       (front_data),
        .decim        (decim),
        .phase        (phase),
        .quarter      (stage1_quarter),
        .plane        (stage1_plane),
        .limits       (stage1_limits),
        .group        (stage2_group),
        .bank         (hit_bank),
        .word         (hit_word),
        .bin          (hit_bin),
        .flag         (hit_flag)
    );

    assign hit_valid = {4{stage2_valid}};

    assign idle = ~(|skid_valid) & ~active & ~stage1_valid & ~stage2_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk)
        !(accept && (&skid_valid)));

    assert property (@(posedge clk)
        !(take_segment && !active) || (group == 5'd0 && phase == 3'd0));

    assert property (@(posedge clk)
        !(active && (phase & ~phase_last) != 3'd0));

    assert property (@(posedge clk)
        !(write_cycle && seg_valid && seg_template == tmpl_write_addr[7:5]));
    // verilator lint_on SYNCASYNCNET

endmodule
