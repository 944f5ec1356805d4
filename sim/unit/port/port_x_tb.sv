`timescale 1ns / 1ps

// four-state check: after the card reset no control output of the port may be unknown
module port_x_tb;
  import montero_pkg::*;

  logic tx_clk = 1'b0;
  logic tx_clk_90 = 1'b0;
  logic eng_clk = 1'b0;
  logic rxc = 1'b0;

  always #4 tx_clk = !tx_clk;
  always #4 rxc = !rxc;
  always #5.556 eng_clk = !eng_clk;
  always @(tx_clk) tx_clk_90 <= #2 tx_clk;

  logic              card_rst = 1'b1;
  logic              tx_rst = 1'b1;
  logic              eng_rst = 1'b1;
  logic [1:0]        tok_valid;
  tok_kind_t [1:0]   tok_kind;
  logic [1:0][8:0]   tok_entry;
  logic [1:0]        tok_eof;
  logic [1:0][15:0]  tok_from;
  logic [1:0][15:0]  tok_to;
  logic              txq_ready;
  logic              txq_drained;
  logic              txc;
  logic [3:0]        txd;
  logic              tx_ctl;
  logic              rx_clk;
  logic              rx_rst;
  logic              rx_clock_present;
  logic [1:0][3:0]   lane_generation;
  logic [1:0][15:0]  lane_consumed;
  logic [31:0]       rx_frames, rx_fcs_errors, rx_dropped, rx_gaps, rx_lane_resets;
  logic [31:0]       tx_frames, tx_credit_frames, clock_losses;
  logic              led_link;
  logic              led_act;

  gig_port #(.ACTIVITY_BITS(8)) dut (
    .rxc (rxc), .rxd (4'd0), .rx_ctl (1'b0), .txc (txc), .txd (txd), .tx_ctl (tx_ctl),
    .tx_clk (tx_clk), .tx_clk_90 (tx_clk_90), .eng_clk (eng_clk),
    .card_rst (card_rst), .card_rst_tx (card_rst), .card_rst_eng (card_rst), .tx_rst (tx_rst), .eng_rst (eng_rst), .rx_clk (rx_clk), .rx_rst (rx_rst),
    .port_enable (1'b1), .port_enable_tx (1'b1),
    .port_mac_rx (48'h02_4D_42_00_00_01), .port_mac_tx (48'h02_4D_42_00_00_01),
    .credit_enable (1'b1), .tok_valid (tok_valid), .tok_kind (tok_kind), .tok_entry (tok_entry),
    .tok_eof (tok_eof), .tok_from (tok_from), .tok_to (tok_to), .tok_ready (2'b11),
    .txq_valid (1'b0), .txq_ready (txq_ready), .txq_data (16'd0), .txq_two (1'b0),
    .txq_last (1'b0),
    .txq_drained (txq_drained), .rx_clock_present (rx_clock_present),
    .lane_generation (lane_generation), .lane_consumed (lane_consumed),
    .rx_frames (rx_frames), .rx_fcs_errors (rx_fcs_errors), .rx_dropped (rx_dropped),
    .rx_gaps (rx_gaps), .rx_lane_resets (rx_lane_resets), .tx_frames (tx_frames), .tx_credit_frames (tx_credit_frames),
    .clock_losses (clock_losses), .led_link (led_link), .led_act (led_act)
  );

  int unknown;

  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      $display("unknown %s at %0t", name, $time);
      unknown++;
    end
  endtask

  initial begin
    #200 card_rst = 1'b0;
    @(negedge tx_clk) tx_rst = 1'b0;
    @(negedge eng_clk) eng_rst = 1'b0;
    repeat (3000) begin
      @(negedge tx_clk);
      check("tok_valid", tok_valid);
      check("txq_ready", txq_ready);
      check("txq_drained", txq_drained);
      check("txd, tx_ctl", {txd, tx_ctl});
      check("rx_rst", rx_rst);
      check("rx_clock_present", rx_clock_present);
      check("lane_generation", lane_generation);
      check("leds", {led_link, led_act});
      check("counters", {tx_frames, tx_credit_frames});
      check("receive counters", {rx_frames, rx_lane_resets});
      if (tx_clk_90) check("txc", txc);
    end
    if (lane_generation != {4'd1, 4'd1}) begin
      $display("lanes did not start, generations %h", lane_generation);
      unknown++;
    end
    if (unknown == 0) $display("RESULT four_state PASS");
    else              $display("RESULT four_state FAIL (%0d unknown samples)", unknown);
    $finish;
  end

endmodule
