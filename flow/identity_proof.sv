module identity_proof (
  input  logic       osc_clk,
  input  logic       board_rst_n,
  output logic [3:0] led_link,
  output logic [3:0] led_act
);

  logic [10:0] address;
  always_ff @(posedge osc_clk)
    if (!board_rst_n) address <= 11'd0;
    else              address <= address + 11'd1;

  // identity bytes 4D 42 53 01 at 9-bit entries 0x100 to 0x103, as in the window's page buffer
  logic [8:0] identity_data;
  identity_proof_ram #(
    .INITVAL_08(320'h0000000000000000000000000000000000000000000000000000000000000000000000002530844D)
  ) identity (.clk(osc_clk), .address(address), .data(identity_data));

  // Near miss: the same first three bytes with 7F in entry 0x103, which the patch must pass over.
  logic [8:0] other_data;
  identity_proof_ram #(
    .INITVAL_08(320'h00000000000000000000000000000000000000000000000000000000000000000000000FE530844D)
  ) other (.clk(osc_clk), .address(address), .data(other_data));

  assign {led_act, led_link} = identity_data[7:0] ^ other_data[7:0] ^ {7'd0, identity_data[8] ^ other_data[8]};

endmodule

module identity_proof_ram #(
  parameter logic [319:0] INITVAL_08 = '0
) (
  input  logic        clk,
  input  logic [10:0] address,
  output logic [8:0]  data
);

  logic [17:0] read_a;
  assign data = read_a[8:0];

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .INITVAL_08(INITVAL_08)
  ) ram (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0),
    .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
    .ADA13(address[10]), .ADA12(address[9]), .ADA11(address[8]), .ADA10(address[7]), .ADA9(address[6]),
    .ADA8(address[5]), .ADA7(address[4]), .ADA6(address[3]), .ADA5(address[2]), .ADA4(address[1]),
    .ADA3(address[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(read_a[17]), .DOA16(read_a[16]), .DOA15(read_a[15]), .DOA14(read_a[14]), .DOA13(read_a[13]),
    .DOA12(read_a[12]), .DOA11(read_a[11]), .DOA10(read_a[10]), .DOA9(read_a[9]), .DOA8(read_a[8]),
    .DOA7(read_a[7]), .DOA6(read_a[6]), .DOA5(read_a[5]), .DOA4(read_a[4]), .DOA3(read_a[3]),
    .DOA2(read_a[2]), .DOA1(read_a[1]), .DOA0(read_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
    .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0), .ADB7(1'b0),
    .ADB6(1'b0), .ADB5(1'b0), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b0), .OCEB(1'b0), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(), .DOB8(),
    .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0()
  );

endmodule
