Bring-up self-test
==================

The self-test checks a new board through its USB host port, one part at a
time, in the order in which the parts depend on each other. It uses only
registers of the interface specification and software triggers, so it needs
nothing on the trigger pins, and it changes no RTL. Each step prints one
line with its verdict and its figures. The self-test stops at a failed step
that a later step needs, and its summary names the failed step and the steps
that were not run.

You run it with the bench program's ``selftest`` command, or from Python
with ``holm_awg.selftest.run_selftest``. It has been run against the
simulation only, never on a board.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Checks
     - Needs
   * - ``link``
     - ``SHELL_ID`` reads ``0x53484C31``, ``ID`` reads ``0x41574731`` and ``CONFIG`` reads ``0x00861184``. 36 patterns (all zeros, all ones, ``0xA5A5A5A5``, ``0x5A5A5A5A`` and a walking one) are written to ``SCRATCH`` and read back, and no frame is sent again
     -
   * - ``clocks``
     - ``CLOCK_STATUS`` shows both PLLs locked and the word-clock phase check passed after 1 to 7 start-up attempts. The dropped-frame and clock-loss counts of ``HOST_STATUS`` and the count of ``HOST_TIMEOUTS`` do not change over 32 reads, and no frame is sent again
     - ``link``
   * - ``training``
     - A retrain started by the host (the retrain procedure of the interface specification, up to three attempts) passes and finds an edge. The line gives the first and last passing setting and the chosen setting of ``HRAM_CAPTURE``
     - ``link``, ``clocks``
   * - ``memory``
     - On every channel: the waveform memory in two patterns, every sequence table entry, and one single-bit and one double-bit error made with ``INJECT``
     - ``link``, ``clocks``
   * - ``dac``
     - The ramp and the two constant test patterns of ``DAC_CONTROL``, each held for the time you give with ``--hold``, read back from ``DAC_CONTROL`` and ``DAC_PATTERN``
     - ``link``, ``clocks``
   * - ``playback``
     - A short playback on every channel, checked by the splice check (``holm_awg.check.check_sequence``)
     - ``link``, ``clocks``, ``training``, ``memory``

A failed ``link``, ``clocks``, ``training`` or ``memory`` step therefore ends
the self-test, and a failed ``dac`` step does not.

Memory step
~~~~~~~~~~~

The register map offers no read port into the channel memories, so the
memory step plays them. The odd outputs of the interpolator are the input
samples delayed, with bit 0 in the marker, so a window capture gives every
played sample exactly, and no filter model is needed. Each channel is
stopped, its idle sample set to ``0x7FFE`` (outside both patterns), its
condition 0 set to the software trigger and its whole table cleared. The
checks then run in this order, each as COMMIT, RUN, a window armed to start
on the channel's start event, a software trigger and a read of the window.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Content
   * - Pattern A
     - Sample i of the memory holds i, so every sample is unique and shows its own address. The memory is played in three entries of up to 1,920 words, one capture each
   * - Pattern B
     - Sample i holds the complement of i, so every bit of every sample has been seen at 0 and at 1. After each pattern ``CORRECTED_COUNT`` and ``UNCORRECTABLE_COUNT`` must not have changed
   * - Table
     - Entry e plays 64 + 4 (e mod 4) samples from word 14e and is followed by entry e + 1, entry 279 ends the sequence. Three captures start at entry 0 with its successor set to 1, 100 and 200, and between them every one of the 280 entries must be played with its own start word, length and successor
   * - INJECT
     - A 16-word segment in which word 8 is written with codeword bit 5 flipped and word 12 with bits 9 and 40 flipped. One pass must raise ``CORRECTED_COUNT`` by exactly 1 and ``UNCORRECTABLE_COUNT`` by exactly 1, set ``STATUS`` bit 6, and play every sample but those of word 12 correctly. Both words are then written again without errors

Commands and library
--------------------

.. code-block:: sh

   python3 -m holm_awg --device ftdi://ftdi:232h/1 selftest --hold 2s
   python3 -m holm_awg --sim selftest --hold 20us

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--hold TIME``
     - Time each DAC test pattern is held, 1 s by default. In a simulation, give a few microseconds
   * - ``-c C ...``
     - Channels of the memory and playback steps, all four by default
   * - ``--memory-words N``
     - Waveform words tested from word 0 in the pattern checks, 64 to 4,096, all by default. The table and INJECT checks always run

The program exits with 0 when every step passed, and with 1 when a step
failed (the summary and an ``error:`` line name it). It exits with 2 when
the transport cannot be opened.

