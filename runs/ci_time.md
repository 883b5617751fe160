# make test time and the planted-build race

`make test` took 1,103 s in a clean clone of `1eec9a9` and 1,345 s in one of `d4a1774`, at the top of its twenty-minute aim. A clean clone of `a72465a` took 1,585 s under a load of up to 40 from other jobs. Its time went to a serial stretch of 433 s (mostly the unit benches), the co-simulation (555 s) and the fault check (597 s), in which the copies for faults 19 and 21 ran most of the short set (434 and 445 s) before their catching case.

`scripts/test.sh` now starts the flow chain, the short run, the co-simulation and the unit benches in the background while the short checks run, the co-simulation builds its harness once and runs in four processes that claim its tests in turn (`scripts/cosim.sh`), and the fault check runs each fault's last catching check and case first (`tests/faults_caught.csv`). No check or case left `make test`.

| Check | `a72465a` (s) | `79aac14` (s) |
|---|---:|---:|
| tb-unit | 324 | 295, background |
| tb-short | 218 | 319, background |
| cosim | 555 | 230, background, 4 processes |
| faults | 597 | 172 |
| synth | 258 | 211, background |
| Total, wall clock | 1,585 | 491 |

The first clean-clone CI of `b066691` failed 2 of 803 checks, both in the co-simulation:

```
FAILED tests/cosim/test_review_rows.py::test_core_reset_after_the_capture_read_fails - RuntimeError: verilator build failed: ... internal compiler error: Segmentation fault
FAILED tests/cosim/test_selftest.py::test_selftest_names_a_planted_memory_fault[wave_bit_20_stuck] - RuntimeError: verilator build failed: cc1plus: error: one or more PCH files were found, but they were invalid
```

Two processes had built the same planted harness into one folder at once. `tests/cosim/planted.py` now holds a lock on each planted build (`790cde8`). A full-length co-simulation started before the fix failed two tests the same way (69 passed, 2 failed). After it, CI in clean clones passed 803 of 803 with `make test` at 404 s (`790cde8`, a full-length co-simulation running beside it) and 386 s (`8343e53`), and the release's full-length co-simulation passed 71 of 71.

## Release 1.5 checks

Release 1.5 adds the C library's build, unit tests (74, under the sanitizers) and planted faults (25) to the foreground of `make test`, and its 14 co-simulation tests to the four background processes, which now take `test_selftest.py` and `test_check.py` first. The first clean-clone CI of `270e790` took 547 s for `make test` and failed 1 of 947 checks:

```
FAILED tests/cosim/test_check.py::test_dropped_records_fail - AssertionError: assert 3 == 1
```

The test made its drops with a failed retrain, after which the ring of release 1.4 took no record. The ring of release 1.5 goes on writing after a failure, so nothing was dropped and the check ended undecided (status 3). The test now drops records through a 40-cycle `clk_hram` reset on the planted build whose trigger pin 2 resets that domain (`f57205d`), and passed in 14 s.

| Check | Seconds on `270e790` |
|---|---|
| host-planted | 67 |
| clib, clib-tests, clib-planted | 2, 12, 89 |
| tb-short | 287, background |
| faults | 217 |
| cosim | 383, background, 4 processes |
| tb-unit | 267, background |
| synth | 184, background |
| Total, wall clock | 547 |

## CI of dec8c4e

`.ci/run` in a clean clone of `dec8c4e` on an otherwise idle machine passed 1001 of 1001 checks (986 in `make test`), with `make test` at 591 s. The short set now holds `host_burst_rate`, and the flow checks' self-tests grew to 153 with the register crossing rows of the shell check. A first run on `49e9063`, beside a `make release`, passed 1001 of 1001 with `make test` at 695 s.

| Check | Seconds on `dec8c4e` |
|---|---|
| flow-checks | 56 |
| host-planted | 81 |
| clib, clib-tests, clib-planted | 3, 14, 98 |
| tb-short | 301, background |
| faults | 246 |
| cosim | 380, background, 4 processes |
| tb-unit | 274, background |
| synth | 182, background |
| Total, wall clock | 591 |

After two testbench commits that share the burst checks and widen the masks of `host_burst_rate`, a clean clone of `7fe27a6` passed 1001 of 1001 with `make test` at 673 s.
