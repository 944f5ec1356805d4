#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vdispatcher.h"
#include "Vdispatcher___024root.h"
#include "verilated.h"

#ifndef ENGINES
#define ENGINES 2
#endif

namespace {

constexpr int kPorts = 4;
constexpr int kLanes = 8;
constexpr int kEngines = ENGINES;
constexpr int kCyclesPerUs = 90;

// JOB_TIMEOUT 16 gives ticks 2 us apart, so a bound lane times out after 32 to 34 us without a token
constexpr uint32_t kJobTimeout = 16;
constexpr uint64_t kTimeoutEarliest = 32 * kCyclesPerUs;
constexpr uint64_t kTimeoutLatest = 34 * kCyclesPerUs + 40;
constexpr int kTimeoutPause = 45 * kCyclesPerUs;

constexpr int kFifoBytes = 4096;
// a reset or cut token on a quiet lane is taken within this many cycles of being offered
constexpr int kQuietTake = 4;
// cycles per byte for the transmit MAC of each port, port 0 slower than its queue fills
constexpr int kByteCost[kPorts] = {3, 1, 1, 1};
constexpr int kDrainLatency = 2;
constexpr uint64_t kStallLimit = 400000;
// old_jobs_idle follows the last old job's job_idle through the idle copy, the input owner and its
// own flop
constexpr int kIdleLag = 4;
// after the drain deadline an engine still takes the bytes queued for it and writes its frames
constexpr uint64_t kCutBudget = 20000;
// the trickled jobs of the directed reloads: one frame of three bytes every 12 us, within the job timeout
constexpr int kTricklePause = 12 * kCyclesPerUs;
constexpr uint32_t kDirectedDeadline = 40;

enum TokenKind { kEntry = 0, kSkip = 1, kReset = 2, kCut = 3 };
enum Fate { kComplete, kGap, kLaneReset, kClockCut, kTimeout, kAbandoned };

const char* fate_name(Fate f) {
  switch (f) {
    case kComplete: return "complete";
    case kGap: return "gap";
    case kLaneReset: return "lane reset";
    case kClockCut: return "cut";
    case kTimeout: return "timeout";
    default: return "abandoned";
  }
}

// packed ports of any width
template <typename T>
typename std::enable_if<std::is_integral<T>::value>::type put(T& v, int lsb, int width, uint64_t x) {
  uint64_t mask = (width >= 64 ? ~0ull : ((1ull << width) - 1)) << lsb;
  v = T((uint64_t(v) & ~mask) | ((x << lsb) & mask));
}
template <typename T>
typename std::enable_if<std::is_integral<T>::value, uint64_t>::type get(const T& v, int lsb, int width) {
  return (uint64_t(v) >> lsb) & (width >= 64 ? ~0ull : ((1ull << width) - 1));
}
template <std::size_t N>
void put(VlWide<N>& v, int lsb, int width, uint64_t x) {
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    uint32_t bit = uint32_t((x >> i) & 1);
    v[b / 32] = (v[b / 32] & ~(1u << (b % 32))) | (bit << (b % 32));
  }
}
template <std::size_t N>
uint64_t get(const VlWide<N>& v, int lsb, int width) {
  uint64_t x = 0;
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    x |= uint64_t((v[b / 32] >> (b % 32)) & 1) << i;
  }
  return x;
}

struct Token {
  TokenKind kind = kEntry;
  uint16_t entry = 0;
  bool eof = false;
  uint16_t from = 0, to = 0;
  int pause = 0;               // cycles the lane stays silent before this token
  int wait_bound = -1;         // and the silence starts once this job's engine has every byte before it
  int job = -1;
  bool descriptor_end = false; // the eighth descriptor byte
};

struct GapReport {
  int lane, generation;
  uint16_t from, to;
};

struct Job {
  uint32_t tag = 0;
  int lane = 0, port = 0, phase = 0, generation = 0;
  Fate fate = kComplete;
  bool dict_off_option = false;
  std::vector<uint8_t> data;
  bool described = false;  // the whole descriptor reaches the reader
  int lane_frames = 0;
  uint8_t status = 0;      // end status once bound
  size_t consumed = 0;     // job bytes consumed once bound
  // observed
  bool bound = false, cancelled = false, dict_off = false;
  int frames = 0, engine = -1;
  uint64_t bound_at = 0, quiet_from = 0, end_taken = 0, last_byte_at = 0, ended_at = 0;
  std::vector<uint8_t> payload;
  bool ended = false, voided = false, last_started = false;
  bool cuttable = false;   // bound with the dictionary on and still open when the drain deadline passed
};

uint64_t g_cycle = 0;
int g_failures = 0;
// no reloads and no wait for the first load, so that a dispatcher from before the non-stop reload
// gives the same outputs in every cycle
bool g_compare = false;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  g_failures++;
  if (g_failures > 20) return;
  char text[512];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("FAIL cycle %llu: %s\n", (unsigned long long)g_cycle, text);
}

class Bench {
 public:
  Bench(uint64_t seed, int jobs_per_lane) : random_(seed), jobs_per_lane_(jobs_per_lane) {
    dut_ = std::make_unique<Vdispatcher>(&context_);
  }

  int run();

 private:
  struct Lane {
    std::deque<Token> script;
    bool presenting = false;
    Token head;
    int generation = 0;         // as the port reports it, changed as soon as a reset or cut token is taken
    int script_generation = 0;
    uint16_t offset = 0;
    bool abandoned = false;
    std::deque<int> described;  // jobs whose descriptor the reader has, not yet bound
    std::deque<GapReport> gap_expected;
    uint64_t event_since = 0, event_budget = 0;
    uint64_t open_taken_at = ~0ull;  // the cycle after the take of an entry with tok_eof low
    uint64_t presented_at = 0;
  };

  struct OutFrame {
    std::vector<uint8_t> bytes;
    int job = -1;
    bool job_last = false;
  };

  // the engine takes a new job once the input side of the last one has ended, holds at most two
  // jobs, and keeps job_idle low while the older one still has frames and a second one is open
  struct Engine {
    int job = -1;  // the input job, from its bind
    bool open = false, idle = false;
    bool dict_running = false;  // from the bind of a job with the dictionary on until job_idle after it
    int idle_delay = 600, started = 0;
    std::vector<uint8_t> pending;
    size_t consumed = 0;
    int chunk = 1, frames = 0;
    std::deque<OutFrame> out;
    size_t out_position = 0;
    bool offering = false;
    // cycles with in_ready high and no byte offered, after the job's first byte and after its latest
    int starved = 0, starved_tail = 0;
    int jobs_with_output() const {
      int count = 0, last = -1;
      for (const OutFrame& frame : out)
        if (frame.job != last) {
          count++;
          last = frame.job;
        }
      return count;
    }
  };

  struct Sink {
    std::deque<std::vector<uint8_t>> fifo;
    int transfers = 0;
    int fifo_bytes = 0;
    int busy = 0;
    std::deque<bool> drained;
    std::vector<uint8_t> writing;
  };

  void build_scripts(int phase);
  void script_job(int lane, int phase);
  bool chance(int percent) { return int(random_() % 100) < percent; }
  int uniform(int low, int high) { return low + int(random_() % uint64_t(high - low + 1)); }

  void drive();
  void clock();
  void reset(int cycles);
  void engine_reset();
#ifdef PRE_RELOAD_PORTS
  bool old_jobs_idle() const { return true; }
  uint32_t reload_ends() const { return 0; }
#else
  bool old_jobs_idle() const { return dut_->old_jobs_idle; }
  uint32_t reload_ends() const { return dut_->stat_reload_ends; }
#endif
  void schedule_reload();
  void start_marker(bool dict_on_bind);
  void reload_step(bool dict_on_bind);
  int script_trickle(int lane, int frames, int bytes, int pause);
  void directed_reloads();
  void engine_input(int e, bool end, uint8_t value);

  void frame_written(int port, const std::vector<uint8_t>& bytes);
  void frame_started(const std::vector<uint8_t>& bytes);
  void finish_job(Job& job);
  bool settled() const;
  void final_checks();

  VerilatedContext context_;
  std::unique_ptr<Vdispatcher> dut_;
  std::mt19937_64 random_;
  int jobs_per_lane_;

  std::vector<Job> jobs_;
  std::map<uint32_t, int> by_tag_;
  uint32_t next_tag_ = 0x51000000;

