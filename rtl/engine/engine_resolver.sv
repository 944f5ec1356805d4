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
  input  logic [5:0] position_count,
  input  logic       positions_passed,
  output logic       position_take,
  output logic [5:0] position_drop,

  input  logic      result_valid,
  input  result_t   result,
  input  logic      result_loading,
  input  logic [7:0] result_next_tag,
  output logic      result_take,

  output logic      record_push,
  output record_t   record,
  input  logic      record_room,

  output logic      blocked_result
);

  // the resolver takes position r + 4 and hands out position r
  position_t    [3:0] recent;
  dict_option_t [4:0] starts;
  logic         [2:0] primed;

  logic    step;
  logic    room;
  logic    producing;
  record_t produced;

  // Positions the cursor has passed leave the queue at once, as many as are queued, and the results
  // of those that asked for one are thrown away as they reach the head. A result is matched to its
  // position by the low bits of the position.
  logic [7:0] passed;
  logic       passed_ahead;
  logic       result_behind;
  logic       tags_equal;
  logic       stale;
  logic       result_stale;
  logic       result_ready;

  // The checks are registered from the tags the heads will hold and from the next late cursor, so
  // the subtractions stay off the path from the heads to the takes.
  logic [7:0] position_tag_next;
  logic [7:0] result_tag_next;
  logic [7:0] passed_next;
  logic [7:0] result_lag_next;

  assign position_tag_next = position_loading ? position_next_tag : position.tag;
  assign result_tag_next   = result_loading ? result_next_tag : result.tag;
  assign passed_next       = cursor_next - position_tag_next;
  assign result_lag_next   = result_tag_next - cursor_next;

  always_ff @(posedge eng_clk) begin
    passed        <= passed_next;
    passed_ahead  <= !passed_next[7] && passed_next != '0;
    result_behind <= result_lag_next[7];
    tags_equal    <= result_tag_next == position_tag_next;
  end

  assign stale         = position_valid && passed_ahead;
  assign position_drop = !stale ? 6'd0 : positions_passed ? position_count : passed[5:0];
  assign result_stale  = result_valid && result_behind;
  assign result_ready  = result_valid && tags_equal;

  // synthesis translate_off
  always_ff @(posedge eng_clk)
    if (!clear && ((position_valid && passed != cursor - position.tag) ||
                   (result_valid && result_behind != (8'(result.tag - cursor) > 8'd127)) ||
                   (position_valid && result_valid && tags_equal != (result.tag == position.tag))))
      $fatal(1, "%m: registered head checks differ from the heads");
  // synthesis translate_on

  logic unused;
  assign unused = &{1'b0, passed[7:6], cursor, result_lag_next[6:0]};

  assign room = record_room;
  assign step = position_valid && !stale && (!position.request || result_ready) && room;

  assign position_take  = step;
  assign result_take    = (step && position.request) || result_stale;
  assign blocked_result = position_valid && !stale && position.request && !result_ready;

  // A result at r + 4 with prefix k starts at r + 4 - k; of equal covers the earlier position stays.
  // Each start compares with its own held cover, which keeps a multiplexer off the merge.
  logic               usable;
  logic         [2:0] target;
  logic         [4:0] better;
  dict_option_t       offered;
  dict_option_t [4:0] merged;

  assign usable  = position.request && result.pass && result.covered >= 6'd5 && result.prefix <= 3'd4;
  assign target  = 3'd4 - result.prefix;
  assign offered = '{valid: 1'b1, covered: result.covered,
                     xform: result.xform, word_length: result.word_length, word_number: result.word_number};

  always_comb
    for (int j = 0; j < 5; j++) begin
      better[j] = usable && target == 3'(j) && (!starts[j].valid || result.covered > starts[j].covered);
      merged[j] = better[j] ? offered : starts[j];
    end

  assign producing = step && primed == 3'd4;
  assign produced  = '{tag: recent[0].tag, value: recent[0].value, beyond: recent[0].beyond, match: recent[0].match,
                       known: recent[0].known, length: recent[0].length,
                       distance_code: recent[0].distance_code, dict: merged[0]};

  always_ff @(posedge eng_clk)
    if (clear) begin
      primed <= '0;
      recent <= '0;
      starts <= '0;
    end else if (step) begin
      recent <= {position, recent[3:1]};
      starts <= {dict_option_t'('0), merged[4:1]};
      if (primed != 3'd4) primed <= primed + 1'b1;
    end

  assign record_push = producing;
  assign record      = produced;

endmodule
