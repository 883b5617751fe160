"""Bring-up self-test"""

import random
from dataclasses import dataclass, field
from itertools import combinations

from . import registers as reg
from .channels import (END, RESERVED_SHIFT, TABLE_FIELDS, WORD_SAMPLES, Channel, Entry, enable_channels,
                       software_trigger)
from .procedures import retrain_capture
from .sequence import parse_sequence
from .status import decode, host_counters
from .trace import TraceReader
from .window import ENTRIES, ENTRY_WORDS, Window, decode_window

HOLD = 1.0
SCRATCH_PATTERNS = [0x00000000, 0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A] + [1 << bit for bit in range(32)]
LINK_READS = 32
STARTUP_ATTEMPTS = range(1, 8)

# Training sweep and the minimum run, derived in the self-test chapter at the shortest delay step of the
# HyperRAM timing budget. The allowance M of 0.35 ns is 20 steps of 17.5 ps, which the centre rule keeps
# from a run of 40 steps on. Margins are still printed in ns at the assumed step.
SWEEP_LAST = 124
SWEEP_STRIDE = 4
ASSUMED_STEP = 25e-12
MINIMUM_MARGIN = 20
MINIMUM_RUN = 40
NO_EDGE = f"all {SWEEP_LAST // SWEEP_STRIDE + 1} settings passed, no edge of the eye found"

# Idle sample that no memory pattern holds, so that the first played sample can be found
IDLE = 0x7FFE

# Waveform words played per window capture, and window entries read beyond them for the start latency
CAPTURE_WORDS = 1920
LATENCY_ENTRIES = 64

# SECDED codeword and the shortest segment
DATA_BITS = 64
CHECK_BITS = 8
CODE_BITS = DATA_BITS + CHECK_BITS
SEGMENT_WORDS = 16
UNCORRECTABLE_REASON = 7

# Walking ones and zeros over the address lines, in segments of 16 words whose first or last word is
# the one of the walk; lines 0 to 3 lie inside the first and the last segment
ADDRESS_BITS = (reg.CHANNEL_WAVE_LENGTH - 1).bit_length()
TOP_WORD = reg.CHANNEL_WAVE_LENGTH - 1
ADDRESS_SEGMENTS = tuple(sorted({0, TOP_WORD + 1 - SEGMENT_WORDS}
                                | {1 << line for line in range(4, ADDRESS_BITS)}
                                | {(TOP_WORD ^ 1 << line) + 1 - SEGMENT_WORDS for line in range(4, ADDRESS_BITS)}))

# Table entries of the walk: walking ones, walking zeros over the lower lines, and two entries that
# differ in the top line only, because the entries above the table depth do not exist
TABLE_ADDRESS_BITS = (reg.TABLE_DEPTH - 1).bit_length()
LOWER_ONES = (1 << TABLE_ADDRESS_BITS - 1) - 1
TOP_ENTRY = reg.TABLE_DEPTH - 1
TABLE_PROBES = tuple(sorted({0, LOWER_ONES, TOP_ENTRY, TOP_ENTRY ^ 1 << TABLE_ADDRESS_BITS - 1}
                            | {1 << line for line in range(TABLE_ADDRESS_BITS)}
                            | {LOWER_ONES ^ 1 << line for line in range(TABLE_ADDRESS_BITS - 1)}))

# Search for a stuck bit
PROBE_LIMIT = 16
PROBE_SEED = 26

# INJECT codeword bits and the words that carry them
SINGLE_WORD, SINGLE_BIT = 8, 5
DOUBLE_WORD, DOUBLE_BITS = 12, (9, 40)
INJECT_WORDS = 16

ARM_LIMIT = 1e-3
POLL = 5e-6
WINDOW_LIMIT = 5e-3
DAC_PATTERNS = (0x2AAA, 0x1555)
# Runs of the splice check beyond one a channel, since each run starts one channel's start window
PLAYBACK_SPARE_RUNS = 1

# Each step and the steps whose result it needs
STEPS = ("link", "clocks", "training", "memory", "dac", "playback")
NEEDS = {
    "link": (),
    "clocks": ("link",),
    "training": ("link", "clocks"),
    "memory": ("link", "clocks"),
    "dac": ("link", "clocks"),
    "playback": ("link", "clocks", "training", "memory"),
}

# Short playback for the splice check: every length residue, a loop and a software trigger
PLAYBACK = {
    "name": "selftest_playback",
    "channels": [
        {
            "channel": channel,
            "trigger": {"source": "software"},
            "segments": {
                "r0": {"ramp": {"first": -4000, "step": 96, "count": 64}},
                "r1": {"sine": {"count": 65, "periods": 1, "amplitude": 9000}},
                "r2": {"ramp": {"first": 3000, "step": -70, "count": 66}, "markers": [0]},
                "r3": {"sine": {"count": 67, "periods": 2, "amplitude": 6000, "offset": 500}},
            },
            "table": [
                {"entry": 0, "segment": "r0", "successor": 1},
                {"entry": 1, "segment": "r1", "passes": 3, "successor": 2},
                {"entry": 2, "segment": "r2", "successor": 3},
                {"entry": 3, "segment": "r3", "passes": 2},
            ],
        }
        for channel in range(reg.CHANNELS)
    ],
}


