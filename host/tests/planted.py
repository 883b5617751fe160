"""Planted faults in copies of the host library"""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HOST = Path(__file__).resolve().parents[1]

# File, text to replace and its replacement, one fault each
PLANTS = [
    ("holm_awg/frames.py", "def crc16(data, crc=0xFFFF):", "def crc16(data, crc=0x0000):"),
    ("holm_awg/frames.py", 'address.to_bytes(3, "little")', 'address.to_bytes(3, "big")'),
    ("holm_awg/frames.py", "and length_byte == 0:", "and length_byte == 0xFF:"),
    ("holm_awg/port.py", "if response.tag != tag or response.opcode != opcode:", "if response.opcode != opcode:"),
    ("holm_awg/port.py", "(address + offset) & ADDRESS_MASK)\n            if len", "address)\n            if len"),
    ("holm_awg/records.py", "ecc=(word >> 13) & 0x3", "ecc=(word >> 14) & 0x3"),
    ("holm_awg/records.py", "condition=(word >> 12) & 0x1", "condition=(word >> 11) & 0x1"),
    ("holm_awg/records.py", "if upper is None:", "if upper is None and False:"),
    ("holm_awg/channels.py", "words += [payload & 0xFFFFFFFF, payload >> 32]",
     "words += [payload >> 32, payload & 0xFFFFFFFF]"),
    ("holm_awg/channels.py", 'length_minus_one=self.length - 1', 'length_minus_one=self.length'),
    ("holm_awg/channels.py", "            if status & reg.CHANNEL_STATUS_REFUSED_MASK:\n", "            if False:\n"),
    ("holm_awg/channels.py", "repeated = self.port.frames_resent != resent", "repeated = False"),
    ("holm_awg/status.py", 'number = value >> item["lsb"]', 'number = value >> item["msb"]'),
    ("holm_awg/trace.py", 'if status["ring_reset"] or status["read_timeout"]:\n            self.resynchronize()\n'
     '            return False', 'if status["ring_reset"]:\n            self.resynchronize()\n            return False'),
    ("holm_awg/trace.py", "kept, self.pending = self.pending[:made], self.pending[made:]",
     "kept, self.pending = self.pending, []"),
    ("holm_awg/port.py", "min(count, MAX_RECORDS), attempts=1)", "min(count, MAX_RECORDS))"),
    ("holm_awg/window.py", "markers += [flags >> bit & 1 for bit in range(ENTRY_SAMPLES)]",
     "markers += [flags >> (7 - bit) & 1 for bit in range(ENTRY_SAMPLES)]"),
    ("holm_awg/device.py", "ftdi.set_bitmode(0xFF, ftdi.BitMode.SYNCFF)", "ftdi.set_bitmode(0xFF, ftdi.BitMode.RESET)"),
    ("holm_awg/sequence.py", "samples[index] |= 1", "samples[index] |= 0"),
    ("holm_awg/sequence.py", "table = {index: 0 for index in range(reg.TABLE_DEPTH)}", "table = {}"),
    ("holm_awg/procedures.py", "def retrain(reader, attempts=RETRAIN_ATTEMPTS, drains=4):",
     "def retrain(reader, attempts=2, drains=4):"),
    ("holm_awg/procedures.py", "    flushed = port.flush()\n", "    flushed = 0\n"),
    ("holm_awg/procedures.py", 'elif result.capture["trainings"] != (count + 1) % COUNT_MODULO:',
     'elif False:'),
    ("holm_awg/procedures.py", "command = reg.HRAM_RETRAIN_START_MASK | count << reg.HRAM_RETRAIN_TRAININGS_SHIFT",
     "command = reg.HRAM_RETRAIN_START_MASK"),
    ("holm_awg/cli.py", "reader.decoder.origin = args.origin", "reader.decoder.origin = 0"),
    ("c/src/awg.c", "awg_status status = awg_register_write(awg, address, (uint32_t)payload);\n    if (status == AWG_OK)\n        status = awg_register_write(awg, address + 1u, (uint32_t)(payload >> 32));",
     "awg_status status = awg_register_write(awg, address + 1u, (uint32_t)(payload >> 32));\n    if (status == AWG_OK)\n        status = awg_register_write(awg, address, (uint32_t)payload);"),
    ("holm_awg/trace.py", 'capture["first_setting"] + self.margin <= setting', 'capture["first_setting"] <= setting'),
    ("holm_awg/trace.py", "            if not self.check_eye():", "            if False:"),
    ("holm_awg/trace.py", "self.unchecked += len(self.records) - first", "self.unchecked += 0"),
    ("holm_awg/trace.py", '                self.setting = self.wait_training()["setting"]', "                self.wait_training()"),
]


def run_tests(host):
    return subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider", str(HOST / "tests")],
                          env=dict(os.environ, HOLM_AWG_HOST=str(host)), capture_output=True, text=True)


def main():
    # A plant is only caught if the same tests pass on the clean library
    clean = run_tests(HOST)
    if clean.returncode != 0:
        print(clean.stdout[-2000:])
        print("the tests fail on the clean library, so no plant can be judged")
        print(f"0 passed, {len(PLANTS)} failed")
        return 1

    caught = missed = 0
    with tempfile.TemporaryDirectory(prefix="host_planted_") as scratch:
        for number, (name, old, new) in enumerate(PLANTS, 1):
            copy = Path(scratch) / f"plant{number}"
            shutil.copytree(HOST, copy, ignore=shutil.ignore_patterns("tests", "__pycache__"))
            path = copy / name
            text = path.read_text()
            if text.count(old) != 1 or old == new:
                print(f"plant {number}: FAIL, {name} does not hold the planted text exactly once or the plant changes nothing")
                missed += 1
                continue
            path.write_text(text.replace(old, new))
            result = run_tests(copy)
            failing = [line.split(" ")[1] for line in result.stdout.splitlines() if line.startswith("FAILED ")]
            if result.returncode == 1 and failing:
                caught += 1
                print(f"plant {number}: caught in {name} by {failing[0]}")
            else:
                missed += 1
                print(f"plant {number}: FAIL, not caught in {name} (pytest exit {result.returncode})")
    print(f"{caught} passed, {missed} failed")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
