# HyperRAM timing check self-tests

import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_hram_timing.py"

GOOD_LOG = """Info: Max frequency for clock '$glbnet$clk_hram': 160.38 MHz (PASS at 133.33 MHz)
Info: Max delay negedge hram.phy.rwds_clock -> posedge $glbnet$clk_hram   : 1.42 ns
Info: Max delay posedge $glbnet$clk_hram    -> negedge hram.phy.rwds_clock: 2.58 ns
Info: Max delay posedge $glbnet$clk_hram    -> negedge $glbnet$clk_hram_90: 3.28 ns
Info: Max delay posedge $glbnet$clk_hram_90 -> <async>                    : 3.48 ns
Info: Max delay posedge $glbnet$clk_hram    -> <async>                    : 2.00 ns
"""


def cell(kind, connections, directions, parameters=None):
    return {"type": kind, "parameters": parameters or {}, "connections": connections, "port_directions": directions}


# A run in the names of the routed controller on its pins, with the figures of seed 1 of that run
def good_run():
    fmax = {"$glbnet$clk_hram": {"achieved": 160.4, "constraint": 133.33},
            "$glbnet$clk_hram_90": {"achieved": 304.9, "constraint": 133.33},
            "hram.phy.rwds_clock": {"achieved": 326.8, "constraint": 133.33}}
    cells = {
        "hram_rwds$tr_io$IOL": cell("IOLOGIC", {"INDD": [10]}, {"INDD": "output"},
                                    {"DELAY.DEL_VALUE": format(64, "032b")}),
        "hram.phy.delay_loadn_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": [20]}, {"Q": "output"}),
        "hram.phy.delay_step_TRELLIS_FF_Q": cell("TRELLIS_FF", {"Q": [21]}, {"Q": "output"}),
        "$PACKER_GND": cell("TRELLIS_COMB", {"F": [22]}, {"F": "output"}),
    }
    netnames = {"hram.phy.delay_loadn": {"bits": [20]}, "hram.phy.delay_step": {"bits": [21]},
                "$PACKER_GND_NET": {"bits": [22]}}
    endpoints = {"LOADN": [], "MOVE": []}
    delays = {"hram.phy.rwds_delayed": {"driver": ["hram_rwds$tr_io$IOL", "INDD"],
                                        "users": [["hram.phy.rwds_buffer", "CLKI", 1.378]]}}
    for bit in range(8):
        name = f"hram_dq[{bit}]$tr_io$IOL"
        cells[name] = cell("IOLOGIC", {"IOLDO": [30 + bit], "TXDATA0": [40 + bit], "TXDATA1": [50 + bit],
                                       "INDD": [60 + bit], "LOADN": [20], "MOVE": [21], "DIRECTION": [22]},
                           {"IOLDO": "output", "TXDATA0": "input", "TXDATA1": "input", "INDD": "output",
                            "LOADN": "input", "MOVE": "input", "DIRECTION": "input"},
                           {"DELAY.DEL_VALUE": format(0, "032b")})
        for port in endpoints:
            endpoints[port].append({"cell": name, "port": port, "event": "posedge $glbnet$clk_hram_90",
                                    "delay": [1.2, 1.3 + 0.02 * bit]})
        slice_name = f"hram.phy.slot_RAMW_SLICE_{bit}"
        route = 0.438 + 0.09 * bit
        delays[f"hram.phy.dq_in[{bit}]"] = {"driver": [name, "INDD"],
                                             "users": [[f"hram.phy.rise_byte_TRELLIS_FF_Q_{bit}", "M", route],
                                                       [slice_name, "WD0", route + 0.05]]}
        delays[f"{slice_name}$conn$WDO0"] = {"driver": [slice_name, "WDO0"],
                                             "users": [[f"hram.phy.slot_{bit}", "WD0", 0.1]]}
    report = {"fmax": fmax, "critical_paths": [], "utilization": {},
              "detailed_net_timings": [
                  {"net": "hram.phy.delay_loadn", "driver": "hram.phy.delay_loadn_TRELLIS_FF_Q", "port": "Q",
                   "event": "posedge $glbnet$clk_hram", "sources": [], "endpoints": endpoints["LOADN"]},
                  {"net": "hram.phy.delay_step", "driver": "hram.phy.delay_step_TRELLIS_FF_Q", "port": "Q",
                   "event": "posedge $glbnet$clk_hram", "sources": [], "endpoints": endpoints["MOVE"]}]}
    netlist = {"modules": {"top": {"cells": cells, "netnames": netnames}}}
    return report, delays, netlist


