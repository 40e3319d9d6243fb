#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "lc_link.h"
#include "tm_dpi.h"

using namespace lc;

namespace {

// HARNESS

struct Result {
  bool pass = true;
  std::string note;
};

#define EXPECT(condition, ...)                                      \
  do {                                                              \
    if (!(condition)) {                                             \
      char text_[256];                                              \
      snprintf(text_, sizeof text_, __VA_ARGS__);                   \
      if (result.pass) result.note = std::string(#condition) + ": " + text_; \
      result.pass = false;                                          \
    }                                                               \
  } while (0)

constexpr uint64_t kMicrosecond = kBitsPerMicrosecond;
constexpr uint64_t kMillisecond = 1000 * kMicrosecond;

EndpointConfig line_card_config(bool retransmit) {
  EndpointConfig config;
  config.retransmit = retransmit;
  config.receive_downstream = true;
  return config;
}

EndpointConfig traffic_manager_config(bool retransmit) {
  EndpointConfig config;
  config.retransmit = retransmit;
  config.send_downstream = true;
  return config;
}

// Two endpoints with a checker on each direction.
struct Bench {
  Bench(bool line_card_retransmit, bool traffic_manager_retransmit, uint64_t seed = 1)
      : Bench(line_card_config(line_card_retransmit), traffic_manager_config(traffic_manager_retransmit), seed) {}
  Bench(const EndpointConfig &line_card, const EndpointConfig &traffic_manager, uint64_t seed)
      : loop(line_card, traffic_manager, seed) {
    loop.traffic_manager.set_delivery([this](DeliveredPacket &packet) { upstream.received(packet); });
    loop.line_card.set_delivery([this](DeliveredPacket &packet) { downstream.received(packet); });
  }

  ~Bench() {
    if (!getenv("SELFTEST_VERBOSE")) return;
    printf("    %-28s %14s %14s\n", "counter", "line card", "traffic mgr");
    for (int i = 0; i < counter_count(); ++i) {
      const uint64_t a = counter_value(loop.line_card.counters(), i);
      const uint64_t b = counter_value(loop.traffic_manager.counters(), i);
      if (a || b) printf("    %-28s %14llu %14llu\n", counter_name(i), static_cast<unsigned long long>(a),
                         static_cast<unsigned long long>(b));
    }
    printf("    up: delivered %llu lost %llu pending %llu; down: delivered %llu lost %llu pending %llu; %.3f ms\n",
           static_cast<unsigned long long>(upstream.delivered()), static_cast<unsigned long long>(upstream.lost()),
           static_cast<unsigned long long>(upstream.pending()), static_cast<unsigned long long>(downstream.delivered()),
           static_cast<unsigned long long>(downstream.lost()), static_cast<unsigned long long>(downstream.pending()),
           loop.time_bits() / 600e3);
  }

  bool ready() const {
    const Endpoint &a = loop.line_card;
    const Endpoint &b = loop.traffic_manager;
    if (!a.aligned() || !b.aligned() || !a.far_xon() || !b.far_xon()) return false;
    if (a.config().retransmit && b.config().retransmit) return a.retransmit_ready() && b.retransmit_ready();
    return true;
  }
  bool wait_ready() { return loop.run_until([this] { return ready(); }, 2 * kMillisecond); }
  // run_until in single steps, for events closer than its slices
  bool step_until(const std::function<bool()> &done, uint64_t limit) {
    for (uint64_t elapsed = 0; elapsed < limit; elapsed += Loopback::kStepBits) {
      if (done()) return true;
      loop.run(Loopback::kStepBits);
    }
    return done();
  }

  void send_up(int channel, size_t length) {
    fill_test_packet(bytes, channel, up_index[channel], length);
    if (loop.line_card.enqueue(channel, bytes.data(), length)) upstream.sent(channel, up_index[channel], length);
    ++up_index[channel];
  }
  void send_down(int channel, size_t length) {
    fill_test_packet(bytes, channel, down_index[channel], length);
    if (loop.traffic_manager.enqueue(channel, bytes.data(), length))
      downstream.sent(channel, down_index[channel], length);
    ++down_index[channel];
  }

  bool drained() const { return upstream.pending() == 0 && downstream.pending() == 0; }
  bool quiet() const { return loop.line_card.idle() && loop.traffic_manager.idle(); }
  bool drain(uint64_t limit) { return loop.run_until([this] { return drained(); }, limit); }

  Loopback loop;
  PacketChecker upstream;
  PacketChecker downstream;
  std::vector<uint8_t> bytes;
  uint32_t up_index[kChannels] = {};
  uint32_t down_index[kChannels] = {};
};

size_t size_for(int channel, int index, int step) {
  return 60 + static_cast<size_t>(index * step + 61 * channel) % 1937;
}

void load_all_sizes(Bench &bench, int step) {
  for (int index = 0; index * step < 1937; ++index) {
    for (int channel = 0; channel < kChannels; ++channel) {
      bench.send_up(channel, size_for(channel, index, step));
      bench.send_down(channel, size_for(channel, index, step));
    }
  }
}

void expect_clean(Result &result, const Bench &bench) {
  for (const PacketChecker *checker : {&bench.upstream, &bench.downstream}) {
    const char *name = checker == &bench.upstream ? "upstream" : "downstream";
    EXPECT(checker->errors() == 0, "%s: %s", name, checker->first_error().c_str());
    EXPECT(checker->lost() == 0 && checker->pending() == 0, "%s: %llu lost, %llu missing", name,
           static_cast<unsigned long long>(checker->lost()), static_cast<unsigned long long>(checker->pending()));
  }
  for (const Endpoint *end : {&bench.loop.line_card, &bench.loop.traffic_manager}) {
    EXPECT(end->counters().rx_packet_drops() == 0, "%llu packets dropped",
           static_cast<unsigned long long>(end->counters().rx_packet_drops()));
    EXPECT(end->counters().tx_restarts_initiated <= 1 && end->counters().window_lost == 0,
           "%llu restarts, %llu bursts lost", static_cast<unsigned long long>(end->counters().tx_restarts_initiated),
           static_cast<unsigned long long>(end->counters().window_lost));
  }
}

// CODING

Result test_coding_reference() {
  Result result;
  std::mt19937_64 random(7);
  for (int i = 0; i < 100000; ++i) {
    const uint64_t word = random();
    const uint32_t crc = static_cast<uint32_t>(random());
    uint64_t state = random() & kScramblerMask;
    uint64_t reference = state;
    EXPECT(crc24_update(crc, word) == crc24_update_serial(crc, word), "crc24 word %016llx",
           static_cast<unsigned long long>(word));
    EXPECT(crc32c_update(crc, word) == crc32c_update_serial(crc, word), "crc32 word %016llx",
           static_cast<unsigned long long>(word));
    EXPECT(scramble_word(state, word) == scramble_word_serial(reference, word) && state == reference,
           "scrambler state %016llx", static_cast<unsigned long long>(reference));
    if (!result.pass) break;
  }
  return result;
}

Result test_scrambler_recurrence() {
  Result result;
  EXPECT(scrambler_seed(0) == 0x2DA5A5A5A5A5A5Bull, "lane 0 seed %llx",
         static_cast<unsigned long long>(scrambler_seed(0)));
  EXPECT(scrambler_seed(7) == (0x2DA5A5A5A5A5A5Aull ^ 8), "lane 7 seed");
  uint64_t state = scrambler_seed(3);
  std::vector<int> key;
  for (int s = 57; s >= 0; --s) key.push_back(static_cast<int>((state >> s) & 1));
  for (int word = 0; word < 40; ++word) {
    const uint64_t stream = scramble_word(state, 0);
    for (int bit = 63; bit >= 0; --bit) key.push_back(static_cast<int>((stream >> bit) & 1));
  }
  for (size_t n = 58; n < key.size(); ++n)
    EXPECT(key[n] == (key[n - 58] ^ key[n - 39]), "keystream bit %zu", n);
  return result;
}

Result test_word_coding() {
  Result result;
  std::mt19937_64 random(11);
  int64_t disparity = 0;
  int64_t worst = 0;
  for (int i = 0; i < 200000; ++i) {
    uint64_t payload = random();
    if (i % 5 == 0) payload &= random();  // unbalanced words
    if (i % 7 == 0) payload |= random();
    const bool control = i & 1;
    uint64_t high = 0;
    const int64_t before = disparity;
    const uint64_t low = encode_67(disparity, control, payload, high);
    if (i == 0) EXPECT(!(high & 4), "first word inverted");
    bool decoded_control = false;
    uint64_t decoded = 0;
    EXPECT(decode_67(high, low, decoded_control, decoded), "framing %llu", static_cast<unsigned long long>(high));
    EXPECT(decoded == payload && decoded_control == control, "word %d", i);
    const int ones = __builtin_popcountll(low) + __builtin_popcountll(high);
    EXPECT(disparity - before == 2 * ones - 67, "disparity step");
    worst = std::max<int64_t>(worst, disparity < 0 ? -disparity : disparity);
    if (!result.pass) break;
  }
  EXPECT(worst <= 2 * 67, "running disparity reached %lld", static_cast<long long>(worst));
  bool control = false;
  uint64_t payload = 0;
  EXPECT(!decode_67(0, 0, control, payload) && !decode_67(3, 0, control, payload), "invalid framing accepted");
  return result;
}

Result test_control_words() {
  Result result;
  BurstControl fields;
  fields.burst = true;
  fields.sop = true;
  fields.eop = kEopBytes | 5;
  fields.calendar_low = false;
  fields.xon = 0xA5C3;
  fields.sequence = 0x5A3;
  fields.channel = 27;
  const uint64_t word = seal_control_word(kCrc24Init, burst_control_fields(fields));
  const BurstControl back = parse_burst_control(word);
  EXPECT(back.burst && back.sop && back.eop == fields.eop && !back.calendar_low && back.xon == 0xA5C3 &&
             back.sequence == 0x5A3 && back.channel == 27,
         "burst control word %016llx", static_cast<unsigned long long>(word));
  EXPECT(((word >> 37) & 7) == 5 && ((word >> 24) & 0xFF) == 0xA3, "sequence bits");
  EXPECT(control_word_crc_good(kCrc24Init, word), "crc");
  for (int bit = 0; bit < 64; ++bit)
    EXPECT(!control_word_crc_good(kCrc24Init, word ^ (1ull << bit)), "flip of bit %d not seen", bit);

  RetransmitControl retransmit;
  retransmit.ack = 0x7FE;
  retransmit.request = true;
  retransmit.request_number = 2;
  retransmit.restart_ack = true;
  retransmit.answered = 3;
  const uint64_t rword = seal_control_word(kCrc24Init, retransmit_control_fields(retransmit));
  const RetransmitControl rback = parse_retransmit_control(rword);
  EXPECT(block_type(rword) == kBlockRetransmit && !is_burst_control(rword), "block type");
  EXPECT(rback.ack == 0x7FE && rback.request && rback.request_number == 2 && !rback.restart && rback.restart_ack &&
             rback.answered == 3,
         "retransmit control word %016llx", static_cast<unsigned long long>(rword));
  EXPECT(((rword >> 40) & 3) == 3, "answered number not in bits 41:40");
  EXPECT(((rword >> 24) & 0xFFFF) == 0, "bits 39:24 not zero");
  return result;
}

// The checker must see a damaged, duplicated or reordered packet.
Result test_checker_catches_faults() {
  Result result;
  PacketChecker checker;
  DeliveredPacket packet;
  for (uint32_t index = 0; index < 4; ++index) checker.sent(3, index, 100);
  packet.channel = 3;
  fill_test_packet(packet.bytes, 3, 0, 100);
  checker.received(packet);
  EXPECT(checker.errors() == 0, "good packet refused");
  checker.received(packet);
  EXPECT(checker.errors() == 1, "duplicate not seen");
  fill_test_packet(packet.bytes, 3, 2, 100);
  packet.bytes[50] ^= 1;
  checker.received(packet);
  EXPECT(checker.errors() == 2, "damaged packet not seen");
  EXPECT(checker.lost() == 1, "loss of packet 1 not counted");
  fill_test_packet(packet.bytes, 3, 1, 100);
  checker.received(packet);
  EXPECT(checker.errors() == 3, "reordered packet not seen");
  fill_test_packet(packet.bytes, 3, 3, 99);
  checker.received(packet);
  EXPECT(checker.errors() == 4, "short packet not seen");
  return result;
}

// LOOPBACK

Result loopback_all_sizes(bool retransmit) {
  Result result;
  Bench bench(retransmit, retransmit);
  EXPECT(bench.wait_ready(), "link did not come up");
  if (retransmit) {
    EXPECT(bench.loop.line_card.retransmit_active() && bench.loop.traffic_manager.retransmit_active(),
           "retransmit format not in use");
  }
  load_all_sizes(bench, 1);
  EXPECT(bench.drain(400 * kMillisecond), "not drained");
  expect_clean(result, bench);
  EXPECT(bench.upstream.delivered() == 1937 * 32 && bench.downstream.delivered() == 1937 * 32,
         "%llu and %llu delivered", static_cast<unsigned long long>(bench.upstream.delivered()),
         static_cast<unsigned long long>(bench.downstream.delivered()));
  const Counters &a = bench.loop.line_card.counters();
  EXPECT(a.crc24_errors == 0 && a.rx_crc32_errors == 0 && a.rx_scrambler_mismatches == 0 &&
             a.rx_framing_word_errors == 0,
         "errors on a clean link");
  return result;
}

Result test_shipping_all_sizes() { return loopback_all_sizes(false); }
Result test_retransmit_all_sizes() { return loopback_all_sizes(true); }

Result test_lane_skew() {
  Result result;
  Bench bench(true, true, 3);
  const unsigned skew[kLanes] = {0, 134, 67, 1, 133, 40, 100, 7};
  for (int lane = 0; lane < kLanes; ++lane) {
    bench.loop.upstream.set_skew(lane, skew[lane]);
    bench.loop.downstream.set_skew(lane, skew[(lane + 3) % kLanes]);
  }
  EXPECT(bench.wait_ready(), "link did not come up with two words of skew");
  load_all_sizes(bench, 13);
  EXPECT(bench.drain(100 * kMillisecond), "not drained");
  expect_clean(result, bench);
  EXPECT(bench.loop.line_card.counters().rx_deskew_overflows == 0, "deskew overflow");
  return result;
}

Result test_retransmit_random_errors() {
  Result result;
  Bench bench(true, true, 5);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.loop.upstream.set_ber_all(2e-5);
  bench.loop.downstream.set_ber_all(2e-5);
  load_all_sizes(bench, 5);
  bool burst_done = false;
  EXPECT(bench.loop.run_until(
             [&] {
               if (!burst_done && bench.loop.time_bits() > 10 * kMillisecond) {
                 bench.loop.upstream.inject_burst(2, 300);
                 bench.loop.downstream.inject_burst(5, 300);
                 burst_done = true;
               }
               return bench.drained();
             },
             300 * kMillisecond),
         "not drained");
  expect_clean(result, bench);
  const Counters &a = bench.loop.line_card.counters();
  const Counters &b = bench.loop.traffic_manager.counters();
  EXPECT(a.tx_replays > 10 && b.tx_replays > 10, "only %llu and %llu replays",
         static_cast<unsigned long long>(a.tx_replays), static_cast<unsigned long long>(b.tx_replays));
  EXPECT(a.crc24_errors > 0 && b.crc24_errors > 0, "no errors seen");
  EXPECT(a.request_timeouts + b.request_timeouts > 0, "no request time-out exercised");
  EXPECT(a.tx_cuts > 0 && b.rx_bursts_cut > 0, "no cut burst");
  EXPECT(a.tx_repeat_requests > 0 && a.duplicates_dropped + b.duplicates_dropped > 0,
         "no repeated request or duplicate burst exercised");
  return result;
}

Result outage(bool retransmit, const std::function<void(Bench &, bool)> &fault, const char *what) {
  Result result;
  Bench bench(retransmit, retransmit, 9);
  EXPECT(bench.wait_ready(), "link did not come up");
  load_all_sizes(bench, 7);
  bench.loop.run(2 * kMillisecond);
  fault(bench, true);
  bench.loop.run(60 * kMicrosecond);
  fault(bench, false);
  EXPECT(bench.drain(200 * kMillisecond), "%s: not drained", what);
  expect_clean(result, bench);
  const Counters &b = bench.loop.traffic_manager.counters();
  EXPECT(b.rx_alignment_losses >= 1 && b.rx_alignments >= 2, "%s: no relock seen", what);
  return result;
}

Result test_retransmit_lane_lost() {
  return outage(true, [](Bench &bench, bool on) { bench.loop.upstream.set_lane_lost(3, on); }, "lane 3 lost");
}

Result test_retransmit_clock_lost() {
  return outage(true, [](Bench &bench, bool on) {
    bench.loop.upstream.set_clock_lost(on);
    bench.loop.downstream.set_lane_lost(6, on);
  }, "clock lost");
}

Result test_retransmit_core_reset() {
  Result result;
  Bench bench(true, true, 13);
  EXPECT(bench.wait_ready(), "link did not come up");
  load_all_sizes(bench, 9);
  bench.loop.run(3 * kMillisecond);
  bench.loop.line_card.core_reset();
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 200 * kMillisecond), "not drained");
  bench.loop.run(100 * kMicrosecond);
  const Counters &a = bench.loop.line_card.counters();
  const Counters &b = bench.loop.traffic_manager.counters();
  for (const PacketChecker *checker : {&bench.upstream, &bench.downstream})
    EXPECT(checker->errors() == 0, "%s", checker->first_error().c_str());
  EXPECT(a.tx_restarts_initiated == 2 && b.tx_restarts_answered == 2 && a.restarts == 2 && b.restarts == 2,
         "restarts %llu, answered %llu, completed %llu and %llu",
         static_cast<unsigned long long>(a.tx_restarts_initiated),
         static_cast<unsigned long long>(b.tx_restarts_answered), static_cast<unsigned long long>(a.restarts),
         static_cast<unsigned long long>(b.restarts));
  const uint64_t up_lost = bench.upstream.lost() + bench.upstream.pending();
  const uint64_t down_lost = bench.downstream.lost() + bench.downstream.pending();
  EXPECT(up_lost <= a.tx_window_lost_packets + a.packets_truncated + b.rx_packet_drops(),
         "upstream: %llu lost, not all counted", static_cast<unsigned long long>(up_lost));
  EXPECT(down_lost <= b.tx_window_lost_packets + b.packets_truncated + a.rx_packet_drops(),
         "downstream: %llu lost, not all counted", static_cast<unsigned long long>(down_lost));
  EXPECT(bench.upstream.delivered() > 0 && bench.downstream.delivered() > 0, "nothing delivered after restart");
  return result;
}

