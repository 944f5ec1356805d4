#include "tool_common.hpp"

namespace {

const char* kUsage =
    "usage: mbr-flash -o FLASH --golden IMAGE --update IMAGE [--base BASE] [--size BYTES]\n"
    "Places the update dictionary image at 0x400000 and the golden image at\n"
    "0xC00000. Without --base every other byte is 0xFF. With it the other bytes\n"
    "come from BASE, the ecpmulti output with its bitstreams, whose dictionary\n"
    "slots must be erased. BYTES takes a K or M suffix and defaults to 16M. The\n"
    "images are copied unchecked, so a corrupt image can be placed on purpose.\n";

constexpr size_t kRegionBytes = mbr::kFlashDictBytes;

size_t parse_size(const std::string& text) {
  if (text.empty()) throw std::runtime_error("empty size");
  size_t scale = 1;
  std::string digits = text;
  char unit = text.back();
  if (unit == 'K' || unit == 'k') scale = 1024;
  if (unit == 'M' || unit == 'm') scale = 1024 * 1024;
  if (scale != 1) digits.pop_back();
  char* end = nullptr;
  unsigned long long v = std::strtoull(digits.c_str(), &end, 0);
  if (digits.empty() || *end != '\0') throw std::runtime_error("bad size " + text);
  return size_t(v) * scale;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    std::string out_path, golden_path, update_path, base_path;
    size_t size = 16 * 1024 * 1024;
    for (int i = 1; i < argc; i++) {
      std::string a = argv[i];
      if (a == "--help" || a == "-h") {
        std::fputs(kUsage, stdout);
        return 0;
      } else if (a == "-o" && i + 1 < argc) {
        out_path = argv[++i];
      } else if (a == "--golden" && i + 1 < argc) {
        golden_path = argv[++i];
      } else if (a == "--update" && i + 1 < argc) {
        update_path = argv[++i];
      } else if (a == "--base" && i + 1 < argc) {
        base_path = argv[++i];
      } else if (a == "--size" && i + 1 < argc) {
        size = parse_size(argv[++i]);
      } else {
        std::fputs(kUsage, stderr);
        return 2;
      }
    }
    if (out_path.empty() || golden_path.empty() || update_path.empty()) {
      std::fputs(kUsage, stderr);
      return 2;
    }

    std::vector<uint8_t> golden = tool::read_file(golden_path);
    std::vector<uint8_t> update = tool::read_file(update_path);
    if (golden.size() > kRegionBytes) throw std::runtime_error(golden_path + " is larger than its 256 KB region");
    if (update.size() > kRegionBytes) throw std::runtime_error(update_path + " is larger than its 256 KB region");
    if (size < mbr::kFlashGoldenDict + kRegionBytes)
      throw std::runtime_error("flash size " + std::to_string(size) + " does not reach the end of the golden region");

    std::vector<uint8_t> flash(size, 0xFF);
    if (!base_path.empty()) {
      std::vector<uint8_t> base = tool::read_file(base_path);
      if (base.size() > size) throw std::runtime_error(base_path + " is larger than the flash");
      std::copy(base.begin(), base.end(), flash.begin());
      for (uint32_t slot : {mbr::kFlashUpdateDict, mbr::kFlashGoldenDict})
        for (size_t i = slot; i < slot + kRegionBytes; i++)
          if (flash[i] != 0xFF) {
            char where[16];
            std::snprintf(where, sizeof where, "0x%06zx", i);
            throw std::runtime_error(base_path + " holds data at " + where + ", inside a dictionary slot");
          }
    }
    std::copy(golden.begin(), golden.end(), flash.begin() + long(mbr::kFlashGoldenDict));
    std::copy(update.begin(), update.end(), flash.begin() + long(mbr::kFlashUpdateDict));
    tool::write_file(out_path, flash);
    std::printf("%s: %zu bytes, update %zu bytes at 0x%06x, golden %zu bytes at 0x%06x\n", out_path.c_str(), size,
                update.size(), mbr::kFlashUpdateDict, golden.size(), mbr::kFlashGoldenDict);
    return 0;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "mbr-flash: %s\n", e.what());
    return 1;
  }
}
