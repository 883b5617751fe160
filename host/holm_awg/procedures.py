"""Host procedures after an unplug and after a failed capture training"""

from dataclasses import dataclass, field

from . import registers as reg
from .port import AccessError, LinkError
from .status import decode, host_counters
from .trace import TraceError, TrainingFailed, training_ended

RETRAIN_ATTEMPTS = 3
TRAINING_POLL = 5e-6
TRAINING_LIMIT = 1e-3
COUNT_MODULO = 16

# Error responses to HRAM_RETRAIN on a ring with room before giving up. A late answer to a timed-out access holds
# the port off for at most 1,024 core cycles.
REFUSALS = 16


@dataclass
class Reconnection:
    bytes_flushed: int
    clock_losses: int
    dropped_frames: int
    host_timeouts: int
    read_pointer: int = None


def recover_after_unplug(port, reader=None, reopen=None):
    """Reconnect after the bridge was unplugged and resynchronize the trace ring

    reopen, when given, returns a new transport (a device transport must be
    opened again once the bridge is back on the bus). Stale bytes are
    dropped, the link is checked on SHELL_ID, and the trace ring procedure
    starts again at its step 1. The reader retrains the read capture before
    its next trace read. The frame that was in flight at the unplug
    may or may not have been carried out, so you send its writes again.
    """
    if reopen is not None:
        port.transport.close()
        port.transport = reopen()
    flushed = port.flush()

    shell_id = port.read_word(reg.SHELL_ID)
    if shell_id != reg.SHELL_ID_RESET:
        raise LinkError(f"SHELL_ID reads 0x{shell_id:08x} after the reconnection, not 0x{reg.SHELL_ID_RESET:08x}")
    host = host_counters(port)

    report = Reconnection(flushed, host["clock_losses"], host["dropped_frames"], host["access_timeouts"])
    if reader is not None:
        reader.retrain_due = True
        report.read_pointer = reader.resynchronize()
    return report


@dataclass
class Retrain:
    passed: bool
    attempts: int
    capture: dict
    dropped: list = field(default_factory=list)
    ring_reset: bool = False
    capture_restarted: bool = False


def read_capture(reader):
    value = reader.read_capture()
    return None if value is None else decode("HRAM_CAPTURE", value)


def wait_training_end(reader, limit=TRAINING_LIMIT, poll=TRAINING_POLL):
    """Poll HRAM_CAPTURE until done or failed is set with no retrain held, or return None after limit seconds

    The limit runs on the reader's clock, so the time of the reads counts as well as the waits.
    """
    start = reader.now()
    while True:
        capture = read_capture(reader)
        if capture is not None and training_ended(capture):
            return capture
        if reader.now() - start >= limit:
            return None
        reader.wait(poll)


def retrain(reader, attempts=RETRAIN_ATTEMPTS, drains=4):
    """Retrain the HyperRAM read capture by the host procedure of the interface specification

    After the last failed attempt, or a poll that finds no result within
    1 ms, capture is disabled, and the ring must not be read again until a
    retrain passes or a clk_hram reset has trained the capture. drains
    bounds the times the ring is read to free the 16 slots that a retrain
    needs.
    """
    return retrain_capture(reader, attempts, drains, restart=True)


def retrain_capture(reader, attempts=RETRAIN_ATTEMPTS, drains=4, restart=True):
    """The retrain procedure; with restart clear, step 4 leaves a capture that reads 0 disabled

    Clear restart when you know that capture was off before the retrain,
    because step 4 cannot tell that from a core reset during it.
    """
    # Keep the reader's own retrain and eye check out of the ring reads below
    outer = getattr(reader, "retraining", False)
    reader.retraining = True
    try:
        result = run_retrain(reader, attempts, drains, restart)
    finally:
        reader.retraining = outer
    if result.passed:
        reader.retrain_due = False
        reader.retrained(result)
    return result


