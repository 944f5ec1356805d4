module lane_reader
  import montero_pkg::*;
#(
  parameter int ENGINE_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_ahead,

  // lane token stream
  input  logic                   tok_valid,
  input  tok_kind_t              tok_kind,
  input  logic [8:0]             tok_entry,
  input  logic                   tok_eof,
  input  logic [15:0]            tok_from,
  input  logic [15:0]            tok_to,
  output logic                   tok_ready,

  // binding
  output logic                   bind_request,
  output logic [31:0]            bind_tag,
  output logic                   bind_dict_off,
  input  logic                   bind_grant,
  input  logic [ENGINE_BITS-1:0] bind_engine,

  // bytes and the end token to the bound engine
  output logic [ENGINE_BITS-1:0] engine,
  output logic                   item_valid,
  output logic                   item_end,
  output logic [7:0]             item_byte,
  input  logic                   item_ready,

  // gap reports
  output logic                   gap_valid,
  output logic [15:0]            gap_from,
  output logic [4:0]             gap_back,
  output logic [15:0]            gap_to,
  input  logic                   gap_taken,

  // lane reset and cut tokens
  output logic                   event_waiting,
  input  logic                   lane_quiet,

  // job timeout and reload drain deadline
  input  logic                   timeout_tick,
  input  logic                   timeout_enable,
  input  logic                   dict_valid,
  input  logic                   drain_cut,

  // statistics
  output logic                   abort_valid,
  output logic [2:0]             abort_status
);

  typedef enum logic [2:0] {
    DISCARD,
    DESCRIPTOR,
    BIND,
    BOUND,
    CLOSE
  } state_t;

  state_t      state;
  logic [2:0]  descriptor_count;
  logic        frame_last;
  logic        data_done;
  logic [4:0]  start_distance;
  logic [2:0]  end_status;
  logic [4:0]  silent_ticks;
  logic        dict_on;

  // tok_ready is a flop, set a cycle ahead from the port's head and the input stage. The port offers
  // no reset, cut or skip in the cycle after an entry with tok_eof low, so tok_ready stays high after
  // one. Any other token is seen for a cycle before it is taken: a skip only into an empty stage, so
  // the spare holds entries alone, and a reset or cut token in the cycle after lane_quiet. Such a
  // token never enters the stage, because the port starts the lane's next generation when it is
  // taken.
  logic        tok_event;
  logic        token_taken;
  logic        stage_push;
  logic        stage_free;
  logic        stage_valid;
  logic        stage_valid_next;
  logic        stage_pop;
  logic        stage_skip;
  logic        stage_eof;
  logic [8:0]  stage_entry;
  logic [15:0] stage_from;
  logic [15:0] stage_to;
  logic        spare_valid;
  logic        spare_valid_next;
  logic        spare_eof;
  logic [8:0]  spare_entry;
  logic        event_seen;
  logic        event_cut;

  assign tok_event   = tok_kind == TOK_RESET || tok_kind == TOK_CUT;
  assign token_taken = tok_valid && tok_ready;
  assign stage_push  = token_taken && !tok_event;
  assign stage_free  = !stage_valid || stage_pop;

  assign stage_valid_next = stage_free ? spare_valid || stage_push : 1'b1;
  assign spare_valid_next = stage_free ? spare_valid && stage_push : spare_valid || stage_push;

  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_skip  <= !spare_valid && tok_kind == TOK_SKIP;
      stage_eof   <= spare_valid ? spare_eof : tok_eof;
      stage_entry <= spare_valid ? spare_entry : tok_entry;
      stage_from  <= tok_from;
      stage_to    <= tok_to;
    end
    if (!spare_valid || stage_free) begin
      spare_eof   <= tok_eof;
      spare_entry <= tok_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
      tok_ready   <= 1'b0;
      event_seen  <= 1'b0;
      event_cut   <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      spare_valid <= spare_valid_next;
      if (rst_ahead)
        tok_ready <= 1'b0;
      else if (token_taken)
        tok_ready <= tok_kind == TOK_ENTRY && !tok_eof && !spare_valid_next;
      else if (tok_valid)
        tok_ready <= tok_event ? lane_quiet : tok_kind == TOK_SKIP ? !stage_valid_next : !spare_valid_next;
      else
        tok_ready <= 1'b0;
      event_seen <= tok_valid && tok_event && !tok_ready;
      event_cut  <= tok_kind == TOK_CUT;
    end
  end

  // head token
  logic       head_valid, head_entry, head_marker, head_start, head_data, head_skip, head_event;
  logic [8:0] head_item;

  assign head_item   = stage_entry;
  assign head_valid  = stage_valid || event_seen;
  assign head_entry  = stage_valid && !stage_skip;
  assign head_marker = head_entry && head_item[8];
  assign head_start  = head_marker && head_item[FLAG_FIRST];
  assign head_data   = head_entry && !head_item[8];
  assign head_skip   = stage_valid && stage_skip;
  assign head_event  = !stage_valid && event_seen;

  // items to the engine
  logic       push;
  logic [8:0] push_item;
  logic       space;

  dispatch_queue #(.WIDTH(9)) items (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_item),
    .space     (space),
    .valid     (item_valid),
    .data      ({item_end, item_byte}),
    .pop       (item_ready)
  );

  // own copies of the tick and enable, so that each sits by its reader. The dispatcher sets the tick
  // a cycle early.
  logic tick;
  logic tick_enable;
  logic cut;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      tick        <= 1'b0;
      tick_enable <= 1'b0;
      cut         <= 1'b0;
    end else begin
      tick        <= timeout_tick;
      tick_enable <= timeout_enable;
      cut         <= drain_cut;
    end
  end

  // ticks are over a sixteenth of JOB_TIMEOUT apart, so the seventeenth without a token is past it.
  // A 5-bit XNOR LFSR counts them in fewer LUTs than a binary count, and it is at 23 after sixteen.
  localparam logic [4:0] SILENT_END = 5'd23;

  logic expired;
  assign expired = state == BOUND && !head_valid && tick && tick_enable && silent_ticks == SILENT_END;

  always_ff @(posedge clk) begin
    if (rst)                               silent_ticks <= '0;
    else if (state != BOUND || head_valid) silent_ticks <= '0;
    else if (tick && !expired)             silent_ticks <= {silent_ticks[3:0], silent_ticks[4] ~^ silent_ticks[2]};
  end

  // token decisions
  assign push      = (state == BOUND && head_data) || state == CLOSE;
  assign push_item = state == CLOSE ? {1'b1, 5'd0, end_status} : {1'b0, head_item[7:0]};

  assign bind_request  = state == BIND && !item_valid && !head_event;
  assign gap_valid     = state == DISCARD && head_skip;
  assign gap_from      = stage_from;
  assign gap_to        = stage_to;
  assign event_waiting = state == DISCARD && head_event && !item_valid;

  always_comb begin
    stage_pop = 1'b0;
    case (state)
      DISCARD:
        if (head_entry)     stage_pop = 1'b1;
        else if (head_skip) stage_pop = gap_taken;
      DESCRIPTOR:
        stage_pop = head_entry;
      BOUND:
        stage_pop = (head_data && space) || (head_marker && !head_start);
      default: ;
    endcase
  end

  // descriptor: tag in bytes 0 to 3, options in byte 4
  always_ff @(posedge clk) begin
    if (state == DESCRIPTOR && head_data) begin
      if (descriptor_count < 3'd4)  bind_tag      <= {bind_tag[23:0], head_item[7:0]};
      if (descriptor_count == 3'd4) bind_dict_off <= head_item[0];
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= DISCARD;
      descriptor_count <= '0;
      frame_last       <= 1'b0;
      data_done        <= 1'b0;
      start_distance   <= '0;
      gap_back         <= '0;
      end_status       <= '0;
      dict_on          <= 1'b0;
      engine           <= '0;
      abort_valid      <= 1'b0;
      abort_status     <= '0;
    end else begin
      abort_valid <= 1'b0;

      case (state)
        DISCARD: begin
          if (stage_pop || (head_event && token_taken)) gap_back <= '0;
          if (head_start) begin
            state            <= DESCRIPTOR;
            descriptor_count <= '0;
            frame_last       <= head_item[FLAG_LAST];
            start_distance   <= 5'd1;
          end
        end

        // the descriptor is the first eight data entries of the job, markers skipped
        DESCRIPTOR: begin
          if (head_marker) begin
            frame_last     <= head_item[FLAG_LAST];
            start_distance <= head_start ? 5'd1 : start_distance + 1'b1;
            if (head_start) descriptor_count <= '0;
          end else if (head_data) begin
            start_distance   <= start_distance + 1'b1;
            descriptor_count <= descriptor_count + 1'b1;
            if (descriptor_count == 3'd7) begin
              state     <= BIND;
              data_done <= stage_eof && frame_last;
            end else if (stage_eof && frame_last) begin
              state <= DISCARD;
            end
          end else if (head_skip) begin
            // the job was never bound, so the report reaches back to its first entry
            state    <= DISCARD;
            gap_back <= start_distance;
          end else if (head_event) begin
            state <= DISCARD;
          end
        end

        BIND:
          if (head_event) begin
            state <= DISCARD;
          end else if (bind_grant) begin
            engine     <= bind_engine;
            state      <= data_done ? CLOSE : BOUND;
            end_status <= STATUS_COMPLETE[2:0];
            dict_on    <= !bind_dict_off && dict_valid;
          end

        BOUND: begin
          if (head_marker && !head_start) frame_last <= head_item[FLAG_LAST];

          if (head_data && space && stage_eof && frame_last) begin
            state      <= CLOSE;
            end_status <= STATUS_COMPLETE[2:0];
          end else if (head_start || head_skip) begin
            state      <= CLOSE;
            end_status <= STATUS_GAP[2:0];
          end else if (head_event && !event_cut) begin
            state      <= CLOSE;
            end_status <= STATUS_LANE_RESET[2:0];
          end else if (head_event && event_cut) begin
            state      <= CLOSE;
            end_status <= STATUS_CLOCK_LOST[2:0];
          end else if (expired) begin
            state      <= CLOSE;
            end_status <= STATUS_TIMEOUT[2:0];
          end else if (cut && dict_on) begin
            state      <= CLOSE;
            end_status <= STATUS_RELOAD[2:0];
          end
        end

        CLOSE:
          if (space) begin
            state        <= DISCARD;
            abort_valid  <= end_status != STATUS_COMPLETE[2:0];
            abort_status <= end_status;
          end

        default: state <= DISCARD;
      endcase
    end
  end

endmodule
