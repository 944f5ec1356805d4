module ctl_gather_tree #(
  parameter int WIDTH = 32,
  parameter int LEVEL = 3,
  localparam int SELECT_BITS = LEVEL > 0 ? LEVEL : 1
) (
  input  logic [(1 << LEVEL)-1:0][3:0][WIDTH-1:0] in,
  input  logic [SELECT_BITS-1:0]                  select,
  output logic [WIDTH-1:0]                        out
);

  if (LEVEL == 0) begin : g_leaf
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      LUT4 #(.INIT(16'hFFFE)) leaf (.A(in[0][0][b]), .B(in[0][1][b]), .C(in[0][2][b]), .D(in[0][3][b]),
                                    .Z(out[b]));
    end
  end else begin : g_node
    localparam int CHILD_BITS = LEVEL > 1 ? LEVEL - 1 : 1;
    logic [WIDTH-1:0] low, high;

    ctl_gather_tree #(.WIDTH(WIDTH), .LEVEL(LEVEL - 1)) low_tree (
      .in(in[(1 << (LEVEL - 1))-1:0]), .select(select[CHILD_BITS-1:0]), .out(low)
    );
    ctl_gather_tree #(.WIDTH(WIDTH), .LEVEL(LEVEL - 1)) high_tree (
      .in(in[(1 << LEVEL)-1:(1 << (LEVEL - 1))]), .select(select[CHILD_BITS-1:0]), .out(high)
    );

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (LEVEL == 1) begin : g_five
        PFUMX slice_mux (.ALUT(high[b]), .BLUT(low[b]), .C0(select[0]), .Z(out[b]));
      end else begin : g_wide
        L6MUX21 wide_mux (.D0(low[b]), .D1(high[b]), .SD(select[LEVEL-1]), .Z(out[b]));
      end
    end
  end

endmodule
