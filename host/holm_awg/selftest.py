"""Bring-up self-test"""

from dataclasses import dataclass, field

from . import registers as reg
from .channels import END, Channel, Entry, enable_channels, software_trigger
from .procedures import retrain_capture
from .sequence import parse_sequence
from .status import decode, host_counters
from .trace import TraceReader
from .window import ENTRIES, ENTRY_SAMPLES, ENTRY_WORDS, Window, decode_window

HOLD = 1.0
SCRATCH_PATTERNS = [0x00000000, 0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A] + [1 << bit for bit in range(32)]
LINK_READS = 32
STARTUP_ATTEMPTS = range(1, 8)

# Idle sample outside both memory patterns, so that the first played sample can be found
IDLE = 0x7FFE

# Waveform words played per window capture, leaving room for the start latency
CAPTURE_WORDS = 1920

# Sequence table walk: entry e plays from word 14e, 64 to 76 samples, and the
# captures start at entry 0 with successor 1, 100 and 200
TABLE_STRIDE = 14
TABLE_STARTS = (1, 100, 200)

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

def check_training(reader, step):
    capturing = reader.port.read_word(reg.TRACE_CONTROL) & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK
    result = retrain_capture(reader, restart=bool(capturing))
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
    step.passed = not capture["no_edge"]
    step.text = (f"retrain passed after {result.attempts} attempt(s): first passing setting {first}, "
                 f"last {last}, chosen {capture['setting']}, trainings {capture['trainings']}")
    if capture["no_edge"]:
        step.text += ": all 32 settings passed, no edge of the eye found"


# Step 4: waveform memory and sequence table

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
            raise SelftestError(f"channel {self.index} {result.text}")

    def play(self, entries=ENTRIES):
        """RUN, start a window on the start event, trigger by software and return the played samples"""
        self.commit()
        self.channel.run()
        wait_for(self.port, lambda: self.channel.read(reg.CHANNEL_STATUS) & reg.CHANNEL_STATUS_ARMED_MASK,
                 ARM_LIMIT, f"channel {self.index} ARMED")
        self.window.configure(self.index, start_on_event=True, depth=0)
        self.window.arm()
        software_trigger(self.port, [self.index])
        self.window.wait_done(WINDOW_LIMIT)
        samples, markers = decode_window(self.window.read_words(0, entries * ENTRY_WORDS))
        self.channel.stop()

        # Take the odd outputs, which are the input samples delayed, with bit 0 from the marker
        return [samples[j] & 0xFFFE | markers[j] for j in range(1, len(samples), 2)]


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


def pattern(kind, first, count):
    values = range(first, first + count)
    return [i for i in values] if kind == "A" else [~i & 0xFFFF for i in values]


def check_waveform(tester, words, figures):
    problems = []
    for kind in ("A", "B"):
        samples = pattern(kind, 0, 4 * words)
        tester.channel.write_waveform(0, samples)
        for first in range(0, words, CAPTURE_WORDS):
            count = min(CAPTURE_WORDS, words - first)
            tester.channel.write_table({0: Entry(first, 4 * count)})
            expected = samples[4 * first:4 * (first + count)]
            compared, wrong = align(tester.play(min(ENTRIES, count + 64)), expected)
            figures["samples_checked"] = figures.get("samples_checked", 0) + compared
            if wrong is not None:
                address = 4 * first + wrong
                problems.append(f"pattern {kind} wrong at sample {address} (word {address // 4})")
                break
            if compared < len(expected):
                problems.append(f"pattern {kind} words {first} to {first + count - 1}: only {compared} of "
                                f"{len(expected)} samples captured")
                break
        corrected = tester.channel.read(reg.CHANNEL_CORRECTED_COUNT)
        uncorrectable = tester.channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT)
        if corrected != figures["corrected_start"] or uncorrectable != figures["uncorrectable_start"]:
            problems.append(f"pattern {kind} played with SECDED counts {corrected} corrected and "
                            f"{uncorrectable} uncorrectable, from {figures['corrected_start']} and "
                            f"{figures['uncorrectable_start']}")
        if problems:
            break
    return problems


def table_entry(entry):
    successor = entry + 1 if entry + 1 < reg.TABLE_DEPTH else END
    return Entry(TABLE_STRIDE * entry, 64 + 4 * (entry % 4), successor=successor)