def run_retrain(reader, attempts, drains, restart):
    port = reader.port
    before = reader.dropped()
    result = Retrain(False, 0, None)

    def give_up():
        reader.stop_capture()
        result.dropped = dropped_since(reader, before)
        return result

    while result.attempts < attempts:
        result.attempts += 1

        # Step 1: clear ring_reset, wait out a running training and keep its count
        if reader.read_status()["ring_reset"]:
            result.ring_reset = True
            try:
                reader.resynchronize()
            except TrainingFailed:
                pass
        capture = wait_training_end(reader)
        if capture is None:
            return give_up()
        count = capture["trainings"]

        # Step 2: start the retrain
        drains = send_retrain(reader, count, drains, restart, result)

        # Step 3: wait for the result and look for a clk_hram reset in between
        result.capture = wait_training_end(reader)
        if result.capture is None:
            return give_up()
        if reader.read_status()["ring_reset"]:
            result.ring_reset = True
            result.capture = wait_training_end(reader)
            if result.capture is None:
                return give_up()
            try:
                reader.resynchronize()
            except TrainingFailed:
                pass
        elif result.capture["trainings"] != (count + 1) % COUNT_MODULO:
            raise TraceError(f"HRAM_RETRAIN was answered without error, but the training count went from "
                             f"{count} to {result.capture['trainings']} instead of {(count + 1) % COUNT_MODULO}")

        # Step 4: a core reset during the retrain cleared TRACE_CONTROL and the record FIFO
        if result.capture["done"]:
            if restart and not reader.capturing():
                reader.start_capture()
                result.capture_restarted = True
            result.passed = True
            result.dropped = dropped_since(reader, before)
            return result

    # Step 5: three failed retrains stop capture
    return give_up()


def send_retrain(reader, count, drains, restart, result):
    """Step 2: write HRAM_RETRAIN with count until it is made or a clk_hram reset is seen; return drains left

    The port does not send the write again by itself. A copy resent after
    a clk_hram reset could carry the count of the first training after it
    and start a retrain that nobody asked for, so HRAM_CAPTURE decides
    whether the write was made before it is sent again.
    """
    port = reader.port
    command = reg.HRAM_RETRAIN_START_MASK | count << reg.HRAM_RETRAIN_TRAININGS_SHIFT
    losses = refusals = 0
    while True:
        try:
            if port.write_word(reg.HRAM_RETRAIN, command, check=False, attempts=1):
                return drains
            lost = False
        except LinkError:
            losses += 1
            lost = True

        # Tell a write that was made from one that was not
        status, made = retrain_made(reader, count)
        if status["ring_reset"] or made:
            return drains
        if lost:
            if losses >= port.attempts:
                raise LinkError(f"no response to HRAM_RETRAIN after {losses} attempt(s)")
            continue

        # Free 16 slots only when the ring is really short of them
        if reader.short_of_room(status):
            if not drains:
                raise TraceError("HRAM_RETRAIN refused although the ring was read to free its slots")
            drains -= 1
            make_room(reader)
            continue

        # Send it again after a refusal with room, which a core reset or a late answer gave
        refusals += 1
        if refusals > REFUSALS:
            raise TraceError(f"HRAM_RETRAIN got the error response {refusals} times with room in the ring")
        if restart and capture_stopped(reader):
            reader.start_capture()
            result.capture_restarted = True
        reader.wait(TRAINING_POLL)


def capture_stopped(reader):
    """True when TRACE_CONTROL answers without error and reads capture off, as after a core reset"""
    try:
        return not reader.capturing()
    except AccessError:
        return False


def retrain_made(reader, count):
    """TRACE_STATUS after an HRAM_RETRAIN write without a clear answer, and whether HRAM_CAPTURE shows it made"""
    for _ in range(REFUSALS):
        status = reader.read_status()
        if status["ring_reset"]:
            return status, False
        capture = read_capture(reader)
        if capture is not None:
            return status, not training_ended(capture) or capture["trainings"] != count
        reader.wait(TRAINING_POLL)
    raise TraceError(f"HRAM_CAPTURE got the error response {REFUSALS} times with ring_reset clear")


def make_room(reader):
    """Free the slots of a refused HRAM_RETRAIN

    A reader that checks the eye holds its records until a retrain has
    judged them, so a drain would free nothing and would start a check
    inside this retrain. It acknowledges the 16 records that the retrain
    needs instead, counted as released without a check.
    """
    if getattr(reader, "eye_check", False):
        reader.release_unchecked()
    else:
        reader.drain()


def dropped_since(reader, before):
    return [(now - then) % (1 << 32) for now, then in zip(reader.dropped(), before)]


def recover_after_failed_training(reader, attempts=RETRAIN_ATTEMPTS):
    """The retrain procedure after a failed first training, then step 1 of the ring procedure"""
    result = retrain(reader, attempts)
    if result.passed:
        reader.resynchronize()
    return result
