module tx_header_check
  import montero_pkg::*;
  import port_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_enable,
  input  logic [47:0]              port_mac,
  input  logic [47:0]              host_mac,
  input  lane_report_t [LANES-1:0] report,
  input  logic                     report_new,
  input  logic                     rd_valid,
  input  logic [7:0]               rd_data,
  input  logic                     rd_last
);

  localparam int PREAMBLE_BYTES = 8;
  localparam int STAMP_FIRST    = PREAMBLE_BYTES + ETH_HEADER + 7;
  localparam int HEADER_END     = PREAMBLE_BYTES + ETH_HEADER + OUT_HEADER_BYTES;
  localparam int SHORTEST       = PREAMBLE_BYTES + ETH_HEADER + MIN_PAYLOAD + 4;

  logic       report_open;
  logic       rd_take;
  logic       rd_start;
  logic [7:0] tx_data;
  logic       tx_en;
  logic       tx_er;
  logic       frame_sent;
  logic       credit_sent;

  tx_mac #(.CREDIT_PERIOD(20)) dut (.*);

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb assume (rst == !started);

  // the reports change only after a cycle with report_open high, as the report crossing loads
  logic                     open_before;
  lane_report_t [LANES-1:0] report_before;

  always_ff @(posedge clk) begin
    open_before   <= report_open;
    report_before <= report;
  end

  always_comb
    if (started && !open_before) assume (report == report_before);

  // every queued frame holds at least the output header
  logic [4:0] taken;

  always_ff @(posedge clk)
    if (frame_sent)             taken <= '0;
    else if (rd_take && !taken[4]) taken <= taken + 1'b1;

  always_comb if (taken < 5'(OUT_HEADER_BYTES - 1)) assume (!rd_last);

  // byte position in the frame, counted over the cycles with tx_en high
  logic [11:0] position;
  logic        credit_frame;
  logic        sending;
  logic [7:0]  fifo_byte;
  logic        fifo_taken;

  always_ff @(posedge clk) begin
    if (!started || !tx_en) position <= '0;
    else if (position != '1) position <= position + 1'b1;
    if (frame_sent) credit_frame <= credit_sent;
    sending    <= started && tx_en;
    fifo_byte  <= rd_data;
    fifo_taken <= rd_take;
  end

  // The addresses change in any cycle. A frame carries both as they were in its fifth cycle with
  // tx_en high, and never a mix of two values.
  logic [47:0] frame_host_mac;
  logic [47:0] frame_port_mac;

  always_ff @(posedge clk)
    if (started && tx_en && position == 12'd4) begin
      frame_host_mac <= host_mac;
      frame_port_mac <= port_mac;
    end

  // the bytes the frame must carry at each position
  logic [7:0] expected;
  logic       known;

  always_comb begin
    known    = 1'b1;
    expected = 8'h00;
    if (position < 12'(PREAMBLE_BYTES - 1))
      expected = 8'h55;
    else if (position == 12'(PREAMBLE_BYTES - 1))
      expected = 8'hD5;
    else if (position < 12'(PREAMBLE_BYTES + 6))
      expected = frame_host_mac[47 - 8 * (int'(position) - PREAMBLE_BYTES) -: 8];
    else if (position < 12'(PREAMBLE_BYTES + 12))
      expected = frame_port_mac[47 - 8 * (int'(position) - PREAMBLE_BYTES - 6) -: 8];
    else if (position == 12'(PREAMBLE_BYTES + 12))
      expected = ETHERTYPE[15:8];
    else if (position == 12'(PREAMBLE_BYTES + 13))
      expected = ETHERTYPE[7:0];
    else if (position < 12'(STAMP_FIRST))
      known = 1'b0;
    else if (position < 12'(HEADER_END))
      case (int'(position) - STAMP_FIRST)
        0:       expected = {report[0].generation, report[1].generation};
        1:       expected = report[0].credit_limit[15:8];
        2:       expected = report[0].credit_limit[7:0];
        3:       expected = report[0].committed[15:8];
        4:       expected = report[0].committed[7:0];
        5:       expected = report[1].credit_limit[15:8];
        6:       expected = report[1].credit_limit[7:0];
        7:       expected = report[1].committed[15:8];
        default: expected = report[1].committed[7:0];
      endcase
    else
      known = 1'b0;
  end

  // header bytes 0 to 6 of the payload: the queued frame's, or a credit frame's kind
  logic payload_head;
  assign payload_head = position >= 12'(PREAMBLE_BYTES + ETH_HEADER) && position < 12'(STAMP_FIRST);

  always_comb begin
    if (started && tx_en) begin
      assert (!tx_er);
      if (known) assert (tx_data == expected);
      if (payload_head && credit_frame)
        assert (tx_data == (position == 12'(PREAMBLE_BYTES + ETH_HEADER + 4) ? 8'h20 : 8'h00));
      if (payload_head && !credit_frame) assert (fifo_taken && tx_data == fifo_byte);
    end
    if (started && sending && !tx_en) assert (position >= 12'(SHORTEST));
  end

endmodule
