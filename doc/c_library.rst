C library
=========

The C library gives firmware and driver teams the operations of the Python
library ``holm_awg`` in C11. It has two layers. The subsystem layer
(``awg_`` functions in ``holm_awg.h``) loads the channel memories, runs
COMMIT, playback and triggers, decodes the status registers and captures
windows, and it reaches the registers only through a register access
interface of two functions. On silicon your firmware supplies those two
functions. On the FPGA prototype the prototype layer (``holm_awg_proto.h``)
supplies them over the USB FIFO frames of the host port, and it adds what
only the prototype has: the frame protocol with its resend rules, the trace
ring reader with the eye check, the read capture retrain, the recovery after
an unplug and the event list of the bit-exact model. The subsystem layer
never includes the prototype layer, so ``host/c/src/awg.c`` moves to
silicon alone.

The prototype layer moves bytes through a byte stream with ``send``,
``receive`` (with a time-out), ``wait``, ``now`` and ``close``, as the
Python transports do. Three back ends implement it.

.. list-table::
   :header-rows: 1

   * - Back end
     - Open with
     - Link
     - Times
   * - Device
     - ``awg_device_open(description, latency_ms, &stream, error, size)``
     - libftdi1, channel A of an FT232H or FT2232H in synchronous 245 FIFO mode
     - Wall-clock seconds
   * - Simulation
     - ``awg_simulation_open(&options, &stream, error, size)``
     - Command pipe of the co-simulation harness ``Vcosim_tb``
     - Simulated seconds
   * - Fake
     - ``awg_fake_create(&fake)``, then ``awg_fake_stream(fake)``
     - An in-memory board for unit tests (``holm_awg_fake.h``)
     - Fake seconds

Building and linking
--------------------

``make clib`` builds the library, the fake board and the example into
``build/c``. You can build into another folder, and with the address and
undefined-behaviour sanitizers, through ``host/c/Makefile`` itself. A relative
``C_BUILD`` is taken from the repository root.

.. code-block:: sh

   make clib
   make -C host/c C_BUILD=/tmp/awg_c            # into another folder
   make -C host/c C_BUILD=/tmp/awg_c SANITIZE=1 # into /tmp/awg_c/sanitize
   make -C host/c C_BUILD=/tmp/awg_c test       # unit tests, into /tmp/awg_c/tests

Every file is compiled with ``cc -std=c11 -O2 -Wall -Wextra -Werror``. The
``test`` target builds the unit tests of ``host/c/tests`` with the address
and undefined-behaviour sanitizers and runs them against the fake board.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``libholm_awg.a``
     - Both layers and the device and simulation back ends
   * - ``libholm_awg_fake.a``
     - The fake board
   * - ``holm_awg_example``
     - The example program

The device back end needs the libftdi1 1.5 development files (apt package
``libftdi1-dev``), which ``pkg-config libftdi1`` finds. Without them the
build stops with an error that names the package. It is never skipped.
Link your program with the library, libftdi1 and the maths library, and put
both header folders on the include path.

.. code-block:: sh

   cc -std=c11 -I host/c/include -I host/include app.c build/c/libholm_awg.a \
      $(pkg-config --libs libftdi1) -lm -o app

Add ``build/c/libholm_awg_fake.a`` before the library for a unit test on
the fake board. A program that never calls ``awg_device_open`` does not pull
in the device back end and links without libftdi1.

Porting the subsystem layer to silicon
--------------------------------------

Compile ``host/c/src/awg.c`` into your firmware with ``holm_awg.h`` and the
generated header ``host/include/holm_awg_registers.h``. The file needs a
C99 or C11 compiler and the C library's ``vsnprintf`` for its error text,
and it allocates no memory. Then fill an ``awg_access`` with your two
functions and a context pointer, and give it to ``awg_init``.

.. code-block:: c

   static awg_status bus_read(void *context, uint32_t address, uint32_t *value)
   {
       *value = ((volatile uint32_t *)context)[address];
       return AWG_OK;
   }

   static awg_status bus_write(void *context, uint32_t address, uint32_t value)
   {
       ((volatile uint32_t *)context)[address] = value;
       return AWG_OK;
   }

   awg_access access = {bus_read, bus_write, (void *)AWG_BASE};
   awg_handle awg;

   awg_init(&awg, &access);

