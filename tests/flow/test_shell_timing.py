# Shell timing check self-tests

import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_shell_timing.py"

CORE = "posedge $glbnet$clk_core"
WORD = "posedge $glbnet$clk_word"
HRAM = "posedge $glbnet$clk_hram"
USB = "posedge $glbnet$usb_clock$TRELLIS_IO_IN"
RWDS = "negedge hram.phy.rwds_clock"


def net(name, driver, event, endpoints, driver_port="Q"):
    return {"net": name, "driver": driver, "port": driver_port, "event": event, "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": capture, "delay": list(delay)}
                          for cell, port, capture, delay in endpoints]}


def clears(cell, capture, *delays):
    return [(cell, "LSR", capture, delay) for delay in delays]


# Dropped-frame Gray count by bit: net, launch flop, first clk_core flop
# Bit 3 equals bit 3 of the binary count, so synthesis merged the two flops and
# the net keeps the name of the count.
DROP_COUNT = [
    ("host.crossing.usb_drop_gray[0]", "host.crossing.usb_drop_gray_TRELLIS_FF_Q_3", "host.crossing.drop_meta_TRELLIS_FF_Q_3"),
    ("host.crossing.usb_drop_gray[1]", "host.crossing.usb_drop_gray_TRELLIS_FF_Q_1", "host.crossing.drop_meta_TRELLIS_FF_Q_2"),
    ("host.crossing.usb_drop_gray[2]", "host.crossing.usb_drop_gray_TRELLIS_FF_Q_2", "host.crossing.drop_meta_TRELLIS_FF_Q_1"),
    ("host.crossing.usb_drop_count[3]", "host.crossing.usb_drop_gray_TRELLIS_FF_Q", "host.crossing.drop_meta_TRELLIS_FF_Q"),
]
DROP_ARRIVALS = [(1.125, 1.191), (0.850, 0.916), (0.857, 0.923), (0.712, 0.778)]


