// ================================================================
//  nefta_table_drain.sv  Table write register and drain rule
// ================================================================

module nefta_table_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Queue, pixel side
  input  logic        not_empty,
  input  logic [42:0] head_entry,
  input  logic        fabric_busy,
  output logic        pop,
  output logic        written,

  // Beat state
  input  logic        advance,
  input  logic [8:0]  beat_de,

  // Degamma points
  output logic        degamma_write,
  output logic [7:0]  degamma_index,
  output logic [13:0] degamma_data,

  // Regamma tables, bit 0 red, 1 green, 2 blue
  output logic [2:0]  regamma_write0,
  output logic [2:0]  regamma_write1,
  output logic [7:0]  regamma_index,
  output logic [31:0] regamma_data
);

  // Clock gates also open while the reset is asserted, so that every
  // flop takes its reset value even where the reset is already low when
  // a simulation starts and never falls.
  logic resetting;

  assign resetting = ~rst_n;

  // ----------------------------------------------------------------
  //  Write register
  // ----------------------------------------------------------------

  logic        valid_q;
  logic [2:0]  select_q;
  logic [7:0]  index_q;
  logic [31:0] data_q;

  // ----------------------------------------------------------------
  //  Drain rule
  // ----------------------------------------------------------------

  // D1 reads the points for the beat held in P0. A regamma macro takes
  // its address from the beat held in K1 at the closing edge, and while
  // the pipeline stands the beat held in K2 still needs its entry on
  // A_DOUT. Bubbles carry the DE of the line they sit in.
  logic degamma;
  logic free;
  logic drain;

  assign degamma = (select_q == 3'd0);
  assign free    = degamma ? ~beat_de[0] : (~beat_de[4] & (advance | ~beat_de[5]));
  assign drain   = valid_q & free & ~fabric_busy;
  assign pop     = not_empty & (~valid_q | drain);
  assign written = drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (fabric_busy) begin
      valid_q <= 1'b0;
    end else if (pop) begin
      valid_q <= 1'b1;
    end else if (drain) begin
      valid_q <= 1'b0;
    end
  end

  logic clk_entry;

  nefta_clock_gate u_gate_entry (
    .clk        (clk),
    .enable     (pop | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_entry)
  );

  always_ff @(posedge clk_entry or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      index_q  <= '0;
      data_q   <= '0;
    end else begin
      select_q <= head_entry[42:40];
      index_q  <= head_entry[39:32];
      data_q   <= head_entry[31:0];
    end
  end

  // ----------------------------------------------------------------
  //  Table writes
  // ----------------------------------------------------------------

  assign degamma_write  = drain & degamma;
  assign degamma_index  = index_q;
  assign degamma_data   = data_q[13:0];

  assign regamma_write0 = {drain & (select_q == 3'd3),
                            drain & (select_q == 3'd2),
                            drain & (select_q == 3'd1)};
  assign regamma_write1 = {drain & (select_q == 3'd6),
                            drain & (select_q == 3'd5),
                            drain & (select_q == 3'd4)};
  assign regamma_index  = index_q;
  assign regamma_data   = data_q;

endmodule
