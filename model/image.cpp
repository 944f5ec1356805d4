#include "mbr_model.hpp"

#include <stdexcept>

namespace mbr {

namespace {

uint32_t get16(const uint8_t* p) { return (uint32_t(p[0]) << 8) | p[1]; }
uint32_t get24(const uint8_t* p) { return (uint32_t(p[0]) << 16) | (uint32_t(p[1]) << 8) | p[2]; }
uint32_t get32(const uint8_t* p) { return (get16(p) << 16) | get16(p + 2); }

void put16(uint8_t* p, uint32_t v) {
  p[0] = uint8_t(v >> 8);
  p[1] = uint8_t(v);
}
void put24(uint8_t* p, uint32_t v) {
  p[0] = uint8_t(v >> 16);
  put16(p + 1, v);
}
void put32(uint8_t* p, uint32_t v) {
  put16(p, v >> 16);
  put16(p + 2, v);
}

uint8_t lower(uint8_t c) { return (c >= 0x41 && c <= 0x5A) ? uint8_t(c + 0x20) : c; }
uint8_t upper(uint8_t c) { return (c >= 0x61 && c <= 0x7A) ? uint8_t(c - 0x20) : c; }

int words_in_slice(int count, int slice) { return count > slice ? (count - slice + 3) / 4 : 0; }

std::string describe(const std::string& word) {
  std::string s;
  for (unsigned char c : word) {
    if (c >= 0x20 && c < 0x7F) {
      s += char(c);
    } else {
      static const char* hex = "0123456789abcdef";
      s += "\\x";
      s += hex[c >> 4];
      s += hex[c & 15];
    }
  }
  return s;
}

void check_transform(const Transform& t, const std::string& where) {
  if (t.type > kOmitFirst)
    throw std::runtime_error(where + ": transform type " + std::to_string(t.type) + " is not 0 to 4");
  bool omits = t.type == kOmitLast || t.type == kOmitFirst;
  if (omits && (t.param < 1 || t.param > 9))
    throw std::runtime_error(where + ": omit parameter " + std::to_string(t.param) + " is not 1 to 9");
  if (!omits && t.param != 0)
    throw std::runtime_error(where + ": parameter must be 0 for type " + std::to_string(t.type));
  if (t.prefix.size() > size_t(kMaxTableAffix) || t.suffix.size() > size_t(kMaxTableAffix))
    throw std::runtime_error(where + ": prefix or suffix longer than 10 bytes");
}

}  // namespace

// flash window guard
bool flash_write_allowed(uint8_t opcode, uint32_t address) {
  uint32_t span;
  switch (opcode) {
    case kFlashPageProgram:
      span = 0x100;
      break;
    case kFlashSectorErase:
      span = 0x1000;
      break;
    case kFlashBlockErase:
      span = 0x10000;
      break;
    case kFlashRead:
    case kFlashReadStatus:
    case kFlashWriteEnable:
    case kFlashReadId:
      return true;
    default:
      return false;
  }
  uint32_t first = (address & (kFlashBytes - 1)) & ~(span - 1);
  uint32_t last = first + span - 1;
  auto inside = [&](uint32_t base, uint32_t bytes) { return first >= base && last < base + bytes; };
  return inside(kFlashUpdateBitstream, kFlashBitstreamBytes) || inside(kFlashUpdateDict, kFlashDictBytes);
}

// crc
uint32_t crc32(const uint8_t* data, size_t n, uint32_t init) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t c = ~init;
  for (size_t i = 0; i < n; i++) c = table[(c ^ data[i]) & 0xFF] ^ (c >> 8);
  return ~c;
}

// hashes
uint32_t window_hash(const uint8_t* p) {
  uint32_t x = uint32_t(p[0]) | (uint32_t(p[1]) << 8) | (uint32_t(p[2]) << 16) | (uint32_t(p[3]) << 24);
  return (x * kWindowHashMultiplier) >> 21;
}

uint32_t dict_hash(const uint8_t* p) {
  uint32_t y = uint32_t(lower(p[0])) | (uint32_t(p[1]) << 8) | (uint32_t(p[2]) << 16) |
               (uint32_t(p[3]) << 24);
  return (y * kDictHashMultiplier) >> 18;
}

