"""Bring-up self-test against the simulation"""

import os
import subprocess
import sys
import time

import pytest

from holm_awg import registers as reg
from holm_awg.channels import Channel, Entry, enable_channels, software_trigger
from holm_awg.port import HostPort
from holm_awg.selftest import STEPS, run_selftest
from holm_awg.simulation import SimulationTransport

import planted
from scenario import BUILD_RUNS, ROOT, say

# One channel and the first 64 waveform words keep a passing run to about two minutes; the release run tests
# all four channels and the whole memory
FULL = os.environ.get("COSIM_FULL") == "1"
HOLD = 20e-6
CHANNELS = (0,)
WORDS = 64

# Read data eye past the latest sampling point of the delay range
EYE_OUTSIDE = "+hram_eye_shift_ns=0.8"

# Stick codeword bit 20 (sample 1, bit 4) at 1 in waveform words 0 to 1,023 of every channel, one column of
# the first 1,024-word block, by forcing it in the write data of the memory
STUCK_BIT = "wave_bit_20_stuck"
planted.PLANTS.setdefault(STUCK_BIT, (
    "rtl/core/awg_channel.sv",
    "    .address(wave_address),\n    .write_data(write_codeword ^ memory_flip),",
    "    .address(wave_address),\n"
    "    .write_data((write_codeword ^ memory_flip) | {51'd0, wave_address < 12'd1024, 20'd0}),"))


def open_simulation(binary, name, arguments=()):
    directory = BUILD_RUNS / name
    transport = SimulationTransport(directory, binary=binary, arguments=arguments)
    say(f"{name}: powered up at {transport.time * 1e6:.1f} us, files in {directory}")
    return transport


def selftest(transport, channels=CHANNELS, words=WORDS):
    """Run the self-test, print its lines as they come and return the report and the lines"""
    lines = []

    def progress(line):
        lines.append(line)
        say(line)

    started = time.monotonic()
    report = run_selftest(HostPort(transport), hold=HOLD, channels=channels, memory_words=words,
                          progress=progress)
    say(f"{report.summary}, {time.monotonic() - started:.0f} s, simulated {transport.time * 1e6:.0f} us")
    return report, lines


def step_lines(lines):
    """The step lines among the progress lines, by step name"""
    return {line.split()[0]: line for line in lines if line.split()[0] in STEPS}


def check_passing_report(report, lines, channels, words):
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

    # The simulation trains to setting 12 with a run of 0 to 28 (co-simulation chapter)
    training = report.step("training")
    assert training.figures["done"] and not training.figures["failed"] and not training.figures["no_edge"]
    assert (training.figures["first_setting"], training.figures["last_setting"], training.figures["setting"]) == \
        (0, 28, 12)
    assert "first passing setting 0, last 28, chosen 12" in training.text

    memory = report.step("memory")
    for channel in channels:
        figures = memory.figures[f"channel_{channel}"]
        assert figures["samples_checked"] == 2 * 4 * words
        assert figures["table_entries_checked"] == reg.TABLE_DEPTH
        assert (figures["inject_corrected"], figures["inject_uncorrectable"], figures["inject_flagged"]) == (1, 1, True)
        assert any(line.startswith(f"  channel {channel}: {4 * words * 2} samples, {reg.TABLE_DEPTH} table entries")
                   for line in lines)
    assert f"waveform words 0 to {words - 1}" in memory.text

    dac = report.step("dac")
    counts = [dac.figures[f"{label}_words"] for label in ("ramp", "constant 0x2aaa", "constant 0x1555")]
    assert all(count > 0 for count in counts)
    assert f"{sum(counts)} DAC words checked" in dac.text

    playback = report.step("playback")
    assert playback.figures["checkable"]
    assert " 0 failed" in playback.text


def test_selftest_passes(harness):
    transport = open_simulation(harness, "selftest_pass")
    try:
        report, lines = selftest(transport)
        faults = transport.faults()
    finally:
        transport.close()
    check_passing_report(report, lines, CHANNELS, WORDS)
    assert faults == []


@pytest.mark.skipif(not FULL, reason="four channels and the whole memory take over 15 minutes, COSIM_FULL=1 only")
def test_selftest_passes_all_channels(harness):
    transport = open_simulation(harness, "selftest_pass_full")
    try:
        report, lines = selftest(transport, channels=range(reg.CHANNELS), words=reg.CHANNEL_WAVE_LENGTH)
        faults = transport.faults()
    finally:
        transport.close()
    check_passing_report(report, lines, range(reg.CHANNELS), reg.CHANNEL_WAVE_LENGTH)
    assert faults == []


def test_selftest_fails_at_training_with_the_eye_outside(harness):
    transport = open_simulation(harness, "selftest_eye_outside", [EYE_OUTSIDE])
    try:
        report, lines = selftest(transport)
    finally:
        transport.close()
    assert not report.passed
    assert report.failed_step == "training"
    assert report.not_run == ["memory", "dac", "playback"]
    assert [step.passed for step in report.steps] == [True, True, False, None, None, None]
    training = report.step("training")
    assert training.figures["failed"] and not training.figures["done"]
    assert (training.figures["first_setting"], training.figures["last_setting"]) == (127, 127)
    assert training.figures["attempts"] == 3
    assert "no setting passed" in training.text
    assert report.summary == "self-test FAILED at step training, not run: memory, dac, playback"
    assert list(step_lines(lines)) == ["link", "clocks", "training"]


def test_selftest_program_exit_status(harness):
    """The bench program exits with 1 and names the failed step"""
    command = [sys.executable, "-m", "holm_awg", "--sim", "--sim-binary", str(harness),
               "--sim-dir", str(BUILD_RUNS / "selftest_program"), f"--sim-arg={EYE_OUTSIDE}",
               "selftest", "--hold", "20us", "-c", "0", "--memory-words", str(WORDS)]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=600)
    output = (result.stdout + result.stderr).splitlines()
    for line in output:
        say(f"program: {line}")
    assert result.returncode == 1
    assert [line.split()[:2] for line in output if line.split()[:1] in (["link"], ["clocks"], ["training"])] == \
        [["link", "pass"], ["clocks", "pass"], ["training", "FAIL"]]
    assert "self-test FAILED at step training, not run: memory, dac, playback" in output
    assert output[-1] == "error: self-test failed at step training"


# Planted stuck bit in the waveform memory

@pytest.fixture(scope="module")
def stuck_harness():
    return planted.build_planted(STUCK_BIT)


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


def test_stuck_bit_breaks_the_memory(harness, stuck_harness):
    """Without the plant a clean pattern plays without SECDED counts, with it every word is corrected"""
    assert play_clean_pattern(harness, "memory_probe_clean") == [0, 0]
    corrected, uncorrectable = play_clean_pattern(stuck_harness, "memory_probe_stuck")
    assert corrected > 0 and uncorrectable == 0


def test_selftest_fails_at_memory_with_a_stuck_bit(stuck_harness):
    transport = open_simulation(stuck_harness, "selftest_stuck_bit")
    try:
        report, lines = selftest(transport)
    finally:
        transport.close()
    assert not report.passed
    assert report.failed_step == "memory"
    assert [step.passed for step in report.steps] == [True, True, True, False, None, None]
    assert report.not_run == ["dac", "playback"]
    memory = report.step("memory")
    assert "channel 0: pattern A played with SECDED counts" in memory.text
    assert memory.figures["channel_0"]["samples_checked"] == 4 * WORDS
    assert report.summary == "self-test FAILED at step memory, not run: dac, playback"
