"""C library against awg_top"""

import fcntl
import hashlib
import math
import os
import pathlib
import shutil
import subprocess
import time

import pytest

from holm_awg import registers as reg
from holm_awg.channels import SOURCES
from holm_awg.records import write_events
from holm_awg.sequence import load_sequence, parse_sequence
from holm_awg.simulation import SimulationTransport

import expected as ex
from scenario import BUILD_RUNS, CASES, ROOT, Playback, say
from test_playback import PULSES as PLAYBACK_PULSES
from test_unplug import PULSES as UNPLUG_PULSES

BUILD = pathlib.Path(os.environ.get("COSIM_BUILD", ROOT / "build" / "cosim")).resolve()
# CLIB_SOURCE names another copy of host/c, one with a planted fault for example, which builds apart
CLIB_SOURCE = pathlib.Path(os.environ.get("CLIB_SOURCE", ROOT / "host" / "c")).resolve()
CLIB_BUILD = BUILD / "clib" if "CLIB_SOURCE" not in os.environ else \
    BUILD / "clib_sources" / hashlib.sha256(str(CLIB_SOURCE).encode()).hexdigest()[:12]
DRIVER_SOURCE = pathlib.Path(__file__).resolve().parent / "clib" / "driver.c"
RELAY = pathlib.Path(__file__).resolve().parent / "clib" / "relay.py"

EDGES = {"off": reg.PIN_CONFIG_EDGE_OFF, "rising": reg.PIN_CONFIG_EDGE_RISING,
         "falling": reg.PIN_CONFIG_EDGE_FALLING, "both": reg.PIN_CONFIG_EDGE_BOTH}

# Cycles from the arming poll to model cycle 0, and after the last compared word for the DAC lanes
ORIGIN_LEAD = 40
DAC_TAIL = 16

# Playback: windows of channels 2 and 3, each armed and started by the next boundary of its channel
PLAYBACK_CYCLES = 3400
WINDOWS = ((2, 300), (3, None))
WINDOW_DEPTH = 32
WINDOW_WORDS = 5 * 128

# Worst rate: pin 0 edges every 17 cycles, batches of 512 records, and the eye moved from -0.85 ns, where
# training gives setting 100, to 0 ns, whose run of 44 to 96 leaves that setting outside
WORST_PERIOD = 17
WORST_FIRST = 20
WORST_CYCLES = 8000
WORST_BATCH = 512
WORST_SHIFT = -0.85
WORST_MOVE = (600, 0.0)

# Unplug: in a request frame after 5 bytes, then in a trace read response after 100 bytes once recovered
UNPLUG_CYCLES = 86000
UNPLUG_REQUEST = dict(cycle=600, after_bytes=5, seconds=20e-6)
UNPLUG_TRACE = dict(after_bytes=100, seconds=15e-6)

# Event list file: a sequence that ends on every channel before capture stops
EVENTS_PULSES = {0: [10], 1: [31, 80], 2: [13], 3: [45]}
EVENTS_CYCLES = 400


# Build

def run_logged(command, log):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise RuntimeError(f"{' '.join(map(str, command[:4]))} failed: " + " | ".join(tail))


