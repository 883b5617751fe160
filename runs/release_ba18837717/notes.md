# Notes on the release run of 1.1

`make release` ran once from a clean clone of `ba18837`, which holds the second trigger condition and the 280-entry table, and every step passed in that run. It took 47 minutes, with the testbench steps and the netlist smoke test running while the four seeds routed on one nextpnr thread each. `summary.md` gives each step's line from its own report.

## Before and after

Release 1.0 is the release run of `ed588b7` (`runs/release_ed588b7879/`). Both runs route seeds 1 to 4 with the static placer and the three placement scripts. Release 1.0 ran nextpnr with its default of eight threads, and its seed 3 took the other placement that `runs/seed_repeatability.md` explains. Release 1.1 runs one thread.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| `clk_core` (40 MHz) | 60.01 to 66.63 MHz | 65.55 to 68.51 MHz |
| `clk_hram` (100 MHz) | 111.66 to 130.45 MHz | 127.02 to 134.90 MHz |
| `clk_word` (80 MHz) | 191.28 to 270.93 MHz | 222.22 to 265.11 MHz |
| `usb_clock` (60 MHz) | 85.40 to 93.55 MHz | 86.64 to 94.22 MHz |
| `clk_hram_90` (100 MHz) | 216.54 to 308.26 MHz | 245.94 to 278.86 MHz |
| RWDS capture clock (100 MHz) | 308.45 to 383.44 MHz | 325.73 to 377.93 MHz |
| Hold | No violation on any seed | No violation on any seed |
| Shell, HyperRAM and I/O register checks | 26, 16 and 44 passed on every seed | 26, 16 and 44 passed on every seed |
| Routed TXE# legs | 1.161 to 3.529 ns | 1.151 to 3.290 ns |
| LUT4 and FF, flattened synthesis | 21,001 and 23,424 | 20,327 and 23,663 |
| TRELLIS_COMB after packing | 31,701 | 31,217 |
| DP16KD and MULT18X18D | 125 and 112 | 125 and 112 |
| Sequencer x4 (`make utilization`) | 9,522 LUT, 5,508 FF, 8 EBR | 8,556 LUT, 5,660 FF, 8 EBR |
| Full-length run | 71 of 71 | 90 of 90 |
| Line coverage | 98.4 % (2,319 of 2,356) over 58 runs | 98.5 % (2,332 of 2,367) over 77 runs |
| Netlist smoke test | 7 of 7 | 7 of 7 |
| HyperRAM training sweep | 91 of 91 | 91 of 91 |

The worst `clk_core` path of release 1.0 ran from the table SRAM through the table decoder into the COMMIT engine on every seed. In release 1.1 it runs from the waveform SRAM into the funnel's decoder (seed 1) or from the history SRAM through its decoder into a head buffer (seeds 2 to 4), because COMMIT no longer decodes a written index. No decision, jump or offset path is the worst on any seed, so the second condition did not slow the offset loop or the jump decision in the full design.

```
seed 3  clk-to-q  4.26  4.26 Source subsystem.g_channel[3].channel_unit.history_memory.memory.0.0.DOB2
        setup     0.00 15.26 Source subsystem.g_channel[3].channel_unit.sequencer.head_b_TRELLIS_FF_Q_63.DI
        6.78 ns logic, 8.47 ns routing
```

## Same pins and clocks

The pin and bank plan, the LPF and the clock table of the release commit are those of release 1.0 byte for byte, so the image closes on the same pins and clocks:

```
$ git diff --stat ed588b7 ba18837 -- doc/pins.csv doc/clocks.csv constraints/awg.lpf
$ sha256sum doc/pins.csv doc/clocks.csv constraints/awg.lpf    (ed588b7 and ba18837 alike)
c2aac58c083efc14...  doc/pins.csv
ea36be1a158a6db7...  doc/clocks.csv
277bb95b427df329...  constraints/awg.lpf
```

The diff prints nothing. The LPF check of the release run passed on the 53 port bits in 5 banks and the 10 clocks of `doc/clocks.csv`.

## Runs before the release

The four seeds of `cb207ed`, which holds the RTL of the change before the HyperRAM burst set-up was folded into one task, were routed once with `make pnr` on a clean clone and the default eight threads. Every clock met its target with no hold violation and every routed check passed (`clk_core` 63.10 to 67.29 MHz, `clk_hram` 126.89 to 133.01 MHz, `usb_clock` 85.72 to 90.88 MHz).

`.ci/run` on a clean clone of `cca4d40`, the state of the change before the test plan and README were brought up to date, gave `297 passed, 0 failed` with `make test` taking 706 s.

## Runs after the release

`make model` passed all 16 of its checks on a clean clone of `db22bd9`, whose protocol models are those of the release, outside the release target. `.ci/run` on that clone gave `297 passed, 0 failed` with `make test` taking 659 s.

## Not run

The shell-alone flow (`scripts/shell_pnr.sh`) was not run.
