# Notes on the release runs of 1.0

`make release` ran three times from a clean clone. `summary.md` in this folder is the third run, on `ed588b7`, in which every step passed. It took 33 minutes, with the testbench steps and the netlist smoke test running while the four seeds routed.

| Commit | Result | Cause and fix |
|---|---|---|
| `d614793` | Stopped after the utilization step failed | `scripts/unit_utilization.py` did not know the `DELAYF` cells of the trained HyperRAM capture: `FAIL hram_phy$awg_top.hram.phy holds 8 cells of the unknown type DELAYF`. `b7c123e` lists them with the other delay cells. The run was stopped by hand during routing |
| `b7c123e` | Every step passed | The utilization note carried the rules of the unit table into the summary table and broke it, and the seed notes gave a build folder. `ed588b7` writes the totals in words, adds the hold line and the TXE# legs of each seed, and the whole target was run again |
| `ed588b7` | Every step passed | Seeds 1, 2 and 4 repeated the figures of `b7c123e` exactly. Seed 3 did not (`clk_hram` 111.66 against 126.39 MHz, `clk_core` 60.01 against 66.44 MHz) on the same netlist, so a seed's result can change from one run to the next |

The placement picture of seed 1 is `runs/full_design_static_seed1_placement.png`. The routed netlists, logs and bitstreams stay in the build folder.

## Runs before the release

Before the first release run, the four seeds were routed once with `make pnr` on a clean clone of `989cf01`, which holds the RTL of the release. Every clock met its target, no hold violation was reported, and every seed passed the shell (26), HyperRAM (16) and I/O register (44) checks. Its figures equal those of `b7c123e`, seed 3 included (`clk_hram` 126.39 MHz), so the seed-3 result of the release run is the one that differs.

`.ci/run` on a clean clone of `e75cd9c` passed, but `make test` took 1,163 s while other jobs loaded the machine, and the planted-fault check spent 266 s repeating the short testbench run of the same tree as its baseline:

```
faults: baseline tb-short passes (266 s)
ci: make test took 1163 s and exited 0
```

`610c54d` lets the fault check take the short run that `make test` has just passed as that baseline. `make test` then took 522 s on `bb9c604` and 487 s on `54c156a`, each on a clean clone with an empty HOME.
