module stat_group #(
  parameter int MEMBERS = 6,
  parameter int WIDTH = 32,
  parameter bit ALONE = 1'b0,
  localparam int MEMBER_BITS = MEMBERS > 1 ? $clog2(MEMBERS) : 1
) (
  input  logic                          clk,
  input  logic [MEMBERS-1:0][WIDTH-1:0] value,
  input  logic                          selected,
  input  logic [MEMBER_BITS-1:0]        member,
  output logic [WIDTH-1:0]              word
);

  // The select is held in ctl_clk from before the request until the acknowledge, so it is sampled
  // here without a synchronizer. Each group keeps its own copy to avoid one select net across the
  // device, and keep stops the flat netlist from merging the copies of different groups.
  logic [MEMBER_BITS-1:0] member_copy;

  (* keep *) always_ff @(posedge clk)
    member_copy <= member;

  // member mux, split at the largest power of two so that the rest costs one LUT4 a bit
  localparam int LOW_BITS = MEMBER_BITS - 1;
  localparam int LOW = 1 << LOW_BITS;
  localparam int HIGH = MEMBERS - LOW;
  logic [WIDTH-1:0] picked;

  if (MEMBERS == 1 << MEMBER_BITS) begin : g_full
    ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(MEMBER_BITS)) pick (.in(value), .select(member_copy), .out(picked));
  end else begin : g_split
    logic [WIDTH-1:0] low, high;

    ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(LOW_BITS)) low_pick (
      .in(value[LOW-1:0]), .select(member_copy[LOW_BITS-1:0]), .out(low)
    );

    if (HIGH == 1) begin : g_one
      assign high = value[LOW];
    end else begin : g_many
      localparam int HIGH_BITS = $clog2(HIGH);
      logic [(1 << HIGH_BITS)-1:0][WIDTH-1:0] high_value;

      always_comb begin
        high_value = '0;
        high_value[HIGH-1:0] = value[MEMBERS-1:LOW];
      end

      ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(HIGH_BITS)) high_pick (
        .in(high_value), .select(member_copy[HIGH_BITS-1:0]), .out(high)
      );
    end

    assign picked = member_copy[MEMBER_BITS-1] ? high : low;
  end

  // The only group of a domain feeds the shadow directly. Other groups give zero unless selected,
  // so the domain ORs them.
  if (ALONE) begin : g_alone
    assign word = picked;
  end else begin : g_register
    logic selected_copy;

    (* keep *) always_ff @(posedge clk)
      selected_copy <= selected;

    always_ff @(posedge clk)
      if (!selected_copy)
        word <= '0;
      else
        word <= picked;
  end

endmodule
