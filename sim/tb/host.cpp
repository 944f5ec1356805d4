#include "host.hpp"

#include <algorithm>
#include <cstring>

namespace tb {

bool offset_ahead(uint16_t a, uint16_t b) {
  uint16_t difference = uint16_t(a - b);
  return difference >= 1 && difference <= 32767;
}

static bool offset_below(uint16_t a, uint16_t b) { return offset_ahead(b, a); }

std::vector<uint8_t> Job::stream() const {
  std::vector<uint8_t> bytes;
  for (auto& frame : out_frames) bytes.insert(bytes.end(), frame.begin(), frame.end());
  return bytes;
}

Host::Host(Sim& sim, int port, HostConfig host_config, Checker& checker, uint64_t seed)
    : config(host_config), sim_(sim), port_(port), checker_(checker), rng_(seed) {
  next_tag_ = uint32_t(port + 1) << 24 | uint32_t(rng_.range(1, 0xFFFF)) << 8;
}

Job* Host::submit(std::vector<uint8_t> data, bool dict_off, int lane) {
  auto job = std::make_unique<Job>();
  job->id = next_id_++;
  job->origin = job->id;
  job->tag = next_tag_++;
  job->port = port_;
  if (lane < 0) {
    size_t backlog[2] = {0, 0};
    for (int l = 0; l < 2; l++)
      for (Job* queued : lanes_[l].queue) backlog[l] += queued->lane_bytes.size() - queued->sent;
    lane = backlog[1] < backlog[0] ? 1 : 0;
  }
  job->lane = lane;
  job->data = std::move(data);
  job->dict_off = dict_off;
  for (int i = 3; i >= 0; i--) job->lane_bytes.push_back(uint8_t(job->tag >> (8 * i)));
  job->lane_bytes.push_back(dict_off ? 1 : 0);
  job->lane_bytes.insert(job->lane_bytes.end(), 3, 0);
  job->lane_bytes.insert(job->lane_bytes.end(), job->data.begin(), job->data.end());
  job->queued_at = sim_.now();
  Job* pointer = job.get();
  lanes_[lane].queue.push_back(pointer);
  jobs[job->tag] = std::move(job);
  jobs_submitted++;
  return pointer;
}

int Host::frame_size() {
  return int(rng_.range(config.min_lane_data, config.max_lane_data));
}

std::optional<std::vector<uint8_t>> Host::pull() {
  Time now = sim_.now();
  if (!sending || now < paused_until_) return std::nullopt;

  // lane resets need no credit and go first
  for (int l = 0; l < 2; l++) {
    Lane& lane = lanes_[l];
    if (!lane.reset_wanted) continue;
    lane.reset_wanted = false;
    lane.reset_sent = true;
    lane.reset_time = now;
    lane.resets++;
    lane_reset_frames++;
    std::vector<uint8_t> header(20, 0);
    header[0] = 0x02;
    header[1] = uint8_t(l);
    return ethernet_frame(config.card_mac, config.host_mac, 0x88B5, header);
  }

  bool credit_blocked = false;
  for (int attempt = 0; attempt < 2; attempt++) {
    int l = (next_lane_ + attempt) % 2;
    Lane& lane = lanes_[l];
    if (!lane.reported || lane.reset_sent || lane.queue.empty()) continue;
    Job* job = lane.queue.front();
    if (hold && hold(*job, int(job->frames.size()))) continue;
    if (job->sent == 0) {
      size_t open = 0;
      for (auto& entry : jobs)
        if (entry.second->lane == l && entry.second->state == JobState::Sent) open++;
      if (open >= size_t(config.max_open_per_lane)) continue;
    }

    int remaining = int(job->lane_bytes.size() - job->sent);
    int size = std::min(remaining, frame_size());
    uint16_t offset = lane.next_offset;
    if (!config.ignore_credit && !offset_below(uint16_t(offset + size), lane.limit)) {
      int room = int(uint16_t(lane.limit - offset)) - 1;
      if (!config.shrink_to_credit || room < 1 || room > 32767) {
        credit_blocked = true;
        continue;
      }
      size = room;
    }

    bool first = job->sent == 0;
    bool last = job->sent + size_t(size) == job->lane_bytes.size();
    if (first) {
      job->generation = lane.generation;
      job->first_offset = offset;
      job->first_sent_at = now;
      job->dictionary_epoch = dictionary_epoch;
      job->state = JobState::Sending;
    }
    std::vector<uint8_t> payload(20, 0);
    payload[0] = 0x01;
    payload[1] = uint8_t(l | (first ? 2 : 0) | (last ? 4 : 0));
    payload[2] = uint8_t(lane.generation & 15);
    payload[4] = uint8_t(offset >> 8);
    payload[5] = uint8_t(offset);
    payload[6] = uint8_t(size >> 8);
    payload[7] = uint8_t(size);
    payload.insert(payload.end(), job->lane_bytes.begin() + long(job->sent),
                   job->lane_bytes.begin() + long(job->sent) + size);

    bool bad = corrupt && corrupt(*job, int(job->frames.size()), first, last);
    job->frames.push_back({offset, size, job->sent, bad, now});
    if (uint16_t(offset + size + 1) == lane.limit) lane.frames_at_limit++;
    if (lane.committed == lane.next_offset) lane.progress_time = now;
    job->sent += size_t(size);
    job->last_sent_at = now;
    lane.next_offset = uint16_t(offset + size + 1);
    if (last) {
      job->state = JobState::Sent;
      job->end_offset = lane.next_offset;
      lane.queue.pop_front();
      if (job->transmit_lost) fail(*job, "output lost in a transmit reset");
    }
    frames_sent++;
    if (bad) frames_corrupted++;
    else good_frames_sent_++;
    data_bytes_sent += size_t(size);
    size_t descriptor_part = job->sent - size_t(size) < 8 ? std::min<size_t>(8 - (job->sent - size_t(size)), size_t(size)) : 0;
    job_bytes_sent += size_t(size) - descriptor_part;
    wire_bytes_sent += std::max(20 + size, 46) + 38;
    if (first_frame_time == 0) first_frame_time = now;
    next_lane_ = (l + 1) % 2;

    if (config.pause_chance > 0 && rng_.chance(config.pause_chance))
      paused_until_ = now + Time(rng_.range(int64_t(config.pause_min), int64_t(config.pause_max)));
    return ethernet_frame(config.card_mac, config.host_mac, 0x88B5, payload, bad);
  }
  if (credit_blocked) idle_for_credit++;
  else if (lanes_[0].queue.empty() && lanes_[1].queue.empty()) idle_for_data++;
  else idle_other++;
  return std::nullopt;
}

void Host::transmit_reset(Time released) { transmit_released_ = released; }

// a job still being sent is sent to its end first, because the host must not cut a job it has not failed
void Host::lose(Job& job) {
  if (!job.transmit_lost) transmit_lost_jobs++;
  job.transmit_lost = true;
  if (job.state == JobState::Sent) fail(job, "output lost in a transmit reset");
}

void Host::fail(Job& job, const std::string& reason) {
  if (job.state == JobState::Ended || job.state == JobState::Failed) return;
  bool was_queued = job.state == JobState::Queued || job.state == JobState::Sending;
  job.state = JobState::Failed;
  job.fail_reason = reason;
  jobs_failed++;
  if (was_queued) {
    auto& queue = lanes_[job.lane].queue;
    queue.erase(std::remove(queue.begin(), queue.end(), &job), queue.end());
  }
  if (on_job_failed) on_job_failed(job);
  if (config.resend_failed) resend(job);
}

void Host::resend(Job& job) {
  {
    Job* again = submit(job.data, job.dict_off, job.lane);
    again->origin = job.origin;
    again->attempt = job.attempt + 1;
    // a resend goes ahead of jobs that have not started
    auto& queue = lanes_[job.lane].queue;
    queue.pop_back();
    auto position = queue.begin();
    while (position != queue.end() && (*position)->sent > 0) position++;
    queue.insert(position, again);
  }
}

void Host::forget_lanes() {
  for (int l = 0; l < 2; l++) {
    Lane& lane = lanes_[l];
    lane.reported = false;
    lane.reset_sent = false;
    lane.reset_wanted = false;
    std::vector<Job*> open;
    for (auto& entry : jobs) {
      Job& job = *entry.second;
      if (job.lane == l && (job.state == JobState::Sending || job.state == JobState::Sent))
        open.push_back(&job);
    }
    for (Job* job : open) fail(*job, "board reset");
  }
  check_source = false;
  good_frames_sent_ = 0;
}

void Host::generation_change(int l, int generation, uint16_t start) {
  Lane& lane = lanes_[l];
  generation_changes.push_back({l, lane.generation, generation, start, sim_.now()});
  fprintf(stderr, "  %.3f us: port %d lane %d generation %d to %d at offset %04X (host had sent to %04X)\n",
          sim_.now() / 1e6, port_, l, lane.generation, generation, start, lane.next_offset);
  int old = lane.generation;
  lane.generation = generation;
  lane.next_offset = start;
  lane.reset_sent = false;
  lane.progress_time = sim_.now();
  lane.withdrawn_at = 0;

  std::vector<Job*> affected;
  for (auto& entry : jobs) {
    Job& job = *entry.second;
    if (job.lane != l || job.generation != old) continue;
    if (job.state != JobState::Sending && job.state != JobState::Sent) continue;
    affected.push_back(&job);
  }
  // the card reports a new generation only after the old jobs' end commands, so whatever is open has failed
  for (Job* job : affected) {
    bool committed_some = offset_ahead(start, job->first_offset);
    job->failed_by_generation = true;
    fail(*job, format("lane changed generation %d to %d %s", old, generation,
                      committed_some ? "after part of the job was committed" : "before any entry was committed"));
  }
}

void Host::gap_report(int l, int generation, uint16_t from, uint16_t to) {
  gap_reports.push_back({l, generation, from, to, sim_.now()});
  fprintf(stderr, "  %.3f us: port %d lane %d gap report, generation %d, %04X to %04X\n", sim_.now() / 1e6, port_, l,
          generation, from, to);
  uint16_t length = uint16_t(to - from);
  std::vector<Job*> lost, open;
  for (auto& entry : jobs) {
    Job& job = *entry.second;
    if (job.lane != l || job.generation != generation) continue;
    if (job.state != JobState::Sending && job.state != JobState::Sent) continue;
    uint16_t start = uint16_t(job.first_offset - from);
    uint16_t end = uint16_t((job.state == JobState::Sent ? job.end_offset : lanes_[l].next_offset) - from);
    if (start < length) {
      lost.push_back(&job);
    } else if (start > 32767 && end > 0 && end <= 32767) {
      open.push_back(&job);
    }
  }
  for (Job* job : lost) fail(*job, format("first frame in gap %04X..%04X", from, to));
  for (Job* job : open) {
    job->expect_end = true;
    job->expect_by = sim_.now() + config.end_wait;
    if (job->state == JobState::Sending) {
      auto& queue = lanes_[l].queue;
      queue.erase(std::remove(queue.begin(), queue.end(), job), queue.end());
      job->state = JobState::Sent;
    }
  }
}

void Host::apply_report(int l, int generation, uint16_t limit, uint16_t committed) {
  Lane& lane = lanes_[l];
  report_count++;
  if (on_report) on_report(l, generation, limit, committed);
  if (limit % 4 != 0) checker_.fail(format("port %d lane %d: credit limit %04X is not a multiple of 4", port_, l, limit));
  if (!lane.reported) {
    lane.reported = true;
    lane.adopted_generation = generation;
    lane.adopted_committed = committed;
    lane.generation = generation;
    lane.limit = limit;
    lane.committed = committed;
    lane.next_offset = committed;
    lane.progress_time = sim_.now();
    return;
  }
  if (generation != lane.generation) {
    lane.limit = limit;
    lane.committed = committed;
    generation_change(l, generation, committed);
    return;
  }
  // credit may be withdrawn only on the way to a new generation (an engine reset)
  if (offset_ahead(lane.limit, limit) && lane.withdrawn_at == 0) lane.withdrawn_at = sim_.now();
  if (offset_ahead(lane.committed, committed))
    checker_.fail(format("port %d lane %d: committed offset went back from %04X to %04X", port_, l, lane.committed, committed));
  if (offset_ahead(committed, lane.next_offset))
    checker_.fail(format("port %d lane %d: committed offset %04X is ahead of the host's %04X", port_, l, committed, lane.next_offset));
  if (uint16_t(limit - committed) > 8192 && !offset_ahead(committed, limit))
    checker_.fail(format("port %d lane %d: credit limit %04X more than a lane ahead of committed %04X", port_, l, limit, committed));
  if (committed != lane.committed || committed == lane.next_offset) lane.progress_time = sim_.now();
  if (offset_ahead(limit, lane.limit)) lane.consumed += uint16_t(limit - lane.limit);
  lane.limit = limit;
  lane.committed = committed;

  // the limit is the consumed offset rounded down to a word, plus one lane
  if (transmit_released_ != 0) {
    uint16_t consumed = uint16_t(limit - 8192 + 3);
    for (auto& entry : jobs) {
      Job& job = *entry.second;
      if (job.lane == l && job.state == JobState::Sent && job.consumed_at == 0 && job.generation == generation &&
          !offset_ahead(job.end_offset, consumed))
        job.consumed_at = sim_.now();
    }
  }
}

void Host::tick() {
  Time now = sim_.now();
  for (int l = 0; l < 2; l++) {
    Lane& lane = lanes_[l];
    if (lane.withdrawn_at != 0 && now - lane.withdrawn_at > config.withdrawn_limit) {
      checker_.fail(format("port %d lane %d: credit limit went back %.0f us ago and the generation has not changed",
                           port_, l, (now - lane.withdrawn_at) / 1e6));
      lane.withdrawn_at = 0;
    }
    // a lane reset that arrives while the lane waits for its new generation is dropped, so it is repeated
    if (lane.reset_sent && now - lane.reset_time > config.lane_timeout) {
      lane.reset_sent = false;
      lane.reset_wanted = true;
      continue;
    }
    if (!lane.reported || lane.reset_sent || lane.reset_wanted) continue;
    if (lane.committed != lane.next_offset && now - lane.progress_time > config.lane_timeout) {
      lane.reset_wanted = true;
    }
  }
  std::vector<Job*> overdue, drained;
  for (auto& entry : jobs) {
    Job& job = *entry.second;
    if (job.expect_end && job.state == JobState::Sent && now > job.expect_by) overdue.push_back(&job);
    if (job.consumed_at != 0 && job.state == JobState::Sent && now - job.consumed_at > config.drain_limit)
      drained.push_back(&job);
  }
  // a job that was open across a transmit reset may have lost its last frames without a gap to show it
  for (Job* job : drained) {
    if (job->first_sent_at > transmit_released_) {
      checker_.fail(format("port %d lane %d job %08X: read by the card %.0f us ago and no end command", port_,
                           job->lane, job->tag, (now - job->consumed_at) / 1e6));
      fail(*job, "no end command after its entries were read");
      continue;
    }
    lose(*job);
  }
  for (Job* job : overdue) {
    checker_.fail(format("port %d lane %d job %08X: no end command %.0f us after a gap report behind its start", port_,
                         job->lane, job->tag, config.end_wait / 1e6));
    fail(*job, "no end command after a gap report");
  }
}

void Host::finish(Job& job) {
  std::vector<uint8_t> stream = job.stream();
  if (stream.size() < 8) {
    checker_.fail(format("port %d job %08X: stream of %zu bytes has no end command", port_, job.tag, stream.size()));
    return;
  }
  const uint8_t* end = stream.data() + stream.size() - 8;
  if (end[0] != 0 || end[1] != 0)
    checker_.fail(format("port %d job %08X: last 8 bytes are not an end command", port_, job.tag));
  job.status = end[2];
  job.count = uint32_t(end[4]) << 24 | uint32_t(end[5]) << 16 | uint32_t(end[6]) << 8 | end[7];
  job.ended = true;
  job.ended_at = sim_.now();
  last_end_time = job.ended_at;
  jobs_ended++;
  if (job.state == JobState::Failed) {
    job.late_end = true;
  } else {
    // the card has ended it, so the rest of its frames stay unsent
    if (job.state == JobState::Sending) {
      auto& queue = lanes_[job.lane].queue;
      queue.erase(std::remove(queue.begin(), queue.end(), &job), queue.end());
    }
    job.state = JobState::Ended;
    if ((job.status & 0x7F) == 0) {
      jobs_complete++;
      job_bytes_done += job.data.size();
    }
  }
  if (on_job_end) on_job_end(job);
  if ((job.status & 0x7F) != 0 && !job.late_end && config.resend_failed) resend(job);
}

void Host::on_card_frame(const std::vector<uint8_t>& bytes, Time, Time) {
  card_frames++;
  auto reject = [&](const std::string& why) {
    bad_frames++;
    if (tolerate_bad_frames) return;
    checker_.fail(format("port %d: card frame %llu: %s", port_, (unsigned long long)card_frames, why.c_str()));
  };
  if (bytes.size() < 8 + 64) return reject(format("only %zu bytes", bytes.size()));
  for (int i = 0; i < 7; i++)
    if (bytes[i] != 0x55) return reject("bad preamble");
  if (bytes[7] != 0xD5) return reject("bad SFD");
  const uint8_t* frame = bytes.data() + 8;
  size_t size = bytes.size() - 8;
  uint32_t fcs = crc32(frame, size - 4);
  uint32_t got = uint32_t(frame[size - 4]) | uint32_t(frame[size - 3]) << 8 |
                 uint32_t(frame[size - 2]) << 16 | uint32_t(frame[size - 1]) << 24;
  if (fcs != got) return reject(format("bad FCS %08X, expected %08X", got, fcs));
  if (check_source && memcmp(frame + 6, config.card_mac.bytes, 6) != 0) return reject("source address is not PORT_MAC");
  if (frame[12] != 0x88 || frame[13] != 0xB5) return reject("EtherType is not 0x88B5");
  const uint8_t* header = frame + 14;
  size_t payload = size - 18;
  int kind = (header[4] >> 5) & 3;
  int length = (header[4] & 7) << 8 | header[5];
  uint32_t tag = uint32_t(header[0]) << 24 | uint32_t(header[1]) << 16 | uint32_t(header[2]) << 8 | header[3];
  bool job_last = header[4] & 0x80;
  if (header[4] & 0x18) return reject("reserved bits of header byte 4 set");
  if (payload != std::max<size_t>(46, 16 + size_t(length)))
    return reject(format("payload of %zu bytes for length %d", payload, length));
  // the card answers to the broadcast address until it has seen a good job frame
  static const uint8_t broadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
  bool to_host = memcmp(frame, config.host_mac.bytes, 6) == 0;
  for (const Mac& other : config.other_host_macs) to_host = to_host || memcmp(frame, other.bytes, 6) == 0;
  bool to_all = memcmp(frame, broadcast, 6) == 0;
  if (kind != 1 ? !to_host : !(to_all || (to_host && good_frames_sent_ > 0)))
    return reject(format("destination %02X:%02X:%02X:%02X:%02X:%02X is neither the host nor broadcast before its first frame",
                         frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]));

