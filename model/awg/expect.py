"""Expected outputs of a test case

Usage: python3 -m awg.expect CASE.json OUTDIR
"""

import json
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

from .channel import Channel, simulate
from .constants import TABLE_DEPTH
from .dac import MODE_CONSTANT, MODE_NORMAL, MODE_RAMP, dac_lanes
from .memory import ChannelMemory, flip_mask, sample
from .table import pack_entry
from .trace import trace_records

CHANNELS = 4
CASE_KEYS = {"cycles", "trace_start", "dropped_records", "dac", "channels", "name", "summary"}
CHANNEL_KEYS = {"channel", "idle", "holdoff", "triggers", "holdoff_1", "triggers_1", "table", "segments", "inject"}
SEGMENT_KEYS = {"start_word", "samples", "ramp", "markers"}
INJECT_KEYS = {"memory", "address", "bits"}
DAC_KEYS = {"channels", "mode", "pattern", "ramp_start"}
DAC_MODES = {"normal": MODE_NORMAL, "ramp": MODE_RAMP, "constant": MODE_CONSTANT}


@dataclass
class Case:
    cycles: int
    channels: dict
    dac_channels: tuple = (0, 1)
    dac_mode: int = MODE_NORMAL
    dac_pattern: int = 0
    ramp_start: int = 0
    trace_start: int = 0
    dropped_records: list = field(default_factory=list)


def check_keys(item, allowed, where):
    """Refuse keys the model does not know, so that a misspelt key is never ignored."""
    unknown = set(item) - allowed
    if unknown:
        raise ValueError(f"unknown keys in {where}: {sorted(unknown)}")


def segment_samples(segment):
    """Return the stored samples of one waveform segment of a case."""
    check_keys(segment, SEGMENT_KEYS, "segment")
    if "samples" in segment:
        values = [int(v) & 0xFFFF for v in segment["samples"]]
    elif "ramp" in segment:
        ramp = segment["ramp"]
        values = [sample(ramp["first"] + i * ramp["step"]) for i in range(ramp["count"])]
    else:
        raise ValueError("a segment needs samples or ramp")
    for index in segment.get("markers", []):
        values[index] |= 1
    return values


def table_payloads(entries):
    payloads = [0] * TABLE_DEPTH
    for item in entries:
        item = dict(item)
        index = item.pop("entry")
        if not 0 <= index < TABLE_DEPTH:
            raise ValueError(f"entry {index} is outside the table of {TABLE_DEPTH} entries")
        payloads[index] = int(item["payload"], 0) if "payload" in item else pack_entry(**item)
    return payloads


def channel_inputs(description):
    check_keys(description, CHANNEL_KEYS, "channel")
    memory = ChannelMemory(table=table_payloads(description.get("table", [])))
    for segment in description.get("segments", []):
        memory.place(segment["start_word"], segment_samples(segment))

    for injection in description.get("inject", []):
        check_keys(injection, INJECT_KEYS, "injection")
        if injection["memory"] not in ("wave", "table"):
            raise ValueError(f"unknown memory {injection['memory']}")
        flips = memory.wave_flips if injection["memory"] == "wave" else memory.table_flips
        flips[injection["address"]] = flips.get(injection["address"], 0) ^ flip_mask(injection["bits"])

    return Channel(memory, int(description.get("idle", 0)) & 0xFFFF,
                   int(description.get("holdoff", 16)), list(description.get("triggers", [])),
                   int(description.get("holdoff_1", 16)), list(description.get("triggers_1", [])))


def load_case(path):
    text = json.loads(pathlib.Path(path).read_text())
    check_keys(text, CASE_KEYS, "case")
    channels = {}
    for description in text.get("channels", []):
        index = description["channel"]
        if not 0 <= index < CHANNELS or index in channels:
            raise ValueError(f"bad or repeated channel {index}")
        channels[index] = channel_inputs(description)
    for index in range(CHANNELS):
        channels.setdefault(index, Channel())

    dac = text.get("dac", {})
    check_keys(dac, DAC_KEYS, "dac")
    return Case(
        cycles=int(text["cycles"]),
        channels=channels,
        dac_channels=tuple(dac.get("channels", (0, 1))),
        dac_mode=DAC_MODES[dac.get("mode", "normal")],
        dac_pattern=int(dac.get("pattern", 0)),
        ramp_start=int(dac.get("ramp_start", 0)),
        trace_start=int(text.get("trace_start", 0)),
        dropped_records=list(text.get("dropped_records", [])),
    )


