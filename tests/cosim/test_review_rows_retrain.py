"""Read capture retrain review cases on the co-simulation"""

import os
import re
import time

import pytest

from holm_awg import registers as reg
from holm_awg.frames import Opcode
from holm_awg.trace import TraceReader

import expected as ex
import planted
import scenario
from scenario import BUILD_RUNS, Playback, say
from test_review_rows import BenchTransport

FULL = os.environ.get("COSIM_FULL") == "1"

# Pin 0 edges every 17 cycles, the worst legal record rate
PERIOD = 17
FIRST = 20

# Records of one checked batch while the channels play and in the drain, under the 1,088 that release 1.4
# asked between two retrains
SMALL_BATCH = 64
DRAIN_BATCH = 1024
SPACING_RECORDS = 1088
SPACING_TIME = 80e-6

# Assumed upload rate of the USB bridge, below the ring's spare read rate at the worst record rate, so that
# the upload FIFO is full when a training starts and the next batch is there as soon as it ends
UPLOAD = 40e6

# Error line of the HyperRAM model in the simulation log, with its time in ns
HYPERRAM_ERROR = re.compile(r"HYPERRAM ERROR: .* at ([0-9.]+) ns\)")

# HRAM_CAPTURE bit 25, the retrain held by the ring
HELD = 1 << 25

# Core cycles that trigger pin 2 holds the clk_hram domain in reset on the planted build
HRAM_RESET_CYCLES = 40

# Core cycles that trigger pin 3 holds the core in reset on the planted build
CORE_RESET_CYCLES = 80

# Simulated seconds that the host takes to decide after a lost HRAM_RETRAIN answer, long enough for the first
# training after a clk_hram reset to end
SLOW_DECISION = 200e-6

# Time from a clk_hram reset assertion within which every channel gives a dated event again
REDATED = 5e-6


class RetrainTransport(BenchTransport):
    """The bench transport, with after_lost(request) called once a lost response has been taken"""

    def __init__(self, directory, binary, **arguments):
        super().__init__(directory, binary, **arguments)
        self.after_lost = lambda request: None

    def send(self, data):
        lost = len(self.lost)
        super().send(data)
        if len(self.lost) > lost:
            self.after_lost(self.lost[-1][2:])


class Watch:
    """Logs the HRAM_RETRAIN writes, HRAM_CAPTURE reads and records received through one port"""

    def __init__(self, port):
        self.port = port
        self.received = 0
        self.words = []
        self.retrains = []
        self.captures = []
        self.read_trace = port.read_trace
        self.read_word = port.read_word
        self.write_word = port.write_word
        port.read_trace = self.trace
        port.read_word = self.read
        port.write_word = self.write

    def now(self):
        return self.port.transport.time

    def trace(self, count):
        records = self.read_trace(count)
        self.received += len(records)
        self.words += records
        return records

    def read(self, address, check=True):
        value = self.read_word(address, check)
        if address == reg.HRAM_CAPTURE:
            self.captures.append((self.now(), self.received, value))
        return value

    def write(self, address, value, check=True, attempts=None):
        if address != reg.HRAM_RETRAIN:
            return self.write_word(address, value, check, attempts)
        entry = [self.now(), self.received, value, None]
        self.retrains.append(entry)
        entry[3] = self.write_word(address, value, check, attempts)
        return entry[3]

    def ends(self):
        """Time and records received at each capture read that first shows a training ended"""
        found = []
        running = True
        for moment, received, value in self.captures:
            ended = bool(value >> 30) and not value & HELD
            if ended and running:
                found.append((moment, received))
            running = not ended
        return found

    def gaps(self):
        """Time and records received from the poll that showed the training before ended to each later write"""
        found = []
        ends = self.ends()
        for moment, received, _, _ in self.retrains:
            before = [end for end in ends if end[0] < moment]
            if len(before) > 1:
                found.append((moment - before[-1][0], received - before[-1][1]))
        return found


class FirstReadReader(TraceReader):
    """A reader that makes no retrain before its first read, so that its first batch check carries count 1"""

    def __init__(self, port):
        super().__init__(port)
        self.retrain_due = False


