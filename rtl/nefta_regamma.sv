// ================================================================
//  nefta_regamma.sv  Regamma table and interpolation of one colour
// ================================================================

module nefta_regamma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_address,
  input  logic        load_capture,
  input  logic        load_interpolate,
  input  logic [13:0] level,
  input  logic [9:0]  code,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_data,
  output logic [11:0] value,
  output logic [9:0]  code_out
);

  // ----------------------------------------------------------------
  //  K2  entry index and fraction
  // ----------------------------------------------------------------

  logic [7:0] index;
  logic [7:0] fraction;

  // Octave k of the level holds 32 entries of width 2^(k-5)
  always_comb begin
    if (level[13]) begin
      index    = {3'd7, level[12:8]};
      fraction = level[7:0];
    end else if (level[12]) begin
      index    = {3'd6, level[11:7]};
      fraction = {1'b0, level[6:0]};
    end else if (level[11]) begin
      index    = {3'd5, level[10:6]};
      fraction = {2'b0, level[5:0]};
    end else if (level[10]) begin
      index    = {3'd4, level[9:5]};
      fraction = {3'b0, level[4:0]};
    end else if (level[9]) begin
      index    = {3'd3, level[8:4]};
      fraction = {4'b0, level[3:0]};
    end else if (level[8]) begin
      index    = {3'd2, level[7:3]};
      fraction = {5'b0, level[2:0]};
    end else if (level[7]) begin
      index    = {3'd1, level[6:2]};
      fraction = {6'b0, level[1:0]};
    end else begin
      index    = {3'd0, level[6:2]};
      fraction = {6'b0, level[1:0]};
    end
  end

  logic       clk_address;
  logic [7:0] fraction_k2_q;
  logic [9:0] code_k2_q;

  nefta_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (load_address),
    .test_enable(scan_en),
    .gated_clk  (clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      fraction_k2_q <= '0;
      code_k2_q     <= '0;
    end else begin
      fraction_k2_q <= fraction;
      code_k2_q     <= code;
    end
  end

  // ----------------------------------------------------------------
  //  M1  table read and capture
  // ----------------------------------------------------------------

  logic [31:0] entry;

  // The macro takes the address at the edge that closes K2. Writes come
  // only in cycles that the drain rule leaves free of reads.
  nefta_sram #(
    .WIDTH(32)
  ) u_sram (
    .clk       (clk),
    .enable    (load_address | table_write),
    .write     (table_write),
    .address   (table_write ? table_index : index),
    .write_data(table_data),
    .read_data (entry)
  );

  logic        clk_capture;
  logic [31:0] entry_q;
  logic [7:0]  fraction_m1_q;
  logic [9:0]  code_m1_q;

  nefta_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (load_capture),
    .test_enable(scan_en),
    .gated_clk  (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      entry_q       <= '0;
      fraction_m1_q <= '0;
      code_m1_q     <= '0;
    end else begin
      entry_q       <= entry;
      fraction_m1_q <= fraction_k2_q;
      code_m1_q     <= code_k2_q;
    end
  end

  // ----------------------------------------------------------------
  //  I1  point + rnd(slope x f, 12), saturated
  // ----------------------------------------------------------------

  logic [9:0][28:0] rows;
  logic [28:0]      sum;
  logic [28:0]      carry;
  logic [12:0]      low;

  // point x 2^12 + slope x f + 2^11; the top bits decide saturation
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j] = fraction_m1_q[j] ? (29'(entry_q[31:12]) << j) : 29'd0;
    end
    rows[8] = {5'd0, entry_q[11:0], 12'd0};
    rows[9] = 29'd2048;
  end

  nefta_adder_tree #(
    .ROWS (10),
    .WIDTH(29)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  // Only the carry out of the low twelve bits is kept
  assign low = {1'b0, sum[11:0]} + {1'b0, carry[11:0]};

  // The I1 register holds the upper sum in carry-save form, and the final
  // add and saturation run in T1, whose dither leaves most of its cycle free
  logic        clk_interpolate;
  logic [16:0] upper_sum_q;
  logic [16:0] upper_carry_q;
  logic        low_carry_q;
  logic [9:0]  code_i1_q;

  nefta_clock_gate u_gate_interpolate (
    .clk        (clk),
    .enable     (load_interpolate),
    .test_enable(scan_en),
    .gated_clk  (clk_interpolate)
  );

  always_ff @(posedge clk_interpolate or negedge rst_n) begin
    if (!rst_n) begin
      upper_sum_q   <= '0;
      upper_carry_q <= '0;
      low_carry_q   <= 1'b0;
      code_i1_q     <= '0;
    end else begin
      upper_sum_q   <= sum[28:12];
      upper_carry_q <= carry[28:12];
      low_carry_q   <= low[12];
      code_i1_q     <= code_m1_q;
    end
  end

  // ----------------------------------------------------------------
  //  T1  final add and saturation to 4095
  // ----------------------------------------------------------------

  logic [16:0] upper;

  assign upper    = upper_sum_q + upper_carry_q + {16'd0, low_carry_q};
  assign value    = (upper[16:12] != 5'd0) ? 12'd4095 : upper[11:0];
  assign code_out = code_i1_q;

endmodule
