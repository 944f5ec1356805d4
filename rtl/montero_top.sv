module montero_top
  import montero_pkg::*;
#(
  parameter int ENGINES          = 8,
  parameter int LAZY_DEPTH       = 2,
  // write in progress poll of a load, 3 s of ctl_clk: an assumed worst 64 KB erase of 2 s with margin
  parameter int FLASH_BUSY_LIMIT = 150_000_000
) (
  input  logic       osc_clk,
  input  logic       board_rst_n,

  input  logic       phy0_rxc,
  input  logic [3:0] phy0_rxd,
  input  logic       phy0_rx_ctl,
  output logic       phy0_txc,
  output logic [3:0] phy0_txd,
  output logic       phy0_tx_ctl,
  output logic       phy0_rst_n,
  input  logic       phy0_int_n,

  input  logic       phy1_rxc,
  input  logic [3:0] phy1_rxd,
  input  logic       phy1_rx_ctl,
  output logic       phy1_txc,
  output logic [3:0] phy1_txd,
  output logic       phy1_tx_ctl,
  output logic       phy1_rst_n,
  input  logic       phy1_int_n,

  input  logic       phy2_rxc,
  input  logic [3:0] phy2_rxd,
  input  logic       phy2_rx_ctl,
  output logic       phy2_txc,
  output logic [3:0] phy2_txd,
  output logic       phy2_tx_ctl,
  output logic       phy2_rst_n,
  input  logic       phy2_int_n,

  input  logic       phy3_rxc,
  input  logic [3:0] phy3_rxd,
  input  logic       phy3_rx_ctl,
  output logic       phy3_txc,
  output logic [3:0] phy3_txd,
  output logic       phy3_tx_ctl,
  output logic       phy3_rst_n,
  input  logic       phy3_int_n,

  output logic       mdc_left,
  inout  wire        mdio_left,
  output logic       mdc_right,
  inout  wire        mdio_right,

  input  logic       bc_sck,
  input  logic       bc_cs_n,
  input  logic       bc_mosi,
  output wire        bc_miso,
  output logic       bc_int_n,

  output logic       flash_cs_n,
  output logic       flash_mosi,
  output logic       flash_wp_n,
  output logic       flash_hold_n,
  input  logic       flash_miso,

  output logic [3:0] led_link,
  output logic [3:0] led_act
);

  // clocks
  logic tx_clk, tx_clk_90, ctl_clk, eng_clk;
  logic pll0_locked, pll1_locked;

  clock_gen clock_gen (
    .osc_clk     (osc_clk),
    .tx_clk      (tx_clk),
    .tx_clk_90   (tx_clk_90),
    .ctl_clk     (ctl_clk),
    .eng_clk     (eng_clk),
    .pll0_locked (pll0_locked),
    .pll1_locked (pll1_locked)
  );

  // resets
  // card_rst reaches the ports unsynchronized, because each port synchronizes it to its own receive clock
  logic card_rst, eng_reset_request, tx_reset_request;
  logic ctl_rst, tx_rst, eng_rst;

  assign card_rst = !board_rst_n || !pll0_locked || !pll1_locked;

  // The card reset reaches one synchronizer of eng_clk and one of tx_clk, whose outputs assert and
  // release every other synchronizer of that clock. The release is then a timed path from one
  // flop, because the pin's own route to synchronizers all over the die spread by more than a
  // tx_clk period.
  logic card_rst_tx, card_rst_eng;

  reset_sync card_tx_reset_sync  (.clk(tx_clk),  .rst_in(card_rst), .request(1'b0), .rst_out(card_rst_tx));
  reset_sync card_eng_reset_sync (.clk(eng_clk), .rst_in(card_rst), .request(1'b0), .rst_out(card_rst_eng));

  // The engine and transmit reset requests are ctl_clk registers, so they enter each chain as
  // data and the resets they cause assert on an edge of their own clock.
  reset_sync ctl_reset_sync (.clk(ctl_clk), .rst_in(card_rst), .request(1'b0), .rst_out(ctl_rst));
  reset_sync tx_reset_sync  (.clk(tx_clk),  .rst_in(card_rst_tx), .request(tx_reset_request), .rst_out(tx_rst));
  reset_sync eng_reset_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(eng_reset_request), .rst_out(eng_rst));

  // Every port, engine and the dispatcher and dictionary synchronize the engine and transmit resets
  // themselves. nextpnr times an LSR input like a data input, and one synchronizer's output spread
  // over the device could not release every flip-flop within a clock period.
  logic [PORTS-1:0]   port_eng_rst, port_tx_rst;
  logic [ENGINES-1:0] engine_rst;
  logic               dispatch_rst, dict_rst;

  for (genvar n = 0; n < PORTS; n++) begin : port_resets
    reset_sync eng_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(eng_reset_request), .rst_out(port_eng_rst[n]));
    reset_sync tx_sync (.clk(tx_clk), .rst_in(card_rst_tx), .request(tx_reset_request), .rst_out(port_tx_rst[n]));
  end

  for (genvar e = 0; e < ENGINES; e++) begin : engine_resets
    reset_sync sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(eng_reset_request), .rst_out(engine_rst[e]));
  end

  reset_sync dispatch_reset_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(eng_reset_request), .rst_out(dispatch_rst));
  reset_sync dict_reset_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(eng_reset_request), .rst_out(dict_rst));

  // pad drivers of the control unit
  logic mdio_left_out, mdio_left_oe, mdio_right_out, mdio_right_oe;
  logic mdio_left_in, mdio_right_in;
  logic bc_miso_out, bc_miso_oe;
  logic flash_clk, flash_clk_ts, flash_miso_sample;
  logic loader_cs_n, loader_clk, loader_clk_ts, loader_mosi, load_ready, load_owns, window_busy;

  // tristate pads
  assign mdio_left  = mdio_left_oe  ? mdio_left_out  : 1'bz;
  assign mdio_right = mdio_right_oe ? mdio_right_out : 1'bz;
  assign mdio_left_in  = mdio_left;
  assign mdio_right_in = mdio_right;
  assign bc_miso = bc_miso_oe ? bc_miso_out : 1'bz;

  // the flash clock leaves on the dedicated MCLK pin, which only USRMCLK can drive after configuration
  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(flash_clk_ts));

  // one MISO sample flop in the pin's I/O cell serves the loader and the window
  input_register #(.RESET_VALUE(1'b1)) flash_miso_register (
    .clk(ctl_clk), .rst(ctl_rst), .pad(flash_miso), .q(flash_miso_sample)
  );

  // PHY pins as arrays
  logic [PORTS-1:0]      phy_rxc, phy_rx_ctl, phy_txc, phy_tx_ctl, phy_rst_n, phy_int_n;
  logic [PORTS-1:0][3:0] phy_rxd, phy_txd;

  assign phy_rxc    = {phy3_rxc, phy2_rxc, phy1_rxc, phy0_rxc};
  assign phy_rx_ctl = {phy3_rx_ctl, phy2_rx_ctl, phy1_rx_ctl, phy0_rx_ctl};
  assign phy_rxd    = {phy3_rxd, phy2_rxd, phy1_rxd, phy0_rxd};
  assign phy_int_n  = {phy3_int_n, phy2_int_n, phy1_int_n, phy0_int_n};
  assign {phy3_txc, phy2_txc, phy1_txc, phy0_txc} = phy_txc;
  assign {phy3_tx_ctl, phy2_tx_ctl, phy1_tx_ctl, phy0_tx_ctl} = phy_tx_ctl;
  assign {phy3_txd, phy2_txd, phy1_txd, phy0_txd} = phy_txd;
  assign {phy3_rst_n, phy2_rst_n, phy1_rst_n, phy0_rst_n} = phy_rst_n;

  // control
  logic [PORTS-1:0]          rx_clk, rx_rst, rx_clock_present;
  logic [PORTS-1:0]          port_enable, port_enable_tx;
  logic [PORTS-1:0][47:0]    port_mac_rx, port_mac_tx;
  logic [31:0]               job_timeout;
  logic                      reload_request, load_done, load_failed;
  logic [1:0]                dict_state;
  logic                      load_running, reload_draining, old_jobs_idle, dict_valid;
  logic [31:0]               drain_timeout;

  logic [PORTS-1:0][31:0]    rx_frames, rx_fcs_errors, rx_dropped, rx_gaps;
  logic [PORTS-1:0][31:0]    tx_frames, tx_credit_frames, clock_losses, lane_state;
  logic [ENGINES-1:0][31:0]  eng_jobs, eng_bytes, eng_stall_verify, eng_stall_input;
  logic [ENGINES-1:0][31:0]  eng_stall_output, eng_stall_job;
  logic [PORTS-1:0][31:0]    stat_binds, stat_gap_reports, rx_lane_resets;
  logic [31:0]               stat_gap_ends, stat_reset_ends, stat_timeout_ends, stat_clock_ends, stat_reload_ends;
  logic [7:0]                load_status;
  logic [15:0]               dict_version;
  logic [31:0]               dict_crc;

  logic [ENGINES+2:0]        stat_eng_groups;
  logic [2:0]                stat_eng_member;
  logic [PORTS-1:0]          stat_tx_groups, stat_rx_groups;
  logic [1:0]                stat_tx_member;
  logic [PORTS-1:0][2:0]     stat_rx_member;
  logic [2+PORTS-1:0]        stat_req, stat_ack;
  logic [2+PORTS-1:0][31:0]  stat_shadow;

  ctl_top #(.ENGINES(ENGINES), .LAZY_DEPTH(LAZY_DEPTH)) control (
    .ctl_clk, .ctl_rst, .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .bc_sck, .bc_cs_n, .bc_mosi, .bc_miso(bc_miso_out), .bc_miso_oe, .bc_int_n,
    .mdc_left, .mdio_left_out, .mdio_left_oe, .mdio_left_in,
    .mdc_right, .mdio_right_out, .mdio_right_oe, .mdio_right_in,
    .phy_rst_n, .phy_int_n,
    .pll0_locked, .pll1_locked, .rx_clock_present, .reload_draining,
    .dict_state, .load_done, .load_failed, .reload_request, .dict_version, .dict_crc,
    .flash_cs_n, .flash_clk, .flash_clk_ts, .flash_mosi, .flash_miso_sample,
    .loader_cs_n, .loader_clk, .loader_clk_ts, .loader_mosi, .load_ready, .load_owns, .window_busy,
    .eng_reset_request, .tx_reset_request, .port_enable, .port_enable_tx, .port_mac_rx, .port_mac_tx, .job_timeout,
    .drain_timeout,
    .stat_eng_groups, .stat_eng_member, .stat_tx_groups, .stat_tx_member, .stat_rx_groups, .stat_rx_member,
    .stat_req, .stat_ack, .stat_shadow,
    .load_status
  );

  // counter selection in the counters' own domains, beside the units that hold them
  ctl_stats #(.ENGINES(ENGINES)) statistics (
    .eng_clk, .eng_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst,
    .eng_groups(stat_eng_groups), .eng_member(stat_eng_member), .tx_groups(stat_tx_groups),
    .tx_member(stat_tx_member), .rx_groups(stat_rx_groups), .rx_member(stat_rx_member),
    .stat_req, .stat_ack, .stat_shadow,
    .rx_frames, .rx_fcs_errors, .rx_dropped, .rx_gaps, .tx_frames, .tx_credit_frames,
    .clock_losses, .lane_state,
    .eng_jobs, .eng_bytes, .eng_stall_verify, .eng_stall_input, .eng_stall_output, .eng_stall_job,
    .stat_binds, .stat_gap_reports, .stat_gap_ends, .stat_reset_ends, .stat_timeout_ends, .stat_clock_ends,
    .stat_reload_ends, .rx_lane_resets
  );

  // flash loader and installer
  logic        image_valid, image_ready;
  logic [8:0]  image_data;
  logic        inst_valid;
  logic [1:0]  inst_sel;
  logic [16:0] inst_addr;
  logic [17:0] inst_data;

  // the loader reaches the flash pins through the window's owner select in the control unit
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

  // gigabit ports
  logic      [PORTS-1:0]                  credit_enable;
  logic      [PORTS-1:0][LANES-1:0]       tok_valid, tok_eof, tok_ready;
  tok_kind_t [PORTS-1:0][LANES-1:0]       tok_kind;
  logic      [PORTS-1:0][LANES-1:0][8:0]  tok_entry;
  logic      [PORTS-1:0][LANES-1:0][15:0] tok_from, tok_to;
  logic      [PORTS-1:0][LANES-1:0][3:0]  lane_generation;
  logic      [PORTS-1:0][LANES-1:0][15:0] lane_consumed;
  logic      [PORTS-1:0]                  txq_valid, txq_ready, txq_two, txq_last, txq_drained;
  logic      [PORTS-1:0][15:0]            txq_data;

  for (genvar n = 0; n < PORTS; n++) begin : ports
    gig_port port (
      .rxc(phy_rxc[n]), .rxd(phy_rxd[n]), .rx_ctl(phy_rx_ctl[n]),
      .txc(phy_txc[n]), .txd(phy_txd[n]), .tx_ctl(phy_tx_ctl[n]),
      .tx_clk, .tx_clk_90, .eng_clk, .card_rst, .card_rst_tx, .card_rst_eng,
      .tx_rst(port_tx_rst[n]), .eng_rst(port_eng_rst[n]),
      .rx_clk(rx_clk[n]), .rx_rst(rx_rst[n]),
      .port_enable(port_enable[n]), .port_enable_tx(port_enable_tx[n]),
      .port_mac_rx(port_mac_rx[n]), .port_mac_tx(port_mac_tx[n]),
      .credit_enable(credit_enable[n]),
      .tok_valid(tok_valid[n]), .tok_kind(tok_kind[n]), .tok_entry(tok_entry[n]), .tok_eof(tok_eof[n]),
      .tok_from(tok_from[n]), .tok_to(tok_to[n]), .tok_ready(tok_ready[n]),
      .txq_valid(txq_valid[n]), .txq_ready(txq_ready[n]), .txq_data(txq_data[n]), .txq_two(txq_two[n]), .txq_last(txq_last[n]),
      .txq_drained(txq_drained[n]),
      .rx_clock_present(rx_clock_present[n]),
      .lane_generation(lane_generation[n]), .lane_consumed(lane_consumed[n]),
      .rx_frames(rx_frames[n]), .rx_fcs_errors(rx_fcs_errors[n]), .rx_dropped(rx_dropped[n]),
      .rx_gaps(rx_gaps[n]), .tx_frames(tx_frames[n]), .tx_credit_frames(tx_credit_frames[n]),
      .clock_losses(clock_losses[n]), .rx_lane_resets(rx_lane_resets[n]),
      .led_link(led_link[n]), .led_act(led_act[n])
    );

    assign lane_state[n] = {lane_consumed[n][0], 8'd0, lane_generation[n][1], lane_generation[n][0]};
  end

  // dispatcher
  logic [ENGINES-1:0]        job_start, job_dict_off, job_idle;
  logic [ENGINES-1:0]        in_valid, in_ready, in_end;
  logic [ENGINES-1:0][7:0]   in_data, in_status;
  logic [ENGINES-1:0]        out_valid, out_ready, out_two, out_first, out_last, out_job_last;
  logic [ENGINES-1:0][15:0]  out_data;
  logic [ENGINES-1:0][10:0]  out_len;

  dispatcher #(.PORTS(PORTS), .ENGINES(ENGINES)) dispatch (
    .eng_clk, .eng_rst(dispatch_rst),
    .tok_valid, .tok_kind, .tok_entry, .tok_eof, .tok_from, .tok_to, .tok_ready,
    .lane_generation, .credit_enable,
    .txq_valid, .txq_ready, .txq_data, .txq_two, .txq_last, .txq_drained,
    .job_start, .job_dict_off, .job_idle, .in_valid, .in_ready, .in_end, .in_data, .in_status,
    .out_valid, .out_ready, .out_data, .out_two, .out_first, .out_last, .out_len, .out_job_last,
    .load_running, .reload_draining, .dict_valid, .old_jobs_idle,
    .job_timeout, .drain_timeout,
    .stat_binds, .stat_gap_reports, .stat_gap_ends, .stat_reset_ends, .stat_timeout_ends, .stat_clock_ends,
    .stat_reload_ends
  );

  // output register slices, one per engine, between the engines and the dispatcher
  logic [ENGINES-1:0]        eng_out_valid, eng_out_ready, eng_out_two, eng_out_first, eng_out_last;
  logic [ENGINES-1:0]        eng_out_job_last;
  logic [ENGINES-1:0][15:0]  eng_out_data;
  logic [ENGINES-1:0][10:0]  eng_out_len;

  for (genvar e = 0; e < ENGINES; e++) begin : out_stages
    skid_stage #(.WIDTH(31)) stage (
      .clk(eng_clk), .rst(engine_rst[e]),
      .in_valid(eng_out_valid[e]), .in_ready(eng_out_ready[e]),
      .in_data({eng_out_data[e], eng_out_two[e], eng_out_first[e], eng_out_last[e], eng_out_len[e],
                eng_out_job_last[e]}),
      .out_valid(out_valid[e]), .out_ready(out_ready[e]),
      .out_data({out_data[e], out_two[e], out_first[e], out_last[e], out_len[e], out_job_last[e]})
    );
  end

  // match engines and dictionary
  logic [ENGINES-1:0]        idx_rd, vq_valid, vq_ready, vr_valid, vr_pass;
  logic [ENGINES-1:0][11:0]  idx_addr;
  logic [ENGINES-1:0][17:0]  idx_entry;
  logic [ENGINES-1:0][15:0]  vq_pos, vr_pos;
  logic [ENGINES-1:0][4:0]   vq_len, vr_len;
  logic [ENGINES-1:0][10:0]  vq_num, vr_num;
  logic [ENGINES-1:0][255:0] vq_bytes;
  logic [ENGINES-1:0][2:0]   vq_before, vr_prefix;
  logic [ENGINES-1:0][5:0]   vq_after, vr_cover;
  logic [ENGINES-1:0][3:0]   vr_xform;

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    match_engine #(.LAZY_DEPTH(LAZY_DEPTH)) engine (
      .eng_clk, .eng_rst(engine_rst[e]),
      .job_start(job_start[e]), .job_dict_off(job_dict_off[e]), .job_idle(job_idle[e]),
      .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_end(in_end[e]), .in_data(in_data[e]),
      .in_status(in_status[e]),
      .out_valid(eng_out_valid[e]), .out_ready(eng_out_ready[e]), .out_data(eng_out_data[e]),
      .out_two(eng_out_two[e]), .out_first(eng_out_first[e]), .out_last(eng_out_last[e]),
      .out_len(eng_out_len[e]), .out_job_last(eng_out_job_last[e]),
      .idx_rd(idx_rd[e]), .idx_addr(idx_addr[e]), .idx_entry(idx_entry[e]),
      .vq_valid(vq_valid[e]), .vq_ready(vq_ready[e]), .vq_pos(vq_pos[e]), .vq_len(vq_len[e]),
      .vq_num(vq_num[e]), .vq_bytes(vq_bytes[e]), .vq_before(vq_before[e]), .vq_after(vq_after[e]),
      .vr_valid(vr_valid[e]), .vr_pos(vr_pos[e]), .vr_pass(vr_pass[e]), .vr_prefix(vr_prefix[e]),
      .vr_cover(vr_cover[e]), .vr_xform(vr_xform[e]), .vr_len(vr_len[e]), .vr_num(vr_num[e]),
      .stat_jobs(eng_jobs[e]), .stat_bytes(eng_bytes[e]), .stat_stall_verify(eng_stall_verify[e]),
      .stat_stall_input(eng_stall_input[e]), .stat_stall_output(eng_stall_output[e]),
      .stat_stall_job(eng_stall_job[e])
    );
  end

  dict_top #(.ENGINES(ENGINES)) dictionary (
    .clk(eng_clk), .rst(dict_rst),
    .idx_rd, .idx_addr, .idx_entry,
    .vq_valid, .vq_ready, .vq_pos, .vq_len, .vq_num, .vq_bytes, .vq_before, .vq_after,
    .vr_valid, .vr_pos, .vr_pass, .vr_prefix, .vr_cover, .vr_xform, .vr_len, .vr_num,
    .inst_valid, .inst_sel, .inst_addr, .inst_data
  );

endmodule
