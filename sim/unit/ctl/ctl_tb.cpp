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

// SPI NOR flash in mode 0, data out 8 ns after the falling clock edge. It takes READ, READ STATUS,
// WRITE ENABLE, PAGE PROGRAM (wrapping in its page), both erases and READ ID, ignores every command
// but READ STATUS while a program or erase runs, and keeps the upper half protected as the card's
// status register does. Program and erase times are short, so runs stay short.

constexpr uint32_t kFlashUpdateDict = 0x400000;
constexpr uint32_t kFlashGoldenDict = 0xC00000;
constexpr uint8_t kOpProgram = 0x02, kOpRead = 0x03, kOpStatus = 0x05, kOpEnable = 0x06;
constexpr uint8_t kOpSector = 0x20, kOpId = 0x9F, kOpBlock = 0xD8;
const uint8_t kFlashId[3] = {0xEF, 0x40, 0x18};

bool in_update_slot(uint32_t address) { return address < 0x440000; }

struct FlashCommand {
  uint8_t opcode;
  uint32_t address;
  uint64_t bits;
  uint64_t start, end;
  bool ignored;
};

struct Flash {
  std::vector<uint8_t> memory = std::vector<uint8_t>(16 * 1024 * 1024, 0xFF);
  bool cs_last = true, clk_last = false;
  int rises = 0;
  uint32_t command = 0;
  uint32_t address = 0;
  uint64_t out_bits = 0;
  uint64_t in_bits = 0;
  std::vector<uint8_t> data;
  uint64_t last_rise = 0, last_edge = 0;
  bool enabled = false;
  uint64_t busy_until = 0;
  uint64_t program_time = 50 * kUs, sector_time = 100 * kUs, block_time = 200 * kUs;
  std::vector<FlashCommand> commands;
  std::vector<std::pair<uint32_t, uint64_t>> reads;
} flash;

bool flash_busy() { return now < flash.busy_until; }

uint8_t flash_status_byte() { return uint8_t((flash.enabled ? 2 : 0) | (flash_busy() ? 1 : 0)); }

// a program or erase starts when CS_N rises on a byte boundary after its last byte
void flash_execute(FlashCommand& c) {
  uint8_t op = c.opcode;
  bool write = op == kOpProgram || op == kOpSector || op == kOpBlock;
  if (c.ignored || c.bits % 8 != 0) return;
  if (op == kOpEnable && c.bits == 8) flash.enabled = true;
  if (!write || !flash.enabled) return;
  CHECK(in_update_slot(c.address), "flash took opcode 0x%02x at 0x%06x outside the update slots", op, c.address);
  if (c.address >= 0x800000) {
    flash.enabled = false;
    return;
  }
  if (op == kOpProgram && c.bits > 32) {
    uint32_t page = c.address & ~0xFFu;
    for (size_t i = 0; i < flash.data.size(); i++) {
      uint32_t at = page | ((c.address + uint32_t(i)) & 0xFF);
      flash.memory[at] &= flash.data[i];
    }
    flash.busy_until = now + flash.program_time;
  } else if (op != kOpProgram && c.bits == 32) {
    uint32_t size = op == kOpSector ? 0x1000 : 0x10000;
    std::fill(flash.memory.begin() + (c.address & ~(size - 1)), flash.memory.begin() + (c.address & ~(size - 1)) + size,
              0xFF);
    flash.busy_until = now + (op == kOpSector ? flash.sector_time : flash.block_time);
  } else {
    return;
  }
  flash.enabled = false;
}

bool flash_output_bit() {
  FlashCommand& c = flash.commands.back();
  uint64_t n = flash.out_bits;
  switch (c.opcode) {
    case kOpRead: {
      uint32_t at = uint32_t((c.address + n / 8) & 0xFFFFFF);
      return (flash.memory[at] >> (7 - n % 8)) & 1;
    }
    case kOpStatus:
      return (flash_status_byte() >> (7 - n % 8)) & 1;
    case kOpId:
      return n / 8 < 3 && ((kFlashId[n / 8] >> (7 - n % 8)) & 1);
    default:
      return true;
  }
}

