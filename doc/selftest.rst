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
     - A retrain started by the host passes, sees an edge of the eye, and gives a passing run at least as wide as the minimum width with the margins derived below
     - ``link``, ``clocks``
   * - ``memory``
     - On every channel: the address lines and every data and check bit of the waveform memory and of the sequence table, the waveform memory in two patterns, and one single-bit and one double-bit error made with ``INJECT``
     - ``link``, ``clocks``
   * - ``dac``
     - The ramp and the two constant test patterns of ``DAC_CONTROL``, each held for the time you give with ``--hold``, read back from ``DAC_CONTROL`` and ``DAC_PATTERN``
     - ``link``, ``clocks``
   * - ``playback``
     - A short playback on every channel, checked by the splice check (``holm_awg.check.check_sequence``)
     - ``link``, ``clocks``, ``training``, ``memory``

A failed ``link``, ``clocks``, ``training`` or ``memory`` step therefore ends
the self-test, and a failed ``dac`` step does not.

Training step
-------------

The step starts a retrain (the retrain procedure of the interface
specification, up to three attempts) and judges the passing run that
``HRAM_CAPTURE`` reports: the first passing setting (bits 14:8), the last
(bits 22:16) and the chosen setting (bits 6:0), all in DQ delay steps on the
sweep's grid of 4 steps from 0 to 124. Training chooses
first + 4 floor((last - first) / 8), so the setting keeps a margin of
setting - first steps to the first passing setting and last - setting steps
to the last. Both margins are multiples of 4, and the smaller one is
4 floor((last - first) / 8).

Minimum width
~~~~~~~~~~~~~

The HyperRAM timing section of the budgets chapter asks that the trained
setting keep the allowance M of 0.35 ns to each end of the passing range. M
covers what training cannot see: drift after training, duty-cycle distortion
of the RWDS clock and clock jitter. The delay step is not known. The budget
takes it at 25 ps *(assumed)* and covers steps from 17.5 ps to 32.5 ps, so
the rules must keep M at the shortest step, where it is 20 steps. That is a
margin of 20 steps on the sweep's grid, which the smaller margin reaches
when last - first is at least 40 steps, the minimum width. A run of 36 steps,
for example, gives margins of 16 and 20 steps, and 16 steps of 17.5 ps are
0.28 ns, less than M.

.. list-table::
   :header-rows: 1

   * - Figure
     - Steps
     - ns at 17.5 ps
     - ns at 25 ps
     - ns at 32.5 ps
   * - Allowance M of the budget
     - 20 at 17.5 ps
     - 0.35
     - 0.35
     - 0.35
   * - Minimum margin on each side of the chosen setting
     - 20
     - 0.35
     - 0.50
     - 0.65
   * - Minimum width, last - first
     - 40
     - 0.70
     - 1.00
     - 1.30