// Restarts in quick succession and under errors must neither duplicate nor
// splice a packet, and every loss must be counted.
Result restart_storm(bool errors, uint64_t gap_bits, uint64_t seed) {
  Result result;
  Bench bench(true, true, seed);
  EXPECT(bench.wait_ready(), "link did not come up");
  if (errors) {
    bench.loop.upstream.set_ber_all(1e-5);
    bench.loop.downstream.set_ber_all(1e-5);
  }
  load_all_sizes(bench, 9);
  bench.loop.run(2 * kMillisecond);
  bench.loop.line_card.core_reset();
  bench.loop.run(gap_bits);
  bench.loop.line_card.core_reset();
  bench.loop.run(gap_bits / 2 + 600);
  bench.loop.traffic_manager.core_reset();
  bench.loop.run(1 * kMillisecond);
  bench.loop.upstream.set_ber_all(0);
  bench.loop.downstream.set_ber_all(0);
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 300 * kMillisecond), "not drained");
  bench.loop.run(100 * kMicrosecond);
  const Counters &a = bench.loop.line_card.counters();
  const Counters &b = bench.loop.traffic_manager.counters();
  for (const PacketChecker *checker : {&bench.upstream, &bench.downstream})
    EXPECT(checker->errors() == 0, "%s", checker->first_error().c_str());
  const uint64_t up_lost = bench.upstream.lost() + bench.upstream.pending();
  const uint64_t down_lost = bench.downstream.lost() + bench.downstream.pending();
  EXPECT(up_lost <= a.tx_window_lost_packets + a.packets_truncated + b.rx_packet_drops(),
         "upstream: %llu lost, not all counted", static_cast<unsigned long long>(up_lost));
  EXPECT(down_lost <= b.tx_window_lost_packets + b.packets_truncated + a.rx_packet_drops(),
         "downstream: %llu lost, not all counted", static_cast<unsigned long long>(down_lost));
  EXPECT(bench.loop.line_card.retransmit_ready() && bench.loop.traffic_manager.retransmit_ready(),
         "handshake did not complete");
  const uint64_t before = bench.upstream.delivered() + bench.downstream.delivered();
  for (int channel = 0; channel < kChannels; ++channel) {
    bench.send_up(channel, 1000);
    bench.send_down(channel, 1000);
  }
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 10 * kMillisecond), "no traffic after the restarts");
  bench.loop.run(50 * kMicrosecond);
  EXPECT(bench.upstream.delivered() + bench.downstream.delivered() == before + 2 * kChannels,
         "packets sent after the restarts were lost");
  return result;
}

