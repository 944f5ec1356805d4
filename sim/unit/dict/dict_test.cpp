#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vdict_top.h"
#include "mbr_model.hpp"
#include "verilated.h"

#ifndef ENGINES
#error "build with -DENGINES=n"
#endif

namespace {

// port access for Verilator signals of any width
template <class T>
void put(T& signal, int lsb, int width, uint64_t value) {
  uint64_t mask = (width >= 64 ? ~uint64_t(0) : ((uint64_t(1) << width) - 1)) << lsb;
  signal = T((uint64_t(signal) & ~mask) | ((value << lsb) & mask));
}

template <std::size_t N>
void put(VlWide<N>& signal, int lsb, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    int bit = lsb + b;
    uint32_t& word = signal[bit / 32];
    if ((value >> b) & 1)
      word |= 1u << (bit % 32);
    else
      word &= ~(1u << (bit % 32));
  }
}

template <class T>
uint64_t get(const T& signal, int lsb, int width) {
  uint64_t value = uint64_t(signal) >> lsb;
  return width >= 64 ? value : value & ((uint64_t(1) << width) - 1);
}

template <std::size_t N>
uint64_t get(const VlWide<N>& signal, int lsb, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) {
    int bit = lsb + b;
    if ((signal[bit / 32] >> (bit % 32)) & 1) value |= uint64_t(1) << b;
  }
  return value;
}

struct Request {
  const std::vector<uint8_t>* job = nullptr;
  size_t q = 0;
  int len = 0, num = 0;
  uint8_t bytes[32] = {};
  mbr::VerifyResult expect;
  uint64_t sent_at = 0;
};

int failures = 0;

