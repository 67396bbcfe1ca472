// ================================================================
//  nefta_lane.sv  One pixel lane, P0 input to T1 output
// ================================================================

module nefta_lane #(
  parameter int DEGAMMA_POINTS = 33
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Stage loads from the beat pipeline: advance, valid and DE of the beat
  // entering each stage register (index = stage cycle 0 to 8)
  input  logic [8:0]                   load,
  // Reciprocal stages 0 to 2; lane 0 adds the zone unit's slots
  input  logic [2:0]                   recip_load,

  // P0 inputs
  input  logic [29:0]                  pixel_in,
  input  logic [11:0]                  backlight_in,

  // Shared tables and zone parameters
  input  logic [DEGAMMA_POINTS*14-1:0] degamma_points,
  input  logic [29:0]                  zone_param_r,
  input  logic [29:0]                  zone_param_g,
  input  logic [29:0]                  zone_param_b,

  // Regamma table writes, already cleared by the drain rule
  input  logic [2:0]                   regamma_write,
  input  logic [7:0]                   regamma_index,
  input  logic [31:0]                  regamma_data,

  // T1 controls of the beat in the I1 register
  input  logic [1:0]                   dither_x,
  input  logic [1:0]                   dither_y,
  input  logic [1:0]                   dither_phase,
  input  logic                         compensate,

  // Results
  output logic [15:0]                  gain,
  output logic                         stat_over,
  output logic [17:0]                  stat_peak,
  output logic [29:0]                  pixel_out
);

endmodule
