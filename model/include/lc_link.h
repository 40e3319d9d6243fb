#ifndef LC_LINK_H
#define LC_LINK_H

#include <algorithm>
#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "lc_model.h"

namespace lc {

// COUNTERS
// The first group carries the names of the link core's counter registers.
#define LC_COUNTER_LIST(X)      \
  X(bursts_sent)                \
  X(bursts_accepted)            \
  X(crc24_errors)               \
  X(open_packet_drops)          \
  X(packets_aborted)            \
  X(bursts_ignored)             \
  X(length_drops)               \
  X(packets_truncated)          \
  X(requests_sent)              \
  X(requests_honoured)          \
  X(bursts_replayed)            \
  X(duplicates_dropped)         \
  X(sequence_gaps)              \
  X(request_timeouts)           \
  X(restarts)                   \
  X(window_lost)                \
  X(fallbacks)                  \
  X(discarded_words)            \
  X(tx_packets)                 \
  X(tx_new_bursts)              \
  X(tx_data_words)              \
  X(tx_idle_words)              \
  X(tx_retransmit_words)        \
  X(tx_skip_words)              \
  X(tx_queue_drops)             \
  X(tx_replays)                 \
  X(tx_empty_replays)           \
  X(tx_cuts)                    \
  X(tx_repeat_requests)         \
  X(tx_window_stalls)           \
  X(tx_restarts_initiated)      \
  X(tx_restarts_answered)       \
  X(tx_window_lost_packets)     \
  X(rx_clock_losses)            \
  X(rx_word_lock_losses)        \
  X(rx_frame_lock_losses)       \
  X(rx_alignments)              \
  X(rx_alignment_losses)        \
  X(rx_deskew_overflows)        \
  X(rx_sync_header_errors)      \
  X(rx_framing_word_errors)     \
  X(rx_crc32_errors)            \
  X(rx_scrambler_mismatches)    \
  X(rx_invalid_words)           \
  X(rx_unexpected_words)        \
  X(rx_bursts_bad)              \
  X(rx_bursts_unknown)          \
  X(rx_bursts_cut)              \
  X(rx_bursts_discarded)        \
  X(rx_bursts_restart)          \
  X(rx_request_repeats)         \
  X(rx_retransmit_ignored)      \
  X(rx_packets)                 \
  X(rx_bytes)                   \
  X(rx_packets_error_eop)       \
  X(rx_packets_no_sop)          \
  X(rx_packets_sop_while_open)  \
  X(rx_rule_aborts)

struct Counters {
#define LC_DECLARE_COUNTER(name) uint64_t name = 0;
  LC_COUNTER_LIST(LC_DECLARE_COUNTER)
#undef LC_DECLARE_COUNTER

  // packets the receiver dropped after it had seen a part of them
  uint64_t rx_packet_drops() const { return packets_aborted + open_packet_drops + length_drops + rx_packets_no_sop; }
};

int counter_count();
const char *counter_name(int index);
uint64_t counter_value(const Counters &counters, int index);

// Time is counted in lane bit times of 1/600 MHz.
constexpr uint64_t kBitsPerMicrosecond = 600;

struct EndpointConfig {
  bool retransmit = false;          // upgrade image with retransmission enabled
  bool send_downstream = false;     // sender keeps one open packet per port (traffic-manager side)
  bool receive_downstream = false;  // receiver enforces that rule (line card side)
  unsigned replay_words = 1024;     // replay buffer, at least the window
  bool deep_window = false;         // runs the 1,127-word window and advertises it in the diagnostic word
  unsigned fixed_window_words = 0;  // test hook: a window of its own whatever the far end advertises
  unsigned max_outstanding = 1023;
  unsigned tx_fifo_words = 32;
  unsigned rx_latency_bits = 785;   // the rest of the one-way path of 1.775 us after the TX FIFO and serialization
  unsigned deskew_words = 4;
  unsigned ack_bursts = 16;
  unsigned ack_interval_bits = 600;
  unsigned ack_release_bits = 60;   // ack processing and window release, 9 core_clk cycles
  unsigned replay_timeout_bits = 4800;  // request time-out, 720 core_clk cycles
  unsigned restart_drain_bits = 4800;   // restart drain after a reset, 720 core_clk cycles
  unsigned fallback_quiet_bits = 3600;  // quiet time, 540 core_clk cycles
  unsigned fallback_wait_bits = 4000;   // transmit wait after a fallback, 600 core_clk cycles
  unsigned min_packet_bytes = 60;
  unsigned max_packet_bytes = 1996;
  size_t queue_limit_bytes = 0;     // per channel, 0 for no limit
};

struct DeliveredPacket {
  int channel = 0;
  std::vector<uint8_t> bytes;
  bool after_drop = false;  // a packet of this channel was dropped since the previous delivery
  uint64_t time_bits = 0;
};

struct IntervalStats {
  uint64_t count = 0;
  uint64_t total_bits = 0;
  uint64_t max_bits = 0;
  void add(uint64_t bits);
};

// One end of one link, transmit and receive.
class Endpoint {
 public:
  explicit Endpoint(const EndpointConfig &config);