# A run with every net the check reads, in the names of the routed full design
# The clear nets of the two-source crossings list two arrivals per pin, one per
# launch clock, as nextpnr writes them.
def good_report():
    nets = [
        net("clocks.eclk_stop", "clocks.eclk_stop_TRELLIS_FF_Q", CORE, [("clocks.bit_sync", "STOP", "<async>", (1.6, 1.7))]),
        net("clocks.divider_reset", "clocks.divider_reset_TRELLIS_FF_Q", CORE,
            [("clocks.word_divider", "RST", "<async>", (1.3, 1.4))]),
        net("clocks.align_pulse", "clocks.align_pulse_TRELLIS_FF_Q", WORD,
            [("clocks.word_divider", "ALIGNWD", "<async>", (1.7, 1.8))]),
        net("clocks.word_toggle", "clocks.word_toggle_TRELLIS_FF_Q", WORD,
            [("clocks.early_sample_TRELLIS_FF_Q", "M", "posedge clocks.clk_check_early", (0.8, 0.9)),
             ("clocks.late_sample_TRELLIS_FF_Q", "M", "posedge clocks.clk_check_late", (0.7, 0.8))]),
        net("bridge.held_sample[0]", "bridge.held_sample_TRELLIS_FF_Q", CORE,
            [("bridge.lanes_TRELLIS_FF_Q", "M", WORD, (2.0, 2.4))]),
    ]
    for bit in range(4):
        suffix = f"_{bit}" if bit else ""
        nets.append(net(f"clocks.startup_attempts_gray[{bit}]", f"clocks.startup_attempts_gray_TRELLIS_FF_Q{suffix}", CORE,
                        [(f"registers.attempts_capture_TRELLIS_FF_Q{suffix}", "M", CORE, (1.0, 1.2))]))

    # Register crossing
    nets.append(net("host.crossing_clear", "host.crossing.crossing_clear_LUT4_Z", CORE,
                    clears("host.crossing.handshake.source_stage_TRELLIS_FF_DI", USB, (3.0, 3.5), (2.0, 2.1))
                    + clears("host.crossing.core_end_rst_n_TRELLIS_FF_Q", CORE, (3.4, 3.9), (2.4, 2.5))))
    nets.append(net("host.crossing.handshake.source_stage_TRELLIS_FF_DI_Q_LUT4_D_Z", "host.crossing.handshake.source_stage_TRELLIS_FF_DI_Q_LUT4_D",
                    USB, clears("host.crossing.handshake.request_toggle_TRELLIS_FF_Q", USB, (1.0, 1.1), (1.5, 1.6))))
    nets.append(net("host.crossing.core_end_rst_n_LUT4_D_Z", "host.crossing.core_end_rst_n_LUT4_D", CORE,
                    clears("host.crossing.handshake.request_meta_TRELLIS_FF_Q", CORE, (2.0, 2.1), (3.0, 3.1))))

    # Dropped-frame count, with a later flop on drop_meta and a count LUT named after a Gray flop
    for (name, driver, flop), arrival in zip(DROP_COUNT, DROP_ARRIVALS):
        nets.append(net(name, driver, USB, [(flop, "M", CORE, arrival)]))
    nets.append(net("host.crossing.drop_meta[0]", "host.crossing.drop_meta_TRELLIS_FF_Q_3", CORE,
                    [("host.crossing.drop_meta_TRELLIS_FF_DI", "M", CORE, (0.642, 0.708))]))
    nets.append(net("host.crossing.usb_drop_gray_TRELLIS_FF_Q_1_DI[3]", "host.crossing.usb_drop_gray_TRELLIS_FF_Q_1_DI_LUT4_Z_B_LUT4_B",
                    USB, [("host.crossing.usb_drop_gray_TRELLIS_FF_Q", "DI", USB, (0.773, 1.607))], driver_port="F"))

    # Trace crossings between clk_core and clk_hram
    nets.append(net("trace.core_hram_clear", "trace.control.crossing_clear_LUT4_Z", CORE,
                    clears("trace.control.core_end_running_TRELLIS_FF_Q", CORE, (3.3, 3.4), (1.7, 1.8))
                    + clears("trace.control.handshake.destination_rst_n_TRELLIS_FF_Q", HRAM, (3.1, 3.2), (1.5, 1.6))))
    nets.append(net("trace.control.core_end_running_LUT4_D_Z", "trace.control.core_end_running_LUT4_D", CORE,
                    clears("trace.pointer.gray_meta_TRELLIS_FF_Q", CORE, (2.0, 2.1), (3.0, 3.2))))
    nets.append(net("trace.control.handshake.destination_rst_n_LUT4_D_Z", "trace.control.handshake.destination_rst_n_LUT4_D", HRAM,
                    clears("trace.record_fifo.write_gray_meta_TRELLIS_FF_Q", HRAM, (1.8, 1.9), (2.5, 2.6))))

    # Record FIFO pointers, one net per Gray bit
    for bit in range(12):
        suffix = f"_{bit}" if bit else ""
        nets.append(net(f"trace.record_fifo.write_gray[{bit}]", f"trace.record_fifo.write_gray_TRELLIS_FF_Q{suffix}", CORE,
                        [(f"trace.record_fifo.write_gray_meta_TRELLIS_FF_Q{suffix}", "M", HRAM, (1.0, 1.1 + bit / 100))]))
        nets.append(net(f"trace.record_fifo.read_gray[{bit}]", f"trace.record_fifo.read_gray_TRELLIS_FF_Q{suffix}", HRAM,
                        [(f"trace.record_fifo.read_gray_meta_TRELLIS_FF_Q{suffix}", "M", CORE, (0.8, 0.9 + bit / 100))]))

    # Upload FIFO
    nets.append(net("trace.upload_clear", "trace.upload_fifo.clear_LUT4_Z", HRAM,
                    clears("trace.upload_fifo.write_end_rst_n_TRELLIS_FF_Q", HRAM, (1.4, 1.9), (1.7, 1.8))
                    + clears("trace.upload_fifo.read_end_rst_n_TRELLIS_FF_Q", USB, (1.3, 1.8), (1.6, 1.7))))
    nets.append(net("trace.upload_fifo.write_end_rst_n_LUT4_D_Z", "trace.upload_fifo.write_end_rst_n_LUT4_D", HRAM,
                    clears("trace.upload_fifo.write_gray_TRELLIS_FF_Q", HRAM, (1.5, 1.6), (2.2, 2.3))))
    nets.append(net("trace.upload_fifo.read_end_rst_n_LUT4_D_Z", "trace.upload_fifo.read_end_rst_n_LUT4_D", USB,
                    clears("trace.upload_fifo.read_gray_TRELLIS_FF_Q", USB, (1.7, 1.8), (2.2, 2.3))))

    # Domain reset of clk_hram and the capture FIFO
    nets.append(net("hram.phy.output_reset", "hram.phy.output_reset_LUT4_Z", HRAM,
                    clears("trace.pointer.published_gray_TRELLIS_FF_Q", HRAM, (1.503, 1.6), (3.5, 3.6))
                    + clears("hram.phy.capture_block_TRELLIS_FF_Q", HRAM, (2.0, 2.1))))
    nets.append(net("hram.phy.capture_block", "hram.phy.capture_block_TRELLIS_FF_Q", HRAM,
                    clears("hram.phy.write_count_TRELLIS_FF_Q", RWDS, (0.8, 0.9), (1.0, 1.1))))

    # Core reset at the slip request
    nets.append(net("resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z", "resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D", CORE,
                    clears("clocks.slip_toggle_TRELLIS_FF_Q", CORE, (3.0, 3.1))
                    + clears("clocks.slip_sync_TRELLIS_FF_Q", WORD, (3.2, 3.3))
                    + clears("shell.status_TRELLIS_FF_Q", CORE, (2.0, 2.1))))
    return {"fmax": {}, "utilization": {}, "critical_paths": [], "detailed_net_timings": nets}


