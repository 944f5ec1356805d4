module ctl_stats
  import montero_pkg::*;
#(
  parameter int ENGINES = 8,
  localparam int ENG_GROUPS = ENGINES + 3
) (
  input  logic                         eng_clk,
  input  logic                         eng_rst,
  input  logic                         tx_clk,
  input  logic                         tx_rst,
  input  logic [PORTS-1:0]             rx_clk,
  input  logic [PORTS-1:0]             rx_rst,

  input  logic [ENG_GROUPS-1:0]        eng_groups,
  input  logic [2:0]                   eng_member,
  input  logic [PORTS-1:0]             tx_groups,
  input  logic [1:0]                   tx_member,
  input  logic [PORTS-1:0]             rx_groups,
  input  logic [PORTS-1:0][2:0]        rx_member,
  input  logic [2+PORTS-1:0]           stat_req,
  output logic [2+PORTS-1:0]           stat_ack,
  output logic [2+PORTS-1:0][31:0]     stat_shadow,

  input  logic [PORTS-1:0][31:0]       rx_frames,
  input  logic [PORTS-1:0][31:0]       rx_fcs_errors,
  input  logic [PORTS-1:0][31:0]       rx_dropped,
  input  logic [PORTS-1:0][31:0]       rx_gaps,
  input  logic [PORTS-1:0][31:0]       tx_frames,
  input  logic [PORTS-1:0][31:0]       tx_credit_frames,
  input  logic [PORTS-1:0][31:0]       clock_losses,
  input  logic [PORTS-1:0][31:0]       lane_state,
  input  logic [PORTS-1:0][31:0]       rx_lane_resets,
  input  logic [PORTS-1:0][31:0]       stat_binds,
  input  logic [PORTS-1:0][31:0]       stat_gap_reports,
  input  logic [31:0]                  stat_gap_ends,
  input  logic [31:0]                  stat_reset_ends,
  input  logic [31:0]                  stat_timeout_ends,
  input  logic [31:0]                  stat_clock_ends,
  input  logic [31:0]                  stat_reload_ends,
  input  logic [ENGINES-1:0][31:0]     eng_jobs,
  input  logic [ENGINES-1:0][31:0]     eng_bytes,
  input  logic [ENGINES-1:0][31:0]     eng_stall_verify,
  input  logic [ENGINES-1:0][31:0]     eng_stall_input,
  input  logic [ENGINES-1:0][31:0]     eng_stall_output,
  input  logic [ENGINES-1:0][31:0]     eng_stall_job
);

  // engine domain: a group per engine, the dispatcher's port and cause counters, the lane states
  logic [ENG_GROUPS-1:0][31:0] eng_words;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    stat_group #(.MEMBERS(6)) group (
      .clk(eng_clk),
      .value({eng_stall_job[e], eng_stall_output[e], eng_stall_input[e], eng_stall_verify[e], eng_bytes[e],
              eng_jobs[e]}),
      .selected(eng_groups[e]), .member(eng_member[2:0]), .word(eng_words[e])
    );
  end

  stat_group #(.MEMBERS(8)) dispatch_group (
    .clk(eng_clk), .value({stat_gap_reports, stat_binds}),
    .selected(eng_groups[ENGINES]), .member(eng_member[2:0]), .word(eng_words[ENGINES])
  );

  stat_group #(.MEMBERS(5)) cause_group (
    .clk(eng_clk), .value({stat_reload_ends, stat_clock_ends, stat_timeout_ends, stat_reset_ends, stat_gap_ends}),
    .selected(eng_groups[ENGINES + 1]), .member(eng_member[2:0]), .word(eng_words[ENGINES + 1])
  );

  stat_group #(.MEMBERS(PORTS)) lane_group (
    .clk(eng_clk), .value(lane_state),
    .selected(eng_groups[ENGINES + 2]), .member(eng_member[1:0]), .word(eng_words[ENGINES + 2])
  );

  stat_snapshot #(.GROUPS(ENG_GROUPS)) eng_snapshot (
    .src_clk(eng_clk), .src_rst(eng_rst), .src_words(eng_words),
    .dst_req(stat_req[0]), .src_ack(stat_ack[0]), .src_shadow(stat_shadow[0])
  );

  // transmit domain: a group per port
  logic [PORTS-1:0][31:0] tx_words;

  for (genvar n = 0; n < PORTS; n++) begin : g_tx
    stat_group #(.MEMBERS(3)) group (
      .clk(tx_clk), .value({clock_losses[n], tx_credit_frames[n], tx_frames[n]}),
      .selected(tx_groups[n]), .member(tx_member), .word(tx_words[n])
    );
  end

  stat_snapshot #(.GROUPS(PORTS)) tx_snapshot (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_words(tx_words),
    .dst_req(stat_req[1]), .src_ack(stat_ack[1]), .src_shadow(stat_shadow[1])
  );

  // receive domains: one group each
  for (genvar n = 0; n < PORTS; n++) begin : g_rx
    logic [31:0] word;

    stat_group #(.MEMBERS(5), .ALONE(1'b1)) group (
      .clk(rx_clk[n]), .value({rx_lane_resets[n], rx_gaps[n], rx_dropped[n], rx_fcs_errors[n], rx_frames[n]}),
      .selected(rx_groups[n]), .member(rx_member[n]), .word
    );

    stat_snapshot #(.GROUPS(1)) snapshot (
      .src_clk(rx_clk[n]), .src_rst(rx_rst[n]), .src_words(word),
      .dst_req(stat_req[2 + n]), .src_ack(stat_ack[2 + n]), .src_shadow(stat_shadow[2 + n])
    );
  end

endmodule
