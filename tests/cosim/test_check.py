"""Splice check on the co-simulation"""

import json
import os
import re
import subprocess
import sys
import time

import pytest

from holm_awg import registers as reg
from holm_awg.check import CheckArgumentError, check_sequence
from holm_awg.frames import Opcode
from holm_awg.port import HostPort
from holm_awg.sequence import load_sequence
from holm_awg.simulation import SimulationTransport
from holm_awg.transport import Transport

import planted
from scenario import BUILD_RUNS, CASES, ROOT, edges, say
from test_review_rows import BenchTransport

FULL = os.environ.get("COSIM_FULL") == "1"

# Pin 0 and pin 1 edges that start channel 0 of the residue case once it is armed, in trace timestamps
RESIDUE_PULSES = {"0": list(range(400, 6000, 310)), "1": list(range(555, 6000, 310))}

# Pin 0 edges mostly 17 cycles apart, with gaps of 23 and 40 cycles that cut passes at other positions
JUMP_GAPS = [17, 17, 17, 17, 23, 17, 17, 40, 17, 23]


JUMP_PULSES = {"0": edges(400, 6000, JUMP_GAPS)}

# The worst legal record rate: every channel cut every 17 cycles
WORST_PULSES = {"0": edges(300, 8000, [17])}


# Drain line of a run, from the counts of the run's trace reader
DRAIN = re.compile(r"run (\d+) drain eye checks (\d+), batches read again (\d+) \((\d+) records\), "
                   r"records released without a check (\d+)$")

SUMMARY = re.compile(r"summary (\w[\w ]*), (\d+) runs of at most (\d+), (\d+) windows, (\d+) boundaries compared, "
                     r"(\d+) failed, (\d+) unobservable, (\d+) events compared, (\d+) other failures, "
                     r"(\d+) of (\d+) goals met, (\d+) batches read again$")

GOAL_REASONS = ("not reached again", "window not identified", "not reached in the play time",
                "counted windows not identified", "run limit", "check failed")


def parse_boundary(line):
    """Fields of a boundary report line, or None for any other line"""
    fields = line.split()
    if len(fields) < 20 or fields[0] != "run" or fields[2] != "channel" or fields[4] != "boundary":
        return None
    return {"run": int(fields[1]), "channel": int(fields[3]), "index": int(fields[5]), "cycle": int(fields[7]),
            "event": fields[8], "entry": fields[10], "next": fields[12], "offset": fields[14],
            "residue": fields[16], "window": fields[18], "verdict": fields[19], "rest": fields[20:]}


def parse_summary(line):
    found = SUMMARY.match(line)
    assert found, f"summary line does not parse: {line}"
    names = ("verdict", "runs", "bound", "windows", "boundaries", "failed", "unobservable", "events", "other",
             "met", "goals", "rereads")
    return {name: value if name == "verdict" else int(value) for name, value in zip(names, found.groups())}


def drain_counts(lines):
    """{run: (eye checks, batches read again, their records, records released without a check)}"""
    counts = {}
    for line in lines:
        found = DRAIN.match(line)
        if found:
            run, *values = map(int, found.groups())
            assert run not in counts, f"two drain lines for run {run}"
            counts[run] = tuple(values)
    return counts


def run_bound(sequence_file, channels=None, boundaries=16):
    """Bound on runs: two runs per goal that a played channel can have, 2 + K + 4 Q goals each"""
    sequence = load_sequence(CASES / sequence_file)
    bound = 0
    for item in sequence.channels:
        if channels is None or item.channel in channels:
            residues = {entry.length % 4 for entry in item.entries.values() if entry.valid}
            bound += 2 * (2 + boundaries + 4 * len(residues))
    return bound


def check_drains(lines, summary):
    """Require a drain line with at least one eye check for every run, and the summary's sum of rereads"""
    counts = drain_counts(lines)
    assert sorted(counts) == list(range(1, summary["runs"] + 1)), f"drain lines of runs {sorted(counts)}"
    assert all(checks >= 1 for checks, _, _, _ in counts.values()), counts
    assert summary["rereads"] == sum(rereads for _, rereads, _, _ in counts.values())
    return counts


