#include "flash.hpp"

#include <fstream>

namespace tb {

FlashModel::FlashModel(Sim& sim, SpiPins pins, Checker& checker)
    : sim_(sim), pins_(pins), checker_(checker), memory_(SIZE, 0xFF) {}

void FlashModel::write(uint32_t address, const std::vector<uint8_t>& bytes) {
  for (size_t i = 0; i < bytes.size(); i++) memory_[(address + i) % SIZE] = bytes[i];
}

void FlashModel::fill(uint32_t address, uint32_t size, uint8_t value) {
  for (uint32_t i = 0; i < size; i++) memory_[(address + i) % SIZE] = value;
}

bool FlashModel::load_file(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) return false;
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
  if (bytes.size() > SIZE) return false;
  write(0, bytes);
  return true;
}

const std::vector<uint8_t>& FlashModel::memory() {
  settle();
  return memory_;
}

bool FlashModel::writing() {
  settle();
  return operation_.active;
}

uint8_t FlashModel::status() {
  settle();
  uint8_t value = protection ? FLASH_BP_UPPER_HALF : 0;
  if (write_enable_) value |= FLASH_WEL;
  if (operation_.active || sim_.now() < held_until_) value |= FLASH_WIP;
  return value;
}

// the first count bytes of the operation in progress
void FlashModel::apply(size_t count) {
  Operation& op = operation_;
  for (size_t i = 0; i < count; i++) {
    if (op.erase)
      memory_[op.address + i] = 0xFF;
    else
      memory_[op.address + ((op.offset + i) % PAGE)] &= op.data[i];
  }
}

void FlashModel::settle() {
  if (!operation_.active || sim_.now() < operation_.end) return;
  apply(operation_.erase ? operation_.size : operation_.data.size());
  operation_.active = false;
  write_enable_ = false;
}

void FlashModel::power_cut() {
  settle();
  power_cuts++;
  cut_done = cut_total = 0;
  if (operation_.active) {
    Operation& op = operation_;
    cut_total = op.erase ? op.size : op.data.size();
    double part = double(sim_.now() - op.start) / double(op.end - op.start);
    cut_done = std::min(cut_total, size_t(part * double(cut_total)));
    apply(cut_done);
    op.active = false;
  }
  write_enable_ = false;
  held_until_ = 0;
  selected_ = false;
  mode_ = Mode::Opcode;
  *pins_.miso = 0;
  sim_.touch();
}

void FlashModel::begin_operation(bool erase, uint32_t address, uint32_t size, Time duration) {
  if (!write_enable_) {
    ignored_no_write_enable++;
    return;
  }
  uint32_t first = erase ? address & ~(size - 1) : address & ~(PAGE - 1);
  uint32_t last = first + (erase ? size : PAGE) - 1;
  if (protection && last >= PROTECTED_FROM) {
    ignored_protected++;
    write_enable_ = false;
    return;
  }
  Operation& op = operation_;
  op.active = true;
  op.erase = erase;
  op.address = first;
  op.size = erase ? size : PAGE;
  op.offset = address % PAGE;
  op.start = sim_.now();
  op.end = sim_.now() + duration;
  if (!erase) {
    // more than a page keeps the last 256 bytes, as on the part
    op.data = data_.size() > PAGE ? std::vector<uint8_t>(data_.end() - PAGE, data_.end()) : data_;
    if (data_.size() > PAGE) op.offset = uint32_t((address + data_.size() - PAGE) % PAGE);
  }
  (erase ? erases : programs)++;
}

// a program or erase starts only when CS_N rises on a byte boundary with a complete command
void FlashModel::deselect() {
  selected_ = false;
  last_deselect = sim_.now();
  *pins_.miso = 0;
  sim_.touch();
  if (bits_in_ == 0 && mode_ == Mode::Opcode) return;

  Command entry;
  entry.opcode = opcode_;
  entry.address = command_address_;
  entry.bits = bits_in_;
  entry.data_bytes = data_.size();
  entry.start = selected_at_;
  entry.end = sim_.now();
  if (bits_in_ < 8) entry.opcode = uint8_t(shift_in_);
  log.push_back(entry);

  if (mode_ == Mode::Ignore || bits_in_ < 8) {
    if (bits_in_ < 8) cut_commands++;
    return;
  }
  bool whole = bits_in_ % 8 == 0;
  switch (opcode_) {
    case FLASH_WRITE_ENABLE:
      if (bits_in_ == 8)
        write_enable_ = true;
      else
        cut_commands++;
      return;
    case FLASH_PAGE_PROGRAM:
      if (whole && bits_in_ > 32)
        begin_operation(false, command_address_, PAGE, page_program_time);
      else
        cut_commands++;
      return;
    case FLASH_SECTOR_ERASE:
    case FLASH_BLOCK_ERASE:
      if (bits_in_ == 32)
        begin_operation(true, command_address_, opcode_ == FLASH_SECTOR_ERASE ? SECTOR : BLOCK,
                        opcode_ == FLASH_SECTOR_ERASE ? sector_erase_time : block_erase_time);
      else
        cut_commands++;
      return;
    default:
      return;
  }
}