class SelftestError(Exception):
    """A check of the self-test that cannot be made as planned"""


@dataclass
class Step:
    name: str
    passed: bool = None
    figures: dict = field(default_factory=dict)
    text: str = ""

    @property
    def verdict(self):
        return "not run" if self.passed is None else "pass" if self.passed else "FAIL"

    def line(self):
        return f"{self.name:<9} {self.verdict:<7} {self.text}"


@dataclass
class SelftestReport:
    steps: list = field(default_factory=list)

    @property
    def passed(self):
        return all(step.passed for step in self.steps)

    @property
    def failed_step(self):
        return next((step.name for step in self.steps if step.passed is False), None)

    @property
    def not_run(self):
        return [step.name for step in self.steps if step.passed is None]

    def step(self, name):
        return next(step for step in self.steps if step.name == name)

    @property
    def summary(self):
        if self.passed:
            return f"self-test passed, {len(self.steps)} steps"
        failed = [step.name for step in self.steps if step.passed is False]
        text = f"self-test FAILED at step {self.failed_step}"
        if len(failed) > 1:
            text += f" (failed: {', '.join(failed)})"
        if self.not_run:
            text += f", not run: {', '.join(self.not_run)}"
        return text

    def lines(self):
        return [step.line() for step in self.steps] + [self.summary]


def duration(seconds):
    for scale, unit in ((1.0, "s"), (1e-3, "ms"), (1e-6, "us")):
        if seconds >= scale:
            return f"{seconds / scale:g} {unit}"
    return f"{seconds * 1e9:g} ns"


def wait_for(port, test, limit, what):
    waited = 0.0
    while not test():
        if waited >= limit:
            raise SelftestError(f"{what} not seen after {limit * 1e6:.0f} us")
        port.transport.wait(POLL)
        waited += POLL


# Step 1: link

def check_link(port, step):
    shell_id = port.read_word(reg.SHELL_ID)
    identity = port.read_word(reg.ID)
    config = port.read_word(reg.CONFIG_ADDRESS)
    step.figures.update(shell_id=shell_id, id=identity, config=config)
    problems = []
    if shell_id != reg.SHELL_ID_RESET:
        problems.append(f"SHELL_ID 0x{shell_id:08x}, expected 0x{reg.SHELL_ID_RESET:08x}")
    if identity != reg.ID_RESET:
        problems.append(f"ID 0x{identity:08x}, expected 0x{reg.ID_RESET:08x}")
    if config != reg.CONFIG_RESET:
        problems.append(f"CONFIG 0x{config:08x}, expected 0x{reg.CONFIG_RESET:08x}")

    # Walk the data lines through SCRATCH
    wrong = 0
    for value in SCRATCH_PATTERNS:
        port.write_word(reg.SCRATCH, value)
        if port.read_word(reg.SCRATCH) != value:
            wrong += 1
    port.write_word(reg.SCRATCH, 0)
    step.figures.update(scratch_patterns=len(SCRATCH_PATTERNS), scratch_wrong=wrong,
                        frames_resent=port.frames_resent)
    if wrong:
        problems.append(f"SCRATCH read back wrong for {wrong} of {len(SCRATCH_PATTERNS)} patterns")
    if port.frames_resent:
        problems.append(f"{port.frames_resent} frames sent again")
    step.passed = not problems
    step.text = (f"SHELL_ID 0x{shell_id:08x}, ID 0x{identity:08x}, CONFIG 0x{config:08x}, "
                 f"SCRATCH {len(SCRATCH_PATTERNS) - wrong}/{len(SCRATCH_PATTERNS)} patterns")
    if problems:
        step.text += ": " + "; ".join(problems)


# Step 2: clocks and host counters

def check_clocks(port, step):
    clocks = decode("CLOCK_STATUS", port.read_word(reg.CLOCK_STATUS))
    before = host_counters(port)
    resent = port.frames_resent
    for _ in range(LINK_READS):
        port.read_word(reg.SHELL_ID)
    after = host_counters(port)
    step.figures.update(clocks)
    step.figures.update({f"{name}_before": value for name, value in before.items()})
    step.figures.update({f"{name}_after": value for name, value in after.items()})
    step.figures["frames_resent"] = port.frames_resent - resent

    problems = []
    for name, label in (("pll_a_locked", "PLL A not locked"), ("pll_b_locked", "PLL B not locked"),
                        ("word_phase_passed", "word-clock phase check not passed")):
        if not clocks[name]:
            problems.append(label)
    if clocks["startup_attempts"] not in STARTUP_ATTEMPTS:
        problems.append(f"{clocks['startup_attempts']} start-up attempts, outside 1 to 7")
    for name in ("dropped_frames", "clock_losses", "access_timeouts"):
        if after[name] != before[name]:
            problems.append(f"{name.replace('_', ' ')} rose from {before[name]} to {after[name]} "
                            f"in {LINK_READS} reads")
    if step.figures["frames_resent"]:
        problems.append(f"{step.figures['frames_resent']} frames sent again")
    step.passed = not problems
    step.text = (f"PLL A {'locked' if clocks['pll_a_locked'] else 'unlocked'}, PLL B "
                 f"{'locked' if clocks['pll_b_locked'] else 'unlocked'}, word phase "
                 f"{'passed' if clocks['word_phase_passed'] else 'failed'} after {clocks['startup_attempts']} "
                 f"attempt(s), dropped frames {after['dropped_frames']}, clock losses {after['clock_losses']}, "
                 f"access time-outs {after['access_timeouts']}")
    if problems:
        step.text += ": " + "; ".join(problems)