def run_cli(binary, name, sequence_file, pulses=None, *options):
    """Run the check command of the bench program on the simulation; return its status and output lines"""
    directory = BUILD_RUNS / "check" / name
    directory.mkdir(parents=True, exist_ok=True)
    pulse_options = []
    if pulses is not None:
        pulse_file = directory / "pulses.json"
        pulse_file.write_text(json.dumps(pulses))
        pulse_options = ["--pulses", str(pulse_file)]
    command = [sys.executable, "-m", "holm_awg", "--sim", "--sim-binary", str(binary), "--sim-dir",
               str(directory / "sim"), "check", str(CASES / sequence_file), *pulse_options,
               "--out", str(directory / "out"), *options]
    say(f"check {name}: {' '.join(command[2:])}")
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=dict(os.environ, PYTHONPATH=str(ROOT / "host")))
    (directory / "output.txt").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    say(f"check {name}: status {result.returncode} in {time.monotonic() - started:.0f} s, "
        f"{lines[-1] if lines else 'no output'}")
    return result.returncode, lines


def run_library(binary, name, sequence_file, pulses, configure=None, **arguments):
    """Run check_sequence on a fresh simulation and return the report

    configure(transport) is called before the check on a BenchTransport,
    and a plain SimulationTransport is used without it.
    """
    directory = BUILD_RUNS / "check" / name
    if configure is None:
        transport = SimulationTransport(directory / "sim", binary=binary)
    else:
        transport = BenchTransport(directory / "sim", binary, limit=60e-3)
        configure(transport)
    started = time.monotonic()
    try:
        port = HostPort(transport)
        report = check_sequence(port, CASES / sequence_file, pulses=pulses, directory=directory / "out",
                                progress=lambda line: say(f"check {name}: {line}"), **arguments)
    finally:
        transport.close()
    (directory / "report.txt").write_text("\n".join(report.lines()) + "\n")
    say(f"check {name}: status {report.status} in {time.monotonic() - started:.0f} s, {report.summary}")
    return report


def failure_lines(report):
    return [line for line in report.lines() if " fail" in line or line.startswith("not checkable")]


# Passing runs

def test_residues_pass(harness):
    status, lines = run_cli(harness, "residues", "splice_residues.json", RESIDUE_PULSES, "--entries", "1024")
    boundaries = [b for b in map(parse_boundary, lines) if b]
    assert status == 0, "\n".join(lines[-20:])
    summary = parse_summary(lines[-1])
    assert summary["verdict"] == "pass", lines[-1]
    assert summary["bound"] == run_bound("splice_residues.json") and summary["runs"] <= summary["bound"]
    check_drains(lines, summary)

    # Expect only the constant entry of channel 1 unobservable, on the boundaries into it and its end
    assert all(b["verdict"] in ("pass", "unobservable") for b in boundaries)
    hidden = [b for b in boundaries if b["verdict"] == "unobservable"]
    assert all(b["channel"] == 1 and b["entry"] == "4" for b in hidden if b["next"] == "-"), hidden
    assert all(b["channel"] == 1 and b["next"] == "4" for b in hidden if b["next"] != "-"), hidden
    assert summary["unobservable"] == len(hidden)

    # Find the first 16 boundaries of both channels and every class of channel 0 passed in the report
    passed = [b for b in boundaries if b["verdict"] == "pass"]
    for channel in (0, 1):
        indices = {b["index"] for b in passed if b["channel"] == channel}
        assert set(range(1, 17)) <= indices, f"channel {channel} boundaries {sorted(indices)}"
    classes = {(b["offset"], b["residue"]) for b in passed if b["channel"] == 0 and b["residue"] != "-"}
    assert classes == {(str(o), str(q)) for o in range(4) for q in range(4)}
    events = {(b["channel"], b["event"]) for b in passed}
    assert {(0, "start"), (0, "loop"), (0, "successor"), (0, "end"), (1, "start"), (1, "loop"),
            (1, "successor"), (1, "end")} <= events
    assert (1, "jump") in events or (1, "branch") in events
    assert not [line for line in lines if line.startswith("goal")]
    assert (BUILD_RUNS / "check" / "residues" / "out" / "report.txt").exists()


