#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "lc_link.h"
#include "verilated.h"

// harness.cpp
lc::Endpoint &tb_far_end(int plane);
void tb_report_error(const char *format, ...);
void tb_report_note(const char *format, ...);
int tb_option(const char *name, int fallback);

namespace {

constexpr int kPlanes = 2;
constexpr int kLanes = lc::kLanes;
constexpr int kUp = 0;    // line card to traffic manager
constexpr int kDown = 1;  // traffic manager to line card
constexpr uint64_t kMicrosecond = 1000000;
constexpr unsigned kSequenceMask = lc::kSequenceSpace - 1;

const char *const kDirectionName[2] = {"upstream", "downstream"};

double microseconds(uint64_t ps) { return static_cast<double>(ps) / kMicrosecond; }

// WORD RULES
// A rule picks words of one link direction by kind and fields and corrupts,
// replaces or only counts them.

// A replay start is the burst control word that opens a replay, as the tap's
// numbering tells it from the first sending of the same burst.
enum RuleKind { kControlWord = 0, kDataWord = 1, kBurstEnd = 2, kIdleBetween = 3, kReplayStart = 4 };

// A frozen word is a retransmit control word rewritten to carry the last ack
// that went out on the wire and no request or restart flag, so the far end
// hears no ack and no request while the link stays free of errors.
enum RuleAction { kCorrupt = 0, kReplace = 1, kCount = 2, kFreeze = 3 };

struct Rule {
  int plane = 0;
  int direction = 0;
  int kind = kControlWord;
  uint64_t mask = 0;       // control word: payload bits that must equal value
  uint64_t value = 0;
  int sequence = -1;       // data word or burst end: burst number, -1 for any
  int index = -1;          // data word: position in its burst, -1 for any
  int action = kCorrupt;
  uint64_t replacement = 0;  // retransmit control word fields, CRC added here
  int remaining = -1;      // words still to act on, -1 for no limit
  int skip = 0;            // matching words to let pass first
  int after = -1;          // rule that must have acted first
  uint64_t from = 0;
  uint64_t to = UINT64_MAX;
  bool enabled = true;
  int hits = 0;
  uint64_t last_payload = 0;
  uint64_t last_time = 0;
};

std::vector<Rule> rules;

// DAMAGED RECEPTION
// For a set time every link word that a far end receives from the line card
// leaves the tap with payload bit 0 flipped, after the rules have acted. The
// framing fields, the meta-frame words and skip words pass untouched, so the
// far end keeps lock and alignment and counts a CRC24 error for every
// control word.
struct Damage {
  uint64_t from = 0;
  uint64_t to = 0;
  std::array<uint64_t, 4> words{};  // data, burst or idle control, retransmit control, those with a request
  uint64_t first = 0;
  uint64_t last = 0;
  uint64_t unread = 0;  // stripes in the window that the tap could not read, whose words passed as sent
  bool reported = false;
};

Damage damage[kPlanes];

bool damage_due(int plane, int direction, uint64_t time) {
  return direction == kUp && time >= damage[plane].from && time < damage[plane].to;
}

// STREAM RECORDS

struct RetransmitRecord {
  uint64_t time;
  uint64_t payload;
  bool altered;
};

struct BurstRecord {
  bool known = false;
  std::array<uint64_t, lc::kMaxBurstWords> data{};
  unsigned recorded = 0;  // data words known, from the first sending and any longer replay
  bool tainted = false;   // the tap lost lock inside its first sending
  unsigned channel = 0;
  bool sop = false;
  unsigned words = 0;
  unsigned eop = 0;
  bool ended = false;
  unsigned first_words = 0;  // data words of its first sending, also without a reference
};

// Per plane and direction: what the sender put on the lanes, and the checks
// of its numbering and of every replay against the first sending.
struct Stream {
  bool in_burst = false;
  uint32_t crc = lc::kCrc24Init;  // CRC24 over the data words since the last control word
  uint64_t bad_words = 0;
  unsigned sequence = 0;
  unsigned channel = 0;
  bool sop = false;
  unsigned data_index = 0;
  bool replay = false;
  bool numbering = false;  // retransmit format seen from this sender
  unsigned next_new = 0;
  int blind = 0;           // burst starts still to see in order after the tap lost lock
  std::array<unsigned, 8> recent{};  // numbers of the last bursts started
  unsigned recent_count = 0;
  std::vector<BurstRecord> sent = std::vector<BurstRecord>(lc::kSequenceSpace);
  std::vector<RetransmitRecord> retransmit;
  uint64_t new_bursts = 0;
  uint64_t replayed_bursts = 0;
  uint64_t cut_ends = 0;
  uint64_t error_ends = 0;
  uint64_t words = 0;
  uint64_t altered = 0;
  int errors = 0;
  std::vector<uint64_t> cut_times;
  std::vector<uint64_t> replay_starts;
  std::vector<std::pair<uint64_t, unsigned>> replay_sequences;  // time, burst number
  std::vector<std::pair<uint64_t, unsigned>> cut_replays;       // cut of a replayed burst
  std::vector<std::pair<uint64_t, unsigned>> new_starts;        // time, burst number
  struct Start {
    uint64_t time;
    unsigned channel;
    bool sop;
  };
  std::vector<Start> starts;  // every burst start, new or replayed
  struct Cut {
    uint64_t time;
    unsigned sequence;
    unsigned words;  // data words sent before the cut
    bool replay;
  };
  std::vector<Cut> cuts;
  uint64_t last_start = 0;  // time of the last burst start, new or replayed
  uint64_t cut_positions[3] = {};  // cuts after 0, 1 and more data words
  uint64_t wire_ack = 0;           // ack of the last retransmit control word on the wire
  std::array<uint64_t, lc::kChannels> last_sop{};
  // packets of each channel, from the first complete sending of each burst
  enum class Packet : uint8_t { Unknown, Idle, Open };
  std::array<Packet, lc::kChannels> packet{};
  std::array<std::vector<unsigned>, lc::kChannels> packet_bursts;
  // packet of every SOP burst, read from its tag, for the loss accounting
  struct Sop {
    uint64_t time;
    unsigned sequence;
    uint32_t packet;
  };
  std::vector<Sop> sops;
  uint64_t tag_words[2] = {};
  // most data words sent and not yet acknowledged by the other stream's acks
  unsigned window_peak = 0;
  // the records as the last handshake found them
  bool handshake = false;
  std::vector<BurstRecord> before_restart;
  unsigned before_restart_next = 0;
};

Stream streams[kPlanes][2];

// LANE TAP
// Every lane of one direction passes a delay of 68 bits, so a whole lane word
// sits in the delay when its last bit arrives. The tap finds word lock, the
// meta-frame and the scrambler state like a receiver, rebuilds the link word
// stream and lets the rules change a word before its first bit leaves.

class LaneTap {
 public:
  static constexpr int kDelay = 68;
  static constexpr unsigned kRing = 256;

  LaneTap() {
    for (Lane &lane : lane_) {
      lane.ring.fill(0);
      lane.written = kDelay;
    }
  }

  void set_identity(int plane, int direction, uint64_t seed) {
    plane_ = plane;
    direction_ = direction;
    errors_ = lc::LaneChannel(seed);
  }

  lc::LaneChannel &errors() { return errors_; }

  void pass(uint64_t lanes[kLanes], uint64_t time) {
    time_ = time;
    for (int step = 0; step < 4; ++step) {
      const int shift = 3 - step;
      for (int l = 0; l < kLanes; ++l) push(l, (lanes[l] >> shift) & 1);
      bool all = true;
      for (const Lane &lane : lane_)
        if (!lane.pending) all = false;
      if (all) stripe();
    }
    uint64_t out[kLanes];
    for (int l = 0; l < kLanes; ++l) {
      Lane &lane = lane_[l];
      uint64_t value = 0;
      for (int i = 0; i < 4; ++i) value = value << 1 | lane.ring[(lane.read + i) % kRing];
      lane.read += 4;
      out[l] = value;
    }
    errors_.pass(4, out, lanes);
  }

