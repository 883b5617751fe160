Top-level test plan
===================

The top-level testbench (``tb/awg_tb.sv``) drives the pins of ``awg_top``
and nothing else. A model of the USB bridge chip carries the register,
trace read and window read frames of a host driver, trigger drivers set the
four trigger pins in mid-cycle of a chosen core cycle, a DAC board model
recovers both DACs from the 19 LVDS lanes, and the HyperRAM device model
(``tb/hyperram_model.sv``) sits on the 13 HyperRAM pins. A case fails when
that model reports an error. Every memory is loaded through the host port, with
the ``TABLE`` and ``WAVE`` windows, ``INJECT``, ``COMMAND`` and
``SYNC_RUN``. The bench compares the ``sample``, ``marker`` and
``event_*`` ports of the ``awg_subsystem`` instance (reached
hierarchically, ``event_condition`` among them) on all four channels, and
the samples and markers at the DAC pins, with the bit-exact model, sample
for sample. Register status and counters are read back through the host
port and compared with the specification.

Each case is a JSON file in ``tests/cases``, written by
``tb/gen_cases.py``. The runner (``tb/run.py``) turns a case into the
model's case file, runs ``python3 -m awg.expect`` and converts its outputs
into expectation files and a stimulus script for the bench. The model
takes only the memories and the taken trigger cycles, so the runner adds
everything else (power-up, loading, COMMIT, RUN, pin settings, host
commands between cycles, clock stops and forced resets) in the stimulus.

Trigger conditions
------------------

Each channel of a case describes both trigger conditions with the keys
below. The runner writes ``TRIGGER`` and ``TRIGGER_1`` of every loaded
channel from them and gives the model the taken-cycle candidates of each
condition, which it judges against the shared holdoff window itself.

.. list-table::
   :header-rows: 1

   * - Key
     - Condition 0
     - Condition 1
     - Default
   * - Source (``none``, ``software``, ``pin0`` to ``pin3``, ``any``, ``none_7``)
     - ``source``
     - ``source_1``
     - ``none``
   * - Holdoff in cycles
     - ``holdoff``
     - ``holdoff_1``
     - 16
   * - Taken cycles of a source without pins
     - ``triggers``
     - ``triggers_1``
     - none

A pin source takes the taken cycles listed for that pin under ``pins`` or
``pin_trains``, and ``any`` takes those of every pin, so a pin edge gives
the same cycle on every channel and condition that selects it. Software
triggers come from ``SYNC_TRIGGER`` writes in a two-run case: bits 3:0 give
condition 0 and bits 7:4 condition 1 of channels 0 to 3, taken in cycle 4
of the recorded write, for every source from 1 to 6. The step
``table_write`` writes entries at any index that the ``TABLE`` window can
address, with the model's payloads below the table depth and a fill
payload above it, and expects a response status.

Two more channel keys describe a channel that is not armed from model cycle
0. ``stopped`` lists stretches of model cycles (first and last) in which the
channel's clock gate is closed, and ``armed_from`` gives the model cycle by
which the case has armed it. The runner drops every candidate in a stopped
stretch, judges the rest against the shared window itself, and gives the
model only the triggers taken from ``armed_from`` on, because a candidate
that an idle channel takes before it has no effect but still opens the
window. The case must close the gate before and open it after each stretch,
and it checks with a ``deadline`` step that RUN has armed the channel before
``armed_from``.

The trigger cases also carry ``spec_events``, the boundary events of each
channel that ``tb/gen_cases.py`` works out from the playback rules of the
specification on its own, without the model (cycle, code, entry, offset and
condition, for tables without errors). The runner compares them with the
model's events and with the events that the bench prints from the
subsystem's ports (``+show_events``), and the case fails on a difference in
either. A difference of the model with a passing port comparison therefore
shows a reading that the RTL and the model share and the specification
does not.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Run
   * - ``bash tb/run.sh``
     - Builds once with Verilator and runs every short case in parallel, with the planted-sample self-test
   * - ``bash tb/run.sh --full``
     - Full-length cases and the release-only sweeps
   * - ``bash tb/run.sh --coverage``
     - The same with a line-coverage build, and the coverage figure
   * - ``bash tb/run.sh --icarus``
     - The four-state run in Icarus Verilog
   * - ``bash tb/run.sh --icarus --plant-unknown``
     - The four-state run with one X planted on ``usb_wr_n``, which must fail
   * - ``bash tb/run.sh --mutant NAME``
     - Builds a copy of the RTL with a fault from ``tb/mutants.py`` and requires its case to fail
   * - ``bash tb/run.sh CASE ...``
     - The named cases only
   * - ``bash tb/run.sh --rtl-root DIR``
     - Takes the RTL, file lists, primitive models and HyperRAM model from another tree, such as an export of a commit
   * - ``python3 tb/trace_check.py --self-test``
     - The ring comparison on the model's own ring and on planted faults, also run by every ``tb/run.sh``
   * - ``python3 tb/gen_cases.py --check``
     - Fails when a committed case differs from its generator

Each case prints its progress and ends with a ``PASS`` or ``FAIL`` line
with its reason. A case that cannot run (a missing file, a model error, a
build failure, a figure the specification does not give, a time-out) fails.
The runner ends with a line ``N passed, N failed`` and exits non-zero on any
failure. Build products and logs are written to ``build/tb`` (or the folder
that ``TB_BUILD`` names), one folder per case, with the stimulus, the
expectations, ``sim.log``, the ring that the host read
(``trace_received.txt``) and the comparison logs ``trace.log`` and
``window.log``.

Every run also plants one wrong sample and one wrong event condition in a
copy of the expectations of ``loops_65_66_67`` and passes only when the
bench reports both (``self_test``). It also runs the ring and window
comparisons on lists written from the model, with triggers of both
conditions, and passes only when they accept the exact list and lists with
dropped boundary records, dropped extensions and a run of drops, and reject
a flipped ECC bit, a flipped condition bit, a ring written with the 13-bit
low timestamp of the first netlist, a record lost without a count, a drop missing
from the counters, a boundary record stored after its dropped extension, a
start one cycle late, a ring restart without extensions, a restart that
keeps the old timestamp, a wrong record after a skipped stretch, a wrong
window sample and a lost window marker (``trace_self_test``).

Trace comparison
----------------

Every case that has a setup step and a finish step compares the trace ring
with the model. At setup the host driver runs step 1 of the host procedure
of the trace ring (``TRACE_REWIND``, ``TRACE_STATUS``, and
``TRACE_STATUS_CLEAR`` while ``ring_reset`` is set) and writes 1 to
``TRACE_CONTROL``. After the finish step's port and DAC checks it writes 0,
waits 20 us for the record FIFO and the ring writer to empty, reads
``TRACE_WRITE_POINTER`` and reads every record up to it with trace read
frames of 255 records, acknowledging them with ``TRACE_READ_POINTER``
writes. It then reads ``TRACE_WRITE_POINTER`` again, which must not have
moved, and the four ``TRACE_DROPPED`` counters. Cases that exercise the
procedure run the same steps themselves (``trace_follow``, ``trace_fetch``,
``trace_validate``, ``trace_ack``, ``trace_resync``, ``trace_skip``) and
keep only the records that step 3 or step 4 of the procedure found valid.

The runner (``tb/trace_check.py``) then runs the model's playback up to the
last captured cycle and passes its events to ``trace_records`` of
``model/awg/trace.py``. Without drops the ring must equal the model's
stored list exactly and every counter must read 0. Otherwise the drops are
derived from the ring. Each record that the model offers is either stored at
the next position or dropped, a boundary record whose extension was dropped
is dropped too, and a way of choosing is kept only while the record at its
position can still be offered. The model's stored list for the derived drops
must then equal every record that the host read, its length must equal the
write pointer, and its drops per channel must equal ``TRACE_DROPPED``.
After each ``clk_hram`` reset a new ring epoch begins with every channel
owing an extension. Records dropped or lost within two cycles of the reset
assertion may or may not be counted, because the specification counts a
record offered while the FIFO is in reset but not one lost in it. A boundary
record at the head of a new epoch whose extension was lost with the old ring
is discarded as undated, as the host procedure does. A ring epoch that the
host never read widens the counter check by the records its events could
have offered.

The comparison takes the record layout from the trace records section of
the specification and not from the model: timestamp bits 11:0 and the
trigger condition in bit 12 of a boundary record, and bits 40:12 in an
extension record. Every record that the model offers must equal the same
event written in that layout. Every boundary record that the host read and
that an extension of its channel dates is decoded, and its code, entry,
offset, ECC flags and condition must equal those of the model's event of
that channel and timestamp.

Timestamps are aligned without a fitted offset. The bench watches the
documented core register bus between ``host_port`` and ``shell_registers``
(``bus_request``, ``bus_write``, ``bus_address``, ``bus_acknowledge`` and
``bus_write_data`` of ``awg_top``) and takes the cycle c in which it
acknowledges a ``TRACE_CONTROL`` write. A write of 1 gives timestamp 0 in
cycle c + 1, and a write of 0 stops capture from cycle c on, so an event in
cycle c is not captured. The model's cycle of timestamp 0 is c + 1 minus the
bench's model origin. A second write of 1 restarts the timestamp, and the
model's list is then built per capture with every channel owing an
extension. An event within four cycles before a restart makes the
comparison fail, because the specification discards events still queued at a
restart. The netlist build does not see the core bus and leaves the trace
steps out.

Window comparison
-----------------

Cases with ``"window": true`` arm captures through ``WINDOW_CONTROL`` and
``WINDOW_COMMAND``, poll ``WINDOW_STATUS`` for done, and read words by
window read frames or by register reads at ``0x810000`` and above. The bench
dates every write to the two registers by the core bus cycle that
acknowledges it, in which the specification lets it take effect. The runner
(``tb/window_check.py``) finds the start cycle s (the first boundary event of
the selected channel after the arm, from the model's events, or the
acknowledge of a write of 2), takes the port outputs of cycles s - P to
s + 2047 - P from the model's interpolation, with idle words in front of the
model's stream for cycles before model cycle 0, and compares every word read
with them. Entries of the arm cycle and earlier are undefined and are not
compared.

Netlist smoke test
------------------

``scripts/netlist_smoke.sh`` synthesizes the committed RTL in a clone of its
own, writes the netlist as Verilog and builds the bench around it with the
cell models (``NETLIST_BUILD`` names another build folder). The netlist build
has no subsystem ports, so it compares the DAC pins with the model and drains
the ring over the USB pins, and the same cases run on the RTL in the
background as the reference. It runs ``loops_65_66_67`` with a planted wrong
DAC sample, ``trace_start_extension`` with its ring compared line by line with
the RTL run's and a planted wrong record, and ``conditions_same_cycle`` for
the second trigger condition. Because the netlist build has no event prints,
the ring of ``conditions_same_cycle`` is compared line by line with the RTL
run's and also decoded by the record layout of the specification: every
boundary record of the compare window must equal the case's hand-worked
event (cycle, code, entry, offset and condition), with one offset between
timestamps and model cycles taken from the first record, because the netlist
build cannot date the capture start. A copy of the netlist's ring with bit 12
of the first record of condition 1 flipped must fail both comparisons at that
record.

On commit ``06319a0`` the smoke test passed 11 of 11 in 11 min 56 s, the
Verilator build of the netlist taking 328 s. ``conditions_same_cycle`` took
102 s on the netlist, and its 90 boundary records (14 of condition 1) equalled
the hand-worked events. The planted condition was found at record 16 by both
comparisons. On commit ``6a84a9a``, with the retrain and four reads per
setting, it passed 11 of 11 again in 9 min 32 s.

HyperRAM model
--------------

The HyperRAM pins of ``awg_top`` connect to ``tb/hyperram_model.sv`` when
the tree has it (the runner then defines ``AWG_HYPERRAM_MODEL``). Its
plusargs ``+hram_tckds_ns``, ``+hram_tckds_min_ns``, ``+hram_tckds_max_ns``
and ``+hram_tckds_drift_ns_per_us`` set the output delay of a case, and
``+hram_eye_shift_ns``, ``+hram_eye_alternate_ns`` and the step
``hram_eye_shift`` move its read data eye. A forced
``clk_hram`` reset can cut a command, which the specification leaves to the
RESET# pulse that follows, while the model reports a short command as an
error. The bench counts model errors reported within 2 ns of a forced reset
assertion apart, prints them, and fails the case on every other model error.

The pins cannot stall the HyperRAM, and the model has no switch that holds
a write or a read. Cases that need the ring writer stalled hold both
HyperRAM clock nets of ``awg_top`` (``clk_hram`` and ``clk_hram_90``) low
from a falling edge while CS# is high, and release them in the part of a
period where both PLL outputs are low, so the domain sees a long pause
between bursts and no short pulse.

After every release of the ``clk_hram`` reset the controller trains its read
capture, and the ring takes no record until ``ready`` rises. Since the
controller reads the pattern four times per setting (``1c26ce2``), that is
58.0 to 68.3 us after the release by the trace chapter's arithmetic, against
26.8 us before. On commit ``c2fbe31`` four cases failed on the longer
training and were changed. ``trace_rp_write_after_hram_reset`` now waits up
to 120 us for ten records after its reset, and
``trace_hram_reset_mid_capture`` follows the upload for 110 us after each
reset. ``trace_rp_write_meets_hram_reset`` waits 40 us after the training
before it reads, and like every case that ends after a training it waits at
its finish for the training and a settled write pointer, because with 20 us
of settling its last ring was still training and the records held in the
record FIFO looked dropped. ``reg_error_responses`` read ``0x80001C``, which
is ``HRAM_RETRAIN`` now, as unmapped. At power-up the domain is released
7.4 us into a case, so ``ready`` comes up to 75.7 us into it, after the
first ``TRACE_CONTROL`` write at about 44 us. The record FIFO holds the
records of those 32 us, which no case of the short set drops.

The model's read data eye (HyperRAM device model document) is on in every
case. A byte is valid at the pins only from 0.9 ns to 3.868 ns after its
RWDS edge, so a capture outside the budget's window reads wrong data and
training has a real edge to find. The simulation has no routes, and the RWDS
clock buffer has no insertion delay unless ``+rwds_insertion_ns`` gives one,
so the budget's window predicts a passing run of 0 to 28 steps and a trained
setting of 12 steps (O = 1.3 ns) in every case without that plusarg.
With the eye switched on, the short run of ``989cf01`` passed 61 of 61 in
3 min 58 s (959 s of processor time), and with it off in 4 min 36 s (1,009
s) while other jobs loaded the machine more, so the eye costs no time that
these runs can show. The full run of ``f39f31e`` passed 71 of 71 with the
eye on in 21 min 7 s, ``trace_ring_full_drops`` included.

USB bridge model
----------------

The USB pins of ``awg_top`` connect to ``tb/usb_bridge_model.sv``. Its
plusargs ``+usb_output_delay_ps``, ``+usb_enable_delay_ps`` and
``+usb_release_delay_ps`` set the delay from its clock edge to RXF#, TXE# and
data and the delays from OE# to the data bus driven and released, 7.0 ns each
by default. A delay outside the 1.0 to 7.15 ns of the host chapter's budget
counts as a protocol violation unless ``+usb_outside_budget`` is given. The
model drives and releases the bus when OE# changes, at any time and not only
at its clock edges. A monitor watches both drivers without sampling and
counts a violation whenever the model drives the bus while the T input of any
data pad of ``awg_top`` (``usb_data_release``) is low, so an overlap of any
length fails the case. At the end of a run the model prints the turnarounds
in each direction with the least gap between one side's release and the other
side's drive. The monitor runs in every case, and no case of the short run
reported an overlap with the RTL of ``9017f2c``. Synthesis of ``439d181``
keeps the net under its name, so the netlist build can reach it, but the
netlist smoke test has not been run with the monitor.

The monitor was seen to fail once at the top level. With the bridge releasing
the bus 20 ns after OE# rises, ``usb_turnarounds_7150ps`` on ``439d181``
reports 14 overlaps of 3.33 ns at the turnarounds to write and fails.

