#include <cstring>
#include <map>
#include <set>

#include "bc_spi.hpp"
#include "content.hpp"
#include "flash.hpp"
#include "host.hpp"
#include "mdio.hpp"
#include "verify.hpp"

using namespace tb;

namespace {

int passed = 0, failed = 0;

void report(const char* name, bool ok, const std::string& why) {
  if (ok) {
    passed++;
    printf("PASS %s\n", name);
  } else {
    failed++;
    printf("FAIL %s: %s\n", name, why.c_str());
  }
  fflush(stdout);
}

// loopback wires: what the host drives is what the card stub sees
struct Wire {
  uint8_t clock = 0, data = 0, control = 0;
  RgmiiPins pins() { return {&clock, &data, &control}; }
};

// a card with infinitely fast engines, enough to exercise the host's protocol
class CardStub {
 public:
  CardStub(Sim& sim, Checker& checker, const mbr::Image* image, Wire& to_card, Wire& to_host)
      : sim_(sim), image_(image), sink_(sim, to_card.pins(), checker, "stub"), source_(sim, to_host.pins(), 0) {
    sink_.on_frame = [this](const std::vector<uint8_t>& bytes, Time, Time) { receive(bytes); };
    source_.pull = [this]() { return transmit(); };
    sim.add_agent(&source_);
    sim.add_watcher([this] { sink_.watch(); });
    source_.start(0);
  }
  uint64_t fcs_errors = 0, dropped = 0, committed_frames = 0, gaps = 0;
  bool reports_on = true;

  size_t waiting() const { return out_.size(); }
  // drops the frames waiting to leave, as a transmit reset drops the FIFO's
  size_t transmit_reset(size_t frames) {
    size_t count = std::min(frames, out_.size());
    out_.erase(out_.begin(), out_.begin() + long(count));
    return count;
  }

 private:
  struct Lane {
    int generation = 0;
    uint16_t expected = 0;
    bool discard = false;
    bool open = false;
    uint32_t tag = 0;
    bool dict_off = false;
    std::vector<uint8_t> bytes;  // descriptor and data of the open job
    bool pending_generation = false;
  };

  void end_job(Lane& lane, uint8_t status) {
    if (!lane.open) return;
    lane.open = false;
    std::vector<uint8_t> data(lane.bytes.begin() + 8, lane.bytes.end());
    mbr::EngineOptions options;
    options.lazy_depth = kLazyDepth;
    options.dict_off = lane.dict_off;
    auto frames = mbr::compress_job(data.data(), data.size(), lane.dict_off ? nullptr : image_, options, status);
    for (size_t i = 0; i < frames.size(); i++)
      out_.push_back(mbr::output_frame(lane.tag, uint8_t(i), i + 1 == frames.size(), frames[i]));
  }

  void skip(int l, uint16_t from, uint16_t to) {
    Lane& lane = lanes_[l];
    end_job(lane, 1);
    gaps++;
    std::vector<uint8_t> report(16, 0);
    report[4] = 2 << 5;
    report[5] = 6;
    report.push_back(uint8_t(l));
    report.push_back(uint8_t(lane.generation));
    report.push_back(uint8_t(from >> 8));
    report.push_back(uint8_t(from));
    report.push_back(uint8_t(to >> 8));
    report.push_back(uint8_t(to));
    out_.push_back(report);
  }