void flash_observe() {
  bool cs = top->flash_cs_n, clk = top->flash_clk;
  if (cs != flash.cs_last) {
    if (!cs) {
      CHECK(!clk, "flash selected with its clock high");
      flash.rises = 0;
      flash.command = 0;
      flash.out_bits = 0;
      flash.in_bits = 0;
      flash.data.clear();
      flash.commands.push_back(FlashCommand{0, 0, 0, now, 0, true});
    } else {
      FlashCommand& c = flash.commands.back();
      c.bits = uint64_t(flash.rises);
      c.end = now;
      if (c.opcode == kOpRead && flash.rises >= 32 && !flash.reads.empty()) flash.reads.back().second = flash.out_bits;
      flash_execute(c);
    }
    flash.cs_last = cs;
  }
  if (clk == flash.clk_last) return;
  flash.clk_last = clk;
  if (cs) return;
  CHECK(!top->flash_clk_ts, "flash clock toggles while its output is tristated");
  CHECK(top->flash_hold_n, "flash HOLD asserted during a command");
  CHECK(!top->flash_wp_n, "flash WP_N released");
  CHECK(now - flash.last_edge >= 18 * kNs, "flash clock phase of %llu ns", (unsigned long long)(now - flash.last_edge));
  flash.last_edge = now;
  if (clk) {
    flash.last_rise = now;
    flash.rises++;
    if (flash.rises <= 32) flash.command = (flash.command << 1) | top->flash_mosi;
    FlashCommand& c = flash.commands.back();
    if (flash.rises == 8) {
      c.opcode = uint8_t(flash.command);
      c.ignored = flash_busy() && c.opcode != kOpStatus;
      if (c.opcode == kOpRead) CHECK(!flash_busy(), "READ while a program or erase is in progress");
    }
    bool addressed = c.opcode == kOpRead || c.opcode == kOpProgram || c.opcode == kOpSector || c.opcode == kOpBlock;
    if (flash.rises == 32 && addressed) {
      c.address = flash.command & 0xFFFFFF;
      if (c.opcode == kOpRead && !c.ignored) flash.reads.push_back({c.address, 0});
    }
    if (flash.rises > 32 && c.opcode == kOpProgram) {
      flash.in_bits++;
      if (flash.in_bits % 8 == 1) flash.data.push_back(0);
      flash.data.back() = uint8_t(flash.data.back() | (top->flash_mosi << (7 - (flash.in_bits - 1) % 8)));
    }
  } else {
    FlashCommand& c = flash.commands.back();
    int header = c.opcode == kOpRead ? 32 : 8;
    bool outputs = c.opcode == kOpRead || c.opcode == kOpStatus || c.opcode == kOpId;
    if (flash.rises >= header && outputs && !c.ignored) {
      bool bit = flash_output_bit();
      flash.out_bits++;
      schedule(8 * kNs, [bit] { top->flash_miso = bit; });
    }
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
  // MISO is released from the synchronized CS_N, so it may stay driven for three ctl_clk periods
  static uint64_t cs_rose = 0;
  static uint8_t cs_last = 1;
  if (top->bc_cs_n && !cs_last) cs_rose = now;
  cs_last = top->bc_cs_n;
  CHECK(!(top->bc_cs_n && top->bc_miso_oe && now - cs_rose > 60 * kNs), "MISO driven %llu ns after CS_N rose",
        (unsigned long long)((now - cs_rose) / kNs));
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
  CHECK(reg_read(0x0060, data) == 2 && data == 0, "hole after BITSTREAM");
  CHECK(reg_read(0x00FC, data) == 2, "end of the first block");
  CHECK(reg_read(0x0002, data) == 2, "unaligned address");
  CHECK(reg_read(0x0134, data) == 2, "hole in a port block");
  CHECK(reg_read(0x01FC, data) == 2, "end of the last port block");
  CHECK(reg_write(0x0018, 0xFF) == 0 && (reg_read_ok(0x0018) >> 8) == 0, "write to LOAD_STATUS");
  CHECK(reg_read(0x0418, data) == 2, "hole in an engine block");
  CHECK(reg_read(0x0500, data) == 2, "engine past the last");
  CHECK(reg_write(0x0060, 1) == 2, "write to a hole");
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
  std::vector<uint8_t> update = flash_image(kFlashUpdateDict), golden = flash_image(kFlashGoldenDict);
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
  uint32_t top_region = std::max(mbr::kFlashUpdateDict, mbr::kFlashGoldenDict);
  CHECK(bytes.size() >= top_region + kImageBytes, "flash image %s has %zu bytes", path.c_str(), bytes.size());
  if (bytes.size() < top_region + kImageBytes) return;

  // mbr-flash places the two images at the model's offsets, which the flash model moves to the card's
  std::copy_n(bytes.begin() + long(mbr::kFlashUpdateDict), kImageBytes, flash.memory.begin() + kFlashUpdateDict);
  std::copy_n(bytes.begin() + long(mbr::kFlashGoldenDict), kImageBytes, flash.memory.begin() + kFlashGoldenDict);
}

void test_loader() {
  start(false);
  CHECK(top->load_running, "load_running low before the first load");
  CHECK(top->dict_state == 0, "dictionary not loading after reset");
  CHECK(wait_loaded(200 * kMs), "load never ended");
  check_load_result("power-up load");

  bool update_good = image_good(flash_image(kFlashUpdateDict));
  CHECK(!flash.reads.empty() && flash.reads[0].first == kFlashUpdateDict, "first read not from the update image");
  if (update_good) {
    CHECK(flash.reads.size() == 1, "%zu flash reads for a good update", flash.reads.size());
  } else {
    CHECK(flash.reads.size() == 2 && flash.reads[1].first == kFlashGoldenDict, "golden image not read after a "
          "failed update");
    int bad = read_fails_at(flash_image(kFlashUpdateDict));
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
  CHECK(flash.reads.size() == reads + 1 && flash.reads.back().first == kFlashUpdateDict,
        "load did not restart from the update image");
  check_load_result("load after an engine reset");
}

// flash window

constexpr uint16_t kFlashCmd = 0x0040, kFlashAddr = 0x0044, kFlashData = 0x0048, kFlashStatus = 0x004C;
constexpr uint16_t kBuild = 0x0050, kDictVersion = 0x0054, kDictCrc = 0x0058, kBitstream = 0x005C;
constexpr uint32_t kGo = 1u << 31;
constexpr uint32_t kBuildValue = 0x00000128;
constexpr uint32_t kBitstreamValue = 0x4D425301;
constexpr uint32_t kAddrReset = 0xFFFFFF;
constexpr uint32_t kStatusReset = 7u << 4;

uint32_t window_status() { return reg_read_ok(kFlashStatus); }
uint32_t window_result() { return (window_status() >> 4) & 7; }
uint32_t window_pointer() { return (window_status() >> 16) & 0x3F; }

void window_wait_idle() {
  uint64_t end = now + 2 * kMs;
  while (window_status() & 1)
    if (now > end) {
      fail("window command never ended");
      return;
    }
}

// one command through the window, its result taken while it may still run
uint32_t window_go(uint8_t opcode, uint32_t address, uint32_t count, bool wait = true) {
  reg_write_ok(kFlashAddr, address);
  reg_write_ok(kFlashCmd, kGo | (count << 8) | opcode);
  uint32_t result = window_result();
  if (wait) window_wait_idle();
  return result;
}

uint8_t window_read_status() {
  CHECK(window_go(kOpStatus, 0, 0) == 0, "READ STATUS refused");
  return uint8_t(window_status() >> 8);
}

// READ STATUS until the write in progress bit clears; returns the polls that saw it set
int window_wait_flash() {
  int busy = 0;
  uint64_t end = now + 5 * kMs;
  while (window_read_status() & 1) {
    busy++;
    if (now > end) {
      fail("flash stays busy");
      break;
    }
  }
  return busy;
}

void buffer_fill(const std::vector<uint8_t>& bytes) {
  reg_write_ok(kFlashCmd, 0);
  for (size_t i = 0; i < bytes.size(); i += 4) {
    uint32_t word = 0;
    for (size_t k = 0; k < 4; k++) word = (word << 8) | (i + k < bytes.size() ? bytes[i + k] : 0);
    reg_write_ok(kFlashData, word);
  }
}

std::vector<uint8_t> buffer_dump(size_t n) {
  std::vector<uint8_t> bytes;
  reg_write_ok(kFlashCmd, 0);
  for (size_t i = 0; i < n; i += 4) {
    uint32_t word = reg_read_ok(kFlashData);
    for (int k = 3; k >= 0; k--) bytes.push_back(uint8_t(word >> (8 * k)));
  }
  bytes.resize(n);
  return bytes;
}

bool wait_dict_off_load() {
  return run_until_true([] { return top->dict_state == 3; }, 5 * kMs);
}

uint32_t image_crc_field(uint32_t offset) {
  uint32_t value = 0;
  for (int k = 0; k < 4; k++) value = (value << 8) | flash.memory[offset + mbr::kImageCrcOffset + uint32_t(k)];
  return value;
}

void board_reset() {
  top->ctl_rst = 1;
  top->eval();
  run_for(500 * kNs);
  after_edge(kCtl);
  top->ctl_rst = 0;
  top->eval();
}

void test_window_registers() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");
  CHECK(reg_read_ok(kBitstream) == kBitstreamValue, "BITSTREAM 0x%08x", reg_read_ok(kBitstream));
  CHECK(reg_read_ok(kBuild) == kBuildValue, "BUILD 0x%08x", reg_read_ok(kBuild));
  CHECK(reg_read_ok(kDictVersion) == 0 && reg_read_ok(kDictCrc) == 0, "DICT_VERSION or DICT_CRC with the dictionary off");
  CHECK(reg_read_ok(kFlashCmd) == 0, "FLASH_CMD reset value 0x%08x", reg_read_ok(kFlashCmd));
  CHECK(reg_read_ok(kFlashAddr) == kAddrReset, "FLASH_ADDR reset value 0x%08x", reg_read_ok(kFlashAddr));
  CHECK(window_status() == kStatusReset, "FLASH_STATUS 0x%08x with the flash idle", window_status());
  CHECK(reg_read_ok(0x0018) == 0x22, "LOAD_STATUS 0x%02x on a blank flash", reg_read_ok(0x0018));

  // read-only registers
  for (uint16_t a : {kFlashStatus, kBuild, kDictVersion, kDictCrc, kBitstream}) CHECK(reg_write(a, 0x5A5A5A5A) == 0, "write to 0x%04x", a);
  CHECK(reg_read_ok(kBitstream) == kBitstreamValue && reg_read_ok(kBuild) == kBuildValue, "identity after writes");

  // fields
  reg_write_ok(kFlashAddr, 0xFFABCDEF);
  CHECK(reg_read_ok(kFlashAddr) == 0x00ABCDEF, "FLASH_ADDR 0x%08x", reg_read_ok(kFlashAddr));
  reg_write_ok(kFlashCmd, 0x0001FF9F);
  CHECK(reg_read_ok(kFlashCmd) == 0x0001FF9F, "FLASH_CMD fields 0x%08x", reg_read_ok(kFlashCmd));
  CHECK(window_status() == kStatusReset && flash.commands.empty() == false, "FLASH_STATUS 0x%08x after a write without go",
        window_status());

  // data pointer: completed accesses move it, a FLASH_CMD write resets it, and it wraps after word 63
  size_t commands = flash.commands.size();
  reg_write_ok(kFlashData, 0x01020304);
  reg_write_ok(kFlashData, 0x05060708);
  reg_write_ok(kFlashData, 0x090A0B0C);
  CHECK(window_pointer() == 3, "pointer %u after three writes", window_pointer());
  reg_write_ok(kFlashCmd, 0);
  CHECK(window_pointer() == 0, "pointer not reset by FLASH_CMD");
  CHECK(reg_read_ok(kFlashData) == 0x01020304 && reg_read_ok(kFlashData) == 0x05060708, "buffer words read back");
  CHECK(window_pointer() == 2, "pointer %u after two reads", window_pointer());
  spi_transfer({0x01, 0x00, 0x48, 0, 0, 0, 0, 0}, 40);
  uint32_t data = 0;
  CHECK(reg_read(kFlashStatus, data) == 3, "access after a cut FLASH_DATA read");
  CHECK(window_pointer() == 2, "a cut read moved the pointer to %u", window_pointer());
  std::vector<uint8_t> pattern(256);
  for (int i = 0; i < 256; i++) pattern[size_t(i)] = uint8_t(i * 37 + 11);
  buffer_fill(pattern);
  CHECK(window_pointer() == 0, "pointer %u after 64 words", window_pointer());
  CHECK(buffer_dump(256) == pattern, "page buffer read back differs");
  CHECK(flash.commands.size() == commands, "register accesses reached the flash");

  // DRAIN_TIMEOUT in eng_clk, ABORT_RELOAD as a counter of the engine domain
  CHECK(reg_read_ok(0x001C) == 20000 && top->drain_timeout == 20000, "DRAIN_TIMEOUT reset value");
  reg_write_ok(0x001C, 12345);
  run_for(1 * kUs);
  CHECK(reg_read_ok(0x001C) == 12345 && top->drain_timeout == 12345, "DRAIN_TIMEOUT %u in eng_clk", top->drain_timeout);
  CHECK(reg_read(0x002C, data) == 0, "ABORT_RELOAD status");
  set_reset(kDomainEng, true);
  run_for(200 * kNs);
  CHECK(reg_write(0x001C, 7) == 1 && reg_read(0x001C, data) == 1, "DRAIN_TIMEOUT during an engine reset");
  CHECK(reg_read(0x002C, data) == 1 && data == 0, "ABORT_RELOAD during an engine reset");
  CHECK(reg_read_ok(kBitstream) == kBitstreamValue, "BITSTREAM during an engine reset");
  release_reset(kDomainEng);
  run_for(200 * kNs);
  CHECK(reg_read_ok(0x001C) == 12345, "DRAIN_TIMEOUT written during an engine reset");

  // a board reset clears the window and reads the identity bytes again before any access completes
  reg_write_ok(kFlashAddr, 0x123456);
  board_reset();
  run_for(1);
  CHECK(reg_read_ok(kBitstream) == kBitstreamValue, "BITSTREAM read in the first cycle after the ctl reset");
  CHECK(reg_read_ok(kFlashAddr) == kAddrReset && reg_read_ok(0x001C) == 20000, "FLASH_ADDR or DRAIN_TIMEOUT after the ctl reset");
  CHECK(window_status() == kStatusReset, "FLASH_STATUS 0x%08x after the ctl reset", window_status());
  CHECK(wait_dict_off_load(), "load after the ctl reset never ended");
  CHECK(buffer_dump(256) == pattern, "page buffer changed by the ctl reset");
}

void test_window_opcodes() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");
  const std::vector<uint8_t> passed = {kOpProgram, kOpRead, kOpStatus, kOpEnable, kOpSector, kOpId, kOpBlock};
  size_t commands = flash.commands.size();
  for (int op = 0; op < 256; op++) {
    if (std::find(passed.begin(), passed.end(), uint8_t(op)) != passed.end()) continue;
    uint32_t result = window_go(uint8_t(op), 0x001000, 1, false);
    CHECK(result == 1, "opcode 0x%02x gave result %u", op, result);
    CHECK(reg_read_ok(kFlashCmd) == ((1u << 8) | uint32_t(op)), "FLASH_CMD after refused opcode 0x%02x", op);
  }
  CHECK(flash.commands.size() == commands, "a refused opcode reached the flash");

  // byte counts
  for (uint8_t op : {kOpRead, kOpId, kOpProgram})
    for (uint32_t count : {0u, 257u, 511u}) {
      CHECK(window_go(op, 0x001000, count, false) == 4, "opcode 0x%02x with count %u accepted", op, count);
      CHECK(flash.commands.size() == commands, "a refused count reached the flash");
    }
  CHECK(window_go(kOpRead, 0x001000, 256) == 0, "READ of 256 bytes refused");
  CHECK(window_go(kOpId, 0, 1) == 0, "READ ID of one byte refused");
  CHECK(window_go(kOpStatus, 0, 0) == 0 && window_go(kOpStatus, 0, 300) == 0, "READ STATUS count not ignored");
  CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
  CHECK(window_go(kOpSector, 0x001000, 0) == 0, "SECTOR ERASE with count 0 refused");
  CHECK(flash.commands.size() == commands + 6, "%zu flash commands for 6 accepted ones", flash.commands.size() - commands);
  CHECK(flash.commands.back().opcode == kOpSector && flash.commands.back().bits == 32, "SECTOR ERASE at the flash");
  CHECK(window_wait_flash() >= 1, "SECTOR ERASE left the flash idle");

  // a write while busy: FLASH_CMD and FLASH_ADDR ignored, result 5, FLASH_DATA ignored and read as 0
  std::vector<uint8_t> pattern(256);
  for (int i = 0; i < 256; i++) pattern[size_t(i)] = uint8_t(255 - i);
  buffer_fill(pattern);
  CHECK(window_go(kOpRead, 0x000000, 256, false) == 0, "READ refused");
  commands = flash.commands.size();
  reg_write_ok(kFlashCmd, kGo | (1u << 8) | kOpEnable);
  uint32_t status = window_status();
  CHECK((status & 1) && ((status >> 4) & 7) == 5 && ((status >> 1) & 3) == 2, "FLASH_STATUS 0x%08x for a write while busy",
        status);
  CHECK(reg_read_ok(kFlashCmd) == (kGo | (256u << 8) | kOpRead), "FLASH_CMD 0x%08x while busy", reg_read_ok(kFlashCmd));
  reg_write_ok(kFlashAddr, 0x777777);
  CHECK(reg_read_ok(kFlashAddr) == 0, "FLASH_ADDR written while busy");
  CHECK(reg_read_ok(kFlashData) == 0, "FLASH_DATA read while busy is not 0");
  reg_write_ok(kFlashData, 0xDEADBEEF);
  CHECK(window_pointer() == 0, "pointer moved while busy");
  CHECK(window_status() & 1, "READ of 256 bytes ended too early for the test");
  window_wait_idle();
  CHECK(flash.commands.size() == commands, "a write while busy reached the flash");
  CHECK(flash.commands.back().bits == 32 + 8 * 256, "READ took %llu bits", (unsigned long long)flash.commands.back().bits);
  CHECK(window_result() == 5, "result after the busy write");
  std::vector<uint8_t> expect(flash.memory.begin(), flash.memory.begin() + 256);
  CHECK(buffer_dump(256) == expect, "READ did not fill the buffer");
}