def run_check(tmp_path, report, delays, netlist, log=GOOD_LOG):
    for name, content in (("report.json", report), ("delays.json", delays), ("routed.json", netlist)):
        (tmp_path / name).write_text(json.dumps(content))
    (tmp_path / "nextpnr.log").write_text(log)
    result = subprocess.run([sys.executable, str(CHECK), "--report", str(tmp_path / "report.json"),
                             "--delays", str(tmp_path / "delays.json"), "--netlist", str(tmp_path / "routed.json"),
                             "--log", str(tmp_path / "nextpnr.log")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_passes_on_a_good_run(tmp_path):
    code, output = run_check(tmp_path, *good_run())
    assert code == 0 and "16 passed, 0 failed" in output, output
    assert "step 25.0 ps, G 1.0 ns: settings 0 to 72 pass, trained 36" in output, output
    for step in ("17.5", "25.0", "32.5"):
        assert f"covered G, step {step} ps" in output, output


def late_rwds(run):
    run[1]["hram.phy.rwds_delayed"]["users"][0][2] += 3.0


def logic_on_loadn(run):
    run[2]["modules"]["top"]["cells"]["hram.phy.delay_loadn_TRELLIS_FF_Q"]["type"] = "TRELLIS_COMB"


def split_move(run):
    run[2]["modules"]["top"]["cells"]["hram_dq[5]$tr_io$IOL"]["connections"]["MOVE"] = [23]


def direction_from_flop(run):
    run[2]["modules"]["top"]["cells"]["hram_dq[0]$tr_io$IOL"]["connections"]["DIRECTION"] = [21]


def no_output_register(run):
    del run[2]["modules"]["top"]["cells"]["hram_dq[2]$tr_io$IOL"]["connections"]["IOLDO"]


def slow_control(run):
    run[0]["detailed_net_timings"][1]["endpoints"][3]["delay"] = [10.5, 10.6]


def no_rwds_delay(run):
    del run[2]["modules"]["top"]["cells"]["hram_rwds$tr_io$IOL"]


@pytest.mark.parametrize("spoil, message", [
    (late_rwds, "covered G, step 25.0 ps: -3.059 to 0.627 ns, bound 1 to 2.5 ns"),
    (logic_on_loadn, "DQ LOADN: hram.phy.delay_loadn from TRELLIS_COMB"),
    (split_move, "DQ MOVE: 2 nets"),
    (direction_from_flop, "DQ DIRECTION: 2 nets"),
    (no_output_register, "DQ delay cells with ODDRX1F in their IOLOGIC: 7 of 8"),
    (slow_control, "DQ delay controls to the IOLOGIC: 10.60 ns"),
    (no_rwds_delay, "no IOLOGIC with an input delay at pad hram_rwds"),
])
def test_fails_on_a_spoiled_run(tmp_path, spoil, message):
    run = list(copy.deepcopy(good_run()))
    spoil(run)
    code, output = run_check(tmp_path, *run)
    assert code == 1 and f"FAIL {message}" in output, output


def test_fails_on_a_missing_crossing(tmp_path):
    log = GOOD_LOG.replace("Info: Max delay posedge $glbnet$clk_hram    -> <async>                    : 2.00 ns\n", "")
    code, output = run_check(tmp_path, *good_run(), log=log)
    assert code == 1 and "FAIL CS# and RESET# to the pads: missing" in output, output
