"""Bench commands of python3 -m holm_awg"""

import argparse
import shlex
import sys

from . import registers as reg
from .channels import Channel, software_trigger, sync_run, sync_stop
from .port import HostPort
from .procedures import recover_after_unplug, retrain
from .records import write_events
from .sequence import apply_sequence, load_sequence
from .status import decode, read_snapshot
from .trace import EYE_BATCH, TraceReader
from .window import Window, write_window

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9}
USAGE_STATUS = 2


class CommandFailed(Exception):
    """A command that cannot be carried out as given"""


class ReportedFailure(CommandFailed):
    """A failure that the command's own output has already given"""


def seconds(text):
    """A time such as 20us, 1.5ms or 2e-5"""
    for unit in ("ms", "us", "ns", "s"):
        if text.endswith(unit):
            return float(text[:-len(unit)]) * UNITS[unit]
    return float(text)


def address(text):
    return int(text, 0)


class Session:
    """One open transport with its port, trace reader and the drop counts at RUN"""

    def __init__(self, transport, timeout, out=None):
        self.transport = transport
        self.port = HostPort(transport, timeout)
        self.reader = TraceReader(self.port)
        self.dropped_at_run = None
        self.out = out or sys.stdout

    def say(self, text=""):
        print(text, file=self.out)

    def channel_states(self):
        return {c: decode("STATUS", Channel(self.port, c).read(reg.CHANNEL_STATUS)) for c in range(reg.CHANNELS)}

    def default_channels(self, given, wanted, what):
        if given:
            return given
        states = self.channel_states()
        chosen = [c for c, state in states.items() if wanted(state)]
        if not chosen:
            raise CommandFailed(f"no channel is {what}, give --channels")
        return chosen


# Commands

def do_status(session, args):
    for line in read_snapshot(session.port).lines():
        session.say(line)


def do_load(session, args):
    sequence = load_sequence(args.file)
    session.say(f"loading {sequence.name or args.file}: {len(sequence.channels)} channel(s)")
    results = apply_sequence(session.port, sequence)
    failed = False
    for item in sequence.channels:
        result = results[item.channel]
        session.say(f"channel {item.channel}: {len(item.segments)} segment(s), {len(item.entries)} entries, "
                    f"{result.text}")
        failed |= not result.passed
    if failed:
        raise CommandFailed("a COMMIT failed, so RUN will be refused on that channel")


def do_run(session, args):
    channels = session.default_channels(
        args.channels, lambda s: s["commit_passed"] and not (s["armed"] or s["playing"]), "committed and idle")
    if not args.no_trace:
        reader = session.reader
        pointer = reader.resynchronize()

        # Retrain now, while capture is off, rather than at the first read in the middle of play
        reader.keep_trained()
        capture = decode("HRAM_CAPTURE", session.port.read_word(reg.HRAM_CAPTURE))
        session.say(f"trace ring resynchronized at position {pointer}, read capture trained at setting "
                    f"{capture['setting']} (passing run {capture['first_setting']} to {capture['last_setting']})")
        session.dropped_at_run = reader.dropped()
        reader.start_capture()
        session.say("trace capture started at timestamp 0")
    sync_run(session.port, channels)
    states = session.channel_states()
    for channel in channels:
        state = states[channel]
        shown = "armed" if state["armed"] else "playing" if state["playing"] else "not armed"
        refused = ", RUN refused" if state["refused"] else ""
        session.say(f"channel {channel}: {shown}{refused}")


def do_trigger(session, args):
    channels = session.default_channels(args.channels, lambda s: s["armed"] or s["playing"], "armed or playing")
    conditions = (0, 1) if args.condition == "both" else (int(args.condition),)
    software_trigger(session.port, channels if 0 in conditions else (), channels if 1 in conditions else ())
    names = " and ".join(str(c) for c in conditions)
    session.say(f"software trigger of condition {names} on channel(s) {' '.join(map(str, channels))}")


def do_pulse(session, args):
    if not hasattr(session.transport, "pulse_pin"):
        raise CommandFailed("pulse drives a trigger pin of the simulation and needs --sim")
    cycle = session.transport.cycle + args.after
    session.transport.pulse_pin(args.pin, cycle, args.width)
    session.say(f"pin {args.pin} high for {args.width} cycles from core cycle {cycle}")


