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
require. A COMMIT or RUN made twice is refused the second time and sets
``REFUSED``. ``commit()`` clears that refusal when its own command was sent
again, and ``run()`` leaves it to you. A trace read frame is never sent again, because the records of a
lost response have already left the upload FIFO. ``LinkError`` then tells
the trace reader to resynchronize.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``read(address, count=1, check=True)``
     - List of words, in frames of up to 256 words, the address wrapping at 24 bits
   * - ``write(address, words, check=True)``
     - True when no access got the error response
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

``TraceReader(port, origin=0)`` follows the host procedure of the trace
ring. ``resynchronize()`` writes ``TRACE_REWIND``, reads ``TRACE_STATUS``,
waits for the capture training and clears ``ring_reset`` after a ring
reset, clears the read time-out bit, and keeps the records below the read
pointer that an earlier pointer write made. ``drain()`` reads records until
the write pointer stays at the host's position, and ``validate()`` accepts
the records received so far by a status read that shows neither
``ring_reset`` nor the read time-out, followed by a ``TRACE_READ_POINTER``
write. Only accepted records reach ``records`` and ``events``.
``start_capture()`` restarts the timestamp at 0, and ``dropped()`` reads
the four ``TRACE_DROPPED`` counters, whose difference across a run gives
the records dropped in it.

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
   * - ``drain OUT [--origin N] [--limit N] [--retrain-interval TIME]``
     - Drains the ring into an event list and prints the drops since ``run`` and those of its read capture retrains. It stops when the write pointer has stayed at the host's position for two checks 20 us apart, so stop a sequence that never ends first or give ``--limit``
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
   trace ring resynchronized at position 0, read capture trained at setting 12 (passing run 0 to 28)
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
   > run
   trace ring resynchronized at position 21, read capture trained at setting 12 (passing run 0 to 28)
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
     HRAM_CAPTURE         0x441c000c  setting=12 first_setting=0 last_setting=28 trainings=1 done
     TRACE_DROPPED_0      0x00000000  count=0
     TRACE_DROPPED_1      0x00000000  count=0
     TRACE_DROPPED_2      0x00000000  count=0
     TRACE_DROPPED_3      0x00000000  count=0
     WINDOW_CONTROL       0x00400010  channel=0 start_on_event depth=64
     WINDOW_STATUS        0x00000006  started done

The session took 29 s to run. The retrain line of ``drain`` comes from the
retrain that the trace reader made at its first trace read (see Long
captures below), and was added by a second run of the same session, whose
output and event list were otherwise the same. The ``run`` command now makes
that retrain itself before it starts capture, so the same session gives 0
retrains in the ``drain`` line. It was not run again after that change. The event list holds the
model's columns.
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
c in bits 29:26, so that a write sent again after a lost response starts
nothing more. It reads records to free the ring while the write is refused
for lack of free slots, waits at most 1 ms for the result and goes through
the ring procedure when a ``clk_hram`` reset came in between. After a
retrain that passed it reads ``TRACE_CONTROL`` and enables capture again
if a core reset cleared it (``capture_restarted`` in the result). After
three failed attempts, or a poll that finds no result within 1 ms, it
disables capture and reports the fields of ``HRAM_CAPTURE``.
``recover_after_failed_training(reader)`` runs the same steps after a
failed first training and then resynchronizes the ring. The result gives
the records that each channel dropped during the retrain.

Both procedures are unit-tested against a fake ring. The recovery after an
unplug has also been run against the simulation, with the bridge clock
stopped for 3 us during a trace read frame: the port counted one clock
loss, the reader discarded the 8 records it had not yet validated and read
them again, and the drained event list equalled the model's. The retrain
procedure, with the training count in its write, was run once against the
simulation through the program on commit ``274c10f``, with the commands
``status``, ``retrain``, ``retrain`` and ``read 0x800016`` in a ``shell``
file just after power-up. The first retrain waited for the first training,
and each retrain passed with setting 12, a passing run of 0 to 28 and no
record dropped. ``HRAM_CAPTURE`` then read ``0x4c1c000c``, a training count
of 3. That run is not one of the co-simulation tests, which do not retrain.
The top-level testbench runs the retrain at the pins with its own host
steps.