# Synthetic nextpnr log
# nextpnr prints its clock and delay summary twice, first from the placement
# estimate and then after routing. The two blocks carry different figures, so
# a row that shows an estimate figure gives away a check that read the wrong block.
EARLY = "posedge clocks.clk_check_early"
LATE = "posedge clocks.clk_check_late"
ASYNC = "<async>"

ESTIMATE_CLOCKS = {"$glbnet$clk_core": (66.94, 40.0), "$glbnet$clk_hram": (135.12, 100.0)}
ROUTED_CLOCKS = {"$glbnet$clk_core": (67.09, 40.0), "$glbnet$clk_hram": (134.52, 100.0)}
ESTIMATE_DELAYS = {
    (ASYNC, CORE): 7.07, (CORE, HRAM): 6.69, (CORE, WORD): 9.05, (CORE, USB): 5.33, (HRAM, CORE): 2.35,
    (HRAM, USB): 2.10, (WORD, EARLY): 1.01, (WORD, LATE): 0.89, (USB, CORE): 2.53, (USB, HRAM): 2.35,
    (EARLY, CORE): 0.89, (LATE, CORE): 0.89,
}
ROUTED_DELAYS = {
    (ASYNC, CORE): 4.83, (CORE, HRAM): 3.51, (CORE, WORD): 5.75, (CORE, USB): 3.62, (HRAM, CORE): 2.17,
    (HRAM, USB): 2.05, (WORD, EARLY): 0.78, (WORD, LATE): 0.93, (USB, CORE): 2.41, (USB, HRAM): 2.12,
    (EARLY, CORE): 0.91, (LATE, CORE): 0.91,
}

