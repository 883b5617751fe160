"""Splice check against the bit-exact model"""

import json
import os
import pathlib
import subprocess
import sys
import tempfile
import time
from dataclasses import dataclass, field

from . import registers as reg
from .channels import SOURCES, Channel, channel_mask, enable_channels, get
from .frames import Opcode
from .port import LinkError
from .records import EVENT_NAMES, decode_record, write_events
from .sequence import apply_sequence, load_sequence
from .trace import TraceError, TraceReader
from .window import ENTRY_WORDS, decode_window, write_window

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODEL = ROOT / "model"

CYCLE = 25e-9
INTERPOLATOR_LATENCY = 7
CUT_DELAY = 4
MINIMUM_HOLDOFF = 16
SPAN_BEFORE = 1
SPAN_AFTER = 8
FALLBACK_TAIL = 64
WINDOW_ENTRIES = 2048
MAX_DEPTH = WINDOW_ENTRIES - 16
MAX_PLAY = 0.06
IDENTIFY_ATTEMPTS = 8
WINDOW_LIMIT = 5e-3
POLL = 10e-6
STABLE_WAIT = 10e-6
STOP_LIMIT = 1e-3
BURST_WORDS = 256

SIMULATION_PLAY = 100e-6
DEVICE_PLAY = 10e-3

CODE_START, CODE_LOOP, CODE_SUCCESSOR, CODE_JUMP, CODE_BRANCH, CODE_END, CODE_TABLE_ERROR, CODE_STOP = range(8)
PIN_SOURCES = {2: [0], 3: [1], 4: [2], 5: [3], 6: [0, 1, 2, 3]}
SOFTWARE = 1


# Windows aimed at a goal before it is taken to be out of reach
AIMED_LIMIT = 2

# Counted windows of a channel not identified before the channel gets no more of them
UNIDENTIFIED_LIMIT = 2

REASONS = {"compared": "not reached again", "not identified": "window not identified",
           "abandoned": "not reached in the play time"}


class ModelError(Exception):
    """The bit-exact model did not run"""


class CheckArgumentError(ValueError):
    """An argument of the check out of range, refused before anything is written to the device"""


@dataclass
class Difference:
    word: int
    output: int
    read: tuple
    model: tuple

    def text(self):
        return (f"word {self.word} output {self.output} read {self.read[0]}/{self.read[1]} "
                f"model {self.model[0]}/{self.model[1]}")


@dataclass
class BoundaryResult:
    run: int
    channel: int
    index: int
    cycle: int
    event: str
    entry: object
    next_entry: object
    offset: int
    residue: object
    window_start: int
    verdict: str
    difference: object = None
    window: int = 0
    unobservable: list = field(default_factory=list)

    @property
    def passed(self):
        return self.verdict == "pass"

    def line(self):
        text = (f"run {self.run} channel {self.channel} boundary {self.index} cycle {self.cycle} {self.event} "
                f"entry {dash(self.entry)} next {dash(self.next_entry)} offset {self.offset} "
                f"residue {dash(self.residue)} window {self.window} ")
        if self.verdict == "fail":
            return text + "fail " + self.difference.text()
        if self.verdict == "unobservable":
            return text + unobservable_text(self.unobservable)
        return text + "pass"


def unobservable_text(names):
    """unobservable shift 1 2 3 stale 0, from the names of the wrong splices"""
    text = "unobservable"
    for kind in ("shift", "stale"):
        values = [name.split()[1] for name in names if name.split()[0] == kind]
        if values:
            text += f" {kind} " + " ".join(values)
    return text


@dataclass
class WindowResult:
    run: int
    number: int
    channel: int
    kind: str
    start: object = None
    boundary: object = None
    first: object = None
    last: object = None
    outcome: str = "abandoned"
    lead: int = 1
    failures: list = field(default_factory=list)

    def line(self):
        head = f"run {self.run} window {self.number} channel {self.channel}"
        if self.outcome == "compared":
            return (f"{head} start {self.start} boundary {self.boundary} entries {self.first} to {self.last} "
                    f"compared")
        if self.outcome in ("timed out", "not started"):
            return f"run {self.run} window {self.number} failure {self.outcome}"
        return f"{head} {self.outcome}"


@dataclass
class Goal:
    channel: int
    kind: str
    index: object = None
    offset: object = None
    residue: object = None
    met: bool = False
    aimed: int = 0
    reason: object = None

    @property
    def key(self):
        return (self.channel, self.kind, self.index, self.offset, self.residue)

    def name(self):
        if self.kind == "started":
            return "started"
        if self.kind == "index":
            return f"boundary {self.index}"
        return f"offset {self.offset} residue {dash(self.residue)}"

    def line(self):
        verb = "not met" if self.kind == "started" else "not covered"
        return f"goal channel {self.channel} {self.name()} {verb}, {self.reason}"


@dataclass
class CheckReport:
    status: int = 0
    verdict: str = "pass"
    checkable: bool = True
    coverage_met: bool = False
    boundaries: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    goals: list = field(default_factory=list)
    failures: list = field(default_factory=list)
    reasons: list = field(default_factory=list)
    runs: int = 0
    bound: int = 0
    events_compared: int = 0
    rereads: int = 0
    reread_records: int = 0
    unchecked: int = 0
    report_lines: list = field(default_factory=list)

    @property
    def passed(self):
        return self.status == 0

    @property
    def summary(self):
        failed = sum(1 for b in self.boundaries if b.verdict == "fail")
        hidden = sum(1 for b in self.boundaries if b.verdict == "unobservable")
        other = len(self.failures) - failed
        met = sum(1 for g in self.goals if g.met)
        return (f"summary {self.verdict}, {self.runs} runs of at most {self.bound}, {len(self.windows)} windows, "
                f"{len(self.boundaries)} boundaries compared, {failed} failed, {hidden} unobservable, "
                f"{self.events_compared} events compared, {other} other failures, {met} of {len(self.goals)} "
                f"goals met, {self.rereads} batches read again")

    def lines(self):
        return list(self.report_lines) + [self.summary]


def dash(value):
    return "-" if value is None else value


# Pure rules

def holdoff(value):
    return max(value, MINIMUM_HOLDOFF)


def source_number(source):
    return SOURCES[source] if isinstance(source, str) else source


def window_word(start, depth, entry):
    """Model output word held by window entry entry of a window started in cycle start"""
    return start - depth + entry - INTERPOLATOR_LATENCY


def span_entries(cycle, start, depth):
    """Window entries of the span of a boundary of cycle cycle, words cycle - 1 to cycle + 8"""
    first = cycle - start + depth + INTERPOLATOR_LATENCY - SPAN_BEFORE
    return range(first, first + SPAN_BEFORE + SPAN_AFTER + 1)


