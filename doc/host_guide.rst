Host library and bench program
==============================

The host library ``holm_awg`` drives the FPGA prototype through its USB host
port. It builds the request frames of the specification, checks the CRC of
every response, splits long bursts into frames of 256 words and sends a
frame again when its response does not come. On top of that it loads
waveforms and sequence tables, runs COMMIT, RUN, STOP and triggers, drains
the trace ring into the event list format of the bit-exact model, captures
windows of output samples and decodes every status register. The bench
program ``python3 -m holm_awg`` gives you the same operations as commands.

The library moves bytes through a transport. The simulation transport
connects it to a Verilator simulation of ``awg_top`` through the
testbench's bridge model at the pins, and the device transport connects it
to the bridge chip on a board. Everything above the transport is the same
for both.

Installation
------------

The library needs Python 3.11 and nothing else. Put ``host`` on the Python
path, or run the program from that folder.

.. code-block:: sh

   export PYTHONPATH=$PWD/host
   python3 -m holm_awg --help

The device transport needs pyftdi 0.57.2, which brings pyusb and pyserial,
and libusb 1.0 on the machine. It is imported only when you choose the
device transport, so the rest of the library works without it.

.. code-block:: sh

   python3 -m pip install pyftdi==0.57.2

The simulation transport needs the simulation binary
``build/cosim/model/Vcosim_tb``, which ``python3 tb/cosim/build.py`` builds
(or the binary named by ``COSIM_BINARY``).

The unit tests of the library run in a few seconds and need pytest, pyftdi
(its ``Ftdi`` class is compared with the fake that the device test uses),
gcc for the firmware example and NumPy for the model comparisons.

.. code-block:: sh

   python3 -m pytest -q host/tests
   python3 host/tests/planted.py

The second command plants 25 faults, one for each group of checks, in
copies of the library and fails unless the tests pass on the clean library
and catch every plant.

Transports
----------

.. list-table::
   :header-rows: 1

   * - Transport
     - Class
     - Link
     - Times
   * - Simulation
     - ``holm_awg.simulation.SimulationTransport(directory, binary)``
     - Pipes to the simulation, which runs only inside a call
     - Simulated seconds
   * - Device
     - ``holm_awg.device.DeviceTransport(url)``
     - pyftdi, synchronous 245 FIFO
     - Wall-clock seconds

Every transport has ``send(data)``, ``receive(count, timeout)``, which
returns fewer bytes when the time-out passes, ``wait(seconds)`` and
``close()``, and can be used in a ``with`` statement.

