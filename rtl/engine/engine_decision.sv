module engine_decision
  import engine_pkg::*;
#(
  parameter int LAZY_DEPTH = 2
) (
  input  logic        eng_clk,
  input  logic        clear,
  input  logic [1:0]  clear_slots,

  input  logic        flushed,
  input  logic [7:0]  bytes_in,

  input  logic        record_valid,
  input  record_t     record,
  output logic        record_take,

  output logic        window_own,
  output logic [12:0] current_start,
  output logic [12:0] candidate_start,
  input  logic [15:0] current_lane   [4],
  input  logic [63:0] candidate_turned,
  output logic [2:0]  candidate_rotate,

  output logic        token_push,
  output token_t      token,
  input  logic        token_full,

  output logic [12:0] cursor,
  output logic        finished,
  output logic        waiting_record,
  output logic        waiting_output
);

  localparam int SLOTS     = 2;
  localparam int AHEAD     = 2;

  // score is covered bytes less command bytes, kept plus three so that it needs one adder
  typedef struct packed {
    logic       known;
    logic       exists;
    logic       window;
    logic       short_copy;
    logic [6:0] score;
    logic [6:0] covered;
  } best_t;

  typedef struct packed {
    logic       present;
    record_t    record;
    logic       length_known;
    logic [6:0] length;
    best_t      best;
  } slot_t;

  // a window copy is short up to 11 bytes and 2,048 back, and needs its command bytes plus 2. The
  // dictionary copy wins on covered - 3 > length - 2 for a short copy and covered > length for a long
  // one, which compares the covers without the scores.
  function automatic best_t best_of(logic match, logic [12:0] back, logic [6:0] length,
                                    logic dict, logic [5:0] covered);
    best_t      b;
    logic       window_ok;
    logic [6:0] window_score;
    b.short_copy = at_most(16'(length), 16'd11) && back < 13'd2048;
    window_ok    = match && at_most(16'd4, 16'(length)) && (b.short_copy || at_most(16'd5, 16'(length)));
    window_score = b.short_copy ? length + 7'd1 : length;
    b.known      = 1'b1;
    b.exists     = window_ok || dict;
    b.window     = window_ok && !(dict && !at_most(16'(covered), 16'(window_score)));
    b.score      = b.window ? window_score : 7'(covered);
    b.covered    = b.window ? length : 7'(covered);
    return b;
  endfunction

  // Slot j holds position cursor + j once slot 0 holds the cursor, and the staging register the next
  // position, c + 2. Passed records in the staging register and the slots are pulled one a cycle;
  // the queues in front drop theirs at once.
  slot_t [SLOTS-1:0] slots;
  logic              end_sent;

  // A record waits in a staging register and is scored on its way into the slots. The register
  // loads whenever it is free, so that the record queue's head reaches only the valid flag.
  record_t    incoming;
  logic [6:0] incoming_far;
  slot_t      arriving;
  logic       staged;
  always_comb begin
    arriving              = '0;
    arriving.present      = 1'b1;
    arriving.record       = incoming;
    arriving.length_known = !incoming.match || incoming.known;
    arriving.length       = 7'(incoming.length);
    if (arriving.length_known)
      arriving.best = best_of(incoming.match, incoming.distance_code, arriving.length, incoming.dict.valid,
                              incoming.dict.covered);
  end

  // decision
  logic       ext_busy;
  logic       completed;
  logic       filled;
  logic       at_end;
  logic       ready;
  logic       plain_literal;
  logic       lazy_hit;
  logic       rest_known;
  logic       copy_ready;
  logic       want;
  logic       decide;
  logic       emit_literal;
  logic [6:0] advance;

  assign at_end = filled && slots[0].record.beyond;
  // At depth 2 the staged record may arrive during an extension and decide the step on its own, so
  // nothing is decided in the cycle a length is written, which keeps the write from meeting a shift.
  assign ready  = filled && !ext_busy && !completed && !slots[0].record.beyond;

  // At depth 2 the staged record, c + 2, weighs its dictionary option alone, so its window length is
  // found only once it is slot 1. Its far score of zero never beats, since every score is at least 5.
  always_comb begin
    lazy_hit   = slots[1].best.known && slots[1].best.exists &&
                 !at_most(16'(slots[1].best.score), 16'(slots[0].best.score));
    rest_known = slots[1].best.known;
    if (LAZY_DEPTH > 1) begin
      if (staged && !at_most(16'(incoming_far), 16'(slots[0].best.score))) lazy_hit = 1'b1;
      if (!staged) rest_known = 1'b0;
    end
  end

  assign plain_literal = slots[0].best.known && !slots[0].best.exists;
  assign copy_ready    = slots[0].best.known && slots[0].best.exists && (lazy_hit || rest_known);
  assign want          = ready && (plain_literal || copy_ready);
  assign decide        = want && !token_full;
  assign emit_literal  = plain_literal || lazy_hit;
  assign advance       = emit_literal ? 7'd1 : slots[0].best.covered;

  // records are pulled until slot 0 sits at the cursor
  logic shift;
  assign shift       = staged && (!filled || decide);
  assign record_take = record_valid && (!staged || shift);

  // slot 0 at the cursor, registered: a literal moves slot 1 down, a copy always leaves a gap
  logic filled_next;
  always_comb
    if (decide) filled_next = emit_literal && shift && slots[1].present;
    else if (shift) filled_next = slots[1].present && slots[1].record.tag == cursor[7:0];
    else filled_next = filled;

  // the dictionary option at c + 2 weighs with the margin of its second literal, covered - 3 > score + 1
  always_ff @(posedge eng_clk)
    if (!staged || shift) begin
      incoming     <= record;
      incoming_far <= record.dict.valid ? 7'(record.dict.covered) - 7'd1 : 7'd0;
    end

  // commands
  logic [5:0] length_code;
  assign length_code = 6'(slots[0].length - 7'd4);

  // the lazy compare settles last, so it selects between two tokens formed from the slots alone
  token_t literal_token;
  token_t copy_token;

  always_comb begin
    literal_token              = '0;
    literal_token.kind         = TOKEN_LITERAL;
    literal_token.bytes[23:16] = slots[0].record.value;

    copy_token = '0;
    if (at_end) begin
      copy_token.kind = TOKEN_END;
    end else if (slots[0].best.window && slots[0].best.short_copy) begin
      copy_token.kind        = TOKEN_COPY2;
      copy_token.bytes[23:8] = {2'b01, length_code[2:0], slots[0].record.distance_code[10:0]};
    end else if (slots[0].best.window) begin
      copy_token.kind  = TOKEN_COPY3;
      copy_token.bytes = {2'b10, length_code, 3'b000, slots[0].record.distance_code};
    end else begin
      copy_token.kind  = TOKEN_COPY3;
      copy_token.bytes = {2'b11, slots[0].record.dict.word_length, slots[0].record.dict.xform,
                          slots[0].record.dict.word_number, 2'b00};
    end
  end

  assign token = !at_end && emit_literal ? literal_token : copy_token;

  assign token_push     = decide || (at_end && !end_sent && !token_full);
  assign finished       = end_sent;
  assign waiting_record = !filled && !staged;
  assign waiting_output = token_full && (want || (at_end && !end_sent));

  // a length found by an extension or a shortcut is written with its score a cycle later
  logic                 completed_slot;
  logic [6:0]           completed_length;
  logic [12:0]          completed_distance_code;
  logic                 completed_dict;
  logic [5:0]           completed_covered;
  best_t                scored;

  assign scored = best_of(1'b1, completed_distance_code, completed_length, completed_dict, completed_covered);

  // the lower of slots 0 and 1 whose window length is still open gets extended
  logic                 found;
  logic                 target;
  logic                 same_distance;
  logic                 shortcut;
  logic [6:0]           first_offset;
  logic                 launch;

  always_comb begin
    found  = 1'b0;
    target = '0;
    for (int j = 1; j >= 0; j--)
      if (!slots[j].length_known && (j == 0 || !plain_literal)) begin
        found  = 1'b1;
        target = 1'(j);
      end
  end

  // slot 0 at the same distance gives slot 1 the length one shorter, unless it hit the cap
  assign same_distance = target && slots[0].record.match && slots[0].length_known &&
                         slots[0].record.distance_code == slots[target].record.distance_code;
  assign shortcut      = same_distance && slots[0].length != 7'd64;
  assign first_offset  = same_distance ? 7'd60 : slots[target].length;
  // an extension starts only while no decision is known, so the slots hold still until it completes
  assign launch        = ready && !want && found;

  // extension reads of seven bytes, three cycles from address to length
  typedef struct packed {
    logic       valid;
    logic [6:0] offset;
    logic [2:0] skew;
    logic [6:0] mask;
  } read_t;

  logic [6:0]           ext_offset;
  logic [2:0]           ext_rotate;
  logic                 ext_slot;
  logic                 ext_prepare;
  logic [12:0]          ext_position;
  logic [12:0]          ext_distance_code;
  logic                 ext_dict;
  logic [5:0]           ext_covered;
  read_t                issued;
  read_t                arrived;
  logic                 judged;
  logic [6:0]           judged_offset;
  logic [6:0]           judged_good;
  logic [12:0]          prepared_start;
  logic [7:0]           prepared_remaining;

  // the start addresses are set up in the cycle after a launch
  assign prepared_start     = ext_position + 13'(ext_offset);
  assign prepared_remaining = bytes_in - prepared_start[7:0];

  // the candidate's start follows the current one at the fixed distance, so it takes the same sum
  logic [12:0] current_next;
  assign current_next = ext_prepare ? prepared_start : current_start + 13'd7;

  // Positions near the cursor differ by less than 128, so eight bits compare them. A read waits until
  // its bytes are in the window. The written count never falls and stops at the job length, so it
  // also masks the bytes past the end.
  logic [7:0] remaining;
  logic       step_ready;
  logic       next_ready;
  read_t      issue;

  assign remaining  = bytes_in - current_start[7:0];
  assign step_ready = flushed || (!remaining[7] &&
                      (at_most(16'(ext_offset), 16'd57) ? at_most(16'd7, 16'(remaining))
                                                        : remaining >= 8'(7'd64 - ext_offset)));
  assign next_ready = at_most(16'(ext_offset), 16'd56) && (flushed || (!remaining[7] && at_most(16'd14, 16'(remaining))));

  always_comb begin
    issue.valid  = window_own;
    issue.offset = ext_offset;
    issue.skew   = current_start[2:0];
    for (int m = 0; m < 7; m++)
      issue.mask[m] = at_most(16'(ext_offset), 16'(63 - m)) && !remaining[7] && !at_most(16'(remaining), 16'(m));
  end

  // compare eight bytes in address order, folded back to the order of the stream
  logic [63:0] current_bytes;
  logic [7:0]  equal_index;
  logic [7:0]  good;
  logic [2:0]  lead;
  logic        compare_done;
  logic [6:0]  found_length;

  // the rotator of port b turns the candidate bytes to the addresses of the current bytes
  assign candidate_rotate = ext_rotate;

  assign current_bytes = {current_lane[3], current_lane[2], current_lane[1], current_lane[0]};
  always_comb
    for (int m = 0; m < 8; m++) equal_index[m] = current_bytes[8 * m +: 8] == candidate_turned[8 * m +: 8];
  assign good = rotate_bits(equal_index, arrived.skew) & {1'b0, arrived.mask};

  // the comparison is registered before its length is counted
  always_ff @(posedge eng_clk) begin
    judged        <= !clear && ext_busy && !ext_prepare && arrived.valid && !compare_done;
    judged_offset <= arrived.offset;
    judged_good   <= good[6:0];
  end

  always_comb begin
    lead = 3'd7;
    for (int m = 6; m >= 0; m--) if (!judged_good[m]) lead = 3'(m);
  end
  assign compare_done = judged && (lead != 3'd7 || at_most(16'd57, 16'(judged_offset)));
  assign found_length = judged_offset + 7'(lead);

  always_ff @(posedge eng_clk)
    if (clear) begin
      cursor      <= '0;
      end_sent    <= 1'b0;
      filled      <= 1'b0;
      ext_busy    <= 1'b0;
      ext_prepare <= 1'b0;
      window_own  <= 1'b0;
      issued      <= '0;
      arrived     <= '0;
      staged      <= 1'b0;
      completed   <= 1'b0;
    end else begin
      if (decide) cursor <= cursor + 13'(advance);
      filled <= filled_next;
      if (at_end && !end_sent && !token_full) end_sent <= 1'b1;

      if (!staged || shift) staged <= record_valid;

      // The extension's fields load whenever it is idle and are used only once it runs, so the
      // launch reaches its busy flags alone. An idle extension completes only by the shortcut.
      completed <= (launch && shortcut) || compare_done;
      if (!ext_busy) begin
        completed_slot          <= target;
        completed_length        <= slots[0].length - 7'd1;
        completed_distance_code <= slots[target].record.distance_code;
        completed_dict          <= slots[target].record.dict.valid;
        completed_covered       <= slots[target].record.dict.covered;
      end else begin
        completed_slot          <= ext_slot;
        completed_length        <= found_length;
        completed_distance_code <= ext_distance_code;
        completed_dict          <= ext_dict;
        completed_covered       <= ext_covered;
      end

      if (!ext_busy) begin
        ext_slot          <= target;
        ext_offset        <= first_offset;
        ext_position      <= cursor + 13'(target);
        ext_distance_code <= slots[target].record.distance_code;
        ext_dict          <= slots[target].record.dict.valid;
        ext_covered       <= slots[target].record.dict.covered;
        ext_rotate        <= ~slots[target].record.distance_code[2:0];
      end

      if (launch && !shortcut) begin
        ext_busy    <= 1'b1;
        ext_prepare <= 1'b1;
      end

      if (ext_prepare) begin
        ext_prepare     <= 1'b0;
        current_start   <= current_next;
        candidate_start <= current_next + ~ext_distance_code;
        window_own      <= flushed || (!prepared_remaining[7] &&
                           (at_most(16'(ext_offset), 16'd57) ? at_most(16'd7, 16'(prepared_remaining))
                                                             : prepared_remaining >= 8'(7'd64 - ext_offset)));
      end else if (ext_busy) begin
        if (compare_done) begin
          ext_busy   <= 1'b0;
          window_own <= 1'b0;
          issued     <= '0;
          arrived    <= '0;
        end else begin
          issued  <= issue;
          arrived <= issued;
          if (window_own) begin
            ext_offset      <= ext_offset + 7'd7;
            current_start   <= current_next;
            candidate_start <= current_next + ~ext_distance_code;
          end
          window_own <= 2'(window_own) + 2'(issued.valid) + 2'(arrived.valid) < 2'(AHEAD) &&
                        (window_own ? next_ready : step_ready && ext_offset < 7'd64);
        end
      end
    end

  // each slot takes its clear from a copy of its own
  for (genvar j = 0; j < SLOTS; j++) begin : slot
    slot_t moved;
    if (j == SLOTS - 1) begin : last
      assign moved = arriving;
    end else begin : inner
      assign moved = slots[j + 1];
    end

    always_ff @(posedge eng_clk)
      if (clear_slots[j]) slots[j] <= '0;
      else if (shift) slots[j] <= moved;
      else if (completed && completed_slot == 1'(j)) begin
        slots[j].length       <= completed_length;
        slots[j].length_known <= 1'b1;
        slots[j].best         <= scored;
      end
  end

  // synthesis translate_off
  always_ff @(posedge eng_clk)
    if (!clear && completed && shift)
      $fatal(1, "%m: a length completed in the cycle the slots shift");
  always_ff @(posedge eng_clk)
    if (!clear && filled && !slots[0].record.beyond &&
        (slots[1].record.tag != cursor[7:0] + 8'd1 || staged && incoming.tag != cursor[7:0] + 8'd2))
      $fatal(1, "%m: slot 1 or the staged record is not the position after the cursor");
  always_ff @(posedge eng_clk)
    if (!clear && ext_busy && !ext_prepare && candidate_start != current_start + ~ext_distance_code)
      $fatal(1, "%m: candidate start off the distance of the current start");
  // synthesis translate_on

  logic unused;
  assign unused = good[7];

endmodule
