// ----------------------------------------------------------------------------
// wrangel_ras.sv
// Overlay rasterizer top level
// ----------------------------------------------------------------------------

module wrangel_ras (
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

endmodule