  bool locked() const {
    for (const Lane &lane : lane_)
      if (!lane.scrambler_loaded) return false;
    return true;
  }

 private:
  struct Lane {
    std::array<uint8_t, kRing> ring;
    uint64_t written = 0;
    uint64_t read = 0;
    unsigned __int128 shift = 0;
    int phase = 0;
    bool skip = false;
    int good_run = 0;
    int bad_run = 0;
    bool word_locked = false;
    bool frame_known = false;
    int position = 0;
    bool scrambler_loaded = false;
    uint64_t scrambler = 0;
    bool pending = false;
    // the word that completed last
    bool valid = false;
    bool control = false;
    uint64_t payload = 0;
    uint64_t keystream = 0;
    bool inverted = false;
    uint64_t last_bit = 0;
  };

  void push(int l, unsigned bit) {
    Lane &lane = lane_[l];
    lane.ring[lane.written % kRing] = static_cast<uint8_t>(bit);
    ++lane.written;
    if (lane.skip) {
      lane.skip = false;
      return;
    }
    lane.shift = lane.shift << 1 | bit;
    if (++lane.phase < lc::kWordBits) return;
    lane.phase = 0;
    const uint64_t high = static_cast<uint64_t>(lane.shift >> 64) & 7;
    const uint64_t low = static_cast<uint64_t>(lane.shift);
    lane.last_bit = lane.written - 1;
    word(lane, high, low);
  }

  void word(Lane &lane, uint64_t high, uint64_t low) {
    bool control = false;
    uint64_t scrambled = 0;
    const bool valid = lc::decode_67(high, low, control, scrambled);
    if (!lane.word_locked) {
      if (valid) {
        if (++lane.good_run >= 32) lane.word_locked = true;
      } else {
        lane.good_run = 0;
        lane.skip = true;
      }
      return;
    }
    if (!valid) {
      if (++lane.bad_run >= 8) {
        lane.word_locked = false;
        lane.frame_known = false;
        lane.scrambler_loaded = false;
        lane.good_run = 0;
        resync();
      }
    } else {
      lane.bad_run = 0;
    }

    if (valid && control && scrambled == lc::kSyncWord) {
      lane.frame_known = true;
      lane.position = 0;
    } else if (lane.frame_known) {
      lane.position = (lane.position + 1) % lc::kMetaFrameWords;
    }
    uint64_t keystream = 0;
    if (lane.frame_known && lane.position == 1 && valid && control &&
        lc::block_type(scrambled) == lc::kBlockScramblerState) {
      lane.scrambler = scrambled & lc::kScramblerMask;
      lane.scrambler_loaded = true;
    } else if (lane.scrambler_loaded && lane.position >= 2) {
      keystream = lc::scramble_word(lane.scrambler, 0);
    }
    lane.valid = valid;
    lane.control = control;
    lane.payload = scrambled ^ keystream;
    lane.keystream = keystream;
    lane.inverted = (high & 4) != 0;
    lane.pending = true;
  }

  void stripe() {
    bool usable = true;
    const int position = lane_[0].position;
    for (const Lane &lane : lane_) {
      if (!lane.scrambler_loaded || lane.position != position) usable = false;
    }
    if (!usable) {
      if (damage_due(plane_, direction_, time_)) ++damage[plane_].unread;
      resync();
    }
    if (usable && position >= 3 && position < lc::kMetaFrameWords - 1) {
      for (int l = 0; l < kLanes; ++l) {
        Lane &lane = lane_[l];
        if (!lane.valid) continue;
        if (lane.control && lane.payload == lc::kSkipWord) continue;
        link_word(lane);
      }
    }
    for (Lane &lane : lane_) lane.pending = false;
  }

  void flip_payload_bit0(Lane &lane) { lane.ring[lane.last_bit % kRing] ^= 1; }

  void write_payload(Lane &lane, uint64_t payload) {
    uint64_t sent = payload ^ lane.keystream;
    if (lane.inverted) sent = ~sent;
    for (int k = 0; k < 64; ++k) lane.ring[(lane.last_bit - k) % kRing] = static_cast<uint8_t>((sent >> k) & 1);
  }

  void link_word(Lane &lane);
  void sop_tag(Stream &stream, uint64_t payload);
  void resync();