  // the report is applied after the host's turnaround
  int generation[2] = {header[7] >> 4, header[7] & 15};
  uint16_t limit[2] = {uint16_t(header[8] << 8 | header[9]), uint16_t(header[12] << 8 | header[13])};
  uint16_t committed[2] = {uint16_t(header[10] << 8 | header[11]), uint16_t(header[14] << 8 | header[15])};
  auto apply = [this, generation, limit, committed] {
    for (int l = 0; l < 2; l++) apply_report(l, generation[l], limit[l], committed[l]);
  };
  if (config.turnaround > 0)
    sim_.after(config.turnaround, apply);
  else
    apply();

  if (kind == 1) {
    credit_frames++;
    if (length != 0 || tag != 0) reject("credit-only frame with a tag or length");
    return;
  }
  if (kind == 2) {
    if (length != 6 || tag != 0) return reject("gap report without length 6 and tag 0");
    const uint8_t* report = header + 16;
    gap_report(report[0] & 1, report[1] & 15, uint16_t(report[2] << 8 | report[3]),
               uint16_t(report[4] << 8 | report[5]));
    return;
  }
  if (kind != 0) return reject(format("unknown kind %d", kind));

  data_frames++;
  auto found = jobs.find(tag);
  if (found == jobs.end()) return reject(format("data frame for unknown tag %08X", tag));
  Job& job = *found->second;
  if (job.state == JobState::Queued) return reject(format("data frame for job %08X before it was sent", tag));
  if (job.transmit_lost) {
    transmit_lost_frames++;
    return;
  }
  if (job.state == JobState::Failed && !job.ended)
    return reject(format("data frame for job %08X, which is not in flight (%s)", tag, job.fail_reason.c_str()));
  if (generation[job.lane] != job.generation)
    return reject(format("data frame for job %08X carries lane %d generation %d, the job's is %d", tag, job.lane,
                         generation[job.lane], job.generation));
  if (job.ended) return reject(format("data frame for job %08X after its last frame", tag));
  if (header[6] != uint8_t(job.next_sequence)) {
    uint8_t skipped = uint8_t(header[6] - job.next_sequence);
    if (transmit_released_ != 0 && job.first_sent_at <= transmit_released_ && skipped < 128) {
      transmit_lost_frames += skipped;
      lose(job);
      return;
    }
    return reject(format("job %08X: sequence %d, expected %d", tag, header[6], job.next_sequence & 255));
  }
  if (length > 1484) return reject(format("job %08X: frame of %d command bytes", tag, length));
  if (length == 0) return reject(format("job %08X: empty data frame", tag));
  job.next_sequence++;
  job.out_frames.emplace_back(header + 16, header + 16 + length);
  if (job_last) finish(job);
}

bool Host::quiet() const {
  for (auto& entry : jobs) {
    JobState state = entry.second->state;
    if (state != JobState::Ended && state != JobState::Failed) return false;
  }
  return true;
}

size_t Host::queued_bytes() const {
  size_t bytes = 0;
  for (const Lane& lane : lanes_)
    for (const Job* job : lane.queue) bytes += job->lane_bytes.size() - job->sent;
  return bytes;
}

size_t Host::open_jobs() const {
  size_t count = 0;
  for (auto& entry : jobs) {
    JobState state = entry.second->state;
    if (state != JobState::Ended && state != JobState::Failed) count++;
  }
  return count;
}

}  // namespace tb
