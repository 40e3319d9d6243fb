#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <thread>
#include <vector>

#include "lc_link.h"

using namespace lc;

namespace {

// OFFERED LOAD

// Four ports at line rate with 1,797-byte frames, the worst upstream load.
// The FCS is stripped, so 1,793 bytes cross the link. The downstream
// direction carries the same load.
constexpr int kFrameBytes = 1797;
constexpr int kPacketBytes = kFrameBytes - 4;
constexpr double kFrameBits = (kFrameBytes + 20) * 8.0;     // on the Ethernet wire
constexpr double kFrameSpacing = kFrameBits * 600.0 / 1000.0;  // lane bit times at 1 Gb/s
constexpr double kOfferedGbps = 4 * kPacketBytes * 8.0 / kFrameBits;
constexpr uint64_t kSlice = 6 * kBitsPerMicrosecond;
constexpr int kScaleLane = 0;

// BACKPLANES

// The longer backplane adds flight to each direction of the one-way path,
// and the upgrade image then runs the deeper window.
struct Backplane {
  double extra_flight_us;
  unsigned window_words;
};

constexpr Backplane kPresent = {0.0, 1024};

struct Run {
  bool retransmit;
  double ber;
  bool all_lanes;
  double seconds;
  Backplane backplane;
};

struct Outcome {
  double seconds = 0;
  uint64_t bit_errors = 0;       // injected on the upstream lanes
  uint64_t crc24_errors = 0;     // seen by the traffic-manager end
  double goodput_gbps = 0;
  double offered_gbps = 0;
  uint64_t replays = 0;
  uint64_t discarded_words = 0;
  uint64_t lost_packets = 0;     // upstream, found by the checker
  uint64_t counted_drops = 0;    // upstream, the receiver's packet drop counters
  uint64_t downstream_lost = 0;
  uint64_t restarts = 0;
  uint64_t recovery_count = 0;
  double recovery_mean_us = 0;
  double recovery_max_us = 0;
  size_t peak_queue_bytes = 0;
  uint64_t checker_errors = 0;
  double cpu_seconds = 0;
};

unsigned flight_bits(const Backplane &backplane) {
  return static_cast<unsigned>(std::lround(backplane.extra_flight_us * kBitsPerMicrosecond));
}

EndpointConfig end_config(bool retransmit, const Backplane &backplane) {
  EndpointConfig config;
  config.retransmit = retransmit;
  config.rx_latency_bits += flight_bits(backplane);
  config.replay_words = backplane.window_words;
  return config;
}

EndpointConfig line_card(bool retransmit, const Backplane &backplane) {
  EndpointConfig config = end_config(retransmit, backplane);
  config.receive_downstream = true;
  return config;
}

EndpointConfig traffic_manager(bool retransmit, const Backplane &backplane) {
  EndpointConfig config = end_config(retransmit, backplane);
  config.send_downstream = true;
  return config;
}

double one_way_us(const Backplane &backplane) {
  const EndpointConfig config = end_config(true, backplane);
  const EndpointConfig present = end_config(true, kPresent);
  return 1.775 + (config.rx_latency_bits - present.rx_latency_bits) / 600.0;
}

Outcome simulate(const Run &run, uint64_t seed) {
  const auto start_clock = std::chrono::steady_clock::now();
  Loopback loop(line_card(run.retransmit, run.backplane), traffic_manager(run.retransmit, run.backplane), seed);
  PacketChecker upstream;
  PacketChecker downstream;
  loop.traffic_manager.set_delivery([&](DeliveredPacket &packet) { upstream.received(packet); });
  loop.line_card.set_delivery([&](DeliveredPacket &packet) { downstream.received(packet); });
  loop.run_until(
      [&] {
        const bool up = loop.line_card.aligned() && loop.traffic_manager.aligned() && loop.line_card.far_xon() &&
                        loop.traffic_manager.far_xon();
        return up && (!run.retransmit ||
                      (loop.line_card.retransmit_ready() && loop.traffic_manager.retransmit_ready()));
      },
      2000 * kBitsPerMicrosecond);

  for (int lane = 0; lane < kLanes; ++lane) {
    const double ber = run.all_lanes || lane == kScaleLane ? run.ber : 0;
    loop.upstream.set_ber(lane, ber);
    loop.downstream.set_ber(lane, ber);
  }

  const Counters line_card_start = loop.line_card.counters();
  const Counters traffic_manager_start = loop.traffic_manager.counters();
  const IntervalStats recovery_start = loop.traffic_manager.recovery();
  const uint64_t begin = loop.time_bits();
  const uint64_t end = begin + static_cast<uint64_t>(run.seconds * 600e6);

  std::mt19937_64 random(seed * 77 + 5);
  std::vector<uint8_t> bytes;
  double next_frame[kPorts];
  for (int port = 0; port < kPorts; ++port) next_frame[port] = begin + port * kFrameSpacing / kPorts;
  uint32_t up_index[kChannels] = {};
  uint32_t down_index[kChannels] = {};
  uint64_t offered_bytes = 0;
  size_t peak = 0;

  while (loop.time_bits() < end) {
    const double horizon = static_cast<double>(loop.time_bits() + kSlice);
    for (int port = 0; port < kPorts; ++port) {
      while (next_frame[port] < horizon) {
        const int up_channel = port * 8 + static_cast<int>(random() % 8);
        fill_test_packet(bytes, up_channel, up_index[up_channel], kPacketBytes);
        if (loop.line_card.enqueue(up_channel, bytes.data(), bytes.size()))
          upstream.sent(up_channel, up_index[up_channel], kPacketBytes);
        ++up_index[up_channel];
        offered_bytes += kPacketBytes;

        const int down_channel = port * 8 + static_cast<int>(random() % 8);
        fill_test_packet(bytes, down_channel, down_index[down_channel], kPacketBytes);
        if (loop.traffic_manager.enqueue(down_channel, bytes.data(), bytes.size()))
          downstream.sent(down_channel, down_index[down_channel], kPacketBytes);
        ++down_index[down_channel];
        next_frame[port] += kFrameSpacing;
      }
    }
    loop.run(kSlice);
    peak = std::max(peak, loop.line_card.queued_bytes());
  }

  const Counters &a = loop.line_card.counters();
  const Counters &b = loop.traffic_manager.counters();
  const IntervalStats &recovery = loop.traffic_manager.recovery();
  Outcome out;
  out.seconds = (loop.time_bits() - begin) / 600e6;
  out.bit_errors = loop.upstream.bit_errors();
  out.crc24_errors = b.crc24_errors - traffic_manager_start.crc24_errors;
  out.goodput_gbps = (b.rx_bytes - traffic_manager_start.rx_bytes) * 8.0 / out.seconds / 1e9;
  out.offered_gbps = offered_bytes * 8.0 / out.seconds / 1e9;
  out.replays = a.tx_replays - line_card_start.tx_replays;
  out.discarded_words = b.discarded_words - traffic_manager_start.discarded_words;
  out.lost_packets = upstream.lost();
  out.counted_drops = b.rx_packet_drops() - traffic_manager_start.rx_packet_drops();
  out.downstream_lost = downstream.lost();
  out.restarts = a.tx_restarts_initiated - line_card_start.tx_restarts_initiated + b.tx_restarts_initiated -
                 traffic_manager_start.tx_restarts_initiated;
  out.recovery_count = recovery.count - recovery_start.count;
  if (out.recovery_count) {
    out.recovery_mean_us = (recovery.total_bits - recovery_start.total_bits) / 600.0 / out.recovery_count;
    out.recovery_max_us = recovery.max_bits / 600.0;
  }
  out.peak_queue_bytes = peak;
  out.checker_errors = upstream.errors() + downstream.errors();
  out.cpu_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_clock).count();
  if (out.checker_errors) {
    fprintf(stderr, "checker: %s %s\n", upstream.first_error().c_str(), downstream.first_error().c_str());
  }
  return out;
}

