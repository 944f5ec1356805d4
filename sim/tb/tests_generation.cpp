#include <algorithm>
#include <memory>

#include "Vtb_top.h"
#include "tests.hpp"

namespace tb {

namespace {

constexpr uint32_t CONTROL_PORTS = 0xF0;
constexpr uint32_t CONTROL_ENGINE_RESET = 0x01;
constexpr uint32_t CONTROL_TRANSMIT_RESET = 0x02;
constexpr Time SPI_BIT = 100 * NS;

std::vector<uint8_t> web_text(TestContext& t, size_t size) {
  return make_content(t.rng, Content(t.rng.range(0, 3) == 3 ? 5 : t.rng.range(0, 2)), size);
}

uint32_t port_read(TestContext& t, int port, int offset) { return t.bench.read(port_register(port, offset)); }

uint32_t read_when_ready(TestContext& t, uint16_t address, Time timeout) {
  Time end = t.sim().now() + timeout;
  while (t.sim().now() < end) {
    uint8_t status = ACCESS_NO_ANSWER;
    uint32_t value = t.bench.spi->read(address, &status);
    if (status == ACCESS_DONE) return value;
    if (status != ACCESS_IN_RESET) {
      t.fail(format("read of %04X answered status %02X while waiting for its domain", address, status));
      return value;
    }
    t.sim().run_for(5 * US);
  }
  t.fail(format("read of %04X still answered \"in reset\" after %.0f us", address, timeout / 1e6));
  return 0;
}

bool settled(const Job* job) { return job->state == JobState::Ended || job->state == JobState::Failed; }

std::string job_outcome(const Job* job) {
  if (job->state == JobState::Ended) return format("ended with status %02X", job->status);
  if (job->state == JobState::Failed) return "failed: " + job->fail_reason;
  return format("still open (%zu of %zu lane bytes sent)", job->sent, job->lane_bytes.size());
}

bool completed(const Job* job) { return job->state == JobState::Ended && (job->status & 0x7F) == 0; }

int generation_changes(const Host& host, int lane) {
  int count = 0;
  for (auto& change : host.generation_changes) count += change.lane == lane;
  return count;
}

struct Report {
  Time time;
  int port;
  int lane;
  int generation;
  uint16_t limit;
  uint16_t committed;
  bool credit() const { return offset_ahead(limit, committed); }
};

// every report that the hosts apply, in order
struct ReportLog {
  explicit ReportLog(TestContext& t) {
    for (int n = 0; n < 4; n++)
      t.host(n).on_report = [this, &t, n](int lane, int generation, uint16_t limit, uint16_t committed) {
        reports.push_back({t.sim().now(), n, lane, generation, limit, committed});
      };
  }