Below the top level, ``make`` in ``tb/unit/host`` runs the checks below.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Result on ``439d181``
   * - ``equivalence``
     - An sby proof (abc pdr, unbounded) that ``host_fifo`` with formal models
       of its ECP5 cells and the fabric-register reference
       (``tb/unit/host/host_fifo_reference.sv``, the ``host_fifo`` of
       ``8971e77``) give equal RD#, WR#, OE# and SIWU#, equal released flags
       of every data pin, equal data on every driven pin, equal
       ``receive_valid``, ``receive_data`` while valid and ``send_ready``
       from reset for every input sequence. The reset is sampled at clock
       edges, and the input delays are taken as shorter than one cycle:
       127 steps (``USER_DEFINED``) on RXF# and the data inputs, and the
       59-step zero-hold delay on TXE#
     - Pass in 6 to 10 s
   * - ``equivalence_async`` (not in the default target)
     - The same proof with the reset free to change between clock edges
     - Pass in 66 s
   * - ``equivalence_fault``, ``equivalence_hold_fault``
     - The proof with the released flags read inverted, and with the hold of
       a refused byte taken out of a copy of ``host_fifo``
     - Both fail with a counterexample, as they must
   * - ``pad_reset``, ``pad_reset_fault``
     - An sby proof that ``host_port`` asserts ``usb_pad_reset`` exactly while
       the reset of ``host_fifo`` is asserted, which the equivalence proof
       takes as given, for any clock-loss hold. It fails when the pad reset is
       released one edge late
     - Pass, and the fault fails
   * - ``pins``
     - ``host_pins_tb`` echoes traffic through ``host_fifo`` and the pad
       models into the bridge model at 1.0 and at 7.15 ns, and resets the USB
       domain 5 ns after an edge once with OE# and RD# low and the bridge
       driving and once with the FPGA driving and WR# low. It requires the
       pins idle at the reset, every byte back in order, at least ten
       turnarounds each way and no violation. 44 turnarounds to write (least
       gap 15.67 ns and 9.52 ns) and 43 to read (17.67 ns and 23.82 ns)
     - Pass
   * - ``pins_fault``
     - The same bench with the bridge releasing the bus 20 ns after OE#
       rises
     - Fails with 34 overlaps, as it must

Alignment with the model
------------------------

The model starts armed in cycle 0 and takes triggers in their taken cycles.
The bench fixes model cycle 0 at a core cycle of its own choice after the
channels are armed, and places every pin change from the latencies below.
None of them is fitted to the RTL's output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Pin change in mid-cycle p to the taken cycle, either condition
     - p + 3 + max(N, 1), N the glitch filter length
     - Subsystem chapter, trigger latency (t = k + M + 2 with k = p + 1)
   * - Taken trigger to the first target word at the funnel, either condition
     - D = 4 cycles
     - Playback section, triggers
   * - Funnel word W[n] to output word n at the ``sample`` port
     - 7 cycles
     - Subsystem chapter, interpolator
   * - Core edge that presents an output word to D0 of its first DAC word
     - 22u + W with W = 5u, 27u (48.214 ns)
     - FPGA shell chapter, transfer from 40 to 80 MHz
   * - RUN cycle to the first armed cycle, entry 0 with a trigger mode
     - 8 cycles
     - Channel chapter, read-ahead
   * - Core bus acknowledge of a ``TRACE_CONTROL`` write of 1 in cycle c to timestamp 0
     - c + 1
     - Trace chapter, timestamp and capture control
   * - Core bus acknowledge of a ``WINDOW_CONTROL`` or ``WINDOW_COMMAND`` write in cycle c to its effect
     - c
     - Trace chapter, window capture

