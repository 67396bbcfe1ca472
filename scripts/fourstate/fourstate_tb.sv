// ================================================================
//  fourstate_tb.sv  Four-state reset bench of the RTL
// ================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PCLK_PERIOD  = 7.27;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real PRST_LOW_NS  = 100.0;
  localparam int  HRST_CYCLES  = 4;
  localparam int  IDLE_CYCLES  = 400;
  localparam real ACTED_NS     = 2.0 * HCLK_PERIOD;
  localparam int  ERROR_LIMIT  = 20;

  // ----------------------------------------------------------------
  //  Clocks
  // ----------------------------------------------------------------

  // hclk is offset by 3.1 ns so that no hclk edge meets a pclk edge
  logic pclk = 1'b0;
  logic hclk = 1'b0;

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ----------------------------------------------------------------
  //  Design
  // ----------------------------------------------------------------

  // Resets start unknown, as at power-up, and fall 1 ns in
  logic prst_n;
  logic hresetn;

  wire         pix_in_ready;
  wire         pix_out_valid;
  wire         pix_out_de;
  wire         pix_out_hsync;
  wire         pix_out_vsync;
  wire [29:0]  pix_out_data0;
  wire [29:0]  pix_out_data1;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [143:0] fb_out;
  wire [7:0]   scan_out;

  nefta_pcu dut (
    .pclk         (pclk),
    .prst_n       (prst_n),
    .pix_in_valid (1'b0),
    .pix_in_ready (pix_in_ready),
    .pix_in_de    (1'b0),
    .pix_in_hsync (1'b0),
    .pix_in_vsync (1'b0),
    .pix_in_data0 (30'd0),
    .pix_in_data1 (30'd0),
    .bl_in0       (12'd0),
    .bl_in1       (12'd0),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b1),
    .pix_out_de   (pix_out_de),
    .pix_out_hsync(pix_out_hsync),
    .pix_out_vsync(pix_out_vsync),
    .pix_out_data0(pix_out_data0),
    .pix_out_data1(pix_out_data1),
    .fb_in        (144'd0),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .fb_out       (fb_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------
  //  Checks
  // ----------------------------------------------------------------

  int  errors = 0;
  bit  checking = 0;
  bit  in_reset = 1;
  int  pclk_edges = 0;
  int  ready_cycle = -1;

  task automatic fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%0.2f ns: %s", $realtime, text);
  endtask

  // Both domains' control outputs, sampled 100 ps before each rising edge
  task automatic check_control();
    if ($isunknown(pix_in_ready))  fail($sformatf("pix_in_ready is %b", pix_in_ready));
    if ($isunknown(pix_out_valid)) fail($sformatf("pix_out_valid is %b", pix_out_valid));
    if ($isunknown(pix_out_de))    fail($sformatf("pix_out_de is %b", pix_out_de));
    if ($isunknown(pix_out_hsync)) fail($sformatf("pix_out_hsync is %b", pix_out_hsync));
    if ($isunknown(pix_out_vsync)) fail($sformatf("pix_out_vsync is %b", pix_out_vsync));
    if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if ($isunknown(ahb_hresp))     fail($sformatf("ahb_hresp is %b", ahb_hresp));
    if ($isunknown(scan_out))      fail($sformatf("scan_out is %b", scan_out));
  endtask

  // Data is zero while DE is low, and the bus is idle, so hrdata stays zero
  task automatic check_data();
    if (pix_out_de !== 1'b1 && (pix_out_data0 !== 30'd0 || pix_out_data1 !== 30'd0))
      fail($sformatf("pix_out_data0 %h, pix_out_data1 %h with pix_out_de %b",
                     pix_out_data0, pix_out_data1, pix_out_de));
    if (ahb_hrdata !== 32'd0)
      fail($sformatf("ahb_hrdata is %h on an idle bus", ahb_hrdata));
    if (pclk_edges > 2 && fb_out !== 144'd0)
      fail($sformatf("fb_out is %h two cycles after fb_in was zero", fb_out));
  endtask

  // Reset values at the ports while both resets are low
  task automatic check_reset_values();
    if (pix_in_ready !== 1'b0)  fail("pix_in_ready is not 0 in reset");
    if (pix_out_valid !== 1'b0) fail("pix_out_valid is not 0 in reset");
    if ({pix_out_de, pix_out_hsync, pix_out_vsync} !== 3'b000)
      fail("pix_out_de, hsync or vsync is not 0 in reset");
    if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not 1 in reset");
    if (ahb_hresp !== 1'b0)     fail("ahb_hresp is not 0 in reset");
  endtask

  always @(posedge pclk) begin
    pclk_edges++;
    if (!in_reset && pix_in_ready === 1'b1 && ready_cycle < 0)
      ready_cycle = pclk_edges;
  end

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2.0 - 0.1);
    if (checking) begin
      check_control();
      check_data();
      if (in_reset)
        check_reset_values();
      if (scan_out !== 8'd0)
        fail($sformatf("scan_out is %b in the functional mode", scan_out));
      if (!in_reset && pix_out_valid !== 1'b0)
        fail("pix_out_valid rose with no beat sent");
    end
  end

  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2.0 - 0.1);
    if (checking)
      check_control();
  end

  // ----------------------------------------------------------------
  //  Sequence
  // ----------------------------------------------------------------

  int release_edge;

  // hresetn is released 1 ns after an hclk edge, prst_n at any time
  initial begin
    #1.0;
    prst_n  = 1'b0;
    hresetn = 1'b0;
    fork
      #ACTED_NS checking = 1;
      #PRST_LOW_NS prst_n = 1'b1;
      begin
        repeat (HRST_CYCLES) @(posedge hclk);
        #1.0 hresetn = 1'b1;
      end
    join
    in_reset = 0;
    release_edge = pclk_edges;
    $display("%0.2f ns: both resets released", $realtime);

    repeat (IDLE_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 2.0);

    if (ready_cycle < 0)
      fail($sformatf("pix_in_ready still low %0d cycles after reset", IDLE_CYCLES));
    else
      $display("pix_in_ready rose %0d pclk edges after release", ready_cycle - release_edge);
    $display("%0d pclk edges, %0d errors", pclk_edges, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
