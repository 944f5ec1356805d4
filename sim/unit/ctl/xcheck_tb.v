`timescale 1ns / 1ps
module xcheck_tb;
  reg ctl_clk = 0, eng_clk = 0, tx_clk = 0;
  reg [3:0] rx_clk = 0;
  reg ctl_rst = 1, eng_rst_in = 1, tx_rst_in = 1;
  reg [3:0] rx_rst = 4'hF;
  integer sample, unknown;

  always #10 ctl_clk = !ctl_clk;
  always #5.556 eng_clk = !eng_clk;
  always #4 tx_clk = !tx_clk;
  always #4.001 rx_clk[0] = !rx_clk[0];
  always #3.999 rx_clk[1] = !rx_clk[1];
  always #4.003 rx_clk[2] = !rx_clk[2];
  always #3.997 rx_clk[3] = !rx_clk[3];

  wire bc_miso, bc_miso_oe, bc_int_n, mdc_left, mdio_left_out, mdio_left_oe, mdc_right, mdio_right_out;
  wire mdio_right_oe, eng_reset_request, eng_rst, tx_reset_request, tx_rst, flash_cs_n, flash_clk, flash_clk_ts, flash_mosi;
  wire flash_wp_n, flash_hold_n, inst_valid, load_running, reload_draining, dict_valid;
  wire [3:0] phy_rst_n, port_enable, port_enable_tx;
  wire [1:0] dict_state;
  wire [191:0] port_mac_rx, port_mac_tx;
  wire [31:0] job_timeout, drain_timeout;
  wire [1:0] inst_sel;
  wire [16:0] inst_addr;
  wire [17:0] inst_data;

  ctl_tb_top dut (
    .ctl_clk(ctl_clk), .ctl_rst(ctl_rst), .eng_clk(eng_clk), .eng_rst_in(eng_rst_in), .tx_clk(tx_clk),
    .tx_rst_in(tx_rst_in), .rx_clk(rx_clk), .rx_rst(rx_rst),
    .bc_sck(1'b0), .bc_cs_n(1'b1), .bc_mosi(1'b0), .bc_miso(bc_miso), .bc_miso_oe(bc_miso_oe), .bc_int_n(bc_int_n),
    .mdc_left(mdc_left), .mdio_left_out(mdio_left_out), .mdio_left_oe(mdio_left_oe), .mdio_left_in(1'b1),
    .mdc_right(mdc_right), .mdio_right_out(mdio_right_out), .mdio_right_oe(mdio_right_oe), .mdio_right_in(1'b1),
    .phy_rst_n(phy_rst_n), .phy_int_n(4'hF), .pll0_locked(1'b1), .pll1_locked(1'b1), .rx_clock_present(4'hF),
    .eng_reset_request(eng_reset_request), .eng_rst(eng_rst),
    .tx_reset_request(tx_reset_request), .tx_rst(tx_rst), .port_enable(port_enable),
    .port_enable_tx(port_enable_tx), .port_mac_rx(port_mac_rx), .port_mac_tx(port_mac_tx), .job_timeout(job_timeout),
    .drain_timeout(drain_timeout),
    .rx_frames(128'd0), .rx_fcs_errors(128'd0), .rx_dropped(128'd0), .rx_gaps(128'd0), .tx_frames(128'd0),
    .tx_credit_frames(128'd0), .clock_losses(128'd0), .lane_state(128'd0),
    .rx_lane_resets(128'd0), .stat_binds(128'd0), .stat_gap_reports(128'd0), .stat_gap_ends(32'd0),
    .stat_reset_ends(32'd0), .stat_timeout_ends(32'd0), .stat_clock_ends(32'd0), .stat_reload_ends(32'd0), .eng_jobs(256'd0), .eng_bytes(256'd0),
    .eng_stall_verify(256'd0), .eng_stall_input(256'd0), .eng_stall_output(256'd0), .eng_stall_job(256'd0),
    .flash_cs_n(flash_cs_n), .flash_clk(flash_clk), .flash_clk_ts(flash_clk_ts), .flash_mosi(flash_mosi),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .flash_miso(1'b1),
    .dict_state(dict_state), .inst_valid(inst_valid), .inst_sel(inst_sel), .inst_addr(inst_addr),
    .inst_data(inst_data), .load_running(load_running), .reload_draining(reload_draining),
    .old_jobs_idle(1'b1), .dict_valid(dict_valid)
  );

  wire [63:0] control = {bc_miso, bc_miso_oe, bc_int_n, mdc_left, mdio_left_out, mdio_left_oe, mdc_right,
                         mdio_right_out, mdio_right_oe, eng_reset_request, eng_rst, tx_reset_request, tx_rst, flash_cs_n, flash_clk,
                         flash_clk_ts, flash_mosi, flash_wp_n, flash_hold_n, inst_valid, load_running, reload_draining, dict_valid,
                         phy_rst_n, port_enable, port_enable_tx, dict_state, inst_sel, 16'd0};

  initial begin
    unknown = 0;
    #200;
    {eng_rst_in, tx_rst_in, rx_rst} = 0;
    @(posedge ctl_clk);
    #1 ctl_rst = 0;
    for (sample = 0; sample < 2000; sample = sample + 1) begin
      @(negedge ctl_clk);
      if (^control === 1'bx || ^job_timeout === 1'bx || ^drain_timeout === 1'bx || ^port_mac_rx === 1'bx || ^port_mac_tx === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4)
          $display("xcheck_tb: unknown control output at %0t ns: %b", $time, control);
      end
    end
    if (unknown == 0)
      $display("xcheck_tb: PASS, no unknown control output in 40 us after reset");
    else
      $display("xcheck_tb: FAIL, %0d samples with unknown outputs", unknown);
    $finish;
  end
endmodule
