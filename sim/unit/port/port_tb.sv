`timescale 1ns / 1ps

module port_tb;
  import montero_pkg::*;
  import port_pkg::*;

  typedef logic [7:0] bytes_t[$];

  typedef struct {
    int kind;
    int entry;
    bit eof;
    int from;
    int to;
  } token_t;

  typedef struct {
    bit     fcs_ok;
    bit     preamble_ok;
    longint destination;
    longint source;
    int     ethertype;
    bytes_t payload;
    real    start;
  } tx_frame_t;

  localparam longint PORT_MAC = 48'h02_4D_42_00_00_01;
  localparam longint HOST_MAC = 48'h02_48_4F_53_54_07;

  // clocks
  logic tx_clk = 1'b0;
  logic tx_clk_90 = 1'b0;
  logic eng_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic rxc = 1'b0;

  initial forever begin
    tx_clk = 1'b1;
    #2 tx_clk_90 = 1'b1;
    #2 tx_clk = 1'b0;
    #2 tx_clk_90 = 1'b0;
    #2;
  end

  initial forever #5.556 eng_clk = !eng_clk;

  // the PHY clock runs at its own drift, and RXC leaves it a quarter period late (RGMII-ID)
  bit  rx_running = 1'b1;
  real rx_drift_ppm = 95.0;
  real rx_edge_time = 0.0;

  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } symbol_t;

  symbol_t    rx_symbols[$];
  symbol_t    current;
  logic [3:0] rxd = '0;
  logic       rx_ctl = 1'b0;

  initial forever begin
    if (rx_running) begin
      rx_edge_time = rx_edge_time + 4.0 * (1.0 + rx_drift_ppm * 1.0e-6);
      phy_clk = 1'b1;
      current = rx_symbols.size() != 0 ? rx_symbols.pop_front() : '0;
      rxd     = current.data[3:0];
      rx_ctl  = current.dv;
      #2 rxc = 1'b1;
      #(rx_edge_time - $realtime);
      rx_edge_time = rx_edge_time + 4.0 * (1.0 + rx_drift_ppm * 1.0e-6);
      phy_clk = 1'b0;
      rxd     = current.data[7:4];
      rx_ctl  = current.dv ^ current.er;
      #2 rxc = 1'b0;
      #(rx_edge_time - $realtime);
    end else begin
      #1;
      rx_edge_time = $realtime;
    end
  end

  // device
  logic              card_rst = 1'b1;
  logic              card_rst_tx;
  logic              card_rst_eng;

  // the first synchronizers of each clock are at the top level, and here the card reset drives all
  assign card_rst_tx  = card_rst;
  assign card_rst_eng = card_rst;
  logic              tx_rst = 1'b1;
  logic              eng_rst = 1'b1;
  logic              port_enable = 1'b1;
  logic [47:0]       port_mac_rx = PORT_MAC[47:0];
  logic [47:0]       port_mac_tx = PORT_MAC[47:0];
  logic              port_enable_tx;
  logic              credit_enable = 1'b0;
  logic [1:0]        tok_valid;
  tok_kind_t [1:0]   tok_kind;
  logic [1:0][8:0]   tok_entry;
  logic [1:0]        tok_eof;
  logic [1:0][15:0]  tok_from;
  logic [1:0][15:0]  tok_to;
  logic [1:0]        tok_ready = '0;
  logic              txq_valid = 1'b0;
  logic              txq_ready;
  logic [15:0]       txq_data = '0;
  logic              txq_two = 1'b0;
  logic              txq_last = 1'b0;
  logic              txq_drained;
  logic              txc;
  logic [3:0]        txd;
  logic              tx_ctl;
  logic              rx_clk;
  logic              rx_rst;
  logic              rx_clock_present;
  logic [1:0][3:0]   lane_generation;
  logic [1:0][15:0]  lane_consumed;
  logic [31:0]       rx_frames;
  logic [31:0]       rx_fcs_errors;
  logic [31:0]       rx_dropped;
  logic [31:0]       rx_gaps;
  logic [31:0]       rx_lane_resets;
  logic [31:0]       tx_frames;
  logic [31:0]       tx_credit_frames;
  logic [31:0]       clock_losses;
  logic              led_link;
  logic              led_act;

  always @(posedge tx_clk) port_enable_tx <= port_enable;

  gig_port #(.ACTIVITY_BITS(8)) dut (.*);

  // tests and checks
  string test_name;
  int    errors;
  bit    tamper;
  bit    tampered;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("  error in %s at %0t: %s", test_name, $time, message);
  endfunction

  // with +tamper, the first expectation of every test is corrupted, so every test must fail
  function automatic void expect_equal(longint got, longint wanted, string what);
    if (tamper && !tampered) begin
      wanted   = wanted ^ 1;
      tampered = 1'b1;
    end
    if (got != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, wanted));
  endfunction

  // tokens
  token_t got[2][$];
  token_t wanted[2][$];
  int     ready_mode[2];
  bit     previous_valid[2];
  bit     previous_ready[2];
  token_t previous_token[2];

  function automatic token_t current_token(int lane);
    token_t t;
    t.kind  = int'(tok_kind[lane]);
    t.entry = t.kind == int'(TOK_ENTRY) ? int'(tok_entry[lane]) : 0;
    t.eof   = t.kind == int'(TOK_ENTRY) ? tok_eof[lane] : 1'b0;
    t.from  = t.kind == int'(TOK_SKIP) ? int'(tok_from[lane]) : 0;
    t.to    = t.kind == int'(TOK_SKIP) ? int'(tok_to[lane]) : 0;
    return t;
  endfunction

  always @(posedge eng_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!eng_rst && previous_valid[lane] && !previous_ready[lane]
          && (!tok_valid[lane] || current_token(lane) != previous_token[lane]))
        fail($sformatf("lane %0d token changed before it was taken", lane));
      if (tok_valid[lane] && tok_ready[lane]) got[lane].push_back(current_token(lane));
      previous_valid[lane] = tok_valid[lane];
      previous_ready[lane] = tok_ready[lane];
      previous_token[lane] = current_token(lane);
    end
  end

  always @(negedge eng_clk) begin
    for (int lane = 0; lane < 2; lane++)
      case (ready_mode[lane])
        0: tok_ready[lane] <= 1'b0;
        1: tok_ready[lane] <= 1'b1;
        default: tok_ready[lane] <= ($urandom_range(99) < ready_mode[lane]);
      endcase
  end

  function automatic void want_entries(int lane, int flags, bytes_t data);
    token_t t;
    t = '{kind: int'(TOK_ENTRY), entry: 256 | flags, eof: 1'b0, from: 0, to: 0};
    wanted[lane].push_back(t);
    foreach (data[i]) begin
      t = '{kind: int'(TOK_ENTRY), entry: int'(data[i]), eof: i == data.size() - 1, from: 0, to: 0};
      wanted[lane].push_back(t);
    end
  endfunction

  function automatic void want_skip(int lane, int from, int to);
    token_t t;
    t = '{kind: int'(TOK_SKIP), entry: 0, eof: 1'b0, from: from & 16'hFFFF, to: to & 16'hFFFF};
    wanted[lane].push_back(t);
  endfunction

  function automatic void want_event(int lane, tok_kind_t kind);
    token_t t;
    t = '{kind: int'(kind), entry: 0, eof: 1'b0, from: 0, to: 0};
    wanted[lane].push_back(t);
  endfunction

  function automatic string show(token_t t);
    return $sformatf("kind %0d entry 0x%03h eof %0d from %0d to %0d", t.kind, t.entry, t.eof, t.from, t.to);
  endfunction

  function automatic void compare_tokens();
    for (int lane = 0; lane < 2; lane++) begin
      int n;
      n = got[lane].size() < wanted[lane].size() ? got[lane].size() : wanted[lane].size();
      expect_equal(got[lane].size(), wanted[lane].size(), $sformatf("lane %0d token count", lane));
      for (int i = 0; i < n; i++)
        if (got[lane][i] != wanted[lane][i]) begin
          fail($sformatf("lane %0d token %0d is %s, expected %s", lane, i, show(got[lane][i]), show(wanted[lane][i])));
          break;
        end
      got[lane].delete();
      wanted[lane].delete();
    end
  endfunction

  // frames from the host
  function automatic bytes_t random_bytes(int count);
    bytes_t data;
    repeat (count) data.push_back(8'($urandom));
    return data;
  endfunction

  function automatic bytes_t job_frame(int lane, int flags, int generation, int offset, bytes_t data,
                                       int kind = 1, int length = -1, longint source = HOST_MAC);
    bytes_t frame;
    for (int i = 5; i >= 0; i--) frame.push_back(8'(PORT_MAC >> (8 * i)));
    for (int i = 5; i >= 0; i--) frame.push_back(8'(source >> (8 * i)));
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'(kind));
    frame.push_back(8'(flags | lane));
    frame.push_back(8'(generation));
    frame.push_back(8'h00);
    frame.push_back(8'(offset >> 8));
    frame.push_back(8'(offset));
    if (length < 0) length = data.size();
    frame.push_back(8'(length >> 8));
    frame.push_back(8'(length));
    repeat (12) frame.push_back(8'h00);
    foreach (data[i]) frame.push_back(data[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic logic [31:0] frame_crc(bytes_t frame);
    logic [31:0] crc;
    crc = '1;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    return ~crc;
  endfunction

  task automatic send(bytes_t frame, bit corrupt = 1'b0);
    logic [31:0] fcs;
    fcs = frame_crc(frame);
    if (corrupt) fcs = fcs ^ 32'h0000_0100;
    repeat (7) rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
    rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5});
    foreach (frame[i]) rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: frame[i]});
    for (int i = 0; i < 4; i++) rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'(fcs >> (8 * i))});
    repeat (12) rx_symbols.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
  endtask

  // the end of each received frame: the RXC rising edge on which RX_CTL is first low
  real rx_ends[$];
  bit  rx_ctl_rise;

  always @(posedge rxc) begin
    if (rx_ctl_rise && !rx_ctl) rx_ends.push_back($realtime);
    rx_ctl_rise = rx_ctl;
  end

  task automatic rx_drain();
    wait (rx_symbols.size() == 0);
    repeat (40) @(posedge tx_clk);
  endtask

  task automatic eng_cycles(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  // frames to the host
  tx_frame_t   tx_seen[$];
  logic [7:0]  tx_bytes[$];
  logic        rise_enable;
  logic [3:0]  rise_nibble;
  real         tx_start;

  // a frame starts on the TXC rising edge on which TX_CTL is first high
  always @(posedge txc) begin
    if (tx_ctl && !rise_enable) tx_start = $realtime;
    rise_enable = tx_ctl;
    rise_nibble = txd;
  end

  always @(negedge txc) begin
    if (rise_enable) tx_bytes.push_back({txd, rise_nibble});
    else if (tx_bytes.size() != 0) begin
      tx_frame_t   f;
      logic [31:0] crc;
      f.preamble_ok = tx_bytes.size() > 8;
      for (int i = 0; i < 7 && i < tx_bytes.size(); i++) if (tx_bytes[i] != 8'h55) f.preamble_ok = 1'b0;
      if (tx_bytes.size() > 7 && tx_bytes[7] != 8'hD5) f.preamble_ok = 1'b0;
      crc = '1;
      for (int i = 8; i < tx_bytes.size(); i++) crc = crc32_byte(crc, tx_bytes[i]);
      f.fcs_ok = crc == CRC_RESIDUE && tx_bytes.size() >= 8 + 64;
      f.destination = 0;
      f.source = 0;
      f.ethertype = 0;
      f.payload.delete();
      f.start = tx_start;
      if (tx_bytes.size() >= 8 + 64) begin
        for (int i = 0; i < 6; i++) f.destination = (f.destination << 8) | longint'(tx_bytes[8 + i]);
        for (int i = 0; i < 6; i++) f.source = (f.source << 8) | longint'(tx_bytes[14 + i]);
        f.ethertype = {tx_bytes[20], tx_bytes[21]};
        for (int i = 22; i < tx_bytes.size() - 4; i++) f.payload.push_back(tx_bytes[i]);
      end
      tx_seen.push_back(f);
      tx_bytes.delete();
    end
  end

  function automatic int header_kind(tx_frame_t f);
    return f.payload.size() >= 16 ? int'(f.payload[4][6:5]) : -1;
  endfunction

  function automatic int stamp_field(tx_frame_t f, int position);
    return {f.payload[position], f.payload[position + 1]};
  endfunction

  // lane reports as the host sees them
  int host_generation[2];
  int host_limit[2];
  int host_committed[2];
  int reports_seen;
  int reports_used;

  // reports that grant credit in generation credit_forbidden, while it is 0 or more
  int credit_forbidden = -1;
  int credit_mismatches;

  always @(negedge txc) begin
    while (tx_seen.size() > reports_used) begin
      tx_frame_t f;
      f = tx_seen[reports_used];
      reports_used++;
      if (f.fcs_ok && f.payload.size() >= 16) begin
        host_generation[0] = f.payload[7][7:4];
        host_generation[1] = f.payload[7][3:0];
        host_limit[0]      = stamp_field(f, 8);
        host_committed[0]  = stamp_field(f, 10);
        host_limit[1]      = stamp_field(f, 12);
        host_committed[1]  = stamp_field(f, 14);
        reports_seen++;
        for (int lane = 0; lane < 2; lane++)
          if (credit_forbidden >= 0 && host_generation[lane] == credit_forbidden
              && offset_ahead(16'(host_limit[lane]), 16'(host_committed[lane])))
            credit_mismatches++;
      end
    end
  end

  // push one frame into the transmit queue two bytes at a time, driving and sampling on the falling edge
  task automatic queue_frame(bytes_t frame, int gaps = 0);
    int i;
    i = 0;
    @(negedge eng_clk);
    while (i < frame.size()) begin
      txq_valid = gaps == 0 || $urandom_range(99) >= gaps;
      txq_two   = i + 1 < frame.size();
      txq_data  = {txq_two ? frame[i+1] : 8'h00, frame[i]};
      txq_last  = i + 2 >= frame.size();
      if (txq_valid && txq_ready) i += 2;
      @(negedge eng_clk);
    end
    txq_valid = 1'b0;
    txq_two   = 1'b0;
    txq_last  = 1'b0;
  endtask

  function automatic bytes_t output_frame(int tag, int kind, bytes_t body, bit last = 1'b1, int sequence_number = 0);
    bytes_t frame;
    for (int i = 3; i >= 0; i--) frame.push_back(8'(tag >> (8 * i)));
    frame.push_back({last, 2'(kind), 2'b00, 3'(body.size() >> 8)});
    frame.push_back(8'(body.size()));
    frame.push_back(8'(sequence_number));
    repeat (9) frame.push_back(8'h00);
    foreach (body[i]) frame.push_back(body[i]);
    return frame;
  endfunction

  // resets
  int reset_frames;

  task automatic card_reset();
    card_rst      <= 1'b1;
    tx_rst        <= 1'b1;
    eng_rst       <= 1'b1;
    credit_enable <= 1'b0;
    port_enable   <= 1'b1;
    rx_running     = 1'b1;
    rx_symbols.delete();
    ready_mode[0]  = 1;
    ready_mode[1]  = 1;
    #200;
    reset_frames = tx_seen.size();
    card_rst <= 1'b0;
    @(negedge tx_clk) tx_rst <= 1'b0;
    @(negedge eng_clk) eng_rst <= 1'b0;
    host_limit     = '{0, 0};
    host_committed = '{0, 0};
    for (int t = 0; t < 1000 && !(lane_generation[0] == 4'd1 && lane_generation[1] == 4'd1); t++) #100ns;
    if (lane_generation[0] != 4'd1 || lane_generation[1] != 4'd1) fail("lanes did not start after the card reset");
    @(negedge eng_clk) credit_enable <= 1'b1;
    wait_report(0, LANE_ENTRIES);
    wait_report(1, LANE_ENTRIES);
    eng_cycles(20);
    got[0].delete();
    got[1].delete();
    wanted[0].delete();
    wanted[1].delete();
  endtask

  // waits poll every 100 ns until the condition holds or the time runs out
  task automatic wait_report(int lane, int limit);
    for (int t = 0; t < 2000 && host_limit[lane] != limit; t++) #100ns;
    if (host_limit[lane] != limit)
      fail($sformatf("lane %0d report limit stays %0d, expected %0d", lane, host_limit[lane], limit));
  endtask

  task automatic wait_generation(int lane, int generation);
    for (int t = 0; t < 3000 && !(lane_generation[lane] == 4'(generation) && host_generation[lane] == generation); t++)
      #100ns;
    if (lane_generation[lane] != 4'(generation) || host_generation[lane] != generation)
      fail($sformatf("lane %0d generation stays %0d, expected %0d", lane, lane_generation[lane], generation));
  endtask

  `include "port_tests.svh"

  int    failures;
  string only;

  function automatic void record_result();
    if (errors == 0) $display("RESULT %s PASS", test_name);
    else begin
      $display("RESULT %s FAIL (%0d errors)", test_name, errors);
      failures = failures + 1;
    end
    $fflush;
  endfunction

  // a test that hangs ends the run, and the missing results fail it
  initial begin
    #20ms;
    $display("TIMEOUT in %s", test_name);
    $finish;
  end

  int    seed;
  string names[$];

  initial begin

    if (!$value$plusargs("test=%s", only)) only = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    tamper = $test$plusargs("tamper");

    names = '{"frames", "fcs_gap", "generation", "lane_reset", "credit_limit", "tx_frame",
              "clock_loss", "engine_reset", "engine_reset_stopped", "tx_reset", "port_disable",
              "random", "engine_reset_cut_frame", "tx_reset_traffic", "rx_reset_first_cycle",
              "clock_loss_full", "gap_full", "credit_wrap", "short_frame", "activity_led", "engine_reset_many",
              "destination", "reset_credit", "engine_reset_frame", "discard_full", "host_address",
              "losses_waiting", "first_one_ahead", "discard_credit", "skip_wrap", "clock_loss_skip",
              "marker_flag", "skip_merge", "skip_tiny_frames",
              "skip_during_frame", "records_merge", "engine_reset_full"};
    foreach (names[i]) begin
      if (only != "" && only != names[i]) continue;
      test_name = names[i];
      errors    = 0;
      tampered  = 1'b0;
      card_reset();
      run_test(names[i]);
      record_result();
    end
    $display("DONE %0d failures", failures);
    $finish;
  end

endmodule
