"""Channel and subsystem model"""

from dataclasses import dataclass, field

import numpy as np

from .constants import LANES, TRIGGER_CUT_DELAY
from .interpolator import interpolate
from .memory import ChannelMemory
from .sequencer import Sequencer, take_triggers
from .table import commit, decode_table


@dataclass
class Channel:
    """Inputs of one channel, armed from cycle 0 after a COMMIT of its memories."""

    memory: ChannelMemory = field(default_factory=ChannelMemory)
    idle: int = 0
    holdoff: int = 16
    triggers: list = field(default_factory=list)
    holdoff_1: int = 16
    triggers_1: list = field(default_factory=list)

    def taken_triggers(self):
        """Return (cycle, conditions) of every taken trigger cycle, after the shared holdoff."""
        return take_triggers([self.triggers, self.triggers_1], [self.holdoff, self.holdoff_1])


@dataclass
class ChannelResult:
    channel: int
    commit: object
    taken_by_cycle: list
    events: list
    passes: list
    stream: np.ndarray
    outputs: np.ndarray
    markers: np.ndarray
    corrected: int
    uncorrectable: int
    table_error: bool

    @property
    def error_status(self):
        """Uncorrectable error status bit: a played word or a table read failed."""
        return self.uncorrectable > 0 or self.table_error

    @property
    def taken(self):
        """Taken cycles of condition 0."""
        return [cycle for cycle, conditions in self.taken_by_cycle if 0 in conditions]

    @property
    def taken_1(self):
        """Taken cycles of condition 1."""
        return [cycle for cycle, conditions in self.taken_by_cycle if 1 in conditions]

    def word(self, cycle):
        """Return W[cycle] as a 64-bit value, lane 0 in bits 15:0."""
        return sum(int(s) << (16 * lane) for lane, s in enumerate(self.stream[cycle]))


def play(channel_inputs, cycles, channel=0, cut_delay=TRIGGER_CUT_DELAY):
    """Return (COMMIT result, taken triggers, sequencer) of one channel played to cycle cycles - 1.

    A channel whose COMMIT fails is refused RUN, so it stays idle and ignores
    its triggers. Nothing is rendered, so a long run costs only its boundaries.
    """
    codewords = channel_inputs.memory.table_codewords()
    result = commit(codewords)
    taken = channel_inputs.taken_triggers()
    _, classes = channel_inputs.memory.decoded_wave()
    entries = [entry for entry, _ in decode_table(codewords)]
    sequencer = Sequencer(entries, classes, channel, cut_delay)

    # Act on triggers whose effect falls inside the run
    if result.passed:
        for cycle, conditions in taken:
            if cycle + cut_delay < cycles:
                sequencer.trigger(cycle, conditions)
        sequencer.advance(cycles * LANES - 1)
    return result, taken, sequencer


def simulate(channel_inputs, cycles, channel=0, cut_delay=TRIGGER_CUT_DELAY):
    """Play one channel for cycles 0 to cycles - 1."""
    result, taken, sequencer = play(channel_inputs, cycles, channel, cut_delay)
    samples, _ = channel_inputs.memory.decoded_wave()
    stream = sequencer.render(samples, channel_inputs.idle, cycles)
    outputs, markers = interpolate(stream, channel_inputs.idle)
    corrected, uncorrectable = sequencer.word_counts(cycles * LANES)
    events = [event for event in sequencer.events if event.cycle < cycles]
    return ChannelResult(channel, result, taken, events, sequencer.played_passes(), stream,
                         outputs, markers, corrected, uncorrectable, sequencer.table_error)
