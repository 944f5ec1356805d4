#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "mbr_model.hpp"

namespace cases {

// Bytes in which the four bytes at every position but the last three select an index entry of the
// image that holds a word and whose check bits equal the hash's, so that the engine sends a verify
// request at nearly every position.
std::vector<uint8_t> index_hit_content(const mbr::Image& image, uint64_t seed, size_t size);

// positions whose four bytes pass the index check, out of size - 3
size_t index_hit_positions(const mbr::Image& image, const std::vector<uint8_t>& bytes);

}  // namespace cases
