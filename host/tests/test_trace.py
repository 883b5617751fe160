"""Trace ring procedure against a fake ring"""

import pytest

from fake_ring import FakeRing
from holm_awg.port import HostPort
from holm_awg.records import Event
from holm_awg.trace import TraceReader, TrainingFailed


def ring_records(count):
    """An extension for each channel and then count boundary records, 37 cycles apart"""
    records, events = [], []
    upper = [None] * 4
    for index in range(count):
        channel = index % 4
        cycle = 1000 + 37 * index
        if upper[channel] != cycle >> 12:
            upper[channel] = cycle >> 12
            records.append(1 << 31 | channel << 29 | cycle >> 12)
        event = Event(cycle, channel, index % 8, index % 280, index % 4, index % 3, index % 2)
        records.append(channel << 29 | event.code << 26 | event.entry << 17 | event.offset << 15
                       | event.ecc << 13 | event.condition << 12 | cycle & 0xFFF)
        events.append(event)
    return records, events


def reader_for(ring):
    return TraceReader(HostPort(ring))


def test_drain_whole_ring():
    records, events = ring_records(1500)
    ring = FakeRing(records)
    reader = reader_for(ring)
    assert reader.drain() == events
    assert reader.records == records
    assert reader.ring_resets == 1 and not ring.ring_reset
    assert ring.read_pointer == len(records)
    assert reader.position == len(records)


def test_records_arriving_during_the_drain():
    records, events = ring_records(900)
    ring = FakeRing(records[:300])
    reader = reader_for(ring)
    reader.drain()
    ring.add(records[300:])
    assert reader.drain() == events


def test_lost_trace_response_is_read_again():
    records, events = ring_records(800)
    ring = FakeRing(records)
    reader = reader_for(ring)
    reader.resynchronize()
    reader.read_records()
    ring.lose_next = 1
    reader.read_records()
    assert reader.drain() == events
    assert reader.resyncs == 2 and reader.discarded == 255


def test_lost_pointer_write_response_keeps_its_records():
    records, events = ring_records(300)
    ring = FakeRing(records)
    reader = reader_for(ring)
    reader.resynchronize()
    reader.read_records()
    ring.lose_pointer_responses = 3
    assert reader.validate(final=True) is False
    assert ring.pointer_writes[:1] == [255]
    assert reader.records == records[:255] and reader.discarded == 0
    assert reader.drain() == events


def test_read_time_out_discards_and_reads_again():
    records, events = ring_records(600)
    ring = FakeRing(records)
    ring.timeout_at = 400
    reader = reader_for(ring)
    assert reader.drain() == events
    assert reader.read_timeouts == 1 and not ring.read_timeout
    assert 0xFFFFFFFF not in reader.records


def test_ring_reset_mid_drain():
    records, events = ring_records(700)
    ring = FakeRing(records)
    reader = reader_for(ring)
    reader.resynchronize()
    reader.read_records()
    reader.validate(final=True)
    ring.reset_at = 255
    reader.drain()
    assert reader.ring_resets == 2
    assert reader.records == records[:255]
    before = len(reader.events)
    later, _ = ring_records(5)
    ring.add(later[1:])
    reader.drain()
    assert reader.decoder.undated == 2
    assert [e.channel for e in reader.events[before:]] == [1, 2, 3]


def test_training_failure_is_reported():
    ring = FakeRing(ring_records(10)[0])
    ring.training_result = 0x80000000
    with pytest.raises(TrainingFailed):
        reader_for(ring).drain()