void fail(const std::string& message) {
  if (failures < 20) std::printf("FAIL: %s\n", message.c_str());
  failures++;
}

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    // inputs start at random values like the registers
    top_.clk = 0;
    top_.rst = 1;
    top_.inst_valid = 0;
    put(top_.idx_rd, 0, ENGINES, 0);
    put(top_.vq_valid, 0, ENGINES, 0);
    top_.eval();
    for (int i = 0; i < 4; i++) tick();
    top_.rst = 0;
    tick();
  }

  ~Bench() { top_.final(); }

  uint64_t cycle() const { return cycle_; }

  void tick() {
    top_.clk = 1;
    top_.eval();
    cycle_++;
    sample();
    top_.clk = 0;
    top_.eval();
  }

  // installation in image order, with the verify list bytes shuffled
  void install(const mbr::Image& image) {
    auto write = [&](int sel, uint32_t addr, uint32_t data) {
      top_.inst_valid = 1;
      top_.inst_sel = sel;
      top_.inst_addr = addr;
      top_.inst_data = data;
      tick();
    };
    std::vector<uint8_t> bytes = mbr::serialize_image(image);
    // lengths outside 4 to 24 get base 0, so a damaged index entry has a known word
    for (int s = 0; s < mbr::kSlices; s++)
      for (int l = 0; l < 32; l++) {
        bool real = l >= mbr::kMinWordLength && l <= mbr::kMaxWordLength;
        write(3, uint32_t(s * 32 + l), real ? image.slice_base[s][l - mbr::kMinWordLength] : 0);
      }
    write(2, 256, uint32_t(image.verify.size()));
    std::vector<int> order(256);
    for (int i = 0; i < 256; i++) order[size_t(i)] = i;
    std::shuffle(order.begin(), order.end(), random_);
    for (int i : order) write(2, uint32_t(i), bytes[mbr::kImageVerifyOffset + size_t(i)]);
    for (int i = 0; i < mbr::kIndexEntries; i++) write(1, uint32_t(i), image.index[i]);
    for (int i = 0; i < mbr::kStoreBytes; i++) write(0, uint32_t(i), image.store[size_t(i)]);
    top_.inst_valid = 0;
    for (int i = 0; i < 600; i++) tick();
  }

  // every entry through every engine port
  void check_index(const mbr::Image& image) {
    int errors = 0;
    std::vector<int> reads(ENGINES, 0);
    for (int i = 0; i < 2 * mbr::kIndexEntries; i++) {
      // each port reads a different entry, in the first pass every cycle and
      // in the second at random, so a read enable taken from the wrong port shows
      bool reading[ENGINES];
      for (int e = 0; e < ENGINES; e++) {
        reading[e] = i < mbr::kIndexEntries || (random_() & 1);
        put(top_.idx_rd, e, 1, reading[e]);
        put(top_.idx_addr, 12 * e, 12, uint64_t((i + 509 * e) % mbr::kIndexEntries));
      }
      tick();
      for (int e = 0; e < ENGINES; e++) {
        if (!reading[e]) continue;
        reads[size_t(e)]++;
        int at = (i + 509 * e) % mbr::kIndexEntries;
        uint32_t seen = uint32_t(get(top_.idx_entry, 18 * e, 18));
        if (seen != (image.index[at] & 0x3FFFF)) {
          errors++;
          fail("engine " + std::to_string(e) + " index entry " + std::to_string(at) + " reads " +
               std::to_string(seen) + ", image holds " + std::to_string(image.index[at]));
        }
      }
    }
    for (int e = 0; e < ENGINES; e++) put(top_.idx_rd, e, 1, 0);
    std::printf("index: %d reads on each of %d ports, %d mismatches\n", reads[0], ENGINES, errors);
  }

  // requests go out with the given chance per cycle and engine
  struct Summary {
    uint64_t requests = 0, passes = 0, cycles = 0, min_latency = ~uint64_t(0), max_latency = 0;
    // cycles in which both engines of a pair offer and one or neither is taken
    uint64_t one_held = 0, both_held = 0;
    int ready_after_reset = 0;  // first cycle after a reset with vq_ready high, counting from 1
  };

  Summary run(std::vector<std::deque<Request>> queues, double offer, int engines_used,
              uint64_t reset_after = 0) {
    Summary summary;
    for (auto& q : queues) summary.requests += q.size();
    for (int e = 0; e < ENGINES; e++) {
      expected_[size_t(e)].clear();
      presented_[size_t(e)] = false;
    }
    passes_ = 0;
    min_latency_ = ~uint64_t(0);
    max_latency_ = 0;
    uint64_t start = cycle_;
    uint64_t idle = 0;
    int since_reset = -1;
    std::uniform_real_distribution<double> chance(0.0, 1.0);

    while (true) {
      bool busy = false;
      for (int e = 0; e < ENGINES; e++) {
        auto& queue = queues[size_t(e)];
        if (e >= engines_used) {
          put(top_.vq_valid, e, 1, 0);
          continue;
        }
        if (!queue.empty() || !expected_[size_t(e)].empty()) busy = true;
        // a presented request holds until it is taken
        if (!presented_[size_t(e)] && !queue.empty() && chance(random_) < offer) {
          presented_[size_t(e)] = true;
          drive(e, queue.front());
        }
        if (!presented_[size_t(e)]) {
          put(top_.vq_valid, e, 1, 0);
          scramble(e);
        }
      }
      if (!busy) break;

      top_.eval();
      check_ready_registered();
      if (since_reset >= 0) {
        if (get(top_.vq_ready, 0, ENGINES) != 0) {
          summary.ready_after_reset = since_reset + 1;
          since_reset = -1;
        } else {
          since_reset++;
        }
      }
      bool taken[ENGINES] = {};
      for (int e = 0; e < ENGINES; e++)
        taken[e] = get(top_.vq_valid, e, 1) && get(top_.vq_ready, e, 1);
      for (int k = 0; 2 * k + 1 < engines_used; k++)
        if (get(top_.vq_valid, 2 * k, 2) == 3) {
          uint64_t ready = get(top_.vq_ready, 2 * k, 2);
          summary.both_held += ready == 0;
          summary.one_held += ready == 1 || ready == 2;
        }
      tick();
      for (int e = 0; e < ENGINES; e++) {
        if (!taken[e]) continue;
        Request r = queues[size_t(e)].front();
        queues[size_t(e)].pop_front();
        r.sent_at = cycle_ - 1;  // the cycle of the handshake
        expected_[size_t(e)].push_back(r);
        presented_[size_t(e)] = false;
      }

      // a reset drops every open request, and nothing is taken while it lasts. rst is taken on a clock
      // edge, so vq_ready is low from the first edge of the reset on.
      if (reset_after && cycle_ - start == reset_after) {
        top_.rst = 1;
        for (int i = 0; i < 3; i++) {
          top_.eval();
          for (int e = 0; e < ENGINES; e++)
            if (i > 0 && get(top_.vq_ready, e, 1)) fail("vq_ready high in reset on engine " + std::to_string(e));
          tick();
        }
        top_.rst = 0;
        since_reset = 0;
        for (int e = 0; e < ENGINES; e++) {
          dropped_ += expected_[size_t(e)].size();
          expected_[size_t(e)].clear();
        }
      }

      bool waiting = false;
      for (int e = 0; e < ENGINES; e++) waiting |= !expected_[size_t(e)].empty();
      idle = waiting && answered_ == 0 ? idle + 1 : 0;
      answered_ = 0;
      if (idle > 2000) {
        fail("no result for 2000 cycles with " + std::to_string(outstanding()) + " requests open");
        break;
      }
    }
    summary.cycles = cycle_ - start;
    summary.passes = passes_;
    summary.min_latency = min_latency_;
    summary.max_latency = max_latency_;
    for (int i = 0; i < 40; i++) tick();
    return summary;
  }

 private:
  // vq_ready must not follow any engine output in the same cycle, so it may
  // not change when every request input is inverted
  void check_ready_registered() {
    uint64_t ready = get(top_.vq_ready, 0, ENGINES);
    uint64_t valid = get(top_.vq_valid, 0, ENGINES);
    auto flip_all = [&]() {
      put(top_.vq_valid, 0, ENGINES, ~get(top_.vq_valid, 0, ENGINES));
      for (int e = 0; e < ENGINES; e++) {
        put(top_.vq_pos, 16 * e, 16, ~get(top_.vq_pos, 16 * e, 16));
        put(top_.vq_len, 5 * e, 5, ~get(top_.vq_len, 5 * e, 5));
        put(top_.vq_num, 11 * e, 11, ~get(top_.vq_num, 11 * e, 11));
        for (int k = 0; k < 8; k++)
          put(top_.vq_bytes, 256 * e + 32 * k, 32, ~get(top_.vq_bytes, 256 * e + 32 * k, 32));
        put(top_.vq_before, 3 * e, 3, ~get(top_.vq_before, 3 * e, 3));
        put(top_.vq_after, 6 * e, 6, ~get(top_.vq_after, 6 * e, 6));
      }
    };
    flip_all();
    top_.eval();
    uint64_t seen = get(top_.vq_ready, 0, ENGINES);
    flip_all();
    top_.eval();
    if (seen != ready)
      fail("vq_ready " + std::to_string(ready) + " turns " + std::to_string(seen) +
           " when the request inputs change in the same cycle (vq_valid " + std::to_string(valid) + ")");
    if (get(top_.vq_ready, 0, ENGINES) != ready || get(top_.vq_valid, 0, ENGINES) != valid)
      fail("request inputs not restored after the vq_ready check");
  }

  size_t outstanding() const {
    size_t n = 0;
    for (auto& q : expected_) n += q.size();
    return n;
  }

  void drive(int e, const Request& r) {
    put(top_.vq_valid, e, 1, 1);
    put(top_.vq_pos, 16 * e, 16, r.q & 0xFFFF);
    put(top_.vq_len, 5 * e, 5, uint64_t(r.len));
    put(top_.vq_num, 11 * e, 11, uint64_t(r.num));
    for (int k = 0; k < 32; k++) put(top_.vq_bytes, 256 * e + 8 * k, 8, r.bytes[k]);
    put(top_.vq_before, 3 * e, 3, std::min<size_t>(r.q, 4));
    put(top_.vq_after, 6 * e, 6, std::min<size_t>(r.job->size() - r.q, 28));
  }

  // fields without a valid request carry noise
  void scramble(int e) {
    put(top_.vq_len, 5 * e, 5, random_() & 31);
    put(top_.vq_num, 11 * e, 11, random_() & 2047);
    for (int k = 0; k < 32; k += 4) put(top_.vq_bytes, 256 * e + 8 * k, 32, random_());
  }

  void sample() {
    for (int e = 0; e < ENGINES; e++) {
      if (!get(top_.vr_valid, e, 1)) continue;
      answered_++;
      auto& queue = expected_[size_t(e)];
      std::string where = "engine " + std::to_string(e) + " cycle " + std::to_string(cycle_);
      if (queue.empty()) {
        fail(where + ": result without a request");
        continue;
      }
      Request r = queue.front();
      queue.pop_front();
      uint64_t latency = cycle_ - r.sent_at;
      min_latency_ = std::min(min_latency_, latency);
      max_latency_ = std::max(max_latency_, latency);
      const mbr::VerifyResult& x = r.expect;
      int pos = int(get(top_.vr_pos, 16 * e, 16));
      int pass = int(get(top_.vr_pass, e, 1));
      int prefix = int(get(top_.vr_prefix, 3 * e, 3));
      int cover = int(get(top_.vr_cover, 6 * e, 6));
      int xform = int(get(top_.vr_xform, 4 * e, 4));
      int len = int(get(top_.vr_len, 5 * e, 5));
      int num = int(get(top_.vr_num, 11 * e, 11));
      bool ok = pos == int(r.q & 0xFFFF) && pass == int(x.pass) && len == r.len && num == r.num;
      if (x.pass) ok = ok && prefix == x.prefix && cover == x.cover && xform == x.xform;
      passes_ += x.pass;
      if (!ok) {
        char text[256];
        std::snprintf(text, sizeof text,
                      ": q %zu len %d num %d: dictionary pos %d pass %d prefix %d cover %d xform %d "
                      "len %d num %d, model pass %d prefix %d cover %d xform %d",
                      r.q, r.len, r.num, pos, pass, prefix, cover, xform, len, num, int(x.pass),
                      x.prefix, x.cover, x.xform);
        fail(where + text);
      }
    }
  }

  Vdict_top top_;
  std::mt19937 random_;
  uint64_t cycle_ = 0;
  std::deque<Request> expected_[ENGINES];
  bool presented_[ENGINES] = {};
  uint64_t passes_ = 0, answered_ = 0;

 public:
  uint64_t dropped_ = 0;

 private:
  uint64_t min_latency_ = 0, max_latency_ = 0;
};

