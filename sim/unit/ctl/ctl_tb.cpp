#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <queue>
#include <string>
#include <vector>

#include "Vctl_tb_top.h"
#include "mbr_model.hpp"
#include "verilated.h"

namespace {

constexpr int kPorts = 4;
constexpr int kEngines = 8;
constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;
constexpr uint64_t kMs = 1000 * kUs;
constexpr uint32_t kImageBytes = mbr::kImageBytes;

Vctl_tb_top* top = nullptr;
uint64_t now = 0;
std::string test_name;
int failures = 0;

void fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  char text[512];
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  if (failures < 20) std::printf("%s: at %.3f us: %s\n", test_name.c_str(), double(now) / kUs, text);
  failures++;
}

#define CHECK(cond, ...)    \
  do {                      \
    if (!(cond)) fail(__VA_ARGS__); \
  } while (0)

// clocks and scheduled input changes

enum ClockId { kCtl, kEng, kTx, kRx0, kClocks = kRx0 + kPorts };

struct Clock {
  uint64_t half;
  uint64_t next;
  bool running;
  bool level;
};

Clock clocks[kClocks];

struct Event {
  uint64_t time;
  uint64_t order;
  std::function<void()> action;
  bool operator>(const Event& other) const {
    return time != other.time ? time > other.time : order > other.order;
  }
};

std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
uint64_t event_order = 0;

void schedule(uint64_t delay, std::function<void()> action) {
  events.push(Event{now + delay, event_order++, std::move(action)});
}

void set_clock_pins() {
  top->ctl_clk = clocks[kCtl].level;
  top->eng_clk = clocks[kEng].level;
  top->tx_clk = clocks[kTx].level;
  uint8_t rx = 0;
  for (int n = 0; n < kPorts; n++) rx |= uint8_t(clocks[kRx0 + n].level) << n;
  top->rx_clk = rx;
}

// source-domain counters: value = base + step * cycles since the domain's reset ended

enum Domain { kDomainEng, kDomainTx, kDomainRx0 };

struct Counter {
  int domain;
  uint32_t base;
  uint32_t step;
  uint16_t address;
};

std::vector<Counter> counters;
uint64_t domain_cycles[2 + kPorts];
bool domain_reset[2 + kPorts];
bool counters_running = true;

uint32_t counter_value(const Counter& c) { return c.base + c.step * uint32_t(domain_cycles[c.domain]); }

void put_word(uint32_t* words, int index, uint32_t value) { words[index] = value; }

void drive_counters(int domain) {
  for (const Counter& c : counters) {
    if (c.domain != domain) continue;
    uint32_t v = counter_value(c);
    uint16_t a = c.address;
    if (a < 0x100) {
      uint32_t* target[] = {&top->stat_gap_ends, &top->stat_reset_ends, &top->stat_timeout_ends,
                            &top->stat_clock_ends};
      *target[(a - 0x30) / 4] = v;
    } else if (a >= 0x400) {
      int e = (a - 0x400) / 0x20, k = (a & 0x1F) / 4;
      uint32_t* target[] = {top->eng_jobs.data(), top->eng_bytes.data(), top->eng_stall_verify.data(),
                            top->eng_stall_input.data(), top->eng_stall_output.data(), top->eng_stall_job.data()};
      put_word(target[k], e, v);
    } else {
      int n = (a - 0x100) / 0x40, k = (a & 0x3F) / 4;
      uint32_t* target[] = {nullptr, nullptr, top->rx_frames.data(), top->rx_fcs_errors.data(), top->rx_dropped.data(),
                            top->rx_gaps.data(), top->tx_frames.data(), top->tx_credit_frames.data(),
                            top->clock_losses.data(), top->lane_state.data(), top->stat_binds.data(),
                            top->stat_gap_reports.data(), top->rx_lane_resets.data()};
      put_word(target[k], n, v);
    }
  }
}

void make_counters() {
  uint32_t seed = 0x1234567;
  auto add = [&](int domain, uint16_t address) {
    seed = seed * 1103515245u + 12345u;
    counters.push_back(Counter{domain, (seed & 0x0FFF0000u) | address, 1 + (seed >> 28), address});
  };
  for (int n = 0; n < kPorts; n++) {
    for (int k = 2; k <= 5; k++) add(kDomainRx0 + n, uint16_t(0x100 + 0x40 * n + 4 * k));
    for (int k = 6; k <= 8; k++) add(kDomainTx, uint16_t(0x100 + 0x40 * n + 4 * k));
    for (int k = 9; k <= 11; k++) add(kDomainEng, uint16_t(0x100 + 0x40 * n + 4 * k));
    add(kDomainRx0 + n, uint16_t(0x130 + 0x40 * n));
  }
  for (int k = 0; k < 4; k++) add(kDomainEng, uint16_t(0x30 + 4 * k));
  for (int e = 0; e < kEngines; e++)
    for (int k = 0; k < 6; k++) add(kDomainEng, uint16_t(0x400 + 0x20 * e + 4 * k));
}

int clock_domain(int clock) {
  if (clock == kEng) return kDomainEng;
  if (clock == kTx) return kDomainTx;
  return kDomainRx0 + (clock - kRx0);
}

// models, each looks at the outputs after every evaluation

void observe();

void step() {
  uint64_t t = UINT64_MAX;
  for (const Clock& c : clocks)
    if (c.running && c.next < t) t = c.next;
  if (!events.empty() && events.top().time < t) t = events.top().time;
  now = t;

  while (!events.empty() && events.top().time == now) {
    Event e = events.top();
    events.pop();
    e.action();
  }

  bool fell[kClocks] = {};
  for (int i = 0; i < kClocks; i++) {
    Clock& c = clocks[i];
    if (!c.running || c.next != now) continue;
    c.level = !c.level;
    c.next += c.half;
    fell[i] = !c.level;
  }
  set_clock_pins();
  top->eval();
  observe();

  bool changed = false;
  for (int i = kEng; i < kClocks; i++) {
    if (!fell[i]) continue;
    int d = clock_domain(i);
    if (!domain_reset[d]) domain_cycles[d]++;
    if (counters_running) {
      drive_counters(d);
      changed = true;
    }
  }
  if (changed) top->eval();
}

void run_until(uint64_t t) {
  for (;;) {
    uint64_t next = UINT64_MAX;
    for (const Clock& c : clocks)
      if (c.running && c.next < next) next = c.next;
    if (!events.empty() && events.top().time < next) next = events.top().time;
    if (next >= t) break;
    step();
  }
  now = t;
}

void run_for(uint64_t delay) { run_until(now + delay); }

bool run_until_true(const std::function<bool()>& condition, uint64_t timeout) {
  uint64_t end = now + timeout;
  while (!condition()) {
    if (now >= end) return false;
    step();
  }
  return true;
}

// wait for the next rising edge of a clock, then a little more so its outputs are settled
void after_edge(int clock) {
  if (!clocks[clock].running) return;
  uint64_t t = clocks[clock].next;
  if (clocks[clock].level) t += clocks[clock].half;
  run_until(t + 1);
}

