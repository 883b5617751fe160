#!/usr/bin/env python3
"""Planted faults in copies of the C library"""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LIBRARY = Path(__file__).resolve().parents[1]
REGISTERS = LIBRARY.parents[0] / "include"

# File, text to replace and its replacement, one fault each
PLANTS = [
    ("src/port.c", "if (response->tag != tag || response->opcode != opcode) {",
     "if ((response->tag != tag && false) || response->opcode != opcode) {"),
    ("src/port.c", "            unread(port, frame + 1, AWG_FRAME_HEADER - 1u);\n            continue;", "            continue;"),
    ("src/port.c", "status = awg_port_exchange(port, AWG_OPCODE_TRACE, count, 0, NULL, 1, &response);",
     "status = awg_port_exchange(port, AWG_OPCODE_TRACE, count, 0, NULL, 0, &response);"),
    ("src/trace.c", "status = awg_port_write_once(trace->port, AWG_HRAM_RETRAIN, command);",
     "status = awg_port_write(trace->port, AWG_HRAM_RETRAIN, &command, 1);"),
    ("src/trace.c", "*made = !awg_training_ended(&capture) || capture.trainings != count;",
     "*made = count > AWG_TRAINING_COUNT_MODULO;"),
    ("src/trace.c", "(int)(capture->first_setting + trace->margin) <= setting", "(int)capture->first_setting <= setting"),
    ("src/trace.c", "        if (!kept) {\n            if (kept_out)", "        if (!kept && false) {\n            if (kept_out)"),
    ("src/trace.c", "if (holds(trace, old, &capture)) {", "if (true || holds(trace, old, &capture)) {"),
    ("src/trace.c", "trace->counts.unchecked += trace->records.size - first;", "trace->counts.unchecked += 0;"),
    ("src/awg.c", "    awg_status status = awg_register_write(awg, address, (uint32_t)payload);\n"
     "    if (status == AWG_OK)\n        status = awg_register_write(awg, address + 1u, (uint32_t)(payload >> 32));",
     "    awg_status status = awg_register_write(awg, address + 1u, (uint32_t)(payload >> 32));\n"
     "    if (status == AWG_OK)\n        status = awg_register_write(awg, address, (uint32_t)payload);"),
    ("src/awg.c", "repeated = status == AWG_REPEATED;", "repeated = false;"),
    ("src/records.c", "record->ecc = word >> 13 & 0x3u;", "record->ecc = word >> 14 & 0x3u;"),
    ("src/awg.c", "for (lane = 0; lane < AWG_WORD_SAMPLES && word * AWG_WORD_SAMPLES + lane < count; lane++)",
     "for (lane = 0; lane < AWG_WORD_SAMPLES; lane++)"),
    ("src/trace.c", "    free(trace->events);\n", ""),
    ("src/device.c", "ftdi_set_bitmode(bridge->ftdi, 0xFF, BITMODE_SYNCFF)", "ftdi_set_bitmode(bridge->ftdi, 0xFF, BITMODE_RESET)"),
    ("src/records.c", "return (capture->done || capture->failed) && !capture->held;",
     "return capture->done || capture->failed;"),
    ("src/trace.c", "*made = !awg_training_ended(&capture) || capture.trainings != count;",
     "*made = !(capture.done || capture.failed) || capture.trainings != count;"),
    ("src/trace.c", "if (awg_training_ended(&capture) && capture.failed)", "if (capture.failed)"),
    ("src/trace.c", "if (now(trace) - start >= AWG_RETRAIN_LIMIT)", "if (now(trace) - start >= 3 * AWG_RETRAIN_LIMIT)"),
    ("src/trace.c", "if (now(trace) - start >= limit)", "if (now(trace) - start >= 3 * limit)"),
    ("src/awg.c", "return write_register(awg, AWG_SYNC_RUN, channels << AWG_SYNC_RUN_CHANNELS_SHIFT);",
     "return awg_register_write(awg, AWG_SYNC_RUN, channels << AWG_SYNC_RUN_CHANNELS_SHIFT);"),
    ("src/awg.c", "return write_register(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_COMMAND, "
     "AWG_CHANNEL_COMMAND_COMMAND_RUN);",
     "return awg_register_write(awg, AWG_CHANNEL_BASE(channel) + AWG_CHANNEL_COMMAND, "
     "AWG_CHANNEL_COMMAND_COMMAND_RUN);"),
    ("src/trace.c", "    if (ring.ring_reset || ring.read_timeout) {\n        if (kept_out)",
     "    if (ring.ring_reset) {\n        if (kept_out)"),
    ("src/trace.c",
     "status = write_word(trace, AWG_TRACE_STATUS_CLEAR, AWG_TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK);",
     "status = write_word(trace, AWG_TRACE_STATUS_CLEAR, AWG_TRACE_STATUS_CLEAR_RING_RESET_MASK\n"
     "                            | AWG_TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK);"),
    ("src/fake.c", "        fake->no_edge = false;\n        return;", "        fake->no_edge = true;\n        return;"),
]


def copy_library(target):
    """Copy the library and the register header to the same places under target"""
    shutil.copytree(LIBRARY, target / "host" / "c", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(REGISTERS, target / "host" / "include")
    return target / "host" / "c"


def run_tests(library, build):
    return subprocess.run(["make", "-s", "-j3", "-C", str(library / "tests"), "test", f"C_BUILD={build}"],
                          capture_output=True, text=True)


def main():
    with tempfile.TemporaryDirectory(prefix="c_planted_") as scratch:
        scratch = Path(scratch)

        # A plant is only caught if the same tests pass on the clean library
        print("planted: building and testing the clean library")
        clean = run_tests(copy_library(scratch / "clean"), scratch / "clean" / "build")
        if clean.returncode != 0 or "0 failed" not in clean.stdout:
            print(clean.stdout[-3000:], clean.stderr[-2000:])
            print("the tests fail on the clean library, so no plant can be judged")
            print(f"0 passed, {len(PLANTS)} failed")
            return 1

        caught = missed = 0
        for number, (name, old, new) in enumerate(PLANTS, 1):
            copy = copy_library(scratch / f"plant{number}")
            path = copy / name
            text = path.read_text()
            if text.count(old) != 1 or old == new:
                print(f"plant {number}: FAIL, {name} does not hold the planted text exactly once or the plant "
                      f"changes nothing")
                missed += 1
                continue
            path.write_text(text.replace(old, new))
            result = run_tests(copy, scratch / f"plant{number}" / "build")
            failing = [line.split(": FAIL")[0] for line in result.stdout.splitlines() if ": FAIL" in line]
            built = (scratch / f"plant{number}" / "build" / "tests" / "holm_awg_tests").exists()
            if result.returncode != 0 and built and failing:
                caught += 1
                sanitizer = " with a sanitizer report" if "Sanitizer" in result.stdout + result.stderr else ""
                print(f"plant {number}: caught in {name} by {failing[0]} ({len(failing)} failing{sanitizer})")
            else:
                missed += 1
                reason = "did not build" if not built else f"make exit {result.returncode}"
                print(f"plant {number}: FAIL, not caught in {name} ({reason})")
            shutil.rmtree(scratch / f"plant{number}")
    print(f"{caught} passed, {missed} failed")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
