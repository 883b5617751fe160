#!/usr/bin/env python3
"""Trace ring against the model's record list

Usage: python3 tb/trace_check.py CASE_DIRECTORY [--unchecked C ...]
       python3 tb/trace_check.py --self-test
"""

import argparse
import json
import pathlib
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from awg.channel import play, simulate  # noqa: E402
from awg.constants import EVENT_END, EVENT_STOP, EVENT_TABLE_ERROR, TRIGGER_CUT_DELAY  # noqa: E402
from awg.expect import load_case  # noqa: E402
from awg.sequencer import Event  # noqa: E402
from awg.trace import Record, trace_records  # noqa: E402

POSITIONS = 1 << 22
LONG_RUN = 200_000
CANDIDATE_LIMIT = 64

# Cycles either side of a HyperRAM reset assertion in which a record can be lost in the FIFO or dropped,
# from the trace chapter of the specification (record writer)
RESET_AMBIGUITY = 6

# Cycles before a capture start whose events can still be queued, and are then discarded
RESTART_QUEUE = 4

# Record layout of the trace records section: timestamp bits 11:0 and the condition in bit 12 of a
# boundary record, bits 40:12 in an extension record
LOW_BITS = 12
LOW_MASK = (1 << LOW_BITS) - 1
UPPER_MASK = (1 << 29) - 1
CONDITION_BIT = 12


def boundary_record(event, timestamp):
    return (event.channel << 29 | event.code << 26 | event.entry << 17 | event.offset << 15 | event.ecc << 13
            | event.condition << CONDITION_BIT | timestamp & LOW_MASK)


def extension_record(channel, timestamp):
    return 1 << 31 | channel << 29 | timestamp >> LOW_BITS & UPPER_MASK


# Model events

def events_only(inputs, cycles, channel):
    """Return the events of awg.channel.simulate without rendering the stream, for long runs."""
    _, _, sequencer = play(inputs, cycles, channel)
    return [event for event in sequencer.events if event.cycle < cycles]


def apply_stop(events, cut, channel):
    """Cut a channel's events at W[s + 4] of a STOP and add its stop record, as the runner does for the stream."""
    kept = [e for e in events if e.cycle < cut]
    if kept and kept[-1].code not in (EVENT_END, EVENT_TABLE_ERROR, EVENT_STOP):
        kept.append(Event(channel, cut, EVENT_STOP, kept[-1].entry, 0, 0, 0))
    return kept


def model_events(case_file, horizon, stops=None):
    case = load_case(case_file)
    events = []
    for channel in range(4):
        inputs = case.channels[channel]
        if horizon <= LONG_RUN:
            found = simulate(inputs, horizon, channel).events
        else:
            found = events_only(inputs, horizon, channel)
        if stops and stops.get(channel):
            found = apply_stop(found, min(stops[channel]) + TRIGGER_CUT_DELAY, channel)
        events += found
    return sorted(events, key=lambda e: (e.cycle, e.channel))


# Received ring

@dataclass
class Received:
    origin: int = 0
    controls: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    dropped: dict = field(default_factory=dict)
    records: dict = field(default_factory=dict)
    drained: list = field(default_factory=list)
    epoch_starts: dict = field(default_factory=dict)
    host: dict = field(default_factory=dict)


def read_received(path):
    received = Received()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "origin":
            received.origin = int(fields[1])
        elif kind == "control":
            received.controls.append((int(fields[1]), int(fields[2])))
        elif kind == "reset":
            received.resets.append((fields[1], int(fields[2]), int(fields[3])))
        elif kind == "dropped":
            received.dropped[int(fields[1])] = int(fields[2])
        elif kind == "drained":
            received.drained.append((int(fields[1]), int(fields[2])))
        elif kind == "epoch":
            received.epoch_starts[int(fields[1])] = int(fields[2])
        elif kind == "record":
            epoch, position, word = int(fields[1]), int(fields[2]), int(fields[3], 16)
            received.records.setdefault(epoch, {})[position] = word
        elif kind == "host":
            received.host = {fields[i]: int(fields[i + 1]) for i in range(1, len(fields) - 1, 2)}
        elif kind in ("hold", "skip", "note", "window_control", "window_command"):
            continue
        else:
            raise ValueError(f"unknown line in {path}: {line}")
    return received


