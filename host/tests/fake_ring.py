"""Trace ring registers behind the fake host port"""

from fake_bridge import FakeBridge

TRACE_STATUS = 0x800011
TRACE_STATUS_CLEAR = 0x800012
TRACE_READ_POINTER = 0x800013
TRACE_WRITE_POINTER = 0x800014
TRACE_REWIND = 0x800015
HRAM_CAPTURE = 0x800016
HRAM_RETRAIN = 0x80001C
POSITIONS = 1 << 22
SLOTS = 1 << 21

# Training that passed with settings 44 to 96, centre 68, as the simulated board gives
PASSING = 0x40602C44

# HRAM_CAPTURE bit 25, a retrain held by the ring
HELD = 1 << 25


class FakeRing(FakeBridge):
    """Ring pointers, ring_reset, the read time-out and training as the trace ring rules give them

    While outside is set, the eye has moved past the setting in use and
    every uploaded record comes back inverted, as the simulation's memory
    model returns it. An accepted retrain clears it. An accepted retrain is
    held for hold_polls polls of HRAM_CAPTURE, which read held with done
    and failed clear, and its training then ends at the poll that first
    shows it ended. Every HRAM_RETRAIN write notes the time and the records
    uploaded since the end of the training before in spacings.
    """

    def __init__(self, records=(), trained_after=2):
        super().__init__()
        self.ring = list(records)
        self.base = 0
        self.read_pointer = 0
        self.upload = 0
        self.ring_reset = True
        self.read_timeout = False
        self.training_polls = trained_after
        self.hold_polls = 0
        self.holding = 0
        self.held_polls = 0
        self.training_result = PASSING
        self.trainings = 0
        self.retrains = []
        self.retrain_results = []
        self.timeout_at = None
        self.reset_at = None
        self.pointer_writes = []
        self.lose_pointer_responses = 0
        self.full = False
        self.ignore_retrain = False
        self.outside = False
        self.uploaded = 0
        self.ended = None
        self.spacings = []

    @property
    def write_pointer(self):
        return self.base + len(self.ring)

    def add(self, records):
        self.ring += list(records)

    def now(self):
        return self.time

    def capture(self):
        if self.holding > 0:
            self.holding -= 1
            self.held_polls += 1
            return HELD | self.trainings << 26
        if self.training_polls > 0:
            self.training_polls -= 1
            if self.training_polls:
                return self.trainings << 26
            self.trainings = (self.trainings + 1) % 16
            self.ended = (self.time, self.uploaded)
        return self.training_result | self.trainings << 26

    def start_training(self):
        """Hold an accepted retrain for hold_polls polls, then run its training for two"""
        self.training_polls = 2
        self.holding = self.hold_polls

    def note_retrain(self):
        """Note the time and the records uploaded since the last training ended, at an HRAM_RETRAIN write"""
        self.spacings.append(None if self.ended is None else (self.time - self.ended[0], self.uploaded - self.ended[1]))

    def ring_reset_now(self, records=()):
        self.base = 0
        self.ring = list(records)
        self.read_pointer = self.upload = 0
        self.ring_reset = True
        self.training_polls = 2
        self.trainings = 0

    def read(self, address):
        if address == TRACE_STATUS:
            training_failed = self.training_polls <= 0 and self.training_result >> 31
            return (self.ring_reset << 31 | self.read_timeout << 30 | training_failed << 29
                    | self.read_pointer % POSITIONS), False
        if address == TRACE_WRITE_POINTER:
            if self.full:
                return (self.read_pointer + SLOTS - 16) % POSITIONS, False
            return self.write_pointer % POSITIONS, False
        if address == HRAM_CAPTURE:
            return self.capture(), False
        return super().read(address)

    def write(self, address, value):
        if address == TRACE_STATUS_CLEAR:
            self.ring_reset &= not value >> 31 & 1
            self.read_timeout &= not value >> 30 & 1
            return False
        if address == TRACE_REWIND:
            self.upload = self.read_pointer
            return False
        if address == TRACE_READ_POINTER:
            self.pointer_writes.append(value)
            ahead = (value - self.read_pointer) % POSITIONS
            if self.ring_reset or ahead > self.write_pointer - self.read_pointer:
                return True
            self.read_pointer += ahead
            self.full = False
            self.upload = max(self.upload, self.read_pointer)
            if self.lose_pointer_responses:
                self.lose_next, self.lose_pointer_responses = self.lose_pointer_responses, 0
            return False
        if address == HRAM_RETRAIN:
            self.retrains.append(value)
            self.note_retrain()
            if self.full:
                return True
            counted = (value >> 26 & 15) == self.trainings
            if value & 1 and counted and self.training_polls <= 0 and not self.ignore_retrain:
                self.training_result = self.retrain_results.pop(0) if self.retrain_results else PASSING
                self.start_training()
                self.outside = False
            return False
        return super().write(address, value)

    def answer(self, opcode, tag, length, count, address, payload):
        if opcode == 3:
            self.trace = []
            if self.reset_at is not None and self.upload >= self.reset_at:
                self.reset_at = None
                self.ring_reset_now()
            while len(self.trace) < min(count, 255) and self.upload < self.write_pointer:
                if self.timeout_at == self.upload:
                    self.timeout_at = None
                    self.read_timeout = True
                    self.trace.append(0xFFFFFFFF)
                elif self.outside:
                    self.trace.append(self.ring[self.upload - self.base] ^ 0xFFFFFFFF)
                else:
                    self.trace.append(self.ring[self.upload - self.base])
                self.upload += 1
            self.uploaded += len(self.trace)
        super().answer(opcode, tag, length, count, address, payload)
