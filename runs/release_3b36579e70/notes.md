# Release 1.3: the run of 3b36579e70

Release 1.3 is commit `3b36579`. `make release` ran once on a clean clone of it, from 01:10 to 02:18 UTC (67 min 33 s), and passed every step (`summary.md`). This run is the first to include the protocol models as a step of its own, and their prerequisites check found rumur.

Two earlier runs of the release 1.3 tree are not the release, and `runs/release_b389172842/notes.md` records both. The run of `0b4a7ed` was stopped when CI on that commit failed on two width warnings in the HyperRAM model's unit bench (fixed in `b389172`). The run of `b389172` failed only at the trace drain rate, because the trace reader's first retrain fell in the middle of play at the worst record rate and dropped records (fixed in `3b36579`).

## Against release 1.2

No RTL, constraint or flow setting changed between `ee78713` and `3b36579`, and `doc/pins.csv`, `doc/clocks.csv` and the LPF are unchanged. Synthesis, packing, the use of each unit and every seed gave the figures of release 1.2. Every routed check passed on every seed: 26 of 26 crossing bounds, 16 of 16 HyperRAM checks and 44 of 44 I/O registers. The TXE# legs were 1.167 to 3.309 ns.

| Clock | Release 1.2, seeds 1 to 4 (MHz) | Release 1.3, seeds 1 to 4 (MHz) |
|---|---|---|
| clk_core | 66.30 / 68.60 / 66.32 / 66.37 | 66.30 / 68.60 / 66.32 / 66.37 |
| clk_hram | 135.54 / 128.78 / 130.02 / 128.01 | 135.54 / 128.78 / 130.02 / 128.01 |
| clk_hram_90 | 294.46 / 290.70 / 289.69 / 289.18 | 294.46 / 290.70 / 289.69 / 289.18 |
| clk_ref | 264.06 / 267.74 / 290.02 / 267.52 | 264.06 / 267.74 / 290.02 / 267.52 |
| clk_word | 214.45 / 242.19 / 229.15 / 238.38 | 214.45 / 242.19 / 229.15 / 238.38 |
| usb_clock | 92.62 / 89.89 / 96.13 / 97.96 | 92.62 / 89.89 / 96.13 / 97.96 |
| hram.phy.rwds_clock | 379.94 / 341.53 / 372.86 / 378.21 | 379.94 / 341.53 / 372.86 / 378.21 |

nextpnr printed no hold or minimum-delay violation on any seed of either release. It lists hold paths only when their slack is negative, so no worst hold slack can be given. LUT and FF by unit are equal to release 1.2 in every row (30,329 LUT and 23,815 FF in all, `utilization.md`), and the design takes 31,353 TRELLIS_COMB and 125 DP16KD after packing.

## Other steps

- Protocol models: `reg_crossing` 854,224 states, `trace_ring` 4,944,191, `trace_ring_dating` 14,663,917, and 21 of 21 fault switches caught, in 225 s.
- Full-length run: 109 of 109, in about 27 minutes. The three full-ring retrain cases took 1,438 to 1,456 s each side by side, against 2,425 s in the release 1.2 record. The PLL model now wakes only at output changes, and the model step gets only the triggers inside its run. The routing of the four seeds ran beside them.
- Line coverage: 99.3% (2,359 of 2,376 over 93 runs), `hram_controller` 96.3% (262 of 272) against 90.1% in release 1.2.
- Four-state run: no unknown output in 20,000 samples.
- Training sweep: 104 of 104.
- Netlist smoke test: 11 of 11.
- Co-simulation at full window length: 44 of 44 in 1,186 s. This includes the splice check tests, the four-channel self-test with the whole memory, and the long drain across interval retrains.
- Trace drain through the host library, over 120,000 core cycles (`drain_rate.md`): 39.02 MB/s (98% of the assumed 40 MB/s) through a bridge limited to 40 MB/s, and 57.96 MB/s through the full bus. Events and records equal the model's, and nothing was dropped.
