# Utilization by unit

The figures below come from the `make utilization` step of the release run of commit `ed588b7` (`runs/release_ed588b7879/utilization.md`), with Yosys 0.69. The target synthesizes `awg_top` a second time with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and `scripts/unit_utilization.py` adds up the instances of each unit of the requirements. In a fresh clone the target took 4 min 52 s on a loaded machine on commit `a17226a`, because it also runs `make synth`, whose flattened totals it compares. With `make synth` already current it took 1 min 55 s, and a second call with unchanged inputs does nothing (1 s).

## Release 1.1

The `make utilization` step of the release run of `ba18837` (`runs/release_ba18837717/utilization.md`) gives the units of release 1.1, with the second trigger condition and the 280-entry table.

| Unit | Estimate LUT | LUT | FF | EBR | MULT | LUT RAM |
|---|---:|---:|---:|---:|---:|---:|
| Sequencer x4 | 7,200 | 8,556 | 5,660 | 8 | 0 | 0 |
| Funnel and splice x4 | 12,000 | 3,692 | 868 | 32 | 0 | 0 |
| Waveform SRAM with ECC x4 | 3,600 | 1,392 | 4 | 64 | 0 | 0 |
| Interpolator x4 | 8,800 | 6,392 | 11,908 | 0 | 112 | 0 |
| DAC bridge and gearboxes | 2,500 | 1,213 | 375 | 0 | 0 | 0 |
| Trace capture | 4,500 | 3,017 | 1,661 | 20 | 0 | 60 |
| HyperRAM controller | 1,800 | 597 | 315 | 0 | 0 | 4 |
| USB bridge, register file and reset sequencing | 3,500 | 4,306 | 2,829 | 1 | 0 | 5 |
| Trigger conditioning and channel sync | 1,200 | 947 | 120 | 0 | 0 | 0 |
| Total | 45,100 | 30,112 | 23,740 | 125 | 112 | 69 |

The hierarchical totals lie 731 LUTs (2.5 %) and 77 FF above the flattened synthesis. The sequencer now lies 19 % above its estimate, because its COMMIT engine fills the map of referable entries in scan order and lost its indexed write decode, and `runs/sequencer_growth.md` compares it with release 1.0. The rest of this record gives release 1.0.

## Result of release 1.0

LUT counts one per LUT4, two per CCU2C and six per TRELLIS_DPR16X4 (four for the data, two for the write port). A unit of four copies has four times the estimate of one.

| Unit | Estimate LUT | LUT | FF | Estimate RAM | EBR | Estimate mult | MULT | LUT RAM |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Sequencer x4 | 7,200 | 9,522 | 5,508 | 8 | 8 | 0 | 0 | 0 |
| Funnel and splice x4 | 12,000 | 3,668 | 864 | 32 | 32 | 0 | 0 | 0 |
| Waveform SRAM with ECC x4 | 3,600 | 1,392 | 4 | 64 | 64 | 0 | 0 | 0 |
| Interpolator x4 | 8,800 | 6,448 | 11,908 | 0 | 0 | 112 | 112 | 0 |
| DAC bridge and gearboxes | 2,500 | 1,213 | 375 | 4 | 0 | 0 | 0 | 0 |
| Trace capture | 4,500 | 3,023 | 1,662 | 24 | 20 | 0 | 0 | 60 |
| HyperRAM controller | 1,800 | 596 | 315 | 4 | 0 | 0 | 0 | 4 |
| USB bridge, register file and reset sequencing | 3,500 | 4,248 | 2,749 | 2 | 1 | 0 | 0 | 5 |
| Trigger conditioning and channel sync | 1,200 | 720 | 116 | 0 | 0 | 0 | 0 | 0 |
| Total | 45,100 | 30,830 | 23,501 | 138 | 125 | 112 | 112 | 69 |

The units are made up of these instances below `awg_top`, and the budget chapter of the specification gives the same table:

| Unit | Instances |
|---|---|
| Sequencer x4 | `subsystem.g_channel[c].channel_unit` own logic, its `sequencer`, `commit`, `table_memory` and `table_decoder` |
| Funnel and splice x4 | `...channel_unit.funnel` own logic, `...channel_unit.history_memory`, `...channel_unit.sequencer.history_a_decoder` and `history_b_decoder` |
| Waveform SRAM with ECC x4 | `...channel_unit.wave_memory`, `...channel_unit.encoder`, `...channel_unit.funnel.wave_decoder` |
| Interpolator x4 | `subsystem.g_channel[c].interpolator` |
| DAC bridge and gearboxes | `bridge`, `dac_lanes` |
| Trace capture | `capture`, `trace` with its `record_fifo`, `upload_fifo`, `control`, `pointer` and `ring`, `registers.window` with its `buffer` |
| HyperRAM controller | `hram`, `hram.phy` |
| USB bridge, register file and reset sequencing | `host` with its `supervisor`, `fifo`, `frame` and `crossing`, `registers` own logic, `subsystem.registers`, `subsystem.divider`, `resets` with its four synchronizers, `clocks`, the top level's own cells |
| Trigger conditioning and channel sync | `subsystem.trigger_conditioning`, `subsystem` own logic, `subsystem.g_channel[c].gate` |

`build/flow/utilization/units.md` also lists every instance with its own figures and its I/O and clock cells (19 ODDR71B in `dac_lanes`, 11 ODDRX1F, 8 DELAYF, 1 DELAYG and a DCCA in `hram.phy`, 10 DELAYG in `host.fifo`, the two PLLs, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS and two DCCA in `clocks`, and the tristate buffers of the HyperRAM data pins). The pad registers of the USB pins are counted as TRELLIS_FF of `host.fifo`, because synthesis maps them to flops that the packer then places in the pads.

The first release run, on `d614793`, failed at this step, because the script did not know the DELAYF cells of the trained HyperRAM capture. `b7c123e` added them, and the table did not change otherwise.

## Units below their estimate

- The funnel and splice (31%) holds, per channel, one 4-lane merge of the held samples, the decoded body word and one head word at a lane offset of 0 to 3 (506 LUT, 216 FF) and the two history decoders (205 LUT each). Its decoded head buffers sit in the sequencer module, and each candidate holds one head word (`HeadWords` is 1), not up to four.
- The waveform SRAM with ECC (39%) holds its whole 4,096 x 72 array in 16 DP16KD per channel, so its LUTs are the write-path SECDED encoder (68), the waveform decoder (205) and the read select across the four rows of blocks (75).
- The DAC bridge and gearboxes (49%, no block RAM against 4) holds a channel select and test-pattern select for 2 x 8 samples, one core cycle of samples in flops for the phase-locked transfer and the half select into 19 lanes, while the gearboxes are ODDR71B cells and the transfer needs no block RAM.
- The HyperRAM controller (33%, no block RAM against 4) is a burst sequencer that takes each write record from the trace ring as it sends it and passes read words on as they arrive, with the read capture training (pattern, sweep and centre) in the same state machine, and its PHY captures reads into 4 LUT RAMs, so no staging memory exists.

The interpolator (73%) keeps its products in the 28 multipliers and its adder trees in carry chains (728 CCU2C per channel). Trace capture (66%) uses 20 block RAMs, 16 for the window buffer and 4 for the two FIFOs, as the budget chapter recounts, and its event queues are the 60 LUT RAMs.

## Units above their estimate

- The sequencer (132%, about 2,380 LUT per channel against 1,800) carries three parts that the plan does not list for the sequencer: the COMMIT engine (933 to 938 LUT per channel), which keeps a 256-bit map of referable entries with two 256-way lookups into it, the table decoder (205) and the three decoded head buffers with their refill selects, which the plan counts in the funnel and splice. Without COMMIT it would be about 1,445 LUT per channel.
- The USB bridge, register file and reset sequencing (120%) is dominated by the subsystem register file (`awg_registers`, 2,851 LUT and 1,886 FF). Per channel it stages a 64-bit memory word from two register writes, builds the 72-bit injection mask from two bit indices, keeps three 32-bit saturating counters and its read select, and the global block keeps a 64-bit cycle counter. The frame parser adds 604 LUT and the shell registers 405.

## Hierarchy kept against flattened

No optimization crosses an instance boundary in the hierarchical run, so constants and unused outputs stay at every port. Its totals are 929 LUT (3.1%) and 77 FF above those of `make synth` on the same RTL, and the block RAM, multiplier and LUT RAM counts are equal, which the script requires.

