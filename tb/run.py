#!/usr/bin/env python3
"""Top-level testbench runner

Usage: python3 tb/run.py [--full] [--coverage] [--jobs N] [--stop-at-failure] [--first CASE,...] [CASE ...]
       python3 tb/run.py --icarus
       python3 tb/run.py --mutant NAME
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("TB_BUILD", "build/tb")
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model"

sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "host"))
import latency  # noqa: E402
from holm_awg import registers as reg  # noqa: E402

HYPERRAM_MODEL = "tb/hyperram_model.sv"

TB_FILES = [
    "tb/awg_tb_pkg.sv",
    "tb/usb_bridge_model.sv",
    "tb/host_driver.sv",
    "tb/dac_board_model.sv",
    "tb/awg_tb.sv",
]

# Cases compare the trace ring with the model unless they say otherwise
TRACE_DEFAULT = True

# Ring drain after capture stops: settle time in ns, time limit in us, records per trace read frame
TRACE_SETTLE_NS = 20000
TRACE_DRAIN_US = 5000
TRACE_FRAME_RECORDS = 255

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--top-module", "awg_tb", "-j", "0",
    "-CFLAGS", "-O1",
]


# Start the longest short cases first, so that none of them is the last to start (over 20 s each in a
# make test run on 15 cores, longest first)
LONG_CASES = [
    "reg_usb_reset_mid_request", "usb_clock_stop_drift", "trace_rp_write_meets_hram_reset",
    "reg_usb_loss_mid_request", "conditions_same_cycle", "window_capture_event", "conditions_every_lane",
    "trace_retrain_host_read", "trace_retrain_no_drop", "conditions_deadline_sweep", "window_capture_software",
    "trace_unplug_with_rp_write", "trace_retrain_status_masked", "trace_retrain_read_timeout",
    "trace_extension_dropped", "register_walk", "trace_start_extension", "trace_retrain_mid_traffic",
]

# Exit status of a run whose only failures are cases that reached the wall-clock limit
UNDECIDED_EXIT = 3

# Simulations still running, which a stop at the first failure ends
STOP = threading.Event()
RUNNING = set()
RUNNING_LOCK = threading.Lock()


class Undecided(Exception):
    """A simulation reached the wall-clock limit, so it neither passed nor failed"""


class Stopped(Exception):
    """A simulation was ended because another case had failed"""


def log(message):
    print(message, flush=True)


def read_filelist(path, root=ROOT):
    """Return the source files of a Verilator-style file list, relative to the root."""
    files = []
    listing = root / path if (root / path).exists() else ROOT / path
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("-f "):
            files += read_filelist(line[3:].strip(), root)
        elif not line.startswith(("+", "-")):
            files.append(line)
    return files


def primitive_files(root=ROOT):
    folder = root / "tb" / "primitives"
    if not folder.is_dir():
        folder = ROOT / "tb" / "primitives"
    return sorted(str(p) for p in folder.glob("*.sv")) if folder.is_dir() else []


def testbench_files(root=ROOT):
    """Return the bench sources, with the HyperRAM model once it is in the tree, and the defines it needs."""
    files = [str(ROOT / f) for f in TB_FILES]
    defines = []
    model = root / HYPERRAM_MODEL if (root / "tb").is_dir() else ROOT / HYPERRAM_MODEL
    if model.exists():
        files.insert(1, str(model))
        defines.append("AWG_HYPERRAM_MODEL")
    return files, defines


def design_files(rtl_root=ROOT):
    files = read_filelist("rtl/core/files.f", rtl_root) + read_filelist("rtl/fpga/files.f", rtl_root)
    return [str(rtl_root / f) if (rtl_root / f).exists() else str(ROOT / f) for f in files]


# Build

def build_verilator(output, coverage=False, rtl_root=ROOT, defines=()):
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} not found")
    bench, bench_defines = testbench_files(rtl_root)
    sources = design_files(rtl_root) + primitive_files(rtl_root) + bench
    missing = [s for s in sources if not pathlib.Path(s).exists()]
    if missing:
        raise RuntimeError(f"missing sources: {' '.join(missing)}")
    output.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, "-Mdir", str(output), "-o", "Vawg_tb"]
    command += [f"+define+{d}" for d in (*defines, *bench_defines)]
    if coverage:
        command += ["--coverage-line"]
    command += sources
    log(f"build: verilator, {len(sources)} files, into {os.path.relpath(output, ROOT)}")
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (output / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise RuntimeError("verilator build failed: " + "; ".join(errors[:5]))
    log(f"build: done in {time.time() - started:.0f} s")
    return output / "Vawg_tb"


# Case expansion

def load_case(path):
    case = json.loads(path.read_text())
    case.setdefault("name", path.stem)
    return case


# Case keys of trigger conditions 0 and 1
CONDITION_KEYS = ({"source": "source", "holdoff": "holdoff", "triggers": "triggers"},
                  {"source": "source_1", "holdoff": "holdoff_1", "triggers": "triggers_1"})


def channel_source(description, condition=0):
    return description.get(CONDITION_KEYS[condition]["source"], "none")


def pin_triggers(case):
    """Return the taken cycles of every pin, as the case lists them or as periodic trains."""
    triggers = {int(pin): list(setting.get("triggers", [])) for pin, setting in case.get("pins", {}).items()}
    for pin, train in case.get("pin_trains", {}).items():
        triggers.setdefault(int(pin), []).extend(train["first"] + k * train["period"] for k in range(train["count"]))
    return {pin: sorted(cycles) for pin, cycles in triggers.items()}


def channel_triggers(case, description, condition=0):
    source = channel_source(description, condition)
    triggers = pin_triggers(case)
    if source.startswith("pin"):
        return list(triggers.get(int(source[3:]), []))
    if source == "any":
        return sorted({t for cycles in triggers.values() for t in cycles})
    return list(description.get(CONDITION_KEYS[condition]["triggers"], []))


def shared_window(candidates, holdoffs):
    """Return (cycle, conditions) of the taken triggers of one channel, both conditions judged against the
    last taken cycle of either, as the subsystem chapter's trigger conditioning gives."""
    by_cycle = {}
    for condition, cycles in enumerate(candidates):
        for cycle in cycles:
            by_cycle.setdefault(cycle, set()).add(condition)
    taken = []
    for cycle in sorted(by_cycle):
        passed = [k for k in sorted(by_cycle[cycle]) if not taken or cycle - taken[-1][0] >= max(holdoffs[k], 16)]
        if passed:
            taken.append((cycle, passed))
    return taken


