#!/usr/bin/env python3
"""Trace capture stimulus"""

import argparse
import pathlib

import numpy as np

CHANNELS = 4
MINIMUM_SEGMENT = 16
FIELD_BITS = 17
UPPER_STEP = 1 << 12


class Stream:
    """Inputs of trace_capture, one row per core cycle."""

    def __init__(self, cycles, seed):
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.valid = np.zeros((cycles, CHANNELS), dtype=bool)
        self.fields = np.zeros((cycles, CHANNELS), dtype=np.int64)
        self.start = np.zeros(cycles, dtype=bool)
        self.hram = np.zeros(cycles, dtype=bool)
        self.ready = np.ones(cycles, dtype=bool)
        self.writes = []

    def event(self, cycle, channel):
        if 0 <= cycle < self.cycles:
            self.valid[cycle, channel] = True
            self.fields[cycle, channel] = int(self.rng.integers(0, 1 << FIELD_BITS))

    def playback(self, channel, first, last, gaps):
        cycle = first
        for gap in gaps:
            if cycle >= last:
                break
            self.event(cycle, channel)
            cycle += gap

    def control(self, cycle, enable):
        """A TRACE_CONTROL write that takes effect in cycle."""
        self.writes.append((cycle, enable))
        if enable:
            self.start[cycle] = True

    def ready_low(self, first, length):
        self.ready[max(first, 0):max(first + length, 0)] = False

    def hram_reset(self, first, length, tail=0):
        self.hram[first:first + length] = True
        self.ready_low(first, length + tail)

    def enable(self):
        level = np.zeros(self.cycles, dtype=bool)
        for cycle, value in sorted(self.writes):
            level[cycle + 1:] = value
        return level

    def write(self, path, drain=400):
        enable = self.enable()
        with open(path, "w") as out:
            for n in range(self.cycles):
                control = (int(self.start[n]) | int(enable[n]) << 1 | int(self.hram[n]) << 2
                           | int(self.ready[n]) << 3)
                mask = sum(int(self.valid[n, c]) << c for c in range(CHANNELS))
                values = " ".join(f"{int(self.fields[n, c]) if self.valid[n, c] else 0:05x}"
                                  for c in range(CHANNELS))
                out.write(f"{control:x} {mask:x} {values}\n")

            # Let the queues drain with the FIFO open
            idle = 0x8 | int(enable[-1]) << 1
            for _ in range(drain):
                out.write(f"{idle:x} 0 00000 00000 00000 00000\n")


# Gap patterns between boundaries of one channel

def minimum_gaps():
    while True:
        yield MINIMUM_SEGMENT


def worst_gaps():
    while True:
        yield MINIMUM_SEGMENT
        yield 1


def legal_gaps(rng, longest=300):
    """Natural ends at least 16 cycles apart, a trigger cut at least 1 cycle after one."""
    previous = MINIMUM_SEGMENT
    while True:
        if previous >= MINIMUM_SEGMENT and rng.random() < 0.3:
            gap = int(rng.integers(1, MINIMUM_SEGMENT))
        else:
            gap = int(rng.integers(MINIMUM_SEGMENT, longest))
        if previous < MINIMUM_SEGMENT:
            gap = max(gap, 17 - previous, MINIMUM_SEGMENT)
        previous = gap
        yield gap


def random_ready(stream, first, last, rate, longest):
    """Hold record_ready low for stretches that start at random."""
    for cycle in range(first, last):
        if stream.rng.random() < rate:
            stream.ready_low(cycle, int(stream.rng.integers(1, longest + 1)))


def upper_changes(stream, start, count):
    """Cluster events and ready-low stretches around each change of timestamp bits 40:12."""
    for k in range(1, count + 1):
        change = start + 1 + k * UPPER_STEP
        if change + 40 >= stream.cycles:
            break
        for channel in range(CHANNELS):
            stream.event(change - 1 - int(stream.rng.integers(0, 3)), channel)
            stream.event(change + int(stream.rng.integers(0, 2)), channel)
            stream.event(change + 17 + int(stream.rng.integers(0, 4)), channel)
        stream.ready_low(change + int(stream.rng.integers(-4, 7)), int(stream.rng.integers(1, 9)))


# Cases

def case_minimum_segments(seed):
    stream = Stream(20_000, seed)
    stream.control(5, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 10 + int(stream.rng.integers(0, 16)), stream.cycles, minimum_gaps())
    return stream


def case_worst_burst(seed):
    stream = Stream(20_000, seed)
    stream.control(3, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 20, stream.cycles, worst_gaps())
    return stream


