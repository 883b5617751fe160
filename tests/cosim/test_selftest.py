"""Bring-up self-test against the simulation"""

import os
import re
import subprocess
import sys
import time

import pytest

from holm_awg import registers as reg
from holm_awg.channels import Channel, Entry, enable_channels, software_trigger
from holm_awg.port import HostPort
from holm_awg.selftest import STEPS, run_selftest
from holm_awg.simulation import SimulationTransport
from holm_awg.status import decode

import planted
from scenario import BUILD_RUNS, ROOT, say

# One channel and the first 64 waveform words keep a passing run under a minute; the release run tests
# all four channels and the whole memory
FULL = os.environ.get("COSIM_FULL") == "1"
HOLD = 20e-6
CHANNELS = (0,)
WORDS = 64

# Training rules of the self-test chapter, in DQ delay steps, and the width that the rules at the nominal
# step asked for
SWEEP_LAST = 124
MINIMUM_RUN = 40
MINIMUM_MARGIN = 20
NOMINAL_RUN = 32
STEP_NS = 0.025
PROBE_LIMIT = 16

# Read data eye of the simulated board closed early at 2.6 ns, a caller's plusarg in place of the board's
# 3.0 ns, so that the passing run (60 to 96) is narrower than the minimum but not than the nominal step's
# width, with both edges inside the sweep
EYE_NARROW = "+hram_eye_close_ns=2.6"

# Read data eye opening after the latest sampling point of the delay range, which is about 3.8 ns at setting 0
EYE_OUTSIDE = ("+hram_eye_open_ns=3.9", "+hram_eye_close_ns=4.5")

# Codeword bit 20 stuck at 1 in waveform words 0 to 1,023, which the code corrects
STUCK_BIT = "wave_bit_20_stuck"

# Memory checks in their order, with the figure that each leaves when it passes on 64 words
MEMORY_CHECKS = (
    ("waveform address lines", {"address_lines": 12}),
    ("waveform bits", {"bit_words": 32}),
    ("patterns A and B", {"samples_checked": 2 * 4 * WORDS}),
    ("table address lines", {"table_address_lines": 9}),
    ("table bits", {"table_tests": 3}),
    ("INJECT", {"inject_corrected": 1, "inject_uncorrectable": 1, "inject_flagged": True}),
)

# Planted memory faults, the check that must fail on channel 0 and its fault. A stuck address line 10
# makes word 0 hold the pattern of word 1024, which the walk writes after it.
MEMORY_FAULTS = {
    STUCK_BIT: ("waveform bits", dict(
        memory="waveform", kind="data", bit=20, value=1, words=(0, 15),
        text="channel 0 waveform memory: data bit 20 (sample 1 bit 4) stuck at 1, seen in words 0 to 15")),
    "wave_check_bit_70_stuck_low": ("waveform bits", dict(
        memory="waveform", kind="check", bit=70, value=0, words=(2048, 2063),
        text="channel 0 waveform memory: check bit 6 (codeword bit 70) stuck at 0, seen in words 2048 to 2063")),
    "wave_address_line_10_stuck_low": ("waveform address lines", dict(
        memory="waveform", kind="address", lines=[10], at=0, found=1024,
        text="channel 0 waveform memory: address line 10 stuck or shorted, word 0 read back as word 1024")),
    "table_start_word_bit_3_stuck_high": ("table bits", dict(
        memory="table", kind="data", bit=8, value=1,
        text="channel 0 sequence table: data bit 8 (start_word bit 3) stuck at 1")),
}


def open_simulation(binary, name, arguments=()):
    directory = BUILD_RUNS / name
    transport = SimulationTransport(directory, binary=binary, arguments=arguments)
    say(f"{name}: powered up at {transport.time * 1e6:.1f} us, files in {directory}")
    return transport


def selftest(transport, channels=CHANNELS, words=WORDS):
    """Run the self-test, print its lines as they come, and return the report, the lines and the
    HRAM_CAPTURE fields read straight after the training step"""
    port = HostPort(transport)
    lines = []
    capture = {}

    def progress(line):
        lines.append(line)
        say(line)
        if line.split()[0] == "training":
            capture.update(decode("HRAM_CAPTURE", port.read_word(reg.HRAM_CAPTURE)))
            say(f"HRAM_CAPTURE after the training step: {capture}")

    started = time.monotonic()
    report = run_selftest(port, hold=HOLD, channels=channels, memory_words=words, progress=progress)
    say(f"{report.summary}, {time.monotonic() - started:.0f} s, simulated {transport.time * 1e6:.0f} us")
    return report, lines, capture