// REPORT

// Three significant digits, with a power of ten outside 0.01 to 10^5.
std::string figure(double value, int digits = 3) {
  char text[64];
  if (value == 0) return "0";
  const double magnitude = std::fabs(value);
  if (magnitude >= 1e5 || magnitude < 1e-2) {
    int exponent = static_cast<int>(std::floor(std::log10(magnitude)));
    double mantissa = value / std::pow(10.0, exponent);
    if (std::fabs(mantissa) >= 9.995) {
      mantissa /= 10;
      ++exponent;
    }
    snprintf(text, sizeof text, "%.*f × 10^%d", digits - 1, mantissa, exponent);
    return text;
  }
  const int decimals = std::max(0, digits - 1 - static_cast<int>(std::floor(std::log10(magnitude))));
  snprintf(text, sizeof text, "%.*f", decimals, value);
  return text;
}

std::string ber_text(double ber) {
  char text[32];
  snprintf(text, sizeof text, "10^%d", static_cast<int>(std::lround(std::log10(ber))));
  return text;
}

struct Row {
  std::string ber;
  std::string lanes;
  std::string how;
  std::string errors;
  std::string goodput;
  std::string replays;
  std::string discarded;
  std::string dropped;
  std::string recovery;
};

void table_header(FILE *file) {
  fprintf(file,
          ".. list-table::\n   :header-rows: 1\n\n"
          "   * - BER\n     - Lanes\n     - Obtained by\n     - Bit errors (CRC24 errors)\n"
          "     - Goodput (Gb/s)\n     - Replays/s\n     - Discarded words/s\n     - Packets dropped/s\n"
          "     - Recovery mean/max (us)\n");
}

