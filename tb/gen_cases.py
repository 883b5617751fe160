#!/usr/bin/env python3
"""Write the testbench cases into tests/cases

Usage: python3 tb/gen_cases.py [--check]

Each case file carries "generated_by" naming this script. With --check the
script compares the files on disk with what it would write and fails on any
difference.
"""

import json
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "tb/gen_cases.py"

sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "host"))
from holm_awg import registers as reg  # noqa: E402
from gen_register_walk import stable_mask  # noqa: E402

D = 4
START = 2
END = 511


class Channel:
    """Table and waveform of one channel, with its segments placed in order."""

    def __init__(self, channel, seed, idle=0, holdoff=16, source="pin0", source_1=None, holdoff_1=None):
        self.channel = channel
        self.rng = np.random.default_rng(seed)
        self.idle = idle
        self.holdoff = holdoff
        self.source = source
        self.source_1 = source_1
        self.holdoff_1 = holdoff_1
        self.next_word = 0
        self.table = []
        self.segments = []
        self.inject = []

    def samples(self, length, markers=None):
        values = self.rng.integers(-32768, 32768, size=length)
        if markers is not None:
            values = values & ~1
            for index in markers:
                values[index] |= 1
        return [int(v) for v in values]

    def segment(self, length, markers=None, start_word=None, samples=None):
        start = self.next_word if start_word is None else start_word
        values = samples if samples is not None else self.samples(length, markers)
        self.segments.append({"start_word": start, "samples": values})
        self.next_word = max(self.next_word, start + -(-length // 4) + 1)
        return start

    def entry(self, index, length, segment_length=None, markers=None, **fields):
        start = fields.pop("start_word", None)
        if start is None:
            start = self.segment(segment_length or length, markers)
        item = {"entry": index, "start_word": start, "length": length, "passes": 1, "successor": END}
        item.update(fields)
        self.table.append(item)
        return item

    def raw_entry(self, index, payload):
        self.table.append({"entry": index, "payload": f"0x{payload:016x}"})

    def flip(self, memory, address, bits):
        self.inject.append({"memory": memory, "address": address, "bits": list(bits)})

    def describe(self):
        body = {
            "channel": self.channel,
            "idle": self.idle,
            "holdoff": self.holdoff,
            "source": self.source,
        }
        if self.source_1 is not None:
            body["source_1"] = self.source_1
        if self.holdoff_1 is not None:
            body["holdoff_1"] = self.holdoff_1
        body.update({"table": self.table, "segments": self.segments, "inject": self.inject})
        return body


def case(name, findings, summary, cycles, channels, triggers=(START,), **extra):
    body = {
        "generated_by": GENERATOR,
        "name": name,
        "findings": list(findings),
        "summary": summary,
        "cycles": cycles,
        "pins": {"0": {"edge": "rising", "filter": 0, "triggers": list(triggers)}},
        "dac": {"channels": [0, 1], "mode": "normal"},
        "channels": [c.describe() for c in channels],
    }
    body.update(extra)
    return body


def start_word(trigger=START):
    """Funnel word of the first sample after the armed start."""
    return trigger + D


# Sequence shapes

def euler_residues(first_choice):
    """Return 16 residues whose (offset, residue) pairs cover all 16, from offset 0."""
    unused = {o: [(o + k * first_choice) % 4 for k in range(4)] for o in range(4)}
    circuit, stack = [], [(0, None)]
    while stack:
        offset, residue = stack[-1]
        if unused[offset]:
            r = unused[offset].pop(0)
            stack.append(((offset + r) % 4, r))
        else:
            stack.pop()
            if residue is not None:
                circuit.append(residue)
    circuit.reverse()
    return circuit


def residues_all_offsets():
    channels = []
    bases = ([64], [68, 72], [64, 100, 128], [64])
    for c in range(4):
        ch = Channel(c, 100 + c)
        residues = euler_residues([1, 3, 1, 3][c] if c < 2 else [1, 3][c % 2])
        passes = 2 if c == 3 else 1
        for i, r in enumerate(residues):
            base = bases[c][i % len(bases[c])]
            ch.entry(i, base + r, passes=passes, successor=i + 1 if i + 1 < len(residues) else END)
        channels.append(ch)
    return case("residues_all_offsets", ["R1"],
                "Chains of 16 entries whose lengths take every residue at every start offset, "
                "on each channel with different lengths, the last channel with two passes each. "
                "The bridge stalls RXF# and TXE# in a quarter of its cycles.",
                1400, channels, config={"usb_receive_stalls": 25, "usb_transmit_stalls": 25})


def loops_65_66_67():
    channels = []
    for c, (length, passes) in enumerate([(65, 8), (66, 9), (67, 10)]):
        ch = Channel(c, 200 + c)
        ch.entry(0, length, passes=passes)
        channels.append(ch)
    ch = Channel(3, 203)
    ch.entry(0, 65, passes=8, successor=1)
    ch.entry(1, 66, passes=8, successor=2)
    ch.entry(2, 67, passes=8, successor=3)
    ch.entry(3, 64, passes=2)
    channels.append(ch)
    return case("loops_65_66_67", ["R1", "R10"],
                "Entries of 65, 66 and 67 samples looping 8 to 10 passes, and a chain of all three "
                "with 8 passes each.",
                480, channels)


def minimum_segments():
    channels = []
    for c in range(4):
        ch = Channel(c, 300 + c)
        ch.entry(0, 64 + c, successor=1)
        for i in range(1, 10):
            ch.entry(i, 64, successor=i + 1)
        ch.entry(10, 64, passes=3)
        channels.append(ch)
    return case("minimum_segments", ["R1"],
                "Runs of eleven consecutive 64-sample entries at each start offset, the last one "
                "looping three passes.",
                260, channels)


def trigger_after_boundary():
    """Cut words k = -1 to 5 after the boundary into B, one channel per offset of B."""
    channels = []
    triggers = {}
    for offset in range(4):
        ch = Channel(offset, 400 + offset, source=f"pin{offset}")
        ch.entry(0, 64, successor=1)
        ch.entry(1, 64 + offset, mode="jump", jump_target=3, successor=2)
        ch.entry(2, 128, mode="jump", jump_target=4, successor=1)
        ch.entry(3, 64, successor=1)
        ch.entry(4, 68, successor=1)
        channels.append(ch)

        # B starts at word m with lane offset; every cut restarts the loop through entry 3 or 4
        m = start_word() + 32
        taken = []
        for k in (-1, 0, 1, 2, 3, 4, 5):
            cut = m + k
            taken.append(cut - D)
            target_length = 64 if k <= 0 else 68
            m = cut + (target_length + 64) // 4
        triggers[offset] = taken
    body = case("trigger_after_boundary", ["R2"],
                "A trigger cuts the words from one before to five after the natural boundary into "
                "a jump-mode entry, at each of the four lane offsets of that boundary, so the first "
                "cycles after the boundary must use the new entry's own jump target.",
                360, channels)
    body["pins"] = {str(p): {"edge": "rising", "filter": 0, "triggers": [START] + triggers[p]}
                    for p in range(4)}
    return body


def trigger_every_lane():
    channels = []
    triggers = {}
    cut_sets = ([1, 2, 3, 5, 17, 50], [1, 4, 9, 33, 2, 3], [1, 2, 3, 6, 7, 60], [3, 2, 1, 8, 40, 12])
    for offset in range(4):
        ch = Channel(offset, 500 + offset, source=f"pin{offset}")
        ch.entry(0, 64 + offset, successor=1)
        ch.entry(1, 400, mode="jump", jump_target=2)
        ch.entry(2, 68, successor=3)
        ch.entry(3, 64 + offset, successor=1)
        channels.append(ch)

        m = start_word() + 16
        taken = []
        for k in cut_sets[offset]:
            cut = m + k
            taken.append(cut - D)
            m = cut + 17 + 16
        triggers[offset] = taken
    body = case("trigger_every_lane", ["R4", "R15"],
                "Jumps cut a 400-sample entry that started at each lane offset, at several words "
                "into it, into a target whose first words differ in every lane.",
                420, channels)
    body["pins"] = {str(p): {"edge": "rising", "filter": 0, "triggers": [START] + triggers[p]}
                    for p in range(4)}
    return body


def branch_deadline():
    channels = []
    triggers = {}
    plans = [(1, 0), (1, 1), (3, 1), (2, -5)]
    for c, (pass_number, late) in enumerate(plans):
        length = 64 + c
        ch = Channel(c, 600 + c, source=f"pin{c}")
        ch.entry(0, length, mode="branch", jump_target=1, passes=3, successor=2)
        ch.entry(1, 96)
        ch.entry(2, 64)
        channels.append(ch)
        end = (4 * start_word() + pass_number * length) // 4
        triggers[c] = [START, end - D + late]
    body = case("branch_deadline", ["R9"],
                "Branch-at-end triggers at the last cycle that counts for a pass, one cycle later "
                "(counting for the next pass or lost on the last pass) and well before the deadline.",
                160, channels)
    body["pins"] = {str(p): {"edge": "rising", "filter": 0, "triggers": triggers[p]} for p in range(4)}
    return body


def branch_then_jump():
    channels = []
    triggers = {}
    for c, early in enumerate((0, 1, 5, 12)):
        length = 64 + c
        ch = Channel(c, 700 + c, source=f"pin{c}")
        ch.entry(0, length, mode="branch", jump_target=1, passes=0)
        ch.entry(1, 200 + c, mode="jump", jump_target=2)
        ch.entry(2, 64)
        channels.append(ch)
        pass_number = 1 if early == 0 else 2
        end = (4 * start_word() + pass_number * length) // 4
        first = end - D - early
        triggers[c] = [START, first, first + 16]
    body = case("branch_then_jump", ["R16"],
                "A branch-at-end trigger into a jump-mode entry J, then a second trigger one "
                "holdoff later once J plays, which must start J's own jump target after D cycles.",
                140, channels)
    body["pins"] = {str(p): {"edge": "rising", "filter": 0, "triggers": triggers[p]} for p in range(4)}
    return body


def marker_single_sample(name, dac_channels):
    channels = []
    for c in range(4):
        ch = Channel(c, 800 + c, idle=0x1235)
        ch.entry(0, 64, markers=[21 + c], successor=1)
        ch.entry(1, 65, markers=[64 - c])
        channels.append(ch)
    return case(name, ["R21"],
                "One marker bit per segment, in each lane, with an idle value whose bit 0 is set, "
                f"checked on the subsystem ports and on DAC A and B showing channels {dac_channels}.",
                80, channels, dac={"channels": list(dac_channels), "mode": "normal"})


def ecc_wave():
    ch0 = Channel(0, 900)
    ch0.entry(0, 256)
    for word, bit in ((0, 3), (2, 40), (10, 63), (63, 70)):
        ch0.flip("wave", ch0.table[0]["start_word"] + word, [bit])

    ch1 = Channel(1, 901)
    ch1.entry(0, 256)
    for word, bits in ((1, (0, 1)), (20, (17, 66))):
        ch1.flip("wave", ch1.table[0]["start_word"] + word, bits)

    ch2 = Channel(2, 902)
    ch2.entry(0, 129, passes=3)
    for word, bits in ((0, (64,)), (3, (5, 6)), (32, (12,))):
        ch2.flip("wave", ch2.table[0]["start_word"] + word, bits)

    ch3 = Channel(3, 903, source="pin1")
    ch3.entry(0, 300, mode="jump", jump_target=1)
    ch3.entry(1, 96)
    target = ch3.table[1]["start_word"]
    ch3.flip("wave", target, [9])
    ch3.flip("wave", target + 2, [30, 31])
    ch3.flip("wave", target + 5, [1])
    body = case("ecc_wave", ["R8", "R12"],
                "Single-bit errors in head and body words are corrected and counted, double-bit "
                "errors pass the data as read and set the error status, including in a looping "
                "entry and in the head of a jump target.",
                200, [ch0, ch1, ch2, ch3])
    body["pins"]["1"] = {"edge": "rising", "filter": 0, "triggers": [START, 40]}
    return body


def ecc_table():
    ch0 = Channel(0, 1000)
    ch0.entry(0, 64, successor=1)
    ch0.entry(1, 65, successor=2)
    ch0.entry(2, 66)
    ch0.flip("table", 1, [7])
    ch0.flip("table", 0, [66])

    ch1 = Channel(1, 1001)
    ch1.entry(0, 64, successor=1)
    ch1.entry(1, 67, successor=2)
    ch1.entry(2, 64)
    ch1.flip("table", 2, [20, 44])

    ch2 = Channel(2, 1002, source="pin1")
    ch2.entry(0, 400, mode="jump", jump_target=3)
    ch2.entry(3, 64)
    ch2.flip("table", 3, [0, 70])

    ch3 = Channel(3, 1003)
    ch3.entry(0, 64)
    ch3.flip("table", 0, [31, 32])
    body = case("ecc_table", ["R8", "R12"],
                "Table entries with single-bit errors play normally, a double-bit error in a "
                "successor or jump target ends the sequence there with a table-error event, and "
                "one in entry 0 fails COMMIT with reason 7.",
                160, [ch0, ch1, ch2, ch3])
    body["pins"]["1"] = {"edge": "rising", "filter": 0, "triggers": [START, 30]}
    return body


def entry_payload(valid=1, mode_0=0, mode_1=0, start_word=0, length=64, passes=1, successor=END,
                  jump_target=0, reserved=0):
    return (valid | mode_0 << 1 | mode_1 << 3 | start_word << 5 | (length - 1) << 17 | passes << 31
            | successor << 43 | jump_target << 52 | reserved << 61)


def commit_case(name, summary, faults, findings=("R8", "R13")):
    channels = []
    for c, fault in enumerate(faults):
        ch = Channel(c, 1100 + 10 * len(name) + c)
        ch.entry(0, 64, successor=1)
        ch.entry(1, 64, successor=2)
        ch.entry(2, 64)
        fault(ch)
        channels.append(ch)
    return case(name, list(findings), summary, 40, channels, steps=[
        {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"},
        {"op": "configure"}, {"op": "play"}, {"op": "finish"}])


def replace(ch, index, **fields):
    ch.table = [item for item in ch.table if item["entry"] != index]
    start = fields.pop("start_word", 0)
    ch.raw_entry(index, entry_payload(start_word=start, **fields))


def commit_bad_entries_a():
    return commit_case("commit_bad_entries_a",
                       "COMMIT fails with entry 0 not valid, lengths of 40 and 63 samples, and a "
                       "segment that runs past word 4095, and RUN is then refused.",
                       [lambda ch: replace(ch, 0, valid=0, successor=1),
                        lambda ch: replace(ch, 1, length=40, successor=2),
                        lambda ch: replace(ch, 0, length=63, successor=1),
                        lambda ch: replace(ch, 2, start_word=4090, length=100)])


def commit_bad_entries_b():
    return commit_case("commit_bad_entries_b",
                       "COMMIT fails with a successor of 300, a jump target of 280, a jump target "
                       "that is not valid and a non-zero reserved field.",
                       [lambda ch: replace(ch, 1, successor=300),
                        lambda ch: replace(ch, 2, mode_0=1, jump_target=reg.TABLE_DEPTH),
                        lambda ch: replace(ch, 1, mode_0=2, jump_target=9, successor=2),
                        lambda ch: replace(ch, 2, reserved=4)])


def commit_bad_entries_c():
    def two_faults(ch):
        replace(ch, 2, length=50)
        ch.raw_entry(5, entry_payload(successor=400))

    return commit_case("commit_bad_entries_c",
                       "COMMIT fails with mode_1 of 3, mode_0 of 3, an uncorrectable entry 0, and "
                       "two bad entries of which the lower is reported.",
                       [lambda ch: replace(ch, 1, mode_1=3, successor=2),
                        lambda ch: replace(ch, 2, mode_0=3),
                        lambda ch: ch.flip("table", 0, [3, 50]),
                        two_faults])


def commit_checks_pass():
    ch0 = Channel(0, 1200)
    ch0.entry(0, 64, successor=1, jump_target=400)
    ch0.entry(1, 64)
    ch0.raw_entry(7, entry_payload(valid=0, length=8, successor=999 % 512, mode_0=3, reserved=7))

    ch1 = Channel(1, 1201)
    ch1.entry(0, 16384, start_word=0, passes=1)
    ch1.segments = []
    ch1.segment(512, start_word=0)
    ch1.segment(64, start_word=4080)

    ch2 = Channel(2, 1202)
    ch2.entry(0, 64, successor=1)
    ch2.entry(1, 64, start_word=4080)
    ch2.segment(64, start_word=4080)

    ch3 = Channel(3, 1203)
    ch3.entry(0, 64, successor=1)
    ch3.entry(1, 64, successor=255)
    ch3.entry(255, 65)
    ch3.entry(2, 64)
    ch3.flip("table", 2, [10, 11])
    return case("commit_checks_pass", ["R8"],
                "Tables that COMMIT must pass: an unchecked jump target without a trigger mode, an "
                "invalid entry with bad fields, a 16,384-sample segment, a segment ending in word "
                "4095, entry 255 and an uncorrectable entry that is never reached.",
                120, [ch0, ch1, ch2, ch3], dac={"channels": [2, 3], "mode": "normal"})


def commit_invalid_successor():
    ch0 = Channel(0, 1300)
    ch0.entry(0, 64, successor=1)
    ch1 = Channel(1, 1301)
    ch1.entry(0, 64, mode="jump", jump_target=2)
    ch2 = Channel(2, 1302)
    ch2.entry(0, 64, successor=1)
    ch2.entry(1, 64)
    ch2.entry(3, 64, successor=4)
    ch3 = Channel(3, 1303)
    ch3.entry(0, 64, successor=2)
    ch3.entry(2, 64)
    return case("commit_invalid_successor", ["R17"],
                "A valid entry 0 whose successor or jump target is not valid, and a valid but "
                "unreachable entry with an invalid successor, fail COMMIT with reason 5 and RUN is "
                "refused. A correct table on the last channel plays.",
                60, [ch0, ch1, ch2, ch3], steps=[
                    {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"},
                    {"op": "configure"}, {"op": "play"}, {"op": "finish"}, {"op": "counters"}])


def refused_while_running():
    ch0 = Channel(0, 1400)
    ch0.entry(0, 260, passes=0)
    ch1 = Channel(1, 1401)
    ch1.entry(0, 66, passes=4)
    steps = [
        {"op": "setup"},
        {"op": "load", "channels": [0, 1]},
        {"op": "commit", "channels": [0]},
        {"op": "run", "channels": [0]},

        # A write during COMMIT leaves the memories written since the commit started
        {"op": "write", "register": "COMMAND", "channel": 1, "data": [1]},
        {"op": "wave_write", "channel": 1, "word": 0, "same": True},
        {"op": "poll", "register": "STATUS", "channel": 1, "value": 0, "mask": 1},
        {"op": "status", "channel": 1, "bits": {"written": 1, "commit_passed": 1}},
        {"op": "write", "register": "COMMAND", "channel": 1, "data": [2]},
        {"op": "status", "channel": 1, "bits": {"refused": 1, "armed": 0}},
        {"op": "write", "register": "STATUS_CLEAR", "channel": 1, "data": [0x20]},
        {"op": "status", "channel": 1, "bits": {"refused": 0}},
        {"op": "commit", "channels": [1]},
        {"op": "status", "channel": 1, "bits": {"written": 0}},
        {"op": "run", "channels": [1]},

        {"op": "configure"},
        {"op": "play"},
        {"op": "wait_cycle", "args": [40]},

        # Writes and commands that the running channel must refuse
        {"op": "wave_write", "channel": 0, "word": 3, "data": [0x12345678, 0x9ABCDEF0]},
        {"op": "status", "channel": 0, "bits": {"refused": 1, "playing": 1}},
        {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
        {"op": "status", "channel": 0, "bits": {"refused": 0}},
        {"op": "write", "register": "TABLE", "channel": 0, "data": [0x1, 0x0]},
        {"op": "status", "channel": 0, "bits": {"refused": 1}},
        {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
        {"op": "write", "register": "COMMAND", "channel": 0, "data": [1]},
        {"op": "status", "channel": 0, "bits": {"refused": 1, "committing": 0, "playing": 1}},
        {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
        {"op": "write", "register": "CHANNEL_ENABLE", "data": [0xE]},
        {"op": "expect", "register": "CHANNEL_ENABLE", "value": 0xF, "mask": 0xF},
        {"op": "status", "channel": 0, "bits": {"refused": 1}},
        {"op": "finish"},
    ]
    return case("refused_while_running", ["R13"],
                "While a channel plays, waveform and table writes, COMMIT and a clock-enable write "
                "that would stop it are refused with REFUSED set and the stream unchanged. A "
                "waveform write during COMMIT leaves the written flag set, so RUN is refused until "
                "the next COMMIT.",
                2400, [ch0, ch1], steps=steps)


def sync_run_any_pin():
    channels = []
    for c in range(4):
        ch = Channel(c, 1500 + c, source="any", holdoff=20 + 10 * c)
        ch.entry(0, 64 + c, mode="jump", jump_target=1, passes=0)
        ch.entry(1, 70 - c, successor=0)
        channels.append(ch)
    body = case("sync_run_any_pin", ["R7", "R9"],
                "SYNC_RUN arms all channels, and triggers on different pins with the any-pin source "
                "start and cut all four channels with the same latency, each under its own holdoff.",
                300, channels, steps=[
                    {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run", "via": "sync"},
                    {"op": "configure"}, {"op": "play"}, {"op": "finish"}])
    body["pins"] = {
        "0": {"edge": "rising", "filter": 0, "triggers": [START, 60, 140]},
        "1": {"edge": "rising", "filter": 0, "triggers": [75, 170]},
        "2": {"edge": "rising", "filter": 0, "triggers": [88, 200]},
        "3": {"edge": "rising", "filter": 0, "triggers": [100, 230, 236]},
    }
    return body


def holdoff():
    channels = []
    for c, spacing in enumerate((5, 15, 16, 17)):
        ch = Channel(c, 1600 + c, source=f"pin{c}", holdoff=16 if c < 3 else 40)
        ch.entry(0, 64, mode="jump", jump_target=1, passes=0)
        ch.entry(1, 64 + c, mode="jump", jump_target=0, passes=0)
        channels.append(ch)
    body = case("holdoff", ["R2"],
                "Triggers 5, 15, 16 and 17 cycles apart against a holdoff of 16, and against 40 "
                "on the last channel.",
                200, channels)
    body["pins"] = {}
    for c, spacing in enumerate((5, 15, 16, 17)):
        body["pins"][str(c)] = {"edge": "rising", "filter": 0, "width": 2,
                                "triggers": [START + k * spacing for k in range(8)]}
    return body


def playing_channel(seed):
    ch = Channel(0, seed)
    ch.entry(0, 260, passes=0)
    return ch


def host_frames():
    config = reg.CONFIG
    burst = [0] * 256
    burst[0:3] = [0x41574731, config, 0x13579BDF]
    burst[6] = 0xF
    burst_masks = [0xFFFFFFFF] * 256
    burst_masks[0x10] = 0
    steps = [
        {"op": "setup"},
        {"op": "expect", "register": "CONFIG", "value": config},
        {"op": "write", "register": "SCRATCH", "data": [0x13579BDF]},
        {"op": "expect_burst", "register": "ID", "values": [0x41574731, config, 0x13579BDF]},
        {"op": "expect", "address": 0x000007, "value": 0, "status": 1},
        {"op": "expect", "address": 0x7FFFFF, "value": 0, "status": 1},
        {"op": "expect", "address": 0x800010, "value": 0},
        {"op": "expect", "register": "SYNC_RUN", "value": 0},
        {"op": "expect", "register": "COMMAND", "channel": 2, "value": 0},
        {"op": "expect", "register": "HOST_STATUS", "value": 0, "mask": 0xFFFF},

        # Bad CRC, dropped without a response and counted
        {"op": "raw_frame", "opcode": 1, "tag": 90, "register": "SCRATCH", "data": [0xDEADBEEF], "crc_error": 0x0100},
        {"op": "expect_silence", "args": [20]},
        {"op": "expect", "register": "SCRATCH", "value": 0x13579BDF},
        {"op": "expect", "register": "HOST_STATUS", "value": 1, "mask": 0xFFFF},

        # Bytes without a sync byte, then a good frame
        {"op": "raw_frame", "opcode": 2, "tag": 91, "register": "SCRATCH", "prefix": [0x00, 0x17, 0xFF, 0x5A]},
        {"op": "await_response", "opcode": 2, "tag": 91},
        {"op": "expect", "register": "HOST_STATUS", "value": 1, "mask": 0xFFFF},

        # A frame cut short by a gap longer than 65,536 cycles
        {"op": "raw_frame", "opcode": 1, "tag": 92, "register": "SCRATCH", "data": [0x0BADF00D], "truncate": 9},
        {"op": "wait_usb_edges", "args": [65600]},
        {"op": "expect", "register": "SCRATCH", "value": 0x13579BDF},
        {"op": "expect", "register": "HOST_STATUS", "value": 2, "mask": 0xFFFF},

        # Opcodes outside 1 to 4 are dropped and counted. A trace read with capture off finds no
        # records, and a window read before any window is done gets the error response
        {"op": "raw_frame", "opcode": 7, "tag": 93, "register": "SCRATCH"},
        {"op": "expect_silence", "args": [20]},
        {"op": "expect", "register": "HOST_STATUS", "value": 3, "mask": 0xFFFF},
        {"op": "raw_frame", "opcode": 3, "tag": 94, "address": 0, "count": 4},
        {"op": "await_response", "opcode": 3, "tag": 94, "status": 0, "words": 0},
        {"op": "raw_frame", "opcode": 4, "tag": 95, "address": 0, "count": 5},
        {"op": "await_response", "opcode": 4, "tag": 95, "status": 1, "words": 5},

        # A 256-word read, answered with a length byte of 0, with status 1 for its unmapped addresses
        {"op": "expect_burst", "register": "ID", "values": burst, "masks": burst_masks, "status": 1},
        {"op": "host_expect", "args": ["retries", 0]},
        {"op": "host_expect", "args": ["stale_tags", 0]},
        {"op": "host_expect", "args": ["bad_crc", 0]},
        {"op": "host_expect", "args": ["malformed", 0]},
    ]
    body = case("host_frames", [], "Register reads and bursts, unmapped addresses (status 1 and data 0) and "
                "write-only addresses (status 0 and data 0), a "
                "frame with a bad CRC, bytes before a sync byte and a frame cut short by the gap limit, "
                "an empty trace read and a window read before any window, "
                "with the bridge stalling in 30% of its cycles and driving its outputs 1 ns after the edge.",
                40, [], steps=steps,
                config={"usb_receive_stalls": 30, "usb_transmit_stalls": 30, "usb_output_delay_ps": 1000})
    return body


def burst_256():
    body = loops_65_66_67()
    body["name"] = "burst_256"
    body["findings"] = ["R1"]
    body["summary"] = ("The loop case loaded with 256-word write bursts, whose length field is 0.")
    body["burst_words"] = 256
    body["config"] = {"usb_receive_stalls": 10, "usb_transmit_stalls": 10}
    return body


def power_up_word(address):
    """Return the value and mask that a read of a shell address gives after power-up, 0 when it is unmapped."""
    for register in reg.REGISTERS:
        if "address" not in register:
            continue
        offset = address - register["address"]
        if offset < 0 or offset >= register["count"] * register["stride"]:
            continue
        if offset % register["stride"] or register["access"] == "W":
            return 0, 0xFFFFFFFF
        mask = stable_mask(register)
        return register["reset"] & mask, mask
    return 0, 0xFFFFFFFF


def host_burst_rate():
    shell = [power_up_word(reg.GLOBAL["SHELL_ID"] + k) for k in range(256)]
    steps = [
        {"op": "setup"},
        {"op": "burst_rate", "label": "subsystem", "register": "TABLE", "channel": 0, "values": [0] * 256},
        {"op": "burst_rate", "label": "shell", "register": "SHELL_ID", "values": [v for v, _ in shell],
         "masks": [m for _, m in shell], "status": 1},
        {"op": "host_expect", "args": ["retries", 0]},
        {"op": "host_expect", "args": ["malformed", 0]},
    ]
    return case("host_burst_rate", [], "256-word register read bursts timed at the bridge pins, with a bridge "
                "that never stalls: the table words of channel 0, which read 0 with no error, and the shell "
                "space from SHELL_ID, whose unmapped addresses get the error response. Each burst prints its "
                "time from the last request byte to the first response byte, per word, and its time on the bus.",
                40, [], steps=steps)


def usb_clock_stop_drift():
    steps = [
        {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"},
        {"op": "usb_period", "args": [16500]},
        {"op": "write", "register": "SCRATCH", "data": [0x0000A5A5]},
        {"op": "usb_period", "args": [16900]},
        {"op": "expect", "register": "SCRATCH", "value": 0x0000A5A5},
        {"op": "wait_cycle", "args": [100]},
        {"op": "usb_glitch", "args": [10, 0, 2000, 17000]},
        {"op": "write", "register": "SCRATCH", "data": [0x5A5A1234]},
        {"op": "expect", "register": "SCRATCH", "value": 0x5A5A1234},
        {"op": "expect", "register": "HOST_STATUS", "value": 1 << 16, "mask": 0xFFFF0000},
        {"op": "host_expect", "args": ["retries", 1]},
        {"op": "host_expect", "args": ["stale_tags", 0]},
        {"op": "finish"},
    ]
    return case("usb_clock_stop_drift", ["R6"],
                "The bridge clock drifts 1% fast and 1.4% slow between frames, then stops for 2 us in "
                "the middle of a write frame and comes back 2% slow. "
                "The host gets no response, sends the frame again after its time-out and completes "
                "register accesses with no board reset, while channel 0 plays on unchanged.",
                600, [playing_channel(1700)], steps=steps)


def usb_loss_mid_request(name, delays, full_only):
    ch3 = Channel(3, 1800, source="software")
    ch3.entry(0, 400, mode="jump", jump_target=1, passes=0)
    ch3.entry(1, 400, mode="jump", jump_target=0, passes=0)
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"},
             {"op": "play"},
             {"op": "config", "args": ["host_timeout_us", 10000 if full_only else 2000]},
             {"op": "write", "register": "SYNC_TRIGGER", "data": [0x8]},
             {"op": "expect_events", "args": [3, 0, 1, 1]},
             {"op": "config", "args": ["host_attempts", 1]}]
    for delay in delays:
        steps += [
            {"op": "mark_events", "args": [3, 3]},
            {"op": "usb_glitch", "args": [13, delay, 2000, 16667]},
            {"op": "write", "register": "SYNC_TRIGGER", "data": [0x8], "status": "any"},
            {"op": "config", "args": ["host_attempts", 3]},
            {"op": "expect", "register": "SCRATCH", "value": 0},
            {"op": "expect_write_effect", "args": [3, 3]},
            {"op": "config", "args": ["host_attempts", 1]},
        ]
    steps += [{"op": "config", "args": ["host_attempts", 3]},
              {"op": "host_expect", "args": ["stale_tags", 0]},
              {"op": "host_clear"},
              {"op": "finish"}]
    body = case(name, ["R5", "R6"],
                "The bridge clock stops for 2 us a set number of cycles after the last byte of a "
                f"SYNC_TRIGGER write ({', '.join(str(d) for d in delays)} cycles), so that the "
                "request sits at different points of the crossing. The write is made at most once, "
                "no frame is answered twice and the next access completes.",
                400, [playing_channel(1801), ch3], steps=steps, unchecked_channels=[3])
    body["full_only"] = full_only
    body["timeout_us"] = (12000 if full_only else 3000) * len(delays) + 10000

    # Give the sweep's long ring the time to drain and the run the time it takes
    if full_only:
        body["trace_drain_us"] = 20000
        body["wall_limit_s"] = 3600
    return body


def usb_power_on_heartbeat():
    steps = [
        {"op": "reset_button", "args": [1000]},
        {"op": "config", "args": ["usb_protocol_check", 1]},
        {"op": "usb_start", "args": [16667]},
        {"op": "wait_usb_edges", "args": [40]},
        {"op": "usb_stop"},
        {"op": "raw_frame", "opcode": 2, "tag": 93, "register": "ID"},
        {"op": "wait_ns", "args": [5000]},
        {"op": "expect_silence", "args": [20]},
        {"op": "usb_start", "args": [16667]},
        {"op": "await_response", "opcode": 2, "tag": 93, "timeout_us": 50},
        {"op": "expect", "register": "ID", "value": 0x41574731},
        {"op": "expect", "register": "HOST_STATUS", "value": 0, "mask": 0xFFFF0000},
    ]
    return case("reg_power_on_heartbeat", ["R6"],
                "The bridge clock runs for 40 cycles after power-on, fewer than 16 heartbeat edges, "
                "and stops. A frame waiting in the bridge gets no response until the clock returns, "
                "and is then read in the first cycles after the port leaves reset and answered once.",
                40, [], steps=steps)


def usb_first_cycle_after_reset():
    steps = [
        {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"},
        {"op": "wait_cycle", "args": [60]},
        {"op": "usb_stop"},
        {"op": "raw_frame", "opcode": 1, "tag": 94, "register": "SCRATCH", "data": [0x600DCAFE]},
        {"op": "wait_ns", "args": [3000]},
        {"op": "usb_start", "args": [16333]},
        {"op": "await_response", "opcode": 1, "tag": 94, "timeout_us": 50},
        {"op": "expect", "register": "SCRATCH", "value": 0x600DCAFE},
        {"op": "expect", "register": "HOST_STATUS", "value": 1 << 16, "mask": 0xFFFF0000},
        {"op": "host_expect", "args": ["stale_tags", 0]},
        {"op": "finish"},
    ]
    return case("reset_usb_alone", ["R5", "R6"],
                "The bridge clock stops between frames long enough for a clock-loss reset of the USB "
                "domain alone, a write frame waits in the bridge, and the clock returns 2% fast. The "
                "frame is read in the first cycles after the reset ends and answered once, and "
                "channel 0 plays on unchanged.",
                500, [playing_channel(1900)], steps=steps)


def trigger_first_armed_cycle():
    channels = []
    offsets = (0, -1, 1, -2)
    pins = {}
    for c, offset in enumerate(offsets):
        ch = Channel(c, 2000 + c, source=f"pin{c}")
        ch.entry(0, 64 + c, mode="jump", jump_target=1)
        ch.entry(1, 68)
        channels.append(ch)
        triggers = [offset] if offset >= 0 else [offset, offset + 20]
        pins[str(c)] = {"edge": "rising", "filter": 0, "triggers": triggers}
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "configure"},
             {"op": "play", "arm_channel": 0}, {"op": "run", "via": "sync", "poll": False},
             {"op": "wait_origin"}, {"op": "finish"}, {"op": "counters"}]
    body = case("trigger_first_armed_cycle", ["R2"],
                "SYNC_RUN arms all channels in one cycle. Triggers are taken in the first armed "
                "cycle (eight cycles after the RUN cycle) and one cycle later, which must start "
                "entry 0 after D cycles, and one and two cycles before it, which must be ignored "
                "so that a later trigger starts the channel.",
                80, channels, steps=steps)
    body["pins"] = pins
    return body


def latency_all_phases(delay):
    # The spec's release gives W = 4u at delay 0, each delay cycle adds 2u, and each
    # failed check slips the divider by 2u until W = 5u
    phase = (4 + 2 * delay) % 7
    attempts = 1 + next(k for k in range(7) if (phase + 2 * k) % 7 == 5)
    channels = []
    for c in range(4):
        ch = Channel(c, 2100 + c, source="any")
        ch.entry(0, 64 + c, mode="jump", jump_target=1, passes=0)
        ch.entry(1, 66 + c, mode="jump", jump_target=0, successor=0)
        channels.append(ch)
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"},
             {"op": "play"},
             {"op": "expect_field", "register": "CLOCK_STATUS", "shift": 2, "width": 1, "low": 1, "high": 1},
             {"op": "expect_field", "register": "CLOCK_STATUS", "shift": 4, "width": 4,
              "low": attempts, "high": attempts},
             {"op": "wait_cycle", "args": [120]},
             {"op": "force_reset", "domain": "word", "cycles": 6},
             {"op": "wait_cycle", "args": [220]},
             {"op": "force_reset", "domain": "word", "cycles": 11},
             {"op": "finish"}]
    name = f"latency_all_phases_d{delay}"
    body = case(name, ["R7", "R9", "R18"],
                f"The word clock starts {delay} bit-clock cycles late (phase {phase}u before any slip). "
                f"The phase check must pass after {attempts} attempts at phase 5u, and every DAC word "
                "must leave at the one bridge latency of the specification and keep it through two "
                "word-domain resets in mid-traffic. All four channels start and jump on shared pin "
                "triggers.",
                320, channels, steps=steps, plusargs=[f"+clkdivf_first_delay={delay}"])
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START, 60, 150]},
                    "2": {"edge": "both", "filter": 3, "width": 6, "triggers": [100, 106, 200, 240]}}
    body["config"] = {"dac_gap_words": 160}
    return body


def reset_core_alone():
    steps = [
        {"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"},
        {"op": "finish"},
        {"op": "write", "register": "SCRATCH", "data": [0x11111111]},

        # Reset the core domain while a write frame is being read
        {"op": "config", "args": ["host_timeout_us", 2000]},
        {"op": "config", "args": ["host_attempts", 1]},
        {"op": "force_reset", "domain": "core", "cycles": 30, "after_bytes": 8},
        {"op": "write", "register": "SCRATCH", "data": [0x22222222], "status": 1},
        {"op": "config", "args": ["host_attempts", 3]},
        {"op": "host_clear"},
        {"op": "wait_ns", "args": [3000]},
        {"op": "expect", "register": "SCRATCH", "value": 0},
        {"op": "expect", "register": "CHANNEL_ENABLE", "value": 0xF},
        {"op": "status", "channel": 0, "bits": {"commit_passed": 0, "armed": 0, "playing": 0}},
        {"op": "write", "register": "COMMAND", "channel": 0, "data": [2]},
        {"op": "status", "channel": 0, "bits": {"refused": 1, "armed": 0}},

        # A read while the core domain is held in reset
        {"op": "force_reset", "domain": "core", "cycles": 400, "background": True},
        {"op": "wait_ns", "args": [200]},
        {"op": "raw_frame", "opcode": 2, "tag": 96, "register": "ID"},
        {"op": "await_response", "opcode": 2, "tag": 96, "status": 1, "timeout_us": 20},
        {"op": "wait_ns", "args": [10000]},
    ]

    # Writes timed to reach the host port around the release of a core reset
    # The first one reaches the crossing at about the release and may get either
    # response. The others reach it during the reset and must get the error response.
    for number, lead in enumerate(range(0, 24, 3)):
        value = 0x40000000 + number
        steps += [
            {"op": "force_reset", "domain": "core", "cycles": 40, "background": True},
            {"op": "wait_ns", "args": [40 * 25 - 230 - int(lead * 16.667)]},
            {"op": "raw_frame", "opcode": 1, "tag": 100 + number, "register": "SCRATCH", "data": [value]},
            {"op": "await_response", "opcode": 1, "tag": 100 + number, "status": "any" if lead == 0 else 1,
             "timeout_us": 50},
            {"op": "wait_ns", "args": [2000]},
            {"op": "expect_if_status", "status": 0, "register": "SCRATCH", "value": value},
            {"op": "expect_if_status", "status": 1, "register": "SCRATCH", "value": 0},
            {"op": "expect_if_status", "status": 255, "register": "SCRATCH", "value": 0},
        ]
    # Frames sent 10 ns after the release must complete normally
    steps += [
        {"op": "force_reset", "domain": "core", "cycles": 40, "background": True},
        {"op": "wait_ns", "args": [40 * 25 + 10]},
        {"op": "raw_frame", "opcode": 1, "tag": 110, "register": "SCRATCH", "data": [0x5A5A0001]},
        {"op": "await_response", "opcode": 1, "tag": 110, "status": 0, "timeout_us": 50},
        {"op": "expect", "register": "SCRATCH", "value": 0x5A5A0001},
        {"op": "force_reset", "domain": "core", "cycles": 40, "background": True},
        {"op": "wait_ns", "args": [40 * 25 + 10]},
        {"op": "raw_frame", "opcode": 2, "tag": 111, "register": "ID"},
        {"op": "await_response", "opcode": 2, "tag": 111, "status": 0, "timeout_us": 50},
    ]
    steps += [{"op": "expect", "register": "ID", "value": 0x41574731},
              {"op": "host_expect", "args": ["stale_tags", 0]}]
    return case("reset_core_alone", ["R5"],
                "The core reset net is forced alone, first while a write frame is read and then while "
                "a read arrives, and both get the error response because the USB side keeps running. "
                "Eight writes are then timed to reach the host port around the release, and those "
                "that reach the crossing during the reset get the error response. A write and a read "
                "sent 10 ns after the release complete normally. Every write that "
                "gets a normal response is in SCRATCH, every other one is not, no frame is answered "
                "twice, and the registers and channel come back at their reset values.",
                150, [playing_channel(2200)], steps=steps)


def usb_reset_mid_request():
    body = usb_loss_mid_request("reg_usb_reset_mid_request", [0, 3, 6, 9, 12, 15], False)
    for step in body["steps"]:
        if step["op"] == "usb_glitch":
            delay = step["args"][1]
            step.clear()
            step.update({"op": "force_reset", "domain": "usb", "cycles": 10, "after_bytes": 13,
                         "after_edges": delay, "background": True})
    body["summary"] = ("The USB reset net is forced alone for 10 cycles while the clock runs, 0 to 15 "
                       "cycles after the last byte of a SYNC_TRIGGER write frame, so that the request "
                       "sits at different points. The write is made at most once, no frame is answered "
                       "twice and the next access completes.")
    return body


def usb_turnarounds(delay_ps):
    config = reg.CONFIG
    values = [0x7A000000 | delay_ps, 0x7B000000 | delay_ps, 0x7C000000 | delay_ps]
    steps = [
        {"op": "setup"},

        # Queue frames back to back, so that responses go out while requests wait in the bridge
        {"op": "raw_frame", "opcode": 1, "tag": 80, "register": "SCRATCH", "data": [values[0]]},
        {"op": "raw_frame", "opcode": 2, "tag": 81, "register": "ID", "count": 3},
        {"op": "raw_frame", "opcode": 2, "tag": 82, "register": "SCRATCH"},
        {"op": "raw_frame", "opcode": 2, "tag": 83, "register": "ID", "count": 7},
        {"op": "await_response", "opcode": 1, "tag": 80},
        {"op": "await_response", "opcode": 2, "tag": 81, "words": 3},
        {"op": "await_response", "opcode": 2, "tag": 82, "words": 1},
        {"op": "await_response", "opcode": 2, "tag": 83, "words": 7},
        {"op": "expect_burst", "register": "ID", "values": [0x41574731, config, values[0]]},

        # Reset the USB domain 5 ns after the edge that reads the fifth byte of a write frame, with OE# low
        {"op": "config", "args": ["host_timeout_us", 20]},
        {"op": "force_reset", "domain": "usb", "cycles": 12, "background": True, "after_bytes": 5,
         "delay_ps": 5000},
        {"op": "write", "register": "SCRATCH", "data": [values[1]]},
        {"op": "expect", "register": "SCRATCH", "value": values[1]},

        # Reset it 5 ns after the edge at which the bridge takes the twentieth byte of a response
        {"op": "force_reset", "domain": "usb", "cycles": 12, "background": True, "after_out_bytes": 20,
         "delay_ps": 5000},
        {"op": "expect_burst", "register": "ID", "values": [0x41574731, config, values[1], 0, 0, 0, 0xF]},
        {"op": "write", "register": "SCRATCH", "data": [values[2]]},
        {"op": "expect_burst", "register": "ID", "values": [0x41574731, config, values[2]]},
        {"op": "host_expect", "args": ["retries", 2]},
        {"op": "host_expect", "args": ["stale_tags", 0]},
        {"op": "host_expect", "args": ["bad_crc", 0]},
        {"op": "host_expect", "args": ["malformed", 0]},
    ]
    body = case(f"usb_turnarounds_{delay_ps}ps", [],
                f"The bridge drives RXF#, TXE# and data {delay_ps / 1000:.2f} ns after its clock edge and drives "
                "and releases the bus the same time after OE# changes, and stalls in 20% of its cycles. Frames "
                "queued back to back turn the bus round both ways, and the USB domain alone is reset in mid-cycle "
                "once while a request is read and once while a response is written. The bridge model reports "
                "any time at which both sides drive the bus, every response has a good CRC, and each frame cut "
                "by a reset is answered after one resend.",
                40, [], steps=steps,
                config={"usb_receive_stalls": 20, "usb_transmit_stalls": 20})
    body["plusargs"] = [f"+usb_output_delay_ps={delay_ps}", f"+usb_enable_delay_ps={delay_ps}",
                        f"+usb_release_delay_ps={delay_ps}"]
    return body


def dac_patterns(mode):
    channels = []
    for c in range(2):
        ch = Channel(c, 2300 + c)
        ch.entry(0, 96, markers=[5, 50], passes=0)
        channels.append(ch)
    dac = {"channels": [0, 1], "mode": mode}
    extra = {}
    if mode == "constant":
        dac["pattern"] = 0x2ABC
        summary = ("Constant mode sends DAC_PATTERN (0x2ABC) on both DACs with no markers while two "
                   "channels play, and the subsystem ports still match the model.")
    else:
        extra["config"] = {"dac_ramp_check": 1}
        summary = ("Ramp mode adds 1 per sample across words and core cycles, the same on both DACs and "
                   "with no markers. The first value is not defined, so each sample is checked against "
                   "the one before it.")
    return case(f"dac_pattern_{mode}", [], summary, 120, channels, dac=dac, **extra)


def residues_long():
    channels = []
    for c in range(4):
        ch = Channel(c, 2400 + c)
        residues = euler_residues([1, 3, 1, 3][c])
        lengths = [int(ch.rng.integers(200, 900)) // 4 * 4 + r for r in residues]
        for i, length in enumerate(lengths):
            ch.entry(i, length, passes=1 + (i % 3 == 0), successor=i + 1 if i + 1 < len(lengths) else END)
        channels.append(ch)
    body = case("residues_long", ["R1"],
                "Chains of 16 entries of 200 to 900 samples, covering every residue at every start "
                "offset with some entries playing twice.",
                5200, channels)
    body["full_only"] = True
    body["timeout_us"] = 60000
    return body


def loops_long():
    channels = []
    for c, (length, passes) in enumerate([(65, 4095), (66, 1500), (67, 1000), (64, 3000)]):
        ch = Channel(c, 2500 + c)
        ch.entry(0, length, passes=passes)
        channels.append(ch)
    body = case("loops_long", ["R1", "R10"],
                "A 65-sample entry looping its maximum of 4,095 passes, and 66, 67 and 64-sample "
                "entries looping 1,000 to 3,000 passes.",
                66700, channels)
    body["full_only"] = True
    body["timeout_us"] = 120000
    return body


def maximum_segment():
    channels = []
    for c in range(2):
        ch = Channel(c, 2600 + c)
        ch.entry(0, 16384 - c, passes=2)
        channels.append(ch)
    body = case("maximum_segment", ["R1"],
                "Segments of 16,384 and 16,383 samples that fill the whole waveform memory, two passes each.",
                8300, channels)
    body["full_only"] = True
    body["timeout_us"] = 120000
    return body


def compact(text):
    """Put every list of plain numbers on one line."""
    return re.sub(r"\[\s*(-?\d+(?:,\s*-?\d+)*)\s*\]",
                  lambda match: "[" + ", ".join(match.group(1).replace(",", " ").split()) + "]", text)


def core_reset_mid_request():
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"},
             {"op": "play"}, {"op": "finish"},
             {"op": "config", "args": ["host_timeout_us", 2000]},
             {"op": "config", "args": ["host_attempts", 1]}]
    for number, delay in enumerate((0, 4, 8, 12, 16)):
        steps += [
            {"op": "force_reset", "domain": "core", "cycles": 20, "after_bytes": 13, "after_edges": delay,
             "background": True},
            {"op": "write", "register": "SCRATCH", "data": [0x70000000 + number], "status": 1},
            {"op": "wait_ns", "args": [3000]},
            {"op": "expect", "register": "SCRATCH", "value": 0},
        ]
    steps += [{"op": "host_clear"}, {"op": "config", "args": ["host_attempts", 3]},
              {"op": "write", "register": "SCRATCH", "data": [0x12345678]},
              {"op": "expect", "register": "SCRATCH", "value": 0x12345678},
              {"op": "host_expect", "args": ["stale_tags", 0]}]
    return case("reg_core_reset_mid_request", ["R5"],
                "The core reset net is forced alone 0 to 16 cycles after the last byte of a SCRATCH "
                "write, so that the access sits at different points of the crossing and the engine. "
                "Every write gets the error response, because the USB side keeps running, the write is "
                "never in SCRATCH after the reset, no frame is answered twice and the next access "
                "completes.",
                100, [playing_channel(2700)], steps=steps, timeout_us=30000)


def software_trigger_stop():
    ch0 = Channel(0, 2800, source="software")
    ch0.entry(0, 64, mode="jump", jump_target=1, passes=0)
    ch0.entry(1, 66, mode="jump", jump_target=0, successor=0)
    ch1 = Channel(1, 2801, source="pin0")
    ch1.entry(0, 65, mode="jump", jump_target=1, passes=0)
    ch1.entry(1, 67, mode="jump", jump_target=0, successor=0)
    ch2 = Channel(2, 2802, source="none")
    ch2.entry(0, 64)
    ch3 = Channel(3, 2803, source="pin0", idle=0x0101)
    ch3.entry(0, 300, passes=0)
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"},
             {"op": "play"},
             {"op": "wait_cycle", "args": [40]},
             {"op": "write", "register": "SYNC_TRIGGER", "data": [0x1]},
             {"op": "wait_cycle", "args": [150]},
             {"op": "write", "register": "SYNC_TRIGGER", "data": [0x7]},
             {"op": "wait_cycle", "args": [260]},
             {"op": "write", "register": "SYNC_STOP", "data": [0x8]},
             {"op": "wait_cycle", "args": [360]},
             {"op": "write", "register": "SYNC_TRIGGER", "data": [0x3]},
             {"op": "write", "register": "COMMAND", "channel": 0, "data": [3]},
             {"op": "wait_cycle", "args": [500]},
             {"op": "write", "register": "SYNC_STOP", "data": [0x6]},
             {"op": "finish"},
             {"op": "status", "channel": 0, "bits": {"playing": 0, "armed": 0}},
             {"op": "status", "channel": 2, "bits": {"playing": 0, "armed": 0}},
             {"op": "status", "channel": 3, "bits": {"playing": 0, "armed": 0}}]
    return case("software_trigger_stop", [],
                "SYNC_TRIGGER starts and cuts channels whose source takes the software trigger and not a "
                "channel with source 0, and SYNC_STOP and COMMAND STOP end playback with a stop record "
                "and the idle sample. A first run records the cycle of each register write at the "
                "subsystem port, and the triggers and STOPs are then placed by the register timing of "
                "the subsystem chapter.",
                700, [ch0, ch1, ch2, ch3], steps=steps, two_pass=True)


# Trace path and window capture

HRAM_TCKDS_DRIFT = ["+hram_tckds_min_ns=1.0", "+hram_tckds_max_ns=5.5", "+hram_tckds_drift_ns_per_us=0.05"]
UPLOAD_MBPS = 40
PLAYING = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"}]


def dropped_rise(low, high=1 << 24):
    """Step that requires every channel's TRACE_DROPPED to rise by low to high since the last such step."""
    return {"op": "trace_dropped_change", "args": [low, high]}


def jump_every_17(seed, count):
    """Four channels cutting a 64-sample jump-mode entry every 17 cycles, two boundaries in 17 cycles."""
    channels = []
    for c in range(4):
        ch = Channel(c, seed + c, source="pin0")
        ch.entry(0, 64, mode="jump", jump_target=0, passes=0, markers=[4 * c + 1])
        channels.append(ch)
    trains = {"0": {"first": START, "period": 17, "count": count}}
    return channels, trains


def minimum_loops(seed):
    """Four channels playing 64-sample entries back to back, one boundary in 16 cycles."""
    channels = []
    for c in range(4):
        ch = Channel(c, seed + c)
        ch.entry(0, 64 + c, successor=1)
        for i in range(1, 9):
            ch.entry(i, 64, successor=i + 1)
        ch.entry(9, 64, passes=0)
        channels.append(ch)
    return channels


def looping(seed, lengths=(65, 66, 67, 64)):
    channels = []
    for c, length in enumerate(lengths):
        ch = Channel(c, seed + c)
        ch.entry(0, length, passes=0, markers=[c + 3])
        channels.append(ch)
    return channels


def trace_case(name, findings, summary, cycles, channels, steps, trains=None, **extra):
    body = case(name, findings, summary, cycles, channels, steps=steps, **extra)
    body["trace"] = True
    if trains:
        body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": []}}
        body["pin_trains"] = trains
    return body


def rate_steps(label, play_ns, follow=True):
    steps = PLAYING + [{"op": "rate_begin"}]
    if follow:
        steps.append({"op": "trace_follow", "args": [play_ns, 255, 4]})
    else:
        steps.append({"op": "wait_ns", "args": [play_ns]})
    return steps + [{"op": "rate_end", "args": [label]}, {"op": "finish"}]


def trace_worst_rate(full=False):
    cycles = 80000 if full else 3000
    channels, trains = jump_every_17(3000, cycles // 17)
    name = "rate_worst_case" if full else "trace_worst_rate"
    body = trace_case(name, ["R3"],
                      "A 64-sample jump-mode entry cut every 17 cycles on all four channels, two boundaries in 17 "
                      "cycles each, with the host uploading at 40 MB/s and tCKDS at 1.0 ns. Every record reaches "
                      "the host with no drop and equals the model's list, and the run prints the trace, upload, "
                      "HyperRAM and DAC rates.",
                      cycles, channels, rate_steps("worst_case", (cycles - 200) * 25), trains,
                      config={"usb_host_mbps": UPLOAD_MBPS, "rate_report": 1}, plusargs=["+hram_tckds_ns=1.0"])
    if full:
        body["full_only"] = True
        body["timeout_us"] = 20000
        body["trace_drain_us"] = 20000
    return body


def trace_minimum_segments(full=False, dac=(0, 1)):
    cycles = 80000 if full else 3000
    name = "rate_minimum_segments" + ("_dac_23" if dac != (0, 1) else "") if full else "trace_minimum_segments"
    body = trace_case(name, ["R1", "R3"],
                      "Runs of 64-sample entries on all four channels, one boundary in 16 cycles each, with the "
                      "host uploading at 40 MB/s and tCKDS at 5.5 ns. No record is dropped, the ring equals the "
                      f"model's list, and the run prints the rates, DAC A and B showing channels {dac[0]} and {dac[1]}.",
                      cycles, minimum_loops(3100), rate_steps("minimum_segments", (cycles - 200) * 25),
                      config={"usb_host_mbps": UPLOAD_MBPS, "rate_report": 1}, plusargs=["+hram_tckds_ns=5.5"],
                      dac={"channels": list(dac), "mode": "normal"})
    if full:
        body["full_only"] = True
        body["timeout_us"] = 20000
        body["trace_drain_us"] = 20000
    return body


def trace_extension_dropped():
    cycles = 14000
    channels, trains = jump_every_17(3200, cycles // 17 + 20)

    # The 2,048-record FIFO fills about 4,350 cycles into a hold at this rate, and the upper timestamp bits
    # change every 4,096 cycles, so the change that the hold drops is the second one in it
    lead = 4800
    steps = PLAYING + [
        {"op": "wait_timestamp", "args": [4096, -lead % 4096]},
        {"op": "hold_hram_clock", "args": [150000, 0]},
        dropped_rise(1),
        {"op": "finish"},
    ]
    return trace_case("trace_extension_dropped", ["R19"],
                      "Four channels at two boundaries in 17 cycles while the HyperRAM clocks are held low for "
                      f"150 us, from {lead:,} cycles before a change of timestamp bits 40:12. The record FIFO of "
                      "2,048 records is full about 4,350 cycles into the hold, so the extension of that change is "
                      "dropped with hundreds of records, TRACE_DROPPED must rise on every channel during the hold, "
                      "and every channel owes an extension. The drops derived from the ring equal TRACE_DROPPED, "
                      "every stored record is dated correctly by the model's reading, and playback is unchanged.",
                      cycles, channels, steps, trains)


def trace_hram_reset_mid_capture():
    cycles = 9000
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 100]},
        {"op": "config", "args": ["host_attempts", 2]},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "force_reset", "domain": "hram", "cycles": 20, "background": True, "after_out_bytes": 700},
        {"op": "trace_follow", "args": [110000, 255, 4]},
        {"op": "force_reset", "domain": "hram", "cycles": 7, "background": True, "delay_ps": 3000000},
        {"op": "trace_follow", "args": [110000, 255, 1]},
        {"op": "trace_expect", "args": ["ring_resets", 3, 3]},
        {"op": "trace_expect", "args": ["changed", 0, 0]},
        {"op": "finish"},
    ]
    return trace_case("trace_hram_reset_mid_capture", ["R5", "R20"],
                      "Loops of 64 to 67 samples on four channels with the upload running at 40 MB/s, and two "
                      "resets of the clk_hram domain alone, one while a trace read response is being sent and one "
                      "3 us after the next frame, with records in the record FIFO, the HyperRAM queues and the "
                      "upload FIFO. Each ring restarts empty with ring_reset set, every channel's first dated record "
                      "is an extension, the host finds both resets, and playback is unchanged. tCKDS drifts "
                      "between 1.0 and 5.5 ns.",
                      cycles, looping(3300), steps, config={"usb_host_mbps": UPLOAD_MBPS}, plusargs=HRAM_TCKDS_DRIFT,
                      retrain=True)


