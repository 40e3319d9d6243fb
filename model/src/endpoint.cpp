#include "lc_link.h"

#include <algorithm>
#include <cassert>
#include <cstring>

namespace lc {

namespace {

constexpr unsigned kSequenceMask = kSequenceSpace - 1;
constexpr uint64_t kCrcFieldMask = 0xFFFFFFFFull;

int priority_of(int channel) { return channel & 7; }
int port_of(int channel) { return channel >> 3; }

uint64_t low_mask(int bits) { return bits >= 64 ? ~0ull : (1ull << bits) - 1; }

unsigned burst_words(size_t rest) {
  if (rest <= kMaxBurstWords) return static_cast<unsigned>(rest);
  if (rest < kMaxBurstWords + 8) return static_cast<unsigned>((rest + 1) / 2);
  return kMaxBurstWords;
}

}  // namespace

// COUNTERS

namespace {
const char *const kCounterNames[] = {
#define LC_COUNTER_NAME(name) #name,
    LC_COUNTER_LIST(LC_COUNTER_NAME)
#undef LC_COUNTER_NAME
};
}  // namespace

int counter_count() { return static_cast<int>(sizeof(kCounterNames) / sizeof(kCounterNames[0])); }

const char *counter_name(int index) {
  return index >= 0 && index < counter_count() ? kCounterNames[index] : "";
}

uint64_t counter_value(const Counters &counters, int index) {
  const uint64_t *values[] = {
#define LC_COUNTER_ADDRESS(name) &counters.name,
      LC_COUNTER_LIST(LC_COUNTER_ADDRESS)
#undef LC_COUNTER_ADDRESS
  };
  return index >= 0 && index < counter_count() ? *values[index] : 0;
}

void IntervalStats::add(uint64_t bits) {
  ++count;
  total_bits += bits;
  max_bits = std::max(max_bits, bits);
}

// SETUP

Endpoint::Endpoint(const EndpointConfig &config) : config_(config) {
  for (int lane = 0; lane < kLanes; ++lane) tx_lane_[lane].scrambler = scrambler_seed(lane);
  size_t fifo_size = 16;
  while (fifo_size < config_.tx_fifo_words + kLanes) fifo_size *= 2;
  tx_fifo_.resize(fifo_size);
  tx_port_open_.fill(-1);
  rx_port_open_.fill(-1);
  round_robin_.fill(kPorts - 1);
  replay_buffer_.resize(config_.replay_words);
  descriptors_.resize(kSequenceSpace);
  window_limit_ = agreed_window();
}

bool Endpoint::enqueue(int channel, const uint8_t *bytes, size_t length, bool end_with_error) {
  if (channel < 0 || channel >= kChannels || length == 0) return false;
  ChannelQueue &queue = queue_[channel];
  if (config_.queue_limit_bytes && queue.bytes + length > config_.queue_limit_bytes) {
    ++counters_.tx_queue_drops;
    return false;
  }
  TxPacket packet;
  packet.bytes = static_cast<unsigned>(length);
  packet.error = end_with_error;
  packet.words.resize((length + 7) / 8);
  for (size_t word = 0; word < packet.words.size(); ++word) {
    uint8_t chunk[8] = {};
    std::memcpy(chunk, bytes + 8 * word, std::min<size_t>(8, length - 8 * word));
    uint64_t value;
    std::memcpy(&value, chunk, 8);
    packet.words[word] = __builtin_bswap64(value);
  }
  queue.bytes += length;
  queue.packets.push_back(std::move(packet));
  return true;
}

size_t Endpoint::withdraw_unstarted(int channel) {
  if (channel < 0 || channel >= kChannels) return 0;
  ChannelQueue &queue = queue_[channel];
  if (queue.offset != 0) return 0;
  const size_t count = queue.packets.size();
  queue.packets.clear();
  queue.bytes = 0;
  return count;
}

bool Endpoint::fetch(DeliveredPacket &packet) {
  if (delivered_.empty()) return false;
  packet = std::move(delivered_.front());
  delivered_.pop_front();
  return true;
}

void Endpoint::set_delivery(std::function<void(DeliveredPacket &)> callback) {
  delivery_ = std::move(callback);
}

size_t Endpoint::queued_bytes() const {
  size_t total = 0;
  for (const ChannelQueue &queue : queue_) total += queue.bytes;
  return total;
}

unsigned Endpoint::outstanding_bursts() const { return window_bursts(); }

bool Endpoint::idle() const {
  return queued_bytes() == 0 && window_bursts() == 0 && !tx_in_burst_;
}

uint8_t Endpoint::lane_status() const {
  uint8_t status = 0;
  for (int lane = 0; lane < kLanes; ++lane)
    if (rx_lane_[lane].word_locked && rx_lane_[lane].frame_locked) status |= 1 << lane;
  return status;
}

void Endpoint::core_reset() {
  for (ChannelQueue &queue : queue_) {
    if (queue.offset && !queue.packets.empty()) {
      queue.bytes -= queue.packets.front().bytes;
      queue.packets.pop_front();
      ++counters_.packets_truncated;
    }
    queue.offset = 0;
  }
  // The framer restarts without ending its burst, so the far end sees a
  // CRC24 error on the next control word.
  tx_in_burst_ = false;
  tx_need_end_ = false;
  tx_crc_ = kCrc24Init;
  if (retransmit_active_) {
    local_restart(true);
  } else {
    clear_receive_state();
    tx_port_open_.fill(-1);
    clear_held_grants();
    // Without the retransmit format after a reset the end waits as after a
    // fallback, since the far end may have fallen back just before
    if (config_.retransmit) {
      fallback_wait_ = true;
      fallback_time_ = now_;
      cut_pending_ = true;
      retransmit_heard_ = now_;
    }
  }
}

void Endpoint::force_restart() {
  if (retransmit_active_) local_restart(false);
}

// TRANSMIT LANES

void Endpoint::transmit(int bits, uint64_t lanes[kLanes]) {
  assert(bits > 0 && bits <= 60);
  for (int lane = 0; lane < kLanes; ++lane) lanes[lane] = 0;
  int need = bits;
  while (need > 0) {
    if (tx_remaining_ == 0) next_stripe();
    const int take = std::min(need, tx_remaining_);
    const int shift = tx_remaining_ - take;
    for (int lane = 0; lane < kLanes; ++lane) {
      const uint64_t chunk = static_cast<uint64_t>(tx_word_[lane] >> shift) & low_mask(take);
      lanes[lane] = (lanes[lane] << take) | chunk;
    }
    tx_remaining_ -= take;
    need -= take;
  }
}

Endpoint::LinkWord Endpoint::pull_link_word() {
  while (tx_fifo_count_ < config_.tx_fifo_words) produce_word();
  const LinkWord word = tx_fifo_[tx_fifo_head_];
  tx_fifo_head_ = (tx_fifo_head_ + 1) & (tx_fifo_.size() - 1);
  --tx_fifo_count_;
  return word;
}

void Endpoint::next_stripe() {
  const int position = tx_position_;
  const uint8_t status = lane_status();
  for (int lane = 0; lane < kLanes; ++lane) {
    LaneTransmitter &tx = tx_lane_[lane];
    uint64_t payload = 0;
    bool control = true;
    bool clear = false;
    if (position == 0) {
      payload = kSyncWord;
      clear = true;
      tx.crc = kCrc32Init;
    } else if (position == 1) {
      scramble_word(tx.scrambler, 0);
      payload = scrambler_state_word(tx.scrambler);
      clear = true;
    } else if (position == 2) {
      payload = kSkipWord;
    } else if (position == kMetaFrameWords - 1) {
      payload = diagnostic_fields(config_.retransmit, (status >> lane) & 1, aligned_, advertises_deep_window());
    } else if (config_.tx_fifo_words == 0) {
      payload = kSkipWord;
      ++counters_.tx_skip_words;
    } else {
      const LinkWord word = pull_link_word();
      payload = word.payload;
      control = word.control;
    }

    if (position == kMetaFrameWords - 1) {
      tx.crc = crc32c_update(tx.crc, payload);
      payload |= ~tx.crc & kCrcFieldMask;
    } else {
      tx.crc = crc32c_update(tx.crc, payload);
    }

    uint64_t sent = payload;
    if (position == 0) {
      scramble_word(tx.scrambler, 0);
    } else if (!clear) {
      sent = scramble_word(tx.scrambler, payload);
    }

    uint64_t high = 0;
    const uint64_t low = encode_67(tx.disparity, control, sent, high);
    tx_word_[lane] = static_cast<unsigned __int128>(high) << 64 | low;
  }
  tx_remaining_ = kWordBits;
  tx_position_ = (position + 1) % kMetaFrameWords;
}

// FRAMER

void Endpoint::push_link_word(uint64_t payload, bool control) {
  const size_t tail = (tx_fifo_head_ + tx_fifo_count_) & (tx_fifo_.size() - 1);
  tx_fifo_[tail] = LinkWord{payload, control};
  ++tx_fifo_count_;
}

void Endpoint::produce_word() {
  check_timeouts();
  if (burst_fault_ != BurstFault::None && send_burst_fault()) return;
  if (tx_in_burst_) {
    const uint64_t word = tx_burst_data_[tx_burst_position_];
    tx_crc_ = crc24_update(tx_crc_, word);
    push_link_word(word, false);
    ++counters_.tx_data_words;
    if (++tx_burst_position_ == tx_burst_length_) {
      tx_in_burst_ = false;
      tx_need_end_ = true;
      tx_pending_eop_ = tx_burst_eop_;
    }
    return;
  }

  update_format();
  // A cut is ended by the control word that starts the replay, so a due
  // retransmit control word waits behind that burst.
  // An idle word ends the burst before a retransmit control word, which may
  // stand only between bursts.
  if (tx_need_end_ && tx_pending_eop_ != kEopCut && retransmit_due()) {
    emit_burst_or_idle(false);
    return;
  }
  if (!tx_need_end_ && retransmit_due()) {
    emit_retransmit_control();
    return;
  }
  emit_burst_or_idle(true);
}

// Returns true when it has pushed a word itself. A cut only changes the state,
// so the ordinary control word that follows carries the cut code.
bool Endpoint::send_burst_fault() {
  switch (burst_fault_) {
    case BurstFault::Cut:
    case BurstFault::CutEmpty: {
      const unsigned at = burst_fault_ == BurstFault::Cut ? 1 : 0;
      if (!tx_in_burst_ || tx_burst_position_ != at || tx_burst_length_ <= at) return false;
      tx_in_burst_ = false;
      tx_need_end_ = true;
      tx_pending_eop_ = kEopCut;
      burst_fault_ = BurstFault::None;
      return false;
    }
    case BurstFault::LongBurst: {
      if (!tx_in_burst_ || tx_burst_length_ != kMaxBurstWords || tx_burst_position_ != kMaxBurstWords - 1)
        return false;
      const uint64_t word = tx_burst_data_[tx_burst_position_];
      tx_crc_ = crc24_update(tx_crc_, word);
      push_link_word(word, false);
      burst_fault_ = BurstFault::None;
      return true;
    }
    case BurstFault::EmptyBurst: {
      if (tx_in_burst_ || tx_need_end_ || retransmit_active_) return false;
      BurstControl fields;
      fields.calendar_low = calendar_low_;
      fields.xon = calendar_bits(calendar_low_);
      calendar_low_ = !calendar_low_;
      fields.burst = true;
      push_link_word(seal_control_word(tx_crc_, burst_control_fields(fields)), true);
      tx_crc_ = kCrc24Init;
      tx_need_end_ = true;
      tx_pending_eop_ = kEopNone;
      burst_fault_ = BurstFault::None;
      return true;
    }
    case BurstFault::StrayData: {
      if (tx_in_burst_ || tx_need_end_ || retransmit_active_) return false;
      const uint64_t word = 0x5354524159000000ull;
      tx_crc_ = crc24_update(tx_crc_, word);
      push_link_word(word, false);
      burst_fault_ = BurstFault::None;
      return true;
    }
    case BurstFault::None:
      break;
  }
  return false;
}

void Endpoint::update_format() {
  if (far_retransmit_ < 0) return;
  const bool want = config_.retransmit && far_retransmit_ == 1;
  if (want == retransmit_active_) return;
  if (want) {
    retransmit_active_ = true;
    fallback_wait_ = false;
    local_restart();
  } else {
    ++counters_.fallbacks;
    clear_transmit_state();
    retransmit_active_ = false;
    initiator_ = Initiator::Idle;
    restart_ack_out_ = false;
    fallback_wait_ = true;
    fallback_time_ = now_;
    receive_tail_ = true;
    cut_pending_ = true;
    if (quiet_bits() >= config_.fallback_quiet_bits) clear_receive_state();
    note_held_grants();
  }
}

// FALLBACK WAIT

// The quiet count runs only while the deframer is aligned, because a link
// that is not aligned shows nothing of the far end's format.
uint64_t Endpoint::quiet_bits() const {
  return core_aligned_ ? now_ - std::max(retransmit_heard_, aligned_time_) : 0;
}

// The transmitter falls back at once, the receiver only at the cut.
bool Endpoint::receiving_retransmit() const { return retransmit_active_ || receive_tail_; }

// The far end counts as fallen back once it has been quiet for the quiet
// time. Up to then the receiver keeps E and its discarding state, so that a
// replay for a request made before the fallback is taken in order. At the
// cut it leaves the retransmit format and ends the packets still open, whose
// rest the far end's fallback dropped. Bursts wait for the cut and for 600
// cycles from this end's own fallback, 60 more than the quiet time because
// the far end's TX CDC FIFO can bring its last control word and first burst
// that much closer, so that the far end makes the same cut first.
void Endpoint::check_fallback_wait() {
  if (!fallback_wait_ || quiet_bits() < config_.fallback_quiet_bits) return;
  if (cut_pending_) clear_receive_state();
  if (now_ - fallback_time_ >= config_.fallback_wait_bits) fallback_wait_ = false;
}

unsigned Endpoint::queued_bursts(int channel, unsigned limit) const {
  const ChannelQueue &queue = queue_[channel];
  unsigned count = 0;
  size_t offset = queue.offset;
  for (const TxPacket &packet : queue.packets) {
    for (size_t rest = packet.words.size() - offset; rest && count < limit; ++count) rest -= burst_words(rest);
    if (count >= limit) break;
    offset = 0;
  }
  return count;
}

// The scheduler goes on granting into the prefetch during the wait. Those
// bursts were granted under XON and leave first once the wait ends, whatever
// XON says then, so the far end sees them late.
void Endpoint::note_held_grants() {
  while (held_total_ < kHeldBursts) {
    int chosen = -1;
    for (int priority = 7; priority >= 0 && chosen < 0; --priority) {
      for (int step = 1; step <= kPorts; ++step) {
        const int port = (round_robin_[priority] + step) % kPorts;
        const int channel = port * 8 + priority;
        if (!(((far_xon_ | ignored_xoff_) >> channel) & 1)) continue;
        if (queued_bursts(channel, held_grants_[channel] + 1u) <= held_grants_[channel]) continue;
        // one packet open per port
        bool other = false;
        for (int k = 0; k < 8; ++k)
          if (port * 8 + k != channel && held_grants_[port * 8 + k]) other = true;
        if (config_.send_downstream && other) continue;
        chosen = channel;
        break;
      }
    }
    if (chosen < 0) return;
    ++held_grants_[chosen];
    ++held_total_;
    round_robin_[priority_of(chosen)] = port_of(chosen);
  }
}

void Endpoint::clear_held_grants() {
  held_grants_.fill(0);
  held_total_ = 0;
}

bool Endpoint::retransmit_due() const {
  if (!retransmit_active_) return false;
  return retransmit_urgent_ || accepted_since_ack_ >= config_.ack_bursts ||
         now_ - last_retransmit_time_ >= config_.ack_interval_bits;
}

void Endpoint::emit_retransmit_control() {
  RetransmitControl fields;
  const bool handshake = in_handshake();
  fields.ack = handshake ? 0 : rx_expected_;
  fields.request = rx_discarding_ && !handshake;
  fields.request_number = rx_request_number_;
  fields.restart = initiator_ == Initiator::Draining || initiator_ == Initiator::Raised;
  fields.restart_ack = restart_ack_out_;
  fields.answered = last_honoured_;
  if (fields.request) {
    if (request_sent_) ++counters_.rx_request_repeats;
    request_sent_ = true;
  }
  push_link_word(seal_control_word(kCrc24Init, retransmit_control_fields(fields)), true);
  ++counters_.tx_retransmit_words;
  retransmit_urgent_ = false;
  accepted_since_ack_ = 0;
  last_retransmit_time_ = now_;
}

uint16_t Endpoint::calendar_bits(bool low) const {
  const int first = low ? 0 : 16;
  uint16_t bits = 0;
  for (int k = 0; k < 16; ++k)
    if ((advertised_xon_ >> (first + k)) & 1) bits |= 1 << (15 - k);
  return bits;
}

void Endpoint::emit_burst_or_idle(bool may_start) {
  BurstControl fields;
  fields.eop = tx_need_end_ ? tx_pending_eop_ : kEopNone;
  tx_need_end_ = false;
  fields.calendar_low = calendar_low_;
  fields.xon = calendar_bits(calendar_low_);
  calendar_low_ = !calendar_low_;
  fields.burst = may_start && select_burst();
  if (fields.burst) {
    fields.sop = tx_burst_sop_;
    fields.channel = tx_burst_channel_;
    fields.sequence = retransmit_active_ ? tx_burst_sequence_ : 0;
  }
  push_link_word(seal_control_word(tx_crc_, burst_control_fields(fields)), true);
  tx_crc_ = kCrc24Init;
  if (fields.burst) {
    tx_in_burst_ = true;
    tx_burst_position_ = 0;
  } else {
    ++counters_.tx_idle_words;
  }
}

unsigned Endpoint::burst_length(const ChannelQueue &queue) const {
  return burst_words(queue.packets.front().words.size() - queue.offset);
}

// Bursts held through a fallback wait go before any other.
int Endpoint::schedule_channel() const {
  uint32_t held = 0;
  if (!fallback_wait_)
    for (int channel = 0; channel < kChannels; ++channel)
      if (held_grants_[channel]) held |= 1u << channel;
  const uint32_t stale = stale_left_ ? stale_channels_ : 0;
  for (const uint32_t eligible : {held, far_xon_ | ignored_xoff_ | stale}) {
    if (!eligible) continue;
    for (int priority = 7; priority >= 0; --priority) {
      for (int step = 1; step <= kPorts; ++step) {
        const int port = (round_robin_[priority] + step) % kPorts;
        const int channel = port * 8 + priority;
        if (queue_[channel].packets.empty()) continue;
        if (!((eligible >> channel) & 1)) continue;
        if (config_.send_downstream && tx_port_open_[port] >= 0 && tx_port_open_[port] != channel) continue;
        return channel;
      }
    }
  }
  return -1;
}

bool Endpoint::select_burst() {
  // The format waits for the far end's first diagnostic word.
  if (config_.retransmit && far_retransmit_ < 0) return false;

  // A grant whose channel was emptied since is void
  for (int channel = 0; held_total_ && channel < kChannels; ++channel) {
    if (held_grants_[channel] && queue_[channel].packets.empty()) {
      held_total_ -= held_grants_[channel];
      held_grants_[channel] = 0;
    }
  }
  if (fallback_wait_) {
    note_held_grants();
    return false;
  }
  if (retransmit_active_) {
    if (in_handshake()) return false;
    if (transmit_pointer_ != next_sequence_) {
      const Descriptor &d = descriptors_[transmit_pointer_];
      for (unsigned i = 0; i < d.words; ++i)
        tx_burst_data_[i] = replay_buffer_[(d.start + i) % config_.replay_words];
      tx_burst_length_ = d.words;
      tx_burst_eop_ = d.eop;
      tx_burst_sop_ = d.sop;
      tx_burst_channel_ = d.channel;
      tx_burst_sequence_ = transmit_pointer_;
      transmit_pointer_ = (transmit_pointer_ + 1) & kSequenceMask;
      ++counters_.bursts_replayed;
      ++counters_.bursts_sent;
      return true;
    }
    if (hold_) return false;
    if (window_bursts() >= config_.max_outstanding) {
      ++counters_.tx_window_stalls;
      return false;
    }
  }

  const int channel = schedule_channel();
  if (channel < 0) return false;
  ChannelQueue &queue = queue_[channel];
  const unsigned length = burst_length(queue);
  if (retransmit_active_ && replay_used_ + length > std::min(window_limit_, config_.replay_words)) {
    ++counters_.tx_window_stalls;
    return false;
  }
  const bool xon = ((far_xon_ | ignored_xoff_) >> channel) & 1;
  if (held_grants_[channel]) {
    --held_grants_[channel];
    --held_total_;
    if (!xon) ++held_sent_;
  } else if (stale_left_ && !xon) {
    ++stale_sent_;
    if (--stale_left_ == 0) stale_channels_ = 0;
  }

  round_robin_[priority_of(channel)] = port_of(channel);
  TxPacket &packet = queue.packets.front();
  const bool sop = queue.offset == 0;
  std::copy(packet.words.begin() + queue.offset, packet.words.begin() + queue.offset + length,
            tx_burst_data_);
  queue.offset += length;
  const bool last = queue.offset == packet.words.size();
  tx_burst_length_ = length;
  tx_burst_eop_ = !last ? kEopNone : packet.error ? kEopError : (kEopBytes | (packet.bytes & 7));
  tx_burst_sop_ = sop;
  tx_burst_channel_ = static_cast<unsigned>(channel);
  int &port_open = tx_port_open_[port_of(channel)];
  if (!last) port_open = channel;
  else if (port_open == channel) port_open = -1;
  if (last) {
    queue.bytes -= packet.bytes;
    queue.packets.pop_front();
    queue.offset = 0;
    ++counters_.tx_packets;
  }
  ++counters_.tx_new_bursts;
  ++counters_.bursts_sent;

  if (retransmit_active_) {
    Descriptor &d = descriptors_[next_sequence_];
    d.start = replay_write_;
    d.words = static_cast<uint8_t>(length);
    d.channel = static_cast<uint8_t>(channel);
    d.sop = sop;
    d.eop = static_cast<uint8_t>(tx_burst_eop_);
    for (unsigned i = 0; i < length; ++i)
      replay_buffer_[(replay_write_ + i) % config_.replay_words] = tx_burst_data_[i];
    replay_write_ = (replay_write_ + length) % config_.replay_words;
    replay_used_ += length;
    window_peak_ = std::max(window_peak_, replay_used_);
    tx_burst_sequence_ = next_sequence_;
    next_sequence_ = (next_sequence_ + 1) & kSequenceMask;
    transmit_pointer_ = next_sequence_;
  }
  return true;
}

// SEQUENCE STATE

// The far end's deep-window bit is taken at every restart, which is also how
// retransmission starts, so the window never changes under bursts in flight.
unsigned Endpoint::agreed_window() const {
  if (config_.fixed_window_words) return config_.fixed_window_words;
  return config_.deep_window && far_deep_ == 1 ? kDeepWindowWords : kPresentWindowWords;
}

void Endpoint::stale_grants_after_hold(uint32_t channels, unsigned bursts) {
  stale_armed_ = channels;
  stale_bursts_ = bursts;
}

bool Endpoint::in_window(unsigned sequence) const {
  return ((sequence - base_) & kSequenceMask) < window_bursts();
}

void Endpoint::release_to(unsigned ack) {
  while (base_ != ack) {
    replay_used_ -= descriptors_[base_].words;
    base_ = (base_ + 1) & kSequenceMask;
  }
  if (((transmit_pointer_ - base_) & kSequenceMask) > window_bursts()) transmit_pointer_ = base_;
  if (hold_ && !in_window(hold_sequence_)) {
    hold_ = false;
    if (stale_noted_) {
      stale_channels_ = stale_noted_;
      stale_left_ = stale_bursts_;
      stale_noted_ = 0;
    }
  }
}

void Endpoint::apply_release() {
  release_pending_ = false;
  if (((release_ack_ - base_) & kSequenceMask) <= window_bursts()) release_to(release_ack_);
}

void Endpoint::honour_request(unsigned ack, unsigned number) {
  last_honoured_ = number;
  ++counters_.requests_honoured;
  if (ack == next_sequence_) {
    ++counters_.tx_empty_replays;
    return;
  }
  ++counters_.tx_replays;
  if (stale_armed_) {
    for (int channel = 0; channel < kChannels; ++channel)
      if (((stale_armed_ >> channel) & 1) && xon_heard_[channel] && now_ - xon_heard_[channel] <= kGrantBits)
        stale_noted_ |= 1u << channel;
    stale_armed_ = 0;
  }
  transmit_pointer_ = ack;
  hold_ = true;
  hold_sequence_ = ack;
  cut_current_burst();
}

void Endpoint::cut_current_burst() {
  if (!tx_in_burst_) return;
  tx_in_burst_ = false;
  tx_need_end_ = true;
  tx_pending_eop_ = kEopCut;
  ++counters_.tx_cuts;
}

void Endpoint::local_restart(bool after_reset) {
  ++counters_.tx_restarts_initiated;
  clear_sequence_state();
  initiator_ = after_reset ? Initiator::Draining : Initiator::Raised;
  drain_end_ = now_ + config_.restart_drain_bits;
  retransmit_urgent_ = true;
}

// The far end may have resumed first and sent bursts that were dropped here
// during the handshake, so a request for burst 0 follows at once.
void Endpoint::resume() {
  ++counters_.restarts;
  new_request();
}

void Endpoint::clear_sequence_state() {
  clear_transmit_state();
  clear_receive_state();
}

void Endpoint::clear_transmit_state() {
  cut_current_burst();
  for (unsigned sequence = base_; sequence != next_sequence_; sequence = (sequence + 1) & kSequenceMask) {
    ++counters_.window_lost;
    if (descriptors_[sequence].eop & kEopBytes || descriptors_[sequence].eop == kEopError)
      ++counters_.tx_window_lost_packets;
  }
  for (ChannelQueue &queue : queue_) {
    if (queue.offset && !queue.packets.empty()) {
      queue.bytes -= queue.packets.front().bytes;
      queue.packets.pop_front();
      ++counters_.packets_truncated;
    }
    queue.offset = 0;
  }
  tx_port_open_.fill(-1);
  base_ = next_sequence_ = transmit_pointer_ = 0;
  replay_used_ = replay_write_ = 0;
  window_limit_ = agreed_window();
  hold_ = false;
  stale_noted_ = stale_channels_ = 0;
  stale_left_ = 0;
  release_pending_ = false;
  last_honoured_ = 0;
  clear_held_grants();
}

// Also the cut after a fallback, where the receiver leaves the retransmit
// format.
void Endpoint::clear_receive_state() {
  receive_tail_ = false;
  cut_pending_ = false;
  rx_expected_ = 0;
  rx_discarding_ = false;
  rx_request_number_ = 0;
  far_answered_ = 0;
  request_sent_ = false;
  accepted_since_ack_ = 0;
  abort_open_packets();
}

// RECEIVE LANES

void Endpoint::receive(int bits, const uint64_t lanes[kLanes], bool clock_present) {
  assert(bits > 0 && bits <= 60);
  if (!clock_present) {
    if (clock_present_) {
      ++counters_.rx_clock_losses;
      for (LaneReceiver &lane : rx_lane_) lane = LaneReceiver();
      if (aligned_) lose_alignment();
    }
    clock_present_ = false;
  } else {
    clock_present_ = true;
    for (int lane = 0; lane < kLanes; ++lane) lane_receive(lane, bits, lanes[lane]);
    service_deskew();
  }
  now_ += static_cast<uint64_t>(bits);
  service_core();
  check_timeouts();
}

void Endpoint::lane_receive(int lane, int bits, uint64_t value) {
  LaneReceiver &r = rx_lane_[lane];
  r.buffer = (r.buffer << bits) | (value & low_mask(bits));
  r.buffered += bits;
  for (;;) {
    if (r.slip) {
      if (r.buffered == 0) break;
      --r.buffered;
      r.slip = 0;
    }
    if (r.buffered < kWordBits) break;
    const int shift = r.buffered - kWordBits;
    const unsigned __int128 word = r.buffer >> shift;
    r.buffered = shift;
    lane_word(lane, static_cast<uint64_t>(word >> 64) & 7, static_cast<uint64_t>(word));
  }
}

void Endpoint::lane_word(int lane, uint64_t high, uint64_t low) {
  LaneReceiver &r = rx_lane_[lane];
  bool control = false;
  uint64_t payload = 0;
  const bool valid = decode_67(high, low, control, payload);

  // word lock
  if (!r.word_locked) {
    if (!valid) {
      r.good_run = 0;
      r.slip = 1;
      return;
    }
    if (++r.good_run >= 32) {
      r.word_locked = true;
      r.window_words = 0;
      r.window_invalid = 0;
    }
    return;
  }
  ++r.window_words;
  if (!valid) {
    ++counters_.rx_sync_header_errors;
    if (++r.window_invalid >= 16) {
      lose_word_lock(lane);
      return;
    }
  }
  if (r.window_words == 64) r.window_words = r.window_invalid = 0;

  // meta-frame lock
  const bool sync = valid && control && payload == kSyncWord;
  if (!r.frame_locked) {
    if (r.since_sync >= 0) ++r.since_sync;
    if (!sync) {
      if (r.since_sync > kMetaFrameWords) r.since_sync = -1;
      return;
    }
    if (r.since_sync != kMetaFrameWords) {
      r.since_sync = 0;
      return;
    }
    r.frame_locked = true;
    r.position = 0;
    r.bad_syncs = 0;
    r.since_sync = -1;
  } else {
    r.position = (r.position + 1) % kMetaFrameWords;
  }

  // descramble and check the framing words
  const int position = r.position;
  uint64_t value = payload;
  if (position == 0) {
    if (sync) {
      r.bad_syncs = 0;
    } else if (++r.bad_syncs >= 4) {
      lose_frame_lock(lane);
      return;
    }
    r.crc = crc32c_update(kCrc32Init, payload);
    if (r.scrambler_loaded) scramble_word(r.scrambler, 0);
  } else if (position == 1) {
    r.crc = crc32c_update(r.crc, payload);
    if (r.scrambler_loaded) scramble_word(r.scrambler, 0);
    if (valid && control && block_type(payload) == kBlockScramblerState) {
      const uint64_t carried = payload & kScramblerMask;
      if (!r.scrambler_loaded) {
        r.scrambler = carried;
        r.scrambler_loaded = true;
        r.mismatch_run = 0;
      } else if (carried != r.scrambler) {
        // Reload only on a second mismatch in a row, so that one bit error in
        // a state word does not spoil the whole next meta-frame.
        ++counters_.rx_scrambler_mismatches;
        if (++r.mismatch_run >= 2) {
          r.scrambler = carried;
          r.mismatch_run = 0;
        }
      } else {
        r.mismatch_run = 0;
      }
    } else {
      ++counters_.rx_framing_word_errors;
    }
  } else {
    if (r.scrambler_loaded) value = scramble_word(r.scrambler, payload);
    if (position == kMetaFrameWords - 1) {
      const uint32_t crc = ~crc32c_update(r.crc, value & ~kCrcFieldMask);
      if (!valid || !control || block_type(value) != kBlockDiagnostic) {
        ++counters_.rx_framing_word_errors;
      } else if (crc != static_cast<uint32_t>(value)) {
        ++counters_.rx_crc32_errors;
      } else {
        if ((value >> 33) & 1) far_lane_status_ |= 1 << lane;
        else far_lane_status_ &= ~(1 << lane);
        far_link_status_ = (value >> 32) & 1;
        if ((value >> 34) & 1) far_retransmit_lanes_ |= 1 << lane;
        else far_retransmit_lanes_ &= ~(1 << lane);
        if ((value >> 35) & 1) far_deep_lanes_ |= 1 << lane;
        else far_deep_lanes_ &= ~(1 << lane);
        far_reported_lanes_ |= 1 << lane;
        if (far_reported_lanes_ == 0xFF) {
          if (now_ >= far_retransmit_hold_) far_retransmit_ = far_retransmit_lanes_ == 0xFF;
          far_deep_ = far_deep_lanes_ == 0xFF;
        }
      }
    } else {
      r.crc = crc32c_update(r.crc, value);
      if (position == 2 && !(valid && control && value == kSkipWord)) ++counters_.rx_framing_word_errors;
    }
  }
  r.fifo.push_back(LaneWord{value, static_cast<uint8_t>(position), control, valid});
}

void Endpoint::lose_word_lock(int lane) {
  LaneReceiver &r = rx_lane_[lane];
  ++counters_.rx_word_lock_losses;
  r.word_locked = false;
  r.good_run = 0;
  if (r.frame_locked) lose_frame_lock(lane);
}

void Endpoint::lose_frame_lock(int lane) {
  LaneReceiver &r = rx_lane_[lane];
  ++counters_.rx_frame_lock_losses;
  r.frame_locked = false;
  r.scrambler_loaded = false;
  r.since_sync = -1;
  r.fifo.clear();
  if (aligned_) lose_alignment();
}

void Endpoint::service_deskew() {
  if (!aligned_) {
    bool ready = true;
    for (const LaneReceiver &r : rx_lane_)
      if (!r.frame_locked || !r.scrambler_loaded) ready = false;
    if (!ready) {
      for (LaneReceiver &r : rx_lane_) r.fifo.clear();
      return;
    }
    bool all = true;
    for (LaneReceiver &r : rx_lane_) {
      while (!r.fifo.empty() && r.fifo.front().position != 0) r.fifo.pop_front();
      if (r.fifo.empty()) all = false;
    }
    if (!all) {
      for (LaneReceiver &r : rx_lane_) {
        if (r.fifo.size() > config_.deskew_words) {
          ++counters_.rx_deskew_overflows;
          r.fifo.clear();
        }
      }
      return;
    }
    aligned_ = true;
    ++counters_.rx_alignments;
    post(CoreEventKind::Aligned);
  }

  for (;;) {
    bool all = true;
    for (const LaneReceiver &r : rx_lane_)
      if (r.fifo.empty()) all = false;
    if (!all) break;
    const int position = rx_lane_[0].fifo.front().position;
    for (const LaneReceiver &r : rx_lane_) {
      if (r.fifo.front().position != position) {
        lose_alignment();
        return;
      }
    }
    const bool payload_slot = position >= 3 && position < kMetaFrameWords - 1;
    for (LaneReceiver &r : rx_lane_) {
      const LaneWord word = r.fifo.front();
      r.fifo.pop_front();
      if (!payload_slot) continue;
      if (!word.valid) {
        post(CoreEventKind::Invalid);
      } else if (!(word.control && word.payload == kSkipWord)) {
        post(CoreEventKind::Word, word.payload, word.control);
      }
    }
  }
  for (const LaneReceiver &r : rx_lane_) {
    if (r.fifo.size() > config_.deskew_words) {
      ++counters_.rx_deskew_overflows;
      lose_alignment();
      return;
    }
  }
}

void Endpoint::lose_alignment() {
  aligned_ = false;
  ++counters_.rx_alignment_losses;
  for (LaneReceiver &r : rx_lane_) r.fifo.clear();
  post(CoreEventKind::AlignmentLost);
}

void Endpoint::post(CoreEventKind kind, uint64_t payload, bool control) {
  core_events_.push_back(CoreEvent{now_ + config_.rx_latency_bits, payload, kind, control});
}

// DEFRAMER

void Endpoint::service_core() {
  while (!core_events_.empty() && core_events_.front().due <= now_) {
    const CoreEvent event = core_events_.front();
    core_events_.pop_front();
    switch (event.kind) {
      case CoreEventKind::Word: core_word(event.payload, event.control); break;
      case CoreEventKind::Invalid: core_invalid(); break;
      case CoreEventKind::Aligned: core_aligned(); break;
      case CoreEventKind::AlignmentLost: core_alignment_lost(); break;
    }
  }
}

void Endpoint::core_word(uint64_t payload, bool control) {
  if (!control) {
    rx_crc_ = crc24_update(rx_crc_, payload);
    if (rx_in_burst_) {
      if (rx_burst_.count < kMaxBurstWords) rx_burst_.words[rx_burst_.count++] = payload;
      else rx_burst_.bad = true;
    } else {
      ++rx_stray_words_;
      ++counters_.discarded_words;
    }
    return;
  }

  const bool burst_control = is_burst_control(payload);
  const bool retransmit_control = !burst_control && block_type(payload) == kBlockRetransmit;
  if (!burst_control && !retransmit_control) {
    ++counters_.rx_unexpected_words;
    if (rx_in_burst_) rx_burst_.bad = true;
    link_error(LinkError::Invalid);
    return;
  }

  const bool good = control_word_crc_good(burst_control ? rx_crc_ : kCrc24Init, payload);
  rx_crc_ = kCrc24Init;
  const bool stray = burst_control && rx_stray_words_;
  if (stray) {
    ++counters_.rx_bursts_unknown;
    rx_stray_words_ = 0;
  }
  if (!good) {
    ++counters_.crc24_errors;
    if (rx_in_burst_) drop_burst();
    link_error(LinkError::Crc);
    return;
  }
  // Data after an idle control word is a framing error of the control word
  // that reveals it. That word is good, so it still opens its burst.
  if (stray) link_error(LinkError::Invalid);

  if (retransmit_control) {
    if (rx_in_burst_) {
      drop_burst();
      link_error(LinkError::Protocol);
    }
    handle_retransmit_control(payload);
    return;
  }

  const BurstControl fields = parse_burst_control(payload);
  const int first = fields.calendar_low ? 0 : 16;
  uint32_t xon = 0;
  for (int k = 0; k < 16; ++k)
    if ((fields.xon >> (15 - k)) & 1) xon |= 1u << (first + k);
  far_xon_ = (far_xon_ & ~(0xFFFFu << first)) | xon;
  for (int k = 0; k < 16; ++k)
    if ((xon >> (first + k)) & 1) xon_heard_[first + k] = now_;

  if (rx_in_burst_) end_burst(fields.eop);
  if (fields.burst) {
    rx_in_burst_ = true;
    rx_burst_.sop = fields.sop;
    rx_burst_.channel = fields.channel;
    rx_burst_.sequence = fields.sequence;
    rx_burst_.count = 0;
    rx_burst_.bad = false;
  }
}

void Endpoint::core_invalid() {
  ++counters_.rx_invalid_words;
  if (rx_in_burst_) rx_burst_.bad = true;
  link_error(LinkError::Invalid);
}

void Endpoint::core_aligned() {
  core_aligned_ = true;
  aligned_time_ = now_;
  if (retransmit_active_ && !in_handshake()) new_request();
}

void Endpoint::core_alignment_lost() {
  core_aligned_ = false;
  far_xon_ = 0;
  if (rx_in_burst_) drop_burst();
  rx_crc_ = kCrc24Init;
  rx_stray_words_ = 0;
  link_error(LinkError::Alignment);
}

void Endpoint::drop_burst() {
  ++counters_.rx_bursts_bad;
  counters_.discarded_words += rx_burst_.count;
  rx_in_burst_ = false;
}

void Endpoint::end_burst(unsigned eop) {
  rx_in_burst_ = false;
  RxBurst &burst = rx_burst_;
  if (burst.bad || (burst.count == 0 && eop != kEopCut)) {
    ++counters_.rx_bursts_bad;
    counters_.discarded_words += burst.count;
    link_error(LinkError::Invalid);
    return;
  }
  if (receiving_retransmit()) {
    if (in_handshake()) {
      ++counters_.rx_bursts_restart;
      counters_.discarded_words += burst.count;
      return;
    }
    if (eop == kEopCut) {
      ++counters_.rx_bursts_cut;
      counters_.discarded_words += burst.count;
      return;
    }
    const unsigned distance = (burst.sequence - rx_expected_) & kSequenceMask;
    if (distance) {
      counters_.discarded_words += burst.count;
      if (distance > kSequenceSpace / 2) {
        ++counters_.duplicates_dropped;
      } else if (rx_discarding_) {
        ++counters_.rx_bursts_discarded;
      } else {
        ++counters_.sequence_gaps;
        link_error(LinkError::Gap);
      }
      return;
    }
    rx_expected_ = (rx_expected_ + 1) & kSequenceMask;
    ++accepted_since_ack_;
    if (rx_discarding_) {
      rx_discarding_ = false;
      request_sent_ = false;
    }
  } else if (eop == kEopCut) {
    // Nothing resends a cut burst in the shipping format, so the packet open
    // on its channel is aborted. Other channels go on.
    ++counters_.rx_bursts_cut;
    counters_.discarded_words += burst.count;
    if (rx_channel_[burst.channel].state == ChannelState::Open) {
      ++counters_.packets_aborted;
      drop_open_packet(static_cast<int>(burst.channel));
    }
    return;
  }
  ++counters_.bursts_accepted;
  end_recovery();
  deliver(burst, eop);
}

void Endpoint::deliver(RxBurst &burst, unsigned eop) {
  const int channel = static_cast<int>(burst.channel);
  const int port = port_of(channel);
  RxChannel &state = rx_channel_[channel];

  if (burst.sop) {
    if (state.state == ChannelState::Open) {
      ++counters_.rx_packets_sop_while_open;
      ++counters_.packets_aborted;
      drop_open_packet(channel);
    }
    if (config_.receive_downstream) {
      const int open = rx_port_open_[port];
      if (open >= 0 && open != channel) {
        ++counters_.rx_rule_aborts;
        ++counters_.packets_aborted;
        drop_open_packet(open);
        ++counters_.open_packet_drops;
        counters_.discarded_words += burst.count;
        state.after_drop = true;
        state.state = eop == kEopNone ? ChannelState::Dropping : ChannelState::Idle;
        return;
      }
      rx_port_open_[port] = channel;
    }
    state.state = ChannelState::Open;
    state.words.clear();
  } else {
    if (state.state == ChannelState::Idle) {
      ++counters_.rx_packets_no_sop;
      state.state = ChannelState::Dropping;
      state.after_drop = true;
    }
    if (state.state == ChannelState::Dropping) {
      ++counters_.bursts_ignored;
      counters_.discarded_words += burst.count;
      if (eop != kEopNone) state.state = ChannelState::Idle;
      return;
    }
  }

  const size_t limit_words = (config_.max_packet_bytes + 7) / 8;
  if (state.words.size() + burst.count > limit_words) {
    ++counters_.length_drops;
    counters_.discarded_words += burst.count;
    drop_open_packet(channel);
    if (eop != kEopNone) state.state = ChannelState::Idle;
    return;
  }
  state.words.insert(state.words.end(), burst.words, burst.words + burst.count);
  if (eop != kEopNone) finish_packet(channel, eop);
}

void Endpoint::finish_packet(int channel, unsigned eop) {
  RxChannel &state = rx_channel_[channel];
  const int port = port_of(channel);
  if (rx_port_open_[port] == channel) rx_port_open_[port] = -1;
  state.state = ChannelState::Idle;
  if (!(eop & kEopBytes) || state.words.empty()) {
    ++counters_.rx_packets_error_eop;
    ++counters_.packets_aborted;
    state.after_drop = true;
    state.words.clear();
    return;
  }
  const unsigned last_bytes = (eop & 7) ? (eop & 7) : 8;
  const size_t length = (state.words.size() - 1) * 8 + last_bytes;
  if (length > config_.max_packet_bytes || length < config_.min_packet_bytes) {
    ++counters_.length_drops;
    state.after_drop = true;
    state.words.clear();
    return;
  }
  DeliveredPacket packet;
  packet.channel = channel;
  packet.after_drop = state.after_drop;
  packet.time_bits = now_;
  packet.bytes.resize(state.words.size() * 8);
  for (size_t word = 0; word < state.words.size(); ++word) {
    const uint64_t value = __builtin_bswap64(state.words[word]);
    std::memcpy(packet.bytes.data() + 8 * word, &value, 8);
  }
  packet.bytes.resize(length);
  state.after_drop = false;
  state.words.clear();
  ++counters_.rx_packets;
  counters_.rx_bytes += length;
  if (delivery_) delivery_(packet);
  else delivered_.push_back(std::move(packet));
}

void Endpoint::drop_open_packet(int channel) {
  RxChannel &state = rx_channel_[channel];
  state.state = ChannelState::Dropping;
  state.words.clear();
  state.after_drop = true;
  const int port = port_of(channel);
  if (rx_port_open_[port] == channel) rx_port_open_[port] = -1;
}

void Endpoint::abort_open_packets() {
  for (int channel = 0; channel < kChannels; ++channel) {
    if (rx_channel_[channel].state == ChannelState::Open) {
      ++counters_.packets_aborted;
      drop_open_packet(channel);
    }
  }
}

void Endpoint::link_error(LinkError) {
  if (!recovering_) {
    recovering_ = true;
    recovery_start_ = now_;
  }
  if (retransmit_active_) {
    if (in_handshake()) return;
    if (!rx_discarding_) new_request();
  } else if (receive_tail_) {
    // No request goes out after a fallback
    rx_discarding_ = true;
  } else {
    abort_open_packets();
  }
}

void Endpoint::new_request() {
  rx_discarding_ = true;
  rx_request_number_ = (rx_request_number_ + 1) & 3;
  rx_request_time_ = now_;
  request_sent_ = false;
  retransmit_urgent_ = true;
  ++counters_.requests_sent;
}

void Endpoint::end_recovery() {
  if (!recovering_) return;
  recovery_.add(now_ - recovery_start_);
  recovering_ = false;
}

void Endpoint::check_timeouts() {
  check_fallback_wait();
  if (initiator_ == Initiator::Draining && now_ >= drain_end_) initiator_ = Initiator::Raised;
  if (release_pending_ && now_ >= release_due_) apply_release();
  if (!retransmit_active_ || !rx_discarding_ || in_handshake() || !core_aligned_) return;
  if (now_ - rx_request_time_ < config_.replay_timeout_bits) return;
  ++counters_.request_timeouts;
  new_request();
}

void Endpoint::handle_retransmit_control(uint64_t payload) {
  retransmit_heard_ = now_;
  if (!retransmit_active_) {
    ++counters_.rx_retransmit_ignored;
    return;
  }
  const RetransmitControl fields = parse_retransmit_control(payload);

  // restart handshake
  const bool handshake = in_handshake();
  if (fields.restart && !restart_ack_out_) {
    clear_sequence_state();
    ++counters_.tx_restarts_answered;
    restart_ack_out_ = true;
    retransmit_urgent_ = true;
  } else if (!fields.restart && restart_ack_out_) {
    restart_ack_out_ = false;
    retransmit_urgent_ = true;
  }
  // An initiator still draining after its own reset ignores the acknowledge,
  // which may belong to a handshake from before the reset.
  if (initiator_ == Initiator::Raised && fields.restart_ack) {
    initiator_ = Initiator::Lowered;
    retransmit_urgent_ = true;
  } else if (initiator_ == Initiator::Lowered && !fields.restart_ack) {
    initiator_ = Initiator::Idle;
  }
  if (handshake && !in_handshake()) resume();
  if (in_handshake() || fields.restart || fields.restart_ack) return;
  far_answered_ = fields.answered;

  // ack and request
  if (((fields.ack - base_) & kSequenceMask) > window_bursts()) {
    local_restart();
    return;
  }
  // The freed words reach the admission check one processing time later. A
  // newer ack replaces one still pending.
  release_pending_ = true;
  release_ack_ = fields.ack;
  release_due_ = now_ + config_.ack_release_bits;
  if (config_.ack_release_bits == 0) apply_release();
  if (!fields.request) return;
  if (fields.request_number == last_honoured_) {
    ++counters_.tx_repeat_requests;
    return;
  }
  honour_request(fields.ack, fields.request_number);
}

}  // namespace lc