def run_case(case):
    """Return the channel results, the offered trace records and both DACs' lanes."""
    results = [simulate(case.channels[c], case.cycles, c) for c in range(CHANNELS)]
    events = [event for result in results for event in result.events]
    records = trace_records(events, case.trace_start, case.dropped_records)
    lanes = [dac_lanes(results[c].outputs, results[c].markers, case.dac_mode,
                       case.dac_pattern, case.ramp_start) for c in case.dac_channels]
    return results, records, lanes


def hex_words(values, digits):
    """Return one hex number of a row of values, element 0 in the low bits."""
    total = 0
    for position, value in enumerate(values):
        total |= (int(value) & ((1 << (4 * digits)) - 1)) << (4 * digits * position)
    return f"{total:0{digits * len(values)}x}"


def marker_byte(markers):
    return int(sum(int(m) << i for i, m in enumerate(markers)))


def write_outputs(case, outdir):
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    results, records, lanes = run_case(case)

    # Write the memory images and triggers
    for c, result in enumerate(results):
        memory = case.channels[c].memory
        (outdir / f"channel{c}_wave.hex").write_text(
            "".join(f"{memory.wave_payload(w):016x}\n" for w in range(len(memory.samples) // 4)))
        (outdir / f"channel{c}_table.hex").write_text("".join(f"{p:016x}\n" for p in memory.table))
        flips = [("0", w, m) for w, m in sorted(memory.wave_flips.items())]
        flips += [("1", e, m) for e, m in sorted(memory.table_flips.items())]
        (outdir / f"channel{c}_inject.txt").write_text(
            "".join(f"{kind} {address} {mask:018x}\n" for kind, address, mask in flips))
        for suffix, pulses, taken in (("", case.channels[c].triggers, result.taken),
                                      ("_1", case.channels[c].triggers_1, result.taken_1)):
            (outdir / f"channel{c}_triggers{suffix}.txt").write_text(
                "".join(f"{t} {int(t in taken)}\n" for t in sorted(pulses)))
        print(f"channel {c}: commit {'passed' if result.commit.passed else 'failed'}, "
              f"{len(result.events)} events, {len(result.taken)} and {len(result.taken_1)} triggers "
              f"taken on conditions 0 and 1")

    # Write the per-cycle streams
    for c, result in enumerate(results):
        lines = [f"{hex_words(result.stream[n], 4)} {hex_words(result.outputs[n], 4)} "
                 f"{marker_byte(result.markers[n]):02x}\n"
                 for n in range(case.cycles)]
        (outdir / f"channel{c}_stream.txt").write_text("".join(lines))

    # Write the channel summary
    lines = []
    for c, result in enumerate(results):
        inputs = case.channels[c]
        lines.append(f"{c} {inputs.idle:04x} {inputs.holdoff} {result.commit.register:08x} "
                     f"{result.corrected} {result.uncorrectable} {int(result.error_status)} "
                     f"{int(result.table_error)} {inputs.holdoff_1}\n")
    (outdir / "channels.txt").write_text("".join(lines))
    a, b = case.dac_channels
    (outdir / "case.txt").write_text(
        f"{case.cycles} {a} {b} {case.dac_mode} {case.dac_pattern & 0x3fff:04x} "
        f"{case.ramp_start & 0x3fff:04x} {case.trace_start}\n")

    # Write events, trace and DAC lanes
    events = sorted((e for r in results for e in r.events), key=lambda e: (e.cycle, e.channel))
    (outdir / "events.txt").write_text("".join(
        f"{e.cycle} {e.channel} {e.code} {e.entry} {e.offset} {e.ecc} {e.condition}\n" for e in events))
    (outdir / "trace.txt").write_text("".join(f"{r.word:08x} {int(r.stored)}\n" for r in records))
    for d, rows in enumerate(lanes):
        (outdir / f"dac{d}_lanes.txt").write_text(
            "".join(" ".join(f"{v:02x}" for v in row) + "\n" for row in rows))
    print(f"wrote {case.cycles} cycles, {len(events)} events and {len(records)} trace records to {outdir}")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    write_outputs(load_case(argv[1]), argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
