// ================================================================
//  scan_shift_tb.sv  Shift bench for the scan-stitched netlist
// ================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 8192;
  localparam real PERIOD_NS   = 50.0;
  localparam int  MARGIN      = 64;
  localparam int  MIN_COMPARE = 32;

  // ----------------------------------------------------------------
  //  Ports
  // ----------------------------------------------------------------

  logic              pclk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  nefta_pcu dut (
    .pclk         (pclk),
    .prst_n       (1'b1),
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
    .hresetn      (1'b1),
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
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------
  //  Chain lengths
  // ----------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    string name;
    int    value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] < 1 || 2 * length[chain] + MARGIN > MAX_CYCLES) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + MARGIN;
  end

  // ----------------------------------------------------------------
  //  Pattern source
  // ----------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each with its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  // ----------------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------------

  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];

  // Both clocks are in phase at 20 MHz. The output is read and the next bit
  // driven 5 ns after each falling edge, well clear of the rising edge.
  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0 - 20.0);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]     = lfsr_step(lfsr[chain]);
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
      #20.0 pclk = 1'b1;
      hclk = 1'b1;
      #(PERIOD_NS / 2.0) pclk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------
  //  Compare
  // ----------------------------------------------------------------

  // Output seen before edge c must be the bit driven before edge c - length
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (received[cycle][chain] !== sent[cycle - delay][chain])
        count++;
    return count;
  endfunction

  // Delay at which the output does follow the input, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay <= cycles - MIN_COMPARE; delay++)
      if (mismatches(chain, delay) == 0)
        return delay;
    return -1;
  endfunction

  int failed;

  initial begin
    int count;
    int first_bad;
    #1;
    shift();

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = mismatches(chain, length[chain]);
      if (count == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, all match", chain, length[chain],
                 cycles - length[chain]);
        continue;
      end
      failed++;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < cycles && first_bad < 0; cycle++)
        if (received[cycle][chain] !== sent[cycle - length[chain]][chain])
          first_bad = cycle;
      $display("chain %0d: length %0d, %0d of %0d bits wrong, first before edge %0d (out %b, expected %b), output follows input with delay %0d",
               chain, length[chain], count, cycles - length[chain], first_bad,
               received[first_bad][chain], sent[first_bad - length[chain]][chain],
               measured_delay(chain));
    end

    $display("%0d cycles at %0.0f ns, longest chain %0d", cycles, PERIOD_NS, longest);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $finish;
  end

endmodule