def describe(word):
    channel = word >> 29 & 3
    if word >> 31:
        return f"{word:08x} (extension, channel {channel}, upper {word & UPPER_MASK})"
    return (f"{word:08x} (channel {channel}, code {word >> 26 & 7}, entry {word >> 17 & 0x1FF}, "
            f"offset {word >> 15 & 3}, ecc {word >> 13 & 3}, condition {word >> CONDITION_BIT & 1}, "
            f"low {word & LOW_MASK})")


# Drop derivation

@dataclass(frozen=True)
class Candidate:
    position: int
    pending: tuple
    last_upper: tuple
    attempt: int
    counts: tuple
    drops: object


def derive(items, records, final, end_position):
    """Return the candidates that explain the records read from one ring epoch.

    items holds each event with the model cycle of its timestamp 0 and a flag that a capture start
    comes before it, which makes every channel owe an extension.
    Each offered record is stored at the next position or dropped. A position that the host read
    must hold the record stored there, a position it did not read (a skip) is taken as stored, and
    past the last record read of a final epoch nothing more is stored. A boundary record whose
    extension is dropped is dropped too. A candidate dies when the record at its position can no
    longer be offered, and candidates in the same state are merged.
    """
    last_read = max(records) if records else -1

    def can_store(position, word):
        if final and position >= end_position:
            return False
        return records.get(position, word) == word

    def can_drop(position):
        return position in records or final and position >= end_position or position > last_read

    def dead(candidate, timestamp, channel):
        word = records.get(candidate.position)
        if word is None or restarts_left:
            return False
        owner = word >> 29 & 3
        if word >> 31:
            return timestamp >> LOW_BITS > (word & UPPER_MASK)
        if candidate.pending[owner] or candidate.last_upper[owner] is None:
            return True
        date = candidate.last_upper[owner] << LOW_BITS | word & LOW_MASK
        return (date, owner) <= (timestamp, channel)

    start = Candidate(0, (True,) * 4, (None,) * 4, 0, (0,) * 4, None)
    candidates = [start]
    frozen = []

    # Timestamps start again at a capture restart, so a record can be dated as gone only in the last capture
    restarts_left = sum(1 for _, _, restart in items if restart)
    for event, trace_start, restart in items:
        timestamp = event.cycle - trace_start
        if timestamp < 0:
            continue
        if restart:
            restarts_left -= 1
            candidates = [Candidate(c.position, (True,) * 4, c.last_upper, c.attempt, c.counts, c.drops)
                          for c in candidates]
        channel = event.channel
        upper = timestamp >> LOW_BITS
        extension = extension_record(channel, timestamp)
        boundary = boundary_record(event, timestamp)
        following = {}

        def add(candidate):
            key = (candidate.position, candidate.pending, candidate.last_upper, candidate.counts)
            following.setdefault(key, candidate)

        for c in candidates:
            counts = list(c.counts)
            all_pending = (True,) * 4
            if c.pending[channel] or c.last_upper[channel] != upper:
                first = c.attempt
                if can_store(c.position, extension):
                    pending = list(c.pending)
                    pending[channel] = False
                    if can_store(c.position + 1, boundary):
                        last_upper = list(c.last_upper)
                        last_upper[channel] = upper
                        add(Candidate(c.position + 2, tuple(pending), tuple(last_upper), first + 2, c.counts,
                                      c.drops))
                    if can_drop(c.position + 1):
                        counts[channel] += 1
                        add(Candidate(c.position + 1, all_pending, c.last_upper, first + 2, tuple(counts),
                                      (first + 1, c.drops)))
                        counts[channel] -= 1
                if can_drop(c.position):
                    counts[channel] += 2
                    add(Candidate(c.position, all_pending, c.last_upper, first + 2, tuple(counts),
                                  (first + 1, (first, c.drops))))
            else:
                if can_store(c.position, boundary):
                    last_upper = list(c.last_upper)
                    last_upper[channel] = upper
                    add(Candidate(c.position + 1, c.pending, tuple(last_upper), c.attempt + 1, c.counts, c.drops))
                if can_drop(c.position):
                    counts[channel] += 1
                    add(Candidate(c.position, all_pending, c.last_upper, c.attempt + 1, tuple(counts),
                                  (c.attempt, c.drops)))

        candidates = []
        for c in following.values():
            if not final and c.position > last_read:
                frozen.append(c)
            elif not dead(c, timestamp, channel):
                candidates.append(c)
        if len(candidates) > CANDIDATE_LIMIT:
            raise RuntimeError(f"more than {CANDIDATE_LIMIT} ways to explain the ring at model cycle {event.cycle}")
        if not candidates and not final:
            break

    if final:
        return [c for c in candidates if c.position == end_position]
    return frozen + [c for c in candidates if c.position > last_read]


