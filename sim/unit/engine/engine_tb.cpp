#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "Vmatch_engine.h"
#include "mbr_model.hpp"
#include "test_common.hpp"
#include "verilated.h"

#ifndef LAZY_DEPTH
#define LAZY_DEPTH 1
#endif

namespace {

// the lazy depth the model runs with; a different value than the RTL's must fail
int model_lazy_depth = LAZY_DEPTH;

// every 64th result changes places with the one before, which the engine's order check must catch
bool swap_results = false;

// dictionary for the engine tests
std::vector<std::string> word_list() {
  return {"html",      "body",       "class",       "script",       "function",   "return",
          "style",     "width",      "height",      "color",        "margin",     "padding",
          "document",  "window",     "element",     "container",    "display",    "position",
          "border",    "background", "content",     "header",       "footer",     "button",
          "javascript", "stylesheet", "navigation", "description", "important",  "transparent",
          "text-decoration", "background-color", "getElementById", "addEventListener",
          "border-top-left-radius", "querySelector", "that", "with"};
}

std::vector<mbr::Transform> transform_table() {
  return {
      {mbr::kIdentity, 0, "", ""},     {mbr::kIdentity, 0, "", " "},   {mbr::kUpperFirst, 0, "", ""},
      {mbr::kIdentity, 0, " ", ""},    {mbr::kOmitLast, 1, "", ""},    {mbr::kIdentity, 0, "<", ">"},
      {mbr::kIdentity, 0, "\"", "\""}, {mbr::kOmitLast, 3, "", "ed"},  {mbr::kIdentity, 0, "</", ">"},
      {mbr::kIdentity, 0, "", ": "},   {mbr::kUpperFirst, 0, " ", " "}, {mbr::kIdentity, 0, ".", "("},
      {mbr::kOmitLast, 9, "", ""},     {mbr::kIdentity, 0, " </", ">\n"},
  };
}

struct Job {
  std::string name;
  std::vector<uint8_t> data;
  bool dict_off = false;
  uint8_t status = 0;
};

struct Profile {
  int in_stall = 0;     // percent of cycles without input
  int out_stall = 0;    // percent of cycles without out_ready
  int request_stall = 0;
  int delay_min = 6, delay_max = 6;
};

struct Request {
  uint64_t due;
  uint16_t pos;
  mbr::VerifyResult result;
};

// The engine sends a verify request at every index hit but those it drops because a copy covers
// them. A hit within D + 4 of a position the decision visits must be sent.
struct Expected {
  std::vector<std::vector<uint8_t>> frames;
  std::vector<uint32_t> hits;
  std::vector<uint8_t> required;
};

struct Timing {
  uint64_t start = 0;        // cycle of job_start
  uint64_t input_done = 0;   // first cycle after the end with job_idle high
  uint64_t output_done = 0;  // cycle the last frame was taken
};

struct StreamOptions {
  bool overlap = true;        // start a job while the one before drains its frames
  bool hold_output = false;   // out_ready low until two jobs are in and the second has ended
};

class Bench {
 public:
  Bench(uint32_t seed, bool trace_requests) : rng_(seed), check_requests_(trace_requests) {
    image_ = mbr::build_image(word_list(), transform_table(), {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13});
    dut_ = std::make_unique<Vmatch_engine>(&context_);
    dut_->eng_clk = 0;
    dut_->eng_rst = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->eng_rst = 0;
  }

  ~Bench() { dut_->final(); }

  uint64_t run(const Job& job, const Profile& profile) {
    std::vector<Timing> t = stream({job}, {profile}, StreamOptions());
    return t[0].output_done - t[0].start;
  }

