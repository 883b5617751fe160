# holm-awg

holm-awg is an FPGA prototype of a four-channel arbitrary-waveform-generator
ASIC subsystem. Each channel plays segments from SECDED-protected waveform
memory under a 280-entry sequence table with two trigger conditions, splices
segments of any length from 64 samples seamlessly at any lane offset, and
interpolates the 160 MS/s stream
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
| A C compiler, pkg-config and libftdi1 1.5 (`libftdi1-dev`) | C library and its tests |
| rumur | Protocol models (`make model` and `make release`, outside CI) |

## Running the checks

`make test` is the CI test command. It starts four long checks in the
background: the flow chain (the flow-settings check, synthesis, the LPF check
and packing, in that order), the testbench short run, the co-simulation of
the host library against `awg_top` (`tests/cosim`, described in
`doc/cosim.rst`) and the unit benches (side by side). Meanwhile it runs the
file-list check, lint of the silicon and FPGA file sets, the generated-file
check (which also compares the register description with the interface
specification and compiles the C header), the flow checks' self-tests, the
utilization self-test, the DAC path bench, the model's unit tests, and the
host library's unit tests and planted-fault check, and the C library's
build, unit tests and planted-fault check. The planted-fault check of
the design starts when the short run has ended. The co-simulation builds its
harness once and then runs in four pytest processes, which claim its tests in
turn, and tests that share a module fixture run in one process. Each check
prints its time in seconds, and the run ends with a table of those times and
one line such as `41 passed, 3 failed`, which sums every check. The command
exits non-zero if any check failed. `.ci/run` installs the Python packages,
checks the tools and then calls `make test`. In a clean clone of `dec8c4e` it passed 1001 of 1001 checks and `make test` took 591 s, and in one of `7fe27a6` 1001 of 1001 in 673 s (`runs/ci_time.md`).

```sh
make test
```

## Registers, host library and bench program

`doc/registers.toml` describes every register and field of the subsystem,
channel, shell, trace and window blocks. `scripts/gen_registers.py` generates
from it the C header for firmware, `host/include/holm_awg_registers.h`, and
the Python constants that the testbench and the host library import,
`host/holm_awg/registers.py`. `scripts/check_registers.py` fails when the
description and the register tables of the interface specification
disagree, and the generated-file check fails when a generated file is stale.

The host library in `host/holm_awg` drives the prototype through the USB
FIFO bridge: frames, registers, channel memories, COMMIT, playback and
triggers, trace drain into the model's event list format, window capture,
status decoding and the host procedures after an unplug and for the read
capture retrain. The bench program `python3 -m holm_awg` (with `host` on
`PYTHONPATH`) runs a sequence description file against either transport.
`doc/host_guide.rst` is its user guide. Its `selftest` command checks a new
board step by step (link, clocks, read capture training, channel memories,
DAC test patterns and a short playback), as `doc/selftest.rst` describes; it
has been run against the simulation only. Its `check` command plays a
sequence file, drains the trace and reads windows around the splices, and
compares them with the bit-exact model, as `doc/splice_check.rst` describes;
it has been run against the simulation only. The simulation transport runs
`awg_top` in Verilator with the testbench's bridge, HyperRAM and DAC board
models, and the co-simulation tests in `tests/cosim` run the library against
it and compare with the bit-exact model. The device transport
(`host/holm_awg/device.py`, on pyftdi, for channel A of an FT232H or
FT2232H in synchronous 245 FIFO mode) cannot be run without a board and has
not been run on one. It is tested only against a fake of pyftdi's `Ftdi`
class.

The C library in `host/c` gives firmware and driver teams the same
operations in C11, in two layers. The subsystem layer (`holm_awg.h`,
`host/c/src/awg.c`) loads memories and tables, runs COMMIT, playback and
triggers, decodes status and captures windows through two register access
functions that firmware supplies on silicon. The prototype layer
(`holm_awg_proto.h`) supplies them over the USB FIFO frames with the resend
rules, and adds the trace reader with its eye check, the retrain and unplug
procedures and the event list, over a device back end (libftdi1), a
simulation back end (the co-simulation harness) and a fake board for unit
tests. `make clib` builds it and its example into `build/c`, and
`doc/c_library.rst` is its user guide. `make test` builds it, runs its unit
tests under AddressSanitizer and UndefinedBehaviorSanitizer, checks that its
planted faults are caught and runs it against `awg_top` in co-simulation. It
needs the development files of libftdi1 (`apt-get install libftdi1-dev`),
which `.ci/run` installs.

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
| `make release` | Every full-size result from a clean clone of the committed tree, four seeds side by side, records in `runs/`. It first checks the tools and the Python packages that its steps use with `scripts/check_tools.sh release`, the list that `.ci/run` checks plus rumur and gcc, installs rumur with apt-get when it runs as root, and fails naming any that is missing. It then runs `make model`, and its protocol models step fails unless both models pass and every fault switch declared in `formal/` is caught within the time limit |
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

