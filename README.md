# holm-awg

holm-awg is an FPGA prototype of a four-channel arbitrary-waveform-generator
ASIC subsystem. Each channel plays segments from SECDED-protected waveform
memory under a 256-entry sequence table, splices segments of any length from
64 samples seamlessly at any lane offset, and interpolates the 160 MS/s stream
by two to 320 MS/s with a 27-tap half-band filter. The subsystem RTL in
`rtl/core` is written for silicon, with every SRAM, clock gate and clock
divider behind a technology wrapper. The FPGA shell in `rtl/fpga` maps those
wrappers to block RAM and clock enables on an LFE5U-85F-8BG756 and adds the
clocks, the LVDS bridge to a dual 14-bit DAC board, the USB host port, trace
capture into a ring in a 64 Mbit HyperRAM with its upload over the host
port, and a window buffer of output samples in block RAM.

The specification (`doc/spec.rst`) gives the formats, playback rules and
budgets, and the interface specification (`doc/interface.rst`) gives what is
seen at the ports and registers.

## Tools

You need the tools below on the path. CI checks that each one is present and
fails with a clear message when one is missing.

| Tool | Used for |
|---|---|
| Yosys 0.69 with `read_slang` built in | Synthesis |
| nextpnr-ecp5 and ecppack | Packing, place and route, bitstream |
| Verilator 5.046 | Lint, testbench, unit benches |
| Icarus Verilog 13 | Four-state run |
| Python 3.11 with NumPy and pytest | Model, scripts, self-tests |
| rumur | Protocol models (`make model`, outside CI) |

## Running the checks

`make test` is the CI test command. It runs, in order, the file-list check,
lint of the silicon and FPGA file sets, the generated-file check, the flow
checks' self-tests, the unit benches (side by side), the DAC path bench, the
model's unit tests, the testbench short run and the planted-fault check.
Beside them it runs the flow-settings check, synthesis, the LPF check and
packing, whose logs it shows at the end. Each step prints its progress, and
the run ends with one line such as `41 passed, 3 failed`, which sums every
check. The command exits
non-zero if any check failed. `.ci/run` installs the Python packages, checks
the tools and then calls `make test`.

```sh
make test
```

## Flow targets

Every build product goes under `build/`, which is a link to a cache folder in
the development tree and a plain folder in a fresh checkout. A stage is
redone only when the content of its inputs or its settings changes, because
each stage hashes them into a stamp file in `build/flow/`.