  // runs the jobs in order, each started as soon as the engine takes it
  std::vector<Timing> stream(const std::vector<Job>& jobs, const std::vector<Profile>& profiles,
                             const StreamOptions& options) {
    struct Output {
      size_t index;
      Expected expected;
      size_t frames = 0;
    };
    std::vector<Timing> timing(jobs.size());
    std::deque<Output> outputs;
    std::vector<uint8_t> frame;
    size_t frame_length = 0;
    bool frame_job_last = false;
    bool in_frame_stalled = false;
    bool held_transfer = false;
    uint32_t held_data = 0;

    size_t next = 0;          // next job to start
    long in_job = -1;         // job on the input side
    size_t fed = 0;
    bool end_sent = true;
    bool offering = false;
    size_t request_index = 0;
    Expected in_expected;
    uint64_t second_ended = 0;

    // the time-out runs from the last byte taken or frame returned, since stalled profiles make long streams
    uint64_t limit = cycle_ + 300000;

    while (next < jobs.size() || !outputs.empty()) {
      if (cycle_ > limit) {
        fail_in(jobs, outputs.empty() ? next - 1 : outputs.front().index,
                "time-out, fed " + std::to_string(fed) + (end_sent ? " and the end" : "") + ", jobs started " +
                    std::to_string(next) + ", waiting for output " + std::to_string(outputs.size()) +
                    ", job_idle " + std::to_string(dut_->job_idle) + ", in_ready " + std::to_string(dut_->in_ready) +
                    ", out_valid " + std::to_string(dut_->out_valid));
      }
      const Profile& in_profile = profiles[in_job < 0 ? 0 : size_t(in_job)];
      const Profile& out_profile = profiles[outputs.empty() ? 0 : outputs.front().index];

      // input, held until taken
      if (in_job >= 0 && !offering && !end_sent && cycle_ > timing[size_t(in_job)].start &&
          percent() >= in_profile.in_stall)
        offering = true;
      const Job* ij = in_job >= 0 ? &jobs[size_t(in_job)] : nullptr;
      dut_->in_valid = offering;
      dut_->in_end = ij && fed == ij->data.size();
      dut_->in_data = ij && fed < ij->data.size() ? ij->data[fed] : uint8_t(rng_());
      dut_->in_status = ij ? ij->status : 0;

      bool hold = options.hold_output && timing.size() >= 2 &&
                  (next < 2 || second_ended == 0 || cycle_ < second_ended + 300) && outputs.size() <= 2 &&
                  !outputs.empty() && outputs.front().index == 0;
      dut_->out_ready = !hold && percent() >= out_profile.out_stall;
      dut_->vq_ready = percent() >= in_profile.request_stall;
      dut_->job_start = 0;
      drive_dictionary();
      dut_->eval();

      // two jobs at most, and the engine is idle only once the input job has ended
      if (dut_->job_idle && in_job >= 0 && !end_sent) fail(*ij, "job_idle before the job's end");
      if (dut_->job_idle && outputs.size() >= 2) fail(jobs[outputs.front().index], "job_idle with two jobs in the engine");

      if (in_job >= 0 && end_sent && dut_->job_idle && timing[size_t(in_job)].input_done == 0)
        timing[size_t(in_job)].input_done = cycle_;

      bool may_start = options.overlap ? true : outputs.empty();
      if (next < jobs.size() && dut_->job_idle && end_sent && may_start) {
        const Job& job = jobs[next];
        if (check_requests_ && in_job >= 0) missing_requests(*ij, in_expected, request_index);
        dut_->job_start = 1;
        dut_->job_dict_off = job.dict_off;
        dut_->eval();
        if (!outputs.empty()) overlaps_++;
        limit = cycle_ + 300000 + 400 * job.data.size();
        in_job = long(next);
        timing[next].start = cycle_;
        in_expected = expect(job);
        outputs.push_back(Output{next, in_expected});
        fed = 0;
        end_sent = false;
        offering = false;
        request_index = 0;
        last_request_ = 0;
        next++;
        ij = &jobs[size_t(in_job)];
      }

      if (dut_->in_valid && dut_->in_ready) {
        limit = cycle_ + 300000;
        if (fed == ij->data.size()) {
          end_sent = true;
          if (in_job == 1) second_ended = cycle_;
        } else {
          fed++;
        }
        offering = false;
      }

      index_next_ = dut_->idx_rd ? image_.index[dut_->idx_addr] : (rng_() & 0x3FFFF);
      if (dut_->idx_rd && ij && ij->dict_off) fail(*ij, "index read with the dictionary off");

      if (dut_->vq_valid && dut_->vq_ready) {
        if (!ij) {
          std::printf("FAIL: verify request with no job\n");
          std::exit(1);
        }
        if (ij->dict_off) fail(*ij, "verify request with the dictionary off");
        uint16_t pos = dut_->vq_pos;
        if (check_requests_) {
          while (request_index < in_expected.hits.size() && uint16_t(in_expected.hits[request_index]) != pos) {
            if (in_expected.required[request_index])
              fail(*ij, "no verify request at " + std::to_string(in_expected.hits[request_index]));
            request_index++;
          }
          if (request_index == in_expected.hits.size())
            fail(*ij, "unexpected verify request at " + std::to_string(pos));
          request_index++;
        }
        Request r;
        r.pos = pos;
        r.result = answer(*ij, pos);
        uint64_t delay = uint64_t(in_profile.delay_min) +
                         (in_profile.delay_max > in_profile.delay_min
                              ? rng_() % uint32_t(in_profile.delay_max - in_profile.delay_min + 1)
                              : 0);
        r.due = cycle_ + delay;
        if (!pending_.empty() && r.due <= pending_.back().due) r.due = pending_.back().due + 1;
        pending_.push_back(r);
        if (swap_results && ++requests_ % 64 == 0 && pending_.size() >= 2) {
          Request& before = pending_[pending_.size() - 2];
          std::swap(before.pos, pending_.back().pos);
          std::swap(before.result, pending_.back().result);
        }
      }

      // an offered transfer stays unchanged until it is taken
      uint32_t shown = uint32_t(dut_->out_data) | uint32_t(dut_->out_two) << 16 | uint32_t(dut_->out_first) << 17 |
                       uint32_t(dut_->out_last) << 18 | uint32_t(dut_->out_len) << 19 |
                       uint32_t(dut_->out_job_last) << 30;
      if (held_transfer && (!dut_->out_valid || shown != held_data))
        fail_in(jobs, outputs.empty() ? jobs.size() : outputs.front().index, "output changed while not taken");
      held_transfer = dut_->out_valid && !dut_->out_ready;
      held_data = shown;

      if (dut_->out_valid && !outputs.empty()) {
        Output& o = outputs.front();
        const Job& job = jobs[o.index];
        if (!dut_->out_ready && !frame.empty()) in_frame_stalled = true;
        if (dut_->out_ready) {
          if (dut_->out_first) {
            if (!frame.empty()) fail(job, "first transfer inside a frame");
            frame_length = dut_->out_len;
            frame_job_last = dut_->out_job_last;
            in_frame_stalled = false;
            frame_cycle_ = cycle_;
          } else if (frame.empty()) {
            fail(job, "frame without a first transfer");
          }
          if (!dut_->out_two && !dut_->out_last) fail(job, "one byte on a transfer before the last");
          frame.push_back(uint8_t(dut_->out_data));
          if (dut_->out_two) frame.push_back(uint8_t(dut_->out_data >> 8));
          transfers_++;
          if (dut_->out_last) {
            if (frame.size() != frame_length) fail(job, "out_len disagrees with the frame");
            // with out_ready high all through, a frame leaves at two bytes a cycle
            if (!in_frame_stalled && out_profile.out_stall == 0 && !options.hold_output &&
                cycle_ - frame_cycle_ + 1 != (frame.size() + 1) / 2)
              fail(job, "frame of " + std::to_string(frame.size()) + " bytes took " +
                            std::to_string(cycle_ - frame_cycle_ + 1) + " cycles");
            limit = cycle_ + 300000;
            size_t k = o.frames++;
            if (k >= o.expected.frames.size()) fail(job, "more frames than the model");
            if (frame != o.expected.frames[k]) fail(job, describe(k, frame, o.expected.frames[k]));
            bool last = k + 1 == o.expected.frames.size();
            if (frame_job_last != last) fail(job, "out_job_last wrong on frame " + std::to_string(k));
            frame_bytes_ += frame.size();
            limit = cycle_ + 300000;
            frame.clear();
            if (last) {
              timing[o.index].output_done = cycle_;
              bytes_ += job.data.size();
              jobs_++;
              outputs.pop_front();
            }
          }
        } else {
          in_frame_stalled = in_frame_stalled || !frame.empty();
        }
      } else if (dut_->out_valid) {
        std::printf("FAIL: output with no job\n");
        std::exit(1);
      } else if (!frame.empty()) {
        in_frame_stalled = true;
      }

      tick();
      dut_->job_start = 0;
    }

    if (check_requests_) missing_requests(jobs.back(), in_expected, request_index);
    // the last job's input side, for the cost of a job in a full stream
    while (timing.back().input_done == 0) {
      step_inputs_idle();
      if (dut_->job_idle) timing.back().input_done = cycle_;
      tick();
    }
    return timing;
  }