# Step 3: read capture training

@dataclass
class RunJudgement:
    first: int
    last: int
    setting: int

    @property
    def width(self):
        return self.last - self.first

    @property
    def margin_first(self):
        return self.setting - self.first

    @property
    def margin_last(self):
        return self.last - self.setting

    @property
    def first_edge_seen(self):
        return self.first > 0

    @property
    def last_edge_seen(self):
        return self.last < SWEEP_LAST

    @property
    def problems(self):
        problems = []
        if not self.first_edge_seen and not self.last_edge_seen:
            problems.append(NO_EDGE)
        if self.width < MINIMUM_RUN:
            problems.append(f"passing run narrower than {MINIMUM_RUN} steps")
        if self.margin_first < MINIMUM_MARGIN:
            problems.append(f"margin to the first passing setting below {MINIMUM_MARGIN} steps")
        if self.margin_last < MINIMUM_MARGIN:
            problems.append(f"margin to the last passing setting below {MINIMUM_MARGIN} steps")
        return problems

    def text(self):
        sides = ((self.margin_first, self.first_edge_seen), (self.margin_last, self.last_edge_seen))
        steps = [("" if seen else "at least ") + str(margin) for margin, seen in sides]
        ns = [("" if seen else "at least ") + f"{margin * ASSUMED_STEP * 1e9:.2f}" for margin, seen in sides]
        text = (f"passing run {self.first} to {self.last} ({self.width} steps, minimum {MINIMUM_RUN}), "
                f"chosen {self.setting}, margins {steps[0]} and {steps[1]} steps ({ns[0]} and {ns[1]} ns at "
                f"the assumed {ASSUMED_STEP * 1e12:.0f} ps)")
        unseen = [str(end) for end, seen in ((self.first, self.first_edge_seen), (self.last, self.last_edge_seen))
                  if not seen]
        if unseen:
            text += f", edge{'s' if len(unseen) > 1 else ''} at {' and '.join(unseen)} not seen"
        return text


def judge_run(first, last, setting):
    """Judge a passing run and its chosen setting by the minimum width and margins"""
    return RunJudgement(first, last, setting)


def check_training(reader, step):
    result = retrain_capture(reader, restart=reader.capturing())
    capture = result.capture or {}
    step.figures.update(capture)
    step.figures.update(attempts=result.attempts, dropped=result.dropped)
    first, last = capture.get("first_setting"), capture.get("last_setting")
    if result.capture is None:
        step.passed = False
        step.text = (f"HRAM_CAPTURE gave no result within 1 ms in {result.attempts} attempt(s), "
                     f"capture disabled")
        return
    if not result.passed:
        step.passed = False
        run = "no setting passed" if first == 127 else f"passing run {first} to {last} failed its verify reads"
        step.text = f"retrain failed {result.attempts} time(s), {run}, capture disabled"
        return

    # Judge the run by the minimum width and the margins of the chosen setting
    judgement = judge_run(first, last, capture["setting"])
    step.figures.update(width=judgement.width, margin_first=judgement.margin_first,
                        margin_last=judgement.margin_last, first_edge_seen=judgement.first_edge_seen,
                        last_edge_seen=judgement.last_edge_seen)
    problems = judgement.problems
    if capture["no_edge"] and NO_EDGE not in problems:
        problems.insert(0, NO_EDGE)
    step.passed = not problems
    step.text = (f"retrain passed after {result.attempts} attempt(s): {judgement.text()}, "
                 f"trainings {capture['trainings']}")
    if problems:
        step.text += ": " + "; ".join(problems)


# Step 4: waveform memory and sequence table

def secded_columns():
    """Check-matrix column of every data bit, as the SECDED code of the specification gives"""
    columns = []
    for weight in (3, 5):
        for rows in combinations(range(CHECK_BITS), weight):
            if len(columns) < DATA_BITS:
                columns.append(sum(1 << row for row in rows))
    return columns


CHECK_MASKS = [sum(1 << bit for bit, column in enumerate(secded_columns()) if column >> row & 1)
               for row in range(CHECK_BITS)]


def check_bits(data):
    return sum((bin(data & mask).count("1") & 1) << row for row, mask in enumerate(CHECK_MASKS))


def codeword(data):
    return data | check_bits(data) << DATA_BITS


def exposed(word, flip=None):
    """(bit, value) pairs whose stuck bit shows on a read of the codeword, with bit flip flipped by INJECT"""
    return {(bit, 1 - (word >> bit & 1)) for bit in range(CODE_BITS) if bit != flip}


ALL_STUCK = frozenset((bit, value) for bit in range(CODE_BITS) for value in (0, 1))

