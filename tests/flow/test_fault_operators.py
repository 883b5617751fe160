"""Planted-fault operators and check results"""

import importlib.util
import pathlib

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