  std::vector<Report> reports;
};

// Once a lane has granted credit in a generation, it must accept frames of that generation, so no
// other generation may follow while no reset or clock loss happens.
void check_credit_kept(TestContext& t, const ReportLog& log, int port, int lane, Time from) {
  const Report* credited = nullptr;
  std::string sequence;
  int shown = -1;
  for (const Report& report : log.reports) {
    if (report.port != port || report.lane != lane || report.time < from) continue;
    if (report.generation != shown) {
      sequence += format(" %.3f us g%d %04X/%04X", report.time / 1e6, report.generation, report.limit, report.committed);
      shown = report.generation;
    }
    if (credited && report.generation != credited->generation) {
      t.fail(format("port %d lane %d: credit granted in generation %d at %.3f us (limit %04X, committed %04X), then "
                    "generation %d reported at %.3f us",
                    port, lane, credited->generation, credited->time / 1e6, credited->limit, credited->committed,
                    report.generation, report.time / 1e6));
      credited = nullptr;
      shown = -1;
      continue;
    }
    if (!credited && report.credit()) credited = &report;
  }
  t.note(format("port %d lane %d reports from %.3f us:%s", port, lane, from / 1e6, sequence.c_str()));
}

// a board reset with the flash erased, so the load ends a few microseconds after the release, and
// every host sends a job at its first credit
void test_board_reset_credit(TestContext& t) {
  Bench& bench = t.bench;
  ReportLog log(t);
  // every RXC keeps running, although PHY_CONTROL returns to its reset value
  bench.follow_phy_reset = false;
  bench.flash->fill(0, FlashModel::SIZE, 0xFF);
  for (int n = 0; n < 4; n++) {
    Host& host = t.host(n);
    host.config.resend_failed = false;
    host.config.min_lane_data = host.config.max_lane_data = 1480;
    host.tolerate_bad_frames = true;
    // PORT_MAC is back at its reset value, and the host sends before any register write
    host.config.card_mac = Mac{{0x02, 0x00, 0x00, 0x00, 0x00, uint8_t(n)}};
  }

  bench.top->board_rst_n = 0;
  t.sim().run_for(2 * US);
  Job* jobs[4];
  for (int n = 0; n < 4; n++) {
    t.host(n).forget_lanes();
    jobs[n] = t.host(n).submit(web_text(t, 4000), false, 0);
  }
  bench.top->board_rst_n = 1;
  Time released = t.sim().now();
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = false;

  t.sim().run_until(
      [&] {
        for (Job* job : jobs)
          if (!settled(job)) return false;
        return true;
      },
      1 * MS);

  for (int n = 0; n < 4; n++) {
    const Job* job = jobs[n];
    t.note(format("port %d: first frame %.3f us after the release, job %s", n,
                  job->first_sent_at ? (double(job->first_sent_at) - double(released)) / 1e6 : -1.0,
                  job_outcome(job).c_str()));
    t.expect(completed(job), format("port %d: the job sent at the first credit after the board reset %s", n,
                                    job_outcome(job).c_str()));
    for (int l = 0; l < 2; l++) check_credit_kept(t, log, n, l, released);
  }

  // the load, and that nothing but the board reset happened
  uint32_t status = bench.read(REG_STATUS), load = bench.read(REG_LOAD_STATUS);
  t.expect((status & 3) == 3 && load == 0x22,
           format("STATUS %08X and LOAD_STATUS %02X, expected the dictionary off and both images bad at the header",
                  status, load));
  uint32_t irq = bench.read(REG_IRQ_STATUS);
  t.expect((irq & 0x0F) == 0, format("IRQ_STATUS %08X shows a receive clock loss", irq));
  for (int n = 0; n < 4; n++) {
    uint32_t frames = port_read(t, n, RX_FRAMES), dropped = port_read(t, n, RX_DROPPED);
    uint32_t losses = port_read(t, n, CLOCK_LOSSES);
    t.expect(dropped == 0 && frames == jobs[n]->frames.size() && losses == 0,
             format("port %d: RX_FRAMES %u, RX_DROPPED %u, CLOCK_LOSSES %u after %zu frames sent, expected %zu, 0 and 0",
                    n, frames, dropped, losses, jobs[n]->frames.size(), jobs[n]->frames.size()));
  }
}

// an engine reset while port 3 has no receive clock, so the lanes of port 3 take two generations in
// a row once the clock is back
void test_clock_stopped_credit(TestContext& t) {
  Host& host = t.host(3);
  RgmiiSource& source = *t.bench.sources[3];
  ReportLog log(t);
  host.config.resend_failed = false;
  host.config.min_lane_data = host.config.max_lane_data = 1480;
  uint32_t frames_before = port_read(t, 3, RX_FRAMES), dropped_before = port_read(t, 3, RX_DROPPED);
  uint32_t losses_before = port_read(t, 3, CLOCK_LOSSES);
  int generation_at_stop = host.lane(0).generation;

  source.stop_clock(true);
  t.sim().run_for(10 * US);
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_ENGINE_RESET);
  t.sim().run_for(2 * US);
  t.bench.write(REG_CONTROL, CONTROL_PORTS);
  read_when_ready(t, REG_JOB_TIMEOUT, 1 * MS);
  t.sim().run_for(20 * US);

  // the host waits for a new generation, as one that has seen its link go down would
  Job* job = host.submit(web_text(t, 4000), false, 0);
  host.hold = [&](const Job&, int) { return host.lane(0).generation == generation_at_stop; };
  source.stop_clock(false);
  Time returned = t.sim().now();
  t.note("port 3 receive clock back");
  t.sim().run_until([&] { return settled(job); }, 1 * MS);