# Data-line patterns: word 2 + 2k holds bit k of every bit index, word 3 + 2k its complement, and word 14
# has every check bit at 1
ONES = (1 << DATA_BITS) - 1
INDEX_PATTERNS = [sum(1 << bit for bit in range(DATA_BITS) if bit >> k & 1) for k in range(6)]
BIT_PATTERN = ([0, ONES] + [word for pattern in INDEX_PATTERNS for word in (pattern, pattern ^ ONES)]
               + [0x0030003000300030, 0xFFCFFFCFFFCFFFCF])
BIT_BLOCKS = (0, reg.CHANNEL_WAVE_LENGTH // 2)

# Entry 0 payload and the codeword bit that INJECT flips, for each table test
TABLE_TESTS = ((0, 0), (ONES, DATA_BITS), (0x0030003000300030, 1))

# Search probes: the bit pattern, then fixed pseudo-random words
GENERATOR = random.Random(PROBE_SEED)
PROBE_WORDS = BIT_PATTERN + [GENERATOR.getrandbits(DATA_BITS) for _ in range(64)]


def find_stuck_bit(probe, candidates, flip=False, limit=PROBE_LIMIT):
    """Narrow the (bit, value) candidates with probe(data, flip_bit), True when the fault shows

    A probe that returns None shows a fault of more than one bit and ends the search with no
    candidate. Returns the remaining candidates and the number of probes made.
    """
    candidates = set(candidates)
    probes = 0
    while len(candidates) > 1 and probes < limit:
        flip_bit = None
        if flip:
            flip_bit = next((bit for bit in range(CODE_BITS)
                             if (bit, 0) not in candidates and (bit, 1) not in candidates), CODE_BITS - 1)

        # Take the probe word that splits the candidates most evenly
        def balance(data):
            return abs(2 * len(candidates & exposed(codeword(data), flip_bit)) - len(candidates))

        data = min(PROBE_WORDS, key=balance)
        shown = candidates & exposed(codeword(data), flip_bit)
        if not shown or shown == candidates:
            break
        probes += 1
        result = probe(data, flip_bit)
        if result is None:
            return set(), probes
        candidates = shown if result else candidates - shown

    # Confirm the last candidate with one word that must show it and one that must not, because a
    # fault that never or always shows would otherwise narrow to a bit of its own
    if len(candidates) == 1:
        bit, value = next(iter(candidates))
        flip_bit = (bit + 1) % CODE_BITS if flip else None
        show = next(data for data in PROBE_WORDS if codeword(data) >> bit & 1 != value)
        hide = next(data for data in PROBE_WORDS if codeword(data) >> bit & 1 == value)
        probes += 2
        if probe(show, flip_bit) is not True or probe(hide, flip_bit) is not False:
            candidates = set()
    return candidates, probes


def address_lines(expected, found):
    return [line for line in range(16) if (expected ^ found) >> line & 1]


def listing(items):
    items = [str(item) for item in items]
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def table_field(bit):
    for name, (shift, mask) in TABLE_FIELDS.items():
        if mask >> bit & 1:
            return f"{name} bit {bit - shift}"
    return f"reserved bit {bit - RESERVED_SHIFT}"


def bit_text(memory, bit):
    if bit >= DATA_BITS:
        return f"check bit {bit - DATA_BITS} (codeword bit {bit})"
    if memory == "table":
        return f"data bit {bit} ({table_field(bit)})"
    return f"data bit {bit} (sample {bit // 16} bit {bit % 16})"


def fault_text(channel, fault):
    """The failure text of a fault dictionary of the memory step"""
    memory = "waveform memory" if fault["memory"] == "waveform" else "sequence table"
    kind = fault["kind"]
    unit = "word" if fault["memory"] == "waveform" else "entry"
    words = fault.get("words")
    where = f"words {words[0]} to {words[1]}" if words else ""
    if kind == "address":
        lines = fault["lines"]
        detail = (f"address line{'s' if len(lines) > 1 else ''} {listing(lines)} stuck or shorted, "
                  f"{unit} {fault['at']} read back as {unit} {fault['found']}")
    elif kind in ("data", "check"):
        detail = f"{bit_text(fault['memory'], fault['bit'])} stuck at {fault['value']}"
        if words:
            detail += f", seen in {where}"
    elif kind == "unnamed" and fault["memory"] == "waveform":
        detail = (f"corrected count rose by {fault['count']} in {where}, no single stuck bit matches "
                  f"{fault['probes']} probes")
    elif kind == "unnamed":
        detail = (f"entry 0 uncorrectable in tests {listing(fault['tests'])}, no single stuck bit matches "
                  f"{fault['probes']} probes")
    elif kind == "inverted":
        bits = fault["bits"]
        detail = f"word {fault['at']} read back with data bit{'s' if len(bits) > 1 else ''} {listing(bits)} inverted"
    elif kind == "uncorrectable":
        detail = f"uncorrectable count rose by {fault['count']} in {where}"
    elif kind == "missing" and fault["memory"] == "waveform":
        detail = f"{where}, only {fault['captured']} of {fault['expected']} samples captured"
    elif kind == "missing":
        detail = f"entry {fault['entry']} not played, sample {fault['sample']} of the walk reads 0x{fault['found']:04x}"
    elif kind == "inject":
        detail = "INJECT " + "; ".join(fault["detail"])
    else:
        return f"channel {channel} {fault['detail']}"
    return f"channel {channel} {memory}: {detail}"


def stuck_fault(memory, candidates, words=None, **unnamed):
    """A data or check fault for one remaining candidate, an unnamed one otherwise"""
    if len(candidates) == 1:
        bit, value = next(iter(candidates))
        fault = dict(memory=memory, kind="check" if bit >= DATA_BITS else "data", bit=bit, value=value)
    else:
        fault = dict(memory=memory, kind="unnamed", **unnamed)
    if words:
        fault["words"] = words
    return fault


def pattern(kind, first, count):
    values = range(first, first + count)
    return [i for i in values] if kind == "A" else [~i & 0xFFFF for i in values]


def word_samples(data):
    return [data >> (16 * sample) & 0xFFFF for sample in range(WORD_SAMPLES)]


def named_word(kind, samples):
    """The word whose pattern A or B samples these are, or None"""
    if kind not in ("A", "B") or len(samples) < WORD_SAMPLES:
        return None
    first = samples[0] if kind == "A" else ~samples[0] & 0xFFFF
    if first % WORD_SAMPLES or pattern(kind, first, WORD_SAMPLES) != samples:
        return None
    return first // WORD_SAMPLES


def wrong_word(kind, address, got, wanted):
    """Explain a word read back wrong: another word's samples name address lines, others inverted bits"""
    found = named_word(kind, got)
    if found is not None and found != address:
        return dict(memory="waveform", kind="address", lines=address_lines(address, found), at=address,
                    found=found)
    bits = [16 * sample + bit for sample, (a, b) in enumerate(zip(got, wanted)) for bit in range(16)
            if (a ^ b) >> bit & 1]
    return dict(memory="waveform", kind="inverted", at=address, bits=bits)


class ChannelTester:
    def __init__(self, port, index):
        self.port = port
        self.channel = Channel(port, index)
        self.index = index
        self.window = Window(port)

    def prepare(self):
        self.channel.stop()
        self.channel.clear_status()
        self.channel.set_trigger(0, "software")
        self.channel.set_trigger(1, "none")
        self.channel.set_idle(IDLE)
        self.channel.write_table({entry: 0 for entry in range(reg.TABLE_DEPTH)})

    def commit(self):
        result = self.channel.commit()
        if not result.passed:
            raise SelftestError(result.text)

    def counts(self):
        return (self.channel.read(reg.CHANNEL_CORRECTED_COUNT), self.channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT))

    def rise(self, before):
        return tuple((after - start) % (1 << 32) for start, after in zip(before, self.counts()))

    def arm(self):
        self.commit()
        self.channel.run()
        wait_for(self.port, lambda: self.channel.read(reg.CHANNEL_STATUS) & reg.CHANNEL_STATUS_ARMED_MASK,
                 ARM_LIMIT, "ARMED")

    def capture(self, words):
        """Play the committed table once and return the samples from the first one that is not idle"""
        self.arm()
        self.window.configure(self.index, start_on_event=True, depth=0)
        self.window.arm()
        software_trigger(self.port, [self.index])
        self.window.wait_done(WINDOW_LIMIT)
        entries = min(ENTRIES, words + LATENCY_ENTRIES)
        samples, markers = decode_window(self.window.read_words(0, entries * ENTRY_WORDS))
        self.channel.stop()

        # Take the odd outputs, which are the input samples delayed, with bit 0 from the marker
        played = [samples[j] & 0xFFFE | markers[j] for j in range(1, len(samples), 2)]
        start = next((index for index, sample in enumerate(played) if sample != IDLE), len(played))
        return played[start:]

    def play(self, first, words):
        """Play words from first once without a capture and return the rise of both SECDED counts"""
        self.channel.write_table({0: Entry(first, WORD_SAMPLES * words)})
        before = self.counts()
        self.arm()
        software_trigger(self.port, [self.index])
        idle = reg.CHANNEL_STATUS_ARMED_MASK | reg.CHANNEL_STATUS_PLAYING_MASK
        wait_for(self.port, lambda: not self.channel.read(reg.CHANNEL_STATUS) & idle, WINDOW_LIMIT, "end of play")
        self.channel.stop()
        return self.rise(before)


