// ================================================================
//  nefta_table_queue.sv  Table write queue across hclk and pclk
// ================================================================

module nefta_table_queue (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        push,
  input  logic [42:0] push_entry,
  output logic [3:0]  level,
  output logic        pixel_busy,
  output logic        pixel_reset_start,
  output logic        pixel_reset_missed,

  // Pixel side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        pop,
  input  logic        written,
  output logic        not_empty,
  output logic [42:0] head_entry,
  output logic        fabric_busy
);

  // ----------------------------------------------------------------
  //  Pixel reset as seen on hclk
  // ----------------------------------------------------------------

  // The pixel reset is sampled through hresetn too, so its view is valid
  // from the first cycle after hresetn. Restarted by hresetn, the view
  // would show the pixel domain running for two cycles and let a table
  // write in while that domain is in reset.
  logic pixel_running;
  logic pixel_seen_q;
  logic pixel_held_q;
  logic pixel_reset;

  nefta_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_pixel_running (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (prst_n),
    .q    (pixel_running)
  );

  assign pixel_reset = ~pixel_running;

  // Busy for two more cycles after the release is seen
  always_ff @(posedge hclk) begin
    pixel_seen_q <= pixel_reset;
    pixel_held_q <= pixel_seen_q;
  end

  assign pixel_busy        = pixel_reset | pixel_seen_q | pixel_held_q;
  assign pixel_reset_start = pixel_reset & ~pixel_seen_q;

  // ----------------------------------------------------------------
  //  Fabric reset as seen on pclk
  // ----------------------------------------------------------------

  // The crossing starts at an hclk register rather than at the hresetn
  // port, so its path is bounded like the other crossings and not by the
  // port's AHB input budget. The register falls with hresetn at once and
  // rises one hclk cycle after it.
  logic fabric_up_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_up_q <= 1'b0;
    end else begin
      fabric_up_q <= 1'b1;
    end
  end

  // A pixel reset seen while hresetn is low is held for the first cycle
  // after hresetn, which sets STATUS.PRESET even where that pixel reset
  // has already ended.
  logic missed_q;

  always_ff @(posedge hclk) begin
    missed_q <= ~fabric_up_q & (missed_q | pixel_reset);
  end

  assign pixel_reset_missed = missed_q & ~fabric_up_q;

  // The pixel side leaves its own reset with the flush in force, so it
  // drains nothing until the fabric side is seen running.
  logic fabric_running;
  logic fabric_seen_q;
  logic fabric_held_q;
  logic fabric_reset;

  nefta_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_fabric_running (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (fabric_up_q),
    .q    (fabric_running)
  );

  assign fabric_reset = ~fabric_running;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      fabric_seen_q <= 1'b0;
      fabric_held_q <= 1'b0;
    end else begin
      fabric_seen_q <= fabric_reset;
      fabric_held_q <= fabric_seen_q;
    end
  end

  assign fabric_busy = fabric_reset | fabric_seen_q | fabric_held_q;

  // ----------------------------------------------------------------
  //  Write pointer
  // ----------------------------------------------------------------

  logic [3:0] write_bin_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_bin_next;

  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (pixel_busy) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ----------------------------------------------------------------
  //  Entry storage
  // ----------------------------------------------------------------

  // Written on hclk and read on pclk only behind the write pointer, so
  // it needs no reset.
  logic [7:0][42:0] storage;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic clk_entry;

    nefta_clock_gate u_gate (
      .clk        (hclk),
      .enable     (push & (write_bin_q[2:0] == 3'(i))),
      .test_enable(scan_en),
      .gated_clk  (clk_entry)
    );

    logic [42:0] entry_q;

    always_ff @(posedge clk_entry) begin
      entry_q <= push_entry;
    end

    assign storage[i] = entry_q;
  end

  // ----------------------------------------------------------------
  //  Read pointers
  // ----------------------------------------------------------------

  // The fetch pointer moves when the head is copied into the write
  // register, the release pointer when that entry is written into its
  // table. Only the release pointer crosses, so the level on the fabric
  // side counts the entry in the write register too.
  logic [3:0] fetch_bin_q;
  logic [3:0] fetch_gray_q;
  logic [3:0] fetch_bin_next;
  logic [3:0] release_bin_q;
  logic [3:0] release_bin_next;
  logic [3:0] release_gray_q;

  assign fetch_bin_next   = fetch_bin_q + 4'd1;
  assign release_bin_next = release_bin_q + 4'd1;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      fetch_bin_q    <= '0;
      fetch_gray_q   <= '0;
      release_bin_q  <= '0;
      release_gray_q <= '0;
    end else if (fabric_busy) begin
      fetch_bin_q    <= '0;
      fetch_gray_q   <= '0;
      release_bin_q  <= '0;
      release_gray_q <= '0;
    end else begin
      if (pop) begin
        fetch_bin_q  <= fetch_bin_next;
        fetch_gray_q <= fetch_bin_next ^ (fetch_bin_next >> 1);
      end
      if (written) begin
        release_bin_q  <= release_bin_next;
        release_gray_q <= release_bin_next ^ (release_bin_next >> 1);
      end
    end
  end

  // ----------------------------------------------------------------
  //  Pointer synchronizers
  // ----------------------------------------------------------------

  logic [3:0] write_gray_seen;
  logic [3:0] release_gray_seen;

  for (genvar i = 0; i < 4; i++) begin : g_pointer
    nefta_sync #(
      .STAGES     (3),
      .RESET_VALUE(1'b0)
    ) u_write_sync (
      .clk  (pclk),
      .rst_n(prst_n),
      .d    (write_gray_q[i]),
      .q    (write_gray_seen[i])
    );

    nefta_sync #(
      .STAGES     (3),
      .RESET_VALUE(1'b0)
    ) u_release_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (release_gray_q[i]),
      .q    (release_gray_seen[i])
    );
  end

  // ----------------------------------------------------------------
  //  Level and head
  // ----------------------------------------------------------------

  // A flushed side reads the other pointer as zero. Its own pointer is
  // zero from the flush's first edge on, so the queue shows empty.
  logic [3:0] release_bin_seen;

  assign release_bin_seen[3] = release_gray_seen[3];
  assign release_bin_seen[2] = release_bin_seen[3] ^ release_gray_seen[2];
  assign release_bin_seen[1] = release_bin_seen[2] ^ release_gray_seen[1];
  assign release_bin_seen[0] = release_bin_seen[1] ^ release_gray_seen[0];

  assign level      = pixel_busy ? 4'd0 : write_bin_q - release_bin_seen;
  assign not_empty  = ~fabric_busy & (write_gray_seen != fetch_gray_q);
  assign head_entry = storage[fetch_bin_q[2:0]];

endmodule