def drop_list(drops):
    found = []
    while drops is not None:
        found.append(drops[0])
        drops = drops[1]
    return sorted(found)


# Comparison

def capture_segments(received):
    """Return each capture as the model cycles of its timestamp 0 and of its last captured event.

    A write takes effect in the cycle that acknowledges it on the core bus, as the window registers
    do. An event in the cycle of a stop is not captured, and neither is one in the cycle of a start.
    """
    segments = []
    for cycle, value in sorted(received.controls):
        model_cycle = cycle - received.origin
        if segments and segments[-1][1] is None:
            segments[-1][1] = model_cycle - 1
        if value & 1:
            segments.append([model_cycle + 1, None])
    if not segments:
        raise RuntimeError("no capture start on the core bus")
    if segments[-1][1] is None:
        raise RuntimeError("no capture stop after the last start on the core bus")
    return [tuple(segment) for segment in segments]


def offered_records(items, dropped):
    """Return the model's offered records of items, one trace_records call per capture segment."""
    offered = []
    groups = []
    for event, trace_start, restart in items:
        if restart or not groups:
            groups.append((trace_start, []))
        groups[-1][1].append(event)
    for trace_start, events in groups:
        base = len(offered)
        local = [a - base for a in dropped if a >= base]
        offered += [Record(base + r.attempt, r.word, r.stored) for r in trace_records(events, trace_start, local)]
    return offered


def layout_records(items):
    """Return the records offered for items without drops, built from the record layout of the specification."""
    words = []
    pending = [True] * 4
    last_upper = [None] * 4
    for event, trace_start, restart in items:
        timestamp = event.cycle - trace_start
        if timestamp < 0:
            continue
        if restart:
            pending = [True] * 4
        channel = event.channel
        if pending[channel] or last_upper[channel] != timestamp >> LOW_BITS:
            words.append(extension_record(channel, timestamp))
            pending[channel] = False
            last_upper[channel] = timestamp >> LOW_BITS
        words.append(boundary_record(event, timestamp))
    return words


def layout_differences(items):
    """Compare the model's offered records with the record layout of the specification."""
    model = [r.word for r in offered_records(items, [])]
    own = layout_records(items)
    for index, (theirs, ours) in enumerate(zip(model, own)):
        if theirs != ours:
            return [f"offered record {index}: the model writes {describe(theirs)}, the record layout of the "
                    f"specification gives {describe(ours)}"]
    if len(model) != len(own):
        return [f"the model offers {len(model)} records, the record layout of the specification {len(own)}"]
    return []


def decode_differences(epoch, records, items):
    """Date each boundary record read by its channel's last extension and compare its fields, the
    condition among them, with the model's event of that channel and timestamp."""
    by_date = {}
    for event, trace_start, _ in items:
        by_date.setdefault((event.channel, event.cycle - trace_start), []).append(event)
    upper = {}
    previous = None
    decoded = [0, 0]
    for position in sorted(records):
        # Forget the upper bits across an unread stretch, whose extensions were not seen
        if previous is not None and position != previous + 1:
            upper = {}
        previous = position
        word = records[position]
        channel = word >> 29 & 3
        if word >> 31:
            upper[channel] = word & UPPER_MASK
            continue
        if channel not in upper:
            continue
        timestamp = upper[channel] << LOW_BITS | word & LOW_MASK
        fields = (word >> 26 & 7, word >> 17 & 0x1FF, word >> 15 & 3, word >> 13 & 3, word >> CONDITION_BIT & 1)
        matches = [e for e in by_date.get((channel, timestamp), [])
                   if (e.code, e.entry, e.offset, e.ecc, e.condition) == fields]
        if not matches:
            events = by_date.get((channel, timestamp), [])
            model = ", ".join(f"code {e.code} entry {e.entry} offset {e.offset} ecc {e.ecc} condition {e.condition}"
                              for e in events) or "no event"
            return [f"epoch {epoch} position {position}: {describe(word)} dated {timestamp}, the model has {model} "
                    f"for channel {channel} at that timestamp"], decoded
        decoded[fields[4]] += 1
    return [], decoded


