// ================================================================
//  nefta_bench_pkg.sv  Testbench types and register map
// ================================================================

package nefta_bench_pkg;

  // ==============================================================
  //  Register map
  // ==============================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_ZONE       = 12'h00C;
  localparam logic [11:0] REG_KNEE       = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h020;
  localparam logic [11:0] REG_TABLE_DATA = 12'h024;

  localparam logic [31:0] ID_VALUE       = 32'h4E50_4355;
  localparam logic [31:0] ZONE_RESET     = 32'h0000_B478;
  localparam logic [31:0] KNEE_RESET     = 32'h0000_3000;

  localparam logic [31:0] STATUS_LEVEL     = 32'h0000_000F;
  localparam logic [31:0] STATUS_OVERFLOW  = 32'h0000_0100;
  localparam logic [31:0] STATUS_PRESET    = 32'h0000_0200;
  localparam logic [31:0] STATUS_PBUSY     = 32'h0000_0400;
  localparam logic [31:0] STATUS_SYNC_BUSY = 32'h0000_0800;

  localparam int LATENCY     = 10;
  localparam int QUEUE_DEPTH = 8;

  // ==============================================================
  //  AHB-Lite encodings
  // ==============================================================

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  typedef enum int {
    RESP_OKAY,
    RESP_ERROR,
    RESP_ANY
  } response_t;

  typedef struct {
    logic [1:0]  trans;
    logic        select;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] write_data;
    response_t   expected;
    logic [31:0] read_data;
    logic [31:0] read_mask;
    bit          background;
    int          source_line;
    int          serial;
    int          pixel_resets;
    realtime     address_time;
  } transfer_t;

  // ==============================================================
  //  Pixel beats
  // ==============================================================

  typedef struct {
    logic [2:0]  control;
    logic [29:0] data0;
    logic [29:0] data1;
    logic [11:0] backlight0;
    logic [11:0] backlight1;
    logic [2:0]  expected_control;
    logic [29:0] expected_data0;
    logic [29:0] expected_data1;
    bit          open;
    int          source_line;
  } beat_t;

  // ==============================================================
  //  Stimulus commands
  // ==============================================================

  typedef enum int {
    CMD_BEAT,
    CMD_WRITE,
    CMD_WRITE_ERROR,
    CMD_READ,
    CMD_READ_ERROR,
    CMD_BACKGROUND,
    CMD_WAIT_BACKGROUND,
    CMD_QUIESCE,
    CMD_IDLE,
    CMD_PIXEL_RESET,
    CMD_FABRIC_RESET
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    logic [31:0]   address;
    logic [31:0]   data;
    logic [31:0]   mask;
    int            count;
    int            beat;
    int            source_line;
  } command_t;

endpackage
