#!/usr/bin/env python3
"""Write channel bench cases as model case files and run the model on each."""

import argparse
import json
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
TABLE_DEPTH = 280
END = 511


def entry(index, length, start_word, passes=1, successor=END, mode="none", jump_target=0, mode_1="none"):
    return {"entry": index, "length": length, "start_word": start_word, "passes": passes,
            "successor": successor, "mode": mode, "mode_1": mode_1, "jump_target": jump_target}


class Layout:
    """Place segments of random samples one after another in the waveform memory."""

    def __init__(self, generator):
        self.generator = generator
        self.next_word = 0
        self.segments = []

    def segment(self, length):
        start = self.next_word
        words = -(-length // 4)
        if start + words > 4096:
            raise ValueError("waveform memory full")
        samples = [self.generator.getrandbits(16) for _ in range(length)]
        self.segments.append({"start_word": start, "samples": samples})
        self.next_word = start + words
        return start


def chain(generator, lengths, layout, passes=None):
    table = []
    for index, length in enumerate(lengths):
        successor = index + 1 if index + 1 < len(lengths) else END
        count = passes[index] if passes else 1
        table.append(entry(index, length, layout.segment(length), count, successor))
    return table


def spaced_triggers(generator, first, count, low, high):
    times = []
    cycle = first
    for _ in range(count):
        times.append(cycle)
        cycle += generator.randint(low, high)
    return times


def split_conditions(generator, times, both=0.3, second=0.35):
    """Deal trigger times to condition 0, condition 1 or both in one cycle."""
    first_list = []
    second_list = []
    for cycle in times:
        draw = generator.random()
        if draw < both:
            first_list.append(cycle)
            second_list.append(cycle)
        elif draw < both + second:
            second_list.append(cycle)
        else:
            first_list.append(cycle)
    return first_list, second_list


def case_residues(generator):
    layout = Layout(generator)
    lengths = [64, 65, 66, 67] * 4 + [generator.randint(64, 140) for _ in range(20)]
    generator.shuffle(lengths)
    table = chain(generator, lengths, layout)
    return {"table": table, "segments": layout.segments, "triggers": [3]}, 1400


def case_loops(generator):
    layout = Layout(generator)
    lengths = [65, 66, 67, 64, 65, 67, 66]
    table = chain(generator, lengths, layout, passes=[8, 8, 8, 3, 9, 10, 11])
    return {"table": table, "segments": layout.segments, "triggers": [0]}, 1700


def case_jumps(generator):
    layout = Layout(generator)
    table = [
        entry(0, 64, layout.segment(64), 0, END, "jump", 1),
        entry(1, 67, layout.segment(67), 2, 2, "jump", 3),
        entry(2, 65, layout.segment(65), 0, END, "jump", 0),
        entry(3, 66, layout.segment(66), 1, 0, "jump", 2),
    ]
    triggers = [1] + spaced_triggers(generator, 30, 120, 16, 23)
    return {"table": table, "segments": layout.segments, "triggers": triggers}, 3000


def case_after_boundary(generator):
    layout = Layout(generator)
    table = [
        entry(0, 64, layout.segment(64), 1, 1, "jump", 2),
        entry(1, 65, layout.segment(65), 1, 0, "jump", 3),
        entry(2, 66, layout.segment(66), 2, 0, "jump", 1),
        entry(3, 67, layout.segment(67), 1, 1, "jump", 0),
    ]

    # Start, then a trigger 1, 2 or 3 cycles after the first natural boundary of each round
    triggers = [0]
    for delay in (13, 14, 15, 17, 18, 19):
        triggers.append(triggers[-1] + 16 + delay)
    triggers += spaced_triggers(generator, triggers[-1] + 17, 60, 16, 20)
    return {"table": table, "segments": layout.segments, "triggers": triggers}, 1600


def case_branch(generator):
    layout = Layout(generator)
    table = [
        entry(0, 130, layout.segment(130), 0, END, "branch", 1),
        entry(1, 67, layout.segment(67), 0, END, "jump", 2),
        entry(2, 65, layout.segment(65), 3, 3, "branch", 0),
        entry(3, 66, layout.segment(66), 0, END, "jump", 0),
    ]
    triggers = [2] + spaced_triggers(generator, 20, 100, 16, 40)
    return {"table": table, "segments": layout.segments, "triggers": triggers}, 3200


def case_conditions(generator):
    """Every pairing of the two modes, with triggers of one or both conditions in one cycle."""
    layout = Layout(generator)
    table = [
        entry(0, 130, layout.segment(130), 0, END, "jump", 1, "branch"),
        entry(1, 67, layout.segment(67), 2, 2, "none", 3, "jump"),
        entry(2, 66, layout.segment(66), 0, END, "branch", 4, "branch"),
        entry(3, 65, layout.segment(65), 3, 4, "jump", 5, "jump"),
        entry(4, 129, layout.segment(129), 0, END, "branch", 0, "jump"),
        entry(5, 64, layout.segment(64), 2, 0, "none", 2, "branch"),
    ]
    times = spaced_triggers(generator, 25, 160, 16, 45)
    first, second = split_conditions(generator, times)
    return {"table": table, "segments": layout.segments, "triggers": [2] + first, "triggers_1": second,
            "holdoff_1": 16}, 5200


def case_counted_branch(generator):
    """A branch counted on one condition, then a trigger of the other before the boundary."""
    layout = Layout(generator)
    table = [
        entry(0, 400, layout.segment(400), 0, END, "branch", 1, "jump"),
        entry(1, 401, layout.segment(401), 0, END, "jump", 2, "branch"),
        entry(2, 402, layout.segment(402), 0, END, "branch", 3, "branch"),
        entry(3, 403, layout.segment(403), 0, END, "none", 0, "branch"),
    ]

    # Count a branch early in a pass, then trigger the other condition 20 to 60 cycles later
    first = [0]
    second = []
    cycle = 30
    for _ in range(40):
        lists = (first, second) if generator.random() < 0.5 else (second, first)
        lists[0].append(cycle)
        lists[1].append(cycle + generator.randint(20, 60))
        cycle += generator.randint(110, 140)
    return {"table": table, "segments": layout.segments, "triggers": sorted(first), "triggers_1": sorted(second),
            "holdoff": 18, "holdoff_1": 20}, 5600


def case_armed_condition_1(generator):
    """Start on condition 1 alone, then a jump on condition 1 while condition 0 has no mode."""
    layout = Layout(generator)
    table = [entry(0, 66, layout.segment(66), 0, END, "none", 0, "jump")]
    return {"table": table, "segments": layout.segments, "triggers": [60, 100], "triggers_1": [3, 40]}, 200


def case_armed_both(generator):
    """Start on both conditions in one cycle, then a jump on both in one cycle."""
    layout = Layout(generator)
    table = [entry(0, 66, layout.segment(66), 2, END, "jump", 0, "jump")]
    return {"table": table, "segments": layout.segments, "triggers": [5, 30], "triggers_1": [5, 30]}, 200


def case_upper_entries(generator):
    """Entries 256 to 279 as successors, jump targets and looping entries."""
    layout = Layout(generator)
    table = [
        entry(0, 64, layout.segment(64), 1, 256),
        entry(256, 65, layout.segment(65), 3, 279, "jump", 270, "none"),
        entry(279, 66, layout.segment(66), 2, 270, "none", 0, "branch"),
        entry(270, 67, layout.segment(67), 2, 1, "jump", 279, "jump"),
        entry(1, 68, layout.segment(68), 1, 278),
        entry(278, 69, layout.segment(69), 0, END, "branch", 256, "jump"),
    ]
    times = spaced_triggers(generator, 60, 80, 16, 40)
    first, second = split_conditions(generator, times)
    return {"table": table, "segments": layout.segments, "triggers": [1] + first, "triggers_1": second}, 3000


def case_ecc(generator):
    layout = Layout(generator)
    lengths = [65, 66, 67, 64, 70]
    table = chain(generator, lengths, layout, passes=[2, 1, 3, 1, 1])
    table[4]["successor"] = 5
    table.append(entry(5, 64, layout.segment(64), 1, END))
    inject = [
        {"memory": "wave", "address": table[0]["start_word"], "bits": [5]},
        {"memory": "wave", "address": table[0]["start_word"] + 16, "bits": [70]},
        {"memory": "wave", "address": table[1]["start_word"] + 3, "bits": [1, 40]},
        {"memory": "wave", "address": table[2]["start_word"], "bits": [9, 10]},
        {"memory": "wave", "address": table[3]["start_word"] + 1, "bits": [63]},
        {"memory": "table", "address": 1, "bits": [20]},
        {"memory": "table", "address": 5, "bits": [2, 3]},
    ]
    return {"table": table, "segments": layout.segments, "inject": inject, "triggers": [5]}, 800


def case_random(generator):
    layout = Layout(generator)
    count = generator.randint(4, 12)
    indices = [0] + generator.sample(range(1, TABLE_DEPTH), count - 1)
    modes = ["none", "jump", "jump", "branch", "branch"]
    table = []
    for index in indices:
        length = generator.choice([64, 65, 66, 67, generator.randint(64, 200)])
        successor = generator.choice([END] + indices * 3)
        table.append(entry(index, length, layout.segment(length), generator.randint(0, 4),
                           successor, generator.choice(modes), generator.choice(indices),
                           generator.choice(modes)))
    times = spaced_triggers(generator, generator.randint(0, 5), 150, 16, 30)
    triggers, triggers_1 = split_conditions(generator, times)

    # Flip one or two bits in some words, heads and tails among them, and in one entry
    inject = []
    for row in table:
        words = -(-row["length"] // 4)
        for word in {0, 1, words - 1, generator.randrange(words)}:
            if generator.random() < 0.3:
                bits = generator.sample(range(72), generator.choice((1, 1, 2)))
                inject.append({"memory": "wave", "address": row["start_word"] + word, "bits": bits})
    if count > 1 and generator.random() < 0.5:
        inject.append({"memory": "table", "address": generator.choice(indices[1:]),
                       "bits": generator.sample(range(72), generator.choice((1, 2)))})
    return {"table": table, "segments": layout.segments, "inject": inject, "triggers": triggers,
            "triggers_1": triggers_1, "holdoff_1": generator.choice((16, 17, 24))}, 4000


def commit_case(fault):
    """Return a maker of a small table with one COMMIT fault, or none."""

    def maker(generator):
        layout = Layout(generator)
        table = [
            entry(0, 64, layout.segment(64), 2, 1, "jump", 2),
            entry(1, 65, layout.segment(65), 1, 2),
            entry(2, 66, layout.segment(66), 1, END, "branch", 0),
        ]
        inject = []
        if fault == "entry_zero_invalid":
            table[0]["valid"] = 0
        elif fault == "entry_zero_uncorrectable":
            inject.append({"memory": "table", "address": 0, "bits": [7, 30]})
        elif fault == "bad_length":
            table[1]["length"] = 63
        elif fault == "outside_memory":
            table[2]["start_word"] = 4096 - 16
        elif fault == "reserved_field":
            table[1]["reserved"] = 4
        elif fault == "mode_1_reserved":
            table[2]["mode_1"] = "reserved"
        elif fault == "bad_successor":
            table[1]["successor"] = TABLE_DEPTH
        elif fault == "bad_target":
            table[2]["jump_target"] = 300
        elif fault == "bad_target_mode_1":
            table[1].update(mode_1="jump", jump_target=TABLE_DEPTH)
        elif fault == "invalid_last_entry":
            table[1]["successor"] = TABLE_DEPTH - 1
        elif fault == "last_entry":
            table[1]["successor"] = TABLE_DEPTH - 1
            table.append(entry(TABLE_DEPTH - 1, 67, layout.segment(67), 1, 2, "none", 0, "jump"))
        elif fault == "invalid_successor":
            table[1]["successor"] = 7
        elif fault == "invalid_target":
            table[0]["jump_target"] = 9
        elif fault == "uncorrectable_target":
            inject.append({"memory": "table", "address": 2, "bits": [0, 1]})
        return {"table": table, "segments": layout.segments, "inject": inject, "triggers": [0]}, 300

    return maker


COMMIT_FAULTS = ("entry_zero_invalid", "entry_zero_uncorrectable", "bad_length", "outside_memory",
                 "reserved_field", "mode_1_reserved", "bad_successor", "bad_target", "bad_target_mode_1",
                 "invalid_successor", "invalid_target", "invalid_last_entry", "last_entry",
                 "uncorrectable_target")

CASES = {
    "residues": case_residues,
    "loops": case_loops,
    "jumps": case_jumps,
    "after_boundary": case_after_boundary,
    "branch": case_branch,
    "ecc": case_ecc,
    "conditions": case_conditions,
    "counted_branch": case_counted_branch,
    "armed_condition_1": case_armed_condition_1,
    "armed_both": case_armed_both,
    "upper_entries": case_upper_entries,
}


def write_case(name, maker, seed, directory):
    generator = random.Random(seed)
    channel, cycles = maker(generator)
    channel = {"holdoff": 16, "holdoff_1": 16, **channel}
    channel.update({"channel": 0, "idle": generator.getrandbits(16)})
    case = {"cycles": cycles, "channels": [channel]}
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.json").write_text(json.dumps(case))
    result = subprocess.run([sys.executable, "-m", "awg.expect", str(folder / "case.json"), str(folder)],
                            cwd=ROOT / "model", capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit(f"channel_cases: model failed on {name}")
    print(f"channel_cases: {name} (seed {seed}), {cycles} cycles")


def spoil(folder):
    """Change one expected word and one event offset, so the bench must fail."""
    stream = (folder / "channel0_stream.txt").read_text().splitlines()
    fields = stream[200].split()
    fields[0] = f"{int(fields[0], 16) ^ 1 << 20:016x}"
    stream[200] = " ".join(fields)
    (folder / "channel0_stream.txt").write_text("\n".join(stream) + "\n")
    events = (folder / "events.txt").read_text().splitlines()
    fields = events[3].split()
    fields[4] = str((int(fields[4]) + 1) % 4)
    events[3] = " ".join(fields)
    (folder / "events.txt").write_text("\n".join(events) + "\n")
    print(f"channel_cases: spoiled a word and an event offset in {folder.name}")


def spoil_condition(folder):
    """Change the condition of the first triggered event on condition 1, so the bench must fail."""
    events = (folder / "events.txt").read_text().splitlines()
    for number, line in enumerate(events):
        fields = line.split()
        if fields[6] == "1":
            fields[6] = "0"
            events[number] = " ".join(fields)
            break
    else:
        raise SystemExit(f"channel_cases: no event of condition 1 in {folder.name} to spoil")
    (folder / "events.txt").write_text("\n".join(events) + "\n")
    print(f"channel_cases: spoiled the condition of event {number} in {folder.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--random", type=int, default=6, help="number of random cases")
    parser.add_argument("--spoil", action="store_true",
                        help="write the spoiled cases only, in folders word and condition, to show that the "
                        "bench fails")
    args = parser.parse_args()

    if args.spoil:
        write_case("spoiled", case_jumps, 3, args.directory / "word")
        spoil(args.directory / "word" / "spoiled")
        write_case("spoiled", case_conditions, 7, args.directory / "condition")
        spoil_condition(args.directory / "condition" / "spoiled")
        return

    for seed, (name, maker) in enumerate(CASES.items(), start=1):
        write_case(name, maker, seed, args.directory)
    for seed, fault in enumerate(COMMIT_FAULTS, start=50):
        write_case(f"commit_{fault}", commit_case(fault), seed, args.directory)
    for index in range(args.random):
        write_case(f"random_{index}", case_random, 100 + index, args.directory)


if __name__ == "__main__":
    main()
