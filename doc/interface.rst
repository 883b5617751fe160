holm-awg interface
==================

This document gives what is seen at the ports and registers of the subsystem
and the FPGA top level, and the outcome wherever two requests can meet on one
address or resource. The formats of words, entries, records and frames are
given in the specification.

Subsystem ports
---------------

The subsystem ``awg_subsystem`` runs on the core clock. Its register and
configuration logic runs on the core clock divided by two, and the register
port carries that clock's phase.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 40 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, asserted asynchronously, released synchronously to ``clk``
   * - ``scan_enable``
     - in
     - 1
     - Forces the clock gates open, 0 in operation
   * - ``trigger_pin``
     - in
     - 4
     - Trigger pins, asynchronous, synchronized inside
   * - ``reg_phase``
     - out
     - 1
     - High in the core cycle that ends with a divided-clock rising edge
   * - ``reg_request``
     - in
     - 1
     - Register request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - Write when high, read when low
   * - ``reg_address``
     - in
     - 23
     - Word address within the subsystem
   * - ``reg_write_data``
     - in
     - 32
     - Write data
   * - ``reg_acknowledge``
     - out
     - 1
     - High for exactly one ``reg_phase`` cycle per request
   * - ``reg_read_data``
     - out
     - 32
     - Read data, valid with ``reg_acknowledge``
   * - ``reg_error``
     - out
     - 1
     - Error response, valid with ``reg_acknowledge``: an unmapped address or a write to a read-only register, with ``reg_read_data`` 0
   * - ``sample``
     - out
     - 4 x 8 x 16
     - Interpolator outputs per channel, output 0 earliest
   * - ``marker``
     - out
     - 4 x 8
     - Marker of each output
   * - ``event_valid``
     - out
     - 4
     - A boundary event of the channel in this cycle
   * - ``event_code``
     - out
     - 4 x 3
     - Event code as in the trace record
   * - ``event_entry``
     - out
     - 4 x 9
     - Entry field as in the trace record
   * - ``event_offset``
     - out
     - 4 x 2
     - Splice offset
   * - ``event_ecc``
     - out
     - 4 x 2
     - ECC flags as in the trace record
   * - ``event_condition``
     - out
     - 4
     - Trigger condition as in bit 12 of the trace record

Events are given in the cycle in which the funnel word that holds the new
segment's first sample leaves the funnel, which is the cycle the trace record
is dated by. The samples leave the interpolator a fixed number of cycles
later.

The requester may change ``reg_request`` and its bundle only at the end of a
``reg_phase`` cycle, and samples ``reg_acknowledge`` only in ``reg_phase``
cycles. A new request can follow in the ``reg_phase`` cycle after the
acknowledge. The shell drives this port from the core side of the register
crossing.

Channel ports
-------------

Each channel's sequencer, memories and funnel form ``awg_channel``. Its
clock comes from the channel's ``clock_gate``, and every flop and memory
access in it is qualified by that gate's ``enable`` output (1 in silicon).
Register-side inputs change only at the end of ``reg_phase`` cycles and are
acted on in ``reg_phase`` cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``clock_enable``, ``rst_n``
     - in
     - 1 each
     - Gated clock, gate enable, core reset
   * - ``reg_phase``
     - in
     - 1
     - Divided-clock phase
   * - ``idle_value``
     - in
     - 16
     - Idle sample
   * - ``command_commit``, ``command_run``, ``command_stop``
     - in
     - 1 each
     - Commands, high for one ``reg_phase`` cycle
   * - ``memory_write``
     - in
     - 1
     - Memory write, high for one ``reg_phase`` cycle
   * - ``memory_table``
     - in
     - 1
     - Table (1) or waveform (0) write
   * - ``memory_address``
     - in
     - 12
     - Word or entry index
   * - ``memory_data``
     - in
     - 64
     - Payload
   * - ``memory_flip``
     - in
     - 72
     - Codeword bits to invert after encoding
   * - ``trigger``
     - in
     - 2
     - Taken trigger of condition k in bit k, one cycle, after the holdoff
   * - ``committing``, ``commit_passed``, ``commit_failed``
     - out
     - 1 each
     - COMMIT state
   * - ``commit_entry``, ``commit_reason``
     - out
     - 9, 3
     - First failing entry and reason, both 0 from the start of a COMMIT until it fails
   * - ``armed``, ``playing``, ``written_since_commit``
     - out
     - 1 each
     - Channel state
   * - ``refused``
     - out
     - 1
     - One cycle per refused command or write
   * - ``corrected``, ``uncorrectable``
     - out
     - 1 each
     - One cycle per played word with a corrected or uncorrectable error
   * - ``table_error``
     - out
     - 1
     - One cycle when a table error ends the sequence
   * - ``stream``
     - out
     - 4 x 16
     - Funnel word W[n], lane 0 earliest, bit 0 the marker
   * - ``event_valid``, ``event_code``, ``event_entry``, ``event_offset``, ``event_ecc``, ``event_condition``
     - out
     - 1, 3, 9, 2, 2, 1
     - Boundary event dated by the current ``stream`` word