def reset_hram(transport, cycles=HRAM_RESET_CYCLES):
    """Hold the clk_hram domain in reset through pin 2 of the planted build"""
    transport.drive_pin(2, transport.cycle + 2, 1)
    transport.drive_pin(2, transport.cycle + 2 + cycles, 0)
    say(f"clk_hram reset through pin 2 for {cycles} cycles from cycle {transport.cycle + 2}")


def play(binary, name, cycles, batch, drain_batch, configure=None, during=None, host_rate=None, cut=None):
    """Play the worst rate for cycles, reading and checking each batch, then stop capture and drain

    configure(transport, run, watch) is called before capture starts and
    during(run, watch) after every read while the channels play. The model
    runs to the write that stopped capture, or to the core cycle cut when
    it is given (a list, filled while the test runs). Returns what the test
    compares.
    """
    directory = BUILD_RUNS / "review_retrain" / name
    transport = RetrainTransport(directory / "sim", binary, limit=50e-3, host_rate=host_rate)
    started = time.monotonic()
    try:
        pulses = {0: list(range(FIRST, cycles, PERIOD))}
        run = Playback(transport, "worst_rate.json", pulses, cycles, (0, 1), directory)
        run.bring_up()
        run.load()
        dropped_before = run.port.read(reg.TRACE_DROPPED, reg.TRACE_DROPPED_LENGTH)
        watch = Watch(run.port)
        if configure is not None:
            configure(transport, run, watch)
        run.start()
        reader = run.reader
        reader.batch = batch
        trace_start = run.trace_start()

        # Read while the channels write, checking each whole batch
        while run.model_cycle() < cycles:
            reader.read_records(255)
            if len(reader.pending) >= batch:
                reader.validate()
            if during is not None:
                during(run, watch)
        say(f"{name}: {len(reader.records)} records kept while the channels play, {watch.received} received, "
            f"at {transport.time * 1e6:.1f} us")

        # Drain the backlog once capture stops
        run.end_play()
        reader.batch = drain_batch
        reader.drain()
        dropped_after = reader.dropped()
        say(f"{name}: drained {len(reader.records)} records at {transport.time * 1e6:.1f} us, {reader.checks} eye "
            f"checks, {len(reader.retrains)} retrains, {reader.ring_resets} ring resets, {reader.lost} records "
            f"lost with them, {reader.unchecked} released without a check")

        # Run the model to the cycle before the write that stopped capture
        horizon = cut[0] - run.origin if cut else run.capture_stop()
        case = ex.model_case(run.sequence, pulses, horizon, (0, 1), trace_start)
        model_dir = ex.run_model(case, directory / "model_run")
        faults = transport.faults()
    finally:
        transport.close()
    say(f"{name}: done in {time.monotonic() - started:.0f} s of wall time")
    events = [(e.cycle, e.channel, e.code, e.entry, e.offset, e.ecc, e.condition) for e in reader.events]
    model = [e for e in ex.model_events(model_dir) if trace_start <= e[0] < horizon]
    return {"run": run, "reader": reader, "watch": watch, "transport": transport, "faults": faults,
            "trace_start": trace_start, "horizon": horizon,
            "records": ex.model_records(model_dir), "events": events, "model_events": model,
            "dropped": [(after - before) % (1 << 32) for before, after in zip(dropped_before, dropped_after)]}


