# Crossing clears

This record covers the skew between the clears of the two ends of every paired crossing, which the protocol chapter limits to 10 ns. The routed runs are those of commit `eff4a66`, placed and routed by `make pnr SEED=n` on seeds 1 to 4 side by side with nextpnr-ecp5 0.11.1 (`--placer static`, speed 8). The check is `scripts/check_shell_timing.py` as committed with this record, run on the `report.json` and `nextpnr.log` of each seed in `build/flow/pnr/static_seed1` to `static_seed4`. Nothing was routed again. After `eff4a66` only `d31ea13` changed the RTL, in `trace_ring`, and it is not in these runs.

## Cause and fix

Until now the clears rested on asynchronous nets that no check read, and the README listed them as untimed. nextpnr does time the clear pins of the slice flops as register inputs, so the detailed report holds an arrival at every one of them. The check now follows each end from the point where the two clear paths part, through the asynchronous input of its release flop, to every clear pin of that end, and bounds the latest clear of one end less the earliest of the other, both ways. The method, and what it does not cover, is in the Crossing clears part of the shell chapter.

The names came from the seed 1 run. The release flop of each end drives its clear pins through an inverter (LUT `INITVAL` 0x00FF in the routed netlist of seed 1), and synthesis has merged the twin release flops, and the release flops that `trace_control`, the record FIFO and the core end of `trace_pointer` share, into one flop per end. Every name is present on all four seeds.

## Result

All four seeds meet the bound. Each row is the worst skew of that crossing in ns, against 10 ns.

| Crossing clear | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| Register crossing, usb and core ends | 2.05 | 1.10 | 0.98 | 1.02 |
| Trace crossings, core and hram ends | 1.38 | 1.16 | 1.22 | 1.40 |
| Upload FIFO, hram and usb ends | 0.73 | 0.96 | 0.74 | 1.00 |
| Write pointer on a `clk_hram` reset | 6.48 | 5.93 | 5.93 | 5.70 |
| Capture FIFO on a `clk_hram` reset | 4.55 | 4.03 | 3.95 | 3.73 |
| Slip request on a core reset | 0.11 | 0.29 | 0.30 | 0.12 |

The check passes 26 of 26 bounds on every seed. The lines of seed 1:

```
shell_timing: register crossing ends, clear skew                        2.05 ns            bound <= 10 ns         PASS
shell_timing: trace core and hram ends, clear skew                      1.38 ns            bound <= 10 ns         PASS
shell_timing: upload FIFO ends, clear skew                              0.73 ns            bound <= 10 ns         PASS
shell_timing: write pointer ends on a clk_hram reset, clear skew        6.48 ns            bound <= 10 ns         PASS
shell_timing: capture FIFO ends on a clk_hram reset, clear skew         4.55 ns            bound <= 10 ns         PASS
shell_timing: slip request ends on a core reset, clear skew             0.11 ns            bound <= 10 ns         PASS
shell_timing: 26 passed, 0 failed
```

The write pointer and the capture FIFO have the largest figures because only one of their ends passes a release flop, so the assumed 0 to 2 ns clear-to-output of that flop counts in place of nextpnr's 0.395 ns clock-to-output (1.61 ns of the figure). At the write pointer the core release flop sees the trace clear from two launching clocks, 1.66 and 3.30 ns after them on seed 1, and the check takes both. The hram end of both rows is every clear pin of the `clk_hram` domain reset (820 pins, 1.56 to 3.81 ns on seed 1), not only those of the publication counter or the capture read side, whose cell names synthesis does not keep. Both figures are upper bounds for these reasons.

| Crossing clear | Before | After |
|---|---|---|
| Register crossing | Not timed | Worst 2.05 ns, checked on every routed run |
| Trace crossings and upload FIFO | Not timed | Worst 1.40 ns, checked on every routed run |
| Write pointer and capture FIFO on a `clk_hram` reset | Not listed | Worst 6.48 ns, checked on every routed run |
| Slip request on a core reset | Not listed | Worst 0.30 ns, checked on every routed run |

## Failing on a bad input

With a spoiled limit on seed 4 the check fails, and `tests/flow/test_shell_timing.py` runs it on a small report written by the test, with a spoiled limit, a clear moved 12 ns late and four missing nets or release flops, and expects each to fail.

```
$ python3 scripts/check_shell_timing.py --report build/flow/pnr/static_seed4/report.json \
    --log build/flow/pnr/static_seed4/nextpnr.log --crossing-reset-skew-max 5
shell_timing: write pointer ends on a clk_hram reset, clear skew        5.70 ns            bound <= 5 ns          FAIL
shell_timing: FAIL write pointer ends on a clk_hram reset, clear skew: 5.70 ns, bound 5 ns
shell_timing: 25 passed, 1 failed
```

A copy of the seed 1 report without the `clk_hram` clear net of the trace crossings failed with `trace core and hram ends, clear skew: hram end: net trace.control.hram_end_rst_n_LUT4_D_Z not in the report`.

## Not checked

- The asynchronous clear-to-output delay of a slice flop is not in nextpnr's model. It is taken as 0 to 2 ns and the same for every flop, which no document read here gives.
- The release of a clear is not bounded, because each end leaves it on its own clock.
- The clear of the capture FIFO by `capture_enable` is not held to 10 ns. Its ends are cleared about one `clk_hram` period apart by design, and `scripts/check_hram_timing.py` bounds its route at 20 ns.
- nextpnr's delay model of speed grade 8 is the only corner, and no board was measured.
- The names are those of the synthesized netlist of `eff4a66`. A change that renames them makes the check fail until the table in the script is brought up to date.