  // Lane bits are passed per lane as the low `bits` bits of a word, the
  // earliest bit in the highest of them. At most 60 bits per call. A full
  // step is transmit() then receive(), and receive() advances the time.
  void transmit(int bits, uint64_t lanes[kLanes]);
  void receive(int bits, const uint64_t lanes[kLanes], bool clock_present = true);

  // A packet queued with end_with_error ends with the error EOP code.
  bool enqueue(int channel, const uint8_t *bytes, size_t length, bool end_with_error = false);
  // Takes back every packet of the channel while none has started, and
  // returns how many; with the front packet started it takes none.
  size_t withdraw_unstarted(int channel);
  bool fetch(DeliveredPacket &packet);
  void set_delivery(std::function<void(DeliveredPacket &)> callback);

  void set_advertised_xon(uint32_t mask) { advertised_xon_ = mask; }
  void set_send_downstream(bool obey) { config_.send_downstream = obey; }
  // Test hook: the scheduler takes these channels as XON whatever the far end says
  void ignore_far_xoff(uint32_t channels) { ignored_xoff_ = channels; }
  // retransmit-capable bit, sent from the next diagnostic word
  void set_retransmit(bool enable) { config_.retransmit = enable; }
  // deep-window bit, sent from the next diagnostic word; either end takes a
  // change only at its next restart
  void set_deep_window(bool deep) { config_.deep_window = deep; }
  // Test hook for a far end that answers sooner than the budget's one-way
  // path: its receive latency and the words its transmit FIFO keeps ahead of
  // a new burst. The FIFO keeps at least one word and never grows past the
  // size it was built for.
  void set_answer_latency(unsigned rx_latency_bits, unsigned tx_fifo_words) {
    config_.rx_latency_bits = rx_latency_bits;
    const size_t room = tx_fifo_.size() - kLanes;
    config_.tx_fifo_words = static_cast<unsigned>(std::max<size_t>(1, std::min<size_t>(tx_fifo_words, room)));
  }
  // Test hook for a far end whose prefetch holds granted bursts: at its next
  // honoured request it notes which of these channels it heard XON in the
  // last kGrantBits, and once the hold of that replay ends it sends up to
  // `bursts` bursts of them whatever their XON then says, as bursts granted
  // before the request would be.
  void stale_grants_after_hold(uint32_t channels, unsigned bursts);
  static constexpr uint64_t kGrantBits = 1139;  // one burst on the wire and three granted, 136 words
  // Test hook: the far end's retransmit-capable bit is taken from no
  // diagnostic word for the next `bits` bit times, as when a damaged word on
  // every lane keeps the old value
  void hold_far_retransmit(uint64_t bits) { far_retransmit_hold_ = now_ + bits; }
  uint32_t advertised_xon() const { return advertised_xon_; }
  uint32_t far_xon() const { return far_xon_; }

