module tx_mac
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int CREDIT_PERIOD = 12500
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_enable,
  input  logic [47:0]              port_mac,
  input  logic [47:0]              host_mac,
  input  lane_report_t [LANES-1:0] report,
  input  logic                     report_new,
  output logic                     report_open,

  input  logic                     rd_valid,
  input  logic [7:0]               rd_data,
  input  logic                     rd_last,
  output logic                     rd_take,
  output logic                     rd_start,

  output logic [7:0]               tx_data,
  output logic                     tx_en,
  output logic                     tx_er,
  output logic                     frame_sent,
  output logic                     credit_sent
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    ETHERNET,
    PAYLOAD,
    PAD,
    FCS
  } state_t;

  localparam int GAP = 12;
  localparam logic [7:0] KIND_CREDIT = 8'h20;

  state_t                   state;
  logic [10:0]              index;
  logic [31:0]              crc;
  logic [3:0]               gap_left;
  logic                     credit_frame;
  logic [$clog2(CREDIT_PERIOD+1)-1:0] timer;
  logic                     report_changed;
  logic                     timer_zero;

  // stamp, at bytes 7 to 15 of the output header. The report crossing loads only while the MAC
  // is idle and not starting, so the report stays still for the whole frame.
  logic [15:7][7:0] stamp_bytes;
  always_comb begin
    stamp_bytes[7]  = {report[0].generation, report[1].generation};
    stamp_bytes[8]  = report[0].credit_limit[15:8];
    stamp_bytes[9]  = report[0].credit_limit[7:0];
    stamp_bytes[10] = report[0].committed[15:8];
    stamp_bytes[11] = report[0].committed[7:0];
    stamp_bytes[12] = report[1].credit_limit[15:8];
    stamp_bytes[13] = report[1].credit_limit[7:0];
    stamp_bytes[14] = report[1].committed[15:8];
    stamp_bytes[15] = report[1].committed[7:0];
  end

  // Both addresses can change in any cycle, so each frame takes a copy of both in one cycle of
  // the preamble and selects its address bytes from the copy. The copy is taken in preamble
  // cycle 5, a cycle before the first destination byte is selected.
  logic        address_take;
  logic [47:0] frame_host_mac;
  logic [47:0] frame_port_mac;

  always_ff @(posedge clk) begin
    address_take <= state == PREAMBLE && index[2:0] == 3'd4;
    if (address_take) begin
      frame_host_mac <= host_mac;
      frame_port_mac <= port_mac;
    end
  end

  // Ethernet header, byte k at index k
  logic [13:0][7:0] ethernet_bytes;
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ethernet_bytes[k]     = frame_host_mac[47 - 8 * k -: 8];
      ethernet_bytes[6 + k] = frame_port_mac[47 - 8 * k -: 8];
    end
    ethernet_bytes[12] = ETHERTYPE[15:8];
    ethernet_bytes[13] = ETHERTYPE[7:0];
  end

  // header and stamp bytes are selected in two registered steps: a byte of each group from the
  // position, then the group. Neither the state nor the address copies reach header_byte through
  // more than one multiplexer.
  logic [7:0] header_byte;
  logic       stamped;
  logic       credit_kind;

  // position of the byte sent two cycles later: Ethernet byte k at k, payload byte k at 16 + k
  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (state == PREAMBLE && index[2:0] == 3'd5) position <= '0;
    else if (position == 5'(ETH_HEADER - 1))      position <= 5'd16;
    else                                          position <= position + 1'b1;
  end

  // group bytes through the hand-placed slice multiplexers of ctl_mux. Stamp bytes 0 to 6 are
  // never sent, so the generations byte stands in for all of them.
  logic [7:0] ethernet_low;
  logic [7:0] ethernet_middle;
  logic [7:0] stamp_high;
  logic [7:0] low_group;
  logic [7:0] high_group;
  logic [7:0] stamp_group;
  logic [1:0] group;
  logic [7:0] header_next;

  ctl_mux #(.WIDTH(8), .SELECT_BITS(3)) ethernet_low_mux (
    .in     (ethernet_bytes[7:0]),
    .select (position[2:0]),
    .out    (ethernet_low)
  );

  ctl_mux #(.WIDTH(8), .SELECT_BITS(2)) ethernet_middle_mux (
    .in     (ethernet_bytes[11:8]),
    .select (position[1:0]),
    .out    (ethernet_middle)
  );

  ctl_mux #(.WIDTH(8), .SELECT_BITS(3)) stamp_mux (
    .in     (stamp_bytes[15:8]),
    .select (position[2:0]),
    .out    (stamp_high)
  );

  always_ff @(posedge clk) begin
    low_group   <= ethernet_low;
    high_group  <= position[2] ? ethernet_bytes[12 + position[0]] : ethernet_middle;
    stamp_group <= stamp_high;
    group       <= position[4:3];
  end

  ctl_mux #(.WIDTH(8), .SELECT_BITS(2)) header_mux (
    .in     ({stamp_group, stamp_bytes[7], high_group, low_group}),
    .select (group),
    .out    (header_next)
  );

  always_ff @(posedge clk) begin
    header_byte   <= header_next;
    stamped       <= state == PAYLOAD && !less(16'(index), 16'd6) && less(16'(index), 16'd15);
    credit_kind   <= state == PAYLOAD && index == 11'd3;
  end

  logic [7:0] payload_byte;

  always_comb begin
    if (stamped)            payload_byte = header_byte;
    else if (!credit_frame) payload_byte = rd_data;
    else if (credit_kind)   payload_byte = KIND_CREDIT;
    else                    payload_byte = 8'h00;
  end

  logic payload_done;
  logic taking;
  // part_end marks the last byte of the preamble, the Ethernet header, the padding and the
  // payload of a credit-only frame, and minimum_reached a payload index of at least
  // MIN_PAYLOAD - 1. Both are flops set a cycle ahead, so the index comparisons stay out of the
  // restart and the next state.
  logic part_end;
  logic minimum_reached;

  assign payload_done = credit_frame ? part_end : rd_last;
  assign rd_take = taking;

  logic start_data;
  logic start_credit;
  logic can_start;
  logic report_slot;
  assign start_data   = can_start && rd_valid && !report_slot;
  assign rd_start     = start_data;
  assign start_credit = can_start && !rd_valid && !report_slot && port_enable
                        && (report_changed || timer_zero);
  assign report_open  = report_slot;

  // FCS, folded a cycle after each byte leaves, so the byte selection and the CRC are apart
  logic [7:0]  frame_byte;
  logic [7:0]  folded_byte;
  logic [31:0] crc_now;

  // the preamble leaves the register at the value that a fold of a zero byte turns into all ones,
  // so the first destination byte meets the usual start value and the fold needs no bypass
  localparam logic [31:0] CRC_BEFORE = 32'hF0958FD9;

  always_comb begin
    case (state)
      ETHERNET: frame_byte = header_byte;
      PAYLOAD:  frame_byte = payload_byte;
      default:  frame_byte = 8'h00;
    endcase
  end

  assign crc_now = crc32_byte(crc, folded_byte);

  logic index_restart;
  assign index_restart = state == IDLE
                         || (state == PREAMBLE || state == ETHERNET || state == PAD) && part_end
                         || state == PAYLOAD && payload_done && minimum_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      index        <= '0;
      crc          <= '1;
      folded_byte  <= '0;
      taking       <= 1'b0;
      part_end     <= 1'b0;
      minimum_reached <= 1'b0;
      can_start    <= 1'b1;
      report_slot  <= 1'b1;
      gap_left     <= '0;
      credit_frame <= 1'b0;
      report_changed <= 1'b0;
      timer        <= '0;
      timer_zero   <= 1'b1;
      tx_data      <= '0;
      tx_en        <= 1'b0;
      tx_er        <= 1'b0;
      frame_sent   <= 1'b0;
      credit_sent  <= 1'b0;
    end else begin
      frame_sent  <= 1'b0;
      credit_sent <= 1'b0;
      tx_er       <= 1'b0;
      folded_byte <= frame_byte;

      // idle with the gap over, as a flop
      can_start <= state == IDLE && !(start_data || start_credit) && less(16'(gap_left), 16'd2);

      // Every other idle cycle is a slot in which the report crossing may load and no frame
      // starts. The slot is a flop, because the start decision is too deep to gate the load
      // enable of the 72 report flops across the die. It stays high through a transmit reset,
      // so the first frame after the reset carries the reports of that moment.
      report_slot <= state == IDLE && !(start_data || start_credit) && !report_slot;

      // a flop that is high exactly in the payload cycles of a data frame
      taking <= !credit_frame && (state == ETHERNET && part_end || state == PAYLOAD && !rd_last);

      // Each part starts at index 0 and is shorter than 64 bytes, except a data payload, which
      // needs neither flag past its first 46 bytes, so six index bits are compared. The flags
      // ignore the restart, because no part restarts one byte before its last, and index 0 is
      // never a last byte.
      part_end <= state == PREAMBLE && index[2:0] == 3'd6
                  || state == ETHERNET && index[3:0] == 4'(ETH_HEADER - 2)
                  || state == PAD && index[5:0] == 6'(MIN_PAYLOAD - 2)
                  || state == PAYLOAD && (credit_frame && index[3:0] == 4'(OUT_HEADER_BYTES - 2)
                                          || index[5:0] == 6'(MIN_PAYLOAD - 2));
      minimum_reached <= state == PAYLOAD && (minimum_reached || index[5:0] == 6'(MIN_PAYLOAD - 2));
      if (timer != 0) timer <= timer - 1'b1;
      timer_zero <= state != PREAMBLE && less(16'(timer), 16'd2);

      // the report crossing delivers only values that differ from the last one sent
      if (start_data || start_credit) report_changed <= 1'b0;
      else if (report_new)            report_changed <= 1'b1;

      case (state)
        // the stamp, the kind and the index follow every idle cycle and stop as the frame starts,
        // so the start decision drives only a few flops
        IDLE: begin
          tx_en        <= 1'b0;
          tx_data      <= '0;
          credit_frame <= start_credit;
          if (gap_left != 0) gap_left <= gap_left - 1'b1;
          if (start_data || start_credit) begin
            state        <= PREAMBLE;
            frame_sent   <= 1'b1;
            credit_sent  <= start_credit;
          end
        end

        // the credit period restarts as the frame starts
        PREAMBLE: begin
          timer   <= $bits(timer)'(CREDIT_PERIOD);
          tx_en   <= 1'b1;
          tx_data <= part_end ? 8'hD5 : 8'h55;
          crc     <= CRC_BEFORE;
          if (part_end) state <= ETHERNET;
        end

        ETHERNET: begin
          tx_data <= frame_byte;
          crc     <= crc_now;
          if (part_end) state <= PAYLOAD;
        end

        PAYLOAD: begin
          tx_data <= frame_byte;
          crc     <= crc_now;
          if (payload_done && !minimum_reached) state <= PAD;
          else if (payload_done)                state <= FCS;
        end

        PAD: begin
          tx_data <= frame_byte;
          crc     <= crc_now;
          if (part_end) state <= FCS;
        end

        // folding the register's own low byte shifts it right by eight, so the FCS bytes leave
        // through the same CRC logic as the frame
        FCS: begin
          tx_data     <= ~crc_now[7:0];
          crc         <= crc_now;
          folded_byte <= crc_now[7:0];
          if (index[1:0] == 2'd3) begin
            state    <= IDLE;
            gap_left <= 4'(GAP - 1);
          end
        end

        default: state <= IDLE;
      endcase

      // the index counts the bytes of each part of the frame
      if (index_restart) index <= '0;
      else               index <= index + 1'b1;
    end
  end

endmodule