def gated_triggers(description, candidates):
    """Apply the channel's clock gate and arming time to its candidates of both conditions.

    A candidate in a stopped stretch (first and last model cycle, the gate closed) is dropped and opens no
    window. Before armed_from the channel is idle with its gate open, so a candidate that passes the window
    is taken without effect and still opens it. The model starts armed in cycle 0, so it gets only the
    triggers taken from armed_from on.
    """
    stopped = description.get("stopped", [])
    candidates = [[t for t in cycles if not any(first <= t <= last for first, last in stopped)]
                  for cycles in candidates]
    armed_from = description.get("armed_from")
    if armed_from is None:
        return candidates
    holdoffs = [description.get(keys["holdoff"], 16) for keys in CONDITION_KEYS]
    taken = [(t, k) for t, conditions in shared_window(candidates, holdoffs) if t >= armed_from for k in conditions]
    return [[t for t, k in taken if k == condition] for condition in range(2)]


def model_case(case, full, extra_triggers=None):
    """Return the model's case for this testbench case.

    extra_triggers holds the software triggers of each condition by channel, from a first run.
    """
    cycles = case.get("full_cycles", case["cycles"]) if full else case["cycles"]
    channels = []
    for description in case.get("channels", []):
        item = {key: description[key] for key in ("channel", "idle", "table", "segments", "inject")
                if key in description}
        candidates = []
        for condition, keys in enumerate(CONDITION_KEYS):
            item[keys["holdoff"]] = description.get(keys["holdoff"], 16)

            # A trigger before arming is ignored by the specification, and the model starts armed at cycle 0
            triggers = [t for t in channel_triggers(case, description, condition) if t >= 0]
            if channel_source(description, condition) not in reg.NO_SOURCE:
                triggers += (extra_triggers or ({}, {}))[condition].get(description["channel"], [])
            candidates.append(sorted(triggers))
        for keys, triggers in zip(CONDITION_KEYS, gated_triggers(description, candidates)):
            item[keys["triggers"]] = triggers
        channels.append(item)
    return {
        "cycles": cycles,
        "trace_start": 0,
        "dropped_records": [],
        "dac": case.get("dac", {"channels": [0, 1], "mode": "normal"}),
        "channels": channels,
    }


