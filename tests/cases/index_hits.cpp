#include "index_hits.hpp"

#include <algorithm>
#include <random>
#include <stdexcept>

namespace cases {

namespace {

bool passes(const mbr::Image& image, const uint8_t* bytes) {
  uint32_t hash = mbr::dict_hash(bytes);
  uint32_t entry = image.index[hash >> 2];
  return mbr::entry_length(entry) != 0 && mbr::entry_check(entry) == int(hash & 3);
}

}  // namespace

std::vector<uint8_t> index_hit_content(const mbr::Image& image, uint64_t seed, size_t size) {
  std::mt19937_64 rng(seed);
  std::vector<uint8_t> bytes(size);
  // candidate bytes of each position in a shuffled order, and how many of them were tried
  std::vector<std::vector<uint8_t>> order(size);
  std::vector<int> tried(size, 0);
  size_t at = 0;
  uint64_t steps = 0;
  while (at < size) {
    if (tried[at] == 0) {
      order[at].resize(256);
      for (int b = 0; b < 256; b++) order[at][size_t(b)] = uint8_t(b);
      std::shuffle(order[at].begin(), order[at].end(), rng);
    }
    bool placed = false;
    while (tried[at] < 256) {
      bytes[at] = order[at][size_t(tried[at]++)];
      if (at < 3 || passes(image, &bytes[at - 3])) {
        placed = true;
        break;
      }
    }
    if (placed) {
      at++;
      continue;
    }

    // no byte passes after this prefix, so step back and take the next choice there
    if (++steps > 64 * uint64_t(size) + 1000000 || at == 0)
      throw std::runtime_error("index_hit_content: the image's index is too sparse");
    tried[at] = 0;
    at--;
  }
  return bytes;
}

size_t index_hit_positions(const mbr::Image& image, const std::vector<uint8_t>& bytes) {
  size_t count = 0;
  for (size_t q = 0; q + 4 <= bytes.size(); q++) count += passes(image, &bytes[q]);
  return count;
}

}  // namespace cases
