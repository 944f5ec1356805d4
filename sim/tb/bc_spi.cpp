#include "bc_spi.hpp"

#include <algorithm>

namespace tb {

BoardSpi::BoardSpi(Sim& sim, SpiPins pins, Time half) : half_period(half), sim_(sim), pins_(pins) {
  *pins_.cs_n = 1;
  *pins_.sck = 0;
  *pins_.mosi = 0;
}

void BoardSpi::queue(bool write, uint16_t address, uint32_t data,
                     std::function<void(const Access&)> done, int cut_after_bits) {
  Transfer transfer;
  transfer.access.write = write;
  transfer.access.address = address;
  transfer.access.data = write ? data : 0;
  transfer.out = {uint8_t(write ? 0x02 : 0x01), uint8_t(address >> 8), uint8_t(address)};
  if (write)
    for (int i = 3; i >= 0; i--) transfer.out.push_back(uint8_t(data >> (8 * i)));
  while (transfer.out.size() < 8) transfer.out.push_back(0);
  transfer.bits = cut_after_bits >= 0 ? std::min(cut_after_bits, 64) : 64;
  transfer.done = std::move(done);
  pending_.push_back(std::move(transfer));
  if (!active_ && next == NEVER) next = std::max(sim_.now(), free_at_);
}

void BoardSpi::begin(Time now) {
  current_ = std::move(pending_.front());
  pending_.pop_front();
  current_.access.started = now;
  active_ = true;
  bit_ = 0;
  in_.assign(8, 0);
  *pins_.cs_n = 0;
  *pins_.sck = 0;
  *pins_.mosi = current_.bits > 0 ? (current_.out[0] >> 7) & 1 : 0;
  phase_ = 1;
  next = now + half_period;
}

void BoardSpi::finish() {
  Access& access = current_.access;
  access.ended = sim_.now();
  if (current_.bits == 64) {
    if (access.write) {
      access.status = in_[7];
    } else {
      access.status = in_[3];
      access.data = uint32_t(in_[4]) << 24 | uint32_t(in_[5]) << 16 | uint32_t(in_[6]) << 8 | in_[7];
    }
  }
  accesses++;
  active_ = false;
  if (current_.done) current_.done(access);
}

void BoardSpi::fire(Time now) {
  switch (phase_) {
    case 0:
      if (pending_.empty()) {
        next = NEVER;
        return;
      }
      begin(now);
      return;
    case 1:
      *pins_.sck = 1;
      in_[bit_ / 8] |= uint8_t((*pins_.miso & 1) << (7 - bit_ % 8));
      bit_++;
      phase_ = 2;
      next = now + half_period;
      return;
    case 2:
      *pins_.sck = 0;
      if (bit_ < current_.bits) {
        *pins_.mosi = (current_.out[bit_ / 8] >> (7 - bit_ % 8)) & 1;
        phase_ = 1;
      } else {
        phase_ = 3;
      }
      next = now + half_period;
      return;
    default:
      *pins_.cs_n = 1;
      *pins_.mosi = 0;
      phase_ = 0;
      // CS_N stays high for at least half an SCK period between transactions
      free_at_ = now + std::max(gap, half_period);
      next = free_at_;
      finish();
      if (pending_.empty() && !active_) next = NEVER;
      return;
  }
}

uint32_t BoardSpi::read(uint16_t address, uint8_t* status) {
  Access result;
  bool done = false;
  queue(false, address, 0, [&](const Access& access) {
    result = access;
    done = true;
  });
  sim_.run_until([&] { return done; }, 1 * MS);
  if (status) *status = result.status;
  return result.data;
}

uint8_t BoardSpi::write(uint16_t address, uint32_t data) {
  Access result;
  bool done = false;
  queue(true, address, data, [&](const Access& access) {
    result = access;
    done = true;
  });
  sim_.run_until([&] { return done; }, 1 * MS);
  return result.status;
}

std::string WindowStatus::describe() const {
  return format("FLASH_STATUS %08X (busy %d, owner %d, result %d, flash status %02X, pointer %d)", raw, busy(), owner(),
                result(), flash_status(), pointer());
}

bool FlashWindow::access(bool write, uint16_t address, uint32_t data, uint32_t* value) {
  uint8_t status = ACCESS_NO_ANSWER;
  if (write) {
    status = spi_.write(address, data);
  } else {
    uint32_t read = spi_.read(address, &status);
    if (value) *value = read;
  }
  if (status == ACCESS_DONE) return true;
  checker_.fail(format("window %s of %04X: access status %02X", write ? "write" : "read", address, status));
  return false;
}

WindowStatus FlashWindow::status() {
  uint32_t value = 0;
  access(false, REG_FLASH_STATUS, 0, &value);
  return WindowStatus(value);
}

int FlashWindow::start(uint8_t opcode, uint32_t address, int count) {
  if (!access(true, REG_FLASH_ADDR, address, nullptr)) return -1;
  if (!access(true, REG_FLASH_CMD, flash_command(opcode, count, true), nullptr)) return -1;
  return status().result();
}

bool FlashWindow::wait(Time timeout) {
  Time end = sim_.now() + timeout;
  WindowStatus now = status();
  while (now.busy() && sim_.now() < end) now = status();
  if (!now.busy()) return true;
  checker_.fail(format("window still busy %.0f us after a go, %s", timeout / 1e6, now.describe().c_str()));
  return false;
}

bool FlashWindow::run(uint8_t opcode, uint32_t address, int count) {
  int result = start(opcode, address, count);
  if (result != WINDOW_ACCEPTED) {
    checker_.fail(format("window refused opcode %02X at %06X, %d bytes, with result %d", opcode, address, count, result));
    return false;
  }
  return wait();
}

bool FlashWindow::put(uint8_t opcode, int count, const std::vector<uint8_t>& bytes) {
  if (!access(true, REG_FLASH_CMD, flash_command(opcode, count, false), nullptr)) return false;
  for (size_t i = 0; i < bytes.size(); i += 4) {
    uint32_t word = 0;
    for (size_t k = 0; k < 4; k++) word |= uint32_t(i + k < bytes.size() ? bytes[i + k] : 0) << (24 - 8 * k);
    if (!access(true, REG_FLASH_DATA, word, nullptr)) return false;
  }
  return true;
}

std::vector<uint8_t> FlashWindow::get(uint8_t opcode, int count) {
  std::vector<uint8_t> bytes;
  if (!access(true, REG_FLASH_CMD, flash_command(opcode, count, false), nullptr)) return bytes;
  while (bytes.size() < size_t(count)) {
    uint32_t word = 0;
    if (!access(false, REG_FLASH_DATA, 0, &word)) return bytes;
    for (int k = 0; k < 4 && bytes.size() < size_t(count); k++) bytes.push_back(uint8_t(word >> (24 - 8 * k)));
  }
  return bytes;
}

uint8_t FlashWindow::read_status() {
  if (!run(FLASH_READ_STATUS, 0, 0)) return 0xFF;
  return status().flash_status();
}

bool FlashWindow::wait_ready(Time timeout) {
  Time end = sim_.now() + timeout;
  uint8_t flash_status = read_status();
  while ((flash_status & 1) && sim_.now() < end) flash_status = read_status();
  if (!(flash_status & 1)) return true;
  checker_.fail(format("flash status %02X: write in progress %.0f us after the command", flash_status, timeout / 1e6));
  return false;
}

bool FlashWindow::program(uint32_t address, const std::vector<uint8_t>& bytes) {
  return run(FLASH_WRITE_ENABLE, 0, 0) && put(FLASH_PAGE_PROGRAM, int(bytes.size()), bytes) && run(FLASH_PAGE_PROGRAM, address, int(bytes.size())) &&
         wait_ready(ready_timeout);
}

bool FlashWindow::erase(uint8_t opcode, uint32_t address) {
  return run(FLASH_WRITE_ENABLE, 0, 0) && run(opcode, address, 0) && wait_ready(ready_timeout);
}

std::vector<uint8_t> FlashWindow::read(uint32_t address, int count) {
  if (!run(FLASH_READ, address, count)) return {};
  return get(FLASH_READ, count);
}

std::vector<uint8_t> FlashWindow::read_id(int count) {
  if (!run(FLASH_READ_ID, 0, count)) return {};
  return get(FLASH_READ_ID, count);
}

}  // namespace tb
