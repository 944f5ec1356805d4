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

#include "Vengine_bench.h"
#include "mbr_model.hpp"
#include "verilated.h"

#ifndef ENGINES
#define ENGINES 2
#endif
#ifndef LAZY_DEPTH
#define LAZY_DEPTH 1
#endif

namespace {

constexpr int kLanes = 8;
constexpr int kPorts = 4;
constexpr uint64_t kQuietEnd = 30000;
constexpr uint64_t kLimit = 3000000;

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

int g_failures = 0;
uint64_t g_cycle = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  if (++g_failures > 20) return;
  char text[512];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("FAIL cycle %llu: %s\n", (unsigned long long)g_cycle, text);
}

struct Token {
  int kind = 0;
  uint16_t entry = 0;
  bool eof = false;
  uint16_t from = 0, to = 0;
};

// kGap loses a frame after the descriptor, kCut stops the lane with a cut token
enum Fate { kComplete, kGap, kCut };

struct Job {
  uint32_t tag = 0;
  int port = 0;
  Fate fate = kComplete;
  std::vector<uint8_t> data;
  size_t delivered = 0;  // job bytes the lane delivers
  std::vector<std::vector<uint8_t>> payloads;
  int frames = 0;
  bool ended = false;
};

// web-like text, so that the engine finds window copies
std::vector<uint8_t> markup(std::mt19937_64& random, size_t length) {
  static const char* words[] = {"<div class=\"", "item", "</div>", "<span>", "</span>", " href=\"/", "index",
                                ".html", "\">", "color: ", "#fff;", " margin: 0 auto;", "function(", "return ",
                                "var ", " = ", "document.", "getElementById(", "'main'", ");\n"};
  std::vector<uint8_t> text;
  while (text.size() < length) {
    if (random() % 5 == 0) {
      text.push_back(uint8_t(random()));
    } else {
      const char* word = words[random() % 20];
      text.insert(text.end(), word, word + std::strlen(word));
    }
  }
  text.resize(length);
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  int jobs_per_lane = 12;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) {
      seed = std::strtoull(argv[++i], nullptr, 0);
    } else if (!std::strcmp(argv[i], "--jobs") && i + 1 < argc) {
      jobs_per_lane = std::atoi(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: %s [--seed N] [--jobs N]\n", argv[0]);
      return 2;
    }
  }
  std::mt19937_64 random(seed);
  auto chance = [&](int percent) { return int(random() % 100) < percent; };
  auto uniform = [&](int low, int high) { return low + int(random() % uint64_t(high - low + 1)); };

  // scripts
  std::vector<Job> jobs;
  std::map<uint32_t, size_t> by_tag;
  std::deque<Token> scripts[kLanes];
  for (int l = 0; l < kLanes; l++) {
    uint16_t offset = 0;
    for (int j = 0; j < jobs_per_lane; j++) {
      Job job;
      job.tag = 0xA0000000u | uint32_t(l << 16) | uint32_t(j);
      job.port = l / 2;
      job.data = markup(random, size_t(chance(70) ? uniform(0, 600) : uniform(600, 3000)));
      int roll = uniform(0, 99);
      job.fate = roll < 80 ? kComplete : roll < 90 ? kGap : kCut;
      std::vector<uint8_t> lane_bytes = {uint8_t(job.tag >> 24), uint8_t(job.tag >> 16), uint8_t(job.tag >> 8),
                                         uint8_t(job.tag), 1, 0, 0, 0};
      lane_bytes.insert(lane_bytes.end(), job.data.begin(), job.data.end());
      std::vector<int> sizes;
      int most = uniform(8, 1480);
      for (size_t at = 0; at < lane_bytes.size();) {
        int n = std::min<int>(uniform(std::min(8, most), most), int(lane_bytes.size() - at));
        sizes.push_back(n);
        at += size_t(n);
      }
      int frames = int(sizes.size());
      if (frames < 2) job.fate = kComplete;
      int whole = job.fate == kComplete ? frames : uniform(1, frames - 1);
      size_t at = 0;
      for (int f = 0; f < whole; f++) {
        Token marker;
        marker.entry = uint16_t(0x100 | (l & 1) | (f == 0 ? 2 : 0) | (f == frames - 1 ? 4 : 0));
        scripts[l].push_back(marker);
        for (int i = 0; i < sizes[size_t(f)]; i++) {
          Token data;
          data.entry = lane_bytes[at++];
          data.eof = i + 1 == sizes[size_t(f)];
          scripts[l].push_back(data);
        }
      }
      job.delivered = at - 8;
      uint16_t lost = offset;
      for (int f = 0; f < whole; f++) lost = uint16_t(lost + sizes[size_t(f)] + 1);
      for (int n : sizes) offset = uint16_t(offset + n + 1);
      if (job.fate == kGap) {
        Token skip;
        skip.kind = 1;
        skip.from = lost;
        skip.to = offset;
        scripts[l].push_back(skip);
      } else if (job.fate == kCut) {
        Token cut;
        cut.kind = 3;
        scripts[l].push_back(cut);
      }
      by_tag[job.tag] = jobs.size();
      jobs.push_back(job);
    }
  }

  VerilatedContext context;
  auto dut = std::make_unique<Vengine_bench>(&context);
  bool presenting[kLanes] = {};
  Token head[kLanes];
  int generation[kLanes] = {};
  std::vector<uint8_t> writing[kPorts];
  int queued[kPorts] = {};

  dut->eng_clk = 0;
  dut->eng_rst = 1;
  dut->load_running = 1;
  dut->job_timeout = 0;
  for (int i = 0; i < 4; i++) {
    dut->eng_clk = 1;
    dut->eval();
    dut->eng_clk = 0;
    dut->eval();
  }
  dut->eng_rst = 0;

  // the model and the engines must decide at the same depth
  if (dut->lazy_depth != LAZY_DEPTH) {
    printf("FAIL: the engines run at lazy depth %d, the model at %d\n", int(dut->lazy_depth), LAZY_DEPTH);
    return 1;
  }

  uint64_t last_output = 0;
  while (g_cycle < kLimit && g_failures == 0) {
    bool scripts_done = true;
    for (int l = 0; l < kLanes; l++) {
      if (!presenting[l] && !scripts[l].empty() && chance(90)) {
        head[l] = scripts[l].front();
        scripts[l].pop_front();
        presenting[l] = true;
      }
      scripts_done &= scripts[l].empty() && !presenting[l];
      put(dut->tok_valid, l, 1, presenting[l]);
      put(dut->tok_kind, 2 * l, 2, uint64_t(head[l].kind));
      put(dut->tok_entry, 9 * l, 9, head[l].entry);
      put(dut->tok_eof, l, 1, head[l].eof);
      put(dut->tok_from, 16 * l, 16, head[l].from);
      put(dut->tok_to, 16 * l, 16, head[l].to);
      put(dut->lane_generation, 4 * l, 4, uint64_t(generation[l] & 15));
    }
    for (int p = 0; p < kPorts; p++) {
      put(dut->txq_ready, p, 1, chance(80));
      put(dut->txq_drained, p, 1, queued[p] == 0 && writing[p].empty());
      if (queued[p] > 0 && chance(5)) queued[p]--;
    }
    dut->load_running = g_cycle < 600;
    dut->eval();

    bool taken[kLanes], pushed[kPorts];
    for (int l = 0; l < kLanes; l++) taken[l] = presenting[l] && get(dut->tok_ready, l, 1);
    for (int p = 0; p < kPorts; p++) pushed[p] = get(dut->txq_valid, p, 1) && get(dut->txq_ready, p, 1);
    uint16_t pushed_pair[kPorts];
    bool pushed_two[kPorts], pushed_last[kPorts];
    for (int p = 0; p < kPorts; p++) {
      pushed_pair[p] = uint16_t(get(dut->txq_data, 16 * p, 16));
      pushed_two[p] = get(dut->txq_two, p, 1);
      pushed_last[p] = get(dut->txq_last, p, 1);
      if (pushed[p] && !pushed_two[p] && !pushed_last[p]) fail("port %d single-byte transfer before the last", p);
    }

    dut->eng_clk = 1;
    dut->eval();
    g_cycle++;
    dut->eng_clk = 0;
    dut->eval();

    for (int l = 0; l < kLanes; l++) {
      if (!taken[l]) continue;
      presenting[l] = false;
      if (head[l].kind >= 2) generation[l]++;
    }
    for (int p = 0; p < kPorts; p++) {
      if (!pushed[p]) continue;
      writing[p].push_back(uint8_t(pushed_pair[p]));
      if (pushed_two[p]) writing[p].push_back(uint8_t(pushed_pair[p] >> 8));
      if (!pushed_last[p]) continue;
      std::vector<uint8_t> frame = writing[p];
      writing[p].clear();
      queued[p]++;
      last_output = g_cycle;
      uint32_t tag = uint32_t(frame[0]) << 24 | uint32_t(frame[1]) << 16 | uint32_t(frame[2]) << 8 | frame[3];
      if (((frame[4] >> 5) & 3) != 0) continue;
      auto found = by_tag.find(tag);
      if (found == by_tag.end()) {
        fail("port %d frame with unknown tag %08X", p, tag);
        continue;
      }
      Job& job = jobs[found->second];
      size_t length = size_t(frame[4] & 7) << 8 | frame[5];
      if (job.port != p || job.ended || frame[6] != uint8_t(job.frames) || length + 16 != frame.size())
        fail("job %08X frame %d header %02X %02X %02X on port %d", tag, job.frames, frame[4], frame[5], frame[6], p);
      job.payloads.emplace_back(frame.begin() + 16, frame.end());
      job.frames++;
      if (!(frame[4] & 0x80)) continue;
      job.ended = true;

      // the model on the bytes the job consumed, with the status it ended with
      const std::vector<uint8_t>& end = job.payloads.back();
      if (end.size() < 8) {
        fail("job %08X last frame without an end command", tag);
        continue;
      }
      const uint8_t* command = &end[end.size() - 8];
      uint8_t status = command[2];
      uint32_t count = uint32_t(command[4]) << 24 | uint32_t(command[5]) << 16 | uint32_t(command[6]) << 8 | command[7];
      uint8_t expected = job.fate == kComplete ? 0x80 : job.fate == kGap ? 0x81 : 0x84;
      if (status != expected || count != job.delivered)
        fail("job %08X ended with status %02X after %u bytes, expected %02X after %zu", tag, status, count, expected,
             job.delivered);
      mbr::EngineOptions options;
      options.dict_off = true;
      options.lazy_depth = LAZY_DEPTH;
      std::vector<std::vector<uint8_t>> model =
          mbr::compress_job(job.data.data(), job.delivered, nullptr, options, uint8_t(status & 0x7F));
      if (model != job.payloads)
        fail("job %08X differs from the model (%zu frames, model %zu)", tag, job.payloads.size(), model.size());
    }
    if (scripts_done && g_cycle - last_output > kQuietEnd && dut->engines_idle) break;
  }

  int ended = 0, cut_dropped = 0;
  for (const Job& job : jobs) {
    ended += job.ended;
    if (!job.ended && job.fate != kCut) fail("job %08X never ended", job.tag);
    cut_dropped += !job.ended;
  }
  if (g_cycle >= kLimit) fail("time-out");
  uint64_t engine_jobs = 0;
  for (int e = 0; e < ENGINES; e++) engine_jobs += get(dut->engine_jobs, 32 * e, 32);
  printf("engines %d, lazy depth %d: %zu jobs, %d ended and match the model, %d cut before binding, ENG_JOBS total %llu, "
         "%llu cycles\n",
         ENGINES, LAZY_DEPTH, jobs.size(), ended, cut_dropped, (unsigned long long)engine_jobs, (unsigned long long)g_cycle);
  printf("%s\n", g_failures ? "FAIL" : "PASS");
  return g_failures ? 1 : 0;
}
