module lane_writer
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int LANE = 0,
  parameter int RECORD_BITS = 4
) (
  input  logic                 clk,
  input  logic                 card_rst,
  input  logic                 mac_rst,
  input  logic                 lost_rst,
  input  logic                 credit_enable,
  input  logic [13:0]          consumed_word,

  input  logic                 rx_quiet,
  input  logic                 header_valid,
  input  logic                 header_near,
  input  logic                 header_data,
  input  logic                 header_reset,
  input  logic [7:0]           header_flags,
  input  logic [3:0]           header_generation,
  input  logic [15:0]          header_offset,
  input  logic [15:0]          header_end,
  input  logic                 data_valid,
  input  logic                 frame_end,
  input  logic                 frame_good,
  input  logic                 frame_whole,

  input  logic                 command_valid,
  input  lane_command_t        command,
  output logic                 command_take,
  input  logic                 count_busy,

  output logic                 entry_write,
  output logic                 mark_write,
  output logic [12:0]          mark_address,
  output logic [8:0]           mark_data,
  output logic                 record_write,
  output logic [RECORD_BITS-1:0] record_address,
  output record_t              record_data,
  output logic [RECORD_BITS:0] record_count,
  input  logic [RECORD_BITS:0] record_taken,

  output logic                 committed,
  output logic                 dropped,
  output logic                 skipped,
  output logic                 reset_accepted,

  output logic                 held_commit,
  output logic [15:0]          held_commit_to,
  output record_t              held_record
);

  localparam int RECORDS = 1 << RECORD_BITS;

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_DROP,
    ACT_WRITE,
    ACT_DISCARD,
    ACT_RESET
  } action_t;

  // lane state, kept through the receive MAC reset
  logic [3:0]  generation;
  logic [15:0] expected;
  logic        discard;
  logic        isolated;

  // records waiting for space. A commit that waits takes the frames in order after it.
  logic        commit_pending;
  logic [15:0] commit_to;
  logic        reset_pending;
  logic        handed_over;

  // A skip is a marker in the lane buffer at the start of the skipped range, so it never waits for
  // record space. A skip of discarded frames stays open, ending at the expected offset, until the
  // record FIFO has room or the next first frame closes it, so adjacent skips that wait merge.
  logic        skip_open;
  logic [15:0] skip_at;
  logic        marking;

  // frame in progress; its offset and end are read from the receive MAC, which keeps them until
  // the next frame's header, long after the frame has taken effect
  action_t     action;
  logic        action_gap;

  // header checks
  logic [RECORD_BITS:0] free;
  logic [RECORD_BITS:0] free_next;
  logic [RECORD_BITS:0] taken_seen;
  logic                 room;
  logic        queue_clear;
  logic        isolate_ready;
  logic        one_ahead;
  logic [15:0] limit;
  logic [15:0] credit_margin;
  logic        mine;
  logic        in_order;
  logic        ahead;
  logic        within_credit;
  logic        well_formed;
  action_t     decision;
  logic        decision_gap;
  action_t     decision_held;
  logic        decision_gap_held;

  assign queue_clear = !commit_pending && !reset_pending && !skip_open && !marking;
  assign mine        = header_valid && header_flags[FLAG_LANE] == 1'(LANE);
  // the in-order and ahead checks, a cycle before the decision
  logic        behind;

  // a local copy of the offset, because the receive MAC feeds both lanes from afar
  logic [15:0] offset_seen;

  logic [15:0] difference;

  assign difference = offset_seen - expected;
  assign behind     = difference[15];

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      offset_seen <= '0;
      in_order  <= 1'b0;
      ahead     <= 1'b0;
      one_ahead <= 1'b0;
    end else begin
      offset_seen <= header_offset;
      in_order  <= offset_seen == expected;
      ahead     <= offset_seen != expected && !behind;
      one_ahead <= difference == 16'd1;
    end
  end
  assign well_formed = header_data && header_generation == generation;

  // the credit of a frame is decided at its header from the registered limit and margin. The
  // limit is registered whole, because top bits that lag the word read a lane size too low in
  // the cycle in which the word's low bits wrap, and refuse a frame within its credit.
  always_ff @(posedge clk) begin
    limit         <= credit_limit(consumed_word, credit_enable);
    credit_margin <= limit - header_end;
    within_credit <= margin_within(credit_margin);
  end

  always_comb begin
    decision     = ACT_DROP;
    decision_gap = ahead;
    if (isolated)
      decision = ACT_DROP;
    else if (header_reset)
      decision = ACT_RESET;
    else if (!well_formed || !(in_order || ahead))
      decision = ACT_DROP;
    else if (!within_credit)
      decision = ACT_DROP;
    else if (header_flags[FLAG_FIRST] && !one_ahead || (in_order && !discard))
      decision = ACT_WRITE;
    else
      // a discarded frame leaves one skip, from the expected offset to the end of its entries. A
      // first frame one entry ahead is discarded too, because a skip marker needs two entries.
      decision = ACT_DISCARD;
  end

  // the fields the decision needs are complete a dozen bytes before the header ends, so it is
  // taken a cycle early from the lane state of that cycle, which keeps the carry chains out of the
  // entry write path
  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      decision_held     <= ACT_DROP;
      decision_gap_held <= 1'b0;
    end else begin
      decision_held     <= decision;
      decision_gap_held <= decision_gap;
    end
  end

  // the marker write of a frame to be committed is decided a cycle ahead, from the header notice
  logic marker_write;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) marker_write <= 1'b0;
    else          marker_write <= header_near && header_flags[FLAG_LANE] == 1'(LANE) && decision == ACT_WRITE;
  end

  // entry writes, at the address and with the data the receive MAC gives both lanes
  assign entry_write = marker_write || data_valid && action == ACT_WRITE;

  // record pushes, a commit ahead of a reset. After a clock loss nothing is pushed, and the feed
  // reads the frozen commit through the same multiplexer.
  logic push;
  logic waiting;
  logic push_commit;
  logic push_reset;
  logic pick_commit;

  assign pick_commit = handed_over || commit_pending;
  assign push_commit = push && commit_pending;
  assign push_reset  = push && !commit_pending;
  assign held_record = record_data;
  assign record_data = pick_commit ? {REC_COMMIT, commit_to} : {REC_RESET, expected};

  assign push           = room && !handed_over && waiting;
  assign record_write   = push;
  assign record_address = record_count[RECORD_BITS-1:0];

  // free records are counted in a register, and room (a free count above zero next cycle) is
  // formed without the sum, so that a push depends on no arithmetic
  logic                 taken_step;
  logic [RECORD_BITS:0] free_kept;

  assign taken_step = record_taken != taken_seen;
  assign free_kept  = free + record_taken - taken_seen;
  assign free_next  = push ? free_kept - 1'b1 : free_kept;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      free       <= (RECORD_BITS + 1)'(RECORDS);
      room       <= 1'b1;
      taken_seen <= '0;
    end else begin
      taken_seen <= record_taken;
      free       <= free_next;
      room       <= less(16'd1, 16'(free)) || free == (RECORD_BITS + 1)'(1) && (!push || taken_step)
                    || free == 0 && taken_step;
    end
  end

  // an isolate is taken once no frame can add a record, so the feed sees every record before the
  // acknowledge. Records still waiting at a clock loss were handed to the feed and are never pushed.
  always_comb begin
    command_take = 1'b0;
    if (command_valid) begin
      if (!command.new_generation) command_take = isolate_ready;
      else                         command_take = !lost_rst;
    end
  end

  // A frame during which the lane was isolated is dropped at its end like a frame that is not
  // whole. An engine reset's flush can isolate the lane and start its new generation while one
  // frame is on the wire, and that frame's action still belongs to the old generation.
  logic isolated_since;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst)      isolated_since <= 1'b0;
    else if (mine)     isolated_since <= isolated;
    else if (isolated) isolated_since <= 1'b1;
  end

  // a frame's end takes effect a cycle later, as if the frame had ended then. Whether the frame
  // was whole is kept here too, so the record logic starts from local flops.
  logic    ending;
  logic    ending_whole;
  action_t ended_action;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      ending       <= 1'b0;
      ending_whole <= 1'b0;
      ended_action <= ACT_NONE;
    end else begin
      ending       <= frame_end && action != ACT_NONE && frame_good;
      ending_whole <= frame_end && action != ACT_NONE && frame_good && frame_whole && !isolated && !isolated_since;
      ended_action <= action;
    end
  end

  // an isolate is answered a cycle after the writer is ready for it; no record can be added
  // meanwhile, because the lane is already isolated

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) isolate_ready <= 1'b0;
    else          isolate_ready <= isolated && (queue_clear || handed_over) && !count_busy && !command_take;
  end

  // the action of the frame in progress ends with the receive MAC reset, which never ends it. A
  // port disable reaches it synchronously through mac_rst.
  logic clear;
  assign clear = card_rst || lost_rst;

  always_ff @(posedge clk or posedge clear) begin
    if (clear)          action <= ACT_NONE;
    else if (mac_rst)   action <= ACT_NONE;
    else if (mine)      action <= decision_held;
    else if (frame_end) action <= ACT_NONE;
  end

  always_ff @(posedge clk) begin
    if (mine) action_gap <= decision_gap_held;
  end

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      record_count   <= '0;
      generation     <= '0;
      expected       <= '0;
      discard        <= 1'b0;
      committed      <= 1'b0;
      dropped        <= 1'b0;
      skipped        <= 1'b0;
      reset_accepted <= 1'b0;
    end else begin
      committed      <= 1'b0;
      dropped        <= 1'b0;
      skipped        <= 1'b0;
      reset_accepted <= 1'b0;

      if (push) record_count <= record_count + 1'b1;

      if (ending) begin
        if (isolated || !ending_whole) begin
          dropped <= 1'b1;
        end else begin
          case (ended_action)
            ACT_WRITE: begin
              expected  <= header_end;
              discard   <= 1'b0;
              committed <= 1'b1;
              skipped   <= action_gap;
            end
            ACT_DISCARD: begin
              expected <= header_end;
              discard  <= 1'b1;
              skipped  <= 1'b1;
            end
            ACT_RESET: reset_accepted <= 1'b1;
            ACT_DROP: dropped <= 1'b1;
            default: ;
          endcase
        end
      end

      if (command_take && command.new_generation) begin
        generation <= command.generation;
        expected   <= command.start;
        discard    <= 1'b0;
      end
    end
  end

  // a clock loss isolates the lane and freezes the waiting records, which the feed then reads
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      isolated    <= 1'b1;
      handed_over <= 1'b1;
    end else begin
      if (ending_whole && !isolated && ended_action == ACT_RESET) isolated <= 1'b1;
      if (command_take) isolated <= command.new_generation ? 1'b0 : 1'b1;
      else if (command_valid && !command.new_generation) isolated <= 1'b1;
      if (command_take && command.new_generation) handed_over <= 1'b0;
    end
  end

  // the flags of the waiting records, cleared when a new generation is taken
  logic keeps;
  logic new_generation;

  assign keeps          = ending_whole && !isolated && !handed_over;
  assign new_generation = command_valid && command.new_generation && !lost_rst;

  // Skip markers. A first frame that shows a gap, or that ends an open skip, closes the skip once
  // it has ended whole. An open skip is written on its own when the record FIFO has room and no
  // frame is on the wire, which leaves the write port free for the marker. Either way the marker
  // takes two entries, written in the two cycles after the start, and the commit that covers the
  // skip and the frame is made a cycle after the second, so the feed never reads a marker half
  // written. A clock loss stops the marker with the commit that would cover it.
  logic        close_skip;
  logic        write_skip;
  logic        mark_first;
  logic        mark_second;
  logic        mark_done;
  logic [15:0] mark_at;
  logic [15:0] mark_length;
  logic [15:0] mark_commit;
  logic [15:0] skip_from;
  logic [15:0] skip_end;
  logic        quiet_seen;

  assign close_skip = keeps && ended_action == ACT_WRITE && (action_gap || skip_open);
  assign write_skip = skip_open && room && quiet_seen && !ending && !marking && !handed_over && !new_generation;
  assign marking    = mark_first || mark_second || mark_done;
  assign skip_from  = skip_open ? skip_at : expected;
  assign skip_end   = close_skip ? offset_seen : expected;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) quiet_seen <= 1'b0;
    else          quiet_seen <= rx_quiet;
  end

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      mark_first  <= 1'b0;
      mark_second <= 1'b0;
      mark_done   <= 1'b0;
    end else begin
      mark_first  <= (close_skip || write_skip) && !new_generation;
      mark_second <= mark_first && !new_generation;
      mark_done   <= mark_second && !new_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (close_skip || write_skip) begin
      mark_at     <= skip_from;
      mark_length <= skip_end - skip_from;
      mark_commit <= close_skip ? header_end : expected;
    end else if (mark_first) begin
      mark_at <= mark_at + 1'b1;
    end
  end

  assign mark_write   = mark_first || mark_second;
  assign mark_address = mark_at[12:0];
  assign mark_data    = mark_first ? {2'b11, mark_length[15:9]} : mark_length[8:0];

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      skip_open <= 1'b0;
    end else if (new_generation) begin
      skip_open <= 1'b0;
    end else if (close_skip || write_skip) begin
      skip_open <= 1'b0;
    end else if (keeps && ended_action == ACT_DISCARD) begin
      skip_open <= 1'b1;
    end else if (keeps && ended_action == ACT_RESET) begin
      skip_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (keeps && ended_action == ACT_DISCARD && !skip_open) skip_at <= expected;
  end

  // any record waiting, as a flop of its own, so that a push is one gate behind registers
  logic commit_next;
  logic reset_next;

  always_comb begin
    commit_next = commit_pending;
    reset_next  = reset_pending;
    if (new_generation) begin
      commit_next = 1'b0;
      reset_next  = 1'b0;
    end else if (!handed_over) begin
      if (push_commit) commit_next = 1'b0;
      if (push_reset)  reset_next  = 1'b0;
      if (keeps && ended_action == ACT_WRITE && !close_skip) commit_next = 1'b1;
      if (keeps && ended_action == ACT_RESET) reset_next = 1'b1;
      if (mark_done) commit_next = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst) begin
      commit_pending <= 1'b0;
      reset_pending  <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      commit_pending <= commit_next;
      reset_pending  <= reset_next;
      waiting        <= commit_next || reset_next;
    end
  end

  // the commit offset, which matters only while the flag is set
  always_ff @(posedge clk) begin
    if (keeps && ended_action == ACT_WRITE && !close_skip) commit_to <= header_end;
    else if (mark_done)                                    commit_to <= mark_commit;
  end

  // the waiting commit as the feed reads it after a clock loss, when it no longer changes
  assign held_commit    = commit_pending;
  assign held_commit_to = commit_to;

endmodule