void test_window_guard() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");
  const uint32_t allowed[] = {0x000000, 0x3FFFFF, 0x400000, 0x43FFFF};
  const uint32_t refused[] = {0x440000, 0x7FFFFF, 0x800000, 0xBFFFFF, 0xC00000, 0xC3FFFF, 0xC40000, 0xFFFF00, 0xFFFFFF};
  for (uint8_t op : {kOpProgram, kOpSector, kOpBlock}) {
    for (uint32_t address : allowed) {
      CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
      size_t commands = flash.commands.size();
      uint32_t result = window_go(op, address, 1);
      CHECK(result == 0, "opcode 0x%02x at 0x%06x refused with %u", op, address, result);
      CHECK(flash.commands.size() == commands + 1 && flash.commands.back().opcode == op &&
                flash.commands.back().address == address,
            "opcode 0x%02x at 0x%06x did not reach the flash", op, address);
      CHECK(window_wait_flash() >= 1, "opcode 0x%02x at 0x%06x left the flash idle", op, address);
    }
    for (uint32_t address : refused) {
      CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
      size_t commands = flash.commands.size();
      uint32_t result = window_go(op, address, 1, false);
      CHECK(result == 2, "opcode 0x%02x at 0x%06x gave result %u", op, address, result);
      CHECK(!(window_status() & 1) && top->flash_cs_n, "window busy after a refused command");
      CHECK(flash.commands.size() == commands, "opcode 0x%02x at 0x%06x reached the flash", op, address);
    }
  }
  // the guard applies to the written opcodes only
  for (uint32_t address : refused) {
    CHECK(window_go(kOpRead, address, 4) == 0, "READ at 0x%06x refused", address);
    CHECK(window_go(kOpStatus, address, 0) == 0, "READ STATUS with FLASH_ADDR 0x%06x refused", address);
  }
}

