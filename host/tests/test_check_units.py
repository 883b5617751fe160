"""Rules of the splice check"""

import pytest

from holm_awg import check


def event(cycle, code, entry=0, offset=0, condition=0, channel=0):
    return (cycle, channel, code, entry, offset, 0, condition)


def test_check_window_alignment():
    # Start boundary's span, words 4,999 to 5,008, in entries 106 to 115
    assert list(check.span_entries(5000, 5000, 100)) == list(range(106, 116))
    assert check.window_word(5000, 100, 106) == 4999
    assert check.window_word(5000, 100, 115) == 5008


def test_check_trigger_recovery():
    events = [event(104, check.CODE_START), event(120, check.CODE_LOOP), event(200, check.CODE_JUMP, 3),
              event(260, check.CODE_BRANCH, 1, condition=1), event(300, check.CODE_END, 1)]
    given, failures = check.recover_triggers(events, [16, 40])
    assert given == {0: [100, 196], 1: [236]}
    assert failures == []

    # A branch with no room for a trigger after the holdoff of its condition
    events = [event(104, check.CODE_START), event(130, check.CODE_BRANCH, condition=1)]
    given, failures = check.recover_triggers(events, [16, 40])
    assert failures == [130]


def test_check_entry_columns():
    lengths = {0: 65, 1: 66, 2: 64}
    events = [event(10, check.CODE_START), event(26, check.CODE_LOOP, 0, 1), event(42, check.CODE_SUCCESSOR, 1, 2),
              event(50, check.CODE_JUMP, 2, 0), event(66, check.CODE_END, 2)]
    assert check.boundary_columns(events, lengths) == [
        (None, 0, None), (0, 0, 1), (0, 1, 1), (1, 2, None), (2, None, 0)]


def test_check_compare_end_and_end_records():
    stopped = [event(104, check.CODE_START), event(500, check.CODE_STOP, channel=0),
               event(104, check.CODE_START, channel=1), event(400, check.CODE_END, channel=1)]
    stopped.sort()
    assert check.compare_end(stopped, []) == (500, True)
    assert check.end_failures(stopped, 500) == []

    # A channel that went idle after a jump with no record fails, and E falls back to the last event
    silent = [event(104, check.CODE_START), event(20000, check.CODE_JUMP, 2)]
    assert check.compare_end(silent, [1000]) == (20064, False)
    assert check.end_failures(silent, 20064) == [0]


def test_check_depth_range():
    check.check_arguments(1, 1e-4, 5e-6, 2032, 2048, 16)
    with pytest.raises(ValueError):
        check.check_arguments(1, 1e-4, 5e-6, 2033, 2048, 16)
    with pytest.raises(ValueError):
        check.check_arguments(1, 1e-4, 5e-6, 100, 115, 16)


def test_check_play_range():
    check.check_arguments(1, 0.06, 5e-6, 0, 2048, 16)
    for play in (0, 0.0601):
        with pytest.raises(ValueError):
            check.check_arguments(1, play, 5e-6, 0, 2048, 16)


def test_check_goals():
    lengths = {0: 65, 1: 66}
    runs = [[event(10, check.CODE_START), event(26, check.CODE_LOOP, 0, 1), event(900, check.CODE_LOOP, 0, 2)]]
    goals = check.event_goals(runs, lengths, [500], 16)
    assert goals == [("started", None, None, None), ("index", 1, None, None), ("index", 2, None, None),
                     ("class", None, 0, None), ("class", None, 1, 1)]
