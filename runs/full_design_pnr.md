# Full design place and route

The full design (`awg_top`) places and routes on the LFE5U-85F-8BG756 with nextpnr-ecp5 0.11.1, the static placer and the default router, once the block RAM and multipliers of each channel are locked to their own quarter of the die. The current figures come from the release run of commit `ed588b7` (release 1.0), which adds the USB pad registers and the trained HyperRAM read capture to the design of `eff4a66`, synthesized with Yosys 0.69 and routed on seeds 1 to 4 side by side by `make release`. Every clock meets its target on all four seeds, nextpnr reports no hold violation, and the shell check (26 bounds), the HyperRAM check (16) and the I/O register check (44 pins) pass on every seed. You repeat a run with `make pnr SEED=n`, which writes its timing and utilization records and the placement picture to `build/flow/pnr/static_seedn/records/`. The sections after the first record the run of `eff4a66` and how the floorplan was found, on the netlist before the trace path.

## Release 1.0

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_core` | 40 | 66.63 | 65.52 | 60.01 | 65.38 |
| `clk_hram` | 100 | 124.97 | 130.45 | 111.66 | 124.30 |
| `clk_hram_90` | 100 | 299.94 | 283.45 | 216.54 | 308.26 |
| RWDS capture clock | 100 | 383.44 | 372.86 | 308.45 | 325.73 |
| `clk_word` | 80 | 223.31 | 270.93 | 197.28 | 191.28 |
| `usb_clock` | 60 | 85.40 | 86.56 | 86.35 | 93.55 |
| `clk_ref` | 10 | 255.89 | 310.95 | 313.19 | 270.78 |

| Resource | Used | Device | Requirements' estimate |
|---|---:|---:|---:|
| LUT (TRELLIS_COMB) | 31,701 | 83,640 | 45,100 |
| FF | 23,395 | 83,640 | |
| DP16KD | 125 | 208 | 138 |
| MULT18X18D | 112 | 156 | 112 |
| LUT RAM write ports | 69 | 10,455 | |
| I/O | 53 | 365 | |
| IOLOGIC (left and right) | 31 | 224 | |
| SIOLOGIC (top and bottom) | 14 | 141 | |

`usb_clock` fell from 106.37 to 122.84 MHz on `eff4a66` to 85.40 to 93.55 MHz, because its critical path now ends at a pad register on the top edge, which the TXE# select reaches across the bank. `clk_hram` fell from 125.30 to 137.80 MHz to 111.66 to 130.45 MHz, and on seed 1 its critical path runs from a block RAM output of the record FIFO through the pattern select of the training into `write_word`. The 14 SIOLOGIC hold the USB pad registers and delays.

The routed-delay figures with the least margin:

| Bound | Seeds 1 to 4 | Limit |
|---|---|---|
| Word toggle to the phase samplers | 0.84 to 0.97 ns | 0 to 1.04 ns |
| Core to word data at the bridge | max 2.53 to 3.02 ns | 4.5 ns |
| Trace crossings, `clk_core` to `clk_hram` | max 2.84 to 3.62 ns | 20 ns |
| Clear skew of the write pointer on a `clk_hram` reset (upper bound) | 5.39 to 5.94 ns | 10 ns |
| Clear skew of the register crossing | 0.94 to 1.74 ns | 10 ns |
| Insertion delay of the RWDS clock that training covers, 25 ps step | from -0.285 to 0.004 ns up to 3.586 to 3.593 ns | must contain 1.0 to 2.5 ns |
| TXE# legs to the 37 registers it reaches | 1.161 to 3.529 ns | 0.525 to 7.742 ns |

Seed 3 placed and routed the same netlist differently in the release run of `ed588b7` and in an earlier release run of `b7c123e`, whose RTL and netlist are the same: `clk_core` 60.01 against 66.44 MHz and `clk_hram` 111.66 against 126.39 MHz, while seeds 1, 2 and 4 gave the same figures in both runs. So a repeat of a seed can differ, and the figures above are those of the release run.

![Static placement with the floorplan, seed 1](full_design_static_seed1_placement.png)

Blue tiles hold logic, purple ones distributed RAM, green ones block RAM, red ones multipliers and orange ones I/O, and a darker tile holds more cells. The picture is seed 1 of the release run of `ed588b7`.

## With the trace path (`eff4a66`)

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_core` | 40 | 67.09 | 65.30 | 66.54 | 63.12 |
| `clk_hram` | 100 | 134.52 | 137.80 | 125.30 | 137.36 |
| `clk_hram_90` | 100 | 254.58 | 264.41 | 259.47 | 272.48 |
| RWDS capture clock | 100 | 342.47 | 375.94 | 341.53 | 390.02 |
| `clk_word` | 80 | 222.52 | 222.67 | 221.09 | 235.35 |
| `usb_clock` | 60 | 120.05 | 106.37 | 116.13 | 122.84 |
| `clk_ref` | 10 | 266.03 | 291.38 | 282.17 | 237.64 |

