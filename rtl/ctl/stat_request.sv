module stat_request #(
  parameter int GROUPS = 4,
  parameter int MEMBER_BITS = 2,
  localparam int GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   load,
  input  logic [GROUP_BITS-1:0]  load_group,
  input  logic [MEMBER_BITS-1:0] load_member,
  input  logic                   req,
  output logic                   idle,
  output logic                   ack,

  output logic [GROUPS-1:0]      groups,
  output logic [MEMBER_BITS-1:0] member,
  output logic                   dst_req,
  input  logic                   src_ack
);

  // The select loads only while the handshake is idle, one cycle before the request leaves, and
  // holds until the next load. The source samples it without a synchronizer.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      groups <= '0;
      member <= '0;
      dst_req <= 1'b0;
    end else begin
      dst_req <= req;
      if (load) begin
        groups <= GROUPS'(1) << load_group;
        member <= load_member;
      end
    end

  ctl_sync ack_sync (.clk, .rst, .d(src_ack), .q(ack));

  assign idle = !dst_req && !ack;

  // synthesis translate_off
  logic [GROUPS-1:0] groups_last;
  logic [MEMBER_BITS-1:0] member_last;
  logic open_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      groups_last <= '0;
      member_last <= '0;
      open_last <= 1'b0;
    end else begin
      groups_last <= groups;
      member_last <= member;
      open_last <= req || dst_req || ack;
      if (open_last && (groups != groups_last || member != member_last))
        $fatal(1, "%m: counter select changed while a request is open");
    end
  // synthesis translate_on

endmodule
