# Trace path out of context and unit bench

This record covers `make ooc` and `make` in `tb/unit/trace_path` on the RTL of commit `322f164`, with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -top trace_path`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer heap`) and Verilator 5.046. The unit is `trace_path` with `trace_fifo` (twice), `trace_control`, `trace_pointer` and `trace_ring`.

`ooc_clocks.py` adds `clk_hram` at 133.33 MHz, `clk_core` at 53.33 MHz and `usb_clock` at 80 MHz, a third above 100, 40 and 60 MHz. `ooc_check.py` fails unless every clock is met at that constraint and every cross-domain delay that nextpnr prints is inside the bound of its crossing. Fed a copy of the seed 1 report with `clk_hram` at 130 MHz and the usb to hram delay at 20 ns, it fails on both.

## Release 1.5 RTL

`tb/unit/trace_path/ooc.sh` was run on the RTL of the held retrain (the `trace_ring` of commit `3f30a19`, run from a worktree before that commit with the same file), whose ring compares the record FIFO level with the hold level of 720 records, keeps 16 slots free while a retrain is held and after a failed training, and shows the hold in bit 25. All three clocks are met on all four seeds and every crossing is inside its bound, and the check failed on its spoiled copy as before (`clk_hram 130.00 MHz against 133.33 MHz`, `usb_clock to clk_hram 20.00 ns above 12.50 ns`).

| Seed | `clk_hram` Fmax | `clk_core` Fmax | `usb_clock` Fmax | core to hram | hram to core | hram to usb | usb to hram |
|---|---|---|---|---|---|---|---|
| 1 | 159.11 MHz | 186.53 MHz | 157.65 MHz | 2.54 ns | 1.83 ns | 1.48 ns | 0.94 ns |
| 2 | 151.93 MHz | 190.77 MHz | 173.34 MHz | 2.43 ns | 1.63 ns | 1.48 ns | 0.94 ns |
| 3 | 149.63 MHz | 197.08 MHz | 152.84 MHz | 2.54 ns | 1.64 ns | 1.78 ns | 0.94 ns |
| 4 | 156.62 MHz | 185.53 MHz | 164.02 MHz | 2.53 ns | 1.66 ns | 1.36 ns | 0.93 ns |

Against release 1.4 the slowest `clk_hram` seed rose from 140.92 to 149.63 MHz and the fastest stayed at 159 MHz, so the hold comparison did not lengthen the ring's worst path. `hram_controller`, whose failed state now takes write requests, was not placed alone again. The full design met `clk_hram` at 128.07 and 135.12 MHz on seeds 1 and 2 of the same RTL before the release run.

## Release 1.4 RTL

`tb/unit/trace_path/ooc.sh` was run again on the RTL of commit `790cde8`, whose record FIFO holds 2,048 records in four DP16KD with 12-bit Gray pointers. All three clocks are met on all four seeds and every crossing is inside its bound, and the check failed on its spoiled copy as before. The results below replace none of the tables that follow, which are those of `322f164`.

| Seed | `clk_hram` Fmax | `clk_core` Fmax | `usb_clock` Fmax | core to hram | hram to core | hram to usb | usb to hram |
|---|---|---|---|---|---|---|---|
| 1 | 159.18 MHz | 198.81 MHz | 172.68 MHz | 2.52 ns | 1.74 ns | 1.77 ns | 0.97 ns |
| 2 | 152.04 MHz | 187.90 MHz | 148.10 MHz | 2.49 ns | 1.59 ns | 2.01 ns | 0.97 ns |
| 3 | 140.92 MHz | 186.67 MHz | 161.81 MHz | 2.51 ns | 1.74 ns | 1.47 ns | 0.97 ns |
| 4 | 156.89 MHz | 186.05 MHz | 163.83 MHz | 2.43 ns | 1.55 ns | 1.78 ns | 1.13 ns |

## Result

All three clocks are met on all four seeds, and every crossing is inside its bound.

| Seed | `clk_hram` Fmax | `clk_core` Fmax | `usb_clock` Fmax | core to hram | hram to core | hram to usb | usb to hram |
|---|---|---|---|---|---|---|---|
| 1 | 146.50 MHz | 188.36 MHz | 170.65 MHz | 2.52 ns | 1.70 ns | 2.15 ns | 0.97 ns |
| 2 | 139.24 MHz | 196.58 MHz | 159.97 MHz | 2.49 ns | 1.71 ns | 1.72 ns | 0.96 ns |
| 3 | 148.63 MHz | 187.41 MHz | 160.75 MHz | 2.52 ns | 1.74 ns | 1.46 ns | 1.16 ns |
| 4 | 143.49 MHz | 188.04 MHz | 160.88 MHz | 2.53 ns | 1.57 ns | 2.10 ns | 1.16 ns |

```
Info: Max frequency for clock  'clk_hram': 146.50 MHz (PASS at 133.33 MHz)
Info: Max delay posedge clk_core  -> posedge clk_hram : 2.52 ns
Info: Max delay posedge clk_hram  -> posedge clk_core : 1.70 ns
Info: Max delay posedge clk_hram  -> posedge usb_clock: 2.15 ns
Info: Max delay posedge usb_clock -> posedge clk_hram : 0.97 ns
```

