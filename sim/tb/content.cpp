#include "content.hpp"

#include <cstring>

namespace tb {

namespace {

const char* const kWords[] = {
    "html", "head", "body", "title", "meta", "link", "script", "style", "class", "href",
    "content", "charset", "viewport", "width", "height", "section", "article", "header",
    "footer", "navigation", "container", "wrapper", "button", "input", "label", "select",
    "option", "table", "thead", "tbody", "form", "action", "method", "image", "source",
    "display", "position", "absolute", "relative", "margin", "padding", "border", "background",
    "color", "font-size", "font-weight", "line-height", "text-align", "center", "inherit",
    "transparent", "important", "overflow", "hidden", "visible", "opacity", "transform",
    "transition", "animation", "function", "return", "const", "undefined", "document",
    "window", "element", "addEventListener", "querySelector", "getElementById", "length",
    "prototype", "constructor", "this", "true", "false", "null", "typeof", "instanceof",
    "async", "await", "promise", "resolve", "reject", "export", "import", "default",
    "module", "require", "console", "message", "response", "request", "status", "error",
    "value", "index", "items", "description", "keywords", "stylesheet", "javascript",
    "application", "text/html", "text/css", "utf-8", "https://", "www.", ".com", "data-id",
    "aria-label", "aria-hidden", "role", "main", "aside", "figure", "caption", "strong",
    "span", "list", "item", "menu", "search", "submit", "reset", "placeholder", "checked",
    "disabled", "selected", "target", "_blank", "noopener", "noreferrer", "preload",
    "defer", "crossorigin", "anonymous", "integrity", "sha384-", "media", "screen", "print",
    "max-width", "min-width", "flex", "grid", "inline-block", "block", "none", "solid",
    "rgba", "calc", "var(--", "px;", "rem;", "auto", "left", "right", "top", "bottom",
    "z-index", "cursor", "pointer", "hover", "focus", "active", "before", "after",
    "nth-child", "first-child", "last-child", "keyframes", "ease-in-out", "linear",
    "infinite", "localStorage", "sessionStorage", "JSON.stringify", "JSON.parse",
    "setTimeout", "clearTimeout", "Math.floor", "Math.random", "Array.isArray",
    "Object.keys", "forEach", "filter", "reduce", "push", "slice", "splice", "concat",
    "toString", "parseInt", "Number", "String", "Boolean", "Date.now", "fetch",
    "then", "catch", "finally", "class=\"", "id=\"", "type=\"", "name=\"", "<div ",
    "</div>", "<span>", "</span>", "<li>", "</li>", "<a href=\"", "</a>", "<p>", "</p>",
    "<img src=\"", "alt=\"", "<script", "</script>", "<!DOCTYPE html>", "background-color",
    "border-radius", "box-shadow", "justify-content", "align-items", "flex-direction",
    "@media screen and", "text-decoration", "letter-spacing", "white-space", "nowrap",
};

const char* const kText[] = {
    "the", "and", "for", "with", "your", "from", "this", "that", "more", "about", "page",
    "home", "news", "contact", "service", "product", "price", "order", "account", "login",
    "privacy", "policy", "terms", "support", "download", "release", "update", "version",
    "customer", "shipping", "details", "review", "rating", "comment", "share", "follow",
};

std::vector<std::string> word_list(int variant) {
  std::vector<std::string> words;
  for (const char* word : kWords) {
    size_t length = strlen(word);
    if (length >= 4 && length <= 24) words.push_back(word);
  }
  if (variant == 1) {
    // another order keeps other words in contested index entries
    std::vector<std::string> reordered(words.rbegin(), words.rend());
    for (const char* word : kText)
      if (strlen(word) >= 4) reordered.push_back(word);
    return reordered;
  }
  return words;
}

std::vector<mbr::Transform> transform_table() {
  return {
      {mbr::kIdentity, 0, "", ""},       {mbr::kIdentity, 0, "", " "},
      {mbr::kIdentity, 0, " ", ""},      {mbr::kUpperFirst, 0, "", ""},
      {mbr::kOmitLast, 1, "", ""},       {mbr::kIdentity, 0, "\"", "\""},
      {mbr::kIdentity, 0, "", "\">"},    {mbr::kIdentity, 0, " ", " "},
      {mbr::kUpperFirst, 0, " ", ""},    {mbr::kIdentity, 0, "", ": "},
      {mbr::kOmitLast, 2, "", ""},       {mbr::kIdentity, 0, ".", "("},
      {mbr::kIdentity, 0, "", "="},      {mbr::kOmitLast, 3, " ", ""},
      {mbr::kIdentity, 0, "<", ">"},     {mbr::kIdentity, 0, "</", ">"},
      {mbr::kUpperAll, 0, "", ""},       {mbr::kOmitFirst, 1, "", ""},
      {mbr::kIdentity, 0, "", "();"},    {mbr::kOmitLast, 9, "", ""},
  };
}

const char* pick(Rng& rng, const char* const* list, size_t count) { return list[rng.range(0, int64_t(count) - 1)]; }

template <size_t N>
const char* pick(Rng& rng, const char* const (&list)[N]) {
  return pick(rng, list, N);
}

std::string identifier(Rng& rng) {
  std::string name = pick(rng, kText);
  if (rng.chance(0.5)) name += char('A' + rng.range(0, 25));
  if (rng.chance(0.3)) name += std::to_string(rng.range(0, 99));
  return name;
}

void markup(Rng& rng, std::string& out) {
  static const char* const tags[] = {"div", "span", "section", "article", "li", "p", "a", "button"};
  const char* tag = pick(rng, tags);
  out += "<";
  out += tag;
  out += " class=\"";
  out += pick(rng, kWords);
  out += " ";
  out += identifier(rng);
  out += "\"";
  if (rng.chance(0.4)) out += " data-id=\"" + std::to_string(rng.range(1, 9999)) + "\"";
  out += ">";
  int words = int(rng.range(1, 8));
  for (int i = 0; i < words; i++) {
    std::string word = rng.chance(0.3) ? pick(rng, kWords) : pick(rng, kText);
    if (rng.chance(0.15) && !word.empty() && word[0] >= 'a' && word[0] <= 'z') word[0] = char(word[0] - 32);
    out += word;
    out += rng.chance(0.1) ? ", " : " ";
  }
  out += "</";
  out += tag;
  out += ">\n";
}

void script(Rng& rng, std::string& out) {
  std::string name = identifier(rng);
  out += "function " + name + "(" + identifier(rng) + ") {\n  const ";
  out += identifier(rng) + " = document.querySelector(\"." + std::string(pick(rng, kWords)) + "\");\n";
  if (rng.chance(0.5)) out += "  if (" + identifier(rng) + " === null) return undefined;\n";
  out += "  return " + std::string(pick(rng, kWords)) + "." + pick(rng, kWords) + "(" +
         std::to_string(rng.range(0, 500)) + ");\n}\n";
}

void style(Rng& rng, std::string& out) {
  static const char* const properties[] = {"margin", "padding", "border", "color", "width", "height",
                                           "display", "position", "opacity", "font-size", "line-height"};
  static const char* const values[] = {"0", "auto", "none", "inherit", "transparent", "block",
                                       "relative", "absolute", "1px solid", "center"};
  out += "." + std::string(pick(rng, kWords)) + "-" + identifier(rng) + " {\n";
  int count = int(rng.range(1, 5));
  for (int i = 0; i < count; i++) {
    out += "  ";
    out += pick(rng, properties);
    out += ": ";
    out += rng.chance(0.5) ? std::string(pick(rng, values)) : std::to_string(rng.range(0, 64)) + "px";
    out += ";\n";
  }
  out += "}\n";
}

}  // namespace

mbr::Image test_image(int variant) {
  std::vector<int> verify;
  if (variant == 0) verify = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
  if (variant == 1) verify = {0, 3, 1, 2, 4, 7, 10, 13};
  if (variant == 2) verify = {5, 6, 0, 14, 15, 1, 9, 11, 12, 19};
  return mbr::build_image(word_list(variant == 1 ? 1 : 0), transform_table(), verify);
}

const char* content_name(Content kind) {
  switch (kind) {
    case Content::Markup: return "markup";
    case Content::Script: return "script";
    case Content::Style: return "style";
    case Content::Random: return "random";
    case Content::Repeat: return "repeat";
    default: return "mixed";
  }
}

std::vector<uint8_t> make_content(Rng& rng, Content kind, size_t size) {
  std::vector<uint8_t> bytes;
  if (kind == Content::Random) {
    for (size_t i = 0; i < size; i++) bytes.push_back(uint8_t(rng.next()));
    return bytes;
  }
  if (kind == Content::Repeat) {
    std::string unit;
    int length = int(rng.range(3, 40));
    for (int i = 0; i < length; i++) unit += char('a' + rng.range(0, 25));
    while (bytes.size() < size) {
      bytes.insert(bytes.end(), unit.begin(), unit.end());
      if (rng.chance(0.2)) bytes.push_back(uint8_t(rng.next()));
    }
    bytes.resize(size);
    return bytes;
  }
  std::string text;
  while (text.size() < size) {
    Content part = kind;
    if (kind == Content::Mixed) part = Content(rng.range(0, 2));
    if (part == Content::Markup) markup(rng, text);
    if (part == Content::Script) script(rng, text);
    if (part == Content::Style) style(rng, text);
  }
  text.resize(size);
  return std::vector<uint8_t>(text.begin(), text.end());
}

std::vector<uint8_t> far_match_content(Rng& rng, size_t size) {
  // a three-byte background keeps the head-table entries of the marked blocks alive
  std::vector<uint8_t> bytes(size);
  for (size_t i = 0; i < size; i++) bytes[i] = uint8_t("xyz"[i % 3]);
  auto block = [&](size_t at, size_t length) {
    for (size_t i = 0; i < length && at + i < size; i++) bytes[at + i] = uint8_t(0x80 | rng.range(0, 127));
  };
  auto copy = [&](size_t from, size_t to, size_t length) {
    for (size_t i = 0; i < length && to + i < size; i++) bytes[to + i] = bytes[from + i];
  };
  const size_t distances[] = {8096, 8097, 8095, 8096};
  size_t at = 40;
  for (size_t distance : distances) {
    if (at + distance + 80 > size) break;
    block(at, 72);
    copy(at, at + distance, 72);
    at += 200;
  }
  return bytes;
}

bool Corpus::open(const std::string& folder, std::string* error) {
  folder_ = folder;
  entries_.clear();
  std::string path = folder + "/manifest.tsv";
  FILE* file = fopen(path.c_str(), "r");
  if (!file) {
    *error = "cannot open " + path + " (make corpus-gen writes it)";
    return false;
  }
  char line[1024];
  bool header = true;
  while (fgets(line, sizeof line, file)) {
    if (header) {
      header = false;
      continue;
    }
    std::vector<std::string> fields;
    std::string field;
    for (char* c = line; *c && *c != '\n'; c++) {
      if (*c == '\t') fields.push_back(field), field.clear();
      else field += *c;
    }
    fields.push_back(field);
    if (fields.size() < 5) {
      fclose(file);
      *error = format("%s: a line with %zu fields", path.c_str(), fields.size());
      return false;
    }
    Entry entry;
    entry.part = fields[0];
    entry.file = fields[1];
    entry.kind = fields[2];
    entry.size_class = fields[3];
    entry.size = size_t(std::stoull(fields[4]));
    entries_.push_back(entry);
  }
  fclose(file);
  if (entries_.empty()) *error = path + " lists no response";
  return !entries_.empty();
}

std::vector<const Corpus::Entry*> Corpus::select(const std::string& part, size_t low, size_t high) const {
  std::vector<const Entry*> chosen;
  for (auto& entry : entries_)
    if (entry.part == part && entry.size >= low && entry.size <= high) chosen.push_back(&entry);
  return chosen;
}

const std::vector<uint8_t>& Corpus::read(const Entry& entry) {
  auto found = loaded_.find(entry.file);
  if (found != loaded_.end()) return found->second;
  std::vector<uint8_t>& bytes = loaded_[entry.file];
  std::string path = folder_ + "/" + entry.file;
  if (FILE* file = fopen(path.c_str(), "rb")) {
    uint8_t buffer[65536];
    size_t got;
    while ((got = fread(buffer, 1, sizeof buffer, file)) > 0) bytes.insert(bytes.end(), buffer, buffer + got);
    fclose(file);
  }
  if (bytes.size() != entry.size) {
    fprintf(stderr, "tb: %s holds %zu bytes, the manifest lists %zu\n", path.c_str(), bytes.size(), entry.size);
    exit(2);
  }
  return bytes;
}

}  // namespace tb
