#pragma once

#include <array>

#include "tests.hpp"

namespace tb {

using JobSource = std::function<std::vector<uint8_t>()>;

struct EngineSnapshot {
  std::vector<std::array<uint32_t, 6>> values;
  Time idle[8] = {};
};

struct PortSnapshot {
  Time at = 0;
  uint64_t job_bytes = 0, lane_bytes = 0, wire_bytes = 0, frames = 0, idle_credit = 0, idle_data = 0, idle_other = 0;
  uint64_t consumed[2] = {};
};

JobSource corpus_source(TestContext& t, const std::string& part, size_t low, size_t high);
JobSource evaluation_mix(TestContext& t);
EngineSnapshot read_engines(TestContext& t);
PortSnapshot port_snapshot(TestContext& t, int n);
bool check_port_rate(TestContext& t, int n, const PortSnapshot& before, const PortSnapshot& after, bool check);
bool report_engines(TestContext& t, const EngineSnapshot& before, const EngineSnapshot& after, Time window, int min_jobs);
uint32_t drops(TestContext& t, int n);
void feed(TestContext& t, std::vector<JobSource>& sources);
void rate_hosts(TestContext& t);
Time run_window(TestContext& t, std::vector<JobSource>& sources, const EngineSnapshot& first, Time min_length,
                Time max_length, int min_jobs, const std::function<void(Time)>& during = nullptr);
void run_line_rate(TestContext& t, JobSource source);

// the tests of sim/tb/tests_rate.cpp
std::vector<TestCase> rate_test_cases();

}  // namespace tb
