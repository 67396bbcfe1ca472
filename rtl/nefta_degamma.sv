// ================================================================
//  nefta_degamma.sv  Degamma interpolation of three colours
// ================================================================

module nefta_degamma #(
  parameter int DEGAMMA_POINTS = 33
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load_select,
  input  logic                         load_interpolate,
  input  logic [29:0]                  pixel,
  input  logic [DEGAMMA_POINTS*14-1:0] points,
  output logic [2:0][13:0]             linear,
  output logic [29:0]                  code
);

  localparam int SEGMENT_WIDTH = 1024 / (DEGAMMA_POINTS - 1);
  localparam int SEGMENT_SHIFT = shift_of(SEGMENT_WIDTH);
  localparam int INDEX_BITS    = 11 - SEGMENT_SHIFT;

  function automatic int shift_of(int width);
    int shift;
    shift = 0;
    for (int i = 0; i < 11; i++) begin
      if ((1 << i) == width) begin
        shift = i;
      end
    end
    return shift;
  endfunction

  logic [13:0] point [DEGAMMA_POINTS];

  for (genvar k = 0; k < DEGAMMA_POINTS; k++) begin : g_point
    assign point[k] = points[k*14 +: 14];
  end

  // ----------------------------------------------------------------
  //  D1  segment select
  // ----------------------------------------------------------------

  // Colour c is code [10c+9:10c], blue at 0
  logic [2:0][INDEX_BITS-1:0]  segment;
  logic [2:0][13:0]            point_low;
  logic [2:0][13:0]            point_high;
  logic [2:0][SEGMENT_SHIFT:0] weight;

  // The low point's weight S - f is formed here, so D2 starts its
  // partial products at once
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      segment[c]    = INDEX_BITS'(pixel[10*c +: 10] >> SEGMENT_SHIFT);
      point_low[c]  = point[segment[c]];
      point_high[c] = point[segment[c] + 1'b1];
      weight[c]     = (SEGMENT_SHIFT+1)'(SEGMENT_WIDTH) - {1'b0, pixel[10*c +: SEGMENT_SHIFT]};
    end
  end

  logic             clk_select;
  logic [2:0][13:0]            point_low_q;
  logic [2:0][13:0]            point_high_q;
  logic [2:0][SEGMENT_SHIFT:0] weight_q;
  logic [29:0]                 code_d1_q;

  nefta_clock_gate u_gate_select (
    .clk        (clk),
    .enable     (load_select),
    .test_enable(scan_en),
    .gated_clk  (clk_select)
  );

  always_ff @(posedge clk_select or negedge rst_n) begin
    if (!rst_n) begin
      point_low_q  <= '0;
      point_high_q <= '0;
      weight_q     <= '0;
      code_d1_q    <= '0;
    end else begin
      point_low_q  <= point_low;
      point_high_q <= point_high;
      weight_q     <= weight;
      code_d1_q    <= pixel;
    end
  end

  // ----------------------------------------------------------------
  //  D2  interpolation
  // ----------------------------------------------------------------

  localparam int WIDE = SEGMENT_SHIFT + 14;
  localparam int ROWS = 2 * SEGMENT_SHIFT + 2;

  logic [2:0][13:0] interpolated;

  // Weighted mean P[i] x (S - f) + P[i+1] x f + S/2, which equals the
  // signed form of the interpolation and needs no subtraction of points
  for (genvar c = 0; c < 3; c++) begin : g_colour
    logic [SEGMENT_SHIFT-1:0]  fraction;
    logic [ROWS-1:0][WIDE-1:0] rows;
    logic [WIDE-1:0]           sum;
    logic [WIDE-1:0]           carry;
    logic [WIDE-1:0]           total;

    assign fraction = code_d1_q[10*c +: SEGMENT_SHIFT];

    always_comb begin
      for (int j = 0; j <= SEGMENT_SHIFT; j++) begin
        rows[j] = weight_q[c][j] ? (WIDE'(point_low_q[c]) << j) : '0;
      end
      for (int j = 0; j < SEGMENT_SHIFT; j++) begin
        rows[SEGMENT_SHIFT+1+j] = fraction[j] ? (WIDE'(point_high_q[c]) << j) : '0;
      end
      rows[ROWS-1] = WIDE'(SEGMENT_WIDTH / 2);
    end

    nefta_adder_tree #(
      .ROWS (ROWS),
      .WIDTH(WIDE)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    assign total           = sum + carry;
    assign interpolated[c] = total[WIDE-1:SEGMENT_SHIFT];
  end

  logic             clk_interpolate;
  logic [2:0][13:0] linear_q;
  logic [29:0]      code_d2_q;

  nefta_clock_gate u_gate_interpolate (
    .clk        (clk),
    .enable     (load_interpolate),
    .test_enable(scan_en),
    .gated_clk  (clk_interpolate)
  );

  always_ff @(posedge clk_interpolate or negedge rst_n) begin
    if (!rst_n) begin
      linear_q  <= '0;
      code_d2_q <= '0;
    end else begin
      linear_q  <= interpolated;
      code_d2_q <= code_d1_q;
    end
  end

  assign linear = linear_q;
  assign code   = code_d2_q;

endmodule
