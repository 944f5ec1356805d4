module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  input  logic request,
  output logic rst_out
);

  logic [STAGES-1:0] chain;

  // Only the card reset or a clock loss may drive rst_in. Any other source is a register of a
  // running clock and enters as request, so the chain is its synchronizer and rst_out asserts
  // on a clk edge.
  // kept, so that the flat image keeps one synchronizer per unit instead of merging those of
  // one request into a single net across the die
  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], request};
  end

`ifndef SYNTHESIS
`ifdef TB_RESET_SKEW
  // The top-level testbench may hold this instance's output back by whole clk cycles, as a
  // synchronizer whose first flop resolved one edge later would, and learns the delay it saw on
  // the release. The delay is taken when rst_in or request rises, and the second stage only
  // serves a planted fault.
  import "DPI-C" function int tb_reset_delay(input string name);
  import "DPI-C" function void tb_reset_released(input string name, input int cycles);

  int delay;
  int behind;
  logic [1:0] held;

  initial delay = tb_reset_delay($sformatf("%m"));

  always @(posedge rst_in or posedge request) delay <= tb_reset_delay($sformatf("%m"));

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) held <= '1;
    else        held <= {held[0], chain[STAGES-1]};
  end

  assign rst_out = delay == 0 ? chain[STAGES-1] : held[delay > 1];

  // output release against the chain's, in clk edges
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in || chain[STAGES-1]) behind <= 0;
    else if (rst_out)              behind <= behind + 1;
  end

  always @(negedge rst_out) tb_reset_released($sformatf("%m"), behind);
`else
  assign rst_out = chain[STAGES-1];
`endif
`else
  assign rst_out = chain[STAGES-1];
`endif

endmodule
