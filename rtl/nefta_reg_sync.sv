// ================================================================
//  nefta_reg_sync.sv  Register bundle handshake from hclk to pclk
// ================================================================

module nefta_reg_sync (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic [30:0] bundle,
  input  logic        mark,
  input  logic        pixel_busy,
  output logic        sync_busy,

  // Pixel side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        fabric_busy,
  output logic [30:0] pending
);

  // Bundle layout {ENABLE, HEIGHT, WIDTH, KNEE} and its reset values
  localparam logic [30:0] RESET_BUNDLE = {1'b0, 8'd180, 8'd120, 14'd12288};

  // ----------------------------------------------------------------
  //  Fabric half
  // ----------------------------------------------------------------

  logic        marked_q;
  logic        request_q;
  logic        acknowledge_seen;
  logic        capture;
  logic [30:0] bundle_q;
  logic        acknowledge_q;

  nefta_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (acknowledge_q),
    .q    (acknowledge_seen)
  );

  assign capture = marked_q & ~request_q & ~acknowledge_seen & ~pixel_busy;

  // A write in the cycle of a capture keeps the bundle marked, because
  // the capture takes the values from before that write.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      marked_q  <= 1'b1;
      request_q <= 1'b0;
    end else if (pixel_busy) begin
      marked_q  <= 1'b1;
      request_q <= 1'b0;
    end else if (capture) begin
      marked_q  <= mark;
      request_q <= 1'b1;
    end else begin
      marked_q  <= marked_q | mark;
      request_q <= request_q & ~acknowledge_seen;
    end
  end

  logic clk_bundle;

  nefta_clock_gate u_gate_bundle (
    .clk        (hclk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (clk_bundle)
  );

  // The held bundle has no reset. A fabric reset that lands while the pixel
  // side copies it must not change its bits between pclk edges, and it is
  // always loaded by a capture before its request rises.
  always_ff @(posedge clk_bundle) begin
    bundle_q <= bundle;
  end

  assign sync_busy = marked_q | request_q | acknowledge_seen;

  // ----------------------------------------------------------------
  //  Pixel half
  // ----------------------------------------------------------------

  // The pending gate also opens while the pixel reset is asserted, so
  // that the register takes its reset value even where the reset is
  // already low when a simulation starts and never falls.
  logic resetting;
  logic request_seen;
  logic copy;

  assign resetting = ~prst_n;

  nefta_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (request_q),
    .q    (request_seen)
  );

  assign copy = request_seen & ~acknowledge_q & ~fabric_busy;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      acknowledge_q <= 1'b0;
    end else if (fabric_busy) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
    end
  end

  logic        clk_pending;
  logic [30:0] pending_q;

  nefta_clock_gate u_gate_pending (
    .clk        (pclk),
    .enable     (copy | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge prst_n) begin
    if (!prst_n) begin
      pending_q <= RESET_BUNDLE;
    end else begin
      pending_q <= bundle_q;
    end
  end

  assign pending = pending_q;

endmodule
