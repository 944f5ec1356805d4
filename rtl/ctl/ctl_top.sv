module ctl_top
  import montero_pkg::*;
#(
  parameter int ENGINES = 8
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
  input  logic [PORTS-1:0]             rx_clock_present,
  input  logic                         bind_hold,

  input  logic [1:0]                   dict_state,
  input  logic                         load_done,
  input  logic                         load_failed,
  input  logic [7:0]                   load_status,
  output logic                         reload_request,

  output logic                         eng_reset_request,
  output logic                         tx_reset_request,
  output logic [PORTS-1:0]             port_enable,
  output logic [PORTS-1:0]             port_enable_tx,
  output logic [PORTS-1:0][47:0]       port_mac_rx,
  output logic [PORTS-1:0][47:0]       port_mac_tx,
  output logic [31:0]                  job_timeout,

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
  input  logic [ENGINES-1:0][31:0]     eng_jobs,
  input  logic [ENGINES-1:0][31:0]     eng_bytes,
  input  logic [ENGINES-1:0][31:0]     eng_stall_verify,
  input  logic [ENGINES-1:0][31:0]     eng_stall_input,
  input  logic [ENGINES-1:0][31:0]     eng_stall_output,
  input  logic [ENGINES-1:0][31:0]     eng_stall_job
);

  localparam int SNAPSHOTS = 2 + PORTS;
  localparam int ENG_COUNTERS = 6 * ENGINES + 16;
  localparam int ENG_BASE = 6 * ENGINES;
  localparam int ENGINE_LEAVES = (ENGINES + 3) / 4;
  localparam int LEAVES = ENGINE_LEAVES + 2;
  localparam int LEAF_BITS = 3 + $clog2((LEAVES + 7) / 8 + 1);

  // status into ctl_clk
  logic eng_rst_seen, tx_rst_seen, pll0_seen, pll1_seen, bind_hold_seen;
  logic [PORTS-1:0] rx_rst_seen, present_seen, interrupt_seen;

  ctl_sync #(.RESET_VALUE(1'b1)) eng_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(eng_rst), .q(eng_rst_seen));
  ctl_sync #(.RESET_VALUE(1'b1)) tx_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(tx_rst), .q(tx_rst_seen));
  ctl_sync pll0_sync (.clk(ctl_clk), .rst(ctl_rst), .d(pll0_locked), .q(pll0_seen));
  ctl_sync pll1_sync (.clk(ctl_clk), .rst(ctl_rst), .d(pll1_locked), .q(pll1_seen));
  ctl_sync #(.RESET_VALUE(1'b1)) bind_sync (.clk(ctl_clk), .rst(ctl_rst), .d(bind_hold), .q(bind_hold_seen));

  for (genvar n = 0; n < PORTS; n++) begin : g_port_status
    ctl_sync #(.RESET_VALUE(1'b1)) rx_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(rx_rst[n]), .q(rx_rst_seen[n]));
    ctl_sync present_sync (.clk(ctl_clk), .rst(ctl_rst), .d(rx_clock_present[n]), .q(present_seen[n]));
    ctl_sync #(.RESET_VALUE(1'b1)) interrupt_sync (.clk(ctl_clk), .rst(ctl_rst), .d(phy_int_n[n]),
                                                   .q(interrupt_seen[n]));
  end

  // board-controller access
  logic access_start, access_write, access_commit;
  logic [15:0] access_addr;
  logic [31:0] access_wdata, access_rdata, register_rdata;
  logic [1:0] access_status;

  spi_slave spi (
    .clk(ctl_clk), .rst(ctl_rst),
    .sck(bc_sck), .cs_n(bc_cs_n), .mosi(bc_mosi), .miso(bc_miso), .miso_oe(bc_miso_oe),
    .access_start, .access_write, .access_addr, .access_wdata, .access_commit,
    .access_status, .access_rdata
  );

  // register bank
  logic [SNAPSHOTS-1:0] snap_req, snap_ack;
  logic [SNAPSHOTS-1:0] snap_target;
  logic [5:0] snap_select;
  logic [LEAF_BITS-1:0] snap_leaf;
  logic eng_reset, tx_reset;
  logic [31:0] job_timeout_value;
  logic job_timeout_update;
  logic [PORTS-1:0][47:0] port_mac;
  logic [PORTS-1:0] port_mac_update;
  logic [PORTS-1:0] phy_reset;
  logic irq;
  logic mdio_start, mdio_done, mdio_bus, mdio_read;
  logic [4:0] mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;

  reg_bank #(.ENGINES(ENGINES)) registers (
    .clk(ctl_clk), .rst(ctl_rst),
    .access_start, .access_write, .access_addr, .access_wdata, .access_commit,
    .access_status, .access_rdata(register_rdata),
    .eng_in_reset(eng_rst_seen || eng_reset), .tx_in_reset(tx_rst_seen || tx_reset), .rx_in_reset(rx_rst_seen),
    .pll0_locked(pll0_seen), .pll1_locked(pll1_seen), .rx_clock_present(present_seen),
    .bind_hold(bind_hold_seen), .phy_interrupt(~interrupt_seen),
    .dict_state, .load_done, .load_failed, .load_status,
    .snap_req, .snap_ack, .snap_target, .snap_select, .snap_leaf,
    .eng_reset, .tx_reset, .port_enable, .reload_request,
    .job_timeout(job_timeout_value), .job_timeout_update,
    .port_mac, .port_mac_update, .phy_reset, .irq,
    .mdio_start, .mdio_bus, .mdio_read, .mdio_phy, .mdio_register, .mdio_write_data,
    .mdio_done, .mdio_read_data
  );

  assign eng_reset_request = eng_reset;
  assign tx_reset_request = tx_reset;
  assign phy_rst_n = ~phy_reset;
  assign bc_int_n = ~irq;

  // mdio buses
  // Commands run one at a time, so one master serves both buses and the idle bus sees MDC low and MDIO
  // released, as from an idle master of its own.
  logic mdc, mdio_out, mdio_oe;

  mdio_master mdio (
    .clk(ctl_clk), .rst(ctl_rst),
    .start(mdio_start), .read(mdio_read), .phy(mdio_phy), .register(mdio_register),
    .write_data(mdio_write_data), .done(mdio_done), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_bus ? mdio_right_in : mdio_left_in)
  );

  assign mdc_left = mdc && !mdio_bus;
  assign mdio_left_out = mdio_out && !mdio_bus;
  assign mdio_left_oe = mdio_oe && !mdio_bus;
  assign mdc_right = mdc && mdio_bus;
  assign mdio_right_out = mdio_out && mdio_bus;
  assign mdio_right_oe = mdio_oe && mdio_bus;

  // counter snapshots
  // Every counter has a shadow in its own domain. The shadows of one engine, one port or the
  // dispatcher are gated by their load enables and ORed beside it, so they stay near their counters
  // and only one word from each source reaches the gather tree.
  logic [ENG_COUNTERS-1:0][31:0] eng_counters, eng_shadows;
  logic [11:0][31:0] tx_counters, tx_shadows;
  logic [PORTS-1:0][4:0][31:0] rx_shadows;
  logic [ENG_COUNTERS-1:0] eng_keep;
  logic [11:0] tx_keep;
  logic [PORTS-1:0][4:0] rx_keep;
  logic [LEAVES-1:0][3:0][31:0] leaves;

  function automatic logic [31:0] kept(input logic [31:0] shadow, input logic keep);
    kept = keep ? shadow : '0;
  endfunction

  // engine counters by kind and engine, then the port and cause counters
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign eng_counters[0 * ENGINES + e] = eng_jobs[e];
    assign eng_counters[1 * ENGINES + e] = eng_bytes[e];
    assign eng_counters[2 * ENGINES + e] = eng_stall_verify[e];
    assign eng_counters[3 * ENGINES + e] = eng_stall_input[e];
    assign eng_counters[4 * ENGINES + e] = eng_stall_output[e];
    assign eng_counters[5 * ENGINES + e] = eng_stall_job[e];
  end

  assign eng_counters[ENG_COUNTERS-1:ENG_BASE] = {
    stat_clock_ends, stat_timeout_ends, stat_reset_ends, stat_gap_ends, stat_gap_reports, stat_binds, lane_state
  };
  assign tx_counters = {clock_losses, tx_credit_frames, tx_frames};

  stat_snapshot #(.COUNT(ENG_COUNTERS)) eng_snapshot (
    .src_clk(eng_clk), .src_rst(eng_rst), .src_value(eng_counters),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_target(snap_target[0]),
    .dst_select(snap_select[$clog2(ENG_COUNTERS)-1:0]),
    .dst_req(snap_req[0]), .dst_ack(snap_ack[0]), .dst_keep(eng_keep), .dst_shadow(eng_shadows)
  );

  stat_snapshot #(.COUNT(12)) tx_snapshot (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_value(tx_counters),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_target(snap_target[1]), .dst_select(snap_select[3:0]),
    .dst_req(snap_req[1]), .dst_ack(snap_ack[1]), .dst_keep(tx_keep), .dst_shadow(tx_shadows)
  );

  // leaves: four engines each, the four ports, the dispatcher
  logic [31:0] engine_word [ENGINES];
  logic [31:0] port_word [PORTS];
  logic [31:0] dispatch_word;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_word
    always_comb begin
      engine_word[e] = '0;
      for (int k = 0; k < 6; k++)
        engine_word[e] |= kept(eng_shadows[k * ENGINES + e], eng_keep[k * ENGINES + e]);
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_port_word
    always_comb begin
      port_word[n] = kept(eng_shadows[ENG_BASE + n], eng_keep[ENG_BASE + n]);
      for (int k = 0; k < 5; k++)
        port_word[n] |= kept(rx_shadows[n][k], rx_keep[n][k]);
      for (int k = 0; k < 3; k++)
        port_word[n] |= kept(tx_shadows[4 * k + n], tx_keep[4 * k + n]);
    end
  end

  always_comb begin
    dispatch_word = '0;
    for (int k = 4; k < 16; k++)
      dispatch_word |= kept(eng_shadows[ENG_BASE + k], eng_keep[ENG_BASE + k]);
  end

  for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
    for (genvar m = 0; m < 4; m++) begin : g_member
      if (l < ENGINE_LEAVES && 4 * l + m < ENGINES) begin : g_engine
        assign leaves[l][m] = engine_word[4 * l + m];
      end else if (l == ENGINE_LEAVES) begin : g_port
        assign leaves[l][m] = port_word[m];
      end else if (l == ENGINE_LEAVES + 1 && m == 0) begin : g_dispatch
        assign leaves[l][m] = dispatch_word;
      end else begin : g_unused
        assign leaves[l][m] = '0;
      end
    end
  end

  // the plain registers join as the last input of the tree, so the SPI slave reads everything from it
  ctl_gather #(.WIDTH(32), .LEAVES(LEAVES)) gather (
    .in(leaves), .extra(register_rdata), .select(snap_leaf), .out(access_rdata)
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_rx
    stat_snapshot #(.COUNT(5)) rx_snapshot (
      .src_clk(rx_clk[n]), .src_rst(rx_rst[n]),
      .src_value({rx_lane_resets[n], rx_gaps[n], rx_dropped[n], rx_fcs_errors[n], rx_frames[n]}),
      .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_target(snap_target[2 + n]), .dst_select(snap_select[2:0]),
      .dst_req(snap_req[2 + n]), .dst_ack(snap_ack[2 + n]), .dst_keep(rx_keep[n]),
      .dst_shadow(rx_shadows[n])
    );

    // configuration out
    ctl_hold_crossing #(.WIDTH(48), .RESET_VALUE({16'h0200, 32'(n)})) mac_rx_crossing (
      .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(port_mac[n]), .src_update(port_mac_update[n]),
      .dst_clk(rx_clk[n]), .dst_rst(rx_rst[n]), .dst_value(port_mac_rx[n])
    );

    ctl_hold_crossing #(.WIDTH(48), .RESET_VALUE({16'h0200, 32'(n)})) mac_tx_crossing (
      .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(port_mac[n]), .src_update(port_mac_update[n]),
      .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_value(port_mac_tx[n])
    );

    ctl_sync enable_sync (.clk(tx_clk), .rst(tx_rst), .d(port_enable[n]), .q(port_enable_tx[n]));
  end

  ctl_hold_crossing #(.WIDTH(32), .RESET_VALUE(32'd2000)) job_timeout_crossing (
    .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(job_timeout_value), .src_update(job_timeout_update),
    .dst_clk(eng_clk), .dst_rst(eng_rst), .dst_value(job_timeout)
  );

endmodule
