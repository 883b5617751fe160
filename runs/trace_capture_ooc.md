# Trace capture out of context

This record covers `tb/unit/trace_capture/ooc.sh` and `tb/unit/trace_capture/run.sh` on the RTL of commit `8888cd6`, with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 53.33`), Verilator 5.046 and Icarus Verilog. Two tops were placed on seeds 1 to 4 side by side: `trace_capture` alone, and `trace_capture_ooc_top`, which registers every port so that the paths from `record_ready` and the event ports are timed as well.

## Result

`clk_core` is met with more than twice the needed speed on every seed.

| Seed | `trace_capture` Fmax | `trace_capture_ooc_top` Fmax |
|---|---|---|
| 1 | 123.78 MHz | 119.26 MHz |
| 2 | 125.50 MHz | 120.64 MHz |
| 3 | 118.55 MHz | 122.79 MHz |
| 4 | 124.05 MHz | 124.22 MHz |

```
Info: Max frequency for clock 'clk_core': 123.78 MHz (PASS at 53.33 MHz)
Info: 2.17 ns logic, 5.91 ns routing
```

| Cell | `trace_capture` | Device |
|---|---|---|
| LUT4 (Yosys) | 525 | |
| CCU2C (Yosys) | 139 | |
| TRELLIS_DPR16X4 (Yosys) | 60 | |
| TRELLIS_COMB (nextpnr) | 1,241 | 83,640 |
| TRELLIS_FF | 456 | 83,640 |
| TRELLIS_RAMW | 60 | 10,455 |
| DP16KD | 0 | 208 |

The four event queues map to 60 TRELLIS_DPR16X4 (16 entries of 58 bits each, 15 per channel), and `ooc.sh` fails unless Yosys reports exactly that number. The carry chains are the 42-bit timestamp, the four 32-bit drop counters and the six 10-bit age compares of the merge.

Counting each CCU2C as two LUTs and each TRELLIS_DPR16X4 as two, the unit is about 920 LUT equivalents, a fifth of the 4,500-LUT trace capture estimate of the requirements. That estimate also covers the record and upload FIFOs and the window buffer, which are separate units.

On seed 1 the worst path of the bare unit runs from a queue read pointer through the LUT RAM read and the age compare into the pick register (8.08 ns). With registered ports it runs from `offer_valid` and the registered `record_ready` through the drop decision, the owed-extension flags and the extension decision to the clock enable of the pick register (8.39 ns).


## Second trigger condition

The record gained the trigger condition in bit 12, the timestamp became 41 bits and the event fields 17 bits, so a queue entry still holds 58 bits. `ooc.sh` was run again on commit `9ec0a62` with one placer thread, and every seed of both tops passed at 53.33 MHz with the 60 queue LUT RAMs that the script requires.

| Seed | `trace_capture` Fmax | `trace_capture_ooc_top` Fmax |
|---|---|---|
| 1 | 123.47 MHz | 126.29 MHz |
| 2 | 129.22 MHz | 125.34 MHz |
| 3 | 119.30 MHz | 124.88 MHz |
| 4 | 119.57 MHz | 125.03 MHz |

`trace_capture` took 1,220 TRELLIS_COMB and 455 TRELLIS_FF after packing. The rest of this record, the 42-bit timestamp of its carry chains included, describes the run of `8888cd6`.

## Merge compare

The merge compares the low 10 bits of the head timestamps modulo 2^10, not all 42. This is correct while any two heads differ by less than 512 cycles. The writer never stalls and spends at most two cycles per event, and at most 64 events can be queued, so an event waits at most about 131 cycles. The bench measures the wait of every event and fails at 512. The longest wait seen was 129 cycles, in the case that floods the queues with the FIFO closed. A 7-bit compare is one of the planted faults, and the bench catches it. The modular compare also orders events correctly across the wrap of the 42-bit timestamp, which a full compare would not.

## Unit bench

`run.sh` plays nine stimulus cases in Verilator (20,000 to 200,000 cycles each) and two of them again in Icarus. `check.py` splits each log at every `capture_start`, and within a capture at every cycle that makes all channels owe an extension (`hram_reset_seen` or a refused event). It runs `trace_records` of the trace model on each part, with the drops taken from the attempts where `record_valid` was high and `record_ready` low, and requires the model's offered and stored records to equal the hardware's, attempt for attempt. It also checks the drop counters, that a queue refuses an event exactly when it holds 16, and the longest wait.

| Case | Events | Offered | Stored | Longest wait |
|---|---|---|---|---|
| minimum_segments | 4,998 | 5,010 | 5,010 | 4 |
| worst_burst | 9,404 | 9,416 | 9,416 | 13 |
| worst_drops | 18,856 | 23,226 | 16,612 | 15 |
| upper_change | 453 | 515 | 464 | 12 |
| restart | 8,101 | 9,287 | 8,407 | 13 |
| start_in_burst | 198 | 364 | 337 | 13 |
| hram_resets | 6,979 | 7,307 | 7,060 | 16 |
| queue_full | 2,898 | 5,218 | 1,904 | 129 |
| random | 10,982 | 13,041 | 11,185 | 14 |

All nine pass, and so do the two Icarus runs. The seven planted faults are each caught: ties taken by the highest channel, no owed extension after a drop, a boundary stored after its dropped extension, refused events not counted, an announced boundary lost at `capture_start`, the same-cycle bypass of the upper-bit compare removed, and a 7-bit merge compare.

## Checks seen to fail

`ooc.sh` feeds `ooc_check.py` a copy of the seed 1 report set to 53.0 MHz, and the checker fails with `FAIL fault seed1: clk_core 53.00 MHz against 53.33 MHz`. The queue mapping check was run once on a copy of the Yosys statistics with the TRELLIS_DPR16X4 count set to 0 and failed with `the event queues give 0 TRELLIS_DPR16X4, 60 expected`.

## Not checked

The stimulus drives `record_ready`, `hram_reset_seen` and `capture_start` directly, not from the real record FIFO and register decode. The 32-bit wrap of the drop counters is not reached. The stimulus generates legal boundary spacing from a simple rule (a natural end at least 16 cycles after the last boundary, a trigger cut at least one cycle after it), not from the sequencer. Out of context, nextpnr reports no hold figure.