  // Burst-layer faults that a test can make the transmitter send once, each
  // with a good CRC24: a cut after one data word or after none, a burst with
  // no data words, a 33-word burst, and a data word after an idle control word.
  enum class BurstFault : uint8_t { None, Cut, CutEmpty, EmptyBurst, LongBurst, StrayData };
  void inject_burst_fault(BurstFault fault) { burst_fault_ = fault; }
  bool burst_fault_pending() const { return burst_fault_ != BurstFault::None; }

  // Clears the sequence state as a reset of the core domain would.
  void core_reset();
  // Starts a restart without a reset, as an uncorrectable descriptor does.
  void force_restart();
  // Hands one word to the deframer as the receive lanes would, so a test can
  // build word sequences that no far end following the rules sends.
  void deframe_word(uint64_t payload, bool control) { core_word(payload, control); }

  bool aligned() const { return core_aligned_; }
  bool retransmit_active() const { return retransmit_active_; }
  bool restart_pending() const { return initiator_ != Initiator::Idle; }
  bool in_handshake() const { return initiator_ != Initiator::Idle || restart_ack_out_; }
  bool retransmit_ready() const { return retransmit_active_ && !in_handshake(); }
  bool far_link_status() const { return far_link_status_; }
  bool far_retransmit() const { return far_retransmit_ == 1; }
  bool far_deep_window() const { return far_deep_ == 1; }
  bool advertises_deep_window() const { return config_.retransmit && config_.deep_window; }
  // window in use as a sender, taken at the last restart, and the words
  // written to the replay buffer and not yet acknowledged
  unsigned window_limit() const { return window_limit_; }
  unsigned window_words() const { return replay_used_; }
  unsigned window_peak() const { return window_peak_; }
  void clear_window_peak() { window_peak_ = replay_used_; }
  uint64_t stale_bursts_sent() const { return stale_sent_; }
  // bursts that a fallback wait held and that left under XOFF
  uint64_t held_bursts_sent() const { return held_sent_; }
  bool fallback_waiting() const { return fallback_wait_; }
  bool receive_tail() const { return receive_tail_; }
  bool restart_ack_out() const { return restart_ack_out_; }
  unsigned expected_sequence() const { return rx_expected_; }
  unsigned request_number() const { return rx_request_number_; }
  unsigned far_answered() const { return far_answered_; }  // of the last word taken
  uint8_t lane_status() const;
  uint8_t far_lane_status() const { return far_lane_status_; }
  uint64_t time_bits() const { return now_; }
  size_t queued_bytes() const;
  size_t queued_bytes(int channel) const { return queue_[channel].bytes; }
  unsigned outstanding_bursts() const;
  bool idle() const;  // nothing queued, nothing unacknowledged

  const Counters &counters() const { return counters_; }
  const IntervalStats &recovery() const { return recovery_; }
  const EndpointConfig &config() const { return config_; }

