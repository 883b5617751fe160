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


def net(name, driver, event, endpoints):
    return {"net": name, "driver": driver, "port": "Q", "event": event, "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": capture, "delay": list(delay)}
                          for cell, port, capture, delay in endpoints]}


def clears(cell, capture, *delays):
    return [(cell, "LSR", capture, delay) for delay in delays]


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


GOOD_LOG = """Info: Max frequency for clock '$glbnet$clk_core': 67.09 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock '$glbnet$clk_hram': 134.52 MHz (PASS at 100.00 MHz)
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$clk_hram : 3.51 ns
Info: Max delay posedge $glbnet$clk_hram -> posedge $glbnet$clk_core : 2.17 ns
Info: Max delay posedge $glbnet$clk_hram -> posedge $glbnet$usb_clock$TRELLIS_IO_IN: 2.05 ns
Info: Max delay posedge $glbnet$usb_clock$TRELLIS_IO_IN -> posedge $glbnet$clk_hram : 2.12 ns
Info: Max delay posedge clocks.clk_check_early -> posedge $glbnet$clk_core : 0.91 ns
Info: Max delay posedge clocks.clk_check_late -> posedge $glbnet$clk_core : 0.91 ns
"""


def run_check(tmp_path, report, *options):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(GOOD_LOG)
    result = subprocess.run([sys.executable, str(CHECK), "--report", str(tmp_path / "report.json"),
                             "--log", str(tmp_path / "nextpnr.log"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def find_net(report, name):
    return next(entry for entry in report["detailed_net_timings"] if entry["net"] == name)


def test_passes_on_a_good_run(tmp_path):
    code, output = run_check(tmp_path, good_report())
    assert code == 0 and "23 passed, 0 failed" in output, output
    for name, arrivals in (("record FIFO write pointer into clk_hram, 12 bits", "1.50 to 1.61 ns"),
                           ("record FIFO read pointer into clk_core, 12 bits", "1.29 to 1.41 ns")):
        line = next(line for line in output.splitlines() if name in line)
        assert arrivals in line and line.endswith("PASS"), line
    for name, skew in (("register crossing ends", "2.50"), ("trace core and hram ends", "1.60"),
                       ("upload FIFO ends", "0.70"), ("write pointer ends on a clk_hram reset", "6.70"),
                       ("capture FIFO ends on a clk_hram reset", "3.30"), ("slip request ends on a core reset", "0.30")):
        line = next(line for line in output.splitlines() if f"{name}, clear skew" in line)
        assert f"{skew} ns" in line and line.endswith("PASS"), line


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