  int plane_ = 0;
  int direction_ = 0;
  uint64_t time_ = 0;
  std::array<Lane, kLanes> lane_;
  lc::LaneChannel errors_;
};

LaneTap taps[kPlanes][2];
bool tap_enabled = false;
int far_window = lc::kPresentWindowWords;

// Data words of the bursts from the last ack that went out on the other
// direction's wire to the next new burst, as the tap has seen them. The
// sender's own count is never lower, as its words leave after they count
// and acks reach it after the tap.
unsigned window_words_seen(int plane, int direction) {
  const Stream &stream = streams[plane][direction];
  unsigned words = 0;
  for (unsigned number = static_cast<unsigned>(streams[plane][1 - direction].wire_ack) & kSequenceMask;
       number != stream.next_new; number = (number + 1) & kSequenceMask) {
    const BurstRecord &record = stream.sent[number];
    if (record.first_words) words += record.first_words;
    else if (stream.in_burst && number == stream.sequence) words += stream.data_index;
  }
  return words;
}

void stream_error(Stream &stream, int plane, int direction, const char *what, unsigned sequence) {
  ++stream.errors;
  if (stream.errors <= 5)
    tb_report_error("plane %c %s: burst %u %s", 'A' + plane, kDirectionName[direction], sequence, what);
}

// The burst rule of the specification over the bursts of one packet
bool burst_sizes_legal(const std::vector<unsigned> &sizes) {
  unsigned rest = 0;
  for (unsigned size : sizes) rest += size;
  for (unsigned size : sizes) {
    const unsigned expected = rest <= 32 ? rest : (rest < 40 ? (rest + 1) / 2 : 32);
    if (size != expected) return false;
    rest -= size;
  }
  return true;
}

void packet_burst(Stream &stream, int plane, int direction, unsigned sequence, const BurstRecord &record) {
  const unsigned channel = record.channel & 31;
  Stream::Packet &state = stream.packet[channel];
  std::vector<unsigned> &sizes = stream.packet_bursts[channel];
  char text[160];
  if (record.sop) {
    if (state == Stream::Packet::Open) {
      snprintf(text, sizeof text, "starts a packet of channel %u inside another", channel);
      stream_error(stream, plane, direction, text, sequence);
    }
    state = Stream::Packet::Open;
    sizes.assign(1, record.words);
  } else if (state == Stream::Packet::Idle) {
    snprintf(text, sizeof text, "continues a packet of channel %u that never started", channel);
    stream_error(stream, plane, direction, text, sequence);
  } else if (state == Stream::Packet::Open) {
    sizes.push_back(record.words);
  }
  if (record.eop == lc::kEopNone) return;
  if (state == Stream::Packet::Open && (record.eop & lc::kEopBytes) && !burst_sizes_legal(sizes)) {
    snprintf(text, sizeof text, "ends a packet of channel %u whose %zu bursts break the burst rule", channel,
             sizes.size());
    stream_error(stream, plane, direction, text, sequence);
  }
  // The rest of a packet ended with the error code may still follow, and the
  // receiver ignores it until the next SOP
  state = (record.eop & lc::kEopBytes) ? Stream::Packet::Idle : Stream::Packet::Unknown;
  sizes.clear();
}

// The tag that the harness puts into every packet: upstream at byte 24, in
// data words 3 and 4, downstream at byte 14, in data words 1 and 2, with the
// record index in bytes 4 to 7 of the tag
void LaneTap::sop_tag(Stream &stream, uint64_t payload) {
  const unsigned first = direction_ == kUp ? 3 : 1;
  if (stream.data_index == first) stream.tag_words[0] = payload;
  if (stream.data_index != first + 1) return;
  stream.tag_words[1] = payload;
  const unsigned offset = direction_ == kUp ? 24 : 14;
  const uint8_t marker = direction_ == kUp ? 0xA5 : 0xC3;
  uint8_t tag[8];
  for (unsigned i = 0; i < 8; ++i) {
    const unsigned byte = offset + i - 8 * first;
    tag[i] = static_cast<uint8_t>(stream.tag_words[byte / 8] >> (56 - 8 * (byte % 8)));
  }
  if (tag[0] != marker || tag[1] != static_cast<uint8_t>(~marker) || tag[3] != static_cast<uint8_t>(~tag[2])) return;
  const uint32_t packet = static_cast<uint32_t>(tag[4]) << 24 | tag[5] << 16 | tag[6] << 8 | tag[7];
  stream.sops.push_back(Stream::Sop{time_, stream.sequence, packet});
}

// Words were missed, and the words just before the loss of lock may have been
// read wrong, so the bursts started last are no reference for a replay, and
// bursts sent while the tap relocks go unseen.
void LaneTap::resync() {
  Stream &stream = streams[plane_][direction_];
  const unsigned count = std::min<unsigned>(stream.recent_count, stream.recent.size());
  for (unsigned i = 0; i < count; ++i) {
    BurstRecord &record = stream.sent[stream.recent[i]];
    record.tainted = true;
    stream.packet[record.channel & 31] = Stream::Packet::Unknown;
  }
  stream.blind = 128;
  if (!stream.in_burst) return;
  stream.in_burst = false;
  stream.sent[stream.sequence].tainted = true;
  stream.packet[stream.channel & 31] = Stream::Packet::Unknown;
}

void LaneTap::link_word(Lane &lane) {
  Stream &stream = streams[plane_][direction_];
  ++stream.words;
  const uint64_t payload = lane.payload;
  const bool burst_control = lane.control && lc::is_burst_control(payload);
  const bool retransmit_control = lane.control && !burst_control && lc::block_type(payload) == lc::kBlockRetransmit;
  if (lane.control && !burst_control && !retransmit_control) return;

  // A control word whose CRC24 fails was damaged before the tap, as at the
  // edge of a transmit lane reset, and is not taken
  if (lane.control) {
    const bool good = lc::control_word_crc_good(burst_control ? stream.crc : lc::kCrc24Init, payload);
    stream.crc = lc::kCrc24Init;
    if (!good) {
      ++stream.bad_words;
      resync();
      return;
    }
  } else {
    stream.crc = lc::crc24_update(stream.crc, payload);
  }

  // rules, on the word as the sender made it
  bool acted = false;
  bool flipped = false;
  uint64_t sent_payload = payload;
  for (Rule &rule : rules) {
    if (!rule.enabled || rule.plane != plane_ || rule.direction != direction_) continue;
    if (acted && rule.action != kCount) continue;
    if (time_ < rule.from || time_ > rule.to || rule.remaining == 0) continue;
    if (rule.after >= 0 && rules[rule.after].hits == 0) continue;
    bool match = false;
    if (rule.kind == kControlWord) {
      match = lane.control && (payload & rule.mask) == rule.value;
    } else if (rule.kind == kDataWord) {
      match = !lane.control && stream.in_burst && (rule.sequence < 0 || static_cast<unsigned>(rule.sequence) == stream.sequence) &&
              (rule.index < 0 || static_cast<unsigned>(rule.index) == stream.data_index);
    } else if (rule.kind == kBurstEnd) {
      match = burst_control && stream.in_burst &&
              (rule.sequence < 0 || static_cast<unsigned>(rule.sequence) == stream.sequence);
    } else if (rule.kind == kIdleBetween) {
      match = burst_control && !stream.in_burst && !lc::parse_burst_control(payload).burst &&
              (payload & rule.mask) == rule.value;
    } else if (rule.kind == kReplayStart && burst_control && stream.numbering) {
      const lc::BurstControl start = lc::parse_burst_control(payload);
      const unsigned number = start.sequence & kSequenceMask;
      match = start.burst && stream.sent[number].known && number != stream.next_new &&
              (rule.sequence < 0 || static_cast<unsigned>(rule.sequence) == number);
    }
    if (!match) continue;
    if (rule.skip > 0) {
      --rule.skip;
      continue;
    }
    ++rule.hits;
    rule.last_payload = payload;
    rule.last_time = time_;
    if (rule.remaining > 0) --rule.remaining;
    if (rule.action == kCorrupt) {
      flip_payload_bit0(lane);
      acted = true;
      flipped = true;
    } else if (rule.action == kReplace) {
      sent_payload = lc::seal_control_word(lc::kCrc24Init, rule.replacement);
      write_payload(lane, sent_payload);
      acted = true;
    } else if (rule.action == kFreeze && retransmit_control) {
      lc::RetransmitControl frozen;
      frozen.ack = static_cast<unsigned>(stream.wire_ack);
      sent_payload = lc::seal_control_word(lc::kCrc24Init, lc::retransmit_control_fields(frozen));
      if (sent_payload != payload) write_payload(lane, sent_payload);
      acted = true;
    }
  }
  if (damage_due(plane_, direction_, time_)) {
    Damage &window = damage[plane_];
    if (!flipped) flip_payload_bit0(lane);
    acted = true;
    const int kind = !lane.control ? 0 : retransmit_control ? 2 : 1;
    ++window.words[kind];
    if (retransmit_control && lc::parse_retransmit_control(payload).request) ++window.words[3];
    if (window.first == 0) window.first = time_;
    window.last = time_;
  } else if (direction_ == kUp && !damage[plane_].reported && damage[plane_].first != 0 && time_ >= damage[plane_].to) {
    const Damage &window = damage[plane_];
    damage[plane_].reported = true;
    tb_report_note("plane %c: %llu words to the far end damaged from %.3f us to %.3f us (%llu data, %llu burst or idle control, %llu retransmit control, %llu of them with a request), %llu stripes unread",
                   'A' + plane_, static_cast<unsigned long long>(window.words[0] + window.words[1] + window.words[2]),
                   microseconds(window.first), microseconds(window.last),
                   static_cast<unsigned long long>(window.words[0]), static_cast<unsigned long long>(window.words[1]),
                   static_cast<unsigned long long>(window.words[2]), static_cast<unsigned long long>(window.words[3]),
                   static_cast<unsigned long long>(window.unread));
  }
  if (acted) ++stream.altered;

  if (lane.control && lc::block_type(sent_payload) == lc::kBlockRetransmit && !lc::is_burst_control(sent_payload)) {
    const lc::RetransmitControl wire = lc::parse_retransmit_control(sent_payload);
    if (!wire.restart && !wire.restart_ack) stream.wire_ack = wire.ack;
  }

  // stream structure and numbering
  if (!lane.control) {
    if (!stream.in_burst) return;
    if (stream.sop && stream.numbering) sop_tag(stream, payload);
    BurstRecord &record = stream.sent[stream.sequence];
    if (stream.numbering && record.known && !record.tainted && stream.data_index < lc::kMaxBurstWords) {
      if (stream.data_index == record.recorded) {
        record.data[record.recorded++] = payload;
      } else if (stream.data_index < record.recorded) {
        if (record.data[stream.data_index] != payload) {
          char text[160];
          snprintf(text, sizeof text, "replayed data word %u is %016llx, first sent as %016llx", stream.data_index,
                   static_cast<unsigned long long>(payload),
                   static_cast<unsigned long long>(record.data[stream.data_index]));
          stream_error(stream, plane_, direction_, text, stream.sequence);
        }
      }
    }
    ++stream.data_index;
    return;
  }
  if (retransmit_control) {
    stream.retransmit.push_back(RetransmitRecord{time_, payload, acted});
    const lc::RetransmitControl fields = lc::parse_retransmit_control(payload);
    if (fields.restart || fields.restart_ack) {
      if (!stream.handshake) {
        stream.before_restart = stream.sent;
        stream.before_restart_next = stream.next_new;
      }
      stream.handshake = true;
      // The sender clears its numbering in a handshake, and numbers from 0 after it
      stream.numbering = true;
      stream.next_new = 0;
      for (BurstRecord &record : stream.sent) record = BurstRecord();
      stream.packet.fill(Stream::Packet::Unknown);
    } else {
      stream.handshake = false;
    }
    return;
  }

  const lc::BurstControl fields = lc::parse_burst_control(payload);
  if (stream.in_burst) {
    BurstRecord &record = stream.sent[stream.sequence];
    if (fields.eop == lc::kEopCut) {
      ++stream.cut_ends;
      stream.cut_times.push_back(time_);
      ++stream.cut_positions[std::min(stream.data_index, 2u)];
      stream.cuts.push_back(Stream::Cut{time_, stream.sequence, stream.data_index, stream.replay});
      if (stream.replay) stream.cut_replays.emplace_back(time_, stream.sequence);
    } else {
      if (fields.eop == lc::kEopError) ++stream.error_ends;
      if (stream.numbering && record.known && !record.tainted && !record.ended) {
        record.words = stream.data_index;
        record.eop = fields.eop;
        record.ended = true;
        packet_burst(stream, plane_, direction_, stream.sequence, record);
      } else if (stream.numbering && record.ended && !record.tainted &&
                 (record.words != stream.data_index || record.eop != fields.eop)) {
        char text[160];
        snprintf(text, sizeof text, "replayed with %u words and EOP %x, first sent with %u words and EOP %x",
                 stream.data_index, fields.eop, record.words, record.eop);
        stream_error(stream, plane_, direction_, text, stream.sequence);
      }
    }
  }
  if (stream.in_burst && fields.eop != lc::kEopCut && stream.numbering && !stream.replay &&
      stream.sent[stream.sequence].known && stream.sent[stream.sequence].first_words == 0) {
    stream.sent[stream.sequence].first_words = stream.data_index;
    stream.window_peak = std::max(stream.window_peak, window_words_seen(plane_, direction_));
  }
  stream.in_burst = fields.burst;
  if (!fields.burst) return;
  stream.sequence = fields.sequence & kSequenceMask;
  stream.channel = fields.channel;
  stream.sop = fields.sop;
  stream.data_index = 0;
  stream.last_start = time_;
  stream.starts.push_back(Stream::Start{time_, fields.channel & 31, fields.sop});
  if (fields.sop) stream.last_sop[fields.channel & 31] = time_;
  stream.recent[stream.recent_count++ % stream.recent.size()] = stream.sequence;
  if (!stream.numbering) {
    ++stream.new_bursts;
    stream.replay = false;
    return;
  }
  BurstRecord &record = stream.sent[stream.sequence];
  if (stream.blind > 0 && !record.known) {
    // unseen while the tap relocked: taken as new, without a reference
    --stream.blind;
    ++stream.new_bursts;
    stream.replay = false;
    record = BurstRecord();
    record.known = true;
    record.tainted = true;
    record.channel = fields.channel;
    record.sop = fields.sop;
    stream.packet[fields.channel & 31] = Stream::Packet::Unknown;
    if (((stream.sequence - stream.next_new) & kSequenceMask) < lc::kSequenceSpace / 2)
      stream.next_new = (stream.sequence + 1) & kSequenceMask;
    stream.new_starts.emplace_back(time_, stream.sequence);
    return;
  }
  if (stream.blind > 0) --stream.blind;
  if (stream.sequence == stream.next_new) {
    ++stream.new_bursts;
    stream.replay = false;
    record = BurstRecord();
    record.known = true;
    record.channel = fields.channel;
    record.sop = fields.sop;
    stream.next_new = (stream.next_new + 1) & kSequenceMask;
    stream.new_starts.emplace_back(time_, stream.sequence);
  } else if (record.known) {
    ++stream.replayed_bursts;
    stream.replay = true;
    stream.replay_starts.push_back(time_);
    stream.replay_sequences.emplace_back(time_, stream.sequence);
    if (record.channel != fields.channel || record.sop != fields.sop) {
      char text[160];
      snprintf(text, sizeof text, "replayed on channel %u SOP %d, first sent on channel %u SOP %d", fields.channel,
               fields.sop, record.channel, record.sop);
      stream_error(stream, plane_, direction_, text, stream.sequence);
    }
  } else {
    char text[160];
    snprintf(text, sizeof text, "started where the next new burst is %u", stream.next_new);
    stream_error(stream, plane_, direction_, text, stream.sequence);
    stream.replay = true;
  }
}

uint64_t retransmit_field_mask(int field) {
  switch (field) {
    case 0: return 0x7FFull << 47;  // ack
    case 1: return 1ull << 46;      // request
    case 2: return 3ull << 44;      // request number
    case 3: return 1ull << 43;      // restart
    case 4: return 1ull << 42;      // restart acknowledge
    case 5: return 3ull << 40;      // answered request number
    default: return 0;
  }
}

int counter_index(const char *name) {
  for (int index = 0; index < lc::counter_count(); ++index)
    if (std::strcmp(lc::counter_name(index), name) == 0) return index;
  return -1;
}

// DEFRAMER OUTPUT
// Each downstream packet is followed where the deframer hands it to its
// port, so that the loss rule can charge a lost packet to the counter of the
// place where it was lost.
enum OutputFate : uint8_t { kOutputOpen, kOutputWhole, kOutputErrorEnded };

struct OutputPort {
  bool open = false;
  unsigned words = 0;
  uint64_t tag_words[2] = {};
  bool tagged = false;
  uint32_t packet = 0;
};

struct OutputRecord {
  int plane;
  OutputFate fate;
  uint64_t time;
  uint64_t opened;  // its third word, which carries the tag
};

OutputPort deframer_ports[kPlanes][4];
std::map<uint32_t, OutputRecord> deframer_fates;
bool deframer_seen = false;
uint64_t last_core_reset = 0;   // counts before it may be lost, as the specification allows

// The downstream tag sits at byte 14, in data words 1 and 2
bool downstream_tag(const uint64_t words[2], uint32_t &packet) {
  uint8_t tag[8];
  for (unsigned i = 0; i < 8; ++i) {
    const unsigned byte = 14 + i - 8;
    tag[i] = static_cast<uint8_t>(words[byte / 8] >> (56 - 8 * (byte % 8)));
  }
  if (tag[0] != 0xC3 || tag[1] != static_cast<uint8_t>(~0xC3) || tag[3] != static_cast<uint8_t>(~tag[2])) return false;
  packet = static_cast<uint32_t>(tag[4]) << 24 | tag[5] << 16 | tag[6] << 8 | tag[7];
  return true;
}

struct LostPacket {
  uint32_t packet;
  int port;
  int plane;
  bool accepted;
};

std::vector<LostPacket> lost_downstream;

}  // namespace