Addresses are the word addresses of the register map, so a bus with byte
addresses places word w at base + 4 x w, as above. Your functions return
``AWG_ERROR_REFUSED`` when the bus answers with ``reg_error`` (an unmapped
address or a write to a read-only register), and a read then gives 0. A
write function may return ``AWG_REPEATED`` instead of ``AWG_OK`` when the
write went out more than once. The prototype's port does that after a
resend, and ``awg_commit`` then clears the ``REFUSED`` bit that the second
COMMIT sets while the first one runs. Firmware on a bus that never repeats a
write just returns ``AWG_OK``.

A repeated RUN can change what a channel does, so ``awg_run`` and
``awg_sync_run`` return ``AWG_REPEATED`` to you instead of hiding it. A
second RUN that reaches an armed or playing channel is refused and sets
``REFUSED``, but one that reaches a channel that has already played and
ended arms it again and clears its ``BOUNDARY_COUNT``. Read ``STATUS``
after ``AWG_REPEATED``. With ``REFUSED`` set, the first copy armed the
channel and the second was refused, so clear ``REFUSED``. With it clear,
either only one copy was made or the channel had already played and ended
when the second one armed it again, which the trace shows as a start and an
end record before the arm. On the prototype you can also send ``SYNC_RUN``
once with ``awg_port_write_once``, as the splice check of the Python library
does, and take ``AWG_ERROR_LINK`` as a RUN that may or may not have been
made. ``awg_stop`` and ``awg_sync_stop`` give ``AWG_OK``
after a resend, because a second STOP finds the channel idle. Note that
``awg_software_trigger`` also gives ``AWG_OK`` after a resend, although a
resent ``SYNC_TRIGGER`` is one more software trigger.

The subsystem layer has no clock. It bounds its polls by counts instead,
2,000 ``STATUS`` reads for COMMIT (which ends within 2,521 core cycles) and
20,000 ``WINDOW_STATUS`` reads for a window, and ``awg_set_poll_limits``
changes both. Choose them from the read time of your bus. The window words
and the shell registers (``0x800000`` and above) exist only on the
prototype, so on silicon you use the memories, COMMIT, playback, triggers
and status, and leave the window functions out.

``host/examples/firmware_example.c`` is a firmware example on this layer.
It maps the two functions onto the platform's ``awg_read`` and
``awg_write``, loads a 65-sample ramp and one looping entry into channel 0,
selects the software trigger, runs COMMIT and starts the channel. The host
unit tests compile it with ``awg.c`` and ``gcc -std=c99`` and require its
register accesses to equal the writes of the Python library for the same
channel.

Functions
---------

Every function returns an ``awg_status``, except the pure decoders and the
accessors. ``awg_status_text(status)`` gives a short text for a code, and
the last error of each handle, with the address, value or field involved,
comes from ``awg_last_error(&awg)``, ``awg_port_last_error(port)``,
``awg_trace_last_error(trace)`` and ``awg_stream_error(stream)``. The open
functions of the back ends write their error into the buffer you give them.

.. list-table:: Subsystem layer (``holm_awg.h``)
   :header-rows: 1

   * - Function
     - Effect
   * - ``awg_init``, ``awg_set_poll_limits``, ``awg_last_error``
     - Set up a handle over a register access interface
   * - ``awg_register_read``, ``awg_register_write``
     - One register at a word address
   * - ``awg_check_id``, ``awg_cycle_read``
     - ``ID`` and ``CONFIG`` against this build, and the 64-bit cycle counter through the ``CYCLE_LOW`` latch
   * - ``awg_entry_make``, ``awg_entry_pack``, ``awg_entry_unpack``
     - Sequence table entries and their 64-bit payloads
   * - ``awg_waveform_words``, ``awg_waveform_pack``
     - Waveform words of four samples, bit 0 of a sample its marker, the last word padded with 0
   * - ``awg_waveform_write``, ``awg_waveform_write_payloads``
     - Samples or payloads from a waveform word on, low register first
   * - ``awg_table_write``, ``awg_table_write_payloads``
     - Entries or payloads from an entry on, low register first
   * - ``awg_commit``, ``awg_commit_result_decode``, ``awg_commit_reason_text``
     - COMMIT and its result, ``AWG_ERROR_COMMIT_FAILED`` with the entry and reason when it fails
   * - ``awg_run``, ``awg_stop``
     - ``COMMAND`` of one channel, ``AWG_REPEATED`` from ``awg_run`` when RUN went out twice
   * - ``awg_sync_run``, ``awg_sync_stop``, ``awg_software_trigger``
     - ``SYNC_RUN``, ``SYNC_STOP`` and ``SYNC_TRIGGER`` with a channel mask per condition, ``AWG_REPEATED`` from ``awg_sync_run`` when it went out twice
   * - ``awg_channel_enable``
     - ``CHANNEL_ENABLE``, giving the channels that then run
   * - ``awg_trigger_set``, ``awg_pin_configure``
     - Source and holdoff of condition 0 or 1, and edge and filter of a pin
   * - ``awg_idle_set``, ``awg_inject``
     - ``IDLE_VALUE`` and ``INJECT``
   * - ``awg_channel_status``, ``awg_channel_state_decode``, ``awg_channel_state_describe``, ``awg_channel_status_clear``
     - ``STATUS`` with its fields, as text, and the clear of its sticky bits
   * - ``awg_channel_counts_read``
     - The corrected, uncorrectable and boundary counters
   * - ``awg_window_configure``, ``awg_window_arm``, ``awg_window_start``, ``awg_window_wait_done``
     - Window capture
   * - ``awg_window_read_words``, ``awg_window_decode``, ``awg_window_capture``
     - Window words by register reads, and their samples and markers

