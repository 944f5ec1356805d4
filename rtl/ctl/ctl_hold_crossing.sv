module ctl_hold_crossing #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int DESTINATIONS = 1,
  parameter logic [DESTINATIONS-1:0] DST_ASYNC_RESET = '0
) (
  input  logic                                    src_clk,
  input  logic                                    src_rst,
  input  logic [WIDTH-1:0]                        src_value,
  input  logic                                    src_update,

  input  logic [DESTINATIONS-1:0]                 dst_clk,
  input  logic [DESTINATIONS-1:0]                 dst_rst,
  output logic [DESTINATIONS-1:0][WIDTH-1:0]      dst_value
);

  logic [WIDTH-1:0] held;
  logic dirty;
  logic stable;
  logic [DESTINATIONS-1:0] ack_seen;

  // source: held changes only after every destination has stopped sampling it
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      held <= RESET_VALUE;
      dirty <= 1'b0;
      stable <= 1'b0;
    end else begin
      if (src_update)
        dirty <= 1'b1;
      if (stable) begin
        if (dirty || src_update)
          stable <= 1'b0;
      end else if (!(|ack_seen)) begin
        if (dirty) begin
          held <= src_value;
          if (!src_update)
            dirty <= 1'b0;
        end else begin
          stable <= 1'b1;
        end
      end
    end

  // destinations: sample while stable is seen, so a destination reset reloads the value
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_destination
    logic stable_seen;
    logic sampled;
    logic [WIDTH-1:0] value;

    ctl_sync ack_sync (.clk(src_clk), .rst(src_rst), .d(sampled), .q(ack_seen[d]));
    ctl_sync #(.ASYNC_RESET(DST_ASYNC_RESET[d])) stable_sync (
      .clk(dst_clk[d]), .rst(dst_rst[d]), .d(stable), .q(stable_seen)
    );

    if (DST_ASYNC_RESET[d]) begin : g_async
      always_ff @(posedge dst_clk[d] or posedge dst_rst[d])
        if (dst_rst[d]) begin
          value <= RESET_VALUE;
          sampled <= 1'b0;
        end else begin
          sampled <= stable_seen;
          if (stable_seen)
            value <= held;
        end
    end else begin : g_sync
      always_ff @(posedge dst_clk[d])
        if (dst_rst[d]) begin
          value <= RESET_VALUE;
          sampled <= 1'b0;
        end else begin
          sampled <= stable_seen;
          if (stable_seen)
            value <= held;
        end
    end

    assign dst_value[d] = value;
  end

endmodule
