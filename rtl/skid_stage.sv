module skid_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both sides see only flip-flops, so a handshake between two units placed apart crosses the die
  // once a cycle. in_ready is a copy of the empty spare register.
  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             take, room;

  assign take = in_valid && in_ready;
  assign room = !out_valid || out_ready;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (room) out_valid <= spare_valid || take;
      if (room) spare_valid <= 1'b0;
      else if (take) spare_valid <= 1'b1;
      in_ready <= room || !(spare_valid || take);
    end

  always_ff @(posedge clk) begin
    if (room) out_data <= spare_valid ? spare : in_data;
    if (!room && take) spare <= in_data;
  end

endmodule