def boundary_columns(events, lengths):
    """Entry, next entry and residue of each event of one channel, in cycle order"""
    columns = []
    previous_next = None
    for event in events:
        code, entry = event[2], event[3]
        if code == CODE_START:
            ending, following = None, entry
        elif code in (CODE_LOOP, CODE_SUCCESSOR, CODE_JUMP, CODE_BRANCH, CODE_TABLE_ERROR):
            ending, following = previous_next, entry
        elif code == CODE_END:
            ending, following = entry, None
        else:
            ending, following = previous_next, None
        residue = None
        if code in (CODE_LOOP, CODE_SUCCESSOR, CODE_BRANCH, CODE_END) and ending in lengths:
            residue = lengths[ending] % 4
        columns.append((ending, following, residue))
        previous_next = following
    return columns


def recover_triggers(events, holdoffs):
    """Triggers of one channel from its events in cycle order

    Returns ({condition: [cycles]}, failures), each failure the cycle of a
    branch that no trigger allowed by the holdoff explains.
    """
    given = {0: [], 1: []}
    failures = []
    previous_event = None
    previous_trigger = None
    for event in events:
        cycle, code, condition = event[0], event[2], event[6]
        if code in (CODE_START, CODE_JUMP):
            trigger = cycle - CUT_DELAY
        elif code == CODE_BRANCH:
            trigger = previous_event - 3 if previous_event is not None else cycle - CUT_DELAY
            if previous_trigger is not None:
                trigger = max(trigger, previous_trigger + holdoff(holdoffs[condition]))
            if trigger > cycle - CUT_DELAY:
                failures.append(cycle)
                previous_event = cycle
                continue
        else:
            previous_event = cycle
            continue
        given[condition].append(trigger)
        previous_trigger = trigger
        previous_event = cycle
    return given, failures


def compare_end(events, window_words):
    """Compare end E of a run and whether it came from stop records"""
    stops = [e[0] for e in events if e[2] == CODE_STOP]
    if stops:
        return min(stops), True
    last = max([e[0] + FALLBACK_TAIL for e in events] + [w + 1 for w in window_words] + [1])
    return last, False


def end_failures(events, end):
    """Channels that started but did not end the run with a stop at end or an end record"""
    failed = []
    for channel in sorted({e[1] for e in events}):
        own = [e for e in events if e[1] == channel]
        last = own[-1]
        if not (last[2] == CODE_END or (last[2] == CODE_STOP and last[0] == end)):
            failed.append(channel)
    return failed


def counting_boundaries(events, lengths, end, judged=None, last=None):
    """(index, event, residue) of the boundaries of one channel's run that count for the goals

    judged maps a cycle to True for an observable boundary; without it every
    boundary is taken as observable. last, when given, is the first cycle
    after the play time.
    """
    own = [e for e in events if e[0] < end]
    counted = []
    for index, (event, (_, _, residue)) in enumerate(zip(own, boundary_columns(own, lengths)), 1):
        if event[0] + SPAN_AFTER >= end or last is not None and event[0] >= last:
            continue
        if judged is not None and judged.get(event[0]) is not True:
            continue
        counted.append((index, event, residue))
    return counted


def class_order(item):
    offset, residue = item
    return offset, -1 if residue is None else residue


def event_goals(run_events, lengths, compare_ends, boundaries, judged=None, last=None):
    """Goals of one channel from the model's events of each run so far, judged per run when given"""
    goals = [("started", None, None, None)]
    indices = set()
    classes = set()
    for run, (events, end) in enumerate(zip(run_events, compare_ends)):
        for index, event, residue in counting_boundaries(events, lengths, end, judged[run] if judged else None,
                                                         last):
            if index <= boundaries:
                indices.add(index)
            classes.add((event[4], residue))
    goals += [("index", k, None, None) for k in sorted(indices)]
    goals += [("class", None, offset, residue) for offset, residue in sorted(classes, key=class_order)]
    return goals


def run_bound(sequence, channels, boundaries):
    """Most runs of a check: two aimed windows for each goal that a played channel can have"""
    total = 0
    for item in sequence.channels:
        if item.channel in channels:
            residues = {entry.length % 4 for entry in item.entries.values() if entry.valid}
            total += 2 + boundaries + 4 * len(residues)
    return AIMED_LIMIT * total


def check_arguments(runs, play, trigger_period, depth, entries, boundaries):
    if runs is not None and runs < 1:
        raise CheckArgumentError(f"runs {runs} is below 1")
    if not 0 < play <= MAX_PLAY:
        raise CheckArgumentError(f"play time {play} s is outside above 0 to {MAX_PLAY} s")
    if trigger_period <= 0:
        raise CheckArgumentError(f"trigger period {trigger_period} s is not above 0")
    if not 0 <= depth <= MAX_DEPTH:
        raise CheckArgumentError(f"depth {depth} is outside 0 to {MAX_DEPTH}")
    if not depth + 16 <= entries <= WINDOW_ENTRIES:
        raise CheckArgumentError(f"entries {entries} is outside {depth + 16} to {WINDOW_ENTRIES}")
    if boundaries < 1:
        raise CheckArgumentError(f"boundaries {boundaries} is below 1")


# Model

def model_case(sequence, triggers, cycles):
    channels = []
    for item in sequence.channels:
        (_, holdoff_0), (_, holdoff_1) = item.triggers
        given = triggers.get(item.channel, {0: [], 1: []})
        table = [{"entry": index, "valid": e.valid, "mode_0": e.mode_0, "mode_1": e.mode_1,
                  "start_word": e.start_word, "length": e.length, "passes": e.passes, "successor": e.successor,
                  "jump_target": e.jump_target, "reserved": e.reserved}
                 for index, e in sorted(item.entries.items())]
        channels.append({"channel": item.channel, "idle": item.idle & 0xFFFF,
                         "holdoff": holdoff_0, "triggers": sorted(given[0]),
                         "holdoff_1": holdoff_1, "triggers_1": sorted(given[1]),
                         "segments": [{"start_word": s.start_word, "samples": [v & 0xFFFF for v in s.samples]}
                                      for s in item.segments],
                         "table": table})
    return {"cycles": max(cycles, 1), "trace_start": 0, "dac": {"channels": [0, 1], "mode": "normal"},
            "channels": channels}