`tests/faults_caught.csv`, which `python3 scripts/faults.py check --record`
writes, gives the check and the short-run case that last caught each fault.
The fault check runs that check first and that case on its own before the
rest of the short run, so a copy whose fault the case still catches runs one
case. If the case no longer catches the fault, the rest of the short run
follows in full. A short run that ends without its closing line, or whose
only failures are cases past the wall-clock limit, is undecided and never a
catch.

Faults 9, 10, 13, 16 and 17 (in the sequencer and the register file), 11 (in
`trace_capture`) and 12 (in the write-pointer crossing of the trace path) are
caught only by the testbench short run. Fault 9 was equivalent while the top
level built one trigger condition and is live since it builds two. Faults 14
to 17 were drawn on the lines that the second condition added or rewrote
(`faults.py draw --changed-since`). Fault 14 is equivalent, because the
narrower cast still holds the minimum holdoff of 16, and stays listed.

Faults 18 to 25 were drawn on the lines changed since `ba18837` in the read
capture training and retrain (`hram_controller`), the ring's retrain pulse
(`trace_ring`), the shared toggle crossing and trace control. Faults 19 and
21 sit in the retrain's control logic and are caught only by the retrain
cases of the short run, 18 by its first cases. Faults 20, 22 and 25 widen a
signal or a constant that still holds the same values, so only the width
warnings of the lint catch them, and no simulation can. Fault 23 is listed as
equivalent by a cycle-by-cycle argument and a short run that passes with it,
not by a proof, and fault 24 was removed because it does not build.
Faults 26 to 28 were drawn on the lines changed since `3b36579` in
`trace_path` and `trace_ring`, the record FIFO's level. Fault 28 swaps the
arms of the partial burst count and is caught by the short run, and 26 and 27
change a width, which the lint catches. A check
that runs past its time limit on a copy counts as undecided, which fails the
row, never as a catch. The copies are made under `build/faults/`, or
`$FAULTS_BUILD` when it is set, and each builds into its own folder.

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
| Interface budgets | holm-awg specification, Host port, Timing at 60 MHz; Budgets, HyperRAM timing; FPGA shell, DAC lane timing budget and Routed delays of the start-up | The routed legs that nextpnr reports, bounded on every run by `scripts/usb_route_delays.py`, `scripts/check_hram_timing.py` and `scripts/check_shell_timing.py`. The figures of the bridge chip, the memory and the DAC board are assumed. Of the device's own figures, the documents that could be read give none for speed grade 8, so the pad and delay-cell figures are the Trellis database's or assumed, each marked in its budget (`runs/device_figures.md`) |

## Status

The figures of this section and of the table below come from one run of
`make release` on a clean clone of commit `347d161`, whose records are in
`runs/release_347d161ce1/` (summary, notes with the before-and-after
crossing table against release 1.5, timing and utilization of each seed,
rates, drain rate and coverage), unless a row says otherwise. That commit is
release 1.5 (`f57205d`) with the routed bound of the register crossing
between `usb_clock` and `clk_core` added to the shell check, and no RTL,
constraint or flow setting changed, so its netlist and routes are those of
release 1.5. The commits after it change documents and run records, except
`49e9063`, which adds the testbench case `host_burst_rate`, `eeaaacd`, which
shares its expectation reading and checks with `expect_burst`, and `7fe27a6`,
which takes its masks from the register walk's rule, so that it also checks
reserved bits. The case passed in the short set of `make test` after each. The run took 62 min 2 s. On seeds 1 to 4 it
meets every clock with no hold violation and every routed check (31 of 31
shell bounds, 16 of 16 HyperRAM, 44 of 44 I/O registers, TXE# legs 1.160 to
3.395 ns). The protocol models pass with all
24 fault switches caught, the full-length run passed 115 of 115, line
coverage is 99.3%, the four-state run found no unknown output, the training
sweep passed 106 of 106, the netlist smoke test 11 of 11, the co-simulation
at full length 97 of 97, and the trace drains through the host library with
an eye check at the worst record rate in the middle of play and nothing
dropped.

Release 1.5 holds a read capture retrain in the trace ring until the record
FIFO is down to 720 records, so that retrains at any spacing drop nothing
while the ring has 3,160 free slots, and shows the hold in `HRAM_CAPTURE`
bit 25. After a failed training the ring goes on writing records and keeps
16 slots free for the next retrain. The trace model carries the hold and was
run before the RTL. The host library no longer spaces its retrains, its eye
check margin and the self-test's rules are derived at the shortest covered
delay step, and the simulated eye can drift continuously. A C library for
firmware and driver teams (`host/c`, `doc/c_library.rst`) is tested against
a fake board and in co-simulation. Faults 29 to 31 were drawn on the changed
RTL. `doc/pins.csv` and the LPF are unchanged, and `doc/clocks.csv` differs
only in the description of the two phase-check sampler phases. Release 1.5 is
commit `f57205d` (`runs/release_f57205d541/`), release 1.4
is commit `790cde8` (`runs/release_790cde87b9/`), release 1.3 commit
`3b36579` (`runs/release_3b36579e70/`), release 1.2 commit `ee78713`
(`runs/release_ee787137c2/`), release 1.1 commit `ba18837`
(`runs/release_ba18837717/`) and release 1.0 commit `ed588b7`
(`runs/release_ed588b7879/`).

