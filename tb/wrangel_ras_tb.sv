// ----------------------------------------------------------------------------
// wrangel_ras_tb.sv
// Self-checking testbench of the overlay rasterizer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrangel_ras_tb;

    import wrangel_ras_model_pkg::*;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    localparam real AHB_PERIOD = 16.6667;
    localparam real TCK_PERIOD = 50.0;
    localparam real CORE_DRIVE = 1.0;
    localparam real AHB_DRIVE  = 1.0;

    real  core_period = 8.5106;
    logic core_clk    = 1'b0;
    logic ahb_hclk    = 1'b0;
    logic tap_tck     = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5106;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(AHB_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
    end

    initial begin
        #11.7;
        forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
    end

    logic        core_rst_n   = 1'b1;
    logic        ahb_hresetn  = 1'b1;
    logic        test_rst_n   = 1'b1;
    logic        desc_valid   = 1'b0;
    logic        desc_ready;
    logic [63:0] desc_data    = '0;
    logic        fetch_valid;
    logic        fetch_ready  = 1'b0;
    logic [31:0] fetch_data;
    logic        sample_valid = 1'b0;
    logic        sample_ready;
    logic [31:0] sample_data  = '0;
    logic        raster_valid;
    logic        raster_ready = 1'b0;
    logic [63:0] raster_data;
    logic        ahb_hsel     = 1'b0;
    logic [11:0] ahb_haddr    = '0;
    logic [1:0]  ahb_htrans   = '0;
    logic        ahb_hwrite   = 1'b0;
    logic [2:0]  ahb_hsize    = 3'd2;
    logic [31:0] ahb_hwdata   = '0;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        tap_tms      = 1'b1;
    logic        tap_tdi      = 1'b0;
    logic        tap_tdo;
    logic        tap_tdo_en;
    logic        test_mode    = 1'b0;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = '0;
    logic [7:0]  scan_out;

    // HREADY is the slave's own HREADYOUT, except while another slave's data
    // phase holds the bus with wait states
    logic        other_wait   = 1'b0;

    assign ahb_hready = other_wait ? 1'b0 : ahb_hreadyout;

    // The resets fall just after time zero. A flop behind a gated clock sees
    // its asynchronous reset only on this edge, whatever it started with.
    initial begin
        #0.5;
        core_rst_n  = 1'b0;
        ahb_hresetn = 1'b0;
        test_rst_n  = 1'b0;
    end

    wrangel_ras dut (.*);

    // ========================================================================
    // Verdict and watchdog
    // ========================================================================

    longint cycle       = 0;
    bit     failed      = 1'b0;
    real    watchdog_ns = 1.0e6;

    function automatic void fail(string reason);
        if (!failed) $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", reason, $realtime, cycle);
        failed = 1'b1;
        $finish;
    endfunction

    initial begin
        forever begin
            #5000;
            if ($realtime > watchdog_ns)
                fail($sformatf("watchdog: run not finished after %0.0f ns (%s)", watchdog_ns, state_text()));
        end
    end

    function automatic bit chance(int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] REG_ID        = 12'h000;
    localparam logic [11:0] REG_CHAN_EN   = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_COMMAND   = 12'h00C;
    localparam logic [11:0] REG_SEG_COUNT = 12'h010;
    localparam logic [11:0] REG_TMPL_ADDR = 12'h030;
    localparam logic [11:0] REG_TMPL_LO   = 12'h034;
    localparam logic [11:0] REG_TMPL_HI   = 12'h038;

    localparam logic [31:0] ID_VALUE      = 32'h5752_0100;
    localparam logic [31:0] IDCODE_VALUE  = 32'h0A51_0001;

    localparam logic [31:0] CORE_READY         = 32'h01;
    localparam logic [31:0] CONFIG_BUSY        = 32'h02;
    localparam logic [31:0] COMMAND_BUSY       = 32'h04;
    localparam logic [31:0] TEMPLATE_BUSY      = 32'h08;
    localparam logic [31:0] COMMAND_CANCELLED  = 32'h10;
    localparam logic [31:0] TEMPLATE_CANCELLED = 32'h20;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_BUSY   = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    localparam logic [3:0] IR_IDCODE      = 4'b0001;
    localparam logic [3:0] IR_BIST_START  = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS      = 4'b1111;

    localparam logic [15:0] BIST_BUSY    = 16'h1;
    localparam logic [15:0] BIST_DONE    = 16'h2;
    localparam logic [15:0] BIST_REFUSED = 16'h4;

    function automatic logic [11:0] seg_count_reg(int plane);
        return REG_SEG_COUNT + 12'(4 * plane);
    endfunction

    // ========================================================================
    // Controller and scoreboard state
    // ========================================================================

    localparam int SAMPLES_RANGE   = 0;
    localparam int SAMPLES_SINE    = 1;
    localparam int SAMPLES_NOMERGE = 2;
    localparam int SAMPLES_STEPS   = 3;
    localparam int SAMPLES_PAIRS   = 4;

    typedef struct {
        int mode;
        int low;
        int high;
    } sample_spec_t;

    ras_model     model = new();
    sample_spec_t spec_of [logic [63:0]];
    sample_spec_t default_spec = '{SAMPLES_RANGE, 0, 255};

    // controller side
    descriptor_t  feed [$];
    int           credit [4]       = '{128, 128, 128, 128};
    segment       issued_q [$];
    segment       ctrl_q [$];
    bit           desc_presented   = 1'b0;
    bit           sample_presented = 1'b0;
    bit           presented_stray  = 1'b0;
    int           stray_left       = 0;
    int           tag_next         = 0;

    // back-pressure knobs
    int           desc_gap_pct     = 0;
    int           sample_gap_pct   = 0;
    int           fetch_ready_pct  = 100;
    int           raster_ready_pct = 100;
    bit           raster_hold      = 1'b0;
    longint       fetch_limit      = 64'h7FFF_FFFF_FFFF;

    // port state of the current cycle
    bit           cur_desc_valid   = 1'b0;
    bit           cur_desc_ready   = 1'b0;
    bit           cur_fetch_valid  = 1'b0;
    bit           cur_fetch_ready  = 1'b0;
    logic [31:0]  cur_fetch_data   = '0;
    bit           cur_sample_valid = 1'b0;
    bit           cur_sample_ready = 1'b0;
    bit           cur_raster_valid = 1'b0;
    bit           cur_raster_ready = 1'b0;
    logic [63:0]  cur_raster_data  = '0;
    bit           prev_fetch_held  = 1'b0;
    logic [31:0]  prev_fetch_data  = '0;
    bit           prev_raster_held = 1'b0;
    logic [63:0]  prev_raster_data = '0;

    // scoreboard
    bit           core_checks      = 1'b0;
    int           reset_seen       = 0;
    longint       core_release     = -1;
    bit           fetch_shown      = 1'b0;
    int           cmd_q [$];
    longint       command_cycle    = 0;
    int           maybe_command    = -1;
    int           doubt_word       = -1;
    int           doubt_landed     = 0;
    int           doubt_dropped    = 0;
    bit           ro_active        = 1'b0;
    int           ro_plane         = 0;
    bit           ro_command       = 1'b0;
    logic [63:0]  ro_words [$];
    int           ro_index         = 0;
    int           readout_log [$];
    longint       descs_accepted   = 0;
    longint       fetches_seen     = 0;
    longint       fetches_taken    = 0;
    longint       beats_accepted   = 0;
    longint       readouts_done    = 0;
    longint       ready_low_run    = 0;
    longint       ready_low_max    = 0;

    // rate window
    longint       rate_beats       = 0;
    longint       rate_first       = -1;
    longint       rate_last        = -1;
    real          rate_first_ns    = 0.0;
    real          rate_last_ns     = 0.0;
    bit           rate_checks      = 1'b1;

    // register shadow
    logic [3:0]   shadow_en        = '0;
    int unsigned  shadow_count [PLANES] = '{0, 0, 0, 0, 0};
    logic [7:0]   shadow_tmpl_addr = '0;
    logic [31:0]  shadow_tmpl_lo   = '0;
    logic [31:0]  shadow_tmpl_hi   = '0;
    bit           cfg_pending      = 1'b0;
    longint       commands_taken   = 0;

    // ========================================================================
    // Descriptors and samples
    // ========================================================================

    function automatic descriptor_t make_desc(int channel, longint timestamp, int decim, bit quarter,
                                              int plane, int template_id, bit last);
        descriptor_t d;
        d.timestamp   = 48'(timestamp);
        d.channel     = 2'(channel);
        d.decim       = 2'(decim);
        d.quarter     = quarter;
        d.plane       = 2'(plane);
        d.template_id = 3'(template_id);
        d.tag         = 5'(tag_next);
        d.last        = last;
        tag_next++;
        return d;
    endfunction

    function automatic void push(descriptor_t d);
        feed.push_back(d);
    endfunction

    function automatic void push_spec(descriptor_t d, int mode, int low, int high);
        sample_spec_t spec;
        spec.mode = mode;
        spec.low  = low;
        spec.high = high;
        spec_of[64'(d)] = spec;
        feed.push_back(d);
    endfunction

    function automatic void make_samples(segment seg);
        sample_spec_t spec;
        int           count;
        int           value;
        int           column;
        int           position;
        real          angle;
        count = samples_of(seg.desc.decim);
        spec  = spec_of.exists(64'(seg.desc)) ? spec_of[64'(seg.desc)] : default_spec;
        for (int s = 0; s < count; s++) begin
            case (spec.mode)
                SAMPLES_SINE: begin
                    angle = 2.0 * 3.14159265358979 * real'(s) / real'(count);
                    value = int'($floor(128.0 + 96.0 * $sin(angle) + 0.5)) + int'($urandom_range(6, 0)) - 3;
                end
                SAMPLES_NOMERGE: begin
                    // every sample of a column lands in a word of its own
                    column = s >> seg.desc.decim;
                    position = s & ((1 << seg.desc.decim) - 1);
                    value  = (((position * 4 + column) & 31) << 3) | int'($urandom_range(7, 0));
                end
                SAMPLES_STEPS: begin
                    // one value a column, stepping through the four bins of a word
                    column = s >> seg.desc.decim;
                    value  = spec.low + 2 * ((column >> 3) & 3);
                end
                SAMPLES_PAIRS: begin
                    // at decim 3: beat {w0, w0, w1, w1} then beat {w0, w0, w0, w0}
                    position = s & 7;
                    if (position == 2 || position == 3) value = spec.high + 2 * (position - 2);
                    else                                value = spec.low + 2 * (position & 3);
                end
                default: value = int'($urandom_range(spec.high, spec.low));
            endcase
            if (value < 0) value = 0;
            if (value > 255) value = 255;
            seg.samples.push_back(8'(value));
        end
    endfunction

    // ========================================================================
    // Core-side monitor, controller and scoreboard
    // ========================================================================

    function automatic string word_place(int plane, int n);
        int column;
        int row;
        if (plane == FULL_PLANE) begin
            column = ((n >> 8) << 3) | (n & 7);
            row    = ((n >> 3) & 31) << 2;
        end else begin
            column = ((n >> 6) << 3) | (n & 7);
            row    = (plane << 5) | (((n >> 3) & 7) << 2);
        end
        return $sformatf("plane %0d word %0d (column %0d, rows %0d to %0d)", plane, n, column, row, row + 3);
    endfunction

    // No segment is issued later than 3 HCLK plus 8 core cycles (14 core
    // cycles) after an accepted COMMAND write before its readout, and its
    // fetch shows a cycle after the issue
    localparam int COMMAND_REACH = 15;

    function automatic void fetch_appears(logic [31:0] data);
        descriptor_t  expected;
        logic [4:0]   mix;
        verdict_t     verdict;
        segment       seg;
        logic [63:0]  tmpl [32];

        verdict = model.predict(expected, mix);
        if (!(verdict == ISSUE && fetch_word(expected) == data) && cfg_pending) begin
            model.apply_config(shadow_en, shadow_count);
            cfg_pending = 1'b0;
            verdict     = model.predict(expected, mix);
        end

        if (ro_active)
            fail($sformatf("fetch %h shown during the readout of plane %0d", data, ro_plane));
        if (model.close_pending >= 0)
            fail($sformatf("fetch %h shown before closed plane %0d was read", data, model.close_pending));
        if (cmd_q.size() > 0 && cycle - command_cycle > COMMAND_REACH)
            fail($sformatf("fetch %h shown while the command for plane %0d, written %0d cycles before, waits",
                           data, cmd_q[0], cycle - command_cycle));
        if (verdict != ISSUE)
            fail($sformatf("fetch %h shown while the scheduler must wait (%s, mix planes %b)",
                           data, verdict.name(), mix));
        if (fetch_word(expected) != data)
            fail($sformatf("fetch %h, expected %h for %s", data, fetch_word(expected), describe(expected)));

        model.issue(expected);
        seg = new(expected);
        make_samples(seg);
        model.template_block(int'(expected.template_id), tmpl);
        model.render(expected, tmpl, seg.samples);
        issued_q.push_back(seg);
        fetch_shown = 1'b1;
        fetches_seen++;
    endfunction

    function automatic void readout_starts();
        if (model.close_pending >= 0) begin
            ro_plane   = model.close_pending;
            ro_command = 1'b0;
        end else if (maybe_command >= 0 && (cmd_q.size() == 0 || cur_raster_data == model.peek(maybe_command, 0))) begin
            // a command cut off by an AHB reset, told apart by its first word
            ro_plane      = maybe_command;
            ro_command    = 1'b1;
            maybe_command = -1;
        end else if (cmd_q.size() > 0) begin
            ro_plane   = cmd_q.pop_front();
            ro_command = 1'b1;
        end else begin
            fail("raster word with no closed plane and no command");
            return;
        end
        if (issued_q.size() != 0 || ctrl_q.size() != 0)
            fail($sformatf("readout of plane %0d started with %0d segments still in flight",
                           ro_plane, issued_q.size() + ctrl_q.size()));
        model.readout(ro_plane, ro_words);
        ro_index  = 0;
        ro_active = 1'b1;
    endfunction

    // Flags of bins with hits in the columns of a template word whose post an
    // AHB reset cut: the word may have landed or not
    function automatic logic [63:0] doubt_flags(int plane, int n, logic [63:0] expected);
        int          column;
        int          row;
        logic [63:0] flags;
        flags = '0;
        if (doubt_word < 0) return flags;
        model.place(plane, n, column, row);
        if ((column >> 2) != (doubt_word & 31)) return flags;
        for (int k = 0; k < 4; k++) if (expected[16*k +: 15] != '0) flags[16*k + 15] = 1'b1;
        return flags;
    endfunction

    function automatic void word_taken(logic [63:0] data);
        logic [63:0] loose;
        if (!ro_active) begin
            fail("raster word taken outside a readout");
            return;
        end
        loose = doubt_flags(ro_plane, ro_index, ro_words[ro_index]);
        if (((data ^ ro_words[ro_index]) & ~loose) !== 64'd0)
            fail($sformatf("raster %s read %h, expected %h", word_place(ro_plane, ro_index), data,
                           ro_words[ro_index]));
        if (((data ^ ro_words[ro_index]) & loose) != '0) doubt_dropped++;
        else if ((ro_words[ro_index] & loose) != '0)      doubt_landed++;
        ro_index++;
        if (ro_index == ro_words.size()) begin
            ro_active = 1'b0;
            readout_log.push_back(ro_plane);
            readouts_done++;
        end
    endfunction

    // transfers at this edge, from the port state of the cycle before
    function automatic void core_edge();
        descriptor_t d;
        segment      seg;

        if (cur_desc_valid && cur_desc_ready) begin
            d = feed.pop_front();
            if (!model.push(d)) fail($sformatf("descriptor overflows ring %0d", d.channel));
            credit[d.channel]--;
            desc_presented = 1'b0;
            descs_accepted++;
        end

        if (cur_fetch_valid && cur_fetch_ready) begin
            if (issued_q.size() == 0) begin
                fail("fetch taken that was never shown");
                return;
            end
            seg = issued_q.pop_front();
            ctrl_q.push_back(seg);
            credit[seg.desc.channel]++;
            fetch_shown = 1'b0;
            fetches_taken++;
        end

        if (cur_sample_valid && cur_sample_ready) begin
            sample_presented = 1'b0;
            if (presented_stray) begin
                stray_left--;
            end else begin
                ctrl_q[0].next_beat++;
                if (ctrl_q[0].next_beat == beats_of(ctrl_q[0].desc.decim)) void'(ctrl_q.pop_front());
                beats_accepted++;
                if (rate_first < 0) begin
                    rate_first    = cycle;
                    rate_first_ns = $realtime;
                end
                rate_last    = cycle;
                rate_last_ns = $realtime;
                rate_beats++;
            end
        end

        if (cur_raster_valid && cur_raster_ready) word_taken(cur_raster_data);

        prev_fetch_held  = cur_fetch_valid && !cur_fetch_ready;
        prev_fetch_data  = cur_fetch_data;
        prev_raster_held = cur_raster_valid && !cur_raster_ready;
        prev_raster_data = cur_raster_data;
    endfunction

    function automatic void core_observe();
        cur_desc_ready   = desc_ready;
        cur_fetch_valid  = fetch_valid;
        cur_fetch_data   = fetch_data;
        cur_sample_ready = sample_ready;
        cur_raster_valid = raster_valid;
        cur_raster_data  = raster_data;

        // outputs mean nothing until the first reset has acted
        if (!core_checks) begin
            if (!core_rst_n) reset_seen++;
            core_checks = (reset_seen >= 3);
            cur_desc_ready   = 1'b0;
            cur_fetch_valid  = 1'b0;
            cur_sample_ready = 1'b0;
            cur_raster_valid = 1'b0;
            return;
        end

        if (!core_rst_n) begin
            if (desc_ready || sample_ready || fetch_valid || raster_valid)
                fail($sformatf("west port active in core reset (desc_ready %b sample_ready %b fetch_valid %b raster_valid %b)",
                               desc_ready, sample_ready, fetch_valid, raster_valid));
            cur_desc_ready   = 1'b0;
            cur_fetch_valid  = 1'b0;
            cur_sample_ready = 1'b0;
            cur_raster_valid = 1'b0;
            return;
        end

        if (core_release >= 0 && cycle - core_release < 512 && (desc_ready || sample_ready || fetch_valid || raster_valid))
            fail($sformatf("west port active %0d cycles after core reset, inside the 512-cycle clear",
                           cycle - core_release));

        if (prev_fetch_held && (!fetch_valid || fetch_data != prev_fetch_data))
            fail($sformatf("fetch request %h dropped or changed before it was taken", prev_fetch_data));
        if (prev_raster_held && (!raster_valid || raster_data != prev_raster_data))
            fail($sformatf("raster word %h dropped or changed before it was taken", prev_raster_data));

        if (!desc_ready) begin
            ready_low_run++;
            if (ready_low_run > ready_low_max) ready_low_max = ready_low_run;
        end else begin
            ready_low_run = 0;
        end

        if (fetch_valid && !fetch_shown) fetch_appears(fetch_data);
        if (raster_valid && !ro_active) readout_starts();
    endfunction

    function automatic void core_drive();
        if (!core_rst_n) begin
            desc_valid       = 1'b0;
            sample_valid     = 1'b0;
            fetch_ready      = chance(50);
            raster_ready     = chance(50);
            cur_desc_valid   = 1'b0;
            cur_sample_valid = 1'b0;
            cur_fetch_ready  = 1'b0;
            cur_raster_ready = 1'b0;
            return;
        end

        if (!desc_presented && feed.size() > 0 && credit[feed[0].channel] > 0 && !chance(desc_gap_pct)) begin
            desc_presented = 1'b1;
            desc_data      = 64'(feed[0]);
        end
        desc_valid = desc_presented;

        if (!sample_presented) begin
            if (ctrl_q.size() > 0 && !chance(sample_gap_pct)) begin
                sample_presented = 1'b1;
                presented_stray  = 1'b0;
                sample_data      = ctrl_q[0].beat(ctrl_q[0].next_beat);
            end else if (ctrl_q.size() == 0 && issued_q.size() == 0 && stray_left > 0) begin
                sample_presented = 1'b1;
                presented_stray  = 1'b1;
                sample_data      = $urandom();
            end
        end
        sample_valid = sample_presented;

        fetch_ready  = (fetches_taken < fetch_limit) && chance(fetch_ready_pct);
        raster_ready = !raster_hold && chance(raster_ready_pct);

        cur_desc_valid   = desc_valid;
        cur_sample_valid = sample_valid;
        cur_fetch_ready  = fetch_ready;
        cur_raster_ready = raster_ready;
    endfunction

    initial begin : core_side
        forever begin
            @(posedge core_clk);
            cycle++;
            core_edge();
            #(CORE_DRIVE);
            core_observe();
            core_drive();
        end
    end

    // the controller resets with the core
    function automatic void controller_reset();
        model.reset_core();
        cfg_pending = 1'b1;
        feed.delete();
        issued_q.delete();
        ctrl_q.delete();
        cmd_q.delete();
        foreach (credit[c]) credit[c] = 128;
        desc_presented   = 1'b0;
        sample_presented = 1'b0;
        desc_valid       = 1'b0;
        sample_valid     = 1'b0;
        fetch_shown      = 1'b0;
        ro_active        = 1'b0;
        prev_fetch_held  = 1'b0;
        prev_raster_held = 1'b0;
        cur_desc_valid   = 1'b0;
        cur_desc_ready   = 1'b0;
        cur_fetch_valid  = 1'b0;
        cur_sample_valid = 1'b0;
        cur_sample_ready = 1'b0;
        cur_raster_valid = 1'b0;
        fetch_limit      = 64'h7FFF_FFFF_FFFF;
    endfunction

    // ========================================================================
    // Waits
    // ========================================================================

    `define WAIT_CORE(COND, LIMIT, WHAT) \
        begin \
            longint waited_ = 0; \
            while (!(COND)) begin \
                @(posedge core_clk); \
                waited_++; \
                if (waited_ > (LIMIT)) fail($sformatf("timeout after %0d cycles waiting for %s (%s)", \
                                                      longint'(LIMIT), WHAT, state_text())); \
            end \
        end

    function automatic string state_text();
        descriptor_t next;
        logic [4:0]  mix;
        verdict_t    verdict;
        verdict = model.predict(next, mix);
        return $sformatf("feed %0d, queued %0d/%0d/%0d/%0d, shown %0d, in flight %0d, commands %0d, readout %b, closed %0d, model %s",
                         feed.size(), model.queued(0), model.queued(1), model.queued(2), model.queued(3),
                         issued_q.size(), ctrl_q.size(), cmd_q.size(), ro_active, model.close_pending,
                         verdict.name());
    endfunction

    function automatic bit core_idle();
        return feed.size() == 0 && model.queued_total() == 0 && issued_q.size() == 0 && ctrl_q.size() == 0
            && !ro_active && model.close_pending < 0 && cmd_q.size() == 0 && !desc_presented;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_idle(longint limit);
        `WAIT_CORE(core_idle(), limit, "the core to go idle")
        wait_cycles(4);
    endtask

    task automatic wait_fetches(longint count, longint limit);
        `WAIT_CORE(fetches_seen >= count, limit, $sformatf("fetch %0d", count))
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    typedef struct {
        logic [11:0] addr;
        bit          write;
        logic [2:0]  size;
        logic [1:0]  trans;
        bit          select;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        int          responses;
        bit          misshaped;
        int          stretch;
    } ahb_xfer_t;

    int ahb_stretch_pct = 0;

    ahb_xfer_t ahb_q [$];

    function automatic ahb_xfer_t xfer(logic [11:0] addr, bit write, logic [31:0] wdata,
                                       logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                                       bit select = 1'b1, int stretch = -1);
        ahb_xfer_t x;
        x.addr        = addr;
        x.write       = write;
        x.size        = size;
        x.trans       = trans;
        x.select      = select;
        x.wdata       = wdata;
        x.rdata       = '0;
        x.error       = 1'b0;
        x.waits       = 0;
        x.responses   = 0;
        x.misshaped   = 1'b0;
        x.stretch     = stretch;
        if (stretch < 0) x.stretch = (ahb_stretch_pct > 0 && chance(ahb_stretch_pct)) ? $urandom_range(3, 1) : 0;
        return x;
    endfunction

    function automatic void on_ahb_reset();
        shadow_en        = '0;
        foreach (shadow_count[p]) shadow_count[p] = 0;
        shadow_tmpl_addr = '0;
        shadow_tmpl_lo   = '0;
        shadow_tmpl_hi   = '0;
        cfg_pending      = 1'b1;
    endfunction

    // bookkeeping of an accepted write
    function automatic void note_write(logic [11:0] addr, logic [31:0] data);
        case (addr)
            REG_CHAN_EN: begin
                shadow_en   = data[3:0];
                cfg_pending = 1'b1;
            end
            REG_SEG_COUNT, REG_SEG_COUNT + 12'h4, REG_SEG_COUNT + 12'h8, REG_SEG_COUNT + 12'hC,
            REG_SEG_COUNT + 12'h10: begin
                shadow_count[(addr - REG_SEG_COUNT) >> 2] = data[15:0];
                cfg_pending = 1'b1;
            end
            REG_COMMAND: begin
                cmd_q.push_back(int'(data[2:0]));
                command_cycle = cycle;
                commands_taken++;
            end
            REG_TMPL_ADDR: shadow_tmpl_addr = data[7:0];
            REG_TMPL_LO:   shadow_tmpl_lo   = data;
            REG_TMPL_HI: begin
                shadow_tmpl_hi = data;
                model.write_template(int'(shadow_tmpl_addr), {data, shadow_tmpl_lo});
            end
            default: ;
        endcase
    endfunction

    function automatic void ahb_idle();
        other_wait = 1'b0;
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize  = 3'd2;
    endfunction

    // The agent takes a request at 1.5 ns into an HCLK cycle, so a request made
    // at 1 ns into a cycle (a reset release) has its address phase in that cycle.
    localparam real AHB_AGENT = 1.5;

    bit ahb_go = 1'b0;

    initial begin : ahb_agent
        int issued;
        int active;
        bit ready;
        bit hold;
        forever begin
            @(posedge ahb_hclk);
            #(AHB_AGENT);
            if (!ahb_go) continue;
            issued = 0;
            active = -1;
            forever begin
                ready = ahb_hreadyout;
                if (active < 0 && (!ahb_hreadyout || ahb_hresp))
                    fail($sformatf("AHB slave shows HREADYOUT %b HRESP %b with no transfer in its data phase",
                                   ahb_hreadyout, ahb_hresp));
                if (active >= 0) begin
                    if (!ahb_hresp && !ready && ahb_q[active].responses == 0) begin
                        ahb_q[active].waits++;
                    end else begin
                        ahb_q[active].responses++;
                        if (ahb_hresp) ahb_q[active].error = 1'b1;
                        if (ahb_q[active].error ? (ready != (ahb_q[active].responses == 2) || !ahb_hresp)
                                                : !ready)
                            ahb_q[active].misshaped = 1'b1;
                    end
                    ahb_q[active].rdata = ahb_hrdata;
                    if (ahb_q[active].waits > 8)
                        fail($sformatf("AHB transfer to %h never completes", ahb_q[active].addr));
                end
                hold = active < 0 && issued < ahb_q.size() && ahb_q[issued].stretch > 0;
                if (issued < ahb_q.size()) begin
                    ahb_hsel   = ahb_q[issued].select;
                    ahb_haddr  = ahb_q[issued].addr;
                    ahb_htrans = ahb_q[issued].trans;
                    ahb_hwrite = ahb_q[issued].write;
                    ahb_hsize  = ahb_q[issued].size;
                end else begin
                    ahb_idle();
                end

                // another slave's wait state keeps this address phase on the
                // bus with HREADY low
                other_wait = hold;
                if (hold) begin
                    ahb_q[issued].stretch--;
                    ahb_hwdata = ~ahb_q[issued].wdata;
                end else begin
                    ahb_hwdata = (active >= 0) ? ahb_q[active].wdata : 32'h0;
                end
                @(posedge ahb_hclk);
                #(AHB_AGENT);
                if (ready && !hold) begin
                    if (active >= 0) ahb_finish(active);
                    if (issued < ahb_q.size()) begin
                        active = issued;
                        issued++;
                    end else begin
                        active = -1;
                    end
                    if (active < 0) break;
                end
            end
            ahb_idle();
            ahb_go = 1'b0;
        end
    end

    // An ERROR takes two cycles, HREADYOUT low then high. A word write to
    // COMMAND takes exactly one wait state, every other transfer none.
    function automatic void ahb_finish(int i);
        bit real_xfer;
        int waits;
        real_xfer = ahb_q[i].select && ahb_q[i].trans[1];
        waits     = (real_xfer && ahb_q[i].write && ahb_q[i].size == 3'd2 && ahb_q[i].addr == REG_COMMAND) ? 1 : 0;
        if (ahb_q[i].misshaped)
            fail($sformatf("AHB %s response to %h is misshaped", ahb_q[i].error ? "ERROR" : "OKAY", ahb_q[i].addr));
        if (ahb_q[i].waits != waits)
            fail($sformatf("AHB transfer to %h took %0d wait states", ahb_q[i].addr, ahb_q[i].waits));
        if (!real_xfer && ahb_q[i].error)
            fail($sformatf("AHB %s transfer to %h got ERROR", ahb_q[i].select ? "IDLE or BUSY" : "unselected",
                           ahb_q[i].addr));
        if (real_xfer && ahb_q[i].write && !ahb_q[i].error && ahb_q[i].size == 3'd2)
            note_write(ahb_q[i].addr, ahb_q[i].wdata);
    endfunction

    task automatic ahb_run();
        ahb_go = 1'b1;
        wait (!ahb_go);
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
        ahb_q.delete();
        ahb_q.push_back(xfer(addr, 1'b1, data));
        ahb_run();
        if (ahb_q[0].error != expect_error)
            fail($sformatf("AHB write of %h to %h got %s, expected %s", data, addr,
                           ahb_q[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
        ahb_q.delete();
        ahb_q.push_back(xfer(addr, 1'b0, 32'h0));
        ahb_run();
        if (ahb_q[0].error) fail($sformatf("AHB read of %h got ERROR", addr));
        data = ahb_q[0].rdata;
    endtask

    task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what = "");
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== expected) fail($sformatf("register %h reads %h, expected %h %s", addr, data, expected, what));
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(REG_STATUS, status);
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
        logic [31:0] status;
        int          reads = 0;
        forever begin
            read_status(status);
            if ((status & mask) == value) break;
            reads++;
            if (reads > limit)
                fail($sformatf("STATUS %h never reached %h under mask %h (%s)", status, value, mask, what));
        end
    endtask

    task automatic config_settle();
        wait_status(CORE_READY | CONFIG_BUSY, CORE_READY, 3000, "configuration copy");
        model.apply_config(shadow_en, shadow_count);
        cfg_pending = 1'b0;
    endtask

    task automatic set_enables(logic [3:0] enables);
        reg_write(REG_CHAN_EN, 32'(enables));
        config_settle();
    endtask

    task automatic set_count(int plane, int count);
        reg_write(seg_count_reg(plane), 32'(count));
        config_settle();
    endtask

    task automatic command(int plane);
        reg_write(REG_COMMAND, 32'(plane));
    endtask

    task automatic wait_readouts(longint limit);
        `WAIT_CORE(cmd_q.size() == 0 && !ro_active && model.close_pending < 0, limit, "pending readouts")
        wait_status(COMMAND_BUSY, 32'h0, 200, "command to finish");
    endtask

    task automatic command_and_wait(int plane);
        command(plane);
        wait_readouts(20000);
    endtask

    // ========================================================================
    // Templates
    // ========================================================================

    function automatic logic [63:0] band(int low, int high);
        return {4{8'(high), 8'(low)}};
    endfunction

    task automatic write_template_word(int addr, logic [63:0] data);
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_TMPL_ADDR, 1'b1, 32'(addr)));
        ahb_q.push_back(xfer(REG_TMPL_LO, 1'b1, data[31:0]));
        ahb_q.push_back(xfer(REG_TMPL_HI, 1'b1, data[63:32]));
        ahb_run();
        foreach (ahb_q[i]) if (ahb_q[i].error) fail($sformatf("template write %0d refused", addr));
        wait_status(TEMPLATE_BUSY, 32'h0, 400, "template write");
    endtask

    task automatic load_template_band(int template_id, int low, int high);
        for (int w = 0; w < 32; w++) write_template_word(template_id * 32 + w, band(low, high));
    endtask

    task automatic load_template_random(int template_id);
        logic [63:0] word;
        for (int w = 0; w < 32; w++) begin
            for (int k = 0; k < 4; k++) begin
                word[16*k +: 8]     = 8'($urandom_range(110, 0));
                word[16*k + 8 +: 8] = 8'($urandom_range(255, 140));
            end
            write_template_word(template_id * 32 + w, word);
        end
    endtask

    // ========================================================================
    // TAP
    // ========================================================================

    typedef enum int {
        TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
        SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
    } tap_state_t;

    tap_state_t tap_state  = TLR;
    bit         tap_checks = 1'b0;

    function automatic tap_state_t tap_next(tap_state_t s, bit tms);
        case (s)
            TLR:      return tms ? TLR      : RTI;
            RTI:      return tms ? SEL_DR   : RTI;
            SEL_DR:   return tms ? SEL_IR   : CAP_DR;
            CAP_DR:   return tms ? EX1_DR   : SHIFT_DR;
            SHIFT_DR: return tms ? EX1_DR   : SHIFT_DR;
            EX1_DR:   return tms ? UPD_DR   : PAUSE_DR;
            PAUSE_DR: return tms ? EX2_DR   : PAUSE_DR;
            EX2_DR:   return tms ? UPD_DR   : SHIFT_DR;
            UPD_DR:   return tms ? SEL_DR   : RTI;
            SEL_IR:   return tms ? TLR      : CAP_IR;
            CAP_IR:   return tms ? EX1_IR   : SHIFT_IR;
            SHIFT_IR: return tms ? EX1_IR   : SHIFT_IR;
            EX1_IR:   return tms ? UPD_IR   : PAUSE_IR;
            PAUSE_IR: return tms ? EX2_IR   : PAUSE_IR;
            EX2_IR:   return tms ? UPD_IR   : SHIFT_IR;
            default:  return tms ? SEL_DR   : RTI;
        endcase
    endfunction

    typedef struct {
        bit tms;
        bit tdi;
        bit assert_reset;
        bit release_reset;
    } tap_op_t;

    tap_op_t tap_ops [$];
    logic    tap_out [$];

    // TMS and TDI change after the falling edge, TDO is read just before the
    // rise, and TMS holds its last value between requests
    initial begin : tap_agent
        tap_op_t op;
        bit      active;
        bit      shifting;
        logic    tdo;
        forever begin
            @(negedge tap_tck);
            #1;
            active = (tap_ops.size() > 0);
            if (active) begin
                op = tap_ops.pop_front();
                if (op.assert_reset) begin
                    test_rst_n = 1'b0;
                    tap_state  = TLR;
                end
                if (op.release_reset) begin
                    test_rst_n = 1'b1;
                    tap_checks = 1'b1;
                end
                tap_tms = op.tms;
                tap_tdi = op.tdi;
            end
            #(TCK_PERIOD / 2.0 - 6.0);
            tdo      = tap_tdo;
            shifting = test_rst_n && (tap_state == SHIFT_DR || tap_state == SHIFT_IR);
            if (tap_checks && tap_tdo_en !== shifting)
                fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
            @(posedge tap_tck);
            tap_state = test_rst_n ? tap_next(tap_state, tap_tms) : TLR;
            if (active) tap_out.push_back(tdo);

            // a shifted bit stays on TDO until the falling edge
            #(TCK_PERIOD / 2.0 - 5.0);
            if (tap_checks && shifting && test_rst_n && tap_tdo !== tdo)
                fail("TDO changed before the falling edge of TCK");
        end
    end

    task automatic tap_op(bit tms, bit tdi, output logic tdo, input bit assert_reset, input bit release_reset);
        tap_op_t op;
        op.tms           = tms;
        op.tdi           = tdi;
        op.assert_reset  = assert_reset;
        op.release_reset = release_reset;
        tap_ops.push_back(op);
        wait (tap_out.size() > 0);
        tdo = tap_out.pop_front();
    endtask

    task automatic tap_step(bit tms, bit tdi, output logic tdo, input bit release_reset = 1'b0);
        tap_op(tms, tdi, tdo, 1'b0, release_reset);
    endtask

    task automatic tap_idle(int count);
        logic tdo;
        repeat (count) tap_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_ir(logic [3:0] code);
        logic       tdo;
        logic [3:0] captured;
        if (tap_state != RTI) fail($sformatf("TAP instruction load from %s", tap_state.name()));
        tap_step(1, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], tdo);
            captured[i] = tdo;
        end
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", captured));
    endtask

    task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
        logic tdo;
        data_out = '0;
        if (tap_state != RTI) fail($sformatf("TAP data shift from %s", tap_state.name()));
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
    endtask

    task automatic tap_check_idcode();
        logic [31:0] value;
        tap_dr(32, 32'h0, value);
        if (value !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE_VALUE));
    endtask

    // assert test_rst_n, wiggle TMS, and take the first TCK edge after release
    task automatic tap_reset_pulse();
        logic tdo;
        tap_op(1'b1, 1'b1, tdo, 1'b1, 1'b0);
        for (int i = 0; i < 6; i++) tap_step(i % 3 != 0, 1'b1, tdo);
        tap_step(1'b0, 1'b0, tdo, 1'b1);
    endtask

    task automatic bist_start();
        logic [31:0] unused;
        tap_ir(IR_BIST_START);
        tap_dr(1, 32'h1, unused);
        tap_idle(12);
    endtask

    task automatic bist_status(output logic [15:0] status);
        logic [31:0] value;
        tap_ir(IR_BIST_STATUS);
        tap_dr(16, 32'h0, value);
        status = value[15:0];
    endtask

    // ========================================================================
    // Resets and common steps
    // ========================================================================

    task automatic core_reset_assert();
        @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b0;
        controller_reset();
    endtask

    task automatic core_reset_release();
        @(posedge core_clk);
        #(core_period * 0.23);
        core_rst_n   = 1'b1;
        core_release = cycle;
    endtask

    task automatic bring_up();
        logic tdo;
        wait_cycles(16);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b1;
        tap_step(1'b0, 1'b0, tdo, 1'b1);
        core_reset_release();
        config_settle();
    endtask

    function automatic void rate_clear();
        rate_beats = 0;
        rate_first = -1;
        rate_last  = -1;
    endfunction

    function automatic real rate_of(longint beats, longint cycles);
        return 4.0 * real'(beats) / real'(cycles);
    endfunction

    function automatic void report_rate(string name, real floor, bit window);
        longint span;
        real    rate;
        real    lossy;
        if (rate_first < 0) begin
            fail("no sample beat accepted");
            return;
        end
        span = rate_last - rate_first + 1;
        rate = rate_of(rate_beats, span);
        $display("FIGURE %s %0.4f", name, rate);
        if (window) begin
            $display("FIGURE first_beat_ns %0.3f", rate_first_ns);
            $display("FIGURE last_beat_ns %0.3f", rate_last_ns);
            // the same count with one more cycle must read below 4.0
            lossy = rate_of(rate_beats, rate_beats + 1);
            $display("rate check: %0d beats over %0d cycles read %0.4f; %0d beats over %0d cycles read %0.4f",
                     rate_beats, rate_beats, rate_of(rate_beats, rate_beats), rate_beats, rate_beats + 1, lossy);
            if (rate_of(rate_beats, rate_beats) != 4.0 || !(lossy < 4.0))
                fail("rate computation does not show a lost cycle");
        end
        $display("%s: %0d beats from cycle %0d to %0d", name, rate_beats, rate_first, rate_last);
        if (rate_checks && rate < floor) fail($sformatf("%s %0.4f below %0.2f", name, rate, floor));
    endfunction

    function automatic void expect_log(int planes [$], string what);
        bit same;
        same = (readout_log.size() == planes.size());
        foreach (planes[i]) if (same && readout_log[i] != planes[i]) same = 1'b0;
        if (!same) fail($sformatf("readout order %p, expected %p (%s)", readout_log, planes, what));
        readout_log.delete();
    endfunction

    // ========================================================================
    // test=workload: one sample per column into the full raster
    // ========================================================================

    task automatic run_workload();
        watchdog_ns = 300000.0;
        bring_up();
        load_template_band(0, 16, 239);
        set_enables(4'hF);
        rate_clear();
        for (int i = 0; i < 48; i++) push(make_desc(i % 4, 1000 + 16 * i, 0, 1'b0, 0, 0, i >= 44));
        wait_idle(10000);
        report_rate("peak_samples_per_clock", 4.0, 1'b1);
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE}, "workload readout");
    endtask

    // ========================================================================
    // test=mix: decimation mix of sine segments
    // ========================================================================

    task automatic run_mix();
        int decims [8] = '{0, 1, 0, 2, 0, 1, 3, 0};
        watchdog_ns = 300000.0;
        bring_up();
        load_template_band(0, 40, 216);
        set_enables(4'hF);
        default_spec = '{SAMPLES_SINE, 0, 255};
        rate_clear();
        for (int i = 0; i < 16; i++) push(make_desc(i % 4, 500 + 8 * i, decims[i % 8], 1'b0, 0, 0, i >= 12));
        wait_idle(10000);
        report_rate("mix_samples_per_clock", 3.5, 1'b0);
        command_and_wait(FULL_PLANE);
    endtask

    // ========================================================================
    // test=planes: segment counts, host commands, quarter and full mixing
    // ========================================================================

    task automatic run_planes();
        int order [7] = '{1, 0, 1, 0, 1, 0, 1};
        descriptor_t next;
        logic [4:0]  mix;
        longint      seen;
        watchdog_ns = 600000.0;
        bring_up();
        load_template_band(0, 32, 223);
        load_template_random(1);
        reg_write(REG_CHAN_EN, 32'h3);
        reg_write(seg_count_reg(0), 32'd1);
        reg_write(seg_count_reg(1), 32'd4);
        config_settle();

        // counts of one and four: the last group is read with no later segment
        for (int i = 0; i < 7; i++)
            push(make_desc(i % 2, 100 + 10 * i, $urandom_range(2, 0), 1'b1, order[i], i % 2, i >= 5));
        wait_idle(20000);
        expect_log('{0, 0, 0, 1}, "counts of one and four");

        // count zero: host commands, one of them on an empty plane
        push(make_desc(0, 200, 1, 1'b1, 2, 0, 1'b1));
        push(make_desc(1, 210, 2, 1'b1, 2, 1, 1'b1));
        wait_idle(5000);
        command_and_wait(2);
        command_and_wait(3);
        expect_log('{2, 3}, "host commands");

        // a full segment after quarter contents waits for the host
        push(make_desc(0, 300, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 310, 1, 1'b1, 2, 0, 1'b1));
        push(make_desc(0, 320, 0, 1'b0, 0, 0, 1'b1));
        seen = fetches_seen;
        wait_fetches(seen + 2, 3000);
        `WAIT_CORE(issued_q.size() == 0 && ctrl_q.size() == 0, 3000, "quarter segments")
        wait_cycles(400);
        if (model.predict(next, mix) != WAIT_MIX || fetches_seen != seen + 2)
            fail("full segment not held behind quarter plane 2");
        command_and_wait(2);
        wait_idle(3000);

        // and quarter segments after full contents
        push(make_desc(0, 400, 0, 1'b1, 0, 1, 1'b1));
        push(make_desc(1, 410, 1, 1'b1, 0, 1, 1'b1));
        wait_cycles(400);
        if (fetches_seen != seen + 3) fail("quarter segment not held behind the full raster");
        command_and_wait(FULL_PLANE);
        wait_idle(10000);
        expect_log('{2, FULL_PLANE, 0, 0}, "quarter and full mixing");

        // closed by count, then a full segment without host help
        set_count(3, 2);
        push(make_desc(0, 500, 1, 1'b1, 3, 0, 1'b0));
        push(make_desc(1, 510, 0, 1'b1, 3, 1, 1'b1));
        push(make_desc(0, 520, 1, 1'b0, 0, 1, 1'b1));
        wait_idle(10000);
        command_and_wait(FULL_PLANE);
        expect_log('{3, FULL_PLANE}, "count closes before a kind change");

        // a quarter command returns and clears full-raster hits in its rows
        set_enables(4'h1);
        push(make_desc(0, 600, 0, 1'b0, 0, 1, 1'b1));
        wait_idle(5000);
        command_and_wait(0);

        // the full raster keeps its issued count, so quarter segments still wait
        set_enables(4'h3);
        push(make_desc(0, 700, 1, 1'b1, 0, 0, 1'b1));
        push(make_desc(1, 710, 0, 1'b1, 1, 1, 1'b1));
        seen = fetches_seen;
        wait_cycles(400);
        if (fetches_seen != seen) fail("quarter segment issued over full-raster contents after a quarter command");
        command_and_wait(FULL_PLANE);
        wait_idle(10000);
        command_and_wait(1);
        expect_log('{0, FULL_PLANE, 0, 1}, "quarter command over full-raster contents");
    endtask

    // ========================================================================
    // test=order: ties, refill race, last and reopening, a full ring
    // ========================================================================

    task automatic run_order();
        longint seen;
        watchdog_ns = 600000.0;
        bring_up();
        load_template_band(0, 24, 231);
        set_enables(4'h3);

        // equal timestamps go to the lower channel
        push(make_desc(1, 100, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 100, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 200, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(0, 200, 0, 1'b1, 2, 0, 1'b1));
        wait_idle(3000);

        // the refilling head of channel 0 holds the next smaller timestamp
        desc_gap_pct = 50;
        push(make_desc(0, 300, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 330, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 320, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 340, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 350, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 345, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(1, 360, 0, 1'b1, 2, 0, 1'b1));
        wait_idle(3000);
        desc_gap_pct = 0;

        // channel 0 pushes its next acquisition before channel 1 pushes anything
        push(make_desc(0, 1000, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 1020, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(0, 1040, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 1060, 0, 1'b1, 2, 0, 1'b1));
        seen = fetches_seen;
        wait_cycles(300);
        if (fetches_seen != seen) fail("segment issued while enabled channel 1 was empty");
        push(make_desc(1, 1010, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 1030, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 1050, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 1070, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(1, 1080, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(1, 1090, 0, 1'b1, 2, 0, 1'b1));
        wait_idle(5000);

        // a full ring on channel 0 while channel 1 is empty
        for (int i = 0; i < 128; i++) push(make_desc(0, 5000 + 4 * i, 0, 1'b1, 2, 0, i == 127));
        `WAIT_CORE(feed.size() == 0 && !desc_presented, 600, "channel 0 to fill its ring")
        seen = fetches_seen;
        wait_cycles(200);
        if (fetches_seen != seen) fail("segment issued while enabled channel 1 was empty");
        if (credit[0] != 0) fail("channel 0 credit not spent");
        for (int i = 0; i < 8; i++) push(make_desc(1, 5002 + 64 * i, 0, 1'b1, 2, 0, i == 7));
        `WAIT_CORE(feed.size() == 0 && !desc_presented, 100, "channel 1 descriptors behind a full ring")
        wait_idle(20000);
        command_and_wait(2);

        // channel 0 disabled while closed, then the last of channel 1 reopens all
        push(make_desc(1, 0, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(1, 1, 0, 1'b1, 2, 0, 1'b0));
        push(make_desc(0, 0, 0, 1'b1, 2, 0, 1'b1));
        fetch_limit = fetches_taken;
        seen = fetches_seen;
        wait_fetches(seen + 1, 2000);
        set_enables(4'h2);
        fetch_limit = 64'h7FFF_FFFF_FFFF;
        wait_fetches(seen + 3, 2000);
        wait_idle(3000);

        // re-enabled channel 0 wins the tie
        set_enables(4'h3);
        push(make_desc(1, 0, 0, 1'b1, 2, 0, 1'b1));
        wait_cycles(20);
        push(make_desc(0, 0, 0, 1'b1, 2, 0, 1'b1));
        wait_idle(3000);

        // an enable written just after the closing issue finds channel 0 open
        set_enables(4'h1);
        push(make_desc(1, 50, 0, 1'b1, 2, 0, 1'b1));
        push(make_desc(0, 10, 0, 1'b1, 2, 0, 1'b1));
        seen = fetches_seen;
        wait_fetches(seen + 1, 2000);
        reg_write(REG_CHAN_EN, 32'h3);
        config_settle();
        wait_cycles(40);
        if (fetches_seen != seen + 1) fail("channel 1 issued while reopened channel 0 was empty");
        push(make_desc(0, 20, 0, 1'b1, 2, 0, 1'b1));
        wait_idle(3000);
        command_and_wait(2);
        expect_log('{2, 2}, "reopening");
    endtask

    // ========================================================================
    // test=resets: each reset alone in mid-traffic
    // ========================================================================

    task automatic run_resets();
        logic [31:0] status;
        logic [15:0] bist;
        longint      seen;
        int          edges;
        watchdog_ns = 1500000.0;
        bring_up();
        load_template_band(0, 20, 235);
        load_template_band(1, 60, 190);
        set_enables(4'h3);
        sample_gap_pct = 10;

        // AHB reset after one command, with a write in its first cycle
        for (int i = 0; i < 16; i++) push(make_desc(i % 2, 100 + 10 * i, 1, 1'b1, 0, 0, i >= 14));
        wait_fetches(3, 3000);
        command_and_wait(0);
        wait_fetches(8, 5000);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b0;
        on_ahb_reset();
        ahb_hsel   = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
        for (int i = 0; i < 6; i++) begin
            ahb_haddr  = (i % 2) ? seg_count_reg(3) : REG_CHAN_EN;
            ahb_hwdata = 32'hF;
            @(posedge ahb_hclk);
            #(AHB_DRIVE);
            if (!ahb_hreadyout) fail("HREADYOUT low during AHB reset");
        end
        ahb_hresetn = 1'b1;
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h3));
        ahb_run();
        if (ahb_q[0].error) fail("first AHB write after reset refused");
        reg_check(REG_CHAN_EN, 32'h3, "after a write in the first cycle out of AHB reset");
        reg_check(seg_count_reg(3), 32'h0, "after writes during AHB reset");
        read_status(status);
        if (status & (COMMAND_BUSY | TEMPLATE_BUSY | COMMAND_CANCELLED | TEMPLATE_CANCELLED))
            fail($sformatf("STATUS %h after AHB reset", status));
        config_settle();
        wait_idle(10000);
        command_and_wait(0);
        expect_log('{0, 0}, "AHB reset starts no readout");

        // core reset with a command and a template write pending
        command_and_wait(1);
        fetch_limit = fetches_taken + 2;
        for (int i = 0; i < 8; i++) push(make_desc(i % 2, 400 + 10 * i, 1, 1'b1, 0, 0, i >= 6));
        `WAIT_CORE(issued_q.size() == 1 && ctrl_q.size() == 0 && fetches_taken == fetch_limit, 3000,
                   "a fetch held in the fetch register")
        command(0);
        write_template_word_posted(3, band(100, 110));
        wait_cycles(100);
        read_status(status);
        if ((status & (COMMAND_BUSY | TEMPLATE_BUSY)) != (COMMAND_BUSY | TEMPLATE_BUSY))
            fail($sformatf("STATUS %h with a command and a template write pending", status));
        core_reset_assert();
        wait_status(CORE_READY | COMMAND_CANCELLED | TEMPLATE_CANCELLED,
                    COMMAND_CANCELLED | TEMPLATE_CANCELLED, 200, "cancellation by core reset");
        reg_write(REG_CHAN_EN, 32'h5);
        reg_write(seg_count_reg(2), 32'h2);
        reg_write(REG_COMMAND, 32'h0, 1'b1);
        reg_write(REG_TMPL_HI, 32'h0, 1'b1);
        reg_check(REG_CHAN_EN, 32'h5, "written during core reset");
        read_status(status);
        if (status & CORE_READY) fail("CORE_READY set during core reset");
        // the controller offers a descriptor from the first ready cycle on
        push(make_desc(0, 10, 0, 1'b1, 2, 1, 1'b1));
        push(make_desc(2, 20, 1, 1'b1, 2, 1, 1'b1));
        wait_cycles(20);
        core_reset_release();
        wait_cycles(60);
        read_status(status);
        if (status & CORE_READY) fail("CORE_READY set before the raster clear is done");
        `WAIT_CORE(descs_accepted > 0 && desc_ready, 2000, "descriptor port after core reset")
        config_settle();
        wait_status(COMMAND_BUSY | TEMPLATE_BUSY | COMMAND_CANCELLED | TEMPLATE_CANCELLED,
                    COMMAND_CANCELLED | TEMPLATE_CANCELLED, 100, "cancelled handshakes to finish");
        wait_idle(10000);
        expect_log('{1, 2}, "core reset starts no readout");
        write_template_word(3, band(20, 235));
        read_status(status);
        if (status & TEMPLATE_CANCELLED) fail("TEMPLATE_CANCELLED not cleared by a template write");
        command_and_wait(0);
        read_status(status);
        if (status & COMMAND_CANCELLED) fail("COMMAND_CANCELLED not cleared by a command");
        expect_log('{0}, "raster cleared by core reset");

        // TAP reset after one refused BIST start, with a step on the first TCK edge
        ready_low_max = 0;
        for (int i = 0; i < 12; i++) push(make_desc((i % 2) * 2, 600 + 10 * i, 2, 1'b1, 1, 0, i >= 10));
        seen = fetches_seen;
        wait_fetches(seen + 2, 3000);
        bist_start();
        bist_status(bist);
        if (bist !== BIST_REFUSED) fail($sformatf("BIST status %h after a start during traffic", bist));
        tap_reset_pulse();
        tap_check_idcode();
        bist_status(bist);
        if (bist !== BIST_REFUSED) fail($sformatf("BIST status %h after TAP reset", bist));
        if (ready_low_max > 100) fail("descriptor port went not ready after TAP reset");
        wait_idle(20000);
        command_and_wait(1);
        if (ready_low_max > 100) fail("descriptor port went not ready after TAP reset");
        expect_log('{1}, "TAP reset");

        // core resets at several phases of a configuration copy and a command
        reg_write(seg_count_reg(3), 32'h1);
        config_settle();
        for (int phase = 0; phase < 8; phase++) begin
            ahb_q.delete();
            ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, (phase % 2) ? 32'h4 : 32'h1));
            ahb_q.push_back(xfer(REG_COMMAND, 1'b1, 32'h1));
            ahb_run();
            if (ahb_q[0].error || ahb_q[1].error) fail("CHAN_EN and COMMAND writes refused");
            wait_cycles(phase);
            core_reset_assert();
            wait_status(CORE_READY | COMMAND_CANCELLED, COMMAND_CANCELLED, 200, "command cancelled by core reset");
            wait_cycles(10);
            core_reset_release();
            config_settle();
            wait_status(COMMAND_BUSY | COMMAND_CANCELLED, COMMAND_CANCELLED, 100, "cancelled command to finish");
            push(make_desc((phase % 2) * 2, 800 + phase, 0, 1'b1, 3, 0, 1'b1));
            wait_idle(3000);
            expect_log('{3}, $sformatf("configuration after a core reset %0d cycles into its copy", phase));
        end

        // AHB resets at several phases of a command, which then runs once or never
        for (int phase = 0; phase < 4; phase++) begin
            set_enables(4'h1);
            push_spec(make_desc(0, 900 + phase, 0, 1'b1, 0, 0, 1'b1), SAMPLES_RANGE, 0, 7);
            wait_idle(3000);
            command(0);
            repeat (phase) @(posedge ahb_hclk);
            if (cmd_q.size() > 0) maybe_command = cmd_q.pop_back();
            @(posedge ahb_hclk);
            #(AHB_DRIVE);
            ahb_hresetn = 1'b0;
            on_ahb_reset();
            repeat (2) @(posedge ahb_hclk);
            #(AHB_DRIVE);
            ahb_hresetn = 1'b1;
            config_settle();
            command(2);
            wait_readouts(5000);
            maybe_command = -1;
            if (!(readout_log.size() == 1 && readout_log[0] == 2)
                && !(readout_log.size() == 2 && readout_log[0] == 0 && readout_log[1] == 2))
                fail($sformatf("readouts %p around an AHB reset %0d cycles into a command", readout_log, phase));
            readout_log.delete();
        end
        command_and_wait(0);
        readout_log.delete();

        // test mode with the TAP clock and core_rst_n passed straight through
        core_reset_assert();
        wait_cycles(4);
        test_clock_select(1'b1);
        repeat (16) begin
            @(posedge tap_tck);
            #1;
            if (desc_ready || sample_ready) fail("west port ready in test mode with core_rst_n low");
        end
        @(negedge tap_tck);
        core_rst_n   = 1'b1;
        core_release = cycle;
        edges        = 0;
        while (!(desc_ready && sample_ready)) begin
            @(posedge tap_tck);
            #1;
            edges++;
            if (edges > 600) fail("west ports not ready in test mode after core_rst_n rose");
        end
        if (edges < 512) fail($sformatf("west ports ready %0d TCK cycles after core_rst_n rose in test mode", edges));
        core_reset_assert();
        wait_cycles(4);
        test_clock_select(1'b0);
        wait_cycles(8);
        core_reset_release();
        reg_write(seg_count_reg(3), 32'h1);
        set_enables(4'h1);
        push(make_desc(0, 1000, 1, 1'b1, 3, 0, 1'b1));
        wait_idle(3000);
        expect_log('{3}, "functional mode after test mode");

        // AHB resets with a crossing in flight
        for (int offset = 0; offset <= 4; offset++) ahb_reset_command_in_sync(offset);
        load_template_band(0, 0, 255);
        for (int offset = 1; offset <= 4; offset++) ahb_reset_template_in_sync(offset);
        command_after_ahb_reset_in_readout();
        command_held_over_ahb_reset();
        template_write_held_over_ahb_reset();
        template_owed_holds_issue();
    endtask

    // ========================================================================
    // AHB resets with a crossing in flight
    // ========================================================================

    // assert the AHB reset now and release it on an HCLK edge
    task automatic ahb_reset_pulse(int core_cycles);
        ahb_hresetn = 1'b0;
        on_ahb_reset();
        wait_cycles(core_cycles);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b1;
    endtask

    // AHB reset with a command in the core's synchronizer: the command is
    // served for its own plane or not at all
    task automatic ahb_reset_command_in_sync(int offset);
        longint done;
        longint waited;
        int     quiet;

        // full raster closed, its readout stalled
        reg_write(REG_CHAN_EN, 32'h1);
        reg_write(seg_count_reg(FULL_PLANE), 32'h1);
        config_settle();
        raster_hold = 1'b1;
        done        = readouts_done;
        push(make_desc(0, 2000 + offset, 0, 1'b0, 0, 0, 1'b1));
        `WAIT_CORE(raster_valid, 3000, "readout of the closed full raster")
        wait_cycles(20);

        // reset while the request crosses
        command(FULL_PLANE);
        #(offset * core_period);
        if (cmd_q.size() > 0) maybe_command = cmd_q.pop_back();
        ahb_reset_pulse(4);
        raster_hold = 1'b0;
        config_settle();

        // the closed plane, then the command's full raster or nothing
        `WAIT_CORE(readouts_done > done, 10000, "readout of the closed full raster")
        quiet  = 0;
        waited = 0;
        while (quiet < 200) begin
            @(posedge core_clk);
            quiet = raster_valid ? 0 : quiet + 1;
            waited++;
            if (waited > 10000) fail("raster port never fell quiet after an AHB reset with a command crossing");
        end
        if (ro_active) begin
            fail($sformatf("AHB reset %0d cycles after a COMMAND write: readout of plane %0d stopped after %0d of %0d words",
                           offset, ro_plane, ro_index, ro_words.size()));
            return;
        end
        maybe_command = -1;
        if (readout_log.size() == 1 && readout_log[0] == FULL_PLANE)
            $display("AHB reset %0d cycles after a COMMAND write: command dropped", offset);
        else if (readout_log.size() == 2 && readout_log[0] == FULL_PLANE && readout_log[1] == FULL_PLANE)
            $display("AHB reset %0d cycles after a COMMAND write: command served", offset);
        else
            fail($sformatf("readouts %p around an AHB reset %0d cycles after a COMMAND write", readout_log, offset));
        readout_log.delete();
    endtask

    // AHB reset with a template write in the core's synchronizer: the posted
    // word lands whole at its own address or not at all
    task automatic ahb_reset_template_in_sync(int offset);

        // word 5 flags every sample, template 0 flags none
        reg_write(REG_CHAN_EN, 32'h1);
        reg_write(seg_count_reg(FULL_PLANE), 32'h1);
        config_settle();
        write_template_word_posted(5, 64'h00FF_00FF_00FF_00FF);
        #(offset * core_period);
        doubt_word    = 5;
        doubt_landed  = 0;
        doubt_dropped = 0;
        ahb_reset_pulse(4);
        reg_check(REG_TMPL_HI, 32'h0, "after AHB reset");

        // one segment at row 50 in every column
        reg_write(REG_CHAN_EN, 32'h1);
        reg_write(seg_count_reg(FULL_PLANE), 32'h1);
        config_settle();
        push_spec(make_desc(0, 2100 + offset, 0, 1'b0, 0, 0, 1'b1), SAMPLES_RANGE, 100, 100);
        wait_idle(10000);
        expect_log('{FULL_PLANE}, $sformatf("AHB reset %0d cycles after a template post", offset));
        if (doubt_landed + doubt_dropped == 0)
            fail("no hit in the columns of a template word posted before an AHB reset");
        else if (doubt_landed != 0 && doubt_dropped != 0)
            fail($sformatf("template word posted before an AHB reset flags %0d of its columns and not %0d",
                           doubt_landed, doubt_dropped));
        else if (doubt_landed != 0)
            $display("AHB reset %0d cycles after a template post: word written", offset);
        else
            $display("AHB reset %0d cycles after a template post: word dropped", offset);
        doubt_word = -1;
        write_template_word(5, band(0, 255));
    endtask

    // A command accepted after an AHB reset that came during a commanded
    // readout is served as soon as that readout ends, ahead of any issue
    task automatic command_after_ahb_reset_in_readout();
        logic [31:0] status;
        longint      done;
        longint      seen;

        // commanded full-raster readout, stalled
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        set_enables(4'h1);
        raster_hold = 1'b1;
        done        = readouts_done;
        command(FULL_PLANE);
        `WAIT_CORE(raster_valid, 3000, "first word of the commanded readout")
        wait_cycles(200);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(4);

        // new command and a segment while the readout still stalls
        set_enables(4'h1);
        read_status(status);
        if (status & COMMAND_BUSY) fail($sformatf("STATUS %h after an AHB reset during a commanded readout", status));
        command(2);
        seen = fetches_seen;
        push_spec(make_desc(0, 1, 0, 1'b0, 0, 0, 1'b1), SAMPLES_RANGE, 150, 150);
        wait_cycles(300);
        raster_hold = 1'b0;

        // quarter plane 2 read before the fetch, hits kept in the full raster
        `WAIT_CORE(readouts_done >= done + 2, 12000, "the two commanded readouts")
        if (fetches_seen != seen) fail("segment fetched ahead of a command accepted after an AHB reset");
        wait_idle(5000);
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE, 2, FULL_PLANE}, "command accepted after an AHB reset during a commanded readout");
    endtask

    // A command accepted after an AHB reset waits in the core behind a
    // stalled readout. A second AHB reset, long after the command crossed,
    // must not lose it.
    task automatic command_held_over_ahb_reset();
        logic [31:0] status;
        longint      done;
        longint      seen;
        int          stall_cycles;
        int          reset_gap;
        int          reset_length;

        stall_cycles = $urandom_range(200, 20);
        reset_gap    = $urandom_range(600, 60);
        reset_length = $urandom_range(8, 2);

        // commanded full-raster readout, stalled, then an AHB reset
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        set_enables(4'h1);
        raster_hold = 1'b1;
        done        = readouts_done;
        command(FULL_PLANE);
        `WAIT_CORE(raster_valid, 3000, "first word of the commanded readout")
        wait_cycles(stall_cycles);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(4);

        // plane 2 command, held behind the stalled readout
        set_enables(4'h1);
        read_status(status);
        if (status & COMMAND_BUSY) fail($sformatf("STATUS %h after an AHB reset during a commanded readout", status));
        command(2);

        // second AHB reset
        wait_cycles(reset_gap);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(reset_length);
        set_enables(4'h1);

        // segment pushed while the readout still stalls
        seen = fetches_seen;
        push_spec(make_desc(0, 1, 0, 1'b0, 0, 0, 1'b1), SAMPLES_RANGE, 150, 150);
        wait_cycles(300);
        raster_hold = 1'b0;

        // full raster, then plane 2, then the fetch
        `WAIT_CORE(readouts_done >= done + 2, 12000, "the full-raster and plane 2 readouts")
        if (fetches_seen != seen) fail("segment fetched ahead of a command held over a second AHB reset");
        wait_idle(5000);
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE, 2, FULL_PLANE},
                   $sformatf("command held over an AHB reset of %0d cycles, %0d cycles after it", reset_length, reset_gap));
        $display("AHB reset of %0d cycles, %0d cycles after a COMMAND write held by the core: command served",
                 reset_length, reset_gap);
    endtask

    // A template write accepted after an AHB reset waits in the core behind a
    // write that a segment with no samples yet holds back. A second AHB reset
    // must not lose it.
    task automatic template_write_held_over_ahb_reset();
        logic [31:0] status;
        int          gap_pct;
        int          first_gap;
        int          first_length;
        int          second_gap;
        int          second_length;
        bit          flagged;

        first_gap     = $urandom_range(290, 60);
        first_length  = $urandom_range(8, 2);
        second_gap    = $urandom_range(300, 60);
        second_length = $urandom_range(8, 2);

        // templates 5 and 7 flag no sample
        load_template_band(5, 0, 255);
        load_template_band(7, 0, 255);
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        set_enables(4'h1);

        // template 5 segment fetched, samples withheld
        gap_pct        = sample_gap_pct;
        sample_gap_pct = 100;
        push_spec(make_desc(0, 10, 0, 1'b0, 0, 5, 1'b1), SAMPLES_RANGE, 150, 150);
        `WAIT_CORE(ctrl_q.size() == 1, 3000, "the fetch of the template 5 segment")

        // template 5 word 15, held behind that segment; a low limit above
        // the high one flags every sample
        write_template_word_posted(5 * 32 + 15, band(255, 0));
        wait_cycles(first_gap);
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("template write landed under a segment that uses its template");
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(first_length);

        // template 7 word 3, posted behind it
        set_enables(4'h1);
        write_template_word_posted(7 * 32 + 3, band(255, 0));

        // second AHB reset
        wait_cycles(second_gap);
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(second_length);
        set_enables(4'h1);

        // samples back, one more segment on each template
        sample_gap_pct = gap_pct;
        push_spec(make_desc(0, 20, 0, 1'b0, 0, 5, 1'b1), SAMPLES_RANGE, 150, 150);
        push_spec(make_desc(0, 30, 0, 1'b0, 0, 7, 1'b1), SAMPLES_RANGE, 150, 150);
        wait_idle(10000);

        // The readout is checked against the model, so make sure first that
        // the model flags the columns of both words at row 75 and no others
        for (int column = 0; column < 128; column++) begin
            flagged = (column >> 2) == 3 || (column >> 2) == 15;
            if (model.raster[column][75][15] != flagged)
                fail($sformatf("model holds flag %b in column %0d after template words 175 and 227 were written",
                               model.raster[column][75][15], column));
        end
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE}, $sformatf("template write held over an AHB reset of %0d cycles, %0d cycles after it",
                                            second_length, second_gap));
        $display("AHB reset of %0d cycles, %0d cycles after a template post held by the core: word written",
                 second_length, second_gap);

        // templates 5 and 7 back to flagging nothing
        write_template_word(5 * 32 + 15, band(0, 255));
        write_template_word(7 * 32 + 3, band(0, 255));
    endtask

    // A template write posted after an AHB reset waits in the core behind a
    // write that a segment with no samples yet holds back. While it waits no
    // segment issues, so every segment on its template that is queued or
    // arrives meanwhile renders with the new word.
    task automatic template_owed_holds_issue();
        logic [31:0] status;
        int          first_template;
        int          second_template;
        int          first_word;
        int          second_word;
        int          value;
        int          segments;
        bit          queued_first;
        string       arrival;
        int          first_gap;
        int          reset_length;
        int          post_gap;
        int          hold_gap;
        int          gap_pct;
        longint      seen;
        longint      issued_waiting;
        bit          flagged;

        first_template  = $urandom_range(7, 0);
        second_template = (first_template + $urandom_range(7, 1)) % 8;
        first_word      = $urandom_range(31, 0);
        second_word     = $urandom_range(31, 0);
        value           = $urandom_range(247, 8);
        segments        = $urandom_range(3, 1);
        queued_first    = chance(50);
        first_gap       = $urandom_range(290, 60);
        reset_length    = $urandom_range(8, 2);
        post_gap        = $urandom_range(200, 16);
        hold_gap        = $urandom_range(400, 60);

        // both templates flag no sample
        load_template_band(first_template, 0, 255);
        load_template_band(second_template, 0, 255);
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        set_enables(4'h1);

        // first template segment fetched, samples withheld
        gap_pct        = sample_gap_pct;
        sample_gap_pct = 100;
        push_spec(make_desc(0, 10, 0, 1'b0, 0, first_template, 1'b1), SAMPLES_RANGE, value, value);
        `WAIT_CORE(ctrl_q.size() == 1, 3000, "the fetch of the segment on the first template")

        // first write, pending behind that segment, then an AHB reset
        write_template_word_posted(first_template * 32 + first_word, band(255, 0));
        wait_cycles(first_gap);
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("template write landed under a segment that uses its template");
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_reset_pulse(reset_length);
        config_settle();

        // second write, owed behind the first; its segments either wait in
        // the ring of a disabled channel or arrive after the post
        if (queued_first) begin
            arrival = "queued";
            for (int i = 0; i < segments; i++)
                push_spec(make_desc(0, 20 + 10 * i, 0, 1'b0, 0, second_template, 1'b1), SAMPLES_RANGE, value, value);
        end else begin
            arrival = "arriving";
            set_enables(4'h1);
        end
        write_template_word_posted(second_template * 32 + second_word, band(255, 0));
        seen = fetches_seen;

        // The post crosses into the core some cycles after its AHB transfer
        // ends, while the bench model takes the word at once, so the segments
        // become eligible only after a gap of at least 16 core cycles
        wait_cycles(post_gap);
        if (queued_first) begin
            set_enables(4'h1);
        end else begin
            for (int i = 0; i < segments; i++) begin
                push_spec(make_desc(0, 20 + 10 * i, 0, 1'b0, 0, second_template, 1'b1), SAMPLES_RANGE, value, value);
                wait_cycles($urandom_range(80, 0));
            end
        end
        wait_cycles(hold_gap);

        // both writes still wait; samples back
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("TEMPLATE_BUSY low while the first write waits behind a segment with no samples");
        issued_waiting = fetches_seen - seen;
        sample_gap_pct = gap_pct;
        wait_idle(10000);
        wait_status(TEMPLATE_BUSY, 32'h0, 100, "both template writes");

        // one more segment on the first template, now with its new word
        push_spec(make_desc(0, 100, 0, 1'b0, 0, first_template, 1'b1), SAMPLES_RANGE, value, value);
        wait_idle(10000);

        // The readout is checked against the model, which takes each word at
        // its post, so make sure first that the model flags the columns of
        // both words at the samples' row and no others
        for (int column = 0; column < 128; column++) begin
            flagged = (column >> 2) == first_word || (column >> 2) == second_word;
            if (model.raster[column][value >> 1][15] != flagged)
                fail($sformatf("model holds flag %b in column %0d after template words %0d and %0d were written",
                               model.raster[column][value >> 1][15], column,
                               first_template * 32 + first_word, second_template * 32 + second_word));
        end
        $display("template %0d word %0d owed behind template %0d word %0d (%s, %0d segments): %0d issued while it waited",
                 second_template, second_word, first_template, first_word,
                 arrival, segments, issued_waiting);
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE}, $sformatf("%0d segments on template %0d behind its write owed over an AHB reset",
                                            segments, second_template));

        // both templates back to flagging nothing
        write_template_word(first_template * 32 + first_word, band(0, 255));
        write_template_word(second_template * 32 + second_word, band(0, 255));
    endtask

    // Switch the clock muxes while TCK and HCLK are both low, so that the AHB
    // domain, which is not in reset, sees no extra edge
    task automatic test_clock_select(bit test);
        @(negedge tap_tck);
        if (ahb_hclk) @(negedge ahb_hclk);
        test_mode = test;
    endtask

    // a template write posted without waiting for it to land
    task automatic write_template_word_posted(int addr, logic [63:0] data);
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_TMPL_ADDR, 1'b1, 32'(addr)));
        ahb_q.push_back(xfer(REG_TMPL_LO, 1'b1, data[31:0]));
        ahb_q.push_back(xfer(REG_TMPL_HI, 1'b1, data[63:32]));
        ahb_run();
        foreach (ahb_q[i]) if (ahb_q[i].error) fail($sformatf("template write %0d refused", addr));
    endtask

    // ========================================================================
    // test=templates: writes during rendering
    // ========================================================================

    task automatic run_templates();
        logic [31:0] status;
        longint      seen;
        longint      total;
        watchdog_ns = 600000.0;
        bring_up();
        load_template_band(0, 16, 239);
        load_template_band(1, 64, 191);
        load_template_band(2, 100, 155);
        set_enables(4'h1);

        // S3 waits in the fetch register with template 1 while a write to it is posted
        fetch_limit = 3;
        for (int i = 0; i < 6; i++) push(make_desc(0, 100 + 10 * i, 1, 1'b1, 0, 1, i == 5));
        push(make_desc(0, 200, 1, 1'b1, 0, 2, 1'b1));
        wait_fetches(2, 3000);

        // template 2 is not in use and lands during rendering
        write_template_word_posted(2 * 32 + 7, band(50, 200));
        wait_status(TEMPLATE_BUSY, 32'h0, 60, "write to a template not in use");
        `WAIT_CORE(issued_q.size() == 1 && fetches_taken == 3, 3000, "the fourth fetch held")

        // template 1 is in use by the held segment
        write_template_word_posted(1 * 32 + 5, band(120, 130));
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("TEMPLATE_BUSY low with a write to a template in use");
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_TMPL_ADDR, 1'b1, 32'h41));
        ahb_q.push_back(xfer(REG_TMPL_LO, 1'b1, 32'hDEAD_BEEF));
        ahb_q.push_back(xfer(REG_TMPL_HI, 1'b1, 32'h0));
        ahb_run();
        if (ahb_q[0].error || ahb_q[1].error || !ahb_q[2].error)
            fail("refused template write while TEMPLATE_BUSY not answered as expected");
        wait_cycles(300);
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("template write landed while a segment using it was issued");
        fetch_limit = 64'h7FFF_FFFF_FFFF;
        wait_idle(10000);
        wait_status(TEMPLATE_BUSY, 32'h0, 100, "template write after its segment");
        command_and_wait(0);

        // template 0 in steady use: the write lands well before the run ends
        default_spec = '{SAMPLES_RANGE, 16, 239};
        total = 40;
        seen  = fetches_seen;
        for (int i = 0; i < total; i++) push(make_desc(0, 1000 + 10 * i, 0, 1'b1, 1, 0, i == total - 1));
        wait_fetches(seen + 4, 3000);
        write_template_word_posted(9, band(8, 247));
        wait_status(TEMPLATE_BUSY, 32'h0, 200, "write to a template in steady use");
        if (fetches_seen - seen > total - 10)
            fail($sformatf("template write waited for %0d of %0d segments", fetches_seen - seen, total));
        wait_idle(10000);
        command_and_wait(1);
        expect_log('{0, 1}, "template readouts");
    endtask

    // ========================================================================
    // test=bist: TAP, memory BIST refused and run, replay after it
    // ========================================================================

    task automatic run_bist();
        logic [31:0] value;
        logic [31:0] status;
        logic [15:0] bist;
        logic        tdo;
        longint      low_before;
        longint      seen;
        real         race_delays [4] = '{0.0, 40.0, 80.0, 120.0};
        int          polls;
        watchdog_ns = 900000.0;
        bring_up();

        // IDCODE after reset, BYPASS, and reset by TMS
        tap_check_idcode();
        tap_ir(IR_BYPASS);
        tap_dr(9, 32'h0B5, value);
        if (value[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS shifted %h", value[8:0]));
        tap_ir(4'b0011);
        tap_dr(9, 32'h14A, value);
        if (value[8:0] !== {8'h4A, 1'b0}) fail($sformatf("unused instruction shifted %h", value[8:0]));
        repeat (5) tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_check_idcode();

        // a start during traffic is refused
        load_template_band(0, 16, 239);
        set_enables(4'h1);
        for (int i = 0; i < 8; i++) push(make_desc(0, 100 + 10 * i, 2, 1'b1, 0, 0, i == 7));
        wait_fetches(2, 3000);
        bist_start();
        bist_status(bist);
        if (bist !== BIST_REFUSED) fail($sformatf("BIST status %h after a start during traffic", bist));
        wait_idle(20000);
        command_and_wait(0);

        // a start while idle runs and passes
        set_enables(4'hF);
        ready_low_max = 0;
        bist_start();
        bist_status(bist);
        if (bist !== BIST_BUSY) fail($sformatf("BIST status %h just after a start while idle", bist));

        // a second start during the run is decided at its end, behind a
        // template write that the run holds back
        write_template_word_posted(3 * 32 + 9, band(70, 90));
        bist_start();
        read_status(status);
        if (!(status & TEMPLATE_BUSY)) fail("template write landed during a BIST run");
        polls = 0;
        do begin
            tap_idle(100);
            bist_status(bist);
            polls++;
            if (polls > 40) fail("BIST run never ends");
        end while (bist & BIST_BUSY);
        if (bist !== (BIST_DONE | BIST_REFUSED))
            fail($sformatf("BIST status %h at the end of a run with a start and a template write behind it", bist));
        if (ready_low_max < 5120) fail($sformatf("descriptor port not ready for only %0d cycles of a BIST run", ready_low_max));
        model.bist_end();
        model.write_template(3 * 32 + 9, band(70, 90));
        wait_status(TEMPLATE_BUSY, 32'h0, 200, "template write held back by a BIST run");

        // the run empties every head, so nothing issues until descriptors arrive
        seen = fetches_seen;
        wait_cycles(400);
        if (fetches_seen != seen) fail("segment issued after a BIST run with nothing pushed");
        for (int c = 0; c < 4; c++) push(make_desc(3 - c, 250 - 10 * c, c, 1'b1, 1, 3, 1'b1));
        wait_idle(5000);
        set_enables(4'h1);

        // a TAP reset alone starts no second run
        tap_reset_pulse();
        tap_check_idcode();
        wait_cycles(50);
        bist_status(bist);
        if (bist !== (BIST_DONE | BIST_REFUSED)) fail($sformatf("BIST status %h after TAP reset", bist));

        // templates are zero until loaded; raster and queues are clear
        ready_low_max = 0;
        push_spec(make_desc(0, 300, 0, 1'b1, 1, 3, 1'b1), SAMPLES_RANGE, 1, 255);
        wait_idle(3000);
        load_template_band(0, 16, 239);
        for (int i = 0; i < 4; i++) push(make_desc(0, 400 + 10 * i, i % 4, 1'b1, 0, 0, i == 3));
        wait_idle(5000);
        command_and_wait(0);
        command_and_wait(1);
        if (ready_low_max > 100) fail("descriptor port not ready after the BIST run");

        // a core reset alone starts no run and clears the status
        core_reset_assert();
        wait_cycles(20);
        core_reset_release();
        config_settle();
        ready_low_max = 0;
        bist_status(bist);
        if (bist !== 16'h0) fail($sformatf("BIST status %h after core reset", bist));
        wait_cycles(600);
        if (ready_low_max > 100) fail("descriptor port went not ready after core reset");
        push(make_desc(0, 500, 1, 1'b1, 2, 0, 1'b1));
        wait_idle(3000);
        command_and_wait(2);

        // template writes racing a start
        foreach (race_delays[trial]) bist_race(2 * 32 + trial, band(40 + trial, 200 - trial), race_delays[trial]);
        push(make_desc(0, 600, 1, 1'b1, 2, 2, 1'b1));
        wait_idle(3000);
        command_and_wait(2);

        // a start synchronized during a run, then a TAP reset
        bist_start_kept_through_tap_reset();
    endtask

    // A TMPL_DATA_HI write lands at a set delay after the BIST start enters
    // Update-DR. The start is refused, or it runs with the word written
    // before the run (and cleared by it) or after the run.
    task automatic bist_race(int address, logic [63:0] word, real delay_ns);
        logic [15:0] bist;
        logic [31:0] status;
        bit          taken;
        bit          late;
        int          polls;
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_TMPL_ADDR, 1'b1, 32'(address)));
        ahb_q.push_back(xfer(REG_TMPL_LO, 1'b1, word[31:0]));
        ahb_run();
        fork
            bist_start();
            begin
                wait (tap_state == UPD_DR);
                #(delay_ns);
                reg_write(REG_TMPL_HI, word[63:32]);
            end
        join
        bist_status(bist);
        read_status(status);
        taken = bist[0];
        late  = (status & TEMPLATE_BUSY) != 0;
        $display("BIST race at %0.1f ns: %s, template word %s", delay_ns, taken ? "run" : "refused",
                 late ? "waits for the run" : "written");
        if (taken == bist[2]) fail($sformatf("BIST status %h after a start racing a template write", bist));
        if (!taken && late) fail("template write still pending after a refused BIST start");
        if (!taken) return;

        // STATUS is read ahead of the BIST status, so a busy run seen after
        // a free template buffer means that the word was written during the run
        polls = 0;
        do begin
            tap_idle(100);
            read_status(status);
            bist_status(bist);
            polls++;
            if (polls > 40) fail("BIST run never ends");
            if (late && (bist & BIST_BUSY) && !(status & TEMPLATE_BUSY))
                fail("template write landed during a BIST run");
        end while (bist & BIST_BUSY);
        model.bist_end();
        if (late) model.write_template(address, word);
        wait_status(TEMPLATE_BUSY, 32'h0, 200, "template write after the BIST run");
    endtask

    // A second start enters Update-DR during a run, TCK stops 12 cycles
    // later, and a TAP reset well after that returns the request low. The
    // core has synchronized the start, so it is decided at the end of the
    // run and, with the core idle, a second run follows.
    task automatic bist_start_kept_through_tap_reset();
        logic [31:0] unused;
        logic [15:0] bist;
        int          start_gap;
        int          reset_gap;
        int          reset_length;
        longint      update_cycle;
        longint      stop_cycle;
        longint      low_begin [$];
        longint      low_end [$];
        longint      first_length;
        longint      second_length;
        bit          watching;
        bit          ports_low;
        bit          second_run;

        start_gap    = $urandom_range(2950, 100);
        reset_gap    = $urandom_range(600, 60);
        reset_length = $urandom_range(50, 5);

        // idle core, channel 0 only, no segment counts
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        set_enables(4'h1);
        wait_idle(3000);

        watching  = 1'b1;
        ports_low = 1'b0;
        fork
            // stretches with both west ports not ready
            while (watching) begin
                @(posedge core_clk);
                #(CORE_DRIVE);
                if (!ports_low && !desc_ready && !sample_ready) begin
                    ports_low = 1'b1;
                    low_begin.push_back(cycle);
                end else if (ports_low && (desc_ready || sample_ready)) begin
                    ports_low = 1'b0;
                    low_end.push_back(cycle);
                end
            end

            begin
                // first run
                bist_start();
                `WAIT_CORE(low_begin.size() > 0, 200, "the first BIST run")

                // second start, then TCK stops
                `WAIT_CORE(cycle >= low_begin[0] + start_gap, 3000, "the second BIST start")
                fork
                    tap_dr(1, 32'h1, unused);
                    begin
                        wait (tap_state == UPD_DR);
                        update_cycle = cycle;
                    end
                join
                tap_idle(11);
                @(negedge tap_tck);
                force tap_tck = 1'b0;
                stop_cycle = cycle;

                // The agent does not see a reset while TCK is stopped, so
                // its state follows the TAP into Test-Logic-Reset here
                wait_cycles(reset_gap);
                #(core_period * 0.37);
                test_rst_n = 1'b0;
                tap_state  = TLR;
                wait_cycles(reset_length);
                #(core_period * 0.37);
                test_rst_n = 1'b1;

                // end of the first run, then the second
                `WAIT_CORE(low_end.size() > 0, 6000, "the end of the first BIST run")
                repeat (200) if (low_begin.size() < 2) @(posedge core_clk);
                second_run = (low_begin.size() > 1);
                if (second_run) `WAIT_CORE(low_end.size() > 1, 6000, "the end of the second BIST run")
                watching = 1'b0;
            end
        join

        // TCK back, BIST status
        release tap_tck;
        tap_idle(2);
        bist_status(bist);
        model.bist_end();

        // first run whole, second run after it, then done
        $display("BIST start %0d cycles into a run, TCK stopped %0d cycles later, TAP reset of %0d cycles after %0d more",
                 update_cycle - low_begin[0], stop_cycle - update_cycle, reset_length, reset_gap);
        first_length = low_end[0] - low_begin[0];
        if (first_length < 5120 || first_length > 5200) begin
            fail($sformatf("west ports not ready for %0d cycles in a BIST run with a TAP reset during it", first_length));
            return;
        end
        if (!second_run) begin
            fail($sformatf("no BIST run after a start synchronized %0d cycles into a run and a TAP reset %0d cycles after TCK stopped; BIST status %h",
                           update_cycle - low_begin[0], reset_gap, bist));
            return;
        end
        second_length = low_end[1] - low_begin[1];
        if (second_length < 5120 || second_length > 5200)
            fail($sformatf("west ports not ready for %0d cycles in the second BIST run", second_length));
        if (bist !== BIST_DONE)
            fail($sformatf("BIST status %h after the second run", bist));
        $display("BIST runs of %0d and %0d cycles, %0d cycles apart", first_length, second_length,
                 low_begin[1] - low_end[0]);
    endtask

    // ========================================================================
    // test=flags: sticky flags, limits, back-pressured readout, no merging
    // ========================================================================

    task automatic run_flags();
        int carry_decims [8] = '{3, 2, 3, 3, 2, 3, 3, 3};
        watchdog_ns = 600000.0;
        bring_up();
        load_template_band(0, 64, 191);
        load_template_band(1, 0, 255);
        set_enables(4'h1);
        reg_write(seg_count_reg(0), 32'd2);
        reg_write(seg_count_reg(1), 32'd1);
        config_settle();

        // beats with no fetch outstanding are dropped
        stray_left = 3;
        `WAIT_CORE(stray_left == 0, 200, "stray beats")
        wait_cycles(20);

        // a flag stays set through in-limit hits until the bin is read
        raster_ready_pct = 40;
        push_spec(make_desc(0, 100, 0, 1'b1, 0, 0, 1'b0), SAMPLES_RANGE, 10, 10);
        push_spec(make_desc(0, 110, 1, 1'b1, 0, 1, 1'b0), SAMPLES_RANGE, 12, 12);
        push_spec(make_desc(0, 120, 0, 1'b1, 0, 1, 1'b0), SAMPLES_RANGE, 12, 12);
        push_spec(make_desc(0, 130, 2, 1'b1, 0, 1, 1'b1), SAMPLES_RANGE, 13, 13);
        wait_idle(20000);

        // samples on and beside the limits
        push_spec(make_desc(0, 200, 3, 1'b1, 1, 0, 1'b1), SAMPLES_RANGE, 60, 68);
        wait_idle(10000);
        push_spec(make_desc(0, 210, 3, 1'b1, 1, 0, 1'b1), SAMPLES_RANGE, 187, 195);
        wait_idle(10000);
        expect_log('{0, 0, 1, 1}, "sticky flags and limits");

        // eight samples per column, every one in a word of its own
        raster_ready_pct = 100;
        default_spec = '{SAMPLES_NOMERGE, 0, 0};
        rate_clear();
        for (int i = 0; i < 8; i++) push(make_desc(0, 300 + 10 * i, 3, 1'b0, 0, 1, i == 7));
        wait_idle(10000);
        // six entries hold the second beat of each column for four cycles
        report_rate("nomerge_samples_per_clock", 1.33, 1'b0);
        command_and_wait(FULL_PLANE);

        // counts carried past 16, 32 and 48 in every bin of every bank
        default_spec = '{SAMPLES_RANGE, 0, 255};
        foreach (carry_decims[i])
            push_spec(make_desc(0, 400 + 10 * i, carry_decims[i], 1'b0, 0, 1, i == 7), SAMPLES_STEPS, 64, 64);
        wait_idle(20000);
        command_and_wait(FULL_PLANE);

        // two words of one bank per column, the worst case for the free-entry check
        rate_clear();
        for (int i = 0; i < 4; i++)
            push_spec(make_desc(0, 500 + 10 * i, 3, 1'b0, 0, 1, i == 3), SAMPLES_PAIRS, 64, 96);
        wait_idle(20000);
        report_rate("pairs_samples_per_clock", 0.0, 1'b0);
        command_and_wait(FULL_PLANE);
        expect_log('{FULL_PLANE, FULL_PLANE, FULL_PLANE}, "carries and paired words");
    endtask

    // ========================================================================
    // test=ahb: register map, responses, access while the core is in reset
    // ========================================================================

    task automatic run_ahb();
        logic [31:0] status;
        longint      accepted;
        longint      seen;
        logic [11:0] unmapped [7] = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h400, 12'hFFC};
        logic [2:0]  sizes [5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
        watchdog_ns = 400000.0;
        repeat (4) @(posedge ahb_hclk);
        repeat (4) begin
            @(posedge ahb_hclk);
            #(AHB_DRIVE);
            if (ahb_hreadyout !== 1'b1) fail("HREADYOUT low during AHB reset");
        end
        wait_cycles(4);

        // first cycle out of AHB reset, core still in reset
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b1;
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_ID, 1'b0, 32'h0));
        ahb_q.push_back(xfer(REG_STATUS, 1'b0, 32'h0));
        ahb_run();
        if (ahb_q[0].rdata !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after reset", ahb_q[0].rdata));
        if (ahb_q[1].rdata !== CONFIG_BUSY) fail($sformatf("STATUS reads %h with the core in reset", ahb_q[1].rdata));
        reg_check(REG_CHAN_EN, 32'h0);
        reg_check(REG_COMMAND, 32'h0);
        for (int p = 0; p < PLANES; p++) reg_check(seg_count_reg(p), 32'h0);
        reg_check(REG_TMPL_ADDR, 32'h0);
        reg_check(REG_TMPL_LO, 32'h0);
        reg_check(REG_TMPL_HI, 32'h0);

        // configuration writes during core reset, commands refused
        reg_write(REG_CHAN_EN, 32'h4);
        reg_write(seg_count_reg(4), 32'h1);
        reg_write(REG_COMMAND, 32'h4, 1'b1);
        reg_write(REG_TMPL_HI, 32'h0, 1'b1);
        reg_check(REG_STATUS, CONFIG_BUSY, "during core reset");
        begin
            logic tdo;
            tap_step(1'b0, 1'b0, tdo, 1'b1);
        end
        core_reset_release();
        config_settle();
        reg_check(REG_STATUS, CORE_READY, "after core reset");
        load_template_band(2, 30, 225);
        push(make_desc(2, 50, 1, 1'b0, 0, 2, 1'b1));
        wait_idle(8000);
        expect_log('{FULL_PLANE}, "configuration written during core reset");

        // read and write of every register; a copy is marked at once
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'hFFFF_FFFF));
        ahb_q.push_back(xfer(REG_STATUS, 1'b0, 32'h0));
        ahb_run();
        if (ahb_q[1].rdata !== (CORE_READY | CONFIG_BUSY))
            fail($sformatf("STATUS %h just after a CHAN_EN write", ahb_q[1].rdata));
        reg_check(REG_CHAN_EN, 32'hF);
        for (int p = 0; p < PLANES; p++) begin
            reg_write(seg_count_reg(p), 32'hFFF0_A5C0 | p);
            reg_check(seg_count_reg(p), 32'h0000_A5C0 | p);
        end
        reg_write(REG_TMPL_ADDR, 32'h1FF);
        reg_check(REG_TMPL_ADDR, 32'hFF);
        reg_write(REG_TMPL_LO, 32'h1234_5678);
        reg_check(REG_TMPL_LO, 32'h1234_5678);
        reg_write(REG_TMPL_HI, 32'h9ABC_DEF0);
        reg_check(REG_TMPL_HI, 32'h9ABC_DEF0);
        wait_status(TEMPLATE_BUSY, 32'h0, 200, "template write");
        config_settle();
        reg_check(REG_ID, ID_VALUE);
        reg_write(REG_ID, 32'h0);
        reg_check(REG_ID, ID_VALUE, "after a write to a read-only register");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_check(REG_STATUS, CORE_READY, "after a write to STATUS");

        // other sizes get ERROR and change nothing
        foreach (sizes[i]) begin
            ahb_q.delete();
            ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h0, sizes[i]));
            ahb_q.push_back(xfer(REG_CHAN_EN, 1'b0, 32'h0, sizes[i]));
            ahb_run();
            if (!ahb_q[0].error || !ahb_q[1].error) fail($sformatf("size %0d transfer not refused", sizes[i]));
        end
        reg_check(REG_CHAN_EN, 32'hF, "after refused sizes");

        // IDLE, BUSY and unselected transfers do nothing
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h1, 3'd2, HTRANS_IDLE));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h2, 3'd2, HTRANS_BUSY));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h3, 3'd2, HTRANS_NONSEQ, 1'b0));
        ahb_run();
        reg_check(REG_CHAN_EN, 32'hF, "after IDLE, BUSY and unselected transfers");

        // unmapped addresses
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 32'hFFFF_FFFF);
            reg_check(unmapped[i], 32'h0);
        end
        reg_check(REG_CHAN_EN, 32'hF, "after unmapped writes");
        reg_check(REG_TMPL_ADDR, 32'hFF, "after unmapped writes");

        // back-to-back write and read
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h6));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b0, 32'h0));
        ahb_q.push_back(xfer(seg_count_reg(1), 1'b1, 32'h3));
        ahb_q.push_back(xfer(seg_count_reg(1), 1'b0, 32'h0));
        ahb_q.push_back(xfer(seg_count_reg(2), 1'b0, 32'h0));
        ahb_run();
        if (ahb_q[1].rdata !== 32'h6 || ahb_q[3].rdata !== 32'h3 || ahb_q[4].rdata !== 32'h0000_A5C2)
            fail($sformatf("back-to-back reads %h %h %h", ahb_q[1].rdata, ahb_q[3].rdata, ahb_q[4].rdata));
        for (int p = 0; p < PLANES; p++) reg_write(seg_count_reg(p), 32'h0);
        reg_write(REG_CHAN_EN, 32'h0);
        config_settle();

        // refused commands
        for (int plane = 5; plane < 8; plane++) reg_write(REG_COMMAND, 32'(plane), 1'b1);
        read_status(status);
        if (status & (COMMAND_BUSY | COMMAND_CANCELLED)) fail($sformatf("STATUS %h after refused commands", status));
        raster_hold = 1'b1;
        command(3);
        read_status(status);
        if (!(status & COMMAND_BUSY)) fail("COMMAND_BUSY low after a command");
        reg_write(REG_COMMAND, 32'h2, 1'b1);
        wait_cycles(200);
        read_status(status);
        if (!(status & COMMAND_BUSY)) fail("COMMAND_BUSY low while its readout is held");
        raster_hold = 1'b0;
        wait_readouts(5000);
        expect_log('{3}, "one command of two");

        // address phases held by another slave's wait states are taken once
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h9, 3'd2, HTRANS_NONSEQ, 1'b1, 3));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b0, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
        ahb_q.push_back(xfer(REG_ID, 1'b0, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, 2));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h0, 3'd1, HTRANS_NONSEQ, 1'b1, 2));
        ahb_q.push_back(xfer(seg_count_reg(2), 1'b1, 32'h7, 3'd2, HTRANS_NONSEQ, 1'b1, 1));
        ahb_q.push_back(xfer(seg_count_reg(2), 1'b0, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, 1));
        ahb_run();
        if (ahb_q[1].rdata !== 32'h9 || ahb_q[2].rdata !== ID_VALUE || ahb_q[5].rdata !== 32'h7)
            fail($sformatf("reads behind held address phases %h %h %h", ahb_q[1].rdata, ahb_q[2].rdata,
                           ahb_q[5].rdata));
        if (ahb_q[0].error || ahb_q[1].error || ahb_q[2].error || !ahb_q[3].error || ahb_q[4].error)
            fail("held address phases answered with the wrong responses");
        reg_write(seg_count_reg(2), 32'h0);
        reg_write(REG_CHAN_EN, 32'h0);
        config_settle();

        ahb_q.delete();
        ahb_q.push_back(xfer(REG_COMMAND, 1'b1, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b1, 3));
        ahb_run();
        if (ahb_q[0].error) fail("held COMMAND write refused");
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_TMPL_ADDR, 1'b1, 32'h45, 3'd2, HTRANS_NONSEQ, 1'b1, 2));
        ahb_q.push_back(xfer(REG_TMPL_LO, 1'b1, 32'hC000_C000, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
        ahb_q.push_back(xfer(REG_TMPL_HI, 1'b1, 32'hC000_C000, 3'd2, HTRANS_NONSEQ, 1'b1, 3));
        ahb_run();
        foreach (ahb_q[i]) if (ahb_q[i].error) fail("held template write refused");
        wait_status(TEMPLATE_BUSY, 32'h0, 200, "held template write");
        wait_readouts(5000);
        expect_log('{1}, "held COMMAND write");

        // core reset alone: AHB side stays up, configuration copied again
        reg_write(REG_CHAN_EN, 32'h2);
        config_settle();
        core_reset_assert();
        wait_status(CORE_READY, 32'h0, 100, "core_ready to fall");
        reg_check(REG_CHAN_EN, 32'h2, "during core reset");
        reg_write(seg_count_reg(1), 32'h1);
        reg_write(REG_COMMAND, 32'h1, 1'b1);
        wait_cycles(10);
        core_reset_release();
        config_settle();
        push(make_desc(1, 70, 0, 1'b1, 1, 2, 1'b1));
        wait_idle(5000);
        expect_log('{1}, "configuration copied after core reset");

        // a copy raised during core reset is acknowledged without action, so
        // with the AHB side held in reset the core keeps every channel disabled
        core_reset_assert();
        wait_status(CORE_READY, 32'h0, 100, "core_ready to fall");
        reg_write(REG_CHAN_EN, 32'h1);
        wait_cycles(10);
        core_reset_release();
        wait_status(CONFIG_BUSY, 32'h0, 100, "copy acknowledged during the clear");
        read_status(status);
        if (status & CORE_READY) fail("raster clear over before the AHB reset");
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b0;
        on_ahb_reset();
        accepted = descs_accepted;
        seen     = fetches_seen;
        push(make_desc(0, 80, 0, 1'b1, 1, 2, 1'b1));
        `WAIT_CORE(descs_accepted > accepted, 2000, "descriptor port after the clear")
        wait_cycles(300);
        if (fetches_seen != seen) fail("segment issued on a copy requested before the core reset");
        @(posedge ahb_hclk);
        #(AHB_DRIVE);
        ahb_hresetn = 1'b1;
        set_enables(4'h1);
        wait_idle(5000);
        command_and_wait(1);
        expect_log('{1}, "copy requested during core reset");

        // a copy that brings CHAN_EN and a count together
        for (int gap = 0; gap < 3; gap++) copy_with_enable_and_count(gap);
    endtask

    // CHAN_EN = 4, SEG_COUNT_FULL = 2 and CHAN_EN = 1, written gap idle cycles
    // apart while a segment waits on channel 0 behind an empty channel 1. The
    // segment issued under the new CHAN_EN counts against the new count, so
    // the full raster closes after the second segment.
    task automatic copy_with_enable_and_count(int gap);
        longint seen;
        longint accepted;

        // count of one in force, nothing issues
        reg_write(seg_count_reg(FULL_PLANE), 32'h1);
        reg_write(REG_CHAN_EN, 32'h3);
        config_settle();
        seen     = fetches_seen;
        accepted = descs_accepted;
        push(make_desc(0, 3000 + 10 * gap, 0, 1'b0, 0, 2, 1'b0));
        `WAIT_CORE(descs_accepted > accepted, 200, "the first descriptor")
        wait_cycles(50);
        if (fetches_seen != seen) fail("segment issued while enabled channel 1 was empty");

        // enable and count in one copy
        ahb_q.delete();
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h4));
        repeat (gap) ahb_q.push_back(xfer(REG_ID, 1'b0, 32'h0, 3'd2, HTRANS_IDLE));
        ahb_q.push_back(xfer(seg_count_reg(FULL_PLANE), 1'b1, 32'h2));
        repeat (gap) ahb_q.push_back(xfer(REG_ID, 1'b0, 32'h0, 3'd2, HTRANS_IDLE));
        ahb_q.push_back(xfer(REG_CHAN_EN, 1'b1, 32'h1));
        ahb_run();
        foreach (ahb_q[i]) if (ahb_q[i].error) fail("CHAN_EN or SEG_COUNT_FULL write refused");
        config_settle();

        // first segment issued, plane still open
        wait_cycles(600);
        if (fetches_seen != seen + 1 || readout_log.size() != 0)
            fail($sformatf("%0d segments and readouts %p after CHAN_EN and SEG_COUNT_FULL were copied together",
                           fetches_seen - seen, readout_log));
        push(make_desc(0, 3005 + 10 * gap, 0, 1'b0, 0, 2, 1'b1));
        wait_idle(10000);
        expect_log('{FULL_PLANE}, $sformatf("CHAN_EN and SEG_COUNT_FULL copied together, %0d idle cycles apart", gap));
    endtask

    // ========================================================================
    // test=random: random traffic and back-pressure on every port
    // ========================================================================

    task automatic resolve_mix();
        descriptor_t next;
        logic [4:0]  mix;
        logic [31:0] status;
        if (model.predict(next, mix) != WAIT_MIX) return;
        for (int p = 0; p < PLANES; p++) begin
            if (!mix[p] || p == model.close_pending) continue;
            if (cmd_q.size() != 0 || ro_active) return;
            read_status(status);
            if (status & COMMAND_BUSY) return;
            command(p);
            return;
        end
    endtask

    task automatic run_random();
        logic [3:0]  enables;
        descriptor_t lists [4][$];
        int          segments;
        int          counts [PLANES];
        longint      timestamp;
        logic [31:0] status;
        int          pick;
        int          decim;
        bit          quarter;
        bit          kind;
        watchdog_ns = 1500000.0;
        bring_up();
        for (int t = 0; t < 4; t++) load_template_random(t);

        desc_gap_pct     = $urandom_range(40, 0);
        sample_gap_pct   = $urandom_range(50, 0);
        fetch_ready_pct  = $urandom_range(100, 30);
        raster_ready_pct = $urandom_range(100, 60);
        ahb_stretch_pct  = 10;
        $display("random: gaps %0d%% %0d%%, ready %0d%% %0d%%", desc_gap_pct, sample_gap_pct,
                 fetch_ready_pct, raster_ready_pct);
        timestamp = 1000;

        for (int round = 0; round < 2; round++) begin
            enables = 4'($urandom_range(15, 1));
            reg_write(REG_CHAN_EN, 32'(enables));
            for (int p = 0; p < PLANES; p++) begin
                counts[p] = (p == FULL_PLANE) ? (chance(50) ? 0 : $urandom_range(8, 4)) : $urandom_range(6, 0);
                reg_write(seg_count_reg(p), 32'(counts[p]));
            end
            config_settle();
            $display("random round %0d: enables %b, counts %p", round, enables, counts);

            // acquisitions of one to six segments a channel, each closed by
            // last, mostly of one kind so that few host readouts are needed
            for (int a = 0; a < 2; a++) begin
                kind = chance(75);
                for (int c = 0; c < 4; c++) begin
                    if (!enables[c]) continue;
                    segments = $urandom_range(6, 1);
                    for (int s = 0; s < segments; s++) begin
                        decim   = chance(60) ? $urandom_range(1, 0) : $urandom_range(3, 2);
                        quarter = chance(85) ? kind : !kind;
                        lists[c].push_back(make_desc(c, timestamp + $urandom_range(40, 0), decim, quarter,
                                                     $urandom_range(3, 0), $urandom_range(3, 0),
                                                     s == segments - 1));
                    end
                end
                timestamp += 50;
            end

            // the channels' pushes interleave at random, each channel in its own order
            while (lists[0].size() + lists[1].size() + lists[2].size() + lists[3].size() > 0) begin
                do pick = $urandom_range(3, 0); while (lists[pick].size() == 0);
                push(lists[pick].pop_front());
            end

            // host commands, and template writes that no segment uses
            while (!core_idle()) begin
                wait_cycles(48);
                resolve_mix();
                if (chance(6) && cmd_q.size() == 0 && !ro_active) begin
                    read_status(status);
                    if (!(status & COMMAND_BUSY)) command($urandom_range(4, 0));
                end
                if (chance(10)) write_template_word($urandom_range(255, 128), {$urandom(), $urandom()});
                if (cycle > 400000) fail($sformatf("random traffic not done (%s)", state_text()));
            end
            wait_readouts(20000);

            // empty every plane before its count changes
            for (int p = 0; p < PLANES; p++) if (model.issued[p] != 0) command_and_wait(p);
        end
        raster_ready_pct = 100;
        command_and_wait(FULL_PLANE);
        $display("random: %0d segments, %0d readouts", fetches_seen, readouts_done);
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    initial begin : main
        string test;
        int    seed;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        rate_checks = !$test$plusargs("no_rate_check");
        case (test)
            "workload":  run_workload();
            "mix":       run_mix();
            "planes":    run_planes();
            "order":     run_order();
            "resets":    run_resets();
            "templates": run_templates();
            "bist":      run_bist();
            "flags":     run_flags();
            "ahb":       run_ahb();
            "random":    run_random();
            default:     fail({"unknown test ", test});
        endcase

        // nothing may move once the run is over
        wait_cycles(200);
        if (!core_idle()) fail($sformatf("activity after the end of the run (%s)", state_text()));
        if (!failed) begin
            $display("run %s: %0d descriptors, %0d fetches, %0d beats, %0d readouts, %0d core cycles",
                     test, descs_accepted, fetches_seen, beats_accepted, readouts_done, cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
