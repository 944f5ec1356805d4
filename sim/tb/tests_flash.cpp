#include <algorithm>
#include <memory>

#include "Vtb_top.h"
#include "tests.hpp"

#ifndef TB_FLASH_BUSY_LIMIT
#define TB_FLASH_BUSY_LIMIT 150000000
#endif

namespace tb {

namespace {

// flash map
constexpr uint32_t UPDATE_DICTIONARY = 0x400000;
constexpr uint32_t UNUSED_REGION = 0x440000;
constexpr uint32_t GOLDEN_BITSTREAM = 0x800000;
constexpr uint32_t GOLDEN_DICTIONARY = 0xC00000;
constexpr uint32_t SLOT_BYTES = 0x400000;

enum IdentityRegister : uint16_t {
  REG_BUILD = 0x0050,
  REG_DICT_VERSION = 0x0054,
  REG_DICT_CRC = 0x0058,
  REG_BITSTREAM = 0x005C,
};

constexpr uint32_t CONTROL_PORTS = 0xF0;
constexpr uint32_t CONTROL_ENGINE_RESET = 0x01;
constexpr uint32_t CONTROL_TRANSMIT_RESET = 0x02;
constexpr uint32_t CONTROL_RELOAD = 0x100;
constexpr Time BUSY_LIMIT = Time(TB_FLASH_BUSY_LIMIT) * 20 * NS;

const uint8_t kPassed[] = {FLASH_PAGE_PROGRAM, FLASH_READ,       FLASH_READ_STATUS, FLASH_WRITE_ENABLE,
                           FLASH_SECTOR_ERASE, FLASH_READ_ID,    FLASH_BLOCK_ERASE};

bool passed_opcode(uint8_t opcode) { return std::find(std::begin(kPassed), std::end(kPassed), opcode) != std::end(kPassed); }

// every byte that a program or erase at this address touches lies in an update slot
bool guard_passes(uint32_t address) { return (address & 0xFFFFFF) < UNUSED_REGION; }

bool counted(uint8_t opcode) { return opcode == FLASH_READ || opcode == FLASH_READ_ID || opcode == FLASH_PAGE_PROGRAM; }

std::vector<uint8_t> web_text(TestContext& t, size_t size) {
  return make_content(t.rng, Content(t.rng.range(0, 3) == 3 ? 5 : t.rng.range(0, 2)), size);
}

void traffic(TestContext& t, int jobs) {
  for (int n = 0; n < 4; n++)
    for (int i = 0; i < jobs; i++)
      t.host(n).submit(web_text(t, size_t(t.long_run ? t.rng.range(1000, 16000) : t.rng.range(200, 2500))), t.rng.chance(0.1));
}

void finish_traffic(TestContext& t, Time timeout) {
  if (t.bench.wait_quiet(timeout)) t.bench.all_complete();
}

std::vector<uint8_t> random_bytes(TestContext& t, size_t size) {
  std::vector<uint8_t> bytes(size);
  for (auto& byte : bytes) byte = uint8_t(t.rng.next());
  return bytes;
}

uint32_t field32(const std::vector<uint8_t>& image, size_t offset) {
  return uint32_t(image[offset]) << 24 | uint32_t(image[offset + 1]) << 16 | uint32_t(image[offset + 2]) << 8 |
         image[offset + 3];
}

// the image the boot or the last load installed, or null with the dictionary off
const std::vector<uint8_t>* installed_bytes(TestContext& t) {
  if (t.bench.epochs.empty()) return nullptr;
  const mbr::Image* image = t.bench.epochs.back().back();
  for (size_t i = 0; i < t.bench.images.size(); i++)
    if (&t.bench.images[i] == image) return &t.bench.image_bytes[i];
  return nullptr;
}

// a go that the window must refuse without a flash command on the pins
void expect_refused(TestContext& t, FlashWindow& window, uint8_t opcode, uint32_t address, int count, int reason) {
  uint64_t commands = t.bench.flash->commands;
  size_t logged = t.bench.flash->log.size();
  int result = window.start(opcode, address, count);
  WindowStatus status = window.status();
  t.expect(result == reason && !status.busy(),
           format("opcode %02X at %06X, %d bytes: result %d, expected %d, %s", opcode, address, count, result, reason,
                  status.describe().c_str()));
  t.expect(t.bench.flash->commands == commands && t.bench.flash->log.size() == logged,
           format("refused opcode %02X at %06X reached the flash", opcode, address));
}

// a go that the window must pass, with the command the flash then saw
void expect_passed(TestContext& t, FlashWindow& window, uint8_t opcode, uint32_t address, int count) {
  size_t logged = t.bench.flash->log.size();
  int result = window.start(opcode, address, count);
  t.expect(result == WINDOW_ACCEPTED, format("opcode %02X at %06X, %d bytes: result %d, expected 0", opcode, address,
                                             count, result));
  if (result != WINDOW_ACCEPTED) return;
  window.wait();
  auto& log = t.bench.flash->log;
  if (!t.expect(log.size() == logged + 1, format("opcode %02X at %06X: %zu flash commands, expected 1", opcode, address,
                                                 log.size() - logged)))
    return;
  const FlashModel::Command& seen = log.back();
  int bits = opcode == FLASH_PAGE_PROGRAM ? 32 + 8 * count
             : opcode == FLASH_READ       ? 32
             : opcode == FLASH_SECTOR_ERASE || opcode == FLASH_BLOCK_ERASE ? 32
                                                                          : 8;
  bool addressed = opcode == FLASH_READ || opcode == FLASH_PAGE_PROGRAM || opcode == FLASH_SECTOR_ERASE ||
                   opcode == FLASH_BLOCK_ERASE;
  t.expect(seen.opcode == opcode && seen.bits == bits && (!addressed || seen.address == address),
           format("window go %02X at %06X, %d bytes: the flash saw %02X at %06X with %d bits, expected %d", opcode,
                  address, count, seen.opcode, seen.address, seen.bits, bits));
}

// guard cases around one region boundary: the byte before, the boundary, and a page that starts before it
std::vector<std::pair<uint32_t, int>> boundary_cases(uint32_t boundary, bool full) {
  std::vector<std::pair<uint32_t, int>> cases = {{boundary - 1, 1}, {boundary, 1}, {boundary - 16, 32}};
  if (full) {
    for (uint32_t delta : {0x100u, 0x1000u, 0x10000u}) {
      cases.push_back({boundary - delta, 1});
      cases.push_back({boundary - delta + 1, 256});
      cases.push_back({boundary + delta - 1, 1});
    }
    cases.push_back({boundary - 0x100, 256});
    cases.push_back({boundary - 0x80, 256});
  }
  for (auto& c : cases) c.first &= 0xFFFFFF;
  return cases;
}

void guard_sweep(TestContext& t, FlashWindow& window, bool full) {
  std::vector<uint32_t> boundaries = {UPDATE_DICTIONARY, UNUSED_REGION, GOLDEN_BITSTREAM, GOLDEN_DICTIONARY, 0x1000000};
  int refused = 0, passed = 0;
  for (uint32_t boundary : boundaries)
    for (auto [address, count] : boundary_cases(boundary, full))
      for (uint8_t opcode : {FLASH_PAGE_PROGRAM, FLASH_SECTOR_ERASE, FLASH_BLOCK_ERASE}) {
        // without WRITE ENABLE the flash ignores what the guard passes, so the sweep changes nothing
        if (guard_passes(address)) {
          expect_passed(t, window, opcode, address, count);
          passed++;
        } else {
          expect_refused(t, window, opcode, address, count, WINDOW_GUARD);
          refused++;
        }
      }
  t.note(format("guard sweep: %d refused, %d passed", refused, passed));
}

uint32_t golden_sum(TestContext& t) {
  const std::vector<uint8_t>& memory = t.bench.flash->memory();
  uint32_t sum = 0;
  for (uint32_t a = GOLDEN_BITSTREAM; a < FlashModel::SIZE; a += 61) sum = sum * 31 + memory[a];
  return sum + crc32(&memory[GOLDEN_DICTIONARY], mbr::kImageBytes);
}

// IRQ_STATUS bit 4 marks the end of a load, so it is cleared before the load is started
void clear_load_end(TestContext& t) { t.bench.write(REG_IRQ_STATUS, 0x30); }

// polls IRQ_STATUS until a load has ended, and returns STATUS
uint32_t wait_load(TestContext& t, Time timeout) {
  Time end = t.sim().now() + timeout;
  uint32_t irq = t.bench.read(REG_IRQ_STATUS);
  while (!(irq & 0x10) && t.sim().now() < end) {
    t.sim().run_for(20 * US);
    irq = t.bench.read(REG_IRQ_STATUS);
  }
  uint32_t status = t.bench.read(REG_STATUS);
  t.expect((irq & 0x10) && (status & 3) != 0,
           format("no load end %.1f ms later, IRQ_STATUS %08X, STATUS %08X", timeout / 1e9, irq, status));
  return status;
}

Time load_timeout(TestContext& t) { return (t.bench.expected_dictionary_state == 3 ? 5 : 200) * MS + 4 * BUSY_LIMIT; }

std::string describe(const std::vector<FlashModel::Command>& commands, size_t most = 6) {
  std::string text;
  for (size_t i = 0; i < commands.size() && i < most; i++)
    text += format(" %02X@%06X/%d bits %.3f..%.3f us", commands[i].opcode, commands[i].address, commands[i].bits,
                   commands[i].start / 1e6, commands[i].end / 1e6);
  return text.empty() ? " none" : text;
}

// the loader's commands after the given log entry
std::vector<FlashModel::Command> commands_after(TestContext& t, size_t from) {
  auto& log = t.bench.flash->log;
  return std::vector<FlashModel::Command>(log.begin() + long(std::min(from, log.size())), log.end());
}

// refusals of every kind, the data pointer, and a load that meets the window
void run_refusals(TestContext& t, bool full) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  t.bench.flash->protection = false;
  for (uint32_t a = GOLDEN_BITSTREAM; a < GOLDEN_DICTIONARY; a += 0x10000) t.bench.flash->write(a, random_bytes(t, 64));
  uint32_t golden = golden_sum(t);
  traffic(t, 2);