def do_stop(session, args):
    channels = args.channels or list(range(reg.CHANNELS))
    sync_stop(session.port, channels)
    session.say(f"STOP to channel(s) {' '.join(map(str, channels))}")


def do_wait(session, args):
    session.transport.wait(args.time)
    session.say(f"waited {args.time * 1e6:g} us")


def do_drain(session, args):
    if args.batch < 1:
        raise CommandFailed("--batch must be at least 1")
    reader = session.reader
    reader.decoder.origin = args.origin
    first_record, first_event = len(reader.records), len(reader.events)
    first_retrain = len(reader.retrains)
    undated = reader.decoder.undated
    counts = reader.checks, reader.rereads, reader.reread_records, reader.unchecked, reader.lost

    # Apply the options to this drain alone
    eye_check, batch = reader.eye_check, reader.batch
    reader.eye_check, reader.batch = not args.no_eye_check, args.batch
    try:
        reader.drain(limit=args.limit)
    finally:
        reader.eye_check, reader.batch = eye_check, batch
    records = reader.records[first_record:]
    events = reader.events[first_event:]
    write_events(args.out, events)
    extensions = sum(1 for r in records if r >> 31)
    session.say(f"drained {len(records)} records: {len(events)} events, {extensions} extensions, "
                f"{reader.decoder.undated - undated} undated, written to {args.out}")
    dropped = reader.dropped()
    if session.dropped_at_run is not None:
        dropped = [(now - then) % (1 << 32) for now, then in zip(dropped, session.dropped_at_run)]
        session.say(f"records dropped since RUN, channels 0 to 3: {' '.join(map(str, dropped))}")
    else:
        session.say(f"TRACE_DROPPED of channels 0 to 3: {' '.join(map(str, dropped))}")
    if reader.ring_resets or reader.read_timeouts or reader.discarded:
        session.say(f"ring resets {reader.ring_resets}, read time-outs {reader.read_timeouts}, "
                    f"records discarded and read again {reader.discarded}")
    retrains = reader.retrains[first_retrain:]
    session.say(f"read capture retrains {len(retrains)}, records dropped in them, channels 0 to 3: "
                f"{' '.join(map(str, reader.retrain_dropped(first_retrain)))}")
    checks, rereads, reread_records, unchecked, lost = (now - then for now, then in zip(
        (reader.checks, reader.rereads, reader.reread_records, reader.unchecked, reader.lost), counts))
    lost_text = f", records lost at ring resets {lost}" if lost else ""
    session.say(f"eye checks {checks}, batches read again {rereads} ({reread_records} records), "
                f"records released without a check {unchecked}{lost_text}")


def do_window(session, args):
    window = Window(session.port)
    samples, markers = window.capture(args.channel, args.on_event, args.depth, args.limit)
    session.say(f"window of channel {args.channel}: {len(samples) // 8} cycles, samples {min(samples)} to "
                f"{max(samples)}, {sum(markers)} marked")
    if args.out:
        write_window(args.out, samples, markers)
        session.say(f"written to {args.out}")


def do_retrain(session, args):
    result = retrain(session.reader, args.attempts)
    capture = result.capture or {}
    verdict = "passed" if result.passed else "failed, capture disabled"
    session.say(f"retrain {verdict} after {result.attempts} attempt(s): setting {capture.get('setting')}, "
                f"passing run {capture.get('first_setting')} to {capture.get('last_setting')}")
    session.say(f"records dropped during the retrain, channels 0 to 3: {' '.join(map(str, result.dropped))}")
    if not result.passed:
        raise CommandFailed("the HyperRAM read capture does not train")


def do_reconnect(session, args):
    report = recover_after_unplug(session.port, session.reader)
    session.say(f"link back: {report.bytes_flushed} stale bytes dropped, {report.clock_losses} clock losses, "
                f"{report.dropped_frames} dropped frames, {report.host_timeouts} access time-outs, "
                f"trace read pointer {report.read_pointer}")


def do_selftest(session, args):
    from .selftest import run_selftest

    channels = args.channels or list(range(reg.CHANNELS))
    report = run_selftest(session.port, session.reader, hold=args.hold, channels=channels,
                          memory_words=args.memory_words, progress=session.say)
    session.say(report.summary)
    if not report.passed:
        raise CommandFailed(f"self-test failed at step {report.failed_step}")


