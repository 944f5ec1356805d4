module dispatcher
  import montero_pkg::*;
#(
  parameter  int PORTS = 4,
  parameter  int ENGINES = 8,
  parameter  int CYCLES_PER_US = 90,
  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1
) (
  input  logic                                   eng_clk,
  input  logic                                   eng_rst,

  // lane token streams
  input  logic      [PORTS-1:0][LANES-1:0]       tok_valid,
  input  tok_kind_t [PORTS-1:0][LANES-1:0]       tok_kind,
  input  logic      [PORTS-1:0][LANES-1:0][8:0]  tok_entry,
  input  logic      [PORTS-1:0][LANES-1:0]       tok_eof,
  input  logic      [PORTS-1:0][LANES-1:0][15:0] tok_from,
  input  logic      [PORTS-1:0][LANES-1:0][15:0] tok_to,
  output logic      [PORTS-1:0][LANES-1:0]       tok_ready,
  input  logic      [PORTS-1:0][LANES-1:0][3:0]  lane_generation,
  output logic      [PORTS-1:0]                  credit_enable,

  // transmit queues
  output logic [PORTS-1:0]                       txq_valid,
  input  logic [PORTS-1:0]                       txq_ready,
  output logic [PORTS-1:0][15:0]                 txq_data,
  output logic [PORTS-1:0]                       txq_two,
  output logic [PORTS-1:0]                       txq_last,
  input  logic [PORTS-1:0]                       txq_drained,

  // engines
  output logic [ENGINES-1:0]                     job_start,
  output logic [ENGINES-1:0]                     job_dict_off,
  input  logic [ENGINES-1:0]                     job_idle,
  output logic [ENGINES-1:0]                     in_valid,
  input  logic [ENGINES-1:0]                     in_ready,
  output logic [ENGINES-1:0]                     in_end,
  output logic [ENGINES-1:0][7:0]                in_data,
  output logic [ENGINES-1:0][7:0]                in_status,
  input  logic [ENGINES-1:0]                     out_valid,
  output logic [ENGINES-1:0]                     out_ready,
  input  logic [ENGINES-1:0][15:0]               out_data,
  input  logic [ENGINES-1:0]                     out_two,
  input  logic [ENGINES-1:0]                     out_first,
  input  logic [ENGINES-1:0]                     out_last,
  input  logic [ENGINES-1:0][10:0]               out_len,
  input  logic [ENGINES-1:0]                     out_job_last,

  // dictionary installer
  input  logic                                   load_running,
  input  logic                                   reload_draining,
  input  logic                                   dict_valid,
  output logic                                   old_jobs_idle,

  // configuration
  input  logic [31:0]                            job_timeout,
  input  logic [31:0]                            drain_timeout,

  // statistics
  output logic [PORTS-1:0][31:0]                 stat_binds,
  output logic [PORTS-1:0][31:0]                 stat_gap_reports,
  output logic [31:0]                            stat_gap_ends,
  output logic [31:0]                            stat_reset_ends,
  output logic [31:0]                            stat_timeout_ends,
  output logic [31:0]                            stat_clock_ends,
  output logic [31:0]                            stat_reload_ends
);

  localparam int LANE_COUNT = PORTS * LANES;
  localparam int LANE_BITS = LANE_COUNT > 1 ? $clog2(LANE_COUNT) : 1;

  // reset copies, one per block, so that eng_rst reaches 14 flip-flops and not every one of the
  // dispatcher. They all follow eng_rst by one cycle. tok_ready and out_ready also take eng_rst
  // into their next value, so that they are low from the first edge at which a copy is set.
  logic [LANE_COUNT-1:0] reader_rst;
  logic [PORTS-1:0]      framer_rst;
  logic                  table_rst;
  logic                  rst;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : reader_resets
    (* keep *) always_ff @(posedge eng_clk) reader_rst[l] <= eng_rst;
  end

  for (genvar p = 0; p < PORTS; p++) begin : framer_resets
    (* keep *) always_ff @(posedge eng_clk) framer_rst[p] <= eng_rst;
  end

  (* keep *) always_ff @(posedge eng_clk) table_rst <= eng_rst;
  (* keep *) always_ff @(posedge eng_clk) rst <= eng_rst;

  // timeout ticks, JOB_TIMEOUT div 16 + 1 microseconds apart
  logic [$clog2(CYCLES_PER_US)-1:0] prescaler;
  logic                             prescaler_end;
  logic                             microsecond;
  logic [27:0]                      tick_time;
  logic                             tick_due;
  logic                             timeout_tick;
  logic                             timeout_on;

  assign prescaler_end = prescaler == $bits(prescaler)'(CYCLES_PER_US - 1);
  assign tick_due      = tick_time >= job_timeout[31:4];

  // the tick is set a cycle ahead of its microsecond, because every reader registers its own copy.
  // tick_time holds between two microseconds, so the early compare gives the same ticks.
  always_ff @(posedge eng_clk) begin
    if (rst) begin
      prescaler    <= '0;
      microsecond  <= 1'b0;
      tick_time    <= '0;
      timeout_tick <= 1'b0;
      timeout_on   <= 1'b0;
    end else begin
      microsecond  <= prescaler_end;
      prescaler    <= prescaler_end ? '0 : prescaler + 1'b1;
      timeout_tick <= prescaler_end && tick_due;
      timeout_on   <= job_timeout != 0;
      if (microsecond) tick_time <= tick_due ? '0 : tick_time + 1'b1;
    end
  end

  // drain deadline, DRAIN_TIMEOUT microseconds after the start marker. The count is loaded while no
  // reload drains, so the value in force at the marker applies, and ends one tick past zero so that
  // no job is cut before the full time.
  logic [31:0] drain_left;
  logic        drain_limited;
  logic        drain_cut;

  always_ff @(posedge eng_clk) begin
    if (rst) begin
      drain_left    <= '0;
      drain_limited <= 1'b0;
      drain_cut     <= 1'b0;
    end else if (!reload_draining) begin
      drain_left    <= drain_timeout;
      drain_limited <= drain_timeout != 0;
      drain_cut     <= 1'b0;
    end else if (microsecond && drain_limited) begin
      drain_left <= drain_left - 1'b1;
      if (drain_left == 0) drain_cut <= 1'b1;
    end
  end

  // credit opens once the first load after a reset has ended, one copy per port
  logic credit_open;

  always_ff @(posedge eng_clk) begin
    if (rst)                credit_open <= 1'b0;
    else if (!load_running) credit_open <= 1'b1;
  end

  for (genvar p = 0; p < PORTS; p++) begin : credits
    logic credit;

    (* keep *) always_ff @(posedge eng_clk) begin
      if (framer_rst[p]) credit <= 1'b0;
      else               credit <= credit_open;
    end

    assign credit_enable[p] = credit;
  end

  // lane readers
  logic [LANE_COUNT-1:0]                  bind_request;
  logic [LANE_COUNT-1:0][31:0]            bind_tag;
  logic [LANE_COUNT-1:0]                  bind_dict_off;
  logic [LANE_COUNT-1:0]                  bind_grant;
  logic [LANE_COUNT-1:0]                  bind_lane;
  logic [LANE_BITS-1:0]                   bind_number;
  logic [ENGINES-1:0]                     bind_target;
  logic [ENGINE_BITS-1:0]                 bind_engine;
  logic [LANE_COUNT-1:0][ENGINE_BITS-1:0] reader_engine;
  logic [LANE_COUNT-1:0]                  item_valid;
  logic [LANE_COUNT-1:0]                  item_end;
  logic [LANE_COUNT-1:0][7:0]             item_byte;
  logic [LANE_COUNT-1:0]                  item_ready;
  logic [LANE_COUNT-1:0]                  gap_valid;
  logic [LANE_COUNT-1:0][15:0]            gap_from;
  logic [LANE_COUNT-1:0][4:0]             gap_back;
  logic [LANE_COUNT-1:0][15:0]            gap_to;
  logic [LANE_COUNT-1:0]                  gap_taken;
  logic [LANE_COUNT-1:0]                  event_waiting;
  logic [LANE_COUNT-1:0]                  lane_quiet;
  logic [LANE_COUNT-1:0]                  abort_valid;
  logic [LANE_COUNT-1:0][2:0]             abort_status;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : readers
    lane_reader #(.ENGINE_BITS(ENGINE_BITS)) reader (
      .clk            (eng_clk),
      .rst            (reader_rst[l]),
      .rst_ahead      (eng_rst),
      .tok_valid      (tok_valid[l / LANES][l % LANES]),
      .tok_kind       (tok_kind[l / LANES][l % LANES]),
      .tok_entry      (tok_entry[l / LANES][l % LANES]),
      .tok_eof        (tok_eof[l / LANES][l % LANES]),
      .tok_from       (tok_from[l / LANES][l % LANES]),
      .tok_to         (tok_to[l / LANES][l % LANES]),
      .tok_ready      (tok_ready[l / LANES][l % LANES]),
      .bind_request   (bind_request[l]),
      .bind_tag       (bind_tag[l]),
      .bind_dict_off  (bind_dict_off[l]),
      .bind_grant     (bind_grant[l]),
      .bind_engine    (bind_engine),
      .engine         (reader_engine[l]),
      .item_valid     (item_valid[l]),
      .item_end       (item_end[l]),
      .item_byte      (item_byte[l]),
      .item_ready     (item_ready[l]),
      .gap_valid      (gap_valid[l]),
      .gap_from       (gap_from[l]),
      .gap_back       (gap_back[l]),
      .gap_to         (gap_to[l]),
      .gap_taken      (gap_taken[l]),
      .event_waiting  (event_waiting[l]),
      .lane_quiet     (lane_quiet[l]),
      .timeout_tick   (timeout_tick),
      .timeout_enable (timeout_on),
      .dict_valid     (dict_valid),
      .drain_cut      (drain_cut),
      .abort_valid    (abort_valid[l]),
      .abort_status   (abort_status[l])
    );
  end

  // job table
  logic [PORTS-1:0]                       frame_request;
  logic [PORTS-1:0][ENGINE_BITS-1:0]      frame_engine;
  logic [PORTS-1:0]                       frame_grant;
  logic [PORTS-1:0]                       header_valid;
  logic [31:0]                            header_tag;
  logic [7:0]                             header_number;
  logic [10:0]                            header_length;
  logic                                   header_job_last;
  logic [ENGINES-1:0]                     output_held;
  logic [ENGINES-1:0][LANE_COUNT-1:0]     output_lane;
  logic [ENGINES-1:0][1:0]                entry_held;
  logic [ENGINES-1:0][1:0][LANE_COUNT-1:0] entry_lane;
  logic [ENGINES-1:0]                     input_end;
  logic [ENGINES-1:0]                     input_busy;

  assign input_end = in_valid & in_ready & in_end;

  job_table #(.PORTS(PORTS), .ENGINES(ENGINES)) jobs (
    .clk             (eng_clk),
    .rst             (table_rst),
    .job_idle        (job_idle),
    .input_end       (input_end),
    .bind_request    (bind_request),
    .bind_tag        (bind_tag),
    .bind_grant      (bind_grant),
    .bind_lane       (bind_lane),
    .bind_number     (bind_number),
    .bind_target     (bind_target),
    .bind_engine     (bind_engine),
    .frame_request   (frame_request),
    .frame_engine    (frame_engine),
    .frame_grant     (frame_grant),
    .out_len         (out_len),
    .out_job_last    (out_job_last),
    .header_valid    (header_valid),
    .header_tag      (header_tag),
    .header_number   (header_number),
    .header_length   (header_length),
    .header_job_last (header_job_last),
    .output_held     (output_held),
    .output_lane     (output_lane),
    .entry_held      (entry_held),
    .entry_lane      (entry_lane),
    .input_busy      (input_busy)
  );

  // job start, one cycle after the grant
  logic bind_dict_on;

  assign bind_dict_on = (bind_lane & bind_dict_off) == 0 && dict_valid;

  always_ff @(posedge eng_clk) begin
    if (rst) begin
      job_start    <= '0;
      job_dict_off <= '0;
    end else begin
      job_start <= bind_target;
      for (int e = 0; e < ENGINES; e++)
        if (bind_target[e]) job_dict_off[e] <= !bind_dict_on;
    end
  end

  // no engine reads a job bound with the dictionary on. The grant cycle is covered by the bind
  // itself, the cycles after it by the input owner and job_dict_off.
  always_ff @(posedge eng_clk) begin
    if (rst) old_jobs_idle <= 1'b0;
    else     old_jobs_idle <= (input_busy & ~job_dict_off) == '0 && !(bind_target != '0 && bind_dict_on);
  end

  // engine inputs from the queue of the bound lane's reader, selected by the registered bind lane,
  // into a register per engine. The source is released as the end token enters that register,
  // because the lane can be bound again once its queue is empty.
  logic [(1 << LANE_BITS)-1:0][9:0]     lane_items;
  logic [ENGINES-1:0]                   source_valid;
  logic [ENGINES-1:0][LANE_BITS-1:0]    source_lane;
  logic [ENGINES-1:0]                   source_item_valid;
  logic [ENGINES-1:0]                   source_item_end;
  logic [ENGINES-1:0][7:0]              source_item_byte;
  logic [ENGINES-1:0]                   input_free;
  logic [ENGINES-1:0]                   input_load;

  always_comb begin
    lane_items = '0;
    for (int l = 0; l < LANE_COUNT; l++) lane_items[l] = {item_valid[l], item_end[l], item_byte[l]};
  end

  for (genvar e = 0; e < ENGINES; e++) begin : inputs
    ctl_mux #(.WIDTH(10), .SELECT_BITS(LANE_BITS)) item_mux (
      .in     (lane_items),
      .select (source_lane[e]),
      .out    ({source_item_valid[e], source_item_end[e], source_item_byte[e]})
    );

    assign input_free[e] = !in_valid[e] || in_ready[e];
    assign input_load[e] = input_free[e] && source_valid[e] && source_item_valid[e];

    always_ff @(posedge eng_clk) begin
      if (rst) begin
        source_valid[e] <= 1'b0;
        source_lane[e]  <= '0;
        in_valid[e]     <= 1'b0;
      end else begin
        if (bind_target[e]) begin
          source_valid[e] <= 1'b1;
          source_lane[e]  <= bind_number;
        end else if (input_load[e] && source_item_end[e]) begin
          source_valid[e] <= 1'b0;
        end
        if (input_free[e]) in_valid[e] <= input_load[e];
      end
    end

    always_ff @(posedge eng_clk) begin
      if (input_free[e]) begin
        in_end[e]  <= source_item_end[e];
        in_data[e] <= source_item_byte[e];
      end
    end

    assign in_status[e] = {1'b0, in_data[e][6:0]};
  end

  logic [(1 << ENGINE_BITS)-1:0] engine_free;

  always_comb begin
    engine_free = '0;
    for (int e = 0; e < ENGINES; e++) engine_free[e] = input_free[e];
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : input_ready
    ctl_mux #(.WIDTH(1), .SELECT_BITS(ENGINE_BITS)) ready_mux (
      .in     (engine_free),
      .select (reader_engine[l]),
      .out    (item_ready[l])
    );
  end

  // output framers
  logic [PORTS-1:0][ENGINES-1:0] frame_ready;
  logic [PORTS-1:0][ENGINES-1:0] framer_ready_next;
  logic [PORTS-1:0]              framer_hold;
  logic [PORTS-1:0]              framer_idle;
  logic [PORTS-1:0][ENGINES-1:0] framer_claim;
  logic [ENGINES-1:0]            claimed;
  logic [PORTS-1:0]              gap_start;

  // an engine whose frame a framer is copying is offered to no other framer, because the output
  // entry moves on to the engine's next job as soon as the last frame has read it
  always_comb begin
    claimed = '0;
    for (int p = 0; p < PORTS; p++) claimed |= framer_claim[p];
  end

  for (genvar p = 0; p < PORTS; p++) begin : framers
    for (genvar e = 0; e < ENGINES; e++) begin : owned
      assign frame_ready[p][e] = out_valid[e] && out_first[e] && output_held[e] && !claimed[e]
                                 && output_lane[e][p * LANES +: LANES] != '0;
    end

    output_framer #(.ENGINES(ENGINES), .ENGINE_BITS(ENGINE_BITS)) framer (
      .clk             (eng_clk),
      .rst             (framer_rst[p]),
      .frame_ready     (frame_ready[p]),
      .out_valid       (out_valid),
      .out_data        (out_data),
      .out_two         (out_two),
      .out_last        (out_last),
      .out_ready_next  (framer_ready_next[p]),
      .frame_request   (frame_request[p]),
      .frame_engine    (frame_engine[p]),
      .frame_grant     (frame_grant[p]),
      .header_valid    (header_valid[p]),
      .header_tag      (header_tag),
      .header_number   (header_number),
      .header_length   (header_length),
      .header_job_last (header_job_last),
      .gap_valid       (gap_valid[p * LANES +: LANES]),
      .gap_from        (gap_from[p * LANES +: LANES]),
      .gap_back        (gap_back[p * LANES +: LANES]),
      .gap_to          (gap_to[p * LANES +: LANES]),
      .gap_generation  (lane_generation[p]),
      .gap_taken       (gap_taken[p * LANES +: LANES]),
      .hold            (framer_hold[p]),
      .idle            (framer_idle[p]),
      .claim           (framer_claim[p]),
      .txq_valid       (txq_valid[p]),
      .txq_ready       (txq_ready[p]),
      .txq_data        (txq_data[p]),
      .txq_two         (txq_two[p]),
      .txq_last        (txq_last[p])
    );

    assign gap_start[p] = gap_taken[p * LANES +: LANES] != 0;
  end

  // registered after the OR over the framers, so that out_ready leaves a flop
  logic [ENGINES-1:0] ready_next;

  always_comb begin
    ready_next = '0;
    for (int p = 0; p < PORTS; p++) ready_next |= framer_ready_next[p];
  end

  always_ff @(posedge eng_clk) begin
    if (rst || eng_rst) out_ready <= '0;
    else                out_ready <= ready_next;
  end

  // a reset or cut token is taken only when no entry of any engine holds a job of the lane and the
  // transmit queue has started every frame, because the port reports the new generation as soon as
  // it has the token, and the transmit MAC stamps that report into every frame it starts.
  logic [LANE_COUNT-1:0] lane_engaged;
  logic [LANE_COUNT-1:0] hold_request;

  // registered, which costs nothing here: a lane's bind comes at least three cycles before its
  // reader can wait for a token, and a late release only delays the token by a cycle
  always_ff @(posedge eng_clk) begin
    if (rst) begin
      lane_engaged <= '0;
    end else begin
      lane_engaged <= '0;
      for (int l = 0; l < LANE_COUNT; l++)
        for (int e = 0; e < ENGINES; e++)
          for (int s = 0; s < 2; s++)
            if (entry_held[e][s] && entry_lane[e][s][l]) lane_engaged[l] <= 1'b1;
    end
  end

  assign hold_request = event_waiting & ~lane_engaged;

  for (genvar p = 0; p < PORTS; p++) begin : drains
    assign framer_hold[p] = hold_request[p * LANES +: LANES] != 0;
  end

  // the reader registers this into tok_ready, so the token is taken in the next cycle
  for (genvar l = 0; l < LANE_COUNT; l++) begin : quiet
    assign lane_quiet[l] = hold_request[l] && framer_idle[l / LANES] && txq_drained[l / LANES];
  end

  // statistics
  logic [4:0][3:0] aborts;

  always_comb begin
    aborts = '0;
    for (int l = 0; l < LANE_COUNT; l++)
      for (int cause = 0; cause < 5; cause++)
        if (abort_valid[l] && abort_status[l] == 3'(cause + 1)) aborts[cause] += 1'b1;
  end

  always_ff @(posedge eng_clk) begin
    if (rst) begin
      stat_binds        <= '0;
      stat_gap_reports  <= '0;
      stat_gap_ends     <= '0;
      stat_reset_ends   <= '0;
      stat_timeout_ends <= '0;
      stat_clock_ends   <= '0;
      stat_reload_ends  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (bind_grant[p * LANES +: LANES] != 0) stat_binds[p] <= stat_binds[p] + 1'b1;
        if (gap_start[p]) stat_gap_reports[p] <= stat_gap_reports[p] + 1'b1;
      end
      stat_gap_ends     <= stat_gap_ends + 32'(aborts[0]);
      stat_reset_ends   <= stat_reset_ends + 32'(aborts[1]);
      stat_timeout_ends <= stat_timeout_ends + 32'(aborts[2]);
      stat_clock_ends   <= stat_clock_ends + 32'(aborts[3]);
      stat_reload_ends  <= stat_reload_ends + 32'(aborts[4]);
    end
  end

endmodule
