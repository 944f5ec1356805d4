#include "tests.hpp"

#include <algorithm>
#include <array>
#include <memory>
#include <set>

#include "Vtb_top.h"
#include "rate.hpp"
#include "reset_skew.hpp"

namespace tb {

void TestContext::note(const std::string& what) {
  fprintf(stderr, "  %.3f us: %s\n", bench.sim.now() / 1e6, what.c_str());
}

namespace {

std::vector<uint8_t> web_text(TestContext& t, size_t size) {
  return make_content(t.rng, Content(t.rng.range(0, 3) == 3 ? 5 : t.rng.range(0, 2)), size);
}

size_t job_size(TestContext& t) {
  return size_t(t.long_run ? t.rng.range(1000, 16000) : t.rng.range(200, 2500));
}

void traffic(TestContext& t, int port, int jobs, double dict_off = 0.1, int lane = -1) {
  for (int i = 0; i < jobs; i++) t.host(port).submit(web_text(t, job_size(t)), t.rng.chance(dict_off), lane);
}

Time scaled(TestContext& t, Time short_time, Time long_time) { return t.long_run ? long_time : short_time; }

int generation_changes(Host& host, int lane) {
  int count = 0;
  for (auto& change : host.generation_changes) count += change.lane == lane;
  return count;
}

uint32_t port_read(TestContext& t, int port, int offset, uint8_t expect = ACCESS_DONE) {
  return t.bench.read(port_register(port, offset), expect);
}

// waits for a register read to stop returning "in reset", and returns the value
uint32_t read_when_ready(TestContext& t, uint16_t address, Time timeout, int* in_reset_answers = nullptr) {
  Time end = t.sim().now() + timeout;
  while (t.sim().now() < end) {
    uint8_t status = ACCESS_NO_ANSWER;
    uint32_t value = t.bench.spi->read(address, &status);
    if (status == ACCESS_DONE) return value;
    if (status != ACCESS_IN_RESET) {
      t.fail(format("read of %04X answered status %02X while waiting for its domain", address, status));
      return value;
    }
    if (in_reset_answers) (*in_reset_answers)++;
    t.sim().run_for(5 * US);
  }
  t.fail(format("read of %04X still answered \"in reset\" after %.0f us", address, timeout / 1e6));
  return 0;
}

void finish_traffic(TestContext& t, Time timeout) {
  if (t.bench.wait_quiet(timeout)) t.bench.all_complete();
}

// smoke: one job per port, one READ ID and one refused PAGE PROGRAM through the flash window
void test_smoke(TestContext& t) {
  for (int n = 0; n < 4; n++) t.host(n).submit(make_content(t.rng, Content::Markup, size_t(t.rng.range(1500, 2500))));
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  std::vector<uint8_t> id = window.read_id(3);
  t.expect(id == std::vector<uint8_t>(FlashModel::ID, FlashModel::ID + 3), "READ ID through the window");
  uint64_t commands = t.bench.flash->commands;
  int refused = window.start(FLASH_PAGE_PROGRAM, 0x800000, 256);
  t.expect(refused == WINDOW_GUARD && t.bench.flash->commands == commands,
           format("PAGE PROGRAM at 0x800000: result %d, %llu flash commands", refused,
                  (unsigned long long)(t.bench.flash->commands - commands)));
  finish_traffic(t, 2 * MS);
  for (int n = 0; n < 4; n++)
    t.expect(t.host(n).jobs_complete == 1, format("port %d: %llu jobs complete", n, (unsigned long long)t.host(n).jobs_complete));
}

void test_busy_ports(TestContext& t) {
  int jobs = t.long_run ? 24 : 8;
  for (int n = 0; n < 4; n++) {
    t.host(n).config.min_lane_data = 200;
    traffic(t, n, jobs, 0.15);
  }
  size_t most_open[4] = {};
  std::function<void()> watch = [&] {
    for (int n = 0; n < 4; n++) most_open[n] = std::max(most_open[n], t.host(n).open_jobs());
  };
  Time end = t.sim().now() + scaled(t, 4 * MS, 20 * MS);
  while (t.sim().now() < end) {
    t.sim().run_for(10 * US);
    watch();
    bool quiet = true;
    for (int n = 0; n < 4; n++) quiet = quiet && t.host(n).quiet();
    if (quiet) break;
  }
  finish_traffic(t, 100 * US);
  for (int n = 0; n < 4; n++) t.expect(most_open[n] >= 3, format("port %d never had 3 jobs in flight", n));
}

void test_short_frames(TestContext& t) {
  for (int n = 0; n < 4; n++) {
    Host& host = t.host(n);
    host.config.min_lane_data = 1;
    host.config.max_lane_data = 48;
    host.submit({}, false, 0);
    host.submit(web_text(t, 1), false, 1);
    host.submit(web_text(t, 3), false, 0);
    host.submit(web_text(t, 4), true, 1);
    for (int i = 0; i < 4; i++) host.submit(web_text(t, size_t(t.rng.range(5, 400))), t.rng.chance(0.2));
  }
  finish_traffic(t, 3 * MS);
}

void test_host_stalls(TestContext& t) {
  for (int n = 0; n < 4; n++) {
    HostConfig& config = t.host(n).config;
    config.min_lane_data = 100;
    config.pause_chance = 0.3;
    config.pause_min = 1 * US;
    config.pause_max = 40 * US;
    traffic(t, n, t.long_run ? 16 : 6);
  }
  finish_traffic(t, scaled(t, 5 * MS, 30 * MS));
}

// the last frame of a job is lost, so only the lane timeout can end it
void test_fcs_last_frame(TestContext& t) {
  Host& host = t.host(1);
  host.config.max_lane_data = 1000;
  host.config.min_lane_data = 1000;
  Job* lost = host.submit(web_text(t, 2600), false, 0);
  host.corrupt = [lost](const Job& job, int, bool, bool last) { return &job == lost && last; };
  traffic(t, 1, 3, 0.1, 1);
  for (int n : {0, 2, 3}) traffic(t, n, 3);
  finish_traffic(t, 3 * MS);

  t.expect(host.lane(0).resets == 1, format("%llu lane resets on port 1 lane 0", (unsigned long long)host.lane(0).resets));
  t.expect(generation_changes(host, 0) == 1 && generation_changes(host, 1) == 0, "expected one generation change, on lane 0");
  // with fewer engines than lanes the job may still wait for an engine when the reset comes
  if (t.bench.engines >= 8) {
    t.expect(lost->ended && (lost->status & 0x7F) == 0x02,
             format("cut job ended %s with status %02X, expected 02", lost->ended ? "" : "never", lost->status));
    t.expect(lost->count + 8 == 2000, format("cut job consumed %u bytes, its first two frames hold 1992", lost->count));
  } else {
    t.expect(lost->ended ? (lost->status & 0x7F) == 0x02 && lost->count + 8 <= 2000 : lost->failed_by_generation,
             format("cut job: %s, status %02X, %u bytes", lost->ended ? "ended" : "no end", lost->status, lost->count));
  }
  t.expect(!host.generation_changes.empty() && (!lost->ended || lost->ended_at <= host.generation_changes.front().time),
           "the end command of the reset job did not arrive before the new generation");
  for (int n = 0; n < 4; n++) t.expect(t.host(n).gap_reports.empty(), format("gap report on port %d", n));
}

// the first frame of a three-frame job is lost, and the next job follows
void test_fcs_first_frame(TestContext& t) {
  Host& host = t.host(2);
  host.config.max_lane_data = 900;
  host.config.min_lane_data = 900;
  Job* lost = host.submit(web_text(t, 2400), false, 1);
  Job* next = host.submit(web_text(t, 1500), false, 1);
  host.corrupt = [lost](const Job& job, int index, bool, bool) { return &job == lost && index == 0; };
  traffic(t, 2, 2, 0.1, 0);
  for (int n : {0, 1, 3}) traffic(t, n, 3);
  finish_traffic(t, 3 * MS);

  t.expect(!lost->ended, "the job whose first frame was lost still returned an end command");
  t.expect(lost->state == JobState::Failed, "the host did not fail the job whose first frame was lost");
  t.expect(next->ended && (next->status & 0x7F) == 0, format("the following job ended with %02X", next->status));
  uint32_t covered = 0;
  for (auto& gap : host.gap_reports) {
    t.expect(gap.lane == 1, format("gap report names lane %d", gap.lane));
    covered += uint16_t(gap.to - gap.from);
  }
  // the host stops sending a job once it has failed it, so count what went out
  uint32_t lost_entries = 0;
  for (auto& frame : lost->frames) lost_entries += uint32_t(frame.size) + 1;
  t.expect(!host.gap_reports.empty() && host.gap_reports.front().from == lost->first_offset && covered == lost_entries,
           format("gap reports cover %u entries from %04X, the lost job has %u from %04X", covered,
                  host.gap_reports.empty() ? 0 : host.gap_reports.front().from, lost_entries, lost->first_offset));
  t.expect(host.lane(1).resets == 0, "lane reset sent");
}

// a single-frame job between two others is lost, which only the gap report can show
void test_fcs_lost_single(TestContext& t) {
  Host& host = t.host(3);
  host.config.max_lane_data = 1480;
  Job* before = host.submit(web_text(t, 600), false, 0);
  Job* lost = host.submit(web_text(t, 700), false, 0);
  Job* after = host.submit(web_text(t, 800), false, 0);
  host.corrupt = [lost](const Job& job, int, bool, bool) { return &job == lost; };
  for (int n : {0, 1, 2}) traffic(t, n, 2);
  finish_traffic(t, 3 * MS);

  t.expect(before->ended && (before->status & 0x7F) == 0 && after->ended && (after->status & 0x7F) == 0,
           format("neighbours ended with %02X and %02X", before->status, after->status));
  t.expect(!lost->ended && lost->state == JobState::Failed, "lost job was not failed from the gap report alone");
  bool named = host.gap_reports.size() == 1 && host.gap_reports[0].from == lost->first_offset &&
               host.gap_reports[0].to == lost->end_offset && host.gap_reports[0].lane == 0;
  t.expect(named, format("expected one gap report %04X..%04X on lane 0, got %zu", lost->first_offset, lost->end_offset,
                         host.gap_reports.size()));
  uint32_t gaps = port_read(t, 3, RX_GAPS), errors = port_read(t, 3, RX_FCS_ERRORS);
  t.expect(gaps == 1 && errors == 1, format("RX_GAPS %u and RX_FCS_ERRORS %u, expected 1 and 1", gaps, errors));
}

void test_job_timeout(TestContext& t) {
  t.bench.write(REG_JOB_TIMEOUT, 30);
  Host& host = t.host(0);
  host.config.max_lane_data = 800;
  host.config.min_lane_data = 800;
  Job* stuck = host.submit(web_text(t, 1500), false, 0);
  bool held = true;
  host.hold = [&](const Job& job, int index) { return held && &job == stuck && index == 1; };
  traffic(t, 0, 2, 0.1, 1);
  t.sim().run_until([&] { return stuck->ended; }, 300 * US);
  t.expect(stuck->ended && (stuck->status & 0x7F) == 0x03, format("held job ended %s status %02X, expected 03", stuck->ended ? "with" : "never,", stuck->status));
  t.expect(stuck->count == 792, format("held job consumed %u bytes, its first frame holds 792", stuck->count));
  held = false;
  traffic(t, 0, 2, 0.1, 0);
  finish_traffic(t, 2 * MS);
  t.bench.write(REG_JOB_TIMEOUT, 2000);
}

// an engine reset in mid-traffic, and register accesses around its release
void test_engine_reset(TestContext& t) {
  for (int n = 0; n < 4; n++) traffic(t, n, 6, 0.1);
  t.sim().run_for(60 * US);

  t.bench.write(REG_CONTROL, 0xF1);
  t.sim().run_for(3 * US);
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect(status & (1u << 15), format("STATUS %08X does not show the engine domain in reset", status));
  t.bench.read(REG_JOB_TIMEOUT, ACCESS_IN_RESET);
  t.bench.read(engine_register(0, ENG_JOBS), ACCESS_IN_RESET);

  // clear the bit and read an engine register back to back
  Access first;
  bool done = false;
  Time released = 0;
  Time first_frame[4] = {};
  bool was_active[4] = {};
  t.sim().add_watcher([&] {
    if (released == 0 && !(t.bench.top->eng_rst & 1)) released = t.sim().now();
    for (int n = 0; n < 4; n++) {
      bool active = t.bench.top->tx_ctl[n] & 1;
      if (released != 0 && first_frame[n] == 0 && active && !was_active[n]) first_frame[n] = t.sim().now();
      was_active[n] = active;
    }
  });
  t.bench.spi->gap = 0;
  t.bench.spi->queue(true, REG_CONTROL, 0xF0, nullptr);
  t.bench.spi->queue(false, REG_JOB_TIMEOUT, 0, [&](const Access& access) {
    first = access;
    done = true;
  });
  t.sim().run_until([&] { return done; }, 100 * US);
  t.bench.spi->gap = 200 * NS;
  t.note(format("engine domain left reset at %.3f us, next read started %.3f us later, status %02X", released / 1e6,
                (double(first.started) - double(released)) / 1e6, first.status));
  t.expect(first.status == ACCESS_DONE ? first.data == 2000 : first.status == ACCESS_IN_RESET,
           format("first read after the engine reset: status %02X data %u", first.status, first.data));
  uint32_t timeout = read_when_ready(t, REG_JOB_TIMEOUT, 100 * MS);
  t.expect(timeout == 2000, format("JOB_TIMEOUT %u after the engine reset", timeout));

  finish_traffic(t, scaled(t, 5 * MS, 120 * MS));
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++)
      t.expect(generation_changes(t.host(n), l) == 1,
               format("port %d lane %d: %d generation changes, expected 1", n, l, generation_changes(t.host(n), l)));