def do_check(session, args):
    import json

    from .check import CheckArgumentError, check_sequence

    # Refuse arguments out of range with the usage status, before anything is written to the device
    pulses = None
    try:
        if args.pulses:
            if not hasattr(session.transport, "pulse_pin"):
                raise CheckArgumentError("--pulses drives the trigger pins of the simulation and needs --sim")
            try:
                with open(args.pulses) as source:
                    pulses = json.load(source)
            except (OSError, ValueError) as error:
                raise CheckArgumentError(f"--pulses {args.pulses}: {error}") from None
        report = check_sequence(session.port, args.file, channels=args.channels, runs=args.runs, play=args.play,
                                trigger_period=args.trigger_period, depth=args.depth, entries=args.entries,
                                boundaries=args.boundaries, pulses=pulses, directory=args.out, model=args.model,
                                progress=session.say)
    except CheckArgumentError as error:
        session.exit_status = USAGE_STATUS
        raise CommandFailed(str(error)) from None
    for line in report.lines():
        session.say(line)
    session.exit_status = report.status
    if report.status:
        raise ReportedFailure(f"check {report.verdict}")


def do_read(session, args):
    words = session.port.read(args.address, args.count, check=False)
    for offset, word in enumerate(words):
        session.say(f"0x{(args.address + offset) & 0xFFFFFF:06x}  0x{word:08x}")


def do_write(session, args):
    made = session.port.write(args.address, args.values, check=False)
    session.say(f"wrote {len(args.values)} word(s) at 0x{args.address:06x}"
                + ("" if made else ", error response"))


def do_shell(session, args):
    source = open(args.file) if args.file else sys.stdin
    parser = command_parser()
    failed = False
    with source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            session.say(f"> {line}")
            try:
                command = parser.parse_args(shlex.split(line))
            except (SystemExit, argparse.ArgumentError) as error:
                session.say(f"error: {error}" if isinstance(error, argparse.ArgumentError) else "error: bad command")
                failed = True
                continue
            if command.handler is do_shell:
                session.say("error: shell does not nest")
                failed = True
                continue
            failed |= not run_command(session, command)
    if failed:
        raise CommandFailed("at least one command failed")