# Log rows read from the delay lines, with their bounds in ns
DELAY_ROWS = [
    (CORE, HRAM, "trace crossings core to hram", 20.0),
    (HRAM, CORE, "trace crossings hram to core", 10.0),
    (HRAM, USB, "trace crossings hram to usb", 10.0),
    (USB, HRAM, "trace crossings usb to hram", 16.7),
    (USB, CORE, "register crossing usb to core", 16.7),
    (CORE, USB, "register crossing core to usb", 25.0),
    (EARLY, CORE, "clocks.clk_check_early sample into the core synchronizer", 20.0),
    (LATE, CORE, "clocks.clk_check_late sample into the core synchronizer", 20.0),
]
DELAY_IDS = ["core_hram", "hram_core", "hram_usb", "usb_hram", "usb_core", "core_usb", "early", "late"]

ROUTED_MARKER = "Info: Routing complete."


def timing_summary(clocks, delays):
    """Clock and delay lines laid out as nextpnr-ecp5 prints them."""
    lines = []
    width = max(len(name) + 2 for name in clocks)
    for name, (achieved, target) in clocks.items():
        verdict = "PASS" if achieved >= target else "FAIL"
        quoted = f"'{name}'"
        lines.append(f"Info: Max frequency for clock {quoted:>{width}}: {achieved:.2f} MHz ({verdict} at {target:.2f} MHz)")
    lines += ["", "Info: Clock 'clocks.clk_check_late' has no interior paths",
              "Info: Clock 'clocks.clk_check_early' has no interior paths", ""]
    source_width = max(len(source) for source, _ in delays)
    target_width = max(len(target) for _, target in delays)
    for (source, target), delay in delays.items():
        lines.append(f"Info: Max delay {source:<{source_width}} -> {target:<{target_width}}: {delay:.2f} ns")
    lines += ["", "Info: Slack histogram:", "Info:  legend: * represents 326 endpoint(s)",
              "Info: [  2599,   7434) |*****+", ""]
    return lines


def nextpnr_log(estimate_clocks=ESTIMATE_CLOCKS, estimate_delays=ESTIMATE_DELAYS,
                routed_clocks=ROUTED_CLOCKS, routed_delays=ROUTED_DELAYS, marker=True):
    lines = ["Info: Running simulated annealing placer for refinement.",
             "Info:   at iteration #1: temp = 0.000000, timing cost = 4679, wirelen = 267477",
             "Info: SA placement time 101.08s", ""]
    lines += timing_summary(estimate_clocks, estimate_delays)
    lines += ["Info: Routing..",
              "Info:     208872 |    45954     157639 |    7   730 |         0|       0.72     170.57|"]
    if marker:
        lines.append(ROUTED_MARKER)
    lines += ["Info: Router1 time 170.57s", "Info: Checksum: 0x408ec0a8", "",
              "Info: Critical path report for cross-domain path 'posedge $glbnet$usb_clock$TRELLIS_IO_IN' -> "
              "'posedge $glbnet$clk_core':",
              "Info: 0.40 ns logic, 2.01 ns routing", ""]
    lines += timing_summary(routed_clocks, routed_delays)
    lines.append("Info: Program finished normally.")
    return "\n".join(lines) + "\n"


def changed(figures, key, value):
    """A copy of a block's figures with one entry set, or removed when value is None."""
    figures = dict(figures)
    if value is None:
        del figures[key]
    else:
        figures[key] = value
    return figures


GOOD_LOG = nextpnr_log()


