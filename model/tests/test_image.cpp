#include <cstring>
#include <stdexcept>

#include "test_common.hpp"

using namespace mbr;

namespace {

const uint8_t* bytes(const char* s) { return reinterpret_cast<const uint8_t*>(s); }

bool build_throws(const std::vector<std::string>& words, const std::vector<Transform>& table,
                  const std::vector<int>& verify, const char* expected) {
  try {
    build_image(words, table, verify);
  } catch (const std::runtime_error& e) {
    if (std::strstr(e.what(), expected)) return true;
    std::printf("unexpected message: %s\n", e.what());
    return false;
  }
  return false;
}

void put16(std::vector<uint8_t>& b, size_t at, uint32_t v) {
  b[at] = uint8_t(v >> 8);
  b[at + 1] = uint8_t(v);
}

void fix_crc(std::vector<uint8_t>& b) {
  uint32_t crc = crc32(b.data(), kImageCrcOffset);
  for (int i = 0; i < 4; i++) b[kImageCrcOffset + size_t(i)] = uint8_t(crc >> (24 - 8 * i));
}

void test_crc() {
  CHECK(crc32(bytes("123456789"), 9) == 0xCBF43926u);
  CHECK(crc32(bytes(""), 0) == 0);
  std::string forty;
  for (int i = 0; i < 10; i++) forty += "MBRD";
  CHECK(crc32(bytes(forty.c_str()), 40) == 0x5503C8F9u);
  CHECK(crc32(bytes(forty.c_str()) + 13, 27, crc32(bytes(forty.c_str()), 13)) == 0x5503C8F9u);
}

void test_hashes() {
  CHECK(window_hash(bytes("abcd")) == 1397);
  CHECK(window_hash(bytes("html")) == 1514);
  CHECK(window_hash(bytes("Html")) == 1972);
  CHECK(window_hash(bytes("\0\0\0\0")) == 0);
  CHECK(window_hash(bytes("\xff\xff\xff\xff")) == 1806);
  CHECK(window_hash(bytes("3f\",")) == 324);
  CHECK(dict_hash(bytes("abcd")) == 6339);
  CHECK(dict_hash(bytes("html")) == 14722);
  CHECK(dict_hash(bytes("Html")) == 14722);
  CHECK(dict_hash(bytes("<div")) == 4104);
  CHECK(dict_hash(bytes("Zebr")) == 11341);
  CHECK(dict_hash(bytes("\xff\xff\xff\xff")) == 6258);
}

void test_transforms() {
  std::string out;
  CHECK(apply_transform({kIdentity, 0, "<", ">"}, "body", out) && out == "<body>");
  CHECK(apply_transform({kOmitLast, 2, "", "s"}, "width", out) && out == "wids");
  CHECK(!apply_transform({kOmitLast, 4, "", ""}, "html", out));
  CHECK(apply_transform({kUpperFirst, 0, " ", ""}, "color", out) && out == " Color");
  CHECK(apply_transform({kUpperFirst, 0, "", ""}, "#abc", out) && out == "#abc");
  CHECK(apply_transform({kUpperAll, 0, "", ""}, "a-z{", out) && out == "A-Z{");
  CHECK(apply_transform({kOmitFirst, 1, "", ""}, "html", out) && out == "tml");
  CHECK(!apply_transform({7, 0, "", ""}, "html", out));
}

void test_layout() {
  std::vector<std::string> words = {"aaaa", "bbbb", "ccccc", "dddd", "eeee", "fffff", "gggg", "hhhhh"};
  Image image = build_image(words, test::transforms(), {0});
  CHECK(image.word_count[0] == 5);
  CHECK(image.word_count[1] == 3);
  for (int l = 2; l < kLengths; l++) CHECK(image.word_count[l] == 0);

  // length 4 numbers 0..4 go to slices 0,1,2,3,0
  CHECK(image.slice_base[0][0] == 0 && image.slice_base[0][1] == 8);
  CHECK(image.slice_base[1][0] == 0 && image.slice_base[1][1] == 4);
  CHECK(image.slice_base[2][1] == 4 && image.slice_base[3][1] == 4);
  CHECK(image.slice_base[0][2] == 13 && image.slice_base[1][2] == 9);
  CHECK(image.slice_base[2][2] == 9 && image.slice_base[3][2] == 4);
  CHECK(image.slice_base[3][20] == 4);

  CHECK(image.word(4, 0) == "aaaa" && image.word(4, 3) == "eeee" && image.word(4, 4) == "gggg");
  CHECK(image.word(5, 0) == "ccccc" && image.word(5, 2) == "hhhhh");
  CHECK(std::memcmp(&image.store[0], "aaaaggggccccc", 13) == 0);
  CHECK(std::memcmp(&image.store[kSliceBytes], "bbbbfffff", 9) == 0);
  CHECK(std::memcmp(&image.store[2 * kSliceBytes], "ddddhhhhh", 9) == 0);
  CHECK(std::memcmp(&image.store[3 * kSliceBytes], "eeee", 4) == 0);
  CHECK(image.store[3 * kSliceBytes + 4] == 0);
  CHECK(check_image(image).empty());
}

void test_flash_map() {
  struct Region {
    uint32_t offset, bytes;
    bool golden;
  };
  const Region regions[] = {
      {kFlashUpdateBitstream, kFlashBitstreamBytes, false},
      {kFlashUpdateDict, kFlashDictBytes, false},
      {kFlashGoldenBitstream, kFlashBitstreamBytes, true},
      {kFlashGoldenDict, kFlashDictBytes, true},
      {kFlashSpareBitstream, kFlashJumpTable - kFlashSpareBitstream, true},
      {kFlashJumpTable, 256, true},
  };
  uint32_t end = 0;
  for (const Region& r : regions) {
    CHECK(r.offset >= end);
    end = r.offset + r.bytes;
    CHECK(end <= kFlashBytes);
    // one protected range from the top covers every golden region and nothing else
    CHECK(r.golden ? r.offset >= kFlashProtectedFrom : end <= kFlashProtectedFrom);
  }
  CHECK(end == kFlashBytes);
  CHECK(kImageBytes <= kFlashDictBytes);
  CHECK(kFlashJumpTarget == kFlashGoldenBitstream);

  // the guard against the address bits that the window decodes
  int refused = 0;
  for (uint8_t opcode : {kFlashPageProgram, kFlashSectorErase, kFlashBlockErase})
    for (uint32_t address = 0; address < kFlashBytes; address++) {
      bool slot = (address >> 22) == 0 || (address >> 18) == 0x10;
      if (flash_write_allowed(opcode, address) != slot) {
        refused++;
        if (refused < 4) std::printf("guard differs: opcode 0x%02x address 0x%06x\n", opcode, address);
      }
    }
  CHECK(refused == 0);
  CHECK(flash_write_allowed(kFlashPageProgram, 0x43FFFF));
  CHECK(!flash_write_allowed(kFlashPageProgram, 0x440000));
  CHECK(flash_write_allowed(kFlashBlockErase, 0x3F0000));
  CHECK(!flash_write_allowed(kFlashSectorErase, kFlashGoldenDict));
  CHECK(!flash_write_allowed(kFlashBlockErase, kFlashJumpTable));
  for (uint8_t opcode : {kFlashRead, kFlashReadStatus, kFlashWriteEnable, kFlashReadId})
    CHECK(flash_write_allowed(opcode, kFlashGoldenBitstream));
  for (uint8_t opcode : {0x01, 0x60, 0xC7, 0x38, 0x98}) CHECK(!flash_write_allowed(uint8_t(opcode), 0));
}

void test_index() {
  // "Html5" folds onto the entry of "html5", so the first keeps it
  std::vector<std::string> words = {"html5", "Html5", "body"};
  Image image = build_image(words, test::transforms(), {0});
  uint32_t h = dict_hash(bytes("html5"));
  uint32_t e = image.index[h >> 2];
  CHECK(entry_length(e) == 5 && entry_number(e) == 0 && entry_check(e) == int(h & 3));
  uint32_t body = image.index[dict_hash(bytes("body")) >> 2];
  CHECK(entry_length(body) == 4 && entry_number(body) == 0);
  int used = 0;
  for (uint32_t x : image.index) used += x != 0;
  CHECK(used == 2);
  CHECK(check_image(image).empty());
}

void test_round_trip() {
  Image image = test::image();
  std::vector<uint8_t> b = serialize_image(image);
  CHECK(b.size() == kImageBytes);
  CHECK(std::memcmp(b.data(), "MBRD", 4) == 0);
  CHECK(b[4] == 0 && b[5] == 1);
  CHECK(b[8] == 0x00 && b[9] == 0x02 && b[10] == 0x3E && b[11] == 0x04);
  CHECK(b[12] == 0 && b[13] == 12 && b[14] == 0 && b[15] == 10);

  uint32_t stored = (uint32_t(b[kImageCrcOffset]) << 24) | (uint32_t(b[kImageCrcOffset + 1]) << 16) |
                    (uint32_t(b[kImageCrcOffset + 2]) << 8) | b[kImageCrcOffset + 3];
  CHECK(stored == crc32(b.data(), kImageCrcOffset));

  // verify entry 5 is table entry 5, "<" and ">"
  const uint8_t* v = &b[kImageVerifyOffset + 5 * 16];
  CHECK(v[0] == 0 && v[2] == 1 && v[3] == 1 && v[4] == '<' && v[8] == '>' && v[12] == 5);
  const uint8_t* v7 = &b[kImageVerifyOffset + 7 * 16];
  CHECK(v7[2] == 2 && v7[4] == '<' && v7[5] == '/' && v7[12] == 9);
  for (size_t i = kImageVerifyOffset + 10 * 16; i < kImageIndexOffset; i++) CHECK(b[i] == 0);
  const uint8_t* t8 = &b[kImageTableOffset + 8 * 24];
  CHECK(t8[0] == 4 && t8[1] == 2 && t8[2] == 0 && t8[3] == 1 && t8[14] == '.');

  Image back;
  std::string error;
  CHECK_MSG(parse_image(b, back, &error), error);
  CHECK(std::memcmp(back.word_count, image.word_count, sizeof image.word_count) == 0);
  CHECK(std::memcmp(back.slice_base, image.slice_base, sizeof image.slice_base) == 0);
  CHECK(std::memcmp(back.index, image.index, sizeof image.index) == 0);
  CHECK(back.store == image.store);
  CHECK(back.verify.size() == image.verify.size() && back.table.size() == image.table.size());
  for (size_t i = 0; i < back.verify.size() && i < image.verify.size(); i++) {
    CHECK(back.verify[i].table_index == image.verify[i].table_index);
    CHECK(back.verify[i].t.prefix == image.verify[i].t.prefix && back.verify[i].t.suffix == image.verify[i].t.suffix);
    CHECK(back.verify[i].t.type == image.verify[i].t.type && back.verify[i].t.param == image.verify[i].t.param);
  }
  CHECK(serialize_image(back) == b);
  CHECK(check_image(back).empty());
}

void test_rejection() {
  std::vector<uint8_t> good = serialize_image(test::image());
  Image out;
  std::string error;

  // one flipped bit anywhere fails the CRC
  for (size_t at : {size_t(0), size_t(9), size_t(300), size_t(kImageIndexOffset + 7), size_t(kImageTableOffset + 30),
                    size_t(kImageStoreOffset), size_t(kImageStoreOffset + 100000), size_t(kImageCrcOffset + 3)}) {
    std::vector<uint8_t> b = good;
    b[at] ^= 0x10;
    CHECK_MSG(!parse_image(b, out, &error), "flip at " + std::to_string(at));
  }
  std::vector<uint8_t> b = good;
  b[kImageStoreOffset + 5000] ^= 1;
  CHECK(!parse_image(b, out, &error) && error.find("CRC") != std::string::npos);

  // header faults with a good CRC
  auto with = [&](size_t at, uint32_t v, const char* expected) {
    std::vector<uint8_t> h = good;
    put16(h, at, v);
    fix_crc(h);
    bool rejected = !parse_image(h, out, &error);
    CHECK_MSG(rejected && error.find(expected) != std::string::npos, error);
  };
  with(0, 0x4D43, "magic");
  with(4, 2, "version");
  with(10, 0x3E05, "length");
  with(12, 0, "full table");
  with(12, 129, "full table");
  with(14, 0, "verify list");
  with(14, 17, "verify list");
  with(16 + 2 * 3, 2049, "word count");

  // verify entries outside the format, as the loader rejects them
  auto entry = [&](int index, int field, uint8_t v, bool accepted) {
    std::vector<uint8_t> h = good;
    h[kImageVerifyOffset + 16 * index + field] = v;
    if (field == 0 && v == kOmitLast) h[kImageVerifyOffset + 16 * index + 1] = 9;
    if (field == 1) h[kImageVerifyOffset + 16 * index] = kOmitLast;
    fix_crc(h);
    bool parsed = parse_image(h, out, &error);
    CHECK_MSG(parsed == accepted && (accepted || error.find("outside the format") != std::string::npos),
              "verify entry " + std::to_string(index) + " byte " + std::to_string(field) + " = " + std::to_string(v));
  };
  entry(0, 0, 3, false);
  entry(0, 0, kOmitLast, true);
  entry(0, 2, 5, false);
  entry(0, 3, 5, false);
  entry(0, 2, 4, true);
  entry(1, 1, 10, false);
  entry(1, 1, 9, true);

  std::vector<uint8_t> short_image(good.begin(), good.end() - 1);
  CHECK(!parse_image(short_image, out, &error));

  // limits at their edge still parse
  std::vector<uint8_t> edge = good;
  put16(edge, 16 + 2 * 20, 2048);
  fix_crc(edge);
  CHECK(parse_image(edge, out, &error));
  CHECK(check_image(out).empty());

  // a slice base that runs past the slice passes the loader but not the deeper check
  std::vector<uint8_t> overrun = good;
  put16(overrun, 64 + 2 * 20, 32760);
  put16(overrun, 16 + 2 * 20, 1);
  fix_crc(overrun);
  CHECK(parse_image(overrun, out, &error));
  CHECK(check_image(out).size() == 1);
}

void test_build_errors() {
  std::vector<Transform> table = test::transforms();
  CHECK(build_throws({"abc"}, table, {0}, "not 4 to 24"));
  CHECK(build_throws({std::string(25, 'x')}, table, {0}, "not 4 to 24"));
  CHECK(build_throws({"html"}, {}, {}, "transform table"));
  CHECK(build_throws({"html"}, table, {}, "verify list"));
  CHECK(build_throws({"html"}, table, std::vector<int>(17, 0), "verify list"));
  CHECK(build_throws({"html"}, table, {7}, "cannot be verified"));
  CHECK(build_throws({"html"}, table, {12}, "not in the table"));
  CHECK(build_throws({"html"}, {{kIdentity, 0, "abcde", ""}}, {0}, "at most 4"));
  CHECK(build_throws({"html"}, {{kOmitLast, 0, "", ""}}, {0}, "omit parameter"));
  CHECK(build_throws({"html"}, {{kIdentity, 3, "", ""}}, {0}, "parameter must be 0"));
  CHECK(build_throws({"html"}, {{kIdentity, 0, std::string(11, 'p'), ""}}, {0}, "longer than 10"));
  CHECK(build_throws({"html"}, std::vector<Transform>(129), {0}, "transform table"));

  std::vector<std::string> many;
  for (int i = 0; i < 2049; i++) {
    char w[8];
    std::snprintf(w, sizeof w, "w%04d", i);
    many.push_back(w);
  }
  CHECK(build_throws(many, table, {0}, "more than 2048"));
  many.pop_back();
  Image full = build_image(many, table, {0});
  CHECK(full.word_count[1] == 2048);

  // 2,048 words of each length 20 to 24 need 56,320 bytes per slice
  std::vector<std::string> long_words;
  for (int l = 20; l <= 24; l++)
    for (int i = 0; i < 2048; i++) {
      std::string w(size_t(l), 'a');
      std::snprintf(&w[0], 8, "%02d%05d", l, i);
      w[7] = 'a';
      long_words.push_back(w);
    }
  CHECK(build_throws(long_words, table, {0}, "over 32768"));

  // the largest fit: lengths 23 and 24 give 512 * 47 = 24,064 bytes per slice
  std::vector<std::string> fit(long_words.begin() + 3 * 2048, long_words.end());
  Image packed = build_image(fit, table, {0});
  CHECK(packed.slice_base[3][20] == 512 * 23);
  CHECK(check_image(packed).empty());
}

}  // namespace

int main() {
  test_crc();
  test_hashes();
  test_transforms();
  test_layout();
  test_flash_map();
  test_index();
  test_round_trip();
  test_rejection();
  test_build_errors();
  return test::finish("test_image");
}
