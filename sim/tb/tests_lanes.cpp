#include <algorithm>

#include "tests.hpp"

namespace tb {

namespace {

std::vector<uint8_t> web_text(TestContext& t, size_t size) {
  return make_content(t.rng, Content(t.rng.range(0, 2)), size);
}

uint32_t port_read(TestContext& t, int port, int offset) { return t.bench.read(port_register(port, offset)); }

bool same_address(const uint8_t* bytes, const Mac& mac) { return std::equal(bytes, bytes + 6, mac.bytes); }

std::string address_text(const uint8_t* bytes) {
  return format("%02X:%02X:%02X:%02X:%02X:%02X", bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]);
}

uint32_t job_binds(TestContext& t) {
  uint32_t binds = 0;
  for (int n = 0; n < 4; n++) binds += port_read(t, n, JOB_BINDS);
  return binds;
}

struct EngineHold {
  std::vector<Job*> holders;
  bool held = true;
  bool holds(const Job& job, int index) const {
    return held && index >= 1 && std::find(holders.begin(), holders.end(), &job) != holders.end();
  }
};

// Every engine takes a job of another lane that then waits for its second frame, with no job timeout, so
// the free lane (lane 0 of port 3 unless named) waits for an engine and its record FIFO fills.
bool hold_engines(TestContext& t, EngineHold& hold, int free_port = 3, int free_lane = 0) {
  t.bench.write(REG_JOB_TIMEOUT, 0);
  uint32_t binds_before = job_binds(t);
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++)
      if ((n != free_port || l != free_lane) && int(hold.holders.size()) < t.bench.engines)
        hold.holders.push_back(t.host(n).submit(web_text(t, 3000), false, l));
  for (int n = 0; n < 4; n++) t.host(n).hold = [&hold](const Job& job, int index) { return hold.holds(job, index); };
  t.sim().run_until(
      [&] {
        for (Job* holder : hold.holders)
          if (holder->frames.size() != 1) return false;
        return true;
      },
      200 * US);
  t.sim().run_for(20 * US);
  uint32_t binds = job_binds(t) - binds_before;
  return t.expect(t.bench.engines < kLanes && binds == uint32_t(t.bench.engines),
                  format("%d engines, %u of them bound to other lanes: lane %d of port %d cannot wait for an engine",
                         t.bench.engines, binds, free_lane, free_port));
}

// Every gap report of the lane lies in one of the ranges, none overlaps another, and together they
// cover the ranges exactly. Adjacent skips may be reported apart or merged.
bool gaps_cover(const Host& host, int lane, const std::vector<std::pair<uint16_t, uint16_t>>& ranges) {
  std::vector<bool> seen(65536, false);
  uint32_t covered = 0, expected = 0;
  for (auto& range : ranges) expected += uint16_t(range.second - range.first);
  for (auto& gap : host.gap_reports) {
    if (gap.lane != lane) continue;
    bool inside = false;
    for (auto& range : ranges)
      inside = inside || (!offset_ahead(range.first, gap.from) && !offset_ahead(gap.to, range.second) &&
                          !offset_ahead(gap.from, gap.to));
    if (!inside) return false;
    for (uint16_t offset = gap.from; offset != gap.to; offset++) {
      if (seen[offset]) return false;
      seen[offset] = true;
      covered++;
    }
  }
  return covered == expected;
}

std::string gap_list(const Host& host) {
  std::string text;
  for (auto& gap : host.gap_reports) text += format(" %d:%04X..%04X", gap.lane, gap.from, gap.to);
  return text.empty() ? " none" : text;
}