| Resource | Used | Device | Requirements' estimate |
|---|---:|---:|---:|
| LUT (TRELLIS_COMB) | 31,364 | 83,640 | 45,100 |
| FF | 23,336 | 83,640 | |
| DP16KD | 125 | 208 | 138 |
| MULT18X18D | 112 | 156 | 112 |
| LUT RAM write ports | 69 | 10,455 | |
| I/O | 53 | 365 | |

The design is neither padded nor cut to meet the estimates. The block RAM count is that of the budget chapter less the 4 blocks reserved for the DAC bridge and 4 for the HyperRAM controller, which use none, plus 3 for the USB port and registers.

The first routed run of the trace path, on commit `d58f1c5`, missed `clk_hram` on seed 4 and barely met it on the others:

```
ERROR: Max frequency for clock '$glbnet$clk_hram': 99.67 MHz (FAIL at 100.00 MHz)
```

On every seed the critical path ran from the synchronizer of the trace register request through the ring's issue decision, which the request blocks, into the controller's burst state and its capture logic, about ten LUT levels in one cycle. The ring now presents each burst request to the controller from flops, one cycle after the issue, while its busy flag already holds off the next one. The unit benches and the 56 short testbench cases pass with the change.

| Run | Commit | `clk_hram`, seeds 1 to 4 (MHz) |
|---|---|---|
| Request decided and presented in one cycle | `d58f1c5` | 113.79, 100.90, 102.47, 99.67 (seed 4 fails) |
| Request presented from flops | `eff4a66` | 134.52, 137.80, 125.30, 137.36 |

The routed-delay figures with the least margin:

| Bound | Seeds 1 to 4 | Limit |
|---|---|---|
| Word toggle to the phase samplers | 0.71 to 0.97 ns | 0 to 1.04 ns |
| Core to word data at the bridge | max 2.43 to 2.78 ns | 4.5 ns |
| Trace crossings, `clk_core` to `clk_hram` | max 3.51 to 3.67 ns | 20 ns |
| Trace crossings, `clk_hram` to `clk_core` | max 1.84 to 2.29 ns | 10 ns |
| HyperRAM capture offset | 1.297 to 3.681 ns | 0.90 to 3.868 ns |

The capture offset leaves 0.187 ns at its late end on seeds 2 and 3. That margin rests on the assumed insertion delay of the RWDS clock network, which nextpnr does not model, as the HyperRAM timing budget says.

The picture of `eff4a66` was replaced by that of the release above.

## Cause

The LFE5U-85F has its 156 multipliers in three rows (Y 10, 34 and 58) and its 208 block RAMs in four rows (Y 22, 46, 70 and 82), with 52 sites in each row. Neither placer spread the logic of the four channels over those rows.

The heap placer kept the logic close to the fixed pins, the DAC lanes on the left and the USB port on the top. It filled the left two thirds and the upper two thirds of the die, about 44% of its area, and left the right third and the bottom almost empty (see the heap placement below). In router2's congestion map of a heap placement the overuse covers the whole placed region evenly, with no hot spot. Of the 47,464 overused wires of its first iteration, 15,526 are wires inside the tiles, which the map lists without a type, and most of the rest are length-2 and length-6 wires (H06 9,185, V02 8,158, H02 4,345, V06 4,035). That pattern comes from local density, not from one net, which is why the DCCA on the core reset did not help. `--placer-heap-beta` 0.5 and 0.65 gave the same placement as the default.

The static placer spreads logic to a fixed target density, but it legalises block RAM and multipliers only once their overlap is below 15%. With 105 block RAMs in rows of 52, that overlap stopped at 15.2% on every seed, and the placer never went on to the logic.

```
Info: overlap: COMB=0.5%, FF=0.2%, RAM=15.2%, MUL=0.0%
Info:     iter=1 wires=577676 overused=47607 overuse=69596 archfail=NA
Info:     iter=9 wires=656515 overused=19345 overuse=20012 archfail=NA
```