``run_selftest(port, reader=None, hold=1.0, channels=(0, 1, 2, 3),
memory_words=4096, progress=None)`` runs the steps on a ``HostPort``.
``reader`` is the ``TraceReader`` that the training step retrains (a new one
by default), and ``progress``, when given, is called with each line as it is
made. An error raised inside a step fails that step with the error's name
and text. The report has these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``passed``
     - True when every step passed
   * - ``steps``
     - The six ``Step`` objects in order, each with ``name``, ``passed`` (True, False, or None when not run), ``figures`` (a dictionary), ``text`` and ``line()``
   * - ``failed_step``
     - Name of the first failed step, or None
   * - ``not_run``
     - Names of the steps that were not run
   * - ``summary``, ``lines()``
     - The summary line, and every step's line followed by it

The figures of each step are named as below. The training step's figures
are the fields of ``HRAM_CAPTURE`` decoded (``setting``, ``first_setting``,
``last_setting``, ``no_edge``, ``trainings``, ``done``, ``failed``) with
``attempts`` and ``dropped``. The memory step has one dictionary per
channel (``channel_0`` and so on) with ``samples_checked``,
``table_entries_checked``, ``inject_corrected``, ``inject_uncorrectable``,
``inject_flagged`` and the counters at the start. The playback step keeps
the splice check's ``checkable``, ``summary`` and ``lines``.

A session against the simulation
--------------------------------

You run the self-test against the simulation with a hold of 20 us, because
a second of simulated time takes hours. The session below tests channel 0
with the first 64 waveform words in the pattern checks, which keeps it to
about two minutes. The program prints each step's line as the step ends,
with a progress line per channel in the memory step and the splice check's
own progress lines in the playback step.

.. code-block:: sh

   PYTHONPATH=host python3 -m holm_awg --sim --sim-dir build/host/selftest selftest --hold 20us -c 0 --memory-words 64

.. code-block:: text

   link      pass    SHELL_ID 0x53484c31, ID 0x41574731, CONFIG 0x00861184, SCRATCH 36/36 patterns
   clocks    pass    PLL A locked, PLL B locked, word phase passed after 5 attempt(s), dropped frames 0, clock losses 0, access time-outs 0
   training  pass    retrain passed after 1 attempt(s): first passing setting 0, last 28, chosen 12, trainings 2
     channel 0: 512 samples, 280 table entries, single-bit error counted 1, double-bit counted 1
   memory    pass    channels 0: waveform words 0 to 63 in patterns A and B, 280 table entries, INJECT single and double
   dac       pass    ramp, constant 0x2aaa, constant 0x1555 held 20 us each, DAC_CONTROL restored to 0x00000000, 4800 DAC words checked
     loaded: channel 0 COMMIT passed
     run 1: capture started at 15827.8 us, plan start window on channel 0 lead 1
     run 1: SYNC_STOP at 15976.0 us
     run 1: window 1 on channel 0 read
     run 1: drained 9 records, 8 events at 19515.1 us
     run 1: model of 2199 cycles
   playback  pass    summary pass, 1 runs, 1 windows, 8 boundaries compared, 0 failed, 8 events compared, 0 other failures, 17 of 17 goals met
   self-test passed, 6 steps

The session took 125 s of wall-clock time beside other simulations and
exited with 0. A run of all four channels with the first 64 words of each
memory passed every step in 488 s, its splice check in 4 runs with 4
windows, 32 boundaries and 68 of 68 goals met. The playback step asks the
splice check for one run per channel and one more, because each run can
start only one channel's start window, and every boundary of the short
playback lies inside that window. With the whole memory the memory step
takes about 15 minutes of simulation, most of it in the window reads (each
full window is 10,240 words, about 0.7 ms of simulated time at the bridge's
byte rate). On a board the same reads take a few milliseconds each. In the DAC
step the simulation transport also records the words that the DAC board model decodes, and the
step checks that the ramp rises by 1 in every sample on both DACs and that
each constant holds (1,600 words of each pattern at 20 us).

To see the training step fail, you move the HyperRAM model's read data eye
0.8 ns later with ``--sim-arg``. The sampling point of the simulated capture
at setting 0, the latest that the delay can give, is then before the eye
opens, so no setting passes. The self-test stops after the training step,
because the playback needs the trace, and the program exits with 1.

.. code-block:: sh

   PYTHONPATH=host python3 -m holm_awg --sim --sim-arg=+hram_eye_shift_ns=0.8 selftest --hold 20us

.. code-block:: text

   link      pass    SHELL_ID 0x53484c31, ID 0x41574731, CONFIG 0x00861184, SCRATCH 36/36 patterns
   clocks    pass    PLL A locked, PLL B locked, word phase passed after 5 attempt(s), dropped frames 0, clock losses 0, access time-outs 0
   training  FAIL    retrain failed 3 time(s), no setting passed, capture disabled
   self-test FAILED at step training, not run: memory, dac, playback
   error: self-test failed at step training

