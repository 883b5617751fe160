#!/usr/bin/env python3
"""Routed-delay check of the shell clock crossings"""

import argparse
import json
import re
import sys

# Bounds in ns, derived in the shell chapter of the specification (Clock crossings)
STOP_MAX = 25.0
DIVIDER_RESET_MAX = 25.0
ALIGN_MAX = 12.5
CORE_TO_WORD_MAX = 4.5
SAMPLER_MIN = 0.0
SAMPLER_MAX = 1.04
SYNCHRONIZER_MAX = 20.0
TRACE_CORE_TO_HRAM_MAX = 20.0
TRACE_HRAM_TO_CORE_MAX = 10.0
TRACE_HRAM_TO_USB_MAX = 10.0
TRACE_USB_TO_HRAM_MAX = 16.7
REGISTER_USB_TO_CORE_MAX = 16.7
REGISTER_CORE_TO_USB_MAX = 25.0
ATTEMPTS_SKEW_MAX = 25.0
RECORD_POINTER_BITS = 12
DROP_COUNT_DRIVER = "host.crossing.usb_drop_gray_TRELLIS_FF_Q"
DROP_COUNT_BITS = 4
ATTEMPTS_DRIVER = "clocks.startup_attempts_gray_TRELLIS_FF_Q"
ATTEMPTS_BITS = 4

# Line of the nextpnr log after which its figures are those of the routed design
ROUTED_MARKER = "Routing complete."

# Skew between the clears of the two ends of a crossing, from the protocol chapter
CROSSING_RESET_SKEW_MAX = 10.0
# nextpnr-ecp5 clock-to-output of a slice flop at speed 8
SLICE_CLOCK_TO_OUTPUT = 0.395
# Asynchronous clear-to-output of a slice flop, assumed, not in nextpnr's model
ASYNC_CLEAR_TO_OUTPUT = (0.0, 2.0)

# Paired crossing clears, with the net and cell names of the routed netlist
# Each end is a list of hops (a net and the release flop that it clears
# asynchronously) and the net that drives the end's clear pins. A pin filter
# of None takes every clear pin of that net.
CORE_RESET = "resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z"
HRAM_RESET = "hram.phy.output_reset"
CROSSING_RESETS = [
    ("register crossing ends",
     ("usb end", [("host.crossing_clear", "host.crossing.handshake.source_stage_TRELLIS_FF_DI")],
      "host.crossing.handshake.source_stage_TRELLIS_FF_DI_Q_LUT4_D_Z", None),
     ("core end", [("host.crossing_clear", "host.crossing.core_end_rst_n_TRELLIS_FF_Q")],
      "host.crossing.core_end_rst_n_LUT4_D_Z", None)),
    ("trace core and hram ends",
     ("core end", [("trace.core_hram_clear", "trace.control.core_end_running_TRELLIS_FF_Q")],
      "trace.control.core_end_running_LUT4_D_Z", None),
     ("hram end", [("trace.core_hram_clear", "trace.control.handshake.destination_rst_n_TRELLIS_FF_Q")],
      "trace.control.handshake.destination_rst_n_LUT4_D_Z", None)),
    ("upload FIFO ends",
     ("write end", [("trace.upload_clear", "trace.upload_fifo.write_end_rst_n_TRELLIS_FF_Q")],
      "trace.upload_fifo.write_end_rst_n_LUT4_D_Z", None),
     ("read end", [("trace.upload_clear", "trace.upload_fifo.read_end_rst_n_TRELLIS_FF_Q")],
      "trace.upload_fifo.read_end_rst_n_LUT4_D_Z", None)),
    ("write pointer ends on a clk_hram reset",
     ("hram end", [], HRAM_RESET, None),
     ("core end", [("trace.core_hram_clear", "trace.control.core_end_running_TRELLIS_FF_Q")],
      "trace.control.core_end_running_LUT4_D_Z", None)),
    ("capture FIFO ends on a clk_hram reset",
     ("read end", [], HRAM_RESET, None),
     ("write end", [(HRAM_RESET, "hram.phy.capture_block_TRELLIS_FF_Q")], "hram.phy.capture_block", None)),
    ("slip request ends on a core reset",
     ("core end", [], CORE_RESET, ("cell", "clocks.slip_toggle_TRELLIS_FF_Q")),
     ("word end", [], CORE_RESET, ("event", "clk_word"))),
]
CLEAR_PORTS = ("LSR", "RST")


def endpoint_delays(report, net_name, cell, port):
    """Arrival times [min, max] at one cell pin of one routed net."""
    for net in report.get("detailed_net_timings", []):
        if net["net"] == net_name:
            return [endpoint["delay"] for endpoint in net["endpoints"]
                    if endpoint["cell"] == cell and endpoint["port"] == port]
    return []