The first line is the static placer, repeated until it was stopped, and the other two are router2 after the heap placer.

## Fix

`constraints/floorplan.py` runs in nextpnr with `--pre-place`, after `constraints/shell_place.py`, and sets the `BEL` attribute of the 26 DP16KD and 28 MULT18X18D of each channel. It fails if a channel has other counts, so a renamed netlist cannot pass unplaced. Each channel takes one half of a block RAM row and one half of a multiplier row, and the two multipliers that a half row lacks come from the middle row 34. The Floorplan section of the shell chapter of the specification gives the sites of each channel and the order of its cells. With every block RAM placed, the static placer legalises the 86 remaining special cells in its first iteration and then spreads the logic until its overlap is below 10%. The logic then covered the whole width of the die, as it still does in the picture above.

Two more changes went into the committed runs. The interpolator pipeline (pre-adders, products, adder levels and bypass line) lost its asynchronous reset, which takes the core reset from 15,320 to 5,785 flip-flop loads. Its output registers stay at zero for the five cycles in which the pipeline still holds stale values, so its outputs are the same as with a full reset. `make pnr` also writes the detailed net timings now, so that `scripts/check_shell_timing.py` can run on the full design.

## Before and after

| Run | Netlist | Placer and router | Result | clk_core |
|---|---|---|---|---|
| Before | `3f7f479` | static | Block RAM overlap stuck at 15.2%, stopped after 26 min | |
| Before | `3f7f479` | heap, router2 | 47,607 overused wires at iteration 1, 19,345 at iteration 9, stopped | 48.03 MHz placement estimate |
| Before | `3f7f479` | heap, router1 | 96,824 arcs left after 45 min, stopped | |
| Reset change alone | `54180d3` | heap, router2 | 49,242 overused wires at iteration 1, 21,517 at iteration 5, stopped after 40 min | 55.27 MHz placement estimate |
| Floorplan | `f8cc229` | heap, router2 | Routed in 7 min 18 s | 61.62 MHz |
| Floorplan | `f8cc229` | static, router2 | Routed in 7 min 30 s, router2 needed 82 iterations for its last overused wires | 59.20 MHz |
| Floorplan | `f8cc229` | static, router1 | Routed in 9 min 29 s | 72.20 MHz |
| Committed | `28b81ae` | static, router1 | Routed in 7 min 17 s to 7 min 54 s on seeds 1 to 4 | 67.83 to 72.90 MHz |
| Committed | `44fafd6` | static, router1 | Routed on seeds 1 to 4, after the one-phase start-up and reset changes | 71.79 to 73.87 MHz |

The floorplan runs on `f8cc229` used the netlist before the interpolator change with the floorplan script of `7b5cd62`, and they show that the floorplan alone makes the design route. The reset change alone left router2 as congested as before (20,443 overused wires at iteration 5 in the earlier record). The heap placer with the start-up region but without the floorplan stopped at its fourth iteration (`Unable to find legal placement for cell 'clocks.stop_request_TRELLIS_FF_DI_Q_TRELLIS_FF_Q'`), so the reset-change run above was made without any pre-place script. The committed setting keeps the static placer and the default router, because that pair gave the best `clk_core` figure.