 private:
  struct TxPacket {
    std::vector<uint64_t> words;
    unsigned bytes = 0;
    bool error = false;
  };
  struct ChannelQueue {
    std::deque<TxPacket> packets;
    size_t offset = 0;  // words of the front packet already cut into bursts
    size_t bytes = 0;
  };
  struct Descriptor {
    uint32_t start = 0;
    uint8_t words = 0;
    uint8_t channel = 0;
    bool sop = false;
    uint8_t eop = 0;
  };
  struct LinkWord {
    uint64_t payload;
    bool control;
  };
  struct LaneTransmitter {
    uint64_t scrambler = 0;
    int64_t disparity = 0;
    uint32_t crc = kCrc32Init;
  };
  struct LaneWord {
    uint64_t payload;
    uint8_t position;
    bool control;
    bool valid;
  };
  struct LaneFifo {
    static constexpr unsigned kCapacity = 64;
    std::array<LaneWord, kCapacity> entry;
    unsigned head = 0;
    unsigned count = 0;
    bool empty() const { return count == 0; }
    unsigned size() const { return count; }
    const LaneWord &front() const { return entry[head]; }
    void pop_front() {
      head = (head + 1) % kCapacity;
      --count;
    }
    void push_back(const LaneWord &word) {
      if (count == kCapacity) pop_front();
      entry[(head + count) % kCapacity] = word;
      ++count;
    }
    void clear() { head = count = 0; }
  };
  struct LaneReceiver {
    unsigned __int128 buffer = 0;
    int buffered = 0;
    int slip = 0;
    bool word_locked = false;
    int good_run = 0;
    int window_words = 0;
    int window_invalid = 0;
    bool frame_locked = false;
    int since_sync = -1;
    int position = 0;
    int bad_syncs = 0;
    uint64_t scrambler = 0;
    bool scrambler_loaded = false;
    int mismatch_run = 0;
    uint32_t crc = kCrc32Init;
    LaneFifo fifo;
  };
  enum class CoreEventKind : uint8_t { Word, Invalid, Aligned, AlignmentLost };
  struct CoreEvent {
    uint64_t due;
    uint64_t payload;
    CoreEventKind kind;
    bool control;
  };
  enum class ChannelState : uint8_t { Idle, Open, Dropping };
  struct RxChannel {
    ChannelState state = ChannelState::Idle;
    std::vector<uint64_t> words;
    bool after_drop = false;
  };
  struct RxBurst {
    bool sop = false;
    unsigned channel = 0;
    unsigned sequence = 0;
    unsigned count = 0;
    bool bad = false;
    uint64_t words[kMaxBurstWords];
  };
  enum class LinkError : uint8_t { Crc, Invalid, Gap, Protocol, Alignment };

  // transmit lanes
  void next_stripe();
  LinkWord pull_link_word();

  // framer
  void produce_word();
  void push_link_word(uint64_t payload, bool control);
  void update_format();
  bool retransmit_due() const;
  void emit_retransmit_control();
  void emit_burst_or_idle(bool may_start);
  bool send_burst_fault();
  bool select_burst();
  int schedule_channel() const;
  unsigned burst_length(const ChannelQueue &queue) const;
  uint16_t calendar_bits(bool low) const;

  // sequence state
  unsigned agreed_window() const;
  unsigned window_bursts() const { return (next_sequence_ - base_) & (kSequenceSpace - 1); }
  bool in_window(unsigned sequence) const;
  void release_to(unsigned ack);
  void honour_request(unsigned ack, unsigned number);
  void local_restart(bool after_reset = false);
  void resume();
  void clear_sequence_state();
  void clear_transmit_state();
  void clear_receive_state();
  void cut_current_burst();

  // receive lanes
  void lane_receive(int lane, int bits, uint64_t value);
  void lane_word(int lane, uint64_t high, uint64_t low);
  void lose_word_lock(int lane);
  void lose_frame_lock(int lane);
  void service_deskew();
  void lose_alignment();
  void post(CoreEventKind kind, uint64_t payload = 0, bool control = false);

  // deframer
  void service_core();
  void core_word(uint64_t payload, bool control);
  void core_invalid();
  void core_aligned();
  void core_alignment_lost();
  void end_burst(unsigned eop);
  void drop_burst();
  void accept_burst(unsigned eop);
  void deliver(RxBurst &burst, unsigned eop);
  void finish_packet(int channel, unsigned eop);
  void drop_open_packet(int channel);
  void abort_open_packets();
  void link_error(LinkError error);
  void new_request();
  void end_recovery();
  void handle_retransmit_control(uint64_t payload);
  void check_timeouts();
  uint64_t quiet_bits() const;
  bool receiving_retransmit() const;
  void check_fallback_wait();
  void note_held_grants();
  unsigned queued_bursts(int channel, unsigned limit) const;
  void clear_held_grants();
  void apply_release();

  EndpointConfig config_;
  Counters counters_;
  IntervalStats recovery_;
  uint64_t now_ = 0;

  // transmit lanes
  std::array<LaneTransmitter, kLanes> tx_lane_;
  std::array<unsigned __int128, kLanes> tx_word_{};
  int tx_remaining_ = 0;
  int tx_position_ = 0;

  // transmit FIFO
  std::vector<LinkWord> tx_fifo_;
  size_t tx_fifo_head_ = 0;
  size_t tx_fifo_count_ = 0;

