#pragma once

#include <deque>
#include <functional>
#include <optional>

#include "sim_core.hpp"

namespace tb {

struct Mac {
  uint8_t bytes[6];
};

// ethernet frame from destination address to FCS, padded to the minimum
std::vector<uint8_t> ethernet_frame(const Mac& dest, const Mac& source, uint16_t ethertype,
                                    const std::vector<uint8_t>& payload, bool bad_fcs = false);

// pins of one RGMII direction, as the harness sees them
struct RgmiiPins {
  uint8_t* clock;
  uint8_t* data;
  uint8_t* control;
};

// PHY receive path towards the card: DDR nibbles, clock delayed to the eye centre (RGMII-ID)
class RgmiiSource : public Agent {
 public:
  RgmiiSource(Sim& sim, RgmiiPins pins, double ppm);

  // asked for the next frame (destination address to FCS) whenever the line may start one
  std::function<std::optional<std::vector<uint8_t>>()> pull;
  std::function<void()> on_frame_done;

  void start(Time t);
  void stop_clock(bool stopped) { clock_stopped_ = stopped; }
  void power(bool on);
  bool powered() const { return powered_; }
  bool clock_stopped() const { return clock_stopped_; }
  bool busy() const { return !symbols_.empty(); }
  double period_ps() const { return half_ * 2; }
  // where the clock edge falls in the bit time, 0.5 being the eye centre
  double clock_fraction = 0.5;
  // no new frame starts while set, so that a test can place the next one on a chosen cycle
  bool hold_frames = false;
  Time frame_started_at = 0;  // when the first preamble nibble of the latest frame went onto RXD

  void fire(Time now) override;

  uint64_t frames_sent = 0;
  uint64_t bytes_sent = 0;

 private:
  struct Symbol {
    uint8_t data;
    bool valid;
  };

  void load_next();

  Sim& sim_;
  RgmiiPins pins_;
  double half_;
  double base_ = 0;
  uint64_t half_index_ = 0;
  bool clock_phase_ = false;  // next event toggles the clock
  bool clock_stopped_ = false;
  bool powered_ = false;
  int idle_left_ = 0;
  std::deque<Symbol> symbols_;
  Symbol current_{0, false};
};

// host receive path: samples the card's RGMII output on both TXC edges
class RgmiiSink {
 public:
  RgmiiSink(Sim& sim, RgmiiPins pins, Checker& checker, const std::string& name);

  // preamble to FCS, with the times of the first and last byte
  std::function<void(const std::vector<uint8_t>&, Time, Time)> on_frame;

  void watch();

  Time min_setup = NEVER;
  Time min_hold = NEVER;
  Time min_period = NEVER;
  Time max_period = 0;
  double mean_period() const { return rises_ > 1 ? double(last_rise_ - first_rise_) / double(rises_ - 1) : 0; }
  uint64_t frames = 0;
  uint64_t error_symbols = 0;
  Time setup_limit = 1000;
  Time hold_limit = 1000;
  Time min_gap = NEVER;

 private:
  Sim& sim_;
  RgmiiPins pins_;
  Checker& checker_;
  std::string name_;
  uint8_t last_clock_ = 0;
  uint8_t last_data_ = 0;
  uint8_t last_control_ = 0;
  Time last_change_ = 0;
  Time last_edge_ = 0;
  Time last_rise_ = 0;
  Time first_rise_ = 0;
  uint64_t rises_ = 0;
  Time frame_start_ = 0;
  Time frame_end_ = 0;
  bool rise_valid_ = false;
  uint8_t low_nibble_ = 0;
  bool rise_control_ = false;
  bool in_frame_ = false;
  bool seen_edge_ = false;
  std::vector<uint8_t> bytes_;
};

}  // namespace tb
