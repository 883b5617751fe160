Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding gives the case that failed, its severity, the fix now in the
design or the reason for none, and the test or run that covers it. Rows R16
to R21 come from a second reading of the plan, in which nothing was run.
Rows R22 to R28 come from a review of the trace path, the HyperRAM interface
and the window capture once their RTL was written, in which the faults of
R22 to R25 were shown with unit benches and the others were worked by
reading. Rows R29 to R32 come from a reading of the landed register bus and
fault table. Rows R33 to R41 and R42 to R58 come from a review of the USB pad
registers and of the HyperRAM capture training, each made on the written
design before its RTL, and rows R59 to R63 from the closure items of the
first release. Rows R64 to R73 come from a review of the specification of
the second trigger condition and the 280-entry table before its RTL, worked
by reading against the requirements and the specification alone. Rows R74
to R88 come from a review of the specification of the read capture retrain
before its RTL, worked by reading against the requirements and the
specification alone, with nothing run. Rows R89 to R96 come from a review
of the specification of the splice check before its code, worked by reading
against the requirements and the specification alone, with nothing run.
Rows R97 to R103 come from a review of the 2,048-record record FIFO and of
the host's eye check on every batch of trace records. It was worked by
reading against the requirements and the specification, with the RTL read
only to confirm the ring's write period and the FIFO's pointer width, and
nothing was run. Rows R104 to R107 and R108 to R110 did not come from a
separate review. They were found in the work itself, on the coverage of the
splice check and on the self-test's training and memory steps, and were
fixed in that work. Rows R111 to R117 come from a review of the
specification of the held retrain before its RTL, worked by reading
against the requirements and the specification alone, with nothing run. Row R118 was found in the tests of
that work.
A covering test named here is listed with its status in
the test plan, and a case marked as not written does not exist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 65-sample entry at lane 0 needs its word 16 and the next segment's word 0 in one output word, so one decoder after a source select slips the stream.
     - Serious
     - Separate decoders for the waveform path and each history port, and a funnel that takes a tail word and a head word in one cycle.
     - ``residues_all_offsets``, ``loops_65_66_67``
   * - R2
     - A trigger one cycle after a natural boundary finds no decoded jump target for the new entry, and so does the first cycle after RUN.
     - Serious
     - Four held descriptors with the successor's jump target and its head read ahead, and arming only once entry 0's candidates are loaded.
     - ``trigger_after_boundary``, ``trigger_first_armed_cycle``
   * - R3
     - A 64-sample jump entry cut every 17 cycles gives two boundaries in 17 cycles, 150.6 MB/s of 64-bit records against 140 MB/s usable.
     - Serious
     - 32-bit records with a timestamp extension record.
     - Budget chapter of the specification, model tests ``test_record_fields`` and ``test_extension_when_upper_bits_change``, ``trace_worst_rate``, ``trace_minimum_segments`` and the rate runs ``rate_worst_case`` and ``rate_minimum_segments``
   * - R4
     - Head words 1 to H-1 of a trigger target arrive late, so nothing reaches the funnel for three cycles after a jump.
     - Serious
     - Head buffers of H decoded words per candidate, filled whenever a candidate changes.
     - ``trigger_every_lane``
   * - R5
     - A one-side reset of a toggle crossing repeats or loses a transfer, and a HyperRAM reset alone makes old ring contents look new.
     - Serious
     - Both ends reset together, surviving side clears its copies, no transfer until both ends are out of reset, upload rewind, ring reset status bit.
     - Register-transaction and trace-ring models, ``reset_core_alone``, ``reg_core_reset_mid_request``, ``reset_usb_alone``, ``reg_usb_reset_mid_request``, and the word-domain resets of ``latency_all_phases_d0`` to ``_d6``
   * - R6
     - The clock-loss heartbeat is held by the reset it controls, so the port never recovers after the USB clock returns.
     - Serious
     - Heartbeat toggle with only the power-on reset, USB reset released after a stated number of heartbeat edges.
     - Register-transaction model, ``usb_clock_stop_drift``, ``reg_usb_loss_mid_request``, ``reg_power_on_heartbeat``
   * - R7
     - A half select started by the word domain's reset can begin on either word edge, so the DAC halves swap or slip by 12.5 ns.
     - Serious
     - Half select from a core-clock toggle sampled at the safe word edge.
     - ``latency_all_phases_d0`` to ``_d6``, with two word-domain resets each
   * - R8
     - A double-bit error or a host-written length below 64 makes an entry shorter than the read-ahead allows, and a flipped index selects an unwritten entry.
     - Serious
     - Table errors end the sequence at the boundary that would select the entry, and COMMIT checks every valid entry.
     - ``ecc_table``, ``commit_bad_entries_a`` to ``_c``, ``commit_checks_pass``
   * - R9
     - A branch-at-end target starts at the end of the pass, so its latency differs from jump mode.
     - Minor
     - The fixed latency is stated for jump mode and the armed start, with a stated last cycle per pass for branch at end.
     - ``latency_all_phases_d0`` to ``_d6``, ``sync_run_any_pin``, ``branch_deadline``
   * - R10
     - A looping entry needs its own word 0 as the sequential candidate.
     - Minor
     - The sequential candidate is the current entry while passes remain.
     - ``loops_65_66_67``
   * - R11
     - The host read pointer moves in jumps, so a Gray-code crossing is unsafe.
     - Minor
     - Toggle with a held bundle.
     - Trace-ring model, ``trace_unplug_with_rp_write``, ``trace_rp_write_after_hram_reset``, and the ring comparison of every case
   * - R12
     - Error injection worked only on waveform writes.
     - Minor
     - Injection on table writes too.
     - ``ecc_table``
   * - R13
     - A waveform write during playback joins an old head to a new body.
     - Minor
     - Writes and COMMIT refused while armed or playing, and the written flag cleared when a commit starts.
     - ``refused_while_running``, ``commit_register_accesses``
   * - R14
     - The trace FIFOs needed more block RAM than counted.
     - Minor
     - Per-channel queues in LUT RAM, 32-bit records and a recount.
     - Budget chapter, ``runs/trace_capture_ooc.md`` (queues in 60 TRELLIS_DPR16X4), utilization of the full design in ``runs/full_design_pnr.md``
   * - R15
     - The history SRAM's 512 entries of four words cap H at 4.
     - Minor
     - H derived from the pipeline.
     - Channel pipeline chapter, ``trigger_every_lane``
   * - R16
     - A second trigger after a branch-at-end jump into an entry J in jump mode finds J's jump target not loaded, so it plays the wrong entry or starts late.
     - Serious
     - A counted branch makes J the next entry and loads J's jump target at once, and the holdoff covers triggers near the end of a pass.
     - ``branch_then_jump``
   * - R17
     - COMMIT passes a valid entry whose successor is an invalid, unchecked entry, whose old head and zero length are then played.
     - Serious
     - COMMIT fails when entry 0 is invalid or a valid entry names an invalid successor or jump target.
     - ``commit_invalid_successor``
   * - R18
     - The word clock can start in any of seven phases against the core clock, and an ideal PLL model always shows one.
     - Serious
     - ECLKSYNCB restart timed from the core clock, a phase check whose window is one VCO period wide so that exactly one phase passes, CLKDIVF slipped with ALIGNWD until it passes, a bound on the routed sampler delay, and primitive models that start at a chosen phase. The window's position on the board rests on an insertion delay that no tool here reports.
     - ``latency_all_phases_d0`` to ``_d6``
   * - R19
     - A dropped extension record dates later records from a stale upper timestamp.
     - Serious
     - An extension is forced after any drop, HyperRAM reset or trace start and stays pending until stored.
     - Trace-ring model, model tests ``test_extension_after_drop`` and ``test_dropped_extension_drops_its_record``, the trace capture unit bench, ``trace_extension_dropped``, ``trace_start_extension``, ``trace_hram_reset_mid_capture`` and ``trace_ring_full_drops`` (full set)
   * - R20
     - A host read-pointer write that meets a HyperRAM reset offers two million stale records as valid.
     - Serious
     - The reset status bit stays set until cleared, and read-pointer writes are refused while it is set, ordered in the HyperRAM domain.
     - Trace-ring model, ``trace_rp_write_after_hram_reset``, ``trace_rp_write_meets_hram_reset`` (20 ns steps) and its 10 ns sweep in the full set
   * - R21
     - A waveform word has no room for markers, so the driver, RTL and model can each choose differently.
     - Minor
     - Bit 0 of each stored sample is its marker and is cleared before the filter.
     - ``marker_single_sample``
   * - R22
     - The HyperRAM output enables and CS# came from fabric flops timed to an ODDRX1F model without latency. With one more cycle in the cell the last command byte of every read floats, and with two CS# rises while CK is high.
     - Serious
     - CS# leaves through its own ODDRX1F, the DQ and RWDS enables stay on two more cycles, and the capture opens where RWDS is low for 0 to 2 extra cycles. The real latency of the cell is not known from a document read here.
     - ``tb/unit/hram`` at 0, 1 and 2 extra cycles of the ODDRX1F model, and a third extra cycle, which must fail
   * - R23
     - After an access time-out the shell still waits for the subsystem, so the late answer completes the next access, a ``SHELL_ID`` read returning subsystem data with status 0.
     - Moderate
     - The shell fences a port whose access was withdrawn. The port's handshake runs on until the late answer, which is dropped, and the port is refused at once meanwhile. ``HOST_TIMEOUTS`` counts the time-outs.
     - ``port_fence`` of the host unit bench, register model faults ``FAULT_NO_FENCE`` and ``FAULT_LATE_ACK_TAKEN``, ``reg_access_timeout``
   * - R24
     - A core reset one cycle after the ring applied a ``TRACE_READ_POINTER`` write gives the host status 1, and step 4 of the host procedure then discards records that the ring has already released.
     - Moderate
     - A clear ``ring_reset`` in the status read of step 1 validates the records below the read pointer it reports, and the specification states what a core reset alone does to the trace path.
     - Worked by reading and in a unit bench of the review, and ``trace_rp_write_meets_core_reset``, which sweeps a core reset one core cycle at a time across the write with the host procedure running and finds no record lost.
   * - R25
     - ``record_ready`` of the record FIFO fell as soon as a ``clk_hram`` reset cleared the FIFO, between two core edges, and fed the drop and queue logic of ``trace_capture``.
     - Moderate
     - ``record_ready`` is a ``clk_core`` flop that falls with ``hram_reset_seen``. The clear still stops the push at once, and a record accepted in the up to three cycles before the writer is told is lost without a count, as the records in the FIFO are.
     - Port checks of the trace path unit bench (no record written while an end is in reset, ``record_ready`` high at most three cycles into a clear), ``trace_hram_reset_mid_capture``, ``trace_rp_write_meets_hram_reset``
   * - R26
     - The trace path crossings were not listed or bounded. If the skew of the 22 Gray bits of the write pointer exceeded 10 ns, ``TRACE_WRITE_POINTER`` could read ahead of the written records.
     - Moderate
     - The crossings are listed in the shell chapter and their routed delays bounded in ``scripts/check_shell_timing.py``, which ``make pnr`` runs.
     - ``make pnr`` on seeds 1 to 4
   * - R27
     - A read that times out fills its missing records with all ones, which the host takes for an extension record of channel 3.
     - Minor
     - The controller raises ``read_timeout`` with the first filled record.
     - ``tb/unit/hram`` (read without RWDS edges), ``trace_upload_read_timeout``
   * - R28
     - Several documents still said that the trace path was not built and that trace reads answer status 2.
     - Minor
     - The statements were brought up to date.
     - Reading
   * - R29
     - ``startup_attempts`` was taken to cross into ``clk_core`` bit by bit. Both ends run on ``clk_core``, so a read always returned the old or the new count.
     - Minor
     - The count is held as a Gray code, captured by two flops and converted, and the arrival skew of its bits is bounded.
     - ``startup_gray_tb``, ``scripts/check_shell_timing.py``
   * - R30
     - A subsystem that never acknowledges holds ``bus_request``, so no frame is answered until a core reset.
     - Serious
     - An access time-out of 1,024 core cycles in the register crossing, which answers with the error response and withdraws the request, with the fence of R23.
     - Register model, ``host_timeout_tb``, ``reg_access_timeout``
   * - R31
     - A read of ``0x000007`` or ``0x7FFFFF`` or a write to ``ID`` returned status 0, so a wrong address map went unnoticed.
     - Minor
     - ``reg_error`` for unmapped addresses and writes to read-only registers, in the subsystem and the shell.
     - ``registers_tb``, the shell unit bench, ``reg_error_responses``, ``host_frames``
   * - R32
     - Four of the six active planted faults were caught by lint or the generated-file check, so the table did not show that the testbench catches a logic error.
     - Minor
     - Faults 9 to 13 were drawn in the sequencer and the trace path from width-preserving operators. Fault 9 was equivalent while the top level built one trigger condition and is caught by the short top-level run since it builds two, as are the other four.
     - ``scripts/faults.py check`` in CI
   * - R33
     - Every register on a USB pin was a fabric flop and no bridge input passed the fixed input delay (31 IOLOGIC on ``eff4a66``, all DAC and HyperRAM cells), so the host port failed its own 60 MHz budget: -2.0 ns of input hold and about 0.2 ns of output setup.
     - Serious
     - RD#, WR#, OE#, SIWU#, the data bus and one output-enable register per data pin in the pad registers, RXF# and the data inputs through ``DELAYG`` ``SCLK_ZEROHOLD`` into the input registers, TXE# through the same delay into the fabric, and the budget recomputed.
     - ``scripts/check_io_registers.py`` in ``make pnr`` (fails on ``eff4a66``), ``tests/flow/test_io_registers.py``, ``runs/usb_pins.md``
   * - R34
     - After the change TXE# would reach the pad registers of WR#, SIWU#, the data and the output enables through several LUT levels on a path that nextpnr does not time from the delay cell, leaving an estimated 1.5 to 2.5 ns of setup instead of the budget's 6.42 ns.
     - Serious
     - TXE# enters only the last LUT in front of every register it reaches, which selects between next values for a taken and a held byte, and a post-route measurement bounds every routed leg from the delay cell.
     - ``scripts/usb_route_delays.py`` in ``make pnr``, ``tests/flow/test_usb_route_delays.py``, equivalence proof
   * - R35
     - The ``DELAYG`` model left its output at 0 in Verilator for an input held from time 0, so a bridge that holds RXF# high from power-up would be seen as offering data.
     - Moderate
     - The model passes a constant input after the delay in both simulators, passes short pulses whole and gains the ``SCLK_ZEROHOLD`` mode (59 steps).
     - ``tb/unit/primitives`` in Verilator and Icarus, with a planted model that waits for the first change
   * - R36
     - A check keyed on the I/O logic mode alone would pass a delay-only pad, a synchronous-reset pad register that freezes when ``usb_clock`` stops, and an enabled output delay.
     - Moderate
     - The check requires per pin the register modes, asynchronous set or reset as the reset values need, the 59-step delay with no output delay, the input register on the delayed net, pad data and enable from the I/O logic, ``usb_clock``, a constant clock enable and the pad reset flop. A missing cell or parameter fails.
     - ``tests/flow/test_io_registers.py`` (15 planted faults of a good extract)
   * - R37
     - A per-cycle comparison of a shadow flop with its pad register cannot show that the cycle behaviour at the pins is unchanged, because both take the same next value.
     - Moderate
     - An unbounded sby proof that the new ``host_fifo`` and a reference copy of its fabric-register version give the same pins, receive port and ``send_ready`` from reset for every input sequence.
     - ``tb/unit/host/equivalence`` in ``make test``, failing on an inverted enable and on a removed hold of a refused byte
   * - R38
     - The bridge model checked bus contention only at clock edges and followed OE# one edge late, so an overlap inside a cycle at a turnaround could not be seen.
     - Moderate
     - The model follows OE# at once, and a continuous monitor fails whenever the bridge drives while a data pad is enabled, with the bridge delays settable from 1.0 to 7.15 ns.
     - ``host_pins_tb``, ``usb_turnarounds_1000ps``, ``usb_turnarounds_7150ps``
   * - R39
     - The pad registers' set and reset are active high, so the active-low domain reset reached them through an inverter LUT.
     - Minor
     - A flop of its own in ``host_port``, asserted with the USB domain reset and released on the same edge, drives only the pad resets.
     - ``scripts/check_io_registers.py``, the ``pad_reset`` proof
   * - R40
     - The budget gave t_del as 1.6 ns against the 59 steps that nextpnr writes, used t_cko for the output enable at a turnaround, and assumed the TXE# row.
     - Minor
     - The section was recomputed with 1.475 ns, own enable and release figures, and the routed TXE# legs. The zero hold of the delay mode and its 59 assumed steps still disagree, which the section states.
     - Timing at 60 MHz in the Host port chapter, ``runs/usb_pins.md``
   * - R41
     - With the bridge clock stopped during a write, WR# stays low and the bus stays driven until the supervisor declares the loss after 1.6 us.
     - Minor
     - None. The behaviour is that of the fabric version and is listed in the known issues.
     - Not covered
   * - R42
     - The read capture of the HyperRAM held only while the insertion delay of the RWDS clock network lay within an assumed 1.0 to 2.5 ns and the delay step was the assumed 25 ps, with 0.19 ns of margin on the routed seeds. A board outside that range would read wrong trace data and nothing would report it.
     - Serious
     - The capture trains its DQ delay (``DELAYF``) against a written pattern after every ``clk_hram`` reset, centres it in the longest passing run and reports the result in ``HRAM_CAPTURE`` and ``TRACE_STATUS`` bit 29.
     - ``hram_training_tb``, ``trace_hram_capture_trained``, ``trace_hram_capture_fails``, ``scripts/check_hram_timing.py``, ``runs/hram_training.md``
   * - R43
     - The HyperRAM model changed DQ and RWDS at the same instant, so every setting within 5 ns of the edge passed in simulation, and a wrong centre or a wrong run would look the same as a right one.
     - Serious
     - The model closes a read data eye from 0.9 to 3.868 ns after each RWDS edge (the budget's 4.1 ns less the 0.232 ns capture hold, which simulated flops lack), with per-bit skew and RWDS duty-cycle distortion by plusarg, and the benches predict the first, last and trained settings from the budget's window on delays off the step grid.
     - ``hram_training_tb``, the model's self-test, ``trace_hram_capture_trained``
   * - R44
     - Training reads could reach the trace ring: ``ready`` would pulse between them, a request issued then would be lost or would land in the middle of training, and a training time-out would set the read time-out bit.
     - Serious
     - ``ready`` rises only when training has passed, and every ring-facing output is held low until then.
     - Assertions of ``hram_training_tb`` and of the HyperRAM unit bench
   * - R45
     - Top-level cases polled the write pointer or made HyperRAM resets within limits shorter than reset and training together.
     - Moderate
     - ``trace_rp_write_meets_hram_reset`` waits for ``HRAM_CAPTURE`` done after each resynchronization, and the other limits were worked through in the test plan.
     - The short set
   * - R46
     - With 40 steps on RWDS the assumed insertion range sat at the clipped end of the delay range, so the margin at 1.0 ns was about half of that in the middle.
     - Moderate
     - RWDS passes 64 steps, and the check requires a run of at least 32 steps whose centre keeps 0.35 ns to each edge for every insertion delay from 1.0 to 2.5 ns at the nominal step and 30% either way.
     - ``scripts/check_hram_timing.py`` on every routed run, ``tests/flow/test_hram_timing.py``
   * - R47
     - Training runs only after a ``clk_hram`` reset, and the delays drift with temperature and voltage.
     - Moderate
     - The 0.35 ns kept to each edge is the allowance for drift, duty-cycle distortion and jitter from one training to the next. The host can start a retrain with ``HRAM_RETRAIN`` while the design runs, which the trace chapter specifies (rows R74 to R88) and the RTL builds.
     - ``scripts/check_hram_timing.py``, ``hram_training_tb`` and ``trace_retrain_eye_moved``
   * - R48
     - A failed training would be seen in no register that the host already reads, and the write pointer would stay at 0 for ever.
     - Moderate
     - ``TRACE_STATUS`` bit 29 repeats the failure, and the host procedure waits for ``HRAM_CAPTURE`` done or failed after each ring reset.
     - ``trace_hram_capture_fails``
   * - R49
     - The training time depended on an undecided way of moving the delay, from about 60 to about 160 us.
     - Minor
     - 32 settings four steps apart, reached by up-moves only, and the measured time given in the trace chapter.
     - HyperRAM unit bench
   * - R50
     - The ``DELAYF`` behaviour is not known from a document read here. A move down or a change of direction can end one step off, and a delay that never moves would pass every setting.
     - Minor
     - Only a load to 0 followed by up-moves, DIRECTION tied to 0, and a no-edge bit when every setting passes.
     - ``hram_training_tb`` (a delay cell that does not move)
   * - R51
     - Logic on the LOADN or MOVE nets could glitch and add a step, and the nets are not timed as a crossing.
     - Minor
     - LOADN and MOVE each come straight from one ``clk_hram`` flop, and they change only while no read is in flight.
     - ``scripts/check_hram_timing.py`` (one flop per net, a bound on the route)
   * - R52
     - The centre setting was never read back, so a lost move would go unseen.
     - Minor
     - Reads of the pattern at the centre decide pass or fail, ``TrainReads`` (4) of them.
     - ``hram_training_tb``
   * - R53
     - One read per setting lets a lucky pass at an edge or a single miss inside the window move the chosen centre.
     - Minor
     - Every setting is read ``TrainReads`` (4) times and passes only if every read passes, so a lucky pass cannot extend the run. A miss at one edge still moves the centre by one setting (row R81).
     - ``hram_training_tb`` (to be extended). Listed in the known issues until built
   * - R54
     - ``0x800016`` was the unmapped address of the register error case.
     - Minor
     - The case moved to ``0x800017`` and treats ``HRAM_CAPTURE`` as read-only.
     - ``reg_error_responses``
   * - R55
     - The G of the simulation would have shifted the shell's other ``DCCA`` instances too.
     - Minor
     - The ``DCCA`` model applies the insertion delay only to the RWDS clock buffer.
     - ``hram_training_tb``, the shell unit bench
   * - R56
     - Records arriving while training runs were not specified.
     - Minor
     - The trace chapter states that the record FIFO holds them while training passes and that the host waits for ``HRAM_CAPTURE`` before it enables capture.
     - Reading
   * - R57
     - A first pattern byte of ``0x00`` would equal the idle bus, so an early capture could pass on the first word.
     - Minor
     - The pattern starts with ``0x55``, and every bit toggles between the two bytes of every word.
     - ``hram_training_tb``
   * - R58
     - The check did not look at the delay hook-up or at the RWDS delay that the routed cell holds.
     - Minor
     - ``check_hram_timing.py`` reads the RWDS delay from its I/O logic and requires the eight DQ delay cells with their shared, flop-driven controls.
     - ``tests/flow/test_hram_timing.py``
   * - R59
     - The 10 ns bound on the skew between the clears of the two ends of each paired crossing rested on asynchronous nets that nextpnr does not time.
     - Moderate
     - ``scripts/check_shell_timing.py`` follows each end from the point where the clear paths part to every clear pin and bounds the skew in the routed delays of every run.
     - ``scripts/check_shell_timing.py`` in ``make pnr``, ``tests/flow/test_shell_timing.py``, ``runs/crossing_resets.md``
   * - R60
     - No top-level case swept a core reset across an applied ``TRACE_READ_POINTER`` write, so the fix of R24 was shown only in a unit bench.
     - Moderate
     - A case sweeps a core reset one cycle at a time across the write with the host procedure running.
     - ``trace_rp_write_meets_core_reset``
   * - R61
     - The use of each unit was known only from its own run out of context, which does not show what the full design spends on it.
     - Minor
     - ``make utilization`` synthesizes ``awg_top`` with its hierarchy kept and gives each unit of the requirements beside its estimate.
     - ``scripts/unit_utilization.py --self-test`` in CI, ``runs/utilization.md``
   * - R62
     - The floorplan lived only in run records and placement scripts, and no document listed the hand-off.
     - Minor
     - A floorplan section in the shell chapter and a hand-off section in the README that lists each document and what it was checked against.
     - Reading
   * - R63
     - The release summary took make's directory lines as result notes, and the release target had not been run end to end on the commit that fixed its failing steps.
     - Moderate
     - Each step's note comes from its own report, and the release target runs every full-size step from a clean clone of the release commit.
     - ``make release`` on the release commit
   * - R64
     - After a reset, condition 0 on pin 0 jumps at t1 into entry 1, whose condition 1 is in jump mode, and condition 1's first candidate on pin 1 comes in the same cycle. Read as "the first candidate of each condition is taken", it is taken at t1 + 1 and needs entry 1's target, which the refill loads only at t1 + 7, so the latency D cannot hold.
     - Serious
     - The two conditions share one window after a reset too. The first candidate of either condition, or of both in one cycle, is taken and opens the window for both.
     - ``trigger_tb`` (the window that either condition opens for the other), ``holdoff_conditions``, ``trigger_stopped_channel``, ``holdoff_across_core_reset``
   * - R65
     - An entry in branch-at-end mode on both conditions has a branch counted by condition 1, and both conditions are taken 40 cycles later. One row of the priority table named condition 0 in the record and another the counted condition 1.
     - Moderate
     - The priority is a list of ordered rules of which the first match applies, and a counted branch stands with its own condition against a later branch of either condition.
     - ``conditions_same_cycle``, the model's hand-worked tests
   * - R66
     - A channel with source 7 gets a ``SYNC_TRIGGER`` write while armed. The subsystem chapter counted the software trigger for every source except 0, while the register table gave 7 as no source.
     - Moderate
     - A software trigger counts for sources 1 to 6.
     - ``trigger_tb`` (source 7), ``software_trigger_conditions``
   * - R67
     - The port table of ``trace_capture`` had no condition input, so nothing named the source of record bit 12.
     - Moderate
     - ``event_condition`` is listed among the event inputs of ``trace_capture``.
     - The trace capture unit bench, ``trace_conditions``
   * - R68
     - The COMMIT reason codes were named only for reasons 4 and 7, so a check of ``mode_1`` of 3 could not be tested from the documents.
     - Moderate
     - The Commit and run section lists every reason code.
     - ``commit_bad_entries_a`` to ``_c``, ``commit_table_depth_a`` and ``_b``
   * - R69
     - A sequencer of 2,100 LUTs, or a new pin or clock, would have passed every rule in the documents, because the growth limit and the fixed pins and clocks of the later drop were not in them.
     - Moderate
     - The Budgets chapter gives the limit of 10,474 LUTs for the four sequencers from the release 1.0 figure, the 8 blocks of their tables, and the pin plan, LPF pin lines and clock table of release 1.0.
     - ``make utilization`` (``runs/sequencer_growth.md``), the release run record
   * - R70
     - The worst-case HyperRAM load of 115.45 MB/s is 82% of 140 MB/s, not 83%, and the record rate and ring loss rate of the FIFO sizing and ring sections kept the old extension rate.
     - Minor
     - Recomputed as 82%, 18.86 million records per second and 35.5 MB/s.
     - Reading
   * - R71
     - Waveform writes streamed during COMMIT each hold it for a cycle, so "up to 2,521 cycles" can be exceeded by several hundred cycles.
     - Minor
     - The interface specification gives 2,521 cycles plus one for each memory write accepted during COMMIT.
     - Reading
   * - R72
     - In the boundary's own decision cycle e - D, a jump and a branch both act at W[e], and at a splice offset of 0 they give the same samples, so the reason given for the jump's priority was wrong there.
     - Minor
     - The reason is given for the cut within a pass, and the e - D case says that at offset 0 only the record tells the two apart.
     - ``conditions_same_cycle``, ``conditions_deadline_sweep``
   * - R73
     - The budgets chapter gave the table as 280 x 72 and the channel chapter as 512 x 72, so the size of the silicon array was not defined.
     - Minor
     - Both give 512 x 72 with entries 0 to 279 used, and the words of entries 280 and above are unmapped.
     - ``table_write_beyond_depth``
   * - R74
     - At 75.5 MB/s of records with the upload at 40 MB/s the ring stays full. After the host frees 128 records, the ring writer refills them in about 3.5 us, long before the next ``HRAM_RETRAIN`` write crosses, so every retrain is refused for room while the host acknowledges multiples of 32 records.
     - Serious
     - A refusal for room sets a retrain-wanted flag, and while it is set the ring writer leaves at least 16 slots free, until a retrain is accepted or a ``clk_hram`` reset. The host frees at least 16 records and writes again.
     - ``trace_retrain_refused_refill``, the trace model with ``FAULT_NO_RETRAIN_WANTED``
   * - R75
     - The six fault switches of the retrain model gave counterexamples with no testbench case, and no top-level case ran a retrain under trace load, through the control crossing and the host procedure.
     - Serious
     - Each counterexample and switch has a top-level case, and one case retrains at 75.5 MB/s with an exact ring comparison.
     - ``trace_retrain_room_limit`` (``FAULT_RETRAIN_NO_ROOM``), ``trace_retrain_host_read`` (``FAULT_RETRAIN_NO_DRAIN``), ``trace_retrain_pattern_slots`` (``FAULT_RETRAIN_NO_PAUSE``, ``FAULT_PATTERN_AT_ZERO``), ``trace_retrain_status_masked`` (``FAULT_STATUS_LATE``), ``trace_retrain_refused_not_reset`` (``FAULT_REFUSAL_AS_RESET``), ``trace_retrain_mid_traffic``, ``trace_retrain_hram_reset_phases``, ``trace_retrain_eye_moved``
   * - R76
     - The pause was counted to the first burst after ``ready``, but records are dropped until ``record_ready`` sees a freed FIFO entry, about 25 cycles later. The budget used 6,616 cycles of retrain where the unit bench allows 6,700, and a timed-out read in flight runs past the 153 cycles used, so up to about 345 records could drop and a retrain at 14.0 M/s could drop some where none were promised.
     - Minor
     - The pause ends when ``record_ready`` sees the first freed entry and uses the bench limit of 6,700 cycles and a 249-cycle timed-out read: 56.2 to 69.8 us, up to 357 records dropped at 18.86 M/s, none below 13.7 M/s. The rate is given once as 18.86 M/s.
     - ``trace_retrain_mid_traffic``, ``trace_retrain_read_timeout``, ``hram_training_tb`` (6,700-cycle limit)
   * - R77
     - The per-read cost of 16 data clocks, 22 to 25 of overhead and one step sums to 39 to 42, not the 38 to 42 that the totals and the cross-check against the measured first training use.
     - Minor
     - The overhead is 21 to 25 cycles, so the parts sum to the measured 38 to 42, and the totals stand.
     - ``hram_training_tb`` (transaction count and the 6,700 and 6,900-cycle limits)
   * - R78
     - A ``clk_hram`` reset between the host's last ``HRAM_CAPTURE`` poll and its ``TRACE_STATUS`` read credited the first training after the reset, still running, with the retrain's result. With ``ring_reset`` already set at step 1, the host took its own result for a reset and never retried after a refusal.
     - Minor
     - The host clears ``ring_reset`` before step 1, and after seeing it set in step 3 polls ``HRAM_CAPTURE`` again until done or failed. In the trace model ``HRAM_CAPTURE`` no longer answers with ``ring_reset``, and the host reads ``TRACE_STATUS`` as a separate access after its poll.
     - ``trace_retrain_hram_reset_phases``, the trace model
   * - R79
     - An accepted ``HRAM_RETRAIN`` whose response is lost is resent 10 ms later and starts a second retrain, with a second pause and up to 357 more drops.
     - Minor
     - The write carries the training count c in bits 29:26 and starts a retrain only if no training runs and the count is still c. Otherwise it is ignored without error.
     - ``trace_retrain_idempotent``, the trace model with ``FAULT_RETRAIN_NO_COUNT``
   * - R80
     - After a failed training the interface said that every field changes at its end, while the trace chapter said that bits 24:0 keep the last passing result, so benches written from each would disagree on the window edges reported.
     - Minor
     - A failed training writes first, last and no-edge from its own sweep (first and last 127 when no setting passed) and keeps the setting of the last training that passed. Both documents say so.
     - ``hram_training_tb``, ``trace_retrain_failed``
   * - R81
     - With first 40 and last 72, one miss among the four reads at 72 fails that setting and moves the centre from 56 to 52, against the sentence that one miss at an edge no longer moves the setting.
     - Minor
     - The trace chapter states the guarantee: a lucky pass cannot extend the run, and a shrink by one setting at one end moves the centre by 0 or 4 steps (down 4 at the last end when last - first is a multiple of 8, up 4 at the first end when it is not).
     - ``hram_training_tb`` (one-sided miss, centre 4 steps down), ``trace_retrain_alternate_edge``
   * - R82
     - One row said that no record enters the upload FIFO from the acceptance, while the next row and the trace chapter let a read in flight fill it.
     - Minor
     - No upload read is requested from the acceptance until the retrain has passed, and a read already in flight still fills the upload FIFO.
     - ``trace_retrain_host_read``
   * - R83
     - The upload stops for the pause and then for the backlog drain, about 125 us, while the text compared the upload FIFO's 102 us with the drain alone.
     - Minor
     - The trace chapter gives the gap of up to 125 us, the 22 us that a host waits even from a full upload FIFO, and that nothing is lost.
     - ``trace_retrain_host_read``
   * - R84
     - The ring comparison's finish waited 20 us for the write pointer, but after a retrain the record FIFO can hold 1,024 records (26.9 us of writes) and a retrain still running adds up to 69.8 us.
     - Minor
     - A comparison that stops after a retrain polls ``HRAM_CAPTURE`` until done and waits until ``TRACE_WRITE_POINTER`` reads the same twice 10 us apart.
     - ``trace_retrain_mid_traffic``, with the finish step of the test plan changed to this wait
   * - R85
     - A ``clk_core`` reset during a retrain clears up to 1,024 held records without a count, the drop counters and ``TRACE_CONTROL``, so the drop difference of step 4 is wrong and capture stays off while the procedure says continue.
     - Minor
     - Step 4 reads ``TRACE_CONTROL``, and on 0 the host enables capture again and restarts its comparison. The meeting table states the loss.
     - ``trace_retrain_core_reset``
   * - R86
     - The step 3 poll had no bound, and with PLL B unlocked every read answers with the error response and data 0, which reads as a training that runs. After three failures it was unclear whether the host could ever retry.
     - Minor
     - The poll gives up after 1 ms and is handled as three failed retrains. After three, the host stops capture, reports the fields of ``HRAM_CAPTURE``, and retrains again only on the user's command.
     - ``trace_retrain_failed`` (the stop after three failed retrains is not run)
   * - R87
     - The end of the ring's mask of ``HRAM_CAPTURE`` bits 30 and 31 was not given. A ring that drops it when it raises ``retrain`` shows the old done for one cycle and accepts a second write in that cycle.
     - Minor
     - A training flag, set in the accepting cycle and cleared in the first cycle after ``retrain`` in which ``capture_status`` shows done or failed, masks bits 30 and 31 (and ``TRACE_STATUS`` bit 29) and makes a second write ignored.
     - ``trace_retrain_status_masked`` and ``trace_retrain_idempotent``, which do not catch a ring without the mask because a read from the pins arrives after the controller has cleared the bits, so the rule rests on the trace model with ``FAULT_STATUS_LATE``
   * - R88
     - The protocols chapter still gave the old trace model results beside other figures in the trace chapter, listed neither ``HRAM_CAPTURE`` nor ``HRAM_RETRAIN`` and left the pause out of normal operation. This table still said that the retrain is not built.
     - Minor
     - The model results are given once, in the protocols chapter, with the trace register list and the pause, and rows R47, R52 and R53 now say what is specified.
     - Reading, ``make model``
   * - R89
     - A channel that went idle without a record, or whose stop records were lost, set the compare end to its last event plus 64, so a jump into a 1,024-sample entry at cycle 20,000 passed while the model ended at 20,260.
     - Serious
     - Every channel that started must end its run with a stop record at the compare end or an end record as its last event, or the run fails with ``no end record``. The compare end falls back to the last event only when the run has no stop record.
     - ``test_idle_without_end_record_fails``, on a planted build in the release run only (``COSIM_FULL=1``)
   * - R90
     - In co-simulation a channel with one software and one pin condition got exact pulses for the pin, but a software trigger that left no record still opened the shared holdoff, so the model took a pulse 10 cycles later that the board held off and the run failed. Trigger recovery also required software jumps to be pulses.
     - Serious
     - Exact triggers apply only to channels with no software condition, and trigger recovery only to those channels and the pins of the record's condition.
     - ``test_mixed_conditions_pass`` on ``review_mixed_conditions.json``, whose channel 0 has a software condition 0 and a pin condition 1 that each leave one of its two entries unchanged, so their triggers there leave no record. The board holds off six pin edges that follow such a trigger, and the check passes with 24 of 24 goals. With exact pulses for the pin condition, as before the fix, the test fails at the first of them
   * - R91
     - A pulse was driven with a 7(r - 1) cycle shift in run r but given to the model at its unshifted cycle, so every pin-started run from the second on failed by 7 cycles.
     - Serious
     - The shift is dropped. A pulse is driven so that it is taken at its given cycle in every run, and only driven pulses go to the model.
     - ``test_residues_pass`` and ``test_jump_cut_pass``, which drive pin pulses. Checks of the playback and worst-rate sequences with pin pulses passed over four runs each
   * - R92
     - A core reset after the step 8 ``TRACE_CONTROL`` read lost the stop records in the record FIFO and cleared the drop counters, so the run passed. A reset between runs left a channel that never arms.
     - Minor
     - The core cycle counter is read in step 3 and after the drain and must have run at least C3 + E cycles, and ``COMMIT_PASSED`` is read in steps 2 and 8, or the run fails with ``core reset``.
     - ``test_core_reset_after_the_capture_read_fails`` and ``test_core_reset_between_runs_fails`` on the harness build ``core_reset_on_pin_3``, which holds the lock input of the reset block low while trigger pin 3 is high. That resets the core domain alone, as a loss of lock of PLL A does, which neither the library nor the simulation controls can do. A reset just before the step 8 ``TRACE_CONTROL`` write fails the run with ``core reset``, and one after the step 8 reads of run 1 fails run 2 with ``core reset``. A loss of lock that stops or slips ``clk_core`` and a reset while accesses of the check are in flight are not tested
   * - R93
     - A lost response to ``SYNC_RUN`` made the port send it again after 10 ms, and a 64-sample sequence that had already ended armed again, cleared ``BOUNDARY_COUNT`` and gave a second start.
     - Minor
     - ``SYNC_RUN`` is sent once without a resend. On a lost response the run goes on and the trace shows whether the channel started.
     - ``test_lost_sync_run_response`` and ``test_lost_sync_run_request_abandons_the_start_window``, whose transport takes the ``SYNC_RUN`` response after the write has reached the core, or drops the request before the bridge. ``SYNC_RUN`` is sent once in each run, the channel starts once and the check passes. With the port's resend the channel, which had already ended, arms again and starts a second time, and the check fails with ``event unexpected``
   * - R94
     - The stop waited for any window read in progress, and at the worst record rate a read with one resend could push it past the 111.2 ms in which the ring fills, so a legal sequence lost records.
     - Minor
     - The stop is issued between two bursts of a window read, and the play time is at most 60 ms, which leaves one burst and the stop write with three attempts each before the ring fills.
     - ``test_check_play_range`` (host unit test) checks the limit of the argument. The ring margin rests on the arithmetic in the specification and is not run
   * - R95
     - A window not identified after eight attempts was left armed, and the next window wrote ``WINDOW_CONTROL`` while armed. The wait of a start window for armed had no bound and never ended when a pin had already started or ended the channel.
     - Minor
     - A window that is not identified is abandoned with a write of 2 and a wait for done. The start window is armed before the run's one ``SYNC_RUN``, and its wait is step 5's wait on the lead channel after that ``SYNC_RUN`` for armed, playing or a count of 1 or more, for at most the play time.
     - ``test_unidentified_window_abandoned`` for the abandon. ``test_start_window_wait_ends_on_the_count``, in which a channel that a pin started and ended before the first ``STATUS`` read ends the wait by its count. ``test_lost_sync_run_response``, in which the count is not used after a lost response and the wait ends at the play time (``SYNC_STOP`` 110 us after the capture start for 100 us of play). ``test_lost_sync_run_request_abandons_the_start_window``, in which a start window whose ``SYNC_RUN`` was lost is abandoned without a failure
   * - R96
     - A depth above 2,032 left no legal number of entries, because entries must be at least P + 16 and at most 2,048.
     - Minor
     - The depth is 0 to 2,032.
     - ``test_argument_out_of_range`` and the host unit test ``test_check_depth_range``
   * - R97
     - Two retrains in a row at the worst legal rate still drop records, although the budgets chapter says that a retrain at that rate drops none. A second retrain accepted 10 us after the first one's ``ready`` finds 1,183 to 1,208 records in the FIFO and drops 405 to 430. The host gave no spacing. The batch check at the end of a drain could follow the one before after 56 records (``--limit 262,200`` with the default batch), and an explicit retrain, the retrain after a reconnection and step 2 of the interface procedure right after the first training that follows a ``clk_hram`` reset (up to 1,300 records held, about 430 dropped 5 us later) had no spacing at all.
     - Serious
     - The trace chapter and the retrain procedure of the interface specification start a retrain only 80 us or more after the poll that showed the previous training ended, or once 1,088 records have been received since that poll, for every training including the first after a reset. 80 us covers the 2,048-record backlog after a failed training, which is down to 731 records after 78.9 us. The host library keeps this spacing before every ``HRAM_RETRAIN`` write, the check at the end of a drain included. Release 1.5 replaces the spacing by the ring's hold (rows R111 to R117), and the library no longer spaces its retrains.
     - ``trace_retrain_back_to_back``, whose stimulus is kept from release 1.4, when its second retrain 10 us after the first dropped 147 records. With the hold it must drop nothing at 10 us and at 0 us, and the copy of the RTL that never holds drops 37 to 422 records per channel there. ``test_small_batch_drain_at_the_worst_rate_drops_nothing`` (co-simulation, eye checks of 64-record batches at the worst rate, seven of them 16.5 us after the training before, retrains seen held, 19,664 records equal to the model, no drop), which drops 1,910 to 1,913 records per channel on a build without the hold (``test_small_batch_drain_drops_without_the_hold``, release run)
   * - R98
     - The backlog after a retrain was taken as written at 38.1 million records per second, the controller's 84-cycle write burst. The ring's choice and its request flop add 6 cycles, so bursts come every 90 cycles (35.6 million per second) and the FIFO empties at 16.7 rather than 19.24 million per second. It is down to 731 records 38.9 us after ``ready``, not 33.8 us, so a host spaced by the old figure drops about 30 records. The backlog of 1,381 records takes 82.7 us (not 71.8), the upload gap is 154 us (not 143), a host waits 52 us from a full upload FIFO (not 41), and the 2,048-record backlog after a failed training (122.7 us) was not given.
     - Minor
     - The backlog, the upload gap and the spacing of R97 are derived from the ring's 90-cycle write burst (142.2 MB/s, still above the 140 MB/s that the requirements call usable), with the 2,048-record case after a failed training.
     - ``trace_retrain_after_failure`` and ``trace_retrain_longest_hold`` measure both at the HyperRAM pins (``hram_backlog``): every write burst of the backlog came 90 cycles after the one before, and the first upload read 105.38 and 108.98 us after ``ready`` against 106.56 and 110.57 us for 1,779 and 1,846 records
   * - R99
     - Figures of the 1,024-record FIFO remained. The interface gave an upload gap of 125 us for a retrain and drops above 13.7 million records per second, and up to 1,381 records lost at a ``clk_core`` reset, where a failed training leaves 2,048. The FIFO row of the budgets still named the 4.2 us stall, the host guide said that a retrain at the worst rate drops records, and case texts still gave 125 us and a FIFO full in 54 us.
     - Minor
     - The stale figures were corrected once each: no drop below a full ring for one retrain, no drop up to 14.5 million per second for two with no time between them, a gap of up to 154 us, 2,048 records at a ``clk_core`` reset, and the FIFO sized by the 69.8 us pause.
     - Reading
   * - R100
     - The deeper FIFO voided three drop tests, which still passed. ``trace_extension_dropped`` held the HyperRAM clocks for 100 us, in which the FIFO reaches at most 1,950 records, so the dropped extension of R19 was no longer made. ``trace_retrain_failed`` most likely no longer dropped (2,048 records last 210 us at its 9.77 million per second), and ``test_long_drain`` required drops that no longer came.
     - Minor
     - The cases that exist to drop records fill the FIFO again and require ``TRACE_DROPPED`` to rise on every channel, so a deeper FIFO cannot void them unseen. ``test_long_drain`` expects no drop.
     - ``trace_extension_dropped`` (1,601 records dropped in the 150 us hold, the extension of the change among them on every channel), ``trace_retrain_failed`` (173 to 196 records per channel in 60 us of the failed training) and ``trace_ring_full_drops`` (14,881 to 14,900 per channel before the ring is freed, release run), each of which requires ``TRACE_DROPPED`` to rise on every channel. ``trace_extension_dropped`` with its earlier hold of 100 us and ``trace_retrain_failed`` with its earlier loops of 64 to 67 samples failed that check. ``test_drain_equals_the_model_with_no_drop`` expects no drop
   * - R101
     - A resent ``HRAM_RETRAIN`` is harmless only while the training count moves on, and a ``clk_hram`` reset sets it back to 0. The first retrain after power-up carries c = 1, is accepted and loses its answer, so the count becomes 2. A reset before the port's resend 10 ms later brings the count back to 1 after the first training, and the resend starts a retrain that nobody asked for. Accepted 5 us after that training's ``ready`` at the worst rate, it drops about 430 records.
     - Minor
     - The library writes ``HRAM_RETRAIN`` without the port's resend. After a lost or refused answer it reads ``TRACE_STATUS`` and ``HRAM_CAPTURE`` and sends the write again only while ``ring_reset`` is clear and the count and done or failed show that it was not made. Step 2 of the retrain procedure in the interface specification gives the same rule. The RTL rule that the review proposed, to ignore ``HRAM_RETRAIN`` while ``ring_reset`` is set, was not taken, because a host that sends the write once and checks ``ring_reset`` and the count before any resend leaves no window for it.
     - Host unit tests ``test_retrain_with_a_lost_answer_is_not_sent_again_across_a_ring_reset`` and ``test_retrain_with_a_lost_answer_that_was_made_is_not_sent_again``, which fail with the port's resend, and ``test_retrain_with_a_lost_answer_that_was_not_made_is_sent_again`` for the resend that is still needed. ``test_lost_first_retrain_answer_across_a_ring_reset`` (co-simulation, on a build whose trigger pin 2 resets ``clk_hram`` alone): one write, the result of the first training after the reset, the pending batch counted lost and the events after the reset equal to the model. It fails on a library copy that resends without reading ``ring_reset``
   * - R102
     - With the batch check, a ``clk_hram`` reset discards the whole pending batch, up to 262,143 records that a clear ``TRACE_STATUS`` read had found valid, and so does a ``TRACE_READ_POINTER`` write refused for ``ring_reset`` after a passed check. The records are lost without any count, and the ring cannot give them again. Before the check the loss was at most the 4,096 records since the last status read.
     - Minor
     - Fixed by counting, not by keeping. The batch that a ring reset takes away is counted as lost (``lost`` of the reader), and the drain prints the count (``records lost at ring resets``). The review's proposal to keep the batch when the first training after the reset holds its setting was not taken, because records pending at a ``clk_hram`` reset can include words of a trace read that the reset cut.
     - Host unit tests ``test_batch_pending_at_a_ring_reset_is_counted_as_lost`` and ``test_drain_prints_the_records_lost_at_a_ring_reset``, which fail without the count. ``test_ring_reset_in_a_drain_counts_the_pending_batch`` (co-simulation), in which the kept records and the events after the reset equal the model and the count overstates the loss (R118)
   * - R103
     - The batch check released 16 records unchecked on any refused retrain with ``ring_reset`` clear and the count unchanged, taking it for a refusal for room. A ``clk_core`` reset that meets the write before it crosses, or a timed-out access still waiting for its late answer, gives the same error response, so with 100,000 of 2,097,152 slots in use the reader acknowledged 16 records that were never checked.
     - Minor
     - The library releases records only when ``TRACE_WRITE_POINTER`` shows 48 or fewer free slots (the 16 that a retrain needs and one 32-record write burst between the write position and the pointer). Otherwise it sends the write again, and enables capture again first when ``TRACE_CONTROL`` reads 0.
     - Host unit tests ``test_refusal_with_room_releases_nothing`` (100,000 records in use) and ``test_refusal_after_a_core_reset_restarts_capture``, which fail without the check of ``TRACE_WRITE_POINTER``, and for a full ring ``test_full_ring_releases_exactly_16_records_unchecked``. ``test_core_reset_meets_the_retrain_write_of_a_check`` (co-simulation, a core reset on trigger pin 3 meets the write of a check), which fails with the rule of release 1.4. Not written: a late answer meeting the write, because the co-simulation harness has no control that stalls ``clk_hram`` between bursts
   * - R104
     - ``example_sequence.json`` and ``check_trigger_phase.json`` ended incomplete (status 3) after 8 runs. A start window held its lead channel back from RUN and started it by a trigger of its own, so the channel met the software trigger schedule at another phase and played other boundaries (channel 0 of ``example_sequence.json`` started at cycle 218 and played 12 to 15 boundaries, against 17 from cycle 64 when not held back). A goal set by a run without a window on that channel was never reached again.
     - Serious
     - The start window is armed before one ``SYNC_RUN`` of every played channel, the software triggers start after a bounded wait on the lead channel, and every run uses the same schedule. Goals count only observable boundaries within the play time, each goal gets at most two aimed windows, the check derives and prints its bound on runs, and every unmet goal is named with a reason.
     - ``test_example_sequence_complete`` and ``test_trigger_phase_complete_with_a_batch_read_again``, each complete in 2 runs, and ``test_unreachable_goal_named``
   * - R105
     - A boundary into a constant segment passed with a wrong lane offset, because the shifted head gives the same samples.
     - Serious
     - The model judges every boundary against six shifts and up to four stale head samples (``awg.observe``). A boundary whose window cannot tell one of them apart is reported unobservable, is never passed and sets no goal, and a played channel without an observable boundary is not checkable.
     - ``test_constant_head_unobservable``
   * - R106
     - Only the first run's trace reader retrained before its first read. The readers of later runs were made with that retrain switched off.
     - Minor
     - Every run makes its reader with the library's defaults, so every drain retrains first and checks each batch by the drain rule. The report has a drain line per run and the batches read again in the summary.
     - ``test_trigger_phase_complete_with_a_batch_read_again``, whose eye moves in the drain of run 2, so that drain reads its batch again, and the drain line that the passing check tests require of every run
   * - R107
     - An argument out of range of the ``check`` command exited with status 1, like a failed check.
     - Minor
     - ``CheckArgumentError`` (a ``ValueError``) exits with the usage status 2 before anything is written to the device.
     - ``test_range_error_exit_status``, ``test_argument_out_of_range``
   * - R108
     - The self-test's training step passed any run that training accepted. A run of 68 to 96 (28 steps) leaves the chosen setting 12 steps (0.30 ns at 25 ps) from its first edge, less than the allowance M of 0.35 ns of the HyperRAM timing budget, and the simulation's old run of 0 to 28 passed with one edge unseen.
     - Serious
     - The step fails a run narrower than W = 32 steps and a margin below 16 steps on either side, derived from M in the self-test chapter. An unseen edge alone does not fail, because a board inside the budget can train to 0 to 72 or 48 to 124.
     - ``test_selftest_fails_at_training_with_a_narrow_eye`` (68 to 96 fails), ``test_selftest_passes`` (44 to 96), and the host unit tests ``test_run_judged_by_width_and_margins`` (64 to 96 passes at the minimum, 0 to 72 and 48 to 124 pass) and ``test_training_step_gives_an_unseen_edge_as_a_lower_bound``. The self-test with the eye closing at 2.5 ns (64 to 96) and shifted by -0.85 ns (76 to 124) was run by hand
   * - R109
     - A stuck data or check bit of the waveform memory showed only as a rise of the SECDED counts of patterns A and B, and a stuck waveform address line only as a wrong sample, so no failure named the bit or the line.
     - Serious
     - A bit pattern of 16 words that drives every codeword bit to 0 and 1, at words 0 and 2048 (one per block RAM half) and judged by ``CORRECTED_COUNT``, and 18 walking-ones and walking-zeros segments of pattern A over all 12 address lines. A search by probes names the stuck bit.
     - ``test_selftest_names_a_planted_memory_fault`` with data bit 20 stuck at 1, check bit 6 (codeword bit 70) stuck at 0 in words 2048 to 4095 and address line 10 stuck at 0, each named, and the host unit tests ``test_bit_pattern_drives_every_codeword_bit_both_ways`` and ``test_search_names_every_stuck_waveform_bit``. Check bit 66 stuck at 1 and address lines 6 and 11 were run by hand on planted builds
   * - R110
     - A corrected table read is counted nowhere, so a stuck bit of the sequence table memory never showed, and the walk of 280 entries took three full window captures.
     - Serious
     - Three COMMIT tests of entry 0, each with one codeword bit flipped by ``INJECT``, so that a stuck bit makes the entry uncorrectable (reason 7), and a walk of 21 entries over the 9 address lines.
     - ``test_selftest_names_a_planted_memory_fault`` with data bit 8 (``start_word`` bit 3) stuck at 1, and the host unit tests ``test_table_tests_show_every_stuck_bit`` and ``test_search_names_every_stuck_table_bit``. Data bit 10 stuck at 0, check bit 69 stuck at 1 and address line 8 stuck at 0 were run by hand on planted builds
   * - R111
     - A training fails while the ring is within about 2,000 slots of full, which is normal at the worst legal rate. The ring writes its backlog but makes no upload read, so it fills, and the next ``HRAM_RETRAIN`` is refused for room. Step 2 of the retrain procedure then asks for 16 records to be read, but no trace read returns any, and the retrain-wanted flag holds the ring at its limit, so no retrain can be made without a ``clk_hram`` reset.
     - Serious
     - After a failed training the ring writer keeps 16 slots free, as under the retrain-wanted flag, so a retrain after a failure is never refused for room. Its hold then ends at once on the full ring, and the training drops what the FIFO cannot take, counted.
     - ``FAULT_FAILED_NO_RESERVE`` of the trace model, caught as a retrain refused for room after a failed training. No top-level case fills the ring after a failure (it would run about 40 minutes in the release only), so the rule is not run at the pins. ``trace_retrain_after_failure`` runs a held retrain after a failed training below a full ring
   * - R112
     - A retrain accepted with 2,000 free slots and the FIFO at 2,034 records fills the ring during the hold, which ends on fewer than 48 free slots with 1,186 records in the FIFO. The pause then drops 455 records, which the same traffic without the retrain would not drop if the host freed room within about 100 us. That contradicted "below a full ring no record is dropped".
     - Serious
     - The guarantee is stated exactly: a retrain accepted with at least 3,160 free slots ends its hold at the level and drops nothing. Within 3,160 slots of full (0.15% of the ring) the hold may end on the full ring, and its drops are counted. The hold still ends on a full ring, because a host may wait for the retrain before it frees room.
     - Derivation in the trace chapter, the full-ring retrain cases, which drop and count
   * - R113
     - The protocols chapter still said that the ring writer requests nothing after a failed training, and the trace model had not been run on the hold, the writes after a failure or the pattern slot taken at the start of the training.
     - Serious
     - The trace model carries the hold, the writes after a failure with their 16 free slots, and a fault switch for a training started above the level, and was run before the RTL. The protocols chapter describes the model as it now is.
     - ``make model``, trace model with ``FAULT_RETRAIN_NO_HOLD``
   * - R114
     - Two retrains back to back stop the upload for up to 309 us counted from the last read before the first, not 286 us, and each further one adds about 161 us, so the gap has no bound.
     - Minor
     - The trace chapter and the interface specification give the gap from the last upload read, 309 us for two retrains and about 161 us for each further one.
     - Figures only
   * - R115
     - A read burst in flight when a retrain is accepted on a full FIFO delays the first write of the hold by up to 249 cycles, so the longest hold is 94.3 us, not 92 us.
     - Minor
     - The longest hold is 94.3 us and the whole retrain at most 164.1 us, inside the host's poll limit of 1 ms.
     - Top-level case that measures the longest hold
   * - R116
     - The controller's ``ready`` port, its idle rule and three sentences on the ring still said that nothing runs until a training has passed, against the writes after a failure.
     - Minor
     - ``ready`` means that the last training has ended and no burst is in progress, and after a failure only a write request is taken. The sentences say "until the training ends".
     - HyperRAM training unit bench, which checks a write taken and a read refused after a failure
   * - R117
     - The table of trace register commands of ``trace_ring`` gave ``HRAM_CAPTURE`` as ``capture_status`` with bits 30 and 31 masked, so bit 25 was not specified there.
     - Minor
     - The row says that the ring puts its hold flag into bit 25, which the controller drives 0.
     - Top-level cases that read bit 25 during a hold
   * - R118
     - A ``clk_hram`` reset in a drain at the worst rate with 384 records pending. The reader read on until its batch of 1,024 was full, and only that batch's status read showed ``ring_reset``. ``reader.lost`` counted the 640 records received after the reset with the 384, and the rewind then read those 640 again and kept them, so the count overstates the loss by up to one batch.
     - Minor
     - Open. The reader could read ``TRACE_STATUS`` before it adds a frame to a batch it has not judged, or count only the records that it does not read again. Listed in the README known issues.
     - ``test_ring_reset_in_a_drain_counts_the_pending_batch``, which accepts a count from 384 to 1,024
