# Release 1.4, commit 790cde8

One `make release` on a clean clone of `790cde8` passed every step in 60 min 42 s (`summary.md`). No run of the release 1.4 tree failed.

Release 1.4 deepens the record FIFO of the trace path from 1,024 to 2,048 records (`trace_path`, and the 12-bit level in `trace_ring`), so that a read capture retrain below a full ring drops no record at any legal rate. The host library checks the eye with a retrain before it acknowledges each batch of records and spaces its retrains 80 us apart, the self-test judges the width and margins of the trained eye and drives every memory bit and address line, and the splice check plans its runs until every goal is met. The routed shell check gained a bound on each of the record FIFO's two Gray pointers, so it has 28 rows where release 1.3 had 26. Pins, `doc/clocks.csv` and the LPF are unchanged.

## Clocks

Every clock meets its target on all four seeds, and nextpnr printed no hold or minimum-delay violation on any seed. The netlist changed with the FIFO, so every seed placed differently. The least `clk_hram` figure fell from 128.01 to 123.46 MHz, against 100 MHz. A place and route of `a72465a`, which has the same RTL, constraints and flow settings, gave the same figures on every seed before the release.

| Clock | Release 1.3 (`3b36579`), seeds 1 to 4 (MHz) | Release 1.4 (`790cde8`), seeds 1 to 4 (MHz) |
|---|---|---|
| clk_core | 66.30 / 68.60 / 66.32 / 66.37 | 65.94 / 66.94 / 65.65 / 65.07 |
| clk_hram | 135.54 / 128.78 / 130.02 / 128.01 | 123.46 / 125.68 / 128.65 / 129.58 |
| clk_hram_90 | 294.46 / 290.70 / 289.69 / 289.18 | 290.36 / 291.55 / 275.48 / 299.22 |
| clk_ref | 264.06 / 267.74 / 290.02 / 267.52 | 269.98 / 253.87 / 249.94 / 260.48 |
| clk_word | 214.45 / 242.19 / 229.15 / 238.38 | 207.30 / 246.00 / 210.48 / 223.31 |
| usb_clock | 92.62 / 89.89 / 96.13 / 97.96 | 99.07 / 96.50 / 97.88 / 100.27 |
| hram.phy.rwds_clock | 379.94 / 341.53 / 372.86 / 378.21 | 368.46 / 376.51 / 375.09 / 381.39 |

## Crossing bounds

Every bound of the shell check passed on every seed, and so did the 16 of the HyperRAM check and the 44 pins of the I/O register check. The TXE# legs were 1.160 to 3.436 ns. The release 1.3 figures of the record FIFO pointers were read afterwards from that run's reports by the same check set to 11 bits, the width of the pointers then. The word toggle to the late sampler keeps the least margin, 0.99 ns against 1.04 ns on one seed, where release 1.3 had 0.96 ns.

| Check | Bound | Release 1.3, seeds 1 to 4 | Release 1.4, seeds 1 to 4 |
|---|---|---|---|
| STOP release to ECLKSYNCB | 0 to 25 ns | 1.28 to 1.74 ns | 1.28 to 1.92 ns |
| CLKDIVF reset release | 0 to 25 ns | 1.14 to 1.53 ns | 1.34 to 1.44 ns |
| ALIGNWD pulse to CLKDIVF | 0 to 12.5 ns | 1.59 to 1.95 ns | 1.56 to 1.90 ns |
| word toggle to early sampler | 0 to 1.04 ns | 0.71 to 0.96 ns | 0.84 to 0.96 ns |
| word toggle to late sampler | 0 to 1.04 ns | 0.71 to 0.96 ns | 0.70 to 0.99 ns |
| arrival at the bridge word-side flops | 0 to 4.5 ns | 2.46 to 2.92 ns | 2.29 to 2.76 ns |
| trace crossings core to hram | 0 to 20 ns | 3.41 to 4.30 ns | 2.90 to 3.91 ns |
| trace crossings hram to core | 0 to 10 ns | 1.82 to 2.34 ns | 1.84 to 2.06 ns |
| trace crossings hram to usb | 0 to 10 ns | 1.86 to 2.10 ns | 2.07 to 2.37 ns |
| trace crossings usb to hram | 0 to 16.7 ns | 1.91 to 2.42 ns | 1.66 to 2.07 ns |
| record FIFO write pointer into clk_hram | 0 to 20 ns | 1.33 to 1.94 ns | 1.17 to 1.67 ns |
| record FIFO read pointer into clk_core | 0 to 10 ns | 1.16 to 1.79 ns | 1.16 to 1.74 ns |
| start-up attempt Gray bits, arrival skew | < 25 ns | 0.12 to 0.53 ns | 0.12 to 0.62 ns |
| register crossing ends, clear skew | <= 10 ns | 0.94 to 1.77 ns | 1.19 to 1.54 ns |
| trace core and hram ends, clear skew | <= 10 ns | 0.99 to 1.36 ns | 1.20 to 1.46 ns |
| upload FIFO ends, clear skew | <= 10 ns | 0.82 to 1.30 ns | 0.76 to 0.95 ns |
| write pointer ends on a clk_hram reset, clear skew | <= 10 ns | 5.62 to 6.79 ns | 5.78 to 6.12 ns |
| capture FIFO ends on a clk_hram reset, clear skew | <= 10 ns | 3.73 to 4.55 ns | 4.01 to 4.13 ns |
| slip request ends on a core reset, clear skew | <= 10 ns | 0.29 to 0.52 ns | 0.28 to 0.58 ns |

## Use of each unit

Synthesis with the hierarchy kept gives 30,353 LUT and 23,826 FF against 30,329 and 23,815 in release 1.3, and 127 DP16KD against 125. Only the trace capture unit changed: 3,083 LUT, 1,700 FF and 22 EBR against 3,059, 1,689 and 20, because the record FIFO takes four blocks where it took two (146 LUT and 131 FF) and the ring's level compares are one bit wider (865 LUT against 839). The unit stays within its estimate of 24 blocks. After packing the design takes 31,287 TRELLIS_COMB and 23,734 TRELLIS_FF.

## Other steps

- Protocol models: `reg_crossing` 854,224 states, `trace_ring` 4,944,191, `trace_ring_dating` 14,663,917, and 21 of 21 fault switches caught, in 227 s. The ring's protocol did not change, so the models did not.
- Full-length run 111 of 111, with `trace_retrain_no_drop` and `trace_retrain_back_to_back`. The four full-ring cases took 1,322 to 1,341 s each side by side.
- Line coverage 99.3% (2,359 of 2,376) over 95 runs, `hram_controller` 96.3%.
- Four-state run, 20,000 samples with no unknown output. Training sweep 104 of 104. Netlist smoke test 11 of 11.
- Co-simulation at full length 71 of 71, in four processes, the longest of which took 775 s with the four-channel self-test.
- Trace drain through the host library (`drain_rate.md`): no drop, events and records equal to the model, with one eye check, which is a retrain, in the middle of play at the worst record rate. The rate while playing was 37.30 MB/s through the bridge limited to 40 MB/s and 54.64 MB/s through the full bus, against 39.02 and 57.96 MB/s in release 1.3, which made no retrain during play. The check stopped the upload for 0.13 to 0.17 ms of the 3 ms of play.

## Not run or not checked

The three full-ring retrain cases and `trace_ring_full_drops` ran only here, as before. The review's rule that the ring ignore `HRAM_RETRAIN` while `ring_reset` is set was not built (design review R101), and no RTL changed after the review. The self-test and the splice check ran against the simulation only.
