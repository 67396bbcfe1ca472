// ================================================================
//  sg13g2_slgcp_1.v  Clock gate model for netlist simulation
// ================================================================

// read_liberty builds no model for an integrated clock gate, so this one
// follows the kit's function: enable latched while CLK is low, then ANDed
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