  void receive(const std::vector<uint8_t>& bytes) {
    const uint8_t* frame = bytes.data() + 8;
    size_t size = bytes.size() - 8;
    uint32_t fcs = crc32(frame, size - 4);
    if (memcmp(&fcs, frame + size - 4, 4) != 0) {
      fcs_errors++;
      return;
    }
    const uint8_t* header = frame + 14;
    int l = header[1] & 1;
    Lane& lane = lanes_[l];
    if (header[0] == 2) {
      end_job(lane, 2);
      // the new generation waits until the old jobs' frames have left
      lane.pending_generation = true;
      lane.discard = false;
      return;
    }
    if (lane.pending_generation) {
      dropped++;
      return;
    }
    int generation = header[2] & 15;
    uint16_t offset = uint16_t(header[4] << 8 | header[5]);
    int n = header[6] << 8 | header[7];
    bool first = header[1] & 2, last = header[1] & 4;
    if (generation != lane.generation || offset_ahead(lane.expected, offset)) {
      dropped++;
      return;
    }
    if (offset != lane.expected) {
      skip(l, lane.expected, offset);
      lane.expected = offset;
      if (!first) {
        lane.discard = true;
        skip(l, offset, uint16_t(offset + n + 1));
        lane.expected = uint16_t(offset + n + 1);
        return;
      }
    }
    if (lane.discard && !first) {
      skip(l, offset, uint16_t(offset + n + 1));
      lane.expected = uint16_t(offset + n + 1);
      return;
    }
    lane.discard = false;
    committed_frames++;
    lane.expected = uint16_t(offset + n + 1);
    if (first) {
      end_job(lane, 1);
      lane.open = true;
      lane.bytes.clear();
    }
    if (!lane.open) return;
    lane.bytes.insert(lane.bytes.end(), header + 20, header + 20 + n);
    if (first) {
      lane.tag = uint32_t(lane.bytes[0]) << 24 | uint32_t(lane.bytes[1]) << 16 | uint32_t(lane.bytes[2]) << 8 |
                 lane.bytes[3];
      lane.dict_off = lane.bytes[4] & 1;
    }
    if (last) end_job(lane, 0);
  }

  std::optional<std::vector<uint8_t>> transmit() {
    std::vector<uint8_t> header;
    if (out_.empty())
      for (Lane& lane : lanes_)
        if (lane.pending_generation) {
          lane.pending_generation = false;
          lane.generation = (lane.generation + 1) & 15;
        }
    uint8_t report[9];
    report[0] = uint8_t(lanes_[0].generation << 4 | lanes_[1].generation);
    for (int l = 0; l < 2; l++) {
      uint16_t committed = lanes_[l].expected;
      uint16_t limit = uint16_t((committed & ~3) + 8192);
      report[1 + 4 * l] = uint8_t(limit >> 8);
      report[2 + 4 * l] = uint8_t(limit);
      report[3 + 4 * l] = uint8_t(committed >> 8);
      report[4 + 4 * l] = uint8_t(committed);
    }
    if (!out_.empty()) {
      header = out_.front();
      out_.pop_front();
    } else if (reports_on && memcmp(report, last_report_, 9) != 0) {
      header.assign(16, 0);
      header[4] = 1 << 5;
    } else {
      return std::nullopt;
    }
    memcpy(header.data() + 7, report, 9);
    memcpy(last_report_, report, 9);
    Mac host{{0x02, 0x10, 0, 0, 0, 0}}, card{{0x02, 0x20, 0, 0, 0, 0}};
    Mac broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
    return ethernet_frame(committed_frames > 0 ? host : broadcast, card, 0x88B5, header);
  }

