#include "rgmii.hpp"

#include <cmath>

namespace tb {

std::vector<uint8_t> ethernet_frame(const Mac& dest, const Mac& source, uint16_t ethertype,
                                    const std::vector<uint8_t>& payload, bool bad_fcs) {
  std::vector<uint8_t> frame;
  frame.reserve(payload.size() + 18);
  frame.insert(frame.end(), dest.bytes, dest.bytes + 6);
  frame.insert(frame.end(), source.bytes, source.bytes + 6);
  frame.push_back(ethertype >> 8);
  frame.push_back(ethertype & 0xFF);
  frame.insert(frame.end(), payload.begin(), payload.end());
  while (frame.size() < 60) frame.push_back(0);
  uint32_t fcs = crc32(frame.data(), frame.size());
  if (bad_fcs) fcs ^= 0x00010000;
  for (int i = 0; i < 4; i++) frame.push_back((fcs >> (8 * i)) & 0xFF);
  return frame;
}

RgmiiSource::RgmiiSource(Sim& sim, RgmiiPins pins, double ppm)
    : sim_(sim), pins_(pins), half_(4000.0 * (1.0 + ppm * 1e-6)) {}

void RgmiiSource::power(bool on) {
  if (on == powered_) return;
  powered_ = on;
  if (on) {
    start(sim_.now() + 2 * US);
  } else {
    next = NEVER;
    symbols_.clear();
    *pins_.clock = 0;
    *pins_.data = 0;
    *pins_.control = 0;
    sim_.touch();
  }
}

void RgmiiSource::start(Time t) {
  powered_ = true;
  base_ = double(t);
  half_index_ = 0;
  clock_phase_ = false;
  idle_left_ = 12;
  next = t;
}

void RgmiiSource::load_next() {
  if (!pull || hold_frames) return;
  auto frame = pull();
  if (!frame) return;
  frame_started_at = sim_.now();
  for (int i = 0; i < 7; i++) symbols_.push_back({0x55, true});
  symbols_.push_back({0xD5, true});
  for (uint8_t byte : *frame) symbols_.push_back({byte, true});
}

void RgmiiSource::fire(Time) {
  if (!clock_phase_) {
    if (half_index_ % 2 == 0) {
      if (symbols_.empty()) {
        if (idle_left_ > 0)
          idle_left_--;
        else
          load_next();
      }
      if (!symbols_.empty()) {
        current_ = symbols_.front();
        symbols_.pop_front();
        bytes_sent++;
        if (symbols_.empty()) {
          idle_left_ = 12;
          frames_sent++;
          if (on_frame_done) on_frame_done();
        }
      } else {
        current_ = {0, false};
      }
      *pins_.data = current_.data & 0xF;
    } else {
      *pins_.data = current_.data >> 4;
    }
    *pins_.control = current_.valid;
    clock_phase_ = true;
    next = Time(std::llround(base_ + (double(half_index_) + clock_fraction) * half_));
  } else {
    if (!clock_stopped_) *pins_.clock = (half_index_ % 2 == 0) ? 1 : 0;
    half_index_++;
    clock_phase_ = false;
    next = Time(std::llround(base_ + double(half_index_) * half_));
  }
}

RgmiiSink::RgmiiSink(Sim& sim, RgmiiPins pins, Checker& checker, const std::string& name)
    : sim_(sim), pins_(pins), checker_(checker), name_(name) {}

void RgmiiSink::watch() {
  Time now = sim_.now();
  uint8_t clock = *pins_.clock & 1;
  uint8_t data = *pins_.data & 0xF;
  uint8_t control = *pins_.control & 1;

  if (data != last_data_ || control != last_control_) {
    if (seen_edge_ && (control || last_control_)) {
      Time hold = now - last_edge_;
      if (hold < min_hold) min_hold = hold;
      if (hold < hold_limit)
        checker_.fail(format("%s: TXD/TX_CTL changed %.3f ns after a TXC edge", name_.c_str(),
                             hold / 1e3));
    }
    last_change_ = now;
    last_data_ = data;
    last_control_ = control;
  }

  if (clock == last_clock_) return;
  last_clock_ = clock;
  if (seen_edge_ && (control || in_frame_)) {
    Time setup = now - last_change_;
    if (setup < min_setup) min_setup = setup;
    if (setup < setup_limit)
      checker_.fail(format("%s: TXD/TX_CTL changed %.3f ns before a TXC edge", name_.c_str(),
                           setup / 1e3));
  }
  last_edge_ = now;
  seen_edge_ = true;

  if (clock) {
    if (last_rise_ != 0) {
      Time period = now - last_rise_;
      if (period < min_period) min_period = period;
      if (period > max_period) max_period = period;
    }
    if (rises_++ == 0) first_rise_ = now;
    last_rise_ = now;
    low_nibble_ = data;
    rise_control_ = control;
    rise_valid_ = true;
    return;
  }

  if (!rise_valid_) return;
  rise_valid_ = false;
  bool enable = rise_control_;
  bool error = rise_control_ != bool(control);
  if (enable) {
    if (!in_frame_) {
      in_frame_ = true;
      if (frames > 0) {
        Time gap = now - frame_end_;
        if (gap < min_gap) min_gap = gap;
      }
      frame_start_ = now;
      bytes_.clear();
    }
    bytes_.push_back(uint8_t(data << 4 | low_nibble_));
    if (error) error_symbols++;
    frame_end_ = now;
  } else if (in_frame_) {
    in_frame_ = false;
    frames++;
    if (on_frame) on_frame(bytes_, frame_start_, frame_end_);
  }
}

}  // namespace tb