def trace_rp_write_after_hram_reset():
    cycles = 4000
    steps = PLAYING + [
        {"op": "wait_cycle", "args": [200]},
        {"op": "trace_fetch", "args": [4]},
        {"op": "trace_validate"},
        {"op": "force_reset", "domain": "hram", "cycles": 10},
        {"op": "poll_field", "register": "TRACE_WRITE_POINTER", "shift": 0, "width": 22, "low": 10,
         "high": 4194303, "timeout_us": 120},
        {"op": "trace_ack", "args": [1]},
        {"op": "trace_status", "args": [0, 1, -1]},
        {"op": "trace_resync", "args": [100]},
        {"op": "trace_status", "args": [0, 0, 0]},
        {"op": "trace_follow", "args": [20000, 255, 2]},
        {"op": "trace_expect", "args": ["refused_pointers", 1, 1]},
        {"op": "finish"},
    ]
    return trace_case("trace_rp_write_after_hram_reset", ["R20"],
                      "The host reads four records and finds them valid through TRACE_STATUS. The clk_hram domain "
                      "alone is reset, at least ten records are written to the new ring, and the host then writes "
                      "the old read pointer of 4, which the range check alone would accept. The write gets the "
                      "error response, ring_reset reads 1, and after resynchronization the host receives the new "
                      "records from position 0 with no stale record.",
                      cycles, looping(3400), steps)