// a typed word list of web words, 4 to 24 bytes
const std::vector<std::string> kWords = {
    "html", "head", "body", "class", "style", "width", "height", "color", "value", "title",
    "table", "float", "right", "index", "label", "input", "margin", "border", "button", "script",
    "return", "window", "option", "center", "hidden", "import", "length", "object", "public",
    "content", "display", "padding", "default", "element", "section", "article", "charset",
    "function", "document", "position", "absolute", "relative", "overflow", "category",
    "undefined", "prototype", "container", "transform", "important", "font-size", "navigation",
    "background", "javascript", "stylesheet", "text-align", "visibility", "font-family",
    "description", "font-weight", "line-height", "placeholder", "application", "Content-Type",
    "querySelector", "border-radius", "justify-content", "text-decoration", "addEventListener",
    "background-color", "getElementById", "text/javascript", "application/json",
    "border-bottom-width", "box-sizing:border-box", "getElementsByClassName",
    "application/javascript", "window.location.href", "max-width:100%;height:0",
    "Thursday", "Saturday", "December", "November", "September", "Wednesday"};

// types 3 and 4 sit in the table but cannot be verified
std::vector<mbr::Transform> typed_table() {
  using T = mbr::Transform;
  return {T{0, 0, "", ""},      T{0, 0, "", " "},      T{0, 0, " ", " "},   T{1, 1, "", ""},
          T{2, 0, "", ""},      T{0, 0, "", "s"},      T{0, 0, "", ", "},   T{1, 2, "", "ing"},
          T{0, 0, "the ", ""},  T{2, 0, "", " "},      T{0, 0, "", "=\""},  T{0, 0, ".", ""},
          T{1, 9, "", ""},      T{0, 0, "", "</a>"},   T{0, 0, "<a ", ">"}, T{2, 0, "", "s"},
          T{3, 0, "", ""},      T{4, 1, "", ""},       T{1, 3, "", "ed "},  T{0, 0, " ", "=\""},
          T{1, 1, "\"", "\">"}, T{2, 0, "\n", ":"}};
}

