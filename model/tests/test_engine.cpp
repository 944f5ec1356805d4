#include <cstring>

#include "test_common.hpp"

using namespace mbr;

namespace {

const Image& dictionary() {
  static Image image = test::image();
  return image;
}

struct Word {
  int len = 0, num = -1;
};

Word find(const std::string& w) {
  const Image& image = dictionary();
  int len = int(w.size());
  for (int m = 0; m < image.word_count[len - kMinWordLength]; m++)
    if (image.word(len, m) == w) return {len, m};
  return {};
}

VerifyResult check_word(const std::string& job, size_t n, size_t q, const std::string& word) {
  Word w = find(word);
  return verify(dictionary(), reinterpret_cast<const uint8_t*>(job.data()), n, q, w.len, w.num);
}

std::vector<Decision> run(const std::string& job, const Image* image, int lazy = 1, bool loose = false) {
  EngineOptions options;
  options.lazy_depth = lazy;
  options.loose_copy_rule = loose;
  return run_engine(reinterpret_cast<const uint8_t*>(job.data()), job.size(), image, options);
}

std::vector<Decision> run(const std::vector<uint8_t>& job, int lazy = 1) {
  EngineOptions options;
  options.lazy_depth = lazy;
  return run_engine(job.data(), job.size(), nullptr, options);
}

// The decision that covers position p, with its start.
const Decision* at(const std::vector<Decision>& decisions, size_t p, size_t* start = nullptr) {
  size_t c = 0;
  for (const Decision& d : decisions) {
    if (p < c + size_t(d.covered)) {
      if (start) *start = c;
      return &d;
    }
    c += size_t(d.covered);
  }
  return nullptr;
}

size_t covered(const std::vector<Decision>& decisions) {
  size_t total = 0;
  for (const Decision& d : decisions) total += size_t(d.covered);
  return total;
}

std::vector<Decision> run_full(const std::string& job, const Image* image) {
  EngineOptions options;
  options.lazy_depth = 2;
  options.lazy_full = true;
  return run_engine(reinterpret_cast<const uint8_t*>(job.data()), job.size(), image, options);
}

// a decision of the given kind and covered length that starts at p
bool starts(const std::vector<Decision>& decisions, size_t p, Decision::Kind kind, int length) {
  size_t start = 0;
  const Decision* x = at(decisions, p, &start);
  return x && start == p && x->kind == kind && x->covered == length;
}

bool literals(const std::vector<Decision>& decisions, size_t p, size_t count) {
  for (size_t k = 0; k < count; k++)
    if (!starts(decisions, p + k, Decision::Literal, 1)) return false;
  return true;
}

void test_verify() {
  VerifyResult r = check_word("<body>", 6, 1, "body");
  CHECK(r.pass && r.prefix == 1 && r.cover == 6 && r.xform == 5);
  CHECK(r.len == 4 && r.num == find("body").num);

  r = check_word(" Color: ", 8, 1, "color");
  CHECK(r.pass && r.prefix == 0 && r.cover == 5 && r.xform == 2);

  r = check_word("color: x", 8, 0, "color");
  CHECK(r.pass && r.prefix == 0 && r.cover == 7 && r.xform == 8);

  // suffix " " (entry 1) and prefix " " (entry 3) both cover 6, the lower index wins
  r = check_word(" color ", 7, 1, "color");
  CHECK(r.pass && r.prefix == 0 && r.cover == 6 && r.xform == 1);

  // the transformed word must lie inside the job
  r = check_word("colo", 4, 0, "color");
  CHECK(r.pass && r.cover == 4 && r.xform == 4);
  r = check_word("<body>", 5, 1, "body");
  CHECK(r.pass && r.prefix == 0 && r.cover == 4 && r.xform == 0);
  r = check_word("color ", 6, 0, "color");
  CHECK(r.pass && r.prefix == 0 && r.cover == 6 && r.xform == 1);
  r = check_word(" Color ", 7, 1, "color");
  CHECK(r.pass && r.prefix == 1 && r.cover == 7 && r.xform == 9);

  r = check_word("cxlor", 5, 0, "color");
  CHECK(!r.pass);
  r = check_word("</html>", 7, 2, "html");
  CHECK(r.pass && r.prefix == 2 && r.cover == 7 && r.xform == 7);

  // omit last never removes the whole word
  Image tiny = build_image({"abcd"}, {{kOmitLast, 4, "", ""}, {kOmitLast, 3, "", ""}}, {0, 1});
  const uint8_t* job = reinterpret_cast<const uint8_t*>("abcd");
  r = verify(tiny, job, 4, 0, 4, 0);
  CHECK(r.pass && r.cover == 1 && r.xform == 1);

  // a request outside the words gives no pass
  CHECK(!verify(dictionary(), job, 4, 0, 3, 0).pass);
  CHECK(!verify(dictionary(), job, 4, 0, 25, 0).pass);
}

void test_plain_copy() {
  std::vector<Decision> d = run(std::string("abcdefghabcdefgh"), nullptr);
  CHECK(d.size() == 9);
  for (size_t i = 0; i < 8 && i < d.size(); i++) CHECK(d[i].kind == Decision::Literal && d[i].literal == 'a' + i);
  CHECK(d.size() == 9 && d[8].kind == Decision::ShortCopy && d[8].length == 8 && d[8].distance == 8);

  // an overlapping copy, capped at 64 and at the job end
  std::string run_of_a(200, 'a');
  d = run(run_of_a, nullptr);
  CHECK(d.size() >= 2 && d[0].kind == Decision::Literal);
  CHECK(d.size() >= 2 && d[1].kind == Decision::LongCopy && d[1].length == 64 && d[1].distance == 1);
  CHECK(covered(d) == 200);
  for (const Decision& x : d) CHECK(x.kind == Decision::Literal || x.length <= 64);

  // positions past N - 4 are not hashed, so the last 3 bytes stay literals
  d = run(std::string("abcdxabc"), nullptr);
  CHECK(d.size() == 8);

  CHECK(run(std::string(), nullptr).empty());
  CHECK(run(std::string("abc"), nullptr).size() == 3);
}

void test_lazy() {
  // 4-byte match at c, 10-byte match at c + 1
  std::string job = std::string("bcdefghijkQ") + "abcdZ" + "abcdefghijk";
  size_t c = 16;
  std::vector<Decision> d1 = run(job, nullptr, 1);
  size_t start = 0;
  const Decision* x = at(d1, c, &start);
  CHECK(x && x->kind == Decision::Literal && x->literal == 'a');
  x = at(d1, c + 1, &start);
  CHECK(x && start == c + 1 && x->kind == Decision::ShortCopy && x->length == 10 && x->distance == 17);

  std::vector<Decision> d0 = run(job, nullptr, 0);
  x = at(d0, c, &start);
  CHECK(x && start == c && x->kind == Decision::ShortCopy && x->length == 4 && x->distance == 5);

  // Equal score at c + 1 does not defer. A better window option at c + 2 is not weighed at depth 2,
  // and defers only under the full rule kept for comparison.
  job = std::string("cdefghijklmQ") + "abcdZ" + "bcdeY" + "abcdefghijklm";
  c = 22;
  d1 = run(job, nullptr, 1);
  x = at(d1, c, &start);
  CHECK(x && start == c && x->kind == Decision::ShortCopy && x->length == 4);
  std::vector<Decision> d2 = run(job, nullptr, 2);
  x = at(d2, c, &start);
  CHECK(x && start == c && x->kind == Decision::ShortCopy && x->length == 4);
  EngineOptions full;
  full.lazy_depth = 2;
  full.lazy_full = true;
  std::vector<Decision> df = run_engine(reinterpret_cast<const uint8_t*>(job.data()), job.size(), nullptr, full);
  x = at(df, c, &start);
  CHECK(x && x->kind == Decision::Literal);
  x = at(df, c + 1, &start);
  CHECK(x && x->kind == Decision::Literal);
  x = at(df, c + 2, &start);
  CHECK(x && start == c + 2 && x->kind == Decision::ShortCopy && x->length == 11 && x->distance == 24);
}

void test_lazy_depth2() {
  const Image* image = &dictionary();
  using K = Decision::Kind;

  // "color " at c + 2, exactly 1 above c
  std::string job = "xycoQ1xycolor =";
  size_t c = 6;
  std::vector<Decision> d2 = run(job, image, 2);
  CHECK(starts(d2, c, K::ShortCopy, 4));
  std::vector<Decision> df = run_full(job, image);
  CHECK(literals(df, c, 2) && starts(df, c + 2, K::DictCopy, 6));

  // through a prefix
  job = "xy<bQ1xy<body>=";
  CHECK(starts(run(job, image, 2), c, K::ShortCopy, 4));
  CHECK(starts(run_full(job, image), c + 2, K::DictCopy, 6));

  // "color: " at c + 2, 2 above c
  job = "xycoQ1xycolor: =";
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::DictCopy, 7));
  CHECK(d2.size() == 10 && d2[8].xform == 8 && d2[8].word_num == find("color").num);
  CHECK(starts(run(job, image, 1), c, K::ShortCopy, 4));

  job = "xy CQ1xy Color =";
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::DictCopy, 7));
  CHECK(starts(run(job, image, 1), c, K::ShortCopy, 4));

  // c + 1 ties with c
  job = "xycoQ1ycolZ2xycolor: =";
  c = 12;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::DictCopy, 7));
  CHECK(starts(run(job, image, 1), c, K::ShortCopy, 4));

  // the word loses its own decision to c + 3
  job = "xycoQ1Zolor: =abcdefghQ2xycolor: =abcdefgh=";
  c = 24;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 3) && starts(d2, c + 3, K::LongCopy, 15));
  std::vector<Decision> d1 = run(job, image, 1);
  CHECK(starts(d1, c, K::ShortCopy, 4) && starts(d1, c + 4, K::LongCopy, 14));

  // The 14-byte window option at c + 2 is not weighed. It is taken only when "color: "
  // there defers c.
  job = "Wcolor abcdefgh1xycoQ2xycolor abcdefgh=";
  c = 22;
  d2 = run(job, image, 2);
  CHECK(starts(d2, c, K::ShortCopy, 4) && starts(d2, c + 4, K::LongCopy, 12));
  df = run_full(job, image);
  CHECK(literals(df, c, 2) && starts(df, c + 2, K::LongCopy, 14));

  job = "Wcolor: abcdefgh1xycoQ2xycolor: abcdefgh=";
  c = 23;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::LongCopy, 15));
  CHECK(starts(run(job, image, 1), c, K::ShortCopy, 4));

  // chains
  job = "abcdQ1bcdefR2cdefghS3abcdefghijk=";
  c = 21;
  for (int lazy = 1; lazy <= 2; lazy++) {
    d2 = run(job, image, lazy);
    CHECK_MSG(literals(d2, c, 2) && starts(d2, c + 2, K::ShortCopy, 6), "depth " + std::to_string(lazy));
  }

  // c + 1 beats c, then "</color>" at c + 3 beats c + 1 by 2
  job = "abX<Q1bX</cQ2abX</color>=";
  c = 13;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 3) && starts(d2, c + 3, K::DictCopy, 8));
  d1 = run(job, image, 1);
  CHECK(literals(d1, c, 1) && starts(d1, c + 1, K::ShortCopy, 5));

  // c + 1 beats c, and c + 2 only ties c + 1
  job = "ab</Q1b</coloQ2ab</color>=";
  c = 15;
  for (int lazy = 1; lazy <= 2; lazy++) {
    d2 = run(job, image, lazy);
    CHECK_MSG(literals(d2, c, 1) && starts(d2, c + 1, K::ShortCopy, 7), "depth " + std::to_string(lazy));
  }

  // 11 and 10 bytes at c and c + 1
  job = "xy</descripQ1xy</description>=";
  c = 13;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::DictCopy, 14));
  CHECK(starts(run(job, image, 1), c, K::ShortCopy, 11));

  // job end
  job = "xycoQ1xycolor: ";
  c = 6;
  d2 = run(job, image, 2);
  CHECK(literals(d2, c, 2) && starts(d2, c + 2, K::DictCopy, 7) && covered(d2) == job.size());
  job = "xycoQ1xycolor:";
  CHECK(starts(run(job, image, 2), c, K::ShortCopy, 4));

  // "colo" at N - 4 covers 4 bytes
  job = "xycoQ1xycolo";
  CHECK(starts(run(job, image, 2), c, K::ShortCopy, 4));
  CHECK(starts(run_full(job, image), c, K::ShortCopy, 4));

  for (const std::string& tail : {std::string("xycoQ1xycoR"), std::string("xycoQ1xyco")}) {
    d2 = run(tail, image, 2);
    CHECK_MSG(starts(d2, c, K::ShortCopy, 4) && covered(d2) == tail.size(), tail);
  }
}