.. list-table:: Prototype layer (``holm_awg_proto.h``)
   :header-rows: 1

   * - Function
     - Effect
   * - ``awg_stream_send``, ``awg_stream_receive``, ``awg_stream_wait``, ``awg_stream_now``, ``awg_stream_close``
     - The byte stream of any back end
   * - ``awg_simulation_unplug``, ``awg_simulation_unplug_after``, ``awg_simulation_replug``, ``awg_simulation_wait_plugged``
     - Bridge clock stops, with the bridge's buffers lost
   * - ``awg_simulation_drive_pin``, ``awg_simulation_pulse_pin``, ``awg_simulation_move_eye``, ``awg_simulation_time``
     - Trigger pins at a core cycle, the HyperRAM eye, simulated time and cycle
   * - ``awg_simulation_bus_log``, ``awg_simulation_dac_capture``, ``awg_simulation_faults``
     - Capture files of the harness, and the faults its models saw
   * - ``awg_crc16``, ``awg_frame_request``, ``awg_frame_response_size``, ``awg_frame_response_decode``, ``awg_frame_response_encode``
     - Host frames
   * - ``awg_port_create``, ``awg_port_set_timeout``, ``awg_port_set_attempts``, ``awg_port_set_stream``
     - The port on a stream, 10 ms and 3 attempts by default
   * - ``awg_port_read``, ``awg_port_write``, ``awg_port_read_window``
     - Bursts in frames of up to 256 words
   * - ``awg_port_write_once``, ``awg_port_read_trace``
     - A write and a trace read frame that are never sent again
   * - ``awg_port_exchange``, ``awg_port_flush``, ``awg_port_counts_get``
     - One frame, dropping stale bytes, and the counts of frames sent, resent and responses dropped
   * - ``awg_port_access``
     - The register access interface of the subsystem layer over the port
   * - ``awg_host_counts_read``
     - Dropped frames, clock losses and access time-outs of the host port
   * - ``awg_trace_create``, ``awg_trace_resynchronize``, ``awg_trace_read_records``, ``awg_trace_validate``, ``awg_trace_drain``
     - The trace ring procedure with the eye check
   * - ``awg_trace_retrain``, ``awg_recover_after_failed_training``, ``awg_recover_after_unplug``
     - The host procedures of the interface specification
   * - ``awg_trace_start_capture``, ``awg_trace_stop_capture``, ``awg_trace_dropped``, ``awg_trace_write_pointer``
     - ``TRACE_CONTROL``, ``TRACE_DROPPED`` and ``TRACE_WRITE_POINTER``
   * - ``awg_trace_records``, ``awg_trace_events``, ``awg_trace_write_events``, ``awg_trace_counts_get``
     - Validated records, their events, the event list file and the reader's counts
   * - ``awg_record_decode``, ``awg_decoder_feed``, ``awg_event_line``, ``awg_events_write``
     - Trace records, their dating and the event list
   * - ``awg_trace_status_decode``, ``awg_capture_decode``, ``awg_training_ended``, ``awg_window_write_file``
     - ``TRACE_STATUS`` and ``HRAM_CAPTURE`` fields, whether a training has ended (done or failed with no retrain held), and the window file

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Value
     - Meaning
   * - ``AWG_OK``
     - 0
     - Success
   * - ``AWG_REPEATED``
     - 1
     - A register write made, possibly twice (register access interface, ``awg_run`` and ``awg_sync_run``)
   * - ``AWG_ERROR_ARGUMENT``
     - -1
     - An argument outside its range or field
   * - ``AWG_ERROR_REFUSED``
     - -2
     - The error response (status 1 in the response frame, or ``reg_error``)
   * - ``AWG_ERROR_TIMEOUT``
     - -3
     - A poll did not see its condition within its limit
   * - ``AWG_ERROR_LINK``
     - -4
     - No valid response to a frame after every attempt
   * - ``AWG_ERROR_UNPLUGGED``
     - -5
     - The bridge is unplugged
   * - ``AWG_ERROR_COMMAND``
     - -6
     - The channel refused a command and set ``REFUSED``
   * - ``AWG_ERROR_COMMIT_FAILED``
     - -7
     - COMMIT ended with commit failed
   * - ``AWG_ERROR_TRAINING_FAILED``
     - -8
     - The HyperRAM read capture training failed
   * - ``AWG_ERROR_TRACE``
     - -9
     - The trace ring procedure could not go on
   * - ``AWG_ERROR_FRAME``
     - -10
     - A frame that cannot be built or does not parse
   * - ``AWG_ERROR_MEMORY``
     - -11
     - Allocation failed
   * - ``AWG_ERROR_IO``
     - -12
     - A file, pipe or process error
   * - ``AWG_ERROR_SIMULATION``
     - -13
     - The simulation ended or reported a fault of its models
   * - ``AWG_ERROR_DEVICE``
     - -14
     - The USB bridge chip could not be opened or used
   * - ``AWG_ERROR_UNSUPPORTED``
     - -15
     - The back end does not have this function
   * - ``AWG_ERROR_STATE``
     - -16
     - Not allowed in the current state, or ``ID`` and ``CONFIG`` of another build