def trace_rp_write_meets_hram_reset(steps_ns, name, full_only):
    steps = PLAYING + [{"op": "config", "args": ["host_timeout_us", 100]},
                       {"op": "config", "args": ["host_attempts", 1]}]
    for delay in steps_ns:
        steps += [
            {"op": "trace_resync", "args": [200]},
            {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 1, "low": 1, "high": 1,
             "timeout_us": 100},

            # Wait for the ring writer to store the records held during the training and start the upload
            {"op": "wait_ns", "args": [40000]},
            {"op": "trace_fetch", "args": [3]},
            {"op": "force_reset", "domain": "hram", "cycles": 4, "background": True, "after_bytes": 13,
             "delay_ps": 1000 * delay},
            {"op": "trace_ack", "args": [256]},
            {"op": "wait_ns", "args": [1500]},
            {"op": "trace_status", "args": [0, 1, 0]},
        ]
    steps += [{"op": "config", "args": ["host_attempts", 3]}, {"op": "trace_resync", "args": [200]},
              {"op": "trace_expect", "args": ["changed", 0, 0]}, {"op": "finish"}]
    cycles = 4200 * len(steps_ns) + 2000
    body = trace_case(name, ["R20"],
                      f"A reset of the clk_hram domain alone is swept across a read-pointer write in {steps_ns[1] - steps_ns[0]} ns "
                      f"steps from 0 to {steps_ns[-1]} ns after the frame's last byte, so that it meets the write "
                      "in the crossing, in the cycle that applies it and in the first cycles after the reset ends. "
                      "The write is applied before the reset or refused, never applied after it: TRACE_STATUS then "
                      "shows ring_reset set and a read pointer of 0, and the host's records stay in order.",
                      cycles, looping(3500, (96, 100, 104, 108)), steps)
    body["full_only"] = full_only
    body["timeout_us"] = 60000
    body["retrain"] = True
    return body


def trace_rp_write_meets_core_reset(name, frame_offsets, access_offsets, full_only, reset_cycles=4):
    cycles = 2000
    steps = PLAYING + [
        # Stop capture after the compare window, so that the ring holds a fixed set of records
        {"op": "wait_cycle", "args": [cycles + 100]},
        {"op": "trace_stop"},
        {"op": "wait_ns", "args": [20000]},
        {"op": "config", "args": ["host_timeout_us", 100]},
        {"op": "config", "args": ["host_attempts", 1]},
    ]
    points = [("frame", offset) for offset in frame_offsets] + [("access", offset) for offset in access_offsets]
    for anchor, offset in points:
        steps += [
            {"op": "trace_resync", "args": [200]},
            {"op": "wait_ns", "args": [3000]},
            {"op": "trace_fetch", "args": [6]},
            {"op": "reset_domain", "args": ["core", anchor, offset, reset_cycles]},
            {"op": "trace_ack", "args": [256, 1]},
        ]
    steps += [
        {"op": "config", "args": ["host_attempts", 3]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["changed", 0, 0]},
        {"op": "trace_expect", "args": ["ring_resets", 1, 1]},
        {"op": "trace_expect", "args": ["judged_refused", 1, len(points)]},
        {"op": "trace_expect", "args": ["judged_applied_error", 1, len(points)]},
        {"op": "trace_expect", "args": ["judged_normal", 1, len(points)]},
        {"op": "trace_expect", "args": ["judged_after_reset", 1, len(points)]},
        {"op": "trace_expect", "args": ["judged_overlap", 1, len(points)]},
    ]
    body = trace_case(name, ["R5", "R24"],
                      f"A reset of the clk_core domain alone, {reset_cycles} core cycles long, is swept across a "
                      f"read-pointer write, counted in core cycles from the write frame's sync byte ({frame_offsets[0]} "
                      f"to {frame_offsets[-1]}) and from the cycle whose core bus request carries the write "
                      f"({access_offsets[0]} to {access_offsets[-1]}), while the ring holds a stopped capture. Each "
                      "write is answered, a normal response only with the write made, an error response with the "
                      "write made exactly when the ring took it before the reset, and TRACE_STATUS and "
                      "TRACE_WRITE_POINTER keep the ring. The host runs the procedure throughout, and at the end "
                      "every position up to the write pointer holds a valid record that equals the model's.",
                      cycles, looping(4400), steps)
    body["full_only"] = full_only
    body["timeout_us"] = 40 * len(points) + 5000
    return body


def trace_unplug_mid_upload():
    cycles = 9000
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 30]},
        {"op": "config", "args": ["host_attempts", 2]},
        {"op": "trace_follow", "args": [20000, 64, 4]},
        {"op": "force_reset", "domain": "usb", "cycles": 12, "background": True, "after_out_bytes": 300},
        {"op": "force_reset", "domain": "usb", "cycles": 12, "background": True, "after_out_bytes": 3000},
        {"op": "trace_follow", "args": [150000, 64, 4]},
        {"op": "trace_expect", "args": ["lost_frames", 2, 10]},
        {"op": "trace_expect", "args": ["changed", 0, 0]},
        {"op": "finish"},
    ]
    return trace_case("trace_unplug_mid_upload", ["R5"],
                      "The clk_usb domain alone is reset while a trace read response is being sent and again 2,700 "
                      "bytes later, while HyperRAM reads are in flight, with the upload running at 40 MB/s. "
                      "The host loses those frames, resynchronizes, and receives every record from its last "
                      "acknowledged position in order with none missing, so the ring equals the model's list with "
                      "no drop.",
                      cycles, looping(3600), steps, config={"usb_host_mbps": UPLOAD_MBPS})


def trace_unplug_clock_stop():
    cycles = 9000
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 100]},
        {"op": "config", "args": ["host_attempts", 3]},
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "usb_unplug", "args": [600, 3000, 17000]},
        {"op": "trace_follow", "args": [80000, 255, 4]},
        {"op": "expect", "register": "HOST_STATUS", "value": 1 << 16, "mask": 0xFFFF0000},
        {"op": "write", "register": "SCRATCH", "data": [0x0BADCAFE]},
        {"op": "expect", "register": "SCRATCH", "value": 0x0BADCAFE},
        {"op": "trace_expect", "args": ["lost_frames", 1, 10]},
        {"op": "trace_expect", "args": ["changed", 0, 0]},
        {"op": "finish"},
    ]
    return trace_case("trace_unplug_clock_stop", ["R5", "R6"],
                      "The host unplugs in the middle of a trace read response: the bridge clock stops for 3 us, "
                      "the bytes in the bridge are lost, and the clock returns 2% slow. Playback and trace capture "
                      "continue, the register bus recovers without a reset with one clock-loss event, and the "
                      "upload resumes at the host's read pointer, so the ring equals the model's list.",
                      cycles, looping(3700), steps, config={"usb_host_mbps": UPLOAD_MBPS})


def trace_unplug_with_rp_write():
    steps = PLAYING + [{"op": "config", "args": ["host_timeout_us", 60]},
                       {"op": "config", "args": ["host_attempts", 1]}]
    for delay in range(0, 14):
        steps += [
            {"op": "trace_resync", "args": [200]},
            {"op": "trace_fetch", "args": [30]},
            {"op": "force_reset", "domain": "usb", "cycles": 8, "background": True, "after_bytes": 13,
             "after_edges": delay},
            {"op": "trace_ack", "args": [256]},
        ]
    steps += [{"op": "config", "args": ["host_attempts", 3]}, {"op": "trace_resync", "args": [200]},
              {"op": "trace_follow", "args": [20000, 255, 4]},
              {"op": "trace_expect", "args": ["changed", 0, 0]}, {"op": "finish"}]
    body = trace_case("trace_unplug_with_rp_write", ["R5"],
                      "A reset of the clk_usb domain alone 0 to 13 cycles after the last byte of a read-pointer "
                      "write, so that the write is lost before the crossing, in flight to clk_hram or applied with "
                      "its response lost. After TRACE_REWIND the first record the host receives is the one at the "
                      "read pointer that TRACE_STATUS reports, and the ring equals the model's list.",
                      6000, looping(3800), steps)
    body["timeout_us"] = 30000
    return body


def trace_start_extension():
    channels = []
    for c in range(4):
        ch = Channel(c, 3900 + c)
        ch.entry(0, 2000 + 4 * c, passes=0)
        channels.append(ch)
    steps = PLAYING + [
        {"op": "wait_cycle", "args": [700]},
        {"op": "write", "register": "TRACE_CONTROL", "data": [1]},
        {"op": "finish"},
    ]
    return trace_case("trace_start_extension", ["R19"],
                      "Capture starts at setup and is started again while four channels play 2,000 to 2,012-sample "
                      "loops, in a gap between boundaries. After each start the first stored record of every "
                      "channel is an extension, and the records after the second start carry the new timestamp.",
                      2600, channels, steps)


# RWDS delay of the PHY, DQ delay step, settings and capture window of the HyperRAM timing budget. The
# testbench has no routes, so a capture samples O = d + G - q after each RWDS edge at the pins.
HRAM_RWDS_DELAY_NS = 64 * 0.025
HRAM_STEP_NS = 0.025
HRAM_WINDOW_NS = (0.90, 3.868)