// A frame of job X is lost while lane 0 of port 3 waits for an engine with many committed frames
// unread, whose records the feed merges. The rest of X and then job Y follow in order and within
// credit.
void test_gap_records_waiting(TestContext& t) {
  constexpr int kFrame = 187;
  constexpr int kFullFrames = 32;  // of X, before its last frame of 32 bytes
  constexpr int kLostFrame = kFullFrames - 2;
  constexpr int kFramesOfY = 9;
  Host& host = t.host(3);
  const Host::Lane& lane = host.lane(0);
  host.config.min_lane_data = host.config.max_lane_data = kFrame;

  EngineHold engines;
  if (!hold_engines(t, engines)) return;

  uint32_t fcs_errors_before = port_read(t, 3, RX_FCS_ERRORS);
  uint32_t dropped_before = port_read(t, 3, RX_DROPPED);
  Job* x = host.submit(web_text(t, size_t(kFullFrames * kFrame + 32 - 8)), false, 0);
  Job* y = host.submit(web_text(t, size_t(kFramesOfY * kFrame - 8)), false, 0);
  uint16_t committed_at_loss = 0, sent_at_loss = 0, limit_at_loss = 0;
  host.corrupt = [&](const Job& job, int index, bool, bool) {
    if (&job != x || index != kLostFrame) return false;
    committed_at_loss = lane.committed;
    sent_at_loss = lane.next_offset;
    limit_at_loss = lane.limit;
    return true;
  };
  t.sim().run_until([&] { return y->state != JobState::Queued && y->state != JobState::Sending; }, 400 * US);
  t.sim().run_for(20 * US);
  if (!t.expect(x->frames.size() == kFullFrames + 1 && y->frames.size() == kFramesOfY,
                format("sent %zu frames of X and %zu of Y before the engines were freed", x->frames.size(),
                       y->frames.size())))
    return;
  uint16_t lost_at = x->frames[kLostFrame].offset;
  t.note(format("X %04X..%04X, frame at %04X lost with committed %04X reported and the host at %04X, Y %04X..%04X, "
                "limit %04X",
                x->first_offset, x->end_offset, lost_at, committed_at_loss, sent_at_loss, y->first_offset,
                y->end_offset, lane.limit));

  // at least eight frames lie committed beyond the consumed offset, so their records merge in the feed
  t.expect(uint16_t(sent_at_loss - (limit_at_loss - 8192)) >= 8 * (kFrame + 1),
           format("the consumed offset %04X was within 8 frames of the host's %04X when the frame was lost",
                  uint16_t(limit_at_loss - 8192), sent_at_loss));
  t.expect(!offset_ahead(y->end_offset, lane.limit), format("Y ends at %04X beyond the limit %04X", y->end_offset, lane.limit));

  engines.held = false;
  t.bench.write(REG_JOB_TIMEOUT, 2000);
  t.sim().run_until([&] { return (x->ended || x->state == JobState::Failed) && (y->ended || y->state == JobState::Failed); },
                    2 * MS);

  // X ends at the skip after its committed frames, and Y is taken whole from its first frame
  t.expect(x->ended && x->state == JobState::Ended && (x->status & 0x7F) == 0x01,
           format("X: %s, status %02X, expected 01", x->ended ? "ended" : x->fail_reason.c_str(), x->status));
  t.expect(!x->ended || x->count == uint32_t(kLostFrame * kFrame - 8),
           format("X consumed %u bytes, its frames before the lost one hold %d", x->count, kLostFrame * kFrame - 8));
  t.expect(y->ended && y->state == JobState::Ended && (y->status & 0x7F) == 0,
           format("Y: %s, status %02X, expected complete", y->state == JobState::Failed ? y->fail_reason.c_str() : "not failed",
                  y->status));

  uint32_t covered = 0;
  std::string reports;
  for (auto& gap : host.gap_reports) {
    reports += format(" %d:%04X..%04X", gap.lane, gap.from, gap.to);
    if (gap.lane == 0) covered += uint16_t(gap.to - gap.from);
  }
  bool exact = !host.gap_reports.empty() && host.gap_reports.front().lane == 0 &&
               host.gap_reports.front().from == lost_at && covered == uint16_t(y->first_offset - lost_at);
  t.expect(exact, format("gap reports%s, expected %04X..%04X, the lost frame and the rest of X", reports.c_str(), lost_at,
                         y->first_offset));
  for (int n : {0, 1, 2})
    t.expect(t.host(n).gap_reports.empty(), format("port %d sent %zu gap reports", n, t.host(n).gap_reports.size()));

  uint32_t fcs_errors = port_read(t, 3, RX_FCS_ERRORS) - fcs_errors_before;
  uint32_t dropped = port_read(t, 3, RX_DROPPED) - dropped_before;
  t.expect(fcs_errors == 1 && dropped == 0,
           format("RX_FCS_ERRORS up by %u and RX_DROPPED by %u, expected 1 and 0", fcs_errors, dropped));

  if (t.bench.wait_quiet(2 * MS)) t.bench.all_complete();
}

