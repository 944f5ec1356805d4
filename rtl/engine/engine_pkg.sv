package engine_pkg;

  // One hashed position, from the front to the resolver; distance_code is the distance less one.
  // ring_tag is the ring tag of the position's own request, or of the next request when it has
  // none. The resolver checks only the tags and the request flag, which come first.
  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  ring_tag;
    logic        request;
    logic [7:0]  value;
    logic        beyond;
    logic        match;
    logic        known;
    logic [3:0]  length;
    logic [12:0] distance_code;
  } position_t;

  localparam int POSITION_CHECKED = 15;

  // verify result as it returns from the dictionary
  typedef struct packed {
    logic        pass;
    logic [2:0]  prefix;
    logic [5:0]  covered;
    logic [3:0]  xform;
    logic [4:0]  word_length;
    logic [10:0] word_number;
  } result_t;

  // best dictionary copy that starts at a position
  typedef struct packed {
    logic        valid;
    logic [5:0]  covered;
    logic [3:0]  xform;
    logic [4:0]  word_length;
    logic [10:0] word_number;
  } dict_option_t;

  // a position ready for the decision stage
  typedef struct packed {
    logic [7:0]   tag;
    logic [7:0]   value;
    logic         beyond;
    logic         match;
    logic         known;
    logic [3:0]   length;
    logic [12:0]  distance_code;
    dict_option_t dict;
  } record_t;

  typedef enum logic [1:0] {
    TOKEN_LITERAL = 2'd0,
    TOKEN_COPY2   = 2'd1,
    TOKEN_COPY3   = 2'd2,
    TOKEN_END     = 2'd3
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic [23:0] bytes;
  } token_t;

  // Compared bit by bit, value <= limit maps to LUTs, and a constant limit folds into a few. The
  // relational operators build a carry chain, which nextpnr places with some four cells more than
  // its CCU2C cells, so a short one costs more than the LUTs.
  function automatic logic at_most(logic [15:0] value, logic [15:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++)
      if (value[i] != limit[i]) result = limit[i];
    return result;
  endfunction

  // the sign of value - base in eight bits, from a compare of the low seven bits as in at_most
  function automatic logic trails(logic [7:0] value, logic [7:0] base);
    logic below;
    below = 1'b0;
    for (int i = 0; i < 7; i++)
      if (value[i] != base[i]) below = base[i];
    return value[7] ^ base[7] ^ below;
  endfunction

  // eight bytes or flags rotated so that element i takes element (i + amount) mod 8
  function automatic logic [63:0] rotate_bytes(logic [63:0] bytes, logic [2:0] amount);
    return 64'({bytes, bytes} >> (8 * amount));
  endfunction

  function automatic logic [7:0] rotate_bits(logic [7:0] flags, logic [2:0] amount);
    return 8'({flags, flags} >> amount);
  endfunction

endpackage
