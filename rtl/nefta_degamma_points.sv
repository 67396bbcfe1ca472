// ================================================================
//  nefta_degamma_points.sv  Degamma curve points and their write port
// ================================================================

module nefta_degamma_points #(
  parameter int DEGAMMA_POINTS = 33
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [7:0]                   index,
  input  logic [13:0]                  data,
  output logic [DEGAMMA_POINTS*14-1:0] points
);

  localparam int SEGMENT_WIDTH = 1024 / (DEGAMMA_POINTS - 1);

  // Reset ramp, 16 x S x k clipped at full scale
  function automatic logic [13:0] ramp(int k);
    int value;
    value = 16 * SEGMENT_WIDTH * k;
    return (value > 16383) ? 14'd16383 : 14'(value);
  endfunction

  // The gate also opens during reset, so the ramp is loaded even where the
  // reset is already low when a simulation starts and never falls
  logic clk_points;
  logic resetting;

  assign resetting = ~rst_n;

  nefta_clock_gate u_gate (
    .clk        (clk),
    .enable     (write | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_points)
  );

  // An index of DEGAMMA_POINTS or more matches no point and is dropped
  for (genvar k = 0; k < DEGAMMA_POINTS; k++) begin : g_point
    logic [13:0] point_q;

    always_ff @(posedge clk_points or negedge rst_n) begin
      if (!rst_n) begin
        point_q <= ramp(k);
      end else if (index == 8'(k)) begin
        point_q <= data;
      end
    end

    assign points[k*14 +: 14] = point_q;
  end

endmodule