The device transport expects an FT232H, or channel A of an FT2232H, whose
EEPROM selects the 245 FIFO mode. It opens the URL (``ftdi://ftdi:232h/1``
by default, ``ftdi://ftdi:2232h/1`` for channel A of an FT2232H), switches the chip to the synchronous FIFO, in which the chip
drives the 60 MHz CLKOUT that the host port runs on, and sets a latency
timer of 2 ms and hardware flow control. Any other chip is refused. The FPGA
pulses SIWU# after every response, so a response does not wait for the
latency timer. The device transport has not been run on a board. Its unit
test runs it against a fake of pyftdi's ``Ftdi`` class and checks the calls
it makes and that those calls exist in pyftdi with the same parameters.

Library
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``frames``
     - CRC-16/CCITT-FALSE, request and response frames
   * - ``port``
     - ``HostPort``: register, window and trace reads and writes, resends
   * - ``registers``
     - Addresses and fields, generated from ``doc/registers.toml``
   * - ``channels``
     - ``Entry``, waveform words, ``Channel`` and the commands to several channels
   * - ``records``
     - Trace records, their dating and the event list
   * - ``trace``
     - ``TraceReader``, the host procedure of the trace ring
   * - ``window``
     - ``Window``, capture and decoding
   * - ``status``
     - ``decode`` and ``read_snapshot``
   * - ``procedures``
     - Recovery after an unplug, read capture retrain
   * - ``selftest``
     - ``run_selftest``, the bring-up self-test
   * - ``sequence``
     - Sequence description files
   * - ``cli``
     - The bench program

Register access
~~~~~~~~~~~~~~~

``HostPort(transport, timeout=0.010, attempts=3)`` carries every access.
A frame whose response does not arrive within the time-out, or arrives with
a bad CRC, is sent again with a new tag, and a response with an old tag is
dropped. A write can therefore be made twice, so the writes of your
application must be idempotent, as the host frames of the specification
require. A COMMIT made twice, or a RUN made twice while the channel still
plays, is refused the second time and sets ``REFUSED``. ``commit()`` clears
that refusal when its own command was sent again, and ``run()`` leaves it to
you. A RUN or ``SYNC_RUN`` made twice after a short sequence has already
ended arms the channel again, and a ``SYNC_TRIGGER`` made twice is two
triggers. Where that matters, compare ``port.frames_resent`` before and after
the write, or send it once with ``attempts=1``, as the splice check does for
``SYNC_RUN``. A trace read frame is never sent again, because the records of a
lost response have already left the upload FIFO. ``LinkError`` then tells
the trace reader to resynchronize. The retrain procedure also sends its
``HRAM_RETRAIN`` write only once, with ``attempts=1``, and decides itself
whether to send it again (see After a failed training).

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``read(address, count=1, check=True)``
     - List of words, in frames of up to 256 words, the address wrapping at 24 bits
   * - ``write(address, words, check=True, attempts=None)``
     - True when no access got the error response. ``attempts`` replaces the port's own for these frames
   * - ``read_word(address)``, ``write_word(address, value)``
     - One register
   * - ``read_window(word, count)``
     - Window words through window read frames
   * - ``read_trace(count=255)``
     - Up to 255 records from the upload FIFO, possibly none
   * - ``flush()``
     - Drops received bytes until the link is quiet

An access that gets the error response raises ``AccessError``, whose
``words`` hold the data of the burst with 0 for the failed words. With
``check=False`` the burst returns instead. ``HOST_STATUS`` gives the
dropped-frame count of the FPGA in bits 15:0, and ``frames_resent`` and
``responses_dropped`` of the port give the host's own counts.

Channels
~~~~~~~~

``Entry(start_word, length, passes=1, successor=511, jump_target=0, mode_0=0,
mode_1=0, valid=1)`` packs one sequence table entry with ``pack()`` and
unpacks one with ``Entry.unpack(payload)``. Modes are 0 (none), 1 (jump)
and 2 (branch at end).

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``Channel(port, c).write_waveform(start_word, samples)``
     - Samples (bit 0 the marker) from word ``start_word`` on, four to a word
   * - ``write_table({index: Entry})``
     - Entries, consecutive indices in one burst
   * - ``commit()``
     - ``CommitResult`` with ``passed``, ``entry``, ``reason`` and ``text``, or ``CommandError`` when refused
   * - ``run()``, ``stop()``
     - ``COMMAND``
   * - ``set_trigger(condition, source, holdoff)``
     - ``TRIGGER`` or ``TRIGGER_1``, source ``none``, ``software``, ``pin0`` to ``pin3`` or ``any``
   * - ``set_idle(sample)``, ``inject(bit_a, bit_b, wave, table)``, ``clear_status()``
     - ``IDLE_VALUE``, ``INJECT``, ``STATUS_CLEAR``
   * - ``sync_run(port, channels)``, ``sync_stop(port, channels)``
     - ``SYNC_RUN``, ``SYNC_STOP``
   * - ``software_trigger(port, condition_0, condition_1)``
     - ``SYNC_TRIGGER`` with the channels of each condition
   * - ``enable_channels(port, channels)``
     - ``CHANNEL_ENABLE``, returning the channels that then run
   * - ``configure_pin(port, pin, edge, filter_length)``
     - ``PIN_CONFIG``

Trace
~~~~~

``TraceReader(port, origin=0, eye_check=True, batch=EYE_BATCH,
margin=EYE_MARGIN)`` follows the host procedure of the trace ring, and checks
the read capture with a retrain before it acknowledges each batch of records
(see Long captures). ``resynchronize()`` writes ``TRACE_REWIND``, reads
``TRACE_STATUS``, waits for the capture training and clears ``ring_reset``
after a ring reset, clears the read time-out bit, and keeps the records below
the read pointer that an earlier pointer write made. ``drain()`` reads
records until the write pointer stays at the host's position, and then checks
and acknowledges the records still pending. ``validate(final=False)`` reads
``TRACE_STATUS`` and, once neither ``ring_reset`` nor the read time-out is
set, acknowledges the records received so far with a ``TRACE_READ_POINTER``
write. With the eye check on, it holds them until they fill a batch or you
give ``final=True``, and checks them before the write. With
``eye_check=False`` every call acknowledges at once, as release 1.3 did.
Only acknowledged records reach ``records`` and ``events``.
``start_capture()`` restarts the timestamp at 0, and ``dropped()`` reads the
four ``TRACE_DROPPED`` counters, whose difference across a run gives the
records dropped in it.

Each event is one line of the model's ``events.txt``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - 1
     - Cycle, the record's timestamp plus ``origin``
   * - 2
     - Channel
   * - 3
     - Event code, 0 start to 7 stop
   * - 4
     - Entry
   * - 5
     - Splice offset
   * - 6
     - ECC flags, 1 corrected, 2 uncorrectable
   * - 7
     - Trigger condition

A boundary record is dated by the last extension record of its channel. A
record of a channel that has had no extension since a ring reset cannot be
dated, is counted in ``decoder.undated`` and gives no event. The model
starts every channel at its cycle 0, while the timestamp counts from the
write of ``TRACE_CONTROL``, so set ``origin`` to the model cycle of that
write when you compare the two.

Window and status
~~~~~~~~~~~~~~~~~

``Window(port).capture(channel, start_on_event=False, depth=0)`` writes
``WINDOW_CONTROL``, arms the capture, starts it by command unless it starts
on the channel's next boundary event, waits for done and returns the 16,384
samples and markers, oldest first. ``write_window(path, samples, markers)``
writes one line per core cycle with the eight samples and the marker byte in
hex, output 0 in bit 0.

``decode(name, value)`` splits any register value into its named fields, and
``read_snapshot(port)`` reads every readable register in 11 bursts and
prints them, decoded, with ``lines()``.

Sequence files
--------------

A sequence file is a JSON object that describes the pins and the channels
to load. Every channel it names is stopped, loaded with its whole table
(entries that the file does not give are written as 0, not valid) and
committed. A key that the format does not know is refused.

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``name``, ``summary``
     - Free text
   * - ``pins``
     - Objects with ``pin`` (0 to 3), ``edge`` (``off``, ``rising``, ``falling``, ``both``) and ``filter`` (0 to 15)
   * - ``channels``
     - Channel objects as below

.. list-table::
   :header-rows: 1

   * - Channel key
     - Content
   * - ``channel``
     - 0 to 3
   * - ``idle``
     - ``IDLE_VALUE``
   * - ``trigger``, ``trigger_1``
     - ``source`` (``none``, ``software``, ``pin0`` to ``pin3``, ``any`` or 0 to 7) and ``holdoff`` (default 16) of condition 0 and 1
   * - ``segments``
     - Named segments, each with one generator, an optional ``start_word`` (by default right after the segment before) and ``markers``, a list of sample indices whose marker is set
   * - ``table``
     - Entries with ``entry``, and either ``segment`` or ``start_word`` and ``length``, and ``passes`` (default 1, 0 repeats until a trigger), ``successor`` (a number or ``end``, the default), ``jump_target``, ``mode_0`` and ``mode_1`` (``none``, ``jump``, ``branch`` or 0 to 3) and ``valid``

.. list-table::
   :header-rows: 1

   * - Generator
     - Samples
   * - ``samples``
     - The list as given, bit 0 the marker
   * - ``ramp``
     - ``count`` samples from ``first`` in steps of ``step``
   * - ``sine``
     - ``count`` samples of ``periods`` periods of ``amplitude`` around ``offset``
   * - ``constant``
     - ``count`` samples of ``value``

Generated samples have bit 0 cleared before the markers are set, and every
sample must fit 16 bits. ``tests/cases/cosim/example_sequence.json`` is an
example with both conditions on channel 0.

The program
-----------

You choose the transport with ``--sim`` or ``--device [URL]`` and give one
command. ``--sim-arg=PLUSARG``, which you can repeat, passes a plusarg to the
simulation, for example one of the HyperRAM model. ``shell`` runs commands from a file or from standard input, one
per line, in one session, which you need with ``--sim`` because every
start of the program starts a new simulation.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``status``
     - Prints every readable register, decoded
   * - ``load FILE``
     - Loads a sequence file and prints the COMMIT result of each channel
   * - ``run [-c C ...] [--no-trace]``
     - Resynchronizes the trace ring, starts capture at timestamp 0 and issues ``SYNC_RUN`` (by default to every committed idle channel)
   * - ``trigger [-c C ...] [--condition 0|1|both]``
     - ``SYNC_TRIGGER`` (by default to every armed or playing channel)
   * - ``pulse PIN [--width N] [--after N]``
     - Pulses a trigger pin of the simulation
   * - ``stop [-c C ...]``
     - ``SYNC_STOP``
   * - ``wait TIME``
     - Lets time pass, for example ``20us``
   * - ``drain OUT [--origin N] [--limit N] [--batch N] [--no-eye-check]``
     - Drains the ring into an event list and prints the drops since ``run``, those of its read capture retrains and its eye checks (see Long captures). It stops when the write pointer has stayed at the host's position for two checks 20 us apart, so stop a sequence that never ends first or give ``--limit``
   * - ``window [-c C] [--depth P] [--on-event] [--out FILE]``
     - Captures and reads a window
   * - ``retrain``
     - Retrains the HyperRAM read capture
   * - ``selftest [-c C ...] [--hold TIME] [--memory-words N]``
     - Bring-up self-test of a new board (see the self-test chapter)
   * - ``check FILE [-c C ...] [--runs N] [--play TIME] [--pulses FILE] [--out DIR] ...``
     - Plays a sequence file and compares its trace and the windows around its splices with the bit-exact model (see the splice check chapter)
   * - ``reconnect``
     - Recovers the link and the trace ring after an unplug
   * - ``read ADDRESS [COUNT]``, ``write ADDRESS VALUE ...``
     - Raw register access
   * - ``shell [FILE]``
     - Runs commands, one per line, ``#`` starting a comment

The program exits with 1 when a command fails, and ``shell`` goes on with
the next command and exits with 1 at the end.

A session against the simulation
--------------------------------

You load the example sequence, arm both channels and start them with one
software trigger of condition 0. 5 us later a software trigger of condition
1 makes channel 0 branch at the end of its sine pass into the flat segment,
and you drain the trace. You then run both channels again, capture a window
of channel 0 that starts on its next boundary with 64 cycles before it, stop
the channels and read the status. The commands go in a file for ``shell``.

.. code-block:: text

   load tests/cases/cosim/example_sequence.json
   run
   trigger
   wait 5us
   trigger -c 0 --condition 1
   wait 5us
   drain build/host/session_events.txt
   run
   trigger
   wait 2us
   window -c 0 --on-event --depth 64 --out build/host/session_window.txt
   stop
   status

.. code-block:: sh

   PYTHONPATH=host python3 -m holm_awg --sim --sim-dir build/host/session shell build/host/session.txt

The program prints the following. The status of the subsystem registers
and of channels 1 to 3 is left out here.

.. code-block:: text

   > load tests/cases/cosim/example_sequence.json
   loading example_sequence: 2 channel(s)
   channel 0: 3 segment(s), 3 entries, COMMIT passed
   channel 1: 2 segment(s), 2 entries, COMMIT passed
   > run
   trace ring resynchronized at position 0, read capture trained at setting 68 (passing run 44 to 96)
   trace capture started at timestamp 0
   channel 0: armed
   channel 1: armed
   > trigger
   software trigger of condition 0 on channel(s) 0 1
   > wait 5us
   waited 5 us
   > trigger -c 0 --condition 1
   software trigger of condition 1 on channel(s) 0
   > wait 5us
   waited 5 us
   > drain build/host/session_events.txt
   drained 21 records: 19 events, 2 extensions, 0 undated, written to build/host/session_events.txt
   records dropped since RUN, channels 0 to 3: 0 0 0 0
   ring resets 1, read time-outs 0, records discarded and read again 0
   read capture retrains 1, records dropped in them, channels 0 to 3: 0 0 0 0
   eye checks 1, batches read again 0 (0 records), records released without a check 0
   > run
   trace ring resynchronized at position 21, read capture trained at setting 68 (passing run 44 to 96)
   trace capture started at timestamp 0
   channel 0: armed
   channel 1: armed
   > trigger
   software trigger of condition 0 on channel(s) 0 1
   > wait 2us
   waited 2 us
   > window -c 0 --on-event --depth 64 --out build/host/session_window.txt
   window of channel 0: 2048 cycles, samples -12000 to 12000, 124 marked
   written to build/host/session_window.txt
   > stop
   STOP to channel(s) 0 1 2 3
   > status
   channel 0
     STATUS               0x00000002  commit_passed
     COMMIT_RESULT        0x00000000  entry=0 reason=0
     TRIGGER              0x00001001  source=software holdoff=16
     IDLE_VALUE           0x00000000  sample=0
     INJECT               0x00000000  bit_a=0 bit_b=0
     CORRECTED_COUNT      0x00000000  count=0
     UNCORRECTABLE_COUNT  0x00000000  count=0
     BOUNDARY_COUNT       0x00001133  count=4403
     TRIGGER_1            0x00001002  source=pin0 holdoff=16
   ...
   shell, trace and window
     SHELL_ID             0x53484c31  id=1397247025
     CLOCK_STATUS         0x00000057  pll_a_locked pll_b_locked word_phase_passed startup_attempts=5
     DAC_CONTROL          0x00000000  dac_a_channel=0 dac_b_channel=0 mode=normal
     DAC_PATTERN          0x00000000  sample=0
     HOST_STATUS          0x00000000  dropped_frames=0 clock_losses=0
     HOST_TIMEOUTS        0x00000000  count=0
     TRACE_CONTROL        0x00000001  capture_enable
     TRACE_STATUS         0x00000015  read_pointer=21
     TRACE_WRITE_POINTER  0x00001172  pointer=4466
     HRAM_CAPTURE         0x4c602c44  setting=68 first_setting=44 last_setting=96 trainings=3 done
     TRACE_DROPPED_0      0x00000000  count=0
     TRACE_DROPPED_1      0x00000000  count=0
     TRACE_DROPPED_2      0x00000000  count=0
     TRACE_DROPPED_3      0x00000000  count=0
     WINDOW_CONTROL       0x00400010  channel=0 start_on_event depth=64
     WINDOW_STATUS        0x00000006  started done

The session was run on commit ``c364284``, with the retrain spacing that
the library then kept, and took 42 s. The first ``run`` retrains the read
capture before it starts capture. The one retrain of ``drain`` is the eye
check of its 21 records at the end of the drain, and the second ``run``
needs no retrain, so ``HRAM_CAPTURE`` shows three trainings. The event list
holds the model's columns.
Channel 0 starts in cycle 326 with the trigger taken in cycle 322, plays
its ramp twice, repeats its sine with splice offsets 2 and 0, and branches
on condition 1 (last column) in cycle 586 into entry 2, which ends in cycle
634. Channel 1 plays its ramp four times and its tone once and ends in
cycle 409.

.. code-block:: text

   326 0 0 0 0 0 0
   326 1 0 0 0 0 0
   342 0 1 0 1 0 0
   342 1 1 0 3 0 0
   358 0 2 1 2 0 0
   359 1 1 0 2 0 0
   376 1 1 0 1 0 0
   391 0 1 1 0 0 0
   393 1 2 1 0 0 0
   409 1 5 1 2 0 0
   423 0 1 1 2 0 0
   456 0 1 1 0 0 0
   488 0 1 1 2 0 0
   521 0 1 1 0 0 0
   553 0 1 1 2 0 0
   586 0 4 2 0 0 1
   602 0 1 2 0 0 0
   618 0 1 2 0 0 0
   634 0 5 2 0 0 0

For the same sequence the bit-exact model gives exactly these 19 events
with a condition 0 trigger taken in cycle 322 and a condition 1 trigger
taken in any of cycles 550 to 582, the cycles in which the trigger counts
for the sine pass that ends in cycle 586. The window file shows the sine
at the start of a pass, with the marker of its first sample on outputs 1
and 2 of the cycle in line 74.

.. code-block:: text

   -8790 -8382 -7960 -7514 -7056 -6576 -6086 -5578 00
   -5060 -4526 -3985 -3432 -2873 -2306 -1735 -1158 00
   -580 0 580 1158 1735 2306 2872 3430 06
   3983 4524 5058 5576 6085 6576 7056 7514 00

Special cases
-------------

After an unplug
~~~~~~~~~~~~~~~

When the bridge is unplugged, its clock stops and the host port resets its
USB side. Playback and trace go on, and the frame in flight gets no
response. Once the bridge is back, ``reconnect`` (or
``recover_after_unplug(port, reader, reopen)``) drops the stale bytes,
checks the link on ``SHELL_ID``, reads the clock-loss, dropped-frame and
time-out counts, and starts the trace ring procedure again at its step 1.
With the device transport, ``reopen`` opens a new transport, because the
chip leaves the bus with the cable. The frame that was in flight may or may
not have been carried out, so send its writes again and read back any
register you rely on.

After a failed training
~~~~~~~~~~~~~~~~~~~~~~~

The trace reader raises ``TrainingFailed`` when ``HRAM_CAPTURE`` shows a
failed read capture training. ``retrain`` (or ``retrain(reader)``) follows
the retrain procedure of the interface specification. It clears
``ring_reset`` through the ring procedure, waits for a running training to
end, keeps the training count c and writes ``HRAM_RETRAIN`` with bit 0 and
c in bits 29:26 at once. Every poll of ``HRAM_CAPTURE`` takes a retrain that
the ring holds (bit 25 set) for a running training, even if done or failed
were set beside it.

The port sends that write only once. When its response is lost, the
procedure reads ``TRACE_STATUS``. With ``ring_reset`` set, a ``clk_hram``
reset came, and the procedure follows the ring procedure as after any ring
reset without sending the write again. A copy sent after the reset could
carry the count of the first training after it and start a retrain that
nobody asked for. With ``ring_reset`` clear, it reads ``HRAM_CAPTURE``. A
training that runs, or a count other than c, shows that the write was made.
The count c with done or failed set shows that it was not, and the write is
sent again, at most three times in all.

A write that gets the error response is judged in the same way, and when it
was not made, the ring may be short of room. The procedure reads
``TRACE_WRITE_POINTER`` to find out. With 48 free slots or fewer between it
and the read pointer (the 16 that a retrain needs and one 32-record write
burst, which the ring's write position can be ahead of the pointer), it
frees room and writes again. With the eye check off it drains the ring, and
with the check on it acknowledges 16 records unchecked (see Full ring and
failed checks below). With more free slots, the refusal came from a
``clk_core`` reset or from a late answer to an access that timed out. The
procedure then reads ``TRACE_CONTROL``, enables capture again if the reset
cleared it, and sends the write again without freeing anything.

It waits at most 1 ms for the result and goes through the ring procedure
when a ``clk_hram`` reset came in between. After a retrain that passed it
reads ``TRACE_CONTROL`` and enables capture again if a core reset cleared
it (``capture_restarted`` in the result). After three failed attempts, or a
poll that finds no result within 1 ms, it disables capture and reports the
fields of ``HRAM_CAPTURE``.
``recover_after_failed_training(reader)`` runs the same steps after a
failed first training and then resynchronizes the ring. The result gives
the records that each channel dropped during the retrain.

Both procedures are unit-tested against a fake ring. The recovery after an
unplug has also been run against the simulation, with the bridge clock
stopped for 3 us during a trace read frame: the port counted one clock
loss, the reader discarded the 8 records it had not yet validated and read
them again, and the drained event list equalled the model's. The retrain
procedure was run against the simulation through the program on commit
``c364284`` with the retrain spacing in the tree, with the commands
``status``, ``retrain``, ``retrain`` and ``read 0x800016`` in a ``shell``
file just after power-up. The first retrain waited for the first training,
and each retrain passed with setting 68, a passing run of 44 to 96 and no
record dropped. ``HRAM_CAPTURE`` then read ``0x4c602c44``, a training count
of 3. The same two retrains, made through the library by a script outside
the repository on the same tree, wrote ``HRAM_RETRAIN`` 80.00 us after the
poll that showed the previous training ended, with no record received in
between. Neither run is one of the co-simulation tests. The lost response,
the refusal with room and the ring reset after a lost response are
unit-tested against the fake ring only. The top-level testbench runs the
retrain at the pins with its own host steps.

Long captures
~~~~~~~~~~~~~

The read capture training centres the DQ delay in the data eye, and the
HyperRAM timing budget keeps an allowance M of 0.35 ns from the centre to
each edge of the passing run. Of that allowance, 0.20 ns covers the drift of
the clock insertion delay and of the delay cells after a training, and
0.15 ns covers duty-cycle distortion and jitter, which do not grow with time.
A record that is read after the eye has drifted away from the setting in use
arrives wrong, with nothing to mark it. ``TraceReader`` therefore checks the
eye for every batch of records before it acknowledges the batch, and the
check is a retrain. A retrain accepted below a full ring drops no record at
any legal record rate, as the pause and drop tables of the trace chapter of
the specification show.

The reader keeps the DQ delay setting s at which the ring reads
(``reader.setting``). It is the setting field of ``HRAM_CAPTURE`` after the
last training that passed, taken from the reader's own retrains or, after a
ring reset, from the first training that the resynchronization waits for.
The reader retrains once before its first trace read after it is made or
after ``recover_after_unplug`` reconnected it, so s is known before any
record is read. The ``run`` command makes that retrain before it starts
capture.

Records read from the upload FIFO are held as the pending batch. When the
batch reaches B records, or when a drain ends with records pending, the
reader runs the retrain procedure before the ``TRACE_READ_POINTER`` write of
the batch and reads the first and last settings of the new passing run. It
keeps the batch only if first + m <= s <= last - m, with the margin m. It
then acknowledges the batch by the ring procedure, in which a ring reset or
a read time-out still leads to a resynchronization. Otherwise it discards
the batch, writes ``TRACE_REWIND`` through a resynchronization, which also
empties the upload FIFO of the records that the ring read ahead at s, and
reads the same records again. In both cases the setting s' of the check's
training becomes the setting of the records read after it, and the next
check judges them. A retrain that you start with ``retrain(reader)`` while
records are pending judges them in the same way.

The library does not space its retrains. The ring holds an accepted
retrain, with ``HRAM_CAPTURE`` bit 25 set, until its record FIFO can take
the records that arrive during the training, so retrains at any spacing drop
nothing below a full ring (Read capture retrain in the trace chapter). The
retrain procedure therefore writes ``HRAM_RETRAIN`` as soon as its first
step has seen the training before end. This holds for the retrain before
the first read, every check, the check at the end of a drain, a retrain
that you start just after another one and the self-test's retrain. A held
retrain reads with done and failed clear, and the poll waits through the
hold as through the training. The hold and the training together end well
inside the poll limit of 1 ms.

A passing check covers every record that the ring read from the memory
before the check's retrain, including the records still in the upload FIFO
that belong to the next batch. This rests on one assumption. Between two
trainings the edges of the eye must move monotonically, as drift does, and
not wander back and forth. Each edge then lay between its positions at the two
trainings at every read in between. s had the centre's margin at the first
training and at least m at the check, so it had at least the smaller of the
two at every read. An eye that moves out and back within one batch is not
caught.

Margin and batch length
^^^^^^^^^^^^^^^^^^^^^^^

A record read at s is inside the budget when s keeps the share of M that is
not drift, 0.15 ns, from each edge of the eye. The budget covers DQ delay
steps from 17.5 ps to 32.5 ps (25 ps *(assumed)* and 30% either way), so the
margin must keep that share at the shortest step, where 0.15 ns is 8.6
steps. The sweep's grid of 4 steps rounds that up to m = 12 steps
(``EYE_MARGIN``), which is 0.21 ns at 17.5 ps, 0.30 ns at 25 ps and 0.39 ns
at 32.5 ps. The first and last settings lie on that grid, inside the true
edges, so the margin is never overstated.

The larger margin fails no good eye at the long step. A board that passes
the self-test trains to a run of at least 40 steps, so without drift a
check finds the setting in use at least 20 steps from each end, 8 more than
m. A board at that minimum has its batch read again only once the eye has
drifted 8 steps between two trainings, which is 0.26 ns at 32.5 ps and
0.14 ns at 17.5 ps. At the short step that is 0.06 ns less than the drift
share of the budget, because the grid rounds the margin up, and such a batch
costs a second read but no record. A wider run leaves more room.

Under the assumption above the rule holds at any batch length, so B only
sets the cost. A check is a retrain, which pauses the ring for 56.2 to
69.8 us and stops the upload for up to 154 us, and about a dozen register
frames. B = 262,144 records (2^18, ``EYE_BATCH``, one eighth of the ring)
takes 26.2 ms to upload at the assumed 40 MB/s. At a register round trip of
125 us *(assumed, one USB microframe)* a check then costs about 1.7 ms, or
6% of the upload time, and the pending batch and the records that arrive
during one check, 31,000 at the worst legal rate, stay far below the ring's
2,097,152 records.

The drift that the budget allows follows from the same figures. M gives
0.20 ns to drift between two trainings. At the worst legal rate of 18.86
million records per second the channels write a batch in 13.9 ms, faster
than the upload of 10 million records per second reads it, so the ring
keeps a backlog and each batch takes the 26.2 ms of the upload. With its
check, trainings come 27.9 ms apart, and the budget allows 0.20 ns in
27.9 ms, a drift of 7.2 ps per ms (7.2 ns per second). A slower record rate
stretches a batch to B divided by that rate and lowers the allowed drift in
proportion, which is why the check rests on the monotonic edges above and
not on a rate. The assumed drift of 20 ps per minute (about 10 ps per degree
over the capture path and a board that warms by up to 2 degrees per minute
after power-up) is 0.33 ps per second, about 21,500 times less, and moves
the eye about 9 fs during one batch, so the assumption concerns a span of
milliseconds.

Release 1.3 retrained every 300 s instead (``retrain_interval`` and the
program's ``--retrain-interval``), half the time in which the assumed drift
uses up its 0.20 ns. That interval rested on the assumed drift rate, and a
record read between two retrains was never checked. The eye check replaces
it. Every batch is checked, so the interval retrain and both options are
gone, and only the retrain before the first read stays.

Full ring and failed checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

On a full ring the check's ``HRAM_RETRAIN`` write is refused for lack of
room (fewer than 16 free slots), and the ring sets its retrain-wanted flag.
The reader then acknowledges exactly the first 16 records of the pending
batch with a ``TRACE_READ_POINTER`` write, which frees the room that the flag
keeps, and writes ``HRAM_RETRAIN`` again. Those 16 records are released
without a check. They are counted in ``reader.unchecked``, and their indices
in ``reader.records`` are kept in ``reader.unchecked_ranges``. Nothing else
is released unchecked, and this happens only on a full ring, where records
are being dropped and counted anyway. Before it releases them, the procedure
confirms by ``TRACE_WRITE_POINTER`` that at most 48 slots are free, as
After a failed training describes, and otherwise sends the write again
without releasing anything. The retrain procedure makes room in the same
way whenever the reader checks the eye, also for a retrain that you start
yourself, because a drain would start a check inside the retrain.

A ``clk_hram`` reset empties the ring, so the pending batch cannot be read
again. The reader drops it at the resynchronization and counts its records
in ``reader.lost``, apart from ``reader.discarded``, which counts records
that are read again. It does not try to keep them, because records that
were pending at the reset can include words of a trace read that the reset
cut. The drain's line of eye checks then ends with that count, for example
``records lost at ring resets 255``.

A check whose retrain fails has disabled capture, as the retrain procedure
requires. The reader raises ``TrainingFailed``, keeps the batch
unacknowledged, and refuses to read or retrain by itself until a retrain
passes (``retrain``) or a ``clk_hram`` reset has trained the capture. You
can turn the check off with ``TraceReader(..., eye_check=False)`` or the
program's ``--no-eye-check``, for tests and debugging. Records are then
acknowledged without a check, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Library
     - Meaning
   * - ``TraceReader(port, origin=0, eye_check=True, batch=EYE_BATCH, margin=EYE_MARGIN)``
     - Check every batch of ``batch`` records (262,144) with a margin of ``margin`` steps (12)
   * - ``reader.validate(final=True)``
     - Check and acknowledge the pending records now
   * - ``reader.setting``
     - The setting s at which the ring reads, ``None`` until known
   * - ``reader.checks``
     - Checks made, each a retrain that judged pending records
   * - ``reader.rereads``, ``reader.reread_records``
     - Batches read again, and the records discarded to be read again
   * - ``reader.unchecked``, ``reader.unchecked_ranges``
     - Records released without a check, and their indices in ``reader.records`` as ``range`` objects
   * - ``reader.lost``
     - Records received and lost with the ring at a ``clk_hram`` reset
   * - ``reader.retrains``
     - The ``Retrain`` result of every retrain of the reader, the first and the checks, in order
   * - ``reader.retrain_dropped(first=0)``
     - Records that each channel dropped in the retrains from index ``first`` on, the sum of their ``dropped`` lists
   * - ``reader.retrain_due``
     - Set by a reconnection, cleared by a retrain that passed

The program's ``drain`` takes ``--batch N`` and ``--no-eye-check`` for that
drain alone. It prints the retrains of the drain with the records they
dropped, and its checks, as in the first ``drain`` of the session above:

.. code-block:: text

   read capture retrains 1, records dropped in them, channels 0 to 3: 0 0 0 0
   eye checks 1, batches read again 0 (0 records), records released without a check 0

Runs in the simulation
^^^^^^^^^^^^^^^^^^^^^^

The trace drain rate step of the release (``tests/cosim/drain_rate.py
--cycles 120000``) reads the ring while all four channels play at the worst
legal record rate, checks the eye once in the middle of play, which retrains
at that rate, and drains the rest with a final check. It was run on commit
``3c6cc79`` with this reader in the tree. Against the release 1.3 run
(commit ``3b36579``, no check), the rate while playing fell by 4 to 6%,
which is the 0.13 to 0.17 ms that the one check in play took out of 3.0 ms.
It was run again on commit ``48d5af5`` with the retrain spacing in the
tree. Both checks followed far more than 1,088 records and did not wait,
and the table below holds for that run too, except that the rate while
playing on the full bus was 54.64 MB/s.

.. list-table::
   :header-rows: 1

   * - Bridge upload
     - Records
     - Rate while playing, 1.3
     - Rate while playing
     - Checks
     - Batches read again
     - ``TRACE_DROPPED``
     - Equal to the model
   * - One byte per 60 MHz clock
     - 56,696
     - 57.96 MB/s
     - 54.63 MB/s
     - 2, 1 in play
     - 0
     - 0 0 0 0
     - Yes
   * - 40 MB/s
     - 56,792
     - 39.02 MB/s
     - 37.30 MB/s
     - 2, 1 in play
     - 0
     - 0 0 0 0
     - Yes

A drain with moving eye was run once on the same tree with a script outside
the repository. The four channels played for 20,000 cycles at the worst
legal rate through the full bus, with B = 4,096, and the eye was moved with
``SimulationTransport.move_eye`` to +0.3, +0.6 and +0.85 ns after every
1,000 records received, while the ring went on reading at setting 68. The
last move leaves 68 outside the eye (passing run 8 to 60).

.. list-table::
   :header-rows: 1

   * - Eye check
     - Records
     - Checks
     - Batches read again
     - Settings of the retrains
     - ``TRACE_DROPPED``
     - Records unequal to the model
   * - On
     - 9,584
     - 4
     - 1 (4,096 records)
     - 68, 32, 32, 32, 32
     - 0 0 0 0
     - 0
   * - Off
     - 9,464
     - 0
     - 0
     - 68
     - 0 0 0 0
     - 5,328, from record 4,096 on

With the check on, the check after the last move found the passing run 8 to
60 and read the batch again at setting 32, and every record and event
equalled the model's. With it off, the records read after the last move were
wrong (record 4,096 read as ``0xfbfffd21``, the model's ``0x040002de``), and
5,321 events differed. That run is not one of the co-simulation tests.

The co-simulation test ``tests/cosim/test_eye_drift.py`` drifts the eye
instead. The HyperRAM model moves its read data eye linearly with simulated
time (``+hram_eye_drift_ns_per_ms``, or ``SimulationTransport(...,
eye_drift=rate)`` in ns per ms), and the test puts the eye at -0.85 ns, or at
+0.85 ns for a falling drift, once the sequence is loaded. The four channels
then play at the worst legal rate for 20,000 cycles with the upload limited
to 40 MB/s and B = 2,048, so a batch and its check take about 0.3 ms and a
drain covers five batches in about 1.5 ms. Within the eye shifts of about
+/-0.9 ns that keep both edges of the simulated board's eye near the sweep,
that allows up to about 150 times the budget's 7.2 ps per ms. At 128 and 144
times it the eye moves 8 to 12 steps (0.20 to 0.30 ns) between two
trainings, as much as and more than the budget allows, and every check keeps
its batch and follows the eye with its new setting. With the check off, the
single setting of the first retrain leaves the eye, and the records read
after that are wrong. The table gives the run on commit ``cdab7b8`` with
this reader and the RTL of the held retrain, not yet committed, in the tree.
Each case took 13 to 18 s of wall-clock time.

.. list-table::
   :header-rows: 1

   * - Drift, times 7.2 ps per ms
     - Eye check
     - Eye, ns
     - Records
     - Checks
     - Batches read again
     - Settings of the retrains
     - Equal to the model
   * - 1
     - On
     - -0.85 to -0.84
     - 10,200
     - 5
     - 0
     - 100 in all six
     - Yes
   * - 8
     - On
     - -0.85 to -0.76
     - 10,200
     - 5
     - 0
     - 100 five times, then 96
     - Yes
   * - 128
     - On
     - -0.85 to +0.55
     - 10,200
     - 5
     - 0
     - 100, 88, 80, 68, 60, 48
     - Yes
   * - -128
     - On
     - +0.85 to -0.53
     - 10,080
     - 5
     - 0
     - 32, 44, 56, 64, 76, 88
     - Yes
   * - 144
     - On
     - -0.85 to +0.71
     - 10,140
     - 5
     - 0
     - 100, 88, 76, 64, 52, 40
     - Yes
   * - 128
     - Off
     - -0.85 to +0.16
     - 9,584
     - 0
     - 0
     - 100
     - No, 1,520 records from record 8,064 on
   * - -128
     - Off
     - +0.85 to -0.16
     - 9,584
     - 0
     - 0
     - 32
     - No, 2,864 records from record 6,720 on

Every checked drain also equalled the model's events, with no drop on any
channel. The checked case at 128 times, run with the check turned off in a
copy of the test outside the repository, failed at its comparison with the
model, at record 8,064 (``0xfbfffc34`` for the model's ``0x040003cb``).

Firmware
--------

Firmware uses the generated header ``host/include/holm_awg_registers.h``,
which gives every address, field shift and mask and named value of the
register map as ``AWG_`` macros, with ``AWG_CHANNEL_BASE(c)`` for the
channel blocks. The addresses are word addresses, so your platform maps
them onto its bus, for example as byte address base + 4 x address. The
example ``host/examples/firmware_example.c`` runs on the subsystem layer of
the C library (see the C library chapter). It loads a ramp and one looping
entry into channel 0, selects the software trigger, runs COMMIT and starts
the channel.

.. include:: ../host/examples/firmware_example.c
   :code: c

Note that the high word of a ``TABLE`` or ``WAVE`` pair writes the entry or
word, so the library writes it after the low word. The example compiles with
``gcc -std=c99 -Wall -Werror -I host/include -I host/c/include -c
host/examples/firmware_example.c``, and the unit tests compile it with
``host/c/src/awg.c`` and a harness that logs its register accesses and
require them to equal the writes of the Python library for the same
channel.
