"""Status register decoding, worked by hand from the register tables"""

import pytest

from fake_bridge import FakeBridge
from holm_awg.channels import CommitResult
from holm_awg.port import HostPort
from holm_awg.status import decode, describe, host_counters, read_snapshot


@pytest.mark.parametrize("name, value, expected", [
    ("CONFIG", 0x00861184, dict(channels=4, table_depth=280, trigger_conditions=2, history_words=1, cut_delay=4)),
    ("STATUS", 0x10A, dict(committing=0, commit_passed=1, armed=0, playing=1, written_since_commit=0,
                           refused=0, uncorrectable=0, table_error=0, commit_failed=1)),
    ("COMMIT_RESULT", 0x00060105, dict(entry=261, reason=6)),
    ("TRIGGER", 0x012C04, dict(source="pin2", holdoff=300)),
    ("TRIGGER_1", 0x001007, dict(source="none_7", holdoff=16)),
    ("PIN_CONFIG", 0x00000F02, dict(edge="falling", filter_length=15)),
    ("CLOCK_STATUS", 0x000000B5, dict(pll_a_locked=1, pll_b_locked=0, word_phase_passed=1, startup_attempts=11)),
    ("DAC_CONTROL", 0x00000231, dict(dac_a_channel=1, dac_b_channel=3, mode="constant")),
    ("HOST_STATUS", 0x00020005, dict(dropped_frames=5, clock_losses=2)),
    ("HOST_TIMEOUTS", 0xFFFF0009, dict(count=9)),
    ("TRACE_STATUS", 0xA0001234, dict(read_pointer=0x1234, training_failed=1, read_timeout=0, ring_reset=1)),
    ("TRACE_STATUS", 0x7FFFFFFF, dict(read_pointer=0x3FFFFF, training_failed=1, read_timeout=1, ring_reset=0)),
    ("HRAM_CAPTURE", 0x40140C10, dict(setting=16, first_setting=12, last_setting=20, no_edge=0, held=0,
                                      trainings=0, done=1, failed=0)),
    ("HRAM_CAPTURE", 0x5C140C10, dict(setting=16, first_setting=12, last_setting=20, no_edge=0, held=0,
                                      trainings=7, done=1, failed=0)),
    ("HRAM_CAPTURE", 0x85000000, dict(setting=0, first_setting=0, last_setting=0, no_edge=1, held=0, trainings=1,
                                      done=0, failed=1)),
    ("HRAM_CAPTURE", 0x0A000000, dict(setting=0, first_setting=0, last_setting=0, no_edge=0, held=1, trainings=2,
                                      done=0, failed=0)),
    ("WINDOW_CONTROL", 0x07FF0013, dict(channel=3, start_on_event=1, depth=2047)),
    ("WINDOW_STATUS", 0x00000006, dict(armed=0, started=1, done=1)),
])
def test_decode(name, value, expected):
    assert decode(name, value) == expected


def test_describe():
    assert describe("STATUS", 0x10A) == "commit_passed playing commit_failed"
    assert describe("COMMIT_RESULT", 0x00010000) == "entry=0 reason=1 (entry 0 is not valid)"
    assert CommitResult.decode(0x00070000).text.endswith("entry 0 has an uncorrectable error (reason 7)")


def test_snapshot():
    registers = {0x000000: 0x41574731, 0x000001: 0x00861184, 0x000006: 0xF, 0x000010: 0x10, 0x000011: 0x2,
                 0x030001: 0x00C, 0x800004: 0x00010003, 0x800018: 7, 0x80001B: 9, 0x800022: 4}
    bridge = FakeBridge(registers, unmapped={0x800011})
    snapshot = read_snapshot(HostPort(bridge))
    assert snapshot.cycle() == 0x200000010
    assert snapshot.find("STATUS", 2).fields["playing"] == 1
    assert snapshot.find("TRACE_DROPPED_3").value == 9
    assert snapshot.find("TRACE_STATUS").error and snapshot.find("HRAM_CAPTURE").error
    assert not snapshot.find("HOST_STATUS").error
    lines = snapshot.lines()
    assert "  HOST_STATUS          0x00010003  dropped_frames=3 clock_losses=1" in lines
    assert "  TRACE_STATUS         0x00000000  error response" in lines
    assert not any(line.split()[0] in ("COMMAND", "SYNC_RUN", "TRACE_REWIND") for line in lines)
    assert len(bridge.requests) == 3 + 4 + 4


def test_host_counters():
    port = HostPort(FakeBridge({0x800004: 0x0003FFFF, 0x800005: 0x00000002}))
    assert host_counters(port) == dict(dropped_frames=0xFFFF, clock_losses=3, access_timeouts=2)
