module gray_sync #(
  parameter int WIDTH = 4,
  parameter bit DECODE = 1'b1,
  parameter bit SRC_ASYNC_RESET = 1'b0,
  parameter bit DST_ASYNC_RESET = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  // src_count must step by at most one per src_clk cycle. Without DECODE, dst_count is the
  // synchronized Gray code itself, for a destination that only compares it for equality.

  // bits from i to the top of its group of four
  function automatic logic [WIDTH-1:0] group_mask(int i);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int b = i; b < WIDTH && b < 4 * (i / 4) + 4; b++) mask[b] = 1'b1;
    return mask;
  endfunction
  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;

  logic [WIDTH-1:0] gray_next;

  assign gray_next = src_count ^ (src_count >> 1);

  if (SRC_ASYNC_RESET) begin : g_src_async
    always_ff @(posedge src_clk or posedge src_rst) begin
      if (src_rst) src_gray <= '0;
      else         src_gray <= gray_next;
    end
  end else begin : g_src_sync
    always_ff @(posedge src_clk) begin
      if (src_rst) src_gray <= '0;
      else         src_gray <= gray_next;
    end
  end

  sync_bit #(.WIDTH(WIDTH), .ASYNC_RESET(DST_ASYNC_RESET)) gray_sync_bits (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_gray),
    .q   (dst_gray)
  );

  if (DECODE) begin : decode
    // each binary bit is the parity of the Gray bits from it upward, decoded in two registered
    // steps: the parity within its group of four, then the parities of the groups above
    localparam int GROUPS = (WIDTH + 3) / 4;

    logic [WIDTH-1:0]  within_group;
    logic [GROUPS-1:0] group_parity;

    logic [WIDTH-1:0]  within_next;
    logic [GROUPS-1:0] parity_next;
    logic [WIDTH-1:0]  count_next;

    always_comb begin
      for (int i = 0; i < WIDTH; i++) within_next[i] = ^(dst_gray & group_mask(i));
      for (int g = 0; g < GROUPS; g++) parity_next[g] = ^(dst_gray & group_mask(4 * g));
      for (int i = 0; i < WIDTH; i++) count_next[i] = within_group[i] ^ ^(group_parity >> (i / 4 + 1));
    end

    if (DST_ASYNC_RESET) begin : g_async
      always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
          within_group <= '0;
          group_parity <= '0;
          dst_count    <= '0;
        end else begin
          within_group <= within_next;
          group_parity <= parity_next;
          dst_count    <= count_next;
        end
      end
    end else begin : g_sync
      always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
          within_group <= '0;
          group_parity <= '0;
          dst_count    <= '0;
        end else begin
          within_group <= within_next;
          group_parity <= parity_next;
          dst_count    <= count_next;
        end
      end
    end
  end else begin : raw
    assign dst_count = dst_gray;
  end

endmodule
