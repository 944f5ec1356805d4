module input_register #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic pad,
  output logic q
);

  // syn_useioff on these cells makes nextpnr place the flop in the pin's IOLOGIC or stop
  if (RESET_VALUE) begin : g_preset
    IFS1P3BX register_cell (.SCLK(clk), .SP(1'b1), .PD(rst), .D(pad), .Q(q));
  end else begin : g_clear
    IFS1P3DX register_cell (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad), .Q(q));
  end

endmodule
