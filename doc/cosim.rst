Co-simulation
=============

The co-simulation runs the host library against the real top level. The
harness ``cosim_tb`` (``tb/cosim``) instantiates ``awg_top`` with the
testbench's pin-level models of the USB FIFO bridge, the HyperRAM and the DAC
board, and ``holm_awg.simulation.SimulationTransport`` moves the library's
bytes through the bridge model at the pins. The tests in ``tests/cosim``
load, play and read back sequences through the library only, and compare
what comes back with the bit-exact model.

Lockstep
--------

The simulator is the Verilator binary of the harness, built with the flags
and file lists of the top-level testbench. An initial block of the harness
reads one command at a time from a pipe through a DPI-C function, and that
call blocks while the pipe is empty. Simulated time therefore stands still
between two calls of the transport and advances only inside one, so every
run is repeatable. The models keep their own timing, because they run under
Verilator's scheduler as in the top-level testbench, and the harness needs
no main loop of its own. Two runs of the playback test, one of them beside
the top-level short run, gave byte-identical DAC captures and bus logs.

The harness starts with the defaults of its models: the bridge clock at
16.667 ns with no stalls and an upload of one byte per clock, and the
HyperRAM model with tCKDS of 3.0 ns and its read data eye on.
``SimulationTransport(arguments=...)`` passes plusargs that change them (see
the HyperRAM device model for its own), and the simulation log gives the
settings in its first lines, for example ``HYPERRAM: read data valid 1.400
to 3.000 ns after each RWDS edge, 0.232 ns less for the capture hold``.

Times are seconds of simulated time. A ``receive`` waits in 25 ns steps of
the core clock until its bytes have reached the host side of the bridge or
its time-out has passed, and an unplug ends it at once.

.. list-table::
   :header-rows: 1

   * - Method
     - Action
   * - ``send``, ``receive``, ``wait``, ``close``
     - The transport interface. ``close`` ends the simulation with ``$finish``
   * - ``unplug(seconds, after_bytes, to_fpga)``
     - Stops the bridge clock and drops the bytes that the bridge holds, now or
       once ``after_bytes`` more bytes have passed the bridge, and starts the
       clock again ``seconds`` later. ``send`` and ``receive`` raise
       ``TransportError`` while the bridge is unplugged
   * - ``replug``, ``wait_plugged``, ``cancel_unplug``
     - Restarts the clock, lets time pass until it runs, disarms an unplug
   * - ``drive_pin(pin, cycle, level)``, ``pulse_pin(pin, cycle, width)``
     - Sets a trigger pin in the middle of core cycle ``cycle``, so that edge
       ``cycle + 1`` samples it
   * - ``start_dac_capture``, ``stop_dac_capture``
     - Writes every word that the DAC board model decodes, dated by its core
       cycle and half, and returns them
   * - ``start_bus_log``, ``bus_writes``
     - Writes every core bus write with the cycle of its acknowledge
   * - ``move_eye(shift_ns)``
     - Moves the HyperRAM model's read data eye to ``shift_ns`` against
       RWDS (later when positive) from the model's next memory read on,
       through the model's task ``move_eye``. The shift is absolute, in
       steps of 1 ps, and a window that leaves 0 to 5 ns is a model error
   * - ``now()``
     - Simulated time, which the trace reader takes as its clock
   * - ``SimulationTransport(..., eye_drift=rate)``
     - Drifts the read data eye by ``rate`` ns per ms of simulated time
       through the model's ``+hram_eye_drift_ns_per_ms``, from its start
       position at time zero, and after a ``move_eye`` from the new position
   * - ``cycle``, ``time``, ``faults()``
     - Core cycle count, simulated time, bridge protocol violations, HyperRAM
       model errors, DAC words off the latency and missed pin changes

Simulated board
---------------