  t.note(format("port 3: job %s, generation %d at the clock stop, %d now", job_outcome(job).c_str(), generation_at_stop,
                host.lane(0).generation));
  t.expect(completed(job), format("port 3: the job sent at the first credit after the clock came back %s",
                                  job_outcome(job).c_str()));
  for (int l = 0; l < 2; l++) check_credit_kept(t, log, 3, l, returned);
  uint32_t frames = port_read(t, 3, RX_FRAMES) - frames_before, dropped = port_read(t, 3, RX_DROPPED) - dropped_before;
  uint32_t losses = port_read(t, 3, CLOCK_LOSSES) - losses_before;
  t.expect(dropped == 0 && frames == job->frames.size() && losses == 1,
           format("port 3: RX_FRAMES up by %u, RX_DROPPED by %u, CLOCK_LOSSES by %u after %zu frames sent, expected "
                  "%zu, 0 and 1",
                  frames, dropped, losses, job->frames.size(), job->frames.size()));
}

// The first frame of a job starts 1.0 to 6.4 us before an engine reset takes effect (eng_rst rises),
// and the reset is released by the next CONTROL write, so the frame is still on the wire when the new
// generation starts. Each round draws one lead per port.
void test_frame_across_engine_reset(TestContext& t) {
  Bench& bench = t.bench;
  ReportLog log(t);
  bool in_reset = false;
  Time asserted = 0, released = 0;
  t.sim().add_watcher([&] {
    bool now_in_reset = bench.top->eng_rst & 1;
    if (now_in_reset && !in_reset && asserted == 0) asserted = t.sim().now();
    if (!now_in_reset && in_reset && released == 0) released = t.sim().now();
    in_reset = now_in_reset;
  });
  for (int n = 0; n < 4; n++) {
    t.host(n).config.resend_failed = false;
    t.host(n).config.min_lane_data = t.host(n).config.max_lane_data = 1480;
  }

  // from the last SCK rise of the CONTROL write to eng_rst, corrected after each round
  Time effect_delay = 60 * NS;
  const double sweep[4] = {1.1, 2.8, 4.6, 6.3};
  const int rounds = 3;
  for (int round = 0; round < rounds; round++) {
    uint32_t frames_before[4], dropped_before[4];
    int generation_before[4];
    uint16_t committed_before[4];
    for (int n = 0; n < 4; n++) {
      const Host::Lane& lane = t.host(n).lane(0);
      t.expect(lane.committed == lane.next_offset && offset_ahead(lane.limit, lane.committed),
               format("round %d port %d: lane 0 not idle with credit (sent %04X, committed %04X, limit %04X)", round, n,
                      lane.next_offset, lane.committed, lane.limit));
      generation_before[n] = lane.generation;
      committed_before[n] = lane.committed;
      frames_before[n] = port_read(t, n, RX_FRAMES);
      dropped_before[n] = port_read(t, n, RX_DROPPED);
    }

    // the write starts on a free bus, and its 64th SCK rise gives the reset
    t.sim().run_for(1 * US);
    Time write_start = t.sim().now() + 8 * US;
    Time predicted = write_start + SPI_BIT / 2 + 63 * SPI_BIT + effect_delay;
    double lead[4];
    Time frame_at[4];
    Job* old_jobs[4];
    for (int n = 0; n < 4; n++) {
      lead[n] = round == 0 ? sweep[n] : 1.1 + double(t.rng.range(0, 520)) / 100.0;
      frame_at[n] = predicted - Time(lead[n] * 1e6);
      old_jobs[n] = t.host(n).submit(web_text(t, 2000), false, 0);
      t.host(n).hold = [&t, &frame_at, n](const Job&, int index) { return index == 0 && t.sim().now() < frame_at[n]; };
    }
    asserted = released = 0;
    bool written = false;
    t.sim().at(write_start, [&] {
      bench.spi->gap = 0;
      bench.spi->queue(true, REG_CONTROL, CONTROL_PORTS | CONTROL_ENGINE_RESET, nullptr);
      bench.spi->queue(true, REG_CONTROL, CONTROL_PORTS, [&](const Access&) { written = true; });
    });
    bool announced = t.sim().run_until(
        [&] {
          if (!written) return false;
          for (int n = 0; n < 4; n++)
            if (t.host(n).lane(0).generation == generation_before[n]) return false;
          return true;
        },
        1 * MS);
    bench.spi->gap = 200 * NS;
    for (int n = 0; n < 4; n++) t.host(n).hold = nullptr;
    if (!t.expect(announced && asserted != 0, format("round %d: no new generation on every port within 1 ms", round)))
      return;
    effect_delay = asserted - (write_start + SPI_BIT / 2 + 63 * SPI_BIT);
    read_when_ready(t, REG_JOB_TIMEOUT, 1 * MS);

    // the reports of the new generation before the host sends in it
    t.sim().run_for(40 * US);
    Time quiet_end = t.sim().now();
    for (int n = 0; n < 4; n++) {
      const Job* old_job = old_jobs[n];
      double measured = (double(asserted) - double(old_job->frames.empty() ? 0 : old_job->frames[0].time)) / 1e6;
      int generation = t.host(n).lane(0).generation;
      uint32_t frames = port_read(t, n, RX_FRAMES) - frames_before[n];
      uint32_t dropped = port_read(t, n, RX_DROPPED) - dropped_before[n];
      std::string committed;
      bool steady = true;
      int shown = -1;
      for (const Report& report : log.reports) {
        if (report.port != n || report.lane != 0 || report.time < asserted || report.time > quiet_end ||
            report.generation != generation)
          continue;
        if (report.committed != shown) committed += format(" %04X at %.3f us", report.committed, report.time / 1e6);
        shown = report.committed;
        steady = steady && report.committed == committed_before[n];
      }
      t.note(format("round %d port %d: frame started %.3f us before eng_rst (drawn %.2f), reset held %.3f us, "
                    "%zu frames of the job sent, generation %d to %d, committed in it:%s; RX_FRAMES +%u, RX_DROPPED +%u",
                    round, n, measured, lead[n], (double(released) - double(asserted)) / 1e6, old_job->frames.size(),
                    generation_before[n], generation, committed.c_str(), frames, dropped));
      t.expect(measured >= 1.0 && measured <= 6.4,
               format("round %d port %d: first frame started %.3f us before the engine reset, outside 1.0 to 6.4 us",
                      round, n, measured));
      t.expect(steady && !committed.empty(),
               format("round %d port %d: the new generation %d started at %04X reports committed%s before the host "
                      "sent in it",
                      round, n, generation, committed_before[n], committed.empty() ? " nothing" : committed.c_str()));
      t.expect(frames == 0 && dropped == old_job->frames.size(),
               format("round %d port %d: RX_FRAMES up by %u and RX_DROPPED by %u for %zu frames of the old "
                      "generation, expected 0 and %zu",
                      round, n, frames, dropped, old_job->frames.size(), old_job->frames.size()));
    }

    // the next job at the announced offset
    Job* next_jobs[4];
    for (int n = 0; n < 4; n++) next_jobs[n] = t.host(n).submit(web_text(t, 2000), false, 0);
    t.sim().run_until(
        [&] {
          for (Job* job : next_jobs)
            if (!settled(job)) return false;
          return true;
        },
        600 * US);
    for (int n = 0; n < 4; n++) {
      const Job* job = next_jobs[n];
      t.expect(completed(job) && job->first_offset == committed_before[n],
               format("round %d port %d: the next job, sent at %04X in generation %d, %s", round, n, job->first_offset,
                      job->generation, job_outcome(job).c_str()));
      // a lane left behind is reset, so that the next round starts clean
      const Host::Lane& lane = t.host(n).lane(0);
      if (!completed(job) || lane.committed != lane.next_offset) {
        int generation = lane.generation;
        t.host(n).reset_lane(0);
        t.sim().run_until([&] { return t.host(n).lane(0).generation != generation; }, 1 * MS);
        t.sim().run_for(20 * US);
      }
    }
  }
}

// follows tx_rst, and tells every host when a transmit reset has ended
struct TransmitResetWatch {
  explicit TransmitResetWatch(TestContext& t) {
    t.sim().add_watcher([this, &t] {
      bool now_in_reset = t.bench.top->tx_rst & 1;
      if (!now_in_reset && in_reset) {
        released = t.sim().now();
        for (int n = 0; n < 4; n++) t.host(n).transmit_reset(released);
      }
      in_reset = now_in_reset;
    });
  }

