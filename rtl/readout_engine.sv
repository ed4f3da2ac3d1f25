// ----------------------------------------------------------------------------
// readout_engine.sv
// Plane read and clear onto the raster port
// ----------------------------------------------------------------------------

module readout_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic [2:0]   plane,
    output logic         done,
    output logic         busy,

    output logic [7:0]   bank_read_valid,
    output logic [8:0]   bank_read_word,
    input  logic [7:0]   bank_data_valid,
    input  logic [511:0] bank_data,

    output logic         raster_valid,
    input  logic         raster_ready,
    output logic [63:0]  raster_data
);

    // Every read issued holds a FIFO entry until its word moves to the
    // raster register, so back-pressure never overruns the FIFO whatever
    // the bank latency. Four entries carry four words in five cycles at a
    // bank latency of three cycles.
    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    // Word n of a plane is in bank n[2:0]. The full raster takes n[11:3] as
    // the word in the bank, a quarter plane {n[9:6], plane, n[5:3]}.
    logic        issuing;
    logic        full;
    logic [1:0]  quarter_plane;
    logic [11:0] position;
    logic        last_position;
    logic [2:0]  reserved;
    logic        move;
    logic        credit;
    logic        issue;

    assign last_position = full ? (&position) : (&position[9:0]);
    assign credit        = (reserved != 3'(DEPTH)) | move;
    assign issue         = issuing & credit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing       <= 1'b0;
            full          <= 1'b0;
            quarter_plane <= 2'd0;
            position      <= 12'd0;
        end else if (start) begin
            issuing       <= 1'b1;
            full          <= plane[2];
            quarter_plane <= plane[1:0];
            position      <= 12'd0;
        end else if (issue) begin
            issuing       <= ~last_position;
            position      <= position + 12'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_valid <= 8'd0;
            bank_read_word  <= 9'd0;
        end else begin
            bank_read_valid <= {8{issue}} & (8'd1 << position[2:0]);
            if (issue) begin
                bank_read_word <= full ? position[11:3] : {position[9:6], quarter_plane, position[5:3]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Return FIFO
    // ------------------------------------------------------------------------

    logic [63:0] incoming;
    logic        arrive;
    logic [63:0] fifo_entry [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  stored;

    always_comb begin
        incoming = 64'd0;
        for (int b = 0; b < 8; b++) begin
            incoming = incoming | ({64{bank_data_valid[b]}} & bank_data[64*b +: 64]);
        end
    end

    assign arrive = |bank_data_valid;
    assign move   = (stored != 3'd0) & (~raster_valid | raster_ready);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (arrive & (write_pointer == 2'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [63:0] data_q;

        always_ff @(posedge entry_clock) begin
            data_q <= incoming;
        end

        assign fifo_entry[e] = data_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            stored        <= 3'd0;
            reserved      <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(arrive);
            read_pointer  <= read_pointer + 2'(move);
            stored        <= stored + 3'(arrive) - 3'(move);
            reserved      <= reserved + 3'(issue) - 3'(move);
        end
    end

    // ------------------------------------------------------------------------
    // Raster port
    // ------------------------------------------------------------------------

    logic raster_clock;

    clock_gate u_raster_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (raster_clock)
    );

    always_ff @(posedge raster_clock) begin
        raster_data <= fifo_entry[read_pointer];
    end

    // The last word is taken once nothing is left to issue or return
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raster_valid <= 1'b0;
            done         <= 1'b0;
        end else begin
            raster_valid <= move | (raster_valid & ~raster_ready);
            done         <= raster_valid & raster_ready & ~issuing & (reserved == 3'd0);
        end
    end

    assign busy = issuing | (reserved != 3'd0) | raster_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk)
        !(start && busy));

    assert property (@(posedge clk)
        $countones(bank_data_valid) <= 1);

    assert property (@(posedge clk)
        !(arrive && stored == 3'(DEPTH)));

    assert property (@(posedge clk)
        reserved <= 3'(DEPTH) && stored <= reserved);
    // verilator lint_on SYNCASYNCNET

endmodule