## Timing of the committed setting

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_core` | 40 | 72.13 | 71.82 | 71.79 | 73.87 |
| `clk_word` | 80 | 232.40 | 239.35 | 234.69 | 240.50 |
| `usb_clock` | 60 | 140.06 | 139.43 | 149.97 | 142.29 |
| `clk_ref` | 10 | 305.44 | 311.53 | 285.14 | 299.76 |
| `clk_bit` | 280 | No internal path | No internal path | No internal path | No internal path |
| `clk_hram`, `clk_hram_90` | 100 | No internal path | No internal path | No internal path | No internal path |
| `clk_check_early`, `clk_check_late` | 40 | No internal path | No internal path | No internal path | No internal path |

No seed printed a hold-violation line, and `scripts/flow_report.py` wrote its records with 0 errors on each.

nextpnr prints no Fmax for five clocks of the LPF, because none of them has a register-to-register path in its own domain. `scripts/flow_report.py` accepts such a clock only when it follows every register of that clock through the routed netlist and finds no path back to an input of the same clock. It writes the reason in the timing record:

```
| clk_bit | 280 | no internal path | | it clocks 19 IOLOGIC, and no path through logic leads from them to an input clocked by it |
| clk_hram | 100 | no internal path | | no register is clocked by it and drives 1 clock divider or PLL input |
| clocks.clk_check_early | 40 | no internal path | | it clocks 1 TRELLIS_FF, and no path through logic leads from them to an input clocked by it |
```

It fails when the path search reaches an input of the same clock, meets a cell type that it cannot classify, or has no netlist. On the committed seed 1 log with its `clk_core` lines removed it gave `report: FAIL clock clk_core: in the constraints but missing from the report, although it has a register-to-register path`, and without `--placed` it failed on all five clocks. `tests/flow/test_report_clocks.py` repeats both cases on a small three-clock design.

The critical path of `clk_core` starts at a block RAM on every seed: a sequence table RAM into the table SECDED decoder and the COMMIT checks on seeds 1 and 3, a history RAM on seeds 2 and 4. The block RAM's clock to output (4.10 to 4.26 ns) is most of it. An excerpt of commit `28b81ae`, which had the same shape:

```
clk-to-q  4.26  4.26 Source subsystem.g_channel[1].channel_unit.table_memory.memory.0.1.DOB3
...
setup  0.00  14.11 Source subsystem.g_channel[1].channel_unit.commit.table_uncorrectable_..._TRELLIS_FF_Q_1.M
```

`scripts/check_shell_timing.py` of commit `44fafd6` passed on all four seeds, 12 of 12 bounds each. Its main figures:

| Bound | Limit (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| STOP release to ECLKSYNCB | 25 | 1.33 to 1.40 | 1.33 to 1.39 | 1.36 to 1.42 | 1.28 to 1.35 |
| ALIGNWD pulse to CLKDIVF | 12.5 | 1.55 to 1.61 | 1.35 to 1.42 | 1.67 to 1.74 | 1.76 to 1.83 |
| Word toggle to the samplers | 0 to 1.04 | 0.86 to 0.93 | 0.79 to 0.91 | 0.85 to 0.97 | 0.79 to 0.97 |
| Arrival at the bridge word-side flops | 4.5 | 2.58 | 2.28 | 2.59 | 2.46 |

The sampler bound was 0.59 ns with samplers at 4.5u and 5.5u, and the routed 0.79 to 0.97 ns failed it on seeds 1 and 2 of commit `fe813ab`, the two that were run. The samplers now sit a quarter VCO period later (4.75u and 5.75u), as the shell chapter derives, and the same routes pass. The margin on seeds 3 and 4 is 0.07 ns.

## Utilization

The figures are the same on every seed.

| Resource | Used | Device | Share |
|---|---:|---:|---:|
| TRELLIS_COMB | 27,435 | 83,640 | 32.8% |
| TRELLIS_FF | 21,015 | 83,640 | 25.1% |
| DP16KD | 105 | 208 | 50.5% |
| MULT18X18D | 112 | 156 | 71.8% |
| TRELLIS_IO | 53 | 365 | 14.5% |
| IOLOGIC | 19 | 224 | 8.5% |
| EHXPLLL | 2 | 4 | 50.0% |

The interpolator change adds about 690 flip-flops to the netlist of `f8cc229` (20,318). Yosys removed flip-flops with a constant input and a reset of the same value, such as the zero low bit of each pre-adder sum, but it keeps them without the reset.

## Checks of the interpolator change

The testbench short run (`bash tb/run.sh`, 41 passed, 0 failed) and the four-state run (`bash tb/run.sh --icarus`, 1 passed, 0 failed) passed after the change, and `make lint` was clean. A reset that lasts five running clock cycles or more fills the pipeline with zeros in both versions, so only a shorter reset can tell them apart. A separate Icarus bench compared the new interpolator with the version of `f8cc229` over 60,000 cycles of random words, 291 resets of one to three running cycles and 297 reset pulses with no clock edge while low, and found no mismatch. With the output held one cycle too short, it found 282 mismatches. That bench is not committed, because it needs the old interpolator as its reference.

## Not checked or not met

- Hold is judged by the absence of nextpnr's `Hold/min time violations` line, which nextpnr prints only when there are violations. That reading has been seen to fail only on a spoiled log.
- The committed runs were made by `make synth` and `make pnr` in a fresh clone, not by `make release`, which has not been run.
- The bitstreams packed on all four seeds, and none has been loaded on a board.
- `clk_hram` and `clk_hram_90` have no loads until the HyperRAM controller is built, so their 100 MHz is unchecked.
- The COMMIT engine, the DAC bridge and the channel gate enables, which led the congestion list before, were not changed, because the design now routes with margin.
