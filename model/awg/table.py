"""Sequence table entries and COMMIT"""

from dataclasses import dataclass, fields

from . import secded
from .constants import (
    COMMIT_BAD_INDEX, COMMIT_BAD_LENGTH, COMMIT_ENTRY_ZERO_INVALID, COMMIT_INVALID_TARGET,
    COMMIT_OUTSIDE_MEMORY, COMMIT_PASS, COMMIT_RESERVED_FIELD, COMMIT_UNCORRECTABLE,
    END_OF_SEQUENCE, LANES, MAXIMUM_LENGTH, MINIMUM_LENGTH, MODE_BRANCH, MODE_JUMP, MODE_NONE,
    MODE_RESERVED, TABLE_DEPTH, WAVE_WORDS,
)

# Field name, lowest bit, width
LAYOUT = (
    ("valid", 0, 1),
    ("mode_0", 1, 2),
    ("mode_1", 3, 2),
    ("start_word", 5, 12),
    ("length_minus_one", 17, 14),
    ("passes", 31, 12),
    ("successor", 43, 9),
    ("jump_target", 52, 9),
    ("reserved", 61, 3),
)

MODE_NAMES = {"none": MODE_NONE, "jump": MODE_JUMP, "branch": MODE_BRANCH, "reserved": MODE_RESERVED}


@dataclass(frozen=True)
class Entry:
    valid: int = 0
    mode_0: int = MODE_NONE
    mode_1: int = 0
    start_word: int = 0
    length_minus_one: int = MINIMUM_LENGTH - 1
    passes: int = 1
    successor: int = END_OF_SEQUENCE
    jump_target: int = 0
    reserved: int = 0

    @property
    def length(self):
        return self.length_minus_one + 1

    @property
    def words(self):
        return -(-self.length // LANES)

    def pack(self):
        payload = 0
        for name, low, width in LAYOUT:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit in {width} bits")
            payload |= value << low
        return payload

    @classmethod
    def unpack(cls, payload):
        return cls(**{name: payload >> low & ((1 << width) - 1) for name, low, width in LAYOUT})


def pack_entry(length=None, mode=None, **values):
    """Return the 64-bit payload of an entry given by field.

    length is in samples and mode is mode_0, by number or by name (none,
    jump, branch). Fields not given take the Entry defaults, except valid,
    which defaults to 1 here.
    """
    known = {f.name for f in fields(Entry)}
    unknown = set(values) - known
    if unknown:
        raise ValueError(f"unknown entry fields: {sorted(unknown)}")
    values.setdefault("valid", 1)
    if length is not None:
        values["length_minus_one"] = length - 1
    if mode is not None:
        values["mode_0"] = mode
    for name in ("mode_0", "mode_1"):
        if isinstance(values.get(name), str):
            values[name] = MODE_NAMES[values[name]]
    return Entry(**values).pack()


@dataclass(frozen=True)
class CommitResult:
    passed: bool
    entry: int
    reason: int

    @property
    def register(self):
        """COMMIT_RESULT as read by the host."""
        return self.entry | self.reason << 16


def decode_table(codewords):
    """Return (Entry or None when uncorrectable, corrected flag) for each codeword."""
    decoded = []
    for codeword in codewords:
        data, corrected, uncorrectable = secded.decode(codeword)
        decoded.append((None if uncorrectable else Entry.unpack(data), corrected))
    return decoded


def entry_fault(entry, entries, depth):
    """Return the COMMIT reason of one decoded valid entry."""
    if not MINIMUM_LENGTH <= entry.length <= MAXIMUM_LENGTH:
        return COMMIT_BAD_LENGTH
    if entry.start_word + entry.words > WAVE_WORDS:
        return COMMIT_OUTSIDE_MEMORY
    if entry.reserved or MODE_RESERVED in (entry.mode_0, entry.mode_1):
        return COMMIT_RESERVED_FIELD

    # Check references, successor first
    references = []
    if entry.successor != END_OF_SEQUENCE:
        references.append(entry.successor)
    if entry.mode_0 != MODE_NONE or entry.mode_1 != MODE_NONE:
        references.append(entry.jump_target)
    for reference in references:
        if reference >= depth:
            return COMMIT_BAD_INDEX

        # Pass an uncorrectable target, which ends playback when reached
        target = entries[reference]
        if target is not None and not target.valid:
            return COMMIT_INVALID_TARGET
    return COMMIT_PASS


def commit(codewords, depth=TABLE_DEPTH):
    """Return the CommitResult of a table given as stored codewords."""
    entries = [entry for entry, _ in decode_table(codewords)]
    entries += [Entry()] * (depth - len(entries))

    # Check entry 0 before the scan
    if entries[0] is None:
        return CommitResult(False, 0, COMMIT_UNCORRECTABLE)
    if not entries[0].valid:
        return CommitResult(False, 0, COMMIT_ENTRY_ZERO_INVALID)

    # Scan in index order, first failure wins
    for index, entry in enumerate(entries):
        if entry is None or not entry.valid:
            continue
        reason = entry_fault(entry, entries, depth)
        if reason != COMMIT_PASS:
            return CommitResult(False, index, reason)
    return CommitResult(True, 0, COMMIT_PASS)
