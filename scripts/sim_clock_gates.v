// ----------------------------------------------------------------------------
// sim_clock_gates.v
// Clock gate models that Liberty-derived cell models lack
// ----------------------------------------------------------------------------

module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);
    reg enable;

    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
