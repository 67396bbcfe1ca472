// ================================================================
//  nefta_reset_sync.sv  Reset synchronizer with scan bypass
// ================================================================

module nefta_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Asserted at once, released after two clock edges
  nefta_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (synced_n)
  );

  // Scan takes every asynchronous reset straight from the port
  assign rst_out_n = test_mode ? rst_n : synced_n;

endmodule