  Lane lanes_[kLanes];
  Engine engines_[kEngines];
  Sink sinks_[kPorts];

  // dictionary installer: a load runs from its start marker to its end, and the drain from the
  // marker to the start of the install
  enum ReloadState { kNoReload, kDraining, kInstalling };
  bool load_running_ = true, dict_valid_ = false, draining_ = false;
  bool credit_open_ = false;
  bool booting_ = true, accept_next_ = false, random_reloads_ = true, drain_delayed_ = false;
  ReloadState reload_state_ = kNoReload;
  int reload_wait_ = 0, reloads_ = 0;
  uint64_t next_reload_ = 0, boot_end_ = 0;

  // drain deadline in microseconds, 0 for none, set well ahead of the marker that uses it
  uint32_t drain_timeout_ = 0, drain_ticks_ = 0;
  bool cut_expected_ = false;
  uint64_t marker_at_ = 0, cut_at_ = 0, drain_end_ = 0, aligned_until_ = 0;
  int idle_lag_ = 0, most_idle_lag_ = 0;
  int marker_binds_ = 0, drain_binds_ = 0, delayed_installs_ = 0, reload_cuts_ = 0, deadlines_ = 0;

  uint32_t binds_[kPorts] = {}, gap_reports_[kPorts] = {}, aborts_[5] = {};

  // FNV-1a over every output in every cycle, data only with its valid, to compare two versions
  uint64_t digest_ = 0xcbf29ce484222325ull;
  void digest(uint64_t value, int width) {
    for (int b = 0; b < width; b += 8) {
      digest_ ^= (value >> b) & 0xff;
      digest_ *= 0x100000001b3ull;
    }
  }
  void digest_outputs();
  int phase_ = 0;
  uint64_t last_progress_ = 0;
  int completed_ = 0, gaps_seen_ = 0, timeouts_seen_ = 0;
  int overlaps_ = 0;

  // rate phase: every token offered as soon as the last one is taken, long frames, jobs complete
  bool rate_phase_ = false, quiet_phase_ = false;
  int rate_jobs_ = 0, most_lost_ = 0, busy_events_ = 0, quiet_events_ = 0, slowest_quiet_ = 0;

  // binding order: binds of other lanes and open cycles while each lane waits
  int binds_ahead_[kLanes] = {}, open_waited_[kLanes] = {};
  int most_ahead_ = 0, most_waited_ = 0;
  // cycles in which each port's framer has been idle, not held, with a frame offered
  int framer_waited_[kPorts] = {};
  int most_framer_wait_ = 0;
  uint32_t free_before_ = 0, held_before_ = 0, free_earlier_ = 0, held_earlier_ = 0;
  uint64_t last_tick_ = 0;
};

void Bench::script_job(int lane_index, int phase) {
  Lane& lane = lanes_[lane_index];
  int job_index = int(jobs_.size());
  Job job;
  job.tag = next_tag_++ ^ uint32_t(random_() & 0x00F00000);
  job.lane = lane_index;
  job.port = lane_index / 2;
  job.phase = phase;
  job.generation = lane.script_generation;
  job.dict_off_option = chance(20);
  int length = rate_phase_ ? uniform(200, 600) : chance(60) ? uniform(0, 40) : uniform(41, 300);
  for (int i = 0; i < length; i++) job.data.push_back(uint8_t(random_()));

  // lane data: descriptor, then the job, in frames of 1 to 80 entries so that descriptors split
  std::vector<uint8_t> lane_bytes = {uint8_t(job.tag >> 24), uint8_t(job.tag >> 16), uint8_t(job.tag >> 8),
                                     uint8_t(job.tag), uint8_t(job.dict_off_option ? 1 : 0), 0, 0, 0};
  lane_bytes.insert(lane_bytes.end(), job.data.begin(), job.data.end());
  int most = rate_phase_ ? uniform(20, 200) : chance(50) ? uniform(1, 12) : uniform(13, 80);
  std::vector<int> sizes;
  for (size_t at = 0; at < lane_bytes.size();) {
    int n = std::min<int>(uniform(1, most), int(lane_bytes.size() - at));
    sizes.push_back(n);
    at += size_t(n);
  }
  int frames = int(sizes.size());
  std::vector<uint16_t> offsets;
  uint16_t offset = lane.offset;
  for (int n : sizes) {
    offsets.push_back(offset);
    offset = uint16_t(offset + n + 1);
  }
  int described_frames = 0;
  for (int covered = 0; described_frames < frames && covered < 8; described_frames++)
    covered += sizes[size_t(described_frames)];

  int roll = uniform(0, 99);
  Fate fate = roll < 62 ? kComplete : roll < 74 ? kGap : roll < 82 ? kLaneReset : roll < 88 ? kClockCut
            : roll < 94 ? kTimeout : kAbandoned;
  if ((fate == kTimeout || fate == kAbandoned) && described_frames >= frames) fate = kComplete;
  // a job after an abandoned one begins with its first frame, which is what ends the abandoned job
  if (lane.abandoned || rate_phase_) fate = kComplete;
  lane.abandoned = fate == kAbandoned;

  // frames delivered whole before the event, and entries of the next one before a lane reset
  int whole = frames, partial = 0;
  if (fate == kGap) {
    whole = uniform(0, frames - 1);
  } else if (fate == kLaneReset) {
    whole = uniform(0, frames - 1);
    partial = uniform(0, sizes[size_t(whole)] + 1);
  } else if (fate == kClockCut) {
    whole = uniform(0, frames);
  } else if (fate == kTimeout || fate == kAbandoned) {
    whole = uniform(described_frames, frames - 1);
  }

  size_t delivered = 0;
  auto entry = [&](uint16_t value, bool eof) {
    Token t;
    t.entry = value;
    t.eof = eof;
    t.job = job_index;
    lane.script.push_back(t);
  };
  auto deliver = [&](int f, int entries) {
    uint16_t flags = uint16_t((lane_index & 1) | (f == 0 ? 2 : 0) | (f == frames - 1 ? 4 : 0));
    size_t start = 0;
    for (int g = 0; g < f; g++) start += size_t(sizes[size_t(g)]);
    if (entries > 0) entry(uint16_t(0x100 | flags), false);
    for (int i = 0; i + 1 < entries; i++) {
      entry(lane_bytes[start + size_t(i)], i + 1 == sizes[size_t(f)]);
      if (++delivered == 8) lane.script.back().descriptor_end = true;
    }
  };
  auto skip = [&](uint16_t from, uint16_t to, uint16_t reported) {
    Token t;
    t.kind = kSkip;
    t.from = from;
    t.to = to;
    t.job = job_index;
    lane.script.push_back(t);
    lane.gap_expected.push_back({lane_index & 1, lane.script_generation & 15, reported, to});
  };

  for (int f = 0; f < whole; f++) deliver(f, sizes[size_t(f)] + 1);

  switch (fate) {
    case kComplete:
      break;
    case kGap: {
      // frame 'whole' is lost, the next frame of the job shows the gap and every later one is discarded
      bool open_descriptor = delivered > 0 && delivered < 8;
      int shown = std::min(whole + 1, frames - 1);
      skip(offsets[size_t(whole)], uint16_t(offsets[size_t(shown)] + sizes[size_t(shown)] + 1),
           open_descriptor ? offsets[0] : offsets[size_t(whole)]);
      for (int f = shown + 1; f < frames; f++)
        skip(offsets[size_t(f)], uint16_t(offsets[size_t(f)] + sizes[size_t(f)] + 1), offsets[size_t(f)]);
      job.status = 0x01;
      break;
    }
    case kLaneReset:
    case kClockCut: {
      if (fate == kLaneReset) deliver(whole, partial);
      if (delivered < lane_bytes.size()) job.status = fate == kLaneReset ? 0x02 : 0x04;
      Token t;
      t.kind = fate == kLaneReset ? kReset : kCut;
      t.job = job_index;
      lane.script.push_back(t);
      lane.script_generation++;
      break;
    }
    case kTimeout: {
      job.status = 0x03;
      size_t before = lane.script.size();
      for (int f = whole; f < frames; f++) deliver(f, sizes[size_t(f)] + 1);
      lane.script[before].pause = kTimeoutPause;
      lane.script[before].wait_bound = job_index;
      delivered = 0;
      for (int f = 0; f < whole; f++) delivered += size_t(sizes[size_t(f)]);
      break;
    }
    case kAbandoned:
      // the host starts the next job without the last frame of this one, which ends it with status gap
      job.status = 0x01;
      break;
  }
  job.fate = fate;
  job.lane_frames = frames;
  job.described = delivered >= 8;
  job.consumed = job.described ? delivered - 8 : 0;
  lane.offset = offset;
  jobs_.push_back(job);
  by_tag_[job.tag] = job_index;

  // now and then a frame with no job open, which the reader drops
  if (fate != kAbandoned && !rate_phase_ && chance(3)) {
    Token marker;
    marker.entry = uint16_t(0x100 | (lane_index & 1));
    lane.script.push_back(marker);
    Token data;
    data.entry = 0x5A;
    data.eof = true;
    lane.script.push_back(data);
    lane.offset = uint16_t(lane.offset + 2);
  }
}