class ModelRun:
    """Outputs of one run of python3 -m awg.expect, with the judgement of python3 -m awg.observe"""

    def __init__(self, case, directory, model, observe=True):
        self.directory = pathlib.Path(directory).resolve()
        self.directory.mkdir(parents=True, exist_ok=True)
        case_file = self.directory / "model_case.json"
        case_file.write_text(json.dumps(case))
        out = self.directory / "model"
        environment = dict(os.environ, PYTHONPATH=str(model))
        result = subprocess.run([sys.executable, "-m", "awg.expect", str(case_file), str(out)], cwd=model,
                                capture_output=True, text=True, env=environment)
        log = result.stdout + result.stderr
        if result.returncode == 0 and observe:
            judged = subprocess.run([sys.executable, "-m", "awg.observe", str(case_file), str(out)], cwd=model,
                                    capture_output=True, text=True, env=environment)
            log += judged.stdout + judged.stderr
            result = judged
        (self.directory / "model.log").write_text(log)
        if result.returncode != 0:
            last = (result.stderr.strip().splitlines() or ["no output"])[-1]
            raise ModelError(f"model failed: {last}")
        self.out = out
        self.streams = {}
        self.judged = None

    def events(self):
        return [tuple(int(v) for v in line.split()) for line in (self.out / "events.txt").read_text().splitlines()]

    def records(self):
        stored = []
        for line in (self.out / "trace.txt").read_text().splitlines():
            word, kept = line.split()
            if kept == "1":
                stored.append(int(word, 16))
        return stored

    def judgements(self):
        """{(channel, cycle): (True, False or None, names of the wrong splices that the span cannot tell)}"""
        if self.judged is None:
            self.judged = {}
            for line in (self.out / "observable.txt").read_text().splitlines():
                fields = line.split()
                flag = None if fields[4] == "-" else fields[4] == "1"
                names = [" ".join(fields[k:k + 2]) for k in range(5, len(fields), 2)]
                self.judged[(int(fields[1]), int(fields[0]))] = (flag, names)
        return self.judged

    def judgement(self, channel, cycle):
        return self.judgements().get((channel, cycle), (None, []))

    def observable_cycles(self, channel):
        """Cycle of every judged boundary of a channel, mapped to True when it is observable"""
        return {cycle: flag for (c, cycle), (flag, _) in self.judgements().items() if c == channel}

    def commit_results(self):
        results = {}
        for line in (self.out / "channels.txt").read_text().splitlines():
            fields = line.split()
            results[int(fields[0])] = int(fields[3], 16)
        return results

    def taken(self, channel, condition):
        path = self.out / f"channel{channel}_triggers{'_1' if condition else ''}.txt"
        taken = {}
        for line in path.read_text().splitlines():
            cycle, flag = line.split()
            taken[int(cycle)] = flag == "1"
        return taken

    def outputs(self, channel):
        if channel not in self.streams:
            words = []
            for line in (self.out / f"channel{channel}_stream.txt").read_text().splitlines():
                _, values, flags = line.split()
                value, marks = int(values, 16), int(flags, 16)
                samples = []
                for k in range(8):
                    sample = value >> (16 * k) & 0xFFFF
                    samples.append(sample - 0x10000 if sample & 0x8000 else sample)
                words.append((samples, [marks >> k & 1 for k in range(8)]))
            self.streams[channel] = words
        return self.streams[channel]


# Device side

