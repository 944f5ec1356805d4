module hold_sync #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DST_RESET = '0,
  parameter bit SRC_ASYNC_RESET = 1'b0,
  parameter bit DST_ASYNC_RESET = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,
  output logic [WIDTH-1:0] src_held,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_take,
  input  logic             dst_open
);

  // source: the held value stays still from the request toggle until the acknowledge returns
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic acknowledge_last;

  sync_bit #(.ASYNC_RESET(SRC_ASYNC_RESET)) acknowledge_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  logic sending;

  assign sending = src_send && !src_busy;

  if (SRC_ASYNC_RESET) begin : g_src_async
    always_ff @(posedge src_clk or posedge src_rst) begin
      if (src_rst) begin
        request          <= 1'b0;
        src_held         <= '0;
        acknowledge_last <= 1'b0;
      end else begin
        acknowledge_last <= acknowledge_seen;
        if (sending) begin
          request  <= !request;
          src_held <= src_data;
        end
      end
    end
  end else begin : g_src_sync
    always_ff @(posedge src_clk) begin
      if (src_rst) begin
        request          <= 1'b0;
        src_held         <= '0;
        acknowledge_last <= 1'b0;
      end else begin
        acknowledge_last <= acknowledge_seen;
        if (sending) begin
          request  <= !request;
          src_held <= src_data;
        end
      end
    end
  end

  assign src_busy = request != acknowledge_seen;
  assign src_done = acknowledge_seen != acknowledge_last && acknowledge_seen == request;

  // destination
  logic request_seen;

  sync_bit #(.ASYNC_RESET(DST_ASYNC_RESET)) request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_seen)
  );

  if (DST_ASYNC_RESET) begin : g_dst_async
    always_ff @(posedge dst_clk or posedge dst_rst) begin
      if (dst_rst) begin
        acknowledge <= 1'b0;
        dst_valid   <= 1'b0;
        dst_data    <= DST_RESET;
      end else if (dst_valid) begin
        if (dst_take) begin
          dst_valid   <= 1'b0;
          acknowledge <= request_seen;
        end
      end else if (request_seen != acknowledge && dst_open) begin
        dst_valid <= 1'b1;
        dst_data  <= src_held;
      end
    end
  end else begin : g_dst_sync
    always_ff @(posedge dst_clk) begin
      if (dst_rst) begin
        acknowledge <= 1'b0;
        dst_valid   <= 1'b0;
        dst_data    <= DST_RESET;
      end else if (dst_valid) begin
        if (dst_take) begin
          dst_valid   <= 1'b0;
          acknowledge <= request_seen;
        end
      end else if (request_seen != acknowledge && dst_open) begin
        dst_valid <= 1'b1;
        dst_data  <= src_held;
      end
    end
  end

endmodule