The specification allows exactly one latency, and the bench fails when a
stimulus gives any other number of them. The DAC check fails on every
recovered word at another latency, also after a core reset, which runs the
word-clock start-up again and must settle at the same phase.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 50 20

   * - Case
     - Finding
     - What it checks
     - Status
   * - ``residues_all_offsets``
     - R1
     - Chains of 16 entries covering every (start offset, length residue) pair on four channels, with bridge stalls
     - Pass
   * - ``loops_65_66_67``
     - R1, R10
     - 65, 66 and 67-sample entries looping 8 to 10 passes, and a chain of all three
     - Pass
   * - ``minimum_segments``
     - R1
     - Eleven consecutive 64-sample entries at each start offset
     - Pass
   * - ``burst_256``
     - R1
     - The loop case loaded with 256-word write bursts (length field 0)
     - Pass
   * - ``trigger_after_boundary``
     - R2
     - Cuts from one word before to five words after a natural boundary, at each lane offset of the boundary
     - Pass
   * - ``trigger_first_armed_cycle``
     - R2
     - Triggers timed against the observed RUN: in the first armed cycle and one after (start after D), one and two before (ignored)
     - Pass
   * - ``trigger_every_lane``
     - R4, R15
     - Jumps out of an entry that started at each lane offset, into targets whose first words differ in every lane
     - Pass
   * - ``holdoff``
     - R2
     - Triggers 5, 15, 16 and 17 cycles apart against holdoffs of 16 and 40
     - Pass
   * - ``sync_run_any_pin``
     - R7, R9
     - SYNC_RUN and the any-pin source start and cut all four channels on shared pins, each under its own holdoff
     - Pass
   * - ``branch_deadline``
     - R9
     - Branch-at-end triggers at the deadline e - D, one cycle later (next pass, or the following entry on the last pass) and earlier
     - Pass
   * - ``branch_then_jump``
     - R16
     - A branch into a jump-mode entry J, then a trigger one holdoff later that must start J's own target after D cycles
     - Pass
   * - ``marker_single_sample``, ``marker_single_sample_dac_swap``
     - R21
     - One marker bit per segment in each lane, an idle value with bit 0 set, on the ports and on both DACs with either channel order
     - Pass
   * - ``ecc_wave``
     - R8, R12
     - Single and double errors injected in head and body words, in a looping entry and in a jump target's head, with counters and status
     - Pass
   * - ``ecc_table``
     - R8, R12
     - Single errors in table entries, double errors in a successor and a jump target (table-error end) and in entry 0 (COMMIT reason 7)
     - Pass
   * - ``commit_bad_entries_a``, ``_b``, ``_c``
     - R8, R13
     - Every COMMIT reason: entry 0 not valid, lengths of 40, 50 and 63, a segment past word 4095, indices of 280, 300 and 400, an invalid jump target, reserved fields, mode_1 of 3, mode_0 of 3, an uncorrectable entry 0, and the lower of two bad entries. RUN is refused after each. The jump target of 256 and mode_1 of 1 of the first netlist became 280 and mode_1 of 3 with the 280-entry table
     - Pass
   * - ``commit_checks_pass``
     - R8
     - Tables that must pass: an unchecked target without a trigger mode, a bad invalid entry, 16,384 samples, a segment ending in word 4095, entry 255, an unreached uncorrectable entry
     - Pass
   * - ``commit_invalid_successor``
     - R17
     - A valid entry 0 with an invalid successor or jump target, and an unreachable valid entry with an invalid successor, fail with reason 5
     - Pass
   * - ``refused_while_running``
     - R13
     - Waveform and table writes, COMMIT and a clock-enable clear refused while playing, with the stream unchanged. A write during COMMIT makes RUN refused until the next COMMIT.
     - Pass
   * - ``latency_all_phases_d0`` to ``_d6``
     - R7, R9, R18
     - The seven word-clock start phases (``+clkdivf_first_delay``). The phase check must pass at 5u after exactly the number of attempts that its start phase needs (1 to 7, one ALIGNWD slip per failed check), every DAC word must leave at 48.214 ns, and two word-domain resets in mid-traffic per phase keep it. These runs also carry the start-up phase check (``startup_phase_check``).
     - Pass
   * - ``reset_core_alone``
     - R5
     - The core reset net forced alone during a write frame and during a read, which must both get the error response, and around eight timed writes, of which the seven that reach the crossing during the reset must get the error response. A write and a read sent 10 ns after the release must complete normally. The registers, the channel state and a refused RUN are checked after the first reset, and SCRATCH after every write.
     - Pass
   * - ``software_trigger_stop``
     -
     - SYNC_TRIGGER starts and cuts channels whose source takes it and not a channel with source 0, and SYNC_STOP and COMMAND STOP end playback with a stop record and the idle sample. Two runs, see below.
     - Pass
   * - ``reg_core_reset_mid_request``
     - R5
     - The core reset net forced 0 to 16 cycles after the last byte of a SCRATCH write. Every write gets the error response and is never in SCRATCH after the reset, no frame is answered twice, and the next access completes.
     - Pass
   * - ``reset_usb_alone``
     - R5, R6
     - A clock-loss reset of the USB domain between frames, with a frame waiting in the bridge that is read in the first cycles after the reset ends
     - Pass
   * - ``usb_clock_stop_drift``
     - R6
     - The bridge clock drifting 1% fast and 1.4% slow, then stopped for 2 us mid-frame and restarted 2% slow, with one resend, one clock-loss event and playback unchanged
     - Pass
   * - ``reg_usb_loss_mid_request``
     - R5, R6
     - Clock stops 0, 6 and 12 cycles after a SYNC_TRIGGER frame, each write made at most once and exactly once when answered
     - Pass
   * - ``reg_usb_reset_mid_request``
     - R5
     - The USB reset net forced while the clock runs, 0 to 15 cycles after the frame. The later points find the write made, the earlier ones not.
     - Pass
   * - ``usb_turnarounds_1000ps``, ``usb_turnarounds_7150ps``
     -
     - The bridge model's three delays at 1.0 ns and at 7.15 ns, with 20% stalls. Frames queued back to back turn the bus round both ways (18 times to write and 17 to read), and the USB domain alone is reset 5 ns after an edge once with OE# low and the bridge driving and once with the FPGA driving a response. No overlap, the least gap to write is 15.67 and 9.52 ns and to read 17.67 and 23.82 ns, and each frame cut by a reset is answered after one resend
     - Pass on ``439d181``
   * - ``reg_usb_loss_mid_request_sweep``
     - R5, R6
     - Clock stops every second cycle from 0 to 22 after the frame, with the host's 10 ms resend time
     - Failed in the release run of ``eff4a66`` because its ring of 123,000 records needed more than the 5 ms default drain. With a 20 ms drain it passes on ``fc50fa7`` (1,098 s)
   * - ``reg_power_on_heartbeat``
     - R6
     - A bridge clock that stops before the sixteenth heartbeat edge keeps the port in reset, and a waiting frame is answered once after the clock returns
     - Pass
   * - ``host_frames``
     -
     - CONFIG, bursts, unmapped addresses (status 1, data 0) and write-only addresses (status 0, data 0), a bad CRC, bytes before a sync byte, the gap limit, a dropped opcode, an empty trace read (status 0, no record), a window read before any window (status 1) and a 256-word read with status 1 for its unmapped words, with stalls and the shortest bridge clock-to-out
     - Pass
   * - ``host_burst_rate``
     -
     - Two 256-word register read bursts with a bridge that never stalls, the table words of channel 0 and the shell space from ``SHELL_ID``, each timed at the bridge pins from the last request byte to the first response byte and printed per word. It fails when an edge is missing, the link is busy at the start, a flag stalls or a word differs from the register map's power-up value
     - Pass
   * - ``dac_pattern_constant``, ``dac_pattern_ramp``
     -
     - The constant pattern against the model, and the ramp sample against sample, both without markers
     - Pass
   * - ``conditions_same_cycle``
     - R65, R72
     - Both conditions taken in one cycle, from pins 0 and 1 on channels 0 to 2 and from pin 2 on channel 3, for all nine pairings of none, jump and branch at end, in mid-pass and in the decision cycle e - D over entries of every length residue. A jump wins and names its condition, a branch alone names its own, the same mode on both names condition 0, and a start by both names condition 0. Two slots trigger one condition while a branch of the other is counted: a jump drops it, also in e - D, and a second branch leaves it with its condition
     - Pass
   * - ``conditions_deadline_sweep``
     - R72
     - Both conditions taken from two cycles before e - D to two cycles after it, for all nine pairings at every length residue: the ending entry decides up to e - D, and from e - D + 1 the entry after the boundary decides in its own modes (a jump cutting it one or two words after its start) while the modes and target of the ending entry must not act
     - Pass
   * - ``condition_1_alone``
     -
     - Condition 1 with ``TRIGGER`` at source 0 or 7: a start that names condition 1, jumps out of every lane, branches at end counted in mid-pass, at e - D and one cycle late, on one pin, on any pin and under a holdoff of 40, and entries with a jump on condition 0 that must only branch on condition 1
     - Pass
   * - ``holdoff_conditions``
     - R2, R64
     - The shared window: the other condition 15 cycles after a taken trigger is ignored and 16 or 17 after it is taken, both in one cycle are taken once, a taken trigger of a condition without a mode opens the window, 39 cycles under a holdoff of 40 are ignored and 40 taken, and of both in one cycle 20 cycles after a taken one only the condition with holdoff 16 is taken. ``TRIGGER`` and ``TRIGGER_1`` read back
     - Pass
   * - ``conditions_every_lane``
     - R1, R4, R9
     - A chain of 16 entries covering every (offset, residue) pair in branch-at-end mode, each entry triggered in e - D by conditions 0 and 1 in turn and the other way round on a second channel, and jumps of each condition out of 400-sample entries that start at each lane offset, 1 to 60 words in
     - Pass
   * - ``table_entries_256_279``
     - R1, R10
     - Entries 256 to 279 in every role: 24 minimum segments through all of them, loops and successors among them, jumps and branches of both conditions into and out of them, and a chain from entry 255 into 256
     - Pass
   * - ``ecc_table_256_279``
     - R8, R12
     - Single-bit errors in data and check bits of entries 256 to 279 play normally, and double-bit errors end the sequence with a table error in a successor, in a jump target of condition 1 and in a branch target. An unreached uncorrectable entry 275 passes COMMIT
     - Pass
   * - ``commit_table_depth_a``, ``_b``
     - R8, R13, R68
     - COMMIT reason 4 for successors of 280 and 510, a jump target of 300 with ``mode_0``, a jump target of 511 with ``mode_1`` only and a successor of 280 in entry 279, reason 5 for a jump target of 256 that is not valid, and reason 6 for ``mode_1`` of 3. A jump target of 300 without a trigger mode is not checked, and that table plays through entry 279
     - Pass
   * - ``table_write_beyond_depth``
     - R8, R12, R73
     - ``TABLE`` writes of entries 280, 300, 384 and 511 get the error response with ``REFUSED`` clear and write nothing, so a chain through entries 0, 24, 44, 20, 128, 104, 255 and 231 plays on. An injection armed before an unmapped write lands in the next table write, a burst from entry 256 to 383 writes entries 256 to 279 with status 1, and an unmapped write after COMMIT leaves the written flag clear, so RUN is taken
     - Pass
   * - ``latency_condition_1_d0`` to ``_d6``
     - R7, R9, R18
     - The cases of ``latency_all_phases`` at the seven word-clock start phases with every trigger on condition 1 (any pin on ``TRIGGER_1``, none on ``TRIGGER``) and jump mode on condition 1 only, so that the start and every jump of condition 1 on all four channels reach the funnel D cycles after the taken cycle and the DAC pins at the one bridge latency, through two word-domain resets
     - Pass
   * - ``trace_conditions``
     - R3, R19, R67
     - Two boundaries in 17 cycles on four channels for 9,000 cycles, pins 0 and 1 in turn: conditions 0 and 1 in turn (swapped on channel 1), both in one cycle on channel 2 and condition 1 alone on channel 3, across at least two changes of timestamp bits 40:12. The ring equals the model's list, and every dated boundary record decodes to the model's event with its condition
     - Pass
   * - ``software_trigger_conditions``
     - R66
     - ``SYNC_TRIGGER`` bits 3:0 and 7:4 raise conditions 0 and 1: a write of ``0xFF`` starts a channel on both (condition 0 named), one on condition 1 alone and one through a pin source, bit 6 leaves a channel whose ``TRIGGER_1`` source is 7 alone, and later writes jump by one condition or both. Two runs, as ``software_trigger_stop``
     - Pass
   * - ``trigger_stopped_channel``
     - R64
     - Channels 0 and 3 are committed and stopped by ``CHANNEL_ENABLE`` while a pulse of condition 1 (channel 0) and of both conditions in one cycle (channel 3) comes under a holdoff of 1,200 cycles. After the gates open and ``SYNC_RUN`` arms them (by model cycle 281 against a deadline of 760), a pulse 700 cycles after the dropped one is taken: channel 0 starts on condition 1, channel 3 on both, naming condition 0. Channel 1 has the sources and holdoffs of channel 0 with its gate open and is idle at the first pulse, which it takes without effect, so it ignores the second and starts on condition 0 16 cycles later. Channel 2 plays throughout and jumps on every pulse of pin 1 that the stopped channels drop. The shared window then holds on every channel
     - Pass
   * - ``holdoff_across_core_reset``
     - R5, R64
     - Software triggers of the conditions with a holdoff of 40,000 cycles start all four channels, and the core domain alone is reset while their windows are open. ``TRIGGER`` and ``TRIGGER_1`` read 0 and every channel is idle without a passed COMMIT. After the trigger setup, COMMIT and RUN again, the first pulse, 6,614 cycles after the software triggers (checked below 40,000 by ``since_mark``), is taken on every channel: condition 0 alone, condition 1 alone, and both in one cycle on channel 2, naming condition 0. The window it opens then ignores the long-holdoff condition 98 and 138 cycles later and takes the other one 16 cycles later. Capture starts after the reset, so the ring is compared
     - Pass
   * - ``commit_register_accesses``
     - R13
     - Accesses of every register class while channel 0 runs COMMIT over 280 valid entries (2,521 cycles), each group closed by a ``STATUS`` read that still shows committing. Own channel: reads answered, COMMIT and RUN refused with ``REFUSED``, ``TRIGGER_1`` and ``IDLE_VALUE`` written, a ``WAVE`` and a ``TABLE`` write accepted with ``REFUSED`` clear, so the COMMIT passes with the written flag set and RUN is refused. Other channels: a COMMIT runs alongside, RUN arms a committed channel, memory writes are made. Global: ``SCRATCH`` written, a ``CHANNEL_ENABLE`` clear and ``SYNC_RUN`` of the committing channel refused, ``CONFIG`` read. Shell, trace and window: ``SHELL_ID``, ``DAC_PATTERN``, ``TRACE_CONTROL``, ``TRACE_STATUS``, ``HRAM_CAPTURE``, ``WINDOW_CONTROL`` and ``WINDOW_STATUS`` answered as usual. ``COMMAND`` STOP and ``SYNC_STOP`` end a COMMIT with neither pass nor fail, and RUN is then refused. Stale words planted before the COMMIT are replaced by the writes made during it, and the channels play the model's memories after a last COMMIT
     - Pass
   * - ``residues_long``
     - R1
     - Chains of 200 to 900-sample entries over every residue and offset
     - Release run only, pass
   * - ``loops_long``
     - R1, R10
     - A 65-sample loop for its maximum of 4,095 passes, and 64, 66 and 67-sample loops of 1,000 to 3,000 passes
     - Release run only, pass
   * - ``maximum_segment``
     - R1
     - Segments of 16,384 and 16,383 samples that fill the waveform memory, two passes each
     - Release run only, pass
   * - ``trace_worst_rate``
     - R3
     - A 64-sample jump-mode entry cut every 17 cycles on all four channels (two boundaries in 17 cycles) for 3,000 cycles, the host uploading at 40 MB/s and tCKDS at 1.0 ns. No drop, the ring equals the model's list, and the rates are printed
     - Pass
   * - ``trace_minimum_segments``
     - R1, R3
     - 64-sample entries back to back on all four channels with the 40 MB/s upload and tCKDS at 5.5 ns, no drop
     - Pass
   * - ``trace_extension_dropped``
     - R19, R100
     - The HyperRAM clocks held low for 150 us from 4,800 cycles before a change of timestamp bits 40:12, at two boundaries in 17 cycles per channel. The record FIFO of 2,048 records fills during the hold, the extension of the change is dropped with the records around it, ``TRACE_DROPPED`` must have risen on every channel when the hold ends, the derived drops equal ``TRACE_DROPPED``, and every stored record is dated correctly. On ``593deee`` the hold began at timestamp 11,584, the first drop came at timestamp 15,909, 475 cycles before the change from 3 to 4 at 16,384, and the first extension of every channel after that change was dropped. 1,601 records were dropped (401, 400, 400 and 400 per channel) and 5,823 matched. With the earlier hold of 100 us from 2,600 cycles before the change the FIFO never filled, and the case failed on its ``TRACE_DROPPED`` check
     - Pass, 13 s
   * - ``trace_start_extension``
     - R19
     - A second capture start between boundaries. After each start every channel's first record is an extension, and later records carry the new timestamp
     - Pass
   * - ``trace_hram_reset_mid_capture``
     - R5, R20
     - Two ``clk_hram`` resets alone with the upload running, one while a trace read response is sent, with tCKDS drifting between 1.0 and 5.5 ns. Each ring restarts empty with ``ring_reset`` set and forced extensions, the host finds both, and playback is unchanged
     - Pass
   * - ``trace_rp_write_after_hram_reset``
     - R20
     - The host validates four records, the ``clk_hram`` domain alone is reset, ten records are written, and the old read pointer of 4, which the range check alone would take, gets the error response with ``ring_reset`` reading 1. After resynchronization the records come from position 0
     - Pass
   * - ``trace_rp_write_meets_hram_reset``, ``_sweep``
     - R20
     - A ``clk_hram`` reset of four cycles swept across a read-pointer write, from 0 to 700 ns after the frame's last byte, in 20 ns steps (short) and 10 ns steps (full). It meets the write in the crossing, in the applying cycle and in the first cycles after the reset ends. ``TRACE_STATUS`` then always shows ``ring_reset`` set and a read pointer of 0, so the write was applied before the reset or refused. After each resynchronization the host polls ``HRAM_CAPTURE`` until training is done and waits 40 us more, and each step plays 4,200 core cycles, so that the host reads records before every write (three in 36 of the 36 short steps on commit ``c2fbe31``). With a wait of 4 us after the training of four reads per setting it read none in 35 of them, because the ring writer first stores the records held during the training, and with the 600 cycles and no poll of the first netlist it read none either
     - Pass
   * - ``trace_rp_write_meets_core_reset``
     - R5, R24
     - A reset of the ``clk_core`` domain alone, four core cycles long, is swept one core cycle at a time across a ``TRACE_READ_POINTER`` write while the ring holds a stopped capture of four looping channels. Fourteen positions are counted from the first core edge after the write frame's sync byte, and 23 exact ones from two cycles before the write's core bus request to 20 cycles after it. The host runs the procedure of the trace ring around every write. Each write must be answered, and with status 0 only if it was made. A reset that meets the access in the core before its answer has reached the USB end must give the error response, with the write made if and only if the ring took it before the reset, and a later one status 0 with the write made. A write that reaches the core bus after the reset must get status 0 if and only if it was made. ``TRACE_STATUS`` must then show ``ring_reset`` clear and the old or the written read pointer, and ``TRACE_WRITE_POINTER`` must read as before the reset. At the end every position below the write pointer must hold a valid record equal to the model's. On ``9e6bbb7`` the write was refused with the error response up to bus cycle 3, made with the error response at cycles 4 to 9 (the ring takes it 75 to 80 ns after the bus request) and answered normally from cycle 10, and writes that reached the core bus 10 to 13 cycles after the reset's assertion completed normally. A host planted without the rule of step 1 for records below the reported read pointer loses 36 records, which only the count of missing positions finds, and a register crossing planted to answer a cleared access with status 0 fails 16 positions
     - Pass, 11 s alone and 17 s in the short run
   * - ``trace_unplug_mid_upload``
     - R5
     - Two ``clk_usb`` resets alone while trace read responses are sent and reads are in flight. The host loses both frames, resynchronizes and receives every record from its last acknowledged position, with none missing or changed
     - Pass
   * - ``trace_unplug_clock_stop``
     - R5, R6
     - An unplug in mid-upload: the bridge clock stops for 3 us, the bridge's buffered bytes are lost, and the clock returns 2% slow. Playback and capture continue, the register bus recovers without a reset with one clock-loss event, and the upload resumes at the host's read pointer
     - Pass
   * - ``trace_unplug_with_rp_write``
     - R5
     - A ``clk_usb`` reset 0 to 13 cycles after the last byte of a read-pointer write. After ``TRACE_REWIND`` the first record is the one at the read pointer that ``TRACE_STATUS`` reports, and records acknowledged by a write whose response was lost stay valid
     - Pass
   * - ``trace_upload_read_timeout``
     - R27
     - Loops with the upload at 40 MB/s. Between two trace reads the HyperRAM model withholds every RWDS edge of the next upload read, and later every edge from the sixth word of another, so each read times out. The controller must raise ``read_timeout`` within 40 cycles of CS# rising and ``TRACE_STATUS`` must show the read time-out bit. The host reads ``TRACE_STATUS`` before every read-pointer write (``config host_status_before_ack``), receives the all-ones records, discards them with every record received since its last status read, clears the bit and resynchronizes, so the bit reads 0 after each resynchronization. No all-ones record is found valid, no position is missing, read twice or changed, and the ring equals the model's list. On the RTL of ``1453501`` the two reads were 32 and 64 records long and the host discarded 32 and then 62 all-ones records (two records of the second read arrived), and 2,479 records matched. The same run with the host writing the read pointer without the status read fails: it finds no all-ones record to discard and accepts one at position 288
     - Pass, 16 s
   * - ``trace_hram_capture_trained``
     - R42, R43
     - The RWDS clock buffer 3.9 ns late (``+rwds_insertion_ns``), beyond the assumed 1.0 to 2.5 ns, tCKDS 5.5 ns, DQ2 and DQ5 0.113 and 0.2 ns late and the falling RWDS edges 0.1 ns late. After setup the host polls ``HRAM_CAPTURE`` until done, and the first, last and trained settings must lie within one setting of those that the budget's window predicts (72, 124 and 96 steps), with no edge and ``TRACE_STATUS`` bit 29 clear. The ``clk_hram`` domain alone is then reset, ``HRAM_CAPTURE`` must read neither done nor failed about 1 us after the release, while training runs again, and then give the same result. Four channels then play loops of 64 to 67 samples with the upload at 40 MB/s, and the ring must equal the model's list. On the RTL of ``7bc4191`` it read 96, 72 and 124 after both trainings and compared 990 records. A prediction two settings higher, the eye switched off and the reset left out each make it fail
     - Pass, 6 s
   * - ``trace_hram_capture_fails``
     - R42, R48
     - The RWDS clock buffer 8 ns late, where the window admits no setting. ``HRAM_CAPTURE`` must read failed and not done, ``TRACE_STATUS`` bit 29 must be set and stay set through a ``TRACE_STATUS_CLEAR``, and ``TRACE_WRITE_POINTER`` must read 0. A reset of the ``clk_hram`` domain alone must clear both bits while training runs again, and training must fail again. The same case with the buffer 1.013 ns late fails, and so does the case without the reset
     - Pass, 1 s
   * - ``trace_retrain_mid_traffic``
     - R75, R76, R84
     - Four channels at the worst legal rate (two boundaries in 17 cycles) with the upload at 40 MB/s and the RWDS clock buffer 2.3 ns late. The eye moves 0.5 ns later while uploads run and a retrain by the host procedure must find 0 to 100, trained 48, then the eye moves 1 ns earlier and a second retrain must find 24 to 124, trained 72, each within one setting and with the training count 2 and 3. The ring must equal the model's list for the drops it shows, each counted in ``TRACE_DROPPED``. With the 1,024-record FIFO of ``be2d4d5`` the two retrains dropped 125, 126, 126 and 125 records per channel. With the 2,048-record FIFO they drop none, and on ``a72465a`` and ``48d5af5`` 7,848 records matched
     - Pass
   * - ``trace_retrain_eye_moved``
     - R75
     - Loops with the upload at 40 MB/s and the buffer 2.3 ns late. The eye moves 0.7 ns later just after a retrain is accepted, so only the retrain's own sweep sees it, and the retrain must find 0 to 92, trained 44. It then moves 1.3 ns earlier in the next retrain, which must find 28 to 124, trained 76. The ring equals the model's list
     - Pass
   * - ``trace_retrain_alternate_edge``
     - R81
     - The buffer 2.298 ns late puts the eye at settings 4 to 116 with 30 and 98 ps to the nearest settings, and the model moves the eye 0.15 ns later on every second memory read. Setting 116 then fails and setting 0 passes on alternate reads, so the first training and a retrain must report exactly 4 to 112 and the centre 56, 4 steps below the 60 of the whole eye. Every upload read runs with the alternate shift, and the ring equals the model's list
     - Pass
   * - ``trace_retrain_hram_reset_phases``
     - R5, R75, R78
     - A ``clk_hram`` reset of 6 cycles 0, 0.4, 3, 30 and 55 us after the last byte of the ``HRAM_RETRAIN`` write, from before the write reaches the ring to the end of the sweep. Each time ``ring_reset`` reads 1 and ``HRAM_CAPTURE`` shows the first training after the reset with the count 1. Three ``HRAM_RETRAIN`` writes one after another while the domain is held in reset for 10 us get the error response and start nothing. The ring of every epoch equals the model's list
     - Pass
   * - ``trace_retrain_host_read``
     - R82, R83
     - Worst legal rate with the upload at 40 MB/s. Four retrains start 0, 0.3, 0.7 and 1.1 us after an upload read begins at the HyperRAM pins, and the host reads the ring with trace read frames for 90 us through each one, inside the upload gap of up to 154 us. The ring equals the model's list with any drop counted. On ``593deee`` the retrains dropped nothing and 10,388 records matched (274 to 276 drops per channel with the 1,024-record FIFO of ``be2d4d5``). The bench cannot see whether the ring accepted each write during the read, so the timing against the burst is not confirmed
     - Pass, 19 s
   * - ``trace_retrain_pattern_slots``
     - R75
     - No read-pointer write until the finish, two retrains while the ring writer runs, then a rewind, so the host reads the ring again from slot 0 in the memory rather than the upload FIFO. Every record, slots 0 to 7 included, equals the model's list. The pattern planted at slots 0 to 7 fails it
     - Pass
   * - ``trace_retrain_idempotent``
     - R79, R87
     - A write with bit 0 clear does nothing. After a retrain write ``HRAM_CAPTURE`` bits 30 and 31 and ``TRACE_STATUS`` bit 29 read 0, and the same write sent again during the training and after it is ignored, so the count goes from 1 to 2 only
     - Pass
   * - ``trace_retrain_status_masked``
     - R87
     - Two ``HRAM_RETRAIN`` writes with one count and an ``HRAM_CAPTURE`` read sent back to back, 0, 0.4 and 0.9 us after an upload read begins. Both writes are answered without error, the read shows the training running, and each pair starts one training. A ring that does not mask done and failed passes it too, because a read from the pins comes after the controller has cleared them
     - Pass
   * - ``trace_retrain_failed``
     - R80, R86
     - Worst legal rate, with no insertion delay, so the capture trains to 0 to 28 and 12. The eye moves 0.8 ns later just after a retrain is accepted, and the retrain must fail with first and last 127, no edge 0, the setting 12 kept, the count 2, ``TRACE_STATUS`` bit 29 set and ``TRACE_DROPPED`` unchanged. The ring goes on writing records after the failure and makes no upload read, so after 60 us ``TRACE_DROPPED`` must still be unchanged. A retrain with the eye back passes at 0 to 28 and 12 before the pin train ends, and the ring equals the model's list with no drop. Release 1.4 took no record after a failure, and this case then required ``TRACE_DROPPED`` to rise in the 60 us. On the hold RTL 5,664 records matched with no drop. The 1.4 expectation fails on it with 4 errors (``TRACE_DROPPED`` rose by 0 where at least 1 was required)
     - Pass, 17 to 29 s
   * - ``trace_retrain_core_reset``
     - R5, R85
     - A ``clk_core`` reset just after a retrain is accepted: ``TRACE_CONTROL`` reads 0, the retrain goes on and passes with the count 2, ``ring_reset`` stays clear and ``TRACE_DROPPED`` reads 0. The ring is not compared, because the record FIFO is cleared without a count
     - Pass
   * - ``trace_retrain_read_timeout``
     - R44, R76
     - Worst legal rate with the upload at 40 MB/s and the buffer 2.3 ns late. The model withholds RWDS in the next upload read, and an ``HRAM_RETRAIN`` write is sent as a raw frame as soon as that read starts at the pins. The ring must accept it while the read is in flight (after CS# falls and before ``read_timeout``), the read must time out, and the retrain must then pass with the count 2. The first record taken after the training must come within 69.73 us of the acceptance, the pause of the trace chapter with a timed-out 64-record read less the ``record_ready`` part. ``TRACE_STATUS`` keeps the read time-out bit until the host's procedure sees it and resynchronizes. A second retrain loses the first sweep read of setting 40 (read 41 after the acceptance), which must fail alone, so the retrain reports 44 to 120, trained 80, and the read time-out bit stays clear. A third loses its second verify read and must fail with its own run, 4 to 120, the setting 80 kept and ``TRACE_STATUS`` bit 29 set, and a fourth passes at 4 to 120, trained 60. No position is missing or read twice, and the ring equals the model's list for the drops it shows. On the RTL of ``1453501`` the write was accepted 530 ns into the 32-record read, which timed out 330 ns after CS# rose, the first record was taken 60.78 us after the acceptance, and 5,310 records matched with 1,259 to 1,261 drops per channel. On ``a72465a`` and ``48d5af5``, with the 2,048-record FIFO, 6,494 records matched with 664 to 666 drops per channel, all after its failed third retrain. The write sent 3 us after the read starts fails the case, and so does a pause limit of 55 us
     - Pass, 27 s
   * - ``trace_retrain_no_drop``
     - R75, R76
     - Four channels at the worst legal rate (two boundaries in 17 cycles) with the upload at 40 MB/s and the buffer 2.3 ns late. After 150 us of reads the ring is far ahead of a full upload FIFO, and the host rewinds the upload, so that the ring reads whole 64-record bursts back to back. The model withholds RWDS in the next upload read, and an ``HRAM_RETRAIN`` write sent as a raw frame as soon as that read starts must be accepted while it is in flight. The read must time out, and the retrain must pass with the count 2 and take its first record within 69.73 us of the acceptance. A retrain by the host procedure and one started 0.3 us after an upload read begins follow, each passing at the settings of the eye, all before the pin train ends (``deadline``). ``TRACE_DROPPED`` must read 0 on all four channels after each retrain and after the drain, no position may be missing or read twice, and the ring must equal the model's list with no drop. On ``a72465a``, and again on ``48d5af5``, the withheld read was 64 records (128 words, CS# low for 1.44 us), the write was accepted 510 ns into it, the read timed out 330 ns after CS# rose, the first record was taken 61.76 us after the acceptance, and 12,272 records matched with no drop. With the record FIFO of 1,024 records (the ``trace_path`` and ``trace_ring`` of ``e1e0e96`` in a copy of the RTL) the case fails with 16 errors: ``TRACE_DROPPED`` of channel 0 reads 87 after the first retrain, 165 after the second and 234 after the third
     - Pass, 20 s
   * - ``trace_retrain_back_to_back``
     - R97, R117
     - Four channels at the worst legal rate with the upload at 40 MB/s and the buffer 2.3 ns late, with the stimulus of release 1.4 and a fourth retrain. The first retrain, on fewer than 64 records, must not be held (``retrain_hold`` of at most 20 ns) and must drop nothing. The second, accepted 9.5 to 10.5 us after the poll that showed the first done, must be held 1 to 94.3 us, end its hold with the record FIFO at 700 to 730 records and drop nothing. The third follows 80 to 81 us after the poll that showed the second done, and the fourth is written right after the poll that shows the third done (``retrain_spacing`` 0 to 3 us) and must be held as the second. Each retrain passes at the settings of the eye within 164.1 us of its acceptance, all before the pin train ends, and the ring equals the model's list with no drop and no position missing or read twice. The expectation changed with the design: release 1.4 had no hold and required ``TRACE_DROPPED`` to rise on every channel at the 10 us spacing. On the hold RTL the second retrain was accepted 9.98 us after the poll with 1,003 records held, was held 17.70 us down to 719 records and ended 77.56 us after its acceptance. The third found 490 records and was not held. The fourth was accepted 1.43 us after the poll with 1,591 records, was held 55.86 us down to 720 and ended 115.56 us after its acceptance. 11,324 records matched with no drop. A copy of the RTL that never holds (mutant ``retrain_never_held``) fails it with 12 errors: the second and fourth retrains are held 10 ns and end the hold at 1,002 and 1,769 records, and they drop 37, 38, 36 and 36 and then 422, 420, 421 and 422 records per channel
     - Pass, 24 to 49 s
   * - ``trace_retrain_after_failure``
     - R97, R98
     - Worst legal rate with the upload at 40 MB/s and no insertion delay (0 to 28, centre 12). A retrain by the host procedure passes, and a second one written at once is held on its backlog (``HRAM_CAPTURE`` bit 25 set, bits 31:30 clear). The eye moves 0.8 ns later as its training starts at the controller's retrain port (``hram_eye_shift_training``), so it fails with the setting 12 kept. A third retrain, accepted within 3.5 us of the poll that shows the failure, must read held with the failed fields kept, be held 30 to 94.3 us down to 700 to 730 records, and pass within 164.1 us of its acceptance with the eye back. After it, ``hram_backlog`` requires the write bursts at the pins every 90 cycles (90 to 96) and the first upload read within 10% of L / (35.6 - 18.86 million records per second) after ``ready``. ``TRACE_DROPPED`` never changes and the ring equals the model's list with no drop. On the hold RTL the second retrain was held 21.66 us from 1,055 records to 721 and failed 76.07 us after its acceptance. The third was accepted 2.39 us after the poll that showed the failure, was held 65.10 us from 1,688 records to 719 and passed 121.80 us after its acceptance. 117 write bursts followed ready, all 115 judged intervals 90 cycles, and the first upload read started 105.38 us after ready against 106.56 us for 1,779 records. 12,272 records matched with no drop. The never-holding copy fails it with 10 errors, among them 504 to 506 records dropped per channel by the third retrain
     - Pass, 29 to 51 s
   * - ``trace_retrain_longest_hold``
     - R98, R115
     - Worst legal rate with the upload at 40 MB/s and the buffer 2.3 ns late. The HyperRAM clocks are held low for 150 us, so the record FIFO fills and ``TRACE_DROPPED`` rises on every channel, and a retrain by the host procedure is written as soon as they run again. It must read held, be held 60 to 94.3 us while the host polls ``HRAM_CAPTURE``, end its hold at 700 to 730 records, pass within 164.1 us of its acceptance, and drop nothing after the first ``TRACE_DROPPED`` read that follows the acceptance. ``hram_backlog`` then judges the backlog as in ``trace_retrain_after_failure``. The ring equals the model's list for the drops it shows. On the hold RTL the retrain found the record FIFO at 2,048 records, was held 87.44 us down to 720 (bound 94.3 us) and passed 147.14 us after its acceptance (bound 164.1 us). 121 write bursts followed ready, all 119 judged intervals 90 cycles, and the first upload read started 108.98 us after ready against 110.57 us for 1,846 records. 10,496 records matched with 415 to 416 drops per channel, all from the clock hold. A copy with the hold level at 100 records (mutant ``retrain_hold_level_low``) fails it with 3 errors: held 129.24 us, ended 188.94 us after the acceptance and ended the hold at 100 records. The never-holding copy fails it with 7 errors, among them 518 to 540 drops per channel after the acceptance. The backlog expectations planted at a period of 89 cycles, a range of 91 to 89 and a record rate of 25 million per second each fail it
     - Pass, 20 to 41 s
   * - ``trace_retrain_hram_reset_held``
     - R5, R75, R117
     - Worst legal rate with the upload at 40 MB/s and the buffer 2.3 ns late. A retrain by the host procedure passes, and a second one written at once is held. A reset of the ``clk_hram`` domain alone comes during the hold. ``HRAM_CAPTURE`` must then read 0 while the first training runs, ``ring_reset`` must read 1, the first training must pass with the count 1 and bit 25 clear, and 100 us later ``HRAM_CAPTURE`` must still read done with the count 1, so no training and no result of the cut retrain follow. After resynchronization every record equals the model's list of its ring epoch. On the hold RTL 5,800 records matched, with 2 records per channel lost next to the reset. The never-holding copy fails it, because bit 25 reads 0 after the write
     - Pass, 12 to 30 s
   * - ``trace_retrain_core_reset_held``
     - R5, R85, R117
     - Worst legal rate with capture on and the buffer 2.3 ns late. A retrain by the host procedure passes, and a second one written at once is held. A reset of the ``clk_core`` domain alone comes during the hold, and the ring must see a record FIFO level of 0 and end the hold within 1 us of the reset's assertion. The training must then pass with the count 3 within 164.1 us of the acceptance, ``TRACE_CONTROL`` must read 0, ``ring_reset`` stay clear and the four ``TRACE_DROPPED`` counters read 0. The ring is not compared, because the record FIFO is cleared without a count and the core reset restarts playback. On the hold RTL the retrain was held 2.34 us from 1,120 records, the hold ended 20 ns after the reset's assertion and the retrain passed 62.58 us after its acceptance. The never-holding copy fails it with 3 errors, and a reset bound planted at 10 ns fails it
     - Pass, 5 to 11 s
   * - ``trace_retrain_room_limit``, ``trace_retrain_refused_refill``, ``trace_retrain_refused_not_reset``
     - R74, R75
     - The ring fills at the worst legal rate with no read-pointer write, and a retrain is refused with the error response, ``ring_reset`` clear and the count unchanged. ``_room_limit`` frees 8 slots (refused again) and then 16 (accepted), ``_refused_refill`` frees 32 and waits 30 us, ten times the refill time, and the retrain-wanted flag must keep 16 free, and ``_refused_not_reset`` frees the ring to 2,048 records before its end and reads on, and the refusal, with ``ring_reset`` clear, is not a ring reset. Each retrain then passes and the ring equals the model's list
     - Release run only, pass (2,263 to 2,425 s)
   * - ``trace_ring_full_drops``
     - R19, R100
     - Two boundaries in 17 cycles on four channels with no read-pointer write, until the ring holds 2,097,152 records and the record FIFO drops for 40,000 cycles. ``TRACE_DROPPED`` must then have risen on every channel, before the host frees the ring up to 2,048 records before its end and reads on. The first 1,020 records, the last 2,048 before the ring filled and every record after it equal the model's list for the derived drops, and ``TRACE_DROPPED`` equals the model's count. Figures of the run with the 2,048-record FIFO below the table
     - Release run only, pass (1,113 s)
   * - ``rate_worst_case``, ``rate_minimum_segments``, ``rate_minimum_segments_dac_23``
     - R3
     - The two trace cases above for 80,000 cycles (2 ms) with the 40 MB/s upload, DAC A and B on channels 0 and 1, and on 2 and 3 in the last. Rate figures below
     - Release run only, pass
   * - ``window_capture_event``, ``_full``
     -
     - Window captures started by a boundary event: channel 0 with a depth of 0, read in parts by register reads, and channel 1 with a depth of 1,000 between boundaries 2,000 cycles apart, read by window read frames (in full in ``_full``). A read before done, an address of 10,240, a read running past it and a write to a window word get the error response, and a new arm clears done
     - Pass, full run pass
   * - ``window_capture_software``
     -
     - Window captures started by a write of 2 to ``WINDOW_COMMAND``, on channel 2 with a depth of 0 and on channel 3 with a depth of 1,000
     - Pass
   * - ``reg_error_responses``
     -
     - Reads and writes of 16 unmapped subsystem and shell addresses (channel offset ``0x000B`` next to ``TRIGGER_1``, the first and the last ``TABLE`` word beyond the table depth of 280, a fifth channel block, a window word beyond 10,239) and writes to 15 read-only registers of the subsystem, the channels, the shell, the trace path and the window get status 1 and change nothing. Reads of write-only registers return 0 with status 0, a burst goes on past an error, and ``HOST_TIMEOUTS`` reads 0. The unmapped shell addresses are ``0x800017`` since ``0x800016`` became ``HRAM_CAPTURE``, which is among the read-only registers, and ``0x80001D`` since ``0x80001C`` became ``HRAM_RETRAIN``, which is among the write-only ones
     - Pass
   * - ``register_walk``
     -
     - The reset value of every register of the subsystem, the four channel blocks, the shell, the trace path and the window, read after power-up and the first read capture training and compared with the register description (doc/registers.toml, generated into the case by tb/gen_register_walk.py). Volatile fields (``CYCLE_LOW``, ``CLOCK_STATUS``, ``HRAM_CAPTURE``) are masked, write-only registers must read 0 with status 0, window words 0, 1 and 10,239 get the error response, and of the memories only ``TABLE`` entries 0 and 279 and ``WAVE`` words 0 and 4,095 are read. A one and a zero are then walked through the writable bits of every instance of the 11 read-write registers, all ones are written to show that reserved bits read 0, and the reset value is restored. No write-only register is written. A planted ``DAC_PATTERN`` reset of 1 and a planted stuck ``PIN_CONFIG`` bit 11 in copies of the RTL, and a wrong ``CHANNEL_ENABLE`` reset in a copy of the description, each made it fail
     - Failed on ``06319a0`` on its read of ``HRAM_RETRAIN``, which that shell did not decode, and passes on ``be2d4d5``, whose shell decodes ``0x80001C``
   * - ``reg_access_timeout``
     -
     - The subsystem's acknowledge forced low. A SCRATCH read ends in the error response with the core bus request withdrawn after exactly 1,024 cycles, and a write queued right behind it is answered normally once the late answer has come. While a late answer is awaited, subsystem accesses get the error response at once and ``SHELL_ID`` is answered. A ``TRACE_STATUS`` read while the HyperRAM clocks are held low for 40 us times out the same way while ``TRACE_WRITE_POINTER`` is answered. ``HOST_TIMEOUTS`` counts three time-outs
     - Pass
   * - ``cases_current``
     -
     - The committed case files match ``tb/gen_cases.py``
     - Pass
   * - ``four_state`` (Icarus)
     -
     - No X or Z on any control output in a 20 us window after reset
     - Pass on commit ``9e2c4ee`` and later. It failed on ``f54646b``, where Icarus did not elaborate a conditional state assignment in ``host_frame.sv``, which is now written as an if

The statuses of the cases up to ``dac_pattern_ramp`` and of the long cases
were first taken on the RTL before the trace path. On commit ``77dd476`` the
full run passed 45 of 45 cases, the coverage build hit 99.6% of Verilator's
line-coverage points in the RTL (1,354 of 1,360) and the four-state run
passed. Both faults of ``tb/mutants.py`` (a funnel lane compare and a DAC
marker swap) were caught by their cases, and ``--icarus --plant-unknown``
fails as it must. The coverage figure has not been taken again since the
trace path joined the top level.

With the trace path in ``awg_top``, every case of the short run, each with
the ring compared where it can be, passed on commit ``f54646b`` (56 of 56
with ``cases_current``, ``self_test`` and ``trace_self_test``). The two
register-bus cases failed until the shell's fence and ``HOST_TIMEOUTS``
landed in ``365ccc1``. The short run took 3 min 12 s to 4 min 2 s of wall
time with its build, on 15 cores that other jobs shared, against 1 min 29 s
for the 39 cases before the trace comparison. Its CPU time rose from 5.3 to
14 minutes. Most of the
rise is the HyperRAM traffic that every case now simulates, and the longest
case (``reg_usb_reset_mid_request``, about 2 minutes) sets the wall time.
In ``make test`` from a clean export of commit ``47909dd`` the short run took
3 min 47 s and passed 56 of 56, and the whole command took 34 minutes on the
shared machine. The planted fault in ``trace_capture.sv`` (row 11 of the
fault table) is caught by the short run, where the ring comparison fails in
nearly every case.

The full-length cases of the trace path were run on commit ``96f11ba``.
``trace_ring_full_drops`` simulates 114 ms in about 20 minutes (98 us of
simulated time per second) and takes 22 minutes with its comparison of
2,132,268 model events. The first record dropped is offered record
2,098,176, which is the ring's 2,097,152 records and the record FIFO's 1,024,
and the 57,267 drops derived from the 11,738 records read equal the four
``TRACE_DROPPED`` counters. The full run now takes about 25 minutes, set by
that case.

The cases of the second trigger condition and the 280-entry table were run
on a clean export of commit ``fff5ed8``. The short run passed 80 of 80 (77
cases with ``cases_current``, ``self_test`` and ``trace_self_test``) in 3
min 5 s with its build and 13 min 15 s of processor time. The 23 new cases
took 226 s of case time between them, so ``reg_usb_reset_mid_request``
(112 s) still sets the wall time. Every hand-worked event list equalled the
model's events and the events at the ports. The full run passed 90 of 90 in
34 min 48 s, on 12 jobs while other jobs shared the machine.
``trace_ring_full_drops`` took 2,022 s there, and the 61,613 drops derived
from its 11,957 records read equal ``TRACE_DROPPED``. With extensions every
4,096 cycles ``trace_extension_dropped`` drops 1,825 records, the extensions
of the change of the upper bits from 2 to 3 among them. The figures of
``trace_ring_full_drops`` and ``trace_extension_dropped`` in this paragraph
and the one above are those of the 1,024-record FIFO.

On ``175affc`` with the bench changes of ``48d5af5`` (the RTL of
``b00417e``, record FIFO of 2,048 records) the 28 trace and retrain cases
of the short set passed 29 of 29 with ``cases_current`` in 2 min 55 s of
wall time on two cores and 5 min 42 s of processor time,
``trace_rp_write_meets_hram_reset`` (60 s) the longest. The cases that exist
to drop records now require ``TRACE_DROPPED`` to rise
(``trace_extension_dropped``, ``trace_retrain_failed``,
``trace_retrain_back_to_back``, ``trace_ring_full_drops``), so that a deeper
FIFO cannot void them unseen. On ``593deee``, whose RTL and bench are those
of ``48d5af5``, ``trace_retrain_back_to_back``, ``trace_extension_dropped``,
``trace_retrain_failed`` and ``trace_retrain_host_read`` passed again with
``cases_current`` (5 of 5) and gave the figures of their rows.

``trace_ring_full_drops`` was run alone on the same tree as the short set
and passed in 1,113 s on one core. ``TRACE_DROPPED`` had risen by 14,881 to
14,900 per channel when the host freed the ring, the first record dropped is
offered record 2,099,200, which is the ring's 2,097,152 records and the
record FIFO's 2,048, and the 59,671 drops derived from the 12,736 records
read (14,917, 14,918, 14,918 and 14,918 per channel) equal the four
counters. The three full-ring retrain cases were not run with the
2,048-record FIFO.

Faults were planted by hand, one at a time, in a copy of the RTL of
``fff5ed8`` to show that the new cases fail on them. The unchanged copy
passed all 14 cases of the trial (the new ones, with
``latency_condition_1_d0`` and ``_d3`` for the seven phases), and every
fault failed at least one of them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases that failed
   * - Condition 1 matched in jump mode with ``||`` for ``&&`` (the line of fault 9)
     - 11, all that take condition 1
   * - A jump of condition 1 alone named condition 0
     - 10
   * - A start by condition 1 alone named condition 0
     - 9
   * - A counted branch of condition 1 named condition 0
     - ``condition_1_alone``, ``table_entries_256_279``, ``conditions_same_cycle``, ``conditions_deadline_sweep``
   * - Condition 1 matched in branch mode with ``||`` for ``&&``
     - 7
   * - A taken trigger of condition 1 not opening the shared window
     - ``condition_1_alone``, ``holdoff_conditions``, ``latency_condition_1_d0``, ``_d3``
   * - The holdoff of condition 0 used for condition 1
     - ``holdoff_conditions``
   * - Source 7 taking the software trigger
     - ``software_trigger_conditions``
   * - Bit 12 of the trace record held at 0
     - 11, all whose ring holds a record of condition 1
   * - ``TABLE`` words mapped up to entry 511
     - ``table_write_beyond_depth``
   * - ``mode_1`` of 3 passing COMMIT
     - ``commit_table_depth_a``
   * - A jump target not checked when only ``mode_1`` is set
     - ``commit_table_depth_b``

The cases ``trigger_stopped_channel``, ``holdoff_across_core_reset`` and
``commit_register_accesses`` were added on commit ``69daa4b``, whose RTL is
that of release 1.1. With them the short run, taken from an export of the RTL
with ``--rtl-root``, passed 84 of 84 (81 cases with ``cases_current``,
``self_test`` and ``trace_self_test``) in 2 min 27 s with the bench already
built and 14 min 22 s of processor time. The three new cases took 5 to 10 s
each, and every hand-worked event list equalled the model's events and the
events at the ports. On the RTL of ``06319a0``, whose register crossings are
built on ``toggle_crossing``, the three passed again in a short run of 83 of
84, in which ``register_walk`` failed on its read of ``HRAM_RETRAIN``, an
address that this RTL does not decode yet. Faults were planted one at a time
in copies of the RTL of ``69daa4b``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - A candidate of a stopped channel taken into the shared window (the gate left out of the take)
     - ``trigger_stopped_channel`` fails: channel 0 misses its start on condition 1 and starts on condition 0 16 cycles later, and channel 3 names condition 1
   * - The shared holdoff counter reset to 0 instead of its end
     - ``holdoff_across_core_reset`` fails: the software triggers start no channel, and after the reset channel 0 starts 16 cycles late on condition 1
   * - A memory write refused while COMMIT runs
     - ``commit_register_accesses`` fails: ``REFUSED`` is set, and the stale words play
   * - STOP not passed to the COMMIT engine
     - ``commit_register_accesses`` fails: committing is still set after the STOP
   * - A memory write that does not hold the COMMIT engine for its cycle
     - Not caught, ``commit_register_accesses`` passes
   * - The ``deadline`` of ``trigger_stopped_channel`` set to model cycle 200, and the limit of ``since_mark`` of ``holdoff_across_core_reset`` to 6,000 cycles
     - Both fail with that one error

Rate figures
^^^^^^^^^^^^

The full-length rate cases measure the rates in the simulation over 2 ms of
playback with the host uploading at 40 MB/s. Trace writes are counted from
``TRACE_WRITE_POINTER``, the upload from the records the host received,
and the HyperRAM load from the device model's byte counters and its CS# low
time. Each case prints ``RATE`` lines, and the runner repeats them under its
verdict. The figures below are from the full run of ``fff5ed8``, whose
extension records come every 4,096 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rate_worst_case``
     - ``rate_minimum_segments``
     - Budget
   * - Boundaries per channel
     - 2 in 17 cycles
     - 1 in 16 cycles
     -
   * - Trace writes
     - 75.16 MB/s (18.79 million records/s)
     - 40.12 MB/s (10.03 million records/s)
     - 75.5 and 40.2 MB/s
   * - Upload of records to the host
     - 38.80 MB/s (39.15 MB/s on the USB bus)
     - 38.63 MB/s (39.04 MB/s on the USB bus)
     - 40 MB/s
   * - HyperRAM bytes moved
     - 115.96 MB/s
     - 80.24 MB/s
     - 115.5 and 80.2 MB/s
   * - CS# low
     - 70.0% of the time
     - 54.1% of the time
     -
   * - Throughput while CS# is low
     - 165.67 MB/s
     - 148.28 MB/s
     - 140 MB/s usable
   * - Samples at the DAC pins
     - 320.0 MS/s per DAC, 320,000 words compared
     - 320.0 MS/s per DAC, on channels 0 and 1 and on 2 and 3
     - 320 MS/s
   * - Records dropped
     - 0 of 37,844
     - 0 of 20,092
     - 0

The throughput while CS# is low is the load the controller reaches at the
burst mix of the case, so the worst legal case would still fit at 165.67
MB/s against the 140 MB/s that the requirements call usable. The upload stays
below 40 MB/s because the host's own request frames and read-pointer writes
share the bus with the responses. The figures of the short cases
(``trace_worst_rate``, ``trace_minimum_segments``) are over 73 us and include
the first fill of the upload FIFO, so they read higher for the HyperRAM and
lower for the upload.

Read capture training
---------------------

The HyperRAM unit testbench trains the controller's read capture against the
device model with its eye on (``tb/unit/hram/training.sh``, bench
``hram_training_tb``). Each run gives the insertion delay G of the RWDS clock
buffer, tCKDS, per-bit DQ skews and a duty-cycle distortion of RWDS, and the
bench predicts the first and last passing settings from the budget's window
(0.90 ns <= O <= 3.868 ns with O = d + G - q, d = 64 steps, settings 0 to 124
in steps of 4, 25 ps each) and the rule of the HyperRAM device model document
for skew and distortion. ``HRAM_CAPTURE`` must give the first, last and
trained settings within one setting of the prediction, or failed where no
setting can pass. The bench then reads the pattern from slots 0 to 7 and
round trips of 1 to 64 records, resets the domain, trains again and repeats
the checks. Throughout, every ring-facing output must stay low until
``ready`` first rises, ``ready`` may rise only with training ended and 36
transactions after the release, ``HRAM_CAPTURE`` must read neither done nor
failed before the sweep has ended, and it must not change after training.
While training runs, the bench presents random requests, which the
controller must leave.

After a failed training the controller raises ``ready`` again and takes
write requests only. ``hram_training_tb`` therefore requires ``ready`` only
with done or failed shown (never neither, never both), ``ready`` within 100
cycles of a failure, no transaction and no ``read_valid``, ``read_done`` or
``read_timeout`` while it offers read requests for 2,000 cycles after a
failure, and a write of 32 and one of 5 records after the failure to make
one transaction each and to land in the model's array (slot s in words 2s
and 2s + 1, bits 31:16 first). After a failed retrain that a passing one
follows, every record written in the failed state reads back through the
controller. ``training.sh`` plants a ``read_valid`` pulse while the bench
offers reads (``v_plant_read_after_failure``) and a byte changed in the
model after a failed-state write (``v_plant_failed_write``), and both fail
as they must.

