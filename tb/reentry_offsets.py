#!/usr/bin/env python3

import random
import sys

LANES = 8
WORD_BITS = 67
LANE_BITS = 4
USED_OFFSETS = [6, 7, 1, 7, 5, 2, 6, 2]   # REENTRY_CLOSEST in tb/tests/lanes.svh


# The arbiter as its notes describe it: round robin from the lane after the
# last grant, over the words that complete now or wait in their holding
# registers, with the grant registered. The requests are registered too, and
# a lane requests a cycle before its word completes.
def shortest_spacing(offsets, cycles=900, settle=150):
    complete = {}
    for lane, offset in enumerate(offsets):
        for word in range(cycles // 16 + 4):
            cycle = (WORD_BITS * word + offset + 64) // LANE_BITS
            complete[cycle] = complete.get(cycle, 0) | 1 << lane
    full = grant = requested = 0
    last = LANES - 1
    last_grant = [None] * LANES
    shortest = None
    for cycle in range(cycles):
        now = complete.get(cycle, 0)
        if grant:
            lane = grant.bit_length() - 1
            if last_grant[lane] is not None and cycle > settle:
                spacing = cycle - last_grant[lane]
                shortest = spacing if shortest is None else min(shortest, spacing)
            last_grant[lane] = cycle
        requests = requested & ~grant
        requested = (full | now | complete.get(cycle + 1, 0)) & ~grant
        taken = grant
        grant = 0
        for step in range(1, LANES + 1):
            lane = (last + step) % LANES
            if requests >> lane & 1:
                grant = 1 << lane
                last = lane
                break
        full = (full | now) & ~(taken & ~now)
    return shortest


def main():
    draws = int(sys.argv[1]) if len(sys.argv) > 1 else 5000
    rng = random.Random(7)
    histogram = {}
    best = None
    for _ in range(draws):
        offsets = [rng.randrange(8) for _ in range(LANES)]
        spacing = shortest_spacing(offsets)
        histogram[spacing] = histogram.get(spacing, 0) + 1
        if best is None or spacing < best[0]:
            best = (spacing, offsets)
    print("shortest spacing: draws", dict(sorted(histogram.items())))
    print("first offsets at the shortest:", best[1], "->", best[0], "cycles")
    used = shortest_spacing(USED_OFFSETS)
    print("offsets of tb/tests/lanes.svh:", USED_OFFSETS, "->", used, "cycles")
    return 0 if used == best[0] else 1


if __name__ == "__main__":
    sys.exit(main())
