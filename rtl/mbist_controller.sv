// ----------------------------------------------------------------------------
// mbist_controller.sv
// March C- over all ten SRAMs
// ----------------------------------------------------------------------------

module mbist_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_idle,

    input  logic        bist_start_request,
    output logic        bist_start_ack,
    output logic [15:0] bist_status,

    output logic        bist_busy,
    output logic        bist_clear,

    output logic        collar_start,
    output logic        collar_compare,
    output logic        collar_expect_ones,
    output logic        tmpl_compare,
    input  logic [9:0]  collar_fail,

    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic [63:0] bist_din,
    output logic [63:0] bist_bm,
    output logic        tmpl_bist_men
);

    localparam logic [1:0] StateIdle   = 2'd0;
    localparam logic [1:0] StateArm    = 2'd1;
    localparam logic [1:0] StateRun    = 2'd2;
    localparam logic [1:0] StateFinish = 2'd3;

    // Arm window covers the port ready flops and the flopped idle
    localparam logic [2:0] ArmLast    = 3'd3;
    // Finish window lets the last compare reach every collar flag
    localparam logic [2:0] FinishLast = 3'd5;

    logic [1:0] state;
    logic [2:0] wait_count;

    // ------------------------------------------------------------------------
    // Start request crossing
    // ------------------------------------------------------------------------

    logic       request;
    logic [1:0] sync_filled;
    logic       request_armed;
    logic       request_new;
    logic       start_kept;
    logic       start_seen;
    logic       decide;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start_request),
        .q     (request)
    );

    // The synchronizer reads low for two cycles after reset whatever the
    // request is, so a low only arms the receiver once those cycles are past.
    // A request already high at reset is then acknowledged without a run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_filled    <= 2'b00;
            request_armed  <= 1'b0;
            bist_start_ack <= 1'b0;
        end else begin
            sync_filled    <= {sync_filled[0], 1'b1};
            request_armed  <= request_armed | (sync_filled[1] & ~request);
            bist_start_ack <= request & (bist_start_ack | (sync_filled[1] & ~request_armed) | decide);
        end
    end

    // A start is kept from the cycle its request is synchronized until it is
    // decided, whatever the request does after: a TAP reset during a run, or
    // during an arm or finish window, returns the request low, and the start
    // is still decided when the controller is next idle. The acknowledge is
    // given at the decision only while the request is still high.
    assign request_new = request & request_armed & ~bist_start_ack;
    assign start_seen  = (state == StateIdle) & (request_new | start_kept);
    assign decide      = (state == StateArm) & (wait_count == ArmLast);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_kept <= 1'b0;
        end else begin
            start_kept <= (start_kept | request_new) & ~decide;
        end
    end

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    logic idle_flopped;
    logic idle_throughout;
    logic take;
    logic march_last;
    logic finish_last;

    // The west ports close on entry to the arm window. A transfer that slipped
    // in just before they closed shows as not idle within the window.
    assign take        = decide & idle_throughout & idle_flopped;
    assign finish_last = (state == StateFinish) & (wait_count == FinishLast);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_flopped <= 1'b0;
        end else begin
            idle_flopped <= core_idle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= StateIdle;
            wait_count      <= 3'd0;
            idle_throughout <= 1'b0;
            bist_busy       <= 1'b0;
            bist_en         <= 1'b0;
            bist_clear      <= 1'b0;
            collar_start    <= 1'b0;
        end else begin
            collar_start <= take;
            bist_clear   <= (state == StateFinish) & (wait_count == FinishLast - 3'd1);
            case (state)
                StateIdle: begin
                    wait_count      <= 3'd0;
                    idle_throughout <= idle_flopped;
                    if (start_seen) begin
                        state     <= StateArm;
                        bist_busy <= 1'b1;
                    end
                end
                StateArm: begin
                    wait_count      <= wait_count + 3'd1;
                    idle_throughout <= idle_throughout & idle_flopped;
                    if (decide) begin
                        wait_count <= 3'd0;
                        state      <= take ? StateRun : StateIdle;
                        bist_busy  <= take;
                        bist_en    <= take;
                    end
                end
                StateRun: begin
                    if (march_last) begin
                        state <= StateFinish;
                    end
                end
                default: begin
                    wait_count <= wait_count + 3'd1;
                    if (finish_last) begin
                        state     <= StateIdle;
                        bist_busy <= 1'b0;
                        bist_en   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // March sequencer
    // ------------------------------------------------------------------------

    // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down,
    // 5 r0 up. Writes store element[0] and reads expect its inverse.
    logic [2:0] element;
    logic [8:0] step;
    logic       second;
    logic       single;
    logic       write_op;
    logic       descending;
    logic [8:0] address;

    assign single     = (element == 3'd0) | (element == 3'd5);
    assign write_op   = (element == 3'd0) | second;
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign address    = descending ? ~step : step;
    assign march_last = (state == StateRun) & (element == 3'd5) & (&step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            step    <= 9'd0;
            second  <= 1'b0;
        end else if (state != StateRun) begin
            element <= 3'd0;
            step    <= 9'd0;
            second  <= 1'b0;
        end else if (!single && !second) begin
            second  <= 1'b1;
        end else begin
            second  <= 1'b0;
            step    <= step + 9'd1;
            element <= element + 3'(&step);
        end
    end

    // ------------------------------------------------------------------------
    // BIST bus and collar compare
    // ------------------------------------------------------------------------

    logic operate;
    logic data_bit;
    logic expect_bit;

    assign operate = (state == StateRun);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men           <= 1'b0;
            bist_wen           <= 1'b0;
            bist_ren           <= 1'b0;
            bist_addr          <= 9'd0;
            data_bit           <= 1'b0;
            expect_bit         <= 1'b0;
            tmpl_bist_men      <= 1'b0;
            collar_compare     <= 1'b0;
            collar_expect_ones <= 1'b0;
            tmpl_compare       <= 1'b0;
        end else begin
            bist_men           <= operate;
            bist_wen           <= operate & write_op;
            bist_ren           <= operate & ~write_op;
            bist_addr          <= address;
            data_bit           <= element[0];
            expect_bit         <= ~element[0];
            tmpl_bist_men      <= operate & ~address[8];
            collar_compare     <= bist_ren;
            collar_expect_ones <= expect_bit;
            tmpl_compare       <= bist_ren & tmpl_bist_men;
        end
    end

    assign bist_din = {64{data_bit}};
    assign bist_bm  = {64{1'b1}};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Every bit changes only when a run starts or ends or a start is refused,
    // and then holds for thousands of TCK cycles. That is what lets the TAP
    // take the word through a plain two-flop synchronizer on each bit.
    logic       status_busy;
    logic       status_done;
    logic       status_refused;
    logic       status_fail;
    logic [9:0] status_fail_ram;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy     <= 1'b0;
            status_done     <= 1'b0;
            status_refused  <= 1'b0;
            status_fail     <= 1'b0;
            status_fail_ram <= 10'd0;
        end else if (take) begin
            status_busy     <= 1'b1;
            status_done     <= 1'b0;
            status_refused  <= 1'b0;
            status_fail     <= 1'b0;
            status_fail_ram <= 10'd0;
        end else if (decide) begin
            status_refused  <= 1'b1;
        end else if (finish_last) begin
            status_busy     <= 1'b0;
            status_done     <= 1'b1;
            status_fail     <= |collar_fail;
            status_fail_ram <= collar_fail;
        end
    end

    assign bist_status = {2'b00, status_fail_ram, status_fail, status_refused, status_done, status_busy};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk) !bist_men || bist_en);
    assert property (@(posedge clk) !bist_clear || bist_busy);
    // verilator lint_on SYNCASYNCNET

endmodule