// pseudo-random words for the full-store image
std::vector<std::string> generated_words(uint32_t seed, int count) {
  std::mt19937 random(seed);
  std::vector<std::string> words;
  const char* letters = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ-_./:;= ";
  for (int i = 0; i < count; i++) {
    int len = 4 + int(random() % 21);
    std::string w;
    for (int k = 0; k < len; k++) w += letters[random() % 60];
    words.push_back(w);
  }
  return words;
}

Request make_request(const std::vector<uint8_t>& job, const mbr::Image& image, size_t q, int len,
                     int num, std::mt19937& random) {
  Request r;
  r.job = &job;
  r.q = q;
  r.len = len;
  r.num = num;
  for (int k = 0; k < 32; k++) {
    long at = long(q) - 4 + k;
    r.bytes[k] = at >= 0 && at < long(job.size()) ? job[size_t(at)] : uint8_t(random());
  }
  r.expect = mbr::verify(image, job.data(), job.size(), q, len, num);
  return r;
}

// job text: noise, words under list transforms, and words glued together
std::vector<uint8_t> make_job(const mbr::Image& image, const std::vector<std::string>& words,
                              size_t size, std::mt19937& random) {
  std::vector<uint8_t> job;
  while (job.size() < size) {
    int pick = int(random() % 4);
    if (pick == 0) {
      int n = 1 + int(random() % 6);
      for (int k = 0; k < n; k++) job.push_back(uint8_t(" <>=\"/;.,\nab"[random() % 12]));
    } else {
      const std::string& w = words[random() % words.size()];
      const mbr::Transform& t = image.verify[random() % image.verify.size()].t;
      std::string shaped;
      if (!mbr::apply_transform(t, w, shaped)) shaped = w;
      if (random() % 8 == 0 && shaped.size() > 2) shaped[random() % shaped.size()] ^= 0x01;
      job.insert(job.end(), shaped.begin(), shaped.end());
    }
  }
  job.resize(size);
  return job;
}

