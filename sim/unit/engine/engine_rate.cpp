#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_array.h"
#include "index_hits.hpp"
#include "mbr_model.hpp"
#include "verilated.h"

#ifndef ENGINES
#define ENGINES 8
#endif
#ifndef LAZY_DEPTH
#define LAZY_DEPTH 1
#endif

namespace {

// the lazy depth the model runs with; a different value than the RTL's must fail
int model_lazy_depth = LAZY_DEPTH;

[[noreturn]] void fail(const std::string& why) {
  std::printf("FAIL: %s\n", why.c_str());
  std::exit(1);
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

std::vector<uint8_t> read_file(const std::string& path) {
  std::ifstream f(path, std::ios::binary);
  if (!f) fail("cannot read " + path);
  return std::vector<uint8_t>((std::istreambuf_iterator<char>(f)), std::istreambuf_iterator<char>());
}

struct Job {
  std::string file, kind, group;
  std::vector<uint8_t> data;
};

// cycles of a job on its engine, by what the front did
enum Cause { Step, Control, Fill, Window, Lead, Queue, Input, Verify, Causes };
const char* const cause_names[Causes] = {"step", "start", "drain", "window", "lead", "queue", "input", "verify"};

// cycles of the decision: deciding, extending, pulling a record, waiting on a verify result, on the
// front or on the output
enum Work { Decide, Extend, Pull, WaitVerify, WaitFront, WaitOther, Output, Works };
const char* const work_names[Works] = {"decide", "extend", "pull", "w-verify", "w-front", "w-other", "output"};

struct Tally {
  uint64_t jobs = 0, bytes = 0, cycles = 0;
  uint64_t cause[Causes] = {};
  uint64_t work[Works] = {};
  void add(const Tally& o) {
    jobs += o.jobs;
    bytes += o.bytes;
    cycles += o.cycles;
    for (int c = 0; c < Causes; c++) cause[c] += o.cause[c];
    for (int w = 0; w < Works; w++) work[w] += o.work[w];
  }
};

class Array {
 public:
  explicit Array(const mbr::Image& image) : image_(image) {
    top_ = std::make_unique<Vengine_array>(&context_);
    top_->eng_rst = 1;
    for (int i = 0; i < 8; i++) tick();
    top_->eng_rst = 0;
    tick();
    install();
  }

  ~Array() { top_->final(); }

  // every engine takes its share of the jobs in turn, each job as soon as its engine is idle
  std::vector<Tally> run(const std::vector<const Job*>& jobs) {
    struct Lane {
      std::deque<const Job*> queue;
      const Job* in = nullptr;
      size_t fed = 0;
      bool end_sent = true;
      uint64_t start = 0;
      std::deque<std::vector<std::vector<uint8_t>>> expected;
      std::deque<const Job*> out_jobs;
      size_t frame_number = 0;
      std::vector<uint8_t> frame;
    };
    std::vector<Lane> lanes(ENGINES);
    std::vector<Tally> per_job(jobs.size());
    std::map<const Job*, size_t> index;
    for (size_t i = 0; i < jobs.size(); i++) {
      lanes[i % ENGINES].queue.push_back(jobs[i]);
      index[jobs[i]] = i;
    }
    mbr::EngineOptions options;
    options.lazy_depth = model_lazy_depth;

    uint64_t last_progress = cycle_;
    auto busy = [&]() {
      for (const Lane& l : lanes)
        if (!l.queue.empty() || l.in || !l.out_jobs.empty()) return true;
      return false;
    };
    while (busy()) {
      if (cycle_ - last_progress > 400000) fail("no progress for 400,000 cycles");
      for (int e = 0; e < ENGINES; e++) {
        Lane& l = lanes[size_t(e)];
        put(top_->job_start, e, 1, 0);
        put(top_->in_valid, e, 1, l.in && !l.end_sent);
        put(top_->in_end, e, 1, l.in && l.fed == l.in->data.size());
        put(top_->in_data, 8 * e, 8, l.in && l.fed < l.in->data.size() ? l.in->data[l.fed] : 0);
        put(top_->in_status, 8 * e, 8, 0);
        put(top_->out_ready, e, 1, 1);
      }
      top_->eval();

      for (int e = 0; e < ENGINES; e++) {
        Lane& l = lanes[size_t(e)];
        bool idle = get(top_->job_idle, e, 1);
        uint64_t probe = get(top_->probe, 11 * e, 11);

        // a job's cost ends when its engine can take the next one
        if (l.in && l.end_sent && idle) {
          Tally& t = per_job[index[l.in]];
          t.cycles = cycle_ - l.start;
          t.jobs = 1;
          t.bytes = l.in->data.size();
          l.in = nullptr;
        }
        if (!l.in && idle && !l.queue.empty()) {
          l.in = l.queue.front();
          l.queue.pop_front();
          l.fed = 0;
          l.end_sent = false;
          l.start = cycle_;
          put(top_->job_start, e, 1, 1);
          put(top_->job_dict_off, e, 1, 0);
          l.expected.push_back(mbr::compress_job(l.in->data.data(), l.in->data.size(), &image_, options, 0));
          l.out_jobs.push_back(l.in);
          last_progress = cycle_;
        }
        if (l.in) {
          per_job[index[l.in]].cause[classify(probe)]++;
          per_job[index[l.in]].work[decision_work(get(top_->decision_probe, 8 * e, 8))]++;
        }
      }
      top_->eval();

      for (int e = 0; e < ENGINES; e++) {
        Lane& l = lanes[size_t(e)];
        if (get(top_->in_valid, e, 1) && get(top_->in_ready, e, 1)) {
          if (l.fed == l.in->data.size()) l.end_sent = true;
          else l.fed++;
          last_progress = cycle_;
        }
        if (get(top_->out_valid, e, 1)) {
          if (l.out_jobs.empty()) fail("engine " + std::to_string(e) + " sends with no job");
          const Job* j = l.out_jobs.front();
          uint64_t data = get(top_->out_data, 16 * e, 16);
          l.frame.push_back(uint8_t(data));
          if (get(top_->out_two, e, 1)) l.frame.push_back(uint8_t(data >> 8));
          if (get(top_->out_last, e, 1)) {
            const auto& want = l.expected.front();
            if (l.frame_number >= want.size() || l.frame != want[l.frame_number])
              fail(j->file + ": frame " + std::to_string(l.frame_number) + " differs from the model");
            l.frame.clear();
            if (++l.frame_number == want.size()) {
              if (!get(top_->out_job_last, e, 1)) fail(j->file + ": last frame without out_job_last");
              l.frame_number = 0;
              l.expected.pop_front();
              l.out_jobs.pop_front();
              checked_++;
            }
            last_progress = cycle_;
          }
        }
      }
      tick();
    }
    return per_job;
  }

  uint64_t checked() const { return checked_; }
  uint64_t cycle() const { return cycle_; }

 private:
  // probe bits from the top: running, front_live, step, window_own, request_block, lead_ok, room_ok,
  // byte_ready, ended, ext_busy, job_idle
  static Cause classify(uint64_t p) {
    auto bit = [&](int k) { return (p >> k) & 1; };
    if (bit(8)) return Step;
    if (!bit(10)) return Control;
    if (!bit(9)) return Fill;
    if (bit(7)) return Window;
    if (!bit(5)) return Lead;
    if (!bit(4)) return Queue;
    if (!bit(3)) return Input;
    return Verify;
  }

  // decide, extending, filled, staged, shift, blocked_result, position_empty, waiting_output
  static Work decision_work(uint64_t p) {
    auto bit = [&](int k) { return (p >> k) & 1; };
    if (bit(7)) return Decide;
    if (bit(6)) return Extend;
    if (bit(0)) return Output;
    if (!bit(5) && bit(3)) return Pull;
    if (!bit(5) && bit(2)) return WaitVerify;
    if (!bit(5) && bit(1)) return WaitFront;
    return WaitOther;
  }

  void tick() {
    top_->eng_clk = 0;
    top_->eval();
    top_->eng_clk = 1;
    top_->eval();
    context_.timeInc(1);
    cycle_++;
  }

  // installation in image order
  void install() {
    auto write = [&](int sel, uint32_t addr, uint32_t data) {
      top_->inst_valid = 1;
      top_->inst_sel = sel;
      top_->inst_addr = addr;
      top_->inst_data = data;
      tick();
    };
    std::vector<uint8_t> bytes = mbr::serialize_image(image_);
    for (int s = 0; s < mbr::kSlices; s++)
      for (int l = 0; l < 32; l++) {
        bool real = l >= mbr::kMinWordLength && l <= mbr::kMaxWordLength;
        write(3, uint32_t(s * 32 + l), real ? image_.slice_base[s][l - mbr::kMinWordLength] : 0);
      }
    write(2, 256, uint32_t(image_.verify.size()));
    for (int i = 0; i < 256; i++) write(2, uint32_t(i), bytes[mbr::kImageVerifyOffset + size_t(i)]);
    for (int i = 0; i < mbr::kIndexEntries; i++) write(1, uint32_t(i), image_.index[i]);
    for (int i = 0; i < mbr::kStoreBytes; i++) write(0, uint32_t(i), image_.store[size_t(i)]);
    top_->inst_valid = 0;
    for (int i = 0; i < 600; i++) tick();
  }

  VerilatedContext context_;
  std::unique_ptr<Vengine_array> top_;
  const mbr::Image& image_;
  uint64_t cycle_ = 0;
  uint64_t checked_ = 0;
};

std::string size_class(size_t n) {
  if (n < 1024) return "under 1 KB";
  if (n < 4096) return "1 to 4 KB";
  if (n < 65536) return "4 to 64 KB";
  return "over 64 KB";
}

void print_row(const std::string& group, const std::string& size, const Tally& t) {
  if (t.bytes == 0) return;
  std::printf("%-16s %-11s %5llu %9llu %7.3f", group.c_str(), size.c_str(), (unsigned long long)t.jobs,
              (unsigned long long)t.bytes, double(t.cycles) / double(t.bytes));
  for (int c = 1; c < Causes; c++) std::printf(" %6.3f", double(t.cause[c]) / double(t.bytes));
  std::printf(" |");
  for (int w = 0; w < Works; w++) std::printf(" %6.3f", double(t.work[w]) / double(t.bytes));
  std::printf("\n");
}

}  // namespace

int main(int argc, char** argv) {
  std::string corpus, image_path;
  int every = 1;
  double bound = 1.25;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--corpus" && i + 1 < argc) corpus = argv[++i];
    else if (a == "--image" && i + 1 < argc) image_path = argv[++i];
    else if (a == "--every" && i + 1 < argc) every = std::atoi(argv[++i]);
    else if (a == "--bound" && i + 1 < argc) bound = std::atof(argv[++i]);
    else if (a == "--model-lazy" && i + 1 < argc) model_lazy_depth = std::atoi(argv[++i]);
    else if (a.rfind("+verilator", 0) == 0) continue;
    else {
      std::printf("usage: %s --corpus DIR --image FILE [--every N] [--bound CYCLES] [--model-lazy N]\n", argv[0]);
      return 2;
    }
  }
  Verilated::commandArgs(argc, argv);
  if (corpus.empty() || image_path.empty() || every < 1) fail("--corpus and --image are required");

