#!/usr/bin/env python3
import argparse
import bisect
import itertools
import math
import random

CORE_MHZ = 90.0
FETCH_CYCLES = {"shipping": 15, "upgrade": 23}
# Lane rate left for bursts, M words/s: the upgrade image sends a retransmit
# control word and an idle word before it every microsecond under a backlog
BURST_RATE = {"shipping": 69.40, "upgrade": 67.40}


# BURSTS AND LOAD
def bursts_of(frame):
    words = math.ceil((frame - 4) / 8)
    bursts = []
    while words > 0:
        size = 32 if words >= 40 else (math.ceil(words / 2) if words > 32 else words)
        bursts.append(size)
        words -= size
    return bursts


def load(frames):
    """Data and burst control words of the ports at line rate, M words/s."""
    total = 0.0
    for frame in frames:
        bursts = bursts_of(frame)
        total += (sum(bursts) + len(bursts)) * 1e9 / (8 * (frame + 20))
    return total / 1e6


def interleave(frames, count):
    """Bursts of the ports spread in proportion to their burst rates at line rate."""
    rates = [len(bursts_of(frame)) / (frame + 20) for frame in frames]
    due = [1.0 / rate for rate in rates]
    queues = [[] for _ in frames]
    order = []
    while len(order) < count:
        port = min(range(len(frames)), key=lambda p: due[p])
        due[port] += 1.0 / rates[port]
        if not queues[port]:
            queues[port] = bursts_of(frames[port])
        order.append(queues[port].pop(0))
    return order


# PREFETCH BOUND
# Burst k + 3 is requested when burst k starts and can start D + W cycles
# later. With no credit from the TX CDC FIFO, the start times follow from
# that rule and the lanes' average rate, which gives a lower bound on what
# the framer carries from a backlog.
def capacity(order, image):
    fetch = FETCH_CYCLES[image]
    rate = BURST_RATE[image] / CORE_MHZ
    start = [0.0] * len(order)
    for k in range(1, len(order)):
        start[k] = start[k - 1] + (order[k - 1] + 1) / rate
        if k >= 3:
            start[k] = max(start[k], start[k - 3] + fetch + order[k])
    half = len(order) // 2
    words = sum(size + 1 for size in order[half:-1])
    return min(BURST_RATE[image], words / (start[-1] - start[half]) * CORE_MHZ)


# The same with the credit of the TX CDC FIFO: the framer writes at most one
# word per cycle and runs at most CREDIT words ahead of the lanes, which take
# one word every 1 / rate cycles and lose a slot whenever the next word is
# late. Idle control words written for want of a burst are those lost slots.
# A wait from a full FIFO and output buffer ends once the lanes have read
# 34 - 21 words, where the count first falls below the low mark of 22.
CREDIT = 13


def capacity_with_credit(order, image):
    fetch = FETCH_CYCLES[image]
    rate = BURST_RATE[image] / CORE_MHZ
    written = []                # framer's write time of every word
    read = []                   # lanes' read time of every word
    start = []
    for k, size in enumerate(order):
        for word in range(size + 1):
            time = written[-1] + 1.0 if written else 0.0
            if len(read) >= CREDIT:
                time = max(time, read[-CREDIT])
            if word == 0:
                if k >= 3:
                    time = max(time, start[k - 3] + fetch + size)
                start.append(time)
            written.append(time)
            read.append(max(read[-1] + 1.0 / rate, time) if read else time)
    half = len(read) // 2
    return min(BURST_RATE[image], (len(read) - 1 - half) / (read[-1] - read[half]) * CORE_MHZ)


