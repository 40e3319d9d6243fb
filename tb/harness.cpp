#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "lc_link.h"

bool retransmit_image();  // tb/harness_retransmit.cpp

namespace {

constexpr int kPorts = 4;
constexpr int kChannels = 32;
constexpr int kPlanes = 2;
constexpr int kLanes = 8;
constexpr uint64_t kMicrosecond = 1000000;  // ps

int port_of(int channel) { return channel >> 3; }
double microseconds(uint64_t ps) { return static_cast<double>(ps) / kMicrosecond; }

// REPORTING

std::string test_name = "none";
int error_count = 0;
uint64_t now_ps = 0;

void error(const char *format, ...) {
  ++error_count;
  if (error_count > 40) return;
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  printf("tb: ERROR at %.3f us: %s\n", microseconds(now_ps), text);
  if (error_count == 40) printf("tb: further errors are not printed\n");
  fflush(stdout);
}

void note(const char *format, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  printf("tb: %.3f us: %s\n", microseconds(now_ps), text);
  fflush(stdout);
}

std::mt19937_64 random_engine(1);

int random_below(int range) {
  if (range <= 1) return 0;
  return static_cast<int>(random_engine() % static_cast<uint64_t>(range));
}

int random_between(int low, int high) { return low + random_below(high - low + 1); }

std::map<std::string, int> options;

// A fault planted on purpose, so that a self-check run shows the scoreboard
// failing: up_corrupt, up_duplicate, up_drop, dn_corrupt, dn_count_moved
std::string planted_fault;
bool fault_done = false;

bool plant(const char *name) {
  if (fault_done || planted_fault != name) return false;
  fault_done = true;
  note("planted fault %s", name);
  return true;
}

int option(const char *name, int fallback) {
  auto found = options.find(name);
  return found == options.end() ? fallback : found->second;
}

// ETHERNET FCS

uint32_t fcs_table[256];

void fcs_init() {
  for (uint32_t value = 0; value < 256; ++value) {
    uint32_t crc = value;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    fcs_table[value] = crc;
  }
}

uint32_t ethernet_fcs(const uint8_t *bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = fcs_table[(crc ^ bytes[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

// CLASSIFIER TABLES

struct Tables {
  uint32_t pcp_map = 0xFAC688;
  unsigned default_priority = 0;
  unsigned control = 3;
  uint8_t dscp[64];
  Tables() {
    for (int d = 0; d < 64; ++d) dscp[d] = static_cast<uint8_t>(d >> 3);
  }
};

struct TableVersion {
  uint64_t time;
  Tables port[kPorts];
};

std::vector<TableVersion> versions(1, TableVersion{0, {}});
std::vector<std::pair<int, uint32_t>> table_plan;

unsigned classify(const Tables &tables, const std::vector<uint8_t> &frame) {
  if (frame.size() < 16) return tables.default_priority;
  const unsigned type = frame[12] << 8 | frame[13];
  if (type == 0x8100 || type == 0x88A8) {
    if (tables.control & 1) return (tables.pcp_map >> (3 * (frame[14] >> 5))) & 7;
    return tables.default_priority;
  }
  if (type == 0x0800 && (tables.control & 2)) return tables.dscp[frame[15] >> 2] & 7;
  if (type == 0x86DD && (tables.control & 2)) {
    const unsigned traffic_class = (frame[14] & 0x0F) << 4 | frame[15] >> 4;
    return tables.dscp[traffic_class >> 2] & 7;
  }
  return tables.default_priority;
}

// Priorities the frame may get from the tables in force at any time from its
// start on the wire to its delivery.
unsigned candidate_priorities(int port, const std::vector<uint8_t> &frame, uint64_t from, uint64_t to) {
  unsigned mask = 0;
  for (size_t i = 0; i < versions.size(); ++i) {
    const uint64_t begin = versions[i].time;
    const uint64_t end = i + 1 < versions.size() ? versions[i + 1].time : UINT64_MAX;
    if (end < from || begin > to) continue;
    mask |= 1u << classify(versions[i].port[port], frame);
  }
  return mask;
}

void table_write(int address, uint32_t value, uint64_t time) {
  if (address < 0x1200 || address >= 0x1400) return;
  const int port = (address - 0x1200) >> 7;
  const int offset = (address - 0x1200) & 0x7F;
  TableVersion next = versions.back();
  next.time = time;
  Tables &tables = next.port[port];
  if (offset == 0) tables.pcp_map = value & 0xFFFFFF;
  else if (offset == 1) tables.default_priority = value & 7;
  else if (offset == 2) tables.control = value & 3;
  else if (offset >= 0x40) tables.dscp[offset - 0x40] = value & 7;
  else return;
  versions.push_back(next);
}

// TAGS
// Every frame carries its record index at a fixed offset, past the bytes the
// classifier reads, so a receiver finds the record without trusting order.

constexpr size_t kUpTagOffset = 24;
constexpr size_t kDownTagOffset = 14;
constexpr size_t kTagBytes = 10;

void put_tag(std::vector<uint8_t> &bytes, size_t offset, uint8_t marker, int owner, uint32_t index) {
  if (bytes.size() < offset + kTagBytes) return;
  uint8_t *tag = bytes.data() + offset;
  tag[0] = marker;
  tag[1] = static_cast<uint8_t>(~marker);
  tag[2] = static_cast<uint8_t>(owner);
  tag[3] = static_cast<uint8_t>(~owner);
  for (int i = 0; i < 4; ++i) tag[4 + i] = static_cast<uint8_t>(index >> (24 - 8 * i));
  tag[8] = static_cast<uint8_t>(bytes.size() >> 8);
  tag[9] = static_cast<uint8_t>(bytes.size());
}

bool get_tag(const std::vector<uint8_t> &bytes, size_t offset, uint8_t marker, int &owner, uint32_t &index) {
  if (bytes.size() < offset + kTagBytes) return false;
  const uint8_t *tag = bytes.data() + offset;
  if (tag[0] != marker || tag[1] != static_cast<uint8_t>(~marker)) return false;
  if (tag[3] != static_cast<uint8_t>(~tag[2])) return false;
  owner = tag[2];
  index = static_cast<uint32_t>(tag[4]) << 24 | tag[5] << 16 | tag[6] << 8 | tag[7];
  return true;
}

size_t first_difference(const std::vector<uint8_t> &a, const std::vector<uint8_t> &b) {
  const size_t common = std::min(a.size(), b.size());
  for (size_t i = 0; i < common; ++i)
    if (a[i] != b[i]) return i;
  return common;
}

// EXCUSED LOSSES

enum Direction { kUpstream = 0, kDownstream = 1, kCutFrame = 2 };

struct Excuse {
  int direction;
  unsigned ports;
  uint64_t from;
  uint64_t to;
  int limit;
  int used = 0;
  std::string reason;
};

std::vector<Excuse> excuses;

bool excuse(int direction, int port, uint64_t time) {
  for (Excuse &window : excuses) {
    if (window.direction != direction || !((window.ports >> port) & 1)) continue;
    if (time < window.from || time > window.to || window.used >= window.limit) continue;
    ++window.used;
    return true;
  }
  return false;
}

// PORT PLANES

struct PlaneChange {
  uint64_t time;
  unsigned planes;
};

std::vector<PlaneChange> plane_history(1, PlaneChange{0, 0xC});
uint64_t plane_grace = 20 * kMicrosecond;

unsigned current_planes() { return plane_history.back().planes; }

// Planes that port p used at some time within the grace period before t.
unsigned planes_near(int port, uint64_t time) {
  unsigned mask = 0;
  const uint64_t from = time > plane_grace ? time - plane_grace : 0;
  for (size_t i = 0; i < plane_history.size(); ++i) {
    const uint64_t begin = plane_history[i].time;
    const uint64_t end = i + 1 < plane_history.size() ? plane_history[i + 1].time : UINT64_MAX;
    if (end < from || begin > time) continue;
    mask |= 1u << ((plane_history[i].planes >> port) & 1);
  }
  return mask;
}

// UPSTREAM FRAMES

// Kinds 5 to 7 go wrong before the SFD: a preamble byte that is neither 8'h55
// nor the SFD, a carrier of 8'h55 bytes that ends without an SFD, and RX_ER on
// a preamble byte
enum FrameError {
  kGood = 0, kBadFcs = 1, kRunt = 2, kGiant = 3, kSymbolError = 4,
  kBadPreamble = 5, kNoSfd = 6, kPreambleSymbol = 7, kFrameErrors = 8
};

struct UpFrame {
  int port = 0;
  int error = kGood;
  std::vector<uint8_t> packet;  // without FCS
  uint64_t start = 0;
  uint64_t end = 0;
  bool on_wire = false;
  bool ignored = false;  // sent while the port was told to ignore it
  bool delivered = false;
  int preamble = 7;  // 8'h55 bytes before the SFD
};

std::vector<UpFrame> up_frames;

struct PhyTransmitter {
  std::deque<uint32_t> queue;
  std::vector<uint8_t> wire;
  std::vector<uint8_t> wire_error;
  size_t position = 0;
  bool active = false;
  uint32_t current = 0;
  int gap = 12;
  bool ignoring = false;
  uint64_t frames_started = 0;
};

PhyTransmitter phy_tx[kPorts];
uint64_t up_sent_by_error[kPorts][kFrameErrors];
uint64_t up_last_delivered[kChannels];
bool up_any_delivered[kChannels];
uint64_t up_delivered_count = 0;

// THROUGHPUT
// Frames delivered upstream, sent downstream and offered by the PHYs, with
// the link words that the specification's load figure counts for them
struct Throughput {
  uint64_t frames = 0;
  uint64_t bytes = 0;       // Ethernet frame bytes, FCS included
  uint64_t link_words = 0;  // data words and burst control words
};

constexpr int kMeterUp = 0, kMeterDown = 1, kMeterOffered = 2;
Throughput throughput[3][kPorts];
uint64_t link_load_words[kPlanes];
uint64_t plane_frames[2][kPlanes];  // upstream delivered, downstream sent, by plane

void throughput_add(int kind, int port, size_t frame_bytes) {
  Throughput &meter = throughput[kind][port];
  const uint64_t data_words = (frame_bytes - 4 + 7) / 8;
  ++meter.frames;
  meter.bytes += frame_bytes;
  meter.link_words += data_words + (data_words + 31) / 32;
}

void build_header(std::vector<uint8_t> &bytes, int kind, int port) {
  static const uint8_t destination[6] = {0x02, 0x4C, 0x43, 0x00, 0x00, 0x01};
  for (int i = 0; i < 6; ++i) bytes[i] = destination[i];
  bytes[6] = 0x02;
  bytes[7] = 0x50;
  bytes[8] = static_cast<uint8_t>(port);
  for (int i = 9; i < 12; ++i) bytes[i] = static_cast<uint8_t>(random_below(256));
  switch (kind) {
    case 1:
    case 2: {
      const unsigned tpid = kind == 1 ? 0x8100 : 0x88A8;
      const unsigned pcp = random_below(8);
      bytes[12] = tpid >> 8;
      bytes[13] = tpid & 0xFF;
      bytes[14] = static_cast<uint8_t>(pcp << 5 | random_below(32));
      bytes[15] = static_cast<uint8_t>(random_below(256));
      bytes[16] = 0x08;
      bytes[17] = 0x00;
      bytes[18] = 0x45;
      bytes[19] = static_cast<uint8_t>(random_below(256));
      break;
    }
    case 3:
      bytes[12] = 0x08;
      bytes[13] = 0x00;
      bytes[14] = 0x45;
      bytes[15] = static_cast<uint8_t>(random_below(64) << 2 | random_below(4));
      break;
    case 4: {
      const unsigned traffic_class = random_below(256);
      bytes[12] = 0x86;
      bytes[13] = 0xDD;
      bytes[14] = static_cast<uint8_t>(0x60 | traffic_class >> 4);
      bytes[15] = static_cast<uint8_t>((traffic_class & 0x0F) << 4 | random_below(16));
      break;
    }
    default:
      bytes[12] = 0x88;
      bytes[13] = 0xB5;
      break;
  }
}

void up_add(int port, int length, int error, int kind) {
  UpFrame frame;
  frame.port = port;
  frame.error = error;
  frame.packet.resize(static_cast<size_t>(length));
  for (auto &byte : frame.packet) byte = static_cast<uint8_t>(random_below(256));
  if (length >= 24) build_header(frame.packet, kind < 0 ? random_below(5) : kind, port);
  put_tag(frame.packet, kUpTagOffset, 0xA5, port, static_cast<uint32_t>(up_frames.size()));
  phy_tx[port].queue.push_back(static_cast<uint32_t>(up_frames.size()));
  up_frames.push_back(std::move(frame));
}

void phy_start_frame(int port) {
  PhyTransmitter &phy = phy_tx[port];
  const uint32_t index = phy.queue.front();
  phy.queue.pop_front();
  UpFrame &frame = up_frames[index];
  const int preamble = frame.preamble;
  phy.wire.assign(static_cast<size_t>(preamble), 0x55);
  if (frame.error == kBadPreamble) {
    static const uint8_t wrong[4] = {0x54, 0x5D, 0xD4, 0x00};
    phy.wire[random_below(preamble)] = wrong[random_below(4)];
  }
  if (frame.error != kNoSfd) {
    phy.wire.push_back(0xD5);
    phy.wire.insert(phy.wire.end(), frame.packet.begin(), frame.packet.end());
    uint32_t fcs = ethernet_fcs(frame.packet.data(), frame.packet.size());
    if (frame.error == kBadFcs) fcs ^= 1u << random_below(32);
    for (int i = 0; i < 4; ++i) phy.wire.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  }
  phy.wire_error.assign(phy.wire.size(), 0);
  if (frame.error == kSymbolError)
    phy.wire_error[preamble + 1 + random_below(static_cast<int>(frame.packet.size()))] = 1;
  if (frame.error == kPreambleSymbol) phy.wire_error[random_below(preamble)] = 1;
  phy.position = 0;
  phy.active = true;
  phy.current = index;
  frame.start = now_ps;
  frame.ignored = phy.ignoring;
  ++phy.frames_started;
}

// UPSTREAM CHECK

void up_check(int plane, const lc::DeliveredPacket &packet);

void up_delivered(int plane, const lc::DeliveredPacket &original) {
  lc::DeliveredPacket packet = original;
  if (plant("up_drop")) return;
  if (packet.bytes.size() > 40 && plant("up_corrupt")) packet.bytes[40] ^= 0x10;
  if (plant("up_duplicate")) up_check(plane, packet);
  up_check(plane, packet);
}

void up_check(int plane, const lc::DeliveredPacket &packet) {
  int port = -1;
  uint32_t index = 0;
  if (!get_tag(packet.bytes, kUpTagOffset, 0xA5, port, index) || index >= up_frames.size()) {
    error("upstream: plane %c channel %d delivered a %zu-byte packet with no valid tag (corrupt or spliced)",
          'A' + plane, packet.channel, packet.bytes.size());
    return;
  }
  UpFrame &frame = up_frames[index];
  const int channel = packet.channel;
  if (frame.port != port || port_of(channel) != port) {
    error("upstream: frame %u of port %d arrived on channel %d of port %d", index, frame.port, channel,
          port_of(channel));
    return;
  }
  if (frame.delivered) {
    error("upstream: frame %u of port %d delivered twice (plane %c, channel %d)", index, port, 'A' + plane, channel);
    return;
  }
  frame.delivered = true;
  ++up_delivered_count;
  throughput_add(kMeterUp, port, packet.bytes.size() + 4);
  ++plane_frames[0][plane];
  if (frame.error != kGood) error("upstream: frame %u with error kind %d was delivered", index, frame.error);
  if (frame.ignored) error("upstream: frame %u of port %d was on the wire while its rxc domain was in reset, "
                           "yet it was delivered", index, port);
  if (packet.bytes != frame.packet) {
    error("upstream: frame %u (port %d, %zu bytes) arrived as %zu bytes differing from byte %zu", index, port,
          frame.packet.size(), packet.bytes.size(), first_difference(frame.packet, packet.bytes));
  }
  const unsigned candidates = candidate_priorities(port, frame.packet, frame.start, now_ps);
  if (!((candidates >> (channel & 7)) & 1))
    error("upstream: frame %u of port %d arrived on channel %d, classification allows priorities 0x%02x", index,
          port, channel, candidates);
  if (up_any_delivered[channel] && index <= up_last_delivered[channel])
    error("upstream: channel %d delivered frame %u after frame %llu (reordered)", channel, index,
          static_cast<unsigned long long>(up_last_delivered[channel]));
  up_any_delivered[channel] = true;
  up_last_delivered[channel] = std::max<uint64_t>(up_last_delivered[channel], index);
  const unsigned allowed = planes_near(port, now_ps);
  if (!((allowed >> plane) & 1))
    error("upstream: frame %u of port %d arrived on plane %c, port planes in the last %.0f us: 0x%x", index, port,
          'A' + plane, microseconds(plane_grace), allowed);
}

// DOWNSTREAM PACKETS

enum PacketState { kPending = 0, kAtTrafficManager = 1, kSent = 2, kDelivered = 3 };

struct DownPacket {
  int channel = 0;
  std::vector<uint8_t> bytes;
  bool good = true;
  int state = kPending;
  int plane = -1;
  uint64_t queued = 0;
  uint64_t sent = 0;
};

std::vector<DownPacket> down_packets;
std::deque<uint32_t> down_pending[kChannels];
uint64_t down_last_delivered[kChannels];
bool down_any_delivered[kChannels];
uint64_t down_delivered_count = 0;
uint64_t down_bad_length_sent = 0;
int feeder_limit = 2;
bool feeder_hold[kPorts];

void down_add(int channel, int length, bool queue_at_tb) {
  DownPacket packet;
  packet.channel = channel;
  packet.bytes.resize(static_cast<size_t>(length));
  for (auto &byte : packet.bytes) byte = static_cast<uint8_t>(random_below(256));
  put_tag(packet.bytes, kDownTagOffset, 0xC3, channel, static_cast<uint32_t>(down_packets.size()));
  packet.good = length >= 60 && length <= 1996;
  if (queue_at_tb) down_pending[channel].push_back(static_cast<uint32_t>(down_packets.size()));
  down_packets.push_back(std::move(packet));
}

// TRAFFIC MANAGERS

struct Injection {
  int kind = -1;  // 0 payload bit of a payload-slot word, 1 framing bit 64, 2 payload bit of sync words
  int words = 0;  // sync words still to damage, one a meta-frame
  int bit = 0;    // payload bit flipped in each of them
};

struct TrafficManager {
  std::unique_ptr<lc::Endpoint> endpoint;
  lc::LaneChannel lanes;
  uint64_t tx_bits = 0;
  std::deque<uint32_t> at_endpoint[kChannels];
  Injection injection[kLanes];
  uint64_t injected[kLanes][3][2];  // lane, kind, data word (1) or control word (0)
  uint64_t last_header[kLanes];
  unsigned steps = 0;
  uint32_t xon = 0xFFFFFFFF;
  TrafficManager() : lanes(7) { std::memset(injected, 0, sizeof injected); }
};

TrafficManager traffic_manager[kPlanes];

// BACKPLANE FLIGHT
// Added one-way delay between the design's lane pins and the far ends, the
// same in both directions of both planes. Toward the design it is a whole
// number of the far end's 4-bit lane steps (6.667 ns each); toward the far end
// every step keeps its time and is handed over once its flight has passed.
struct Flight {
  uint64_t delay_ps = 0;
  size_t steps = 0;
  std::deque<unsigned> to_design[kPlanes];
  std::deque<std::pair<uint64_t, unsigned>> to_far_end[kPlanes];
};

Flight flight;

void flight_setup(int nanoseconds) {
  if (nanoseconds <= 0) return;
  flight.steps = static_cast<size_t>(std::llround(nanoseconds * 1000.0 / (4 * 1666.6667)));
  flight.delay_ps = static_cast<uint64_t>(nanoseconds) * 1000;
  note("backplane flight of %d ns added each way: %zu lane steps toward the design", nanoseconds, flight.steps);
}

// Packets that have left the traffic manager's queue count as sent
void feeder_settle(TrafficManager &tm, int channel) {
  auto &list = tm.at_endpoint[channel];
  if (list.empty()) return;
  size_t remaining = tm.endpoint->queued_bytes(channel);
  size_t total = 0;
  for (uint32_t index : list) total += down_packets[index].bytes.size();
  while (!list.empty() && total > remaining) {
    DownPacket &packet = down_packets[list.front()];
    total -= packet.bytes.size();
    if (packet.state == kAtTrafficManager) {
      packet.state = kSent;
      packet.sent = now_ps;
    }
    list.pop_front();
  }
}

// A far end in its fallback wait holds up to three bursts that it granted
// under XON and sends them first when the wait ends. Those are committed to
// the old plane, so a port that leaves the plane during the wait follows only
// 2 us after the wait, when three bursts of 32 words have left at the lanes'
// rate. The port's feeder holds meanwhile on both planes to keep its order.
constexpr uint64_t kHeldGrantsPs = 2000000;

struct DeferredFollow {
  unsigned ports = 0;
  uint64_t wait_ended = 0;
};

DeferredFollow deferred_follow[kPlanes];

void follow_port(int port, int plane);

void follow_deferred(int plane) {
  DeferredFollow &deferred = deferred_follow[plane];
  if (!deferred.ports) return;
  if (traffic_manager[plane].endpoint->fallback_waiting()) {
    deferred.wait_ended = 0;
    return;
  }
  if (!deferred.wait_ended) deferred.wait_ended = now_ps;
  if (now_ps - deferred.wait_ended < kHeldGrantsPs) return;
  const unsigned ports = deferred.ports;
  deferred.ports = 0;
  for (int port = 0; port < kPorts; ++port)
    if (((ports >> port) & 1) && static_cast<int>((current_planes() >> port) & 1) != plane) follow_port(port, 1 - plane);
}

void feeder_update(int plane) {
  TrafficManager &tm = traffic_manager[plane];
  follow_deferred(plane);
  for (int channel = 0; channel < kChannels; ++channel) feeder_settle(tm, channel);
  for (int channel = 0; channel < kChannels; ++channel) {
    const int port = port_of(channel);
    if (feeder_hold[port] || down_pending[channel].empty()) continue;
    if (((deferred_follow[0].ports | deferred_follow[1].ports) >> port) & 1) continue;
    if (static_cast<int>((current_planes() >> port) & 1) != plane) continue;
    if (static_cast<int>(tm.at_endpoint[channel].size()) >= feeder_limit) continue;
    const uint32_t index = down_pending[channel].front();
    DownPacket &packet = down_packets[index];
    if (!tm.endpoint->enqueue(channel, packet.bytes.data(), packet.bytes.size())) continue;
    down_pending[channel].pop_front();
    packet.state = kAtTrafficManager;
    packet.plane = plane;
    packet.queued = now_ps;
    if (!packet.good) ++down_bad_length_sent;
    tm.at_endpoint[channel].push_back(index);
  }
}

// The far end picks a packet's plane when the packet starts. When a port
// moves, the packets of its channels that the old plane holds and has not
// started go back to the head of the feeder's queue, so they follow the port
// in order. Kept there, they went out once the port moved back, behind newer
// packets sent on the other plane. A channel whose packet has started stays
// as it is, or its rest would follow newer packets.
void follow_port(int port, int plane) {
  TrafficManager &old_tm = traffic_manager[1 - plane];
  if (!old_tm.endpoint) return;
  if (old_tm.endpoint->fallback_waiting()) {
    deferred_follow[1 - plane].ports |= 1u << port;
    note("plane %c traffic manager in its fallback wait: packets of port %d follow it to plane %c after the wait",
         'B' - plane, port, 'A' + plane);
    return;
  }
  for (int channel = 8 * port; channel < 8 * port + 8; ++channel) {
    feeder_settle(old_tm, channel);
    auto &list = old_tm.at_endpoint[channel];
    const size_t taken = old_tm.endpoint->withdraw_unstarted(channel);
    if (taken == 0) continue;
    if (taken != list.size())
      error("plane %c traffic manager: %zu packets of channel %d taken back, %zu expected", 'B' - plane, taken,
            channel, list.size());
    note("plane %c traffic manager: %zu unstarted packets of channel %d follow port %d to plane %c", 'B' - plane,
         taken, channel, port, 'A' + plane);
    for (auto index = list.rbegin(); index != list.rend(); ++index) {
      DownPacket &packet = down_packets[*index];
      if (!packet.good) --down_bad_length_sent;
      packet.state = kPending;
      packet.plane = -1;
      down_pending[channel].push_front(*index);
    }
    list.clear();
  }
}

void check_far_xon(int plane) {
  // XON for a port on the other plane is never advertised once the move has settled
  const TrafficManager &tm = traffic_manager[plane];
  if (!tm.endpoint->aligned()) return;
  const uint32_t xon = tm.endpoint->far_xon();
  for (int port = 0; port < kPorts; ++port) {
    if (static_cast<int>((current_planes() >> port) & 1) == plane) continue;
    if (planes_near(port, now_ps) != (1u << (1 - plane))) continue;
    if ((xon >> (8 * port)) & 0xFF) {
      error("plane %c advertises XON 0x%02x for port %d, which is on plane %c", 'A' + plane,
            (xon >> (8 * port)) & 0xFF, port, 'B' - plane);
      return;
    }
  }
}

// PHY TRANSMIT MONITOR

struct PhyReceiver {
  bool in_frame = false;
  bool error_seen = false;
  std::vector<uint8_t> bytes;
  uint64_t idle_bytes = 1000;
  uint64_t frames = 0;
  uint64_t error_frames = 0;
  uint64_t cut_frames = 0;
  uint64_t start = 0;
};

PhyReceiver phy_rx[kPorts];

void down_delivered(int port, const std::vector<uint8_t> &bytes) {
  int channel = -1;
  uint32_t index = 0;
  if (!get_tag(bytes, kDownTagOffset, 0xC3, channel, index) || index >= down_packets.size()) {
    error("downstream: port %d sent a %zu-byte frame with no valid tag (corrupt or spliced)", port, bytes.size());
    return;
  }
  DownPacket &packet = down_packets[index];
  if (packet.channel != channel || port_of(channel) != port) {
    error("downstream: packet %u of channel %d went out on port %d", index, packet.channel, port);
    return;
  }
  if (packet.state == kDelivered) {
    error("downstream: packet %u of channel %d sent twice on port %d", index, channel, port);
    return;
  }
  if (packet.state == kPending) error("downstream: packet %u appeared before the traffic manager had it", index);
  packet.state = kDelivered;
  ++down_delivered_count;
  throughput_add(kMeterDown, port, bytes.size() + 4);
  if (packet.plane >= 0) ++plane_frames[1][packet.plane];
  if (!packet.good) error("downstream: packet %u of %zu bytes should have been dropped for its length", index,
                          packet.bytes.size());
  if (bytes != packet.bytes)
    error("downstream: packet %u (channel %d, %zu bytes) went out as %zu bytes differing from byte %zu", index,
          channel, packet.bytes.size(), bytes.size(), first_difference(packet.bytes, bytes));
  if (down_any_delivered[channel] && index <= down_last_delivered[channel])
    error("downstream: channel %d sent packet %u after packet %llu (reordered)", channel, index,
          static_cast<unsigned long long>(down_last_delivered[channel]));
  down_any_delivered[channel] = true;
  down_last_delivered[channel] = std::max<uint64_t>(down_last_delivered[channel], index);
}

void phy_frame_end(int port) {
  PhyReceiver &rx = phy_rx[port];
  std::vector<uint8_t> &bytes = rx.bytes;
  ++rx.frames;
  if (rx.error_seen) {
    ++rx.error_frames;
    return;
  }
  size_t preamble = 0;
  while (preamble < bytes.size() && bytes[preamble] == 0x55) ++preamble;
  if (preamble != 7 || preamble >= bytes.size() || bytes[preamble] != 0xD5) {
    if (!excuse(kCutFrame, port, rx.start))
      error("rgmii tx port %d: frame of %zu bytes has %zu preamble bytes and no SFD after them", port, bytes.size(),
            preamble);
    ++rx.cut_frames;
    return;
  }
  std::vector<uint8_t> frame(bytes.begin() + 8, bytes.end());
  if (frame.size() > 30 && plant("dn_corrupt")) frame[30] ^= 0x01;
  if (frame.size() < 4 + kDownTagOffset) {
    if (!excuse(kCutFrame, port, rx.start)) error("rgmii tx port %d: runt frame of %zu bytes", port, frame.size());
    ++rx.cut_frames;
    return;
  }
  const size_t length = frame.size() - 4;
  const uint32_t fcs = ethernet_fcs(frame.data(), length);
  uint32_t carried = 0;
  for (int i = 0; i < 4; ++i) carried |= static_cast<uint32_t>(frame[length + i]) << (8 * i);
  if (fcs != carried) {
    if (!excuse(kCutFrame, port, rx.start))
      error("rgmii tx port %d: frame of %zu bytes has a bad FCS", port, frame.size());
    ++rx.cut_frames;
    return;
  }
  frame.resize(length);
  down_delivered(port, frame);
}

// LINK WORD MONITOR
// Checks the word stream that each link core hands to its transmit lanes.

struct BurstMonitor {
  bool in_burst = false;
  int channel = 0;
  int words = 0;
  bool calendar_known = false;
  bool calendar_low = false;
  std::vector<int> packet_bursts[kChannels];
  bool open[kChannels];
  uint64_t last_start[kChannels];
  uint64_t bursts[kChannels];
  uint64_t words_total = 0;
  bool after_reset = false;
  bool aligned = false;
  uint64_t aligned_change = 0;
  uint64_t bursts_unaligned = 0;
};

BurstMonitor burst_monitor[kPlanes];

struct XoffProbe {
  bool armed = false;
  int plane = 0;
  int channel = 0;
  uint64_t time = 0;
  uint64_t starts_after = 0;
  uint64_t last_start = 0;
};

std::vector<XoffProbe> xoff_probes;

void check_burst_sizes(int plane, int channel, const std::vector<int> &sizes) {
  int total = 0;
  for (int size : sizes) total += size;
  int rest = total;
  for (size_t i = 0; i < sizes.size(); ++i) {
    int expected = rest <= 32 ? rest : (rest < 40 ? (rest + 1) / 2 : 32);
    if (sizes[i] != expected) {
      error("plane %c channel %d: burst %zu of a %d-word packet has %d words, the burst rule gives %d", 'A' + plane,
            channel, i, total, sizes[i], expected);
      return;
    }
    rest -= sizes[i];
  }
}

void link_word(int plane, bool control, uint64_t payload) {
  BurstMonitor &monitor = burst_monitor[plane];
  ++monitor.words_total;
  if (monitor.after_reset && !control) {
    error("plane %c: a data word is the first word after a core reset", 'A' + plane);
    monitor.after_reset = false;
  }
  if (!control) {
    ++link_load_words[plane];
    if (!monitor.in_burst) {
      error("plane %c: data word outside a burst in the transmit word stream", 'A' + plane);
      return;
    }
    if (++monitor.words > 32) error("plane %c: burst of channel %d longer than 32 words", 'A' + plane, monitor.channel);
    return;
  }
  if (!(payload >> 63)) {
    if (lc::block_type(payload) != lc::kBlockRetransmit)
      error("plane %c: framing-layer word %016llx crossed the core interface", 'A' + plane,
            static_cast<unsigned long long>(payload));
    return;
  }
  const lc::BurstControl fields = lc::parse_burst_control(payload);
  if (fields.burst) ++link_load_words[plane];
  if (monitor.after_reset && (fields.burst || fields.eop != lc::kEopNone))
    error("plane %c: the first control word after a core reset is not an idle control word", 'A' + plane);
  monitor.after_reset = false;
  if (monitor.calendar_known && fields.calendar_low == monitor.calendar_low)
    error("plane %c: two control words in a row carry the same calendar entry", 'A' + plane);
  monitor.calendar_known = true;
  monitor.calendar_low = fields.calendar_low;
  // In the retransmit format a burst may be cut after no data word and sent
  // again, so the lane taps follow packets there, from each burst's first
  // complete sending.
  if (monitor.in_burst && retransmit_image()) {
    if (monitor.words == 0 && fields.eop != lc::kEopCut)
      error("plane %c: empty burst on channel %d", 'A' + plane, monitor.channel);
  } else if (monitor.in_burst) {
    const int channel = monitor.channel;
    if (monitor.words == 0) error("plane %c: empty burst on channel %d", 'A' + plane, channel);
    monitor.packet_bursts[channel].push_back(monitor.words);
    if (fields.eop & lc::kEopBytes) {
      check_burst_sizes(plane, channel, monitor.packet_bursts[channel]);
      monitor.packet_bursts[channel].clear();
      monitor.open[channel] = false;
    } else if (fields.eop != lc::kEopNone) {
      monitor.packet_bursts[channel].clear();
      monitor.open[channel] = false;
    }
  } else if (fields.eop != lc::kEopNone) {
    error("plane %c: control word ends a burst that was never started", 'A' + plane);
  }
  monitor.in_burst = fields.burst;
  monitor.words = 0;
  if (fields.burst) {
    const int channel = static_cast<int>(fields.channel);
    monitor.channel = channel;
    const bool follow_packets = !retransmit_image();
    if (follow_packets && fields.sop) {
      if (monitor.open[channel]) error("plane %c: channel %d starts a packet inside another", 'A' + plane, channel);
      monitor.open[channel] = true;
      monitor.packet_bursts[channel].clear();
    } else if (follow_packets && !monitor.open[channel]) {
      error("plane %c: channel %d continues a packet it never started", 'A' + plane, channel);
    }
    monitor.last_start[channel] = now_ps;
    ++monitor.bursts[channel];
    // Every channel of a plane is XOFF for the scheduler while its receive
    // alignment is lost; bursts granted before the loss may still go out.
    if (!monitor.aligned && now_ps > monitor.aligned_change + 2 * kMicrosecond) {
      ++monitor.bursts_unaligned;
      if (monitor.bursts_unaligned <= 3)
        error("plane %c: burst of channel %d started %.2f us after the receive alignment was lost", 'A' + plane,
              channel, microseconds(now_ps - monitor.aligned_change));
    }
    for (XoffProbe &probe : xoff_probes) {
      if (!probe.armed || probe.plane != plane || probe.channel != channel || now_ps < probe.time) continue;
      ++probe.starts_after;
      probe.last_start = now_ps;
    }
  }
}

// DOWNSTREAM SKID
// From port_tx_xoff rising to the last downstream word of that port while it
// stays high.

struct SkidProbe {
  bool xoff = false;
  uint64_t rise = 0;
  uint64_t last_word = 0;
  bool any_word = false;
  double worst = 0;
  int episodes = 0;
};

SkidProbe skid[kPorts];

struct DeframerOutput {
  int last_port = -1;
  bool open[kPorts] = {};
};

DeframerOutput deframer_output[kPlanes];
int interleaves = 0;

// ACCOUNTING

std::map<std::string, std::vector<uint64_t>> counters;

uint64_t counter_sum(const char *name) {
  auto found = counters.find(name);
  if (found == counters.end()) return 0;
  uint64_t total = 0;
  for (uint64_t value : found->second) total += value;
  return total;
}

uint64_t counter_at(const char *name, int index) {
  auto found = counters.find(name);
  if (found == counters.end() || index >= static_cast<int>(found->second.size())) return 0;
  return found->second[index];
}

bool counter_read(const char *name) { return counters.count(name) != 0; }

std::vector<std::string> measurements;


// LANE WORD CHECK
// Every 67-bit word that the design's transmit lanes send is rebuilt with the
// link model's scrambler, CRC32 and 64b/67b coding and must match bit for bit.
// A lane is followed from the first sync word after at least 67 zero bits,
// which is how a lane starts after its reset. Payload positions carry link
// words that the scoreboard checks, so only their coding is checked here;
// the status bits of the diagnostic word (35:32) are taken as received.
struct LaneCheck {
  unsigned __int128 window = 0;  // the last 67 bits, latest in bit 0
  uint64_t zero_bits = 0;        // zero bits just before the window
  bool tracking = false;
  int pending = 0;               // bits of the next word received so far
  int position = 0;
  uint64_t scrambler = 0;
  uint32_t crc = 0;
  int64_t disparity = 0;
  uint64_t start_bit = 0;
  std::string mismatch;          // reported unless the next word shows a reset
};

struct LinkCheck {
  LaneCheck lane[kLanes];
  uint64_t bits = 0;
  uint64_t words = 0;
  uint64_t frames = 0;
  uint64_t errors = 0;
  std::deque<uint64_t> read_times;  // TX CDC FIFO reads whose words are not yet seen
  uint64_t skip_words = 0;          // skip words in payload positions
  uint64_t path_words = 0;
  uint64_t path_min = UINT64_MAX;
  uint64_t path_max = 0;
};

LinkCheck link_check[kPlanes];

constexpr unsigned __int128 kWordMask = (static_cast<unsigned __int128>(1) << lc::kWordBits) - 1;
constexpr unsigned __int128 kFirstSync = static_cast<unsigned __int128>(2) << 64 | lc::kSyncWord;

void lane_check_word(int plane, int lane_index, unsigned __int128 word) {
  LinkCheck &link = link_check[plane];
  LaneCheck &lane = link.lane[lane_index];
  const unsigned high = static_cast<unsigned>(word >> 64) & 7;
  const uint64_t low = static_cast<uint64_t>(word);
  // A reset can cut a word short, and the lane then sends zero words
  if (high == 0 && low == 0) {
    lane.tracking = false;
    lane.mismatch.clear();
    link.read_times.clear();
    return;
  }
  if (!lane.mismatch.empty()) {
    ++link.errors;
    error("%s", lane.mismatch.c_str());
    lane.mismatch.clear();
    lane.tracking = false;
    return;
  }
  const int position = lane.position;
  uint64_t key_state = lane.scrambler;
  const uint64_t key = lc::scramble_word(key_state, 0);
  const bool control_received = (high & 3) == 2;
  const uint64_t clear_received = ((high & 4) ? ~low : low) ^ key;

  bool control = true;
  uint64_t payload = 0;
  uint64_t sent = 0;
  if (position == 0) {
    payload = lc::kSyncWord;
    lane.crc = lc::crc32c_update(0xFFFFFFFFu, payload);
    lc::scramble_word(lane.scrambler, 0);
    sent = payload;
  } else if (position == 1) {
    lc::scramble_word(lane.scrambler, 0);
    payload = static_cast<uint64_t>(lc::kBlockScramblerState) << 58 | lane.scrambler;
    lane.crc = lc::crc32c_update(lane.crc, payload);
    sent = payload;
  } else if (position == 2) {
    payload = lc::kSkipWord;
    lane.crc = lc::crc32c_update(lane.crc, payload);
    sent = lc::scramble_word(lane.scrambler, payload);
  } else if (position == lc::kMetaFrameWords - 1) {
    // The status bits are taken as sent, and the deep-window bit must follow
    // the retransmit-capable bit in an image with the deepened window
    const bool capable = (clear_received >> 34) & 1;
    const bool deep = (clear_received >> 35) & 1;
    if (deep != (capable && option("deep_window", 0) != 0)) {
      error("plane %c lane %d: diagnostic word has the deep-window bit %d with the retransmit-capable bit %d",
            'A' + plane, lane_index, deep, capable);
      ++link.errors;
    }
    payload = static_cast<uint64_t>(lc::kBlockDiagnostic) << 58 | (clear_received & (15ull << 32));
    lane.crc = lc::crc32c_update(lane.crc, payload);
    payload |= ~lane.crc & 0xFFFFFFFFull;
    sent = lc::scramble_word(lane.scrambler, payload);
  } else {
    control = control_received;
    payload = clear_received;
    if (payload == lc::kSkipWord && !control) {
      error("plane %c lane %d: skip word sent as a data word at meta-frame position %d", 'A' + plane, lane_index,
            position);
      ++link.errors;
    }
    lane.crc = lc::crc32c_update(lane.crc, payload);
    sent = lc::scramble_word(lane.scrambler, payload);
  }
  uint64_t expected_high = 0;
  const uint64_t expected_low = lc::encode_67(lane.disparity, control, sent, expected_high);
  if (expected_high != high || expected_low != low) {
    char text[200];
    snprintf(text, sizeof text, "plane %c lane %d: word at meta-frame position %d is %x_%016llx, the model sends %x_%016llx",
             'A' + plane, lane_index, position, high, static_cast<unsigned long long>(low),
             static_cast<unsigned>(expected_high), static_cast<unsigned long long>(expected_low));
    lane.mismatch = text;
    return;
  }
  ++link.words;
  if (position == lc::kMetaFrameWords - 1 && lane_index == 0) ++link.frames;

  // Words of a stripe leave the FIFO in lane order and arrive together, so
  // each word that is not a skip word ends the oldest read still pending
  if (position > 2 && position < lc::kMetaFrameWords - 1 && payload == lc::kSkipWord && control) ++link.skip_words;
  if (position > 2 && position < lc::kMetaFrameWords - 1 && !(payload == lc::kSkipWord && control)) {
    if (link.read_times.empty()) {
      ++link.errors;
      error("plane %c lane %d: a link word arrived that no TX CDC FIFO read accounts for", 'A' + plane, lane_index);
    } else {
      const uint64_t path = now_ps - link.read_times.front();
      link.read_times.pop_front();
      ++link.path_words;
      link.path_min = std::min(link.path_min, path);
      link.path_max = std::max(link.path_max, path);
    }
  }
  lane.position = (position + 1) % lc::kMetaFrameWords;
}

void lane_check_bits(int plane, const uint64_t in[kLanes]) {
  LinkCheck &link = link_check[plane];
  for (int bit = 3; bit >= 0; --bit) {
    for (int lane_index = 0; lane_index < kLanes; ++lane_index) {
      LaneCheck &lane = link.lane[lane_index];
      const bool leaving = ((lane.window >> (lc::kWordBits - 1)) & 1) != 0;
      lane.zero_bits = leaving ? 0 : lane.zero_bits + 1;
      lane.window = ((lane.window << 1) | ((in[lane_index] >> bit) & 1)) & kWordMask;
      if (!lane.tracking) {
        if (lane.window != kFirstSync || lane.zero_bits < static_cast<uint64_t>(lc::kWordBits)) continue;
        lane.tracking = true;
        lane.position = 0;
        lane.scrambler = lc::scrambler_seed(lane_index);
        lane.disparity = 0;
        lane.start_bit = link.bits;
        lane.pending = lc::kWordBits;
        // Every lane of a link starts its meta-frames in the same bit time
        for (const LaneCheck &other : link.lane)
          if (other.tracking && other.start_bit != lane.start_bit) {
            ++link.errors;
            error("plane %c lane %d: first sync word %lld bits away from another lane's", 'A' + plane, lane_index,
                  static_cast<long long>(lane.start_bit - other.start_bit));
            break;
          }
      } else {
        ++lane.pending;
      }
      if (lane.pending == lc::kWordBits) {
        lane.pending = 0;
        lane_check_word(plane, lane_index, lane.window);
      }
    }
    ++link.bits;
  }
}

}  // namespace

// RETRANSMIT HOOKS (tb/harness_retransmit.cpp)

void retransmit_setup(int seed, const char *test, lc::EndpointConfig &config);
bool retransmit_image();
void retransmit_tap(int plane, int direction, uint64_t lanes[lc::kLanes], uint64_t time);
uint64_t retransmit_far_window_lost();
bool retransmit_sop_accepted(int direction, uint32_t packet);
void retransmit_lost_downstream(uint32_t packet, int port, int plane);
void retransmit_check_downstream(uint64_t (*counter)(const char *, int), bool (*read)(const char *), bool moved_count);

lc::Endpoint &tb_far_end(int plane) { return *traffic_manager[plane].endpoint; }

void tb_report_error(const char *format, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  error("%s", text);
}

void tb_report_note(const char *format, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  note("%s", text);
}

int tb_option(const char *name, int fallback) { return option(name, fallback); }

// C INTERFACE

extern "C" {

void tb_init(int seed, const char *name) {
  test_name = name;
  random_engine.seed(0x4C43000000ull ^ static_cast<uint64_t>(seed));
  fcs_init();
  flight_setup(option("flight_ns", 0));
  for (int plane = 0; plane < kPlanes; ++plane) {
    lc::EndpointConfig config;
    config.retransmit = option("retransmit", 0) != 0;
    config.send_downstream = true;
    config.receive_downstream = false;
    retransmit_setup(seed, name, config);
    TrafficManager &tm = traffic_manager[plane];
    tm.endpoint = std::make_unique<lc::Endpoint>(config);
    tm.endpoint->set_delivery([plane](lc::DeliveredPacket &packet) { up_delivered(plane, packet); });
    tm.lanes = lc::LaneChannel(static_cast<uint64_t>(seed) * 2 + static_cast<uint64_t>(plane));
  }
}

int tb_random(int range) { return random_below(range); }

void tb_set_option(const char *name, int value) { options[name] = value; }

void tb_plant_fault(const char *name) { planted_fault = name; }

void tb_error(const char *message) { error("%s", message); }

void tb_note(const char *message) { note("%s", message); }

void tb_time(long long time) { now_ps = static_cast<uint64_t>(time); }

void tb_measure(const char *name, double value, double limit, const char *unit) {
  char text[256];
  snprintf(text, sizeof text, "%s = %.3f %s (limit %.3f %s)", name, value, unit, limit, unit);
  measurements.push_back(text);
  note("measured %s", text);
  if (value > limit) error("%s is %.3f %s, above the limit of %.3f %s", name, value, unit, limit, unit);
}

// Tables

void tb_tables_plan(int dscp_entries) {
  table_plan.clear();
  for (int port = 0; port < kPorts; ++port) {
    const int base = 0x1200 + 0x80 * port;
    int order[8] = {0, 1, 2, 3, 4, 5, 6, 7};
    for (int i = 7; i > 0; --i) std::swap(order[i], order[random_below(i + 1)]);
    uint32_t map = 0;
    for (int k = 0; k < 8; ++k) map |= static_cast<uint32_t>(order[k]) << (3 * k);
    table_plan.emplace_back(base + 0, map);
    table_plan.emplace_back(base + 1, static_cast<uint32_t>(random_below(8)));
    static const uint32_t control[kPorts] = {3, 3, 1, 2};
    table_plan.emplace_back(base + 2, control[port]);
    for (int k = 0; k < dscp_entries; ++k)
      table_plan.emplace_back(base + 0x40 + random_below(64), static_cast<uint32_t>(random_below(8)));
  }
}

int tb_plan_count() { return static_cast<int>(table_plan.size()); }
int tb_plan_address(int index) { return table_plan[index].first; }
int tb_plan_data(int index) { return static_cast<int>(table_plan[index].second); }

void tb_table_written(int address, int value, long long time) {
  table_write(address, static_cast<uint32_t>(value), static_cast<uint64_t>(time));
}

void tb_tables_reset(long long time) { versions.push_back(TableVersion{static_cast<uint64_t>(time), {}}); }

// Expected value of a classifier register from the newest version
int tb_table_expected(int address) {
  const int port = (address - 0x1200) >> 7;
  const int offset = (address - 0x1200) & 0x7F;
  const Tables &tables = versions.back().port[port];
  if (offset == 0) return static_cast<int>(tables.pcp_map);
  if (offset == 1) return static_cast<int>(tables.default_priority);
  if (offset == 2) return static_cast<int>(tables.control);
  return tables.dscp[offset - 0x40];
}

// PHY receive side, one byte per call

void tb_up_add(int port, int count, int min_length, int max_length, int error_kind, int kind) {
  for (int i = 0; i < count; ++i) {
    int length = random_between(min_length, max_length);
    if (error_kind == kRunt) length = random_between(30, 59);
    if (error_kind == kGiant) length = random_between(1997, 2040);
    up_add(port, length, error_kind, kind);
    if (error_kind == kNoSfd) up_frames.back().preamble = random_between(1, 7);
  }
}

// Good frames whose preamble has 0 to 6 bytes before the SFD
void tb_up_add_short_preamble(int port, int count, int min_length, int max_length) {
  for (int i = 0; i < count; ++i) {
    up_add(port, random_between(min_length, max_length), kGood, -1);
    up_frames.back().preamble = random_below(7);
  }
}

// A frame whose header the present tables classify to the given priority
void tb_up_add_priority(int port, int priority, int min_length, int max_length) {
  for (int attempt = 0; attempt < 500; ++attempt) {
    const int length = random_between(min_length, max_length);
    std::vector<uint8_t> header(24);
    const int kind = random_below(5);
    build_header(header, kind, port);
    if (static_cast<int>(classify(versions.back().port[port], header)) != priority) continue;
    up_add(port, length, kGood, -1);
    UpFrame &frame = up_frames.back();
    std::copy(header.begin(), header.begin() + 20, frame.packet.begin());
    return;
  }
  error("no header found that classifies port %d to priority %d", port, priority);
}

void tb_phy_ignore(int port, int ignore) { phy_tx[port].ignoring = ignore != 0; }

int tb_phy_queued(int port) { return static_cast<int>(phy_tx[port].queue.size()) + (phy_tx[port].active ? 1 : 0); }

int tb_phy_rx_byte(int port, long long time) {
  now_ps = static_cast<uint64_t>(time);
  PhyTransmitter &phy = phy_tx[port];
  if (!phy.active) {
    if (phy.gap > 0) --phy.gap;
    if (phy.gap > 0 || phy.queue.empty()) return 0xDD;
    phy_start_frame(port);
  }
  const int code = 0x200 | phy.wire_error[phy.position] << 8 | phy.wire[phy.position];
  if (++phy.position == phy.wire.size()) {
    phy.active = false;
    UpFrame &frame = up_frames[phy.current];
    frame.end = now_ps;
    frame.on_wire = true;
    if (phy.ignoring) frame.ignored = true;
    if (!frame.ignored) ++up_sent_by_error[port][frame.error];
    if (!frame.ignored && frame.error == kGood) throughput_add(kMeterOffered, port, frame.packet.size() + 4);
    phy.gap = 12;
  }
  return code;
}

// PHY transmit side, one byte per call

void tb_phy_tx_byte(int port, int enable, int error_flag, int data, long long time) {
  now_ps = static_cast<uint64_t>(time);
  PhyReceiver &rx = phy_rx[port];
  if (enable) {
    if (!rx.in_frame) {
      if (rx.idle_bytes < 12 && rx.frames > 0)
        error("rgmii tx port %d: inter-frame gap of %llu bytes", port, static_cast<unsigned long long>(rx.idle_bytes));
      rx.in_frame = true;
      rx.error_seen = false;
      rx.bytes.clear();
      rx.start = now_ps;
    }
    rx.bytes.push_back(static_cast<uint8_t>(data));
    if (error_flag) rx.error_seen = true;
    return;
  }
  if (rx.in_frame) {
    rx.in_frame = false;
    rx.idle_bytes = 0;
    phy_frame_end(port);
  }
  ++rx.idle_bytes;
}

// Traffic managers

int tb_tm_tx(int plane) {
  TrafficManager &tm = traffic_manager[plane];
  uint64_t out[kLanes];
  uint64_t sent[kLanes];
  tm.endpoint->transmit(4, out);
  for (int lane = 0; lane < kLanes; ++lane) {
    Injection &injection = tm.injection[lane];
    for (int i = 0; i < 4; ++i) {
      const uint64_t bit_index = tm.tx_bits + static_cast<uint64_t>(i);
      const int bit = 66 - static_cast<int>(bit_index % 67);
      const int position = static_cast<int>((bit_index / 67) % 128);
      const uint64_t mask = 1ull << (3 - i);
      if (bit == 66) tm.last_header[lane] = 0;
      if (bit >= 64) tm.last_header[lane] = tm.last_header[lane] << 1 | ((out[lane] & mask) ? 1 : 0);
      if (injection.kind == 2) {
        if (position != 0 || bit != injection.bit) continue;
        out[lane] ^= mask;
        ++tm.injected[lane][2][0];
        if (--injection.words == 0) injection.kind = -1;
        continue;
      }
      if (injection.kind < 0 || position < 3 || position > 126) continue;
      const bool data_word = (tm.last_header[lane] & 3) == 1;
      if ((injection.kind == 0 && bit < 64) || (injection.kind == 1 && bit == 64)) {
        out[lane] ^= mask;
        ++tm.injected[lane][injection.kind][data_word ? 1 : 0];
        injection.kind = -1;
      }
    }
  }
  tm.tx_bits += 4;
  retransmit_tap(plane, 1, out, now_ps);
  tm.lanes.pass(4, out, sent);
  unsigned result = 0;
  for (int lane = 0; lane < kLanes; ++lane) result |= static_cast<unsigned>(sent[lane] & 0xF) << (4 * lane);
  if ((++tm.steps & 15) == 0) feeder_update(plane);

  // The lanes stay low until the first step has crossed the flight
  if (flight.steps != 0) {
    std::deque<unsigned> &line = flight.to_design[plane];
    line.push_back(result);
    if (line.size() <= flight.steps) return 0;
    result = line.front();
    line.pop_front();
  }
  return static_cast<int>(result);
}

void far_end_receive(int plane, unsigned bits, uint64_t time) {
  now_ps = time;
  TrafficManager &tm = traffic_manager[plane];
  uint64_t in[kLanes];
  for (int lane = 0; lane < kLanes; ++lane) in[lane] = (bits >> (4 * lane)) & 0xF;
  retransmit_tap(plane, 0, in, now_ps);
  tm.endpoint->receive(4, in, true);
  if ((tm.steps & 255) == 0) check_far_xon(plane);
}

void tb_tm_rx(int plane, int bits, long long time) {
  now_ps = static_cast<uint64_t>(time);
  uint64_t in[kLanes];
  for (int lane = 0; lane < kLanes; ++lane) in[lane] = (static_cast<unsigned>(bits) >> (4 * lane)) & 0xF;
  // The bit-exact check sees the design's own lanes at its pins, before the
  // flight and before a tap changes them
  if (option(plane ? "lane_check_b" : "lane_check_a", 1)) lane_check_bits(plane, in);
  if (flight.delay_ps == 0) {
    far_end_receive(plane, static_cast<unsigned>(bits), now_ps);
    return;
  }
  auto &line = flight.to_far_end[plane];
  line.emplace_back(now_ps + flight.delay_ps, static_cast<unsigned>(bits));
  const uint64_t time_now = now_ps;
  while (!line.empty() && line.front().first <= time_now) {
    const auto step = line.front();
    line.pop_front();
    far_end_receive(plane, step.second, step.first);
  }
  now_ps = time_now;
}

void tb_cdc_read(int plane, long long time) { link_check[plane].read_times.push_back(static_cast<uint64_t>(time)); }

void tb_tm_set_xoff(int plane, int channel, int xoff, long long time) {
  now_ps = static_cast<uint64_t>(time);
  TrafficManager &tm = traffic_manager[plane];
  if (xoff) tm.xon &= ~(1u << channel);
  else tm.xon |= 1u << channel;
  tm.endpoint->set_advertised_xon(tm.xon);
  if (xoff) {
    XoffProbe probe;
    probe.armed = true;
    probe.plane = plane;
    probe.channel = channel;
    probe.time = now_ps;
    xoff_probes.push_back(probe);
  } else {
    for (XoffProbe &probe : xoff_probes)
      if (probe.plane == plane && probe.channel == channel) probe.armed = false;
  }
}

// Bursts of a channel that started more than `after` ps past its last XOFF
int tb_xoff_late_starts(int plane, int channel, long long after) {
  int late = 0;
  for (const XoffProbe &probe : xoff_probes) {
    if (probe.plane != plane || probe.channel != channel) continue;
    if (probe.last_start > probe.time + static_cast<uint64_t>(after)) ++late;
  }
  return late;
}

// Latest burst start of a channel after its XOFF, in ps from the XOFF
long long tb_xoff_stop_latency(int plane, int channel) {
  long long worst = -1;
  for (const XoffProbe &probe : xoff_probes) {
    if (probe.plane != plane || probe.channel != channel || probe.starts_after == 0) continue;
    worst = std::max<long long>(worst, static_cast<long long>(probe.last_start - probe.time));
  }
  return worst;
}

long long tb_bursts(int plane, int channel) { return static_cast<long long>(burst_monitor[plane].bursts[channel]); }

void tb_tm_open_rule(int plane, int obey) { traffic_manager[plane].endpoint->set_send_downstream(obey != 0); }

void tb_tm_inject(int plane, int lane, int kind) { traffic_manager[plane].injection[lane].kind = kind; }

// One payload bit of each of the lane's next sync words, which stay control
// words with a good framing field
void tb_tm_inject_sync(int plane, int lane, int words) {
  Injection &injection = traffic_manager[plane].injection[lane];
  injection.kind = words > 0 ? 2 : -1;
  injection.words = words;
  injection.bit = random_below(64);
}

// A far end that answers XON sooner than the model's one-way path
void tb_tm_answer_latency(int plane, int rx_latency_bits, int tx_fifo_words) {
  traffic_manager[plane].endpoint->set_answer_latency(static_cast<unsigned>(rx_latency_bits),
                                                      static_cast<unsigned>(tx_fifo_words));
}

// Injected errors on one lane: kind 0 payload bits, kind 1 framing bits,
// kind 2 sync word bits; word 1 data words, 0 control words, -1 both
long long tb_tm_injected(int plane, int lane, int kind, int word) {
  const TrafficManager &tm = traffic_manager[plane];
  uint64_t total = 0;
  for (int l = 0; l < kLanes; ++l) {
    if (lane >= 0 && l != lane) continue;
    for (int w = 0; w < 2; ++w)
      if (word < 0 || word == w) total += tm.injected[l][kind][w];
  }
  return static_cast<long long>(total);
}

void tb_tm_lane_lost(int plane, int lane, int lost) {
  for (int l = 0; l < kLanes; ++l)
    if (lane < 0 || l == lane) traffic_manager[plane].lanes.set_lane_lost(l, lost != 0);
}

// Each of the next bits of the lane (every lane for -1) flips with probability 1/2
void tb_tm_error_burst(int plane, int lane, int bits) {
  for (int l = 0; l < kLanes; ++l)
    if (lane < 0 || l == lane) traffic_manager[plane].lanes.inject_burst(l, static_cast<unsigned>(bits));
}

void tb_tm_skew(int plane, int lane, int bits) { traffic_manager[plane].lanes.set_skew(lane, static_cast<unsigned>(bits)); }

int tb_tm_aligned(int plane) { return traffic_manager[plane].endpoint->aligned() ? 1 : 0; }

int tb_tm_far_link(int plane) { return traffic_manager[plane].endpoint->far_link_status() ? 1 : 0; }

// Downstream traffic

void tb_dn_add(int channel, int count, int min_length, int max_length) {
  for (int i = 0; i < count; ++i) down_add(channel, random_between(min_length, max_length), true);
}

// A packet straight into one traffic manager, bypassing the plane choice
int tb_dn_direct(int plane, int channel, int length, long long time) {
  now_ps = static_cast<uint64_t>(time);
  down_add(channel, length, false);
  const uint32_t index = static_cast<uint32_t>(down_packets.size() - 1);
  DownPacket &packet = down_packets[index];
  TrafficManager &tm = traffic_manager[plane];
  if (!tm.endpoint->enqueue(channel, packet.bytes.data(), packet.bytes.size())) return -1;
  packet.state = kAtTrafficManager;
  packet.plane = plane;
  packet.queued = now_ps;
  if (!packet.good) ++down_bad_length_sent;
  tm.at_endpoint[channel].push_back(index);
  return static_cast<int>(index);
}

void tb_feeder_limit(int limit) { feeder_limit = limit; }

void tb_feeder_hold(int port, int hold) { feeder_hold[port] = hold != 0; }

// Probes of the design

void tb_port_plane(int planes, long long time) {
  now_ps = static_cast<uint64_t>(time);
  if (static_cast<unsigned>(planes) == current_planes()) return;
  note("port planes change from 0x%x to 0x%x", current_planes(), planes);
  const unsigned moved = (current_planes() ^ static_cast<unsigned>(planes)) & 0xF;
  plane_history.push_back(PlaneChange{now_ps, static_cast<unsigned>(planes) & 0xF});
  for (int port = 0; port < kPorts; ++port)
    if ((moved >> port) & 1) follow_port(port, (planes >> port) & 1);
}

int tb_planes() { return static_cast<int>(current_planes()); }

// Time of the first change of port planes after `since`, -1 if none
long long tb_plane_change_after(long long since) {
  for (const PlaneChange &change : plane_history)
    if (change.time > static_cast<uint64_t>(since)) return static_cast<long long>(change.time);
  return -1;
}

// The core restarts both framers, so the word monitors start over
void tb_link_reset(long long time) {
  now_ps = static_cast<uint64_t>(time);
  for (BurstMonitor &monitor : burst_monitor) {
    monitor.in_burst = false;
    monitor.calendar_known = false;
    monitor.after_reset = true;
    for (int channel = 0; channel < kChannels; ++channel) {
      monitor.open[channel] = false;
      monitor.packet_bursts[channel].clear();
    }
  }
}

void tb_link_aligned(int plane, int aligned, long long time) {
  now_ps = static_cast<uint64_t>(time);
  BurstMonitor &monitor = burst_monitor[plane];
  monitor.aligned = aligned != 0;
  monitor.aligned_change = now_ps;
}

void tb_link_word(int plane, int control, long long payload, long long time) {
  now_ps = static_cast<uint64_t>(time);
  link_word(plane, control != 0, static_cast<uint64_t>(payload));
}

void tb_port_xoff(int port, int xoff, long long time) {
  now_ps = static_cast<uint64_t>(time);
  SkidProbe &probe = skid[port];
  if (xoff && !probe.xoff) {
    probe.rise = now_ps;
    probe.any_word = false;
  } else if (!xoff && probe.xoff && probe.any_word) {
    const double latency = microseconds(probe.last_word - probe.rise);
    probe.worst = std::max(probe.worst, latency);
    ++probe.episodes;
  }
  probe.xoff = xoff != 0;
}

void tb_dn_word(int plane, int port, int sop, int eop, long long time) {
  DeframerOutput &output = deframer_output[plane];
  if (output.last_port >= 0 && output.last_port != port && output.open[output.last_port]) ++interleaves;
  output.last_port = port;
  if (sop) output.open[port] = true;
  if (eop) output.open[port] = false;
  SkidProbe &probe = skid[port];
  if (!probe.xoff) return;
  probe.last_word = static_cast<uint64_t>(time);
  probe.any_word = true;
}

int tb_interleaves() { return interleaves; }

double tb_skid_worst(int port) { return skid[port].worst; }
int tb_skid_episodes(int port) { return skid[port].episodes; }

// Accounting

void tb_counter(const char *name, int index, long long value) {
  std::vector<uint64_t> &list = counters[name];
  if (static_cast<int>(list.size()) <= index) list.resize(static_cast<size_t>(index) + 1, 0);
  list[index] += static_cast<uint64_t>(value);
}

long long tb_counter_total(const char *name) { return static_cast<long long>(counter_sum(name)); }

long long tb_counter_value(const char *name, int index) { return static_cast<long long>(counter_at(name, index)); }

void tb_excuse(int direction, int ports, long long from, long long to, int limit, const char *reason) {
  Excuse window;
  window.direction = direction;
  window.ports = static_cast<unsigned>(ports);
  window.from = from < 0 ? 0 : static_cast<uint64_t>(from);
  window.to = static_cast<uint64_t>(to);
  window.limit = limit;
  window.reason = reason;
  excuses.push_back(window);
  note("losses excused: %s, %s ports 0x%x, %.1f to %.1f us, at most %d", reason,
       direction == kUpstream ? "upstream" : direction == kDownstream ? "downstream" : "cut frames", ports,
       microseconds(window.from), microseconds(window.to), limit);
}

// Expected traffic that has not arrived yet
int tb_outstanding(int direction) {
  int count = 0;
  if (direction == kUpstream) {
    for (int port = 0; port < kPorts; ++port) count += tb_phy_queued(port);
    for (const UpFrame &frame : up_frames)
      if (frame.on_wire && !frame.ignored && frame.error == kGood && !frame.delivered) ++count;
  } else {
    for (int channel = 0; channel < kChannels; ++channel) count += static_cast<int>(down_pending[channel].size());
    for (const DownPacket &packet : down_packets)
      if (packet.good && (packet.state == kAtTrafficManager || packet.state == kSent)) ++count;
  }
  return count;
}

// Expected traffic that was sent and has not arrived, excuses not applied
int tb_undelivered(int direction) {
  int count = 0;
  if (direction == kUpstream) {
    for (const UpFrame &frame : up_frames)
      if (frame.on_wire && !frame.ignored && frame.error == kGood && !frame.delivered) ++count;
  } else {
    for (const DownPacket &packet : down_packets)
      if (packet.good && packet.state == kSent) ++count;
  }
  return count;
}

// Good upstream frames of the ports in the mask that started on the wire at
// or after a time, and those of them not delivered
int tb_up_started_since(int ports, long long from) {
  int count = 0;
  for (const UpFrame &frame : up_frames)
    if (frame.on_wire && !frame.ignored && frame.error == kGood && ((ports >> frame.port) & 1) &&
        frame.start >= static_cast<uint64_t>(from))
      ++count;
  return count;
}

int tb_up_undelivered_since(int ports, long long from) {
  int count = 0;
  for (const UpFrame &frame : up_frames)
    if (frame.on_wire && !frame.ignored && frame.error == kGood && !frame.delivered && ((ports >> frame.port) & 1) &&
        frame.start >= static_cast<uint64_t>(from))
      ++count;
  return count;
}

// Good packets of the ports in the mask that left the traffic manager of
// the plane and never reached their port
int tb_dn_undelivered_from(int plane, int ports) {
  int count = 0;
  for (const DownPacket &packet : down_packets)
    if (packet.good && packet.state == kSent && packet.plane == plane && ((ports >> port_of(packet.channel)) & 1))
      ++count;
  return count;
}

// Channels that an undelivered upstream frame may have been classified to
int tb_lost_channels() {
  uint32_t mask = 0;
  for (const UpFrame &frame : up_frames) {
    if (!frame.on_wire || frame.ignored || frame.error != kGood || frame.delivered) continue;
    const unsigned priorities = candidate_priorities(frame.port, frame.packet, frame.start, now_ps);
    mask |= priorities << (8 * frame.port);
  }
  return static_cast<int>(mask);
}

int tb_dn_expected_drops() {
  uint64_t error_frames = 0;
  for (int port = 0; port < kPorts; ++port) error_frames += phy_rx[port].error_frames;
  return static_cast<int>(down_bad_length_sent + error_frames);
}

long long tb_phy_frames(int port) { return static_cast<long long>(phy_rx[port].frames); }

// Field 0 frames, 1 bytes, 2 link words
long long tb_throughput(int kind, int port, int field) {
  const Throughput &meter = throughput[kind][port];
  return static_cast<long long>(field == 0 ? meter.frames : field == 1 ? meter.bytes : meter.link_words);
}

long long tb_link_load_words(int plane) { return static_cast<long long>(link_load_words[plane]); }

// Downstream packet records by index: their number, state (0 pending, 1 at
// the traffic manager, 2 sent, 3 delivered, -1 of bad length), channel and plane
int tb_dn_packets() { return static_cast<int>(down_packets.size()); }

int tb_dn_packet_state(int index) {
  const DownPacket &packet = down_packets.at(static_cast<size_t>(index));
  return packet.good ? packet.state : -1;
}

int tb_dn_packet_channel(int index) { return down_packets.at(static_cast<size_t>(index)).channel; }

int tb_dn_packet_plane(int index) { return down_packets.at(static_cast<size_t>(index)).plane; }

int tb_dn_pending(int port) {
  int count = 0;
  for (int channel = 8 * port; channel < 8 * port + 8; ++channel) count += static_cast<int>(down_pending[channel].size());
  return count;
}

// Final accounting; returns the number of errors of the whole run
int tb_finish() {
  // LANE WORDS
  for (int plane = 0; plane < kPlanes; ++plane) {
    const LinkCheck &link = link_check[plane];
    note("plane %c transmit lanes: %llu lane words in %llu meta-frames match the model, %llu mismatches, %llu skip words "
         "in payload positions", 'A' + plane, static_cast<unsigned long long>(link.words),
         static_cast<unsigned long long>(link.frames), static_cast<unsigned long long>(link.errors),
         static_cast<unsigned long long>(link.skip_words));
    if (link.frames == 0) error("plane %c: no whole meta-frame of the transmit lanes was checked", 'A' + plane);
    for (const LaneCheck &lane : link.lane)
      if (!lane.mismatch.empty()) error("%s", lane.mismatch.c_str());
    if (link.path_words != 0)
      note("plane %c transmit lanes: %llu link words took %.1f to %.1f ns from the TX CDC FIFO read to their last bit "
           "at the traffic manager", 'A' + plane, static_cast<unsigned long long>(link.path_words),
           link.path_min / 1000.0, link.path_max / 1000.0);
  }

  // UPSTREAM
  uint64_t up_good = 0, up_lost = 0, up_excused = 0, up_ignored = 0, up_lost_accepted = 0;
  uint64_t up_lost_port[kPorts] = {};
  for (size_t index = 0; index < up_frames.size(); ++index) {
    const UpFrame &frame = up_frames[index];
    if (!frame.on_wire) continue;
    if (frame.ignored) {
      ++up_ignored;
      continue;
    }
    if (frame.error != kGood) continue;
    ++up_good;
    if (frame.delivered) continue;
    if (excuse(kUpstream, frame.port, frame.start)) {
      ++up_excused;
      continue;
    }
    ++up_lost;
    ++up_lost_port[frame.port];
    if (retransmit_sop_accepted(kUpstream, static_cast<uint32_t>(index))) ++up_lost_accepted;
    if (up_lost <= 8) note("upstream frame %zu of port %d (%zu bytes, sent at %.3f us) was not delivered", index,
                           frame.port, frame.packet.size(), microseconds(frame.start));
  }
  uint64_t tm_up_drops = 0;
  for (int plane = 0; plane < kPlanes; ++plane)
    tm_up_drops += traffic_manager[plane].endpoint->counters().rx_packet_drops();
  const uint64_t up_counted = counter_sum("RX_OVERFLOW_DROPS") + counter_sum("RX_ABORTS") +
                              counter_sum("CHANNEL_DROPS") + counter_sum("FAILOVER_DROPS") +
                              counter_sum("PACKETS_TRUNCATED") + counter_sum("WINDOW_LOST") + tm_up_drops;
  note("upstream: %llu good frames sent, %llu delivered, %llu lost, %llu excused, %llu ignored while in reset",
       static_cast<unsigned long long>(up_good), static_cast<unsigned long long>(up_delivered_count),
       static_cast<unsigned long long>(up_lost), static_cast<unsigned long long>(up_excused),
       static_cast<unsigned long long>(up_ignored));
  note("by plane: upstream %llu and %llu frames delivered, downstream %llu and %llu packets sent on planes A and B",
       static_cast<unsigned long long>(plane_frames[0][0]), static_cast<unsigned long long>(plane_frames[0][1]),
       static_cast<unsigned long long>(plane_frames[1][0]), static_cast<unsigned long long>(plane_frames[1][1]));
  note("upstream drop counters: overflow %llu, rx aborts %llu, channel %llu, failover %llu, truncated %llu, "
       "traffic-manager receivers %llu",
       static_cast<unsigned long long>(counter_sum("RX_OVERFLOW_DROPS")),
       static_cast<unsigned long long>(counter_sum("RX_ABORTS")),
       static_cast<unsigned long long>(counter_sum("CHANNEL_DROPS")),
       static_cast<unsigned long long>(counter_sum("FAILOVER_DROPS")),
       static_cast<unsigned long long>(counter_sum("PACKETS_TRUNCATED")),
       static_cast<unsigned long long>(tm_up_drops));
  if (up_lost > up_counted)
    error("upstream: %llu frames lost but the drop counters account for %llu",
          static_cast<unsigned long long>(up_lost), static_cast<unsigned long long>(up_counted));
  // A frame whose SOP burst the far end accepted must be counted as a
  // packet, since WINDOW_LOST counts only bursts it never took
  if (up_lost_accepted > up_counted - counter_sum("WINDOW_LOST"))
    error("upstream: %llu lost frames had their SOP burst accepted, but the packet counters account for %llu",
          static_cast<unsigned long long>(up_lost_accepted),
          static_cast<unsigned long long>(up_counted - counter_sum("WINDOW_LOST")));
  if (option("exact_up", 1) && up_counted > up_lost + up_excused)
    error("upstream: drop counters total %llu for %llu lost frames",
          static_cast<unsigned long long>(up_counted), static_cast<unsigned long long>(up_lost + up_excused));

  // MAC receive counters against what the PHYs sent
  const int exact_ports = option("exact_rx_ports", 0xF);
  {
    static const char *const names[5] = {"RX_FRAMES", "RX_FCS_ERRORS", "RX_LENGTH_ERRORS", "RX_LENGTH_ERRORS",
                                         "RX_SYMBOL_ERRORS"};
    for (int port = 0; port < kPorts; ++port) {
      if (!counter_read("RX_FRAMES")) break;
      if (!((exact_ports >> port) & 1)) continue;
      const uint64_t good = up_sent_by_error[port][kGood];
      const uint64_t passed = counter_at("RX_FRAMES", port) + counter_at("RX_OVERFLOW_DROPS", port);
      if (passed != good)
        error("port %d: RX_FRAMES + RX_OVERFLOW_DROPS = %llu for %llu good frames sent", port,
              static_cast<unsigned long long>(passed), static_cast<unsigned long long>(good));
      const uint64_t fcs = up_sent_by_error[port][kBadFcs];
      const uint64_t length = up_sent_by_error[port][kRunt] + up_sent_by_error[port][kGiant];
      const uint64_t symbol = up_sent_by_error[port][kSymbolError] + up_sent_by_error[port][kPreambleSymbol];
      if (counter_at(names[1], port) != fcs)
        error("port %d: RX_FCS_ERRORS = %llu for %llu bad-FCS frames sent", port,
              static_cast<unsigned long long>(counter_at(names[1], port)), static_cast<unsigned long long>(fcs));
      if (counter_at(names[2], port) != length)
        error("port %d: RX_LENGTH_ERRORS = %llu for %llu frames of bad length sent", port,
              static_cast<unsigned long long>(counter_at(names[2], port)), static_cast<unsigned long long>(length));
      if (counter_at(names[4], port) != symbol)
        error("port %d: RX_SYMBOL_ERRORS = %llu for %llu frames with RX_ER sent", port,
              static_cast<unsigned long long>(counter_at(names[4], port)), static_cast<unsigned long long>(symbol));
      const uint64_t preamble = up_sent_by_error[port][kBadPreamble];
      const uint64_t no_sfd = up_sent_by_error[port][kNoSfd];
      if (counter_read("RX_PREAMBLE_ERRORS") && counter_at("RX_PREAMBLE_ERRORS", port) != preamble)
        error("port %d: RX_PREAMBLE_ERRORS = %llu for %llu carriers with a bad preamble byte sent", port,
              static_cast<unsigned long long>(counter_at("RX_PREAMBLE_ERRORS", port)),
              static_cast<unsigned long long>(preamble));
      if (counter_read("RX_SFD_MISSING") && counter_at("RX_SFD_MISSING", port) != no_sfd)
        error("port %d: RX_SFD_MISSING = %llu for %llu carriers without an SFD sent", port,
              static_cast<unsigned long long>(counter_at("RX_SFD_MISSING", port)), static_cast<unsigned long long>(no_sfd));
    }
  }

  // DOWNSTREAM
  uint64_t dn_sent = 0, dn_lost = 0, dn_excused = 0, dn_stuck = 0, dn_lost_accepted = 0;
  for (size_t index = 0; index < down_packets.size(); ++index) {
    const DownPacket &packet = down_packets[index];
    if (packet.state == kAtTrafficManager || packet.state == kPending) {
      ++dn_stuck;
      continue;
    }
    if (!packet.good) continue;
    ++dn_sent;
    if (packet.state == kDelivered) continue;
    if (excuse(kDownstream, port_of(packet.channel), packet.sent)) {
      ++dn_excused;
      continue;
    }
    ++dn_lost;
    if (retransmit_sop_accepted(kDownstream, static_cast<uint32_t>(index))) ++dn_lost_accepted;
    retransmit_lost_downstream(static_cast<uint32_t>(index), port_of(packet.channel), packet.plane);
    if (dn_lost <= 8) note("downstream packet %zu of channel %d (%zu bytes, sent on plane %c at %.3f us) was not "
                           "delivered", index, packet.channel, packet.bytes.size(), 'A' + packet.plane,
                           microseconds(packet.sent));
  }
  uint64_t error_frames = 0;
  for (int port = 0; port < kPorts; ++port) error_frames += phy_rx[port].error_frames;
  const uint64_t dn_counted = counter_sum("PACKETS_ABORTED") + counter_sum("OPEN_PACKET_DROPS") +
                              counter_sum("WRONG_PLANE_DROPS") + counter_sum("LENGTH_DROPS") +
                              counter_sum("TX_FIFO_DROPS") + counter_sum("TX_UNDERRUNS") +
                              retransmit_far_window_lost() +
                              (retransmit_image() ? 0 : counter_sum("CRC24_ERRORS"));
  note("downstream: %llu good packets sent, %llu delivered, %llu lost, %llu excused, %llu left at the traffic "
       "managers, %llu sent with bad length",
       static_cast<unsigned long long>(dn_sent), static_cast<unsigned long long>(down_delivered_count),
       static_cast<unsigned long long>(dn_lost), static_cast<unsigned long long>(dn_excused),
       static_cast<unsigned long long>(dn_stuck), static_cast<unsigned long long>(down_bad_length_sent));
  note("downstream drop counters: aborted %llu, open-packet %llu, wrong plane %llu, length %llu, tx fifo %llu, "
       "underruns %llu, crc24 %llu; frames with TX_ER seen %llu",
       static_cast<unsigned long long>(counter_sum("PACKETS_ABORTED")),
       static_cast<unsigned long long>(counter_sum("OPEN_PACKET_DROPS")),
       static_cast<unsigned long long>(counter_sum("WRONG_PLANE_DROPS")),
       static_cast<unsigned long long>(counter_sum("LENGTH_DROPS")),
       static_cast<unsigned long long>(counter_sum("TX_FIFO_DROPS")),
       static_cast<unsigned long long>(counter_sum("TX_UNDERRUNS")),
       static_cast<unsigned long long>(counter_sum("CRC24_ERRORS")), static_cast<unsigned long long>(error_frames));
  if (dn_lost > dn_counted)
    error("downstream: %llu packets lost but the drop counters account for %llu",
          static_cast<unsigned long long>(dn_lost), static_cast<unsigned long long>(dn_counted));
  if (dn_lost_accepted > dn_counted - retransmit_far_window_lost())
    error("downstream: %llu lost packets had their SOP burst accepted, but the packet counters account for %llu",
          static_cast<unsigned long long>(dn_lost_accepted),
          static_cast<unsigned long long>(dn_counted - retransmit_far_window_lost()));
  retransmit_check_downstream(counter_at, counter_read, plant("dn_count_moved"));
  if (counter_read("LENGTH_DROPS") && option("exact_length_drops", 1) &&
      counter_sum("LENGTH_DROPS") != down_bad_length_sent)
    error("downstream: LENGTH_DROPS = %llu for %llu packets of bad length sent",
          static_cast<unsigned long long>(counter_sum("LENGTH_DROPS")),
          static_cast<unsigned long long>(down_bad_length_sent));
  if (counter_read("TX_UNDERRUNS") && option("exact_underruns", 1) && counter_sum("TX_UNDERRUNS") != error_frames)
    error("downstream: TX_UNDERRUNS = %llu for %llu frames seen with TX_ER",
          static_cast<unsigned long long>(counter_sum("TX_UNDERRUNS")), static_cast<unsigned long long>(error_frames));
  if (option("exact_dn", 1) && dn_counted > dn_lost + dn_excused)
    error("downstream: drop counters total %llu for %llu lost packets",
          static_cast<unsigned long long>(dn_counted), static_cast<unsigned long long>(dn_lost + dn_excused));

  if (option("no_loss", 0) && (up_lost || dn_lost))
    error("%llu upstream frames and %llu downstream packets were lost where the test allows no loss",
          static_cast<unsigned long long>(up_lost), static_cast<unsigned long long>(dn_lost));
  for (const Excuse &window : excuses)
    note("excused %d of at most %d: %s", window.used, window.limit, window.reason.c_str());
  for (const std::string &line : measurements) note("measurement: %s", line.c_str());
  return error_count;
}

int tb_errors() { return error_count; }

}  // extern "C"

// The traffic manager of a plane, for the test groups' own C++ files
lc::Endpoint &tb_traffic_manager(int plane) { return *traffic_manager[plane].endpoint; }