  Sim& sim_;
  const mbr::Image* image_;
  RgmiiSink sink_;
  RgmiiSource source_;
  Lane lanes_[2];
  std::deque<std::vector<uint8_t>> out_;
  uint8_t last_report_[9] = {0xFF};
};

void test_crc() {
  const char* text = "123456789";
  uint32_t crc = crc32(reinterpret_cast<const uint8_t*>(text), 9);
  report("crc32", crc == 0xCBF43926, format("crc32(123456789) = %08X", crc));
}

void test_rgmii_loopback(double clock_fraction, bool expect_clean) {
  Sim sim(nullptr);
  Checker checker;
  checker.set_time_source(&sim);
  Wire wire;
  RgmiiSource source(sim, wire.pins(), 95);
  source.clock_fraction = clock_fraction;
  RgmiiSink sink(sim, wire.pins(), checker, "loopback");
  Rng rng(7);
  std::vector<std::vector<uint8_t>> sent, seen;
  int left = 40;
  source.pull = [&]() -> std::optional<std::vector<uint8_t>> {
    if (left == 0) return std::nullopt;
    left--;
    std::vector<uint8_t> payload(size_t(rng.range(1, 1500)));
    for (auto& byte : payload) byte = uint8_t(rng.next());
    auto frame = ethernet_frame(Mac{{1, 2, 3, 4, 5, 6}}, Mac{{7, 8, 9, 10, 11, 12}}, 0x88B5, payload);
    std::vector<uint8_t> wire_bytes = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
    wire_bytes.insert(wire_bytes.end(), frame.begin(), frame.end());
    sent.push_back(wire_bytes);
    return frame;
  };
  sink.on_frame = [&](const std::vector<uint8_t>& bytes, Time, Time) { seen.push_back(bytes); };
  sim.add_agent(&source);
  sim.add_watcher([&] { sink.watch(); });
  source.start(0);
  sim.run_for(600 * US);
  double period = sink.mean_period();
  bool same = sent == seen;
  bool gap_ok = sink.min_gap >= 13 * 8 * NS - 10;
  if (expect_clean) {
    report("rgmii_loopback", same && checker.ok() && gap_ok && std::abs(period / 8000.0 - 1 - 95e-6) < 2e-6,
           format("%zu of %zu frames equal, %llu timing failures, gap %llu ps, period %.3f ps", seen.size(),
                  sent.size(), (unsigned long long)checker.failures(), (unsigned long long)sink.min_gap, period));
  } else {
    report("rgmii_skew_detected", !checker.ok(), "a clock on the data edge passed the setup check");
  }
}

// bit-banged commands against the flash model
void test_flash() {
  Sim sim(nullptr);
  Checker checker;
  uint8_t cs_n = 1, sck = 0, mosi = 0, miso = 0;
  FlashModel flash(sim, {&cs_n, &sck, &mosi, &miso}, checker);
  Rng rng(11);
  std::vector<uint8_t> pattern(4096);
  for (auto& byte : pattern) byte = uint8_t(rng.next());
  flash.write(0x440000 - 100, pattern);
  sim.add_watcher([&] { flash.watch(); });
  Time t = 0;
  auto edge = [&](uint8_t level) {
    t += 20 * NS;
    sim.at(t, [&, level] { sck = level; });
    sim.run_until(t);
  };
  // sends the bytes, then clocks in count bytes; cut_bits ends the selection early
  auto transfer = [&](std::vector<uint8_t> out, size_t count, int cut_bits = -1) {
    std::vector<uint8_t> in;
    t += 50 * NS;
    sim.at(t, [&] { cs_n = 0; });
    sim.run_until(t);
    int sent = 0;
    for (uint8_t byte : out)
      for (int bit = 7; bit >= 0 && sent != cut_bits; bit--, sent++) {
        mosi = (byte >> bit) & 1;
        edge(1);
        edge(0);
      }
    for (size_t i = 0; i < count; i++) {
      uint8_t value = 0;
      for (int bit = 0; bit < 8; bit++) {
        edge(1);
        value = uint8_t(value << 1 | miso);
        edge(0);
      }
      in.push_back(value);
    }
    t += 50 * NS;
    sim.at(t, [&] { cs_n = 1; });
    sim.run_until(t);
    return in;
  };
  auto with_address = [](uint8_t opcode, uint32_t address) {
    return std::vector<uint8_t>{opcode, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)};
  };
  auto read = [&](uint32_t address, size_t count, uint8_t command = 0x03) {
    return transfer(with_address(command, address), count);
  };
  auto wait = [&](Time delay) {
    t += delay;
    sim.run_until(t);
  };
  auto status = [&] { return transfer({FLASH_READ_STATUS}, 1)[0]; };