void test_window_program() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");
  CHECK(window_go(kOpId, 0, 3) == 0, "READ ID refused");
  std::vector<uint8_t> id = buffer_dump(3);
  CHECK(id[0] == kFlashId[0] && id[1] == kFlashId[1] && id[2] == kFlashId[2], "READ ID %02x %02x %02x", id[0], id[1], id[2]);

  // erase, then program a page starting in its middle, which the flash wraps
  for (uint32_t a = 0x401000; a < 0x402000; a++) flash.memory[a] = uint8_t(a);
  CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
  CHECK(window_read_status() == 0x02, "flash status after WRITE ENABLE");
  CHECK(window_go(kOpSector, 0x401ABC, 0) == 0, "SECTOR ERASE refused");
  CHECK(window_wait_flash() >= 1, "erase never showed the write in progress bit");
  CHECK(((window_status() >> 8) & 0xFF) == 0, "FLASH_STATUS flash byte after the erase");
  for (uint32_t a = 0x401000; a < 0x402000; a++)
    if (flash.memory[a] != 0xFF) {
      fail("byte 0x%06x not erased", a);
      break;
    }
  CHECK(flash.memory[0x400FFF] == 0xFF && flash.memory[0x402000] == 0xFF, "erase outside its sector");

  std::vector<uint8_t> page(256);
  for (int i = 0; i < 256; i++) page[size_t(i)] = uint8_t(i * 7 + 3);
  buffer_fill(page);
  CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
  CHECK(window_go(kOpProgram, 0x401180, 256) == 0, "PAGE PROGRAM refused");
  CHECK(flash.commands.back().bits == 32 + 8 * 256, "PAGE PROGRAM sent %llu bits",
        (unsigned long long)flash.commands.back().bits);
  window_wait_flash();
  int bad = 0;
  for (int i = 0; i < 256; i++) {
    uint32_t at = 0x401100 | ((0x80 + uint32_t(i)) & 0xFF);
    if (flash.memory[at] != page[size_t(i)] && bad++ < 3)
      fail("flash byte 0x%06x is 0x%02x, expected 0x%02x", at, flash.memory[at], page[size_t(i)]);
  }

  // read it back through the buffer, whole and in part
  buffer_fill(std::vector<uint8_t>(256, 0));
  CHECK(window_go(kOpRead, 0x401100, 256) == 0, "READ refused");
  std::vector<uint8_t> got = buffer_dump(256);
  CHECK(std::equal(got.begin(), got.end(), flash.memory.begin() + 0x401100), "READ of the page differs");
  CHECK(window_go(kOpRead, 0x401000, 5) == 0, "short READ refused");
  got = buffer_dump(8);
  CHECK(std::equal(got.begin(), got.begin() + 5, flash.memory.begin() + 0x401000) &&
            std::equal(got.begin() + 5, got.end(), flash.memory.begin() + 0x401105),
        "READ of 5 bytes touched the buffer beyond them");

  // a partial page program, and a block erase
  buffer_fill({0x0F, 0xF0, 0x3C});
  CHECK(window_go(kOpEnable, 0, 0) == 0 && window_go(kOpProgram, 0x4011FE, 3) == 0, "short PAGE PROGRAM refused");
  window_wait_flash();
  CHECK(flash.memory[0x4011FE] == (page[126] & 0x0F) && flash.memory[0x4011FF] == (page[127] & 0xF0) &&
            flash.memory[0x401100] == (page[128] & 0x3C),
        "three-byte PAGE PROGRAM across the page end");
  flash.memory[0x41ABCD] = 0;
  flash.memory[0x420000] = 0;
  flash.memory[0x40FFFF] = 0;
  CHECK(window_go(kOpEnable, 0, 0) == 0 && window_go(kOpBlock, 0x41FFFF, 0) == 0, "BLOCK ERASE refused");
  window_wait_flash();
  CHECK(flash.memory[0x41ABCD] == 0xFF && flash.memory[0x420000] == 0 && flash.memory[0x40FFFF] == 0,
        "block erase range");

  // the go bit and the owner while a command runs
  CHECK(window_go(kOpRead, 0x000000, 256, false) == 0, "READ refused");
  CHECK(reg_read_ok(kFlashCmd) >> 31, "go bit low while the command runs");
  CHECK(((window_status() >> 1) & 3) == 2, "owner is not the window");
  window_wait_idle();
  CHECK(!(reg_read_ok(kFlashCmd) >> 31) && ((window_status() >> 1) & 3) == 0, "go bit or owner after the command");
}

