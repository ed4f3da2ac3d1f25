// ----------------------------------------------------------------------------
// tap_status_tb.sv
// BIST status word through the TAP across skewed changes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tap_status_tb;

    localparam real TCK_HALF    = 25.0;
    localparam real TCK_PERIOD  = 2.0 * TCK_HALF;
    localparam real CROSSING_NS = 8.5;
    localparam real LATENCY_NS  = 4.0 * TCK_PERIOD;
    localparam int  OFFSETS     = 20;
    localparam int  LAGS        = 7;
    localparam int  PATTERNS    = 4;
    localparam int  PAD         = 5;
    localparam int  SCAN_EDGES  = 21;
    localparam int  SHOWN       = 8;

    localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE   = 32'h0A51_0001;
    localparam logic [13:0] WORD_BUSY      = 14'h0001;
    localparam logic [13:0] WORD_FAILED    = 14'h020A;

    // Per-bit delay patterns
    localparam int STRIDE [PATTERNS] = '{1, 13, 5, 3};
    localparam int SHIFT  [PATTERNS] = '{0, 0, 2, 7};

    // ------------------------------------------------------------------------
    // TAP ports
    // ------------------------------------------------------------------------

    logic tck    = 1'b0;
    logic trst_n = 1'b0;
    logic tms    = 1'b1;
    logic tdi    = 1'b0;

    // Bits 15:14 are driven high, since the TAP must read them zero
    // whatever the core drives
    logic [15:0] bist_status = {2'b11, WORD_BUSY};

    wire tdo;
    wire tdo_en;
    wire bist_start_request;

    initial forever #(TCK_HALF) tck = ~tck;

    tap_controller dut (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .tdo_en             (tdo_en),
        .bist_start_request (bist_start_request),
        .bist_start_ack     (1'b0),
        .bist_status        (bist_status)
    );

    // ------------------------------------------------------------------------
    // TAP steps
    // ------------------------------------------------------------------------

    // One step, ending on a rising edge
    task automatic tap_step(input logic step_tms, input logic step_tdi, output logic step_tdo);
        @(negedge tck);
        #1;
        tms = step_tms;
        tdi = step_tdi;
        #(TCK_HALF - 6.0);
        step_tdo = tdo;
        @(posedge tck);
    endtask

    task automatic tap_idle(input int count);
        logic bit_out;
        repeat (count) tap_step(1'b0, 1'b0, bit_out);
    endtask

    // Run-Test/Idle to Run-Test/Idle
    task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (int k = 0; k < 4; k++) begin
            tap_step(k == 3, code[k], bit_out);
            captured[k] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
    endtask

    // Data scan and its capture time
    task automatic tap_dr(input int length, output logic [31:0] data_out, output realtime capture_time);
        logic bit_out;
        data_out = '0;
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        capture_time = $realtime;
        for (int k = 0; k < length; k++) begin
            tap_step(k == length - 1, 1'b0, bit_out);
            data_out[k] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
    endtask

    // ------------------------------------------------------------------------
    // Skewed status change
    // ------------------------------------------------------------------------

    realtime last_arrival;

    function automatic real bit_delay(input int pattern, input int index);
        return CROSSING_NS * real'((index * STRIDE[pattern] + SHIFT[pattern]) % 14) / 13.0;
    endfunction

    // Bits arrive one by one
    task automatic apply_change(input logic [13:0] new_word, input realtime start, input int pattern);
        realtime arrival [14];
        bit      pending [14];
        int      next;
        for (int i = 0; i < 14; i++) begin
            arrival[i] = start + bit_delay(pattern, i);
            pending[i] = (bist_status[i] !== new_word[i]);
        end
        forever begin
            next = -1;
            for (int i = 0; i < 14; i++)
                if (pending[i] && (next < 0 || arrival[i] < arrival[next])) next = i;
            if (next < 0) break;
            if (arrival[next] > $realtime) #(arrival[next] - $realtime);
            bist_status[next] = new_word[next];
            pending[next]     = 1'b0;
            last_arrival      = $realtime;
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture checks
    // ------------------------------------------------------------------------

    int captures      = 0;
    int changes       = 0;
    int mixed         = 0;
    int late          = 0;
    int high_bits     = 0;
    int bound_checked = 0;

    function automatic string case_text(input logic [13:0] old_word, input logic [13:0] new_word,
                                        input int pattern, input int lag, input real offset);
        return $sformatf("change 0x%04h -> 0x%04h, pattern %0d, edge %0d before the capture, first bit %0.3f ns from it",
                         old_word, new_word, pattern, lag, offset);
    endfunction

    // Called after the scan, when every bit of the change has arrived, so
    // that a capture made before the last arrival is never held to the bound
    function automatic void judge(input logic [31:0] value, input realtime capture_time,
                                  input logic [13:0] old_word, input logic [13:0] new_word, input string text);
        logic [15:0] word;
        bit          bound;
        word  = value[15:0];
        bound = (capture_time - last_arrival) > LATENCY_NS;
        captures++;
        if (bound) bound_checked++;
        if (word[15:14] !== 2'b00) begin
            high_bits++;
            if (high_bits <= SHOWN)
                $display("TAP STATUS FAIL bits 15:14: capture at %0.1f ns reads 0x%04h; %s", capture_time, word, text);
        end
        if (word[13:0] !== old_word && word[13:0] !== new_word) begin
            mixed++;
            if (mixed <= SHOWN)
                $display("TAP STATUS FAIL mixed word: capture at %0.1f ns reads 0x%04h, neither 0x%04h nor 0x%04h; %s",
                         capture_time, word, old_word, new_word, text);
        end else if (bound && word[13:0] !== new_word) begin
            late++;
            if (late <= SHOWN)
                $display("TAP STATUS FAIL late word: capture %0.1f ns after the last bit reads 0x%04h, not 0x%04h; %s",
                         capture_time - last_arrival, word, new_word, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic [3:0]  ir_captured;
    logic [31:0] value;
    logic [13:0] old_word;
    logic [13:0] new_word;
    realtime     capture_time;
    realtime     straddled;
    real         offset;

    initial begin
        #(5.0e6);
        $display("TAP STATUS FAIL time-out at %0.0f ns", $realtime);
        $finish;
    end

    initial begin
        // Reset, IDCODE and instruction
        @(negedge tck);
        #1;
        trst_n = 1'b1;
        tap_idle(2);
        tap_dr(32, value, capture_time);
        if (value !== IDCODE_VALUE) begin
            $display("TAP STATUS FAIL IDCODE reads 0x%08h, expected 0x%08h", value, IDCODE_VALUE);
            $finish;
        end
        tap_ir(IR_BIST_STATUS, ir_captured);
        if (ir_captured !== 4'b0101) begin
            $display("TAP STATUS FAIL instruction register captured %b, expected 0101", ir_captured);
            $finish;
        end

        // Settled word first
        last_arrival = $realtime;
        tap_idle(PAD);
        tap_dr(16, value, capture_time);
        judge(value, capture_time, WORD_BUSY, WORD_BUSY, "start");

        // Pattern, lag and offset sweep
        // The 0.45 step fraction keeps every arrival at least 20 ps off a TCK
        // edge, so that no bit meets an edge in the same time step.
        old_word = WORD_BUSY;
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            for (int lag = 0; lag < LAGS; lag++) begin
                for (int step = 0; step < OFFSETS; step++) begin
                    for (int change = 0; change < 2; change++) begin
                        new_word  = (old_word == WORD_BUSY) ? WORD_FAILED : WORD_BUSY;
                        offset    = -CROSSING_NS + (real'(step) + 0.45) * (CROSSING_NS + 1.0) / real'(OFFSETS);
                        straddled = $realtime + real'(PAD + 3 - lag) * TCK_PERIOD;
                        changes++;
                        fork
                            apply_change(new_word, straddled + offset, pattern);
                        join_none
                        tap_idle(PAD);
                        tap_dr(16, value, capture_time);
                        judge(value, capture_time, old_word, new_word,
                              case_text(old_word, new_word, pattern, lag, offset));
                        tap_dr(16, value, capture_time);
                        judge(value, capture_time, old_word, new_word,
                              case_text(old_word, new_word, pattern, lag, offset));
                        old_word = new_word;
                    end
                end
            end
        end

        if (changes != 2 * PATTERNS * LAGS * OFFSETS || captures != 2 * changes + 1 || bound_checked < changes) begin
            $display("TAP STATUS FAIL sweep incomplete: %0d changes, %0d captures, %0d under the bound",
                     changes, captures, bound_checked);
        end else if (mixed == 0 && late == 0 && high_bits == 0) begin
            $display("TAP STATUS PASS: %0d captures over %0d skewed changes, each the old or the new word, the new one from %0.0f ns after the last bit (%0d captures), bits 15:14 zero",
                     captures, changes, LATENCY_NS, bound_checked);
        end else begin
            $display("TAP STATUS FAIL: %0d mixed, %0d late, %0d with bits 15:14 set, of %0d captures over %0d changes",
                     mixed, late, high_bits, captures, changes);
        end
        $finish;
    end

endmodule
