// Every input from another unit and every output is registered on its own domain's clock, so the
// paths through the unit start and end at flip-flops as they do in the design.
module ctl_ooc
  import montero_pkg::*;
#(
  parameter int ENGINES = 8,
  parameter int LAZY_DEPTH = 2
) (
  input  logic                         ctl_clk,
  input  logic                         ctl_rst,
  input  logic                         eng_clk,
  input  logic                         eng_rst,
  input  logic                         tx_clk,
  input  logic                         tx_rst,
  input  logic [PORTS-1:0]             rx_clk,
  input  logic [PORTS-1:0]             rx_rst,

  input  logic                         bc_sck,
  input  logic                         bc_cs_n,
  input  logic                         bc_mosi,
  output logic                         bc_miso,
  output logic                         bc_miso_oe,
  output logic                         bc_int_n,
  output logic                         mdc_left,
  output logic                         mdio_left_out,
  output logic                         mdio_left_oe,
  input  logic                         mdio_left_in,
  output logic                         mdc_right,
  output logic                         mdio_right_out,
  output logic                         mdio_right_oe,
  input  logic                         mdio_right_in,
  output logic [PORTS-1:0]             phy_rst_n,
  input  logic [PORTS-1:0]             phy_int_n,
  input  logic                         pll0_locked,
  input  logic                         pll1_locked,

  output logic                         flash_cs_n,
  output logic                         flash_clk,
  output logic                         flash_clk_ts,
  output logic                         flash_mosi,
  output logic                         flash_wp_n,
  output logic                         flash_hold_n,
  input  logic                         flash_miso,

  input  logic [PORTS-1:0]             rx_clock_present,
  output logic                         eng_reset_request,
  output logic                         tx_reset_request,
  output logic [PORTS-1:0]             port_enable,
  output logic [PORTS-1:0]             port_enable_tx,
  output logic [PORTS-1:0][47:0]       port_mac_rx,
  output logic [PORTS-1:0][47:0]       port_mac_tx,
  output logic [31:0]                  job_timeout,
  output logic [31:0]                  drain_timeout,

  input  logic [PORTS-1:0][31:0]       rx_frames,
  input  logic [PORTS-1:0][31:0]       rx_fcs_errors,
  input  logic [PORTS-1:0][31:0]       rx_dropped,
  input  logic [PORTS-1:0][31:0]       rx_gaps,
  input  logic [PORTS-1:0][31:0]       rx_lane_resets,
  input  logic [PORTS-1:0][31:0]       tx_frames,
  input  logic [PORTS-1:0][31:0]       tx_credit_frames,
  input  logic [PORTS-1:0][31:0]       clock_losses,
  input  logic [PORTS-1:0][31:0]       lane_state,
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
  input  logic [ENGINES-1:0][31:0]     eng_stall_job,

  output logic                         inst_valid,
  output logic [1:0]                   inst_sel,
  output logic [16:0]                  inst_addr,
  output logic [17:0]                  inst_data,
  output logic                         load_running,
  output logic                         reload_draining,
  input  logic                         old_jobs_idle,
  output logic                         dict_valid
);

  // inputs in their source domains
  logic [PORTS-1:0][31:0]   rx_frames_q, rx_fcs_errors_q, rx_dropped_q, rx_gaps_q, rx_lane_resets_q;
  logic [PORTS-1:0][31:0]   tx_frames_q, tx_credit_frames_q, clock_losses_q;
  logic [PORTS-1:0][31:0]   lane_state_q, stat_binds_q, stat_gap_reports_q;
  logic [31:0]              stat_gap_ends_q, stat_reset_ends_q, stat_timeout_ends_q, stat_clock_ends_q;
  logic [31:0]              stat_reload_ends_q;
  logic [ENGINES-1:0][31:0] eng_jobs_q, eng_bytes_q, eng_stall_verify_q, eng_stall_input_q;
  logic [ENGINES-1:0][31:0] eng_stall_output_q, eng_stall_job_q;
  logic [PORTS-1:0]         present_q;
  logic                     old_jobs_idle_q;
  logic                     flash_miso_sample;

  always_ff @(posedge eng_clk) begin
    lane_state_q <= lane_state;
    stat_binds_q <= stat_binds;
    stat_gap_reports_q <= stat_gap_reports;
    stat_gap_ends_q <= stat_gap_ends;
    stat_reset_ends_q <= stat_reset_ends;
    stat_timeout_ends_q <= stat_timeout_ends;
    stat_clock_ends_q <= stat_clock_ends;
    stat_reload_ends_q <= stat_reload_ends;
    eng_jobs_q <= eng_jobs;
    eng_bytes_q <= eng_bytes;
    eng_stall_verify_q <= eng_stall_verify;
    eng_stall_input_q <= eng_stall_input;
    eng_stall_output_q <= eng_stall_output;
    eng_stall_job_q <= eng_stall_job;
    old_jobs_idle_q <= old_jobs_idle;
  end

  // the MISO sample flop, which the design places in the pin's I/O cell
  always_ff @(posedge ctl_clk)
    flash_miso_sample <= flash_miso;

  always_ff @(posedge tx_clk) begin
    tx_frames_q <= tx_frames;
    tx_credit_frames_q <= tx_credit_frames;
    clock_losses_q <= clock_losses;
    present_q <= rx_clock_present;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_rx_in
    logic [4:0][31:0] held;

    always_ff @(posedge rx_clk[n])
      held <= {rx_lane_resets[n], rx_gaps[n], rx_dropped[n], rx_fcs_errors[n], rx_frames[n]};

    assign {rx_lane_resets_q[n], rx_gaps_q[n], rx_dropped_q[n], rx_fcs_errors_q[n], rx_frames_q[n]} = held;
  end

  // the units
  logic [1:0] dict_state;
  logic load_done, load_failed, reload_request;
  logic [7:0] load_status;
  logic [15:0] dict_version;
  logic [31:0] dict_crc;
  logic loader_cs_n, loader_clk, loader_clk_ts, loader_mosi, load_ready, load_owns;
  logic window_busy;
  logic image_valid, image_ready;
  logic [8:0] image_data;
  logic load_running_d, reload_draining_d, dict_valid_d, inst_valid_d;
  logic [1:0] inst_sel_d;
  logic [16:0] inst_addr_d;
  logic [17:0] inst_data_d;
  logic bc_miso_d, bc_int_n_d, mdc_left_d, mdio_left_out_d, mdio_left_oe_d;
  logic mdc_right_d, mdio_right_out_d, mdio_right_oe_d;
  logic [PORTS-1:0] phy_rst_n_d, port_enable_d, port_enable_tx_d;
  logic eng_reset_request_d, tx_reset_request_d;
  logic [PORTS-1:0][47:0] port_mac_rx_d, port_mac_tx_d;
  logic [31:0] job_timeout_d, drain_timeout_d;
  logic flash_cs_n_d, flash_clk_d, flash_clk_ts_d, flash_mosi_d, flash_wp_n_d, flash_hold_n_d;
  logic [ENGINES+2:0] stat_eng_groups;
  logic [2:0] stat_eng_member;
  logic [PORTS-1:0] stat_tx_groups, stat_rx_groups;
  logic [1:0] stat_tx_member;
  logic [PORTS-1:0][2:0] stat_rx_member;
  logic [2+PORTS-1:0] stat_req, stat_ack;
  logic [2+PORTS-1:0][31:0] stat_shadow;

  ctl_top #(.ENGINES(ENGINES), .LAZY_DEPTH(LAZY_DEPTH)) control (
    .ctl_clk, .ctl_rst, .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .bc_sck, .bc_cs_n, .bc_mosi, .bc_miso(bc_miso_d), .bc_miso_oe, .bc_int_n(bc_int_n_d),
    .mdc_left(mdc_left_d), .mdio_left_out(mdio_left_out_d), .mdio_left_oe(mdio_left_oe_d), .mdio_left_in,
    .mdc_right(mdc_right_d), .mdio_right_out(mdio_right_out_d), .mdio_right_oe(mdio_right_oe_d), .mdio_right_in,
    .phy_rst_n(phy_rst_n_d), .phy_int_n,
    .pll0_locked, .pll1_locked, .rx_clock_present(present_q), .reload_draining(reload_draining_d),
    .dict_state, .load_done, .load_failed, .load_status, .reload_request, .dict_version, .dict_crc,
    .flash_cs_n(flash_cs_n_d), .flash_clk(flash_clk_d), .flash_clk_ts(flash_clk_ts_d), .flash_mosi(flash_mosi_d),
    .flash_miso_sample,
    .loader_cs_n, .loader_clk, .loader_clk_ts, .loader_mosi, .load_ready, .load_owns, .window_busy,
    .eng_reset_request(eng_reset_request_d), .tx_reset_request(tx_reset_request_d), .port_enable(port_enable_d),
    .port_enable_tx(port_enable_tx_d), .port_mac_rx(port_mac_rx_d), .port_mac_tx(port_mac_tx_d),
    .job_timeout(job_timeout_d), .drain_timeout(drain_timeout_d),
    .stat_eng_groups, .stat_eng_member, .stat_tx_groups, .stat_tx_member, .stat_rx_groups, .stat_rx_member,
    .stat_req, .stat_ack, .stat_shadow
  );

  ctl_stats #(.ENGINES(ENGINES)) statistics (
    .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .eng_groups(stat_eng_groups), .eng_member(stat_eng_member), .tx_groups(stat_tx_groups),
    .tx_member(stat_tx_member), .rx_groups(stat_rx_groups), .rx_member(stat_rx_member),
    .stat_req, .stat_ack, .stat_shadow,
    .rx_frames(rx_frames_q), .rx_fcs_errors(rx_fcs_errors_q), .rx_dropped(rx_dropped_q), .rx_gaps(rx_gaps_q),
    .tx_frames(tx_frames_q), .tx_credit_frames(tx_credit_frames_q), .clock_losses(clock_losses_q),
    .lane_state(lane_state_q), .rx_lane_resets(rx_lane_resets_q), .stat_binds(stat_binds_q),
    .stat_gap_reports(stat_gap_reports_q), .stat_gap_ends(stat_gap_ends_q), .stat_reset_ends(stat_reset_ends_q),
    .stat_timeout_ends(stat_timeout_ends_q), .stat_clock_ends(stat_clock_ends_q),
    .stat_reload_ends(stat_reload_ends_q),
    .eng_jobs(eng_jobs_q), .eng_bytes(eng_bytes_q), .eng_stall_verify(eng_stall_verify_q),
    .eng_stall_input(eng_stall_input_q), .eng_stall_output(eng_stall_output_q), .eng_stall_job(eng_stall_job_q)
  );

  flash_loader loader (
    .ctl_clk, .ctl_rst, .eng_clk, .eng_rst,
    .flash_cs_n(loader_cs_n), .flash_clk(loader_clk), .flash_clk_ts(loader_clk_ts), .flash_mosi(loader_mosi),
    .flash_wp_n(flash_wp_n_d), .flash_hold_n(flash_hold_n_d), .miso_sample(flash_miso_sample), .load_ready,
    .load_owns, .window_busy,
    .reload_request, .dict_state, .load_done, .load_failed, .load_status, .dict_version, .dict_crc,
    .image_valid, .image_data, .image_ready
  );

  dict_installer installer (
    .eng_clk, .eng_rst,
    .image_valid, .image_data, .image_ready,
    .inst_valid(inst_valid_d), .inst_sel(inst_sel_d), .inst_addr(inst_addr_d), .inst_data(inst_data_d),
    .load_running(load_running_d), .reload_draining(reload_draining_d), .old_jobs_idle(old_jobs_idle_q),
    .dict_valid(dict_valid_d)
  );

  // outputs in their own domains
  always_ff @(posedge ctl_clk) begin
    bc_miso <= bc_miso_d;
    bc_int_n <= bc_int_n_d;
    mdc_left <= mdc_left_d;
    mdio_left_out <= mdio_left_out_d;
    mdio_left_oe <= mdio_left_oe_d;
    mdc_right <= mdc_right_d;
    mdio_right_out <= mdio_right_out_d;
    mdio_right_oe <= mdio_right_oe_d;
    phy_rst_n <= phy_rst_n_d;
    eng_reset_request <= eng_reset_request_d;
    tx_reset_request <= tx_reset_request_d;
    port_enable <= port_enable_d;
    flash_cs_n <= flash_cs_n_d;
    flash_clk <= flash_clk_d;
    flash_clk_ts <= flash_clk_ts_d;
    flash_mosi <= flash_mosi_d;
    flash_wp_n <= flash_wp_n_d;
    flash_hold_n <= flash_hold_n_d;
  end

  always_ff @(posedge tx_clk) begin
    port_enable_tx <= port_enable_tx_d;
    port_mac_tx <= port_mac_tx_d;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_rx_out
    logic [47:0] held;

    always_ff @(posedge rx_clk[n])
      held <= port_mac_rx_d[n];

    assign port_mac_rx[n] = held;
  end

  always_ff @(posedge eng_clk) begin
    job_timeout <= job_timeout_d;
    drain_timeout <= drain_timeout_d;
    inst_valid <= inst_valid_d;
    inst_sel <= inst_sel_d;
    inst_addr <= inst_addr_d;
    inst_data <= inst_data_d;
    load_running <= load_running_d;
    reload_draining <= reload_draining_d;
    dict_valid <= dict_valid_d;
  end

endmodule