  // no go since the board reset of the boot
  WindowStatus idle = window.status();
  t.expect((idle.raw & ~0xFF00u) == 0x70, "after the boot " + idle.describe());
  uint32_t address = t.bench.read(REG_FLASH_ADDR);
  t.expect(address == 0xFFFFFF, format("FLASH_ADDR %08X after the boot", address));

  // opcodes outside the passed list
  std::vector<uint8_t> opcodes;
  if (full) {
    for (int op = 0; op < 256; op++)
      if (!passed_opcode(uint8_t(op))) opcodes.push_back(uint8_t(op));
    t.expect(opcodes.size() == 249, format("%zu opcodes outside the list", opcodes.size()));
  } else {
    opcodes = {0x00, 0x01, 0x04, 0x0B, 0x35, 0x38, 0x60, 0x66, 0x99, 0xAB, 0xB9, 0xC7, 0xEB, 0xFF};
  }
  for (uint8_t opcode : opcodes) expect_refused(t, window, opcode, 0x001000, 4, WINDOW_OPCODE);

  guard_sweep(t, window, full);

  // byte counts
  for (uint8_t opcode : {FLASH_READ, FLASH_READ_ID, FLASH_PAGE_PROGRAM}) {
    expect_refused(t, window, opcode, 0x002000, 0, WINDOW_COUNT);
    expect_refused(t, window, opcode, 0x002000, 257, WINDOW_COUNT);
    if (full) expect_refused(t, window, opcode, 0x002000, 511, WINDOW_COUNT);
    expect_passed(t, window, opcode, 0x002000, 256);
    expect_passed(t, window, opcode, 0x002000, 1);
  }
  for (uint8_t opcode : {FLASH_READ_STATUS, FLASH_WRITE_ENABLE, FLASH_SECTOR_ERASE, FLASH_BLOCK_ERASE})
    for (int count : {0, 300}) {
      expect_passed(t, window, opcode, 0x003000, count);
      // the flash must not be left write enabled for a later case
      if (opcode == FLASH_WRITE_ENABLE) window.erase(FLASH_SECTOR_ERASE, 0x3FF000);
    }

  // the data pointer: each access moves it, a go=0 write clears it, and it wraps after word 63
  window.put(FLASH_READ, 4, std::vector<uint8_t>(12, 0));
  int after_three = window.status().pointer();
  t.bench.read(REG_FLASH_DATA);
  int after_four = window.status().pointer();
  t.bench.write(REG_FLASH_CMD, flash_command(FLASH_READ, 4, false));
  int cleared = window.status().pointer();
  for (int i = 0; i < 65; i++) t.bench.write(REG_FLASH_DATA, uint32_t(i));
  int wrapped = window.status().pointer();
  t.expect(after_three == 3 && after_four == 4 && cleared == 0 && wrapped == 1,
           format("data pointer %d after 3 writes, %d after a read, %d after FLASH_CMD, %d after 65 writes", after_three,
                  after_four, cleared, wrapped));