| Direction | What crosses | Bound at the out-of-context clocks | Worst of four seeds |
|---|---|---|---|
| core to hram | Record FIFO write pointer (Gray), trace register request bundle, running flags | 15.0 ns: the bundle is used two `clk_hram` edges after its toggle (the Gray bus alone needs one `clk_core` period, 18.75 ns) | 2.53 ns |
| hram to core | Record FIFO read pointer and write pointer publication (Gray), answer bundle, running flags | 7.5 ns: each Gray bus changes once per `clk_hram` cycle (the bundle alone needs two `clk_core` periods) | 1.74 ns |
| hram to usb | Upload FIFO write pointer (Gray), running flag | 7.5 ns, one `clk_hram` period | 2.15 ns |
| usb to hram | Upload FIFO read pointer (Gray), running flag | 12.5 ns, one `usb_clock` period | 1.16 ns |

| Cell | Used | Device |
|---|---|---|
| TRELLIS_COMB | 1,310 | 83,640 |
| TRELLIS_FF | 928 | 83,640 |
| DP16KD | 4 | 208 |

Yosys reports 616 LUT4, 278 CCU2C and 928 flops. Each FIFO is two DP16KD. The `clk_hram` critical path of seed 1 is 1.84 ns of logic and 4.99 ns of routing, a carry chain into the clock enable of a pointer register.

## Failures on the way and their fixes

The first build of `trace_path` (commit `e0ddcd4`) missed `clk_hram` on every seed, at 119.08 to 123.50 MHz. The critical path ran from the read burst length through the room check, or from the returned record's position through the keep compare into the upload FIFO push. The fix registers the burst decision in three stages and holds a request four cycles after any pointer change, takes the keep distances in the cycle a record returns and compares them in the next, answers trace register commands in two cycles (distances, then check and write) with a registered `command_done`, and steps the publication counter from a registered flag instead of a 22-bit compare on its clock enable.

The static placer of the project's other runs did not finish on this unit. In five of sixteen runs over four versions of the RTL it stayed at `overlap: RAM=25.0%` past 13,000 iterations (one of the four DP16KD on another) until it was stopped, once after 35 minutes. The heap placer finishes all four seeds in 22 s, so `ooc.sh` uses it and stops any seed after 15 minutes.

| Item | Before | After |
|---|---|---|
| `clk_hram` Fmax, seeds 1 to 4 | 123.50, 119.08, 121.68, 119.76 MHz | 146.50, 139.24, 148.63, 143.49 MHz |
| core to hram max delay | 7.14 to 7.42 ns (request bundle through the command compare) | 2.49 to 2.53 ns |
| Trace register command in `clk_hram` | 1 cycle | 3 cycles |
| Placer | static, 5 of 16 runs unfinished | heap, 4 of 4 |

## Unit bench

`make` runs `run.sh`: Verilator lint of the five files, an Icarus compile, the bench at the real ring size (`+cases=main`, ten cases) and with a ring of 256 records (`+cases=all`, twelve cases), each with seeds 1 and 2 side by side, and six planted faults in copies of the RTL. It printed `13 passed, 0 failed` in 2 min 27 s. The bench checks every record the host validates against the records that `trace_capture` would have had accepted, in order with no gap or repeat except across a reset that loses records, and a re-read record against its first copy. The HyperRAM stand-in checks burst lengths and boundaries, ring order, reads of slots not written since the last reset, writes over unacknowledged records, and that `write_pointer` never leads the completed writes.

| Planted fault | First check that failed |
|---|---|
| Write pointer published at the request | `write pointer 3 ahead of the completed writes (0)` |
| Every returned record kept | `record at position 3616 is accepted record 29145 after record 29082` |
| Read-pointer write accepted with `ring_reset` set | `old read pointer 6 refused after the reset` |
| `TRACE_REWIND` does not clear the upload FIFO | `record at position 320 is accepted record 25721 after record 25784` |
| Ring room ignored for whole bursts | `write burst at position 20544 overwrites records not acknowledged` |
| Burst published although a core reset cleared its FIFO | `record at position 401 is accepted record 33179 after record 33579` |

`make wrap` runs 4,300,001 records through the 256-record ring with the source offering a record in every core cycle, so that positions pass 2^22 once. Every record reached the host in order (2,705,063 offers refused while the FIFO was full, 134,376 write and 72,950 read bursts) in 3 min 39 s from an export of commit `ffe7031`. It is not part of `make`.

Seeds 1 to 21 of the real-size bench and 1 to 20 of the small-ring bench were also run by hand and pass. The 2.5 ns sweep of a `clk_hram` reset across a read-pointer write gave 24 writes made before the reset and 24 refused, and the first status read after a `clk_hram` reset, swept over 40 points 3 ns apart, gave 16 normal and 24 error answers.

## Not checked

The bench drives a behavioural stand-in of the HyperRAM controller, which serves one burst at a time like the interface table, not `hram_controller` itself. It cannot let a write overtake a read, so the refill of a slot under a read in flight (`trace_rp_write_passes_read`) is checked only as the discard of the returned records. The records come from a random source at the port, not from `trace_capture`, so the extension and drop-count rules are not checked here. The 10 ns skew bound between the clears of two crossing ends is on asynchronous nets that nextpnr does not time, and no hold figure appears in the out-of-context log. A clear that lands in the setup window of the logic beside a crossing end (the core end's answer logic, the read engine, `trace_capture` through `record_ready`) is not modelled, because the simulator has no metastability.