The transport gives the HyperRAM read path a board of its own, the plusargs
of ``BOARD`` in ``holm_awg.simulation``. It adds each of them unless you
give a plusarg of the same name yourself.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Value
     - Stands for
   * - ``+rwds_insertion_ns``
     - 2.2
     - The insertion delay G of the RWDS clock network, in the ``DCCA`` model, since the simulation has no routes
   * - ``+hram_eye_open_ns``, ``+hram_eye_close_ns``
     - 1.4, 3.0
     - The read data window after each RWDS edge, narrowed from the model's 0.9 to 4.1 ns for the skew and jitter of a board

The sampling point at DQ delay setting q then lies 3.8 - 0.025q ns after the
RWDS edge (1.6 ns of the RWDS delay cell at 64 steps, 2.2 ns of insertion
and 25 ps a step in the delay cell models). A capture passes while that
point lies from 1.4 ns to 2.768 ns, the window less the capture hold of
0.232 ns. The first training therefore gives the passing run 44 to 96, with
both edges inside the sweep, and the setting 68, with margins of 24 and 28
steps. A test should read the run from ``HRAM_CAPTURE`` (bits 14:8, 22:16
and 6:0) rather than assume it.

``+hram_eye_shift_ns`` and ``move_eye(shift_ns)`` move the window against
RWDS, later when the shift is positive. The shift is absolute and counts
from the board's window, so 0 gives 44 to 96 again, and the model accepts
shifts of -0.9 to +0.9 ns. The first training gave these runs, and retrains
after ``move_eye`` give the same. ``+hram_eye_drift_ns_per_ms`` adds a shift
that grows linearly with simulated time, rounded to 1 ps at the start of each
memory read, so that no burst sees two positions. The model reports the
first read that the drift takes outside 0 to 5 ns. Without the plusarg the
eye does not drift, in the co-simulation as in the top-level testbench,
which uses the same model.

.. list-table::
   :header-rows: 1

   * - Shift (ns)
     - Passing run
     - Setting
   * - -0.85
     - 76 to 124
     - 100
   * - -0.6
     - 68 to 120
     - 92
   * - -0.3
     - 56 to 108
     - 80
   * - 0
     - 44 to 96
     - 68
   * - +0.3
     - 32 to 84
     - 56
   * - +0.6
     - 20 to 72
     - 44
   * - +0.85
     - 8 to 60
     - 32

A shift of 0.85 ns either way leaves setting 68 outside the new run. The run
at -0.85 ns ends at 124, the last setting of the sweep, so its later edge is
not seen. No shift inside the model's range makes the training fail,
because the run stays 48 to 52 steps wide. To narrow the run or make the
training fail, close the window earlier. With ``+hram_eye_close_ns`` of
2.5, 2.4 and 2.2 the first training gave 64 to 96, 68 to 96 and 76 to 96,
with 2.7 and 2.6 it gave 56 to 96 and 60 to 96, and at 1.5 no setting
passed.

Alignment with the model
------------------------

