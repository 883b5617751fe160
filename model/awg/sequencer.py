"""Sequencer and funnel"""

from dataclasses import dataclass

import numpy as np

from .constants import (
    ECC_CORRECTED, ECC_UNCORRECTABLE, END_OF_SEQUENCE, EVENT_BRANCH, EVENT_END, EVENT_JUMP,
    EVENT_LOOP, EVENT_START, EVENT_SUCCESSOR, EVENT_TABLE_ERROR, LANES, MINIMUM_HOLDOFF,
    MODE_BRANCH, MODE_JUMP, TRIGGER_CUT_DELAY,
)

ARMED, PLAYING, IDLE = "armed", "playing", "idle"


@dataclass(frozen=True)
class Event:
    """A boundary, dated by the cycle of the funnel word that holds its first sample."""

    channel: int
    cycle: int
    code: int
    entry: int
    offset: int
    ecc: int
    condition: int = 0


@dataclass
class Pass:
    """One pass of an entry, placed at a sample position of the stream."""

    entry: int
    start: int
    length: int
    start_word: int
    number: int


def take_triggers(triggers, holdoffs):
    """Return (cycle, conditions taken) for every cycle in which the channel takes a trigger.

    triggers holds the conditioned pulse cycles of each condition and
    holdoffs its holdoff. The conditions share one window, so a pulse of
    condition k is ignored when it comes fewer than holdoff k cycles after the
    last cycle in which any condition was taken.
    """
    holdoffs = [max(holdoff, MINIMUM_HOLDOFF) for holdoff in holdoffs]
    pulses = {}
    for condition, cycles in enumerate(triggers):
        for cycle in cycles:
            if cycle < 0:
                raise ValueError(f"trigger at cycle {cycle} precedes arming at cycle 0")
            pulses.setdefault(cycle, set()).add(condition)

    # Judge both conditions of a cycle against the same window start
    taken = []
    for cycle in sorted(pulses):
        passed = tuple(k for k in sorted(pulses[cycle]) if not taken or cycle - taken[-1][0] >= holdoffs[k])
        if passed:
            taken.append((cycle, passed))
    return taken


def filter_holdoff(triggers, holdoff):
    """Return the taken cycles of a single trigger condition."""
    return [cycle for cycle, _ in take_triggers([triggers], [holdoff])]


class Sequencer:
    """Pass-level playback of one channel, armed from cycle 0.

    Sample position p of the stream is lane p % 4 of funnel word W[p // 4].
    The sequencer places passes in that stream one boundary at a time, so the
    cost grows with the number of boundaries, never with the samples.
    """

    def __init__(self, entries, word_classes, channel=0, cut_delay=TRIGGER_CUT_DELAY):
        self.entries = entries
        self.word_classes = word_classes
        self.channel = channel
        self.cut_delay = cut_delay
        self.state = ARMED
        self.current = None
        self.passes = []

        # Hold the condition of a branch counted for the current pass, None without one
        self.branch = None
        self.events = []
        self.table_error = False

    def ecc_flags(self, played):
        classes = self.word_classes[played.start_word:played.start_word + -(-played.length // LANES)]
        flags = ECC_CORRECTED if np.any(classes == 1) else 0
        return flags | (ECC_UNCORRECTABLE if np.any(classes == 2) else 0)

    def record(self, position, code, entry, ecc, condition=0):
        self.events.append(Event(self.channel, position // LANES, code, entry, position % LANES, ecc, condition))

    def begin(self, index, position, number, code, ecc, condition=0):
        entry = self.entries[index]

        # Play idle from here when the new entry cannot be read
        if entry is None:
            self.record(position, EVENT_TABLE_ERROR, index, ecc)
            self.state, self.current, self.table_error = IDLE, None, True
            return

        self.record(position, code, index, ecc, condition)
        self.current = Pass(index, position, entry.length, entry.start_word, number)
        self.branch = None
        self.state = PLAYING

    def close(self, length):
        played = self.current
        played.length = length
        self.passes.append(played)
        self.current = None
        return self.ecc_flags(played)

    def natural_end(self):
        played = self.current
        entry = self.entries[played.entry]
        position = played.start + played.length
        ecc = self.close(played.length)

        # Choose the next entry
        if self.branch is not None:
            self.begin(entry.jump_target, position, 1, EVENT_BRANCH, ecc, self.branch)
        elif entry.passes == 0 or played.number < entry.passes:
            self.begin(played.entry, position, played.number + 1, EVENT_LOOP, ecc)
        elif entry.successor != END_OF_SEQUENCE:
            self.begin(entry.successor, position, 1, EVENT_SUCCESSOR, ecc)
        else:
            self.record(position, EVENT_END, played.entry, ecc)
            self.state = IDLE

    def advance(self, position):
        """Play natural boundaries until the current pass holds sample position."""
        while self.state == PLAYING and self.current.start + self.current.length <= position:
            self.natural_end()

    def trigger(self, cycle, conditions=(0,)):
        """Act on the trigger conditions taken in cycle, after all earlier triggers.

        Of the conditions that act, the lowest is the one that the record
        names, so two conditions in the same mode give condition 0.
        """
        cut = LANES * (cycle + self.cut_delay)

        # The owner of lane 3 of the word before the cut decides
        self.advance(cut - 1)
        if self.state == ARMED:
            self.begin(0, cut, 1, EVENT_START, 0, min(conditions))
        elif self.state == PLAYING:
            entry = self.entries[self.current.entry]
            modes = (entry.mode_0, entry.mode_1)
            jumps = [k for k in conditions if modes[k] == MODE_JUMP]
            branches = [k for k in conditions if modes[k] == MODE_BRANCH]

            # Let a jump win and drop a counted branch with its pass, and let a counted branch stand
            if jumps:
                ecc = self.close(cut - self.current.start)
                self.begin(entry.jump_target, cut, 1, EVENT_JUMP, ecc, min(jumps))
            elif branches and self.branch is None:
                self.branch = min(branches)

    def played_passes(self):
        return self.passes + ([self.current] if self.current else [])

    def render(self, samples, idle, cycles):
        """Return W[0] to W[cycles - 1] as a (cycles, 4) array of stored samples."""
        stream = np.full(cycles * LANES, idle & 0xFFFE, dtype=np.uint16)
        for played in self.played_passes():
            end = min(played.start + played.length, cycles * LANES)
            if end <= played.start:
                continue
            source = played.start_word * LANES
            stream[played.start:end] = samples[source:source + end - played.start]
        return stream.reshape(cycles, LANES)

    def word_counts(self, end_position):
        """Return (corrected, uncorrectable) played words before end_position."""
        corrected = uncorrectable = 0
        for played in self.played_passes():
            length = min(played.length, end_position - played.start)
            if length <= 0:
                continue
            classes = self.word_classes[played.start_word:played.start_word + -(-length // LANES)]
            corrected += int(np.count_nonzero(classes == 1))
            uncorrectable += int(np.count_nonzero(classes == 2))
        return corrected, uncorrectable