def align(played, expected):
    """Compare played samples from the first expected sample on; return (compared, first mismatch or None)"""
    try:
        start = played.index(expected[0])
    except ValueError:
        return 0, 0
    got = played[start:start + len(expected)]
    for index, (value, wanted) in enumerate(zip(got, expected)):
        if value != wanted:
            return index, index
    return len(got), None


def compare_words(kind, addresses, played, expected):
    """First fault of a capture whose words come from addresses, or None"""
    for position, address in enumerate(addresses):
        got = played[WORD_SAMPLES * position:WORD_SAMPLES * (position + 1)]
        wanted = expected[WORD_SAMPLES * position:WORD_SAMPLES * (position + 1)]
        if len(got) < WORD_SAMPLES:
            return dict(memory="waveform", kind="missing", words=(addresses[0], addresses[-1]),
                        captured=min(len(played), len(expected)), expected=len(expected))
        if got != wanted:
            return wrong_word(kind, address, got, wanted)
    return None


def search_block(tester, first, figures):
    """Name the stuck bit of the 16 words from first by probes played there"""
    def probe(data, flip):
        tester.channel.write_waveform(first, word_samples(data) * SEGMENT_WORDS)
        corrected, uncorrectable = tester.play(first, SEGMENT_WORDS)
        return None if uncorrectable else corrected > 0

    candidates, probes = find_stuck_bit(probe, ALL_STUCK)
    figures["probes"] = figures.get("probes", 0) + probes
    return candidates, probes


