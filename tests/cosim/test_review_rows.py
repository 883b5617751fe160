"""Splice check review cases on the co-simulation"""

import struct
import time

from holm_awg import registers as reg
from holm_awg.check import check_sequence
from holm_awg.frames import HEADER_BYTES, SYNC, Opcode, response_size
from holm_awg.port import HostPort
from holm_awg.simulation import SimulationTransport

import planted
from scenario import BUILD_RUNS, CASES, edges, say

PLAY = 100e-6

# Simulated seconds that the port waits for a response that the bridge lost
LOST_WAIT = 20e-6

# Simulated seconds after which a check is taken to hang
CHECK_LIMIT = 20e-3

# Pin 0 edges 17 cycles apart, the shortest spacing that the holdoff lets every one be taken
DENSE_PULSES = {"0": list(range(120, 3900, 17))}

# Pin 0 edges at gaps that drift against the software trigger period
MIXED_GAPS = [61, 29, 83, 47, 107, 37, 71]


MIXED_PULSES = {"0": edges(150, 3900, MIXED_GAPS)}


class Hang(Exception):
    """The check let more simulated time pass than any of its waits allows"""


def parse_requests(data):
    """Request frames of one transport write as (opcode, tag, address, payload)"""
    requests = []
    position = 0
    while position < len(data):
        assert data[position] == SYNC, f"no sync byte at {position} of a request"
        opcode, tag, length = data[position + 1:position + 4]
        address = int.from_bytes(data[position + 4:position + 7], "little")
        count = (length or 256) if opcode == Opcode.WRITE else 0
        payload = list(struct.unpack(f"<{count}I", data[position + 7:position + 7 + 4 * count]))
        requests.append((Opcode(opcode), tag, address, payload))
        position += 7 + 4 * count + 2
    return requests


class BenchTransport(SimulationTransport):
    """The simulation transport with a log of the requests sent and a bridge that can lose frames

    drop(request), lose(request) and delay(request) are asked about every
    request that is sent alone. A dropped request never reaches the FPGA. A
    lost response is taken from the bridge once it arrives, after the access
    has been made. In both cases the port then waits LOST_WAIT for the
    response instead of its own time-out.
    """

    def __init__(self, directory, binary, limit=CHECK_LIMIT, **arguments):
        super().__init__(directory, binary=binary, **arguments)
        self.limit = limit
        self.requests = []
        self.drop = lambda request: False
        self.lose = lambda request: False
        self.delay = lambda request: 0.0
        self.before = lambda request: None
        self.lost = []
        self.lost_pending = False

    def guard(self):
        if self.time > self.limit:
            raise Hang(f"the check was still running at {self.time * 1e3:.1f} ms of simulated time")

    def send(self, data):
        self.guard()
        requests = parse_requests(bytes(data))
        for request in requests:
            self.before(request)
            self.requests.append((self.time, self.cycle, *request))
        if len(requests) == 1 and self.drop(requests[0]):
            self.lost.append((self.time, self.cycle, *requests[0]))
            self.lost_pending = True
            return
        super().send(data)
        if len(requests) != 1:
            return
        if self.lose(requests[0]):
            self.swallow_response()
            self.lost.append((self.time, self.cycle, *requests[0]))
            self.lost_pending = True
        delay = self.delay(requests[0])
        if delay:
            super().wait(delay)

    def swallow_response(self):
        """Take the next response frame from the bridge, as if it had been lost on the way"""
        header = b""
        while len(header) < HEADER_BYTES:
            header += super().receive(HEADER_BYTES - len(header), 1e-3)
            self.guard()
        rest = response_size(header) - HEADER_BYTES
        body = b""
        while len(body) < rest:
            body += super().receive(rest - len(body), 1e-3)
            self.guard()

    def receive(self, count, timeout):
        self.guard()
        if self.lost_pending:
            self.lost_pending = False
            timeout = min(timeout, LOST_WAIT)
        return super().receive(count, timeout)

    def wait(self, seconds):
        self.guard()
        super().wait(seconds)

    def sent(self, opcode, address=None):
        """Requests sent as (time, cycle, opcode, tag, address, payload), in order"""
        return [r for r in self.requests if r[2] == opcode and (address is None or r[4] == address)]

    def position(self, opcode, address=None, payload=None):
        """Index in the request log of the first such request, or None"""
        for index, request in enumerate(self.requests):
            if request[2] == opcode and address in (None, request[4]) and payload in (None, request[5]):
                return index
        return None