def capacity_table():
    print("frame bytes, load, shipping capacity, upgrade capacity (M words/s)")
    print("with no credit, then with the credit of the TX CDC FIFO")
    worst = {(image, model): (1e9, None) for image in FETCH_CYCLES for model in (0, 1)}
    for frame in range(64, 2001):
        order = interleave([frame] * 4, 400)
        for image in FETCH_CYCLES:
            for model, carried in enumerate((capacity(order, image), capacity_with_credit(order, image))):
                worst[image, model] = min(worst[image, model], (carried - load([frame] * 4), frame))
    for frame in (64, 69, 72, 128, 317, 512, 1024, 1518, 1797, 2000):
        order = interleave([frame] * 4, 400)
        print(f"{frame}, {load([frame] * 4):.2f}, "
              + ", ".join(f"{capacity(order, image):.2f}, {capacity_with_credit(order, image):.2f}"
                          for image in FETCH_CYCLES))
    for (image, model), (margin, frame) in worst.items():
        print(f"{image}, {('no credit', 'credit')[model]}: least margin {margin:.2f} M words/s at {frame} bytes")

    # A backlog that repeats a 32-word burst behind three 8-word bursts, as
    # test_backlog_mixed_frames builds it. Burst k + 3 waits for the start of
    # burst k, which waits for the 33 words of the long burst before it.
    order = [32, 8, 8, 8] * 200
    for image in FETCH_CYCLES:
        print(f"{image}, repeated 32, 8, 8, 8: capacity {capacity(order, image):.2f} with no credit, "
              f"{capacity_with_credit(order, image):.2f} with the credit, "
              f"against {BURST_RATE[image]:.2f} M words/s")

    # Mixes of the sizes where the burst pattern changes, four ports each
    sizes = [64, 65, 69, 72, 73, 100, 128, 264, 272, 317, 325, 333, 576, 581, 1024, 1518, 1797, 2000]
    for image in FETCH_CYCLES:
        for model, bound in enumerate((capacity, capacity_with_credit)):
            margins = []
            for frames in itertools.combinations_with_replacement(sizes, 4):
                order = interleave(list(frames), 600)
                carried = bound(order, image)
                margins.append((carried - load(frames), frames, carried, load(frames)))
            margin, frames, carried, offered = min(margins)
            print(f"{image}, {('no credit', 'credit')[model]}: worst mix {frames}, "
                  f"capacity {carried:.2f} against {offered:.2f} M words/s")


# CYCLE MODEL
# Time runs in ticks of 1/450 MHz: a core edge every 5 ticks, a lane edge
# every 3. The lanes read a stripe of 8 words in consecutive lane cycles
# after each word load (loads 17, 17, 17, 16 cycles apart) except at the four
# framing positions of a meta-frame. A word written at a core edge can be
# read at the sixth lane edge after it, the seventh when the pointer's
# synchronizer goes metastable. The core's fill misses the reads of the last
# three core cycles, or four. The framer and its output buffer follow the
# RTL: the buffer holds two words, the framer waits while the FIFO and the
# buffer hold the low mark or more and no burst can start, and burst k + 3
# can start D + W cycles after burst k.
def lane_reads(lane_cycles):
    reads = []
    gaps = [17, 17, 17, 16]
    cycle, load_index, position = 30, 0, 3
    while cycle < lane_cycles:
        if position not in (127, 0, 1, 2):
            reads += [cycle + 1 + lane for lane in range(8)]
        position = (position + 1) % 128
        cycle += gaps[load_index % 4]
        load_index += 1
    return reads