// domain resets, asserted at once and released just after an edge of their own clock

void set_reset(int domain, bool on) {
  domain_reset[domain] = on;
  if (on) domain_cycles[domain] = 0;
  if (domain == kDomainEng) top->eng_rst_in = on;
  if (domain == kDomainTx) top->tx_rst_in = on;
  if (domain >= kDomainRx0) {
    int n = domain - kDomainRx0;
    top->rx_rst = uint8_t((top->rx_rst & ~(1u << n)) | (uint32_t(on) << n));
  }
  top->eval();
}

void release_reset(int domain) {
  int clock = domain == kDomainEng ? kEng : domain == kDomainTx ? kTx : kRx0 + (domain - kDomainRx0);
  after_edge(clock);
  set_reset(domain, false);

  // the engine and transmit resets leave through the synchronizer of ctl_tb_top, two edges later
  if (domain == kDomainEng) run_until_true([] { return !top->eng_rst; }, 1 * kUs);
  if (domain == kDomainTx) run_until_true([] { return !top->tx_rst; }, 1 * kUs);
}

// board-controller SPI master, mode 0

struct Spi {
  uint64_t half = 50 * kNs;
  uint64_t cycles_at_address[2 + kPorts];
  uint64_t cycles_at_data[2 + kPorts];
} spi;

bool miso_line() { return top->bc_miso_oe ? top->bc_miso : true; }

std::vector<uint8_t> spi_transfer(const std::vector<uint8_t>& out, int bits = 64) {
  std::vector<uint8_t> in(out.size(), 0);
  auto out_bit = [&](int i) { return i < int(out.size()) * 8 ? (out[size_t(i / 8)] >> (7 - i % 8)) & 1 : 0; };
  top->bc_cs_n = 0;
  top->bc_mosi = uint8_t(out_bit(0));
  top->bc_sck = 0;
  top->eval();
  uint64_t t = now;
  for (int i = 0; i < bits; i++) {
    run_until(t + spi.half);
    top->bc_sck = 1;
    int b = miso_line();
    in[size_t(i / 8)] = uint8_t(in[size_t(i / 8)] | (b << (7 - i % 8)));
    top->eval();
    if (i == 23) std::copy(domain_cycles, domain_cycles + 2 + kPorts, spi.cycles_at_address);
    if (i == 31) std::copy(domain_cycles, domain_cycles + 2 + kPorts, spi.cycles_at_data);
    run_until(t + 2 * spi.half);
    top->bc_sck = 0;
    top->bc_mosi = uint8_t(out_bit(i + 1));
    top->eval();
    t += 2 * spi.half;
  }
  run_until(t + spi.half);
  top->bc_cs_n = 1;
  top->bc_mosi = 0;
  top->eval();
  run_until(t + 3 * spi.half);
  return in;
}

uint8_t reg_read(uint16_t address, uint32_t& data) {
  std::vector<uint8_t> in = spi_transfer({0x01, uint8_t(address >> 8), uint8_t(address), 0, 0, 0, 0, 0});
  data = (uint32_t(in[4]) << 24) | (uint32_t(in[5]) << 16) | (uint32_t(in[6]) << 8) | in[7];
  return in[3];
}

uint32_t reg_read_ok(uint16_t address) {
  uint32_t data = 0;
  uint8_t status = reg_read(address, data);
  CHECK(status == 0, "read of 0x%04x returned status 0x%02x", address, status);
  return data;
}

uint8_t reg_write(uint16_t address, uint32_t data) {
  std::vector<uint8_t> in = spi_transfer({0x02, uint8_t(address >> 8), uint8_t(address), uint8_t(data >> 24),
                                          uint8_t(data >> 16), uint8_t(data >> 8), uint8_t(data), 0});
  return in[7];
}

void reg_write_ok(uint16_t address, uint32_t data) {
  uint8_t status = reg_write(address, data);
  CHECK(status == 0, "write of 0x%04x returned status 0x%02x", address, status);
}

// clause 22 PHYs, two on each bus, answering their output 290 ns after the rising MDC edge

struct MdioBus {
  int first_phy;
  uint16_t regs[2][32];
  bool mdc_last = false;
  bool master_out_last = false, master_oe_last = false;
  uint64_t last_rise = 0, last_fall = 0, last_master_change = 0;
  bool phy_drive = false, phy_value = true;
  int preamble = 0;
  int stage = 0;
  uint32_t shift = 0;
  int bits = 0;
  int op = 0, phy = 0, reg = 0;
  int responder = -1;
  uint16_t read_value = 0;
  int frames = 0;
  uint64_t respond_delay = 290 * kNs;
};

MdioBus buses[2];

bool mdio_line(const MdioBus& bus, bool oe, bool out) {
  return oe ? out : bus.phy_drive ? bus.phy_value : true;
}

void mdio_drive(int which, bool drive, bool value) {
  schedule(buses[which].respond_delay, [which, drive, value] {
    buses[which].phy_drive = drive;
    buses[which].phy_value = value;
  });
}