// a load requested during a window command waits for it, and a go during a load is refused
void test_window_load() {
  start(false);
  CHECK(wait_loaded(200 * kMs), "first load never ended");
  check_load_result("first load");
  CHECK(reg_read_ok(kDictVersion) == 1, "DICT_VERSION %u", reg_read_ok(kDictVersion));
  CHECK(reg_read_ok(kDictCrc) == image_crc_field(kFlashUpdateDict), "DICT_CRC 0x%08x, image field 0x%08x",
        reg_read_ok(kDictCrc), image_crc_field(kFlashUpdateDict));

  auto window_then_load = [](const char* label) {
    for (size_t i = flash.commands.size(); i-- > 0;)
      if (flash.commands[i].opcode == kOpRead && flash.commands[i].address == 0x000100) {
        const FlashCommand& read = flash.commands[i];
        CHECK(read.bits == 32 + 8 * 256, "%s: window READ cut to %llu bits", label, (unsigned long long)read.bits);
        CHECK(i + 1 < flash.commands.size() && flash.commands[i + 1].opcode == kOpStatus &&
                  flash.commands[i + 1].start >= read.end + 100 * kNs,
              "%s: the load did not start with READ STATUS after the window command", label);
        return;
      }
    fail("%s: window READ not found", label);
  };

  // reload requested while the window reads
  CHECK(window_go(kOpRead, 0x000100, 256, false) == 0, "READ refused");
  reg_write_ok(0x0004, 0x1F0);
  CHECK(window_status() & 1, "window command ended before the reload request");
  CHECK(((window_status() >> 1) & 3) == 2, "load took the flash during the window command");
  window_wait_idle();
  CHECK(run_until_true([] { return top->dict_state == 0; }, 20 * kUs), "reload did not start after the window command");
  window_then_load("reload");
  CHECK(reg_read_ok(kDictVersion) == 0 && reg_read_ok(kDictCrc) == 0, "DICT_VERSION or DICT_CRC while a load runs");
  CHECK(((window_status() >> 1) & 3) == 1, "owner is not the loader during a load");
  size_t commands = flash.commands.size();
  CHECK(window_go(kOpRead, 0x000100, 4, false) == 3, "go during a load not refused with 3");
  CHECK(window_go(kOpStatus, 0, 0, false) == 3, "READ STATUS during a load not refused with 3");
  CHECK(flash.commands.size() == commands, "a go during a load reached the flash");
  CHECK(wait_loaded(200 * kMs), "reload never ended");
  check_load_result("reload after a window command");
  CHECK(reg_read_ok(kDictCrc) == image_crc_field(kFlashUpdateDict), "DICT_CRC after the reload");

  // engine reset during a window command: the window runs on, the load waits for it
  CHECK(window_go(kOpRead, 0x000100, 256, false) == 0, "READ refused");
  reg_write_ok(0x0004, 0xF1);
  reg_write_ok(0x0004, 0xF0);
  CHECK(window_status() & 1, "window command ended before the engine reset was released");
  window_wait_idle();
  window_then_load("engine reset");
  CHECK(wait_loaded(200 * kMs), "load after the engine reset never ended");
  check_load_result("load after an engine reset during a window command");

  // engine reset during a load, the window takes the flash, the load restarts from the header after it
  reg_write_ok(0x0004, 0x1F0);
  run_for(5 * kMs);
  CHECK(top->dict_state == 0 && !flash.reads.empty() && flash.reads.back().first == kFlashUpdateDict,
        "reload not under way");
  reg_write_ok(0x0004, 0xF1);
  CHECK(run_until_true([] { return bool(top->flash_cs_n); }, 2 * kUs), "load not stopped by the engine reset");
  CHECK(window_go(kOpRead, 0x000100, 256, false) == 0, "go during an engine reset refused");
  reg_write_ok(0x0004, 0xF0);
  CHECK(window_status() & 1, "window command ended before the engine reset was released");
  window_wait_idle();
  window_then_load("engine reset in mid-load");
  CHECK(wait_loaded(200 * kMs), "load after the engine reset never ended");
  CHECK(flash.reads.back().first == kFlashUpdateDict && flash.reads.back().second / 8 == kImageBytes,
        "load did not restart from the update image's header");
  check_load_result("load restarted after the window took the flash");
}