  // a go while a READ of 256 bytes runs: ignored, the result reads 5 and the buffer is untouched
  std::vector<uint8_t> expected(t.bench.flash->memory().begin() + UPDATE_DICTIONARY,
                                t.bench.flash->memory().begin() + UPDATE_DICTIONARY + 256);
  uint64_t commands = t.bench.flash->commands;
  t.bench.write(REG_FLASH_ADDR, UPDATE_DICTIONARY);
  t.bench.write(REG_FLASH_CMD, flash_command(FLASH_READ, 256, true));
  t.bench.write(REG_FLASH_CMD, flash_command(FLASH_READ_ID, 3, true));
  WindowStatus during = window.status();
  t.bench.write(REG_FLASH_DATA, 0x12345678);
  uint32_t data_while_busy = t.bench.read(REG_FLASH_DATA);
  WindowStatus still = window.status();
  t.expect(during.busy() && during.owner() == OWNER_WINDOW && during.result() == WINDOW_BUSY,
           "go while busy: " + during.describe());
  t.expect(data_while_busy == 0 && still.pointer() == 0,
           format("FLASH_DATA read %08X while busy, pointer %d", data_while_busy, still.pointer()));
  window.wait();
  std::vector<uint8_t> got = window.get(FLASH_READ, 256);
  t.expect(got == expected, "the READ that ran beside the refused go returned other bytes");
  t.expect(t.bench.flash->commands == commands + 1, format("%llu flash commands for one go",
                                                           (unsigned long long)(t.bench.flash->commands - commands)));

  // a go while a load runs; the flash is held busy so that the load lasts while it polls
  clear_load_end(t);
  t.bench.flash->hold_busy(t.sim().now() + 100 * US);
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_RELOAD);
  size_t logged = t.bench.flash->log.size();
  int result = window.start(FLASH_READ, 0x005000, 4);
  WindowStatus loading = window.status();
  t.expect(result == WINDOW_LOADER && loading.owner() == OWNER_LOADER,
           format("go during a load: result %d, %s", result, loading.describe().c_str()));
  wait_load(t, load_timeout(t));
  for (auto& command : commands_after(t, logged))
    t.expect(command.address != 0x005000, "the refused READ reached the flash");

  // a load requested while a window READ runs waits for CS_N and then starts with a status poll
  clear_load_end(t);
  logged = t.bench.flash->log.size();
  t.bench.write(REG_FLASH_ADDR, 0x006000);
  t.bench.write(REG_FLASH_CMD, flash_command(FLASH_READ, 256, true));
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_RELOAD);
  WindowStatus owned = window.status();
  t.expect(owned.busy() && owned.owner() == OWNER_WINDOW, "reload during a window READ: " + owned.describe());
  wait_load(t, load_timeout(t));
  auto after = commands_after(t, logged);
  t.expect(after.size() >= 3 && after[0].opcode == FLASH_READ && after[0].address == 0x006000 &&
               after[1].opcode == FLASH_READ_STATUS && after[1].start > after[0].end,
           "the load did not wait for the window's READ and poll the status first:" + describe(after));
  std::vector<uint8_t> read_back = window.get(FLASH_READ, 256);
  t.expect(read_back == std::vector<uint8_t>(t.bench.flash->memory().begin() + 0x006000,
                                             t.bench.flash->memory().begin() + 0x006100),
           "the window READ beside the load returned other bytes");
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %02X after the reloads, expected %02X", load,
                                                        t.bench.expected_load_status));

  t.expect(golden_sum(t) == golden, "the golden regions changed");
  t.expect(t.bench.flash->min_sck_period >= 40 * NS,
           format("flash SCK period %.1f ns", t.bench.flash->min_sck_period / 1e3));
  finish_traffic(t, 5 * MS);
}

void test_refusals(TestContext& t) { run_refusals(t, t.long_run); }
void test_refusals_full(TestContext& t) { run_refusals(t, true); }

// erase, program and read back through the window; the short set takes a few pages at the slot's edges
void test_update_slot(TestContext& t, bool full) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  traffic(t, 2);
  for (uint32_t a = 0; a < SLOT_BYTES; a += 0x1000) t.bench.flash->write(a, random_bytes(t, 16));
  uint32_t golden = golden_sum(t);
  std::vector<uint8_t> dictionary(t.bench.flash->memory().begin() + UPDATE_DICTIONARY,
                                  t.bench.flash->memory().begin() + UNUSED_REGION);

  std::vector<uint32_t> blocks, pages;
  if (full) {
    for (uint32_t a = 0; a < SLOT_BYTES; a += FlashModel::BLOCK) blocks.push_back(a);
    for (uint32_t a = 0; a < SLOT_BYTES; a += FlashModel::PAGE) pages.push_back(a);
  } else {
    blocks = {0x000000, 0x010000, 0x3F0000};
    pages = {0x000000, 0x000100, 0x00FF00, 0x010000, 0x3FFF00};
  }
  for (uint32_t block : blocks) window.erase(FLASH_BLOCK_ERASE, block);
  window.erase(FLASH_SECTOR_ERASE, 0x123456);
  for (uint32_t block : blocks)
    for (uint32_t a = block; a < block + FlashModel::BLOCK; a++)
      if (t.bench.flash->memory()[a] != 0xFF) {
        t.fail(format("byte %06X reads %02X after its block erase", a, t.bench.flash->memory()[a]));
        break;
      }
  for (uint32_t a = 0x123000; a < 0x124000; a++)
    if (t.bench.flash->memory()[a] != 0xFF) {
      t.fail(format("byte %06X reads %02X after its sector erase", a, t.bench.flash->memory()[a]));
      break;
    }
  t.expect(t.bench.flash->memory()[0x122FF0] != 0xFF || t.bench.flash->memory()[0x124000] != 0xFF,
           "the sector erase went past its sector");

  std::vector<uint8_t> content = random_bytes(t, SLOT_BYTES);
  size_t checked = 0;
  for (uint32_t page : pages) {
    std::vector<uint8_t> bytes(content.begin() + page, content.begin() + page + FlashModel::PAGE);
    if (!window.program(page, bytes)) break;
  }
  // a short program near the end of the slot that wraps within its page
  std::vector<uint8_t> tail = random_bytes(t, 32);
  if (!full) {
    window.program(0x3FFFF0, tail);
    for (uint32_t i = 0; i < 32; i++) content[0x3FFF00 | ((0xF0 + i) & 0xFF)] &= tail[i];
  }
  for (uint32_t page : pages) {
    std::vector<uint8_t> back = window.read(page, FlashModel::PAGE);
    std::vector<uint8_t> want(content.begin() + page, content.begin() + page + FlashModel::PAGE);
    if (!t.expect(back == want, format("page %06X read back through the window differs", page))) break;
    if (!t.expect(std::equal(want.begin(), want.end(), t.bench.flash->memory().begin() + page),
                  format("page %06X in the flash differs from what was programmed", page)))
      break;
    checked++;
    if (!t.bench.checker.ok()) break;
  }
  t.note(format("%zu blocks erased, %zu pages programmed and read back", blocks.size(), checked));
  t.expect(golden_sum(t) == golden, "the golden regions changed");
  t.expect(std::equal(dictionary.begin(), dictionary.end(), t.bench.flash->memory().begin() + UPDATE_DICTIONARY),
           "the update dictionary slot changed");
  t.expect(t.bench.flash->ignored_protected == 0 && t.bench.flash->cut_commands == 0,
           format("%llu commands ignored for protection, %llu cut", (unsigned long long)t.bench.flash->ignored_protected,
                  (unsigned long long)t.bench.flash->cut_commands));
  finish_traffic(t, 5 * MS);
}

