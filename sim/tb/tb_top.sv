module tb_top #(
  parameter int LAZY_DEPTH = 2,
  parameter int FLASH_BUSY_LIMIT = 150_000_000
) (
  input  logic       osc_clk,
  input  logic       board_rst_n,

  input  logic       rxc [4],
  input  logic [3:0] rxd [4],
  input  logic       rx_ctl [4],
  output logic       txc [4],
  output logic [3:0] txd [4],
  output logic       tx_ctl [4],
  output logic       phy_rst_n [4],
  input  logic       phy_int_n [4],

  output logic       mdc_left,
  output logic       mdio_left_seen,
  input  logic       mdio_left_low,
  output logic       mdc_right,
  output logic       mdio_right_seen,
  input  logic       mdio_right_low,

  input  logic       bc_sck,
  input  logic       bc_cs_n,
  input  logic       bc_mosi,
  output logic       bc_miso,
  output logic       bc_int_n,

  output logic       flash_sck,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,

  output logic       ctl_rst,
  output logic       tx_rst,
  output logic       eng_rst,
  output logic       rx_rst [4],
  output logic [7:0] engine_idle,
  output logic [3:0] lazy_depth
);

  // the PHYs pull the MDIO lines low, the board holds them high
  tri1 mdio_left, mdio_right;
  assign mdio_left = mdio_left_low ? 1'b0 : 1'bz;
  assign mdio_right = mdio_right_low ? 1'b0 : 1'bz;
  assign mdio_left_seen = mdio_left;
  assign mdio_right_seen = mdio_right;

  tri1 miso;
  assign bc_miso = miso;

  logic flash_wp_n, flash_hold_n;
  logic [3:0] led_link, led_act;

  // TB_ENGINES builds the card with another engine count than its default
`ifdef TB_NETLIST
  montero_top dut (
`elsif TB_ENGINES
  montero_top #(.ENGINES(`TB_ENGINES), .LAZY_DEPTH(LAZY_DEPTH), .FLASH_BUSY_LIMIT(FLASH_BUSY_LIMIT)) dut (
`else
  montero_top #(.LAZY_DEPTH(LAZY_DEPTH), .FLASH_BUSY_LIMIT(FLASH_BUSY_LIMIT)) dut (
`endif
    .osc_clk      (osc_clk),
    .board_rst_n  (board_rst_n),
    .phy0_rxc     (rxc[0]),
    .phy0_rxd     (rxd[0]),
    .phy0_rx_ctl  (rx_ctl[0]),
    .phy0_txc     (txc[0]),
    .phy0_txd     (txd[0]),
    .phy0_tx_ctl  (tx_ctl[0]),
    .phy0_rst_n   (phy_rst_n[0]),
    .phy0_int_n   (phy_int_n[0]),
    .phy1_rxc     (rxc[1]),
    .phy1_rxd     (rxd[1]),
    .phy1_rx_ctl  (rx_ctl[1]),
    .phy1_txc     (txc[1]),
    .phy1_txd     (txd[1]),
    .phy1_tx_ctl  (tx_ctl[1]),
    .phy1_rst_n   (phy_rst_n[1]),
    .phy1_int_n   (phy_int_n[1]),
    .phy2_rxc     (rxc[2]),
    .phy2_rxd     (rxd[2]),
    .phy2_rx_ctl  (rx_ctl[2]),
    .phy2_txc     (txc[2]),
    .phy2_txd     (txd[2]),
    .phy2_tx_ctl  (tx_ctl[2]),
    .phy2_rst_n   (phy_rst_n[2]),
    .phy2_int_n   (phy_int_n[2]),
    .phy3_rxc     (rxc[3]),
    .phy3_rxd     (rxd[3]),
    .phy3_rx_ctl  (rx_ctl[3]),
    .phy3_txc     (txc[3]),
    .phy3_txd     (txd[3]),
    .phy3_tx_ctl  (tx_ctl[3]),
    .phy3_rst_n   (phy_rst_n[3]),
    .phy3_int_n   (phy_int_n[3]),
    .mdc_left     (mdc_left),
    .mdio_left    (mdio_left),
    .mdc_right    (mdc_right),
    .mdio_right   (mdio_right),
    .bc_sck       (bc_sck),
    .bc_cs_n      (bc_cs_n),
    .bc_mosi      (bc_mosi),
    .bc_miso      (miso),
    .bc_int_n     (bc_int_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .flash_miso   (flash_miso),
    .led_link     (led_link),
    .led_act      (led_act)
  );

  // the flash clock leaves through USRMCLK, which has no port at the top level
  assign flash_sck = dut.flash_clock.MCLK && dut.flash_clock.MCLK_DRIVEN;

  // domain resets, so that a test can place an access right after a release
  assign ctl_rst = dut.ctl_rst;
  assign tx_rst = dut.tx_rst;
  assign eng_rst = dut.eng_rst;
  // engines that could take a job, for the rate reports only
  assign engine_idle = 8'(dut.job_idle);

  // The model must run at the depth the engines were built with, which the harness checks at boot.
  // A netlist keeps no parameters, so there the depth given to this module stands for the card's.
`ifdef TB_NETLIST
  assign lazy_depth = 4'(LAZY_DEPTH);
`else
  assign lazy_depth = 4'(dut.engines[0].engine.LAZY_DEPTH);
`endif

  // Each bind goes to the harness with its lane, the job's tag and whether the engine runs it with
  // the dictionary off, which job_dict_off shows in the cycle after the grant. The netlist keeps
  // neither bus.
`ifndef TB_NETLIST
  import "DPI-C" function void tb_job_bound(input int lane, input int tag, input int dict_off);

  logic        bound;
  logic [2:0]  bound_lane;
  logic [31:0] bound_tag;

  always_ff @(posedge dut.eng_clk) begin
    bound <= 1'b0;
    if (!dut.eng_rst)
      for (int l = 0; l < 8; l++)
        if (dut.dispatch.bind_grant[l]) begin
          bound      <= 1'b1;
          bound_lane <= 3'(l);
          bound_tag  <= dut.dispatch.bind_tag[l];
        end
    if (bound && !dut.eng_rst)
      for (int e = 0; e < $bits(dut.dispatch.job_start); e++)
        if (dut.dispatch.job_start[e]) tb_job_bound(int'(bound_lane), int'(bound_tag), int'(dut.dispatch.job_dict_off[e]));
  end
`endif

  for (genvar n = 0; n < 4; n++) begin : rx_reset
    assign rx_rst[n] = dut.rx_rst[n];
  end

  // The lane readers take the token after an open entry (one with tok_eof low) without looking at
  // its kind, so the port must offer no skip, reset or cut token in the cycle after it. The netlist
  // of the gate-level run has no token buses to look at.
`ifndef TB_NETLIST
  for (genvar n = 0; n < 4; n++) begin : token_rule
    for (genvar l = 0; l < 2; l++) begin : lane
      logic open_entry;

      always_ff @(posedge dut.eng_clk) begin
        open_entry <= !dut.eng_rst && dut.tok_valid[n][l] && dut.tok_ready[n][l] &&
                      dut.tok_kind[n][l] == montero_pkg::TOK_ENTRY && !dut.tok_eof[n][l];
        if (open_entry && !dut.eng_rst && dut.tok_valid[n][l] && dut.tok_kind[n][l] != montero_pkg::TOK_ENTRY)
          $fatal(1, "port %0d lane %0d offers a token of kind %0d right after an open entry", n, l,
                 dut.tok_kind[n][l]);
      end
    end
  end
`endif

endmodule
