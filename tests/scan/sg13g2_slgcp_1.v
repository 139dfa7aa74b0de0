// ============================================================================
// sg13g2_slgcp_1.v : clock gate model for netlist simulation
// ============================================================================

// Reading the kit's Liberty leaves this cell out, because its function is a
// state table. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