void test_update_slot_short(TestContext& t) { test_update_slot(t, t.long_run); }
void test_update_slot_full(TestContext& t) { test_update_slot(t, true); }

Time board_released = 0;

// A board reset: the hosts fall silent, and the first FLASH_STATUS read starts in the first ctl_clk
// cycle after ctl_rst falls. State lives on the heap because the watcher outlives this call.
Access board_reset(TestContext& t, bool power_cut) {
  for (int n = 0; n < 4; n++) {
    t.host(n).tolerate_bad_frames = true;
    t.host(n).sending = false;
  }
  if (power_cut) t.bench.flash->power_cut();
  t.bench.top->board_rst_n = 0;
  t.sim().run_for(2 * US);
  for (int n = 0; n < 4; n++) t.host(n).forget_lanes();
  struct State {
    bool in_reset = true, queued = false, done = false, active = true;
    Access first;
  };
  auto state = std::make_shared<State>();
  Bench* bench = &t.bench;
  t.sim().add_watcher([state, bench] {
    if (!state->active) return;
    bool now_in_reset = bench->top->ctl_rst & 1;
    if (state->in_reset && !now_in_reset && !state->queued) {
      state->queued = true;
      bench->spi->queue(false, REG_FLASH_STATUS, 0, [state](const Access& access) {
        state->first = access;
        state->done = true;
        state->active = false;
      });
    }
    state->in_reset = now_in_reset;
  });
  t.bench.top->board_rst_n = 1;
  board_released = t.sim().now();
  t.sim().run_until([state] { return state->done; }, 200 * US);
  t.expect(state->done, "no FLASH_STATUS read after the board reset");
  return state->first;
}

void bring_back(TestContext& t) {
  t.bench.bring_up(load_timeout(t));
  for (int n = 0; n < 4; n++) {
    t.host(n).tolerate_bad_frames = false;
    t.host(n).sending = true;
  }
}

// the window right after a reset: idle or the loader's, nothing else left over
void expect_cleared(TestContext& t, const Access& access, const char* after) {
  WindowStatus status(access.data);
  t.expect(access.status == ACCESS_DONE && !status.busy() && status.owner() != OWNER_WINDOW && status.result() == 7 &&
               status.flash_status() == 0 && status.pointer() == 0,
           format("first FLASH_STATUS read after %s: access %02X, %s", after, access.status, status.describe().c_str()));
}

// the first register access after CONTROL clears a reset bit, with no gap between the two
Access release_and_read(TestContext& t, uint32_t control) {
  Access first;
  bool done = false;
  t.bench.spi->gap = 0;
  t.bench.spi->queue(true, REG_CONTROL, control, nullptr);
  t.bench.spi->queue(false, REG_FLASH_STATUS, 0, [&](const Access& access) {
    first = access;
    done = true;
  });
  t.sim().run_until([&] { return done; }, 100 * US);
  t.bench.spi->gap = 200 * NS;
  return first;
}

// starts a window command and returns once its opcode is on the pins
bool start_on_pins(TestContext& t, FlashWindow& window, uint8_t opcode, uint32_t address, int count) {
  if (opcode == FLASH_PAGE_PROGRAM) {
    window.run(FLASH_WRITE_ENABLE, 0, 0);
    window.put(FLASH_PAGE_PROGRAM, count, random_bytes(t, size_t(count)));
  } else if (opcode != FLASH_READ) {
    window.run(FLASH_WRITE_ENABLE, 0, 0);
  }
  t.bench.write(REG_FLASH_ADDR, address);
  FlashModel& flash = *t.bench.flash;
  size_t logged = flash.log.size();
  t.bench.write(REG_FLASH_CMD, flash_command(opcode, count, true));
  bool sent = t.sim().run_until(
      [&] { return flash.log.size() > logged || (flash.selected() && flash.opcode() == opcode); }, 20 * US);
  return t.expect(sent && (flash.log.size() == logged || flash.log[logged].opcode == opcode),
                  format("opcode %02X not sent by the window", opcode));
}

// after each reset the jobs of a short burst run with the dictionary the flash must give
void jobs_after(TestContext& t) {
  traffic(t, 2);
  finish_traffic(t, t.long_run ? 60 * MS : 6 * MS);
}

