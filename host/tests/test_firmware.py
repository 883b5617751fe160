"""Firmware example of the user guide, on the C library's subsystem layer, against the Python library"""

import shutil
import subprocess

from holm_awg.channels import Entry, pack_samples, split_payloads
from paths import HOST, ROOT


def test_firmware_example_writes_what_the_library_writes(tmp_path):
    # A missing compiler fails the check, it never skips it
    compiler = shutil.which("gcc")
    assert compiler, "gcc is needed to compile the firmware example"
    program = tmp_path / "firmware"
    subprocess.run([compiler, "-std=c99", "-Wall", "-Werror", "-I", str(HOST / "include"), "-I", str(HOST / "c/include"),
                    str(HOST / "examples/firmware_example.c"), str(HOST / "c/src/awg.c"),
                    str(ROOT / "host/tests/firmware_harness.c"), "-o", str(program)], check=True)
    log = subprocess.run([str(program)], capture_output=True, text=True, check=True).stdout.splitlines()

    ramp = [-8192 + 256 * i for i in range(65)]
    expected = [f"W {0x012000 + i:06x} {word:08x}" for i, word in enumerate(split_payloads(pack_samples(ramp)))]
    low, high = split_payloads([Entry(start_word=0, length=65, passes=0).pack()])
    expected += [f"W 010400 {low:08x}", f"W 010401 {high:08x}", "W 010004 00001001",
                 "W 010002 000000e0", "W 010000 00000001", "R 010001", "R 010003",
                 "W 000003 00000001", "W 000004 00000001", "result 0"]
    assert log == expected