// Job W loses a frame on lane 0 of port 3 while the lane waits for an engine with many committed
// frames unread, so its discarded frames open a skip between a commit of W and one of job V. Job X
// then loses a frame too, and job Y follows in order and within credit.
void test_gap_second_loss(TestContext& t) {
  constexpr int kFrame = 187;
  constexpr int kFramesOfW = 29;
  constexpr int kLostOfW = 26;
  constexpr int kFramesOfV = 2;
  constexpr int kFramesOfX = 4;
  constexpr int kLostOfX = 2;
  constexpr int kFramesOfY = 3;
  constexpr int kHeldOfY = 2;
  Host& host = t.host(3);
  const Host::Lane& lane = host.lane(0);
  host.config.min_lane_data = host.config.max_lane_data = kFrame;

  EngineHold engines;
  if (!hold_engines(t, engines)) return;

  uint32_t fcs_errors_before = port_read(t, 3, RX_FCS_ERRORS);
  uint32_t dropped_before = port_read(t, 3, RX_DROPPED);
  auto job_of = [&](int frames) { return host.submit(web_text(t, size_t(frames * kFrame - 8)), false, 0); };
  Job* w = job_of(kFramesOfW);
  Job* v = job_of(kFramesOfV);
  Job* x = job_of(kFramesOfX);
  Job* y = job_of(kFramesOfY);
  auto over = [](const Job* job) { return job->ended || job->state == JobState::Failed; };

  // Y's last frame waits for the end of W, when the first loss's records have left the writer, so that
  // a card that dropped the frames before it shows the loss with a gap report and not a lane timeout
  host.hold = [&](const Job& job, int index) {
    return engines.holds(job, index) || (&job == y && index >= kHeldOfY && !over(w));
  };

  struct Loss {
    uint16_t committed = 0, sent = 0, limit = 0;
  };
  Loss first_loss, second_loss;
  host.corrupt = [&](const Job& job, int index, bool, bool) {
    Loss* loss = &job == w && index == kLostOfW ? &first_loss : &job == x && index == kLostOfX ? &second_loss : nullptr;
    if (loss == nullptr) return false;
    loss->committed = lane.committed;
    loss->sent = lane.next_offset;
    loss->limit = lane.limit;
    return true;
  };
  t.sim().run_until([&] { return int(y->frames.size()) == kHeldOfY; }, 400 * US);
  t.sim().run_for(20 * US);
  if (!t.expect(int(w->frames.size()) == kFramesOfW && int(v->frames.size()) == kFramesOfV &&
                    int(x->frames.size()) == kFramesOfX && int(y->frames.size()) == kHeldOfY,
                format("sent %zu frames of W, %zu of V, %zu of X and %zu of Y before the engines were freed",
                       w->frames.size(), v->frames.size(), x->frames.size(), y->frames.size())))
    return;
  uint16_t w_lost = w->frames[kLostOfW].offset;
  uint16_t x_lost = x->frames[kLostOfX].offset;
  uint16_t y_end = uint16_t(y->first_offset + y->lane_bytes.size() + kFramesOfY);
  t.note(format("W %04X..%04X, frame at %04X lost with committed %04X reported and the host at %04X, V %04X..%04X, "
                "X %04X..%04X, frame at %04X lost with committed %04X and the host at %04X, Y %04X..%04X, "
                "committed %04X and limit %04X before the engines were freed",
                w->first_offset, w->end_offset, w_lost, first_loss.committed, first_loss.sent, v->first_offset,
                v->end_offset, x->first_offset, x->end_offset, x_lost, second_loss.committed, second_loss.sent,
                y->first_offset, y_end, lane.committed, lane.limit));

  // both losses meet at least eight committed frames beyond the consumed offset, whose records merge
  t.expect(uint16_t(first_loss.sent - (first_loss.limit - 8192)) >= 8 * (kFrame + 1),
           format("the consumed offset %04X was within 8 frames of the host's %04X when W lost a frame",
                  uint16_t(first_loss.limit - 8192), first_loss.sent));
  t.expect(uint16_t(second_loss.sent - (second_loss.limit - 8192)) >= 8 * (kFrame + 1),
           format("the consumed offset %04X was within 8 frames of the host's %04X when X lost a frame",
                  uint16_t(second_loss.limit - 8192), second_loss.sent));
  t.expect(!offset_ahead(y_end, lane.limit), format("Y ends at %04X beyond the limit %04X", y_end, lane.limit));

  engines.held = false;
  t.bench.write(REG_JOB_TIMEOUT, 2000);
  t.sim().run_until([&] { return over(w) && over(v) && over(x) && over(y); }, 2 * MS);

  // X ends at its own skip and Y is taken whole from its first frame
  auto ended_with = [](const Job* job, uint8_t status) {
    return job->ended && job->state == JobState::Ended && (job->status & 0x7F) == status;
  };
  auto outcome = [](const Job* job) {
    if (job->state == JobState::Failed) return format("failed by the host (%s)", job->fail_reason.c_str());
    return job->ended ? format("ended with status %02X", job->status) : std::string("still open");
  };
  t.expect(ended_with(y, 0x00), format("Y %s, expected complete", outcome(y).c_str()));
  t.expect(ended_with(x, 0x01), format("X %s, expected gap (01)", outcome(x).c_str()));
  t.expect(!x->ended || x->count == uint32_t(kLostOfX * kFrame - 8),
           format("X consumed %u bytes, its frames before the lost one hold %d", x->count, kLostOfX * kFrame - 8));
  t.expect(ended_with(w, 0x01), format("W %s, expected gap (01)", outcome(w).c_str()));
  t.expect(!w->ended || w->count == uint32_t(kLostOfW * kFrame - 8),
           format("W consumed %u bytes, its frames before the lost one hold %d", w->count, kLostOfW * kFrame - 8));
  t.expect(ended_with(v, 0x00), format("V %s, expected complete", outcome(v).c_str()));

  t.expect(gaps_cover(host, 0, {{w_lost, v->first_offset}, {x_lost, y->first_offset}}),
           format("gap reports%s, expected lane 0 %04X..%04X and %04X..%04X, the two lost frames and the rest of "
                  "W and of X",
                  gap_list(host).c_str(), w_lost, v->first_offset, x_lost, y->first_offset));
  for (int n : {0, 1, 2})
    t.expect(t.host(n).gap_reports.empty(), format("port %d sent gap reports%s", n, gap_list(t.host(n)).c_str()));

  uint32_t fcs_errors = port_read(t, 3, RX_FCS_ERRORS) - fcs_errors_before;
  uint32_t dropped = port_read(t, 3, RX_DROPPED) - dropped_before;
  t.expect(fcs_errors == 2 && dropped == 0,
           format("RX_FCS_ERRORS up by %u and RX_DROPPED by %u, expected 2 and 0", fcs_errors, dropped));

  if (t.bench.wait_quiet(2 * MS)) t.bench.all_complete();
}

