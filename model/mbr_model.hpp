#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace mbr {

// sizes
constexpr int kMinWordLength = 4;
constexpr int kMaxWordLength = 24;
constexpr int kLengths = kMaxWordLength - kMinWordLength + 1;
constexpr int kSlices = 4;
constexpr int kSliceBytes = 32768;
constexpr int kStoreBytes = kSlices * kSliceBytes;
constexpr int kMaxWordsPerLength = 2048;
constexpr int kIndexEntries = 4096;
constexpr int kHeadEntries = 2048;
constexpr int kMaxTableTransforms = 128;
constexpr int kMaxVerifyTransforms = 16;
constexpr int kMaxVerifyAffix = 4;
constexpr int kMaxTableAffix = 10;

constexpr int kWindowBytes = 8192;
constexpr int kMaxDistance = 8096;
constexpr int kMaxShortDistance = 2048;
constexpr int kMaxShortLength = 11;
constexpr int kMinCopy = 4;
constexpr int kMaxCopy = 64;
constexpr int kMaxDictLookback = 4;

constexpr int kMaxFrameCommandBytes = 1484;
constexpr int kMaxLaneData = 1480;
constexpr int kInputHeaderBytes = 20;
constexpr int kOutputHeaderBytes = 16;
constexpr int kDescriptorBytes = 8;
constexpr int kEndCommandBytes = 8;
constexpr int kWireOverheadBytes = 38;
constexpr int kMinEthernetPayload = 46;

constexpr uint32_t kImageBytes = 146948;
constexpr uint32_t kImageMagic = 0x4D425244;  // "MBRD"
constexpr uint16_t kImageVersion = 1;
constexpr uint32_t kImageVerifyOffset = 256;
constexpr uint32_t kImageIndexOffset = 512;
constexpr uint32_t kImageTableOffset = 12800;
constexpr uint32_t kImageStoreOffset = 15872;
constexpr uint32_t kImageCrcOffset = 146944;

// flash map: both update slots in the lower half, every golden region in the protected upper half
constexpr uint32_t kFlashBytes = 0x1000000;
constexpr uint32_t kFlashBitstreamBytes = 0x400000;
constexpr uint32_t kFlashDictBytes = 0x40000;
constexpr uint32_t kFlashUpdateBitstream = 0x000000;
constexpr uint32_t kFlashUpdateDict = 0x400000;
constexpr uint32_t kFlashGoldenBitstream = 0x800000;
constexpr uint32_t kFlashGoldenDict = 0xC00000;
constexpr uint32_t kFlashSpareBitstream = 0xC40000;
constexpr uint32_t kFlashJumpTable = 0xFFFF00;
constexpr uint32_t kFlashJumpTarget = kFlashGoldenBitstream;
constexpr uint32_t kFlashProtectedFrom = 0x800000;

// flash window opcodes
constexpr uint8_t kFlashPageProgram = 0x02;
constexpr uint8_t kFlashRead = 0x03;
constexpr uint8_t kFlashReadStatus = 0x05;
constexpr uint8_t kFlashWriteEnable = 0x06;
constexpr uint8_t kFlashSectorErase = 0x20;
constexpr uint8_t kFlashReadId = 0x9F;
constexpr uint8_t kFlashBlockErase = 0xD8;

constexpr uint32_t kWindowHashMultiplier = 0x1E35A7BD;
constexpr uint32_t kDictHashMultiplier = 0x9E3779B1;

constexpr uint8_t kStatusComplete = 0x00;
constexpr uint8_t kStatusGap = 0x01;
constexpr uint8_t kStatusLaneReset = 0x02;
constexpr uint8_t kStatusTimeout = 0x03;
constexpr uint8_t kStatusClockLost = 0x04;
constexpr uint8_t kStatusReload = 0x05;
constexpr uint8_t kStatusDictOff = 0x80;

// transforms
enum TransformType : uint8_t {
  kIdentity = 0,
  kOmitLast = 1,
  kUpperFirst = 2,
  kUpperAll = 3,
  kOmitFirst = 4,
};

struct Transform {
  uint8_t type = kIdentity;
  uint8_t param = 0;
  std::string prefix, suffix;
};

struct VerifyEntry {
  Transform t;
  uint8_t table_index = 0;
};

// The transformed word P + f(w) + S. Returns false when the transform does
// not apply to the word (omit k bytes of a word of k bytes or fewer, or an
// unknown type).
bool apply_transform(const Transform& t, const std::string& word, std::string& out);

// dictionary image
struct Image {
  uint16_t word_count[kLengths] = {};
  uint16_t slice_base[kSlices][kLengths] = {};
  std::vector<VerifyEntry> verify;
  std::vector<Transform> table;
  uint32_t index[kIndexEntries] = {};
  std::vector<uint8_t> store = std::vector<uint8_t>(kStoreBytes, 0);

