// ================================================================
//  nefta_sram.sv  Single-port SRAM macro wrapper
// ================================================================

module nefta_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Read and write share the enable; a write never reads (no write-through)
  logic read;

  assign read = enable & ~write;

  if (WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  (32'd0)
    );
  end else begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end

endmodule
