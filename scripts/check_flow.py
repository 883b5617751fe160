#!/usr/bin/env python3
"""Flow settings check."""

import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package CABGA756", "--speed 8"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--out-of-context", "--freq",
             "--ignore-rel-clk", "--ignore-loops", "--force", "-f", "--no-tmdriv"]

errors = []
passed = 0


def require(name, condition, message):
    global passed
    if condition:
        passed += 1
    else:
        errors.append(f"{name}: {message}")


def options(command):
    words = shlex.split(command)
    return words, " ".join(words)


# Expand the flow without running it
print("flow: expanding make synth pack pnr")
result = subprocess.run(["make", "-s", "-n", "-B", "synth", "pack", "pnr", "SEED=1"],
                        cwd=ROOT, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    sys.exit("flow: FAIL make -n did not expand the flow")
commands = [re.sub(r"^timeout \S+ ", "", line.strip()) for line in result.stdout.replace("\\\n", " ").splitlines()]

yosys = [line for line in commands if line.startswith("yosys ")]
pack = [line for line in commands if line.startswith("nextpnr-ecp5 ") and "--pack-only" in line]
route = [line for line in commands if line.startswith("nextpnr-ecp5 ") and "--pack-only" not in line]
ecppack = [line for line in commands if line.startswith("ecppack ")]

# Check synthesis
require("synth", len(yosys) == 1, f"expected one yosys command, found {len(yosys)}")
for command in yosys:
    words, text = options(command)
    script = words[words.index("-p") + 1] if "-p" in words else ""
    steps = [" ".join(step.split()) for step in script.split(";")]
    read = [step for step in steps if step.startswith("read_slang ")]
    synth = [step for step in steps if step.startswith("synth_ecp5 ")]
    require("synth", len(read) == 1 and read[0].startswith("read_slang ")
            and read[0].endswith(" -f rtl/core/files.f -f rtl/fpga/files.f --top awg_top"),
            f"read step is {read}")
    extra = read[0].split()[1:-6] if read else []
    require("synth", len(extra) == 4 and extra[0] == "-v" and extra[1].endswith("/lattice/cells_bb_ecp5.v")
            and extra[2:] == ["-v", "rtl/fpga/io_cells_bb.v"],
            "read step reads something besides the primitive libraries and the file lists")
    require("synth", len(synth) == 1, "no single synth_ecp5 step")
    for step in synth:
        for option in ["-nowidelut", "-top awg_top", "-json"]:
            require("synth", f" {option}" in f" {step} ", f"synth_ecp5 lacks {option}")
    require("synth", "-m slang" not in text, "loads a slang plug-in, read_slang is built in")

# Check packing and place and route
for name, group, extra in [("pack", pack, ["--pack-only"]),
                           ("pnr", route, ["--pre-place constraints/shell_place.py",
                                           "--pre-place constraints/floorplan.py", "--placer static",
                                           "--seed 1", "--threads 1", "--write", "--report",
                                           "--textcfg"])]:
    require(name, len(group) == 1, f"expected one nextpnr-ecp5 command, found {len(group)}")
    for command in group:
        words, text = options(command.split(" || ")[0])
        for option in DEVICE + ["--lpf constraints/awg.lpf"] + extra:
            require(name, f" {option} " in f" {text} ", f"lacks {option}")
        for option in FORBIDDEN:
            require(name, option not in words, f"uses {option}")

require("bitstream", len(ecppack) == 1 and ".config" in ecppack[0], "no ecppack step on the routed config")

for error in errors:
    print(f"flow: FAIL {error}")
print(f"flow: {passed} rules met, {len(errors)} broken")
sys.exit(1 if errors else 0)