  bool in_reset = false;
  Time released = 0;
};

void tolerate_cut_frames(TestContext& t, bool tolerate) {
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = tolerate;
}

// the report of a lane in the first frame that the port ended after a time
const Report* first_report(const ReportLog& log, int port, int lane, Time after) {
  for (const Report& report : log.reports)
    if (report.port == port && report.lane == lane && report.time > after) return &report;
  return nullptr;
}

// polls a port register until it differs from a value
bool port_register_moves(TestContext& t, int port, int offset, uint32_t from, Time timeout) {
  Time end = t.sim().now() + timeout;
  while (t.sim().now() < end)
    if (port_read(t, port, offset) != from) return true;
  return false;
}

// waits until the host has sent nothing for 20 us and the lane's consumed offset has stopped
uint16_t wait_stalled(TestContext& t, int port, Time timeout) {
  Host& host = t.host(port);
  Time end = t.sim().now() + timeout;
  uint16_t consumed = uint16_t(port_read(t, port, LANE_STATE) >> 16);
  while (t.sim().now() < end) {
    uint64_t frames = host.frames_sent;
    t.sim().run_for(20 * US);
    uint16_t now_consumed = uint16_t(port_read(t, port, LANE_STATE) >> 16);
    if (now_consumed == consumed && host.frames_sent == frames) return consumed;
    consumed = now_consumed;
  }
  t.fail(format("port %d: lane 0 still moving %.0f us into the transmit reset", port, timeout / 1e6));
  return consumed;
}

// Case B: a transmit reset stalls the engine of a 20,000-byte job on lane 0 of port 1 while the host
// fills the lane, and the first frame after the reset must report the lane as it is then. Case A: an
// engine reset joins the transmit reset, and the first frame after the transmit reset must show every
// lane without credit, because every lane is flushing.
void test_tx_reset_report(TestContext& t) {
  Bench& bench = t.bench;
  ReportLog log(t);
  TransmitResetWatch watch(t);
  for (int n = 0; n < 4; n++) {
    t.host(n).config.min_lane_data = t.host(n).config.max_lane_data = 1480;
    t.host(n).config.shrink_to_credit = true;
  }

  // case B
  Host& host = t.host(1);
  const Host::Lane& lane = host.lane(0);
  uint32_t binds_before = port_read(t, 1, JOB_BINDS);
  uint32_t frames_before = port_read(t, 1, RX_FRAMES), dropped_before = port_read(t, 1, RX_DROPPED);
  Job* job = host.submit(web_text(t, 20000), false, 0);
  if (!t.expect(port_register_moves(t, 1, JOB_BINDS, binds_before, 200 * US),
                "port 1: the 20,000-byte job was not bound"))
    return;
  tolerate_cut_frames(t, true);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET);
  uint16_t limit_before = lane.limit, committed_before = lane.committed;
  int generation_before = lane.generation;