Register map
------------

Addresses are 24-bit word addresses of 32-bit registers. Addresses below
``0x800000`` reach the subsystem, and the FPGA shell decodes the rest. An
address that the tables below do not list is unmapped. A read or a write of
an unmapped address and a write to a read-only register (R) get the error
response. They change nothing, a read returns 0, and the response frame has
status 1. A read of a write-only register (W) returns 0 with no error. The
subsystem and the shell decode follow the same rule. In a channel block only
the ``TABLE`` words of entries below the table depth of 280 are listed
(``0x0400`` to ``0x062F``), so a ``TABLE`` word of entry 280 or above
(``0x0630`` to ``0x07FF``) is unmapped, and the ``WAVE`` words fill ``0x2000`` to
``0x3FFF``. A command or memory write that the channel refuses sets
``REFUSED`` and is not an error response.

The register crossing of the host port waits 1,024 core cycles (25.6 µs at
40 MHz) for the answer to each access, counted from the first cycle in which
it presents the access on the core bus. An access that is not answered by
then ends with the error response: read data 0, status 1 in the response
frame, and the burst goes on with its next word. Every legal access is
answered in a few tens of cycles at most, and a COMMIT write in 4 cycles of
the register port, so only a stuck subsystem or a trace register whose
``clk_hram`` domain stops without a reset can time out. An answer that comes
after the time-out is dropped and never answers a later access. A timed-out
write can still be made when its late answer comes, so read the register
back before you rely on it. Until the late answer comes, every access to the
same port (the subsystem, or the trace registers that cross to
``clk_hram``) gets the error response at once, and the other shell
registers are answered as usual. ``HOST_TIMEOUTS`` (``0x800005``) counts the
time-outs in bits 15:0, wrapping, and the core reset clears it and ends the
wait for a late answer.

Subsystem global registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000000``
     - ``ID``
     - R
     - ``0x41574731``
   * - ``0x000001``
     - ``CONFIG``
     - R
     - Channels (3:0, 4), table depth (15:4, 280), trigger conditions (17:16, 2), history words H (20:18, 1), trigger cut delay D (24:21, 4), so the register reads ``0x00861184``
   * - ``0x000002``
     - ``SCRATCH``
     - RW
     - Free for the host
   * - ``0x000003``
     - ``SYNC_RUN``
     - W
     - Bits 3:0 issue RUN to the selected channels in one cycle
   * - ``0x000004``
     - ``SYNC_TRIGGER``
     - W
     - Bits 3:0 raise a software trigger of condition 0, and bits 7:4 one of condition 1, on the selected channels in one cycle
   * - ``0x000005``
     - ``SYNC_STOP``
     - W
     - Bits 3:0 issue STOP to the selected channels in one cycle
   * - ``0x000006``
     - ``CHANNEL_ENABLE``
     - RW
     - Bits 3:0 run each channel's clock, reset value ``0xF``
   * - ``0x000008`` + p
     - ``PIN_CONFIG`` p (p = 0 to 3)
     - RW
     - Edge (1:0, 0 off, 1 rising, 2 falling, 3 both), glitch filter length in cycles (11:8)
   * - ``0x000010``
     - ``CYCLE_LOW``
     - R
     - Core cycle counter bits 31:0, and latches bits 63:32
   * - ``0x000011``
     - ``CYCLE_HIGH``
     - R
     - Bits 63:32 latched by the last ``CYCLE_LOW`` read