  bool ok = true;
  std::string why;
  for (int trial = 0; trial < 20 && ok; trial++) {
    uint32_t address = uint32_t(0x440000 - 100 + rng.range(0, 3000));
    size_t count = size_t(rng.range(1, 64));
    auto got = read(address, count);
    for (size_t i = 0; i < count; i++)
      if (got[i] != flash.memory()[address + i]) {
        ok = false;
        why = format("byte %zu at %06X read %02X, holds %02X", i, address, got[i], flash.memory()[address + i]);
        break;
      }
  }
  auto blank = read(0x000010, 4);
  if (blank != std::vector<uint8_t>(4, 0xFF)) ok = false, why = "erased bytes do not read 0xFF";
  report("flash_reference_read", ok && checker.ok(), why.empty() ? checker.first() : why);

  // identity and status
  auto id = transfer({FLASH_READ_ID}, 4);
  uint8_t idle = status();
  report("flash_id_status", id == std::vector<uint8_t>{0x5A, 0x40, 0x18, 0x5A} && idle == FLASH_BP_UPPER_HALF,
         format("ID %02X %02X %02X %02X, status %02X", id[0], id[1], id[2], id[3], idle));

  // a page program wraps within its page and ANDs into the array
  std::vector<uint8_t> data(32);
  for (auto& byte : data) byte = uint8_t(rng.next());
  std::vector<uint8_t> before = flash.memory();
  auto program = with_address(FLASH_PAGE_PROGRAM, 0x43FFF0);
  program.insert(program.end(), data.begin(), data.end());
  transfer(program, 0);
  bool refused_without_enable = flash.ignored_no_write_enable == 1 && flash.memory() == before;
  transfer({FLASH_WRITE_ENABLE}, 0);
  uint8_t enabled = status();
  transfer(program, 0);
  uint8_t busy = status();
  read(0x43FF00, 4);
  uint64_t ignored_read = flash.reads_while_busy;
  wait(flash.page_program_time);
  uint8_t after = status();
  ok = refused_without_enable && enabled == (FLASH_BP_UPPER_HALF | FLASH_WEL) &&
       busy == (FLASH_BP_UPPER_HALF | FLASH_WEL | FLASH_WIP) && ignored_read == 1 && after == FLASH_BP_UPPER_HALF;
  why = format("without WEL %d, status %02X after WREN, %02X while busy, %02X after, %llu reads while busy",
               refused_without_enable, enabled, busy, after, (unsigned long long)ignored_read);
  for (uint32_t i = 0; i < 32 && ok; i++) {
    uint32_t address = 0x43FF00 | ((0xF0 + i) & 0xFF);
    if (flash.memory()[address] != (before[address] & data[i]))
      ok = false, why = format("byte %06X holds %02X, expected %02X", address, flash.memory()[address], before[address] & data[i]);
  }
  for (uint32_t address = 0x43FF10; address < 0x43FFF0 && ok; address++)
    if (flash.memory()[address] != before[address]) ok = false, why = format("byte %06X changed", address);
  if (flash.memory()[0x440000] != before[0x440000]) ok = false, why = "the program went past its page";
  report("flash_page_program_wrap", ok && checker.ok(), why);

  // erase sizes, protection and the write enable each needs
  flash.fill(0x000000, 0x20000, 0x00);
  flash.fill(0x800000, 0x10000, 0x00);
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(with_address(FLASH_SECTOR_ERASE, 0x001234), 0);
  wait(flash.sector_erase_time);
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(with_address(FLASH_BLOCK_ERASE, 0x01FFFF), 0);
  wait(flash.block_erase_time);
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(with_address(FLASH_BLOCK_ERASE, 0x800000), 0);
  uint8_t after_protected = status();
  const std::vector<uint8_t>& memory = flash.memory();
  auto all = [&](uint32_t from, uint32_t size, uint8_t value) {
    for (uint32_t i = 0; i < size; i++)
      if (memory[from + i] != value) return false;
    return true;
  };
  ok = all(0x000000, 0x1000, 0x00) && all(0x001000, 0x1000, 0xFF) && all(0x002000, 0xE000, 0x00) &&
       all(0x010000, 0x10000, 0xFF) && all(0x800000, 0x10000, 0x00) && flash.ignored_protected == 1 &&
       after_protected == FLASH_BP_UPPER_HALF;
  report("flash_erase_protect", ok && checker.ok(),
         format("%llu ignored in the protected half, status %02X after", (unsigned long long)flash.ignored_protected,
                after_protected));

