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

// A frame of job X is lost while lane 0 of port 3 waits for an engine with its record FIFO full and
// commits merging behind it. The rest of X and then job Y follow in order and within credit.
void test_gap_records_waiting(TestContext& t) {
  constexpr int kFrame = 187;
  constexpr int kFullFrames = 32;  // of X, before its last frame of 32 bytes
  constexpr int kLostFrame = kFullFrames - 2;
  constexpr int kFramesOfY = 9;
  Host& host = t.host(3);
  const Host::Lane& lane = host.lane(0);
  host.config.min_lane_data = host.config.max_lane_data = kFrame;

  // every engine takes a job of another lane that then waits for its second frame, with no job timeout
  t.bench.write(REG_JOB_TIMEOUT, 0);
  uint32_t binds_before = job_binds(t);
  std::vector<Job*> holders;
  for (int n = 0; n < 4; n++)
    for (int l = 0; l < 2; l++)
      if ((n != 3 || l != 0) && int(holders.size()) < t.bench.engines)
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
  uint32_t binds = job_binds(t) - binds_before;
  if (!t.expect(t.bench.engines < kLanes && binds == uint32_t(t.bench.engines),
                format("%d engines, %u of them bound to other lanes: lane 0 of port 3 cannot wait for an engine",
                       t.bench.engines, binds)))
    return;

  uint32_t fcs_errors_before = port_read(t, 3, RX_FCS_ERRORS);
  uint32_t dropped_before = port_read(t, 3, RX_DROPPED);
  Job* x = host.submit(web_text(t, size_t(kFullFrames * kFrame + 32 - 8)), false, 0);
  Job* y = host.submit(web_text(t, size_t(kFramesOfY * kFrame - 8)), false, 0);
  uint16_t committed_at_loss = 0, sent_at_loss = 0;
  host.corrupt = [&](const Job& job, int index, bool, bool) {
    if (&job != x || index != kLostFrame) return false;
    committed_at_loss = lane.committed;
    sent_at_loss = lane.next_offset;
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

  // the commits behind the full record FIFO hold the reported committed offset back
  t.expect(uint16_t(sent_at_loss - committed_at_loss) >= 8 * (kFrame + 1),
           format("committed %04X was within 8 frames of the host's %04X when the frame was lost, so no records waited",
                  committed_at_loss, sent_at_loss));
  t.expect(!offset_ahead(y->end_offset, lane.limit), format("Y ends at %04X beyond the limit %04X", y->end_offset, lane.limit));

  held = false;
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
       "lost frame while the record FIFO is full, next job's first frame within credit", test_gap_records_waiting, "",
       true},
      {"host_address_change", Boot::NoDictionary, true, "host source address changing every 0.5 to 3 us under output",
       test_host_address_change},
  };
}

}  // namespace tb