  // framer
  std::array<ChannelQueue, kChannels> queue_;
  std::array<int, kPorts> tx_port_open_;
  std::array<int, 8> round_robin_;
  uint32_t advertised_xon_ = 0xFFFFFFFF;
  BurstFault burst_fault_ = BurstFault::None;
  bool calendar_low_ = true;
  uint32_t tx_crc_ = kCrc24Init;
  bool tx_in_burst_ = false;
  bool tx_need_end_ = false;
  unsigned tx_pending_eop_ = kEopNone;
  unsigned tx_burst_eop_ = kEopNone;
  unsigned tx_burst_length_ = 0;
  unsigned tx_burst_position_ = 0;
  bool tx_burst_sop_ = false;
  unsigned tx_burst_channel_ = 0;
  unsigned tx_burst_sequence_ = 0;
  uint64_t tx_burst_data_[kMaxBurstWords];

  // retransmit transmitter
  bool retransmit_active_ = false;
  std::vector<uint64_t> replay_buffer_;
  std::vector<Descriptor> descriptors_;
  unsigned replay_write_ = 0;
  unsigned replay_used_ = 0;
  unsigned base_ = 0;
  unsigned next_sequence_ = 0;
  unsigned transmit_pointer_ = 0;
  bool hold_ = false;
  unsigned hold_sequence_ = 0;
  unsigned window_limit_ = kPresentWindowWords;
  unsigned window_peak_ = 0;
  uint32_t stale_armed_ = 0;          // channels of the hook, until a request is honoured
  unsigned stale_bursts_ = 0;
  uint32_t stale_noted_ = 0;          // channels noted at the request, sent once the hold ends
  uint32_t stale_channels_ = 0;       // channels sent now whatever their XON
  unsigned stale_left_ = 0;
  uint64_t stale_sent_ = 0;
  unsigned last_honoured_ = 0;
  bool release_pending_ = false;
  unsigned release_ack_ = 0;
  uint64_t release_due_ = 0;
  enum class Initiator : uint8_t { Idle, Draining, Raised, Lowered };
  Initiator initiator_ = Initiator::Idle;
  uint64_t drain_end_ = 0;
  bool restart_ack_out_ = false;
  bool retransmit_urgent_ = false;
  uint64_t last_retransmit_time_ = 0;
  bool request_sent_ = false;

  // fallback wait
  bool fallback_wait_ = false;
  bool receive_tail_ = false;         // receiver keeps the retransmit format until the cut
  bool cut_pending_ = false;          // open packets still to be ended at the cut
  uint64_t fallback_time_ = 0;
  uint64_t retransmit_heard_ = 0;     // last retransmit control word with a good CRC24
  uint64_t aligned_time_ = 0;         // last return of alignment at the deframer
  static constexpr unsigned kHeldBursts = 3;  // the transmitter's prefetch
  std::array<uint8_t, kChannels> held_grants_{};  // bursts granted under XON and held through the wait
  unsigned held_total_ = 0;
  uint64_t held_sent_ = 0;

  // receive lanes
  std::array<LaneReceiver, kLanes> rx_lane_;
  bool clock_present_ = true;
  bool aligned_ = false;
  std::deque<CoreEvent> core_events_;

  // far-end status from diagnostic words
  uint8_t far_lane_status_ = 0;
  bool far_link_status_ = false;
  int far_retransmit_ = -1;  // -1 until every lane has sent a good diagnostic word
  uint64_t far_retransmit_hold_ = 0;
  uint8_t far_retransmit_lanes_ = 0;
  uint8_t far_reported_lanes_ = 0;
  int far_deep_ = -1;
  uint8_t far_deep_lanes_ = 0;