def hram_capture_prediction(insertion_ns, skews_ns, dcd_ns, shift_ns=0.0, alternate_ns=0.0):
    """Return the first, last and trained DQ delay settings that training must report, or None.

    Every DQ bit must see its byte at both RWDS edges. A bit's skew in the HyperRAM model moves its
    window later, and the duty-cycle distortion moves the falling-edge capture against its byte. The
    model's eye shift moves every window, and with an alternate shift a setting passes only where both
    positions read its byte, because a training reads each setting four times.
    """
    skews = [skews_ns.get(b, 0.0) for b in range(8)]
    base = HRAM_RWDS_DELAY_NS + insertion_ns
    lowest = base - HRAM_WINDOW_NS[1] - min(skews) + max(dcd_ns, 0.0) - shift_ns - min(alternate_ns, 0.0)
    highest = base - HRAM_WINDOW_NS[0] - max(skews) + min(dcd_ns, 0.0) - shift_ns - max(alternate_ns, 0.0)
    passing = [s for s in range(0, 128, 4) if lowest <= s * HRAM_STEP_NS <= highest]
    if not passing:
        return None
    first, last = passing[0], passing[-1]
    return first, last, first + 4 * ((last - first) // 8)


def hram_model_plusargs(insertion_ns, tckds_ns, skews_ns, dcd_ns):
    return ([f"+rwds_insertion_ns={insertion_ns}", f"+hram_tckds_ns={tckds_ns}", "+hram_eye=1",
             f"+hram_rwds_dcd_ns={dcd_ns}"] + [f"+hram_dq{b}_skew_ns={v}" for b, v in sorted(skews_ns.items())])


def trace_hram_capture_trained():
    insertion, skews, dcd = 3.9, {2: 0.113, 5: 0.2}, 0.1
    first, last, centre = hram_capture_prediction(insertion, skews, dcd)
    fields = [(0, centre), (8, first), (16, last)]
    result = [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        *[{"op": "expect_field", "register": "HRAM_CAPTURE", "shift": shift, "width": 7, "low": max(value - 4, 0),
           "high": value + 4} for shift, value in fields],
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 24, "width": 1, "low": 0, "high": 0},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 0, "high": 0},
    ]
    steps = [
        {"op": "setup"},
        *result,

        # Reset the domain alone, read the status while training runs again, and expect the same result
        {"op": "force_reset", "domain": "hram", "cycles": 10},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 0, "high": 0},
        *result,
        {"op": "trace_resync", "args": [200]},
        {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"},
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "finish"},
    ]
    return trace_case("trace_hram_capture_trained", ["R42", "R43"],
                      f"The RWDS clock buffer has an insertion delay of {insertion} ns, beyond the assumed 1.0 to 2.5 "
                      "ns, tCKDS is 5.5 ns, the HyperRAM model's read data eye is on with DQ2 and DQ5 0.113 and "
                      f"0.2 ns late and the falling RWDS edges {dcd} ns late. Training must report the first, last "
                      f"and trained DQ delay settings that the budget's window gives ({first}, {last} and "
                      f"{centre} steps) within one setting, done and no failure in HRAM_CAPTURE and TRACE_STATUS, "
                      "read neither done nor failed while training runs again after a reset of the clk_hram domain "
                      "alone, and then the same result. The ring uploaded at 40 MB/s while loops of 64 to 67 "
                      "samples play on four channels must equal the model's list.",
                      4000, looping(3600), steps, config={"usb_host_mbps": UPLOAD_MBPS},
                      plusargs=hram_model_plusargs(insertion, 5.5, skews, dcd))


# Read capture retrain

RETRAIN_INSERTION_NS = 2.3


def capture_fields(prediction, tolerance=4, count=None):
    """Steps that read HRAM_CAPTURE and require the trained, first and last settings of a prediction."""
    first, last, centre = prediction
    steps = [{"op": "expect_field", "register": "HRAM_CAPTURE", "shift": shift, "width": 7,
              "low": max(value - tolerance, 0), "high": value + tolerance}
             for shift, value in ((0, centre), (8, first), (16, last))]
    if count is not None:
        steps.append({"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 26, "width": 4, "low": count,
                      "high": count})
    return steps


def retrain_case(name, findings, summary, cycles, channels, steps, plusargs, trains=None, **extra):
    body = trace_case(name, findings, summary, cycles, channels, steps, trains,
                      config={"usb_host_mbps": UPLOAD_MBPS}, plusargs=plusargs, **extra)
    body["retrain"] = True
    return body


def trace_retrain_mid_traffic():
    """Retrains at the worst legal rate with the upload running, the eye moved 0.5 ns either way between them."""
    insertion = RETRAIN_INSERTION_NS
    cycles = 16000
    channels, trains = jump_every_17(6000, cycles // 17)
    later = hram_capture_prediction(insertion, {}, 0.0, 0.5)
    earlier = hram_capture_prediction(insertion, {}, 0.0, -0.5)
    steps = PLAYING + [
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "hram_eye_shift", "args": [500]},
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(later, count=2),
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "hram_eye_shift", "args": [-500]},
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(earlier, count=3),
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_mid_traffic", ["R75", "R76", "R84"],
                        "Four channels cut a 64-sample entry every 17 cycles (two boundaries in 17 cycles, the worst "
                        "legal rate) with the upload at 40 MB/s, and the RWDS clock buffer 2.3 ns late. The "
                        "model's read data eye moves 0.5 ns later while uploads run, a retrain by the host procedure "
                        f"must pass with the settings the moved eye gives ({later[0]} to {later[1]}, trained "
                        f"{later[2]}), and after more traffic the eye moves 1 ns earlier and a second retrain must "
                        f"give {earlier[0]} to {earlier[1]}, trained {earlier[2]}, each within one setting. The "
                        "ring must equal the model's list exactly for the drops that it shows, and every drop must "
                        "be counted in TRACE_DROPPED. The finish waits for the write pointer to settle.",
                        cycles, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_eye_moved():
    """The eye moves by 0.5 ns or more while the retrain runs, so only the retrain's own sweep finds it."""
    insertion = RETRAIN_INSERTION_NS
    start = hram_capture_prediction(insertion, {}, 0.0)
    later = hram_capture_prediction(insertion, {}, 0.0, 0.7)
    earlier = hram_capture_prediction(insertion, {}, 0.0, -0.6)
    steps = PLAYING + [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        *capture_fields(start, count=1),
        {"op": "trace_follow", "args": [30000, 255, 4]},

        # Move the eye once the write is answered, which is after the ring stopped its upload reads
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_eye_shift", "args": [700]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields(later, count=2),
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_eye_shift", "args": [-600]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields(earlier, count=3),
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_eye_moved", ["R75"],
                        "Loops of 64 to 67 samples on four channels with the upload at 40 MB/s and the RWDS clock "
                        f"buffer 2.3 ns late. The first training gives {start[0]} to {start[1]}, trained {start[2]}. "
                        "The model's read data eye moves 0.7 ns later just after a retrain is accepted, and the "
                        f"retrain must find {later[0]} to {later[1]}, trained {later[2]}. The eye then moves 1.3 ns "
                        f"earlier in the next retrain, which must find {earlier[0]} to {earlier[1]}, trained "
                        f"{earlier[2]}, each within one setting. Every record uploaded before, between and after "
                        "equals the model's list.",
                        8000, looping(6100), steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), timeout_us=30000)


def trace_retrain_alternate_edge():
    """A setting at an edge of the eye passes and fails on alternate reads, and so must not pass."""
    insertion, alternate = 2.298, 0.15
    plain = hram_capture_prediction(insertion, {}, 0.0)
    alternating = hram_capture_prediction(insertion, {}, 0.0, 0.0, alternate)
    assert plain == (4, 116, 60) and alternating == (4, 112, 56), (plain, alternating)
    steps = PLAYING + [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        *capture_fields(alternating, 0, 1),
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(alternating, 0, 2),
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_alternate_edge", ["R81"],
                        "The RWDS clock buffer is 2.298 ns late, which puts the eye at settings 4 to 116 with 30 "
                        "and 98 ps to the nearest settings, and the model moves the eye 0.15 ns later on every "
                        "second memory read. Setting 116 then fails and setting 0 passes on alternate reads, so the "
                        "first training and a retrain must both report exactly 4 to 112 and the centre 56, 4 steps "
                        "below the 60 of the whole eye, with the training count 1 and then 2. The ring, uploaded "
                        "with the alternate shift on every upload read, must equal the model's list.",
                        6000, looping(6200), steps,
                        hram_model_plusargs(insertion, 3.0, {}, 0.0) + [f"+hram_eye_alternate_ns={alternate}"],
                        timeout_us=30000)


def trace_retrain_hram_reset_phases():
    """clk_hram resets at several phases of a retrain, and a retrain write while the domain is in reset."""
    insertion = RETRAIN_INSERTION_NS
    start = hram_capture_prediction(insertion, {}, 0.0)

    # HRAM_CAPTURE read (9 bytes) and HRAM_RETRAIN write (13 bytes) of the hram_retrain step
    frame_bytes = 9 + 13
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 100]},
        {"op": "config", "args": ["host_attempts", 2]},
        {"op": "trace_follow", "args": [20000, 255, 4]},
    ]
    for delay_ns in (0, 400, 3000, 30000, 55000):
        steps += [
            {"op": "force_reset", "domain": "hram", "cycles": 6, "background": True, "after_bytes": frame_bytes,
             "delay_ps": delay_ns * 1000},
            {"op": "hram_retrain", "args": [256, 0, "none"]},
            {"op": "wait_ns", "args": [delay_ns + 5000]},
            {"op": "trace_status", "args": [0, 1, -1]},
            {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
             "timeout_us": 200},
            *capture_fields(start, count=1),
            {"op": "trace_resync", "args": [200]},
            {"op": "trace_follow", "args": [15000, 255, 4]},
        ]

    # A retrain write while the domain is held in reset gets the error response and starts nothing
    steps += [
        {"op": "force_reset", "domain": "hram", "cycles": 1000, "background": True},
        {"op": "wait_ns", "args": [200]},
        *[{"op": "write", "register": "HRAM_RETRAIN", "data": [1 | 1 << 26], "status": 1}] * 3,
        {"op": "wait_ns", "args": [8000]},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        *capture_fields(start, count=1),
        {"op": "trace_resync", "args": [200]},
        {"op": "trace_follow", "args": [15000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_hram_reset_phases", ["R5", "R75", "R78"],
                        "Loops of 64 to 67 samples with the upload at 40 MB/s and the RWDS clock buffer 2.3 ns "
                        "late. A reset of the clk_hram domain alone comes 0, 0.4, 3, 30 and 55 us after the last "
                        "byte of the HRAM_RETRAIN write that starts a retrain, from before the write reaches the "
                        "ring to the end of the sweep. Each time ring_reset must read 1, HRAM_CAPTURE must show the first training "
                        "after the reset with a count of 1 and no result of the cut retrain, and after "
                        "resynchronization every record equals the model's list of its ring epoch. Three "
                        "HRAM_RETRAIN writes one after another while the domain is held in reset for 10 us get the "
                        "error response and start nothing.",
                        16000, looping(6300), steps, hram_model_plusargs(insertion, 3.0, {}, 0.0),
                        timeout_us=40000)


def trace_retrain_host_read():
    """The host keeps reading the ring during retrains launched at several points of the upload."""
    insertion = RETRAIN_INSERTION_NS
    channels, trains = jump_every_17(6400, 20000 // 17)
    steps = PLAYING + [{"op": "trace_follow", "args": [40000, 255, 4]}]
    for delay_ns in (0, 300, 700, 1100):
        steps += [
            {"op": "hram_wait_read", "args": [delay_ns]},
            {"op": "hram_retrain", "args": [0, 0, "none"]},
            {"op": "trace_follow", "args": [90000, 255, 4]},
            {"op": "hram_retrain_wait", "args": ["done", 1]},
        ]
    steps += [{"op": "trace_follow", "args": [30000, 255, 4]}, {"op": "finish"}]
    return retrain_case("trace_retrain_host_read", ["R82", "R83"],
                        "Four channels at the worst legal rate with the upload at 40 MB/s. Four retrains are "
                        "started 0, 0.3, 0.7 and 1.1 us after an upload read begins at the HyperRAM pins, and the "
                        "host reads the ring with trace read frames for 90 us through each retrain, inside the gap "
                        "of up to 154 us in the upload. Every frame returns only records the upload FIFO holds, "
                        "and the ring must equal the model's list exactly, with any drop counted.",
                        20000, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_pattern_slots():
    """The retrain pattern lies beyond the write position, so unread records are never overwritten."""
    insertion = RETRAIN_INSERTION_NS
    steps = PLAYING + [
        {"op": "wait_ns", "args": [40000]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        {"op": "wait_ns", "args": [40000]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},

        # Rewind the upload, so that the records come from the memory and not from the upload FIFO
        {"op": "trace_resync", "args": [200]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_pattern_slots", ["R75"],
                        "Loops of 64 to 67 samples on four channels with no read-pointer write until the finish, "
                        "so records from slot 0 on stay in the ring, and two retrains while the ring writer runs. "
                        "The host then rewinds the upload, which reads the ring again from slot 0 in the memory "
                        "instead of the upload FIFO. The pattern must go to slots beyond the write position and "
                        "the ring must pause, so every record, slots 0 to 7 included, must equal the model's list.",
                        6000, looping(6500), steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), timeout_us=30000)


def trace_retrain_idempotent():
    """A resent HRAM_RETRAIN write carries the old count and is ignored, and the status masks done at once."""
    insertion = RETRAIN_INSERTION_NS
    start = hram_capture_prediction(insertion, {}, 0.0)
    steps = PLAYING + [
        {"op": "trace_follow", "args": [20000, 255, 4]},

        # A write with bit 0 clear does nothing
        {"op": "write", "register": "HRAM_RETRAIN", "data": [1 << 26]},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 26, "width": 6, "low": 0x11, "high": 0x11},

        # The answer and the reads after it show the training running, and a resend in it is ignored
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 0, "high": 0},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 0, "high": 0},
        {"op": "hram_retrain_again", "args": [0, 0]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},

        # After the training the resend finds the count moved on and is ignored too
        {"op": "hram_retrain_again", "args": [0, 0]},
        {"op": "wait_ns", "args": [2000]},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 26, "width": 6, "low": 0x12, "high": 0x12},
        *capture_fields(start, count=2),
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_idempotent", ["R79", "R87"],
                        "An HRAM_RETRAIN write with bit 0 clear does nothing. A retrain by the host procedure is "
                        "answered without error, and HRAM_CAPTURE bits 30 and 31 and TRACE_STATUS bit 29 read 0 "
                        "right after the answer. The same write sent again while the training runs, and again "
                        "after it has passed, is answered without error and ignored, so the training count rises "
                        "from 1 to 2 only and HRAM_CAPTURE keeps done. The ring equals the model's list.",
                        6000, looping(6600), steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), timeout_us=30000)


def trace_retrain_failed():
    """A retrain that fails stops the upload, keeps the setting, and a later retrain recovers it."""
    cycles = 12000
    channels, trains = jump_every_17(6700, cycles // 17)
    steps = PLAYING + [
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_eye_shift", "args": [800]},
        {"op": "hram_retrain_wait", "args": ["failed", 1]},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 0, "width": 7, "low": 12, "high": 12},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 8, "width": 7, "low": 127, "high": 127},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 16, "width": 7, "low": 127, "high": 127},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 24, "width": 1, "low": 0, "high": 0},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 1, "high": 1},
        dropped_rise(0, 0),

        # The ring goes on writing records while failed, so nothing is dropped below a full ring
        {"op": "trace_follow", "args": [60000, 255, 4]},
        dropped_rise(0, 0),
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_eye_shift", "args": [0]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields((0, 28, 12), count=3),
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 0, "high": 0},
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "finish"},
    ]
    return retrain_case("trace_retrain_failed", ["R80", "R86"],
                        "Four channels cut a 64-sample entry every 17 cycles (two boundaries in 17 cycles, the worst "
                        "legal rate) with the upload at 40 MB/s and no insertion delay, where the capture trains to "
                        "settings 0 to 28 and the centre 12. The eye moves 0.8 ns later just after a retrain is "
                        "accepted, so no setting passes: HRAM_CAPTURE must read failed with first and last 127, no "
                        "edge 0, the setting 12 kept and the count 2, TRACE_STATUS bit 29 set, and TRACE_DROPPED "
                        "unchanged on every channel. The ring then goes on writing records but makes no upload "
                        "read, so after 60 us TRACE_DROPPED must still be unchanged on every channel (release 1.4 "
                        "took no record after a failure and expected drops here). With the eye back, a retrain "
                        "after the failure passes at 0 to 28 and 12 before the pin train ends, bit 29 clears, and "
                        "the ring equals the model's list with no drop.",
                        cycles, channels, steps, ["+hram_eye=1"], trains, timeout_us=40000)


def trace_retrain_core_reset():
    """A core reset during a retrain clears capture and the record FIFO, and the retrain goes on."""
    insertion = RETRAIN_INSERTION_NS
    start = hram_capture_prediction(insertion, {}, 0.0)
    steps = PLAYING + [
        {"op": "trace_start", "args": [500]},
        {"op": "finish"},
        {"op": "wait_ns", "args": [20000]},
        {"op": "expect", "register": "TRACE_CONTROL", "value": 1, "mask": 1},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "force_reset", "domain": "core", "cycles": 40},
        {"op": "wait_ns", "args": [3000]},
        {"op": "expect", "register": "TRACE_CONTROL", "value": 0, "mask": 1},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields(start, count=2),
        {"op": "trace_status", "args": [0, 0, -1]},
        *[{"op": "expect", "register": "TRACE_DROPPED", "offset": c, "value": 0} for c in range(4)],
    ]
    body = retrain_case("trace_retrain_core_reset", ["R5", "R85"],
                        "Loops of 64 to 67 samples with capture on and the RWDS clock buffer 2.3 ns late. A reset "
                        "of the clk_core domain alone comes just after a retrain is accepted. TRACE_CONTROL must "
                        "then read 0, the retrain must go on and pass with the count 2 and the settings of the "
                        "eye, ring_reset must stay clear and the four TRACE_DROPPED counters read 0. The ring is "
                        "not compared, because the specification clears the record FIFO without a count.",
                        600, looping(6800), steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), timeout_us=20000)
    body["trace"] = False
    return body


