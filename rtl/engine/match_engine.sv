module match_engine
  import montero_pkg::*;
  import engine_pkg::*;
#(
  parameter int LAZY_DEPTH = 1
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
  logic [1:0]  unread_jobs;

  // Local reset registers keep eng_rst off the long routes into the engine. The job clear is
  // registered as well, so job_start reaches only the control registers.
  (* keep *) logic reset_control;
  (* keep *) logic reset_framer;
  (* keep *) logic reset_counters;
  (* keep *) logic clear_front;
  (* keep *) logic clear_back;

  always_ff @(posedge eng_clk) begin
    reset_control  <= eng_rst;
    reset_framer   <= eng_rst;
    reset_counters <= eng_rst;
    clear_front    <= eng_rst || job_init;
    clear_back     <= eng_rst || job_init;
    starting       <= !eng_rst && job_init;
  end

  assign job_init = state == IDLE && job_start && !reset_control && unread_jobs != 2'd2;
  assign clear    = clear_front;
  assign running  = state == RUNNING && !clear;

  // two jobs at most, the older one only draining its frames
  assign job_idle = state == IDLE && unread_jobs != 2'd2;

  always_ff @(posedge eng_clk)
    if (reset_framer) unread_jobs <= '0;
    else unread_jobs <= unread_jobs + 2'(job_closed) - 2'(job_taken);

  always_ff @(posedge eng_clk)
    if (reset_control) begin
      state       <= CLEARING;
      epoch       <= '0;
      dict_off    <= 1'b0;
      closed_seen <= 1'b0;
    end else begin
      if (job_closed) closed_seen <= 1'b1;
      case (state)
        CLEARING:
          if (steps[8:0] == 9'd511) begin
            state <= IDLE;
            epoch <= '0;
          end
        IDLE:
          if (job_start) begin
            state       <= RUNNING;
            epoch       <= epoch + 1'b1;
            dict_off    <= job_dict_off;
            closed_seen <= 1'b0;
          end
        RUNNING:
          if (finished && !clear) state <= CLOSING;
        default:
          if ((closed_seen || job_closed) && settled) state <= epoch == 5'd31 ? CLEARING : IDLE;
      endcase
    end

  // input queue, two entries keep in_ready a register and the input at one byte a cycle
  logic       input_open;
  logic       input_push;
  logic       input_pop;
  logic [8:0] input_head;
  logic [8:0] input_next;
  logic [1:0] input_held;
  logic       input_empty;
  logic       input_full;

  assign input_empty = !input_held[0];
  assign input_full  = input_held[1];
  assign in_ready    = input_open && !input_full;
  assign input_push  = in_valid && in_ready;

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

  logic        step;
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
      lookahead  <= '0;
    end else begin
      if (clear_start) steps <= '0;
      else if (step || state == CLEARING) steps <= steps + 1'b1;
      if (step) begin
        lookahead <= {lookahead[SPAN-2:0], step_byte};
        if (steps == 16'(ENTRY_STEP)) primed <= 1'b1;
        if (step_real && steps == 16'hFFFF) job_wraps <= job_wraps + 1'b1;
        if (step_end) begin
          ended      <= 1'b1;
          job_length <= steps;
          end_status <= input_head[6:0];
        end
      end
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
    logic [4:0]  word_length;
    logic [10:0] word_number;
  } late_t;

  typedef struct packed {
    logic [7:0]  value;
    logic        beyond;
    logic        candidate;
    logic [12:0] distance_code;
    logic        request;
    logic [3:0]  room;
    logic [1:0]  skew;
    logic [1:0]  free_lane;
    logic [31:0] low_bytes;
    logic [31:0] high_bytes;
  } check_t;

  early_t s1, s2, s3, s4;
  late_t  s5;
  check_t s6, s7;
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
                          (!ended_next || drain_next <= 8'(ENTRY_STEP + LAST_EXTRA));

  always_comb begin
    entering.valid    = enter_valid;
    entering.hashed   = enter_valid && (!ended_next || drain_next <= 8'(ENTRY_STEP - 4));
    entering.beyond   = ended_next && drain_next >= 8'(ENTRY_STEP);
    entering.distant  = distant;
    entering.lookback = past_four ? 3'd4 : {1'b0, enter_position[1:0]};
    entering.position = enter_position;
    for (int m = 0; m < 8; m++) entering.current[8 * m +: 8] = lookahead[ENTRY_STEP - 1 - m];
  end

  // the dictionary hash folds the first byte to lower case
  logic [7:0] entering_folded;
  logic [7:0] s1_folded;
  assign entering_folded = entering.current[7:0] >= 8'h41 && entering.current[7:0] <= 8'h5A ?
                           entering.current[7:0] | 8'h20 : entering.current[7:0];

  logic [10:0] window_hash;
  logic [13:0] dict_hash;

  engine_hash #(.MULTIPLIER(WINDOW_HASH_MUL), .BITS(11)) window_hasher (
    .eng_clk, .enable(step), .word(s1.current[31:0]), .hash(window_hash)
  );

  engine_hash #(.MULTIPLIER(DICT_HASH_MUL), .BITS(14)) dict_hasher (
    .eng_clk, .enable(step), .word({s1.current[31:8], s1_folded}), .hash(dict_hash)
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
  logic [1:0]  s4_check;
  logic        s4_fresh;
  logic [17:0] index_held;
  logic [17:0] index_now;
  logic        request;

  assign index_now = s4_fresh ? idx_entry : index_held;
  assign request   = s4.hashed && !dict_off && index_now[15:11] != '0 && index_now[17:16] == s4_check;

  always_ff @(posedge eng_clk)
    if (clear) begin
      s1             <= '0;
      s2             <= '0;
      s3             <= '0;
      s4             <= '0;
      s5             <= '0;
      s4_fresh       <= 1'b0;
      distant        <= 1'b0;
      past_four      <= 1'b0;
    end else begin
      s4_fresh <= step;
      if (s4_fresh) index_held <= idx_entry;
      if (step) begin
        s1 <= entering;
        s1_folded <= entering_folded;
        s2 <= s1;
        s3 <= s2;
        s4 <= s3;
        s4_bank  <= window_hash[0];
        s4_check <= dict_hash[1:0];
        s5 <= '{valid: s4.valid, hashed: s4.hashed, beyond: s4.beyond, distant: s4.distant,
                lookback: s4.lookback, position: s4.position, current: s4.current,
                head: s4_bank ? head_read[1] : head_read[0], request: request,
                word_length: index_now[15:11], word_number: index_now[10:0]};
        if (enter_valid && enter_position[12:0] == 13'(MAX_DISTANCE - 1)) distant <= 1'b1;
        if (enter_valid && enter_position[1:0] == 2'd3) past_four <= 1'b1;
      end
    end

  assign idx_rd   = running && s3.hashed && !dict_off;
  assign idx_addr = dict_hash[13:2];

  // candidate and dictionary request
  logic [12:0] distance_code;
  logic        candidate;
  logic [7:0]  remaining;
  logic [3:0]  room;

  // distance_code is the distance less one, so 1 <= d <= min(p, 8096) becomes code < min(p, 8096)
  assign distance_code = s5.position[12:0] + ~s5.head[12:0];
  assign candidate     = s5.hashed && s5.head[17:13] == epoch && distance_code != '1 &&
                         (s5.distant ? distance_code < 13'(MAX_DISTANCE) : distance_code < s5.position[12:0]);
  assign remaining = job_length[7:0] - s5.position[7:0];
  assign room      = ended && remaining < 8'd9 ? remaining[3:0] : 4'd9;

  // verify requests
  logic       s5_sent;
  logic [5:0] inflight;
  logic [6:0] outstanding;
  logic       inflight_ok;
  logic       request_block;
  logic       result_take;

  assign inflight_ok   = !inflight[5];
  assign vq_valid      = s5.valid && s5.request && !s5_sent && inflight_ok;
  assign request_block = s5.valid && s5.request && !s5_sent && !(vq_ready && inflight_ok);
  assign vq_pos        = s5.position;
  assign vq_len        = s5.word_length;
  assign vq_num        = s5.word_number;
  assign vq_before     = s5.lookback;
  assign vq_after      = ended && remaining < 8'd28 ? remaining[5:0] : 6'd28;

  always_comb
    for (int m = 0; m < 32; m++) vq_bytes[8 * m +: 8] = lookahead[SPAN - 1 - m];

  always_ff @(posedge eng_clk)
    if (clear) begin
      s5_sent     <= 1'b0;
      inflight    <= '0;
      outstanding <= '0;
    end else begin
      if (step) s5_sent <= 1'b0;
      else if (vq_valid && vq_ready) s5_sent <= 1'b1;
      inflight    <= inflight + 6'(vq_valid && vq_ready) - 6'(result_take);
      outstanding <= outstanding + 7'(vq_valid && vq_ready) - 7'(vr_valid);
    end

  // a job closes only when no request is offered and every result is back
  assign settled = outstanding == '0 && !(s5.valid && s5.request && !s5_sent);

  // window, four byte lanes with their read data registered
  logic        window_own;
  logic [12:0] current_start;
  logic [12:0] candidate_start;
  logic [7:0]  lane_a_read [4];
  logic [7:0]  lane_b_read [4];
  logic [7:0]  lane_a_data [4];
  logic [7:0]  lane_b_data [4];

  // Bytes 0 to 3 of the candidate are read on port b. Input bytes wait in one buffer per lane and are written when port a of the lane is free. A step
  // reads bytes 4 to 7 of the candidate less one lane, normally the lane of byte 7. When the lane of
  // the incoming byte still holds one, the front waits a cycle while it has positions queued to
  // spare, and otherwise leaves that lane free and does not check its byte. The free lane writes
  // whether or not the front steps; every lane writes in a cycle that cannot step for a registered
  // reason, and a starved extension asks for such a cycle.
  logic [3:0]       held_valid;
  logic [3:0][7:0]  held_data;
  logic [3:0][10:0] held_address;
  logic             urgent;
  logic [1:0]       free_lane;
  logic [3:0]       free_lanes;
  logic             buffer_ok;
  logic             starved;
  logic             slack;
  logic             flushing;
  logic             idle_front;

  assign free_lane  = urgent ? steps[1:0] : {s5.head[1] ^ ~s5.head[0], ~s5.head[0]};
  assign free_lanes = window_own ? 4'h0 : idle_front ? 4'hF : 4'(1) << free_lane;
  assign buffer_ok  = !(urgent && slack) && !flushing;

  always_ff @(posedge eng_clk)
    flushing <= !clear && !flushing && starved && held_valid != '0;

  // urgent is registered from the next buffer state and the next lane
  logic [3:0] held_next;
  logic [1:0] lane_next;
  always_comb begin
    for (int m = 0; m < 4; m++)
      held_next[m] = step && step_real && steps[1:0] == 2'(m) ? 1'b1 : held_valid[m] && !free_lanes[m];
    lane_next = step ? {steps[1] ^ steps[0], ~steps[0]} : steps[1:0];
  end

  always_ff @(posedge eng_clk)
    if (clear) begin
      held_valid <= '0;
      urgent     <= 1'b0;
    end else begin
      held_valid <= held_next;
      urgent     <= held_next[lane_next];
      for (int m = 0; m < 4; m++)
        if (step && step_real && steps[1:0] == 2'(m)) begin
          held_data[m]    <= step_byte;
          held_address[m] <= steps[12:2];
        end
    end

  // lanes below the start's lane read the next word
  logic [12:0] a_start;
  logic [12:0] b_start;
  logic [10:0] a_next;
  logic [10:0] b_next;
  logic [3:0]  a_below;
  logic [3:0]  b_below;
  assign a_start = window_own ? current_start : s5.head[12:0] + 13'd4;
  assign b_start = window_own ? candidate_start : s5.head[12:0];
  assign a_next  = a_start[12:2] + 11'd1;
  assign b_next  = b_start[12:2] + 11'd1;
  assign a_below = 4'b0111 >> (2'd3 - a_start[1:0]);
  assign b_below = 4'b0111 >> (2'd3 - b_start[1:0]);

  for (genvar m = 0; m < 4; m++) begin : lane
    logic write;
    assign write = held_valid[m] && free_lanes[m];
    engine_window_lane ram (
      .eng_clk,
      .a_enable (1'b1),
      .a_write  (write),
      .a_address(!window_own && held_valid[m] && (idle_front || free_lane == 2'(m)) ? held_address[m] :
                 a_below[m] ? a_next : a_start[12:2]),
      .a_data   (held_data[m]),
      .a_read   (lane_a_read[m]),
      .b_enable (1'b1),
      .b_address(b_below[m] ? b_next : b_start[12:2]),
      .b_read   (lane_b_read[m])
    );
  end

  always_ff @(posedge eng_clk) begin
    lane_a_data <= lane_a_read;
    lane_b_data <= lane_b_read;
  end

  // first eight bytes against the candidate, two cycles after the read
  always_ff @(posedge eng_clk)
    if (clear) begin
      s6_fire <= 1'b0;
      s7_fire <= 1'b0;
    end else begin
      s6_fire <= step && s5.valid;
      s7_fire <= s6_fire;
      if (s6_fire) s7 <= s6;
      if (step) begin
        s6.value         <= s5.current[7:0];
        s6.beyond        <= s5.beyond;
        s6.candidate     <= candidate;
        s6.distance_code <= distance_code;
        s6.request       <= s5.request;
        s6.room          <= room;
        s6.skew          <= s5.head[1:0];
        s6.free_lane     <= free_lane;
        s6.low_bytes     <= rotate_bytes(s5.current[31:0], {s5.head[1] ^ s5.head[0], s5.head[0]});
        s6.high_bytes    <= rotate_bytes(s5.current[63:32], {s5.head[1] ^ s5.head[0], s5.head[0]});
      end
    end

  logic [3:0] low_equal;
  logic [3:0] high_equal;
  logic [7:0] equal;
  logic [7:0] known;
  logic [3:0] verified;
  logic       exact;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      low_equal[m]  = lane_b_data[m] == s7.low_bytes[8 * m +: 8];
      high_equal[m] = lane_a_data[m] == s7.high_bytes[8 * m +: 8];
    end
    equal[3:0] = rotate_bits(low_equal, s7.skew);
    equal[7:4] = rotate_bits(high_equal, s7.skew);
    known[3:0] = 4'hF;
    known[7:4] = ~rotate_bits(4'(1) << s7.free_lane, s7.skew);
    verified = 4'd8;
    exact    = s7.room <= 4'd8;
    for (int m = 7; m >= 0; m--)
      if (4'(m) >= s7.room || !equal[m] || !known[m]) begin
        verified = 4'(m);
        exact    = 4'(m) >= s7.room || (known[m] && !equal[m]);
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
      position_new <= '{value: s7.value, beyond: s7.beyond, match: s7.candidate && verified >= 4'd4,
                        known: exact, length: verified, distance_code: s7.distance_code, request: s7.request};
  end

  engine_fifo #(.WIDTH($bits(position_t)), .DEPTH(32), .REGISTERED_HEAD(1'b1)) position_queue (
    .eng_clk, .clear(clear_back), .push(s8_fire), .push_data(position_new), .pop(position_take),
    .head(position_head), .empty(position_empty), .full(position_full), .count(queued_positions)
  );

  result_t    result_new;
  result_t    result_head;
  logic       result_empty;
  logic       result_full;
  logic [5:0] result_count;

  assign result_new = '{pass: vr_pass, prefix: vr_prefix, covered: vr_cover, xform: vr_xform,
                        word_length: vr_len, word_number: vr_num};

  engine_fifo #(.WIDTH($bits(result_t)), .DEPTH(32), .REGISTERED_HEAD(1'b1)) result_queue (
    .eng_clk, .clear(clear_back), .push(vr_valid), .push_data(result_new), .pop(result_take),
    .head(result_head), .empty(result_empty), .full(result_full), .count(result_count)
  );

  logic    record_valid;
  record_t record;
  logic    record_take;
  logic    blocked_result;

  engine_resolver #(.SPARE(LAZY_DEPTH > 1)) resolver (
    .eng_clk, .clear(clear_back),
    .position_valid(!position_empty), .position(position_head), .position_take,
    .result_valid(!result_empty), .result(result_head), .result_take,
    .record_valid, .record, .record_take,
    .blocked_result
  );

  // decision
  logic        token_push;
  token_t      token_new;
  token_t      token_head;
  logic        token_take;
  logic        token_empty;
  logic        token_full;
  logic [3:0]  token_count;
  logic [12:0] cursor;
  logic [7:0]  bytes_in;
  logic        waiting_record;
  logic        waiting_output;

  // Bytes below the oldest one still in a lane buffer are in the window. A lane holds only a byte of
  // the last four, so the byte k back from the step count is buffered when its lane is. The count
  // never falls, so registering it only makes it late.
  logic       flushed;
  logic [2:0] oldest;
  logic [3:0] back;

  // back[k - 1] is the lane of the byte k before the step count
  always_comb
    case (steps[1:0])
      2'd0:    back = {held_valid[0], held_valid[1], held_valid[2], held_valid[3]};
      2'd1:    back = {held_valid[1], held_valid[2], held_valid[3], held_valid[0]};
      2'd2:    back = {held_valid[2], held_valid[3], held_valid[0], held_valid[1]};
      default: back = {held_valid[3], held_valid[0], held_valid[1], held_valid[2]};
    endcase

  always_comb begin
    oldest = 3'd0;
    for (int k = 1; k <= 4; k++) if (back[k - 1]) oldest = 3'(k);
  end

  always_ff @(posedge eng_clk) begin
    flushed  <= !clear && ended && held_valid == '0;
    bytes_in <= (ended ? job_length[7:0] : steps[7:0]) - 8'(oldest);
  end

  engine_decision #(.LAZY_DEPTH(LAZY_DEPTH)) decision (
    .eng_clk, .clear(clear_back),
    .flushed, .bytes_in,
    .record_valid, .record, .record_take,
    .window_own, .current_start, .candidate_start,
    .current_lane(lane_a_data), .candidate_read(lane_b_read),
    .token_push, .token(token_new), .token_full,
    .cursor, .starved, .finished, .waiting_record, .waiting_output
  );

  engine_fifo #(.WIDTH($bits(token_t)), .DEPTH(8), .REGISTERED_HEAD(1'b1)) token_queue (
    .eng_clk, .clear(reset_framer), .push(token_push), .push_data(token_new), .pop(token_take),
    .head(token_head), .empty(token_empty), .full(token_full), .count(token_count)
  );

  engine_framer framer (
    .eng_clk, .reset(reset_framer),
    .token_valid(!token_empty), .token(token_head), .token_take,
    .end_status({dict_off, end_status}), .end_count({job_wraps, job_length}),
    .job_closed,
    .out_valid, .out_ready, .out_data, .out_two, .out_first, .out_last, .out_len, .out_job_last,
    .job_taken
  );

  // front step
  logic [7:0]  lead;
  logic        front_live;
  logic        lead_ok;
  logic        room_ok;
  logic        byte_ready;

  assign lead        = steps[7:0] - cursor[7:0];
  assign byte_ready  = ended || !input_empty;
  assign idle_front  = !(front_live && byte_ready && lead_ok && room_ok && buffer_ok);
  assign step        = !idle_front && !window_own && !request_block;

  // registered a cycle early with a step of margin; the cursor can run a copy ahead of the
  // records still queued, so the queue needs its own limit. At 27 the queue peaks at 31 and the
  // front still reaches 64 bytes past the slots, which a window extension needs.
  always_ff @(posedge eng_clk)
    if (clear) begin
      front_live <= 1'b0;
      lead_ok    <= 1'b0;
      room_ok    <= 1'b0;
      slack      <= 1'b0;
    end else begin
      front_live <= running && !(ended && !drain_steps[7] && drain_steps >= 8'(DRAIN_STEPS));
      lead_ok    <= lead < 8'(LEAD_STEPS);
      room_ok    <= queued_positions <= 6'd27;
      slack      <= queued_positions >= 6'd12;
    end

  // statistics
  logic at_end;
  logic input_starved;
  assign at_end        = ended && cursor == job_length[12:0];
  assign input_starved = front_live && !ended && input_empty;

  always_ff @(posedge eng_clk)
    if (reset_counters) begin
      stat_jobs         <= '0;
      stat_bytes        <= '0;
      stat_stall_verify <= '0;
      stat_stall_input  <= '0;
      stat_stall_output <= '0;
      stat_stall_job    <= '0;
    end else begin
      if (state == CLOSING && (closed_seen || job_closed) && settled) stat_jobs <= stat_jobs + 1'b1;
      if (step && step_real) stat_bytes <= stat_bytes + 1'b1;
      if (clearing || state == CLOSING || (running && at_end)) stat_stall_job <= stat_stall_job + 1'b1;
      else if (running && waiting_output) stat_stall_output <= stat_stall_output + 1'b1;
      else if (running && waiting_record) begin
        if (blocked_result || (position_empty && request_block))
          stat_stall_verify <= stat_stall_verify + 1'b1;
        else if (position_empty && input_starved)
          stat_stall_input <= stat_stall_input + 1'b1;
        else if (position_empty)
          stat_stall_job <= stat_stall_job + 1'b1;
      end
    end

  logic unused;
  assign unused = &{1'b0, vr_pos, position_full, result_full, result_count, token_count};

endmodule
