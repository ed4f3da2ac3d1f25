// ----------------------------------------------------------------------------
// template_reset_tb.sv
// Template SRAM inputs under an asynchronous core reset
// ----------------------------------------------------------------------------

// Plusargs:
//   +window=N    core cycles after the post swept by the reset (default 12)
//   +offsets=N   reset offsets across the core clock period (default 20)

`timescale 1ns / 1ps

module template_reset_tb;

    localparam real CORE_HALF    = 4.2553;
    localparam real CORE_PERIOD  = 2.0 * CORE_HALF;
    localparam real AHB_HALF     = 8.33335;
    localparam real CORE_DRIVE   = 1.0;
    localparam real SETTLE_NS    = 1.0;
    localparam real TIME_OUT_NS  = 5.0e6;
    localparam int  RESET_CYCLES = 3;
    localparam int  SEGMENTS     = 4;
    localparam int  BEATS_FIRST  = 16;
    localparam int  SHOWN        = 8;

    localparam logic [11:0] REG_CHAN_EN   = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_TMPL_ADDR = 12'h030;
    localparam logic [11:0] REG_TMPL_LO   = 12'h034;
    localparam logic [11:0] REG_TMPL_HI   = 12'h038;

    localparam logic [31:0] CORE_READY    = 32'h01;
    localparam logic [31:0] CONFIG_BUSY   = 32'h02;
    localparam logic [31:0] TEMPLATE_BUSY = 32'h08;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

    logic core_clk    = 1'b0;
    logic ahb_hclk    = 1'b0;
    logic core_rst_n  = 1'b0;
    logic ahb_hresetn = 1'b0;

    logic        desc_valid   = 1'b0;
    logic [63:0] desc_data    = 64'd0;
    logic        sample_valid = 1'b0;
    logic [31:0] sample_data  = 32'd0;
    logic        ahb_hsel     = 1'b0;
    logic [11:0] ahb_haddr    = 12'd0;
    logic [1:0]  ahb_htrans   = 2'd0;
    logic        ahb_hwrite   = 1'b0;
    logic [31:0] ahb_hwdata   = 32'd0;

    wire        desc_ready;
    wire        fetch_valid;
    wire [31:0] fetch_data;
    wire        sample_ready;
    wire        raster_valid;
    wire [63:0] raster_data;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        tap_tdo;
    wire        tap_tdo_en;
    wire [7:0]  scan_out;

    initial forever #(CORE_HALF) core_clk = ~core_clk;
    initial begin
        #3.1;
        forever #(AHB_HALF) ahb_hclk = ~ahb_hclk;
    end

    // TAP held in reset
    wrangel_ras dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .test_rst_n    (1'b0),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .fetch_valid   (fetch_valid),
        .fetch_ready   (1'b1),
        .fetch_data    (fetch_data),
        .sample_valid  (sample_valid),
        .sample_ready  (sample_ready),
        .sample_data   (sample_data),
        .raster_valid  (raster_valid),
        .raster_ready  (1'b1),
        .raster_data   (raster_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .tap_tck       (1'b0),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    template_pin_monitor #(.SETTLE_NS(SETTLE_NS)) u_monitor (
        .clk  (dut.u_tmpl_ram.u_macro.A_CLK),
        .men  (dut.u_tmpl_ram.u_macro.A_MEN),
        .wen  (dut.u_tmpl_ram.u_macro.A_WEN),
        .ren  (dut.u_tmpl_ram.u_macro.A_REN),
        .addr (dut.u_tmpl_ram.u_macro.A_ADDR),
        .din  (dut.u_tmpl_ram.u_macro.A_DIN)
    );

    // ------------------------------------------------------------------------
    // Template SRAM contents
    // ------------------------------------------------------------------------

    logic [63:0] expected [256];

    function automatic logic [63:0] macro_word(input int address);
        return dut.u_tmpl_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    // Distinct word per address
    function automatic logic [63:0] load_word(input int address);
        logic [7:0] a;
        a = 8'(address);
        return {a, ~a, 8'h5A, a ^ 8'h3C, ~a, a, 8'hC3, a ^ 8'h96};
    endfunction

    function automatic logic [63:0] posted_word(input int run);
        logic [31:0] hash;
        hash = 32'(run + 1) * 32'h9E37_79B9;
        return {hash, ~hash ^ 32'h0F0F_0F0F};
    endfunction

    // Words other than skip against expected
    // A wrong word is counted once and from then on expected as it reads.
    function automatic int compare_contents(input int skip, input string when);
        int wrong;
        wrong = 0;
        for (int a = 0; a < 256; a++) begin
            if (a != skip && macro_word(a) !== expected[a]) begin
                wrong++;
                if (wrong <= 2)
                    $display("TEMPLATE RESET FAIL contents: word %0d reads %h, expected %h; %s",
                             a, macro_word(a), expected[a], when);
                expected[a] = macro_word(a);
            end
        end
        return wrong;
    endfunction

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    string ahb_error = "";

    // One transfer, alone on the bus
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error);
        int waits;
        @(posedge ahb_hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        @(posedge ahb_hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        waits      = 0;
        forever begin
            #(2.0 * AHB_HALF - 2.0);
            rdata = ahb_hrdata;
            error = ahb_hresp;
            if (ahb_hreadyout === 1'b1 || waits > 8) break;
            waits++;
            @(posedge ahb_hclk);
            #1;
        end
        if (ahb_hreadyout !== 1'b1 && ahb_error == "")
            ahb_error = $sformatf("AHB transfer to %h never ended", address);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        ahb_transfer(1'b1, address, wdata, rdata, error);
        if (error !== 1'b0 && ahb_error == "")
            ahb_error = $sformatf("AHB write of %h to %h ended with ERROR", wdata, address);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
        logic [31:0] rdata;
        logic        error;
        int          reads;
        reads = 0;
        do begin
            ahb_transfer(1'b0, REG_STATUS, 32'd0, rdata, error);
            reads++;
        end while ((rdata & mask) !== value && reads < limit);
        if ((rdata & mask) !== value && ahb_error == "")
            ahb_error = $sformatf("STATUS %h, waited for %h under mask %h", rdata, value, mask);
    endtask

    task automatic post_template(input int address, input logic [63:0] word);
        ahb_write(REG_TMPL_ADDR, 32'(address));
        ahb_write(REG_TMPL_LO, word[31:0]);
        ahb_write(REG_TMPL_HI, word[63:32]);
    endtask

    // ------------------------------------------------------------------------
    // Memory controller
    // ------------------------------------------------------------------------

    // Channel 0 only, segments of decim 0 into quarter plane 0 with templates
    // 0 to 3, so that posts to templates 4 to 7 are written while they render
    int          desc_left   = 0;
    int          beats_owed  = 0;
    int          beats_taken = 0;
    int          segment     = 0;
    logic [47:0] stamp       = 48'd1000;
    bit          desc_ready_seen;
    bit          fetch_valid_seen;
    bit          sample_ready_seen;
    logic [8:0]  fetch_beats_seen;

    function automatic logic [63:0] descriptor(input int index);
        return {1'b0, 5'(index), 3'(index % 4), 2'd0, 1'b1, 2'd0, 2'd0, stamp};
    endfunction

    function automatic void controller_reset();
        desc_left         = 0;
        beats_owed        = 0;
        desc_valid        = 1'b0;
        sample_valid      = 1'b0;
        desc_ready_seen   = 1'b0;
        fetch_valid_seen  = 1'b0;
        sample_ready_seen = 1'b0;
    endfunction

    // Handshakes at each edge
    initial forever begin
        @(posedge core_clk);
        if (core_rst_n === 1'b1) begin
            if (desc_valid && desc_ready_seen) begin
                desc_valid = 1'b0;
                desc_left--;
                segment++;
                stamp += 48'd64;
            end
            if (fetch_valid_seen) beats_owed += int'(fetch_beats_seen);
            if (sample_valid && sample_ready_seen) begin
                sample_valid = 1'b0;
                beats_owed--;
                beats_taken++;
            end
        end
        #(CORE_DRIVE);
        if (core_rst_n !== 1'b1) begin
            controller_reset();
        end else begin
            desc_ready_seen   = desc_ready;
            fetch_valid_seen  = fetch_valid;
            fetch_beats_seen  = fetch_data[17:9];
            sample_ready_seen = sample_ready;
            if (!desc_valid && desc_left > 0) begin
                desc_valid = 1'b1;
                desc_data  = descriptor(segment);
            end
            if (!sample_valid && beats_owed > 0) begin
                sample_valid = 1'b1;
                sample_data  = $urandom();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int          window  = 12;
    int          offsets = 20;
    int          runs    = 0;
    int          written = 0;
    int          kept    = 0;
    int          wrong   = 0;
    int          hits    = 0;
    int          faulty  = 0;
    int          address;
    int          faults_before;
    int          delay;
    int          hit_at [];
    int          fault_at [];
    int          write_cycle_at [];
    logic [63:0] word;
    realtime     post_edge;
    real         offset;
    bit          in_write;
    string       run_text;

    function automatic real offset_of(input int step);
        return (real'(step) + 0.5) * CORE_PERIOD / real'(offsets);
    endfunction

    task automatic finish(input string verdict);
        $display("%s", verdict);
        $finish;
        #1;
    endtask

    task automatic core_reset_release();
        @(posedge core_clk);
        #(CORE_PERIOD * 0.23);
        core_rst_n = 1'b1;
    endtask

    initial begin
        #(TIME_OUT_NS);
        finish($sformatf("TEMPLATE RESET FAIL time-out at %0.0f ns after %0d runs", $realtime, runs));
    end

    initial begin
        void'($value$plusargs("window=%d", window));
        void'($value$plusargs("offsets=%d", offsets));
        if (window < 1 || offsets < 1) finish("TEMPLATE RESET FAIL bad plusargs");
        hit_at         = new[offsets];
        fault_at       = new[offsets];
        write_cycle_at = new[window + 2];
        foreach (hit_at[k]) begin
            hit_at[k]   = 0;
            fault_at[k] = 0;
        end
        foreach (write_cycle_at[k]) write_cycle_at[k] = 0;

        // Bring-up, channel 0 and the whole template SRAM loaded
        repeat (8) @(posedge core_clk);
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b1;
        core_reset_release();
        u_monitor.armed = 1'b1;
        wait_status(CORE_READY | CONFIG_BUSY, CORE_READY, 400);
        ahb_write(REG_CHAN_EN, 32'h1);
        wait_status(CONFIG_BUSY, 32'd0, 100);
        for (int a = 0; a < 256; a++) begin
            expected[a] = load_word(a);
            post_template(a, expected[a]);
            wait_status(TEMPLATE_BUSY, 32'd0, 100);
        end
        repeat (4) @(posedge core_clk);
        if (ahb_error != "") finish($sformatf("TEMPLATE RESET FAIL loading: %s", ahb_error));
        if (compare_contents(-1, "after the load") != 0)
            finish("TEMPLATE RESET FAIL the load through AHB did not reach the template SRAM");
        if (u_monitor.faults() != 0)
            finish("TEMPLATE RESET FAIL pins moved between edges before any reset");

        // One run per reset time
        for (int cycle = 0; cycle < window; cycle++) begin
            for (int step = 0; step < offsets; step++) begin
                offset   = offset_of(step);
                address  = 128 + (runs * 37) % 128;
                word     = posted_word(runs);
                if (word === expected[address]) word = ~word;
                run_text = $sformatf("run %0d: reset %0d cycles and %0.3f ns after the post, word %0d",
                                     runs, cycle, offset, address);

                wait_status(CORE_READY | CONFIG_BUSY | TEMPLATE_BUSY, CORE_READY, 400);
                desc_left   = SEGMENTS;
                beats_taken = 0;
                wait (beats_taken >= BEATS_FIRST);
                wrong += compare_contents(-1, run_text);

                // The first core edge after the HCLK edge that ends the
                // TMPL_DATA_HI data phase starts the count
                faults_before = u_monitor.faults();
                u_monitor.last_write = 0.0;
                post_template(address, word);
                @(posedge ahb_hclk);
                post_edge = $realtime;
                @(posedge core_clk);
                #(real'(cycle) * CORE_PERIOD + offset);
                in_write   = (dut.u_tmpl_ram.u_macro.A_WEN === 1'b1);
                core_rst_n = 1'b0;
                if (in_write) begin
                    hits++;
                    hit_at[step]++;
                end
                repeat (RESET_CYCLES) @(posedge core_clk);
                if (u_monitor.last_write > 0.0) begin
                    delay = int'($floor((u_monitor.last_write - post_edge) / CORE_PERIOD));
                    if (delay > window + 1) delay = window + 1;
                    if (delay >= 0) write_cycle_at[delay]++;
                end
                if (ahb_error != "") finish($sformatf("TEMPLATE RESET FAIL %s: %s", run_text, ahb_error));

                wrong += compare_contents(address, run_text);
                if (macro_word(address) === word) begin
                    written++;
                end else if (macro_word(address) === expected[address]) begin
                    kept++;
                end else begin
                    wrong++;
                    $display("TEMPLATE RESET FAIL contents: word %0d reads %h, neither old %h nor posted %h; %s",
                             address, macro_word(address), expected[address], word, run_text);
                end
                expected[address] = macro_word(address);

                if (u_monitor.faults() != faults_before) begin
                    faulty++;
                    fault_at[step]++;
                    if (faulty <= SHOWN) $display("TEMPLATE RESET pin fault in %s", run_text);
                end
                runs++;
                core_reset_release();
            end
        end

        // Summary by offset
        $display("TEMPLATE RESET sweep: offset ns, runs with the reset inside a write cycle, runs with a pin fault");
        for (int step = 0; step < offsets; step++)
            $display("TEMPLATE RESET offset %6.3f %4d %4d", offset_of(step), hit_at[step], fault_at[step]);
        for (int k = 0; k < window + 2; k++)
            if (write_cycle_at[k] > 0)
                $display("TEMPLATE RESET writes %0d to %0d core periods after the post: %0d", k, k + 1, write_cycle_at[k]);
        $display("TEMPLATE RESET NOTE: A_MEN, A_REN or A_ADDR moved between edges in %0d cycles with A_WEN low (a read at most)",
                 u_monitor.read_moves);
        u_monitor.report();

        if (faulty != 0 || u_monitor.faults() != 0)
            finish($sformatf("TEMPLATE RESET FAIL pins: %0d of %0d runs moved a template write input between edges (%0d A_WEN, %0d A_MEN, A_ADDR or A_DIN in a write cycle)",
                             faulty, runs, u_monitor.wen_moves, u_monitor.write_moves));
        if (wrong != 0)
            finish($sformatf("TEMPLATE RESET FAIL contents: %0d wrong words over %0d runs", wrong, runs));
        // The sweep must reach the write at half the offsets at least, and
        // must see posts both written and cut
        if (2 * hits < offsets || written == 0 || kept == 0)
            finish($sformatf("TEMPLATE RESET FAIL sweep: %0d runs with the reset inside a write cycle at %0d offsets, %0d posts written, %0d not; the window misses the write",
                             hits, offsets, written, kept));
        finish($sformatf("TEMPLATE RESET PASS: %0d runs, %0d with the reset inside a write cycle, no write input moved between edges, %0d posts written and %0d not, every other word kept",
                         runs, hits, written, kept));
    end

endmodule

// ----------------------------------------------------------------------------
// Template macro pins between clock edges
// ----------------------------------------------------------------------------

// A change within SETTLE_NS of a rising edge belongs to that edge, since the
// models have no delays. write_cycle is A_WEN as the cycle settled.
module template_pin_monitor #(
    parameter real SETTLE_NS = 1.0
) (
    input logic        clk,
    input logic        men,
    input logic        wen,
    input logic        ren,
    input logic [7:0]  addr,
    input logic [63:0] din
);

    bit      armed       = 1'b0;
    bit      write_cycle = 1'b0;
    realtime rise        = 0.0;
    realtime last_write  = 0.0;
    int      wen_moves   = 0;
    int      write_moves = 0;
    int      read_moves  = 0;
    int      shown       = 0;

    function automatic int faults();
        return wen_moves + write_moves;
    endfunction

    function automatic bit between_edges();
        return armed && ($realtime - rise) > SETTLE_NS;
    endfunction

    function automatic void show(input string pin);
        shown++;
        if (shown <= 4)
            $display("TEMPLATE RESET FAIL pin %s changed %0.3f ns after the rising edge at %0.3f ns, A_WEN %b at the cycle start",
                     pin, $realtime - rise, rise, write_cycle);
    endfunction

    function automatic void report();
        $display("TEMPLATE RESET monitor: %0d A_WEN changes between edges, %0d changes of A_MEN, A_ADDR or A_DIN in write cycles",
                 wen_moves, write_moves);
    endfunction

    always @(posedge clk) begin
        rise = $realtime;
        if (men === 1'b1 && wen === 1'b1) last_write = $realtime;
        #(SETTLE_NS);
        write_cycle = (wen === 1'b1);
    end

    always @(wen) begin
        if (between_edges()) begin
            wen_moves++;
            show("A_WEN");
        end
    end

    always @(men) begin
        if (between_edges()) begin
            if (write_cycle) begin
                write_moves++;
                show("A_MEN");
            end else begin
                read_moves++;
            end
        end
    end

    always @(addr) begin
        if (between_edges()) begin
            if (write_cycle) begin
                write_moves++;
                show("A_ADDR");
            end else begin
                read_moves++;
            end
        end
    end

    always @(din) begin
        if (between_edges() && write_cycle) begin
            write_moves++;
            show("A_DIN");
        end
    end

    always @(ren) begin
        if (between_edges() && !write_cycle) read_moves++;
    end

endmodule
