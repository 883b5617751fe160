# Notes on the release 1.5 run

One `make release` on a clean clone of `f57205d` passed every step in 55 min 10 s (summary.md). Release 1.5 holds a read capture retrain in the trace ring until its record FIFO is down to 720 records, keeps the ring writing after a failed training with 16 slots free, and shows the hold in `HRAM_CAPTURE` bit 25. The RTL change is in `trace_ring` and `hram_controller` only. The C library, the drift of the simulated eye and the new tests do not change the design.

The protocol models now carry the hold (`trace_ring` 10,078,085 states against 4,944,191 in release 1.4, `trace_ring_dating` 17,380,703 against 14,663,917, with its liveness left to the ring configuration), and all 24 fault switches were caught, three of them new. The full-length run passed 115 of 115 (111 in release 1.4, with the four new retrain cases), the co-simulation 97 of 97 (71, with the C library, drift and review-row tests), and the training sweep 106 of 106. The drain step read the ring at the worst record rate with one eye check in play and dropped nothing, at 37.30 MB/s through the 40 MB/s bridge while playing, as in release 1.4.

## Clocks

Routed Fmax from `static_seedN_timing.md` of both runs. Every clock is met on every seed, and nextpnr printed no hold violation on any seed.

| Clock | Release 1.4, seeds 1 to 4 (MHz) | Release 1.5, seeds 1 to 4 (MHz) |
|---|---|---|
| clk_core | 65.94 / 66.94 / 65.65 / 65.07 | 66.33 / 66.02 / 68.31 / 67.81 |
| clk_hram | 123.46 / 125.68 / 128.65 / 129.58 | 135.12 / 128.07 / 127.57 / 125.77 |
| clk_hram_90 | 290.36 / 291.55 / 275.48 / 299.22 | 252.65 / 262.88 / 245.94 / 247.65 |
| clk_ref | 269.98 / 253.87 / 249.94 / 260.48 | 346.14 / 255.56 / 266.52 / 272.41 |
| clk_word | 207.30 / 246.00 / 210.48 / 223.31 | 244.14 / 212.77 / 269.83 / 209.64 |
| usb_clock | 99.07 / 96.50 / 97.88 / 100.27 | 99.88 / 89.58 / 91.00 / 104.08 |
| hram.phy.rwds_clock | 368.46 / 376.51 / 375.09 / 381.39 | 316.46 / 316.06 / 365.50 / 390.32 |

`clk_hram` is 125.77 to 135.12 MHz against 123.46 to 129.58 MHz before. The hold's level compare sits beside the ring's burst choice, and the trace path alone met `clk_hram` at 149.63 to 159.11 MHz on four seeds (`runs/trace_path_ooc.md`). `clk_hram_90` and the RWDS capture clock moved with the placement, at 245.94 MHz and 316.06 MHz or above against 100 MHz. `usb_clock` is 89.58 to 104.08 MHz against 60 MHz, with nothing changed on it.

## Crossing bounds

Every bound of the routed shell check, seeds 1 to 4, from `scripts/check_shell_timing.py` run on the routed netlists of each release (28 of 28 on every seed in both).