Long captures
~~~~~~~~~~~~~

The read capture training centres the DQ delay in the data eye, and the
HyperRAM timing budget keeps an allowance M of 0.35 ns from the centre to
each edge of the run. Of that allowance, 0.20 ns covers the drift of the
clock insertion delay and of the delay cells after a training, and the rest
is duty-cycle distortion and jitter, which do not grow with time. A drain
that runs for hours must therefore retrain before the drift has used up the
0.20 ns. The drift rate is an assumed figure: 20 ps per minute, from about
10 ps per degree over the capture path and a board that warms by up to 2
degrees per minute after power-up. The drift then uses its 0.20 ns in
0.20 ns / 0.02 ns per minute = 10 minutes, and the library retrains at half
that, every 300 s, so a drift twice as fast as assumed is still covered.

``TraceReader`` keeps the capture trained by itself. It runs the retrain
procedure (``retrain``) before its first trace read after it was made or
after ``recover_after_unplug`` reconnected it, and again before the first
trace read that comes ``retrain_interval`` seconds or more after the last
retrain. Time is counted on the transport's clock, so in a simulation it is
simulated time. A retrain that fails has disabled capture, as the retrain
procedure requires, and the trace read raises ``TrainingFailed``.

A retrain stops the ring's writes for about 60 us, so at the worst record
rate it drops records, which are counted. The ``run`` command therefore
calls ``reader.keep_trained()`` after it resynchronizes the ring and before
it starts capture, so that the first retrain falls while nothing is
written. A program that starts capture itself and reads while the channels
play should do the same. Without it, a drain of 120,000 cycles at the worst
rate dropped 36 to 38 records per channel in its first retrain.

.. list-table::
   :header-rows: 1

   * - Library
     - Meaning
   * - ``TraceReader(port, origin=0, retrain_interval=300.0)``
     - Seconds between retrains, ``None`` for no automatic retrain
   * - ``reader.retrains``
     - The ``Retrain`` result of every retrain, in order
   * - ``reader.retrain_dropped(first=0)``
     - Records that each channel dropped in the retrains from index ``first`` on, the sum of their ``dropped`` lists
   * - ``reader.retrain_due``
     - Set by a reconnection, cleared by a retrain that passed

The program's ``drain`` takes ``--retrain-interval TIME`` and prints the
retrains of the drain and the records they dropped:

.. code-block:: text

   read capture retrains 2, records dropped in them, channels 0 to 3: 0 0 0 0

A co-simulation can use a short interval, such as 250 us, together with
``SimulationTransport.move_eye`` to move the HyperRAM model's eye between
retrains. One drain of 4,000 records from a channel that repeats a 64-sample
segment was run so on the simulation, with the interval at 250 us and the
eye moved after each retrain to 0.2, 0.4, 0.2, 0.0 and 0.2 ns. It retrained
six times, at settings 12, 8, 4, 8, 12 and 8 (passing runs 0 to 28, 0 to 20
and 0 to 12 for the three positions), dropped no record, saw no read
time-out, and every one of its 4,195 events was the channel's loop boundary
16 cycles after the one before. That run is not one of the co-simulation
tests.

Firmware
--------

Firmware uses the generated header ``host/include/holm_awg_registers.h``,
which gives every address, field shift and mask and named value of the
register map as ``AWG_`` macros, with ``AWG_CHANNEL_BASE(c)`` for the
channel blocks. The addresses are word addresses, so your platform maps
them onto its bus, for example as byte address base + 4 x address. The
example ``host/examples/firmware_example.c`` loads a ramp and one looping
entry into channel 0, selects the software trigger, runs COMMIT and starts
the channel.

.. include:: ../host/examples/firmware_example.c
   :code: c

Note that the high word of a ``TABLE`` or ``WAVE`` pair writes the entry or
word, so it goes after the low word. The example compiles with
``gcc -std=c99 -Wall -Werror -I host/include -c
host/examples/firmware_example.c``, and the unit tests compile it with a
harness that logs its register accesses and require them to equal the
writes of the Python library for the same channel.