def test_jump_cut_pass(harness):
    report = run_library(harness, "jump_cut", "splice_jumps.json", JUMP_PULSES)
    assert report.status == 0 and report.passed and report.verdict == "pass", "\n".join(failure_lines(report))
    assert report.coverage_met and all(goal.met for goal in report.goals)
    compared = [b for b in report.boundaries if b.channel == 0]
    assert all(b.passed for b in compared)
    assert {b.index for b in compared} >= set(range(1, 17))

    # Find a natural end and the jump a cycle later, both compared inside a window that started earlier
    pairs = [(a, b) for a, b in zip(compared, compared[1:])
             if a.run == b.run and a.event == "loop" and b.event == "jump" and b.cycle - a.cycle == 1]
    assert pairs, "no loop followed by a jump one cycle later"
    assert any(b.window_start is not None and b.window_start < a.cycle for a, b in pairs)
    assert report.summary.startswith("summary pass")


# Coverage of software-triggered sequences

def test_example_sequence_complete(harness):
    status, lines = run_cli(harness, "example", "example_sequence.json")
    assert status == 0, "\n".join(lines[-30:])
    summary = parse_summary(lines[-1])
    assert summary["verdict"] == "pass" and summary["failed"] == 0 and summary["other"] == 0
    assert summary["met"] == summary["goals"] > 0
    assert not [line for line in lines if line.startswith("goal") or line.startswith("not checkable")]
    assert summary["bound"] == run_bound("example_sequence.json") == 112
    assert summary["runs"] <= summary["bound"]
    check_drains(lines, summary)

    # Expect the entries of the constant segment listed as unobservable, never as passed
    boundaries = [b for b in map(parse_boundary, lines) if b]
    flat = [b for b in boundaries if b["channel"] == 0 and b["next"] == "2"]
    say(f"example: {len(flat)} boundaries into the constant entry: "
        + "; ".join(f"{b['event']} {b['verdict']} {' '.join(b['rest'])}" for b in flat[:4]))
    assert flat, "no boundary into the constant entry was compared"
    assert all(b["verdict"] == "unobservable" and b["rest"][:1] == ["shift"] for b in flat)
    assert summary["unobservable"] == sum(1 for b in boundaries if b["verdict"] == "unobservable")
    assert {b["channel"] for b in boundaries if b["verdict"] == "pass"} == {0, 1}


def test_trigger_phase_complete_with_a_batch_read_again(harness):
    moved = []

    # Move the eye 0.6 ns after the reader's own retrain in the drain of run 2, before its batch check
    def configure(transport):
        def before(request):
            opcode, _, address, payload = request
            if opcode == Opcode.WRITE and address == reg.SYNC_STOP and payload != [0xF << reg.SYNC_STOP_CHANNELS_SHIFT]:
                transport.stops = getattr(transport, "stops", 0) + 1
            if opcode == Opcode.TRACE and getattr(transport, "stops", 0) == 2 and not moved:
                transport.move_eye(0.6)
                moved.append(transport.time)
                say(f"check trigger phase: eye moved 0.6 ns at {transport.time * 1e6:.1f} us")
        transport.before = before

    report = run_library(harness, "trigger_phase", "check_trigger_phase.json", None, configure=configure)
    lines = report.lines()
    summary = parse_summary(lines[-1])
    assert report.status == 0 and report.verdict == "pass", "\n".join(failure_lines(report) + lines[-12:])
    assert report.coverage_met and all(goal.met for goal in report.goals)
    assert summary["bound"] == run_bound("check_trigger_phase.json") == report.bound == 136
    assert 2 <= report.runs <= report.bound

    # Expect the batch of run 2 read again, and the runs that followed to drain as usual
    counts = check_drains(lines, summary)
    assert moved, "run 2 read no trace"
    assert counts[2][1] >= 1 and counts[2][2] >= 1, f"run 2 drain {counts[2]}"
    assert report.rereads == summary["rereads"] >= 1 and report.unchecked == 0
    assert all(b.verdict in ("pass", "unobservable") for b in report.boundaries)
    assert all(not b.passed for b in report.boundaries if b.unobservable)


