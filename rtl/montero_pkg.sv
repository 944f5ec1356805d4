package montero_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 2;
  localparam int LANE_ENTRIES = 8192;
  localparam int OFFSET_BITS = 16;

  localparam int MAX_LANE_DATA = 1480;
  localparam int MAX_FRAME_CMD = 1484;
  localparam int OUT_HEADER_BYTES = 16;
  localparam int IN_HEADER_BYTES = 20;
  localparam int DESCRIPTOR_BYTES = 8;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  localparam int WINDOW_BYTES = 8192;
  localparam int HEAD_ENTRIES = 2048;
  localparam int MAX_DISTANCE = 8096;
  localparam int MAX_COPY = 64;
  localparam int LOOKAHEAD = 32;
  localparam int MAX_LEAD = 64;
  localparam int INDEX_ENTRIES = 4096;
  localparam int VERIFY_LIST = 16;
  localparam logic [31:0] WINDOW_HASH_MUL = 32'h1E35A7BD;
  localparam logic [31:0] DICT_HASH_MUL = 32'h9E3779B1;

  typedef enum logic [1:0] {
    TOK_ENTRY = 2'd0,
    TOK_SKIP  = 2'd1,
    TOK_RESET = 2'd2,
    TOK_CUT   = 2'd3
  } tok_kind_t;

  localparam logic [7:0] STATUS_COMPLETE   = 8'h00;
  localparam logic [7:0] STATUS_GAP        = 8'h01;
  localparam logic [7:0] STATUS_LANE_RESET = 8'h02;
  localparam logic [7:0] STATUS_TIMEOUT    = 8'h03;
  localparam logic [7:0] STATUS_CLOCK_LOST = 8'h04;
  localparam logic [7:0] STATUS_RELOAD     = 8'h05;
  localparam logic [7:0] STATUS_DICT_OFF   = 8'h80;

  localparam int FLAG_LANE = 0;
  localparam int FLAG_FIRST = 1;
  localparam int FLAG_LAST = 2;

  localparam logic [7:0] KIND_JOB_DATA = 8'h01;
  localparam logic [7:0] KIND_LANE_RESET = 8'h02;

  localparam logic [31:0] DRAIN_TIMEOUT_RESET = 32'd20000;

  localparam logic [31:0] IMAGE_BYTES = 32'd146948;
  localparam logic [15:0] IMAGE_VERSION = 16'd1;

  // flash map: update slots in the lower half, golden regions in the protected upper half
  localparam logic [23:0] FLASH_UPDATE_BITSTREAM = 24'h000000;
  localparam logic [23:0] FLASH_UPDATE_DICT = 24'h400000;
  localparam logic [23:0] FLASH_UNUSED = 24'h440000;
  localparam logic [23:0] FLASH_GOLDEN_BITSTREAM = 24'h800000;
  localparam logic [23:0] FLASH_GOLDEN_DICT = 24'hC00000;
  localparam logic [23:0] FLASH_SPARE_BITSTREAM = 24'hC40000;
  localparam logic [23:0] FLASH_JUMP_TABLE = 24'hFFFF00;

  // BITSTREAM in the update copy; the golden copy is patched to 0x4D425302 after routing
  localparam logic [31:0] BITSTREAM_UPDATE = 32'h4D42_5301;

endpackage