def count_fault(tester, first, words, rise, figures):
    """Fault of a play of clean words from first whose SECDED counts rose"""
    corrected, uncorrectable = rise
    span = (first, first + words - 1)
    if uncorrectable:
        return dict(memory="waveform", kind="uncorrectable", count=uncorrectable, words=span)

    # Narrow the rise to 16 words by playing halves again, then name the bit there
    while words > SEGMENT_WORDS:
        if words < 2 * SEGMENT_WORDS:
            if not tester.play(first, SEGMENT_WORDS)[0]:
                first += words - SEGMENT_WORDS
            words = SEGMENT_WORDS
            break
        half = words // 2
        if tester.play(first, half)[0]:
            words = half
        else:
            first, words = first + half, words - half
    candidates, probes = search_block(tester, first, figures)
    block = (first, first + SEGMENT_WORDS - 1)
    return stuck_fault("waveform", candidates, block if len(candidates) == 1 else span, count=corrected,
                       probes=probes)


def check_waveform_addresses(tester, figures):
    # Write every segment in increasing order, then chain the segments in the table
    segments = ADDRESS_SEGMENTS
    for start in segments:
        tester.channel.write_waveform(start, pattern("A", WORD_SAMPLES * start, WORD_SAMPLES * SEGMENT_WORDS))
    tester.channel.write_table({entry: Entry(start, WORD_SAMPLES * SEGMENT_WORDS,
                                             successor=entry + 1 if entry + 1 < len(segments) else END)
                                for entry, start in enumerate(segments)})

    # Play them back in one capture
    addresses = [start + offset for start in segments for offset in range(SEGMENT_WORDS)]
    expected = [sample for address in addresses for sample in pattern("A", WORD_SAMPLES * address, WORD_SAMPLES)]
    fault = compare_words("A", addresses, tester.capture(len(addresses)), expected)
    tester.channel.write_table({entry: 0 for entry in range(len(segments))})
    if fault is None:
        figures["address_lines"] = ADDRESS_BITS
    return fault


def play_words(tester, kind, first, count, expected, figures):
    """Play count words from word first in one capture, and judge the samples and then the SECDED counts"""
    tester.channel.write_table({0: Entry(first, WORD_SAMPLES * count)})
    before = tester.counts()
    played = tester.capture(count)
    rise = tester.rise(before)
    fault = compare_words(kind, list(range(first, first + count)), played, expected)
    if fault is None and any(rise):
        fault = count_fault(tester, first, count, rise, figures)
    return fault


def check_waveform_bits(tester, figures):
    samples = [sample for data in BIT_PATTERN for sample in word_samples(data)]
    checked = 0
    for first in BIT_BLOCKS:
        tester.channel.write_waveform(first, samples)
        fault = play_words(tester, None, first, len(BIT_PATTERN), samples, figures)
        if fault:
            return fault
        checked += SEGMENT_WORDS
    figures["bit_words"] = checked
    return None


def check_patterns(tester, words, figures):
    checked = 0
    for kind in ("A", "B"):
        samples = pattern(kind, 0, WORD_SAMPLES * words)
        tester.channel.write_waveform(0, samples)
        for first in range(0, words, CAPTURE_WORDS):
            count = min(CAPTURE_WORDS, words - first)
            expected = samples[WORD_SAMPLES * first:WORD_SAMPLES * (first + count)]
            fault = play_words(tester, kind, first, count, expected, figures)
            if fault:
                return fault
            checked += len(expected)
    figures["samples_checked"] = checked
    return None


def check_table_addresses(tester, figures):
    # Write pattern A under the walk and the entries in increasing order
    probes = TABLE_PROBES
    last_word = probes[-1] + SEGMENT_WORDS
    tester.channel.write_waveform(0, pattern("A", 0, WORD_SAMPLES * last_word))
    tester.channel.write_table({entry: Entry(entry, WORD_SAMPLES * SEGMENT_WORDS,
                                             successor=probes[position + 1] if position + 1 < len(probes) else END)
                                for position, entry in enumerate(probes)})

    # Play the walk and find the first segment that is not its entry's own
    segment = WORD_SAMPLES * SEGMENT_WORDS
    played = tester.capture(SEGMENT_WORDS * len(probes))
    fault = None
    for position, entry in enumerate(probes):
        got = played[segment * position:segment * (position + 1)]
        if got == pattern("A", WORD_SAMPLES * entry, segment):
            continue
        found = got[0] // WORD_SAMPLES if got and got[0] % WORD_SAMPLES == 0 else None
        if found is not None and found < reg.TABLE_DEPTH and got == pattern("A", got[0], segment):
            fault = dict(memory="table", kind="address", lines=address_lines(entry, found), at=entry, found=found)
        else:
            wrong = next((k for k, (a, b) in enumerate(zip(got, pattern("A", WORD_SAMPLES * entry, segment)))
                          if a != b), len(got))
            fault = dict(memory="table", kind="missing", entry=entry, sample=segment * position + wrong,
                         found=got[wrong] if wrong < len(got) else IDLE)
        break
    tester.channel.write_table({entry: 0 for entry in probes})
    if fault is None:
        figures["table_address_lines"] = TABLE_ADDRESS_BITS
    return fault