// HOOKS CALLED BY harness.cpp

void retransmit_setup(int seed, const char *test, lc::EndpointConfig &config) {
  // The shipping image runs without the taps, so its tests see the lanes as
  // before, except for the check of the taps themselves.
  const bool retransmit = tb_option("retransmit", 0) != 0;
  tap_enabled = retransmit || std::strcmp(test, "test_rt_tap_check") == 0;
  if (!tap_enabled) return;
  config.retransmit = retransmit;
  // The line card's window limit is the testbench's WINDOW_WORDS. The far
  // end runs the same window unless +far_window gives one, or the test pairs
  // the two depths, and advertises the deep-window bit with the deep one.
  // As sender of a full window of 1,023 minimum bursts it needs a window far
  // deeper than either.
  const int line_window = tb_option("window_words", 1024) > 1024 ? lc::kDeepWindowWords : lc::kPresentWindowWords;
  far_window = line_window;
  if (std::strcmp(test, "test_rt_skid_window_cross") == 0)
    far_window = line_window == lc::kDeepWindowWords ? lc::kPresentWindowWords : lc::kDeepWindowWords;
  const std::string given = Verilated::commandArgsPlusMatch("far_window=");
  if (!given.empty()) {
    far_window = std::atoi(given.c_str() + std::strlen("+far_window="));
    if (far_window != static_cast<int>(lc::kPresentWindowWords) && far_window != static_cast<int>(lc::kDeepWindowWords))
      tb_report_error("+far_window=%d: the far end runs 1024 or 1127 words", far_window);
  }
  config.deep_window = far_window == static_cast<int>(lc::kDeepWindowWords);
  config.replay_words = config.deep_window ? 1536 : 1024;
  if (std::strcmp(test, "test_rt_window_duplicates") == 0) config.replay_words = config.fixed_window_words = 16384;
  for (int plane = 0; plane < kPlanes; ++plane)
    for (int direction = 0; direction < 2; ++direction)
      taps[plane][direction].set_identity(plane, direction,
                                          static_cast<uint64_t>(seed) * 4 + 2 * static_cast<uint64_t>(plane) +
                                              static_cast<uint64_t>(direction) + 101);
}