  // deframer
  bool core_aligned_ = false;
  uint32_t far_xon_ = 0;
  uint32_t ignored_xoff_ = 0;
  std::array<uint64_t, kChannels> xon_heard_{};  // last time each channel was heard XON
  uint32_t rx_crc_ = kCrc24Init;
  bool rx_in_burst_ = false;
  unsigned rx_stray_words_ = 0;
  RxBurst rx_burst_;
  std::array<RxChannel, kChannels> rx_channel_;
  std::array<int, kPorts> rx_port_open_;
  unsigned rx_expected_ = 0;
  bool rx_discarding_ = false;
  unsigned rx_request_number_ = 0;
  unsigned far_answered_ = 0;
  uint64_t rx_request_time_ = 0;
  unsigned accepted_since_ack_ = 0;
  bool recovering_ = false;
  uint64_t recovery_start_ = 0;

  std::function<void(DeliveredPacket &)> delivery_;
  std::deque<DeliveredPacket> delivered_;
};

// LANE CHANNEL

// Delay line of a fixed number of bits.
class BitDelay {
 public:
  void reset(unsigned delay_bits);
  uint64_t pass(int bits, uint64_t value);

 private:
  static constexpr unsigned kCapacity = 1024;
  std::array<uint64_t, kCapacity / 64> ring_{};
  unsigned read_ = 0;
  unsigned write_ = 0;
  void write_bits(int bits, uint64_t value);
  uint64_t read_bits(int bits);
};

// The eight lanes and the forwarded clock of one link direction.
class LaneChannel {
 public:
  explicit LaneChannel(uint64_t seed = 1);

  void set_skew(int lane, unsigned bits);  // at most two words, 134 bits
  void set_ber(int lane, double ber);
  void set_ber_all(double ber);
  void inject_burst(int lane, unsigned bits);  // each of the next bits flips with probability 1/2
  void set_lane_lost(int lane, bool lost);
  void set_clock_lost(bool lost) { clock_lost_ = lost; }

  // Returns false while the forwarded clock is lost.
  bool pass(int bits, const uint64_t in[kLanes], uint64_t out[kLanes]);

  uint64_t bit_errors(int lane) const { return errors_[lane]; }
  uint64_t bit_errors() const;

 private:
  uint64_t next_gap(int lane);

  std::mt19937_64 random_;
  std::array<BitDelay, kLanes> delay_;
  std::array<unsigned, kLanes> skew_{};
  std::array<double, kLanes> ber_{};
  std::array<uint64_t, kLanes> until_error_{};
  std::array<unsigned, kLanes> burst_left_{};
  std::array<bool, kLanes> lost_{};
  std::array<uint64_t, kLanes> errors_{};
  bool clock_lost_ = false;
};

// TWO ENDPOINTS BACK TO BACK

// The line card end sends upstream and receives downstream. The traffic
// manager end is its mirror.
class Loopback {
 public:
  Loopback(const EndpointConfig &line_card, const EndpointConfig &traffic_manager, uint64_t seed);

  void run(uint64_t bits);
  bool run_until(const std::function<bool()> &done, uint64_t limit_bits);
  uint64_t time_bits() const { return line_card.time_bits(); }

  Endpoint line_card;
  Endpoint traffic_manager;
  LaneChannel upstream;
  LaneChannel downstream;

  static constexpr int kStepBits = 60;
};

// TEST TRAFFIC

// Packet contents follow from channel and index, so a receiver checks them
// without a copy. Bytes 0 to 4 carry channel and index.
void fill_test_packet(std::vector<uint8_t> &bytes, int channel, uint32_t index, size_t length);

class PacketChecker {
 public:
  void sent(int channel, uint32_t index, size_t length);
  void received(const DeliveredPacket &packet);

  uint64_t delivered() const { return delivered_; }
  uint64_t lost() const;  // sent before a delivered packet of its channel and never delivered
  uint64_t pending() const;
  uint64_t errors() const { return errors_; }
  const std::string &first_error() const { return first_error_; }

 private:
  struct Sent {
    uint32_t index;
    uint32_t length;
  };
  void fail(const std::string &what);
  std::array<std::deque<Sent>, kChannels> sent_;
  std::vector<uint8_t> reference_;
  uint64_t delivered_ = 0;
  uint64_t lost_ = 0;
  uint64_t errors_ = 0;
  std::string first_error_;
};

}  // namespace lc

#endif
