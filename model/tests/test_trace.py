# Trace records

from awg.sequencer import Event
from awg.trace import trace_records


def stored(records):
    return [r.word for r in records if r.stored]


def test_record_fields():
    records = trace_records([Event(2, 5, 3, 0x1A5, 2, 3)])
    assert stored(records) == [0xC0000000, 0x4F4B6005]

    # The condition sets bit 12, above the 12 timestamp bits
    records = trace_records([Event(2, 5, 3, 0x1A5, 2, 3, 1)])
    assert stored(records) == [0xC0000000, 0x4F4B7005]
    records = trace_records([Event(1, 0xFFF, 4, 0x117, 3, 0, 1)])
    assert stored(records) == [0xA0000000, 0x322F9FFF]


def test_extension_when_upper_bits_change():
    # Bits 40:12 change every 4,096 cycles
    events = [Event(0, 10, 0, 0, 0, 0), Event(0, 4095, 1, 0, 1, 0), Event(0, 4096, 4, 2, 2, 0, 1),
              Event(0, 8191, 3, 1, 0, 0, 1), Event(0, 8192, 1, 1, 3, 0)]
    assert stored(trace_records(events)) == [0x80000000, 0x0000000A, 0x04008FFF, 0x80000001, 0x10051000,
                                             0x0C021FFF, 0x80000002, 0x04038000]

    # A trace start at cycle 4 shifts every timestamp
    assert stored(trace_records(events[:1], trace_start=4)) == [0x80000000, 0x00000006]


def test_extension_after_drop():
    events = [Event(0, 10, 0, 0, 0, 0), Event(1, 12, 0, 0, 0, 0), Event(0, 30, 1, 0, 1, 0),
              Event(1, 40, 1, 0, 2, 0), Event(0, 50, 1, 0, 3, 0)]
    records = trace_records(events, dropped=[3])
    words = [(r.word, r.stored) for r in records]
    assert words == [
        (0x80000000, True), (0x0000000A, True),
        (0xA0000000, True), (0x2000000C, False),
        # Channel 0 gets a forced extension although its upper bits did not change
        (0x80000000, True), (0x0400801E, True),
        (0xA0000000, True), (0x24010028, True),
        (0x04018032, True),
    ]


def test_dropped_extension_drops_its_record():
    events = [Event(3, 100, 0, 0, 0, 0), Event(3, 200, 1, 0, 0, 0)]
    records = trace_records(events, dropped=[0])
    assert [(r.word, r.stored) for r in records] == [
        (0xE0000000, False), (0x60000064, False), (0xE0000000, True), (0x640000C8, True)]


def test_timestamp_wrap():
    # The 41-bit timestamp wraps to 0, which changes bits 40:12 and gives an extension
    last = (1 << 41) - 1
    events = [Event(0, last, 1, 0, 0, 0), Event(0, last + 1, 1, 0, 1, 0)]
    assert stored(trace_records(events)) == [0x9FFFFFFF, 0x04000FFF, 0x80000000, 0x04008000]

    # A record 2**41 cycles after another has the same upper bits and needs none
    events = [Event(0, 5, 1, 0, 0, 0), Event(0, (1 << 41) + 6, 1, 0, 0, 0)]
    assert stored(trace_records(events)) == [0x80000000, 0x04000005, 0x04000006]
