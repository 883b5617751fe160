"""Long drain with eye checks while the data eye drifts"""

import math

import pytest

from holm_awg import registers as reg
from holm_awg.simulation import SimulationTransport
from holm_awg.trace import EYE_MARGIN

import expected as ex
from scenario import BUILD_RUNS, Playback, say

# Pin 0 edges every 17 cycles, the worst legal record rate, with the upload at the assumed 40 MB/s
PERIOD = 17
FIRST = 20
CYCLES = 20000
HOST_RATE = 40e6

# Records of one checked batch, so that one drain makes five checks
BATCH = 2048

# Drift rate that the HyperRAM timing budget allows, in ns per ms: the 0.20 ns of drift in M between two
# trainings of a long capture, which lie 27.9 ms apart (user guide, Long captures)
BUDGET_DRIFT = 0.20 / 27.9

# Eye position once loaded, at the end of the sweep that the drift leaves from, and the shift that no run may
# pass, which keeps both edges of the eye near the sweep
START = 0.85
LIMIT = 0.9

# Drift multiples with the eye check on, and those at which the eye passes the setting of an unchecked drain
CHECKED = (1, 8, 128, -128, 144)
UNCHECKED = (128, -128)


def drain_drifting(harness, multiple, eye_check):
    """Play the worst rate, read while the channels play and the eye drifts, then drain the rest"""
    rate = multiple * BUDGET_DRIFT
    start = -START if rate > 0 else START
    name = f"eye_drift_{'on' if eye_check else 'off'}_{multiple}x".replace("-", "minus_")
    directory = BUILD_RUNS / name
    transport = SimulationTransport(directory, binary=harness, host_rate=HOST_RATE, eye_drift=rate,
                                    arguments=[f"+hram_eye_shift_ns={start}"])
    say(f"{name}: drift {rate:.4f} ns per ms ({multiple} times the budget's), eye check "
        f"{'on' if eye_check else 'off'}, files in {directory}")
    try:
        pulses = {0: list(range(FIRST, CYCLES, PERIOD))}
        run = Playback(transport, "worst_rate.json", pulses, CYCLES, (0, 1), directory)
        run.bring_up()
        run.load()

        # Put the eye at its start before the reader's first retrain, and let it drift on from there
        transport.move_eye(start)
        moved = transport.time
        dropped_before = run.port.read(reg.TRACE_DROPPED, reg.TRACE_DROPPED_LENGTH)
        run.start()
        reader = run.reader
        reader.eye_check = eye_check
        reader.batch = BATCH
        trace_start = run.trace_start()
        ring_resets = reader.ring_resets

        # Read while the channels write, acknowledging each whole batch
        while run.model_cycle() < CYCLES:
            reader.read_records(255)
            if len(reader.pending) >= BATCH:
                reader.validate()
        run.end_play()
        reader.drain()
        dropped_after = reader.dropped()
        end = start + rate * (transport.time - moved) * 1e3
        say(f"{name}: drained {len(reader.records)} records in {(transport.time - moved) * 1e3:.2f} ms, eye from "
            f"{start:+.2f} to {end:+.2f} ns, {reader.checks} eye checks, {reader.rereads} batches read again "
            f"({reader.reread_records} records), settings {[r.capture['setting'] for r in reader.retrains]}")

        # Run the model to the cycle before the write that stopped capture
        horizon = run.capture_stop()
        case = ex.model_case(run.sequence, pulses, horizon, (0, 1), trace_start)
        model_dir = ex.run_model(case, directory / "model_run")
        faults = transport.faults()
    finally:
        transport.close()
    return {"reader": reader, "model": model_dir, "faults": faults, "start": start, "end": end,
            "trace_start": trace_start, "horizon": horizon, "ring_resets": reader.ring_resets - ring_resets,
            "dropped": [(after - before) % (1 << 32) for before, after in zip(dropped_before, dropped_after)]}


def check_runs(reader):
    """Say how each check judged the setting before it, and return the settings in their order"""
    for before, after in zip(reader.retrains, reader.retrains[1:]):
        old, first, last = before.capture["setting"], after.capture["first_setting"], after.capture["last_setting"]
        kept = first + EYE_MARGIN <= old <= last - EYE_MARGIN
        say(f"check: setting {old} in use, run {first} to {last}, {'kept' if kept else 'read again'}, "
            f"new setting {after.capture['setting']}")
    return [result.capture["setting"] for result in reader.retrains]


@pytest.mark.parametrize("multiple", CHECKED)
def test_checked_drain_equals_the_model(harness, multiple):
    drained = drain_drifting(harness, multiple, True)
    reader = drained["reader"]
    assert drained["faults"] == []
    assert abs(drained["start"]) <= LIMIT and abs(drained["end"]) <= LIMIT
    assert all(result.passed and not result.capture_restarted for result in reader.retrains)
    assert (reader.read_timeouts, drained["ring_resets"], reader.lost, reader.unchecked) == (0, 0, 0, 0)

    # Every record and event of the capture, with no drop
    expected = ex.model_records(drained["model"])
    assert len(reader.records) == len(expected)
    assert ex.compare_records(reader.records, expected) == []
    events = [(e.cycle, e.channel, e.code, e.entry, e.offset, e.ecc, e.condition) for e in reader.events]
    model = [e for e in ex.model_events(drained["model"]) if drained["trace_start"] <= e[0] < drained["horizon"]]
    assert ex.compare_events(events, model) == []
    assert drained["dropped"] == [0] * 4 and reader.retrain_dropped() == [0] * 4

    # One check per batch and per batch read again, and the setting following the drift
    settings = check_runs(reader)
    assert reader.checks == math.ceil(len(reader.records) / BATCH) + reader.rereads
    assert reader.reread_records == BATCH * reader.rereads
    assert len(reader.retrains) == 1 + reader.checks
    steps = [later - earlier for earlier, later in zip(settings, settings[1:])]
    assert all(step <= 0 for step in steps) if multiple > 0 else all(step >= 0 for step in steps)


@pytest.mark.parametrize("multiple", UNCHECKED)
def test_without_the_check_the_drain_differs_from_the_model(harness, multiple):
    drained = drain_drifting(harness, multiple, False)
    reader = drained["reader"]
    expected = ex.model_records(drained["model"])
    wrong = [index for index, (got, want) in enumerate(zip(reader.records, expected)) if got != want]
    say(f"eye check off at {multiple} times the budget's drift: {len(reader.records)} records read, the model "
        f"stores {len(expected)}, {len(wrong)} differ, the first at record {wrong[0] if wrong else None}")
    assert drained["faults"] == []
    assert abs(drained["end"]) <= LIMIT
    assert (reader.checks, reader.rereads, len(reader.retrains)) == (0, 0, 1)
    assert len(reader.records) == len(expected) and drained["dropped"] == [0] * 4
    assert wrong, "the eye drifted past the setting, yet every record equals the model's"
