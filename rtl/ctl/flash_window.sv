module flash_window (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_write,
  input  logic        addr_write,
  input  logic        data_write,
  input  logic        data_fetch,
  input  logic        data_done,
  input  logic [31:0] write_data,
  output logic [31:0] cmd_value,
  output logic [31:0] addr_value,
  output logic [31:0] data_value,
  output logic [31:0] status_value,
  output logic [31:0] bitstream,

  input  logic        load_ready,
  input  logic        load_owns,
  output logic        busy,
  input  logic        loader_cs_n,
  input  logic        loader_clk,
  input  logic        loader_clk_ts,
  input  logic        loader_mosi,

  output logic        flash_cs_n,
  output logic        flash_clk,
  output logic        flash_clk_ts,
  output logic        flash_mosi,
  input  logic        miso_sample
);

  localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_SECTOR_ERASE = 8'h20;
  localparam logic [7:0] OP_READ_ID = 8'h9F;
  localparam logic [7:0] OP_BLOCK_ERASE = 8'hD8;

  localparam logic [2:0] RESULT_ACCEPTED = 3'd0;
  localparam logic [2:0] RESULT_OPCODE = 3'd1;
  localparam logic [2:0] RESULT_GUARD = 3'd2;
  localparam logic [2:0] RESULT_LOADING = 3'd3;
  localparam logic [2:0] RESULT_COUNT = 3'd4;
  localparam logic [2:0] RESULT_BUSY = 3'd5;
  localparam logic [2:0] RESULT_NONE = 3'd7;

  localparam logic [1:0] OWNER_IDLE = 2'd0;
  localparam logic [1:0] OWNER_LOADER = 2'd1;
  localparam logic [1:0] OWNER_WINDOW = 2'd2;

  // entries 0x100 to 0x103 of the page buffer's block RAM hold the identity bytes
  localparam logic [10:0] IDENTITY_ENTRY = 11'h100;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    SHIFT,
    TAIL
  } state_t;

  typedef enum logic [1:0] {
    BUFFER_BOOT,
    BUFFER_FETCH,
    BUFFER_STORE
  } buffer_op_t;

  // command fields
  logic [7:0] opcode;
  logic [8:0] count;
  logic [23:0] address;
  logic [5:0] pointer;
  logic [2:0] result;
  logic [7:0] flash_status;

  wire [7:0] new_opcode = write_data[7:0];
  wire [8:0] new_count = write_data[16:8];
  wire go = write_data[31];

  wire writes_flash = new_opcode == OP_PAGE_PROGRAM || new_opcode == OP_SECTOR_ERASE ||
                      new_opcode == OP_BLOCK_ERASE;
  wire counted = new_opcode == OP_READ || new_opcode == OP_READ_ID || new_opcode == OP_PAGE_PROGRAM;
  wire passed = writes_flash || counted || new_opcode == OP_READ_STATUS || new_opcode == OP_WRITE_ENABLE;
  wire with_address = writes_flash || new_opcode == OP_READ;

  // A page, sector or block never straddles a slot boundary, so the slot of its first byte is the
  // slot of every byte it touches.
  wire in_update_slot = address[23:22] == 2'b00 || address[23:18] == 6'b010000;

  logic [2:0] refusal;

  always_comb
    if (!passed)
      refusal = RESULT_OPCODE;
    else if (counted && (new_count == 9'd0 || new_count > 9'd256))
      refusal = RESULT_COUNT;
    else if (writes_flash && !in_update_slot)
      refusal = RESULT_GUARD;
    else if (load_ready || load_owns)
      refusal = RESULT_LOADING;
    else
      refusal = RESULT_ACCEPTED;

  // command sequencer
  state_t state;
  logic phase;
  logic [2:0] gap_count;
  logic [2:0] header_left;
  logic [8:0] data_left;
  logic programming, status_read;
  logic [2:0] bit_in_byte;
  logic [6:0] out_byte;
  logic sample_pending;
  logic [2:0] in_bit;
  logic [6:0] assembly;
  logic [8:0] data_index;
  logic buffer_write;
  logic [7:0] buffer_byte;
  logic window_cs_n, window_clk, window_clk_ts, window_mosi;
  logic [7:0] buffer_out;

  wire start = cmd_write && !busy && go && refusal == RESULT_ACCEPTED;
  wire [2:0] header_after = header_left != 3'd0 ? header_left - 3'd1 : 3'd0;
  wire [8:0] data_after = header_left != 3'd0 ? data_left : data_left - 9'd1;
  wire input_byte = header_left == 3'd0 && !programming;
  wire done = header_left == 3'd0 && data_left == 9'd0;

  logic [7:0] next_byte;

  always_comb
    case (header_after)
      3'd3: next_byte = address[23:16];
      3'd2: next_byte = address[15:8];
      3'd1: next_byte = address[7:0];
      default: next_byte = buffer_out;
    endcase

  assign busy = state != IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      opcode <= '0;
      count <= '0;
      // With no address since the reset, a repeated program or erase go fails the guard.
      address <= 24'hFFFFFF;
      result <= RESULT_NONE;
      flash_status <= '0;
      state <= IDLE;
      phase <= 1'b0;
      gap_count <= '0;
      header_left <= '0;
      data_left <= '0;
      programming <= 1'b0;
      status_read <= 1'b0;
      bit_in_byte <= '0;
      out_byte <= '0;
      sample_pending <= 1'b0;
      in_bit <= '0;
      assembly <= '0;
      data_index <= '0;
      buffer_write <= 1'b0;
      buffer_byte <= '0;
      window_cs_n <= 1'b1;
      window_clk <= 1'b0;
      window_clk_ts <= 1'b1;
      window_mosi <= 1'b0;
    end else begin
      buffer_write <= 1'b0;

      if (addr_write && !busy)
        address <= write_data[23:0];

      // a write while busy only reports itself
      if (cmd_write) begin
        if (busy) begin
          result <= RESULT_BUSY;
        end else begin
          opcode <= new_opcode;
          count <= new_count;
          if (go)
            result <= refusal;
        end
      end

      if (start) begin
        state <= LEAD;
        gap_count <= '1;
        header_left <= with_address ? 3'd4 : 3'd1;
        data_left <= counted ? new_count : new_opcode == OP_READ_STATUS ? 9'd1 : 9'd0;
        programming <= new_opcode == OP_PAGE_PROGRAM;
        status_read <= new_opcode == OP_READ_STATUS;
        data_index <= '0;
        window_clk_ts <= 1'b0;
      end

      case (state)
        // CS_N stays high for eight cycles on both sides of a command, so the flash sees its
        // deselect time whichever owner comes next
        LEAD:
          if (gap_count != '0) begin
            gap_count <= gap_count - 3'd1;
          end else begin
            window_cs_n <= 1'b0;
            window_clk <= 1'b0;
            window_mosi <= opcode[7];
            out_byte <= opcode[6:0];
            bit_in_byte <= '0;
            in_bit <= '0;
            phase <= 1'b0;
            sample_pending <= 1'b0;
            state <= SHIFT;
          end

        SHIFT:
          if (!phase) begin
            if (!done) begin
              window_clk <= 1'b1;
              phase <= 1'b1;
            end else if (!sample_pending) begin
              window_cs_n <= 1'b1;
              gap_count <= '1;
              state <= TAIL;
            end
            if (sample_pending) begin
              sample_pending <= 1'b0;
              assembly <= {assembly[5:0], miso_sample};
              in_bit <= in_bit + 3'd1;
              if (in_bit == 3'd7) begin
                if (status_read)
                  flash_status <= {assembly, miso_sample};
                else
                  buffer_write <= 1'b1;
                buffer_byte <= {assembly, miso_sample};
              end
            end
          end else begin
            // data bits are taken one SCK period after the falling edge that launched them, as the
            // loader takes them
            window_clk <= 1'b0;
            phase <= 1'b0;
            if (input_byte)
              sample_pending <= 1'b1;
            bit_in_byte <= bit_in_byte + 3'd1;
            if (bit_in_byte == 3'd7) begin
              header_left <= header_after;
              data_left <= data_after;
              if (header_after != 3'd0 || (programming && data_after != 9'd0)) begin
                out_byte <= next_byte[6:0];
                window_mosi <= next_byte[7];
                if (header_after == 3'd0)
                  data_index <= data_index + 9'd1;
              end else begin
                window_mosi <= 1'b0;
              end
            end else begin
              out_byte <= {out_byte[5:0], 1'b0};
              window_mosi <= out_byte[6] && !input_byte;
            end
          end

        TAIL:
          if (gap_count != '0) begin
            gap_count <= gap_count - 3'd1;
          end else begin
            window_clk_ts <= 1'b1;
            state <= IDLE;
          end

        default: ;
      endcase

      if (buffer_write)
        data_index <= data_index + 9'd1;
    end

  // owner select: exactly one side reaches the pins, and with neither they rest as after reset
  wire [1:0] owner = busy ? OWNER_WINDOW : load_owns ? OWNER_LOADER : OWNER_IDLE;

  assign flash_cs_n = busy ? window_cs_n : !load_owns || loader_cs_n;
  assign flash_clk = busy ? window_clk : load_owns && loader_clk;
  assign flash_clk_ts = busy ? window_clk_ts : !load_owns || loader_clk_ts;
  assign flash_mosi = busy ? window_mosi : load_owns && loader_mosi;

  // register side of the page buffer: the identity bytes once after reset, then FLASH_DATA words
  buffer_op_t buffer_op;
  logic buffer_running, buffer_capture;
  logic [1:0] buffer_lane;
  logic [5:0] buffer_word;
  logic [31:0] store_word;
  logic data_live;
  logic [31:0] data_word;
  logic [7:0] port_out;

  wire [10:0] port_entry = buffer_op == BUFFER_BOOT ? IDENTITY_ENTRY | 11'(buffer_lane) :
                           {3'b000, buffer_word, buffer_lane};
  wire port_write = buffer_running && buffer_op == BUFFER_STORE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_op <= BUFFER_BOOT;
      buffer_running <= 1'b1;
      buffer_capture <= 1'b0;
      buffer_lane <= '0;
      buffer_word <= '0;
      store_word <= '0;
      pointer <= '0;
      data_live <= 1'b0;
      data_word <= '0;
      bitstream <= '0;
    end else begin
      buffer_capture <= buffer_running && buffer_op != BUFFER_STORE;
      if (buffer_running) begin
        buffer_lane <= buffer_lane + 2'd1;
        store_word <= {store_word[23:0], 8'd0};
        if (buffer_lane == 2'd3)
          buffer_running <= 1'b0;
      end

      if (buffer_capture) begin
        if (buffer_op == BUFFER_BOOT)
          bitstream <= {bitstream[23:0], port_out};
        else
          data_word <= {data_word[23:0], port_out};
      end

      if (cmd_write && !busy)
        pointer <= '0;

      if (data_fetch) begin
        data_live <= !busy;
        data_word <= '0;
        if (!busy) begin
          buffer_op <= BUFFER_FETCH;
          buffer_running <= 1'b1;
          buffer_lane <= '0;
          buffer_word <= pointer;
        end
      end

      if (data_done && data_live && !busy)
        pointer <= pointer + 6'd1;

      if (data_write && !busy) begin
        buffer_op <= BUFFER_STORE;
        buffer_running <= 1'b1;
        buffer_lane <= '0;
        buffer_word <= pointer;
        store_word <= write_data;
        pointer <= pointer + 6'd1;
      end
    end

  // Both ports run on clk. The window never writes at or above entry 0x100, so the identity bytes
  // keep their initial values, which the release flow patches in the golden copy.
  DP16KD #(
    .DATA_WIDTH_A (9),
    .DATA_WIDTH_B (9),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .RESETMODE    ("SYNC"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED"),
    .INITVAL_08   (320'h00253_0844D)
  ) page_buffer (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0),
    .DIA7(store_word[31]), .DIA6(store_word[30]), .DIA5(store_word[29]), .DIA4(store_word[28]),
    .DIA3(store_word[27]), .DIA2(store_word[26]), .DIA1(store_word[25]), .DIA0(store_word[24]),
    .ADA13(port_entry[10]), .ADA12(port_entry[9]), .ADA11(port_entry[8]), .ADA10(port_entry[7]),
    .ADA9(port_entry[6]), .ADA8(port_entry[5]), .ADA7(port_entry[4]), .ADA6(port_entry[3]),
    .ADA5(port_entry[2]), .ADA4(port_entry[1]), .ADA3(port_entry[0]), .ADA2(1'b0), .ADA1(1'b0),
    .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(port_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(port_out[7]), .DOA6(port_out[6]), .DOA5(port_out[5]), .DOA4(port_out[4]),
    .DOA3(port_out[3]), .DOA2(port_out[2]), .DOA1(port_out[1]), .DOA0(port_out[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
    .DIB7(buffer_byte[7]), .DIB6(buffer_byte[6]), .DIB5(buffer_byte[5]), .DIB4(buffer_byte[4]),
    .DIB3(buffer_byte[3]), .DIB2(buffer_byte[2]), .DIB1(buffer_byte[1]), .DIB0(buffer_byte[0]),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(data_index[7]), .ADB9(data_index[6]),
    .ADB8(data_index[5]), .ADB7(data_index[4]), .ADB6(data_index[3]), .ADB5(data_index[2]),
    .ADB4(data_index[1]), .ADB3(data_index[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(buffer_write), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(), .DOB7(buffer_out[7]), .DOB6(buffer_out[6]), .DOB5(buffer_out[5]),
    .DOB4(buffer_out[4]), .DOB3(buffer_out[3]), .DOB2(buffer_out[2]), .DOB1(buffer_out[1]),
    .DOB0(buffer_out[0])
  );

  // register values
  assign cmd_value = {busy, 14'd0, count, opcode};
  assign addr_value = {8'd0, address};
  assign data_value = data_word;
  assign status_value = {10'd0, pointer, flash_status, 1'b0, result, 1'b0, owner, busy};

endmodule
