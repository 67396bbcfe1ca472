// ================================================================
//  nefta_dither.sv  Ordered dither of one colour to 10 bits
// ================================================================

module nefta_dither (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [11:0] value,
  input  logic [9:0]  code,
  input  logic [1:0]  column,
  input  logic [1:0]  line,
  input  logic [1:0]  phase,
  input  logic        compensate,
  output logic [9:0]  pixel
);

  // ----------------------------------------------------------------
  //  Threshold matrix
  // ----------------------------------------------------------------

  // Row-major, entry 0 in the top bits, index {row, column}
  localparam logic [63:0] MATRIX = {
    4'd0,  4'd8,  4'd2,  4'd10,
    4'd12, 4'd4,  4'd14, 4'd6,
    4'd3,  4'd11, 4'd1,  4'd9,
    4'd15, 4'd7,  4'd13, 4'd5
  };

  logic [1:0] matrix_row;
  logic [1:0] matrix_column;
  logic [3:0] threshold;

  // Quarter turn per frame phase
  always_comb begin
    case (phase)
      2'd0: begin
        matrix_row    = line;
        matrix_column = column;
      end
      2'd1: begin
        matrix_row    = 2'd3 - column;
        matrix_column = line;
      end
      2'd2: begin
        matrix_row    = 2'd3 - line;
        matrix_column = 2'd3 - column;
      end
      default: begin
        matrix_row    = column;
        matrix_column = 2'd3 - line;
      end
    endcase
  end

  assign threshold = MATRIX[4 * (15 - {matrix_row, matrix_column}) +: 4];

  // ----------------------------------------------------------------
  //  T1  dither, saturate, bypass
  // ----------------------------------------------------------------

  logic [14:0] dithered;
  logic [9:0]  result;

  assign dithered = {1'b0, value, 2'b00} + {11'd0, threshold};
  assign result   = dithered[14] ? 10'd1023 : dithered[13:4];

  logic       clk_stage;
  logic [9:0] pixel_q;

  nefta_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q <= '0;
    end else begin
      pixel_q <= compensate ? result : code;
    end
  end

  assign pixel = pixel_q;

endmodule