Result test_restarts_back_to_back() { return restart_storm(false, 3 * kMicrosecond, 47); }
Result test_restarts_under_errors() { return restart_storm(true, 40 * kMicrosecond, 53); }

Result test_shipping_losses_counted() {
  Result result;
  Bench bench(false, false, 17);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.loop.upstream.set_ber_all(1e-5);
  bench.loop.downstream.set_ber_all(1e-5);
  load_all_sizes(bench, 5);
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 300 * kMillisecond), "not drained");
  bench.loop.run(50 * kMicrosecond);
  const Counters &a = bench.loop.line_card.counters();
  const Counters &b = bench.loop.traffic_manager.counters();
  for (int direction = 0; direction < 2; ++direction) {
    const PacketChecker &checker = direction ? bench.downstream : bench.upstream;
    const Counters &receiver = direction ? a : b;
    const char *name = direction ? "downstream" : "upstream";
    const uint64_t lost = checker.lost() + checker.pending();
    const uint64_t counted = receiver.rx_packet_drops() + receiver.rx_bursts_unknown;
    EXPECT(checker.errors() == 0, "%s: %s", name, checker.first_error().c_str());
    EXPECT(lost > 0, "%s: no loss at this error rate", name);
    EXPECT(lost <= counted, "%s: %llu lost, %llu counted", name, static_cast<unsigned long long>(lost),
           static_cast<unsigned long long>(counted));
  }
  return result;
}

