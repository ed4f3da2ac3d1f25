// ----------------------------------------------------------------------------
// bank_port.sv
// Read-modify-write, clear and readout at one bank SRAM
// ----------------------------------------------------------------------------

module bank_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        drain_valid,
    input  logic [8:0]  drain_word,
    input  logic [15:0] drain_increment,
    input  logic [3:0]  drain_flag,

    input  logic        readout_valid,
    input  logic [8:0]  readout_word,
    output logic        readout_data_valid,
    output logic [63:0] readout_data,

    output logic        clear_done,

    output logic        sram_men,
    output logic        sram_wen,
    output logic        sram_ren,
    output logic [8:0]  sram_addr,
    output logic [63:0] sram_din,
    output logic [63:0] sram_bm,
    input  logic [63:0] sram_dout,

    input  logic        bist_start,
    input  logic        bist_compare,
    input  logic        bist_expect_ones,
    output logic        bist_fail,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    // Requests arrive at least two cycles apart, so the register holds each
    // one through its read cycle and its write cycle.
    logic        request;
    logic        request_clock;
    logic [8:0]  word_q;
    logic [15:0] increment_q;
    logic [3:0]  flag_q;
    logic        readout_q;

    assign request = drain_valid | readout_valid;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_q      <= 9'd0;
            increment_q <= 16'd0;
            flag_q      <= 4'd0;
            readout_q   <= 1'b0;
        end else begin
            word_q      <= drain_valid ? drain_word : readout_word;
            increment_q <= {16{drain_valid}} & drain_increment;
            flag_q      <= {4{drain_valid}} & drain_flag;
            readout_q   <= ~drain_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and clear
    // ------------------------------------------------------------------------

    logic       read_cycle;
    logic       write_cycle;
    logic [8:0] clear_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cycle         <= 1'b0;
            write_cycle        <= 1'b0;
            readout_data_valid <= 1'b0;
        end else begin
            read_cycle         <= request;
            write_cycle        <= read_cycle;
            readout_data_valid <= write_cycle & readout_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address <= 9'd0;
            clear_done    <= 1'b0;
        end else if (!clear_done) begin
            clear_address <= clear_address + 9'd1;
            clear_done    <= &clear_address;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------------

    logic zero_write;

    assign zero_write = ~clear_done | readout_q;

    assign sram_men  = ~clear_done | read_cycle | write_cycle;
    assign sram_wen  = ~clear_done | write_cycle;
    assign sram_ren  = read_cycle;
    assign sram_addr = clear_done ? word_q : clear_address;

    // A_DOUT runs through this add into A_DIN of the same macro within one
    // cycle, so nothing but the saturating add and the zero select may sit
    // on it. The add is split at bit 4 so that the upper eleven bits only
    // wait for the carry of a 4-bit add.
    for (genvar k = 0; k < 4; k++) begin : g_bin
        logic [14:0] stored;
        logic [4:0]  low_sum;
        logic [10:0] high_step;
        logic        high_ones;
        logic        overflow;
        logic [14:0] count;
        logic        flag;
        logic        changed;

        assign stored    = sram_dout[16*k +: 15];
        assign low_sum   = {1'b0, stored[3:0]} + {1'b0, increment_q[4*k +: 4]};
        assign high_step = stored[14:4] + 11'd1;
        assign high_ones = &stored[14:4];
        assign overflow  = low_sum[4] & high_ones;

        assign count[3:0]  = low_sum[3:0] | {4{overflow}};
        assign count[14:4] = low_sum[4] ? (high_step | {11{high_ones}}) : stored[14:4];
        assign flag        = sram_dout[16*k + 15] | flag_q[k];
        assign changed     = zero_write | (|increment_q[4*k +: 4]);

        assign sram_din[16*k +: 16] = {16{~zero_write}} & {flag, count};
        assign sram_bm[16*k +: 16]  = {16{changed}};
    end

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    // Readout data and BIST compare both take A_DOUT from one register
    // placed beside the macro.
    logic        capture;
    logic        capture_clock;
    logic [63:0] dout_q;
    logic        compare_q;
    logic        expect_ones_q;

    assign capture = bist_compare | (write_cycle & readout_q);

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        dout_q <= sram_dout;
    end

    assign readout_data = dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q     <= 1'b0;
            expect_ones_q <= 1'b0;
        end else begin
            compare_q     <= bist_compare;
            expect_ones_q <= bist_expect_ones;
        end
    end

    bist_collar u_collar (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (bist_start),
        .compare     (compare_q),
        .expect_ones (expect_ones_q),
        .dout        (dout_q),
        .fail        (bist_fail)
    );

    assign idle = ~read_cycle & ~write_cycle & ~readout_data_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk)
        !(drain_valid && readout_valid));

    assert property (@(posedge clk)
        !(request && (read_cycle || !clear_done)));

    assert property (@(posedge clk)
        !(readout_valid && (read_cycle || write_cycle) && !readout_q));

    assert property (@(posedge clk)
        !(drain_valid && (((read_cycle || write_cycle) && readout_q) || readout_data_valid)));
    // verilator lint_on SYNCASYNCNET

endmodule
