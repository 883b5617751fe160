"""Trace ring reader"""

import time

from . import registers as reg
from .port import AccessError, LinkError
from .records import EventDecoder
from .status import decode

POSITIONS = 1 << 22
BATCH = 4096
POLL = 5e-6
TRAINING_LIMIT = 2e-3
RESYNC_LIMIT = 16
QUIET = 20e-6

# Interval between read capture retrains of a long drain, derived in the user guide
RETRAIN_INTERVAL = 300.0


class TraceError(Exception):
    """The ring could not be resynchronized or its capture is not trained"""


class TrainingFailed(TraceError):
    """The HyperRAM read capture training failed"""

    def __init__(self, capture):
        self.capture = capture
        super().__init__(f"HyperRAM read capture training failed (HRAM_CAPTURE 0x{capture:08x})")


class TraceReader:
    """Reads the ring by the host procedure of the trace ring

    Records are kept only once validated, by a status read that shows
    neither ring_reset nor the read time-out followed by an accepted
    TRACE_READ_POINTER write. position is the ring position of the next
    record to validate, which is the read pointer as far as the host knows.
    """

    def __init__(self, port, origin=0, retrain_interval=RETRAIN_INTERVAL):
        self.port = port
        self.retrain_interval = retrain_interval
        self.retrain_due = True
        self.last_retrain = None
        self.retrains = []
        self.retraining = False
        self.decoder = EventDecoder(origin)
        self.records = []
        self.events = []
        self.pending = []
        self.position = None
        self.ring_resets = 0
        self.read_timeouts = 0
        self.resyncs = 0
        self.discarded = 0

    # Registers

    def now(self):
        """Seconds on the transport's clock: simulated time in a simulation, wall-clock time on a board"""
        clock = getattr(self.port.transport, "now", None)
        return clock() if callable(clock) else time.monotonic()

    def wait(self, seconds):
        self.port.transport.wait(seconds)

    def read_status(self):
        """Read TRACE_STATUS, waiting while the clk_hram domain answers with errors"""
        for _ in range(RESYNC_LIMIT):
            try:
                return decode("TRACE_STATUS", self.port.read_word(reg.TRACE_STATUS))
            except AccessError:
                self.wait(POLL)
        raise TraceError(f"TRACE_STATUS got the error response {RESYNC_LIMIT} times")

    def wait_training(self, limit=TRAINING_LIMIT):
        """Poll HRAM_CAPTURE until a training ends; return its fields or raise TrainingFailed"""
        waited = 0.0
        while True:
            try:
                value = self.port.read_word(reg.HRAM_CAPTURE)
            except AccessError:
                value = 0
            capture = decode("HRAM_CAPTURE", value)
            if capture["failed"]:
                raise TrainingFailed(value)
            if capture["done"]:
                return capture
            if waited >= limit:
                raise TraceError(f"HyperRAM read capture training not ended after {limit * 1e6:.0f} us")
            self.wait(POLL)
            waited += POLL

    def start_capture(self):
        """Enable capture and restart the timestamp at 0"""
        self.port.write_word(reg.TRACE_CONTROL, reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK)

    def stop_capture(self):
        self.port.write_word(reg.TRACE_CONTROL, 0)

    def dropped(self):
        """TRACE_DROPPED of every channel, 32-bit wrapping counts"""
        return self.port.read(reg.TRACE_DROPPED, reg.TRACE_DROPPED_LENGTH)

    def write_pointer(self):
        value = self.port.read_word(reg.TRACE_WRITE_POINTER)
        return decode("TRACE_WRITE_POINTER", value)["pointer"]

    # Procedure of the trace ring

    def accept(self, records):
        self.records += records
        self.events += self.decoder.feed_all(records)
        self.position = (self.position + len(records)) % POSITIONS

    def discard(self):
        self.discarded += len(self.pending)
        self.pending = []

    def resynchronize(self):
        """Step 1: rewind, clear ring_reset and the read time-out, and find the read pointer"""
        self.resyncs += 1
        for _ in range(RESYNC_LIMIT):
            try:
                self.port.write_word(reg.TRACE_REWIND, 1)
            except AccessError:
                self.wait(POLL)
                continue
            status = self.read_status()
            if status["ring_reset"]:
                self.ring_resets += 1
                self.discard()
                self.decoder.ring_reset()
                self.position = None
                self.wait_training()
                self.port.write_word(reg.TRACE_STATUS_CLEAR, reg.TRACE_STATUS_CLEAR_RING_RESET_MASK, check=False)
                continue
            if status["read_timeout"]:
                self.read_timeouts += 1
                self.discard()
                self.port.write_word(reg.TRACE_STATUS_CLEAR, reg.TRACE_STATUS_CLEAR_READ_TIMEOUT_MASK,
                                     check=False)
                continue

            # Keep the records below the read pointer, whose pointer write was made
            pointer = status["read_pointer"]
            if self.position is not None:
                made = (pointer - self.position) % POSITIONS
                if made <= len(self.pending):
                    kept, self.pending = self.pending[:made], self.pending[made:]
                    self.accept(kept)
            self.discard()
            self.position = pointer
            return pointer
        raise TraceError(f"ring not resynchronized after {RESYNC_LIMIT} attempts")

    # Read capture retrains of a long capture

    def keep_trained(self):
        """Retrain before the first trace read after power-up or a reconnection, and then at the interval

        A retrain that fails has disabled capture, so TrainingFailed stops
        the caller from reading the ring again.
        """
        if self.retraining or self.retrain_interval is None:
            return None
        due = self.retrain_due or self.last_retrain is None
        if not due and self.now() - self.last_retrain < self.retrain_interval:
            return None
        from .procedures import retrain_capture

        # Leave a capture that the user stopped stopped
        capturing = self.port.read_word(reg.TRACE_CONTROL) & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK
        result = retrain_capture(self, restart=bool(capturing))
        self.retrains.append(result)
        self.retrain_due = False
        self.last_retrain = self.now()
        if not result.passed:
            raise TrainingFailed(self.port.read_word(reg.HRAM_CAPTURE, check=False))
        return result

    def retrain_dropped(self, first=0):
        """Records that each channel dropped in the retrains from index first on"""
        totals = [0] * reg.TRACE_DROPPED_LENGTH
        for result in self.retrains[first:]:
            totals = [total + count for total, count in zip(totals, result.dropped)]
        return totals

    def read_records(self, count=255):
        """Step 2: one trace read frame; return the number of records received"""
        self.keep_trained()
        if self.position is None:
            self.resynchronize()
        try:
            records = self.port.read_trace(count)
        except LinkError:
            self.resynchronize()
            return 0
        self.pending += records
        return len(records)

    def validate(self):
        """Steps 3 and 4: check the status, then acknowledge with TRACE_READ_POINTER"""
        if not self.pending:
            return True
        status = self.read_status()
        if status["ring_reset"] or status["read_timeout"]:
            self.resynchronize()
            return False
        after = (self.position + len(self.pending)) % POSITIONS
        try:
            accepted = self.port.write_word(reg.TRACE_READ_POINTER, after, check=False)
        except LinkError:
            accepted = False
        if not accepted:
            self.resynchronize()
            return False
        records, self.pending = self.pending, []
        self.accept(records)
        return True

    def drain(self, limit=None, quiet=QUIET, idle_checks=2, patience=200):
        """Read until the write pointer stays at the host's position, or limit records

        Returns the validated events. patience bounds the checks that find
        new records in the ring but none in the upload FIFO.
        """
        if self.position is None:
            self.resynchronize()
        start = len(self.records)
        idle = 0
        stalls = 0
        while limit is None or len(self.records) - start < limit:
            if self.read_records():
                idle = 0
                if len(self.pending) >= BATCH:
                    self.validate()
                continue
            self.validate()
            status = self.read_status()
            if status["ring_reset"] or status["read_timeout"]:
                self.resynchronize()
                continue
            if self.write_pointer() == self.position:
                idle += 1
                if idle >= idle_checks:
                    break
            else:
                idle = 0
                stalls += 1
                if stalls > patience:
                    raise TraceError(f"ring holds records at {self.write_pointer()} that the upload does not "
                                     f"give from {self.position}")
            self.wait(quiet)
        self.validate()
        return self.events
