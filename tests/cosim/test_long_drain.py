"""Long drain with eye checks while the data eye moves"""

import math
import os
import re
import subprocess
import sys

import pytest

from holm_awg import registers as reg
from holm_awg.simulation import SimulationTransport
from holm_awg.trace import EYE_MARGIN

import expected as ex
from scenario import BUILD_RUNS, CASES, ROOT, Playback, say

# Pin 0 edges every 17 cycles, the worst legal record rate
PERIOD = 17
FIRST = 20
CYCLES = 20000

# Records of one checked batch, so that one drain makes several checks
BATCH = 2048

# Eye position at power-up, where training gives the run 76 to 124 and the setting 100
START_SHIFT = -0.85

# Eye position in ns from the moment the host has received a number of records. The second batch sees six
# steps of 0.15 ns, 0.9 ns in all, which take the eye past the setting that the first check chose.
MOVES = ((700, -0.75), (1400, -0.65),
         (2300, -0.5), (2600, -0.35), (2900, -0.2), (3200, -0.05), (3500, 0.1), (3800, 0.25),
         (6600, 0.35), (7300, 0.45))


class EyeMoves:
    """Moves the eye between two trace read frames once the host has received enough records

    Trace reads are never made inside a retrain, so no training sweep sees
    two eye positions. The count includes records that are later discarded.
    """

    def __init__(self, reader, transport, moves):
        self.transport = transport
        self.moves = list(moves)
        self.received = 0
        self.made = []
        self.read_trace = reader.port.read_trace
        reader.port.read_trace = self

    def __call__(self, count):
        records = self.read_trace(count)
        self.received += len(records)
        while self.moves and self.received >= self.moves[0][0]:
            _, shift = self.moves.pop(0)
            self.transport.move_eye(shift)
            self.made.append((self.received, shift))
            say(f"eye moved to {shift:+.2f} ns after {self.received} records received, at "
                f"{self.transport.time * 1e6:.1f} us")
        return records


def drain_with_moves(harness, name, eye_check):
    """Play the worst rate, read while the channels play and the eye moves, then drain the rest"""
    directory = BUILD_RUNS / name
    transport = SimulationTransport(directory, binary=harness, arguments=[f"+hram_eye_shift_ns={START_SHIFT}"])
    say(f"{name}: powered up at {transport.time * 1e6:.1f} us, eye check {'on' if eye_check else 'off'}, "
        f"files in {directory}")
    try:
        pulses = {0: list(range(FIRST, CYCLES, PERIOD))}
        run = Playback(transport, "worst_rate.json", pulses, CYCLES, (0, 1), directory)
        run.bring_up()
        run.load()
        dropped_before = run.port.read(reg.TRACE_DROPPED, reg.TRACE_DROPPED_LENGTH)
        run.start()
        reader = run.reader
        reader.eye_check = eye_check
        reader.batch = BATCH
        trace_start = run.trace_start()
        ring_resets = reader.ring_resets
        moves = EyeMoves(reader, transport, MOVES)

        # Read while the channels write, acknowledging each whole batch
        while run.model_cycle() < CYCLES:
            reader.read_records(255)
            if len(reader.pending) >= BATCH:
                reader.validate()
        say(f"{len(reader.records)} records kept while the channels play, {moves.received} received, "
            f"at {transport.time * 1e6:.1f} us")

        # Drain the backlog once capture stops
        run.end_play()
        reader.drain()
        dropped_after = reader.dropped()
        say(f"drained {len(reader.records)} records at {transport.time * 1e6:.1f} us, {reader.checks} eye checks, "
            f"{reader.rereads} batches read again ({reader.reread_records} records), {reader.unchecked} released "
            f"without a check, {len(reader.retrains)} retrains")

        # Run the model to the cycle before the write that stopped capture
        horizon = run.capture_stop()
        case = ex.model_case(run.sequence, pulses, horizon, (0, 1), trace_start)
        model_dir = ex.run_model(case, directory / "model_run")
        faults = transport.faults()
    finally:
        transport.close()
    return {"run": run, "reader": reader, "moves": moves, "model": model_dir, "faults": faults,
            "trace_start": trace_start, "horizon": horizon, "ring_resets": reader.ring_resets - ring_resets,
            "dropped": [(after - before) % (1 << 32) for before, after in zip(dropped_before, dropped_after)]}


def checks_of(reader):
    """The setting in use before each retrain after the first, with the run that the retrain found"""
    found = []
    for before, after in zip(reader.retrains, reader.retrains[1:]):
        found.append((before.capture["setting"], after.capture["first_setting"], after.capture["last_setting"],
                      after.capture["setting"]))
    return found


def differences(received, expected):
    return [index for index, (got, want) in enumerate(zip(received, expected)) if got != want]