Result test_shipping_lane_lost_counted() {
  Result result;
  Bench bench(false, false, 19);
  EXPECT(bench.wait_ready(), "link did not come up");
  load_all_sizes(bench, 11);
  bench.loop.run(2 * kMillisecond);
  bench.loop.upstream.set_lane_lost(5, true);
  bench.loop.run(40 * kMicrosecond);
  bench.loop.upstream.set_lane_lost(5, false);
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 200 * kMillisecond), "not drained");
  bench.loop.run(100 * kMicrosecond);
  const Counters &b = bench.loop.traffic_manager.counters();
  const uint64_t lost = bench.upstream.lost() + bench.upstream.pending();
  EXPECT(bench.upstream.errors() == 0, "%s", bench.upstream.first_error().c_str());
  EXPECT(b.rx_alignment_losses == 1, "%llu alignment losses", static_cast<unsigned long long>(b.rx_alignment_losses));
  EXPECT(lost > 0 && b.rx_packet_drops() > 0, "loss not seen");
  EXPECT(bench.downstream.lost() + bench.downstream.pending() == 0, "downstream lost packets");
  return result;
}

Result test_port_rule_violation() {
  Result result;
  EndpointConfig breaker = traffic_manager_config(false);
  breaker.send_downstream = false;
  Bench bench(line_card_config(false), breaker, 23);
  EXPECT(bench.wait_ready(), "link did not come up");
  // A packet of channel 15 preempts an open one of channel 8 on the same
  // port, then packets of ports 1 and 2 follow alone.
  bench.send_down(8, 1500);
  bench.loop.run(2 * kMicrosecond);
  bench.send_down(15, 1500);
  bench.loop.run(100 * kMicrosecond);
  bench.send_down(9, 800);
  bench.send_down(16, 900);
  bench.loop.run(200 * kMicrosecond);
  const Counters &a = bench.loop.line_card.counters();
  EXPECT(a.open_packet_drops == 1 && a.rx_rule_aborts == 1, "rule drops %llu, aborts %llu",
         static_cast<unsigned long long>(a.open_packet_drops),
         static_cast<unsigned long long>(a.rx_rule_aborts));
  EXPECT(bench.downstream.errors() == 0, "%s", bench.downstream.first_error().c_str());
  EXPECT(bench.downstream.delivered() == 2, "%llu delivered", static_cast<unsigned long long>(bench.downstream.delivered()));
  EXPECT(bench.downstream.pending() == 2, "the two interleaved packets were not both dropped");
  return result;
}

Result test_port_rule_obeyed() {
  Result result;
  Bench bench(false, false, 29);
  EXPECT(bench.wait_ready(), "link did not come up");
  for (int round = 0; round < 40; ++round)
    for (int channel = 0; channel < kChannels; ++channel) bench.send_down(channel, 1000 + 17 * round);
  EXPECT(bench.drain(50 * kMillisecond), "not drained");
  expect_clean(result, bench);
  return result;
}

Result test_xoff() {
  Result result;
  Bench bench(true, true, 31);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.loop.line_card.set_advertised_xon(~(1u << 5));
  bench.loop.run(5 * kMicrosecond);
  EXPECT(!(bench.loop.traffic_manager.far_xon() & (1u << 5)), "XOFF not seen");
  for (int i = 0; i < 20; ++i) bench.send_down(5, 500);
  bench.send_down(6, 500);
  bench.loop.run(200 * kMicrosecond);
  EXPECT(bench.downstream.delivered() == 1, "%llu delivered under XOFF",
         static_cast<unsigned long long>(bench.downstream.delivered()));
  bench.loop.line_card.set_advertised_xon(~0u);
  EXPECT(bench.drain(10 * kMillisecond), "not drained after XON");
  expect_clean(result, bench);
  return result;
}

Result test_fallback() {
  Result result;
  Bench bench(true, false, 37);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.loop.run(20 * kMicrosecond);
  EXPECT(!bench.loop.line_card.retransmit_active(), "retransmit used against a shipping far end");
  EXPECT(bench.loop.line_card.counters().fallbacks == 0, "fallback counted %llu times without a change",
         static_cast<unsigned long long>(bench.loop.line_card.counters().fallbacks));
  load_all_sizes(bench, 31);
  EXPECT(bench.drain(50 * kMillisecond), "not drained");
  expect_clean(result, bench);
  return result;
}

// One end's retransmit bit is cleared under a downstream backlog of long
// packets to two ports. Each end falls back on its own view of the other's
// bit, and the traffic manager drops the rest of the packets it had open.
// It is then sent one packet to each port on a channel of its own. The line
// card must have ended the cut packets by the time these arrive, so both
// are delivered and none is refused under the one-open-packet rule.
Result test_fallback_open_packets() {
  Result result;
  for (int first = 0; first < 2; ++first) {
    Bench bench(true, true, 53 + first);
    Endpoint &line_card = bench.loop.line_card;
    Endpoint &traffic_manager = bench.loop.traffic_manager;
    const char *order = first ? "traffic manager" : "line card";
    EXPECT(bench.wait_ready(), "link did not come up");
    for (int index = 0; index < 30; ++index)
      for (int channel : {2, 10}) bench.send_down(channel, 1500 + static_cast<size_t>(index * 37 + channel * 11) % 497);
    bench.loop.run(40 * kMicrosecond);
    (first ? traffic_manager : line_card).set_retransmit(false);
    EXPECT(bench.loop.run_until([&] { return !traffic_manager.retransmit_active(); }, kMillisecond),
           "traffic manager still in the retransmit format after 1 ms");
    for (int channel : {2, 10}) traffic_manager.withdraw_unstarted(channel);
    int late_delivered = 0;
    line_card.set_delivery([&](DeliveredPacket &packet) {
      if (packet.channel == 4 || packet.channel == 12) ++late_delivered;
      bench.downstream.received(packet);
    });
    EXPECT(bench.loop.run_until([&] { return !line_card.retransmit_active(); }, kMillisecond),
           "line card still in the retransmit format after 1 ms");
    bench.loop.run(10 * kMicrosecond);
    for (int channel : {4, 12}) bench.send_down(channel, 1614);
    bench.loop.run(200 * kMicrosecond);
    EXPECT(late_delivered == 2, "%s falling back first: %d of 2 packets sent after the fallbacks delivered", order,
           late_delivered);
    EXPECT(line_card.counters().open_packet_drops == 0, "%s falling back first: %llu packets refused at their SOP",
           order, static_cast<unsigned long long>(line_card.counters().open_packet_drops));
    EXPECT(bench.downstream.errors() == 0, "downstream: %s", bench.downstream.first_error().c_str());
  }
  return result;
}

// The line card falls back while downstream alignment is lost, and the
// traffic manager, which takes no capable bit for 80 us, keeps sending in
// the retransmit format after the relock. The line card's quiet count
// restarts at the relock, so the far end's packets are still taken in the
// retransmit format there, and ended at the cut that follows the far end's
// fallback. Packets sent after that fallback must then be delivered, none
// refused under the one-open-packet rule.
Result test_fallback_quiet_aligned() {
  Result result;
  EndpointConfig far = traffic_manager_config(true);
  far.replay_words = 16384;
  far.fixed_window_words = 16384;  // no acks come after the fallback
  Bench bench(line_card_config(true), far, 61);
  Endpoint &line_card = bench.loop.line_card;
  Endpoint &traffic_manager = bench.loop.traffic_manager;
  EXPECT(bench.wait_ready(), "link did not come up");
  for (int index = 0; index < 40; ++index)
    for (int channel : {2, 10}) bench.send_down(channel, 1500 + static_cast<size_t>(index * 37 + channel * 11) % 497);
  bench.loop.run(40 * kMicrosecond);

  traffic_manager.hold_far_retransmit(80 * kMicrosecond);
  bench.loop.downstream.set_lane_lost(3, true);
  bench.loop.run(kMicrosecond);
  line_card.set_retransmit(false);
  EXPECT(bench.loop.run_until([&] { return !line_card.retransmit_active(); }, 100 * kMicrosecond),
         "line card did not fall back");
  bench.loop.run(8 * kMicrosecond);
  bench.loop.downstream.set_lane_lost(3, false);
  EXPECT(bench.loop.run_until([&] { return line_card.aligned(); }, 200 * kMicrosecond), "no relock");
  EXPECT(traffic_manager.retransmit_active(), "traffic manager fell back before the relock");
  const uint64_t relocked = bench.loop.time_bits();

  EXPECT(bench.step_until([&] { return !traffic_manager.retransmit_active(); }, kMillisecond),
         "traffic manager still in the retransmit format after 1 ms");
  const bool tail = line_card.receive_tail();
  const double tail_us = (bench.loop.time_bits() - relocked) / static_cast<double>(kMicrosecond);
  for (int channel : {2, 10}) traffic_manager.withdraw_unstarted(channel);
  int late_delivered = 0;
  line_card.set_delivery([&](DeliveredPacket &packet) {
    if (packet.channel == 4 || packet.channel == 12) ++late_delivered;
    bench.downstream.received(packet);
  });
  EXPECT(bench.loop.run_until([&] { return !traffic_manager.fallback_waiting(); }, kMillisecond),
         "traffic manager still waiting after 1 ms");
  for (int channel : {4, 12}) bench.send_down(channel, 1614);
  bench.loop.run(200 * kMicrosecond);
  EXPECT(late_delivered == 2, "%d of 2 packets sent after the far end's fallback delivered", late_delivered);
  EXPECT(line_card.counters().open_packet_drops == 0, "%llu packets refused at their SOP",
         static_cast<unsigned long long>(line_card.counters().open_packet_drops));
  EXPECT(bench.downstream.errors() == 0, "downstream: %s", bench.downstream.first_error().c_str());
  EXPECT(tail, "line card left the retransmit format before the far end, %.1f us after the relock", tail_us);
  return result;
}

