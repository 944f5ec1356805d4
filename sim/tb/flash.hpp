#pragma once

#include <map>

#include "sim_core.hpp"

namespace tb {

struct SpiPins {
  uint8_t* cs_n;
  uint8_t* sck;
  uint8_t* mosi;
  uint8_t* miso;
};

enum FlashOpcode : uint8_t {
  FLASH_PAGE_PROGRAM = 0x02,
  FLASH_READ = 0x03,
  FLASH_READ_STATUS = 0x05,
  FLASH_WRITE_ENABLE = 0x06,
  FLASH_SECTOR_ERASE = 0x20,
  FLASH_READ_ID = 0x9F,
  FLASH_BLOCK_ERASE = 0xD8,
};

enum FlashStatusBit : uint8_t {
  FLASH_WIP = 0x01,
  FLASH_WEL = 0x02,
  // BP2 and BP1 set, TB clear: the upper half of a 128 Mbit array
  FLASH_BP_UPPER_HALF = 0x18,
};

// SPI NOR flash, 128 Mbit, mode 0
class FlashModel {
 public:
  static constexpr uint32_t SIZE = 16 << 20;
  static constexpr uint32_t PAGE = 256;
  static constexpr uint32_t SECTOR = 4096;
  static constexpr uint32_t BLOCK = 65536;
  static constexpr uint32_t PROTECTED_FROM = 0x800000;
  // the JEDEC ID that the model answers, repeated while SCK runs
  static constexpr uint8_t ID[3] = {0x5A, 0x40, 0x18};

  FlashModel(Sim& sim, SpiPins pins, Checker& checker);

  void watch();
  void write(uint32_t address, const std::vector<uint8_t>& bytes);
  void fill(uint32_t address, uint32_t size, uint8_t value);
  bool load_file(const std::string& path);
  const std::vector<uint8_t>& memory();
  uint8_t status();

  // program and erase times, far below a real part's so that runs stay short
  Time page_program_time = 20 * US;
  Time sector_erase_time = 60 * US;
  Time block_erase_time = 200 * US;
  bool protection = true;

  // WIP reads 1 until then, whatever runs
  void hold_busy(Time until) { held_until_ = until; }
  // power fails: a program or erase in progress stops part way, the write enable is lost
  void power_cut();
  bool writing();

  struct Command {
    uint8_t opcode = 0;
    uint32_t address = 0;
    int bits = 0;
    size_t data_bytes = 0;
    Time start = 0, end = 0;
  };
  std::vector<Command> log;  // every selection with at least one opcode bit, at CS_N rise
  bool selected() const { return selected_; }
  bool reading() const { return mode_ == Mode::Read; }
  uint32_t read_address() const { return address_; }
  uint8_t opcode() const { return opcode_; }
  size_t data_received() const { return data_.size(); }

  uint64_t commands = 0;
  uint64_t reads = 0;
  uint64_t bytes_read = 0;
  uint64_t bad_commands = 0;
  uint64_t cut_commands = 0;
  uint64_t ignored_busy = 0;
  uint64_t reads_while_busy = 0;
  uint64_t ignored_protected = 0;
  uint64_t ignored_no_write_enable = 0;
  uint64_t programs = 0;
  uint64_t erases = 0;
  uint64_t power_cuts = 0;
  size_t cut_done = 0, cut_total = 0;  // bytes of the last cut operation that completed
  uint32_t last_address = 0;
  Time min_sck_period = NEVER;
  Time last_deselect = 0;

 private:
  enum class Mode { Opcode, Address, Read, Status, Id, Data, Done, Ignore };
  struct Operation {
    bool active = false;
    bool erase = false;
    uint32_t address = 0;  // first byte of an erase, the page start of a program
    uint32_t size = 0;
    uint32_t offset = 0;   // first programmed byte within the page
    std::vector<uint8_t> data;
    Time start = 0, end = 0;
  };

  void settle();
  void apply(size_t count);
  void deselect();
  void begin_operation(bool erase, uint32_t address, uint32_t size, Time duration);

  Sim& sim_;
  SpiPins pins_;
  Checker& checker_;
  std::vector<uint8_t> memory_;
  uint8_t last_cs_n_ = 1;
  uint8_t last_sck_ = 0;
  Time last_rise_ = 0;
  bool selected_ = false;
  Mode mode_ = Mode::Opcode;
  int bits_in_ = 0;
  uint32_t shift_in_ = 0;
  uint8_t opcode_ = 0;
  uint32_t address_ = 0;
  uint32_t command_address_ = 0;
  int bit_out_ = 0;
  uint8_t byte_out_ = 0;
  int id_index_ = 0;
  std::vector<uint8_t> data_;
  Time selected_at_ = 0;
  bool write_enable_ = false;
  Time held_until_ = 0;
  Operation operation_;
};

}  // namespace tb