def run_check(binary, name, sequence_file, pulses, configure=None, hook=None, **arguments):
    """Run check_sequence on a fresh simulation through BenchTransport; return the report and transport

    configure(transport) is called before the check, and hook(transport,
    line) with every progress line.
    """
    directory = BUILD_RUNS / "review" / name
    transport = BenchTransport(directory / "sim", binary)
    progress = []

    def note(line):
        progress.append(line)
        say(f"{name}: {line}")
        if hook is not None:
            hook(transport, line)

    if configure is not None:
        configure(transport)
    started = time.monotonic()
    try:
        report = check_sequence(HostPort(transport), CASES / sequence_file, pulses=pulses,
                                directory=directory / "out", progress=note, **arguments)
    finally:
        transport.close()
    (directory / "report.txt").write_text("\n".join(report.lines()) + "\n")
    say(f"{name}: status {report.status} in {time.monotonic() - started:.0f} s, {report.summary}")
    report.progress = progress
    report.directory = directory / "out"
    return report, transport


def board_events(report, run):
    """The board's events of one run as (cycle, channel, code, entry, offset, ecc, condition)"""
    lines = (report.directory / f"run{run}" / "board_events.txt").read_text().splitlines()
    return [tuple(int(v) for v in line.split()) for line in lines if line.strip()]


def failure_lines(report):
    return [line for line in report.lines() if " fail" in line or line.startswith("not checkable")]


def bus_writes(report, address):
    """Data of the logged core bus writes to address, in order"""
    writes = []
    for line in (report.directory / "bus_writes.txt").read_text().splitlines():
        _, where, data, _ = line.split()
        if int(where, 16) == address:
            writes.append(int(data, 16))
    return writes


def is_sync_run(request):
    opcode, _, address, _ = request
    return opcode == Opcode.WRITE and address == reg.SYNC_RUN


def capture_start(transport):
    """Simulated time at which the check sent its first write of 1 to TRACE_CONTROL"""
    return next(r[0] for r in transport.sent(Opcode.WRITE, reg.TRACE_CONTROL) if r[5] == [1])


def reset_core(transport, cycles=12, settle=10e-6):
    """Hold the core in reset through pin 3 of the core-reset build, then let it come back"""
    transport.drive_pin(3, transport.cycle + 2, 1)
    transport.drive_pin(3, transport.cycle + 2 + cycles, 0)
    transport.wait(settle)
    say(f"core reset through pin 3 for {cycles} cycles, released at cycle {transport.cycle}")


# R90: pin and software conditions on one channel

def test_mixed_conditions_pass(harness):
    report, _ = run_check(harness, "mixed_conditions", "review_mixed_conditions.json", MIXED_PULSES, runs=1,
                          entries=1024, trigger_period=1e-6)
    assert report.status == 0, "\n".join(failure_lines(report))
    events = [e for e in board_events(report, 1) if e[1] == 0]
    jumps = {(e[6], e[3]) for e in events if e[2] == 3}
    assert {(0, 0), (1, 1)} <= jumps, f"jumps (condition, target) {sorted(jumps)}"

    # Find pin edges that the board held off in entry 0 with no recorded trigger before them
    recorded = [e[0] - 4 for e in events if e[2] in (0, 3)]
    held = []
    for pulse in MIXED_PULSES["0"]:
        before = [e for e in events if e[0] <= pulse + 3]
        if not before or before[-1][0] + 64 < pulse or pulse + 4 > events[-1][0]:
            continue
        if before[-1][3] == 0 and before[-1][2] != 5 and not any(e[0] == pulse + 4 for e in events) \
                and not any(0 < pulse - t < 16 for t in recorded):
            held.append(pulse)
    say(f"mixed conditions: pin edges held off by an unrecorded software trigger {held}")
    assert held, "no pin edge was held off by a software trigger that left no record"
    assert all(b.passed for b in report.boundaries)
    assert {b.event for b in report.boundaries} >= {"start", "loop", "jump"}