// a job of the dictionary on whose frames arrive one at a time, pause cycles apart
int Bench::script_trickle(int lane_index, int frames, int bytes, int pause) {
  Lane& lane = lanes_[lane_index];
  Job job;
  job.tag = next_tag_++ ^ uint32_t(random_() & 0x00F00000);
  job.lane = lane_index;
  job.port = lane_index / 2;
  job.phase = 3;
  job.generation = lane.script_generation;
  for (int i = 0; i < frames * bytes; i++) job.data.push_back(uint8_t(random_()));
  std::vector<uint8_t> lane_bytes = {uint8_t(job.tag >> 24), uint8_t(job.tag >> 16), uint8_t(job.tag >> 8),
                                     uint8_t(job.tag), 0, 0, 0, 0};
  lane_bytes.insert(lane_bytes.end(), job.data.begin(), job.data.end());

  int job_index = int(jobs_.size());
  size_t at = 0;
  for (int f = 0; f < frames; f++) {
    size_t size = size_t(bytes) + (f == 0 ? 8 : 0);
    Token marker;
    marker.entry = uint16_t(0x100 | (lane_index & 1) | (f == 0 ? 2 : 0) | (f == frames - 1 ? 4 : 0));
    marker.job = job_index;
    marker.pause = f == 0 ? 0 : pause;
    lane.script.push_back(marker);
    for (size_t i = 0; i < size; i++, at++) {
      Token entry;
      entry.entry = lane_bytes[at];
      entry.eof = i + 1 == size;
      entry.job = job_index;
      entry.descriptor_end = at == 7;
      lane.script.push_back(entry);
    }
    lane.offset = uint16_t(lane.offset + size + 1);
  }
  job.lane_frames = frames;
  job.described = true;
  job.consumed = job.data.size();
  jobs_.push_back(job);
  by_tag_[job.tag] = job_index;
  return job_index;
}

// A trickled job with the dictionary on is bound when the reload starts. With a deadline it is ended
// with status 05 while jobs of other lanes bind and end with the dictionary off, and with
// DRAIN_TIMEOUT 0 the install waits for its end.
void Bench::directed_reloads() {
  random_reloads_ = false;
  accept_next_ = true;
  auto run_until = [this](const char* what, uint64_t limit, auto done) {
    for (uint64_t i = 0; i < limit && g_failures == 0; i++) {
      if (done()) return true;
      clock();
    }
    if (g_failures == 0) fail("directed reload: %s not within %llu cycles", what, (unsigned long long)limit);
    return false;
  };
  if (!run_until("no reload running", 400000, [this] { return reload_state_ == kNoReload; })) return;
  if (!dict_valid_) {
    next_reload_ = g_cycle;
    aligned_until_ = g_cycle;
    drain_timeout_ = 0;
    random_reloads_ = true;
    int before = reloads_;
    if (!run_until("a reload to an image", 400000, [&] { return reloads_ > before; })) return;
    random_reloads_ = false;
  }

  for (uint32_t deadline : {kDirectedDeadline, 0u}) {
    drain_timeout_ = deadline;
    int lane = deadline ? 0 : 3;
    int trickle = script_trickle(lane, 12, 3, kTricklePause);
    if (!run_until("the trickled job's bind", 50000, [&] { return jobs_[size_t(trickle)].bound; })) return;
    if (jobs_[size_t(trickle)].dict_off) fail("directed reload: trickled job bound with the dictionary off");

    // jobs of the lanes of other ports, offered once the drain has begun
    for (int other = 2; other < kLanes; other++) {
      if (other / 2 == lane / 2) continue;
      size_t first = lanes_[other].script.size();
      for (int j = 0; j < 3 || lanes_[other].abandoned; j++) script_job(other, 3);
      if (first < lanes_[other].script.size()) lanes_[other].script[first].pause += 200;
    }
    uint32_t reload_ends_before = reload_ends();
    start_marker(false);
    uint64_t marker = g_cycle;
    Job& job = jobs_[size_t(trickle)];
    if (!run_until("the trickled job's end and the install", 400000,
                   [&] { return job.ended && reload_state_ != kDraining; }))
      return;

    int ran_on = 0;
    for (const Job& other : jobs_)
      if (other.bound && other.bound_at > marker && other.ended && other.ended_at < drain_end_) {
        ran_on++;
        if (!other.dict_off) fail("directed reload: job %08X bound during the drain with the dictionary on", other.tag);
      }
    uint64_t waited = job.end_taken - marker;
    printf("drain deadline %u us: trickled job ended with status %02X after %llu cycles, install %llu cycles "
           "after the marker, %d jobs of other ports bound and ended meanwhile\n", deadline, job.status,
           (unsigned long long)waited, (unsigned long long)(drain_end_ - marker), ran_on);
    // a single engine runs the trickled job alone
    if (ran_on == 0 && kEngines > 1) fail("directed reload: no job of another port bound and ended during the drain");
    if (drain_end_ <= job.end_taken) fail("directed reload: install began before the trickled job ended");
    if (deadline) {
      if (job.status != 0x05) fail("directed reload: trickled job ended with status %02X, expected 05", job.status);
      if (waited < uint64_t(deadline) * kCyclesPerUs)
        fail("directed reload: trickled job ended %llu cycles after the marker, before the deadline",
             (unsigned long long)waited);
      if (reload_ends() != reload_ends_before + 1)
        fail("directed reload: stat_reload_ends went from %u to %u", reload_ends_before, reload_ends());
    } else {
      if (job.status != 0x00) fail("directed reload: trickled job ended with status %02X, expected 00", job.status);
      if (waited < uint64_t(kDirectedDeadline + 20) * kCyclesPerUs)
        fail("directed reload: trickled job ended after only %llu cycles", (unsigned long long)waited);
    }
    accept_next_ = true;
    if (!run_until("the end of the load", 10000, [this] { return reload_state_ == kNoReload; })) return;
  }

  // with no deadline, a job with the dictionary on whose host stops after its first frame holds the
  // drain until the job timeout ends it
  drain_timeout_ = 0;
  size_t second_frame = lanes_[5].script.size() + 12;
  int stalled = script_trickle(5, 2, 3, kTimeoutPause);
  lanes_[5].script[second_frame].wait_bound = stalled;
  jobs_[size_t(stalled)].fate = kTimeout;
  jobs_[size_t(stalled)].status = 0x03;
  jobs_[size_t(stalled)].consumed = 3;
  if (!run_until("the stalled job's bind", 50000, [&] { return jobs_[size_t(stalled)].bound; })) return;
  start_marker(false);
  uint64_t marker = g_cycle;
  if (!run_until("the stalled job's timeout and the install", 400000,
                 [&] { return jobs_[size_t(stalled)].ended && reload_state_ != kDraining; }))
    return;
  const Job& stopped = jobs_[size_t(stalled)];
  printf("no drain deadline: stalled job ended with status %02X after %llu cycles, install %llu cycles after "
         "the marker\n", stopped.status, (unsigned long long)(stopped.end_taken - marker),
         (unsigned long long)(drain_end_ - marker));
  if (drain_end_ <= stopped.end_taken) fail("directed reload: install began before the stalled job timed out");
  accept_next_ = true;
  if (!run_until("the end of the load", 10000, [this] { return reload_state_ == kNoReload; })) return;
  run_until("the end of every directed job", kStallLimit, [this] { return settled(); });
  random_reloads_ = true;
}