void mdio_observe(int which, bool mdc, bool oe, bool out) {
  MdioBus& bus = buses[which];
  CHECK(!(oe && bus.phy_drive), "mdio bus %d driven by the master and a PHY at once", which);

  if (oe != bus.master_oe_last || (oe && out != bus.master_out_last)) {
    CHECK(now - bus.last_rise >= 10 * kNs || bus.last_rise == 0,
          "mdio bus %d changed %llu ns after the rising MDC edge", which,
          (unsigned long long)((now - bus.last_rise) / kNs));
    bus.last_master_change = now;
  }
  bus.master_oe_last = oe;
  bus.master_out_last = out;

  if (mdc == bus.mdc_last) return;
  bus.mdc_last = mdc;
  if (!mdc) {
    CHECK(now - bus.last_rise >= 160 * kNs, "MDC high for only %llu ns", (unsigned long long)((now - bus.last_rise) / kNs));
    bus.last_fall = now;
    return;
  }
  if (bus.last_rise != 0) {
    CHECK(now - bus.last_rise >= 400 * kNs, "MDC period of %llu ns", (unsigned long long)((now - bus.last_rise) / kNs));
    CHECK(now - bus.last_fall >= 160 * kNs, "MDC low for only %llu ns", (unsigned long long)((now - bus.last_fall) / kNs));
  }
  if (oe) CHECK(now - bus.last_master_change >= 10 * kNs, "mdio set up only %llu ns before MDC",
                (unsigned long long)((now - bus.last_master_change) / kNs));
  bus.last_rise = now;

  bool line = mdio_line(bus, oe, out);
  switch (bus.stage) {
    case 0:
      if (line) {
        bus.preamble++;
      } else if (bus.preamble >= 32) {
        bus.stage = 1;
      } else {
        bus.preamble = 0;
      }
      break;
    case 1:
      if (!line) fail("mdio bus %d start bits are not 01", which);
      bus.stage = line ? 2 : 0;
      bus.preamble = 0;
      bus.shift = 0;
      bus.bits = 0;
      break;
    case 2:
      bus.shift = (bus.shift << 1) | line;
      if (++bus.bits == 12) {
        bus.op = int(bus.shift >> 10);
        bus.phy = int((bus.shift >> 5) & 31);
        bus.reg = int(bus.shift & 31);
        bus.responder = bus.phy - bus.first_phy;
        if (bus.responder < 0 || bus.responder > 1) bus.responder = -1;
        bus.bits = 0;
        bus.shift = 0;
        if (bus.op == 2) {
          bus.stage = 3;
          if (bus.responder >= 0) bus.read_value = bus.regs[bus.responder][bus.reg];
        } else if (bus.op == 1) {
          bus.stage = 4;
        } else {
          fail("mdio bus %d opcode %d", which, bus.op);
          bus.stage = 0;
        }
      }
      break;
    case 3:
      // read: first turnaround bit seen now, then the PHY drives 0 and 16 data bits
      if (bus.bits == 0) {
        CHECK(!oe, "master still drives mdio at the read turnaround");
        if (bus.responder >= 0) mdio_drive(which, true, false);
      } else if (bus.bits >= 1 && bus.bits <= 16) {
        if (bus.responder >= 0) mdio_drive(which, true, (bus.read_value >> (16 - bus.bits)) & 1);
      } else {
        if (bus.responder >= 0) mdio_drive(which, false, true);
        bus.stage = 0;
        bus.frames++;
      }
      bus.bits++;
      break;
    case 4:
      bus.shift = (bus.shift << 1) | line;
      if (++bus.bits == 18) {
        if ((bus.shift >> 16) != 2) fail("mdio write turnaround bits %u", bus.shift >> 16);
        if (bus.responder >= 0) bus.regs[bus.responder][bus.reg] = uint16_t(bus.shift);
        bus.stage = 0;
        bus.frames++;
      }
      break;
  }
}

// SPI NOR flash, READ 0x03 in mode 0, data out 8 ns after the falling clock edge

struct Flash {
  std::vector<uint8_t> memory = std::vector<uint8_t>(16 * 1024 * 1024, 0xFF);
  bool cs_last = true, clk_last = false;
  int rises = 0;
  uint32_t command = 0;
  uint32_t address = 0;
  uint64_t out_bits = 0;
  uint64_t last_rise = 0, last_edge = 0;
  std::vector<std::pair<uint32_t, uint64_t>> reads;
} flash;

void flash_observe() {
  bool cs = top->flash_cs_n, clk = top->flash_clk;
  if (cs != flash.cs_last) {
    if (!cs) {
      CHECK(!clk, "flash selected with its clock high");
      flash.rises = 0;
      flash.command = 0;
      flash.out_bits = 0;
    } else if (flash.rises >= 32) {
      flash.reads.back().second = flash.out_bits;
    }
    flash.cs_last = cs;
  }
  if (clk == flash.clk_last) return;
  flash.clk_last = clk;
  if (cs) return;
  CHECK(!top->flash_clk_ts, "flash clock toggles while its output is tristated");
  CHECK(top->flash_hold_n, "flash HOLD asserted during a read");
  CHECK(now - flash.last_edge >= 18 * kNs, "flash clock phase of %llu ns", (unsigned long long)(now - flash.last_edge));
  flash.last_edge = now;
  if (clk) {
    flash.last_rise = now;
    if (flash.rises < 32) {
      flash.command = (flash.command << 1) | top->flash_mosi;
      if (++flash.rises == 32) {
        CHECK((flash.command >> 24) == 0x03, "flash command 0x%02x", flash.command >> 24);
        flash.address = flash.command & 0xFFFFFF;
        flash.reads.push_back({flash.address, 0});
      }
    } else {
      flash.rises = 33;
    }
  } else if (flash.rises >= 32) {
    uint32_t at = uint32_t((flash.address + flash.out_bits / 8) & 0xFFFFFF);
    bool bit = (flash.memory[at] >> (7 - flash.out_bits % 8)) & 1;
    flash.out_bits++;
    schedule(8 * kNs, [bit] { top->flash_miso = bit; });
  }
}

// dictionary side: the installer's writes and the dispatcher's old_jobs_idle

struct Shadow {
  std::vector<uint8_t> store = std::vector<uint8_t>(131072, 0xA5);
  std::vector<uint32_t> index = std::vector<uint32_t>(4096, 0x2A5A5);
  std::vector<uint8_t> verify = std::vector<uint8_t>(257, 0xA5);
  std::vector<uint32_t> base = std::vector<uint32_t>(128, 0xA5A5);
  uint64_t writes = 0;
} shadow;

bool eng_clk_last = false;

void dictionary_observe() {
  bool clk = top->eng_clk;
  if (clk == eng_clk_last) return;
  eng_clk_last = clk;
  if (!clk) return;
  if (!top->inst_valid || top->eng_rst) return;

  CHECK(top->load_running, "installer write while load_running is low");
  CHECK(!top->reload_draining, "installer write while the reload drains");
  CHECK(top->old_jobs_idle, "installer write while jobs with the dictionary on are bound");
  CHECK(!top->dict_valid, "installer write while dict_valid is high");
  shadow.writes++;
  uint32_t a = top->inst_addr, d = top->inst_data;
  switch (top->inst_sel) {
    case 0:
      CHECK(a < 131072 && d < 256, "store write 0x%x 0x%x", a, d);
      shadow.store[a & 0x1FFFF] = uint8_t(d);
      break;
    case 1:
      CHECK(a < 4096, "index write 0x%x", a);
      shadow.index[a & 4095] = d;
      break;
    case 2:
      CHECK(a <= 256 && d < 256, "verify write 0x%x 0x%x", a, d);
      shadow.verify[a <= 256 ? a : 0] = uint8_t(d);
      break;
    case 3:
      CHECK((a & 31) >= 4 && (a & 31) <= 24 && a < 128 && d < 65536, "slice base write 0x%x 0x%x", a, d);
      shadow.base[a & 127] = d;
      break;
  }
}

void observe() {
  CHECK(!(top->bc_cs_n && top->bc_miso_oe), "MISO driven while CS_N is high");
  mdio_observe(0, top->mdc_left, top->mdio_left_oe, top->mdio_left_out);
  mdio_observe(1, top->mdc_right, top->mdio_right_oe, top->mdio_right_out);
  top->mdio_left_in = mdio_line(buses[0], top->mdio_left_oe, top->mdio_left_out);
  top->mdio_right_in = mdio_line(buses[1], top->mdio_right_oe, top->mdio_right_out);
  flash_observe();
  dictionary_observe();
}

// expected installation of an image

// verify list bytes as in the image, then the list's entry count at address 256
uint8_t verify_byte(const std::vector<uint8_t>& image, int address) {
  return address == 256 ? image[15] : image[size_t(256 + address)];
}

