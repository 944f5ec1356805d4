#include "verify.hpp"

namespace tb {

static std::string first_difference(const std::vector<std::vector<uint8_t>>& got,
                                    const std::vector<std::vector<uint8_t>>& want) {
  std::vector<uint8_t> a, b;
  for (auto& frame : got) a.insert(a.end(), frame.begin(), frame.end());
  for (auto& frame : want) b.insert(b.end(), frame.begin(), frame.end());
  size_t i = 0;
  while (i < a.size() && i < b.size() && a[i] == b[i]) i++;
  if (i == a.size() && i == b.size()) {
    std::string sizes;
    for (size_t f = 0; f < std::max(got.size(), want.size()); f++)
      sizes += format(" %zu/%zu", f < got.size() ? got[f].size() : 0, f < want.size() ? want[f].size() : 0);
    return "same bytes, other frame split (card/model):" + sizes;
  }
  return format("stream of %zu bytes against the model's %zu, first difference at byte %zu (%s vs %s)", a.size(),
                b.size(), i, i < a.size() ? format("%02X", a[i]).c_str() : "end",
                i < b.size() ? format("%02X", b[i]).c_str() : "end");
}

Verdict check_job(const Job& job, const std::vector<const mbr::Image*>& candidates) {
  Verdict verdict;
  uint8_t status = job.status;
  uint8_t base = status & 0x7F;
  bool off = status & 0x80;
  if (base > 5) {
    verdict.reason = format("end status %02X is not defined", status);
    return verdict;
  }
  if (job.count > job.data.size()) {
    verdict.reason = format("consumed %u of a %zu-byte job", job.count, job.data.size());
    return verdict;
  }
  if (base == 0 && job.count != job.data.size()) {
    verdict.reason = format("complete, but consumed %u of %zu bytes", job.count, job.data.size());
    return verdict;
  }
  if (job.dict_off && !off) {
    verdict.reason = "job asked for the dictionary off, status bit 7 clear";
    return verdict;
  }

  std::string mismatch;
  for (size_t i = 0; i < candidates.size(); i++) {
    const mbr::Image* image = candidates[i];
    if (off != (image == nullptr || job.dict_off)) continue;
    mbr::EngineOptions options;
    options.dict_off = job.dict_off || image == nullptr;
    options.lazy_depth = kLazyDepth;
    auto expected = mbr::compress_job(job.data.data(), job.count, options.dict_off ? nullptr : image, options, base);
    if (expected != job.out_frames) {
      if (mismatch.empty()) mismatch = first_difference(job.out_frames, expected);
      continue;
    }
    mbr::Decoded decoded;
    std::string error;
    if (!mbr::decode_job(job.out_frames, options.dict_off ? nullptr : image, decoded, &error)) {
      verdict.reason = "decoder: " + error;
      return verdict;
    }
    if (decoded.consumed != job.count || decoded.status != status ||
        decoded.data != std::vector<uint8_t>(job.data.begin(), job.data.begin() + job.count)) {
      verdict.reason = "decoder does not give back the consumed input";
      return verdict;
    }
    verdict.ok = true;
    verdict.image = int(i);
    return verdict;
  }
  if (mismatch.empty())
    verdict.reason = off ? "ran with the dictionary off while an image was installed"
                         : "ran with a dictionary while none was expected";
  else
    verdict.reason = mismatch;
  return verdict;
}

int longest_distance(const std::vector<std::vector<uint8_t>>& frames) {
  int longest = 0;
  for (auto& frame : frames) {
    size_t i = 0;
    while (i < frame.size()) {
      uint8_t kind = frame[i] >> 6;
      if (kind == 0) {
        size_t length = size_t(frame[i] & 0x3F) << 8 | frame[i + 1];
        i += length == 0 ? 8 : 2 + length;
      } else if (kind == 1) {
        longest = std::max(longest, ((frame[i] & 7) << 8 | frame[i + 1]) + 1);
        i += 2;
      } else if (kind == 2) {
        longest = std::max(longest, ((frame[i + 1] & 0x1F) << 8 | frame[i + 2]) + 1);
        i += 3;
      } else {
        i += 3;
      }
    }
  }
  return longest;
}

}  // namespace tb