| Requirement | Status | Record |
|---|---|---|
| Every clock met, hold too, on the committed seed and on one of three others | Met on seeds 1 to 4: `clk_core` 66.02 to 68.31 MHz against 40, `clk_hram` 125.77 to 135.12 MHz against 100, `clk_word` 209.64 to 269.83 MHz against 80, `usb_clock` 89.58 to 104.08 MHz against 60, and the RWDS capture clock and `clk_hram_90` above 245 MHz against 100. nextpnr reports no hold violation | `runs/release_347d161ce1/` |
| The later drop closes on the same pins and clocks | `doc/pins.csv` and the LPF are those of release 1.0 byte for byte, and `doc/clocks.csv` differs from it only in the description of the two phase-check sampler phases (4.75 and 5.75 VCO periods after `clk_core`, as the PLL settings always gave). Every clock, hold and routed check is met on the four seeds | `runs/release_347d161ce1/summary.md` |
| The sequencers grow by at most a tenth | 8,643 LUT, 5,660 FF and 8 EBR for the four sequencers with COMMIT and the table decoders in the release run, against the limit of 10,474 LUT (a tenth above the 9,522 LUT of release 1.0). The comparison with release 1.0 and the figure with its COMMIT engine (9,871 LUT) are from the record of that change, which the release run does not make | `runs/release_347d161ce1/utilization.md`, `runs/sequencer_growth.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | All 31 bounds of the shell check met on seeds 1 to 4, each of the 12 Gray bits of the record FIFO's two pointers and the skew between the clears of the two ends of every paired crossing included (worst 7.79 ns against 10 ns, an upper bound), and all 16 of the HyperRAM check. The register crossing is bounded in both directions, 1.79 to 2.97 ns from `usb_clock` to `clk_core` against 16.7 ns and 3.20 to 3.86 ns back against 25 ns, with each bit of the dropped-frame Gray count at 0.78 to 1.39 ns. The word-toggle route to the phase samplers has the least margin, 0.71 to 0.99 ns against 1.04 ns. The notes compare every bound with release 1.5 | `runs/release_347d161ce1/notes.md`, `runs/crossing_resets.md` |
| Every port has its pin and I/O standard, and the pad registers that the budgets assume | The LPF check passes on 53 port bits in 5 banks. The I/O register check passes 44 of 44 pins on every seed: every USB pin register in its pad, RXF# and the data inputs behind 127 delay steps and TXE# behind the 59-step zero-hold delay (`runs/host_input_delay.md`), the 19 DAC outputs in `ODDR71B` and the HyperRAM outputs in `ODDRX1F` | `runs/release_347d161ce1/summary.md`, `runs/usb_pins.md` |
| Each external interface has a timing budget with its assumed figures marked | The USB budget holds with the routed TXE# legs (1.160 to 3.395 ns on seeds 1 to 4, bounded by `make pnr`). The HyperRAM read capture trains its DQ delay and covers an insertion delay of the RWDS clock from -0.077 to 0.009 ns up to 3.591 to 3.641 ns at the nominal step on seeds 1 to 4, against the assumed 1.0 to 2.5 ns. The device and board figures remain assumed | Host port and Budgets chapters of the specification, `runs/release_347d161ce1/summary.md`, `runs/hram_training.md` |
| Each unit alone, a third faster than its clock | Not made by the release run; the figures come from the out-of-context runs that each record names. Channel with two conditions and 280 entries 76.24 to 81.24 MHz on seeds 1 to 4 (release 1.0 RTL 72.70 to 75.02 MHz), trace capture 119.30 to 129.22 MHz, interpolator 163.0 MHz, shell registers with the window buffer 85.8 MHz, all against 53.3 MHz, and the trace path with the held retrain 149.63 to 159.11 MHz on `clk_hram` against 133.3 MHz (heap placer, seeds 1 to 4 on the RTL of `3f30a19`). The HyperRAM controller with its training, placed alone on its own pins on commit `0671608`, reaches 160.38 to 172.12 MHz against 133.3 MHz. The host port figure (161 MHz on `usb_clock`, 214 MHz on `clk_core`) is from before the pad registers, which nextpnr does not place out of context | `runs/channel_ooc.md`, `runs/interpolator_ooc.md`, `runs/trace_capture_ooc.md`, `runs/window_ooc.md`, `runs/trace_path_ooc.md`, `runs/hram_training.md`, `runs/host_ooc.md` |
| LUT, EBR and multiplier use | 31,376 LUT (TRELLIS_COMB), 23,740 FF, 127 DP16KD, 112 MULT18X18D and 53 I/O after packing. The requirements estimate 45,100 LUTs and 138 block RAMs. By unit, from the synthesis with the hierarchy kept (30,356 LUT, 23,829 FF): the sequencer and the USB bridge with the register file lie above their estimates, the funnel, waveform SRAM, DAC bridge and HyperRAM controller far below. The design is neither padded nor cut to meet them | `runs/release_347d161ce1/summary.md`, `runs/release_347d161ce1/utilization.md` |
| Image rejection of at least 60 dB and ripple of at most 0.05 dB | 72.47 dB and 0.0041 dB on the bit-exact datapath. Not made by the release run; the model and the filter are unchanged since that record | `runs/filter_response.md` |
| Stitched output equal to the model, sample for sample | Met on every case of the full-length run (115 of 115) and of the short set, on all four channels and at the DAC pins, with both trigger conditions at every lane offset and length residue, every pairing of their modes in one cycle and entries 256 to 279. The splice check of the bench program compares the windows around every boundary with the model in co-simulation | `runs/release_347d161ce1/summary.md`, `doc/testplan.rst` |
| Trace records equal to the model's event list | Met in every case that plays, the trigger condition of every start, jump and branch included, with the ring drained over the USB pins through the trained read capture, the model's read data eye on, and in the full-length ring-full cases. Retrains at the worst legal rate drop nothing, back to back and right after a failed training too (`trace_retrain_back_to_back`, `trace_retrain_after_failure`), and host library drains whose eye moves in steps or drifts continuously equal the model, where the same drains with the check off do not. The C library's event list equals the Python library's byte for byte | `runs/release_347d161ce1/summary.md`, `doc/testplan.rst` |
| Fixed trigger latency, identical on all channels | Measured on all four channels at the seven start phases for both conditions (`latency_condition_1_d0` to `_d6` with the latency of condition 0), 14 latency cases of the full-length run | `runs/release_347d161ce1/summary.md`, `doc/testplan.rst` |
| 320 MS/s per channel at the DAC pins, trace writes at the worst legal case and at minimum segments with the 40 MB/s upload, HyperRAM throughput | 320.0 MS/s per DAC, 75.16 and 40.12 MB/s of trace writes, 115.96 MB/s of HyperRAM load against 140 MB/s usable, 165.67 MB/s while CS# is low | `runs/release_347d161ce1/rates.txt`, `runs/rates.md` |
| Testbench line coverage of 90% | 99.3% of Verilator's RTL line points (2,370 of 2,386) over the 99 runs of the short set, with every line of the sequencer and COMMIT hit. `hram_controller` is at 96.3% (262 of 272) as in release 1.3, against 88.3% in release 1.1 and 90.1% in release 1.2. Its 10 missed points are the body of `pattern_record`, which Verilator never counts, and two `default` branches that cannot be reached. The coverage report fails below 90% | `runs/release_347d161ce1/coverage.txt` |
| Four-state run after reset | No unknown control output in 20,000 samples after reset (Icarus) | `runs/release_347d161ce1/summary.md` |
| Netlist smoke test | Passes 11 of 11: `loops_65_66_67` at the DAC pins with a planted wrong sample caught, `trace_start_extension` with its ring drained over the USB pins and equal to the RTL run, and `conditions_same_cycle` with its ring equal to the RTL run and decoded equal to the hand-worked events, a planted wrong record and a flipped condition bit caught | `runs/release_347d161ce1/summary.md` |
| Bitstream packs | ecppack wrote the bitstream of every routed seed | `runs/release_347d161ce1/summary.md` |
| Protocol models | Both pass in the release run (`reg_crossing` 854,224 states, `trace_ring` 10,078,085 and `trace_ring_dating` 17,380,703), and all 24 fault switches are caught, the access time-out, the shell's fence and the three of the retrain hold included. The training sweep of the read capture and the trigger conditions are not in them | `runs/release_347d161ce1/summary.md`, Protocol chapter of the specification |
| `make release` from a clean checkout | Every step passes on `347d161` in one run of 62 min 2 s | `runs/release_347d161ce1/` |

### Open

The design is complete for this release. What remains open is listed below:
the figures that only a board or a data sheet can give (the CLKDIVF
insertion delay, the behaviour and step of the delay cells, the ODDRX1F
latency and the pad figures of every interface), the run of the device
transport on a board, and the cases that the pins cannot provoke.

### Known issues

| Issue | Reason |
|---|---|
| The release 1.0 figures of seed 3 come from a placement that nextpnr's threaded density step can give or not | The static placer could read a shared table before another thread had filled it, so seed 3 of `ed588b7` gave 60.01 MHz on `clk_core` in the release run and 66.44 MHz in every other run (`runs/seed_repeatability.md`). Every nextpnr run of the flow now uses one thread and the flow check requires it, so this holds for runs before that change only |
| The trace ring model has the read capture training as one pass-or-fail step, a one-slot pattern, a training count modulo 2 and no core reset | The state space at the smallest size. The training reads are covered by the HyperRAM unit benches. `make model` runs outside CI |
| The netlist smoke test runs few cases with zero delay | The netlist simulation uses primitive models written for the configurations the netlist uses. The DP16KD model returns the old data for a same-address read and write on one edge, which the device does not promise |
| The word-clock phase check window and its routed sampler delay are only simulated and timed | No document read gives the insertion delay of the edge clock or of the `CLKDIVF` path. The pages of the high-speed I/O technical note that could be read give only the `ALIGNWD` rotation, and no copy of the family data sheet was found. The Trellis database has no entry for these cells, nextpnr gives them no delay, and there has been no board run. The `ALIGNWD` pulse width and sampling clock are modelled on the vendor's alignment logic (`runs/device_figures.md`) |
| The read capture training rests on an assumed behaviour and step of `DELAYF` | No document read gives the step of `DELAYF`, how it moves, or how it takes LOADN and MOVE, which nextpnr times against `clk_hram_90` with a fixed 0.10 ns setup. Only the range of 0 to 127 steps is known, from the 7-bit setting in the Trellis database. The check covers 30% of step error either way. A cell that stepped on every clock edge while MOVE is high would take two or more steps per move and void the covered ranges |
| The host library's eye check rests on assumed figures and an assumed kind of drift | The design does not retrain on its own. The library retrains before it acknowledges each batch of 262,144 records and reads a batch again when its setting has left the new passing run by the 12-step margin, which keeps the 0.15 ns that the budget gives to duty-cycle distortion and jitter at the shortest covered step of 17.5 ps (0.39 ns at 32.5 ps). The rule needs the eye to move monotonically between two trainings. The check was run with a linear drift of 1 to 144 times the 7.2 ps per ms that the budget allows, and with steps between reads, in co-simulation only. Under a constant drift it either keeps every batch or reads every batch again, and no run read a batch again at up to 144 times. Records pending at a `clk_hram` reset are discarded and counted (`reader.lost`), not kept, because a trace read cut by the reset can leave words that are not records among them, and the count can overstate the loss by up to one batch (R118). On a full ring each check releases 16 records without a check, counted and indexed in `reader.unchecked_ranges` |
| The latencies of the real `ODDRX1F` and `ODDR71B` cells are not known from a document read | The PHY works for 0, 1 and 2 extra cycles of the model, the same in every cell. A different latency on the `clk_hram_90` cells than on the `clk_hram` cells is not covered. The DAC latency of 27u (48.214 ns) is that of the `ODDR71B` model and can differ on the board by whole bit periods, the same on every lane |
| Host FIFO and HyperRAM pin timing are paper budgets | The bridge chip and memory figures are assumed, nextpnr gives neither pad nor clock insertion delays, so only the fabric legs of TXE# and of the HyperRAM PHY are measured, and slew rate and drive strength are left at their defaults. No document read gives the FPGA pin figures. With the Trellis legs, the clock insertion that the assumed 2.7 ns input hold implies gives up to 6.574 ns of clock-to-out, which leaves 1.096 ns of setup at the bridge |
| The DAC lane eye rests on assumed skew and jitter figures | No document read gives the `ODDR71B` lane skew, the skew between the bank 6 and 7 edge clocks, the PLL jitter or the package skew (`runs/device_figures.md`) |
| The step of the PIO input delay is not known from a document read here | RXF# and the data inputs take 127 steps and TXE# 59, which keep positive setup and hold for any step from 17.5 ps (25 ps less 30%) to 45.8 ps (59 steps removing the assumed 2.7 ns of hold). The least margin is 0.223 ns of hold at 17.5 ps, and a step above 72.6 ps would fail setup. The TXE# legs are bounded to 0.9675 to 6.517 ns, and the shortest leg of release 1.1 was 1.161 ns. A data sheet of the device or a board measurement must give the step (`runs/host_input_delay.md`) |
| With the bridge clock stopped during a write, WR# stays low and the data bus stays driven | Until the supervisor declares the loss after 1.6 us, as before the pad registers. A bridge that loses power meanwhile is driven |
| `scripts/shell_pnr.sh` (the shell placed with a stand-in subsystem) was not run after the pad registers | It now reads the declarations of the pad cells, and its stand-in has the parameters and the `event_condition` port of the subsystem, so that it elaborates the design (checked with Yosys on the stand-in file set, not placed). The full design is routed by `make pnr` |
| The host port and the HyperRAM controller have no out-of-context figure for their pad cells | nextpnr does not place a pad register or delay cell away from a pin out of context. The host port figure of `runs/host_ooc.md` is from before the pad registers, the HyperRAM controller was placed alone on its own pins instead (`runs/hram_training.md`), and both are timed in the full design |
| The equivalence proof of the USB pad registers with a free asynchronous reset takes about 66 s and is not in `make test` | `make test` runs the proof with the reset sampled at clock edges and both planted faults. Neither proof says anything about pin timing |
| CS# rests on its pull-up while the `clk_hram` domain is in reset | The controller releases the pin. The rise time of the pull-up is not known and not modelled |
| The HyperRAM device model comes from the data sheet of a 256 Mbit part | The 64 Mbit part's ID and CR1 values are not from a document read here, and the model clears its array on a reset, as that data sheet says |
| A record of an event within six core cycles of a `clk_hram` reset can be lost without a count | The writer learns of the clear through a `clk_core` flop, so that no logic of `trace_capture` sees a change between its edges. The ring reset status reports the loss |
| A trace read response that is running when the `clk_hram` domain resets sends the words it announced, which are not records, and a record already on its way into the upload FIFO when the read pointer passes it can reach the host | The host procedure discards them at its next status read or `TRACE_REWIND` |
| The write-pointer publication counter of the trace path is not cleared by a core reset | It changes one bit per cycle, so the core copy is valid from its first sample, and clearing it would make `TRACE_WRITE_POINTER` lag by up to 42 ms |
| `trace_publish_after_write` and `trace_rp_write_passes_read` are not run at the pins | The HyperRAM model cannot delay a write completion or hold a read, and the slot is refilled only after a ring wrap. The trace path unit bench and the trace ring model cover both rules |
| The training tests and the read data eye come from one reading of the budget's window, and no case counts the records dropped after a failed training | A misreading common to the RTL, the model's eye and the predictions would not be caught. The whole training sweep of the unit bench runs in the release, a few of its points in CI |
| The ring comparison does not count records that the host never read | `tb/trace_check.py` takes unread positions for deliberate skips. Only `trace_rp_write_meets_core_reset` counts the positions missing from the host's valid records |
| The core reset sweep across a read-pointer write runs with capture stopped | A core reset clears `TRACE_CONTROL` and the channels, which the model does not follow, so the loss of records in the record FIFO at a core reset is not exercised, and the sweep uses one reset length and one clock phase |
| Some routed checks name synthesized nets | The crossing clear bounds and the pad reset of the I/O register check use names of the routed netlist. A change that renames one makes `make pnr` fail until the check's table is brought up to date |
| The use of each unit comes from a synthesis with the hierarchy kept | It is 3% above the flattened synthesis, because nothing is optimised across instance boundaries, so each unit's figure is an upper bound. The hierarchy comes from `read_slang --keep-hierarchy`, which Yosys marks experimental, and the netlist is not placed |
| Some cases compare no ring or leave a channel out | `host_frames`, `reg_error_responses` and `reg_power_on_heartbeat` play nothing, and in three USB loss cases channel 3 has software triggers that the model does not know |
| The window status timing is not checked cycle by cycle, and a window starts at the event cycle while the samples of that boundary leave the interpolator a fixed latency later | The cases poll for done. The offset follows from the specification's definition and is not a fault |
| The trace path out of context uses the heap placer | The static placer left one DP16KD overlapping in 5 of 16 runs of the unit alone. The full design uses the static placer |
| The `corrected` and `uncorrectable` channel outputs are one pulse per cycle | A boundary cycle with two errored words sends the second pulse a few cycles late through a backlog, so the counters are exact but can lag |
| STOP is not in the bit-exact model | It is checked by the channel unit bench and by the testbench's two-run case `software_trigger_stop` |
| A boundary record exactly 2^41 core cycles (15.3 hours) after a channel's last stored record gets no extension and is dated 2^41 cycles early | The writer compares timestamp bits 40:12, which wrap to the same value. The model does the same, and a host that reads the ring less often than every 15 hours cannot tell the wrap |
| Merging the jump and branch hits of the two trigger conditions adds one LUT level to the decision | The sequencer alone reaches 123.1 to 140.8 MHz over eight seeds against 120.4 to 135.9 MHz before, and its worst path has 9 levels against 8. The channel's worst path is still the table read into COMMIT |
| The trace-ring model checks timestamp dating only on a two-slot ring with no liveness property, its three-slot liveness proof did not finish, and it has no core reset | The state space grows past the five-minute limit. With the retrain hold the dating configuration reached 17.4 million states, so only the ring configuration proves that the host can always catch up. The model bounds the records of a retrain's pause by one and leaves out the lag of the FIFO level and bit 25 of `HRAM_CAPTURE`. The register model abstracts the time-out, release count and synchronizer depth |
| The testbench forces reset nets, the subsystem's acknowledge and the HyperRAM clocks of the top level | The pins cannot reset one domain alone, except the USB domain through a stopped bridge clock, and cannot stall a subsystem or the memory |
| Hold is judged by nextpnr's violation paths, not by a worst slack per clock | nextpnr 0.11.1 lists hold paths, with their slack, only when the slack is negative, its `timing_result` in the Python API gives only `clock_fmax`, and its JSON report gives arrival times at data pins but no clock arrival at the capturing register, so no positive worst hold slack can be read. The flow report reads the slack of every listed path, and a flow self-test shows both nextpnr and the report failing on a real planted violation of about -4 ns |
| The model, its hand-worked tests and the trace comparison come from one reading of the specification | A misreading common to them would not be caught, although the RTL was written separately. For 13 cases of the trigger conditions the case generator writes its own event list from the playback rules, which the runner compares with both the model and the RTL's ports, but cases with injected errors and the two-run case have no such list |
| The hold of COMMIT by a memory write accepted during it is not seen at the pins | `commit_register_accesses` passes with the hold removed from a copy of the RTL. `holdoff_across_core_reset` ends a window thousands of cycles old, because COMMIT must pass again after the reset, and only idle channels can be stopped in `trigger_stopped_channel` |
| Two retrain rules of the ring are not caught at the pins | A ring that does not mask done and failed while its training flag is set, and one that requests bursts while training, pass every retrain case, because a read from the pins arrives after the controller has cleared the bits and the controller ignores requests until ready. The trace model covers the mask (`FAULT_STATUS_LATE`) |
| Parts of the retrain procedure are not run at the pins, and the read time-out cases look inside `awg_top` | The stop after three failed retrains and the re-poll after a `ring_reset` seen in step 3 are unit-tested in the host library against a fake ring only, and `trace_retrain_core_reset` compares no ring, because the record FIFO is cleared without a count. `trace_retrain_read_timeout` and `trace_upload_read_timeout` withhold RWDS through the HyperRAM model and read signals inside the top level, so they cannot run on the netlist. The protocols chapter makes the host's status read before a read-pointer write optional, yet without it a read-pointer write accepts the all-ones words of a timed-out read, which only the trace chapter's rule on bit 30 excludes. The library always reads the status first, but on a time-out it discards every record not yet validated, including those whose read-pointer write was made and not answered, which is not tested |
| The full-ring retrain cases run only in the full run | `trace_retrain_room_limit`, `trace_retrain_refused_refill` and `trace_retrain_refused_not_reset` fill 2,097,152 records and took 1,322 to 1,341 s each side by side in the release 1.4 run, against 2,425 s in the release 1.2 record, since the PLL model wakes only at output changes and the model step gets only the triggers inside its run |
| The retrain rests on measured training times from one bench that is not kept | The retrain times of the trace chapter (5,640 to 6,036 cycles) come from a bench of `trace_path`, the controller and the HyperRAM model that is not in the project. The 6,700-cycle limit of the training bench and the top-level cases bound them |
| A retrain on a ring within 3,160 slots of full can drop records, and retrains without reads between them keep the upload stopped | The ring holds an accepted retrain until its record FIFO is down to 720 records, so retrains at any spacing drop nothing while 3,160 slots are free. Nearer to a full ring the hold ends on the full ring, and the training drops what the FIFO cannot take, counted in `TRACE_DROPPED`. The hold writes whole bursts only, so two retrains without a read between them stop the upload for up to 309 us, and each further one adds about 161 us. The rule that the ring ignore `HRAM_RETRAIN` while `ring_reset` is set was not taken, because with the hold a retrain that a resent write starts after a `clk_hram` reset costs upload time only. The late answer of a timed-out access that meets an `HRAM_RETRAIN` write is unit-tested in the host library only, because the co-simulation harness cannot stall `clk_hram`. The 16 slots that the ring keeps free after a failed training, so that the next retrain is not refused for room, are checked by the trace model only, because no case fills the ring after a failure at the pins |
| A check in the middle of play costs upload time | Each eye check is a retrain, which stops the upload for up to 154 us. In the release drain step, one check in 3 ms of play at the worst rate lowers the rate while playing from 39.02 MB/s (release 1.3, no check) to 37.30 MB/s through the 40 MB/s bridge (`runs/release_347d161ce1/drain_rate.md`). With the default batch of 262,144 records the checks come every 26 ms at 40 MB/s |
| The host library leaves some outcomes to its caller | A write whose response was lost can be made twice, which `commit()` handles and `run()` and the other commands leave as a `REFUSED` for the caller. A `RUN` or `SYNC_RUN` made twice after a short sequence has ended arms the channel again, and a `SYNC_TRIGGER` made twice is two triggers (the C library reports a repeated `RUN` as `AWG_REPEATED`, but not a repeated trigger). The poll limits of `commit()` and of the window wait count the waits between polls, not the time of the reads, so they wait longer than their figure on a slow link. The event decoder takes only a step from the upper to the lower half of the 41-bit range as a wrap, so after a capture restart older records still in the ring give events with earlier cycles. `drain` stops only once the write pointer stays at the host's position, so a sequence without an end needs STOP or a record limit first. No test raises a transport error in mid-exchange. The program's `--sim-binary` takes an absolute path only, because the simulator starts in its run folder |
| The C library's device back end has not been run on a board | It is built in CI against libftdi1 and tested only against a fake of the 13 libftdi1 calls that it makes. It resets the chip and sets the reset bit mode before the synchronous FIFO mode, which the Python device transport does not do |
| The C library is tested in co-simulation on fewer procedures than the Python library | Its co-simulation tests play, drain at the worst rate with an eye check in play, read windows and recover from an unplug. Its retrain across a `clk_hram` or `clk_core` reset, a failed training and a full 280-entry table load are tested only against its fake board, whose hold lasts a set time rather than following the record FIFO. The subsystem layer bounds its polls by read counts, because the register access interface has no clock, and it writes each table word and waveform word as its own access, so a full table costs 560 frames a channel on the prototype. The simulation back end waits up to 30 s for the simulator to leave after `finish` |
| The co-simulation harness reaches inside `awg_top` and takes some figures from the specification | It reads the core clock, the core bus and the USB data release of the top level directly, so it cannot run on a netlist, and it takes the trace start cycle from its core bus log and the DAC and interpolator latencies from the specification. The playback tests use pin triggers only, and the splice check and self-test tests software triggers as well. Events and samples after the model's last cycle are not compared, and `make test` reads 512 of the 2,048 window entries (`make release` reads all) |
| The co-simulation unplug drops the bridge's buffered bytes | So the library's flush of stale bytes is never exercised, and a clock stop that keeps the buffers was not run. The simulation transport ends a receive at an unplug and raises `TransportError`, which a board's transport may do differently. |
| The port equivalence of `host_crossing` with its version before `toggle_crossing` is proved only with the access time-out cut to 4 cycles | At 1,024 cycles abc pdr did not finish in 25 minutes. Both crossing proofs (`make -C tb/unit/host crossing_equivalence`, `make -C tb/unit/trace_path equivalence`) take the previous version from commit `4bc0b83` through git, so they fail in a shallow clone, and they are not in `make test` |
| The splice check has been run against the simulation only, and some sequences cannot be checked in full | The device transport has not run on a board, so the window read time, the round trip of a counted window and the time the model takes on 60 ms of play are not known. `playback.json` with the playback test's pin pulses ends incomplete (`goal channel 2 offset 1 residue 1 not covered, window not identified`), because the only boundary of that class comes 2,766 cycles after the channel's start and 16 to 50 cycles after the boundary before it, and `worst_rate.json` is not checkable, because channel 2 plays only a constant segment. That `BOUNDARY_COUNT` and a start-on-event window both count stop events is taken from the RTL, not from the interface specification. A core reset alone cannot be provoked from the library or the simulation controls, so the two tests of R92 use a harness build in which trigger pin 3 holds the lock input of PLL A low. The chapter gives no rule for a host that falls more than one trigger period behind its software trigger schedule, and the code's restart of the schedule is not tested |
| The self-test has been run against the simulation only, and some of its rules rest on assumed figures | The training step's minimum width of 40 steps and margin of 20 hold the allowance of 0.35 ns at the shortest covered step of 17.5 ps, so at 32.5 ps they ask for 1.30 and 0.65 ns and narrow the insertion delays that pass to -0.057 to 3.577 ns, still around the assumed 1.0 to 2.5 ns. A run that reaches setting 0 or 124 has an edge that was not seen, and the step then judges only the margin that it can see. The bit pattern drives every bit line of the block RAMs to both values but not every cell, and two stuck table bits can pass the three table tests or be named as a third bit (69 and 118 of 400 random pairs in a model of the tests). On a board the DAC step checks the register read-back only. The whole self-test of four channels runs only in the release, where the co-simulation process that ran it took 775 s |
| Five planted faults are caught by the lint alone, and one is listed as equivalent by argument | Faults 20, 22, 25, 26 and 27 widen or narrow a signal or constant without changing the values that it carries in any run, so only a width warning tells them from the design. Fault 23 is argued equivalent cycle by cycle and passes one short run, without a proof |
| The PLL model wakes only at output changes | It steps the time through the other half periods with the same rounding, and its edges matched those of the model that woke at every half period in Verilator and Icarus, across a reset, and for 20 ms of co-simulation without a DAC fault. A reset shorter than the gap to the next output change (about 7 ns) would restart it late, which the filtered board reset never gives |
| The protocol models run in series in `make release` | `trace_ring_dating` took 179 s on an idle machine and ran past its 300 s limit once under a load of about 29, so the release runs the models before the routing loads the machine |
| The clear-skew check finds the core release flops of the register and trace crossings by names that synthesis takes from the wires `core_end_rst_n` and `core_end_running`, and the dropped-frame count check finds its four Gray nets by the driver name `host.crossing.usb_drop_gray_TRELLIS_FF_Q` | Renaming any of these wires makes the check fail until its table or name in `scripts/check_shell_timing.py` is updated |
| The record FIFO pointer rows of the shell check count the launch flop's clock-to-output twice | The report's arrival already holds the 0.395 ns, and the check adds it again, so those two rows are 0.395 ns stricter than their bound. They cannot pass a bad run. The dropped-frame count row takes the arrival as it is |
| Most reset values of the register description come from the RTL | The interface specification states reset values only for `ID`, `CONFIG`, `CHANNEL_ENABLE` and two bits of `TRACE_STATUS`, so for the other registers `register_walk` guards the RTL against the description. Volatile fields are masked, write-only registers are never written by it, the memories are read at a few words only, and the reset values are read once after power-up, not after a reset of each domain alone |

The skew between the clears of the two ends of every paired crossing is bounded in the routed delays by `scripts/check_shell_timing.py`, as `runs/crossing_resets.md` records.
