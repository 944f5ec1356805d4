module dispatch_queue #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  // output register and one spare behind it, so that valid, data and space are flops and a push per
  // cycle still flows
  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             output_free;

  assign output_free = !valid || pop;
  assign space       = !spare_valid;

  always_ff @(posedge clk) begin
    if (output_free) data <= spare_valid ? spare : push_data;
    if (!spare_valid) spare <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_free) valid <= spare_valid || push;
      spare_valid <= !output_free && (spare_valid || push);
    end
  end

endmodule
