#!/usr/bin/env python3
"""Ages of lane words at their read against the lane buffer occupancy checks."""

import argparse
import sys

import numpy as np

CORE_PS = 941.176
WORD = 4
DEPTH = 8
SKEW = 4 * WORD
WANDER = 1 * WORD
LOCK_OFFSET = 5
DATA_PS = 850.0
APERTURE = 0.005
SAMPLES = 400_000


def visible_edge(arrival, rng):
    # First stage captures at the next edge; near an edge it may resolve to either one.
    nearest = np.rint(arrival)
    close = np.abs(arrival - nearest) < APERTURE
    late = rng.random(arrival.shape) < 0.5
    first = np.where(close, nearest + late, np.ceil(arrival))
    return first + 1


def locked_ages(pointer_ps, rng, extreme):
    n = len(pointer_ps)
    lanes = np.arange(4)
    delay = np.asarray(pointer_ps) / CORE_PS

    # marker arrival per lane, skew at most 4 words
    offset = rng.random((n, 4)) * SKEW
    if extreme:
        early = rng.integers(0, 4, n)
        late = (early + rng.integers(1, 4, n)) % 4
        offset[np.arange(n), early] = 0.0
        offset[np.arange(n), late] = SKEW
    write = 100.0 + rng.random((n, 1)) + offset

    # lock places the rotation
    marker_visible = visible_edge(write + delay, rng)
    start = np.max(marker_visible - lanes, axis=1, keepdims=True) + LOCK_OFFSET

    # wander after lock, then one later word of each lane
    wander = rng.uniform(-WANDER, WANDER, (n, 4))
    if extreme:
        wander = np.where(rng.random((n, 4)) < 0.5, -WANDER, WANDER) * (1 - 1e-9)
    word = 10
    write_word = write + WORD * word + wander
    read = start + lanes + WORD * word
    return write_word, read, delay


def checks(write_word, read, delay, overflow_edge, rng):
    underflow = visible_edge(write_word + delay, rng) > read
    overflow = visible_edge(write_word + WORD * DEPTH + delay, rng) <= read + overflow_edge
    return underflow, overflow


def legal_cases(label, pointer_low, pointer_high, rng, built_edge):
    print(f"{label}: pointer paths {pointer_low:.0f} to {pointer_high:.0f} ps")
    faults = 0
    for overflow_edge in (3, 2):
        trips_under = trips_over = 0
        youngest, oldest = np.inf, -np.inf
        for extreme in (False, True):
            pointer = rng.uniform(pointer_low, pointer_high, (SAMPLES, 4))
            write_word, read, delay = locked_ages(pointer, rng, extreme)
            age = read - write_word
            underflow, overflow = checks(write_word, read, delay, overflow_edge, rng)
            trips_under += int(underflow.sum())
            trips_over += int(overflow.sum())
            youngest = min(youngest, age.min())
            oldest = max(oldest, age.max())
        print(f"  overflow judged at r+{overflow_edge}: ages {youngest:.3f} to {oldest:.3f} cycles"
              f" ({youngest / WORD:.3f} to {oldest / WORD:.3f} words),"
              f" legal reads tripping underflow {trips_under}, overflow {trips_over}")
        if overflow_edge == built_edge:
            faults += trips_under + trips_over
    return faults


def bad_cases(rng, built_edge):
    # every age from unwritten to long overwritten, any pointer path within the bound
    n = 2_000_000
    delay = rng.uniform(0.0, DATA_PS, n) / CORE_PS
    write_word = 100.0 + rng.random(n)
    read = np.floor(write_word) + rng.integers(-2, 40, n)
    age = read - write_word
    unwritten = age < DATA_PS / CORE_PS
    overwritten = age >= WORD * DEPTH
    faults = 0
    for overflow_edge in (3, 2):
        underflow, overflow = checks(write_word, read, delay, overflow_edge, rng)
        passed = ~underflow & ~overflow
        print(f"  overflow judged at r+{overflow_edge}: unwritten words passed {int((passed & unwritten).sum())},"
              f" overwritten words passed {int((passed & overwritten).sum())},"
              f" oldest passing age {age[passed].max():.3f} cycles")
        if overflow_edge == built_edge:
            faults += int((passed & (unwritten | overwritten)).sum())
    return faults


def example():
    # lane 3 earliest, lane 0 latest by exactly 4 words, lane 0 pointer 300 ps, lane 3 pointer 150 ps
    delay0 = 300.0 / CORE_PS
    delay3 = 150.0 / CORE_PS
    arrival0 = 100.0 + 50.0 / CORE_PS
    write0 = arrival0 - delay0
    write3 = write0 - SKEW
    start = np.ceil(arrival0) + 1 + LOCK_OFFSET
    age3 = start + 3 - (write3 - WANDER)
    print(f"example: lane 3 age {age3:.3f} cycles, r+3 overflow threshold {30 + delay3:.3f},"
          f" r+2 threshold {31 + delay3:.3f}, overwrite at {WORD * DEPTH}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--overflow-edge", type=int, default=2,
                        help="read offset of the overflow check in the design (r+N)")
    args = parser.parse_args()

    rng = np.random.default_rng(7)
    faults = legal_cases("matched", 150.0, 150.0, rng, args.overflow_edge)
    faults += legal_cases("spread", 100.0, 300.0, rng, args.overflow_edge)
    faults += legal_cases("bound", 0.0, DATA_PS, rng, args.overflow_edge)
    print("soundness:")
    faults += bad_cases(rng, args.overflow_edge)
    example()

    if faults:
        print(f"DEPTH BUDGET FAIL: {faults} legal reads tripped or bad words passed with the check at r+{args.overflow_edge}")
        return 1
    print(f"DEPTH BUDGET PASS: check at r+{args.overflow_edge}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
