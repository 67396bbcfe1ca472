// ================================================================
//  nefta_gain.sv  Gain multiply of one colour
// ================================================================

module nefta_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [13:0] linear,
  input  logic [15:0] gain,
  input  logic [29:0] zone_param,
  input  logic [9:0]  code,
  output logic [17:0] compensated,
  output logic [13:0] knee,
  output logic [15:0] slope,
  output logic [9:0]  code_out
);

  // ----------------------------------------------------------------
  //  G1  c = rnd(lin x gain, 11)
  // ----------------------------------------------------------------

  logic [14:0][29:0] rows;
  logic [29:0]       sum;
  logic [29:0]       carry;
  logic [29:0]       product;

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      rows[j] = linear[j] ? (30'(gain) << j) : 30'd0;
    end
    rows[14] = 30'd1024;
  end

  nefta_adder_tree #(
    .ROWS (15),
    .WIDTH(30)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  assign product = sum + carry;

  logic        clk_stage;
  logic [17:0] compensated_q;
  logic [9:0]  code_q;

  // Zone parameters of the pair, held once per colour beside K1. Both
  // lanes and all colours receive the same values, so keep stops
  // synthesis from merging the sets.
  (* keep *) logic [13:0] knee_q;
  (* keep *) logic [15:0] slope_q;

  nefta_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      compensated_q <= '0;
      knee_q        <= '0;
      slope_q       <= '0;
      code_q        <= '0;
    end else begin
      compensated_q <= product[28:11];
      knee_q        <= zone_param[29:16];
      slope_q       <= zone_param[15:0];
      code_q        <= code;
    end
  end

  assign compensated = compensated_q;
  assign knee        = knee_q;
  assign slope       = slope_q;
  assign code_out    = code_q;

endmodule
