"""Simulation transport"""

import os
import pathlib
import select
import subprocess
import tempfile
import time

from .transport import Transport, TransportError

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFAULT_BINARY = ROOT / "build" / "cosim" / "model" / "Vcosim_tb"

# Simulated board of the HyperRAM read path: the RWDS clock insertion, and a read data window narrowed
# from the model's 0.9 to 4.1 ns to 1.4 to 3.0 ns for the skew and jitter of a real board. The eye then
# trains to settings 44 to 96, centre 68, with both edges inside the sweep, and an eye shift of
# +/-0.85 ns moves that centre outside the eye.
BOARD = ("+rwds_insertion_ns=2.2", "+hram_eye_open_ns=1.4", "+hram_eye_close_ns=3.0")

# Board figures of the power-up: reset button held past the shell's filter, then the PLLs,
# the word-clock start-up and the host port's heartbeat release
RESET_BUTTON = 4e-6
POWER_UP = 30e-6
USB_PERIOD = 16.667e-9

# Output 0 of a core word leaves the DAC pins 27 bit periods of 560 Mb/s after the core edge
DAC_LATENCY = 27 / 560e6

# Wall-clock seconds that one command may take before the simulator is taken to hang
WALL_LIMIT = 600

# Reply flags of the harness
FLAG_UNPLUGGED = 1
FLAG_PIN_MISSED = 2
FLAG_BRIDGE_VIOLATION = 4
FLAG_HYPERRAM_ERROR = 8
FLAG_DAC_ERROR = 16


class SimulationError(Exception):
    """The simulation ended or reported a fault of its models"""


def picoseconds(seconds):
    return max(0, int(round(seconds * 1e12)))