  // what the pins show first after the release: the next frame on TX and the report of the new generation
  for (int n = 0; n < 4; n++) {
    Time announced = 0;
    for (auto& change : t.host(n).generation_changes) announced = std::max(announced, change.time);
    t.note(format("port %d: first TX frame %.3f us after the engine domain left reset, both new generations reported "
                  "%.3f us after it", n, first_frame[n] ? (first_frame[n] - released) / 1e6 : -1.0,
                  announced ? (double(announced) - double(released)) / 1e6 : -1.0));
  }
}

// CONTROL bit 1 in mid-traffic: the transmit FIFOs drop their frames and the MACs restart idle
void test_transmit_reset(TestContext& t) {
  for (int n = 0; n < 4; n++) traffic(t, n, 6, 0.1);
  t.sim().run_for(60 * US);

  bool in_reset = false, sent_in_reset[4] = {}, was_active[4] = {};
  Time asserted = 0, released = 0, first_frame[4] = {};
  t.sim().add_watcher([&] {
    Time now = t.sim().now();
    bool now_in_reset = t.bench.top->tx_rst & 1;
    if (now_in_reset && !in_reset) asserted = now;
    if (!now_in_reset && in_reset && released == 0) {
      released = now;
      for (int n = 0; n < 4; n++) t.host(n).transmit_reset(now);
    }
    in_reset = now_in_reset;
    for (int n = 0; n < 4; n++) {
      bool active = t.bench.top->tx_ctl[n] & 1;
      // the port's own synchronizer may assert a tx_clk cycle after tx_rst, and the MAC and the output
      // register each take one more edge to follow it
      if (in_reset && now - asserted > 32 * NS && active) sent_in_reset[n] = true;
      if (released != 0 && first_frame[n] == 0 && active && !was_active[n]) first_frame[n] = now;
      was_active[n] = active;
    }
  });
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = true;
  t.bench.write(REG_CONTROL, 0xF2);
  t.sim().run_for(2 * US);
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect(status & (1u << 14), format("STATUS %08X does not show the transmit domain in reset", status));
  port_read(t, 0, TX_FRAMES, ACCESS_IN_RESET);
  t.sim().run_for(20 * US);
  t.bench.write(REG_CONTROL, 0xF0);
  t.sim().run_until(
      [&] {
        for (int n = 0; n < 4; n++)
          if (first_frame[n] == 0) return false;
        return true;
      },
      200 * US);
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = false;
  t.expect(asserted != 0 && released != 0, "tx_rst did not follow CONTROL bit 1");
  for (int n = 0; n < 4; n++) {
    t.expect(!sent_in_reset[n], format("port %d drove TX_CTL while the transmit domain was in reset", n));
    t.expect(first_frame[n] != 0, format("port %d sent no frame within 200 us of the release", n));
    t.note(format("port %d: first frame %.0f ns (%.1f tx_clk cycles) after the release", n,
                  (double(first_frame[n]) - double(released)) / 1e3, (double(first_frame[n]) - double(released)) / 8e3));
  }
  read_when_ready(t, port_register(0, TX_FRAMES), 100 * US);

  finish_traffic(t, scaled(t, 5 * MS, 20 * MS));
  for (int n = 0; n < 4; n++) {
    t.note(format("port %d: %llu jobs lost output in the reset, %llu of their frames came later and were ignored", n,
                  (unsigned long long)t.host(n).transmit_lost_jobs, (unsigned long long)t.host(n).transmit_lost_frames));
    for (int l = 0; l < 2; l++)
      t.expect(generation_changes(t.host(n), l) == 0, format("port %d lane %d changed generation", n, l));
  }
}

// a frame whose first nibble is on RXD in the first rx_clk cycle after port 1 leaves its receive reset
void test_rx_reset_first_cycle(TestContext& t) {
  Host& host = t.host(1);
  RgmiiSource& source = *t.bench.sources[1];
  for (int n = 0; n < 4; n++) traffic(t, n, 3, 0.1);
  t.sim().run_until([&] { return host.quiet(); }, 2 * MS);
  source.hold_frames = true;
  t.sim().run_until([&] { return !source.busy(); }, 50 * US);
  t.sim().run_for(1 * US);
  uint32_t frames_before = port_read(t, 1, RX_FRAMES), dropped_before = port_read(t, 1, RX_DROPPED);
  host.config.min_lane_data = host.config.max_lane_data = 1480;
  Job* job = host.submit(web_text(t, 600), false, 0);

  bool in_reset = false;
  Time released = 0;
  t.sim().add_watcher([&] {
    bool now_in_reset = t.bench.top->rx_rst[1] & 1;
    if (in_reset && !now_in_reset && released == 0) {
      released = t.sim().now();
      source.hold_frames = false;
    }
    in_reset = now_in_reset;
  });
  t.bench.write(REG_CONTROL, 0xD0);
  t.sim().run_for(5 * US);
  t.expect(in_reset, "rx_rst of port 1 not asserted with the port disabled");
  port_read(t, 1, RX_FRAMES, ACCESS_IN_RESET);
  t.bench.write(REG_CONTROL, 0xF0);
  t.sim().run_until([&] { return job->ended; }, 1 * MS);

  Time lead = source.frame_started_at - released;
  t.note(format("port 1 left reset at %.3f us, the preamble's first nibble went onto RXD %.3f ns later", released / 1e6,
                double(lead) / 1e3));
  t.expect(released != 0 && source.frame_started_at > released && lead < Time(source.period_ps()),
           "the frame did not start in the first rx_clk cycle after the release");
  t.expect(job->ended && (job->status & 0x7F) == 0, format("the job in that frame ended %s status %02X",
                                                           job->ended ? "with" : "never,", job->status));
  uint32_t frames = read_when_ready(t, port_register(1, RX_FRAMES), 100 * US) - frames_before;
  uint32_t dropped = port_read(t, 1, RX_DROPPED) - dropped_before;
  t.expect(frames == 1 && dropped == 0, format("RX_FRAMES went up by %u and RX_DROPPED by %u, expected 1 and 0", frames, dropped));
  finish_traffic(t, 2 * MS);
}

// a board reset in mid-traffic, then a transaction that starts in the first ctl_clk cycle after it
void test_board_reset(TestContext& t) {
  int boot_generation[4][2];
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++) boot_generation[n][l] = t.host(n).lane(l).generation;
  for (int n = 0; n < 4; n++) traffic(t, n, 4, 0.1);
  t.sim().run_for(50 * US);

  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = true;
  for (int n = 0; n < 4; n++) t.host(n).sending = false;
  t.bench.top->board_rst_n = 0;
  t.sim().run_for(2 * US);
  for (int n = 0; n < 4; n++) t.host(n).forget_lanes();

