#pragma once

#include <map>

#include "mbr_model.hpp"
#include "sim_core.hpp"

namespace tb {

// test dictionaries: variant 0 and 1 differ in words and verify list, so a job's
// commands show which image the card used
mbr::Image test_image(int variant);

enum class Content { Markup, Script, Style, Random, Repeat, Mixed };

std::vector<uint8_t> make_content(Rng& rng, Content kind, size_t size);
// a job with copies at exactly the longest distance
std::vector<uint8_t> far_match_content(Rng& rng, size_t size);
const char* content_name(Content kind);

// responses of the generated corpus, as listed in the manifest.tsv of make corpus-gen
class Corpus {
 public:
  struct Entry {
    std::string part, file, kind, size_class;
    size_t size = 0;
  };

  bool open(const std::string& folder, std::string* error);
  bool empty() const { return entries_.empty(); }
  // the entries of one part with sizes in [low, high]
  std::vector<const Entry*> select(const std::string& part, size_t low, size_t high) const;
  const std::vector<uint8_t>& read(const Entry& entry);

 private:
  std::string folder_;
  std::vector<Entry> entries_;
  std::map<std::string, std::vector<uint8_t>> loaded_;
};

}  // namespace tb