// The line card falls back right after a downstream CRC24 error has made it
// send a request. The far end still runs the retransmit format and replays
// from the lost burst, here packets of one burst each. The line card's receiver keeps E until the cut, so
// the replay is taken in order and nothing that it first sent after the
// lost burst is delivered twice or ahead of it.
Result test_fallback_replay_in_order() {
  Result result;
  Bench bench(true, true, 67);
  Endpoint &line_card = bench.loop.line_card;
  Endpoint &traffic_manager = bench.loop.traffic_manager;
  EXPECT(bench.wait_ready(), "link did not come up");
  for (int index = 0; index < 100; ++index)
    for (int channel : {1, 9, 17, 25}) bench.send_down(channel, 64 + static_cast<size_t>(index * 41 + channel * 7) % 185);
  bench.loop.run(30 * kMicrosecond);

  const uint64_t requests = line_card.counters().requests_sent;
  bench.loop.downstream.inject_burst(2, 40);
  EXPECT(bench.step_until([&] { return line_card.counters().requests_sent > requests; }, 20 * kMicrosecond),
         "no request after the CRC24 error");
  const uint64_t words = line_card.counters().tx_retransmit_words;
  EXPECT(bench.step_until([&] { return line_card.counters().tx_retransmit_words > words; }, 2 * kMicrosecond),
         "request not sent");
  const uint64_t replays = traffic_manager.counters().tx_replays;
  line_card.set_retransmit(false);
  EXPECT(bench.step_until([&] { return !line_card.retransmit_active(); }, 100 * kMicrosecond),
         "line card did not fall back");
  EXPECT(traffic_manager.counters().tx_replays == replays, "the far end replayed before the line card fell back");
  EXPECT(bench.loop.run_until([&] { return !traffic_manager.retransmit_active(); }, kMillisecond),
         "traffic manager still in the retransmit format after 1 ms");
  EXPECT(traffic_manager.counters().tx_replays > replays, "the far end never replayed");
  bench.loop.run(500 * kMicrosecond);
  EXPECT(bench.downstream.errors() == 0, "downstream: %s", bench.downstream.first_error().c_str());
  EXPECT(bench.downstream.delivered() >= 300, "%llu packets delivered",
         static_cast<unsigned long long>(bench.downstream.delivered()));
  return result;
}

// The traffic manager falls back with long packets queued on channels 3 and
// 11, and the line card turns both XOFF during its fallback wait. Up to three
// bursts that it granted under XON are held through the wait and sent first
// when it ends, before a packet of channel 21 that is XON.
Result test_fallback_held_grants() {
  Result result;
  Bench bench(true, true, 73);
  Endpoint &line_card = bench.loop.line_card;
  Endpoint &traffic_manager = bench.loop.traffic_manager;
  EXPECT(bench.wait_ready(), "link did not come up");
  for (int index = 0; index < 20; ++index)
    for (int channel : {3, 11}) bench.send_down(channel, 1500 + static_cast<size_t>(index * 53 + channel) % 497);
  bench.loop.run(30 * kMicrosecond);

  traffic_manager.set_retransmit(false);
  EXPECT(bench.step_until([&] { return !traffic_manager.retransmit_active(); }, 100 * kMicrosecond),
         "traffic manager did not fall back");
  const uint32_t held = (1u << 3) | (1u << 11);
  line_card.set_advertised_xon(~held);
  EXPECT(bench.step_until([&] { return !(traffic_manager.far_xon() & held); }, 20 * kMicrosecond),
         "XOFF not heard");
  EXPECT(traffic_manager.fallback_waiting(), "fallback wait over before the XOFF was heard");
  const uint64_t bursts = traffic_manager.counters().bursts_sent;
  int64_t held_before_channel_21 = -1;
  line_card.set_delivery([&](DeliveredPacket &packet) {
    if (packet.channel == 21) held_before_channel_21 = static_cast<int64_t>(traffic_manager.held_bursts_sent());
    bench.downstream.received(packet);
  });
  bench.send_down(21, 200);
  bench.loop.run(100 * kMicrosecond);
  const uint64_t sent = traffic_manager.counters().bursts_sent - bursts;
  EXPECT(traffic_manager.held_bursts_sent() == 3 && sent == 4,
         "%llu held bursts sent under XOFF, %llu bursts in all after the XOFF",
         static_cast<unsigned long long>(traffic_manager.held_bursts_sent()), static_cast<unsigned long long>(sent));
  EXPECT(held_before_channel_21 == 3, "channel 21 delivered after %lld held bursts",
         static_cast<long long>(held_before_channel_21));
  line_card.set_advertised_xon(~0u);
  EXPECT(bench.drain(20 * kMillisecond), "not drained");
  EXPECT(bench.downstream.errors() == 0, "downstream: %s", bench.downstream.first_error().c_str());
  return result;
}

Result test_window_limits() {
  Result result;
  EndpointConfig line_card = line_card_config(true);
  line_card.replay_words = 150;
  EndpointConfig traffic_manager = traffic_manager_config(true);
  traffic_manager.max_outstanding = 3;
  Bench bench(line_card, traffic_manager, 41);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.loop.upstream.set_ber_all(1e-5);
  load_all_sizes(bench, 17);
  EXPECT(bench.drain(200 * kMillisecond), "not drained");
  expect_clean(result, bench);
  EXPECT(bench.loop.line_card.counters().tx_window_stalls > 0 &&
             bench.loop.traffic_manager.counters().tx_window_stalls > 0,
         "window never full (%llu, %llu stalls)",
         static_cast<unsigned long long>(bench.loop.line_card.counters().tx_window_stalls),
         static_cast<unsigned long long>(bench.loop.traffic_manager.counters().tx_window_stalls));
  return result;
}

// DEEP WINDOW

EndpointConfig with_window(EndpointConfig config, bool deep) {
  config.deep_window = deep;
  config.replay_words = deep ? 1536 : 1024;
  return config;
}

