#pragma once

#include "bench.hpp"

// the card's engine count, which the make file passes when it builds another than eight
#ifndef TB_ENGINES
#define TB_ENGINES 8
#endif

namespace tb {

constexpr int kBuildEngines = TB_ENGINES;
constexpr int kLanes = 8;

struct TestContext {
  Bench& bench;
  Rng rng;
  bool long_run;
  uint64_t seed;
  Corpus* corpus;

  Host& host(int port) { return bench.host(port); }
  Sim& sim() { return bench.sim; }
  void fail(const std::string& what) { bench.checker.fail(what); }
  bool expect(bool condition, const std::string& what) {
    if (!condition) fail(what);
    return condition;
  }
  void note(const std::string& what);
};

struct TestCase {
  std::string name;
  Boot boot;
  bool in_short;
  std::string summary;
  void (*run)(TestContext&);
  // reset synchronizers held back a cycle: a unit of skew_units() late, "-" and a unit for that
  // unit early and every other late, or "random"
  std::string skew = "";
  // the test needs a lane that waits for an engine, which only a build with fewer engines than lanes
  // can set up; the sets take it only on such a build
  bool fewer_engines = false;
};

const std::vector<TestCase>& test_cases();
std::vector<TestCase> flash_test_cases();
std::vector<TestCase> generation_test_cases();
std::vector<TestCase> lane_test_cases();

}  // namespace tb
