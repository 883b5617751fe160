"""Eye check of the trace reader against a fake ring"""

import io

import pytest

from fake_bridge import FakeBridge
from fake_ring import HRAM_RETRAIN, TRACE_READ_POINTER, TRACE_REWIND, FakeRing
from holm_awg import cli, trace
from holm_awg import registers as reg
from holm_awg.port import HostPort
from holm_awg.status import decode
from holm_awg.procedures import retrain
from holm_awg.trace import EYE_MARGIN, TraceReader, TrainingFailed

BATCH = 64
WRITE = 1

# Settings 44 to 96 at 68, HRAM_CAPTURE bits 22:0
PASSING_FIELDS = 96 << 16 | 44 << 8 | 68


def centre(first, last):
    return first + 4 * ((last - first) // 8)


def passed(first, last, setting):
    return 1 << 30 | last << 16 | first << 8 | setting


def failed(setting):
    return 1 << 31 | 127 << 16 | 127 << 8 | setting


class EyeRing(FakeRing):
    """A fake ring whose upload reads go through a data eye, and whose trainings report that eye

    The eye is the run of DQ delay settings that read correctly. An upload
    read at a setting outside it returns the record inverted, as the
    simulation's memory model does. A training reports the eye of the
    moment with its centre as the new setting, and a retrain is refused
    with fewer than 16 free slots in a ring of capacity records. The write
    numbered refuse_at is refused with room, after a core reset that stops
    capture when core_reset_at_refusal is set.
    """

    def __init__(self, records=(), eye=(44, 96), capacity=1 << 21):
        super().__init__(records)
        self.eye = eye
        self.capacity = capacity
        self.setting = centre(*eye)
        self.training_result = passed(*eye, self.setting)
        self.moves = {}
        self.failures = 0
        self.refused = 0
        self.accepted = 0
        self.refuse_at = None
        self.core_reset_at_refusal = False

    def move_at(self, position, first, last):
        """Move the eye just before the upload reads the record at position"""
        self.moves[position] = (first, last)

    def ring_reset_now(self, records=()):
        super().ring_reset_now(records)
        self.setting = centre(*self.eye)
        self.training_result = passed(*self.eye, self.setting)

    def write(self, address, value):
        if address != HRAM_RETRAIN:
            return super().write(address, value)
        self.retrains.append(value)
        self.note_retrain()
        if self.write_pointer - self.read_pointer > self.capacity - 16:
            self.refused += 1
            return True

        # Refuse one write with room, as a core reset or a late answer does
        if self.refuse_at == len(self.retrains):
            if self.core_reset_at_refusal:
                self.registers[reg.TRACE_CONTROL] = 0
            return True
        counted = (value >> 26 & 15) == self.trainings
        if value & 1 and counted and self.training_polls <= 0:
            self.accepted += 1
            if self.failures:
                self.failures -= 1
                self.training_result = failed(self.setting)
            else:
                self.setting = centre(*self.eye)
                self.training_result = passed(*self.eye, self.setting)
            self.start_training()
        return False

    def answer(self, opcode, tag, length, count, address, payload):
        if opcode != 3:
            return super().answer(opcode, tag, length, count, address, payload)
        self.trace = []
        while len(self.trace) < min(count, 255) and self.upload < self.write_pointer:
            self.eye = self.moves.pop(self.upload, self.eye)
            word = self.ring[self.upload - self.base]
            first, last = self.eye
            self.trace.append(word if first <= self.setting <= last else word ^ 0xFFFFFFFF)
            self.upload += 1
        self.uploaded += len(self.trace)
        return FakeBridge.answer(self, opcode, tag, length, count, address, payload)


def ring_records(count):
    """count records: an extension for each channel and then boundary records 37 cycles apart"""
    records = []
    upper = [None] * 4
    for index in range(count):
        channel = index % 4
        cycle = 1000 + 37 * index
        if upper[channel] != cycle >> 12:
            upper[channel] = cycle >> 12
            records.append(1 << 31 | channel << 29 | cycle >> 12)
        records.append(channel << 29 | (index % 8) << 26 | (index % 280) << 17 | (index % 4) << 15
                       | cycle & 0xFFF)
    return records[:count]


def reader_for(ring, **options):
    options.setdefault("batch", BATCH)
    return TraceReader(HostPort(ring), **options)


def writes(ring, address):
    return [payload[0] for opcode, _, _, written, payload in ring.requests if opcode == WRITE and written == address]


def order(ring):
    """The retrain, read-pointer and rewind writes in the order they were sent, from the first retrain on"""
    names = {HRAM_RETRAIN: "retrain", TRACE_READ_POINTER: "pointer", TRACE_REWIND: "rewind"}
    sent = [names[written] for opcode, _, _, written, _ in ring.requests if opcode == WRITE and written in names]
    return sent[sent.index("retrain"):]


def drained(ring, **options):
    reader = reader_for(ring, **options)
    reader.drain()
    return reader


# Keep or read again

def test_batches_inside_the_margin_are_kept_after_a_check():
    records = ring_records(3 * BATCH - 10)
    ring = EyeRing(records)
    reader = drained(ring)
    assert reader.records == records
    assert (reader.checks, reader.rereads, reader.reread_records, reader.unchecked) == (3, 0, 0, 0)

    # Every read-pointer write follows its own retrain, and the first retrain comes before any read
    assert writes(ring, TRACE_READ_POINTER) == [BATCH, 2 * BATCH, len(records)]
    assert order(ring) == ["retrain"] + ["retrain", "pointer"] * 3
    assert ring.accepted == 4


def test_batch_read_outside_the_eye_is_read_again():
    records = ring_records(3 * BATCH)
    ring = EyeRing(records)

    # The eye passes the setting 68 in the middle of the second batch
    ring.move_at(BATCH + 20, 72, 124)
    reader = drained(ring)
    assert reader.records == records
    assert (reader.checks, reader.rereads, reader.reread_records, reader.unchecked) == (4, 1, BATCH, 0)

    # The check of the second batch rewinds instead of acknowledging it
    assert writes(ring, TRACE_READ_POINTER) == [BATCH, 2 * BATCH, len(records)]
    assert order(ring)[:7] == ["retrain", "retrain", "pointer", "retrain", "rewind", "retrain", "pointer"]


def test_without_the_check_records_read_outside_the_eye_are_kept():
    records = ring_records(3 * BATCH)
    ring = EyeRing(records)
    ring.move_at(BATCH + 20, 72, 124)
    reader = drained(ring, eye_check=False)
    wrong = [index for index, (got, want) in enumerate(zip(reader.records, records)) if got != want]
    assert len(reader.records) == len(records)
    assert wrong and wrong[0] == BATCH + 20
    assert (reader.checks, reader.rereads, reader.unchecked) == (0, 0, 0)

    # Only the retrain before the first read is made, and the records are acknowledged as before
    assert ring.accepted == 1
    assert order(ring) == ["retrain", "pointer"]


def test_margin_keeps_the_share_that_is_not_drift_at_the_shortest_step():
    """0.15 ns of M at the budget's shortest DQ delay step of 17.5 ps, on the sweep's grid of 4 steps"""
    assert EYE_MARGIN % 4 == 0
    assert EYE_MARGIN * 17.5 >= 150 > (EYE_MARGIN - 4) * 17.5


@pytest.mark.parametrize("first, last, kept", [
    (68 - EYE_MARGIN, 112, True),
    (68 - EYE_MARGIN + 1, 112, False),
    (20, 68 + EYE_MARGIN, True),
    (20, 68 + EYE_MARGIN - 1, False),
])
def test_margin_boundary(first, last, kept):
    records = ring_records(2 * BATCH)
    ring = EyeRing(records)

    # Move the eye before the last record of the first batch, still inside it at the setting 68
    ring.move_at(BATCH - 1, first, last)
    reader = drained(ring)
    assert reader.records == records
    assert reader.rereads == (0 if kept else 1)
    assert reader.reread_records == (0 if kept else BATCH)
    assert reader.checks == 3 - kept


def test_records_after_a_check_take_its_setting():
    records = ring_records(3 * BATCH)
    ring = EyeRing(records)

    # The first check keeps 68 and moves to 80, and the second check holds 80 but not 68
    ring.move_at(BATCH - 1, 56, 108)
    ring.move_at(2 * BATCH - 1, 64, 124)
    reader = drained(ring)
    assert reader.records == records
    assert (reader.checks, reader.rereads) == (3, 0)


def test_setting_after_a_ring_reset_comes_from_the_first_training():
    records = ring_records(2 * BATCH)
    ring = EyeRing(records[:BATCH])
    reader = drained(ring)
    assert reader.records == records[:BATCH]

    # After the reset the first training centres on 44, which the next check holds and 68 would not
    ring.eye = (20, 72)
    ring.ring_reset_now(records[:BATCH])
    reader.drain()
    assert reader.ring_resets == 2
    assert (reader.checks, reader.rereads) == (2, 0)
    assert reader.records == records[:BATCH] * 2


def test_two_moves_in_one_batch_are_judged_at_its_check():
    records = ring_records(2 * BATCH)
    ring = EyeRing(records)

    # Two moves of the eye in one batch, each past the setting of the check before
    ring.move_at(10, 56, 108)
    ring.move_at(20, 76, 124)
    reader = drained(ring)
    assert reader.records == records
    assert reader.rereads == 1
    assert reader.reread_records == BATCH


# Full ring

def test_full_ring_releases_exactly_16_records_unchecked(monkeypatch):
    records = ring_records(3 * BATCH)
    ring = EyeRing([], capacity=len(records) + 10)
    monkeypatch.setattr(trace, "RING_RECORDS", ring.capacity)
    reader = reader_for(ring)
    reader.read_records()
    ring.add(records)
    reader.drain()
    assert reader.records == records
    assert ring.refused == 1
    assert reader.unchecked == 16
    assert list(map(list, reader.unchecked_ranges)) == [list(range(16))]
    assert (reader.checks, reader.rereads) == (3, 0)

    # The 16 records are acknowledged alone before the retrain is written again
    assert writes(ring, TRACE_READ_POINTER)[:2] == [16, BATCH]
    assert order(ring)[:5] == ["retrain", "retrain", "pointer", "retrain", "pointer"]


def test_full_ring_unchecked_records_are_counted_when_the_batch_is_read_again(monkeypatch):
    records = ring_records(2 * BATCH)
    ring = EyeRing([], capacity=len(records) + 10)
    monkeypatch.setattr(trace, "RING_RECORDS", ring.capacity)
    reader = reader_for(ring)
    reader.read_records()
    ring.add(records)
    ring.move_at(30, 72, 124)
    reader.drain()

    # The unchecked records were read before the move, the rest of the batch is read again
    assert reader.records == records
    assert reader.unchecked == 16
    assert reader.rereads == 1
    assert reader.reread_records == BATCH - 16


# Failed check

def test_failed_check_raises_training_failed():
    records = ring_records(2 * BATCH)
    ring = EyeRing([])
    ring.registers[reg.TRACE_CONTROL] = reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK
    reader = reader_for(ring)
    reader.read_records()
    ring.add(records)
    ring.failures = 3
    with pytest.raises(TrainingFailed):
        reader.drain()

    # Nothing was acknowledged, and capture is stopped
    assert writes(ring, TRACE_READ_POINTER) == []
    assert reader.records == []
    assert ring.registers[reg.TRACE_CONTROL] == 0
    assert reader.unchecked == 0



def test_refusal_with_room_releases_nothing():
    records = ring_records(100_000)
    ring = EyeRing(records)

    # Refuse the check's retrain, the second write, with 100,000 of 2,097,152 slots in use
    ring.refuse_at = 2
    reader = reader_for(ring)
    reader.drain(limit=BATCH)
    assert reader.unchecked == 0 and reader.unchecked_ranges == []
    assert reader.records == records[:BATCH]
    assert order(ring) == ["retrain", "retrain", "retrain", "pointer"]
    assert writes(ring, TRACE_READ_POINTER) == [BATCH]
    assert ring.accepted == 2 and reader.checks == 1


def test_refusal_after_a_core_reset_restarts_capture():
    ring = EyeRing(ring_records(1000))
    ring.registers[reg.TRACE_CONTROL] = reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK
    ring.refuse_at = 2
    ring.core_reset_at_refusal = True
    reader = reader_for(ring)
    reader.drain(limit=BATCH)
    assert reader.unchecked == 0 and writes(ring, TRACE_READ_POINTER) == [BATCH]
    assert ring.registers[reg.TRACE_CONTROL] == reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK
    assert reader.retrains[-1].capture_restarted


# Ring reset with a batch pending

def test_batch_pending_at_a_ring_reset_is_counted_as_lost():
    records = ring_records(3 * BATCH)
    ring = EyeRing(records)
    reader = reader_for(ring)
    reader.read_records(40)
    reader.read_records(20)
    assert reader.validate() and len(reader.pending) == 60

    # Find the reset at the next status read, with nothing left in the ring to read again
    ring.ring_reset_now()
    assert reader.validate() is False
    assert (reader.lost, reader.discarded, reader.ring_resets, reader.records) == (60, 0, 2, [])


def test_drain_prints_the_records_lost_at_a_ring_reset(monkeypatch, tmp_path):
    ring = FakeRing(ring_records(300))
    ring.reset_at = 200
    monkeypatch.setattr(cli, "open_transport", lambda args: ring)
    out = io.StringIO()
    monkeypatch.setattr(cli.sys, "stdout", out)
    assert cli.main(["--sim", "drain", str(tmp_path / "events.txt"), "--batch", "256"]) == 0
    assert ("eye checks 0, batches read again 0 (0 records), records released without a check 0, "
            "records lost at ring resets 255") in out.getvalue().splitlines()


# Retrains in a row

def test_a_second_retrain_is_sent_without_waiting():
    ring = EyeRing(ring_records(BATCH // 2))
    reader = drained(ring)

    # Each HRAM_RETRAIN write follows the poll that showed the training before ended, with no time between
    before = ring.time
    assert retrain(reader).passed and retrain(reader).passed
    assert ring.spacings[-2:] == [(0.0, 0), (0.0, 0)]
    assert ring.accepted == 4 and reader.records == ring_records(BATCH // 2)
    assert ring.time - before == pytest.approx(2 * 5e-6)


@pytest.mark.parametrize("batch", [64, 1087])
def test_a_check_follows_its_batch_without_waiting(batch):
    ring = EyeRing(ring_records(3 * batch))
    reader = reader_for(ring, batch=batch)
    reader.drain()
    assert [records for _, records in ring.spacings] == [0, batch, batch, batch]
    assert [seconds for seconds, _ in ring.spacings[1:]] == [0.0] * 3
    assert (reader.checks, reader.rereads) == (3, 0)


def test_a_held_retrain_is_polled_as_a_running_training():
    ring = EyeRing(ring_records(3 * BATCH))
    ring.hold_polls = 5
    reader = drained(ring)
    assert reader.records == ring_records(3 * BATCH)
    assert (reader.checks, reader.rereads) == (3, 0)

    # Every accepted retrain was held for its five polls, and the count rose by one each time
    assert ring.held_polls == 5 * ring.accepted
    assert [result.capture["trainings"] for result in reader.retrains] == [2, 3, 4, 5]
    assert all(result.attempts == 1 for result in reader.retrains)


def test_held_counts_as_running_even_beside_done():
    def ended(value):
        return trace.training_ended(decode("HRAM_CAPTURE", value))

    held = reg.HRAM_CAPTURE_HELD_MASK
    assert not ended(held | reg.HRAM_CAPTURE_DONE_MASK | PASSING_FIELDS)
    assert not ended(held | reg.HRAM_CAPTURE_FAILED_MASK)
    assert ended(reg.HRAM_CAPTURE_DONE_MASK | PASSING_FIELDS) and ended(reg.HRAM_CAPTURE_FAILED_MASK)