// Board, engine and transmit resets and a reload while a PAGE PROGRAM shifts its data or an erase
// runs in the flash. Every case programs or erases in the update bitstream slot and checks the flash.
void run_window_resets(TestContext& t, uint8_t opcode) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  bool program = opcode == FLASH_PAGE_PROGRAM;
  uint32_t address = 0x210000;
  const mbr::Image* installed = t.bench.epochs.back().back();
  traffic(t, 2);
  t.sim().run_for(50 * US);

  // each case waits until the command is halfway: the data of a program, the busy time of an erase
  auto halfway = [&] {
    if (program) {
      // 100 ns more puts CS_N of a board reset inside the next byte
      t.sim().run_until([&] { return t.bench.flash->data_received() >= 128; }, 100 * US);
      t.sim().run_for(100 * NS);
    } else {
      t.sim().run_until([&] { return t.bench.flash->writing(); }, 100 * US);
      t.sim().run_for(t.bench.flash->block_erase_time / 2);
    }
  };
  auto settle = [&] {
    window.wait();
    t.sim().run_until([&] { return !t.bench.flash->writing(); }, 2 * MS);
  };
  auto programmed = [&](uint32_t page, const char* through) {
    const std::vector<uint8_t>& memory = t.bench.flash->memory();
    size_t written = 0;
    for (uint32_t i = 0; i < FlashModel::PAGE; i++) written += memory[page + i] != 0xFF;
    std::vector<FlashModel::Command> programs;
    for (auto& command : t.bench.flash->log)
      if (command.opcode == FLASH_PAGE_PROGRAM) programs.push_back(command);
    if (programs.size() > 2) programs.erase(programs.begin(), programs.end() - 2);
    t.expect(written > 200, format("the PAGE PROGRAM at %06X did not complete through %s: %zu bytes written, last "
                                   "programs%s",
                                   page, through, written, describe(programs).c_str()));
  };

  // board reset
  window.erase(FLASH_BLOCK_ERASE, address);
  size_t logged = t.bench.flash->log.size();
  uint64_t before = t.bench.flash->programs + t.bench.flash->erases;
  start_on_pins(t, window, opcode, address, program ? 256 : 0);
  halfway();
  Access first = board_reset(t, false);
  expect_cleared(t, first, "a board reset");
  uint32_t reset_address = t.bench.read(REG_FLASH_ADDR);
  t.expect(reset_address == 0xFFFFFF, format("FLASH_ADDR %08X after the board reset", reset_address));
  if (program) {
    // CS_N that rises on a byte boundary programs the bytes sent so far, as on the part
    FlashModel::Command cut;
    for (auto& command : t.bench.flash->log)
      if (command.opcode == FLASH_PAGE_PROGRAM) cut = command;
    uint64_t started = t.bench.flash->programs + t.bench.flash->erases - before;
    t.note(format("board reset cut the PAGE PROGRAM after %d bits", cut.bits));
    t.expect(cut.opcode == FLASH_PAGE_PROGRAM && cut.bits < 32 + 8 * 256 && started == (cut.bits % 8 == 0 ? 1u : 0u),
             format("PAGE PROGRAM cut after %d bits by the board reset: %llu operations started", cut.bits,
                    (unsigned long long)started));
  } else
    t.expect(t.bench.flash->writing() || t.bench.flash->erases == before + 1, "the erase did not go on through the reset");
  Time released = board_released;
  bring_back(t);
  t.expect(t.bench.flash->reads_while_busy == 0, "the load read the flash while it was busy");
  auto loads = commands_after(t, logged);
  while (!loads.empty() && loads.front().start < released) loads.erase(loads.begin());
  t.expect(!loads.empty() && loads[0].opcode == FLASH_READ_STATUS,
           "the load after the board reset did not poll first:" + describe(loads));
  t.bench.set_dictionary({installed});
  jobs_after(t);

  // engine reset: the window finishes its command and the load waits for it
  window.erase(FLASH_BLOCK_ERASE, address);
  start_on_pins(t, window, opcode, address + 0x100, program ? 256 : 0);
  halfway();
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_ENGINE_RESET);
  clear_load_end(t);
  Access engine_first = release_and_read(t, CONTROL_PORTS);
  t.expect(engine_first.status == ACCESS_DONE && WindowStatus(engine_first.data).result() == 0,
           format("FLASH_STATUS read right after the engine reset: access %02X, %s", engine_first.status,
                  WindowStatus(engine_first.data).describe().c_str()));
  settle();
  if (program) programmed(address + 0x100, "the engine reset");
  wait_load(t, load_timeout(t));
  t.expect(t.bench.flash->reads_while_busy == 0, "the load after the engine reset read the flash while it was busy");
  jobs_after(t);

  // transmit reset: no effect on the window
  logged = t.bench.flash->log.size();
  window.erase(FLASH_BLOCK_ERASE, address);
  start_on_pins(t, window, opcode, address + 0x200, program ? 256 : 0);
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = true;
  auto in_reset = std::make_shared<int>(0);
  Bench* bench = &t.bench;
  t.sim().add_watcher([bench, in_reset] {
    bool now = bench->top->tx_rst & 1;
    if (*in_reset == 0 && now) *in_reset = 1;
    if (*in_reset == 1 && !now) {
      *in_reset = 2;
      for (int n = 0; n < 4; n++) bench->host(n).transmit_reset(bench->sim.now());
    }
  });
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_TRANSMIT_RESET);
  t.sim().run_for(3 * US);
  Access transmit_first = release_and_read(t, CONTROL_PORTS);
  t.expect(transmit_first.status == ACCESS_DONE && WindowStatus(transmit_first.data).result() == 0,
           format("FLASH_STATUS read right after the transmit reset: access %02X", transmit_first.status));
  settle();
  if (program) programmed(address + 0x200, "the transmit reset");
  for (auto& command : commands_after(t, logged))
    t.expect(command.opcode != FLASH_READ, "a transmit reset started a load");
  t.sim().run_for(100 * US);
  for (int n = 0; n < 4; n++) t.host(n).tolerate_bad_frames = false;
  jobs_after(t);

  // reload: waits for the window's command, then polls the status before its first read
  window.erase(FLASH_BLOCK_ERASE, address);
  start_on_pins(t, window, opcode, address + 0x300, program ? 256 : 0);
  logged = t.bench.flash->log.size();
  clear_load_end(t);
  halfway();
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_RELOAD);
  t.bench.set_dictionary({nullptr, installed});
  traffic(t, 1);
  settle();
  wait_load(t, load_timeout(t));
  t.bench.set_dictionary({installed});
  auto reload = commands_after(t, logged);
  size_t first_read = 0;
  while (first_read < reload.size() && reload[first_read].opcode != FLASH_READ) first_read++;
  t.expect(first_read > 0 && first_read < reload.size() && reload[first_read - 1].opcode == FLASH_READ_STATUS,
           "the reload did not poll the status before its first read");
  t.expect(t.bench.flash->reads_while_busy == 0, "the reload read the flash while it was busy");
  if (program) programmed(address + 0x300, "the reload");
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %02X, expected %02X", load, t.bench.expected_load_status));
  jobs_after(t);
}

void test_resets_program(TestContext& t) { run_window_resets(t, FLASH_PAGE_PROGRAM); }
void test_resets_erase(TestContext& t) { run_window_resets(t, FLASH_BLOCK_ERASE); }

