module ctl_top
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
  input  logic [PORTS-1:0]             rx_clock_present,
  input  logic                         reload_draining,

  input  logic [1:0]                   dict_state,
  input  logic                         load_done,
  input  logic                         load_failed,
  input  logic [7:0]                   load_status,
  output logic                         reload_request,
  input  logic [15:0]                  dict_version,
  input  logic [31:0]                  dict_crc,

  output logic                         flash_cs_n,
  output logic                         flash_clk,
  output logic                         flash_clk_ts,
  output logic                         flash_mosi,
  input  logic                         flash_miso_sample,
  input  logic                         loader_cs_n,
  input  logic                         loader_clk,
  input  logic                         loader_clk_ts,
  input  logic                         loader_mosi,
  input  logic                         load_ready,
  input  logic                         load_owns,
  output logic                         window_busy,

  output logic                         eng_reset_request,
  output logic                         tx_reset_request,
  output logic [PORTS-1:0]             port_enable,
  output logic [PORTS-1:0]             port_enable_tx,
  output logic [PORTS-1:0][47:0]       port_mac_rx,
  output logic [PORTS-1:0][47:0]       port_mac_tx,
  output logic [31:0]                  job_timeout,
  output logic [31:0]                  drain_timeout,

  output logic [ENGINES+2:0]           stat_eng_groups,
  output logic [2:0]                   stat_eng_member,
  output logic [PORTS-1:0]             stat_tx_groups,
  output logic [1:0]                   stat_tx_member,
  output logic [PORTS-1:0]             stat_rx_groups,
  output logic [PORTS-1:0][2:0]        stat_rx_member,
  output logic [2+PORTS-1:0]           stat_req,
  input  logic [2+PORTS-1:0]           stat_ack,
  input  logic [2+PORTS-1:0][31:0]     stat_shadow
);

  localparam int SNAPSHOTS = 2 + PORTS;
  localparam int ENG_GROUPS = ENGINES + 3;

  // status into ctl_clk
  logic eng_rst_seen, tx_rst_seen, pll0_seen, pll1_seen, draining_seen;
  logic [PORTS-1:0] rx_rst_seen, present_seen, interrupt_seen;

  ctl_sync #(.RESET_VALUE(1'b1)) eng_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(eng_rst), .q(eng_rst_seen));
  ctl_sync #(.RESET_VALUE(1'b1)) tx_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(tx_rst), .q(tx_rst_seen));
  ctl_sync pll0_sync (.clk(ctl_clk), .rst(ctl_rst), .d(pll0_locked), .q(pll0_seen));
  ctl_sync pll1_sync (.clk(ctl_clk), .rst(ctl_rst), .d(pll1_locked), .q(pll1_seen));
  ctl_sync draining_sync (.clk(ctl_clk), .rst(ctl_rst), .d(reload_draining), .q(draining_seen));

  for (genvar n = 0; n < PORTS; n++) begin : g_port_status
    ctl_sync #(.RESET_VALUE(1'b1)) rx_rst_sync (.clk(ctl_clk), .rst(ctl_rst), .d(rx_rst[n]), .q(rx_rst_seen[n]));
    ctl_sync present_sync (.clk(ctl_clk), .rst(ctl_rst), .d(rx_clock_present[n]), .q(present_seen[n]));
    ctl_sync #(.RESET_VALUE(1'b1), .IO_CELL(1'b1)) interrupt_sync (.clk(ctl_clk), .rst(ctl_rst), .d(phy_int_n[n]),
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
  logic [SNAPSHOTS-1:0] snap_load, snap_req, snap_idle, snap_ack;
  logic [3:0] snap_group;
  logic [2:0] snap_member;
  logic [2:0] read_source;
  logic eng_reset, tx_reset;
  logic [31:0] job_timeout_value, drain_timeout_value;
  logic job_timeout_update, drain_timeout_update;
  logic flash_cmd_write, flash_addr_write, flash_data_write, flash_data_fetch, flash_data_done;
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
    .reload_draining(draining_seen), .phy_interrupt(~interrupt_seen),
    .dict_state, .load_done, .load_failed, .load_status,
    .snap_load, .snap_group, .snap_member, .snap_req, .snap_idle, .snap_ack, .read_source,
    .eng_reset, .tx_reset, .port_enable, .reload_request,
    .job_timeout(job_timeout_value), .job_timeout_update,
    .drain_timeout(drain_timeout_value), .drain_timeout_update,
    .port_mac, .port_mac_update, .phy_reset, .irq,
    .mdio_start, .mdio_bus, .mdio_read, .mdio_phy, .mdio_register, .mdio_write_data,
    .mdio_done, .mdio_read_data,
    .flash_cmd_write, .flash_addr_write, .flash_data_write, .flash_data_fetch, .flash_data_done
  );

  assign eng_reset_request = eng_reset;
  assign tx_reset_request = tx_reset;
  assign phy_rst_n = ~phy_reset;
  assign bc_int_n = ~irq;

  // mdio buses
  // Commands run one at a time, so one master serves both buses and the idle bus sees MDC low and MDIO
  // released, as from an idle master of its own.
  logic mdc, mdio_out, mdio_oe;
  logic mdio_left_seen, mdio_right_seen;

  ctl_sync #(.IO_CELL(1'b1)) mdio_left_sync (.clk(ctl_clk), .rst(ctl_rst), .d(mdio_left_in), .q(mdio_left_seen));
  ctl_sync #(.IO_CELL(1'b1)) mdio_right_sync (.clk(ctl_clk), .rst(ctl_rst), .d(mdio_right_in), .q(mdio_right_seen));

  mdio_master mdio (
    .clk(ctl_clk), .rst(ctl_rst),
    .start(mdio_start), .read(mdio_read), .phy(mdio_phy), .register(mdio_register),
    .write_data(mdio_write_data), .done(mdio_done), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_bus ? mdio_right_seen : mdio_left_seen)
  );

  assign mdc_left = mdc && !mdio_bus;
  assign mdio_left_out = mdio_out && !mdio_bus;
  assign mdio_left_oe = mdio_oe && !mdio_bus;
  assign mdc_right = mdc && mdio_bus;
  assign mdio_right_out = mdio_out && mdio_bus;
  assign mdio_right_oe = mdio_oe && mdio_bus;

  // counter snapshots
  // The source half of each snapshot (ctl_stats) lies beside the counters. This half holds each
  // domain's select and request, and the read mux picks the domain's shadow once it is acknowledged.
  localparam int ENG_GROUP_BITS = $clog2(ENG_GROUPS);

  stat_request #(.GROUPS(ENG_GROUPS), .MEMBER_BITS(3)) eng_request (
    .clk(ctl_clk), .rst(ctl_rst), .load(snap_load[0]), .load_group(snap_group[ENG_GROUP_BITS-1:0]),
    .load_member(snap_member), .req(snap_req[0]), .idle(snap_idle[0]), .ack(snap_ack[0]),
    .groups(stat_eng_groups), .member(stat_eng_member), .dst_req(stat_req[0]), .src_ack(stat_ack[0])
  );

  stat_request #(.GROUPS(PORTS), .MEMBER_BITS(2)) tx_request (
    .clk(ctl_clk), .rst(ctl_rst), .load(snap_load[1]), .load_group(snap_group[1:0]),
    .load_member(snap_member[1:0]), .req(snap_req[1]), .idle(snap_idle[1]), .ack(snap_ack[1]),
    .groups(stat_tx_groups), .member(stat_tx_member), .dst_req(stat_req[1]), .src_ack(stat_ack[1])
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_rx_request
    stat_request #(.GROUPS(1), .MEMBER_BITS(3)) rx_request (
      .clk(ctl_clk), .rst(ctl_rst), .load(snap_load[2 + n]), .load_group(1'b0),
      .load_member(snap_member), .req(snap_req[2 + n]), .idle(snap_idle[2 + n]), .ack(snap_ack[2 + n]),
      .groups(stat_rx_groups[n]), .member(stat_rx_member[n]), .dst_req(stat_req[2 + n]),
      .src_ack(stat_ack[2 + n])
    );
  end

  // flash window and the loader's share of the flash pins
  logic [31:0] window_cmd, window_addr, window_data, window_status, bitstream;

  flash_window window (
    .clk(ctl_clk), .rst(ctl_rst),
    .cmd_write(flash_cmd_write), .addr_write(flash_addr_write), .data_write(flash_data_write),
    .data_fetch(flash_data_fetch), .data_done(flash_data_done), .write_data(access_wdata),
    .cmd_value(window_cmd), .addr_value(window_addr), .data_value(window_data), .status_value(window_status),
    .bitstream,
    .load_ready, .load_owns, .busy(window_busy),
    .loader_cs_n, .loader_clk, .loader_clk_ts, .loader_mosi,
    .flash_cs_n, .flash_clk, .flash_clk_ts, .flash_mosi, .miso_sample(flash_miso_sample)
  );

  // flash and identity registers, 0x0040 to 0x005C
  localparam logic [31:0] BUILD_VALUE = {16'd0, IMAGE_VERSION[7:0], 4'(LAZY_DEPTH), 4'(ENGINES)};

  logic [7:0][31:0] window_words;
  logic [31:0] window_word, window_rdata;

  assign window_words = {bitstream, dict_crc, {16'd0, dict_version}, BUILD_VALUE, window_status, window_data,
                         window_addr, window_cmd};

  ctl_mux #(.WIDTH(32), .SELECT_BITS(3)) window_mux (.in(window_words), .select(access_addr[4:2]), .out(window_word));

  always_ff @(posedge ctl_clk)
    window_rdata <= window_word;

  // read mux: the six shadows, the plain registers, then the flash and identity registers
  logic [7:0][31:0] read_words;

  assign read_words = {window_rdata, register_rdata, stat_shadow};

  ctl_mux #(.WIDTH(32), .SELECT_BITS(3)) read_mux (.in(read_words), .select(read_source), .out(access_rdata));

  for (genvar n = 0; n < PORTS; n++) begin : g_rx
    // configuration out
    // One held copy of a port's MAC address serves its receive and transmit domains, so a change
    // waits until both have stopped sampling.
    ctl_hold_crossing #(.WIDTH(48), .RESET_VALUE({16'h0200, 32'(n)}), .DESTINATIONS(2)) mac_crossing (
      .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(port_mac[n]), .src_update(port_mac_update[n]),
      .dst_clk({tx_clk, rx_clk[n]}), .dst_rst({tx_rst, rx_rst[n]}), .dst_value({port_mac_tx[n], port_mac_rx[n]})
    );

    ctl_sync #(.ASYNC_RESET(1'b0)) enable_sync (.clk(tx_clk), .rst(tx_rst), .d(port_enable[n]), .q(port_enable_tx[n]));
  end

  ctl_hold_crossing #(.WIDTH(32), .RESET_VALUE(32'd2000)) job_timeout_crossing (
    .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(job_timeout_value), .src_update(job_timeout_update),
    .dst_clk(eng_clk), .dst_rst(eng_rst), .dst_value(job_timeout)
  );

  ctl_hold_crossing #(.WIDTH(32), .RESET_VALUE(32'd20000)) drain_timeout_crossing (
    .src_clk(ctl_clk), .src_rst(ctl_rst), .src_value(drain_timeout_value), .src_update(drain_timeout_update),
    .dst_clk(eng_clk), .dst_rst(eng_rst), .dst_value(drain_timeout)
  );

endmodule