// Each pairing of window depths. A sender runs the deep window only while
// both ends advertise it. Each end in turn sends on, XOFF ignored, while
// every lane towards it is lost, so that no ack comes back and its window
// fills to its limit. The other direction stays clean, so no request holds
// the sender.
Result test_deep_window_agreement() {
  Result result;
  for (int pairing = 0; pairing < 4; ++pairing) {
    const bool line_card_deep = pairing & 1;
    const bool traffic_manager_deep = pairing & 2;
    const unsigned agreed = line_card_deep && traffic_manager_deep ? kDeepWindowWords : kPresentWindowWords;
    Bench bench(with_window(line_card_config(true), line_card_deep),
                with_window(traffic_manager_config(true), traffic_manager_deep), 71 + pairing);
    Endpoint &a = bench.loop.line_card;
    Endpoint &b = bench.loop.traffic_manager;
    EXPECT(bench.wait_ready(), "pairing %d: link did not come up", pairing);
    EXPECT(a.far_deep_window() == traffic_manager_deep && b.far_deep_window() == line_card_deep,
           "pairing %d: deep-window bits heard %d %d", pairing, a.far_deep_window(), b.far_deep_window());
    EXPECT(a.window_limit() == agreed && b.window_limit() == agreed, "pairing %d: windows %u and %u, agreed %u",
           pairing, a.window_limit(), b.window_limit(), agreed);

    for (Endpoint *sender : {&a, &b}) {
      const bool up = sender == &a;
      LaneChannel &back = up ? bench.loop.downstream : bench.loop.upstream;
      sender->ignore_far_xoff(0xFFFFFFFF);
      sender->clear_window_peak();
      const uint64_t stalls = sender->counters().tx_window_stalls;
      for (int index = 0; index < 200; ++index) {
        if (up) bench.send_up(index % 4, 60);
        else bench.send_down(8 * (index % 4), 60);
      }
      bench.loop.run(2 * kMicrosecond);
      back.set_lane_lost(5, true);
      bench.loop.run(60 * kMicrosecond);
      EXPECT(sender->window_peak() <= agreed && sender->window_peak() + 8 > agreed,
             "pairing %d: %s window reached %u words, agreed %u", pairing, up ? "line card" : "traffic manager",
             sender->window_peak(), agreed);
      EXPECT(sender->counters().tx_window_stalls > stalls, "pairing %d: %s never waited for window room", pairing,
             up ? "line card" : "traffic manager");
      back.set_lane_lost(5, false);
      sender->ignore_far_xoff(0);
      EXPECT(bench.drain(20 * kMillisecond), "pairing %d: not drained", pairing);
    }
    expect_clean(result, bench);
  }
  return result;
}

// A change of the far end's bit is taken only at the next restart.
Result test_deep_window_at_restart() {
  Result result;
  Bench bench(with_window(line_card_config(true), true), with_window(traffic_manager_config(true), true), 79);
  Endpoint &a = bench.loop.line_card;
  Endpoint &b = bench.loop.traffic_manager;
  EXPECT(bench.wait_ready(), "link did not come up");
  EXPECT(a.window_limit() == kDeepWindowWords && b.window_limit() == kDeepWindowWords, "windows %u and %u",
         a.window_limit(), b.window_limit());
  b.set_deep_window(false);
  bench.loop.run(100 * kMicrosecond);
  EXPECT(!a.far_deep_window(), "the cleared bit was not heard");
  EXPECT(a.window_limit() == kDeepWindowWords, "window changed to %u without a restart", a.window_limit());
  b.force_restart();
  EXPECT(bench.loop.run_until([&] { return b.counters().restarts == 2 && a.counters().restarts == 2; },
                              2 * kMillisecond),
         "restart not completed");
  EXPECT(a.window_limit() == kPresentWindowWords && b.window_limit() == kPresentWindowWords,
         "windows %u and %u after the restart", a.window_limit(), b.window_limit());
  b.set_deep_window(true);
  bench.loop.run(100 * kMicrosecond);
  a.force_restart();
  EXPECT(bench.loop.run_until([&] { return b.counters().restarts == 3 && a.counters().restarts == 3; },
                              2 * kMillisecond),
         "second restart not completed");
  EXPECT(a.window_limit() == kDeepWindowWords && b.window_limit() == kDeepWindowWords,
         "windows %u and %u after the second restart", a.window_limit(), b.window_limit());
  load_all_sizes(bench, 97);
  EXPECT(bench.drain(50 * kMillisecond), "not drained");
  for (const PacketChecker *checker : {&bench.upstream, &bench.downstream})
    EXPECT(checker->errors() == 0 && checker->lost() == 0, "%s", checker->first_error().c_str());
  return result;
}

// A packet ending with the error EOP code is dropped and counted, and its
// channel goes on with the next packet. A restart without a reset follows.
Result test_error_eop_and_forced_restart() {
  Result result;
  Bench bench(true, true, 59);
  EXPECT(bench.wait_ready(), "link did not come up");
  for (int i = 0; i < 5; ++i) {
    if (i == 2) {
      fill_test_packet(bench.bytes, 3, 1000, 700);
      EXPECT(bench.loop.traffic_manager.enqueue(3, bench.bytes.data(), 700, true), "refused");
    } else {
      bench.send_down(3, 300 + 200 * i);
    }
  }
  EXPECT(bench.drain(2 * kMillisecond), "not drained");
  EXPECT(bench.downstream.errors() == 0 && bench.downstream.lost() == 0 && bench.downstream.delivered() == 4,
         "%llu delivered: %s", static_cast<unsigned long long>(bench.downstream.delivered()),
         bench.downstream.first_error().c_str());
  const Counters &a = bench.loop.line_card.counters();
  EXPECT(a.rx_packets_error_eop == 1 && a.packets_aborted == 1 && a.bursts_ignored == 0,
         "error EOP %llu, aborted %llu, ignored %llu", static_cast<unsigned long long>(a.rx_packets_error_eop),
         static_cast<unsigned long long>(a.packets_aborted), static_cast<unsigned long long>(a.bursts_ignored));

  load_all_sizes(bench, 41);
  bench.loop.run(300 * kMicrosecond);
  bench.loop.traffic_manager.force_restart();
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 100 * kMillisecond), "not drained after restart");
  bench.loop.run(50 * kMicrosecond);
  const Counters &b = bench.loop.traffic_manager.counters();
  for (const PacketChecker *checker : {&bench.upstream, &bench.downstream})
    EXPECT(checker->errors() == 0, "%s", checker->first_error().c_str());
  const uint64_t down_lost = bench.downstream.lost() + bench.downstream.pending();
  EXPECT(down_lost <= b.tx_window_lost_packets + b.packets_truncated + a.rx_packet_drops() - 1,
         "downstream: %llu lost, not all counted", static_cast<unsigned long long>(down_lost));
  EXPECT(b.tx_restarts_initiated == 2 && b.restarts == 2, "forced restart not completed");
  return result;
}

// WORD SEQUENCES FROM A FAULTY FAR END

// Hands a control word to the deframer, sealed over the data words since the
// previous one, and restarts the running CRC24.
void deframe_control(Endpoint &end, uint32_t &crc, const BurstControl &fields) {
  end.deframe_word(seal_control_word(crc, burst_control_fields(fields)), true);
  crc = kCrc24Init;
}

void deframe_data(Endpoint &end, uint32_t &crc, int words) {
  for (int word = 0; word < words; ++word) {
    const uint64_t payload = 0x0123456789ABCDEFull * static_cast<uint64_t>(word + 1);
    crc = crc24_update(crc, payload);
    end.deframe_word(payload, false);
  }
}

BurstControl burst_start(unsigned channel, unsigned eop, unsigned sequence = 0) {
  BurstControl fields;
  fields.burst = true;
  fields.sop = true;
  fields.eop = eop;
  fields.channel = channel;
  fields.sequence = sequence;
  return fields;
}

BurstControl idle_control(unsigned eop) {
  BurstControl fields;
  fields.eop = eop;
  return fields;
}

