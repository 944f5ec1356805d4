`timescale 1ps / 1ps

module IFS1P3DX (
  input      SCLK,
  input      SP,
  input      CD,
  input      D,
  output reg Q
);

  parameter GSR = "ENABLED";

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;

endmodule