// transforms
bool apply_transform(const Transform& t, const std::string& word, std::string& out) {
  std::string body = word;
  switch (t.type) {
    case kIdentity:
      break;
    case kOmitLast:
      if (t.param >= body.size()) return false;
      body.resize(body.size() - t.param);
      break;
    case kUpperFirst:
      if (!body.empty()) body[0] = char(upper(uint8_t(body[0])));
      break;
    case kUpperAll:
      for (char& c : body) c = char(upper(uint8_t(c)));
      break;
    case kOmitFirst:
      if (t.param >= body.size()) return false;
      body.erase(0, t.param);
      break;
    default:
      return false;
  }
  out = t.prefix + body + t.suffix;
  return true;
}

std::string Image::word(int len, int num) const {
  if (len < kMinWordLength || len > kMaxWordLength || num < 0) return std::string();
  int slice = num % kSlices;
  uint32_t offset = slice_base[slice][len - kMinWordLength] + uint32_t(num / kSlices) * uint32_t(len);
  std::string w(size_t(len), '\0');
  for (int i = 0; i < len; i++)
    w[size_t(i)] = char(store[size_t(slice) * kSliceBytes + ((offset + uint32_t(i)) % kSliceBytes)]);
  return w;
}

// build
Image build_image(const std::vector<std::string>& words, const std::vector<Transform>& table,
                  const std::vector<int>& verify_table_indices) {
  Image image;

  // transform table and verify list
  if (table.empty() || table.size() > size_t(kMaxTableTransforms))
    throw std::runtime_error("transform table has " + std::to_string(table.size()) +
                             " entries, not 1 to 128");
  for (size_t i = 0; i < table.size(); i++) check_transform(table[i], "transform " + std::to_string(i));
  image.table = table;

  if (verify_table_indices.empty() || verify_table_indices.size() > size_t(kMaxVerifyTransforms))
    throw std::runtime_error("verify list has " + std::to_string(verify_table_indices.size()) +
                             " entries, not 1 to 16");
  for (int index : verify_table_indices) {
    if (index < 0 || size_t(index) >= table.size())
      throw std::runtime_error("verify list names transform " + std::to_string(index) +
                               ", which is not in the table");
    const Transform& t = table[size_t(index)];
    std::string where = "transform " + std::to_string(index);
    if (t.type > kUpperFirst)
      throw std::runtime_error(where + ": type " + std::to_string(t.type) + " cannot be verified");
    if (t.prefix.size() > size_t(kMaxVerifyAffix) || t.suffix.size() > size_t(kMaxVerifyAffix))
      throw std::runtime_error(where + ": a verified prefix or suffix is at most 4 bytes");
    image.verify.push_back(VerifyEntry{t, uint8_t(index)});
  }

  // word numbers
  std::vector<std::pair<int, int>> placed;
  for (size_t i = 0; i < words.size(); i++) {
    int len = int(words[i].size());
    if (len < kMinWordLength || len > kMaxWordLength)
      throw std::runtime_error("word " + std::to_string(i) + " \"" + describe(words[i]) + "\" has " +
                               std::to_string(len) + " bytes, not 4 to 24");
    uint16_t& count = image.word_count[len - kMinWordLength];
    if (count >= kMaxWordsPerLength)
      throw std::runtime_error("more than 2048 words of length " + std::to_string(len));
    placed.emplace_back(len, count);
    count++;
  }

  // slice bases
  for (int s = 0; s < kSlices; s++) {
    uint32_t base = 0;
    for (int l = kMinWordLength; l <= kMaxWordLength; l++) {
      image.slice_base[s][l - kMinWordLength] = uint16_t(base);
      base += uint32_t(words_in_slice(image.word_count[l - kMinWordLength], s)) * uint32_t(l);
      if (base > uint32_t(kSliceBytes))
        throw std::runtime_error("slice " + std::to_string(s) + " needs " + std::to_string(base) +
                                 " bytes or more, over 32768");
    }
  }

  // store
  for (size_t i = 0; i < words.size(); i++) {
    int len = placed[i].first, num = placed[i].second;
    int slice = num % kSlices;
    size_t at = size_t(slice) * kSliceBytes + image.slice_base[slice][len - kMinWordLength] +
                size_t(num / kSlices) * size_t(len);
    for (int k = 0; k < len; k++) image.store[at + size_t(k)] = uint8_t(words[i][size_t(k)]);
  }

  // index, first word to reach an entry keeps it
  for (size_t i = 0; i < words.size(); i++) {
    uint32_t h = dict_hash(reinterpret_cast<const uint8_t*>(words[i].data()));
    uint32_t& entry = image.index[h >> 2];
    if (entry_length(entry) == 0) entry = index_entry(int(h & 3), placed[i].first, placed[i].second);
  }

  return image;
}

