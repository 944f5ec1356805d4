module engine_resolver
  import engine_pkg::*;
(
  input  logic       eng_clk,
  input  logic       clear,
  input  logic [7:0] cursor,
  input  logic [7:0] cursor_next,

  input  logic       position_valid,
  input  position_t  position,
  input  logic       position_loading,
  input  logic [7:0] position_next_tag,
  input  logic [5:0] position_next_ring,
  input  logic       position_next_request,
  input  logic [5:0] position_count,
  input  logic       positions_passed,
  input  logic [5:0] queued_ring,
  input  logic [5:0] queued_ring_next,
  output logic       position_take,
  output logic [5:0] position_drop,

  input  logic       result_valid,
  input  result_t    result,
  output logic       result_take,

  output logic      record_push,
  output record_t   record,
  input  logic      record_room,

  output logic      blocked_result
);

  // the resolver takes position r + 4 and hands out position r
  position_t [3:0] recent;
  logic      [2:0] primed;

  logic    step;
  logic    room;
  logic    producing;
  record_t produced;

  // Positions the cursor has passed leave the queue at once, as many as are queued. Results return
  // in request order, so the head result holds ring tag retired, and a result whose position has
  // left the queue is thrown away at the head. Requests up to 32 ahead of retired are outstanding
  // or queued, so the tags of the head position and of the newest queued one lie 0 to 32 ahead, and
  // six bits tell a result that is passed from one that is not.
  logic [7:0] passed;
  logic       passed_ahead;
  logic [5:0] retired;
  logic [5:0] retired_next;
  logic       tags_match;
  logic       queued_match;
  logic [5:0] reload_ring;
  logic       reload_match;
  logic       stale;
  logic       result_stale;
  logic       result_ready;

  // The checks are registered from the tags the heads will hold and from the next late cursor, so
  // the subtraction and the compares stay off the path from the heads to the takes.
  logic [7:0] position_tag_next;
  logic [5:0] position_ring_next;
  logic [7:0] passed_next;

  assign position_tag_next  = position_loading ? position_next_tag : position.tag;
  assign position_ring_next = position_loading ? position_next_ring : position.ring_tag;
  assign passed_next        = cursor_next - position_tag_next;
  assign retired_next       = retired + 6'(result_take);

  always_ff @(posedge eng_clk) begin
    passed         <= passed_next;
    passed_ahead   <= !passed_next[7] && passed_next != '0;
    tags_match     <= position_ring_next == retired_next;
    queued_match   <= queued_ring_next == retired_next;
    reload_match   <= reload_ring == retired_next;
  end

  always_ff @(posedge eng_clk)
    if (clear) retired <= '0;
    else retired <= retired_next;

  // A result ahead of a passed head that asked for one is passed too, and once every queued position
  // is passed, so is every result for a queued one. With the queue empty, a result is passed unless
  // it belongs to a position not yet queued.
  assign stale         = position_valid && passed_ahead;
  assign position_drop = !stale ? 6'd0 : positions_passed ? position_count : passed[5:0];
  assign result_ready  = result_valid && tags_match;

  // While the head reloads, a result is passed unless it belongs to the loaded position or a later
  // one. The loaded tag is not known a cycle ahead after a drop, so the compare takes the tag of the
  // entry behind the dropped head, or the tag after it when that entry is dropped too. Both lie at
  // or before the loaded tag.
  always_comb
    if (!position_valid || (stale && positions_passed)) reload_ring = queued_ring;
    else if (stale) reload_ring = position_next_ring + 6'(position_next_request && passed[5:0] != 6'd1);
    else reload_ring = position.ring_tag + 6'(position.request);

  always_comb
    if (!result_valid) result_stale = 1'b0;
    else if (stale && positions_passed) result_stale = !queued_match;
    else if (position_valid) result_stale = !tags_match || (stale && position.request);
    else if (position_count == '0) result_stale = !queued_match;
    else result_stale = !reload_match;

  // synthesis translate_off
  logic       checked;
  logic       clear_last;
  logic [5:0] reloaded_ring;
  logic [5:0] reference;
  assign reference = position_valid ? position.ring_tag : position_count == '0 ? queued_ring : position_next_ring;

  initial checked = 1'b0;
  always_ff @(posedge eng_clk) begin
    if (clear) checked <= 1'b1;
    clear_last    <= clear;
    reloaded_ring <= reload_ring;
    if (checked && !clear && !clear_last &&
        ((position_valid && passed != cursor - position.tag) ||
         (position_valid && tags_match != (position.ring_tag == retired)) ||
         (!position_valid && position_count != '0 && reload_match != (reloaded_ring == retired)) ||
         queued_match != (queued_ring == retired)))
      $fatal(1, "%m: registered head checks differ from the heads");
    if (checked && !clear && !clear_last && !position_valid && position_count != '0 &&
        6'(position_next_ring - reloaded_ring) > 6'd32)
      $fatal(1, "%m: reload tag %0d lies after the loaded head's %0d", reloaded_ring, position_next_ring);
    if (checked && !clear && !clear_last && (position_valid || position_count == '0 || position_loading) &&
        6'(reference - retired) > 6'd32)
      $fatal(1, "%m: ring tag %0d lies more than 32 ahead of the head result's %0d", reference, retired);
  end
  // synthesis translate_on

  logic unused;
  assign unused = &{1'b0, passed[7:6], cursor};

  assign room = record_room;
  assign step = position_valid && !stale && (!position.request || result_ready) && room;

  assign position_take  = step;
  assign result_take    = (step && position.request) || result_stale;
  assign blocked_result = position_valid && !stale && position.request && !result_ready;

  // A result at r + 4 with prefix k starts at r + 4 - k; of equal covers the earlier position stays.
  // Each start compares with its own held cover, which keeps a multiplexer off the merge.
  typedef struct packed {
    logic       valid;
    logic [5:0] covered;
  } cover_t;

  localparam int WORD_BITS = $bits(dict_option_t) - $bits(cover_t);

  cover_t [4:0] starts;
  cover_t [4:0] merged;
  logic         usable;
  logic   [2:0] target;
  logic   [4:0] better;

  assign usable = position.request && result.pass && at_most(16'd5, 16'(result.covered)) &&
                  at_most(16'(result.prefix), 16'd4);
  assign target = 3'd4 - result.prefix;

  always_comb
    for (int j = 0; j < 5; j++) begin
      better[j] = usable && target == 3'(j) && (!starts[j].valid || !at_most(16'(result.covered), 16'(starts[j].covered)));
      merged[j] = better[j] ? '{valid: 1'b1, covered: result.covered} : starts[j];
    end

  // The word of each start waits in a ring of LUT RAM at its position mod 8, written when a result
  // improves the start and read when the start leaves. The valid flag stays in the cover registers,
  // so a start without an option hands out a stale word, which the decision never uses.
  (* ram_style = "distributed" *)
  logic [WORD_BITS-1:0] words [8];
  logic [2:0]           ring_base;
  logic [WORD_BITS-1:0] offered_word;
  logic [WORD_BITS-1:0] start_word;

  assign offered_word = {result.xform, result.word_length, result.word_number};
  assign start_word   = better[0] ? offered_word : words[ring_base];

  always_ff @(posedge eng_clk)
    if (step && better != '0) words[ring_base + target] <= offered_word;

  assign producing = step && primed == 3'd4;
  assign produced  = '{tag: recent[0].tag, value: recent[0].value, beyond: recent[0].beyond, match: recent[0].match,
                       known: recent[0].known, length: recent[0].length, distance_code: recent[0].distance_code,
                       dict: dict_option_t'({merged[0], start_word})};

  always_ff @(posedge eng_clk)
    if (clear) begin
      primed    <= '0;
      starts    <= '0;
      ring_base <= '0;
    end else if (step) begin
      starts    <= {cover_t'('0), merged[4:1]};
      ring_base <= ring_base + 1'b1;
      if (primed != 3'd4) primed <= primed + 1'b1;
    end

  // The recent positions need no clear, because four steps fill them before primed lets one out.
  always_ff @(posedge eng_clk)
    if (step) recent <= {position, recent[3:1]};

  assign record_push = producing;
  assign record      = produced;

endmodule
