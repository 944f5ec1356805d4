module engine_bench
  import montero_pkg::*;
#(
  parameter int ENGINES    = 2,
  parameter int LAZY_DEPTH = 2
) (
  input  logic                                   eng_clk,
  input  logic                                   eng_rst,

  input  logic      [PORTS-1:0][LANES-1:0]       tok_valid,
  input  tok_kind_t [PORTS-1:0][LANES-1:0]       tok_kind,
  input  logic      [PORTS-1:0][LANES-1:0][8:0]  tok_entry,
  input  logic      [PORTS-1:0][LANES-1:0]       tok_eof,
  input  logic      [PORTS-1:0][LANES-1:0][15:0] tok_from,
  input  logic      [PORTS-1:0][LANES-1:0][15:0] tok_to,
  output logic      [PORTS-1:0][LANES-1:0]       tok_ready,
  input  logic      [PORTS-1:0][LANES-1:0][3:0]  lane_generation,
  output logic      [PORTS-1:0]                  credit_enable,

  output logic [PORTS-1:0]                       txq_valid,
  input  logic [PORTS-1:0]                       txq_ready,
  output logic [PORTS-1:0][15:0]                 txq_data,
  output logic [PORTS-1:0]                       txq_two,
  output logic [PORTS-1:0]                       txq_last,
  input  logic [PORTS-1:0]                       txq_drained,

  input  logic                                   load_running,
  output logic                                   engines_idle,
  input  logic [31:0]                            job_timeout,
  output logic [ENGINES-1:0][31:0]               engine_jobs,
  output logic [3:0]                             lazy_depth
);

  logic [ENGINES-1:0]       job_start, job_dict_off, job_idle;
  logic [ENGINES-1:0]       in_valid, in_ready, in_end;
  logic [ENGINES-1:0][7:0]  in_data, in_status;
  logic [ENGINES-1:0]       out_valid, out_ready, out_two, out_first, out_last, out_job_last;
  logic [ENGINES-1:0][15:0] out_data;
  logic [ENGINES-1:0][10:0] out_len;

  dispatcher #(.PORTS(PORTS), .ENGINES(ENGINES)) dispatch (
    .eng_clk, .eng_rst,
    .tok_valid, .tok_kind, .tok_entry, .tok_eof, .tok_from, .tok_to, .tok_ready, .lane_generation,
    .credit_enable,
    .txq_valid, .txq_ready, .txq_data, .txq_two, .txq_last, .txq_drained,
    .job_start, .job_dict_off, .job_idle,
    .in_valid, .in_ready, .in_end, .in_data, .in_status,
    .out_valid, .out_ready, .out_data, .out_two, .out_first, .out_last, .out_len, .out_job_last,
    .load_running, .reload_draining(1'b0), .dict_valid(1'b0), .old_jobs_idle(),
    .job_timeout, .drain_timeout(32'd0),
    .stat_binds(), .stat_gap_reports(), .stat_gap_ends(), .stat_reset_ends(), .stat_timeout_ends(),
    .stat_clock_ends(), .stat_reload_ends()
  );

  assign engines_idle = &job_idle;

  // every job runs with the dictionary off, so the dictionary ports stay idle
  for (genvar e = 0; e < ENGINES; e++) begin : engines
    match_engine #(.LAZY_DEPTH(LAZY_DEPTH)) engine (
      .eng_clk, .eng_rst,
      .job_start         (job_start[e]),
      .job_dict_off      (job_dict_off[e]),
      .job_idle          (job_idle[e]),
      .in_valid          (in_valid[e]),
      .in_ready          (in_ready[e]),
      .in_end            (in_end[e]),
      .in_data           (in_data[e]),
      .in_status         (in_status[e]),
      .out_valid         (out_valid[e]),
      .out_ready         (out_ready[e]),
      .out_data          (out_data[e]),
      .out_two           (out_two[e]),
      .out_first         (out_first[e]),
      .out_last          (out_last[e]),
      .out_len           (out_len[e]),
      .out_job_last      (out_job_last[e]),
      .idx_rd            (),
      .idx_addr          (),
      .idx_entry         (18'd0),
      .vq_valid          (),
      .vq_ready          (1'b1),
      .vq_pos            (),
      .vq_len            (),
      .vq_num            (),
      .vq_bytes          (),
      .vq_before         (),
      .vq_after          (),
      .vr_valid          (1'b0),
      .vr_pos            (16'd0),
      .vr_pass           (1'b0),
      .vr_prefix         (3'd0),
      .vr_cover          (6'd0),
      .vr_xform          (4'd0),
      .vr_len            (5'd0),
      .vr_num            (11'd0),
      .stat_jobs         (engine_jobs[e]),
      .stat_bytes        (),
      .stat_stall_verify (),
      .stat_stall_input  (),
      .stat_stall_output (),
      .stat_stall_job    ()
    );
  end

  // the depth the engines were built with, which the model must run at too
  assign lazy_depth = 4'(engines[0].engine.LAZY_DEPTH);

endmodule