  uint64_t overlaps() const { return overlaps_; }
  uint64_t transfers() const { return transfers_; }
  uint64_t frame_bytes() const { return frame_bytes_; }

  // opens a job, feeds part of it, then resets the engine and drops the dictionary's answers
  void reset_during(const Job& job, size_t bytes_before_reset) {
    while (!dut_->job_idle) {
      step_inputs_idle();
      tick();
    }
    dut_->job_start = 1;
    dut_->job_dict_off = job.dict_off;
    size_t fed = 0;
    for (int guard = 0; fed < bytes_before_reset && guard < 1000000; guard++) {
      dut_->in_valid = 1;
      dut_->in_end = 0;
      dut_->in_data = job.data[fed];
      dut_->out_ready = 1;
      dut_->vq_ready = 1;
      drive_dictionary();
      dut_->eval();
      if (dut_->in_ready) fed++;
      if (dut_->vq_valid) {
        Request r;
        r.pos = dut_->vq_pos;
        r.due = cycle_ + 30;
        if (!pending_.empty() && r.due <= pending_.back().due) r.due = pending_.back().due + 1;
        pending_.push_back(r);
      }
      index_next_ = dut_->idx_rd ? image_.index[dut_->idx_addr] : 0;
      tick();
      dut_->job_start = 0;
    }
    dut_->in_valid = 0;
    dut_->eng_rst = 1;
    // eng_rst is registered once inside, so the ports close from the second cycle of the reset on
    tick();
    for (int i = 1; i < 5; i++) {
      if (i == 4) dut_->eng_rst = 0;
      tick();
      dut_->in_valid = 1;
      dut_->eval();
      if (dut_->in_ready || dut_->out_valid || dut_->job_idle || dut_->vq_valid) {
        std::printf("FAIL: a port is open during the engine reset (cycle %d)\n", i);
        std::exit(1);
      }
    }
    dut_->in_valid = 0;
    pending_.clear();
    jobs_ = 0;
    bytes_ = 0;
    if (dut_->stat_jobs != 0 || dut_->stat_bytes != 0) {
      std::printf("FAIL: counters not cleared by the reset\n");
      std::exit(1);
    }
  }

  void check_counters() {
    for (int i = 0; i < 4 && !dut_->job_idle; i++) tick();
    if (dut_->stat_jobs != jobs_) {
      std::printf("FAIL: stat_jobs %u, expected %llu\n", dut_->stat_jobs, (unsigned long long)jobs_);
      std::exit(1);
    }
    if (dut_->stat_bytes != uint32_t(bytes_)) {
      std::printf("FAIL: stat_bytes %u, expected %llu\n", dut_->stat_bytes, (unsigned long long)bytes_);
      std::exit(1);
    }
  }