void check_installed(const std::vector<uint8_t>& image, const char* which) {
  mbr::Image model;
  std::string error;
  if (!mbr::parse_image(image, model, &error)) {
    fail("%s image does not parse: %s", which, error.c_str());
    return;
  }
  int bad = 0;
  for (int i = 0; i < 131072; i++)
    if (shadow.store[size_t(i)] != model.store[size_t(i)] && bad++ < 3)
      fail("%s store byte 0x%05x is 0x%02x, image has 0x%02x", which, i, shadow.store[size_t(i)], model.store[size_t(i)]);
  for (int i = 0; i < 4096; i++)
    if (shadow.index[size_t(i)] != model.index[i] && bad++ < 6)
      fail("%s index entry %d is 0x%05x, image has 0x%05x", which, i, shadow.index[size_t(i)], model.index[i]);
  for (int s = 0; s < 4; s++)
    for (int l = 4; l <= 24; l++)
      if (shadow.base[size_t(s * 32 + l)] != model.slice_base[s][l - 4] && bad++ < 9)
        fail("%s slice %d base for length %d is %u, image has %u", which, s, l, shadow.base[size_t(s * 32 + l)],
             model.slice_base[s][l - 4]);
  for (int a = 0; a <= 256; a++)
    if (shadow.verify[size_t(a)] != verify_byte(image, a) && bad++ < 12)
      fail("%s verify byte %d is 0x%02x, expected 0x%02x", which, a, shadow.verify[size_t(a)], verify_byte(image, a));
  CHECK(shadow.verify[256] == model.verify.size(), "%s verify count %d, the model has %zu", which,
        shadow.verify[256], model.verify.size());
}

// set-up

void start(bool all_clocks) {
  clocks[kCtl] = {10000, 10000, true, false};
  clocks[kEng] = {5556, 3000, true, false};
  clocks[kTx] = {4000, 1700, all_clocks, false};
  const uint64_t rx_half[kPorts] = {4001, 3999, 4003, 3997};
  for (int n = 0; n < kPorts; n++) clocks[kRx0 + n] = {rx_half[n], 900 + 700 * uint64_t(n), all_clocks, false};
  counters_running = all_clocks;

  buses[0].first_phy = 0;
  buses[1].first_phy = 2;
  for (int b = 0; b < 2; b++)
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 32; r++) buses[b].regs[p][r] = uint16_t(0x1000 * (2 * b + p) + 0x111 * r);

  top->ctl_rst = 1;
  top->bc_cs_n = 1;
  top->bc_sck = 0;
  top->bc_mosi = 0;
  top->phy_int_n = 0xF;
  top->pll0_locked = 1;
  top->pll1_locked = 1;
  top->rx_clock_present = 0xF;
  top->old_jobs_idle = 1;
  top->flash_miso = 1;
  for (int d = 0; d < 2 + kPorts; d++) set_reset(d, true);
  set_clock_pins();
  top->eval();
  run_for(300 * kNs);
  for (int d = 0; d < 2 + kPorts; d++) release_reset(d);
  after_edge(kCtl);
  top->ctl_rst = 0;
  top->eval();
  run_for(200 * kNs);
}

const Counter* counter_at(uint16_t address) {
  for (const Counter& c : counters)
    if (c.address == address) return &c;
  return nullptr;
}

// a counter read must give a value the counter held between the 24th and the 32nd rising SCK edge
void check_counter_read(uint16_t address) {
  const Counter* c = counter_at(address);
  uint32_t data = 0;
  uint8_t status = reg_read(address, data);
  uint64_t before = spi.cycles_at_address[c->domain];
  uint64_t after = spi.cycles_at_data[c->domain];
  CHECK(status == 0, "counter 0x%04x status 0x%02x", address, status);
  uint32_t offset = data - c->base;
  CHECK(offset % c->step == 0, "counter 0x%04x read 0x%08x, not a value it held", address, data);
  uint64_t cycles = offset / c->step;
  CHECK(cycles >= before && cycles <= after, "counter 0x%04x read at cycle %llu, outside %llu to %llu", address,
        (unsigned long long)cycles, (unsigned long long)before, (unsigned long long)after);
}

// tests

void test_spi_registers() {
  start(true);
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID");
  CHECK(reg_read_ok(0x0004) == 0xF0, "CONTROL reset value");
  CHECK(reg_read_ok(0x000C) == 2000, "JOB_TIMEOUT reset value");
  CHECK(reg_read_ok(0x0014) == 0, "IRQ_ENABLE reset value");
  CHECK((reg_read_ok(0x0028) & 0xF) == 0xF, "PHY_CONTROL reset value");
  CHECK(top->phy_rst_n == 0, "PHY resets released after reset");
  for (int n = 0; n < kPorts; n++) {
    CHECK(reg_read_ok(uint16_t(0x100 + 0x40 * n)) == 0x0200, "PORT_MAC_HI reset value");
    CHECK(reg_read_ok(uint16_t(0x104 + 0x40 * n)) == uint32_t(n), "PORT_MAC_LO reset value");
  }

  reg_write_ok(0x0028, 0x5);
  CHECK(top->phy_rst_n == 0xA, "phy_rst_n is 0x%x after PHY_CONTROL 5", top->phy_rst_n);
  top->phy_int_n = 0x6;
  run_for(200 * kNs);
  CHECK(((reg_read_ok(0x0028) >> 8) & 0xF) == 0x9, "PHY interrupt inputs");

  reg_write_ok(0x000C, 123456);
  CHECK(reg_read_ok(0x000C) == 123456, "JOB_TIMEOUT read back");
  run_for(1 * kUs);
  CHECK(top->job_timeout == 123456, "job_timeout in eng_clk is %u", top->job_timeout);

  for (int n = 0; n < kPorts; n++) {
    reg_write_ok(uint16_t(0x100 + 0x40 * n), 0xAB00 + uint32_t(n));
    reg_write_ok(uint16_t(0x104 + 0x40 * n), 0x12345600 + uint32_t(n));
  }
  run_for(1 * kUs);
  for (int n = 0; n < kPorts; n++) {
    uint64_t expect = (uint64_t(0xAB00 + n) << 32) | (0x12345600u + uint32_t(n));
    CHECK(reg_read_ok(uint16_t(0x104 + 0x40 * n)) == 0x12345600u + uint32_t(n), "PORT_MAC_LO read back");
    uint64_t got_rx = 0, got_tx = 0;
    for (int b = 0; b < 48; b++) {
      int bit = 48 * n + b;
      got_rx |= uint64_t((top->port_mac_rx[bit / 32] >> (bit % 32)) & 1) << b;
      got_tx |= uint64_t((top->port_mac_tx[bit / 32] >> (bit % 32)) & 1) << b;
    }
    CHECK(got_rx == expect, "port %d MAC in rx_clk is %012llx", n, (unsigned long long)got_rx);
    CHECK(got_tx == expect, "port %d MAC in tx_clk is %012llx", n, (unsigned long long)got_tx);
  }

  reg_write_ok(0x0004, 0x50);
  run_for(200 * kNs);
  CHECK(top->port_enable == 0x5 && top->port_enable_tx == 0x5, "port enables 0x%x 0x%x", top->port_enable,
        top->port_enable_tx);
  CHECK(reg_read_ok(0x0004) == 0x50, "CONTROL read back");

  uint32_t data = 0;
  CHECK(reg_read(0x0040, data) == 2 && data == 0, "hole in the map");
  CHECK(reg_read(0x001C, data) == 2, "hole after LOAD_STATUS");
  CHECK(reg_read(0x0002, data) == 2, "unaligned address");
  CHECK(reg_read(0x0134, data) == 2, "hole in a port block");
  CHECK(reg_read(0x01FC, data) == 2, "end of the last port block");
  CHECK(reg_write(0x0018, 0xFF) == 0 && (reg_read_ok(0x0018) >> 8) == 0, "write to LOAD_STATUS");
  CHECK(reg_read(0x0418, data) == 2, "hole in an engine block");
  CHECK(reg_read(0x0500, data) == 2, "engine past the last");
  CHECK(reg_write(0x0040, 1) == 2, "write to a hole");
  CHECK(reg_write(0x0000, 0) == 0 && reg_read_ok(0x0000) == 0x4D420001, "write to ID");

  // status and interrupts
  top->pll1_locked = 0;
  top->rx_clock_present = 0xB;
  run_for(300 * kNs);
  uint32_t status = reg_read_ok(0x0008);
  CHECK(((status >> 4) & 0xF) == 0xB && ((status >> 8) & 3) == 1, "STATUS 0x%08x", status);
  CHECK((reg_read_ok(0x0010) & 0xF) == 0x4, "clock loss interrupt of port 2");
  CHECK(top->bc_int_n, "interrupt asserted while disabled");
  reg_write_ok(0x0014, 0x3F);
  run_for(100 * kNs);
  CHECK(!top->bc_int_n, "interrupt not asserted");
  reg_write_ok(0x0010, 0x4);
  run_for(100 * kNs);
  CHECK((reg_read_ok(0x0010) & 0xF) == 0, "clock loss interrupt not cleared");
  reg_write_ok(0x0010, 0x3F);
  run_for(100 * kNs);
  CHECK(top->bc_int_n, "interrupt still asserted after the clear");
  top->pll1_locked = 1;
  top->rx_clock_present = 0xF;
}