  // this transaction starts in reset and is allowed to go unanswered
  Access straddling, first;
  int answered = 0;
  t.bench.spi->queue(false, REG_ID, 0, [&](const Access& access) {
    straddling = access;
    answered++;
  });
  t.sim().run_for(1 * US);
  t.bench.top->board_rst_n = 1;
  t.sim().run_until([&] { return answered == 1; }, 50 * US);

  bool in_reset = true, queued = false;
  t.bench.top->board_rst_n = 0;
  t.sim().run_for(2 * US);
  for (int n = 0; n < 4; n++) t.host(n).forget_lanes();
  t.bench.top->board_rst_n = 1;
  t.sim().add_watcher([&] {
    bool now_in_reset = t.bench.top->ctl_rst & 1;
    if (in_reset && !now_in_reset && !queued) {
      queued = true;
      t.bench.spi->queue(false, REG_ID, 0, [&](const Access& access) {
        first = access;
        answered++;
      });
    }
    in_reset = now_in_reset;
  });
  t.sim().run_until([&] { return answered == 2; }, 100 * US);
  t.note(format("straddling read: status %02X data %08X; first read after release: status %02X data %08X",
                straddling.status, straddling.data, first.status, first.data));
  t.expect(straddling.status == ACCESS_NO_ANSWER || straddling.status == ACCESS_MALFORMED ||
               (straddling.status == ACCESS_DONE && straddling.data == 0x4D420001),
           format("read across the release: status %02X data %08X", straddling.status, straddling.data));
  t.expect(first.status == ACCESS_DONE && first.data == 0x4D420001,
           format("read starting in the first cycle after the release: status %02X data %08X", first.status, first.data));
  uint32_t control = t.bench.read(REG_CONTROL);
  t.expect(control == 0xF0, format("CONTROL %08X after board reset", control));

  t.bench.bring_up(scaled(t, 120 * MS, 120 * MS));
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = false;
  for (int n = 0; n < 4; n++) t.host(n).sending = true;
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++)
      t.expect((t.host(n).lane(l).adopted_generation == 0 || t.host(n).lane(l).adopted_generation == boot_generation[n][l]) &&
                   t.host(n).lane(l).adopted_committed == 0 &&
                   t.host(n).lane(l).generation == boot_generation[n][l],
               format("port %d lane %d: first report after the reset at generation %d offset %04X, now generation "
                      "%d, the boot left generation %d",
                      n, l, t.host(n).lane(l).adopted_generation, t.host(n).lane(l).adopted_committed,
                      t.host(n).lane(l).generation, boot_generation[n][l]));
  finish_traffic(t, scaled(t, 5 * MS, 20 * MS));
}

// port 1 disabled in mid-traffic, then enabled, with accesses to its receive registers
void test_port_disable(TestContext& t) {
  for (int n = 0; n < 4; n++) traffic(t, n, 6, 0.1);
  t.sim().run_for(80 * US);
  t.bench.write(REG_CONTROL, 0xD0);
  t.sim().run_for(2 * US);
  port_read(t, 1, RX_FRAMES, ACCESS_IN_RESET);
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect(status & (1u << 12), format("STATUS %08X does not show a receive port in reset", status));
  t.sim().run_for(40 * US);

  Access first;
  bool done = false;
  t.bench.spi->gap = 0;
  t.bench.spi->queue(true, REG_CONTROL, 0xF0, nullptr);
  t.bench.spi->queue(false, port_register(1, RX_FRAMES), 0, [&](const Access& access) {
    first = access;
    done = true;
  });
  t.sim().run_until([&] { return done; }, 100 * US);
  t.bench.spi->gap = 200 * NS;
  t.expect(first.status == ACCESS_DONE || first.status == ACCESS_IN_RESET,
           format("first RX_FRAMES read after enable: status %02X", first.status));
  read_when_ready(t, port_register(1, RX_FRAMES), 200 * US);

  finish_traffic(t, scaled(t, 6 * MS, 30 * MS));
  for (int n : {0, 2, 3})
    for (int l = 0; l < 2; l++)
      t.expect(generation_changes(t.host(n), l) == 0, format("port %d lane %d changed generation", n, l));
}

// the receive clock of port 2 stops in mid-job while its host keeps sending
void test_rxc_lost(TestContext& t) {
  Host& host = t.host(2);
  host.config.max_lane_data = 1480;
  host.config.min_lane_data = 1480;
  std::vector<Job*> small;
  for (int i = 0; i < 10; i++) small.push_back(host.submit(web_text(t, size_t(t.rng.range(8, 40))), false, 0));
  Job* cut = host.submit(web_text(t, 7000), false, 0);
  host.submit(web_text(t, 2000), false, 0);
  host.submit(web_text(t, 3000), false, 1);
  for (int n : {0, 1, 3}) traffic(t, n, t.long_run ? 12 : 5);
  t.bench.write(REG_IRQ_ENABLE, 0x0F);

  t.sim().run_until([&] { return cut->frames.size() >= 3; }, 2 * MS);
  t.sim().run_for(4 * US);
  uint64_t others_before = 0;
  for (int n : {0, 1, 3}) others_before += t.host(n).jobs_ended;
  t.bench.sources[2]->stop_clock(true);
  t.note("port 2 receive clock stopped");
  t.sim().run_for(20 * US);
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect(!(status & (1u << 6)), format("STATUS %08X shows the clock of port 2 present", status));
  t.expect(!(t.bench.top->bc_int_n & 1), "bc_int_n not asserted for the lost clock");
  t.sim().run_for(scaled(t, 60 * US, 400 * US));
  uint64_t others_during = 0;
  for (int n : {0, 1, 3}) others_during += t.host(n).jobs_ended;
  t.bench.sources[2]->stop_clock(false);
  t.note("port 2 receive clock back");

  finish_traffic(t, scaled(t, 6 * MS, 30 * MS));
  t.expect(others_during > others_before, "no job ended on the other ports while the clock was stopped");
  for (Job* job : small) t.expect(job->ended && (job->status & 0x7F) == 0, format("queued job %08X ended with %02X", job->tag, job->status));
  t.expect(cut->ended && (cut->status & 0x7F) == 0x04, format("cut job ended %s status %02X, expected 04", cut->ended ? "with" : "never,", cut->status));
  bool boundary = false;
  uint16_t cut_end = 0;
  for (size_t f = 0; f < cut->frames.size(); f++) {
    const SentFrame& frame = cut->frames[f];
    if (frame.start + size_t(frame.size) == size_t(cut->count) + 8) {
      boundary = true;
      cut_end = uint16_t(frame.offset + frame.size + 1);
    }
  }
  t.expect(boundary, format("cut job consumed %u bytes, which is not a frame boundary", cut->count));

  // the queued jobs end before the new generation, which starts after the last committed entry
  for (auto& change : host.generation_changes) {
    if (change.lane != 0) continue;
    t.expect(change.start == cut_end, format("lane 0 restarted at %04X, its last committed entry ends at %04X", change.start, cut_end));
    for (Job* job : small) t.expect(job->ended && job->ended_at <= change.time, format("queued job %08X ended after the new generation", job->tag));
    t.expect(cut->ended && cut->ended_at <= change.time, "the cut job ended after the new generation");
    break;
  }
  t.expect(generation_changes(host, 0) == 1 && generation_changes(host, 1) == 1, "port 2 lanes did not both change generation once");
  for (int n : {0, 1, 3})
    for (int l = 0; l < 2; l++)
      t.expect(generation_changes(t.host(n), l) == 0, format("port %d lane %d changed generation", n, l));
  uint32_t losses = port_read(t, 2, CLOCK_LOSSES);
  t.expect(losses == 1, format("CLOCK_LOSSES of port 2 is %u", losses));
  uint32_t irq = t.bench.read(REG_IRQ_STATUS);
  t.expect((irq & 0x0F) == 0x04, format("IRQ_STATUS %08X, expected bit 2", irq));
  t.bench.write(REG_IRQ_STATUS, irq);
  t.expect((t.bench.read(REG_IRQ_STATUS) & 0x0F) == 0, "IRQ_STATUS bit 2 did not clear");
  status = t.bench.read(REG_STATUS);
  t.expect(status & (1u << 6), format("STATUS %08X does not show the clock of port 2 back", status));
}

// an engine reset while port 3 has no receive clock
void test_engine_reset_rxc_stopped(TestContext& t) {
  for (int n = 0; n < 4; n++) traffic(t, n, 5, 0.1);
  t.sim().run_for(50 * US);
  t.bench.sources[3]->stop_clock(true);
  t.sim().run_for(10 * US);
  t.bench.write(REG_CONTROL, 0xF1);
  t.sim().run_for(2 * US);
  t.bench.write(REG_CONTROL, 0xF0);
  read_when_ready(t, REG_JOB_TIMEOUT, 100 * MS);

  // the other ports must work while port 3 is still without its clock
  uint64_t ended[4];
  for (int n = 0; n < 4; n++) ended[n] = t.host(n).jobs_complete;
  for (int n = 0; n < 3; n++) traffic(t, n, 2, 0.1);
  t.sim().run_until(
      [&] {
        for (int n = 0; n < 3; n++)
          if (t.host(n).jobs_complete < ended[n] + 2) return false;
        return true;
      },
      scaled(t, 3 * MS, 100 * MS));
  for (int n = 0; n < 3; n++)
    t.expect(t.host(n).jobs_complete >= ended[n] + 2, format("port %d made no progress while port 3 had no clock", n));
  t.bench.sources[3]->stop_clock(false);
  finish_traffic(t, scaled(t, 6 * MS, 120 * MS));
}