void Bench::build_scripts(int phase) {
  for (int lane = 0; lane < kLanes; lane++) {
    for (int j = 0; j < jobs_per_lane_; j++) script_job(lane, phase);
    // nothing follows the last job, which would end an abandoned one by its timeout
    if (lanes_[lane].abandoned) script_job(lane, phase);
  }
}

void Bench::drive() {
  Vdispatcher& d = *dut_;

  // lane token streams
  for (int l = 0; l < kLanes; l++) {
    Lane& lane = lanes_[l];
    if (!lane.presenting && !lane.script.empty()) {
      Token& next = lane.script.front();
      // a reader whose engine is slow to take the bytes holds a token, and is not silent
      bool waiting = false;
      if (next.wait_bound >= 0) {
        const Job& held = jobs_[size_t(next.wait_bound)];
        waiting = !held.bound || (held.end_taken == 0 && engines_[held.engine].job == next.wait_bound &&
                                  engines_[held.engine].consumed < held.consumed);
      }
      if (waiting) {
      } else if (next.pause > 0) {
        next.pause--;
      } else if (next.kind != kEntry && g_cycle == lane.open_taken_at) {
        // the port offers no reset, cut or skip in the cycle after it gave an entry with tok_eof low
      } else if (rate_phase_ || quiet_phase_ || chance(85)) {
        lane.head = next;
        lane.script.pop_front();
        lane.presenting = true;
        lane.presented_at = g_cycle;
        if (next.kind == kReset || next.kind == kCut)
          for (const Job& job : jobs_)
            if (job.lane == l && job.bound && !job.voided && !job.last_started) {
              busy_events_++;
              break;
            }
      }
    }
    put(d.tok_valid, l, 1, lane.presenting);
    put(d.tok_kind, 2 * l, 2, lane.head.kind);
    put(d.tok_entry, 9 * l, 9, lane.head.entry);
    put(d.tok_eof, l, 1, lane.head.eof);
    put(d.tok_from, 16 * l, 16, lane.head.from);
    put(d.tok_to, 16 * l, 16, lane.head.to);
    put(d.lane_generation, 4 * l, 4, uint64_t(lane.generation & 15));
  }

  // engines
  for (int e = 0; e < kEngines; e++) {
    Engine& engine = engines_[e];
    put(d.job_idle, e, 1, engine.idle);
    put(d.in_ready, e, 1, engine.open && engine.out.size() < 4 && chance(75));
    if (!engine.offering && !engine.out.empty() && chance(70)) engine.offering = true;
    const OutFrame* frame = engine.out.empty() ? nullptr : &engine.out.front();
    size_t at = engine.out_position;
    bool two = frame && at + 1 < frame->bytes.size();
    put(d.out_valid, e, 1, engine.offering);
    put(d.out_data, 16 * e, 16, frame ? frame->bytes[at] | (two ? frame->bytes[at + 1] << 8 : 0) : 0);
    put(d.out_two, e, 1, two);
    put(d.out_first, e, 1, frame && at == 0);
    put(d.out_last, e, 1, frame && at + 2 >= frame->bytes.size());
    put(d.out_len, 11 * e, 11, frame ? frame->bytes.size() : 0);
    put(d.out_job_last, e, 1, frame && frame->job_last);
  }

  // transmit queues
  for (int p = 0; p < kPorts; p++) {
    Sink& sink = sinks_[p];
    put(d.txq_ready, p, 1, sink.fifo_bytes + int(sink.writing.size()) + 2 <= kFifoBytes && chance(85));
    put(d.txq_drained, p, 1, sink.drained.front());
  }

#ifdef PRE_RELOAD_PORTS
  d.bind_hold = load_running_;
#else
  d.load_running = load_running_;
  d.reload_draining = draining_;
  d.drain_timeout = drain_timeout_;
#endif
  d.dict_valid = dict_valid_;
  d.job_timeout = kJobTimeout;
}

// the stand-in engine returns each byte it reads, in frames of 1 to 30, after its number and a frame count
void Bench::engine_input(int e, bool end, uint8_t value) {
  Engine& engine = engines_[e];
  if (engine.job < 0) {
    fail("engine %d took input with no job", e);
    return;
  }
  Job& job = jobs_[size_t(engine.job)];
  if (end) {
    job.end_taken = g_cycle;
    // at full rate the reader loses at most two cycles at each frame boundary, the marker and the
    // look at the token after the frame's last entry
    if (rate_phase_ && job.fate == kComplete && engine.consumed > 0) {
      int lost = engine.starved - engine.starved_tail;
      most_lost_ = std::max(most_lost_, lost);
      rate_jobs_++;
      if (lost > 2 * job.lane_frames + 2)
        fail("job %08X of %zu bytes in %d frames starved its engine for %d cycles", job.tag, job.data.size(),
             job.lane_frames, lost);
    }
    OutFrame frame;
    frame.job = engine.job;
    frame.job_last = true;
    frame.bytes = {uint8_t(e), uint8_t(engine.frames++)};
    frame.bytes.insert(frame.bytes.end(), engine.pending.begin(), engine.pending.end());
    uint32_t count = uint32_t(engine.consumed);
    uint8_t record[8] = {0, 0, uint8_t((value & 0x7F) | (job.dict_off ? 0x80 : 0)), 0,
                         uint8_t(count >> 24), uint8_t(count >> 16), uint8_t(count >> 8), uint8_t(count)};
    frame.bytes.insert(frame.bytes.end(), record, record + 8);
    engine.out.push_back(frame);
    engine.open = false;
    engine.job = -1;
    // the end command takes a few cycles to write, and every 31st job clears the head table
    engine.idle_delay = uniform(0, 12) + (engine.started % 31 == 0 ? 512 : 0);
    return;
  }
  if (engine.consumed >= job.data.size() || job.data[engine.consumed] != value)
    fail("engine %d byte %zu of job %08X is %02X", e, engine.consumed, job.tag, value);
  engine.pending.push_back(value);
  engine.consumed++;
  job.last_byte_at = g_cycle;
  engine.starved_tail = 0;
  if (int(engine.pending.size()) >= engine.chunk) {
    OutFrame frame;
    frame.job = engine.job;
    frame.bytes = {uint8_t(e), uint8_t(engine.frames++)};
    frame.bytes.insert(frame.bytes.end(), engine.pending.begin(), engine.pending.end());
    engine.out.push_back(frame);
    engine.pending.clear();
    engine.chunk = uniform(1, 30);
  }
}

void Bench::digest_outputs() {
  const Vdispatcher& d = *dut_;
  digest(get(d.tok_ready, 0, kLanes), kLanes);
  digest(get(d.credit_enable, 0, kPorts), kPorts);
  for (int p = 0; p < kPorts; p++) {
    bool valid = get(d.txq_valid, p, 1);
    digest(valid, 1);
    if (valid)
      digest(get(d.txq_data, 16 * p, 16) | get(d.txq_two, p, 1) << 16 | get(d.txq_last, p, 1) << 17, 18);
  }
  for (int e = 0; e < kEngines; e++) {
    bool valid = get(d.in_valid, e, 1);
    digest(get(d.job_start, e, 1) | get(d.job_dict_off, e, 1) << 1 | uint64_t(valid) << 2
           | get(d.out_ready, e, 1) << 3, 4);
    if (valid) digest(get(d.in_end, e, 1) << 16 | get(d.in_data, 8 * e, 8) << 8 | get(d.in_status, 8 * e, 8), 24);
  }
  for (int p = 0; p < kPorts; p++) digest(get(d.stat_binds, 32 * p, 32) | get(d.stat_gap_reports, 32 * p, 32) << 32, 64);
  digest(uint64_t(d.stat_gap_ends) | uint64_t(d.stat_reset_ends) << 32, 64);
  digest(uint64_t(d.stat_timeout_ends) | uint64_t(d.stat_clock_ends) << 32, 64);
#ifndef PRE_RELOAD_PORTS
  if (!g_compare) digest(uint64_t(d.old_jobs_idle) | uint64_t(d.stat_reload_ends) << 1, 33);
#endif
}

