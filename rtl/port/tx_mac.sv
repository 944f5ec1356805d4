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
  input  logic                     host_known,
  input  lane_report_t [LANES-1:0] report,
  input  logic                     report_new,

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
  lane_report_t [LANES-1:0] stamp;
  logic [$clog2(CREDIT_PERIOD+1)-1:0] timer;
  logic                     report_changed;

  logic [47:0] destination;
  assign destination = host_known ? host_mac : '1;

  // stamp, at bytes 7 to 15 of the output header
  logic [15:0][7:0] stamp_bytes;
  always_comb begin
    stamp_bytes     = '0;
    stamp_bytes[7]  = {stamp[0].generation, stamp[1].generation};
    stamp_bytes[8]  = stamp[0].credit_limit[15:8];
    stamp_bytes[9]  = stamp[0].credit_limit[7:0];
    stamp_bytes[10] = stamp[0].committed[15:8];
    stamp_bytes[11] = stamp[0].committed[7:0];
    stamp_bytes[12] = stamp[1].credit_limit[15:8];
    stamp_bytes[13] = stamp[1].credit_limit[7:0];
    stamp_bytes[14] = stamp[1].committed[15:8];
    stamp_bytes[15] = stamp[1].committed[7:0];
  end

  // Ethernet header, byte k at index k
  logic [13:0][7:0] ethernet_bytes;
  logic [7:0]       ethernet_byte;
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ethernet_bytes[k]     = destination[47 - 8 * k -: 8];
      ethernet_bytes[6 + k] = port_mac[47 - 8 * k -: 8];
    end
    ethernet_bytes[12] = ETHERTYPE[15:8];
    ethernet_bytes[13] = ETHERTYPE[7:0];
  end
  assign ethernet_byte  = ethernet_bytes[index[3:0]];

  logic       stamped;
  logic [7:0] payload_byte;
  assign stamped = index >= 11'd7 && index <= 11'd15;

  always_comb begin
    if (stamped)           payload_byte = stamp_bytes[index[3:0]];
    else if (!credit_frame) payload_byte = rd_data;
    else if (index == 11'd4) payload_byte = KIND_CREDIT;
    else                   payload_byte = 8'h00;
  end

  logic payload_done;
  assign payload_done = credit_frame ? index == 11'(OUT_HEADER_BYTES - 1) : rd_last;
  assign rd_take = state == PAYLOAD && !credit_frame;

  logic start_data;
  logic start_credit;
  assign start_data   = state == IDLE && gap_left == 0 && rd_valid;
  assign rd_start     = start_data;
  assign start_credit = state == IDLE && gap_left == 0 && !rd_valid && port_enable
                        && (report_changed || timer == 0);

  // FCS
  logic [7:0]  frame_byte;
  logic [31:0] crc_next;

  always_comb begin
    case (state)
      ETHERNET: frame_byte = ethernet_byte;
      PAYLOAD:  frame_byte = payload_byte;
      default:  frame_byte = 8'h00;
    endcase
  end

  assign crc_next = crc32_byte(crc, frame_byte);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      index        <= '0;
      crc          <= '1;
      gap_left     <= '0;
      credit_frame <= 1'b0;
      stamp        <= '0;
      report_changed <= 1'b0;
      timer        <= '0;
      tx_data      <= '0;
      tx_en        <= 1'b0;
      tx_er        <= 1'b0;
      frame_sent   <= 1'b0;
      credit_sent  <= 1'b0;
    end else begin
      frame_sent  <= 1'b0;
      credit_sent <= 1'b0;
      tx_er       <= 1'b0;
      if (timer != 0) timer <= timer - 1'b1;

      // the report crossing delivers only values that differ from the last one sent
      if (start_data || start_credit) report_changed <= 1'b0;
      else if (report_new)            report_changed <= 1'b1;

      case (state)
        IDLE: begin
          tx_en   <= 1'b0;
          tx_data <= '0;
          if (gap_left != 0) gap_left <= gap_left - 1'b1;
          if (start_data || start_credit) begin
            state        <= PREAMBLE;
            index        <= '0;
            credit_frame <= start_credit;
            stamp        <= report;
            timer        <= $bits(timer)'(CREDIT_PERIOD);
            frame_sent   <= 1'b1;
            credit_sent  <= start_credit;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= index == 11'd7 ? 8'hD5 : 8'h55;
          crc     <= '1;
          index   <= index + 1'b1;
          if (index == 11'd7) begin
            state <= ETHERNET;
            index <= '0;
          end
        end

        ETHERNET: begin
          tx_data <= frame_byte;
          crc     <= crc_next;
          index   <= index + 1'b1;
          if (index == 11'(ETH_HEADER - 1)) begin
            state <= PAYLOAD;
            index <= '0;
          end
        end

        PAYLOAD: begin
          tx_data <= frame_byte;
          crc     <= crc_next;
          index   <= index + 1'b1;
          if (payload_done && index < 11'(MIN_PAYLOAD - 1)) state <= PAD;
          else if (payload_done)                           state <= FCS;
        end

        PAD: begin
          tx_data <= frame_byte;
          crc     <= crc_next;
          index   <= index + 1'b1;
          if (index == 11'(MIN_PAYLOAD - 1)) state <= FCS;
        end

        FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
          index   <= index + 1'b1;
          if (index[1:0] == 2'd3) begin
            state    <= IDLE;
            gap_left <= 4'(GAP - 1);
          end
        end

        default: state <= IDLE;
      endcase

      if (state == PAD && index == 11'(MIN_PAYLOAD - 1)) index <= '0;
      if (state == PAYLOAD && payload_done && index >= 11'(MIN_PAYLOAD - 1)) index <= '0;
    end
  end

endmodule