// a board reset while a block erase runs: the load that follows waits for the write in progress
void test_wip_after_reset(TestContext& t) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  traffic(t, 1);
  start_on_pins(t, window, FLASH_BLOCK_ERASE, 0x050000, 0);
  t.sim().run_until([&] { return t.bench.flash->writing(); }, 50 * US);
  t.sim().run_for(20 * US);
  size_t logged = t.bench.flash->log.size();
  board_reset(t, false);
  bring_back(t);
  Time erase_end = 0;
  for (auto& command : t.bench.flash->log)
    if (command.opcode == FLASH_BLOCK_ERASE) erase_end = command.end + t.bench.flash->block_erase_time;
  auto after = commands_after(t, logged);
  int polls = 0;
  Time first_read = 0;
  for (auto& command : after) {
    if (command.opcode == FLASH_READ_STATUS && first_read == 0) polls++;
    if (command.opcode == FLASH_READ && first_read == 0) first_read = command.start;
  }
  t.note(format("%d status polls, first read %.1f us after the erase ended", polls,
                (double(first_read) - double(erase_end)) / 1e6));
  t.expect(polls >= 2 && first_read >= erase_end && t.bench.flash->reads_while_busy == 0,
           format("the load read at %.3f us, the erase ended at %.3f us, %d polls, %llu reads while busy",
                  first_read / 1e6, erase_end / 1e6, polls, (unsigned long long)t.bench.flash->reads_while_busy));
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %02X, expected %02X", load, t.bench.expected_load_status));
  jobs_after(t);
}

// A flash that stays busy: the poll of each image times out with LOAD_STATUS code 5. Held for ever
// both images fail; held for one and a half limits the golden image is read.
void run_busy_timeout(TestContext& t, bool for_ever) {
  traffic(t, 1);
  finish_traffic(t, 5 * MS);
  t.bench.flash->hold_busy(for_ever ? NEVER : t.sim().now() + BUSY_LIMIT * 3 / 2);
  if (for_ever) {
    t.bench.expected_dictionary_state = 3;
    t.bench.expected_load_status = 0x55;
    t.bench.set_dictionary({nullptr});
  } else {
    t.bench.expected_dictionary_state = 2;
    t.bench.expected_load_status = 0x15;
    t.bench.set_dictionary({&t.bench.images[1]});
  }
  uint64_t reads = t.bench.flash->reads;
  board_reset(t, false);
  t.bench.bring_up(load_timeout(t));
  for (int n = 0; n < 4; n++) {
    t.host(n).tolerate_bad_frames = false;
    t.host(n).sending = true;
  }
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %02X, expected %02X", load, t.bench.expected_load_status));
  t.expect(t.bench.flash->reads_while_busy == 0, "the loader read the flash while it was busy");
  if (for_ever) t.expect(t.bench.flash->reads == reads, "the loader read an image from a busy flash");
  t.note(format("load %.3f ms with a busy limit of %.3f ms", t.bench.load_time / 1e9, BUSY_LIMIT / 1e9));
  t.expect(t.bench.load_time >= 2 * BUSY_LIMIT || !for_ever, "the load ended before two busy limits");
  if (for_ever) t.bench.flash->hold_busy(0);
  jobs_after(t);
}

void test_busy_timeout(TestContext& t) { run_busy_timeout(t, true); }
void test_busy_golden(TestContext& t) { run_busy_timeout(t, false); }

// Power fails halfway through the window's erase of the update dictionary's first block, or its
// program of a page of a new image whose earlier pages are written. The boot after it installs the
// golden image: a bad header after the erase, a bad CRC after the program.
void run_power_cut(TestContext& t, bool erase) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  traffic(t, 2);
  finish_traffic(t, 5 * MS);
  const std::vector<uint8_t>& image = t.bench.image_bytes[2];
  uint32_t page = 0x100;
  if (erase) {
    start_on_pins(t, window, FLASH_BLOCK_ERASE, UPDATE_DICTIONARY, 0);
    t.sim().run_until([&] { return t.bench.flash->writing(); }, 50 * US);
    t.sim().run_for(t.bench.flash->block_erase_time / 2);
  } else {
    // the slot as an update leaves it after its erase and its first pages
    t.bench.flash->fill(UPDATE_DICTIONARY, UNUSED_REGION - UPDATE_DICTIONARY, 0xFF);
    t.bench.flash->write(UPDATE_DICTIONARY, std::vector<uint8_t>(image.begin(), image.begin() + page * FlashModel::PAGE));
    window.run(FLASH_WRITE_ENABLE, 0, 0);
    std::vector<uint8_t> bytes(image.begin() + page * FlashModel::PAGE, image.begin() + (page + 1) * FlashModel::PAGE);
    window.put(FLASH_PAGE_PROGRAM, 256, bytes);
    window.start(FLASH_PAGE_PROGRAM, UPDATE_DICTIONARY + page * FlashModel::PAGE, 256);
    t.sim().run_until([&] { return t.bench.flash->writing(); }, 200 * US);
    t.sim().run_for(t.bench.flash->page_program_time / 2);
  }
  t.expect(t.bench.flash->writing(), "no program or erase running at the power cut");
  t.bench.expected_dictionary_state = 2;
  t.bench.expected_load_status = erase ? 0x12 : 0x13;
  t.bench.set_dictionary({&t.bench.images[1]});
  board_reset(t, true);
  t.note(format("power cut with %zu of %zu bytes done", t.bench.flash->cut_done, t.bench.flash->cut_total));
  t.expect(t.bench.flash->cut_done > 0 && t.bench.flash->cut_done < t.bench.flash->cut_total,
           "the cut did not leave a partial operation");
  bring_back(t);
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  t.expect(load == t.bench.expected_load_status, format("LOAD_STATUS %02X, expected %02X", load, t.bench.expected_load_status));
  uint32_t crc = t.bench.read(REG_DICT_CRC);
  t.expect(crc == field32(t.bench.image_bytes[1], mbr::kImageCrcOffset), format("DICT_CRC %08X is not the golden image's", crc));
  jobs_after(t);
  t.expect(t.bench.image_used[1] > 0, "no job ran with the golden image");
}

void test_power_cut_erase(TestContext& t) { run_power_cut(t, true); }
void test_power_cut_program(TestContext& t) { run_power_cut(t, false); }