def run_check(tmp_path, report, *options, log=GOOD_LOG):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log)
    result = subprocess.run([sys.executable, str(CHECK), "--report", str(tmp_path / "report.json"),
                             "--log", str(tmp_path / "nextpnr.log"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def find_net(report, name):
    return next(entry for entry in report["detailed_net_timings"] if entry["net"] == name)


def result_row(output, name):
    rows = [line for line in output.splitlines() if line.startswith(f"shell_timing: {name}")]
    assert len(rows) == 1, output
    return rows[0]


def test_passes_on_a_good_run(tmp_path):
    code, output = run_check(tmp_path, good_report())
    assert code == 0 and "26 passed, 0 failed" in output, output
    for name, arrivals in (("record FIFO write pointer into clk_hram, 12 bits", "1.50 to 1.61 ns"),
                           ("record FIFO read pointer into clk_core, 12 bits", "1.29 to 1.41 ns")):
        line = next(line for line in output.splitlines() if name in line)
        assert arrivals in line and line.endswith("PASS"), line
    for name, skew in (("register crossing ends", "2.50"), ("trace core and hram ends", "1.60"),
                       ("upload FIFO ends", "0.70"), ("write pointer ends on a clk_hram reset", "6.70"),
                       ("capture FIFO ends on a clk_hram reset", "3.30"), ("slip request ends on a core reset", "0.30")):
        line = next(line for line in output.splitlines() if f"{name}, clear skew" in line)
        assert f"{skew} ns" in line and line.endswith("PASS"), line
    for name, delay, bound in (("register crossing usb to core", "2.41 ns", "to 16.7 ns"),
                               ("register crossing core to usb", "3.62 ns", "to 25 ns")):
        line = result_row(output, name)
        assert delay in line and bound in line and line.endswith("PASS"), line
    line = result_row(output, "dropped-frame count into clk_core, 4 bits")
    assert "to 16.7 ns" in line and line.endswith("PASS"), line


def test_fails_on_a_spoiled_skew_limit(tmp_path):
    code, output = run_check(tmp_path, good_report(), "--crossing-reset-skew-max", "2")
    assert code == 1, output
    assert "FAIL register crossing ends, clear skew: 2.50 ns, bound 2 ns" in output, output
    assert "FAIL write pointer ends on a clk_hram reset, clear skew: 6.70 ns, bound 2 ns" in output, output


def test_fails_on_a_late_clear(tmp_path):
    report = good_report()
    for endpoint in find_net(report, "host.crossing.handshake.source_stage_TRELLIS_FF_DI_Q_LUT4_D_Z")["endpoints"]:
        endpoint["delay"] = [value + 12.0 for value in endpoint["delay"]]
    code, output = run_check(tmp_path, report)
    assert code == 1 and "FAIL register crossing ends, clear skew: 11.20 ns, bound 10 ns" in output, output


def test_fails_on_a_late_record_pointer_bit(tmp_path):
    report = good_report()
    find_net(report, "trace.record_fifo.read_gray[5]")["endpoints"][0]["delay"] = [9.8, 9.9]
    code, output = run_check(tmp_path, report)
    assert code == 1 and "FAIL record FIFO read pointer into clk_core, 12 bits: 1.29 to 10.29 ns, bound 0 to 10 ns" \
        in output, output


def test_fails_on_a_missing_record_pointer_bit(tmp_path):
    report = good_report()
    remove_net(report, "trace.record_fifo.write_gray[11]")
    code, output = run_check(tmp_path, report)
    assert code == 1 and "record FIFO write pointer into clk_hram: 11 of 12 Gray bits reach" in output, output


def remove_net(report, name):
    report["detailed_net_timings"].remove(find_net(report, name))


def rename_cell(report, name, old, new):
    for endpoint in find_net(report, name)["endpoints"]:
        if endpoint["cell"] == old:
            endpoint["cell"] = new


@pytest.mark.parametrize("spoil, message", [
    (lambda report: remove_net(report, "trace.upload_clear"),
     "upload FIFO ends, clear skew: write end: net trace.upload_clear not in the report"),
    (lambda report: remove_net(report, "hram.phy.capture_block"),
     "capture FIFO ends on a clk_hram reset, clear skew: write end: net hram.phy.capture_block not in the report"),
    (lambda report: rename_cell(report, "host.crossing_clear", "host.crossing.core_end_rst_n_TRELLIS_FF_Q", "host.other"),
     "core end: host.crossing.core_end_rst_n_TRELLIS_FF_Q has no clear pin on host.crossing_clear"),
    (lambda report: rename_cell(report, "resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z", "clocks.slip_toggle_TRELLIS_FF_Q",
                                "clocks.other"),
     "core end: no clear pin on resets.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z for clocks.slip_toggle_TRELLIS_FF_Q"),
])
def test_fails_when_a_clear_net_is_missing(tmp_path, spoil, message):
    report = copy.deepcopy(good_report())
    spoil(report)
    code, output = run_check(tmp_path, report)
    assert code == 1 and message in output and "missing" in output, output


# Register crossing between usb_clock and clk_core
# Both bounds include their end value. One usb_clock period is 16.667 ns, so
# 16.66 ns is the last two-decimal figure inside both it and the 16.7 ns the
# bound is written as.
@pytest.mark.parametrize("source, target, name, delay, verdict", [
    (USB, CORE, "register crossing usb to core", 16.66, "PASS"),
    (USB, CORE, "register crossing usb to core", 16.71, "FAIL"),
    (CORE, USB, "register crossing core to usb", 25.00, "PASS"),
    (CORE, USB, "register crossing core to usb", 25.01, "FAIL"),
], ids=["usb_core_16.66", "usb_core_16.71", "core_usb_25.00", "core_usb_25.01"])
def test_register_crossing_delay_bound(tmp_path, source, target, name, delay, verdict):
    log = nextpnr_log(routed_delays=changed(ROUTED_DELAYS, (source, target), delay))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, name)
    assert code == (0 if verdict == "PASS" else 1), output
    assert f"{delay:.2f} ns" in row and row.endswith(verdict), row


@pytest.mark.parametrize("source, target, name", [
    (CORE, HRAM, "trace crossings core to hram"),
    (HRAM, CORE, "trace crossings hram to core"),
    (HRAM, USB, "trace crossings hram to usb"),
    (USB, HRAM, "trace crossings usb to hram"),
    (USB, CORE, "register crossing usb to core"),
    (CORE, USB, "register crossing core to usb"),
], ids=["core_hram", "hram_core", "hram_usb", "usb_hram", "usb_core", "core_usb"])
def test_fails_without_a_delay_line(tmp_path, source, target, name):
    log = nextpnr_log(estimate_delays=changed(ESTIMATE_DELAYS, (source, target), None),
                      routed_delays=changed(ROUTED_DELAYS, (source, target), None))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, name)
    assert code == 1 and "missing" in row and row.endswith("FAIL"), output


@pytest.mark.parametrize("bit", range(4))
def test_fails_on_a_late_count_bit(tmp_path, bit):
    report = good_report()
    find_net(report, DROP_COUNT[bit][0])["endpoints"][0]["delay"] = [16.65, 16.71]
    code, output = run_check(tmp_path, report)
    assert code == 1 and result_row(output, "dropped-frame count into clk_core").endswith("FAIL"), output


# Add nothing to the report's figure, which is the arrival after the launch
# edge with the flop's clock-to-output already in it
def test_passes_with_a_count_bit_inside_its_bound(tmp_path):
    report = good_report()
    find_net(report, DROP_COUNT[2][0])["endpoints"][0]["delay"] = [16.60, 16.66]
    code, output = run_check(tmp_path, report)
    row = result_row(output, "dropped-frame count into clk_core")
    assert code == 0 and "16.66 ns" in row and row.endswith("PASS"), output


@pytest.mark.parametrize("bit", range(4))
def test_fails_on_a_missing_count_bit(tmp_path, bit):
    report = good_report()
    remove_net(report, DROP_COUNT[bit][0])
    code, output = run_check(tmp_path, report)
    row = result_row(output, "dropped-frame count into clk_core")
    assert code == 1 and "missing" in row and row.endswith("FAIL"), output


@pytest.mark.parametrize("capture", [USB, HRAM, "<async>"], ids=["usb", "hram", "async"])
def test_fails_on_a_count_bit_outside_clk_core(tmp_path, capture):
    report = good_report()
    find_net(report, DROP_COUNT[1][0])["endpoints"][0]["event"] = capture
    code, output = run_check(tmp_path, report)
    row = result_row(output, "dropped-frame count into clk_core")
    assert code == 1 and "missing" in row and row.endswith("FAIL"), output


# Make the later flop on drop_meta late, still inside one clk_core period
def test_passes_with_a_late_flop_after_drop_meta(tmp_path):
    report = good_report()
    find_net(report, "host.crossing.drop_meta[0]")["endpoints"][0]["delay"] = [19.9, 20.0]
    code, output = run_check(tmp_path, report)
    assert code == 0 and result_row(output, "dropped-frame count into clk_core").endswith("PASS"), output


# Routed figures of the log
# Every delay and clock line is read after the log's routing marker. The
# estimate block before it holds the same lines and must change nothing.
@pytest.mark.parametrize("keep_routed_block", [True, False], ids=["marker_removed", "cut_before_marker"])
def test_fails_without_the_routing_marker(tmp_path, keep_routed_block):
    log = nextpnr_log(marker=False)
    if not keep_routed_block:
        log = log[:log.index("Info: Routing..")]
    code, output = run_check(tmp_path, good_report(), log=log)
    failures = [line for line in output.splitlines() if "FAIL" in line and "Routing complete." in line]
    assert code == 1 and failures, output


# Cut the log just after the marker, so it holds no routed line at all
def test_fails_with_nothing_after_the_routing_marker(tmp_path):
    log = GOOD_LOG[:GOOD_LOG.index(ROUTED_MARKER) + len(ROUTED_MARKER)] + "\n"
    code, output = run_check(tmp_path, good_report(), log=log)
    assert code == 1, output
    for _, _, name, _ in DELAY_ROWS:
        row = result_row(output, name)
        assert "missing" in row and row.endswith("FAIL"), output


@pytest.mark.parametrize("source, target, name, limit", DELAY_ROWS, ids=DELAY_IDS)
def test_passes_with_a_late_estimate(tmp_path, source, target, name, limit):
    log = nextpnr_log(estimate_delays=changed(ESTIMATE_DELAYS, (source, target), limit + 5.0))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, name)
    assert code == 0 and f"{ROUTED_DELAYS[(source, target)]:.2f} ns" in row and row.endswith("PASS"), output


