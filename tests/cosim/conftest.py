"""Co-simulation fixtures"""

import os
import pathlib
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("COSIM_BUILD", ROOT / "build" / "cosim")).resolve()
CLAIMS = os.environ.get("COSIM_CLAIMS")

sys.path.insert(0, str(ROOT / "host"))
sys.path.insert(0, str(ROOT / "tb" / "cosim"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))


@pytest.fixture(scope="session")
def harness():
    """Build the harness once per session and return its binary"""
    import build
    print(f"\ncosim: building the harness into {BUILD / 'model'}", flush=True)
    return build.build(BUILD / "model")


@pytest.fixture
def simulation(harness, request):
    """A powered-up simulation of awg_top, checked for model faults when the test ends"""
    from holm_awg.simulation import SimulationTransport
    directory = BUILD / "runs" / re.sub(r"[^A-Za-z0-9_.-]", "_", request.node.name)
    transport = SimulationTransport(directory, binary=harness)
    print(f"cosim: {request.node.name} powered up at {transport.time * 1e6:.1f} us, log in {directory}", flush=True)
    yield transport
    faults = transport.faults()
    transport.close()
    assert not faults, f"model faults: {', '.join(faults)}"


# Tests shared between processes

def module_fixtures(item):
    return {(item.module.__name__, name) for name, definitions in item._fixtureinfo.name2fixturedefs.items()
            if definitions[-1].scope in ("class", "module", "package")}


def claim_groups(items):
    """Group the tests that share a module fixture, so that one process sets it up once for all of them"""
    groups = []
    for item in items:
        keys = module_fixtures(item)
        matches = [group for group in groups if group["keys"] & keys]
        target = matches[0] if matches else {"items": [], "keys": set()}
        if not matches:
            groups.append(target)
        for other in matches[1:]:
            target["items"] += other["items"]
            target["keys"] |= other["keys"]
            groups.remove(other)
        target["items"].append(item)
        target["keys"] |= keys
    return [group["items"] for group in groups]


def boundary(item, items):
    """Return a test of another module, whose use as the next test tears down only module fixtures"""
    return next((other for other in items if other.module is not item.module), None)


@pytest.hookimpl(tryfirst=True)
def pytest_runtestloop(session):
    """With COSIM_CLAIMS set to a folder, run each group of tests that no other process has claimed there.

    Every process collects every test and claims a group by creating its file, so the groups are shared
    out as the processes become free. Session fixtures are set up in every process, so each must be safe
    to run beside its copies (the harness is built before the processes start).
    """
    if not CLAIMS or session.config.option.collectonly or session.testsfailed:
        return None
    folder = pathlib.Path(CLAIMS)
    folder.mkdir(parents=True, exist_ok=True)
    for group in claim_groups(session.items):
        claim = folder / re.sub(r"[^A-Za-z0-9_.-]", "_", group[0].nodeid)
        try:
            os.close(os.open(claim, os.O_CREAT | os.O_EXCL | os.O_WRONLY))
        except FileExistsError:
            continue
        for position, item in enumerate(group):
            following = group[position + 1] if position + 1 < len(group) else boundary(item, session.items)
            item.config.hook.pytest_runtest_protocol(item=item, nextitem=following)
            if session.shouldfail:
                raise session.Failed(session.shouldfail)
            if session.shouldstop:
                raise session.Interrupted(session.shouldstop)
    return True