// serialize
std::vector<uint8_t> serialize_image(const Image& image) {
  std::vector<uint8_t> b(kImageBytes, 0);

  put32(&b[0], kImageMagic);
  put16(&b[4], kImageVersion);
  put32(&b[8], kImageBytes);
  put16(&b[12], uint32_t(image.table.size()));
  put16(&b[14], uint32_t(image.verify.size()));
  for (int l = 0; l < kLengths; l++) put16(&b[16 + 2 * size_t(l)], image.word_count[l]);
  for (int s = 0; s < kSlices; s++)
    for (int l = 0; l < kLengths; l++) put16(&b[64 + 2 * size_t(s * kLengths + l)], image.slice_base[s][l]);

  for (size_t i = 0; i < image.verify.size() && i < size_t(kMaxVerifyTransforms); i++) {
    uint8_t* e = &b[kImageVerifyOffset + 16 * i];
    const Transform& t = image.verify[i].t;
    e[0] = t.type;
    e[1] = t.param;
    e[2] = uint8_t(t.prefix.size());
    e[3] = uint8_t(t.suffix.size());
    for (size_t k = 0; k < t.prefix.size() && k < 4; k++) e[4 + k] = uint8_t(t.prefix[k]);
    for (size_t k = 0; k < t.suffix.size() && k < 4; k++) e[8 + k] = uint8_t(t.suffix[k]);
    e[12] = image.verify[i].table_index;
  }

  for (size_t i = 0; i < size_t(kIndexEntries); i++)
    put24(&b[kImageIndexOffset + 3 * i], image.index[i] & 0x3FFFF);

  for (size_t i = 0; i < image.table.size() && i < size_t(kMaxTableTransforms); i++) {
    uint8_t* e = &b[kImageTableOffset + 24 * i];
    const Transform& t = image.table[i];
    e[0] = t.type;
    e[1] = t.param;
    e[2] = uint8_t(t.prefix.size());
    e[3] = uint8_t(t.suffix.size());
    for (size_t k = 0; k < t.prefix.size() && k < 10; k++) e[4 + k] = uint8_t(t.prefix[k]);
    for (size_t k = 0; k < t.suffix.size() && k < 10; k++) e[14 + k] = uint8_t(t.suffix[k]);
  }

  for (size_t i = 0; i < size_t(kStoreBytes) && i < image.store.size(); i++)
    b[kImageStoreOffset + i] = image.store[i];

  put32(&b[kImageCrcOffset], crc32(b.data(), kImageCrcOffset));
  return b;
}