bool retransmit_image() { return tb_option("retransmit", 0) != 0; }

// With tap_watch_only the taps see a copy of the lanes and add no delay, so
// that the far end's round trip is that of the shipping image. No rule can
// change a word then. The option must be set before the links come up.
void retransmit_tap(int plane, int direction, uint64_t lanes[lc::kLanes], uint64_t time) {
  if (!tap_enabled) return;
  if (tb_option("tap_watch_only", 0)) {
    uint64_t copy[lc::kLanes];
    std::copy(lanes, lanes + lc::kLanes, copy);
    taps[plane][direction].pass(copy, time);
    return;
  }
  taps[plane][direction].pass(lanes, time);
}

int retransmit_stream_errors() {
  int total = 0;
  for (auto &plane : streams)
    for (Stream &stream : plane) total += stream.errors;
  return total;
}

uint64_t retransmit_far_window_lost() {
  if (!tap_enabled) return 0;
  uint64_t total = 0;
  for (int plane = 0; plane < kPlanes; ++plane) total += tb_far_end(plane).counters().window_lost;
  return total;
}

// A packet's SOP burst counts as accepted once a retransmit control word of
// the receiver acks it before either end clears its sequence state. The
// words are taken as the receiver made them, also those that a rule altered
// afterwards. An accepted burst whose ack was not yet sent is missed, so the
// answer errs towards an uncounted loss being allowed.
bool retransmit_sop_accepted(int direction, uint32_t packet) {
  if (!tap_enabled) return false;
  for (int plane = 0; plane < kPlanes; ++plane) {
    const Stream &sender = streams[plane][direction];
    const Stream &receiver = streams[plane][1 - direction];
    for (const Stream::Sop &sop : sender.sops) {
      if (sop.packet != packet) continue;
      auto record = std::lower_bound(receiver.retransmit.begin(), receiver.retransmit.end(), sop.time,
                                     [](const RetransmitRecord &word, uint64_t time) { return word.time < time; });
      for (; record != receiver.retransmit.end(); ++record) {
        const lc::RetransmitControl fields = lc::parse_retransmit_control(record->payload);
        if (fields.restart || fields.restart_ack) break;
        const unsigned ahead = (fields.ack - sop.sequence) & kSequenceMask;
        if (ahead >= 1 && ahead <= lc::kSequenceSpace / 2) return true;
      }
    }
  }
  return false;
}

void retransmit_lost_downstream(uint32_t packet, int port, int plane) {
  if (!tap_enabled || !retransmit_image()) return;
  lost_downstream.push_back(LostPacket{packet, port, plane, retransmit_sop_accepted(1, packet)});
}

// Every lost downstream packet is charged to the counter of the place where
// it was lost, so that one counted loss cannot stand for another:
// - its head left the deframer and ended with an error: PACKETS_ABORTED of
//   that plane, which counts every such end, acknowledged or not
// - it left the deframer whole: TX_FIFO_DROPS or TX_UNDERRUNS of its port
// - its SOP burst was acknowledged but it never left the deframer:
//   OPEN_PACKET_DROPS or WRONG_PLANE_DROPS of the plane it was sent on
// A head still open at the end is an error when its SOP burst was
// acknowledged. A loss seen before the last core reset is not charged. Packets never acknowledged and never seen at the deframer
// stay with the direction's total, where WINDOW_LOST covers them.
void retransmit_check_downstream(uint64_t (*counter)(const char *, int), bool (*read)(const char *),
                                 bool moved_count) {
  if (!tap_enabled || !retransmit_image() || lost_downstream.empty()) return;
  if (!deframer_seen) {
    tb_report_error("downstream loss rule: no deframer output was probed");
    return;
  }
  uint64_t aborted[kPlanes] = {}, whole[4] = {}, never[kPlanes] = {};
  unsigned open = 0;
  for (const LostPacket &lost : lost_downstream) {
    auto found = deframer_fates.find(lost.packet);
    if (found == deframer_fates.end()) {
      if (lost.accepted && lost.plane >= 0) ++never[lost.plane];
      continue;
    }
    const OutputRecord &record = found->second;
    if (record.fate != kOutputOpen && record.time < last_core_reset) continue;
    if (record.fate == kOutputErrorEnded) {
      ++aborted[record.plane];
    } else if (record.fate == kOutputWhole) {
      ++whole[lost.port];
    } else if (lost.accepted) {
      ++open;
      if (open <= 4) tb_report_error("downstream packet %u: head acknowledged and delivered on plane %c, never ended",
                                     lost.packet, 'A' + record.plane);
    }
  }

  // counts as read, with the planted fault moving one abort of plane A to port 0's underruns
  uint64_t aborts_counted[kPlanes], port_counted[4];
  for (int plane = 0; plane < kPlanes; ++plane) aborts_counted[plane] = counter("PACKETS_ABORTED", plane);
  for (int port = 0; port < 4; ++port) port_counted[port] = counter("TX_FIFO_DROPS", port) + counter("TX_UNDERRUNS", port);
  if (moved_count && aborts_counted[0] > 0) {
    --aborts_counted[0];
    ++port_counted[0];
  }

  if (!read("PACKETS_ABORTED") || !read("TX_FIFO_DROPS") || !read("OPEN_PACKET_DROPS")) {
    tb_report_error("downstream loss rule: the packet drop counters were not read");
    return;
  }
  for (int plane = 0; plane < kPlanes; ++plane) {
    if (aborted[plane] > aborts_counted[plane])
      tb_report_error("downstream: %llu lost packets of plane %c ended with an error at the deframer, PACKETS_ABORTED counts %llu",
                      static_cast<unsigned long long>(aborted[plane]), 'A' + plane,
                      static_cast<unsigned long long>(aborts_counted[plane]));
    const uint64_t sop_drops = counter("OPEN_PACKET_DROPS", plane) + counter("WRONG_PLANE_DROPS", plane);
    if (never[plane] > sop_drops)
      tb_report_error("downstream: %llu lost packets of plane %c had their SOP burst acknowledged and never left the deframer, OPEN_PACKET_DROPS and WRONG_PLANE_DROPS count %llu",
                      static_cast<unsigned long long>(never[plane]), 'A' + plane,
                      static_cast<unsigned long long>(sop_drops));
  }
  for (int port = 0; port < 4; ++port)
    if (whole[port] > port_counted[port])
      tb_report_error("downstream: %llu lost packets of port %d left the deframer whole, TX_FIFO_DROPS and TX_UNDERRUNS count %llu",
                      static_cast<unsigned long long>(whole[port]), port,
                      static_cast<unsigned long long>(port_counted[port]));
  tb_report_note("downstream loss rule: lost packets ended with an error at the deframer %llu and %llu, whole at the deframer %llu, never seen with an acknowledged SOP %llu and %llu",
                 static_cast<unsigned long long>(aborted[0]), static_cast<unsigned long long>(aborted[1]),
                 static_cast<unsigned long long>(whole[0] + whole[1] + whole[2] + whole[3]),
                 static_cast<unsigned long long>(never[0]), static_cast<unsigned long long>(never[1]));
}