Any shift above 0.7 ns does the same, up to the model's limit of 0.9 ns (see
the co-simulation chapter). From Python the same run is
``run_selftest(HostPort(SimulationTransport(arguments=["+hram_eye_shift_ns=0.8"])))``.

Figures to record
-----------------

Keep the lines of every board's first self-test with the board's serial
number, and record these figures, which later runs are compared with.

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
     - Simulation
   * - Start-up attempts of the word-clock phase check
     - ``clocks`` line
     - 5
   * - Dropped frames, clock losses, access time-outs
     - ``clocks`` line
     - 0, 0, 0
   * - First and last passing setting, chosen setting
     - ``training`` line
     - 0, 28, 12
   * - Samples and table entries checked per channel, INJECT counts
     - ``memory`` progress lines
     - 32,768 (whole memory), 280, 1 and 1
   * - DAC board checker result for the ramp and each constant
     - The DAC board
     - Not modelled beyond the words checked
   * - Splice check summary
     - ``playback`` line
     - Channel 0: 8 boundaries compared, 0 failed, 17 of 17 goals met

On a board, the first and last passing setting both lie inside the sweep,
because the routes and the clock insertion delay place setting 0 past the
eye's closing edge (trained settings of 32 to 88 steps in the HyperRAM
timing budget). In the simulation they have no delay, so the sampling point
at setting 0 is 1.6 ns after the RWDS edge, inside the eye, and the run
starts at the sweep's first setting. A board whose run starts at 0 or ends
at 124 has found only one edge, which points at a clock insertion delay
outside the covered range of the budget.

When a step fails
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Step
     - Failure
     - Look at
   * - ``link``
     - No response at all
     - The bridge chip's EEPROM (245 FIFO mode), its 60 MHz CLKOUT on ``usb_clock``, the 3.3 V bank and whether the FPGA is configured
   * - ``link``
     - ``SHELL_ID`` right, ``ID`` or ``CONFIG`` an error response
     - The subsystem is held in reset, so PLL A or the 10 MHz reference (``clk_ref``), and the reset button
   * - ``link``
     - ``SCRATCH`` bits wrong, or frames sent again
     - ``usb_data``, RXF# and TXE#: a stuck, open or bridged line
   * - ``clocks``
     - PLL A or PLL B not locked
     - The 10 MHz reference and the PLL supplies
   * - ``clocks``
     - Word-clock phase check failed with 15 attempts
     - The ``ALIGNWD`` slip has no effect, so the DAC pins stay low. The bitstream's clock placement
   * - ``clocks``
     - Dropped frames or clock losses rise
     - Signal integrity of the USB data and clock lines, the bridge's CLKOUT
   * - ``clocks``
     - Access time-outs rise
     - A stuck subsystem or a ``clk_hram`` domain that stopped without a reset (PLL B)
   * - ``training``
     - No setting passed (first and last 127)
     - The HyperRAM itself: its 1.8 V supply, CS#, CK, RESET#, RWDS and the DQ lines, or a memory that does not answer (read time-outs)
   * - ``training``
     - A narrow run, or a run that failed its verify reads
     - Skew between the DQ lines and RWDS, a DQ line with a poor joint
   * - ``training``
     - No edge found
     - The delay cells do not move, which the training chapter of the specification explains
   * - ``memory``
     - A wrong sample, a table entry wrong or not played, SECDED counts that rise on a clean pattern
     - The channel memories are block RAM inside the FPGA, so the board's wiring is not involved. Suspect the bitstream (its place and route run and timing report) and the core supply
   * - ``memory``
     - INJECT counts other than 1 and 1
     - The ECC path of that channel, again in the bitstream
   * - ``dac``
     - ``DAC_CONTROL`` or ``DAC_PATTERN`` read back wrong
     - The register path in the shell
   * - ``dac``
     - The DAC board's checker reports errors
     - The 16 LVDS data pairs, the marker pairs and the forwarded clock on the 2.5 V bank, the connector and lane order
   * - ``playback``
     - The splice check fails with the memory step passed
     - Timing of the bitstream at the offset loop and the jump decision, since the memories read back correctly

Limits
------

The self-test has been run against the simulation only. The DAC step there
checks the words of the DAC board model, which a board cannot do; on a
board only the DAC board's own checker judges the patterns. The memory
patterns show every data bit of the waveform memory at 0 and at 1, but not
every check bit of the codewords, and the table check shows the start word,
length and successor of every entry, but only the values its walk uses in
the other fields. ``PIN_CONFIG`` and the trigger pins are not tested,
because a new board has nothing connected to them.
