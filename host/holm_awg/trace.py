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

# Records checked by one retrain, and the margin in DQ delay steps, both derived in the user guide
# (the margin at the shortest delay step of the HyperRAM timing budget)
EYE_BATCH = 1 << 18
EYE_MARGIN = 12

# Records acknowledged without a check to free the slots that a refused retrain needs
RETRAIN_ROOM = 16

# Ring slots, and the free slots by TRACE_WRITE_POINTER at or below which a refused retrain was short of room
# (the 16 it needs and a 32-record write burst between the write position and the pointer)
RING_RECORDS = 1 << 21
ROOM_SLACK = 48

# Checks in a row that may send their batch back before the eye is taken to wander
REREAD_LIMIT = 8


def training_ended(capture):
    """True when the HRAM_CAPTURE fields show done or failed, a held retrain (bit 25) counting as running"""
    return bool(capture["done"] or capture["failed"]) and not capture["held"]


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
    With eye_check set, the pending records are acknowledged only in
    batches of batch records, each after a retrain whose passing run holds
    setting, the DQ delay they were read at, with margin steps on each side.
    """

    def __init__(self, port, origin=0, eye_check=True, batch=EYE_BATCH, margin=EYE_MARGIN):
        self.port = port
        self.eye_check = eye_check
        self.batch = batch
        self.margin = margin
        self.setting = None
        self.retrain_due = True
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
        self.lost = 0
        self.checks = 0
        self.rereads = 0
        self.reread_records = 0
        self.unchecked = 0
        self.unchecked_ranges = []
        self.rereads_in_row = 0
        self.training_failed = False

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

    def read_capture(self):
        """HRAM_CAPTURE, or None on the error response"""
        try:
            return self.port.read_word(reg.HRAM_CAPTURE)
        except AccessError:
            return None

    def short_of_room(self, status):
        """True when the ring leaves a refused retrain too few free slots, judged by TRACE_WRITE_POINTER"""
        used = (self.write_pointer() - status["read_pointer"]) % POSITIONS
        return RING_RECORDS - used <= ROOM_SLACK

    def wait_training(self, limit=TRAINING_LIMIT):
        """Poll HRAM_CAPTURE until a training ends; return its fields or raise TrainingFailed

        The limit runs on the transport's clock, so the time of the reads counts as well as the waits.
        """
        start = self.now()
        while True:
            value = self.read_capture() or 0
            capture = decode("HRAM_CAPTURE", value)
            if training_ended(capture) and capture["failed"]:
                raise TrainingFailed(value)
            if training_ended(capture):
                return capture
            if self.now() - start >= limit:
                raise TraceError(f"HyperRAM read capture training not ended after {limit * 1e6:.0f} us")
            self.wait(POLL)

    def start_capture(self):
        """Enable capture and restart the timestamp at 0"""
        self.port.write_word(reg.TRACE_CONTROL, reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK)

    def stop_capture(self):
        self.port.write_word(reg.TRACE_CONTROL, 0)

    def capturing(self):
        return bool(self.port.read_word(reg.TRACE_CONTROL) & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK)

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

    def lose(self):
        """Drop the pending records with the ring that a clk_hram reset emptied, so they cannot be read again"""
        self.lost += len(self.pending)
        self.pending = []

    def reached(self):
        """Ring position after the last record received"""
        return (self.position + len(self.pending)) % POSITIONS

    def receive(self, count):
        """One trace read frame into the pending records; None when the frame was lost and the ring resynchronized"""
        try:
            records = self.port.read_trace(count)
        except LinkError:
            self.resynchronize()
            return None
        self.pending += records
        return len(records)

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
                self.lose()
                self.decoder.ring_reset()
                self.position = None
                self.setting = self.wait_training()["setting"]
                self.training_failed = False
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

    # Read capture retrains

    def keep_trained(self):
        """Retrain before the first trace read after power-up or a reconnection

        A retrain that fails has disabled capture, so TrainingFailed stops
        the caller from reading the ring again.
        """
        if self.retraining or not self.retrain_due:
            return None
        return self.retrain()

    def retrain(self):
        """The retrain procedure, leaving a capture that the user stopped stopped"""
        from .procedures import retrain_capture

        result = retrain_capture(self, restart=self.capturing())
        self.retrains.append(result)
        if not result.passed:
            self.training_failed = True
            raise TrainingFailed(self.port.read_word(reg.HRAM_CAPTURE, check=False))
        return result

    def stop_if_failed(self):
        """Refuse to read or retrain by itself after its own retrain failed, as the retrain procedure asks"""
        if self.training_failed:
            raise TrainingFailed(self.port.read_word(reg.HRAM_CAPTURE, check=False))

    def retrain_dropped(self, first=0):
        """Records that each channel dropped in the retrains from index first on"""
        totals = [0] * reg.TRACE_DROPPED_LENGTH
        for result in self.retrains[first:]:
            totals = [total + count for total, count in zip(totals, result.dropped)]
        return totals

    def holds(self, setting, capture):
        """True when setting lies inside the passing run of capture with the margin on each side"""
        if setting is None:
            return False
        return capture["first_setting"] + self.margin <= setting <= capture["last_setting"] - self.margin

    def retrained(self, result):
        """Take the setting of a retrain that passed, and judge the records read before it

        Called by the retrain procedure, inside a check or not. Pending
        records were read at the old setting, so they are kept only if the
        new passing run holds it with the margin, and are read again at the
        new setting otherwise. Returns False when they are read again.
        """
        old, self.setting = self.setting, result.capture["setting"]
        self.training_failed = False
        if result.ring_reset or not self.pending or not self.eye_check:
            return True
        self.checks += 1
        if self.holds(old, result.capture):
            self.rereads_in_row = 0
            return True

        # Rewind to the read pointer, which also drops what the ring read ahead at the old setting
        self.rereads += 1
        self.rereads_in_row += 1
        self.reread_records += len(self.pending)
        self.pending = []
        self.resynchronize()
        if self.rereads_in_row > REREAD_LIMIT:
            raise TraceError(f"{self.rereads_in_row} eye checks in a row found setting {old} within {self.margin} "
                             f"steps of an edge, so the eye does not hold still between retrains")
        return False

    def check_eye(self):
        """Retrain and keep the pending records if their setting held; False when they are gone"""
        self.stop_if_failed()
        rereads, resyncs = self.rereads, self.resyncs
        self.retrain()
        return bool(self.pending) and self.rereads == rereads and self.resyncs == resyncs

    def release_unchecked(self, count=RETRAIN_ROOM):
        """Acknowledge the first count pending records without a check, to free the slots of a refused retrain

        The retrain-wanted flag keeps the freed slots for the next
        HRAM_RETRAIN write. The records are counted in unchecked and their
        indices in records are kept in unchecked_ranges.
        """
        for _ in range(RESYNC_LIMIT * 16):
            if len(self.pending) >= count:
                break
            if not self.receive(count - len(self.pending)):
                self.wait(POLL)
        else:
            raise TraceError(f"the ring is full, but the upload gave fewer than {count} records")

        # Validate them as any batch, and count those that a lost pointer response still made
        first = len(self.records)
        status = self.read_status()
        if status["ring_reset"] or status["read_timeout"]:
            self.resynchronize()
        else:
            self.acknowledge(count)
        if len(self.records) > first:
            self.unchecked += len(self.records) - first
            self.unchecked_ranges.append(range(first, len(self.records)))

    def read_records(self, count=255):
        """Step 2: one trace read frame; return the number of records received"""
        self.stop_if_failed()
        self.keep_trained()
        if self.position is None:
            self.resynchronize()
        if self.eye_check and self.setting is None:
            self.setting = self.wait_training()["setting"]

        # End the frame at the batch length, so that every check covers exactly one batch
        if self.eye_check and 0 < self.batch - len(self.pending) < count:
            count = self.batch - len(self.pending)
        return self.receive(count) or 0

    def validate(self, final=False):
        """Steps 3 and 4: check the status, then acknowledge with TRACE_READ_POINTER

        With eye_check set, the records stay pending until they fill a batch
        or final is given, and are then checked before the write. Inside a
        retrain they always stay pending. Returns False when the records
        were discarded, to be read again.
        """
        if not self.pending:
            return True
        status = self.read_status()
        if status["ring_reset"] or status["read_timeout"]:
            self.resynchronize()
            return False
        if self.eye_check:
            if self.retraining or len(self.pending) < self.batch and not final:
                return True
            if not self.check_eye():
                return False
        return self.acknowledge(len(self.pending))

    def acknowledge(self, count):
        """Step 4: write TRACE_READ_POINTER past the first count pending records and keep them

        Resynchronizes and returns False when the write is not accepted.
        """
        after = (self.position + count) % POSITIONS
        try:
            accepted = self.port.write_word(reg.TRACE_READ_POINTER, after, check=False)
        except LinkError:
            accepted = False
        if not accepted:
            self.resynchronize()
            return False
        records, self.pending = self.pending[:count], self.pending[count:]
        self.accept(records)
        return True

    def drain(self, limit=None, quiet=QUIET, idle_checks=2, patience=200):
        """Read until the write pointer stays at the host's position, or limit records

        Returns the validated events. patience bounds the checks that find
        new records in the ring but none in the upload FIFO. A drain ends
        only once its last records are acknowledged, so a batch that its
        final check sends back is read again first.
        """
        if self.position is None:
            self.resynchronize()
        start = len(self.records)
        idle = 0
        stalls = 0
        while True:
            if limit is None or len(self.records) + len(self.pending) - start < limit:
                if self.read_records():
                    idle = 0
                    if len(self.pending) >= (self.batch if self.eye_check else BATCH):
                        self.validate()
                    continue

                # A held batch has just had its status read
                self.validate()
                if not self.pending:
                    status = self.read_status()
                    if status["ring_reset"] or status["read_timeout"]:
                        self.resynchronize()
                        continue
                if self.write_pointer() != self.reached():
                    idle = 0
                    stalls += 1
                    if stalls > patience:
                        raise TraceError(f"ring holds records at {self.write_pointer()} that the upload does "
                                         f"not give from {self.reached()}")
                    self.wait(quiet)
                    continue
                idle += 1
                if idle < idle_checks:
                    self.wait(quiet)
                    continue
            if self.validate(final=True):
                break
            idle = 0
        return self.events
