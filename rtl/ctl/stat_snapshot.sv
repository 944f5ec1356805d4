module stat_snapshot #(
  parameter int COUNT = 4,
  parameter int WIDTH = 32,
  localparam int SELECT_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
  input  logic                        src_clk,
  input  logic                        src_rst,
  input  logic [COUNT-1:0][WIDTH-1:0] src_value,

  input  logic                        dst_clk,
  input  logic                        dst_rst,
  input  logic                        dst_target,
  input  logic [SELECT_BITS-1:0]      dst_select,
  input  logic                        dst_req,
  output logic                        dst_ack,
  output logic [COUNT-1:0]            dst_keep,
  output logic [COUNT-1:0][WIDTH-1:0] dst_shadow
);

  logic req_seen;
  logic ack;
  logic req_late;

  // the request is passed on a cycle late, so the load enables below are settled when it arrives
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)
      req_late <= 1'b0;
    else
      req_late <= dst_req;

  ctl_sync req_sync (.clk(src_clk), .rst(src_rst), .d(req_late), .q(req_seen));

  // Four-phase handshake, so a reset on either side returns it to idle. The capture takes one source
  // cycle after the request is seen, and the acknowledge follows it.
  logic capture;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      capture <= 1'b0;
      ack <= 1'b0;
    end else begin
      capture <= req_seen && !ack && !capture;
      ack <= req_seen && (ack || capture);
    end

  ctl_sync ack_sync (.clk(dst_clk), .rst(dst_rst), .d(ack), .q(dst_ack));

  // From eight counters up the select is decoded into two one-hot ctl_clk registers, so each shadow's
  // load enable is the AND of two of them.
  localparam int LOW_BITS = SELECT_BITS / 2;
  logic [COUNT-1:0] keep;

  if (SELECT_BITS > 3) begin : g_split
    logic [(1 << (SELECT_BITS - LOW_BITS))-1:0] high_hot;
    logic [(1 << LOW_BITS)-1:0] low_hot;

    always_ff @(posedge dst_clk or posedge dst_rst)
      if (dst_rst) begin
        high_hot <= '0;
        low_hot <= '0;
      end else begin
        high_hot <= '0;
        high_hot[dst_select[SELECT_BITS-1:LOW_BITS]] <= dst_target;
        low_hot <= '0;
        low_hot[dst_select[LOW_BITS-1:0]] <= 1'b1;
      end

    for (genvar i = 0; i < COUNT; i++) begin : g_keep
      assign keep[i] = high_hot[i >> LOW_BITS] && low_hot[i % (1 << LOW_BITS)];
    end
  end else begin : g_direct
    for (genvar i = 0; i < COUNT; i++) begin : g_keep
      assign keep[i] = dst_target && dst_select == SELECT_BITS'(i);
    end
  end

  // Shadows have no reset, so they share the tiles of the counters beside them. Only the selected
  // shadow loads, and dst_keep gates the others out of the gather tree. Each shadow has its own copy
  // of the capture, because the shadows of one domain lie beside counters all over the device and one
  // enable net to all of them would be a long path in the source domain.
  for (genvar i = 0; i < COUNT; i++) begin : g_shadow
    logic load;
    logic [WIDTH-1:0] shadow;

    // no reset, so the copy shares tiles with the shadow; it is low from the first edge in reset
    always_ff @(posedge src_clk)
      load <= req_seen && !ack && !capture && keep[i];

    always_ff @(posedge src_clk)
      if (load)
        shadow <= src_value[i];

    assign dst_shadow[i] = shadow;
  end

  assign dst_keep = keep;

endmodule