def compare(received, events, unchecked=(), log=print):
    """Compare the ring with the model and return a list of failures."""
    segments = capture_segments(received)
    for first, last in segments:
        log(f"trace: timestamp 0 at model cycle {first}, capture to model cycle {last}")
    checked = [c for c in range(4) if c not in unchecked]
    failures = []

    # Tag every captured event with its capture, and refuse events that a restart makes undefined
    items = []
    for index, (first, last) in enumerate(segments):
        chosen = [e for e in events if first <= e.cycle <= last and e.channel in checked]
        if index and any(first - 1 - RESTART_QUEUE <= e.cycle < first for e in events if e.channel in checked):
            failures.append(f"an event falls within {RESTART_QUEUE} cycles before the capture start at model "
                            f"cycle {first - 1}, where the specification discards queued events")
        items += [(e, first, i == 0 and index > 0) for i, e in enumerate(chosen)]
    if not received.drained:
        return failures + ["the ring was never drained"]
    failures += layout_differences(items)
    final_epoch = received.drained[-1][0]
    final_end = received.drained[-1][1]

    # Split the run into ring epochs at the HyperRAM resets
    start, stop = segments[0][0], segments[-1][1]
    resets = sorted(cycle - received.origin for domain, cycle, _ in received.resets if domain == "hram")
    resets = [r for r in resets if start <= r <= stop]
    epochs = sorted(set(received.records) | {final_epoch})
    if len(epochs) > len(resets) + 1:
        return failures + [f"{len(epochs)} ring epochs hold records but only {len(resets)} HyperRAM resets "
                           "fell in the capture"]
    first_epoch = final_epoch - len(resets)
    cuts = [start] + resets
    totals = [0] * 4
    slack = [0] * 4
    excess = [0] * 4

    for index, cut in enumerate(cuts):
        epoch = first_epoch + index
        until = cuts[index + 1] if index + 1 < len(cuts) else stop + 1
        low = cut - RESET_AMBIGUITY if index else cut
        epoch_items = [item for item in items if low <= item[0].cycle < until]
        records = dict(received.records.get(epoch, {}))
        if unchecked:
            ordered = [records[p] for p in sorted(records) if (records[p] >> 29 & 3) in checked]
            records = dict(enumerate(ordered))
        final = epoch == final_epoch
        end = final_end if final else None
        log(f"trace: epoch {epoch}, {len(records)} records read, {len(epoch_items)} model events from model "
            f"cycle {low}{', to the write pointer' if final else ''}")

        # A ring that the host never read shows nothing of the drops in it
        if not final and not records:
            for c in range(4):
                excess[c] += 2 * sum(1 for e, _, _ in epoch_items if e.channel == c)
            continue

        # After a ring reset a boundary record whose extension was lost with the ring comes first, undated
        if index:
            undated = []
            for position in sorted(records):
                word = records[position]
                owner = word >> 29 & 3
                if word >> 31 or owner in undated:
                    break
                undated.append(owner)
            if undated:
                log(f"trace: epoch {epoch} begins with {len(undated)} undated boundary records, discarded as the "
                    "host procedure does")
                ordered = [records[p] for p in sorted(records)][len(undated):]
                records = dict(enumerate(ordered))
                if final:
                    end -= len(undated)
        if final and unchecked:
            end = len(records)

        # Check each channel's first stored record
        firsts = {}
        for position in sorted(records):
            firsts.setdefault(records[position] >> 29 & 3, position)
        for owner, position in sorted(firsts.items()):
            if not records[position] >> 31 and min(records) == 0:
                failures.append(f"epoch {epoch}: the first record of channel {owner} at position {position} is "
                                f"not an extension: {describe(records[position])}")

        # Every dated boundary record carries the fields of the model's event, its condition among them
        found, decoded = decode_differences(epoch, records, epoch_items)
        failures += found
        log(f"trace: epoch {epoch}, {sum(decoded)} boundary records dated and decoded, {decoded[0]} of condition 0 "
            f"and {decoded[1]} of condition 1")

        # Take the list without drops when it explains the ring, and derive the drops otherwise
        dropped = []
        plain = [r.word for r in offered_records(epoch_items, []) if r.stored]
        if any(position >= len(plain) or plain[position] != word for position, word in records.items()) \
                or final and len(plain) != end:
            try:
                found = derive(epoch_items, records, final, end)
            except RuntimeError as error:
                failures.append(f"epoch {epoch}: {error}")
                continue
            if not found:
                failures.append(first_difference(epoch, epoch_items, records))
                continue
            dropped = drop_list(found[0].drops)

        # The model's own stored list for these drops must be what the host read
        offered = offered_records(epoch_items, dropped)
        stored = [r.word for r in offered if r.stored]
        for position in sorted(records):
            if position >= len(stored) or stored[position] != records[position]:
                model_word = describe(stored[position]) if position < len(stored) else "nothing"
                failures.append(f"epoch {epoch} position {position}: read {describe(records[position])}, the model "
                                f"stores {model_word} for the derived drops")
                break
        if final and len(stored) != end:
            failures.append(f"epoch {epoch}: the model stores {len(stored)} records, the write pointer is {end}")
        counts = [0] * 4
        for record in offered:
            if not record.stored:
                counts[record.word >> 29 & 3] += 1
        if any(counts):
            log(f"trace: epoch {epoch} drops derived per channel {counts}, first at offered record {dropped[0]}")
        for c in range(4):
            totals[c] += counts[c]
            if index:
                slack[c] += 2 * sum(1 for e, _, _ in epoch_items if e.channel == c and abs(e.cycle - cut) <= RESET_AMBIGUITY)

    # The counters must match the drops of the records that were offered
    for c in checked:
        counter = received.dropped.get(c)
        if counter is None:
            failures.append(f"TRACE_DROPPED {c} was never read")
        elif not totals[c] - slack[c] <= counter <= totals[c] + excess[c] + slack[c]:
            failures.append(f"TRACE_DROPPED {c} is {counter}, the model drops {totals[c]}"
                            + (f" give or take {slack[c]} next to a reset" if slack[c] else "")
                            + (f" and up to {excess[c]} more in rings that were not read" if excess[c] else ""))
    if not failures:
        log(f"trace: {sum(len(r) for r in received.records.values())} records match the model, drops {totals}")
    return failures