  mbr::Image image;
  std::string error;
  if (!mbr::parse_image(read_file(image_path), image, &error)) fail(image_path + ": " + error);

  // manifest rows: part, file, kind, class, bytes, seed, site
  std::ifstream manifest(corpus + "/manifest.tsv");
  if (!manifest) fail("no manifest in " + corpus);
  std::string line;
  std::getline(manifest, line);
  if (line != "part\tfile\tkind\tclass\tbytes\tseed\tsite") fail("unexpected manifest header");
  std::vector<Job> all;
  std::map<std::string, int> seen;
  while (std::getline(manifest, line)) {
    std::vector<std::string> f;
    std::stringstream ss(line);
    std::string field;
    while (std::getline(ss, field, '\t')) f.push_back(field);
    if (f.size() != 7) fail("unparsed manifest line: " + line);
    if (f[0] != "eval" && f[0] != "incompressible") continue;
    if (seen[f[0]]++ % every != 0) continue;
    Job j;
    j.file = f[1];
    j.kind = f[0] == "incompressible" ? "incompressible" : f[2];
    j.group = f[0];
    j.data = read_file(corpus + "/" + f[1]);
    if (j.data.size() != std::stoul(f[4])) fail(f[1] + " is not " + f[4] + " bytes");
    all.push_back(std::move(j));
  }
  if (all.empty()) fail("no jobs");