// a frame that ends exactly at the credit limit while the consumed offset is 2 past a multiple of 4
void run_credit_edge(TestContext& t, bool after_clock_loss) {
  Host& host = t.host(0);
  host.config.max_lane_data = 1480;
  host.config.min_lane_data = 1480;
  const Host::Lane& lane = host.lane(0);
  uint16_t start = lane.next_offset;
  size_t size = 40;
  while ((start + 9 + size) % 4 != 2) size++;
  Job* setup = host.submit(web_text(t, size), false, 0);
  t.sim().run_until([&] { return setup->ended; }, 500 * US);
  uint16_t consumed = lane.next_offset;
  t.expect(consumed % 4 == 2, format("lane 0 consumed offset %04X", consumed));

  // a receive clock loss starts the next generation at that offset
  if (after_clock_loss) {
    t.bench.sources[0]->stop_clock(true);
    t.sim().run_for(20 * US);
    t.bench.sources[0]->stop_clock(false);
    t.sim().run_until([&] { return generation_changes(host, 0) == 1 && generation_changes(host, 1) == 1; }, 300 * US);
    t.expect(generation_changes(host, 0) == 1, "no new generation after the receive clock loss");
    t.expect(!host.generation_changes.empty() && host.generation_changes.front().start == consumed,
             format("new generation starts at %04X, the lane was consumed to %04X",
                    host.generation_changes.empty() ? 0 : host.generation_changes.front().start, consumed));
  }

  // the token stages of the port and the dispatcher each take an entry of the next job while it waits
  // for an engine, and those count as consumed, so a second job first brings the offset to 0 mod 4
  uint16_t at = lane.next_offset;
  size_t pad = 40;
  while ((at + 9 + pad) % 4 != 0) pad++;
  Job* align = host.submit(web_text(t, pad), false, 0);
  t.sim().run_until([&] { return align->ended; }, 500 * US);

  // A job that waits for its second frame holds an engine on each other lane, as many as there are
  // engines, so the next job of lane 0 waits for one. Seven lanes cannot hold eight engines, so on the
  // eight-engine build lane 0 is read on and never fills, and the test runs on a build with fewer.
  t.bench.write(REG_JOB_TIMEOUT, 0);
  std::vector<Job*> holders;
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++)
      if ((n != 0 || l != 0) && int(holders.size()) < t.bench.engines)
        holders.push_back(t.host(n).submit(web_text(t, 3000), false, l));
  bool held = true;
  auto holding = [&](const Job& job, int index) {
    return held && index >= 1 && std::find(holders.begin(), holders.end(), &job) != holders.end();
  };
  for (int n = 0; n < 4; n++) t.host(n).hold = holding;
  t.sim().run_until(
      [&] {
        for (Job* holder : holders)
          if (holder->frames.size() != 1) return false;
        return true;
      },
      200 * US);
  t.sim().run_for(20 * US);
  t.expect(t.bench.engines < 8, format("%d engines: no lane head can wait for an engine", t.bench.engines));

  host.config.shrink_to_credit = true;
  Job* filler = host.submit(web_text(t, 9000), false, 0);
  uint64_t frames = 0;
  Time quiet_since = t.sim().now();
  t.sim().run_until(
      [&] {
        if (host.frames_sent != frames) frames = host.frames_sent, quiet_since = t.sim().now();
        return t.sim().now() - quiet_since > 40 * US;
      },
      400 * US);
  uint32_t lane_state = port_read(t, 0, LANE_STATE);
  uint16_t consumed_now = uint16_t(lane_state >> 16);
  t.note(format("lane 0 filled to %04X, limit %04X, consumed %04X, %llu frames ended at the limit", lane.next_offset,
                lane.limit, consumed_now, (unsigned long long)lane.frames_at_limit));
  t.expect(consumed_now % 4 != 0, format("consumed offset %04X is a multiple of 4", consumed_now));
  t.expect(lane.limit == uint16_t((consumed_now & ~3) + 8192), format("limit %04X for consumed %04X", lane.limit, consumed_now));
  t.expect(lane.frames_at_limit >= 1 && lane.next_offset == lane.limit, "the host did not fill the lane to the limit");
  t.expect(lane.committed == lane.next_offset,
           format("committed %04X, the host filled the lane to %04X", lane.committed, lane.next_offset));
  uint32_t dropped = port_read(t, 0, RX_DROPPED);
  t.expect(dropped == 0, format("RX_DROPPED %u", dropped));

  held = false;
  t.bench.write(REG_JOB_TIMEOUT, 2000);
  host.config.shrink_to_credit = false;
  t.sim().run_until([&] { return filler->ended; }, scaled(t, 3 * MS, 120 * MS));
  finish_traffic(t, 2 * MS);
}

void test_credit_edge(TestContext& t) { run_credit_edge(t, false); }
void test_credit_word_rounding(TestContext& t) { run_credit_edge(t, true); }

// polls STATUS until the dictionary field shows the image and the jobs of the old one have drained
void wait_dictionary(TestContext& t, uint32_t state, Time timeout) {
  Time end = t.sim().now() + timeout;
  while (t.sim().now() < end && (t.bench.read(REG_STATUS) & 7) != state) t.sim().run_for(50 * US);
}

// reloads under traffic: first a good new update image, then a corrupt one, which must bring in the golden image
void test_reload(TestContext& t) {
  for (int n = 0; n < 4; n++) traffic(t, n, 4, 0.05);
  t.sim().run_for(100 * US);
  t.bench.flash->write(mbr::kFlashUpdateDict, t.bench.image_bytes[2]);
  t.bench.write(REG_CONTROL, 0x1F0);
  t.bench.set_dictionary({nullptr, &t.bench.images[2]});
  for (int n = 0; n < 4; n++) traffic(t, n, 3, 0.05);
  wait_dictionary(t, 1, 200 * MS);
  t.bench.set_dictionary({&t.bench.images[2]});
  t.note(format("first reload done, STATUS %08X", t.bench.read(REG_STATUS)));
  for (int n = 0; n < 4; n++) traffic(t, n, 3, 0.05);
  t.sim().run_for(100 * US);

  t.bench.flash->write(mbr::kFlashUpdateDict, corrupt_crc(t.bench.image_bytes[2]));
  t.bench.write(REG_CONTROL, 0x1F0);
  t.bench.set_dictionary({nullptr, &t.bench.images[1]});
  for (int n = 0; n < 4; n++) traffic(t, n, 3, 0.05);
  wait_dictionary(t, 2, 300 * MS);
  t.bench.set_dictionary({&t.bench.images[1]});
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect((status & 7) == 2, format("STATUS %08X after a reload with a corrupt update, expected golden", status));
  for (int n = 0; n < 4; n++) traffic(t, n, 3, 0.05);
  finish_traffic(t, 5 * MS);
  t.note(format("jobs by image: update %llu, golden %llu, new update %llu", (unsigned long long)t.bench.image_used[0],
                (unsigned long long)t.bench.image_used[1], (unsigned long long)t.bench.image_used[2]));
  t.expect(t.bench.image_used[0] > 0 && t.bench.image_used[1] > 0 && t.bench.image_used[2] > 0,
           "some image was never used");
}

// more than 64 jobs through one engine, across two epoch wraps
void test_epoch_wrap(TestContext& t) {
  Host& host = t.host(0);
  std::vector<uint8_t> base = make_content(t.rng, Content::Markup, 300);
  int sent = 0;
  int most = 0, busiest = 0;
  while (sent < 900) {
    for (int i = 0; i < 40; i++, sent++) {
      std::vector<uint8_t> data = base;
      // equal heads and different tails make phantom candidates visible
      for (size_t k = 150; k < data.size(); k++)
        if (t.rng.chance(0.1)) data[k] = uint8_t(t.rng.range(0x61, 0x7A));
      data.resize(size_t(t.rng.range(60, 300)));
      host.submit(data, false, i % 2);
    }
    if (!t.bench.wait_quiet(4 * MS)) return;
    most = 0;
    for (int e = 0; e < t.bench.engines; e++) {
      int jobs = int(t.bench.read(engine_register(e, ENG_JOBS)));
      if (jobs > most) most = jobs, busiest = e;
    }
    if (most > 64) break;
  }
  t.note(format("engine %d ran %d of %d jobs", busiest, most, sent));
  t.expect(most > 64, format("no engine ran more than 64 jobs in %d", sent));
  t.bench.all_complete();
}

// copies at the longest distance while other ports keep the verifiers busy
void test_far_match(TestContext& t) {
  int longest = 0;
  t.bench.on_checked = [&](Job& job, const Verdict& verdict) {
    if (verdict.ok && job.port == 0) longest = std::max(longest, longest_distance(job.out_frames));
  };
  for (int i = 0; i < (t.long_run ? 4 : 2); i++) t.host(0).submit(far_match_content(t.rng, 8800), false, i % 2);
  for (int n = 1; n < 4; n++)
    for (int i = 0; i < (t.long_run ? 10 : 4); i++) t.host(n).submit(make_content(t.rng, Content::Markup, 3000));
  finish_traffic(t, scaled(t, 4 * MS, 20 * MS));
  t.expect(longest == 8096, format("longest copy distance in the results is %d, the stimulus aims at 8096", longest));
}

uint32_t abort_count(TestContext& t, uint8_t status) {
  uint32_t count = 0;
  for (int n = 0; n < 4; n++)
    for (auto& entry : t.host(n).jobs) count += entry.second->ended && (entry.second->status & 0x7F) == status;
  return count;
}