// positions whose index entry passes its check bits, as an engine finds them
std::vector<Request> real_requests(const std::vector<uint8_t>& job, const mbr::Image& image,
                                   std::mt19937& random) {
  std::vector<Request> out;
  for (size_t q = 0; q + 4 <= job.size(); q++) {
    uint32_t h = mbr::dict_hash(job.data() + q);
    uint32_t entry = image.index[h >> 2];
    if (mbr::entry_length(entry) == 0 || mbr::entry_check(entry) != int(h & 3)) continue;
    out.push_back(make_request(job, image, q, mbr::entry_length(entry), mbr::entry_number(entry),
                               random));
  }
  return out;
}

std::vector<std::deque<Request>> split(const std::vector<Request>& all, int engines) {
  std::vector<std::deque<Request>> queues(ENGINES);
  for (size_t i = 0; i < all.size(); i++) queues[i % size_t(engines)].push_back(all[i]);
  return queues;
}

void report(const char* name, const Bench::Summary& s) {
  std::printf("%-24s %5llu requests %5llu passes %5llu cycles, latency %llu to %llu, pair held %llu/%llu\n",
              name, (unsigned long long)s.requests, (unsigned long long)s.passes,
              (unsigned long long)s.cycles, (unsigned long long)s.min_latency,
              (unsigned long long)s.max_latency, (unsigned long long)s.one_held,
              (unsigned long long)s.both_held);
}