def check_table(tester, figures):
    entries = {entry: table_entry(entry) for entry in range(reg.TABLE_DEPTH)}
    tester.channel.write_waveform(0, pattern("A", 0, 4 * (TABLE_STRIDE * reg.TABLE_DEPTH + 19)))
    tester.channel.write_table(entries)
    covered = set()
    problems = []
    for start in TABLE_STARTS:
        tester.channel.write_table({0: Entry(0, 64, successor=start)})
        order = [0] + list(range(start, reg.TABLE_DEPTH))
        expected, ends = [], []
        for entry in order:
            item = entries[entry] if entry else Entry(0, 64)
            expected += pattern("A", 4 * item.start_word, item.length)
            ends.append((len(expected), entry))
        compared, wrong = align(tester.play(), expected)
        if wrong is not None:
            entry = next(e for end, e in ends if end > wrong)
            problems.append(f"table walk from entry {start}: sample {wrong} wrong, in entry {entry}")
            break
        covered |= {entry for end, entry in ends if end <= compared}
    missing = [entry for entry in range(reg.TABLE_DEPTH) if entry not in covered]
    figures["table_entries_checked"] = len(covered)
    if missing and not problems:
        problems.append(f"{len(missing)} table entries not reached by the captures, first {missing[0]}")
    return problems


def check_inject(tester, figures):
    """One single-bit and one double-bit error, played once"""
    samples = pattern("A", 0, 4 * INJECT_WORDS)
    tester.channel.write_waveform(0, samples)
    tester.channel.inject(SINGLE_BIT, wave=True)
    tester.channel.write_waveform(SINGLE_WORD, samples[4 * SINGLE_WORD:4 * SINGLE_WORD + 4])
    tester.channel.inject(DOUBLE_BITS[0], DOUBLE_BITS[1], wave=True)
    tester.channel.write_waveform(DOUBLE_WORD, samples[4 * DOUBLE_WORD:4 * DOUBLE_WORD + 4])
    tester.channel.write_table({0: Entry(0, 4 * INJECT_WORDS)})

    corrected = tester.channel.read(reg.CHANNEL_CORRECTED_COUNT)
    uncorrectable = tester.channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT)
    tester.channel.clear_status()
    played = tester.play(64)
    status = tester.channel.read(reg.CHANNEL_STATUS)
    corrected = tester.channel.read(reg.CHANNEL_CORRECTED_COUNT) - corrected
    uncorrectable = tester.channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT) - uncorrectable
    figures.update(inject_corrected=corrected, inject_uncorrectable=uncorrectable,
                   inject_flagged=bool(status & reg.CHANNEL_STATUS_UNCORRECTABLE_MASK))

    # Compare all but the word with the double-bit error
    keep = [i for i in range(len(samples)) if i // 4 != DOUBLE_WORD]
    problems = []
    try:
        start = played.index(samples[0])
        got = played[start:start + len(samples)]
        if len(got) < len(samples) or any(got[i] != samples[i] for i in keep):
            problems.append("samples around the injected words read back wrong")
    except ValueError:
        problems.append("injected segment not found in the window")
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
    return problems


def check_memory(port, step, channels, words, say):
    running = enable_channels(port, range(reg.CHANNELS))
    failed = []
    for index in channels:
        figures = {}
        step.figures[f"channel_{index}"] = figures
        if index not in running:
            failed.append(f"channel {index} clock does not run")
            continue
        tester = ChannelTester(port, index)
        figures["corrected_start"] = tester.channel.read(reg.CHANNEL_CORRECTED_COUNT)
        figures["uncorrectable_start"] = tester.channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT)
        try:
            tester.prepare()
            problems = check_waveform(tester, words, figures)
            problems = problems or check_table(tester, figures)
            problems = problems or check_inject(tester, figures)
            tester.channel.set_idle(0)
        except Exception as error:
            problems = [str(error)]
            try:
                tester.channel.stop()
            except Exception:
                pass
        if say:
            injected = ("INJECT not reached" if "inject_corrected" not in figures else
                        f"single-bit error counted {figures['inject_corrected']}, "
                        f"double-bit counted {figures.get('inject_uncorrectable')}")
            say(f"  channel {index}: {figures.get('samples_checked', 0)} samples, "
                f"{figures.get('table_entries_checked', 0)} table entries, {injected}"
                + (f": {problems[0]}" if problems else ""))
        failed += [f"channel {index}: {problem}" for problem in problems]
    step.passed = not failed
    if not failed:
        step.text = (f"channels {' '.join(map(str, channels))}: waveform words 0 to {words - 1} in patterns A and "
                     f"B, {reg.TABLE_DEPTH} table entries, INJECT single and double")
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
