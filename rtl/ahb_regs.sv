// ----------------------------------------------------------------------------
// ahb_regs.sv
// AHB-Lite register file and its core crossings
// ----------------------------------------------------------------------------

module ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_ready,

    output logic [3:0]  chan_en,
    output logic [79:0] seg_count,

    output logic        config_load,

    output logic        command_valid,
    output logic        command_incoming,
    output logic [2:0]  command_plane,
    input  logic        command_done,

    output logic        tmpl_write_pending,
    output logic        tmpl_write_incoming,
    output logic [7:0]  tmpl_write_addr,
    output logic [63:0] tmpl_write_data,
    input  logic        tmpl_write_done
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE = 32'h5752_0100;

    localparam logic [3:0] WORD_ID        = 4'h0;
    localparam logic [3:0] WORD_CHAN_EN   = 4'h1;
    localparam logic [3:0] WORD_STATUS    = 4'h2;
    localparam logic [3:0] WORD_COMMAND   = 4'h3;
    localparam logic [3:0] WORD_SEG_COUNT = 4'h4;
    localparam logic [3:0] WORD_TMPL_ADDR = 4'hC;
    localparam logic [3:0] WORD_TMPL_LO   = 4'hD;
    localparam logic [3:0] WORD_TMPL_HI   = 4'hE;

    localparam logic [2:0] PLANE_LAST = 3'd4;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    logic       address_valid;
    logic       size_word;
    logic       in_map;
    logic [3:0] word;

    assign address_valid = hsel & hready & htrans[1] & hreadyout;
    assign size_word     = (hsize == 3'd2);
    assign in_map        = (haddr[11:6] == 6'd0);
    assign word          = haddr[5:2];

    // Register decode
    logic       select_id;
    logic       select_chan_en;
    logic       select_status;
    logic       select_command;
    logic [4:0] select_seg_count;
    logic       select_tmpl_addr;
    logic       select_tmpl_lo;
    logic       select_tmpl_hi;

    assign select_id        = in_map & (word == WORD_ID);
    assign select_chan_en   = in_map & (word == WORD_CHAN_EN);
    assign select_status    = in_map & (word == WORD_STATUS);
    assign select_command   = in_map & (word == WORD_COMMAND);
    assign select_tmpl_addr = in_map & (word == WORD_TMPL_ADDR);
    assign select_tmpl_lo   = in_map & (word == WORD_TMPL_LO);
    assign select_tmpl_hi   = in_map & (word == WORD_TMPL_HI);

    for (genvar p = 0; p < 5; p++) begin : g_seg_select
        assign select_seg_count[p] = in_map & (word == WORD_SEG_COUNT + 4'(p));
    end

    // Transfer classes
    logic transfer;
    logic write_transfer;
    logic read_transfer;
    logic size_error;
    logic command_write;

    assign transfer       = address_valid & size_word;
    assign write_transfer = transfer & hwrite;
    assign read_transfer  = transfer & ~hwrite;
    assign size_error     = address_valid & ~size_word;
    assign command_write  = write_transfer & select_command;

    // Template post refusal
    logic core_ready_seen;
    logic template_busy;
    logic write_tmpl_hi;
    logic template_refused;
    logic template_accept;

    // A post still in its data phase counts as busy
    assign template_refused = write_transfer & select_tmpl_hi & (~core_ready_seen | template_busy | write_tmpl_hi);
    assign template_accept  = write_transfer & select_tmpl_hi & ~template_refused;

    // ------------------------------------------------------------------------
    // Data phase strobes
    // ------------------------------------------------------------------------

    logic        write_chan_en;
    logic [4:0]  write_seg_count;
    logic        write_tmpl_addr;
    logic        write_tmpl_lo;
    logic [10:0] read_select;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_chan_en   <= 1'b0;
            write_seg_count <= '0;
            write_tmpl_addr <= 1'b0;
            write_tmpl_lo   <= 1'b0;
            write_tmpl_hi   <= 1'b0;
            read_select     <= '0;
        end else begin
            write_chan_en   <= write_transfer & select_chan_en;
            write_seg_count <= {5{write_transfer}} & select_seg_count;
            write_tmpl_addr <= write_transfer & select_tmpl_addr;
            write_tmpl_lo   <= write_transfer & select_tmpl_lo;
            write_tmpl_hi   <= template_accept;
            read_select     <= {11{read_transfer}} & {select_tmpl_hi, select_tmpl_lo, select_tmpl_addr,
                                                      select_seg_count, select_status, select_chan_en, select_id};
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // A COMMAND write is refused for a plane above 4, which is known only in
    // the data phase. Its first data phase cycle is a wait state, so that
    // hwdata reaches a flop and never drives hreadyout directly.
    // {hreadyout, hresp} holds the response state. 10 is OKAY, 01 and 11 are
    // the two ERROR cycles, and 00 is the COMMAND wait state.
    logic command_wait;
    logic command_busy;
    logic command_refused;
    logic command_accept;

    assign command_wait    = ~hreadyout & ~hresp;
    assign command_refused = ~core_ready_seen | command_busy | (hwdata[2:0] > PLANE_LAST);
    assign command_accept  = command_wait & ~command_refused;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (command_wait) begin
            hreadyout <= ~command_refused;
            hresp     <= command_refused;
        end else if (!hreadyout) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b1;
        end else if (size_error || template_refused) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
        end else if (command_write) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
        end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [3:0]  chan_en_reg;
    logic [15:0] seg_count_reg [5];
    logic [7:0]  tmpl_addr_reg;
    logic [31:0] tmpl_lo_reg;
    logic [31:0] tmpl_hi_reg;

    // Channel enables
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            chan_en_reg <= '0;
        end else if (write_chan_en) begin
            chan_en_reg <= hwdata[3:0];
        end
    end

    // Segment counts
    for (genvar p = 0; p < 5; p++) begin : g_seg_count
        logic        seg_count_clock;
        logic [15:0] count;

        clock_gate u_gate (
            .clk         (hclk),
            .enable      (write_seg_count[p]),
            .test_enable (scan_en),
            .gated_clk   (seg_count_clock)
        );

        always_ff @(posedge seg_count_clock or negedge hresetn) begin
            if (!hresetn) begin
                count <= '0;
            end else begin
                count <= hwdata[15:0];
            end
        end

        assign seg_count_reg[p] = count;
    end

    // Template address
    logic tmpl_addr_clock;

    clock_gate u_tmpl_addr_gate (
        .clk         (hclk),
        .enable      (write_tmpl_addr),
        .test_enable (scan_en),
        .gated_clk   (tmpl_addr_clock)
    );

    always_ff @(posedge tmpl_addr_clock or negedge hresetn) begin
        if (!hresetn) begin
            tmpl_addr_reg <= '0;
        end else begin
            tmpl_addr_reg <= hwdata[7:0];
        end
    end

    // Template low word
    logic tmpl_lo_clock;

    clock_gate u_tmpl_lo_gate (
        .clk         (hclk),
        .enable      (write_tmpl_lo),
        .test_enable (scan_en),
        .gated_clk   (tmpl_lo_clock)
    );

    always_ff @(posedge tmpl_lo_clock or negedge hresetn) begin
        if (!hresetn) begin
            tmpl_lo_reg <= '0;
        end else begin
            tmpl_lo_reg <= hwdata;
        end
    end

    // Template high word and posted word
    // TMPL_ADDR and TMPL_DATA_LO stay writable while a post is in flight, so
    // the post keeps its own copy of them. TMPL_DATA_HI reads 0 after an AHB
    // reset, so the post keeps its own copy of the high half too.
    // The posted word is the data of a crossing and has no reset: a request
    // that rose before an AHB reset may still be in the core's synchronizer,
    // and the core then takes this word, which the reset must not change.
    // A new post is accepted only once core_ready has been seen after the
    // reset, two HCLK cycles after its release, and by then the core has
    // taken any request that rose before it.
    logic        tmpl_post_clock;
    logic [7:0]  post_addr;
    logic [31:0] post_lo;
    logic [31:0] post_hi;

    clock_gate u_tmpl_post_gate (
        .clk         (hclk),
        .enable      (write_tmpl_hi),
        .test_enable (scan_en),
        .gated_clk   (tmpl_post_clock)
    );

    always_ff @(posedge tmpl_post_clock or negedge hresetn) begin
        if (!hresetn) begin
            tmpl_hi_reg <= '0;
        end else begin
            tmpl_hi_reg <= hwdata;
        end
    end

    always_ff @(posedge tmpl_post_clock) begin
        post_addr <= tmpl_addr_reg;
        post_lo   <= tmpl_lo_reg;
        post_hi   <= hwdata;
    end

    // ------------------------------------------------------------------------
    // Status and read data
    // ------------------------------------------------------------------------

    logic       config_busy;
    logic       command_cancelled;
    logic       template_cancelled;
    logic [5:0] status;

    assign status = {template_cancelled, command_cancelled, template_busy, command_busy, config_busy, core_ready_seen};

    assign hrdata = ({32{read_select[0]}}  & ID_VALUE)
                  | ({32{read_select[1]}}  & {28'd0, chan_en_reg})
                  | ({32{read_select[2]}}  & {26'd0, status})
                  | ({32{read_select[3]}}  & {16'd0, seg_count_reg[0]})
                  | ({32{read_select[4]}}  & {16'd0, seg_count_reg[1]})
                  | ({32{read_select[5]}}  & {16'd0, seg_count_reg[2]})
                  | ({32{read_select[6]}}  & {16'd0, seg_count_reg[3]})
                  | ({32{read_select[7]}}  & {16'd0, seg_count_reg[4]})
                  | ({32{read_select[8]}}  & {24'd0, tmpl_addr_reg})
                  | ({32{read_select[9]}}  & tmpl_lo_reg)
                  | ({32{read_select[10]}} & tmpl_hi_reg);

    // ------------------------------------------------------------------------
    // AHB side of the crossings
    // ------------------------------------------------------------------------

    logic core_ready_last;
    logic core_ready_rise;
    logic config_ack;
    logic command_ack;
    logic template_ack;
    logic config_ack_seen;
    logic command_ack_seen;
    logic template_ack_seen;
    logic command_owed;
    logic template_owed;
    logic command_owed_seen;
    logic template_owed_seen;

    sync_2ff u_core_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    sync_2ff u_config_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (config_ack),
        .q     (config_ack_seen)
    );

    sync_2ff u_command_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (command_ack),
        .q     (command_ack_seen)
    );

    sync_2ff u_template_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (template_ack),
        .q     (template_ack_seen)
    );

    // A command or template write that the core has taken but cannot yet
    // start keeps the AHB side busy, so that after an AHB reset its data is
    // not loaded again before the core has used it
    sync_2ff u_command_owed_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (command_owed),
        .q     (command_owed_seen)
    );

    sync_2ff u_template_owed_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (template_owed),
        .q     (template_owed_seen)
    );

    // Synchronizer settling
    // The synchronizers read low for two cycles after reset whatever the far
    // side holds. No request is raised and no core_ready rise is taken until
    // they and core_ready_last carry real samples.
    logic [2:0] ahb_settle;
    logic       ahb_settled;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_settle <= '0;
        end else begin
            ahb_settle <= {ahb_settle[1:0], 1'b1};
        end
    end

    assign ahb_settled = ahb_settle[2];

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            core_ready_last <= 1'b0;
        end else begin
            core_ready_last <= core_ready_seen;
        end
    end

    assign core_ready_rise = ahb_settled & core_ready_seen & ~core_ready_last;

    // Configuration copy
    logic config_mark;
    logic config_pending;
    logic config_request;
    logic config_start;

    assign config_mark  = write_chan_en | (|write_seg_count) | core_ready_rise;
    assign config_start = config_pending & ~config_request & ~config_ack_seen & ahb_settled;
    assign config_busy  = config_pending | config_request;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            config_pending <= 1'b1;
            config_request <= 1'b0;
        end else begin
            config_pending <= config_mark | (config_pending & ~config_start);

            if (config_start) begin
                config_request <= 1'b1;
            end else if (config_ack_seen) begin
                config_request <= 1'b0;
            end
        end
    end

    // Configuration snapshot
    // Held data of the configuration crossing, with no reset for the same
    // reason as the posted word: a copy that rose before an AHB reset lands
    // with its own values. After the reset the next copy starts only once
    // ahb_settled is high, three HCLK cycles after the release.
    logic        config_clock;
    logic [3:0]  snapshot_chan_en;
    logic [79:0] snapshot_seg_count;

    clock_gate u_config_gate (
        .clk         (hclk),
        .enable      (config_start),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock) begin
        snapshot_chan_en   <= chan_en_reg;
        snapshot_seg_count <= {seg_count_reg[4], seg_count_reg[3], seg_count_reg[2],
                               seg_count_reg[1], seg_count_reg[0]};
    end

    // Readout command
    logic [2:0] command_plane_reg;
    logic       command_pending;
    logic       command_request;
    logic       command_start;
    logic       command_in_flight;

    assign command_start     = command_pending & ~command_request & ~command_ack_seen & ahb_settled;
    assign command_in_flight = command_pending | command_request;
    assign command_busy      = command_in_flight | command_owed_seen;

    // The plane is the data of the command crossing and has no reset, so that
    // a request that rose before an AHB reset is served for its own plane
    always_ff @(posedge hclk) begin
        if (command_accept) begin
            command_plane_reg <= hwdata[2:0];
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            command_pending   <= 1'b0;
            command_request   <= 1'b0;
            command_cancelled <= 1'b0;
        end else begin
            command_pending <= command_accept | (command_pending & ~command_start);

            if (command_start) begin
                command_request <= 1'b1;
            end else if (command_ack_seen) begin
                command_request <= 1'b0;
            end

            if (command_accept) begin
                command_cancelled <= 1'b0;
            end else if (command_in_flight && !core_ready_seen) begin
                command_cancelled <= 1'b1;
            end
        end
    end

    // Template write
    logic template_pending;
    logic template_request;
    logic template_start;
    logic template_in_flight;

    assign template_start     = template_pending & ~template_request & ~template_ack_seen & ahb_settled;
    assign template_in_flight = template_pending | template_request;
    assign template_busy      = template_in_flight | template_owed_seen;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            template_pending   <= 1'b0;
            template_request   <= 1'b0;
            template_cancelled <= 1'b0;
        end else begin
            template_pending <= write_tmpl_hi | (template_pending & ~template_start);

            if (template_start) begin
                template_request <= 1'b1;
            end else if (template_ack_seen) begin
                template_request <= 1'b0;
            end

            if (write_tmpl_hi) begin
                template_cancelled <= 1'b0;
            end else if (template_in_flight && !core_ready_seen) begin
                template_cancelled <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side of the crossings
    // ------------------------------------------------------------------------

    // A receiver acts on a request only after it has seen the request low
    // since its own reset. A request that is already high after the reset is
    // acknowledged without action, so the AHB side completes and never hangs.
    logic config_request_seen;
    logic command_request_seen;
    logic template_request_seen;

    sync_2ff u_config_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    sync_2ff u_command_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (command_request),
        .q     (command_request_seen)
    );

    sync_2ff u_template_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (template_request),
        .q     (template_request_seen)
    );

    // Synchronizer settling
    logic [1:0] core_settle;
    logic       core_settled;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_settle <= '0;
        end else begin
            core_settle <= {core_settle[0], 1'b1};
        end
    end

    assign core_settled = core_settle[1];

    // Configuration receiver
    logic config_low_seen;
    logic config_take;

    assign config_take = core_settled & config_request_seen & ~config_ack;
    assign config_load = config_take & config_low_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_ack      <= 1'b0;
            config_low_seen <= 1'b0;
        end else begin
            config_ack <= config_take | (config_ack & config_request_seen);

            if (core_settled && !config_request_seen) begin
                config_low_seen <= 1'b1;
            end else if (config_take) begin
                config_low_seen <= 1'b0;
            end
        end
    end

    // Core copy of the configuration
    logic copy_clock;

    clock_gate u_copy_gate (
        .clk         (core_clk),
        .enable      (config_load),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            chan_en   <= '0;
            seg_count <= '0;
        end else begin
            chan_en   <= snapshot_chan_en;
            seg_count <= snapshot_seg_count;
        end
    end

    // Command receiver
    // A request seen high after a low is a new command, and the receiver
    // takes it at once (command_catch), whatever the command in service is
    // doing. It starts at once if no command is in service, and otherwise
    // waits in command_owed, which keeps the AHB side busy so that the plane
    // stays as it was. The command whose request is still high when it
    // finishes is acknowledged; a request that falls before then came from
    // a reset of the AHB side, and its command is carried out all the same
    // with no acknowledge.
    logic command_low_seen;
    logic command_owner;
    logic command_catch;
    logic command_stale;
    logic command_act;
    logic command_finish;

    assign command_catch    = core_settled & command_request_seen & command_low_seen & ~command_ack;
    assign command_stale    = core_settled & command_request_seen & ~command_low_seen & ~command_ack & ~command_owner;
    assign command_act      = ~command_valid & (command_owed | command_catch);
    assign command_finish   = command_valid & command_done;

    // A command taken but not yet at command_valid holds back every issue
    // decision of the scheduler until it gets there
    assign command_incoming = (command_request_seen & command_low_seen) | command_owed;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_valid    <= 1'b0;
            command_plane    <= '0;
            command_owed     <= 1'b0;
            command_owner    <= 1'b0;
            command_ack      <= 1'b0;
            command_low_seen <= 1'b0;
        end else begin
            if (command_act) begin
                command_valid <= 1'b1;
                command_plane <= command_plane_reg;
            end else if (command_finish) begin
                command_valid <= 1'b0;
            end

            if (command_act) begin
                command_owed <= 1'b0;
            end else if (command_catch) begin
                command_owed <= 1'b1;
            end

            if (!command_request_seen) begin
                command_owner <= 1'b0;
            end else if (command_catch) begin
                command_owner <= 1'b1;
            end else if (command_finish && !command_owed) begin
                command_owner <= 1'b0;
            end

            if (command_stale) begin
                command_ack <= 1'b1;
            end else if (command_finish && !command_owed && command_owner && command_request_seen) begin
                command_ack <= 1'b1;
            end else if (!command_request_seen) begin
                command_ack <= 1'b0;
            end

            if (core_settled && !command_request_seen) begin
                command_low_seen <= 1'b1;
            end else if (command_catch) begin
                command_low_seen <= 1'b0;
            end
        end
    end

    // Template write receiver
    // The same scheme as the command receiver: a new request is taken at
    // once, and a posted word that cannot yet enter the write buffer waits
    // in template_owed, which keeps the AHB side busy so that the posted
    // word stays as it was
    logic template_low_seen;
    logic template_owner;
    logic template_catch;
    logic template_stale;
    logic template_act;
    logic template_finish;

    assign template_catch  = core_settled & template_request_seen & template_low_seen & ~template_ack;
    assign template_stale  = core_settled & template_request_seen & ~template_low_seen & ~template_ack & ~template_owner;
    assign template_act    = ~tmpl_write_pending & (template_owed | template_catch);
    assign template_finish = tmpl_write_pending & tmpl_write_done;

    // A template write taken but not yet in the write buffer holds back
    // every issue decision of the scheduler until it gets there, since the
    // scheduler sees only the template of the write in the buffer
    assign tmpl_write_incoming = (template_request_seen & template_low_seen) | template_owed;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tmpl_write_pending <= 1'b0;
            template_owed      <= 1'b0;
            template_owner     <= 1'b0;
            template_ack       <= 1'b0;
            template_low_seen  <= 1'b0;
        end else begin
            if (template_act) begin
                tmpl_write_pending <= 1'b1;
            end else if (template_finish) begin
                tmpl_write_pending <= 1'b0;
            end

            if (template_act) begin
                template_owed <= 1'b0;
            end else if (template_catch) begin
                template_owed <= 1'b1;
            end

            if (!template_request_seen) begin
                template_owner <= 1'b0;
            end else if (template_catch) begin
                template_owner <= 1'b1;
            end else if (template_finish && !template_owed) begin
                template_owner <= 1'b0;
            end

            if (template_stale) begin
                template_ack <= 1'b1;
            end else if (template_finish && !template_owed && template_owner && template_request_seen) begin
                template_ack <= 1'b1;
            end else if (!template_request_seen) begin
                template_ack <= 1'b0;
            end

            if (core_settled && !template_request_seen) begin
                template_low_seen <= 1'b1;
            end else if (template_catch) begin
                template_low_seen <= 1'b0;
            end
        end
    end

    // Posted template word
    // No reset: the template SRAM is written from these flops, and an
    // asynchronous core reset must not move its data or address between
    // clock edges (plan Section 8.3). They load only when a post is taken.
    logic buffer_clock;

    clock_gate u_buffer_gate (
        .clk         (core_clk),
        .enable      (template_act),
        .test_enable (scan_en),
        .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
        tmpl_write_addr <= post_addr;
        tmpl_write_data <= {post_hi, post_lo};
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    logic ahb_in_reset;
    logic core_in_reset;

    assign ahb_in_reset  = ~hresetn;
    assign core_in_reset = ~core_rst_n;

    // One posted command or template word at a time
    assert property (@(posedge hclk) disable iff (ahb_in_reset)
        !(command_pending && command_request));

    assert property (@(posedge hclk) disable iff (ahb_in_reset)
        !(template_pending && template_request));

    // Wait state only for a COMMAND write
    assert property (@(posedge hclk) disable iff (ahb_in_reset)
        !command_wait || !(write_chan_en || (|write_seg_count) || write_tmpl_addr || write_tmpl_lo || write_tmpl_hi || (|read_select)));

    // Receivers hold work and acknowledge apart
    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !(command_valid && command_ack));

    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !(tmpl_write_pending && template_ack));

    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !command_done || command_valid);

    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !tmpl_write_done || tmpl_write_pending);

    // A new request never finds a command or posted word still owed
    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !(command_catch && command_owed));

    assert property (@(posedge core_clk) disable iff (core_in_reset)
        !(template_catch && template_owed));

endmodule