// C INTERFACE

extern "C" {

int tb_rt_image() { return tb_option("retransmit", 0); }

// Far end

void tb_rt_far_core_reset(int plane) {
  tb_report_note("plane %c: far end core reset", 'A' + plane);
  tb_far_end(plane).core_reset();
}

void tb_rt_far_restart(int plane) {
  tb_report_note("plane %c: far end forced restart", 'A' + plane);
  tb_far_end(plane).force_restart();
}

// The far end's retransmit-capable bit. The taps stop checking numbers when it
// clears, since the shipping format numbers nothing, and start again at the
// restart that follows when it is set.
void tb_rt_far_capable(int plane, int capable) {
  tb_report_note("plane %c: far end %s retransmission", 'A' + plane, capable ? "advertises" : "stops advertising");
  tb_far_end(plane).set_retransmit(capable != 0);
  if (!capable)
    for (Stream &stream : streams[plane]) stream.numbering = false;
}

// The far end keeps the line card's capable bit as it took it for a while,
// as when the diagnostic words of every lane are damaged
void tb_rt_far_hold_capable(int plane, int nanoseconds) {
  tb_report_note("plane %c: far end takes no capable bit for %.1f us", 'A' + plane, nanoseconds / 1000.0);
  tb_far_end(plane).hold_far_retransmit(static_cast<uint64_t>(nanoseconds) * lc::kBitsPerMicrosecond / 1000);
}


long long tb_rt_far_counter(int plane, const char *name) {
  const int index = counter_index(name);
  if (index < 0) {
    tb_report_error("the link model has no counter %s", name);
    return -1;
  }
  return static_cast<long long>(lc::counter_value(tb_far_end(plane).counters(), index));
}

// bit 0 retransmit active, 1 in the restart handshake, 2 aligned, 3 idle,
// 4 far end's own restart pending, 5 in its fallback wait
int tb_rt_far_state(int plane) {
  const lc::Endpoint &end = tb_far_end(plane);
  return (end.retransmit_active() ? 1 : 0) | (end.in_handshake() ? 2 : 0) | (end.aligned() ? 4 : 0) |
         (end.idle() ? 8 : 0) | (end.restart_pending() ? 16 : 0) | (end.fallback_waiting() ? 32 : 0);
}

int tb_rt_far_outstanding(int plane) { return static_cast<int>(tb_far_end(plane).outstanding_bursts()); }

// Window depths: the far end's own, whether it heard the line card's
// deep-window bit, the window it runs as sender and its fill
int tb_rt_far_window() { return far_window; }
int tb_rt_far_heard_deep(int plane) { return tb_far_end(plane).far_deep_window() ? 1 : 0; }
int tb_rt_far_window_limit(int plane) { return static_cast<int>(tb_far_end(plane).window_limit()); }
int tb_rt_far_window_peak(int plane) { return static_cast<int>(tb_far_end(plane).window_peak()); }
void tb_rt_far_window_peak_clear(int plane) { tb_far_end(plane).clear_window_peak(); }

// Most data words of one direction sent and not acknowledged as the taps see
// them, since the last clear
int tb_rt_window_peak(int plane, int direction) { return static_cast<int>(streams[plane][direction].window_peak); }
int tb_rt_window_now(int plane, int direction) { return static_cast<int>(window_words_seen(plane, direction)); }
void tb_rt_window_peak_clear(int plane, int direction) {
  streams[plane][direction].window_peak = window_words_seen(plane, direction);
}

// Bursts granted before a request that the far end sends after its hold
void tb_rt_far_stale_grants(int plane, int channels, int bursts) {
  tb_far_end(plane).stale_grants_after_hold(static_cast<uint32_t>(channels), static_cast<unsigned>(bursts));
}
long long tb_rt_far_stale_sent(int plane) { return static_cast<long long>(tb_far_end(plane).stale_bursts_sent()); }

// Bursts that the far end held through its fallback wait and sent under XOFF
long long tb_rt_far_held_sent(int plane) { return static_cast<long long>(tb_far_end(plane).held_bursts_sent()); }

// Bytes queued at the far end for the channels of the mask
long long tb_rt_far_queued(int plane, int channels) {
  size_t bytes = 0;
  for (int channel = 0; channel < lc::kChannels; ++channel)
    if ((static_cast<uint32_t>(channels) >> channel) & 1) bytes += tb_far_end(plane).queued_bytes(channel);
  return static_cast<long long>(bytes);
}

int tb_rt_far_expected(int plane) { return static_cast<int>(tb_far_end(plane).expected_sequence()); }

// Channels that the far end takes as XON, bit c for channel c
int tb_rt_far_xon(int plane) { return static_cast<int>(tb_far_end(plane).far_xon()); }

double tb_rt_far_recovery_mean(int plane) {
  const lc::IntervalStats &stats = tb_far_end(plane).recovery();
  return stats.count ? static_cast<double>(stats.total_bits) / stats.count / lc::kBitsPerMicrosecond : 0.0;
}

double tb_rt_far_recovery_max(int plane) {
  return static_cast<double>(tb_far_end(plane).recovery().max_bits) / lc::kBitsPerMicrosecond;
}

long long tb_rt_far_recoveries(int plane) { return static_cast<long long>(tb_far_end(plane).recovery().count); }

// Lane errors on either direction, after the tap

void tb_rt_ber(int plane, int direction, int lane, double ber) {
  lc::LaneChannel &channel = taps[plane][direction].errors();
  for (int l = 0; l < kLanes; ++l)
    if (lane < 0 || l == lane) channel.set_ber(l, ber);
}

void tb_rt_lane_lost(int plane, int direction, int lane, int lost) {
  lc::LaneChannel &channel = taps[plane][direction].errors();
  for (int l = 0; l < kLanes; ++l)
    if (lane < 0 || l == lane) channel.set_lane_lost(l, lost != 0);
}

void tb_rt_error_burst(int plane, int direction, int lane, int bits) {
  taps[plane][direction].errors().inject_burst(lane, static_cast<unsigned>(bits));
}

// Every link word that the far end of the plane receives in [from, to), in
// ps, gets one payload bit flipped. A new window clears the counts.
void tb_rt_far_deaf(int plane, long long from, long long to) {
  if (!tap_enabled || tb_option("tap_watch_only", 0)) {
    tb_report_error("plane %c: no lane tap can change a word in this run, so none to the far end can be damaged",
                    'A' + plane);
    return;
  }
  Damage &window = damage[plane & 1];
  window = Damage();
  window.from = from < 0 ? 0 : static_cast<uint64_t>(from);
  window.to = to < 0 ? UINT64_MAX : static_cast<uint64_t>(to);
  if (to < 0)
    tb_report_note("plane %c: every word to the far end damaged from %.3f us on", 'A' + plane, microseconds(window.from));
  else
    tb_report_note("plane %c: every word to the far end damaged from %.3f us to %.3f us", 'A' + plane,
                   microseconds(window.from), microseconds(window.to));
}

// Words damaged in the last window: kind 0 data, 1 burst or idle control,
// 2 retransmit control, 3 retransmit control with the request flag, -1 all
long long tb_rt_far_deaf_words(int plane, int kind) {
  const Damage &window = damage[plane & 1];
  if (kind < 0) return static_cast<long long>(window.words[0] + window.words[1] + window.words[2]);
  return kind < 4 ? static_cast<long long>(window.words[kind]) : -1;
}

// Time of the first or last word damaged, -1 if none
long long tb_rt_far_deaf_time(int plane, int last) {
  const Damage &window = damage[plane & 1];
  if (window.first == 0) return -1;
  return static_cast<long long>(last ? window.last : window.first);
}

// Stripes in the window that the tap could not read, so that their words
// reached the far end as sent
long long tb_rt_far_deaf_unread(int plane) { return static_cast<long long>(damage[plane & 1].unread); }

long long tb_rt_bit_errors(int plane, int direction) {
  return static_cast<long long>(taps[plane][direction].errors().bit_errors());
}

int tb_rt_tap_locked(int plane, int direction) { return taps[plane][direction].locked() ? 1 : 0; }

// Rules

int tb_rt_rule(int plane, int direction, int kind, long long mask, long long value, int sequence, int index,
               int action, long long replacement, int count, long long from, long long to, int skip, int after) {
  Rule rule;
  rule.plane = plane;
  rule.direction = direction;
  rule.kind = kind;
  rule.mask = static_cast<uint64_t>(mask);
  rule.value = static_cast<uint64_t>(value);
  rule.sequence = sequence;
  rule.index = index;
  rule.action = action;
  rule.replacement = static_cast<uint64_t>(replacement);
  rule.remaining = count;
  rule.from = from < 0 ? 0 : static_cast<uint64_t>(from);
  rule.to = to < 0 ? UINT64_MAX : static_cast<uint64_t>(to);
  rule.skip = skip;
  rule.after = after;
  rules.push_back(rule);
  return static_cast<int>(rules.size() - 1);
}

void tb_rt_rule_off(int id) {
  if (id >= 0 && id < static_cast<int>(rules.size())) rules[id].enabled = false;
}

int tb_rt_rule_hits(int id) { return id >= 0 && id < static_cast<int>(rules.size()) ? rules[id].hits : 0; }

long long tb_rt_rule_payload(int id) {
  return id >= 0 && id < static_cast<int>(rules.size()) ? static_cast<long long>(rules[id].last_payload) : 0;
}

long long tb_rt_rule_time(int id) {
  return id >= 0 && id < static_cast<int>(rules.size()) ? static_cast<long long>(rules[id].last_time) : -1;
}

long long tb_rt_field_mask(int field) { return static_cast<long long>(retransmit_field_mask(field)); }

long long tb_rt_retransmit_fields(int ack, int request, int number, int restart, int restart_ack) {
  lc::RetransmitControl fields;
  fields.ack = static_cast<unsigned>(ack) & kSequenceMask;
  fields.request = request != 0;
  fields.request_number = static_cast<unsigned>(number) & 3;
  fields.restart = restart != 0;
  fields.restart_ack = restart_ack != 0;
  return static_cast<long long>(lc::retransmit_control_fields(fields));
}

// Stream records. what: 0 new bursts, 1 replayed bursts, 2 cut ends, 3 error
// ends, 4 retransmit control words, 5 words altered by rules, 6 control words
// with a bad CRC24 as they reached the tap
long long tb_rt_stream_count(int plane, int direction, int what) {
  const Stream &stream = streams[plane][direction];
  switch (what) {
    case 0: return static_cast<long long>(stream.new_bursts);
    case 1: return static_cast<long long>(stream.replayed_bursts);
    case 2: return static_cast<long long>(stream.cut_ends);
    case 3: return static_cast<long long>(stream.error_ends);
    case 4: return static_cast<long long>(stream.retransmit.size());
    case 5: return static_cast<long long>(stream.altered);
    case 6: return static_cast<long long>(stream.bad_words);
    default: return -1;
  }
}

// Time of the first retransmit control word at or after `from` whose field
// equals value, -1 if none
long long tb_rt_first_field(int plane, int direction, int field, int value, long long from) {
  const Stream &stream = streams[plane][direction];
  const uint64_t mask = retransmit_field_mask(field);
  const int shift = __builtin_ctzll(mask);
  for (const RetransmitRecord &record : stream.retransmit) {
    if (record.time < static_cast<uint64_t>(from)) continue;
    if (static_cast<int>((record.payload & mask) >> shift) == value) return static_cast<long long>(record.time);
  }
  return -1;
}

// Retransmit control words in [from, to) whose field equals value
int tb_rt_field_count(int plane, int direction, int field, int value, long long from, long long to) {
  const Stream &stream = streams[plane][direction];
  const uint64_t mask = retransmit_field_mask(field);
  const int shift = __builtin_ctzll(mask);
  int count = 0;
  for (const RetransmitRecord &record : stream.retransmit) {
    if (record.time < static_cast<uint64_t>(from) || (to >= 0 && record.time >= static_cast<uint64_t>(to))) continue;
    if (static_cast<int>((record.payload & mask) >> shift) == value) ++count;
  }
  return count;
}

// Field of the last retransmit control word before `before`, -1 if none
int tb_rt_last_field(int plane, int direction, int field, long long before) {
  const Stream &stream = streams[plane][direction];
  const uint64_t mask = retransmit_field_mask(field);
  const int shift = __builtin_ctzll(mask);
  int value = -1;
  for (const RetransmitRecord &record : stream.retransmit) {
    if (before >= 0 && record.time >= static_cast<uint64_t>(before)) break;
    value = static_cast<int>((record.payload & mask) >> shift);
  }
  return value;
}

// Cut ends and replay starts in [from, to)
int tb_rt_cuts_between(int plane, int direction, long long from, long long to) {
  int count = 0;
  for (uint64_t time : streams[plane][direction].cut_times)
    if (time >= static_cast<uint64_t>(from) && (to < 0 || time < static_cast<uint64_t>(to))) ++count;
  return count;
}

int tb_rt_replays_between(int plane, int direction, long long from, long long to) {
  int count = 0;
  for (uint64_t time : streams[plane][direction].replay_starts)
    if (time >= static_cast<uint64_t>(from) && (to < 0 || time < static_cast<uint64_t>(to))) ++count;
  return count;
}

// Writes the retransmit control words of one direction, one a line: time in
// ps, ack, request, request number, restart, restart acknowledge, altered
void tb_rt_dump(int plane, int direction, const char *path) {
  FILE *file = std::fopen(path, "w");
  if (!file) {
    tb_report_error("cannot write %s", path);
    return;
  }
  for (const RetransmitRecord &record : streams[plane][direction].retransmit) {
    const lc::RetransmitControl fields = lc::parse_retransmit_control(record.payload);
    std::fprintf(file, "%llu %u %d %u %d %d %d\n", static_cast<unsigned long long>(record.time), fields.ack,
                 fields.request, fields.request_number, fields.restart, fields.restart_ack, record.altered);
  }
  for (uint64_t time : streams[plane][direction].cut_times)
    std::fprintf(file, "%llu cut\n", static_cast<unsigned long long>(time));
  for (const auto &entry : streams[plane][direction].replay_sequences)
    std::fprintf(file, "%llu replay %u\n", static_cast<unsigned long long>(entry.first), entry.second);
  for (const auto &entry : streams[plane][direction].new_starts)
    std::fprintf(file, "%llu new %u\n", static_cast<unsigned long long>(entry.first), entry.second);
  std::fclose(file);
}

int tb_rt_next_new(int plane, int direction) { return static_cast<int>(streams[plane][direction].next_new); }

// Time of the first retransmit control word at or after `from` whose payload
// matches, -1 if none
long long tb_rt_find(int plane, int direction, long long mask, long long value, long long from) {
  for (const RetransmitRecord &record : streams[plane][direction].retransmit) {
    if (record.time < static_cast<uint64_t>(from)) continue;
    if ((record.payload & static_cast<uint64_t>(mask)) == static_cast<uint64_t>(value))
      return static_cast<long long>(record.time);
  }
  return -1;
}

// Replay starts of burst `sequence` in [from, to), and cuts of a replayed
// burst `sequence` (-1 for any)
int tb_rt_replays_of(int plane, int direction, int sequence, long long from, long long to) {
  int count = 0;
  for (const auto &entry : streams[plane][direction].replay_sequences)
    if (entry.first >= static_cast<uint64_t>(from) && (to < 0 || entry.first < static_cast<uint64_t>(to)) &&
        (sequence < 0 || entry.second == static_cast<unsigned>(sequence)))
      ++count;
  return count;
}

int tb_rt_replay_cuts_of(int plane, int direction, int sequence, long long from, long long to) {
  int count = 0;
  for (const auto &entry : streams[plane][direction].cut_replays)
    if (entry.first >= static_cast<uint64_t>(from) && (to < 0 || entry.first < static_cast<uint64_t>(to)) &&
        (sequence < 0 || entry.second == static_cast<unsigned>(sequence)))
      ++count;
  return count;
}

// Cuts after 0, 1 or more data words of the cut burst
long long tb_rt_cut_positions(int plane, int direction, int bucket) {
  return static_cast<long long>(streams[plane][direction].cut_positions[std::min(std::max(bucket, 0), 2)]);
}

// Data words before the first cut at or after `from` of the first sending of
// burst `sequence`, -1 if no such cut
int tb_rt_cut_of(int plane, int direction, int sequence, long long from) {
  for (const Stream::Cut &cut : streams[plane][direction].cuts)
    if (cut.time >= static_cast<uint64_t>(from) && cut.sequence == static_cast<unsigned>(sequence) && !cut.replay)
      return static_cast<int>(cut.words);
  return -1;
}

long long tb_rt_last_start(int plane, int direction) {
  return static_cast<long long>(streams[plane][direction].last_start);
}

long long tb_rt_last_sop(int plane, int direction, int channel) {
  return static_cast<long long>(streams[plane][direction].last_sop[channel & 31]);
}

int tb_rt_wire_ack(int plane, int direction) { return static_cast<int>(streams[plane][direction].wire_ack); }

// New burst starts in [from, to)
int tb_rt_new_between(int plane, int direction, long long from, long long to) {
  int count = 0;
  for (const auto &entry : streams[plane][direction].new_starts)
    if (entry.first >= static_cast<uint64_t>(from) && (to < 0 || entry.first < static_cast<uint64_t>(to))) ++count;
  return count;
}

// Time of the first replay start of burst `sequence` at or after `from`, -1 if none
long long tb_rt_replay_time(int plane, int direction, int sequence, long long from) {
  for (const auto &entry : streams[plane][direction].replay_sequences)
    if (entry.first >= static_cast<uint64_t>(from) && entry.second == static_cast<unsigned>(sequence))
      return static_cast<long long>(entry.first);
  return -1;
}

// Time of the first retransmit control word at or after `from`, outside a
// handshake and not altered by a rule, whose ack lies past burst `sequence`,
// -1 if none
long long tb_rt_ack_past(int plane, int direction, int sequence, long long from) {
  for (const RetransmitRecord &record : streams[plane][direction].retransmit) {
    if (record.time < static_cast<uint64_t>(from) || record.altered) continue;
    const lc::RetransmitControl fields = lc::parse_retransmit_control(record.payload);
    if (fields.restart || fields.restart_ack) continue;
    const unsigned ahead = (fields.ack - static_cast<unsigned>(sequence)) & kSequenceMask;
    if (ahead >= 1 && ahead < lc::kSequenceSpace / 2) return static_cast<long long>(record.time);
  }
  return -1;
}

// Packets with a burst numbered from `first` up to the next new burst: one
// for each SOP burst, and one for each channel whose first burst there
// continues a packet. With `before_restart` the records are those that the
// last restart of the sender cleared.
int tb_rt_window_packets(int plane, int direction, int first, int before_restart) {
  const Stream &stream = streams[plane][direction];
  if (before_restart && stream.before_restart.empty()) return -1;
  const std::vector<BurstRecord> &sent = before_restart ? stream.before_restart : stream.sent;
  const unsigned next = before_restart ? stream.before_restart_next : stream.next_new;
  std::array<bool, lc::kChannels> seen{};
  int count = 0;
  for (unsigned number = static_cast<unsigned>(first) & kSequenceMask; number != next;
       number = (number + 1) & kSequenceMask) {
    const BurstRecord &record = sent[number];
    if (!record.known) continue;
    const unsigned channel = record.channel & 31;
    if (record.sop || !seen[channel]) ++count;
    seen[channel] = true;
  }
  return count;
}

// Burst starts of a channel in [from, to), new or replayed; sop -1 for
// either kind
int tb_rt_channel_starts(int plane, int direction, int channel, int sop, long long from, long long to) {
  int count = 0;
  for (const Stream::Start &start : streams[plane][direction].starts)
    if (start.time >= static_cast<uint64_t>(from) && (to < 0 || start.time < static_cast<uint64_t>(to)) &&
        start.channel == static_cast<unsigned>(channel & 31) &&
        (sop < 0 || start.sop == (sop != 0)))
      ++count;
  return count;
}

// Stops the taps' numbering checks of a plane, for a fallback that this end
// starts; they resume at the next restart handshake
void tb_rt_stop_numbering(int plane) {
  tb_report_note("plane %c: taps stop checking burst numbers", 'A' + plane);
  for (Stream &stream : streams[plane]) stream.numbering = false;
}

// Request number of the last retransmit control word with the request flag, -1 if none
int tb_rt_last_request_number(int plane, int direction) {
  const Stream &stream = streams[plane][direction];
  for (auto record = stream.retransmit.rbegin(); record != stream.retransmit.rend(); ++record) {
    const lc::RetransmitControl fields = lc::parse_retransmit_control(record->payload);
    if (fields.request) return static_cast<int>(fields.request_number);
  }
  return -1;
}

// A core reset clears the link and port counters, so a loss seen before it
// may have lost its count and is left to the direction's total
void tb_rt_core_reset(long long time) { last_core_reset = static_cast<uint64_t>(time); }

// One word of a deframer's output to the ports
void tb_rt_deframer_word(int plane, int port, int sop, int eop, int error, long long data, long long time) {
  deframer_seen = true;
  OutputPort &output = deframer_ports[plane][port & 3];
  if (sop) {
    output = OutputPort();
    output.open = true;
  }
  if (!output.open) return;
  if (output.words >= 1 && output.words <= 2) output.tag_words[output.words - 1] = static_cast<uint64_t>(data);
  ++output.words;
  if (output.words == 3 && !output.tagged) {
    output.tagged = downstream_tag(output.tag_words, output.packet);
    if (output.tagged)
      deframer_fates[output.packet] =
          OutputRecord{plane, kOutputOpen, static_cast<uint64_t>(time), static_cast<uint64_t>(time)};
  }
  if (!eop) return;
  output.open = false;
  if (output.tagged) {
    OutputRecord &record = deframer_fates[output.packet];
    record = OutputRecord{plane, error ? kOutputErrorEnded : kOutputWhole, static_cast<uint64_t>(time), record.opened};
  }
}

// Fate of a downstream packet at the deframer outputs: -1 never seen, 0 open,
// 1 whole, 2 ended with an error
int tb_rt_deframer_fate(int packet) {
  auto found = deframer_fates.find(static_cast<uint32_t>(packet));
  return found == deframer_fates.end() ? -1 : static_cast<int>(found->second.fate);
}

// Times at which the packet's head left the deframer and at which it ended
// there, -1 if never
long long tb_rt_deframer_opened(int packet) {
  auto found = deframer_fates.find(static_cast<uint32_t>(packet));
  return found == deframer_fates.end() ? -1 : static_cast<long long>(found->second.opened);
}

long long tb_rt_deframer_ended(int packet) {
  auto found = deframer_fates.find(static_cast<uint32_t>(packet));
  if (found == deframer_fates.end() || found->second.fate == kOutputOpen) return -1;
  return static_cast<long long>(found->second.time);
}

}  // extern "C"
