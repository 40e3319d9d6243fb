#include "lc_model.h"

#include <array>

namespace lc {

namespace {

// BIT-SERIAL REFERENCES

uint32_t crc_serial(uint32_t crc, uint64_t word, uint32_t polynomial, int width) {
  const uint32_t top = 1u << (width - 1);
  const uint32_t mask = width == 32 ? 0xFFFFFFFFu : (1u << width) - 1;
  for (int bit = 63; bit >= 0; --bit) {
    const uint32_t feedback = ((crc & top) ? 1u : 0u) ^ static_cast<uint32_t>((word >> bit) & 1);
    crc = (crc << 1) & mask;
    if (feedback) crc ^= polynomial;
  }
  return crc;
}

// SLICED TABLES

// An MSB-first CRC register of width w folds into the first w message bits,
// so one 64-bit update is a linear function of the word alone. Eight byte
// tables give it in independent lookups.
struct CrcTable {
  std::array<std::array<uint32_t, 256>, 8> entry;
  int width;
  CrcTable(uint32_t polynomial, int width_bits) : width(width_bits) {
    for (int slice = 0; slice < 8; ++slice)
      for (uint64_t value = 0; value < 256; ++value)
        entry[slice][value] = crc_serial(0, value << (8 * slice), polynomial, width);
  }
  uint32_t update(uint32_t crc, uint64_t word) const {
    const uint64_t folded = word ^ (static_cast<uint64_t>(crc) << (64 - width));
    return entry[0][folded & 0xFF] ^ entry[1][(folded >> 8) & 0xFF] ^ entry[2][(folded >> 16) & 0xFF] ^
           entry[3][(folded >> 24) & 0xFF] ^ entry[4][(folded >> 32) & 0xFF] ^
           entry[5][(folded >> 40) & 0xFF] ^ entry[6][(folded >> 48) & 0xFF] ^ entry[7][folded >> 56];
  }
};

const CrcTable crc24_table(kCrc24Polynomial, 24);
const CrcTable crc32_table(kCrc32Polynomial, 32);

int popcount64(uint64_t x) {
  x = x - ((x >> 1) & 0x5555555555555555ull);
  x = (x & 0x3333333333333333ull) + ((x >> 2) & 0x3333333333333333ull);
  x = (x + (x >> 4)) & 0x0F0F0F0F0F0F0F0Full;
  return static_cast<int>((x * 0x0101010101010101ull) >> 56);
}

}  // namespace

uint32_t crc24_update_serial(uint32_t crc, uint64_t word) {
  return crc_serial(crc & 0xFFFFFF, word, kCrc24Polynomial, 24);
}

uint32_t crc32c_update_serial(uint32_t crc, uint64_t word) {
  return crc_serial(crc, word, kCrc32Polynomial, 32);
}

uint64_t scramble_word_serial(uint64_t &state, uint64_t payload) {
  uint64_t sent = 0;
  uint64_t s = state & kScramblerMask;
  for (int bit = 63; bit >= 0; --bit) {
    const uint64_t key = ((s >> 57) ^ (s >> 38)) & 1;
    sent |= (((payload >> bit) & 1) ^ key) << bit;
    s = ((s << 1) | key) & kScramblerMask;
  }
  state = s;
  return sent;
}

uint32_t crc24_update(uint32_t crc, uint64_t word) {
  return crc24_table.update(crc & 0xFFFFFF, word);
}

uint32_t crc32c_update(uint32_t crc, uint64_t word) {
  return crc32_table.update(crc, word);
}

// Keystream bit n of a word (n = 0 for payload bit 63) is
// S[57 - n] xor S[38 - n] while both taps lie in the old state, and reuses
// keystream bits n - 58 and n - 39 of the same word after that. Bits 63 to 25
// depend on the state alone, so two shifts of them complete the word.
uint64_t scramble_word(uint64_t &state, uint64_t payload) {
  const uint64_t s = state & kScramblerMask;
  const uint64_t first = (s << 6) ^ ((s & ((1ull << 39) - 1)) << 25);
  const uint64_t key = first ^ (first >> 39) ^ (first >> 58);
  state = key & kScramblerMask;
  return payload ^ key;
}

uint64_t encode_67(int64_t &running_disparity, bool control, uint64_t scrambled_payload,
                   uint64_t &high_bits) {
  const uint64_t framing = control ? 2 : 1;
  const int ones = popcount64(scrambled_payload) + 1;
  const int64_t disparity = 2 * ones - kWordBits;
  const bool invert = running_disparity != 0 && ((running_disparity > 0) == (disparity > 0));
  uint64_t payload = scrambled_payload;
  int sent_ones = ones;
  if (invert) {
    payload = ~payload;
    sent_ones = (64 - popcount64(scrambled_payload)) + 1 + 1;
    high_bits = 4 | framing;
  } else {
    high_bits = framing;
  }
  running_disparity += 2 * sent_ones - kWordBits;
  return payload;
}

bool decode_67(uint64_t high_bits, uint64_t low_bits, bool &control, uint64_t &scrambled_payload) {
  const unsigned framing = static_cast<unsigned>(high_bits & 3);
  scrambled_payload = (high_bits & 4) ? ~low_bits : low_bits;
  control = framing == 2;
  return framing == 1 || framing == 2;
}

uint64_t scrambler_seed(int lane) {
  return (kScramblerSeed ^ static_cast<uint64_t>(lane + 1)) & kScramblerMask;
}

// CONTROL WORDS

uint64_t burst_control_fields(const BurstControl &f) {
  uint64_t word = 1ull << 63;
  word |= static_cast<uint64_t>(f.burst) << 62;
  word |= static_cast<uint64_t>(f.sop) << 61;
  word |= static_cast<uint64_t>(f.eop & 0xF) << 57;
  word |= static_cast<uint64_t>(f.calendar_low) << 56;
  word |= static_cast<uint64_t>(f.xon) << 40;
  word |= static_cast<uint64_t>((f.sequence >> 8) & 0x7) << 37;
  word |= static_cast<uint64_t>(f.channel & 0x1F) << 32;
  word |= static_cast<uint64_t>(f.sequence & 0xFF) << 24;
  return word;
}

BurstControl parse_burst_control(uint64_t word) {
  BurstControl f;
  f.burst = (word >> 62) & 1;
  f.sop = (word >> 61) & 1;
  f.eop = (word >> 57) & 0xF;
  f.calendar_low = (word >> 56) & 1;
  f.xon = static_cast<uint16_t>(word >> 40);
  f.sequence = static_cast<unsigned>(((word >> 37) & 0x7) << 8 | ((word >> 24) & 0xFF));
  f.channel = (word >> 32) & 0x1F;
  return f;
}

uint64_t retransmit_control_fields(const RetransmitControl &f) {
  uint64_t word = static_cast<uint64_t>(kBlockRetransmit) << 58;
  word |= static_cast<uint64_t>(f.ack & 0x7FF) << 47;
  word |= static_cast<uint64_t>(f.request) << 46;
  word |= static_cast<uint64_t>(f.request_number & 3) << 44;
  word |= static_cast<uint64_t>(f.restart) << 43;
  word |= static_cast<uint64_t>(f.restart_ack) << 42;
  word |= static_cast<uint64_t>(f.answered & 3) << 40;
  return word;
}

RetransmitControl parse_retransmit_control(uint64_t word) {
  RetransmitControl f;
  f.ack = (word >> 47) & 0x7FF;
  f.request = (word >> 46) & 1;
  f.request_number = (word >> 44) & 3;
  f.restart = (word >> 43) & 1;
  f.restart_ack = (word >> 42) & 1;
  f.answered = (word >> 40) & 3;
  return f;
}

uint64_t seal_control_word(uint32_t crc, uint64_t word) {
  word &= ~0xFFFFFFull;
  const uint32_t final_crc = ~crc24_update(crc, word) & 0xFFFFFF;
  return word | final_crc;
}

bool control_word_crc_good(uint32_t crc, uint64_t word) {
  return seal_control_word(crc, word) == word;
}

bool is_burst_control(uint64_t payload) { return (payload >> 63) & 1; }

unsigned block_type(uint64_t payload) { return static_cast<unsigned>(payload >> 58); }

uint64_t diagnostic_fields(bool retransmit_capable, bool lane_status, bool link_status, bool deep_window) {
  return static_cast<uint64_t>(kBlockDiagnostic) << 58 |
         static_cast<uint64_t>(deep_window) << 35 |
         static_cast<uint64_t>(retransmit_capable) << 34 |
         static_cast<uint64_t>(lane_status) << 33 |
         static_cast<uint64_t>(link_status) << 32;
}

uint64_t scrambler_state_word(uint64_t state) {
  return static_cast<uint64_t>(kBlockScramblerState) << 58 | (state & kScramblerMask);
}

}  // namespace lc
