"""Training and memory rules of the self-test"""

import random
import sys

import pytest

from fake_board import FakeBoard
from holm_awg import registers as reg
from holm_awg.port import HostPort
from holm_awg import selftest
from holm_awg.selftest import (address_lines, check_bits, codeword, exposed, fault_text, find_stuck_bit, judge_run,
                               run_selftest)
from holm_awg.trace import TraceReader
from paths import ROOT

# Take the SECDED code from the bit-exact model, not from the library under test
sys.path.insert(0, str(ROOT / "model"))
from awg import secded  # noqa: E402

MINIMUM_RUN = 40
MINIMUM_MARGIN = 20
PROBE_LIMIT = 16
ALL_STUCK = {(bit, value) for bit in range(72) for value in (0, 1)}

WIDTH_RULE = "passing run narrower than 40 steps"
FIRST_RULE = "margin to the first passing setting below 20 steps"
LAST_RULE = "margin to the last passing setting below 20 steps"
NO_EDGE = "all 32 settings passed, no edge of the eye found"

# Bit pattern of the waveform check: data and check bits of words 0 to 15
BIT_PATTERN = [
    (0x0000000000000000, 0x00), (0xFFFFFFFFFFFFFFFF, 0x9F),
    (0xAAAAAAAAAAAAAAAA, 0x3A), (0x5555555555555555, 0xA5),
    (0xCCCCCCCCCCCCCCCC, 0xFC), (0x3333333333333333, 0x63),
    (0xF0F0F0F0F0F0F0F0, 0xCF), (0x0F0F0F0F0F0F0F0F, 0x50),
    (0xFF00FF00FF00FF00, 0x84), (0x00FF00FF00FF00FF, 0x1B),
    (0xFFFF0000FFFF0000, 0xAF), (0x0000FFFF0000FFFF, 0x30),
    (0xFFFFFFFF00000000, 0xF0), (0x00000000FFFFFFFF, 0x6F),
    (0x0030003000300030, 0xFF), (0xFFCFFFCFFFCFFFCF, 0x60),
]


def probe_words():
    """Words that the search may probe with: the bit pattern, then 64 words of random.Random(26)"""
    generator = random.Random(26)
    return {data for data, _ in BIT_PATTERN} | {generator.getrandbits(64) for _ in range(64)}


PROBE_WORDS = probe_words()

# Table tests: entry 0 payload, flipped bit, bits shown stuck at 0 and bits shown stuck at 1
LOW_DATA = {4, 5, 20, 21, 36, 37, 52, 53}
TABLE_TESTS = [
    (0x0000000000000000, 0, set(), set(range(1, 72))),
    (0xFFFFFFFFFFFFFFFF, 64, set(range(64)) | {65, 66, 67, 68, 71}, {69, 70}),
    (0x0030003000300030, 1, set(range(64, 72)) | LOW_DATA, set(range(64)) - LOW_DATA - {1}),
]


# Training step

@pytest.mark.parametrize("first, last, setting, broken", [
    (44, 96, 68, []),
    (56, 96, 76, []),
    (60, 96, 76, [WIDTH_RULE, FIRST_RULE]),
    (64, 96, 80, [WIDTH_RULE, FIRST_RULE, LAST_RULE]),
    (44, 96, 60, [FIRST_RULE]),
    (44, 96, 80, [LAST_RULE]),
    (0, 72, 36, []),
    (48, 124, 84, []),
    (0, 36, 16, [WIDTH_RULE, FIRST_RULE]),
    (0, 124, 60, [NO_EDGE]),
])
def test_run_judged_by_width_and_margins(first, last, setting, broken):
    judgement = judge_run(first, last, setting)
    assert (judgement.width, judgement.margin_first, judgement.margin_last) == (last - first, setting - first,
                                                                              last - setting)
    assert (judgement.first_edge_seen, judgement.last_edge_seen) == (first > 0, last < 124)
    assert judgement.problems == broken


