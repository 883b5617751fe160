#!/usr/bin/env python3
"""Build the co-simulation harness

Usage: python3 tb/cosim/build.py [--output DIR] [--rtl-root DIR]
"""

import argparse
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFAULT_OUTPUT = ROOT / "build" / "cosim" / "model"
BINARY = "Vcosim_tb"

# Take the file lists and Verilator flags of the top-level testbench
sys.path.insert(0, str(ROOT / "tb"))
import run  # noqa: E402

HARNESS_FILES = [
    "tb/awg_tb_pkg.sv",
    "tb/hyperram_model.sv",
    "tb/usb_bridge_model.sv",
    "tb/dac_board_model.sv",
    "tb/cosim/cosim_tb.sv",
]
PIPE_SOURCE = "tb/cosim/cosim_pipe.cpp"


def log(message):
    print(f"cosim build: {message}", flush=True)


def verilator_flags():
    flags = list(run.VERILATOR_FLAGS)
    flags[flags.index("--top-module") + 1] = "cosim_tb"
    return flags


def sources(rtl_root=ROOT):
    return run.design_files(rtl_root) + run.primitive_files() + [str(ROOT / f) for f in HARNESS_FILES]


def fingerprint(files, flags):
    digest = hashlib.sha256(" ".join(flags).encode())
    for name in files:
        digest.update(name.encode())
        digest.update(pathlib.Path(name).read_bytes())
    return digest.hexdigest()


def build(output=DEFAULT_OUTPUT, force=False, rtl_root=ROOT):
    """Build the harness into output unless an identical build is there, and return the binary.

    rtl_root is a folder holding an rtl/ tree, a planted copy for example,
    whose files replace those of the repository.
    """
    rtl_root = pathlib.Path(rtl_root)
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} not found")
    output = pathlib.Path(output)
    files = sources(rtl_root) + [str(ROOT / PIPE_SOURCE)]
    missing = [f for f in files if not pathlib.Path(f).exists()]
    if missing:
        raise RuntimeError(f"missing sources: {' '.join(missing)}")
    flags = verilator_flags()
    stamp = output / "sources.sha256"
    digest = fingerprint(files, flags)
    binary = output / BINARY
    if not force and binary.exists() and stamp.exists() and stamp.read_text().strip() == digest:
        log(f"up to date in {output}")
        return binary

    # Point the bridge model at the data pads of this harness
    output.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *flags, "-Mdir", str(output), "-o", BINARY,
               "+define+USB_BRIDGE_FPGA_DRIVE=~cosim_tb.dut.usb_data_release",
               *sources(rtl_root), str(ROOT / PIPE_SOURCE)]
    log(f"verilator, {len(files)} files, into {output}")
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (output / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error:" in line]
        raise RuntimeError("verilator build failed: " + "; ".join(errors[:5] or ["see build.log"]))
    stamp.write_text(digest + "\n")
    log(f"done in {time.time() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Build the co-simulation harness")
    parser.add_argument("--output", default=os.environ.get("COSIM_BUILD", str(DEFAULT_OUTPUT)))
    parser.add_argument("--force", action="store_true", help="rebuild even when the sources are unchanged")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder whose rtl/ tree is built instead of the repository's")
    arguments = parser.parse_args()
    try:
        binary = build(pathlib.Path(arguments.output).resolve(), arguments.force,
                       pathlib.Path(arguments.rtl_root).resolve())
    except RuntimeError as error:
        print(f"cosim build: FAIL {error}", flush=True)
        return 1
    print(f"cosim build: {binary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
