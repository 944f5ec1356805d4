`timescale 1ps / 1ps

module IFS1P3BX (
  input      SCLK,
  input      SP,
  input      PD,
  input      D,
  output reg Q
);

  parameter GSR = "ENABLED";

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule
