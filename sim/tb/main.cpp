#include <poll.h>
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <csignal>
#include <cstring>
#include <map>

#include "Vtb_top.h"
#include "reset_skew.hpp"
#include "tests.hpp"
#include "verilated.h"
#include "verilated_cov.h"

using namespace tb;

namespace {

const char* kUsage =
    "usage: tb_sim [options] TEST... | --list\n"
    "TEST is a test name, \"short\" (the CI set), \"long\", \"all\" or \"fewer\" (the tests that\n"
    "need fewer engines than lanes; the other sets take them only on such a build).\n"
    "  --list          print every test with its boot and set\n"
    "  --long          full-length jobs and runs\n"
    "  --seed N        seed for every selected test (default: from the test name)\n"
    "  --jobs N        tests run at once after a shared boot (default 3)\n"
    "  --timeout S     wall-clock limit per test in seconds (default 900)\n"
    "  --logs DIR      per-test logs (default build/tb/logs)\n"
    "  --coverage DIR  per-test coverage files\n"
    "  --corpus DIR    generated corpus (make corpus-gen) for the line-rate tests\n"
    "  --trace FILE    VCD waveform of a single test (tb_sim_trace only)\n"
    "  --trace-from US simulated time at which the waveform starts\n"
    "  --boot KIND     boot every selected test with this flash content instead of its own\n"
    "  --all-checks    log every failed check, not only the first twenty\n"
    "  --inject FAULT  plant a fault that the checks must catch: stream (flips a\n"
    "                  command byte of every job), credit (hosts ignore credit) or\n"
    "                  reset-skew (a late reset synchronizer is held two cycles, not one)\n";

uint64_t name_seed(const std::string& name) {
  uint64_t hash = 1469598103934665603ull;
  for (char c : name) hash = (hash ^ uint8_t(c)) * 1099511628211ull;
  return hash & 0xFFFFFFFF;
}

struct Options {
  bool long_run = false;
  bool all_checks = false;
  bool seed_given = false;
  uint64_t seed = 0;
  int jobs = 3;
  int timeout = 900;
  std::string logs = "build/tb/logs";
  std::string coverage;
  std::string trace;
  std::string inject;
  std::string boot;
  std::string corpus;
  Time trace_from = 0;
};

Corpus corpus;

double wall() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

// runs one test in this process and returns its exit code
int run_test(Bench& bench, const TestCase& test, const Options& options, double booted_in) {
  uint64_t seed = options.seed_given ? options.seed : name_seed(test.name);
  bench.reseed(seed);
  TestContext context{bench, Rng(seed), options.long_run, seed, options.corpus.empty() ? nullptr : &corpus};
  double start = wall();
  Time sim_start = bench.sim.now();
  fprintf(stderr, "test %s seed %llu, boot %s took %.1f s\n", test.name.c_str(), (unsigned long long)seed,
          boot_name(test.boot), booted_in);
  if (options.inject == "credit")
    for (auto& host_model : bench.hosts) host_model->config.ignore_credit = true;
  ResetSkew& skew = reset_skew();
  skew.sim = &bench.sim;
  skew.planted_fault = options.inject == "reset-skew";
  if (test.skew == "random") {
    Rng skew_rng(seed ^ 0x5EED);
    skew.hold_random(skew_rng);
  } else if (!test.skew.empty()) {
    bool early = test.skew[0] == '-';
    skew.hold_unit(test.skew.substr(early ? 1 : 0), early);
  }
  bench.checker.verbose = options.all_checks;
  uint64_t failures_at_boot = bench.checker.failures();
  if (failures_at_boot == 0) {
    test.run(context);
    bench.check_wire();
    skew.check(bench.checker);
    if (!test.skew.empty()) fprintf(stderr, "%s\n", skew.summary().c_str());
  }
  fprintf(stderr, "%s\n", bench.traffic_summary().c_str());
  double seconds = wall() - start;
  double simulated = (bench.sim.now() - sim_start) / 1e6;
  bench.finish_trace();
#if VM_COVERAGE
  if (!options.coverage.empty())
    bench.context->coveragep()->write((options.coverage + "/" + test.name + ".dat").c_str());
#endif
  bool ok = bench.checker.ok();
  if (ok)
    printf("PASS %s (%.0f us simulated in %.1f s)\n", test.name.c_str(), simulated, seconds);
  else
    printf("FAIL %s: %s%s\n", test.name.c_str(), bench.checker.first().c_str(),
           bench.checker.failures() > 1 ? format(" (and %llu more)", (unsigned long long)bench.checker.failures() - 1).c_str() : "");
  fflush(stdout);
  return ok ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::vector<std::string> names;
  bool list = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        fprintf(stderr, "%s needs a value\n%s", arg.c_str(), kUsage);
        exit(2);
      }
      return argv[++i];
    };
    if (arg == "--list") list = true;
    else if (arg == "--long") options.long_run = true;
    else if (arg == "--all-checks") options.all_checks = true;
    else if (arg == "--seed") options.seed = std::stoull(value()), options.seed_given = true;
    else if (arg == "--jobs") options.jobs = std::max(1, std::stoi(value()));
    else if (arg == "--timeout") options.timeout = std::stoi(value());
    else if (arg == "--logs") options.logs = value();
    else if (arg == "--coverage") options.coverage = value();
    else if (arg == "--corpus") options.corpus = value();
    else if (arg == "--trace") options.trace = value();
    else if (arg == "--inject") options.inject = value();
    else if (arg == "--boot") options.boot = value();
    else if (arg == "--trace-from") options.trace_from = Time(std::stod(value()) * 1e6);
    else if (arg == "-h" || arg == "--help") {
      fputs(kUsage, stdout);
      return 0;
    } else if (!arg.empty() && arg[0] == '+') {
      continue;
    } else if (!arg.empty() && arg[0] == '-') {
      fprintf(stderr, "unknown option %s\n%s", arg.c_str(), kUsage);
      return 2;
    } else {
      names.push_back(arg);
    }
  }

  const auto& cases = test_cases();
  if (list) {
    for (auto& test : cases)
      printf("%-26s %-15s %-6s %s\n", test.name.c_str(), boot_name(test.boot),
             test.fewer_engines ? "fewer" : test.in_short ? "short" : "long", test.summary.c_str());
    return 0;
  }
  if (names.empty()) {
    fputs(kUsage, stderr);
    return 2;
  }

  std::vector<const TestCase*> selected;
  for (auto& name : names) {
    bool found = false;
    for (auto& test : cases) {
      bool in_sets = !test.fewer_engines || kBuildEngines < kLanes;
      bool in_set = name == "all" || (name == "short" && test.in_short) || (name == "long" && !test.in_short);
      if (name == test.name || (in_set && in_sets) || (name == "fewer" && test.fewer_engines)) {
        if (std::find(selected.begin(), selected.end(), &test) == selected.end()) selected.push_back(&test);
        found = true;
      }
    }
    if (!found) {
      fprintf(stderr, "no test named %s (see --list)\n", name.c_str());
      return 2;
    }
  }
  if (!options.inject.empty() && options.inject != "stream" && options.inject != "credit" &&
      options.inject != "reset-skew") {
    fprintf(stderr, "unknown fault %s\n", options.inject.c_str());
    return 2;
  }
  if (!options.corpus.empty()) {
    std::string error;
    if (!corpus.open(options.corpus, &error)) {
      fprintf(stderr, "%s\n", error.c_str());
      return 2;
    }
  }
  if (!options.trace.empty() && selected.size() != 1) {
    fprintf(stderr, "--trace needs exactly one test\n");
    return 2;
  }
  if (system(("mkdir -p " + options.logs + (options.coverage.empty() ? "" : " " + options.coverage)).c_str()) != 0) {
    fprintf(stderr, "cannot create %s\n", options.logs.c_str());
    return 2;
  }

  // one boot per kind of flash content, then one forked child per test; a pipe of
  // tokens bounds the processes that simulate at once across every group
  std::map<Boot, std::vector<const TestCase*>> by_boot;
  bool boot_found = options.boot.empty();
  Boot forced = Boot::Dictionary;
  for (Boot kind : {Boot::Dictionary, Boot::Golden, Boot::GoldenHeader, Boot::GoldenVerify, Boot::CorruptGolden,
                    Boot::NoDictionary})
    if (options.boot == boot_name(kind)) forced = kind, boot_found = true;
  if (!boot_found) {
    fprintf(stderr, "unknown boot %s\n", options.boot.c_str());
    return 2;
  }
  for (auto* test : selected) by_boot[options.boot.empty() ? test->boot : forced].push_back(test);
  int tokens[2];
  if (pipe(tokens) != 0) {
    perror("pipe");
    return 2;
  }
  for (int i = 0; i < options.jobs; i++)
    if (write(tokens[1], "x", 1) != 1) return 2;
  auto acquire = [&] {
    char token;
    while (read(tokens[0], &token, 1) != 1) {
    }
  };
  auto release = [&] {
    if (write(tokens[1], "x", 1) != 1) perror("token");
  };

  std::map<pid_t, Boot> groups;
  for (auto& group : by_boot) {
    fflush(stdout);
    fflush(stderr);
    pid_t group_pid = fork();
    if (group_pid < 0) {
      perror("fork");
      return 2;
    }
    if (group_pid > 0) {
      groups[group_pid] = group.first;
      continue;
    }

    std::string boot_log = options.logs + "/boot-" + boot_name(group.first) + ".log";
    if (!freopen(boot_log.c_str(), "w", stderr)) _exit(250);
    setvbuf(stderr, nullptr, _IOLBF, 0);
    Verilated::commandArgs(argc, argv);
    BenchOptions bench_options;
    bench_options.trace_path = options.trace;
    bench_options.inject = options.inject;
    bench_options.trace_from = options.trace_from;
    if (!options.long_run) {
      bench_options.host.min_lane_data = 64;
      bench_options.host.max_lane_data = 700;
      bench_options.host.lane_timeout = 300 * US;
      bench_options.host.end_wait = 400 * US;
    } else {
      bench_options.host.withdrawn_limit = 150 * MS;
    }
    acquire();
    Bench bench(bench_options);
    double start = wall();
    bool booted = bench.boot(group.first);
    double booted_in = wall() - start;
    release();
    fprintf(stderr, "boot %s: %s after %.1f s, %.3f ms simulated, load %.3f ms, model at lazy depth %d\n",
            boot_name(group.first), booted ? "ready" : "failed", booted_in, bench.sim.now() / 1e9, bench.load_time / 1e9,
            kLazyDepth);
    fflush(stderr);

    int group_failed = 0;
    std::map<pid_t, const TestCase*> children;
    auto account = [&](pid_t pid, int status) {
      const TestCase* test = children[pid];
      children.erase(pid);
      // a child that died by a signal could not hand its token back
      if (WIFSIGNALED(status)) release();
      if (WIFEXITED(status) && WEXITSTATUS(status) == 0) return;
      group_failed++;
      if (WIFSIGNALED(status))
        printf("FAIL %s: %s\n", test->name.c_str(),
               WTERMSIG(status) == SIGALRM ? format("time-out after %d s", options.timeout).c_str()
                                           : format("crashed with signal %d", WTERMSIG(status)).c_str());
      else if (WEXITSTATUS(status) != 1)
        printf("FAIL %s: exited with status %d\n", test->name.c_str(), WEXITSTATUS(status));
      fflush(stdout);
    };
    auto reap = [&](bool block) {
      int status = 0;
      pid_t pid;
      while ((pid = waitpid(-1, &status, block ? 0 : WNOHANG)) > 0) {
        account(pid, status);
        if (block) return;
      }
    };
    auto acquire_reaping = [&] {
      for (;;) {
        reap(false);
        pollfd ready{tokens[0], POLLIN, 0};
        if (poll(&ready, 1, 500) == 1) {
          char token;
          if (read(tokens[0], &token, 1) == 1) return;
        }
      }
    };
    // a multithreaded model has no worker threads in a forked child, so a lone test runs in place
    bool in_place = options.jobs == 1 && group.second.size() == 1;
    for (const TestCase* test : group.second) {
      acquire_reaping();
      fflush(stdout);
      fflush(stderr);
      pid_t pid = in_place ? 0 : fork();
      if (pid == 0) {
        std::string log = options.logs + "/" + test->name + ".log";
        int code = 2;
        if (freopen(log.c_str(), "w", stderr)) {
          // the alarm ends the test without a flush, so the log is written line by line
          setvbuf(stderr, nullptr, _IOLBF, 0);
          alarm(unsigned(options.timeout));
          if (booted) {
            code = run_test(bench, *test, options, booted_in);
          } else {
            fprintf(stderr, "boot failed: %s\n", bench.checker.first().c_str());
            printf("FAIL %s: boot %s failed: %s\n", test->name.c_str(), boot_name(group.first),
                   bench.checker.first().c_str());
            code = 1;
          }
        }
        fflush(stdout);
        fflush(stderr);
        release();
        if (in_place && code > 1) printf("FAIL %s: exited with status %d\n", test->name.c_str(), code);
        fflush(stdout);
        _exit(in_place ? std::min(code, 1) : code);
      }
      children[pid] = test;
    }
    while (!children.empty()) reap(true);
    fflush(stdout);
    // the parent learns the count of failures through the exit code of this child
    _exit(std::min(group_failed, 250));
  }

  int passed = 0, failed = 0;
  while (!groups.empty()) {
    int status = 0;
    pid_t pid = wait(&status);
    if (pid <= 0) break;
    auto found = groups.find(pid);
    if (found == groups.end()) continue;
    int count = int(by_boot[found->second].size());
    int group_failed = WIFEXITED(status) ? WEXITSTATUS(status) : count;
    if (!WIFEXITED(status) || group_failed == 250) {
      printf("FAIL boot %s: the group process died\n", boot_name(found->second));
      group_failed = count;
    }
    failed += group_failed;
    passed += count - group_failed;
    groups.erase(found);
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