void Bench::clock() {
  Vdispatcher& d = *dut_;
  drive();
  d.eng_clk = 0;
  d.eval();
  digest_outputs();

  // transfers at the coming edge
  bool taken[kLanes];
  for (int l = 0; l < kLanes; l++) taken[l] = lanes_[l].presenting && get(d.tok_ready, l, 1);
  bool start[kEngines], start_off[kEngines], input[kEngines], in_end[kEngines], output[kEngines];
  bool starved[kEngines];
  uint8_t in_value[kEngines];
  for (int e = 0; e < kEngines; e++) {
    start[e] = get(d.job_start, e, 1);
    start_off[e] = get(d.job_dict_off, e, 1);
    input[e] = get(d.in_valid, e, 1) && get(d.in_ready, e, 1);
    starved[e] = !get(d.in_valid, e, 1) && get(d.in_ready, e, 1);
    in_end[e] = get(d.in_end, e, 1);
    in_value[e] = uint8_t(get(in_end[e] ? d.in_status : d.in_data, 8 * e, 8));
    output[e] = get(d.out_valid, e, 1) && get(d.out_ready, e, 1);
    if (get(d.in_valid, e, 1) && !engines_[e].open) fail("engine %d offered input with no job open", e);
    if (get(d.out_ready, e, 1) && !engines_[e].offering) fail("engine %d read with no frame offered", e);
  }
  bool pushed[kPorts], pushed_last[kPorts], pushed_two[kPorts];
  uint16_t pushed_pair[kPorts];
  for (int p = 0; p < kPorts; p++) {
    pushed[p] = get(d.txq_valid, p, 1) && get(d.txq_ready, p, 1);
    pushed_pair[p] = uint16_t(get(d.txq_data, 16 * p, 16));
    pushed_two[p] = get(d.txq_two, p, 1);
    pushed_last[p] = get(d.txq_last, p, 1);
    if (pushed[p] && !pushed_two[p] && !pushed_last[p]) fail("port %d single-byte transfer before the last", p);
  }
  uint32_t grant = d.rootp->dispatcher__DOT__bind_grant;
  int grant_engine = int(d.rootp->dispatcher__DOT__bind_engine);

  // a lane that requests a bind waits for at most seven binds of other lanes, and for at most 16
  // cycles in which an engine is free and binding is open
  uint32_t requests = d.rootp->dispatcher__DOT__bind_request;
  bool bind_possible = d.rootp->dispatcher__DOT__jobs__DOT__choice_valid;
  for (int l = 0; l < kLanes; l++) {
    if (!(requests >> l & 1)) {
      binds_ahead_[l] = open_waited_[l] = 0;
      continue;
    }
    if (bind_possible) open_waited_[l]++;
    if (grant & ~(1u << l)) binds_ahead_[l]++;
    most_ahead_ = std::max(most_ahead_, binds_ahead_[l]);
    most_waited_ = std::max(most_waited_, open_waited_[l]);
    if (binds_ahead_[l] > kLanes - 1 && grant & ~(1u << l))
      fail("lane %d waits behind %d binds of other lanes", l, binds_ahead_[l]);
    if (open_waited_[l] == 17) fail("lane %d waits for more than 16 cycles with an engine free", l);
    if (grant >> l & 1) binds_ahead_[l] = open_waited_[l] = 0;
  }

  // a bind goes to an engine that holds a job only when no free engine held none in the two
  // cycles before, because the engine is chosen a cycle ahead of its grant
  uint32_t free_now = d.rootp->dispatcher__DOT__jobs__DOT__free;
  uint32_t held_now = 0;
  for (int e = 0; e < kEngines; e++)
    if (get(d.rootp->dispatcher__DOT__jobs__DOT__entry_held, 2 * e, 2)) held_now |= 1u << e;
  if (grant && (held_before_ >> grant_engine & 1)) {
    uint32_t empty_both = free_before_ & ~held_before_ & free_earlier_ & ~held_earlier_ & ~(1u << grant_engine);
    if (empty_both)
      fail("bind to engine %d, which holds a job, while engine %d held none", grant_engine,
           __builtin_ctz(empty_both));
  }
  // the timeout prescaler ticks exactly every kCyclesPerUs cycles
  if (d.rootp->dispatcher__DOT__microsecond) {
    if (last_tick_ && g_cycle - last_tick_ != uint64_t(kCyclesPerUs))
      fail("microsecond tick %llu cycles after the last one", (unsigned long long)(g_cycle - last_tick_));
    last_tick_ = g_cycle;
  }
  // every reader registers the tick, so the dispatcher sets it in the microsecond cycle itself
  bool tick_due = d.rootp->dispatcher__DOT__microsecond && d.rootp->dispatcher__DOT__tick_due;
  if (d.rootp->dispatcher__DOT__timeout_tick != tick_due)
    fail("timeout_tick %d in a cycle with microsecond %d", d.rootp->dispatcher__DOT__timeout_tick,
         d.rootp->dispatcher__DOT__microsecond);
  // an idle framer looks at one source a cycle, so an offered frame starts within one round of them
  for (int p = 0; p < kPorts; p++) {
    bool offered = get(d.rootp->dispatcher__DOT__frame_ready, p * kEngines, kEngines) != 0;
    bool open = get(d.rootp->dispatcher__DOT__framer_idle, p, 1) && !get(d.rootp->dispatcher__DOT__framer_hold, p, 1);
    framer_waited_[p] = offered && open ? framer_waited_[p] + 1 : 0;
    most_framer_wait_ = std::max(most_framer_wait_, framer_waited_[p]);
    if (framer_waited_[p] == kEngines + 3)
      fail("port %d framer idle for %d cycles with a frame offered", p, framer_waited_[p]);
  }

  free_earlier_ = free_before_;
  held_earlier_ = held_before_;
  free_before_ = free_now;
  held_before_ = held_now;

  // binding rules
  if (grant & (grant - 1)) fail("two binds in one cycle (%02X)", grant);

  // old_jobs_idle is never high while an engine holds a job bound with the dictionary on, in any
  // cycle, and rises soon after the last such job has ended while a reload drains
  bool cut_next = false;
#ifndef PRE_RELOAD_PORTS
  bool old_running = false;
  for (int e = 0; e < kEngines; e++) {
    old_running |= engines_[e].dict_running;
    if (d.old_jobs_idle && engines_[e].dict_running)
      fail("old_jobs_idle high while engine %d runs job %08X, bound with the dictionary on", e,
           engines_[e].job >= 0 ? jobs_[size_t(engines_[e].job)].tag : 0u);
  }
  if (reload_state_ == kDraining && reload_wait_ == 0) {
    if (old_running && !d.old_jobs_idle) drain_delayed_ = true;
    idle_lag_ = old_running || d.old_jobs_idle ? 0 : idle_lag_ + 1;
    most_idle_lag_ = std::max(most_idle_lag_, idle_lag_);
    if (idle_lag_ == kIdleLag + 1)
      fail("old_jobs_idle low for %d cycles after the last job with the dictionary on ended", idle_lag_);
    if (cut_expected_ && g_cycle - cut_at_ == kCutBudget)
      fail("reload still draining %llu cycles after the drain deadline", (unsigned long long)kCutBudget);
  }

  // the drain deadline passes on the microsecond tick after DRAIN_TIMEOUT whole microseconds
  if (bool(d.rootp->dispatcher__DOT__drain_cut) != cut_expected_)
    fail("drain_cut %d, expected %d after %u of %u microseconds", d.rootp->dispatcher__DOT__drain_cut,
         cut_expected_, drain_ticks_, drain_timeout_);
  cut_next = cut_expected_ && draining_;
  if (draining_ && !cut_expected_ && drain_timeout_ != 0 && d.rootp->dispatcher__DOT__microsecond) {
    if (drain_ticks_ == drain_timeout_)
      cut_next = true;
    else
      drain_ticks_++;
  }
#endif

  d.eng_clk = 1;
  d.eval();
  g_cycle++;

  // each port's copy follows the dispatcher's credit register by a cycle
  if (d.credit_enable != (credit_open_ ? (1u << kPorts) - 1 : 0u)) fail("credit_enable %X", unsigned(d.credit_enable));
  for (int p = 0; p < kPorts; p++) {
    uint32_t binds = uint32_t(get(d.stat_binds, 32 * p, 32));
    uint32_t expected = binds_[p];
    for (int l = 2 * p; l < 2 * p + 2; l++) expected += grant >> l & 1;
    if (binds != expected) fail("port %d stat_binds %u after the edge, expected %u", p, binds, expected);
  }
  credit_open_ = credit_open_ || !load_running_;

  // jobs that the deadline may end, when it has just passed
  if (cut_next && !cut_expected_) {
    cut_at_ = g_cycle;
    deadlines_++;
    for (Job& job : jobs_)
      if (job.bound && !job.dict_off && job.end_taken == 0 && !job.voided) job.cuttable = true;
  }
  cut_expected_ = cut_next;

  // a bind takes the oldest described job of its lane
  bool dict_on_bind = false;
  for (int l = 0; l < kLanes; l++) {
    if (!(grant >> l & 1)) continue;
    Lane& lane = lanes_[l];
    if (lane.described.empty()) {
      fail("lane %d bound with no described job", l);
      continue;
    }
    Job& job = jobs_[size_t(lane.described.front())];
    lane.described.pop_front();
    job.bound = true;
    job.bound_at = g_cycle;
    job.engine = grant_engine;
    job.dict_off = job.dict_off_option || !dict_valid_;
    binds_[job.port]++;
    dict_on_bind = !job.dict_off;
    if (reload_state_ != kNoReload) drain_binds_++;
    if (grant_engine >= kEngines || engines_[grant_engine].job >= 0 || engines_[grant_engine].open ||
        !engines_[grant_engine].idle) {
      fail("lane %d bound to busy engine %d", l, grant_engine);
    } else {
      engines_[grant_engine].job = int(&job - &jobs_[0]);
      engines_[grant_engine].dict_running = !job.dict_off;
    }
  }

  // lanes take their tokens
  for (int l = 0; l < kLanes; l++) {
    if (!taken[l]) continue;
    Lane& lane = lanes_[l];
    lane.presenting = false;
    const Token& token = lane.head;
    if (token.job >= 0 && jobs_[size_t(token.job)].end_taken == 0) jobs_[size_t(token.job)].quiet_from = g_cycle;
    if (token.descriptor_end) lane.described.push_back(token.job);
    if (token.kind == kEntry && !token.eof) lane.open_taken_at = g_cycle;
    if (quiet_phase_ && (token.kind == kReset || token.kind == kCut)) {
      int waited = int(g_cycle - 1 - lane.presented_at);
      slowest_quiet_ = std::max(slowest_quiet_, waited);
      quiet_events_++;
      if (waited > kQuietTake) fail("lane %d quiet, %s token taken %d cycles after it was offered", l,
                                    token.kind == kReset ? "reset" : "cut", waited);
    }
    if (token.kind == kReset || token.kind == kCut) {
      // jobs still waiting for an engine are dropped with the lane
      for (int j : lane.described) jobs_[size_t(j)].cancelled = true;
      lane.described.clear();
      for (const Job& job : jobs_)
        if (job.lane == l && job.bound && !job.voided && !job.last_started)
          fail("lane %d took a %s token while job %08X (%s, bound at %llu, %d frames, ended %d) has output not yet started", l,
               token.kind == kReset ? "reset" : "cut", job.tag, fate_name(job.fate), (unsigned long long)job.bound_at, job.frames, job.ended);
      lane.generation++;
    }
    last_progress_ = g_cycle;
  }

  // a reset or cut token whose lane has no job left in an engine must be taken once the port's queue
  // has drained, which takes a frame or so beyond the bytes queued when the wait began.
  for (int l = 0; l < kLanes; l++) {
    Lane& lane = lanes_[l];
    // a job still waiting for its engine holds the token behind it
    bool waiting = lane.presenting && (lane.head.kind == kReset || lane.head.kind == kCut) && lane.described.empty();
    for (const Job& job : jobs_)
      if (waiting && job.lane == l && job.bound && !job.voided && !job.ended) waiting = false;
    if (!waiting) {
      lane.event_since = 0;
    } else if (lane.event_since == 0) {
      const Sink& sink = sinks_[l / 2];
      lane.event_since = g_cycle;
      lane.event_budget = uint64_t(sink.fifo_bytes + int(sink.writing.size()) + 200) * (kByteCost[l / 2] + 1) + 2000;
    } else if (g_cycle - lane.event_since == lane.event_budget) {
      fail("lane %d %s token waiting for %llu cycles", l, lane.head.kind == kReset ? "reset" : "cut",
           (unsigned long long)lane.event_budget);
    }
  }

  // engines
  for (int e = 0; e < kEngines; e++) {
    Engine& engine = engines_[e];
    if (start[e]) {
      if (!engine.idle) fail("job_start to busy engine %d", e);
      if (!engine.out.empty()) overlaps_++;
      if (engine.job < 0) {
        fail("job_start to engine %d without a bind", e);
      } else if (start_off[e] != jobs_[size_t(engine.job)].dict_off) {
        fail("job %08X job_dict_off %d", jobs_[size_t(engine.job)].tag, start_off[e]);
      }
      engine.open = true;
      engine.idle = false;
      engine.starved = engine.starved_tail = 0;
      engine.started++;
      engine.pending.clear();
      engine.consumed = 0;
      engine.frames = 0;
      engine.chunk = uniform(1, 30);
    }
    if (engine.open && engine.consumed > 0 && starved[e]) {
      engine.starved++;
      engine.starved_tail++;
    }
    if (input[e]) {
      engine_input(e, in_end[e], in_value[e]);
      last_progress_ = g_cycle;
    }
    if (output[e]) {
      OutFrame& frame = engine.out.front();
      engine.out_position += 2;
      if (engine.out_position >= frame.bytes.size()) {
        engine.out.pop_front();
        engine.out_position = 0;
        engine.offering = false;
      }
    }
    // the engine takes job_dict_off with job_start, and the dispatcher keeps it to the job's end
    if (engine.open && !start[e] && start_off[e] != jobs_[size_t(engine.job)].dict_off)
      fail("job_dict_off of engine %d changed to %d while job %08X runs", e, start_off[e],
           jobs_[size_t(engine.job)].tag);
    if (!engine.open && engine.idle_delay > 0) engine.idle_delay--;
    engine.idle = !engine.open && engine.idle_delay == 0 && engine.jobs_with_output() <= 1;
    if (engine.idle && engine.job < 0) engine.dict_running = false;
  }

  // transmit queues, and the transmit MAC starting whole frames
  for (int p = 0; p < kPorts; p++) {
    Sink& sink = sinks_[p];
    if (pushed[p]) {
      sink.writing.push_back(uint8_t(pushed_pair[p]));
      if (pushed_two[p]) sink.writing.push_back(uint8_t(pushed_pair[p] >> 8));
      sink.transfers++;
      if (pushed_last[p]) {
        sink.fifo.push_back(sink.writing);
        sink.fifo_bytes += int(sink.writing.size());
        frame_written(p, sink.writing);
        sink.writing.clear();
      }
      last_progress_ = g_cycle;
    }
    if (sink.busy > 0) {
      sink.busy--;
    } else if (!sink.fifo.empty() && chance(40)) {
      std::vector<uint8_t> frame = sink.fifo.front();
      sink.fifo.pop_front();
      sink.fifo_bytes -= int(frame.size());
      sink.busy = int(frame.size()) * kByteCost[p] + 20;
      frame_started(frame);
    }
    sink.drained.push_back(sink.fifo.empty() && sink.writing.empty() && !pushed[p]);
    while (int(sink.drained.size()) > kDrainLatency) sink.drained.pop_front();
  }

  reload_step(dict_on_bind);

  d.eng_clk = 0;
  d.eval();
}