# Unobservable boundaries and unmet goals

def test_constant_head_unobservable(harness):
    binary = planted.build_planted("offset_2_residue_1")
    report = run_library(binary, "constant_head", "check_constant_head.json", None, entries=256, runs=1)
    for line in report.lines():
        if " boundary " in line:
            say(f"constant head: {line}")

    # The planted shift falls on the successor into the constant entry, which no window can show
    successor = [b for b in report.boundaries if (b.event, b.entry, b.next_entry) == ("successor", 0, 1)]
    assert successor, "the successor into the constant entry was not compared"
    for boundary in successor:
        assert (boundary.offset, boundary.residue) == (2, 1)
        assert boundary.verdict == "unobservable" and not boundary.passed
        assert "shift 1" in boundary.unobservable and not any(n.startswith("stale") for n in boundary.unobservable)
        assert boundary.line().endswith(" unobservable shift 1 2 3"), boundary.line()

    # Expect the entries with a changing head judged and passed as usual
    into_fall = [b for b in report.boundaries if b.next_entry == 2]
    assert into_fall and all(b.passed for b in into_fall)
    assert not [b for b in report.boundaries if b.verdict == "fail"]
    assert parse_summary(report.summary)["unobservable"] >= len(successor)


def test_unreachable_goal_named(harness):
    report = run_library(harness, "unreachable", "worst_rate.json", WORST_PULSES, channels=[0], entries=64,
                         boundaries=8)
    lines = report.lines()
    goal_lines = [line for line in lines if line.startswith("goal")]
    say("unreachable: " + "; ".join(goal_lines))
    assert report.status == 3 and report.verdict == "incomplete", "\n".join(failure_lines(report))
    assert report.bound == run_bound("worst_rate.json", [0], 8) == 28 and report.runs < report.bound

    # Require a line with a reason for every unmet goal, and a counted window behind the first of them
    unmet = [goal for goal in report.goals if not goal.met]
    assert unmet and len(goal_lines) == len(unmet)
    assert all(line.split(", ")[-1].startswith(GOAL_REASONS) for line in goal_lines), goal_lines
    assert all(goal.kind == "index" and goal.index > 3 for goal in unmet)
    assert "window not identified" in {goal.reason for goal in unmet}
    assert any(w.kind == "counted" and w.outcome == "not identified" for w in report.windows)
    assert {goal.index for goal in report.goals if goal.met and goal.kind == "index"} >= {1, 2, 3}


# Planted faults in the splice path

def test_planted_splice_offset_fails(harness):
    binary = planted.build_planted("offset_2_residue_1")
    report = run_library(binary, "planted_offset", "splice_residues.json", RESIDUE_PULSES, entries=1024, runs=1)
    failed = [b for b in report.boundaries if b.verdict == "fail"]
    say(f"planted offset: {len(failed)} boundaries failed: " + "; ".join(failure_lines(report)[:4]))
    assert report.status == 1 and report.verdict == "fail"
    assert failed, "no boundary named"

    # Require every failed boundary to be a natural one of offset 2 after a pass of residue 1
    assert all((b.channel, b.offset, b.residue) == (0, 2, 1) for b in failed)
    assert all(b.difference is not None and b.difference.read != b.difference.model for b in failed)
    lines = [line for line in report.lines() if parse_boundary(line) and parse_boundary(line)["verdict"] == "fail"]
    assert lines and all(" offset 2 residue 1 " in line and " fail word " in line for line in lines)


