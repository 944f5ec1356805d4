module ctl_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   IO_CELL     = 1'b0,
  parameter bit   ASYNC_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta, taken;

`ifdef SIM_RANDOM_SYNC
  // a changed input resolves on this edge or the next one, at random
  logic late, waited;
  always_ff @(posedge clk) late <= 1'($urandom_range(1));
  always_ff @(posedge clk) waited <= d != meta && late && !waited;
  assign taken = (d == meta || !late || waited) ? d : meta;
`else
  assign taken = d;
`endif

  // With IO_CELL the first stage is the pin's own input register, so d must come straight from a pad.
  if (IO_CELL) begin : g_pin
    input_register #(.RESET_VALUE(RESET_VALUE)) first (.clk, .rst, .pad(taken), .q(meta));
  end else if (ASYNC_RESET) begin : g_fabric
    // kept, so that each crossing keeps its own synchronizer in the flat image
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) meta <= RESET_VALUE;
      else     meta <= taken;
  end else begin : g_fabric_sync
    (* keep *) always_ff @(posedge clk)
      if (rst) meta <= RESET_VALUE;
      else     meta <= taken;
  end

  if (ASYNC_RESET) begin : g_async
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) q <= RESET_VALUE;
      else     q <= meta;
  end else begin : g_sync
    (* keep *) always_ff @(posedge clk)
      if (rst) q <= RESET_VALUE;
      else     q <= meta;
  end

endmodule