Channel registers
~~~~~~~~~~~~~~~~~

Channel c (0 to 3) has its block at ``0x010000 * (c + 1)``. Offsets are given
below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``COMMAND``
     - W
     - 1 COMMIT, 2 RUN, 3 STOP, other values ignored
   * - ``0x0001``
     - ``STATUS``
     - R
     - Committing (0), commit passed (1), armed (2), playing (3), written since commit (4), refused (5), uncorrectable error (6), table error end (7), commit failed (8)
   * - ``0x0002``
     - ``STATUS_CLEAR``
     - W
     - Write 1 to clear sticky bits 5 to 7
   * - ``0x0003``
     - ``COMMIT_RESULT``
     - R
     - Failing entry (8:0), reason (18:16). Both fields read 0 from the start of a COMMIT until it fails
   * - ``0x0004``
     - ``TRIGGER``
     - RW
     - Condition 0 source (2:0, 0 none, 1 software, 2 to 5 pin 0 to 3, 6 any pin, 7 none), holdoff in cycles (23:8, values below 16 act as 16)
   * - ``0x0005``
     - ``IDLE_VALUE``
     - RW
     - Idle sample (15:0)
   * - ``0x0006``
     - ``INJECT``
     - RW
     - Bit A (6:0), bit B (14:8), bit B enable (15), arm for the next waveform write (16), arm for the next table write (17)
   * - ``0x0007``
     - ``CORRECTED_COUNT``
     - R
     - Played words with a corrected error, saturating
   * - ``0x0008``
     - ``UNCORRECTABLE_COUNT``
     - R
     - Played words with an uncorrectable error, saturating
   * - ``0x0009``
     - ``BOUNDARY_COUNT``
     - R
     - Boundaries since RUN, wrapping
   * - ``0x000A``
     - ``TRIGGER_1``
     - RW
     - Condition 1 source and holdoff, in the fields of ``TRIGGER``
   * - ``0x0400`` + 2e
     - ``TABLE`` e, low
     - W
     - Entry e payload bits 31:0, held until the high word
   * - ``0x0401`` + 2e
     - ``TABLE`` e, high
     - W
     - Entry e payload bits 63:32, encodes and writes the entry
   * - ``0x2000`` + 2w
     - ``WAVE`` w, low
     - W
     - Word w samples 0 and 1, held until the high word
   * - ``0x2001`` + 2w
     - ``WAVE`` w, high
     - W
     - Word w samples 2 and 3, encodes and writes the word

Shell registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x800000``
     - ``SHELL_ID``
     - R
     - ``0x53484C31``
   * - ``0x800001``
     - ``CLOCK_STATUS``
     - R
     - PLL A locked (0), PLL B locked (1), word-clock phase check passed (2), start-up attempts (7:4, crossed as a Gray count)
   * - ``0x800002``
     - ``DAC_CONTROL``
     - RW
     - DAC A channel (1:0), DAC B channel (5:4), mode (9:8, 0 normal, 1 ramp, 2 constant)
   * - ``0x800003``
     - ``DAC_PATTERN``
     - RW
     - Constant 14-bit sample of mode 2 (13:0)
   * - ``0x800004``
     - ``HOST_STATUS``
     - R
     - Dropped frames (15:0), USB clock-loss events (31:16), both wrapping
   * - ``0x800005``
     - ``HOST_TIMEOUTS``
     - R
     - Access time-outs (15:0), wrapping, cleared by the core reset

In ramp mode each DAC sample is the previous one plus 1, wrapping at 14
bits, across word and core-cycle boundaries, and both DACs carry the same
ramp. The ramp starts at 0 when ramp mode is entered. Test patterns carry no markers.

Trace registers
~~~~~~~~~~~~~~~