At the longer steps the same rules ask for more than M in ns, so they fail
some boards that the budget covers. The budget's width of 32 steps and its
M in ns give at 32.5 ps a covered insertion delay G of -0.317 to 3.837 ns
for the controller alone on seed 1, and the rules of this step, applied to
the same routed figures as the budget's check, pass only G from -0.057 to
3.577 ns there (0.124 to 3.427 ns at 25 ps, 0.303 to 3.277 ns at 17.5 ps,
against the budget's 0.233 to 3.277 ns). Every one of these ranges holds
the assumed G of 1.0 to 2.5 ns with more than 0.69 ns to spare. The step
therefore keeps the rules of the shortest step, because a board that it
passes keeps M at every step that the budget covers, and one that it fails
only at a longer step has a G far outside the assumed range. With the rules
of 32 and 16 steps that the nominal step gave, the step passed boards at
17.5 ps whose setting kept only 0.28 ns to an edge.

The margins are measured to passing settings, and each real edge of the eye
lies less than 4 steps beyond them, so the rules err on the side of failing
a board. The step passes only when all of the following hold.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Text after the line when broken
   * - The retrain passes (``HRAM_CAPTURE`` done, not failed)
     - The line reads ``retrain failed N time(s)`` or ``HRAM_CAPTURE gave no result`` in place of the run
   * - Not every setting passed (no-edge bit 24 clear)
     - ``all 32 settings passed, no edge of the eye found``
   * - last - first >= 40
     - ``passing run narrower than 40 steps``
   * - setting - first >= 20
     - ``margin to the first passing setting below 20 steps``
   * - last - setting >= 20
     - ``margin to the last passing setting below 20 steps``

With the centre rule of training, the margin to the first setting is the
smaller one, and it is below 20 steps exactly when the run is narrower than
40 steps, so a narrow run breaks that rule as well. A margin failure on a run of 40
steps or more means that the chosen setting is not the centre that training
should give.

Edges outside the sweep
~~~~~~~~~~~~~~~~~~~~~~~

A run that starts at setting 0 or ends at setting 124 has an edge that the
sweep did not see, and the real edge lies further out. Its measured margin
on that side is then a lower bound, so the step applies the same rules to
the measured run and does not fail it for the unseen edge alone. The line
gives that margin as "at least" and names the edge that was not seen. A
board inside the budget can give such a run. The budget's passing range
with its routed figures for the controller alone on seed 1 trains to 0 to 72
(setting 36) at an insertion delay G of 1.0 ns and to 48 to 124 (setting 84)
at 2.5 ns.
When all 32 settings pass, no edge was seen at all, which the trace chapter
explains as a much smaller step or a delay that does not move, and the step
fails.

Training lines
~~~~~~~~~~~~~~

The line gives the run, its width against the minimum, the chosen setting,
both margins in steps and in ns at the assumed step of 25 ps (not at the
short step of the rules), and the training count. These lines come from the simulation (see the co-simulation chapter
for its board and eye).

.. code-block:: text

   training  pass    retrain passed after 1 attempt(s): passing run 44 to 96 (52 steps, minimum 40), chosen 68, margins 24 and 28 steps (0.60 and 0.70 ns at the assumed 25 ps), trainings 2
   training  pass    retrain passed after 1 attempt(s): passing run 76 to 124 (48 steps, minimum 40), chosen 100, margins 24 and at least 24 steps (0.60 and at least 0.60 ns at the assumed 25 ps), edge at 124 not seen, trainings 2
   training  FAIL    retrain passed after 1 attempt(s): passing run 60 to 96 (36 steps, minimum 40), chosen 76, margins 16 and 20 steps (0.40 and 0.50 ns at the assumed 25 ps), trainings 2: passing run narrower than 40 steps; margin to the first passing setting below 20 steps
   training  FAIL    retrain failed 3 time(s), no setting passed, capture disabled

The step's figures are the fields of ``HRAM_CAPTURE`` decoded
(``setting``, ``first_setting``, ``last_setting``, ``no_edge``,
``trainings``, ``done``, ``failed``) with ``attempts`` and ``dropped``,
and, when the retrain passed, ``width``, ``margin_first`` and
``margin_last`` in steps and ``first_edge_seen`` and ``last_edge_seen``.

Memory step
-----------

The register map offers no read port into the channel memories, so the
memory step plays them. The odd outputs of the interpolator are the input
samples delayed, with bit 0 in the marker, so a window capture gives every
played sample exactly, and no filter model is needed. Each channel is
stopped, its idle sample set to ``0x7FFE`` (a value that no pattern below
holds), its condition 0 set to the software trigger and its whole table
cleared. A capture is COMMIT, RUN, a window armed to start on the channel's
start event, a software trigger and a read of the window from the first
sample that is not the idle sample. A play without a capture waits instead
until the channel shows neither armed nor playing.

What the memories show
~~~~~~~~~~~~~~~~~~~~~~

Every word of both memories is a 72-bit SECDED codeword. Codeword bits 0 to
63 are the data bits (bit b of a waveform word is bit b mod 16 of sample
b div 16, and a table entry's bits are its fields), and codeword bits 64 to
71 are check bits 0 to 7, formed by the code of the SECDED code section of
the specification. A played word passes the decoder, so one stuck bit is
corrected and the sample comes out right. The waveform memory still shows it,
because ``CORRECTED_COUNT`` counts every played word with a corrected error.
A stuck data bit raises it on every played word whose bit should differ from
the stuck value, and a stuck check bit does the same on every word whose
check bit should differ. A table read with a corrected error is counted
nowhere, so the table tests write entry 0 with one codeword bit flipped by
``INJECT``. A good memory corrects the flip. A stuck bit that differs from
the written value adds a second error, entry 0 becomes uncorrectable, and
COMMIT fails with reason 7.

Checks
~~~~~~

The checks run in this order on each channel, and the first failed check
ends that channel's checks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Content
   * - Waveform address lines
     - 18 segments of 16 words: from words 0, 16, 32, 64, 128, 256, 512, 1024 and 2048 (walking ones, the word 2\ :sup:`k` and the 15 after it, with words 1, 2, 4 and 8 inside words 0 to 15), and to words 2047, 3071, 3583, 3839, 3967, 4031, 4063, 4079 and 4095 (walking zeros, the word 4095 XOR 2\ :sup:`k` and the 15 before it, with words 4094, 4093, 4091 and 4087 inside words 4080 to 4095). Word w holds pattern A, samples 4w to 4w + 3, which names it. The words are written in increasing order and then played in one capture, entries 0 to 17 each playing one segment and followed by the next. A word that reads back as pattern A of another word v names the address lines set in w XOR v. The SECDED counts are not judged here
   * - Waveform data and check bits
     - The 16 words of the bit pattern below at words 0 to 15, played in one capture, then the same at words 2048 to 2063. Each play must give back every sample and leave ``CORRECTED_COUNT`` and ``UNCORRECTABLE_COUNT`` unchanged
   * - Patterns A and B
     - Sample i of the words tested holds i (pattern A), then the complement of i (pattern B), played in captures of up to 1,920 words. Every capture must give back every sample and leave both counts unchanged. The words tested run from word 0, all 4,096 unless you give ``--memory-words``
   * - Table address lines
     - 21 entries: 0 and 2\ :sup:`k` for k of 0 to 8 (walking ones), 255 and 255 XOR 2\ :sup:`k` for k of 0 to 7 (walking zeros over bits 0 to 7), and 23 and 279, which differ in bit 8 only (255 XOR 256 and the entries above 279 do not exist). Entry e plays 64 samples from word e, over pattern A in words 0 to 294, and is followed by the next of the 21 entries in increasing order, entry 279 ending the sequence. The entries are written in increasing order and played in one capture. A segment that plays from word v instead of e names the address lines set in e XOR v
   * - Table data and check bits
     - The three tests below, each a write of entry 0 with one codeword bit flipped by ``INJECT`` and a COMMIT. No COMMIT may fail with reason 7
   * - INJECT
     - A 16-word segment in which word 8 is written with codeword bit 5 flipped and word 12 with bits 9 and 40 flipped. One pass must raise ``CORRECTED_COUNT`` by exactly 1 and ``UNCORRECTABLE_COUNT`` by exactly 1, set ``STATUS`` bit 6, and play every sample but those of word 12 correctly. Both words are then written again without errors

The two places of the bit pattern follow the block RAM mapping. A Yosys
synthesis of the block RAM wrapper (``sram_1rw``) at 4,096 by 72 bits maps
it onto 16 DP16KD blocks of 2,048 words by 9 bits, eight for words 0 to
2047 and eight for words 2048 to 4095, so a stuck output or data line of
one block shows in the first 16 words of its half. At the table's 512 by 72
bits it gives two blocks of 512 words by 36 bits, which hold every entry,
so entry 0 reaches every bit line of the table.

Bit pattern
~~~~~~~~~~~

Words 2 to 13 set data bit b to bit k of b in word 2 + 2k and to its
complement in word 3 + 2k, so any two data bits differ in at least one
word, and a short between two data lines shows as well as a stuck one.
Word 0 is the codeword of all zeros, word 1 has every data bit at 1 and
word 14 every check bit, so each of the 72 codeword bits is at 0 and at 1
in some word.

.. list-table::
   :header-rows: 1

   * - Word
     - Data (hex)
     - Check bits (hex)
   * - 0
     - ``0000000000000000``
     - ``00``
   * - 1
     - ``FFFFFFFFFFFFFFFF``
     - ``9F``
   * - 2, 3
     - ``AAAAAAAAAAAAAAAA``, ``5555555555555555``
     - ``3A``, ``A5``
   * - 4, 5
     - ``CCCCCCCCCCCCCCCC``, ``3333333333333333``
     - ``FC``, ``63``
   * - 6, 7
     - ``F0F0F0F0F0F0F0F0``, ``0F0F0F0F0F0F0F0F``
     - ``CF``, ``50``
   * - 8, 9
     - ``FF00FF00FF00FF00``, ``00FF00FF00FF00FF``
     - ``84``, ``1B``
   * - 10, 11
     - ``FFFF0000FFFF0000``, ``0000FFFF0000FFFF``
     - ``AF``, ``30``
   * - 12, 13
     - ``FFFFFFFF00000000``, ``00000000FFFFFFFF``
     - ``F0``, ``6F``
   * - 14, 15
     - ``0030003000300030``, ``FFCFFFCFFFCFFFCF``
     - ``FF``, ``60``

The table tests write these payloads into entry 0. Between them they show
a bit stuck at either value at every one of the 72 codeword bits.

.. list-table::
   :header-rows: 1

   * - Test
     - Entry 0 payload (hex)
     - Check bits
     - Flipped bit
     - Bits shown stuck at 0
     - Bits shown stuck at 1
   * - 1
     - ``0000000000000000``
     - ``00``
     - 0
     - None
     - Every bit but 0
   * - 2
     - ``FFFFFFFFFFFFFFFF``
     - ``9F``
     - 64
     - Data bits 0 to 63, check bits 1 to 4 and 7
     - Check bits 5 and 6
   * - 3
     - ``0030003000300030``
     - ``FF``
     - 1
     - Check bits 0 to 7, data bits 4, 5, 20, 21, 36, 37, 52 and 53
     - The other 55 data bits, all but 1, 4, 5, 20, 21, 36, 37, 52 and 53

Naming the fault
~~~~~~~~~~~~~~~~

Every failure names the channel, the memory (``waveform memory`` or
``sequence table``) and the address line or the bit. A wrong sample names
its cause at once. When a played word reads back as the same pattern of
another word, the lines in which the two addresses differ are named. Any
other wrong sample names the data bits that came back inverted, which no
single stuck bit can do, because the code corrects one.

A rise of ``CORRECTED_COUNT`` or a failed table test is followed by a
search for the stuck bit. The candidates are pairs of a codeword bit and
the value at which it may be stuck, all 144 for the waveform memory and
those that agree with the three tests for the table. Each probe writes one
data word and shows whether the stuck bit differs from it. For the waveform memory the word fills the 16 words
where the count rose (a capture of patterns A and B whose count rose is
first narrowed to 16 words by playing halves of it again) and is played
once, and the probe shows when the corrected count rises. For the table the
word goes into entry 0 with one bit flipped, the lowest codeword bit that
no remaining candidate names, and the probe shows when COMMIT fails with
reason 7. The step keeps the candidates that agree with every probe. It
takes each probe from the 16 words of the bit pattern and 64 fixed
pseudo-random words (the first 64 of Python's ``random.Random(26)``), as
the one that splits the remaining candidates most evenly. The search stops
when one candidate is left, when none is left, or after 16 probes. The last
candidate is then confirmed by two more probes, the first word of that list
that should show it and the first that should not (for the table with the
next codeword bit flipped), so that a fault that always or never shows is
not named as a bit. A waveform probe that raises ``UNCORRECTABLE_COUNT``
shows more than one bit and ends the search with no candidate. In a model of
the search, every one of the 144 single stuck bits is named, in 9 or 10
probes in the waveform memory and in 3 to 8 probes after the three tests in
the table.

The channel's failure is one of these texts, with ``C`` the channel. Its
progress line gives the text in place of its figures, and the step's line
joins the texts of the failed channels with semicolons and adds ``, later
checks of a failed channel not run``. The channel's figures keep the failure
as ``fault``, a dictionary with ``memory`` (``waveform`` or ``table``),
``kind``, ``text`` and the keys of the table.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Kind
     - Text
     - Keys
   * - ``address``
     - ``channel C waveform memory: address line K stuck or shorted, word W read back as word V``, and for the table ``channel C sequence table: address line K stuck or shorted, entry E read back as entry V``. Two or more lines read ``address lines 4 and 6`` or ``address lines 1, 4 and 6``
     - ``lines``, ``at``, ``found``
   * - ``data``
     - ``channel C waveform memory: data bit B (sample S bit N) stuck at X, seen in words F to L``, and for the table ``channel C sequence table: data bit B (start_word bit 5) stuck at X``, with the field of the table entry and the bit within it
     - ``bit``, ``value``, and ``words`` for the waveform memory
   * - ``check``
     - ``channel C waveform memory: check bit J (codeword bit 64+J) stuck at X, seen in words F to L``, and for the table ``channel C sequence table: check bit J (codeword bit 64+J) stuck at X``
     - As ``data``
   * - ``unnamed``
     - ``channel C waveform memory: corrected count rose by N in words F to L, no single stuck bit matches P probes``, and for the table ``channel C sequence table: entry 0 uncorrectable in tests T, no single stuck bit matches P probes``
     - ``probes``, and ``count`` and ``words`` or ``tests``
   * - ``inverted``
     - ``channel C waveform memory: word W read back with data bits B inverted`` (``data bit B`` for one)
     - ``at``, ``bits``
   * - ``uncorrectable``
     - ``channel C waveform memory: uncorrectable count rose by N in words F to L``
     - ``count``, ``words``
   * - ``missing``
     - ``channel C waveform memory: words F to L, only N of M samples captured``, and ``channel C sequence table: entry E not played, sample N of the walk reads 0xVVVV``
     - ``words``, ``captured``, ``expected``, or ``entry``, ``sample``, ``found``
   * - ``inject``
     - ``channel C waveform memory: INJECT`` and, joined by semicolons, ``single-bit error counted N times, expected 1``, ``double-bit error counted N times, expected 1``, ``STATUS shows no uncorrectable error``, ``samples around the injected words read back wrong`` or ``injected segment not found in the window``
     - ``detail``, a list
   * - ``error``
     - ``channel C`` and the text of a failed COMMIT, of a time-out (``ARMED not seen after 1000 us``, for example) or ``clock does not run``
     - ``detail``

Time
~~~~

Each capture reads 64 window entries more than the words it plays, for the
start latency. The simulation moves a window entry of 5 register words in
about 9 ms of wall-clock time, so the window reads decide the step's time
there. With the first 64 words in patterns A and B, the memory step took
19 to 21 s of wall-clock time for one channel and 91 s for four, beside two
other simulations. The whole memory in patterns A and B took 142 s for one
channel. A search added 2 to 5 s, and a failed channel ends early. On a
board each window read takes a few milliseconds.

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
     - Waveform words tested from word 0 in patterns A and B, 64 to 4,096, all by default. The other memory checks always run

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

The memory step has one dictionary of figures per channel (``channel_0``
and so on) with ``corrected_start`` and ``uncorrectable_start`` (the counts
at the start), ``address_lines`` (12 when the waveform address check
passed), ``bit_words`` (32 when both bit-pattern plays passed),
``samples_checked`` (samples of patterns A and B compared),
``table_address_lines`` (9), ``table_tests`` (3), ``probes`` (probes of a
search, 0 without one), ``inject_corrected``, ``inject_uncorrectable`` and
``inject_flagged``, and ``fault`` (under Naming the fault) when the channel
failed. A check that did not pass leaves its figure out. The playback step
keeps the splice check's ``checkable``, ``summary`` and ``lines``.

These functions of ``holm_awg.selftest`` need no board.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``judge_run(first, last, setting)``
     - A ``RunJudgement`` with ``width``, ``margin_first``, ``margin_last``, ``first_edge_seen``, ``last_edge_seen`` and ``problems`` (the texts of the rules above that the run breaks)
   * - ``check_bits(data)``, ``codeword(data)``
     - The 8 check bits and the 72-bit codeword of a 64-bit data word
   * - ``exposed(word, flip=None)``
     - The set of (bit, value) pairs whose stuck bit would show on a read of the 72-bit codeword ``word``, written with bit ``flip`` flipped by ``INJECT`` when given (table)
   * - ``find_stuck_bit(probe, candidates, flip=False)``
     - The search above. ``probe(data, flip_bit)`` plays or commits one probe and returns True when it shows the fault, False when not and None when it shows more than one bit. The result is the remaining candidates and the number of probes
   * - ``address_lines(expected, found)``
     - The address lines set in ``expected`` XOR ``found``
   * - ``fault_text(channel, fault)``
     - The text of a ``fault`` dictionary
   * - ``BIT_PATTERN``, ``TABLE_TESTS``, ``ADDRESS_SEGMENTS``, ``TABLE_PROBES``
     - The bit pattern (16 data words), the table tests (payload and flipped bit), the first words of the 18 address segments and the 21 entries of the table walk

A session against the simulation
--------------------------------

You run the self-test against the simulation with a hold of 20 us, because
a second of simulated time takes hours. The session below tests channel 0
with the first 64 waveform words in patterns A and B. The program prints
each step's line as the step ends, with a progress line per channel in the
memory step and the splice check's own progress lines in the playback step.

.. code-block:: sh

   PYTHONPATH=host python3 -m holm_awg --sim --sim-dir build/host/selftest selftest --hold 20us -c 0 --memory-words 64

.. code-block:: text

   link      pass    SHELL_ID 0x53484c31, ID 0x41574731, CONFIG 0x00861184, SCRATCH 36/36 patterns
   clocks    pass    PLL A locked, PLL B locked, word phase passed after 5 attempt(s), dropped frames 0, clock losses 0, access time-outs 0
   training  pass    retrain passed after 1 attempt(s): passing run 44 to 96 (52 steps, minimum 40), chosen 68, margins 24 and 28 steps (0.60 and 0.70 ns at the assumed 25 ps), trainings 2
     channel 0: 12 waveform and 9 table address lines, 32 bit-pattern words, 3 table tests, 512 samples of patterns A and B, single-bit error counted 1, double-bit counted 1
   memory    pass    channels 0: address lines, data and check bits of the waveform memory and the sequence table, waveform words 0 to 63 in patterns A and B, INJECT single and double
   dac       pass    ramp, constant 0x2aaa, constant 0x1555 held 20 us each, DAC_CONTROL restored to 0x00000000, 4800 DAC words checked
     loaded: channel 0 COMMIT passed
     run 1: capture started at 4328.9 us, plan start window on channel 0 lead 1 for started
     run 1: SYNC_STOP at 4473.4 us
     run 1: window 1 on channel 0 read
     run 1: drained 9 records, 8 events at 8105.3 us, eye checks 1, batches read again 0
     run 1: model of 2199 cycles
   playback  pass    summary pass, 1 runs of at most 2, 1 windows, 8 boundaries compared, 0 failed, 1 unobservable, 8 events compared, 0 other failures, 15 of 15 goals met, 0 batches read again
   self-test passed, 6 steps

The session took 44 s of wall-clock time beside two other simulations and
exited with 0. It was run with the rules of 32 and 16 steps, and its
training line is the one that the self-test's co-simulation test printed
for the same eye with the rules of 40 and 20 steps. The
playback step asks the splice check for one run per channel and one more,
because each run can start only one channel's start window, and every
boundary of the short playback lies inside that window. In the DAC step the
simulation transport also records the words that the DAC board model
decodes, and the step checks that the ramp rises by 1 in every sample on
both DACs and that each constant holds (1,600 words of each pattern at
20 us).

To see the training step fail, you narrow the HyperRAM model's read data
eye with ``--sim-arg``. The eye of 1.4 to 2.6 ns after each RWDS edge trains
to 60 to 96, which is 36 steps wide, so it fails the minimum width and the
first margin although it is wider than the 32 steps of the nominal step.
The self-test stops after the training step, because the playback needs the
trace, and the program exits with 1. An eye closing at 2.7 ns trains to 56
to 96 and passes at exactly the minimum, one closing at 2.4 ns trains to 68
to 96, and one closing at 1.5 ns passes no setting.

.. code-block:: sh

   PYTHONPATH=host python3 -m holm_awg --sim --sim-arg=+hram_eye_close_ns=2.6 selftest --hold 20us

.. code-block:: text

   link      pass    SHELL_ID 0x53484c31, ID 0x41574731, CONFIG 0x00861184, SCRATCH 36/36 patterns
   clocks    pass    PLL A locked, PLL B locked, word phase passed after 5 attempt(s), dropped frames 0, clock losses 0, access time-outs 0
   training  FAIL    retrain passed after 1 attempt(s): passing run 60 to 96 (36 steps, minimum 40), chosen 76, margins 16 and 20 steps (0.40 and 0.50 ns at the assumed 25 ps), trainings 2: passing run narrower than 40 steps; margin to the first passing setting below 20 steps
   self-test FAILED at step training, not run: memory, dac, playback
   error: self-test failed at step training

From Python the same run is
``run_selftest(HostPort(SimulationTransport(arguments=["+hram_eye_close_ns=2.6"])))``.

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
   * - First and last passing setting, chosen setting, both margins
     - ``training`` line
     - 44, 96, 68, 24 and 28 steps
   * - Address lines, bit-pattern words, table tests, samples and INJECT counts per channel
     - ``memory`` progress lines
     - 12 and 9 lines, 32 words, 3 tests, 32,768 samples (whole memory), 1 and 1
   * - DAC board checker result for the ramp and each constant
     - The DAC board
     - Not modelled beyond the words checked
   * - Splice check summary
     - ``playback`` line
     - Channel 0: 1 run of at most 2, 8 boundaries compared, 0 failed, 1 unobservable, 15 of 15 goals met, 0 batches read again

Compare the training run of a later self-test of the same board with the
first. A run that has narrowed points at the HyperRAM's joints or its 1.8 V
supply.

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
     - A run narrower than 40 steps, or a run that failed its verify reads
     - Skew between the DQ lines and RWDS, a DQ line with a poor joint, noise on the 1.8 V supply
   * - ``training``
     - A margin below 20 steps on a run of 40 steps or more
     - The centre rule of the training logic, so the bitstream
   * - ``training``
     - No edge found
     - The delay cells do not move, which the training chapter of the specification explains
   * - ``memory``
     - An address line, a data or check bit, or SECDED counts that rise on a clean pattern
     - The channel memories are block RAM inside the FPGA, so the board's wiring is not involved. Suspect the bitstream (its place and route run and timing report) and the core supply. A bit in one half of a waveform memory points at one block RAM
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
checks the words of the DAC board model, which a board cannot do. On a
board only the DAC board's own checker judges the patterns.

The self-test cannot measure the delay step. Its minimum width and margins
keep M at the shortest step that the budget covers, and at longer steps they
fail boards whose insertion delay lies near the ends of the budget's covered
range (see Minimum width).

The bit pattern drives every codeword bit to 0 and to 1 only in words 0 to
15 and 2048 to 2063 and in entry 0, which reaches every bit line of the
block RAMs but not every cell. A stuck cell elsewhere in the waveform memory
shows only in patterns A and B over the words tested, and one in another
table entry is not found, because the table has no corrected count. The
search assumes one stuck bit. Two stuck data bits in one waveform word give
wrong samples or an uncorrectable count in the bit pattern, which the step
reports without a search. Two stuck bits in the table can pass the three
tests or be named as a third bit, because the flip and the two stuck bits
make three errors, which the code can take for one.
``PIN_CONFIG`` and the trigger pins are not tested, because a new board has
nothing connected to them.