  uint32_t stall_input() const { return dut_->stat_stall_input; }

  void print_stalls(const char* label) {
    std::printf("%s stalls: verify %u, input %u, output %u, job %u cycles\n", label, dut_->stat_stall_verify,
                dut_->stat_stall_input, dut_->stat_stall_output, dut_->stat_stall_job);
  }

  const mbr::Image& image() const { return image_; }

 private:
  int percent() { return int(rng_() % 100); }

  void step_inputs_idle() {
    dut_->in_valid = 0;
    dut_->out_ready = 1;
    dut_->vq_ready = 1;
    dut_->job_start = 0;
    drive_dictionary();
    dut_->eval();
    if (dut_->vq_valid) {
      std::printf("FAIL: verify request while idle\n");
      std::exit(1);
    }
    index_next_ = dut_->idx_rd ? image_.index[dut_->idx_addr] : (rng_() & 0x3FFFF);
  }

  // index entry one cycle after the read, results in request order and never held back
  void drive_dictionary() {
    dut_->idx_entry = index_next_;
    dut_->vr_valid = 0;
    if (!pending_.empty() && pending_.front().due <= cycle_) {
      const Request& r = pending_.front();
      dut_->vr_valid = 1;
      dut_->vr_pos = r.pos;
      dut_->vr_pass = r.result.pass;
      dut_->vr_prefix = r.result.prefix;
      dut_->vr_cover = r.result.cover;
      dut_->vr_xform = r.result.xform;
      dut_->vr_len = r.result.len;
      dut_->vr_num = r.result.num;
      pending_.pop_front();
    } else {
      dut_->vr_pos = uint16_t(rng_());
      dut_->vr_pass = rng_() & 1;
      dut_->vr_cover = rng_() & 63;
    }
  }

  void tick() {
    dut_->eng_clk = 0;
    dut_->eval();
    dut_->eng_clk = 1;
    dut_->eval();
    context_.timeInc(1);
    cycle_++;
  }

  void missing_requests(const Job& job, const Expected& e, size_t from) {
    for (size_t k = from; k < e.hits.size(); k++)
      if (e.required[k]) fail(job, "no verify request at " + std::to_string(e.hits[k]));
  }

  Expected expect(const Job& job) {
    Expected e;
    mbr::EngineOptions options;
    options.dict_off = job.dict_off;
    options.lazy_depth = model_lazy_depth;
    e.frames = mbr::compress_job(job.data.data(), job.data.size(), &image_, options, job.status);
    size_t n = job.data.size();
    if (!job.dict_off && n >= 4) {
      std::vector<uint8_t> visited(n + 8, 0);
      size_t c = 0;
      for (const mbr::Decision& d : mbr::run_engine(job.data.data(), n, &image_, options)) {
        for (size_t q = c; q <= c + size_t(model_lazy_depth) + 4 && q < n; q++) visited[q] = 1;
        c += size_t(d.covered);
      }
      for (size_t q = 0; q + 4 <= n; q++) {
        uint32_t h = mbr::dict_hash(job.data.data() + q);
        uint32_t entry = image_.index[h >> 2];
        if (mbr::entry_length(entry) != 0 && mbr::entry_check(entry) == int(h & 3)) {
          e.hits.push_back(uint32_t(q));
          e.required.push_back(visited[q]);
        }
      }
    }
    return e;
  }

  // verify from the request's own bytes, so the byte fields are checked too; requests come in
  // position order, so the full position follows the one before
  mbr::VerifyResult answer(const Job& job, uint16_t pos) {
    size_t n = job.data.size();
    size_t q = (last_request_ & ~size_t(0xFFFF)) | pos;
    if (q < last_request_) q += 65536;
    if (q + 4 > n) fail(job, "verify request beyond the hashed positions");
    int before = dut_->vq_before;
    int after = dut_->vq_after;
    size_t want_before = q < 4 ? q : 4;
    size_t want_after = n - q < 28 ? n - q : 28;
    if (size_t(before) != want_before || size_t(after) != want_after)
      fail(job, "vq_before/vq_after wrong at " + std::to_string(q));
    uint8_t slice[32];
    for (int m = 0; m < 32; m++) slice[m] = uint8_t(dut_->vq_bytes[m / 4] >> (8 * (m % 4)));
    for (int m = 4 - before; m < 4 + after; m++)
      if (slice[m] != job.data[q - 4 + size_t(m)]) fail(job, "vq_bytes wrong at " + std::to_string(q));
    uint32_t h = mbr::dict_hash(job.data.data() + q);
    uint32_t entry = image_.index[h >> 2];
    if (dut_->vq_len != mbr::entry_length(entry) || dut_->vq_num != mbr::entry_number(entry))
      fail(job, "vq_len/vq_num wrong at " + std::to_string(q));
    last_request_ = q;
    return mbr::verify(image_, slice + 4 - before, size_t(before + after), size_t(before), dut_->vq_len,
                       dut_->vq_num);
  }

