// ----------------------------------------------------------------------------
// wrangel_ras.sv
// Overlay rasterizer top level
// ----------------------------------------------------------------------------

module wrangel_ras #(
    parameter int MERGE_ENTRIES = 6
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ahb_hclk,
    input  logic        ahb_hresetn,
    input  logic        test_rst_n,

    // descriptor input
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,

    // fetch request output
    output logic        fetch_valid,
    input  logic        fetch_ready,
    output logic [31:0] fetch_data,

    // sample input
    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [31:0] sample_data,

    // raster output
    output logic        raster_valid,
    input  logic        raster_ready,
    output logic [63:0] raster_data,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // TAP
    input  logic        tap_tck,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    output logic        tap_tdo_en,

    // scan
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clock roots and resets
    // ------------------------------------------------------------------------

    logic core_clock;
    logic ahb_clock;
    logic core_reset_n;

    clock_mux u_core_clk_mux (
        .clk_func    (core_clk),
        .clk_test    (tap_tck),
        .select_test (test_mode),
        .clk_out     (core_clock)
    );

    clock_mux u_ahb_clk_mux (
        .clk_func    (ahb_hclk),
        .clk_test    (tap_tck),
        .select_test (test_mode),
        .clk_out     (ahb_clock)
    );

    reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // Tied low until the flow stitches the chains onto these pins
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Core state
    // ------------------------------------------------------------------------

    logic [7:0] clear_done;
    logic       core_ready;
    logic       port_enable;
    logic       bist_busy;
    logic       bist_clear;
    logic       datapath_idle;
    logic       core_idle;
    logic       desc_empty;
    logic       scheduler_idle;
    logic       lane_idle;
    logic       crossbar_idle;
    logic [7:0] merge_idle;
    logic [7:0] bank_idle;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= &clear_done;
        end
    end

    assign port_enable   = core_ready & ~bist_busy;
    assign datapath_idle = lane_idle & crossbar_idle & (&merge_idle) & (&bank_idle);

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [3:0]  chan_en;
    logic [79:0] seg_count;
    logic        config_load;
    logic        command_valid;
    logic        command_incoming;
    logic [2:0]  command_plane;
    logic        command_done;
    logic        tmpl_write_pending;
    logic        tmpl_write_incoming;
    logic [7:0]  tmpl_write_addr;
    logic [63:0] tmpl_write_data;
    logic        tmpl_write_done;

    // HRESETn reaches the slave without a synchronizer. It is released on a
    // rising HCLK and timed as a synchronous input, and a synchronizer would
    // lose the transfer in the first cycle after reset.
    ahb_regs u_ahb_regs (
        .hclk               (ahb_clock),
        .hresetn            (ahb_hresetn),
        .scan_en            (scan_en),
        .hsel               (ahb_hsel),
        .haddr              (ahb_haddr),
        .htrans             (ahb_htrans),
        .hwrite             (ahb_hwrite),
        .hsize              (ahb_hsize),
        .hwdata             (ahb_hwdata),
        .hready             (ahb_hready),
        .hrdata             (ahb_hrdata),
        .hreadyout          (ahb_hreadyout),
        .hresp              (ahb_hresp),
        .core_clk           (core_clock),
        .core_rst_n         (core_reset_n),
        .core_ready         (core_ready),
        .chan_en            (chan_en),
        .seg_count          (seg_count),
        .config_load        (config_load),
        .command_valid      (command_valid),
        .command_incoming   (command_incoming),
        .command_plane      (command_plane),
        .command_done       (command_done),
        .tmpl_write_pending (tmpl_write_pending),
        .tmpl_write_incoming (tmpl_write_incoming),
        .tmpl_write_addr    (tmpl_write_addr),
        .tmpl_write_data    (tmpl_write_data),
        .tmpl_write_done    (tmpl_write_done)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    logic        bist_start_request;
    logic        bist_start_ack;
    logic [15:0] bist_status;
    logic        collar_start;
    logic        collar_compare;
    logic        collar_expect_ones;
    logic        tmpl_compare;
    logic [9:0]  collar_fail;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
    logic        tmpl_bist_men;

    // test_rst_n acts as TRST so the first TCK edge after its release takes TMS
    tap_controller u_tap_controller (
        .tck                (tap_tck),
        .trst_n             (test_rst_n),
        .tms                (tap_tms),
        .tdi                (tap_tdi),
        .tdo                (tap_tdo),
        .tdo_en             (tap_tdo_en),
        .bist_start_request (bist_start_request),
        .bist_start_ack     (bist_start_ack),
        .bist_status        (bist_status)
    );

    assign core_idle = desc_empty & scheduler_idle & datapath_idle & core_ready & ~tmpl_write_pending;

    mbist_controller u_mbist_controller (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .core_idle          (core_idle),
        .bist_start_request (bist_start_request),
        .bist_start_ack     (bist_start_ack),
        .bist_status        (bist_status),
        .bist_busy          (bist_busy),
        .bist_clear         (bist_clear),
        .collar_start       (collar_start),
        .collar_compare     (collar_compare),
        .collar_expect_ones (collar_expect_ones),
        .tmpl_compare       (tmpl_compare),
        .collar_fail        (collar_fail),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_din           (bist_din),
        .bist_bm            (bist_bm),
        .tmpl_bist_men      (tmpl_bist_men)
    );

    // ------------------------------------------------------------------------
    // Descriptor queue and scheduler
    // ------------------------------------------------------------------------

    logic         desc_ram_men;
    logic         desc_ram_wen;
    logic         desc_ram_ren;
    logic [8:0]   desc_ram_addr;
    logic [63:0]  desc_ram_din;
    logic [63:0]  desc_ram_bm;
    logic [63:0]  desc_ram_dout;
    logic [3:0]   head_valid;
    logic [255:0] head_data;
    logic [3:0]   head_pop;

    desc_queue u_desc_queue (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .port_enable (port_enable),
        .bist_clear  (bist_clear),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data),
        .ram_men     (desc_ram_men),
        .ram_wen     (desc_ram_wen),
        .ram_ren     (desc_ram_ren),
        .ram_addr    (desc_ram_addr),
        .ram_din     (desc_ram_din),
        .ram_bm      (desc_ram_bm),
        .ram_dout    (desc_ram_dout),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_pop    (head_pop),
        .empty       (desc_empty)
    );

    sram_512x64 u_desc_ram (
        .clk       (core_clock),
        .men       (desc_ram_men),
        .wen       (desc_ram_wen),
        .ren       (desc_ram_ren),
        .addr      (desc_ram_addr),
        .din       (desc_ram_din),
        .bm        (desc_ram_bm),
        .dout      (desc_ram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    bist_collar #(
        .CAPTURE (1'b1)
    ) u_desc_collar (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .clear       (collar_start),
        .compare     (collar_compare),
        .expect_ones (collar_expect_ones),
        .dout        (desc_ram_dout),
        .fail        (collar_fail[0])
    );

    logic        seg_valid;
    logic [1:0]  seg_decim;
    logic        seg_quarter;
    logic [1:0]  seg_plane;
    logic [2:0]  seg_template;
    logic        seg_done;
    logic        readout_start;
    logic [2:0]  readout_plane;
    logic        readout_done;
    logic        readout_busy;
    logic        tmpl_write_allowed;

    scheduler u_scheduler (
        .clk                 (core_clock),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .port_enable         (port_enable),
        .bist_clear          (bist_clear),
        .chan_en             (chan_en),
        .seg_count           (seg_count),
        .config_load         (config_load),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .head_pop            (head_pop),
        .fetch_valid         (fetch_valid),
        .fetch_ready         (fetch_ready),
        .fetch_data          (fetch_data),
        .seg_valid           (seg_valid),
        .seg_decim           (seg_decim),
        .seg_quarter         (seg_quarter),
        .seg_plane           (seg_plane),
        .seg_template        (seg_template),
        .seg_done            (seg_done),
        .datapath_idle       (datapath_idle),
        .readout_start       (readout_start),
        .readout_plane       (readout_plane),
        .readout_done        (readout_done),
        .readout_busy        (readout_busy),
        .command_valid       (command_valid),
        .command_incoming    (command_incoming),
        .command_plane       (command_plane),
        .command_done        (command_done),
        .tmpl_write_pending  (tmpl_write_pending),
        .tmpl_write_incoming (tmpl_write_incoming),
        .tmpl_write_template (tmpl_write_addr[7:5]),
        .tmpl_write_allowed  (tmpl_write_allowed),
        .idle                (scheduler_idle)
    );

    // ------------------------------------------------------------------------
    // Lanes and template SRAM
    // ------------------------------------------------------------------------

    logic        tmpl_ram_men;
    logic        tmpl_ram_wen;
    logic        tmpl_ram_ren;
    logic [7:0]  tmpl_ram_addr;
    logic [63:0] tmpl_ram_din;
    logic [63:0] tmpl_ram_bm;
    logic [63:0] tmpl_ram_dout;
    logic [3:0]  hit_valid;
    logic [11:0] hit_bank;
    logic [35:0] hit_word;
    logic [7:0]  hit_bin;
    logic [3:0]  hit_flag;
    logic        freeze;

    lane_control u_lane_control (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .port_enable        (port_enable),
        .bist_clear         (bist_clear),
        .sample_valid       (sample_valid),
        .sample_ready       (sample_ready),
        .sample_data        (sample_data),
        .seg_valid          (seg_valid),
        .seg_decim          (seg_decim),
        .seg_quarter        (seg_quarter),
        .seg_plane          (seg_plane),
        .seg_template       (seg_template),
        .seg_done           (seg_done),
        .tmpl_men           (tmpl_ram_men),
        .tmpl_wen           (tmpl_ram_wen),
        .tmpl_ren           (tmpl_ram_ren),
        .tmpl_addr          (tmpl_ram_addr),
        .tmpl_din           (tmpl_ram_din),
        .tmpl_bm            (tmpl_ram_bm),
        .tmpl_dout          (tmpl_ram_dout),
        .tmpl_write_allowed (tmpl_write_allowed),
        .tmpl_write_addr    (tmpl_write_addr),
        .tmpl_write_data    (tmpl_write_data),
        .tmpl_write_done    (tmpl_write_done),
        .hit_valid          (hit_valid),
        .hit_bank           (hit_bank),
        .hit_word           (hit_word),
        .hit_bin            (hit_bin),
        .hit_flag           (hit_flag),
        .freeze             (freeze),
        .idle               (lane_idle)
    );

    sram_256x64 u_tmpl_ram (
        .clk       (core_clock),
        .men       (tmpl_ram_men),
        .wen       (tmpl_ram_wen),
        .ren       (tmpl_ram_ren),
        .addr      (tmpl_ram_addr),
        .din       (tmpl_ram_din),
        .bm        (tmpl_ram_bm),
        .dout      (tmpl_ram_dout),
        .bist_en   (bist_en),
        .bist_men  (tmpl_bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    bist_collar #(
        .CAPTURE (1'b1)
    ) u_tmpl_collar (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .clear       (collar_start),
        .compare     (tmpl_compare),
        .expect_ones (collar_expect_ones),
        .dout        (tmpl_ram_dout),
        .fail        (collar_fail[1])
    );

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    logic [31:0]  free_count;
    logic [31:0]  bank_hit_valid;
    logic [287:0] bank_hit_word;
    logic [63:0]  bank_hit_bin;
    logic [31:0]  bank_hit_flag;

    hit_crossbar #(
        .MERGE_ENTRIES (MERGE_ENTRIES)
    ) u_hit_crossbar (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .bist_clear     (bist_clear),
        .hit_valid      (hit_valid),
        .hit_bank       (hit_bank),
        .hit_word       (hit_word),
        .hit_bin        (hit_bin),
        .hit_flag       (hit_flag),
        .freeze         (freeze),
        .free_count     (free_count),
        .bank_hit_valid (bank_hit_valid),
        .bank_hit_word  (bank_hit_word),
        .bank_hit_bin   (bank_hit_bin),
        .bank_hit_flag  (bank_hit_flag),
        .idle           (crossbar_idle)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    logic [7:0]   bank_read_valid;
    logic [8:0]   bank_read_word;
    logic [7:0]   bank_data_valid;
    logic [511:0] bank_data;

    readout_engine u_readout_engine (
        .clk             (core_clock),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .start           (readout_start),
        .plane           (readout_plane),
        .done            (readout_done),
        .busy            (readout_busy),
        .bank_read_valid (bank_read_valid),
        .bank_read_word  (bank_read_word),
        .bank_data_valid (bank_data_valid),
        .bank_data       (bank_data),
        .raster_valid    (raster_valid),
        .raster_ready    (raster_ready),
        .raster_data     (raster_data)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic        drain_valid;
        logic [8:0]  drain_word;
        logic [15:0] drain_increment;
        logic [3:0]  drain_flag;
        logic        ram_men;
        logic        ram_wen;
        logic        ram_ren;
        logic [8:0]  ram_addr;
        logic [63:0] ram_din;
        logic [63:0] ram_bm;
        logic [63:0] ram_dout;

        merge_buffer #(
            .MERGE_ENTRIES (MERGE_ENTRIES)
        ) u_merge_buffer (
            .clk             (core_clock),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .bist_clear      (bist_clear),
            .hit_valid       (bank_hit_valid[4*b +: 4]),
            .freeze          (freeze),
            .hit_word        (bank_hit_word[36*b +: 36]),
            .hit_bin         (bank_hit_bin[8*b +: 8]),
            .hit_flag        (bank_hit_flag[4*b +: 4]),
            .free_count      (free_count[4*b +: 4]),
            .drain_valid     (drain_valid),
            .drain_word      (drain_word),
            .drain_increment (drain_increment),
            .drain_flag      (drain_flag),
            .idle            (merge_idle[b])
        );

        bank_port u_bank_port (
            .clk                (core_clock),
            .rst_n              (core_reset_n),
            .scan_en            (scan_en),
            .drain_valid        (drain_valid),
            .drain_word         (drain_word),
            .drain_increment    (drain_increment),
            .drain_flag         (drain_flag),
            .readout_valid      (bank_read_valid[b]),
            .readout_word       (bank_read_word),
            .readout_data_valid (bank_data_valid[b]),
            .readout_data       (bank_data[64*b +: 64]),
            .clear_done         (clear_done[b]),
            .sram_men           (ram_men),
            .sram_wen           (ram_wen),
            .sram_ren           (ram_ren),
            .sram_addr          (ram_addr),
            .sram_din           (ram_din),
            .sram_bm            (ram_bm),
            .sram_dout          (ram_dout),
            .bist_start         (collar_start),
            .bist_compare       (collar_compare),
            .bist_expect_ones   (collar_expect_ones),
            .bist_fail          (collar_fail[2+b]),
            .idle               (bank_idle[b])
        );

        sram_512x64 u_bank_ram (
            .clk       (core_clock),
            .men       (ram_men),
            .wen       (ram_wen),
            .ren       (ram_ren),
            .addr      (ram_addr),
            .din       (ram_din),
            .bm        (ram_bm),
            .dout      (ram_dout),
            .bist_en   (bist_en),
            .bist_men  (bist_men),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din),
            .bist_bm   (bist_bm)
        );
    end

endmodule
