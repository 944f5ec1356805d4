#include "tool_common.hpp"

namespace {

const char* kUsage =
    "usage: mbr-stats [--image IMAGE] [--lazy N] [--lazy-full] [--loose-copy-rule] FILE...\n"
    "--lazy-full weighs every option at every later position (the depth-2 rule\n"
    "before release 1.1, for comparison).\n"
    "Runs each file as one job with the dictionary on and off and prints one\n"
    "line per file and a TOTAL line, blank separated, under a header line:\n"
    "  bytes        job bytes\n"
    "  cmd_dict     command bytes with the dictionary\n"
    "  cmd_off      command bytes with the dictionary off\n"
    "  saving_pct   100 * (1 - cmd_dict / cmd_off)\n"
    "  req_per_pos  verify requests per job byte\n"
    "  true_pass    requests that some verify transform matched\n"
    "  false_pass   requests whose check bits matched but no transform did\n"
    "  short long dict         copies of each kind with the dictionary\n"
    "  wire_in wire_dict wire_off   wire bytes of the input and of both outputs\n"
    "  bound_fail   runs whose output wire bytes exceed the input's\n"
    "  decode_fail  runs that did not decode back to the input\n"
    "Exits 1 when any bound_fail or decode_fail is nonzero.\n";

struct Row {
  uint64_t bytes = 0, cmd_dict = 0, cmd_off = 0, requests = 0, true_pass = 0, false_pass = 0;
  uint64_t short_copies = 0, long_copies = 0, dict_copies = 0;
  uint64_t wire_in = 0, wire_dict = 0, wire_off = 0, bound_fail = 0, decode_fail = 0;

  void add(const Row& o) {
    bytes += o.bytes;
    cmd_dict += o.cmd_dict;
    cmd_off += o.cmd_off;
    requests += o.requests;
    true_pass += o.true_pass;
    false_pass += o.false_pass;
    short_copies += o.short_copies;
    long_copies += o.long_copies;
    dict_copies += o.dict_copies;
    wire_in += o.wire_in;
    wire_dict += o.wire_dict;
    wire_off += o.wire_off;
    bound_fail += o.bound_fail;
    decode_fail += o.decode_fail;
  }
};

void print_row(const std::string& name, const Row& r) {
  double saving = r.cmd_off ? 100.0 * (1.0 - double(r.cmd_dict) / double(r.cmd_off)) : 0.0;
  double rate = r.bytes ? double(r.requests) / double(r.bytes) : 0.0;
  std::printf("%s %llu %llu %llu %.2f %.4f %llu %llu %llu %llu %llu %llu %llu %llu %llu %llu\n", name.c_str(),
              (unsigned long long)r.bytes, (unsigned long long)r.cmd_dict, (unsigned long long)r.cmd_off, saving,
              rate, (unsigned long long)r.true_pass, (unsigned long long)r.false_pass,
              (unsigned long long)r.short_copies, (unsigned long long)r.long_copies,
              (unsigned long long)r.dict_copies, (unsigned long long)r.wire_in, (unsigned long long)r.wire_dict,
              (unsigned long long)r.wire_off, (unsigned long long)r.bound_fail, (unsigned long long)r.decode_fail);
}

uint64_t command_total(const std::vector<std::vector<uint8_t>>& frames) {
  uint64_t total = 0;
  for (const auto& f : frames) total += f.size();
  return total;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    std::string image_path;
    std::vector<std::string> files;
    mbr::EngineOptions options;
    for (int i = 1; i < argc; i++) {
      std::string a = argv[i];
      if (a == "--help" || a == "-h") {
        std::fputs(kUsage, stdout);
        return 0;
      } else if (a == "--image" && i + 1 < argc) {
        image_path = argv[++i];
      } else if (a == "--lazy" && i + 1 < argc) {
        options.lazy_depth = tool::parse_int(argv[++i], "--lazy");
      } else if (a == "--lazy-full") {
        options.lazy_full = true;
      } else if (a == "--loose-copy-rule") {
        options.loose_copy_rule = true;
      } else if (!a.empty() && a[0] != '-') {
        files.push_back(a);
      } else {
        std::fputs(kUsage, stderr);
        return 2;
      }
    }
    if (files.empty()) {
      std::fputs(kUsage, stderr);
      return 2;
    }
    if (options.lazy_depth < 0 || options.lazy_depth > 2) throw std::runtime_error("--lazy must be 0 to 2");

    mbr::Image image;
    bool have_image = !image_path.empty();
    if (have_image) image = tool::load_image(image_path);
    const mbr::Image* dictionary = have_image ? &image : nullptr;

    std::printf("file bytes cmd_dict cmd_off saving_pct req_per_pos true_pass false_pass short long dict "
                "wire_in wire_dict wire_off bound_fail decode_fail\n");
    Row total;
    for (const std::string& path : files) {
      std::vector<uint8_t> job = tool::read_file(path);
      Row row;
      row.bytes = job.size();
      row.wire_in = mbr::input_wire_bytes(job.size());

      mbr::EngineStats stats;
      std::vector<mbr::Decision> decisions = mbr::run_engine(job.data(), job.size(), dictionary, options, &stats);
      for (const mbr::Decision& d : decisions) {
        row.short_copies += d.kind == mbr::Decision::ShortCopy;
        row.long_copies += d.kind == mbr::Decision::LongCopy;
        row.dict_copies += d.kind == mbr::Decision::DictCopy;
      }
      uint8_t status = have_image ? 0 : mbr::kStatusDictOff;
      auto with_dict = mbr::encode_frames(decisions, status, uint32_t(job.size()));
      row.requests = stats.verify_requests;
      row.true_pass = stats.verify_passes;
      row.false_pass = stats.verify_false;

      mbr::EngineOptions off = options;
      off.dict_off = true;
      auto without = mbr::compress_job(job.data(), job.size(), dictionary, off);

      row.cmd_dict = command_total(with_dict);
      row.cmd_off = command_total(without);
      row.wire_dict = mbr::output_wire_bytes(with_dict);
      row.wire_off = mbr::output_wire_bytes(without);
      row.bound_fail = (row.wire_dict > row.wire_in) + (row.wire_off > row.wire_in);

      for (const auto* frames : {&with_dict, &without}) {
        mbr::Decoded decoded;
        std::string error;
        if (!mbr::decode_job(*frames, dictionary, decoded, &error) || decoded.data != job) {
          std::fprintf(stderr, "mbr-stats: %s: decode failed: %s\n", path.c_str(),
                       error.empty() ? "data differs" : error.c_str());
          row.decode_fail++;
        }
      }

      print_row(path, row);
      total.add(row);
    }
    print_row("TOTAL", total);
    return (total.bound_fail || total.decode_fail) ? 1 : 0;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "mbr-stats: %s\n", e.what());
    return 1;
  }
}