def add_commands(parser):
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    def command(name, handler, text):
        sub = commands.add_parser(name, help=text, description=text)
        sub.set_defaults(handler=handler)
        return sub

    def channel_option(sub):
        sub.add_argument("-c", "--channels", type=int, nargs="+", metavar="C")

    command("status", do_status, "print every status register, decoded")
    command("load", do_load, "write a sequence file and COMMIT its channels").add_argument("file")
    sub = command("run", do_run, "resynchronize and start trace, then RUN the channels")
    channel_option(sub)
    sub.add_argument("--no-trace", action="store_true", help="leave trace capture as it is")
    sub = command("trigger", do_trigger, "raise a software trigger")
    channel_option(sub)
    sub.add_argument("--condition", choices=("0", "1", "both"), default="0")
    sub = command("pulse", do_pulse, "pulse a trigger pin of the simulation")
    sub.add_argument("pin", type=int, choices=range(4))
    sub.add_argument("--width", type=int, default=4, help="core cycles high")
    sub.add_argument("--after", type=int, default=8, help="core cycles from now to the rising edge")
    sub = command("stop", do_stop, "STOP the channels in one cycle")
    channel_option(sub)
    command("wait", do_wait, "let time pass (20us, 1ms, ...)").add_argument("time", type=seconds)
    sub = command("drain", do_drain, "read the trace ring into an event list file")
    sub.add_argument("out")
    sub.add_argument("--origin", type=int, default=0, help="cycle that timestamp 0 stands for")
    sub.add_argument("--limit", type=int, default=None, help="stop after this many records")
    sub.add_argument("--no-eye-check", action="store_true",
                     help="acknowledge records without the retrain that checks each batch")
    sub.add_argument("--batch", type=int, default=EYE_BATCH, metavar="N",
                     help=f"records checked by one retrain (default {EYE_BATCH})")
    sub = command("window", do_window, "capture a window of output samples and read it")
    sub.add_argument("-c", "--channel", type=int, default=0, choices=range(4))
    sub.add_argument("--depth", type=int, default=0, help="pre-trigger depth P, 0 to 2047")
    sub.add_argument("--on-event", action="store_true", help="start at the channel's next boundary event")
    sub.add_argument("--limit", type=seconds, default=5e-3, help="longest wait for the window")
    sub.add_argument("--out", help="file of one line per cycle: eight samples and the marker byte")
    command("retrain", do_retrain, "retrain the HyperRAM read capture").add_argument(
        "--attempts", type=int, default=3)
    command("reconnect", do_reconnect, "recover the link and the trace ring after an unplug")
    sub = command("selftest", do_selftest, "bring-up self-test of a new board")
    channel_option(sub)
    sub.add_argument("--hold", type=seconds, default=1.0, help="time each DAC test pattern is held (default 1 s)")
    sub.add_argument("--memory-words", type=int, default=reg.CHANNEL_WAVE_LENGTH,
                     help="waveform words of patterns A and B from word 0 (default all 4096)")
    sub = command("check", do_check, "play a sequence file and compare its splices with the bit-exact model")
    sub.add_argument("file")
    channel_option(sub)
    sub.add_argument("--runs", type=int, default=None,
                     help="most runs (default the bound that the check derives from its goals)")
    sub.add_argument("--play", type=seconds, default=None,
                     help="play time of a run (default 100us in simulation, 10ms on a board)")
    sub.add_argument("--trigger-period", type=seconds, default=5e-6, help="time between software triggers")
    sub.add_argument("--depth", type=int, default=0, help="pre-trigger depth P, 0 to 2032")
    sub.add_argument("--entries", type=int, default=2048, help="entries read from each window, P + 16 to 2048")
    sub.add_argument("--boundaries", type=int, default=16, help="boundary index goals per channel")
    sub.add_argument("--pulses", help="JSON file of pin pulses to drive, simulation only")
    sub.add_argument("--out", help="folder for the model runs and report.txt")
    sub.add_argument("--model", help="folder of the model package (default the repository's model)")
    sub = command("read", do_read, "read registers")
    sub.add_argument("address", type=address)
    sub.add_argument("count", type=int, nargs="?", default=1)
    sub = command("write", do_write, "write registers")
    sub.add_argument("address", type=address)
    sub.add_argument("values", type=address, nargs="+")
    command("shell", do_shell, "run commands from a file or standard input, one per line").add_argument(
        "file", nargs="?")


def command_parser():
    parser = argparse.ArgumentParser(prog="", add_help=False, exit_on_error=False)
    add_commands(parser)
    return parser


def main_parser():
    parser = argparse.ArgumentParser(prog="python3 -m holm_awg",
                                     description="Bench program of the holm-awg FPGA prototype")
    link = parser.add_mutually_exclusive_group(required=True)
    link.add_argument("--sim", action="store_true", help="Verilator simulation of awg_top")
    link.add_argument("--device", nargs="?", const="ftdi://ftdi:232h/1", metavar="URL",
                      help="FTDI bridge through pyftdi (default %(const)s)")
    parser.add_argument("--sim-binary", help="simulation binary (default build/cosim/model/Vcosim_tb)")
    parser.add_argument("--sim-dir", help="folder for the simulation's files")
    parser.add_argument("--sim-arg", action="append", default=[], metavar="PLUSARG",
                        help="plusarg for the simulation, such as +hram_eye_shift_ns=0.8 (repeatable)")
    parser.add_argument("--timeout", type=seconds, default=10e-3, help="response time-out before a resend")
    add_commands(parser)
    return parser


def open_transport(args):
    if args.sim:
        from .simulation import SimulationTransport
        return SimulationTransport(directory=args.sim_dir, binary=args.sim_binary, arguments=args.sim_arg)
    from .device import DeviceTransport
    return DeviceTransport(args.device)


def run_command(session, args):
    try:
        args.handler(session, args)
        return True
    except ReportedFailure:
        return False
    except Exception as error:
        session.say(f"error: {error}")
        return False


def main(argv=None):
    args = main_parser().parse_args(argv)
    try:
        transport = open_transport(args)
    except Exception as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    with transport:
        session = Session(transport, args.timeout)
        passed = run_command(session, args)
        status = getattr(session, "exit_status", None)
        if args.handler is do_check and status is not None:
            return status
        return 0 if passed else 1