``TRACE_STATUS``, ``TRACE_STATUS_CLEAR``, ``TRACE_READ_POINTER``,
``TRACE_REWIND``, ``HRAM_CAPTURE`` and ``HRAM_RETRAIN`` are answered by the
trace ring in the ``clk_hram`` domain, so an access to them waits for the
control crossing and gets the error response while that domain is in reset.
The shell answers the others at once. Their ordering rules are those of the
trace ring in the specification, and the read capture training and retrain
that ``HRAM_CAPTURE`` reports are described in the trace chapter.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x800010``
     - ``TRACE_CONTROL``
     - RW
     - Capture enable (0). A write with bit 0 set also restarts trace at timestamp 0
   * - ``0x800011``
     - ``TRACE_STATUS``
     - R
     - Read pointer (21:0), read capture training failed (29, a copy of ``HRAM_CAPTURE`` bit 31), read time-out (30, sticky, reset value 0), ring reset (31, reset value 1)
   * - ``0x800012``
     - ``TRACE_STATUS_CLEAR``
     - W
     - Write 1 to bit 31 to clear the ring reset bit, and 1 to bit 30 to clear the read time-out bit. A read time-out in the same cycle wins
   * - ``0x800013``
     - ``TRACE_READ_POINTER``
     - W
     - New read pointer (21:0), refused with the error response while ring reset is set or when it is not between the read and write pointers
   * - ``0x800014``
     - ``TRACE_WRITE_POINTER``
     - R
     - One past the last record whose HyperRAM write has completed (21:0)
   * - ``0x800015``
     - ``TRACE_REWIND``
     - W
     - Any write moves the upload position back to the read pointer
   * - ``0x800016``
     - ``HRAM_CAPTURE``
     - R
     - Read capture training of the HyperRAM controller: DQ delay setting of the last training that passed (6:0), first (14:8) and last (22:16) setting of the passing run of the last training, 127 in both when no setting passed, no edge found (24), an accepted retrain held until the record FIFO can absorb its training (25), trainings ended since the ``clk_hram`` reset (29:26, modulo 16), last training passed (30), last training failed (31). Bits 30 and 31 are 0 while a training runs, from the release of the ``clk_hram`` reset, or from the cycle in which a retrain is accepted, through its hold, until the training ends. The other fields keep the previous result until the training ends, and all fields that change do so in one cycle at its end. A failed training writes first, last, no edge and the count, and keeps the setting. A ``clk_hram`` reset clears the register
   * - ``0x800018`` + c
     - ``TRACE_DROPPED`` c
     - R
     - Records of channel c dropped, wrapping
   * - ``0x80001C``
     - ``HRAM_RETRAIN``
     - W
     - Bit 0 set, with the training count last read in ``HRAM_CAPTURE`` in bits 29:26, starts a read capture retrain. The ring holds it until the record FIFO is down to 720 records, then pauses, keeps its pointers and contents and resumes when the training passes. No effect with bit 0 clear. Ignored without error while a training runs or a retrain is held, or when bits 29:26 differ from the current count. Error response with fewer than 16 free ring slots, which also sets the retrain-wanted flag that keeps 16 slots free until a retrain is accepted or a ``clk_hram`` reset. Other bits are ignored

Window registers
~~~~~~~~~~~~~~~~

The capture rules and the status timing are those of the window capture in
the specification.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x800020``
     - ``WINDOW_CONTROL``
     - RW
     - Channel (1:0), start on event (4), pre-trigger depth P (26:16, 0 to 2,047)
   * - ``0x800021``
     - ``WINDOW_COMMAND``
     - W
     - 1 arm, 2 start, other values ignored
   * - ``0x800022``
     - ``WINDOW_STATUS``
     - R
     - Armed (0), started (1), done (2)
   * - ``0x810000`` + w
     - ``WINDOW`` w (w = 0 to 10,239)
     - R
     - Word w of the window, the error response until done

Top-level ports
---------------