def judge_ring_reset(result, reset):
    """Compare a drain cut by one clk_hram reset with the model

    reset gives the reader's records and events kept, its pending records
    and the records received when the reset was driven. The batch pending
    at the reset must be counted as lost, and the reader may count with it
    the records that it received after the reset before it saw ring_reset.
    The kept records must be the model's first records, and from its first
    event after the reset on, every channel must give the model's events
    without a gap.
    """
    reader, watch = result["reader"], result["watch"]
    cut = cut_errors(result, reset)
    assert [fault for fault in result["faults"] if not (cut and fault == "HyperRAM model errors")] == []
    say(f"ring reset: {reader.ring_resets} ring resets seen, losses (pending, received) {reset['losses']}")
    losses = [loss for loss in reset["losses"] if loss[0]]
    assert reader.ring_resets >= 1 and len(losses) == 1
    pending, received = losses[0]
    say(f"ring reset: {reset['pending']} records pending at the reset, {received - reset['received']} received "
        f"after it, {pending} lost at the ring reset seen by the reader, {reader.lost} counted")
    assert pending == reset["pending"] + received - reset["received"]
    assert reset["pending"] <= reader.lost <= pending

    # Show whether the records received after the reset, before the status read that shows it, came from the
    # emptied ring and are read again after the rewind
    late = watch.words[reset["received"]:received]
    kept = reset["kept"]
    again = reader.records[kept:kept + len(late)] == late
    say(f"ring reset: the {len(late)} records received after the reset are {'' if again else 'not '}read again")

    # Compare the records kept before the reset
    assert ex.compare_records(reader.records[:kept], result["records"][:kept]) == []

    # Compare the events after the reset channel by channel, from the first that the ring kept. A record
    # offered while the reset holds the record FIFO closed is dropped and counted, with the extension that it
    # then owes.
    after = result["events"][reset["events"]:]
    reset_cycle = reset["cycle"] - result["run"].origin
    for channel in range(4):
        got = [e for e in after if e[1] == channel]
        assert got, f"channel {channel} gave no event after the clk_hram reset"
        want = [e for e in result["model_events"] if e[1] == channel and e[0] >= got[0][0]]
        closed = [e for e in result["model_events"] if e[1] == channel and reset_cycle - 6 <= e[0] < got[0][0]]
        say(f"channel {channel}: {len(got)} events after the reset from model cycle {got[0][0]}, "
            f"{(got[0][0] - reset_cycle) * ex.CYCLE * 1e6:.2f} us after it, {len(closed)} events of the model "
            f"in between, TRACE_DROPPED rise {result['dropped'][channel]}")
        assert ex.compare_events(got, want) == []
        assert (got[0][0] - reset_cycle) * ex.CYCLE < REDATED
        assert result["dropped"][channel] <= 2 * len(closed)

    # Expect no drop in any retrain that the reset did not cut
    assert all(r.dropped == [0] * 4 for r in reader.retrains if not r.ring_reset)


def cut_errors(result, reset):
    """HyperRAM model errors, all at the reset assertion, where the reset cuts a burst; fails on any other

    A cut command is left to the RESET# pulse that follows, so the model's
    report of it is counted apart, as the top-level testbench does.
    """
    log = result["transport"].directory / "simulation.log"
    times = [float(match.group(1)) * 1e-9 for match in HYPERRAM_ERROR.finditer(log.read_text())]
    first, last = reset["time"], reset["time"] + 4 * ex.CYCLE
    say(f"ring reset: driven at {first * 1e6:.4f} us, {len(times)} HyperRAM model errors"
        + "".join(f", at {moment * 1e6:.4f} us" for moment in times))
    assert all(first <= moment <= last for moment in times), "a HyperRAM model error away from the reset cut"
    return len(times)


class ResetPoint:
    """What the reader held when a clk_hram reset was driven, and each loss of its pending records"""

    def __init__(self, reader, watch, transport):
        self.reader = reader
        self.watch = watch
        self.transport = transport
        self.taken = {}
        self.losses = []
        lose = reader.lose

        def logged():
            self.losses.append((len(reader.pending), watch.received))
            lose()
        reader.lose = logged

    def take(self):
        self.taken = {"pending": len(self.reader.pending), "kept": len(self.reader.records),
                      "events": len(self.reader.events), "received": self.watch.received,
                      "cycle": self.transport.cycle, "time": self.transport.time, "losses": self.losses}
        reset_hram(self.transport)


# R97: eye checks closer together than 1,088 records at the worst rate