  // Slice offsets wrap within the slice, as the 15-bit store address does.
  std::string word(int len, int num) const;
};

// Index entry fields: check bits 17..16, length 15..11, number 10..0.
inline uint32_t index_entry(int check, int len, int num) {
  return (uint32_t(check & 3) << 16) | (uint32_t(len & 31) << 11) | uint32_t(num & 2047);
}
inline int entry_check(uint32_t e) { return (e >> 16) & 3; }
inline int entry_length(uint32_t e) { return (e >> 11) & 31; }
inline int entry_number(uint32_t e) { return e & 2047; }

// Header checks (magic, version, length, transform counts, word counts) and
// the CRC, exactly the loader's acceptance rule.
bool parse_image(const std::vector<uint8_t>& bytes, Image& out, std::string* error);
std::vector<uint8_t> serialize_image(const Image&);

// Throws std::runtime_error on a word outside 4..24 bytes, more than 2,048
// words of one length, a slice over 32,768 bytes or an illegal transform.
Image build_image(const std::vector<std::string>& words, const std::vector<Transform>& table,
                  const std::vector<int>& verify_table_indices);

// Consistency beyond the loader's checks: word placement, index entries
// against the hash rule, verify list against the table. Empty when clean.
std::vector<std::string> check_image(const Image&);

// The bytes that a PAGE PROGRAM (its 256-byte page), SECTOR ERASE (4 KB) or BLOCK ERASE (64 KB) at
// address touches all lie in an update slot. The window's other opcodes write nothing and pass, and
// an opcode outside its list never does.
bool flash_write_allowed(uint8_t opcode, uint32_t address);

// hashes and CRC
uint32_t crc32(const uint8_t* data, size_t n, uint32_t init = 0);
uint32_t window_hash(const uint8_t* p);
uint32_t dict_hash(const uint8_t* p);

// verifier
struct VerifyResult {
  bool pass = false;
  int prefix = 0, cover = 0, xform = 0, len = 0, num = 0;
};

VerifyResult verify(const Image&, const uint8_t* job, size_t n, size_t q, int len, int num);

// engine
struct EngineOptions {
  bool dict_off = false;
  int lazy_depth = 2;
  // every option at every later position, beaten strictly: the depth-2 rule before release 1.1,
  // for comparison only (the engine does not build it)
  bool lazy_full = false;
  bool loose_copy_rule = false;
};

struct Decision {
  enum Kind { Literal, ShortCopy, LongCopy, DictCopy } kind = Literal;
  uint8_t literal = 0;
  int length = 0;
  int distance = 0;
  int word_len = 0, word_num = 0, xform = 0;
  int covered = 1;
};

struct EngineStats {
  uint64_t positions = 0, hashed = 0, window_candidates = 0, verify_requests = 0,
           verify_passes = 0, verify_false = 0, literals = 0, window_copies = 0,
           dict_copies = 0, covered_by_window = 0, covered_by_dict = 0;
  EngineStats& operator+=(const EngineStats&);
};

int command_bytes(const Decision&);

// A null image runs the job with the dictionary off. Counts are added to
// *stats, so one EngineStats can sum several jobs.
std::vector<Decision> run_engine(const uint8_t* job, size_t n, const Image* image,
                                 const EngineOptions&, EngineStats* stats = nullptr);

// command stream and frames
std::vector<std::vector<uint8_t>> encode_frames(const std::vector<Decision>&, uint8_t status,
                                                uint32_t consumed);

// Sets bit 7 of the status when the dictionary is off, and counts every
// byte of the job as consumed. A job ended early (gap, lane reset, timeout,
// clock lost, reload drain deadline) is the job cut at its consumed count:
// its first n bytes compressed as a whole job, with that status.
std::vector<std::vector<uint8_t>> compress_job(const uint8_t* job, size_t n, const Image* image,
                                               const EngineOptions&, uint8_t status = 0,
                                               EngineStats* stats = nullptr);

std::vector<uint8_t> output_frame(uint32_t tag, uint8_t seq, bool last,
                                  const std::vector<uint8_t>& payload);

struct Decoded {
  std::vector<uint8_t> data;
  uint8_t status = 0;
  uint32_t consumed = 0;
};

// Rejects any stream the engine cannot produce in form: a bad command, a
// copy before the job start or beyond 8,096, a literal run crossing its
// frame, a missing or early end command, a count that differs from the
// decoded length, a frame over 1,484 bytes, a dictionary copy in a job
// whose status says the dictionary was off, an undefined end status, or the
// reload drain deadline on a job that ran with the dictionary off (the
// deadline ends only jobs bound with the dictionary on).
bool decode_job(const std::vector<std::vector<uint8_t>>& payloads, const Image* image,
                Decoded& out, std::string* error);

// wire time
uint64_t input_wire_bytes(size_t n);
uint64_t output_wire_bytes(const std::vector<std::vector<uint8_t>>& payloads);

}  // namespace mbr