def clear_arrivals(nets, name, select=None):
    """Arrival times [min, max] at the clear pins of one net, or None if the net is missing."""
    if name not in nets:
        return None
    arrivals = []
    for endpoint in nets[name]["endpoints"]:
        if endpoint["port"] not in CLEAR_PORTS:
            continue
        if select is not None:
            kind, value = select
            if kind == "cell" and endpoint["cell"] != value:
                continue
            if kind == "event" and value not in endpoint["event"]:
                continue
        arrivals.append(endpoint["delay"])
    return arrivals


def clear_times(nets, end, shared):
    """Earliest and latest clear of one end after its source, and the number of release flops passed."""
    label, hops, pin_net, select = end
    earliest = latest = 0.0

    # Add each hop up to the asynchronous input of its release flop
    # A net that drives more than one launch clock lists one arrival per launch
    # and does not say which is which. On the source net that both ends share,
    # the smallest arrival at each flop differs from the others by the route
    # alone, so it is taken for both times. Elsewhere the range covers every launch.
    for net, cell in hops:
        arrivals = clear_arrivals(nets, net, ("cell", cell))
        if arrivals is None:
            return f"{label}: net {net} not in the report"
        if not arrivals:
            return f"{label}: {cell} has no clear pin on {net}"
        earliest += min(a[0] for a in arrivals)
        latest += min(a[0] for a in arrivals) if net == shared else max(a[1] for a in arrivals)

    # Add the clear pins of the end
    arrivals = clear_arrivals(nets, pin_net, select)
    if arrivals is None:
        return f"{label}: net {pin_net} not in the report"
    if not arrivals:
        return f"{label}: no clear pin on {pin_net}" + (f" for {select[1]}" if select else "")
    return (earliest + min(a[0] for a in arrivals), latest + max(a[1] for a in arrivals), len(hops))


def clear_skew(first, second):
    """Worst skew between the clears of two ends, over the assumed clear-to-output delay."""
    worst = 0.0
    for clear_to_output in ASYNC_CLEAR_TO_OUTPUT:
        # Every release flop adds its clear-to-output in place of nextpnr's clock-to-output
        step = clear_to_output - SLICE_CLOCK_TO_OUTPUT
        extra = (first[2] - second[2]) * step
        worst = max(worst, first[1] - second[0] + extra, second[1] - first[0] - extra)
    return worst