  // a program cut short by CS_N inside a byte never starts
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(program, 0, 32 + 8 * 5 + 3);
  report("flash_cut_command", flash.cut_commands == 1 && !flash.writing() && checker.ok(),
         format("%llu cut commands", (unsigned long long)flash.cut_commands));

  // a power loss leaves a partial erase and a partial program
  flash.fill(0x020000, 0x10000, 0x00);
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(with_address(FLASH_BLOCK_ERASE, 0x020000), 0);
  wait(flash.block_erase_time / 4);
  flash.power_cut();
  size_t erased = flash.cut_done;
  bool partial_erase = erased > 0x3000 && erased < 0x5000 && all(0x020000, uint32_t(erased), 0xFF) &&
                       all(0x020000 + uint32_t(erased), 0x10000 - uint32_t(erased), 0x00) && status() == FLASH_BP_UPPER_HALF;
  std::vector<uint8_t> zeros(256, 0x00);
  auto whole_page = with_address(FLASH_PAGE_PROGRAM, 0x030000);
  whole_page.insert(whole_page.end(), zeros.begin(), zeros.end());
  transfer({FLASH_WRITE_ENABLE}, 0);
  transfer(whole_page, 0);
  wait(flash.page_program_time / 2);
  flash.power_cut();
  size_t programmed = flash.cut_done;
  bool partial_program = programmed > 100 && programmed < 156 && all(0x030000, uint32_t(programmed), 0x00) &&
                         all(0x030000 + uint32_t(programmed), 256 - uint32_t(programmed), 0xFF);
  report("flash_power_cut", partial_erase && partial_program && checker.ok(),
         format("%zu bytes erased of 65536 at a quarter, %zu programmed of 256 at half", erased, programmed));

  // a part held busy answers only READ STATUS
  flash.hold_busy(t + 10 * US);
  uint8_t held = status();
  read(0x000000, 1);
  wait(10 * US);
  report("flash_held_busy", (held & FLASH_WIP) && !(status() & FLASH_WIP) && flash.reads_while_busy == 2,
         format("status %02X while held, %llu reads while busy", held, (unsigned long long)flash.reads_while_busy));

  read(0x000000, 2, 0x0B);
  report("flash_bad_command_detected", flash.bad_commands == 1 && !checker.ok(), "FAST_READ was not flagged");
}