``AWG_FAILED(status)`` is true for every error code.

Threading
---------

The library keeps no global state. A stream, the port on it, the subsystem
handle over that port and the trace reader form one session, and you use a
session from one thread at a time. Sessions on different boards, or on
different fake boards, can run in different threads. The simulation back
end starts its simulator as a child process and talks to it through two
pipes of its own. A write to a simulator that has exited raises SIGPIPE, so
a program that uses that back end ignores the signal (as the example does)
to get ``AWG_ERROR_SIMULATION`` instead.

The prototype layer
-------------------

The port sends a frame again with a new tag when no valid response comes
within its time-out, up to its attempts, and drops a response with another
tag. A register write can therefore be made twice, so the writes of your
application must be idempotent, as the host frames of the specification
require. Two kinds of frame go out once. A trace read frame is never sent
again, because the records of a lost response have left the upload FIFO, so
``AWG_ERROR_LINK`` sends the reader through step 1 of the ring procedure. The
retrain procedure sends ``HRAM_RETRAIN`` with ``awg_port_write_once`` and
decides from ``TRACE_STATUS`` and ``HRAM_CAPTURE`` whether to send it again.
A RUN or ``SYNC_RUN`` write is resent as any other, and the subsystem layer
reports the repeat with ``AWG_REPEATED`` (see Porting the subsystem layer
to silicon).

The trace reader follows the trace ring procedure of the protocols chapter
and the eye check of the Python reader, with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Batch checked by one retrain (``AWG_EYE_BATCH``)
     - 262,144 records
   * - Margin in DQ delay steps (``AWG_EYE_MARGIN``)
     - 12
   * - Batches read again in a row before the eye is taken to wander (``AWG_REREAD_LIMIT``)
     - 8
   * - Records released without a check on a full ring (``AWG_RETRAIN_ROOM``)
     - 16
   * - Free slots by ``TRACE_WRITE_POINTER`` at which a refusal is one for room (``AWG_ROOM_SLACK``)
     - 48
   * - Poll limit of a retrain, hold and training together (``AWG_RETRAIN_LIMIT``)
     - 1 ms
   * - Poll limit of the first training after a ring reset (``AWG_FIRST_TRAINING_LIMIT``)
     - 2 ms
   * - Wait between two polls of ``HRAM_CAPTURE`` (``AWG_TRAINING_POLL``)
     - 5 us

The margin is the one derived for the Python reader at the shortest DQ
delay step of the HyperRAM timing budget, 17.5 ps, in Margin and batch
length of the host library chapter. The poll limits are measured on the
stream's clock (``awg_stream_now``), from the first read of the poll, so
the time that the reads take counts as well as the waits. A poll that sees
no result gives up at most one read and one wait after its limit, however
long the round trip of the link is.

