module lane_buffer
  import montero_pkg::*;
  import port_pkg::*;
#(
  parameter int LANE = 0,
  parameter int RECORD_BITS = 4
) (
  // receive side
  input  logic         rx_clk,
  input  logic         rx_card_rst,
  input  logic         rx_mac_rst,
  input  logic         rx_lost_rst,
  input  logic         rx_credit_enable,
  input  logic         rx_quiet,
  input  logic         header_valid,
  input  logic         header_near,
  input  logic         header_data,
  input  logic         header_reset,
  input  logic [7:0]   header_flags,
  input  logic [3:0]   header_generation,
  input  logic [15:0]  header_offset,
  input  logic [15:0]  header_end,
  input  logic         data_valid,
  input  logic [12:0]  entry_address,
  input  logic [8:0]   entry_data,
  input  logic         frame_end,
  input  logic         frame_good,
  input  logic         frame_whole,
  output logic         committed_frame,
  output logic         dropped_frame,
  output logic         skipped,
  output logic         reset_accepted,

  // engine side
  input  logic         eng_clk,
  input  logic         eng_card_rst,
  input  logic         eng_rst,
  input  logic         eng_clock_present,
  input  logic         credit_enable,
  output logic         tok_valid,
  output tok_kind_t    tok_kind,
  output logic [8:0]   tok_entry,
  output logic         tok_eof,
  output logic [15:0]  tok_from,
  output logic [15:0]  tok_to,
  input  logic         tok_ready,
  output lane_report_t report,
  output logic [15:0]  consumed
);

  localparam int RECORDS = 1 << RECORD_BITS;

  // entries and records
  logic [8:0] entries [LANE_ENTRIES];
  record_t    records [RECORDS];

  logic                   entry_write;
  logic                   mark_write;
  logic [12:0]            mark_address;
  logic [8:0]             mark_data;
  logic                   entry_read;
  logic [12:0]            entry_read_address;
  logic [8:0]             entry_read_data;
  logic                   record_write;
  logic [RECORD_BITS-1:0] record_write_address;
  record_t                record_write_data;
  logic [RECORD_BITS-1:0] head_address;
  logic [RECORD_BITS-1:0] newest_address;

  // entry and skip marker writes pass a register on their way to the block RAM; the commit that
  // makes an entry readable comes at least a cycle after its write. The writer writes a marker only
  // while no entry of a frame is written.
  logic        entry_write_held;
  logic [12:0] entry_address_held;
  logic [8:0]  entry_data_held;

  always_ff @(posedge rx_clk) begin
    entry_write_held   <= entry_write || mark_write;
    entry_address_held <= mark_write ? mark_address : entry_address;
    entry_data_held    <= mark_write ? mark_data : entry_data;
  end

  always_ff @(posedge rx_clk) begin
    if (entry_write_held) entries[entry_address_held] <= entry_data_held;
    if (record_write) records[record_write_address] <= record_write_data;
  end

  always_ff @(posedge eng_clk) begin
    if (entry_read) entry_read_data <= entries[entry_read_address];
  end

  // a record is read only after its count has crossed, so it has been still for two cycles
  record_t head_record;
  record_t newest_record;
  assign head_record   = records[head_address];
  assign newest_record = records[newest_address];

  // crossings
  logic [RECORD_BITS:0] rx_record_count;
  logic [RECORD_BITS:0] rx_record_taken;
  logic [RECORD_BITS:0] eng_record_count;
  logic [RECORD_BITS:0] eng_record_taken;
  logic [13:0]          eng_consumed_word;
  logic [13:0]          rx_consumed_word;

  // the count crosses with the push of its own edge, because RXC can stop on the edge of a push
  // and the feed then takes only the records that have crossed
  gray_sync #(.WIDTH(RECORD_BITS + 1), .SRC_ASYNC_RESET(1'b1)) record_count_sync (
    .src_clk   (rx_clk),
    .src_rst   (rx_card_rst),
    .src_count (rx_record_count + (RECORD_BITS + 1)'(record_write)),
    .dst_clk   (eng_clk),
    .dst_rst   (eng_card_rst),
    .dst_count (eng_record_count)
  );

  gray_sync #(.WIDTH(RECORD_BITS + 1), .DST_ASYNC_RESET(1'b1)) record_taken_sync (
    .src_clk   (eng_clk),
    .src_rst   (eng_card_rst),
    .src_count (eng_record_taken),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_card_rst),
    .dst_count (rx_record_taken)
  );

  gray_sync #(.WIDTH(14), .DST_ASYNC_RESET(1'b1)) consumed_word_sync (
    .src_clk   (eng_clk),
    .src_rst   (eng_card_rst),
    .src_count (eng_consumed_word),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_card_rst),
    .dst_count (rx_consumed_word)
  );

  logic          command_send;
  lane_command_t command;
  logic          command_busy;
  logic          command_done;
  lane_command_t command_held;
  logic          rx_command_valid;
  lane_command_t rx_command;
  logic          rx_command_take;

  // the commit frozen in the writer by a clock loss, static when the feed reads it
  logic          held_commit;
  logic [15:0]   held_commit_to;
  record_t       held_record;

  hold_sync #(.WIDTH($bits(lane_command_t)), .DST_ASYNC_RESET(1'b1)) command_sync (
    .src_clk   (eng_clk),
    .src_rst   (eng_card_rst),
    .src_send  (command_send),
    .src_data  (command),
    .src_busy  (command_busy),
    .src_done  (command_done),
    .src_held  (command_held),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_card_rst),
    .dst_valid (rx_command_valid),
    .dst_data  (rx_command),
    .dst_take  (rx_command_take),
    .dst_open  (1'b1)
  );

  // the final record count answers an isolate, so the feed knows when it has every record
  logic                 count_busy;
  logic                 final_valid;
  logic [RECORD_BITS:0] final_count;

  hold_sync #(.WIDTH(RECORD_BITS + 1), .SRC_ASYNC_RESET(1'b1)) final_count_sync (
    .src_clk   (rx_clk),
    .src_rst   (rx_card_rst),
    .src_send  (rx_command_take && !rx_command.new_generation),
    .src_data  (rx_record_count),
    .src_busy  (count_busy),
    .src_done  (),
    .src_held  (),
    .dst_clk   (eng_clk),
    .dst_rst   (eng_card_rst),
    .dst_valid (final_valid),
    .dst_data  (final_count),
    .dst_take  (1'b1),
    .dst_open  (1'b1)
  );

  lane_writer #(
    .LANE        (LANE),
    .RECORD_BITS (RECORD_BITS)
  ) writer (
    .clk               (rx_clk),
    .card_rst          (rx_card_rst),
    .mac_rst           (rx_mac_rst),
    .lost_rst          (rx_lost_rst),
    .credit_enable     (rx_credit_enable),
    .consumed_word     (rx_consumed_word),
    .rx_quiet          (rx_quiet),
    .header_valid      (header_valid),
    .header_near       (header_near),
    .header_data       (header_data),
    .header_reset      (header_reset),
    .header_flags      (header_flags),
    .header_generation (header_generation),
    .header_offset     (header_offset),
    .header_end        (header_end),
    .data_valid        (data_valid),
    .frame_end         (frame_end),
    .frame_good        (frame_good),
    .frame_whole       (frame_whole),
    .command_valid     (rx_command_valid),
    .command           (rx_command),
    .command_take      (rx_command_take),
    .count_busy        (count_busy),
    .entry_write       (entry_write),
    .mark_write        (mark_write),
    .mark_address      (mark_address),
    .mark_data         (mark_data),
    .record_write      (record_write),
    .record_address    (record_write_address),
    .record_data       (record_write_data),
    .record_count      (rx_record_count),
    .record_taken      (rx_record_taken),
    .committed         (committed_frame),
    .dropped           (dropped_frame),
    .skipped           (skipped),
    .reset_accepted    (reset_accepted),
    .held_commit       (held_commit),
    .held_commit_to    (held_commit_to),
    .held_record       (held_record)
  );

  logic [3:0]  generation;
  logic [15:0] committed;
  logic        credit_open;

  // local copy of the engine reset, so that the long reset route ends in one flop
  logic eng_local_rst;

  always_ff @(posedge eng_clk) begin
    if (eng_card_rst) eng_local_rst <= 1'b1;
    else              eng_local_rst <= eng_rst;
  end

  // token register stage toward the dispatcher
  logic      feed_valid;
  logic      feed_ready;
  tok_kind_t feed_kind;
  logic [8:0]  feed_entry;
  logic        feed_eof;
  logic [15:0] feed_from;
  logic [15:0] feed_to;
  logic        stage_empty;
  logic        withdraw;
  logic        taken_entry;
  logic        taken_skip;
  logic [15:0] taken_to;

  token_stage stage (
    .clk         (eng_clk),
    .rst         (eng_local_rst),
    .drop        (withdraw),
    .in_valid    (feed_valid),
    .in_ready    (feed_ready),
    .in_kind     (feed_kind),
    .in_entry    (feed_entry),
    .in_eof      (feed_eof),
    .in_from     (feed_from),
    .in_to       (feed_to),
    .out_valid   (tok_valid),
    .out_ready   (tok_ready),
    .out_kind    (tok_kind),
    .out_entry   (tok_entry),
    .out_eof     (tok_eof),
    .out_from    (tok_from),
    .out_to      (tok_to),
    .empty       (stage_empty),
    .taken_entry (taken_entry),
    .taken_skip  (taken_skip),
    .taken_to    (taken_to)
  );

  lane_feed #(
    .RECORD_BITS (RECORD_BITS)
  ) feed (
    .clk            (eng_clk),
    .card_rst       (eng_card_rst),
    .rst            (eng_local_rst),
    .clock_present  (eng_clock_present),
    .record_count   (eng_record_count),
    .final_valid    (final_valid),
    .final_count    (final_count),
    .record_taken   (eng_record_taken),
    .head_address   (head_address),
    .newest_address (newest_address),
    .head_record    (head_record),
    .newest_record  (newest_record),
    .held_commit    (held_commit),
    .held_commit_to (held_commit_to),
    .held_record    (held_record),
    .entry_read     (entry_read),
    .entry_address  (entry_read_address),
    .entry_data     (entry_read_data),
    .command_send   (command_send),
    .command        (command),
    .command_busy   (command_busy),
    .command_done   (command_done),
    .command_held   (command_held),
    .tok_valid      (feed_valid),
    .tok_kind       (feed_kind),
    .tok_entry      (feed_entry),
    .tok_eof        (feed_eof),
    .tok_from       (feed_from),
    .tok_to         (feed_to),
    .tok_ready      (feed_ready),
    .delivered      (stage_empty),
    .withdraw       (withdraw),
    .taken_entry    (taken_entry),
    .taken_skip     (taken_skip),
    .taken_to       (taken_to),
    .generation     (generation),
    .consumed       (consumed),
    .committed      (committed),
    .consumed_word  (eng_consumed_word),
    .credit_open    (credit_open)
  );

  // reports
  assign report.generation   = generation;
  assign report.credit_limit = credit_limit(eng_consumed_word, credit_enable && credit_open);
  assign report.committed    = committed;

endmodule
