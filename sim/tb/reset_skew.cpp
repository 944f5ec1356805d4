#include "reset_skew.hpp"

#include <cstdlib>
#include <cstring>

namespace tb {

std::vector<std::string> skew_units(int engines) {
  std::vector<std::string> units = {"control"};
  for (int n = 0; n < 4; n++) units.push_back(format("port%d", n));
  for (int e = 0; e < engines; e++) units.push_back(format("engine%d", e));
  units.push_back("dispatcher");
  units.push_back("dictionary");
  return units;
}

std::string unit_of(const std::string& instance) {
  size_t at = instance.find(".dut.");
  if (at == std::string::npos) return "";
  std::string path = instance.substr(at + 5);
  auto starts = [&](const char* prefix) { return path.compare(0, strlen(prefix), prefix) == 0; };
  auto index = [&](const char* prefix) { return std::atoi(path.c_str() + strlen(prefix)); };

  if (starts("ctl_reset_sync") || starts("tx_reset_sync") || starts("eng_reset_sync") || starts("card_")) return "control";
  if (starts("port_resets[")) return format("port%d", index("port_resets["));
  if (starts("ports[")) return format("port%d", index("ports["));
  if (starts("engine_resets[")) return format("engine%d", index("engine_resets["));
  if (starts("dispatch_reset_sync")) return "dispatcher";
  if (starts("dict_reset_sync")) return "dictionary";
  return "";
}

ResetSkew& reset_skew() {
  static ResetSkew skew;
  return skew;
}

void ResetSkew::hold_unit(const std::string& unit, bool early) {
  selection_ = early ? unit + " early" : unit + " late";
  for (auto& entry : in_force_) delay_[entry.first] = (unit_of(entry.first) == unit) != early ? 1 : 0;
  releases_.clear();
}

void ResetSkew::hold_random(Rng& rng) {
  selection_ = "random";
  if (in_force_.empty()) return;
  std::vector<std::string> names;
  for (auto& entry : in_force_) names.push_back(entry.first);
  int late = 0;
  for (auto& name : names) late += delay_[name] = int(rng.range(0, 1));
  if (late == 0 || late == int(names.size())) {
    auto& name = names[size_t(rng.range(0, int64_t(names.size()) - 1))];
    delay_[name] ^= 1;
  }
  releases_.clear();
}

int ResetSkew::asked(const std::string& instance) {
  auto found = delay_.find(instance);
  int delay = found == delay_.end() ? 0 : found->second;
  in_force_[instance] = delay;
  return delay && planted_fault ? delay + 1 : delay;
}

void ResetSkew::released(const std::string& instance, int cycles) {
  auto found = in_force_.find(instance);
  releases_.push_back(Release{instance, sim ? sim->now() : 0, found == in_force_.end() ? -1 : found->second, cycles});
}

void ResetSkew::check(Checker& checker) const {
  if (selection_.empty()) return;
  if (in_force_.empty()) {
    checker.fail("reset skew " + selection_ + ": this build has no reset_sync hook (netlist or no TB_RESET_SKEW)");
    return;
  }
  bool unit_found = selection_ == "random";
  for (auto& entry : in_force_) {
    std::string unit = unit_of(entry.first);
    if (unit.empty()) checker.fail("reset synchronizer " + entry.first + " belongs to no unit of the skew list");
    if (selection_ == unit + " late" || selection_ == unit + " early") unit_found = true;
  }
  if (!unit_found) checker.fail("reset skew " + selection_ + ": no synchronizer of that unit in this build");

  int late = 0, early = 0;
  for (auto& release : releases_) {
    if (release.seen != release.asked)
      checker.fail(format("%s left reset %d cycles after its synchronizer, %d asked", release.instance.c_str(),
                          release.seen, release.asked));
    (release.asked ? late : early)++;
  }
  if (late == 0 || (early == 0 && releases_.size() > 1))
    checker.fail(format("reset skew %s: %d synchronizers released late and %d on time in this test, which "
                        "skews no unit against another", selection_.c_str(), late, early));
}

std::string ResetSkew::summary() const {
  if (selection_.empty()) return "";
  std::map<std::string, std::pair<int, int>> by_unit;
  for (auto& release : releases_) (release.asked ? by_unit[unit_of(release.instance)].second : by_unit[unit_of(release.instance)].first)++;
  std::string text = "reset skew " + selection_ + ", releases on time/late by unit:";
  for (auto& unit : by_unit) text += format(" %s %d/%d", unit.first.c_str(), unit.second.first, unit.second.second);
  return text;
}

}  // namespace tb

// hook of rtl/reset_sync.sv in the TB_RESET_SKEW build
extern "C" int tb_reset_delay(const char* name) { return tb::reset_skew().asked(name); }
extern "C" void tb_reset_released(const char* name, int cycles) { tb::reset_skew().released(name, cycles); }