| Target | Result |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` over both file sets, any warning fails |
| `make synth` | Yosys netlist of `awg_top` in `build/flow/synth/` |
| `make utilization` | A second synthesis of `awg_top` with its hierarchy kept, and the use of each unit of the requirements beside its estimate in `build/flow/utilization/units.md` |
| `make pack` | nextpnr-ecp5 packing with the LPF in `build/flow/pack/` |
| `make lpf` | LPF check against the pin plan, the clock table and the netlist ports |
| `make pnr SEED=n` | Place and route with seed n (1 is the committed seed), timing and utilization records and a bitstream in `build/flow/pnr/static_seedn/` |
| `make ooc UNIT=name CLOCK_MHZ=f` | One module out of context at a third above its clock (f defaults to 40) |
| `make release` | Every full-size result from a clean clone of the committed tree, four seeds side by side, records in `runs/` |
| `make model` | Protocol models with rumur |

Place and route reads the LPF, the start-up placement region of
`constraints/shell_place.py`, the floorplan of `constraints/floorplan.py`,
which locks each channel's block RAM and multipliers to its own quarter of
the die, and the HyperRAM capture region of `constraints/hram_place.py`, and
uses the static placer. After routing, `scripts/post_route.py` writes the
routed delays of the HyperRAM PHY and of the TXE# paths of the host port and
fails on a TXE# leg outside its budget, and `make pnr` fails unless
`scripts/check_shell_timing.py` (crossings and their clears),
`scripts/check_hram_timing.py` (the trained read capture and the PHY) and
`scripts/check_io_registers.py` (registers in the pads of the USB, DAC and
HyperRAM pins) pass on the run. `PLACER=heap` selects the heap placer
instead, and `PNR_TIMEOUT` (7,200 s by default) stops a nextpnr run that does
not finish.

The file sets are kept in `rtl/core/files.f` (shared subsystem),
`rtl/core/silicon.f` (silicon wrappers) and `rtl/fpga/files.f` (FPGA wrappers
and shell). The silicon set is the first and second list, and the FPGA set is
the first and third.

## Planted faults

`tests/faults.csv` lists faults planted in copies of the design, the LPF and
the flow settings. `python3 scripts/faults.py check` applies each fault to
its own copy under `build/faults/`, runs lint, the generated-file check, the
LPF check, the flow-settings check and then the testbench short run, which
stops at its first failing case, and fails unless a check that passes on the
clean copy catches every active fault. A check that fails on the clean copy
cannot catch anything, and the report names it. New rows are drawn with
`scripts/faults.py draw` and a seed, which the table records, and a draw can
be limited to chosen files and operators. `scripts/faults.py show N` prints a
fault as a before-and-after line.

Faults 10 to 13 (two in the sequencer, one in `trace_capture` and one in the
write-pointer crossing of the trace path) are caught only by the testbench
short run. Fault 9 is equivalent, because it sits in the branch of the second
trigger condition, which this build does not have, and it stays listed.

## Hand-off

The hand-off is the specification (`doc/spec.rst` with its chapters) and the
interface specification (`doc/interface.rst`). The table lists where each
part lies and what it was checked against. Figures that only a board or a
data sheet can give are marked *(assumed)* where they are used.

| Part | Document, chapter and section | Checked against |
|---|---|---|
| Pin and bank plan | holm-awg specification, FPGA shell, Pin and bank plan and HyperRAM pins (with `doc/pins.csv`) | `scripts/check_lpf.py` in CI: every netlist port has its pin and I/O standard in the LPF, the pins and banks agree with the Trellis database of the device, and the banks keep the voltages and sides of the requirements. `scripts/check_io_registers.py` on every routed run: the registers of the USB, DAC and HyperRAM pins sit in their pads |
| Clock and reset plan | holm-awg specification, FPGA shell, Clock plan (with `doc/clocks.csv`), Word-clock start-up, Resets and Clock crossings | The LPF's frequency lines are generated from `doc/clocks.csv` and checked by `scripts/check_lpf.py`. nextpnr meets every clock on four seeds. `scripts/check_shell_timing.py` bounds every crossing and the skew of its clears in the routed delays, and the top-level testbench resets each domain alone, in mid-traffic and with an access in the first cycle after it |
| Floorplan | holm-awg specification, FPGA shell, Floorplan | `constraints/floorplan.py`, `constraints/shell_place.py` and `constraints/hram_place.py`, which `make pnr` applies, and the placement picture of the routed run that the section names |
| Interface specification | holm-awg interface (`doc/interface.rst`), every section | The top-level testbench against the bit-exact model and the register model, the unit benches and the protocol models, as the test plan lists |
| Interface budgets | holm-awg specification, Host port, Timing at 60 MHz; Budgets, HyperRAM timing; FPGA shell, DAC lane timing budget and Routed delays of the start-up | The routed legs that nextpnr reports, bounded on every run by `scripts/usb_route_delays.py`, `scripts/check_hram_timing.py` and `scripts/check_shell_timing.py`. The figures of the bridge chip, the memory, the DAC board and the pads are assumed and not checked against a data sheet |

## Status

The place-and-route figures come from commit `eff4a66`, routed by
`make pnr SEED=n` on seeds 1 to 4 side by side, and the testbench figures
from the commits that their records name. After `eff4a66` only `d31ea13`
changed the RTL, by decoding a `TRACE_STATUS_CLEAR` write once for both of
its bits in `trace_ring`. The short testbench run, the four-state run and
synthesis passed on it, and it was not routed again. Each row names the
record that holds the figure.

| Requirement | Status | Record |
|---|---|---|
| Every clock met, hold too, on the committed seed and on one of three others | Met on seeds 1 to 4: `clk_core` 63.12 to 67.09 MHz against 40, `clk_hram` 125.30 to 137.80 MHz against 100, `clk_word` 221.09 to 235.35 MHz against 80, `usb_clock` 106.37 to 122.84 MHz against 60, and the RWDS capture clock and `clk_hram_90` above 250 MHz against 100. nextpnr reports no hold violation | `runs/full_design_pnr.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | All 20 bounds of the shell check and all 10 of the HyperRAM check met on seeds 1 to 4, the trace path crossings included. The word-toggle route to the phase samplers has the least margin, 0.97 ns against 1.04 ns | `runs/full_design_pnr.md` |
| Each unit alone, a third faster than its clock | Channel 76.09 MHz, interpolator 163.0 MHz, host port 161 MHz (`usb_clock`) and 214 MHz (`clk_core`), trace capture 118.6 MHz, shell registers with the window buffer 85.8 MHz, all against 53.3 MHz and 80 MHz. HyperRAM controller 178.4 MHz and trace path 139.2 MHz on `clk_hram` against 133.3 MHz (the trace path with the heap placer) | `runs/channel_ooc.md`, `runs/interpolator_ooc.md`, `runs/host_ooc.md`, `runs/trace_capture_ooc.md`, `runs/window_ooc.md`, `runs/hram_ooc.md`, `runs/trace_path_ooc.md` |
| LUT, EBR and multiplier use | 31,364 LUT, 23,336 FF, 125 DP16KD, 112 MULT18X18D, 69 LUT RAM write ports and 53 I/O. The requirements estimate 45,100 LUTs and 138 block RAMs. The design is neither padded nor cut to meet them | `runs/full_design_pnr.md` |
| Image rejection of at least 60 dB and ripple of at most 0.05 dB | 72.47 dB and 0.0041 dB on the bit-exact datapath | `runs/filter_response.md` |
| Stitched output equal to the model, sample for sample | Met on every case of the short and full testbench runs, on all four channels and at the DAC pins | `doc/testplan.rst` |
| Trace records equal to the model's event list | Met in every short case that plays, with the ring drained over the USB pins, extension records and derived drops included, and in the full-length ring-full case | `doc/testplan.rst` |
| 320 MS/s per channel at the DAC pins, trace writes at the worst legal case and at minimum segments with the 40 MB/s upload, HyperRAM throughput | 320.0 MS/s per DAC, 75.10 and 40.00 MB/s of trace writes with no record dropped, 115.87 MB/s of HyperRAM load against 140 MB/s usable, 165.71 MB/s while CS# is low | `runs/rates.md` |
| Testbench line coverage of 90% | 98.9% of Verilator's RTL line points (2,187 of 2,211) on `eff4a66`, over the short set and over the full set alike. Every new trace path file is at 98% or more except `hram_controller` (89.6%), whose read time-out the top-level HyperRAM model cannot provoke; the HyperRAM unit bench runs that path. The coverage report fails below 90% | `runs/coverage.md` |
| Four-state run after reset | No unknown control output in 20,000 samples after reset (Icarus) | `doc/testplan.rst` |
| Netlist smoke test | Passes on `fc50fa7` (RTL of `eff4a66`): `loops_65_66_67` at the DAC pins with a planted wrong sample caught, and `trace_start_extension` with its ring drained over the USB pins and equal to the RTL run, with a planted wrong record caught. It could not run between `04ab6d3` and `fc50fa7`, because the bench did not build for the netlist | `runs/netlist_smoke.md` |
| Bitstream packs | ecppack wrote the bitstream of every routed seed | `runs/full_design_pnr.md` |
| Protocol models | Both pass, and every fault switch is caught, the access time-out and the shell's fence included | Protocol chapter of the specification |
| `make release` from a clean checkout | Run as one target on `eff4a66` from a clean clone in about 42 minutes. Synthesis, the LPF check, packing, place and route of seeds 1 to 4, line coverage, the four-state run and the rate lines pass. The full-length run passed 65 of 66 cases, because `reg_usb_loss_mid_request_sweep` stopped draining its 123,000-record ring after 5 ms, and the netlist smoke test failed at the bench build. Both causes were fixed in `fc50fa7`, where the sweep passes (1,098 s) and the smoke test passes 7 of 7, each in its own run. The whole target has not been run again on `fc50fa7` | `runs/release_eff4a66fb1/summary.md`, `runs/netlist_smoke.md` |

