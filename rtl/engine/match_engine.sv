module match_engine
  import montero_pkg::*;
  import engine_pkg::*;
#(
  parameter int LAZY_DEPTH = 2
) (
  input  logic         eng_clk,
  input  logic         eng_rst,

  // dispatcher
  input  logic         job_start,
  input  logic         job_dict_off,
  output logic         job_idle,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_end,
  input  logic [7:0]   in_data,
  input  logic [7:0]   in_status,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic         out_two,
  output logic         out_first,
  output logic         out_last,
  output logic [10:0]  out_len,
  output logic         out_job_last,

  // dictionary
  output logic         idx_rd,
  output logic [11:0]  idx_addr,
  input  logic [17:0]  idx_entry,
  output logic         vq_valid,
  input  logic         vq_ready,
  output logic [15:0]  vq_pos,
  output logic [4:0]   vq_len,
  output logic [10:0]  vq_num,
  output logic [255:0] vq_bytes,
  output logic [2:0]   vq_before,
  output logic [5:0]   vq_after,
  input  logic         vr_valid,
  input  logic [15:0]  vr_pos,
  input  logic         vr_pass,
  input  logic [2:0]   vr_prefix,
  input  logic [5:0]   vr_cover,
  input  logic [3:0]   vr_xform,
  input  logic [4:0]   vr_len,
  input  logic [10:0]  vr_num,

  // statistics
  output logic [31:0]  stat_jobs,
  output logic [31:0]  stat_bytes,
  output logic [31:0]  stat_stall_verify,
  output logic [31:0]  stat_stall_input,
  output logic [31:0]  stat_stall_output,
  output logic [31:0]  stat_stall_job
);

  // position p enters the hash stage on the step that brings in byte p + 27
  localparam int          SPAN        = 36;
  localparam int          ENTRY_STEP  = 27;
  localparam logic [15:0] LEAD_STEPS  = 16'(MAX_LEAD + ENTRY_STEP);
  localparam logic [15:0] LAST_EXTRA  = 16'(LAZY_DEPTH + 4);
  localparam logic [15:0] DRAIN_STEPS = 16'(LAZY_DEPTH + 4 + ENTRY_STEP + 6);

  // job control
  typedef enum logic [1:0] {
    CLEARING,
    IDLE,
    RUNNING,
    CLOSING
  } state_t;

  state_t      state;
  logic [4:0]  epoch;
  logic [15:0] steps;
  logic        dict_off;
  logic        job_init;
  logic        clear;
  logic        closed_seen;
  logic        finished;
  logic        job_closed;
  logic        job_taken;
  logic        running;
  logic        settled;
  logic        starting;
  logic [12:0] cursor;
  logic [7:0]  cursor_late;
  logic [1:0]  unread_jobs;

  // Local reset registers keep eng_rst off the long routes into the engine. The job clear is
  // registered as well, so job_start reaches only the control registers. Every group of some 32 to
  // 96 flip-flops takes its reset or clear from a copy of its own, kept apart in synthesis, which the
  // placer can put beside the group.
  localparam int BYTE_GROUPS = 6;
  localparam int GROUP_BYTES = SPAN / BYTE_GROUPS;
  localparam int STAGES      = 4;

  logic                   reset_control;
  logic                   reset_framer;
  logic                   reset_frames;
  logic                   reset_tokens;
  logic                   reset_reader;
  logic [2:0]             reset_counters;
  logic                   clear_front;
  logic [BYTE_GROUPS-1:0] clear_lookahead;
  logic [STAGES-1:0]      clear_stages;
  logic                   clear_positions;
  logic                   clear_results;
  logic                   clear_resolver;
  logic                   clear_records;
  logic                   clear_decision;
  logic [1:0]             clear_slots;
  logic                   clear_next;

  assign clear_next = eng_rst || job_init;

  (* keep *) always_ff @(posedge eng_clk) reset_control <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) reset_framer <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) reset_frames <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) reset_tokens <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) reset_reader <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) clear_front <= clear_next;
  (* keep *) always_ff @(posedge eng_clk) clear_positions <= clear_next;
  (* keep *) always_ff @(posedge eng_clk) clear_results <= clear_next;
  (* keep *) always_ff @(posedge eng_clk) clear_resolver <= clear_next;
  (* keep *) always_ff @(posedge eng_clk) clear_records <= clear_next;
  (* keep *) always_ff @(posedge eng_clk) clear_decision <= clear_next;

  // a vector of copies would be merged into one register, so each copy has a process of its own
  for (genvar k = 0; k < 3; k++) begin : counter_copy
    (* keep *) always_ff @(posedge eng_clk) reset_counters[k] <= eng_rst;
  end

  for (genvar k = 0; k < BYTE_GROUPS; k++) begin : lookahead_copy
    (* keep *) always_ff @(posedge eng_clk) clear_lookahead[k] <= clear_next;
  end

  for (genvar k = 0; k < STAGES; k++) begin : stage_copy
    (* keep *) always_ff @(posedge eng_clk) clear_stages[k] <= clear_next;
  end

  for (genvar k = 0; k < 2; k++) begin : slot_copy
    (* keep *) always_ff @(posedge eng_clk) clear_slots[k] <= clear_next;
  end

  always_ff @(posedge eng_clk) starting <= !eng_rst && job_init;

  assign job_init = job_idle && job_start && !reset_control;
  assign clear    = clear_front;
  assign running  = state == RUNNING && !clear;

  // two jobs at most, the older one only draining its frames
  state_t     state_next;
  logic [1:0] unread_next;

  assign unread_next = unread_jobs + 2'(job_closed) - 2'(job_taken);

  always_comb begin
    state_next = state;
    case (state)
      CLEARING: if (steps[8:0] == 9'd511) state_next = IDLE;
      IDLE:     if (job_start) state_next = RUNNING;
      RUNNING:  if (finished && !clear) state_next = CLOSING;
      default:  if ((closed_seen || job_closed) && settled) state_next = epoch == 5'd31 ? CLEARING : IDLE;
    endcase
  end

  always_ff @(posedge eng_clk)
    if (reset_framer) unread_jobs <= '0;
    else unread_jobs <= unread_next;

  always_ff @(posedge eng_clk)
    if (reset_control) begin
      state       <= CLEARING;
      job_idle    <= 1'b0;
      epoch       <= '0;
      dict_off    <= 1'b0;
      closed_seen <= 1'b0;
    end else begin
      state    <= state_next;
      job_idle <= state_next == IDLE && (reset_framer ? 2'd0 : unread_next) != 2'd2;
      if (job_closed) closed_seen <= 1'b1;
      if (state == CLEARING && state_next == IDLE) epoch <= '0;
      if (state == IDLE && job_start) begin
        epoch       <= epoch + 1'b1;
        dict_off    <= job_dict_off;
        closed_seen <= 1'b0;
      end
    end

  // input queue, two entries keep in_ready a register and the input at one byte a cycle
  logic       input_open;
  logic       input_push;
  logic       input_pop;
  logic [8:0] input_head;
  logic [8:0] input_next;
  logic [1:0] input_held;
  logic       input_empty;

  logic       input_full_next;
  logic       input_open_next;

  assign input_empty = !input_held[0];
  assign input_push  = in_valid && in_ready;

  // in_ready is registered from the next fill of the queue
  always_comb
    if (clear) begin
      input_full_next = 1'b0;
      input_open_next = starting;
    end else begin
      input_full_next = input_pop ? input_held[1] && input_push : input_push ? input_held[0] : input_held[1];
      input_open_next = input_open && !(input_push && in_end);
    end

  always_ff @(posedge eng_clk) in_ready <= input_open_next && !input_full_next;

  always_ff @(posedge eng_clk)
    if (clear) input_held <= '0;
    else if (input_pop) begin
      input_head    <= input_push && !input_held[1] ? {in_end, in_end ? in_status : in_data} : input_next;
      input_held[0] <= input_held[1] || input_push;
      input_held[1] <= input_held[1] && input_push;
      if (input_push && input_held[1]) input_next <= {in_end, in_end ? in_status : in_data};
    end else if (input_push) begin
      if (!input_held[0]) input_head <= {in_end, in_end ? in_status : in_data};
      else input_next <= {in_end, in_end ? in_status : in_data};
      input_held <= {input_held[0], 1'b1};
    end

  always_ff @(posedge eng_clk)
    if (clear) input_open <= starting;
    else if (input_push && in_end) input_open <= 1'b0;

  // lookahead and step
  logic [SPAN-1:0][7:0] lookahead;
  logic        ended;
  logic [15:0] job_length;
  logic [6:0]  end_status;
  logic        primed;
  logic        distant;
  logic        past_four;
  logic [15:0] job_wraps;

  logic                   step;
  logic [BYTE_GROUPS-1:0] step_lookahead;
  logic [STAGES-1:0]      step_stages;
  logic                   step_window_hash;
  logic                   step_dict_hash;
  logic        step_end;
  logic        step_real;
  logic [7:0]  step_byte;

  assign step_end  = !ended && input_head[8];
  assign step_real = !ended && !input_head[8];
  assign step_byte = step_real ? input_head[7:0] : 8'h00;
  assign input_pop = step && !ended;

  // steps also counts the head-table clear, which starts from a reset or a closed job
  logic clear_start;
  assign clear_start = state == CLOSING && (closed_seen || job_closed) && settled && epoch == 5'd31;

  always_ff @(posedge eng_clk)
    if (clear) begin
      steps      <= '0;
      ended      <= 1'b0;
      job_length <= '0;
      end_status <= '0;
      primed     <= 1'b0;
      job_wraps  <= '0;
    end else begin
      if (clear_start) steps <= '0;
      else if (step || state == CLEARING) steps <= steps + 1'b1;
      if (step) begin
        if (steps == 16'(ENTRY_STEP)) primed <= 1'b1;
        if (step_real && steps == 16'hFFFF) job_wraps <= job_wraps + 1'b1;
        if (step_end) begin
          ended      <= 1'b1;
          job_length <= steps;
          end_status <= input_head[6:0];
        end
      end
    end

  logic [SPAN-1:0][7:0] lookahead_shifted;
  assign lookahead_shifted = {lookahead[SPAN-2:0], step_byte};

  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : lookahead_group
    always_ff @(posedge eng_clk)
      if (clear_lookahead[g]) lookahead[g * GROUP_BYTES +: GROUP_BYTES] <= '0;
      else if (step_lookahead[g]) lookahead[g * GROUP_BYTES +: GROUP_BYTES] <= lookahead_shifted[g * GROUP_BYTES +: GROUP_BYTES];
  end

  // front stages
  typedef struct packed {
    logic        valid;
    logic        hashed;
    logic        beyond;
    logic        distant;
    logic [2:0]  lookback;
    logic [15:0] position;
    logic [63:0] current;
  } early_t;

  typedef struct packed {
    logic        valid;
    logic        hashed;
    logic        beyond;
    logic        distant;
    logic [2:0]  lookback;
    logic [15:0] position;
    logic [63:0] current;
    logic [17:0] head;
    logic        request;
    logic [5:0]  ring_tag;
    logic [4:0]  word_length;
    logic [10:0] word_number;
  } late_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic        beyond;
    logic        candidate;
    logic [12:0] distance_code;
    logic        request;
    logic [5:0]  ring_tag;
    logic [3:0]  room;
    logic        odd;
  } check_t;

  early_t s1, s2, s3, s4;
  late_t  s5;
  check_t      s6, s7;
  logic [63:0] s7_current;
  logic   s6_fire;
  logic   s7_fire;
  logic   s8_fire;

  // past the end the entering position trails the step count by 27, so N - p is 27 less the drain
  logic [7:0]  drain_steps;
  assign drain_steps = steps[7:0] - job_length[7:0];

  logic [15:0] enter_position;
  logic        ended_next;
  logic [7:0]  drain_next;
  logic        enter_valid;
  early_t      entering;

  assign enter_position = steps - 16'(ENTRY_STEP);
  assign ended_next     = ended || step_end;
  assign drain_next     = step_end ? 8'd0 : drain_steps;
  assign enter_valid    = (primed || steps == 16'(ENTRY_STEP)) &&
                          (!ended_next || at_most(16'(drain_next), 16'(ENTRY_STEP + LAST_EXTRA)));

  always_comb begin
    entering.valid    = enter_valid;
    entering.hashed   = enter_valid && (!ended_next || at_most(16'(drain_next), 16'(ENTRY_STEP - 4)));
    entering.beyond   = ended_next && at_most(16'(ENTRY_STEP), 16'(drain_next));
    entering.distant  = distant;
    entering.lookback = past_four ? 3'd4 : {1'b0, enter_position[1:0]};
    entering.position = enter_position;
    for (int m = 0; m < 8; m++) entering.current[8 * m +: 8] = lookahead[ENTRY_STEP - 1 - m];
  end

  // The dictionary hash takes the entering position, a stage ahead of the window hash, so that the
  // index is read for S3. It folds the first byte to lower case, and the folded byte is registered as
  // the byte moves into place, which keeps the fold off the multiplier inputs.
  localparam int FIRST_GROUP = (ENTRY_STEP - 1) / GROUP_BYTES;

  function automatic logic [7:0] lower_case(logic [7:0] value);
    return at_most(16'h41, 16'(value)) && at_most(16'(value), 16'h5A) ? value | 8'h20 : value;
  endfunction

  logic [7:0] entering_first;

  always_ff @(posedge eng_clk)
    if (clear_lookahead[FIRST_GROUP]) entering_first <= '0;
    else if (step_lookahead[FIRST_GROUP]) entering_first <= lower_case(lookahead_shifted[ENTRY_STEP - 1]);

  logic [10:0] window_hash;
  logic [13:0] dict_hash;

  engine_hash #(.MULTIPLIER(WINDOW_HASH_MUL), .BITS(11)) window_hasher (
    .eng_clk, .enable(step_window_hash), .word(s1.current[31:0]), .hash(window_hash)
  );

  engine_hash #(.MULTIPLIER(DICT_HASH_MUL), .BITS(14)) dict_hasher (
    .eng_clk, .enable(step_dict_hash), .word({entering.current[31:8], entering_first}), .hash(dict_hash)
  );

  // head table, two banks cleared through both ports
  logic [17:0] head_read [2];
  logic        clearing;
  assign clearing = state == CLEARING;

  for (genvar k = 0; k < 2; k++) begin : head
    logic access;
    assign access = step && s3.hashed && window_hash[0] == k[0];
    engine_head_bank bank (
      .eng_clk,
      .a_enable (access || clearing),
      .a_write  (access || clearing),
      .a_address(clearing ? {1'b0, steps[8:0]} : window_hash[10:1]),
      .a_data   (clearing ? 18'd0 : {epoch, s3.position[12:0]}),
      .a_read   (head_read[k]),
      .b_write  (clearing),
      .b_address({1'b1, steps[8:0]})
    );
  end

  logic        s4_bank;
  logic [1:0]  s3_check;
  logic [1:0]  s4_check;
  logic        s3_fresh;
  logic [17:0] index_held;
  logic [17:0] s4_entry;
  logic        entry_ok;
  logic        request;

  // A position the cursor has passed needs no verify request, because a copy covers it. Positions
  // near the cursor differ by less than 128. The cursor is taken a cycle late for timing, which
  // only finds a passed position a cycle later.
  logic        dropped;
  always_ff @(posedge eng_clk) cursor_late <= cursor[7:0];
  assign dropped = trails(s4.position[7:0], cursor_late);

  // The index is read for S3, and its output goes to registers alone, because the block RAM's output
  // is late in the cycle and its copy may sit away from the engine. The entry is held when the front
  // stalls in the cycle after the read, since the dictionary drives it for that cycle only.
  assign entry_ok = s4_entry[15:11] != '0 && s4_entry[17:16] == s4_check;
  assign request  = s4.hashed && !dict_off && !dropped && entry_ok;

  // S1 with the flags of the entering position
  always_ff @(posedge eng_clk)
    if (clear_stages[0]) begin
      s1        <= '0;
      distant   <= 1'b0;
      past_four <= 1'b0;
    end else if (step_stages[0]) begin
      s1        <= entering;
      if (enter_valid && enter_position[12:0] == 13'(MAX_DISTANCE - 1)) distant <= 1'b1;
      if (enter_valid && enter_position[1:0] == 2'd3) past_four <= 1'b1;
    end

  // S2 and S3 with the index read
  always_ff @(posedge eng_clk)
    if (clear_stages[1]) begin
      s2       <= '0;
      s3       <= '0;
      s3_fresh <= 1'b0;
    end else begin
      s3_fresh <= step_stages[1];
      if (s3_fresh) index_held <= idx_entry;
      if (step_stages[1]) begin
        s2       <= s1;
        s3       <= s2;
        s3_check <= dict_hash[1:0];
      end
    end

  // S4 with the index entry
  always_ff @(posedge eng_clk)
    if (clear_stages[2]) s4 <= '0;
    else if (step_stages[2]) begin
      s4       <= s3;
      s4_bank  <= window_hash[0];
      s4_check <= s3_check;
      s4_entry <= s3_fresh ? idx_entry : index_held;
    end

  // S5, where a request takes the next tag of the ring
  logic [5:0] ring_issue;

  always_ff @(posedge eng_clk)
    if (clear_stages[3]) begin
      s5         <= '0;
      ring_issue <= '0;
    end else if (step_stages[3]) begin
      s5 <= '{valid: s4.valid, hashed: s4.hashed, beyond: s4.beyond, distant: s4.distant,
              lookback: s4.lookback, position: s4.position, current: s4.current,
              head: s4_bank ? head_read[1] : head_read[0], request: request, ring_tag: ring_issue,
              word_length: s4_entry[15:11], word_number: s4_entry[10:0]};
      ring_issue <= ring_issue + 6'(request);
    end

  assign idx_addr = dict_hash[13:2];

  // idx_rd is registered from the next state of the job and of S2
  logic dict_off_next;
  assign dict_off_next = state == IDLE && job_start ? job_dict_off : dict_off;

  always_ff @(posedge eng_clk)
    idx_rd <= !eng_rst && !reset_control && !job_init && !clear && state_next == RUNNING && !dict_off_next &&
              (step ? s1.hashed : s2.hashed);

  // candidate and dictionary request
  logic [12:0] distance_code;
  logic        candidate;
  logic [3:0]  room;

  // distance_code is the distance less one, so 1 <= d <= min(p, 8096) becomes code < min(p, 8096)
  assign distance_code = s5.position[12:0] + ~s5.head[12:0];
  assign candidate     = s5.hashed && s5.head[17:13] == epoch && distance_code != '1 &&
                         (s5.distant ? !at_most(16'(MAX_DISTANCE), 16'(distance_code)) : distance_code < s5.position[12:0]);
  assign room          = at_most(16'(vq_after), 16'd8) ? vq_after[3:0] : 4'd9;

  // verify requests
  logic       s5_sent;
  logic       s5_waiting;
  logic [5:0] inflight;
  logic [6:0] outstanding;
  logic       accept;
  logic       offer_ok;
  logic       request_block;
  logic       result_take;

  assign s5_waiting    = s5.valid && s5.request && !s5_sent;
  assign accept        = vq_valid && vq_ready;
  assign request_block = s5_waiting && !accept;
  assign vq_pos        = s5.position;
  assign vq_len        = s5.word_length;
  assign vq_num        = s5.word_number;
  assign vq_before     = s5.lookback;

  always_comb
    for (int m = 0; m < 32; m++) vq_bytes[8 * m +: 8] = lookahead[SPAN - 1 - m];

  // The ring holds a request from its issue until its result leaves the result queue, 32 at most,
  // so no request is offered while inflight is 32. vq_valid is registered from the next state of S5
  // and of inflight.
  assign offer_ok = result_take ? !accept || !inflight[5] : accept ? at_most(16'(inflight), 16'd30) : !inflight[5];

  logic [7:0] after_next;
  assign after_next = (step_end ? steps[7:0] : job_length[7:0]) - s4.position[7:0];

  always_ff @(posedge eng_clk)
    if (clear) begin
      s5_sent     <= 1'b0;
      vq_valid    <= 1'b0;
      vq_after    <= 6'd28;
      inflight    <= '0;
      outstanding <= '0;
    end else begin
      if (step) begin
        s5_sent  <= 1'b0;
        vq_valid <= s4.valid && request && offer_ok;
        vq_after <= ended_next && at_most(16'(after_next), 16'd27) ? after_next[5:0] : 6'd28;
      end else begin
        if (accept) s5_sent <= 1'b1;
        vq_valid <= s5_waiting && !accept && offer_ok;
      end
      inflight    <= inflight + 6'(accept) - 6'(result_take);
      outstanding <= outstanding + 7'(accept) - 7'(vr_valid);
    end

  // synthesis translate_off
  logic [7:0]  remaining;
  logic        checked;
  assign remaining = job_length[7:0] - s5.position[7:0];

  // dictionary hash of S3 and the address of the last index read
  logic [13:0] s3_hash;
  logic        s3_read;
  logic [11:0] read_address;
  assign s3_hash = 14'(({s3.current[31:8], lower_case(s3.current[7:0])} * DICT_HASH_MUL) >> 18);

  initial checked = 1'b0;
  always_ff @(posedge eng_clk) begin
    if (clear) checked <= 1'b1;
    s3_read <= idx_rd;
    if (idx_rd) read_address <= idx_addr;
    if (checked && !clear && vq_valid != (s5_waiting && !inflight[5]))
      $fatal(1, "%m: registered vq_valid differs from the request state");
    if (checked && !clear && vq_after != (ended && remaining < 8'd28 ? remaining[5:0] : 6'd28))
      $fatal(1, "%m: registered vq_after differs from the job length");
    if (checked && idx_rd != (running && s2.hashed && !dict_off))
      $fatal(1, "%m: registered idx_rd differs from the job and S2 state");
    if (checked && entering_first != lower_case(entering.current[7:0]))
      $fatal(1, "%m: the registered first byte differs from the entering position");
    if (checked && s3_fresh && s3.hashed && running && !dict_off &&
        !(s3_read && read_address == s3_hash[13:2] && s3_check == s3_hash[1:0]))
      $fatal(1, "%m: the index was not read at the hash of the position entering S3");
    if (checked && !reset_control && job_idle != (state == IDLE && unread_jobs != 2'd2))
      $fatal(1, "%m: registered job_idle differs from the job state");
    if (checked && in_ready != (input_open && !input_held[1]))
      $fatal(1, "%m: registered in_ready differs from the input queue");
    if (checked && ({clear_lookahead, clear_stages, clear_positions, clear_results, clear_resolver, clear_records,
                     clear_decision, clear_slots} != {(BYTE_GROUPS + STAGES + 7){clear}} ||
                    {reset_framer, reset_frames, reset_tokens, reset_reader, reset_counters} != {7{reset_control}} ||
                    {step_lookahead, step_stages, step_window_hash, step_dict_hash} != {(BYTE_GROUPS + STAGES + 2){step}}))
      $fatal(1, "%m: a clear or step copy differs from its original");
  end

  logic [63:0] s6_current;
  always_ff @(posedge eng_clk) begin
    if (step) s6_current <= s5.current;
    if (checked && s6_fire && s6_current != {lookahead[SPAN - 11], lookahead[SPAN - 10], lookahead[SPAN - 9],
                                             lookahead[SPAN - 8], lookahead[SPAN - 7], lookahead[SPAN - 6],
                                             lookahead[SPAN - 5], lookahead[SPAN - 4]})
      $fatal(1, "%m: the lookahead does not hold the current bytes of S6");
  end

  // Results must return in request order, because a result takes its ring tag from its place in
  // the queue. Each request's position is kept by its tag and compared with the position that the
  // dictionary returns.
  logic [15:0] requested [64];
  logic [5:0]  requests_sent;
  logic [5:0]  results_back;

  always_ff @(posedge eng_clk)
    if (clear) begin
      requests_sent <= '0;
      results_back  <= '0;
    end else begin
      if (accept) begin
        requested[s5.ring_tag] <= vq_pos;
        requests_sent          <= requests_sent + 1'b1;
      end
      if (vr_valid) results_back <= results_back + 1'b1;
      if (checked && accept && s5.ring_tag != requests_sent)
        $fatal(1, "%m: request at %0d takes ring tag %0d, %0d expected", vq_pos, s5.ring_tag, requests_sent);
      if (checked && vr_valid && (results_back == requests_sent || vr_pos != requested[results_back]))
        $fatal(1, "%m: result for %0d returns where the request for %0d is due", vr_pos, requested[results_back]);
      if (checked && 7'(inflight) > 7'd32)
        $fatal(1, "%m: %0d requests outstanding or queued, more than the ring holds", inflight);
    end
  // synthesis translate_on

  // a job closes only when no request is offered and every result is back
  assign settled = outstanding == '0 && !s5_waiting;

  // Window, four lanes of 1024 two-byte words, word w in lane w mod 4. Port a writes the next byte
  // while the front runs and reads the current bytes of an extension, port b reads the candidate,
  // so a read of four words brings any seven bytes in a row.
  logic        window_own;
  logic [12:0] current_start;
  logic [12:0] candidate_start;
  logic [15:0] lane_a_read [4];
  logic [15:0] lane_b_read [4];
  logic [15:0] lane_a_data [4];
  logic        window_write;

  // the byte is written before its step, because its address holds a byte no read needs
  assign window_write = running && !window_own && !ended && !input_empty && !input_head[8];

  logic [12:0] a_start;
  logic [12:0] b_start;
  logic [9:0]  a_next;
  logic [9:0]  b_next;
  logic [3:0]  a_below;
  logic [3:0]  b_below;
  assign a_start = current_start;
  assign b_start = window_own ? candidate_start : s5.head[12:0];
  assign a_next  = a_start[12:3] + 10'd1;
  assign b_next  = b_start[12:3] + 10'd1;
  assign a_below = 4'b0111 >> (2'd3 - a_start[2:1]);
  assign b_below = 4'b0111 >> (2'd3 - b_start[2:1]);

  for (genvar m = 0; m < 4; m++) begin : lane
    logic [1:0] write;
    assign write = window_write && steps[2:1] == 2'(m) ? {steps[0], !steps[0]} : 2'b00;
    engine_window_lane ram (
      .eng_clk,
      .a_enable (1'b1),
      .a_write  (write),
      .a_address(!window_own ? steps[12:3] : a_below[m] ? a_next : a_start[12:3]),
      .a_data   (input_head[7:0]),
      .a_read   (lane_a_read[m]),
      .b_enable (1'b1),
      .b_address(b_below[m] ? b_next : b_start[12:3]),
      .b_read   (lane_b_read[m])
    );
  end

  // One byte rotator serves both readers of port b. The front turns the candidate's bytes to the
  // order of the stream, an extension to the addresses of its current bytes.
  logic [2:0]  turn;
  logic [2:0]  extension_turn;
  logic [63:0] candidate_turned;

  always_ff @(posedge eng_clk) begin
    lane_a_data      <= lane_a_read;
    turn             <= window_own ? extension_turn : s5.head[2:0];
    candidate_turned <= rotate_bytes({lane_b_read[3], lane_b_read[2], lane_b_read[1], lane_b_read[0]}, turn);
  end

  // First eight bytes against the candidate, two cycles after the read; a candidate on an odd
  // address brings only seven. S6 takes no copy of the current bytes, because in the cycle after
  // the step that loads it the lookahead holds them one byte further on.
  always_ff @(posedge eng_clk)
    if (clear) begin
      s6_fire <= 1'b0;
      s7_fire <= 1'b0;
    end else begin
      s6_fire <= step && s5.valid;
      s7_fire <= s6_fire;
      if (s6_fire) begin
        s7 <= s6;
        for (int m = 0; m < 8; m++) s7_current[8 * m +: 8] <= lookahead[SPAN - 4 - m];
      end
      if (step) begin
        s6.tag           <= s5.position[7:0];
        s6.beyond        <= s5.beyond;
        s6.candidate     <= candidate;
        s6.distance_code <= distance_code;
        s6.request       <= s5.request;
        s6.ring_tag      <= s5.ring_tag;
        s6.room          <= room;
        s6.odd           <= s5.head[0];
      end
    end

  logic [7:0]  equal;
  logic [7:0]  known;
  logic [3:0]  verified;
  logic        exact;

  always_comb begin
    for (int m = 0; m < 8; m++) equal[m] = candidate_turned[8 * m +: 8] == s7_current[8 * m +: 8];
    known    = {!s7.odd, 7'h7F};
    verified = 4'd8;
    exact    = at_most(16'(s7.room), 16'd8);
    for (int m = 7; m >= 0; m--)
      if (at_most(16'(s7.room), 16'(m)) || !equal[m] || !known[m]) begin
        verified = 4'(m);
        exact    = at_most(16'(s7.room), 16'(m)) || (known[m] && !equal[m]);
      end
  end

  // positions waiting for their verify results
  position_t  position_new;
  position_t  position_head;
  logic       position_take;
  logic       position_empty;
  logic       position_full;
  logic [5:0] queued_positions;

  always_ff @(posedge eng_clk) begin
    s8_fire <= !clear && s7_fire;
    if (s7_fire)
      position_new <= '{tag: s7.tag, ring_tag: s7.ring_tag, value: s7_current[7:0], beyond: s7.beyond,
                        match: s7.candidate && verified >= 4'd4, known: exact, length: verified,
                        distance_code: s7.distance_code, request: s7.request};
  end

  logic [5:0] position_drop;

  logic                        position_loading;
  logic [POSITION_CHECKED-1:0] position_next;

  engine_fifo #(.WIDTH($bits(position_t)), .DEPTH(32), .REGISTERED_HEAD(1'b1),
                .BLOCK_WIDTH($bits(position_t) - POSITION_CHECKED), .DROPS(1'b1), .COUNTS(1'b1)) position_queue (
    .eng_clk, .clear(clear_positions), .push(s8_fire), .push_data(position_new), .pop(position_take), .drop(position_drop),
    .flush(1'b0), .head(position_head), .loading(position_loading), .next_head(position_next),
    .head_key(), .empty(position_empty), .full(position_full), .count(queued_positions)
  );

  result_t    result_new;
  result_t    result_head;
  logic       result_empty;
  logic       result_full;

  assign result_new = '{pass: vr_pass, prefix: vr_prefix, covered: vr_cover, xform: vr_xform, word_length: vr_len,
                        word_number: vr_num};

  engine_fifo #(.WIDTH($bits(result_t)), .DEPTH(32), .REGISTERED_HEAD(1'b1)) result_queue (
    .eng_clk, .clear(clear_results), .push(vr_valid), .push_data(result_new), .pop(result_take), .drop(6'd0),
    .flush(1'b0), .head(result_head), .loading(), .next_head(),
    .head_key(), .empty(result_empty), .full(result_full), .count()
  );

  logic    record_push;
  record_t record_new;
  logic    record_valid;
  record_t record;
  logic    record_take;
  logic    record_empty;
  logic    record_full;
  logic [7:0] record_tag;
  logic    record_pop;
  logic    record_flush;
  logic    blocked_result;

  // Passed positions leave the queue at once. The queued positions follow each other, so they are
  // all passed once the newest one is, which is registered beside the late cursor. The ring tag that
  // follows the newest queued position tells, while the queue is empty, which results are passed.
  logic [7:0] position_last;
  logic [7:0] position_last_next;
  logic       positions_passed;
  logic [5:0] queued_ring;
  logic [5:0] queued_ring_next;
  assign position_last_next = s8_fire ? position_new.tag : position_last;
  assign queued_ring_next   = s8_fire ? position_new.ring_tag + 6'(position_new.request) : queued_ring;

  always_ff @(posedge eng_clk) begin
    position_last    <= position_last_next;
    positions_passed <= trails(position_last_next, cursor[7:0]);
  end

  always_ff @(posedge eng_clk)
    if (clear_positions) queued_ring <= '0;
    else queued_ring <= queued_ring_next;

  engine_resolver resolver (
    .eng_clk, .clear(clear_resolver),
    .cursor(cursor_late), .cursor_next(cursor[7:0]),
    .position_valid(!position_empty), .position(position_head), .position_loading,
    .position_next_tag(position_next[POSITION_CHECKED-1 -: 8]), .position_next_ring(position_next[6:1]),
    .position_next_request(position_next[0]),
    .position_count(queued_positions), .positions_passed, .queued_ring, .queued_ring_next,
    .position_take, .position_drop,
    .result_valid(!result_empty), .result(result_head),
    .result_take,
    .record_push, .record(record_new), .record_room(!record_full),
    .blocked_result
  );

  // Resolved records wait in a queue, so the resolver runs ahead of the decision. A passed record
  // at the head leaves alone, or with every record queued once the newest one is passed too, which
  // is registered beside the late cursor. The resolver skips positions, so queued records need not
  // follow each other. The check takes the head's tag from a register of the queue, so that it does
  // not reach back through the LUT RAM to the read address.
  logic [7:0] record_passed;
  logic [7:0] record_last;
  logic       record_stale;
  logic       records_passed;
  assign record_passed    = cursor_late - record_tag;
  assign record_stale     = !record_empty && !record_passed[7] && record_passed != '0;
  assign record_flush     = record_stale && records_passed;
  assign record_pop       = record_take || (record_stale && !records_passed);

  always_ff @(posedge eng_clk) begin
    record_last    <= record_push ? record_new.tag : record_last;
    records_passed <= trails(record_push ? record_new.tag : record_last, cursor[7:0]);
  end

  assign record_valid  = !record_empty && !record_stale;

  engine_fifo #(.WIDTH($bits(record_t)), .DEPTH(8), .REGISTERED_HEAD(1'b0), .WRITE_AHEAD(1'b1), .KEY_WIDTH(8),
                .FLUSHES(1'b1)) record_queue (
    .eng_clk, .clear(clear_records), .push(record_push), .push_data(record_new), .pop(record_pop), .drop('0),
    .flush(record_flush), .head(record), .loading(), .next_head(), .head_key(record_tag), .empty(record_empty), .full(record_full),
    .count()
  );

  // decision
  logic        token_push;
  token_t      token_new;
  token_t      token_head;
  logic        token_take;
  logic        token_empty;
  logic        token_full;
  logic [7:0]  bytes_in;
  logic        waiting_record;
  logic        waiting_output;

  // every byte below the step count is in the window; registering the count only makes it late
  logic flushed;
  always_ff @(posedge eng_clk) begin
    flushed  <= !clear && ended;
    bytes_in <= ended ? job_length[7:0] : steps[7:0];
  end

  engine_decision #(.LAZY_DEPTH(LAZY_DEPTH)) decision (
    .eng_clk, .clear(clear_decision), .clear_slots,
    .flushed, .bytes_in,
    .record_valid, .record, .record_take,
    .window_own, .current_start, .candidate_start,
    .current_lane(lane_a_data), .candidate_turned, .candidate_rotate(extension_turn),
    .token_push, .token(token_new), .token_full,
    .cursor, .finished, .waiting_record, .waiting_output
  );

  engine_fifo #(.WIDTH($bits(token_t)), .DEPTH(8), .REGISTERED_HEAD(1'b1), .WRITE_AHEAD(1'b1)) token_queue (
    .eng_clk, .clear(reset_tokens), .push(token_push), .push_data(token_new), .pop(token_take), .drop('0),
    .flush(1'b0), .head(token_head), .loading(), .next_head(), .head_key(), .empty(token_empty), .full(token_full), .count()
  );

  engine_framer framer (
    .eng_clk, .reset(reset_framer), .reset_frames, .reset_reader,
    .token_valid(!token_empty), .token(token_head), .token_take,
    .end_status({dict_off, end_status}), .end_count({job_wraps, job_length}),
    .job_closed,
    .out_valid, .out_ready, .out_data, .out_two, .out_first, .out_last, .out_len, .out_job_last,
    .job_taken
  );

  // front step
  logic [7:0] lead;
  logic       front_live;
  logic       front_live_next;
  logic       front_open_next;
  logic       front_go;

  assign lead            = steps[7:0] - cursor[7:0];
  assign front_live_next = running && !(ended && !drain_steps[7] && at_most(16'(DRAIN_STEPS), 16'(drain_steps)));

  // The lead and the queue fill are registered a cycle early with a step of margin. The cursor can
  // run a copy ahead of the records still queued, so the queue needs its own limit. At 27 the queue
  // peaks at 31 and the front still reaches 64 bytes past the slots, which a window extension needs.
  assign front_open_next = front_live_next && !at_most(16'(LEAD_STEPS), 16'(lead)) &&
                           at_most(16'(queued_positions), 16'd27);
  assign front_go        = (ended || !input_empty) && !window_own && !request_block;

  always_ff @(posedge eng_clk)
    if (clear) front_live <= 1'b0;
    else front_live <= front_live_next;

  // The step enables some 570 flip-flops, so each group takes its enable from a register copy of its
  // own and one gate, and the gates alone share the late terms.
  logic                   front_open;
  logic [BYTE_GROUPS-1:0] open_lookahead;
  logic [STAGES-1:0]      open_stages;
  logic                   open_window_hash;
  logic                   open_dict_hash;

  (* keep *) always_ff @(posedge eng_clk) front_open <= !clear && front_open_next;

  for (genvar k = 0; k < BYTE_GROUPS; k++) begin : lookahead_open
    (* keep *) always_ff @(posedge eng_clk) open_lookahead[k] <= !clear && front_open_next;
  end

  for (genvar k = 0; k < STAGES; k++) begin : stage_open
    (* keep *) always_ff @(posedge eng_clk) open_stages[k] <= !clear && front_open_next;
  end

  (* keep *) always_ff @(posedge eng_clk) open_window_hash <= !clear && front_open_next;
  (* keep *) always_ff @(posedge eng_clk) open_dict_hash <= !clear && front_open_next;

  assign step             = front_open && front_go;
  assign step_lookahead   = open_lookahead & {BYTE_GROUPS{front_go}};
  assign step_stages      = open_stages & {STAGES{front_go}};
  assign step_window_hash = open_window_hash && front_go;
  assign step_dict_hash   = open_dict_hash && front_go;

  // statistics
  logic at_end;
  logic input_starved;
  assign at_end        = ended && cursor == job_length[12:0];
  assign input_starved = front_live && !ended && input_empty;

  // each cycle counts towards one stall counter at most
  logic count_job;
  logic count_output;
  logic count_verify;
  logic count_input;

  always_comb begin
    count_job    = clearing || state == CLOSING || (running && at_end);
    count_output = !count_job && running && waiting_output;
    count_verify = 1'b0;
    count_input  = 1'b0;
    if (!count_job && running && !waiting_output && waiting_record) begin
      if (blocked_result || (position_empty && request_block))
        count_verify = 1'b1;
      else if (position_empty && input_starved)
        count_input = 1'b1;
      else if (position_empty)
        count_job = 1'b1;
    end
  end

  // The job and byte counters sit towards the statistics unit too, so their enables are
  // registered here and counted a cycle later. The step's byte enable had shared a gate with the
  // engine's own step logic, which the placer then put beside the counters.
  logic counted_closed;
  logic counted_byte;

  always_ff @(posedge eng_clk)
    if (reset_counters[0]) begin
      stat_jobs      <= '0;
      stat_bytes     <= '0;
      counted_closed <= 1'b0;
      counted_byte   <= 1'b0;
    end else begin
      if (counted_closed) stat_jobs <= stat_jobs + 1'b1;
      if (counted_byte) stat_bytes <= stat_bytes + 1'b1;
      counted_closed <= state == CLOSING && (closed_seen || job_closed) && settled;
      counted_byte   <= step && step_real;
    end

  // The stall counters sit towards the statistics unit, so each cycle's choice is registered
  // here first and counted a cycle later. A counter reset clears the registered choice too.
  logic counted_job;
  logic counted_output;
  logic counted_verify;
  logic counted_input;

  always_ff @(posedge eng_clk)
    if (reset_counters[1]) begin
      stat_stall_verify <= '0;
      stat_stall_input  <= '0;
      counted_verify    <= 1'b0;
      counted_input     <= 1'b0;
    end else begin
      if (counted_verify) stat_stall_verify <= stat_stall_verify + 1'b1;
      if (counted_input) stat_stall_input <= stat_stall_input + 1'b1;
      counted_verify <= count_verify;
      counted_input  <= count_input;
    end

  always_ff @(posedge eng_clk)
    if (reset_counters[2]) begin
      stat_stall_output <= '0;
      stat_stall_job    <= '0;
      counted_output    <= 1'b0;
      counted_job       <= 1'b0;
    end else begin
      if (counted_output) stat_stall_output <= stat_stall_output + 1'b1;
      if (counted_job) stat_stall_job <= stat_stall_job + 1'b1;
      counted_output <= count_output;
      counted_job    <= count_job;
    end

  logic unused;
  assign unused = &{1'b0, vr_pos, position_full, result_full, a_start[0], b_start[0]};

endmodule