void test_spi_in_reset() {
  start(true);
  uint32_t data = 0;
  set_reset(kDomainEng, true);
  run_for(200 * kNs);
  CHECK(reg_read(0x0400, data) == 1 && data == 0, "ENG_JOBS during an engine reset");
  CHECK(reg_read(0x0124, data) == 1, "LANE_STATE during an engine reset");
  CHECK(reg_read(0x0168, data) == 1 && data == 0, "JOB_BINDS during an engine reset");
  CHECK(reg_read(0x01EC, data) == 1, "GAP_REPORTS during an engine reset");
  CHECK(reg_read(0x0030, data) == 1, "ABORT_GAP during an engine reset");
  CHECK(reg_read(0x003C, data) == 1, "ABORT_CLOCK during an engine reset");
  check_counter_read(0x0130);
  CHECK(reg_write(0x000C, 777) == 1, "JOB_TIMEOUT write during an engine reset");
  CHECK(reg_read(0x000C, data) == 1, "JOB_TIMEOUT read during an engine reset");
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID during an engine reset");
  CHECK((reg_read_ok(0x0008) >> 15) & 1, "STATUS engine reset bit");
  release_reset(kDomainEng);
  run_for(200 * kNs);
  CHECK(reg_read_ok(0x000C) == 2000, "JOB_TIMEOUT written while in reset");
  CHECK(top->job_timeout == 2000, "job_timeout after an engine reset");

  set_reset(kDomainTx, true);
  set_reset(kDomainRx0 + 2, true);
  run_for(200 * kNs);
  CHECK(reg_read(0x0118, data) == 1, "TX_FRAMES during a transmit reset");
  CHECK(reg_read(0x0160, data) == 1, "CLOCK_LOSSES during a transmit reset");
  CHECK(reg_read(0x0188, data) == 1, "RX_FRAMES of port 2 during its reset");
  CHECK(reg_read(0x01B0, data) == 1, "RX_LANE_RESETS of port 2 during its reset");
  check_counter_read(0x0148);
  check_counter_read(0x01F0);
  check_counter_read(0x0400);
  check_counter_read(0x0034);
  CHECK(reg_read_ok(0x0180) == 0x0200, "PORT_MAC_HI of a port in reset");
  uint32_t status = reg_read_ok(0x0008);
  CHECK(((status >> 12) & 0xF) == 0x5, "STATUS reset bits 0x%x", (status >> 12) & 0xF);
  release_reset(kDomainTx);
  release_reset(kDomainRx0 + 2);

  // a MAC address reaches the domain out of reset while the other one of its port is held in reset
  auto mac_of = [](const VlWide<6>& bus, int n) {
    uint64_t value = 0;
    for (int b = 0; b < 48; b++) value |= uint64_t((bus[(48 * n + b) / 32] >> ((48 * n + b) % 32)) & 1) << b;
    return value;
  };
  set_reset(kDomainRx0 + 1, true);
  reg_write_ok(0x0144, 0x13572468);
  run_for(1 * kUs);
  CHECK(mac_of(top->port_mac_tx, 1) == 0x020013572468ull, "port 1 MAC in tx_clk with its receive domain in reset");
  CHECK(mac_of(top->port_mac_rx, 1) == 0x020000000001ull, "port 1 MAC in rx_clk changed during its reset");
  release_reset(kDomainRx0 + 1);
  run_for(1 * kUs);
  CHECK(mac_of(top->port_mac_rx, 1) == 0x020013572468ull, "port 1 MAC in rx_clk after its reset");
  set_reset(kDomainTx, true);
  reg_write_ok(0x01C4, 0x24681357);
  run_for(1 * kUs);
  CHECK(mac_of(top->port_mac_rx, 3) == 0x020024681357ull, "port 3 MAC in rx_clk with the transmit domain in reset");
  release_reset(kDomainTx);
  run_for(1 * kUs);
  CHECK(mac_of(top->port_mac_tx, 3) == 0x020024681357ull, "port 3 MAC in tx_clk after its reset");

  // the engine reset bit
  reg_write_ok(0x0004, 0xF1);
  run_for(200 * kNs);
  CHECK(top->eng_rst, "CONTROL bit 0 does not hold the engine in reset");
  CHECK(reg_read(0x0404, data) == 1, "ENG_BYTES while CONTROL holds the engine reset");
  reg_write_ok(0x0004, 0xF0);
  run_for(300 * kNs);
  CHECK(!top->eng_rst, "engine reset not released");
  check_counter_read(0x0404);

  // the transmit reset bit
  reg_write_ok(0x0004, 0xF2);
  run_for(200 * kNs);
  CHECK(top->tx_reset_request && top->tx_rst, "CONTROL bit 1 does not hold the transmit domain in reset");
  CHECK(!top->eng_rst && top->port_enable == 0xF, "CONTROL bit 1 reached another domain");
  CHECK(reg_read_ok(0x0004) == 0xF2, "CONTROL read back with bit 1");
  CHECK(reg_read(0x011C, data) == 1 && data == 0, "TX_CREDIT_FRAMES while CONTROL holds the transmit reset");
  CHECK(reg_read(0x01E0, data) == 1, "CLOCK_LOSSES of port 3 while CONTROL holds the transmit reset");
  CHECK(((reg_read_ok(0x0008) >> 12) & 0xF) == 0x4, "STATUS reset bits with CONTROL bit 1");
  check_counter_read(0x0108);
  check_counter_read(0x0128);
  reg_write_ok(0x0004, 0xF0);
  run_for(300 * kNs);
  CHECK(!top->tx_rst && !top->tx_reset_request, "transmit reset not released");
  check_counter_read(0x011C);
}

