// ================================================================
//  nefta_knee.sv  Soft clip of one colour at the zone knee
// ================================================================

module nefta_knee (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [17:0] compensated,
  input  logic [13:0] knee,
  input  logic [15:0] slope,
  input  logic [9:0]  code,
  output logic [13:0] level,
  output logic [9:0]  code_out
);

  // ----------------------------------------------------------------
  //  K1  (c - knee) x slope
  // ----------------------------------------------------------------

  logic              above;
  logic [17:0]       excess;
  logic [13:0]       base;
  logic [16:0][33:0] rows;
  logic [33:0]       sum;
  logic [33:0]       carry;

  assign above  = compensated > {4'd0, knee};
  assign excess = compensated - {4'd0, knee};
  assign base   = above ? knee : compensated[13:0];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rows[j] = slope[j] ? (34'(excess) << j) : 34'd0;
    end
    rows[16] = 34'd32768;
  end

  nefta_adder_tree #(
    .ROWS (17),
    .WIDTH(34)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  // The product is held in carry-save form and its final add is done in
  // K2, to balance the two stages
  logic        clk_stage;
  logic        above_q;
  logic [13:0] base_q;
  logic [33:0] sum_q;
  logic [33:0] carry_q;
  logic [9:0]  code_q;

  nefta_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      above_q <= 1'b0;
      base_q  <= '0;
      sum_q   <= '0;
      carry_q <= '0;
      code_q  <= '0;
    end else begin
      above_q <= above;
      base_q  <= base;
      sum_q   <= sum;
      carry_q <= carry;
      code_q  <= code;
    end
  end

  // ----------------------------------------------------------------
  //  K2  add knee, round, clip
  // ----------------------------------------------------------------

  logic [33:0] clip_sum;
  logic [33:0] clip_carry;
  logic [33:0] total;

  nefta_adder_tree #(
    .ROWS (3),
    .WIDTH(34)
  ) u_clip_tree (
    .rows ({{4'd0, base_q, 16'd0}, carry_q, sum_q}),
    .sum  (clip_sum),
    .carry(clip_carry)
  );

  // knee x 2^16 + (c - knee) x slope + 2^15, at most 2^34 - 1
  assign total = clip_sum + clip_carry;

  always_comb begin
    if (!above_q) begin
      level = base_q;
    end else if (total[33:30] != 4'd0) begin
      level = 14'd16383;
    end else begin
      level = total[29:16];
    end
  end

  assign code_out = code_q;

endmodule
