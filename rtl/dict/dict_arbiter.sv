module dict_arbiter #(
  parameter int VERIFIERS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [VERIFIERS-1:0] request,
  input  logic [VERIFIERS-1:0] long_word,
  output logic [VERIFIERS-1:0] grant,

  // the verifier each parity would take, and whether it is granted
  output logic [1:0]      picked_second,
  output logic [1:0]      granted
);

  // Verifier k starts its word on port k mod 2 and reads the rest of a long
  // word on the other port. Each port takes turns between the verifiers of
  // its parity, and when a long word needs both ports the two parities take
  // turns as well.
  logic [1:0] second_first;
  logic       odd_first;

  logic [1:0]      found, found_long;
  logic [1:0][2:0] pick;

  always_comb
    for (int parity = 0; parity < 2; parity++) begin
      int first, second;
      first = parity + 2 * int'(second_first[parity]);
      second = parity + 2 * int'(!second_first[parity]);
      found[parity] = 1'b0;
      found_long[parity] = 1'b0;
      pick[parity] = '0;
      if (first < VERIFIERS && request[first]) begin
        found[parity] = 1'b1;
        found_long[parity] = long_word[first];
        pick[parity] = 3'(first);
      end else if (second < VERIFIERS && request[second]) begin
        found[parity] = 1'b1;
        found_long[parity] = long_word[second];
        pick[parity] = 3'(second);
      end
      picked_second[parity] = pick[parity][1];
    end

  always_comb begin
    granted = found;
    if (&found && |found_long)
      granted = odd_first ? 2'b10 : 2'b01;
    for (int k = 0; k < VERIFIERS; k++)
      grant[k] = granted[k % 2] && int'(pick[k % 2]) == k;
  end

  always_ff @(posedge clk)
    if (rst) begin
      second_first <= '0;
      odd_first <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++)
        if (granted[parity])
          second_first[parity] <= !pick[parity][1];
      if (&found && |found_long)
        odd_first <= !odd_first;
    end

endmodule
