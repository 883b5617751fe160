"""Register access over host frames"""

from .frames import (ADDRESS_MASK, HEADER_BYTES, MAX_RECORDS, MAX_WORDS, SYNC, FrameError,
                     Opcode, decode_response, encode_request, response_size)

RESPONSE_TIMEOUT = 0.010
ATTEMPTS = 3


class LinkError(Exception):
    """No valid response to a frame after every attempt"""


class AccessError(Exception):
    """A burst in which at least one access got the error response"""

    def __init__(self, operation, address, count, words=()):
        self.operation = operation
        self.address = address
        self.count = count
        self.words = list(words)
        super().__init__(f"{operation} of {count} word(s) at 0x{address:06x} got the error response")


class HostPort:
    """Register, trace and window access through one transport

    A frame that gets no valid response within the time-out is sent again
    with a new tag, up to the number of attempts. Responses with another
    tag are late answers to a frame given up already and are dropped, so a
    register write can be made twice and must be idempotent.
    """

    def __init__(self, transport, timeout=RESPONSE_TIMEOUT, attempts=ATTEMPTS):
        self.transport = transport
        self.timeout = timeout
        self.attempts = attempts
        self.tag = 0
        self.pending = b""
        self.frames_sent = 0
        self.frames_resent = 0
        self.responses_dropped = 0

    # Frame exchange

    def exchange(self, opcode, length, address=0, payload=(), attempts=None):
        """Send one request and return its Response"""
        attempts = attempts or self.attempts
        for attempt in range(attempts):
            self.tag = (self.tag + 1) & 0xFF
            frame = encode_request(opcode, self.tag, length, address, payload)
            self.transport.send(frame)
            self.frames_sent += 1
            if attempt:
                self.frames_resent += 1
            response = self.receive_response(self.tag, Opcode(opcode))
            if response is not None:
                return response
        raise LinkError(f"no response to {Opcode(opcode).name} at 0x{address:06x} "
                        f"after {attempts} attempt(s)")

    def exchange_set(self, requests, attempts=None):
        """Send several requests in one transport write and return their Responses in order

        requests holds (opcode, length, address, payload) tuples. When any
        response is missing, the whole set is sent again with new tags, so
        every access in it must be idempotent.
        """
        attempts = attempts or self.attempts
        for attempt in range(attempts):
            frames = b""
            expected = []
            for opcode, length, address, payload in requests:
                self.tag = (self.tag + 1) & 0xFF
                frames += encode_request(opcode, self.tag, length, address, payload)
                expected.append((self.tag, Opcode(opcode)))
            self.transport.send(frames)
            self.frames_sent += len(requests)
            if attempt:
                self.frames_resent += len(requests)
            responses = []
            for tag, opcode in expected:
                response = self.receive_response(tag, opcode)
                if response is None:
                    break
                responses.append(response)
            if len(responses) == len(expected):
                return responses
        raise LinkError(f"no response to a set of {len(requests)} requests after {attempts} attempt(s)")

    def take(self, count):
        """Return exactly count bytes, or fewer when the time-out passes"""
        data = self.pending[:count]
        self.pending = self.pending[count:]
        if len(data) < count:
            data += self.transport.receive(count - len(data), self.timeout)
        return data

    def receive_response(self, tag, opcode):
        """Hunt for the response to tag, or return None on a time-out"""
        while True:
            byte = self.take(1)
            if not byte:
                return None
            if byte[0] != SYNC:
                continue

            # Read the header, and hunt again after the sync byte if it is wrong
            rest = self.take(HEADER_BYTES - 1)
            header = byte + rest
            if len(header) < HEADER_BYTES:
                self.pending = rest + self.pending
                return None
            try:
                size = response_size(header)
            except FrameError:
                self.pending = rest + self.pending
                continue

            body = self.take(size - HEADER_BYTES)
            frame = header + body
            if len(frame) < size:
                self.pending = frame[1:] + self.pending
                return None
            try:
                response = decode_response(frame)
            except FrameError:
                self.responses_dropped += 1
                self.pending = frame[1:] + self.pending
                continue
            if response.tag != tag or response.opcode != opcode:
                self.responses_dropped += 1
                continue
            return response

    # Register bursts

    def read(self, address, count=1, check=True):
        """Read count registers from consecutive addresses, wrapping at 24 bits"""
        return self._read_burst(Opcode.READ, address, count, check)

    def write(self, address, words, check=True, attempts=None):
        """Write words to consecutive addresses; return False on an error response

        attempts=1 sends each frame once and raises LinkError when its
        response is lost, for a write that must not be made twice blindly.
        """
        words = list(words)
        failed = False
        for offset in range(0, len(words), MAX_WORDS):
            chunk = words[offset:offset + MAX_WORDS]
            response = self.exchange(Opcode.WRITE, len(chunk), (address + offset) & ADDRESS_MASK, chunk, attempts)
            failed |= response.status != 0
        if failed and check:
            raise AccessError("write", address, len(words))
        return not failed

    def read_word(self, address, check=True):
        return self.read(address, 1, check)[0]

    def write_word(self, address, value, check=True, attempts=None):
        return self.write(address, [value], check, attempts)

    def read_window(self, word, count, check=True):
        """Read count words of the window buffer from window word address word"""
        return self._read_burst(Opcode.WINDOW, word, count, check)

    def read_trace(self, count=MAX_RECORDS):
        """Return up to count records from the upload FIFO, possibly none

        A trace read is never sent again, because the records of a lost
        response have left the upload FIFO. LinkError then tells the caller
        to resynchronize the ring.
        """
        response = self.exchange(Opcode.TRACE, min(count, MAX_RECORDS), attempts=1)
        return response.words

    def _read_burst(self, opcode, address, count, check):
        words = []
        failed = False
        for offset in range(0, count, MAX_WORDS):
            length = min(MAX_WORDS, count - offset)
            response = self.exchange(opcode, length, (address + offset) & ADDRESS_MASK)
            if len(response.words) != length:
                raise FrameError(f"{opcode.name} of {length} words answered with {len(response.words)}")
            words += response.words
            failed |= response.status != 0
        if failed and check:
            raise AccessError(opcode.name.lower(), address, count, words)
        return words

    # Resynchronization

    def flush(self, quiet=0.001):
        """Drop received bytes until none arrive for quiet seconds"""
        dropped = len(self.pending)
        self.pending = b""
        while True:
            data = self.transport.receive(4096, quiet)
            if not data:
                return dropped
            dropped += len(data)