  // the evaluation mix with all eight engines busy, then each content type on its own
  const std::vector<std::string> kinds = {"html", "js", "css", "json", "incompressible"};
  const std::map<std::string, std::string> names = {{"html", "markup"}, {"js", "scripts"}, {"css", "style sheets"},
                                                    {"json", "JSON"}, {"incompressible", "incompressible"}};
  Array array(image);
  std::printf("%d engines sharing dict_top, lazy depth %d, every %d of the corpus\n", ENGINES, LAZY_DEPTH, every);
  std::printf("%-16s %-11s %5s %9s %7s", "input", "size", "jobs", "bytes", "cyc/B");
  for (int c = 1; c < Causes; c++) std::printf(" %6s", cause_names[c]);
  std::printf(" |");
  for (int w = 0; w < Works; w++) std::printf(" %6s", work_names[w]);
  std::printf("\n");

  bool missed = false;
  auto report = [&](const std::string& name, const std::vector<const Job*>& jobs) {
    std::vector<Tally> per_job = array.run(jobs);
    std::map<std::string, Tally> by_size;
    Tally total;
    for (size_t i = 0; i < jobs.size(); i++) {
      by_size[size_class(jobs[i]->data.size())].add(per_job[i]);
      total.add(per_job[i]);
    }
    for (const char* s : {"under 1 KB", "1 to 4 KB", "4 to 64 KB", "over 64 KB"}) print_row(name, s, by_size[s]);
    print_row(name, "all", total);
    if (double(total.cycles) > bound * double(total.bytes)) missed = true;
  };