| Check | Bound | Release 1.4, seeds 1 to 4 | Release 1.5, seeds 1 to 4 |
|---|---|---|---|
| STOP release to ECLKSYNCB | 0 to 25 ns | 1.28 to 1.92 ns | 1.30 to 1.74 ns |
| CLKDIVF reset release | 0 to 25 ns | 1.34 to 1.44 ns | 1.10 to 1.54 ns |
| ALIGNWD pulse to CLKDIVF | 0 to 12.5 ns | 1.56 to 1.90 ns | 1.43 to 1.77 ns |
| word toggle to early sampler | 0 to 1.04 ns | 0.84 to 0.96 ns | 0.71 to 0.94 ns |
| word toggle to late sampler | 0 to 1.04 ns | 0.70 to 0.99 ns | 0.71 to 0.99 ns |
| arrival at the bridge word-side flops | 0 to 4.5 ns | 2.29 to 2.76 ns | 2.45 to 2.77 ns |
| trace crossings core to hram | 0 to 20 ns | 2.90 to 3.91 ns | 4.33 to 4.54 ns |
| trace crossings hram to core | 0 to 10 ns | 1.84 to 2.06 ns | 1.92 to 2.28 ns |
| trace crossings hram to usb | 0 to 10 ns | 2.07 to 2.37 ns | 1.83 to 2.06 ns |
| trace crossings usb to hram | 0 to 16.7 ns | 1.66 to 2.07 ns | 1.73 to 2.24 ns |
| record FIFO write pointer into clk_hram | 0 to 20 ns | 1.17 to 1.67 ns | 1.16 to 2.00 ns |
| record FIFO read pointer into clk_core | 0 to 10 ns | 1.16 to 1.74 ns | 1.17 to 1.54 ns |
| start-up attempt Gray bits, arrival skew | < 25 ns | 0.12 to 0.62 ns | 0.29 to 0.67 ns |
| register crossing ends, clear skew | <= 10 ns | 1.19 to 1.54 ns | 0.89 to 1.49 ns |
| trace core and hram ends, clear skew | <= 10 ns | 1.20 to 1.46 ns | 1.24 to 2.03 ns |
| upload FIFO ends, clear skew | <= 10 ns | 0.76 to 0.95 ns | 0.68 to 1.12 ns |
| write pointer ends on a clk_hram reset, clear skew | <= 10 ns | 5.78 to 6.12 ns | 6.31 to 7.79 ns |
| capture FIFO ends on a clk_hram reset, clear skew | <= 10 ns | 4.01 to 4.13 ns | 3.92 to 4.50 ns |
| slip request ends on a core reset, clear skew | <= 10 ns | 0.28 to 0.58 ns | 0.18 to 0.59 ns |

The trace core-to-hram crossing rose from 2.90 to 3.91 ns to 4.33 to 4.54 ns against its 20 ns bound. The write-pointer clear skew on a `clk_hram` reset rose to 7.79 ns on one seed against 10 ns, the nearest of the clear skews to its bound. The word-toggle routes to the phase samplers keep the least margin, 0.71 to 0.99 ns against 1.04 ns, as before. The HyperRAM check passed 16 of 16 and the I/O register check 44 of 44 on every seed, and the TXE# legs were 1.160 to 3.395 ns.

## Use of each unit

From the synthesis with the hierarchy kept (`utilization.md`).

| Unit | Release 1.4 LUT / FF / EBR | Release 1.5 LUT / FF / EBR |
|---|---|---|
| Trace capture (`trace_ring` alone) | 3,083 / 1,700 / 22 (865 / 563) | 3,094 / 1,701 / 22 (876 / 564) |
| HyperRAM controller (`hram_controller` alone) | 663 / 361 / 0 (602 / 274) | 670 / 363 / 0 (609 / 276) |
| Sequencer x4 | 8,593 / 5,660 / 8 | 8,643 / 5,660 / 8 |
| Interpolator x4 | 6,448 / 11,908 / 0 | 6,392 / 11,908 / 0 |
| USB bridge, register file and reset sequencing | 4,322 / 2,830 / 1 | 4,313 / 2,830 / 1 |
| Total | 30,353 / 23,826 / 127 | 30,356 / 23,829 / 127 |

The hold costs the ring 11 LUT and 1 FF, and the controller's failed state 7 LUT and 2 FF. The sequencer and interpolator figures move by synthesis noise with no change of their RTL. After packing the design uses 31,376 TRELLIS_COMB (31,287 before), 23,740 FF, 127 DP16KD and 112 MULT18X18D.

## Not run or not checked

The hold of the controller's failed state was not placed out of context. The hold case that fills the ring after a failed training is not in the full run (see the README known issues). The device back ends of both host libraries were not run on a board.
