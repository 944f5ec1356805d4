module dict_crossbar
  import dict_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic clk,
  input  logic rst,

  // word requests, registered at the verifier
  input  logic          [VERIFIERS-1:0] request_valid,
  input  word_request_t [VERIFIERS-1:0] request,

  // slice ports
  output logic [SLICES-1:0][1:0]       port_high,
  output logic [SLICES-1:0][1:0][13:0] port_offset,
  output logic [SLICES-1:0][1:0][4:0]  port_length,
  input  logic [SLICES-1:0][1:0][3:0]   read_rotate,
  input  logic [SLICES-1:0][1:0][7:0]   read_fold,
  input  logic [SLICES-1:0][1:0][127:0] read_data,

  // words back to the verifiers, in request order for each verifier: every
  // slice's read, shared, with a second half folded into lanes 0 to 7, and
  // the slice that serves each verifier, a cycle ahead of the word
  output logic [VERIFIERS-1:0]              word_valid,
  output logic [VERIFIERS-1:0][SLICES-1:0]  word_source,
  output logic [SLICES-1:0][1:0][127:0]     word,
  output logic [SLICES-1:0][1:0][3:0]       word_rotate
);

  // local reset register, kept apart from those of the verifiers
  logic reset;

  (* keep *) always_ff @(posedge clk)
    if (rst)
      reset <= 1'b1;
    else
      reset <= 1'b0;

  // slice read latency from the port registers to read_data
  localparam int READ_DELAY = 6;

  // Request route register and queue for each verifier. The slice is decoded
  // and the long flag formed before the queue to keep them off the grant
  // path, and the decoded slice of an empty head is zero.
  typedef struct packed {
    logic [SLICES-1:0] at_slice;
    logic              long_word;
    logic [13:0]       offset;
    logic [4:0]        length;
  } queued_t;

  logic    [VERIFIERS-1:0] arrived_valid;
  queued_t [VERIFIERS-1:0] arrived;
  queued_t [VERIFIERS-1:0] head;
  logic    [VERIFIERS-1:0] taken;
  logic    [VERIFIERS-1:0] long_word;

  always_ff @(posedge clk)
    if (reset)
      arrived_valid <= '0;
    else
      arrived_valid <= request_valid;

  always_ff @(posedge clk)
    for (int k = 0; k < VERIFIERS; k++) begin
      arrived[k].at_slice <= SLICES'(1) << request[k].slice;
      arrived[k].long_word <= request[k].length > 5'd16;
      arrived[k].offset <= request[k].offset;
      arrived[k].length <= request[k].length;
    end

  for (genvar k = 0; k < VERIFIERS; k++) begin : g_queue
    dict_queue #(
      .WIDTH ($bits(queued_t)),
      .FLAGS (SLICES),
      .DEPTH (QUEUE_DEPTH)
    ) queue (
      .clk        (clk),
      .rst        (reset),
      .push       (arrived_valid[k]),
      .push_data  (arrived[k]),
      .pop        (taken[k]),
      .head       (head[k])
    );

    assign long_word[k] = head[k].long_word;
  end

  // one arbiter per slice
  logic [SLICES-1:0][VERIFIERS-1:0] grant;
  logic [SLICES-1:0][1:0]           picked_second;
  logic [SLICES-1:0][1:0]           granted;

  for (genvar s = 0; s < SLICES; s++) begin : g_arbiter
    logic [VERIFIERS-1:0] wants;

    for (genvar k = 0; k < VERIFIERS; k++) begin : g_wants
      assign wants[k] = head[k].at_slice[s];
    end

    dict_arbiter #(
      .VERIFIERS (VERIFIERS)
    ) arbiter (
      .clk           (clk),
      .rst           (reset),
      .request       (wants),
      .long_word     (long_word),
      .grant         (grant[s]),
      .picked_second (picked_second[s]),
      .granted       (granted[s])
    );
  end

  always_comb begin
    taken = '0;
    for (int s = 0; s < SLICES; s++)
      taken |= grant[s];
  end

  // Port p starts the word of the verifier of parity p and reads the second
  // half of a long word for the other parity.
  always_ff @(posedge clk)
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0][13:0] offset;
      logic [1:0][4:0]  length;
      for (int p = 0; p < 2; p++) begin
        int k;
        k = p + 2 * int'(picked_second[s][p]);
        offset[p] = k < VERIFIERS ? head[k].offset : '0;
        length[p] = k < VERIFIERS ? head[k].length : '0;
      end
      for (int p = 0; p < 2; p++) begin
        port_high[s][p] <= !granted[s][p];
        port_offset[s][p] <= granted[s][p] ? offset[p] : offset[1 - p];
        port_length[s][p] <= granted[s][p] ? length[p] : length[1 - p];
      end
    end

  // grants delayed to the read data
  logic [READ_DELAY-1:0][VERIFIERS-1:0]             served;
  logic [READ_DELAY-2:0][SLICES-1:0][VERIFIERS-1:0] served_by;

  always_ff @(posedge clk)
    if (reset) begin
      served <= '0;
      served_by <= '0;
    end else begin
      served <= {served[READ_DELAY-2:0], taken};
      served_by <= {served_by[READ_DELAY-3:0], grant};
    end

  // One register per slice read, without reset or enable, which every
  // verifier selects from. Copies cleared per verifier by a synchronous reset
  // gave 16 reset nets on 260 flip-flops each, which the placer could not
  // legalise at the eight-engine density. Port 0 reads second halves only
  // for verifiers of parity 1, so a single verifier needs no fold there.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 2; p++) begin
        word[s][p] <= read_data[s][p];
        for (int m = 0; m < 8; m++)
          if (read_fold[s][p][m] && (p == 1 || VERIFIERS > 1))
            word[s][p][8*m +: 8] <= read_data[s][p][8*(m+8) +: 8];
      end
    word_rotate <= read_rotate;
  end

  always_comb
    for (int k = 0; k < VERIFIERS; k++)
      for (int s = 0; s < SLICES; s++)
        word_source[k][s] = served_by[READ_DELAY-2][s][k];

  assign word_valid = served[READ_DELAY-1];

endmodule
