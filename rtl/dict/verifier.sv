module verifier
  import dict_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,

  // candidates from the engine pair
  input  logic [1:0]        vq_valid,
  output logic [1:0]        vq_ready,
  input  logic [1:0][15:0]  vq_pos,
  input  logic [1:0][4:0]   vq_len,
  input  logic [1:0][10:0]  vq_num,
  input  logic [1:0][255:0] vq_bytes,
  input  logic [1:0][2:0]   vq_before,
  input  logic [1:0][5:0]   vq_after,

  // results, shared by the pair
  output logic [1:0]  vr_valid,
  output logic [15:0] vr_pos,
  output logic        vr_pass,
  output logic [2:0]  vr_prefix,
  output logic [5:0]  vr_cover,
  output logic [3:0]  vr_xform,
  output logic [4:0]  vr_len,
  output logic [10:0] vr_num,

  // verify list
  input  logic              entry_write,
  input  logic [3:0]        entry_number,
  input  transform_t        entry,
  input  logic              table_write,
  input  logic              table_next,
  input  logic [3:0]        table_address,
  input  logic [3:0]        table_data,

  // word request and return
  output logic          request_valid,
  output word_request_t request,
  input  logic                          word_valid,
  input  logic [SLICES-1:0]             word_source,
  input  logic [SLICES-1:0][127:0]      slice_low,
  input  logic [SLICES-1:0][63:0]       slice_high,
  input  logic [SLICES-1:0][3:0]        slice_rotate
);

  localparam int TAG_BITS = $clog2(DEPTH);

  // The engine reset reaches every corner of the device, so it only sets a
  // local register here, which then resets the verifier. A flat netlist
  // would merge the equal registers of the verifiers into one.
  logic reset;

  (* keep *) always_ff @(posedge clk)
    if (rst)
      reset <= 1'b1;
    else
      reset <= 1'b0;

  // local copy of the transform fields and the match table writes
  logic              list_write;
  logic [3:0]        list_number;
  transform_t        list_entry;
  transform_t        list [LIST];
  logic [TABLES-1:0] table_token, table_enable;

  // The table write address and data are registered once for every 17
  // tables, because one register for all 136 spread over the verifier.
  localparam int TABLE_COPIES = 8;
  localparam int TABLES_PER_COPY = (TABLES + TABLE_COPIES - 1) / TABLE_COPIES;

  logic [TABLE_COPIES-1:0][3:0] table_write_address;
  logic [TABLE_COPIES-1:0][3:0] table_write_data;

  always_ff @(posedge clk)
    if (reset)
      list_write <= 1'b0;
    else
      list_write <= entry_write;

  // The tables are written in number order, so a one-hot token that steps
  // after every 16 words selects the table. The builder's write and step
  // come a cycle ahead of the table words, because the words pass the copy
  // registers of dict_top. The enables are cleared synchronously, which
  // leaves the clear to the registers' own reset input.
  logic table_writing, table_stepping;

  (* keep *) always_ff @(posedge clk)
    if (reset) begin
      table_writing <= 1'b0;
      table_stepping <= 1'b0;
      table_token <= TABLES'(1);
    end else begin
      table_writing <= table_write;
      table_stepping <= table_next;
      if (table_stepping)
        table_token <= {table_token[TABLES-2:0], table_token[TABLES-1]};
    end

  (* keep *) always_ff @(posedge clk)
    table_enable <= table_writing ? table_token : '0;

  always_ff @(posedge clk) begin
    list_number <= entry_number;
    list_entry <= entry;
    if (list_write)
      list[list_number] <= list_entry;
  end

  for (genvar c = 0; c < TABLE_COPIES; c++) begin : g_table_copy
    (* keep *) always_ff @(posedge clk) begin
      table_write_address[c] <= table_address;
      table_write_data[c] <= table_data;
    end
  end

  // prefix length by list index, read once a transform has been chosen
  logic [2:0] prefix_of [LIST];

  always_ff @(posedge clk)
    if (list_write)
      prefix_of[list_number] <= list_entry.prefix_length;

  // request registers, one per engine
  typedef struct packed {
    logic [31:0][7:0] bytes;
    logic [15:0]      pos;
    logic [4:0]       len;
    logic [10:0]      num;
    logic [2:0]       present_before;
    logic [5:0]       present_after;
  } request_t;

  request_t [1:0] held;

  // vq_ready and the taking of a held request are registered once more for
  // every 64 bits of the request registers, to split their fan-out
  localparam int HELD_GROUPS = ($bits(request_t) + 63) / 64;

  logic [HELD_GROUPS-1:0][1:0] load;
  logic [HELD_GROUPS-1:0]      choose;
  request_t [1:0]              incoming;

  always_comb
    for (int e = 0; e < 2; e++)
      incoming[e] = '{bytes: vq_bytes[e], pos: vq_pos[e], len: vq_len[e], num: vq_num[e],
                      present_before: vq_before[e], present_after: vq_after[e]};

  // A request register is loaded in every cycle in which its vq_ready is
  // high, because vq_ready is only high while the register is empty or is
  // taken in that cycle.
  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < $bits(request_t); i++)
        if (load[i / 64][e])
          held[e][i] <= incoming[e][i];

  // The taking of a held request is decided a cycle ahead, and vq_ready is
  // high only for a register that is empty or sure to be taken whatever the
  // other engine offers, so no engine output reaches the other engine's
  // vq_ready in the same cycle. The pair alternates when both hold a request.
  logic [1:0]        held_full, take;
  logic              turn;
  logic [TAG_BITS:0] outstanding;
  logic              back_valid, returned;
  logic              in_valid;

  logic [1:0]        full, next_take, sure, next_ready;
  logic [TAG_BITS:0] open;
  logic              room, pick;

  // A request taken in this cycle is counted against the pending entries
  // before it reaches them.
  always_comb begin
    full = (vq_valid & vq_ready) | (held_full & ~take);
    open = outstanding + (TAG_BITS+1)'(in_valid) - (TAG_BITS+1)'(returned);
    room = open + (TAG_BITS+1)'(|take) < (TAG_BITS+1)'(DEPTH);
    pick = &full ? turn : full[1];
    next_take = '0;
    if (room)
      next_take[pick] = full[pick];
    for (int e = 0; e < 2; e++)
      sure[e] = room && (turn == 1'(e) || !(vq_ready[1 - e] || (held_full[1 - e] && !take[1 - e])));
    next_ready = ~full | sure;
  end

  // the turn passes to an engine left waiting and stays with an engine that runs alone
  always_ff @(posedge clk)
    if (reset) begin
      held_full <= '0;
      take <= '0;
      turn <= 1'b0;
      in_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      held_full <= full;
      take <= next_take;
      in_valid <= |take;
      outstanding <= open;
      if (next_take[0]) turn <= full[1];
      if (next_take[1]) turn <= !full[0];
    end

  // vq_ready is kept apart from the load enables, which it equals, so that
  // it can be placed towards the engines. It also takes rst, so that it is
  // low from the first edge at which the local reset is set.
  (* keep *) always_ff @(posedge clk)
    if (reset || rst)
      vq_ready <= '0;
    else
      vq_ready <= next_ready;

  // The count takes its own copy of the word return, because back_valid
  // sits with the word and is a long way from here.
  (* keep *) always_ff @(posedge clk)
    if (reset)
      returned <= 1'b0;
    else
      returned <= word_valid;

  for (genvar g = 0; g < HELD_GROUPS; g++) begin : g_held_copy
    (* keep *) always_ff @(posedge clk)
      if (reset)
        load[g] <= '0;
      else
        load[g] <= next_ready;

    (* keep *) always_ff @(posedge clk)
      if (reset)
        choose[g] <= 1'b0;
      else
        choose[g] <= next_take[1];
  end

  // The taken request is registered before use, because the selection
  // drives every bit of both request registers and they spread wide.
  logic             in_engine;
  logic [31:0][7:0] in_bytes;
  logic [15:0]      in_pos;
  logic [4:0]       in_len;
  logic [10:0]      in_num;
  logic [2:0]       in_before;
  logic [5:0]       in_after;

  request_t taken;

  always_comb
    for (int i = 0; i < $bits(request_t); i++)
      taken[i] = held[choose[i / 64]][i];

  always_ff @(posedge clk) begin
    in_engine <= take[1];
    {in_bytes, in_pos, in_len, in_num, in_before, in_after} <= taken;
  end

  // The suffix window of a word of length l starts at byte l - 4 of the
  // request, and its steps of 8 bytes are decoded here, once for every four
  // window bytes, to split their fan-out.
  logic [4:0][1:0] in_coarse;

  for (genvar g = 0; g < 5; g++) begin : g_coarse_copy
    (* keep *) always_ff @(posedge clk)
      in_coarse[g] <= taken.len >= 5'd20 ? 2'd2 : taken.len >= 5'd12 ? 2'd1 : 2'd0;
  end

  // word request, offset (number div 4) x length from shifted copies
  logic        product_valid;
  logic [13:0] product_low, product_middle, product_high;
  logic [1:0]  product_slice;
  logic [4:0]  product_length;

  always_ff @(posedge clk)
    if (reset) begin
      product_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      request_valid <= product_valid;
    end

  always_ff @(posedge clk) begin
    logic [4:0][13:0] term;
    for (int b = 0; b < 5; b++)
      term[b] = in_len[b] ? 14'(in_num[10:2]) << b : 14'd0;
    product_low <= term[0] + term[1];
    product_middle <= term[2] + term[3];
    product_high <= term[4];
    product_slice <= in_num[1:0];
    product_length <= in_len;

    request.slice <= product_slice;
    request.offset <= product_low + product_middle + product_high;
    request.length <= product_length;
  end

  // pending candidates, in request order
  typedef struct packed {
    logic [15:0] pos;
    logic [4:0]  len;
    logic [10:0] num;
    logic        engine;
  } candidate_t;

  typedef struct packed {
    logic [23:0][7:0] bytes;
    candidate_t       info;
  } pending_t;

  // The pending bytes sit in distributed RAM beside the verifier's logic.
  // A slot is read a cycle before its compare cycle and written again three
  // cycles later at the earliest, so no write meets a read.
  (* ram_style = "distributed" *) pending_t pending [DEPTH];
  logic [LIST-1:0]     affix [DEPTH];
  logic [TAG_BITS-1:0] tail, head;

  always_ff @(posedge clk)
    if (reset) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (in_valid) tail <= tail + 1'b1;
      if (back_valid) head <= head + 1'b1;
    end

  // The slot of the next compare is read two cycles ahead, at the head that
  // follows this cycle's word, and the read passes two registers before the
  // compare.
  logic [TAG_BITS-1:0] read_slot;

  assign read_slot = back_valid ? head + 1'b1 : head;

  // a slot written in the cycle of its read would be a slot still pending
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!reset && in_valid && word_valid && tail == read_slot)
      $fatal(1, "%m: pending slot %0d written in the cycle of its read", read_slot);
  // synthesis translate_on

  always_ff @(posedge clk)
    if (in_valid)
      pending[tail] <= '{bytes: in_bytes[27:4],
                         info: '{pos: in_pos, len: in_len, num: in_num, engine: in_engine}};

  // Match tables: table 2 x (MATCH_SPAN x group + position) + nibble answers, for the
  // nibble at its position, whether each transform of the group may have it.
  logic [MATCH_SPAN-1:0][7:0] match_bytes;
  logic [TABLES-1:0][3:0]     match;

  for (genvar r = 0; r < TABLES; r++) begin : g_table
    localparam int POSITION = r % (2 * MATCH_SPAN) / 2;
    localparam int HALF = r % 2;
    logic [3:0] words [0:15];

    always_ff @(posedge clk)
      if (table_enable[r])
        words[table_write_address[r / TABLES_PER_COPY]] <= table_write_data[r / TABLES_PER_COPY];

    assign match[r] = words[match_bytes[POSITION][4*HALF +: 4]];
  end

  function automatic logic all_match(input logic [TABLES-1:0][3:0] found, input int t,
                                     input int first, input int last);
    all_match = 1'b1;
    for (int p = first; p <= last; p++)
      for (int h = 0; h < 2; h++)
        all_match &= found[t / 4 * 2 * MATCH_SPAN + 2 * p + h][t % 4];
  endfunction

  // Comparisons against the transform fields are written out as logic,
  // because Yosys puts every comparison of two signals on a carry chain,
  // which takes twice the logic of a LUT comparator at these widths.
  function automatic logic at_most(input logic [7:0] low, input logic [7:0] high);
    logic less, same;
    less = 1'b0;
    same = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      less |= same & !low[i] & high[i];
      same &= low[i] == high[i];
    end
    at_most = less | same;
  endfunction

  // prefix match and bounds while the word is fetched
  logic                 shift_valid;
  logic [TAG_BITS-1:0]  shift_tag;
  logic [19:0][7:0]     shift_bytes;
  logic [1:0][2:0]      shift_fine;
  logic [6:0]           shift_room;
  logic [LIST-1:0]      shift_pass;

  always_ff @(posedge clk)
    if (reset)
      shift_valid <= 1'b0;
    else
      shift_valid <= in_valid;

  // The fine step is registered twice, once for each half of the window.
  for (genvar g = 0; g < 2; g++) begin : g_fine_copy
    (* keep *) always_ff @(posedge clk)
      shift_fine[g] <= {!in_len[2], in_len[1:0]};
  end

  always_ff @(posedge clk) begin
    logic [32:0][7:0] from_before;
    logic length_ok;

    // Byte i of from_before is job byte q - 5 + i, so the suffix window of a
    // word of length l starts at byte l - 4. The shift l - 4 is split into
    // steps of 8 and a rest, both decoded from l without a subtractor.
    from_before = {in_bytes, 8'd0};
    for (int j = 0; j < 20; j++) begin
      int i;
      i = j + (in_coarse[j / 4][1] ? 16 : in_coarse[j / 4][0] ? 8 : 0);
      shift_bytes[j] <= i < 33 ? from_before[i] : 8'd0;
    end
    shift_room <= 7'(in_after) - 7'(in_len);
    shift_tag <= tail;

    // lengths outside 4 to 24 come only from a damaged index
    length_ok = in_len >= 5'd4 && in_len <= 5'd24;
    for (int t = 0; t < LIST; t++)
      shift_pass[t] <= length_ok && all_match(match, t, 0, PREFIX_SPAN - 1) &&
                       at_most(8'(list[t].prefix_length), 8'(in_before)) &&
                       !at_most(8'(in_len), 8'(list[t].omit));
  end

  assign match_bytes[PREFIX_SPAN-1:0] = in_bytes[PREFIX_SPAN-1:0];

  // suffix window
  logic                        window_valid;
  logic [TAG_BITS-1:0]         window_tag;
  logic [SUFFIX_SPAN-1:0][7:0] window;
  logic [LIST-1:0]             window_pass;

  always_ff @(posedge clk)
    if (reset)
      window_valid <= 1'b0;
    else
      window_valid <= shift_valid;

  // The fine shift is built as three 2:1 stages over the whole window, which
  // every window byte shares, rather than one 8:1 multiplexer per byte.
  always_ff @(posedge clk) begin
    logic [19:0][7:0] shifted, unshifted;
    shifted = shift_bytes;
    for (int b = 2; b >= 0; b--) begin
      unshifted = shifted;
      for (int i = 0; i < 20; i++)
        if (shift_fine[i / 10][b])
          shifted[i] = i + (1 << b) < 20 ? unshifted[i + (1 << b)] : 8'd0;
    end
    window <= shifted[SUFFIX_SPAN-1:0];
    window_tag <= shift_tag;
    for (int t = 0; t < LIST; t++)
      window_pass[t] <= shift_pass[t] &&
                        at_most({!list[t].span_adjust[4], {3{list[t].span_adjust[4]}}, list[t].span_adjust[3:0]},
                                {!shift_room[6], shift_room});
  end

  assign match_bytes[MATCH_SPAN-1:PREFIX_SPAN] = window;

  // suffix match, written beside the pending entry
  always_ff @(posedge clk)
    if (window_valid) begin
      logic [LIST-1:0] pass;
      for (int t = 0; t < LIST; t++)
        pass[t] = window_pass[t] && all_match(match, t, PREFIX_SPAN, MATCH_SPAN - 1);
      affix[window_tag] <= pass;
    end

  // Word return from the slice that serves this verifier. The slice number
  // is registered here a cycle ahead of the word, once for every 32 bits of
  // the word, so that each copy drives a group of nearby selects.
  localparam int SOURCE_BITS = $clog2(SLICES);
  localparam int SOURCE_GROUPS = 6;

  logic [SOURCE_BITS-1:0]                   source_number;
  logic [SOURCE_GROUPS-1:0][SOURCE_BITS-1:0] source;
  logic [127:0]                             back_low;
  logic [63:0]                              back_high;
  logic [WORD_GROUPS-1:0][3:0]              back_rotate;

  always_comb begin
    source_number = '0;
    for (int s = 0; s < SLICES; s++)
      if (word_source[s])
        source_number |= SOURCE_BITS'(s);
  end

  for (genvar g = 0; g < SOURCE_GROUPS; g++) begin : g_source_copy
    (* keep *) always_ff @(posedge clk)
      source[g] <= source_number;
  end

  (* keep *) always_ff @(posedge clk)
    if (reset)
      back_valid <= 1'b0;
    else
      back_valid <= word_valid;

  // Each bit is chosen from the four slices by two LUT4 and the PFUMX of
  // their slice, which takes two LUT sites where synthesis would use three.
  // A cycle without a word returns the word of slice 0.
  if (SLICES != 4) begin : g_slice_count
    $error("the word select is built for four slices");
  end

  localparam int RETURN_BITS = 192 + 4 * WORD_GROUPS;

  logic [SLICES-1:0][RETURN_BITS-1:0] offered;
  logic [RETURN_BITS-1:0]             chosen;

  always_comb
    for (int s = 0; s < SLICES; s++) begin
      offered[s][191:0] = {slice_high[s], slice_low[s]};
      for (int g = 0; g < WORD_GROUPS; g++)
        offered[s][192 + 4*g +: 4] = slice_rotate[s];
    end

  for (genvar i = 0; i < RETURN_BITS; i++) begin : g_return
    localparam int GROUP = i < 192 ? i / 32 : 2 * ((i - 192) / 4);
    logic [SLICES-1:0] candidate;

    for (genvar s = 0; s < SLICES; s++) begin : g_candidate
      assign candidate[s] = offered[s][i];
    end

`ifdef SYNTHESIS
    logic low, high;

    LUT4 #(.INIT(16'hCACA)) low_lut (.A(candidate[0]), .B(candidate[1]), .C(source[GROUP][0]), .D(1'b0),
                                     .Z(low));
    LUT4 #(.INIT(16'hCACA)) high_lut (.A(candidate[2]), .B(candidate[3]), .C(source[GROUP][0]), .D(1'b0),
                                      .Z(high));
    PFUMX slice_mux (.ALUT(high), .BLUT(low), .C0(source[GROUP][1]), .Z(chosen[i]));
`else
    assign chosen[i] = candidate[source[GROUP]];
`endif
  end

  always_ff @(posedge clk) begin
    back_low <= chosen[127:0];
    back_high <= chosen[191:128];
    for (int g = 0; g < WORD_GROUPS; g++)
      back_rotate[g] <= chosen[192 + 4*g +: 4];
  end

  logic                   aligned_valid;
  logic [15:0][7:0]       aligned_low;
  logic [7:0][7:0]        aligned_high;
  logic [WORD_GROUPS-1:0] aligned_odd;
  logic [TAG_BITS-1:0]    aligned_tag;

  always_ff @(posedge clk)
    if (reset)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= back_valid;

  // Rotation by 2:1 stages, each lane group under its own copy of the
  // amount. The folded second half holds word byte 16 + j in lane
  // (j + start) mod 8, so it rotates within 8 lanes. The last stage is left
  // to the byte compare, where it shares a LUT with the bit compare.
  always_ff @(posedge clk) begin
    logic [15:0][7:0] low;
    logic [7:0][7:0] high;
    logic [31:0][7:0] low_twice;
    logic [15:0][7:0] high_twice;
    low = back_low;
    high = back_high;
    for (int b = 3; b >= 1; b--) begin
      low_twice = {low, low};
      for (int i = 0; i < 16; i++)
        if (back_rotate[i / 8][b])
          low[i] = low_twice[i + (1 << b)];
    end
    for (int b = 2; b >= 1; b--) begin
      high_twice = {high, high};
      for (int i = 0; i < 8; i++)
        if (back_rotate[2][b])
          high[i] = high_twice[i + (1 << b)];
    end
    aligned_low <= low;
    aligned_high <= high;
    for (int g = 0; g < WORD_GROUPS; g++)
      aligned_odd[g] <= back_rotate[g][0];
    aligned_tag <= head;
  end

  // byte compare
  logic            equal_valid;
  logic [23:0]     equal;
  logic            equal_upper;
  candidate_t      equal_candidate;
  logic [LIST-1:0] equal_affix;

  always_ff @(posedge clk)
    if (reset)
      equal_valid <= 1'b0;
    else
      equal_valid <= aligned_valid;

  // The pending entry is registered twice before the compare. A request that
  // takes the place of this word writes the slot a cycle after the compare at
  // the earliest.
  pending_t        pending_read, expected;
  logic [LIST-1:0] expected_affix;

  always_ff @(posedge clk) begin
    pending_read <= pending[read_slot];
    expected <= pending_read;
  end

  assign expected_affix = affix[aligned_tag];

  // Each byte is compared with both lanes that the last rotation step can
  // give it, and the PFUMX of the slice picks one, which takes ten LUT sites
  // a byte where the compare of the rotated bits takes eleven.
  logic [23:0][1:0][7:0] lane_pair;
  logic [23:0]           pair_odd;
  logic [23:0]           byte_equal;

  always_comb
    for (int j = 0; j < 24; j++) begin
      lane_pair[j] = j < 16 ? {aligned_low[(j + 1) % 16], aligned_low[j]}
                            : {aligned_high[(j - 15) % 8], aligned_high[j - 16]};
      pair_odd[j] = aligned_odd[j < 16 ? j / 8 : 2];
    end

  for (genvar j = 0; j < 24; j++) begin : g_compare
`ifdef SYNTHESIS
    logic [1:0]      same;
    logic [1:0][3:0] pair_same;

    for (genvar k = 0; k < 2; k++) begin : g_lane
      for (genvar b = 0; b < 4; b++) begin : g_bits
        LUT4 #(.INIT(16'h9009)) bits_lut (.A(lane_pair[j][k][2*b]), .B(expected.bytes[j][2*b]),
                                          .C(lane_pair[j][k][2*b+1]), .D(expected.bytes[j][2*b+1]),
                                          .Z(pair_same[k][b]));
      end

      LUT4 #(.INIT(16'h8000)) byte_lut (.A(pair_same[k][0]), .B(pair_same[k][1]), .C(pair_same[k][2]),
                                        .D(pair_same[k][3]), .Z(same[k]));
    end

    PFUMX slice_mux (.ALUT(same[1]), .BLUT(same[0]), .C0(pair_odd[j]), .Z(byte_equal[j]));