The tests set model cycle 0 a few cycles after every channel shows
``ARMED`` and drive each pin so that its trigger is taken in the model cycle
that the test lists, a pin change in mid-cycle p being taken in cycle
p + 3 + max(N, 1) for a glitch filter of N. The DAC board model dates a
word by the core edge 27 bit periods (48.2 ns) before its first bit, and a
word of core cycle c and half h is line 2(c - 7) + h of the model's DAC
lanes. Trace timestamp 0 is the cycle after the ``TRACE_CONTROL`` write
that enabled capture was acknowledged, which the bus log gives, and the
library's event decoder takes that cycle as its origin. The window entry of
cycle c holds output word c - 7.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test_raw_frames``
     - A register read of ``SHELL_ID`` built by hand and its response, byte
       for byte
   * - ``test_playback``
     - ``tests/cases/cosim/playback.json`` on all four channels (every length
       residue, loops, jumps and branches on both conditions from four pins),
       704 trace events and the 708 records that carry them, 6,926 DAC words
       of channels 0 and 1, 501 window entries of channel 0, and waveform,
       table and COMMIT writes refused while channel 0 plays
   * - ``test_errors``
     - A frame with a bad CRC (no response, counted, nothing written) and
       COMMIT failures with reasons 1 to 7, reason 7 from an injected
       double-bit error, with both bridge flags stalled in a quarter of the
       cycles
   * - ``test_unplug``
     - The same sequence with channels 2 and 3 on the DACs for 88,000 cycles,
       the bridge unplugged 5 bytes into a request frame and 100 bytes into a
       trace read response, and the library's recovery, with the 15,172
       events, 15,239 records and 176,126 DAC words equal to the model across
       both unplugs
   * - ``test_check``, ``test_residues_pass``
     - The ``check`` command on ``splice_residues.json`` with pin pulses and
       software triggers and 1,024-entry windows. It must exit with 0, pass
       boundaries 1 to 16 of both channels and all 16 pairs of splice offset
       and length residue on channel 0, print a drain line with an eye check
       for every run, and list only the boundaries into the constant entry
       of channel 1 and its end as unobservable
   * - ``test_jump_cut_pass``
     - ``check_sequence`` on ``splice_jumps.json``, with pin 0 edges mostly
       17 cycles apart, must pass with every goal met and compare a loop and
       the jump one cycle after it inside a window started earlier
   * - ``test_example_sequence_complete``
     - The ``check`` command on ``example_sequence.json`` with the defaults
       must exit with 0 with every goal met, within its bound of 112 runs,
       and list the boundaries into the constant entry of channel 0 as
       unobservable, never as passed
   * - ``test_trigger_phase_complete_with_a_batch_read_again``
     - ``check_trigger_phase.json`` with the defaults must pass with every
       goal met, within its bound of 136 runs. The eye moves 0.6 ns after the
       reader's own retrain in the drain of run 2, which must then read its
       batch again, and the summary must add up the batches read again
   * - ``test_constant_head_unobservable``
     - ``check_constant_head.json`` on the build that shifts the head lanes
       at offset 2 after residue 1. The successor into the constant entry,
       where the fault falls, must be listed as ``unobservable shift 1 2 3``
       and not passed, and the boundaries into the ramp after it must pass
   * - ``test_unreachable_goal_named``
     - ``worst_rate.json`` on channel 0 with 64 entries and 8 boundaries
       must end incomplete (status 3) within its bound of 28 runs, with a
       reason for every unmet goal and ``window not identified`` among them
   * - ``test_planted_splice_offset_fails``
     - The residue case on a build whose funnel shifts the head lanes by one
       at boundaries of offset 2 after a pass of residue 1. It must fail, and
       every failed boundary must be of offset 2 and residue 1
   * - ``test_planted_stale_history_fails``
     - The jump case on a build whose refilled jump-target head buffer keeps
       lane 0 from its previous entry. It must fail on jump boundaries
   * - ``test_dropped_records_fail``
     - ``worst_rate.json`` on all four channels on the build whose trigger
       pin 2 resets ``clk_hram`` alone. 2,000 cycles after capture is on,
       pin 2 resets the domain for 40 cycles, and the records offered while
       the reset holds the record FIFO closed are dropped. The run must fail
       with ``records dropped`` and compare no boundary. A failed training
       no longer drops records, because the ring goes on writing after it
   * - ``test_unidentified_window_abandoned``
     - A counted window on a channel cut every 17 cycles is not identified,
       must be armed eight times and then abandoned with a write of 2 before
       the next ``WINDOW_CONTROL`` write, and the check must still pass
   * - ``test_idle_without_end_record_fails``
     - The residue case on a build that gives no end record must fail with
       ``no end record`` on both channels (release run only)
   * - ``test_argument_out_of_range``
     - Thirteen argument sets out of range, a depth of 2,033 and 2,047 among
       them, must raise ``CheckArgumentError`` (a ``ValueError``) with no
       byte sent
   * - ``test_range_error_exit_status``
     - Eight option sets of the ``check`` command out of range must exit with
       2 and one ``error:`` line, before anything is written to the device
   * - ``test_review_rows_retrain``, ``test_small_batch_drain_at_the_worst_rate_drops_nothing``
     - ``worst_rate.json`` for 40,000 cycles at 40 MB/s upload, with eye
       checks of 64-record batches while the channels play and 1,024 in the
       drain. Some retrains must be held by the ring, and the drain must
       equal the model with no drop on any channel and in any retrain. With
       ``COSIM_FULL=1``, ``test_small_batch_drain_drops_without_the_hold``
       runs the drain on a build without the hold, which must drop on every
       channel
   * - ``test_lost_first_retrain_answer_across_a_ring_reset``
     - On a build whose trigger pin 2 resets ``clk_hram`` alone, the answer
       of the first ``HRAM_RETRAIN`` (c = 1) is lost, and ``clk_hram`` is
       reset before the host decides. The write must be sent once. The
       pending batch must be counted lost, and the drain must equal the model
       before and after the reset
   * - ``test_ring_reset_in_a_drain_counts_the_pending_batch``
     - A ``clk_hram`` reset in the middle of a drain. The pending batch must
       be counted lost, and everything else must equal the model
   * - ``test_core_reset_meets_the_retrain_write_of_a_check``
     - A core reset, on the build of pin 3, meets the ``HRAM_RETRAIN`` write
       of a check. The library must enable capture again and send the write
       again, release no record unchecked, and keep the model's records up to
       the reset
   * - ``test_review_rows``, ``test_mixed_conditions_pass``
     - ``review_mixed_conditions.json``, whose channel 0 has a software and a
       pin condition, with pin 0 edges at drifting gaps. The board must hold
       off a pin edge that follows a software trigger without a record, and
       the check must pass
   * - ``test_start_window_wait_ends_on_the_count``
     - ``review_short_start.json`` with the ``SYNC_RUN`` response 10 us late.
       The end record must come before the first ``STATUS`` read, the window
       must be read before ``SYNC_STOP``, and start and end must pass
   * - ``test_lost_sync_run_response``
     - The ``SYNC_RUN`` response taken from the bridge after the write has
       reached the core. ``SYNC_RUN`` must be sent once, the channel must
       start once, the wait must end at the play time, and the check must
       pass
   * - ``test_lost_sync_run_request_abandons_the_start_window``
     - The ``SYNC_RUN`` request of run 2 dropped before the bridge. No channel
       may play in run 2, its start window must be abandoned without a
       failure, and a later run must meet the goal
   * - ``test_core_reset_after_the_capture_read_fails``,
       ``test_core_reset_between_runs_fails``
     - A core reset alone, on a build whose trigger pin 3 holds the lock input
       of the reset block low, just before the step 8 ``TRACE_CONTROL`` write
       and after the step 8 reads of run 1. The run, or run 2, must fail with
       ``core reset``
   * - ``test_selftest``, ``test_selftest_passes``
     - The self-test on channel 0 with the first 64 waveform words and a
       20 us hold must pass every step, each line in order with its figures
       (training run 44 to 96 at setting 68 with margins of 24 and 28
       steps, read back from ``HRAM_CAPTURE``, 12 and 9 address lines, 32
       bit-pattern words, 3 table tests, 512 samples, INJECT counts 1 and 1,
       DAC words of all three patterns, splice check with no failed
       boundary). With ``COSIM_FULL=1``,
       ``test_selftest_passes_all_channels`` runs all four channels and the
       whole memory
   * - ``test_selftest_fails_at_training_with_a_narrow_eye``,
       ``test_selftest_program_exit_status``
     - With ``+hram_eye_close_ns=2.6`` the retrain passes with the run 60 to
       96, 36 steps, and the self-test must fail at the training step on the
       width and the first margin and report the memory, DAC and playback
       steps as not run. The run must be at least 32 steps wide, so that only
       the rules of the shortest delay step fail it. The bench program must exit with 1 and end with the ``error:``
       line
   * - ``test_selftest_fails_at_training_with_the_eye_outside``
     - With the eye at 3.9 to 4.5 ns, after the latest sampling point, no
       setting passes, and the self-test must fail at the training step after
       three attempts
   * - ``test_stuck_bit_breaks_the_memory``
     - A build whose waveform memories hold codeword bit 20 at 1 in words 0
       to 1,023. One play of 64 zero samples must raise ``CORRECTED_COUNT``
       on that build and not on the unchanged one
   * - ``test_selftest_names_a_planted_memory_fault``
     - Four builds with a memory fault: data bit 20 stuck at 1 in words 0 to
       1,023, check bit 6 (codeword bit 70) stuck at 0 in words 2048 to
       4095, waveform address line 10 stuck at 0, and table data bit 8
       (``start_word`` bit 3) stuck at 1. The self-test must fail at the
       memory step with the channel, the memory and the bit or line named,
       keep the figures of the checks before the failing one only, and leave
       the DAC and playback steps not run
   * - ``test_long_drain``, ``test_a_move_leaves_the_setting_outside_the_eye``
     - ``worst_rate.json`` for 20,000 cycles, read while the channels play
       and drained after, with an eye check of every 2,048 records. The eye
       starts at -0.85 ns and moves in steps of 0.1 and 0.15 ns between
       trace reads, 0.9 ns inside the second batch, so that the check of
       that batch finds the setting in use outside its passing run
   * - ``test_drain_equals_the_model_with_no_drop``,
       ``test_eye_checks_are_counted``
     - The same drain must equal the model's records and events with no
       drop on any channel, with at least one batch read again and one check
       per batch and per batch read again
   * - ``test_without_the_check_the_drain_differs_from_the_model``
     - The same scenario with ``eye_check=False`` must keep records that
       differ from the model's, with the same count and no drop
   * - ``test_program_drain_reports_eye_checks``
     - The bench program's ``drain --batch 256`` must print one eye check
       per 256 records and as many retrains, and ``--no-eye-check`` none
   * - ``test_eye_drift``, ``test_checked_drain_equals_the_model`` (five
       cases)
     - ``worst_rate.json`` for 20,000 cycles with the upload at 40 MB/s and
       an eye check of every 2,048 records, while the eye drifts at 1, 8,
       128, -128 and 144 times the 7.2 ps per ms that the budget allows,
       from -0.85 ns (+0.85 ns for a falling drift). The drain must equal the
       model's records and events with no drop, make one check per batch and
       per batch read again, move the setting with the drift, and keep the
       eye within +/-0.9 ns
   * - ``test_without_the_check_the_drain_differs_from_the_model`` (two
       cases)
     - The same drain at 128 and -128 times with ``eye_check=False`` must
       keep records that differ from the model's, with the same count and no
       drop

