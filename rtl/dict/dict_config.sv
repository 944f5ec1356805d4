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

  // match table writes, one table and address at a time
  output logic [TABLES-1:0] table_select,
  output logic [3:0]        table_address,
  output logic [3:0]        table_data
);

  // local reset register
  logic reset;

  always_ff @(posedge clk or posedge rst)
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

  always_ff @(posedge clk or posedge reset)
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

  // entry header bytes of the group
  logic [3:0][7:0] kind, parameter_byte, prefix_length, suffix_length;
  logic [3:0]      allowed;
  logic [3:0][3:0] omit;

  always_comb
    for (int e = 0; e < 4; e++) begin
      omit[e] = kind[e] == 8'd1 ? parameter_byte[e][3:0] : 4'd0;
      allowed[e] = kind[e] <= 8'd2 && prefix_length[e] <= 8'd4 && suffix_length[e] <= 8'd4 &&
                   (kind[e] != 8'd1 || parameter_byte[e] <= 8'd9) && 5'({group, 2'(e)}) < count;
    end

  // where each entry's affix bytes sit among the match positions
  logic [3:0][2:0] prefix_first;
  logic [3:0][4:0] suffix_first, suffix_end;
  logic [3:0][3:0] suffix_offset;

  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++) begin
      prefix_first[e] <= 3'(PREFIX_SPAN) - prefix_length[e][2:0];
      suffix_first[e] <= 5'(PREFIX_SPAN + SUFFIX_START) - 5'(omit[e]);
      suffix_end[e] <= 5'(PREFIX_SPAN + SUFFIX_START) - 5'(omit[e]) + 5'(suffix_length[e][2:0]);
      suffix_offset[e] <= omit[e] - 4'(PREFIX_SPAN + SUFFIX_START - 8);
    end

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
        byte_index = 4'(position) + 4'(prefix_length[slot][2:0]);
        care = 3'(position) >= prefix_first[slot];
      end else begin
        byte_index = 4'(position) + suffix_offset[slot];
        care = position >= suffix_first[slot] && position < suffix_end[slot];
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

  always_ff @(posedge clk or posedge reset)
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
    if (fetched_valid) begin
      if (fetched_header)
        case (fetched_byte)
          2'd0: kind[fetched_slot] <= fetched;
          2'd1: parameter_byte[fetched_slot] <= fetched;
          2'd2: prefix_length[fetched_slot] <= fetched;
          default: suffix_length[fetched_slot] <= fetched;
        endcase
      else begin
        pattern[fetched_slot] <= fetched;
        pattern_care[fetched_slot] <= fetched_care;
      end
    end

  // transform fields, sent while the first position is fetched
  always_ff @(posedge clk or posedge reset)
    if (reset)
      entry_write <= 1'b0;
    else
      entry_write <= !header && position == '0 && step < 6'd4;

  always_ff @(posedge clk) begin
    logic [2:0] p, s;
    p = prefix_length[slot][2:0];
    s = suffix_length[slot][2:0];
    entry_number <= {group, slot};
    entry.upper <= kind[slot] == 8'd2;
    entry.omit <= omit[slot];
    entry.prefix_length <= p;
    entry.cover_adjust <= 5'(p) + 5'(s) - 5'(omit[slot]);
    entry.span_adjust <= 5'(s) - 5'(omit[slot]);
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

  // The tables are written in the order of their numbers, so a one-hot token
  // that steps after every 16 words selects the table instead of a decoder.
  logic [TABLES-1:0] token;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      token <= TABLES'(1);
    else if (writing && value == 4'd15)
      token <= {token[TABLES-2:0], token[TABLES-1]};

  // The select is cleared synchronously, so the clear is the registers' own
  // reset rather than a gate per table. A reset holds writing low.
  always_ff @(posedge clk)
    table_select <= writing ? token : '0;

  always_ff @(posedge clk) begin
    table_address <= value;
    for (int e = 0; e < 4; e++)
      table_data[e] <= allowed[e] &&
                       (!pattern_care[e] || (half ? pattern[e][7:4] : pattern[e][3:0]) == value);
  end

endmodule
