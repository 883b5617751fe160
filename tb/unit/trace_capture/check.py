#!/usr/bin/env python3
"""Check a trace capture log against the model's record list"""

import bisect
import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from awg.sequencer import Event  # noqa: E402
from awg.trace import trace_records  # noqa: E402

CHANNELS = 4
QUEUE_DEPTH = 16
ORDER_BITS = 10
# Cycles from an event to its first record when the queues are empty
LATENCY = 3


class Failure(Exception):
    pass


def read_log(path):
    log = {"starts": [], "resets": [], "events": [], "attempts": [], "dropped": {}, "end": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "S":
            log["starts"].append(int(parts[1]))
        elif kind == "H":
            log["resets"].append(int(parts[1]))
        elif kind == "E":
            cycle, channel, fields, enable, refused = parts[1:]
            log["events"].append((int(cycle), int(channel), int(fields, 16), enable == "1", refused == "1"))
        elif kind == "A":
            cycle, word, valid, ready = parts[1:]
            log["attempts"].append((int(cycle), int(word, 16), valid == "1", ready == "1"))
        elif kind == "D":
            log["dropped"][int(parts[1])] = int(parts[2])
        elif kind == "END":
            log["end"] = int(parts[1])
        else:
            raise Failure(f"line {number} not understood: {line}")
    if log["end"] is None or len(log["dropped"]) != CHANNELS:
        raise Failure("log ends early, the testbench did not finish")
    return log


def model_event(cycle, channel, fields):
    return Event(channel, cycle, fields >> 14, fields >> 5 & 0x1FF, fields >> 3 & 3, fields >> 1 & 3, fields & 1)


def check(log, stats):
    starts = sorted(log["starts"])
    if not starts:
        raise Failure("no capture_start in the log")

    # Sort events into capture segments
    # An event is ignored while capture is disabled and in the capture_start cycle.
    segments = [{"start": s, "next": n, "events": [], "attempts": [], "splits": []}
                for s, n in zip(starts, starts[1:] + [None])]
    start_cycles = set(starts)
    refused = collections.Counter()
    for cycle, channel, fields, enable, was_refused in log["events"]:
        ignored = not enable or cycle in start_cycles
        if ignored:
            if was_refused:
                raise Failure(f"cycle {cycle}: ignored event of channel {channel} counted as refused")
            continue
        index = bisect.bisect_left(starts, cycle) - 1
        if index < 0:
            raise Failure(f"cycle {cycle}: event taken before any capture_start")
        segment = segments[index]
        if was_refused:
            refused[channel] += 1
            segment["splits"].append(cycle)
            segment.setdefault("refused", []).append((cycle, channel))
        else:
            segment["events"].append((cycle, channel, fields))
    stats["refused"] = sum(refused.values())

    # Attempts up to the cycle after the next capture_start belong to a segment
    for attempt in log["attempts"]:
        index = bisect.bisect_left(starts, attempt[0] - 1) - 1
        if index < 0:
            raise Failure(f"cycle {attempt[0]}: record offered before any capture")
        segments[index]["attempts"].append(attempt)
    for reset in log["resets"]:
        index = bisect.bisect_right(starts, reset) - 1
        if index >= 0:
            segments[index]["splits"].append(reset)

    expected_drops = collections.Counter(refused)
    stats.update(events=0, attempts=len(log["attempts"]), stored=0, parts=0, residency=0, discarded=0,
                 lost_extensions=0, completed=0)
    for number, segment in enumerate(segments):
        last = number == len(segments) - 1
        check_segment(segment, number, last, expected_drops, stats)

    # Compare the drop counters
    for channel in range(CHANNELS):
        if log["dropped"][channel] != expected_drops[channel]:
            raise Failure(f"TRACE_DROPPED {channel} is {log['dropped'][channel]}, "
                          f"the model gives {expected_drops[channel]}")
    stats["drops"] = [expected_drops[c] for c in range(CHANNELS)]


def check_segment(segment, number, last, expected_drops, stats):
    events = sorted(segment["events"], key=lambda e: (e[0], e[1]))
    attempts = segment["attempts"]
    trace_start = segment["start"] + 1

    # Match each boundary attempt to the next event and note its first attempt
    groups = []
    position = 0
    while position < len(attempts):
        first = attempts[position]
        size = 2 if first[1] >> 31 else 1
        if size == 2:
            if position + 1 >= len(attempts) or attempts[position + 1][0] != first[0] + 1 \
                    or attempts[position + 1][1] >> 31:
                raise Failure(f"cycle {first[0]}: extension {first[1]:08x} not followed by its boundary record")
        if len(groups) >= len(events):
            raise Failure(f"cycle {first[0]}: record {first[1]:08x} offered for no event")
        groups.append(attempts[position:position + size])
        position += size

    # Count the cases that the checks depend on
    stats["lost_extensions"] += sum(1 for _, word, valid, ready in attempts if word >> 31 and valid and not ready)
    if not last and any(attempt[0] == segment["next"] + 1 for attempt in attempts):
        stats["completed"] += 1

    # Events never offered must have been discarded by the next capture_start
    discarded = events[len(groups):]
    if discarded and last:
        raise Failure(f"{len(discarded)} events of capture {number} never offered, "
                      f"the first at cycle {discarded[0][0]}")
    stats["discarded"] += len(discarded)
    first_attempts = [group[0][0] for group in groups]
    for (cycle, channel, _), first in zip(events, first_attempts):
        if first - cycle < LATENCY:
            raise Failure(f"cycle {cycle}: channel {channel} event offered at {first}, too early")
        stats["residency"] = max(stats["residency"], first - cycle)
    if stats["residency"] >= 1 << (ORDER_BITS - 1):
        raise Failure(f"an event waited {stats['residency']} cycles, beyond the merge order window")
    check_refusals(segment, events, first_attempts)

    # Split where every channel was made to owe an extension
    # A reset or refusal in cycle t forces extensions on records offered after t.
    splits = sorted(segment["splits"])
    parts = collections.defaultdict(list)
    for index, first in enumerate(first_attempts):
        parts[bisect.bisect_left(splits, first)].append(index)

    # Compare the offered and stored records with the model
    for part in sorted(parts):
        indices = parts[part]
        hardware = [attempt for index in indices for attempt in groups[index]]
        dropped = [n for n, (_, _, valid, ready) in enumerate(hardware) if valid and not ready]
        model_events = [model_event(*events[index]) for index in indices]
        records = trace_records(model_events, trace_start, dropped)
        model = [(r.word, r.stored) for r in records]
        seen = [(word, valid and ready) for _, word, valid, ready in hardware]
        if model != seen:
            for n, (want, got) in enumerate(zip(model + [None] * len(seen), seen + [None] * len(model))):
                if want != got:
                    cycle = hardware[n][0] if n < len(hardware) else None
                    raise Failure(f"capture {number}, part {part}, attempt {n} (cycle {cycle}): "
                                  f"model {fmt(want)}, hardware {fmt(got)}")
        for record in records:
            if not record.stored:
                expected_drops[record.word >> 29 & 3] += 1
        stats["stored"] += sum(r.stored for r in records)
        stats["events"] += len(indices)
        stats["parts"] += 1


def check_refusals(segment, events, first_attempts):
    """A queue refuses exactly when it holds 16 events at the start of the cycle."""
    arrivals = collections.defaultdict(list)
    pops = collections.defaultdict(list)
    for index, (cycle, channel, _) in enumerate(events):
        arrivals[channel].append(cycle)
        if index < len(first_attempts):
            pops[channel].append(first_attempts[index] - 2)
    for cycle, channel in segment.get("refused", []):
        held = bisect.bisect_left(arrivals[channel], cycle) - bisect.bisect_left(sorted(pops[channel]), cycle)
        if held != QUEUE_DEPTH:
            raise Failure(f"cycle {cycle}: channel {channel} event refused with {held} events queued")
    for channel, cycles in arrivals.items():
        popped = sorted(pops[channel])
        for cycle in cycles:
            held = bisect.bisect_left(cycles, cycle) - bisect.bisect_left(popped, cycle)
            if held >= QUEUE_DEPTH:
                raise Failure(f"cycle {cycle}: channel {channel} event taken with {held} events queued")


def fmt(entry):
    if entry is None:
        return "nothing"
    word, stored = entry
    return f"{word:08x} {'stored' if stored else 'dropped'}"


def main():
    failed = False
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        stats = {}
        try:
            check(read_log(path), stats)
        except Failure as failure:
            print(f"check: FAIL {path.stem}: {failure}")
            failed = True
            continue
        print(f"check: PASS {path.stem}: {stats['events']} events, {stats['attempts']} records offered, "
              f"{stats['stored']} stored, drops {stats['drops']} ({stats['refused']} refused by a full queue), "
              f"{stats['discarded']} discarded by capture_start, {stats['parts']} model runs, "
              f"longest wait {stats['residency']} cycles, {stats['lost_extensions']} extensions dropped, "
              f"{stats['completed']} boundaries completed after capture_start")
    if not sys.argv[1:]:
        print("check: FAIL no log given")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
