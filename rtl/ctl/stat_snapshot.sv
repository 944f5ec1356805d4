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
  output logic [COUNT-1:0][WIDTH-1:0] dst_shadow
);

  logic req_seen;
  logic ack;
  logic [SELECT_BITS:0] last_access;
  logic open, req_late;

  // Every shadow of the domain is cleared in the cycle after the target or the select changes, by
  // one asynchronous clear for the whole domain. The request is passed on a cycle late, so the clear
  // releases in the same ctl_clk cycle as the request and at least two source cycles before the
  // capture. One clear net per domain, rather than one per shadow, lets the placer pack the shadows.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      last_access <= '0;
      open <= 1'b0;
      req_late <= 1'b0;
    end else begin
      last_access <= {dst_target, dst_select};
      open <= dst_target && {dst_target, dst_select} == last_access;
      req_late <= dst_req;
    end

  ctl_sync req_sync (.clk(src_clk), .rst(src_rst), .d(req_late), .q(req_seen));

  // four-phase handshake, so a reset on either side returns it to idle
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      ack <= 1'b0;
    else if (req_seen && !ack)
      ack <= 1'b1;
    else if (!req_seen)
      ack <= 1'b0;

  ctl_sync ack_sync (.clk(dst_clk), .rst(dst_rst), .d(ack), .q(dst_ack));

  // From eight counters up the select is decoded into two one-hot ctl_clk registers, so each shadow's
  // clear is the NAND of two of them.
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

  // Every shadow but the selected counter's is held at zero, in every domain, so the gather tree can
  // OR four shadows of any domains in one LUT4. The clear is asynchronous because a receive domain can
  // lose its clock with a value captured. The select and target change only at the start of an
  // access and are steady from the request to the acknowledge, and only the selected shadow is
  // loaded.
  for (genvar i = 0; i < COUNT; i++) begin : g_shadow
    logic [WIDTH-1:0] shadow;

    always_ff @(posedge src_clk or negedge open)
      if (!open)
        shadow <= '0;
      else if (req_seen && !ack && keep[i])
        shadow <= src_value[i];

    assign dst_shadow[i] = shadow;
  end

endmodule
