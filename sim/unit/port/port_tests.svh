  localparam int FIRST = 2;
  localparam int LAST = 4;

  bit tx_en_seen;
  always @(posedge txc) tx_en_seen <= tx_ctl && tx_bytes.size() > 200;

  task automatic wait_tokens();
    for (int t = 0; t < 20000 && !(got[0].size() >= wanted[0].size() && got[1].size() >= wanted[1].size()); t++)
      #100ns;
    if (got[0].size() < wanted[0].size() || got[1].size() < wanted[1].size())
      fail($sformatf("tokens missing: lane 0 has %0d of %0d, lane 1 has %0d of %0d",
                     got[0].size(), wanted[0].size(), got[1].size(), wanted[1].size()));
    eng_cycles(200);
  endtask

  function automatic int find_kind(int start, int kind);
    for (int i = start; i < tx_seen.size(); i++) if (header_kind(tx_seen[i]) == kind) return i;
    return -1;
  endfunction

  // the low digits of the tags of the good data frames since start, in order
  function automatic int good_tags(int start);
    int tags;
    tags = 0;
    for (int i = start; i < tx_seen.size(); i++)
      if (tx_seen[i].fcs_ok && header_kind(tx_seen[i]) == 0) tags = (tags << 4) | (tx_seen[i].payload[3] & 4'hF);
    return tags;
  endfunction

  function automatic bit gap_report_seen(int start);
    return find_kind(start, 2) >= 0;
  endfunction

  function automatic bit data_frame_seen(int start);
    return find_kind(start, 0) >= 0;
  endfunction

  task automatic settle();
    rx_drain();
    eng_cycles(100);
  endtask

  task automatic stop_rx();
    rx_running = 1'b0;
    rx_symbols.delete();
    rxd    = '0;
    rx_ctl = 1'b0;
  endtask

  task automatic wait_present(bit level);
    for (int t = 0; t < 500 && rx_clock_present != level; t++) #100ns;
    if (rx_clock_present != level) fail($sformatf("receive clock present stays %0d", !level));
  endtask

  // one frame in, its tokens out
  task automatic test_frames();
    bytes_t a, b, c, d;
    int offset;
    a = random_bytes(30);
    b = random_bytes(100);
    c = random_bytes(1480);
    d = random_bytes(5);
    send(job_frame(0, FIRST, 1, 0, a));
    send(job_frame(1, FIRST | LAST, 1, 0, d));
    send(job_frame(0, 0, 1, 31, b));
    send(job_frame(0, LAST, 1, 132, c));
    want_entries(0, FIRST, a);
    want_entries(0, 0, b);
    want_entries(0, LAST, c);
    want_entries(1, FIRST | LAST | 1, d);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 4, "RX_FRAMES");
    expect_equal(rx_fcs_errors, 0, "RX_FCS_ERRORS");
    expect_equal(lane_consumed[0], 1613, "lane 0 consumed offset");
    expect_equal(lane_consumed[1], 6, "lane 1 consumed offset");
    wait_report(0, 1612 + LANE_ENTRIES);
    expect_equal(host_committed[0], 1613, "lane 0 reported committed offset");
    expect_equal(host_committed[1], 6, "lane 1 reported committed offset");

    // more frames than records, so that commits merge and tok_eof comes from the markers
    ready_mode[1] = 0;
    offset = 6;
    for (int i = 0; i < 30; i++) begin
      bytes_t data;
      data = random_bytes($urandom_range(20, 1));
      send(job_frame(1, FIRST | LAST, 1, offset, data));
      want_entries(1, FIRST | LAST | 1, data);
      offset += data.size() + 1;
    end
    settle();
    ready_mode[1] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[1], offset, "lane 1 consumed offset after merged commits");
    expect_equal(rx_frames, 34, "RX_FRAMES after merged commits");
  endtask

  // lost frames leave skips, and the lane discards until a first frame
  task automatic test_fcs_gap();
    bytes_t a, b, c, c2, d, e, f, h;
    a  = random_bytes(20);
    b  = random_bytes(40);
    c  = random_bytes(10);
    c2 = random_bytes(5);
    d  = random_bytes(15);
    e  = random_bytes(12);
    f  = random_bytes(8);
    h  = random_bytes(3);
    send(job_frame(0, FIRST, 1, 0, a));
    send(job_frame(0, 0, 1, 21, b), 1'b1);
    send(job_frame(0, 0, 1, 62, c));
    send(job_frame(0, LAST, 1, 73, c2));
    send(job_frame(0, FIRST | LAST, 1, 79, d));
    send(job_frame(0, FIRST | LAST, 1, 95, e), 1'b1);
    send(job_frame(0, FIRST, 1, 108, f));
    send(job_frame(0, FIRST | LAST, 1, 79, d));
    send(job_frame(0, LAST, 1, 117, h));
    want_entries(0, FIRST, a);
    want_skip(0, 21, 73);
    want_skip(0, 73, 79);
    want_entries(0, FIRST | LAST, d);
    want_skip(0, 95, 108);
    want_entries(0, FIRST, f);
    want_entries(0, LAST, h);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_fcs_errors, 2, "RX_FCS_ERRORS");
    expect_equal(rx_gaps, 3, "RX_GAPS");
    expect_equal(rx_dropped, 1, "RX_DROPPED");
    expect_equal(rx_frames, 4, "RX_FRAMES");
    expect_equal(lane_consumed[0], 121, "lane 0 consumed offset");
    wait_report(0, 120 + LANE_ENTRIES);
    expect_equal(host_committed[0], 121, "lane 0 reported committed offset");
  endtask

  // frames of another generation, kind or length are dropped, frames for others are ignored
  task automatic test_generation();
    bytes_t a, b;
    bytes_t other;
    a = random_bytes(25);
    b = random_bytes(25);
    send(job_frame(0, FIRST, 2, 0, a));
    send(job_frame(0, FIRST, 1, 0, a, 5));
    send(job_frame(0, FIRST, 1, 0, a, 1, 0));
    send(job_frame(0, FIRST, 1, 0, a, 1, 1481));
    other = job_frame(0, FIRST, 1, 0, a);
    other[5] = 8'h99;
    send(other);
    other = job_frame(0, FIRST, 1, 0, a);
    other[12] = 8'h08;
    other[13] = 8'h00;
    send(other);
    send(job_frame(0, FIRST, 1, 0, b));
    want_entries(0, FIRST, b);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 4, "RX_DROPPED");
    expect_equal(rx_frames, 1, "RX_FRAMES");
  endtask

  // a lane reset discards the lane and starts the next generation at the committed offset
  task automatic test_lane_reset();
    bytes_t a, b, c, d, empty;
    a = random_bytes(50);
    b = random_bytes(30);
    c = random_bytes(9);
    d = random_bytes(40);
    ready_mode[0] = 0;
    send(job_frame(0, FIRST, 1, 0, a));
    send(job_frame(0, LAST, 1, 51, b));
    send(job_frame(1, FIRST | LAST, 1, 0, c));
    settle();
    empty.delete();
    send(job_frame(0, 0, 9, 1234, empty, 2, 0));
    settle();
    ready_mode[0] = 1;
    // the marker already offered before the reset arrived is still delivered
    want_entries(1, FIRST | LAST | 1, c);
    wanted[0].push_back('{kind: int'(TOK_ENTRY), entry: 256 | FIRST, eof: 1'b0, from: 0, to: 0});
    want_event(0, TOK_RESET);
    wait_tokens();
    compare_tokens();
    wait_generation(0, 2);
    expect_equal(lane_consumed[0], 82, "lane 0 consumed offset after the reset");
    wait_report(0, 80 + LANE_ENTRIES);
    expect_equal(host_committed[0], 82, "lane 0 reported committed offset");
    expect_equal(lane_generation[1], 1, "lane 1 generation");
    send(job_frame(0, FIRST | LAST, 1, 82, a));
    send(job_frame(0, FIRST | LAST, 2, 82, d));
    want_entries(0, FIRST | LAST, d);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 1, "RX_DROPPED");
  endtask

  // a frame ending one entry below the limit is taken, one ending at the limit is not
  task automatic test_credit_limit();
    bytes_t a, last_frame, late;
    bytes_t big[5];
    int offset;
    a = random_bytes(5);
    send(job_frame(0, FIRST | LAST, 1, 0, a));
    want_entries(0, FIRST | LAST, a);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], 6, "lane 0 consumed offset");
    wait_report(0, 4 + LANE_ENTRIES);
    ready_mode[0] = 0;
    offset = 6;
    for (int i = 0; i < 5; i++) begin
      big[i] = random_bytes(1480);
      send(job_frame(0, i == 0 ? FIRST : 0, 1, offset, big[i]));
      want_entries(0, i == 0 ? FIRST : 0, big[i]);
      offset += 1481;
    end
    last_frame = random_bytes(784);
    send(job_frame(0, LAST, 1, offset, last_frame));
    want_entries(0, LAST, last_frame);
    offset += 785;
    late = random_bytes(1);
    send(job_frame(0, FIRST | LAST, 1, offset, late));
    settle();
    expect_equal(offset, 4 + LANE_ENTRIES, "offset after the frame ending at limit - 1");
    expect_equal(rx_dropped, 1, "RX_DROPPED");
    expect_equal(rx_frames, 7, "RX_FRAMES");
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    send(job_frame(0, FIRST | LAST, 1, offset, late));
    want_entries(0, FIRST | LAST, late);
    settle();
    wait_tokens();
    compare_tokens();

    // with the lane full again, a frame whose last entry is the limit itself is refused
    offset += 2;
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
    wait_report(0, 8196 + LANE_ENTRIES);
    ready_mode[0] = 0;
    for (int i = 0; i < 5; i++) begin
      send(job_frame(0, i == 0 ? FIRST : 0, 1, offset, big[i]));
      want_entries(0, i == 0 ? FIRST : 0, big[i]);
      offset += 1481;
    end
    last_frame = random_bytes(783);
    send(job_frame(0, 0, 1, offset, last_frame));
    want_entries(0, 0, last_frame);
    offset += 784;
    send(job_frame(0, LAST, 1, offset, late));
    settle();
    expect_equal(offset + 1, 8196 + LANE_ENTRIES, "last entry of the refused frame, the limit");
    expect_equal(rx_dropped, 2, "RX_DROPPED");
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
  endtask

  // a queued frame leaves with the Ethernet header, the stamp, padding and FCS
  task automatic test_tx_frame();
    bytes_t a, body, frame, report_body;
    int start, found;
    tx_frame_t f;
    start = tx_seen.size();
    a = random_bytes(200);
    send(job_frame(0, FIRST, 1, 0, a));
    want_entries(0, FIRST, a);
    settle();
    wait_tokens();
    compare_tokens();
    wait_report(0, 200 + LANE_ENTRIES);
    expect_equal(tx_seen[reset_frames].destination, 48'hFFFF_FFFF_FFFF, "destination before a host is known");

    body = random_bytes(100);
    frame = output_frame(32'h1122_3344, 0, body, 1'b1, 5);
    queue_frame(frame);
    report_body = random_bytes(6);
    queue_frame(output_frame(0, 2, report_body));
    for (int t = 0; t < 1000 && !gap_report_seen(start); t++) #100ns;
    if (!gap_report_seen(start)) fail("queued frames did not leave");

    found = -1;
    for (int i = start; i < tx_seen.size(); i++)
      if (header_kind(tx_seen[i]) == 0) found = i;
    if (found < 0) begin
      fail("no data frame seen");
      return;
    end
    f = tx_seen[found];
    expect_equal(f.fcs_ok, 1, "data frame FCS");
    expect_equal(f.preamble_ok, 1, "data frame preamble");
    expect_equal(f.destination, HOST_MAC, "destination");
    expect_equal(f.source, PORT_MAC, "source");
    expect_equal(f.ethertype, 16'h88B5, "EtherType");
    expect_equal(f.payload.size(), 116, "data frame length");
    for (int i = 0; i < 7; i++) expect_equal(f.payload[i], frame[i], $sformatf("header byte %0d", i));
    expect_equal(f.payload[7], 8'h11, "generations");
    expect_equal(stamp_field(f, 8), 200 + LANE_ENTRIES, "lane 0 credit limit");
    expect_equal(stamp_field(f, 10), 201, "lane 0 committed offset");
    expect_equal(stamp_field(f, 12), LANE_ENTRIES, "lane 1 credit limit");
    expect_equal(stamp_field(f, 14), 0, "lane 1 committed offset");
    for (int i = 0; i < 100; i++) expect_equal(f.payload[16 + i], body[i], $sformatf("payload byte %0d", i));

    f = tx_seen[find_kind(start, 2)];
    expect_equal(f.fcs_ok, 1, "gap report FCS");
    expect_equal(f.payload.size(), 46, "gap report padded length");
    for (int i = 0; i < 6; i++) expect_equal(f.payload[16 + i], report_body[i], $sformatf("gap report byte %0d", i));
    for (int i = 22; i < 46; i++) expect_equal(f.payload[i], 0, $sformatf("pad byte %0d", i));

    // a report change on an idle link sends a credit-only frame
    start = tx_credit_frames;
    send(job_frame(1, FIRST, 1, 0, a));
    want_entries(1, FIRST | 1, a);
    settle();
    wait_tokens();
    compare_tokens();
    wait_report(1, 200 + LANE_ENTRIES);
    f = tx_seen[tx_seen.size() - 1];
    expect_equal(header_kind(f), 1, "credit-only frame kind");
    expect_equal({f.payload[4][2:0], f.payload[5]}, 0, "credit-only frame length");
    expect_equal(f.destination, HOST_MAC, "credit-only frame destination");
    expect_equal(stamp_field(f, 14), 201, "lane 1 committed offset");
    if (tx_credit_frames <= start) fail("TX_CREDIT_FRAMES did not count");

    // an idle link with unchanged reports still sends one credit-only frame every 100 us
    #5us;
    start = tx_credit_frames;
    #210us;
    expect_equal(tx_credit_frames - start, 2, "credit-only frames in 210 us of idle link");
    expect_equal(tx_frames, tx_seen.size() - reset_frames, "TX_FRAMES");
  endtask

  // a stopped RXC cuts the job being received after its last committed entry
  task automatic test_clock_loss();
    bytes_t a, a2, b, b2, c, d;
    a  = random_bytes(100);
    a2 = random_bytes(50);
    b  = random_bytes(60);
    b2 = random_bytes(200);
    c  = random_bytes(20);
    d  = random_bytes(33);
    ready_mode[0] = 0;
    send(job_frame(0, FIRST, 1, 0, a));
    send(job_frame(0, LAST, 1, 101, a2));
    send(job_frame(0, FIRST, 1, 152, b));
    send(job_frame(1, FIRST, 1, 0, c));
    settle();
    send(job_frame(0, LAST, 1, 213, b2));
    wait (rx_symbols.size() < 120);
    stop_rx();
    wait_present(1'b0);
    expect_equal(clock_losses, 1, "CLOCK_LOSSES");
    expect_equal(rx_rst, 1, "receive reset while the clock is lost");
    ready_mode[0] = 1;
    want_entries(0, FIRST, a);
    want_entries(0, LAST, a2);
    want_entries(0, FIRST, b);
    want_event(0, TOK_CUT);
    want_entries(1, FIRST | 1, c);
    want_event(1, TOK_CUT);
    wait_tokens();
    compare_tokens();
    expect_equal(lane_generation[0], 1, "generation while the clock is lost");
    #20us;
    expect_equal(lane_generation[0], 1, "generation before the clock returns");

    rx_running = 1'b1;
    wait_present(1'b1);
    wait_generation(0, 2);
    wait_generation(1, 2);
    expect_equal(lane_consumed[0], 213, "lane 0 consumed offset");
    wait_report(0, 212 + LANE_ENTRIES);
    expect_equal(host_committed[0], 213, "lane 0 reported committed offset");
    send(job_frame(0, FIRST | LAST, 1, 213, d));
    send(job_frame(0, FIRST | LAST, 2, 213, d));
    want_entries(0, FIRST | LAST, d);
    settle();
    wait_tokens();
    compare_tokens();
  endtask

  // an engine reset flushes both lanes and starts the next generation
  task automatic test_engine_reset();
    bytes_t a, b, c, d, body;
    int start;
    a = random_bytes(40);
    b = random_bytes(20);
    c = random_bytes(10);
    d = random_bytes(12);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    send(job_frame(0, FIRST, 1, 0, a));
    send(job_frame(0, 0, 1, 41, b));
    send(job_frame(1, FIRST, 1, 0, c));
    settle();
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(5);
    expect_equal(tok_valid, 0, "tokens offered in reset");
    expect_equal(txq_ready, 0, "transmit queue ready in reset");
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    start = tx_seen.size();
    body = random_bytes(30);
    fork
      begin
        @(negedge eng_clk) eng_rst <= 1'b0;
      end
      queue_frame(output_frame(32'h0BAD_CAFE, 0, body));
    join
    wait_generation(0, 2);
    wait_generation(1, 2);
    expect_equal(lane_consumed[0], 62, "lane 0 consumed offset");
    expect_equal(lane_consumed[1], 11, "lane 1 consumed offset");
    compare_tokens();
    wait (tx_seen.size() > start + 1);
    for (int i = start; i < tx_seen.size(); i++)
      if (header_kind(tx_seen[i]) == 0) begin
        expect_equal(tx_seen[i].fcs_ok, 1, "frame queued in the first cycle after the reset");
        expect_equal(tx_seen[i].payload[16], body[0], "its first payload byte");
      end
    send(job_frame(0, FIRST | LAST, 2, 62, d));
    want_entries(0, FIRST | LAST, d);
    settle();
    wait_tokens();
    compare_tokens();

    // a frame already started leaves whole, one queued behind it is dropped
    start = tx_seen.size();
    queue_frame(output_frame(32'h0000_0011, 0, random_bytes(1000)));
    queue_frame(output_frame(32'h0000_0012, 0, random_bytes(20)));
    expect_equal(txq_drained, 0, "transmit queue drained with frames waiting");
    wait (tx_en_seen);
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(3);
    @(negedge eng_clk) eng_rst <= 1'b0;
    queue_frame(output_frame(32'h0000_0013, 0, random_bytes(20)));
    #30us;
    expect_equal(good_tags(start), 32'h13, "data frames around the engine reset");
    expect_equal(txq_drained, 1, "transmit queue drained");
  endtask

  // an engine reset does not wait for a port whose RXC is stopped
  task automatic test_engine_reset_stopped();
    bytes_t a, body;
    int start;
    a = random_bytes(40);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    send(job_frame(0, FIRST, 1, 0, a));
    settle();
    stop_rx();
    wait_present(1'b0);
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(5);
    @(negedge eng_clk) eng_rst <= 1'b0;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    start = tx_seen.size();
    body = random_bytes(64);
    queue_frame(output_frame(32'h5555_AAAA, 0, body));
    for (int t = 0; t < 1000 && !data_frame_seen(start); t++) #100ns;
    if (!data_frame_seen(start)) fail("transmit path blocked while RXC is stopped");
    if (data_frame_seen(start)) expect_equal(tx_seen[find_kind(start, 0)].fcs_ok, 1, "frame sent while RXC is stopped");
    #30us;
    expect_equal(lane_generation[0], 1, "generation while RXC is stopped");
    compare_tokens();
    rx_running = 1'b1;
    wait_generation(0, 2);
    wait_generation(1, 2);
    expect_equal(lane_consumed[0], 41, "lane 0 consumed offset");
    compare_tokens();
  endtask

  // a transmit reset clears the queue on both sides
  task automatic test_tx_reset();
    bytes_t first, big, after;
    int start;
    start = tx_seen.size();
    first = random_bytes(20);
    big   = random_bytes(1000);
    after = random_bytes(20);
    // the write side takes tx_rst through the port's copy and its own synchronizer, so txq_ready
    // falls after a tx_clk edge, the chain's two eng_clk edges and its own register
    @(negedge tx_clk) tx_rst <= 1'b1;
    repeat (4) @(posedge eng_clk);
    fork
      queue_frame(output_frame(32'h0000_0001, 0, first));
      begin
        repeat (20) begin
          @(posedge eng_clk);
          if (txq_ready) fail("transmit queue ready while the transmit side is in reset");
        end
        @(negedge tx_clk) tx_rst <= 1'b0;
      end
    join
    queue_frame(output_frame(32'h0000_0002, 0, big));
    wait (tx_en_seen);
    #2us;
    @(negedge tx_clk) tx_rst <= 1'b1;
    repeat (4) @(posedge tx_clk);
    @(negedge tx_clk) tx_rst <= 1'b0;
    queue_frame(output_frame(32'h0000_0003, 0, after));
    #40us;
    expect_equal(good_tags(start), 32'h13, "good data frames around the transmit resets");
  endtask

  // a port disable drops the frame in flight, and the gap rule covers it
  task automatic test_port_disable();
    bytes_t a, b, c;
    a = random_bytes(300);
    b = random_bytes(10);
    c = random_bytes(7);
    send(job_frame(0, FIRST, 1, 0, a));
    wait (rx_symbols.size() < 200);
    port_enable <= 1'b0;
    #2us;
    send(job_frame(0, LAST, 1, 301, b));
    settle();
    expect_equal(rx_rst, 1, "receive reset while disabled");
    port_enable <= 1'b1;
    #1us;
    send(job_frame(0, LAST, 1, 301, b));
    send(job_frame(0, FIRST | LAST, 1, 312, c));
    want_skip(0, 0, 312);
    want_entries(0, FIRST | LAST, c);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 1, "RX_FRAMES");

    // a lane 0 frame cut by the next disable leaves lane 0 alone when a lane 1 frame ends first
    send(job_frame(0, FIRST, 1, 320, a));
    wait (rx_symbols.size() < 200);
    port_enable <= 1'b0;
    settle();
    port_enable <= 1'b1;
    #1us;
    send(job_frame(1, FIRST | LAST, 1, 0, b));
    want_entries(1, FIRST | LAST | 1, b);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 2, "RX_FRAMES after the lane 1 frame");
    expect_equal(lane_consumed[0], 320, "lane 0 consumed offset after the cut frame");
  endtask

  // random traffic on both lanes against a model of the gap rule, with random stalls and losses
  int model_expected[2];
  bit model_discard[2];

  function automatic void model_frame(int lane, int flags, int offset, bytes_t data);
    int finish;
    bit ahead;
    finish = (offset + data.size() + 1) & 16'hFFFF;
    ahead  = offset_ahead(16'(offset), 16'(model_expected[lane]));
    if (!ahead && offset != model_expected[lane]) return;
    if ((flags & FIRST) != 0 || (offset == model_expected[lane] && !model_discard[lane])) begin
      if (ahead) want_skip(lane, model_expected[lane], offset);
      want_entries(lane, flags | lane, data);
      model_discard[lane] = 1'b0;
    end else begin
      want_skip(lane, model_expected[lane], finish);
      model_discard[lane] = 1'b1;
    end
    model_expected[lane] = finish;
  endfunction

  task automatic test_random();
    int offset[2];
    int left[2];
    int frames;
    int sent_tx;
    int start;
    bytes_t queued[$];
    bit done;
    offset = '{0, 0};
    left = '{0, 0};
    model_expected = '{0, 0};
    model_discard = '{0, 0};
    ready_mode[0] = 70;
    ready_mode[1] = 85;
    start = tx_seen.size();
    done = 1'b0;
    fork
      begin
        for (frames = 0; frames < 240; frames++) begin
          int lane, n, flags;
          bit lose;
          bytes_t data;
          lane = $urandom_range(1);
          n = $urandom_range(9) == 0 ? 1480 : $urandom_range(300, 1);
          flags = 0;
          if (left[lane] == 0) begin
            flags = FIRST;
            left[lane] = $urandom_range(3, 1);
          end
          left[lane]--;
          if (left[lane] == 0) flags |= LAST;
          data = random_bytes(n);
          while (!offset_ahead(16'(host_limit[lane]), 16'(offset[lane] + n))) @(posedge tx_clk);
          lose = $urandom_range(9) == 0;
          send(job_frame(lane, flags, 1, offset[lane], data), lose);
          if (!lose) model_frame(lane, flags, offset[lane], data);
          offset[lane] = (offset[lane] + n + 1) & 16'hFFFF;
          if ($urandom_range(3) == 0) wait (rx_symbols.size() < 100);
          else rx_drain();
        end
        done = 1'b1;
      end
      begin
        for (sent_tx = 0; sent_tx < 40; sent_tx++) begin
          bytes_t frame;
          frame = output_frame(sent_tx + 100, $urandom_range(2) == 0 ? 2 : 0, random_bytes($urandom_range(400)));
          queued.push_back(frame);
          queue_frame(frame, 30);
          eng_cycles($urandom_range(2000));
        end
      end
    join
    settle();
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    wait_tokens();
    compare_tokens();
    #20us;
    foreach (queued[k]) begin
      int hit;
      hit = 0;
      for (int i = start; i < tx_seen.size(); i++) begin
        tx_frame_t f;
        f = tx_seen[i];
        if (f.payload.size() >= 16 && header_kind(f) != 1 && {f.payload[0], f.payload[1], f.payload[2], f.payload[3]} == k + 100) begin
          hit = 1;
          if (!f.fcs_ok) fail($sformatf("output frame %0d FCS", k));
          for (int j = 0; j < queued[k].size(); j++)
            if ((j < 7 || j > 15) && f.payload[j] != queued[k][j]) begin
              fail($sformatf("output frame %0d byte %0d", k, j));
              break;
            end
        end
      end
      if (!hit) fail($sformatf("output frame %0d not seen", k));
    end
    expect_equal(lane_generation[0], 1, "generation after the random run");
  endtask


  // an engine reset while RXC is stopped in the middle of a lane 0 frame, and the first frame
  // after the new generation is on lane 1: lane 0 must restart at its committed offset
  task automatic test_engine_reset_cut_frame();
    bytes_t a, b, c, d;
    a = random_bytes(60);
    b = random_bytes(900);
    c = random_bytes(20);
    d = random_bytes(30);
    send(job_frame(0, FIRST, 1, 0, a));
    want_entries(0, FIRST, a);
    settle();
    wait_tokens();
    compare_tokens();
    send(job_frame(0, LAST, 1, 61, b));
    wait (rx_symbols.size() < 500);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    stop_rx();
    wait_present(1'b0);
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(5);
    @(negedge eng_clk) eng_rst <= 1'b0;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    #20us;
    rx_running = 1'b1;
    wait_present(1'b1);
    wait_generation(0, 2);
    wait_generation(1, 2);
    expect_equal(lane_consumed[0], 61, "lane 0 consumed offset at the new generation");
    wait_report(0, 60 + LANE_ENTRIES);
    expect_equal(host_committed[0], 61, "lane 0 reported committed offset at the new generation");

    // a lane 1 frame ends first, then lane 0 continues from its committed offset
    send(job_frame(1, FIRST | LAST, 2, 0, c));
    want_entries(1, FIRST | LAST | 1, c);
    settle();
    send(job_frame(0, FIRST | LAST, 2, 61, d));
    want_entries(0, FIRST | LAST, d);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(host_committed[0], 92, "lane 0 reported committed offset after its frame");
    expect_equal(lane_consumed[0], 92, "lane 0 consumed offset after its frame");
  endtask

  // a transmit reset alone in mid-traffic, and a frame sent in the first cycle after it
  int first_start_cycle;
  int tx_cycle;
  always @(posedge tx_clk) begin
    tx_cycle++;
    if (!dut.core.tx_port_rst && dut.core.transmit.state == 3'd0
        && (dut.core.transmit.start_data || dut.core.transmit.start_credit)
        && first_start_cycle < 0)
      first_start_cycle = tx_cycle;
  end

  task automatic test_tx_reset_traffic();
    bytes_t slow, sending, after;
    int start, release_cycle, resets_start, seen;
    tx_frame_t f;
    start = tx_seen.size();
    slow    = random_bytes(600);
    sending = random_bytes(1200);
    after   = random_bytes(41);

    // one frame on the wire and the next one half written when the reset comes
    queue_frame(output_frame(32'h0000_0004, 0, sending));
    fork
      queue_frame(output_frame(32'h0000_0005, 0, slow), 60);
      begin
        wait (tx_en_seen);
        #1us;
        @(negedge tx_clk) tx_rst <= 1'b1;
        repeat (4) @(posedge eng_clk);
        repeat (20) begin
          @(posedge eng_clk);
          if (txq_ready) fail("transmit queue ready while the transmit side is in reset");
        end
        first_start_cycle = -1;
        @(negedge tx_clk) tx_rst <= 1'b0;
        release_cycle = tx_cycle;
        resets_start  = tx_seen.size();
      end
    join
    queue_frame(output_frame(32'h0000_0006, 0, after));
    #40us;
    // one edge for the port's copy of tx_rst, one for the report slot that the reset holds open and
    // one for the MAC's start
    expect_equal(first_start_cycle - release_cycle, 3, "tx_clk cycle of the first frame after the reset");
    expect_equal(good_tags(start), 32'h6, "good data frames around the transmit reset");
    seen = 0;
    for (int i = resets_start; i < tx_seen.size(); i++) if (header_kind(tx_seen[i]) != 1) seen++;
    expect_equal(seen, 1, "frames other than credit-only frames after the transmit reset");
    seen = 0;
    for (int i = start; i < tx_seen.size(); i++)
      if (header_kind(tx_seen[i]) == 1 && seen == 0 && tx_seen[i].fcs_ok) begin
        f = tx_seen[i];
        seen = 1;
      end
    expect_equal(seen, 1, "credit-only frame after the transmit reset");
    if (seen) begin
      expect_equal(stamp_field(f, 8), LANE_ENTRIES, "lane 0 credit limit in the first frame after the reset");
      expect_equal(f.payload[7], 8'h11, "generations in the first frame after the reset");
    end
    for (int i = start; i < tx_seen.size(); i++)
      if (header_kind(tx_seen[i]) == 0 && tx_seen[i].fcs_ok && tx_seen[i].payload[3] == 8'h06) begin
        f = tx_seen[i];
        for (int j = 0; j < after.size(); j++)
          if (f.payload[16 + j] != after[j]) begin
            fail($sformatf("frame after the transmit reset, byte %0d", j));
            break;
          end
      end
    expect_equal(txq_drained, 1, "transmit queue drained after the reset");
  endtask

  // a frame whose first byte reaches the receive MAC in its first cycle after the receive reset
  task automatic test_rx_reset_first_cycle();
    bytes_t a, b;
    a = random_bytes(40);
    b = random_bytes(25);
    send(job_frame(0, FIRST, 1, 0, a));
    want_entries(0, FIRST, a);
    settle();
    port_enable <= 1'b0;
    #1us;

    // the receive path has two registers before the MAC and the reset synchronizer two flops, so a
    // frame begun one RXC cycle before the enable returns reaches the MAC in its first cycle
    @(negedge rxc);
    send(job_frame(0, LAST, 1, 41, b));
    @(negedge rxc);
    port_enable <= 1'b1;
    want_entries(0, LAST, b);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 2, "RX_FRAMES with the frame at the end of the receive reset");
    expect_equal(rx_dropped, 0, "RX_DROPPED");
  endtask


  // frames enough to fill the record FIFO of lane 0 while its tokens wait, so that the last commits merge
  task automatic fill_records(int count, ref int offset, input int generation = 1);
    for (int i = 0; i < count; i++) begin
      bytes_t data;
      data = random_bytes(5);
      send(job_frame(0, i == 0 ? FIRST : 0, generation, offset, data));
      want_entries(0, i == 0 ? FIRST : 0, data);
      offset += data.size() + 1;
    end
    settle();
  endtask

  // a clock loss with the record FIFO full and merged commits waiting loses no committed frame
  task automatic test_clock_loss_full();
    bytes_t d;
    int offset;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    stop_rx();
    wait_present(1'b0);
    ready_mode[0] = 1;
    want_event(0, TOK_CUT);
    want_event(1, TOK_CUT);
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 24, "RX_FRAMES");
    rx_running = 1'b1;
    wait_present(1'b1);
    wait_generation(0, 2);
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset at the new generation");
    wait_report(0, (offset & ~3) + LANE_ENTRIES);
    expect_equal(host_committed[0], offset, "lane 0 reported committed offset at the new generation");
    d = random_bytes(9);
    send(job_frame(0, FIRST | LAST, 2, offset, d));
    want_entries(0, FIRST | LAST, d);
    settle();
    wait_tokens();
    compare_tokens();
  endtask

  // with the merge on, commits held by the engine side still reach the report, and the tokens are
  // those of the unmerged records
  task automatic test_records_merge();
    int offset;
    offset = 0;
    release dut.core.lanes[0].buffer.feed.merge_due;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 0, "commit waiting with the merge on");
    for (int t = 0; t < 200 && host_committed[0] != offset; t++) #100ns;
    expect_equal(host_committed[0], offset, "lane 0 reported committed offset with the tokens held");
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
  endtask

  // a frame with a gap arriving with the record FIFO full and a merged commit waiting is taken
  task automatic test_gap_full();
    bytes_t lost, after, more;
    int offset, gap_from;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    lost = random_bytes(7);
    send(job_frame(0, 0, 1, offset, lost), 1'b1);
    gap_from = offset;
    offset += lost.size() + 1;
    after = random_bytes(11);
    send(job_frame(0, FIRST, 1, offset, after));
    want_skip(0, gap_from, offset);
    want_entries(0, FIRST, after);
    offset += after.size() + 1;
    more = random_bytes(13);
    send(job_frame(0, LAST, 1, offset, more));
    want_entries(0, LAST, more);
    offset += more.size() + 1;
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 26, "RX_FRAMES");
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 1, "RX_GAPS");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
  endtask

  // the consumed offset reaches a multiple of the lane size while a short frame within its credit
  // arrives. The last four entries before that multiple are taken one receive cycle later in the
  // frame every second trial, from the 20th of its 84 symbols on, which moves the step of the
  // consumed word across the frame's credit decision. Each point is tried twice, because the step
  // reaches the receive clock on an engine clock edge, at a phase that differs between trials.
  localparam int WRAP_TRIALS = 48;
  localparam int WRAP_SYMBOLS = 64;

  task automatic test_credit_wrap();
    int offset;
    offset = 0;
    for (int trial = 0; trial < WRAP_TRIALS; trial++) begin
      int boundary, left;
      bytes_t closing, probe;
      boundary = (trial + 1) * LANE_ENTRIES;

      // single-frame jobs up to four entries short of the boundary, all of them taken
      left = boundary - 4 - offset;
      while (left > 0) begin
        int n;
        bytes_t data;
        n = left > 1481 ? (left - 1481 >= 2 ? 1480 : 999) : left - 1;
        data = random_bytes(n);
        while (!offset_ahead(16'(host_limit[0]), 16'(offset + n))) @(posedge tx_clk);
        send(job_frame(0, FIRST | LAST, 1, offset, data));
        want_entries(0, FIRST | LAST, data);
        offset += n + 1;
        left -= n + 1;
      end
      rx_drain();
      for (int t = 0; t < 1000 && lane_consumed[0] != 16'(boundary - 4); t++) #100ns;
      expect_equal(lane_consumed[0], (boundary - 4) & 16'hFFFF, $sformatf("consumed offset before trial %0d", trial));

      // a frame of four entries that ends at the boundary, then the probe, while the four wait
      closing = random_bytes(3);
      probe = random_bytes(26);
      while (!offset_ahead(16'(host_limit[0]), 16'(boundary + probe.size()))) @(posedge tx_clk);
      ready_mode[0] = 0;
      send(job_frame(0, FIRST | LAST, 1, boundary - 4, closing));
      send(job_frame(0, FIRST | LAST, 1, boundary, probe));
      want_entries(0, FIRST | LAST, closing);
      want_entries(0, FIRST | LAST, probe);
      wait (rx_symbols.size() <= WRAP_SYMBOLS - trial / 2);
      ready_mode[0] = 1;
      offset = boundary + probe.size() + 1;
    end
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 0, "RX_GAPS");
    expect_equal(lane_consumed[0], offset & 16'hFFFF, "lane 0 consumed offset");
  endtask

  // a job frame is taken only when its header, its n data bytes and the FCS all arrived
  task automatic test_short_frame();
    bytes_t a, b, b_padded, c;
    a = random_bytes(26);
    b = random_bytes(25);
    c = random_bytes(40);
    b_padded = b;
    b_padded.push_back(8'h00);

    // 34 header bytes, 26 data bytes and the FCS fill a minimum frame exactly
    send(job_frame(0, FIRST, 1, 0, a));
    want_entries(0, FIRST, a);

    // 25 data bytes and a pad byte: a length of 27 leaves the FCS a byte short, 26 takes the pad
    send(job_frame(0, 0, 1, 27, b, 1, 27));
    send(job_frame(0, 0, 1, 27, b, 1, 26));
    want_entries(0, 0, b_padded);

    // without padding, one byte more than the frame carries
    send(job_frame(0, LAST, 1, 54, c, 1, 41));
    send(job_frame(0, LAST, 1, 54, c));
    want_entries(0, LAST, c);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 2, "RX_DROPPED");
    expect_equal(rx_frames, 3, "RX_FRAMES");
    expect_equal(lane_consumed[0], 95, "lane 0 consumed offset");
  endtask

  // the activity LED stays on for 2^ACTIVITY_BITS - 1 cycles after a frame starts
  task automatic test_activity_led();
    int high;
    #20us;
    wait (!led_act);
    repeat (10) @(posedge tx_clk);
    fork
      queue_frame(output_frame(32'h0000_0007, 0, random_bytes(100)));
      begin
        wait (led_act);
        high = 0;
        do begin
          @(negedge tx_clk);
          high += int'(led_act);
        end while (led_act);
      end
    join
    expect_equal(high, 255, "tx_clk cycles with the activity LED on");
  endtask

  // an engine reset with over two hundred short frames waiting drops every one not yet started
  function automatic int tagged_frames(int start, int tag);
    int count;
    count = 0;
    for (int i = start; i < tx_seen.size(); i++)
      if (tx_seen[i].fcs_ok && header_kind(tx_seen[i]) == 0 && tx_seen[i].payload[3] == 8'(tag)) count++;
    return count;
  endfunction

  task automatic test_engine_reset_many();
    bytes_t empty;
    int start, sent, later, last;
    start = tx_seen.size();
    queue_frame(output_frame(32'h0000_0021, 0, random_bytes(1000)));
    for (int i = 0; i < 240; i++) queue_frame(output_frame(32'h0000_0022, 0, empty));
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(3);
    @(negedge eng_clk) eng_rst <= 1'b0;
    sent = tagged_frames(start, 8'h22);
    queue_frame(output_frame(32'h0000_0023, 0, random_bytes(20)));
    #30us;
    later = tagged_frames(start, 8'h22);
    last = -1;
    for (int i = start; i < tx_seen.size(); i++) if (header_kind(tx_seen[i]) == 0) last = i;
    expect_equal(tagged_frames(start, 8'h21), 1, "long frame in front of the short ones");
    expect_equal(sent > 0 && later - sent <= 1, 1, "short frames sent after the reset");
    expect_equal(240 - later > 128, 1, "more than 128 short frames dropped");
    expect_equal(last >= 0 ? int'(tx_seen[last].payload[3]) : -1, 8'h23, "frame queued after the reset is the last one sent");
    expect_equal(tagged_frames(start, 8'h23), 1, "frame queued after the reset");
    expect_equal(txq_drained, 1, "transmit queue drained");
  endtask

  // a frame whose destination differs from PORT_MAC in any one byte is not taken
  task automatic test_destination();
    bytes_t a, frame;
    a = random_bytes(40);
    for (int i = 0; i < 6; i++) begin
      frame = job_frame(0, FIRST, 1, 0, random_bytes(40));
      frame[i] = frame[i] ^ 8'(1 << i);
      send(frame);
    end
    send(job_frame(0, FIRST | LAST, 1, 0, a));
    want_entries(0, FIRST | LAST, a);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 1, "RX_FRAMES");
    expect_equal(rx_fcs_errors, 0, "RX_FCS_ERRORS");
    expect_equal(lane_consumed[0], 41, "lane 0 consumed offset");
  endtask

  // a flush grants no credit until the writer takes the new generation: after a card reset whose load
  // ends before RXC is steady, and after an engine reset that meets lanes waiting for RXC after a cut
  task automatic test_reset_credit();
    bytes_t a, b;
    a = random_bytes(30);
    b = random_bytes(40);
    credit_forbidden  = 0;
    credit_mismatches = 0;
    card_rst      <= 1'b1;
    tx_rst        <= 1'b1;
    eng_rst       <= 1'b1;
    credit_enable <= 1'b0;
    #200;
    card_rst <= 1'b0;
    @(negedge tx_clk) tx_rst <= 1'b0;
    @(negedge eng_clk) eng_rst <= 1'b0;
    host_generation = '{0, 0};
    host_limit      = '{0, 0};
    host_committed  = '{0, 0};
    eng_cycles(50);
    @(negedge eng_clk) credit_enable <= 1'b1;
    for (int t = 0; t < 400 && !offset_ahead(16'(host_limit[0]), 16'(host_committed[0])); t++) #100ns;
    expect_equal(host_generation[0], 1, "generation of the first report with lane 0 credit");
    expect_equal(host_limit[0], LANE_ENTRIES, "lane 0 credit limit after the card reset");
    send(job_frame(0, FIRST | LAST, host_generation[0], 0, a));
    want_entries(0, FIRST | LAST, a);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED after the card reset");
    expect_equal(rx_frames, 1, "RX_FRAMES after the card reset");
    expect_equal(credit_mismatches, 0, "reports with credit in generation 0");

    // the cut leaves generation 2 waiting for RXC, and the engine reset follows it with generation 3
    credit_forbidden  = 2;
    credit_mismatches = 0;
    stop_rx();
    wait_present(1'b0);
    want_event(0, TOK_CUT);
    want_event(1, TOK_CUT);
    wait_tokens();
    compare_tokens();
    @(negedge eng_clk) begin
      eng_rst       <= 1'b1;
      credit_enable <= 1'b0;
    end
    eng_cycles(5);
    @(negedge eng_clk) eng_rst <= 1'b0;
    eng_cycles(50);
    @(negedge eng_clk) credit_enable <= 1'b1;
    rx_running = 1'b1;
    wait_present(1'b1);
    wait_generation(0, 3);
    wait_generation(1, 3);
    wait_report(0, 28 + LANE_ENTRIES);
    send(job_frame(0, FIRST | LAST, 3, 31, b));
    want_entries(0, FIRST | LAST, b);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED after the engine reset");
    expect_equal(credit_mismatches, 0, "reports with credit in generation 2");
    credit_forbidden = -1;
  endtask

  // an engine reset whose new generation starts while a frame is still on the wire drops that frame
  task automatic test_engine_reset_frame();
    bytes_t a, big, b;
    int left;
    a   = random_bytes(30);
    big = random_bytes(1480);
    b   = random_bytes(50);
    send(job_frame(0, FIRST, 1, 0, a));
    want_entries(0, FIRST, a);
    settle();
    wait_tokens();
    compare_tokens();
    send(job_frame(0, FIRST, 1, 31, big));
    wait (rx_symbols.size() < 1300);
    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(3);
    @(negedge eng_clk) eng_rst <= 1'b0;
    for (int t = 0; t < 200 && lane_generation[0] != 4'd2; t++) #20ns;
    left = rx_symbols.size();
    expect_equal(left > 100, 1, $sformatf("frame on the wire as generation 2 starts (%0d symbols left)", left));
    settle();
    wait_generation(0, 2);
    expect_equal(rx_dropped, 1, "RX_DROPPED");
    expect_equal(rx_frames, 1, "RX_FRAMES");
    expect_equal(lane_consumed[0], 31, "lane 0 consumed offset in generation 2");
    wait_report(0, 28 + LANE_ENTRIES);
    expect_equal(host_committed[0], 31, "lane 0 reported committed offset in generation 2");
    send(job_frame(0, FIRST | LAST, 2, 31, b));
    want_entries(0, FIRST | LAST, b);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_frames, 2, "RX_FRAMES after the frame of generation 2");
    expect_equal(host_committed[0], 82, "lane 0 reported committed offset after the frame of generation 2");
  endtask

  // a frame lost while the record FIFO is full and a merged commit waits: the frames after it are
  // discarded into one skip and the next job's first frame is taken. Then a second loss before a
  // first frame with a gap, whose skip extends the one that waits.
  task automatic test_discard_full();
    bytes_t x1, x2, x3, y1, y2, z1;
    int offset, gap_from;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    gap_from = offset;
    x1 = random_bytes(7);
    send(job_frame(0, 0, 1, offset, x1), 1'b1);
    offset += x1.size() + 1;
    x2 = random_bytes(9);
    send(job_frame(0, 0, 1, offset, x2));
    offset += x2.size() + 1;
    x3 = random_bytes(4);
    send(job_frame(0, LAST, 1, offset, x3));
    offset += x3.size() + 1;
    want_skip(0, gap_from, offset);
    y1 = random_bytes(11);
    send(job_frame(0, FIRST, 1, offset, y1));
    want_entries(0, FIRST, y1);
    offset += y1.size() + 1;
    y2 = random_bytes(13);
    send(job_frame(0, LAST, 1, offset, y2));
    want_entries(0, LAST, y2);
    offset += y2.size() + 1;
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 2, "RX_GAPS");
    expect_equal(rx_frames, 26, "RX_FRAMES");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");

    ready_mode[0] = 0;
    fill_records(24, offset);
    gap_from = offset;
    send(job_frame(0, 0, 1, offset, x1), 1'b1);
    offset += x1.size() + 1;
    send(job_frame(0, LAST, 1, offset, x2));
    offset += x2.size() + 1;
    send(job_frame(0, FIRST, 1, offset, y1), 1'b1);
    offset += y1.size() + 1;
    z1 = random_bytes(15);
    send(job_frame(0, FIRST | LAST, 1, offset, z1));
    want_skip(0, gap_from, offset);
    want_entries(0, FIRST | LAST, z1);
    offset += z1.size() + 1;
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED after the second loss");
    expect_equal(rx_gaps, 4, "RX_GAPS after the second loss");
    expect_equal(rx_frames, 51, "RX_FRAMES after the second loss");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the second loss");
  endtask

  // The host switches its source address while output frames flow back to back, and the port's own
  // address changes between two values. Every output frame must carry one address whole: the one
  // of the last good job frame when the frame starts at least HOST_NEW ns after that frame's end,
  // the one before when it starts at most HOST_OLD ns after. Frames that are not good job frames,
  // from a third address, must never be answered.
  localparam longint HOST_OTHER = 48'h06_EF_DF_CF_BF_AE;
  localparam longint STRAY_MAC  = 48'h0A_1B_2C_3D_4E_5F;
  localparam longint PORT_OTHER = 48'h06_B2_BD_FF_FF_FE;
  localparam real    HOST_OLD   = 42.0;
  localparam real    HOST_NEW   = 66.0;
  localparam real    PORT_SETTLE = 100.0;

  task automatic test_host_address();
    longint hosts[2];
    longint sources[$];
    real    host_end[$];
    longint host_address[$];
    real    port_change[$];
    longint port_value[$];
    int     offset[2];
    int     host;
    int     start;
    int     tag;
    bit     done;
    int     torn;
    int     wrong;
    int     near;
    int     stray;
    real    newest_early;
    real    oldest_late;

    hosts = '{HOST_MAC, HOST_OTHER};
    offset = '{0, 0};
    host = 0;
    tag = 1000;
    done = 1'b0;
    rx_ends.delete();
    start = tx_seen.size();
    port_change.push_back($realtime);
    port_value.push_back(PORT_MAC);

    fork
      begin
        for (int step = 0; step < 1000; step++) begin
          int lane, n, kind;
          bytes_t frame;
          lane = $urandom_range(1);
          n = $urandom_range(100, 1);
          kind = $urandom_range(9);
          while (!offset_ahead(16'(host_limit[lane]), 16'(offset[lane] + n))) @(posedge tx_clk);
          if (kind < 7) begin
            if ($urandom_range(9) < 7) host = 1 - host;
            frame = job_frame(lane, step < 2 ? FIRST : 0, 1, offset[lane], random_bytes(n), 1, -1, hosts[host]);
            send(frame);
            sources.push_back(hosts[host]);
            offset[lane] = (offset[lane] + n + 1) & 16'hFFFF;
          end else begin
            // a bad FCS, another destination, or another EtherType
            frame = job_frame(lane, 0, 1, offset[lane], random_bytes(n), 1, -1, STRAY_MAC);
            if (kind == 8) frame[5] = frame[5] ^ 8'h01;
            if (kind == 9) frame[13] = 8'h00;
            send(frame, kind == 7);
            sources.push_back(-1);
          end
          repeat ($urandom_range(180)) rx_symbols.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
          wait (rx_symbols.size() == 0);
        end
        done = 1'b1;
      end
      while (!done) begin
        queue_frame(output_frame(tag, 0, random_bytes($urandom_range(40))));
        tag++;
      end
      while (!done) begin
        repeat ($urandom_range(600, 200)) @(negedge tx_clk);
        port_mac_tx = port_mac_tx == PORT_MAC[47:0] ? PORT_OTHER[47:0] : PORT_MAC[47:0];
        port_change.push_back($realtime);
        port_value.push_back(port_mac_tx);
      end
    join
    settle();
    #5us;

    // the good job frames in order of their end
    if (rx_ends.size() != sources.size())
      fail($sformatf("%0d frame ends seen for %0d frames sent", rx_ends.size(), sources.size()));
    foreach (sources[k])
      if (sources[k] >= 0 && k < rx_ends.size()) begin
        host_end.push_back(rx_ends[k]);
        host_address.push_back(sources[k]);
      end

    torn = 0;
    wrong = 0;
    near = 0;
    stray = 0;
    newest_early = 1.0e9;
    oldest_late = -1.0e9;
    for (int i = start; i < tx_seen.size(); i++) begin
      tx_frame_t f;
      int last;
      int settled;
      int changed;
      longint now;
      f = tx_seen[i];
      if (!f.fcs_ok) begin
        fail($sformatf("output frame at %0.1f ns has a bad FCS", f.start));
        continue;
      end

      // the last host address that must have landed, and the next one, which may have
      last = -1;
      settled = -1;
      foreach (host_end[k]) begin
        if (host_end[k] < f.start) last = k;
        if (host_end[k] + HOST_NEW <= f.start) settled = k;
      end
      now = settled < 0 ? 48'hFFFF_FFFF_FFFF : host_address[settled];
      if (f.destination == STRAY_MAC) stray++;
      if (f.destination != HOST_MAC && f.destination != HOST_OTHER && f.destination != 48'hFFFF_FFFF_FFFF) begin
        torn++;
        fail($sformatf("output frame at %0.1f ns goes to %012h", f.start, f.destination));
      end else if (f.destination != now
                   && !(settled + 1 < host_end.size() && host_end[settled + 1] + HOST_OLD < f.start
                        && f.destination == host_address[settled + 1])) begin
        wrong++;
        if (last < 0) fail($sformatf("output frame at %0.1f ns goes to %012h before any host", f.start, f.destination));
        else fail($sformatf("output frame at %0.1f ns goes to %012h, %0.1f ns after a frame from %012h",
                            f.start, f.destination, f.start - host_end[last], host_address[last]));
      end

      // the frames that start close to a change of address
      if (last > 0 && host_address[last] != host_address[last - 1] && f.start - host_end[last] < 200.0) begin
        near++;
        if (f.destination == host_address[last] && f.start - host_end[last] < newest_early)
          newest_early = f.start - host_end[last];
        if (f.destination == host_address[last - 1] && f.start - host_end[last] > oldest_late)
          oldest_late = f.start - host_end[last];
      end

      // the port's own address, whole, and the new one once it has settled
      changed = 0;
      foreach (port_change[k]) if (port_change[k] + PORT_SETTLE <= f.start) changed = k;
      if (f.source != PORT_MAC && f.source != PORT_OTHER) begin
        torn++;
        fail($sformatf("output frame at %0.1f ns comes from %012h", f.start, f.source));
      end else if (f.source != port_value[changed]
                   && !(changed + 1 < port_change.size() && port_change[changed + 1] < f.start + PORT_SETTLE)) begin
        wrong++;
        fail($sformatf("output frame at %0.1f ns comes from %012h, expected %012h", f.start, f.source, port_value[changed]));
      end
    end
    port_mac_tx = PORT_MAC[47:0];

    $display("  %0d output frames, %0d good job frames, %0d output frames within 200 ns of a host address change",
             tx_seen.size() - start, host_end.size(), near);
    $display("  earliest frame to a new address %0.1f ns, latest to the old one %0.1f ns after the job frame's end",
             newest_early, oldest_late);
    expect_equal(torn, 0, "output frames with a torn address");
    expect_equal(wrong, 0, "output frames to an address that is out of date or early");
    expect_equal(stray, 0, "output frames to the address of a frame that is not a good job frame");
    if (tx_seen.size() - start < 2000) fail($sformatf("only %0d output frames", tx_seen.size() - start));
  endtask

  // a lane 0 frame at the offset, which then moves past it. A taken frame is expected as tokens, a
  // lost one has a bad FCS, and a passed one is good but leaves no tokens of its own.
  localparam int TAKEN = 0;
  localparam int LOST = 1;
  localparam int PASSED = 2;

  task automatic lane_frame(ref int offset, input int generation, input int flags, input int size, input int fate);
    bytes_t data;
    data = random_bytes(size);
    send(job_frame(0, flags, generation, offset, data), fate == LOST);
    // the receive MAC clears flag bit 7 in the marker
    if (fate == TAKEN) want_entries(0, flags & 8'h7F, data);
    offset = (offset + size + 1) & 16'hFFFF;
  endtask

  // Jobs A to D lose frames while lane 0 holds its records and commits merge. A loses its second
  // frame and discards the two after it, B loses two frames with a discarded one between them, and C
  // loses its last, so D's first frame comes ahead. Every first frame after a loss is taken and every
  // loss leaves one skip that ends at it.
  task automatic test_losses_waiting();
    int offset, lost;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");

    lane_frame(offset, 1, FIRST, 9, TAKEN);
    lost = offset;
    lane_frame(offset, 1, 0, 12, LOST);
    lane_frame(offset, 1, 0, 7, PASSED);
    lane_frame(offset, 1, LAST, 5, PASSED);
    want_skip(0, lost, offset);

    lane_frame(offset, 1, FIRST, 10, TAKEN);
    lane_frame(offset, 1, 0, 8, TAKEN);
    lost = offset;
    lane_frame(offset, 1, 0, 6, LOST);
    lane_frame(offset, 1, 0, 9, PASSED);
    lane_frame(offset, 1, LAST, 4, LOST);
    want_skip(0, lost, offset);

    lane_frame(offset, 1, FIRST, 14, TAKEN);
    lane_frame(offset, 1, 0, 11, TAKEN);
    lost = offset;
    lane_frame(offset, 1, LAST, 7, LOST);
    want_skip(0, lost, offset);

    lane_frame(offset, 1, FIRST | LAST, 3, TAKEN);
    lane_frame(offset, 1, FIRST, 6, TAKEN);
    lane_frame(offset, 1, LAST, 6, TAKEN);
    settle();
    expect_equal(rx_dropped, 0, "RX_DROPPED while the records wait");
    expect_equal(rx_frames, 32, "RX_FRAMES while the records wait");
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_fcs_errors, 4, "RX_FCS_ERRORS");
    expect_equal(rx_gaps, 5, "RX_GAPS");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
    wait_report(0, (offset & ~3) + LANE_ENTRIES);
    expect_equal(host_committed[0], offset, "lane 0 reported committed offset");
  endtask

  // A first frame one entry ahead is discarded with a skip to its end, and the frames after it are
  // discarded until the next first frame. A first frame two entries ahead is taken after a skip of
  // two. Then the same with the records held, where the skips merge into one.
  task automatic test_first_one_ahead();
    int offset, start;
    offset = 0;
    lane_frame(offset, 1, FIRST, 20, TAKEN);
    start = offset;
    offset++;
    lane_frame(offset, 1, FIRST, 10, PASSED);
    want_skip(0, start, offset);
    settle();
    start = offset;
    lane_frame(offset, 1, 0, 1, PASSED);
    want_skip(0, start, offset);
    settle();
    start = offset;
    lane_frame(offset, 1, LAST, 6, PASSED);
    want_skip(0, start, offset);
    settle();
    lane_frame(offset, 1, FIRST, 8, TAKEN);
    want_skip(0, offset, offset + 2);
    offset += 2;
    lane_frame(offset, 1, FIRST, 5, TAKEN);
    lane_frame(offset, 1, LAST, 12, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 4, "RX_GAPS");
    expect_equal(rx_frames, 4, "RX_FRAMES");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");

    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    start = offset;
    lane_frame(offset, 1, 0, 7, LOST);
    lane_frame(offset, 1, 0, 9, PASSED);
    offset++;
    lane_frame(offset, 1, FIRST, 10, PASSED);
    lane_frame(offset, 1, LAST, 4, PASSED);
    want_skip(0, start, offset);
    lane_frame(offset, 1, FIRST | LAST, 11, TAKEN);
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED with the records held");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset with the records held");
  endtask

  // discarded frames are held to the credit limit: one whose last entry is the limit or past it is
  // dropped without a skip, and one ending just below the limit is discarded with its skip
  task automatic test_discard_credit();
    int offset, lost, limit;
    limit = LANE_ENTRIES;
    expect_equal(host_limit[0], limit, "lane 0 credit limit");
    ready_mode[0] = 0;
    offset = 0;
    lane_frame(offset, 1, FIRST, 50, TAKEN);
    lost = offset;
    lane_frame(offset, 1, 0, 30, LOST);
    send(job_frame(0, 0, 1, limit - 100, random_bytes(100)));
    send(job_frame(0, LAST, 1, limit + 20, random_bytes(10)));
    settle();
    expect_equal(rx_dropped, 2, "RX_DROPPED by frames ahead at and past the limit");
    expect_equal(rx_gaps, 0, "RX_GAPS after the frames past the limit");
    expect_equal(dut.core.lanes[0].buffer.writer.expected, lost, "expected offset after the frames past the limit");

    send(job_frame(0, 0, 1, limit - 100, random_bytes(99)));
    want_skip(0, lost, limit);
    send(job_frame(0, LAST, 1, limit, random_bytes(5)));
    send(job_frame(0, FIRST | LAST, 1, limit, random_bytes(5)));
    settle();
    expect_equal(rx_dropped, 4, "RX_DROPPED by frames at the limit in discard mode");
    expect_equal(rx_gaps, 1, "RX_GAPS after the frame ending below the limit");
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], limit, "lane 0 consumed offset");
    wait_report(0, limit + LANE_ENTRIES);

    // the lane still discards until a first frame once the credit returns
    offset = limit;
    lane_frame(offset, 1, LAST, 5, PASSED);
    want_skip(0, limit, offset);
    lane_frame(offset, 1, FIRST | LAST, 7, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 4, "RX_DROPPED");
    expect_equal(rx_gaps, 2, "RX_GAPS");
    expect_equal(rx_frames, 2, "RX_FRAMES");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the first frame");
  endtask

  // single-frame jobs, taken, up to the offset before a multiple of the lane size
  task automatic frames_before_wrap(ref int offset, input int wrap);
    while (offset < wrap - 1) begin
      int left, n;
      left = wrap - 1 - offset;
      n = left > 1481 ? (left - 1481 >= 2 ? 1480 : 999) : left - 1;
      while (!offset_ahead(16'(host_limit[0]), 16'(offset + n))) @(posedge tx_clk);
      lane_frame(offset, 1, FIRST | LAST, n, TAKEN);
    end
    settle();
  endtask

  // a skip marker at the last lane buffer entry, whose second entry is entry 0: once closed by a
  // first frame ahead, once written on its own after a discarded frame
  task automatic test_skip_wrap();
    int offset, lost;
    offset = 0;
    frames_before_wrap(offset, LANE_ENTRIES);
    expect_equal(offset, LANE_ENTRIES - 1, "offset of the lost frame");
    lost = offset;
    lane_frame(offset, 1, 0, 20, LOST);
    want_skip(0, lost, offset);
    lane_frame(offset, 1, FIRST, 30, TAKEN);
    lane_frame(offset, 1, LAST, 40, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the first wrap");

    frames_before_wrap(offset, 2 * LANE_ENTRIES);
    lost = offset;
    lane_frame(offset, 1, 0, 10, LOST);
    lane_frame(offset, 1, LAST, 12, PASSED);
    want_skip(0, lost, offset);
    settle();
    lane_frame(offset, 1, FIRST | LAST, 25, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 2, "RX_GAPS");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the second wrap");
  endtask

  // tokens of both lanes until each ends with a cut token
  task automatic wait_cuts();
    for (int t = 0; t < 20000; t++) begin
      if (got[0].size() != 0 && got[1].size() != 0 && got[0][$].kind == int'(TOK_CUT) && got[1][$].kind == int'(TOK_CUT))
        break;
      #100ns;
    end
    eng_cycles(200);
  endtask

  // RXC stops 0 to CUT_CYCLES receive cycles after the last byte of a first frame with a gap: one
  // ahead of a lost frame with the records free, and one in order after discarded frames with the
  // records held, so that it closes the open skip. The same sweep runs once more on a first frame
  // without a gap. The tokens before the cut are those of the commits made, either without the
  // frame and its skip or with both, and the next generation takes a further job at the consumed
  // offset. A stop point that fails is followed by a card reset, so that the next one starts clean.
  localparam int CUT_CYCLES = 12;

  task automatic test_clock_loss_skip();
    int offset, lost, generation, ended, errors_before;
    string variant;
    token_t without[$];
    token_t with_frame[$];
    token_t cut;
    bit     delivered[3][CUT_CYCLES + 1];
    cut = '{kind: int'(TOK_CUT), entry: 0, eof: 1'b0, from: 0, to: 0};
    for (int mode = 0; mode < 3; mode++) begin
      variant = mode == 0 ? "records free" : mode == 1 ? "records held" : "no gap";
      for (int k = 0; k <= CUT_CYCLES; k++) begin
        if (k == 0 || errors != errors_before) begin
          if (mode != 0 || k != 0) card_reset();
          offset = 0;
          generation = 1;
        end
        errors_before = errors;
        ready_mode[0] = mode == 1 ? 0 : 1;
        if (mode == 1) begin
          fill_records(24, offset, generation);
          expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
        end
        lane_frame(offset, generation, FIRST, 9, TAKEN);
        lost = offset;
        if (mode != 2) lane_frame(offset, generation, 0, 12, LOST);
        if (mode == 1) begin
          lane_frame(offset, generation, 0, 7, PASSED);
          lane_frame(offset, generation, LAST, 5, PASSED);
        end
        without = wanted[0];
        without.push_back(cut);
        if (mode != 2) want_skip(0, lost, offset);
        lane_frame(offset, generation, FIRST, 20, TAKEN);
        with_frame = wanted[0];
        with_frame.push_back(cut);

        // the last FCS byte, then k idle cycles, each sampled on both edges
        wait (rx_symbols.size() <= 12);
        @(negedge rxc);
        repeat (k) @(negedge rxc);
        stop_rx();
        wait_present(1'b0);
        ready_mode[0] = 1;
        wait_cuts();
        delivered[mode][k] = got[0].size() == with_frame.size();
        if (delivered[mode][k]) wanted[0] = with_frame;
        else                    wanted[0] = without;
        wanted[1].delete();
        wanted[1].push_back(cut);
        compare_tokens();
        $display("  %s, RXC stopped %0d cycles after the frame: %s", variant, k,
                 delivered[mode][k] ? "frame delivered" : "cut before the frame");
        ended = delivered[mode][k] ? offset : lost;
        expect_equal(lane_consumed[0], ended, $sformatf("lane 0 consumed offset at the cut after %0d cycles", k));

        rx_running = 1'b1;
        wait_present(1'b1);
        generation = (generation + 1) & 15;
        wait_generation(0, generation);
        wait_generation(1, generation);
        wait_report(0, ((ended & ~3) + LANE_ENTRIES) & 16'hFFFF);
        expect_equal(host_committed[0], ended, "lane 0 reported committed offset at the new generation");
        offset = ended;
        lane_frame(offset, generation, FIRST, 15, TAKEN);
        lane_frame(offset, generation, LAST, 6, TAKEN);
        settle();
        wait_tokens();
        compare_tokens();
        expect_equal(lane_consumed[0], offset, $sformatf("lane 0 consumed offset after the job that follows the cut after %0d cycles", k));
      end

      // the sweep reaches from cuts before the commit to cuts after it, and never takes a commit back
      expect_equal(delivered[mode][0], 0, $sformatf("%s: frame delivered with RXC stopped at its last byte", variant));
      expect_equal(delivered[mode][CUT_CYCLES], 1, $sformatf("%s: frame delivered with RXC stopped %0d cycles after it", variant, CUT_CYCLES));
      for (int k = 1; k <= CUT_CYCLES; k++)
        if (delivered[mode][k - 1] && !delivered[mode][k])
          fail($sformatf("%s: frame delivered at a cut after %0d cycles, not after %0d", variant, k - 1, k));
    end
  endtask

  // flag bit 7 of a job frame is cleared in its marker, and the frame is taken as usual: with the
  // tokens flowing, with the records held and commits merging, on lane 1, and after a gap
  task automatic test_marker_flag();
    int offset, lost;
    bytes_t data;
    offset = 0;
    lane_frame(offset, 1, 8'h80 | FIRST, 20, TAKEN);
    lane_frame(offset, 1, 8'h80, 15, TAKEN);
    lane_frame(offset, 1, 8'h80 | LAST, 30, TAKEN);
    data = random_bytes(12);
    send(job_frame(1, 8'h80 | FIRST | LAST, 1, 0, data));
    want_entries(1, FIRST | LAST | 1, data);
    settle();
    wait_tokens();
    compare_tokens();

    ready_mode[0] = 0;
    for (int i = 0; i < 24; i++) lane_frame(offset, 1, 8'h80 | (i == 0 ? FIRST : 0) | (i == 23 ? LAST : 0), 5 + i % 3, TAKEN);
    settle();
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    lane_frame(offset, 1, 8'h80 | FIRST, 9, TAKEN);
    lost = offset;
    lane_frame(offset, 1, 8'h80, 12, LOST);
    want_skip(0, lost, offset);
    lane_frame(offset, 1, 8'h80 | FIRST | LAST, 17, TAKEN);
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 1, "RX_GAPS");
    expect_equal(rx_frames, 30, "RX_FRAMES");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
  endtask

  // After a loss, three discarded frames that arrive while the record FIFO is full leave one skip up
  // to the next first frame. The same frames with room and a pause after each leave a skip each.
  task automatic test_skip_merge();
    int offset, start;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    start = offset;
    lane_frame(offset, 1, 0, 7, LOST);
    lane_frame(offset, 1, 0, 9, PASSED);
    lane_frame(offset, 1, 0, 1, PASSED);
    lane_frame(offset, 1, LAST, 4, PASSED);
    want_skip(0, start, offset);
    lane_frame(offset, 1, FIRST, 11, TAKEN);
    lane_frame(offset, 1, LAST, 13, TAKEN);
    settle();
    ready_mode[0] = 1;
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED with the records held");
    expect_equal(rx_gaps, 3, "RX_GAPS with the records held");

    start = offset;
    lane_frame(offset, 1, 0, 7, LOST);
    settle();
    lane_frame(offset, 1, 0, 9, PASSED);
    want_skip(0, start, offset);
    settle();
    start = offset;
    lane_frame(offset, 1, 0, 1, PASSED);
    want_skip(0, start, offset);
    settle();
    start = offset;
    lane_frame(offset, 1, LAST, 4, PASSED);
    want_skip(0, start, offset);
    settle();
    lane_frame(offset, 1, FIRST, 11, TAKEN);
    lane_frame(offset, 1, LAST, 13, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(rx_dropped, 0, "RX_DROPPED");
    expect_equal(rx_gaps, 6, "RX_GAPS");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset");
  endtask

  // A lost frame of one or two data bytes, then the next job's first frame of one or two, and no
  // frame after it. The commit that covers such a skip and frame ends within the feed's prefetch
  // while the marker is still queued, so the frame's tokens must come without a later commit to
  // fetch them. Each case is followed by 50 us without frames.
  localparam real TINY_DELIVERY = 2000.0;
  localparam real TINY_QUIET = 50000.0;

  task automatic test_skip_tiny_frames();
    int offset, lost;
    int lost_sizes[3];
    int first_sizes[3];
    lost_sizes  = '{1, 2, 1};
    first_sizes = '{1, 1, 2};

    offset = 0;
    lane_frame(offset, 1, FIRST, 8, TAKEN);
    lane_frame(offset, 1, 0, 1, TAKEN);
    lane_frame(offset, 1, LAST, 2, TAKEN);
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the first job");

    for (int i = 0; i < 3; i++) begin
      real    started, frame_end, tokens_at, consumed_at, report_at;
      string  variant;
      variant = $sformatf("lost frame of %0d, first frame of %0d", lost_sizes[i], first_sizes[i]);
      rx_ends.delete();
      started = $realtime;
      lost = offset;
      lane_frame(offset, 1, 0, lost_sizes[i], LOST);
      want_skip(0, lost, offset);
      lane_frame(offset, 1, FIRST, first_sizes[i], TAKEN);

      // sample every engine cycle until 50 us after the first frame's end
      tokens_at   = 0.0;
      consumed_at = 0.0;
      report_at   = 0.0;
      while ((rx_ends.size() < 2 || $realtime < rx_ends[1] + TINY_QUIET) && $realtime < started + 4.0 * TINY_QUIET) begin
        @(posedge eng_clk);
        if (tokens_at == 0.0 && got[0].size() >= wanted[0].size()) tokens_at = $realtime;
        if (consumed_at == 0.0 && lane_consumed[0] == 16'(offset)) consumed_at = $realtime;
        if (report_at == 0.0 && host_committed[0] == offset && host_limit[0] == (offset & ~3) + LANE_ENTRIES)
          report_at = $realtime;
      end
      if (rx_ends.size() != 2) fail($sformatf("%s: %0d frame ends seen for 2 frames sent", variant, rx_ends.size()));
      frame_end = rx_ends.size() >= 2 ? rx_ends[1] : started;
      $display("  %s: tokens %0.0f ns, consumed offset %0.0f ns, report %0.0f ns after the frame's end", variant,
               tokens_at == 0.0 ? -1.0 : tokens_at - frame_end, consumed_at == 0.0 ? -1.0 : consumed_at - frame_end,
               report_at == 0.0 ? -1.0 : report_at - frame_end);

      compare_tokens();
      if (tokens_at == 0.0 || tokens_at - frame_end > TINY_DELIVERY)
        fail($sformatf("%s: the first frame's tokens did not come within %0.0f ns of its end", variant, TINY_DELIVERY));
      if (consumed_at == 0.0 || consumed_at - frame_end > TINY_DELIVERY)
        fail($sformatf("%s: the consumed offset did not reach %0d within %0.0f ns", variant, offset, TINY_DELIVERY));
      if (report_at == 0.0)
        fail($sformatf("%s: no report of committed offset %0d within %0.0f ns", variant, offset, TINY_QUIET));
      expect_equal(lane_consumed[0], offset, $sformatf("%s: lane 0 consumed offset", variant));
      expect_equal(host_committed[0], offset, $sformatf("%s: lane 0 reported committed offset", variant));
    end
    expect_equal(rx_fcs_errors, 3, "RX_FCS_ERRORS");
    expect_equal(rx_gaps, 3, "RX_GAPS");
    expect_equal(rx_frames, 6, "RX_FRAMES");
    expect_equal(rx_dropped, 0, "RX_DROPPED");
  endtask

  // The open skip of a lost and a discarded frame waits behind a full record FIFO while the next
  // job's first frame, 1,000 bytes long, arrives in order. The tokens are released every 50 receive
  // cycles from the first frame's preamble to its end, so that the FIFO gains room while its entries
  // are written, and the marker must wait for the frame's end, where the frame closes the skip. A
  // last trial releases them between the discarded frame and the first frame, which then follows
  // the skip written on its own.
  localparam int COLLIDE_PAYLOAD = 1000;
  localparam int COLLIDE_STEP = 50;
  localparam int COLLIDE_POINTS = 22;
  localparam int COLLIDE_SYMBOLS = 8 + 34 + COLLIDE_PAYLOAD + 4 + 12;

  // receive cycles in which the open skip of lane 0 has room while a frame is on the line
  int collide_cycles;

  always @(negedge rx_clk)
    if (dut.core.lanes[0].buffer.writer.skip_open && dut.core.lanes[0].buffer.writer.room
        && !dut.core.lanes[0].buffer.writer.quiet_seen)
      collide_cycles++;

  task automatic test_skip_during_frame();
    int offset, lost, frames, gaps, cycles;
    bytes_t data;
    offset = 0;
    for (int point = 0; point <= COLLIDE_POINTS; point++) begin
      int moment;
      bit in_gap;
      moment = point * COLLIDE_STEP;
      in_gap = point == COLLIDE_POINTS;
      frames = rx_frames;
      gaps   = rx_gaps;
      ready_mode[0] = 0;
      fill_records(24, offset);
      expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, $sformatf("merged commit waiting, point %0d", point));
      lost = offset;
      lane_frame(offset, 1, 0, 7, LOST);
      lane_frame(offset, 1, 0, 9, PASSED);
      want_skip(0, lost, offset);
      data = random_bytes(COLLIDE_PAYLOAD);
      want_entries(0, FIRST, data);

      if (in_gap) begin
        settle();
        expect_equal(dut.core.lanes[0].buffer.writer.skip_open, 1, "skip open before the release in the gap");
        ready_mode[0] = 1;
        for (int t = 0; t < 200 && dut.core.lanes[0].buffer.writer.skip_open; t++) #100ns;
        expect_equal(dut.core.lanes[0].buffer.writer.skip_open, 0, "skip written in the gap");
        send(job_frame(0, FIRST, 1, offset, data));
      end else begin
        send(job_frame(0, FIRST, 1, offset, data));
        wait (rx_symbols.size() <= COLLIDE_SYMBOLS - moment);
        cycles = collide_cycles;
        ready_mode[0] = 1;
      end
      offset += COLLIDE_PAYLOAD + 1;

      settle();
      wait_tokens();
      compare_tokens();
      expect_equal(rx_dropped, 0, $sformatf("RX_DROPPED, point %0d", point));
      expect_equal(rx_frames - frames, 25, $sformatf("frames taken, point %0d", point));
      expect_equal(rx_gaps - gaps, 1, $sformatf("gaps counted, point %0d", point));
      expect_equal(lane_consumed[0], offset, $sformatf("lane 0 consumed offset, point %0d", point));

      // the scenario itself: room must reach the writer while the frame is on the line
      if (!in_gap && moment <= COLLIDE_SYMBOLS - 200 && collide_cycles == cycles)
        fail($sformatf("no room while the frame was on the line, point %0d", point));
    end
  endtask

  // An engine reset with the record FIFO full and a merged commit waiting. The tokens stay held
  // until the new generation is reported, so the flush alone must make room for the commit.
  task automatic test_engine_reset_full();
    bytes_t d;
    int offset;
    offset = 0;
    ready_mode[0] = 0;
    fill_records(24, offset);
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 1, "merged commit waiting");
    wanted[0].delete();

    @(negedge eng_clk) eng_rst <= 1'b1;
    eng_cycles(5);
    @(negedge eng_clk) eng_rst <= 1'b0;
    wait_generation(0, 2);
    wait_generation(1, 2);
    expect_equal(rx_frames, 24, "RX_FRAMES");
    expect_equal(dut.core.lanes[0].buffer.writer.commit_pending, 0, "commit waiting after the flush");
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset at the new generation");
    wait_report(0, (offset & ~3) + LANE_ENTRIES);
    expect_equal(host_committed[0], offset, "lane 0 reported committed offset at the new generation");

    // no token of the flushed records may follow
    ready_mode[0] = 1;
    d = random_bytes(9);
    send(job_frame(0, FIRST | LAST, 2, offset, d));
    want_entries(0, FIRST | LAST, d);
    offset += d.size() + 1;
    settle();
    wait_tokens();
    compare_tokens();
    expect_equal(lane_consumed[0], offset, "lane 0 consumed offset after the new job");
    wait_report(0, (offset & ~3) + LANE_ENTRIES);
    expect_equal(host_committed[0], offset, "lane 0 reported committed offset after the new job");
  endtask

  // The feed merges commits once eight records wait, so the record FIFO never fills while the feed
  // is live. Every test but records_merge holds the merge off, so that the writer's full FIFO is
  // reached.
  task automatic run_test(string name);
    force dut.core.lanes[0].buffer.feed.merge_due = 1'b0;
    force dut.core.lanes[1].buffer.feed.merge_due = 1'b0;
    case (name)
      "frames":               test_frames();
      "fcs_gap":              test_fcs_gap();
      "generation":           test_generation();
      "lane_reset":           test_lane_reset();
      "credit_limit":         test_credit_limit();
      "tx_frame":             test_tx_frame();
      "clock_loss":           test_clock_loss();
      "engine_reset":         test_engine_reset();
      "engine_reset_stopped": test_engine_reset_stopped();
      "tx_reset":             test_tx_reset();
      "port_disable":         test_port_disable();
      "random":               test_random();
      "engine_reset_cut_frame": test_engine_reset_cut_frame();
      "tx_reset_traffic":     test_tx_reset_traffic();
      "rx_reset_first_cycle": test_rx_reset_first_cycle();
      "clock_loss_full":      test_clock_loss_full();
      "gap_full":             test_gap_full();
      "credit_wrap":          test_credit_wrap();
      "short_frame":          test_short_frame();
      "activity_led":         test_activity_led();
      "engine_reset_many":    test_engine_reset_many();
      "destination":          test_destination();
      "reset_credit":         test_reset_credit();
      "engine_reset_frame":   test_engine_reset_frame();
      "discard_full":         test_discard_full();
      "host_address":         test_host_address();
      "losses_waiting":       test_losses_waiting();
      "first_one_ahead":      test_first_one_ahead();
      "discard_credit":       test_discard_credit();
      "skip_wrap":            test_skip_wrap();
      "clock_loss_skip":      test_clock_loss_skip();
      "marker_flag":          test_marker_flag();
      "skip_merge":           test_skip_merge();
      "skip_tiny_frames":     test_skip_tiny_frames();
      "skip_during_frame":    test_skip_during_frame();
      "records_merge":        test_records_merge();
      "engine_reset_full":    test_engine_reset_full();
      default:                fail("no such test");
    endcase
    release dut.core.lanes[0].buffer.feed.merge_due;
    release dut.core.lanes[1].buffer.feed.merge_due;
  endtask