def trace_retrain_status_masked():
    """Two HRAM_RETRAIN writes with one count sent back to back, timed against upload reads in flight."""
    insertion = RETRAIN_INSERTION_NS
    channels, trains = jump_every_17(7100, 16000 // 17)
    steps = PLAYING + [{"op": "trace_follow", "args": [30000, 255, 4]}]
    for index, delay_ns in enumerate((0, 400, 900)):
        count = 1 + index
        write = {"op": "raw_frame", "opcode": 1, "register": "HRAM_RETRAIN", "data": [1 | count << 26]}
        steps += [
            {"op": "hram_wait_read", "args": [delay_ns]},
            dict(write, tag=40 + index), dict(write, tag=50 + index),
            {"op": "raw_frame", "opcode": 2, "tag": 60 + index, "register": "HRAM_CAPTURE"},
            {"op": "await_response", "opcode": 1, "tag": 40 + index, "status": 0, "timeout_us": 50},
            {"op": "await_response", "opcode": 1, "tag": 50 + index, "status": 0, "timeout_us": 50},
            {"op": "await_response", "opcode": 2, "tag": 60 + index, "status": 0, "timeout_us": 50},
            {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 0, "high": 0},
            {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
             "timeout_us": 1000},
            {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 26, "width": 4, "low": count + 1,
             "high": count + 1},
            {"op": "trace_follow", "args": [60000, 255, 4]},
        ]
    steps.append({"op": "finish"})
    return retrain_case("trace_retrain_status_masked", ["R87"],
                        "Four channels at the worst legal rate with the upload at 40 MB/s. Two HRAM_RETRAIN writes "
                        "with the same training count and an HRAM_CAPTURE read are sent back to back, 0, 0.4 and "
                        "0.9 us after an upload read begins at the pins, so that the second write reaches the ring "
                        "while the first retrain waits for the burst in flight. Both writes are answered without "
                        "error, HRAM_CAPTURE reads neither done nor failed right after them, and each pair starts "
                        "exactly one training, so the count rises by one. The ring equals the model's list.",
                        16000, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def without_setting(prediction, withheld):
    """Return the first, last and trained settings when one setting of a predicted run fails.

    Training keeps the longest run of passing settings, the first of equal runs, and centres on it.
    """
    first, last, _ = prediction
    runs, run = [], []
    for setting in range(first, last + 1, 4):
        if setting == withheld:
            runs.append(run)
            run = []
        else:
            run.append(setting)
    runs.append(run)
    best = max((r for r in runs if r), key=lambda r: (r[-1] - r[0], -r[0]))
    return best[0], best[-1], best[0] + 4 * ((best[-1] - best[0]) // 8)


def trace_retrain_read_timeout():
    """Retrains meeting read time-outs: an upload read in flight when the retrain is accepted, and the
    training's own sweep and verify reads."""
    insertion = RETRAIN_INSERTION_NS
    channels, trains = jump_every_17(7200, 16000 // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)
    withheld = start[0] + 36
    split = without_setting(start, withheld)
    assert split[0] > withheld, (start, split)

    # Pause limit with a 64-record read that times out in flight, from the pause table of the trace chapter
    # less the record_ready part: 249 + 4 + 6,700 + 4 + 16 clk_hram cycles
    pause_ns = (249 + 4 + 6700 + 4 + 16) * 10
    retrain = {"op": "raw_frame", "opcode": 1, "tag": 40, "register": "HRAM_RETRAIN", "data": [1 | 1 << 26]}
    steps = PLAYING + [
        {"op": "config", "args": ["host_status_before_ack", 1]},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},

        # Withhold the next upload read and start a retrain while it is in flight
        {"op": "hram_withhold", "args": [1, 0]},
        {"op": "hram_wait_read", "args": [0]},
        retrain,
        {"op": "await_response", "opcode": 1, "tag": 40, "status": 0, "timeout_us": 50},
        {"op": "hram_withheld", "args": ["retrain", pause_ns]},
        {"op": "hram_retrain_wait", "args": ["done", 2]},
        *capture_fields(start, count=2),
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 1, "high": 1},
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "trace_resync", "args": [200]},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 0, "high": 0},

        # Withhold the first sweep read of one setting inside the eye, which then fails alone
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_withhold", "args": [withheld + 1, 0]},
        {"op": "hram_withheld", "args": ["training"]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields(split, count=3),
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 0, "high": 0},
        {"op": "trace_follow", "args": [30000, 255, 4]},

        # Withhold the second verify read, which fails the retrain with its own run and the kept setting
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_withhold", "args": [4 * 32 + 2, 0]},
        {"op": "hram_withheld", "args": ["training"]},
        {"op": "hram_retrain_wait", "args": ["failed", 1]},
        *capture_fields((start[0], start[1], split[2]), tolerance=4, count=4),
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 0, "width": 7, "low": split[2],
         "high": split[2]},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 2, "low": 1, "high": 1},
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(start, count=5),
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["read_timeouts", 1, 1]},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 2, "low": 0, "high": 0},
    ]
    return retrain_case("trace_retrain_read_timeout", ["R44", "R76"],
                        "Four channels at the worst legal rate with the upload at 40 MB/s and the RWDS clock buffer "
                        "2.3 ns late. The HyperRAM model withholds RWDS in an upload read, and an HRAM_RETRAIN "
                        "write reaches the ring while that read is in flight. The read must time out 32 cycles "
                        "after CS# rises and end, the retrain must then run and pass with the count 2, the "
                        "first record must be taken within 69.73 us of the acceptance (the pause of the trace "
                        "chapter with a timed-out 64-record read, before record_ready), and TRACE_STATUS must keep "
                        "the read time-out bit until the host sees it, discards the records received since its "
                        "last status read and resynchronizes. A second retrain loses the first sweep read of "
                        f"setting {withheld}, which must fail alone, so the retrain reports {split[0]} to "
                        f"{split[1]}, trained {split[2]}, and the read time-out bit stays clear. A third loses its "
                        f"second verify read and must fail with its own run ({start[0]} to {start[1]}) and the "
                        f"setting {split[2]} kept, and a fourth passes. The ring equals the model's list for the "
                        "drops it shows, with no position missing or read twice.",
                        16000, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_no_drop():
    """Retrains in the middle of play at the worst legal rate, the first with a timed-out 64-record upload
    read in flight, must drop nothing."""
    insertion = RETRAIN_INSERTION_NS
    cycles = 26000
    channels, trains = jump_every_17(7400, cycles // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)
    pause_ns = (249 + 4 + 6700 + 4 + 16) * 10
    retrain = {"op": "raw_frame", "opcode": 1, "tag": 41, "register": "HRAM_RETRAIN", "data": [1 | 1 << 26]}
    no_drop = [{"op": "expect", "register": "TRACE_DROPPED", "offset": c, "value": 0} for c in range(4)]
    steps = PLAYING + [
        {"op": "config", "args": ["host_status_before_ack", 1]},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},

        # Follow until the ring is far ahead of a full upload FIFO, then rewind the upload, so that the ring
        # makes whole 64-record upload reads back to back from the read pointer
        {"op": "trace_follow", "args": [150000, 255, 4]},
        {"op": "trace_resync", "args": [200]},

        # Withhold the next upload read and start a retrain while it is in flight
        {"op": "hram_withhold", "args": [1, 0]},
        {"op": "hram_wait_read", "args": [0]},
        retrain,
        {"op": "await_response", "opcode": 1, "tag": 41, "status": 0, "timeout_us": 50},
        {"op": "hram_withheld", "args": ["retrain", pause_ns]},
        {"op": "hram_retrain_wait", "args": ["done", 2]},
        *capture_fields(start, count=2),
        *no_drop,
        {"op": "trace_follow", "args": [60000, 255, 4]},
        {"op": "trace_resync", "args": [200]},

        # Retrain by the host procedure with the upload running
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(start, count=3),
        *no_drop,
        {"op": "trace_follow", "args": [60000, 255, 4]},

        # Retrain while a whole upload read is in flight, after a rewind that restarts the upload reads
        {"op": "trace_resync", "args": [200]},
        {"op": "hram_wait_read", "args": [300]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        *capture_fields(start, count=4),
        *no_drop,
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["read_timeouts", 1, 1]},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
        *no_drop,
    ]
    return retrain_case("trace_retrain_no_drop", ["R75", "R76"],
                        "Four channels cut a 64-sample entry every 17 cycles (two boundaries in 17 cycles, the worst "
                        "legal rate) with the upload at 40 MB/s and the RWDS clock buffer 2.3 ns late. After 150 us "
                        "of reads the ring is far ahead of a full upload FIFO, and the host rewinds the upload, so "
                        "that the ring reads whole 64-record bursts back to back. The HyperRAM model withholds RWDS "
                        "in the next upload read and an HRAM_RETRAIN write reaches the ring while that read is in "
                        "flight. The read must time out, the retrain must pass with the count 2 and take its first "
                        "record within 69.73 us of the acceptance. Two more retrains follow, one by the host "
                        "procedure and one started 0.3 us after an upload read begins, each passing with the "
                        f"settings of the eye ({start[0]} to {start[1]}, trained {start[2]}, within one setting), "
                        "all of them before the pin train ends. TRACE_DROPPED must read 0 on every channel after "
                        "each retrain and after the drain, and the ring must equal the model's list with no drop, "
                        "no position missing and none read twice.",
                        cycles, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def held(fields=True):
    """Steps that read HRAM_CAPTURE right after an accepted write and require the retrain held."""
    steps = [{"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 25, "width": 1, "low": 1, "high": 1}]
    if fields:
        steps.append({"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 0, "high": 0})
    return steps


# Hold from the acceptance and whole retrain in ns, and the record FIFO level at the end of a hold, from the
# trace chapter: at most 94.3 us and 164.1 us, and the hold level of 720 records with the lag of its comparison
HOLD_LIMIT_NS = 94300
RETRAIN_LIMIT_NS = 164100
HOLD_LEVEL = (700, 730)


def retrain_hold(low_ns, high_ns=HOLD_LIMIT_NS, level=HOLD_LEVEL, reset_ns=-1):
    """Step that waits for the last accepted retrain and judges its hold and its length."""
    return {"op": "retrain_hold", "args": [low_ns, high_ns, RETRAIN_LIMIT_NS, *(level or (-1, -1)), reset_ns]}


# The backlog at the pins after a passed retrain: whole write bursts every 90 cycles (96 with a trace register
# command in between), and the first upload read after ready within 10% of L / (35.6 - 18.86 million records
# per second), L being the record FIFO level at ready
BACKLOG = {"op": "hram_backlog", "args": [90, 90, 96, 10, 18860]}


def trace_retrain_back_to_back():
    """Retrains 10 us and 0 us after the poll that showed the previous one done are held and drop nothing."""
    insertion = RETRAIN_INSERTION_NS
    cycles = 24000
    channels, trains = jump_every_17(7600, cycles // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)

    # The bench's register reads take 0.95 us, so these waits place the second acceptance 10 us and the third
    # 80.2 us after the poll that showed the previous result, which retrain_spacing then checks
    soon_ns, spaced_follow_ns, spaced_wait_ns = 4520, 69000, 1400
    steps = PLAYING + [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        {"op": "trace_follow", "args": [40000, 255, 4]},

        # First retrain by the host procedure, with fewer than 64 records in the record FIFO, so not held
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        retrain_hold(0, 20, None),
        dropped_rise(0, 0),

        # Second retrain about 10 us after the poll that showed the first done, held on most of its backlog
        {"op": "wait_ns", "args": [soon_ns]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        {"op": "retrain_spacing", "args": [9500, 10500]},
        retrain_hold(1000),
        *capture_fields(start, count=3),
        dropped_rise(0, 0),

        # Third retrain 80 us after the poll that showed the second done, and a fourth written right after the
        # poll that shows the third done, on a record FIFO of about 1,800 records
        {"op": "trace_follow", "args": [spaced_follow_ns, 255, 4]},
        {"op": "wait_ns", "args": [spaced_wait_ns]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        {"op": "retrain_spacing", "args": [80000, 81000]},
        retrain_hold(0, level=None),
        {"op": "hram_retrain_again", "args": [0, 1]},
        {"op": "retrain_spacing", "args": [0, 3000]},
        {"op": "hram_retrain_wait", "args": ["done", 2]},
        retrain_hold(1000),
        dropped_rise(0, 0),
        *capture_fields(start, count=5),
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
        dropped_rise(0, 0),
    ]
    return retrain_case("trace_retrain_back_to_back", ["R97", "R117"],
                        "Four channels cut a 64-sample entry every 17 cycles (two boundaries in 17 cycles, the worst "
                        "legal rate) with the upload at 40 MB/s and the RWDS clock buffer 2.3 ns late. A retrain by "
                        "the host procedure with the record FIFO nearly empty is not held and drops nothing. A "
                        "second one, accepted 9.5 to 10.5 us after the poll that showed the first done, finds most "
                        "of the first one's backlog in the record FIFO, must be held (HRAM_CAPTURE bit 25) for at "
                        "most 94.3 us until the FIFO is down to the hold level of 720 records, and TRACE_DROPPED must "
                        "not change. A third one follows 80 to 81 us after the poll that showed the second done, "
                        "and a fourth is written right after the poll that shows the third done (0 to 3 us), on "
                        "about 1,800 records, and must be held as long and drop nothing. Release 1.4 had no hold, "
                        "and this case then expected TRACE_DROPPED to rise on every channel at the 10 us spacing. "
                        "Each retrain passes with the settings of the eye "
                        f"({start[0]} to {start[1]}, trained {start[2]}, within one setting) and ends within 164.1 us "
                        "of its acceptance, all before the pin train ends, and the ring must equal the model's list "
                        "with no drop and no position missing or read twice.",
                        cycles, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_after_failure():
    """A retrain held on its predecessor's backlog fails, and one written at once after it is held longest."""
    cycles = 26000
    channels, trains = jump_every_17(7700, cycles // 17)
    start = hram_capture_prediction(0.0, {}, 0.0)
    if hram_capture_prediction(0.0, {}, 0.0, 0.8) is not None:
        raise SystemExit("trace_retrain_after_failure: the budget's window passes a setting with the eye moved")
    steps = PLAYING + [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},

        # Start a second retrain at once on the first one's backlog, and fail its training by moving the eye
        # as the training starts, after the hold
        {"op": "hram_eye_shift_training", "args": [800]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        *held(),
        {"op": "hram_retrain_wait", "args": ["failed", 1]},
        retrain_hold(1000),

        # Retrain at once after the failure, with the eye back for its training. The failed result stays in
        # the other fields until that training ends.
        {"op": "hram_eye_shift_training", "args": [0]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        {"op": "retrain_spacing", "args": [0, 3500]},
        *held(),
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 0, "width": 7, "low": 12, "high": 12},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 8, "width": 7, "low": 127, "high": 127},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        retrain_hold(30000),
        {"op": "trace_follow", "args": [150000, 255, 4]},
        BACKLOG,
        *capture_fields(start, count=4),
        dropped_rise(0, 0),
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
        dropped_rise(0, 0),
    ]
    return retrain_case("trace_retrain_after_failure", ["R97", "R98"],
                        "Four channels at the worst legal rate (two boundaries in 17 cycles) with the upload at "
                        "40 MB/s and no insertion delay, where the capture trains to 0 to 28 and 12. A retrain by "
                        "the host procedure passes, and a second one written at once is held on its backlog "
                        "(HRAM_CAPTURE bit 25 set, bits 31:30 clear). The eye moves 0.8 ns later as its training "
                        "starts, so it fails with the setting 12 kept and first 127, and the record FIFO is then "
                        "as full as a held retrain leaves it. A third retrain, accepted within 3.5 us of the poll "
                        "that shows the failure, must be held at least 30 us and at most 94.3 us while the ring writes the "
                        "FIFO down to the hold level, pass with the eye back within 164.1 us of its acceptance and "
                        "drop nothing. After it, the write bursts at the HyperRAM pins must come every 90 cycles "
                        "and the first upload read must start within 10% of the time that the trace chapter gives "
                        "for the record FIFO level at ready. TRACE_DROPPED must never change, and the ring must "
                        "equal the model's list with no drop and no position missing or read twice.",
                        cycles, channels, steps, ["+hram_eye=1"], trains, timeout_us=40000)


def trace_retrain_longest_hold():
    """A full record FIFO, then a retrain at once: the longest hold, and the backlog at the pins."""
    insertion = RETRAIN_INSERTION_NS
    cycles = 24000
    channels, trains = jump_every_17(7800, cycles // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)
    steps = PLAYING + [
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        {"op": "trace_follow", "args": [30000, 255, 4]},

        # Fill the record FIFO of 2,048 records by holding the HyperRAM clocks, then retrain at once
        {"op": "hold_hram_clock", "args": [150000, 0]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        *held(),
        dropped_rise(1),
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        retrain_hold(60000),
        {"op": "trace_follow", "args": [150000, 255, 4]},
        BACKLOG,
        dropped_rise(0, 0),
        *capture_fields(start, count=2),
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
    ]
    return retrain_case("trace_retrain_longest_hold", ["R98", "R115"],
                        "Four channels at the worst legal rate with the upload at 40 MB/s and the RWDS clock buffer "
                        "2.3 ns late. The HyperRAM clocks are held low for 150 us, so the record FIFO of 2,048 "
                        "records fills and TRACE_DROPPED rises on every channel, and a retrain by the host "
                        "procedure is written as soon as they run again. It must be held (HRAM_CAPTURE bit 25) "
                        "from the acceptance until the ring sees the record FIFO at the hold level of 720 records, "
                        "at least 60 us and at most the 94.3 us that the trace chapter derives, while the host polls "
                        "HRAM_CAPTURE at every burst, and must end within 164.1 us of its acceptance, passing with "
                        f"the settings of the eye ({start[0]} to {start[1]}, trained {start[2]}, within one "
                        "setting). No record may be dropped after the first TRACE_DROPPED read that follows the "
                        "acceptance. After ready the write bursts at the HyperRAM pins must come every 90 cycles "
                        "(96 at most, with a trace register command between them), and the first upload read must "
                        "start within 10% of the time that the trace chapter gives for the record FIFO level at "
                        "ready. The ring must equal the model's list for the drops it shows.",
                        cycles, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_hram_reset_held():
    """A clk_hram reset while a retrain is held cuts it, and the first training runs."""
    insertion = RETRAIN_INSERTION_NS
    cycles = 16000
    channels, trains = jump_every_17(7900, cycles // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 100]},
        {"op": "config", "args": ["host_attempts", 2]},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        {"op": "trace_follow", "args": [40000, 255, 4]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        *held(),

        # Reset the domain alone in the hold, and expect the register cleared while the first training runs
        {"op": "force_reset", "domain": "hram", "cycles": 6},
        {"op": "wait_ns", "args": [2000]},
        {"op": "expect", "register": "HRAM_CAPTURE", "value": 0},
        {"op": "trace_status", "args": [0, 1, -1]},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        *capture_fields(start, count=1),
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 25, "width": 1, "low": 0, "high": 0},
        {"op": "trace_resync", "args": [200]},
        {"op": "trace_follow", "args": [100000, 255, 4]},

        # No training of the cut retrain follows
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 25, "width": 7, "low": 0x22, "high": 0x22},
        {"op": "deadline", "args": [cycles]},
        {"op": "trace_follow", "args": [20000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["ring_resets", 2, 2]},
    ]
    return retrain_case("trace_retrain_hram_reset_held", ["R5", "R75", "R117"],
                        "Four channels at the worst legal rate with the upload at 40 MB/s and the RWDS clock buffer "
                        "2.3 ns late. A retrain by the host procedure passes, and a second one written at once is "
                        "held on its backlog (HRAM_CAPTURE bit 25 set, bits 31:30 clear). A reset of the clk_hram "
                        "domain alone comes during the hold. HRAM_CAPTURE must then read 0 while the first training "
                        "runs, ring_reset must read 1, the first training must pass with the count 1 and bit 25 "
                        "clear, and 100 us later HRAM_CAPTURE must still show done with the count 1, so that no "
                        "training and no result of the cut retrain follow. After resynchronization every record "
                        "equals the model's list of its ring epoch.",
                        cycles, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=40000)


def trace_retrain_core_reset_held():
    """A clk_core reset while a retrain is held ends the hold at once, and the training runs."""
    insertion = RETRAIN_INSERTION_NS
    channels, trains = jump_every_17(8000, 16000 // 17)
    start = hram_capture_prediction(insertion, {}, 0.0)
    steps = PLAYING + [
        {"op": "trace_start", "args": [500]},
        {"op": "finish"},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 1, "high": 1,
         "timeout_us": 200},
        {"op": "wait_ns", "args": [40000]},
        {"op": "hram_retrain", "args": [0, 1, "done"]},
        {"op": "hram_retrain", "args": [0, 0, "none"]},
        *held(),

        # A clk_core reset clears the record FIFO, so the hold must end within 1 us of its assertion
        {"op": "force_reset", "domain": "core", "cycles": 40},
        retrain_hold(0, level=(0, 0), reset_ns=1000),
        {"op": "expect", "register": "TRACE_CONTROL", "value": 0, "mask": 1},
        {"op": "hram_retrain_wait", "args": ["done", 1]},
        *capture_fields(start, count=3),
        {"op": "trace_status", "args": [0, 0, -1]},
        *[{"op": "expect", "register": "TRACE_DROPPED", "offset": c, "value": 0} for c in range(4)],
    ]
    body = retrain_case("trace_retrain_core_reset_held", ["R5", "R85", "R117"],
                        "Four channels at the worst legal rate with capture on and the RWDS clock buffer 2.3 ns "
                        "late. A retrain by the host procedure passes, and a second one written at once is held on "
                        "its backlog (HRAM_CAPTURE bit 25 set, bits 31:30 clear). A reset of the clk_core domain "
                        "alone comes during the hold. The record FIFO is cleared, so the ring must see a level of 0 "
                        "and end the hold within 1 us of the reset's assertion, and the training must then pass "
                        "with the count 3 within 164.1 us of the acceptance. TRACE_CONTROL must read 0, ring_reset "
                        "must stay clear and the four TRACE_DROPPED counters read 0. The ring is not compared, "
                        "because the specification clears the record FIFO without a count.",
                        600, channels, steps, hram_model_plusargs(insertion, 3.0, {}, 0.0), trains,
                        timeout_us=20000)
    body["trace"] = False
    return body


def trace_upload_read_timeout():
    """Upload reads that time out while the host follows the ring, one without any RWDS edge and one
    that loses its strobe in the third record."""
    steps = PLAYING + [
        {"op": "config", "args": ["host_status_before_ack", 1]},
        {"op": "trace_follow", "args": [30000, 255, 4]},
    ]

    # Let each timed-out read fill the upload FIFO before the host reads on, and resynchronize after it
    for from_word, timeouts in ((0, 1), (5, 2)):
        steps += [
            {"op": "hram_withhold", "args": [1, from_word]},
            {"op": "hram_withheld", "args": ["upload"]},
            {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 1, "high": 1},
            {"op": "trace_follow", "args": [60000, 255, 4]},
            {"op": "trace_resync", "args": [200]},
            {"op": "trace_expect", "args": ["read_timeouts", timeouts, timeouts]},
            {"op": "trace_expect", "args": ["fill_discarded", timeouts, 1000]},
            {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 0, "high": 0},
        ]
    steps += [
        {"op": "trace_follow", "args": [30000, 255, 4]},
        {"op": "finish"},
        {"op": "trace_expect", "args": ["read_timeouts", 2, 2]},
        {"op": "trace_expect", "args": ["missing", 0, 0]},
        {"op": "trace_expect", "args": ["repeated", 0, 0]},
        {"op": "trace_expect", "args": ["changed", 0, 0]},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 30, "width": 1, "low": 0, "high": 0},
    ]
    return trace_case("trace_upload_read_timeout", ["R27"],
                      "Loops of 64 to 67 samples on four channels with the upload at 40 MB/s. While the host "
                      "is between trace reads, the HyperRAM model withholds every RWDS edge of an upload read, "
                      "and later every edge from the sixth word of another. Each read must time out 32 cycles "
                      "after CS# rises, and TRACE_STATUS must then show the read time-out bit. The host, which "
                      "reads TRACE_STATUS before every read-pointer write, receives the all-ones records of each "
                      "timed-out read and must discard them with everything else received since its last status "
                      "read, clear the bit and resynchronize. No all-ones record may be found valid, every "
                      "position must be read exactly once, and the ring must equal the model's list.",
                      8000, looping(7300), steps, config={"usb_host_mbps": UPLOAD_MBPS}, timeout_us=30000)


def retrain_full_ring(name, findings, summary, after_fill):
    """A ring that fills at the worst legal rate with no read-pointer write, then retrain steps."""
    fill = 4_470_000
    channels, trains = jump_every_17(7000, (fill + 400_000) // 17)
    ring = 1 << 21
    steps = PLAYING + [
        {"op": "wait_ns", "args": [50000]},
        *[{"op": "trace_fetch", "args": [255]}] * 4,
        {"op": "trace_validate"},
        {"op": "wait_ns", "args": [(fill + 40_000) * 25]},

        # A full ring refuses the retrain with the error response, which is no ring reset
        {"op": "hram_retrain", "args": [1, 0, "none"]},
        {"op": "trace_status", "args": [0, 0, -1]},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 26, "width": 6, "low": 0x11, "high": 0x11},
        *[step if step is not None else {"op": "trace_skip", "args": [ring - 16]} for step in after_fill(ring)],
        {"op": "trace_follow", "args": [400000, 255, 4]},
        {"op": "finish"},
    ]
    body = retrain_case(name, findings, summary, 2000, channels, steps,
                        hram_model_plusargs(RETRAIN_INSERTION_NS, 3.0, {}, 0.0), trains)
    body["full_only"] = True
    body["timeout_us"] = 200000
    body["trace_drain_us"] = 100000
    body["wall_limit_s"] = 14400
    return body


def trace_retrain_room_limit():
    # Free 8 slots, which is still fewer than 16, then 8 more
    def after_fill(ring):
        return [{"op": "trace_skip", "args": [ring - 8]},
                {"op": "wait_ns", "args": [20000]},
                {"op": "hram_retrain", "args": [1, 0, "none"]},
                {"op": "trace_skip", "args": [ring - 16]},
                {"op": "wait_ns", "args": [20000]},
                {"op": "hram_retrain", "args": [0, 1, "done"]},
                {"op": "trace_skip", "args": [2048]}]
    return retrain_full_ring("trace_retrain_room_limit", ["R75"],
                             "The ring fills at the worst legal rate with no read-pointer write, and an HRAM_RETRAIN "
                             "write gets the error response with ring_reset clear and the training count unchanged. "
                             "With 8 slots freed it is refused again, and with 16 free it is accepted and passes. The "
                             "host then frees the ring up to 2,048 records before its end and reads on. "
                             "The records read before the ring filled and after it equal the model's list for the "
                             "drops it shows. Full run only, the fill takes 112 ms.", after_fill)


def trace_retrain_refused_refill():
    # Free 32 slots and wait long enough for the ring writer to refill them without the retrain-wanted flag
    def after_fill(ring):
        return [{"op": "trace_skip", "args": [ring - 32]},
                {"op": "wait_ns", "args": [30000]},
                {"op": "hram_retrain", "args": [0, 1, "done"]},
                {"op": "trace_skip", "args": [2048]}]
    return retrain_full_ring("trace_retrain_refused_refill", ["R74"],
                             "The ring fills at the worst legal rate with no read-pointer write, and an HRAM_RETRAIN "
                             "write is refused for room. The host then frees 32 slots and waits 30 us, ten times "
                             "longer than the ring writer needs to refill them. The retrain-wanted flag must keep 16 "
                             "of them free, so the next write is accepted and the retrain passes. The host then frees "
                             "the ring up to 2,048 records before its end and reads on. Full run only.",
                             after_fill)


def trace_retrain_refused_not_reset():
    # The host keeps its place and its extension state after the refusal
    def after_fill(ring):
        return [{"op": "trace_skip", "args": [2048]},
                {"op": "trace_follow", "args": [100000, 255, 4]},
                {"op": "hram_retrain", "args": [0, 1, "done"]}]
    return retrain_full_ring("trace_retrain_refused_not_reset", ["R75"],
                             "The ring fills at the worst legal rate with no read-pointer write, and an HRAM_RETRAIN "
                             "write is refused for room with ring_reset clear and the training count unchanged, which "
                             "the host must not take for a ring reset. It frees the ring up to 2,048 records before its end "
                             "and reads on with the timestamp extensions it holds, and every dated record equals the "
                             "model's. A retrain then passes. Full run only.", after_fill)


def trace_hram_capture_fails():
    insertion = 8.0
    if hram_capture_prediction(insertion, {}, 0.0) is not None:
        raise SystemExit("trace_hram_capture_fails: the budget's window passes a setting at this insertion delay")
    steps = [
        {"op": "setup"},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 2, "high": 2,
         "timeout_us": 200},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 1, "high": 1},
        {"op": "write", "register": "TRACE_STATUS_CLEAR", "data": [3]},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 1, "high": 1},
        {"op": "expect_field", "register": "TRACE_WRITE_POINTER", "shift": 0, "width": 22, "low": 0, "high": 0},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 2, "high": 2},

        # Only a reset of the domain clears the failure, and training then fails again
        {"op": "force_reset", "domain": "hram", "cycles": 10},
        {"op": "expect_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 0, "high": 0},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 0, "high": 0},
        {"op": "poll_field", "register": "HRAM_CAPTURE", "shift": 30, "width": 2, "low": 2, "high": 2,
         "timeout_us": 200},
        {"op": "expect_field", "register": "TRACE_STATUS", "shift": 29, "width": 1, "low": 1, "high": 1},
    ]
    body = case("trace_hram_capture_fails", ["R42", "R48"],
                f"The RWDS clock buffer has an insertion delay of {insertion} ns, where no DQ delay setting can "
                "place the capture inside the budget's window. Training must end failed: HRAM_CAPTURE shows "
                "failed and not done, TRACE_STATUS bit 29 is set and stays set through a TRACE_STATUS_CLEAR, "
                "and the ring stays empty. A reset of the clk_hram domain alone clears both while training runs "
                "again, and training fails again.",
                40, [], steps=steps)
    body["trace"] = False
    body["plusargs"] = hram_model_plusargs(insertion, 3.0, {}, 0.0)
    return body


def trace_ring_full_drops():
    # 2,097,152 records at 4 x 2 / 17 records per cycle fill the ring in about 4.46 million cycles
    fill = 4_470_000
    channels, trains = jump_every_17(4000, (fill + 200_000) // 17)
    steps = PLAYING + [
        {"op": "wait_ns", "args": [50000]},
        *[{"op": "trace_fetch", "args": [255]}] * 4,
        {"op": "trace_validate"},
        {"op": "wait_ns", "args": [(fill + 40_000) * 25]},
        dropped_rise(1),
        {"op": "trace_skip", "args": [2048]},
        {"op": "trace_follow", "args": [400000, 255, 4]},
        {"op": "finish"},
    ]
    body = trace_case("trace_ring_full_drops", ["R19"],
                      "Four channels at two boundaries in 17 cycles with no read-pointer write, until the ring holds "
                      "2,097,152 records and the record FIFO drops for 40,000 cycles. Playback continues, the host "
                      "then frees the ring up to 2,048 records before its end and reads on. The first records, the "
                      "last records before the ring filled and every record after it equal the model's list for the "
                      "drops derived from the ring, each channel's first record after the drops is an extension, "
                      "and TRACE_DROPPED, which must have risen on every channel before the ring is freed, equals "
                      "the model's count.",
                      2000, channels, steps, trains)
    body["full_only"] = True
    body["timeout_us"] = 200000
    body["trace_drain_us"] = 100000
    body["wall_limit_s"] = 14400
    return body


def window_case(name, summary, captures, cycles, extra_steps=(), long_channel=None):
    channels = []
    for c in range(4):
        ch = Channel(c, 4100 + 10 * len(name) + c, source=f"pin{c}")
        if c == long_channel:
            ch.entry(0, 8000, markers=[3, 4000, 7999], passes=0)
        else:
            ch.entry(0, 200 + 13 * c, markers=[3 + c, 77, 150 + c], passes=0, mode="jump", jump_target=1)
            ch.entry(1, 96 + c, markers=[5 + c], successor=0)
        channels.append(ch)
    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run"}, {"op": "configure"}]
    for number, capture in enumerate(captures):
        control = capture["channel"] | int(capture["event"]) << 4 | capture["depth"] << 16
        if "arm_at" in capture:
            steps.append({"op": "wait_cycle", "args": [capture["arm_at"]]})
        steps += [{"op": "write", "register": "WINDOW_CONTROL", "data": [control]},
                  {"op": "write", "register": "WINDOW_COMMAND", "data": [1]}]
        if number == 0:
            steps += [{"op": "window_read", "args": [0, 5, 1, 1]}, {"op": "play"}]
        if "start_at" in capture:
            steps += [{"op": "wait_cycle", "args": [capture["start_at"]]},
                      {"op": "write", "register": "WINDOW_COMMAND", "data": [2]}]
        steps.append({"op": "poll", "register": "WINDOW_STATUS", "value": 6, "mask": 7, "timeout_us": 200})
        steps += [{"op": "window_read", "args": [first, count, capture["by_frame"], 0]}
                  for first, count in capture["reads"]]
    steps += list(extra_steps) + [{"op": "finish"}]
    body = case(name, [], summary, cycles, channels, steps=steps)
    body["pins"] = {str(p): {"edge": "rising", "filter": 0, "triggers": [START + 40 * p]
                             + ([] if p == long_channel else [700 + 90 * p])} for p in range(4)}
    body["window"] = True
    return body


def window_capture_event(full=False):
    captures = [
        {"channel": 0, "event": True, "depth": 0, "by_frame": 0, "reads": [(0, 300), (5000, 200), (9940, 300)]},
        {"channel": 1, "event": True, "depth": 1000, "arm_at": 16100, "by_frame": 1,
         "reads": [(0, 10240)] if full else [(0, 500), (4900, 400), (9740, 500)]},
    ]
    extra = [
        {"op": "expect", "register": "WINDOW_STATUS", "value": 6, "mask": 7},
        {"op": "expect", "register": "WINDOW", "offset": 10240, "value": 0, "status": 1},
        {"op": "write", "register": "WINDOW", "offset": 3, "data": [0x12345678], "status": 1},
        {"op": "window_read", "args": [10238, 4, 1, 1]},
        {"op": "write", "register": "WINDOW_COMMAND", "data": [1]},
        {"op": "expect", "register": "WINDOW_STATUS", "value": 1, "mask": 7},
        {"op": "window_read", "args": [0, 3, 1, 1]},
    ]
    body = window_case("window_capture_event_full" if full else "window_capture_event",
                       "Window captures that start on a boundary event: channel 0 with a pre-trigger depth of 0, "
                       "read in parts by register reads, and channel 1, whose 8,000-sample loop leaves 2,000 cycles "
                       "between boundaries, with a depth of 1,000, read by window read frames"
                       + (" in full" if full else " in parts") + ". Every word "
                       "equals the model's samples and markers at the subsystem ports. A read before the window is "
                       "done, an address of 10,240, a read that runs past it and a write to a window word get the "
                       "error response.",
                       captures, 20000, extra, long_channel=1)
    if full:
        body["full_only"] = True
        body["timeout_us"] = 40000
    return body


def window_capture_software():
    captures = [
        {"channel": 2, "event": False, "depth": 0, "start_at": 1500, "by_frame": 1,
         "reads": [(0, 600), (9640, 600)]},
        {"channel": 3, "event": False, "depth": 1000, "arm_at": 24000, "start_at": 25500, "by_frame": 1,
         "reads": [(0, 500), (4800, 400), (9740, 500)]},
    ]
    return window_case("window_capture_software",
                       "Window captures started by a write of 2 to WINDOW_COMMAND on channel 2 with a depth of 0 and "
                       "on channel 3 with a depth of 1,000, read by window read frames. Every word equals the model's "
                       "samples and markers at the subsystem ports in the cycles that the start write dates.",
                       captures, 27000)


# Register bus errors and the access time-out

ACCESS_TIMEOUT = 1024


def reg_error_responses():
    base = 0x010000
    unmapped = [0x000007, 0x000012, 0x00000F, base + 0x000B, base + reg.TABLE_END, base + 0x07FF, base + 0x1FFF,
                0x050000, 0x7FFFFF, 0x800006, 0x800017, 0x80001D, 0x800023, 0x80FFFF, 0x810000 + 10240, 0xFFFFFF]
    read_only = [("ID", None), ("CONFIG", None), ("CYCLE_LOW", None), ("STATUS", 0), ("COMMIT_RESULT", 1),
                 ("CORRECTED_COUNT", 2), ("BOUNDARY_COUNT", 3), ("SHELL_ID", None), ("CLOCK_STATUS", None),
                 ("HOST_STATUS", None), ("TRACE_STATUS", None), ("TRACE_WRITE_POINTER", None),
                 ("TRACE_DROPPED", None), ("HRAM_CAPTURE", None), ("WINDOW_STATUS", None)]
    write_only = ["SYNC_RUN", "TRACE_STATUS_CLEAR", "TRACE_READ_POINTER", "TRACE_REWIND", "HRAM_RETRAIN", "WINDOW_COMMAND"]
    config = reg.CONFIG
    steps = [{"op": "setup"}, {"op": "write", "register": "SCRATCH", "data": [0x2468ACE0]}]
    for address in unmapped:
        steps += [{"op": "expect", "address": address, "value": 0, "status": 1},
                  {"op": "write", "address": address, "data": [0xFFFFFFFF], "status": 1}]
    for name, channel in read_only:
        step = {"op": "write", "register": name, "data": [0xFFFFFFFF], "status": 1}
        if channel is not None:
            step["channel"] = channel
        steps.append(step)
    for name in write_only:
        steps.append({"op": "expect", "register": name, "value": 0})
    steps += [
        # Refused writes change nothing, and an error does not stop a burst
        {"op": "expect", "register": "ID", "value": 0x41574731},
        {"op": "expect", "register": "CONFIG", "value": config},
        {"op": "expect", "register": "SHELL_ID", "value": 0x53484C31},
        {"op": "expect", "register": "TRACE_STATUS", "value": 0x80000000, "mask": 0x803FFFFF},
        {"op": "write", "register": "CONFIG", "data": [0, 0x13572468], "status": 1},
        {"op": "expect", "register": "SCRATCH", "value": 0x13572468},
        {"op": "expect_burst", "register": "ID", "values": [0x41574731, config, 0x13572468, 0, 0, 0, 0xF, 0],
         "status": 1},
        {"op": "write", "register": "DAC_PATTERN", "data": [0x1234, 0], "status": 1},
        {"op": "expect", "register": "DAC_PATTERN", "value": 0x1234},
        {"op": "expect", "register": "HOST_TIMEOUTS", "value": 0, "mask": 0xFFFF},
    ]
    body = case("reg_error_responses", [],
                "Reads and writes of unmapped subsystem and shell addresses, among them an entry beyond the table "
                "depth, a fifth channel block and a window word beyond 10,239, and writes to read-only registers "
                "of the subsystem, the channels, the shell, the trace path and the window, each get status 1 with "
                "read data 0 and change nothing. Reads of write-only registers return 0 with status 0, and a burst "
                "goes on past an access with an error.",
                40, [], steps=steps)
    return body


def reg_access_timeout():
    steps = PLAYING + [
        {"op": "config", "args": ["host_timeout_us", 2000]},
        {"op": "write", "register": "SCRATCH", "data": [0x11110000]},

        # A subsystem access whose acknowledge is held past the time-out, and a frame right behind it
        {"op": "hold_acknowledge", "args": [2, 1]},
        {"op": "raw_frame", "opcode": 2, "tag": 70, "register": "SCRATCH"},
        {"op": "raw_frame", "opcode": 1, "tag": 71, "register": "SCRATCH", "data": [0x22220000]},
        {"op": "await_response", "opcode": 2, "tag": 70, "status": 1, "words": 1, "timeout_us": 100},
        {"op": "expect_withdrawal", "args": [ACCESS_TIMEOUT]},
        {"op": "await_response", "opcode": 1, "tag": 71, "status": 0, "timeout_us": 100},
        {"op": "expect", "register": "SCRATCH", "value": 0x22220000},
        {"op": "expect", "register": "HOST_TIMEOUTS", "value": 1, "mask": 0xFFFF},

        # While the late answer is awaited the subsystem port answers with the error response at once,
        # and the shell registers as usual
        {"op": "hold_acknowledge", "args": [3 * ACCESS_TIMEOUT]},
        {"op": "raw_frame", "opcode": 1, "tag": 72, "register": "SCRATCH", "data": [0x33330000]},
        {"op": "raw_frame", "opcode": 2, "tag": 73, "register": "SCRATCH"},
        {"op": "raw_frame", "opcode": 2, "tag": 74, "register": "SHELL_ID"},
        {"op": "await_response", "opcode": 1, "tag": 72, "status": 1, "timeout_us": 100},
        {"op": "await_response", "opcode": 2, "tag": 73, "status": 1, "words": 1, "timeout_us": 10},
        {"op": "await_response", "opcode": 2, "tag": 74, "status": 0, "words": 1, "timeout_us": 10},
        {"op": "wait_ns", "args": [3 * ACCESS_TIMEOUT * 25]},
        {"op": "expect", "register": "SCRATCH", "value": 0x33330000},
        {"op": "expect", "register": "HOST_TIMEOUTS", "value": 2, "mask": 0xFFFF},

        # A trace register whose clk_hram domain stops without a reset times out the same way
        {"op": "hold_hram_clock", "args": [40000, 1]},
        {"op": "wait_ns", "args": [500]},
        {"op": "raw_frame", "opcode": 2, "tag": 75, "register": "TRACE_STATUS"},
        {"op": "raw_frame", "opcode": 2, "tag": 76, "register": "TRACE_WRITE_POINTER"},
        {"op": "await_response", "opcode": 2, "tag": 75, "status": 1, "words": 1, "timeout_us": 100},
        {"op": "expect_withdrawal", "args": [ACCESS_TIMEOUT]},
        {"op": "await_response", "opcode": 2, "tag": 76, "status": 0, "words": 1, "timeout_us": 100},
        {"op": "wait_ns", "args": [20000]},
        {"op": "expect", "register": "TRACE_STATUS", "value": 0, "mask": 0x80000000},
        {"op": "expect", "register": "HOST_TIMEOUTS", "value": 3, "mask": 0xFFFF},
        {"op": "host_expect", "args": ["stale_tags", 0]},
        {"op": "finish"},
    ]
    return case("reg_access_timeout", [],
                "The subsystem's acknowledge is held away from the shell. A SCRATCH read ends in the 1,024-cycle "
                "time-out with status 1 and the core bus request withdrawn after exactly 1,024 cycles, and a "
                "write queued right behind it is answered normally once the late answer has come. While a late "
                "answer is awaited, subsystem accesses get the error response at once and shell registers are "
                "answered. A TRACE_STATUS read while the HyperRAM clocks are held low times out the same way. "
                "HOST_TIMEOUTS counts each time-out, and channel 0 plays on unchanged with the trace compared.",
                1500, [playing_channel(4300)], steps=steps)


# Second trigger condition and the 280-entry table

MODE_NUMBERS = {"none": 0, "jump": 1, "branch": 2}
PAIRINGS = [(m0, m1) for m0 in ("none", "jump", "branch") for m1 in ("none", "jump", "branch")]


def entry_modes(item):
    return tuple(MODE_NUMBERS.get(m, m) for m in (item.get("mode", 0), item.get("mode_1", 0)))


def condition_candidates(body, description, condition):
    """Return the taken-cycle candidates of one condition of a channel, from the case's pins and lists."""
    source = description.get("source_1" if condition else "source", "none")
    pins = {int(p): list(setting.get("triggers", [])) for p, setting in body.get("pins", {}).items()}
    for pin, train in body.get("pin_trains", {}).items():
        pins.setdefault(int(pin), []).extend(train["first"] + k * train["period"] for k in range(train["count"]))
    if source.startswith("pin"):
        return pins.get(int(source[3:]), [])
    if source == "any":
        return sorted({t for cycles in pins.values() for t in cycles})
    return list(description.get("triggers_1" if condition else "triggers", []))


def shared_holdoff(candidates, holdoffs):
    """Return (cycle, conditions) of the taken triggers: both conditions judged against one window."""
    by_cycle = {}
    for condition, cycles in enumerate(candidates):
        for cycle in cycles:
            by_cycle.setdefault(cycle, set()).add(condition)
    taken, last = [], None
    for cycle in sorted(by_cycle):
        passing = sorted(k for k in by_cycle[cycle] if last is None or cycle - last >= max(holdoffs[k], 16))
        if passing:
            taken.append((cycle, passing))
            last = cycle
    return taken


def playback(table, taken, cycles):
    """Return the boundary events (cycle, code, entry, offset, condition) of one channel by the playback
    rules of the specification, for tables without errors. Positions count samples from W[0] lane 0."""
    events = []
    state = {"mode": "armed", "entry": None, "start": 0, "number": 0, "branch": None}

    def begin(index, position, code, condition=0, number=1):
        events.append([position // 4, code, index, position % 4, condition])
        state.update(mode="playing", entry=index, start=position, number=number, branch=None)

    def natural_end():
        item = table[state["entry"]]
        position = state["start"] + item["length"]
        if state["branch"] is not None:
            begin(item["jump_target"], position, 4, state["branch"])
        elif item["passes"] == 0 or state["number"] < item["passes"]:
            begin(state["entry"], position, 1, 0, state["number"] + 1)
        elif item["successor"] != END:
            begin(item["successor"], position, 2)
        else:
            events.append([position // 4, 5, state["entry"], position % 4, 0])
            state["mode"] = "idle"

    def advance(position):
        while state["mode"] == "playing" and state["start"] + table[state["entry"]]["length"] <= position:
            natural_end()

    # The first row of the priority rules that matches applies
    for cycle, conditions in taken:
        if cycle + D >= cycles:
            break
        cut = 4 * (cycle + D)
        advance(cut - 1)
        if state["mode"] == "armed":
            begin(0, cut, 0, 0 if 0 in conditions else 1)
        elif state["mode"] == "playing":
            item = table[state["entry"]]
            modes = entry_modes(item)
            jumps = [k for k in conditions if modes[k] == 1]
            branches = [k for k in conditions if modes[k] == 2]
            if jumps:
                begin(item["jump_target"], cut, 3, jumps[0])
            elif branches and state["branch"] is None:
                state["branch"] = branches[0]
    advance(4 * cycles - 1)
    return [e for e in events if e[0] < cycles]


def hand_worked(body):
    """Return the case's events per channel by the generator's own reading of the playback rules.

    A candidate while the channel's gate is closed ("stopped") is dropped and opens no window, and one taken
    before the channel is armed ("armed_from") opens the window without an effect.
    """
    events = {}
    for description in body["channels"]:
        table = {item["entry"]: item for item in description["table"]}
        stopped = description.get("stopped", [])
        candidates = [[t for t in condition_candidates(body, description, k)
                       if not any(first <= t <= last for first, last in stopped)] for k in (0, 1)]
        holdoffs = [description.get("holdoff", 16), description.get("holdoff_1", 16)]
        taken = [(t, k) for t, k in shared_holdoff(candidates, holdoffs) if t >= description.get("armed_from", 0)]
        events[str(description["channel"])] = playback(table, taken, body["cycles"])
    return events


def with_hand_worked(body, require=()):
    """Add the hand-worked events to a case and check that they contain what the case sets out to cover.

    require holds (channel, code, condition, count): at least count events of that code and condition, on
    one channel or, for a channel of None, on all of them together.
    """
    body["spec_events"] = hand_worked(body)
    for channel, code, condition, count in require:
        lists = body["spec_events"].values() if channel is None else [body["spec_events"][str(channel)]]
        found = sum(1 for events in lists for e in events if e[1] == code and e[4] == condition)
        if found < count:
            raise SystemExit(f"{body['name']}: channel {channel} has {found} events of code {code} and condition "
                             f"{condition}, the case needs {count}")
    return body


def pin_plan(pulses):
    """Return the pins of a case from (cycle, pins) pulses, each pin rising and filter 0."""
    triggers = {}
    for cycle, pins in pulses:
        for pin in pins:
            triggers.setdefault(pin, []).append(cycle)
    for pin, cycles in triggers.items():
        if any(b - a < 5 for a, b in zip(cycles, cycles[1:])):
            raise SystemExit(f"pin {pin} pulses closer than 5 cycles: {cycles}")
    return {str(p): {"edge": "rising", "filter": 0, "triggers": triggers[p]} for p in sorted(triggers)}


def conditions_same_cycle():
    """Both conditions taken in one cycle for every pairing of modes, mid-pass and in the decision cycle e - D,
    and a trigger of one condition while a branch of the other is counted.

    Channels 0 to 2 take condition 0 from pin 0 and condition 1 from pin 1, channel 3 takes both from pin 2.
    Each slot starts a test entry T at lane 0 by a jump, triggers it, and a resynchronizing jump of condition 0
    from the landing entry (J for the jump target, N for the successor) starts the next slot at a common word.
    """
    kinds = ["mid", "decision"] * 3 + ["counted_mid", "counted_decision"]
    counted_modes = {"counted_mid": [("branch", "jump"), ("branch", "branch"), ("branch", "none"), ("branch", "jump")],
                     "counted_decision": [("jump", "branch"), ("branch", "branch"), ("none", "branch"),
                                          ("branch", "branch")]}
    final = 1 + 3 * len(kinds)
    channels = []
    for c in range(4):
        source = "pin2" if c == 3 else "pin0"
        ch = Channel(c, 4500 + c, source=source, source_1="pin2" if c == 3 else "pin1")
        ch.entry(0, 64, passes=0, mode="jump", jump_target=1)
        count = {"mid": 0, "decision": 0}
        for slot, kind in enumerate(kinds):
            test, landing_jump, landing_next = 1 + 3 * slot, 2 + 3 * slot, 3 + 3 * slot
            following = test + 3 if slot + 1 < len(kinds) else final
            if kind in count:
                instance = 4 * count[kind] + c
                count[kind] += 1
                mode_0, mode_1 = PAIRINGS[instance % len(PAIRINGS)]
                length = 128 + instance % 4
            else:
                mode_0, mode_1 = counted_modes[kind][c]
                length = 256 + (c if kind == "counted_mid" else (c + 2) % 4)
            ch.entry(test, length, mode=mode_0, mode_1=mode_1, jump_target=landing_jump, successor=landing_next)
            for landing in (landing_jump, landing_next):
                ch.entry(landing, 64, passes=0, mode="jump", jump_target=following)
        ch.entry(final, 64, passes=0)
        channels.append(ch)

    # Place the triggers of each slot from its first word
    pulses = [(START, (0, 1, 2)), (20, (0, 2))]
    word = 24
    for kind in kinds:
        if kind in ("mid", "decision"):
            end = word + 32
            pulses.append((word + 12 if kind == "mid" else end - D, (0, 1, 2)))
        elif kind == "counted_mid":
            end = word + 64
            pulses += [(word + 12, (0,)), (word + 28, (1, 2))]
        else:
            end = word + 64
            pulses += [(word + 12, (1, 2)), (end - D, (0,))]
        pulses.append((end + 12, (0, 2)))
        word = end + 16
    body = case("conditions_same_cycle", ["R65", "R72"],
                "Both trigger conditions taken in one cycle, from two pins on channels 0 to 2 and from one pin on "
                "channel 3, for all nine pairings of none, jump and branch at end on the two conditions, once in "
                "mid-pass and once in the boundary's decision cycle e - D over entries of every length residue. "
                "A jump of either condition wins over a branch and names its condition, a branch alone names its "
                "condition, the same mode on both names condition 0, and an armed start by both names condition 0. "
                "Two slots trigger one condition while a branch of the other is counted: a jump drops the counted "
                "branch, also in the decision cycle, and a second branch leaves the counted one and its condition.",
                word + 24, channels, pins=pin_plan(pulses))
    return with_hand_worked(body, [(None, 3, 0, 12), (None, 3, 1, 6), (None, 4, 0, 6), (None, 4, 1, 6)])


def conditions_deadline_sweep():
    """Both conditions taken from two cycles before the decision cycle e - D to two after it, for every pairing of
    modes on the ending entry while the deadline holds or on the entry after the boundary once it has passed, at
    every residue."""
    slots = []
    for late in (-2, -1, 0, 1, 2):
        instances = [(pairing, residue) for pairing in range(len(PAIRINGS)) for residue in range(4)]
        slots += [(late, instances[i:i + 4]) for i in range(0, len(instances), 4)]
    final = 1 + 5 * len(slots)
    channels = []
    for c in range(4):
        ch = Channel(c, 4570 + c, source="pin2" if c == 3 else "pin0", source_1="pin2" if c == 3 else "pin1")
        ch.entry(0, 64, passes=0, mode="jump", jump_target=1)

        # Share segments between the slots, whose entries the events tell apart
        landing_words = [ch.segment(64) for _ in range(3)]
        test_words = [ch.segment(128 + residue) for residue in range(4)]
        after_word = ch.segment(64)
        for slot, (late, instances) in enumerate(slots):
            test, after, ending_target, after_target, after_next = range(1 + 5 * slot, 6 + 5 * slot)
            following = test + 5 if slot + 1 < len(slots) else final
            pairing, residue = instances[c]

            # Let the entry that decides take the pairing, and give the other one a mode on each condition
            decides, other = PAIRINGS[pairing], PAIRINGS[(pairing + 4 + slot) % len(PAIRINGS)]
            test_modes, after_modes = (decides, other) if late <= 0 else (other, decides)
            ch.entry(test, 128 + residue, mode=test_modes[0], mode_1=test_modes[1], jump_target=ending_target,
                     successor=after, start_word=test_words[residue])
            ch.entry(after, 64, mode=after_modes[0], mode_1=after_modes[1], jump_target=after_target,
                     successor=after_next, start_word=after_word)
            for landing, first in zip((ending_target, after_target, after_next), landing_words):
                ch.entry(landing, 64, passes=0, mode="jump", jump_target=following, start_word=first)
        ch.entry(final, 64, passes=0)
        channels.append(ch)
    pulses = [(START, (0, 1, 2)), (20, (0, 2))]
    word = 24
    for late, _ in slots:
        end = word + 32
        pulses += [(end - D + late, (0, 1, 2)), (end + 24, (0, 2))]
        word = end + 28
    body = case("conditions_deadline_sweep", ["R72"],
                "Both conditions taken from two cycles before the decision cycle e - D to two cycles after it, for "
                "every pairing of none, jump and branch at end and every length residue, on the ending entry while "
                "the deadline holds and on the entry after the boundary once it has passed, with modes on the "
                "other entry that must not act.",
                word + 24, channels, pins=pin_plan(pulses))
    return with_hand_worked(body, [(None, 3, 0, 40), (None, 3, 1, 20), (None, 4, 0, 20), (None, 4, 1, 20)])


def condition_1_alone():
    """Condition 1 with no source on condition 0: starts, jumps and branches at end, at the deadline and after it."""
    ch0 = Channel(0, 4600, source="none", source_1="pin0")
    ch0.entry(0, 64, passes=0, mode_1="jump", jump_target=1)
    ch0.entry(1, 130, passes=3, mode_1="branch", jump_target=2, successor=3)
    ch0.entry(2, 67, passes=2, mode_1="jump", jump_target=0, successor=1)
    ch0.entry(3, 66, passes=0, mode_1="jump", jump_target=0)

    # Source 7 selects nothing, so the entries' mode_0 never acts
    ch1 = Channel(1, 4601, source="none_7", source_1="pin1")
    ch1.entry(0, 65, passes=0, mode="jump", mode_1="branch", jump_target=1)
    ch1.entry(1, 99, passes=2, mode="jump", mode_1="branch", jump_target=0, successor=0)

    ch2 = Channel(2, 4602, source="none", source_1="any")
    ch2.entry(0, 68, passes=0, mode_1="jump", jump_target=1)
    ch2.entry(1, 201, passes=0, mode_1="jump", jump_target=2)
    ch2.entry(2, 65, passes=0, mode_1="branch", jump_target=0)

    # A holdoff of 40 on condition 1, with branches at the deadline e - D and one cycle after it
    ch3 = Channel(3, 4603, source="none", source_1="pin3", holdoff_1=40)
    ch3.entry(0, 64, passes=0, mode_1="branch", jump_target=1)
    ch3.entry(1, 67, passes=0, mode_1="branch", jump_target=0)
    body = case("condition_1_alone", [],
                "Condition 1 alone, with condition 0 set to source 0 or 7: an armed start that names condition 1, "
                "jumps that cut entries at lane offsets 0 to 3, branches at end counted in mid-pass, at the "
                "deadline e - D and one cycle after it (counted for the next pass), on one pin, on the any-pin "
                "source and under a holdoff of 40. Entries with a jump on condition 0 and a branch on condition 1 "
                "must only branch, because condition 0 has no source.",
                330, [ch0, ch1, ch2, ch3])
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START, 30, 60, 100, 140, 190, 250, 290]},
                    "1": {"edge": "rising", "filter": 0, "triggers": [START, 37, 80, 130, 175, 220, 280]},
                    "3": {"edge": "rising", "filter": 0, "triggers": [START, 66, 117, 197, 270]}}
    return with_hand_worked(body, [(c, 0, 1, 1) for c in range(4)]
                            + [(0, 3, 1, 2), (0, 4, 1, 1), (1, 4, 1, 2), (2, 3, 1, 2), (3, 4, 1, 3)])


def holdoff_conditions():
    """The shared holdoff window of the two conditions against different holdoffs."""
    channels = []
    plans = [("pin0", "pin1", 16, 16), ("pin2", "pin3", 16, 40), ("pin1", "pin0", 16, 16), ("pin3", "pin2", 40, 16)]
    for c, (source, source_1, holdoff, holdoff_1) in enumerate(plans):
        ch = Channel(c, 4700 + c, source=source, source_1=source_1, holdoff=holdoff, holdoff_1=holdoff_1)

        # Channel 2 has no mode on condition 1, whose taken triggers still open the window
        mode_1 = "none" if c == 2 else "jump"
        ch.entry(0, 64 + c, passes=0, mode="jump", mode_1=mode_1, jump_target=1)
        ch.entry(1, 68 + c, passes=0, mode="jump", mode_1=mode_1, jump_target=0)
        channels.append(ch)
    steps = [{"op": "setup"}, {"op": "load"}]
    for c, (source, source_1, holdoff, holdoff_1) in enumerate(plans):
        for register, value in (("TRIGGER", reg.SOURCES[source] | holdoff << 8),
                                ("TRIGGER_1", reg.SOURCES[source_1] | holdoff_1 << 8)):
            steps.append({"op": "expect", "register": register, "channel": c, "value": value, "mask": 0x00FFFF07})
    steps += [{"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"}, {"op": "finish"},
              {"op": "counters"}]
    body = case("holdoff_conditions", ["R2", "R64"],
                "Two conditions of a channel share one holdoff window. Pins 0 and 1 feed conditions 0 and 1 of "
                "channel 0 and, swapped, of channel 2, whose condition 1 has no mode, with holdoffs of 16: a pulse "
                "of the other condition 15 cycles after a taken one is ignored, 16 and 17 cycles after it is taken, "
                "both in one cycle are taken once, and a taken trigger without a mode still opens the window. "
                "Pins 2 and 3 feed channels 1 and 3 with holdoffs of 16 and 40 on the two conditions: a pulse 39 "
                "cycles after a taken one is ignored under 40 and taken at 40, and of both conditions in one cycle "
                "20 cycles after a taken one only the condition with 16 is taken. TRIGGER and TRIGGER_1 read back.",
                280, channels, steps=steps)
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START, 19, 45, 68, 85, 101]},
                    "1": {"edge": "rising", "filter": 0, "triggers": [17, 35, 52, 68, 95, 100, 118]},
                    "2": {"edge": "rising", "filter": 0, "triggers": [START, 45, 100, 117, 133, 153, 234, 251]},
                    "3": {"edge": "rising", "filter": 0, "triggers": [41, 85, 145, 153, 194, 234]}}
    return with_hand_worked(body, [(0, 3, 0, 4), (0, 3, 1, 3), (2, 3, 0, 4), (2, 0, 1, 1), (1, 3, 1, 1),
                                   (3, 0, 1, 1), (3, 3, 0, 2)])


def conditions_every_lane():
    """Branches at the deadline of each condition over every (offset, residue) pair, and jumps of each condition
    out of entries that start at every lane offset."""
    residues = euler_residues(1)
    channels = []
    for c, (source, source_1) in enumerate((("pin0", "pin1"), ("pin1", "pin0"))):
        ch = Channel(c, 4800 + c, source=source, source_1=source_1)
        ch.entry(0, 64, successor=1)
        for i, r in enumerate(residues):
            index = i + 1
            ch.entry(index, 64 + r, mode="branch", mode_1="branch", jump_target=index + 1,
                     successor=index + 1 if index < len(residues) else END)
        ch.entry(len(residues) + 1, 64)
        channels.append(ch)

    # Trigger every chain entry in its decision cycle, pins 0 and 1 in turn
    position = 4 * start_word() + 64
    deadlines = {0: [START], 1: []}
    for i, r in enumerate(residues):
        position += 64 + r
        deadlines[i % 2].append(position // 4 - D)

    plans = [(0, 2, 1), (1, 3, 2), (2, 2, 3), (3, 3, 5), (0, 3, 9), (1, 2, 17), (2, 3, 33), (3, 2, 60)]
    cuts = {2: [START], 3: []}
    for c, (source, source_1) in ((2, ("pin2", "pin3")), (3, ("pin3", "pin2"))):
        ch = Channel(c, 4800 + c, source=source, source_1=source_1)
        ch.entry(0, 64, successor=1)
        position = 4 * start_word() + 64
        for j, (offset, pin, words) in enumerate(plans):
            pad, cut_entry = 1 + 2 * j, 2 + 2 * j
            pad_length = 64 + (offset - position - 64) % 4
            ch.entry(pad, pad_length, successor=cut_entry)
            first = (position + pad_length) // 4
            cut = first + words
            ch.entry(cut_entry, 400, mode="jump", mode_1="jump", jump_target=cut_entry + 1, successor=END)
            if c == 2:
                cuts[pin].append(cut - D)
            position = 4 * cut
        ch.entry(1 + 2 * len(plans), 64, passes=0)
        channels.append(ch)
    cycles = position // 4 + 40
    body = case("conditions_every_lane", ["R1", "R4", "R9"],
                "Channels 0 and 1 play a chain of 16 entries whose (start offset, length residue) pairs cover all 16, "
                "each in branch-at-end mode on both conditions with the next entry as target, and every entry is "
                "triggered in its decision cycle e - D, by condition 0 and 1 in turn on channel 0 and the other way "
                "round on channel 1, so every branch of either condition lands at its own offset. Channels 2 and 3 "
                "jump out of 400-sample entries that start at each lane offset, 1 to 60 words in, by each "
                "condition, into targets at lane 0.",
                cycles, channels)
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": deadlines[0]},
                    "1": {"edge": "rising", "filter": 0, "triggers": deadlines[1]},
                    "2": {"edge": "rising", "filter": 0, "triggers": cuts[2]},
                    "3": {"edge": "rising", "filter": 0, "triggers": cuts[3]}}
    return with_hand_worked(body, [(c, 4, k, 8) for c in (0, 1) for k in (0, 1)]
                            + [(c, 3, k, 4) for c in (2, 3) for k in (0, 1)])


def table_entries_256_279():
    """Entries 256 to 279 as successors, loops, jump and branch targets and minimum segments."""
    ch0 = Channel(0, 4900, source="pin0")
    ch0.entry(0, 64, successor=256)
    for index in range(256, 279):
        ch0.entry(index, 64, successor=index + 1)
    ch0.entry(279, 64, passes=3)

    ch1 = Channel(1, 4901, source="pin1", source_1="pin2")
    ch1.entry(0, 65, passes=2, successor=270)
    ch1.entry(270, 66, passes=3, successor=279)
    ch1.entry(279, 67, passes=0, mode="jump", mode_1="branch", jump_target=256)
    ch1.entry(256, 64, passes=4, successor=263)
    ch1.entry(263, 68, successor=270)

    ch2 = Channel(2, 4902, source="none", source_1="pin3")
    ch2.entry(0, 100, passes=0, mode_1="jump", jump_target=275)
    ch2.entry(275, 64, passes=2, mode_1="branch", jump_target=279, successor=257)
    ch2.entry(257, 65, passes=0, mode_1="jump", jump_target=0)
    ch2.entry(279, 67, successor=257)

    ch3 = Channel(3, 4903, source="any")
    ch3.entry(0, 64, successor=255)
    ch3.entry(255, 65, successor=256)
    ch3.entry(256, 66, passes=2, successor=1)
    ch3.entry(1, 67, successor=279)
    ch3.entry(279, 68, passes=0, mode="jump", jump_target=278)
    ch3.entry(278, 64)
    body = case("table_entries_256_279", ["R1", "R10"],
                "Entries 256 to 279 in every role: a chain of 24 minimum segments through all of them with entry 279 "
                "looping, loops and successors among 256, 263, 270 and 279, jumps and branches of both conditions "
                "into 256, 275 and 279 and out of them, and a chain from entry 255 into 256 and back to entry 1.",
                450, [ch0, ch1, ch2, ch3])
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START]},
                    "1": {"edge": "rising", "filter": 0, "triggers": [START, 250]},
                    "2": {"edge": "rising", "filter": 0, "triggers": [100]},
                    "3": {"edge": "rising", "filter": 0, "triggers": [START, 40, 70, 120, 180, 240, 300]}}
    body = with_hand_worked(body, [(1, 3, 0, 1), (1, 4, 1, 1), (2, 3, 1, 2), (2, 4, 1, 1), (3, 3, 0, 1)])
    for channel, events in body["spec_events"].items():
        if not any(e[2] >= 256 for e in events):
            raise SystemExit(f"table_entries_256_279: channel {channel} never starts an entry from 256 up")
    if [e[1:3] for e in body["spec_events"]["0"][-3:]] != [[1, 279], [1, 279], [5, 279]]:
        raise SystemExit("table_entries_256_279: channel 0 does not end after three passes of entry 279")
    return body


def ecc_table_256_279():
    ch0 = Channel(0, 5000)
    ch0.entry(0, 64, successor=256)
    for index in range(256, 263):
        ch0.entry(index, 64 + index % 4, successor=index + 1)
    ch0.entry(263, 64)
    ch0.flip("table", 256, [5])
    ch0.flip("table", 258, [66])
    ch0.flip("table", 263, [63])

    ch1 = Channel(1, 5001)
    ch1.entry(0, 64, successor=260)
    ch1.entry(260, 66, successor=279)
    ch1.entry(279, 64)
    ch1.flip("table", 279, [10, 40])

    ch2 = Channel(2, 5002, source="none", source_1="pin1")
    ch2.entry(0, 300, passes=0, mode_1="jump", jump_target=268)
    ch2.entry(268, 64)
    ch2.flip("table", 268, [0, 70])

    ch3 = Channel(3, 5003, source="pin2")
    ch3.entry(0, 128, passes=0, mode="branch", jump_target=256)
    ch3.entry(256, 64)
    ch3.entry(275, 64)
    ch3.flip("table", 256, [20, 44])
    ch3.flip("table", 275, [1, 2])
    ch3.flip("table", 270, [30])
    body = case("ecc_table_256_279", ["R8", "R12"],
                "Errors injected into entries 256 to 279 through INJECT: single-bit errors in data and check bits "
                "play normally, and a double-bit error ends the sequence with a table error in a successor, in a "
                "jump target reached by condition 1 and in a branch target. An unreached uncorrectable entry 275 "
                "passes COMMIT.",
                160, [ch0, ch1, ch2, ch3])
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START]},
                    "1": {"edge": "rising", "filter": 0, "triggers": [START, 60]},
                    "2": {"edge": "rising", "filter": 0, "triggers": [START, 30]}}
    return body


def commit_table_depth_a():
    return commit_case("commit_table_depth_a",
                       "COMMIT fails with reason 4 for a successor of 280 and of 510 and a jump target of 300 with "
                       "mode_0 set, and with reason 6 for mode_1 of 3, and RUN is then refused.",
                       [lambda ch: replace(ch, 1, successor=280),
                        lambda ch: replace(ch, 2, mode_0=1, jump_target=300),
                        lambda ch: replace(ch, 1, successor=510),
                        lambda ch: replace(ch, 2, mode_1=3, jump_target=1)], ("R8", "R13", "R68"))


def commit_table_depth_b():
    def entry_279(ch):
        replace(ch, 2, successor=279)
        ch.raw_entry(279, entry_payload(start_word=0, successor=280))

    def unchecked(ch):
        replace(ch, 2, jump_target=300, successor=279)
        ch.entry(279, 64)

    return commit_case("commit_table_depth_b",
                       "COMMIT fails with reason 4 for a jump target of 511 with only mode_1 set and for a successor "
                       "of 280 in entry 279, and with reason 5 for a jump target of 256 that is in range but not "
                       "valid. A jump target of 300 without a trigger mode is not checked, so that table passes "
                       "and plays through entry 279.",
                       [lambda ch: replace(ch, 1, mode_1=2, jump_target=511, successor=2),
                        lambda ch: replace(ch, 1, mode_1=1, jump_target=256, successor=2),
                        unchecked, entry_279], ("R8", "R13", "R68"))


def table_write_beyond_depth():
    """TABLE writes of entries 280 and above are unmapped: error response, nothing written, REFUSED unchanged."""
    bad = entry_payload(length=40)
    ch0 = Channel(0, 5100)
    chain = [0, 24, 44, 20, 128, 104, 255, 231]
    for index, following in zip(chain, chain[1:] + [END]):
        ch0.entry(index, 64, successor=following)

    ch1 = Channel(1, 5101)
    ch1.entry(0, 64, successor=1)
    ch1.entry(1, 65, successor=2)
    ch1.entry(2, 66, successor=3)
    ch1.entry(3, 64)
    ch1.flip("table", 2, [12, 13])

    ch2 = Channel(2, 5102)
    ch2.entry(0, 64, successor=256)
    for index in range(256, 280):
        ch2.entry(index, 64 + index % 3, successor=index + 1 if index < 279 else 50)
    ch2.entry(50, 64, successor=100)
    ch2.entry(100, 65)
    ch3 = Channel(3, 5103)
    ch3.entry(0, 67, passes=3)

    no_change = {"refused": 0}
    steps = [{"op": "setup"}, {"op": "load"}]

    # Entries 280, 300, 384 and 511, whose low index bits name entries that the chain of channel 0 plays
    for entry in (280, 300, 384, 511):
        steps.append({"op": "table_write", "channel": 0, "entry": entry, "data": [bad & 0xFFFFFFFF, bad >> 32],
                      "status": 1})
    steps.append({"op": "status", "channel": 0, "bits": no_change})

    # An armed injection survives the unmapped write and lands in the next table write
    steps += [{"op": "write", "register": "INJECT", "channel": 1, "data": [12 | 13 << 8 | 1 << 15 | 1 << 17]},
              {"op": "table_write", "channel": 1, "entry": 280, "data": [bad & 0xFFFFFFFF, bad >> 32], "status": 1},
              {"op": "table_write", "channel": 1, "entry": 2, "same": True},
              {"op": "status", "channel": 1, "bits": no_change}]

    # A burst from entry 256 to 383 writes the mapped entries and refuses the rest
    steps += [{"op": "table_write", "channel": 2, "entry": 256, "count": 128, "same": True, "fill": bad,
               "status": 1},
              {"op": "status", "channel": 2, "bits": no_change},
              {"op": "commit"},

              # After a passing COMMIT an unmapped write leaves the written flag clear, so RUN is taken
              {"op": "table_write", "channel": 3, "entry": 280, "data": [bad & 0xFFFFFFFF, bad >> 32], "status": 1},
              {"op": "status", "channel": 3, "bits": {"written": 0, "refused": 0, "commit_passed": 1}},
              {"op": "run"}, {"op": "configure"}, {"op": "play"}, {"op": "finish"}, {"op": "counters"}]
    return case("table_write_beyond_depth", ["R8", "R12", "R73"],
                "TABLE writes of entries 280, 300, 384 and 511 get the error response, leave REFUSED clear and "
                "write nothing, so the chain through entries 0, 24, 44, 20, 128, 104, 255 and 231 (their indices "
                "modulo 256 and less 280) plays on. An injection armed before an unmapped write lands in the next "
                "table write, a 128-entry burst from entry 256 writes entries 256 to 279 and gets status 1, and an "
                "unmapped write after a passing COMMIT leaves the written flag clear, so RUN is taken.",
                200, [ch0, ch1, ch2, ch3], steps=steps)


def latency_condition_1(delay):
    """latency_all_phases with every trigger on condition 1."""
    body = latency_all_phases(delay)
    phase_text = body["summary"].split(". ")[0]
    body["name"] = f"latency_condition_1_d{delay}"
    for description in body["channels"]:
        description["source"] = "none"
        description["source_1"] = "any"
        description["holdoff_1"] = description.pop("holdoff")
        description["holdoff"] = 16
        for item in description["table"]:
            item["mode_1"] = item.pop("mode")
    body["channels"] = [{key: d[key] for key in ("channel", "idle", "holdoff", "source", "source_1", "holdoff_1",
                                                 "table", "segments", "inject")} for d in body["channels"]]
    body["summary"] = (f"{phase_text}. The cases of latency_all_phases with every trigger on condition 1 (source "
                       "any pin on TRIGGER_1, none on TRIGGER) and the entries in jump mode on condition 1 only, so "
                       "the armed start and every jump of condition 1 must reach the funnel D cycles after the taken "
                       "cycle on all four channels and leave the DAC pins at the one bridge latency, through two "
                       "word-domain resets.")
    return with_hand_worked(body, [(c, 3, 1, 2) for c in range(4)] + [(c, 0, 1, 1) for c in range(4)])


def trace_conditions():
    cycles = 9000
    channels = []
    for c, (source, source_1) in enumerate((("pin0", "pin1"), ("pin1", "pin0"), ("any", "any"), ("none", "any"))):
        ch = Channel(c, 5200 + c, source=source, source_1=source_1)
        ch.entry(0, 64, mode="jump", mode_1="jump", jump_target=0, passes=0, markers=[4 * c + 2])
        channels.append(ch)
    trains = {"0": {"first": START, "period": 34, "count": cycles // 34},
              "1": {"first": START + 17, "period": 34, "count": cycles // 34}}
    body = trace_case("trace_conditions", ["R3", "R19", "R67"],
                      "Four channels cut a 64-sample jump-mode entry every 17 cycles, two boundaries in 17 cycles, "
                      "with pins 0 and 1 in turn: conditions 0 and 1 in turn on channels 0 and 1 (swapped), both "
                      "conditions in one cycle on channel 2 and condition 1 alone on channel 3, over 9,000 cycles "
                      "and at least two changes of timestamp bits 40:12. Every record equals the model's list, and "
                      "every dated boundary record decodes to the model's event with its condition in bit 12.",
                      cycles, channels, PLAYING + [{"op": "finish"}], trains)
    body["pins"]["1"] = {"edge": "rising", "filter": 0, "triggers": []}
    return with_hand_worked(body, [(0, 3, 0, 200), (0, 3, 1, 200), (1, 3, 1, 200), (2, 3, 0, 400),
                                   (3, 3, 1, 400), (3, 0, 1, 1)])


def software_trigger_conditions():
    ch0 = Channel(0, 5300, source="software", source_1="software")
    ch0.entry(0, 64, mode="jump", mode_1="jump", jump_target=1, passes=0)
    ch0.entry(1, 66, mode="jump", mode_1="branch", jump_target=0, passes=0)
    ch1 = Channel(1, 5301, source="none", source_1="software")
    ch1.entry(0, 65, mode="jump", mode_1="jump", jump_target=1, passes=0)
    ch1.entry(1, 67, mode_1="jump", jump_target=0, passes=0)

    # Source 7 takes no software trigger, so bit 6 of SYNC_TRIGGER must leave channel 2 alone
    ch2 = Channel(2, 5302, source="software", source_1="none_7")
    ch2.entry(0, 64, mode="jump", mode_1="jump", jump_target=1, passes=0)
    ch2.entry(1, 68, mode="jump", mode_1="jump", jump_target=0, passes=0)
    ch3 = Channel(3, 5303, source="pin0", source_1="software")
    ch3.entry(0, 300, mode_1="jump", jump_target=1, passes=0)
    ch3.entry(1, 69, mode_1="jump", jump_target=0, passes=0)
    steps = [{"op": "setup"}, {"op": "load"}]
    for c, (source, source_1) in enumerate((("software", "software"), ("none", "software"), ("software", "none_7"),
                                            ("pin0", "software"))):
        steps.append({"op": "expect", "register": "TRIGGER_1", "channel": c, "value": reg.SOURCES[source_1] | 16 << 8,
                      "mask": 0x00FFFF07})
    steps += [{"op": "commit"}, {"op": "run"}, {"op": "configure"}, {"op": "play"}]
    for cycle, value in ((40, 0xFF), (150, 0x10), (250, 0x01), (350, 0x40), (450, 0x24), (550, 0x88),
                         (650, 0x33)):
        steps += [{"op": "wait_cycle", "args": [cycle]},
                  {"op": "write", "register": "SYNC_TRIGGER", "data": [value]}]
    steps += [{"op": "finish"}, {"op": "counters"}]
    body = case("software_trigger_conditions", ["R66"],
                "SYNC_TRIGGER bits 3:0 raise condition 0 and bits 7:4 condition 1 of the selected channels in one "
                "cycle: a write of 0xFF starts channel 0 on both conditions (condition 0 named), channel 1 on "
                "condition 1 alone and channel 3 through a pin source that takes the software trigger, and bit 6 "
                "leaves channel 2 alone because its TRIGGER_1 source is 7. Later writes jump by one condition or "
                "both. A first run records the cycle of each write, and the triggers are placed by the register "
                "timing of the subsystem chapter for both conditions.",
                760, [ch0, ch1, ch2, ch3], steps=steps, two_pass=True)

    # Configure pin 0 for channel 3 without pulses, so that the first SYNC_TRIGGER starts it
    body["pins"]["0"]["triggers"] = []
    return body


def trigger_stopped_channel():
    """Triggers of either condition for a channel whose clock gate is closed are dropped and open no window,
    while the same pulses open it on an idle channel with its gate open."""
    dropped, enabled, armed_by, taken, long_holdoff = 100, 120, 760, 800, 1200
    jumping = {"passes": 0, "mode": "jump", "mode_1": "jump"}
    channels = []

    # Channel 0 is stopped and channel 1 idle with its gate open, with the same sources and holdoffs
    for c in (0, 1):
        ch = Channel(c, 5400 + c, source="pin0", source_1="pin1", holdoff_1=long_holdoff)
        ch.entry(0, 64 + c, jump_target=1, **jumping)
        ch.entry(1, 66 + c, jump_target=0, **jumping)
        channels.append(ch)

    # Channel 2 plays throughout and takes the pulses that the stopped channels drop
    ch2 = Channel(2, 5402, source="pin3", source_1="pin1")
    ch2.entry(0, 67, jump_target=1, **jumping)
    ch2.entry(1, 64, jump_target=0, **jumping)
    channels.append(ch2)

    # Channel 3 is stopped with both conditions on one pin, condition 0 under the long holdoff
    ch3 = Channel(3, 5403, source="pin2", source_1="pin2", holdoff=long_holdoff)
    ch3.entry(0, 65, jump_target=1, **jumping)
    ch3.entry(1, 67, jump_target=0, **jumping)
    channels.append(ch3)

    steps = [{"op": "setup"}, {"op": "load"}, {"op": "commit"}, {"op": "run", "channels": [2]},
             {"op": "write", "register": "CHANNEL_ENABLE", "data": [0x6]},
             {"op": "expect", "register": "CHANNEL_ENABLE", "value": 0x6, "mask": 0xF},
             {"op": "configure"}, {"op": "play"},
             {"op": "wait_cycle", "args": [enabled]},
             {"op": "write", "register": "CHANNEL_ENABLE", "data": [0xF]},
             {"op": "run", "channels": [0, 1, 3], "via": "sync"},
             {"op": "deadline", "args": [armed_by]},
             {"op": "finish"}, {"op": "counters"}]
    body = case("trigger_stopped_channel", ["R64"],
                "Channels 0 and 3 are committed and stopped by CHANNEL_ENABLE while a pulse of condition 1 (channel "
                "0) and of both conditions in one cycle (channel 3) comes, under a holdoff of 1,200 cycles. After "
                "the gates open and RUN, a pulse 700 cycles later is taken on both, because the dropped pulse "
                "opened no window: channel 0 starts on condition 1 and channel 3 on both, naming condition 0. "
                "Channel 1 has the sources and holdoffs of channel 0 with its gate open and is idle at the first "
                "pulse, which it takes without effect, so it ignores the second and starts on condition 0 16 "
                "cycles later. Channel 2 plays throughout and takes every pulse of pin 1 that the stopped channels "
                "drop. The shared window then holds on every channel after the start.",
                taken + 16 + long_holdoff + 100, channels, steps=steps)
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [taken + 16]},
                    "1": {"edge": "rising", "filter": 0,
                          "triggers": [dropped, taken, taken + 150, taken + 16 + long_holdoff]},
                    "2": {"edge": "rising", "filter": 0, "triggers": [dropped, taken, taken + 40]},
                    "3": {"edge": "rising", "filter": 0, "triggers": [START]}}
    for description in body["channels"]:
        if description["channel"] in (0, 3):
            description["stopped"] = [[0, enabled]]
        if description["channel"] != 2:
            description["armed_from"] = armed_by
    return with_hand_worked(body, [(0, 0, 1, 1), (0, 3, 0, 1), (0, 3, 1, 1), (1, 0, 0, 1), (1, 3, 1, 1),
                                   (2, 3, 1, 4), (3, 0, 0, 1), (3, 3, 1, 1)])


def holdoff_across_core_reset():
    """A core reset ends the shared holdoff window, so the first candidate after it is taken."""
    long_holdoff = 40000
    plans = [("pin0", "pin1", long_holdoff, 16), ("pin1", "pin0", 16, long_holdoff),
             ("pin2", "pin2", long_holdoff, long_holdoff), ("none", "pin3", 16, long_holdoff)]
    channels = []
    for c, (source, source_1, holdoff, holdoff_1) in enumerate(plans):
        ch = Channel(c, 5500 + c, source=source, source_1=source_1, holdoff=holdoff, holdoff_1=holdoff_1)
        ch.entry(0, 64 + c, passes=0, mode="jump", mode_1="jump", jump_target=1)
        ch.entry(1, 67 - c, passes=0, mode="jump", mode_1="jump", jump_target=0)
        channels.append(ch)

    # Start every channel by software triggers of its long-holdoff conditions, which open the window
    steps = [{"op": "setup", "trace_start": False}, {"op": "load"}, {"op": "commit"}, {"op": "run"},
             {"op": "configure"}, {"op": "cycle_mark"},
             {"op": "write", "register": "SYNC_TRIGGER", "data": [0x01 | 0x20 | 0x44 | 0x80]}]
    steps += [{"op": "status", "channel": c, "bits": {"playing": 1}} for c in range(4)]

    # Reset the core, check that the trigger registers are cleared and set them up again
    steps += [{"op": "force_reset", "domain": "core", "cycles": 40},
              {"op": "wait_ns", "args": [3000]}]
    for c in range(4):
        steps += [{"op": "expect", "register": "TRIGGER", "channel": c, "value": 0},
                  {"op": "expect", "register": "TRIGGER_1", "channel": c, "value": 0},
                  {"op": "status", "channel": c, "bits": {"playing": 0, "armed": 0, "commit_passed": 0}}]
    steps += [{"op": "load", "memories": False}, {"op": "commit"}, {"op": "run"}, {"op": "configure"},
              {"op": "trace_start", "args": [500]}, {"op": "play"},
              {"op": "since_mark", "args": [START, long_holdoff]},
              {"op": "finish"}, {"op": "counters"}]
    body = case("holdoff_across_core_reset", ["R5", "R64"],
                "Software triggers of the conditions under a holdoff of 40,000 cycles start all four channels, and "
                "the core is reset while their windows are open. TRIGGER and TRIGGER_1 then read 0, and after "
                "COMMIT, RUN and the trigger setup again the first pulse, fewer than 40,000 cycles after the "
                "software triggers, is taken on every channel: condition 0 or 1 alone, and both in one cycle on "
                "channel 2, which names condition 0. The window it opens holds both conditions after it, each "
                "under its own holdoff. Capture starts after the reset.",
                300, channels, steps=steps)
    body["pins"] = {"0": {"edge": "rising", "filter": 0, "triggers": [START, 100]},
                    "1": {"edge": "rising", "filter": 0, "triggers": [START + 16, 140]},
                    "2": {"edge": "rising", "filter": 0, "triggers": [START, 60]},
                    "3": {"edge": "rising", "filter": 0, "triggers": [START, 80]}}
    return with_hand_worked(body, [(0, 0, 0, 1), (0, 3, 1, 2), (1, 0, 1, 1), (1, 3, 0, 2), (2, 0, 0, 1),
                                   (3, 0, 1, 1)])


def commit_register_accesses():
    """Register accesses of every class while COMMIT runs, beyond the writes of refused_while_running."""
    ch0 = Channel(0, 5600, idle=0x0100)
    first = ch0.entry(0, 64, passes=2, successor=1)
    second = ch0.entry(1, 65, successor=2)
    ch0.entry(2, 66, passes=0)

    # Fill the table with valid entries, so that COMMIT takes its longest, 2,521 cycles
    for index in range(3, reg.TABLE_DEPTH):
        ch0.entry(index, 64, start_word=first["start_word"])
    channels = [ch0]
    for c in (1, 2, 3):
        ch = Channel(c, 5600 + c)
        ch.entry(0, 64 + c, passes=0)
        channels.append(ch)
    ch3_entry = channels[3].table[0]

    # Plant stale words, which the writes made during COMMIT must replace
    stale_table = entry_payload(start_word=second["start_word"], length=65, passes=3, successor=2)
    stale_table_3 = entry_payload(start_word=ch3_entry["start_word"], length=67, passes=2)
    stale_wave = [0x12345678, 0x9ABCDEF0]
    committing = {"committing": 1}
    steps = [{"op": "setup"}, {"op": "load"},
             {"op": "wave_write", "channel": 0, "word": first["start_word"] + 1, "data": stale_wave},
             {"op": "table_write", "channel": 0, "entry": 1, "data": [stale_table & 0xFFFFFFFF, stale_table >> 32]},
             {"op": "wave_write", "channel": 3, "word": ch3_entry["start_word"] + 2, "data": stale_wave},
             {"op": "table_write", "channel": 3, "entry": 0,
              "data": [stale_table_3 & 0xFFFFFFFF, stale_table_3 >> 32]},
             {"op": "commit", "channels": [2]}]

    # Registers of the committing channel
    steps += [{"op": "write", "register": "COMMAND", "channel": 0, "data": [1]},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "written": 0, "refused": 0}},
              {"op": "write", "register": "COMMAND", "channel": 0, "data": [1]},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "refused": 1}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
              {"op": "write", "register": "COMMAND", "channel": 0, "data": [2]},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "refused": 1, "armed": 0}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
              {"op": "write", "register": "TRIGGER_1", "channel": 0, "data": [0x2A05]},
              {"op": "expect", "register": "TRIGGER_1", "channel": 0, "value": 0x2A05, "mask": 0x00FFFF07},
              {"op": "write", "register": "IDLE_VALUE", "channel": 0, "data": [0x0100]},
              {"op": "expect", "register": "CORRECTED_COUNT", "channel": 0, "value": 0},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "refused": 0}},

              # Memory writes are accepted and leave the memories written since the COMMIT started
              {"op": "wave_write", "channel": 0, "word": first["start_word"] + 1, "same": True},
              {"op": "table_write", "channel": 0, "entry": 1, "same": True},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "written": 1, "refused": 0}},
              {"op": "poll", "register": "STATUS", "channel": 0, "value": 0, "mask": 1},
              {"op": "status", "channel": 0, "bits": {"commit_passed": 1, "commit_failed": 0, "written": 1}},
              {"op": "write", "register": "COMMAND", "channel": 0, "data": [2]},
              {"op": "status", "channel": 0, "bits": {"refused": 1, "armed": 0}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
              {"op": "write", "register": "TRIGGER_1", "channel": 0, "data": [0x1000]}]

    # Other channels and the global registers
    steps += [{"op": "write", "register": "COMMAND", "channel": 0, "data": [1]},
              {"op": "status", "channel": 0, "bits": committing},
              {"op": "write", "register": "COMMAND", "channel": 1, "data": [1]},
              {"op": "status", "channel": 1, "bits": {"committing": 1, "refused": 0}},
              {"op": "write", "register": "COMMAND", "channel": 2, "data": [2]},
              {"op": "status", "channel": 2, "bits": {"armed": 1, "refused": 0}},
              {"op": "wave_write", "channel": 3, "word": ch3_entry["start_word"] + 2, "same": True},
              {"op": "table_write", "channel": 3, "entry": 0, "same": True},
              {"op": "status", "channel": 3, "bits": {"written": 1, "refused": 0}},
              {"op": "status", "channel": 0, "bits": committing},
              {"op": "write", "register": "SCRATCH", "data": [0xC0FFEE01]},
              {"op": "expect", "register": "SCRATCH", "value": 0xC0FFEE01},
              {"op": "write", "register": "CHANNEL_ENABLE", "data": [0xE]},
              {"op": "expect", "register": "CHANNEL_ENABLE", "value": 0xF, "mask": 0xF},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "refused": 1}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
              {"op": "write", "register": "SYNC_RUN", "data": [0x1]},
              {"op": "status", "channel": 0, "bits": {"committing": 1, "refused": 1, "armed": 0}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]},
              {"op": "expect", "register": "CONFIG", "value": reg.CONFIG},
              {"op": "status", "channel": 0, "bits": committing},
              {"op": "poll", "register": "STATUS", "channel": 0, "value": 0, "mask": 1},
              {"op": "status", "channel": 0, "bits": {"commit_passed": 1, "written": 0, "refused": 0}},
              {"op": "poll", "register": "STATUS", "channel": 1, "value": 0, "mask": 1},
              {"op": "status", "channel": 1, "bits": {"commit_passed": 1}}]

    # Shell, trace and window registers, then STOP, which ends COMMIT with neither pass nor fail
    steps += [{"op": "write", "register": "COMMAND", "channel": 0, "data": [1]},
              {"op": "status", "channel": 0, "bits": committing},
              {"op": "expect", "register": "SHELL_ID", "value": 0x53484C31},
              {"op": "write", "register": "DAC_PATTERN", "data": [0x1234]},
              {"op": "expect", "register": "DAC_PATTERN", "value": 0x1234, "mask": 0x3FFF},
              {"op": "expect", "register": "TRACE_CONTROL", "value": 1, "mask": 1},
              {"op": "expect", "register": "TRACE_STATUS", "value": 0, "mask": 0xE0000000},
              {"op": "expect", "register": "HRAM_CAPTURE", "value": 1 << 30, "mask": 0xC0000000},
              {"op": "write", "register": "WINDOW_CONTROL", "data": [1 | 5 << 16]},
              {"op": "expect", "register": "WINDOW_CONTROL", "value": 1 | 5 << 16, "mask": 0x07FF0013},
              {"op": "expect", "register": "WINDOW_STATUS", "value": 0, "mask": 0x7},
              {"op": "status", "channel": 0, "bits": committing},
              {"op": "write", "register": "COMMAND", "channel": 0, "data": [3]},
              {"op": "status", "channel": 0, "bits": {"committing": 0, "commit_passed": 0, "commit_failed": 0,
                                                      "armed": 0, "playing": 0}},
              {"op": "write", "register": "COMMAND", "channel": 0, "data": [2]},
              {"op": "status", "channel": 0, "bits": {"refused": 1, "armed": 0}},
              {"op": "write", "register": "STATUS_CLEAR", "channel": 0, "data": [0x20]}]

    # SYNC_STOP ends the COMMIT of channel 3 the same way
    steps += [{"op": "write", "register": "COMMAND", "channel": 3, "data": [1]},
              {"op": "status", "channel": 3, "bits": committing},
              {"op": "write", "register": "SYNC_STOP", "data": [0x8]},
              {"op": "status", "channel": 3, "bits": {"committing": 0, "commit_passed": 0, "commit_failed": 0}},
              {"op": "commit", "channels": [0, 3]},
              {"op": "run", "channels": [0, 1, 3]},
              {"op": "configure"}, {"op": "play"}, {"op": "finish"}, {"op": "counters"}]
    return case("commit_register_accesses", ["R13"],
                "Register accesses while channel 0 runs COMMIT over a table of 280 valid entries (2,521 cycles), "
                "each confirmed by a STATUS read that still shows committing. On the committing channel: reads "
                "are answered, COMMIT and RUN are refused and set REFUSED, TRIGGER_1 and IDLE_VALUE are written, "
                "and a WAVE and a TABLE write are accepted, so RUN after the COMMIT is refused. On other "
                "channels: a COMMIT runs alongside, RUN arms a committed channel, and memory writes are made. "
                "Global registers: SCRATCH is written, a CHANNEL_ENABLE clear of the committing channel and "
                "SYNC_RUN to it are refused. Shell, trace and window registers are answered and written. "
                "COMMAND STOP and SYNC_STOP end a COMMIT with neither pass nor fail, and RUN is then refused. "
                "Stale words planted before the COMMIT are replaced by the writes made during it, so the "
                "channels play the model's memories after a final COMMIT.",
                300, channels, steps=steps)