def case_worst_drops(seed):
    stream = Stream(40_000, seed)
    stream.control(7, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 12 + 5 * channel, stream.cycles, worst_gaps())
    random_ready(stream, 100, stream.cycles, 0.01, 40)
    upper_changes(stream, 7, 4)
    return stream


def case_upper_change(seed):
    stream = Stream(8 * UPPER_STEP + 200, seed)
    stream.control(0, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 30 + channel, stream.cycles, legal_gaps(stream.rng, 2000))
    upper_changes(stream, 0, 8)
    return stream


def case_restart(seed):
    stream = Stream(60_000, seed)
    stream.control(2, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 5, stream.cycles, legal_gaps(stream.rng, 60))
    for cycle in sorted(stream.rng.choice(np.arange(200, 55_000), 25, replace=False)):
        cycle = int(cycle)
        if stream.rng.random() < 0.3:
            stream.control(cycle, False)
            stream.control(cycle + int(stream.rng.integers(1, 300)), True)
        else:
            stream.control(cycle, True)
    for k in range(0, 60_000 - 500, 3_000):
        stream.playback(k % CHANNELS, k, k + 200, worst_gaps())
    random_ready(stream, 0, stream.cycles, 0.004, 30)
    upper_changes(stream, 2, 6)
    return stream


def case_start_in_burst(seed):
    """Restart capture while the writer is busy with a burst of extensions and boundaries."""
    stream = Stream(20_000, seed)
    for k in range(60):
        first = 200 + 300 * k
        stream.control(first - 60, True)
        for channel in range(CHANNELS):
            stream.event(first, channel)
            stream.event(first + 1 + k % 3, channel)
        if k % 4 == 3:
            stream.ready_low(first + 2 + k % 9, 1 + k % 5)
        stream.control(first + 1 + k % 14, True)
    return stream


def case_hram_resets(seed):
    stream = Stream(40_000, seed)
    stream.control(4, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 9, stream.cycles, legal_gaps(stream.rng, 40))
    for cycle in sorted(stream.rng.choice(np.arange(100, 39_000), 40, replace=False)):
        length = int(stream.rng.integers(1, 20))
        if stream.rng.random() < 0.3:
            stream.hram[int(cycle):int(cycle) + length] = True
        else:
            stream.hram_reset(int(cycle), length, int(stream.rng.integers(0, 30)))
    upper_changes(stream, 4, 4)
    return stream


def case_queue_full(seed):
    stream = Stream(20_000, seed)
    stream.control(1, True)
    for first in range(200, 11_000, 1_500):
        length = int(stream.rng.integers(40, 300))
        for channel in range(CHANNELS):
            stream.playback(channel, first, first + length, iter(lambda: 1, 0))
    random_ready(stream, 0, stream.cycles, 0.005, 20)

    # Flood three channels with the FIFO closed, and give the fourth an event
    # whenever its queue is empty, so that its head is far younger than theirs
    for first in range(12_000, 20_000, 1_000):
        for channel in range(CHANNELS - 1):
            stream.playback(channel, first, first + 300, iter(lambda: 1, 0))
        stream.playback(CHANNELS - 1, first + 100 + first // 1_000 % 9, first + 400, iter(lambda: 130, 0))
        stream.ready_low(first, 400)
    return stream


def case_random(seed):
    stream = Stream(200_000, seed)
    stream.control(10, True)
    for channel in range(CHANNELS):
        stream.playback(channel, 10, stream.cycles, legal_gaps(stream.rng, 200))
    for first in range(1_000, 190_000, 7_000):
        stream.playback(int(stream.rng.integers(0, CHANNELS)), first, first + 400, worst_gaps())
        for channel in range(CHANNELS):
            stream.event(first + 500, channel)
    random_ready(stream, 0, stream.cycles, 0.002, 100)
    for cycle in stream.rng.choice(np.arange(500, 199_000), 12, replace=False):
        stream.control(int(cycle), True)
    for cycle in stream.rng.choice(np.arange(500, 199_000), 12, replace=False):
        stream.hram_reset(int(cycle), int(stream.rng.integers(1, 10)), 5)
    upper_changes(stream, 10, 24)
    return stream


CASES = {
    "minimum_segments": case_minimum_segments,
    "worst_burst": case_worst_burst,
    "worst_drops": case_worst_drops,
    "upper_change": case_upper_change,
    "restart": case_restart,
    "start_in_burst": case_start_in_burst,
    "hram_resets": case_hram_resets,
    "queue_full": case_queue_full,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    args.outdir.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        stream = CASES[name](args.seed * 100 + list(CASES).index(name))
        stream.write(args.outdir / f"{name}.stim")
        print(f"stimulus: {name}, {stream.cycles} cycles, {int(stream.valid.sum())} events")


if __name__ == "__main__":
    main()
