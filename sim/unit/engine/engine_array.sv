module engine_array
  import montero_pkg::*;
#(
  parameter int ENGINES    = 8,
  parameter int LAZY_DEPTH = 2
) (
  input  logic                      eng_clk,
  input  logic                      eng_rst,

  input  logic [ENGINES-1:0]        job_start,
  input  logic [ENGINES-1:0]        job_dict_off,
  output logic [ENGINES-1:0]        job_idle,
  input  logic [ENGINES-1:0]        in_valid,
  output logic [ENGINES-1:0]        in_ready,
  input  logic [ENGINES-1:0]        in_end,
  input  logic [ENGINES-1:0][7:0]   in_data,
  input  logic [ENGINES-1:0][7:0]   in_status,
  output logic [ENGINES-1:0]        out_valid,
  input  logic [ENGINES-1:0]        out_ready,
  output logic [ENGINES-1:0][15:0]  out_data,
  output logic [ENGINES-1:0]        out_two,
  output logic [ENGINES-1:0]        out_first,
  output logic [ENGINES-1:0]        out_last,
  output logic [ENGINES-1:0][10:0]  out_len,
  output logic [ENGINES-1:0]        out_job_last,

  output logic [ENGINES-1:0][31:0]  stat_stall_verify,
  output logic [ENGINES-1:0][31:0]  stat_stall_input,
  output logic [ENGINES-1:0][31:0]  stat_stall_output,
  output logic [ENGINES-1:0][31:0]  stat_stall_job,
  output logic [ENGINES-1:0][10:0]  probe,
  output logic [ENGINES-1:0][7:0]   decision_probe,

  input  logic                      inst_valid,
  input  logic [1:0]                inst_sel,
  input  logic [16:0]               inst_addr,
  input  logic [17:0]               inst_data
);

  logic [ENGINES-1:0]        idx_rd;
  logic [ENGINES-1:0][11:0]  idx_addr;
  logic [ENGINES-1:0][17:0]  idx_entry;
  logic [ENGINES-1:0]        vq_valid, vq_ready;
  logic [ENGINES-1:0][15:0]  vq_pos;
  logic [ENGINES-1:0][4:0]   vq_len;
  logic [ENGINES-1:0][10:0]  vq_num;
  logic [ENGINES-1:0][255:0] vq_bytes;
  logic [ENGINES-1:0][2:0]   vq_before;
  logic [ENGINES-1:0][5:0]   vq_after;
  logic [ENGINES-1:0]        vr_valid, vr_pass;
  logic [ENGINES-1:0][15:0]  vr_pos;
  logic [ENGINES-1:0][2:0]   vr_prefix;
  logic [ENGINES-1:0][5:0]   vr_cover;
  logic [ENGINES-1:0][3:0]   vr_xform;
  logic [ENGINES-1:0][4:0]   vr_len;
  logic [ENGINES-1:0][10:0]  vr_num;
  logic [ENGINES-1:0][31:0]  stat_jobs, stat_bytes;

  dict_top #(.ENGINES(ENGINES)) dictionary (
    .clk(eng_clk), .rst(eng_rst),
    .idx_rd, .idx_addr, .idx_entry,
    .vq_valid, .vq_ready, .vq_pos, .vq_len, .vq_num, .vq_bytes, .vq_before, .vq_after,
    .vr_valid, .vr_pos, .vr_pass, .vr_prefix, .vr_cover, .vr_xform, .vr_len, .vr_num,
    .inst_valid, .inst_sel, .inst_addr, .inst_data
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    match_engine #(.LAZY_DEPTH(LAZY_DEPTH)) core (
      .eng_clk, .eng_rst,
      .job_start(job_start[e]), .job_dict_off(job_dict_off[e]), .job_idle(job_idle[e]),
      .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_end(in_end[e]), .in_data(in_data[e]),
      .in_status(in_status[e]),
      .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data(out_data[e]), .out_two(out_two[e]),
      .out_first(out_first[e]), .out_last(out_last[e]), .out_len(out_len[e]), .out_job_last(out_job_last[e]),
      .idx_rd(idx_rd[e]), .idx_addr(idx_addr[e]), .idx_entry(idx_entry[e]),
      .vq_valid(vq_valid[e]), .vq_ready(vq_ready[e]), .vq_pos(vq_pos[e]), .vq_len(vq_len[e]),
      .vq_num(vq_num[e]), .vq_bytes(vq_bytes[e]), .vq_before(vq_before[e]), .vq_after(vq_after[e]),
      .vr_valid(vr_valid[e]), .vr_pos(vr_pos[e]), .vr_pass(vr_pass[e]), .vr_prefix(vr_prefix[e]),
      .vr_cover(vr_cover[e]), .vr_xform(vr_xform[e]), .vr_len(vr_len[e]), .vr_num(vr_num[e]),
      .stat_jobs(stat_jobs[e]), .stat_bytes(stat_bytes[e]),
      .stat_stall_verify(stat_stall_verify[e]), .stat_stall_input(stat_stall_input[e]),
      .stat_stall_output(stat_stall_output[e]), .stat_stall_job(stat_stall_job[e])
    );

    // The engine registers the lead and queue limits only inside its step enables, so the cycle
    // accounting registers them again from the same terms.
    logic lead_ok;
    logic room_ok;
    always_ff @(posedge eng_clk) begin
      lead_ok <= !core.clear && core.lead < 8'(MAX_LEAD + 27);
      room_ok <= !core.clear && core.queued_positions <= 6'd27;
    end

    // front state for the cycle accounting of the rate run
    assign probe[e] = {core.running, core.front_live, core.step, core.window_own, core.request_block,
                       lead_ok, room_ok, core.ended || !core.input_empty, core.ended,
                       core.decision.ext_busy, core.job_idle};
    assign decision_probe[e] = {core.decision.decide, core.decision.ext_busy || core.decision.completed,
                                core.decision.filled, core.decision.staged, core.decision.shift,
                                core.blocked_result, core.position_empty, core.decision.waiting_output};
  end

  logic unused;
  assign unused = &{1'b0, stat_jobs, stat_bytes};

endmodule
