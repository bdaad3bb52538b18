// ------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate cell model for Verilator runs
// ------------------------------------------------------------------

// GCLK = CLK and a latch that is transparent while CLK is low and holds GATE or SCE
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
