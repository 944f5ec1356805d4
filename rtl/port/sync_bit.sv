module sync_bit #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit ASYNC_RESET = 1'b0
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

  logic [WIDTH-1:0] resolved;

  assign resolved = (d & ~(d ^ last)) | (((d & pick) | (last & ~pick)) & (d ^ last));

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        last <= RESET_VALUE;
        pick <= '0;
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        pick <= WIDTH'($urandom);
        last <= d;
        meta <= resolved;
        q    <= meta;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        last <= RESET_VALUE;
        pick <= '0;
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        pick <= WIDTH'($urandom);
        last <= d;
        meta <= resolved;
        q    <= meta;
      end
    end
  end
`else
  // kept, so that each crossing keeps its own synchronizer in the flat image
  if (ASYNC_RESET) begin : g_async
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else begin : g_sync
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end
`endif

endmodule