Each comparison is also run on a planted fault (a wrong event entry, a wrong
extension record, a wrong DAC sample, a window one word late, a wrong byte, a
wrong COMMIT entry) and must report it.

C library
---------

``tests/cosim/test_clib.py`` runs the C library (``host/c``) against the
same harness and compares what it reads back with the bit-exact model
through ``expected.py``, as the tests above do for the Python library. The
test builds the library with its own Makefile into ``clib`` of the build
folder, under a lock because every process of ``scripts/cosim.sh`` builds
it, and links the scenario driver ``tests/cosim/clib/driver.c`` against it.
The build needs libftdi1 (apt package ``libftdi1-dev``) for the device back
end, and without it the test fails with the Makefile's message.

The driver reads a script of one step a line (``open``, ``pin``,
``wave``, ``entry``, ``commit``, ``run``, ``pulse``, ``window_arm``,
``read_in_play``, ``unplug_trace``, ``drain`` and so on) and makes each step
through the library alone. It writes the event list with
``awg_trace_write_events``, the records, the windows with
``awg_window_write_file`` and ``result`` lines with its counts into the run
folder, and the harness writes the DAC words and the bus log. The test
writes the script from a sequence file of ``tests/cases/cosim``, read by the
Python library's sequence loader, and drives the pins and dates model cycle
0 and trace timestamp 0 as given in Alignment with the model. The driver
loads a sequence as ``apply_sequence`` does, except that it writes only the
table entries that the sequence gives. The C library makes every register
write a frame of its own, so a whole table of 280 entries would cost 560
frames a channel, and the table holds no valid entry after power-up.

