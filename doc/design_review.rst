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
fault table. A covering test named here is listed with its status in the
test plan.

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
     - ``refused_while_running``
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
     - ``tb/unit/hram`` (read without RWDS edges)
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
     - Faults 9 to 13 were drawn in the sequencer and the trace path from width-preserving operators. Fault 9 is equivalent and stays listed, and the other four are caught by the short top-level run.
     - ``scripts/faults.py check`` in CI