`else
    assign byte_equal[j] = lane_pair[j][pair_odd[j]] == expected.bytes[j];
`endif
  end

  // A lower-case letter has bit 5 set, which the upper-case rule clears.
  always_ff @(posedge clk) begin
    logic [7:0] first;
    logic lower;
    first = lane_pair[0][pair_odd[0]];
    lower = first[7:5] == 3'b011 && |first[4:0] &&
            !(first[4] && first[3] && (first[2] || (first[1] && first[0])));
    if (lower)
      first[5] = 1'b0;
    equal <= byte_equal;
    equal_upper <= first == expected.bytes[0];
    equal_candidate <= expected.info;
    equal_affix <= expected_affix;
  end

  // first mismatch from byte 1, in a cycle of its own because the count
  // below is a long path when the verifiers are spread over the device
  logic            mismatch_valid;
  logic [4:0]      mismatch;
  logic [LIST-1:0] mismatch_affix;
  candidate_t      mismatch_candidate;

  always_ff @(posedge clk)
    if (reset)
      mismatch_valid <= 1'b0;
    else
      mismatch_valid <= equal_valid;

  always_ff @(posedge clk) begin
    logic [4:0] first;
    first = 5'd24;
    for (int j = 23; j >= 1; j--)
      if (!equal[j])
        first = 5'(j);
    mismatch <= first;
    for (int t = 0; t < LIST; t++)
      mismatch_affix[t] <= equal_affix[t] && (list[t].upper ? equal_upper : equal[0]);
    mismatch_candidate <= equal_candidate;
  end

  // bytes the word misses before its end
  logic            shortfall_valid;
  logic [4:0]      shortfall;
  logic [LIST-1:0] shortfall_affix;
  candidate_t      shortfall_candidate;

  always_ff @(posedge clk)
    if (reset)
      shortfall_valid <= 1'b0;
    else
      shortfall_valid <= mismatch_valid;

  always_ff @(posedge clk) begin
    shortfall <= mismatch_candidate.len > mismatch ? mismatch_candidate.len - mismatch : 5'd0;
    shortfall_affix <= mismatch_affix;
    shortfall_candidate <= mismatch_candidate;
  end

  // best transform: most covered bytes, then the lowest list index
  typedef struct packed {
    logic       valid;
    logic [4:0] cover_adjust;
    logic [3:0] number;
  } choice_t;

  function automatic choice_t better(input choice_t low, input choice_t high);
    if (low.valid && (!high.valid || at_most({!high.cover_adjust[4], high.cover_adjust[3:0], 3'd0},
                                             {!low.cover_adjust[4], low.cover_adjust[3:0], 3'd0})))
      better = low;
    else
      better = high;
  endfunction

  // one level of the choice per cycle
  logic [2:0]       pick_valid;
  choice_t [7:0]    pick_eight;
  choice_t [3:0]    pick_four;
  choice_t [1:0]    pick_two;
  candidate_t [2:0] pick_candidate;

  always_ff @(posedge clk)
    if (reset)
      pick_valid <= '0;
    else
      pick_valid <= {pick_valid[1:0], shortfall_valid};

  always_ff @(posedge clk) begin
    choice_t [15:0] leaf;
    for (int t = 0; t < LIST; t++) begin
      leaf[t].valid = shortfall_affix[t] && at_most(8'(shortfall), 8'(list[t].omit));
      leaf[t].cover_adjust = list[t].cover_adjust;
      leaf[t].number = 4'(t);
    end
    for (int i = 0; i < 8; i++)
      pick_eight[i] <= better(leaf[2*i], leaf[2*i+1]);
    for (int i = 0; i < 4; i++)
      pick_four[i] <= better(pick_eight[2*i], pick_eight[2*i+1]);
    for (int i = 0; i < 2; i++)
      pick_two[i] <= better(pick_four[2*i], pick_four[2*i+1]);
    pick_candidate <= {pick_candidate[1:0], shortfall_candidate};
  end

  // result
  candidate_t final_candidate;
  assign final_candidate = pick_candidate[2];

  always_ff @(posedge clk)
    if (reset)
      vr_valid <= '0;
    else begin
      vr_valid[0] <= pick_valid[2] && !final_candidate.engine;
      vr_valid[1] <= pick_valid[2] && final_candidate.engine;
    end

  always_ff @(posedge clk) begin
    choice_t best;
    best = better(pick_two[0], pick_two[1]);
    vr_pos <= final_candidate.pos;
    vr_len <= final_candidate.len;
    vr_num <= final_candidate.num;
    vr_pass <= best.valid;
    vr_prefix <= best.valid ? prefix_of[best.number] : 3'd0;
    vr_cover <= best.valid ? 6'(final_candidate.len) + {best.cover_adjust[4], best.cover_adjust} : 6'd0;
    vr_xform <= best.valid ? best.number : 4'd0;
  end

endmodule