# R95: the start window's wait

def test_start_window_wait_ends_on_the_count(harness):
    def configure(transport):
        # Answer SYNC_RUN 10 us late, as a slow host would see it, so that the channel has ended first
        transport.delay = lambda request: 10e-6 if is_sync_run(request) else 0.0

    report, transport = run_check(harness, "wait_count", "review_short_start.json", DENSE_PULSES,
                                  configure=configure, channels=[0], runs=1, entries=64)
    assert report.status == 0, "\n".join(failure_lines(report))

    # Require the end record to come before the first STATUS read after SYNC_RUN was sent
    events = board_events(report, 1)
    codes = [e[2] for e in events if e[1] == 0]
    assert codes[:2] == [0, 5], f"channel 0 events {codes}"
    origin = next(int(line.split()[0]) for line in (report.directory / "bus_writes.txt").read_text().splitlines()
                  if int(line.split()[1], 16) == reg.TRACE_CONTROL and int(line.split()[2], 16) & 1) + 1
    run_index = transport.position(Opcode.WRITE, reg.SYNC_RUN)
    status = reg.channel_base(0) + reg.CHANNEL_STATUS
    first_read = next(r for r in transport.requests[run_index:] if r[2] == Opcode.READ and r[4] == status)
    end_cycle = next(e[0] for e in events if e[1] == 0 and e[2] == 5)
    say(f"wait count: end record at cycle {end_cycle}, first STATUS read sent at cycle {first_read[1] - origin}")
    assert origin + end_cycle < first_read[1]

    # Expect the window read before SYNC_STOP, which comes once the play time has passed
    stop_index = transport.position(Opcode.WRITE, reg.SYNC_STOP, [1 << reg.SYNC_STOP_CHANNELS_SHIFT])
    read_index = transport.position(Opcode.WINDOW)
    assert read_index is not None and stop_index is not None
    assert read_index < stop_index, "the wait lasted the play time although the count was 1 or more"
    assert transport.requests[stop_index][0] >= capture_start(transport) + PLAY
    window = report.windows[0]
    assert (window.kind, window.outcome, window.boundary) == ("start", "compared", 1)
    assert [(b.index, b.event, b.passed) for b in report.boundaries] == [(1, "start", True), (2, "end", True)]


# R93 and R95: a lost SYNC_RUN response and the bound of the wait

def test_lost_sync_run_response(harness):
    def configure(transport):
        transport.lose = lambda request: is_sync_run(request) and not transport.lost

    report, transport = run_check(harness, "lost_sync_run", "review_short_start.json", DENSE_PULSES,
                                  configure=configure, channels=[0], runs=1, entries=64)
    say("lost SYNC_RUN: " + "; ".join(failure_lines(report)[:4]))
    assert transport.lost and is_sync_run(transport.lost[0][2:]), "no SYNC_RUN response was lost"

    # Expect SYNC_RUN once, both from the host and on the core bus
    assert len(transport.sent(Opcode.WRITE, reg.SYNC_RUN)) == 1
    assert bus_writes(report, reg.SYNC_RUN) == [1 << reg.SYNC_RUN_CHANNELS_SHIFT]
    assert any("SYNC_RUN response lost" in line for line in report.progress)

    # Expect one start and one end, both compared, in a passing check
    codes = [e[2] for e in board_events(report, 1) if e[1] == 0]
    assert codes[:2] == [0, 5] and codes.count(0) == 1, f"channel 0 events {codes}"
    assert report.status == 0, "\n".join(failure_lines(report))
    assert [(b.index, b.event, b.passed) for b in report.boundaries] == [(1, "start", True), (2, "end", True)]

    # Require the wait to end at the play time, with the count unused and the window read after the stop
    stop = transport.sent(Opcode.WRITE, reg.SYNC_STOP)[-1]
    waited = stop[0] - capture_start(transport)
    say(f"lost SYNC_RUN: SYNC_STOP {waited * 1e6:.1f} us after the capture start")
    assert PLAY <= waited <= PLAY + 30e-6
    assert transport.position(Opcode.WINDOW) > transport.requests.index(stop)