// an access whose CS_N falls in the first ctl_clk cycle after each reset ends
void test_spi_first_cycle() {
  start(true);
  uint32_t data = 0;

  for (int d = 0; d < 2 + kPorts; d++) {
    set_reset(d, true);
    run_for(500 * kNs);
    release_reset(d);
    after_edge(kCtl);
    uint16_t address = d == kDomainEng ? 0x0408 : d == kDomainTx ? 0x011C : uint16_t(0x110 + 0x40 * (d - kDomainRx0));
    check_counter_read(address);
  }

  // Resets held by CONTROL bits 0 and 1 end at the commit of the write that clears them, so the next
  // transaction, at the least spacing the interface allows, is the earliest access.
  for (int bit = 0; bit < 2; bit++) {
    reg_write_ok(0x0004, 0xF0 | (1u << bit));
    run_for(500 * kNs);
    uint16_t address = bit == 0 ? 0x003C : 0x0160;
    CHECK(reg_read(address, data) == 1, "counter 0x%04x read while CONTROL bit %d is set", address, bit);
    reg_write_ok(0x0004, 0xF0);
    CHECK(!top->eng_rst && !top->tx_rst, "reset of CONTROL bit %d not released by the end of the write", bit);
    check_counter_read(address);
  }

  // the transmit reset from its own input while CONTROL bit 1 is cleared under it
  set_reset(kDomainTx, true);
  reg_write_ok(0x0004, 0xF2);
  run_for(300 * kNs);
  reg_write_ok(0x0004, 0xF0);
  CHECK(top->tx_rst, "transmit reset released while its input is held");
  run_for(300 * kNs);
  release_reset(kDomainTx);
  after_edge(kCtl);
  check_counter_read(0x01DC);

  // the address completes right as the engine reset ends, so either answer is allowed but must be whole
  set_reset(kDomainEng, true);
  run_for(300 * kNs);
  schedule(2350 * kNs, [] { set_reset(kDomainEng, false); });
  uint8_t status = reg_read(0x0400, data);
  CHECK(status == 0 || (status == 1 && data == 0), "engine read across the reset release: status %d data 0x%x",
        status, data);
  if (status == 0) {
    const Counter* c = counter_at(0x0400);
    CHECK((data - c->base) % c->step == 0, "engine counter read across the reset release is 0x%08x", data);
  }

  // the board reset itself
  top->ctl_rst = 1;
  top->eval();
  run_for(500 * kNs);
  after_edge(kCtl);
  top->ctl_rst = 0;
  top->eval();
  run_for(1);
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID read in the first cycle after the ctl reset");
  CHECK(reg_read_ok(0x0004) == 0xF0, "CONTROL after the ctl reset");
}

void test_spi_cut_short() {
  start(true);
  uint32_t data = 0;

  // a write cut after its data, before the status byte ends, does nothing
  spi_transfer({0x02, 0x00, 0x0C, 0x00, 0x00, 0x12, 0x34, 0x00}, 62);
  CHECK(reg_read(0x0000, data) == 3 && data == 0, "access after a cut write");
  CHECK(reg_read_ok(0x000C) == 2000, "cut write was done");

  spi_transfer({0x01, 0x00, 0x00, 0, 0, 0, 0, 0}, 20);
  CHECK(reg_write(0x0014, 0x3F) == 3, "write after a cut read");
  CHECK(reg_read_ok(0x0014) == 0, "write after a cut read was done");

  spi_transfer({0x07, 0x00, 0x00, 0, 0, 0, 0, 0});
  CHECK(reg_read(0x0000, data) == 3, "access after an unknown command");
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID after recovery");

  // CS_N pulses without a clock are not transactions
  top->bc_cs_n = 0;
  top->eval();
  run_for(300 * kNs);
  top->bc_cs_n = 1;
  top->eval();
  run_for(300 * kNs);
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID after a CS_N pulse");

  // a longer transaction is not malformed
  spi_transfer({0x01, 0x00, 0x00, 0, 0, 0, 0, 0, 0}, 72);
  CHECK(reg_read_ok(0x0000) == 0x4D420001, "ID after a long transaction");

  // a ctl reset in mid-transaction: MISO is released, the rest is ignored
  schedule(1200 * kNs, [] {
    top->ctl_rst = 1;
    top->eval();
  });
  schedule(1700 * kNs, [] {
    top->ctl_rst = 0;
    top->eval();
  });
  std::vector<uint8_t> in = spi_transfer({0x02, 0x00, 0x14, 0, 0, 0, 0x3F, 0});
  CHECK(in[7] == 0xFF, "write cut by a ctl reset answered 0x%02x", in[7]);
  CHECK(reg_read_ok(0x0014) == 0, "write cut by a ctl reset was done");
}

void test_mdio() {
  start(true);
  CHECK(reg_read_ok(0x0020) >> 31 == 0, "MDIO busy after reset");

  auto command = [](bool read, int bus, int phy, int reg, uint16_t value) {
    reg_write_ok(0x0020, (1u << 31) | (uint32_t(read) << 30) | (uint32_t(bus) << 28) | (uint32_t(phy) << 21) |
                             (uint32_t(reg) << 16) | value);
    CHECK(reg_read_ok(0x0020) >> 31, "MDIO not busy after a start");
    uint64_t limit = now + 40 * kUs;
    for (;;) {
      uint32_t v = reg_read_ok(0x0020);
      if (!(v >> 31)) break;
      if (now > limit) {
        fail("MDIO command never ends");
        break;
      }
    }
  };

  command(false, 0, 1, 4, 0xBEEF);
  CHECK(buses[0].regs[1][4] == 0xBEEF, "left PHY 1 register 4 is 0x%04x", buses[0].regs[1][4]);
  command(true, 0, 1, 4, 0);
  CHECK((reg_read_ok(0x0024) & 0xFFFF) == 0xBEEF, "read back of left PHY 1 register 4");
  command(true, 1, 2, 7, 0);
  CHECK((reg_read_ok(0x0024) & 0xFFFF) == buses[1].regs[0][7], "read of right PHY 2 register 7");
  command(false, 1, 3, 31, 0x1357);
  CHECK(buses[1].regs[1][31] == 0x1357, "right PHY 3 register 31");
  CHECK(buses[0].regs[1][31] != 0x1357, "write reached the wrong bus");
  command(true, 1, 3, 31, 0);
  CHECK((reg_read_ok(0x0024) & 0xFFFF) == 0x1357, "read back of right PHY 3 register 31");
  command(true, 0, 9, 1, 0);
  CHECK((reg_read_ok(0x0024) & 0xFFFF) == 0xFFFF, "read of an absent PHY");
  CHECK(buses[0].frames == 3 && buses[1].frames == 3, "frames seen %d %d", buses[0].frames, buses[1].frames);

  uint32_t fields = reg_read_ok(0x0020);
  CHECK((fields & 0x7FFFFFFF) == ((1u << 30) | (9u << 21) | (1u << 16)), "MDIO_CMD fields 0x%08x", fields);
}

