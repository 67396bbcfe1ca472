// ================================================================
//  nefta_reciprocal.sv  Backlight reciprocal, seed and Newton step
// ================================================================

module nefta_reciprocal #(
  parameter bit ZONE_COPY = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_port,
  input  logic        load_seed,
  input  logic        load_refine,
  input  logic [11:0] backlight,
  input  logic [11:0] slot_backlight,
  input  logic        port_beat,
  output logic [15:0] gain_r,
  output logic [15:0] gain_g,
  output logic [15:0] gain_b,
  output logic [15:0] gain_zone
);

  // ----------------------------------------------------------------
  //  Seed table
  // ----------------------------------------------------------------

  // Entry j in bits [10j+9:10j]
  function automatic logic [639:0] seed_values();
    logic [639:0] values;
    for (int j = 0; j < 64; j++) begin
      values[10*j +: 10] = 10'((2 ** 23 + 4128 + 64 * j) / (2 * (4128 + 64 * j)));
    end
    return values;
  endfunction

  // Radix-4 digits of each seed, {negative, two, one} for digits 0 to 4,
  // entry j in bits [15j+14:15j]. Bit 9 of every seed is one, which
  // leaves a digit 5 of +1.
  function automatic logic [959:0] digit_values(logic [639:0] seeds);
    logic [959:0] values;
    logic [9:0]   seed;
    int           digit;
    for (int j = 0; j < 64; j++) begin
      seed = seeds[10*j +: 10];
      for (int i = 0; i < 5; i++) begin
        digit = -2 * int'(seed[2*i+1]) + int'(seed[2*i]) + ((i == 0) ? 0 : int'(seed[2*i-1]));
        values[15*j+3*i +: 3] = {digit < 0, digit == 2 || digit == -2, digit == 1 || digit == -1};
      end
    end
    return values;
  endfunction

  localparam logic [639:0] SEED   = seed_values();
  localparam logic [959:0] DIGITS = digit_values(SEED);

  // ----------------------------------------------------------------
  //  P0  floor, normalize and seed, ahead of the port register
  // ----------------------------------------------------------------

  // {shift, mantissa} of one backlight code, floored at 256. The top
  // mantissa bit is always one and is left implicit.
  typedef logic [12:0] normal_t;

  function automatic normal_t normalize(logic [11:0] code);
    if (code[11]) begin
      return {2'd0, code[10:0]};
    end else if (code[10]) begin
      return {2'd1, code[9:0], 1'b0};
    end else if (code[9]) begin
      return {2'd2, code[8:0], 2'b0};
    end else if (code[8]) begin
      return {2'd3, code[7:0], 3'b0};
    end
    return {2'd3, 11'd0};
  endfunction

  // The floor and the normalization run ahead of the port register, and
  // R1 starts from the normalized mantissa. In lane 0 the zone unit's
  // operand is normalized on its own and chosen after, so the port beat's
  // valid and DE select only the last mux ahead of the register.
  normal_t normal;

  if (ZONE_COPY) begin : g_slot_select
    normal_t port_normal;
    normal_t slot_normal;

    assign port_normal = normalize(backlight);
    assign slot_normal = normalize(slot_backlight);
    assign normal      = port_beat ? port_normal : slot_normal;
  end else begin : g_port_only
    assign normal = normalize(backlight);
  end

  logic        clk_port;
  logic [1:0]  shift_p0_q;
  logic [10:0] mantissa_p0_q;

  nefta_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (load_port),
    .test_enable(scan_en),
    .gated_clk  (clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      shift_p0_q    <= '0;
      mantissa_p0_q <= '0;
    end else begin
      {shift_p0_q, mantissa_p0_q} <= normal;
    end
  end

  // ----------------------------------------------------------------
  //  R1  seed lookup and first product
  // ----------------------------------------------------------------

  // Index j = m[10:5] of the normalized mantissa
  logic [9:0]  seed;
  logic [14:0] digits;
  logic [21:0] first_product;

  assign seed   = SEED[10*mantissa_p0_q[10:5] +: 10];
  assign digits = DIGITS[15*mantissa_p0_q[10:5] +: 15];

  // e = m x x0 from the recoded seed. Each signed row d x m is written
  // with its sign bit inverted, and the constant row takes back the 2^13
  // this adds per row together with the +1 of every negative row.
  localparam logic [21:0] ROW_OFFSET = 22'(2 ** 22 - 341 * 2 ** 13);

  logic [11:0]      multiplicand;
  logic [4:0]       negative;
  logic [4:0][12:0] magnitude;
  logic [6:0][21:0] seed_rows;
  logic [21:0]      seed_sum;
  logic [21:0]      seed_carry;

  assign multiplicand = {1'b1, mantissa_p0_q};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      negative[i]  = digits[3*i+2];
      magnitude[i] = digits[3*i] ? {1'b0, multiplicand} : (digits[3*i+1] ? {multiplicand, 1'b0} : 13'd0);
      seed_rows[i] = 22'({~negative[i], magnitude[i] ^ {13{negative[i]}}}) << (2 * i);
    end
    seed_rows[5] = 22'(multiplicand) << 10;
    seed_rows[6] = ROW_OFFSET;
    for (int i = 0; i < 5; i++) begin
      seed_rows[6][2*i] = negative[i];
    end
  end

  nefta_adder_tree #(
    .ROWS (7),
    .WIDTH(22)
  ) u_seed_tree (
    .rows (seed_rows),
    .sum  (seed_sum),
    .carry(seed_carry)
  );

  assign first_product = seed_sum + seed_carry;

  // e stays within 2^15 of 2^21 for every 12-bit code, so e[20:15] always
  // equals ~e[21] and is not stored. The rounding of t reduces to one
  // carry bit, taken from the low bits of e, which settle early.
  logic        clk_seed;
  logic [11:0] product_q;
  logic        round_up_q;
  logic [9:0]  seed_q;
  logic [1:0]  shift_q;

  nefta_clock_gate u_gate_seed (
    .clk        (clk),
    .enable     (load_seed),
    .test_enable(scan_en),
    .gated_clk  (clk_seed)
  );

  always_ff @(posedge clk_seed or negedge rst_n) begin
    if (!rst_n) begin
      product_q  <= '0;
      round_up_q <= 1'b0;
      seed_q     <= '0;
      shift_q    <= '0;
    end else begin
      product_q  <= {first_product[21], first_product[14:4]};
      round_up_q <= first_product[3:0] <= 4'd8;
      seed_q     <= seed;
      shift_q    <= shift_p0_q;
    end
  end

  // ----------------------------------------------------------------
  //  R2  second product and gain
  // ----------------------------------------------------------------

  // tr = rnd(2^22 - e, 4) = ~e[21:4] + (e[3:0] <= 8). The extra x0 of
  // that carry and the rounding bit of the gain enter the tree as rows.
  logic [17:0]       residual;
  logic [11:0][27:0] refine_rows;
  logic [27:0]       refine_sum;
  logic [27:0]       refine_carry;
  logic [27:0]       second_product;
  logic [15:0]       gain;

  assign residual = {~product_q[11], {6{product_q[11]}}, ~product_q[10:0]};

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      refine_rows[j] = seed_q[j] ? (28'(residual) << j) : 28'd0;
    end
    refine_rows[10] = round_up_q ? 28'(seed_q) : 28'd0;
    refine_rows[11] = 28'd1 << (5'd14 - {3'd0, shift_q});
  end

  nefta_adder_tree #(
    .ROWS (12),
    .WIDTH(28)
  ) u_refine_tree (
    .rows (refine_rows),
    .sum  (refine_sum),
    .carry(refine_carry)
  );

  // x1 + 2^(14-n), shifted down by 15 - n
  assign second_product = refine_sum + refine_carry;
  assign gain           = 16'(second_product >> (5'd15 - {3'd0, shift_q}));

  // ----------------------------------------------------------------
  //  Gain clones
  // ----------------------------------------------------------------

  // One register per colour, each placed beside its own G1 multiplier,
  // and in lane 0 one for the zone unit. The keep attribute stops
  // synthesis from merging the equal registers back into one.
  logic clk_gain_r;
  logic clk_gain_g;
  logic clk_gain_b;

  (* keep *) logic [15:0] gain_r_q;
  (* keep *) logic [15:0] gain_g_q;
  (* keep *) logic [15:0] gain_b_q;

  nefta_clock_gate u_gate_gain_r (
    .clk        (clk),
    .enable     (load_refine),
    .test_enable(scan_en),
    .gated_clk  (clk_gain_r)
  );

  nefta_clock_gate u_gate_gain_g (
    .clk        (clk),
    .enable     (load_refine),
    .test_enable(scan_en),
    .gated_clk  (clk_gain_g)
  );

  nefta_clock_gate u_gate_gain_b (
    .clk        (clk),
    .enable     (load_refine),
    .test_enable(scan_en),
    .gated_clk  (clk_gain_b)
  );

  always_ff @(posedge clk_gain_r or negedge rst_n) begin
    if (!rst_n) begin
      gain_r_q <= '0;
    end else begin
      gain_r_q <= gain;
    end
  end

  always_ff @(posedge clk_gain_g or negedge rst_n) begin
    if (!rst_n) begin
      gain_g_q <= '0;
    end else begin
      gain_g_q <= gain;
    end
  end

  always_ff @(posedge clk_gain_b or negedge rst_n) begin
    if (!rst_n) begin
      gain_b_q <= '0;
    end else begin
      gain_b_q <= gain;
    end
  end

  assign gain_r = gain_r_q;
  assign gain_g = gain_g_q;
  assign gain_b = gain_b_q;

  // Zone unit's copy, in lane 0 only
  if (ZONE_COPY) begin : g_zone_copy
    logic                   clk_gain_zone;
    (* keep *) logic [15:0] gain_zone_q;

    nefta_clock_gate u_gate_gain_zone (
      .clk        (clk),
      .enable     (load_refine),
      .test_enable(scan_en),
      .gated_clk  (clk_gain_zone)
    );

    always_ff @(posedge clk_gain_zone or negedge rst_n) begin
      if (!rst_n) begin
        gain_zone_q <= '0;
      end else begin
        gain_zone_q <= gain;
      end
    end

    assign gain_zone = gain_zone_q;
  end else begin : g_no_zone_copy
    assign gain_zone = '0;
  end

endmodule