def main(argv):
    if reg.CONFIG != 0x00861184:
        raise SystemExit(f"CONFIG from the register fields is {reg.CONFIG:#010x}, the interface gives 0x00861184")
    cases = [
        residues_all_offsets(), loops_65_66_67(), minimum_segments(), trigger_after_boundary(),
        trigger_every_lane(), branch_deadline(), branch_then_jump(),
        marker_single_sample("marker_single_sample", (0, 1)),
        marker_single_sample("marker_single_sample_dac_swap", (3, 2)),
        ecc_wave(), ecc_table(), commit_bad_entries_a(), commit_bad_entries_b(), commit_bad_entries_c(),
        commit_checks_pass(), commit_invalid_successor(), refused_while_running(), sync_run_any_pin(),
        holdoff(), host_frames(), burst_256(), host_burst_rate(), usb_clock_stop_drift(),
        usb_loss_mid_request("reg_usb_loss_mid_request", [0, 6, 12], False),
        usb_loss_mid_request("reg_usb_loss_mid_request_sweep", list(range(0, 24, 2)), True),
        usb_power_on_heartbeat(), usb_first_cycle_after_reset(), trigger_first_armed_cycle(),
        *[latency_all_phases(d) for d in range(7)], reset_core_alone(), usb_reset_mid_request(),
        usb_turnarounds(1000), usb_turnarounds(7150),
        dac_patterns("constant"), dac_patterns("ramp"), core_reset_mid_request(), software_trigger_stop(),
        residues_long(), loops_long(), maximum_segment(),
        trace_worst_rate(), trace_minimum_segments(), trace_extension_dropped(), trace_hram_reset_mid_capture(),
        trace_rp_write_after_hram_reset(),
        trace_rp_write_meets_hram_reset(list(range(0, 720, 20)), "trace_rp_write_meets_hram_reset", False),
        trace_rp_write_meets_hram_reset(list(range(0, 710, 10)), "trace_rp_write_meets_hram_reset_sweep", True),
        trace_rp_write_meets_core_reset("trace_rp_write_meets_core_reset", list(range(0, 14)), list(range(-2, 21)),
                                        False),
        trace_unplug_mid_upload(), trace_unplug_clock_stop(), trace_unplug_with_rp_write(), trace_start_extension(),
        trace_hram_capture_trained(), trace_hram_capture_fails(),
        trace_ring_full_drops(), trace_worst_rate(True), trace_minimum_segments(True),
        trace_minimum_segments(True, (2, 3)), window_capture_event(), window_capture_software(),
        window_capture_event(True), reg_error_responses(), reg_access_timeout(),
        conditions_same_cycle(), conditions_deadline_sweep(), condition_1_alone(), holdoff_conditions(), conditions_every_lane(),
        table_entries_256_279(), ecc_table_256_279(), commit_table_depth_a(), commit_table_depth_b(),
        table_write_beyond_depth(), *[latency_condition_1(d) for d in range(7)], trace_conditions(),
        software_trigger_conditions(), trigger_stopped_channel(), holdoff_across_core_reset(),
        commit_register_accesses(), trace_retrain_mid_traffic(), trace_retrain_eye_moved(),
        trace_retrain_alternate_edge(), trace_retrain_hram_reset_phases(), trace_retrain_host_read(),
        trace_retrain_pattern_slots(), trace_retrain_idempotent(), trace_retrain_failed(), trace_retrain_core_reset(),
        trace_retrain_status_masked(), trace_retrain_room_limit(), trace_retrain_refused_refill(),
        trace_retrain_refused_not_reset(), trace_retrain_read_timeout(), trace_upload_read_timeout(),
        trace_retrain_no_drop(), trace_retrain_back_to_back(), trace_retrain_after_failure(),
        trace_retrain_longest_hold(), trace_retrain_hram_reset_held(), trace_retrain_core_reset_held(),
    ]
    stale = []
    for body in cases:
        path = CASES / f"{body['name']}.json"
        text = compact(json.dumps(body, indent=1)) + "\n"
        if "--check" in argv:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    if stale:
        print(f"FAIL: cases differ from the generator: {' '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
