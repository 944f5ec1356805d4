module rx_mac
  import montero_pkg::*;
  import port_pkg::*;
(
  input  logic        clk,
  input  logic        async_rst,
  input  logic        rst,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [47:0] port_mac,

  output logic        header_valid,
  output logic        header_near,
  output logic        quiet,
  output logic        header_data,
  output logic        header_reset,
  output logic [7:0]  header_flags,
  output logic [3:0]  header_generation,
  output logic [15:0] header_offset,
  output logic [15:0] header_end,
  output logic        data_valid,
  output logic [12:0] entry_address,
  output logic [8:0]  entry_data,
  output logic        frame_end,
  output logic        frame_good,
  output logic        frame_whole,

  output logic [47:0] host_mac,
  output logic        host_mac_update,
  output logic        fcs_error
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME,
    DROP
  } state_t;

  localparam int HEADER_END = ETH_HEADER + IN_HEADER_BYTES;

  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic        errored;
  logic        for_us;
  logic        job;
  logic        data_on;
  logic [15:0] ethertype;
  logic [47:0] source;
  logic [10:0] data_left;
  logic        early;
  logic        destination;
  logic [47:0] mac_expect;
  logic [7:0]  header_kind;
  logic [15:0] header_length;

  wire [7:0] byte_in = rx_data;

  // the line as it was in the last cycle, kept through the reset, so that a frame starting in
  // the first cycle after the reset is taken
  logic line_idle;

  always_ff @(posedge clk) line_idle <= !rx_dv;

  // no frame on the line, so no entry is written for at least the preamble and the headers
  assign quiet = state == WAIT_IDLE || state == IDLE;

  logic frame_start;
  assign frame_start = (state == WAIT_IDLE || state == IDLE) && rx_dv && (state == IDLE || line_idle);

  // a whole frame holds its header, all of its lane data and the FCS, which is at least four
  // bytes after the last data byte. A length above 2,047 never fits a frame.
  logic        good;
  logic        whole;
  logic        data_seen;
  logic [2:0]  tail;
  logic        length_over;
  assign good  = crc == CRC_RESIDUE && !errored;
  assign whole = !less(16'(count), 16'(MIN_FRAME)) && less(16'(count), 16'(MAX_FRAME + 1)) && !length_over
                 && (header_length == 16'd0 || tail[2]);

  // control state, cleared at once by the card reset or a clock loss (async_rst) and at a clock
  // edge by a port disable (rst)
  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst) begin
      state           <= WAIT_IDLE;
      job             <= 1'b0;
      header_valid    <= 1'b0;
      header_near     <= 1'b0;
      data_on         <= 1'b0;
      data_valid      <= 1'b0;
      frame_end       <= 1'b0;
      host_mac_update <= 1'b0;
      fcs_error       <= 1'b0;
    end else if (rst) begin
      state           <= WAIT_IDLE;
      job             <= 1'b0;
      header_valid    <= 1'b0;
      header_near     <= 1'b0;
      data_on         <= 1'b0;
      data_valid      <= 1'b0;
      frame_end       <= 1'b0;
      host_mac_update <= 1'b0;
      fcs_error       <= 1'b0;
    end else begin
      header_valid    <= 1'b0;
      header_near     <= 1'b0;
      data_valid      <= 1'b0;
      frame_end       <= 1'b0;
      fcs_error       <= 1'b0;

      // the host address follows a good job frame a cycle after its end
      host_mac_update <= frame_end && frame_good && frame_whole;

      case (state)
        WAIT_IDLE, IDLE:
          if (!rx_dv) begin
            state <= IDLE;
          end else if (frame_start) begin
            job <= 1'b0;
            if (byte_in == 8'h55)      state <= PREAMBLE;
            else if (byte_in == 8'hD5) state <= FRAME;
            else                       state <= DROP;
          end

        PREAMBLE:
          if (!rx_dv)                 state <= IDLE;
          else if (byte_in == 8'hD5)  state <= FRAME;
          else if (byte_in != 8'h55)  state <= DROP;

        FRAME:
          if (rx_dv) begin
            // a cycle's notice of the header, for the lane writers' marker write
            if (count == 11'(HEADER_END - 2)) header_near <= for_us && ethertype == ETHERTYPE;

            if (count == 11'(HEADER_END - 1)) begin
              job          <= for_us && ethertype == ETHERTYPE;
              header_valid <= for_us && ethertype == ETHERTYPE;
            end

            // lane data follows the header of a job frame, without the padding
            if (count == 11'(HEADER_END - 1))
              data_on <= for_us && ethertype == ETHERTYPE && header_length != 16'd0;
            else if (data_left == 11'd1)
              data_on <= 1'b0;
            data_valid <= data_on;
          end else begin
            data_on   <= 1'b0;
            frame_end <= job;
            fcs_error <= crc != CRC_RESIDUE || errored;
            state     <= IDLE;
          end

        DROP:
          if (!rx_dv) state <= IDLE;

        default:
          state <= WAIT_IDLE;
      endcase
    end
  end

  // The destination compare is registered and clears for_us a cycle later, which is long before
  // the header ends. The address copy can then lie away from the receive pins.
  logic destination_miss;

  always_ff @(posedge clk)
    destination_miss <= state == FRAME && rx_dv && destination && byte_in != mac_expect[47:40];

  // frame fields and checks
  always_ff @(posedge clk) begin
    if (destination_miss) for_us <= 1'b0;

    if (frame_start) begin
      early       <= 1'b1;
      destination <= 1'b1;
      data_seen   <= 1'b0;
      tail        <= '0;
      count       <= '0;
      crc         <= '1;
      errored     <= rx_er;
      for_us      <= 1'b1;
      mac_expect  <= port_mac;
    end

    if (state == FRAME && rx_dv) begin
      crc <= crc32_byte(crc, byte_in);
      if (rx_er) errored <= 1'b1;
      if (count != 11'h7FF) count <= count + 1'b1;

      // destination, source and type. A flop marks the six destination bytes, so that the address
      // check waits on no compare of the count. The address is copied at the frame start into a
      // shift register, and the check compares with its top byte alone.
      if (destination) mac_expect <= {mac_expect[39:0], 8'h00};
      if (count[2:0] == 3'd5) destination <= 1'b0;
      if (early) source <= {source[39:0], byte_in};
      if (count == 11'd11) early <= 1'b0;
      if (count == 11'd12 || count == 11'd13) ethertype <= {ethertype[7:0], byte_in};

      // bytes after the lane data, up to four
      if (data_on && data_left == 11'd1) data_seen <= 1'b1;
      if (data_seen && !tail[2])         tail <= tail + 1'b1;

      // job header
      case (count)
        11'd14: header_kind <= byte_in;
        11'd15: header_flags <= byte_in;
        11'd16: header_generation <= byte_in[3:0];
        11'd18: header_offset[15:8] <= byte_in;
        11'd19: header_offset[7:0] <= byte_in;
        11'd20: header_length[15:8] <= byte_in;
        11'd21: header_length[7:0] <= byte_in;
        default: ;
      endcase

      // header checks both lanes share, ready long before the header ends. The end is
      // offset + n + 1, formed in one adder from the carry-in bits.
      if (count == 11'd22) begin
        header_end   <= 16'(({header_offset, 1'b1} + {header_length, 1'b1}) >> 1);
        length_over  <= header_length[15:11] != 5'd0;
        header_data  <= header_kind == KIND_JOB_DATA && header_length != 16'd0
                        && less(header_length, 16'(MAX_LANE_DATA + 1));
        header_reset <= header_kind == KIND_LANE_RESET;
      end
    end

    // entries of both lanes: the marker at the frame's offset in the header cycle, then each
    // data byte at the next offset. The data count needs 11 bits, because a frame with more than
    // 1,480 bytes of lane data writes nothing. Flag bit 7 is cleared in the marker, because a
    // marker with bit 7 set is a skip.
    if (header_near) begin
      data_left     <= 11'(header_length);
      entry_address <= header_offset[12:0];
      entry_data    <= {2'b10, header_flags[6:0]};
    end else if (data_on && rx_dv) begin
      data_left     <= data_left - 1'b1;
      entry_address <= entry_address + 1'b1;
      entry_data    <= {1'b0, byte_in};
    end

    if (state == FRAME && !rx_dv) begin
      frame_good  <= good;
      frame_whole <= whole;
    end

    // The source field shifts again with the next frame, which can start in the cycle after
    // frame_end, so the host address is copied out of it as the update is flagged.
    if (frame_end && frame_good && frame_whole) host_mac <= source;
  end

endmodule
