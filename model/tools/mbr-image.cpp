#include <cstring>

#include "tool_common.hpp"

namespace {

const char* kUsage =
    "usage: mbr-image build --words FILE --transforms FILE [--verify-byte E:B=V]... -o IMAGE\n"
    "       mbr-image check IMAGE\n"
    "       mbr-image dump IMAGE\n"
    "\n"
    "Word list: one word per line, 4 to 24 bytes taken as they are between\n"
    "newlines (spaces and a carriage return are kept). Empty lines and lines\n"
    "that start with '#' are skipped. Words are numbered per length in file\n"
    "order, and the first word to reach an index entry keeps it.\n"
    "\n"
    "Transform file: one line per table entry, fields separated by blanks:\n"
    "  index type param prefix suffix verify\n"
    "index counts from 0 in order, type 0 identity, 1 omit last, 2 upper-case\n"
    "first, 3 upper-case all, 4 omit first, param the omitted bytes (1 to 9) or 0,\n"
    "prefix and suffix as hex strings or '-' for none, verify 1 to put the entry\n"
    "in the verify list (file order, at most 16). Lines that start with '#' are\n"
    "skipped.\n"
    "\n"
    "--verify-byte E:B=V writes V (0 to 255) into byte B (0 to 15) of verify list\n"
    "entry E (0 to 15) after the image is built and recomputes the CRC, so the\n"
    "image passes its CRC but may hold an entry outside the format (a test image\n"
    "for the loader's verify list check). It may be given more than once.\n";

struct VerifyPatch {
  int entry, byte, value;
};

VerifyPatch parse_verify_patch(const std::string& text) {
  unsigned entry = 0, byte = 0, value = 0;
  char tail = 0;
  if (std::sscanf(text.c_str(), "%u:%u=%u%c", &entry, &byte, &value, &tail) != 3 || entry > 15 || byte > 15 ||
      value > 255)
    throw std::runtime_error("--verify-byte needs ENTRY:BYTE=VALUE with entry and byte 0 to 15, value 0 to 255, "
                             "not " + text);
  return VerifyPatch{int(entry), int(byte), int(value)};
}

int build(int argc, char** argv) {
  std::string words_path, transforms_path, out_path;
  std::vector<VerifyPatch> patches;
  for (int i = 2; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--words" && i + 1 < argc) {
      words_path = argv[++i];
    } else if (a == "--transforms" && i + 1 < argc) {
      transforms_path = argv[++i];
    } else if (a == "-o" && i + 1 < argc) {
      out_path = argv[++i];
    } else if (a == "--verify-byte" && i + 1 < argc) {
      patches.push_back(parse_verify_patch(argv[++i]));
    } else {
      throw std::runtime_error("unexpected argument " + a);
    }
  }
  if (words_path.empty() || transforms_path.empty() || out_path.empty())
    throw std::runtime_error("build needs --words, --transforms and -o");

  std::vector<std::string> words = tool::read_words(words_path);
  tool::TransformFile transforms = tool::read_transforms(transforms_path);
  mbr::Image image = mbr::build_image(words, transforms.table, transforms.verify);
  std::vector<uint8_t> bytes = mbr::serialize_image(image);
  for (const VerifyPatch& p : patches)
    bytes[mbr::kImageVerifyOffset + 16 * size_t(p.entry) + size_t(p.byte)] = uint8_t(p.value);
  if (!patches.empty()) {
    uint32_t crc = mbr::crc32(bytes.data(), mbr::kImageCrcOffset);
    for (int k = 0; k < 4; k++) bytes[mbr::kImageCrcOffset + size_t(k)] = uint8_t(crc >> (24 - 8 * k));
  }
  tool::write_file(out_path, bytes);

  int used = 0;
  for (int i = 0; i < mbr::kIndexEntries; i++) used += mbr::entry_length(image.index[i]) != 0;
  std::printf("%s: %zu words, %d of 4096 index entries, %zu transforms, %zu verified, crc %08x\n",
              out_path.c_str(), words.size(), used, image.table.size(), image.verify.size(),
              mbr::crc32(bytes.data(), mbr::kImageCrcOffset));
  return 0;
}

int check(const std::string& path) {
  mbr::Image image = tool::load_image(path);
  std::vector<std::string> problems = mbr::check_image(image);
  for (const std::string& p : problems) std::printf("%s: %s\n", path.c_str(), p.c_str());
  if (!problems.empty()) {
    std::printf("%s: FAIL, %zu problems\n", path.c_str(), problems.size());
    return 1;
  }
  std::printf("%s: ok\n", path.c_str());
  return 0;
}

std::string printable(const std::string& s) {
  std::string out;
  for (unsigned char c : s) {
    if (c >= 0x21 && c < 0x7F && c != '\\') {
      out += char(c);
    } else {
      char buf[8];
      std::snprintf(buf, sizeof buf, "\\x%02x", c);
      out += buf;
    }
  }
  return out;
}

int dump(const std::string& path) {
  std::vector<uint8_t> bytes = tool::read_file(path);
  mbr::Image image = tool::load_image(path);
  std::printf("image %s\n", path.c_str());
  std::printf("crc %08x\n", mbr::crc32(bytes.data(), mbr::kImageCrcOffset));

  std::printf("length count base0 base1 base2 base3\n");
  for (int l = 0; l < mbr::kLengths; l++)
    std::printf("%d %u %u %u %u %u\n", l + mbr::kMinWordLength, image.word_count[l], image.slice_base[0][l],
                image.slice_base[1][l], image.slice_base[2][l], image.slice_base[3][l]);

  std::printf("verify index type param prefix suffix table\n");
  for (size_t i = 0; i < image.verify.size(); i++) {
    const mbr::VerifyEntry& v = image.verify[i];
    std::printf("verify %zu %u %u %s %s %u\n", i, v.t.type, v.t.param, tool::to_hex(v.t.prefix).c_str(),
                tool::to_hex(v.t.suffix).c_str(), v.table_index);
  }

  std::printf("transform index type param prefix suffix\n");
  for (size_t i = 0; i < image.table.size(); i++) {
    const mbr::Transform& t = image.table[i];
    std::printf("transform %zu %u %u %s %s\n", i, t.type, t.param, tool::to_hex(t.prefix).c_str(),
                tool::to_hex(t.suffix).c_str());
  }

  std::printf("index entry check length number word\n");
  for (int i = 0; i < mbr::kIndexEntries; i++) {
    uint32_t e = image.index[i];
    if (mbr::entry_length(e) == 0) continue;
    std::printf("index %d %d %d %d %s\n", i, mbr::entry_check(e), mbr::entry_length(e), mbr::entry_number(e),
                printable(image.word(mbr::entry_length(e), mbr::entry_number(e))).c_str());
  }

  std::printf("word length number word\n");
  for (int l = mbr::kMinWordLength; l <= mbr::kMaxWordLength; l++)
    for (int m = 0; m < image.word_count[l - mbr::kMinWordLength]; m++)
      std::printf("word %d %d %s\n", l, m, printable(image.word(l, m)).c_str());
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    if (argc < 2 || !std::strcmp(argv[1], "--help") || !std::strcmp(argv[1], "-h")) {
      std::fputs(kUsage, argc < 2 ? stderr : stdout);
      return argc < 2 ? 2 : 0;
    }
    std::string command = argv[1];
    if (command == "build") return build(argc, argv);
    if (command == "check" && argc == 3) return check(argv[2]);
    if (command == "dump" && argc == 3) return dump(argv[2]);
    std::fputs(kUsage, stderr);
    return 2;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "mbr-image: %s\n", e.what());
    return 1;
  }
}
