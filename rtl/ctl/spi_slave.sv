module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_commit,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  // pin synchronizers
  // These run through reset, so a transaction already under way when reset ends is seen as such.
  logic sck_seen, cs_seen, mosi_seen;
  logic sck_last, cs_last;

  ctl_sync #(.RESET_VALUE(1'b0)) sck_sync (.clk(clk), .rst(1'b0), .d(sck), .q(sck_seen));
  ctl_sync #(.RESET_VALUE(1'b1)) cs_sync (.clk(clk), .rst(1'b0), .d(cs_n), .q(cs_seen));
  ctl_sync #(.RESET_VALUE(1'b0)) mosi_sync (.clk(clk), .rst(1'b0), .d(mosi), .q(mosi_seen));

  always_ff @(posedge clk) begin
    sck_last <= sck_seen;
    cs_last <= cs_seen;
  end

  wire rise = sck_seen && !sck_last;

  // framing
  logic armed;
  logic in_frame;
  logic [6:0] bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic is_read, is_write, bad_command;
  logic malformed, previous_bad;
  logic [1:0] status;
  logic drive;

  wire [31:0] shifted = {shift_in[30:0], mosi_seen};
  wire frame_begin = armed && cs_last && !cs_seen;
  wire frame_end = in_frame && cs_seen;
  wire good_command = (is_read || is_write) && !previous_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      armed <= 1'b0;
      in_frame <= 1'b0;
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
      is_read <= 1'b0;
      is_write <= 1'b0;
      bad_command <= 1'b0;
      malformed <= 1'b0;
      previous_bad <= 1'b0;
      status <= STATUS_DONE;
      drive <= 1'b0;
      miso <= 1'b0;
      access_start <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_commit <= 1'b0;
    end else begin
      access_start <= 1'b0;
      access_commit <= 1'b0;

      if (cs_seen)
        armed <= 1'b1;

      if (frame_begin) begin
        in_frame <= 1'b1;
        drive <= 1'b1;
        bit_count <= '0;
        is_read <= 1'b0;
        is_write <= 1'b0;
        bad_command <= 1'b0;
        previous_bad <= malformed;
        miso <= 1'b0;
      end

      if (frame_end) begin
        in_frame <= 1'b0;
        drive <= 1'b0;
        miso <= 1'b0;
        if (bit_count != 7'd0)
          malformed <= bit_count != 7'd64 || bad_command;
      end

      if (in_frame && !cs_seen && rise && bit_count != 7'd64) begin
        bit_count <= bit_count + 7'd1;
        shift_in <= shifted[30:0];
        miso <= 1'b0;
        shift_out <= {shift_out[30:0], 1'b0};

        case (bit_count)
          7'd7: begin
            is_read <= shifted[7:0] == CMD_READ;
            is_write <= shifted[7:0] == CMD_WRITE;
            bad_command <= shifted[7:0] != CMD_READ && shifted[7:0] != CMD_WRITE;
          end
          7'd23: begin
            access_addr <= shifted[15:0];
            access_write <= is_write;
            access_start <= good_command;
          end
          7'd28: status <= previous_bad ? STATUS_MALFORMED : access_status;
          7'd29: miso <= is_read && status[1];
          7'd30: begin
            miso <= is_read && status[0];
            shift_out <= (is_read && status == STATUS_DONE) ? access_rdata : '0;
          end
          7'd55: access_wdata <= shifted;
          7'd60: status <= previous_bad ? STATUS_MALFORMED : access_status;
          7'd61: miso <= is_write && status[1];
          7'd62: miso <= is_write && status[0];
          7'd63: access_commit <= good_command && status == STATUS_DONE;
          default: ;
        endcase

        if (bit_count >= 7'd31 && bit_count <= 7'd62 && is_read)
          miso <= shift_out[31];
      end
    end

  // release the line as soon as CS_N rises, without waiting for the synchronizer
  assign miso_oe = drive && !cs_n;

endmodule
