# Playback test helpers

from awg import Channel, ChannelMemory, pack_entry, simulate

IDLE = 0x0101
IDLE_SAMPLE = 0x0100
WORDS_PER_ENTRY = 32


def segment(entry, length):
    """Return distinct stored samples for an entry, marker clear.

    Entries from 256 on set bit 15, so that they differ from entries 0 to 23.
    """
    high = 0x8000 if entry >= 256 else 0
    return [((entry + 1) << 8 ^ high | i << 1) & 0xFFFF for i in range(length)]


def run(entries, triggers, cycles, holdoff=16, wave_flips=None, table_flips=None, triggers_1=(), holdoff_1=16):
    """Play a table of entries given as field dictionaries keyed by index.

    Entry e takes the segment of segment(e, length) at word 32 * e unless
    its fields give a start_word.
    """
    table = [0] * (max(entries) + 1)
    used = set()
    for index, fields in entries.items():
        first = fields.get("start_word", WORDS_PER_ENTRY * index)
        words = set(range(first, first + -(-fields["length"] // 4)))
        assert not used & words, f"segment of entry {index} overlaps another"
        used |= words
        table[index] = pack_entry(**{"start_word": WORDS_PER_ENTRY * index, **fields})
    memory = ChannelMemory(table=table, wave_flips=wave_flips, table_flips=table_flips)
    for index, fields in entries.items():
        memory.place(fields.get("start_word", WORDS_PER_ENTRY * index), segment(index, fields["length"]))
    return simulate(Channel(memory, IDLE, holdoff, list(triggers), holdoff_1, list(triggers_1)), cycles)


def expected(start_cycle, pieces, cycles):
    """Return the flat stream: idle, then pieces of (entry, first sample, count), then idle."""
    stream = [IDLE_SAMPLE] * (4 * start_cycle)
    for entry, first, count in pieces:
        stream += segment(entry, first + count)[first:]
    stream += [IDLE_SAMPLE] * (4 * cycles - len(stream))
    return stream[:4 * cycles]


def flat(result):
    return [int(v) for v in result.stream.reshape(-1)]


def events(result):
    """Return (cycle, code, entry, offset, ecc) of each event."""
    return [(e.cycle, e.code, e.entry, e.offset, e.ecc) for e in result.events]


def conditioned_events(result):
    """Return (cycle, code, entry, offset, ecc, condition) of each event."""
    return [(e.cycle, e.code, e.entry, e.offset, e.ecc, e.condition) for e in result.events]
