module tx_fifo (
  input  logic        wr_card_rst,
  input  logic        rd_card_rst,

  input  logic        wr_clk,
  input  logic        wr_flush,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [15:0] wr_data,
  input  logic        wr_two,
  input  logic        wr_last,
  output logic        wr_drained,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [7:0]  rd_data,
  output logic        rd_last,
  input  logic        rd_take,
  input  logic        rd_start
);

  // 4 KB, one block RAM of 2,048 x 9 for each of the two byte banks
  localparam int ADDRESS_BITS = 12;
  localparam int BYTES = 1 << ADDRESS_BITS;
  localparam int PW = ADDRESS_BITS + 1;

  // frames are counted modulo 1,024. A queued frame holds at least the 16-byte output header, so
  // at most 256 frames are in the FIFO and every difference of two counts stays below 512.
  localparam int FRAME_BITS = 10;
  localparam int HALF = ADDRESS_BITS - 1;
  localparam int DEPTH = 4;

  // clear handshake: the write side is cleared while the read side is in reset, and the read side
  // leaves reset only after the write side has seen the release. Each clear enters the other
  // clock as a synchronous request, so only the card reset sets the chains asynchronously.
  logic wr_clear;
  logic wr_clear_at_rd;
  logic rd_clear;

  reset_sync read_reset_sync  (.clk(wr_clk), .rst_in(wr_card_rst), .request(rd_rst),   .rst_out(wr_clear));
  reset_sync write_clear_sync (.clk(rd_clk), .rst_in(rd_card_rst), .request(wr_clear), .rst_out(wr_clear_at_rd));

  assign rd_clear = rd_rst || wr_clear_at_rd;

  // local copy of the engine reset, so that the long reset route ends in one flop
  logic flush;

  always_ff @(posedge wr_clk) flush <= wr_flush;

  // write side
  logic [PW-1:0] wr_pointer;
  logic [PW-1:0] wr_committed;
  logic [FRAME_BITS-1:0] wr_frames;
  logic [PW-1:0] wr_read_pointer;
  logic [PW-1:0] read_pointer;
  logic [FRAME_BITS-1:0] wr_started_gray;
  logic          discard_pending;
  logic [FRAME_BITS-1:0] discard_frames;
  logic          discard_busy;
  logic          writing;
  logic          dropping;
  logic          accept;
  logic          store;
  logic [PW-1:0] pointer_next;
  logic [PW-1:0] committed_next;
  logic [FRAME_BITS-1:0] frames_next;
  logic [PW-1:0] pointer_after;
  logic [PW-1:0] committed_held;
  logic          writing_next;

  // the fill after a write of one or two bytes is compared from registers, and the write's size
  // only selects, because the framer's two-byte flag comes from across the die. The fill is at most
  // BYTES, so adding the write does not wrap.
  logic [PW-1:0] fill;
  logic [PW-1:0] fill_committed;
  logic          ready_none;
  logic          ready_one;
  logic          ready_two;
  logic          ready_flushed;

  assign fill           = wr_pointer - read_pointer;
  assign fill_committed = wr_committed - read_pointer;
  assign ready_none     = port_pkg::less(16'(fill), 16'(BYTES - 1));
  assign ready_one      = port_pkg::less(16'(fill), 16'(BYTES - 2));
  assign ready_two      = port_pkg::less(16'(fill), 16'(BYTES - 3));
  assign ready_flushed  = port_pkg::less(16'(fill_committed), 16'(BYTES - 1));

  assign accept = wr_valid && wr_ready;
  assign store  = accept && !dropping;
  assign pointer_after = wr_pointer + (wr_two ? PW'(2) : PW'(1));
  assign writing_next  = !flush && (accept ? !wr_last : writing);

  always_comb begin
    pointer_next   = wr_pointer;
    committed_next = wr_committed;
    frames_next    = wr_frames;
    if (flush) begin
      pointer_next = wr_committed;
    end else if (store) begin
      pointer_next = pointer_after;
      if (wr_last) begin
        committed_next = pointer_after;
        frames_next    = wr_frames + 1'b1;
      end
    end
  end

  // byte 0 goes to the bank of the pointer, byte 1 to the other one
  logic              even_write;
  logic              odd_write;
  logic [HALF-1:0]   even_address;
  logic [HALF-1:0]   odd_address;
  logic [8:0]        even_data;
  logic [8:0]        odd_data;
  logic [8:0]        first_byte;
  logic [8:0]        second_byte;

  assign first_byte   = {wr_last && !wr_two, wr_data[7:0]};
  assign second_byte  = {wr_last, wr_data[15:8]};
  assign even_write   = store && (!wr_pointer[0] || wr_two);
  assign odd_write    = store && (wr_pointer[0] || wr_two);
  assign even_address = wr_pointer[0] ? pointer_after[ADDRESS_BITS-1:1] : wr_pointer[ADDRESS_BITS-1:1];
  assign odd_address  = wr_pointer[ADDRESS_BITS-1:1];
  assign even_data    = wr_pointer[0] ? second_byte : first_byte;
  assign odd_data     = wr_pointer[0] ? first_byte : second_byte;

  // even and odd byte banks, one block RAM of 2,048 x 9 each, written below
  logic [1:0]           bank_write;
  logic [1:0][HALF-1:0] bank_address;
  logic [1:0][8:0]      bank_data;
  logic [1:0][8:0]      bank_out;

  assign bank_write   = {odd_write, even_write};
  assign bank_address = {odd_address, even_address};
  assign bank_data    = {odd_data, even_data};

  // a transmit reset in the middle of a frame drops the rest of that frame
  logic cleared;

  assign dropping = cleared && writing;

  always_ff @(posedge wr_clk) begin
    if (flush)       writing <= 1'b0;
    else if (accept) writing <= !wr_last;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear)                          cleared <= 1'b1;
    else if (!writing || accept && wr_last) cleared <= 1'b0;
  end

  // an engine reset drops the frame being written and every whole frame not yet started
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer      <= '0;
      wr_committed    <= '0;
      wr_frames       <= '0;
      read_pointer    <= '0;
      discard_pending <= 1'b0;
      discard_frames  <= '0;
      wr_ready        <= 1'b0;
      wr_drained      <= 1'b1;
    end else begin
      wr_pointer   <= pointer_next;
      wr_committed <= committed_next;
      wr_frames    <= frames_next;
      read_pointer <= wr_read_pointer;
      if (flush) begin
        discard_pending <= 1'b1;
        discard_frames  <= wr_frames;
      end else if (discard_pending && !discard_busy) begin
        discard_pending <= 1'b0;
      end

      // ready and drained from the next state, so that neither has a reset or a decode in its path
      wr_ready   <= !wr_flush && (flush ? ready_flushed : !store ? ready_none : wr_two ? ready_two : ready_one);
      wr_drained <= wr_started_gray == (frames_next ^ (frames_next >> 1)) && !writing_next;
    end
  end

  // read side
  logic [PW-1:0] rd_pointer;
  logic [PW-1:0] rd_limit;
  logic [FRAME_BITS-1:0] started;
  logic [FRAME_BITS-1:0] started_after;
  logic [FRAME_BITS-1:0] discard_count;
  logic          discard_any;
  logic          discard_arrived;
  logic [FRAME_BITS-1:0] discard_arriving;
  logic          in_frame;
  logic          discarding;
  logic          fetch;
  logic          in_flight;
  logic          odd_fetched;
  logic          caught_valid;
  logic          caught_odd;
  logic          staged_valid;
  logic          staged_odd;
  logic [8:0]    staged_even_byte;
  logic [8:0]    staged_odd_byte;
  logic [8:0]    staged;
  logic [8:0]    waiting [DEPTH];
  logic [2:0]    occupancy;
  logic [1:0]    waiting_read;
  logic [1:0]    waiting_write;
  logic          take;

  hold_sync #(.WIDTH(PW)) committed_sync (
    .src_clk   (wr_clk),
    .src_rst   (wr_clear),
    .src_send  (wr_committed != committed_held),
    .src_data  (wr_committed),
    .src_busy  (),
    .src_done  (),
    .src_held  (committed_held),
    .dst_clk   (rd_clk),
    .dst_rst   (rd_clear),
    .dst_valid (),
    .dst_data  (rd_limit),
    .dst_take  (1'b1),
    .dst_open  (1'b1)
  );

  gray_sync #(.WIDTH(PW)) pointer_sync (
    .src_clk   (rd_clk),
    .src_rst   (rd_clear),
    .src_count (rd_pointer),
    .dst_clk   (wr_clk),
    .dst_rst   (wr_clear),
    .dst_count (wr_read_pointer)
  );

  gray_sync #(.WIDTH(FRAME_BITS), .DECODE(1'b0)) started_sync (
    .src_clk   (rd_clk),
    .src_rst   (rd_clear),
    .src_count (started),
    .dst_clk   (wr_clk),
    .dst_rst   (wr_clear),
    .dst_count (wr_started_gray)
  );

  hold_sync #(.WIDTH(FRAME_BITS)) discard_sync (
    .src_clk   (wr_clk),
    .src_rst   (wr_clear),
    .src_send  (discard_pending && !flush),
    .src_data  (discard_frames),
    .src_busy  (discard_busy),
    .src_done  (),
    .src_held  (),
    .dst_clk   (rd_clk),
    .dst_rst   (rd_clear),
    .dst_valid (discard_arrived),
    .dst_data  (discard_arriving),
    .dst_take  (1'b1),
    .dst_open  (1'b1)
  );

  // a frame already started is sent whole, and later ones up to the flush point are read out
  // unsent. Frames started or discarded are counted (a cycle late), so the frames to discard are
  // the flush point less that count. A flush waits until no frame is being counted or discarded
  // and holds off new frames meanwhile, then loads a down-counter, so rd_valid has no carry chain.
  logic          frame_taken;
  logic          counted;
  logic          counted_last;
  logic          flush_waiting;
  logic          flush_now;
  logic [FRAME_BITS-1:0] discard_left;
  logic          discard_due;

  assign frame_taken  = take && rd_last;
  assign counted      = rd_start || frame_taken && discarding;
  assign flush_now    = flush_waiting && !discard_any && !counted_last;
  assign discard_left = discard_arriving - started;
  assign discard_due  = discard_arriving != started && !discard_left[FRAME_BITS-1];
  assign discarding   = discard_any && !in_frame;
  assign rd_valid     = occupancy != 0 && !discarding && !flush_waiting;

  // the MAC takes only bytes of a frame it has started, which are all in the FIFO
  assign take         = rd_take || discarding && occupancy != 0;

  // fetch only bytes of committed frames. The bytes in the ring and in flight are counted in a
  // register, and a byte leaving the ring in the same cycle, which a flop of the MAC takes,
  // makes room, so that three bytes in flight still leave one per cycle.
  logic [2:0] reserved;

  assign fetch = rd_pointer != rd_limit && (take || reserved != 3'(DEPTH));

  // Both banks read the read pointer's half address in every cycle, because the pointer moves
  // only on a fetch and in_flight marks the reads that count. The read enable is then a constant
  // and the fetch decision has no route to the block RAM. The output register of the block RAM
  // catches each byte a cycle after the read, in place of a fabric register, so the block RAM's
  // 4.3 ns read delay ends inside it.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    DP16KD #(
      .DATA_WIDTH_A (9),
      .DATA_WIDTH_B (9),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED")
    ) block_ram (
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
      .DIA8(bank_data[b][8]), .DIA7(bank_data[b][7]), .DIA6(bank_data[b][6]), .DIA5(bank_data[b][5]),
      .DIA4(bank_data[b][4]), .DIA3(bank_data[b][3]), .DIA2(bank_data[b][2]), .DIA1(bank_data[b][1]),
      .DIA0(bank_data[b][0]),
      .ADA13(bank_address[b][10]), .ADA12(bank_address[b][9]), .ADA11(bank_address[b][8]),
      .ADA10(bank_address[b][7]), .ADA9(bank_address[b][6]), .ADA8(bank_address[b][5]),
      .ADA7(bank_address[b][4]), .ADA6(bank_address[b][3]), .ADA5(bank_address[b][2]),
      .ADA4(bank_address[b][1]), .ADA3(bank_address[b][0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(wr_clk), .WEA(bank_write[b]), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(rd_pointer[11]), .ADB12(rd_pointer[10]), .ADB11(rd_pointer[9]), .ADB10(rd_pointer[8]),
      .ADB9(rd_pointer[7]), .ADB8(rd_pointer[6]), .ADB7(rd_pointer[5]), .ADB6(rd_pointer[4]),
      .ADB5(rd_pointer[3]), .ADB4(rd_pointer[2]), .ADB3(rd_pointer[1]), .ADB2(1'b0), .ADB1(1'b0),
      .ADB0(1'b0),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
      .DOB8(bank_out[b][8]), .DOB7(bank_out[b][7]), .DOB6(bank_out[b][6]), .DOB5(bank_out[b][5]),
      .DOB4(bank_out[b][4]), .DOB3(bank_out[b][3]), .DOB2(bank_out[b][2]), .DOB1(bank_out[b][1]),
      .DOB0(bank_out[b][0])
    );
  end

  // a second register per bank, so the bank select comes after the block RAM's output register
  always_ff @(posedge rd_clk) begin
    if (in_flight) caught_odd <= odd_fetched;
    if (caught_valid) begin
      staged_even_byte <= bank_out[0];
      staged_odd_byte  <= bank_out[1];
      staged_odd       <= caught_odd;
    end
  end

  assign staged = staged_odd ? staged_odd_byte : staged_even_byte;

  always_ff @(posedge rd_clk) begin
    if (staged_valid) waiting[waiting_write] <= staged;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer    <= '0;
      in_flight     <= 1'b0;
      odd_fetched   <= 1'b0;
      reserved      <= '0;
      caught_valid  <= 1'b0;
      staged_valid  <= 1'b0;
      occupancy     <= '0;
      waiting_read  <= '0;
      waiting_write <= '0;
      started       <= '0;
      started_after <= FRAME_BITS'(1);
      counted_last  <= 1'b0;
      flush_waiting <= 1'b0;
      discard_count <= '0;
      discard_any   <= 1'b0;
      in_frame      <= 1'b0;
    end else begin
      in_flight    <= fetch;
      reserved     <= reserved + 3'(fetch) - 3'(take);
      caught_valid <= in_flight;
      staged_valid <= caught_valid;
      if (fetch) begin
        rd_pointer  <= rd_pointer + 1'b1;
        odd_fetched <= rd_pointer[0];
      end

      // a ring of four, so that taking a byte moves no data
      if (staged_valid) waiting_write <= waiting_write + 1'b1;
      if (take) waiting_read <= waiting_read + 1'b1;
      occupancy <= occupancy - 3'(take) + 3'(staged_valid);

      // a flush point at or behind the frames counted leaves nothing to discard
      if (discard_arrived)  flush_waiting <= 1'b1;
      else if (flush_now)   flush_waiting <= 1'b0;

      if (flush_now) begin
        discard_count <= discard_due ? discard_left : '0;
        discard_any   <= discard_due;
      end else if (frame_taken && discarding) begin
        discard_count <= discard_count - 1'b1;
        discard_any   <= discard_count != FRAME_BITS'(1);
      end

      counted_last <= counted;
      if (counted_last) begin
        started       <= started_after;
        started_after <= started_after + 1'b1;
      end
      if (rd_start)    in_frame <= 1'b1;
      if (frame_taken) in_frame <= 1'b0;
    end
  end

  assign rd_data = waiting[waiting_read][7:0];
  assign rd_last = waiting[waiting_read][8];

endmodule