// the end of a sent frame on the wire: preamble, MAC header, padded payload and FCS at 8 ns a byte
Time frame_end(const SentFrame& frame) {
  return frame.time + Time(8 + 14 + std::max(20 + frame.size, 46) + 4) * 8 * NS;
}

// Every engine is held, so lane 0 of port 1 waits for one while 30 single-frame jobs fill its record FIFO
// and the commits behind it wait in the writer. The reported committed offset must still reach the host's
// own within the bound.
void test_committed_records_full(TestContext& t) {
  constexpr int kJobs = 30;
  constexpr int kJobBytes = 150;
  // the report path takes a few microseconds, and the short set's lane timeout is 300 us
  constexpr Time kBound = 50 * US;
  Host& host = t.host(1);
  const Host::Lane& lane = host.lane(0);
  host.config.min_lane_data = host.config.max_lane_data = 1480;

  EngineHold engines;
  if (!hold_engines(t, engines, 1, 0)) return;

  uint32_t binds_before = port_read(t, 1, JOB_BINDS);
  uint32_t dropped_before = port_read(t, 1, RX_DROPPED);
  uint64_t resets_before = lane.resets;
  std::vector<Job*> jobs;
  for (int i = 0; i < kJobs; i++) jobs.push_back(host.submit(web_text(t, kJobBytes), false, 0));
  Job* last = jobs.back();
  Time caught_up = 0;
  host.on_report = [&](int l, int, uint16_t, uint16_t committed) {
    if (l == 0 && caught_up == 0 && last->state == JobState::Sent && committed == last->end_offset)
      caught_up = t.sim().now();
  };
  t.sim().run_until([&] { return last->state != JobState::Queued && last->state != JobState::Sending; }, 200 * US);
  if (!t.expect(last->state == JobState::Sent && last->frames.size() == 1,
                format("port 1 sent %zu frames of its last job within 200 us", last->frames.size())))
    return;
  Time last_end = frame_end(last->frames[0]);
  if (t.sim().now() < last_end + kBound)
    t.sim().run_until([&] { return caught_up != 0; }, last_end + kBound - t.sim().now());

  int covered = 0;
  for (const Job* job : jobs) covered += !offset_ahead(job->end_offset, lane.committed);
  t.note(format("lane 0 of port 1: %d jobs %04X..%04X, last frame ended at %.3f us, committed %04X (%d jobs) at "
                "%.3f us",
                kJobs, jobs.front()->first_offset, last->end_offset, last_end / 1e6, lane.committed, covered,
                t.sim().now() / 1e6));
  if (caught_up != 0)
    t.note(format("committed offset reached the host's %.3f us after the last frame ended",
                  (double(caught_up) - double(last_end)) / 1e6));
  t.expect(caught_up != 0 && caught_up <= last_end + kBound,
           format("lane 0 of port 1 reports committed %04X, the end of %d of %d frames, %.0f us after the end of the "
                  "host's last frame at %04X",
                  lane.committed, covered, kJobs, kBound / 1e6, last->end_offset));
  uint32_t binds = port_read(t, 1, JOB_BINDS) - binds_before;
  t.expect(binds == 0, format("port 1 bound %u jobs while every engine was held, so its records did not wait", binds));

  engines.held = false;
  t.bench.write(REG_JOB_TIMEOUT, 2000);
  t.sim().run_until(
      [&] {
        for (const Job* job : jobs)
          if (job->state != JobState::Ended && job->state != JobState::Failed) return false;
        return true;
      },
      2 * MS);
  int complete = 0;
  for (const Job* job : jobs) complete += job->state == JobState::Ended && (job->status & 0x7F) == 0;
  t.expect(complete == kJobs, format("%d of the %d jobs of lane 0 completed", complete, kJobs));
  uint32_t dropped = port_read(t, 1, RX_DROPPED) - dropped_before;
  t.expect(dropped == 0 && lane.resets == resets_before && host.gap_reports.empty(),
           format("port 1: RX_DROPPED up by %u, %llu lane resets and gap reports%s, expected none", dropped,
                  (unsigned long long)(lane.resets - resets_before), gap_list(host).c_str()));

  if (t.bench.wait_quiet(2 * MS)) t.bench.all_complete();
}