// register slave of the board-controller protocol, as a reference for the master model
void test_board_spi() {
  Sim sim(nullptr);
  uint8_t cs_n = 1, sck = 0, mosi = 0, miso = 0;
  BoardSpi spi(sim, {&cs_n, &sck, &mosi, &miso});
  std::map<uint16_t, uint32_t> registers = {{0x0000, 0x4D420001}, {0x0004, 0xF0}};
  uint8_t last_sck = 0, last_cs = 1;
  int bit = 0;
  uint64_t in = 0, out = 0;
  sim.add_watcher([&] {
    if (cs_n != last_cs) {
      last_cs = cs_n;
      if (!cs_n) bit = 0, in = 0, out = 0;
    }
    if (sck == last_sck) return;
    last_sck = sck;
    if (cs_n) return;
    if (sck) {
      in = in << 1 | mosi;
      bit++;
      if (bit == 24 && (in >> 16) == 0x01) {
        uint16_t address = uint16_t(in);
        auto found = registers.find(address);
        out = found == registers.end() ? uint64_t(2) << 32 : found->second;
      }
      if (bit == 56 && (in >> 48) == 0x02) {
        uint16_t address = uint16_t(in >> 32);
        registers[address] = uint32_t(in);
        out = 0;
      }
    } else if (bit >= 24) {
      // status and data shift out from the falling edge after the address
      int index = bit - 24;
      bool read = (in >> (bit - 8)) == 0x01;
      if (read)
        miso = uint8_t((out >> (39 - index)) & 1);
      else
        miso = bit >= 56 ? uint8_t((out >> (7 - (bit - 56))) & 1) : 0;
      sim.touch();
    }
  });
  sim.add_agent(&spi);
  uint8_t status = 0xEE;
  uint32_t id = spi.read(0x0000, &status);
  bool ok = id == 0x4D420001 && status == 0;
  uint8_t write_status = spi.write(0x0014, 0x0000002A);
  uint32_t back = spi.read(0x0014, &status);
  ok = ok && write_status == 0 && back == 0x2A && status == 0;
  spi.read(0x0999, &status);
  ok = ok && status == 2;
  report("board_spi_master", ok, format("id %08X, readback %08X, status %02X", id, back, status));
}

void test_mdio() {
  Sim sim(nullptr);
  Checker checker;
  uint8_t mdc = 0, card_out = 1, card_drive = 0, phy_low = 0, bus = 1;
  MdioBus phys(sim, {&mdc, &bus, &phy_low}, checker, "mdio", {1, 2});
  phys.output_delay = 50 * NS;
  Time t = 0;
  auto settle = [&] { bus = uint8_t((card_drive ? card_out : 1) & (phy_low ? 0 : 1)); };
  sim.add_watcher([&] { settle(); });
  sim.add_watcher([&] { phys.watch(); });
  auto clock_bit = [&](int value, bool drive) -> int {
    card_drive = drive;
    card_out = uint8_t(value);
    settle();
    t += 200 * NS;
    sim.at(t, [&] { mdc = 1; });
    sim.run_until(t);
    int seen = bus;
    t += 200 * NS;
    sim.at(t, [&] { mdc = 0; });
    sim.run_until(t);
    settle();
    return seen;
  };
  auto frame = [&](bool read, int phy, int reg, uint16_t data) -> uint16_t {
    for (int i = 0; i < 32; i++) clock_bit(1, true);
    uint32_t head = 0x1u << 12 | uint32_t(read ? 2 : 1) << 10 | uint32_t(phy) << 5 | uint32_t(reg);
    for (int i = 13; i >= 0; i--) clock_bit((head >> i) & 1, true);
    uint16_t value = 0;
    if (read) {
      clock_bit(1, false);
      int zero = clock_bit(1, false);
      if (zero != 0) value = 0xDEAD;
      for (int i = 0; i < 16; i++) value = uint16_t(value << 1 | clock_bit(1, false));
    } else {
      clock_bit(1, true);
      clock_bit(0, true);
      for (int i = 15; i >= 0; i--) clock_bit((data >> i) & 1, true);
    }
    card_drive = false;
    return value;
  };
  uint16_t id_one = frame(true, 1, 3, 0), id_two = frame(true, 2, 3, 0);
  frame(false, 2, 0, 0x1234);
  uint16_t back = frame(true, 2, 0, 0);
  uint16_t absent = frame(true, 5, 0, 0);
  bool ok = id_one == 0x5C01 && id_two == 0x5C02 && back == 0x1234 && absent == 0xFFFF && phys.writes == 1;
  report("mdio_phy_model", ok && checker.ok(),
         format("ids %04X %04X, readback %04X, absent %04X", id_one, id_two, back, absent));
}

