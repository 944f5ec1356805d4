module engine_resolver
  import engine_pkg::*;
(
  input  logic       eng_clk,
  input  logic       clear,
  input  logic [7:0] cursor,

  input  logic       position_valid,
  input  position_t  position,
  input  logic [5:0] position_count,
  input  logic       positions_passed,
  output logic       position_take,
  output logic [5:0] position_drop,

  input  logic      result_valid,
  input  result_t   result,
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
  logic [7:0] result_lag;
  logic       stale;
  logic       result_stale;
  logic       result_ready;

  assign passed       = cursor - position.tag;
  assign stale        = position_valid && !passed[7] && passed != '0;
  assign position_drop = !stale ? 6'd0 : positions_passed ? position_count : passed[5:0];
  assign result_lag   = result.tag - cursor;
  assign result_stale = result_valid && result_lag[7];
  assign result_ready = result_valid && result.tag == position.tag;

  logic unused;
  assign unused = &{1'b0, result_lag[6:0]};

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
