package dict_pkg;

  localparam int SLICES = 4;
  localparam int LANES = 16;
  localparam int LIST = montero_pkg::VERIFY_LIST;
  localparam int GROUPS = LIST / 4;
  localparam int QUEUE_DEPTH = 16;

  // a returned word is 16 lanes and a second half folded to 8, selected in
  // groups of 8 lanes
  localparam int WORD_GROUPS = 3;

  // The affix bytes are matched at 17 byte positions: the four bytes before
  // the request position and a window of 13 bytes from l - 9 to l + 3.
  localparam int PREFIX_SPAN = 4;
  localparam int SUFFIX_SPAN = 13;
  localparam int SUFFIX_START = 9;
  localparam int MATCH_SPAN = PREFIX_SPAN + SUFFIX_SPAN;

  // one 16 x 4 match table per position, nibble and group of four transforms
  localparam int TABLES = MATCH_SPAN * 2 * GROUPS;

  localparam logic [1:0] SEL_STORE = 2'd0;
  localparam logic [1:0] SEL_INDEX = 2'd1;
  localparam logic [1:0] SEL_VERIFY = 2'd2;
  localparam logic [1:0] SEL_BASE = 2'd3;

  // what the verifier needs of a transform beside its match tables
  typedef struct packed {
    logic       upper;
    logic [3:0] omit;
    logic [2:0] prefix_length;
    logic [4:0] cover_adjust;
    logic [4:0] span_adjust;
  } transform_t;

  // word request from a verifier to the slice that holds the word
  typedef struct packed {
    logic [1:0]  slice;
    logic [13:0] offset;
    logic [4:0]  length;
  } word_request_t;

endpackage
