// ================================================================
//  nefta_frame_bus.sv  Two-stage frame-memory bus pass-through
// ================================================================

module nefta_frame_bus (
  input  logic         clk,
  input  logic [143:0] bus_in,
  output logic [143:0] bus_out
);

  // The two stages are fixed by the overdrive engine's timing and carry
  // no reset or enable, so every cycle moves the bus on by one stage.
  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= bus_in;
    stage2_q <= stage1_q;
  end

  assign bus_out = stage2_q;

endmodule
