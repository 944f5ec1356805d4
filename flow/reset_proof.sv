module reset_proof_sync (
  input  logic clk,
  input  logic rst_in,
  input  logic d,
  output logic rst_out
);

  logic [1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[0], d};
  end

  assign rst_out = chain[1];

endmodule

module reset_proof_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  (* keep *) always_ff @(posedge clk) {q, meta} <= {meta, d};

endmodule

module reset_proof_monitor (
  input  logic clk,
  input  logic rst,
  input  logic toggle,
  output logic present
);

  logic [2:0] idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle    <= '0;
      present <= 1'b0;
    end else begin
      idle    <= toggle ? 3'd0 : idle + 3'd1;
      present <= idle != 3'd7;
    end
  end

endmodule

module reset_port (
  input  logic       tx_clk,
  input  logic       rx_clk,
  input  logic       tx_rst,
  input  logic       card_rst,
  input  logic       rx_toggle,
  input  logic       enable,
  input  logic       fault_disable,
  output logic       present,
  output logic [3:0] rx_count
);

  logic rx_enable, rx_rst;

  reset_proof_monitor monitor (.clk(tx_clk), .rst(tx_rst), .toggle(rx_toggle), .present(present));
  reset_proof_bit enable_sync (.clk(rx_clk), .d(enable), .q(rx_enable));
  reset_proof_sync rx_sync (
    .clk(rx_clk), .rst_in(card_rst || !present || (fault_disable && !rx_enable)), .d(1'b0), .rst_out(rx_rst)
  );

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) rx_count <= '0;
    else        rx_count <= rx_count + 4'd1;
  end

endmodule

// FAULT 0 follows the reset rule, and each other value breaks it once: 1 the engine reset
// request asserted asynchronously, 2 the request passed on through the D of a reset chain,
// 3 an engine register reset on the loss of a receive clock, 4 a DDR cell, 5 a block RAM and
// 7 an I/O register reset from a register, 6 a port disable into the receive reset, 8 a
// control register reset on the loss of a receive clock
module reset_proof #(
  parameter int FAULT = 0
) (
  input  logic        osc_clk,
  input  logic        board_rst_n,
  input  logic        ctl_clk,
  input  logic        eng_clk,
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic        rx_toggle,
  input  logic        write,
  input  logic [1:0]  data,
  input  logic        pad,
  output logic [3:0]  eng_count,
  output logic [3:0]  rx_count,
  output logic [1:0]  pad_data,
  output logic [17:0] ram_data,
  output logic        eng_present,
  output logic        pad_sample
);

  logic pll_feedback, locked;

  EHXPLLL pll (
    .CLKI(osc_clk), .CLKFB(pll_feedback), .CLKOP(pll_feedback), .LOCK(locked), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  logic card_rst;

  assign card_rst = !board_rst_n || !locked;

  // control registers
  logic ctl_rst, eng_request, port_enable;

  reset_proof_sync ctl_sync (.clk(ctl_clk), .rst_in(card_rst), .d(1'b0), .rst_out(ctl_rst));

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      eng_request <= 1'b0;
      port_enable <= 1'b1;
    end else if (write) begin
      eng_request <= data[0];
      port_enable <= data[1];
    end
  end

  // engine domain
  logic eng_card_rst, eng_request_sync, eng_rst;

  reset_proof_bit eng_request_bit (.clk(eng_clk), .d(eng_request), .q(eng_request_sync));

  if (FAULT == 1) begin : fault_request
    reset_proof_sync eng_sync (.clk(eng_clk), .rst_in(card_rst || eng_request), .d(1'b0), .rst_out(eng_card_rst));
  end else if (FAULT == 2) begin : fault_through_d
    reset_proof_sync eng_sync (.clk(eng_clk), .rst_in(card_rst), .d(eng_request_sync), .rst_out(eng_card_rst));
  end else begin : card_only
    reset_proof_sync eng_sync (.clk(eng_clk), .rst_in(card_rst), .d(1'b0), .rst_out(eng_card_rst));
  end

  always_ff @(posedge eng_clk) eng_rst <= eng_card_rst || eng_request_sync;

  logic port_present;

  if (FAULT == 1 || FAULT == 2) begin : fault_async
    always_ff @(posedge eng_clk or posedge eng_card_rst) begin
      if (eng_card_rst) eng_count <= '0;
      else              eng_count <= eng_count + 4'd1;
    end
  end else if (FAULT == 3) begin : fault_present
    logic lost_rst;

    reset_proof_sync lost_sync (.clk(eng_clk), .rst_in(!port_present), .d(1'b0), .rst_out(lost_rst));

    always_ff @(posedge eng_clk or posedge lost_rst) begin
      if (lost_rst) eng_count <= '0;
      else          eng_count <= eng_count + 4'd1;
    end
  end else begin : sync_reset
    always_ff @(posedge eng_clk) begin
      if (eng_rst) eng_count <= '0;
      else         eng_count <= eng_count + 4'd1;
    end
  end

  // transmit domain and a port
  logic tx_card_rst;

  reset_proof_sync tx_sync (.clk(tx_clk), .rst_in(card_rst), .d(1'b0), .rst_out(tx_card_rst));

  reset_port port (
    .tx_clk, .rx_clk, .tx_rst(tx_card_rst), .card_rst, .rx_toggle, .enable(port_enable),
    .fault_disable(FAULT == 6), .present(port_present), .rx_count
  );

  reset_proof_bit present_bit (.clk(eng_clk), .d(port_present), .q(eng_present));

  // I/O and block RAM resets
  IFS1P3DX sample (.SCLK(ctl_clk), .SP(1'b1), .CD(FAULT == 7 ? eng_request : ctl_rst), .D(pad), .Q(pad_sample));

  IDDRX1F capture (.D(pad), .SCLK(ctl_clk), .RST(FAULT == 4 ? eng_request : FAULT == 8 ? !port_present : ctl_rst), .Q0(pad_data[0]), .Q1(pad_data[1]));

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .RESETMODE("ASYNC")) ram (
    .CLKA(ctl_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(FAULT == 5 ? eng_request : ctl_rst),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(1'b0), .ADA9(1'b0), .ADA8(1'b0), .ADA7(1'b0),
    .ADA6(1'b0), .ADA5(1'b0), .ADA4(data[1]), .ADA3(data[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0),
    .DIA3(1'b0), .DIA2(1'b0), .DIA1(data[1]), .DIA0(data[0]),
    .DOA17(ram_data[17]), .DOA16(ram_data[16]), .DOA15(ram_data[15]), .DOA14(ram_data[14]),
    .DOA13(ram_data[13]), .DOA12(ram_data[12]), .DOA11(ram_data[11]), .DOA10(ram_data[10]),
    .DOA9(ram_data[9]), .DOA8(ram_data[8]), .DOA7(ram_data[7]), .DOA6(ram_data[6]), .DOA5(ram_data[5]),
    .DOA4(ram_data[4]), .DOA3(ram_data[3]), .DOA2(ram_data[2]), .DOA1(ram_data[1]), .DOA0(ram_data[0])
  );

endmodule
