"""Long drain with read capture retrains and a moving data eye"""

import os
import subprocess
import sys

import pytest

from holm_awg import registers as reg
from holm_awg.simulation import SimulationTransport
from holm_awg.trace import BATCH

import expected as ex
from scenario import BUILD_RUNS, ROOT, Playback, say

sys.path.insert(0, str(ROOT / "tb"))
from trace_check import derive, drop_list, first_difference  # noqa: E402

sys.path.insert(0, str(ROOT / "model"))
from awg.sequencer import Event  # noqa: E402

# Pin 0 edges every 17 cycles, the worst legal record rate, which fills the 1,024-record FIFO in 54 us, less
# than a retrain takes, so every retrain drops records
PERIOD = 17
FIRST = 20

# The eye starts 0.5 ns early (passing run 0 to 48, setting 24) and moves to 0.15 ns (run 0 to 20, setting 8)
# and then to 0.55 ns (run 0 to 4, setting 0), each time past the setting in use
START_SHIFT = -0.5
SHIFTS = (0.15, 0.55)

# Retrain interval of the reader, and the time between eye moves
INTERVAL = 150e-6

# Cycles of play: the first retrain, two intervals and reads after the last retrain
CYCLES = 20000

# Cycles after a retrain ends in which a record still waiting for the FIFO may be dropped
RETRAIN_TAIL = 64


class EyeDrift:
    """Moves the eye by the next shift whenever INTERVAL has passed since the last retrain or move

    It runs in the reader's own retrain check. When the reader retrains there, the eye moves once
    HRAM_RETRAIN has been accepted, which stops the ring's reads, and otherwise it moves as the check
    returns, so a reader without retrains reads on at the old setting. It also dates every retrain in
    core cycles.

    A move made before HRAM_RETRAIN is accepted lets the ring read ahead at the old setting during the
    first steps of the retrain procedure, and the model returns those records inverted.
    """

    def __init__(self, reader, transport, shifts, interval):
        self.reader = reader
        self.transport = transport
        self.shifts = list(shifts)
        self.interval = interval
        self.check = reader.keep_trained
        self.write_word = reader.port.write_word
        self.armed = None
        self.last_move = None
        self.moves = []

        # Date the retrains made before this point, at the reader's first resynchronization, where
        # nothing was written, so that this list pairs with the reader's
        self.retrains = [(transport.cycle, transport.cycle)] * len(reader.retrains)
        reader.keep_trained = self
        reader.port.write_word = self.write

    def move(self):
        shift, self.armed = self.armed, None
        self.transport.move_eye(shift)
        self.last_move = self.reader.now()
        self.moves.append((self.transport.cycle, shift))
        say(f"eye moved to {shift:+.2f} ns at {self.transport.time * 1e6:.1f} us")

    def write(self, address, value, check=True):
        accepted = self.write_word(address, value, check)
        if address == reg.HRAM_RETRAIN and accepted and self.armed is not None:
            self.move()
        return accepted

    def __call__(self):
        reader = self.reader
        anchors = [t for t in (reader.last_retrain, self.last_move) if t is not None]
        if self.shifts and anchors and reader.now() - max(anchors) >= self.interval:
            self.armed = self.shifts.pop(0)
        count = len(reader.retrains)
        started = self.transport.cycle
        try:
            return self.check()
        finally:
            if self.armed is not None:
                self.move()
            if len(reader.retrains) > count:
                result = reader.retrains[-1]
                capture = result.capture or {}
                self.retrains.append((started, self.transport.cycle))
                verdict = "passed" if result.passed else "FAILED"
                say(f"retrain {count + 1} {verdict} at {self.transport.time * 1e6:.1f} us: "
                    f"run {capture.get('first_setting')} to {capture.get('last_setting')}, setting "
                    f"{capture.get('setting')}, dropped {result.dropped}")


def drain_with_drift(harness, name, retrain_interval):
    directory = BUILD_RUNS / name
    transport = SimulationTransport(directory, binary=harness, arguments=[f"+hram_eye_shift_ns={START_SHIFT}"])
    say(f"{name}: powered up at {transport.time * 1e6:.1f} us, files in {directory}")
    try:
        pulses = {0: list(range(FIRST, CYCLES, PERIOD))}
        run = Playback(transport, "worst_rate.json", pulses, CYCLES, (0, 1), directory)
        run.bring_up()
        run.load()
        dropped_before = run.port.read(reg.TRACE_DROPPED, reg.TRACE_DROPPED_LENGTH)
        run.start()
        reader = run.reader
        trace_start = run.trace_start()

        # The first resynchronization finds the ring reset of power-up
        ring_resets = reader.ring_resets
        reader.retrain_interval = retrain_interval
        drift = EyeDrift(reader, transport, SHIFTS, INTERVAL)

        # Read while the channels write, then drain the backlog once capture stops
        while run.model_cycle() < CYCLES:
            reader.read_records(255)
            if len(reader.pending) >= BATCH:
                reader.validate()
        reader.validate()
        say(f"{len(reader.records)} records read while the channels play, at {transport.time * 1e6:.1f} us")
        run.end_play()
        reader.drain()
        dropped_after = reader.dropped()
        say(f"drained {len(reader.records)} records at {transport.time * 1e6:.1f} us, {len(reader.retrains)} "
            f"retrains, read time-outs {reader.read_timeouts}, ring resets {reader.ring_resets}")

        # Run the model to the cycle before the write that stopped capture
        stops = [cycle for cycle, address, data, _ in transport.bus_writes()
                 if address == reg.TRACE_CONTROL and not data & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK]
        horizon = stops[-1] - run.origin
        case = ex.model_case(run.sequence, pulses, horizon, (0, 1), trace_start)
        model_dir = ex.run_model(case, directory / "plain")
        faults = transport.faults()
    finally:
        transport.close()
    return {"run": run, "drift": drift, "case": case, "model": model_dir, "horizon": horizon, "faults": faults,
            "ring_resets": reader.ring_resets - ring_resets,
            "dropped": [(after - before) % (1 << 32) for before, after in zip(dropped_before, dropped_after)]}