``make -C tb/unit/hram`` (and so ``make test``) runs the nine points below,
and ``make -C tb/unit/hram training_sweep`` runs 82: G of 0, 0.213, 0.413,
1.013, 1.763, 2.488, 3.113, 3.9, 4.7 and 5.213 ns at tCKDS 1.0 and 5.5 ns,
each without skew and with skews of up to 0.2 ns and a distortion of 0.1 ns
either way, steps of 17.5 and 32.5 ps, drifting tCKDS, G of 5.613, 6.5 and
8.0 ns and stuck bits that must fail, and eight runs in Icarus with X and
with the inverted byte outside the window. On the RTL of ``7bc4191`` all 91 runs
reported exactly the predicted settings. From an empty build folder the
default set took 25 s (45 s of processor time) and the sweep 28 s (1 min
47 s) on 15 shared processors.

.. list-table::
   :header-rows: 1

   * - Run
     - Predicted first, last, trained
     - Reported on the RTL of ``7bc4191``
   * - G 1.013 ns, tCKDS 1.0 ns, skew up to 0.2 ns, falling RWDS edges 0.1 ns late
     - 0, 60, 28
     - 0, 60, 28
   * - G 3.9 ns, tCKDS 5.5 ns, skew up to 0.2 ns, falling edges 0.1 ns early
     - 68, 124, 96
     - 68, 124, 96
   * - G 0.213 ns, tCKDS 5.5 ns
     - 0, 36, 16
     - 0, 36, 16
   * - G 4.7 ns, tCKDS 1.0 ns, skew up to 0.2 ns, falling edges 0.05 ns late
     - 100, 124, 112
     - 100, 124, 112
   * - G 6.5 ns, tCKDS 3.0 ns
     - None passes
     - Failed after 34 transactions
   * - G 1.763 ns, DQ5 stuck low
     - None passes
     - Failed after 34 transactions
   * - G 1.763 ns, a step of 0.01 ps (a delay that does not move)
     - 0, 124, 60, no edge
     - 0, 124, 60, no edge
   * - Icarus, G 2.488 ns, tCKDS 5.5 ns, skew, falling edges 0.1 ns late
     - 16, 116, 64
     - 16, 116, 64
   * - Icarus, G 6.5 ns
     - None passes
     - Failed