// one job ended by each abort cause, then every counter and register checked against the hosts
void test_spi_counters(TestContext& t) {
  const uint16_t aborts[4] = {REG_ABORT_GAP, REG_ABORT_RESET, REG_ABORT_TIMEOUT, REG_ABORT_CLOCK};
  uint32_t aborts_before[4], binds_before[4], gaps_before[4], resets_before[4];
  for (int i = 0; i < 4; i++) aborts_before[i] = t.bench.read(aborts[i]);
  for (int n = 0; n < 4; n++) {
    binds_before[n] = port_read(t, n, JOB_BINDS);
    gaps_before[n] = port_read(t, n, GAP_REPORTS);
    resets_before[n] = port_read(t, n, RX_LANE_RESETS);
  }

  // port 0 loses a whole job, port 1 resets a lane under a job, port 2 loses the last frame of a job
  // and port 3 loses its receive clock between the two frames of a job
  t.host(0).corrupt = [](const Job& job, int, bool, bool) { return job.id == 2; };
  for (int i = 0; i < 4; i++) t.host(0).submit(web_text(t, size_t(t.rng.range(100, 1400))), false, i % 2);

  Host& resetting = t.host(1);
  resetting.config.max_lane_data = resetting.config.min_lane_data = 800;
  Job* reset_job = resetting.submit(web_text(t, 1500), false, 0);
  bool reset_held = true;
  resetting.hold = [&](const Job& job, int index) { return reset_held && &job == reset_job && index == 1; };
  for (int i = 0; i < 3; i++) resetting.submit(web_text(t, size_t(t.rng.range(100, 1400))), false, 1);

  Host& gapped = t.host(2);
  gapped.config.max_lane_data = gapped.config.min_lane_data = 800;
  Job* gap_job = gapped.submit(web_text(t, 1200), false, 0);
  gapped.submit(web_text(t, 600), false, 0);
  gapped.corrupt = [&](const Job& job, int, bool, bool last) { return &job == gap_job && last; };
  for (int i = 0; i < 2; i++) gapped.submit(web_text(t, size_t(t.rng.range(100, 1400))), false, 1);

  Host& clockless = t.host(3);
  clockless.config.max_lane_data = clockless.config.min_lane_data = 1000;
  Job* clock_job = clockless.submit(web_text(t, 1500), false, 0);
  bool clock_held = true;
  clockless.hold = [&](const Job& job, int index) { return clock_held && &job == clock_job && index == 1; };

  auto first_frame_in = [](Host& host, Job* job) {
    return job->frames.size() == 1 && host.lane(0).committed == host.lane(0).next_offset;
  };
  bool reset_sent = false;
  Time clock_stopped = 0;
  Time end = t.sim().now() + 2 * MS;
  while (t.sim().now() < end && !(reset_sent && clock_stopped && !clock_held)) {
    t.sim().run_for(5 * US);
    if (!reset_sent && first_frame_in(resetting, reset_job)) {
      resetting.reset_lane(0);
      reset_sent = true;
    }
    if (reset_sent && reset_job->ended) reset_held = false;
    // the host stays silent from the loss to the new generations, so that RX_FRAMES counts every frame it sent
    if (!clock_stopped && first_frame_in(clockless, clock_job)) {
      t.bench.sources[3]->stop_clock(true);
      clockless.sending = false;
      clock_stopped = t.sim().now();
    }
    if (clock_stopped && t.bench.sources[3]->clock_stopped() && t.sim().now() - clock_stopped > 30 * US)
      t.bench.sources[3]->stop_clock(false);
    if (clock_held && clock_stopped && generation_changes(clockless, 0) >= 1 && generation_changes(clockless, 1) >= 1) {
      clock_held = false;
      clockless.sending = true;
    }
  }
  t.expect(reset_sent && clock_stopped && !clock_held, "the lane reset or the clock loss did not take place");
  finish_traffic(t, 3 * MS);

  // then a job whose second frame never comes ends by the job timeout
  t.bench.write(REG_JOB_TIMEOUT, 30);
  Job* stuck = resetting.submit(web_text(t, 1500), false, 1);
  bool stuck_held = true;
  resetting.hold = [&](const Job& job, int index) { return stuck_held && &job == stuck && index == 1; };
  t.sim().run_until([&] { return stuck->ended; }, 300 * US);
  stuck_held = false;
  t.bench.write(REG_JOB_TIMEOUT, 2000);
  finish_traffic(t, 3 * MS);
  for (auto [job, status] : {std::pair<Job*, int>{gap_job, 1}, {reset_job, 2}, {stuck, 3}, {clock_job, 4}})
    t.expect(job->ended && (job->status & 0x7F) == status,
             format("job %08X ended %s status %02X, expected %02X", job->tag, job->ended ? "with" : "never,", job->status, status));

  t.expect(t.bench.read(REG_ID) == 0x4D420001, "ID");
  t.expect(t.bench.read(REG_CONTROL) == 0xF0, "CONTROL reset value");
  t.expect(t.bench.read(REG_JOB_TIMEOUT) == 2000, "JOB_TIMEOUT");
  t.expect(t.bench.read(REG_IRQ_ENABLE) == 0, "IRQ_ENABLE reset value");
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect((status & 0xF3F7) == (0x03F0u | t.bench.expected_dictionary_state), format("STATUS %08X", status));
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %08X, expected %02X", load, t.bench.expected_load_status));
  t.bench.read(0x0060, ACCESS_NO_REGISTER);
  t.bench.read(0x0600, ACCESS_NO_REGISTER);

  const char* abort_names[4] = {"ABORT_GAP", "ABORT_RESET", "ABORT_TIMEOUT", "ABORT_CLOCK"};
  for (int i = 0; i < 4; i++) {
    uint32_t counted = t.bench.read(aborts[i]) - aborts_before[i], seen = abort_count(t, uint8_t(i + 1));
    t.expect(counted == seen && seen >= 1, format("%s counted %u, the hosts saw %u end commands with status %02X",
                                                  abort_names[i], counted, seen, i + 1));
  }

  uint64_t ended = 0, consumed = 0;
  for (int n = 0; n < 4; n++) {
    Host& host = t.host(n);
    uint64_t credit_before = host.credit_frames, frames_before = host.card_frames;
    uint32_t values[13];
    for (int r = 0; r < 13; r++) values[r] = port_read(t, n, 4 * r);
    const Mac& mac = host.config.card_mac;
    t.expect(values[0] == (uint32_t(mac.bytes[0]) << 8 | mac.bytes[1]), format("port %d PORT_MAC_HI %08X", n, values[0]));
    uint64_t committed = host.frames_sent - host.frames_corrupted;
    t.expect(values[2] == committed, format("port %d RX_FRAMES %u, host sent %llu good frames", n, values[2], (unsigned long long)committed));
    t.expect(values[3] == host.frames_corrupted, format("port %d RX_FCS_ERRORS %u, expected %llu", n, values[3], (unsigned long long)host.frames_corrupted));
    t.expect(values[4] == 0, format("port %d RX_DROPPED %u", n, values[4]));
    t.expect(values[5] == host.gap_reports.size(), format("port %d RX_GAPS %u, %zu gap reports", n, values[5], host.gap_reports.size()));
    t.expect(values[6] >= frames_before && values[6] <= host.card_frames + 1,
             format("port %d TX_FRAMES %u, host received %llu..%llu", n, values[6], (unsigned long long)frames_before, (unsigned long long)host.card_frames));
    t.expect(values[7] >= credit_before && values[7] <= host.credit_frames + 1,
             format("port %d TX_CREDIT_FRAMES %u, host received %llu..%llu", n, values[7], (unsigned long long)credit_before, (unsigned long long)host.credit_frames));
    uint32_t losses = n == 3 ? 1 : 0;
    t.expect(values[8] == losses, format("port %d CLOCK_LOSSES %u, expected %u", n, values[8], losses));
    uint32_t lane_state = values[9];
    t.expect((lane_state & 15) == uint32_t(host.lane(0).generation) && ((lane_state >> 4) & 15) == uint32_t(host.lane(1).generation) &&
                 (lane_state >> 16) == host.lane(0).committed,
             format("port %d LANE_STATE %08X, host lane 0 at generation %d offset %04X", n, lane_state, host.lane(0).generation, host.lane(0).committed));
    t.expect(values[10] - binds_before[n] == host.jobs_ended,
             format("port %d JOB_BINDS counted %u, the host saw %llu end commands", n, values[10] - binds_before[n],
                    (unsigned long long)host.jobs_ended));
    t.expect(values[11] - gaps_before[n] == host.gap_reports.size(),
             format("port %d GAP_REPORTS counted %u, the host saw %zu", n, values[11] - gaps_before[n], host.gap_reports.size()));
    t.expect(values[12] - resets_before[n] == host.lane_reset_frames,
             format("port %d RX_LANE_RESETS counted %u, the host sent %llu", n, values[12] - resets_before[n],
                    (unsigned long long)host.lane_reset_frames));
    ended += host.jobs_ended;
    for (auto& entry : host.jobs)
      if (entry.second->ended) consumed += entry.second->count;
  }
  uint64_t engine_jobs = 0, engine_bytes = 0;
  for (int e = 0; e < t.bench.engines; e++) {
    uint32_t values[6];
    for (int r = 0; r < 6; r++) values[r] = t.bench.read(engine_register(e, 4 * r));
    engine_jobs += values[0];
    engine_bytes += values[1];
  }
  if (t.bench.engines < 8) t.bench.read(engine_register(t.bench.engines, ENG_JOBS), ACCESS_NO_REGISTER);
  t.expect(engine_jobs == ended, format("ENG_JOBS add up to %llu, hosts saw %llu ends", (unsigned long long)engine_jobs, (unsigned long long)ended));
  t.expect(engine_bytes == consumed, format("ENG_BYTES add up to %llu, ends report %llu", (unsigned long long)engine_bytes, (unsigned long long)consumed));

  // a transaction cut short is reported by the next one
  bool done = false;
  t.bench.spi->queue(false, REG_ID, 0, [&](const Access&) { done = true; }, 20);
  t.sim().run_until([&] { return done; }, 20 * US);
  t.bench.read(REG_ID, ACCESS_MALFORMED);
  t.expect(t.bench.read(REG_ID) == 0x4D420001, "ID after a malformed transaction");
}

uint16_t mdio_access(TestContext& t, bool read, int bus, int phy, int reg, uint16_t data) {
  uint32_t command = 1u << 31 | (read ? 1u << 30 : 0) | uint32_t(bus) << 28 | uint32_t(phy) << 21 | uint32_t(reg) << 16 | data;
  t.bench.write(REG_MDIO_CMD, command);
  Time end = t.sim().now() + 200 * US;
  while (t.sim().now() < end)
    if (!(t.bench.read(REG_MDIO_CMD) & (1u << 31))) break;
  if (t.bench.read(REG_MDIO_CMD) & (1u << 31)) t.fail("MDIO_CMD still busy after 200 us");
  return uint16_t(t.bench.read(REG_MDIO_DATA));
}

void test_mdio(TestContext& t) {
  for (int bus = 0; bus < 2; bus++) {
    MdioBus& model = bus ? *t.bench.mdio_right : *t.bench.mdio_left;
    for (int phy = 1; phy <= 2; phy++) {
      uint16_t id = mdio_access(t, true, bus, phy, 3, 0);
      t.expect(id == (0x5C00 | phy), format("bus %d PHY %d register 3 read %04X", bus, phy, id));
    }
    uint16_t value = uint16_t(t.rng.range(1, 0xFFFF));
    mdio_access(t, false, bus, 2, 4, value);
    t.expect(model.reg(1, 4) == value, format("bus %d PHY 2 register 4 holds %04X after writing %04X", bus, model.reg(1, 4), value));
    uint16_t back = mdio_access(t, true, bus, 2, 4, 0);
    t.expect(back == value, format("bus %d PHY 2 register 4 read back %04X, wrote %04X", bus, back, value));
    t.expect(model.min_mdc_period >= 400 * NS, "MDC faster than 2.5 MHz");
  }
  MdioBus& other = *t.bench.mdio_left;
  t.expect(other.reads == 3 && other.writes == 1, format("left bus saw %llu reads and %llu writes", (unsigned long long)other.reads, (unsigned long long)other.writes));
}

