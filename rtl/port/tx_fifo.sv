module tx_fifo #(
  parameter int ADDRESS_BITS = 12
) (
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

  localparam int BYTES = 1 << ADDRESS_BITS;
  localparam int PW = ADDRESS_BITS + 1;

  // frames are counted modulo 1,024. A queued frame holds at least the 16-byte output header, so
  // at most 256 frames are in the FIFO and every difference of two counts stays below 512.
  localparam int FRAME_BITS = 10;
  localparam int HALF = ADDRESS_BITS - 1;
  localparam int DEPTH = 4;

  // clear handshake: the write side is cleared while the read side is in reset, and the read side
  // leaves reset only after the write side has seen the release
  logic wr_clear;
  logic rd_clear;

  reset_sync read_reset_sync  (.clk(wr_clk), .rst_in(rd_rst),   .rst_out(wr_clear));
  reset_sync write_clear_sync (.clk(rd_clk), .rst_in(wr_clear), .rst_out(rd_clear));

  // even and odd byte banks, 2048 x 9 each
  logic [8:0] even_bank [BYTES/2];
  logic [8:0] odd_bank [BYTES/2];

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

  always_ff @(posedge wr_clk) begin
    if (even_write) even_bank[even_address] <= even_data;
    if (odd_write)  odd_bank[odd_address]   <= odd_data;
  end

  // a transmit reset in the middle of a frame drops the rest of that frame
  logic cleared;

  assign dropping = cleared && writing;

  always_ff @(posedge wr_clk) begin
    if (flush)       writing <= 1'b0;
    else if (accept) writing <= !wr_last;
  end

  always_ff @(posedge wr_clk or posedge wr_clear) begin
    if (wr_clear)                          cleared <= 1'b1;
    else if (!writing || accept && wr_last) cleared <= 1'b0;
  end

  // an engine reset drops the frame being written and every whole frame not yet started
  always_ff @(posedge wr_clk or posedge wr_clear) begin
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
      wr_ready   <= !wr_flush && port_pkg::less(16'(PW'(pointer_next - read_pointer)), 16'(BYTES - 1));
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
  logic [8:0]    caught_even_byte;
  logic [8:0]    caught_odd_byte;
  logic [8:0]    even_out;
  logic [8:0]    odd_out;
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

  // fetch only bytes of committed frames, and never from the block RAM output, so the read
  // enable depends on registers alone. The bytes in the ring and in flight are counted in a
  // register, and a byte leaving the ring in the same cycle, which a flop of the MAC takes,
  // makes room, so that three bytes in flight still leave one per cycle.
  logic [2:0] reserved;

  assign fetch = rd_pointer != rd_limit && (take || reserved != 3'(DEPTH));

  always_ff @(posedge rd_clk) begin
    if (fetch) begin
      even_out <= even_bank[rd_pointer[ADDRESS_BITS-1:1]];
      odd_out  <= odd_bank[rd_pointer[ADDRESS_BITS-1:1]];
    end
  end

  // two registers behind the block RAM, one per bank so the bank select comes after them. The
  // first takes only the block RAM output, so it can be placed beside the block RAM, whose
  // output delay is most of the cycle.
  always_ff @(posedge rd_clk) begin
    caught_even_byte <= even_out;
    caught_odd_byte  <= odd_out;
    if (in_flight) caught_odd <= odd_fetched;
    if (caught_valid) begin
      staged_even_byte <= caught_even_byte;
      staged_odd_byte  <= caught_odd_byte;
      staged_odd       <= caught_odd;
    end
  end

  assign staged = staged_odd ? staged_odd_byte : staged_even_byte;

  always_ff @(posedge rd_clk) begin
    if (staged_valid) waiting[waiting_write] <= staged;
  end

  always_ff @(posedge rd_clk or posedge rd_clear) begin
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