void Bench::schedule_reload() {
  next_reload_ = g_cycle + uint64_t(uniform(2000, 9000));
  aligned_until_ = chance(50) ? next_reload_ + 4000 : next_reload_;
  drain_timeout_ = chance(30) ? 0 : uint32_t(uniform(1, 40));
}

// the marker's own cycle still binds with the old dictionary, and the installer looks at
// old_jobs_idle from the fourth cycle after it
void Bench::start_marker(bool dict_on_bind) {
  marker_at_ = g_cycle;
  if (dict_on_bind) marker_binds_++;
  dict_valid_ = false;
  load_running_ = true;
  draining_ = true;
  reload_state_ = kDraining;
  reload_wait_ = 3;
  drain_ticks_ = 0;
  idle_lag_ = 0;
  drain_delayed_ = false;
}

void Bench::reload_step(bool dict_on_bind) {
  if (booting_) {
    if (g_cycle >= boot_end_) {
      booting_ = false;
      load_running_ = false;
      dict_valid_ = true;
      schedule_reload();
    }
    return;
  }
  if (g_compare) return;

  switch (reload_state_) {
    case kNoReload:
      // half the reloads wait for a bind with the dictionary on, so that the marker meets it
      if (random_reloads_ && g_cycle >= next_reload_ && (dict_on_bind || g_cycle >= aligned_until_))
        start_marker(dict_on_bind);
      break;
    case kDraining:
      if (reload_wait_ > 0) {
        reload_wait_--;
      } else if (old_jobs_idle()) {
        if (drain_delayed_) delayed_installs_++;
        drain_end_ = g_cycle;
        draining_ = false;
        reload_state_ = kInstalling;
        reload_wait_ = uniform(20, 600);
      }
      break;
    case kInstalling:
      if (reload_wait_ > 0) {
        reload_wait_--;
      } else if (!accept_next_ && chance(20)) {
        // a failed update image, then the golden one with a marker of its own
        start_marker(false);
      } else {
        load_running_ = false;
        dict_valid_ = accept_next_ || chance(70);
        accept_next_ = false;
        reload_state_ = kNoReload;
        reloads_++;
        schedule_reload();
      }
      break;
  }
}