void test_host_loopback(int mode) {
  bool with_errors = mode == 1;
  Sim sim(nullptr);
  Checker checker;
  checker.set_time_source(&sim);
  mbr::Image image = test_image(0);
  Wire to_card, to_host;
  CardStub card(sim, checker, &image, to_card, to_host);
  HostConfig config;
  config.min_lane_data = 40;
  config.max_lane_data = 1480;
  config.lane_timeout = 100 * US;
  config.end_wait = 200 * US;
  Host host(sim, 0, config, checker, 3);
  RgmiiSource source(sim, to_card.pins(), -30);
  RgmiiSink sink(sim, to_host.pins(), checker, "host");
  source.pull = [&] { return host.pull(); };
  sink.on_frame = [&](const std::vector<uint8_t>& bytes, Time a, Time b) { host.on_card_frame(bytes, a, b); };
  sim.add_agent(&source);
  sim.add_watcher([&] { sink.watch(); });
  source.start(100);
  std::function<void()> tick = [&] {
    host.tick();
    sim.after(2 * US, tick);
  };
  sim.after(2 * US, tick);

  int checked = 0, mismatched = 0;
  std::string first_bad;
  host.on_job_end = [&](Job& job) {
    Verdict verdict = check_job(job, {&image});
    checked++;
    if (!verdict.ok) {
      mismatched++;
      if (first_bad.empty()) first_bad = verdict.reason;
    }
  };
  Rng rng(5);
  int frames_to_corrupt = with_errors ? 6 : 0;
  if (with_errors) {
    host.corrupt = [&](const Job&, int, bool, bool) {
      if (frames_to_corrupt > 0 && rng.chance(0.05)) {
        frames_to_corrupt--;
        return true;
      }
      return false;
    };
  }
  if (mode == 2) {
    host.corrupt = [&](const Job& job, int, bool, bool last) { return last && job.id == 40 && job.attempt == 0; };
  }
  // up to three transmit resets, each while several frames wait, so that some jobs lose frames in the middle
  size_t transmit_dropped = 0;
  int transmit_resets = 0;
  std::function<void()> transmit_check = [&] {
    if (card.waiting() >= 4) {
      transmit_dropped += card.transmit_reset(2);
      host.transmit_reset(sim.now());
      transmit_resets++;
    }
    if (transmit_resets < 3) sim.after(7 * US, transmit_check);
  };
  if (mode == 3) sim.after(50 * US, transmit_check);
  for (int i = 0; i < 40; i++) {
    auto data = make_content(rng, Content(rng.range(0, 5)), size_t(rng.range(1, 6000)));
    host.submit(data, rng.chance(0.2));
  }
  bool settled = sim.run_until([&] { return host.quiet(); }, 20 * MS);
  std::set<uint64_t> origins;
  for (auto& entry : host.jobs)
    if (entry.second->state == JobState::Ended && (entry.second->status & 0x7F) == 0) origins.insert(entry.second->origin);
  bool ok = settled && checker.ok() && mismatched == 0 && origins.size() == 40 && host.jobs_complete == 40;
  std::string why = format("%llu of 40 complete, %llu failed, %d mismatched (%s), %s, gaps %zu, resets %llu",
                           (unsigned long long)host.jobs_complete, (unsigned long long)host.jobs_failed,
                           mismatched, first_bad.c_str(), checker.first().c_str(), host.gap_reports.size(),
                           (unsigned long long)host.lane(0).resets + host.lane(1).resets);
  if (mode == 2) ok = ok && host.lane(0).resets + host.lane(1).resets == 1 && host.generation_changes.size() == 1;
  if (mode == 3) {
    why += format(", %d transmit resets dropped %zu frames, %llu jobs lost output, %llu later frames ignored",
                  transmit_resets, transmit_dropped, (unsigned long long)host.transmit_lost_jobs,
                  (unsigned long long)host.transmit_lost_frames);
    ok = ok && transmit_resets >= 1 && host.transmit_lost_jobs > 0 && host.transmit_lost_frames > 0;
  }
  const char* names[] = {"host_loopback", "host_loopback_errors", "host_loopback_lane_timeout",
                         "host_loopback_transmit_reset"};
  report(names[mode], ok, why);
  if (ok) printf("  %s\n", why.c_str());
  if (!ok)
    for (auto& entry : host.jobs) {
      Job& job = *entry.second;
      printf("  job %llu origin %llu tag %08X state %d status %02X count %u/%zu frames %zu first %04X end %04X reason %s\n",
             (unsigned long long)job.id, (unsigned long long)job.origin, job.tag, int(job.state), job.status, job.count,
             job.data.size(), job.frames.size(), job.first_offset, job.end_offset, job.fail_reason.c_str());
      for (auto& frame : job.frames) printf("     frame %04X +%d%s\n", frame.offset, frame.size, frame.corrupted ? " bad" : "");
    }
  if (!ok)
    for (auto& gap : host.gap_reports) printf("  gap lane %d gen %d %04X..%04X\n", gap.lane, gap.generation, gap.from, gap.to);
}