void FlashModel::watch() {
  settle();
  uint8_t cs_n = *pins_.cs_n & 1;
  uint8_t sck = *pins_.sck & 1;
  Time now = sim_.now();

  if (cs_n != last_cs_n_) {
    last_cs_n_ = cs_n;
    if (!cs_n) {
      if (sck) checker_.fail("flash: SCK high when CS_N fell (not mode 0)");
      selected_ = true;
      selected_at_ = now;
      mode_ = Mode::Opcode;
      bits_in_ = 0;
      shift_in_ = 0;
      opcode_ = 0;
      command_address_ = 0;
      data_.clear();
    } else if (selected_) {
      deselect();
    }
  }

  if (sck == last_sck_) return;
  last_sck_ = sck;
  if (!selected_) return;

  if (sck) {
    if (last_rise_ != 0) {
      Time period = now - last_rise_;
      if (period < min_sck_period) min_sck_period = period;
    }
    last_rise_ = now;
    if (mode_ == Mode::Read || mode_ == Mode::Status || mode_ == Mode::Id) return;
    shift_in_ = (shift_in_ << 1) | (*pins_.mosi & 1);
    bits_in_++;
    if (mode_ == Mode::Ignore || mode_ == Mode::Done) return;

    if (mode_ == Mode::Opcode && bits_in_ == 8) {
      opcode_ = uint8_t(shift_in_);
      commands++;
      bool busy = status() & FLASH_WIP;
      if (busy && opcode_ != FLASH_READ_STATUS) {
        ignored_busy++;
        if (opcode_ == FLASH_READ) reads_while_busy++;
        mode_ = Mode::Ignore;
        return;
      }
      switch (opcode_) {
        case FLASH_READ:
        case FLASH_PAGE_PROGRAM:
        case FLASH_SECTOR_ERASE:
        case FLASH_BLOCK_ERASE:
          mode_ = Mode::Address;
          break;
        case FLASH_READ_STATUS:
          mode_ = Mode::Status;
          bit_out_ = 7;
          break;
        case FLASH_READ_ID:
          mode_ = Mode::Id;
          id_index_ = 0;
          bit_out_ = 7;
          break;
        case FLASH_WRITE_ENABLE:
          mode_ = Mode::Done;
          break;
        default:
          bad_commands++;
          checker_.fail(format("flash: unsupported command 0x%02X", opcode_));
          mode_ = Mode::Ignore;
      }
      return;
    }
    if (mode_ == Mode::Address && bits_in_ == 32) {
      address_ = shift_in_ & 0xFFFFFF;
      command_address_ = address_;
      last_address = address_;
      if (opcode_ == FLASH_READ) {
        mode_ = Mode::Read;
        bit_out_ = 7;
        reads++;
      } else {
        mode_ = opcode_ == FLASH_PAGE_PROGRAM ? Mode::Data : Mode::Done;
      }
      return;
    }
    if (mode_ == Mode::Data && bits_in_ % 8 == 0) data_.push_back(uint8_t(shift_in_));
    return;
  }

  // data leaves on the falling edge, one bit ahead of the master's rising-edge sample
  if (mode_ == Mode::Read || mode_ == Mode::Status || mode_ == Mode::Id) {
    if (bit_out_ == 7) {
      if (mode_ == Mode::Read)
        byte_out_ = memory_[address_ % SIZE];
      else if (mode_ == Mode::Status)
        byte_out_ = status();
      else
        byte_out_ = ID[id_index_ % 3];
    }
    *pins_.miso = (byte_out_ >> bit_out_) & 1;
    sim_.touch();
    if (bit_out_ == 0) {
      bit_out_ = 7;
      if (mode_ == Mode::Read) {
        address_ = (address_ + 1) % SIZE;
        bytes_read++;
      } else if (mode_ == Mode::Id) {
        id_index_++;
      }
    } else {
      bit_out_--;
    }
  }
}

}  // namespace tb
