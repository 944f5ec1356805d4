module io_proof_phy (
  input  logic       rxc,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,
  output logic       txc,
  output logic [3:0] txd,
  output logic       tx_ctl,
  input  logic       tx_clk,
  input  logic       tx_clk_90,
  input  logic       tx_rst,
  output logic       rx_seen
);

  // receive cells
  logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;
  assign rx_pins = {rx_ctl, rxd};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : rx_cells
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(rx_pins[bit_index]), .Z(rx_delayed[bit_index]));
    IDDRX1F capture (.D(rx_delayed[bit_index]), .SCLK(rxc), .RST(1'b0),
                     .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index]));
  end

  logic [9:0] rx_sum;
  always_ff @(posedge rxc) rx_sum <= {rx_sum[8:0], ^rx_sum[9:8]} ^ {rx_fall, rx_rise};
  assign rx_seen = rx_sum[9];

  // transmit cells
  logic [9:0] pattern;
  always_ff @(posedge tx_clk) begin
    if (tx_rst) pattern <= 10'h001;
    else        pattern <= {pattern[8:0], pattern[9] ^ pattern[6]};
  end

  logic [4:0] tx_pins;
  assign {tx_ctl, txd} = tx_pins;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : tx_cells
    ODDRX1F launch (.D0(pattern[bit_index]), .D1(pattern[bit_index + 5]), .SCLK(tx_clk), .RST(tx_rst),
                    .Q(tx_pins[bit_index]));
  end

  ODDRX1F forward (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk_90), .RST(1'b0), .Q(txc));

endmodule

module io_proof (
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

  // clocks and resets, the same cells as montero_top
  logic tx_clk, tx_clk_90, ctl_clk, eng_clk, pll0_locked, pll1_locked;
  logic card_rst, ctl_rst, tx_rst, eng_rst;

  clock_gen clock_gen (
    .osc_clk     (osc_clk),
    .tx_clk      (tx_clk),
    .tx_clk_90   (tx_clk_90),
    .ctl_clk     (ctl_clk),
    .eng_clk     (eng_clk),
    .pll0_locked (pll0_locked),
    .pll1_locked (pll1_locked)
  );

  assign card_rst = !board_rst_n || !pll0_locked || !pll1_locked;

  reset_sync ctl_reset_sync (.clk(ctl_clk), .rst_in(card_rst), .request(1'b0), .rst_out(ctl_rst));
  reset_sync tx_reset_sync  (.clk(tx_clk),  .rst_in(card_rst), .request(1'b0), .rst_out(tx_rst));
  reset_sync eng_reset_sync (.clk(eng_clk), .rst_in(card_rst), .request(1'b0), .rst_out(eng_rst));

  // RGMII
  logic [3:0] rx_seen;

  io_proof_phy phy0 (.rxc(phy0_rxc), .rxd(phy0_rxd), .rx_ctl(phy0_rx_ctl), .txc(phy0_txc), .txd(phy0_txd),
                     .tx_ctl(phy0_tx_ctl), .tx_clk, .tx_clk_90, .tx_rst, .rx_seen(rx_seen[0]));
  io_proof_phy phy1 (.rxc(phy1_rxc), .rxd(phy1_rxd), .rx_ctl(phy1_rx_ctl), .txc(phy1_txc), .txd(phy1_txd),
                     .tx_ctl(phy1_tx_ctl), .tx_clk, .tx_clk_90, .tx_rst, .rx_seen(rx_seen[1]));
  io_proof_phy phy2 (.rxc(phy2_rxc), .rxd(phy2_rxd), .rx_ctl(phy2_rx_ctl), .txc(phy2_txc), .txd(phy2_txd),
                     .tx_ctl(phy2_tx_ctl), .tx_clk, .tx_clk_90, .tx_rst, .rx_seen(rx_seen[2]));
  io_proof_phy phy3 (.rxc(phy3_rxc), .rxd(phy3_rxd), .rx_ctl(phy3_rx_ctl), .txc(phy3_txc), .txd(phy3_txd),
                     .tx_ctl(phy3_tx_ctl), .tx_clk, .tx_clk_90, .tx_rst, .rx_seen(rx_seen[3]));

  // slow pins on ctl_clk, every input taken into its I/O cell with the reset of the design
  logic [7:0] ctl_count;
  logic [9:0] ctl_registered, ctl_inputs;

  input_register sck_register (.clk(ctl_clk), .rst(1'b0), .pad(bc_sck), .q(ctl_registered[0]));
  input_register #(.RESET_VALUE(1'b1)) cs_register (.clk(ctl_clk), .rst(1'b0), .pad(bc_cs_n), .q(ctl_registered[1]));
  input_register mosi_register (.clk(ctl_clk), .rst(1'b0), .pad(bc_mosi), .q(ctl_registered[2]));
  input_register mdio_left_register (.clk(ctl_clk), .rst(ctl_rst), .pad(mdio_left), .q(ctl_registered[3]));
  input_register mdio_right_register (.clk(ctl_clk), .rst(ctl_rst), .pad(mdio_right), .q(ctl_registered[4]));
  input_register #(.RESET_VALUE(1'b1)) flash_miso_register (.clk(ctl_clk), .rst(ctl_rst), .pad(flash_miso),
                                                           .q(ctl_registered[5]));

  logic [3:0] interrupt_pins;
  assign interrupt_pins = {phy3_int_n, phy2_int_n, phy1_int_n, phy0_int_n};

  for (genvar phy = 0; phy < 4; phy++) begin : interrupt_registers
    input_register #(.RESET_VALUE(1'b1)) pin_register (.clk(ctl_clk), .rst(ctl_rst), .pad(interrupt_pins[phy]),
                                                       .q(ctl_registered[6 + phy]));
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) ctl_count <= '0;
    else         ctl_count <= ctl_count + 1'b1;
    // the flash MISO sample is used in the cycle after the edge that lowers SCK, as in the loader
    ctl_inputs <= {ctl_registered[9:6], ctl_count[0] ? ctl_inputs[5] : ctl_registered[5], ctl_registered[4:0]};
    bc_int_n <= ^ctl_inputs;
  end

  assign mdio_left  = ctl_count[1] ? ctl_count[2] : 1'bz;
  assign mdio_right = ctl_count[1] ? ctl_count[3] : 1'bz;
  assign bc_miso    = ctl_inputs[1] ? 1'bz : ctl_count[4];
  assign mdc_left   = ctl_count[0];
  assign mdc_right  = ctl_count[0];
  assign flash_cs_n   = ctl_count[7];
  assign flash_mosi   = ctl_count[5];
  assign flash_wp_n   = ctl_count[6];
  assign flash_hold_n = 1'b1;
  assign {phy3_rst_n, phy2_rst_n, phy1_rst_n, phy0_rst_n} = {4{!ctl_rst}};

  USRMCLK flash_clock (.USRMCLKI(ctl_count[0]), .USRMCLKTS(ctl_rst));

  // A Gray-coded count from eng_clk to tx_clk for the skew check. The count resets to 2, because
  // from 0 under the same synchronous reset its bit 1 equals the first Gray bit and Yosys merges
  // the two registers, which leaves the bus one bit short.
  logic [3:0] eng_count, tx_count;
  logic       tx_toggle;
  always_ff @(posedge eng_clk) eng_count <= eng_rst ? 4'd2 : eng_count + 1'b1;
  always_ff @(posedge tx_clk)  tx_toggle <= tx_rst  ? 1'b0 : ^tx_count;

  gray_sync #(.WIDTH(4)) count_sync (
    .src_clk   (eng_clk),
    .src_rst   (eng_rst),
    .src_count (eng_count),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_rst),
    .dst_count (tx_count)
  );

  // every LED leaves a tx_clk register, as in the ports
  always_ff @(posedge tx_clk) begin
    led_link <= rx_seen;
    led_act  <= {eng_count[3], tx_toggle, ctl_count[7], pll0_locked && pll1_locked};
  end

endmodule
