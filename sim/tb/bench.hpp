#pragma once

#include <map>
#include <memory>

#include "bc_spi.hpp"
#include "content.hpp"
#include "flash.hpp"
#include "host.hpp"
#include "mdio.hpp"
#include "verify.hpp"

class VerilatedContext;
class Vtb_top;

namespace tb {

enum Register : uint16_t {
  REG_ID = 0x0000,
  REG_CONTROL = 0x0004,
  REG_STATUS = 0x0008,
  REG_JOB_TIMEOUT = 0x000C,
  REG_IRQ_STATUS = 0x0010,
  REG_IRQ_ENABLE = 0x0014,
  REG_MDIO_CMD = 0x0020,
  REG_MDIO_DATA = 0x0024,
  REG_LOAD_STATUS = 0x0018,
  REG_PHY_CONTROL = 0x0028,
  REG_ABORT_GAP = 0x0030,
  REG_ABORT_RESET = 0x0034,
  REG_ABORT_TIMEOUT = 0x0038,
  REG_ABORT_CLOCK = 0x003C,
};

inline uint16_t port_register(int port, int offset) { return uint16_t(0x0100 + 0x40 * port + offset); }
inline uint16_t engine_register(int engine, int offset) { return uint16_t(0x0400 + 0x20 * engine + offset); }

enum PortRegister : int {
  PORT_MAC_HI = 0x00,
  PORT_MAC_LO = 0x04,
  RX_FRAMES = 0x08,
  RX_FCS_ERRORS = 0x0C,
  RX_DROPPED = 0x10,
  RX_GAPS = 0x14,
  TX_FRAMES = 0x18,
  TX_CREDIT_FRAMES = 0x1C,
  CLOCK_LOSSES = 0x20,
  LANE_STATE = 0x24,
  JOB_BINDS = 0x28,
  GAP_REPORTS = 0x2C,
  RX_LANE_RESETS = 0x30,
};

enum EngineRegister : int {
  ENG_JOBS = 0x00,
  ENG_BYTES = 0x04,
  ENG_STALL_VERIFY = 0x08,
  ENG_STALL_INPUT = 0x0C,
  ENG_STALL_OUTPUT = 0x10,
  ENG_STALL_JOB = 0x14,
};

// how the flash is filled before the card boots
enum class Boot { Dictionary, Golden, GoldenHeader, GoldenVerify, CorruptGolden, NoDictionary };
const char* boot_name(Boot boot);

class VerilatedDut : public Dut {
 public:
  VerilatedDut(VerilatedContext* context, Vtb_top* top);
  void set_time(Time t) override;
  void eval() override;
  Time next_event() override;

 private:
  VerilatedContext* context_;
  Vtb_top* top_;
  uint64_t scale_ = 1;
};

class Oscillator : public Agent {
 public:
  Oscillator(uint8_t* pin, Time half) : pin_(pin), half_(half) { next = half; }
  void fire(Time now) override {
    *pin_ ^= 1;
    next = now + half_;
  }

 private:
  uint8_t* pin_;
  Time half_;
};

struct BenchOptions {
  double ppm[4] = {-90, -30, 40, 95};
  HostConfig host;
  uint64_t seed = 1;
  std::string trace_path;
  Time trace_from = 0;  // ps of simulated time before the waveform starts
  std::string inject;  // a planted fault that some check must catch
};

class Bench {
 public:
  explicit Bench(const BenchOptions& options);
  ~Bench();

  // fills the flash, releases the board reset, waits for the loader and brings the ports up
  bool boot(Boot kind);
  // the same after a board reset in mid-traffic, with the flash as it is
  bool bring_up(Time load_timeout);
  void reseed(uint64_t seed);

  // register access, failing the test on an unexpected status
  uint32_t read(uint16_t address, uint8_t expect = ACCESS_DONE);
  void write(uint16_t address, uint32_t data, uint8_t expect = ACCESS_DONE);

  // the dictionaries a job may have used, one entry per reload; null means off
  void set_dictionary(std::vector<const mbr::Image*> candidates);
  uint8_t expected_dictionary_state = 1;
  uint8_t expected_load_status = 0x01;  // LOAD_STATUS after the boot

  bool wait_quiet(Time timeout);
  void check_wire();  // inter-frame gap and TXC period of the card's output
  bool all_complete();  // every submitted job, or its resend, completed and matched
  std::string traffic_summary() const;
  void finish_trace();

  Host& host(int port) { return *hosts[port]; }

  VerilatedContext* context;
  Vtb_top* top;
  std::unique_ptr<VerilatedDut> dut;
  Sim sim;
  Checker checker;
  std::unique_ptr<Oscillator> oscillator;
  std::unique_ptr<RgmiiSource> sources[4];
  std::unique_ptr<RgmiiSink> sinks[4];
  std::unique_ptr<Host> hosts[4];
  std::unique_ptr<FlashModel> flash;
  std::unique_ptr<BoardSpi> spi;
  std::unique_ptr<MdioBus> mdio_left, mdio_right;

  std::vector<mbr::Image> images;
  std::vector<std::vector<uint8_t>> image_bytes;
  std::vector<std::vector<const mbr::Image*>> epochs;

  uint64_t jobs_checked = 0, jobs_mismatched = 0;
  std::map<int, uint64_t> image_used;
  std::function<void(Job&, const Verdict&)> on_checked;
  bool follow_phy_reset = true;
  int engines = 0;  // engines that answer at their ENG_JOBS address
  bool phy_powered[4] = {};
  Time load_time = 0;
  Time engine_idle_time[8] = {};  // how long each engine's job_idle was high
  BenchOptions options;

 private:
  struct Ticker : Agent {
    Bench* bench = nullptr;
    void fire(Time now) override {
      for (auto& host_model : bench->hosts) host_model->tick();
      next = now + 2 * US;
    }
  };

  void check(Job& job);
  std::unique_ptr<Ticker> ticker;
  Time idle_sampled_ = 0;
  uint8_t idle_previous_ = 0;
};

std::vector<uint8_t> corrupt_crc(std::vector<uint8_t> image);
std::vector<uint8_t> corrupt_magic(std::vector<uint8_t> image);
// a verify list entry with a 5-byte suffix, under a correct CRC
std::vector<uint8_t> verify_outside_format(std::vector<uint8_t> image);

}  // namespace tb
