"""Testbench runner order, stop and wall-clock limit"""

import importlib.util
import pathlib
import threading
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def runner():
    spec = importlib.util.spec_from_file_location("run", ROOT / "tb" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def simulator(tmp_path, body):
    path = tmp_path / "simulator"
    path.write_text(f"#!/bin/sh\n{body}\n")
    path.chmod(0o755)
    return path


def test_first_cases_then_long_cases_then_by_name():
    run = runner()
    paths = [pathlib.Path(f"{name}.json") for name in ("branch_deadline", "usb_clock_stop_drift", "holdoff",
                                                       "reg_usb_reset_mid_request", "burst_256")]
    leading, others = run.schedule(paths, ["holdoff"])
    assert [p.stem for p in leading] == ["holdoff"]
    assert [p.stem for p in others] == ["reg_usb_reset_mid_request", "usb_clock_stop_drift", "branch_deadline",
                                        "burst_256"]


def test_long_cases_are_short_cases():
    run = runner()
    short = {p.stem for p in run.select_cases([], False)}
    assert set(run.LONG_CASES) <= short, set(run.LONG_CASES) - short


def test_a_simulation_past_the_wall_clock_limit_is_undecided(tmp_path):
    run = runner()
    with pytest.raises(run.Undecided):
        run.run_simulation(simulator(tmp_path, "exec sleep 30"), tmp_path, 100, 1)
    assert "wall-clock limit of 1 s reached" in (tmp_path / "sim.log").read_text()


def test_a_simulation_ends_with_its_verdict(tmp_path):
    run = runner()
    output = run.run_simulation(simulator(tmp_path, 'echo "PASS case $1"'), tmp_path, 100, 10)
    assert run.verdict(output, "case")[0] is True


def test_a_stop_ends_the_running_simulation(tmp_path):
    run = runner()
    threading.Timer(1, run.stop_running).start()
    started = time.monotonic()
    with pytest.raises(run.Stopped):
        run.run_simulation(simulator(tmp_path, "exec sleep 30"), tmp_path, 100, 60)
    assert time.monotonic() - started < 10
    with pytest.raises(run.Stopped):
        run.run_simulation(simulator(tmp_path, 'echo "PASS case"'), tmp_path, 100, 10)
