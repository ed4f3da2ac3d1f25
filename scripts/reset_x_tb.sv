// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_HALF = 4.2553;
    localparam real AHB_HALF  = 8.33335;
    localparam real TCK_HALF  = 25.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  CHECK_CYCLES = 700;

    logic core_clk    = 1'b0;
    logic ahb_hclk    = 1'b0;
    logic tap_tck     = 1'b0;
    logic core_rst_n  = 1'b0;
    logic ahb_hresetn = 1'b0;
    logic test_rst_n  = 1'b0;
    logic checking    = 1'b0;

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

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(AHB_HALF)  ahb_hclk = ~ahb_hclk;
    always #(TCK_HALF)  tap_tck  = ~tap_tck;

    wrangel_ras dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .test_rst_n    (test_rst_n),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (64'd0),
        .fetch_valid   (fetch_valid),
        .fetch_ready   (1'b0),
        .fetch_data    (fetch_data),
        .sample_valid  (1'b0),
        .sample_ready  (sample_ready),
        .sample_data   (32'd0),
        .raster_valid  (raster_valid),
        .raster_ready  (1'b0),
        .raster_data   (raster_data),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .tap_tck       (tap_tck),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    wire [19:0] controls = {
        desc_ready, fetch_valid, sample_ready, raster_valid,
        ahb_hreadyout, ahb_hresp, tap_tdo_en, 5'd0, scan_out
    };
    string names [20] = '{
        "desc_ready", "fetch_valid", "sample_ready", "raster_valid",
        "ahb_hreadyout", "ahb_hresp", "tap_tdo_en", "", "", "", "", "",
        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
    };
    bit [19:0] unknown = '0;

    // Every control output is sampled on each core clock edge once all
    // three resets have been released
    always @(posedge core_clk)
        if (checking)
            for (int bit_index = 0; bit_index < 20; bit_index++)
                if (controls[19 - bit_index] !== 1'b0 && controls[19 - bit_index] !== 1'b1)
                    unknown[19 - bit_index] = 1'b1;

    initial begin
        int failed;

        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge ahb_hclk) ahb_hresetn = 1'b1;
        @(negedge tap_tck) test_rst_n = 1'b1;
        @(negedge core_clk) core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge core_clk);

        failed = 0;
        for (int bit_index = 0; bit_index < 20; bit_index++) begin
            if (names[bit_index] == "")
                continue;
            if (unknown[19 - bit_index]) begin
                $display("RESET FAIL %s was unknown after reset", names[bit_index]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", 15 - failed, failed);
        $finish;
    end

endmodule