  std::string describe(size_t k, const std::vector<uint8_t>& got, const std::vector<uint8_t>& want) {
    size_t i = 0;
    while (i < got.size() && i < want.size() && got[i] == want[i]) i++;
    char text[160];
    std::snprintf(text, sizeof text, "frame %zu differs at byte %zu (got %zu bytes, model %zu)", k, i, got.size(),
                  want.size());
    std::string s = text;
    for (size_t j = i >= 4 ? i - 4 : 0; j < i + 8; j++) {
      std::snprintf(text, sizeof text, "\n  %5zu: got %s model %s", j,
                    j < got.size() ? (std::to_string(got[j])).c_str() : "-",
                    j < want.size() ? (std::to_string(want[j])).c_str() : "-");
      s += text;
    }
    return s;
  }

  // a failure before the first job starts, or after the last one ends, names no job
  [[noreturn]] void fail_in(const std::vector<Job>& jobs, size_t index, const std::string& why) {
    if (index < jobs.size()) fail(jobs[index], why);
    std::printf("FAIL: no job in the engine: %s at cycle %llu\n", why.c_str(), (unsigned long long)cycle_);
    std::exit(1);
  }

  [[noreturn]] void fail(const Job& job, const std::string& why) {
    std::printf("FAIL: job %s (%zu bytes, dict %s): %s at cycle %llu\n", job.name.c_str(), job.data.size(),
                job.dict_off ? "off" : "on", why.c_str(), (unsigned long long)cycle_);
    std::exit(1);
  }