def run_model(model_input, directory):
    directory = directory.resolve()
    directory.mkdir(parents=True, exist_ok=True)
    case_file = directory / "model_case.json"
    case_file.write_text(json.dumps(model_input, indent=1))

    # Give the model only the triggers before its last cycle, because a full-ring case lists 286,470 per
    # channel and the model then takes 23 minutes over 2,000 cycles. The ring comparison reads every
    # trigger from model_case.json.
    trimmed = dict(model_input, channels=[
        dict(channel, **{key: [t for t in channel[key] if t < model_input["cycles"]]
                         for key in ("triggers", "triggers_1") if key in channel})
        for channel in model_input["channels"]])
    run_file = directory / "model_run.json"
    run_file.write_text(json.dumps(trimmed, indent=1))
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    result = subprocess.run([sys.executable, "-m", "awg.expect", str(run_file), str(directory / "model")],
                            cwd=MODEL, capture_output=True, text=True, env=environment)
    (directory / "model.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        last = (result.stderr.strip().splitlines() or ["no output"])[-1]
        raise RuntimeError(f"model failed: {last}")
    return directory / "model"


class Stimulus:
    """Lines of the testbench's stimulus file."""

    def __init__(self, burst=254):
        self.lines = []
        self.burst = burst
        self.trace = False
        self.drained = False

    def add(self, text):
        self.lines.append(text)

    def write(self, address, words, status=0):
        words = list(words)
        for first in range(0, len(words), self.burst):
            burst = words[first:first + self.burst]
            self.lines.append(f"write {address + first:06x} {len(burst)} {status}")
            self.lines += [f"{w & 0xFFFFFFFF:08x}" for w in burst]

    def expect(self, address, value, mask=0xFFFFFFFF, status=0):
        self.lines.append(f"expect {address:06x} {value & 0xFFFFFFFF:08x} {mask:08x} {status}")

    def poll(self, address, value, mask, timeout_us):
        self.lines.append(f"poll {address:06x} {value:08x} {mask:08x} {timeout_us}")

    def text(self):
        return "\n".join(self.lines) + "\n"


def read_payloads(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_injections(path):
    injections = {}
    for line in path.read_text().splitlines():
        kind, address, mask = line.split()
        injections[(int(kind), int(address))] = int(mask, 16)
    return injections


def inject_value(mask, table):
    bits = [b for b in range(72) if mask >> b & 1]
    if not 1 <= len(bits) <= 2:
        raise RuntimeError(f"the INJECT register flips one or two bits, not {len(bits)}")
    value = bits[0] | (1 << (17 if table else 16))
    if len(bits) == 2:
        value |= bits[1] << 8 | 1 << 15
    return value


def segment_words(description):
    """Return the waveform words that a channel's segments occupy."""
    words = set()
    for segment in description.get("segments", []):
        if "samples" in segment:
            count = len(segment["samples"])
        else:
            count = segment["ramp"]["count"]
        start = segment["start_word"]
        words.update(range(start, start + -(-count // 4)))
    for injection in description.get("inject", []):
        if injection["memory"] == "wave":
            words.add(injection["address"])
    return sorted(words)


def contiguous(values):
    runs = []
    for value in values:
        if runs and runs[-1][-1] + 1 == value:
            runs[-1].append(value)
        else:
            runs.append([value])
    return runs


def load_channel(stimulus, description, model_dir):
    channel = description["channel"]
    base = reg.channel_base(channel)
    table = read_payloads(model_dir / f"channel{channel}_table.hex")
    if len(table) != reg.TABLE_DEPTH:
        raise RuntimeError(f"the model's table of channel {channel} has {len(table)} entries, not {reg.TABLE_DEPTH}")
    wave = read_payloads(model_dir / f"channel{channel}_wave.hex")
    injections = read_injections(model_dir / f"channel{channel}_inject.txt")
    stimulus.add(f"note load channel {channel}")

    # Write the table entries, arming an injection before its entry
    entries = sorted({item["entry"] for item in description.get("table", [])}
                     | {address for kind, address in injections if kind == 1})
    for run in contiguous(entries):
        pending = []
        for entry in run:
            if (1, entry) in injections:
                if pending:
                    stimulus.write(base + reg.TABLE + 2 * pending[0], words_of(table, pending))
                    pending = []
                stimulus.write(base + reg.INJECT, [inject_value(injections[(1, entry)], True)])
                stimulus.write(base + reg.TABLE + 2 * entry, words_of(table, [entry]))
            else:
                pending.append(entry)
        if pending:
            stimulus.write(base + reg.TABLE + 2 * pending[0], words_of(table, pending))

    # Write the waveform words the same way
    for run in contiguous(segment_words(description)):
        pending = []
        for word in run:
            if (0, word) in injections:
                if pending:
                    stimulus.write(base + reg.WAVE + 2 * pending[0], words_of(wave, pending))
                    pending = []
                stimulus.write(base + reg.INJECT, [inject_value(injections[(0, word)], False)])
                stimulus.write(base + reg.WAVE + 2 * word, words_of(wave, [word]))
            else:
                pending.append(word)
        if pending:
            stimulus.write(base + reg.WAVE + 2 * pending[0], words_of(wave, pending))


def words_of(payloads, indices):
    words = []
    for index in indices:
        words += [payloads[index] & 0xFFFFFFFF, payloads[index] >> 32]
    return words


def read_channels(model_dir):
    summary = {}
    for line in (model_dir / "channels.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 9:
            raise RuntimeError(f"channels.txt line has {len(fields)} fields, not 9: {line}")
        summary[int(fields[0])] = {
            "idle": int(fields[1], 16),
            "holdoff": int(fields[2]),
            "commit": int(fields[3], 16),
            "corrected": int(fields[4]),
            "uncorrectable": int(fields[5]),
            "error_status": int(fields[6]),
            "table_error": int(fields[7]),
            "holdoff_1": int(fields[8]),
        }
    return summary


def read_events(model_dir):
    events = {c: [] for c in range(4)}
    for line in (model_dir / "events.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 7:
            raise RuntimeError(f"events.txt line has {len(fields)} fields, not 7: {line}")
        cycle, channel, code, entry, offset, ecc, condition = (int(v) for v in fields)
        events[channel].append((cycle, code, entry, offset, ecc, condition))
    return events


def write_expected(model_dir, directory, cycles):
    """Convert the model's streams into the testbench's expectation files."""
    events = read_events(model_dir)
    for channel in range(4):
        rows = []
        for line in (model_dir / f"channel{channel}_stream.txt").read_text().splitlines()[:cycles]:
            _, outputs, markers = line.split()
            value = int(outputs, 16)
            rows.append(" ".join(f"{value >> (16 * k) & 0xFFFF:04x}" for k in range(8)) + f" {markers}")
        (directory / f"output_{channel}.hex").write_text("\n".join(rows) + "\n")
        (directory / f"events_{channel}.txt").write_text(
            "".join(" ".join(str(v) for v in event) + "\n" for event in events[channel]))

    # Decode the model's DAC lanes with the lane map
    for dac in range(2):
        rows = []
        for line in (model_dir / f"dac{dac}_lanes.txt").read_text().splitlines()[:2 * cycles]:
            lanes = [int(v, 16) for v in line.split()]
            samples = []
            for s in range(4):
                value = 0
                for d in range(7):
                    value |= (lanes[2 * s] >> d & 1) << (13 - d)
                    value |= (lanes[2 * s + 1] >> d & 1) << (6 - d)
                samples.append(value)
            rows.append(" ".join(f"{v:04x}" for v in samples) + f" {lanes[8] & 0xF:x}")
        (directory / f"dac_{dac}.hex").write_text("\n".join(rows) + "\n")
    return events


def status_word(**bits):
    names = {"committing": 0, "commit_passed": 1, "armed": 2, "playing": 3, "written": 4, "refused": 5,
             "uncorrectable": 6, "table_error": 7, "commit_failed": 8}
    value = mask = 0
    for name, bit in bits.items():
        mask |= 1 << names[name]
        value |= int(bit) << names[name]
    return value, mask


def resolve_address(step):
    if "address" in step:
        return int(step["address"], 0) if isinstance(step["address"], str) else step["address"]
    name = step["register"]
    if "channel" in step:
        return reg.channel_base(step["channel"]) + reg.CHANNEL[name] + step.get("offset", 0)
    return reg.GLOBAL[name] + step.get("offset", 0)


def trace_enabled(case):
    """Return whether the case compares the trace ring, which needs a setup step and a finish step."""
    if not case.get("trace", TRACE_DEFAULT):
        return False
    ops = [step["op"] for step in case.get("steps") or [{"op": "setup"}, {"op": "finish"}]]
    if "setup" not in ops or "finish" not in ops:
        if "trace" in case:
            raise RuntimeError("a trace comparison needs a setup step and a finish step")
        return False
    return True


def build_stimulus(case, model_dir, directory, full):
    cycles = case.get("full_cycles", case["cycles"]) if full else case["cycles"]
    summary = read_channels(model_dir)
    events = write_expected(model_dir, directory, cycles)
    described = {d["channel"]: d for d in case.get("channels", [])}
    stimulus = Stimulus(case.get("burst_words", 254))
    stimulus.trace = trace_enabled(case)
    stimulus.drained = False
    stimulus.add(f"case {case['name']}")
    stimulus.add(f"config interpolator_latency {latency.require('interpolator')}")
    for key, value in case.get("config", {}).items():
        stimulus.add(f"config {key} {value}")

    steps = case.get("steps") or [{"op": "default"}]
    for step in steps:
        op = step["op"]
        if op == "default":
            for sub in ("setup", "load", "commit", "run", "configure", "play", "finish", "counters"):
                emit(stimulus, case, {"op": sub}, described, summary, events, model_dir, cycles)
        else:
            emit(stimulus, case, step, described, summary, events, model_dir, cycles)
    stimulus.add("end")
    (directory / "stimulus.txt").write_text(stimulus.text())


def emit(stimulus, case, step, described, summary, events, model_dir, cycles):
    op = step["op"]
    channels = step.get("channels", sorted(described))

    if op == "setup":
        # Power up and wait for the host port and the clocks
        stimulus.add(f"usb_start {step.get('usb_period_ps', 16667)}")
        stimulus.add(f"reset_button {latency.RESET_BUTTON_NS}")
        stimulus.add("config usb_protocol_check 1")
        latencies = case.get("dac_latency_ps", latency.require("dac_bridge_ps"))
        stimulus.add(f"dac_latencies {len(latencies)}")
        stimulus.lines += [str(v) for v in latencies]
        stimulus.add(f"wait_ns {latency.require('power_up_ns')}")
        stimulus.expect(reg.GLOBAL["SHELL_ID"], 0x53484C31)
        stimulus.expect(reg.GLOBAL["ID"], 0x41574731)
        stimulus.poll(reg.GLOBAL["CLOCK_STATUS"], 0x7, 0x7, 200)
        for channel in range(4):
            idle = described.get(channel, {}).get("idle", 0)
            stimulus.write(reg.channel_base(channel) + reg.CHANNEL["IDLE_VALUE"], [idle & 0xFFFF])

        # A case that plays after a core reset starts capture itself with a trace_start step
        if stimulus.trace and step.get("trace_start", True):
            stimulus.add("trace_start 500")

    elif op == "load":
        for channel in channels:
            description = described[channel]
            base = reg.channel_base(channel)
            for condition, register in enumerate(("TRIGGER", "TRIGGER_1")):
                source = reg.SOURCES[channel_source(description, condition)]
                holdoff = description.get(CONDITION_KEYS[condition]["holdoff"], 16)
                stimulus.write(base + reg.CHANNEL[register], [source | holdoff << 8])
            if step.get("memories", True):
                load_channel(stimulus, description, model_dir)

    elif op == "commit":
        for channel in channels:
            base = reg.channel_base(channel)
            stimulus.write(base + reg.CHANNEL["COMMAND"], [1])
            stimulus.poll(base + reg.CHANNEL["STATUS"], 0, 1, 500)
            passed = summary[channel]["commit"] == 0
            value, mask = status_word(committing=0, commit_passed=passed, commit_failed=not passed)
            stimulus.expect(base + reg.CHANNEL["STATUS"], value, mask)
            stimulus.expect(base + reg.CHANNEL["COMMIT_RESULT"], summary[channel]["commit"], 0x7_01FF)

    elif op == "run":
        via = step.get("via", "command")
        ready = [c for c in channels if summary[c]["commit"] == 0]
        if via == "sync":
            stimulus.write(reg.GLOBAL["SYNC_RUN"], [sum(1 << c for c in ready)])
        for channel in ready:
            base = reg.channel_base(channel)
            if via == "command":
                stimulus.write(base + reg.CHANNEL["COMMAND"], [2])
            if step.get("poll", True):
                stimulus.poll(base + reg.CHANNEL["STATUS"], 4, 4, 200)
        for channel in channels:
            if channel not in ready:
                base = reg.channel_base(channel)
                stimulus.write(base + reg.CHANNEL["COMMAND"], [2])
                value, mask = status_word(armed=0, playing=0, refused=1)
                stimulus.expect(base + reg.CHANNEL["STATUS"], value, mask)

    elif op == "configure":
        for pin, setting in case.get("pins", {}).items():
            edge = {"off": 0, "rising": 1, "falling": 2, "both": 3}[setting.get("edge", "rising")]
            stimulus.write(reg.GLOBAL["PIN_CONFIG"] + int(pin), [edge | setting.get("filter", 0) << 8])
        dac = case.get("dac", {"channels": [0, 1], "mode": "normal"})
        a, b = dac.get("channels", [0, 1])
        mode = {"normal": 0, "ramp": 1, "constant": 2}[dac.get("mode", "normal")]
        stimulus.write(reg.GLOBAL["DAC_CONTROL"], [a | b << 4 | mode << 8])
        if mode == 2:
            stimulus.write(reg.GLOBAL["DAC_PATTERN"], [dac.get("pattern", 0) & 0x3FFF])

    elif op == "play":
        # Fix model cycle 0 and schedule the pin edges from the taken cycles
        if "arm_channel" in step:
            stimulus.add(f"arm_origin {step['arm_channel']} {latency.require('arming')}")
        else:
            stimulus.add(f"origin {latency.trigger_delay(15) + 8}")
        for pin, setting in case.get("pins", {}).items():
            width = setting.get("width", setting.get("filter", 0) + 2)
            delay = latency.trigger_delay(setting.get("filter", 0))
            edge = setting.get("edge", "rising")
            level = 0
            for taken in setting.get("triggers", []):
                change = taken - delay
                if edge == "both":
                    level ^= 1
                    stimulus.add(f"pin {pin} {change} {level}")
                elif edge == "falling":
                    stimulus.add(f"pin {pin} {change - width} 1")
                    stimulus.add(f"pin {pin} {change} 0")
                else:
                    stimulus.add(f"pin {pin} {change} 1")
                    stimulus.add(f"pin {pin} {change + width} 0")
        for pin, train in case.get("pin_trains", {}).items():
            delay = latency.trigger_delay(0)
            stimulus.add(f"pin_train {pin} {train['first'] - delay} {train['period']} {train['count']} "
                         f"{train.get('width', 2)}")
        for channel in range(4):
            if channel not in case.get("unchecked_channels", []):
                stimulus.add(f"expected {channel} {cycles}")
        if case.get("dac_check", True):
            stimulus.add(f"dac_expected {cycles}")

    elif op == "finish":
        stimulus.add("finish_checks")
        if stimulus.trace and not stimulus.drained:
            stimulus.add("trace_stop")
            if case.get("retrain"):
                stimulus.add("trace_settle_retrain")
            stimulus.add(f"trace_drain {case.get('trace_settle_ns', TRACE_SETTLE_NS)} "
                         f"{case.get('trace_drain_us', TRACE_DRAIN_US)} {TRACE_FRAME_RECORDS}")
            stimulus.drained = True

    elif op == "counters":
        for channel in channels:
            base = reg.channel_base(channel)
            values = summary[channel]
            stimulus.expect(base + reg.CHANNEL["CORRECTED_COUNT"], values["corrected"])
            stimulus.expect(base + reg.CHANNEL["UNCORRECTABLE_COUNT"], values["uncorrectable"])
            value, mask = status_word(uncorrectable=values["uncorrectable"] > 0, table_error=values["table_error"])
            stimulus.expect(base + reg.CHANNEL["STATUS"], value, mask)
            ended = events[channel] and events[channel][-1][1] in (5, 6)
            if ended:
                stimulus.expect(base + reg.CHANNEL["BOUNDARY_COUNT"], len(events[channel]))

    elif op in ("write", "expect", "poll"):
        address = resolve_address(step)
        if op == "write":
            status = step.get("status", 0)
            stimulus.write(address, step["data"], 256 if status == "any" else status)
        elif op == "expect":
            stimulus.expect(address, step["value"], step.get("mask", 0xFFFFFFFF), step.get("status", 0))
        else:
            stimulus.poll(address, step["value"], step.get("mask", 0xFFFFFFFF), step.get("timeout_us", 200))

    elif op == "raw_frame":
        frame = raw_frame(step)
        stimulus.add(f"raw {len(frame)}")
        stimulus.lines += [f"{b:02x}" for b in frame]

    elif op == "await_response":
        status = step.get("status", 0)
        stimulus.add(f"await_response {step.get('opcode', 2):02x} {step['tag']} {256 if status == 'any' else status} "
                     f"{step.get('timeout_us', 100)} {step.get('words', -1)}")

    elif op in ("expect_burst", "burst_rate"):
        address = resolve_address(step)
        command = f"burst_rate {step['label']}" if op == "burst_rate" else "expect_burst"
        stimulus.add(f"{command} {address:06x} {len(step['values'])} {step.get('status', 0)}")
        masks = step.get("masks", [0xFFFFFFFF] * len(step["values"]))
        stimulus.lines += [f"{v & 0xFFFFFFFF:08x} {m:08x}" for v, m in zip(step["values"], masks)]

    elif op == "force_reset":
        stimulus.add(f"force_reset {step['domain']} {step['cycles']} {step.get('after_bytes', 0)} "
                     f"{int(step.get('background', False))} {step.get('after_edges', 0)} "
                     f"{step.get('after_out_bytes', 0)} {step.get('delay_ps', 0)}")

    elif op == "poll_field":
        address = resolve_address(step)
        stimulus.add(f"poll_field {address:06x} {step['shift']} {step['width']} {step['low']} {step['high']} "
                     f"{step.get('timeout_us', 200)}")

    elif op == "expect_field":
        address = resolve_address(step)
        stimulus.add(f"expect_field {address:06x} {step['shift']} {step['width']} {step['low']} {step['high']}")

    elif op == "expect_if_status":
        address = resolve_address(step)
        stimulus.add(f"expect_if_status {step['status']} {address:06x} {step['value'] & 0xFFFFFFFF:08x} "
                     f"{step.get('mask', 0xFFFFFFFF):08x}")

    elif op == "host_clear":
        stimulus.add("host_clear")

    elif op in ("expect_events", "expect_silence", "usb_glitch", "host_expect", "mark_events",
                "expect_write_effect", "trace_start", "trace_stop", "trace_follow", "trace_drain", "trace_skip",
                "trace_expect", "trace_note", "window_read", "hold_hram_clock", "hold_acknowledge", "pin_train",
                "rate_begin", "rate_end", "usb_unplug", "wait_timestamp", "trace_ack", "trace_status",
                "trace_fetch", "trace_resync", "trace_validate", "expect_withdrawal", "deadline", "cycle_mark",
                "since_mark", "hram_eye_shift", "hram_retrain", "hram_retrain_again", "hram_retrain_wait",
                "trace_settle_retrain", "hram_wait_read", "hram_withhold", "hram_withheld", "retrain_spacing",
                "trace_dropped_change", "hram_eye_shift_training", "retrain_hold", "hram_backlog"):
        stimulus.add(f"{op} " + " ".join(str(v) for v in step.get("args", [])))

    elif op == "wave_write":
        base = reg.channel_base(step["channel"])
        if step.get("same"):
            payload = read_payloads(model_dir / f"channel{step['channel']}_wave.hex")[step["word"]]
            data = [payload & 0xFFFFFFFF, payload >> 32]
        else:
            data = step["data"]
        stimulus.write(base + reg.WAVE + 2 * step["word"], data)

    # Write table entries at any index the window can address: the model's payloads up to the table depth
    # and the fill payload beyond it, or the given words
    elif op == "table_write":
        base = reg.channel_base(step["channel"])
        if step.get("same"):
            table = read_payloads(model_dir / f"channel{step['channel']}_table.hex")
            data = []
            for entry in range(step["entry"], step["entry"] + step.get("count", 1)):
                payload = table[entry] if entry < reg.TABLE_DEPTH else step["fill"]
                data += [payload & 0xFFFFFFFF, payload >> 32]
        else:
            data = step["data"]
        stimulus.write(base + reg.TABLE + 2 * step["entry"], data, step.get("status", 0))

    elif op == "status":
        value, mask = status_word(**step["bits"])
        stimulus.expect(reg.channel_base(step["channel"]) + reg.CHANNEL["STATUS"], value, mask)

    elif op in ("wait_cycle", "wait_ns", "usb_start", "usb_stop", "usb_period", "usb_flush", "reset_button", "note", "wait_origin",
                "wait_usb_edges", "host_counters", "reset_domain", "config", "dac_dump"):
        arguments = " ".join(str(v) for v in step.get("args", []))
        stimulus.add(f"{op} {arguments}".strip())

    else:
        raise RuntimeError(f"unknown step {op}")


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def raw_frame(step):
    """Return the bytes of a request frame, corrupted or cut short when the step asks."""
    address = resolve_address(step)
    payload = step.get("data", [])
    count = step.get("count", len(payload) or 1)
    body = [step.get("opcode", 2), step["tag"], count & 0xFF, address & 0xFF, address >> 8 & 0xFF, address >> 16]
    for word in payload:
        body += [word >> (8 * k) & 0xFF for k in range(4)]
    crc = crc16(body) ^ step.get("crc_error", 0)
    frame = [0xA5] + body + [crc & 0xFF, crc >> 8]
    return step.get("prefix", []) + frame[:step.get("truncate", len(frame))]


# Software triggers and STOPs, placed from a first run

SOFTWARE_TRIGGER_TAKEN = 4
STOP_ACTS = 3


def read_accesses(directory):
    """Return the software triggers of conditions 0 and 1 and the STOPs of each channel from the
    recorded register writes.

    Cycle 0 of the subsystem chapter's register timing is the first cycle with reg_request
    high. A software trigger is taken in cycle 4, and a channel acts on STOP in cycle 3.
    SYNC_TRIGGER bit c raises condition 0 of channel c and bit c + 4 condition 1.
    """
    triggers = ({c: [] for c in range(4)}, {c: [] for c in range(4)})
    stops = {c: [] for c in range(4)}
    path = directory / "accesses.txt"
    if not path.exists():
        raise RuntimeError("the first run recorded no register writes")
    for line in path.read_text().splitlines():
        cycle, address, data = line.split()
        cycle, address, data = int(cycle), int(address, 16), int(data, 16)
        for channel in range(4):
            for condition in range(2):
                if address == reg.GLOBAL["SYNC_TRIGGER"] and data >> (channel + 4 * condition) & 1:
                    triggers[condition][channel].append(cycle + SOFTWARE_TRIGGER_TAKEN)
            if address == reg.GLOBAL["SYNC_STOP"] and data >> channel & 1:
                stops[channel].append(cycle + STOP_ACTS)
            if address == reg.channel_base(channel) + reg.CHANNEL["COMMAND"] and data == 3:
                stops[channel].append(cycle + STOP_ACTS)
    return triggers, stops


def apply_stops(model_dir, stops, dac_setting):
    """Rewrite the model's streams, events and DAC lanes for STOPs, which the model lacks.

    STOP cuts like a trigger, so W[s + 4] and every later word carry the idle sample, and a
    stop record naming the entry that ended is dated by W[s + 4] when the channel was playing.
    """
    sys.path.insert(0, str(MODEL))
    from awg.dac import dac_lanes
    from awg.interpolator import interpolate
    import numpy as np

    summary = read_channels(model_dir)
    events = read_events(model_dir)
    results = {}
    for channel in range(4):
        rows = [line.split() for line in (model_dir / f"channel{channel}_stream.txt").read_text().splitlines()]
        stream = np.array([[int(r[0], 16) >> (16 * lane) & 0xFFFF for lane in range(4)] for r in rows],
                          dtype=np.uint16)
        idle = summary[channel]["idle"] & 0xFFFE
        if stops[channel]:
            cut = min(stops[channel]) + 4
            stream[cut:] = idle
            kept = [e for e in events[channel] if e[0] < cut]
            playing = kept and kept[-1][1] not in (5, 6, 7)
            if playing and cut < len(rows):
                kept.append((cut, 7, kept[-1][2], 0, 0, 0))
            events[channel] = kept
        outputs, markers = interpolate(stream, idle)
        results[channel] = (outputs, markers)
        lines = []
        for n in range(len(rows)):
            word = sum(int(stream[n][lane]) << (16 * lane) for lane in range(4))
            value = sum((int(v) & 0xFFFF) << (16 * k) for k, v in enumerate(outputs[n]))
            mark = sum(int(m) << k for k, m in enumerate(markers[n]))
            lines.append(f"{word:016x} {value:032x} {mark:02x}\n")
        (model_dir / f"channel{channel}_stream.txt").write_text("".join(lines))

    ordered = sorted((e[0], c, *e[1:]) for c in range(4) for e in events[c])
    (model_dir / "events.txt").write_text("".join(" ".join(str(v) for v in e) + "\n" for e in ordered))
    for dac, channel in enumerate(dac_setting.get("channels", [0, 1])):
        lanes = dac_lanes(*results[channel])
        (model_dir / f"dac{dac}_lanes.txt").write_text(
            "".join(" ".join(f"{v:02x}" for v in row) + "\n" for row in lanes))


# Simulation

def run_simulation(binary, directory, timeout_us, wall_limit, plusargs=()):
    command = [str(binary), f"+case={directory}", f"+timeout_us={timeout_us}", *plusargs]
    if STOP.is_set():
        raise Stopped()
    timed_out = False
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True) as process:
        with RUNNING_LOCK:
            RUNNING.add(process)
            if STOP.is_set():
                process.kill()
        try:
            stdout, stderr = process.communicate(timeout=wall_limit)
        except subprocess.TimeoutExpired:
            process.kill()
            stdout, stderr = process.communicate()
            timed_out = True
        finally:
            with RUNNING_LOCK:
                RUNNING.discard(process)
    output = stdout + stderr
    if timed_out:
        output += f"\nFAIL wall-clock limit of {wall_limit} s reached\n"
    (directory / "sim.log").write_text(output)
    if STOP.is_set() and process.returncode < 0:
        raise Stopped()
    if timed_out:
        raise Undecided(f"wall-clock limit of {wall_limit} s reached")
    return output


def stop_running():
    """Keep further simulations from starting and end the running ones"""
    STOP.set()
    with RUNNING_LOCK:
        for process in RUNNING:
            process.kill()
        return len(RUNNING)


def verdict(output, name):
    for line in reversed(output.splitlines()):
        if line.startswith(("PASS ", "FAIL ")):
            return line.startswith("PASS "), line
    return False, f"FAIL {name}: simulation ended without a verdict"


def run_case(path, binary, full, wall_limit, base=None, extra=()):
    case = load_case(path)
    name = case["name"]
    directory = (base or BUILD / ("full" if full else "short")) / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    started = time.time()
    wall_limit = max(wall_limit, case.get("wall_limit_s", 0))
    rates = []
    try:
        model_dir = run_model(model_case(case, full), directory)
        build_stimulus(case, model_dir, directory, full)
        if binary is None:
            raise RuntimeError("no simulation binary")
        plusargs = list(case.get("plusargs", [])) + [a.format(directory=directory) for a in extra]
        if "spec_events" in case:
            plusargs.append("+show_events")

        # Record the register timing of software triggers and STOPs, then expect them
        if case.get("two_pass"):
            print(f"{name}: first run records the register writes", flush=True)
            run_simulation(binary, directory, case.get("timeout_us", 20000), wall_limit,
                           plusargs + ["+record_accesses"])
            triggers, stops = read_accesses(directory)
            model_dir = run_model(model_case(case, full, triggers), directory)
            apply_stops(model_dir, stops, case.get("dac", {}))
            build_stimulus(case, model_dir, directory, full)
        output = run_simulation(binary, directory, case.get("timeout_us", 20000), wall_limit, plusargs)
        passed, line = verdict(output, name)
        rates = [f"  {name}: {r}" for r in output.splitlines() if r.startswith("RATE ")]
        if trace_enabled(case):
            passed, line = compare_trace(case, directory, passed, line)
        if case.get("window"):
            passed, line = compare_window(case, directory, passed, line)
        if "spec_events" in case:
            passed, line = compare_spec_events(case, model_dir, output, directory, passed, line)
    except Undecided as error:
        passed, line, rates = None, f"FAIL {name}: undecided, {error}", []
    except (RuntimeError, KeyError, ValueError, OSError) as error:
        passed, line, rates = False, f"FAIL {name}: {error}", []
    summary = f"{line} ({time.time() - started:.0f} s, log {os.path.relpath(directory, ROOT)}/sim.log)"
    return passed, "\n".join([summary] + rates)


def compare_trace(case, directory, passed, line):
    """Compare the ring that the bench read with the model's record list."""
    import trace_check
    stops = read_accesses(directory)[1] if case.get("two_pass") else None
    lines = []
    try:
        failures = trace_check.check_case(directory, case.get("unchecked_channels", []), stops, lines.append)
    except (RuntimeError, ValueError, OSError) as error:
        failures = [str(error)]
    lines += [f"FAIL trace: {f}" for f in failures]
    (directory / "trace.log").write_text("\n".join(lines) + "\n")
    if failures:
        reason = f"trace: {failures[0]}" + (f" and {len(failures) - 1} more" if len(failures) > 1 else "")
        return False, (line + f"; {reason}") if not passed else f"FAIL {case['name']}: {reason}"
    return passed, line


def event_differences(expected, found, who):
    """Describe where an event list departs from the hand-worked list of one channel."""
    for index in range(max(len(expected), len(found))):
        want = tuple(expected[index]) if index < len(expected) else None
        have = tuple(found[index]) if index < len(found) else None
        if want != have:
            return [f"{who} has event {have} where the hand-worked list has {want} "
                    "(cycle, code, entry, offset, condition)"]
    return []


def compare_spec_events(case, model_dir, output, directory, passed, line):
    """Compare the model's events and the events seen at the subsystem ports with the case's
    hand-worked list, which the generator took from the playback rules of the specification."""
    cycles = case["cycles"]
    model = read_events(model_dir)
    seen = {c: [] for c in range(4)}
    pattern = re.compile(r"channel (\d) event at model cycle (-?\d+): code (\d+) entry (\d+) offset (\d+) "
                         r"ecc \d+ condition (\d+)")
    for match in pattern.finditer(output):
        channel, cycle, *fields = (int(v) for v in match.groups())
        if 0 <= cycle < cycles:
            seen[channel].append((cycle, *fields))
    failures = []
    lines = []
    for channel, expected in sorted(case["spec_events"].items()):
        channel = int(channel)
        from_model = [(e[0], e[1], e[2], e[3], e[5]) for e in model[channel] if e[0] < cycles]
        found = [f"channel {channel}: {f}" for f in event_differences(expected, from_model, "the model")]
        found += [f"channel {channel}: {f}" for f in event_differences(expected, seen[channel], "the RTL")]
        lines.append(f"spec_events channel {channel}: {len(expected)} hand-worked events, "
                     f"{'differ' if found else 'equal to the model and the RTL'}")
        failures += found
    lines += [f"FAIL spec_events: {f}" for f in failures]
    (directory / "spec_events.log").write_text("\n".join(lines) + "\n")
    if failures:
        reason = f"spec_events: {failures[0]}" + (f" and {len(failures) - 1} more" if len(failures) > 1 else "")
        return False, (line + f"; {reason}") if not passed else f"FAIL {case['name']}: {reason}"
    return passed, line


def compare_window(case, directory, passed, line):
    """Compare the window words that the bench read with the model's port outputs."""
    import window_check
    lines = []
    try:
        failures = window_check.check_case(directory, lines.append)
    except (RuntimeError, ValueError, OSError, IndexError) as error:
        failures = [str(error)]
    lines += [f"FAIL window: {f}" for f in failures]
    (directory / "window.log").write_text("\n".join(lines) + "\n")
    if failures:
        reason = f"window: {failures[0]}" + (f" and {len(failures) - 1} more" if len(failures) > 1 else "")
        return False, (line + f"; {reason}") if not passed else f"FAIL {case['name']}: {reason}"
    return passed, line


def run_trace_self_test():
    """Show the ring comparison failing on planted faults."""
    import trace_check
    started = time.time()
    try:
        import window_check
        lines = []
        failures = trace_check.self_test(BUILD / "trace_self_test", lines.append)
        failures += window_check.self_test(lines.append)
        (BUILD / "trace_self_test" / "self_test.log").write_text("\n".join(lines) + "\n")
    except (RuntimeError, ValueError, OSError) as error:
        failures = [str(error)]
    result = ("PASS trace_self_test: the ring and window comparisons caught every planted fault" if not failures
              else f"FAIL trace_self_test: {failures[0]}")
    return not failures, f"{result} ({time.time() - started:.0f} s)"


def run_self_test(binary, wall_limit):
    """Plant one wrong sample and one wrong event condition in the expectations of a case and require the
    bench to report both."""
    path = CASES / "loops_65_66_67.json"
    case = load_case(path)
    directory = BUILD / "self_test"
    if directory.exists():
        shutil.rmtree(directory)
    started = time.time()
    try:
        model_dir = run_model(model_case(case, False), directory)
        build_stimulus(case, model_dir, directory, False)
        expected = directory / "output_0.hex"
        rows = expected.read_text().splitlines()
        fields = rows[100].split()
        fields[3] = f"{int(fields[3], 16) ^ 0x10:04x}"
        rows[100] = " ".join(fields)
        expected.write_text("\n".join(rows) + "\n")
        events = directory / "events_1.txt"
        rows = events.read_text().splitlines()
        fields = rows[0].split()
        fields[5] = str(1 - int(fields[5]))
        rows[0] = " ".join(fields)
        events.write_text("\n".join(rows) + "\n")
        condition = f"channel 1 cycle {fields[0]}: event {' '.join(fields[1:2])} entry"
        if binary is None:
            raise RuntimeError("no simulation binary")
        output = run_simulation(binary, directory, case.get("timeout_us", 20000), wall_limit)
        passed, line = verdict(output, case["name"])
        caught = not passed and "channel 0 word 100 output 3" in output and condition in output
        result = (f"PASS self_test: the bench failed on a planted wrong sample and a planted wrong event condition "
                  f"({line.strip()})" if caught
                  else f"FAIL self_test: the planted wrong sample or event condition was not reported ({line.strip()})")
    except Undecided as error:
        caught, result = None, f"FAIL self_test: undecided, {error}"
    except (RuntimeError, KeyError, ValueError, OSError) as error:
        caught, result = False, f"FAIL self_test: {error}"
    return caught, f"{result} ({time.time() - started:.0f} s, log {os.path.relpath(directory, ROOT)}/sim.log)"


def schedule(paths, first):
    """Order the cases: those named first, then the long ones, then the rest by name"""
    rank = {name: index for index, name in enumerate(LONG_CASES)}
    leading = [p for p in paths if p.stem in first]
    others = sorted((p for p in paths if p.stem not in first), key=lambda p: (rank.get(p.stem, len(rank)), p.stem))
    return leading, others


def select_cases(names, full):
    paths = sorted(p for p in CASES.glob("*.json") if p.name != "model_example.json")
    if names:
        chosen = [p for p in paths if p.stem in names]
        unknown = set(names) - {p.stem for p in chosen}
        if unknown:
            raise SystemExit(f"unknown cases: {' '.join(sorted(unknown))}")
        return chosen
    return [p for p in paths if full or not load_case(p).get("full_only")]


def main(argv):
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--full", action="store_true", help="full-length cases for a release run")
    parser.add_argument("--coverage", action="store_true", help="line-coverage build and figure")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--wall-limit", type=int, default=1200, help="seconds per case")
    parser.add_argument("--stop-at-failure", action="store_true",
                        help="run no further case once one has failed, as a planted-fault check needs")
    parser.add_argument("--first", default="",
                        help="comma-separated cases to run before the others, alone when stopping at a failure")
    parser.add_argument("--icarus", action="store_true", help="four-state run in Icarus Verilog")
    parser.add_argument("--plant-unknown", action="store_true",
                        help="with --icarus, force one X onto a control output to show the check failing")
    parser.add_argument("--mutant", help="run against a planted RTL fault from tb/mutants.py")
    parser.add_argument("--prepare", action="store_true", help="write model results and stimuli only")
    parser.add_argument("--binary", help="use an existing simulation binary instead of building")
    parser.add_argument("--trace", action="store_true", help="compare the trace ring in every case that can, as by default")
    parser.add_argument("--rtl-root", help="take the RTL, file lists, primitives and HyperRAM model from this tree")
    args = parser.parse_args(argv)

    if args.trace:
        global TRACE_DEFAULT
        TRACE_DEFAULT = True

    if args.icarus:
        import four_state
        return four_state.main(plant=args.plant_unknown)

    paths = select_cases(args.cases, args.full)
    log(f"tb: {len(paths)} cases, {'full' if args.full else 'short'} length")
    first = [name for name in args.first.split(",") if name]
    unknown = set(first) - {p.stem for p in paths}
    if unknown:
        log(f"tb: --first names cases outside this run, run in their usual place: {' '.join(sorted(unknown))}")

    # Check that the committed cases match their generator
    generator = subprocess.run([sys.executable, str(ROOT / "tb" / "gen_cases.py"), "--check"],
                               capture_output=True, text=True)
    cases_current = generator.returncode == 0
    log("PASS cases_current" if cases_current else
        f"FAIL cases_current: {(generator.stdout + generator.stderr).strip()}")

    if args.prepare:
        failed = 0
        for path in paths:
            case = load_case(path)
            directory = BUILD / "prepare" / case["name"]
            try:
                model_dir = run_model(model_case(case, args.full), directory)
                build_stimulus(case, model_dir, directory, args.full)
                log(f"prepared {case['name']}")
            except (RuntimeError, KeyError, ValueError, OSError) as error:
                failed += 1
                log(f"FAIL {case['name']}: {error}")
        return 1 if failed else 0

    binary = None
    build_error = None
    try:
        if args.binary:
            binary = pathlib.Path(args.binary).resolve()
        elif args.mutant:
            import mutants
            rtl_root = mutants.plant(args.mutant, BUILD / "mutant" / args.mutant / "tree")
            binary = build_verilator(BUILD / "mutant" / args.mutant / "obj", rtl_root=rtl_root)
            paths = [CASES / f"{mutants.case_of(args.mutant)}.json"]
        else:
            rtl_root = pathlib.Path(args.rtl_root).resolve() if args.rtl_root else ROOT
            binary = build_verilator(BUILD / ("coverage" if args.coverage else "verilator"), args.coverage,
                                     rtl_root=rtl_root)
    except RuntimeError as error:
        build_error = str(error)
        log(f"build: FAIL {build_error}")

    results = []
    leading, others = schedule(paths, first)
    stopped = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        base = BUILD / "mutant" / args.mutant if args.mutant else None
        extra = ["+verilator+coverage+file+{directory}/coverage.dat"] if args.coverage else []

        def submit(chosen, self_tests):
            futures = {pool.submit(run_case, p, binary, args.full, args.wall_limit, base, extra): p.stem
                       for p in chosen}
            if self_tests:
                futures[pool.submit(run_self_test, binary, args.wall_limit)] = "self_test"
                futures[pool.submit(run_trace_self_test)] = "trace_self_test"
            return futures

        # Run the first cases on their own when a failure stops the run, so that a catch by one of them
        # does not wait for other cases
        waves = [leading, others] if args.stop_at_failure and leading else [leading + others]
        for number, chosen in enumerate(waves):
            last = number == len(waves) - 1
            if STOP.is_set():
                log(f"stop: {len(chosen)} further cases not run")
                break
            futures = submit(chosen, last and not args.cases and not args.mutant)
            for future in concurrent.futures.as_completed(futures):
                if future.cancelled():
                    continue
                try:
                    passed, line = future.result()
                except Stopped:
                    stopped += 1
                    continue
                log(line)
                results.append(passed)

                # Leave the queued cases and end the running ones once one has failed
                if args.stop_at_failure and passed is False and not STOP.is_set():
                    cancelled = sum(other.cancel() for other in futures)
                    running = stop_running()
                    log(f"stop: {futures[future]} failed, {cancelled} queued cases not run, "
                        f"{running} running cases ended")
    if stopped:
        log(f"stop: {stopped} cases ended before their verdict, not counted")

    if args.coverage and binary is not None:
        import coverage_report
        if not coverage_report.report(BUILD / ("full" if args.full else "short"), BUILD / "coverage"):
            results.append(False)

    # A planted fault passes when its case fails
    if args.mutant and not build_error:
        caught = all(r is False for r in results)
        log(f"{'PASS' if caught else 'FAIL'} mutant {args.mutant}: "
            f"{'caught' if caught else 'not caught'} by {paths[0].stem}")
        results = [caught]

    results.append(cases_current)
    passed = sum(1 for r in results if r is True)
    undecided = sum(1 for r in results if r is None)
    failed = sum(1 for r in results if r is False) + undecided + (1 if build_error else 0)
    if undecided:
        log(f"undecided: {undecided} cases reached the wall-clock limit, counted as failed")
    log(f"{passed} passed, {failed} failed")
    if failed == undecided and undecided:
        return UNDECIDED_EXIT
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