// A burst with no data words that does not end with the cut code is a framing
// error: never accepted, and in the shipping format it aborts the open packet.
// A cut burst with no data words is no error.
Result test_empty_burst_rejected() {
  Result result;
  Endpoint end(line_card_config(false));
  uint32_t crc = kCrc24Init;
  deframe_control(end, crc, idle_control(kEopNone));
  deframe_control(end, crc, burst_start(5, kEopNone));
  deframe_data(end, crc, 8);
  deframe_control(end, crc, burst_start(6, kEopNone));
  deframe_control(end, crc, idle_control(kEopNone));
  const Counters &counters = end.counters();
  EXPECT(counters.bursts_accepted == 1, "%llu bursts accepted, the empty one among them",
         static_cast<unsigned long long>(counters.bursts_accepted));
  EXPECT(counters.rx_bursts_bad == 1 && counters.crc24_errors == 0, "%llu bad bursts, %llu CRC24 errors",
         static_cast<unsigned long long>(counters.rx_bursts_bad),
         static_cast<unsigned long long>(counters.crc24_errors));
  EXPECT(counters.packets_aborted == 1 && counters.open_packet_drops == 0,
         "%llu packets aborted, %llu open-packet drops", static_cast<unsigned long long>(counters.packets_aborted),
         static_cast<unsigned long long>(counters.open_packet_drops));
  deframe_control(end, crc, burst_start(7, kEopNone));
  deframe_control(end, crc, idle_control(kEopCut));
  EXPECT(counters.rx_bursts_cut == 1 && counters.rx_bursts_bad == 1, "empty cut: %llu cut, %llu bad",
         static_cast<unsigned long long>(counters.rx_bursts_cut),
         static_cast<unsigned long long>(counters.rx_bursts_bad));
  return result;
}

// In the shipping format a cut burst aborts only the packet open on its own
// channel, while a packet of another port goes on and is delivered.
Result test_cut_aborts_its_channel() {
  Result result;
  Endpoint end(line_card_config(false));
  uint32_t crc = kCrc24Init;
  deframe_control(end, crc, idle_control(kEopNone));
  deframe_control(end, crc, burst_start(1, kEopNone));
  deframe_data(end, crc, 8);
  deframe_control(end, crc, burst_start(9, kEopNone));
  deframe_data(end, crc, 8);
  BurstControl next = burst_start(1, kEopNone);
  next.sop = false;
  deframe_control(end, crc, next);
  deframe_data(end, crc, 3);
  next.channel = 9;
  next.eop = kEopCut;
  deframe_control(end, crc, next);
  deframe_data(end, crc, 8);
  deframe_control(end, crc, idle_control(kEopBytes));
  const Counters &counters = end.counters();
  EXPECT(counters.rx_bursts_cut == 1, "%llu cut bursts", static_cast<unsigned long long>(counters.rx_bursts_cut));
  EXPECT(counters.packets_aborted == 1, "%llu packets aborted, not only channel 1's",
         static_cast<unsigned long long>(counters.packets_aborted));
  EXPECT(counters.rx_packets == 1, "%llu packets delivered, channel 9's missing",
         static_cast<unsigned long long>(counters.rx_packets));
  return result;
}

// A data word after an idle control word is a framing error of the next
// control word: the open packet is aborted, and that control word still
// opens its burst.
Result test_data_after_idle() {
  Result result;
  Endpoint end(line_card_config(false));
  uint32_t crc = kCrc24Init;
  deframe_control(end, crc, idle_control(kEopNone));
  deframe_control(end, crc, burst_start(3, kEopNone));
  deframe_data(end, crc, 8);
  deframe_control(end, crc, idle_control(kEopNone));
  deframe_data(end, crc, 1);
  deframe_control(end, crc, burst_start(10, kEopNone));
  deframe_data(end, crc, 8);
  deframe_control(end, crc, idle_control(kEopBytes));
  const Counters &counters = end.counters();
  EXPECT(counters.rx_bursts_unknown == 1 && counters.crc24_errors == 0, "%llu stray runs, %llu CRC24 errors",
         static_cast<unsigned long long>(counters.rx_bursts_unknown),
         static_cast<unsigned long long>(counters.crc24_errors));
  EXPECT(counters.packets_aborted == 1, "%llu packets aborted, channel 3's open packet kept",
         static_cast<unsigned long long>(counters.packets_aborted));
  EXPECT(counters.rx_packets == 1 && counters.bursts_accepted == 2, "%llu packets, %llu bursts accepted",
         static_cast<unsigned long long>(counters.rx_packets),
         static_cast<unsigned long long>(counters.bursts_accepted));
  return result;
}

// The one-way path of a burst and the way of an ack back to the window follow
// the round trip of the specification: 1.775 us each way, and 0.10 us of ack
// processing before the window is free.
Result test_round_trip_parts() {
  Result result;
  Bench bench(true, true, 71);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.send_down(2, 200);
  EXPECT(bench.drain(2 * kMillisecond), "not drained");
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 1 * kMillisecond), "not quiet");

  // The model moves in steps of 60 bits, so each figure is the mean of many
  // packets, whose words fall at different phases of the steps
  Endpoint &sender = bench.loop.line_card;
  Endpoint &receiver = bench.loop.traffic_manager;
  constexpr int kPackets = 40;
  double one_way = 0, back = 0;
  int measured = 0;
  for (int packet = 0; packet < kPackets; ++packet) {
    bench.loop.run((10 + packet % 7) * kMicrosecond + packet * Loopback::kStepBits);
    const uint64_t bursts = sender.counters().bursts_sent;
    const uint64_t before = bench.upstream.delivered();
    bench.send_up(5, 60);
    uint64_t sent = 0, delivered = 0, acked = 0, freed = 0, acks = 0;
    const uint64_t limit = bench.loop.time_bits() + 50 * kMicrosecond;
    while (bench.loop.time_bits() < limit && !freed) {
      bench.loop.run(Loopback::kStepBits);
      const uint64_t now = bench.loop.time_bits();
      if (!sent && sender.counters().bursts_sent != bursts) sent = now;
      if (sent && !delivered && bench.upstream.delivered() != before) {
        delivered = now;
        acks = receiver.counters().tx_retransmit_words;
      }
      if (delivered && !acked && receiver.counters().tx_retransmit_words != acks) acked = now;
      if (acked && sender.idle()) freed = now;
    }
    if (!freed) continue;
    one_way += (delivered - sent) / 600.0;
    back += (freed - acked) / 600.0;
    ++measured;
  }
  EXPECT(measured == kPackets, "%d of %d packets freed", measured, kPackets);
  one_way /= measured ? measured : 1;
  back /= measured ? measured : 1;
  if (getenv("SELFTEST_VERBOSE")) printf("    one way %.3f us, ack to free %.3f us\n", one_way, back);
  // The two add up to the 1.786 us, 1.775 us and 0.100 us of the round trip
  // table, with the 9 words (0.13 us) from the start of a packet of 8 data
  // words to its closing control word on top.
  EXPECT(one_way >= 1.90 && one_way <= 2.00, "burst start to delivery %.3f us", one_way);
  EXPECT(back >= 1.80 && back <= 1.88, "ack to window release %.3f us", back);
  EXPECT(std::abs(one_way - 0.13 + back - 3.661) < 0.03, "the two paths add up to %.3f us, not 3.661 us",
         one_way - 0.13 + back);
  return result;
}

