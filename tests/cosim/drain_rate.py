#!/usr/bin/env python3
"""Trace drain rate through the host library

Usage: python3 tests/cosim/drain_rate.py [--cycles N] [--batch N] [--report FILE]
"""

import argparse
import pathlib
import subprocess
import sys
import threading
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path[:0] = [str(ROOT / "host"), str(ROOT / "tb" / "cosim"), str(HERE)]

import build  # noqa: E402
import expected as ex  # noqa: E402
from holm_awg import registers as reg  # noqa: E402
from holm_awg.simulation import SimulationTransport  # noqa: E402
from holm_awg.trace import BATCH, EYE_BATCH  # noqa: E402
from scenario import BUILD_RUNS, Playback, say  # noqa: E402

# Pin 0 edges every 17 cycles from model cycle 20, the cut period of the worst legal record rate
PERIOD = 17
FIRST = 20
ASSUMED_UPLOAD = 40e6
RECORD_BYTES = 4


def measure(binary, name, cycles, host_rate, batch, results):
    directory = BUILD_RUNS / f"drain_{name}"
    transport = SimulationTransport(directory, binary=binary, host_rate=host_rate)
    try:
        pulses = {0: list(range(FIRST, cycles, PERIOD))}
        run = Playback(transport, "worst_rate.json", pulses, cycles, (0, 1), directory)
        run.bring_up()
        run.load()
        run.start()
        reader = run.reader
        reader.batch = batch
        first_retrain = len(reader.retrains)

        # Read while the channels write at the worst legal rate, so the ring never runs empty
        start = transport.time
        middle = None
        while run.model_cycle() < cycles:
            reader.read_records(255)
            if len(reader.pending) >= BATCH:
                reader.validate()

            # Check the eye once in the middle of play, which retrains at the worst rate
            if middle is None and run.model_cycle() >= cycles // 2 and reader.pending:
                middle = run.model_cycle()
                retrains, rereads = len(reader.retrains), reader.rereads
                kept = reader.validate(final=True)
                if len(reader.retrains) == retrains:
                    raise AssertionError(f"the eye check at model cycle {middle} made no retrain")
                capture = reader.retrains[-1].capture
                say(f"{name}: eye check at model cycle {middle}, retrained to setting {capture['setting']} "
                    f"(run {capture['first_setting']} to {capture['last_setting']}), dropped "
                    f"{reader.retrains[-1].dropped}, batch {'kept' if kept else 'not kept'}, "
                    f"{reader.rereads - rereads} read again")
        reader.validate()
        during = len(reader.records) + len(reader.pending)
        capture_time = transport.time - start
        checks_during = reader.checks
        retrains_during = len(reader.retrains) - first_retrain
        say(f"{name}: {during} records read in {capture_time * 1e6:.1f} us while the channels play, "
            f"{checks_during} eye checks, {retrains_during} retrains")

        # Drain the backlog after capture stops, and date the last record
        run.end_play()
        reader.drain()
        total = len(reader.records)
        total_time = transport.time - start
        dropped = reader.dropped()
        say(f"{name}: {total} records in {total_time * 1e6:.1f} us, TRACE_DROPPED {dropped}, {reader.checks} eye "
            f"checks, {reader.rereads} batches read again, {len(reader.retrains) - first_retrain} retrains")

        model_dir = run.run_model()
        expected_events = ex.model_events(model_dir)
        mismatches = ex.compare_events(run.received_events(), expected_events)
        mismatches += ex.compare_records(run.reader.records, ex.model_records(model_dir))
        dac = ex.compare_dac(run.dac_words, ex.model_dac_words(model_dir), run.origin, 0, cycles)
        faults = transport.faults()
        results[name] = {
            "host_rate": host_rate,
            "records": total,
            "records_during": during,
            "capture_time": capture_time,
            "rate_during": during * RECORD_BYTES / capture_time,
            "rate_total": total * RECORD_BYTES / total_time,
            "total_time": total_time,
            "events": len(expected_events),
            "event_mismatches": mismatches,
            "dac_mismatches": dac,
            "dropped": dropped,
            "middle": middle,
            "checks": reader.checks,
            "checks_during": checks_during,
            "rereads": reader.rereads,
            "reread_records": reader.reread_records,
            "unchecked": reader.unchecked,
            "lost": reader.lost,
            "retrains": len(reader.retrains) - first_retrain,
            "retrains_during": retrains_during,
            "retrains_failed": sum(1 for result in reader.retrains if not result.passed),
            "retrain_dropped": reader.retrain_dropped(first_retrain),
            "frames": run.port.frames_sent,
            "faults": faults,
            "wall": time.monotonic(),
        }
    except Exception as error:  # noqa: BLE001
        results[name] = {"error": f"{type(error).__name__}: {error}"}
    finally:
        transport.close()


