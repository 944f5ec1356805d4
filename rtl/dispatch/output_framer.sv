module output_framer
  import montero_pkg::*;
#(
  parameter int ENGINES = 8,
  parameter int ENGINE_BITS = 3
) (
  input  logic                         clk,
  input  logic                         rst,

  // finished frames of the engines that hold jobs of this port
  input  logic [ENGINES-1:0]           frame_ready,
  input  logic [ENGINES-1:0]           out_valid,
  input  logic [ENGINES-1:0][15:0]     out_data,
  input  logic [ENGINES-1:0]           out_two,
  input  logic [ENGINES-1:0]           out_last,
  output logic [ENGINES-1:0]           out_ready_next,

  // job table
  output logic                         frame_request,
  output logic [ENGINE_BITS-1:0]       frame_engine,
  input  logic                         frame_grant,
  input  logic                         header_valid,
  input  logic [31:0]                  header_tag,
  input  logic [7:0]                   header_number,
  input  logic [10:0]                  header_length,
  input  logic                         header_job_last,

  // gap reports, held by the lane readers until taken
  input  logic [LANES-1:0]             gap_valid,
  input  logic [LANES-1:0][15:0]       gap_from,
  input  logic [LANES-1:0][4:0]        gap_back,
  input  logic [LANES-1:0][15:0]       gap_to,
  input  logic [LANES-1:0][3:0]        gap_generation,
  output logic [LANES-1:0]             gap_taken,

  // drain for a new lane generation
  input  logic                         hold,
  output logic                         idle,
  output logic [ENGINES-1:0]           claim,

  // transmit queue
  output logic                         txq_valid,
  input  logic                         txq_ready,
  output logic [15:0]                  txq_data,
  output logic                         txq_two,
  output logic                         txq_last
);

  localparam int SOURCES = ENGINES + LANES;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_GAP = 2'd2;
  localparam logic [10:0] GAP_BYTES = 11'd6;
  localparam logic [3:0] HEADER_END = 4'(OUT_HEADER_BYTES / 2 - 1);
  localparam logic [3:0] GAP_END = 4'(OUT_HEADER_BYTES / 2) + 4'(GAP_BYTES / 2) - 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    LOOKUP,
    HEADER,
    PAYLOAD
  } state_t;

  state_t             state;
  logic               gap_frame;
  logic               gap_lane;
  logic [3:0]         index;
  logic [ENGINES-1:0] engine_select;

  // the sources are looked at one a cycle, from the one after the last frame started. That takes far
  // fewer LUTs than a priority encoder over ten requests and adds at most nine cycles to a start.
  localparam int SOURCE_BITS = $clog2(SOURCES);

  logic [SOURCES-1:0]     request;
  logic [SOURCE_BITS-1:0] scan;
  logic                   start;

  assign request = {gap_valid, frame_ready};
  assign start   = state == IDLE && !hold && request[scan];

  always_ff @(posedge clk) begin
    if (rst)                scan <= '0;
    else if (state == IDLE) scan <= scan == SOURCE_BITS'(SOURCES - 1) ? '0 : scan + 1'b1;
  end

  // payload of the engine being read, selected by its number through LUT4 pairs and the slice
  // muxes, which takes fewer LUTs than an AND-OR over the one-hot select
  logic                               engine_valid;
  logic [15:0]                        engine_data;
  logic                               engine_two;
  logic                               engine_last;
  logic [(1 << ENGINE_BITS)-1:0][18:0] engine_words;

  always_comb begin
    engine_words = '0;
    for (int e = 0; e < ENGINES; e++) engine_words[e] = {out_valid[e], out_last[e], out_two[e], out_data[e]};
  end

  ctl_mux #(.WIDTH(19), .SELECT_BITS(ENGINE_BITS)) payload_mux (
    .in     (engine_words),
    .select (frame_engine),
    .out    ({engine_valid, engine_last, engine_two, engine_data})
  );

  // the job table's header fields are registered here, because the table sits in the middle of the
  // die and the framer by its port. The registers follow the table until the header arrives and
  // then hold it for the frame.
  logic        staged_valid;
  logic [31:0] tag;
  logic [7:0]  number;
  logic [10:0] length;
  logic        job_last;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      tag      <= '0;
      number   <= '0;
      length   <= GAP_BYTES;
      job_last <= 1'b0;
    end else if (state == LOOKUP && !staged_valid) begin
      tag      <= header_tag;
      number   <= header_number;
      length   <= header_length;
      job_last <= header_job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) staged_valid <= 1'b0;
    else     staged_valid <= header_valid;
  end

  // gap report bytes, read from the reader's skip token
  logic [15:0] report_from;
  logic [15:0] report_to;
  logic [3:0]  report_generation;

  assign report_from       = (gap_lane ? gap_from[1] : gap_from[0]) - 16'(gap_lane ? gap_back[1] : gap_back[0]);
  assign report_to         = gap_lane ? gap_to[1] : gap_to[0];
  assign report_generation = gap_lane ? gap_generation[1] : gap_generation[0];

  // header and report transfers, by index alone, carry the earlier byte in bits 7:0
  logic [15:0] frame_pair;

  always_comb begin
    case (index)
      4'd0:    frame_pair = {tag[23:16], tag[31:24]};
      4'd1:    frame_pair = {tag[7:0], tag[15:8]};
      4'd2:    frame_pair = {length[7:0], job_last, gap_frame ? KIND_GAP : KIND_DATA, 2'b00, length[10:8]};
      4'd3:    frame_pair = {8'h00, number};
      4'd8:    frame_pair = {4'd0, report_generation, 7'd0, gap_lane};
      4'd9:    frame_pair = {report_from[7:0], report_from[15:8]};
      4'd10:   frame_pair = {report_to[7:0], report_to[15:8]};
      default: frame_pair = 16'h0000;
    endcase
  end

  // output bytes
  logic        push;
  logic [17:0] push_pair;
  logic        space;
  logic        space_next;
  logic        payload_open;
  logic        payload_open_next;
  logic        payload_take;
  logic        gap_end;

  dispatch_queue #(.WIDTH(18)) pairs (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_pair),
    .space     (space),
    .valid     (txq_valid),
    .data      ({txq_last, txq_two, txq_data}),
    .pop       (txq_ready)
  );

  assign space_next = !txq_valid || txq_ready || (space && !push);

  // the engine's out_ready is a flop, so the payload cycle with space is decided a cycle ahead
  assign payload_open_next = space_next && !gap_frame
                             && ((state == HEADER && space && index == HEADER_END)
                                 || (state == PAYLOAD && !(payload_take && engine_last)));

  always_ff @(posedge clk) begin
    if (rst) payload_open <= 1'b0;
    else     payload_open <= payload_open_next;
  end

  assign payload_take = payload_open && engine_valid;
  assign gap_end      = state == PAYLOAD && gap_frame && index == GAP_END && space;

  always_comb begin
    push      = 1'b0;
    push_pair = '0;
    if (state == HEADER || (state == PAYLOAD && gap_frame)) begin
      push      = 1'b1;
      push_pair = {index == GAP_END, 1'b1, frame_pair};
    end else if (payload_take) begin
      push      = 1'b1;
      push_pair = {engine_last, engine_two, engine_data};
    end
  end

  assign out_ready_next = payload_open_next ? engine_select : '0;
  assign gap_taken      = gap_end ? {gap_lane, !gap_lane} : '0;
  assign frame_request  = state == REQUEST;

  // The claim is a register set with the state, and equals the engine select while a data frame
  // is copied. Other framers' starts then wait on no logic of this one.
  always_ff @(posedge clk) begin
    if (rst)                                                     claim <= '0;
    else if (state == IDLE && start && scan < SOURCE_BITS'(ENGINES)) claim <= ENGINES'(1) << scan;
    else if (state == IDLE || state == PAYLOAD && payload_take && engine_last) claim <= '0;
  end

  // the port sees a write as pending for up to two cycles after it
  logic [1:0] since_write;
  assign idle = state == IDLE && !txq_valid && since_write == 2'd3;

  always_ff @(posedge clk) begin
    if (rst)                         since_write <= '0;
    else if (txq_valid && txq_ready) since_write <= '0;
    else if (since_write != 2'd3)    since_write <= since_write + 1'b1;
  end

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      gap_frame     <= 1'b0;
      gap_lane      <= 1'b0;
      index         <= '0;
      engine_select <= '0;
      frame_engine  <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            index     <= '0;
            gap_frame <= scan >= SOURCE_BITS'(ENGINES);
            gap_lane  <= scan == SOURCE_BITS'(SOURCES - 1);
            if (scan >= SOURCE_BITS'(ENGINES)) begin
              state <= HEADER;
            end else begin
              engine_select <= ENGINES'(1) << scan;
              frame_engine  <= ENGINE_BITS'(scan);
              state         <= REQUEST;
            end
          end

        REQUEST:
          if (frame_grant) state <= LOOKUP;

        LOOKUP:
          if (staged_valid) state <= HEADER;

        HEADER:
          if (space) begin
            index <= index + 1'b1;
            if (index == HEADER_END) state <= PAYLOAD;
          end

        PAYLOAD:
          if (gap_frame) begin
            if (space) index <= index + 1'b1;
            if (gap_end) state <= IDLE;
          end else if (payload_take && engine_last) begin
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
