#include <algorithm>
#include <map>
#include <memory>
#include <set>

#include "index_hits.hpp"
#include "rate.hpp"

namespace tb {

namespace {

Time scaled(TestContext& t, Time short_time, Time long_time) { return t.long_run ? long_time : short_time; }

void finish(TestContext& t, Time timeout) {
  if (t.bench.wait_quiet(timeout)) t.bench.all_complete();
}

// responses of the evaluation part of one kind up to 64 KB, in a seeded random order. The few over 100 KB
// hold one engine for milliseconds and run in rate_mix_large.
JobSource kind_source(TestContext& t, const std::string& kind) {
  if (!t.corpus) {
    t.fail("no corpus given (--corpus, written by make corpus-gen)");
    return [] { return std::vector<uint8_t>(); };
  }
  auto chosen = std::make_shared<std::vector<const Corpus::Entry*>>();
  for (const Corpus::Entry* entry : t.corpus->select("eval", 0, 65535))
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
  // a response of 450 KB holds its engine for about 7 ms, so the window has a fixed length
  Time window = scaled(t, 800 * US, 12 * MS);
  run_ports(t, sources, true, 0, window, window, scaled(t, 8 * MS, 30 * MS));
  std::set<size_t> done;
  for (int n = 0; n < 4; n++)
    for (auto& entry : t.host(n).jobs)
      if (entry.second->data.size() >= 100000 && entry.second->state == JobState::Ended &&
          (entry.second->status & 0x7F) == 0)
        done.insert(entry.second->data.size());
  size_t ran = 0;
  for (const Corpus::Entry* entry : large) ran += done.count(entry->size);
  t.note(format("%zu of the %zu responses over 100 KB ran", ran, large.size()));
  if (t.long_run) t.expect(ran == large.size(), "not every response over 100 KB ran");
}

// floors: content on which the verifiers limit the engines, and jobs that fill a minimum-size frame

// lane data of a frame that holds only the descriptor and this many job bytes is the 46-byte minimum payload
constexpr size_t kMinimumFrameJob = 46 - 20 - 8;

double job_rate(const PortSnapshot& before, const PortSnapshot& after) {
  return double(after.job_bytes - before.job_bytes) / (double(after.at - before.at) / 1e12) / 1e6;
}

double line_bar(const PortSnapshot& before, const PortSnapshot& after) {
  double wire = double(after.wire_bytes - before.wire_bytes);
  double ceiling = wire > 0 ? double(after.job_bytes - before.job_bytes) / wire * 125.0 : 0;
  return std::min(118.0, ceiling * 118.0 / 120.3);
}

// Below the line-rate bar a port must have waited on credit for at least the given share of the window.
// With must_slow set it must be below the bar, because the input is one on which line rate cannot hold.
void check_credit_waits(TestContext& t, const RateResult& result, double least, bool must_slow) {
  for (int n = 0; n < 4; n++) {
    double waited = share(result.after[n].idle_credit - result.before[n].idle_credit, result.window);
    double rate = job_rate(result.before[n], result.after[n]), bar = line_bar(result.before[n], result.after[n]);
    if (rate >= bar) {
      t.note(format("port %d holds the line-rate bar (%.1f MB/s against %.1f) and waited on credit %.1f%%", n, rate,
                    bar, waited));
      t.expect(!must_slow, format("port %d held the line-rate bar, %.1f MB/s against %.1f", n, rate, bar));
      continue;
    }
    t.note(format("port %d floor %.1f MB/s against a bar of %.1f, waited on credit %.1f%%", n, rate, bar, waited));
    t.expect(waited >= least, format("port %d at %.1f MB/s below its bar of %.1f waited on credit %.1f%% of the "
                                     "window, expected at least %.1f%%", n, rate, bar, waited, least));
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
  check_credit_waits(t, result, 5.0, true);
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
  check_credit_waits(t, result, 5.0, false);
}

// update in service

constexpr uint16_t kDrainTimeout = 0x001C;
constexpr uint16_t kAbortReload = 0x002C;
constexpr uint8_t kStatusReload = 0x05;
// A bind this soon after the reload write may still come before the load's start marker reaches the
// engine domain, so it can keep the old image.
constexpr Time kMarkerDelay = 20 * US;

std::function<void(int lane, uint32_t tag, bool dict_off)> job_bound_hook;

struct Bind {
  Time at = 0;
  bool dict_off = false;
};

// binds seen by the probe, the reload's times from the register reads, and the jobs that ended
struct ReloadRecord {
  std::map<std::pair<int, uint32_t>, Bind> binds;
  Time requested = 0;      // the CONTROL write ended
  Time last_loading = 0;   // the last STATUS read that showed the load or the drain
  Time loaded = 0;         // the first read after it with the new image installed and no drain
  Time drained = 0;        // the first read that showed bit 2 clear again
  bool draining_seen = false;
  std::vector<Job*> ended;
};

void record_binds(TestContext& t, ReloadRecord& record) {
  Sim* sim = &t.sim();
  job_bound_hook = [sim, &record](int lane, uint32_t tag, bool dict_off) {
    record.binds[{lane / 2, tag}] = Bind{sim->now(), dict_off};
  };
  t.bench.on_checked = [&record](Job& job, const Verdict&) { record.ended.push_back(&job); };
  // the generic check accepts any of the three, and the bind decides which one a job must match
  t.bench.set_dictionary({&t.bench.images[0], nullptr, &t.bench.images[2]});
}

// a STATUS read in the traffic loop, which moves the reload's times on
void poll_reload(TestContext& t, ReloadRecord& record) {
  if (record.requested == 0 || record.loaded != 0) return;
  uint32_t status = t.bench.read(REG_STATUS);
  if (status & 4) record.draining_seen = true;
  else if (record.draining_seen && record.drained == 0) record.drained = t.sim().now();
  if ((status & 7) != 1) record.last_loading = t.sim().now();
  else if (record.last_loading != 0) record.loaded = t.sim().now();
}

void request_reload(TestContext& t, ReloadRecord& record) {
  t.bench.spi->queue(true, REG_CONTROL, 0x1F0, [&record](const Access& access) { record.requested = access.ended; });
}

// every ended job against the image of its bind, and binds of each kind around the reload
void check_binds(TestContext& t, ReloadRecord& record) {
  const mbr::Image* old_image = &t.bench.images[0];
  const mbr::Image* new_image = &t.bench.images[2];
  int before = 0, during = 0, after = 0, wrong = 0;
  for (Job* job : record.ended) {
    auto found = record.binds.find({job->port, job->tag});
    std::string name = format("port %d job %08X (status %02X)", job->port, job->tag, job->status);
    if (found == record.binds.end()) {
      wrong += !t.expect(false, name + " ended without a bind");
      continue;
    }
    const Bind& bind = found->second;
    std::string when = format(" bound at %.3f us", bind.at / 1e6);
    if (bind.dict_off) {
      during++;
      wrong += !t.expect((job->status & 0x80) != 0, name + when + " with the dictionary off, status bit 7 clear");
      wrong += !t.expect(bind.at >= record.requested && record.requested != 0,
                         name + when + " with the dictionary off before the reload");
      wrong += !t.expect(record.loaded == 0 || bind.at <= record.loaded,
                         name + when + " with the dictionary off after the load ended");
    } else if (record.requested == 0 || bind.at < record.requested + kMarkerDelay) {
      before++;
      Verdict verdict = check_job(*job, {old_image});
      wrong += !t.expect(verdict.ok, name + when + " before the reload, not the old image: " + verdict.reason);
    } else {
      after++;
      wrong += !t.expect(bind.at > record.last_loading,
                         name + when + format(" with the dictionary on while the load ran (STATUS at %.3f us)",
                                              record.last_loading / 1e6));
      Verdict verdict = check_job(*job, {new_image});
      wrong += !t.expect(verdict.ok, name + when + " after the reload, not the new image: " + verdict.reason);
    }
    if (wrong > 20) break;
  }
  t.note(format("reload written at %.3f us, load seen at %.3f us and ended by %.3f us; jobs bound before it %d, "
                "during it %d, after it %d", record.requested / 1e6, record.last_loading / 1e6, record.loaded / 1e6,
                before, during, after));
  t.expect(record.draining_seen && record.drained != 0, "STATUS bit 2 was never seen set and then clear");
  if (t.long_run) {
    t.expect(record.loaded != 0, "the reload never ended with the new image installed");
    t.expect(before > 0 && during > 0 && after > 0, "a kind of bind did not occur");
  } else {
    t.expect(before > 0 && during > 0, "no job was bound before the reload, or none during it");
  }
  t.bench.on_checked = nullptr;
}

// The second test image goes into the update slot. Through the window the slot is erased, programmed and
// read back with the sources topped up every 20 us, which takes about half a second of card time, so the
// short set and the trickle test put it into the flash model directly.
void write_update(TestContext& t, bool through_window, const std::function<void()>& top_up) {
  const std::vector<uint8_t>& image = t.bench.image_bytes[2];
  if (!through_window) {
    t.bench.flash->write(mbr::kFlashUpdateDict, image);
    return;
  }
  auto active = std::make_shared<bool>(true);
  auto tick = std::make_shared<std::function<void()>>();
  Sim* sim = &t.sim();
  *tick = [active, tick, sim, top_up] {
    if (!*active) return;
    top_up();
    sim->after(20 * US, *tick);
  };
  sim->after(20 * US, *tick);

  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  Time started = t.sim().now();
  bool ok = true;
  for (uint32_t at = 0; ok && at < image.size(); at += FlashModel::BLOCK)
    ok = window.erase(FLASH_BLOCK_ERASE, mbr::kFlashUpdateDict + at);
  t.note(format("update slot erased in %.0f us", (t.sim().now() - started) / 1e6));
  fflush(stderr);
  for (uint32_t at = 0; ok && at < image.size(); at += FlashModel::PAGE) {
    std::vector<uint8_t> page(image.begin() + at, image.begin() + std::min<size_t>(image.size(), at + FlashModel::PAGE));
    ok = window.program(mbr::kFlashUpdateDict + at, page);
    if (at % (64 * FlashModel::PAGE) == 0) {
      t.note(format("programmed up to %06X", mbr::kFlashUpdateDict + at));
      fflush(stderr);
    }
  }
  size_t differ = 0;
  for (uint32_t at = 0; ok && at < image.size(); at += FlashModel::PAGE) {
    int count = int(std::min<size_t>(FlashModel::PAGE, image.size() - at));
    std::vector<uint8_t> back = window.read(mbr::kFlashUpdateDict + at, count);
    ok = back.size() == size_t(count);
    for (size_t i = 0; ok && i < back.size(); i++) differ += back[i] != image[at + i];
    if (at % (64 * FlashModel::PAGE) == 0) {
      t.note(format("read back up to %06X", mbr::kFlashUpdateDict + at));
      fflush(stderr);
    }
  }
  *active = false;
  t.expect(ok && differ == 0, format("update through the window: %s, %zu bytes read back differ",
                                     ok ? "every step done" : "a step failed", differ));
  t.note(format("update slot written and read back through the window in %.0f us", (t.sim().now() - started) / 1e6));
}

JobSource reload_source(TestContext& t) {
  if (t.long_run) return evaluation_mix(t);
  auto rng = std::make_shared<Rng>(t.rng.next());
  return [rng] {
    Content kind = Content(rng->range(0, 3) == 3 ? 5 : rng->range(0, 2));
    return make_content(*rng, kind, size_t(rng->range(200, 2500)));
  };
}

// The long set keeps every port at line rate. The short set keeps two jobs open on each port, because
// the load alone takes 47 ms and full traffic over it would take most of the CI run.
void supply(TestContext& t, std::vector<JobSource>& sources) {
  if (t.long_run) {
    feed(t, sources);
    return;
  }
  for (int n = 0; n < 4; n++)
    while (sources[size_t(n)] && t.host(n).open_jobs() < 2) t.host(n).submit(sources[size_t(n)](), false);
}

// Runs the sources and polls STATUS until the load has ended and the ports have run on for a while. The
// short set stops once the drain has ended, because the load itself takes 47 ms.
void run_through_reload(TestContext& t, std::vector<JobSource>& sources, ReloadRecord& record, Time timeout,
                        const std::function<void()>& during = nullptr) {
  Time end = t.sim().now() + timeout, settled = 0;
  Time next_poll = 0;
  while (t.sim().now() < end) {
    supply(t, sources);
    t.sim().run_for(20 * US);
    if (during) during();
    if (t.sim().now() >= next_poll) {
      poll_reload(t, record);
      next_poll = t.sim().now() + scaled(t, 50 * US, 100 * US);
    }
    if (settled == 0 && (t.long_run ? record.loaded : record.drained) != 0)
      settled = t.sim().now() + scaled(t, 200 * US, 500 * US);
    if (settled != 0 && t.sim().now() >= settled) break;
    if (!t.bench.checker.ok() && t.bench.checker.failures() > 20) break;
  }
}

void test_update_in_service(TestContext& t) {
  ReloadRecord record;
  record_binds(t, record);
  if (t.long_run) rate_hosts(t);
  std::vector<JobSource> sources(4, reload_source(t));
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  uint32_t aborts_before = t.bench.read(kAbortReload);
  // a 64 KB job on port 0, bound well before the reload, keeps the drain long enough for STATUS to show it
  Job* long_job = t.host(0).submit(make_content(t.rng, Content::Markup, 65536), false, 0);
  for (Time warm = t.sim().now() + 300 * US; t.sim().now() < warm;) {
    supply(t, sources);
    t.sim().run_for(20 * US);
  }
  t.expect(record.binds.count({0, long_job->tag}) == 1, "the 64 KB job was not bound before the reload");

  PortSnapshot before[4], after[4];
  for (int n = 0; n < 4; n++) before[n] = port_snapshot(t, n);
  write_update(t, t.long_run, [&] { supply(t, sources); });
  request_reload(t, record);
  run_through_reload(t, sources, record, scaled(t, 5 * MS, 200 * MS));
  for (int n = 0; n < 4; n++) after[n] = port_snapshot(t, n);
  for (int n = 0; n < 4; n++) check_port_rate(t, n, before[n], after[n], t.long_run);

  finish(t, scaled(t, 5 * MS, 30 * MS));
  for (int n = 0; n < 4; n++) {
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
  uint32_t aborts = t.bench.read(kAbortReload) - aborts_before;
  t.expect(aborts == 0, format("ABORT_RELOAD counted %u jobs, no drain reached its deadline", aborts));
  check_binds(t, record);
  job_bound_hook = nullptr;
}

// A host trickles a long job on port 0 within the job timeout while the other ports run at line rate.
// The drain deadline ends it with status 0x05, and the other ports never stop.
void test_reload_trickle(TestContext& t) {
  ReloadRecord record;
  record_binds(t, record);
  if (t.long_run) rate_hosts(t);
  Time drain = scaled(t, 300 * US, 2 * MS);
  t.bench.write(kDrainTimeout, uint32_t(drain / US));
  Time period = scaled(t, 50 * US, 100 * US);
  uint32_t job_timeout = t.bench.read(REG_JOB_TIMEOUT);
  t.expect(job_timeout == 0 || Time(job_timeout) * US > 2 * period,
           format("JOB_TIMEOUT %u us would end the trickled job", job_timeout));

  std::vector<JobSource> sources(4, reload_source(t));
  sources[0] = nullptr;
  uint32_t drops_before[4];
  for (int n = 0; n < 4; n++) drops_before[n] = drops(t, n);
  uint32_t aborts_before = t.bench.read(kAbortReload);

  Host& host = t.host(0);
  size_t frames = t.long_run ? 200 : 100;
  Job* trickled = host.submit(make_content(t.rng, Content::Markup, frames * size_t(host.config.max_lane_data)), false, 0);
  Time started = t.sim().now();
  host.hold = [&](const Job& job, int index) {
    return &job == trickled && t.sim().now() < started + Time(index) * period;
  };
  for (Time warm = t.sim().now() + 300 * US; t.sim().now() < warm;) {
    supply(t, sources);
    t.sim().run_for(20 * US);
  }
  t.expect(record.binds.count({0, trickled->tag}) == 1, "the trickled job was not bound before the reload");

  write_update(t, false, nullptr);
  PortSnapshot before[4], after[4];
  for (int n = 0; n < 4; n++) before[n] = port_snapshot(t, n);
  request_reload(t, record);
  run_through_reload(t, sources, record, scaled(t, 5 * MS, 200 * MS));
  for (int n = 0; n < 4; n++) after[n] = port_snapshot(t, n);
  for (int n = 1; n < 4; n++) check_port_rate(t, n, before[n], after[n], t.long_run);
  check_port_rate(t, 0, before[0], after[0], false);

  finish(t, scaled(t, 5 * MS, 30 * MS));
  host.hold = nullptr;
  t.expect(trickled->ended && trickled->status == kStatusReload,
           format("the trickled job ended %s status %02X, expected 05", trickled->ended ? "with" : "never,",
                  trickled->status));
  if (trickled->ended && record.requested != 0) {
    Time cut = trickled->ended_at - record.requested;
    t.note(format("trickled job: %zu of %zu frames sent, %u bytes consumed, end command %.0f us after the reload "
                  "write, deadline %.0f us", trickled->frames.size(), frames, trickled->count, cut / 1e6, drain / 1e6));
    t.expect(cut >= drain && cut < drain + 200 * US,
             format("the trickled job ended %.0f us after the reload write, the deadline is %.0f us", cut / 1e6,
                    drain / 1e6));
  }
  for (int n = 0; n < 4; n++) {
    uint32_t dropped = drops(t, n) - drops_before[n];
    t.expect(dropped == 0, format("port %d dropped %u frames", n, dropped));
  }
  uint32_t reload_ends = 0;
  for (int n = 0; n < 4; n++)
    for (auto& entry : t.host(n).jobs) reload_ends += entry.second->ended && (entry.second->status & 0x7F) == kStatusReload;
  uint32_t aborts = t.bench.read(kAbortReload) - aborts_before;
  t.expect(aborts == reload_ends && aborts == 1,
           format("ABORT_RELOAD counted %u, %u jobs ended with status 05, expected 1", aborts, reload_ends));
  check_binds(t, record);
  job_bound_hook = nullptr;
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
      {"update_in_service", Boot::Dictionary, true, "a new update image and a reload with every port busy",
       test_update_in_service},
      {"reload_trickle", Boot::Dictionary, true, "reload while port 0 trickles a job, cut by the drain deadline",
       test_reload_trickle},
  };
}

}  // namespace tb

extern "C" void tb_job_bound(int lane, int tag, int dict_off) {
  if (tb::job_bound_hook) tb::job_bound_hook(lane, uint32_t(tag), dict_off != 0);
}
