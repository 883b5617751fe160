# Two trigger conditions

import random

from awg.constants import (
    EVENT_BRANCH, EVENT_END, EVENT_JUMP, EVENT_LOOP, EVENT_START, EVENT_SUCCESSOR,
    EVENT_TABLE_ERROR,
)
from awg.sequencer import filter_holdoff, take_triggers
from playback import conditioned_events, expected, flat, run

START = 16


def boundary(position, code, entry, ecc=0, condition=0):
    return (position // 4, code, entry, position % 4, ecc, condition)


def test_shared_window():
    # Condition 1 at 20 falls inside its own holdoff of 25 from the start at 0, at 30 it is taken
    assert take_triggers([[0, 40], [20, 30]], [16, 25]) == [(0, (0,)), (30, (1,))]

    # The condition 0 trigger at 20 restarts the window, so condition 1 waits 40 cycles from there
    assert take_triggers([[0, 20], [0, 20, 45, 60]], [16, 40]) == [(0, (0, 1)), (20, (0,)), (60, (1,))]

    # Each condition is judged against the same start, with its own holdoff
    assert take_triggers([[20], [20]], [16, 40]) == [(20, (0, 1))]
    assert take_triggers([[0, 30], [30]], [16, 40]) == [(0, (0,)), (30, (0,))]
    assert take_triggers([[0, 30], [30]], [40, 16]) == [(0, (0,)), (30, (1,))]

    # An ignored pulse does not restart the window, and holdoffs below 16 act as 16
    assert take_triggers([[0], [10, 16]], [16, 16]) == [(0, (0,)), (16, (1,))]
    assert take_triggers([[0], [15, 16]], [16, 5]) == [(0, (0,)), (16, (1,))]

    # The first pulse of either condition is taken, repeats in one list are one pulse
    assert take_triggers([[], [7, 7]], [16, 16]) == [(7, (1,))]
    assert take_triggers([[9], []], [16, 16]) == [(9, (0,))]
    assert filter_holdoff([0, 19, 20, 30, 39, 41], 20) == [0, 20, 41]


def test_shared_window_spacing():
    # Any two taken cycles are at least 16 apart, and each taken pulse met its own holdoff
    rng = random.Random(11)
    for _ in range(200):
        holdoffs = [rng.choice([0, 16, 17, 25, 40]), rng.choice([0, 16, 20, 33])]
        pulses = [sorted(rng.sample(range(400), rng.randint(0, 40))) for _ in range(2)]
        taken = take_triggers(pulses, holdoffs)
        for (before, _), (after, conditions) in zip(taken, taken[1:]):
            assert after - before >= 16
            for k in conditions:
                assert after - before >= max(holdoffs[k], 16)
        for cycle, conditions in taken:
            assert all(cycle in pulses[k] for k in conditions)
    print("200 random pulse sets keep the shared window")


def test_shared_window_in_playback():
    table = {0: dict(length=400, mode_1="jump", jump_target=1), 1: dict(length=64, start_word=128)}

    # Holdoff 1 of 20: the pulse at 19 is ignored, 20 jumps, 40 finds entry 1 without a mode
    result = run(table, [0], 80, triggers_1=[19, 20, 40], holdoff_1=20)
    assert (result.taken, result.taken_1) == ([0], [20, 40])
    assert flat(result) == expected(4, [(0, 0, 80), (1, 0, 64)], 80)
    assert conditioned_events(result) == [(4, EVENT_START, 0, 0, 0, 0), (24, EVENT_JUMP, 1, 0, 0, 1),
                                          (40, EVENT_END, 1, 0, 0, 0)]

    # Holdoff 1 of 40 ignores 19 and 20, so 40 jumps
    result = run(table, [0], 80, triggers_1=[19, 20, 40], holdoff_1=40)
    assert result.taken_1 == [40]
    assert flat(result) == expected(4, [(0, 0, 160), (1, 0, 64)], 80)
    assert conditioned_events(result)[1:] == [(44, EVENT_JUMP, 1, 0, 0, 1), (60, EVENT_END, 1, 0, 0, 0)]

    # A long holdoff of condition 0 does not hold up condition 1
    result = run(table, [0], 60, holdoff=40, triggers_1=[16])
    assert conditioned_events(result)[1] == (20, EVENT_JUMP, 1, 0, 0, 1)

    # Condition 0 has no mode on entry 0, so its trigger only starts the window
    result = run(table, [0, 16], 80, triggers_1=[20])
    assert (result.taken, result.taken_1) == ([0, 16], [])
    assert flat(result) == expected(4, [(0, 0, 304)], 80)


def test_start_by_either_condition():
    table = {0: dict(length=64)}
    result = run(table, [], 40, triggers_1=[5])
    assert flat(result) == expected(9, [(0, 0, 64)], 40)
    assert conditioned_events(result) == [(9, EVENT_START, 0, 0, 0, 1), (25, EVENT_END, 0, 0, 0, 0)]

    # Both in one cycle start once with condition 0
    result = run(table, [3], 40, triggers_1=[3])
    assert result.taken == result.taken_1 == [3]
    assert conditioned_events(result) == [(7, EVENT_START, 0, 0, 0, 0), (23, EVENT_END, 0, 0, 0, 0)]

    # The window of the start holds off the other condition
    result = run(table, [10], 40, triggers_1=[0])
    assert (result.taken, result.taken_1) == ([], [0])
    assert conditioned_events(result)[0] == (4, EVENT_START, 0, 0, 0, 1)


# Both conditions in one cycle on entry 0 (200 samples), by its modes: (code, condition) or None
PAIRS = {
    ("none", "none"): None,
    ("jump", "none"): (EVENT_JUMP, 0),
    ("none", "jump"): (EVENT_JUMP, 1),
    ("jump", "jump"): (EVENT_JUMP, 0),
    ("branch", "none"): (EVENT_BRANCH, 0),
    ("none", "branch"): (EVENT_BRANCH, 1),
    ("branch", "branch"): (EVENT_BRANCH, 0),
    ("jump", "branch"): (EVENT_JUMP, 0),
    ("branch", "jump"): (EVENT_JUMP, 1),
}


def test_both_conditions_every_mode_pair():
    for (mode_0, mode_1), outcome in PAIRS.items():
        table = {0: dict(length=200, mode=mode_0, mode_1=mode_1, jump_target=1, successor=2),
                 1: dict(length=64, start_word=64), 2: dict(length=64, start_word=96)}
        result = run(table, [0, 20], 100, triggers_1=[20])
        assert (result.taken, result.taken_1) == ([0, 20], [20])
        start = (4, EVENT_START, 0, 0, 0, 0)

        # Cut at W[24], or the pass ends at W[54] lane 0
        if outcome is None:
            assert flat(result) == expected(4, [(0, 0, 200), (2, 0, 64)], 100), (mode_0, mode_1)
            wanted = [start, (54, EVENT_SUCCESSOR, 2, 0, 0, 0), (70, EVENT_END, 2, 0, 0, 0)]
        elif outcome[0] == EVENT_JUMP:
            assert flat(result) == expected(4, [(0, 0, 80), (1, 0, 64)], 100), (mode_0, mode_1)
            wanted = [start, (24, EVENT_JUMP, 1, 0, 0, outcome[1]), (40, EVENT_END, 1, 0, 0, 0)]
        else:
            assert flat(result) == expected(4, [(0, 0, 200), (1, 0, 64)], 100), (mode_0, mode_1)
            wanted = [start, (54, EVENT_BRANCH, 1, 0, 0, outcome[1]), (70, EVENT_END, 1, 0, 0, 0)]
        assert conditioned_events(result) == wanted, (mode_0, mode_1)


def counted_branch_run(mode_0, mode_1, triggers, triggers_1):
    table = {0: dict(length=200, mode=mode_0, mode_1=mode_1, jump_target=1, successor=2),
             1: dict(length=64, start_word=64), 2: dict(length=64, start_word=96)}
    return run(table, triggers, 100, triggers_1=triggers_1)


def test_counted_branch_against_other_condition():
    start = (4, EVENT_START, 0, 0, 0, 0)

    # Branch of condition 0 counted at 20, then a jump of condition 1 at 36 cuts at W[40] and drops it
    result = counted_branch_run("branch", "jump", [0, 20], [36])
    assert flat(result) == expected(4, [(0, 0, 144), (1, 0, 64)], 100)
    assert conditioned_events(result) == [start, (40, EVENT_JUMP, 1, 0, 0, 1), (56, EVENT_END, 1, 0, 0, 0)]

    # A branch of condition 1 against the counted branch of condition 0 changes nothing
    result = counted_branch_run("branch", "branch", [0, 20], [36])
    assert flat(result) == expected(4, [(0, 0, 200), (1, 0, 64)], 100)
    assert conditioned_events(result) == [start, (54, EVENT_BRANCH, 1, 0, 0, 0), (70, EVENT_END, 1, 0, 0, 0)]

    # Counted first by condition 1, the branch record names condition 1
    result = counted_branch_run("branch", "branch", [0, 36], [20])
    assert conditioned_events(result) == [start, (54, EVENT_BRANCH, 1, 0, 0, 1), (70, EVENT_END, 1, 0, 0, 0)]

    # A jump of condition 0 drops the branch of condition 1
    result = counted_branch_run("jump", "branch", [0, 36], [20])
    assert flat(result) == expected(4, [(0, 0, 144), (1, 0, 64)], 100)
    assert conditioned_events(result) == [start, (40, EVENT_JUMP, 1, 0, 0, 0), (56, EVENT_END, 1, 0, 0, 0)]

    # Both conditions in branch mode after a counted branch of condition 1, and jump plus branch after one
    result = counted_branch_run("branch", "branch", [0, 36], [20, 36])
    assert conditioned_events(result)[1] == (54, EVENT_BRANCH, 1, 0, 0, 1)
    result = counted_branch_run("branch", "jump", [0, 20, 36], [36])
    assert conditioned_events(result)[1] == (40, EVENT_JUMP, 1, 0, 0, 1)


def test_branch_then_jump_of_other_condition():
    # A branch of condition 1 into entry 1, whose jump of condition 0 keeps the latency D
    table = {0: dict(length=66, mode_1="branch", jump_target=1),
             1: dict(length=200, mode="jump", jump_target=2),
             2: dict(length=64, start_word=128)}
    for second in range(32, 41):
        result = run(table, [0, second], 120, triggers_1=[16])
        cut = 4 * (second + 4)
        assert flat(result) == expected(4, [(0, 0, 66), (1, 0, cut - 82), (2, 0, 64)], 120), second
        assert conditioned_events(result) == [(4, EVENT_START, 0, 0, 0, 0), (20, EVENT_BRANCH, 1, 2, 0, 1),
                                              (second + 4, EVENT_JUMP, 2, 0, 0, 0),
                                              boundary(cut + 64, EVENT_END, 2)], second


def decision_cycle_table(length, mode_0, mode_1):
    # Entry 1 starts at sample 80 and ends at 80 + length, in W[36] for lengths 64 to 67
    return {0: dict(length=64, successor=1),
            1: dict(length=length, mode=mode_0, mode_1=mode_1, jump_target=3, successor=2),
            2: dict(length=64, mode_1="jump", jump_target=3),
            3: dict(length=64)}


def test_both_conditions_in_decision_cycle():
    for length in range(64, 68):
        end = 80 + length
        head = [(4, EVENT_START, 0, 0, 0, 0), (20, EVENT_SUCCESSOR, 1, 0, 0, 0)]

        # Jump and branch at e - D = 32 jump at W[36], so the samples of entry 1 in W[36] are lost
        for mode_0, mode_1, condition in (("jump", "branch", 0), ("branch", "jump", 1)):
            result = run(decision_cycle_table(length, mode_0, mode_1), [0, 32], 80, triggers_1=[32])
            assert flat(result) == expected(4, [(0, 0, 64), (1, 0, 64), (3, 0, 64)], 80), (length, mode_0)
            assert conditioned_events(result) == head + [(36, EVENT_JUMP, 3, 0, 0, condition),
                                                         (52, EVENT_END, 3, 0, 0, 0)], (length, mode_0)

        # A branch alone at e - D lets the pass finish and keeps its splice offset
        for mode_0, mode_1, condition in (("branch", "none", 0), ("none", "branch", 1), ("branch", "branch", 0)):
            result = run(decision_cycle_table(length, mode_0, mode_1), [0, 32], 80, triggers_1=[32])
            assert flat(result) == expected(4, [(0, 0, 64), (1, 0, length), (3, 0, 64)], 80), (length, mode_0)
            assert conditioned_events(result) == head + [boundary(end, EVENT_BRANCH, 3, 0, condition),
                                                         boundary(end + 64, EVENT_END, 3)], (length, mode_0)

        # One cycle later entry 2 decides, and only its condition 1 jumps, at W[37]
        result = run(decision_cycle_table(length, "jump", "branch"), [0, 33], 80, triggers_1=[33])
        assert flat(result) == expected(4, [(0, 0, 64), (1, 0, length), (2, 0, 68 - length), (3, 0, 64)], 80)
        assert conditioned_events(result) == head + [boundary(end, EVENT_SUCCESSOR, 2), (37, EVENT_JUMP, 3, 0, 0, 1),
                                                     (53, EVENT_END, 3, 0, 0, 0)], length


def test_condition_1_branch_deadline():
    for length in range(64, 68):
        end = START + 64 + length
        e = end // 4
        table = {0: dict(length=64, successor=1),
                 1: dict(length=length, mode_1="branch", jump_target=3, successor=2),
                 2: dict(length=64),
                 3: dict(length=64)}

        # Taken at e - D, the branch counts, and condition 0 has no mode here
        result = run(table, [0, e - 4], 120, triggers_1=[e - 4])
        assert flat(result) == expected(4, [(0, 0, 64), (1, 0, length), (3, 0, 64)], 120), length
        assert conditioned_events(result)[2] == boundary(end, EVENT_BRANCH, 3, 0, 1)

        # One cycle later it finds entry 2 without a mode
        result = run(table, [0], 120, triggers_1=[e - 3])
        assert flat(result) == expected(4, [(0, 0, 64), (1, 0, length), (2, 0, 64)], 120), length
        assert conditioned_events(result)[2] == boundary(end, EVENT_SUCCESSOR, 2)


def test_condition_1_jump_every_lane():
    table = {0: dict(length=65, passes=0, mode_1="jump", jump_target=1), 1: dict(length=67)}
    for cycle in range(16, 90):
        result = run(table, [0], 140, triggers_1=[cycle])
        cut = 4 * (cycle + 4)
        played = cut - START
        pieces = [(0, 0, 65)] * (played // 65) + ([(0, 0, played % 65)] if played % 65 else [])
        assert flat(result) == expected(4, pieces + [(1, 0, 67)], 140), cycle

        loops = [boundary(p, EVENT_LOOP, 0) for p in range(START + 65, cut, 65)]
        assert conditioned_events(result) == ([(4, EVENT_START, 0, 0, 0, 0)] + loops
                                              + [(cycle + 4, EVENT_JUMP, 1, 0, 0, 1),
                                                 boundary(cut + 67, EVENT_END, 1)]), cycle

        # The same pulse on condition 0 does nothing, because mode_0 is none
        result = run(table, [0, cycle], 140)
        assert EVENT_JUMP not in [e[1] for e in conditioned_events(result)], cycle


def test_high_entries():
    # Entries 256 to 279 as successor, loop, jump target and branch target
    table = {0: dict(length=64, successor=256),
             256: dict(length=65, passes=2, successor=279, start_word=100),
             279: dict(length=66, passes=0, mode_1="jump", jump_target=270, start_word=200),
             270: dict(length=67, mode="branch", jump_target=257, start_word=300),
             257: dict(length=64, start_word=400)}
    result = run(table, [0, 106], 140, triggers_1=[90])
    assert result.commit.passed
    pieces = [(0, 0, 64), (256, 0, 65), (256, 0, 65), (279, 0, 66), (279, 0, 66), (279, 0, 34),
              (270, 0, 67), (257, 0, 64)]
    assert flat(result) == expected(4, pieces, 140)
    assert conditioned_events(result) == [
        (4, EVENT_START, 0, 0, 0, 0), (20, EVENT_SUCCESSOR, 256, 0, 0, 0), (36, EVENT_LOOP, 256, 1, 0, 0),
        (52, EVENT_SUCCESSOR, 279, 2, 0, 0), (69, EVENT_LOOP, 279, 0, 0, 0), (85, EVENT_LOOP, 279, 2, 0, 0),
        (94, EVENT_JUMP, 270, 0, 0, 1), (110, EVENT_BRANCH, 257, 3, 0, 0), (126, EVENT_END, 257, 3, 0, 0),
    ]

    # The samples of entry 256 are not those of entry 0
    assert expected(0, [(256, 0, 4)], 1) != expected(0, [(0, 0, 4)], 1)


def test_table_error_by_condition_1():
    # The jump of condition 1 reaches an uncorrectable entry, and the table-error record names no condition
    table = {0: dict(length=100, mode_1="jump", jump_target=1), 1: dict(length=64)}
    result = run(table, [0], 60, table_flips={1: 1 << 7 | 1 << 30}, triggers_1=[20])
    assert flat(result) == expected(4, [(0, 0, 80)], 60)
    assert conditioned_events(result) == [(4, EVENT_START, 0, 0, 0, 0), (24, EVENT_TABLE_ERROR, 1, 0, 0, 0)]