void test_snapshot() {
  start(true);
  for (int round = 0; round < 3; round++)
    for (const Counter& c : counters) check_counter_read(c.address);

  // A receive clock that stops with a value captured must not disturb reads of the other ports, whose
  // counters share its leaves in the gather tree.
  check_counter_read(0x0148);
  check_counter_read(0x0170);
  clocks[kRx0 + 1].running = false;
  for (int n : {0, 2, 3}) {
    check_counter_read(uint16_t(0x108 + 0x40 * n));
    check_counter_read(uint16_t(0x130 + 0x40 * n));
  }
  clocks[kRx0 + 1].running = true;
  clocks[kRx0 + 1].next = now + clocks[kRx0 + 1].half;
  check_counter_read(0x0148);

  // reads while the source domain resets under them
  for (int d = 0; d < 2 + kPorts; d++) {
    uint16_t address = d == kDomainEng ? 0x0414 : d == kDomainTx ? 0x0160 : uint16_t(0x114 + 0x40 * (d - kDomainRx0));
    for (uint64_t at : {2300 * kNs, 2500 * kNs, 2900 * kNs, 3150 * kNs}) {
      schedule(at, [d] { set_reset(d, true); });
      schedule(at + 300 * kNs, [d] { set_reset(d, false); });
      uint32_t data = 0;
      uint8_t status = reg_read(address, data);
      const Counter* c = counter_at(address);
      CHECK(status == 1 || status == 0, "status %d", status);
      if (status == 1) CHECK(data == 0, "data with an in-reset status");
      if (status == 0 && data != 0)
        CHECK((data - c->base) % c->step == 0, "counter 0x%04x read 0x%08x across a reset", address, data);
      run_for(1 * kUs);
      check_counter_read(address);
    }
  }
}

// loader

std::vector<uint8_t> flash_image(uint32_t offset) {
  return std::vector<uint8_t>(flash.memory.begin() + offset, flash.memory.begin() + offset + kImageBytes);
}

// last byte of the first header field that fails, or -1
int header_fails_at(const std::vector<uint8_t>& b) {
  auto get16 = [&](int at) { return (uint32_t(b[size_t(at)]) << 8) | b[size_t(at + 1)]; };
  uint32_t magic = (get16(0) << 16) | get16(2), length = (get16(8) << 16) | get16(10);
  if (magic != mbr::kImageMagic) return 3;
  if (get16(4) != 1) return 5;
  if (length != kImageBytes) return 11;
  if (get16(12) < 1 || get16(12) > 128) return 13;
  if (get16(14) < 1 || get16(14) > 16) return 15;
  for (int at = 16; at < 58; at += 2)
    if (get16(at) > 2048) return at + 1;
  return -1;
}

// first byte of a used verify list entry outside the format (type above 2, omit over 9, affix over 4), or -1
int verify_fails_at(const std::vector<uint8_t>& b) {
  int count = b[15];
  for (int e = 0; e < count && e < 16; e++) {
    int at = int(mbr::kImageVerifyOffset) + 16 * e;
    if (b[size_t(at)] > 2) return at;
    if (b[size_t(at)] == 1 && b[size_t(at + 1)] > 9) return at + 1;
    if (b[size_t(at + 2)] > 4) return at + 2;
    if (b[size_t(at + 3)] > 4) return at + 3;
  }
  return -1;
}

// LOAD_STATUS code of one image: 1 accepted, 2 bad header, 3 bad CRC, 4 verify list outside the format
uint32_t image_result(const std::vector<uint8_t>& image) {
  mbr::Image model;
  if (header_fails_at(image) >= 0) return 2;
  if (verify_fails_at(image) >= 0) return 4;
  return mbr::parse_image(image, model, nullptr) ? 1 : 3;
}

bool image_good(const std::vector<uint8_t>& image) { return image_result(image) == 1; }

int read_fails_at(const std::vector<uint8_t>& image) {
  int header = header_fails_at(image);
  return header >= 0 ? header : verify_fails_at(image);
}

bool wait_loaded(uint64_t timeout) {
  return run_until_true([] { return top->dict_state != 0 && !top->load_running; }, timeout);
}

void check_load_result(const char* label) {
  std::vector<uint8_t> update = flash_image(mbr::kFlashUpdateDict), golden = flash_image(mbr::kFlashGoldenDict);
  int expect = image_good(update) ? 1 : image_good(golden) ? 2 : 3;
  CHECK(top->dict_state == expect, "%s: dictionary state %d, expected %d", label, top->dict_state, expect);
  CHECK(top->dict_valid == (expect != 3), "%s: dict_valid %d", label, top->dict_valid);
  if (expect == 1) check_installed(update, "update");
  if (expect == 2) check_installed(golden, "golden");
  uint32_t status = reg_read_ok(0x0008);
  CHECK((status & 7) == uint32_t(expect), "%s: STATUS 0x%08x", label, status);
  uint32_t irq = reg_read_ok(0x0010);
  CHECK(((irq >> 4) & 3) == (expect == 3 ? 3u : 1u), "%s: IRQ_STATUS 0x%02x", label, irq);
  uint32_t update_result = image_result(update);
  uint32_t load_status = update_result | (update_result == 1 ? 0u : image_result(golden) << 4);
  CHECK(reg_read_ok(0x0018) == load_status, "%s: LOAD_STATUS 0x%02x, expected 0x%02x", label,
        reg_read_ok(0x0018), load_status);
  reg_write_ok(0x0010, 0x30);
}

void load_flash(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    fail("cannot read flash image %s", path.c_str());
    return;
  }
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
  CHECK(bytes.size() >= mbr::kFlashUpdateDict + kImageBytes, "flash image %s has %zu bytes", path.c_str(), bytes.size());
  std::copy(bytes.begin(), bytes.begin() + long(std::min(bytes.size(), flash.memory.size())), flash.memory.begin());
}