// the four load registers read 0 from a load's request, also while it waits
void check_registers_cleared(const char* label) {
  uint32_t status = reg_read_ok(0x0008), load_status = reg_read_ok(0x0018);
  uint32_t version = reg_read_ok(kDictVersion), crc = reg_read_ok(kDictCrc);
  CHECK((status & 3) == 0, "%s: STATUS 0x%08x", label, status);
  CHECK(load_status == 0, "%s: LOAD_STATUS 0x%02x", label, load_status);
  CHECK(version == 0 && crc == 0, "%s: DICT_VERSION %u, DICT_CRC 0x%08x", label, version, crc);
}

void test_loader_request_registers() {
  start(false);
  CHECK(wait_loaded(200 * kMs), "first load never ended");
  check_load_result("first load");

  // engine reset held after an accepted load
  reg_write_ok(0x0004, 0xF1);
  check_registers_cleared("engine reset just set");
  run_for(50 * kUs);
  check_registers_cleared("engine reset held");
  reg_write_ok(0x0004, 0xF0);
  CHECK(wait_loaded(200 * kMs), "load after the engine reset never ended");
  check_load_result("load after an engine reset");
  CHECK(reg_read_ok(kDictVersion) == 1 && reg_read_ok(kDictCrc) == image_crc_field(kFlashUpdateDict),
        "DICT_VERSION or DICT_CRC after the engine reset's load");

  // reload requested while a window READ of 256 bytes runs
  CHECK(window_go(kOpRead, 0x000100, 256, false) == 0, "READ refused");
  reg_write_ok(0x0004, 0x1F0);
  check_registers_cleared("reload waiting for the window");
  CHECK(window_status() & 1, "window command ended before the registers were read");
  window_wait_idle();
  CHECK(wait_loaded(200 * kMs), "reload never ended");
  check_load_result("reload after a window command");
  CHECK(reg_read_ok(kDictVersion) == 1 && reg_read_ok(kDictCrc) == image_crc_field(kFlashUpdateDict),
        "DICT_VERSION or DICT_CRC after the reload");

  // a second reload during a load: the running load ends without showing its result
  reg_write_ok(0x0004, 0x1F0);
  run_for(5 * kMs);
  CHECK(top->dict_state == 0 && top->load_running, "reload not under way");
  size_t reads = flash.reads.size();
  reg_write_ok(0x0004, 0x1F0);
  check_registers_cleared("second reload during a load");
  bool shown = false;
  CHECK(run_until_true([&] { shown = shown || top->dict_state != 0; return flash.reads.size() > reads; }, 200 * kMs),
        "second reload never read the flash");
  CHECK(!shown, "dictionary state shown between two requested loads");
  CHECK(wait_loaded(200 * kMs), "second reload never ended");
  CHECK(flash.reads.size() == reads + 1, "%zu flash reads for the second reload", flash.reads.size() - reads);
  check_load_result("second reload");
}