def test_centre_rule_breaks_a_margin_only_below_the_minimum_width():
    """With the setting that training chooses, the first margin fails exactly with the width rule"""
    for first in range(0, 125, 4):
        for last in range(first, 125, 4):
            judgement = judge_run(first, last, first + 4 * ((last - first) // 8))
            problems = set(judgement.problems) - {NO_EDGE}
            narrow = last - first < MINIMUM_RUN
            assert (WIDTH_RULE in problems) == narrow
            assert (FIRST_RULE in problems) == narrow
            if LAST_RULE in problems:
                assert narrow, (first, last)


class TrainingBoard(FakeBoard):
    """Fake board whose clocks pass and whose every retrain gives one HRAM_CAPTURE value"""

    def __init__(self, capture):
        super().__init__()
        self.registers[reg.CLOCK_STATUS] = (reg.CLOCK_STATUS_PLL_A_LOCKED_MASK | reg.CLOCK_STATUS_PLL_B_LOCKED_MASK
                                            | reg.CLOCK_STATUS_WORD_PHASE_PASSED_MASK
                                            | 5 << reg.CLOCK_STATUS_STARTUP_ATTEMPTS_SHIFT)
        self.retrain_results = [capture] * 3


def capture_value(first, last, setting, done=True, failed=False, no_edge=False):
    return (failed << 31 | done << 30 | no_edge << 24 | last << 16 | first << 8 | setting)


def training_step(capture):
    board = TrainingBoard(capture)
    port = HostPort(board)
    lines = []
    report = run_selftest(port, reader=TraceReader(port), hold=1e-6, channels=[], progress=lines.append)
    print("\n".join(lines))
    return report.step("training")


def test_training_step_passes_the_usual_eye():
    step = training_step(capture_value(44, 96, 68))
    assert step.passed is True
    assert step.text.startswith("retrain passed after 1 attempt(s): passing run 44 to 96 (52 steps, minimum 40), "
                                "chosen 68, margins 24 and 28 steps (0.60 and 0.70 ns at the assumed 25 ps), "
                                "trainings ")
    assert ":" not in step.text.split("trainings ")[1]
    assert (step.figures["width"], step.figures["margin_first"], step.figures["margin_last"]) == (52, 24, 28)
    assert step.figures["first_edge_seen"] is True and step.figures["last_edge_seen"] is True


def test_training_step_gives_an_unseen_edge_as_a_lower_bound():
    step = training_step(capture_value(76, 124, 100))
    assert step.passed is True
    assert step.text.startswith("retrain passed after 1 attempt(s): passing run 76 to 124 (48 steps, minimum 40), "
                                "chosen 100, margins 24 and at least 24 steps (0.60 and at least 0.60 ns at the "
                                "assumed 25 ps), edge at 124 not seen, trainings ")
    assert step.figures["first_edge_seen"] is True and step.figures["last_edge_seen"] is False


def test_training_step_fails_a_narrow_run():
    step = training_step(capture_value(60, 96, 76))
    assert step.passed is False
    assert step.line().startswith("training  FAIL    retrain passed after 1 attempt(s): passing run 60 to 96 "
                                  "(36 steps, minimum 40), chosen 76, margins 16 and 20 steps (0.40 and 0.50 ns "
                                  "at the assumed 25 ps), trainings ")
    assert step.text.split(": ", 2)[2].split("; ") == [WIDTH_RULE, FIRST_RULE]
    assert (step.figures["width"], step.figures["margin_first"], step.figures["margin_last"]) == (36, 16, 20)


def test_training_step_fails_without_an_edge():
    step = training_step(capture_value(0, 124, 60, no_edge=True))
    assert step.passed is False
    assert step.text.endswith(": " + NO_EDGE)


def test_training_step_fails_when_no_setting_passes():
    step = training_step(capture_value(127, 127, 0, done=False, failed=True))
    assert step.passed is False
    assert step.text == "retrain failed 3 time(s), no setting passed, capture disabled"


# Memory step

def test_memory_patterns_are_those_of_the_chapter():
    assert list(selftest.BIT_PATTERN) == [data for data, _ in BIT_PATTERN]
    assert [tuple(test) for test in selftest.TABLE_TESTS] == [(data, flip) for data, flip, _, _ in TABLE_TESTS]

    # Walking ones from word 0, walking zeros to word 4095, in segments of 16 words
    ones = [0] + [1 << k for k in range(4, 12)]
    zeros = [4095 ^ 1 << k for k in range(4, 12)] + [4095]
    assert sorted(selftest.ADDRESS_SEGMENTS) == sorted(ones + [word - 15 for word in zeros])
    assert len(selftest.ADDRESS_SEGMENTS) == 18
    words = {start + offset for start in selftest.ADDRESS_SEGMENTS for offset in range(16)}
    assert {1, 2, 4, 8, 4094, 4093, 4091, 4087} <= words

    # Table walk: walking ones over 9 lines, walking zeros over 8, and 23 with 279
    entries = {0} | {1 << k for k in range(9)} | {255} | {255 ^ 1 << k for k in range(8)} | {23, 279}
    assert sorted(selftest.TABLE_PROBES) == sorted(entries) and len(selftest.TABLE_PROBES) == 21


def test_check_bits_follow_the_code_of_the_specification():
    words = [data for data, _ in BIT_PATTERN] + [0x0123456789ABCDEF, 1 << 63, 0xDEADBEEF00C0FFEE]
    for data in words:
        assert check_bits(data) == secded.encode(data) >> 64
        assert codeword(data) == secded.encode(data)
    assert [check_bits(data) for data, _ in BIT_PATTERN] == [check for _, check in BIT_PATTERN]


def test_bit_pattern_drives_every_codeword_bit_both_ways():
    shown = set()
    for data, _ in BIT_PATTERN:
        shown |= exposed(codeword(data))
    assert shown == ALL_STUCK

    # Any two data bits differ in one of words 2 to 13, so a short between them shows
    for a in range(64):
        for b in range(a + 1, 64):
            assert any((data >> a ^ data >> b) & 1 for data, _ in BIT_PATTERN[2:14]), (a, b)


@pytest.mark.parametrize("data, flip, low, high", TABLE_TESTS)
def test_table_test_shows_the_bits_of_its_row(data, flip, low, high):
    assert exposed(codeword(data), flip) == {(bit, 0) for bit in low} | {(bit, 1) for bit in high}


def test_table_tests_show_every_stuck_bit():
    shown = set()
    for data, flip, _, _ in TABLE_TESTS:
        shown |= exposed(codeword(data), flip)
    assert shown == ALL_STUCK


def stored(data, flip, bit, value):
    """Decode of a codeword written with one bit flipped by INJECT and read with one bit stuck"""
    word = secded.encode(data) ^ (0 if flip is None else 1 << flip)
    word = word & ~(1 << bit) | value << bit
    return secded.decode(word)


@pytest.mark.parametrize("bit", range(72))
def test_search_names_every_stuck_waveform_bit(bit):
    for value in (0, 1):
        def probe(data, flip):
            assert flip is None and data in PROBE_WORDS
            _, single, double = stored(data, None, bit, value)
            return single or double

        candidates, probes = find_stuck_bit(probe, ALL_STUCK)
        assert candidates == {(bit, value)}
        assert 1 <= probes <= PROBE_LIMIT


@pytest.mark.parametrize("bit", range(72))
def test_search_names_every_stuck_table_bit(bit):
    for value in (0, 1):
        flips = []

        def probe(data, flip):
            assert data in PROBE_WORDS
            flips.append(flip)
            return stored(data, flip, bit, value)[2]

        # Keep the candidates that the three tests leave, then search with a flip no candidate names
        candidates = set(ALL_STUCK)
        for data, flip, _, _ in TABLE_TESTS:
            shown = exposed(codeword(data), flip)
            candidates = candidates & shown if probe(data, flip) else candidates - shown
        assert (bit, value) in candidates
        flips.clear()
        candidates, probes = find_stuck_bit(probe, candidates, flip=True)
        assert candidates == {(bit, value)}
        assert probes <= PROBE_LIMIT and len(flips) == probes


@pytest.mark.parametrize("answer", [True, False, None])
def test_search_names_no_bit_for_a_fault_that_is_not_one_stuck_bit(answer):
    """A fault that always shows, never shows or shows more than one bit leaves no candidate"""
    candidates, probes = find_stuck_bit(lambda data, flip: answer, ALL_STUCK)
    assert candidates == set()
    assert probes >= 1


def test_address_lines_are_those_that_differ():
    assert address_lines(0, 1024) == [10]
    assert address_lines(4095, 2047) == [11]
    assert address_lines(16, 66) == [1, 4, 6]


@pytest.mark.parametrize("fault, text", [
    (dict(memory="waveform", kind="data", bit=20, value=1, words=(0, 15)),
     "channel 0 waveform memory: data bit 20 (sample 1 bit 4) stuck at 1, seen in words 0 to 15"),
    (dict(memory="waveform", kind="data", bit=63, value=0, words=(2048, 2063)),
     "channel 3 waveform memory: data bit 63 (sample 3 bit 15) stuck at 0, seen in words 2048 to 2063"),
    (dict(memory="waveform", kind="check", bit=70, value=0, words=(2048, 2063)),
     "channel 1 waveform memory: check bit 6 (codeword bit 70) stuck at 0, seen in words 2048 to 2063"),
    (dict(memory="table", kind="data", bit=8, value=1),
     "channel 2 sequence table: data bit 8 (start_word bit 3) stuck at 1"),
    (dict(memory="table", kind="data", bit=0, value=0),
     "channel 0 sequence table: data bit 0 (valid bit 0) stuck at 0"),
    (dict(memory="table", kind="data", bit=51, value=1),
     "channel 0 sequence table: data bit 51 (successor bit 8) stuck at 1"),
    (dict(memory="table", kind="data", bit=17, value=0),
     "channel 0 sequence table: data bit 17 (length_minus_one bit 0) stuck at 0"),
    (dict(memory="table", kind="check", bit=64, value=1),
     "channel 0 sequence table: check bit 0 (codeword bit 64) stuck at 1"),
    (dict(memory="waveform", kind="address", lines=[10], at=0, found=1024),
     "channel 0 waveform memory: address line 10 stuck or shorted, word 0 read back as word 1024"),
    (dict(memory="waveform", kind="address", lines=[4, 6], at=16, found=96),
     "channel 1 waveform memory: address lines 4 and 6 stuck or shorted, word 16 read back as word 96"),
    (dict(memory="table", kind="address", lines=[1, 4, 6], at=0, found=82),
     "channel 2 sequence table: address lines 1, 4 and 6 stuck or shorted, entry 0 read back as entry 82"),
    (dict(memory="waveform", kind="unnamed", count=16, words=(0, 15), probes=12),
     "channel 0 waveform memory: corrected count rose by 16 in words 0 to 15, no single stuck bit matches 12 probes"),
    (dict(memory="table", kind="unnamed", tests=[2], probes=5),
     "channel 0 sequence table: entry 0 uncorrectable in tests 2, no single stuck bit matches 5 probes"),
    (dict(memory="waveform", kind="inverted", at=5, bits=[3]),
     "channel 0 waveform memory: word 5 read back with data bit 3 inverted"),
    (dict(memory="waveform", kind="inverted", at=5, bits=[3, 17]),
     "channel 0 waveform memory: word 5 read back with data bits 3 and 17 inverted"),
    (dict(memory="waveform", kind="uncorrectable", count=2, words=(2048, 2063)),
     "channel 3 waveform memory: uncorrectable count rose by 2 in words 2048 to 2063"),
    (dict(memory="waveform", kind="missing", words=(0, 63), captured=200, expected=256),
     "channel 0 waveform memory: words 0 to 63, only 200 of 256 samples captured"),
    (dict(memory="table", kind="missing", entry=23, sample=640, found=0x0123),
     "channel 0 sequence table: entry 23 not played, sample 640 of the walk reads 0x0123"),
    (dict(memory="waveform", kind="inject", detail=["single-bit error counted 0 times, expected 1",
                                                    "STATUS shows no uncorrectable error"]),
     "channel 1 waveform memory: INJECT single-bit error counted 0 times, expected 1; "
     "STATUS shows no uncorrectable error"),
    (dict(memory="waveform", kind="error", detail="clock does not run"),
     "channel 2 clock does not run"),
])
def test_fault_texts_name_channel_memory_and_bit(fault, text):
    channel = int(text.split()[1])
    assert fault_text(channel, fault) == text