// boots with a damaged image somewhere; the traffic shows which image is in use
void test_boot_image(TestContext& t) {
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect((status & 3) == t.bench.expected_dictionary_state,
           format("STATUS dictionary field %u, expected %u", status & 3, t.bench.expected_dictionary_state));
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %08X, expected %02X", load, t.bench.expected_load_status));
  for (int n = 0; n < 4; n++) traffic(t, n, 2, 0.0);
  finish_traffic(t, 3 * MS);
  t.note(format("dictionary load took %.2f ms", t.bench.load_time / 1e9));
}

}  // namespace

// rate runs

// responses of one corpus part with sizes in [low, high], in a seeded random order
JobSource corpus_source(TestContext& t, const std::string& part, size_t low, size_t high) {
  if (!t.corpus) {
    t.fail("no corpus given (--corpus, written by make corpus-gen)");
    return [] { return std::vector<uint8_t>(); };
  }
  auto chosen = std::make_shared<std::vector<const Corpus::Entry*>>(t.corpus->select(part, low, high));
  if (chosen->empty()) {
    t.fail(format("the corpus has no %s response of %zu to %zu bytes", part.c_str(), low, high));
    return [] { return std::vector<uint8_t>(); };
  }
  auto rng = std::make_shared<Rng>(t.rng.next());
  Corpus* corpus = t.corpus;
  return [chosen, rng, corpus] { return corpus->read(*(*chosen)[size_t(rng->range(0, int64_t(chosen->size()) - 1))]); };
}

// the evaluation mix without its few responses over 100 KB, which would hold one engine for milliseconds
JobSource evaluation_mix(TestContext& t) { return corpus_source(t, "eval", 0, 65535); }

EngineSnapshot read_engines(TestContext& t) {
  EngineSnapshot snapshot;
  for (int e = 0; e < 8; e++) snapshot.idle[e] = t.bench.engine_idle_time[e];
  for (int e = 0; e < t.bench.engines; e++) {
    std::array<uint32_t, 6> values{};
    for (int r = 0; r < 6; r++) values[size_t(r)] = t.bench.read(engine_register(e, 4 * r));
    snapshot.values.push_back(values);
  }
  return snapshot;
}

PortSnapshot port_snapshot(TestContext& t, int n) {
  Host& host = t.host(n);
  PortSnapshot snapshot;
  snapshot.at = t.sim().now();
  snapshot.job_bytes = host.job_bytes_sent;
  snapshot.lane_bytes = host.data_bytes_sent;
  snapshot.wire_bytes = host.wire_bytes_sent;
  snapshot.frames = host.frames_sent;
  snapshot.idle_credit = host.idle_for_credit;
  snapshot.idle_data = host.idle_for_data;
  snapshot.idle_other = host.idle_other;
  for (int l = 0; l < 2; l++) snapshot.consumed[l] = host.lane(l).consumed;
  return snapshot;
}

// a port is at line rate when it carries 118 of the 120.3 MB/s that full frames allow. Frames of one job
// only can be short, so the bar follows the wire's own limit for the frames that were sent.
bool check_port_rate(TestContext& t, int n, const PortSnapshot& before, const PortSnapshot& after, bool check) {
  double seconds = double(after.at - before.at) / 1e12;
  double job_rate = double(after.job_bytes - before.job_bytes) / seconds / 1e6;
  double lane_rate = double(after.lane_bytes - before.lane_bytes) / seconds / 1e6;
  double wire = double(after.wire_bytes - before.wire_bytes);
  double ceiling = wire > 0 ? double(after.job_bytes - before.job_bytes) / wire * 125.0 : 0;
  double bar = std::min(118.0, ceiling * 118.0 / 120.3);
  double idle_credit = double(after.idle_credit - before.idle_credit) * 8e-9 / seconds * 100;
  double idle_data = double(after.idle_data - before.idle_data) * 8e-9 / seconds * 100;
  double idle_other = double(after.idle_other - before.idle_other) * 8e-9 / seconds * 100;
  double consumed[2];
  for (int l = 0; l < 2; l++) consumed[l] = double(after.consumed[l] - before.consumed[l]) / seconds / 1e6;
  printf("  port %d: %.1f MB/s of job bytes (%.1f of lane data) over %.0f us, %llu frames, wire limit %.1f, bar %.1f%s; "
         "lanes read at %.1f and %.1f MB/s; line idle for credit %.1f%%, for data %.1f%%, otherwise %.1f%%\n",
         n, job_rate, lane_rate, seconds * 1e6, (unsigned long long)(after.frames - before.frames), ceiling, bar,
         check ? "" : " (not checked)", consumed[0], consumed[1], idle_credit, idle_data, idle_other);
  if (!check) return true;
  return t.expect(job_rate >= bar, format("port %d carried %.1f MB/s of job bytes, the bar is %.1f", n, job_rate, bar));
}

bool report_engines(TestContext& t, const EngineSnapshot& before, const EngineSnapshot& after, Time window, int min_jobs) {
  double cycles = double(window) / 1e12 * 90e6;
  bool ok = true;
  for (size_t e = 0; e < after.values.size(); e++) {
    uint32_t delta[6];
    for (int r = 0; r < 6; r++) delta[r] = after.values[e][size_t(r)] - before.values[e][size_t(r)];
    double idle = double(after.idle[e] - before.idle[e]) / double(window) * 100;
    printf("  engine %zu: %u jobs, %u bytes (%.1f MB/s); cycles lost to verify %.1f%%, input %.1f%%, output %.1f%%, "
           "job %.1f%%; job_idle high %.1f%%; %.2f cycles a byte while not idle\n",
           e, delta[0], delta[1], double(delta[1]) / (double(window) / 1e12) / 1e6, delta[2] / cycles * 100,
           delta[3] / cycles * 100, delta[4] / cycles * 100, delta[5] / cycles * 100, idle,
           delta[1] ? cycles * (1 - idle / 100) / delta[1] : 0.0);
    if (int(delta[0]) < min_jobs) ok = false;
  }
  return ok;
}

uint32_t drops(TestContext& t, int n) { return port_read(t, n, RX_DROPPED) + port_read(t, n, RX_FCS_ERRORS); }

// keeps at least six jobs and 24 KB queued on every port that has a source. The bytes matter for short
// jobs, because the queue is topped up every 20 us and a port sends 2.4 KB in that time.
void feed(TestContext& t, std::vector<JobSource>& sources) {
  for (int n = 0; n < 4; n++)
    if (sources[size_t(n)])
      while (t.host(n).queued_jobs(0) + t.host(n).queued_jobs(1) < 6 || t.host(n).queued_bytes() < 24576) {
        std::vector<uint8_t> data = sources[size_t(n)]();
        if (data.empty()) return;
        t.host(n).submit(std::move(data), false);
      }
}

void rate_hosts(TestContext& t) {
  for (int n = 0; n < 4; n++) {
    HostConfig& config = t.host(n).config;
    config.turnaround = t.long_run ? 80 * US : 0;
    config.min_lane_data = config.max_lane_data = 1480;
  }
}

// runs the sources until every engine has run min_jobs jobs in the window, between the two lengths
Time run_window(TestContext& t, std::vector<JobSource>& sources, const EngineSnapshot& first, Time min_length,
                Time max_length, int min_jobs, const std::function<void(Time)>& during) {
  Time start = t.sim().now();
  Time next_look = start + min_length;
  for (;;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
    Time elapsed = t.sim().now() - start;
    if (during) during(elapsed);
    if (!t.bench.checker.ok() && t.bench.checker.failures() > 20) break;
    if (elapsed >= max_length) break;
    if (t.sim().now() >= next_look) {
      bool enough = true;
      for (int e = 0; e < t.bench.engines && enough; e++) {
        enough = t.bench.read(engine_register(e, ENG_JOBS)) - first.values[size_t(e)][0] >= uint32_t(min_jobs);
        feed(t, sources);
      }
      if (enough) break;
      next_look = t.sim().now() + 200 * US;
    }
  }
  return t.sim().now() - start;
}

