package port_pkg;

  // reflected IEEE 802.3 polynomial, register value left after the FCS of a good frame
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;
  localparam int MIN_PAYLOAD = 46;
  localparam int ETH_HEADER = 14;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? (c >> 1) ^ CRC_POLY : c >> 1;
    return c;
  endfunction

  // writer to feed records
  typedef enum logic [1:0] {
    REC_COMMIT = 2'd0,
    REC_RESET  = 2'd2
  } record_kind_t;

  typedef struct packed {
    record_kind_t kind;
    logic [15:0] offset;
  } record_t;

  // feed to writer commands
  typedef struct packed {
    logic new_generation;
    logic [3:0] generation;
    logic [15:0] start;
  } lane_command_t;

  typedef struct packed {
    logic [3:0] generation;
    logic [15:0] credit_limit;
    logic [15:0] committed;
  } lane_report_t;

  // a < b in gates instead of a carry chain, so that a compare with a constant takes a few LUTs
  function automatic logic less(logic [15:0] a, logic [15:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++) result = !a[i] && b[i] || a[i] == b[i] && result;
    return result;
  endfunction

  // "ahead of" in the 16-bit lane numbering is a difference from 1 to 32,767
  function automatic logic offset_ahead(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d != 16'd0 && !d[15];
  endfunction

  // a frame is within the limit when the limit is ahead of its last entry by 1 to 32,767, so
  // the margin, the limit less the frame's end (one past the last entry), runs from 0 to 32,766
  function automatic logic margin_within(logic [15:0] margin);
    return !margin[15] && margin != 16'h7FFF;
  endfunction

  // consumed word x 4, plus the lane size while credit is granted; the lane size is a power of two
  // above the word's low bits, so only the top bits add
  localparam int LANE_BITS = $clog2(montero_pkg::LANE_ENTRIES);

  function automatic logic [15:0] credit_limit(logic [13:0] word, logic enable);
    logic [15:0] base;
    base = {word, 2'b00};
    return {base[15:LANE_BITS] + (15 - LANE_BITS + 1)'(enable), base[LANE_BITS-1:0]};
  endfunction

endpackage
