# Table packing and COMMIT

from awg import ChannelMemory, Entry, commit, pack_entry
from awg.constants import (
    COMMIT_BAD_INDEX, COMMIT_BAD_LENGTH, COMMIT_ENTRY_ZERO_INVALID, COMMIT_INVALID_TARGET,
    COMMIT_OUTSIDE_MEMORY, COMMIT_PASS, COMMIT_RESERVED_FIELD, COMMIT_UNCORRECTABLE,
)


def test_pack_fields():
    payload = pack_entry(start_word=5, length=65, passes=3, successor=2, mode="jump", jump_target=7)
    assert payload == 0x00701001808000A3
    assert pack_entry(valid=0, length=64, passes=1, successor=511, reserved=7) == 0xE00FF800807E0000
    assert pack_entry(length=16384, start_word=4095, passes=4095, successor=511, jump_target=511,
                      mode=3, mode_1=3, reserved=7) == 0xFFFFFFFFFFFFFFFF


def test_unpack_round_trip():
    entry = Entry.unpack(0x00701001808000A3)
    assert (entry.valid, entry.mode_0, entry.start_word, entry.length) == (1, 1, 5, 65)
    assert (entry.passes, entry.successor, entry.jump_target) == (3, 2, 7)
    assert entry.pack() == 0x00701001808000A3


def result(table, table_flips=None):
    memory = ChannelMemory(table=table, table_flips=table_flips)
    outcome = commit(memory.table_codewords())
    return outcome.passed, outcome.entry, outcome.reason


GOOD = pack_entry(length=64)


def test_commit_passes():
    assert result([pack_entry(length=64, successor=1), pack_entry(length=67, start_word=4079)]) == (True, 0, COMMIT_PASS)


def test_commit_entry_zero():
    assert result([]) == (False, 0, COMMIT_ENTRY_ZERO_INVALID)
    assert result([pack_entry(valid=0, length=64)]) == (False, 0, COMMIT_ENTRY_ZERO_INVALID)
    assert result([GOOD], {0: 1 << 4 | 1 << 40}) == (False, 0, COMMIT_UNCORRECTABLE)

    # A single error in entry 0 is corrected
    assert result([GOOD], {0: 1 << 4}) == (True, 0, COMMIT_PASS)


def test_commit_bad_entries():
    assert result([GOOD, pack_entry(valid=0, length=1), pack_entry(length=63)]) == (False, 2, COMMIT_BAD_LENGTH)
    assert result([pack_entry(length=1)]) == (False, 0, COMMIT_BAD_LENGTH)

    # Words 4080 to 4096 do not fit, words 4079 to 4095 do
    assert result([GOOD, pack_entry(length=68, start_word=4080)]) == (False, 1, COMMIT_OUTSIDE_MEMORY)
    assert result([GOOD, pack_entry(length=68, start_word=4079)]) == (True, 0, COMMIT_PASS)

    assert result([GOOD, pack_entry(length=64, reserved=4)]) == (False, 1, COMMIT_RESERVED_FIELD)
    assert result([GOOD, pack_entry(length=64, mode=3)]) == (False, 1, COMMIT_RESERVED_FIELD)
    assert result([GOOD, pack_entry(length=64, mode_1=3)]) == (False, 1, COMMIT_RESERVED_FIELD)


def test_commit_mode_1():
    # Jump and branch on condition 1 are legal, 3 is reserved
    assert result([pack_entry(length=64, mode_1="jump")]) == (True, 0, COMMIT_PASS)
    assert result([pack_entry(length=64, mode_1="branch")]) == (True, 0, COMMIT_PASS)
    assert result([GOOD, pack_entry(length=64, mode="jump", mode_1=3)]) == (False, 1, COMMIT_RESERVED_FIELD)

    # Reserved mode_1 comes after length and memory range, before the references
    assert result([GOOD, pack_entry(length=63, mode_1=3)]) == (False, 1, COMMIT_BAD_LENGTH)
    assert result([GOOD, pack_entry(length=68, start_word=4080, mode_1=3)]) == (False, 1, COMMIT_OUTSIDE_MEMORY)
    assert result([GOOD, pack_entry(length=64, mode_1=3, successor=300)]) == (False, 1, COMMIT_RESERVED_FIELD)

    # mode_1 alone makes the jump target checked
    assert result([GOOD, pack_entry(length=64, mode_1="jump", jump_target=5)]) == (False, 1, COMMIT_INVALID_TARGET)
    assert result([GOOD, pack_entry(length=64, mode_1="branch", jump_target=300)]) == (False, 1, COMMIT_BAD_INDEX)
    assert result([GOOD, pack_entry(length=64, mode_1="jump", jump_target=1)]) == (True, 0, COMMIT_PASS)


