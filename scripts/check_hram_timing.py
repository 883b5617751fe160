#!/usr/bin/env python3
"""Routed-delay check of the HyperRAM read capture, its DQ delay training and clock crossings"""

import argparse
import json
import re
import sys

import routed_netlist

# Figures of the HyperRAM timing budget in the budgets chapter, in ns
DELAY_STEP = 0.025
STEP_ERRORS = (-0.30, 0.0, 0.30)
GLOBAL_MIN = 1.0
GLOBAL_MAX = 2.5
EYE_START = 0.9
EYE_END = 4.1
CAPTURE_HOLD = 0.232
CENTRE_MARGIN = 0.35
RUN_STEPS = 32
SETTING_STRIDE = 4
LAST_SETTING = 124
CLOCK_MHZ = 133.33

# Range and resolution of the insertion sweep, in ns
SWEEP_LOW = -5.0
SWEEP_HIGH = 12.0
SWEEP_STEP = 0.001

# Crossing bounds from the clock crossing table of the shell chapter, in ns
CROSSINGS = [
    ("capture FIFO into clk_hram", ("negedge", "rwds_clock"), ("posedge", "clk_hram"), 10.0),
    ("capture reset and write block release", ("posedge", "clk_hram"), ("negedge", "rwds_clock"), 20.0),
    ("outgoing word to the clk_hram_90 staging", ("posedge", "clk_hram"), ("negedge", "clk_hram_90"), 7.2),
    ("DQ and RWDS output enables to the pads", ("posedge", "clk_hram_90"), ("<async>", ""), 5.0),
    ("CS# and RESET# to the pads", ("posedge", "clk_hram"), ("<async>", ""), 5.0),
]
DELAY_CONTROL_BOUND = 10.0


def clock_matches(name, clock):
    name = name.replace("$glbnet$", "")
    return name == clock or name.endswith("." + clock)


def endpoint(text):
    text = text.strip()
    if text == "<async>":
        return ("<async>", "")
    edge, _, name = text.partition(" ")
    return (edge, name.strip())


def find_net(delays, suffix):
    found = [name for name in delays if name == suffix or name.endswith("." + suffix)]
    return found[0] if len(found) == 1 else None


def passing_delays(fixed, insertion, data_min, data_max):
    """Earliest and latest DQ delay q, in ns, that keep every capture load inside the eye at insertion delay G."""
    return (fixed + insertion - data_min - (EYE_END - CAPTURE_HOLD),
            fixed + insertion - data_max - EYE_START)


