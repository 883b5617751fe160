"""Playback scenario through the host library"""

import os
import pathlib
import time

from holm_awg import registers as reg
from holm_awg.channels import Channel, sync_run
from holm_awg.port import HostPort
from holm_awg.sequence import apply_sequence, load_sequence
from holm_awg.trace import TraceReader

import expected as ex

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "cosim"
BUILD_RUNS = pathlib.Path(os.environ.get("COSIM_BUILD", ROOT / "build" / "cosim")).resolve() / "runs"

# Cycles from the arming poll to model cycle 0, enough to schedule the first pin change
ORIGIN_LEAD = 40

# Cycles after the last compared word for the DAC lanes to leave the pins
DAC_TAIL = 16


STARTED = time.monotonic()


def edges(first, last, gaps):
    """Pin edge cycles from first to below last, the gaps between them taken from gaps in turn"""
    cycles, cycle = [], first
    while cycle < last:
        cycles.append(cycle)
        cycle += gaps[len(cycles) % len(gaps)]
    return cycles


def say(message):
    print(f"cosim {time.monotonic() - STARTED:6.1f} s: {message}", flush=True)


class Playback:
    """One sequence loaded, committed and played on awg_top through the host library"""

    def __init__(self, transport, sequence_file, pulses, cycles, dac_channels, directory):
        self.transport = transport
        self.port = HostPort(transport)
        self.sequence = load_sequence(CASES / sequence_file)
        self.pulses = pulses
        self.cycles = cycles
        self.dac_channels = tuple(dac_channels)
        self.directory = pathlib.Path(directory)
        self.origin = None
        self.reader = None
        self.commit = {}
        self.dac_words = []

    def model_cycle(self):
        return self.transport.cycle - self.origin

    def wait_until(self, cycle):
        """Let time pass until model cycle cycle"""
        if self.model_cycle() < cycle:
            self.transport.wait((cycle - self.model_cycle()) * ex.CYCLE)

    def bring_up(self):
        shell = self.port.read_word(reg.SHELL_ID)
        ident = self.port.read_word(reg.ID)
        say(f"SHELL_ID 0x{shell:08x}, ID 0x{ident:08x}")
        assert (shell, ident) == (reg.SHELL_ID_RESET, reg.ID_RESET)
        clocks = 0
        for _ in range(40):
            clocks = self.port.read_word(reg.CLOCK_STATUS)
            if clocks & 0x7 == 0x7:
                break
            self.transport.wait(5e-6)
        say(f"CLOCK_STATUS 0x{clocks:08x} at {self.transport.time * 1e6:.1f} us")
        assert clocks & 0x7 == 0x7, "PLLs not locked or word-clock phase check not passed"

    def load(self):
        """Write the sequence, COMMIT every channel and route the DACs"""
        self.transport.start_bus_log()
        self.commit = apply_sequence(self.port, self.sequence)
        for channel, result in sorted(self.commit.items()):
            say(f"channel {channel}: {result.text}")
        a, b = self.dac_channels
        self.port.write_word(reg.DAC_CONTROL, a << reg.DAC_CONTROL_DAC_A_CHANNEL_SHIFT
                             | b << reg.DAC_CONTROL_DAC_B_CHANNEL_SHIFT)
        say(f"loaded at {self.transport.time * 1e6:.1f} us, DAC A on channel {a}, DAC B on channel {b}")

    def start(self):
        """Start trace capture, RUN every channel, fix model cycle 0 and drive the pins"""
        self.reader = TraceReader(self.port)
        self.reader.resynchronize()
        self.reader.keep_trained()
        self.reader.start_capture()
        channels = [item.channel for item in self.sequence.channels]
        sync_run(self.port, channels)
        for _ in range(20):
            states = [Channel(self.port, c).read(reg.CHANNEL_STATUS) for c in channels]
            if all(s & reg.CHANNEL_STATUS_ARMED_MASK for s in states):
                break
        else:
            raise AssertionError(f"channels not armed: STATUS {[hex(s) for s in states]}")
        self.origin = self.transport.cycle + ORIGIN_LEAD
        self.reader.decoder.origin = self.trace_start()
        ex.drive_pulses(self.transport, self.sequence, self.pulses, self.origin)
        self.transport.start_dac_capture(self.directory / "dac_words.txt")
        say(f"armed, model cycle 0 is core cycle {self.origin}, trace timestamp 0 is model cycle "
            f"{self.trace_start()}")

    def trace_start(self):
        """Model cycle of trace timestamp 0, the cycle after the last TRACE_CONTROL enable was acknowledged"""
        enables = [cycle for cycle, address, data, _ in self.transport.bus_writes()
                   if address == reg.TRACE_CONTROL and data & 1]
        if not enables:
            raise AssertionError("no TRACE_CONTROL enable seen on the core bus")
        return enables[-1] + 1 - self.origin

    def capture_stop(self):
        """Model cycle of the last acknowledged TRACE_CONTROL write that stopped capture"""
        stops = [cycle for cycle, address, data, _ in self.transport.bus_writes()
                 if address == reg.TRACE_CONTROL and not data & reg.TRACE_CONTROL_CAPTURE_ENABLE_MASK]
        if not stops:
            raise AssertionError("no TRACE_CONTROL write that stops capture seen on the core bus")
        return stops[-1] - self.origin

    def bus_write_cycle(self, address, value):
        """Model cycle of the last acknowledged core bus write of value to address"""
        cycles = [cycle for cycle, written, data, _ in self.transport.bus_writes()
                  if written == address and data == value]
        if not cycles:
            raise AssertionError(f"no write of 0x{value:x} to 0x{address:06x} seen on the core bus")
        return cycles[-1] - self.origin

    def end_play(self):
        """Play past the last compared cycle, then stop the DAC capture and trace capture"""
        self.wait_until(self.cycles + ex.INTERPOLATOR_LATENCY + DAC_TAIL)
        self.dac_words = self.transport.stop_dac_capture()
        self.reader.stop_capture()
        say(f"model cycle {self.model_cycle()} reached, {len(self.dac_words)} DAC words captured, trace capture "
            f"stopped")

    def finish(self):
        """Drain the ring once play has ended"""
        if not self.dac_words:
            self.end_play()
        self.reader.drain()
        say(f"drained {len(self.reader.records)} records, {len(self.reader.events)} events at "
            f"{self.transport.time * 1e6:.1f} us, {self.reader.resyncs} resynchronizations")

    def received_events(self):
        return [(e.cycle, e.channel, e.code, e.entry, e.offset, e.ecc, e.condition) for e in self.reader.events
                if 0 <= e.cycle < self.cycles]

    def run_model(self, injections=None):
        case = ex.model_case(self.sequence, self.pulses, self.cycles, self.dac_channels, self.trace_start(),
                             injections)
        model_dir = ex.run_model(case, self.directory)
        say(f"model run in {model_dir}")
        return model_dir
