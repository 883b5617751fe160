# Channel alone, out of context

The channel (`awg_channel`) was synthesized with `synth_ecp5 -nowidelut` from
`read_slang` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 53.3`,
a third above the 40 MHz core clock. `tb/unit/channel/ooc.sh` repeats a run into
`build/channel/ooc/<run>`. Every run used the default seed and passed at 53.3 MHz.

| Run | Change | LUT4 | FF | EBR | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | First build | 3,732 | 1,682 | 34 | 66.65 |
| 2 | Entry 0 judged at the end of the COMMIT scan | 3,738 | 1,684 | 34 | 65.81 |
| 3 | History head words registered after their decoders | 3,750 | 1,822 | 34 | 66.45 |
| 4 | Decoder flags looked up from the syndrome | 3,568 | 1,822 | 34 | 71.69 |
| 5 | Run 4 with TableDepth 280 and TriggerConditions 2 | 4,055 | 2,088 | 34 | 72.57 |
| 8 | COMMIT reference record sized by the table depth | 3,550 | 1,822 | 34 | 77.79 |
| 9 | Run 8 with TableDepth 280 and TriggerConditions 2 | 3,637 | 1,856 | 34 | 74.31 |
| 10 | Run 8 with `no_rw_check` on the history memory | 3,348 | 1,592 | 26 | 69.85 |
| 11 | Run 10 with TableDepth 280 and TriggerConditions 2 | 3,435 | 1,626 | 26 | 73.87 |
| 12 | Run 8 inside `channel_ooc_top`, all ports registered, `event_code` and `event_entry` left open | 3,528 | 2,036 | 34 | 72.50 |
| 13 | Stand-in entry and syndrome table written as functions for Icarus | 3,577 | 1,822 | 34 | 76.09 |

LUT4 and FF are the Yosys counts. After packing, nextpnr reported 3,802
TRELLIS_COMB for run 8, 3,600 for run 10 and 3,841 for run 13. Run 13 is the
committed state.

## Critical path

In run 1 the worst path ran from the table SRAM through the table decoder into
the entry 0 check of the COMMIT scan, which decided the next state in the
same cycle.

```
clk-to-q  4.26  4.26 Source table_memory.memory.0.0.DOB4
...
setup     0.00 15.00 Source commit_reason_TRELLIS_FF_Q_DI_LUT4_Z_2_B_...
6.24 ns logic, 8.76 ns routing
```

Moving the entry 0 verdict to the end of the scan (run 2) exposed the history
read path, where the head decoder fed the slot and copy multiplexers of the
head buffers in one cycle (15.19 ns). Registering each decoded head word
(run 3) cost one refill cycle and 138 flip-flops. The decoder itself was the
rest of the path. Its flags had been an OR of 72 column compares, and a
lookup in a constant table of the 72 single-error syndromes (run 4) took
182 LUT4 off and 1.1 ns out of the path. In the final run the path still
starts at the table SRAM and ends in the COMMIT engine.

```
clk-to-q  4.26  4.26 Source table_memory.memory.0.0.DOB12
routing   1.38  5.64 Net table_codeword[30] (71,46) -> (70,45)
...
routing   1.07 11.66 Net table_uncorrectable (66,44) -> (59,49)
setup     0.00 12.85 Source commit_failed_TRELLIS_FF_Q_CE_...
5.88 ns logic, 6.97 ns routing
```

No path through the decision loop, the lane offset or the funnel was reported
as the worst in any run.

## Later netlist drop

Run 5 grew by 14 % in LUT4 and 15 % in flip-flops against run 4, above the
tenth that the requirements allow for the sequencers. The COMMIT reference
record was 512 bits, and with a depth of 280 the lookup kept all of them.
Sizing it by the table depth (run 8) brought the growth to 2.5 % LUT4 and
1.9 % flip-flops (run 9 against run 8), and to 2.6 % and 2.1 % with
`no_rw_check` (run 11 against run 10).

The second trigger condition and the 280-entry table are now built into
the top level. `tb/unit/channel/ooc.sh` was run on commit `6f56e62`, which
holds them, with seeds 1 to 4 and one placer thread, and on the RTL of
release 1.0 (`ed588b7`, 256 entries, one condition) with the same script and
seeds. In this RTL the COMMIT map of referable entries is a shift register
filled in scan order, which takes the indexed write decode out of COMMIT.

| RTL | LUT4 | FF | CCU2C | EBR | Fmax, seeds 1 to 4 (MHz) |
|---|---:|---:|---:|---:|---|
| Release 1.0, 256 entries, one condition | 3,356 | 1,592 | 93 | 26 | 75.02, 75.01, 74.77, 72.70 |
| `6f56e62`, 280 entries, two conditions | 3,100 | 1,631 | 97 | 26 | 81.24, 80.53, 80.05, 76.24 |

Every seed of both passed at 53.3 MHz. The worst path of `6f56e62` runs, on
every seed, from the table SRAM through the table decoder into the COMMIT
engine (5.90 ns logic and 6.41 to 7.22 ns routing), and no decision or
offset path is the worst. The merged jump and branch hits of the two
conditions add one LUT level to the decision, which the sequencer alone
shows (below).

## History memory

With the FPGA version of `sram_2p` as committed, Yosys maps the 2,048 x 72
history memory to 16 DP16KD instead of 8 and adds about 200 LUT4 and 230
flip-flops, because the model asks port B to return the old word when port A
writes the same address. Runs 10 and 11 used a copy of the wrapper in
`build/` whose memory also carries the `no_rw_check` attribute, which gives
8 blocks. The wrapper in `rtl/fpga` is unchanged, so the channel needs 34
EBR until that attribute is added there.

## Not checked

Out of context, nextpnr times only register-to-register paths. The channel's
input ports (the trigger among them) are untimed in runs 1 to 11, and run 12
registers every port to time them. Each figure comes from one seed, and the
spread between runs 8, 10 and 12, which differ little in logic, shows a
placement noise of about 8 MHz. The netlists were not simulated. The
sequencer alone was placed on eight seeds during the change (123.1 to
140.8 MHz against 120.4 to 135.9 MHz for release 1.0, with 9 LUT levels
on its worst path against 8), and those runs are not kept in a record of
their own.