def revision():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() or "an unknown commit"


def report_lines(results, cycles, batch):
    lines = ["# Trace drain rate through the host library", "",
             f"Written by tests/cosim/drain_rate.py on commit {revision()}.", "",
             f"All four channels play a 64-sample entry in jump mode, cut by pin 0 every {PERIOD} cycles, for "
             f"{cycles} core cycles, which gives two boundary records in {PERIOD} cycles on every channel. The "
             "host library reads the ring by its trace procedure while the channels play, then drains the "
             "backlog once capture stops. Records count boundary and extension records, and the events of the "
             f"first {cycles} cycles are compared with the model. Rates are record bytes (4 per record) per "
             "second of simulated time, "
             f"against the assumed USB upload rate of {ASSUMED_UPLOAD / 1e6:.0f} MB/s.", "",
             "The reader checks the eye of every batch of "
             f"{batch} records with a read capture retrain, and once more in the middle of play, at cycle "
             f"{cycles // 2} or the first read after it, so that one retrain falls at the worst record rate. "
             "Eye checks and retrains count those made while the channels play and, in parentheses, in all, "
             "without the retrain made before capture starts.", "",
             "| Bridge upload to the host | Records | Rate while playing | Rate to the last record | Against 40 MB/s "
             "| Events and records equal to the model | DAC words equal | TRACE_DROPPED | Eye checks "
             "| Batches read again | Retrains |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    failed = False
    for name, item in results.items():
        if "error" in item:
            lines.append(f"| {name} | run failed: {item['error']} | | | | | | | | | |")
            failed = True
            continue
        bridge = "one byte per 60 MHz clock" if not item["host_rate"] else f"{item['host_rate'] / 1e6:.0f} MB/s"
        events_ok = not item["event_mismatches"]
        dac_ok = not item["dac_mismatches"]
        lines.append(f"| {bridge} | {item['records']} | {item['rate_during'] / 1e6:.2f} MB/s | "
                     f"{item['rate_total'] / 1e6:.2f} MB/s | {item['rate_during'] / ASSUMED_UPLOAD * 100:.0f}% | "
                     f"{'yes' if events_ok else 'no'} ({item['events']}) | {'yes' if dac_ok else 'no'} | "
                     f"{' '.join(str(d) for d in item['dropped'])} | {item['checks_during']} ({item['checks']}) | "
                     f"{item['rereads']} ({item['reread_records']} records) | "
                     f"{item['retrains_during']} ({item['retrains']}) |")
        problems = list(item["event_mismatches"] + item["dac_mismatches"] + item["faults"])
        if item["middle"] is None or not item["checks_during"]:
            problems.append("no eye check was made while the channels played")
        if item["retrains_failed"] or any(item["retrain_dropped"]):
            problems.append(f"{item['retrains_failed']} retrains failed, retrains dropped {item['retrain_dropped']}")
        if item["unchecked"]:
            problems.append(f"{item['unchecked']} records released without a check below a full ring")
        if item["lost"]:
            problems.append(f"{item['lost']} records lost with the pending batch at a ring reset")
        failed |= not events_ok or not dac_ok or any(item["dropped"]) or bool(problems)
        for line in problems:
            lines.append(f"\n{name}: {line}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Measure the trace drain rate through the host library")
    parser.add_argument("--cycles", type=int, default=40000, help="core cycles of play at the worst rate")
    parser.add_argument("--batch", type=int, default=EYE_BATCH, help="records checked by one eye check")
    parser.add_argument("--report", default=str(BUILD_RUNS.parent / "drain_rate.md"))
    arguments = parser.parse_args()
    if arguments.batch < 1:
        parser.error("--batch must be at least 1")

    binary = build.build(BUILD_RUNS.parent / "model")
    results = {}
    threads = [threading.Thread(target=measure,
                                args=(binary, name, arguments.cycles, rate, arguments.batch, results))
               for name, rate in (("full_bus", None), ("upload_40", ASSUMED_UPLOAD))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    lines, failed = report_lines({name: results[name] for name in ("full_bus", "upload_40")}, arguments.cycles,
                                 arguments.batch)
    report = pathlib.Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"drain rate: report in {report}", flush=True)
    print("drain rate: FAIL" if failed else "drain rate: PASS", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