class SimulationTransport(Transport):
    """Byte stream through the bridge model of a Verilator simulation of awg_top

    The simulator advances only inside a call of this object, so a run is
    repeatable. Times are simulated seconds. eye_drift moves the HyperRAM
    model's read data eye linearly with simulated time, in ns per ms, from
    its start position (+hram_eye_shift_ns, 0 by default) at time zero.
    """

    def __init__(self, directory=None, binary=None, usb_period=USB_PERIOD, power_up=POWER_UP, host_rate=None,
                 stalls=0, arguments=(), wall_limit=WALL_LIMIT, eye_drift=None):
        self.binary = pathlib.Path(binary or os.environ.get("COSIM_BINARY", DEFAULT_BINARY))
        if not self.binary.exists():
            raise SimulationError(f"no simulation binary at {self.binary}, build it with tb/cosim/build.py")
        if directory is None:
            directory = tempfile.mkdtemp(prefix="cosim_")
        self.directory = pathlib.Path(directory)
        self.directory.mkdir(parents=True, exist_ok=True)
        self.usb_period = usb_period
        self.wall_limit = wall_limit
        self.time = 0.0
        self.cycle = 0
        self.flags = 0
        self.unplugged = False
        self.bytes_sent = 0
        self.bytes_received = 0
        self.process = None
        self._dac_path = None
        self._bus_path = None

        # Start the simulator with one pipe in each direction
        request_read, self._request = os.pipe()
        self._reply, reply_write = os.pipe()
        self._log = open(self.directory / "simulation.log", "w")
        command = [str(self.binary), f"+cosim_request_fd={request_read}", f"+cosim_reply_fd={reply_write}",
                   *arguments]

        # Give the HyperRAM path the simulated board's skew, unless the caller sets that plusarg itself
        given = {argument.split("=")[0] for argument in arguments}
        command += [argument for argument in BOARD if argument.split("=")[0] not in given]

        # Limit the bridge's upload to the host to host_rate bytes per second, one byte per clock without it
        if host_rate:
            command.append(f"+usb_host_mbps={round(host_rate / 1e6)}")

        # Drift the read data eye by eye_drift ns per ms of simulated time, later for a positive rate
        if eye_drift:
            command.append(f"+hram_eye_drift_ns_per_ms={eye_drift:.9f}")

        # Hold RXF# and TXE# high in this percentage of bridge cycles, from a fixed seed
        if stalls:
            command += [f"+usb_receive_stalls={stalls}", f"+usb_transmit_stalls={stalls}"]
        self.process = subprocess.Popen(command, cwd=self.directory, stdout=self._log, stderr=subprocess.STDOUT,
                                        pass_fds=(request_read, reply_write))
        os.close(request_read)
        os.close(reply_write)
        self._replies = b""
        self._requests = os.fdopen(self._request, "w")

        try:
            self._command("power", picoseconds(RESET_BUTTON), picoseconds(usb_period), picoseconds(power_up))
        except SimulationError:
            self.close()
            raise

    # Pipe

    def _command(self, name, first=0, second=0, third=0, text=""):
        if self.process is None or self.process.poll() is not None:
            raise SimulationError(f"the simulation has ended, see {self.directory / 'simulation.log'}")
        line = f"{name} {int(first)} {int(second)} {int(third)}"
        if text:
            line += " " + text
        try:
            self._requests.write(line + "\n")
            self._requests.flush()
            reply = self._read_reply(name)
        except (BrokenPipeError, OSError) as error:
            raise SimulationError(f"lost the simulation: {error}") from error
        fields = reply.split()
        self.time = int(fields[0]) * 1e-12
        self.cycle = int(fields[1])
        self.flags = int(fields[2])
        self.unplugged = bool(self.flags & FLAG_UNPLUGGED)
        data = bytes.fromhex(fields[4]) if len(fields) > 4 else b""
        return int(fields[3]), data

    def _read_reply(self, name):
        """Read one reply line, and stop a simulator that gives none within the wall-clock limit"""
        deadline = time.monotonic() + self.wall_limit
        while b"\n" not in self._replies:
            left = deadline - time.monotonic()
            ready, _, _ = select.select([self._reply], [], [], max(0.0, left))
            if not ready:
                self.process.kill()
                raise SimulationError(f"no answer to '{name}' within {self.wall_limit:.0f} s of wall-clock time, "
                                      f"simulation stopped, see {self.directory / 'simulation.log'}")
            data = os.read(self._reply, 65536)
            if not data:
                raise SimulationError(f"the simulation ended during '{name}', see {self.directory / 'simulation.log'}")
            self._replies += data
        reply, self._replies = self._replies.split(b"\n", 1)
        return reply.decode()

    # Transport

    def send(self, data):
        if self.unplugged:
            raise TransportError("the bridge is unplugged")
        data = bytes(data)
        for first in range(0, len(data), 4096):
            self._command("send", text=data[first:first + 4096].hex())
        self.bytes_sent += len(data)

    def receive(self, count, timeout):
        """Return up to count bytes, fewer when timeout simulated seconds pass first"""
        if self.unplugged:
            raise TransportError("the bridge is unplugged")
        taken, data = self._command("receive", count, picoseconds(timeout))
        self.bytes_received += taken
        if self.unplugged:
            raise TransportError("the bridge was unplugged during the transfer")
        return data

    def wait(self, seconds):
        self._command("advance", picoseconds(seconds))

    def now(self):
        return self.time

    def close(self):
        if self.process is None:
            return
        if self.process.poll() is None:
            try:
                self._command("finish")
            except SimulationError:
                pass
            try:
                self.process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
        for close in (self._requests.close, lambda: os.close(self._reply)):
            try:
                close()
            except OSError:
                pass
        self._log.close()
        self.process = None

    # Simulation only

    def unplug(self, seconds=None, after_bytes=None, to_fpga=False):
        """Stop the bridge clock with the bridge's buffers lost, and start it again seconds later when given

        Without after_bytes the clock stops now. With it, the clock stops once
        that many more bytes have passed the bridge, towards the FPGA when
        to_fpga is set and from it otherwise, which happens inside a later
        call that lets time pass.
        """
        if after_bytes is None:
            self._command("unplug")
            if seconds is not None:
                self.wait(seconds)
                self.replug()
        else:
            self._command("unplug_at", after_bytes, picoseconds(seconds or 0), int(to_fpga))

    def cancel_unplug(self):
        """Disarm an unplug armed on a byte count that has not happened"""
        self._command("unplug_at", -1)

    def wait_plugged(self, limit=1e-3, step=1e-6):
        """Let time pass until an unplug with a duration has ended"""
        waited = 0.0
        while self.unplugged:
            if waited >= limit:
                raise SimulationError(f"the bridge is still unplugged after {limit * 1e6:.0f} us")
            self.wait(step)
            waited += step

    def replug(self):
        """Start the bridge clock again"""
        self._command("replug", picoseconds(self.usb_period))

    def move_eye(self, shift_ns):
        """Move the HyperRAM model's read data eye to shift_ns against RWDS from its next memory read on

        The shift is absolute, later for a positive value, and replaces the
        start position of +hram_eye_shift_ns. The model takes it in steps of
        1 ps and reports a window that leaves 0 to 5 ns as a model error.
        With eye_drift given, the eye drifts on from the new position.
        """
        self._command("move_eye", round(shift_ns * 1000))

    def drive_pin(self, pin, cycle, level):
        """Set trigger pin to level in the middle of core cycle cycle, so that edge cycle + 1 samples it"""
        self._command("pin", cycle, pin, int(level))
        if self.flags & FLAG_PIN_MISSED:
            raise SimulationError(f"pin {pin} change at cycle {cycle} is not in the future (now {self.cycle})")

    def pulse_pin(self, pin, cycle, width=2):
        self.drive_pin(pin, cycle, 1)
        self.drive_pin(pin, cycle + width, 0)

    def start_dac_capture(self, path=None, latency=DAC_LATENCY):
        """Write every DAC word from now on to a file, dated by its core cycle and half"""
        self._dac_path = pathlib.Path(path or self.directory / "dac_words.txt")
        opened, _ = self._command("dac_open", picoseconds(latency), text=str(self._dac_path.resolve()))
        if not opened:
            raise SimulationError(f"cannot open {self._dac_path}")

    def stop_dac_capture(self):
        """Return the captured words as (cycle, half, samples A, markers A, samples B, markers B)"""
        self._command("dac_close")
        words = []
        for line in self._dac_path.read_text().splitlines():
            fields = line.split()
            values = [int(v, 16) for v in fields[2:]]
            words.append((int(fields[0]), int(fields[1]), tuple(values[0:4]), values[4], tuple(values[5:9]),
                          values[9]))
        return words

    def start_bus_log(self, path=None):
        """Write every core bus write from now on to a file with the cycle of its acknowledge"""
        self._bus_path = pathlib.Path(path or self.directory / "bus_writes.txt")
        opened, _ = self._command("bus_open", text=str(self._bus_path.resolve()))
        if not opened:
            raise SimulationError(f"cannot open {self._bus_path}")

    def bus_writes(self):
        """Return the logged core bus writes as (cycle, address, data, error)"""
        self._command("status")
        writes = []
        for line in self._bus_path.read_text().splitlines():
            cycle, address, data, error = line.split()
            writes.append((int(cycle), int(address, 16), int(data, 16), int(error)))
        return writes

    def status(self):
        """Return the model faults seen so far as a dictionary of counts and flags"""
        violations, _ = self._command("status")
        return {
            "bridge_violations": violations,
            "hyperram_errors": bool(self.flags & FLAG_HYPERRAM_ERROR),
            "dac_errors": bool(self.flags & FLAG_DAC_ERROR),
            "pin_missed": bool(self.flags & FLAG_PIN_MISSED),
        }

    def faults(self):
        """Return a list of the model faults seen so far, empty when there are none"""
        state = self.status()
        found = []
        if state["bridge_violations"]:
            found.append(f"{state['bridge_violations']} bridge protocol violations")
        if state["hyperram_errors"]:
            found.append("HyperRAM model errors")
        if state["dac_errors"]:
            found.append("DAC words off the latency or out of alignment")
        if state["pin_missed"]:
            found.append("a trigger pin change was missed")
        return found
