`timescale 1ns / 1ps
module mux_tb;
  localparam int WIDTH = 3;

  reg [(WIDTH << 6)-1:0] in;
  reg [(WIDTH * 24)-1:0] members;
  reg [5:0] select;
  wire [WIDTH-1:0] model_2, model_3, model_6, gate_2, gate_3, gate_6;
  wire [WIDTH-1:0] model_g2, model_g3, model_g5, model_g6, gate_g2, gate_g3, gate_g5, gate_g6;
  integer round, errors;

  ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(2)) model_four (.in(in[4*WIDTH-1:0]), .select(select[1:0]), .out(model_2));
  ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(3)) model_eight (.in(in[8*WIDTH-1:0]), .select(select[2:0]), .out(model_3));
  ctl_mux #(.WIDTH(WIDTH), .SELECT_BITS(6)) model_tree (.in(in), .select(select), .out(model_6));
  ctl_mux_gate_2 gate_four (.in(in[4*WIDTH-1:0]), .select(select[1:0]), .out(gate_2));
  ctl_mux_gate_3 gate_eight (.in(in[8*WIDTH-1:0]), .select(select[2:0]), .out(gate_3));
  ctl_mux_gate_6 gate_tree (.in(in), .select(select), .out(gate_6));

  // leaves of four members, every member random, so each leaf's OR is checked as well as the tree
  ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(2)) model_gather_2 (.in(members[8*WIDTH-1:0]), .select(select[0]),
                                                               .out(model_g2));
  ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(3)) model_gather_3 (.in(members[12*WIDTH-1:0]), .select(select[1:0]),
                                                               .out(model_g3));
  ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(5)) model_gather_5 (.in(members[20*WIDTH-1:0]), .select(select[2:0]),
                                                               .out(model_g5));
  ctl_gather_part #(.WIDTH(WIDTH), .LEAVES(6)) model_gather_6 (.in(members), .select(select[2:0]), .out(model_g6));
  ctl_gather_gate_2 gate_gather_2 (.in(members[8*WIDTH-1:0]), .select(select[0]), .out(gate_g2));
  ctl_gather_gate_3 gate_gather_3 (.in(members[12*WIDTH-1:0]), .select(select[1:0]), .out(gate_g3));
  ctl_gather_gate_5 gate_gather_5 (.in(members[20*WIDTH-1:0]), .select(select[2:0]), .out(gate_g5));
  ctl_gather_gate_6 gate_gather_6 (.in(members), .select(select[2:0]), .out(gate_g6));

  // selects past the last leaf are not used, so they are not compared
  wire gather_ok = model_g2 === gate_g2 &&
                   (select[1:0] >= 3 || model_g3 === gate_g3) &&
                   (select[2:0] >= 5 || model_g5 === gate_g5) &&
                   (select[2:0] >= 6 || model_g6 === gate_g6);

  initial begin
    errors = 0;
    for (round = 0; round < 4000; round = round + 1) begin
      in = {$random, $random, $random, $random, $random, $random};
      members = {$random, $random, $random};
      select = $random;
      #1;
      if (model_2 !== gate_2 || model_3 !== gate_3 || model_6 !== gate_6 || !gather_ok) begin
        errors = errors + 1;
        if (errors < 5)
          $display("mux_tb: select %0d gives %h %h %h %h %h %h %h, cells give %h %h %h %h %h %h %h", select,
                   model_2, model_3, model_6, model_g2, model_g3, model_g5, model_g6,
                   gate_2, gate_3, gate_6, gate_g2, gate_g3, gate_g5, gate_g6);
      end
    end
    if (errors == 0)
      $display("mux_tb: PASS, 4000 vectors");
    else
      $display("mux_tb: FAIL, %0d of 4000 vectors differ", errors);
    $finish;
  end
endmodule
