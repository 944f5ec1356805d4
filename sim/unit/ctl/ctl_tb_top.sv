module ctl_tb_top
  import montero_pkg::*;
#(
  parameter int ENGINES = 8,
  // 200 us, so a flash that stays busy times the poll out within a short run
  parameter int FLASH_BUSY_LIMIT = 10_000
) (
  input  logic                     ctl_clk,
  input  logic                     ctl_rst,
  input  logic                     eng_clk,
  input  logic                     eng_rst_in,
  input  logic                     tx_clk,
  input  logic                     tx_rst_in,
  input  logic [PORTS-1:0]         rx_clk,
  input  logic [PORTS-1:0]         rx_rst,

  input  logic                     bc_sck,
  input  logic                     bc_cs_n,
  input  logic                     bc_mosi,
  output logic                     bc_miso,
  output logic                     bc_miso_oe,
  output logic                     bc_int_n,

  output logic                     mdc_left,
  output logic                     mdio_left_out,
  output logic                     mdio_left_oe,
  input  logic                     mdio_left_in,
  output logic                     mdc_right,
  output logic                     mdio_right_out,
  output logic                     mdio_right_oe,
  input  logic                     mdio_right_in,
  output logic [PORTS-1:0]         phy_rst_n,
  input  logic [PORTS-1:0]         phy_int_n,

  input  logic                     pll0_locked,
  input  logic                     pll1_locked,
  input  logic [PORTS-1:0]         rx_clock_present,

  output logic                     eng_reset_request,
  output logic                     eng_rst,
  output logic                     tx_reset_request,
  output logic                     tx_rst,
  output logic [PORTS-1:0]         port_enable,
  output logic [PORTS-1:0]         port_enable_tx,
  output logic [PORTS-1:0][47:0]   port_mac_rx,
  output logic [PORTS-1:0][47:0]   port_mac_tx,
  output logic [31:0]              job_timeout,
  output logic [31:0]              drain_timeout,

  input  logic [PORTS-1:0][31:0]   rx_frames,
  input  logic [PORTS-1:0][31:0]   rx_fcs_errors,
  input  logic [PORTS-1:0][31:0]   rx_dropped,
  input  logic [PORTS-1:0][31:0]   rx_gaps,
  input  logic [PORTS-1:0][31:0]   tx_frames,
  input  logic [PORTS-1:0][31:0]   tx_credit_frames,
  input  logic [PORTS-1:0][31:0]   clock_losses,
  input  logic [PORTS-1:0][31:0]   lane_state,
  input  logic [PORTS-1:0][31:0]   rx_lane_resets,
  input  logic [PORTS-1:0][31:0]   stat_binds,
  input  logic [PORTS-1:0][31:0]   stat_gap_reports,
  input  logic [31:0]              stat_gap_ends,
  input  logic [31:0]              stat_reset_ends,
  input  logic [31:0]              stat_timeout_ends,
  input  logic [31:0]              stat_clock_ends,
  input  logic [31:0]              stat_reload_ends,
  input  logic [ENGINES-1:0][31:0] eng_jobs,
  input  logic [ENGINES-1:0][31:0] eng_bytes,
  input  logic [ENGINES-1:0][31:0] eng_stall_verify,
  input  logic [ENGINES-1:0][31:0] eng_stall_input,
  input  logic [ENGINES-1:0][31:0] eng_stall_output,
  input  logic [ENGINES-1:0][31:0] eng_stall_job,

  output logic                     flash_cs_n,
  output logic                     flash_clk,
  output logic                     flash_clk_ts,
  output logic                     flash_mosi,
  output logic                     flash_wp_n,
  output logic                     flash_hold_n,
  input  logic                     flash_miso,

  output logic [1:0]               dict_state,
  output logic                     inst_valid,
  output logic [1:0]               inst_sel,
  output logic [16:0]              inst_addr,
  output logic [17:0]              inst_data,
  output logic                     load_running,
  output logic                     reload_draining,
  input  logic                     old_jobs_idle,
  output logic                     dict_valid
);

  logic load_done, load_failed, reload_request;
  logic [7:0] load_status;
  logic [15:0] dict_version;
  logic [31:0] dict_crc;
  logic flash_miso_sample, loader_cs_n, loader_clk, loader_clk_ts, loader_mosi, load_ready, load_owns;
  logic window_busy;
  logic image_valid, image_ready;
  logic [8:0] image_data;
  logic eng_rst_meta, tx_rst_meta;

  // engine and transmit resets as the top level makes them: asserted at once, released after two edges
  wire eng_rst_source = eng_rst_in || eng_reset_request;
  wire tx_rst_source = tx_rst_in || tx_reset_request;

  always_ff @(posedge eng_clk or posedge eng_rst_source)
    if (eng_rst_source) begin
      eng_rst_meta <= 1'b1;
      eng_rst <= 1'b1;
    end else begin
      eng_rst_meta <= 1'b0;
      eng_rst <= eng_rst_meta;
    end

  always_ff @(posedge tx_clk or posedge tx_rst_source)
    if (tx_rst_source) begin
      tx_rst_meta <= 1'b1;
      tx_rst <= 1'b1;
    end else begin
      tx_rst_meta <= 1'b0;
      tx_rst <= tx_rst_meta;
    end

  logic [ENGINES+2:0] stat_eng_groups;
  logic [2:0] stat_eng_member;
  logic [PORTS-1:0] stat_tx_groups, stat_rx_groups;
  logic [1:0] stat_tx_member;
  logic [PORTS-1:0][2:0] stat_rx_member;
  logic [2+PORTS-1:0] stat_req, stat_ack;
  logic [2+PORTS-1:0][31:0] stat_shadow;

  ctl_top #(.ENGINES(ENGINES)) control (
    .ctl_clk, .ctl_rst, .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .bc_sck, .bc_cs_n, .bc_mosi, .bc_miso, .bc_miso_oe, .bc_int_n,
    .mdc_left, .mdio_left_out, .mdio_left_oe, .mdio_left_in,
    .mdc_right, .mdio_right_out, .mdio_right_oe, .mdio_right_in,
    .phy_rst_n, .phy_int_n,
    .pll0_locked, .pll1_locked, .rx_clock_present, .reload_draining,
    .dict_state, .load_done, .load_failed, .load_status, .reload_request, .dict_version, .dict_crc,
    .flash_cs_n, .flash_clk, .flash_clk_ts, .flash_mosi, .flash_miso_sample,
    .loader_cs_n, .loader_clk, .loader_clk_ts, .loader_mosi, .load_ready, .load_owns, .window_busy,
    .eng_reset_request, .tx_reset_request, .port_enable, .port_enable_tx, .port_mac_rx, .port_mac_tx, .job_timeout,
    .drain_timeout,
    .stat_eng_groups, .stat_eng_member, .stat_tx_groups, .stat_tx_member, .stat_rx_groups, .stat_rx_member,
    .stat_req, .stat_ack, .stat_shadow
  );

  ctl_stats #(.ENGINES(ENGINES)) statistics (
    .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .eng_groups(stat_eng_groups), .eng_member(stat_eng_member), .tx_groups(stat_tx_groups),
    .tx_member(stat_tx_member), .rx_groups(stat_rx_groups), .rx_member(stat_rx_member),
    .stat_req, .stat_ack, .stat_shadow,
    .rx_frames, .rx_fcs_errors, .rx_dropped, .rx_gaps, .tx_frames, .tx_credit_frames, .clock_losses,
    .lane_state, .rx_lane_resets, .stat_binds, .stat_gap_reports, .stat_gap_ends, .stat_reset_ends,
    .stat_timeout_ends, .stat_clock_ends, .stat_reload_ends,
    .eng_jobs, .eng_bytes, .eng_stall_verify, .eng_stall_input, .eng_stall_output, .eng_stall_job
  );

  // the MISO sample flop as the top level places it at the pin
  input_register #(.RESET_VALUE(1'b1)) flash_miso_register (
    .clk(ctl_clk), .rst(ctl_rst), .pad(flash_miso), .q(flash_miso_sample)
  );

  flash_loader #(.BUSY_LIMIT(FLASH_BUSY_LIMIT)) loader (
    .ctl_clk, .ctl_rst, .eng_clk, .eng_rst,
    .flash_cs_n(loader_cs_n), .flash_clk(loader_clk), .flash_clk_ts(loader_clk_ts), .flash_mosi(loader_mosi),
    .flash_wp_n, .flash_hold_n, .miso_sample(flash_miso_sample), .load_ready, .load_owns, .window_busy,
    .reload_request, .dict_state, .load_done, .load_failed, .load_status, .dict_version, .dict_crc,
    .image_valid, .image_data, .image_ready
  );

  dict_installer installer (
    .eng_clk, .eng_rst,
    .image_valid, .image_data, .image_ready,
    .inst_valid, .inst_sel, .inst_addr, .inst_data,
    .load_running, .reload_draining, .old_jobs_idle, .dict_valid
  );

endmodule