With ``TrainReads`` at 4 since ``1c26ce2``, ``ready`` may rise only 134
transactions after the release, and the figures of the table above come from
the controller with one read per setting. Nine runs with a wrong input must fail, each with its own message: the
prediction two settings high, G of 5.613 ns with the window widened to the
whole bit (training then passes where it must fail), the eye off, a delay
that does not move in a run that expects an edge, a stuck bit in a run that
expects a pass, and a ``ready``, a ``write_take``, a done status and a done
status with ``ready`` forced for one cycle in mid-training.

Read capture retrain
--------------------

The retrain cases run the host procedure of the interface specification
through the bench steps below, and a case with ``"retrain": true`` (every
retrain case, ``trace_hram_reset_mid_capture`` and
``trace_rp_write_meets_hram_reset``, whose capture ends soon after a
``clk_hram`` reset)
ends its capture the way the trace chapter asks after a retrain: it polls
``HRAM_CAPTURE`` until done or failed and reads ``TRACE_WRITE_POINTER``
until two reads 10 us apart are equal, before it drains the ring.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``hram_retrain`` status, wait, outcome
     - Steps 1 to 3: reads ``HRAM_CAPTURE`` (polling while a training runs) and keeps the count c, writes ``HRAM_RETRAIN`` with bit 0 and c and checks the response status (256 for any), and when asked polls for at most 1 ms for done or failed, reads ``TRACE_STATUS`` and requires ``ring_reset`` clear, the count c + 1, the outcome and bit 29 equal to failed
   * - ``hram_retrain_again`` status, delta
     - Writes ``HRAM_RETRAIN`` again with the count of the last ``hram_retrain`` plus delta, as a resent frame
   * - ``hram_retrain_wait`` outcome, delta
     - Step 3 alone, for a retrain started without waiting
   * - ``hram_eye_shift`` ps
     - Moves the HyperRAM model's read data eye from its next memory read on. Set right after an accepted write that is not held, it reaches only the training's own reads, because the ring requests no upload read from the end of the hold on. Use ``hram_eye_shift_training`` for a retrain that may be held
   * - ``hram_wait_read`` ns
     - Waits for the next memory read to start at the HyperRAM pins, then the delay
   * - ``hram_withhold`` ahead, word
     - Withholds RWDS in a coming memory read from a word on, with the task of the HyperRAM device model document
   * - ``hram_withheld`` kind, limit
     - Waits for the withheld read to end and checks the controller: ``upload`` needs ``read_timeout`` within 40 cycles of CS# rising, ``retrain`` also needs the ring to have accepted a retrain between CS# falling and ``read_timeout`` and to take its first record within the limit in ns after the acceptance, and ``training`` needs no ``read_timeout`` at the ring. It reads ``read_timeout``, ``write_take`` and the ring's acceptance inside ``awg_top``
   * - ``trace_settle_retrain``
     - The finish wait above
   * - ``retrain_spacing`` low, high
     - Requires the last retrain that the ring accepted to lie low to high ns after the first ``HRAM_CAPTURE`` read of a step that showed the previous training's result, and prints its time after the controller's end of that training and the record FIFO's level (``record_level`` of the ring) at that end and at the acceptance. It reads the ring's acceptance and ``capture_status`` inside ``awg_top``
   * - ``trace_dropped_change`` low, high
     - Reads the four ``TRACE_DROPPED`` counters and requires each to have risen by low to high since the last such step (from 0 at the first)
   * - ``hram_eye_shift_training`` ps
     - Moves the HyperRAM model's read data eye when the next training starts at the controller's retrain port, after any hold, so that the upload reads of the hold see the old eye and the training sees the new one
   * - ``retrain_hold`` low, high, whole, level low, level high, reset
     - Waits for the last accepted retrain to end and requires its hold, from the acceptance to the first ``clk_hram`` edge at which the ring answers ``HRAM_CAPTURE`` with bit 25 clear, to last low to high ns, the retrain to end (``capture_status`` done or failed again) within whole ns of the acceptance, the record FIFO level (``record_level`` of the ring) at the hold's end to lie in the level range (not checked at -1), and, when reset is 0 or more, a ``clk_core`` reset to fall inside the hold and the hold to end within reset ns of its assertion. It reads the ring's acceptance, its ``HRAM_CAPTURE`` answer and the controller's ``retrain`` and ``capture_status`` inside ``awg_top``
   * - ``hram_backlog`` period, low, high, tolerance, rate
     - From ``ready`` after the last retrain that passed, takes the CS# fall of every transaction at the HyperRAM pins and decodes CA47 and CA46 from DQ at the first CK rising edge, until the first memory read. Intervals between the write bursts from the second on must mostly be period ``clk_hram`` cycles and all lie in low to high, and the first read must start within tolerance percent of L / (w - r) after ``ready``, with L the record FIFO level at ``ready``, w 32 records per period and r the rate in records per ms. The decoded read must be the HyperRAM model's next memory read

The steps ``retrain_spacing`` and ``trace_dropped_change`` were each seen to
fail. ``retrain_spacing`` failed on the first timing of
``trace_retrain_back_to_back`` (9.28 and 78.84 us). ``trace_dropped_change``
failed with a rise of 0 where it asks for at least 1 in
``trace_extension_dropped`` and ``trace_retrain_failed`` with their earlier
timing, and with rises of 66 to 76 per channel where it asks for 0 in
``trace_retrain_back_to_back`` on the 1,024-record FIFO.

