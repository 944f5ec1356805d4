module port_core
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int LOST_CYCLES = 125,
  parameter int STEADY_CYCLES = 1250,
  parameter int CREDIT_PERIOD = 12500,
  parameter int ACTIVITY_BITS = 21
) (
  // receive and transmit bytes at the I/O cells
  input  logic                    rx_clk,
  input  logic [7:0]              rx_data,
  input  logic                    rx_dv,
  input  logic                    rx_er,
  output logic [7:0]              tx_data,
  output logic                    tx_en,
  output logic                    tx_er,

  // clocks and resets
  input  logic                    tx_clk,
  input  logic                    eng_clk,
  input  logic                    card_rst,
  input  logic                    card_rst_tx,
  input  logic                    card_rst_eng,
  input  logic                    tx_rst,
  input  logic                    eng_rst,
  output logic                    rx_rst,

  // configuration
  input  logic                    port_enable,
  input  logic                    port_enable_tx,
  input  logic [47:0]             port_mac_rx,
  input  logic [47:0]             port_mac_tx,

  // lane token streams
  input  logic                    credit_enable,
  output logic [LANES-1:0]        tok_valid,
  output tok_kind_t [LANES-1:0]   tok_kind,
  output logic [LANES-1:0][8:0]   tok_entry,
  output logic [LANES-1:0]        tok_eof,
  output logic [LANES-1:0][15:0]  tok_from,
  output logic [LANES-1:0][15:0]  tok_to,
  input  logic [LANES-1:0]        tok_ready,

  // transmit queue
  input  logic                    txq_valid,
  output logic                    txq_ready,
  input  logic [15:0]             txq_data,
  input  logic                    txq_two,
  input  logic                    txq_last,
  output logic                    txq_drained,

  // status
  output logic                    rx_clock_present,
  output logic [LANES-1:0][3:0]   lane_generation,
  output logic [LANES-1:0][15:0]  lane_consumed,
  output logic [31:0]             rx_frames,
  output logic [31:0]             rx_fcs_errors,
  output logic [31:0]             rx_dropped,
  output logic [31:0]             rx_gaps,
  output logic [31:0]             rx_lane_resets,
  output logic [31:0]             tx_frames,
  output logic [31:0]             tx_credit_frames,
  output logic [31:0]             clock_losses,
  output logic                    led_link,
  output logic                    led_act
);

  // resets
  logic tx_port_rst;
  logic tx_card_rst;
  logic eng_card_rst;
  logic rx_card_rst;
  logic rx_lost_rst;
  logic rx_async_rst;

  reset_sync tx_card_reset_sync  (.clk(tx_clk),  .rst_in(card_rst_tx), .request(1'b0), .rst_out(tx_card_rst));
  reset_sync eng_card_reset_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(1'b0), .rst_out(eng_card_rst));
  reset_sync rx_card_reset_sync  (.clk(rx_clk),  .rst_in(card_rst), .request(1'b0), .rst_out(rx_card_rst));
  reset_sync rx_lost_reset_sync  (.clk(rx_clk),  .rst_in(!rx_clock_present), .request(1'b0), .rst_out(rx_lost_rst));

  // The transmit reset is a synchronous reset from a synchronizer at the top level, so it is
  // registered once here, and only this flop sees the route across the die.
  always_ff @(posedge tx_clk) tx_port_rst <= tx_rst;

  // The receive reset is asserted asynchronously by the card reset and the clock loss alone, and
  // rx_async_rst carries just those two. A port disable enters rx_rst as a synchronous request,
  // so rx_rst is only ever applied synchronously.
  reset_sync rx_async_reset_sync (
    .clk     (rx_clk),
    .rst_in  (card_rst || !rx_clock_present),
    .request (1'b0),
    .rst_out (rx_async_rst)
  );

  reset_sync rx_reset_sync (
    .clk     (rx_clk),
    .rst_in  (card_rst || !rx_clock_present),
    .request (!port_enable),
    .rst_out (rx_rst)
  );

  // an eighth of RXC gives the monitor edges it can sample cleanly
  logic [2:0] rx_divider;

  always_ff @(posedge rx_clk or posedge rx_card_rst) begin
    if (rx_card_rst) rx_divider <= '0;
    else             rx_divider <= rx_divider + 1'b1;
  end

  clock_monitor #(
    .LOST_CYCLES   (LOST_CYCLES),
    .STEADY_CYCLES (STEADY_CYCLES)
  ) monitor (
    .clk       (tx_clk),
    .state_rst (tx_card_rst),
    .count_rst (tx_port_rst),
    .rx_toggle (rx_divider[2]),
    .present   (rx_clock_present),
    .losses    (clock_losses)
  );

  // enables
  logic rx_credit_enable;
  logic eng_clock_present;

  sync_bit #(.ASYNC_RESET(1'b1)) credit_sync (.clk(rx_clk), .rst(rx_card_rst), .d(credit_enable), .q(rx_credit_enable));
  sync_bit present_sync (.clk(eng_clk), .rst(eng_card_rst), .d(rx_clock_present), .q(eng_clock_present));

  // receive MAC
  logic        header_valid;
  logic        header_near;
  logic        rx_quiet;
  logic        header_data;
  logic        header_reset;
  logic [7:0]  header_flags;
  logic [3:0]  header_generation;
  logic [15:0] header_offset;
  logic [15:0] header_end;
  logic        data_valid;
  logic [12:0] entry_address;
  logic [8:0]  entry_data;
  logic        frame_end;
  logic        frame_good;
  logic        frame_whole;
  logic [47:0] host_mac;
  logic        host_mac_update;
  logic        fcs_error;

  rx_mac receive (
    .clk               (rx_clk),
    .async_rst         (rx_async_rst),
    .rst               (rx_rst),
    .rx_data           (rx_data),
    .rx_dv             (rx_dv),
    .rx_er             (rx_er),
    .port_mac          (port_mac_rx),
    .header_valid      (header_valid),
    .header_near       (header_near),
    .quiet             (rx_quiet),
    .header_data       (header_data),
    .header_reset      (header_reset),
    .header_flags      (header_flags),
    .header_generation (header_generation),
    .header_offset     (header_offset),
    .header_end        (header_end),
    .data_valid        (data_valid),
    .entry_address     (entry_address),
    .entry_data        (entry_data),
    .frame_end         (frame_end),
    .frame_good        (frame_good),
    .frame_whole       (frame_whole),
    .host_mac          (host_mac),
    .host_mac_update   (host_mac_update),
    .fcs_error         (fcs_error)
  );

  // lanes
  lane_report_t [LANES-1:0] report;
  logic [LANES-1:0]         committed_frame;
  logic [LANES-1:0]         dropped_frame;
  logic [LANES-1:0]         skipped;
  logic [LANES-1:0]         reset_accepted;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    // each lane synchronizes the card reset on its own, so that no reset net spans the port
    logic rx_lane_rst;
    logic eng_lane_rst;

    reset_sync rx_lane_reset_sync  (.clk(rx_clk),  .rst_in(card_rst), .request(1'b0), .rst_out(rx_lane_rst));
    reset_sync eng_lane_reset_sync (.clk(eng_clk), .rst_in(card_rst_eng), .request(1'b0), .rst_out(eng_lane_rst));

    lane_buffer #(.LANE(lane)) buffer (
      .rx_clk            (rx_clk),
      .rx_card_rst       (rx_lane_rst),
      .rx_mac_rst        (rx_rst),
      .rx_lost_rst       (rx_lost_rst),
      .rx_credit_enable  (rx_credit_enable),
      .header_valid      (header_valid),
      .header_near       (header_near),
      .rx_quiet          (rx_quiet),
      .header_data       (header_data),
      .header_reset      (header_reset),
      .header_flags      (header_flags),
      .header_generation (header_generation),
      .header_offset     (header_offset),
      .header_end        (header_end),
      .data_valid        (data_valid),
      .entry_address     (entry_address),
      .entry_data        (entry_data),
      .frame_end         (frame_end),
      .frame_good        (frame_good),
      .frame_whole       (frame_whole),
      .committed_frame   (committed_frame[lane]),
      .dropped_frame     (dropped_frame[lane]),
      .skipped           (skipped[lane]),
      .reset_accepted    (reset_accepted[lane]),
      .eng_clk           (eng_clk),
      .eng_card_rst      (eng_lane_rst),
      .eng_rst           (eng_rst),
      .eng_clock_present (eng_clock_present),
      .credit_enable     (credit_enable),
      .tok_valid         (tok_valid[lane]),
      .tok_kind          (tok_kind[lane]),
      .tok_entry         (tok_entry[lane]),
      .tok_eof           (tok_eof[lane]),
      .tok_from          (tok_from[lane]),
      .tok_to            (tok_to[lane]),
      .tok_ready         (tok_ready[lane]),
      .report            (report[lane]),
      .consumed          (lane_consumed[lane])
    );
    assign lane_generation[lane] = report[lane].generation;
  end

  // receive counters
  function automatic logic [1:0] both(logic [LANES-1:0] events);
    return {events[0] && events[1], events[0] ^ events[1]};
  endfunction

  logic rx_count_rst;

  reset_sync rx_count_reset_sync (.clk(rx_clk), .rst_in(card_rst), .request(1'b0), .rst_out(rx_count_rst));

  always_ff @(posedge rx_clk or posedge rx_count_rst) begin
    if (rx_count_rst) begin
      rx_frames     <= '0;
      rx_fcs_errors <= '0;
      rx_dropped    <= '0;
      rx_gaps       <= '0;
      rx_lane_resets <= '0;
    end else begin
      rx_frames     <= rx_frames + 32'(both(committed_frame));
      rx_fcs_errors <= rx_fcs_errors + 32'(fcs_error);
      rx_dropped    <= rx_dropped + 32'(both(dropped_frame));
      rx_gaps       <= rx_gaps + 32'(both(skipped));
      rx_lane_resets <= rx_lane_resets + 32'(both(reset_accepted));
    end
  end

  // reports to the transmit side
  lane_report_t [LANES-1:0] report_held;
  lane_report_t [LANES-1:0] tx_report;
  logic                     report_new;
  logic                     report_open;

  hold_sync #(.WIDTH($bits(report))) report_sync (
    .src_clk   (eng_clk),
    .src_rst   (eng_card_rst),
    .src_send  (report != report_held),
    .src_data  (report),
    .src_busy  (),
    .src_done  (),
    .src_held  (report_held),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_card_rst),
    .dst_valid (report_new),
    .dst_data  (tx_report),
    .dst_take  (1'b1),
    .dst_open  (report_open)
  );

  // host address to the transmit side, broadcast until a host is known. The crossing loads in any
  // cycle, because tx_mac copies both addresses at one point of each frame's preamble.
  logic        host_dirty;
  logic        host_busy;
  logic [47:0] tx_host_mac;

  always_ff @(posedge rx_clk or posedge rx_card_rst) begin
    if (rx_card_rst)          host_dirty <= 1'b0;
    else if (host_mac_update) host_dirty <= 1'b1;
    else if (!host_busy)      host_dirty <= 1'b0;
  end

  hold_sync #(.WIDTH(48), .DST_RESET('1), .SRC_ASYNC_RESET(1'b1)) host_sync (
    .src_clk   (rx_clk),
    .src_rst   (rx_card_rst),
    .src_send  (host_dirty && !host_mac_update),
    .src_data  (host_mac),
    .src_busy  (host_busy),
    .src_done  (),
    .src_held  (),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_card_rst),
    .dst_valid (),
    .dst_data  (tx_host_mac),
    .dst_take  (1'b1),
    .dst_open  (1'b1)
  );

  // transmit path
  logic       fifo_valid;
  logic [7:0] fifo_data;
  logic       fifo_last;
  logic       fifo_take;

  logic       fifo_start;

  tx_fifo queue (
    .wr_card_rst (card_rst_eng),
    .rd_card_rst (card_rst_tx),
    .wr_clk     (eng_clk),
    .wr_flush   (eng_rst),
    .wr_valid   (txq_valid),
    .wr_ready   (txq_ready),
    .wr_data    (txq_data),
    .wr_two     (txq_two),
    .wr_last    (txq_last),
    .wr_drained (txq_drained),
    .rd_clk     (tx_clk),
    .rd_rst     (tx_port_rst),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_last    (fifo_last),
    .rd_take    (fifo_take),
    .rd_start   (fifo_start)
  );

  logic       frame_sent;
  logic       credit_sent;

  // The synchronized port enable comes from the control unit across the die, so it is registered
  // once more beside the transmit MAC. The copy has no reset, because the enable outlasts a
  // transmit reset of the port.
  logic port_enable_local;

  always_ff @(posedge tx_clk)
    port_enable_local <= port_enable_tx;

  tx_mac #(.CREDIT_PERIOD(CREDIT_PERIOD)) transmit (
    .clk         (tx_clk),
    .rst         (tx_port_rst),
    .port_enable (port_enable_local),
    .port_mac    (port_mac_tx),
    .host_mac    (tx_host_mac),
    .report      (tx_report),
    .report_new  (report_new),
    .report_open (report_open),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_last     (fifo_last),
    .rd_take     (fifo_take),
    .rd_start    (fifo_start),
    .tx_data     (tx_data),
    .tx_en       (tx_en),
    .tx_er       (tx_er),
    .frame_sent  (frame_sent),
    .credit_sent (credit_sent)
  );

  // transmit counters, behind another copy of the transmit reset. The copy is released a cycle
  // after tx_port_rst, which loses no count, because the MAC's first frame_sent pulse comes a
  // cycle after its own release.
  logic tx_count_rst;

  always_ff @(posedge tx_clk) begin
    if (tx_port_rst) tx_count_rst <= 1'b1;
    else        tx_count_rst <= 1'b0;
  end

  // The MAC's start pulses are registered here before the counters and the activity LED, which
  // sit towards the statistics unit and the LED pins: the gate that forms a pulse also forms the
  // MAC's next state, and the placer had put it beside their far loads.
  logic counted_frame;
  logic counted_credit;

  always_ff @(posedge tx_clk) begin
    if (tx_count_rst) begin
      tx_frames        <= '0;
      tx_credit_frames <= '0;
      counted_frame    <= 1'b0;
      counted_credit   <= 1'b0;
    end else begin
      tx_frames        <= tx_frames + 32'(counted_frame);
      tx_credit_frames <= tx_credit_frames + 32'(counted_credit);
      counted_frame    <= frame_sent;
      counted_credit   <= credit_sent;
    end
  end

  // LEDs
  logic                     rx_activity;
  logic                     rx_activity_last;
  logic                     activity_event;
  logic                     activity_on;
  logic                     activity_end;
  logic [ACTIVITY_BITS-1:0] activity;
  logic [ACTIVITY_BITS-1:0] activity_next;

  sync_bit activity_sync (.clk(tx_clk), .rst(tx_card_rst), .d(rx_frames[0]), .q(rx_activity));

  assign activity_event = counted_frame || rx_activity != rx_activity_last;
  assign {activity_end, activity_next} = (ACTIVITY_BITS + 1)'(activity) + 1'b1;

  // the stretch counts up from zero after each event and ends on its carry. It needs no reset,
  // because it only matters while activity_on is set, and its restart is a synchronous reset.
  always_ff @(posedge tx_clk) begin
    if (activity_event) activity <= '0;
    else                activity <= activity_next;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_card_rst) begin
      rx_activity_last <= 1'b0;
      activity_on      <= 1'b0;
      led_link         <= 1'b0;
      led_act          <= 1'b0;
    end else begin
      rx_activity_last <= rx_activity;
      activity_on      <= activity_event || activity_on && !activity_end;
      led_link         <= rx_clock_present && port_enable_tx;
      led_act          <= activity_on && !activity_end;
    end
  end

endmodule