Pins, banks and I/O standards are given in the pin and bank plan of the
specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk_ref``
     - in
     - 1
     - 10 MHz reference
   * - ``reset_button_n``
     - in
     - 1
     - Board reset button, low to reset
   * - ``trigger_pin``
     - in
     - 4
     - Trigger inputs
   * - ``usb_clock``
     - in
     - 1
     - 60 MHz CLKOUT of the bridge chip
   * - ``usb_data``
     - inout
     - 8
     - FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - Receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - Read, write, output enable, send immediate
   * - ``hram_dq``
     - inout
     - 8
     - HyperRAM data
   * - ``hram_rwds``
     - inout
     - 1
     - HyperRAM read-write data strobe
   * - ``hram_cs_n``, ``hram_ck``, ``hram_ck_n``, ``hram_reset_n``
     - out
     - 1 each
     - HyperRAM chip select, clock pair, reset
   * - ``dac_a_data``, ``dac_b_data``
     - out
     - 8 each
     - DAC data lanes, LVDS pairs
   * - ``dac_a_marker``, ``dac_b_marker``
     - out
     - 1 each
     - Marker lanes, LVDS pairs
   * - ``dac_clock``
     - out
     - 1
     - Forwarded word clock, LVDS pair

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host read of a counter in the cycle it increments
     - The read returns the value before or after the increment. Both are correct, and a 64-bit read is made coherent by the ``CYCLE_LOW`` latch.
   * - COMMIT and RUN to one channel
     - Only one register access is in flight, so they never share a cycle. RUN during a COMMIT is refused.
   * - Memory write while the channel is armed or playing
     - Refused, the memory is unchanged and ``REFUSED`` is set
   * - COMMIT while armed or playing
     - Refused
   * - Write to ``CHANNEL_ENABLE`` that stops a channel that is armed, playing or committing
     - The bit for that channel is refused and kept at 1, and ``REFUSED`` is set
   * - Pin trigger and software trigger of one condition in the same cycle
     - They are one trigger of that condition, taken once
   * - Trigger during the holdoff
     - Ignored. The window runs from the channel's last taken trigger of either condition
   * - Candidates of both conditions of a channel in the same cycle, from one pin, from ``SYNC_TRIGGER`` bits c and c + 4, or from two sources
     - Each is taken if its own holdoff has passed since the channel's last taken trigger, both in the same cycle. The entry's modes then decide as the priority table of the playback rules gives, and bit 12 of the record names the condition
   * - ``TABLE`` write of entry 280 or above
     - Error response, nothing written, ``REFUSED`` unchanged
   * - Register access while COMMIT runs (2,521 cycles at most, plus one for each memory write accepted during it)
     - Reads are answered. COMMIT and RUN are refused and set ``REFUSED``. A memory write is accepted, holds COMMIT for its cycle and makes the next RUN refused. STOP ends COMMIT with neither pass nor fail
   * - STOP in the cycle a boundary or trigger takes effect
     - STOP wins, the channel goes idle and writes a stop record if it was playing, so an armed channel whose start meets the STOP writes none
   * - Register access while the subsystem is in reset
     - Error response from the shell, no access made
   * - Trace register access while the HyperRAM read capture trains, after a reset or in a retrain, or while a retrain is held
     - Answered as usual. ``HRAM_CAPTURE`` reads 0 in bits 30 and 31 and keeps its other fields, bit 25 reads 1 while the retrain is held, ``TRACE_STATUS`` reads 0 in bit 29, and from the end of the hold the ring requests no write burst and no upload read until training has passed. ``TRACE_READ_POINTER``, ``TRACE_REWIND`` and ``TRACE_STATUS_CLEAR`` change the pointers and bits as at any other time
   * - ``HRAM_RETRAIN`` write while the ``clk_hram`` domain is in reset
     - Error response, no effect. The training after the reset runs as usual
   * - ``HRAM_RETRAIN`` write from the release of a ``clk_hram`` reset until the first training ends (memory reset and CR0 included), or from an accepted retrain, through its hold, until ``capture_status`` shows done or failed again
     - Answered without error and ignored. The held or running training gives the next result, and the training count rises by one
   * - ``HRAM_RETRAIN`` write whose bits 29:26 differ from the training count, for example a resent write whose first copy started a retrain
     - Answered without error and ignored
   * - ``HRAM_RETRAIN`` write with fewer than 16 free ring slots (write position more than 2,097,136 records ahead of the read pointer)
     - Error response, nothing started, and the retrain-wanted flag is set. From then on the ring writer leaves at least 16 slots free, so a ``TRACE_READ_POINTER`` write that frees 16 or more makes room that stays for the next write. An accepted retrain or a ``clk_hram`` reset clears the flag
   * - ``HRAM_RETRAIN`` write accepted while the record FIFO holds more than 720 records
     - Held. ``HRAM_CAPTURE`` bit 25 reads 1 and bits 30 and 31 read 0. The ring goes on writing records, and making upload reads unless the last training failed, while it keeps 16 slots free, until the FIFO is down to 720 records or fewer than 48 slots are free. The training then starts as below. A hold lasts at most 94.3 us at a legal rate. A retrain accepted with at least 3,160 free slots drops no record, and one accepted nearer to a full ring may end its hold on a full ring and drop records, counted
   * - ``HRAM_RETRAIN`` write after a failed training
     - Starts a retrain, as after a passed one. The ring has gone on writing records since the failure, so the hold is as long as at any other time
   * - ``HRAM_RETRAIN`` write while a write or read burst of the ring runs
     - The burst ends as usual. A write burst is published, and a read burst fills the upload FIFO. The training starts after it and after any hold
   * - Trace read frame during a retrain
     - Answered with the records that the upload FIFO holds, as at any other time. Few or no upload reads are made during a hold, because whole write bursts come first. No upload read is requested from the end of the hold until the retrain has passed, and a read already in flight still fills the FIFO, so later frames return fewer records and then none for up to 154 us. Each further retrain accepted before the backlog of the one before is written keeps the upload stopped, 309 us for two and about 161 us more for each further one (see Read capture retrain in the trace chapter)
   * - ``clk_hram`` reset during a retrain, at any step, its hold included
     - A reset like any other. The ring is emptied, ``ring_reset`` set, ``HRAM_CAPTURE`` cleared with a training count of 0, the hold and the retrain-wanted flag cleared, and the first training runs after the release. The cut retrain gives no result
   * - ``clk_core`` reset during a retrain
     - The retrain goes on, and a hold ends at once because the record FIFO is empty. The record FIFO, with up to 2,048 records held during the pause, is cleared without a count, the drop counters are cleared and ``TRACE_CONTROL`` reads 0, so capture stays off until you enable it again. The difference of ``TRACE_DROPPED`` across the retrain then does not count the loss, and step 4 of the procedure below finds it by ``TRACE_CONTROL``. An ``HRAM_RETRAIN`` write that the reset meets may be made although it is answered with the error response, which ``HRAM_CAPTURE`` shows
   * - USB unplug during a retrain
     - The retrain goes on. The upload FIFO is cleared and the upload rewound to the read pointer as at any unplug. A resent ``HRAM_RETRAIN`` write carries the same count and is ignored, and the retrain that its first copy started is found in ``HRAM_CAPTURE``
   * - Record arriving while a training holds the ring writer off
     - Kept in the record FIFO, or dropped and counted in its channel's ``TRACE_DROPPED`` when the FIFO is full, as at any other time
   * - Register access that the subsystem or the trace control crossing does not answer within 1,024 core cycles
     - Error response (status 1, read data 0) 1,024 cycles after the access reached the core bus. The late answer is dropped, and a write may still be made by it. Accesses to the same port get the error response at once until it comes or the core reset clears the wait.
   * - ``STATUS_CLEAR`` in the cycle a sticky event is raised
     - The event wins and the bit stays set
   * - Refused memory write while ``INJECT`` is armed
     - The arm is kept for the next accepted write of its kind
   * - High word of ``TABLE`` or ``WAVE`` with no low word since the last write
     - The last low word held for that window is used
   * - ``CHANNEL_ENABLE`` clear while the channel is arming after RUN
     - Refused, as for an armed channel

