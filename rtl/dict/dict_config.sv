module dict_config
  import dict_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic        inst_valid,
  input  logic [1:0]  inst_sel,
  input  logic [8:0]  inst_addr,
  input  logic [7:0]  inst_data,

  // transform fields, one entry at a time
  output logic        entry_write,
  output logic [3:0]  entry_number,
  output transform_t  entry,

  // match table writes in table order, one address at a time
  output logic       table_write,
  output logic       table_next,
  output logic [3:0] table_address,
  output logic [3:0] table_data
);

  // local reset register, kept apart from those of the verifiers
  logic reset;

  (* keep *) always_ff @(posedge clk)
    if (rst)
      reset <= 1'b1;
    else
      reset <= 1'b0;

  // Verify list bytes as installed (entry x 16 + byte), and the entry count.
  // The list sits in a block RAM, because as LUT RAM it takes 32 cells and a
  // read multiplexer, and the list read is registered anyway.
  (* ram_style = "block" *) logic [7:0] list_bytes [0:255];
  logic [4:0] count;

  always_ff @(posedge clk)
    if (inst_valid && inst_sel == SEL_VERIFY && !inst_addr[8])
      list_bytes[inst_addr[7:0]] <= inst_data;

  // the count is part of the installed image and survives a reset
  always_ff @(posedge clk)
    if (inst_valid && inst_sel == SEL_VERIFY && inst_addr[8])
      count <= inst_data[4:0];

  // The tables are rebuilt from the stored list without end, four entries
  // at a time, so the order of installation does not matter. A group reads
  // the first four bytes of its entries, then for each match position fetches
  // one byte per entry and writes 32 table words. A list read takes two
  // cycles, and a full pass takes 2,660 cycles.
  localparam int HEADER_STEPS = 19;
  localparam int POSITION_STEPS = 38;
  localparam int FIRST_WRITE = 6;

  logic [1:0] group;
  logic       header;
  logic [4:0] position;
  logic [5:0] step;

  always_ff @(posedge clk)
    if (reset) begin
      group <= '0;
      header <= 1'b1;
      position <= '0;
      step <= '0;
    end else if (header) begin
      step <= step + 1'b1;
      if (step == 6'(HEADER_STEPS - 1)) begin
        header <= 1'b0;
        step <= '0;
      end
    end else begin
      step <= step + 1'b1;
      if (step == 6'(POSITION_STEPS - 1)) begin
        step <= '0;
        position <= position + 1'b1;
        if (position == 5'(MATCH_SPAN - 1)) begin
          position <= '0;
          header <= 1'b1;
          group <= group + 1'b1;
        end
      end
    end

  // Entry fields and match bounds of the group, entry 0 first. They rotate
  // by one entry in each of the four cycles that fetch a match position, so
  // the entry being fetched is always the first, and they are back in order
  // when the table words are written.
  typedef struct packed {
    logic       fits;
    logic       upper;
    logic [3:0] omit;
    logic [2:0] prefix_length;
    logic [2:0] prefix_first;
    logic [4:0] suffix_first;
    logic [4:0] suffix_end;
    logic [3:0] suffix_offset;
    logic [4:0] cover_adjust;
    logic [4:0] span_adjust;
  } bounds_t;

  bounds_t [3:0] bounds;
  logic    [3:0] allowed;

  always_comb
    for (int e = 0; e < 4; e++)
      allowed[e] = bounds[e].fits && 5'({group, 2'(e)}) < count;

  // byte of each entry at the current match position
  logic [1:0] slot;
  logic [3:0] byte_index;
  logic       care;
  logic       reading;

  assign slot = header ? step[3:2] : step[1:0];
  assign reading = header ? step < 6'd16 : step < 6'd4;

  always_comb begin
    byte_index = {2'b00, step[1:0]};
    care = 1'b0;
    if (!header) begin
      if (position < 5'(PREFIX_SPAN)) begin
        byte_index = 4'(position) + 4'(bounds[0].prefix_length);
        care = 3'(position) >= bounds[0].prefix_first;
      end else begin
        byte_index = 4'(position) + bounds[0].suffix_offset;
        care = position >= bounds[0].suffix_first && position < bounds[0].suffix_end;
      end
    end
  end

  // list read: address, then data
  logic       read_valid, fetched_valid;
  logic       read_header, fetched_header;
  logic [1:0] read_slot, fetched_slot;
  logic [1:0] read_byte, fetched_byte;
  logic       read_care, fetched_care;
  logic [7:0] read_address;
  logic [7:0] fetched;

  always_ff @(posedge clk)
    if (reset) begin
      read_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      read_valid <= reading;
      fetched_valid <= read_valid;
    end

  always_ff @(posedge clk) begin
    read_header <= header;
    read_slot <= slot;
    read_byte <= step[1:0];
    read_care <= care;
    read_address <= {group, slot, byte_index};
    fetched_header <= read_header;
    fetched_slot <= read_slot;
    fetched_byte <= read_byte;
    fetched_care <= read_care;
    fetched <= list_bytes[read_address];
  end

  logic [3:0][7:0] pattern;
  logic [3:0]      pattern_care;

  always_ff @(posedge clk)
    if (fetched_valid && !fetched_header) begin
      pattern[fetched_slot] <= fetched;
      pattern_care[fetched_slot] <= fetched_care;
    end

  // Header bytes: type, parameter, prefix length, suffix length. The four
  // bytes of an entry arrive in consecutive cycles, so each field is formed
  // once, and the entry is pushed in behind the others with its last byte.
  // A header byte is registered before use, because the block RAM output
  // alone takes half the cycle.
  logic       header_valid;
  logic [1:0] header_index;
  logic [7:0] header_byte;

  always_ff @(posedge clk)
    if (reset)
      header_valid <= 1'b0;
    else
      header_valid <= fetched_valid && fetched_header;

  always_ff @(posedge clk) begin
    header_index <= fetched_byte;
    header_byte <= fetched;
  end

  logic       omits, legal, entry_upper;
  logic [3:0] entry_omit, entry_offset;
  logic [2:0] entry_prefix;
  logic [4:0] entry_first;
  logic       push, rotate;
  bounds_t    pushed;

  always_ff @(posedge clk)
    if (header_valid)
      case (header_index)
        2'd0: begin
          omits <= header_byte == 8'd1;
          legal <= header_byte <= 8'd2;
          entry_upper <= header_byte == 8'd2;
        end
        2'd1: begin
          logic [3:0] k;
          k = omits ? header_byte[3:0] : 4'd0;
          legal <= legal && (!omits || header_byte <= 8'd9);
          entry_omit <= k;
          entry_first <= 5'(PREFIX_SPAN + SUFFIX_START) - 5'(k);
          entry_offset <= k - 4'(PREFIX_SPAN + SUFFIX_START - 8);
        end
        2'd2: begin
          legal <= legal && header_byte <= 8'd4;
          entry_prefix <= header_byte[2:0];
        end
        default: ;
      endcase

  always_comb begin
    logic [2:0] s;
    s = header_byte[2:0];
    pushed.fits = legal && header_byte <= 8'd4;
    pushed.upper = entry_upper;
    pushed.omit = entry_omit;
    pushed.prefix_length = entry_prefix;
    pushed.prefix_first = 3'(PREFIX_SPAN) - entry_prefix;
    pushed.suffix_first = entry_first;
    pushed.suffix_end = entry_first + 5'(s);
    pushed.suffix_offset = entry_offset;
    pushed.cover_adjust = 5'(entry_prefix) + 5'(s) - 5'(entry_omit);
    pushed.span_adjust = 5'(s) - 5'(entry_omit);
  end

  assign push = header_valid && header_index == 2'd3;
  assign rotate = !header && step < 6'd4;

  always_ff @(posedge clk)
    if (push || rotate)
      bounds <= {push ? pushed : bounds[0], bounds[3:1]};

  // transform fields, sent while the first position is fetched
  always_ff @(posedge clk)
    if (reset)
      entry_write <= 1'b0;
    else
      entry_write <= !header && position == '0 && step < 6'd4;

  always_ff @(posedge clk) begin
    entry_number <= {group, slot};
    entry.upper <= bounds[0].upper;
    entry.omit <= bounds[0].omit;
    entry.prefix_length <= bounds[0].prefix_length;
    entry.cover_adjust <= bounds[0].cover_adjust;
    entry.span_adjust <= bounds[0].span_adjust;
  end

  // table words: a position without a pattern byte matches any input
  logic       writing;
  logic [4:0] word;
  logic       half;
  logic [3:0] value;

  assign writing = !header && step >= 6'(FIRST_WRITE);
  assign word = 5'(step - 6'(FIRST_WRITE));
  assign half = word[4];
  assign value = word[3:0];

  // The tables are written in the order of their numbers, 16 words each, so
  // every verifier selects the table with a token of its own that steps
  // with table_next, and no table select crosses the dictionary.
  always_ff @(posedge clk)
    if (reset) begin
      table_write <= 1'b0;
      table_next <= 1'b0;
    end else begin
      table_write <= writing;
      table_next <= writing && value == 4'd15;
    end

  always_ff @(posedge clk) begin
    table_address <= value;
    for (int e = 0; e < 4; e++)
      table_data[e] <= allowed[e] &&
                       (!pattern_care[e] || (half ? pattern[e][7:4] : pattern[e][3:0]) == value);
  end

endmodule