def log_max_delays(log):
    """Max delay lines of the nextpnr log, keyed by (from, to) clock."""
    delays = {}
    for match in re.finditer(r"Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", log):
        delays[(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--stop-max", type=float, default=STOP_MAX)
    parser.add_argument("--sampler-max", type=float, default=SAMPLER_MAX)
    parser.add_argument("--core-to-word-max", type=float, default=CORE_TO_WORD_MAX)
    parser.add_argument("--crossing-reset-skew-max", type=float, default=CROSSING_RESET_SKEW_MAX)
    arguments = parser.parse_args()

    errors = []
    results = []
    try:
        report = json.load(open(arguments.report))
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        print(f"shell_timing: FAIL cannot read the run: {error}")
        return 1
    if "detailed_net_timings" not in report:
        print("shell_timing: FAIL the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        return 1

    # Read the clock and delay lines of the routed design only
    # nextpnr prints the same lines earlier from its placement estimate.
    routed = log.rfind(ROUTED_MARKER)
    if routed < 0:
        print(f"shell_timing: FAIL the log has no '{ROUTED_MARKER}' line, so it holds no routed figures")
        return 1
    log = log[routed:]

    # Every constrained clock must pass
    clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log)
    if not clocks:
        errors.append("no clock results in the log")
    final = {}
    for name, achieved, verdict, target in clocks:
        final[name] = (float(achieved), verdict, float(target))
    for name, (achieved, verdict, target) in sorted(final.items()):
        results.append((f"clock {name}", f"{achieved:.1f} MHz", f"{target:g} MHz", verdict))
        if verdict != "PASS":
            errors.append(f"clock {name} fails at {target:g} MHz")

    # Run one bound and record it
    def bound(name, values, low, high):
        if not values:
            errors.append(f"{name}: not found in the run")
            results.append((name, "missing", f"{low:g} to {high:g} ns", "FAIL"))
            return
        largest = max(v[1] for v in values)
        known = [v[0] for v in values if v[0] is not None]
        smallest = min(known) if known else None
        verdict = "PASS" if largest <= high and (smallest is None or smallest >= low) else "FAIL"
        measured = f"{smallest:.2f} to {largest:.2f} ns" if smallest is not None else f"max {largest:.2f} ns"
        if verdict == "FAIL":
            errors.append(f"{name}: {measured}, bound {low:g} to {high:g} ns")
        results.append((name, measured, f"{low:g} to {high:g} ns", verdict))

    bound("STOP release to ECLKSYNCB", endpoint_delays(report, "clocks.eclk_stop", "clocks.bit_sync", "STOP"),
          0.0, arguments.stop_max)
    bound("CLKDIVF reset release", endpoint_delays(report, "clocks.divider_reset", "clocks.word_divider", "RST"),
          0.0, DIVIDER_RESET_MAX)
    bound("ALIGNWD pulse to CLKDIVF", endpoint_delays(report, "clocks.align_pulse", "clocks.word_divider", "ALIGNWD"),
          0.0, ALIGN_MAX)
    bound("word toggle to early sampler",
          endpoint_delays(report, "clocks.word_toggle", "clocks.early_sample_TRELLIS_FF_Q", "M")
          or endpoint_delays(report, "clocks.word_toggle", "clocks.early_sample_TRELLIS_FF_Q", "DI"),
          SAMPLER_MIN, arguments.sampler_max)
    bound("word toggle to late sampler",
          endpoint_delays(report, "clocks.word_toggle", "clocks.late_sample_TRELLIS_FF_Q", "M")
          or endpoint_delays(report, "clocks.word_toggle", "clocks.late_sample_TRELLIS_FF_Q", "DI"),
          SAMPLER_MIN, arguments.sampler_max)

    # Bound the core-to-word data by every data arrival at the bridge's word-side flops
    # The report does not say which launch clock an arrival belongs to, so the
    # word-launched arrivals at the same flops are counted too. Reset pins are left
    # out, and so is the log summary, which also counts the core reset into the
    # word reset flops.
    core = "posedge $glbnet$clk_core"
    word = "posedge $glbnet$clk_word"
    crossing = [[None, endpoint["delay"][1]] for net in report["detailed_net_timings"]
                for endpoint in net["endpoints"]
                if endpoint["event"] == word and endpoint["cell"].startswith("bridge.")
                and endpoint["port"] != "LSR"]
    bound("arrival at the bridge word-side flops", crossing, 0.0, arguments.core_to_word_max)

    # Sampler synchronizers from the summary of the log
    delays = log_max_delays(log)
    for sampler in ("clocks.clk_check_early", "clocks.clk_check_late"):
        value = delays.get((f"posedge {sampler}", core))
        bound(f"{sampler} sample into the core synchronizer", [[None, value]] if value is not None else [],
              0.0, SYNCHRONIZER_MAX)

    # Bound every path between two clocks of the trace path and of the register
    # crossing by the tightest row of its direction
    # A max delay within the bound also keeps the skew of a Gray bus and the
    # settling of a held bundle within it.
    hram = "posedge $glbnet$clk_hram"
    usb = "posedge $glbnet$usb_clock$TRELLIS_IO_IN"
    for name, pair, limit in (("trace crossings core to hram", (core, hram), TRACE_CORE_TO_HRAM_MAX),
                              ("trace crossings hram to core", (hram, core), TRACE_HRAM_TO_CORE_MAX),
                              ("trace crossings hram to usb", (hram, usb), TRACE_HRAM_TO_USB_MAX),
                              ("trace crossings usb to hram", (usb, hram), TRACE_USB_TO_HRAM_MAX),
                              ("register crossing usb to core", (usb, core), REGISTER_USB_TO_CORE_MAX),
                              ("register crossing core to usb", (core, usb), REGISTER_CORE_TO_USB_MAX)):
        value = delays.get(pair)
        bound(name, [[None, value]] if value is not None else [], 0.0, limit)

    # Bound every bit of the record FIFO's two Gray pointers at its first synchronizer flop
    # The bus must arrive whole, so a pointer with a bit missing from the report fails.
    for name, meta, limit in (("record FIFO write pointer into clk_hram", "trace.record_fifo.write_gray_meta",
                               TRACE_CORE_TO_HRAM_MAX),
                              ("record FIFO read pointer into clk_core", "trace.record_fifo.read_gray_meta",
                               TRACE_HRAM_TO_CORE_MAX)):
        arrivals = {}
        for entry in report["detailed_net_timings"]:
            for endpoint in entry["endpoints"]:
                if endpoint["cell"].startswith(meta) and endpoint["port"] in ("M", "DI"):
                    arrivals[endpoint["cell"]] = SLICE_CLOCK_TO_OUTPUT + endpoint["delay"][1]
        if len(arrivals) != RECORD_POINTER_BITS:
            errors.append(f"{name}: {len(arrivals)} of {RECORD_POINTER_BITS} Gray bits reach {meta}*")
            results.append((f"{name}, {RECORD_POINTER_BITS} bits", "missing", f"0 to {limit:g} ns", "FAIL"))
        else:
            bound(f"{name}, {RECORD_POINTER_BITS} bits", [[min(arrivals.values()), max(arrivals.values())]],
                  0.0, limit)

    # Bound every bit of the dropped-frame Gray count at its clk_core synchronizer flop
    # The flops of the count are found by their driver name and the capture
    # clock, because synthesis names the synchronizer flops after their input nets.
    # The arrival in the report already holds the launch flop's clock-to-output.
    name = f"dropped-frame count into clk_core, {DROP_COUNT_BITS} bits"
    arrivals = {}
    for entry in report["detailed_net_timings"]:
        if not entry["driver"].startswith(DROP_COUNT_DRIVER) or entry["port"] != "Q":
            continue
        for endpoint in entry["endpoints"]:
            if endpoint["event"] == core and endpoint["port"] in ("M", "DI"):
                arrivals.setdefault(entry["net"], []).append(endpoint["delay"][1])
    if len(arrivals) != DROP_COUNT_BITS:
        errors.append(f"{name}: {len(arrivals)} of {DROP_COUNT_BITS} nets driven by {DROP_COUNT_DRIVER}* "
                      f"reach a clk_core flop")
        results.append((name, "missing", f"0 to {REGISTER_USB_TO_CORE_MAX:g} ns", "FAIL"))
    else:
        values = [value for bit in arrivals.values() for value in bit]
        bound(name, [[min(values), max(values)]], 0.0, REGISTER_USB_TO_CORE_MAX)

    # Bound the arrival skew of the Gray attempt count at the shell's capture flops
    # The nets exist only once the shell registers read startup_attempts_gray.
    name = "start-up attempt Gray bits, arrival skew"
    nets = [net for net in report["detailed_net_timings"]
            if net["driver"].startswith(ATTEMPTS_DRIVER) and net["port"] == "Q"]
    arrivals = [endpoint["delay"] for net in nets for endpoint in net["endpoints"]
                if endpoint["cell"].startswith("registers.")]
    captured = sum(1 for net in nets if any(e["cell"].startswith("registers.") for e in net["endpoints"]))
    if len(nets) != ATTEMPTS_BITS or captured != ATTEMPTS_BITS:
        errors.append(f"{name}: {len(nets)} of {ATTEMPTS_BITS} nets driven by {ATTEMPTS_DRIVER}*, "
                      f"{captured} reaching the shell registers")
        results.append((name, "missing", f"< {ATTEMPTS_SKEW_MAX:g} ns", "FAIL"))
    else:
        earliest = min(arrival[0] for arrival in arrivals)
        latest = max(arrival[1] for arrival in arrivals)
        skew = latest - earliest
        verdict = "PASS" if skew < ATTEMPTS_SKEW_MAX else "FAIL"
        if verdict == "FAIL":
            errors.append(f"{name}: {skew:.2f} ns ({earliest:.2f} to {latest:.2f} ns), bound below "
                          f"{ATTEMPTS_SKEW_MAX:g} ns")
        results.append((name, f"{skew:.2f} ns", f"< {ATTEMPTS_SKEW_MAX:g} ns", verdict))

    # Bound the skew between the clears of the two ends of every paired crossing
    # Times run from the point where the two clear paths part, so the clock of
    # the flop that launches the clear drops out. Each release flop is cleared
    # through its asynchronous input, so its own clock plays no part either.
    nets = {net["net"]: net for net in report["detailed_net_timings"]}
    skew_max = arguments.crossing_reset_skew_max
    for name, first, second in CROSSING_RESETS:
        name = f"{name}, clear skew"
        first_net = first[1][0][0] if first[1] else None
        shared = first_net if second[1] and second[1][0][0] == first_net else None
        times = [clear_times(nets, end, shared) for end in (first, second)]
        missing = [text for text in times if isinstance(text, str)]
        if missing:
            errors.append(f"{name}: " + ", ".join(missing))
            results.append((name, "missing", f"<= {skew_max:g} ns", "FAIL"))
            continue
        skew = clear_skew(*times)
        verdict = "PASS" if skew <= skew_max else "FAIL"
        if verdict == "FAIL":
            errors.append(f"{name}: {skew:.2f} ns, bound {skew_max:g} ns")
        results.append((name, f"{skew:.2f} ns", f"<= {skew_max:g} ns", verdict))

    width = max(len(row[0]) for row in results)
    for name, measured, limit, verdict in results:
        print(f"shell_timing: {name:<{width}}  {measured:<18} bound {limit:<16} {verdict}")
    for error in errors:
        print(f"shell_timing: FAIL {error}")
    print(f"shell_timing: {len(results) - len(errors)} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