  uint16_t consumed = wait_stalled(t, 1, 400 * US);
  uint16_t expected_limit = uint16_t((consumed & ~3) + 8192);
  uint16_t expected_committed = lane.next_offset;
  uint32_t frames = port_read(t, 1, RX_FRAMES) - frames_before, dropped = port_read(t, 1, RX_DROPPED) - dropped_before;
  t.note(format("case B: engine stalled with lane 0 consumed to %04X, host at %04X of its limit %04X, last report "
                "before the reset %04X/%04X, RX_FRAMES +%u for %zu frames sent, RX_DROPPED +%u",
                consumed, lane.next_offset, lane.limit, limit_before, committed_before, frames, job->frames.size(),
                dropped));
  t.expect(frames == job->frames.size() && dropped == 0,
           format("case B: RX_FRAMES up by %u and RX_DROPPED by %u for %zu frames sent", frames, dropped,
                  job->frames.size()));
  t.expect(lane.next_offset == lane.limit, format("case B: the host filled lane 0 to %04X, short of its limit %04X",
                                                  lane.next_offset, lane.limit));
  t.expect(expected_limit != limit_before && expected_committed != committed_before,
           "case B: lane 0 did not move during the transmit reset");

  Time released_before = watch.released;
  bench.write(REG_CONTROL, CONTROL_PORTS);
  t.sim().run_until([&] { return watch.released != released_before && first_report(log, 1, 0, watch.released); },
                    200 * US);
  tolerate_cut_frames(t, false);
  const Report* first = watch.released != released_before ? first_report(log, 1, 0, watch.released) : nullptr;
  if (t.expect(first != nullptr, "case B: port 1 sent no frame within 200 us of the transmit reset")) {
    t.note(format("case B: first frame after the reset ended %.3f us after the release with generation %d, limit %04X, "
                  "committed %04X",
                  (double(first->time) - double(watch.released)) / 1e6, first->generation, first->limit,
                  first->committed));
    t.expect(first->generation == generation_before && first->limit == expected_limit &&
                 first->committed == expected_committed,
             format("case B: the first frame after the transmit reset reports lane 0 generation %d, limit %04X and "
                    "committed %04X, expected generation %d, limit %04X (consumed %04X) and committed %04X; the last "
                    "report before the reset gave %04X and %04X",
                    first->generation, first->limit, first->committed, generation_before, expected_limit, consumed,
                    expected_committed, limit_before, committed_before));
  }
  if (!bench.wait_quiet(3 * MS)) return;

