module ctl_gather_part #(
  parameter int WIDTH = 32,
  parameter int LEAVES = 8,
  localparam int SELECT_BITS = LEAVES > 1 ? $clog2(LEAVES) : 1
) (
  input  logic [LEAVES-1:0][3:0][WIDTH-1:0] in,
  input  logic [SELECT_BITS-1:0]            select,
  output logic [WIDTH-1:0]                  out
);

  // up to eight leaves: a full tree, or a full tree and the rest joined by a LUT
`ifdef SYNTHESIS
  localparam int FULL = LEAVES >= 8 ? 8 : LEAVES >= 4 ? 4 : LEAVES >= 2 ? 2 : 1;

  if (LEAVES == FULL) begin : g_full
    ctl_gather_tree #(.WIDTH(WIDTH), .LEVEL($clog2(FULL))) tree (.in, .select, .out);
  end else begin : g_split
    localparam int LOW_BITS = $clog2(FULL);
    localparam int REST = LEAVES - FULL;
    localparam int REST_BITS = REST > 1 ? $clog2(REST) : 1;
    logic [WIDTH-1:0] low, high;

    ctl_gather_tree #(.WIDTH(WIDTH), .LEVEL(LOW_BITS)) low_tree (
      .in(in[FULL-1:0]), .select(select[LOW_BITS-1:0]), .out(low)
    );
    ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(REST)) high_part (
      .in(in[LEAVES-1:FULL]), .select(select[REST_BITS-1:0]), .out(high)
    );
    assign out = select[LOW_BITS] ? high : low;
  end
`else
  logic [WIDTH-1:0] leaf_value [LEAVES];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign leaf_value[leaf] = in[leaf][0] | in[leaf][1] | in[leaf][2] | in[leaf][3];
  end

  // a select past the last leaf is never used
  if (LEAVES == 1) begin : g_one
    assign out = leaf_value[0];
  end else begin : g_many
    assign out = 32'(select) < LEAVES ? leaf_value[select] : '0;
  end
`endif

endmodule
