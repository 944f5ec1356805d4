module flash_loader
  import montero_pkg::*;
#(
  parameter int BUSY_LIMIT = 150_000_000
) (
  input  logic       ctl_clk,
  input  logic       ctl_rst,
  input  logic       eng_clk,
  input  logic       eng_rst,

  output logic       flash_cs_n,
  output logic       flash_clk,
  output logic       flash_clk_ts,
  output logic       flash_mosi,
  output logic       flash_wp_n,
  output logic       flash_hold_n,
  input  logic       miso_sample,
  output logic       load_ready,
  output logic       load_owns,
  input  logic       window_busy,

  input  logic        reload_request,
  output logic [1:0]  dict_state,
  output logic        load_done,
  output logic        load_failed,
  output logic [7:0]  load_status,
  output logic [15:0] dict_version,
  output logic [31:0] dict_crc,

  output logic       image_valid,
  output logic [8:0] image_data,
  input  logic       image_ready
);

  localparam logic [7:0] FLASH_READ = 8'h03;
  localparam logic [7:0] FLASH_READ_STATUS = 8'h05;
  localparam logic [17:0] CRC_FIRST = 18'(IMAGE_BYTES - 4);
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam int FIFO_BITS = 4;

  localparam logic [1:0] DICT_LOADING = 2'd0;
  localparam logic [1:0] DICT_UPDATE = 2'd1;
  localparam logic [1:0] DICT_GOLDEN = 2'd2;
  localparam logic [1:0] DICT_OFF = 2'd3;

  localparam logic [8:0] MARK_START = 9'h100;
  localparam logic [8:0] MARK_ACCEPT = 9'h101;
  localparam logic [8:0] MARK_OFF = 9'h102;

  localparam logic [7:0] AFFIX_MAX = 8'd4;

  localparam logic [3:0] RESULT_ACCEPTED = 4'd1;
  localparam logic [3:0] RESULT_HEADER = 4'd2;
  localparam logic [3:0] RESULT_CRC = 4'd3;
  localparam logic [3:0] RESULT_VERIFY = 4'd4;
  localparam logic [3:0] RESULT_BUSY = 4'd5;

  localparam int BUSY_BITS = $clog2(BUSY_LIMIT + 1);

  // image stream to eng_clk
  logic fifo_valid, fifo_ready, fifo_clearing;
  logic [8:0] fifo_data;
  logic [FIFO_BITS:0] fifo_level;

  image_fifo #(.WIDTH(9), .DEPTH_BITS(FIFO_BITS)) fifo (
    .wr_clk(ctl_clk), .wr_rst(ctl_rst), .wr_valid(fifo_valid), .wr_data(fifo_data), .wr_ready(fifo_ready),
    .wr_level(fifo_level), .wr_clearing(fifo_clearing),
    .rd_clk(eng_clk), .rd_rst(eng_rst), .rd_valid(image_valid), .rd_data(image_data), .rd_ready(image_ready)
  );

  // header fields, checked as each byte arrives
  function automatic logic [7:0] header_constant(logic [3:0] offset);
    case (offset)
      4'd0: return 8'h4D;
      4'd1: return 8'h42;
      4'd2: return 8'h52;
      4'd3: return 8'h44;
      4'd5: return 8'h01;
      4'd8: return IMAGE_BYTES[31:24];
      4'd9: return IMAGE_BYTES[23:16];
      4'd10: return IMAGE_BYTES[15:8];
      4'd11: return IMAGE_BYTES[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic header_good(logic [17:0] offset, logic [7:0] value, logic [7:0] previous);
    if (offset[17:6] != '0)
      return 1'b1;
    if (offset[5:4] == 2'd0)
      case (offset[3:0])
        4'd6, 4'd7: return 1'b1;
        4'd13: return value != 8'd0 && value <= 8'd128;
        4'd15: return value != 8'd0 && value <= 8'(VERIFY_LIST);
        default: return value == header_constant(offset[3:0]);
      endcase
    if (offset[5:0] <= 6'd57)
      return offset[0] ? (previous < 8'd8 || (previous == 8'd8 && value == 8'd0)) : value <= 8'd8;
    return 1'b1;
  endfunction

  // verify list entries below the count: type, omit, prefix and suffix lengths
  function automatic logic verify_good(logic [17:0] offset, logic [7:0] value, logic [7:0] previous,
                                       logic [4:0] count);
    if (offset[17:8] != 10'd1 || 5'(offset[7:4]) >= count)
      return 1'b1;
    case (offset[3:0])
      4'd0: return value <= 8'd2;
      4'd1: return previous != 8'd1 || value <= 8'd9;
      4'd2, 4'd3: return value <= AFFIX_MAX;
      default: return 1'b1;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    START,
    SELECT,
    SHIFT,
    POLL,
    DECIDE,
    GAP,
    TELL
  } state_t;

  localparam logic [20:0] SLOTS = 21'(32 + 8 * IMAGE_BYTES);

  state_t state;
  logic need_load;
  logic golden;
  logic [8:0] marker;
  logic phase;
  logic [20:0] slots_left;
  logic [5:0] command_bits;
  logic [2:0] bit_in_byte;
  logic [17:0] offset;
  logic [6:0] assembly;
  logic [7:0] byte_out, previous_byte, crc_expected;
  logic sample_pending;
  logic byte_ready;
  logic header_bad, verify_bad, crc_bad;
  logic [4:0] verify_count;
  logic [3:0] update_result, golden_result;
  logic [31:0] crc;
  logic [7:0] crc_byte;
  logic [3:0] crc_steps;
  logic [2:0] gap_count;
  logic polling, timed_out;
  logic [BUSY_BITS-1:0] busy_left;
  logic [15:0] version_field;

  wire [FIFO_BITS+1:0] fill = (FIFO_BITS + 2)'(fifo_level) + (FIFO_BITS + 2)'(fifo_valid) +
                              (FIFO_BITS + 2)'(byte_ready);
  wire room = fill <= (FIFO_BITS + 2)'((1 << FIFO_BITS) - 2);
  wire push_free = !fifo_valid && fifo_ready;
  wire [31:0] crc_final = ~crc;
  wire [31:0] command = polling ? {24'd0, FLASH_READ_STATUS} :
                        {FLASH_READ, golden ? FLASH_GOLDEN_DICT : FLASH_UPDATE_DICT};

  // a header or verify list failure ends the read at the failing byte
  wire stop = header_bad || verify_bad;
  wire [3:0] result = timed_out ? RESULT_BUSY : header_bad ? RESULT_HEADER : verify_bad ? RESULT_VERIFY :
                      crc_bad ? RESULT_CRC : RESULT_ACCEPTED;

  // a load waits while the window's command runs, and the window refuses a go once a load is ready
  assign load_ready = state == IDLE && need_load && !fifo_clearing;
  assign load_owns = state != IDLE;

  always_comb
    case (offset[1:0])
      2'd0: crc_expected = crc_final[31:24];
      2'd1: crc_expected = crc_final[23:16];
      2'd2: crc_expected = crc_final[15:8];
      default: crc_expected = crc_final[7:0];
    endcase

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst) begin
      state <= IDLE;
      need_load <= 1'b1;
      golden <= 1'b0;
      marker <= MARK_START;
      phase <= 1'b0;
      slots_left <= '0;
      command_bits <= '0;
      bit_in_byte <= '0;
      offset <= '0;
      assembly <= '0;
      byte_out <= '0;
      previous_byte <= '0;
      sample_pending <= 1'b0;
      byte_ready <= 1'b0;
      header_bad <= 1'b0;
      verify_bad <= 1'b0;
      verify_count <= '0;
      crc_bad <= 1'b0;
      update_result <= '0;
      golden_result <= '0;
      crc <= '1;
      crc_byte <= '0;
      crc_steps <= '0;
      gap_count <= '0;
      polling <= 1'b0;
      timed_out <= 1'b0;
      busy_left <= '0;
      version_field <= '0;
      dict_version <= '0;
      dict_crc <= '0;
      dict_state <= DICT_LOADING;
      load_done <= 1'b0;
      load_failed <= 1'b0;
      fifo_valid <= 1'b0;
      fifo_data <= '0;
      flash_cs_n <= 1'b1;
      flash_clk <= 1'b0;
      flash_clk_ts <= 1'b1;
      flash_mosi <= 1'b0;
    end else begin
      load_done <= 1'b0;
      load_failed <= 1'b0;
      if (fifo_ready)
        fifo_valid <= 1'b0;
      if (reload_request)
        need_load <= 1'b1;

      // crc, one bit per cycle from the low end of the byte
      if (crc_steps != 4'd0) begin
        crc <= (crc >> 1) ^ ((crc[0] ^ crc_byte[0]) ? CRC_POLY : 32'd0);
        crc_byte <= crc_byte >> 1;
        crc_steps <= crc_steps - 4'd1;
      end

      // a completed byte goes to the checks, the crc and the stream
      if (byte_ready && push_free) begin
        byte_ready <= 1'b0;
        previous_byte <= byte_out;
        fifo_valid <= 1'b1;
        fifo_data <= {1'b0, byte_out};
        offset <= offset + 18'd1;
        if (!header_good(offset, byte_out, previous_byte))
          header_bad <= 1'b1;
        if (!verify_good(offset, byte_out, previous_byte, verify_count))
          verify_bad <= 1'b1;
        if (offset == 18'd15)
          verify_count <= byte_out[4:0];
        if (offset == 18'd4)
          version_field[15:8] <= byte_out;
        if (offset == 18'd5)
          version_field[7:0] <= byte_out;
        // offset never passes the image length, so the crc field is reached once CRC_FIRST's one bits are set
        if ((offset & CRC_FIRST) != CRC_FIRST) begin
          crc_byte <= byte_out;
          crc_steps <= 4'd8;
        end else if (byte_out != crc_expected) begin
          crc_bad <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          flash_clk_ts <= 1'b1;
          if (load_ready && !window_busy) begin
            need_load <= 1'b0;
            golden <= 1'b0;
            state <= START;
          end
        end

        // every image read is preceded by READ STATUS polls until the write in progress bit clears,
        // because a reset can cut a window command whose program or erase the flash completes alone
        START:
          if (push_free) begin
            fifo_valid <= 1'b1;
            fifo_data <= MARK_START;
            polling <= 1'b1;
            timed_out <= 1'b0;
            busy_left <= BUSY_BITS'(BUSY_LIMIT);
            gap_count <= '1;
            state <= GAP;
          end

        SELECT: begin
          flash_clk_ts <= 1'b0;
          flash_cs_n <= 1'b0;
          flash_clk <= 1'b0;
          flash_mosi <= polling ? FLASH_READ_STATUS[7] : FLASH_READ[7];
          command_bits <= polling ? 6'd8 : 6'd32;
          slots_left <= polling ? 21'd16 : SLOTS;
          phase <= 1'b0;
          bit_in_byte <= '0;
          offset <= '0;
          sample_pending <= 1'b0;
          header_bad <= 1'b0;
          verify_bad <= 1'b0;
          crc_bad <= 1'b0;
          crc <= '1;
          state <= SHIFT;
        end

        SHIFT:
          if (!phase) begin
            // the clock is held low while the stream has no room, which the flash allows
            if ((room || polling) && slots_left != '0 && !stop) begin
              flash_clk <= 1'b1;
              phase <= 1'b1;
              slots_left <= slots_left - 21'd1;
            end else if (!sample_pending && !byte_ready && (slots_left == '0 || stop)) begin
              flash_cs_n <= 1'b1;
              if (polling)
                state <= POLL;
              else
                state <= DECIDE;
            end
            if (sample_pending) begin
              sample_pending <= 1'b0;
              assembly <= {assembly[5:0], miso_sample};
              bit_in_byte <= bit_in_byte + 3'd1;
              if (bit_in_byte == 3'd7) begin
                byte_out <= {assembly, miso_sample};
                byte_ready <= !polling;
              end
            end
          end else begin
            flash_clk <= 1'b0;
            phase <= 1'b0;
            if (command_bits != 6'd0) begin
              command_bits <= command_bits - 6'd1;
              flash_mosi <= command_bits == 6'd1 ? 1'b0 : command[5'(command_bits - 6'd2)];
            end else begin
              sample_pending <= 1'b1;
            end
          end

        // byte_out holds the status byte, whose bit 0 is the write in progress bit
        POLL: begin
          gap_count <= '1;
          if (!byte_out[0]) begin
            polling <= 1'b0;
            state <= GAP;
          end else if (busy_left == '0) begin
            timed_out <= 1'b1;
            state <= DECIDE;
          end else begin
            state <= GAP;
          end
        end

        DECIDE: begin
          polling <= 1'b0;
          if (golden)
            golden_result <= result;
          else
            update_result <= result;
          if (result == RESULT_ACCEPTED) begin
            dict_state <= golden ? DICT_GOLDEN : DICT_UPDATE;
            dict_version <= version_field;
            dict_crc <= crc_final;
            load_done <= 1'b1;
            marker <= MARK_ACCEPT;
            state <= TELL;
          end else if (!golden) begin
            golden <= 1'b1;
            state <= START;
          end else begin
            dict_state <= DICT_OFF;
            load_done <= 1'b1;
            load_failed <= 1'b1;
            marker <= MARK_OFF;
            state <= TELL;
          end
        end

        GAP:
          if (gap_count == '0)
            state <= SELECT;
          else
            gap_count <= gap_count - 3'd1;

        TELL:
          if (push_free) begin
            fifo_valid <= 1'b1;
            fifo_data <= marker;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase

      if (polling && busy_left != '0)
        busy_left <= busy_left - BUSY_BITS'(1);

      // an engine reset empties the stream and the dictionary, so the load starts again
      if (fifo_clearing) begin
        need_load <= 1'b1;
        state <= IDLE;
        polling <= 1'b0;
        byte_ready <= 1'b0;
        sample_pending <= 1'b0;
        crc_steps <= '0;
        fifo_valid <= 1'b0;
        flash_cs_n <= 1'b1;
        flash_clk <= 1'b0;
        flash_clk_ts <= 1'b1;
      end

      // results are held at 0 from a load's request until the load starts, so a load that is still
      // running when a newer one is requested publishes nothing
      if (need_load) begin
        dict_state <= DICT_LOADING;
        update_result <= '0;
        golden_result <= '0;
        dict_version <= '0;
        dict_crc <= '0;
      end
    end

  assign load_status = {golden_result, update_result};
  assign flash_wp_n = 1'b0;
  assign flash_hold_n = 1'b1;

endmodule
