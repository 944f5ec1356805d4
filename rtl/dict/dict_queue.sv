module dict_queue #(
  parameter int WIDTH = 21,
  parameter int FLAGS = 4,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // pop takes the entry offered in the same cycle
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // The two oldest entries sit in registers. A pop is only registered, and
  // while it waits to be applied the second entry is offered, so the grant
  // never reaches the queue pointers in the cycle it is made.
  logic [WIDTH-1:0] first, second;
  logic [FLAGS-1:0] first_flags, second_flags;
  logic [WIDTH-FLAGS-1:0] first_data, second_data;
  logic             first_valid, second_valid;
  logic             popped;

  assign first = {first_flags, first_data};
  assign second = {second_flags, second_data};
  assign head = popped ? second : first;

  // The top FLAGS bits of an entry register that holds no entry are zero, so
  // they show by themselves whether the head is valid.
  logic [WIDTH-1:0] incoming;

  assign incoming = push ? push_data : {{FLAGS{1'b0}}, push_data[WIDTH-FLAGS-1:0]};

  logic [WIDTH-1:0] entries [0:DEPTH-1];
  logic [POINTER_BITS:0] write_pointer, read_pointer;
  logic stored, to_store;

  assign stored = write_pointer != read_pointer;
  assign to_store = push && (popped ? second_valid && stored : first_valid && second_valid);

  always_ff @(posedge clk)
    if (to_store)
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data;

  always_ff @(posedge clk)
    if (rst) begin
      popped <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      popped <= pop;
      if (to_store)
        write_pointer <= write_pointer + 1'b1;
      if (popped) begin
        first_valid <= second_valid || push;
        second_valid <= second_valid && (stored || push);
        if (second_valid && stored)
          read_pointer <= read_pointer + 1'b1;
      end else if (!first_valid)
        first_valid <= push;
      else if (!second_valid)
        second_valid <= push;
    end

  // An entry is stored only while both registers hold one, so a register
  // left empty is always loaded from incoming. Only the flag bits are reset.
  logic             load_first, load_second;
  logic [WIDTH-1:0] first_next, second_next;

  assign load_first = popped || !first_valid;
  assign load_second = popped || (first_valid && !second_valid);
  assign first_next = popped && second_valid ? second : incoming;
  assign second_next = popped && stored ? entries[read_pointer[POINTER_BITS-1:0]] : incoming;

  always_ff @(posedge clk)
    if (rst) begin
      first_flags <= '0;
      second_flags <= '0;
    end else begin
      if (load_first) first_flags <= first_next[WIDTH-1 -: FLAGS];
      if (load_second) second_flags <= second_next[WIDTH-1 -: FLAGS];
    end

  always_ff @(posedge clk) begin
    if (load_first) first_data <= first_next[WIDTH-FLAGS-1:0];
    if (load_second) second_data <= second_next[WIDTH-FLAGS-1:0];
  end

endmodule
