`timescale 1ps / 1ps
module xcheck_top;
  reg osc_clk = 0, board_rst_n = 0;
  reg [3:0] rxc = 0;
  reg bc_sck = 0, bc_cs_n = 1, bc_mosi = 0;
  integer samples = 0, unknown = 0, reported = 0;
  time released;

  always #20000 osc_clk = !osc_clk;
  always #4000 rxc[0] = !rxc[0];
  always #3999 rxc[1] = !rxc[1];
  always #4001 rxc[2] = !rxc[2];
  always #3998 rxc[3] = !rxc[3];

  // the PHYs and the board pull the shared lines high
  tri1 mdio_left, mdio_right, bc_miso;

  wire [3:0] txc, tx_ctl, phy_rst_n, led_link, led_act;
  wire [3:0] txd0, txd1, txd2, txd3;
  wire mdc_left, mdc_right, bc_int_n, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  montero_top dut (
    .osc_clk(osc_clk), .board_rst_n(board_rst_n),
    .phy0_rxc(rxc[0]), .phy0_rxd(4'h0), .phy0_rx_ctl(1'b0), .phy0_txc(txc[0]), .phy0_txd(txd0),
    .phy0_tx_ctl(tx_ctl[0]), .phy0_rst_n(phy_rst_n[0]), .phy0_int_n(1'b1),
    .phy1_rxc(rxc[1]), .phy1_rxd(4'h0), .phy1_rx_ctl(1'b0), .phy1_txc(txc[1]), .phy1_txd(txd1),
    .phy1_tx_ctl(tx_ctl[1]), .phy1_rst_n(phy_rst_n[1]), .phy1_int_n(1'b1),
    .phy2_rxc(rxc[2]), .phy2_rxd(4'h0), .phy2_rx_ctl(1'b0), .phy2_txc(txc[2]), .phy2_txd(txd2),
    .phy2_tx_ctl(tx_ctl[2]), .phy2_rst_n(phy_rst_n[2]), .phy2_int_n(1'b1),
    .phy3_rxc(rxc[3]), .phy3_rxd(4'h0), .phy3_rx_ctl(1'b0), .phy3_txc(txc[3]), .phy3_txd(txd3),
    .phy3_tx_ctl(tx_ctl[3]), .phy3_rst_n(phy_rst_n[3]), .phy3_int_n(1'b1),
    .mdc_left(mdc_left), .mdio_left(mdio_left), .mdc_right(mdc_right), .mdio_right(mdio_right),
    .bc_sck(bc_sck), .bc_cs_n(bc_cs_n), .bc_mosi(bc_mosi), .bc_miso(bc_miso), .bc_int_n(bc_int_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
    .flash_miso(1'b1), .led_link(led_link), .led_act(led_act)
  );

  wire [47:0] outputs = {txc, tx_ctl, txd0, txd1, txd2, txd3, phy_rst_n, led_link, led_act, mdc_left, mdc_right,
                         mdio_left, mdio_right, bc_miso, bc_int_n, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};
  wire in_reset = dut.ctl_rst !== 1'b0 || dut.tx_rst !== 1'b0 || dut.eng_rst !== 1'b0;

  // every output sampled each nanosecond once the three card domains have left reset
  always #1000 if (!in_reset && released != 0) begin
    samples = samples + 1;
    if (^outputs === 1'bx) begin
      unknown = unknown + 1;
      if (reported < 10) begin
        $display("xcheck_top: unknown output at %0t ps: %b", $time, outputs);
        reported = reported + 1;
      end
    end
  end

  // the flip-flops of the device follow the level of an asynchronous set, but a simulator needs an edge,
  // and a reset held from time zero has none. The card reset is therefore held low for the first picosecond.
  // The flat netlist may name the card reset's net after any synchronizer that takes it, and only the
  // net that drives the others can be forced, so every such name is held.
  initial begin
    force dut.card_rst = 1'b0;
    force dut.\ctl_reset_sync.rst_in = 1'b0;
    force dut.\card_tx_reset_sync.rst_in = 1'b0;
    force dut.\card_eng_reset_sync.rst_in = 1'b0;
    #1 release dut.card_rst;
    release dut.\ctl_reset_sync.rst_in ;
    release dut.\card_tx_reset_sync.rst_in ;
    release dut.\card_eng_reset_sync.rst_in ;
  end

  initial begin
    released = 0;
    #2000000 board_rst_n = 1;
    wait (!in_reset);
    released = $time;
    $display("xcheck_top: card domains out of reset at %0t ps", released);
    #(`XCHECK_RUN_PS);
    if (samples == 0) $display("xcheck_top: FAIL, no sample taken");
    else if (unknown != 0) $display("xcheck_top: FAIL, %0d of %0d samples hold an unknown output", unknown, samples);
    else $display("xcheck_top: PASS, %0d samples after the release, no unknown output", samples);
    $finish;
  end

  initial begin
    #(`XCHECK_LIMIT_PS);
    if (released == 0) begin
      $display("xcheck_top: FAIL, the card domains did not leave reset");
      $finish;
    end
  end
endmodule
