module stat_snapshot #(
  parameter int GROUPS = 4,
  parameter int WIDTH = 32,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic                         src_clk,
  input  logic                         src_rst,
  input  logic [GROUPS-1:0][WIDTH-1:0] src_words,

  input  logic                         dst_req,
  output logic                         src_ack,
  output logic [WIDTH-1:0]             src_shadow
);

  logic req_seen;
  logic capture;

  ctl_sync #(.ASYNC_RESET(ASYNC_RESET)) req_sync (.clk(src_clk), .rst(src_rst), .d(dst_req), .q(req_seen));

  // Four-phase handshake, so a reset on either side returns it to idle. The capture takes one source
  // cycle after the request is seen, and the acknowledge rises with the shadow's load.
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge src_clk or posedge src_rst)
      if (src_rst) begin
        capture <= 1'b0;
        src_ack <= 1'b0;
      end else begin
        capture <= req_seen && !src_ack && !capture;
        src_ack <= req_seen && (src_ack || capture);
      end
  end else begin : g_sync
    always_ff @(posedge src_clk)
      if (src_rst) begin
        capture <= 1'b0;
        src_ack <= 1'b0;
      end else begin
        capture <= req_seen && !src_ack && !capture;
        src_ack <= req_seen && (src_ack || capture);
      end
  end

  // groups that are not selected are zero
  logic [WIDTH-1:0] merged;

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++)
      merged |= src_words[g];
  end

  // no reset, the shadow keeps its last capture
  always_ff @(posedge src_clk)
    if (capture)
      src_shadow <= merged;

endmodule
