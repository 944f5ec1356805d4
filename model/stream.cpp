#include <cstdio>

#include "mbr_model.hpp"

namespace mbr {

// framing
namespace {

class Framer {
 public:
  void literal(uint8_t byte) {
    if (run_at_ < 0) {
      if (left() < 3) close_frame();
      run_at_ = int(frame_.size());
      frame_.push_back(0);
      frame_.push_back(0);
    }
    frame_.push_back(byte);
    if (frame_.size() == size_t(kMaxFrameCommandBytes)) close_frame();
  }

  void command(const uint8_t* bytes, int count) {
    close_run();
    if (left() < count) close_frame();
    frame_.insert(frame_.end(), bytes, bytes + count);
  }

  std::vector<std::vector<uint8_t>> finish(uint8_t status, uint32_t consumed) {
    uint8_t end[kEndCommandBytes] = {0,
                                     0,
                                     status,
                                     0,
                                     uint8_t(consumed >> 24),
                                     uint8_t(consumed >> 16),
                                     uint8_t(consumed >> 8),
                                     uint8_t(consumed)};
    command(end, kEndCommandBytes);
    close_frame();
    return std::move(frames_);
  }

 private:
  int left() const { return kMaxFrameCommandBytes - int(frame_.size()); }

  void close_run() {
    if (run_at_ < 0) return;
    size_t count = frame_.size() - size_t(run_at_) - 2;
    frame_[size_t(run_at_)] = uint8_t(count >> 8);
    frame_[size_t(run_at_) + 1] = uint8_t(count);
    run_at_ = -1;
  }

  void close_frame() {
    close_run();
    if (!frame_.empty()) frames_.push_back(std::move(frame_));
    frame_.clear();
  }