void test_copy_rule() {
  // a 4-byte match beyond 2,048 needs a long copy, which does not pay for itself
  std::string far = std::string("wxyzQ") + std::string(2100, '\0') + "wxyzR";
  size_t p = 2105;
  std::vector<Decision> strict = run(far, nullptr);
  const Decision* x = at(strict, p);
  CHECK(x && x->kind == Decision::Literal && x->literal == 'w');
  std::vector<Decision> loose = run(far, nullptr, 1, true);
  size_t start = 0;
  x = at(loose, p, &start);
  CHECK(x && start == p && x->kind == Decision::LongCopy && x->length == 4 && x->distance == 2105);

  // the same match within 2,048 is a short copy and is taken
  std::string near = std::string("wxyzQ") + std::string(100, '\0') + "wxyzR";
  x = at(run(near, nullptr), 105, &start);
  CHECK(x && start == 105 && x->kind == Decision::ShortCopy && x->length == 4 && x->distance == 105);

  // a 5-byte match beyond 2,048 pays exactly
  std::string five = std::string("vwxyzQ") + std::string(2100, '\0') + "vwxyzR";
  x = at(run(five, nullptr), 2106, &start);
  CHECK(x && start == 2106 && x->kind == Decision::LongCopy && x->length == 5);
}

// R at 0, zeros, R again at distance
std::vector<uint8_t> far_repeat(size_t distance, uint32_t seed) {
  std::vector<uint8_t> r = test::random_bytes(64, seed);
  std::vector<uint8_t> job(distance + 128, 0);
  std::memcpy(job.data(), r.data(), 64);
  std::memcpy(job.data() + distance, r.data(), 64);
  return job;
}

