module engine_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH           = 16,
  parameter bit REGISTERED_HEAD = 1'b0,
  parameter bit WRITE_AHEAD     = 1'b0
) (
  input  logic                     eng_clk,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  input  logic [$clog2(DEPTH):0]   drop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  (* ram_style = "distributed" *)
  logic [WIDTH-1:0]      memory [DEPTH];
  logic [ADDRESS_BITS:0] write_address;
  logic [ADDRESS_BITS:0] read_address;
  logic                  stored_empty;
  logic                  take;

  // Written ahead, the memory takes the data in every cycle with room, so the write enable does not
  // wait for the push; an entry counts only once pushed.
  always_ff @(posedge eng_clk)
    if (WRITE_AHEAD ? !full : push) memory[write_address[ADDRESS_BITS-1:0]] <= push_data;

  // the extra address bit tells a full queue from an empty one
  assign stored_empty = write_address == read_address;
  assign full         = write_address == {~read_address[ADDRESS_BITS], read_address[ADDRESS_BITS-1:0]};

  // the count is kept in a register of its own, so that it is not a difference of the pointers
  always_ff @(posedge eng_clk)
    if (clear) count <= '0;
    else count <= count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop) - drop;

  always_ff @(posedge eng_clk)
    if (clear) begin
      write_address <= '0;
      read_address  <= '0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (take) read_address <= read_address + 1'b1;
      else if (drop != '0) read_address <= read_address + drop - ($clog2(DEPTH) + 1)'(REGISTERED_HEAD);
    end

  if (REGISTERED_HEAD) begin : registered
    // the head sits in a register in front of the memory, so the queue holds one more
    logic head_valid;
    assign take  = !stored_empty && (!head_valid || pop);
    assign empty = !head_valid;

    // a drop takes the head and the entries behind it; the head is loaded again a cycle later
    always_ff @(posedge eng_clk)
      if (clear) head_valid <= 1'b0;
      else if (take) head_valid <= 1'b1;
      else if (pop || drop != '0) head_valid <= 1'b0;

    always_ff @(posedge eng_clk)
      if (take) head <= memory[read_address[ADDRESS_BITS-1:0]];
  end else begin : direct
    assign take  = pop;
    assign empty = stored_empty;
    assign head  = memory[read_address[ADDRESS_BITS-1:0]];
  end

  // synthesis translate_off
  always_ff @(posedge eng_clk) begin
    if (!clear && push && full && !take) $fatal(1, "%m: push into a full queue");
    if (!clear && drop != '0 && (pop || drop > count)) $fatal(1, "%m: drop beyond the queue");
  end
  // synthesis translate_on

endmodule
