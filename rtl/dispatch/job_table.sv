module job_table
  import montero_pkg::*;
#(
  parameter  int PORTS = 4,
  parameter  int ENGINES = 8,
  localparam int LANE_COUNT = PORTS * LANES,
  localparam int LANE_BITS = LANE_COUNT > 1 ? $clog2(LANE_COUNT) : 1,
  localparam int PORT_BITS = PORTS > 1 ? $clog2(PORTS) : 1,
  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // binding
  input  logic [ENGINES-1:0]                   job_idle,
  input  logic [ENGINES-1:0]                   input_end,
  input  logic [LANE_COUNT-1:0]                bind_request,
  input  logic [LANE_COUNT-1:0][31:0]          bind_tag,
  output logic [LANE_COUNT-1:0]                bind_grant,
  output logic [LANE_COUNT-1:0]                bind_lane,
  output logic [LANE_BITS-1:0]                 bind_number,
  output logic [ENGINES-1:0]                   bind_target,
  output logic [ENGINE_BITS-1:0]               bind_engine,

  // output frames
  input  logic [PORTS-1:0]                     frame_request,
  input  logic [PORTS-1:0][ENGINE_BITS-1:0]    frame_engine,
  output logic [PORTS-1:0]                     frame_grant,
  input  logic [ENGINES-1:0][10:0]             out_len,
  input  logic [ENGINES-1:0]                   out_job_last,
  output logic [PORTS-1:0]                     header_valid,
  output logic [31:0]                          header_tag,
  output logic [7:0]                           header_number,
  output logic [10:0]                          header_length,
  output logic                                 header_job_last,

  // owners
  output logic [ENGINES-1:0]                   output_held,
  output logic [ENGINES-1:0][LANE_COUNT-1:0]   output_lane,
  output logic [ENGINES-1:0][1:0]              entry_held,
  output logic [ENGINES-1:0][1:0][LANE_COUNT-1:0] entry_lane,
  output logic [ENGINES-1:0]                   input_busy
);

  function automatic logic [LANE_COUNT-1:0] first_lane(input logic [LANE_COUNT-1:0] lanes);
    first_lane = '0;
    for (int l = LANE_COUNT - 1; l >= 0; l--)
      if (lanes[l]) first_lane = LANE_COUNT'(1) << l;
  endfunction

  function automatic logic [PORTS-1:0] first_port(input logic [PORTS-1:0] ports);
    first_port = '0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (ports[p]) first_port = PORTS'(1) << p;
  endfunction

  function automatic logic [ENGINES-1:0] first_engine(input logic [ENGINES-1:0] engines);
    first_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engines[e]) first_engine = ENGINES'(1) << e;
  endfunction

  // per engine: two entries, the output pointer to the older job, and the input owner
  logic [ENGINES-1:0] input_ended;
  logic [ENGINES-1:0] output_slot;

  for (genvar e = 0; e < ENGINES; e++) begin : outputs
    assign output_held[e] = entry_held[e][output_slot[e]];
    assign output_lane[e] = entry_lane[e][output_slot[e]];
  end

  // job_idle is registered as it arrives, because the engines sit all around the die. It falls only
  // at a job_start, and input_busy covers the cycle in which the copy is still high.
  logic [ENGINES-1:0] engine_idle;

  always_ff @(posedge clk) begin
    if (rst) engine_idle <= '0;
    else     engine_idle <= job_idle;
  end

  // the free engine is chosen a cycle ahead, so that the grant sees registers alone. A bind blocks
  // the next cycle's bind, because that choice was made before the bind took its engine. An engine
  // that holds no job goes first, so that a new job never waits behind another port's output.
  logic [ENGINES-1:0] free;
  logic [ENGINES-1:0] empty;
  logic [ENGINES-1:0] choice;
  logic               choice_valid;
  logic               bound_before;
  logic               bind_open;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      free[e] = engine_idle[e] && !input_busy[e] && !(entry_held[e][0] && entry_held[e][1]);
    for (int e = 0; e < ENGINES; e++)
      empty[e] = free[e] && entry_held[e] == 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice       <= '0;
      choice_valid <= 1'b0;
    end else begin
      choice       <= first_engine(empty != '0 ? empty : free);
      choice_valid <= free != '0;
    end
  end

  assign bind_open = choice_valid && !bound_before;

  // binds round robin from the lane after the last one bound, frames round robin over the ports.
  // The lane is picked from the requests of the cycle before and bound if it still requests, so
  // that the long routes from the readers end in one gate ahead of the clock enables.
  logic [LANE_COUNT-1:0] bind_after;
  logic [PORTS-1:0]      frame_after;
  logic [PORTS-1:0]      frame_pick;
  logic                  bind_any;

  always_ff @(posedge clk) begin
    if (rst) bind_lane <= '0;
    else     bind_lane <= (bind_request & bind_after) != '0 ? first_lane(bind_request & bind_after)
                                                            : first_lane(bind_request);
  end

  assign frame_pick = (frame_request & frame_after) != '0 ? first_port(frame_request & frame_after)
                                                         : first_port(frame_request);

  // a bind wins over a frame start, and the cycle after a bind is left to the frames
  assign bind_any    = bind_open && (bind_lane & bind_request) != '0;
  assign bind_grant  = bind_any ? bind_lane : '0;
  assign frame_grant = bind_any ? '0 : frame_pick;
  assign bind_target = bind_any ? choice : '0;

  always_comb begin
    bind_engine = '0;
    for (int e = 0; e < ENGINES; e++)
      if (choice[e]) bind_engine = ENGINE_BITS'(e);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_after   <= '1;
      frame_after  <= '1;
      bound_before <= 1'b0;
    end else begin
      bound_before <= bind_any;
      for (int l = 0; l < LANE_COUNT; l++)
        if (bind_grant[l]) bind_after <= ~((LANE_COUNT'(2) << l) - 1'b1);
      for (int p = 0; p < PORTS; p++)
        if (frame_grant[p]) frame_after <= ~((PORTS'(2) << p) - 1'b1);
    end
  end

  logic [31:0]            granted_tag;
  logic [PORT_BITS-1:0]   granted_port;
  logic [ENGINE_BITS-1:0] granted_engine;

  // the tag is selected by the lane's number, through LUT4 pairs and the slice muxes
  logic [(1 << LANE_BITS)-1:0][31:0] lane_tags;

  always_comb begin
    bind_number = '0;
    lane_tags   = '0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (bind_lane[l]) bind_number |= LANE_BITS'(l);
      lane_tags[l] = bind_tag[l];
    end
  end

  ctl_mux #(.WIDTH(32), .SELECT_BITS(LANE_BITS)) tag_mux (
    .in     (lane_tags),
    .select (bind_number),
    .out    (granted_tag)
  );

  always_comb begin
    granted_port   = '0;
    granted_engine = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (frame_pick[p]) granted_port = PORT_BITS'(p);
      granted_engine |= frame_pick[p] ? frame_engine[p] : '0;
    end
  end

  // a bind takes the entry after the output job's, or the output entry itself when that is free
  logic [ENGINES-1:0] bind_slot;

  for (genvar e = 0; e < ENGINES; e++) begin : slots
    assign bind_slot[e] = output_slot[e] ^ output_held[e];
  end

  // pipeline registers
  logic                   read_valid;
  logic                   read_binding;
  logic [ENGINE_BITS-1:0] read_engine;
  logic                   read_slot;
  logic [PORT_BITS-1:0]   read_port;
  logic [31:0]            read_tag;
  logic [10:0]            read_length;
  logic                   read_job_last;

  logic                   write_valid;
  logic                   write_binding;
  logic [ENGINE_BITS-1:0] write_engine;
  logic                   write_slot;
  logic [PORT_BITS-1:0]   write_port;

  // the engine holds its frame's length and last flag until the first transfer is taken
  logic [(1 << ENGINE_BITS)-1:0][11:0] engine_lengths;

  always_comb begin
    engine_lengths = '0;
    for (int e = 0; e < ENGINES; e++) engine_lengths[e] = {out_job_last[e], out_len[e]};
  end

  ctl_mux #(.WIDTH(12), .SELECT_BITS(ENGINE_BITS)) length_mux (
    .in     (engine_lengths),
    .select (read_engine),
    .out    ({read_job_last, read_length})
  );

  // owners: an entry is taken at the bind grant and freed when the job's last frame reads it, the
  // input owner is freed when job_idle rises after the engine has taken the end token
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_held  <= '0;
      entry_lane  <= '0;
      output_slot <= '0;
      input_busy  <= '0;
      input_ended <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (bind_target[e]) begin
          entry_held[e][bind_slot[e]] <= 1'b1;
          entry_lane[e][bind_slot[e]] <= bind_lane;
          input_busy[e]               <= 1'b1;
        end else if (input_ended[e] && engine_idle[e]) begin
          input_busy[e] <= 1'b0;
        end

        if (input_end[e])
          input_ended[e] <= 1'b1;
        else if (input_ended[e] && engine_idle[e])
          input_ended[e] <= 1'b0;

        if (read_valid && !read_binding && read_engine == ENGINE_BITS'(e) && read_job_last) begin
          entry_held[e][read_slot] <= 1'b0;
          output_slot[e]           <= !read_slot;
        end
      end
    end
  end

  // entries, one write port and one asynchronous read port
  typedef struct packed {
    logic [31:0] tag;
    logic [7:0]  number;
  } entry_t;

  localparam int ENTRIES = 2 * ENGINES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  entry_t entries [ENTRIES];
  entry_t current;
  entry_t write_header;
  entry_t write_entry;

  // a frame of an engine is granted no sooner than the engine's first frame after job_start, and
  // frames of one engine are a header apart, so the read stage never meets the write stage on one
  // entry and the table needs no bypass
  logic [ENTRY_BITS-1:0] read_address;

  assign read_address = ENTRY_BITS'({read_engine, read_slot});
  assign current      = entries[read_address];

  // a bind stores its tag with number 0, a frame stores the number after its own
  assign write_entry = write_binding ? write_header
                                     : '{tag: write_header.tag, number: write_header.number + 1'b1};

  always_ff @(posedge clk) begin
    if (write_valid) entries[ENTRY_BITS'({write_engine, write_slot})] <= write_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      read_binding  <= 1'b0;
      read_engine   <= '0;
      read_slot     <= 1'b0;
      read_port     <= '0;
      write_valid   <= 1'b0;
      write_binding <= 1'b0;
      write_engine  <= '0;
      write_slot    <= 1'b0;
      write_port    <= '0;
    end else begin
      read_valid    <= bind_any || frame_request != '0;
      read_binding  <= bind_any;
      read_engine   <= bind_any ? bind_engine : granted_engine;
      read_slot     <= bind_any ? bind_slot[bind_engine] : output_slot[granted_engine];
      read_port     <= granted_port;
      write_valid   <= read_valid;
      write_binding <= read_binding;
      write_engine  <= read_engine;
      write_slot    <= read_slot;
      write_port    <= read_port;
    end
  end

  always_ff @(posedge clk) begin
    read_tag        <= granted_tag;
    header_length   <= read_length;
    header_job_last <= read_job_last;
    write_header    <= read_binding ? '{tag: read_tag, number: 8'd0} : current;
  end

  // write stage: the frame takes the tag and number that were read
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      header_valid[p] = write_valid && !write_binding && write_port == PORT_BITS'(p);
  end
  assign header_tag    = write_header.tag;
  assign header_number = write_header.number;

endmodule