def test_commit_bad_index():
    assert result([pack_entry(length=64, successor=280)]) == (False, 0, COMMIT_BAD_INDEX)
    assert result([pack_entry(length=64, successor=510)]) == (False, 0, COMMIT_BAD_INDEX)
    assert result([pack_entry(length=64, mode="jump", jump_target=300)]) == (False, 0, COMMIT_BAD_INDEX)
    assert result([pack_entry(length=64, mode="branch", jump_target=511)]) == (False, 0, COMMIT_BAD_INDEX)

    # Without a trigger mode the jump target is not checked
    assert result([pack_entry(length=64, jump_target=300)]) == (True, 0, COMMIT_PASS)


def test_commit_invalid_successor():
    assert result([pack_entry(length=64, successor=1)]) == (False, 0, COMMIT_INVALID_TARGET)
    assert result([pack_entry(length=64, successor=1), pack_entry(valid=0, length=64)]) == (False, 0, COMMIT_INVALID_TARGET)
    assert result([GOOD, pack_entry(length=64, mode="jump", jump_target=5)]) == (False, 1, COMMIT_INVALID_TARGET)
    assert result([GOOD, pack_entry(length=64, mode="branch", jump_target=0)]) == (True, 0, COMMIT_PASS)


def test_commit_uncorrectable_entry_passes():
    table = [pack_entry(length=64, successor=1), pack_entry(length=40)]
    assert result(table, {1: 1 << 0 | 1 << 1}) == (True, 0, COMMIT_PASS)
    assert result(table) == (False, 1, COMMIT_BAD_LENGTH)


def test_commit_first_failure_wins():
    table = [GOOD, GOOD, GOOD, pack_entry(length=64, successor=9), GOOD, pack_entry(length=10)]
    assert result(table) == (False, 3, COMMIT_INVALID_TARGET)

    # Invalid entries are never checked
    assert result([GOOD, pack_entry(valid=0, length=1, reserved=7, successor=400)]) == (True, 0, COMMIT_PASS)


def test_commit_result_register():
    memory = ChannelMemory(table=[GOOD, GOOD, pack_entry(length=64, successor=300)])
    assert commit(memory.table_codewords()).register == 0x00040002


def table_of(entries):
    """Return a full table of payloads with the given entries by index."""
    table = [0] * 280
    for index, payload in entries.items():
        table[index] = payload
    return table


def test_commit_references_at_table_depth():
    # Entries 256 to 279 are in range, so an empty one is only not valid
    assert result([pack_entry(length=64, successor=256)]) == (False, 0, COMMIT_INVALID_TARGET)
    assert result([pack_entry(length=64, successor=279)]) == (False, 0, COMMIT_INVALID_TARGET)
    assert result([pack_entry(length=64, mode_1="jump", jump_target=279)]) == (False, 0, COMMIT_INVALID_TARGET)

    # 280 and above fail with reason 4, successor 280 to 510, target 280 to 511
    for index in (280, 300, 510):
        assert result([pack_entry(length=64, successor=index)]) == (False, 0, COMMIT_BAD_INDEX), index
        for mode in ({"mode": "jump"}, {"mode": "branch"}, {"mode_1": "jump"}, {"mode_1": "branch"}):
            assert result([pack_entry(length=64, jump_target=index, **mode)]) == (False, 0, COMMIT_BAD_INDEX), (index, mode)
    assert result([pack_entry(length=64, mode_1="branch", jump_target=511)]) == (False, 0, COMMIT_BAD_INDEX)
    assert result([pack_entry(length=64, successor=511, jump_target=510)]) == (True, 0, COMMIT_PASS)

    # High entries pass as successor, target and loop
    table = table_of({0: pack_entry(length=64, successor=279, mode_1="jump", jump_target=256),
                      256: pack_entry(length=64, start_word=16, successor=0),
                      279: pack_entry(length=64, start_word=32, passes=0, mode="branch", jump_target=256)})
    assert result(table) == (True, 0, COMMIT_PASS)

    # A failure at a high entry names it
    table = table_of({0: GOOD, 270: pack_entry(length=64, successor=280)})
    memory = ChannelMemory(table=table)
    assert commit(memory.table_codewords()).register == 0x0004010E
    table[270] = pack_entry(length=64, mode_1="jump", jump_target=300)
    assert result(table) == (False, 270, COMMIT_BAD_INDEX)


def test_commit_successor_before_target():
    # The successor is checked for range and validity before the jump target
    entry = pack_entry(length=64, successor=1, mode_1="jump", jump_target=300)
    assert result([entry]) == (False, 0, COMMIT_INVALID_TARGET)
    assert result([entry, pack_entry(length=64, start_word=16)]) == (False, 0, COMMIT_BAD_INDEX)


def test_table_depth():
    assert len(ChannelMemory().table_codewords()) == 280
    try:
        ChannelMemory(table=[0] * 281)
    except ValueError as error:
        assert "depth is 280" in str(error)
    else:
        raise AssertionError("a table of 281 entries was accepted")
