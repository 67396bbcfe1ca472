// ================================================================
//  nefta_pcu.sv  Local-dimming pixel compensation unit, top level
// ================================================================

module nefta_pcu #(
  parameter int DEGAMMA_POINTS = 17
) (
  // West: pixel clock, reset, pixels and backlight in
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic         pix_in_de,
  input  logic         pix_in_hsync,
  input  logic         pix_in_vsync,
  input  logic [29:0]  pix_in_data0,
  input  logic [29:0]  pix_in_data1,
  input  logic [11:0]  bl_in0,
  input  logic [11:0]  bl_in1,

  // East: pixels out
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic         pix_out_de,
  output logic         pix_out_hsync,
  output logic         pix_out_vsync,
  output logic [29:0]  pix_out_data0,
  output logic [29:0]  pix_out_data1,

  // North: frame bus in, fabric clock and AHB-Lite slave
  input  logic [143:0] fb_in,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // South: frame bus out and scan
  output logic [143:0] fb_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------
  //  Pixel-domain reset
  // ----------------------------------------------------------------

  logic pixel_rst_n;

  nefta_reset_sync u_reset_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .test_mode(test_mode),
    .rst_out_n(pixel_rst_n)
  );

  // ----------------------------------------------------------------
  //  Beat pipeline
  // ----------------------------------------------------------------

  logic        advance;
  logic [8:0]  load;
  logic [8:0]  beat_valid;
  logic [8:0]  beat_de;
  logic        g1_vsync;
  logic        zone_ready;
  logic        g1_pair_odd;
  logic [1:0]  g1_line;
  logic [1:0]  g1_phase;
  logic        g1_compensate;
  logic        t1_pair_odd;
  logic [1:0]  t1_line;
  logic [1:0]  t1_phase;
  logic        t1_compensate;
  logic [29:0] pixel_t1_0;
  logic [29:0] pixel_t1_1;

  nefta_beat_pipe u_beat_pipe (
    .clk          (pclk),
    .rst_n        (pixel_rst_n),
    .scan_en      (scan_en),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_de    (pix_in_de),
    .pix_in_hsync (pix_in_hsync),
    .pix_in_vsync (pix_in_vsync),
    .zone_ready   (zone_ready),
    .advance      (advance),
    .load         (load),
    .beat_valid   (beat_valid),
    .beat_de      (beat_de),
    .g1_vsync     (g1_vsync),
    .g1_pair_odd  (g1_pair_odd),
    .g1_line      (g1_line),
    .g1_phase     (g1_phase),
    .g1_compensate(g1_compensate),
    .t1_pair_odd  (t1_pair_odd),
    .t1_line      (t1_line),
    .t1_phase     (t1_phase),
    .t1_compensate(t1_compensate),
    .pixel_t1_0   (pixel_t1_0),
    .pixel_t1_1   (pixel_t1_1),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_de   (pix_out_de),
    .pix_out_hsync(pix_out_hsync),
    .pix_out_vsync(pix_out_vsync),
    .pix_out_data0(pix_out_data0),
    .pix_out_data1(pix_out_data1)
  );

  // ----------------------------------------------------------------
  //  Zone unit
  // ----------------------------------------------------------------

  logic [30:0] pending;
  logic [29:0] zone_param;
  logic        stat_over0;
  logic        stat_over1;
  logic [17:0] stat_peak0;
  logic [17:0] stat_peak1;
  logic [11:0] zone_operand;
  logic [2:0]  recip_load0;
  logic [15:0] gain0;

  nefta_zone u_zone (
    .clk            (pclk),
    .rst_n          (pixel_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .load           (load),
    .beat_valid     (beat_valid),
    .beat_de        (beat_de),
    .g1_vsync       (g1_vsync),
    .ready          (zone_ready),
    .pending        (pending),
    .zone_param     (zone_param),
    .g1_pair_odd    (g1_pair_odd),
    .g1_line        (g1_line),
    .g1_phase       (g1_phase),
    .g1_compensate  (g1_compensate),
    .stat_over0     (stat_over0),
    .stat_peak0     (stat_peak0),
    .stat_over1     (stat_over1),
    .stat_peak1     (stat_peak1),
    .slot_backlight (zone_operand),
    .slot_recip_load(recip_load0),
    .slot_gain      (gain0)
  );

  // ----------------------------------------------------------------
  //  Degamma points
  // ----------------------------------------------------------------

  logic                         degamma_write;
  logic [7:0]                   degamma_index;
  logic [13:0]                  degamma_data;
  logic [DEGAMMA_POINTS*14-1:0] degamma_points;

  nefta_degamma_points #(
    .DEGAMMA_POINTS(DEGAMMA_POINTS)
  ) u_degamma_points (
    .clk    (pclk),
    .rst_n  (pixel_rst_n),
    .scan_en(scan_en),
    .write  (degamma_write),
    .index  (degamma_index),
    .data   (degamma_data),
    .points (degamma_points)
  );

  // ----------------------------------------------------------------
  //  Lanes
  // ----------------------------------------------------------------

  logic [2:0]  regamma_write0;
  logic [2:0]  regamma_write1;
  logic [7:0]  regamma_index;
  logic [31:0] regamma_data;

  nefta_lane #(
    .DEGAMMA_POINTS(DEGAMMA_POINTS)
  ) u_lane0 (
    .clk           (pclk),
    .rst_n         (pixel_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .recip_load    (recip_load0),
    .pixel_in      (pix_in_data0),
    .backlight_in  (bl_in0),
    .slot_backlight(zone_operand),
    .degamma_points(degamma_points),
    .zone_param_r  (zone_param),
    .zone_param_g  (zone_param),
    .zone_param_b  (zone_param),
    .regamma_write (regamma_write0),
    .regamma_index (regamma_index),
    .regamma_data  (regamma_data),
    .dither_x      ({t1_pair_odd, 1'b0}),
    .dither_y      (t1_line),
    .dither_phase  (t1_phase),
    .compensate    (t1_compensate),
    .gain          (gain0),
    .stat_over     (stat_over0),
    .stat_peak     (stat_peak0),
    .pixel_out     (pixel_t1_0)
  );

  // Lane 1 carries pixels only; its zone gain output is left open
  nefta_lane #(
    .DEGAMMA_POINTS(DEGAMMA_POINTS),
    .ZONE_COPY     (1'b0)
  ) u_lane1 (
    .clk           (pclk),
    .rst_n         (pixel_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .recip_load    (load[2:0]),
    .pixel_in      (pix_in_data1),
    .backlight_in  (bl_in1),
    .slot_backlight(12'd0),
    .degamma_points(degamma_points),
    .zone_param_r  (zone_param),
    .zone_param_g  (zone_param),
    .zone_param_b  (zone_param),
    .regamma_write (regamma_write1),
    .regamma_index (regamma_index),
    .regamma_data  (regamma_data),
    .dither_x      ({t1_pair_odd, 1'b1}),
    .dither_y      (t1_line),
    .dither_phase  (t1_phase),
    .compensate    (t1_compensate),
    .gain          (),
    .stat_over     (stat_over1),
    .stat_peak     (stat_peak1),
    .pixel_out     (pixel_t1_1)
  );

  // ----------------------------------------------------------------
  //  Table queue and drain
  // ----------------------------------------------------------------

  logic        queue_push;
  logic [42:0] queue_entry;
  logic [3:0]  queue_level;
  logic        pixel_busy;
  logic        pixel_reset_start;
  logic        pixel_reset_missed;
  logic        queue_pop;
  logic        queue_written;
  logic        queue_not_empty;
  logic [42:0] queue_head;
  logic        fabric_busy;

  nefta_table_queue u_queue (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .push              (queue_push),
    .push_entry        (queue_entry),
    .level             (queue_level),
    .pixel_busy        (pixel_busy),
    .pixel_reset_start (pixel_reset_start),
    .pixel_reset_missed(pixel_reset_missed),
    .pclk              (pclk),
    .prst_n            (pixel_rst_n),
    .pop               (queue_pop),
    .written           (queue_written),
    .not_empty         (queue_not_empty),
    .head_entry        (queue_head),
    .fabric_busy       (fabric_busy)
  );

  nefta_table_drain u_drain (
    .clk           (pclk),
    .rst_n         (pixel_rst_n),
    .scan_en       (scan_en),
    .not_empty     (queue_not_empty),
    .head_entry    (queue_head),
    .fabric_busy   (fabric_busy),
    .pop           (queue_pop),
    .written       (queue_written),
    .advance       (advance),
    .beat_de       (beat_de),
    .degamma_write (degamma_write),
    .degamma_index (degamma_index),
    .degamma_data  (degamma_data),
    .regamma_write0(regamma_write0),
    .regamma_write1(regamma_write1),
    .regamma_index (regamma_index),
    .regamma_data  (regamma_data)
  );

  // ----------------------------------------------------------------
  //  Fabric interface
  // ----------------------------------------------------------------

  logic        bundle_enable;
  logic [7:0]  bundle_width;
  logic [7:0]  bundle_height;
  logic [13:0] bundle_knee;
  logic        bundle_mark;
  logic        sync_busy;

  nefta_ahb #(
    .DEGAMMA_POINTS(DEGAMMA_POINTS)
  ) u_ahb (
    .clk               (hclk),
    .rst_n             (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .queue_push        (queue_push),
    .queue_entry       (queue_entry),
    .queue_level       (queue_level),
    .pixel_busy        (pixel_busy),
    .pixel_reset_start (pixel_reset_start),
    .pixel_reset_missed(pixel_reset_missed),
    .bundle_enable     (bundle_enable),
    .bundle_width      (bundle_width),
    .bundle_height     (bundle_height),
    .bundle_knee       (bundle_knee),
    .bundle_mark       (bundle_mark),
    .sync_busy         (sync_busy)
  );

  nefta_reg_sync u_reg_sync (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .bundle     ({bundle_enable, bundle_height, bundle_width, bundle_knee}),
    .mark       (bundle_mark),
    .pixel_busy (pixel_busy),
    .sync_busy  (sync_busy),
    .pclk       (pclk),
    .prst_n     (pixel_rst_n),
    .fabric_busy(fabric_busy),
    .pending    (pending)
  );

  // ----------------------------------------------------------------
  //  Frame bus
  // ----------------------------------------------------------------

  nefta_frame_bus u_frame_bus (
    .clk    (pclk),
    .bus_in (fb_in),
    .bus_out(fb_out)
  );

  // ----------------------------------------------------------------
  //  Scan
  // ----------------------------------------------------------------

  // Scan insertion puts chain i between scan_in[i] and this gate
  assign scan_out = {8{test_mode}} & scan_in;

endmodule