def check_table_bits(tester, figures):
    def probe(data, flip):
        tester.channel.inject(flip, table=True)
        tester.channel.write_table({0: data})
        result = tester.channel.commit()
        return result.reason == UNCORRECTABLE_REASON and result.entry == 0

    # Keep the stuck bits that agree with every test
    candidates = set(ALL_STUCK)
    failed = []
    for number, (data, flip) in enumerate(TABLE_TESTS, 1):
        shown = exposed(codeword(data), flip)
        if probe(data, flip):
            failed.append(number)
            candidates &= shown
        else:
            candidates -= shown
    fault = None
    if failed:
        candidates, probes = find_stuck_bit(probe, candidates, flip=True)
        figures["probes"] = figures.get("probes", 0) + probes
        fault = stuck_fault("table", candidates, tests=failed, probes=probes)
    else:
        figures["table_tests"] = len(TABLE_TESTS)
    tester.channel.write_table({0: 0})
    return fault


def check_inject(tester, figures):
    """One single-bit and one double-bit error, played once"""
    samples = pattern("A", 0, WORD_SAMPLES * INJECT_WORDS)
    tester.channel.write_waveform(0, samples)
    tester.channel.inject(SINGLE_BIT, wave=True)
    tester.channel.write_waveform(SINGLE_WORD, samples[4 * SINGLE_WORD:4 * SINGLE_WORD + 4])
    tester.channel.inject(DOUBLE_BITS[0], DOUBLE_BITS[1], wave=True)
    tester.channel.write_waveform(DOUBLE_WORD, samples[4 * DOUBLE_WORD:4 * DOUBLE_WORD + 4])
    tester.channel.write_table({0: Entry(0, WORD_SAMPLES * INJECT_WORDS)})

    corrected, uncorrectable = tester.counts()
    tester.channel.clear_status()
    played = tester.capture(INJECT_WORDS)
    status = tester.channel.read(reg.CHANNEL_STATUS)
    after = tester.counts()
    corrected, uncorrectable = after[0] - corrected, after[1] - uncorrectable
    figures.update(inject_corrected=corrected, inject_uncorrectable=uncorrectable,
                   inject_flagged=bool(status & reg.CHANNEL_STATUS_UNCORRECTABLE_MASK))

    # Compare all but the word with the double-bit error
    keep = [i for i in range(len(samples)) if i // 4 != DOUBLE_WORD]
    problems = []
    if played[:1] != samples[:1]:
        problems.append("injected segment not found in the window")
    elif len(played) < len(samples) or any(played[i] != samples[i] for i in keep):
        problems.append("samples around the injected words read back wrong")
    if corrected != 1:
        problems.append(f"single-bit error counted {corrected} times, expected 1")
    if uncorrectable != 1:
        problems.append(f"double-bit error counted {uncorrectable} times, expected 1")
    if not status & reg.CHANNEL_STATUS_UNCORRECTABLE_MASK:
        problems.append("STATUS shows no uncorrectable error")

    # Write the two words again without errors
    tester.channel.write_waveform(SINGLE_WORD, samples[4 * SINGLE_WORD:4 * SINGLE_WORD + 4])
    tester.channel.write_waveform(DOUBLE_WORD, samples[4 * DOUBLE_WORD:4 * DOUBLE_WORD + 4])
    tester.channel.clear_status()
    return dict(memory="waveform", kind="inject", detail=problems) if problems else None


def channel_line(index, figures):
    return (f"  channel {index}: {figures['address_lines']} waveform and {figures['table_address_lines']} table "
            f"address lines, {figures['bit_words']} bit-pattern words, {figures['table_tests']} table tests, "
            f"{figures['samples_checked']} samples of patterns A and B, single-bit error counted "
            f"{figures['inject_corrected']}, double-bit counted {figures['inject_uncorrectable']}")


def check_memory(port, step, channels, words, say):
    running = enable_channels(port, range(reg.CHANNELS))
    failed = []
    for index in channels:
        figures = {"probes": 0}
        step.figures[f"channel_{index}"] = figures
        if index not in running:
            figures["fault"] = dict(memory="waveform", kind="error", detail="clock does not run")
        else:
            tester = ChannelTester(port, index)
            figures["corrected_start"], figures["uncorrectable_start"] = tester.counts()
            checks = (("waveform", check_waveform_addresses), ("waveform", check_waveform_bits),
                      ("waveform", lambda tester, figures: check_patterns(tester, words, figures)),
                      ("table", check_table_addresses), ("table", check_table_bits), ("waveform", check_inject))
            memory = "waveform"
            try:
                tester.prepare()
                for memory, check in checks:
                    fault = check(tester, figures)
                    if fault:
                        figures["fault"] = fault
                        break
                tester.channel.set_idle(0)
            except Exception as error:
                figures["fault"] = dict(memory=memory, kind="error", detail=str(error))
                try:
                    tester.channel.stop()
                except Exception:
                    pass
        fault = figures.get("fault")
        if fault:
            fault["text"] = fault_text(index, fault)
            failed.append(fault["text"])
        if say:
            say(f"  {fault['text']}" if fault else channel_line(index, figures))
    step.passed = not failed
    if not failed:
        step.text = (f"channels {' '.join(map(str, channels))}: address lines, data and check bits of the "
                     f"waveform memory and the sequence table, waveform words 0 to {words - 1} in patterns A "
                     f"and B, INJECT single and double")
    else:
        step.text = "; ".join(failed) + ", later checks of a failed channel not run"


# Step 5: DAC test patterns

def check_dac_words(words, mode, constant=None):
    """Check captured DAC words of the simulation: the ramp rises by 1 per sample, the constant holds"""
    samples_a = [s for word in words for s in word[2]]
    samples_b = [s for word in words for s in word[4]]
    if mode == "ramp":
        steps = [(b - a) % (1 << 14) for a, b in zip(samples_a, samples_a[1:])]
        return samples_a == samples_b and all(step == 1 for step in steps)
    return all(s == constant for s in samples_a + samples_b)


def check_dac(port, step, hold):
    saved = port.read_word(reg.DAC_CONTROL)
    routing = saved & ~reg.DAC_CONTROL_MODE_MASK
    transport = port.transport
    simulated = hasattr(transport, "start_dac_capture")
    problems = []
    shown = []
    plans = [("ramp", reg.DAC_CONTROL_MODE_RAMP, None)]
    plans += [("constant", reg.DAC_CONTROL_MODE_CONSTANT, value) for value in DAC_PATTERNS]
    try:
        for name, mode, value in plans:
            if value is not None:
                port.write_word(reg.DAC_PATTERN, value)
            control = routing | mode << reg.DAC_CONTROL_MODE_SHIFT
            port.write_word(reg.DAC_CONTROL, control)
            back = port.read_word(reg.DAC_CONTROL)
            pattern_back = port.read_word(reg.DAC_PATTERN)
            label = name if value is None else f"constant 0x{value:04x}"
            if back != control or (value is not None and pattern_back != value):
                problems.append(f"{label}: DAC_CONTROL 0x{back:08x}, DAC_PATTERN 0x{pattern_back:04x} read back")

            # Let the pattern settle, then hold it for the DAC board's checker
            transport.wait(1e-6)
            if simulated:
                transport.start_dac_capture()
            transport.wait(hold)
            if simulated:
                words = transport.stop_dac_capture()
                step.figures[f"{label}_words"] = len(words)
                if not words or not check_dac_words(words, name, value):
                    problems.append(f"{label}: the DAC board model saw another pattern")
            shown.append(label)
    finally:
        port.write_word(reg.DAC_CONTROL, saved)
    step.figures["hold"] = hold
    step.passed = not problems
    step.text = f"{', '.join(shown)} held {duration(hold)} each, DAC_CONTROL restored to 0x{saved:08x}"
    if simulated:
        step.text += f", {sum(v for k, v in step.figures.items() if k.endswith('_words'))} DAC words checked"
    if problems:
        step.text += ": " + "; ".join(problems)


# Step 6: short playback through the splice check

def playback_sequence(channels):
    data = dict(PLAYBACK, channels=[item for item in PLAYBACK["channels"] if item["channel"] in channels])
    return parse_sequence(data)


def check_playback(port, step, channels, say):
    from .check import check_sequence

    report = check_sequence(port, playback_sequence(channels), runs=len(channels) + PLAYBACK_SPARE_RUNS,
                            progress=(lambda text: say("  " + text)) if say else None)
    step.figures.update(checkable=report.checkable, summary=report.summary, lines=list(report.lines()))
    step.passed = bool(report.passed and report.checkable)
    step.text = report.summary if report.checkable else f"not checkable: {report.summary}"


def run_selftest(port, reader=None, hold=HOLD, channels=tuple(range(reg.CHANNELS)),
                 memory_words=reg.CHANNEL_WAVE_LENGTH, progress=None):
    """Run the bring-up steps in order; progress, when given, takes each line as it is made"""
    if not 64 <= memory_words <= reg.CHANNEL_WAVE_LENGTH:
        raise ValueError(f"memory_words {memory_words} outside 64 to {reg.CHANNEL_WAVE_LENGTH}")
    reader = reader or TraceReader(port)
    channels = list(channels)
    report = SelftestReport([Step(name) for name in STEPS])
    actions = {
        "link": lambda step: check_link(port, step),
        "clocks": lambda step: check_clocks(port, step),
        "training": lambda step: check_training(reader, step),
        "memory": lambda step: check_memory(port, step, channels, memory_words, progress),
        "dac": lambda step: check_dac(port, step, hold),
        "playback": lambda step: check_playback(port, step, channels, progress),
    }
    for position, step in enumerate(report.steps):
        try:
            actions[step.name](step)
        except Exception as error:
            step.passed = False
            step.text = f"{type(error).__name__}: {error}"
        if progress:
            progress(step.line())

        # Stop at a failed step that a later step needs
        later = STEPS[position + 1:]
        if not step.passed and any(step.name in NEEDS[name] for name in later):
            break
    return report
