// ================================================================
//  nefta_port_checker.sv  Port protocol checks for every run
// ================================================================

module nefta_port_checker (
  input  logic         pclk_sample,
  input  logic         hclk_sample,
  input  logic         checks_enabled,
  input  logic         prst_n,
  input  logic         hresetn,

  input  logic         pix_in_ready,
  input  logic         pix_out_valid,
  input  logic         pix_out_ready,
  input  logic         pix_out_de,
  input  logic         pix_out_hsync,
  input  logic         pix_out_vsync,
  input  logic [29:0]  pix_out_data0,
  input  logic [29:0]  pix_out_data1,

  input  logic [143:0] fb_in,
  input  logic [143:0] fb_out,
  input  logic         test_mode,
  input  logic [7:0]   scan_out,

  input  logic [31:0]  ahb_hrdata,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,

  output int           errors
);

  int reported;

  function automatic void report(string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    errors   = 0;
    reported = 0;
  end

  // ==============================================================
  //  Pixel clock domain
  // ==============================================================

  logic         reset_seen;
  logic         ready_armed;
  logic         previous_valid;
  logic         previous_ready;
  logic [62:0]  previous_beat;
  logic [143:0] fb_history [2];
  int           fb_samples;

  initial begin
    reset_seen     = 1'b0;
    ready_armed    = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat  = '0;
    fb_samples     = 0;
  end

  // An assertion between two samples cancels the stability checks of that cycle
  always @(negedge prst_n) reset_seen = 1'b1;

  always @(posedge pclk_sample) begin
    logic [62:0] beat;

    beat = {pix_out_vsync, pix_out_hsync, pix_out_de, pix_out_data1, pix_out_data0};

    if (checks_enabled) begin

      // Outputs held during the pixel reset
      if (!prst_n) begin
        if (pix_in_ready)
          report("pix_in_ready high while prst_n is low");
        if (pix_out_valid)
          report("pix_out_valid high while prst_n is low");
        if (beat != '0)
          report($sformatf("pixel outputs not zero while prst_n is low (%h)", beat));
      end

      // Known values
      if ($isunknown({pix_in_ready, pix_out_valid, beat, fb_out, scan_out}))
        report("unknown value on a pixel-domain output");

      // Data zero while DE is low
      if (!pix_out_de && (pix_out_data0 != '0 || pix_out_data1 != '0))
        report($sformatf("pix_out_data not zero with pix_out_de low (%h %h)",
                         pix_out_data0, pix_out_data1));

      // Output handshake
      if (prst_n && !reset_seen && previous_valid && !previous_ready) begin
        if (!pix_out_valid)
          report("pix_out_valid dropped without a transfer");
        else if (beat != previous_beat)
          report($sformatf("output beat changed while stalled (%h to %h)", previous_beat, beat));
      end

      // Input ready follows the output buffer once initialization is over
      if (!prst_n || reset_seen)
        ready_armed = 1'b0;
      else if (ready_armed) begin
        if (previous_ready && !pix_in_ready)
          report("pix_in_ready low in the cycle after pix_out_ready was high");
        if (!pix_in_ready && !pix_out_valid)
          report("pix_in_ready low with the output buffer empty");
      end
      if (prst_n && !reset_seen && pix_in_ready)
        ready_armed = 1'b1;

      // Frame bus, two stages
      if (fb_samples >= 2 && fb_out != fb_history[1])
        report($sformatf("fb_out is not fb_in of two cycles earlier (%h, expected %h)",
                         fb_out, fb_history[1]));

      // Scan outputs in the functional mode
      if (!test_mode && scan_out != '0)
        report($sformatf("scan_out not zero in the functional mode (%h)", scan_out));
    end

    fb_history[1]  = fb_history[0];
    fb_history[0]  = fb_in;
    fb_samples     = fb_samples + 1;
    previous_valid = pix_out_valid;
    previous_ready = pix_out_ready;
    previous_beat  = beat;
    reset_seen     = 1'b0;
  end

  // ==============================================================
  //  Fabric clock domain
  // ==============================================================

  always @(posedge hclk_sample) begin
    if (checks_enabled) begin
      if (!hresetn && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0))
        report($sformatf("AHB outputs not at reset values while hresetn is low (%b %b %h)",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
      if ($isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp}))
        report("unknown value on an AHB output");
    end
  end

endmodule
