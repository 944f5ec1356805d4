module ready_pair (
  input  logic clk,
  input  logic rst,

  input  logic         even_valid, odd_valid,
  output logic         even_ready, odd_ready,
  input  logic [15:0]  even_pos, odd_pos,
  input  logic [4:0]   even_len, odd_len,
  input  logic [10:0]  even_num, odd_num,
  input  logic [255:0] even_bytes, odd_bytes,
  input  logic [2:0]   even_before, odd_before,
  input  logic [5:0]   even_after, odd_after,

  output logic [1:0]   vr_valid,
  output logic [1:0]   vr_pass,

  input  logic        inst_valid,
  input  logic [1:0]  inst_sel,
  input  logic [16:0] inst_addr,
  input  logic [17:0] inst_data
);

  logic [1:0] ready;

  assign even_ready = ready[0];
  assign odd_ready = ready[1];

  dict_top #(
    .ENGINES (2)
  ) dictionary (
    .clk        (clk),
    .rst        (rst),
    .idx_rd     ('0),
    .idx_addr   ('0),
    .idx_entry  (),
    .vq_valid   ({odd_valid, even_valid}),
    .vq_ready   (ready),
    .vq_pos     ({odd_pos, even_pos}),
    .vq_len     ({odd_len, even_len}),
    .vq_num     ({odd_num, even_num}),
    .vq_bytes   ({odd_bytes, even_bytes}),
    .vq_before  ({odd_before, even_before}),
    .vq_after   ({odd_after, even_after}),
    .vr_valid   (vr_valid),
    .vr_pos     (),
    .vr_pass    (vr_pass),
    .vr_prefix  (),
    .vr_cover   (),
    .vr_xform   (),
    .vr_len     (),
    .vr_num     (),
    .inst_valid (inst_valid),
    .inst_sel   (inst_sel),
    .inst_addr  (inst_addr),
    .inst_data  (inst_data)
  );

endmodule