void table_row(FILE *file, const Row &row) {
  fprintf(file, "   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n",
          row.ber.c_str(), row.lanes.c_str(), row.how.c_str(), row.errors.c_str(), row.goodput.c_str(),
          row.replays.c_str(), row.discarded.c_str(), row.dropped.c_str(), row.recovery.c_str());
}

Row measured_row(const Run &run, const Outcome &out) {
  Row row;
  row.ber = ber_text(run.ber);
  row.lanes = run.all_lanes ? "all 8" : "lane 0";
  char text[96];
  snprintf(text, sizeof text, "simulated, %s s", figure(out.seconds, 3).c_str());
  row.how = text;
  snprintf(text, sizeof text, "%llu (%llu)", static_cast<unsigned long long>(out.bit_errors),
           static_cast<unsigned long long>(out.crc24_errors));
  row.errors = text;
  row.goodput = figure(out.goodput_gbps, 4);
  row.replays = run.retransmit ? figure(out.replays / out.seconds) : "none";
  row.discarded = figure(out.discarded_words / out.seconds);
  row.dropped = figure(out.lost_packets / out.seconds);
  if (out.recovery_count) {
    snprintf(text, sizeof text, "%s / %s", figure(out.recovery_mean_us).c_str(), figure(out.recovery_max_us).c_str());
    row.recovery = text;
  } else {
    row.recovery = "none";
  }
  return row;
}

// Below the simulated rates the errors are far apart, so each one costs
// what an isolated error cost in the reference run.
Row scaled_row(bool retransmit, double ber, bool all_lanes, const Outcome &reference, double reference_ber,
               double offered_gbps) {
  Row row;
  row.ber = ber_text(ber);
  row.lanes = all_lanes ? "all 8" : "lane 0";
  const double errors_per_second = ber * 600e6 * (all_lanes ? kLanes : 1);
  const double per_error = 1.0 / static_cast<double>(std::max<uint64_t>(reference.bit_errors, 1));
  char text[96];
  snprintf(text, sizeof text, "scaled from the %s lane 0 run", ber_text(reference_ber).c_str());
  row.how = text;
  snprintf(text, sizeof text, "%s per s expected", figure(errors_per_second).c_str());
  row.errors = text;
  const double dropped = reference.lost_packets * per_error * errors_per_second;
  row.goodput = figure(offered_gbps - dropped * kPacketBytes * 8 / 1e9, 4);
  row.replays = retransmit ? figure(reference.replays * per_error * errors_per_second) : "none";
  row.discarded = figure(reference.discarded_words * per_error * errors_per_second);
  row.dropped = figure(dropped);
  snprintf(text, sizeof text, "%s / not scaled", figure(reference.recovery_mean_us).c_str());
  row.recovery = reference.recovery_count ? text : "none";
  return row;
}

}  // namespace

