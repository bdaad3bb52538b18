// ------------------------------------------------------------------
// sg13g2_slgcp_1.v  Simulation model of the kit's clock gate
// ------------------------------------------------------------------

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enabled;

    // Transparent while CLK is low
    always_latch begin
        if (!CLK) begin
            enabled = GATE | SCE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