def test_lost_sync_run_request_abandons_the_start_window(harness):
    def configure(transport):
        # Lose the SYNC_RUN of run 2 on its way, so that no channel arms and channel 1 keeps its count of run 1
        transport.drop = lambda request: is_sync_run(request) and len(transport.sent(Opcode.WRITE, reg.SYNC_RUN)) == 2

    report, transport = run_check(harness, "lost_sync_run_request", "review_short_start.json", DENSE_PULSES,
                                  configure=configure, entries=512)
    say("lost SYNC_RUN request: " + "; ".join(f"window {w.number} run {w.run} channel {w.channel} {w.kind} "
                                              f"{w.outcome}" for w in report.windows))
    assert len(transport.lost) == 1 and is_sync_run(transport.lost[0][2:])
    assert len(transport.sent(Opcode.WRITE, reg.SYNC_RUN)) == report.runs
    assert len(bus_writes(report, reg.SYNC_RUN)) == report.runs - 1
    assert any(line.startswith("run 2: SYNC_RUN response lost") for line in report.progress)

    # Expect the start window of run 2 abandoned without a failure, and its goal met by a later run
    second = [w for w in report.windows if w.run == 2]
    assert second and second[0].kind == "start" and second[0].channel == 1, second
    assert second[0].outcome == "abandoned"
    assert not board_events(report, 2), "a channel played in the run whose SYNC_RUN was lost"
    assert report.status == 0, "\n".join(failure_lines(report))
    assert any(b.run > 2 and b.channel == 1 and b.index == 1 and b.passed for b in report.boundaries)


# R92: a core reset in a run and between runs

def test_core_reset_after_the_capture_read_fails(harness):
    binary = planted.build_planted("core_reset_on_pin_3")
    done = []

    # Reset the core after the step 8 read of TRACE_CONTROL, just before the write of 0 that follows it
    def configure(transport):
        def before(request):
            opcode, _, address, payload = request
            if done or opcode != Opcode.WRITE or address != reg.TRACE_CONTROL or payload != [0]:
                return
            if any(r[5] == [1] for r in transport.sent(Opcode.WRITE, reg.TRACE_CONTROL)):
                done.append(transport.cycle)
                reset_core(transport)
        transport.before = before

    report, _ = run_check(binary, "core_reset_run", "review_short_start.json", DENSE_PULSES, configure=configure,
                          runs=1, entries=256)
    say("core reset in a run: " + "; ".join(failure_lines(report)[:6]))
    assert done, "the step 8 write of 0 to TRACE_CONTROL was never sent"
    assert report.status == 1
    assert "run 1 failure core reset" in report.lines()
    assert "run 1 failure capture disabled" not in report.lines()
    assert not report.boundaries, "a run with a core reset compared boundaries"


def test_core_reset_between_runs_fails(harness):
    binary = planted.build_planted("core_reset_on_pin_3")
    done = []

    # Reset the core once run 1 has read C8 and STATUS, before the model and the plan of run 2
    def hook(transport, line):
        if line.startswith("run 1: drained") and not done:
            done.append(transport.cycle)
            reset_core(transport)

    report, _ = run_check(binary, "core_reset_between", "review_short_start.json", DENSE_PULSES, hook=hook,
                          runs=3, entries=256)
    say("core reset between runs: " + "; ".join(failure_lines(report)[:6]))
    assert done and report.runs == 2
    assert report.status == 1
    assert "run 2 failure core reset" in report.lines()
    assert report.boundaries and all(b.passed and b.run == 1 for b in report.boundaries)