class Check:
    def __init__(self, port, sequence, channels, runs, play, trigger_period, depth, entries, boundaries, pulses,
                 directory, model, progress):
        self.port = port
        self.transport = port.transport
        self.sequence = sequence
        self.described = {item.channel: item for item in sequence.channels}
        self.channels = sorted(channels)
        self.play = play
        self.trigger_period = trigger_period
        self.depth = depth
        self.entries = entries
        self.boundaries = boundaries
        self.pulses = pulses
        self.directory = pathlib.Path(directory)
        self.model = pathlib.Path(model)
        self.progress = progress or (lambda text: None)
        self.simulation = simulated(self.transport)
        self.report = CheckReport()
        self.lengths = {c: {i: e.length for i, e in item.entries.items()} for c, item in self.described.items()}
        self.model_events = {c: [] for c in self.channels}
        self.model_judged = {c: [] for c in self.channels}
        self.model_ends = []
        self.compared = set()
        self.led = {c: 0 for c in self.channels}
        self.unidentified = {c: 0 for c in self.channels}
        self.started_channels = set()
        self.book = {}
        self.play_cycles = round(play / CYCLE)
        self.bound = run_bound(sequence, self.channels, boundaries)
        self.limit = self.bound if runs is None else min(runs, self.bound)
        self.report.bound = self.limit

    def say(self, text):
        self.progress(text)

    def line(self, text):
        self.report.report_lines.append(text)

    def fail(self, text):
        self.report.failures.append(text)
        self.line(text)

    def now(self):
        clock = getattr(self.transport, "now", None)
        return clock() if callable(clock) else time.monotonic()

    def channel(self, index):
        return Channel(self.port, index)

    def read_cycle(self):
        low = self.port.read_word(reg.CYCLE_LOW)
        high = self.port.read_word(reg.CYCLE_HIGH)
        return high << 32 | low

    def write_once(self, address, value):
        """Write without the resend after a lost response; return False when the response was lost"""
        try:
            response = self.port.exchange(Opcode.WRITE, 1, address, [value], attempts=1)
        except LinkError:
            return False
        return response.status == 0

    # Software triggers

    def tick(self):
        if self.triggering is None:
            return
        while self.now() >= self.next_trigger:
            j = self.trigger_count
            self.trigger_count += 1
            self.next_trigger += self.period
            conditions = ((0,), (1,), (0, 1))[j % 3]
            masks = [0, 0]
            for channel in self.triggering:
                for condition in conditions:
                    if source_number(self.described[channel].triggers[condition][0]) == SOFTWARE:
                        masks[condition] |= 1 << channel
            if masks[0] or masks[1]:
                self.port.write_word(reg.SYNC_TRIGGER, masks[0] << reg.SYNC_TRIGGER_CONDITION_0_SHIFT
                                     | masks[1] << reg.SYNC_TRIGGER_CONDITION_1_SHIFT)
            if self.next_trigger < self.now() - self.period:
                self.next_trigger = self.now()

    def pause(self, seconds):
        """Let time pass while the software triggers go on"""
        end = self.now() + seconds
        while True:
            self.tick()
            left = end - self.now()
            if left < 1e-9:
                return
            step = left
            if self.triggering is not None:
                step = min(step, max(self.next_trigger - self.now(), 1e-9))
            self.transport.wait(step)

    def stop_if_due(self):
        if not self.stopped and self.now() >= self.play_end:
            self.stop()

    def stop(self):
        self.triggering = None
        self.port.write_word(reg.SYNC_STOP, channel_mask(self.channels) << reg.SYNC_STOP_CHANNELS_SHIFT)
        self.stopped = True
        self.say(f"run {self.run}: SYNC_STOP at {self.now() * 1e6:.1f} us")

    # Steps of a run

    def stop_all(self):
        self.port.write_word(reg.SYNC_STOP, channel_mask(range(reg.CHANNELS)) << reg.SYNC_STOP_CHANNELS_SHIFT)
        waited = 0.0
        while True:
            states = {c: self.channel(c).read(reg.CHANNEL_STATUS) for c in range(reg.CHANNELS)}
            busy = [c for c, s in states.items() if s & (reg.CHANNEL_STATUS_ARMED_MASK | reg.CHANNEL_STATUS_PLAYING_MASK)]
            if not busy:
                return states
            if waited >= STOP_LIMIT:
                raise TraceError(f"channels {busy} still armed or playing {STOP_LIMIT * 1e6:.0f} us after SYNC_STOP")
            self.transport.wait(POLL)
            waited += POLL

    def committed(self, states):
        return all(states[c] & reg.CHANNEL_STATUS_COMMIT_PASSED_MASK for c in self.described)

    def stable_write_pointer(self, reader):
        pointer = reader.write_pointer()
        for _ in range(1000):
            self.transport.wait(STABLE_WAIT)
            again = reader.write_pointer()
            if again == pointer:
                return pointer
            pointer = again
        raise TraceError("TRACE_WRITE_POINTER did not settle")

    def prepare(self):
        """Steps 2 and 3: every channel stopped, capture off and the ring drained up to its write pointer"""
        states = self.stop_all()
        if not self.committed(states):
            return None

        # Give every run a reader of the library's defaults, so that each drain retrains first and checks the eye
        reader = TraceReader(self.port)
        reader.stop_capture()
        pointer = self.stable_write_pointer(reader)
        reader.resynchronize()
        if reader.position != pointer:
            self.port.write_word(reg.TRACE_READ_POINTER, pointer)
            reader.resynchronize()
        reader.wait_training()
        reader.ring_resets = reader.read_timeouts = reader.discarded = 0
        self.eye_before = eye_counts(reader)
        self.dropped_before = reader.dropped()
        self.cycle_before = self.read_cycle()
        return reader

    def start_capture(self, reader):
        """Step 4, with the pulses of the simulation scheduled from timestamp 0"""
        reader.start_capture()
        self.capture_time = self.now()
        self.play_end = self.capture_time + self.play
        self.origin = None
        self.driven = {}
        if not self.simulation:
            return
        enables = [cycle for cycle, address, data, _ in self.transport.bus_writes()
                   if address == reg.TRACE_CONTROL and data & 1]
        self.origin = enables[-1] + 1
        filters = {pin: length for pin, _, length in self.sequence.pins}
        for pin, cycles in sorted(self.pulses.items()):
            taken = []
            for cycle in cycles:
                change = self.origin + cycle - 3 - max(filters[pin], 1)
                if change <= self.transport.cycle:
                    self.line(f"run {self.run} pulse pin {pin} cycle {cycle} left out")
                    continue
                self.transport.pulse_pin(pin, change, filters[pin] + 2)
                taken.append(cycle)
            self.driven[pin] = taken

    def arm_cycle(self):
        arms = [cycle for cycle, address, data, _ in self.transport.bus_writes()
                if address == reg.WINDOW_COMMAND and data == reg.WINDOW_COMMAND_COMMAND_ARM]
        return arms[-1] - self.origin

    def run_channels(self, channels):
        answered = self.write_once(reg.SYNC_RUN, channel_mask(channels) << reg.SYNC_RUN_CHANNELS_SHIFT)
        if not answered:
            self.say(f"run {self.run}: SYNC_RUN response lost, not sent again")
        return answered

    def wait_for_lead(self, channel, answered):
        """Step 5: wait until the lead channel shows armed or playing, or has counted a boundary"""
        while self.now() < self.play_end:
            status = self.channel(channel).read(reg.CHANNEL_STATUS)
            if status & (reg.CHANNEL_STATUS_ARMED_MASK | reg.CHANNEL_STATUS_PLAYING_MASK):
                return

            # The count is cleared only when the channel arms, so it is stale after a lost RUN
            if answered and self.boundary_count(channel) >= 1:
                return
            self.transport.wait(POLL)

    def start_triggers(self):
        self.triggering = list(self.channels)
        self.trigger_count = 0
        self.next_trigger = self.now()
        self.tick()

    def configure_window(self, channel):
        value = (channel << reg.WINDOW_CONTROL_CHANNEL_SHIFT | 1 << reg.WINDOW_CONTROL_START_ON_EVENT_SHIFT
                 | self.depth << reg.WINDOW_CONTROL_DEPTH_SHIFT)
        self.port.write_word(reg.WINDOW_CONTROL, value)

    def window_status(self):
        return self.port.read_word(reg.WINDOW_STATUS)

    def abandon_window(self):
        self.port.write_word(reg.WINDOW_COMMAND, reg.WINDOW_COMMAND_COMMAND_START)
        for _ in range(1000):
            if self.window_status() & reg.WINDOW_STATUS_DONE_MASK:
                return
            self.transport.wait(POLL)
        raise TraceError("window not done after its abandon")

    def boundary_count(self, channel):
        return self.channel(channel).read(reg.CHANNEL_BOUNDARY_COUNT)

    def arm_start_window(self, window):
        """Configure and arm a start window before the run's SYNC_RUN"""
        self.configure_window(window.channel)
        self.port.write_word(reg.WINDOW_COMMAND, reg.WINDOW_COMMAND_COMMAND_ARM)
        window.arm = self.arm_cycle() if self.simulation else None
        window.count = 0

    def take_counted_window(self, window):
        channel = window.channel
        self.configure_window(channel)
        while self.boundary_count(channel) < window.lead - 1:
            if self.now() >= self.play_end:
                window.outcome = "abandoned"
                return window
            self.pause(POLL)
        base = reg.channel_base(channel) + reg.CHANNEL_BOUNDARY_COUNT
        requests = [(Opcode.READ, 1, base, ()), (Opcode.WRITE, 1, reg.WINDOW_COMMAND,
                                                  [reg.WINDOW_COMMAND_COMMAND_ARM]),
                    (Opcode.READ, 1, reg.WINDOW_STATUS, ()), (Opcode.READ, 1, base, ())]
        for attempt in range(IDENTIFY_ATTEMPTS):
            responses = self.port.exchange_set(requests)
            first, second = responses[0].words[0], responses[3].words[0]
            self.tick()
            if first == second:
                window.count = first
                window.arm = self.arm_cycle() if self.simulation else None
                return self.finish_window(window)
        window.outcome = "not identified"
        self.abandon_window()
        return window

    def finish_window(self, window):
        """Wait for the window and read it, stopping the run when the play time passes"""
        started_at = None
        while True:
            status = self.window_status()
            if status & reg.WINDOW_STATUS_DONE_MASK:
                break
            if status & reg.WINDOW_STATUS_STARTED_MASK:
                if started_at is None:
                    started_at = self.now()
                elif self.now() - started_at > WINDOW_LIMIT:
                    window.outcome = "timed out"
                    return window
            elif self.stopped:
                # Step 7: a window still armed after the stop
                count = self.boundary_count(window.channel)
                if self.window_status() & reg.WINDOW_STATUS_STARTED_MASK:
                    continue
                gave = count > window.count if window.kind == "counted" else self.run_answered and count >= 1
                window.outcome = "not started" if gave else "abandoned"
                self.abandon_window()
                return window
            if not self.stopped and self.now() >= self.play_end:
                self.stop()
                continue
            self.pause(POLL)

        # Read in bursts, with the stop between two bursts once the play time has passed
        words = []
        total = self.entries * ENTRY_WORDS
        for first in range(0, total, BURST_WORDS):
            self.tick()
            self.stop_if_due()
            words += self.port.read_window(first, min(BURST_WORDS, total - first))
        window.samples, window.markers = decode_window(words)
        window.outcome = "read"
        return window

    def play_run(self, targets):
        """Steps 2 to 8 of one run; return the reader, windows and the lost-record causes"""
        causes = []
        reader = self.prepare()
        if reader is None:
            return None, [], ["core reset"]
        self.stopped = False
        self.triggering = None
        self.period = self.trigger_period
        self.start_capture(reader)

        # Step 5: the start window is armed before the one SYNC_RUN of the run
        windows = []
        lead = targets[0][0]
        for channel, kind, index, goal in targets:
            number = len(self.report.windows) + len(windows) + 1
            windows.append(WindowResult(self.run, number, channel, kind, lead=index))
            windows[-1].goal = goal
        if windows[0].kind == "start":
            self.arm_start_window(windows[0])
        self.run_answered = self.run_channels(self.channels)
        self.wait_for_lead(lead, self.run_answered)
        self.start_triggers()
        self.led[lead] += 1
        self.say(f"run {self.run}: capture started at {self.capture_time * 1e6:.1f} us, plan "
                 + ", ".join(f"{w.kind} window on channel {w.channel} lead {w.lead} for {w.goal.name()}"
                             for w in windows))

        # Step 6, the lead's window always taken and the others while the play time lasts
        taken = []
        for position, window in enumerate(windows):
            if position and (self.stopped or self.now() >= self.play_end):
                break
            if window.kind == "start":
                self.finish_window(window)
            else:
                self.take_counted_window(window)
            taken.append(window)
            self.say(f"run {self.run}: window {window.number} on channel {window.channel} {window.outcome}"
                     + (f" after count {window.count}" if window.kind == "counted" and window.outcome == "read"
                        else ""))
            if window.outcome == "timed out":
                break
        windows = taken

        # Step 7
        while not self.stopped:
            if self.now() >= self.play_end:
                self.stop()
            else:
                self.pause(min(POLL * 10, self.play_end - self.now()))

        # Step 8
        control = self.port.read_word(reg.TRACE_CONTROL)
        if not control & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK:
            causes.append("capture disabled")
        reader.stop_capture()
        self.stable_write_pointer(reader)
        try:
            reader.drain()
        except TraceError as error:
            causes.append(f"trace {error}")
        self.eye = [after - before for after, before in zip(eye_counts(reader), self.eye_before)]
        checks, rereads, reread_records, unchecked = self.eye
        self.report.rereads += rereads
        self.report.reread_records += reread_records
        self.report.unchecked += unchecked
        dropped = reader.dropped()
        for channel, (after, before) in enumerate(zip(dropped, self.dropped_before)):
            if (after - before) % (1 << 32):
                causes.append(f"records dropped channel {channel} {(after - before) % (1 << 32)}")
        for name, count in (("ring resets", reader.ring_resets), ("read time-outs", reader.read_timeouts),
                            ("records discarded", reader.discarded), ("undated records", reader.decoder.undated),
                            ("records released without a check", unchecked)):
            if count:
                causes.append(f"{name} {count}")
        self.cycle_after = self.read_cycle()
        self.states_after = {c: self.channel(c).read(reg.CHANNEL_STATUS) for c in self.described}
        self.say(f"run {self.run}: drained {len(reader.records)} records, {len(reader.events)} events at "
                 f"{self.now() * 1e6:.1f} us, eye checks {checks}, batches read again {rereads}")
        return reader, windows, causes

    def drain_line(self):
        checks, rereads, reread_records, unchecked = self.eye
        self.line(f"run {self.run} drain eye checks {checks}, batches read again {rereads} ({reread_records} "
                  f"records), records released without a check {unchecked}")

    # Comparisons of a run

    def triggers_of_run(self, events, end):
        """Triggers given to the model per channel, with exact pulses in the simulation"""
        given = {}
        for channel in self.channels:
            own = [e for e in events if e[1] == channel and e[0] < end]
            holdoffs = [t[1] for t in self.described[channel].triggers]
            recovered, failures = recover_triggers(own, holdoffs)
            for cycle in failures:
                self.fail(f"run {self.run} channel {channel} failure branch at cycle {cycle} follows from no trigger")
            exact = self.exact_channel(channel)
            if exact:
                starts = [e[0] - CUT_DELAY for e in own if e[2] == CODE_START]
                pins = {k: self.condition_pulses(channel, k) for k in (0, 1)}
                self.check_recovery(channel, own, pins)
                first = starts[0] if starts else None
                given[channel] = {k: [t for t in pins[k] if first is not None and t >= first] for k in (0, 1)}
            else:
                given[channel] = recovered
            self.recovered[channel] = recovered
        return given

    def exact_channel(self, channel):
        if not self.simulation:
            return False
        sources = [source_number(s) for s, _ in self.described[channel].triggers]
        return SOFTWARE not in sources and any(s in PIN_SOURCES for s in sources)

    def condition_pulses(self, channel, condition):
        source = source_number(self.described[channel].triggers[condition][0])
        return sorted({t for pin in PIN_SOURCES.get(source, []) for t in self.driven.get(pin, [])})

    def check_recovery(self, channel, own, pins):
        previous = None
        for event in own:
            cycle, code, condition = event[0], event[2], event[6]
            if code in (CODE_START, CODE_JUMP) and cycle - CUT_DELAY not in pins[condition]:
                self.fail(f"run {self.run} channel {channel} failure trigger recovery cycle {cycle - CUT_DELAY}")
            if code == CODE_BRANCH and previous is not None and not any(
                    previous - 3 <= t <= cycle - CUT_DELAY for t in pins[condition]):
                self.fail(f"run {self.run} channel {channel} failure trigger recovery cycle {cycle - CUT_DELAY}")
            previous = cycle

    def write_run_files(self, reader, events, windows):
        """Keep what the board gave in the run's folder: its event list, its records and its windows"""
        folder = self.directory / f"run{self.run}"
        folder.mkdir(parents=True, exist_ok=True)
        write_events(folder / "board_events.txt", reader.events)
        (folder / "board_records.txt").write_text("".join(f"{record:08x}\n" for record in reader.records))
        for window in windows:
            if getattr(window, "samples", None) is not None:
                write_window(folder / f"window{window.number}_channel{window.channel}.txt", window.samples,
                             window.markers)

    def compare_run(self, reader, windows):
        events = [(e.cycle, e.channel, e.code, e.entry, e.offset, e.ecc, e.condition) for e in reader.events]
        events.sort(key=lambda e: (e[0], e[1]))
        window_words = [window_word(w.start, self.depth, self.entries - 1) for w in windows
                        if getattr(w, "start", None) is not None]

        # Start cycles of the windows from the trace
        for window in windows:
            if window.outcome != "read":
                continue
            own = [e for e in events if e[1] == window.channel]
            index = window.count
            if self.simulation:
                after = [i for i, e in enumerate(own) if e[0] > window.arm]
                if not after or after[0] != index:
                    window.outcome = "start misidentified"
                    self.fail(f"run {self.run} window {window.number} failure start misidentified")
                    continue
            if index >= len(own) or (window.kind == "start" and own[0][2] != CODE_START):
                window.outcome = "start misidentified"
                self.fail(f"run {self.run} window {window.number} failure start misidentified")
                continue
            window.start = own[index][0]
            window.boundary = index + 1
            window_words.append(window_word(window.start, self.depth, self.entries - 1))

        end, stopped = compare_end(events, window_words)
        self.end = end
        self.write_run_files(reader, events, windows)

        # Count a cycle counter that ran fewer than C3 + E cycles as a core reset
        if self.cycle_after < self.cycle_before + end:
            self.line(f"run {self.run} ended at cycle {end}")
            self.drain_line()
            self.fail(f"run {self.run} failure core reset")
            return
        stopped_channels = sorted({e[1] for e in events if e[2] == CODE_STOP})
        if stopped:
            self.line(f"run {self.run} stopped at cycle {end} with channels {' '.join(map(str, stopped_channels))}")
        else:
            self.line(f"run {self.run} ended at cycle {end}")
        self.drain_line()
        for channel in end_failures(events, end):
            self.fail(f"run {self.run} channel {channel} failure no end record")
        self.started_channels |= {e[1] for e in events if e[2] == CODE_START}

        # Model of the run
        self.recovered = {}
        given = self.triggers_of_run(events, end)
        case = model_case(self.sequence, given, end)
        for item in case["channels"]:
            for key in ("triggers", "triggers_1"):
                if any(t < 0 for t in item[key]):
                    self.fail(f"run {self.run} channel {item['channel']} failure trigger before timestamp 0")
                    item[key] = [t for t in item[key] if t >= 0]
        self.say(f"run {self.run}: model of {end} cycles")
        model = ModelRun(case, self.directory / f"run{self.run}", self.model)

        # Triggers the model ignored
        for channel in self.channels:
            if self.exact_channel(channel):
                continue
            for condition in (0, 1):
                taken = model.taken(channel, condition)
                for cycle in given[channel][condition]:
                    if not taken.get(cycle, False):
                        self.fail(f"run {self.run} channel {channel} failure trigger condition {condition} cycle "
                                  f"{cycle} ignored by the model")

        # Events
        expected = sorted(model.events(), key=lambda e: (e[0], e[1]))
        received = [e for e in events if e[0] < end]
        for e in events:
            if e[0] >= end and not (e[2] == CODE_STOP and e[0] == end):
                self.fail(f"run {self.run} event unexpected {' '.join(map(str, e))}")
        for e in sorted(set(expected) - set(received)):
            self.fail(f"run {self.run} event missing {' '.join(map(str, e))}")
        for e in sorted(set(received) - set(expected)):
            self.fail(f"run {self.run} event unexpected {' '.join(map(str, e))}")
        if set(received) == set(expected) and sorted(received) != sorted(expected):
            self.fail(f"run {self.run} event unexpected the same events in another multiplicity")
        self.report.events_compared += len(received)

        # Records
        stored = model.records()
        for index, want in enumerate(stored):
            got = reader.records[index] if index < len(reader.records) else None
            if got != want:
                self.fail(f"run {self.run} record {index} read {'-' if got is None else f'{got:08x}'} "
                          f"model {want:08x}")
        for index in range(len(stored), len(reader.records)):
            record = decode_record(reader.records[index])
            if not (reader.records[index] >> 31 or record.code == CODE_STOP):
                self.fail(f"run {self.run} record {index} read {reader.records[index]:08x} model -")

        # COMMIT results
        for channel, value in sorted(model.commit_results().items()):
            if channel in self.commit_results and self.commit_results[channel] != value:
                self.fail(f"run {self.run} channel {channel} failure COMMIT_RESULT read "
                          f"{self.commit_results[channel]:08x} model {value:08x}")

        # Windows, then their boundaries by channel and cycle
        first_boundary = len(self.report.boundaries)
        for window in windows:
            if window.outcome == "read":
                self.compare_window(window, events, model, end)
            self.report.windows.append(window)
            self.line(window.line())
            for text in window.failures:
                self.fail(text)
        found = self.report.boundaries[first_boundary:]
        found.sort(key=lambda b: (b.channel, b.cycle))
        self.report.boundaries[first_boundary:] = found
        for boundary in found:
            if boundary.verdict == "fail":
                self.fail(boundary.line())
            else:
                self.line(boundary.line())

        # Goals from the model's events and their judgement
        for channel in self.channels:
            self.model_events[channel].append([e for e in expected if e[1] == channel])
            self.model_judged[channel].append(model.observable_cycles(channel))
        self.model_ends.append(end)

    def compare_window(self, window, events, model, end):
        channel, start = window.channel, window.start
        outputs = model.outputs(channel)
        lowest = self.depth
        if window.arm is not None:
            lowest = min(lowest, max(0, window.arm + 1 - (start - self.depth)))
        compared = [i for i in range(self.entries)
                    if i >= lowest and 0 <= window_word(start, self.depth, i) < min(end, len(outputs))]
        window.outcome = "compared"
        if not compared:
            window.first = window.last = None
            return
        window.first, window.last = compared[0], compared[-1]
        compared_set = set(compared)

        # Differences of every compared entry
        differences = {}
        for i in compared:
            word = window_word(start, self.depth, i)
            read = (window.samples[8 * i:8 * i + 8], window.markers[8 * i:8 * i + 8])
            want = outputs[word]
            if read[0] != want[0] or read[1] != want[1]:
                k = next(k for k in range(8) if read[0][k] != want[0][k] or read[1][k] != want[1][k])
                differences[i] = Difference(word, k, (read[0][k], read[1][k]), (want[0][k], want[1][k]))

        # Boundaries whose span lies in the compared entries
        own = [e for e in events if e[1] == channel]
        columns = boundary_columns(own, self.lengths[channel])
        in_span = set()
        for index, (event, (ending, following, residue)) in enumerate(zip(own, columns), 1):
            span = span_entries(event[0], start, self.depth)
            if not all(i in compared_set for i in span):
                continue
            in_span |= set(span)
            difference = next((differences[i] for i in span if i in differences), None)
            observable, hidden = model.judgement(channel, event[0])
            observable = observable is not False
            verdict = "fail" if difference is not None else "pass" if observable else "unobservable"
            result = BoundaryResult(self.run, channel, index, event[0], EVENT_NAMES[event[2]], ending, following,
                                    event[4], residue, start, verdict, difference, window.number,
                                    [] if observable else hidden)
            self.report.boundaries.append(result)
            if observable:
                self.compared.add((channel, index, event[4], residue))
        outside = [i for i in sorted(differences) if i not in in_span]
        if outside:
            window.failures.append(f"run {self.run} window {window.number} failure {differences[outside[0]].text()}")

    # Goals

    def counting(self, channel):
        """The channel's boundaries that count for the goals, per run"""
        return [counting_boundaries(events, self.lengths[channel], end, judged, self.play_cycles)
                for events, end, judged in zip(self.model_events[channel], self.model_ends,
                                               self.model_judged[channel])]

    def update_goals(self):
        """Set the goals from every run so far, each keeping its aimed windows from earlier runs"""
        goals = {}
        for channel in self.channels:
            wanted = event_goals(self.model_events[channel], self.lengths[channel], self.model_ends,
                                 self.boundaries, self.model_judged[channel], self.play_cycles)
            goals[channel] = []
            for kind, index, offset, residue in wanted:
                goal = self.book.setdefault((channel, kind, index, offset, residue),
                                            Goal(channel, kind, index, offset, residue))
                if kind == "started":
                    goal.met = channel in self.started_channels
                elif kind == "index":
                    goal.met = any(c == channel and i == index for c, i, _, _ in self.compared)
                else:
                    goal.met = any(c == channel and (o, q) == (offset, residue) for c, _, o, q in self.compared)
                goals[channel].append(goal)
        self.goals = goals

    def meets(self, goal, index, event, residue):
        if goal.kind == "index":
            return index == goal.index
        return goal.kind == "class" and (event[4], residue) == (goal.offset, goal.residue)

    def lead_index(self, goal):
        if goal.kind != "class":
            return goal.index or 1
        return min(index for run in self.counting(goal.channel) for index, event, residue in run
                   if self.meets(goal, index, event, residue))

    def counted_lead(self, goal, lead):
        """Lowest index whose boundary came within a window's reach before the goal's boundary of index lead

        Leading there lets the window hold the goal's boundary although the
        count is polled and the window may start some boundaries later.
        """
        reach = self.entries - self.depth - 16
        for events, run in zip(self.model_events[goal.channel], self.counting(goal.channel)):
            if any(index == lead and self.meets(goal, index, event, residue) or goal.kind == "started"
                   for index, event, residue in run):
                if lead > len(events):
                    return lead
                cycle = events[lead - 1][0]
                return next(i for i, event in enumerate(events, 1) if event[0] >= cycle - reach)
        return lead

    def start_reaches(self, goal, lead):
        """True when a window started on the channel's start reached a boundary that meets the goal"""
        if lead == 1:
            return True
        reach = self.entries - self.depth - 16
        for events, run in zip(self.model_events[goal.channel], self.counting(goal.channel)):
            if not events or events[0][2] != CODE_START:
                continue
            if any(self.meets(goal, index, event, residue) and event[0] - events[0][0] <= reach
                   for index, event, residue in run):
                return True
        return False

    def aimed_goal(self, channel, lead):
        """(goal, window kind, lead index) of a channel's aimed goal, or None"""
        def order(goal):
            if goal.kind == "started":
                return (0,)
            if goal.kind == "index":
                return (1, goal.index)
            return (2, self.lead_index(goal)) + class_order((goal.offset, goal.residue))

        open_goals = sorted((g for g in self.goals.get(channel, []) if self.open(g)), key=order)
        for goal in open_goals:
            index = self.lead_index(goal)
            if lead and self.start_reaches(goal, index):
                return goal, "start", index
            if self.unidentified[channel] >= UNIDENTIFIED_LIMIT:
                if not lead:
                    return None
                goal.reason = "counted windows not identified"
                continue
            return goal, "counted", self.counted_lead(goal, index)
        return None

    def open(self, goal):
        return not goal.met and goal.reason is None and goal.aimed < AIMED_LIMIT

    def plan(self):
        """Targets (channel, kind, lead index, goal) of a run, the first being its lead channel"""
        candidates = [c for c in self.channels if any(self.open(g) for g in self.goals.get(c, []))]
        candidates.sort(key=lambda c: (self.led[c], c))
        targets = []
        for channel in candidates:
            aimed = self.aimed_goal(channel, lead=not targets)
            if aimed is not None:
                targets.append((channel, aimed[1], aimed[2], aimed[0]))
        return targets

    def account(self, windows):
        """Count the run's windows against the goals that they did not meet"""
        for window in windows:
            if window.kind == "counted" and window.outcome == "not identified":
                self.unidentified[window.channel] += 1
            goal = window.goal
            if goal.met or window.outcome not in REASONS:
                continue
            goal.aimed += 1
            if goal.aimed >= AIMED_LIMIT:
                goal.reason = REASONS[window.outcome]

    # Whole check

    def checkable_before(self):
        reasons = []
        edges = {pin: edge for pin, edge, _ in self.sequence.pins}
        for channel in self.channels:
            can = False
            for source, _ in self.described[channel].triggers:
                number = source_number(source)
                if number == SOFTWARE:
                    can = True
                for pin in PIN_SOURCES.get(number, []):
                    if edges.get(pin, "off") != "off" and (not self.simulation or self.pulses.get(pin)):
                        can = True
            if not can:
                reasons.append(f"channel {channel} has no condition that can trigger")
        return reasons

    def run_check(self):
        report = self.report
        self.goals = {}
        self.triggering = None
        self.stopped_by = "not reached again"
        reasons = self.checkable_before()

        # Load
        if self.simulation:
            self.transport.start_bus_log(self.directory / "bus_writes.txt")
        current = get(self.port.read_word(reg.CHANNEL_ENABLE), reg.CHANNEL_ENABLE_CHANNELS_SHIFT,
                      reg.CHANNEL_ENABLE_CHANNELS_MASK)
        enable_channels(self.port, sorted({c for c in range(reg.CHANNELS) if current >> c & 1}
                                          | set(self.channels)))
        results = apply_sequence(self.port, self.sequence)
        self.commit_results = {c: self.channel(c).read(reg.CHANNEL_COMMIT_RESULT) for c in self.described}
        self.say("loaded: " + ", ".join(f"channel {c} {r.text}" for c, r in sorted(results.items())))
        model = ModelRun(model_case(self.sequence, {}, 1), self.directory / "commit", self.model, observe=False)
        for channel, value in sorted(model.commit_results().items()):
            read = self.commit_results.get(channel)
            if read is None:
                continue
            if read != value:
                self.fail(f"channel {channel} failure COMMIT_RESULT read {read:08x} model {value:08x}")
            elif not results[channel].passed:
                reasons.append(f"channel {channel} COMMIT fails as the model's does: {results[channel].text}")

        for reason in reasons:
            self.line(f"not checkable {reason}")
        report.reasons = list(reasons)
        if reasons or report.failures:
            return self.finish()

        self.update_goals()
        self.run = 0
        while True:
            targets = self.plan()
            if not targets:
                break
            if self.run >= self.limit:
                self.stopped_by = f"run limit {self.limit}"
                break
            self.run += 1
            report.runs = self.run
            reader, windows, causes = self.play_run(targets)
            if reader is not None and (self.cycle_after < self.cycle_before or not self.committed(self.states_after)):
                causes.append("core reset")
            if causes:
                self.line(f"run {self.run} ended")
                if reader is not None:
                    self.drain_line()
                for cause in causes:
                    self.fail(f"run {self.run} failure {cause}")
                for window in windows:
                    if window.outcome == "read":
                        window.outcome = "read, not compared"
                    report.windows.append(window)
                    self.line(window.line())
                break
            failures = len(report.failures)
            self.compare_run(reader, windows)
            self.update_goals()
            self.account(windows)
            if len(report.failures) > failures:
                break

        for channel in self.channels:
            if not report.runs or report.failures:
                break
            reason = None
            if channel not in self.started_channels:
                reason = f"channel {channel} started in no run"
            elif not any(self.counting(channel)):
                reason = f"channel {channel} has no boundary that counts for the goals"
            if reason:
                report.reasons.append(reason)
                self.line(f"not checkable {reason}")
        return self.finish()

    def finish(self):
        report = self.report
        if self.simulation:
            faults = self.transport.faults()
            if faults:
                self.fail(f"failure simulation {'; '.join(faults)}")
        report.goals = [g for channel in sorted(self.goals) for g in self.goals[channel]]
        report.coverage_met = bool(report.goals) and all(g.met for g in report.goals)
        for goal in report.goals:
            if not goal.met:
                if goal.reason is None:
                    goal.reason = "check failed" if report.failures else self.stopped_by
                self.line(goal.line())
        report.checkable = not report.reasons
        if report.failures:
            report.status, report.verdict = 1, "fail"
        elif report.reasons:
            report.status, report.verdict = 3, "not checkable"
        elif not report.coverage_met:
            report.status, report.verdict = 3, "incomplete"
        else:
            report.status, report.verdict = 0, "pass"
        (self.directory / "report.txt").write_text("\n".join(report.lines()) + "\n")
        return report