def step_lines(lines):
    """The step lines among the progress lines, by step name"""
    return {line.split()[0]: line for line in lines if line.split()[0] in STEPS}


def expected_run(capture):
    """Width, both margins and the broken rules of a trained run, by the rules of the training step"""
    first, last, setting = capture["first_setting"], capture["last_setting"], capture["setting"]
    width, margins = last - first, (setting - first, last - setting)
    broken = []
    if width < MINIMUM_RUN:
        broken.append(f"passing run narrower than {MINIMUM_RUN} steps")
    if margins[0] < MINIMUM_MARGIN:
        broken.append(f"margin to the first passing setting below {MINIMUM_MARGIN} steps")
    if margins[1] < MINIMUM_MARGIN:
        broken.append(f"margin to the last passing setting below {MINIMUM_MARGIN} steps")
    return width, margins, broken


def check_trained_run(training, capture):
    """A retrain that passed, with both edges seen, judged and reported from HRAM_CAPTURE"""
    first, last, setting = capture["first_setting"], capture["last_setting"], capture["setting"]
    assert capture["done"] and not capture["failed"] and not capture["no_edge"]
    assert (training.figures["first_setting"], training.figures["last_setting"], training.figures["setting"]) == \
        (first, last, setting)

    # Both edges inside the sweep, and the centre rule of training
    assert 0 < first <= last < SWEEP_LAST
    assert setting == first + 4 * ((last - first) // 8)
    width, margins, broken = expected_run(capture)
    assert (training.figures["width"], training.figures["margin_first"], training.figures["margin_last"]) == \
        (width, *margins)
    assert training.figures["first_edge_seen"] is True and training.figures["last_edge_seen"] is True

    # Run, width, setting and margins in steps and in ns, then the broken rules after the line
    assert (f"passing run {first} to {last} ({width} steps, minimum {MINIMUM_RUN}), chosen {setting}, "
            f"margins {margins[0]} and {margins[1]} steps ({margins[0] * STEP_NS:.2f} and "
            f"{margins[1] * STEP_NS:.2f} ns at the assumed 25 ps), trainings {capture['trainings']}") in training.text
    assert "not seen" not in training.text and "at least" not in training.text
    found = re.search(rf", trainings {capture['trainings']}(?:: (.*))?$", training.text)
    assert found, training.text
    assert (found.group(1).split("; ") if found.group(1) else []) == broken
    return broken


def check_passing_report(report, lines, capture, channels, words):
    assert report.passed, "\n".join(report.lines())
    assert [step.name for step in report.steps] == list(STEPS)
    assert report.failed_step is None and report.not_run == []
    assert report.summary == f"self-test passed, {len(STEPS)} steps"

    # Every step prints its line once, in order, with its verdict
    shown = [line for line in lines if line.split()[0] in STEPS]
    assert shown == [step.line() for step in report.steps]
    for step in report.steps:
        assert step.line().split()[:2] == [step.name, "pass"]

    # Figures of each step and their place in the line
    link = report.step("link")
    assert (link.figures["shell_id"], link.figures["id"], link.figures["config"]) == \
        (reg.SHELL_ID_RESET, reg.ID_RESET, reg.CONFIG_RESET)
    assert link.figures["scratch_wrong"] == 0 and link.figures["frames_resent"] == 0
    assert f"SHELL_ID 0x{reg.SHELL_ID_RESET:08x}" in link.text and "SCRATCH 36/36 patterns" in link.text

    clocks = report.step("clocks")
    assert clocks.figures["pll_a_locked"] and clocks.figures["pll_b_locked"] and clocks.figures["word_phase_passed"]
    assert 1 <= clocks.figures["startup_attempts"] <= 7
    for name in ("dropped_frames", "clock_losses", "access_timeouts"):
        assert clocks.figures[f"{name}_after"] == clocks.figures[f"{name}_before"]
    assert f"after {clocks.figures['startup_attempts']} attempt(s)" in clocks.text

    # The simulation's usual eye passes with both edges seen and no rule broken
    training = report.step("training")
    assert check_trained_run(training, capture) == []
    width, margins, _ = expected_run(capture)
    assert width >= MINIMUM_RUN and min(margins) >= MINIMUM_MARGIN

    memory = report.step("memory")
    for channel in channels:
        figures = memory.figures[f"channel_{channel}"]
        assert "fault" not in figures, figures["fault"]
        assert (figures["address_lines"], figures["bit_words"], figures["table_address_lines"],
                figures["table_tests"], figures["probes"]) == (12, 32, 9, 3, 0)
        assert figures["samples_checked"] == 2 * 4 * words
        assert (figures["inject_corrected"], figures["inject_uncorrectable"], figures["inject_flagged"]) == (1, 1, True)
        assert "corrected_start" in figures and "uncorrectable_start" in figures
        assert (f"  channel {channel}: 12 waveform and 9 table address lines, 32 bit-pattern words, 3 table tests, "
                f"{2 * 4 * words} samples of patterns A and B, single-bit error counted 1, double-bit counted 1") \
            in lines
    assert memory.text == (f"channels {' '.join(map(str, channels))}: address lines, data and check bits of the "
                           f"waveform memory and the sequence table, waveform words 0 to {words - 1} in patterns A "
                           f"and B, INJECT single and double")

    dac = report.step("dac")
    counts = [dac.figures[f"{label}_words"] for label in ("ramp", "constant 0x2aaa", "constant 0x1555")]
    assert all(count > 0 for count in counts)
    assert f"{sum(counts)} DAC words checked" in dac.text

    playback = report.step("playback")
    assert playback.figures["checkable"]


def test_selftest_passes(harness):
    transport = open_simulation(harness, "selftest_pass")
    try:
        report, lines, capture = selftest(transport)
        faults = transport.faults()
    finally:
        transport.close()
    check_passing_report(report, lines, capture, CHANNELS, WORDS)
    assert faults == []


@pytest.mark.skipif(not FULL, reason="four channels and the whole memory take over 15 minutes, COSIM_FULL=1 only")
def test_selftest_passes_all_channels(harness):
    transport = open_simulation(harness, "selftest_pass_full")
    try:
        report, lines, capture = selftest(transport, channels=range(reg.CHANNELS), words=reg.CHANNEL_WAVE_LENGTH)
        faults = transport.faults()
    finally:
        transport.close()
    check_passing_report(report, lines, capture, range(reg.CHANNELS), reg.CHANNEL_WAVE_LENGTH)
    assert faults == []


def check_stopped_at_training(report, lines):
    assert not report.passed
    assert report.failed_step == "training"
    assert report.not_run == ["memory", "dac", "playback"]
    assert [step.passed for step in report.steps] == [True, True, False, None, None, None]
    assert report.summary == "self-test FAILED at step training, not run: memory, dac, playback"
    assert list(step_lines(lines)) == ["link", "clocks", "training"]


def test_selftest_fails_at_training_with_a_narrow_eye(harness):
    """The retrain passes, but its run is narrower than the minimum width"""
    transport = open_simulation(harness, "selftest_eye_narrow", [EYE_NARROW])
    try:
        report, lines, capture = selftest(transport)
        faults = transport.faults()
    finally:
        transport.close()
    assert faults == []
    check_stopped_at_training(report, lines)
    training = report.step("training")
    assert training.figures["done"] and not training.figures["failed"] and training.figures["attempts"] == 1
    assert training.text.startswith("retrain passed after 1 attempt(s): ")
    broken = check_trained_run(training, capture)
    assert NOMINAL_RUN <= capture["last_setting"] - capture["first_setting"] < MINIMUM_RUN
    assert broken[0] == f"passing run narrower than {MINIMUM_RUN} steps"
    assert training.line().split()[:2] == ["training", "FAIL"]


def test_selftest_fails_at_training_with_the_eye_outside(harness):
    transport = open_simulation(harness, "selftest_eye_outside", EYE_OUTSIDE)
    try:
        report, lines, _ = selftest(transport)
        faults = transport.faults()
    finally:
        transport.close()
    assert faults == []
    check_stopped_at_training(report, lines)
    training = report.step("training")
    assert training.figures["failed"] and not training.figures["done"]
    assert (training.figures["first_setting"], training.figures["last_setting"]) == (127, 127)
    assert training.figures["attempts"] == 3
    assert training.text == "retrain failed 3 time(s), no setting passed, capture disabled"


def test_selftest_program_exit_status(harness):
    """The bench program exits with 1 and names the failed step"""
    command = [sys.executable, "-m", "holm_awg", "--sim", "--sim-binary", str(harness),
               "--sim-dir", str(BUILD_RUNS / "selftest_program"), f"--sim-arg={EYE_NARROW}",
               "selftest", "--hold", "20us", "-c", "0", "--memory-words", str(WORDS)]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=600)
    output = (result.stdout + result.stderr).splitlines()
    for line in output:
        say(f"program: {line}")
    assert result.returncode == 1
    assert [line.split()[:2] for line in output if line.split()[:1] in (["link"], ["clocks"], ["training"])] == \
        [["link", "pass"], ["clocks", "pass"], ["training", "FAIL"]]
    training = next(line for line in output if line.startswith("training"))
    assert f"passing run narrower than {MINIMUM_RUN} steps" in training
    assert "self-test FAILED at step training, not run: memory, dac, playback" in output
    assert output[-1] == "error: self-test failed at step training"