// a board reset in mid-command raises CS_N, and the load after it polls the write in progress bit
void test_window_reset() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");

  std::vector<uint8_t> page(256, 0x00);
  buffer_fill(page);
  CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
  CHECK(window_go(kOpProgram, 0x402000, 256, false) == 0, "PAGE PROGRAM refused");
  reg_write_ok(kFlashAddr, 0x402000);
  CHECK(!top->flash_cs_n, "PAGE PROGRAM not under way");
  run_for(1234 * kNs);
  top->ctl_rst = 1;
  top->eval();
  CHECK(top->flash_cs_n && !top->flash_clk, "CS_N low or SCK high in the board reset");
  run_for(500 * kNs);
  after_edge(kCtl);
  top->ctl_rst = 0;
  top->eval();
  CHECK(flash.commands.back().opcode == kOpProgram && flash.commands.back().bits % 8 != 0, "cut PAGE PROGRAM");
  CHECK(flash.memory[0x402000] == 0xFF && !flash_busy(), "a cut PAGE PROGRAM was programmed");
  CHECK(wait_dict_off_load(), "load after the reset never ended");
  CHECK(window_status() == kStatusReset && reg_read_ok(kFlashCmd) == 0 && reg_read_ok(kFlashAddr) == kAddrReset,
        "window registers after the reset");

  // reset while the flash erases on its own: the load polls until the erase ends
  for (uint8_t op : {kOpBlock, kOpProgram}) {
    CHECK(window_go(kOpEnable, 0, 0) == 0 && window_go(op, 0x010000, 16) == 0, "write command refused");
    CHECK(flash_busy(), "flash not busy after opcode 0x%02x", op);
    run_for(2 * kUs);
    size_t commands = flash.commands.size();
    uint64_t busy_until = flash.busy_until;
    board_reset();
    CHECK(wait_dict_off_load(), "load after the reset never ended");
    int polls = 0;
    for (size_t i = commands; i < flash.commands.size() && flash.commands[i].opcode == kOpStatus; i++) polls++;
    CHECK(polls >= 2, "the load polled %d times during opcode 0x%02x", polls, op);
    CHECK(flash.commands.size() > commands + size_t(polls) && flash.commands[commands + size_t(polls)].opcode == kOpRead &&
              flash.commands[commands + size_t(polls)].start >= busy_until,
          "the load read the flash before the write in progress bit cleared");
    CHECK(reg_read_ok(0x0018) == 0x22, "LOAD_STATUS 0x%02x", reg_read_ok(0x0018));
  }
}

// A program or erase go repeated after a board reset, with no FLASH_ADDR write since, meets the
// guard at 0xFFFFFF and never reaches the flash.
void test_window_reset_address() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");

  std::vector<uint8_t> page(16, 0x5A);
  buffer_fill(page);
  CHECK(window_go(kOpEnable, 0, 0) == 0, "WRITE ENABLE refused");
  CHECK(window_go(kOpProgram, 0x402000, 16) == 0, "PAGE PROGRAM refused");
  CHECK(window_wait_flash() >= 1, "PAGE PROGRAM left the flash idle");
  CHECK(flash.memory[0x402000] == 0x5A, "PAGE PROGRAM not programmed");

  for (uint8_t op : {kOpProgram, kOpBlock}) {
    board_reset();
    CHECK(wait_dict_off_load(), "load after the reset never ended");
    CHECK(window_result() == 7, "go result %u after the reset", window_result());
    size_t commands = flash.commands.size();
    reg_write_ok(kFlashCmd, kOpEnable | kGo);
    window_wait_idle();
    CHECK(window_result() == 0, "WRITE ENABLE refused after the reset");
    reg_write_ok(kFlashCmd, kGo | (16u << 8) | op);
    uint32_t result = window_result();
    CHECK(result == 2, "opcode 0x%02x without a FLASH_ADDR write gave result %u", op, result);
    CHECK(!(window_status() & 1) && top->flash_cs_n, "window busy after a refused command");
    CHECK(flash.commands.size() == commands + 1 && flash.commands.back().opcode == kOpEnable,
          "opcode 0x%02x without a FLASH_ADDR write reached the flash", op);
    CHECK(reg_read_ok(kFlashAddr) == kAddrReset, "FLASH_ADDR 0x%08x", reg_read_ok(kFlashAddr));
  }
  CHECK(flash.memory[0x402000] == 0x5A && flash.memory[0x400000] == 0xFF && !flash_busy(), "flash changed by a refused go");
}

