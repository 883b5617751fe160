# Case runner

import os
import pathlib
import subprocess
import sys

from conftest import MODEL

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "model_example.json"


def run_example(outdir):
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    subprocess.run([sys.executable, "-m", "awg.expect", str(CASE), str(outdir)], check=True,
                   env=environment, capture_output=True)
    return {path.name: path.read_text().splitlines() for path in outdir.iterdir()}


def test_example_case(tmp_path):
    files = run_example(tmp_path)
    assert files["case.txt"] == ["600 0 1 0 0000 0000 0"]
    for c in range(4):
        assert len(files[f"channel{c}_stream.txt"]) == 600
        assert len(files[f"channel{c}_wave.hex"]) == 4096
        assert len(files[f"channel{c}_table.hex"]) == 280
    assert len(files["dac0_lanes.txt"]) == len(files["dac1_lanes.txt"]) == 1200

    # Channel 0 starts in W[7] with sample 0 marked, then 200, 400 and 600
    assert files["channel0_stream.txt"][6].split()[0] == "0000000000000000"
    assert files["channel0_stream.txt"][7].split()[0] == "0258019000c80001"

    # Loops of 65 and 66 samples, branches taken at e - 4 and a table error on channel 1
    channel0 = [line for line in files["events.txt"] if line.split()[1] == "0"]
    assert channel0 == [
        "7 0 0 0 0 0 0", "23 0 1 0 1 1 0", "39 0 1 0 2 1 0", "55 0 2 1 3 1 0", "72 0 1 1 1 2 0",
        "88 0 2 0 3 2 0", "105 0 1 0 0 1 0", "121 0 1 0 1 1 0", "137 0 2 1 2 1 0", "154 0 4 3 0 2 0",
        "179 0 1 3 0 0 0", "204 0 4 4 0 0 1", "220 0 5 4 0 0 0",
    ]

    # Both conditions start channel 1 and meet jump and branch at 100, so condition 0 jumps
    channel1 = [line for line in files["events.txt"] if line.split()[1] == "1"]
    assert channel1[0] == "4 1 0 0 0 0 0"
    assert channel1[-2:] == ["104 1 3 1 0 0 0", "121 1 6 2 2 0 0"]

    # Condition 1 at 155 falls in the window of condition 0 at 150
    assert files["channel0_triggers.txt"] == ["3 1", "10 0", "150 1", "300 1"]
    assert files["channel0_triggers_1.txt"] == ["155 0", "185 1"]
    assert files["channel1_triggers_1.txt"] == ["0 1", "100 1"]
    assert files["channel2_triggers_1.txt"] == []
    assert files["channels.txt"][0] == "0 0000 16 00000000 6 3 1 0 20"
    assert files["channels.txt"][1] == "1 0100 40 00000000 0 0 1 1 100"
    assert files["channels.txt"][2] == "2 0000 16 00010000 0 0 0 0 16"
    assert files["channel1_inject.txt"] == ["1 2 000000000000000060"]
    assert files["trace.txt"][:4] == ["a0000000 1", "20000004 1", "80000000 1", "00000007 1"]
    assert files["trace.txt"][-2:] == ["100810cc 1", "140800dc 1"]


def test_entry_outside_table_refused(tmp_path):
    case = tmp_path / "case.json"
    case.write_text('{"cycles": 40, "channels": [{"channel": 0, "table": [{"entry": 280, "length": 64}]}]}')
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    result = subprocess.run([sys.executable, "-m", "awg.expect", str(case), str(tmp_path / "out")],
                            env=environment, capture_output=True, text=True)
    assert result.returncode != 0
    assert "entry 280 is outside the table of 280 entries" in result.stderr


def test_unknown_key_refused(tmp_path):
    case = tmp_path / "case.json"
    case.write_text('{"cycles": 40, "channels": [{"channel": 0, "trigers": [0]}]}')
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    result = subprocess.run([sys.executable, "-m", "awg.expect", str(case), str(tmp_path / "out")],
                            env=environment, capture_output=True, text=True)
    assert result.returncode != 0
    assert "unknown keys in channel: ['trigers']" in result.stderr
