// ------------------------------------------------------------------
// pna_clock_gate.sv  Latch-based clock gate with scan override
// ------------------------------------------------------------------

module pna_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    sg13g2_slgcp_1 u_gate (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
