"""Host procedures after an unplug and after a failed capture training"""

from dataclasses import dataclass, field

from . import registers as reg
from .port import AccessError, LinkError
from .status import decode, host_counters
from .trace import TraceError, TrainingFailed

RETRAIN_ATTEMPTS = 3
TRAINING_POLL = 5e-6
TRAINING_LIMIT = 1e-3
COUNT_MODULO = 16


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


def read_capture(port):
    try:
        return decode("HRAM_CAPTURE", port.read_word(reg.HRAM_CAPTURE))
    except AccessError:
        return None


def wait_training_end(port, limit=TRAINING_LIMIT, poll=TRAINING_POLL):
    """Poll HRAM_CAPTURE until done or failed is set, or return None after limit seconds"""
    waited = 0.0
    while True:
        capture = read_capture(port)
        if capture is not None and (capture["done"] or capture["failed"]):
            return capture
        if waited >= limit:
            return None
        port.transport.wait(poll)
        waited += poll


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
        reader.last_retrain = reader.now()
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
        capture = wait_training_end(port)
        if capture is None:
            return give_up()
        count = capture["trainings"]
        command = reg.HRAM_RETRAIN_START_MASK | count << reg.HRAM_RETRAIN_TRAININGS_SHIFT

        # Step 2: start the retrain, making room while the ring is short of slots
        while not port.write_word(reg.HRAM_RETRAIN, command, check=False):
            if reader.read_status()["ring_reset"]:
                break
            now = read_capture(port)
            if now is not None and (now["trainings"] != count or not (now["done"] or now["failed"])):
                break
            if not drains:
                raise TraceError("HRAM_RETRAIN refused although the ring was read to free its slots")
            drains -= 1
            make_room(reader)

        # Step 3: wait for the result and look for a clk_hram reset in between
        result.capture = wait_training_end(port)
        if result.capture is None:
            return give_up()
        if reader.read_status()["ring_reset"]:
            result.ring_reset = True
            result.capture = wait_training_end(port)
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
            if restart and not port.read_word(reg.TRACE_CONTROL) & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK:
                reader.start_capture()
                result.capture_restarted = True
            result.passed = True
            result.dropped = dropped_since(reader, before)
            return result

    # Step 5: three failed retrains stop capture
    return give_up()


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
