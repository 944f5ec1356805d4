#include <chrono>
#include <cstring>

#include "test_common.hpp"

using namespace mbr;
using Frames = std::vector<std::vector<uint8_t>>;

namespace {

const Image& dictionary() {
  static Image image = test::image();
  return image;
}

Decision literal(uint8_t b) {
  Decision d;
  d.kind = Decision::Literal;
  d.literal = b;
  return d;
}

Decision short_copy(int length, int distance) {
  Decision d;
  d.kind = Decision::ShortCopy;
  d.length = d.covered = length;
  d.distance = distance;
  return d;
}

Decision long_copy(int length, int distance) {
  Decision d;
  d.kind = Decision::LongCopy;
  d.length = d.covered = length;
  d.distance = distance;
  return d;
}

std::vector<Decision> literals(size_t n, uint8_t b = 'q') { return std::vector<Decision>(n, literal(b)); }

bool is_end(const std::vector<uint8_t>& f, size_t at) { return f.size() >= at + 8 && f[at] == 0 && f[at + 1] == 0; }

size_t run_length(const std::vector<uint8_t>& f, size_t at) { return (size_t(f[at] & 0x3F) << 8) | f[at + 1]; }

// walks a frame and checks that its commands tile it
bool well_formed(const std::vector<uint8_t>& f, bool last) {
  size_t i = 0;
  while (i < f.size()) {
    uint8_t kind = f[i] >> 6;
    if (kind == 0) {
      size_t n = run_length(f, i);
      if (n == 0) return last && i + 8 == f.size();
      i += 2 + n;
    } else {
      i += kind == 1 ? 2 : 3;
    }
  }
  return i == f.size() && !last;
}

void test_encoding() {
  Decision dict;
  dict.kind = Decision::DictCopy;
  dict.word_len = 24;
  dict.xform = 15;
  dict.word_num = 2047;
  dict.covered = 32;
  Frames f = encode_frames({literal(0x41), short_copy(11, 2048), long_copy(64, 8096), dict, literal(0x42)}, 0x84,
                           0x01020304);
  CHECK(f.size() == 1);
  const uint8_t expected[] = {0x00, 0x01, 0x41, 0x7F, 0xFF, 0xBC, 0x1F, 0x9F, 0xF1, 0xFF, 0xFC,
                              0x00, 0x01, 0x42, 0x00, 0x00, 0x84, 0x00, 0x01, 0x02, 0x03, 0x04};
  CHECK(f.size() == 1 && f[0].size() == sizeof expected && std::memcmp(f[0].data(), expected, sizeof expected) == 0);

  Frames g = encode_frames({short_copy(4, 1), long_copy(4, 1)}, 0, 0);
  const uint8_t small[] = {0x40, 0x00, 0x80, 0x00, 0x00, 0, 0, 0, 0, 0, 0, 0, 0};
  CHECK(g.size() == 1 && g[0].size() == sizeof small && std::memcmp(g[0].data(), small, sizeof small) == 0);

  // an empty job is one frame holding the end command
  Frames e = compress_job(nullptr, 0, &dictionary(), EngineOptions());
  CHECK(e.size() == 1 && e[0].size() == 8 && is_end(e[0], 0) && e[0][2] == 0);
  e = compress_job(nullptr, 0, nullptr, EngineOptions(), kStatusClockLost);
  CHECK(e.size() == 1 && e[0][2] == (kStatusClockLost | kStatusDictOff));
  EngineOptions off;
  off.dict_off = true;
  e = compress_job(nullptr, 0, &dictionary(), off, kStatusGap);
  CHECK(e[0][2] == (kStatusGap | kStatusDictOff));
}

void test_framing() {
  // literal runs split at the frame end, 1,482 bytes each
  Frames f = encode_frames(literals(3000), 0, 3000);
  CHECK(f.size() == 3);
  CHECK(f.size() == 3 && f[0].size() == 1484 && f[1].size() == 1484 && f[2].size() == 2 + 36 + 8);
  CHECK(f.size() == 3 && run_length(f[0], 0) == 1482 && run_length(f[1], 0) == 1482 && run_length(f[2], 0) == 36);
  CHECK(f.size() == 3 && is_end(f[2], 38));

  // end command placement: fits with exactly 8 left, moves with 7
  f = encode_frames(literals(1474), 0, 1474);
  CHECK(f.size() == 1 && f[0].size() == 1484 && is_end(f[0], 1476));
  f = encode_frames(literals(1475), 0, 1475);
  CHECK(f.size() == 2 && f[0].size() == 1477 && f[1].size() == 8 && is_end(f[1], 0));
  f = encode_frames(literals(1482), 0, 1482);
  CHECK(f.size() == 2 && f[0].size() == 1484 && f[1].size() == 8);

  // a literal needs 3 bytes to open a run
  std::vector<Decision> d(741, short_copy(4, 1));
  d.push_back(literal(7));
  f = encode_frames(d, 0, 0);
  CHECK(f.size() == 2 && f[0].size() == 1482 && f[1].size() == 2 + 1 + 8 && run_length(f[1], 0) == 1);
  d = std::vector<Decision>(740, short_copy(4, 1));
  d.push_back(literal(7));
  f = encode_frames(d, 0, 0);
  CHECK(f.size() == 2 && f[0].size() == 1483 && run_length(f[0], 1480) == 1 && f[1].size() == 8);

  // a copy moves to the next frame when it does not fit
  d = std::vector<Decision>(741, short_copy(4, 1));
  d.push_back(long_copy(5, 1));
  f = encode_frames(d, 0, 0);
  CHECK(f.size() == 2 && f[0].size() == 1482 && f[1].size() == 3 + 8);
  d = literals(1479);
  d.push_back(long_copy(5, 1));
  f = encode_frames(d, 0, 0);
  CHECK(f.size() == 2 && f[0].size() == 1484 && f[1].size() == 8);
  d = literals(1480);
  d.push_back(long_copy(5, 1));
  f = encode_frames(d, 0, 0);
  CHECK(f.size() == 2 && f[0].size() == 1482 && f[1].size() == 11);

  // a run closed by a copy, then a new run in the same frame
  f = encode_frames({literal(1), literal(2), short_copy(4, 2), literal(3)}, 0, 0);
  const uint8_t mixed[] = {0, 2, 1, 2, 0x40, 0x01, 0, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0};
  CHECK(f.size() == 1 && f[0].size() == sizeof mixed && std::memcmp(f[0].data(), mixed, sizeof mixed) == 0);
}

void check_job(const std::vector<uint8_t>& job, const Image* image, const EngineOptions& options,
               const std::string& name) {
  Frames frames = compress_job(job.data(), job.size(), image, options);
  bool sizes = true, forms = true;
  for (size_t i = 0; i < frames.size(); i++) {
    sizes = sizes && !frames[i].empty() && frames[i].size() <= size_t(kMaxFrameCommandBytes);
    forms = forms && well_formed(frames[i], i + 1 == frames.size());
  }
  CHECK_MSG(sizes, name);
  CHECK_MSG(forms, name);
  Decoded decoded;
  std::string error;
  bool ok = decode_job(frames, image, decoded, &error);
  CHECK_MSG(ok, name + ": " + error);
  CHECK_MSG(decoded.data == job, name);
  CHECK_MSG(decoded.consumed == job.size(), name);
  uint8_t status = (image == nullptr || options.dict_off) ? kStatusDictOff : 0;
  CHECK_MSG(decoded.status == status, name);
  CHECK_MSG(output_wire_bytes(frames) <= input_wire_bytes(job.size()), name + ": expansion");
}

void test_round_trip() {
  std::vector<size_t> sizes = {0, 1, 3, 4, 5, 63, 64, 65, 1000, 1472, 1473, 1480, 1481, 2952, 4096,
                               8191, 8192, 8193, 20000, 65537};
  const char* kinds[] = {"random", "repetitive", "markup", "zeros"};
  for (size_t n : sizes)
    for (int k = 0; k < 4; k++) {
      std::vector<uint8_t> job = k == 0   ? test::random_bytes(n, uint32_t(n))
                                 : k == 1 ? test::repetitive(n, uint32_t(n))
                                 : k == 2 ? test::markup(n, uint32_t(n))
                                          : std::vector<uint8_t>(n, 0);
      for (int lazy = 1; lazy <= 2; lazy++)
        for (int dict = 0; dict < 3; dict++) {
          EngineOptions options;
          options.lazy_depth = lazy;
          options.dict_off = dict == 1;
          std::string name = std::string(kinds[k]) + " " + std::to_string(n) + " lazy " + std::to_string(lazy) +
                             " dict " + std::to_string(dict);
          check_job(job, dict == 2 ? nullptr : &dictionary(), options, name);
        }
    }

  // the largest jobs once each
  for (int k = 0; k < 4; k++) {
    size_t n = 300 * 1024;
    std::vector<uint8_t> job = k == 0   ? test::random_bytes(n, 1)
                               : k == 1 ? test::repetitive(n, 2)
                               : k == 2 ? test::markup(n, 3)
                                        : std::vector<uint8_t>(n, 0);
    for (int lazy = 1; lazy <= 2; lazy++) {
      EngineOptions options;
      options.lazy_depth = lazy;
      check_job(job, &dictionary(), options, std::string(kinds[k]) + " 300K lazy " + std::to_string(lazy));
    }
  }

  // the dictionary must be used on markup
  std::vector<uint8_t> job = test::markup(4000, 9);
  EngineStats stats;
  Frames with = compress_job(job.data(), job.size(), &dictionary(), EngineOptions(), 0, &stats);
  EngineOptions off;
  off.dict_off = true;
  Frames without = compress_job(job.data(), job.size(), &dictionary(), off);
  CHECK(stats.dict_copies > 0);
  CHECK(test::command_total(with) < test::command_total(without));
}

void test_wire() {
  CHECK(input_wire_bytes(0) == 84);
  CHECK(input_wire_bytes(18) == 84);
  CHECK(input_wire_bytes(19) == 85);
  CHECK(input_wire_bytes(1472) == 1538);
  CHECK(input_wire_bytes(1473) == 1538 + 84);
  CHECK(input_wire_bytes(1472 + 1480) == 2 * 1538);
  CHECK(output_wire_bytes({std::vector<uint8_t>(8)}) == 84);
  CHECK(output_wire_bytes({std::vector<uint8_t>(1484), std::vector<uint8_t>(31)}) == 1538 + 85);

  std::vector<uint8_t> frame = output_frame(0xA1B2C3D4, 7, true, std::vector<uint8_t>(1484, 0x55));
  CHECK(frame.size() == 1500);
  const uint8_t header[] = {0xA1, 0xB2, 0xC3, 0xD4, 0x85, 0xCC, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  CHECK(std::memcmp(frame.data(), header, 16) == 0 && frame[16] == 0x55 && frame[1499] == 0x55);
  frame = output_frame(1, 255, false, {1, 2, 3});
  CHECK(frame.size() == 19 && frame[4] == 0 && frame[5] == 3 && frame[6] == 255 && frame[18] == 3);
}

void test_expansion() {
  // every job of the adversarial and incompressible inputs stays within its input's wire time
  size_t worst_strict = 0;
  size_t failed_loose = 0;
  for (size_t n = 0; n <= 12000; n += (n < 3000 ? 37 : 491)) {
    std::vector<std::vector<uint8_t>> jobs = {test::hex_pairs(n, uint32_t(n)), test::random_bytes(n, uint32_t(n) + 1),
                                              test::far_tokens(n, uint32_t(n) + 2)};
    for (size_t j = 0; j < jobs.size(); j++)
      for (int lazy = 1; lazy <= 2; lazy++) {
        EngineOptions options;
        options.lazy_depth = lazy;
        Frames frames = compress_job(jobs[j].data(), n, &dictionary(), options);
        uint64_t in = input_wire_bytes(n), out = output_wire_bytes(frames);
        CHECK_MSG(out <= in, "job " + std::to_string(j) + " of " + std::to_string(n) + " bytes");
        for (const auto& f : frames) worst_strict = std::max(worst_strict, f.size());

        options.loose_copy_rule = true;
        frames = compress_job(jobs[j].data(), n, &dictionary(), options);
        if (output_wire_bytes(frames) > in) failed_loose++;
        Decoded decoded;
        CHECK(decode_job(frames, &dictionary(), decoded, nullptr) && decoded.data == jobs[j]);
      }
  }
  CHECK(worst_strict <= size_t(kMaxFrameCommandBytes));

  // the loosened rule must break the bound, or the check proves nothing
  CHECK(failed_loose > 0);
  std::vector<uint8_t> job = test::far_tokens(100000, 3);
  EngineOptions loose;
  loose.loose_copy_rule = true;
  Frames frames = compress_job(job.data(), job.size(), nullptr, loose);
  CHECK(output_wire_bytes(frames) > input_wire_bytes(job.size()));
  frames = compress_job(job.data(), job.size(), nullptr, EngineOptions());
  CHECK(output_wire_bytes(frames) <= input_wire_bytes(job.size()));
  std::printf("far tokens, 100000 bytes: input wire %llu, strict %llu, loose %llu\n",
              (unsigned long long)input_wire_bytes(job.size()), (unsigned long long)output_wire_bytes(frames),
              (unsigned long long)output_wire_bytes(compress_job(job.data(), job.size(), nullptr, loose)));
}

bool rejects(const Frames& frames, const Image* image, const char* expected) {
  Decoded out;
  std::string error;
  if (decode_job(frames, image, out, &error)) {
    std::printf("accepted a stream that should fail with \"%s\"\n", expected);
    return false;
  }
  if (error.find(expected) == std::string::npos) {
    std::printf("rejected with \"%s\", expected \"%s\"\n", error.c_str(), expected);
    return false;
  }
  return true;
}

std::vector<uint8_t> end_command(uint32_t count, uint8_t status = 0) {
  return {0, 0, status, 0, uint8_t(count >> 24), uint8_t(count >> 16), uint8_t(count >> 8), uint8_t(count)};
}

std::vector<uint8_t> operator+(std::vector<uint8_t> a, const std::vector<uint8_t>& b) {
  a.insert(a.end(), b.begin(), b.end());
  return a;
}

void test_rejection() {
  const Image* image = &dictionary();
  std::vector<uint8_t> four = {0, 4, 'a', 'b', 'c', 'd'};

  CHECK(rejects({}, image, "no frames"));
  CHECK(rejects({{}}, image, "empty frame"));
  CHECK(rejects({four}, image, "no end command"));
  CHECK(rejects({four + end_command(5)}, image, "count"));
  CHECK(rejects({four + end_command(4) + four}, image, "end command before the end"));
  CHECK(rejects({four + end_command(4), four + end_command(8)}, image, "end command before the end"));
  CHECK(rejects({four + std::vector<uint8_t>{0, 0, 0, 1, 0, 0, 0, 4}}, image, "reserved byte"));
  CHECK(rejects({four + std::vector<uint8_t>{0, 0, 0}}, image, "truncated end"));
  CHECK(rejects({std::vector<uint8_t>{0, 5, 'a', 'b', 'c', 'd'}, end_command(5)}, image, "crosses the frame"));
  CHECK(rejects({std::vector<uint8_t>{0x40, 0x00} + end_command(4)}, image, "before the start"));
  CHECK(rejects({four + std::vector<uint8_t>{0x40, 0x04} + end_command(8)}, image, "before the start"));
  CHECK(rejects({four + std::vector<uint8_t>{0x80, 0x20, 0x00} + end_command(8)}, image, "reserved bits"));
  CHECK(rejects({four + std::vector<uint8_t>{0xBF, 0x00, 0x00} + end_command(71)}, image, "longer than 64"));
  CHECK(rejects({four + std::vector<uint8_t>{0x40}}, image, "truncated short"));
  CHECK(rejects({four + std::vector<uint8_t>{0x80, 0x00}}, image, "truncated long"));
  CHECK(rejects({four + std::vector<uint8_t>{0xC8}}, image, "truncated dictionary"));

  // distance 8,097 after enough bytes to reach it
  Frames far = encode_frames(literals(9000), 0, 9004);
  far.back().resize(far.back().size() - 8);
  far.back() = far.back() + std::vector<uint8_t>{0x80, 0x1F, 0xA0} + end_command(9004);
  CHECK(rejects(far, image, "distance over 8096"));
  far.back()[far.back().size() - 9] = 0x9F;
  Decoded ok;
  std::string error;
  CHECK_MSG(decode_job(far, image, ok, &error) && ok.data.size() == 9004, error);

  // dictionary copies: "body" is word 1 of length 4, verify entry 5 is <>
  std::vector<uint8_t> body = {0xC8, 0xA0, 0x04};
  CHECK(decode_job({body + end_command(6)}, image, ok, &error) &&
        std::string(ok.data.begin(), ok.data.end()) == "<body>");
  CHECK(rejects({body + end_command(6)}, nullptr, "without a dictionary"));
  CHECK(rejects({body + end_command(6, kStatusDictOff)}, image, "dictionary off"));
  CHECK(rejects({std::vector<uint8_t>{0xC8, 0xA0, 0x05} + end_command(6)}, image, "reserved bits"));
  CHECK(rejects({std::vector<uint8_t>{0xC6, 0xA0, 0x04} + end_command(6)}, image, "word length"));
  CHECK(rejects({std::vector<uint8_t>{0xF2, 0xA0, 0x04} + end_command(6)}, image, "word length"));
  CHECK(rejects({std::vector<uint8_t>{0xC8, 0xBF, 0xFC} + end_command(6)}, image, "no such word"));
  CHECK(rejects({std::vector<uint8_t>{0xC9, 0x40, 0x04} + end_command(6)}, image, "no such verify"));

  // frame over 1,484 bytes
  std::vector<uint8_t> big = {0x05, 0xCB};
  big.resize(2 + 1483, 'z');
  CHECK(rejects({big + end_command(1483)}, image, "over 1484"));

  // corrupted real streams: never a crash, and a flipped command byte is caught or changes the data
  std::vector<uint8_t> job = test::markup(20000, 4);
  Frames good = compress_job(job.data(), job.size(), image, EngineOptions());
  CHECK(decode_job(good, image, ok, &error) && ok.data == job);
  std::mt19937 rng(17);
  int caught = 0, changed = 0, same = 0;
  for (int trial = 0; trial < 2000; trial++) {
    Frames bad = good;
    size_t f = rng() % bad.size();
    size_t at = rng() % bad[f].size();
    bad[f][at] ^= uint8_t(1 + rng() % 255);
    Decoded out;
    if (!decode_job(bad, image, out, &error)) {
      caught++;
    } else if (out.data != job || out.status != 0) {
      changed++;
    } else {
      same++;
    }
  }
  CHECK(caught > 0 && changed > 0 && same < caught);
  Frames dropped(good.begin() + 1, good.end());
  CHECK(good.size() < 2 || rejects(dropped, image, ""));
  Frames truncated = good;
  truncated.pop_back();
  CHECK(rejects(truncated, image, "no end command"));
}

// a job ended by the reload drain deadline is cut like a timed-out one, and only the status differs
void test_reload_cut() {
  const Image* image = &dictionary();
  std::vector<uint8_t> job = test::markup(6000, 11);
  for (size_t cut : {size_t(0), size_t(1), size_t(1473), size_t(3001)}) {
    Frames reload = compress_job(job.data(), cut, image, EngineOptions(), kStatusReload);
    Frames timeout = compress_job(job.data(), cut, image, EngineOptions(), kStatusTimeout);
    CHECK(reload.size() == timeout.size());
    CHECK(reload.back()[reload.back().size() - 6] == kStatusReload);
    timeout.back()[timeout.back().size() - 6] = kStatusReload;
    CHECK(reload == timeout);
    Decoded decoded;
    std::string error;
    CHECK_MSG(decode_job(reload, image, decoded, &error), error);
    CHECK(decoded.status == kStatusReload && decoded.consumed == cut);
    CHECK(decoded.data == std::vector<uint8_t>(job.begin(), job.begin() + long(cut)));
  }

  // the deadline ends only jobs bound with the dictionary on
  Frames off = compress_job(job.data(), 100, nullptr, EngineOptions(), kStatusReload);
  CHECK(rejects(off, nullptr, "reload drain deadline"));

  // every defined status decodes, with and without bit 7, and no other
  std::vector<uint8_t> four = {0, 4, 'a', 'b', 'c', 'd'};
  for (int status = 0; status < 256; status++) {
    Decoded decoded;
    bool defined = (status & 0x7F) <= kStatusReload && status != (kStatusReload | kStatusDictOff);
    bool accepted = decode_job({four + end_command(4, uint8_t(status))}, image, decoded, nullptr);
    CHECK_MSG(accepted == defined, "status " + std::to_string(status));
  }
  CHECK(rejects({four + end_command(4, 0x06)}, image, "undefined end status 0x06"));
  CHECK(rejects({four + end_command(4, 0xFF)}, image, "undefined end status 0xff"));
}

}  // namespace

int main() {
  auto begin = std::chrono::steady_clock::now();
  test_encoding();
  test_framing();
  test_wire();
  test_round_trip();
  test_expansion();
  test_rejection();
  test_reload_cut();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  std::printf("test_stream: %.1f s\n", seconds);
  return test::finish("test_stream");
}