// An engine reset at a chosen byte of a reload, with or without a window command that takes the
// flash between the reset and its release. The load must start again from the update header and
// install the new image. Without install the new image fails its verify list at byte 259, so the
// restarted load ends after the header of each image and the dictionary is off.
enum class LoadPoint { Header, Index, Store, Crc };

void run_engine_reset_load(TestContext& t, LoadPoint point, bool with_window, bool install = true) {
  FlashWindow window(t.sim(), *t.bench.spi, t.bench.checker);
  const uint32_t offsets[] = {100, 6000, 80000, mbr::kImageCrcOffset + 2};
  const uint32_t firsts[] = {0, mbr::kImageIndexOffset, mbr::kImageStoreOffset, mbr::kImageCrcOffset};
  const uint32_t ends[] = {256, mbr::kImageTableOffset, mbr::kImageCrcOffset, mbr::kImageBytes};
  int which = int(point);
  uint32_t base = mbr::kFlashUpdateDict;
  // the write reaches the card about 6.4 us after it starts, 20 bytes of the loader's read
  const uint32_t lead = 20;

  traffic(t, 3);
  t.sim().run_for(50 * US);
  t.bench.flash->write(base, install ? t.bench.image_bytes[2] : verify_outside_format(t.bench.image_bytes[2]));
  t.bench.write(REG_CONTROL, CONTROL_PORTS | CONTROL_RELOAD);
  if (install) t.bench.set_dictionary({nullptr, &t.bench.images[2]});
  uint32_t version = t.bench.read(REG_DICT_VERSION), crc = t.bench.read(REG_DICT_CRC);
  t.expect(version == 0 && crc == 0, format("DICT_VERSION %u and DICT_CRC %08X while a load runs", version, crc));

  struct State {
    bool queued = false, asserted = false, active = true;
    uint32_t at_reset = 0;
    Time time = 0;
  };
  auto state = std::make_shared<State>();
  Bench* bench = &t.bench;
  uint32_t trigger = offsets[which] - lead;
  t.sim().add_watcher([state, bench, base, trigger] {
    if (!state->active) return;
    FlashModel& flash = *bench->flash;
    if (!state->queued && flash.reading() && flash.read_address() >= base + trigger &&
        flash.read_address() < base + mbr::kImageBytes) {
      state->queued = true;
      bench->spi->queue(true, REG_CONTROL, CONTROL_PORTS | CONTROL_ENGINE_RESET, nullptr);
    }
    if (state->queued && !state->asserted && (bench->top->eng_rst & 1)) {
      state->asserted = true;
      state->at_reset = flash.read_address() - base;
      state->time = bench->sim.now();
      state->active = false;
    }
  });
  t.sim().run_until([state] { return state->asserted; }, 120 * MS);
  t.note(format("engine reset at byte %u of the update image, aimed at %u", state->at_reset, offsets[which]));
  t.expect(state->asserted && state->at_reset >= firsts[which] && state->at_reset < ends[which],
           format("the engine reset met byte %u of the load, outside %u..%u", state->at_reset, firsts[which],
                  ends[which] - 1));

  size_t logged = t.bench.flash->log.size();
  uint32_t window_address = 0x120000;
  clear_load_end(t);
  if (with_window) {
    // the window takes the flash once the loader lets it go
    int result = WINDOW_LOADER;
    Time end = t.sim().now() + 200 * US;
    while (result == WINDOW_LOADER && t.sim().now() < end) result = window.start(FLASH_READ, window_address, 256);
    t.expect(result == WINDOW_ACCEPTED, format("window READ during the engine reset: result %d", result));
    Access first = release_and_read(t, CONTROL_PORTS);
    WindowStatus status(first.data);
    t.expect(first.status == ACCESS_DONE && status.busy() && status.owner() == OWNER_WINDOW,
             "the window lost the flash at the engine reset release: " + status.describe());
  } else {
    t.sim().run_for(5 * US);
    t.bench.write(REG_CONTROL, CONTROL_PORTS);
  }
  if (install) t.bench.set_dictionary({&t.bench.images[2]});
  uint32_t status = wait_load(t, 200 * MS);
  uint32_t want_state = install ? 1 : 3;
  t.expect((status & 3) == want_state, format("STATUS %08X after the restarted load, expected state %u", status, want_state));

  // the READ cut by the reset is logged too, so the restart is the first READ that began after it
  auto after = commands_after(t, logged);
  size_t k = 0, window_read = after.size();
  if (with_window) {
    while (k < after.size() && !(after[k].opcode == FLASH_READ && after[k].address == window_address)) k++;
    window_read = k;
    t.expect(window_read < after.size(), "the window READ did not reach the flash");
    k = window_read + 1;
  }
  while (k < after.size() && !(after[k].opcode == FLASH_READ && after[k].start > state->time)) k++;
  bool restarted = k < after.size() && after[k].address == base && k > 0 && after[k - 1].opcode == FLASH_READ_STATUS;
  if (with_window && window_read < after.size()) restarted = restarted && after[k].start > after[window_read].end;
  t.expect(restarted, format("the first read after the engine reset was at %06X, expected the update header at %06X "
                             "after a status poll%s",
                             k < after.size() ? after[k].address : 0, base, with_window ? " and the window READ" : ""));
  // the restarted read passes the byte at which the reset cut the first one; the log keeps only the
  // bits sent, so its length is taken from its time at 40 ns an SCK period
  if (!install && restarted) {
    Time length = after[k].end - after[k].start;
    t.expect(length >= Time(32 + 8 * mbr::kImageVerifyOffset) * 40 * NS,
             format("the restarted read of the update image lasted %.3f us", length / 1e6));
  }
  if (with_window) {
    std::vector<uint8_t> back = window.get(FLASH_READ, 256);
    t.expect(back == std::vector<uint8_t>(t.bench.flash->memory().begin() + window_address,
                                          t.bench.flash->memory().begin() + window_address + 256),
             "the window READ across the engine reset returned other bytes");
  }
  uint32_t load = t.bench.read(REG_LOAD_STATUS);
  uint32_t installed_crc = t.bench.read(REG_DICT_CRC);
  uint32_t want_load = install ? 0x01 : 0x24;
  uint32_t want_crc = install ? field32(t.bench.image_bytes[2], mbr::kImageCrcOffset) : 0;
  t.expect(load == want_load, format("LOAD_STATUS %02X after the restarted load, expected %02X", load, want_load));
  t.expect(installed_crc == want_crc, format("DICT_CRC %08X after the restarted load, expected %08X", installed_crc, want_crc));
  jobs_after(t);
  if (install) t.expect(t.bench.image_used[2] > 0, "no job ran with the new image");
}

