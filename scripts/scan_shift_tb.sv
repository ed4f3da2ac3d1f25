// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pattern through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS   = 8;
    localparam int  LONGEST  = 16384;
    localparam real TCK_HALF = 25.0;

    logic        tap_tck = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    wrangel_ras dut (
        .core_clk      (1'b0),
        .core_rst_n    (1'b1),
        .ahb_hclk      (1'b0),
        .ahb_hresetn   (1'b1),
        .test_rst_n    (1'b0),
        .desc_valid    (1'b0),
        .desc_ready    (),
        .desc_data     (64'd0),
        .fetch_valid   (),
        .fetch_ready   (1'b0),
        .fetch_data    (),
        .sample_valid  (1'b0),
        .sample_ready  (),
        .sample_data   (32'd0),
        .raster_valid  (),
        .raster_ready  (1'b0),
        .raster_data   (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .tap_tck       (tap_tck),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (),
        .tap_tdo_en    (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    integer          length      [0:CHAINS-1];
    integer          errors      [0:CHAINS-1];
    integer          unknown     [0:CHAINS-1];
    integer          first_error [0:CHAINS-1];
    reg [15:0]       state       [0:CHAINS-1];
    reg [LONGEST-1:0] sent       [0:CHAINS-1];
    integer          longest;
    integer          given;
    integer          cycles;
    integer          passed;
    integer          failed;
    reg [7:0]        next_in;
    reg [7:0]        expected;
    reg [7:0]        compared;

    // Pattern bits from a 16-bit LFSR, a different seed for each chain
    function automatic [15:0] lfsr_step(input [15:0] value);
        lfsr_step = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN FAIL no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            longest = (length[chain] > longest) ? length[chain] : longest;
            state[chain] = 16'hace1 + 16'(chain * 977);
            errors[chain] = 0;
            unknown[chain] = 0;
            first_error[chain] = -1;
        end

        // Twice the longest chain: the first half loads, the second half
        // must come out unchanged and in order
        cycles = 2 * longest + 16;
        if (cycles > LONGEST) begin
            $display("SCAN FAIL chains longer than the bench holds");
            $finish;
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = lfsr_step(state[chain]);
                next_in[chain] = state[chain][0];
                sent[chain][cycle] = state[chain][0];
            end
            scan_in = next_in;
            #(TCK_HALF);
            for (int chain = 0; chain < CHAINS; chain++) begin
                compared[chain] = cycle >= length[chain];
                expected[chain] = compared[chain] ? sent[chain][cycle - length[chain]] : 1'b0;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (compared[chain] && scan_out[chain] !== expected[chain]) begin
                    errors[chain] = errors[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                        unknown[chain] = unknown[chain] + 1;
                    if (first_error[chain] < 0)
                        first_error[chain] = cycle;
                end
            end
            tap_tck = 1'b1;
            #(TCK_HALF);
            tap_tck = 1'b0;
        end

        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("SCAN chain %0d: %0d flops, pattern returned in order", chain, length[chain]);
                passed++;
            end else begin
                $display("SCAN FAIL chain %0d: %0d flops expected, %0d wrong bits (%0d unknown) from cycle %0d",
                         chain, length[chain], errors[chain], unknown[chain], first_error[chain]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
