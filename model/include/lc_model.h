#ifndef LC_MODEL_H
#define LC_MODEL_H

#include <cstdint>

namespace lc {

// LINK CONSTANTS
constexpr int kLanes = 8;
constexpr int kChannels = 32;
constexpr int kPorts = 4;
constexpr int kMetaFrameWords = 128;
constexpr int kWordBits = 67;
constexpr int kMaxBurstWords = 32;
constexpr unsigned kSequenceSpace = 2048;

// Retransmit window limits in words. An end with the deep window advertises
// it in bit 35 of its diagnostic words, and a sender uses it only while the
// far end does too.
constexpr unsigned kPresentWindowWords = 1024;
constexpr unsigned kDeepWindowWords = 1127;

constexpr uint64_t kSyncWord = 0x78F678F678F678F6ull;
constexpr uint64_t kSkipWord = 0x1E1E1E1E1E1E1E1Eull;
constexpr uint64_t kScramblerSeed = 0x2DA5A5A5A5A5A5Aull;
constexpr uint64_t kScramblerMask = (1ull << 58) - 1;

constexpr unsigned kBlockScramblerState = 0x0A;  // 6'b001010
constexpr unsigned kBlockDiagnostic = 0x19;      // 6'b011001
constexpr unsigned kBlockRetransmit = 0x12;      // 6'b010010

constexpr uint32_t kCrc24Polynomial = 0x328B63;
constexpr uint32_t kCrc32Polynomial = 0x1EDC6F41;
constexpr uint32_t kCrc24Init = 0xFFFFFF;
constexpr uint32_t kCrc32Init = 0xFFFFFFFF;

// EOP format codes, bits 60:57 of a burst or idle control word
constexpr unsigned kEopNone = 0x0;
constexpr unsigned kEopError = 0x1;
constexpr unsigned kEopCut = 0x2;
constexpr unsigned kEopBytes = 0x8;  // or'ed with the valid byte count, 0 meaning 8

// CRC, SCRAMBLER AND WORD CODING

// One CRC24 register update over a 64-bit word, bit 63 first. No init and no
// final inversion: a caller starts at kCrc24Init and sends the inverted value.
uint32_t crc24_update(uint32_t crc, uint64_t word);

// The same for the meta-frame CRC32 (Castagnoli polynomial, MSB first).
uint32_t crc32c_update(uint32_t crc, uint64_t word);

// Returns payload xor keystream and advances the 58-bit state by 64 steps.
uint64_t scramble_word(uint64_t &state, uint64_t payload);

// Bit-serial versions of the three functions above, kept as a reference for
// the table-driven ones.
uint32_t crc24_update_serial(uint32_t crc, uint64_t word);
uint32_t crc32c_update_serial(uint32_t crc, uint64_t word);
uint64_t scramble_word_serial(uint64_t &state, uint64_t payload);

// Builds one 67-bit lane word from a scrambled payload. The return value is
// bits 63:0 as sent (inverted when the inversion rule applies) and high_bits
// receives bits 66:64 (inversion flag in bit 2, framing field in bits 1:0).
// running_disparity is the lane's RD, 0 after reset, and is updated with the
// disparity of the word as sent.
uint64_t encode_67(int64_t &running_disparity, bool control,
                   uint64_t scrambled_payload, uint64_t &high_bits);

// Undoes the inversion. Returns false for an invalid framing field (00, 11),
// in which case control and scrambled_payload are still filled in.
bool decode_67(uint64_t high_bits, uint64_t low_bits, bool &control,
               uint64_t &scrambled_payload);

// Scrambler state of lane 0..7 after a transmit reset.
uint64_t scrambler_seed(int lane);

// CONTROL WORDS

struct BurstControl {
  bool burst = false;        // bit 62, a burst follows
  bool sop = false;          // bit 61
  unsigned eop = kEopNone;   // bits 60:57, for the preceding burst
  bool calendar_low = true;  // bit 56, bits 55:40 carry channels 0 to 15
  uint16_t xon = 0;          // bit 15 - k is channel k + 16 x entry (bit 55 - k on the wire)
  unsigned sequence = 0;     // 11 bits, retransmit format only
  unsigned channel = 0;      // 5 bits
};

struct RetransmitControl {
  unsigned ack = 0;             // 11 bits
  bool request = false;
  unsigned request_number = 0;  // 2 bits
  bool restart = false;
  bool restart_ack = false;
  unsigned answered = 0;        // 2 bits, number of the last request honoured
};

// Payload of a burst or idle control word with bits 23:0 zero.
uint64_t burst_control_fields(const BurstControl &fields);
BurstControl parse_burst_control(uint64_t word);

// Payload of a retransmit control word with bits 23:0 zero.
uint64_t retransmit_control_fields(const RetransmitControl &fields);
RetransmitControl parse_retransmit_control(uint64_t word);

// Fills bits 23:0 of a control word. crc is the register after the data
// words since the previous control word (kCrc24Init when there were none).
uint64_t seal_control_word(uint32_t crc, uint64_t word);
bool control_word_crc_good(uint32_t crc, uint64_t word);

bool is_burst_control(uint64_t payload);  // bit 63 set
unsigned block_type(uint64_t payload);     // bits 63:58

// Diagnostic word payload with bits 31:0 zero.
uint64_t diagnostic_fields(bool retransmit_capable, bool lane_status, bool link_status, bool deep_window = false);

// Scrambler state word payload.
uint64_t scrambler_state_word(uint64_t state);

}  // namespace lc

#endif
