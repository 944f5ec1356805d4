#include "mbr_model.hpp"

#include <cstring>

namespace mbr {

EngineStats& EngineStats::operator+=(const EngineStats& o) {
  positions += o.positions;
  hashed += o.hashed;
  window_candidates += o.window_candidates;
  verify_requests += o.verify_requests;
  verify_passes += o.verify_passes;
  verify_false += o.verify_false;
  literals += o.literals;
  window_copies += o.window_copies;
  dict_copies += o.dict_copies;
  covered_by_window += o.covered_by_window;
  covered_by_dict += o.covered_by_dict;
  return *this;
}

int command_bytes(const Decision& d) {
  switch (d.kind) {
    case Decision::ShortCopy:
      return 2;
    case Decision::LongCopy:
    case Decision::DictCopy:
      return 3;
    default:
      return 1;
  }
}

// verifier
VerifyResult verify(const Image& image, const uint8_t* job, size_t n, size_t q, int len, int num) {
  VerifyResult best;
  if (len < kMinWordLength || len > kMaxWordLength || q > n) return best;
  std::string word = image.word(len, num);

  for (size_t i = 0; i < image.verify.size() && i < size_t(kMaxVerifyTransforms); i++) {
    const Transform& t = image.verify[i].t;
    if (t.type > kUpperFirst) continue;
    std::string shaped;
    if (!apply_transform(t, word, shaped)) continue;
    size_t before = t.prefix.size();
    if (before > q || q - before + shaped.size() > n) continue;
    if (std::memcmp(shaped.data(), job + q - before, shaped.size()) != 0) continue;
    if (best.pass && int(shaped.size()) <= best.cover) continue;
    best.pass = true;
    best.prefix = int(before);
    best.cover = int(shaped.size());
    best.xform = int(i);
    best.len = len;
    best.num = num;
  }
  return best;
}

// engine
namespace {

struct Option {
  bool exists = false;
  Decision d;
  int score = 0;
};

}  // namespace

std::vector<Decision> run_engine(const uint8_t* job, size_t n, const Image* image,
                                 const EngineOptions& options, EngineStats* stats) {
  EngineStats local;
  local.positions = n;
  bool dict_on = image != nullptr && !options.dict_off;
  size_t hashed = n >= 4 ? n - 3 : 0;
  local.hashed = hashed;

  // window matches, every hashed position in order
  std::vector<Decision> window(n);
  std::vector<uint8_t> has_window(n, 0);
  std::vector<int32_t> head(kHeadEntries, -1);
  for (size_t p = 0; p < hashed; p++) {
    uint32_t h = window_hash(job + p);
    int32_t entry = head[h];
    head[h] = int32_t(p % kWindowBytes);
    if (entry < 0) continue;
    size_t d = (p - size_t(entry)) % kWindowBytes;
    size_t limit = p < size_t(kMaxDistance) ? p : size_t(kMaxDistance);
    if (d < 1 || d > limit) continue;
    local.window_candidates++;
    size_t cap = n - p < size_t(kMaxCopy) ? n - p : size_t(kMaxCopy);
    size_t length = 0;
    while (length < cap && job[p + length] == job[p - d + length]) length++;
    if (length < size_t(kMinCopy)) continue;
    Decision& w = window[p];
    w.kind = (length <= size_t(kMaxShortLength) && d <= size_t(kMaxShortDistance)) ? Decision::ShortCopy
                                                                                   : Decision::LongCopy;
    w.length = int(length);
    w.distance = int(d);
    w.covered = int(length);
    has_window[p] = 1;
  }

  // dictionary results by start, most covered then lowest position
  std::vector<Decision> dict(n);
  std::vector<uint8_t> has_dict(n, 0);
  if (dict_on) {
    for (size_t q = 0; q < hashed; q++) {
      uint32_t h = dict_hash(job + q);
      uint32_t entry = image->index[h >> 2];
      int len = entry_length(entry);
      if (len == 0 || entry_check(entry) != int(h & 3)) continue;
      local.verify_requests++;
      VerifyResult r = verify(*image, job, n, q, len, entry_number(entry));
      if (!r.pass) {
        local.verify_false++;
        continue;
      }
      local.verify_passes++;
      size_t start = q - size_t(r.prefix);
      if (has_dict[start] && dict[start].covered >= r.cover) continue;
      Decision& d = dict[start];
      d.kind = Decision::DictCopy;
      d.word_len = r.len;
      d.word_num = r.num;
      d.xform = r.xform;
      d.covered = r.cover;
      has_dict[start] = 1;
    }
  }

  // best option at a position
  int slack = options.loose_copy_rule ? 0 : 2;
  auto best_at = [&](size_t c) {
    Option best;
    if (c >= n) return best;
    if (has_window[c]) {
      const Decision& w = window[c];
      int cost = command_bytes(w);
      if (cost + slack <= w.covered) {
        best.exists = true;
        best.d = w;
        best.score = w.covered - cost;
      }
    }
    if (has_dict[c]) {
      const Decision& d = dict[c];
      int cost = command_bytes(d);
      if (cost + slack <= d.covered && (!best.exists || d.covered - cost > best.score)) {
        best.exists = true;
        best.d = d;
        best.score = d.covered - cost;
      }
    }
    return best;
  };

  // decision walk
  std::vector<Decision> out;
  out.reserve(n);
  int depth = options.lazy_depth < 0 ? 0 : options.lazy_depth;
  size_t c = 0;
  // c + 1 weighs its best option. A later position c + i weighs its dictionary option alone, which
  // must beat B(c) by more than the i - 1 further literals that the deferral costs; the full rule
  // (every option, no margin) is kept for comparison only.
  auto dict_at = [&](size_t p) {
    Option o;
    if (p >= n || !has_dict[p]) return o;
    const Decision& d = dict[p];
    int cost = command_bytes(d);
    if (cost + slack > d.covered) return o;
    o.exists = true;
    o.d = d;
    o.score = d.covered - cost;
    return o;
  };
  while (c < n) {
    Option here = best_at(c);
    bool defer = !here.exists;
    for (int i = 1; !defer && i <= depth; i++) {
      bool whole = i == 1 || options.lazy_full;
      Option later = whole ? best_at(c + size_t(i)) : dict_at(c + size_t(i));
      int margin = whole ? 0 : i - 1;
      if (later.exists && later.score > here.score + margin) defer = true;
    }

    if (defer) {
      Decision lit;
      lit.kind = Decision::Literal;
      lit.literal = job[c];
      lit.covered = 1;
      out.push_back(lit);
      local.literals++;
      c++;
      continue;
    }

    out.push_back(here.d);
    if (here.d.kind == Decision::DictCopy) {
      local.dict_copies++;
      local.covered_by_dict += uint64_t(here.d.covered);
    } else {
      local.window_copies++;
      local.covered_by_window += uint64_t(here.d.covered);
    }
    c += size_t(here.d.covered);
  }

  if (stats) *stats += local;
  return out;
}

}  // namespace mbr