def test_planted_stale_history_fails(harness):
    binary = planted.build_planted("stale_target_head")
    report = run_library(binary, "planted_history", "splice_jumps.json", JUMP_PULSES, entries=512, runs=1)
    failed = [b for b in report.boundaries if b.verdict == "fail"]
    say(f"planted history: {len(failed)} boundaries failed: " + "; ".join(failure_lines(report)[:4]))
    assert report.status == 1 and report.verdict == "fail"

    # Require a jump, or a boundary whose span holds the first word of a failed jump, for each failure
    jumps = [b for b in failed if b.event == "jump"]
    assert jumps, "no jump named"
    assert all(b.event == "jump" or any(0 <= j.cycle - b.cycle <= 9 for j in jumps) for b in failed)
    assert all(b.difference.word == b.cycle for b in jumps)


# Lost records

# Core cycles for which trigger pin 2 of the planted build holds the clk_hram domain in reset. A failed
# training no longer drops records, because the ring goes on writing after it, so the records offered
# while the reset holds the record FIFO closed are the ones that this test loses.
HRAM_RESET_CYCLES = 40
HRAM_RESET_AFTER = 2000


def test_dropped_records_fail():
    binary = planted.build_planted("hram_reset_on_pin_2")
    directory = BUILD_RUNS / "check" / "dropped"
    transport = SimulationTransport(directory / "sim", binary=binary)
    port = HostPort(transport)
    reset = {}

    # Reset clk_hram alone once capture is on and the channels have played for 50 us
    def progress(line):
        say(f"check dropped: {line}")
        if reset or line.startswith("loaded"):
            return
        if any(address == reg.TRACE_CONTROL and data & 1 for _, address, data, _ in transport.bus_writes()):
            reset["cycle"] = transport.cycle + HRAM_RESET_AFTER
            transport.drive_pin(2, reset["cycle"], 1)
            transport.drive_pin(2, reset["cycle"] + HRAM_RESET_CYCLES, 0)
            say(f"check dropped: clk_hram reset through pin 2 from cycle {reset['cycle']} for "
                f"{HRAM_RESET_CYCLES} cycles")

    try:
        report = check_sequence(port, CASES / "worst_rate.json", pulses=WORST_PULSES, entries=16, runs=1,
                                play=150e-6, directory=directory / "out", progress=progress)
    finally:
        transport.close()
    (directory / "report.txt").write_text("\n".join(report.lines()) + "\n")
    say(f"check dropped: status {report.status}, " + "; ".join(failure_lines(report)[:6]))
    assert reset, "no clk_hram reset was made"
    assert report.status == 1
    assert any(line.startswith("run 1 failure records dropped channel ") for line in report.lines())
    assert not report.boundaries, "a run with lost records compared boundaries"


# Review findings

def test_idle_without_end_record_fails(harness):
    if not FULL:
        pytest.skip("planted build of the release run (COSIM_FULL=1)")
    binary = planted.build_planted("no_end_record")
    report = run_library(binary, "planted_end", "splice_residues.json", RESIDUE_PULSES, entries=1024, runs=1)
    say("planted end: " + "; ".join(failure_lines(report)[:4]))
    assert report.status == 1
    assert "run 1 channel 0 failure no end record" in report.lines()
    assert "run 1 channel 1 failure no end record" in report.lines()