The example program ``holm_awg_example`` runs unchanged with ``--sim``. Its
simulation binary is ``tests/cosim/clib/relay.py``, which passes every
command to the harness and logs it, and opens the bus log once the power-up
has run. The test takes the cycle of the pin pulse from that log, sets model
cycle 0 60 cycles before it, and models the example's two segments.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test_playback_*``
     - ``playback.json`` on all four channels with the pin pulses of
       ``test_playback`` (every length residue on every channel, 64-sample
       segments, loops, and every splice offset on every channel), loaded,
       committed and played through the C library. The 4,385 events and 4,407
       records of the drain, 49,402 DAC words of channels 0 and 1 and two
       windows of 128 entries must equal the model. The windows are armed on
       channels 2 and 3 with a depth of 32 and started by the next boundary,
       so each holds six boundaries. Each window is read with window read
       frames, and its first 40 words again through single register reads,
       which must agree
   * - ``test_worst_rate_*``
     - ``worst_rate.json`` on all four channels with pin 0 edges every 17
       cycles for 8,000 cycles, read while the channels play with eye checks
       of 512-record batches. The eye starts at -0.85 ns (setting 100) and
       moves to 0 ns (run 44 to 96) after 600 records, so the second check in
       play must read its batch again. ``TRACE_DROPPED`` must stay 0 and no
       retrain may drop a record, and the 4,472 records and their events must
       equal the model's, with one check per batch and per batch read again
   * - ``test_unplug_*``
     - ``playback.json`` with the pulses of ``test_unplug``, the bridge
       unplugged 5 bytes into a register read frame and then 100 bytes into a
       trace read response, each followed by ``awg_recover_after_unplug``.
       The clock loss count of ``HOST_STATUS`` must rise by 2 and
       ``HOST_TIMEOUTS`` not at all, and
       the 14,830 events and the records up to model cycle 86,000 must equal
       the model
   * - ``test_event_file_equals_python``
     - ``clib_events.json``, whose four channels end by themselves, played
       once through the C library and once through the Python library
       (``Playback``, ``TraceReader.drain`` and ``write_events``). Both event
       list files must be equal byte for byte, and the C library's must hold
       the model's 35 events, the end of every channel among them
   * - ``test_example_program_equals_model``
     - The example program must pass with no record dropped. Its 4 events,
       dated from trace timestamp 0, and its whole window of 2,048 entries
       must equal the model