// the stimuli must reach what the top-level tests claim they reach
void test_stimuli() {
  Rng rng(21);
  int longest = 0;
  for (int i = 0; i < 3; i++) {
    auto data = far_match_content(rng, 8800);
    mbr::EngineOptions options;
    options.lazy_depth = kLazyDepth;
    options.dict_off = true;
    longest = std::max(longest, longest_distance(mbr::compress_job(data.data(), data.size(), nullptr, options)));
  }
  report("far_match_stimulus", longest == 8096, format("longest distance %d", longest));

  mbr::Image images[3] = {test_image(0), test_image(1), test_image(2)};
  int differ = 0, trials = 20;
  uint64_t dict_copies = 0;
  for (int i = 0; i < trials; i++) {
    auto data = make_content(rng, Content::Mixed, 2000);
    mbr::EngineOptions options;
    options.lazy_depth = kLazyDepth;
    mbr::EngineStats stats;
    auto a = mbr::compress_job(data.data(), data.size(), &images[0], options, 0, &stats);
    auto b = mbr::compress_job(data.data(), data.size(), &images[1], options);
    auto c = mbr::compress_job(data.data(), data.size(), &images[2], options);
    dict_copies += stats.dict_copies;
    if (a != b && b != c && a != c) differ++;
  }
  report("image_variants_differ", differ >= trials * 3 / 4 && dict_copies > 0,
         format("%d of %d jobs differ between all three images, %llu dictionary copies", differ, trials,
                (unsigned long long)dict_copies));
}

// the job check must reject a flipped byte, a wrong image, a wrong status and a short count
void test_job_check() {
  Rng rng(9);
  mbr::Image image = test_image(0), other = test_image(2);
  Job job;
  job.data = make_content(rng, Content::Markup, 3000);
  mbr::EngineOptions options;
  options.lazy_depth = kLazyDepth;
  job.out_frames = mbr::compress_job(job.data.data(), job.data.size(), &image, options);
  job.status = 0;
  job.count = uint32_t(job.data.size());
  bool clean = check_job(job, {&image}).ok;
  bool wrong_image = !check_job(job, {&other}).ok && !check_job(job, {nullptr}).ok;
  Job flipped = job;
  flipped.out_frames[0][5] ^= 0x10;
  bool flip = !check_job(flipped, {&image}).ok;
  Job status = job;
  status.status = 0x04;
  bool bad_status = !check_job(status, {&image}).ok;
  Job short_count = job;
  short_count.count -= 1;
  bool count = !check_job(short_count, {&image}).ok;
  report("job_check", clean && wrong_image && flip && bad_status && count,
         format("clean %d, wrong image %d, flip %d, status %d, count %d", clean, wrong_image, flip, bad_status, count));
}

}  // namespace

int main() {
  test_job_check();
  test_stimuli();
  test_crc();
  test_rgmii_loopback(0.5, true);
  test_rgmii_loopback(0.0, false);
  test_flash();
  test_board_spi();
  test_mdio();
  test_host_loopback(0);
  test_host_loopback(1);
  test_host_loopback(2);
  test_host_loopback(3);
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
