// ================================================================
//  nefta_beat_pipe.sv  Beat control pipeline and output buffer
// ================================================================

module nefta_beat_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel input handshake and beat control
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic        pix_in_de,
  input  logic        pix_in_hsync,
  input  logic        pix_in_vsync,
  input  logic        zone_ready,

  // Stage state for the lanes, zone unit and drain
  output logic        advance,
  output logic [8:0]  load,
  output logic [8:0]  beat_valid,
  output logic [8:0]  beat_de,
  output logic        g1_vsync,

  // T1 tags, entering at G1 and leaving with the beat in I1
  input  logic        g1_pair_odd,
  input  logic [1:0]  g1_line,
  input  logic [1:0]  g1_phase,
  input  logic        g1_compensate,
  output logic        t1_pair_odd,
  output logic [1:0]  t1_line,
  output logic [1:0]  t1_phase,
  output logic        t1_compensate,

  // T1 results of both lanes
  input  logic [29:0] pixel_t1_0,
  input  logic [29:0] pixel_t1_1,

  // Pixel output
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic        pix_out_de,
  output logic        pix_out_hsync,
  output logic        pix_out_vsync,
  output logic [29:0] pix_out_data0,
  output logic [29:0] pix_out_data1
);

  // Clock gates also open while the reset is asserted, so that every
  // flop takes its reset value even where the reset is already low when
  // a simulation starts and never falls.
  logic resetting;

  assign resetting = ~rst_n;

  // ----------------------------------------------------------------
  //  Acceptance
  // ----------------------------------------------------------------

  logic advance_q;
  logic ready_q;
  logic accepted;

  assign accepted = pix_in_valid & ready_q;

  // ----------------------------------------------------------------
  //  Stage control registers
  // ----------------------------------------------------------------

  logic       clk_control;
  logic [8:0] valid_q;
  logic [8:0] de_q;
  logic [8:0] hsync_q;
  logic [8:0] vsync_q;

  nefta_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (advance_q | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_control)
  );

  // A bubble keeps the DE of the last accepted beat, which is always the
  // DE already held in stage 0, so no separate register is needed.
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      de_q    <= '0;
      hsync_q <= '0;
      vsync_q <= '0;
    end else begin
      valid_q <= {valid_q[7:0], accepted};
      de_q    <= {de_q[7:0], accepted ? pix_in_de : de_q[0]};
      hsync_q <= {hsync_q[7:0], pix_in_hsync};
      vsync_q <= {vsync_q[7:0], pix_in_vsync};
    end
  end

  assign load[0]    = accepted & pix_in_de;
  assign load[8:1]  = {8{advance_q}} & valid_q[7:0] & de_q[7:0];
  assign advance    = advance_q;
  assign beat_valid = valid_q;
  assign beat_de    = de_q;
  assign g1_vsync   = vsync_q[2];

  // ----------------------------------------------------------------
  //  T1 tags, stages 3 to 7
  // ----------------------------------------------------------------

  logic [4:0]      pair_odd_q;
  logic [4:0][1:0] line_q;
  logic [4:0][1:0] phase_q;
  logic [4:0]      compensate_q;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd_q   <= '0;
      line_q       <= '0;
      phase_q      <= '0;
      compensate_q <= '0;
    end else begin
      pair_odd_q   <= {pair_odd_q[3:0], g1_pair_odd};
      line_q       <= {line_q[3:0], g1_line};
      phase_q      <= {phase_q[3:0], g1_phase};
      compensate_q <= {compensate_q[3:0], g1_compensate};
    end
  end

  assign t1_pair_odd   = pair_odd_q[4];
  assign t1_line       = line_q[4];
  assign t1_phase      = phase_q[4];
  assign t1_compensate = compensate_q[4];

  // ----------------------------------------------------------------
  //  Output buffer
  // ----------------------------------------------------------------

  logic        head_valid_q;
  logic        skid_valid_q;
  logic        push;
  logic        pop;
  logic [62:0] entry_in;

  assign push     = advance_q & valid_q[8];
  assign pop      = head_valid_q & pix_out_ready;
  assign entry_in = {de_q[8], hsync_q[8], vsync_q[8], de_q[8] ? {pixel_t1_1, pixel_t1_0} : 60'd0};

  // Advance is only high while the skid entry is free, so a push never
  // meets a full buffer.
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  assign head_load       = (push & (~head_valid_q | pop)) | (pop & skid_valid_q);
  assign skid_load       = push & head_valid_q & ~pop;
  assign head_valid_next = skid_valid_q | push | (head_valid_q & ~pop);
  assign skid_valid_next = skid_load | (skid_valid_q & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      advance_q    <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      advance_q    <= ~skid_valid_next;
      ready_q      <= ~skid_valid_next & zone_ready;
    end
  end

  logic        clk_head;
  logic        clk_skid;
  logic [62:0] head_q;
  logic [62:0] skid_q;

  nefta_clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_head)
  );

  nefta_clock_gate u_gate_skid (
    .clk        (clk),
    .enable     (skid_load | resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_skid)
  );

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= skid_valid_q ? skid_q : entry_in;
    end
  end

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= entry_in;
    end
  end

  assign pix_in_ready  = ready_q;
  assign pix_out_valid = head_valid_q;
  assign pix_out_de    = head_q[62];
  assign pix_out_hsync = head_q[61];
  assign pix_out_vsync = head_q[60];
  assign pix_out_data1 = head_q[59:30];
  assign pix_out_data0 = head_q[29:0];

endmodule
