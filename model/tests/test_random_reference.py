# Random tables against a sample-stepping reference

import random

from awg import Channel, ChannelMemory, Entry, pack_entry, secded, simulate

D = 4
END = 511


def reference(table, wave, wave_flips, table_flips, idle, holdoff, triggers, cycles, holdoff_1=16, triggers_1=()):
    """Play word by word and sample by sample, straight from the playback rules."""
    entries = {}
    for index, payload in enumerate(table):
        data, _, bad = secded.decode(secded.encode(payload) ^ table_flips.get(index, 0))
        entries[index] = None if bad else Entry.unpack(data)

    classes = {}
    for word, mask in wave_flips.items():
        data = sum(wave[4 * word + lane] << (16 * lane) for lane in range(4))
        _, corrected, bad = secded.decode(secded.encode(data) ^ mask)
        classes[word] = 2 if bad else 1 if corrected else 0
    read = {}
    for word, mask in wave_flips.items():
        if classes[word] == 2:
            for lane in range(4):
                read[4 * word + lane] = wave[4 * word + lane] ^ (mask >> (16 * lane) & 0xFFFF)

    # Take each condition against the last cycle in which either was taken
    taken, last = {}, None
    for t in range(max(list(triggers) + list(triggers_1) + [-1]) + 1):
        passed = [k for k, (pulses, h) in enumerate(((triggers, holdoff), (triggers_1, holdoff_1)))
                  if t in pulses and (last is None or t - last >= max(h, 16))]
        if passed:
            taken[t] = passed
            last = t

    state = {"mode": "armed", "entry": None, "index": 0, "number": 0, "branch": None, "ecc": 0}
    events, stream = [], []
    counts = [0, 0]

    def begin(index, position, code, ecc, number=1, condition=0):
        if entries[index] is None:
            events.append((position // 4, 6, index, position % 4, ecc, 0))
            state.update(mode="idle")
            return
        events.append((position // 4, code, index, position % 4, ecc, condition))
        state.update(mode="playing", entry=index, index=0, number=number, branch=None, ecc=0)

    for n in range(cycles):
        # Act on triggers taken D cycles ago, through the owner of the last sample
        if n - D in taken:
            conditions = taken[n - D]
            if state["mode"] == "armed":
                begin(0, 4 * n, 0, 0, condition=0 if len(conditions) == 2 else conditions[0])
            elif state["mode"] in ("playing", "ended"):
                entry = entries[state["entry"]]
                modes = {k: [entry.mode_0, entry.mode_1][k] for k in conditions}
                jumps = [k for k in modes if modes[k] == 1]
                branches = [k for k in modes if modes[k] == 2]
                if len(jumps) == 2 or len(jumps) == 1:
                    begin(entry.jump_target, 4 * n, 3, state["ecc"], condition=0 if len(jumps) == 2 else jumps[0])
                elif branches and state["branch"] is None:
                    state["branch"] = 0 if len(branches) == 2 else branches[0]

        for lane in range(4):
            position = 4 * n + lane

            # Choose the next entry when the sample after a pass is needed
            if state["mode"] == "ended":
                entry, ecc = entries[state["entry"]], state["ecc"]
                if state["branch"] is not None:
                    begin(entry.jump_target, position, 4, ecc, condition=state["branch"])
                elif entry.passes == 0 or state["number"] < entry.passes:
                    begin(state["entry"], position, 1, ecc, state["number"] + 1)
                elif entry.successor != END:
                    begin(entry.successor, position, 2, ecc)
                else:
                    events.append((position // 4, 5, state["entry"], position % 4, ecc, 0))
                    state.update(mode="idle")

            if state["mode"] != "playing":
                stream.append(idle & 0xFFFE)
                continue
            entry = entries[state["entry"]]
            address = 4 * entry.start_word + state["index"]
            stream.append(read.get(address, wave[address]))

            # Count a word at its first played sample
            if state["index"] % 4 == 0:
                kind = classes.get(address // 4, 0)
                if kind:
                    counts[kind - 1] += 1
                    state["ecc"] |= kind
            state["index"] += 1

            # The pass still owns its last sample until the next one is chosen
            if state["index"] == entry.length:
                state["mode"] = "ended"

    return stream, [e for e in events if e[0] < cycles], counts


def random_case(rng):
    count = rng.randint(2, 8)
    table, wave, next_word = [], [rng.randrange(65536) for _ in range(16384)], 0
    for index in range(count):
        length = rng.choice([64, 65, 66, 67, rng.randint(64, 160)])
        mode = rng.choice([0, 1, 1, 2, 2])
        passes = rng.choice([1, 1, 2, 3, 0 if mode else 1])
        successor = rng.choice([END] + list(range(count)) * 2)
        table.append(pack_entry(start_word=next_word, length=length, passes=passes, successor=successor,
                                mode=mode, jump_target=rng.randrange(count)))
        next_word += -(-length // 4) + rng.randint(0, 3)

    wave_flips = {rng.randrange(next_word): (1 << rng.randrange(72)) | (rng.random() < 0.5) << rng.randrange(72)
                  for _ in range(rng.randint(0, 6))}
    table_flips = {rng.randrange(1, count): 3 << rng.randrange(60) for _ in range(rng.randint(0, 1))}

    triggers, t = [], rng.randint(0, 5)
    while t < 1500:
        triggers.append(t)
        t += rng.choice([3, 16, 17, 18, 19, 20, rng.randint(16, 200)])
    return table, wave, wave_flips, table_flips, rng.randrange(65536), rng.choice([16, 20, 40]), triggers


def test_random_tables_match_reference():
    rng = random.Random(2024)
    cycles = 1600
    compared = 0
    for case in range(40):
        table, wave, wave_flips, table_flips, idle, holdoff, triggers = random_case(rng)
        memory = ChannelMemory(samples=wave, table=table, wave_flips=wave_flips, table_flips=table_flips)
        result = simulate(Channel(memory, idle, holdoff, triggers), cycles)
        if not result.commit.passed:
            continue
        stream, events, counts = reference(table, wave, wave_flips, table_flips, idle, holdoff, triggers, cycles)
        assert [int(v) for v in result.stream.reshape(-1)] == stream, case
        assert [(e.cycle, e.code, e.entry, e.offset, e.ecc, e.condition) for e in result.events] == events, case
        assert [result.corrected, result.uncorrectable] == counts, case
        compared += 1
    print(f"{compared} random tables compared")
    assert compared >= 30


def random_two_condition_case(rng):
    table, wave, wave_flips, table_flips, idle, holdoff, triggers = random_case(rng)

    # Give every valid entry a mode_1, and condition 1 pulses of its own and on condition 0 cycles
    for index, payload in enumerate(table):
        entry = Entry.unpack(payload)
        mode_1 = rng.choice([0, 1, 1, 2, 2])
        table[index] = pack_entry(**{**vars(entry), "mode_1": mode_1, "length": None})
    triggers_1 = [t for t in triggers if rng.random() < 0.4]
    t = rng.randint(0, 40)
    while t < 1500:
        triggers_1.append(t)
        t += rng.choice([1, 5, 16, 17, 25, rng.randint(16, 300)])
    return table, wave, wave_flips, table_flips, idle, holdoff, triggers, rng.choice([16, 24, 60]), sorted(set(triggers_1))


def test_random_two_condition_tables_match_reference():
    rng = random.Random(2027)
    cycles = 1600
    compared = both = 0
    for case in range(40):
        table, wave, wave_flips, table_flips, idle, holdoff, triggers, holdoff_1, triggers_1 = \
            random_two_condition_case(rng)
        memory = ChannelMemory(samples=wave, table=table, wave_flips=wave_flips, table_flips=table_flips)
        result = simulate(Channel(memory, idle, holdoff, triggers, holdoff_1, triggers_1), cycles)
        if not result.commit.passed:
            continue
        stream, events, counts = reference(table, wave, wave_flips, table_flips, idle, holdoff, triggers, cycles,
                                           holdoff_1, triggers_1)
        assert [int(v) for v in result.stream.reshape(-1)] == stream, case
        assert [(e.cycle, e.code, e.entry, e.offset, e.ecc, e.condition) for e in result.events] == events, case
        assert [result.corrected, result.uncorrectable] == counts, case
        compared += 1
        both += len(set(result.taken) & set(result.taken_1))
    print(f"{compared} random two-condition tables compared, {both} cycles with both conditions taken")
    assert compared >= 30 and both >= 40