// every port at line rate, with the host acting on each report after its turnaround budget
void run_line_rate(TestContext& t, JobSource source) {
  rate_hosts(t);
  std::vector<JobSource> sources(4, source);
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  for (Time warm = t.sim().now() + 200 * US; t.sim().now() < warm;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  int min_jobs = t.long_run ? 20 : 2;
  // the 48 engine register reads take about 320 us, so they come before the window and its last top-up
  EngineSnapshot engines_before = read_engines(t);
  feed(t, sources);
  PortSnapshot before[4], after[4];
  for (int n = 0; n < 4; n++) before[n] = port_snapshot(t, n);
  Time window = run_window(t, sources, engines_before, scaled(t, 400 * US, 3 * MS), scaled(t, 600 * US, 8 * MS), min_jobs);
  for (int n = 0; n < 4; n++) after[n] = port_snapshot(t, n);
  EngineSnapshot engines_after = read_engines(t);
  for (int n = 0; n < 4; n++) check_port_rate(t, n, before[n], after[n], true);
  bool enough = report_engines(t, engines_before, engines_after, window, min_jobs);
  t.expect(enough, format("some engine ran fewer than %d jobs in the %.0f us window", min_jobs, window / 1e6));

  // the turnaround stays as it is, because a report applied early would overtake the queued ones
  finish_traffic(t, scaled(t, 3 * MS, 20 * MS));
  for (int n = 0; n < 4; n++) {
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
}

namespace {

void test_line_rate(TestContext& t) { run_line_rate(t, evaluation_mix(t)); }
void test_line_rate_random(TestContext& t) { run_line_rate(t, corpus_source(t, "incompressible", 0, 65535)); }

// one port with responses over 64 KB only and one with responses under 1 KB only, the others on the evaluation mix
void test_unequal_load(TestContext& t) {
  rate_hosts(t);
  std::vector<JobSource> sources = {corpus_source(t, "eval", 65537, 1u << 30), corpus_source(t, "eval", 0, 1023),
                                    evaluation_mix(t), evaluation_mix(t)};
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  for (Time warm = t.sim().now() + 300 * US; t.sim().now() < warm;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  EngineSnapshot engines_before = read_engines(t);
  feed(t, sources);
  PortSnapshot before[4], after[4];
  for (int n = 0; n < 4; n++) before[n] = port_snapshot(t, n);
  Time window = run_window(t, sources, engines_before, scaled(t, 400 * US, 3 * MS), scaled(t, 600 * US, 6 * MS),
                           t.long_run ? 20 : 2);
  for (int n = 0; n < 4; n++) after[n] = port_snapshot(t, n);
  EngineSnapshot engines_after = read_engines(t);
  for (int n = 0; n < 4; n++) check_port_rate(t, n, before[n], after[n], n < 2);
  report_engines(t, engines_before, engines_after, window, 0);
  finish_traffic(t, scaled(t, 5 * MS, 30 * MS));
  for (int n = 0; n < 4; n++) {
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
}

// port 2 loses RXC for 50 us under full load: its cut jobs end with status 04, the others keep their rate
void test_rxc_lost_full_load(TestContext& t) {
  rate_hosts(t);
  std::vector<JobSource> sources(4, evaluation_mix(t));
  Host& host = t.host(2);
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  for (Time warm = t.sim().now() + 300 * US; t.sim().now() < warm;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  EngineSnapshot engines_before = read_engines(t);
  feed(t, sources);
  PortSnapshot before[4], after[4];
  for (int n = 0; n < 4; n++) before[n] = port_snapshot(t, n);

  // the clock stops while a job of port 2 is half sent
  std::set<uint32_t> open_at_stop;
  Time stopped_at = 0, restarted_at = 0;
  Time stop_after = scaled(t, 100 * US, 500 * US);
  auto clock = [&](Time elapsed) {
    if (stopped_at == 0 && elapsed >= stop_after) {
      for (auto& entry : host.jobs)
        if (entry.second->state == JobState::Sending || entry.second->state == JobState::Sent)
          open_at_stop.insert(entry.first);
      t.bench.sources[2]->stop_clock(true);
      stopped_at = t.sim().now();
      t.note("port 2 receive clock stopped");
    }
    if (stopped_at != 0 && restarted_at == 0 && t.sim().now() - stopped_at >= 50 * US) {
      t.bench.sources[2]->stop_clock(false);
      restarted_at = t.sim().now();
      t.note("port 2 receive clock back");
    }
  };
  Time window = run_window(t, sources, engines_before, scaled(t, 500 * US, 3 * MS), scaled(t, 700 * US, 6 * MS), 0, clock);
  for (int n = 0; n < 4; n++) after[n] = port_snapshot(t, n);
  EngineSnapshot engines_after = read_engines(t);
  for (int n : {0, 1, 3}) check_port_rate(t, n, before[n], after[n], true);
  check_port_rate(t, 2, before[2], after[2], false);
  report_engines(t, engines_before, engines_after, window, 0);

  // port 2 after both lanes have started their new generations
  t.expect(generation_changes(host, 0) == 1 && generation_changes(host, 1) == 1,
           format("port 2 lanes changed generation %d and %d times, expected once each", generation_changes(host, 0),
                  generation_changes(host, 1)));
  Time recovered = 0;
  for (auto& change : host.generation_changes) recovered = std::max(recovered, change.time);
  Time settle = recovered + 200 * US;
  while (t.sim().now() < settle) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  PortSnapshot resumed = port_snapshot(t, 2);
  for (Time end = t.sim().now() + scaled(t, 300 * US, 1 * MS); t.sim().now() < end;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  printf("  port 2 from %.0f us after its new generations:\n", (settle - recovered) / 1e6);
  check_port_rate(t, 2, resumed, port_snapshot(t, 2), true);

  finish_traffic(t, scaled(t, 5 * MS, 30 * MS));
  int cut = 0;
  for (uint32_t tag : open_at_stop) {
    Job& job = *host.jobs[tag];
    if (!job.ended) continue;
    uint8_t status = job.status & 0x7F;
    t.expect(status == 0 || status == 4, format("job %08X open at the clock loss ended with %02X", tag, job.status));
    cut += status == 4;
  }
  t.note(format("%zu jobs of port 2 open at the clock loss, %d ended with status 04", open_at_stop.size(), cut));
  t.expect(cut >= 1, "no job of port 2 ended with status 04");
  for (int n : {0, 1, 3}) {
    for (int l = 0; l < 2; l++)
      t.expect(generation_changes(t.host(n), l) == 0, format("port %d lane %d changed generation", n, l));
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
}

// single-frame jobs lost as the first of three on lane 0 and the middle of three on lane 1
void test_gap_single_frame_job(TestContext& t) {
  Host& host = t.host(1);
  host.config.max_lane_data = host.config.min_lane_data = 1480;
  Job* first[3];
  Job* middle[3];
  for (int i = 0; i < 3; i++) {
    first[i] = host.submit(web_text(t, size_t(t.rng.range(200, 900))), false, 0);
    middle[i] = host.submit(web_text(t, size_t(t.rng.range(200, 900))), false, 1);
  }
  host.corrupt = [&](const Job& job, int, bool, bool) { return &job == first[0] || &job == middle[1]; };
  for (int n : {0, 2, 3}) traffic(t, n, 2);
  finish_traffic(t, 3 * MS);

  for (Job* lost : {first[0], middle[1]}) {
    t.expect(!lost->ended && lost->state == JobState::Failed, format("lost job %08X was not failed", lost->tag));
    int named = 0;
    for (auto& gap : host.gap_reports)
      named += gap.lane == lost->lane && gap.from == lost->first_offset && gap.to == lost->end_offset;
    t.expect(named == 1, format("no single gap report names lane %d %04X..%04X", lost->lane, lost->first_offset,
                                lost->end_offset));
  }
  for (Job* job : {first[1], first[2], middle[0], middle[2]})
    t.expect(job->ended && (job->status & 0x7F) == 0, format("job %08X ended with %02X", job->tag, job->status));
  t.expect(host.gap_reports.size() == 2, format("%zu gap reports, expected 2", host.gap_reports.size()));
}

// the last frame of a two-frame job is lost and the next job shows the gap
void test_gap_report_before_end(TestContext& t) {
  Host& host = t.host(2);
  host.config.max_lane_data = host.config.min_lane_data = 800;
  Job* cut = host.submit(web_text(t, 1200), false, 0);
  Job* next = host.submit(web_text(t, 600), false, 0);
  host.corrupt = [&](const Job& job, int, bool, bool last) { return &job == cut && last; };
  for (int n : {0, 1, 3}) traffic(t, n, 2);
  finish_traffic(t, 3 * MS);
  t.expect(cut->ended && (cut->status & 0x7F) == 0x01 && cut->state == JobState::Ended,
           format("job with the lost last frame: %s, status %02X", cut->ended ? "ended" : "no end", cut->status));
  t.expect(cut->count == 792, format("it consumed %u bytes, its first frame holds 792", cut->count));
  t.expect(next->ended && (next->status & 0x7F) == 0, format("the next job ended with %02X", next->status));
  bool named = host.gap_reports.size() == 1 && cut->frames.size() == 2 &&
               host.gap_reports[0].from == cut->frames[1].offset && host.gap_reports[0].to == cut->end_offset;
  t.expect(named, format("%zu gap reports, expected one for the lost frame", host.gap_reports.size()));
  if (!host.gap_reports.empty() && cut->ended)
    t.note(format("gap report at %.3f us, end command at %.3f us", host.gap_reports[0].time / 1e6, cut->ended_at / 1e6));
}

// jobs sent whole while RXC is stopped are failed at the new generation and sent again
void test_rxc_loss_unsent_jobs(TestContext& t) {
  Host& host = t.host(1);
  traffic(t, 1, 2, 0.1, 0);
  traffic(t, 1, 2, 0.1, 1);
  for (int n : {0, 2, 3}) traffic(t, n, 3);
  t.sim().run_until([&] { return host.quiet(); }, 2 * MS);
  t.bench.sources[1]->stop_clock(true);
  std::vector<Job*> unsent;
  for (int i = 0; i < 4; i++) unsent.push_back(host.submit(web_text(t, size_t(t.rng.range(100, 1400))), false, i % 2));
  t.sim().run_until([&] { return unsent.back()->state == JobState::Sent; }, 200 * US);
  t.sim().run_for(30 * US);
  t.bench.sources[1]->stop_clock(false);
  finish_traffic(t, 4 * MS);
  for (Job* job : unsent)
    t.expect(!job->ended && job->failed_by_generation,
             format("job %08X sent while RXC was stopped: %s", job->tag, job->ended ? "got an end command" : "not failed at the new generation"));
  t.expect(generation_changes(host, 0) == 1 && generation_changes(host, 1) == 1, "port 1 lanes did not both change generation once");
}

// the end command of a job cut by a lane reset waits in the transmit FIFO behind another lane's output
void test_generation_after_fifo(TestContext& t) {
  Host& host = t.host(0);
  host.config.max_lane_data = host.config.min_lane_data = 1000;
  for (int i = 0; i < (t.long_run ? 10 : 5); i++) host.submit(make_content(t.rng, Content::Random, 12000), false, 1);
  t.sim().run_until([&] { return host.data_frames >= 2; }, 1 * MS);
  Job* cut = host.submit(web_text(t, 2600), false, 0);
  host.corrupt = [&](const Job& job, int, bool, bool last) { return &job == cut && last; };
  finish_traffic(t, scaled(t, 4 * MS, 10 * MS));
  t.expect(cut->ended && (cut->status & 0x7F) == 0x02, format("cut job ended %s status %02X", cut->ended ? "with" : "never,", cut->status));
  t.expect(!host.generation_changes.empty() && cut->ended && cut->ended_at <= host.generation_changes.front().time,
           "the end command of the cut job did not arrive before the new generation");
  t.expect(host.lane(0).resets >= 1, "no lane reset was sent");
}

// RXC stops after the first frame of a two-frame job, whose second frame must never be sent
void test_lane_end_mid_job(TestContext& t) {
  Host& host = t.host(3);
  host.config.max_lane_data = host.config.min_lane_data = 1000;
  Job* job = host.submit(web_text(t, 1500), false, 0);
  bool held = true;
  host.hold = [&](const Job& which, int index) { return held && &which == job && index == 1; };
  for (int n : {0, 1, 2}) traffic(t, n, 2);
  t.sim().run_until([&] { return job->frames.size() == 1 && host.lane(0).committed == host.lane(0).next_offset; }, 300 * US);
  t.sim().run_for(5 * US);
  t.bench.sources[3]->stop_clock(true);
  t.sim().run_for(30 * US);
  t.bench.sources[3]->stop_clock(false);
  t.sim().run_until([&] { return generation_changes(host, 0) >= 1; }, 500 * US);
  held = false;
  t.sim().run_for(50 * US);
  t.expect(job->ended && (job->status & 0x7F) == 0x04 && job->count == 992,
           format("the cut job ended %s status %02X after %u bytes, expected 04 after 992", job->ended ? "with" : "never,",
                  job->status, job->count));
  t.expect(job->frames.size() == 1, "the host sent the second frame of a job that had ended");
  traffic(t, 3, 2, 0.1, 0);
  finish_traffic(t, 3 * MS);
}

// a reload while jobs end all the time, each job matching the image it started with
void test_reload_ending_job(TestContext& t) {
  Time end = t.sim().now() + 60 * MS;
  bool requested = false;
  Time started = t.sim().now();
  while (t.sim().now() < end) {
    for (int n = 0; n < 4; n++)
      while (t.host(n).open_jobs() < 6) t.host(n).submit(web_text(t, size_t(t.rng.range(60, 600))), false);
    t.sim().run_for(10 * US);
    if (!requested && t.sim().now() - started > 100 * US) {
      t.bench.flash->write(mbr::kFlashUpdateDict, t.bench.image_bytes[2]);
      // the new epoch starts when the write has reached the card, not when it was queued
      t.bench.spi->queue(true, REG_CONTROL, 0x1F0,
                         [&](const Access&) { t.bench.set_dictionary({nullptr, &t.bench.images[2]}); });
      requested = true;
    }
    if (requested && t.bench.image_used[2] > 20) break;
  }
  finish_traffic(t, 5 * MS);
  t.note(format("jobs by image: old %llu, new %llu", (unsigned long long)t.bench.image_used[0],
                (unsigned long long)t.bench.image_used[2]));
  t.expect(t.bench.image_used[0] > 0 && t.bench.image_used[2] > 0, "jobs did not run on both images");
}

// The four reset tests again with the reset synchronizers of one unit a cycle late against the
// others, or a cycle early. The short set holds the control unit, port 0, engine 0, the dispatcher
// and the dictionary, the long set the other ports and engines and seeded random patterns. Port
// disable releases one synchronizer alone, so it has only the late case.
std::vector<TestCase> reset_skew_variants() {
  struct Base {
    const char* name;
    Boot boot;
    void (*run)(TestContext&);
    std::vector<std::string> units;
    bool early;
    int random;
  };
  std::vector<std::string> every_unit = skew_units(8);
  std::vector<Base> bases = {
      {"engine_reset", Boot::NoDictionary, test_engine_reset, every_unit, true, 2},
      {"transmit_reset", Boot::NoDictionary, test_transmit_reset, {"control", "port0", "port1", "port2", "port3"}, true, 2},
      {"board_reset", Boot::NoDictionary, test_board_reset, every_unit, true, 4},
      {"port_disable", Boot::Dictionary, test_port_disable, {"port1"}, false, 0},
  };
  std::set<std::string> in_short = {"control", "port0", "port1", "engine0", "dispatcher", "dictionary"};

  std::vector<TestCase> variants;
  for (auto& base : bases) {
    for (auto& unit : base.units)
      for (bool early : {false, true}) {
        if (early && !base.early) continue;
        std::string name = format("%s_skew_%s_%s", base.name, unit.c_str(), early ? "early" : "late");
        std::string summary = format("%s with the resets of %s a cycle %s than the others", base.name, unit.c_str(),
                                     early ? "earlier" : "later");
        bool short_set = in_short.count(unit) && !(unit == "port1" && std::string(base.name) != "port_disable");
        variants.push_back({name, base.boot, short_set, summary, base.run, (early ? "-" : "") + unit});
      }
    for (int r = 1; r <= base.random; r++)
      variants.push_back({format("%s_skew_random%d", base.name, r), base.boot, false,
                          format("%s with each reset synchronizer a cycle late or not at random", base.name), base.run,
                          "random"});
  }
  return variants;
}

}  // namespace

const std::vector<TestCase>& test_cases() {
  static const std::vector<TestCase> cases = {
      {"smoke", Boot::Dictionary, true, "one job per port", test_smoke},
      {"busy_ports", Boot::Dictionary, true, "all ports, both lanes, several jobs in flight", test_busy_ports},
      {"short_frames", Boot::Dictionary, true, "frames of 1 to 48 bytes, jobs of 0 to 400 bytes", test_short_frames},
      {"host_stalls", Boot::Dictionary, true, "hosts pause at random between frames", test_host_stalls},
      {"fcs_last_frame", Boot::Dictionary, true, "lost last frame, lane timeout, lane reset", test_fcs_last_frame},
      {"fcs_first_frame", Boot::Dictionary, true, "lost first frame of a three-frame job", test_fcs_first_frame},
      {"fcs_lost_single", Boot::Dictionary, true, "lost single-frame job between two others", test_fcs_lost_single},
      {"job_timeout", Boot::Dictionary, true, "a silent host and JOB_TIMEOUT", test_job_timeout},
      {"engine_reset", Boot::NoDictionary, true, "CONTROL bit 0 in mid-traffic, accesses around the release", test_engine_reset},
      {"engine_reset_reload", Boot::Dictionary, false, "CONTROL bit 0 in mid-traffic with the dictionary reloaded after it",
       test_engine_reset},
      {"transmit_reset", Boot::NoDictionary, true, "CONTROL bit 1 in mid-traffic, first frame after the release",
       test_transmit_reset},
      {"rx_reset_first_cycle", Boot::NoDictionary, true, "frame starting in the first rx_clk cycle after a port disable",
       test_rx_reset_first_cycle},
      {"board_reset", Boot::NoDictionary, true, "board reset in mid-traffic, access in the first cycle after", test_board_reset},
      {"port_disable", Boot::Dictionary, true, "port 1 disabled and enabled in mid-traffic", test_port_disable},
      {"rxc_lost", Boot::Dictionary, true, "receive clock lost in mid-job and back", test_rxc_lost},
      {"tb_engine_reset_rxc_stopped", Boot::NoDictionary, true, "engine reset while one receive clock is stopped",
       test_engine_reset_rxc_stopped},
      {"credit_edge", Boot::NoDictionary, true, "frame ending at the credit limit, consumed offset 2 mod 4", test_credit_edge,
       "", true},
      {"tb_gap_single_frame_job", Boot::Dictionary, true, "lost single-frame jobs, first of three and middle of three",
       test_gap_single_frame_job},
      {"tb_credit_word_rounding", Boot::NoDictionary, true, "frame at the credit limit after a clock loss at offset 2 mod 4",
       test_credit_word_rounding, "", true},
      {"tb_gap_report_before_end", Boot::Dictionary, true, "end command with status gap after the gap report",
       test_gap_report_before_end},
      {"tb_rxc_loss_unsent_jobs", Boot::Dictionary, true, "jobs sent while RXC is stopped fail at the new generation",
       test_rxc_loss_unsent_jobs},
      {"tb_rxc_loss_queued_jobs", Boot::Dictionary, true, "complete and partial jobs queued at a clock loss end first",
       test_rxc_lost},
      {"tb_lane_reset_end_order", Boot::Dictionary, true, "end command of a lane-reset job before the new generation",
       test_fcs_last_frame},
      {"tb_generation_after_fifo", Boot::Dictionary, true, "end command waiting in the transmit FIFO at a lane reset",
       test_generation_after_fifo},
      {"tb_lane_end_mid_job", Boot::Dictionary, true, "no continuation frame after a job cut by a clock loss",
       test_lane_end_mid_job},
      {"tb_reload_ending_job", Boot::Dictionary, false, "reload while jobs keep ending", test_reload_ending_job},
      {"reload", Boot::Dictionary, false, "reloads under traffic, a good and then a corrupt update", test_reload},
      {"epoch_wrap", Boot::Dictionary, true, "more than 64 jobs through one engine", test_epoch_wrap},
      {"far_match", Boot::Dictionary, true, "copies at distance 8,096 under verify load", test_far_match},
      {"spi_counters", Boot::Dictionary, true, "every counter and register over SPI", test_spi_counters},
      {"mdio", Boot::Dictionary, true, "MDIO read and write on both buses", test_mdio},
      {"boot_golden", Boot::Golden, false, "update image with a bad CRC, golden image used", test_boot_image},
      {"boot_golden_header", Boot::GoldenHeader, true, "update image with a bad header, golden image used", test_boot_image},
      {"boot_golden_verify", Boot::GoldenVerify, false, "update image with a verify entry outside the format, golden image used",
       test_boot_image},
      {"boot_corrupt_golden", Boot::CorruptGolden, false, "good update beside a corrupt golden image", test_boot_image},
      {"boot_no_dictionary", Boot::NoDictionary, true, "both images corrupt, dictionary off", test_boot_image},
      {"line_rate", Boot::Dictionary, false, "four ports at line rate on web text", test_line_rate},
      {"line_rate_random", Boot::Dictionary, false, "four ports at line rate on incompressible data", test_line_rate_random},
      {"unequal_load", Boot::Dictionary, false, "one port with responses over 64 KB, one with responses under 1 KB",
       test_unequal_load},
      {"rxc_lost_full_load", Boot::Dictionary, false, "port 2 loses RXC for 50 us with every port at line rate",
       test_rxc_lost_full_load},
  };
  static const std::vector<TestCase> all = [] {
    std::vector<TestCase> list = cases;
    for (auto& test : rate_test_cases()) list.push_back(test);
    for (auto& variant : reset_skew_variants()) list.push_back(variant);
    for (auto& test : flash_test_cases()) list.push_back(test);
    for (auto& test : generation_test_cases()) list.push_back(test);
    for (auto& test : lane_test_cases()) list.push_back(test);
    return list;
  }();
  return all;
}

}  // namespace tb