// A burst numbered half the sequence space after the expected one is a gap,
// which makes a request; one number further on it is a duplicate.
Result test_sequence_distance_half() {
  Result result;
  Bench bench(true, true, 61);
  EXPECT(bench.wait_ready(), "link did not come up");
  // One accepted burst ends the discard that follows the start-up restart
  bench.send_down(2, 200);
  EXPECT(bench.drain(2 * kMillisecond), "not drained");
  // A replay of that burst may still be on its way as a duplicate
  EXPECT(bench.loop.run_until([&] { return bench.quiet(); }, 1 * kMillisecond), "not quiet");
  bench.loop.run(20 * kMicrosecond);
  Endpoint &end = bench.loop.line_card;
  const Counters &counters = end.counters();
  const unsigned expected = end.expected_sequence();
  const uint64_t requests = counters.requests_sent;
  const uint64_t duplicates = counters.duplicates_dropped;
  uint32_t crc = kCrc24Init;
  for (const unsigned distance : {kSequenceSpace / 2 + 1, kSequenceSpace / 2}) {
    deframe_control(end, crc, burst_start(1, kEopNone, (expected + distance) % kSequenceSpace));
    deframe_data(end, crc, 8);
    deframe_control(end, crc, idle_control(kEopBytes));
  }
  EXPECT(counters.duplicates_dropped == duplicates + 1, "%llu duplicates",
         static_cast<unsigned long long>(counters.duplicates_dropped - duplicates));
  EXPECT(counters.sequence_gaps == 1 && counters.requests_sent == requests + 1, "%llu gaps, %llu new requests",
         static_cast<unsigned long long>(counters.sequence_gaps),
         static_cast<unsigned long long>(counters.requests_sent - requests));
  EXPECT(counters.bursts_accepted == 1 && end.expected_sequence() == expected, "burst accepted");
  return result;
}

// Errors on an idle link ask for the next unsent burst, which is an empty
// replay and never a restart.
Result test_empty_replay() {
  Result result;
  Bench bench(true, true, 43);
  EXPECT(bench.wait_ready(), "link did not come up");
  bench.send_up(1, 300);
  bench.loop.run(50 * kMicrosecond);
  bench.loop.upstream.set_ber_all(1e-4);
  bench.loop.run(300 * kMicrosecond);
  bench.loop.upstream.set_ber_all(0);
  bench.loop.run(20 * kMicrosecond);
  for (int i = 0; i < 50; ++i) bench.send_up(i % kChannels, 700);
  EXPECT(bench.drain(10 * kMillisecond), "not drained");
  expect_clean(result, bench);
  const Counters &a = bench.loop.line_card.counters();
  EXPECT(a.tx_empty_replays > 0, "no empty replay");
  const Endpoint &far = bench.loop.traffic_manager;
  EXPECT(far.request_number() != 0 && far.far_answered() == far.request_number(),
         "line card answers request %u with number %u", far.request_number(), far.far_answered());
  EXPECT(a.tx_restarts_initiated == 1, "%llu restarts", static_cast<unsigned long long>(a.tx_restarts_initiated));
  return result;
}

// Two traffic-manager ends through the C interface, four bits per lane cycle.
Result test_dpi_back_to_back() {
  Result result;
  const int first = tm_create(0, 1, 5);
  const int second = tm_create(1, 1, 6);
  EXPECT(first >= 0 && second >= 0, "create failed");
  tm_set_skew(second, 2, 100);
  unsigned a_to_b = 0;
  unsigned b_to_a = 0;
  int cycles = 0;
  auto step = [&](int count) {
    for (int i = 0; i < count; ++i, ++cycles) {
      const unsigned from_a = tm_step(first, b_to_a, tm_tx_clock_present(second));
      const unsigned from_b = tm_step(second, a_to_b, tm_tx_clock_present(first));
      a_to_b = from_a;
      b_to_a = from_b;
    }
  };
  step(150 * 300);
  EXPECT(tm_link_aligned(first) && tm_link_aligned(second), "not aligned");
  EXPECT(tm_retransmit_active(first) && tm_retransmit_active(second), "retransmit not ready");
  std::vector<uint8_t> bytes;
  for (int i = 0; i < 64; ++i) {
    fill_test_packet(bytes, i % kChannels, static_cast<uint32_t>(i), 60 + 29 * i);
    EXPECT(tm_send(first, i % kChannels, bytes.data(), static_cast<int>(bytes.size())) == 0, "send refused");
  }
  tm_set_ber(first, -1, 1e-5);
  step(150 * 400);
  int received = 0;
  std::vector<bool> seen(64, false);
  int channel = 0, length = 0, flags = 0;
  std::vector<unsigned char> buffer(2048);
  while (tm_receive(second, &channel, buffer.data(), static_cast<int>(buffer.size()), &length, &flags)) {
    const int index = buffer[4] & 63;
    fill_test_packet(bytes, channel, static_cast<uint32_t>(index), 60 + 29 * index);
    EXPECT(length == static_cast<int>(bytes.size()) && std::memcmp(bytes.data(), buffer.data(), bytes.size()) == 0 &&
               !seen[index] && flags == 0,
           "packet %d", index);
    seen[index] = true;
    ++received;
  }
  EXPECT(received == 64, "%d of 64 received", received);
  const int replays = tm_counter_index("tx_replays");
  EXPECT(replays >= 0 && tm_counter(first, replays) > 0, "no replay counted");
  EXPECT(tm_counter_index("no such counter") == -1, "unknown counter found");
  EXPECT(tm_bit_errors(first) > 0, "no bit errors injected");
  tm_destroy(first);
  tm_destroy(second);
  EXPECT(tm_step(first, 0, 1) == 0 && tm_send(first, 0, bytes.data(), 60) == -1, "destroyed handle still answers");
  return result;
}

struct Test {
  const char *name;
  Result (*run)();
};

const Test kTests[] = {
    {"coding_reference", test_coding_reference},
    {"scrambler_recurrence", test_scrambler_recurrence},
    {"word_coding", test_word_coding},
    {"control_words", test_control_words},
    {"checker_catches_faults", test_checker_catches_faults},
    {"shipping_all_sizes", test_shipping_all_sizes},
    {"retransmit_all_sizes", test_retransmit_all_sizes},
    {"lane_skew", test_lane_skew},
    {"retransmit_random_errors", test_retransmit_random_errors},
    {"retransmit_lane_lost", test_retransmit_lane_lost},
    {"retransmit_clock_lost", test_retransmit_clock_lost},
    {"retransmit_core_reset", test_retransmit_core_reset},
    {"restarts_back_to_back", test_restarts_back_to_back},
    {"restarts_under_errors", test_restarts_under_errors},
    {"shipping_losses_counted", test_shipping_losses_counted},
    {"shipping_lane_lost_counted", test_shipping_lane_lost_counted},
    {"port_rule_violation", test_port_rule_violation},
    {"port_rule_obeyed", test_port_rule_obeyed},
    {"xoff", test_xoff},
    {"fallback", test_fallback},
    {"fallback_open_packets", test_fallback_open_packets},
    {"fallback_quiet_aligned", test_fallback_quiet_aligned},
    {"fallback_replay_in_order", test_fallback_replay_in_order},
    {"fallback_held_grants", test_fallback_held_grants},
    {"window_limits", test_window_limits},
    {"deep_window_agreement", test_deep_window_agreement},
    {"deep_window_at_restart", test_deep_window_at_restart},
    {"empty_replay", test_empty_replay},
    {"empty_burst_rejected", test_empty_burst_rejected},
    {"sequence_distance_half", test_sequence_distance_half},
    {"cut_aborts_its_channel", test_cut_aborts_its_channel},
    {"data_after_idle", test_data_after_idle},
    {"round_trip_parts", test_round_trip_parts},
    {"error_eop_and_forced_restart", test_error_eop_and_forced_restart},
    {"dpi_back_to_back", test_dpi_back_to_back},
};

}  // namespace

int main(int argc, char **argv) {
  int passed = 0;
  int failed = 0;
  for (const Test &test : kTests) {
    if (argc > 1) {
      bool chosen = false;
      for (int i = 1; i < argc; ++i) chosen |= std::strcmp(argv[i], test.name) == 0;
      if (!chosen) continue;
    }
    const auto start = std::chrono::steady_clock::now();
    Result result = test.run();
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    printf("%-28s %s %6.1f s%s%s\n", test.name, result.pass ? "PASS" : "FAIL", seconds,
           result.note.empty() ? "" : "  ", result.note.c_str());
    fflush(stdout);
    (result.pass ? passed : failed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