void Bench::frame_written(int port, const std::vector<uint8_t>& bytes) {
  if (bytes.size() < 16) {
    fail("port %d frame of %zu bytes", port, bytes.size());
    return;
  }
  uint32_t tag = uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
  int kind = (bytes[4] >> 5) & 3;
  bool last = bytes[4] & 0x80;
  size_t length = size_t(bytes[4] & 7) << 8 | bytes[5];
  int number = bytes[6];
  for (int i = 7; i < 16; i++)
    if (bytes[size_t(i)] != 0) fail("port %d header byte %d is %02X", port, i, bytes[size_t(i)]);
  if (bytes[4] & 0x18) fail("port %d header byte 4 has reserved bits set (%02X)", port, bytes[4]);
  if (length != bytes.size() - 16) fail("port %d length field %zu for %zu payload bytes", port, length, bytes.size() - 16);

  if (kind == 2) {
    if (tag != 0 || last || number != 0 || length != 6) fail("port %d gap report header", port);
    if (bytes.size() != 22) return;
    int lane = bytes[16];
    if (lane > 1) {
      fail("port %d gap report for lane %d", port, lane);
      return;
    }
    Lane& model = lanes_[port * 2 + lane];
    GapReport got = {lane, bytes[17], uint16_t(bytes[18] << 8 | bytes[19]), uint16_t(bytes[20] << 8 | bytes[21])};
    if (model.gap_expected.empty()) {
      fail("port %d unexpected gap report, lane %d %04X..%04X", port, lane, got.from, got.to);
      return;
    }
    GapReport want = model.gap_expected.front();
    model.gap_expected.pop_front();
    if (got.generation != want.generation || got.from != want.from || got.to != want.to)
      fail("port %d lane %d gap report generation %d %04X..%04X, expected %d %04X..%04X", port, lane,
           got.generation, got.from, got.to, want.generation, want.from, want.to);
    gap_reports_[port]++;
    gaps_seen_++;
    return;
  }
  if (kind != 0) {
    fail("port %d frame of kind %d", port, kind);
    return;
  }

  auto found = by_tag_.find(tag);
  if (found == by_tag_.end()) {
    fail("port %d frame with unknown tag %08X", port, tag);
    return;
  }
  Job& job = jobs_[size_t(found->second)];
  if (job.port != port) fail("job %08X of port %d returned on port %d", tag, job.port, port);
  if (job.voided) {
    fail("frame of job %08X after an engine reset", tag);
    return;
  }
  if (!job.bound) {
    fail("frame of job %08X (%s), which was never bound", tag, fate_name(job.fate));
    return;
  }
  if (job.ended) {
    fail("job %08X frame after its last", tag);
    return;
  }
  if (number != (job.frames & 255)) fail("job %08X frame number %d, expected %d", tag, number, job.frames & 255);
  if (bytes.size() < 18) {
    fail("job %08X frame without the engine's bytes", tag);
    return;
  }
  if (bytes[16] != job.engine) fail("job %08X bound to engine %d has a frame of engine %d", tag, job.engine, bytes[16]);
  if (bytes[17] != uint8_t(job.frames)) fail("job %08X engine frame %d arrived as %d", tag, bytes[17], job.frames);
  job.payload.insert(job.payload.end(), bytes.begin() + 18, bytes.end());
  job.frames++;
  if (last) finish_job(job);
}

void Bench::finish_job(Job& job) {
  job.ended = true;
  job.ended_at = g_cycle;
  completed_++;
  if (job.payload.size() < 8) {
    fail("job %08X without an end record", job.tag);
    return;
  }
  size_t n = job.payload.size() - 8;
  const uint8_t* record = &job.payload[n];
  uint8_t status = record[2] & 0x7F;
  uint32_t count = uint32_t(record[4]) << 24 | uint32_t(record[5]) << 16 | uint32_t(record[6]) << 8 | record[7];
  // a job ended by the drain deadline keeps the bytes its engine had, the rest of it is discarded
  if (status == 0x05 && job.cuttable && count < job.data.size()) {
    job.status = 0x05;
    job.consumed = count;
    reload_cuts_++;
  }
  if (status != job.status)
    fail("job %08X (%s) ended with status %02X, expected %02X", job.tag, fate_name(job.fate), status, job.status);
  if (n != job.consumed || count != job.consumed)
    fail("job %08X (%s) consumed %zu bytes, expected %zu", job.tag, fate_name(job.fate), n, job.consumed);
  else if (std::memcmp(job.payload.data(), job.data.data(), n) != 0)
    fail("job %08X bytes differ", job.tag);
  if (status >= 1 && status <= 5) aborts_[status - 1]++;
  if (job.fate == kTimeout && status == 0x03) {
    // the silence counts from the bind or the last token, whichever is later
    // the silence starts once the reader holds no token, after the last token was taken and no
    // later than the engine took the last byte
    uint64_t from = std::max(job.bound_at, job.quiet_from);
    uint64_t waited = job.end_taken - from;
    uint64_t waited_since_byte = job.end_taken - std::max(from, job.last_byte_at);
    if (waited < kTimeoutEarliest || waited_since_byte > kTimeoutLatest)
      fail("job %08X timed out %llu cycles after its lane fell silent", job.tag, (unsigned long long)waited);
    timeouts_seen_++;
  }
}

void Bench::frame_started(const std::vector<uint8_t>& bytes) {
  // the transmit MAC stamps the lane generations into the frame as it starts
  if (((bytes[4] >> 5) & 3) != 0) return;
  uint32_t tag = uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
  auto found = by_tag_.find(tag);
  if (found == by_tag_.end()) return;
  Job& job = jobs_[size_t(found->second)];
  if (job.voided) return;
  if (lanes_[job.lane].generation != job.generation)
    fail("frame of job %08X starts with lane %d in generation %d, the job's is %d", tag, job.lane,
         lanes_[job.lane].generation, job.generation);
  if (bytes[4] & 0x80) job.last_started = true;
}

bool Bench::settled() const {
  for (const Lane& lane : lanes_)
    if (!lane.script.empty() || lane.presenting) return false;
  for (const Job& job : jobs_)
    if (job.described && !job.cancelled && !job.voided && !job.ended) return false;
  for (const Sink& sink : sinks_)
    if (!sink.writing.empty()) return false;
  return true;
}

void Bench::reset(int cycles) {
  dut_->eng_rst = 1;
  for (int i = 0; i < cycles; i++) {
    drive();
    dut_->eng_clk = 0;
    dut_->eval();
    // eng_rst is taken on a clock edge, so tok_ready is low from the first edge of the reset on
    if (i > 0 && dut_->tok_ready) fail("tok_ready %02X during eng_rst", unsigned(dut_->tok_ready));
    dut_->eng_clk = 1;
    dut_->eval();
    g_cycle++;
  }
  dut_->eng_clk = 0;
  dut_->eng_rst = 0;
  dut_->eval();
  last_tick_ = 0;
  load_running_ = true;
  dict_valid_ = false;
  draining_ = false;
  cut_expected_ = false;
  booting_ = true;
  credit_open_ = false;
  boot_end_ = g_compare ? g_cycle : g_cycle + 60;
  reload_state_ = kNoReload;
}