Each comparison is also run on a planted wrong value in the C library's
output (an event entry, a record bit, a DAC sample, a window one word late,
a byte of the event file) and must report it. ``CLIB_SOURCE`` names another
copy of ``host/c`` to test, which builds into its own folder. Each test was
seen to fail once on a copy with one planted fault. Those copies are not
kept.

.. list-table::
   :header-rows: 1

   * - Planted in the library copy
     - Failed
   * - Trace timestamp low field cut to 11 bits (``awg_record_decode``)
     - ``test_playback_events_equal_model``
   * - Boundary entry field taken one bit too high
     - ``test_example_program_equals_model`` (events)
   * - Window samples of even lanes taken from the high half (``awg_window_decode``)
     - ``test_playback_window_equals_model`` (both), ``test_example_program_equals_model``
   * - Waveform lanes 0 and 1 swapped (``awg_waveform_pack``)
     - ``test_playback_dac_equals_model``, ``test_playback_window_equals_model`` (both)
   * - Eye check that keeps every batch (``holds``)
     - ``test_worst_rate_eye_checked_in_play``, ``test_worst_rate_records_equal_model``
   * - Recovery after an unplug without step 1 of the ring procedure
     - ``test_unplug_recovered`` and ``test_unplug_events_and_records_equal_model``
       (the drain stops, the ring holds records that the upload does not give)
   * - A space before each line end of the event list file
     - ``test_event_file_equals_python`` (the model comparison passes)