  VerilatedContext context_;
  std::unique_ptr<Vmatch_engine> dut_;
  std::mt19937 rng_;
  mbr::Image image_;
  bool check_requests_;
  uint64_t cycle_ = 0;
  uint32_t index_next_ = 0;
  std::deque<Request> pending_;
  size_t last_request_ = 0;
  uint64_t requests_ = 0;
  uint64_t jobs_ = 0;
  uint64_t bytes_ = 0;
  uint64_t overlaps_ = 0;
  uint64_t transfers_ = 0;
  uint64_t frame_bytes_ = 0;
  uint64_t frame_cycle_ = 0;
};

// a block repeated at exactly the given distance, over zeros
std::vector<uint8_t> distant_repeat(size_t distance, uint32_t seed) {
  std::vector<uint8_t> block = test::markup(300, seed);
  std::vector<uint8_t> v(block);
  v.resize(distance, 0);
  v.insert(v.end(), block.begin(), block.end());
  v.push_back('!');
  return v;
}

// blocks of dictionary words, each repeated, so that long copies pass positions with verify requests
std::vector<uint8_t> repeated_words(size_t n, uint32_t seed) {
  std::mt19937 rng(seed);
  std::vector<std::string> words = word_list();
  std::vector<uint8_t> v;
  while (v.size() < n) {
    std::string block;
    size_t length = 40 + rng() % 80;
    while (block.size() < length) block += words[rng() % words.size()] + " ";
    for (uint32_t r = 0, repeats = 2 + rng() % 5; r < repeats; r++) v.insert(v.end(), block.begin(), block.end());
  }
  v.resize(n);
  return v;
}

// A dictionary word near the start of a block of random bytes, and the block repeated, so that the
// copies of the repeat run 600 to 900 positions past the word's verify request.
std::vector<uint8_t> sparse_repeats(size_t n, uint32_t seed) {
  std::mt19937 rng(seed);
  std::vector<std::string> words = word_list();
  std::vector<uint8_t> v;
  while (v.size() < n) {
    std::vector<uint8_t> block = test::random_bytes(16 + rng() % 25, rng());
    const std::string& word = words[rng() % words.size()];
    block.insert(block.end(), word.begin(), word.end());
    std::vector<uint8_t> rest = test::random_bytes(600 + rng() % 301, rng());
    block.insert(block.end(), rest.begin(), rest.end());
    for (int r = 0; r < 2; r++) v.insert(v.end(), block.begin(), block.end());
  }
  v.resize(n);
  return v;
}

// the distance jobs only test the limit if the model copies from exactly that far back
void require_distance(const Job& job, int distance, const mbr::Image& image) {
  mbr::EngineOptions options;
  options.dict_off = job.dict_off;
  options.lazy_depth = model_lazy_depth;
  bool found = false;
  for (const mbr::Decision& d : mbr::run_engine(job.data.data(), job.data.size(), &image, options))
    if (d.kind == mbr::Decision::LongCopy && d.distance == distance) found = true;
  if (!found) {
    std::printf("FAIL: job %s has no copy from %d bytes back\n", job.name.c_str(), distance);
    std::exit(1);
  }
}

// Directed lazy depth 2 inputs, each with the position c it is about and whether the depth 2 model
// defers there. The words are those of word_list().
struct LazyCase {
  std::string name;
  std::string data;
  size_t c;
  bool defers;
};

std::vector<LazyCase> lazy_cases() {
  return {
      {"lazy margin 1", "xycoQ1xycolor =", 6, false},
      {"lazy margin 1 prefix", "xy<bQ1xy<body>=", 6, false},
      {"lazy margin 2", "xycoQ1xycolor: =", 6, true},
      {"lazy margin 2 prefix", "xy CQ1xy Color =", 6, true},
      {"lazy tie at c + 1", "xycoQ1ycolZ2xycolor: =", 12, true},
      {"lazy word loses at c + 2", "xycoQ1Zolor: =abcdefghQ2xycolor: =abcdefgh=", 24, true},
      {"lazy window at c + 2", "Wcolor abcdefgh1xycoQ2xycolor abcdefgh=", 22, false},
      {"lazy word and window at c + 2", "Wcolor: abcdefgh1xycoQ2xycolor: abcdefgh=", 23, true},
      {"lazy chain", "abcdQ1bcdefR2cdefghS3abcdefghijk=", 21, true},
      {"lazy chain to c + 3", "abX<Q1bX</cQ2abX</color>=", 14, true},
      {"lazy tie after deferral", "ab</Q1b</coloQ2ab</color>=", 16, false},
      {"lazy open c + 1, 10 bytes", "xy</descripQ1xy</description>=", 13, true},
      {"lazy open c + 1, 12 bytes", "xy.addEventLiQ1xy.addEventListener(=", 15, true},
      {"lazy open c + 1, 14 bytes", "xy.addEventListQ1xy.addEventListener(=", 17, true},
      {"lazy open c + 1, 16 bytes, margin 1", "xy.addEventListenQ1xy.addEventListener(=", 19, false},
      {"lazy open c + 1, prefix 3", "xy </addEvQ1xy </addEventListener>\n=", 12, true},
      {"lazy open c + 1, another distance", "xycoQ1Wycolor: =abcdefZ2xycolor: =abcdefg=", 24, true},
      {"lazy end after word", "xycoQ1xycolor: ", 6, true},
      {"lazy end cuts suffix", "xycoQ1xycolor:", 6, false},
      {"lazy end, c + 2 at N - 4", "xycoQ1xycolo", 6, false},
      {"lazy end, c + 2 at N - 3", "xycoQ1xycoR", 6, false},
      {"lazy end, c + 2 at N - 2", "xycoQ1xyco", 6, false},
  };
}

// the lazy jobs only test the rule if the depth 2 model defers where each case says
void require_lazy(const mbr::Image& image) {
  mbr::EngineOptions options;
  options.lazy_depth = 2;
  for (const LazyCase& lazy : lazy_cases()) {
    const uint8_t* data = reinterpret_cast<const uint8_t*>(lazy.data.data());
    size_t p = 0;
    const mbr::Decision* found = nullptr;
    for (const mbr::Decision& d : mbr::run_engine(data, lazy.data.size(), &image, options)) {
      if (p == lazy.c) found = &d;
      p += size_t(d.covered);
    }
    bool deferred = found && found->kind == mbr::Decision::Literal;
    if (!found || deferred != lazy.defers) {
      std::printf("FAIL: job %s: the depth 2 model %s at %zu\n", lazy.name.c_str(),
                  !found ? "starts no decision" : deferred ? "defers" : "does not defer", lazy.c);
      std::exit(1);
    }
  }
}

std::vector<Job> check_jobs(uint32_t seed) {
  std::mt19937 rng(seed);
  std::vector<Job> jobs;
  auto add = [&](const std::string& name, std::vector<uint8_t> data) {
    Job j;
    j.name = name;
    j.data = std::move(data);
    j.dict_off = jobs.size() % 3 == 2;
    j.status = jobs.size() % 7 == 5 ? uint8_t(1 + rng() % 4) : 0;
    jobs.push_back(std::move(j));
  };

  for (size_t n : {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 31, 32, 33, 63, 64, 65, 100})
    add("short" + std::to_string(n), test::markup(n, seed + uint32_t(n)));
  add("zeros", std::vector<uint8_t>(5000, 0));
  add("distance 8096", distant_repeat(8096, seed + 1));
  add("distance 8097", distant_repeat(8097, seed + 2));
  add("distance 8095", distant_repeat(8095, seed + 3));
  add("distance 2048", distant_repeat(2048, seed + 4));
  add("distance 2049", distant_repeat(2049, seed + 5));
  add("markup 100k", test::markup(100 * 1024, seed + 6));
  add("random 3000", test::random_bytes(3000, seed + 7));
  add("hex pairs", test::hex_pairs(6000, seed + 8));
  add("far tokens", test::far_tokens(9000, seed + 9));
  add("repetitive", test::repetitive(12000, seed + 10));
  add("frame edge", test::random_bytes(1482, seed + 11));
  add("frame edge", test::random_bytes(1483, seed + 12));
  add("frame edge", test::random_bytes(1484, seed + 13));
  add("frame edge", test::random_bytes(2963, seed + 14));
  while (jobs.size() < 72) {
    size_t n = rng() % 3 == 0 ? rng() % 6000 : rng() % 600;
    switch (rng() % 4) {
      case 0: add("markup", test::markup(n, rng())); break;
      case 1: add("repetitive", test::repetitive(n, rng())); break;
      case 2: add("hex pairs", test::hex_pairs(n, rng())); break;
      default: add("random", test::random_bytes(n, rng())); break;
    }
  }

  // The lazy cases, alone and back to back, with the dictionary on. They go in after the jobs that
  // the reset test reuses and draw nothing from rng, so the other jobs stay as they were. The
  // held-output test needs its two unchanged, because it hangs when the first one's frames outgrow
  // the engine's output buffer.
  std::vector<Job> lazy_jobs;
  std::string cases;
  for (const LazyCase& lazy : lazy_cases()) {
    lazy_jobs.push_back(Job{lazy.name, std::vector<uint8_t>(lazy.data.begin(), lazy.data.end())});
    cases += lazy.data;
  }
  lazy_jobs.push_back(Job{"lazy cases", std::vector<uint8_t>(cases.begin(), cases.end())});
  jobs.insert(jobs.begin() + 36, lazy_jobs.begin(), lazy_jobs.end());
  return jobs;
}

Profile random_profile(std::mt19937& rng) {
  static const int in[] = {0, 0, 20, 60, 90};
  static const int out[] = {0, 10, 40, 80, 95};
  static const int delays[][2] = {{1, 1}, {2, 12}, {6, 6}, {20, 60}, {60, 200}};
  Profile p;
  p.in_stall = in[rng() % 5];
  p.out_stall = out[rng() % 5];
  p.request_stall = int(rng() % 3) * 30;
  const int* d = delays[rng() % 5];
  p.delay_min = d[0];
  p.delay_max = d[1];
  return p;
}

// The held pair is the last one from jobs.size() - 4 down whose frames fit the frame buffer's
// 2,040 bytes together. A larger pair fills the buffer, the engine stops taking input, and the
// second job never ends while the output is held.
size_t held_pair(const std::vector<Job>& jobs, const mbr::Image& image) {
  mbr::EngineOptions options;
  options.lazy_depth = model_lazy_depth;
  auto buffered = [&](const Job& job) {
    options.dict_off = job.dict_off;
    size_t bytes = 0;
    for (const std::vector<uint8_t>& f : mbr::compress_job(job.data.data(), job.data.size(), &image, options, job.status))
      bytes += f.size() + f.size() % 2;
    return bytes;
  };
  for (size_t i = jobs.size() - 3; i-- > 0;)
    if (buffered(jobs[i]) + buffered(jobs[i + 1]) <= 2040) return i;
  std::printf("FAIL: no two jobs whose frames fit the frame buffer together\n");
  std::exit(1);
}

int check(uint32_t seed) {
  Bench bench(seed, true);
  std::mt19937 rng(seed ^ 0x5A5A5A5Au);
  std::vector<Job> jobs = check_jobs(seed);
  for (const Job& job : jobs)
    if (job.name == "distance 8096") require_distance(job, 8096, bench.image());
  require_lazy(bench.image());
  size_t bytes = 0;
  std::vector<Profile> profiles;
  for (size_t i = 0; i < jobs.size(); i++) {
    Profile p = random_profile(rng);
    // the longest distances run with the results held back
    if (jobs[i].name.rfind("distance", 0) == 0) {
      p.delay_min = 120;
      p.delay_max = 400;
      p.request_stall = 50;
    }
    profiles.push_back(p);
    bytes += jobs[i].data.size();
  }
  bench.stream(jobs, profiles, StreamOptions());
  bench.check_counters();

  // Results return 200 to 300 cycles after their requests, by when the cursor has run more than
  // 127 past some dropped positions whose results are still out.
  std::vector<Job> late(3);
  for (size_t k = 0; k < late.size(); k++) {
    late[k].name = "late results";
    late[k].data = repeated_words(8000, seed + 21 + uint32_t(k));
  }
  Profile late_profile;
  late_profile.delay_min = 200;
  late_profile.delay_max = 300;
  bench.stream(late, std::vector<Profile>(late.size(), late_profile), StreamOptions());
  bench.check_counters();

  // Results return 500 and 2,000 cycles after their requests, beyond any bound on the cursor's run
  // past a dropped position that bits of the position could give.
  for (uint32_t delay : {500u, 2000u}) {
    std::vector<Job> far(2);
    far[0].name = "results " + std::to_string(delay) + " cycles late, sparse words";
    far[0].data = sparse_repeats(8000, seed + 31 + delay);
    far[1].name = "results " + std::to_string(delay) + " cycles late, repeated words";
    far[1].data = repeated_words(4000, seed + 41 + delay);
    Profile far_profile;
    far_profile.delay_min = far_profile.delay_max = int(delay);
    bench.stream(far, std::vector<Profile>(far.size(), far_profile), StreamOptions());
    bench.check_counters();
  }

  // the second job runs and ends while every frame of the first waits
  StreamOptions held;
  held.hold_output = true;
  uint64_t before = bench.overlaps();
  size_t pair = held_pair(jobs, bench.image());
  std::vector<Timing> t = bench.stream({jobs[pair], jobs[pair + 1]}, {Profile(), Profile()}, held);
  if (bench.overlaps() != before + 1 || t[1].start >= t[0].output_done) {
    std::printf("FAIL: the second job did not start while the first one's frames waited\n");
    return 1;
  }

  // output at two bytes a cycle, without and with stalls
  Job wide;
  wide.name = "random 9000";
  wide.data = test::random_bytes(9000, seed + 20);
  Profile open_output;
  Profile stalled_output;
  stalled_output.out_stall = 50;
  uint64_t transfers = bench.transfers();
  uint64_t frame_bytes = bench.frame_bytes();
  bench.stream({wide, wide, wide}, {open_output, stalled_output, open_output}, StreamOptions());
  transfers = bench.transfers() - transfers;
  frame_bytes = bench.frame_bytes() - frame_bytes;
  if (frame_bytes > 2 * transfers || frame_bytes < 2 * transfers - 30) {
    std::printf("FAIL: %llu bytes in %llu transfers\n", (unsigned long long)frame_bytes,
                (unsigned long long)transfers);
    return 1;
  }
  bench.check_counters();
  if (bench.overlaps() == 0) {
    std::printf("FAIL: no job started while the one before drained\n");
    return 1;
  }
  std::printf("check: %llu jobs started while the one before drained\n", (unsigned long long)bench.overlaps());

  // a reset in the middle of a job, then jobs that must come out right
  bench.reset_during(jobs[30], jobs[30].data.size() / 2);
  std::vector<Job> after(jobs.begin() + 30, jobs.begin() + 36);
  std::vector<Profile> after_profiles;
  for (size_t i = 0; i < after.size(); i++) after_profiles.push_back(random_profile(rng));
  bench.stream(after, after_profiles, StreamOptions());
  bench.check_counters();
  std::printf("check: %zu jobs and 6 after a reset, %zu bytes, lazy depth %d, every frame equal to the model\n",
              jobs.size(), bytes, LAZY_DEPTH);
  bench.print_stalls("check");
  return 0;
}

// cycles per byte with no stalls and a fixed verify latency; a job's cost runs from its start to the
// cycle the engine can take the next one, with jobs back to back
int rate(uint32_t seed) {
  Bench bench(seed, false);
  Profile p;
  p.delay_min = p.delay_max = 8;
  struct Case {
    const char* name;
    std::vector<uint8_t> (*make)(size_t, uint32_t);
  } cases[] = {{"markup", test::markup},       {"repetitive", test::repetitive}, {"random", test::random_bytes},
               {"hex pairs", test::hex_pairs}, {"far tokens", test::far_tokens}};
  uint64_t total_cycles = 0, total_bytes = 0;
  std::printf("%-12s %8s %6s %10s %8s %10s\n", "input", "bytes", "jobs", "cycles", "per byte", "drained");
  for (const Case& c : cases) {
    for (size_t n : {size_t(1024), size_t(16384)}) {
      size_t count = n < 4096 ? 8 : 2;
      std::vector<Job> jobs(count);
      for (size_t k = 0; k < count; k++) {
        jobs[k].name = c.name;
        jobs[k].data = c.make(n, seed + uint32_t(k));
      }
      std::vector<Timing> t = bench.stream(jobs, std::vector<Profile>(count, p), StreamOptions());
      uint64_t cycles = t.back().input_done - t.front().start;
      uint64_t drained = t.back().output_done - t.front().start;
      total_cycles += cycles;
      total_bytes += n * count;
      std::printf("%-12s %8zu %6zu %10llu %8.3f %10.3f\n", c.name, n, count, (unsigned long long)cycles,
                  double(cycles) / double(n * count), double(drained) / double(n * count));
    }
  }
  // jobs of no bytes give the cost of a job beyond its bytes, head-table clears included
  {
    std::vector<Job> empty(62);
    for (Job& j : empty) j.name = "empty";
    std::vector<Timing> t = bench.stream(empty, std::vector<Profile>(empty.size(), p), StreamOptions());
    std::printf("%-12s %8d %6zu %10llu %8s %10s  (%.1f cycles a job)\n", "empty", 0, empty.size(),
                (unsigned long long)(t.back().input_done - t.front().start), "-", "-",
                double(t.back().input_done - t.front().start) / double(empty.size()));
  }
  std::printf("%-12s %8llu %6s %10llu %8.3f\n", "total", (unsigned long long)total_bytes, "",
              (unsigned long long)total_cycles, double(total_cycles) / double(total_bytes));
  bench.print_stalls("rate");
  // the input is never held back here, so no cycle may count as waiting for lane data
  if (bench.stall_input() != 0) {
    std::printf("FAIL: %u cycles counted as waiting for input with the input always offered\n", bench.stall_input());
    return 1;
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  uint32_t seed = 1;
  std::string mode = "check";
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--seed" && i + 1 < argc) seed = uint32_t(std::strtoul(argv[++i], nullptr, 0));
    else if (a == "--rate") mode = "rate";
    else if (a == "--check") mode = "check";
    else if (a == "--model-lazy" && i + 1 < argc) model_lazy_depth = std::atoi(argv[++i]);
    else if (a == "--swap-results") swap_results = true;
    else if (a.rfind("+verilator", 0) == 0) continue;
    else {
      std::printf("usage: %s [--check|--rate] [--seed N] [--model-lazy N] [--swap-results]\n", argv[0]);
      return 2;
    }
  }
  Verilated::commandArgs(argc, argv);
  return mode == "rate" ? rate(seed) : check(seed);
}
