"""Self-test checks and the retrains of a long drain"""

import pytest

from fake_ring import HRAM_RETRAIN, FakeRing
from holm_awg import registers as reg
from holm_awg.port import HostPort
from holm_awg.procedures import recover_after_unplug, retrain
from holm_awg.selftest import STEPS, align, check_dac_words, run_selftest
from holm_awg.trace import TraceReader, TrainingFailed


class Registers:
    """Register port with a wrong SHELL_ID, so that the link step fails"""

    def __init__(self, values):
        self.values = dict(values)
        self.frames_resent = 0

    def read_word(self, address, check=True):
        return self.values.get(address, 0)

    def write_word(self, address, value, check=True):
        self.values[address] = value
        return True


class LosingRing(FakeRing):
    """A fake ring that loses the response to its first HRAM_RETRAIN write

    made tells whether the write is carried out. With reset, a clk_hram
    reset follows the write, and its first training has ended with the
    count 1 by the time a copy could be sent again.
    """

    def __init__(self, made=True, reset=False):
        super().__init__([0x80000000, 0x00000005] * 4)
        self.made = made
        self.reset = reset

    def write(self, address, value):
        if address != HRAM_RETRAIN or self.retrains:
            return super().write(address, value)
        self.lose_next = 1
        if not self.made:
            self.retrains.append(value)
            self.note_retrain()
            return False
        refused = super().write(address, value)
        if self.reset:
            self.ring_reset_now(self.ring)
            self.trainings, self.training_polls = 1, 0
            self.ended = (self.time, self.uploaded)
        return refused


def trained(ring):
    reader = TraceReader(HostPort(ring))
    reader.resynchronize()
    return reader


def test_align_finds_a_wrong_sample():
    expected = list(range(100, 164))
    played = [0x7FFE] * 9 + expected + [0x7FFE] * 4
    assert align(played, expected) == (64, None)
    played[9 + 20] ^= 0x0100
    assert align(played, expected) == (20, 20)
    assert align([0x7FFE] * 80, expected) == (0, 0)


def test_dac_words_are_checked():
    ramp = [(0, 0, tuple((4 * i + k) % 16384 for k in range(4)), 0, tuple((4 * i + k) % 16384 for k in range(4)), 0)
            for i in range(4090, 4100)]
    assert check_dac_words(ramp, "ramp")
    broken = list(ramp)
    broken[3] = (0, 0, (1, 2, 3, 4), 0, broken[3][4], 0)
    assert not check_dac_words(broken, "ramp")
    constant = [(0, 0, (0x2AAA,) * 4, 0, (0x2AAA,) * 4, 0)] * 5
    assert check_dac_words(constant, "constant", 0x2AAA)
    assert not check_dac_words(constant, "constant", 0x1555)


def test_selftest_stops_at_a_failed_link():
    port = Registers({reg.SHELL_ID: 0x12345678, reg.ID: reg.ID_RESET, reg.CONFIG_ADDRESS: reg.CONFIG_RESET})
    report = run_selftest(port, reader=object())
    assert not report.passed and report.failed_step == "link"
    assert report.not_run == list(STEPS[1:])
    assert "SHELL_ID 0x12345678" in report.step("link").text
    assert report.lines()[-1] == "self-test FAILED at step link, not run: " + ", ".join(STEPS[1:])


def test_drain_retrains_before_its_first_read_only():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = TraceReader(HostPort(ring), eye_check=False)
    reader.drain()
    assert len(reader.retrains) == 1 and len(ring.retrains) == 1
    ring.add([0x00000006] * 4)
    reader.drain()
    assert len(reader.retrains) == 1 and reader.records == ring.ring
    assert reader.retrain_dropped() == [0, 0, 0, 0]


def test_reconnection_makes_a_retrain_due():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = TraceReader(HostPort(ring), eye_check=False)
    reader.drain()
    ring.registers.update({0x800000: reg.SHELL_ID_RESET})
    recover_after_unplug(reader.port, reader)
    assert reader.retrain_due
    ring.add([0x00000006] * 4)
    reader.drain()
    assert len(reader.retrains) == 2 and not reader.retrain_due


def test_failed_check_retrain_stops_the_drain():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = TraceReader(HostPort(ring))
    reader.drain()
    ring.retrain_results = [0x80000000] * 3
    ring.add([0x00000006] * 4)
    with pytest.raises(TrainingFailed):
        reader.drain()
    assert not reader.retrains[-1].passed and ring.registers.get(reg.TRACE_CONTROL, 0) == 0
    assert reader.records == ring.ring[:8]


def test_check_retrain_leaves_a_stopped_capture_stopped():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = TraceReader(HostPort(ring))
    reader.start_capture()
    reader.drain()
    assert ring.registers[reg.TRACE_CONTROL] == 1
    reader.stop_capture()
    ring.add([0x00000006] * 4)
    reader.drain()
    assert len(reader.retrains) == 3 and not reader.retrains[-1].capture_restarted
    assert ring.registers[reg.TRACE_CONTROL] == 0


def test_retrains_of_a_drain_wait_for_nothing():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = TraceReader(HostPort(ring))
    reader.drain()
    ring.registers.update({0x800000: reg.SHELL_ID_RESET})
    recover_after_unplug(reader.port, reader)
    ring.add([0x00000006] * 4)
    reader.drain()

    # Retrain and check of each drain, after the training before with only the drain's quiet wait or the
    # reconnection's flush between
    assert [seconds for seconds, _ in ring.spacings] == pytest.approx([0.0, 20e-6, 1e-3, 20e-6])
    assert reader.records == ring.ring


def test_retrain_with_a_lost_answer_is_not_sent_again_across_a_ring_reset():
    ring = LosingRing(reset=True)
    reader = trained(ring)
    result = retrain(reader)
    assert ring.retrains == [1 | 1 << 26]
    assert result.passed and result.ring_reset and reader.port.frames_resent == 0
    assert reader.ring_resets == 2 and not ring.ring_reset


def test_retrain_with_a_lost_answer_that_was_made_is_not_sent_again():
    ring = LosingRing()
    reader = trained(ring)
    result = retrain(reader)
    assert ring.retrains == [1 | 1 << 26]
    assert result.passed and not result.ring_reset and result.capture["trainings"] == 2


def test_retrain_with_a_lost_answer_that_was_not_made_is_sent_again():
    ring = LosingRing(made=False)
    reader = trained(ring)
    result = retrain(reader)
    assert ring.retrains == [1 | 1 << 26] * 2
    assert result.passed and result.capture["trainings"] == 2


def test_retrain_after_a_ring_reset_is_sent_at_once():
    ring = FakeRing([0x80000000, 0x00000005] * 4)
    reader = trained(ring)
    reader.wait(1e-3)

    # The first training after the reset ends with the count 1 again, as the one at power-up did
    ring.ring_reset_now()
    result = retrain(reader)
    assert result.passed and ring.retrains == [1 | 1 << 26]
    assert ring.spacings == [(0.0, 0)]


def test_retrain_with_a_lost_answer_during_the_hold_is_not_sent_again():
    ring = LosingRing()
    ring.hold_polls = 3
    reader = trained(ring)
    result = retrain(reader)
    assert ring.retrains == [1 | 1 << 26]
    assert ring.held_polls == 3
    assert result.passed and result.capture["trainings"] == 2