void exercise(Bench& bench, const mbr::Image& image, const std::vector<std::string>& words,
              std::deque<std::vector<uint8_t>>& jobs, std::mt19937& random, int engines) {
  // one request alone shows the latency
  jobs.push_back(make_job(image, words, 64, random));
  {
    std::vector<std::deque<Request>> queues(ENGINES);
    queues[0].push_back(make_request(jobs.back(), image, 8, 5, 1, random));
    report("single request", bench.run(queues, 1.0, 1));
  }

  // real requests, every engine busy
  std::vector<Request> real;
  for (int e = 0; e < engines; e++) {
    jobs.push_back(make_job(image, words, 3000, random));
    auto found = real_requests(jobs.back(), image, random);
    real.insert(real.end(), found.begin(), found.end());
  }
  report("real, full rate", bench.run(split(real, engines), 1.0, engines));
  report("real, random stalls", bench.run(split(real, engines), 0.4, engines));

  // random words at random positions, job edges included
  std::vector<Request> noise;
  jobs.push_back(make_job(image, words, 200, random));
  const std::vector<uint8_t>& short_job = jobs.back();
  for (int i = 0; i < 3000; i++) {
    size_t q = random() % (short_job.size() + 1);
    int len = random() % 16 == 0 ? int(random() % 32) : 4 + int(random() % 21);
    int num = int(random() % 2048);
    noise.push_back(make_request(short_job, image, q, len, num, random));
  }
  report("random words", bench.run(split(noise, engines), 0.7, engines));

  // every word under every list transform, at both job edges as well
  std::vector<Request> shaped;
  std::vector<int> numbers(words.size());
  int counts[mbr::kLengths] = {};
  for (size_t i = 0; i < words.size(); i++) numbers[i] = counts[words[i].size() - 4]++;
  int tries = int(std::min<size_t>(words.size() * image.verify.size(), 2400));
  for (int i = 0; i < tries; i++) {
    size_t w = size_t(i) % words.size();
    if (words.size() * image.verify.size() > size_t(tries)) w = random() % words.size();
    const mbr::Transform& t = image.verify[size_t(i) % image.verify.size()].t;
    std::string body;
    if (!mbr::apply_transform(t, words[w], body)) continue;
    size_t lead = i % 3 == 0 ? 0 : random() % 7;
    size_t trail = i % 3 == 1 ? 0 : random() % 7;
    std::vector<uint8_t> job;
    for (size_t k = 0; k < lead; k++) job.push_back(uint8_t(random()));
    job.insert(job.end(), body.begin(), body.end());
    for (size_t k = 0; k < trail; k++) job.push_back(uint8_t(random()));
    jobs.push_back(job);
    shaped.push_back(make_request(jobs.back(), image, lead + t.prefix.size(), int(words[w].size()),
                                  numbers[w], random));
  }
  report("words under transforms", bench.run(split(shaped, engines), 0.8, engines));

  // index entries with lengths no image holds, over the bytes the store has there
  std::vector<Request> damaged;
  for (int i = 0; i < 400; i++) {
    int len = i % 2 ? 25 + int(random() % 7) : 1 + int(random() % 3);
    int num = int(random() % 2048);
    size_t at = size_t(num % 4) * mbr::kSliceBytes;
    std::vector<uint8_t> job(4, uint8_t(' '));
    for (int k = 0; k < 28; k++)
      job.push_back(image.store[at + (size_t(num / 4 * len + k) % mbr::kSliceBytes)]);
    jobs.push_back(job);
    damaged.push_back(make_request(jobs.back(), image, 4, len, num, random));
  }
  report("damaged lengths", bench.run(split(damaged, engines), 1.0, engines));

  // a reset in mid-traffic, then requests from the first cycle after it
  bench.dropped_ = 0;
  Bench::Summary after = bench.run(split(shaped, engines), 1.0, engines, 200);
  std::printf("reset at cycle 200 dropped %llu open requests, vq_ready high from cycle %d after it\n",
              (unsigned long long)bench.dropped_, after.ready_after_reset);
  // the local reset register delays the release by a cycle, and vq_ready is a register
  if (after.ready_after_reset != 3)
    fail("vq_ready rises in cycle " + std::to_string(after.ready_after_reset) + " after the reset, not 3");
  report("after the reset", after);

  // every engine on one slice with long words
  std::vector<Request> crowd;
  for (const Request& r : real)
    if (r.len > 16 || random() % 4 == 0) {
      Request c = make_request(*r.job, image, r.q, r.len, (r.num & ~3) | 2, random);
      crowd.push_back(c);
    }
  for (int i = 0; i < 1000; i++) {
    Request c = make_request(short_job, image, random() % short_job.size(), 17 + int(random() % 8),
                             int(random() % 512) * 4 + 2, random);
    crowd.push_back(c);
  }
  Bench::Summary crowded = bench.run(split(crowd, engines), 1.0, engines);
  report("one slice, long words", crowded);

  // Both engines of a pair must have been held back at once. A single
  // verifier is served every cycle, so with two engines only one of them is.
  if (engines >= 2 && crowded.one_held == 0)
    fail("no cycle held back one engine of a pair while the other was taken");
  if (engines >= 4 && crowded.both_held == 0)
    fail("no cycle held back both engines of a pair");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
  std::mt19937 random(seed);
  std::deque<std::vector<uint8_t>> jobs;

  std::printf("dict_top with %d engines, seed %u\n", ENGINES, seed);
  Bench bench(seed);

  // typed words, a full verify list
  std::vector<mbr::Transform> table = typed_table();
  mbr::Image typed = mbr::build_image(kWords, table, {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
  bench.install(typed);
  bench.check_index(typed);
  exercise(bench, typed, kWords, jobs, random, ENGINES);

  // a reload: a full store and a short list without the plain identity
  std::vector<std::string> many = generated_words(seed + 7, 6000);
  mbr::Image full = mbr::build_image(many, table, {5, 18, 20, 9, 21});
  bench.install(full);
  bench.check_index(full);
  exercise(bench, full, many, jobs, random, ENGINES);

  std::printf("%s: %d engines, %d failures\n", failures ? "FAIL" : "PASS", ENGINES, failures);
  return failures ? 1 : 0;
}