def first_difference(epoch, items, records):
    """Describe where the ring first departs from the model's list without drops."""
    stored = [r.word for r in offered_records(items, []) if r.stored]
    for position in sorted(records):
        if position >= len(stored):
            return f"epoch {epoch} position {position}: read {describe(records[position])}, the model has no record there"
        if stored[position] != records[position]:
            return (f"epoch {epoch} position {position}: read {describe(records[position])}, the model has "
                    f"{describe(stored[position])}, and no set of drops explains the ring")
    return (f"epoch {epoch}: {len(records)} records read, the model has {len(stored)}, "
            "and no set of drops explains the ring")


def check_case(directory, unchecked=(), stops=None, log=print):
    directory = pathlib.Path(directory)
    path = directory / "trace_received.txt"
    if not path.exists():
        return ["the bench wrote no trace_received.txt"]
    received = read_received(path)
    last = capture_segments(received)[-1][1]
    events = model_events(directory / "model_case.json", max(last + 1, 1), stops)
    return compare(received, events, unchecked, log)


# Self-test on records written from the model itself

def self_test(folder=None, log=print):
    """Show the comparison passing on the model's own ring and failing on planted faults."""
    case = {"cycles": 12000, "channels": [
        {"channel": c, "holdoff": 16, "triggers": [2] + [40 + 34 * k for k in range(100)],
         "holdoff_1": 16, "triggers_1": [57 + 34 * k for k in range(100)],
         "table": [{"entry": 0, "start_word": 0, "length": 64, "passes": 0, "mode": "jump", "mode_1": "jump",
                    "jump_target": 0, "successor": 511}],
         "segments": [{"start_word": 0, "ramp": {"first": 100 * c, "step": 3, "count": 64}}]}
        for c in range(4)]}
    folder = folder or ROOT / "build" / "tb" / "trace_self_test"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "model_case.json").write_text(json.dumps(case))
    trace_start = -15000
    events = model_events(folder / "model_case.json", 12000)
    if events != model_events_long(folder / "model_case.json", 12000):
        return ["the event-only path differs from the model's simulate"]

    def ring(dropped=()):
        offered = trace_records(events, trace_start, dropped)
        words = [r.word for r in offered if r.stored]
        counts = {c: sum(1 for r in offered if not r.stored and r.word >> 29 & 3 == c) for c in range(4)}
        received = Received(origin=1000, controls=[(1000 + trace_start - 1, 1), (1000 + 12000, 0)],
                            dropped=counts, records={1: dict(enumerate(words))}, drained=[(1, len(words))])
        return received

    results = []
    quiet = lambda message: None  # noqa: E731

    # Exact list, and drops of a boundary, an extension and a run of records
    clean = ring()
    results.append(("model ring", compare(clean, events, log=quiet) == []))
    offered = trace_records(events, trace_start)
    extensions = [r.attempt for r in offered if r.word >> 31 and r.attempt > 10]
    for name, drops in (("one boundary dropped", [25]), ("an extension dropped", [extensions[3]]),
                        ("a run dropped", list(range(300, 340)))):
        results.append((name, compare(ring(drops), events, log=quiet) == []))

    # Planted faults that must fail
    wrong = ring()
    wrong.records[1][40] ^= 1 << 13
    results.append(("a flipped ECC bit is caught", compare(wrong, events, log=quiet) != []))
    flipped = ring()
    position = next(p for p, w in sorted(flipped.records[1].items()) if not w >> 31 and w >> CONDITION_BIT & 1)
    flipped.records[1][position] ^= 1 << CONDITION_BIT
    results.append(("a flipped condition bit is caught", compare(flipped, events, log=quiet) != []))
    results.append(("a ring in the 13-bit layout of the first netlist is caught",
                    compare(thirteen_bit_ring(events, trace_start, ring()), events, log=quiet) != []))
    missing = ring()
    words = [missing.records[1][p] for p in sorted(missing.records[1]) if p != 57]
    missing.records[1] = dict(enumerate(words))
    missing.drained = [(1, len(words))]
    results.append(("a record lost without a count is caught", compare(missing, events, log=quiet) != []))
    counted = ring([25])
    counted.dropped = {c: 0 for c in range(4)}
    results.append(("a drop missing from the counters is caught", compare(counted, events, log=quiet) != []))
    stale = ring([extensions[3]])
    kept = trace_records(events, trace_start, [extensions[3]])
    words = [r.word for r in kept if r.stored or r.attempt == extensions[3] + 1]
    stale.records = {1: dict(enumerate(words))}
    stale.drained = [(1, len(words))]
    stale.dropped[offered[extensions[3]].word >> 29 & 3] -= 1
    results.append(("a boundary stored after its dropped extension is caught", compare(stale, events, log=quiet) != []))
    late = ring()
    late.controls = [(c + 1, v) if v else (c, v) for c, v in late.controls]
    results.append(("a start one cycle late is caught", compare(late, events, log=quiet) != []))

    # A HyperRAM reset: the ring restarts with forced extensions, and records offered during it are dropped
    reset_cycle = 5000
    before = [r.word for r in offered if r.stored][:700]
    after_events = [e for e in events if e.cycle >= reset_cycle]
    during = [r.attempt for r in trace_records(after_events, trace_start)
              if after_events and r.attempt < 2 * sum(1 for e in after_events if e.cycle < reset_cycle + 30)]
    after = trace_records(after_events, trace_start, during)
    counts = {c: sum(1 for r in after if not r.stored and r.word >> 29 & 3 == c) for c in range(4)}
    epochs = Received(origin=1000, controls=[(1000 + trace_start - 1, 1), (1000 + 12000, 0)],
                      resets=[("hram", 1000 + reset_cycle, 1000 + reset_cycle + 12)], dropped=counts,
                      records={1: dict(enumerate(before)), 2: dict(enumerate(r.word for r in after if r.stored))},
                      drained=[(1, 700), (2, sum(1 for r in after if r.stored))])
    results.append(("a HyperRAM reset with drops", compare(epochs, events, log=quiet) == []))
    unforced = Received(**{**epochs.__dict__})
    continued = [r.word for r in trace_records(events, trace_start) if r.stored]
    start = next(p for p, w in enumerate(continued) if not w >> 31 and p > 2000)
    unforced.records = {1: dict(enumerate(before)), 2: dict(enumerate(continued[start:]))}
    unforced.drained = [(1, 700), (2, len(continued) - start)]
    results.append(("a ring restart without extensions is caught", compare(unforced, events, log=quiet) != []))

    # A capture restart between boundaries makes every channel owe an extension again
    gap = next(e.cycle for e in events if e.cycle > 6000) - 2
    restart_events = [e for e in events if e.cycle > gap]
    first_part = trace_records([e for e in events if e.cycle < gap], trace_start)
    second_part = trace_records(restart_events, gap + 1)
    words = [r.word for r in first_part + second_part if r.stored]
    restarted = ring()
    restarted.controls = [(1000 + trace_start - 1, 1), (1000 + gap, 1), (1000 + 12000, 0)]
    restarted.records = {1: dict(enumerate(words))}
    restarted.drained = [(1, len(words))]
    results.append(("a capture restart", compare(restarted, events, log=quiet) == []))
    words = [r.word for r in first_part + trace_records(restart_events, trace_start) if r.stored]
    restarted.records = {1: dict(enumerate(words))}
    restarted.drained = [(1, len(words))]
    results.append(("a restart that keeps the old timestamp is caught", compare(restarted, events, log=quiet) != []))

    # Unread positions after a skip are taken as stored
    skipped = ring()
    skipped.records[1] = {p: w for p, w in skipped.records[1].items() if p < 100 or p > 1500}
    results.append(("a skipped stretch", compare(skipped, events, log=quiet) == []))
    skipped.records[1][1600] ^= 1
    results.append(("a wrong record after a skip is caught", compare(skipped, events, log=quiet) != []))

    failures = [f"self-test {name} failed" for name, ok in results if not ok]
    for name, ok in results:
        log(f"{'PASS' if ok else 'FAIL'} trace_check {name}")
    return failures