void test_distance() {
  std::vector<uint8_t> job = far_repeat(8096, 11);
  std::vector<Decision> d = run(job);
  size_t start = 0;
  const Decision* x = at(d, 8096, &start);
  CHECK(x && start == 8096 && x->kind == Decision::LongCopy && x->distance == 8096 && x->length == 64);

  for (size_t distance : {size_t(8097), size_t(8128), size_t(8191), size_t(8192), size_t(8197)}) {
    job = far_repeat(distance, 11);
    d = run(job);
    x = at(d, distance, &start);
    CHECK_MSG(x && x->kind == Decision::Literal, "distance " + std::to_string(distance));
    for (const Decision& y : d) CHECK(y.kind == Decision::Literal || y.kind == Decision::DictCopy || y.distance <= 8096);
  }

  std::vector<uint8_t> repeated = test::repetitive(100000, 5);
  for (int lazy = 1; lazy <= 2; lazy++)
    for (const Decision& y : run(repeated, lazy))
      if (y.kind == Decision::ShortCopy || y.kind == Decision::LongCopy) {
        CHECK(y.distance >= 1 && y.distance <= 8096);
        if (y.kind == Decision::ShortCopy) CHECK(y.distance <= 2048 && y.length <= 11);
      }
}

void test_dictionary_choice() {
  // window and dictionary tie at score 3 and the window wins
  std::string job = "xx colorX and-color yy";
  size_t c = 14;
  std::vector<Decision> d = run(job, &dictionary());
  size_t start = 0;
  const Decision* x = at(d, c, &start);
  CHECK(x && start == c && x->kind == Decision::ShortCopy && x->length == 5 && x->distance == 11);

  // the dictionary covers more and wins
  job = "xx colorX and-color: yy";
  d = run(job, &dictionary());
  x = at(d, c, &start);
  CHECK(x && start == c && x->kind == Decision::DictCopy && x->covered == 7 && x->xform == 8);
  CHECK(x && x->word_len == 5 && x->word_num == find("color").num);

  // a prefix makes the copy start one byte before its request
  job = "xx <body> yy";
  d = run(job, &dictionary());
  x = at(d, 3, &start);
  CHECK(x && start == 3 && x->kind == Decision::DictCopy && x->covered == 6 && x->xform == 5);

  // dictionary off, by option or without an image
  EngineOptions off;
  off.dict_off = true;
  EngineStats stats;
  d = run_engine(reinterpret_cast<const uint8_t*>(job.data()), job.size(), &dictionary(), off, &stats);
  CHECK(stats.verify_requests == 0);
  for (const Decision& y : d) CHECK(y.kind != Decision::DictCopy);
  for (const Decision& y : run(job, nullptr)) CHECK(y.kind != Decision::DictCopy);
}

void test_stats() {
  std::string job = "xx <body> yy <body> zz";
  EngineStats stats;
  std::vector<Decision> d =
      run_engine(reinterpret_cast<const uint8_t*>(job.data()), job.size(), &dictionary(), EngineOptions(), &stats);
  CHECK(stats.positions == job.size());
  CHECK(stats.hashed == job.size() - 3);
  CHECK(stats.verify_requests == stats.verify_passes + stats.verify_false);
  CHECK(stats.verify_passes >= 2);
  CHECK(stats.dict_copies == 1 && stats.window_copies == 1);
  CHECK(stats.covered_by_dict == 6 && stats.covered_by_window == 8);
  CHECK(stats.literals + stats.covered_by_dict + stats.covered_by_window == job.size());
  CHECK(d.size() == stats.literals + stats.dict_copies + stats.window_copies);
  CHECK(stats.window_candidates >= 1);
}

}  // namespace

int main() {
  test_verify();
  test_plain_copy();
  test_lazy();
  test_lazy_depth2();
  test_copy_rule();
  test_distance();
  test_dictionary_choice();
  test_stats();
  return test::finish("test_engine");
}
