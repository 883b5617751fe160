# Planted faults that the tests must catch

import os
import shutil
import subprocess
import sys

import pytest

from conftest import MODEL

HERE = os.path.dirname(os.path.abspath(__file__))

# File, original text, planted fault, tests that must fail
MUTANTS = [
    ("constants.py", "TRIGGER_CUT_DELAY = 4", "TRIGGER_CUT_DELAY = 3", "test_playback.py"),
    ("sequencer.py", "self.advance(cut - 1)", "self.advance(cut - 4)", "test_playback.py"),
    ("sequencer.py", "taken[-1][0] >= holdoffs[k]", "taken[-1][0] >= holdoffs[0]", "test_conditions.py"),
    ("sequencer.py", "min(jumps)", "max(jumps)", "test_conditions.py"),
    ("sequencer.py", "elif branches and self.branch is None:", "elif branches:", "test_conditions.py"),
    ("interpolator.py", "(1 << (SCALE_BITS - 1))", "(1 << (SCALE_BITS - 2))", "test_interpolator.py"),
    ("trace.py", "LOW_BITS = 12", "LOW_BITS = 13", "test_trace.py"),
    ("trace.py", "if lost:\n            pending = [True] * channels",
     "if lost:\n            pending[channel] = True", "test_trace.py"),
]


@pytest.mark.parametrize("mutant", MUTANTS, ids=[m[2] for m in MUTANTS])
def test_mutant_is_caught(mutant, tmp_path):
    name, original, fault, tests = mutant
    shutil.copytree(MODEL / "awg", tmp_path / "awg", ignore=shutil.ignore_patterns("__pycache__"))
    source = tmp_path / "awg" / name
    text = source.read_text()
    assert text.count(original) == 1, f"{original!r} not found once in {name}"
    source.write_text(text.replace(original, fault))

    environment = dict(os.environ, AWG_MODEL_PATH=str(tmp_path))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider",
                             os.path.join(HERE, tests)], env=environment, capture_output=True, text=True)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr
    print(f"{fault}: {summary}")
    assert result.returncode == 1 and "failed" in summary, summary
