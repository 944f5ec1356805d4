module token_stage
  import montero_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        drop,

  input  logic        in_valid,
  output logic        in_ready,
  input  tok_kind_t   in_kind,
  input  logic [8:0]  in_entry,
  input  logic        in_eof,
  input  logic [15:0] in_from,
  input  logic [15:0] in_to,

  output logic        out_valid,
  input  logic        out_ready,
  output tok_kind_t   out_kind,
  output logic [8:0]  out_entry,
  output logic        out_eof,
  output logic [15:0] out_from,
  output logic [15:0] out_to,
  output logic        empty
);

  typedef struct packed {
    tok_kind_t   kind;
    logic [8:0]  entry;
    logic        eof;
    logic [15:0] from;
    logic [15:0] to;
  } token_t;

  // output register and skid register, so that both the tokens and tok_ready leave a flop.
  // A drop withdraws the skid token, which the dispatcher has not seen yet.
  token_t incoming;
  token_t held;
  token_t skid;
  logic   skid_valid;

  assign incoming  = {in_kind, in_entry, in_eof, in_from, in_to};
  assign in_ready  = !skid_valid;
  assign empty     = !out_valid && !skid_valid;
  assign out_kind  = held.kind;
  assign out_entry = held.entry;
  assign out_eof   = held.eof;
  assign out_from  = held.from;
  assign out_to    = held.to;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (drop) begin
      if (out_ready) out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) held <= skid_valid ? skid : incoming;
    if (in_ready) skid <= incoming;
  end

endmodule