void test_loader() {
  start(false);
  CHECK(top->load_running, "load_running low before the first load");
  CHECK(top->dict_state == 0, "dictionary not loading after reset");
  CHECK(wait_loaded(200 * kMs), "load never ended");
  check_load_result("power-up load");

  bool update_good = image_good(flash_image(mbr::kFlashUpdateDict));
  CHECK(!flash.reads.empty() && flash.reads[0].first == mbr::kFlashUpdateDict, "first read not from the update image");
  if (update_good) {
    CHECK(flash.reads.size() == 1, "%zu flash reads for a good update", flash.reads.size());
  } else {
    CHECK(flash.reads.size() == 2 && flash.reads[1].first == mbr::kFlashGoldenDict, "golden image not read after a "
          "failed update");
    int bad = read_fails_at(flash_image(mbr::kFlashUpdateDict));
    if (bad >= 0)
      CHECK(flash.reads[0].second / 8 <= uint64_t(bad) + 2, "update read went on for %llu bytes after a bad "
            "field ending at %d", (unsigned long long)(flash.reads[0].second / 8), bad);
  }
  for (auto& read : flash.reads)
    std::printf("%s: read 0x%06x for %llu bytes\n", test_name.c_str(), read.first,
                (unsigned long long)(read.second / 8));
}

void test_loader_reload_held() {
  start(false);
  CHECK(wait_loaded(200 * kMs), "first load never ended");
  check_load_result("first load");

  // jobs with the dictionary on are bound, then a reload is requested
  top->old_jobs_idle = 0;
  top->eval();
  static uint64_t writes_before;
  writes_before = shadow.writes;
  reg_write_ok(0x0004, 0x1F0);
  CHECK((reg_read_ok(0x0004) & 0x100) == 0, "reload bit reads 1");
  CHECK(run_until_true([] { return top->reload_draining; }, 20 * kUs), "reload_draining not raised for the reload");
  CHECK(!top->dict_valid && top->load_running, "dict_valid %d, load_running %d at the start of the drain",
        top->dict_valid, top->load_running);
  run_for(300 * kUs);
  CHECK(shadow.writes == writes_before, "%llu writes while jobs were bound", (unsigned long long)(shadow.writes - writes_before));
  CHECK(!top->dict_valid, "dict_valid high while the reload drains");
  uint32_t status = reg_read_ok(0x0008);
  CHECK((status & 7) == 4, "STATUS during a held reload 0x%08x", status);
  CHECK(reg_read_ok(0x0018) == 0, "LOAD_STATUS during a reload is 0x%02x", reg_read_ok(0x0018));
  CHECK(now - flash.last_rise >= 250 * kUs, "flash clock did not pause while the installer waited");

  top->old_jobs_idle = 1;
  top->eval();
  uint64_t released = now;
  CHECK(run_until_true([] { return shadow.writes > writes_before; }, 100 * kUs), "no write after the release");
  CHECK(!top->dict_valid && !top->reload_draining && now >= released, "dict_valid %d, reload_draining %d after the "
        "first write", top->dict_valid, top->reload_draining);
  CHECK(wait_loaded(200 * kMs), "reload never ended");
  check_load_result("reload");
  CHECK(flash.reads.size() == 2, "%zu flash reads", flash.reads.size());
}

void test_loader_engine_reset() {
  start(false);
  run_for(8 * kMs);
  CHECK(top->dict_state == 0 && shadow.writes > 1000, "load not under way");
  reg_write_ok(0x0004, 0xF1);
  CHECK(run_until_true([] { return top->flash_cs_n; }, 2 * kUs), "flash read not stopped by the engine reset");
  CHECK(!top->dict_valid && top->load_running && !top->reload_draining, "installer outputs during the engine reset");
  run_for(20 * kUs);
  size_t reads = flash.reads.size();
  CHECK(top->flash_cs_n, "flash read during the engine reset");
  reg_write_ok(0x0004, 0xF0);
  CHECK(wait_loaded(200 * kMs), "load after the engine reset never ended");
  CHECK(flash.reads.size() == reads + 1 && flash.reads.back().first == mbr::kFlashUpdateDict,
        "load did not restart from the update image");
  check_load_result("load after an engine reset");
}

#include "ctl_tb_counters.inc"

struct Test {
  const char* name;
  void (*run)();
  const char* what;
};

const Test tests[] = {
    {"spi_registers", test_spi_registers, "reads, writes, holes, status and interrupts"},
    {"spi_in_reset", test_spi_in_reset, "status 0x01 for registers of domains in reset"},
    {"spi_first_cycle", test_spi_first_cycle, "an access starting in the first cycle after each reset"},
    {"spi_cut_short", test_spi_cut_short, "cut, unknown and overlong transactions, ctl reset in a transaction"},
    {"mdio", test_mdio, "clause 22 reads and writes on both buses against PHY models"},
    {"snapshot", test_snapshot, "every counter through its snapshot, and reads across source resets"},
    {"loader", test_loader, "power-up load of the flash image given with --flash"},
    {"loader_reload_held", test_loader_reload_held, "reload while jobs are bound"},
    {"loader_engine_reset", test_loader_engine_reset, "engine reset in mid-load"},
    {"counter_values", test_counter_values, "exact value of every counter, and counting through carries"},
    {"counter_clocks", test_counter_clocks, "counter reads on drifting clocks with varied SCK timing"},
    {"counter_resets", test_counter_resets, "the domain of every counter, and resets at each stage of a read"},
};

}  // namespace

int main(int argc, char** argv) {
  std::string flash_path;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--list") {
      for (const Test& t : tests) std::printf("%-22s %s\n", t.name, t.what);
      return 0;
    } else if (a == "--test" && i + 1 < argc) {
      test_name = argv[++i];
    } else if (a == "--flash" && i + 1 < argc) {
      flash_path = argv[++i];
    } else if (a.rfind("+verilator", 0) == 0) {
    } else {
      std::fprintf(stderr, "usage: ctl_tb --list | --test NAME [--flash FILE] [+verilator+seed+N]\n");
      return 2;
    }
  }

  const Test* chosen = nullptr;
  for (const Test& t : tests)
    if (test_name == t.name) chosen = &t;
  if (!chosen) {
    std::fprintf(stderr, "ctl_tb: no test named '%s'\n", test_name.c_str());
    return 2;
  }

  Verilated::commandArgs(argc, argv);
  top = new Vctl_tb_top;
  make_counters();
  if (!flash_path.empty()) load_flash(flash_path);
  if (std::string(chosen->name).rfind("loader", 0) == 0 && flash_path.empty()) fail("a loader test needs --flash");
  if (!flash_path.empty()) test_name += " " + flash_path.substr(flash_path.find_last_of('/') + 1);

  if (failures == 0) chosen->run();
  top->final();
  delete top;

  if (failures) {
    std::printf("%s: FAIL (%d errors)\n", test_name.c_str(), failures);
    return 1;
  }
  std::printf("%s: PASS at %.3f ms\n", test_name.c_str(), double(now) / kMs);
  return 0;
}