def derive_drops(result):
    """The offered records that the ring must have dropped to hold what was read, by the model's record rules"""
    run = result["run"]
    trace_start = result["case"]["trace_start"]
    items = [(Event(channel, cycle, code, entry, offset, ecc, condition), trace_start, False)
             for cycle, channel, code, entry, offset, ecc, condition in ex.model_events(result["model"])]
    records = dict(enumerate(run.reader.records))
    found = derive(items, records, True, len(records))
    assert found, first_difference(0, items, records)
    return drop_list(found[0].drops), items


def record_cycles(items, case, drops):
    """Core cycle of the event behind every offered record, in write order"""
    cycles = []
    pending = [True] * 4
    last_upper = [None] * 4
    trace_start = case["trace_start"]
    for event, _, _ in sorted(items, key=lambda item: (item[0].cycle, item[0].channel)):
        timestamp = event.cycle - trace_start
        if timestamp < 0:
            continue
        if pending[event.channel] or last_upper[event.channel] != timestamp >> 12:
            lost = len(cycles) in drops
            cycles.append(event.cycle)
            if not lost:
                pending[event.channel] = False
        else:
            lost = False
        lost = lost or len(cycles) in drops
        cycles.append(event.cycle)
        if lost:
            pending = [True] * 4
        else:
            last_upper[event.channel] = timestamp >> 12
    return cycles


@pytest.fixture(scope="module")
def drained(harness):
    return drain_with_drift(harness, "long_drain", INTERVAL)


def test_retrains_follow_the_eye(drained):
    drift = drained["drift"]
    retrains = drained["run"].reader.retrains
    assert len(retrains) >= 1 + len(SHIFTS), f"{len(retrains)} retrains"
    assert all(result.passed and not result.capture_restarted for result in retrains)
    assert [shift for _, shift in drift.moves] == list(SHIFTS)

    # Each move leaves the setting in use outside the new passing run, and the next retrain finds it
    for cycle, shift in drift.moves:
        before = [result for (_, end), result in zip(drift.retrains, retrains) if end < cycle]
        after = [result for (_, end), result in zip(drift.retrains, retrains) if end >= cycle]
        old = before[-1].capture["setting"]
        new = after[0].capture
        say(f"move to {shift:+.2f} ns: setting {old} in use, retrain found run {new['first_setting']} to "
            f"{new['last_setting']} and chose {new['setting']}")
        assert not new["first_setting"] <= old <= new["last_setting"]
    reader = drained["run"].reader
    assert (reader.read_timeouts, drained["ring_resets"]) == (0, 0)
    assert drained["faults"] == []


def test_ring_equals_model_with_every_drop_counted(drained):
    run = drained["run"]
    drops, items = derive_drops(drained)
    case = dict(drained["case"], dropped_records=drops)
    model_dir = ex.run_model(case, BUILD_RUNS / "long_drain" / "drops")
    expected = ex.model_records(model_dir)
    say(f"{len(run.reader.records)} records read, the model stores {len(expected)} with {len(drops)} dropped")
    assert len(run.reader.records) == len(expected)
    assert ex.compare_records(run.reader.records, expected) == []

    # The model's missing records, TRACE_DROPPED and the retrains' counts agree channel by channel
    missing = [0] * 4
    for line in (model_dir / "trace.txt").read_text().splitlines():
        word, stored = line.split()
        if stored == "0":
            missing[int(word, 16) >> 29 & 3] += 1
    retrain_dropped = run.reader.retrain_dropped()
    say(f"dropped per channel: model {missing}, TRACE_DROPPED {drained['dropped']}, retrains {retrain_dropped}")
    assert sum(missing) > 0, "no record was dropped, so the counts are not tested"
    assert missing == drained["dropped"] == retrain_dropped

    # Every drop falls inside a retrain
    cycles = record_cycles(items, case, set(drops))
    windows = [(start - run.origin, end - run.origin + RETRAIN_TAIL) for start, end in drained["drift"].retrains]
    outside = [attempt for attempt in drops if not any(first <= cycles[attempt] <= last for first, last in windows)]
    assert outside == [], f"drops outside the retrains, first offered record {outside[:1]}"


def test_program_drain_reports_retrains(harness):
    """The bench program's drain retrains first, then once the interval has passed, and prints each drain's retrains"""
    directory = BUILD_RUNS / "program_drain"
    directory.mkdir(parents=True, exist_ok=True)
    # The third drain starts about 40 us after the second, whose idle checks wait 20 us each
    commands = "\n".join([f"drain {directory / 'first.txt'} --retrain-interval 100us", "wait 100us",
                          f"drain {directory / 'second.txt'}", f"drain {directory / 'third.txt'}"])
    command = [sys.executable, "-m", "holm_awg", "--sim", "--sim-binary", str(harness), "--sim-dir", str(directory),
               "shell"]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
    result = subprocess.run(command, cwd=ROOT, input=commands, capture_output=True, text=True, env=environment,
                            timeout=600)
    output = (result.stdout + result.stderr).splitlines()
    for line in output:
        say(f"program: {line}")
    assert result.returncode == 0
    assert [line for line in output if line.startswith("read capture retrains")] == [
        f"read capture retrains {count}, records dropped in them, channels 0 to 3: 0 0 0 0" for count in (1, 1, 0)]