The retrain procedure is that of the interface specification. The ring
holds an accepted retrain until its record FIFO can absorb the training, so
the library does not space its retrains. A poll of ``HRAM_CAPTURE`` that
reads bit 25 (held) set is a running retrain whatever bits 30 and 31 read,
as ``training_ended`` of the Python library decides, and the result counts
those polls in ``held_polls``. Every poll of ``HRAM_CAPTURE`` in the library
(the first training after a ring reset, steps 1 and 3 of the retrain and
the check of a write without a clear answer in step 2) applies that rule
through ``awg_training_ended``. Every ``awg_trace_retrain`` is kept in
``awg_trace_retrains`` with the records each channel dropped during it.

``awg_trace_write_events`` writes one line per event, ``cycle channel code
entry offset ecc condition``, exactly as ``write_events`` of the Python
library and the model's ``events.txt``. A boundary record is dated by the
last extension record of its channel, and a record of a channel without one
since a ring reset is counted in ``undated`` and gives no event. Set the
origin (``awg_trace_set_origin``) to the model cycle of the ``TRACE_CONTROL``
write when you compare with the model. The decoder was compared once with the
Python decoder, by a program outside the repository and not in the tests,
on 50,000 random records with origin 123,456,789 and timestamps that wrap
at 41 bits, and the two event files were equal byte for byte.

The device back end opens the chip by a libftdi1 description string
(``i:0x0403:0x6014``, the FT232H, by default, ``i:0x0403:0x6010`` for an
FT2232H), selects channel A, resets the chip, enters the synchronous FIFO,
sets a latency timer of 2 ms and hardware flow control and purges both
buffers, as the Python device transport does with pyftdi. It refuses any
other chip. The device back end has not been run on a board. It is tested
only against a fake of the libftdi1 calls.

The simulation back end starts ``Vcosim_tb`` with the plusargs of the Python
simulation transport, the simulated board's HyperRAM skew included unless
you give those plusargs yourself, and powers it up. Its options give the
binary, the run folder (which receives ``simulation.log``), the bridge
clock, the upload rate, the bridge stalls and a wall-clock limit per
command of 600 s.

The fake board
--------------

The fake board answers frames as the shell and the subsystem do, with the
trace ring, the read capture training with its hold and the window
registers, on a fake clock. A test scripts its faults with rules that fire
on a chosen frame: a lost request or response, an error response, an access
time-out, a delayed response, a ``clk_hram`` or ``clk_core`` reset before or
after the frame, an unplug in the middle of the request or the response, and
records pushed after it. It can also fill the ring, move the eye, fail
trainings and pulse trigger pins. A failed training reads first and last
127 and no-edge 0, as the specification gives for a sweep in which no
setting passed, and keeps the setting of the last training that passed.
``awg_fake_time_out_reads(fake, count)`` makes the next count records that
the read engine reads ahead arrive as the all-ones fill of a timed-out read
and sets the read time-out bit of ``TRACE_STATUS``, so that you can test the
reader's resynchronization after a read time-out. ``holm_awg_fake.h`` gives
the rules of the model and an example for each case.

The example
-----------

``host/c/examples/example.c`` loads two segments of unaligned length into
channel 0, a ramp of 101 samples that plays twice and a sine of 143 samples
that follows it, with the marker on the first sample of each, and the table
of two entries. It commits, retrains the read capture, starts trace, arms a
window on the channel's first boundary, arms the channel and pulses trigger
pin 0. When the sequence has ended it drains the trace into ``events.txt``
and reads the window into ``window.txt``. You choose the back end on the
command line.

.. code-block:: sh

   build/c/holm_awg_example --sim build/cosim/model/Vcosim_tb --out run
   build/c/holm_awg_example --fake --out run
   build/c/holm_awg_example --device i:0x0403:0x6014 --out run

On a board the example asks you to pulse the pin. It prints each step and
ends with ``example: PASS``, or with ``example: FAIL`` and the step, the
status and the detail, and its exit code is then 1. Run against the
simulation, it took 19 s of wall-clock time and gave these events, with no
record dropped and one eye check. They were not compared with the model's
event list in that run.

.. code-block:: text

   205 0 0 0 0 0 0
   230 0 1 0 1 0 0
   255 0 2 1 2 0 0
   291 0 5 1 1 0 0

The start is followed by the second pass of entry 0 101 samples later (lane
1), entry 1 after 202 samples (lane 2) and the end after 345 samples
(lane 1).