  // case A
  int changes_before[4][2];
  int generations_before[4][2];
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++) {
      t.host(n).submit(web_text(t, size_t(t.rng.range(14000, 18000))), false, l);
      changes_before[n][l] = int(t.host(n).generation_changes.size());
      generations_before[n][l] = t.host(n).lane(l).generation;
    }
  t.sim().run_for(30 * US);
  tolerate_cut_frames(t, true);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET);
  uint64_t sent = 0;
  Time quiet_since = t.sim().now();
  t.sim().run_until(
      [&] {
        uint64_t now_sent = 0;
        for (int n = 0; n < 4; n++) now_sent += t.host(n).frames_sent;
        if (now_sent != sent) sent = now_sent, quiet_since = t.sim().now();
        return t.sim().now() - quiet_since > 20 * US;
      },
      400 * US);
  t.sim().run_for(40 * US);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET | CONTROL_ENGINE_RESET);
  released_before = watch.released;
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_ENGINE_RESET);
  t.sim().run_until(
      [&] {
        if (watch.released == released_before) return false;
        for (int n = 0; n < 4; n++)
          if (!first_report(log, n, 0, watch.released)) return false;
        return true;
      },
      200 * US);
  tolerate_cut_frames(t, false);
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++) {
      const Report* report = watch.released != released_before ? first_report(log, n, l, watch.released) : nullptr;
      if (!t.expect(report != nullptr, format("case A: port %d sent no frame within 200 us of the transmit reset", n)))
        continue;
      t.note(format("case A: port %d lane %d first frame after the transmit reset: generation %d, limit %04X, "
                    "committed %04X",
                    n, l, report->generation, report->limit, report->committed));
      t.expect(report->generation == generations_before[n][l] && !report->credit(),
               format("case A: the first frame of port %d after the transmit reset reports lane %d generation %d with "
                      "limit %04X and committed %04X, expected generation %d without credit while the engine reset "
                      "holds the lane",
                      n, l, report->generation, report->limit, report->committed, generations_before[n][l]));
    }

  bench.write(REG_CONTROL, CONTROL_PORTS);
  read_when_ready(t, REG_JOB_TIMEOUT, 1 * MS);
  if (bench.wait_quiet(5 * MS)) bench.all_complete();
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++) {
      int changes = 0;
      for (size_t i = size_t(changes_before[n][l]); i < t.host(n).generation_changes.size(); i++)
        changes += t.host(n).generation_changes[i].lane == l;
      t.expect(changes == 1,
               format("case A: port %d lane %d changed generation %d times, expected once", n, l, changes));
    }
}