def eye_counts(reader):
    """Eye checks, batches read again, their records, and records released without a check"""
    return [reader.checks, reader.rereads, reader.reread_records, reader.unchecked]


def simulated(transport):
    """True for the simulation transport, whose bus log and pin pulses the check uses"""
    return hasattr(transport, "bus_writes") and hasattr(transport, "pulse_pin")


def check_sequence(port, sequence, channels=None, runs=None, play=None, trigger_period=5e-6, depth=0, entries=2048,
                   boundaries=16, pulses=None, directory=None, model=None, progress=None):
    """Play a sequence file and compare its trace and windows with the bit-exact model; return a CheckReport"""
    if not hasattr(sequence, "channels"):
        sequence = load_sequence(sequence)
    simulation = simulated(port.transport)
    if play is None:
        play = SIMULATION_PLAY if simulation else DEVICE_PLAY
    check_arguments(runs, play, trigger_period, depth, entries, boundaries)
    described = [item.channel for item in sequence.channels]
    channels = described if channels is None else list(channels)
    for channel in channels:
        if channel not in described:
            raise CheckArgumentError(f"channel {channel} is not described by the sequence")
    if not channels:
        raise CheckArgumentError("no channel to play")
    try:
        pulses = {int(pin): sorted(int(t) for t in cycles) for pin, cycles in (pulses or {}).items()}
    except (AttributeError, TypeError, ValueError):
        raise CheckArgumentError("pulses must map pin numbers to lists of cycles") from None
    if pulses and not simulation:
        raise CheckArgumentError("pulses need the simulation transport")
    edges = {pin: edge for pin, edge, _ in sequence.pins}
    for pin in pulses:
        if not 0 <= pin < reg.PIN_CONFIG_LENGTH or edges.get(pin) != "rising":
            raise CheckArgumentError(f"pulsed pin {pin} must have the rising edge in the sequence file")
    model = pathlib.Path(model) if model else MODEL
    if not all((model / "awg" / name).exists() for name in ("expect.py", "observe.py")):
        raise CheckArgumentError(f"no model package in {model}")
    directory = pathlib.Path(directory) if directory else pathlib.Path(tempfile.mkdtemp(prefix="check_"))
    directory.mkdir(parents=True, exist_ok=True)
    check = Check(port, sequence, channels, runs, play, trigger_period, depth, entries, boundaries, pulses,
                  directory, model, progress)
    return check.run_check()