def build_clib(targets):
    """Build the library targets and the driver under a lock, since every co-simulation process builds them"""
    CLIB_BUILD.mkdir(parents=True, exist_ok=True)
    with open(CLIB_BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        started = time.monotonic()
        run_logged(["make", "-s", "-C", str(CLIB_SOURCE), f"C_BUILD={CLIB_BUILD}", "-j3", *targets],
                   CLIB_BUILD / "make.log")

        # Link the driver beside the old one and swap it in, so that a running copy is left alone
        driver = CLIB_BUILD / "clib_driver"
        flags = subprocess.run(["pkg-config", "--libs", "libftdi1"], capture_output=True, text=True).stdout.split()
        run_logged(["cc", "-std=c11", "-O2", "-Wall", "-Wextra", "-Werror", f"-I{CLIB_SOURCE / 'include'}",
                    f"-I{ROOT / 'host' / 'include'}", str(DRIVER_SOURCE), str(CLIB_BUILD / "libholm_awg.a"),
                    *flags, "-lm", "-o", f"{driver}.part"], CLIB_BUILD / "driver.log")
        os.replace(f"{driver}.part", driver)
        say(f"C library from {CLIB_SOURCE} and driver built into {CLIB_BUILD} in {time.monotonic() - started:.1f} s")
    return driver


@pytest.fixture(scope="session")
def driver(harness):
    return build_clib([str(CLIB_BUILD / "libholm_awg.a")])


# Driver scripts

def signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def source_number(source):
    return SOURCES[source] if isinstance(source, str) else source


def load_lines(sequence):
    """Script lines that load a sequence as apply_sequence does, through the C library"""
    lines = [f"pin {pin} {EDGES[edge]} {filter_length}" for pin, edge, filter_length in sequence.pins]
    for item in sequence.channels:
        channel = item.channel
        (source, holdoff), (source_1, holdoff_1) = item.triggers
        lines.append(f"channel {channel} {signed(item.idle)} {source_number(source)} {holdoff} "
                     f"{source_number(source_1)} {holdoff_1}")
        for segment in item.segments:
            lines.append(f"wave {channel} {segment.start_word} {len(segment.samples)} "
                         + " ".join(str(signed(s)) for s in segment.samples))
        for index, entry in sorted(item.entries.items()):
            lines.append(f"entry {channel} {index} {entry.start_word} {entry.length} {entry.passes} {entry.successor} "
                         f"{entry.jump_target} {entry.mode_0} {entry.mode_1} {entry.valid}")
        lines += [f"table {channel}", f"commit {channel}"]
    return lines


def pulse_lines(sequence, pulses):
    """Pin pulses that are taken in their model cycles, as drive_pulses schedules them"""
    filters = {pin: filter_length for pin, _, filter_length in sequence.pins}
    return [f"pulse {pin} {cycle - ex.trigger_delay(filters[pin])} {filters[pin] + 2}"
            for pin, taken in pulses.items() for cycle in taken]


def prologue(harness, directory, sequence, pulses, dac_channels, trace="1 0 0", arguments=()):
    """Power up, load, start trace and RUN every channel, as the playback scenario does"""
    mask = sum(1 << item.channel for item in sequence.channels)
    return [f"open {harness} {directory} {' '.join(arguments)}", "bringup", f"buslog {directory / 'bus_writes.txt'}",
            *load_lines(sequence), f"dac {dac_channels[0]} {dac_channels[1]}", f"trace {trace}", "dropped before",
            f"run {mask} {ORIGIN_LEAD}", *pulse_lines(sequence, pulses)]


def epilogue(directory):
    return ["stop_capture", "drain", f"events {directory / 'events.txt'}", f"records {directory / 'records.txt'}",
            "counts", "dropped after", "host", "faults", "close"]


def drive(driver, directory, lines):
    """Run a script through the driver and return its result lines by their first word"""
    directory.mkdir(parents=True, exist_ok=True)
    script = directory / "script.txt"
    script.write_text("\n".join(lines) + "\n")
    started = time.monotonic()
    results, output = {}, []

    # Show the driver's progress as it runs, and keep its result lines
    with subprocess.Popen([str(driver), str(script)], cwd=directory, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            output.append(line)
            if line.startswith("result "):
                values = line.split()[1:]
                results.setdefault(values[0], []).append(values[1:])
            else:
                say(line.rstrip())
    (directory / "driver.log").write_text("".join(output))
    say(f"driver exited {process.returncode} after {time.monotonic() - started:.1f} s, log in {directory}")
    if process.returncode != 0:
        failures = [line.strip() for line in output if not line.startswith("result ")][-4:]
        raise AssertionError(f"driver exited {process.returncode}: {' | '.join(failures)}")
    return results


def fields(values):
    """Pairs of name and number of a result line, as a dictionary"""
    return {name: int(value) for name, value in zip(values[0::2], values[1::2])}


# Files of the run

def bus_writes(path):
    writes = []
    for line in pathlib.Path(path).read_text().splitlines():
        cycle, address, data, error = line.split()
        writes.append((int(cycle), int(address, 16), int(data, 16), int(error)))
    return writes


def last_write(writes, address, origin, match):
    cycles = [cycle for cycle, written, data, _ in writes if written == address and match(data)]
    if not cycles:
        raise AssertionError(f"no matching write to 0x{address:06x} in the bus log")
    return cycles[-1] - origin


def dac_words(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        values = [int(v, 16) for v in line.split()[2:]]
        cycle, half = (int(v) for v in line.split()[:2])
        words.append((cycle, half, tuple(values[0:4]), values[4], tuple(values[5:9]), values[9]))
    return words


def read_events(path):
    return [tuple(int(v) for v in line.split()) for line in pathlib.Path(path).read_text().splitlines()]


def read_records(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().splitlines()]


def read_window(path):
    samples, markers = [], []
    for line in pathlib.Path(path).read_text().splitlines():
        values = line.split()
        samples += [int(v) for v in values[:8]]
        flags = int(values[8], 16)
        markers += [flags >> lane & 1 for lane in range(8)]
    return samples, markers


def planted_event(events):
    """A copy of an event list with the entry of its middle event changed"""
    planted = list(events)
    cycle, channel, code, entry, offset, ecc, condition = planted[len(planted) // 2]
    planted[len(planted) // 2] = (cycle, channel, code, entry ^ 1, offset, ecc, condition)
    return planted


# Playback on all four channels

@pytest.fixture(scope="module")
def playback(harness, driver):
    directory = BUILD_RUNS / "clib_playback"
    sequence = load_sequence(CASES / "playback.json")
    lines = prologue(harness, directory, sequence, PLAYBACK_PULSES, (0, 1))
    lines += [f"dac_open {directory / 'dac_words.txt'}"]
    for channel, cycle in WINDOWS:
        if cycle is not None:
            lines.append(f"until {cycle}")
        lines += [f"window_arm {channel} {WINDOW_DEPTH}", f"window_read {WINDOW_WORDS} {directory / f'window{channel}.txt'}"]
    lines += [f"until {PLAYBACK_CYCLES + ex.INTERPOLATOR_LATENCY + DAC_TAIL}", "dac_close"]
    lines += epilogue(directory)
    started = time.monotonic()
    results = drive(driver, directory, lines)

    # Compare up to the last word that every window and the DAC capture hold
    origin, trace_start = (int(v) for v in results["origin"][0][0::2])
    writes = bus_writes(directory / "bus_writes.txt")
    stop = last_write(writes, reg.TRACE_CONTROL, origin, lambda data: not data & 1)
    cycles = max(PLAYBACK_CYCLES, max(int(values[4]) for values in results["window"]) + 1)
    dac_end = min(cycles, int(results["dac_close"][0][0]) - ex.INTERPOLATOR_LATENCY - DAC_TAIL)
    case = ex.model_case(sequence, PLAYBACK_PULSES, cycles, (0, 1), trace_start)
    model_dir = ex.run_model(case, directory)
    say(f"clib playback: model run to cycle {cycles}, capture stopped at model cycle {stop}, "
        f"{time.monotonic() - started:.1f} s in all")
    return {"results": results, "model": model_dir, "origin": origin, "trace_start": trace_start, "cycles": cycles,
            "dac_end": dac_end, "writes": writes, "directory": directory, "sequence": sequence}


def test_playback_commit_passed(playback):
    commits = {int(values[0]): fields(values[1:]) for values in playback["results"]["commit"]}
    assert sorted(commits) == [0, 1, 2, 3]
    assert all(commit["passed"] == 1 and commit["reason"] == 0 for commit in commits.values())


def test_playback_events_equal_model(playback):
    expected = ex.model_events(playback["model"])
    received = [e for e in read_events(playback["directory"] / "events.txt") if 0 <= e[0] < playback["cycles"]]
    say(f"events: {len(received)} from the C library, {len(expected)} from the model")
    assert ex.compare_events(received, expected) == []

    # Every length residue and every splice offset on every channel, minimum segments included
    lengths = {item.channel: {index: entry.length for index, entry in item.entries.items()}
               for item in playback["sequence"].channels}
    assert {(e[1], lengths[e[1]][e[3]] % 4) for e in expected if e[2] < 5} == {(c, r) for c in range(4) for r in range(4)}
    assert {(e[1], e[4]) for e in expected} == {(c, o) for c in range(4) for o in range(4)}
    assert {(e[1], lengths[e[1]][e[3]]) for e in expected if e[2] < 5} >= {(1, 64), (2, 64)}
    assert ex.compare_events(received, planted_event(expected)) != []


def test_playback_records_equal_model(playback):
    records = read_records(playback["directory"] / "records.txt")
    expected = ex.model_records(playback["model"])
    counts = fields(playback["results"]["counts"][0])
    say(f"records: {len(records)} read, the first {len(expected)} compared, {counts['undated']} undated")
    assert ex.compare_records(records, expected) == []
    assert counts["undated"] == 0

    planted = list(records)
    planted[len(expected) // 2] ^= 1 << 12
    assert ex.compare_records(planted, expected) == [
        f"record {len(expected) // 2}: {planted[len(expected) // 2]:08x}, expected {expected[len(expected) // 2]:08x}"]


def test_playback_dac_equals_model(playback):
    words = dac_words(playback["directory"] / "dac_words.txt")
    expected = ex.model_dac_words(playback["model"])
    say(f"DAC: {len(words)} words of channels 0 and 1, output words 0 to {playback['dac_end'] - 1} compared")
    assert playback["dac_end"] >= PLAYBACK_CYCLES
    assert ex.compare_dac(words, expected, playback["origin"], 0, playback["dac_end"]) == []

    # Plant one wrong sample in the captured words
    cycle, half, samples_a, markers_a, samples_b, markers_b = words[len(words) // 2]
    planted = list(words)
    planted[len(words) // 2] = (cycle, half, samples_a, markers_a, (samples_b[0] ^ 4,) + samples_b[1:], markers_b)
    assert len(ex.compare_dac(planted, expected, playback["origin"], 0, playback["dac_end"])) == 1


@pytest.mark.parametrize("channel", [channel for channel, _ in WINDOWS])
def test_playback_window_equals_model(playback, channel):
    samples, markers = read_window(playback["directory"] / f"window{channel}.txt")
    arms = [w for w in playback["writes"] if w[1] == reg.WINDOW_COMMAND and w[2] == reg.WINDOW_COMMAND_COMMAND_ARM]
    position = [c for c, _ in WINDOWS].index(channel)
    armed = arms[position][0] - playback["origin"]
    events = [e for e in ex.model_events(playback["model"]) if e[1] == channel and e[0] > armed]
    start = events[0][0]
    first_word = start - WINDOW_DEPTH - ex.INTERPOLATOR_LATENCY
    defined = max(0, armed + 1 - (start - WINDOW_DEPTH))
    splices = [e[0] for e in events if first_word + ex.INTERPOLATOR_LATENCY <= e[0]
               < first_word + ex.INTERPOLATOR_LATENCY + len(samples) // 8]
    say(f"window of channel {channel}: armed in model cycle {armed}, started by the event of cycle {start}, entries "
        f"{defined} to {len(samples) // 8 - 1} compared (output words {first_word + defined} on), "
        f"{len(splices)} boundaries inside")
    outputs = ex.model_outputs(playback["model"], channel)
    assert len(samples) == 8 * WINDOW_WORDS // 5
    assert len(splices) >= 4
    assert ex.compare_window(samples, markers, outputs, first_word, defined) == []
    assert ex.compare_window(samples, markers, outputs, first_word + 1, defined) != []


def test_playback_no_model_faults(playback):
    assert playback["results"]["faults"] == [["none"]]


# Worst record rate with an eye check in play

@pytest.fixture(scope="module")
def worst(harness, driver):
    directory = BUILD_RUNS / "clib_worst_rate"
    sequence = load_sequence(CASES / "worst_rate.json")
    pulses = {0: list(range(WORST_FIRST, WORST_CYCLES, WORST_PERIOD))}
    lines = prologue(harness, directory, sequence, pulses, (0, 1), trace=f"1 {WORST_BATCH} 0",
                     arguments=[f"+hram_eye_shift_ns={WORST_SHIFT}"])
    lines += [f"read_in_play {WORST_CYCLES} {WORST_BATCH} {WORST_MOVE[0]} {WORST_MOVE[1]}"]
    lines += epilogue(directory)
    started = time.monotonic()
    results = drive(driver, directory, lines)

    # Run the model to the cycle before the write that stopped capture
    origin, trace_start = (int(v) for v in results["origin"][0][0::2])
    writes = bus_writes(directory / "bus_writes.txt")
    horizon = last_write(writes, reg.TRACE_CONTROL, origin, lambda data: not data & 1)
    model_dir = ex.run_model(ex.model_case(sequence, pulses, horizon, (0, 1), trace_start), directory)
    say(f"clib worst rate: capture stopped at model cycle {horizon}, {time.monotonic() - started:.1f} s in all")
    return {"results": results, "model": model_dir, "trace_start": trace_start, "horizon": horizon,
            "directory": directory}


def test_worst_rate_eye_checked_in_play(worst):
    results = worst["results"]
    in_play = fields(results["in_play"][0])
    counts = fields(results["counts"][0])
    say(f"in play: {in_play}, after the drain: {counts}")
    for values in results["retrain"]:
        say(f"retrain {' '.join(values)}")

    # Checks while the channels write, one of them finding the setting outside the moved eye
    assert in_play["moves"] == 1
    assert in_play["checks"] >= 2 and in_play["rereads"] >= 1
    assert counts["checks"] == math.ceil(len(read_records(worst["directory"] / "records.txt")) / WORST_BATCH) \
        + counts["rereads"]
    assert counts["reread_records"] == WORST_BATCH * counts["rereads"]
    assert (counts["unchecked"], counts["lost"], counts["ring_resets"], counts["read_timeouts"]) == (0, 0, 1, 0)
    assert results["faults"] == [["none"]]


def test_worst_rate_no_drop(worst):
    before, after = ([int(v) for v in values[1:]] for values in worst["results"]["dropped"])
    counts = fields(worst["results"]["counts"][0])
    say(f"TRACE_DROPPED before {before}, after {after}, dropped in retrains {counts['retrain_dropped']}")
    assert before == after == [0, 0, 0, 0]
    assert counts["retrain_dropped"] == 0


def test_worst_rate_records_equal_model(worst):
    records = read_records(worst["directory"] / "records.txt")
    expected = ex.model_records(worst["model"])
    say(f"{len(records)} records read, the model stores {len(expected)}")
    assert len(records) == len(expected)
    assert ex.compare_records(records, expected) == []

    events = read_events(worst["directory"] / "events.txt")
    model = [e for e in ex.model_events(worst["model"]) if worst["trace_start"] <= e[0] < worst["horizon"]]
    say(f"{len(events)} events decoded, {len(model)} from the model")
    assert ex.compare_events(events, model) == []
    assert ex.compare_events(events, planted_event(model)) != []


# Unplug in mid-transfer

@pytest.fixture(scope="module")
def unplugged(harness, driver):
    directory = BUILD_RUNS / "clib_unplug"
    sequence = load_sequence(CASES / "playback.json")
    lines = prologue(harness, directory, sequence, UNPLUG_PULSES, (2, 3))
    lines += ["host", f"until {UNPLUG_REQUEST['cycle']}",
              f"unplug_request {UNPLUG_REQUEST['after_bytes']} {UNPLUG_REQUEST['seconds']}",
              f"unplug_trace {UNPLUG_TRACE['after_bytes']} {UNPLUG_TRACE['seconds']}", "read 255",
              f"until {UNPLUG_CYCLES}"]
    lines += epilogue(directory)
    started = time.monotonic()
    results = drive(driver, directory, lines)
    origin, trace_start = (int(v) for v in results["origin"][0][0::2])
    case = ex.model_case(sequence, UNPLUG_PULSES, UNPLUG_CYCLES, (2, 3), trace_start)
    model_dir = ex.run_model(case, directory)
    say(f"clib unplug: {time.monotonic() - started:.1f} s in all")
    return {"results": results, "model": model_dir, "origin": origin, "directory": directory}


def test_unplug_recovered(unplugged):
    results = unplugged["results"]
    before, after = (fields(values) for values in results["host"])
    recoveries = {values[0]: fields(values[1:]) for values in results["recovered"]}
    say(f"host counts before {before}, after {after}, recoveries {recoveries}")
    assert sorted(recoveries) == ["request", "trace"]
    assert after["clock_losses"] == before["clock_losses"] + 2
    assert after["timeouts"] == before["timeouts"]
    assert results["faults"] == [["none"]]


def test_unplug_events_and_records_equal_model(unplugged):
    directory = unplugged["directory"]
    expected = ex.model_events(unplugged["model"])
    received = [e for e in read_events(directory / "events.txt") if 0 <= e[0] < UNPLUG_CYCLES]
    counts = fields(unplugged["results"]["counts"][0])
    say(f"events: {len(received)} received, {len(expected)} from the model, {counts['resyncs']} resynchronizations, "
        f"{counts['discarded']} records discarded and read again")
    assert counts["undated"] == 0
    assert ex.compare_events(received, expected) == []
    assert ex.compare_records(read_records(directory / "records.txt"), ex.model_records(unplugged["model"])) == []
    assert ex.compare_events(received, planted_event(expected)) != []


# Event list file of the C library against that of the Python library

def test_event_file_equals_python(harness, driver):
    sequence = load_sequence(CASES / "clib_events.json")

    # Play and drain through the C library
    directory = BUILD_RUNS / "clib_events_c"
    lines = prologue(harness, directory, sequence, EVENTS_PULSES, (0, 1))
    lines += [f"dac_open {directory / 'dac_words.txt'}", f"until {EVENTS_CYCLES + ex.INTERPOLATOR_LATENCY + DAC_TAIL}",
              "dac_close", *epilogue(directory)]
    c_results = drive(driver, directory, lines)
    c_file = directory / "events.txt"

    # Play the same through the Python library and write its drain with write_events
    python_directory = BUILD_RUNS / "clib_events_python"
    transport = SimulationTransport(python_directory, binary=harness)
    try:
        run = Playback(transport, "clib_events.json", EVENTS_PULSES, EVENTS_CYCLES, (0, 1), python_directory)
        run.bring_up()
        run.load()
        run.start()
        run.finish()
        python_file = python_directory / "events.txt"
        write_events(python_file, run.reader.events)
        trace_start = run.trace_start()
        faults = transport.faults()
    finally:
        transport.close()
    model_dir = ex.run_model(ex.model_case(sequence, EVENTS_PULSES, EVENTS_CYCLES, (0, 1), trace_start),
                             python_directory)

    # Both must hold every event of the run, each channel's end included, and agree byte for byte
    c_bytes, python_bytes = c_file.read_bytes(), python_file.read_bytes()
    expected = ex.model_events(model_dir)
    say(f"event files: C {len(c_bytes)} bytes, Python {len(python_bytes)} bytes, {len(expected)} model events")
    assert (c_results["faults"], faults) == ([["none"]], [])
    assert ex.compare_events(read_events(c_file), expected) == []
    assert {e[1] for e in expected if e[2] == 5} == {0, 1, 2, 3}
    assert c_bytes == python_bytes

    # A file with one digit changed must differ
    planted = bytearray(c_bytes)
    planted[len(planted) // 2] = ord("7") if planted[len(planted) // 2] != ord("7") else ord("3")
    assert bytes(planted) != python_bytes


# Example program

def test_example_program_equals_model(harness):
    build_clib([str(CLIB_BUILD / "libholm_awg.a"), str(CLIB_BUILD / "holm_awg_example")])
    directory = BUILD_RUNS / "clib_example"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    relay_log, bus_log = directory / "relay.log", directory / "bus_writes.txt"

    # Run the relay as the simulation binary, from a copy that is sure to be executable
    relay = directory / "relay.py"
    shutil.copyfile(RELAY, relay)
    relay.chmod(0o755)
    environment = dict(os.environ, TMPDIR=str(directory), CLIB_RELAY_BINARY=str(harness),
                       CLIB_RELAY_LOG=str(relay_log), CLIB_RELAY_BUS=str(bus_log))
    started = time.monotonic()
    result = subprocess.run([str(CLIB_BUILD / "holm_awg_example"), "--sim", str(relay), "--out", str(directory)],
                            cwd=directory, capture_output=True, text=True, env=environment, timeout=900)
    output = (result.stdout + result.stderr).splitlines()
    (directory / "example.log").write_text(result.stdout + result.stderr)
    for line in output:
        say(f"example program: {line}")
    say(f"example program exited {result.returncode} after {time.monotonic() - started:.1f} s")
    assert result.returncode == 0 and output[-1] == "example: PASS"
    assert any(line.startswith("example:") and "records dropped 0 0 0 0" in line for line in output)

    # Date model cycle 0 60 cycles before the pin pulse that the relay saw
    pins = [[int(v) for v in line.split()[1:4]] for line in relay_log.read_text().splitlines()
            if line.startswith("pin ")]
    rise = next(cycle for cycle, pin, level in pins if pin == 0 and level == 1)
    origin = rise - 60
    writes = bus_writes(bus_log)
    trace_start = last_write(writes, reg.TRACE_CONTROL, origin, lambda data: data & 1) + 1
    armed = last_write(writes, reg.WINDOW_COMMAND, origin, lambda data: data == reg.WINDOW_COMMAND_COMMAND_ARM)

    # Model the example's channel 0: a ramp of 101 samples twice, then a sine of 143 samples
    ramp = [(-6000 + 120 * index) & ~1 for index in range(101)]
    sine = [int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1) & ~1 for value in
            (7000.0 * math.sin(2.0 * 3.14159265358979 * 3.0 * index / 143) for index in range(143))]
    ramp[0] |= 1
    sine[0] |= 1
    sequence = parse_sequence({
        "pins": [{"pin": 0, "edge": "rising", "filter": 0}],
        "channels": [{"channel": 0, "trigger": {"source": "pin0", "holdoff": 16},
                      "segments": {"ramp": {"samples": ramp}, "sine": {"samples": sine}},
                      "table": [{"entry": 0, "segment": "ramp", "passes": 2, "successor": 1},
                                {"entry": 1, "segment": "sine", "passes": 1}]}]})
    taken = rise + ex.trigger_delay(0) - origin
    cycles = taken + 2048 + 64
    model_dir = ex.run_model(ex.model_case(sequence, {0: [taken]}, cycles, (0, 1), trace_start), directory)

    # Events of the example's file, dated from trace timestamp 0
    events = [(e[0] + trace_start,) + e[1:] for e in read_events(directory / "events.txt")]
    expected = ex.model_events(model_dir)
    say(f"example events: {len(events)} in its file, {len(expected)} from the model, trigger taken in model cycle "
        f"{taken}")
    assert [e[2] for e in expected] == [0, 1, 2, 5]
    assert ex.compare_events(events, expected) == []
    assert ex.compare_events(events, planted_event(expected)) != []

    # The whole window, started by the start event with 16 entries before it
    samples, markers = read_window(directory / "window.txt")
    start = expected[0][0]
    first_word = start - 16 - ex.INTERPOLATOR_LATENCY
    defined = max(0, armed + 1 - (start - 16))
    say(f"example window: {len(samples) // 8} entries, entry 0 is output word {first_word}, from entry {defined}")
    outputs = ex.model_outputs(model_dir, 0)
    assert len(samples) == reg.WINDOW_LENGTH // 5 * 8
    assert defined == 0
    assert ex.compare_window(samples, markers, outputs, first_word) == []
    assert ex.compare_window(samples, markers, outputs, first_word - 1) != []

