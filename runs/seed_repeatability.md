# Seed 3 repeatability

The release run of `ed588b7` routed seed 3 to 60.01 MHz on `clk_core` and 111.66 MHz on `clk_hram`. The same seed of the same netlist gave 66.44 and 126.39 MHz in the release runs of `d614793` and `b7c123e`, in the four-seed run of `989cf01` and in every run below without a forced race. The synthesized netlist is not the cause. Two `make synth` runs of `ed588b7` in clean clones and the kept netlists of those four runs have the same MD5 (`9351d01a`). The placement scripts are not the cause either. With `PYTHONHASHSEED` at 0, 1, 2, 31337 and unset, they lock the same 330 cells to the same sites (one SHA-256 over cell names, `BEL` attributes and bound sites, taken by a fourth pre-place script that stops nextpnr), because they walk the netlist's cell list and sorted lists and never a set.

## Cause

The logs of seed 3 from `b7c123e` and `ed588b7` are equal line by line up to the first step of the static placer, and they part there:

```
b7c123e  Info: initial density penalty: 0.000071
         Info: overlap: COMB=98.9%, FF=99.2%, RAM=88.1%, MUL=0.0%
ed588b7  Info: initial density penalty: 1.457611
         Info: overlap: COMB=99.5%, FF=99.4%, RAM=81.0%, MUL=0.0%
```

In the routed netlists, 54,993 of the 55,516 cells sit on other sites, and all 330 cells fixed before placement sit on the same ones. The static placer of nextpnr-ecp5 computes the density field of its four cell groups (COMB, FF, RAM and MUL) on a pool of eight threads unless `--threads` is given, and the four transforms share one cosine table, which the first transform to start fills. A transform that starts while the table is still being filled reads part of it as zero, so the first density step and the penalty taken from it are wrong, and the whole placement follows from that step. The table is complete after the first step, and the router (router1) runs on one thread, so the rest of a run repeats. Whether a transform starts too early depends on thread timing alone. The release run routed its four seeds side by side with the testbenches, and the race struck once in the 20 logs of this netlist's full-design runs that were found.

The race was forced with a small preload library outside the repository, which wraps `cos` and `sincos` and holds the worker thread that makes the k-th call for 3 or 5 s. The first worker call is `cos(0.785398)`, the first entry of the table:

```
hold_table: thread 1011 at worker call 1, cos(0.785398), held 5 s
```

In runs stopped after the first placer step, a hold at any of the first 72 worker calls moved the penalty away from 0.000071 (to 0.000075 up to 0.100056), and a hold at the 73rd call, or no hold, left it there. Two full runs with the race forced moved every clock (table below).

## Fix

One worker thread removes the race, since the four groups are then transformed one after another. With `--threads 1` the same 80 stopped runs all kept 0.000071, and nextpnr ran with two threads in place of nine. The flag changed no result in these runs. Seeds 1, 2 and 4 gave the bitstreams of the release run bit for bit, and seed 3 gave that of `b7c123e`, with the race forced at worker calls 1, 5 and 20 and with `PYTHONHASHSEED` set as well.

The placement scripts cannot set the thread count, because the Python context of nextpnr-ecp5 gives no access to its settings. The flag is therefore in the nextpnr-ecp5 options of `make pnr` (`PNR_FLAGS`) and of `make ooc`, in the shell flow and in every out-of-context and placement run of the unit benches, and `scripts/check_flow.py` fails when `make pnr` lacks it. Runs made before that change, release 1.0 among them, could place a seed differently, more likely on a loaded machine.

## Runs

Every run is seed 3 on the netlist `9351d01a` unless the table says otherwise. The first four rows are the kept logs and routed netlists of earlier runs, and the rest were made for this record. The nextpnr-ecp5 command is that of `make pnr`, and a bitstream is named by the first eight digits of its MD5.

| Run | Threads | Forced hold | Initial density penalty | `clk_core` | `clk_hram` | `clk_word` | `usb_clock` | Bitstream |
|---|---:|---|---:|---:|---:|---:|---:|---|
| Release run of `d614793` | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| Four-seed run of `989cf01` | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| Release run of `b7c123e` | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| Release run of `ed588b7` | 8 | none | 1.457611 | 60.01 | 111.66 | 197.28 | 86.35 | `2b33f462` |
| `make pnr` on `ed588b7`, `PYTHONHASHSEED` unset | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| The same, `PYTHONHASHSEED=0` | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| The same, `PYTHONHASHSEED=4242` | 8 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| Race forced | 8 | call 1, 5 s | 0.883023 | 58.48 | 113.79 | 198.02 | 96.34 | `1387facf` |
| Race forced | 8 | call 11, 5 s | 0.007060 | 65.33 | 122.34 | 206.78 | 89.39 | `a140354d` |
| One thread | 1 | none | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| One thread, race forced | 1 | call 1, 5 s | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| One thread, race forced, `PYTHONHASHSEED=7` | 1 | call 20, 5 s | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| One thread, race forced, `PYTHONHASHSEED=99` | 1 | call 5, 5 s | 0.000071 | 66.44 | 126.39 | 213.63 | 91.21 | `18464db7` |
| One thread, seed 1 | 1 | none | 0.000072 | 66.63 | 124.97 | 223.31 | 85.40 | `33ed6f5f`, as released |
| One thread, seed 2 | 1 | none | 0.000072 | 65.52 | 130.45 | 270.93 | 86.56 | `bf789f1b`, as released |
| One thread, seed 4 | 1 | none | 0.000071 | 65.38 | 124.30 | 191.28 | 93.55 | `9c82d747`, as released |

Over the seed-3 runs, `clk_core` ranged from 58.48 to 66.44 MHz, `clk_hram` from 111.66 to 126.39 MHz, `clk_word` from 197.28 to 213.63 MHz and `usb_clock` from 86.35 to 96.34 MHz. Every run without a forced race, apart from the release run of `ed588b7`, gave exactly the first figures. Every clock met its target in every run.

## Not checked

- The interleaving of the `ed588b7` release run was not reproduced. No forced hold gave its penalty of 1.457611, so its figures were not made again.
- How often the race strikes without a forced hold was not measured beyond the one run in 20 logs.
- nextpnr-ecp5 was not rebuilt or instrumented. That the four transforms use one table is taken from the static placer's source, and the order in which it is filled from the calls of the held thread.
- The shell, HyperRAM and I/O register checks of `make pnr` ran only on the three `make pnr` runs, where they passed. The other runs called nextpnr-ecp5 and ecppack directly.
- Run time with one thread was not compared on an idle machine. Beside other jobs, the one-thread runs took 472 to 708 s and the forced eight-thread runs 443 and 828 s.
- `make release` and `make ooc` were not run with `--threads 1`.
