// ----------------------------------------------------------------------------
// tap_controller.sv
// IEEE 1149.1 TAP with memory BIST registers
// ----------------------------------------------------------------------------

module tap_controller (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,

    output logic        bist_start_request,
    input  logic        bist_start_ack,
    input  logic [15:0] bist_status
);

    // ------------------------------------------------------------------------
    // Instructions
    // ------------------------------------------------------------------------

    localparam logic [3:0]  IR_IDCODE      = 4'b0001;
    localparam logic [3:0]  IR_BIST_START  = 4'b1000;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
    localparam logic [31:0] IDCODE_VALUE   = 32'h0A51_0001;

    // ------------------------------------------------------------------------
    // TAP state machine
    // ------------------------------------------------------------------------

    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
        endcase
    end

    // test_rst_n acts as TRST, without a synchronizer, so that the first TCK
    // edge after its release already takes TMS.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= '0;
            instruction <= IR_IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IR_IDCODE;
                CAPTURE_IR:       ir_shift <= IR_CAPTURE;
                SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    // Every other code selects BYPASS
    logic select_idcode;
    logic select_start;
    logic select_status;

    assign select_idcode = (instruction == IR_IDCODE);
    assign select_start  = (instruction == IR_BIST_START);
    assign select_status = (instruction == IR_BIST_STATUS);

    // ------------------------------------------------------------------------
    // BIST status synchronizers
    // ------------------------------------------------------------------------

    // Each bit is synchronized on its own, and the bits of one change reach
    // their first stages up to the 8.5 ns crossing bound apart, so one TCK
    // edge can take some bits of a change and not the others. Such a mixed
    // sample reaches status_seen for one TCK cycle only, since the next edge
    // takes every bit of the change. The word that Capture-DR loads,
    // status_word, therefore takes status_seen only when it equals the
    // sample of the cycle before: a capture reads the word before a change
    // or the word after it, never a mix. The status changes only when a run
    // is taken or ends, a start is refused or the core is reset, and these
    // are far more than two TCK cycles apart. Bits 15:14 are zero by
    // definition and are not carried.
    logic [13:0] status_seen;
    logic [13:0] status_last;
    logic [13:0] status_word;

    for (genvar i = 0; i < 14; i++) begin : g_status_sync
        sync_2ff u_sync (
            .clk   (tck),
            .rst_n (trst_n),
            .d     (bist_status[i]),
            .q     (status_seen[i])
        );
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_last <= '0;
            status_word <= '0;
        end else begin
            status_last <= status_seen;
            if (status_seen == status_last) begin
                status_word <= status_seen;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // One shift register serves all four data registers, each shifting in
    // at its own length. BYPASS and BIST_START use bit 0 alone.
    logic [31:0] dr_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE_VALUE;
            end else if (select_status) begin
                dr_shift <= {18'd0, status_word};
            end else begin
                dr_shift <= '0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= {tdi, dr_shift[31:1]};
            end else if (select_status) begin
                dr_shift[15:0] <= {tdi, dr_shift[15:1]};
            end else begin
                dr_shift[0] <= tdi;
            end
        end
    end

    // ------------------------------------------------------------------------
    // TDO
    // ------------------------------------------------------------------------

    logic shift_ir;
    logic shift_any;

    assign shift_ir  = (state == SHIFT_IR);
    assign shift_any = shift_ir | (state == SHIFT_DR);

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= shift_any;
            if (shift_any) begin
                tdo <= shift_ir ? ir_shift[0] : dr_shift[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // BIST start handshake
    // ------------------------------------------------------------------------

    // A start taken while the previous handshake is still returning to zero
    // waits in start_pending, so every Update-DR with a 1 reaches the core.
    logic start_ack_seen;
    logic start_update;
    logic start_pending;
    logic start_raise;

    sync_2ff u_start_ack_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_start_ack),
        .q     (start_ack_seen)
    );

    assign start_update = (state == UPDATE_DR) & select_start & dr_shift[0];
    assign start_raise  = start_pending & ~bist_start_request & ~start_ack_seen;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_pending      <= 1'b0;
            bist_start_request <= 1'b0;
        end else begin
            start_pending <= start_update | (start_pending & ~start_raise);

            if (start_raise) begin
                bist_start_request <= 1'b1;
            end else if (start_ack_seen) begin
                bist_start_request <= 1'b0;
            end
        end
    end

endmodule