# Planted memory faults

def play_clean_pattern(binary, name):
    """Play 64 zero samples from word 0 once on channel 0 and return the rise of both SECDED counts"""
    transport = open_simulation(binary, name)
    try:
        port = HostPort(transport)
        assert 0 in enable_channels(port, [0])
        channel = Channel(port, 0)
        channel.stop()
        channel.set_trigger(0, "software")
        channel.write_waveform(0, [0] * 64)
        channel.write_table({0: Entry(0, 64)})
        before = [channel.read(reg.CHANNEL_CORRECTED_COUNT), channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT)]
        assert channel.commit().passed
        channel.run()
        transport.wait(2e-6)
        software_trigger(port, [0])
        transport.wait(5e-6)
        channel.stop()
        after = [channel.read(reg.CHANNEL_CORRECTED_COUNT), channel.read(reg.CHANNEL_UNCORRECTABLE_COUNT)]
    finally:
        transport.close()
    rise = [(b - a) % (1 << 32) for a, b in zip(before, after)]
    say(f"{name}: clean pattern played, corrected count rose by {rise[0]}, uncorrectable by {rise[1]}")
    return rise


def test_stuck_bit_breaks_the_memory(harness):
    """Without the plant a clean pattern plays without SECDED counts, with it every word is corrected"""
    assert play_clean_pattern(harness, "memory_probe_clean") == [0, 0]
    corrected, uncorrectable = play_clean_pattern(planted.build_planted(STUCK_BIT), "memory_probe_stuck")
    assert corrected > 0 and uncorrectable == 0