The steps ``retrain_hold`` and ``hram_backlog`` were each seen to fail.
``retrain_hold`` failed on the mutants ``retrain_never_held`` (held 10 ns
where 1 to 94.3 us is required, and a level of 1,002 at the hold's end) and
``retrain_hold_level_low`` (held 129.24 us, ended 188.94 us after the
acceptance, level 100), and on a planted reset bound of 10 ns.
``hram_backlog`` failed with its expectations planted at a period of 89
cycles, a range of 91 to 89 and 25 million records per second (168.5 us
expected against 108.98 us measured). The agreement of the decoded read
with the model failed in a copy of the bench that decodes CA45, set in every
command, as the read bit.

``tb/mutants.py`` holds two faults in ``trace_ring`` for the hold:
``retrain_never_held`` (the hold flag never set), caught by
``trace_retrain_back_to_back``, ``trace_retrain_after_failure``,
``trace_retrain_longest_hold`` and ``trace_retrain_hram_reset_held``, and
``retrain_hold_level_low`` (a hold level of 100 records), caught by
``trace_retrain_longest_hold``.

The expected settings come from the budget's window as for the first
training, with the eye shift and the alternate shift of the HyperRAM device
model document. ``trace_retrain_alternate_edge`` compares them exactly,
the others within one setting. The HyperRAM controller bench retrains as
well (``hram_training_tb``). After the two trainings of each run the eye
moves by ``+retrain_eye_shift_ns`` and the controller is retrained through
its retrain port with the pattern at slot 4096. Done and failed must read 0
in the cycle after the port takes ``retrain``, ``ready`` must drop, a second
pulse in mid-training must be ignored, the retrain must make 133
transactions and reach ``ready`` within 6,700 cycles (the first training
within 6,900 after the release), slots 0 to 7 must keep the records written
over them, and a failed retrain must show first and last 127, no edge 0 and
the setting of the last training that passed. A second retrain follows when
the run moves the eye back (``+recover_eye_shift_ns``) or the first one
failed. ``+exact=1`` requires the settings without the tolerance of one
setting.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected and reported on the controller of ``1c26ce2``
   * - G 2.3 ns, eye 0.5 ns later, then 0.5 ns earlier
     - 4 to 120 and 60, then 0 to 100 and 48 in 5,916 cycles, then 24 to 124 and 72 in 6,012 cycles
   * - G 0, eye 0.8 ns later, then back
     - 0 to 28 and 12, then failed with 127, 127 and the setting 12 after 129 transactions, then 0 to 28 and 12 in 5,640 cycles
   * - G 2.298 ns, exact, without and with an alternate shift of 0.15 ns
     - 4 to 116 and 60, and 4 to 112 and 56
   * - G 2.298 ns, exact, alternate shift of -0.15 ns
     - 8 to 116 and 60, the shrink at the first end leaving the centre
   * - Sweep: G 2.3 ns with skew, eye moved -0.8, -0.5, 0.5 and 0.8 ns, and Icarus with the alternate shift
     - Within one setting of the prediction

The default set of ``training.sh`` now has 26 runs and the sweep 104, and
both passed on the controller of ``1c26ce2`` (in 40 s and 45 s). A done
status forced in the cycle after ``retrain``, a retrain limit of 5,000
cycles and an exact run predicted one setting high each fail with their own
message.

On commit ``25e3534``, whose controller is that of ``970a03f``, the short run
passed 94 of 94 (91 cases with ``cases_current``, ``self_test`` and
``trace_self_test``) in 4 min 8 s with its build and 23 min 16 s of
processor time. The ten retrain cases of the short set took 4 to 31 s each,
``trace_retrain_status_masked`` the longest. The default set of
``training.sh`` passed 26 of 26 on the same controller.
``trace_retrain_refused_not_reset`` passed on the RTL of ``be2d4d5`` in
2,263 s, and its ring matched for 15,025 records read and 63,308 drops.
``trace_retrain_room_limit`` and ``trace_retrain_refused_refill`` passed on
``25e3534`` in 2,425 s and 2,409 s, refused at 8 free slots and accepted at
16, and accepted after the 30 us wait behind 32 freed slots. Their first
runs, without the free-up after the retrain, timed out draining the whole
ring.

Two parts of the time of these cases were spent outside the design. The
runner gave the model all 286,470 pin triggers of each channel for its 2,000
cycles, and the model took 23 minutes over them on the project machine. The
runner now gives the model only the triggers before its last cycle and keeps
the whole list in ``model_case.json`` for the ring comparison. For
``trace_retrain_room_limit`` the stimulus, every expectation file and every
model output but the trigger listing were byte-identical, made in 2 s. The
``EHXPLLL`` model woke at every VCO half period, 2.32 billion times per
simulated second for the two PLLs, and Verilator's scheduler took most of
the simulation time (62% in one profile). It now wakes only where an output
changes, and the FPGA shell chapter gives the rule that keeps every edge on
its picosecond. A 4 ms cut of ``trace_retrain_room_limit`` gave the same
log and ring with both models, in 48.2 s before and 39.7 s after, run side
by side. With the new ``EHXPLLL`` model and before the trim,
``trace_retrain_room_limit`` passed at full length in 2,250 s, with the
short run beside it on three cores: about 1,380 s in the model, 808 s of
simulation and the rest in the ring comparison, with 11,832 records matched
and 16,775 or 16,776 drops per channel. The trimmed case was not run whole,
and its parts add up to about 960 s. The cases still fill the whole ring
from the channels at the worst legal rate. A ring preloaded through the pointers or built with fewer slot
bits would not run the 2^21-record ring that they check.

Faults were planted in copies of the RTL of ``be2d4d5`` to see which the
retrain cases catch.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Pattern of every retrain at slots 0 to 7
     - ``trace_retrain_pattern_slots`` fails at position 1. Before the case rewound the upload it passed, because the upload FIFO already held those records
   * - Ring accepting a resend whose count differs
     - ``trace_retrain_idempotent`` fails with the count 2 and a training running after the second resend
   * - Ring requesting bursts while a training runs
     - Not caught by ``trace_retrain_pattern_slots`` or ``trace_retrain_mid_traffic``, because the controller takes no request until the training has passed, so the fault changes nothing at the pins
   * - Ring not masking done and failed while its training flag is set
     - Not caught by ``trace_retrain_idempotent`` or ``trace_retrain_status_masked``
   * - ``TrainReads`` of 1 in the controller
     - ``trace_retrain_alternate_edge`` fails: the lucky pass at setting 0 makes the first setting 0

Open points
-----------

The bench takes the RUN cycle as the ``reg_phase`` cycle in which the
channel's ``command_run`` input is high, the cycle in which the subsystem
chapter says the channel acts on its command. It reads that input only to
time the triggers of ``trigger_first_armed_cycle``.

The pins cannot reset the core, word, HyperRAM or USB domain alone, except
the USB domain through a stopped bridge clock. ``reset_core_alone``,
``reg_usb_reset_mid_request``, the word-domain resets of the phase cases and
the trace cases force the reset nets of ``awg_top`` (``core_rst_n``,
``usb_rst_n``, ``word_rst_n``, ``hram_rst_n``) and release them just after
an edge of their own clock. ``reg_access_timeout`` forces the subsystem's
``reg_acknowledge`` net of ``awg_top`` low, and the cases that stall the
ring writer hold ``clk_hram`` and ``clk_hram_90`` low.

The model lacks these inputs, which the runner supplies around it: host
commands between cycles, STOP, software triggers, clock stops, domain
resets and the arming time. A software trigger or a STOP reaches the
subsystem at a cycle that the pins do not fix, so ``software_trigger_stop``
runs twice. The first run records the cycle of every register write at the
subsystem's register port. The runner then takes the software trigger in
cycle 4 and the STOP in cycle 3 of the subsystem chapter's register timing,
gives the triggers to the model, cuts the model's stream to the idle sample
from W[s + 4] with a stop record, and interpolates it again with the model's
own interpolator. The second run compares against that. The model's ``error_status`` joins
uncorrectable played words and table errors, while ``STATUS`` bit 6 is set
by uncorrectable played words alone, so the bench takes bit 6 from the
model's uncorrectable count.

What is not checked: the first value of the DAC ramp (0 by the interface, but the bench takes the first sample it sees as the start), the ECC
flags of a stop record (``software_trigger_stop`` injects no errors), the
DAC pins being low during a word-domain reset, and a register access in the
exact first ``clk_usb`` cycle after a core reset. The bench sends the frames
of ``reset_core_alone`` 10 ns after the release, which puts their first byte
in one of the first USB cycles after it, and it does not observe that cycle
itself.

Second trigger condition, not checked at the top level: the one cycle by
which a memory write accepted during COMMIT holds it. ``commit_register_accesses``
passes unchanged on a copy of the RTL in which the write does not hold the
COMMIT engine, so the hold is not observable at the pins with these writes.
The core reset of ``holdoff_across_core_reset`` ends a window that is
thousands of cycles old, because COMMIT must pass again before a trigger has
an effect, so a reset within 16 cycles of a taken trigger is not run. The
stopped-channel case stops idle channels only, since a busy channel cannot be
stopped. The hand-worked events cover tables
without errors, so ``ecc_table_256_279``, ``table_write_beyond_depth`` and
the commit cases have none, and the two-run case
``software_trigger_conditions`` has none because its trigger cycles are
known only after the first run. The generator's reading of the playback
rules and the model were written from the same specification, so a rule
that both read alike and the specification means otherwise would not be
caught.

Trace path and window, not checked:

* ``trace_publish_after_write``. The HyperRAM model has no switch that delays
  the completion of a write, and the pins cannot stall a burst. The cases
  show only that every record the host reads equals the model's record, and
  the model returns ``0xA5A5`` for an unwritten word in Verilator.
* ``trace_rp_write_passes_read``. Holding a HyperRAM read in flight needs the
  same missing switch, and the slot is refilled only after the ring wraps
  past 2,097,152 records while that read is held. The host procedure also
  writes ``TRACE_REWIND`` after every read-pointer move, which clears such a
  read anyway. The trace-ring model covers the rule.
* What a core reset does to capture, the record FIFO and ``TRACE_DROPPED``,
  which the specification does not state. Cases with a core reset compare
  the ring only before it.
* The channels whose triggers the model does not know. In
  ``reg_usb_loss_mid_request``, its sweep and ``reg_usb_reset_mid_request``
  the software-triggered channel 3 is left out of the port check, and its
  records are taken out of the ring before the comparison.
* Cases without a setup step or a finish step: ``host_frames`` and
  ``reg_error_responses``, which play nothing, and
  ``reg_power_on_heartbeat``, which powers up in its own way. These compare
  no ring.
* The exact cycle of each ``WINDOW_STATUS`` change, a re-arm while a capture
  runs, a ``WINDOW_CONTROL`` write while armed, and the clear by a core
  reset. The cases poll for done and read armed after a re-arm.
* The records lost at a ``clk_hram`` reset assertion. A record offered within
  two cycles of it may be counted as dropped or lost in the FIFO uncounted,
  and the counter check allows either. A ring that the host never read
  allows the counter as many more drops as its events could have offered.
* The HyperRAM model's reports of a command cut by a forced ``clk_hram``
  reset, which the bench prints and does not count (one in
  ``trace_rp_write_meets_hram_reset`` on commit ``f54646b``).
* The netlist smoke test, whose bench build does not see the core bus. It
  drains the ring over the USB pins and compares it with the RTL run's, and
  for ``conditions_same_cycle`` with the hand-worked events, but it does not
  compare the ring with the model's record list itself.

Splice check in co-simulation
-----------------------------

The splice check (``holm_awg.check``) is tested by
``tests/cosim/test_check.py`` and ``tests/cosim/test_review_rows.py`` on the
co-simulation harness, from its specification. Some tests play on harness
builds with a fault planted in a copy of the RTL, and ``test_review_rows.py``
adds a transport that logs every request and can drop a request, lose a
response or answer late. Where the fourth column gives a bad input, the
test was run once on it and failed. Those variants (copies of the library
with one rule changed, or earlier inputs) are not kept. The statuses are from
one run of both files on a clean export of commit ``c364284`` (37 passed and
1 skipped in 436 s, on one processor that other jobs shared), and the times
are those of the check alone, without the builds.

.. list-table::
   :header-rows: 1
   :widths: 26 7 37 18 12

   * - Test
     - Finding
     - What it checks
     - Failed on
     - Status
   * - ``test_residues_pass``
     - R91
     - ``splice_residues.json``, pin pulses and software triggers, exit status 0, boundaries 1 to 16 of both channels and all 16 offset and residue pairs of channel 0 passed, a drain line with an eye check for every run, and only the boundaries into the constant entry of channel 1 unobservable (2)
     - The earlier input, with constant segments on channel 0: four of its boundaries are unobservable, and the pairs (0, 3) and (2, 0) are reached only there
     - Pass, 26 s
   * - ``test_jump_cut_pass``
     - R91
     - ``splice_jumps.json``, jumps on pin 0 edges 17 cycles apart, every goal met, a loop and the jump a cycle later compared inside one window
     - Not run on a bad input
     - Pass, 22 s
   * - ``test_example_sequence_complete``
     - R104
     - ``example_sequence.json`` with the defaults through the bench program: exit status 0 in 2 runs of at most 112, 33 of 33 goals, the jump into the constant entry and its loops listed as ``unobservable shift 1 2 3``, a drain line for every run
     - The check of release 1.3: status 3 after 8 runs
     - Pass, 41 s
   * - ``test_trigger_phase_complete_with_a_batch_read_again``
     - R104, R106
     - ``check_trigger_phase.json`` with the defaults: status 0 in 2 runs of at most 136, 48 of 48 goals. The eye moves 0.6 ns after the reader's own retrain in the drain of run 2, and that drain reads its batch again (``batches read again 1``), which the summary adds up
     - Eye checks in the drain of run 1 only: run 2 shows 0 checks
     - Pass, 49 s
   * - ``test_constant_head_unobservable``
     - R105
     - ``check_constant_head.json`` on the build with head lanes shifted at offset 2 after residue 1: the successor into the constant entry, which carries the fault, is listed as ``unobservable shift 1 2 3`` and not passed, and the successor into the ramp that follows passes
     - Every boundary judged observable: the faulty successor passes
     - Pass, 10 s
   * - ``test_unreachable_goal_named``
     - R104
     - ``worst_rate.json`` on channel 0, 64 entries, K = 8: status 3 after 3 runs of at most 28, boundaries 6 to 8 not covered with the reasons ``window not identified`` and ``counted windows not identified``
     - The reason ``not reached again`` for an unidentified window
     - Pass, 19 s
   * - ``test_planted_splice_offset_fails``
     -
     - Head lanes shifted by one at offset 2 after residue 1. Fails, naming boundaries 3 and 22 of channel 0 (offset 2, residue 1) and no other
     - Not run on a bad input in this release
     - Pass, 23 s
   * - ``test_planted_stale_history_fails``
     -
     - Lane 0 of the refilled jump-target head buffer kept stale. Fails on 32 boundaries, every jump and the loop one cycle before it
     - Not run on a bad input in this release
     - Pass, 10 s
   * - ``test_dropped_records_fail``
     -
     - On the build whose trigger pin 2 resets ``clk_hram`` alone, a reset of 40 cycles 2,000 cycles after capture is on, at the worst record rate. Fails with ``records dropped`` (8 to 10 on each channel) and a ring reset, and compares no boundary. Release 1.4 made the drops with a failed retrain, after which the ring then took no record
     - The failed retrain of release 1.4 on the held-retrain RTL, whose ring goes on writing after a failure: no record dropped, and the check ended with status 3 in CI on ``270e790``
     - Pass, 14 s
   * - ``test_idle_without_end_record_fails``
     - R89
     - No end record on a planted build. Fails with ``no end record`` on both channels (``COSIM_FULL=1`` only)
     - Not run in this release
     - Not run on the present check. It passed in 14 s on ``cb3b4c4``
   * - ``test_unidentified_window_abandoned``
     - R95
     - A counted window on a channel cut every 17 cycles, not identified, armed eight times and abandoned with a write of 2, and the check passes
     - Not run on a bad input in this release
     - Pass, 22 s
   * - ``test_argument_out_of_range``
     - R96, R107
     - Thirteen argument sets (ranges, a channel not described, pulses without the simulation, a folder without the model) raise ``CheckArgumentError`` with no byte sent
     - A plain ``ValueError``, as in release 1.3: all 13 fail
     - Pass
   * - ``test_range_error_exit_status``
     - R107
     - Eight option sets through the bench program (depth, entries, runs, play, boundaries, a channel not described, a pulse file that is not JSON, a pulse pin without the rising edge): exit status 2, one ``error:`` line, no bus log
     - The bench program of release 1.3: status 1
     - Pass, 3 s in all
   * - ``test_mixed_conditions_pass``
     - R90
     - ``review_mixed_conditions.json``: the board holds off six pin edges that follow a software trigger without a record, and the check passes with 69 boundaries compared and 24 of 24 goals (see the design review row)
     - Exact pin pulses for the pin condition of a mixed channel: fails at word 535
     - Pass, 14 s
   * - ``test_start_window_wait_ends_on_the_count``
     - R95
     - ``review_short_start.json`` channel 0, ``SYNC_RUN`` answered 10 us late: the end record (cycle 140) comes before the first ``STATUS`` read (cycle 465), the window is read before ``SYNC_STOP``, and start and end pass
     - A wait without the count: the window is read after ``SYNC_STOP``
     - Pass, 6 s
   * - ``test_lost_sync_run_response``
     - R93, R95
     - ``SYNC_RUN`` response lost: one ``SYNC_RUN`` request and one core bus write, one start, status 0, ``SYNC_STOP`` 110 us after the capture start and before the window read
     - The port's resend: two requests and a second start. The count used after the loss: the wait ends at once. No bound on the wait: stopped at 20 ms of simulated time
     - Pass, 6 s
   * - ``test_lost_sync_run_request_abandons_the_start_window``
     - R93, R95
     - The ``SYNC_RUN`` request of run 2 lost: no channel plays in run 2, its start window on channel 1, which still holds its count of run 1, is abandoned without failing, and run 3 meets the goal, status 0 in 3 runs
     - The stale count taken after the loss: ``not started``
     - Pass, 19 s
   * - ``test_core_reset_after_the_capture_read_fails``
     - R92
     - Core reset on the build ``core_reset_on_pin_3`` just before the step 8 ``TRACE_CONTROL`` write: ``run 1 failure core reset``, not ``capture disabled``, no boundary compared
     - The rules of a core reset removed: status 3 with the run compared
     - Pass, 9 s
   * - ``test_core_reset_between_runs_fails``
     - R92
     - Core reset after the step 8 reads of run 1: run 1 compared and passed, ``run 2 failure core reset``
     - The rules of a core reset removed: status 3 after 3 runs
     - Pass, 9 s

Not tested: ring resets, read time-outs, records discarded by a
resynchronization, records released without a check and undated records as
causes of a failed run, a core reset while accesses of the check are in
flight, a loss of lock in which ``clk_core`` stops, a played channel without
any observable boundary (not checkable), the bench program's status 2 for
``--pulses`` without ``--sim``, which cannot be told from the status 2 of a
missing device on a machine without one, and the check on a board.

Self-test and long drain in co-simulation
-----------------------------------------

The bring-up self-test (``holm_awg.selftest``) is tested by
``tests/cosim/test_selftest.py``, and the eye checks of a long drain
(``TraceReader``) by ``tests/cosim/test_long_drain.py``, both on the
co-simulation harness, from the self-test chapter and the long-capture
section of the host guide. The memory faults are planted by
``tests/cosim/planted.py`` in a copy of the RTL, one build each. Where the
third column gives a bad input, the test was run once on it and failed.
Those variants are not kept. The statuses are from one run on a clean export of
commit ``c364284``, each file on one processor that other jobs shared (9
passed and 1 skipped in 278 s, and 5 passed in 158 s). The times of the
self-test are those of the self-test itself, and a fresh planted build adds
29 to 44 s.

.. list-table::
   :header-rows: 1
   :widths: 30 38 20 12

   * - Test
     - What it checks
     - Failed on
     - Status
   * - ``test_selftest_passes``
     - Channel 0, 64 words, 20 us hold: every step passes, each line in order with its figures. The training run read from ``HRAM_CAPTURE`` straight after the step (44 to 96, chosen 68) has both edges inside the sweep, the centre setting, a width of at least 32 steps and margins of at least 16 steps, and the line gives them in steps and in ns. The memory step leaves 12 and 9 address lines, 32 bit-pattern words, 3 table tests, 512 samples, no probe, INJECT counts of 1 and 1, and the channel's progress line
     - The check-bit build, whose memory step fails
     - Pass, 41 s
   * - ``test_selftest_fails_at_training_with_a_narrow_eye``
     - Eye closing at 2.6 ns: the retrain passes with 60 to 96 (36 steps, at least the 32 of the nominal step), both edges seen, and the step fails on the width (40) and the first margin (20), with memory, DAC and playback not run and no model fault
     - The rules of 32 and 16 steps, under which this run passes
     - Pass, 1 s
   * - ``test_selftest_fails_at_training_with_the_eye_outside``
     - Eye of 3.9 to 4.5 ns, opening after the latest sampling point: three failed attempts, no setting passed, no model fault
     - Eye opening at 1.4 ns, where the self-test passes
     - Pass, 2 s
   * - ``test_selftest_program_exit_status``
     - The narrow eye through the bench program: exit status 1, the training line names the width rule, and the ``error:`` line
     - The board's own eye, exit status 0
     - Pass, 1 s
   * - ``test_stuck_bit_breaks_the_memory``
     - 64 zero samples played once raise ``CORRECTED_COUNT`` by 16 on the stuck-bit build and by 0 on the unchanged one
     - The unchanged build in place of the planted one
     - Pass, 1 s
   * - ``test_selftest_names_a_planted_memory_fault[wave_bit_20_stuck]``
     - Codeword bit 20 stuck at 1 in words 0 to 1,023: the memory step fails at the first bit-pattern play through the corrected count, naming ``data bit 20 (sample 1 bit 4) stuck at 1, seen in words 0 to 15`` after a search of at most 16 probes (10)
     - The unchanged build, whose memory step passes
     - Pass, 11 s
   * - ``test_selftest_names_a_planted_memory_fault[wave_check_bit_70_stuck_low]``
     - Check bit 6 stuck at 0 in words 2048 to 4095, which patterns A and B over 64 words never reach: the second bit-pattern play fails, naming ``check bit 6 (codeword bit 70) stuck at 0, seen in words 2048 to 2063`` (9 probes), and the failed check leaves no bit-pattern figure
     - The unchanged build
     - Pass, 12 s
   * - ``test_selftest_names_a_planted_memory_fault[wave_address_line_10_stuck_low]``
     - Waveform address line 10 stuck at 0: the address walk fails, naming ``address line 10 stuck or shorted, word 0 read back as word 1024`` without a search
     - The check-bit build, which gives another fault
     - Pass, 15 s
   * - ``test_selftest_names_a_planted_memory_fault[table_start_word_bit_3_stuck_high]``
     - Codeword bit 8 of every table entry stuck at 1, which the decoder corrects on every read: the table tests fail, naming ``sequence table: data bit 8 (start_word bit 3) stuck at 1`` (8 probes)
     - The unchanged build, whose memory step passes
     - Pass, 50 s
   * - ``test_selftest_passes_all_channels``
     - All four channels and the whole memory (``COSIM_FULL=1`` only)
     - Not run on a bad input
     - Not run with the present memory step and splice check
   * - ``test_a_move_leaves_the_setting_outside_the_eye``
     - ``worst_rate.json`` for 20,000 cycles, read while the channels play and then drained, with eye checks of 2,048-record batches. The eye starts at -0.85 ns (run 76 to 124, setting 100) and moves in ten steps of 0.1 and 0.15 ns between trace reads, six of them (0.9 ns) inside the second batch. Every retrain passes, and the check after those six finds the setting in use (92) outside its run (32 to 84)
     - Only the first two moves: no setting outside a run
     - Pass, 66 s with the drain
   * - ``test_drain_equals_the_model_with_no_drop``
     - The same drain: 9,432 records equal the model's stored records and events, ``TRACE_DROPPED`` rises by 0 on every channel, and the seven retrains drop nothing
     - A check that keeps every batch: the records read outside the eye differ
     - Pass
   * - ``test_eye_checks_are_counted``
     - One batch read again (2,048 records), six checks for five batches, no record released without a check, one retrain per check and one before the first read
     - A check that keeps every batch: no batch read again
     - Pass
   * - ``test_without_the_check_the_drain_differs_from_the_model``
     - The same moves with ``eye_check=False``: one retrain only, no drop, 9,484 records of which 5,068 differ from the model's, the first at record 4,416
     - Only the first two moves: every record equals the model's
     - Pass, 51 s with the drain
   * - ``test_program_drain_reports_eye_checks``
     - The bench program plays the worst-rate sequence for 100 us and drains with ``--batch 256``: 1,016 records, ``eye checks 4, batches read again 0 (0 records), records released without a check 0`` and four retrains. A second play of 50 us drained with ``--no-eye-check`` prints no check and no retrain
     - The second drain without ``--no-eye-check``: it prints two checks
     - Pass, 41 s
   * - ``test_checked_drain_equals_the_model`` (five cases, ``tests/cosim/test_eye_drift.py``)
     - ``worst_rate.json`` for 20,000 cycles, upload 40 MB/s, a check every 2,048 records, while the HyperRAM model's eye drifts linearly (``eye_drift``) at 1, 8, 128, -128 and 144 times 7.2 ps per ms, the drift that the budget allows, from -0.85 ns (+0.85 ns falling). Records and events equal the model's, no drop, one check per batch and per batch read again (0 in every case), settings moving with the drift (100 to 48 at 128 times, 32 to 88 at -128), eye within +/-0.9 ns
     - The 128 and 144 cases with ``eye_check=False`` forced in a copy of the test: compare_records failed at record 8,064 (``fbfffc34``, model ``040003cb``) and at record 7,168
     - Pass, 16 to 18 s each
   * - ``test_without_the_check_the_drain_differs_from_the_model`` (two cases, ``tests/cosim/test_eye_drift.py``)
     - The same drain at 128 and -128 times with ``eye_check=False``: same record count as the model, no drop, and records that differ (1,520 from record 8,064; 2,864 from record 6,720)
     - 64 times (an earlier run outside the tests), where the eye does not pass the setting and every record equals the model's
     - Pass, 13 to 15 s each
   * - ``tests/cosim/drain_rate.py --cycles 120000`` (release step, trace drain rate)
     - Four channels at the worst legal record rate for 120,000 cycles through both bridge settings, with one eye check in the middle of play and one at the end of the drain. It fails on any ``TRACE_DROPPED``, a drop in a retrain, a failed retrain, a record released without a check, a missing check in play, or an event, record or DAC word unequal to the model. 54.63 MB/s with the bridge at one byte per clock and 37.30 MB/s at 40 MB/s while playing, 2 checks each, none read again, 56,460 events equal to the model
     - None recorded
     - Pass, 239 s

The eye moves between two trace read frames, never inside a retrain, so no
training sweep sees two positions. The drift tests move it continuously instead. Not tested: a stuck bit that gives a wrong
sample rather than a corrected one, two stuck bits in one word or entry, a
stuck cell outside the bit-pattern words and entry 0, and the self-test on a
board.

Read capture retrain in co-simulation
-------------------------------------

The read capture retrain of the host library (``TraceReader`` and the
retrain procedure) is tested against the ring's hold by
``tests/cosim/test_review_rows_retrain.py`` on the co-simulation harness.
The tests follow the read capture retrain of the trace chapter and the
host procedures of the interface specification. The ``clk_hram`` reset
and the core reset come from two builds planted by
``tests/cosim/planted.py``. In ``hram_reset_on_pin_2``, trigger pin 2
holds the PLL B lock input of the reset block low. In
``core_reset_on_pin_3``, trigger pin 3 holds the PLL A lock input low.
The transport of ``test_review_rows.py`` can also lose a response. Where
the fourth column gives a bad input, the test was run once on it and
failed. Those variants are not kept. The statuses come from one run of the
file (4 passed and 1 skipped in 101 s on 3 shared processors). The times
are those of each test with its model run and without the builds.

.. list-table::
   :header-rows: 1
   :widths: 26 7 37 18 12

   * - Test
     - Finding
     - What it checks
     - Failed on
     - Status
   * - ``test_small_batch_drain_at_the_worst_rate_drops_nothing``
     - R97
     - ``worst_rate.json`` for 40,000 cycles at 40 MB/s upload, with eye checks of 64 records while the channels play and of 1,024 in the drain. Seven of the nine checks in play come 16.5 to 16.6 us after the poll that showed the training before ended, and retrains are seen held. The 19,664 records and their events equal the model's, ``TRACE_DROPPED`` rises by 0, and no retrain drops a record
     - The build ``retrain_not_held``: 1,910 to 1,913 records dropped per channel
     - Pass, 46 s
   * - ``test_small_batch_drain_drops_without_the_hold``
     - R97
     - The same drain on ``retrain_not_held``. Every channel must drop, and the judgement of the test above must fail (``COSIM_FULL=1`` only)
     - Not run on a bad input
     - Pass, 87 s
   * - ``test_lost_first_retrain_answer_across_a_ring_reset``
     - R101
     - The first retrain (c = 1), a batch check. Its answer is lost after the write is made, ``clk_hram`` is reset, and the host decides 200 us later. One write is sent, and the result is that of the first training after the reset (count 1). The 1,024 pending records are counted lost, and from 1.1 us after the reset the events equal the model's
     - A resend that ignores ``ring_reset``: two writes, count 2
     - Pass, 19 s
   * - ``test_ring_reset_in_a_drain_counts_the_pending_batch``
     - R102
     - A ``clk_hram`` reset with 2,048 records kept and 384 pending. The pending batch is counted lost (1,024, with the 640 received after the reset), and the kept records equal the model's. From 1.22 us after the reset the events equal the model's, and ``TRACE_DROPPED`` rises by no more than the records offered while the FIFO was closed
     - No count of the pending batch: ``lost`` 0
     - Pass, 17 s
   * - ``test_core_reset_meets_the_retrain_write_of_a_check``
     - R103
     - A core reset meets the ``HRAM_RETRAIN`` write of a check while the channels play. The write gets the error response. ``TRACE_WRITE_POINTER`` and ``TRACE_CONTROL`` are read, capture is enabled again, and the write is sent again with the same count 15 us later. No record is released unchecked, and the kept records are the model's up to the reset, less the 48 in the cleared FIFO
     - The release 1.4 rule: 16 records released unchecked
     - Pass, 19 s

Not tested: the late answer of a timed-out access that meets the write,
because the harness has no control that stalls ``clk_hram``, and a
``clk_core`` reset during a held retrain.

C library in co-simulation
--------------------------

The C library (``host/c``) is tested on the co-simulation harness by
``tests/cosim/test_clib.py``, through the scenario driver
``tests/cosim/clib/driver.c`` and, for the example program, the logging relay
``tests/cosim/clib/relay.py``. Where the third column gives a bad input, the
test was run once on a copy of ``host/c`` with that fault (``CLIB_SOURCE``) and
failed. Those copies are not kept. The statuses are from runs of
``test_clib.py`` in three processes on three processors that other jobs shared,
and the times are those of the scenario with its model run.

.. list-table::
   :header-rows: 1
   :widths: 30 38 20 12

   * - Test
     - What it checks
     - Failed on
     - Status
   * - ``test_playback_commit_passed``
     - ``playback.json`` loaded through the C library, the table entries that it gives only: COMMIT passes on all four channels
     - Not run on a bad input
     - Pass, 23 to 37 s with the scenario
   * - ``test_playback_events_equal_model``
     - The same play with the pin pulses of ``test_playback``: 4,385 events equal the model's, every length residue and every splice offset on every channel, 64-sample entries on channels 1 and 2
     - Timestamp low field cut to 11 bits in ``awg_record_decode``
     - Pass
   * - ``test_playback_records_equal_model``
     - 4,407 records equal the model's stored records, none undated
     - A planted record bit in the test (kept in the test)
     - Pass
   * - ``test_playback_dac_equals_model``
     - 49,402 DAC words of channels 0 and 1, every word up to the end of the DAC capture, equal the model's DAC lanes
     - Waveform lanes 0 and 1 swapped in ``awg_waveform_pack``
     - Pass, 3 s
   * - ``test_playback_window_equals_model[2]``, ``[3]``
     - Windows of channels 2 and 3, depth 32, started by the next boundary after cycles 346 and 12,526, 128 entries each with six boundaries inside, equal the model's output words; the first 40 words read again by single register reads agree with the window read frames
     - Even window lanes taken from the high half in ``awg_window_decode``; the waveform lane swap
     - Pass
   * - ``test_playback_no_model_faults``
     - No bridge, HyperRAM, DAC or pin fault of the harness models
     - Not run on a bad input
     - Pass
   * - ``test_worst_rate_eye_checked_in_play``
     - ``worst_rate.json``, pin 0 every 17 cycles for 8,000 cycles, read in play with 512-record batches; the eye moves from -0.85 ns to 0 ns after 600 records, and the second check in play reads its batch again; checks equal batches plus batches read again, no record released unchecked or lost
     - An eye check that keeps every batch (``holds``)
     - Pass, 15 to 27 s with the scenario
   * - ``test_worst_rate_no_drop``
     - ``TRACE_DROPPED`` 0 on every channel before and after, and no record dropped in the 11 retrains
     - Not run on a bad input
     - Pass
   * - ``test_worst_rate_records_equal_model``
     - All 4,472 records and 4,460 events equal the model's up to the cycle before capture stopped
     - The eye check that keeps every batch: record 832 on differs
     - Pass
   * - ``test_unplug_recovered``
     - ``playback.json`` with the pulses of ``test_unplug``; the bridge unplugged 5 bytes into a register read and 100 bytes into a trace read response, each followed by ``awg_recover_after_unplug``; the clock loss count rises by 2, no access time-out
     - Recovery without step 1 of the ring procedure: the drain stops with records that the upload does not give
     - Pass, 30 to 64 s with the scenario
   * - ``test_unplug_events_and_records_equal_model``
     - 14,830 events and the records up to model cycle 86,000 equal the model's across both unplugs, 447 records discarded and read again
     - The recovery without step 1
     - Pass
   * - ``test_event_file_equals_python``
     - ``clib_events.json`` (four channels that end by themselves) through the C library and through the Python library: the two event list files are equal byte for byte (537 bytes), and the C library's holds the model's 35 events
     - A space before each line end in ``awg_events_write`` (the model comparison alone passes)
     - Pass, 17 to 28 s
   * - ``test_example_program_equals_model``
     - ``holm_awg_example --sim`` through the relay: exit status 0, no record dropped, its 4 events and its whole window of 2,048 entries equal the model
     - Boundary entry field one bit too high; the window lane fault
     - Pass, 21 to 39 s

Not tested: the device back end on a board, a full 280-entry table load
through the C library in co-simulation (the fake board tests write entries
278 and 279), the C library's retrain procedure across a clk_hram or clk_core
reset in co-simulation, and a failed training.

C library unit tests
--------------------

``make -C host/c test`` builds the C library with its unit tests in
``host/c/tests`` under AddressSanitizer and UndefinedBehaviorSanitizer and
runs each test in a process of its own with a 120 s limit, so that a crash,
a sanitizer report, a leak or a hang fails the test. The tests run against
the fake board of ``holm_awg_fake.h``, through a tap stream that records
every request frame and can change or delay answers, and the device back end
runs against a fake of the 13 libftdi1 calls that it makes. The expected
values of packing and decoding are typed in from the Python library and
from the hand-worked frames of its tests. On ``c5639e9`` they passed 74 of
74.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Group
     - What it checks
   * - frames (7)
     - CRC, request and response layouts of register, burst and trace frames, bad requests refused and damaged responses dropped
   * - port (11)
     - A lost request and a lost response sent again with a new tag, late responses with an old tag dropped, three lost responses giving a link error, refused accesses not sent again, the access time-out, trace reads and single writes sent once, long bursts split, junk and stale bytes dropped
   * - subsystem (13)
     - Table entries and waveform words packed as the Python library packs them, out-of-range fields refused, writes reaching the register map, COMMIT passing or failing with its reason, COMMIT with a lost response or request, refusals while armed, the COMMIT poll limit, window capture, and a repeated ``RUN`` or ``SYNC_RUN`` reported as ``AWG_REPEATED``
   * - records (4)
     - Record decoding and event dating as the Python library gives them, capture and status fields, and a training counted as ended only with bit 25 clear
   * - trace (11)
     - A drain that keeps every record once, lost trace and pointer responses, a refused read-pointer write, a ring reset losing the pending batch, the eye check keeping a batch, reading one again and at its margin boundary, a full ring releasing exactly 16 records unchecked, a refusal with room releasing none, and a read time-out that resynchronizes and keeps no all-ones record
   * - retrain (19)
     - Retrains carrying the count and sent without spacing, a lost answer of a made retrain not sent again, a lost request sent again, a lost answer across a ring reset not sent again, held retrains polled until their training ends in steps 1 to 3 and in the first training after a reset, a refusal after a core reset restarting capture, three failed retrains stopping capture, the 1 ms and 2 ms poll limits measured on the stream's clock, and a failed training's fields
   * - unplug (4)
     - An unplug during a trace read, during a write and during a retrain write, and the flush of stale bytes at reconnection
   * - device (5)
     - Channel A opened in synchronous 245 FIFO mode with its latency timer and flow control and purged, bytes of a register read moved, receive time-outs, another chip refused, errors reported and the device closed

``python3 host/c/tests/planted.py`` plants 25 faults in copies of the
library (the tag check, the resend of trace reads and of ``HRAM_RETRAIN``,
the eye margin and result, the unchecked count, the word order of a
waveform write, a record field, a buffer overrun and a leak that only the
sanitizers see, the FIFO bit mode, the held bit in every poll, the poll
limits, the ``AWG_REPEATED`` report, the read time-out and the fake's failed
training) and requires the clean copy to pass and each planted copy to
fail. It passed 25 of 25 on ``c5639e9``.

Host library unit tests
-----------------------

The host library's own tests run without a simulation. Those below test the
eye check of the trace reader, the retrain procedure, the training and
memory rules of the self-test and the argument limits of the splice check.
Each was seen to fail on a planted copy of the library, given in the third
column, unless that column says otherwise. On ``593deee`` the whole suite
(``host/tests``) passed 349 of 349 in 4 s, among them 20 eye check tests,
12 in ``test_selftest.py``, 191 self-test rules and 7 splice check units.

The eye check tests (``host/tests/test_eye_check.py``) run the reader against
a fake ring whose upload reads pass a data eye, where a record read at a
setting outside it comes back inverted, and whose trainings report that eye,
with 64-record batches.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - What it checks
     - Failed on
   * - ``test_batches_inside_the_margin_are_kept_after_a_check``
     - Three batches kept, each ``TRACE_READ_POINTER`` write after its own retrain, and one retrain before the first read
     - No check in ``validate``
   * - ``test_batch_read_outside_the_eye_is_read_again``
     - The eye passes the setting in the second batch: that batch is discarded, rewound and read again at the new setting, and every record equals the ring
     - No margin test, the setting never updated
   * - ``test_without_the_check_records_read_outside_the_eye_are_kept``
     - With ``eye_check=False`` the inverted records are kept from the move on, no retrain follows the first, and the records are acknowledged in one write
     - A check made with the option off
   * - ``test_margin_boundary`` (four cases)
     - Setting 68 kept at first = 60 and at last = 76, read again at first = 61 and at last = 75
     - ``<`` in place of ``<=``, a margin of 7
   * - ``test_records_after_a_check_take_its_setting``
     - A second check is judged against the setting that the first chose (80), which it holds, not the 68 before it
     - The setting never updated, ``<`` in place of ``<=``
   * - ``test_setting_after_a_ring_reset_comes_from_the_first_training``
     - After a ring reset the first training's setting (44) is the one that the next check judges
     - The old setting kept through the reset
   * - ``test_two_moves_in_one_batch_are_judged_at_its_check``
     - Two moves in one batch give one batch read again
     - No margin test
   * - ``test_full_ring_releases_exactly_16_records_unchecked``
     - A check refused for room acknowledges exactly the first 16 records, which are counted in ``unchecked`` and listed in ``unchecked_ranges``, and writes ``HRAM_RETRAIN`` again, and nothing else is released unchecked
     - 17 records released
   * - ``test_full_ring_unchecked_records_are_counted_when_the_batch_is_read_again``
     - The 16 records stay released when the rest of their batch is read again (48 records)
     - 17 records released, no margin test
   * - ``test_failed_check_raises_training_failed``
     - Three failed retrains in a check raise ``TrainingFailed``, acknowledge nothing and stop capture
     - The failure not raised
   * - ``test_refusal_with_room_releases_nothing``
     - The check's ``HRAM_RETRAIN`` refused once with 100,000 of 2,097,152 slots in use: no record released unchecked, the write sent again, and the batch acknowledged after it (R103)
     - Records released on every refusal (the check of ``TRACE_WRITE_POINTER`` removed): 16 released unchecked
   * - ``test_refusal_after_a_core_reset_restarts_capture``
     - The same refusal with ``TRACE_CONTROL`` cleared as by a core reset: capture enabled again (``capture_restarted``), nothing released (R103)
     - The check of ``TRACE_WRITE_POINTER`` removed
   * - ``test_batch_pending_at_a_ring_reset_is_counted_as_lost``
     - 60 records pending after a clear status read, then a ring reset: ``lost`` 60, ``discarded`` 0 (R102)
     - The count of lost records removed
   * - ``test_drain_prints_the_records_lost_at_a_ring_reset``
     - The program's ``drain`` ends its eye check line with ``records lost at ring resets 255`` after a reset that cut a pending batch (R102)
     - The count of lost records removed
   * - ``test_margin_keeps_the_share_that_is_not_drift_at_the_shortest_step``
     - ``EYE_MARGIN`` is on the grid of 4 and the smallest such margin that keeps 0.15 ns at 17.5 ps (12 steps)
     - The margin of 8 (library of commit cdab7b8)
   * - ``test_a_second_retrain_is_sent_without_waiting``
     - Two ``retrain`` calls after a drain: each ``HRAM_RETRAIN`` write follows the poll that showed the training before ended with no time and no record between, and both pass
     - The library of commit cdab7b8, whose writes came 80 us after that poll
   * - ``test_a_check_follows_its_batch_without_waiting`` (batches of 64 and 1,087)
     - Every check of a drain is written with no wait after the training before
     - The library of commit cdab7b8 (the 1,087 case waited for the rest of 80 us, the 64 case too)
   * - ``test_a_held_retrain_is_polled_as_a_running_training``
     - A fake ring that holds every accepted retrain for 5 polls (bit 25 set, done and failed clear): every batch kept, each retrain on its first attempt, the count rising by one per retrain, 5 held polls per accepted retrain
     - Not seen to fail: the hold reads as a running training by done and failed alone, so it confirms the procedure rather than the mask
   * - ``test_held_counts_as_running_even_beside_done``
     - ``training_ended`` is false for bit 25 with done or failed set, true for done or failed alone
     - ``training_ended`` without the held term (planted copy through ``HOLM_AWG_HOST``)

The retrain tests of ``host/tests/test_selftest.py`` run the retrain
procedure and the drain of the library against the fake ring, whose
trainings end at the poll that first shows them ended and whose clock moves
only when the reader waits or a response times out. Their planted copies
of the library, like those of the eye check tests for R97, R102 and R103,
were loaded through ``HOLM_AWG_HOST``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - What it checks
     - Failed on
   * - ``test_retrains_of_a_drain_wait_for_nothing``
     - The retrain and the check of a drain, and of a drain after ``recover_after_unplug``, written 0, 20 us (the drain's quiet wait), 1 ms (the reconnection's flush) and 20 us after the poll that showed the training before ended, and every record kept
     - The library of commit cdab7b8 (80 us each)
   * - ``test_retrain_after_a_ring_reset_is_sent_at_once``
     - The retrain after the first training of a ring reset is written with no wait after it
     - The library of commit cdab7b8
   * - ``test_retrain_with_a_lost_answer_is_not_sent_again_across_a_ring_reset``
     - ``HRAM_RETRAIN`` made with c = 1 and its answer lost, then a ``clk_hram`` reset whose first training gives the count 1 before a resend: one write only, and the retrain ends through the ring procedure (R101)
     - The port's own resend, which starts a second training
   * - ``test_retrain_with_a_lost_answer_that_was_made_is_not_sent_again``
     - Answer lost and the write made: ``HRAM_CAPTURE`` shows the training running, and the write is not sent again (R101)
     - The port's own resend
   * - ``test_retrain_with_a_lost_answer_that_was_not_made_is_sent_again``
     - Answer lost and the write not made (count c, done): sent again once, and the retrain passes (R101)
     - Not seen to fail. It is the complement of the two above, and the port's own resend passes it too

One planted change passed every test and is equivalent: the first training
after a ring reset left out of the reader's record of training ends
(``wait_training`` reading ``HRAM_CAPTURE`` directly). Step 1 of the
retrain procedure polls ``HRAM_CAPTURE`` before every write, so the end is
then dated at that later poll and the wait is longer, never shorter.

The self-test rules (``host/tests/test_selftest_steps.py``, 191 cases) take
the SECDED code from the bit-exact model. Their planted copies of the
library were loaded through ``HOLM_AWG_HOST``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - What it checks
     - Failed on
   * - ``test_run_judged_by_width_and_margins``
     - Ten runs, among them 64 to 96 at exactly the minimum, 68 to 96, one-sided runs and a run with no edge, give the broken rules of the chapter in order
     - A minimum run of 28 steps, a minimum margin of 12, ``last <= 124`` taken as an edge seen
   * - ``test_centre_rule_breaks_a_margin_only_below_the_minimum_width``
     - Every run on the sweep grid with the centre setting: the first margin fails exactly when the run is narrower than 32 steps, and the second only then
     - A minimum run of 28 steps
   * - ``test_training_step_passes_the_usual_eye``, ``test_training_step_gives_an_unseen_edge_as_a_lower_bound``, ``test_training_step_fails_a_narrow_run``, ``test_training_step_fails_without_an_edge``, ``test_training_step_fails_when_no_setting_passes``
     - The training line and figures through ``run_selftest`` on a fake board for the usual run, a run with an edge at 124 not seen, a narrow run, no edge and no setting passed
     - A minimum run of 28 steps, a minimum margin of 12
   * - ``test_memory_patterns_are_those_of_the_chapter``, ``test_check_bits_follow_the_code_of_the_specification``
     - ``BIT_PATTERN``, ``TABLE_TESTS``, ``ADDRESS_SEGMENTS`` and ``TABLE_PROBES`` as the chapter lists them, and the check bits of its table from the model's code
     - Word 14 changed in one bit, the top address segment starting a word early
   * - ``test_bit_pattern_drives_every_codeword_bit_both_ways``, ``test_table_test_shows_the_bits_of_its_row``, ``test_table_tests_show_every_stuck_bit``
     - Every one of the 144 stuck bits shows in the bit pattern and in the three table tests, each test showing exactly its row of the chapter
     - The flipped bit counted as shown
   * - ``test_search_names_every_stuck_waveform_bit``, ``test_search_names_every_stuck_table_bit``
     - Each of the 144 stuck bits, read through the model's decoder, is named alone within 16 probes, from probe words of the bit pattern and ``random.Random(26)``
     - Word 14 changed in one bit
   * - ``test_search_names_no_bit_for_a_fault_that_is_not_one_stuck_bit``
     - A fault that always shows, never shows or shows more than one bit leaves no candidate
     - The two confirming probes left out
   * - ``test_address_lines_are_those_that_differ``, ``test_fault_texts_name_channel_memory_and_bit``
     - The lines of two addresses, and the text of every kind of fault in the chapter's table, table fields named by the table entry of the specification
     - A field bit off by one, a list of lines joined without "and"

The argument limits of the splice check are tested in
``host/tests/test_check_units.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - What it checks
     - Failed on
   * - ``test_check_depth_range``
     - A depth of 2,032 with 2,048 entries is accepted, and a depth of 2,033 and entries below the depth plus 16 are refused (R96)
     - Entries allowed down to the depth. A depth limit of 2,033 passes it, because the rule on entries alone then refuses a depth of 2,033
   * - ``test_check_play_range``
     - A play time of 60 ms is accepted, and 0 and 60.1 ms are refused (R94)
     - A limit of 70 ms

Model tests
-----------

The bit-exact model's own tests run with ``make model-test``. The trace
record tests that the design review names are in ``model/tests/test_trace.py``,
which passed 5 of 5 on ``593deee``. Each was seen to fail on a planted copy
of the model loaded through ``AWG_MODEL_PATH``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - What it checks
     - Failed on
   * - ``test_record_fields``
     - The words of a boundary record and of its extension, with the trigger condition in bit 12 (R3)
     - The condition written to bit 13
   * - ``test_extension_when_upper_bits_change``
     - An extension before each record whose timestamp bits 40:12 differ from those of its channel's last stored record, and a trace start that shifts every timestamp (R3)
     - No extension on a change of the upper bits
   * - ``test_extension_after_drop``
     - After a dropped record every channel's next record follows an extension, also where its upper bits did not change (R19)
     - The extension forced only on the channel of the drop
   * - ``test_dropped_extension_drops_its_record``
     - A boundary record whose extension was dropped is dropped too (R19)
     - The record kept after its dropped extension