def train(early, late, step):
    """Settings that pass for a DQ delay between early and late ns, and what training makes of them.

    Returns (first, last, centre, margin before, margin after) or None when no setting passes.
    """
    passing = [s for s in range(0, LAST_SETTING + 1, SETTING_STRIDE) if early <= s * step <= late]
    if not passing:
        return None
    first, last = passing[0], passing[-1]
    centre = first + SETTING_STRIDE * ((last - first) // (2 * SETTING_STRIDE))
    return first, last, centre, late - centre * step, centre * step - early


def covered_range(fixed, data_min, data_max, step):
    """Widest interval of insertion delays G whose trained setting keeps the margin on both sides."""
    best = None
    start = None
    count = int(round((SWEEP_HIGH - SWEEP_LOW) / SWEEP_STEP))
    for index in range(count + 2):
        insertion = SWEEP_LOW + index * SWEEP_STEP
        good = False
        if index <= count:
            result = train(*passing_delays(fixed, insertion, data_min, data_max), step)
            good = (result is not None and result[1] - result[0] >= RUN_STEPS
                    and min(result[3], result[4]) >= CENTRE_MARGIN)
        if good and start is None:
            start = insertion
        if not good and start is not None:
            interval = (start, insertion - SWEEP_STEP)
            if best is None or interval[1] - interval[0] > best[1] - best[0]:
                best = interval
            start = None
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--delays", required=True, help="route delays written by scripts/hram_route_delays.py")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--clock-mhz", type=float, default=CLOCK_MHZ)
    arguments = parser.parse_args()

    errors = []
    results = []
    try:
        report = json.load(open(arguments.report))
        delays = json.load(open(arguments.delays))
        netlist = routed_netlist.load(arguments.netlist)
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        print(f"hram_timing: FAIL cannot read the run: {error}")
        return 1

    def record(name, measured, limit, passed):
        results.append((name, measured, limit, "PASS" if passed else "FAIL"))
        if not passed:
            errors.append(f"{name}: {measured}, bound {limit}")

    # Every HyperRAM clock must pass at the constraint of the run
    fmax = report.get("fmax", {})
    for clock in ("clk_hram", "clk_hram_90", "rwds_clock"):
        entries = [(name, value) for name, value in fmax.items() if clock_matches(name, clock)]
        if len(entries) != 1:
            errors.append(f"clock {clock}: {len(entries)} entries in the report, one expected")
            continue
        name, value = entries[0]
        passed = value["constraint"] >= arguments.clock_mhz - 0.01 and value["achieved"] >= value["constraint"]
        record(f"clock {clock}", f"{value['achieved']:.1f} MHz", f"{value['constraint']:.2f} MHz", passed)

    # RWDS delay steps as packed into its IOLOGIC
    steps = None
    rwds_cell = netlist.cells.get("hram_rwds$tr_io$IOL")
    if rwds_cell and "DELAY.DEL_VALUE" in rwds_cell.get("parameters", {}):
        steps = int(rwds_cell["parameters"]["DELAY.DEL_VALUE"], 2)
    else:
        errors.append("no IOLOGIC with an input delay at pad hram_rwds in the routed netlist")

    # DQ delay cells in the IOLOGIC of their pins with the output register, LOADN and MOVE
    # each one net from a flop, DIRECTION at the constant 0
    controls = {"LOADN": set(), "MOVE": set(), "DIRECTION": set()}
    packed = 0
    for bit in range(8):
        cell = netlist.cells.get(f"hram_dq[{bit}]$tr_io$IOL")
        if cell is None or "DELAY.DEL_VALUE" not in cell.get("parameters", {}):
            errors.append(f"no IOLOGIC with an input delay at pad hram_dq[{bit}] in the routed netlist")
            continue
        connections = cell.get("connections", {})
        if connections.get("IOLDO") and connections.get("TXDATA0") and connections.get("INDD"):
            packed += 1
        for port in controls:
            bits = connections.get(port, [])
            controls[port].add(tuple(bits) if bits else None)
    record("DQ delay cells with ODDRX1F in their IOLOGIC", f"{packed} of 8", "8", packed == 8)
    for port, nets in controls.items():
        if len(nets) != 1 or None in nets or any(len(net) != 1 for net in nets):
            record(f"DQ {port}", f"{len(nets)} nets", "one net on all 8 cells", False)
            continue
        bit = next(iter(nets))[0]
        driver = netlist.drivers.get(bit)
        if driver is not None:
            driver = (driver[0], netlist.cells[driver[0]].get("type"), driver[1])
        if port == "DIRECTION":
            constant = bit in ("0", 0) or (driver is not None and driver[0] == "$PACKER_GND")
            record("DQ DIRECTION", "constant 0" if constant else f"driven by {driver}", "constant 0", constant)
        else:
            from_flop = driver is not None and driver[1] == "TRELLIS_FF" and driver[2] == "Q"
            shown = f"{netlist.names.get(bit, [bit])[0]} from {driver[1]}" if driver else "no driver"
            record(f"DQ {port}", shown, "one TRELLIS_FF, no logic", from_flop)
    if controls["LOADN"] == controls["MOVE"] and None not in controls["LOADN"]:
        errors.append("LOADN and MOVE of the DQ delay cells share one net")

    # Arrival of LOADN and MOVE at the delay cells, held for two clk_hram cycles by the controller
    arrivals = [max(point["delay"]) for net in report.get("detailed_net_timings", [])
                for point in net.get("endpoints", [])
                if re.fullmatch(r"hram_dq\[\d\]\$tr_io\$IOL", point.get("cell", "")) and point.get("port") in ("LOADN", "MOVE")]
    if len(arrivals) != 16:
        record("DQ delay controls to the IOLOGIC", f"{len(arrivals)} of 16 pins", f"<= {DELAY_CONTROL_BOUND:g} ns", False)
    else:
        record("DQ delay controls to the IOLOGIC", f"{max(arrivals):.2f} ns", f"<= {DELAY_CONTROL_BOUND:g} ns",
               max(arrivals) <= DELAY_CONTROL_BOUND)

    # Route of RWDS into its clock buffer
    rwds_net = find_net(delays, "phy.rwds_delayed")
    rwds_route = None
    if rwds_net is None:
        errors.append("net phy.rwds_delayed not found once in the route delays")
    else:
        routes = [delay for cell, port, delay in delays[rwds_net]["users"] if port == "CLKI"]
        if len(routes) != 1:
            errors.append(f"{rwds_net}: {len(routes)} clock buffer inputs, one expected")
        else:
            rwds_route = routes[0]

    # Routes of DQ to the rising-edge flops and through the LUT RAM write slices
    data = []
    for bit in range(8):
        net = find_net(delays, f"phy.dq_in[{bit}]")
        if net is None:
            errors.append(f"net phy.dq_in[{bit}] not found once in the route delays")
            continue
        loads = delays[net]["users"]
        if not any("rise_byte" in cell for cell, _, _ in loads) or not any("RAMW_SLICE" in cell for cell, _, _ in loads):
            errors.append(f"{net}: no rising-edge flop or LUT RAM write slice among its loads")
        for cell, port, delay in loads:
            if "RAMW_SLICE" in cell:
                onward = [d for name, entry in delays.items() if name.startswith(cell + "$conn$WDO")
                          for _, _, d in entry["users"]]
                if not onward:
                    errors.append(f"{cell}: no write data route to its LUT RAM")
                    continue
                data.append((delay + min(onward), delay + max(onward)))
            else:
                data.append((delay, delay))

    # Insertion range that training covers at the nominal step and at the step errors
    # The sampling offset is O = d + R + G - D - q. The DQ delay q passes where
    # every load keeps O inside the window, and training centres q in that run.
    if steps is not None and rwds_route is not None and data:
        data_min = min(low for low, _ in data)
        data_max = max(high for _, high in data)
        print(f"hram_timing: RWDS {steps} delay steps, RWDS route to the clock buffer {rwds_route:.3f} ns")
        print(f"hram_timing: DQ routes {data_min:.3f} to {data_max:.3f} ns over {len(data)} capture loads")
        for error in STEP_ERRORS:
            step = DELAY_STEP * (1.0 + error)
            fixed = steps * step + rwds_route
            for insertion in (GLOBAL_MIN, GLOBAL_MAX):
                result = train(*passing_delays(fixed, insertion, data_min, data_max), step)
                if result is None:
                    print(f"hram_timing: step {step * 1000:.1f} ps, G {insertion:.1f} ns: no setting passes")
                else:
                    first, last, centre, before, after = result
                    print(f"hram_timing: step {step * 1000:.1f} ps, G {insertion:.1f} ns: settings {first} to {last} "
                          f"pass, trained {centre}, margins {before:.3f} and {after:.3f} ns")
            interval = covered_range(fixed, data_min, data_max, step)
            name = f"covered G, step {step * 1000:.1f} ps"
            limit = f"{GLOBAL_MIN:g} to {GLOBAL_MAX:g} ns"
            if interval is None:
                record(name, "none", limit, False)
            else:
                record(name, f"{interval[0]:.3f} to {interval[1]:.3f} ns", limit,
                       interval[0] <= GLOBAL_MIN and interval[1] >= GLOBAL_MAX)

    # Crossings from the summary of the log, last report of the run
    summary = {}
    for match in re.finditer(r"Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", log):
        summary[(endpoint(match.group(1)), endpoint(match.group(2)))] = float(match.group(3))
    for name, source, sink, limit in CROSSINGS:
        values = [value for (start, end), value in summary.items()
                  if start[0] == source[0] and end[0] == sink[0]
                  and (not source[1] or clock_matches(start[1], source[1]))
                  and (not sink[1] or clock_matches(end[1], sink[1]))]
        if not values:
            record(name, "missing", f"<= {limit:g} ns", False)
        else:
            record(name, f"{max(values):.2f} ns", f"<= {limit:g} ns", max(values) <= limit)

    width = max(len(row[0]) for row in results) if results else 0
    for name, measured, limit, verdict in results:
        print(f"hram_timing: {name:<{width}}  {measured:<28} bound {limit:<22} {verdict}")
    for error in errors:
        print(f"hram_timing: FAIL {error}")
    passed = sum(1 for row in results if row[3] == "PASS")
    print(f"hram_timing: {passed} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