| Cells | Hierarchy kept | Flattened (`make synth`) | Difference |
|---|---:|---:|---:|
| LUT | 30,830 | 29,901 | +929 |
| LUT4 | 21,922 | 21,001 | +921 |
| CCU2C | 4,247 | 4,243 | +4 |
| TRELLIS_DPR16X4 | 69 | 69 | 0 |
| TRELLIS_FF | 23,501 | 23,424 | +77 |
| DP16KD | 125 | 125 | 0 |
| MULT18X18D | 112 | 112 | 0 |

The excess is spread over the units in a way that this run cannot show, so a unit's figure is an upper bound of its share of the flattened design, not an exact part of it.

The flattened LUT figure is the "Total LUT4s" line that nextpnr-ecp5 prints before packing. To tie it to the TRELLIS_COMB figure of the place-and-route records, the `make synth` netlist of the RTL of `d31ea13`, before the two interface changes, was packed by hand (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/awg.lpf --pack-only --write`) into this run's own build folder:

```
Info:     Total LUT4s:     29642/83640    35%
Info:         logic LUTs:  20794/83640    24%
Info:         carry LUTs:   8434/83640    10%
Info:           RAM LUTs:    276/10455     2%
Info:          RAMW LUTs:    138/20910     0%
Info: 	        TRELLIS_COMB:   31422/  83640    37%
```

Of the 31,422 TRELLIS_COMB cells, 10,194 are in carry mode, 1,760 more than the 4,217 CCU2C of Yosys give, because the packer inserts feed cells at the ends of carry chains, and 20,814 are logic LUTs, 20 more than Yosys's LUT4. The LUT column here leaves both out. The routed records of `eff4a66` give 31,364 TRELLIS_COMB on the RTL before `d31ea13`, and the release records of `ed588b7` give 31,701.

## Method

`read_slang` flattens the design while it elaborates it, so `synth_ecp5 -noflatten` alone kept only `hram_controller` and `hram_phy` and gave all other cells to `awg_top`. With `--keep-hierarchy` the front end writes one module per instance, named after its instance path, and the stat report then gives each instance on its own:

```
    49663 awg_top
      293 awg_subsystem$awg_top.subsystem
     1574 dac_bridge$awg_top.bridge
     1171 trace_capture$awg_top.capture
      441 hram_controller$awg_top.hram
```

Yosys's help marks `--keep-hierarchy` as experimental. The run printed no Yosys warning, only the ABC notes on carry boxes that the flattened run prints as well, and the cross-checks above against the flattened run hold. A split of the flattened netlist by cell names was tried first and left out. Yosys names a cell of that netlist after a net that it drives, often the port net of the unit it feeds, and that split gave the USB, register file and reset unit 1,290 FF against 2,730 here and the DAC bridge 886 against 375.

## Checks

The script walks the hierarchy from `awg_top` and fails on a submodule without a section in the report, an instance that no unit claims, a mapped instance that the report lacks, a cell type that it does not know, local counts that do not add up to the design totals, a block RAM, multiplier or LUT RAM count that differs from `make synth`, or LUT or FF totals more than 10% apart. The real report with the section of `trace.ring` removed failed as it should, and no table was written:

```
utilization: FAIL submodule trace_ring$awg_top.trace.ring of trace_path$awg_top.trace has no section in the stat report
utilization: FAIL the instances hold 21305 LUT4, the design total is 21652
utilization: FAIL the instances hold 4017 CCU2C, the design total is 4226
utilization: FAIL the instances hold 22887 TRELLIS_FF, the design total is 23414
utilization: FAIL the mapping names 'trace.ring', which the stat report does not have
utilization: 85 instances in 9 units, 5 errors
```

`python3 scripts/unit_utilization.py --self-test` runs the script on made-up reports of every mapped instance, one good and eight spoiled (a missing module section, an unmapped instance, a renamed instance, an unknown cell type, a wrong design total, a block RAM lost in one run, and two spoiled flattened reports), and `make test` runs it without synthesis. With the missing-section check removed from a copy of the script, the self-test reported `8 passed, 1 failed`.

## Not checked

- The figures are those of synthesis. Placement was not run on the hierarchical netlist, which is used for nothing else.
- Which unit an instance belongs to is a reading of the requirements' unit names. The head buffers and COMMIT count in the sequencer, the window capture in trace capture, and the word-clock start-up in reset sequencing, as the budget chapter states. A different reading moves LUTs between the sequencer and the funnel and splice.
- The requirements' estimates are per unit of work, and whether they include the LUTs that LUT RAM takes is not stated.
