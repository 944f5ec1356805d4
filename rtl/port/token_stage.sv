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
  output logic        empty,

  output logic        taken_entry,
  output logic        taken_skip,
  output logic [15:0] taken_to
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
  logic   advance;

  assign incoming  = {in_kind, in_entry, in_eof, in_from, in_to};
  assign in_ready  = !skid_valid;
  assign empty     = !out_valid && !skid_valid;
  assign out_kind  = held.kind;
  assign out_entry = held.entry;
  assign out_eof   = held.eof;
  assign out_from  = held.from;
  assign out_to    = held.to;

  // out_ready passes at most one LUT into each flop it reaches. It enables the output register,
  // and it clears the skid flag through the flop's synchronous reset, because the flag's data
  // input would otherwise merge it into the feed's logic. The skid flag needs no reset of its
  // own, because it clears a cycle after out_valid.
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst)          out_valid <= 1'b0;
    else if (advance) out_valid <= !drop && (skid_valid || in_valid);
  end

  always_ff @(posedge clk) begin
    if (out_ready) skid_valid <= 1'b0;
    else           skid_valid <= out_valid && !drop && (skid_valid || in_valid);
  end

  always_ff @(posedge clk) begin
    if (advance) held <= skid_valid ? skid : incoming;
    if (in_ready) skid <= incoming;
  end

  // tokens taken at the output, registered for the consumed offset
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_entry <= 1'b0;
      taken_skip  <= 1'b0;
    end else begin
      taken_entry <= out_valid && out_ready && held.kind == TOK_ENTRY;
      taken_skip  <= out_valid && out_ready && held.kind == TOK_SKIP;
    end
  end

  always_ff @(posedge clk) taken_to <= held.to;

endmodule
