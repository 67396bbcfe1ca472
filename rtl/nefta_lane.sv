// ================================================================
//  nefta_lane.sv  One pixel lane, P0 input to T1 output
// ================================================================

module nefta_lane #(
  parameter int DEGAMMA_POINTS = 33,
  parameter bit ZONE_COPY      = 1'b1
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
  input  logic [11:0]                  slot_backlight,

  // Tables and zone parameters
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

  // ----------------------------------------------------------------
  //  P0  port registers
  // ----------------------------------------------------------------

  // The backlight's port register sits in the reciprocal, after its
  // normalization
  logic        clk_pixel;
  logic [29:0] pixel_q;

  nefta_clock_gate u_gate_pixel (
    .clk        (clk),
    .enable     (load[0]),
    .test_enable(scan_en),
    .gated_clk  (clk_pixel)
  );

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q <= '0;
    end else begin
      pixel_q <= pixel_in;
    end
  end

  // ----------------------------------------------------------------
  //  D1, D2  degamma
  // ----------------------------------------------------------------

  logic [2:0][13:0] linear;
  logic [29:0]      code_d2;

  nefta_degamma #(
    .DEGAMMA_POINTS(DEGAMMA_POINTS)
  ) u_degamma (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_select     (load[1]),
    .load_interpolate(load[2]),
    .pixel           (pixel_q),
    .points          (degamma_points),
    .linear          (linear),
    .code            (code_d2)
  );

  // ----------------------------------------------------------------
  //  R1, R2  reciprocal
  // ----------------------------------------------------------------

  logic [15:0] gain_r;
  logic [15:0] gain_g;
  logic [15:0] gain_b;

  nefta_reciprocal #(
    .ZONE_COPY(ZONE_COPY)
  ) u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_port     (recip_load[0]),
    .load_seed     (recip_load[1]),
    .load_refine   (recip_load[2]),
    .backlight     (backlight_in),
    .slot_backlight(slot_backlight),
    .port_beat     (load[0]),
    .gain_r        (gain_r),
    .gain_g        (gain_g),
    .gain_b        (gain_b),
    .gain_zone     (gain)
  );

  // ----------------------------------------------------------------
  //  G1  gain multiply
  // ----------------------------------------------------------------

  logic [17:0] compensated_r;
  logic [17:0] compensated_g;
  logic [17:0] compensated_b;
  logic [13:0] knee_r;
  logic [13:0] knee_g;
  logic [13:0] knee_b;
  logic [15:0] slope_r;
  logic [15:0] slope_g;
  logic [15:0] slope_b;
  logic [9:0]  code_g1_r;
  logic [9:0]  code_g1_g;
  logic [9:0]  code_g1_b;

  nefta_gain u_gain_r (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[3]),
    .linear     (linear[2]),
    .gain       (gain_r),
    .zone_param (zone_param_r),
    .code       (code_d2[29:20]),
    .compensated(compensated_r),
    .knee       (knee_r),
    .slope      (slope_r),
    .code_out   (code_g1_r)
  );

  nefta_gain u_gain_g (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[3]),
    .linear     (linear[1]),
    .gain       (gain_g),
    .zone_param (zone_param_g),
    .code       (code_d2[19:10]),
    .compensated(compensated_g),
    .knee       (knee_g),
    .slope      (slope_g),
    .code_out   (code_g1_g)
  );

  nefta_gain u_gain_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[3]),
    .linear     (linear[0]),
    .gain       (gain_b),
    .zone_param (zone_param_b),
    .code       (code_d2[9:0]),
    .compensated(compensated_b),
    .knee       (knee_b),
    .slope      (slope_b),
    .code_out   (code_g1_b)
  );

  // ----------------------------------------------------------------
  //  Zone statistics
  // ----------------------------------------------------------------

  // Taken from the G1 registers, so the zone unit sees the statistics
  // of a beat while that beat is in K1. The three comparisons run side
  // by side and pick the overshoot of the largest colour.
  logic        red_over_green;
  logic        red_over_blue;
  logic        green_over_blue;
  logic [17:0] overshoot_r;
  logic [17:0] overshoot_g;
  logic [17:0] overshoot_b;
  logic [17:0] overshoot;
  logic        over;

  assign red_over_green  = compensated_r > compensated_g;
  assign red_over_blue   = compensated_r > compensated_b;
  assign green_over_blue = compensated_g > compensated_b;
  assign overshoot_r     = compensated_r - 18'd16383;
  assign overshoot_g     = compensated_g - 18'd16383;
  assign overshoot_b     = compensated_b - 18'd16383;

  always_comb begin
    if (red_over_green && red_over_blue) begin
      overshoot = overshoot_r;
    end else if (!red_over_green && green_over_blue) begin
      overshoot = overshoot_g;
    end else begin
      overshoot = overshoot_b;
    end
  end

  assign over = |{compensated_r[17:14], compensated_g[17:14], compensated_b[17:14]};

  logic        clk_stat;
  logic        stat_over_q;
  logic [17:0] stat_peak_q;

  nefta_clock_gate u_gate_stat (
    .clk        (clk),
    .enable     (load[4]),
    .test_enable(scan_en),
    .gated_clk  (clk_stat)
  );

  always_ff @(posedge clk_stat or negedge rst_n) begin
    if (!rst_n) begin
      stat_over_q <= 1'b0;
      stat_peak_q <= '0;
    end else begin
      stat_over_q <= over;
      stat_peak_q <= over ? overshoot : 18'd0;
    end
  end

  assign stat_over = stat_over_q;
  assign stat_peak = stat_peak_q;

  // ----------------------------------------------------------------
  //  K1, K2  soft clip
  // ----------------------------------------------------------------

  logic [13:0] level_r;
  logic [13:0] level_g;
  logic [13:0] level_b;
  logic [9:0]  code_k1_r;
  logic [9:0]  code_k1_g;
  logic [9:0]  code_k1_b;

  nefta_knee u_knee_r (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[4]),
    .compensated(compensated_r),
    .knee       (knee_r),
    .slope      (slope_r),
    .code       (code_g1_r),
    .level      (level_r),
    .code_out   (code_k1_r)
  );

  nefta_knee u_knee_g (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[4]),
    .compensated(compensated_g),
    .knee       (knee_g),
    .slope      (slope_g),
    .code       (code_g1_g),
    .level      (level_g),
    .code_out   (code_k1_g)
  );

  nefta_knee u_knee_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load[4]),
    .compensated(compensated_b),
    .knee       (knee_b),
    .slope      (slope_b),
    .code       (code_g1_b),
    .level      (level_b),
    .code_out   (code_k1_b)
  );

  // ----------------------------------------------------------------
  //  K2, M1, I1  regamma
  // ----------------------------------------------------------------

  // Write bit 0 is red, 1 green, 2 blue
  logic [11:0] value_r;
  logic [11:0] value_g;
  logic [11:0] value_b;
  logic [9:0]  code_i1_r;
  logic [9:0]  code_i1_g;
  logic [9:0]  code_i1_b;

  nefta_regamma u_regamma_r (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_address    (load[5]),
    .load_capture    (load[6]),
    .load_interpolate(load[7]),
    .level           (level_r),
    .code            (code_k1_r),
    .table_write     (regamma_write[0]),
    .table_index     (regamma_index),
    .table_data      (regamma_data),
    .value           (value_r),
    .code_out        (code_i1_r)
  );

  nefta_regamma u_regamma_g (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_address    (load[5]),
    .load_capture    (load[6]),
    .load_interpolate(load[7]),
    .level           (level_g),
    .code            (code_k1_g),
    .table_write     (regamma_write[1]),
    .table_index     (regamma_index),
    .table_data      (regamma_data),
    .value           (value_g),
    .code_out        (code_i1_g)
  );

  nefta_regamma u_regamma_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_address    (load[5]),
    .load_capture    (load[6]),
    .load_interpolate(load[7]),
    .level           (level_b),
    .code            (code_k1_b),
    .table_write     (regamma_write[2]),
    .table_index     (regamma_index),
    .table_data      (regamma_data),
    .value           (value_b),
    .code_out        (code_i1_b)
  );

  // ----------------------------------------------------------------
  //  T1  dither
  // ----------------------------------------------------------------

  nefta_dither u_dither_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (load[8]),
    .value     (value_r),
    .code      (code_i1_r),
    .column    (dither_x),
    .line      (dither_y),
    .phase     (dither_phase),
    .compensate(compensate),
    .pixel     (pixel_out[29:20])
  );

  nefta_dither u_dither_g (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (load[8]),
    .value     (value_g),
    .code      (code_i1_g),
    .column    (dither_x),
    .line      (dither_y),
    .phase     (dither_phase),
    .compensate(compensate),
    .pixel     (pixel_out[19:10])
  );

  nefta_dither u_dither_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (load[8]),
    .value     (value_b),
    .code      (code_i1_b),
    .column    (dither_x),
    .line      (dither_y),
    .phase     (dither_phase),
    .compensate(compensate),
    .pixel     (pixel_out[9:0])
  );

endmodule
