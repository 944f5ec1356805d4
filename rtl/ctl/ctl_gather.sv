module ctl_gather #(
  parameter int WIDTH = 32,
  parameter int LEAVES = 8,
  localparam int GROUPS = (LEAVES + 7) / 8,
  localparam int GROUP_BITS = $clog2(GROUPS + 1),
  localparam int SELECT_BITS = 3 + GROUP_BITS
) (
  input  logic [LEAVES-1:0][3:0][WIDTH-1:0] in,
  input  logic [WIDTH-1:0]                  extra,
  input  logic [SELECT_BITS-1:0]            select,
  output logic [WIDTH-1:0]                  out
);

  // Leaves are ORs of four members, groups of eight leaves are trees of slice muxes, and the group mux
  // takes one more input (extra) after the last group.
`ifdef SYNTHESIS
  localparam int REST = LEAVES - 8 * (GROUPS - 1);
  localparam int REST_BITS = REST > 1 ? $clog2(REST) : 1;
  logic [(1 << GROUP_BITS)-1:0][WIDTH-1:0] part;

  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_group
    ctl_gather_tree #(.WIDTH(WIDTH), .LEVEL(3)) tree (.in(in[8 * g +: 8]), .select(select[2:0]), .out(part[g]));
  end

  ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(REST)) last_group (
    .in(in[LEAVES-1:8 * (GROUPS - 1)]), .select(select[REST_BITS-1:0]), .out(part[GROUPS-1])
  );

  assign part[GROUPS] = extra;

  for (genvar g = GROUPS + 1; g < (1 << GROUP_BITS); g++) begin : g_empty
    assign part[g] = '0;
  end

  ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(GROUP_BITS)) group_mux (
    .in(part), .select(select[SELECT_BITS-1:3]), .out(out)
  );
`else
  logic [WIDTH-1:0] leaf_value [LEAVES];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign leaf_value[leaf] = in[leaf][0] | in[leaf][1] | in[leaf][2] | in[leaf][3];
  end

  localparam int INDEX_BITS = LEAVES > 1 ? $clog2(LEAVES) : 1;
  wire [GROUP_BITS-1:0] group = select[SELECT_BITS-1:3];

  assign out = 32'(group) == GROUPS ? extra : 32'(select) < LEAVES ? leaf_value[INDEX_BITS'(select)] : '0;
`endif

endmodule