Host procedures
---------------

The trace ring procedure (resynchronize, read records, validate them by a
status read or a read-pointer write) is given with the trace ring in the
protocols chapter, and the wait for the first training after a ring reset in
the read capture training of the trace chapter. A read capture retrain runs
as follows. You can start one at any time, for example after the board
temperature has changed, but note that it holds the ring writer off for up to
69.8 us and stops the upload for up to 154 us, and retrains one after the
other without reads in between keep the upload stopped for about 161 us
more each. With at least 3,160 free ring slots it drops no record at any
legal rate, whenever you start it, because the ring holds the retrain until
its record FIFO can absorb the training (see Read capture retrain in the
trace chapter). You need not space your retrains.

1. Run step 1 of the trace ring procedure, so that ``ring_reset`` is clear.
   Read ``HRAM_CAPTURE``. If bits 30 and 31 are both 0, a training runs or a
   retrain is held, so poll it as in step 3 until one of them is set. Keep the training count c
   (bits 29:26), and read the four ``TRACE_DROPPED`` counters.
2. Write ``HRAM_RETRAIN`` with bit 0 set and c in bits 29:26. Send this
   write once, without the automatic resend of a lost response. If it is
   answered without error, go to step 3. If it gets the error response or its
   response is lost, read ``TRACE_STATUS``. With ``ring_reset`` set, a
   ``clk_hram`` reset came, so do not send the write again. Wait for the
   first training and follow the trace ring procedure as after any ring
   reset, and start again at step 1 if you still want a retrain. With
   ``ring_reset`` clear, read ``HRAM_CAPTURE``. A count other than c, or bits
   30 and 31 both 0 (bit 25 set or not), means that your write was made, so
   go to step 3.
   Otherwise it was not made. After a lost response, send it again. After
   the error response, read ``TRACE_WRITE_POINTER``. If more than 48 slots
   are free between it and the read pointer (the 16 that a retrain needs and
   one 32-record write burst, by which the write pointer can trail the
   write position), the write met a ``clk_core`` reset or the late answer of a
   timed-out access. Read ``TRACE_CONTROL``, enable capture again if it reads
   0, and send the write again after 5 us. Otherwise the write was refused
   for room. Read at least 16 records, write ``TRACE_READ_POINTER`` past
   them, and write ``HRAM_RETRAIN`` again with the same c. The retrain-wanted
   flag keeps that room free for you.