// the write in progress poll times out after FLASH_BUSY_LIMIT, 200 us in ctl_tb_top
void test_window_busy_timeout() {
  flash.busy_until = 1 * kMs;
  start(false);
  CHECK(wait_loaded(5 * kMs), "load with the flash busy never ended");
  CHECK(reg_read_ok(0x0018) == 0x55, "LOAD_STATUS 0x%02x with the flash busy for both images", reg_read_ok(0x0018));
  CHECK(top->dict_state == 3 && reg_read_ok(kDictVersion) == 0 && reg_read_ok(kDictCrc) == 0, "dictionary not off");
  CHECK(flash.reads.empty(), "the flash was read while busy");
  CHECK(now < 1 * kMs, "the poll outlasted the flash");
  run_until(1 * kMs + 10 * kUs);

  // a block erase of 250 us through the window, then a reset: the update poll times out, golden is read
  flash.block_time = 250 * kUs;
  CHECK(window_go(kOpEnable, 0, 0) == 0 && window_go(kOpBlock, 0x020000, 0) == 0, "BLOCK ERASE refused");
  board_reset();
  CHECK(wait_loaded(200 * kMs), "load after the erase never ended");
  CHECK(reg_read_ok(0x0018) == 0x15, "LOAD_STATUS 0x%02x after a poll time-out on the update", reg_read_ok(0x0018));
  CHECK(top->dict_state == 2, "golden image not installed");
  CHECK(flash.reads.size() == 1 && flash.reads[0].first == kFlashGoldenDict, "update image read after its time-out");
  check_installed(flash_image(kFlashGoldenDict), "golden");
  CHECK(reg_read_ok(kDictVersion) == 1 && reg_read_ok(kDictCrc) == image_crc_field(kFlashGoldenDict),
        "DICT_VERSION or DICT_CRC of the golden image");

  // a shorter erase is waited for
  flash.block_time = 150 * kUs;
  CHECK(window_go(kOpEnable, 0, 0) == 0 && window_go(kOpBlock, 0x030000, 0) == 0, "BLOCK ERASE refused");
  board_reset();
  CHECK(wait_loaded(200 * kMs), "load after the erase never ended");
  CHECK(reg_read_ok(0x0018) == 0x01 && top->dict_state == 1, "LOAD_STATUS 0x%02x after a wait", reg_read_ok(0x0018));
  check_installed(flash_image(kFlashUpdateDict), "update");
}

// A go and a load's start meet: the engine reset that starts the load is released at steps of 10 ns
// across the go's commit. Either the window's READ STATUS runs whole before the load, or the go is
// refused with 3 and only the load reaches the flash; the load's reads always reach the flash.
void test_window_race() {
  start(true);
  CHECK(wait_dict_off_load(), "load of the blank flash never ended");
  int accepted = 0, refused = 0;
  for (int step = 0; step < 150; step++) {
    set_reset(kDomainEng, true);
    run_for(1 * kUs);
    reg_write_ok(kFlashAddr, 0);
    size_t before = flash.commands.size();
    schedule(5500 * kNs + uint64_t(step) * 10 * kNs, [] { set_reset(kDomainEng, false); });
    reg_write_ok(kFlashCmd, kGo | kOpStatus);
    uint32_t result = window_result();
    window_wait_idle();
    CHECK(run_until_true([] { return !top->eng_rst && top->dict_state == 3; }, 200 * kUs), "load never ended");
    run_for(2 * kUs);
    CHECK(reg_read_ok(0x0018) == 0x22, "step %d: LOAD_STATUS 0x%02x", step, reg_read_ok(0x0018));
    std::vector<FlashCommand> seen(flash.commands.begin() + long(before), flash.commands.end());
    size_t first_load = 0;
    if (result == 0) {
      accepted++;
      CHECK(!seen.empty() && seen[0].opcode == kOpStatus && seen[0].bits == 16, "step %d: window command", step);
      first_load = 1;
    } else {
      refused++;
      CHECK(result == 3, "step %d: result %u", step, result);
    }
    CHECK(seen.size() == first_load + 4, "step %d: %zu flash commands", step, seen.size());
    if (seen.size() != first_load + 4) continue;
    const uint8_t load_ops[] = {kOpStatus, kOpRead, kOpStatus, kOpRead};
    for (size_t i = 0; i < 4; i++) CHECK(seen[first_load + i].opcode == load_ops[i], "step %d: load command %zu", step, i);
    CHECK(seen[first_load + 1].address == kFlashUpdateDict && seen[first_load + 3].address == kFlashGoldenDict,
          "step %d: load read addresses", step);
    for (size_t i = 1; i < seen.size(); i++)
      CHECK(seen[i].start >= seen[i - 1].end + 100 * kNs, "step %d: commands %zu and %zu overlap", step, i - 1, i);
  }
  std::printf("%s: %d goes accepted, %d refused for the load\n", test_name.c_str(), accepted, refused);
  CHECK(accepted > 0 && refused > 0, "the sweep did not cross the go's commit");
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
    {"window_registers", test_window_registers, "flash window and identity registers, data pointer, DRAIN_TIMEOUT"},
    {"window_opcodes", test_window_opcodes, "every opcode outside the list, byte counts, writes while busy"},
    {"window_guard", test_window_guard, "program and erases at every region boundary"},
    {"window_program", test_window_program, "READ ID, erases, a wrapping page program and reads against the flash"},
    {"loader_request_registers", test_loader_request_registers, "load registers from a load's request"},
    {"window_load", test_window_load, "loads requested during window commands, a go during a load"},
    {"window_reset", test_window_reset, "board reset in mid-command and while the flash programs or erases"},
    {"window_reset_address", test_window_reset_address, "program and erase goes after a board reset without FLASH_ADDR"},
    {"window_race", test_window_race, "a go and a load's start swept across each other"},
    {"window_busy_timeout", test_window_busy_timeout, "write in progress poll time-out, LOAD_STATUS code 5"},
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
