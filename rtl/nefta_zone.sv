// ================================================================
//  nefta_zone.sv  Zone statistics, knee registers and sequences
// ================================================================

module nefta_zone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beat state
  input  logic        advance,
  input  logic [8:0]  load,
  input  logic [8:0]  beat_valid,
  input  logic [8:0]  beat_de,
  input  logic        g1_vsync,
  output logic        ready,

  // Register values received from the fabric side
  input  logic [30:0] pending,

  // Zone parameters and T1 tags of the beat entering G1
  output logic [29:0] zone_param,
  output logic        g1_pair_odd,
  output logic [1:0]  g1_line,
  output logic [1:0]  g1_phase,
  output logic        g1_compensate,

  // Statistics of the beats in K1
  input  logic        stat_over0,
  input  logic [17:0] stat_peak0,
  input  logic        stat_over1,
  input  logic [17:0] stat_peak1,

  // Lane 0 reciprocal slots
  output logic [11:0] slot_backlight,
  output logic [2:0]  slot_recip_load,
  input  logic [15:0] slot_gain
);

  // Clock gates also open while the reset is asserted, so that every
  // flop takes its reset value even where the reset is already low when
  // a simulation starts and never falls.
  logic resetting;

  assign resetting = ~rst_n;

  // ----------------------------------------------------------------
  //  Frame registers
  // ----------------------------------------------------------------

  logic g1_move;
  logic frame_start;
  logic line_end;
  logic vsync_prev_q;
  logic de_prev_q;

  assign g1_move     = advance & beat_valid[2];
  assign frame_start = g1_vsync & ~vsync_prev_q;
  assign line_end    = ~beat_de[2] & de_prev_q;

  logic        clk_frame;
  logic        enable_q;
  logic [7:0]  width_q;
  logic [7:0]  height_q;
  logic [13:0] knee_q;

  nefta_clock_gate u_gate_frame (
    .clk        (clk),
    .enable     ((g1_move & frame_start) | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      height_q <= 8'd180;
      width_q  <= 8'd120;
      knee_q   <= 14'd12288;
    end else begin
      {enable_q, height_q, width_q, knee_q} <= pending;
    end
  end

  // ----------------------------------------------------------------
  //  Position at G1
  // ----------------------------------------------------------------

  logic       pair_odd_q;
  logic [2:0] column_q;
  logic [7:0] column_count_q;
  logic [1:0] line_q;
  logic [7:0] row_line_q;
  logic [3:0] row_q;
  logic [1:0] phase_q;

  // A frame start places its own beat at pair 0 of line 0 and applies
  // the new register values to it, so the counters are read through a
  // clear and the width through the pending copy.
  logic       pair_odd;
  logic [2:0] column;
  logic [7:0] column_count;
  logic [7:0] width;
  logic       row_end;
  logic       last_row;

  assign pair_odd     = frame_start ? 1'b0 : pair_odd_q;
  assign column       = frame_start ? 3'd0 : column_q;
  assign column_count = frame_start ? 8'd0 : column_count_q;
  assign width        = frame_start ? pending[21:14] : width_q;
  assign row_end      = line_end & (row_line_q == height_q - 8'd1);
  assign last_row     = (row_q == 4'd11);

  logic clk_position;

  nefta_clock_gate u_gate_position (
    .clk        (clk),
    .enable     (g1_move | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_n) begin
    if (!rst_n) begin
      vsync_prev_q   <= 1'b0;
      de_prev_q      <= 1'b0;
      pair_odd_q     <= 1'b0;
      column_q       <= '0;
      column_count_q <= '0;
      line_q         <= '0;
      row_line_q     <= '0;
      row_q          <= '0;
      phase_q        <= '0;
    end else begin
      vsync_prev_q <= g1_vsync;
      de_prev_q    <= beat_de[2];

      // Pair and column
      if (beat_de[2]) begin
        pair_odd_q <= ~pair_odd;
        if (column_count == width - 8'd1) begin
          column_count_q <= '0;
          column_q       <= (column == 3'd7) ? 3'd7 : column + 3'd1;
        end else begin
          column_count_q <= column_count + 8'd1;
          column_q       <= column;
        end
      end else if (line_end | frame_start) begin
        pair_odd_q     <= 1'b0;
        column_q       <= '0;
        column_count_q <= '0;
      end

      // Line and zone row
      if (frame_start) begin
        line_q     <= '0;
        row_line_q <= '0;
        row_q      <= '0;
        phase_q    <= phase_q + 2'd1;
      end else if (row_end & last_row) begin
        line_q     <= '0;
        row_line_q <= '0;
        row_q      <= '0;
      end else if (row_end) begin
        line_q     <= line_q + 2'd1;
        row_line_q <= '0;
        row_q      <= row_q + 4'd1;
      end else if (line_end) begin
        line_q     <= line_q + 2'd1;
        row_line_q <= row_line_q + 8'd1;
      end
    end
  end

  assign g1_pair_odd   = pair_odd;
  assign g1_line       = frame_start ? 2'd0 : line_q;
  assign g1_phase      = frame_start ? phase_q + 2'd1 : phase_q;
  assign g1_compensate = frame_start ? pending[30] : enable_q;

  // ----------------------------------------------------------------
  //  Column of the beats in G1 and K1
  // ----------------------------------------------------------------

  logic       clk_advance;
  logic [2:0] column_g1_q;
  logic [2:0] column_k1_q;
  logic       fresh_q;

  nefta_clock_gate u_gate_advance (
    .clk        (clk),
    .enable     (advance | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_advance)
  );

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      column_g1_q <= '0;
      column_k1_q <= '0;
    end else begin
      column_g1_q <= column;
      column_k1_q <= column_g1_q;
    end
  end

  // The lane holds a beat's statistics from the edge that moves it into
  // K1, so they are added exactly once, in the cycle after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= load[4];
    end
  end

  // ----------------------------------------------------------------
  //  Sequencer
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    SETTLE,
    STATS,
    ZONES,
    PARAMS
  } state_t;

  state_t      state_q;
  logic [6:0]  step_q;
  logic        frame_q;
  logic [3:0]  row_seq_q;
  logic [13:0] knee_seq_q;
  logic        start;
  logic [6:0]  zone_write_q;
  logic        zones_done;

  assign start      = g1_move & row_end & (state_q == IDLE);
  assign zones_done = (zone_write_q == 7'd96);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= INIT;
      step_q     <= '0;
      frame_q    <= 1'b0;
      row_seq_q  <= '0;
      knee_seq_q <= '0;
    end else begin
      unique case (state_q)
        INIT: begin
          step_q <= step_q + 7'd1;
          if (step_q == 7'd95) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          step_q <= '0;
          if (start) begin
            state_q    <= SETTLE;
            frame_q    <= last_row;
            row_seq_q  <= row_q;
            knee_seq_q <= knee_q;
          end
        end

        SETTLE: begin
          state_q <= STATS;
        end

        STATS: begin
          step_q <= step_q + 7'd1;
          if (step_q == 7'd7 && frame_q) begin
            step_q    <= '0;
            state_q   <= ZONES;
            row_seq_q <= '0;
          end else if (step_q == 7'd7) begin
            step_q    <= '0;
            state_q   <= PARAMS;
            row_seq_q <= row_seq_q + 4'd1;
          end
        end

        ZONES: begin
          if (zones_done) begin
            state_q <= PARAMS;
          end
        end

        PARAMS: begin
          step_q <= step_q + 7'd1;
          if (step_q == 7'd7) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign ready = (state_q != INIT);

  // ----------------------------------------------------------------
  //  Statistics accumulators
  // ----------------------------------------------------------------

  logic [1:0]       over_sum;
  logic [17:0]      peak_in;
  logic [7:0][17:0] count_q;
  logic [7:0][17:0] peak_q;

  assign over_sum = {1'b0, stat_over0} + {1'b0, stat_over1};
  assign peak_in  = (stat_peak0 > stat_peak1) ? stat_peak0 : stat_peak1;

  for (genvar c = 0; c < 8; c++) begin : g_column
    logic        hit;
    logic        clear;
    logic [17:0] count_base;
    logic [18:0] count_sum;
    logic [17:0] peak_base;
    logic        clk_accumulate;
    logic [17:0] count_column_q;
    logic [17:0] peak_column_q;

    assign hit        = fresh_q & (column_k1_q == 3'(c));
    assign clear      = (state_q == STATS) & (step_q[2:0] == 3'(c));
    assign count_base = clear ? 18'd0 : count_column_q;
    assign peak_base  = clear ? 18'd0 : peak_column_q;

    // The count saturates instead of wrapping to zero, because column 7
    // takes every pair beyond 8 x WIDTH and a skipped row's counts carry
    // over. Only a count above zero is used.
    assign count_sum = {1'b0, count_base} + {17'd0, over_sum};

    nefta_clock_gate u_gate (
      .clk        (clk),
      .enable     (hit | clear | resetting),
      .test_enable(scan_en),
      .gated_clk  (clk_accumulate)
    );

    always_ff @(posedge clk_accumulate or negedge rst_n) begin
      if (!rst_n) begin
        count_column_q <= '0;
        peak_column_q  <= '0;
      end else if (hit) begin
        count_column_q <= count_sum[18] ? 18'h3ffff : count_sum[17:0];
        peak_column_q  <= (peak_in > peak_base) ? peak_in : peak_base;
      end else begin
        count_column_q <= '0;
        peak_column_q  <= '0;
      end
    end

    assign count_q[c] = count_column_q;
    assign peak_q[c]  = peak_column_q;
  end

  // ----------------------------------------------------------------
  //  Zone memory
  // ----------------------------------------------------------------

  localparam logic [29:0] NEUTRAL = {14'd16383, 16'd65535};

  // Words use macro bits 49:14, whose pins lie at the middle of the
  // upright memory's pin face, next to the zone unit
  localparam int WORD_LSB = 14;

  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  nefta_sram #(
    .WIDTH(64)
  ) u_memory (
    .clk       (clk),
    .enable    (memory_read | memory_write),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_read_data)
  );

  // Read data goes straight into a register at the macro pins
  logic        read_pending_q;
  logic        read_param_q;
  logic [2:0]  read_column_q;
  logic        clk_read;
  logic [35:0] read_q;

  nefta_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_pending_q | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= memory_read_data[WORD_LSB +: 36];
    end
  end

  // ----------------------------------------------------------------
  //  Knee registers of the current row
  // ----------------------------------------------------------------

  logic             knee_load_q;
  logic [2:0]       knee_column_q;
  logic [7:0][29:0] param_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      knee_load_q   <= 1'b0;
      knee_column_q <= '0;
    end else begin
      knee_load_q   <= read_pending_q & read_param_q;
      knee_column_q <= read_column_q;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_knee
    logic        clk_knee;
    logic [29:0] param_column_q;

    nefta_clock_gate u_gate (
      .clk        (clk),
      .enable     ((knee_load_q & (knee_column_q == 3'(c))) | resetting),
      .test_enable(scan_en),
      .gated_clk  (clk_knee)
    );

    always_ff @(posedge clk_knee or negedge rst_n) begin
      if (!rst_n) begin
        param_column_q <= NEUTRAL;
      end else begin
        param_column_q <= read_q[29:0];
      end
    end

    assign param_q[c] = param_column_q;
  end

  // The lane registers the selected set in its G1 bank, one per colour
  assign zone_param = param_q[column];

  // ----------------------------------------------------------------
  //  Knee update, operand stage
  // ----------------------------------------------------------------

  // r = h + peak is brought to 12 bits with rnd(r, sh) and saturated;
  // h = 16383 - KNEE is the bitwise complement of the 14-bit KNEE.
  logic [13:0] headroom;
  logic [17:0] range;
  logic [2:0]  range_shift;
  logic [11:0] operand;

  assign headroom = ~knee_seq_q;

  // r = h + peak is registered first, so that the shift and rounding of
  // the next cycle do not follow the add through the stats word
  logic [17:0] range_q;
  logic        range_zero_q;

  assign range = range_q;

  always_comb begin
    if (range[17]) begin
      range_shift = 3'd6;
    end else if (range[16]) begin
      range_shift = 3'd5;
    end else if (range[15]) begin
      range_shift = 3'd4;
    end else if (range[14]) begin
      range_shift = 3'd3;
    end else if (range[13]) begin
      range_shift = 3'd2;
    end else if (range[12]) begin
      range_shift = 3'd1;
    end else begin
      range_shift = 3'd0;
    end
  end

  // One rounded candidate per shift, so that the rounding adds run beside
  // the leading-one search instead of after it. The chosen candidate is at
  // most 4096, which bit 12 flags for saturation.
  logic [6:0][12:0] candidate;
  logic [12:0]      chosen;

  assign candidate[0] = range[12:0];

  for (genvar shift = 1; shift <= 6; shift++) begin : g_candidate
    logic [18:0] rounded;

    assign rounded          = ({1'b0, range} + 19'(1 << (shift - 1))) >> shift;
    assign candidate[shift]  = rounded[12:0];
  end

  assign chosen  = candidate[range_shift];
  assign operand = chosen[12] ? 12'd4095 : chosen[11:0];

  // Stats word in read_q, then its range, then the operand waiting for a slot
  logic        stats_valid_q;
  logic        stats_move;
  logic        range_valid_q;
  logic        range_move;
  logic        operand_valid_q;
  logic        inject;
  logic        clk_range;
  logic        clk_operand;
  logic [11:0] operand_q;
  logic [2:0]  operand_shift_q;
  logic        operand_zero_q;

  assign inject     = advance & operand_valid_q & ~load[0];
  assign range_move = range_valid_q & (~operand_valid_q | inject);
  assign stats_move = stats_valid_q & (~range_valid_q | range_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_valid_q   <= 1'b0;
      range_valid_q   <= 1'b0;
      operand_valid_q <= 1'b0;
    end else begin
      stats_valid_q   <= (read_pending_q & ~read_param_q) | (stats_valid_q & ~stats_move);
      range_valid_q   <= stats_move | (range_valid_q & ~range_move);
      operand_valid_q <= range_move | (operand_valid_q & ~inject);
    end
  end

  nefta_clock_gate u_gate_range (
    .clk        (clk),
    .enable     (stats_move | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_range)
  );

  always_ff @(posedge clk_range or negedge rst_n) begin
    if (!rst_n) begin
      range_q      <= '0;
      range_zero_q <= 1'b0;
    end else begin
      range_q      <= {4'd0, headroom} + read_q[17:0];
      range_zero_q <= (read_q[35:18] == 18'd0);
    end
  end

  nefta_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (range_move | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_operand)
  );

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_q       <= '0;
      operand_shift_q <= '0;
      operand_zero_q  <= 1'b0;
    end else begin
      operand_q       <= operand;
      operand_shift_q <= range_shift;
      operand_zero_q  <= range_zero_q;
    end
  end

  // ----------------------------------------------------------------
  //  Reciprocal slots in lane 0
  // ----------------------------------------------------------------

  // The operand replaces the backlight of a beat with DE low or of a
  // bubble. Slots move with advance through P0, R1 and R2.
  logic [2:0]      slot_q;
  logic [2:0][3:0] slot_meta_q;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      slot_q      <= '0;
      slot_meta_q <= '0;
    end else begin
      slot_q      <= {slot_q[1:0], inject};
      slot_meta_q <= {slot_meta_q[1:0], {operand_zero_q, operand_shift_q}};
    end
  end

  assign slot_backlight  = operand_q;
  assign slot_recip_load = {load[2] | (advance & slot_q[1]),
                            load[1] | (advance & slot_q[0]),
                            load[0] | inject};

  // ----------------------------------------------------------------
  //  Knee update, slope stage
  // ----------------------------------------------------------------

  logic        capture;
  logic        product_valid_q;
  logic        clk_product;
  logic [29:0] product_q;
  logic [2:0]  product_shift_q;
  logic        product_zero_q;

  assign capture = advance & slot_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= capture;
    end
  end

  nefta_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (capture | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_q       <= '0;
      product_shift_q <= '0;
      product_zero_q  <= 1'b0;
    end else begin
      product_q       <= headroom * slot_gain;
      product_shift_q <= slot_meta_q[2][2:0];
      product_zero_q  <= slot_meta_q[2][3];
    end
  end

  // slope = min(65535, rnd(h x g, 7 + sh))
  logic [4:0]  slope_shift;
  logic [30:0] slope_rounded;
  logic [15:0] slope;
  logic [29:0] zone_word;

  assign slope_shift   = 5'd7 + {2'd0, product_shift_q};
  assign slope_rounded = ({1'b0, product_q} + (31'd1 << (slope_shift - 5'd1))) >> slope_shift;
  assign slope         = (slope_rounded > 31'd65535) ? 16'd65535 : slope_rounded[15:0];
  assign zone_word     = product_zero_q ? NEUTRAL : {knee_seq_q, slope};

  // ----------------------------------------------------------------
  //  Knee update, write stage
  // ----------------------------------------------------------------

  // The zone word is registered before the memory write, because rounding
  // by a variable shift and saturating do not fit the cycle after the
  // multiply ahead of the memory's setup time.
  logic        word_valid_q;
  logic        clk_word;
  logic [29:0] zone_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= product_valid_q;
    end
  end

  nefta_clock_gate u_gate_word (
    .clk        (clk),
    .enable     (product_valid_q | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      zone_word_q <= '0;
    end else begin
      zone_word_q <= zone_word;
    end
  end

  // ----------------------------------------------------------------
  //  Memory port
  // ----------------------------------------------------------------

  // Each zone takes one read and one write. Writes come first because
  // the zone word is held for one cycle only, and a read goes out only
  // when its word will find read_q free.
  logic [6:0] zone_read_q;
  logic       zone_read;

  assign zone_read = (state_q == ZONES) & (zone_read_q != 7'd96) & ~word_valid_q
                   & ~read_pending_q & (~stats_valid_q | stats_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_read_q  <= '0;
      zone_write_q <= '0;
    end else if (state_q != ZONES) begin
      zone_read_q  <= '0;
      zone_write_q <= '0;
    end else begin
      if (zone_read) begin
        zone_read_q <= zone_read_q + 7'd1;
      end
      if (word_valid_q) begin
        zone_write_q <= zone_write_q + 7'd1;
      end
    end
  end

  always_comb begin
    memory_read       = 1'b0;
    memory_write      = 1'b0;
    memory_address    = '0;
    memory_write_data = '0;
    case (state_q)
      INIT: begin
        memory_write      = 1'b1;
        memory_address    = {1'b0, step_q};
        memory_write_data = {34'd0, NEUTRAL} << WORD_LSB;
      end

      STATS: begin
        memory_write      = 1'b1;
        memory_address    = {1'b1, row_seq_q, step_q[2:0]};
        memory_write_data = {28'd0, count_q[step_q[2:0]], peak_q[step_q[2:0]]} << WORD_LSB;
      end

      ZONES: begin
        memory_write      = word_valid_q;
        memory_read       = zone_read;
        memory_address    = word_valid_q ? {1'b0, zone_write_q} : {1'b1, zone_read_q};
        memory_write_data = {34'd0, zone_word_q} << WORD_LSB;
      end

      PARAMS: begin
        memory_read    = 1'b1;
        memory_address = {1'b0, row_seq_q, step_q[2:0]};
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_param_q   <= 1'b0;
      read_column_q  <= '0;
    end else begin
      read_pending_q <= memory_read;
      read_param_q   <= (state_q == PARAMS);
      read_column_q  <= step_q[2:0];
    end
  end

endmodule
