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