// engine reset in mid-traffic: open jobs are lost, every lane starts a new generation, unstarted frames are dropped
void Bench::engine_reset() {
  for (Job& job : jobs_)
    if (!job.last_started) job.voided = true;
  for (Lane& lane : lanes_) {
    lane.script.clear();
    lane.presenting = false;
    lane.described.clear();
    lane.gap_expected.clear();
    lane.generation++;
    lane.script_generation = lane.generation;
  }
  for (Engine& engine : engines_) engine = Engine();
  for (Sink& sink : sinks_) {
    sink.fifo.clear();
    sink.fifo_bytes = 0;
    sink.writing.clear();
  }
  for (int p = 0; p < kPorts; p++) binds_[p] = gap_reports_[p] = 0;
  for (uint32_t& count : aborts_) count = 0;
  for (Job& job : jobs_) job.cuttable = false;
  reset(3);
}

void Bench::final_checks() {
  for (int l = 0; l < kLanes; l++)
    if (!lanes_[l].gap_expected.empty())
      fail("lane %d: %zu gap reports missing, first %04X..%04X", l, lanes_[l].gap_expected.size(),
           lanes_[l].gap_expected.front().from, lanes_[l].gap_expected.front().to);
  for (int p = 0; p < kPorts; p++) {
    uint32_t binds = uint32_t(get(dut_->stat_binds, 32 * p, 32));
    uint32_t gaps = uint32_t(get(dut_->stat_gap_reports, 32 * p, 32));
    if (binds != binds_[p]) fail("port %d stat_binds %u, expected %u", p, binds, binds_[p]);
    if (gaps != gap_reports_[p]) fail("port %d stat_gap_reports %u, expected %u", p, gaps, gap_reports_[p]);
  }
#ifdef PRE_RELOAD_PORTS
  uint32_t ends[5] = {dut_->stat_gap_ends, dut_->stat_reset_ends, dut_->stat_timeout_ends, dut_->stat_clock_ends, 0};
#else
  uint32_t ends[5] = {dut_->stat_gap_ends, dut_->stat_reset_ends, dut_->stat_timeout_ends, dut_->stat_clock_ends,
                      dut_->stat_reload_ends};
  if (!dut_->old_jobs_idle) fail("old_jobs_idle low at the end");
#endif
  const char* names[5] = {"gap", "reset", "timeout", "clock", "reload"};
  for (int c = 0; c < 5; c++)
    if (ends[c] != aborts_[c]) fail("stat_%s_ends %u, expected %u", names[c], ends[c], aborts_[c]);
  if (!g_compare) {
    if (drain_binds_ == 0) fail("no job bound while a reload ran");
    if (marker_binds_ == 0) fail("no bind with the dictionary on in the cycle of a start marker");
    if (delayed_installs_ == 0) fail("no install waited for a job with the dictionary on");
    if (reload_cuts_ == 0) fail("no job ended by the drain deadline");
  }
  if (overlaps_ == 0) fail("no job started while its engine still held frames of the previous one");
  if (rate_jobs_ == 0) fail("no job ran at full rate");
  if (busy_events_ == 0) fail("no reset or cut token was offered while its lane was busy");
  if (quiet_events_ != 2 * kLanes)
    fail("%d reset or cut tokens taken on quiet lanes, expected %d", quiet_events_, 2 * kLanes);
  for (int p = 0; p < kPorts; p++)
    if (get(dut_->txq_valid, p, 1)) fail("port %d transmit queue still offered at the end", p);
}

int Bench::run() {
  for (Sink& sink : sinks_) sink.drained.assign(kDrainLatency, true);
  dut_->eng_clk = 0;
  reset(4);

  build_scripts(0);
  int described = 0;
  for (const Job& job : jobs_) described += job.described;
  int reset_after = described * uniform(40, 70) / 100;
  for (phase_ = 0; phase_ < 3 && g_failures == 0; phase_++) {
    if (phase_ == 2) {
      rate_phase_ = true;
      jobs_per_lane_ = 3;
      build_scripts(2);
    }
    if (phase_ == 1) {
      // engine reset in mid-traffic, then a token on every lane in the first cycle after it
      engine_reset();
      jobs_per_lane_ = std::max(2, jobs_per_lane_ / 2);
      build_scripts(1);
      for (Lane& lane : lanes_) {
        lane.head = lane.script.front();
        lane.script.pop_front();
        lane.presenting = true;
        lane.presented_at = g_cycle;
      }
    }
    last_progress_ = g_cycle;
    while (true) {
      clock();
      // the engine reset comes while some lane's tok_ready is high
      if (phase_ == 0 && completed_ >= reset_after && dut_->tok_ready != 0) break;
      if (settled()) break;
      if (g_cycle - last_progress_ > kStallLimit) {
        fail("no progress for %llu cycles", (unsigned long long)kStallLimit);
        for (int l = 0; l < kLanes; l++)
          printf("  lane %d: %zu tokens left, head kind %d presented %d\n", l, lanes_[l].script.size(),
                 lanes_[l].head.kind, lanes_[l].presenting);
        break;
      }
      if (g_failures > 20) break;
    }
  }
  rate_phase_ = false;
  for (int i = 0; i < 3000 && g_failures == 0; i++) clock();
  if (!g_compare && g_failures == 0) directed_reloads();

  // a reset and then a cut token on every quiet lane, once every transmit queue has drained
  auto drained = [this] {
    for (const Sink& sink : sinks_)
      if (!sink.fifo.empty() || !sink.writing.empty()) return false;
    return true;
  };
  for (int i = 0; i < 200000 && g_failures == 0 && !drained(); i++) clock();
  if (g_failures == 0) {
    quiet_phase_ = true;
    for (Lane& lane : lanes_) {
      Token reset_token, cut_token;
      reset_token.kind = kReset;
      cut_token.kind = kCut;
      lane.script.push_back(reset_token);
      lane.script.push_back(cut_token);
      lane.script_generation += 2;
    }
    for (int i = 0; i < 200 && !settled(); i++) clock();
    quiet_phase_ = false;
    if (!settled()) fail("reset and cut tokens on quiet lanes not taken in 200 cycles");
    for (int i = 0; i < 3000 && g_failures == 0; i++) clock();
  }
  if (g_failures == 0) final_checks();

  int bound = 0, voided = 0, cancelled = 0;
  for (const Job& job : jobs_) {
    bound += job.bound;
    voided += job.voided;
    cancelled += job.cancelled;
  }
  printf("engines %d: %zu jobs, %d bound, %d ended, %d dropped with a lane, %d lost to the engine reset, "
         "%d gap reports, %d timeouts, %llu cycles\n",
         kEngines, jobs_.size(), bound, completed_, cancelled, voided, gaps_seen_, timeouts_seen_,
         (unsigned long long)g_cycle);
  printf("%d job starts while the engine held frames, longest bind wait %d binds ahead and %d open cycles, "
         "longest idle framer wait %d cycles\n", overlaps_, most_ahead_, most_waited_, most_framer_wait_);
  printf("%d reloads, %d binds while a reload ran, %d markers in the cycle of a bind with the dictionary on, "
         "%d installs that waited for such a job, %d drain deadlines, %d jobs ended by one, old_jobs_idle at most "
         "%d cycles late\n", reloads_, drain_binds_, marker_binds_, delayed_installs_, deadlines_, reload_cuts_,
         most_idle_lag_);
  printf("%d jobs at full rate, at most %d cycles lost, %d reset or cut tokens offered while the lane was busy, "
         "%d on quiet lanes taken within %d cycles\n", rate_jobs_, most_lost_, busy_events_, quiet_events_,
         slowest_quiet_);
  printf("port digest %016llx over %llu cycles\n", (unsigned long long)digest_, (unsigned long long)g_cycle);
  printf("%s\n", g_failures ? "FAIL" : "PASS");
  return g_failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  int jobs = 40;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) {
      seed = std::strtoull(argv[++i], nullptr, 0);
    } else if (!std::strcmp(argv[i], "--jobs") && i + 1 < argc) {
      jobs = std::atoi(argv[++i]);
    } else if (!std::strcmp(argv[i], "--compare")) {
      g_compare = true;
    } else {
      std::fprintf(stderr, "usage: %s [--seed N] [--jobs N] [--compare]\n", argv[0]);
      return 2;
    }
  }
  printf("seed %llu, %d jobs per lane\n", (unsigned long long)seed, jobs);
  Bench bench(seed, jobs);
  return bench.run();
}
