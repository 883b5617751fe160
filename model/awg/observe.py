"""Observable splices of a test case

Usage: python3 -m awg.observe CASE.json OUTDIR
"""

import pathlib
import sys

import numpy as np

from .channel import simulate
from .constants import (
    EVENT_BRANCH, EVENT_END, EVENT_JUMP, EVENT_LOOP, EVENT_START, EVENT_SUCCESSOR, LANES, WAVE_WORDS,
)
from .expect import CHANNELS, load_case
from .interpolator import interpolate

SHIFTS = (-3, -2, -1, 1, 2, 3)
STALE_SAMPLES = 4
SPAN_BEFORE = 1
SPAN_AFTER = 8

# Words of filter history ahead of the span, so that a slice starting there gives the span exactly
HISTORY_WORDS = 8

NEW_PASS = (EVENT_START, EVENT_LOOP, EVENT_SUCCESSOR, EVENT_JUMP, EVENT_BRANCH)
MEMORY_SAMPLES = WAVE_WORDS * LANES


def span_of(stream, idle, cycle):
    """Samples and markers of output words cycle - 1 to cycle + 8 of a flat stream"""
    first = max(0, cycle - SPAN_BEFORE - HISTORY_WORDS)
    last = cycle + SPAN_AFTER + 1
    outputs, markers = interpolate(stream[first * LANES:last * LANES].reshape(-1, LANES), idle)
    keep = slice(cycle - SPAN_BEFORE - first, last - first)
    return outputs[keep], markers[keep]


def alternatives(event, passes, memory, idle):
    """Wrong splices of one boundary as (name, {stream position: stored sample})"""
    position = event.cycle * LANES + event.offset
    wrong = []
    if event.code in NEW_PASS:
        index = next((i for i, p in enumerate(passes) if p.start == position), None)
        if index is None:
            return None
        new = passes[index]
        ending = passes[index - 1] if index and event.code != EVENT_START else None

        # Shift d: the funnel takes every sample of the pass d places further on in memory
        base = new.start_word * LANES
        for shift in SHIFTS:
            wrong.append((f"shift {shift}", {position + i: memory[(base + i + shift) % MEMORY_SAMPLES]
                                             for i in range(new.length)}))

        # Stale sample j: the head buffer still holds the head word of the ending pass's entry
        if ending is None or ending.entry != new.entry:
            for j in range(min(STALE_SAMPLES, new.length)):
                stale = idle if ending is None else memory[(ending.start_word * LANES + j) % MEMORY_SAMPLES]
                wrong.append((f"stale {j}", {position + j: stale}))
        return wrong

    if event.code == EVENT_END:
        ending = next((p for p in passes if p.start + p.length == position), None)
        if ending is None:
            return None

        # Shift d: the idle begins d places late, on the samples after the pass, or d places early
        follow = ending.start_word * LANES + ending.length
        for shift in SHIFTS:
            if shift > 0:
                changed = {position + k: memory[(follow + k) % MEMORY_SAMPLES] for k in range(shift)}
            else:
                changed = {position + k: idle for k in range(shift, 0)}
            wrong.append((f"shift {shift}", changed))
        return wrong
    return None


def judge(result, memory, idle, cycles):
    """(event, verdict, names of the wrong splices that the span cannot tell) of every event of one channel"""
    stream = result.stream.reshape(-1).copy()
    stored_idle = idle & 0xFFFE
    verdicts = []
    for event in result.events:
        wrong = None
        if SPAN_BEFORE <= event.cycle and event.cycle + SPAN_AFTER < cycles:
            wrong = alternatives(event, result.passes, memory, stored_idle)
        if wrong is None:
            verdicts.append((event, None, []))
            continue
        right = span_of(stream, idle, event.cycle)
        hidden = []
        for name, changed in wrong:
            other = stream.copy()
            for place, value in changed.items():
                if 0 <= place < len(other):
                    other[place] = value
            samples, markers = span_of(other, idle, event.cycle)
            if np.array_equal(samples, right[0]) and np.array_equal(markers, right[1]):
                hidden.append(name)
        verdicts.append((event, not hidden, hidden))
    return verdicts


def write_observable(case, outdir):
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    lines = []
    for c in range(CHANNELS):
        inputs = case.channels[c]
        result = simulate(inputs, case.cycles, c)
        memory, _ = inputs.memory.decoded_wave()
        for event, verdict, hidden in judge(result, memory, inputs.idle, case.cycles):
            flag = "-" if verdict is None else str(int(verdict))
            lines.append((event.cycle, c, f"{event.cycle} {c} {event.code} {event.offset} {flag}"
                          + "".join(f" {name}" for name in hidden) + "\n"))
    lines.sort(key=lambda line: line[:2])
    (outdir / "observable.txt").write_text("".join(text for _, _, text in lines))
    judged = [text for _, _, text in lines if text.split()[4] != "-"]
    hidden = sum(1 for text in judged if text.split()[4] == "0")
    print(f"judged {len(judged)} boundaries, {hidden} unobservable, written to {outdir / 'observable.txt'}")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    write_observable(load_case(argv[1]), argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
