module image_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH_BITS = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_BITS:0]   wr_level,
  output logic                  wr_clearing,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int PTR = DEPTH_BITS + 1;

  function automatic logic [PTR-1:0] to_gray(logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int b = PTR - 2; b >= 0; b--)
      value[b] = value[b + 1] ^ gray[b];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // clear handshake
  // A reset on either side raises its clear flag, which stays up until the other side has held its
  // own pointer at zero and said so. Neither side moves its pointer while either flag is seen.
  logic wr_clear, rd_clear;
  logic rd_clear_at_wr, wr_clear_at_rd;
  logic wr_ack, rd_ack;
  logic rd_ack_at_wr, wr_ack_at_rd;
  logic wr_hold, rd_hold;
  logic wr_hold_last, rd_hold_last;

  ctl_sync #(.RESET_VALUE(1'b1)) rd_clear_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_clear), .q(rd_clear_at_wr));
  ctl_sync rd_ack_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_ack), .q(rd_ack_at_wr));
  ctl_sync #(.RESET_VALUE(1'b1), .ASYNC_RESET(1'b0)) wr_clear_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_clear), .q(wr_clear_at_rd));
  ctl_sync #(.ASYNC_RESET(1'b0)) wr_ack_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_ack), .q(wr_ack_at_rd));

  assign wr_hold = wr_clear || rd_clear_at_wr || wr_ack;
  assign rd_hold = rd_clear || wr_clear_at_rd || rd_ack;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_clear <= 1'b1;
      wr_ack <= 1'b0;
      wr_hold_last <= 1'b1;
    end else begin
      wr_hold_last <= wr_hold;
      if (rd_ack_at_wr)
        wr_clear <= 1'b0;
      wr_ack <= rd_clear_at_wr && wr_hold_last;
    end

  always_ff @(posedge rd_clk)
    if (rd_rst) begin
      rd_clear <= 1'b1;
      rd_ack <= 1'b0;
      rd_hold_last <= 1'b1;
    end else begin
      rd_hold_last <= rd_hold;
      if (wr_ack_at_rd)
        rd_clear <= 1'b0;
      rd_ack <= wr_clear_at_rd && rd_hold_last;
    end

  // write side
  logic [PTR-1:0] wr_ptr, wr_gray, rd_gray_at_wr;
  logic [PTR-1:0] rd_gray;

  for (genvar b = 0; b < PTR; b++) begin : g_rd_sync
    ctl_sync rd_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray[b]), .q(rd_gray_at_wr[b]));
  end

  assign wr_level = wr_hold ? '0 : wr_ptr - from_gray(rd_gray_at_wr);
  assign wr_ready = !wr_hold && wr_level != PTR'(DEPTH);
  assign wr_clearing = wr_hold;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_hold) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready)
      memory[wr_ptr[DEPTH_BITS-1:0]] <= wr_data;

  // read side
  logic [PTR-1:0] rd_ptr, wr_gray_at_rd;

  for (genvar b = 0; b < PTR; b++) begin : g_wr_sync
    ctl_sync #(.ASYNC_RESET(1'b0)) wr_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray[b]), .q(wr_gray_at_rd[b]));
  end

  assign rd_valid = !rd_hold && wr_gray_at_rd != rd_gray;
  assign rd_data = memory[rd_ptr[DEPTH_BITS-1:0]];

  always_ff @(posedge rd_clk)
    if (rd_rst) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_hold) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end

endmodule
