// ================================================================
//  nefta_pcu.sv  Local-dimming pixel compensation unit, top level
// ================================================================

module nefta_pcu #(
  parameter int DEGAMMA_POINTS = 33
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

endmodule
