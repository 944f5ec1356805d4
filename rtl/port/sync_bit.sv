module sync_bit #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

`ifdef SIM_RANDOM_SYNC
  // a bit that changed since the last edge resolves to its old or its new value at random
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] pick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last <= RESET_VALUE;
      pick <= '0;
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      pick <= WIDTH'($urandom);
      last <= d;
      meta <= (d & ~(d ^ last)) | (((d & pick) | (last & ~pick)) & (d ^ last));
      q    <= meta;
    end
  end
`else
  // kept, so that each crossing keeps its own synchronizer in the flat image
  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end
`endif

endmodule
