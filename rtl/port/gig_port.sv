module gig_port
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int LOST_CYCLES = 125,
  parameter int STEADY_CYCLES = 1250,
  parameter int CREDIT_PERIOD = 12500,
  parameter int ACTIVITY_BITS = 21
) (
  // PHY
  input  logic                    rxc,
  input  logic [3:0]              rxd,
  input  logic                    rx_ctl,
  output logic                    txc,
  output logic [3:0]              txd,
  output logic                    tx_ctl,

  // clocks and resets
  input  logic                    tx_clk,
  input  logic                    tx_clk_90,
  input  logic                    eng_clk,
  input  logic                    card_rst,
  input  logic                    card_rst_tx,
  input  logic                    card_rst_eng,
  input  logic                    tx_rst,
  input  logic                    eng_rst,
  output logic                    rx_clk,
  output logic                    rx_rst,

  // configuration
  input  logic                    port_enable,
  input  logic                    port_enable_tx,
  input  logic [47:0]             port_mac_rx,
  input  logic [47:0]             port_mac_tx,

  // lane token streams
  input  logic                    credit_enable,
  output logic [LANES-1:0]        tok_valid,
  output tok_kind_t [LANES-1:0]   tok_kind,
  output logic [LANES-1:0][8:0]   tok_entry,
  output logic [LANES-1:0]        tok_eof,
  output logic [LANES-1:0][15:0]  tok_from,
  output logic [LANES-1:0][15:0]  tok_to,
  input  logic [LANES-1:0]        tok_ready,

  // transmit queue
  input  logic                    txq_valid,
  output logic                    txq_ready,
  input  logic [15:0]             txq_data,
  input  logic                    txq_two,
  input  logic                    txq_last,
  output logic                    txq_drained,

  // status
  output logic                    rx_clock_present,
  output logic [LANES-1:0][3:0]   lane_generation,
  output logic [LANES-1:0][15:0]  lane_consumed,
  output logic [31:0]             rx_frames,
  output logic [31:0]             rx_fcs_errors,
  output logic [31:0]             rx_dropped,
  output logic [31:0]             rx_gaps,
  output logic [31:0]             rx_lane_resets,
  output logic [31:0]             tx_frames,
  output logic [31:0]             tx_credit_frames,
  output logic [31:0]             clock_losses,
  output logic                    led_link,
  output logic                    led_act
);

  logic [7:0] rx_data;
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] tx_data;
  logic       tx_en;
  logic       tx_er;

  rgmii_rx rgmii_in (
    .rxc     (rxc),
    .rxd     (rxd),
    .rx_ctl  (rx_ctl),
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .rx_dv   (rx_dv),
    .rx_er   (rx_er)
  );

  port_core #(
    .LOST_CYCLES   (LOST_CYCLES),
    .STEADY_CYCLES (STEADY_CYCLES),
    .CREDIT_PERIOD (CREDIT_PERIOD),
    .ACTIVITY_BITS (ACTIVITY_BITS)
  ) core (.*);

  rgmii_tx rgmii_out (
    .tx_clk    (tx_clk),
    .tx_clk_90 (tx_clk_90),
    .tx_data   (tx_data),
    .tx_en     (tx_en),
    .tx_er     (tx_er),
    .txc       (txc),
    .txd       (txd),
    .tx_ctl    (tx_ctl)
  );

endmodule