// the host changes its source address while output frames leave, and every frame must reach it
void test_host_address_change(TestContext& t) {
  const Mac first{{0x02, 0x10, 0x20, 0x30, 0x40, 0x51}};
  const Mac second{{0x06, 0xEF, 0xDF, 0xCF, 0xBF, 0xAE}};
  const Mac broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
  Host& host = t.host(1);
  host.config.host_mac = first;
  host.config.other_host_macs = {first, second};
  host.config.min_lane_data = 100;
  host.config.max_lane_data = 400;
  auto queue_jobs = [&](int count) {
    for (int i = 0; i < count; i++) host.submit(web_text(t, size_t(t.rng.range(200, 1500))), t.rng.chance(0.1), i % 2);
  };
  queue_jobs(12);

  // destinations are read before the host model takes the frame
  uint64_t to_first = 0, to_second = 0, to_all = 0, torn = 0;
  RgmiiSink& sink = *t.bench.sinks[1];
  auto deliver = sink.on_frame;
  sink.on_frame = [&, deliver](const std::vector<uint8_t>& bytes, Time start, Time end) {
    if (bytes.size() >= 8 + 20) {
      const uint8_t* destination = bytes.data() + 8;
      bool credit_only = ((bytes[8 + 18] >> 5) & 3) == 1;
      if (same_address(destination, first)) {
        to_first++;
      } else if (same_address(destination, second)) {
        to_second++;
      } else if (credit_only && same_address(destination, broadcast)) {
        to_all++;
      } else {
        torn++;
        t.fail(format("output frame at %.3f us went to %s, neither host address", start / 1e6,
                      address_text(destination).c_str()));
      }
    }
    deliver(bytes, start, end);
  };

  t.sim().run_until([&] { return host.data_frames > 0; }, 200 * US);
  Time window = t.long_run ? 2 * MS : 500 * US;
  Time start = t.sim().now();
  uint64_t frames_before = host.card_frames;
  int changes = 0;
  while (t.sim().now() - start < window) {
    t.sim().run_for(Time(t.rng.range(500, 3000)) * NS);
    host.config.host_mac = same_address(host.config.host_mac.bytes, first) ? second : first;
    changes++;
    if (host.queued_bytes() < 6000) queue_jobs(4);
  }
  uint64_t frames = host.card_frames - frames_before;
  t.note(format("%d address changes in %.0f us, %llu output frames, %llu to the first address, %llu to the second, "
                "%llu broadcast, %llu to neither",
                changes, window / 1e6, (unsigned long long)frames, (unsigned long long)to_first,
                (unsigned long long)to_second, (unsigned long long)to_all, (unsigned long long)torn));
  if (t.bench.wait_quiet(2 * MS)) t.bench.all_complete();
  sink.on_frame = deliver;

  t.expect(to_first > 0 && to_second > 0, "the output frames did not follow the host to both addresses");
  t.expect(torn == 0, format("%llu of %llu output frames went to neither host address", (unsigned long long)torn,
                             (unsigned long long)(to_first + to_second + to_all + torn)));
}

}  // namespace

std::vector<TestCase> lane_test_cases() {
  return {
      {"gap_records_waiting", Boot::NoDictionary, true,
       "lost frame while many committed frames wait for an engine, next job's first frame within credit", test_gap_records_waiting, "",
       true},
      {"gap_second_loss", Boot::NoDictionary, true,
       "second lost frame while many committed frames wait for an engine, next job's first frame within credit",
       test_gap_second_loss, "", true},
      {"committed_records_full", Boot::NoDictionary, true,
       "committed offset while a lane waiting for an engine has its record FIFO full", test_committed_records_full,
       "", true},
      {"host_address_change", Boot::NoDictionary, true, "host source address changing every 0.5 to 3 us under output",
       test_host_address_change},
  };
}

}  // namespace tb