@pytest.fixture(scope="module")
def checked(harness):
    return drain_with_moves(harness, "long_drain_checked", True)


@pytest.fixture(scope="module")
def unchecked(harness):
    return drain_with_moves(harness, "long_drain_unchecked", False)


def test_a_move_leaves_the_setting_outside_the_eye(checked):
    reader = checked["reader"]
    assert [shift for _, shift in checked["moves"].made] == [shift for _, shift in MOVES]
    assert all(result.passed and not result.capture_restarted for result in reader.retrains)
    assert (reader.read_timeouts, checked["ring_resets"], checked["faults"]) == (0, 0, [])

    # Each retrain after the first is a check of the setting that the one before chose
    outside = []
    judged = []
    for old, first, last, new in checks_of(reader):
        kept = first + EYE_MARGIN <= old <= last - EYE_MARGIN
        judged.append(kept)
        if not first <= old <= last:
            outside.append(old)
        say(f"check: setting {old} in use, run {first} to {last}, {'kept' if kept else 'read again'}, "
            f"new setting {new}")
    assert outside, "no move left the setting in use outside the run of the next check"
    assert judged.count(False) == reader.rereads


def test_drain_equals_the_model_with_no_drop(checked):
    reader = checked["reader"]
    expected = ex.model_records(checked["model"])
    say(f"{len(reader.records)} records read, the model stores {len(expected)}")
    assert len(reader.records) == len(expected)
    assert ex.compare_records(reader.records, expected) == []

    # Every event of the capture, decoded by the reader
    events = [(e.cycle, e.channel, e.code, e.entry, e.offset, e.ecc, e.condition) for e in reader.events]
    model = [e for e in ex.model_events(checked["model"]) if checked["trace_start"] <= e[0] < checked["horizon"]]
    assert ex.compare_events(events, model) == []

    say(f"TRACE_DROPPED rise per channel {checked['dropped']}, retrains {reader.retrain_dropped()}")
    assert checked["dropped"] == [0] * 4
    assert reader.retrain_dropped() == [0] * 4


def test_eye_checks_are_counted(checked):
    reader = checked["reader"]
    batches = math.ceil(len(reader.records) / BATCH)
    assert reader.rereads >= 1
    assert reader.checks == batches + reader.rereads
    assert reader.reread_records == BATCH * reader.rereads
    assert (reader.unchecked, list(reader.unchecked_ranges)) == (0, [])
    assert len(reader.retrains) == 1 + reader.checks


def test_without_the_check_the_drain_differs_from_the_model(unchecked):
    reader = unchecked["reader"]
    expected = ex.model_records(unchecked["model"])
    wrong = differences(reader.records, expected)
    say(f"eye check off: {len(reader.records)} records read, the model stores {len(expected)}, {len(wrong)} "
        f"differ, the first at record {wrong[0] if wrong else None}")
    assert (reader.checks, reader.rereads, len(reader.retrains)) == (0, 0, 1)
    assert len(reader.records) == len(expected)
    assert unchecked["dropped"] == [0] * 4
    assert wrong, "the eye moved past the setting, yet every record equals the model's"
    assert wrong[0] >= BATCH


def test_program_drain_reports_eye_checks(harness):
    """The bench program's drain checks each batch and prints its counts, and --no-eye-check turns that off"""
    directory = BUILD_RUNS / "program_drain"
    directory.mkdir(parents=True, exist_ok=True)
    commands = "\n".join([
        f"load {CASES / 'worst_rate.json'}", "run", "pulse 0", "wait 100us", "stop",
        f"drain {directory / 'checked.txt'} --batch 256",
        "run", "pulse 0", "wait 50us", "stop",
        f"drain {directory / 'unchecked.txt'} --batch 256 --no-eye-check",
    ])
    command = [sys.executable, "-m", "holm_awg", "--sim", "--sim-binary", str(harness), "--sim-dir", str(directory),
               "shell"]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
    result = subprocess.run(command, cwd=ROOT, input=commands, capture_output=True, text=True, env=environment,
                            timeout=600)
    output = (result.stdout + result.stderr).splitlines()
    for line in output:
        say(f"program: {line}")
    assert result.returncode == 0

    drained = [int(re.match(r"drained (\d+) records", line).group(1)) for line in output
               if line.startswith("drained ")]
    assert len(drained) == 2 and min(drained) > 256
    checks = [line for line in output if line.startswith("eye checks")]
    assert checks == [
        f"eye checks {math.ceil(drained[0] / 256)}, batches read again 0 (0 records), "
        "records released without a check 0",
        "eye checks 0, batches read again 0 (0 records), records released without a check 0"]
    assert [line for line in output if line.startswith("read capture retrains")] == [
        f"read capture retrains {count}, records dropped in them, channels 0 to 3: 0 0 0 0"
        for count in (math.ceil(drained[0] / 256), 0)]