// identity registers against the build and the installed image
void test_identity(TestContext& t) {
  uint32_t build = t.bench.read(REG_BUILD);
  uint32_t expected_build = uint32_t(t.bench.engines) | uint32_t(kLazyDepth) << 4 | 1u << 8;
  t.expect(build == expected_build, format("BUILD %08X, expected %08X", build, expected_build));
  const std::vector<uint8_t>* image = installed_bytes(t);
  uint32_t version = t.bench.read(REG_DICT_VERSION), crc = t.bench.read(REG_DICT_CRC);
  uint32_t want_version = image ? uint32_t((*image)[4]) << 8 | (*image)[5] : 0;
  uint32_t want_crc = image ? field32(*image, mbr::kImageCrcOffset) : 0;
  t.expect(version == want_version && crc == want_crc,
           format("DICT_VERSION %u and DICT_CRC %08X, expected %u and %08X", version, crc, want_version, want_crc));
  uint32_t bitstream = t.bench.read(REG_BITSTREAM);
  t.expect(bitstream == 0x4D425301, format("BITSTREAM %08X", bitstream));

  // read-only: a write is done and changes nothing
  for (uint16_t address : {REG_BUILD, REG_DICT_VERSION, REG_DICT_CRC, REG_BITSTREAM}) t.bench.write(address, 0xFFFFFFFF);
  t.expect(t.bench.read(REG_BUILD) == build && t.bench.read(REG_DICT_CRC) == crc &&
               t.bench.read(REG_BITSTREAM) == bitstream,
           "a write changed an identity register");
  traffic(t, 1);
  finish_traffic(t, 5 * MS);
}

void test_engine_reset_index_window(TestContext& t) { run_engine_reset_load(t, LoadPoint::Index, true); }
void test_engine_reset_header(TestContext& t) { run_engine_reset_load(t, LoadPoint::Header, false); }
void test_engine_reset_header_window(TestContext& t) { run_engine_reset_load(t, LoadPoint::Header, true); }
void test_engine_reset_header_window_off(TestContext& t) { run_engine_reset_load(t, LoadPoint::Header, true, false); }
void test_engine_reset_index(TestContext& t) { run_engine_reset_load(t, LoadPoint::Index, false); }
void test_engine_reset_store(TestContext& t) { run_engine_reset_load(t, LoadPoint::Store, false); }
void test_engine_reset_store_window(TestContext& t) { run_engine_reset_load(t, LoadPoint::Store, true); }
void test_engine_reset_crc(TestContext& t) { run_engine_reset_load(t, LoadPoint::Crc, false); }
void test_engine_reset_crc_window(TestContext& t) { run_engine_reset_load(t, LoadPoint::Crc, true); }

}  // namespace

std::vector<TestCase> flash_test_cases() {
  return {
      {"flash_refusals", Boot::NoDictionary, true, "window refusals, data pointer, a go during a load and a load behind a READ",
       test_refusals},
      {"flash_refusals_all", Boot::NoDictionary, false, "every opcode outside the list, the guard at every boundary",
       test_refusals_full},
      {"flash_update_slot", Boot::NoDictionary, true, "erase, program and read back pages at the edges of the update slot",
       test_update_slot_short},
      {"flash_update_slot_full", Boot::NoDictionary, false, "the 4 MB update bitstream slot erased, written and read back",
       test_update_slot_full},
      {"flash_resets_program", Boot::NoDictionary, true, "board, engine and transmit resets and a reload during a PAGE PROGRAM",
       test_resets_program},
      {"flash_resets_erase", Boot::NoDictionary, true, "board, engine and transmit resets and a reload during a block erase",
       test_resets_erase},
      {"flash_resets_program_dictionary", Boot::Dictionary, false, "the resets during a PAGE PROGRAM with a dictionary",
       test_resets_program},
      {"flash_resets_erase_dictionary", Boot::Dictionary, false, "the resets during a block erase with a dictionary",
       test_resets_erase},
      {"flash_wip_after_reset", Boot::NoDictionary, true, "the load after a board reset waits for an erase", test_wip_after_reset},
      {"flash_wip_after_reset_dictionary", Boot::Dictionary, false, "the same with a dictionary", test_wip_after_reset},
      {"flash_busy_timeout", Boot::NoDictionary, true, "a flash stuck busy, LOAD_STATUS 0x55", test_busy_timeout},
      {"flash_busy_golden", Boot::Dictionary, false, "busy past the limit for the update image, golden image used",
       test_busy_golden},
      {"flash_power_cut_erase", Boot::Dictionary, false, "power lost in mid-erase of the update dictionary, golden installed",
       test_power_cut_erase},
      {"flash_power_cut_program", Boot::Dictionary, false, "power lost in mid-program of the update dictionary, golden installed",
       test_power_cut_program},
      {"flash_engine_reset_index_window", Boot::Dictionary, false,
       "engine reset in the index of a load, the window takes the flash before the release", test_engine_reset_index_window},
      {"flash_engine_reset_header", Boot::Dictionary, false, "engine reset in the header of a load", test_engine_reset_header},
      {"flash_engine_reset_header_window", Boot::Dictionary, false, "the same with a window READ across the release",
       test_engine_reset_header_window},
      {"flash_engine_reset_header_window_off", Boot::NoDictionary, true,
       "engine reset in the header of a load, a window READ across the release, an image that fails its verify list",
       test_engine_reset_header_window_off},
      {"flash_engine_reset_index", Boot::Dictionary, false, "engine reset in the index of a load", test_engine_reset_index},
      {"flash_engine_reset_store", Boot::Dictionary, false, "engine reset in the word store of a load", test_engine_reset_store},
      {"flash_engine_reset_store_window", Boot::Dictionary, false, "the same with a window READ across the release",
       test_engine_reset_store_window},
      {"flash_engine_reset_crc", Boot::Dictionary, false, "engine reset on the CRC bytes of a load", test_engine_reset_crc},
      {"flash_engine_reset_crc_window", Boot::Dictionary, false, "the same with a window READ across the release",
       test_engine_reset_crc_window},
      {"flash_identity", Boot::Dictionary, true, "BUILD, DICT_VERSION, DICT_CRC and BITSTREAM with the update image",
       test_identity},
      {"flash_identity_golden", Boot::GoldenHeader, true, "the identity registers with the golden image", test_identity},
      {"flash_identity_off", Boot::NoDictionary, true, "the identity registers with the dictionary off", test_identity},
  };
}

}  // namespace tb
