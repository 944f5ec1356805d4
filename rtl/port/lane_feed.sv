module lane_feed
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int RECORD_BITS = 4
) (
  input  logic                   clk,
  input  logic                   card_rst,
  input  logic                   rst,
  input  logic                   clock_present,

  input  logic [RECORD_BITS:0]   record_count,
  input  logic                   final_valid,
  input  logic [RECORD_BITS:0]   final_count,
  output logic [RECORD_BITS:0]   record_taken,
  output logic [RECORD_BITS-1:0] head_address,
  output logic [RECORD_BITS-1:0] newest_address,
  input  record_t                head_record,
  input  record_t                newest_record,

  input  logic                   held_commit,
  input  logic [15:0]            held_commit_to,
  input  record_t                held_record,

  output logic                   entry_read,
  output logic [12:0]            entry_address,
  input  logic [8:0]             entry_data,

  output logic                   command_send,
  output lane_command_t          command,
  input  logic                   command_busy,
  input  logic                   command_done,
  input  lane_command_t          command_held,

  output logic                   tok_valid,
  output tok_kind_t              tok_kind,
  output logic [8:0]             tok_entry,
  output logic                   tok_eof,
  output logic [15:0]            tok_from,
  output logic [15:0]            tok_to,
  input  logic                   tok_ready,
  input  logic                   delivered,
  output logic                   withdraw,
  input  logic                   taken_entry,
  input  logic                   taken_skip,
  input  logic [15:0]            taken_to,

  output logic [3:0]             generation,
  output logic [15:0]            consumed,
  output logic [15:0]            committed,
  output logic [13:0]            consumed_word,
  output logic                   credit_open
);

  typedef enum logic [3:0] {
    FLUSH_START,
    FLUSH_WAIT,
    FLUSH_DRAIN,
    NEWGEN_START,
    NEWGEN_WAIT,
    LIVE,
    RESET_DRAIN,
    OFFER
  } state_t;

  state_t state;

  // state kept through an engine reset
  logic [15:0]          known_end;
  logic [RECORD_BITS:0] count_seen;

  logic have_record;
  logic reset_waiting;
  logic pop;

  assign have_record    = record_count != record_taken;

  assign head_address   = record_taken[RECORD_BITS-1:0];
  assign newest_address = record_count[RECORD_BITS-1:0] - 1'b1;

  // the commit the writer still held when RXC stopped, read once the clock is seen lost; it
  // follows the FIFO and comes before the cut. It is read from the writer, where it stays still
  // until the writer takes the next new generation.
  logic        handover_commit;
  logic        from_handover;
  logic        head_valid;
  record_t     head;
  logic [2:0]  present_seen;
  logic        lost_now;

  assign lost_now      = present_seen[2] && !present_seen[1];

  // a reset record is seen a cycle after it arrives, as if it had crossed a cycle later
  always_ff @(posedge clk) begin
    if (card_rst) reset_waiting <= 1'b0;
    else          reset_waiting <= have_record && newest_record.kind == REC_RESET;
  end

  assign from_handover = !have_record && handover_commit;
  assign head_valid    = have_record || from_handover;

  // the head record is registered for the token loop, so the cycle after a pop has no head
  logic    live_valid;
  record_t live;

  always_ff @(posedge clk) begin
    if (card_rst) live_valid <= 1'b0;
    else          live_valid <= head_valid && !pop;
  end

  always_ff @(posedge clk) live <= head;

  assign head = have_record ? head_record : held_record;

  // prefetch queue, so that the entry after the head shows whether the head ends its frame. The
  // block RAM output is registered before the queue, so two reads are in flight. The queue is a
  // LUT RAM of eight slots with two read ports, the head and the entry after it, so no entry
  // moves. A fetch counts the entries held and in flight but not the one leaving, which keeps it
  // off the token path, and five entries still pass one token per cycle.
  localparam int DEPTH = 5;

  logic [9:0]  queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [8:0]  head_entry;
  logic             head_end;
  logic             next_marker;
  logic [2:0]  occupancy;
  logic        in_flight;
  logic        in_flight_end;
  logic        arriving;
  logic        arriving_end;
  logic [8:0]  arriving_entry;
  logic [15:0] fetch_offset;
  logic        dequeue;
  logic        out_free;
  logic        entry_ready;
  logic        queue_idle;
  logic        load_entry;
  logic        load_skip;
  logic        load_cut;
  logic        cut_due;
  logic [RECORD_BITS:0] flush_count;

  // skip markers. An entry with bits 8 and 7 set starts a skip, and the entry after it holds the
  // low bits of the skip's length. Once one has arrived, no record is popped at its end until the
  // skip is taken, because the entries fetched after it are stale and may reach a commit's end.
  logic [15:0] head_offset;
  logic [8:0]  next_entry;
  logic        head_skip;
  logic        arriving_skip;
  logic        skip_queued;
  logic        skip_seen;
  logic        skip_armed;
  logic [15:0] skip_to;

  assign out_free    = tok_ready;
  assign queue_idle  = occupancy == 0 && !in_flight && !arriving;
  assign {head_end, head_entry} = queue[queue_head];
  assign next_entry  = queue[3'(queue_head + 1'b1)][8:0];
  assign next_marker = next_entry[8];
  assign head_skip   = head_entry[8] && head_entry[7];

  assign entry_ready   = occupancy != 0 && (head_end || occupancy[2:1] != 0) && !head_skip;
  assign arriving_skip = arriving && arriving_entry[8] && arriving_entry[7];
  assign skip_seen     = skip_queued || arriving_skip;

  // the skip's end is registered, so the token leaves flops; the head stays while the skip waits
  always_ff @(posedge clk) begin
    skip_armed <= state == LIVE && head_skip && occupancy[2:1] != 0 && !load_skip;
    skip_to    <= head_offset + {head_entry[6:0], next_entry};
  end
  assign withdraw    = state == LIVE && reset_waiting && !in_flight && !arriving;

  // Commits merge on this side too. While the FIFO holds eight records or more, a commit at the
  // head is popped before its entries are fetched, and the commit behind it, which ends later,
  // takes its place. The entry before each frame or skip marker still carries tok_eof, so the
  // tokens are the same, and the writer never waits for room while an engine is busy elsewhere.
  // Only commits are behind a commit at the head: the writer pushes nothing after a reset record
  // until the new generation, and a reset record merged into the head is drained as usual.
  logic [RECORD_BITS:0] record_fill;
  logic                 merge_due;

  assign record_fill = record_count - record_taken;

  always_ff @(posedge clk) begin
    if (card_rst) merge_due <= 1'b0;
    else          merge_due <= record_fill >= (RECORD_BITS + 1)'(8);
  end

  // the drains end with the consumed offset at the end of the last record popped
  logic flush_done;
  logic reset_done;

  assign flush_done = state == FLUSH_DRAIN && record_taken == flush_count && !from_handover;
  assign reset_done = state == RESET_DRAIN && !have_record && delivered;

  always_comb begin
    entry_read    = 1'b0;
    entry_address = fetch_offset[12:0];
    pop           = 1'b0;
    load_entry    = 1'b0;
    load_skip     = 1'b0;
    load_cut      = 1'b0;

    case (state)
      LIVE: if (!reset_waiting) begin
        if (live_valid && live.kind == REC_COMMIT) begin
          if (fetch_offset == live.offset)
            pop = !skip_seen;
          else if (occupancy + 3'(in_flight) + 3'(arriving) < 3'(DEPTH))
            entry_read = 1'b1;
          if (entry_read && fetch_offset + 1'b1 == live.offset && !skip_seen)
            pop = 1'b1;
          if (merge_due && have_record)
            pop = 1'b1;
        end

        if (out_free) begin
          if (entry_ready)
            load_entry = 1'b1;
          if (skip_armed)
            load_skip = 1'b1;
          if (queue_idle && !head_valid && !live_valid && cut_due)
            load_cut = 1'b1;
        end
      end

      // A flush pops records from its start, because the writer answers the isolate only once its
      // waiting commit and open skip are pushed, which needs room in the FIFO. It also drops the
      // records read at a clock loss, once the FIFO is drained up to the final count.
      FLUSH_START, FLUSH_WAIT:
        pop = have_record;

      FLUSH_DRAIN:
        pop = have_record || record_taken == flush_count && from_handover;

      RESET_DRAIN:
        pop = have_record;

      default: ;
    endcase
  end

  assign dequeue = load_entry;

  // tokens go straight into the stage, which is ready whenever its skid register is free; a
  // reset token is offered only into an empty stage
  assign tok_valid = load_entry || load_skip || load_cut || reset_done;
  assign tok_entry = head_entry;
  assign tok_eof   = head_end || next_marker;
  assign tok_from  = head_offset;
  assign tok_to    = skip_to;

  always_comb begin
    if (load_entry)     tok_kind = TOK_ENTRY;
    else if (load_skip) tok_kind = TOK_SKIP;
    else if (load_cut)  tok_kind = TOK_CUT;
    else                tok_kind = TOK_RESET;
  end

  // queue
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy  <= '0;
      in_flight  <= 1'b0;
      arriving   <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (state != LIVE || load_skip) begin
      occupancy  <= '0;
      in_flight  <= 1'b0;
      arriving   <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      in_flight <= entry_read;
      arriving  <= in_flight;
      if (dequeue)  queue_head <= queue_head + 1'b1;
      if (arriving) queue_tail <= queue_tail + 1'b1;
      occupancy <= occupancy - 3'(dequeue) + 3'(arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != LIVE || load_skip) skip_queued <= 1'b0;
    else if (arriving_skip)                skip_queued <= 1'b1;
  end

  always_ff @(posedge clk) begin
    in_flight_end  <= entry_read && fetch_offset + 1'b1 == live.offset;
    arriving_end   <= in_flight_end;
    arriving_entry <= entry_data;
    if (arriving) queue[queue_tail] <= {arriving_end, arriving_entry};
  end

  // commands to the writer, held by the crossing from the send on
  assign command_send = (state == FLUSH_START || state == NEWGEN_START) && !command_busy;
  assign command      = state == NEWGEN_START ? {1'b1, 4'(generation + 1'b1), consumed} : {1'b0, generation, consumed};

  // Sequence. A flush closes the credit until the writer acknowledges the next new generation, so no
  // report grants credit in the generation that the flush ends or in one that the writer takes after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= FLUSH_START;
      fetch_offset <= '0;
      head_offset  <= '0;
      cut_due      <= 1'b0;
      flush_count  <= '0;
      credit_open  <= 1'b0;
    end else begin
      if (lost_now && (state == LIVE || state == NEWGEN_WAIT))
        cut_due <= 1'b1;

      case (state)
        FLUSH_START: begin
          cut_due     <= 1'b0;
          credit_open <= 1'b0;
          if (command_send) state <= FLUSH_WAIT;
        end

        // the writer answers the isolate with its final record count
        FLUSH_WAIT:
          if (final_valid) begin
            flush_count <= final_count;
            state       <= FLUSH_DRAIN;
          end

        FLUSH_DRAIN:
          if (flush_done) state <= NEWGEN_START;

        NEWGEN_START: begin
          cut_due <= 1'b0;
          if (command_send) state <= NEWGEN_WAIT;
        end

        NEWGEN_WAIT:
          if (command_done) begin
            fetch_offset <= command_held.start;
            head_offset  <= command_held.start;
            credit_open  <= 1'b1;
            state        <= LIVE;
          end

        // the skid token, which the dispatcher has not seen, is withdrawn, so only the offered one
        // precedes the reset
        LIVE: begin
          if (withdraw) state <= RESET_DRAIN;

          if (load_cut) begin
            cut_due <= 1'b0;
            state   <= OFFER;
          end

          // a skip restarts the fetch at its end
          if (entry_read) fetch_offset <= fetch_offset + 1'b1;
          if (load_skip)  fetch_offset <= skip_to;

          if (load_skip)    head_offset <= skip_to;
          else if (dequeue) head_offset <= head_offset + 1'b1;
        end

        RESET_DRAIN:
          if (reset_done) state <= OFFER;

        // the stage holds the reset or cut token until the dispatcher takes it
        OFFER:
          if (delivered) state <= NEWGEN_START;

        default:
          state <= FLUSH_START;
      endcase
    end
  end

  // offsets, generation and the published word pointer
  always_ff @(posedge clk) begin
    if (card_rst) begin
      generation    <= '0;
      consumed      <= '0;
      committed     <= '0;
      known_end     <= '0;
      present_seen  <= '0;
      record_taken  <= '0;
      handover_commit <= 1'b0;
      count_seen    <= '0;
      consumed_word <= '0;
    end else begin
      if (pop && have_record) record_taken <= record_taken + 1'b1;
      // a record popped in LIVE is still the head, so live equals head then
      if (pop) known_end <= head.offset;

      if (record_count != count_seen) count_seen <= record_count;

      if (lost_now && held_commit)          committed <= held_commit_to;
      else if (record_count != count_seen) committed <= newest_record.offset;

      // the writer's records freeze as the clock is lost, and are read two cycles after the loss
      // is seen here, once the last record count has crossed too
      present_seen <= {present_seen[1:0], clock_present};

      if (lost_now)
        handover_commit <= held_commit;
      else if (pop && !have_record || command_done && command_held.new_generation)
        handover_commit <= 1'b0;

      // the consumed offset follows the tokens the dispatcher takes at the port, a cycle later. A
      // flush or reset drain, which can land in that cycle, comes after the take and wins.
      if (flush_done || reset_done) consumed <= known_end;
      else if (taken_entry)         consumed <= consumed + 1'b1;
      else if (taken_skip)  consumed <= taken_to;

      if (command_done && command_held.new_generation) generation <= command_held.generation;

      // the word pointer crosses as a Gray code, so it may only step by one
      if (consumed_word != consumed[15:2]) consumed_word <= consumed_word + 1'b1;
    end
  end

endmodule