def test_unidentified_window_abandoned(harness):
    report = run_library(harness, "unidentified", "worst_rate.json", WORST_PULSES, channels=[0, 1], entries=64,
                         boundaries=2, runs=3, play=400e-6)
    windows = [(w.run, w.number, w.channel, w.kind, w.outcome) for w in report.windows]
    say(f"unidentified: windows {windows}")
    assert report.status == 0, "\n".join(failure_lines(report))

    # Expect unequal BOUNDARY_COUNT reads around every arm, because boundaries come every 16 or 17 cycles
    unidentified = [w for w in report.windows if w.outcome == "not identified"]
    assert unidentified and all(w.kind == "counted" and w.boundary is None for w in unidentified)
    assert any(line.endswith(" not identified") for line in report.lines())

    # Check that each unidentified window is armed 8 times and abandoned before the next configuration
    writes = [(address, data) for _, address, data, _ in read_bus_log(BUILD_RUNS / "check" / "unidentified")
              if address in (reg.WINDOW_CONTROL, reg.WINDOW_COMMAND)]
    configured = [number for number, (address, _) in enumerate(writes) if address == reg.WINDOW_CONTROL]
    assert len(configured) == len(report.windows)
    for window in unidentified:
        first = configured[window.number - 1]
        last = configured[window.number] if window.number < len(configured) else len(writes)
        commands = [data for _, data in writes[first + 1:last]]
        say(f"unidentified: window {window.number} commands {commands}")
        assert commands == [1] * 8 + [2]


def read_bus_log(directory):
    logs = sorted(directory.rglob("bus_writes.txt"))
    assert logs, f"no bus log under {directory}"
    writes = []
    for line in logs[0].read_text().splitlines():
        cycle, address, data, error = line.split()
        writes.append((int(cycle), int(address, 16), int(data, 16), int(error)))
    return writes


# Arguments out of range

class SilentTransport(Transport):
    """A transport that records what is sent and never answers"""

    def __init__(self):
        self.sent = b""

    def send(self, data):
        self.sent += bytes(data)

    def receive(self, count, timeout):
        return b""

    def wait(self, seconds):
        pass

    def now(self):
        return 0.0


@pytest.mark.parametrize("arguments", [
    {"depth": 2033}, {"depth": 2047}, {"depth": -1}, {"depth": 100, "entries": 115}, {"entries": 2049},
    {"runs": 0}, {"play": 0}, {"play": 0.0601}, {"boundaries": 0}, {"pulses": {"5": [300]}},
    {"pulses": {"0": [300]}}, {"channels": [1]}, {"model": ROOT / "tests"},
])
def test_argument_out_of_range(arguments):
    transport = SilentTransport()
    with pytest.raises(CheckArgumentError):
        check_sequence(HostPort(transport), CASES / "splice_jumps.json", **arguments)
    assert issubclass(CheckArgumentError, ValueError)
    assert transport.sent == b"", f"{len(transport.sent)} bytes sent before the error"


@pytest.mark.parametrize("name, options", [
    ("depth", ["--depth", "2033"]), ("entries", ["--entries", "2049"]), ("runs", ["--runs", "0"]),
    ("play", ["--play", "61ms"]), ("boundaries", ["--boundaries", "0"]), ("channel", ["-c", "3"]),
    ("pulse_file", ["--pulses", "NOT JSON"]), ("pulse_pin", ["--pulses", {"5": [300]}]),
])
def test_range_error_exit_status(harness, name, options):
    directory = BUILD_RUNS / "check" / f"range_{name}"
    directory.mkdir(parents=True, exist_ok=True)

    # Write the pulse file of the option, valid JSON or not
    if options[0] == "--pulses":
        pulse_file = directory / "pulses.json"
        pulse_file.write_text(options[1] if isinstance(options[1], str) else json.dumps(options[1]))
        options = ["--pulses", str(pulse_file)]
    status, lines = run_cli(harness, f"range_{name}", "splice_jumps.json", None, *options)
    output = (directory / "output.txt").read_text().splitlines()
    errors = [line for line in output if line.startswith("error:")]
    say(f"range {name}: status {status}, {errors}")
    assert status == 2, "\n".join(output[-10:])
    assert len(errors) == 1, output
    assert not (directory / "out" / "bus_writes.txt").exists(), "the check started on the device"
    assert not [line for line in output if line.startswith("summary") or line.startswith("loaded")]