The timestamp fault was not caught by the event file test or the example,
whose runs end before timestamp bit 11 is set.

Running
-------

You run the tests with pytest. The first test builds the harness into
``build/cosim/model`` (or into ``$COSIM_BUILD/model``) unless an identical
build is there. ``COSIM_FULL=1`` reads the whole window of 10,240 words
instead of the first 2,560.

.. code-block:: sh

   python3 -m pytest -v -s -p no:cacheprovider tests/cosim
   python3 tests/cosim/drain_rate.py --report build/cosim/drain_rate.md

The planted builds are made from a copy of ``rtl/`` with one text replaced
(``tests/cosim/planted.py``) and built with ``tb/cosim/build.py --rtl-root``
into ``planted/NAME`` of the build folder, by each test that uses one,
unless an identical build is there. They serve the splice-path faults of
``test_check``, the core reset on trigger pin 3 of ``test_review_rows`` and
``test_review_rows_retrain``, the ``clk_hram`` reset on trigger pin 2 and
the ring without its retrain hold of ``test_review_rows_retrain``, and the
memory faults of ``test_selftest``. Before the splice-path tests were
written, the playback scenario of ``test_playback`` played both sequences on
the two splice-path builds and on the unchanged one. The unchanged build gave
DAC words equal to the model, and each planted build gave equal events but 7
and 84 different DAC words, the first at the planted boundary.

``make test`` runs every co-simulation test but
``test_idle_without_end_record_fails``, which needs a further planted build,
``test_selftest_passes_all_channels`` and
``test_small_batch_drain_drops_without_the_hold`` (the build
``retrain_not_held``). They run only with
``COSIM_FULL=1``. It runs them beside its other checks in four processes.
The harness is built once, and four pytest processes then start with
``COSIM_CLAIMS`` naming a folder of the build. ``scripts/cosim.sh`` gives them
``test_selftest.py`` and ``test_check.py`` first, whose tests take longest,
so that no long test is claimed last. Every process collects every
test and runs a group of tests only once it has claimed the group by
creating a file in that folder, so the processes take the groups in turn as
they become free. The tests of a module that share a module fixture (the
scenarios of ``test_playback``, ``test_unplug`` and ``test_long_drain``)
form one group, so that one process sets the fixture up once. Each process writes its own
log, and their summaries are added up into one ``N passed, N failed`` line,
in which a process that ends without its summary counts as a failure. You
can share the tests out in the same way by hand. Remove the claims folder
before each run, because a claimed group is not run again.

.. code-block:: sh

   python3 tb/cosim/build.py --output build/cosim/model
   rm -rf build/cosim/claims
   COSIM_CLAIMS=build/cosim/claims python3 -m pytest -v -p no:cacheprovider tests/cosim  # in each shell

``drain_rate.py`` measures the trace drain rate through the library at the
worst legal record rate (all four channels cut every 17 cycles) for 40,000
cycles, once with the bridge moving one byte per clock and once with its
upload limited to the assumed 40 MB/s, and compares the events and DAC words
with the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/cosim`` beside the top-level short run, 15 cores
     - 18 passed in 103 s including a 17 s build, beside the short run's 257 s
   * - Drain rate, bridge at one byte per clock
     - 57.7 MB/s, 18,976 records, events equal to the model
   * - Drain rate, bridge limited to 40 MB/s
     - 38.8 MB/s, 18,980 records, events equal to the model

Limits
------

The harness reads ``clk_core``, the core bus and the data-pad enables of
``awg_top`` by hierarchical reference, so it does not run on a netlist.
Only the splice check uses software triggers, whose cycles it recovers from
the trace, because the model needs exact trigger cycles and pins give them
without a read-back. The comparisons end at the model's
last cycle, and the events and samples after it are not checked. Window
entries of the arming cycle and earlier are undefined and skipped. The
library's flush after an unplug waits 1 ms without bytes, so each recovery
takes about 40,000 cycles of simulated time.
