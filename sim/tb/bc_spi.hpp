#pragma once

#include <deque>

#include "flash.hpp"

namespace tb {

enum AccessStatus : uint8_t {
  ACCESS_DONE = 0x00,
  ACCESS_IN_RESET = 0x01,
  ACCESS_NO_REGISTER = 0x02,
  ACCESS_MALFORMED = 0x03,
  ACCESS_NO_ANSWER = 0xFF,
};

struct Access {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  uint8_t status = ACCESS_NO_ANSWER;
  Time started = 0;
  Time ended = 0;
};

// board-controller SPI master, mode 0
class BoardSpi : public Agent {
 public:
  BoardSpi(Sim& sim, SpiPins pins, Time half_period = 50 * NS);

  void fire(Time now) override;

  // queues one access; done is called when CS_N rises
  void queue(bool write, uint16_t address, uint32_t data, std::function<void(const Access&)> done,
             int cut_after_bits = -1);
  bool idle() const { return !active_ && pending_.empty(); }

  // blocking calls that run the simulation until the access ends
  uint32_t read(uint16_t address, uint8_t* status = nullptr);
  uint8_t write(uint16_t address, uint32_t data);

  Time half_period;
  Time gap = 200 * NS;
  uint64_t accesses = 0;

 private:
  struct Transfer {
    Access access;
    std::vector<uint8_t> out;
    int bits;
    std::function<void(const Access&)> done;
  };

  void begin(Time now);
  void finish();

  Sim& sim_;
  SpiPins pins_;
  std::deque<Transfer> pending_;
  bool active_ = false;
  Transfer current_;
  int bit_ = 0;
  int phase_ = 0;
  std::vector<uint8_t> in_;
  Time free_at_ = 0;
};

enum WindowRegister : uint16_t {
  REG_FLASH_CMD = 0x0040,
  REG_FLASH_ADDR = 0x0044,
  REG_FLASH_DATA = 0x0048,
  REG_FLASH_STATUS = 0x004C,
};

enum WindowResult : int {
  WINDOW_ACCEPTED = 0,
  WINDOW_OPCODE = 1,
  WINDOW_GUARD = 2,
  WINDOW_LOADER = 3,
  WINDOW_COUNT = 4,
  WINDOW_BUSY = 5,
};

enum FlashOwner : int { OWNER_IDLE = 0, OWNER_LOADER = 1, OWNER_WINDOW = 2 };

struct WindowStatus {
  explicit WindowStatus(uint32_t value = 0) : raw(value) {}
  bool busy() const { return raw & 1; }
  int owner() const { return int(raw >> 1) & 3; }
  int result() const { return int(raw >> 4) & 7; }
  uint8_t flash_status() const { return uint8_t(raw >> 8); }
  int pointer() const { return int(raw >> 16) & 0x3F; }
  std::string describe() const;
  uint32_t raw;
};

inline uint32_t flash_command(uint8_t opcode, int count, bool go) {
  return (go ? 1u << 31 : 0) | uint32_t(count & 0x1FF) << 8 | opcode;
}

// the board controller's use of the flash window; a failed step fails the checker and returns false
class FlashWindow {
 public:
  FlashWindow(Sim& sim, BoardSpi& spi, Checker& checker) : sim_(sim), spi_(spi), checker_(checker) {}

  WindowStatus status();
  // FLASH_ADDR, then FLASH_CMD with go; the result field of FLASH_STATUS right after
  int start(uint8_t opcode, uint32_t address, int count);
  bool wait(Time timeout = 2 * MS);
  bool run(uint8_t opcode, uint32_t address, int count);
  // the page buffer from word 0, through FLASH_CMD with go clear
  bool put(uint8_t opcode, int count, const std::vector<uint8_t>& bytes);
  std::vector<uint8_t> get(uint8_t opcode, int count);

  uint8_t read_status();
  bool wait_ready(Time timeout);
  bool program(uint32_t address, const std::vector<uint8_t>& bytes);
  bool erase(uint8_t opcode, uint32_t address);
  std::vector<uint8_t> read(uint32_t address, int count);
  std::vector<uint8_t> read_id(int count);

  Time ready_timeout = 5 * MS;

 private:
  bool access(bool write, uint16_t address, uint32_t data, uint32_t* value);

  Sim& sim_;
  BoardSpi& spi_;
  Checker& checker_;
};

}  // namespace tb