### Open

The design is complete for this release. What remains open is listed below:
the figures that only a board can give (the CLKDIVF insertion delay, the
HyperRAM read capture margin and the ODDRX1F latency), the pin timing of the
USB and HyperRAM interfaces, which rest on assumed figures, and the cases
that the pins cannot provoke.

### Known issues

| Issue | Reason |
|---|---|
| `make release` has not been run end to end on the commit that fixed its two failing steps | The two steps were rerun alone on `fc50fa7` and pass. A full release run takes about 42 minutes |
| The netlist smoke test runs few cases with zero delay | The netlist simulation uses primitive models written for the configurations the netlist uses. The DP16KD model returns the old data for a same-address read and write on one edge, which the device does not promise |
| The word-clock phase check window and its routed sampler delay are only simulated and timed | No tool in this flow reports the insertion delay of the CLKDIVF clock path, and there has been no board run. The ALIGNWD pulse width and sampling clock are modelled from a partial reading of the documentation |
| The read capture training rests on an assumed behaviour and step of `DELAYF` | No document read here gives how the cell moves, its 25 ps step or how it samples LOADN and MOVE, which nextpnr times against `clk_hram_90`. The check covers 30% of step error either way |
| The trained capture is not trained again while the `clk_hram` domain runs | Only a `clk_hram` reset (PLL B relock or the board reset) trains again. Drift of the delays after training is covered only by the 0.35 ns that the check keeps to each edge of the window, an assumed allowance |
| Training reads the pattern once per setting | A lucky pass at the edge of the window or a single miss inside it moves the centre. The two reads at the centre decide pass or fail |
| The latency of the real ODDRX1F cell is not known from a document read here | The PHY works for 0, 1 and 2 extra cycles of the model, the same in every cell. A different latency on the `clk_hram_90` cells than on the `clk_hram` cells is not covered |
| Host FIFO and HyperRAM pin timing are paper budgets | The bridge chip and memory figures are assumed, nextpnr gives neither pad nor clock insertion delays, so only the fabric legs of TXE# and of the HyperRAM PHY are measured, and slew rate and drive strength are left at their defaults |
| The assumed zero hold of the PIO input delay and its assumed 59 steps of 25 ps disagree | Read as 1.475 ns, the delay would leave -0.525 ns of input hold on RXF# and the data inputs at the bridge's minimum clock-to-out. A data sheet of the device must decide, and the Host port chapter gives both readings |
| With the bridge clock stopped during a write, WR# stays low and the data bus stays driven | Until the supervisor declares the loss after 1.6 us, as before the pad registers. A bridge that loses power meanwhile is driven |
| The host port and the HyperRAM controller have no out-of-context figure for their pad cells | nextpnr does not place a pad register or delay cell away from a pin out of context. The host port figure of `runs/host_ooc.md` is from before the pad registers, the HyperRAM controller was placed alone on its own pins instead (`runs/hram_training.md`), and both are timed in the full design |
| The equivalence proof of the USB pad registers with a free asynchronous reset takes about 66 s and is not in `make test` | `make test` runs the proof with the reset sampled at clock edges and both planted faults. Neither proof says anything about pin timing |
| CS# rests on its pull-up while the `clk_hram` domain is in reset | The controller releases the pin. The rise time of the pull-up is not known and not modelled |
| The HyperRAM device model comes from the data sheet of a 256 Mbit part | The 64 Mbit part's ID and CR1 values are not from a document read here, and the model clears its array on a reset, as that data sheet says |
| A record of an event within six core cycles of a `clk_hram` reset can be lost without a count | The writer learns of the clear through a `clk_core` flop, so that no logic of `trace_capture` sees a change between its edges. The ring reset status reports the loss |
| A trace read response that is running when the `clk_hram` domain resets sends the words it announced, which are not records, and a record already on its way into the upload FIFO when the read pointer passes it can reach the host | The host procedure discards them at its next status read or `TRACE_REWIND` |
| The write-pointer publication counter of the trace path is not cleared by a core reset | It changes one bit per cycle, so the core copy is valid from its first sample, and clearing it would make `TRACE_WRITE_POINTER` lag by up to 42 ms |
| `trace_publish_after_write` and `trace_rp_write_passes_read` are not run at the pins | The HyperRAM model cannot delay a write completion or hold a read, and the slot is refilled only after a ring wrap. The trace path unit bench and the trace ring model cover both rules |
| The ring comparison does not count records that the host never read | `tb/trace_check.py` takes unread positions for deliberate skips. Only `trace_rp_write_meets_core_reset` counts the positions missing from the host's valid records |
| The core reset sweep across a read-pointer write runs with capture stopped | A core reset clears `TRACE_CONTROL` and the channels, which the model does not follow, so the loss of records in the record FIFO at a core reset is not exercised, and the sweep uses one reset length and one clock phase |
| Some routed checks name synthesized nets | The crossing clear bounds and the pad reset of the I/O register check use names of the routed netlist. A change that renames one makes `make pnr` fail until the check's table is brought up to date |
| The use of each unit comes from a synthesis with the hierarchy kept | It is 3% above the flattened synthesis, because nothing is optimised across instance boundaries, so each unit's figure is an upper bound. The hierarchy comes from `read_slang --keep-hierarchy`, which Yosys marks experimental, and the netlist is not placed |
| Some cases compare no ring or leave a channel out | `host_frames`, `reg_error_responses` and `reg_power_on_heartbeat` play nothing, and in three USB loss cases channel 3 has software triggers that the model does not know |
| The window status timing is not checked cycle by cycle, and a window starts at the event cycle while the samples of that boundary leave the interpolator a fixed latency later | The cases poll for done. The offset follows from the specification's definition and is not a fault |
| The trace path out of context uses the heap placer | The static placer left one DP16KD overlapping in 5 of 16 runs of the unit alone. The full design uses the static placer |
| The `corrected` and `uncorrectable` channel outputs are one pulse per cycle | A boundary cycle with two errored words sends the second pulse a few cycles late through a backlog, so the counters are exact but can lag |
| STOP is not in the bit-exact model | It is checked by the channel unit bench and by the testbench's two-run case `software_trigger_stop` |
| The second trigger condition and the 280-entry table are linted and synthesized but not simulated | The later netlist drop is not built |
| The trace-ring model checks timestamp dating only on a two-slot ring, its three-slot liveness proof did not finish, and it has no core reset | The state space grows past the five-minute limit. The register model abstracts the time-out, release count and synchronizer depth |
| The testbench forces reset nets, the subsystem's acknowledge and the HyperRAM clocks of the top level | The pins cannot reset one domain alone, except the USB domain through a stopped bridge clock, and cannot stall a subsystem or the memory |
| The hold check reads the absence of nextpnr's violation line as a pass | It has been seen failing on a spoiled log, never on a real violation |
| The model, its hand-worked tests and the trace comparison come from one reading of the specification | A misreading common to them would not be caught, although the RTL was written separately |
| The toggle crossing of the trace registers repeats the logic of the register crossing | Both were written and verified separately. Sharing one module is left for a later release |

The skew between the clears of the two ends of every paired crossing is bounded in the routed delays by `scripts/check_shell_timing.py`, as `runs/crossing_resets.md` records.