// parse
bool parse_image(const std::vector<uint8_t>& bytes, Image& out, std::string* error) {
  auto fail = [&](const std::string& message) {
    if (error) *error = message;
    return false;
  };

  if (bytes.size() < kImageBytes)
    return fail("image has " + std::to_string(bytes.size()) + " bytes, expected 146948");
  const uint8_t* b = bytes.data();
  if (get32(b) != kImageMagic) return fail("bad magic");
  if (get16(b + 4) != kImageVersion) return fail("format version " + std::to_string(get16(b + 4)) + ", expected 1");
  if (get32(b + 8) != kImageBytes) return fail("image length field " + std::to_string(get32(b + 8)) + ", expected 146948");
  uint32_t table_count = get16(b + 12);
  uint32_t verify_count = get16(b + 14);
  if (table_count < 1 || table_count > uint32_t(kMaxTableTransforms))
    return fail("full table count " + std::to_string(table_count) + " is not 1 to 128");
  if (verify_count < 1 || verify_count > uint32_t(kMaxVerifyTransforms))
    return fail("verify list count " + std::to_string(verify_count) + " is not 1 to 16");
  for (int l = 0; l < kLengths; l++) {
    uint32_t count = get16(b + 16 + 2 * l);
    if (count > uint32_t(kMaxWordsPerLength))
      return fail("word count " + std::to_string(count) + " for length " + std::to_string(l + 4) + " is over 2048");
  }
  for (uint32_t i = 0; i < verify_count; i++) {
    const uint8_t* e = b + kImageVerifyOffset + 16 * i;
    if (e[0] > kUpperFirst || (e[0] == kOmitLast && e[1] > 9) || e[2] > kMaxVerifyAffix || e[3] > kMaxVerifyAffix)
      return fail("verify list entry " + std::to_string(i) + " is outside the format");
  }
  uint32_t stored = get32(b + kImageCrcOffset);
  uint32_t computed = crc32(b, kImageCrcOffset);
  if (stored != computed) return fail("CRC mismatch");

  Image image;
  for (int l = 0; l < kLengths; l++) image.word_count[l] = uint16_t(get16(b + 16 + 2 * l));
  for (int s = 0; s < kSlices; s++)
    for (int l = 0; l < kLengths; l++) image.slice_base[s][l] = uint16_t(get16(b + 64 + 2 * (s * kLengths + l)));

  for (uint32_t i = 0; i < verify_count; i++) {
    const uint8_t* e = b + kImageVerifyOffset + 16 * i;
    VerifyEntry v;
    v.t.type = e[0];
    v.t.param = e[1];
    v.t.prefix.assign(reinterpret_cast<const char*>(e + 4), e[2]);
    v.t.suffix.assign(reinterpret_cast<const char*>(e + 8), e[3]);
    v.table_index = e[12];
    image.verify.push_back(v);
  }

  for (int i = 0; i < kIndexEntries; i++) image.index[i] = get24(b + kImageIndexOffset + 3 * i) & 0x3FFFF;

  for (uint32_t i = 0; i < table_count; i++) {
    const uint8_t* e = b + kImageTableOffset + 24 * i;
    Transform t;
    t.type = e[0];
    t.param = e[1];
    t.prefix.assign(reinterpret_cast<const char*>(e + 4), e[2] < 10 ? e[2] : 10);
    t.suffix.assign(reinterpret_cast<const char*>(e + 14), e[3] < 10 ? e[3] : 10);
    image.table.push_back(t);
  }

  image.store.assign(b + kImageStoreOffset, b + kImageStoreOffset + kStoreBytes);
  out = std::move(image);
  return true;
}

// deeper check
std::vector<std::string> check_image(const Image& image) {
  std::vector<std::string> problems;

  for (int s = 0; s < kSlices; s++)
    for (int l = kMinWordLength; l <= kMaxWordLength; l++) {
      uint32_t end = image.slice_base[s][l - kMinWordLength] +
                     uint32_t(words_in_slice(image.word_count[l - kMinWordLength], s)) * uint32_t(l);
      if (end > uint32_t(kSliceBytes))
        problems.push_back("slice " + std::to_string(s) + " length " + std::to_string(l) +
                           " runs past the slice end");
    }

  for (size_t i = 0; i < image.table.size(); i++) {
    try {
      check_transform(image.table[i], "transform " + std::to_string(i));
    } catch (const std::runtime_error& e) {
      problems.push_back(e.what());
    }
  }

  for (size_t i = 0; i < image.verify.size(); i++) {
    const VerifyEntry& v = image.verify[i];
    std::string where = "verify entry " + std::to_string(i);
    if (v.t.type > kUpperFirst) problems.push_back(where + ": type cannot be verified");
    if (v.t.type == kOmitLast && (v.t.param < 1 || v.t.param > 9)) problems.push_back(where + ": bad omit parameter");
    if (v.table_index >= image.table.size()) {
      problems.push_back(where + ": table index out of range");
    } else {
      const Transform& t = image.table[v.table_index];
      if (t.type != v.t.type || t.param != v.t.param || t.prefix != v.t.prefix || t.suffix != v.t.suffix)
        problems.push_back(where + ": differs from its table entry");
    }
  }

  for (int i = 0; i < kIndexEntries; i++) {
    uint32_t e = image.index[i];
    int len = entry_length(e);
    if (len == 0) {
      if (e != 0) problems.push_back("index " + std::to_string(i) + ": empty entry with nonzero fields");
      continue;
    }
    if (len < kMinWordLength || len > kMaxWordLength || entry_number(e) >= image.word_count[len - kMinWordLength]) {
      problems.push_back("index " + std::to_string(i) + ": names no word");
      continue;
    }
    std::string w = image.word(len, entry_number(e));
    uint32_t h = dict_hash(reinterpret_cast<const uint8_t*>(w.data()));
    if (int(h >> 2) != i || int(h & 3) != entry_check(e))
      problems.push_back("index " + std::to_string(i) + ": word does not hash to its entry");
  }

  return problems;
}

}  // namespace mbr