3. Poll ``HRAM_CAPTURE`` until bit 30 or bit 31 is set, for at most 1 ms,
   and then read ``TRACE_STATUS``. The hold and the training take at most
   164.1 us together at a legal rate, and bit 25 tells you which of the two
   runs. With ``ring_reset`` clear, the result is
   that of the retrain that your write started, and its count differs from
   c (it is c + 1 modulo 16). With ``ring_reset`` set, a ``clk_hram`` reset
   came in between and the result you saw may predate it. Poll
   ``HRAM_CAPTURE`` again until bit 30 or bit 31 is set, which gives the
   first training after the reset, and then continue with the trace ring
   procedure. If a poll finds neither bit set after 1 ms, the capture does
   not answer, so handle it as three failed retrains in step 5.
4. If bit 30 (done) is set, read ``TRACE_CONTROL``. If it reads 0, a
   ``clk_core`` reset came during the retrain and the records held in the
   record FIFO were lost without a count, so enable capture again and start
   your comparison of the records afresh. Otherwise continue as before.
   Records kept in the ring during the retrain arrive with the next trace
   reads, and the difference of ``TRACE_DROPPED`` across the retrain counts
   the records it dropped.
5. If bit 31 (failed) is set, the ring goes on writing records but makes no
   upload read, so the ring fills up to 16 free slots, which it keeps for
   your next retrain, and then every record beyond the 2,048 in the record
   FIFO is dropped and counted. Go back to step 1, at most three retrains in all. After three
   failed retrains, write 0 to ``TRACE_CONTROL`` and report the HyperRAM
   capture as failed with the fields of ``HRAM_CAPTURE``, whose first and
   last settings are those of the last failed training. Start a further
   retrain only on the user's command, and read the ring again only after a
   retrain passes or a ``clk_hram`` reset has trained the capture.

The same steps apply after a failed first training, so a board whose capture
fails after a reset can be retrained without one.