@pytest.mark.parametrize("source, target, name, limit", DELAY_ROWS, ids=DELAY_IDS)
def test_fails_on_a_late_routed_delay(tmp_path, source, target, name, limit):
    late = round(limit + 0.05, 2)
    log = nextpnr_log(routed_delays=changed(ROUTED_DELAYS, (source, target), late))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, name)
    assert code == 1 and f"{late:.2f} ns" in row and row.endswith("FAIL"), output


@pytest.mark.parametrize("source, target, name, limit", DELAY_ROWS, ids=DELAY_IDS)
def test_fails_on_a_delay_line_only_in_the_estimate(tmp_path, source, target, name, limit):
    log = nextpnr_log(routed_delays=changed(ROUTED_DELAYS, (source, target), None))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, name)
    assert code == 1 and "missing" in row and row.endswith("FAIL"), output


# Fail clk_core in the estimate, or add a failing clock that only the estimate lists
@pytest.mark.parametrize("clocks", [
    changed(ESTIMATE_CLOCKS, "$glbnet$clk_core", (35.20, 40.0)),
    changed(ESTIMATE_CLOCKS, "$glbnet$clk_word", (71.30, 80.0)),
], ids=["clk_core", "clk_word"])
def test_passes_with_a_failing_clock_in_the_estimate(tmp_path, clocks):
    log = nextpnr_log(estimate_clocks=clocks)
    assert "FAIL at" in log
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, "clock $glbnet$clk_core")
    assert code == 0 and "67.1 MHz" in row and row.endswith("PASS"), output
    assert "clk_word" not in output, output


def test_fails_on_a_failing_routed_clock(tmp_path):
    log = nextpnr_log(routed_clocks=changed(ROUTED_CLOCKS, "$glbnet$clk_core", (38.50, 40.0)))
    code, output = run_check(tmp_path, good_report(), log=log)
    row = result_row(output, "clock $glbnet$clk_core")
    assert code == 1 and "38.5 MHz" in row and row.endswith("FAIL"), output
