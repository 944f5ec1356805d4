#pragma once

#include <map>
#include <memory>

#include "rgmii.hpp"

namespace tb {

enum class JobState { Queued, Sending, Sent, Ended, Failed };

struct SentFrame {
  uint16_t offset;
  int size;       // lane data bytes
  size_t start;   // index in the job's lane bytes
  bool corrupted;
  Time time;
};

struct Job {
  uint64_t id = 0;
  uint64_t origin = 0;  // id of the first attempt
  int attempt = 0;
  uint32_t tag = 0;
  int port = 0;
  int lane = 0;
  std::vector<uint8_t> data;
  bool dict_off = false;
  std::vector<uint8_t> lane_bytes;  // descriptor, then data
  size_t sent = 0;
  int generation = -1;
  uint16_t first_offset = 0;
  uint16_t end_offset = 0;
  std::vector<SentFrame> frames;
  JobState state = JobState::Queued;
  std::string fail_reason;

  std::vector<std::vector<uint8_t>> out_frames;
  int next_sequence = 0;
  bool ended = false;
  bool late_end = false;
  uint8_t status = 0;
  uint32_t count = 0;
  bool expect_end = false;
  bool failed_by_generation = false;
  Time expect_by = 0;

  bool transmit_lost = false;  // frames of it were dropped by a transmit reset
  Time consumed_at = 0;  // when the card's credit showed every entry of it read

  Time queued_at = 0, first_sent_at = 0, last_sent_at = 0, ended_at = 0;
  int dictionary_epoch = 0;  // the test's dictionary epoch when the first frame left
  std::vector<uint8_t> stream() const;
};

struct HostConfig {
  Mac host_mac{{0x02, 0x10, 0x00, 0x00, 0x00, 0x00}};
  Mac card_mac{{0x02, 0x20, 0x00, 0x00, 0x00, 0x00}};
  std::vector<Mac> other_host_macs;  // further addresses that the host takes frames at
  int max_lane_data = 1480;
  int min_lane_data = 1480;  // frames are sized at random between the two
  bool shrink_to_credit = false;
  Time lane_timeout = 1 * MS;
  Time end_wait = 400 * US;
  Time withdrawn_limit = 2 * MS;
  Time turnaround = 0;
  bool resend_failed = true;
  double pause_chance = 0;
  Time pause_min = 0, pause_max = 0;
  int max_open_per_lane = 1000;
  bool ignore_credit = false;  // planted fault: frames go out beyond the limit
  Time drain_limit = 400 * US;  // from the last entry read to the end command, after a transmit reset
};

struct GapReport {
  int lane;
  int generation;
  uint16_t from, to;
  Time time;
};

struct GenerationChange {
  int lane;
  int from, to;
  uint16_t start;
  Time time;
};

// one host on one port, following the job protocol
class Host {
 public:
  Host(Sim& sim, int port, HostConfig config, Checker& checker, uint64_t seed);

  // wire side
  std::optional<std::vector<uint8_t>> pull();
  void on_card_frame(const std::vector<uint8_t>& bytes, Time start, Time end);
  void tick();

  Job* submit(std::vector<uint8_t> data, bool dict_off = false, int lane = -1);
  void reset_lane(int lane) { lanes_[lane].reset_wanted = true; }
  void pause_until(Time t) { paused_until_ = t; }
  void forget_lanes();
  // a transmit reset ended: frame gaps and missing ends of the jobs open across it are expected
  void transmit_reset(Time released);
  void reseed(uint64_t seed) { rng_ = Rng(seed); }  // after a board reset, wait for fresh reports

  // true when every submitted job has ended or failed without a resend pending
  bool quiet() const;
  size_t open_jobs() const;
  size_t queued_jobs(int lane) const { return lanes_[lane].queue.size(); }
  size_t queued_bytes() const;  // lane bytes not yet sent

  HostConfig config;
  std::function<bool(const Job&, int frame_index, bool first, bool last)> corrupt;
  std::function<bool(const Job&, int frame_index)> hold;
  std::function<void(Job&)> on_job_end;
  std::function<void(Job&)> on_job_failed;
  // every lane report as the host applies it
  std::function<void(int lane, int generation, uint16_t limit, uint16_t committed)> on_report;
  int dictionary_epoch = 0;
  bool sending = true;
  bool check_source = false;  // set once PORT_MAC holds the configured address
  bool tolerate_bad_frames = false;  // a reset can cut a frame on the wire

  std::map<uint32_t, std::unique_ptr<Job>> jobs;
  std::vector<GapReport> gap_reports;
  std::vector<GenerationChange> generation_changes;

  struct Lane {
    bool reported = false;
    int generation = 0;
    uint16_t limit = 0;
    uint16_t committed = 0;
    uint16_t next_offset = 0;
    std::deque<Job*> queue;
    Time progress_time = 0;
    bool reset_wanted = false;
    bool reset_sent = false;
    Time reset_time = 0;
    uint64_t resets = 0;
    uint64_t frames_at_limit = 0;
    int adopted_generation = -1;  // the first report after bring-up
    Time withdrawn_at = 0;  // credit went back, which only a new generation may follow
    uint16_t adopted_committed = 0;
    uint64_t consumed = 0;  // entries read by the card, from the advance of the limit
  };
  const Lane& lane(int l) const { return lanes_[l]; }

  // statistics
  uint64_t frames_sent = 0, frames_corrupted = 0, lane_reset_frames = 0;
  uint64_t data_bytes_sent = 0;
  uint64_t job_bytes_sent = 0;  // lane data without the descriptors
  uint64_t wire_bytes_sent = 0;  // with headers, padding, preamble, FCS and gap
  uint64_t card_frames = 0, credit_frames = 0, data_frames = 0, bad_frames = 0;
  uint64_t jobs_ended = 0, jobs_failed = 0, jobs_complete = 0, jobs_submitted = 0;
  uint64_t job_bytes_done = 0;
  uint64_t report_count = 0;
  uint64_t transmit_lost_jobs = 0, transmit_lost_frames = 0;
  // byte times in which the line was free and the host sent nothing, for want of credit or of data
  uint64_t idle_for_credit = 0, idle_for_data = 0, idle_other = 0;
  Time first_frame_time = 0, last_end_time = 0;

 private:
  void apply_report(int lane, int generation, uint16_t limit, uint16_t committed);
  void generation_change(int lane, int generation, uint16_t start);
  void gap_report(int lane, int generation, uint16_t from, uint16_t to);
  void fail(Job& job, const std::string& reason);
  void lose(Job& job);
  void finish(Job& job);
  void resend(Job& job);
  int frame_size();

  Sim& sim_;
  int port_;
  Checker& checker_;
  Rng rng_;
  Lane lanes_[2];
  int next_lane_ = 0;
  uint64_t next_id_ = 1;
  uint32_t next_tag_;
  Time paused_until_ = 0;
  Time transmit_released_ = 0;
  uint64_t good_frames_sent_ = 0;
};

bool offset_ahead(uint16_t a, uint16_t b);  // a is ahead of b

}  // namespace tb