// Lane 0 of port 2 holds a bound job that a transmit reset stalls, and 21 single-frame jobs behind it
// fill the lane's record FIFO, so a commit waits in the writer when an engine reset starts the flush.
void test_engine_reset_records_full(TestContext& t) {
  constexpr int kSmallJobs = 21;
  Bench& bench = t.bench;
  TransmitResetWatch watch(t);
  Host& host = t.host(2);
  const Host::Lane& lane = host.lane(0);
  host.config.resend_failed = false;
  host.config.lane_timeout = 1 * MS;

  // incompressible data fills the engine's output buffer soonest, which leaves the most of the job unread
  uint32_t binds_before = port_read(t, 2, JOB_BINDS);
  Job* bound = host.submit(make_content(t.rng, Content::Random, size_t(t.rng.range(4500, 5000))), false, 0);
  t.sim().run_until([&] { return !bound->frames.empty(); }, 100 * US);
  if (!t.expect(port_register_moves(t, 2, JOB_BINDS, binds_before, 200 * US), "port 2: the first job was not bound"))
    return;
  tolerate_cut_frames(t, true);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET);
  uint16_t stalled = wait_stalled(t, 2, 400 * US);

  // Nothing is read from the lane any more, so every frame from here on adds a record or, with the FIFO
  // full, merges into the commit that waits in the writer. A record leaves the FIFO only once the feed
  // has fetched past its end, a few entries ahead of the consumed offset.
  std::vector<Job*> small;
  for (int i = 0; i < kSmallJobs; i++) small.push_back(host.submit(web_text(t, size_t(t.rng.range(8, 40))), false, 0));
  t.sim().run_until([&] { return small.back()->state != JobState::Queued && small.back()->state != JobState::Sending; },
                    300 * US);
  t.sim().run_for(10 * US);
  uint16_t consumed = uint16_t(port_read(t, 2, LANE_STATE) >> 16);
  uint16_t fetched = uint16_t(consumed + 16);
  int records = 0;
  for (const Job* job : small)
    if (job->state == JobState::Sent && offset_ahead(job->end_offset, fetched)) records++;
  for (const SentFrame& frame : bound->frames)
    if (offset_ahead(uint16_t(frame.offset + frame.size + 1), fetched)) records++;
  t.note(format("port 2 lane 0: bound job %04X..%04X, consumed %04X, %d single-frame jobs to %04X, %d frames beyond "
                "the feed for 16 records",
                bound->first_offset, bound->end_offset, consumed, kSmallJobs, lane.next_offset, records));
  if (!t.expect(consumed == stalled && records > 16 && small.back()->state == JobState::Sent,
                format("port 2 lane 0: consumed %04X at the stall and %04X after the single-frame jobs, %d frames "
                       "beyond the feed, so the record FIFO may have room",
                       stalled, consumed, records)))
    return;

  // the engine reset meets the full FIFO, and the transmit reset outlasts it and the load
  bench.write(REG_IRQ_STATUS, 0x30);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET | CONTROL_ENGINE_RESET);
  t.sim().run_for(Time(t.rng.range(1000, 10000)) * NS);
  bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET);
  Time end = t.sim().now() + 1 * MS;
  uint32_t irq = 0;
  while (t.sim().now() < end && !((irq = bench.read(REG_IRQ_STATUS)) & 0x10)) t.sim().run_for(10 * US);
  t.expect(irq & 0x10, format("IRQ_STATUS %08X: the load after the engine reset did not end within 1 ms", irq));
  bench.write(REG_CONTROL, CONTROL_PORTS);
  Time released = t.sim().now();

  auto every_lane_changed = [&] {
    for (int n = 0; n < 4; n++)
      for (int l = 0; l < 2; l++)
        if (generation_changes(t.host(n), l) == 0) return false;
    return true;
  };
  t.sim().run_until(every_lane_changed, 300 * US);
  tolerate_cut_frames(t, false);
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++) {
      const Host::Lane& reported = t.host(n).lane(l);
      int changes = generation_changes(t.host(n), l);
      t.expect(changes == 1,
               format("port %d lane %d: %d generation changes by %.0f us after the transmit reset ended, expected 1; "
                      "it reports generation %d with limit %04X and committed %04X",
                      n, l, changes, (double(t.sim().now()) - double(released)) / 1e6, reported.generation,
                      reported.limit, reported.committed));
    }

  // the lane takes a job in its new generation
  Job* next = host.submit(web_text(t, 2000), false, 0);
  t.sim().run_until([&] { return settled(next); }, 1 * MS);
  t.expect(completed(next), format("port 2 lane 0: the job after the engine reset %s", job_outcome(next).c_str()));
  t.expect(watch.released != 0, "tx_rst did not follow CONTROL bit 1");
}

}  // namespace

std::vector<TestCase> generation_test_cases() {
  return {
      {"generation_board_reset_credit", Boot::NoDictionary, true,
       "board reset with the flash erased, every host sends a job at its first credit", test_board_reset_credit},
      {"generation_clock_stopped_credit", Boot::NoDictionary, true,
       "engine reset while RXC of port 3 is stopped, job at the first credit after the clock returns",
       test_clock_stopped_credit},
      {"generation_frame_across_engine_reset", Boot::NoDictionary, true,
       "first frame of a job started 1.0 to 6.4 us before an engine reset, next job at the announced offset",
       test_frame_across_engine_reset},
      {"tx_reset_report", Boot::NoDictionary, true,
       "first frame after a transmit reset reports each lane as it is, alone and with an engine reset",
       test_tx_reset_report},
      {"engine_reset_records_full", Boot::NoDictionary, true,
       "engine reset while a lane's record FIFO is full and a commit waits in its writer",
       test_engine_reset_records_full},
  };
}

}  // namespace tb