def judge_small_batch(result):
    reader, watch = result["reader"], result["watch"]
    assert result["faults"] == []

    # Expect every record and event of the model and no drop
    say(f"small batch: {len(reader.records)} records read, the model stores {len(result['records'])}, "
        f"TRACE_DROPPED rise {result['dropped']}")
    assert result["dropped"] == [0] * 4
    assert reader.retrain_dropped() == [0] * 4
    assert len(reader.records) == len(result["records"])
    assert ex.compare_records(reader.records, result["records"]) == []
    assert ex.compare_events(result["events"], result["model_events"]) == []
    assert (reader.lost, reader.unchecked, reader.rereads) == (0, 0, 0)
    assert all(r.passed and not r.ring_reset and not r.capture_restarted for r in reader.retrains)

    # Require retrains closer together than the spacing of release 1.4, and some held by the ring
    gaps = watch.gaps()
    say(f"small batch: {len(watch.retrains)} HRAM_RETRAIN writes, gaps after the poll that showed the training "
        f"before ended: {', '.join(f'{t * 1e6:.1f} us/{n}' for t, n in gaps)}")
    held = [value for _, _, value in watch.captures if value & HELD]
    say(f"small batch: {len(held)} HRAM_CAPTURE reads showed a held retrain")
    assert len(gaps) >= 8
    assert all(records < SPACING_RECORDS for _, records in gaps)
    assert sum(1 for seconds, _ in gaps if seconds < SPACING_TIME) >= 4
    assert held, "no retrain was held by the ring"


def test_small_batch_drain_at_the_worst_rate_drops_nothing(harness):
    judge_small_batch(play(harness, "small_batch", 40000, SMALL_BATCH, DRAIN_BATCH, host_rate=UPLOAD))


@pytest.mark.skipif(not FULL, reason="planted build of the release run (COSIM_FULL=1)")
def test_small_batch_drain_drops_without_the_hold(harness):
    binary = planted.build_planted("retrain_not_held")
    result = play(binary, "small_batch_not_held", 40000, SMALL_BATCH, DRAIN_BATCH, host_rate=UPLOAD)
    say(f"not held: TRACE_DROPPED rise {result['dropped']}")
    assert all(result["dropped"])
    with pytest.raises(AssertionError):
        judge_small_batch(result)


# R101: the lost answer of the first retrain, then a clk_hram reset before the host decides

def test_lost_first_retrain_answer_across_a_ring_reset(harness, monkeypatch):
    binary = planted.build_planted("hram_reset_on_pin_2")
    monkeypatch.setattr(scenario, "TraceReader", FirstReadReader)
    point = {}

    def configure(transport, run, watch):
        # Lose the answer of the first HRAM_RETRAIN, reset clk_hram once it was made, and decide late
        def lose(request):
            _, _, address, _ = request
            return address == reg.HRAM_RETRAIN and not transport.lost

        def after_lost(request):
            point["reset"].take()
            transport.wait(SLOW_DECISION)
        transport.lose = lose
        transport.after_lost = after_lost

    def during(run, watch):
        if "reset" not in point:
            point["reset"] = ResetPoint(run.reader, watch, run.transport)

    result = play(binary, "lost_first_retrain", 20000, DRAIN_BATCH, DRAIN_BATCH, configure=configure, during=during)
    reader, watch = result["reader"], result["watch"]
    first = reader.retrains[0]
    lost_write = watch.retrains[0]
    say(f"lost answer: first HRAM_RETRAIN 0x{lost_write[2]:08x} at {lost_write[0] * 1e6:.1f} us, retrain "
        f"{'passed' if first.passed else 'failed'} with ring_reset {first.ring_reset}, training count "
        f"{first.capture['trainings']}, {len(watch.retrains)} writes for {len(reader.retrains)} retrains")

    # Expect the write of count 1 sent once, and the result of the first training after the reset
    assert lost_write[2] >> reg.HRAM_RETRAIN_TRAININGS_SHIFT & 0xF == 1
    assert len(result["transport"].lost) == 1
    assert first.passed and first.ring_reset and first.attempts == 1
    assert first.capture["trainings"] == 1
    assert len(watch.retrains) == len(reader.retrains)
    assert all(r.passed for r in reader.retrains) and not reader.training_failed
    judge_ring_reset(result, point["reset"].taken)


# R102: a clk_hram reset in the middle of a drain

