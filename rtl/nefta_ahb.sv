// ================================================================
//  nefta_ahb.sv  AHB-Lite slave and fabric register file
// ================================================================

module nefta_ahb #(
  parameter int DEGAMMA_POINTS = 33
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Table write queue, fabric side
  output logic        queue_push,
  output logic [42:0] queue_entry,
  input  logic [3:0]  queue_level,
  input  logic        pixel_busy,
  input  logic        pixel_reset_start,
  input  logic        pixel_reset_missed,

  // Register bundle for the pixel domain
  output logic        bundle_enable,
  output logic [7:0]  bundle_width,
  output logic [7:0]  bundle_height,
  output logic [13:0] bundle_knee,
  output logic        bundle_mark,
  input  logic        sync_busy
);

  // ----------------------------------------------------------------
  //  Register map
  // ----------------------------------------------------------------

  localparam logic [3:0] WORD_ID         = 4'd0;
  localparam logic [3:0] WORD_CONFIG     = 4'd1;
  localparam logic [3:0] WORD_CONTROL    = 4'd2;
  localparam logic [3:0] WORD_ZONE       = 4'd3;
  localparam logic [3:0] WORD_KNEE       = 4'd4;
  localparam logic [3:0] WORD_STATUS     = 4'd5;
  localparam logic [3:0] WORD_TABLE_ADDR = 4'd8;
  localparam logic [3:0] WORD_TABLE_DATA = 4'd9;

  localparam logic [31:0] ID_VALUE     = 32'h4E50_4355;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd8, 8'd10, 8'(DEGAMMA_POINTS)};

  // ----------------------------------------------------------------
  //  Address phase
  // ----------------------------------------------------------------

  logic       data_active_q;
  logic       data_write_q;
  logic [3:0] data_word_q;
  logic       error_first_q;
  logic       error_second_q;
  logic [2:0] table_select_q;

  logic       address_phase;
  logic [3:0] word;
  logic       listed;
  logic       malformed;
  logic       table_data_write;
  logic       data_table_push;
  logic [2:0] select_ahead;
  logic       queue_full;
  logic       reserved;
  logic       refused;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word          = ahb_haddr[5:2];
  assign malformed     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

  always_comb begin
    case (word)
      WORD_ID, WORD_CONFIG, WORD_CONTROL, WORD_ZONE, WORD_KNEE, WORD_STATUS,
      WORD_TABLE_ADDR, WORD_TABLE_DATA: listed = (ahb_haddr[11:6] == 6'd0);
      default:                          listed = 1'b0;
    endcase
  end

  // A table write in its data phase is not yet in the level, and a
  // TABLE_ADDR write in its data phase is not yet in SELECT; both are
  // looked ahead so that the next transfer is judged on what it will see.
  assign data_table_push  = data_active_q & data_write_q & (data_word_q == WORD_TABLE_DATA);
  assign select_ahead     = (data_active_q & data_write_q & (data_word_q == WORD_TABLE_ADDR))
                          ? ahb_hwdata[10:8] : table_select_q;
  assign queue_full       = ({1'b0, queue_level} + {4'd0, data_table_push}) >= 5'd8;
  assign table_data_write = address_phase & ahb_hwrite & listed & ~malformed & (word == WORD_TABLE_DATA);
  assign reserved         = (select_ahead == 3'd7);
  assign refused          = table_data_write & (queue_full | pixel_busy | reserved);

  logic error;

  assign error = address_phase & (~listed | malformed | refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active_q  <= 1'b0;
      data_write_q   <= 1'b0;
      data_word_q    <= '0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      data_active_q  <= address_phase & ~error;
      data_write_q   <= ahb_hwrite;
      data_word_q    <= word;
      error_first_q  <= error;
      error_second_q <= error_first_q;
    end
  end

  // Two-cycle ERROR response
  assign ahb_hreadyout = ~error_first_q;
  assign ahb_hresp     = error_first_q | error_second_q;

  // ----------------------------------------------------------------
  //  Register writes
  // ----------------------------------------------------------------

  logic write_control;
  logic write_zone;
  logic write_knee;
  logic write_status;
  logic write_table_addr;
  logic write_table_data;

  assign write_control    = data_active_q & data_write_q & (data_word_q == WORD_CONTROL);
  assign write_zone       = data_active_q & data_write_q & (data_word_q == WORD_ZONE);
  assign write_knee       = data_active_q & data_write_q & (data_word_q == WORD_KNEE);
  assign write_status     = data_active_q & data_write_q & (data_word_q == WORD_STATUS);
  assign write_table_addr = data_active_q & data_write_q & (data_word_q == WORD_TABLE_ADDR);
  assign write_table_data = data_table_push;

  // CONTROL, and the flags of STATUS
  logic enable_q;
  logic overflow_q;
  logic preset_q;

  // A pixel reset clears ENABLE once, when it is first seen; writes made
  // while the pixel domain is still busy take effect as usual.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q   <= 1'b0;
      overflow_q <= 1'b0;
      preset_q   <= 1'b0;
    end else begin
      if (pixel_reset_start) begin
        enable_q <= 1'b0;
      end else if (write_control) begin
        enable_q <= ahb_hwdata[0];
      end

      if (refused & queue_full & ~reserved) begin
        overflow_q <= 1'b1;
      end else if (write_status & ahb_hwdata[8]) begin
        overflow_q <= 1'b0;
      end

      if (pixel_busy | pixel_reset_missed) begin
        preset_q <= 1'b1;
      end else if (write_status & ahb_hwdata[9]) begin
        preset_q <= 1'b0;
      end
    end
  end

  // ZONE
  logic       clk_zone;
  logic [7:0] width_q;
  logic [7:0] height_q;

  nefta_clock_gate u_gate_zone (
    .clk        (clk),
    .enable     (write_zone),
    .test_enable(scan_en),
    .gated_clk  (clk_zone)
  );

  always_ff @(posedge clk_zone or negedge rst_n) begin
    if (!rst_n) begin
      width_q  <= 8'd120;
      height_q <= 8'd180;
    end else begin
      width_q  <= ahb_hwdata[7:0];
      height_q <= ahb_hwdata[15:8];
    end
  end

  // KNEE
  logic        clk_knee;
  logic [13:0] knee_q;

  nefta_clock_gate u_gate_knee (
    .clk        (clk),
    .enable     (write_knee),
    .test_enable(scan_en),
    .gated_clk  (clk_knee)
  );

  always_ff @(posedge clk_knee or negedge rst_n) begin
    if (!rst_n) begin
      knee_q <= 14'd12288;
    end else begin
      knee_q <= ahb_hwdata[13:0];
    end
  end

  // TABLE_ADDR, stepped by every accepted TABLE_DATA write
  logic       clk_table;
  logic [7:0] table_index_q;

  nefta_clock_gate u_gate_table (
    .clk        (clk),
    .enable     (write_table_addr | write_table_data),
    .test_enable(scan_en),
    .gated_clk  (clk_table)
  );

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      table_index_q  <= '0;
      table_select_q <= '0;
    end else if (write_table_addr) begin
      table_index_q  <= ahb_hwdata[7:0];
      table_select_q <= ahb_hwdata[10:8];
    end else begin
      table_index_q  <= table_index_q + 8'd1;
    end
  end

  // ----------------------------------------------------------------
  //  Queue and bundle
  // ----------------------------------------------------------------

  assign queue_push  = write_table_data;
  assign queue_entry = {table_select_q, table_index_q, ahb_hwdata};

  assign bundle_enable = enable_q;
  assign bundle_width  = width_q;
  assign bundle_height = height_q;
  assign bundle_knee   = knee_q;
  assign bundle_mark   = write_control | write_zone | write_knee;

  // ----------------------------------------------------------------
  //  Read data
  // ----------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] read_word;

  assign status = {20'd0, sync_busy, pixel_busy, preset_q, overflow_q, 4'd0, queue_level};

  always_comb begin
    case (data_word_q)
      WORD_ID:         read_word = ID_VALUE;
      WORD_CONFIG:     read_word = CONFIG_VALUE;
      WORD_CONTROL:    read_word = {31'd0, enable_q};
      WORD_ZONE:       read_word = {16'd0, height_q, width_q};
      WORD_KNEE:       read_word = {18'd0, knee_q};
      WORD_STATUS:     read_word = status;
      WORD_TABLE_ADDR: read_word = {21'd0, table_select_q, table_index_q};
      default:         read_word = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_active_q & ~data_write_q) ? read_word : 32'd0;

endmodule
