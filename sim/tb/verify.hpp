#pragma once

#include "content.hpp"
#include "host.hpp"

// the lazy depth of the model, which the build sets to the card's
#ifndef TB_LAZY_DEPTH
#define TB_LAZY_DEPTH 2
#endif

namespace tb {

constexpr int kLazyDepth = TB_LAZY_DEPTH;

struct Verdict {
  bool ok = false;
  int image = -1;  // index into the candidates that matched
  std::string reason;
};

// compares a finished job with the model run on the bytes the card consumed; a null
// candidate stands for the dictionary being off
Verdict check_job(const Job& job, const std::vector<const mbr::Image*>& candidates);

// longest window copy distance in a command stream, to confirm what a stimulus reached
int longest_distance(const std::vector<std::vector<uint8_t>>& frames);

}  // namespace tb
