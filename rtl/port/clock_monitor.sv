module clock_monitor #(
  parameter int LOST_CYCLES = 125,
  parameter int STEADY_CYCLES = 1250,
  parameter int EDGE_GAP = 16
) (
  input  logic        clk,
  input  logic        state_rst,
  input  logic        count_rst,
  input  logic        rx_toggle,
  output logic        present,
  output logic [31:0] losses
);

  logic toggle_seen;
  logic toggle_last;
  logic edge_seen;

  sync_bit toggle_sync (
    .clk (clk),
    .rst (state_rst),
    .d   (rx_toggle),
    .q   (toggle_seen)
  );

  assign edge_seen = toggle_seen != toggle_last;

  logic [$clog2(LOST_CYCLES+1)-1:0]   since_edge;
  logic [$clog2(STEADY_CYCLES+1)-1:0] steady;
  logic                               lost_event;

  // a returning clock counts as steady only when no gap between its edges exceeds EDGE_GAP
  always_ff @(posedge clk) begin
    if (state_rst) begin
      toggle_last <= 1'b0;
      since_edge  <= '0;
      steady      <= '0;
      present     <= 1'b0;
      lost_event  <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      lost_event  <= 1'b0;

      if (edge_seen)                                   since_edge <= '0;
      else if (since_edge != $bits(since_edge)'(LOST_CYCLES)) since_edge <= since_edge + 1'b1;

      if (present) begin
        steady <= '0;
        if (since_edge == $bits(since_edge)'(LOST_CYCLES)) begin
          present    <= 1'b0;
          lost_event <= 1'b1;
        end
      end else if (since_edge > $bits(since_edge)'(EDGE_GAP)) begin
        steady <= '0;
      end else if (steady == $bits(steady)'(STEADY_CYCLES)) begin
        present <= 1'b1;
      end else begin
        steady <= steady + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_rst)       losses <= '0;
    else if (lost_event) losses <= losses + 1'b1;
  end

endmodule
