"""Planted-fault operators and check results"""

import importlib.util
import pathlib

import pytest

SCRIPTS = pathlib.Path(__file__).resolve().parent.parent.parent / "scripts"


def faults_module():
    spec = importlib.util.spec_from_file_location("faults", SCRIPTS / "faults.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_delete_statement_keeps_an_attributed_declaration():
    # Deleting the declaration leaves its uses undeclared, so the copy would not build
    line = '  (* async_reg = "true" *) logic ready_sync;'
    assert faults_module().delete_statement(line) == []


def test_delete_statement_removes_an_attributed_statement_whole():
    faults = faults_module()
    line = '  (* keep *) assign ready = valid;'
    sites = faults.delete_statement(line)
    assert sites == [(0, line.strip(), "")]
    assert faults.apply(line, "delete_statement", 0, line.strip()) == ""


def test_a_timed_out_check_is_undecided(tmp_path):
    # A copy whose check runs past the limit is neither caught nor missed
    faults = faults_module()
    faults.CHECKS = {"slow": ["sleep", "5"], "fails": ["false"]}
    faults.CHECK_TIMEOUT = 1
    results = faults.run_checks(tmp_path, ["slow", "fails"])
    assert results["slow"][0] is None
    assert results["fails"][0] is False


def test_a_short_run_without_a_verdict_is_undecided():
    faults = faults_module()
    assert faults.verdict("tb-short", 0, "95 passed, 0 failed") is True
    assert faults.verdict("tb-short", 1, "stop: holdoff failed\n94 passed, 1 failed") is False
    assert faults.verdict("tb-short", faults.UNDECIDED_EXIT, "undecided: 1 cases\n94 passed, 1 failed") is None
    assert faults.verdict("tb-short", 1, "Traceback (most recent call last):") is None
    assert faults.verdict("lint-fpga", 2, "") is False


# Fault check on a small tree

LPF = 'FREQUENCY NET "clk_core" 40 MHz;\nFREQUENCY NET "clk_word" 80 MHz;\n'
ROW = {"id": "5", "seed": "1", "group": "constraints", "file": "constraints/awg.lpf", "number": "1",
       "line": 'FREQUENCY NET "clk_core" 40 MHz;', "operator": "change_frequency", "occurrence": "0",
       "target": 'FREQUENCY NET "clk_core" 40', "replacement": 'FREQUENCY NET "clk_core" 41',
       "status": "active", "note": ""}

# Fails when the core clock is no longer 40 MHz, and notes its own run
CLOCK_CHECK = ["sh", "-c", 'echo clock >> order.txt; grep -q "clk_core\\" 40 MHz" constraints/awg.lpf']


def short_run(case):
    """A stand-in short run that notes its arguments and fails in the given case"""
    return ["sh", "-c", f'echo short "$@" >> order.txt; echo "stop: {case} failed"; echo "0 passed, 1 failed"; exit 1',
            "sh"]


@pytest.fixture
def small_tree(tmp_path):
    faults = faults_module()
    root = tmp_path / "tree"
    (root / "constraints").mkdir(parents=True)
    (root / "tests").mkdir()
    (root / "constraints" / "awg.lpf").write_text(LPF)
    faults.ROOT = root
    faults.TABLE = root / "tests" / "faults.csv"
    faults.CAUGHT = root / "tests" / "faults_caught.csv"
    faults.WORK = tmp_path / "work"
    faults.write_table([ROW])
    return faults


def check_arguments(**settings):
    arguments = {"rows": "", "jobs": 1, "baseline_passed": "", "record": False}
    arguments.update(settings)
    return type("Arguments", (), arguments)


def test_an_uncaught_fault_fails_the_check(small_tree, capsys):
    faults = small_tree
    faults.CHECKS = {"blind": ["true"]}
    faults.LAST_CHECKS = {}
    assert faults.check(check_arguments()) == 1
    output = capsys.readouterr().out
    assert "FAIL fault 5" in output and "not caught by blind" in output
    assert "checks: 0 passed, 1 failed" in output


def test_a_caught_fault_passes_and_its_catcher_is_recorded(small_tree, capsys):
    faults = small_tree
    faults.CHECKS = {"blind": ["true"], "clock": CLOCK_CHECK}
    faults.LAST_CHECKS = {}
    assert faults.check(check_arguments(record=True)) == 0
    assert "PASS fault 5" in capsys.readouterr().out
    assert faults.read_caught() == {"5": ("clock", "")}


def test_the_recorded_catcher_runs_first(small_tree):
    faults = small_tree
    faults.write_caught(faults.CAUGHT, {"5": ("clock", "")})
    faults.CHECKS = {"blind": ["sh", "-c", "echo blind >> order.txt"], "clock": CLOCK_CHECK}
    faults.LAST_CHECKS = {}
    assert faults.check(check_arguments()) == 0
    assert (faults.WORK / "fault5" / "order.txt").read_text().split() == ["clock"]


def test_the_recorded_case_goes_first_in_the_short_run(small_tree, capsys):
    faults = small_tree
    faults.write_caught(faults.CAUGHT, {"5": ("tb-short", "holdoff")})
    faults.CHECKS = {"clock": CLOCK_CHECK}
    faults.LAST_CHECKS = {"tb-short": short_run("burst_256")}
    assert faults.check(check_arguments(baseline_passed="tb-short")) == 0
    assert (faults.WORK / "fault5" / "order.txt").read_text().splitlines() == ["short --first holdoff"]
    output = capsys.readouterr().out
    assert "caught by tb-short (burst_256), which the recorded tb-short holdoff did not" in output
    assert "the catchers of faults 5 are new or differ" in output
    assert faults.read_caught() == {"5": ("tb-short", "holdoff")}
    assert "5,tb-short,burst_256" in (faults.WORK / "faults_caught.csv").read_text()


def test_an_undecided_short_run_is_no_catch(small_tree, capsys):
    faults = small_tree
    faults.write_caught(faults.CAUGHT, {"5": ("tb-short", "holdoff")})
    faults.CHECKS = {"clock": CLOCK_CHECK}
    faults.LAST_CHECKS = {"tb-short": ["sh", "-c", f'echo "0 passed, 1 failed"; exit {faults.UNDECIDED_EXIT}']}
    assert faults.check(check_arguments(baseline_passed="tb-short")) == 1
    assert "tb-short could not decide" in capsys.readouterr().out
