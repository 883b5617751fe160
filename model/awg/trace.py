"""Trace records"""

from dataclasses import dataclass

TIMESTAMP_BITS = 41
LOW_BITS = 12
UPPER_BITS = TIMESTAMP_BITS - LOW_BITS


@dataclass(frozen=True)
class Record:
    """One record offered to the trace path, in write order."""

    attempt: int
    word: int
    stored: bool


def boundary_record(event, timestamp):
    return (event.channel << 29 | event.code << 26 | event.entry << 17 | event.offset << 15
            | event.ecc << 13 | event.condition << 12 | timestamp & ((1 << LOW_BITS) - 1))


def extension_record(channel, timestamp):
    return 1 << 31 | channel << 29 | timestamp >> LOW_BITS & ((1 << UPPER_BITS) - 1)


def trace_records(events, trace_start=0, dropped=(), channels=4):
    """Return the records offered for events of all channels, in write order.

    Events are written in cycle order, lower channel first within a cycle.
    dropped lists the attempt numbers (0 upwards, in write order) that the
    trace path drops. An extension precedes a channel's boundary record when
    the upper timestamp bits differ from its last stored record, and is forced
    at trace start and after any dropped record of any channel until one has
    been stored. A boundary record whose extension was dropped is dropped
    too, so that no stored record is dated from a stale upper value.
    """
    dropped = set(dropped)
    pending = [True] * channels
    last_upper = [None] * channels
    records = []

    for event in sorted(events, key=lambda e: (e.cycle, e.channel)):
        timestamp = event.cycle - trace_start
        if timestamp < 0:
            continue
        timestamp &= (1 << TIMESTAMP_BITS) - 1
        upper = timestamp >> LOW_BITS
        channel = event.channel

        # Offer an extension when needed
        extension_lost = False
        if pending[channel] or last_upper[channel] != upper:
            attempt = len(records)
            extension_lost = attempt in dropped
            records.append(Record(attempt, extension_record(channel, timestamp), not extension_lost))
            if not extension_lost:
                pending[channel] = False

        # Offer the boundary record, lost with its extension
        attempt = len(records)
        lost = extension_lost or attempt in dropped
        records.append(Record(attempt, boundary_record(event, timestamp), not lost))
        if lost:
            pending = [True] * channels
        else:
            last_upper[channel] = upper
    return records