  std::vector<const Job*> mix;
  for (const Job& j : all)
    if (j.group == "eval") mix.push_back(&j);
  report("evaluation mix", mix);
  for (const std::string& k : kinds) {
    std::vector<const Job*> jobs;
    for (const Job& j : all)
      if (j.kind == k) jobs.push_back(&j);
    if (jobs.empty()) fail("no " + k + " jobs");
    report(names.at(k), jobs);
  }

  // inputs on which line rate cannot hold, measured for the floor and held to no bar
  std::vector<Job> stress;
  for (int i = 0; i < 64; i++) {
    Job j;
    j.file = "index hits " + std::to_string(i);
    j.data = cases::index_hit_content(image, uint64_t(i + 1), 8192);
    stress.push_back(std::move(j));
  }
  const size_t minimum_sizes[] = {1, 18, 64, 256};
  for (size_t size : minimum_sizes) {
    size_t made = 0;
    for (const Job& source : all) {
      if (source.group != "eval") continue;
      for (size_t at = 0; at + size <= source.data.size() && made < 2048; at += size, made++) {
        Job j;
        j.file = source.file + " at " + std::to_string(at);
        j.kind = std::to_string(size);
        j.data.assign(source.data.begin() + long(at), source.data.begin() + long(at + size));
        stress.push_back(std::move(j));
      }
      if (made == 2048) break;
    }
  }
  std::printf("inputs without a bar: every position passes the index check, and jobs of 1 to 256 bytes from the "
              "evaluation part\n");
  auto floor = [&](const std::string& name, const std::vector<const Job*>& jobs) {
    uint64_t start = array.cycle();
    std::vector<Tally> per_job = array.run(jobs);
    double elapsed = double(array.cycle() - start);
    Tally total;
    for (const Tally& t : per_job) total.add(t);
    print_row(name, "all", total);
    double jobs_per_second = double(total.jobs) * 90e6 / elapsed, rate = double(total.bytes) * 90.0 / elapsed;
    std::printf("%-16s %-11s %.1f cycles a job, eight engines %.0f jobs/s and %.1f MB/s, a quarter of it "
                "%.0f jobs/s and %.1f MB/s a port\n", "", "", double(total.cycles) / double(total.jobs),
                jobs_per_second, rate, jobs_per_second / 4, rate / 4);
  };
  std::vector<const Job*> hits;
  size_t passed = 0, positions = 0;
  for (const Job& j : stress)
    if (j.kind.empty()) {
      hits.push_back(&j);
      passed += cases::index_hit_positions(image, j.data);
      positions += j.data.size() - 3;
    }
  if (passed != positions) fail("index hit content with a position that fails the check");
  floor("index hits", hits);
  for (size_t size : minimum_sizes) {
    std::vector<const Job*> jobs;
    for (const Job& j : stress)
      if (j.kind == std::to_string(size)) jobs.push_back(&j);
    floor("jobs of " + std::to_string(size) + " B", jobs);
  }
  std::printf("%llu jobs, every frame equal to the model\n", (unsigned long long)array.checked());
  if (missed) {
    std::printf("MISS: a group costs more than %.2f cycles per byte\n", bound);
    return 1;
  }
  std::printf("PASS: every group within %.2f cycles per byte\n", bound);
  return 0;
}