@pytest.mark.parametrize("name", list(MEMORY_FAULTS))
def test_selftest_names_a_planted_memory_fault(name):
    """Each plant fails the memory step with its channel, memory and bit or address line named; the
    unchanged build passes the same step in test_selftest_passes"""
    failing, expected = MEMORY_FAULTS[name]
    transport = open_simulation(planted.build_planted(name), f"selftest_{name}")
    try:
        report, lines, _ = selftest(transport)
        faults = transport.faults()
    finally:
        transport.close()
    assert faults == []
    assert not report.passed
    assert report.failed_step == "memory"
    assert [step.passed for step in report.steps] == [True, True, True, False, None, None]
    assert report.not_run == ["dac", "playback"]
    assert report.summary == "self-test FAILED at step memory, not run: dac, playback"

    # The channel's fault and the step line that repeats its text
    memory = report.step("memory")
    figures = memory.figures["channel_0"]
    fault = dict(figures["fault"])
    if "words" in fault:
        fault["words"] = tuple(fault["words"])
    assert {key: fault.get(key) for key in expected} == expected
    assert f"  {expected['text']}" in lines
    assert memory.text == expected["text"] + ", later checks of a failed channel not run"
    assert step_lines(lines)["memory"].split()[:2] == ["memory", "FAIL"]

    # Figures of the checks that passed before the failing one, none from it or after it
    names = [check for check, _ in MEMORY_CHECKS]
    for check, passing in MEMORY_CHECKS:
        if names.index(check) < names.index(failing):
            assert {key: figures.get(key) for key in passing} == passing, check
        else:
            assert not set(passing) & set(figures), (check, figures)

    # A stuck bit is named by a search, an address line by the walk alone
    if expected["kind"] == "address":
        assert figures["probes"] == 0
    else:
        assert 1 <= figures["probes"] <= PROBE_LIMIT
    say(f"{name}: {expected['text']}, {figures['probes']} probes")