def test_ring_reset_in_a_drain_counts_the_pending_batch(harness):
    binary = planted.build_planted("hram_reset_on_pin_2")
    point = {}

    # Reset clk_hram once two batches are kept and part of the third is pending
    def during(run, watch):
        if "reset" not in point:
            point["reset"] = ResetPoint(run.reader, watch, run.transport)
        if not point["reset"].taken and len(run.reader.records) >= 2 * DRAIN_BATCH \
                and len(run.reader.pending) >= 256:
            point["reset"].take()

    result = play(binary, "ring_reset_drain", 20000, DRAIN_BATCH, DRAIN_BATCH, during=during)
    reader = result["reader"]
    taken = point["reset"].taken
    assert taken, "the drain never reached the point of the reset"
    say(f"ring reset in a drain: {taken['kept']} records kept and {taken['pending']} pending at the reset")
    assert taken["kept"] >= 2 * DRAIN_BATCH and taken["pending"] >= 256
    assert all(r.passed for r in reader.retrains)
    judge_ring_reset(result, taken)


# R103: a clk_core reset that meets the HRAM_RETRAIN write of an eye check

def test_core_reset_meets_the_retrain_write_of_a_check(harness):
    binary = planted.build_planted("core_reset_on_pin_3")
    cut = []

    # Reset the core as the second HRAM_RETRAIN write, the check of the first batch, is sent
    def configure(transport, run, watch):
        def before(request):
            opcode, _, address, _ = request
            if not cut and opcode == Opcode.WRITE and address == reg.HRAM_RETRAIN and len(watch.retrains) == 2:
                cut.append(transport.cycle + 2)
                transport.drive_pin(3, transport.cycle + 2, 1)
                transport.drive_pin(3, transport.cycle + 2 + CORE_RESET_CYCLES, 0)
                say(f"core reset through pin 3 for {CORE_RESET_CYCLES} cycles from cycle {cut[0]}")
        transport.before = before

    result = play(binary, "core_reset_check", 20000, DRAIN_BATCH, DRAIN_BATCH, configure=configure, cut=cut)
    reader, watch = result["reader"], result["watch"]
    assert cut, "the check of the first batch sent no HRAM_RETRAIN"
    check = reader.retrains[1]
    writes = [(f"{moment * 1e6:.1f} us", "accepted" if answer else "error") for moment, _, _, answer in watch.retrains]
    say(f"core reset: HRAM_RETRAIN writes {writes}, check {'passed' if check.passed else 'failed'}, capture "
        f"restarted {check.capture_restarted}, {reader.unchecked} records released without a check")
    assert result["faults"] == []

    # Expect the refused write sent again with the same count, after TRACE_WRITE_POINTER showed room and
    # capture was enabled again, and nothing released unchecked
    assert [answer for _, _, _, answer in watch.retrains[:3]] == [True, False, True]
    assert watch.retrains[2][2] == watch.retrains[1][2]
    transport = result["transport"]
    retrains = [index for index, request in enumerate(transport.requests)
                if request[2] == Opcode.WRITE and request[4] == reg.HRAM_RETRAIN]
    between = [(opcode, address, payload) for _, _, opcode, _, address, payload
               in transport.requests[retrains[1] + 1:retrains[2]]]
    enable = transport.requests[retrains[1] + 1 + between.index((Opcode.WRITE, reg.TRACE_CONTROL, [1]))]
    say(f"core reset: between the refused write and the one sent again, "
        f"{', '.join(f'{o.name} 0x{a:06x}' for o, a, _ in between)}")
    assert (Opcode.READ, reg.TRACE_WRITE_POINTER, []) in between
    assert (Opcode.READ, reg.TRACE_CONTROL, []) in between
    assert transport.requests[retrains[2]][0] - enable[0] >= 5e-6
    assert check.passed and check.capture_restarted and not check.ring_reset
    assert (reader.unchecked, reader.lost, reader.rereads) == (0, 0, 0)

    # Expect the model's records up to the reset, less those of the record FIFO that it cleared
    records, model = reader.records, result["records"]
    say(f"core reset: {len(records)} records kept, the model stores {len(model)} up to the reset")
    assert records == model[:len(records)]
    assert len(model) - len(records) <= 2048