def run(low_mark, fetch, order, seed=1, slowest=False, counted_from=12, near_rule=False, wait_limit=32):
    rng = random.Random(seed)
    core_cycles = 100 * len(order) + 2000
    schedule = lane_reads(core_cycles * 5 // 3 + 100)
    next_read = 0
    fifo = []                   # lane cycle from which each held word can be read
    read_ticks = []
    written = 0
    dry = 0
    buffered = 0
    index = 0
    startable = {k: fetch + order[k] for k in range(min(3, len(order)))}
    in_burst = False
    left = 0
    idles = 0
    started = False
    core = 0
    for tick in range(1, core_cycles * 5):
        if tick % 3 == 0:
            lane = tick // 3
            while next_read < len(schedule) and schedule[next_read] == lane:
                next_read += 1
                if fifo and fifo[0] <= lane:
                    fifo.pop(0)
                    read_ticks.append(tick)
                elif started:
                    dry += 1
        if tick % 5:
            continue
        core += 1
        if index >= len(order) and not in_burst:
            break
        lag = 4 if slowest else 3 + rng.choice([0, 1])
        fill = written - bisect.bisect_left(read_ticks, tick - 5 * lag)
        lane_ahead = tick // 3 - (5 * lag) // 3
        if near_rule:
            # Reads less than 16 lane cycles ahead count only for words the
            # lane side already sees, less the three it does not take as
            # readable. The framer then waits only under a full limit.
            near = bisect.bisect_left(schedule, lane_ahead + 16) - bisect.bisect_left(schedule, lane_ahead)
            far = bisect.bisect_left(schedule, lane_ahead + 67) - bisect.bisect_left(schedule, lane_ahead + 16)
            visible = sum(1 for ready in fifo if ready <= lane_ahead + 1)
            limit = min(32, far + min(near, max(0, visible - 3)))
        else:
            limit = min(32, bisect.bisect_left(schedule, lane_ahead + 67) - bisect.bisect_left(schedule, lane_ahead))
        held = fill + buffered
        if buffered and fill < 32 and fill < limit:
            buffered -= 1
            written += 1
            edge = tick + 5
            fifo.append(-(-edge // 3) + 5 + (1 if slowest else rng.choice([0, 1])))
        if buffered < 2:
            advance = True
            if in_burst:
                left -= 1
                in_burst = left != 0
            elif index < len(order) and startable.get(index, math.inf) <= core:
                started = True
                if index + 3 < len(order):
                    startable[index + 3] = core + fetch + order[index + 3]
                in_burst, left = True, order[index]
                index += 1
            elif held >= low_mark and started and (limit >= wait_limit or not near_rule):
                advance = False
            elif counted_from < index < len(order):
                idles += 1
            if advance:
                buffered += 1
    return idles, dry


def mixed(seed, count, share):
    rng = random.Random(seed)
    order = [8] * 12
    while len(order) < count:
        order += bursts_of(1518) if rng.random() < share else [8]
    return order


def low_mark_table():
    print("low mark, payload reads that found the FIFO empty with late bursts (fetch 40 to 70 cycles)")
    for low_mark in range(10, 16):
        dry = [run(low_mark, fetch, [8] * 300, slowest=True)[1] for fetch in (40, 47, 55, 70)]
        print(f"{low_mark}, {sum(dry)}")

    # The same with the rule for near reads, late bursts 24 to 80 cycles,
    # the framer waiting whatever the limit or only under a full limit
    print("low mark, empty reads with the near-read rule: both synchronizers slow, then random,"
          " waiting whatever the limit; the same waiting only under a limit of 32")
    for low_mark in (13, 16, 18, 19, 20, 22, 24):
        counts = []
        for wait_limit in (0, 32):
            counts.append(sum(run(low_mark, fetch, [8] * 150, slowest=True, near_rule=True,
                                  wait_limit=wait_limit)[1] for fetch in range(24, 80, 4)))
            counts.append(sum(run(low_mark, fetch, [8] * 150, seed=seed, near_rule=True,
                                  wait_limit=wait_limit)[1] for fetch in range(24, 80, 8) for seed in range(2)))
        print(f"{low_mark}, " + ", ".join(str(count) for count in counts))

    print("low mark, image, idle control words in four backlogs of 600 bursts, 10 % from 1,518-byte frames")
    for low_mark in (13, 20, 22, 24):
        for image, fetch in FETCH_CYCLES.items():
            idles = [run(low_mark, fetch, mixed(seed, 600, 0.1), seed=seed)[0] for seed in range(4)]
            print(f"{low_mark}, {image}, {idles}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["capacity", "low-mark"])
    arguments = parser.parse_args()
    if arguments.table == "capacity":
        capacity_table()
    else:
        low_mark_table()
