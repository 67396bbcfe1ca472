// ================================================================
//  nefta_clock_gate.sv  Integrated clock gate wrapper
// ================================================================

module nefta_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch-based kit cell; the bench and gate simulation use its Liberty model
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule
