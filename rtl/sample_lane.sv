// ----------------------------------------------------------------------------
// sample_lane.sv
// Bin mapping and limit compare of one sample
// ----------------------------------------------------------------------------

module sample_lane (
    input  logic        stage1_clock,
    input  logic        stage2_clock,
    input  logic [1:0]  lane,

    input  logic [7:0]  sample,
    input  logic [1:0]  decim,
    input  logic [2:0]  phase,

    input  logic        quarter,
    input  logic [1:0]  plane,
    input  logic [63:0] limits,
    input  logic [4:0]  group,

    output logic [2:0]  bank,
    output logic [8:0]  word,
    output logic [1:0]  bin,
    output logic        flag
);

    // ------------------------------------------------------------------------
    // Column
    // ------------------------------------------------------------------------

    // {phase, lane} is the sample index within the column group, so the
    // shift by decim leaves the column within the group.
    logic [4:0] group_index;
    logic [4:0] column_shift;
    logic [1:0] column_low;

    assign group_index  = {phase, lane};
    assign column_shift = group_index >> decim;
    assign column_low   = column_shift[1:0];

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------

    logic [7:0] stage1_sample;
    logic [1:0] stage1_column;

    always_ff @(posedge stage1_clock) begin
        stage1_sample <= sample;
        stage1_column <= column_low;
    end

    // ------------------------------------------------------------------------
    // Row and limit compare
    // ------------------------------------------------------------------------

    logic [6:0]  row;
    logic [15:0] limit;
    logic [7:0]  lower;
    logic [7:0]  upper;
    logic        outside;

    assign row     = quarter ? {plane, stage1_sample[7:3]} : stage1_sample[7:1];
    assign limit   = limits[16*stage1_column +: 16];
    assign lower   = limit[7:0];
    assign upper   = limit[15:8];
    assign outside = (stage1_sample < lower) | (stage1_sample > upper);

    // ------------------------------------------------------------------------
    // Stage 2
    // ------------------------------------------------------------------------

    logic [6:0] stage2_row;
    logic [1:0] stage2_column;

    always_ff @(posedge stage2_clock) begin
        stage2_row    <= row;
        stage2_column <= stage1_column;
        flag          <= outside;
    end

    assign bank = {group[0], stage2_column};
    assign word = {group[4:1], stage2_row[6:2]};
    assign bin  = stage2_row[1:0];

endmodule
