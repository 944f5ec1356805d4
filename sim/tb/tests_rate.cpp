#include <algorithm>
#include <memory>

#include "Vtb_top.h"
#include "index_hits.hpp"
#include "rate.hpp"

namespace tb {

namespace {

Time scaled(TestContext& t, Time short_time, Time long_time) { return t.long_run ? long_time : short_time; }

void finish(TestContext& t, Time timeout) {
  if (t.bench.wait_quiet(timeout)) t.bench.all_complete();
}

// responses of the evaluation part of one kind, in a seeded random order
JobSource kind_source(TestContext& t, const std::string& kind) {
  if (!t.corpus) {
    t.fail("no corpus given (--corpus, written by make corpus-gen)");
    return [] { return std::vector<uint8_t>(); };
  }
  auto chosen = std::make_shared<std::vector<const Corpus::Entry*>>();
  for (const Corpus::Entry* entry : t.corpus->select("eval", 0, size_t(1) << 30))
    if (entry->kind == kind) chosen->push_back(entry);
  if (chosen->empty()) {
    t.fail("the corpus has no " + kind + " response in its evaluation part");
    return [] { return std::vector<uint8_t>(); };
  }
  auto rng = std::make_shared<Rng>(t.rng.next());
  Corpus* corpus = t.corpus;
  return [chosen, rng, corpus] { return corpus->read(*(*chosen)[size_t(rng->range(0, int64_t(chosen->size()) - 1))]); };
}

struct RateResult {
  PortSnapshot before[4], after[4];
  uint64_t jobs_before[4] = {}, jobs_after[4] = {};
  Time window = 0;
  bool enough = false;
};

double share(uint64_t byte_times, Time window) { return double(byte_times) * 8e-9 / (double(window) / 1e12) * 100; }

// every engine's bytes and busy cycles in the window, summed
void report_busy_cost(const EngineSnapshot& before, const EngineSnapshot& after, Time window) {
  double cycles = double(window) / 1e12 * 90e6, busy = 0, bytes = 0;
  for (size_t e = 0; e < after.values.size(); e++) {
    bytes += double(after.values[e][1] - before.values[e][1]);
    busy += cycles * (1 - double(after.idle[e] - before.idle[e]) / double(window));
  }
  printf("  engines: %.0f bytes, %.3f cycles a byte while busy, %.1f MB/s in all\n", bytes, bytes ? busy / bytes : 0.0,
         bytes / (double(window) / 1e12) / 1e6);
}

// the sources on all four ports: warm-up, a window that ends once every engine has run min_jobs jobs,
// then the drain. Ports are held to the line-rate bar when at_bar is set.
RateResult run_ports(TestContext& t, std::vector<JobSource> sources, bool at_bar, int min_jobs, Time min_length,
                     Time max_length, Time drain) {
  RateResult result;
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  for (Time warm = t.sim().now() + 200 * US; t.sim().now() < warm;) {
    feed(t, sources);
    t.sim().run_for(20 * US);
  }
  EngineSnapshot engines_before = read_engines(t);
  feed(t, sources);
  for (int n = 0; n < 4; n++) {
    result.before[n] = port_snapshot(t, n);
    result.jobs_before[n] = t.host(n).jobs_ended;
  }
  result.window = run_window(t, sources, engines_before, min_length, max_length, min_jobs);
  for (int n = 0; n < 4; n++) {
    result.after[n] = port_snapshot(t, n);
    result.jobs_after[n] = t.host(n).jobs_ended;
  }
  EngineSnapshot engines_after = read_engines(t);
  for (int n = 0; n < 4; n++) {
    check_port_rate(t, n, result.before[n], result.after[n], at_bar);
    printf("  port %d: %.0f jobs/s\n", n,
           double(result.jobs_after[n] - result.jobs_before[n]) / (double(result.window) / 1e12));
  }
  result.enough = report_engines(t, engines_before, engines_after, result.window, min_jobs);
  report_busy_cost(engines_before, engines_after, result.window);
  t.expect(result.enough, format("some engine ran fewer than %d jobs in the %.0f us window", min_jobs, result.window / 1e6));

  finish(t, drain);
  for (int n = 0; n < 4; n++) {
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
  return result;
}

void run_content(TestContext& t, JobSource source) {
  rate_hosts(t);
  run_ports(t, std::vector<JobSource>(4, source), true, scaled(t, 2, 20), scaled(t, 400 * US, 3 * MS),
            scaled(t, 600 * US, 8 * MS), scaled(t, 3 * MS, 20 * MS));
}

void test_rate_markup(TestContext& t) { run_content(t, kind_source(t, "html")); }
void test_rate_scripts(TestContext& t) { run_content(t, kind_source(t, "js")); }
void test_rate_style(TestContext& t) { run_content(t, kind_source(t, "css")); }
void test_rate_json(TestContext& t) { run_content(t, kind_source(t, "json")); }
void test_rate_small(TestContext& t) { run_content(t, corpus_source(t, "eval", 0, 1023)); }

// the evaluation mix, with each of its responses over 100 KB among the first jobs of one port
void test_rate_mix_large(TestContext& t) {
  rate_hosts(t);
  if (!t.corpus) {
    t.fail("no corpus given (--corpus, written by make corpus-gen)");
    return;
  }
  std::vector<const Corpus::Entry*> large = t.corpus->select("eval", 100000, size_t(1) << 30);
  if (large.empty()) {
    t.fail("the corpus has no evaluation response over 100 KB");
    return;
  }
  JobSource mix = corpus_source(t, "eval", 0, size_t(1) << 30);
  std::vector<JobSource> sources;
  auto ended = std::make_shared<std::vector<Job*>>();
  for (int n = 0; n < 4; n++) {
    auto pending = std::make_shared<std::vector<const Corpus::Entry*>>();
    for (size_t i = size_t(n); i < large.size(); i += 4) pending->push_back(large[i]);
    auto count = std::make_shared<int>(0);
    Corpus* corpus = t.corpus;
    // a large response goes out as the second job of its port and every eighth after it
    sources.push_back([pending, count, corpus, mix] {
      int index = (*count)++;
      if (!pending->empty() && index % 8 == 1) {
        const Corpus::Entry* entry = pending->front();
        pending->erase(pending->begin());
        return corpus->read(*entry);
      }
      return mix();
    });
  }
  RateResult result = run_ports(t, sources, true, t.long_run ? 20 : 2, scaled(t, 400 * US, 6 * MS),
                                scaled(t, 800 * US, 12 * MS), scaled(t, 8 * MS, 30 * MS));
  size_t done = 0;
  for (int n = 0; n < 4; n++)
    for (auto& entry : t.host(n).jobs)
      if (entry.second->data.size() >= 100000 && entry.second->state == JobState::Ended) done++;
  t.note(format("%zu of the %zu responses over 100 KB ran", done, large.size()));
  if (t.long_run) t.expect(done >= large.size(), "not every response over 100 KB ran");
}

// floors: content on which the verifiers limit the engines, and jobs that fill a minimum-size frame

// lane data of a frame that holds only the descriptor and this many job bytes is the 46-byte minimum payload
constexpr size_t kMinimumFrameJob = 46 - 20 - 8;

void check_credit_waits(TestContext& t, const RateResult& result, double least) {
  for (int n = 0; n < 4; n++) {
    double waited = share(result.after[n].idle_credit - result.before[n].idle_credit, result.window);
    t.expect(waited >= least, format("port %d waited on credit %.1f%% of the window, expected at least %.1f%%", n,
                                     waited, least));
  }
}

void test_floor_index_hits(TestContext& t) {
  rate_hosts(t);
  const mbr::Image* image = &t.bench.images[0];
  auto seed = std::make_shared<uint64_t>(t.rng.next());
  auto sizes = std::make_shared<Rng>(t.rng.next());
  bool long_run = t.long_run;
  JobSource source = [image, seed, sizes, long_run] {
    size_t size = size_t(long_run ? sizes->range(4096, 16384) : sizes->range(1024, 4096));
    return cases::index_hit_content(*image, (*seed)++, size);
  };
  RateResult result = run_ports(t, std::vector<JobSource>(4, source), false, scaled(t, 2, 10),
                                scaled(t, 400 * US, 2 * MS), scaled(t, 600 * US, 4 * MS), scaled(t, 4 * MS, 20 * MS));
  check_credit_waits(t, result, 5.0);
}

void test_floor_minimum_jobs(TestContext& t) {
  rate_hosts(t);
  JobSource mix = corpus_source(t, "eval", kMinimumFrameJob, size_t(1) << 30);
  auto offsets = std::make_shared<Rng>(t.rng.next());
  JobSource source = [mix, offsets] {
    std::vector<uint8_t> response = mix();
    if (response.size() < kMinimumFrameJob) return response;
    size_t at = size_t(offsets->range(0, int64_t(response.size() - kMinimumFrameJob)));
    return std::vector<uint8_t>(response.begin() + long(at), response.begin() + long(at + kMinimumFrameJob));
  };
  RateResult result = run_ports(t, std::vector<JobSource>(4, source), false, scaled(t, 20, 200),
                                scaled(t, 200 * US, 1 * MS), scaled(t, 400 * US, 2 * MS), scaled(t, 3 * MS, 10 * MS));
  check_credit_waits(t, result, 5.0);
}

}  // namespace

std::vector<TestCase> rate_test_cases() {
  return {
      {"rate_markup", Boot::Dictionary, false, "four ports at line rate on the markup of the evaluation part",
       test_rate_markup},
      {"rate_scripts", Boot::Dictionary, false, "four ports at line rate on its scripts", test_rate_scripts},
      {"rate_style", Boot::Dictionary, false, "four ports at line rate on its style sheets", test_rate_style},
      {"rate_json", Boot::Dictionary, false, "four ports at line rate on its JSON", test_rate_json},
      {"rate_small", Boot::Dictionary, false, "four ports at line rate on its responses under 1 KB", test_rate_small},
      {"rate_mix_large", Boot::Dictionary, false, "four ports at line rate on the mix with every response over 100 KB",
       test_rate_mix_large},
      {"floor_index_hits", Boot::Dictionary, false, "every position passes the index check, credits slow the hosts",
       test_floor_index_hits},
      {"floor_minimum_jobs", Boot::Dictionary, false, "jobs in minimum-size frames, credits slow the hosts",
       test_floor_minimum_jobs},
  };
}

}  // namespace tb
