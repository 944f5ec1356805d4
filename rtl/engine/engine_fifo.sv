module engine_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH           = 16,
  parameter bit REGISTERED_HEAD = 1'b0,
  parameter bit WRITE_AHEAD     = 1'b0,
  parameter int BLOCK_WIDTH     = 0,
  parameter int KEY_WIDTH       = 0,
  parameter bit DROPS           = 1'b0,
  parameter bit FLUSHES         = 1'b0,
  parameter bit COUNTS          = 1'b0,
  localparam int LUT_WIDTH      = WIDTH - BLOCK_WIDTH,
  localparam int STORED_WIDTH   = LUT_WIDTH - KEY_WIDTH
) (
  input  logic                     eng_clk,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  input  logic [$clog2(DEPTH):0]   drop,
  input  logic                     flush,
  output logic [WIDTH-1:0]         head,
  output logic                     loading,
  output logic [LUT_WIDTH-1:0]     next_head,
  output logic [(KEY_WIDTH > 0 ? KEY_WIDTH : 1)-1:0] head_key,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // Drops, flushes and the count are built only where they are used, because a port tied off in
  // the instance still leaves its logic in a module that keeps its hierarchy.
  logic [ADDRESS_BITS:0] dropped;
  logic                  flushed;
  assign dropped = DROPS ? drop : '0;
  assign flushed = FLUSHES && flush;

  // a queue with a key keeps the key bits only in the key register and its own memory
  (* ram_style = "distributed" *)
  logic [STORED_WIDTH-1:0] memory [DEPTH];
  logic [ADDRESS_BITS:0] write_address;
  logic [ADDRESS_BITS:0] read_address;
  logic                  stored_empty;
  logic                  take;
  logic                  write;

  // Written ahead, the memory takes the data in every cycle with room, so the write enable does not
  // wait for the push; an entry counts only once pushed.
  assign write = WRITE_AHEAD ? !full : push;

  always_ff @(posedge eng_clk)
    if (write) memory[write_address[ADDRESS_BITS-1:0]] <= push_data[WIDTH-KEY_WIDTH-1 -: STORED_WIDTH];

  // the extra address bit tells a full queue from an empty one
  assign stored_empty = write_address == read_address;
  assign full         = write_address == {~read_address[ADDRESS_BITS], read_address[ADDRESS_BITS-1:0]};

  // the count is kept in a register of its own, so that it is not a difference of the pointers
  if (COUNTS) begin : counter
    always_ff @(posedge eng_clk)
      if (clear) count <= '0;
      else if (flushed) count <= ($clog2(DEPTH) + 1)'(push);
      else count <= count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop) - dropped;
  end else begin : no_counter
    assign count = '0;
  end

  // a flush empties the queue but keeps the entry pushed in the same cycle
  always_ff @(posedge eng_clk)
    if (clear) begin
      write_address <= '0;
      read_address  <= '0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (flushed) read_address <= write_address;
      else if (take) read_address <= read_address + 1'b1;
      else if (dropped != '0) read_address <= read_address + dropped - ($clog2(DEPTH) + 1)'(REGISTERED_HEAD);
    end

  if (REGISTERED_HEAD) begin : registered
    // the head sits in a register in front of the memory, so the queue holds one more
    logic head_valid;
    assign take      = !stored_empty && (!head_valid || pop);
    assign empty     = !head_valid;
    assign loading   = take;
    assign next_head = memory[read_address[ADDRESS_BITS-1:0]];

    // a drop takes the head and the entries behind it; the head is loaded again a cycle later
    always_ff @(posedge eng_clk)
      if (clear) head_valid <= 1'b0;
      else if (take) head_valid <= 1'b1;
      else if (pop || dropped != '0 || flushed) head_valid <= 1'b0;

    logic [LUT_WIDTH-1:0] lut_head;
    always_ff @(posedge eng_clk)
      if (take) lut_head <= next_head;

    // The low bits sit in a memory of their own whose read register is the head, so they reach
    // only the stages behind the queue. It is kept in LUT RAM: as a block RAM with no_rw_check the
    // synthesized engine failed its unit testbench at gate level, where this form passes.
    if (BLOCK_WIDTH > 0) begin : block
      (* ram_style = "distributed" *)
      logic [BLOCK_WIDTH-1:0] block_memory [DEPTH];
      logic [BLOCK_WIDTH-1:0] block_head;

      always_ff @(posedge eng_clk)
        if (write) block_memory[write_address[ADDRESS_BITS-1:0]] <= push_data[BLOCK_WIDTH-1:0];

      always_ff @(posedge eng_clk)
        if (take) block_head <= block_memory[read_address[ADDRESS_BITS-1:0]];

      assign head = {lut_head, block_head};
    end else begin : lut_only
      assign head = lut_head;
    end
  end else begin : direct
    assign take      = pop;
    assign empty     = stored_empty;
    assign loading   = 1'b0;
    assign next_head = '0;
    if (KEY_WIDTH > 0) begin : keyed
      assign head = {head_key, memory[read_address[ADDRESS_BITS-1:0]]};
    end else begin : plain
      assign head = memory[read_address[ADDRESS_BITS-1:0]];
    end
  end

  // The key, the top bits of the head, is kept in a register so that a check on it does not reach
  // back through the memory to the read address. The key bits have a memory of their own, read one
  // entry ahead, and the entry pushed in the same cycle takes over when the queue runs dry, which
  // the write address meeting the address one ahead shows.
  if (KEY_WIDTH > 0) begin : key
    (* ram_style = "distributed" *)
    logic [KEY_WIDTH-1:0]    key_memory [DEPTH];
    logic [ADDRESS_BITS-1:0] key_address;
    logic [KEY_WIDTH-1:0]    push_key;

    assign push_key = push_data[WIDTH-1 -: KEY_WIDTH];

    always_ff @(posedge eng_clk)
      if (write) key_memory[write_address[ADDRESS_BITS-1:0]] <= push_key;

    always_ff @(posedge eng_clk)
      if (clear) key_address <= ADDRESS_BITS'(1);
      else if (flushed) key_address <= write_address[ADDRESS_BITS-1:0] + 1'b1;
      else if (pop) key_address <= key_address + 1'b1;

    always_ff @(posedge eng_clk)
      if (flushed || (pop ? write_address[ADDRESS_BITS-1:0] == key_address : stored_empty)) head_key <= push_key;
      else if (pop) head_key <= key_memory[key_address];

    // synthesis translate_off
    logic [KEY_WIDTH-1:0] pushed_keys [DEPTH];
    always_ff @(posedge eng_clk) begin
      if (push) pushed_keys[write_address[ADDRESS_BITS-1:0]] <= push_key;
      if (!clear && !stored_empty && head_key != pushed_keys[read_address[ADDRESS_BITS-1:0]])
        $fatal(1, "%m: key register differs from the key pushed with the head");
    end
    // synthesis translate_on
  end else begin : no_key
    assign head_key = '0;
  end

  // synthesis translate_off
  always_ff @(posedge eng_clk) begin
    if (!clear && push && full && !take && !flushed) $fatal(1, "%m: push into a full queue");
    if (!clear && ((!DROPS && drop != '0) || (!FLUSHES && flush))) $fatal(1, "%m: drop or flush on a queue built without");
    if (!clear && dropped != '0 && (pop || (COUNTS && dropped > count))) $fatal(1, "%m: drop beyond the queue");
    if (!clear && flushed && (pop || take || dropped != '0)) $fatal(1, "%m: flush with a pop, a load or a drop");
    if (!clear && KEY_WIDTH > 0 && (REGISTERED_HEAD || DROPS)) $fatal(1, "%m: key with a registered head or drops");
  end
  // synthesis translate_on

endmodule
