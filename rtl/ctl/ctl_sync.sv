module ctl_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

`ifdef SIM_RANDOM_SYNC
  // a changed input resolves on this edge or the next one, at random
  logic late, waited;
  always_ff @(posedge clk) late <= 1'($urandom_range(1));
  always_ff @(posedge clk) waited <= d != meta && late && !waited;
`endif

  // kept, so that each crossing keeps its own synchronizer in the flat image
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
`ifdef SIM_RANDOM_SYNC
      if (d == meta || !late || waited)
        meta <= d;
`else
      meta <= d;
`endif
      q <= meta;
    end

endmodule
