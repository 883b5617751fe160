# Notes on the release run of 347d161

One `make release` on a clean clone of `347d161` passed every step in 62 min 2 s (summary.md). The commit adds the routed bound of the register crossing between `usb_clock` and `clk_core` to `scripts/check_shell_timing.py`, with its self-tests and the derivation in the shell chapter's Clock crossings section. It changes no RTL, constraint or flow setting, so the netlist and the four routed seeds are those of release 1.5 (`runs/release_f57205d541/`): the timing and utilization records of every seed, `coverage.txt`, `rates.txt` and `utilization.md` are byte for byte the same, the bitstreams have the same sizes, and the drain record differs only in the commit it names. Every step of release 1.5 passed again with the same figures (models 24 of 24 switches, full-length run 115 of 115, co-simulation 97 of 97, training sweep 106 of 106, netlist smoke 11 of 11, drain at 37.30 MB/s through the 40 MB/s bridge with nothing dropped).

## Why the bound was missing

The crossing table pointed the row of the register request, response and heartbeat to the host port for its depth and routed bound, and the host port chapter gave only the 10 ns skew of the crossing's clears. The check bounded the largest delay between two clocks for the four trace directions only, so a placement that routed a bit of the request bundle past its window would still have passed `make pnr`. The shell chapter now bounds each direction by one period of its launching clock: 16.7 ns from `usb_clock`, which the dropped-frame Gray count needs because its code can change at every USB edge (the request bundle has at least 50 ns), and 25 ns from `clk_core`, inside the response bundle's window of at least 33.3 ns. Each of the four Gray bits is also bounded at its first `clk_core` flop. The check now reads the delay and clock lines only after nextpnr's `Routing complete.` line, because the same lines appear earlier from the placement estimate.

## Register crossing

| Seed | usb to core, max delay | core to usb, max delay | Dropped-frame Gray bits at `drop_meta` |
|---|---:|---:|---:|
| 1 | 2.41 ns | 3.62 ns | 0.78 to 1.19 ns |
| 2 | 2.97 ns | 3.79 ns | 0.96 to 1.13 ns |
| 3 | 1.79 ns | 3.20 ns | 1.10 to 1.39 ns |
| 4 | 2.23 ns | 3.86 ns | 0.91 to 1.30 ns |
| Bound | 16.7 ns | 25 ns | 16.7 ns |

On every seed the largest delay of both directions is a path into a clear pin of the crossing's release flops (from the USB reset source to `destination_stage`, and from the core reset synchronizer to `source_stage`), as the cross-domain paths of `static_seedN_timing.md` show. The data paths are shorter, and the skew of the clears has its own row (0.89 to 1.49 ns against 10 ns).

## Crossing bounds

Every bound of the routed shell check on seeds 1 to 4. The release 1.5 column is the one of its notes, made with the check of that release; this run's column comes from the check of `347d161` on this run's routed netlists (31 of 31 on every seed, 28 of 28 in release 1.5).

| Check | Bound | Release 1.5 | This run |
|---|---|---|---|
| STOP release to ECLKSYNCB | 0 to 25 ns | 1.30 to 1.74 ns | 1.30 to 1.74 ns |
| CLKDIVF reset release | 0 to 25 ns | 1.10 to 1.54 ns | 1.10 to 1.54 ns |
| ALIGNWD pulse to CLKDIVF | 0 to 12.5 ns | 1.43 to 1.77 ns | 1.43 to 1.77 ns |
| word toggle to early sampler | 0 to 1.04 ns | 0.71 to 0.94 ns | 0.71 to 0.94 ns |
| word toggle to late sampler | 0 to 1.04 ns | 0.71 to 0.99 ns | 0.71 to 0.99 ns |
| arrival at the bridge word-side flops | 0 to 4.5 ns | 2.45 to 2.77 ns | 2.45 to 2.77 ns |
| trace crossings core to hram | 0 to 20 ns | 4.33 to 4.54 ns | 4.33 to 4.54 ns |
| trace crossings hram to core | 0 to 10 ns | 1.92 to 2.28 ns | 1.92 to 2.28 ns |
| trace crossings hram to usb | 0 to 10 ns | 1.83 to 2.06 ns | 1.83 to 2.06 ns |
| trace crossings usb to hram | 0 to 16.7 ns | 1.73 to 2.24 ns | 1.73 to 2.24 ns |
| register crossing usb to core | 0 to 16.7 ns | not checked | 1.79 to 2.97 ns |
| register crossing core to usb | 0 to 25 ns | not checked | 3.20 to 3.86 ns |
| record FIFO write pointer into clk_hram, 12 bits | 0 to 20 ns | 1.16 to 2.00 ns | 1.16 to 2.00 ns |
| record FIFO read pointer into clk_core, 12 bits | 0 to 10 ns | 1.17 to 1.54 ns | 1.17 to 1.54 ns |
| dropped-frame count into clk_core, 4 bits | 0 to 16.7 ns | not checked | 0.78 to 1.39 ns |
| write pointer ends on a clk_hram reset, clear skew | <= 10 ns | 6.31 to 7.79 ns | 6.31 to 7.79 ns |

The other rows (the two sampler synchronizers, the start-up attempt skew and the other five clear skews) are also unchanged. The record FIFO rows add a clock-to-output of 0.395 ns that the report's arrival already holds, so they are that much stricter than their bound. The dropped-frame row takes the arrival as it is.

## The check on bad inputs

The self-tests (`tests/flow/test_shell_timing.py`, 62 cases) fail the check on each new row just above its bound, on a missing delay line, on a missing or late Gray bit, on a Gray net with no `clk_core` endpoint, on a log without the routing marker and on a routed line present only in the estimate. On this run's seed 1, the log with its `usb_clock` to `clk_core` line set to 17.02 ns and the report with one Gray bit's `clk_core` endpoint removed each fail:

```
shell_timing: FAIL register crossing usb to core: max 17.02 ns, bound 0 to 16.7 ns
shell_timing: 30 passed, 1 failed
shell_timing: FAIL dropped-frame count into clk_core, 4 bits: 3 of 4 nets driven by host.crossing.usb_drop_gray_TRELLIS_FF_Q* reach a clk_core flop
shell_timing: 30 passed, 1 failed
```

## Not in this run

The testbench case `host_burst_rate` and the document corrections that follow `347d161` were not part of it. They change no RTL; the case runs in `make test`.