int main(int argc, char **argv) {
  const char *output = nullptr;
  int threads = 2;
  double scale = 1.0;
  Backplane longer = {0.54, 1127};
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--output") && i + 1 < argc) output = argv[++i];
    else if (!std::strcmp(argv[i], "--threads") && i + 1 < argc) threads = std::atoi(argv[++i]);
    else if (!std::strcmp(argv[i], "--scale") && i + 1 < argc) scale = std::atof(argv[++i]);
    else if (!std::strcmp(argv[i], "--extra-flight-us") && i + 1 < argc) longer.extra_flight_us = std::atof(argv[++i]);
    else if (!std::strcmp(argv[i], "--longer-window") && i + 1 < argc) longer.window_words = std::atoi(argv[++i]);
    else {
      fprintf(stderr,
              "usage: %s [--output FILE] [--threads N] [--scale FACTOR] [--extra-flight-us US] "
              "[--longer-window WORDS]\n",
              argv[0]);
      return 2;
    }
  }
  threads = std::max(1, threads);
  if (!(longer.extra_flight_us > 0) || longer.window_words < 256 || longer.window_words > 8192) {
    fprintf(stderr, "stats: the longer backplane needs a flight above 0 us and a window of 256 to 8192 words\n");
    return 2;
  }

  // SIMULATED RUNS
  // The present backplane keeps row indices 0 to 9, and so its seeds.
  const Backplane backplanes[2] = {kPresent, longer};
  constexpr int kRunsPerBackplane = 10;
  std::vector<Run> runs;
  for (const Backplane &backplane : backplanes) {
    for (bool retransmit : {false, true}) {
      runs.push_back({retransmit, 0.0, true, 0.2 * scale, backplane});
      runs.push_back({retransmit, 1e-6, false, 1.0 * scale, backplane});
      runs.push_back({retransmit, 1e-6, true, 1.0 * scale, backplane});
      runs.push_back({retransmit, 1e-8, false, 6.0 * scale, backplane});
      runs.push_back({retransmit, 1e-8, true, 2.0 * scale, backplane});
    }
  }
  std::vector<Outcome> outcomes(runs.size());
  std::vector<size_t> order(runs.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  std::stable_sort(order.begin(), order.end(), [&](size_t x, size_t y) { return runs[x].seconds > runs[y].seconds; });
  std::atomic<size_t> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) {
    pool.emplace_back([&] {
      for (size_t position; (position = next++) < runs.size();) {
        const size_t index = order[position];
        outcomes[index] = simulate(runs[index], 1000 + index);
        const Run &run = runs[index];
        const Outcome &out = outcomes[index];
        fprintf(stderr,
                "%s ber %g %s, one-way path %.3f us: %.2f s simulated in %.0f s, %llu bit errors, %llu lost, "
                "%llu checker errors\n",
                run.retransmit ? "upgrade" : "shipping", run.ber, run.all_lanes ? "all lanes" : "lane 0",
                one_way_us(run.backplane), out.seconds,
                out.cpu_seconds, static_cast<unsigned long long>(out.bit_errors),
                static_cast<unsigned long long>(out.lost_packets),
                static_cast<unsigned long long>(out.checker_errors));
      }
    });
  }
  for (std::thread &thread : pool) thread.join();

  int failures = 0;
  for (size_t i = 0; i < runs.size(); ++i) {
    if (outcomes[i].checker_errors) ++failures;
    if (runs[i].retransmit && (outcomes[i].lost_packets || outcomes[i].downstream_lost)) ++failures;
    if (!runs[i].retransmit && outcomes[i].lost_packets > outcomes[i].counted_drops + outcomes[i].crc24_errors) ++failures;
  }

  FILE *file = output ? fopen(output, "w") : stdout;
  if (!file) {
    perror(output);
    return 2;
  }
  fprintf(file, ".. Generated by make -C model stats (model/tools/stats.cpp), do not edit.\n\n");
  fprintf(file, "Model error and recovery statistics\n===================================\n\n");
  fprintf(file,
          "We ran the bit-exact link model of model/ with both ends in one process and random lane errors "
          "injected at a stated bit error rate (BER). Every word crosses the lanes as 67-bit lane words, "
          "scrambled, striped and meta-framed exactly as on the backplane, so an injected bit error is found "
          "by the same CRC24, CRC32 and framing checks as in the device. Each figure below belongs to the "
          "upstream direction, line card to traffic manager, at the worst upstream load of the specification. "
          "The downstream direction ran at the same load with the same error rate, so acks and requests were "
          "lost as well.\n\n");

  fprintf(file, "Model\n-----\n\n");
  fprintf(file,
          "The model follows the link format, the receive rules and the retransmission rules of the specification. "
          "Where the specification leaves a choice open, the model takes these:\n\n"
          "- Priority level 7 (channel mod 8) is the highest in the strict-priority scheduler.\n"
          "- The receiver loads the scrambler state word after meta-frame lock and reloads it only after two "
          "mismatches in a row, so one bit error in a state word costs no meta-frame.\n"
          "- The deskew FIFOs are read whenever all eight hold a word, and a depth above 4 words loses alignment.\n"
          "- A word with an invalid framing field in the payload stream spoils the burst it falls in and counts as "
          "a receive error at once.\n"
          "- An end configured for retransmission starts no burst until every lane has delivered a good "
          "diagnostic word, so no shipping-format burst is lost to the first restart.\n"
          "- A retransmit control word that falls due while a burst is ready behind the one ending needs an idle "
          "control word first to end that burst, so under a backlog each ack costs two words, not one.\n\n"
          "The model leaves out the ECC of the replay buffer, plane failover and the move back, the port TX FIFOs "
          "and their XOFF threshold, eye training, and the clock-domain crossings other than the fixed delays "
          "below. Its replay buffer is exactly as deep as the window, so the deeper window's buffer words above "
          "the window limit are not modelled, and both ends always use the same window.\n\n");

  fprintf(file, "Settings\n--------\n\n");
  fprintf(file, "The run is made by ``make -C model stats`` with these settings, which are the defaults of the model "
                "and its statistics tool.\n\n");
  fprintf(file,
          ".. list-table::\n   :header-rows: 1\n\n   * - Setting\n     - Value\n"
          "   * - Offered load, each direction\n     - 4 ports at line rate, %d-byte frames (%d bytes on the link), "
          "%.3f Gb/s of packets, priority drawn at random per packet\n"
          "   * - Replay window\n     - %u words per link on the present backplane, %u on the longer one\n"
          "   * - Outstanding bursts\n     - at most %u\n"
          "   * - TX CDC FIFO\n     - %u words\n"
          "   * - Fixed delay of one direction after the TX CDC FIFO and serialization\n     - %.2f us, so "
          "that a word takes the one-way path of %.3f us, and %.2f us (%.3f us) on the longer backplane, "
          "%.2f us more flight each way\n"
          "   * - Ack processing before the freed words count\n     - %.2f us\n"
          "   * - Ack interval\n     - %u bursts or %.1f us\n"
          "   * - Request time-out\n     - %.1f us\n"
          "   * - Deskew FIFO\n     - %u words, no lane skew\n"
          "   * - Errors\n     - independent bit errors on lane 0 or on every lane, both directions at the same BER\n"
          "   * - Random seeds\n     - 1000 + row index, fixed\n\n",
          kFrameBytes, kPacketBytes, kOfferedGbps, end_config(true, kPresent).replay_words,
          end_config(true, longer).replay_words, EndpointConfig().max_outstanding, EndpointConfig().tx_fifo_words,
          end_config(true, kPresent).rx_latency_bits / 600.0, one_way_us(kPresent),
          end_config(true, longer).rx_latency_bits / 600.0, one_way_us(longer), flight_bits(longer) / 600.0,
          EndpointConfig().ack_release_bits / 600.0, EndpointConfig().ack_bursts,
          EndpointConfig().ack_interval_bits / 600.0, EndpointConfig().replay_timeout_bits / 600.0,
          EndpointConfig().deskew_words);

  fprintf(file, "How the rows were obtained\n--------------------------\n\n");
  fprintf(file,
          "Rows marked simulated were run for the stated time, with the bit errors injected on the upstream "
          "lanes and the CRC24 errors that the traffic manager's receiver saw. A BER of 10^-10 or less cannot be "
          "reached by simulation: lane 0 would see one error in about 17 s of link time. Those rows are scaled. "
          "Each error there is isolated, so we took the replays, discarded words and packet drops per injected "
          "error of the 10^-6 lane 0 run, where errors are also far apart (about 1.7 ms against a recovery of a "
          "few microseconds), and multiplied them by the expected error rate. The scaled goodput is the offered "
          "load less the scaled drops, and the recovery time is the mean of the reference run. The 10^-8 rows "
          "were simulated and can be compared with that scaling, although they rest on few errors.\n\n");
  fprintf(file,
          "Goodput counts the packet bytes delivered by the far end per second, against %.3f Gb/s offered. "
          "Replays are honoured requests that resent at least one burst, and the shipping image has none. "
          "Discarded words are data words that the "
          "receiver did not deliver. Packets dropped are packets that the checker found missing at the far end. "
          "Recovery runs from the first error that the receiver detects to the next burst it accepts.\n\n",
          kOfferedGbps);

  for (int b = 0; b < 2; ++b) {
    const Backplane &backplane = backplanes[b];
    if (b == 0) {
      fprintf(file, "Present backplane\n-----------------\n\n");
      fprintf(file, "These rows take the one-way path of %.3f us and the replay window of %u words.\n\n",
              one_way_us(backplane), backplane.window_words);
    } else {
      fprintf(file, "Longer backplane\n----------------\n\n");
      fprintf(file,
              "These rows add %.2f us of flight to each direction, so a word takes the one-way path of %.3f us, "
              "and the upgrade image runs the deeper window of %u words. The random seeds are those of the "
              "present backplane's rows plus %d.\n\n",
              flight_bits(backplane) / 600.0, one_way_us(backplane), backplane.window_words, kRunsPerBackplane);
    }
    const int first = b * kRunsPerBackplane;
    const int reference_index[2] = {first + 1, first + 6};
    for (int image = 0; image < 2; ++image) {
      const bool retransmit = image == 1;
      fprintf(file, "%s\n%s\n\n", retransmit ? "Upgrade image, retransmit format" : "Shipping image",
              retransmit ? "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~" : "~~~~~~~~~~~~~~");
      table_header(file);
      for (double ber : {1e-12, 1e-10}) {
        for (bool all : {false, true})
          table_row(file, scaled_row(retransmit, ber, all, outcomes[reference_index[image]], 1e-6,
                                     outcomes[reference_index[image] - 1].offered_gbps));
      }
      for (int i = first; i < first + kRunsPerBackplane; ++i) {
        if (runs[i].retransmit != retransmit || runs[i].ber == 0 || runs[i].ber > 1e-7) continue;
        table_row(file, measured_row(runs[i], outcomes[i]));
      }
      for (int i = first; i < first + kRunsPerBackplane; ++i) {
        if (runs[i].retransmit != retransmit || runs[i].ber < 1e-7) continue;
        table_row(file, measured_row(runs[i], outcomes[i]));
      }
      const Outcome &clean = outcomes[reference_index[image] - 1];
      fprintf(file,
              "\nWithout errors (simulated, %s s) the goodput was %s Gb/s of %s Gb/s offered, and the line card's "
              "queues held at most %zu bytes.",
              figure(clean.seconds).c_str(), figure(clean.goodput_gbps, 4).c_str(),
              figure(clean.offered_gbps, 4).c_str(), clean.peak_queue_bytes);
      size_t worst_queue = 0;
      uint64_t restarts = 0;
      for (int i = first; i < first + kRunsPerBackplane; ++i) {
        if (runs[i].retransmit != retransmit) continue;
        worst_queue = std::max(worst_queue, outcomes[i].peak_queue_bytes);
        restarts += outcomes[i].restarts;
      }
      fprintf(file, " With errors the queues held at most %zu bytes", worst_queue);
      if (retransmit)
        fprintf(file, ", and %llu restarts occurred after the start.", static_cast<unsigned long long>(restarts));
      else
        fprintf(file, ".");
      fprintf(file, "\n\n");
    }
  }

  fprintf(file, "Checks\n------\n\n");
  fprintf(file,
          "Every delivered packet was compared with what was sent, for order, length and content, in both "
          "directions. %s In the shipping image each lost packet must show in the receiver's drop counters or "
          "in its CRC24 errors. The run fails, and this section says so, when a check does not hold.\n\n",
          failures ? "" : "In the upgrade image no packet was lost in either direction.");
  fprintf(file, "Result: %s.\n", failures ? "FAILED" : "all checks held");
  if (output) fclose(file);
  if (failures) fprintf(stderr, "%d runs failed their checks\n", failures);
  return failures ? 1 : 0;
}