  std::vector<uint8_t> frame_;
  std::vector<std::vector<uint8_t>> frames_;
  int run_at_ = -1;
};

}  // namespace

std::vector<std::vector<uint8_t>> encode_frames(const std::vector<Decision>& decisions, uint8_t status,
                                                uint32_t consumed) {
  Framer framer;
  for (const Decision& d : decisions) {
    uint8_t b[3];
    switch (d.kind) {
      case Decision::Literal:
        framer.literal(d.literal);
        break;
      case Decision::ShortCopy: {
        uint32_t l = uint32_t(d.length - 4), dist = uint32_t(d.distance - 1);
        b[0] = uint8_t(0x40 | (l << 3) | (dist >> 8));
        b[1] = uint8_t(dist);
        framer.command(b, 2);
        break;
      }
      case Decision::LongCopy: {
        uint32_t l = uint32_t(d.length - 4), dist = uint32_t(d.distance - 1);
        b[0] = uint8_t(0x80 | l);
        b[1] = uint8_t(dist >> 8);
        b[2] = uint8_t(dist);
        framer.command(b, 3);
        break;
      }
      case Decision::DictCopy: {
        uint32_t w = uint32_t(d.word_len), t = uint32_t(d.xform), m = uint32_t(d.word_num);
        b[0] = uint8_t(0xC0 | (w << 1) | (t >> 3));
        b[1] = uint8_t(((t & 7) << 5) | (m >> 6));
        b[2] = uint8_t((m & 0x3F) << 2);
        framer.command(b, 3);
        break;
      }
    }
  }
  return framer.finish(status, consumed);
}

std::vector<std::vector<uint8_t>> compress_job(const uint8_t* job, size_t n, const Image* image,
                                               const EngineOptions& options, uint8_t status,
                                               EngineStats* stats) {
  std::vector<Decision> decisions = run_engine(job, n, image, options, stats);
  if (image == nullptr || options.dict_off) status |= kStatusDictOff;
  return encode_frames(decisions, status, uint32_t(n));
}

std::vector<uint8_t> output_frame(uint32_t tag, uint8_t seq, bool last, const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> f(kOutputHeaderBytes, 0);
  size_t length = payload.size();
  f[0] = uint8_t(tag >> 24);
  f[1] = uint8_t(tag >> 16);
  f[2] = uint8_t(tag >> 8);
  f[3] = uint8_t(tag);
  f[4] = uint8_t((last ? 0x80 : 0) | ((length >> 8) & 7));
  f[5] = uint8_t(length);
  f[6] = seq;
  f.insert(f.end(), payload.begin(), payload.end());
  return f;
}

// decoder
bool decode_job(const std::vector<std::vector<uint8_t>>& payloads, const Image* image, Decoded& out,
                std::string* error) {
  Decoded result;
  bool ended = false;
  bool used_dict = false;
  auto fail = [&](size_t frame, size_t at, const std::string& message) {
    if (error) *error = "frame " + std::to_string(frame) + " byte " + std::to_string(at) + ": " + message;
    return false;
  };

  if (payloads.empty()) return fail(0, 0, "no frames");
  for (size_t f = 0; f < payloads.size(); f++) {
    const std::vector<uint8_t>& p = payloads[f];
    if (p.empty()) return fail(f, 0, "empty frame");
    if (p.size() > size_t(kMaxFrameCommandBytes))
      return fail(f, 0, "frame of " + std::to_string(p.size()) + " bytes, over 1484");
    if (ended) return fail(f, 0, "frame after the end command");

    size_t i = 0;
    while (i < p.size()) {
      size_t at = i;
      size_t left = p.size() - i;
      uint8_t kind = p[i] >> 6;

      if (kind == 0) {
        if (left < 2) return fail(f, at, "truncated literal header");
        size_t count = (size_t(p[i] & 0x3F) << 8) | p[i + 1];
        if (count == 0) {
          if (left < size_t(kEndCommandBytes)) return fail(f, at, "truncated end command");
          if (p[i + 3] != 0) return fail(f, at, "reserved byte of the end command is set");
          result.status = p[i + 2];
          result.consumed = (uint32_t(p[i + 4]) << 24) | (uint32_t(p[i + 5]) << 16) |
                            (uint32_t(p[i + 6]) << 8) | p[i + 7];
          i += kEndCommandBytes;
          if (i != p.size() || f + 1 != payloads.size()) return fail(f, at, "end command before the end");
          ended = true;
          break;
        }
        if (count > left - 2) return fail(f, at, "literal run crosses the frame end");
        result.data.insert(result.data.end(), p.begin() + long(i + 2), p.begin() + long(i + 2 + count));
        i += 2 + count;
        continue;
      }

      if (kind == 1 || kind == 2) {
        size_t length, distance;
        if (kind == 1) {
          if (left < 2) return fail(f, at, "truncated short copy");
          length = size_t((p[i] >> 3) & 7) + 4;
          distance = ((size_t(p[i] & 7) << 8) | p[i + 1]) + 1;
          i += 2;
        } else {
          if (left < 3) return fail(f, at, "truncated long copy");
          if (p[i + 1] & 0xE0) return fail(f, at, "reserved bits of a long copy are set");
          length = size_t(p[i] & 0x3F) + 4;
          distance = ((size_t(p[i + 1] & 0x1F) << 8) | p[i + 2]) + 1;
          if (length > size_t(kMaxCopy)) return fail(f, at, "copy longer than 64");
          i += 3;
        }
        if (distance > size_t(kMaxDistance)) return fail(f, at, "distance over 8096");
        if (distance > result.data.size()) return fail(f, at, "copy before the start of the job");
        size_t from = result.data.size() - distance;
        for (size_t k = 0; k < length; k++) result.data.push_back(result.data[from + k]);
        continue;
      }

      if (left < 3) return fail(f, at, "truncated dictionary copy");
      if (p[i + 2] & 3) return fail(f, at, "reserved bits of a dictionary copy are set");
      int len = (p[i] >> 1) & 0x1F;
      int xform = ((p[i] & 1) << 3) | (p[i + 1] >> 5);
      int num = ((p[i + 1] & 0x1F) << 6) | (p[i + 2] >> 2);
      i += 3;
      if (image == nullptr) return fail(f, at, "dictionary copy without a dictionary");
      if (len < kMinWordLength || len > kMaxWordLength) return fail(f, at, "word length out of range");
      if (num >= image->word_count[len - kMinWordLength]) return fail(f, at, "no such word");
      if (size_t(xform) >= image->verify.size()) return fail(f, at, "no such verify transform");
      std::string shaped;
      if (!apply_transform(image->verify[size_t(xform)].t, image->word(len, num), shaped))
        return fail(f, at, "transform does not apply to the word");
      result.data.insert(result.data.end(), shaped.begin(), shaped.end());
      used_dict = true;
    }
  }

  if (!ended) return fail(payloads.size() - 1, payloads.back().size(), "no end command");
  if (result.consumed != result.data.size())
    return fail(payloads.size() - 1, payloads.back().size(),
                "count " + std::to_string(result.consumed) + " but " + std::to_string(result.data.size()) +
                    " bytes decoded");
  if (used_dict && (result.status & kStatusDictOff))
    return fail(payloads.size() - 1, payloads.back().size(), "dictionary copy in a job run with the dictionary off");
  if ((result.status & ~kStatusDictOff) > kStatusReload) {
    char text[8];
    std::snprintf(text, sizeof text, "0x%02x", result.status);
    return fail(payloads.size() - 1, payloads.back().size(), std::string("undefined end status ") + text);
  }
  if (result.status == (kStatusReload | kStatusDictOff))
    return fail(payloads.size() - 1, payloads.back().size(), "reload drain deadline on a job run with the dictionary off");
  out = std::move(result);
  return true;
}

// wire time
uint64_t input_wire_bytes(size_t n) {
  size_t lane = n + size_t(kDescriptorBytes);
  uint64_t total = 0;
  while (lane > 0) {
    size_t part = lane < size_t(kMaxLaneData) ? lane : size_t(kMaxLaneData);
    size_t payload = size_t(kInputHeaderBytes) + part;
    if (payload < size_t(kMinEthernetPayload)) payload = kMinEthernetPayload;
    total += payload + kWireOverheadBytes;
    lane -= part;
  }
  return total;
}

uint64_t output_wire_bytes(const std::vector<std::vector<uint8_t>>& payloads) {
  uint64_t total = 0;
  for (const auto& p : payloads) {
    size_t payload = size_t(kOutputHeaderBytes) + p.size();
    if (payload < size_t(kMinEthernetPayload)) payload = kMinEthernetPayload;
    total += payload + kWireOverheadBytes;
  }
  return total;
}

}  // namespace mbr