def thirteen_bit_ring(events, trace_start, received):
    """Return a ring written with timestamp bits 12:0 in a boundary record and 41:13 in an extension."""
    words = []
    last_upper = [None] * 4
    for event in sorted(events, key=lambda e: (e.cycle, e.channel)):
        timestamp = event.cycle - trace_start
        if last_upper[event.channel] != timestamp >> 13:
            words.append(1 << 31 | event.channel << 29 | timestamp >> 13)
            last_upper[event.channel] = timestamp >> 13
        words.append(event.channel << 29 | event.code << 26 | event.entry << 17 | event.offset << 15
                     | event.ecc << 13 | timestamp & 0x1FFF)
    received.records = {1: dict(enumerate(words))}
    received.drained = [(1, len(words))]
    return received


def model_events_long(case_file, horizon):
    case = load_case(case_file)
    events = []
    for channel in range(4):
        events += events_only(case.channels[channel], horizon, channel)
    return sorted(events, key=lambda e: (e.cycle, e.channel))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("directory", nargs="?")
    parser.add_argument("--unchecked", type=int, nargs="*", default=[])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    if args.self_test:
        failures = self_test()
    elif args.directory:
        failures = check_case(args.directory, args.unchecked)
    else:
        parser.error("give a case directory or --self-test")
    for failure in failures:
        print(f"FAIL trace: {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} trace_check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
