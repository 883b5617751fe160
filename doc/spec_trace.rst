Trace path and window capture
-----------------------------

Boundary events leave the subsystem on its event ports, become 32-bit
records in ``trace_capture`` on ``clk_core``, cross to ``clk_hram`` in the
record FIFO and are written to the ring in the HyperRAM by ``trace_ring``
through ``hram_controller``. The read engine of ``trace_ring`` reads them
back into the upload FIFO, which the frame engine empties on ``usb_clock``
in answer to trace read frames. The window buffer is separate. It stores the
output samples of one channel in block RAM on ``clk_core`` and is read back
through the register bus. The ring rules are those of the trace ring in the
clock-domain protocols chapter, and the record format is that of the trace
records in the formats chapter.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Content
   * - ``trace_capture``
     - ``clk_core``
     - Timestamp, per-channel event queues, merge, record writer with the
       extension and drop rules, drop counters
   * - ``trace_path``
     - all four
     - Record FIFO, ``trace_ring``, control crossing, write-pointer crossing,
       upload FIFO
   * - ``trace_ring``
     - ``clk_hram``
     - Ring writer, read engine, the four pointers, ``ring_reset``, trace
       register answers, and the training flag, pattern slot and
       retrain-wanted flag of a read capture retrain
   * - ``hram_controller``
     - ``clk_hram``, ``clk_hram_90``
     - Memory reset and configuration, read capture training and retrain
       with ``TrainReads`` reads per setting, the result flops of
       ``HRAM_CAPTURE``, bursts, and the PHY ``hram_phy``
   * - ``window_capture``
     - ``clk_core``
     - Window buffer, its registers and its read port

Timestamp and capture control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timestamp is a 41-bit count of core cycles in ``trace_capture``. A write
to ``TRACE_CONTROL`` with bit 0 set gives a ``capture_start`` pulse in the
core cycle in which the write takes effect, and the timestamp is 0 in the
next cycle. Capture is enabled from that next cycle on, and every channel
owes an extension. An event is dated by the timestamp of the cycle in which
it is given on the event ports. A write with bit 0 clear disables capture.
While capture is disabled, events are ignored and neither stored nor
counted, and the events already queued are still written.

The ``capture_start`` cycle empties the event queues and discards every
event that has not yet been offered as a record. An event given in that
cycle is ignored as well. Discarded events are not counted. A boundary
record whose extension is on offer in the ``capture_start`` cycle is still
offered in the next cycle, with its old timestamp, so a channel's extension
is never separated from its boundary record. The ``TRACE_DROPPED`` counters
are cleared only by the core reset, never by ``capture_start``, so you read
them before and after a capture and take the difference.

The timestamp wraps after 2^41 cycles (15.3 hours at 40 MHz). The upper
bits in the extension records then start again at 0, and the merge order
stays correct across the wrap.

Record writer
~~~~~~~~~~~~~

Each channel has an event queue of 16 entries in LUT RAM (15
``TRELLIS_DPR16X4`` per channel) that holds the 17 bits of event fields
(the condition among them) and the 41-bit timestamp. The merge takes the oldest head, and the lowest channel among
heads of equal timestamp, so records leave in the order of the trace record
format. It loads the chosen event into a pick register, and the record
writer decides from there. When the channel owes an extension, or the upper
timestamp bits (40:12) differ from those of the channel's last stored
boundary record, the writer first offers the extension record and then the
boundary record in the next cycle. Otherwise it offers the boundary record
alone. The writer thus offers at most one record per cycle, takes one cycle
for an event without an extension and two with one, and never stalls. With
empty queues the first record of an event is offered three cycles after the
event.

The merge compares only timestamp bits 9:0, modulo 2^10, which is correct
while any two heads differ by less than 512 cycles. At most 64 events are
queued, and the writer spends at most two cycles on each, so no event waits
longer than about 131 cycles. The unit testbench measures the wait of every
event and fails it at 512.

A record is stored when the record FIFO accepts it (``record_valid`` and
``record_ready`` in the same cycle) and dropped otherwise. ``record_ready``
changes only on ``clk_core``. It is low while the FIFO is full as the writer
sees it and from the cycle in which ``hram_reset_seen`` rises until the FIFO
is open again. A dropped record is counted in its channel's
``TRACE_DROPPED`` counter, which is 32 bits wide and wraps. The extension
rules of the trace record format then apply. Any dropped record makes every
channel owe an extension, and an owed extension stays owed until an
extension record of that channel is stored. A boundary record whose
extension was dropped is still an attempt in the cycle after the extension,
with ``record_valid`` low, and is counted as dropped. Every reset of the
``clk_hram`` domain also makes every channel owe an extension, because
``trace_path`` raises ``hram_reset_seen`` for at least one core cycle for
each such reset.

Every cause that makes the channels owe an extension in a cycle (a dropped
record, a refused event, ``hram_reset_seen`` or ``capture_start``) takes
effect from the next record offered, and it wins over a stored extension in
the same cycle, which would otherwise clear the channel's debt. A boundary
record whose extension has been stored is offered in the next cycle in any
case. If a ``clk_hram`` reset falls between the two and the extension is
lost with the ring, the boundary record is one of the undated records that
the host discards after a ring reset.

An event queue can only fill if the record writer falls behind by 16 events
of one channel, which legal boundary rates never cause, because four
channels at two events in 17 cycles need at most 16 writer cycles in 17. An
event is refused when its queue holds 16 events at the start of the cycle.
A refused event is dropped and counted, and every channel then owes an
extension.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Port of ``trace_capture``
     - Direction
     - Width
     - Meaning
   * - ``event_valid``, ``event_code``, ``event_entry``, ``event_offset``, ``event_ecc``, ``event_condition``
     - in
     - 4 x (1, 3, 9, 2, 2, 1)
     - The subsystem's event ports
   * - ``capture_enable``
     - in
     - 1
     - ``TRACE_CONTROL`` bit 0, a level
   * - ``capture_start``
     - in
     - 1
     - One cycle, a write of ``TRACE_CONTROL`` with bit 0 set
   * - ``hram_reset_seen``
     - in
     - 1
     - High for at least one cycle for every ``clk_hram`` reset and while it lasts
   * - ``record_valid``, ``record_data``
     - out
     - 1, 32
     - The record on offer, from a register, at most one per cycle
   * - ``record_ready``
     - in
     - 1
     - The record FIFO takes the record. Valid without ready drops it.
   * - ``dropped_count``
     - out
     - 4 x 32
     - ``TRACE_DROPPED`` of each channel, wrapping

Ring writer and read engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record at position p is stored in the HyperRAM at byte address 4 x slot,
where the slot is the low 21 bits of p. Bits 31:24 of the record are the
first byte on DQ. A write burst holds 1 to 32 records and never crosses a
boundary of 32 records, so a burst never wraps the ring. The ring writer
requests a write when the record FIFO holds enough records to reach the
next such boundary, or when its oldest record has waited 256 ``clk_hram``
cycles, and only while the ring has room for the whole burst. Records are
taken from the FIFO as the controller sends them, so a write is requested
only when all of its records are already in the FIFO.

A read burst holds 1 to 64 records, never crosses a boundary of 64 records,
never passes the write pointer, and is requested only while the upload FIFO
has room for it and for the records already in flight. A full write burst
is served before a read. Otherwise the two alternate. No burst is requested
while a read capture training runs, from the end of the retrain's hold until
the training ends, and after a failed training only write bursts are
requested. While
a retrain is held or the retrain-wanted flag is set (see Read capture
retrain), a write burst is requested only if at least 16 slots stay free
after it.

``trace_path`` holds both FIFOs, ``trace_ring``, the control crossing
(``trace_control``, built on ``toggle_crossing`` like the register crossing)
and the write-pointer crossing (``trace_pointer``). Its
ports are these.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1 each
     - Core clock and domain reset
   * - ``record_valid``, ``record_data``
     - in
     - 1, 32
     - Record offered by ``trace_capture``, stored when ``record_ready`` is high in the same cycle
   * - ``record_ready``
     - out
     - 1
     - Record FIFO not full as the writer sees it and open, a ``clk_core`` flop
   * - ``hram_reset_seen``
     - out
     - 1
     - High in ``clk_core`` while the record FIFO is not open, at least two core cycles for every ``clk_hram`` reset
   * - ``control_request``, ``control_write``, ``control_address``, ``control_write_data``
     - in
     - 1, 1, 4, 32
     - Trace register access, held until ``control_acknowledge``. The address is the offset from ``0x800010``, up to 12 for ``HRAM_RETRAIN``
   * - ``control_acknowledge``, ``control_read_data``, ``control_error``
     - out
     - 1, 32, 1
     - Answer, one cycle
   * - ``write_pointer``
     - out
     - 22
     - Published write pointer in ``clk_core`` for ``TRACE_WRITE_POINTER``
   * - ``clk_hram``, ``hram_rst_n``
     - in
     - 1 each
     - HyperRAM clock and domain reset
   * - ``hram_*``
     - 
     - 
     - The controller ports of the table under HyperRAM controller, seen from the other side
   * - ``usb_clock``, ``usb_rst_n``
     - in
     - 1 each
     - Host port clock and its USB domain reset (``usb_domain_rst_n`` of ``host_port``)
   * - ``upload_available``, ``upload_data``, ``upload_take``
     - out, out, in
     - 11, 32, 1
     - Upload FIFO level as the ``usb_clock`` side sees it, head record, removal of the head

The parameter ``SlotBits`` (21) sets the ring to 2^SlotBits records, and the
unit bench also runs a ring of 256 records. Positions are 22 bits wide at
every size.

Both FIFOs are instances of ``trace_fifo``, with a write port on one clock
and a read port on the other. The record FIFO holds 2,048 words of 32 bits
in four DP16KD, a depth that the pause of a read capture retrain sets (see
Read capture retrain), and the upload FIFO 1,024 words in two. The
pointers cross in Gray code through two flops. The read side shows its head
word on its output and its fill level as it sees it, so the ring writer
knows that a whole burst is in the record FIFO before it asks for it. Each
end is cleared by one clear net and leaves it through two flops on its own
clock. It then moves words only once the running flag of the other end has
reached it through two more flops. The logic around each FIFO reads a
two-flop view of that state (``record_open``, ``upload_open``), which falls
two cycles after a clear and rises when both ends run.

One burst is outstanding at a time. A burst is requested while
``hram_ready`` is high, no burst is outstanding and no command is being
answered. The choice runs through three register stages, so a request
comes at least four ``clk_hram`` cycles after the last change of a pointer,
a command, the end of a burst or a closed upload FIFO. That costs four
cycles against the 20 cycles of overhead of each burst.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Event
     - Write position
     - Write pointer
     - Read pointer
     - Upload pointer
   * - Write burst of n records requested
     - \+ n
     -
     -
     -
   * - ``hram_write_done``
     -
     - Write position
     -
     -
   * - ``hram_write_done`` of a burst whose FIFO was cleared
     - Write pointer
     -
     -
     -
   * - Read burst of n records requested
     -
     -
     -
     - \+ n
   * - Accepted ``TRACE_READ_POINTER`` write of v
     -
     -
     - v
     - v, if it was behind v
   * - ``TRACE_REWIND``, and every cycle while the upload FIFO is not open
     -
     -
     -
     - Read pointer
   * - ``clk_hram`` reset
     - 0
     - 0
     - 0
     - 0

The wait of the oldest record is timed by a counter that runs while the
record FIFO shows records and restarts when a write burst is requested or
the FIFO shows none. Its value is never more than the wait of the oldest
record, so a partial burst is never early.

A returned record is written into the upload FIFO only if its position lies
between the read pointer and the upload pointer, measured from the read
pointer. Both distances are taken in the cycle in which the record returns
and compared in the next. A command that moves the pointers in between
therefore finds the record already on its way into the FIFO. That order is
allowed by the ring rules because the data is back from the memory, and a
``TRACE_REWIND`` clears the FIFO after it.

A reset of the ``clk_core`` domain alone clears both ends of the record
FIFO. A write burst that is running takes no more records from the FIFO, and
at its ``hram_write_done`` the write position returns to the write pointer,
so the next burst writes the same slots and nothing from the cleared FIFO is
published. The ring writer sees the clear through ``record_open``, which
falls two ``clk_hram`` cycles late, so the controller must take at least
three cycles from a request to ``hram_write_done``. The records in the FIFO
are lost without a count, because the drop counters are reset with the core
domain. The ring, its pointers and ``ring_reset`` are kept.

A clear reaches the write end asynchronously to ``clk_core``. It stops
every push at once, but ``record_ready`` is a ``clk_core`` flop and the
writer learns of the clear only when ``hram_reset_seen`` rises, up to three
core cycles later, so that no logic of ``trace_capture`` sees a signal change
between its clock edges. A record accepted in those cycles is lost with the
FIFO without a count, as the records already in the FIFO are, and
``hram_reset_seen`` then makes every channel owe an extension before any
record is stored again. Together with the three cycles from an event to its
record, an event up to six core cycles either side of a ``clk_hram`` reset
assertion can be lost without a count or dropped and counted.
``hram_reset_seen`` is also high after a core reset until the FIFO is open
again.

Write pointer crossing
~~~~~~~~~~~~~~~~~~~~~~

``TRACE_WRITE_POINTER`` is read in ``clk_core`` from a Gray copy of the
write pointer. A publication counter in ``clk_hram`` steps by one per cycle
towards the write pointer, and its Gray code crosses through two flops. A
read can therefore lag the write pointer by a burst, never lead it.

The counter steps while a registered flag says that its next value differs
from the write pointer of the current cycle. The flag can only be late,
because the write pointer moves only forward between resets of its domain.
After a burst of n records completes, the copy reaches the new value within
n + 1 ``clk_hram`` cycles and three ``clk_core`` cycles. Each bit of the
Gray bus must arrive within one ``clk_hram`` period of the others.

The counter belongs to the ``clk_hram`` domain and is reset with it. The
core copy is cleared by either domain's reset and released through two flops
on ``clk_core``. A core reset alone therefore reads 0 for a few cycles and
then the current value, because the source changes one bit per cycle and
any sample is a valid code. Clearing the counter as well would make the
copy climb from 0 at one position per cycle, up to 42 ms behind.

Control crossing
~~~~~~~~~~~~~~~~

``TRACE_STATUS``, ``TRACE_STATUS_CLEAR``, ``TRACE_READ_POINTER``,
``TRACE_REWIND``, ``HRAM_CAPTURE`` and ``HRAM_RETRAIN`` are answered by
``trace_ring``. The shell register decode
holds ``control_request`` with its bundle until ``control_acknowledge``.
The core end sends the request as a toggle with a held bundle, and the
``clk_hram`` end answers with a toggle and a held response. While the
``clk_hram`` domain is in reset, or when a reset of it falls between the
request and the answer, the core end answers with the error response.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Outcome in ``clk_hram``
   * - ``TRACE_STATUS`` read
     - ``ring_reset`` in bit 31, the read time-out bit in bit 30, the training failure bit of ``capture_status`` in bit 29 (0 while the training flag of a retrain is set), read pointer in bits 21:0
   * - ``TRACE_STATUS_CLEAR`` write
     - Bit 31 set clears ``ring_reset``, and bit 30 set clears the read time-out bit
   * - ``TRACE_READ_POINTER`` write
     - Error response while ``ring_reset`` is set, or when the value is not
       between the read pointer and the write pointer (distances modulo
       2^22). Otherwise the read pointer takes the value, and the upload
       pointer moves to it if it was behind.
   * - ``TRACE_REWIND`` write
     - Clears both ends of the upload FIFO, discards the read in flight and
       sets the upload pointer to the read pointer
   * - ``HRAM_CAPTURE`` read
     - ``capture_status`` of the controller, with bits 30 and 31 read as 0
       while the training flag of a retrain is set, and bit 25, which the
       controller drives 0, replaced by the ring's hold flag
   * - ``HRAM_RETRAIN`` write
     - Starts a retrain, ignores the write or gives the error response, and
       sets or clears the retrain-wanted flag, as the table under Read
       capture retrain gives
   * - Every other access
     - Read data 0, no error and no effect

Both ends are cleared by the OR of the two domains' resets and leave it
through two flops on their own clocks, as in the register crossing. The core
end sends a request only while it runs and the running flag of the
``clk_hram`` end has reached it through two flops. Otherwise it answers at
once with the error response. A clear that reaches the core end while it
waits for the answer gives the error response. The response error flag of
the ``clk_hram`` end resets to 1, so that two cleared toggles that compare
equal never read as a good answer.

``trace_ring`` runs a command in two cycles. The first registers the
distances of the new value and of the write and upload pointers from the
read pointer. The second checks ``ring_reset`` and the range and writes the
pointers, so the check and the write fall in the same cycle, and the answer
is registered with ``command_done`` in the third. An access takes two
``clk_hram`` edges to cross, three to run and two ``clk_core`` edges to come
back, about 150 ns at 40 and 100 MHz.

A reset of the ``clk_core`` domain alone clears both ends. A command that
had already crossed is still carried out in ``clk_hram`` while the register
access gets the error response. A read-pointer write can therefore be made
although the host saw an error. The host then resynchronizes and finds the
value in ``TRACE_STATUS``, as the procedure of the trace ring allows.

Upload
~~~~~~

The upload FIFO holds 1,024 records in block RAM. Its read side is in the
``clk_usb`` domain of the host port and is cleared with it, and a reset of
that domain rewinds the upload as the trace ring rules give. A trace read
frame with length L is answered with n = min(L, available, 255) records,
where available is the FIFO's fill level as the frame engine sees it when it
starts the response, and n can be 0. Its status is 0. The limit of 255 keeps
the response's length byte unambiguous, because 0 there means no records.

The FIFO is cleared by the OR of the ``clk_hram`` reset, ``usb_rst_n`` and a
one-cycle pulse of ``trace_ring`` for ``TRACE_REWIND``. While it is not open,
the upload pointer follows the read pointer, no read is requested, and
returned records are dropped by the position rule above. ``upload_available``
is 0 until both ends run. ``upload_take`` removes the head record and is
ignored while the FIFO is empty.

A ``clk_hram`` reset during a trace read response clears the ``clk_usb`` end
under the frame engine, which still sends the n words it announced. They are
not records. The host finds ``ring_reset`` set at its next status read or
read-pointer write and discards them.

HyperRAM controller
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ready``
     - out
     - 1
     - The memory is configured, the last read capture training has ended and no burst is in progress. After a failed training only a write request is taken
   * - ``request``
     - in
     - 1
     - Starts a burst, one cycle, taken only while ``ready``
   * - ``request_write``
     - in
     - 1
     - Write (1) or read (0)
   * - ``request_slot``
     - in
     - 21
     - Slot of the first record
   * - ``request_count``
     - in
     - 7
     - Records in the burst, 1 to 64
   * - ``write_data``
     - in
     - 32
     - Next record of a write burst, shown before it is taken
   * - ``write_take``
     - out
     - 1
     - The record on ``write_data`` is taken, the next one is due in the
       following cycle
   * - ``write_done``
     - out
     - 1
     - One cycle after the controller has raised chip select at the end of a
       write burst, which is one cycle after CS# rises at the pin at the
       cell model's latency and earlier by any extra output cell latency
   * - ``read_valid``, ``read_data``
     - out
     - 1, 32
     - One record of a read burst, in slot order
   * - ``read_done``
     - out
     - 1
     - One cycle after the last record of a read burst
   * - ``read_timeout``
     - out
     - 1
     - With the first all-ones record that stands in for a record that did not arrive in time, once per read burst
   * - ``retrain``
     - in
     - 1
     - Starts a retrain, one cycle, taken only while ``ready`` is high,
       ignored otherwise
   * - ``retrain_slot``
     - in
     - 21
     - First of the 8 pattern slots of the retrain, a multiple of 8, valid with ``retrain``
   * - ``capture_status``
     - out
     - 32
     - Result of the read capture training, from flops, in the layout of ``HRAM_CAPTURE``, with bits 30 and 31 cleared in the cycle after ``retrain`` is taken

Besides these ports, ``hram_controller`` takes ``clk_hram``, ``clk_hram_90``
and ``hram_rst_n`` and drives the six HyperRAM pins of the top level
(``hram_dq``, ``hram_rwds``, ``hram_cs_n``, ``hram_ck``, ``hram_ck_n`` and
``hram_reset_n``) through its PHY ``hram_phy``. Its parameter
``RwdsDelaySteps`` sets the input delay of RWDS. It is 64 on the board, and the
HyperRAM timing budget derives it.

Bursts
^^^^^^

Every request becomes one HyperRAM transaction: a linear burst in memory space
whose 16-bit word address is twice the slot, so CA[44:16] holds address bits
31:3 and CA[2:0] bits 2:0. The controller counts the clocks of a transaction
from the first CK rising edge. Each 16-bit word goes out or comes in on one CK
clock, high byte on the rising edge, and a record is two words, so bits 31:24
are the first byte on DQ.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - CK clock
     - Content
   * - 0 to 2
     - Command and address, CA[47:40] first. CS# fell one clock before clock 0.
   * - 2 to 13
     - Initial latency, twice latency code 6. The count starts with the third command clock.
   * - 14 to 13 + 2n
     - Data of n records. In a write, RWDS is driven low from clock 11 on as the byte mask, so every byte is written. In a read, DQ is released by clock 5.
   * - 14 + 2n and 15 + 2n
     - No CK pulse. CS# rises at the start of clock 15 + 2n, 15 ns after the last CK falling edge. The spare clock keeps the last read byte on DQ well past the RWDS edge that captures it.

CS# stays low for 16 + 2n clocks, 144 clocks (1.44 us) for the longest burst
of 64 records, far inside tCSM. It then stays high for at least 4 clocks
(tRWR) before the next transaction. A request with a count of 0 or above 64 is
ignored and ``ready`` stays high.

In a write, ``write_take`` is high in the cycle at whose end the record on
``write_data`` is taken, once per record and at most every second cycle, and
``write_done`` follows one cycle after the controller raises chip select,
together with ``ready``. In a read, ``read_valid`` gives one record at most
every second cycle, and ``read_done`` and ``ready`` follow one cycle after the
last record. A back-to-back write of 32 records takes 84 cycles and a read of
64 records 150 to 153, so writes alone move 152.4 MB/s of records, reads alone
167.3 to 170.7 MB/s and the two alternating 162.0 to 164.1 MB/s in the unit
testbench runs.

Reset and configuration
^^^^^^^^^^^^^^^^^^^^^^^

A reset of the ``clk_hram`` domain releases CS# to its pull-up, stops CK and
releases DQ and RWDS at once, so a burst is cut wherever it is. A cut inside
the command or inside a word leaves the memory with a short command or half a
word, which the RESET# pulse that follows makes harmless. CS# is driven again
from its output cell 4 cycles after the release, when the cell gives a high
level at any latency up to two extra cycles. ``hram_reset_n`` stays high while
the domain is in reset and for 8 cycles after the release, because the memory
must not see RESET# fall while CS# is low or held only by the pull-up, whose
rise time depends on the board. The controller then drives RESET# low for 100
cycles (1 us against tRP), waits 100 cycles (1 us against tRPH) and writes
configuration register 0 (register address 800h, CA 600001000000h) with zero
latency: three command clocks and one data clock. The value is 8F1Fh: normal
operation, default drive strength, latency code 6 (0001b), fixed latency and
legacy wrapped bursts, which the linear bursts of the controller do not use.
The controller then trains the read capture, as given below, and ``ready``
first rises when that training has ended. The RESET# pulse clears the memory,
which the ring rules already assume after a ``clk_hram`` reset.

Read capture
^^^^^^^^^^^^

The memory drives RWDS and DQ tCKDS after each CK edge, anywhere from 1 to
5.5 ns, and tCKDS can drift while the FPGA runs. The controller therefore
never counts clocks to find read data. RWDS passes its input delay cell and a
``DCCA`` onto a primary clock, and that clock captures DQ behind the trained
delay of the DQ input cells. The rising edge
stores the first byte of a word in flops, and the falling edge writes the whole
word into an 8-word FIFO in LUT RAM and advances a Gray write pointer.
``clk_hram`` takes the pointer through two flops and reads one word per cycle.
The first RWDS edge of a read is thus found wherever tCKDS puts it.

The capture side is held in reset except from clock 9 of a read (clock 7 with
two extra clocks of output cell latency) until the last word has left the
FIFO. In that interval the memory holds RWDS low through the
latency and then toggles it with the data, so the reset changes only while
RWDS is low, and the RWDS edges of the command phase and of write transactions
write nothing. If the words of a read are not all in 32 cycles after CS# has
risen, the controller gives FFFFFFFFh for every missing record, raises
``read_timeout`` with the first of them and ends the burst, so that a board
without a memory does not hang the ring. An all-ones record is a legal
extension record, so only ``read_timeout`` tells the fill from data. The
trace ring keeps it as the read time-out bit of ``TRACE_STATUS`` until the
host clears it, and a host that sees the bit should discard the records
received since its last status read and resynchronize.

.. list-table::
   :header-rows: 1
   :widths: 18 28 16 38

   * - Pin
     - Cell
     - Clock
     - Use
   * - CK, CK#
     - ``ODDRX1F``
     - ``clk_hram``
     - D0 is the clock enable of the cycle (CK# its complement), D1 is 0 (CK# 1)
   * - DQ[7:0]
     - ``ODDRX1F``, ``DELAYF`` set by training
     - ``clk_hram_90``
     - D1 is the high byte, sent while ``clk_hram_90`` is low and centred on the CK rising edge. D0 is the low byte of the word before, centred on the CK falling edge.
   * - RWDS
     - ``DELAYG`` of ``RwdsDelaySteps``, ``DCCA``
     - capture clock
     - Driven low as the write mask, otherwise an input
   * - CS#
     - ``ODDRX1F``
     - ``clk_hram``
     - D0 and D1 are both the inverted chip select of the controller. The output buffer is off during a domain reset and for 4 cycles after it, and the pin pull-up holds CS# high.
   * - RESET#
     - Fabric flop
     - ``clk_hram``
     - Held high by the domain reset

The outgoing words leave ``clk_hram`` flops and are taken on the falling edge
of ``clk_hram_90`` 7.5 ns later, and the output enables of DQ and RWDS are
``clk_hram_90`` flops that stay on while either byte of a word is due at any
cell latency from the model's to two cycles more. The CS# cell cannot be used
with its RST input, because the cell resets to 0, which would select the
memory, and nextpnr-ecp5 refuses fabric logic between an ``ODDRX1F`` and its
pin, so the domain reset turns the output buffer off instead.

Read capture training
^^^^^^^^^^^^^^^^^^^^^

Where the capture samples the data eye depends on the insertion delay of the
primary clock behind the ``DCCA``, which no tool in this flow reports (see
HyperRAM timing in the Budgets chapter). The controller therefore finds the
eye itself, by reading a known pattern at 32 settings of the DQ input delay.
It trains after every reset of the ``clk_hram`` domain and again whenever the
host asks for it with ``HRAM_RETRAIN`` (see Read capture retrain below).

The eight DQ inputs pass ``DELAYF`` cells that share LOADN, MOVE and
DIRECTION. LOADN and MOVE come straight from two ``clk_hram`` flops in
``hram_phy``, with no logic between, because a glitch on MOVE would be a
step. DIRECTION is tied to 0 (more delay), because the delay is only ever set
by a load to zero steps followed by up-moves. LOADN is low while the domain is
in reset and until the sweep starts. A move is a MOVE pulse two cycles high,
followed by at least two cycles low, and loads and moves happen only between
reads, while the capture side is held in reset. The behaviour of the cell is
assumed, as the simulation models below give it.

Every training reads the pattern ``TrainReads`` times at each setting. This
parameter of ``hram_controller`` is 4 and must not be set below 4. A
setting passes only if every one of its reads passes, so a read that passes
by luck cannot extend the run, and every setting of the run has passed every
read. A miss at an edge of the eye still fails that setting, and a run
that shrinks by one setting at one end moves the chosen centre by 4 steps or
not at all. A shrink at the last end moves it down by 4 steps when last -
first was a multiple of 8, a shrink at the first end moves it up by 4 steps
when it was not, and a shrink by one setting at both ends leaves it where it
was. A training runs these steps.

1. The pattern is written in one burst of 8 records to the pattern slots P to
   P + 7. P is a multiple of 8 that the ring gives with the start of the
   training (the rule is under Read capture retrain). It is 0 after a reset,
   so the first training writes slots 0 to 7. Word i of the 16 words is the
   byte Ai followed by its complement, with Ai = 55h, 33h, 0Fh, 01h, 02h,
   04h, 08h, 10h, 20h, 40h, 80h, 5Ah, 3Ch, 69h, 96h and C3h. Every bit
   toggles between the two bytes of every word, so a capture that takes the
   byte before or after fails, and the first byte is neither 00h nor FFh,
   the levels at which DQ can rest before a read.
2. The delay is loaded to zero steps. At each setting of 0, 4, 8 and so on to
   124 steps, the 8 records are read back ``TrainReads`` times in a row, and
   four up-moves follow before the next setting. A read passes when all 16
   words equal the pattern and it did not time out. A setting passes when
   all of its reads pass. Every read is made even after a miss at the same
   setting, so every sweep has the same number of transactions.
3. The longest run of consecutive passing settings, from first to last, is
   kept, and of two equal runs the first. Training fails when no setting
   passes, and step 4 is then left out. When all 32 pass, the no-edge bit is
   set as a warning. At the nominal step the eye of about 2.97 ns is
   narrower than the 3.1 ns of the sweep, so that result points at a much smaller step or a delay that does
   not move. The capture is still correct at every setting reached, and the
   verify reads of step 4 still decide.
4. The delay is loaded again and moved up to the centre, first + 4 x
   floor((last - first) / 8), a multiple of 4 steps within 2 steps of the
   middle of the run. The pattern is read ``TrainReads`` more times there.
   Training fails if any of these verify reads fails, and passes otherwise.

The first training after a reset thus makes 2 + 33 x ``TrainReads``
transactions from the release to ``ready`` (134 at 4 reads: CR0, the
pattern, 128 sweep reads and 4 verify reads), and a retrain makes one fewer,
because it writes no CR0. A training in which no setting passes makes
``TrainReads`` fewer again (129 for a retrain at 4 reads).

The sweep reads use the normal read path, a read time-out included. While a
training runs, the controller keeps ``write_take``, ``write_done``,
``read_valid``, ``read_done``, ``read_timeout`` and ``ready`` low, so the ring
sees no burst and no read time-out, and a training read never sets the read
time-out bit of ``TRACE_STATUS``. The controller leaves its idle state only
for a request of the ring or for a retrain, once the training has ended.
After a failure it raises ``ready`` again but takes write requests only,
since a write does not use the read capture, and it ignores a read
request. The ring asks for no upload read
after a failure (see Read capture retrain).

The result is held in ``capture_status`` and read as ``HRAM_CAPTURE``. The
fields of a result and its done or failed bit all change in the cycle in
which the training ends, and the training count in bits 29:26 steps by one
in the same cycle. A passed training writes every field. A failed training
writes first, last and no-edge from its own sweep, and keeps the setting
field at the setting of the last training that passed (0 if none has passed
since the reset). When no setting of the sweep passed, first and last read
127, which is no setting, and no-edge reads 0. Until a training ends the
register keeps the previous result, except that done and failed read 0 from
the start of the training. After a reset every field reads 0 until the first
training ends. Bit 29 of ``TRACE_STATUS``
repeats the failure bit, so a host that watches ``TRACE_STATUS`` sees a
failure too. ``TRACE_STATUS_CLEAR`` clears neither. The next training or
``clk_hram`` reset does.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field of ``HRAM_CAPTURE``
     - Content
   * - 6:0
     - Setting
     - DQ delay steps chosen by the last training that passed, the centre of its run. Kept by a failed training
   * - 14:8
     - First
     - First setting of the passing run of the last training, passed or failed. 127 when no setting passed
   * - 22:16
     - Last
     - Last setting of the passing run of the last training, passed or failed. 127 when no setting passed
   * - 24
     - No edge
     - All 32 settings of the last training passed
   * - 25
     - Held
     - An accepted retrain waits for the record FIFO (see Read capture retrain)
   * - 29:26
     - Trainings
     - Trainings ended since the ``clk_hram`` reset, passed or failed, modulo 16
   * - 30
     - Done
     - The last training passed. 0 while a training runs
   * - 31
     - Failed
     - The last training failed. 0 while a training runs

Bits 7, 15 and 23 read 0. A failed training whose verify reads failed
thus shows failed with the run that it found and the setting that was in use
before it.

Training time
^^^^^^^^^^^^^

The figures below are derived from the burst timing above and from the
transaction costs that the unit testbench measured for the first training
with one read per setting. With ``TrainReads`` built (commit ``970a03f``),
the HyperRAM unit testbench measured 5,855 to 6,251 cycles from the release
to ``ready`` for a first training that centres at 12 steps and 5,935 to
6,331 cycles at 32 steps, that is 38 to 41 cycles per read. A retrain took
5,640 to 6,036 cycles at a centre of 12 steps and 5,996 cycles at 68 steps,
measured with a bench of ``trace_path``, the controller and the HyperRAM
model that is not kept in the project. Every measurement lies inside the
derived range.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Step
     - Transactions
     - ``clk_hram`` cycles
   * - Pattern write of 8 records, 16 data clocks and 20 of overhead, and the step into the training
     - 1
     - 37
   * - Read of 8 records, 16 data clocks, 21 to 25 of overhead and one step of the training
     - 1
     - 38 to 42
   * - Sweep reads, 32 settings of ``TrainReads`` reads
     - 128
     - 4,864 to 5,376
   * - Load, and 31 moves of 4 steps at 4 cycles each
     -
     - 500
   * - Load and move to the centre, 0 to 124 steps
     -
     - 4 to 500
   * - Verify reads
     - 4
     - 152 to 168
   * - Decisions between the steps
     -
     - 35
   * - Retrain, from ``retrain`` to ``ready``
     - 133
     - 5,592 to 6,616 (55.9 to 66.2 us)
   * - First training, with the 212 to 214 cycles of the reset pulse, tRPH and the CR0 write, from the release to ``ready``
     - 134
     - 5,804 to 6,830 (58.0 to 68.3 us)

The unit testbench fails a retrain that takes more than 6,700 cycles and a
first training whose ``ready`` comes more than 6,900 cycles after the
release. The pause of the ring below uses the same 6,700 cycles. For the
older controller, with one read per setting, two verify reads and the centres of 12 and 32 steps that its measured runs trained to,
the same sums give 2,128 to 2,346 cycles from the release to ``ready``,
against the 2,132 to 2,314 cycles measured on commit ``5f3b043``.

You follow the procedure of the trace ring in the protocols chapter with one
more rule. Once you have seen ``ring_reset`` set, poll ``HRAM_CAPTURE`` until
bit 30 (done) or bit 31 (failed) is set before you enable capture or start
trace reads. Records that the channels give meanwhile collect in the record
FIFO, because the ring writer takes none before that training has ended. Its
2,048 records last 108.6 us at the worst legal rate, longer than the
longest first training of 68.3 us, so a capture enabled before training has
passed drops no record at a legal rate. After a
failed training the ring goes on writing records but makes no upload read.
The ring fills, and once it is full every record that finds the record FIFO
full is dropped and counted, until you start a retrain that passes (see the
host procedures in the interface specification).

Read capture retrain
^^^^^^^^^^^^^^^^^^^^

tCKDS, the insertion delay of the RWDS clock and the delay cells drift while
the design runs, and the allowance M of the HyperRAM timing budget covers
that drift only from one training to the next. A write of ``HRAM_RETRAIN``
with bit 0 set trains the capture again without a reset. The ring first
holds the retrain until the record FIFO can absorb a whole training, going on
with its bursts meanwhile. It then stops taking records and making upload
reads at a burst boundary, keeps its pointers and contents, and resumes when
the training has passed. Records in the record FIFO wait there. A record that
arrives while the FIFO is full is dropped and counted in its channel's
``TRACE_DROPPED``, exactly as when the ring falls behind, so the ring still
holds every record that the model's event list gives, except those counted
as dropped. With at least 3,160 free slots in the ring when the retrain is
accepted, no record is dropped at a legal rate, however close together the
retrains come. A retrain is no reset. ``ring_reset``
stays as it is and ``hram_reset_seen`` stays low, so the channels owe an
extension only after a dropped record, by the usual rule.

The write data of ``HRAM_RETRAIN`` carries bit 0 set and, in bits 29:26,
the training count c that you last read in ``HRAM_CAPTURE``. Every other bit
is ignored. The count makes the write idempotent. A write that is resent
because its response was lost finds the count moved on by the retrain that
its first copy started, or finds that retrain held or running, and is
ignored. ``trace_ring`` runs the write in the two cycles of any command, and
its second cycle decides by the first of these conditions that holds.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition in the deciding cycle
     - Outcome
   * - Bit 0 clear
     - No effect, answered without error
   * - A training runs, that is the training flag below is set or ``capture_status`` has bits 30 and 31 both 0 (from the release of the ``clk_hram`` reset, the memory reset and CR0 included, to the end of the first training)
     - Ignored and answered without error. The held or running training gives the next result.
   * - Bits 29:26 differ from the training count of ``capture_status``
     - Ignored and answered without error
   * - Fewer than 16 free slots, that is the write position more than 2^SlotBits - 16 records ahead of the read pointer
     - Error response, nothing is started, and the retrain-wanted flag is set
   * - Otherwise, after a passed or a failed training
     - Accepted and answered without error, and the retrain-wanted flag is cleared
   * - The ``clk_hram`` domain in reset
     - The core end of the control crossing gives the error response, as for every trace register

At the worst legal rate the ring can stay full, with the ring writer waiting
for room and taking every slot that a ``TRACE_READ_POINTER`` write frees
within a few microseconds, long before your next ``HRAM_RETRAIN`` write can
cross. The retrain-wanted flag stops that. While it is set, the ring writer
requests a write burst only if at least 16 slots stay free after it, so the
room that your next read-pointer write makes stays until a retrain is
accepted. The ring keeps the same 16 slots free while a retrain is held and
after a failed training. The flag is cleared by an accepted retrain and by a ``clk_hram``
reset, and by nothing else. Upload reads go on as usual while it is set.

A retrain that is accepted in cycle a runs these steps.

1. In cycle a the ring sets its training flag and its hold flag. While the
   hold flag is set, the ring chooses bursts by its usual rules, upload reads
   included unless the last training failed, except that a write burst must
   leave at least 16 slots free after it, as under the retrain-wanted flag.
   Whole write bursts come first, so the record FIFO is written down at the
   ring's full write rate.
2. The hold ends in cycle h, the first cycle in which the record FIFO level
   that the ring sees is at most the hold level of 720 records, or in which
   fewer than 48 slots are free (a full ring, with no room for a whole write
   burst beside the pattern's 16). Cycle h is cycle a itself when the FIFO
   is already at or below the level. The ring clears its hold flag in cycle
   h + 1 and requests no burst from then on, neither a write nor an upload
   read. A burst requested up to cycle h runs to its end as usual.
3. A write burst completes with ``write_done`` and its records are
   published. A read burst returns its records into the upload FIFO under
   the position rule. The publication counter then catches up with the write
   pointer, so ``TRACE_WRITE_POINTER`` shows every record written before the
   training.
4. In cycle b, the first cycle after cycle h with no burst outstanding and
   ``ready`` high, the ring raises ``retrain`` for one cycle with
   ``retrain_slot`` set to the pattern slot P, the low SlotBits bits of its
   write position in cycle b rounded up to a multiple of 8. The controller
   takes it, drops ``ready``, clears bits 30 and 31 of ``capture_status``
   from cycle b + 1, and trains as above, with the pattern in slots P to
   P + 7.
5. The training ends in the cycle in which ``capture_status`` shows bit 30 or
   bit 31 set again. The ring clears its training flag in the first cycle
   after cycle b in which ``capture_status`` has bit 30 or 31 set.
6. When the training passes, ``ready`` rises and the ring chooses bursts
   again by its usual rules. The record FIFO then holds up to 2,040 records
   at the worst legal rate, so full write bursts come first.
7. When the training fails, ``ready`` rises and the controller takes write
   requests only. The ring goes on writing records, but requests no upload
   read, so the host receives no record. The ring, its pointers,
   ``ring_reset`` and its records are kept. A write burst must leave at
   least 16 slots free after it, as under the retrain-wanted flag, because
   no upload read can free room for the next retrain, which would otherwise
   be refused for room with no way for you to make any. Once the ring is
   full to those 16 slots, records collect in the record FIFO and are then
   dropped and counted, and the next retrain ends its hold at once. Only a
   retrain that passes or a ``clk_hram`` reset ends this state.

While the training flag is set, from cycle a to the cycle in which it is
cleared, a retrain counts as running for the table above, and the ring
answers bits 30 and 31 of ``HRAM_CAPTURE`` and bit 29 of ``TRACE_STATUS`` as
0 whatever ``capture_status`` shows. The answer to the accepted write, and
every read that follows it, thus shows the training as running, including in
cycle b, when ``capture_status`` still holds the previous done or failed.
Bit 25 (held) of ``HRAM_CAPTURE`` repeats the hold flag, so it reads 1 from
cycle a to cycle h and 0 otherwise, and you can tell a held retrain (bit 25
set) from a training in progress (bits 25, 30 and 31 all 0). The other
fields of ``HRAM_CAPTURE`` are passed through unchanged.

The pattern slots lie beyond the write position and within the ring's 2^21
records ahead of the read pointer, which is why at least 16 free slots are
required at the acceptance and kept free by the hold (up to 7 to reach a
multiple of 8, and 8 for the pattern). They never hold a record between the
read pointer and the write position, and the ring writer overwrites them
before the write pointer can pass them, so the pattern is never uploaded.
The ring keeps its full capacity of 2,097,152 records. A pattern at fixed
slots 0 to 7, as the first training after a reset uses, would overwrite 8
records of a running ring, and a reserved area outside the ring would cost 8
of its records and every rule that uses the ring size. A
``TRACE_READ_POINTER`` write during the retrain only moves the read pointer
forward, so the slots stay free.

Every other trace register is answered as usual during a retrain.
``TRACE_READ_POINTER``, ``TRACE_REWIND`` and ``TRACE_STATUS_CLEAR`` change the
pointers and bits as at any other time, a reset of the ``clk_usb`` domain
rewinds the upload as at any other time, and a trace read frame returns the
records that the upload FIFO already holds (and none once it is empty). No
upload read is requested from cycle h + 1 until the training has passed, and
a read already in flight in cycle h still fills the upload FIFO. A second
``HRAM_RETRAIN`` during the hold or the training is ignored by the table
above. These events meet a held or running retrain as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``clk_core`` reset during the hold
     - The record FIFO is cleared without a count and the ring sees a level of 0, so the hold ends in the next cycle and the training runs
   * - ``clk_core`` reset during the training
     - The record FIFO is cleared without a count, as at any other time, and the training goes on
   * - ``TRACE_CONTROL`` written 0 during the hold
     - No new record arrives. The ring writes the FIFO down, and the hold ends at the hold level as usual
   * - Ring full during the hold
     - The hold ends once fewer than 48 slots are free, and the training runs with the record FIFO as it is. Records that then find it full are dropped and counted, as on any full ring
   * - ``clk_hram`` reset during the hold or the training, at any step
     - A reset like any other. The ring is emptied, ``ring_reset`` is set, the training flag, the hold flag and the retrain-wanted flag are cleared, ``HRAM_CAPTURE`` reads 0 with a training count of 0, and the first training after the release runs. No result of the cut retrain is ever shown

The first training after a ``clk_hram`` reset is not held, because the reset
empties the record FIFO with the ring. Records that the channels give
meanwhile wait in the FIFO, and 2,048 records last longer than the first
training (see Training time above).

A retrain pauses the record FIFO from cycle h until the first record taken
out of it after the training has freed an entry that ``record_ready`` shows
in ``clk_core``. Records are dropped only while the FIFO is full, so this
pause and the level in cycle h, not the time to ``ready``, set the drops. The
parts of the pause are these.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the pause
     - ``clk_hram`` cycles
   * - Burst in flight in cycle h, at most a 64-record read that times out (153, 32 more cycles of wait and 64 cycles of fill)
     - 0 to 249
   * - Choice of the ring before ``retrain``
     - 4
   * - Retrain, from ``retrain`` to ``ready``, the unit testbench's limit
     - 5,592 to 6,700
   * - Choice of the ring before the next request
     - 4
   * - Request to the first ``write_take`` (CS#, three command clocks and the initial latency)
     - 16
   * - Freed entry through the two flops of the FIFO's read pointer and the ``record_ready`` flop, three ``clk_core`` cycles and up to one of phase
     - 8 to 10
   * - Pause
     - 5,624 to 6,983 (56.2 to 69.8 us)

The worst legal rate is 18.86 million records per second (75.5 MB/s), four
channels at two boundary records in 17 cycles and their extensions. In the
longest pause the record FIFO receives 1,317 records at that rate. The level
that the ring compares lags the FIFO by up to five ``clk_hram`` cycles (the
FIFO's write pointer flop in ``clk_core``, its two synchronizer flops and
its binary flop, and the ring's own level flop), in which at most 3 records
arrive at one record per ``clk_core`` cycle. A FIFO that the ring sees at the
hold level L in cycle h therefore holds at most L + 3 + 1,317 records at the
end of the pause, and no record is dropped while that is at most 2,048, that
is for L up to 728. The hold level is 720, which leaves 8 entries. The
drops of a retrain are then these.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Record rate
     - Received in 56.2 to 69.8 us
     - Held at most, FIFO low in cycle a (64)
     - Held at most, after a hold (723)
   * - Minimum segments, 10.0 million per second (40.0 MB/s)
     - 562 to 698
     - 762
     - 1,421
   * - 13.7 million per second (54.8 MB/s)
     - 770 to 957
     - 1,021
     - 1,680
   * - Worst legal rate, 18.86 million per second (75.5 MB/s)
     - 1,061 to 1,317
     - 1,381
     - 2,040

While the hold ends at the hold level, no retrain therefore drops a record
at a legal rate. While the ring keeps up with the records, the FIFO holds fewer than 64
in cycle a (a partial write burst and the records of one read burst), so a
single retrain is not held at all and its pause starts in cycle a. A record
FIFO of 1,024 entries, which the 4.2 us stall of the trace budget alone would
allow, drops up to 357 records in such a retrain and could hold no retrain
back, so the FIFO holds 2,048.

A hold that ends on fewer than 48 free slots instead starts the training
with the FIFO as full as the hold left it, and the pause then drops what the
FIFO cannot take, counted. The hold writes at most the 2,048 records of a
full FIFO, plus 1,779 that arrive in the longest hold below, less the 720
that it leaves, that is 3,107 records, into the ring. A retrain accepted with
at least 3,160 free slots (3,107 and the 48 of the hold's end, rounded up)
therefore always ends its hold at the level and drops nothing, while one
accepted on a ring that is within 3,160 slots of full can drop records that
the same traffic without a retrain would have dropped a little later or not
at all, if you free room meanwhile. That is 0.15% of the ring. On a full
ring the record FIFO fills and every record that finds it full is dropped
and counted, held retrain or not.

The hold is longest for a retrain that is accepted just after a training
ended with the FIFO at 2,040 records. The ring writes full bursts, one every
90 cycles (the controller's 84 cycles for 32 records and 6 of the ring's
choice and request), and each trace register command can delay the next
choice by its 2 cycles and the 4 of the settling count, which gives 96
cycles for 32 records when you poll at every burst. The FIFO then falls by at
least 33.3 - 18.86 = 14.5 million records per second, from 2,048 to 720 in
91.8 us. A read burst in flight in cycle a delays the first write by up to
249 cycles, so a hold lasts at most 94.3 us, and the whole retrain from the
acceptance to done or failed at most 94.3 + 69.8 = 164.1 us. The host polls
``HRAM_CAPTURE`` for 1 ms before it gives up (see the host procedures in the
interface specification), six times that time. A retrain after a full ring,
whose FIFO may hold 2,048 records in cycle a, is held as long, or ends its
hold at once on fewer than 48 free slots.

After a passed retrain the ring writes the backlog in full bursts at 35.6
million records per second (142.2 MB/s) against at most 18.86 million of new
records. A full write burst is served before a read, so a backlog of 1,381
records is written in about 82.7 us before the read engine starts. A single
retrain at the worst legal rate therefore gives no upload read for up to
69.8 + 82.7 us, and the first read takes 1.5 us more, so the upload FIFO
receives no record for up to 154 us. Every further retrain that is
accepted before the backlog of the one before is written keeps the upload
stopped, because the hold writes whole bursts only. Counted from the last
upload read before the first retrain, two such retrains stop the upload for
up to 309 us (69.8 us, a hold of 45.7 us, 69.8 us, a backlog of 2,040
records in 122.2 us and the first read), and each further one adds about
161 us, so the gap has no bound while you keep retraining without reading.
From a full upload FIFO of 1,024 records, which
lasts 102.4 us at 40 MB/s, the host waits about 52 us after a single retrain.
Nothing is lost in either case.

The write pointer also moves for longer than usual after capture stops. The
record FIFO can hold 2,040 records after a retrain, which take 57.4 us to
write, and a retrain that is still held or running adds up to 164.1 us. A test
that stops capture and then compares the whole ring therefore polls
``HRAM_CAPTURE`` until done or failed, and then reads
``TRACE_WRITE_POINTER`` until two reads 10 us apart give the same value.
While records remain, the ring writer completes a burst at least every 3.4
us (the 256-cycle wait of a partial burst and its write of at most 84
cycles), so two equal reads 10 us apart mean that the record FIFO is empty.

Retrain model
^^^^^^^^^^^^^

The trace model of the protocols chapter carries the training, the retrain
and its hold, and its properties, results and omissions are given there with
the other trace model results. The model found in its own host that a host
that takes a refused retrain for a ring reset forgets the timestamp
extension it holds, so the procedure tells the two apart by ``ring_reset``.
It also shows, with the retrain-wanted flag switched off, a ring writer
that refills the room that the host freed after a refusal, so that the next
retrain is refused again.

The following had to be decided.

* The pattern lies beyond the write position, so the ring keeps its size and
  no record is ever overwritten. A retrain on a nearly full ring is refused
  with the error response rather than held until room appears, because the
  host might wait for the retrain before it frees the ring. For the same
  reason a hold ends on a full ring instead of waiting for room.
* The ring, not the host, spaces the retrains. Release 1.4 asked the host to
  wait 80 us or 1,088 records after the previous training, which a driver
  that resends a write, or that does not know the rule, breaks. The hold
  costs the ring a level comparison and a flag, and makes every accepted
  retrain lossless while the ring has 3,160 free slots.
* The hold level is compared with the level that the ring already
  registers for its burst choice, and the lag of that level is part of the
  derivation above, so no second crossing of the FIFO level is needed.
* The training starts only after the burst in flight, so no burst is cut
  and no returned record is dropped.
* A failed training stops the upload instead of resuming at the old
  setting, because the failure says that the old setting can no longer be
  trusted and a wrong upload would break the order of the records the host
  receives. Writes do not use the read capture, so they go on. The record
  FIFO is then emptied into the ring, which a held retrain after a failure
  needs, and a failure drops no record until the ring is full.
* Done and failed read 0 from the cycle that accepts the command, before
  its answer, so the answer already shows the training as running. The count
  that the write carries makes a resent write harmless, because the first
  copy's retrain is held, running or has moved the count on.
* A retrain refused for room sets the retrain-wanted flag, which keeps 16
  slots free, because at a record rate above the upload rate the ring writer
  refills any freed room long before the next write arrives.
* A command during a held or running training is ignored, not queued, so a
  retrain never runs longer than one hold and one training.
* An ``HRAM_RETRAIN`` is not ignored while ``ring_reset`` is set. That rule
  would stop a resent write from starting a second training after a
  ``clk_hram`` reset, but with the hold such a training costs upload time
  only, never a record, and the rule would make a retrain that you want
  after a reset wait for your ``TRACE_STATUS_CLEAR``.

Output cell latency
^^^^^^^^^^^^^^^^^^^

CK, CK#, DQ and CS# leave through ``ODDRX1F`` cells, and the clock numbers
above count the clocks at the pins, which any latency of the cells shifts
together. The latency of the real cell is not known from any document read
for this project, so the controller is built to work with 0, 1 or 2 clocks
more than the cell model has. The signals that come from fabric flops are
placed for that whole range, each against the clock at which it matters.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Placement for 0 to 2 extra clocks
   * - DQ output enable
     - On 5 ns before the first byte at the model's latency and off 5 ns after the last byte at two extra clocks. In a read it is off by clock 5 at the latest, while the memory drives DQ only from clock 14.
   * - RWDS output enable
     - On from clock 11 at the model's latency (clock 9 at two extra), after the memory has released RWDS at the end of the command, and off 5 ns after the last data byte at two extra clocks, more than 20 ns before the memory drives RWDS again after the next CS# fall. It is never on in a read.
   * - Capture reset release
     - At the ``clk_hram`` edge where clock 9 rises at the model's latency and clock 7 at two extra. The memory holds RWDS low from at most 5.5 ns after the falling edge of clock 2 to at least 1 ns after the rising edge of clock 14, so the release comes at least 39 ns after RWDS has fallen and 51 ns before its first data edge. That leaves room for the 20 ns bound of the release crossing and for the delay of the RWDS clock path.
   * - RESET#
     - Falls 8 cycles after a domain reset ends, when CS# is again driven high by its cell.

``write_done`` and ``ready`` follow the controller's own chip select, so at
two extra clocks ``write_done`` comes one cycle before CS# rises at the pin.
The next transaction still waits for tRWR at the pins, because its CS# passes
the same cell. Reads take up to two cycles longer at two extra clocks, because
the data arrive later.

Simulation models
^^^^^^^^^^^^^^^^^

The unit testbench runs the controller with behavioural models of the cells
it instantiates. ``ODDRX1F``, ``DELAYG`` and ``DELAYF`` are new. They follow the
description of the generic X1 DDR output and of the input delay cell in the
ECP5 and ECP5-5G High-Speed I/O Interface technical note (High-Speed I/O
Interface Building Blocks, and its primitive descriptions). That note was not
read in full for this project, so each model keeps only the behaviour that the
controller relies on and stops on settings it does not model.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Model
     - Behaviour
   * - ``ODDRX1F``
     - Takes D0 and D1 on the rising SCLK edge, drives D0 while SCLK is high and D1 while it is low. RST clears the output at once. The plusarg ``+oddrx1f_extra_cycles=N`` (0 to 4, 0 by default) puts N more SCLK register stages ahead of the output in every instance. That is an assumed form of latency, because no document read for this project gives the cell's latency.
   * - ``DELAYG``
     - Delays every edge of A by DEL_VALUE steps of 25 ps *(assumed)*, without swallowing pulses. Only ``DEL_MODE`` USER_DEFINED and values 0 to 127 are modelled.
   * - ``DELAYF``
     - Delays every edge of A by the setting at that edge, in steps of 25 ps *(assumed)*, which ``+delayf_step_ps=<real>`` changes in every instance, without swallowing pulses. LOADN low sets DEL_VALUE and the up direction and blocks moves. A falling edge of MOVE while LOADN is high steps once in the direction taken at the step before and takes DIRECTION (1 = less delay) for the next step, saturating at 0 and 127. CFLAG is high at 127 going up and at 0 going down. An unknown LOADN or MOVE, or an unknown DIRECTION at a step, stops the run. No document read for this project describes the cell, so all of this is assumed.
   * - ``DCCA``
     - The shell's model, a clock buffer with an enable taken while the clock is low. An instance whose path contains ``rwds_buffer`` delays its output by ``+rwds_insertion_ns=<real>`` (0 by default), which stands for the insertion G of the primary clock network. The shell's other ``DCCA`` instances have no delay.

``tb/unit/hram/run.sh`` lints the controller and runs ``hram_tb`` against the
HyperRAM device model at 0, 1 and 2 extra cycles of ``ODDRX1F`` latency, each
at tCKDS 1.0, 3.0 and 5.5 ns and with tCKDS drifting between 1 and 5.5 ns at
2 ns/us. Verilator runs each case with 64 and with 100 RWDS delay steps (the
second stands for the routed clock-path offset, which the simulation does not
have) and Icarus with 64. Every run trains the capture after each reset and
requires exactly 134 transactions from the release to ``ready`` (CR0, the
pattern, 128 sweep reads and 4 verify reads), ``HRAM_CAPTURE`` showing done
with the trained setting at the centre of the reported run and a training
count of 1, and the pattern in slots 0 to 7 when the bench reads them.

Every run also retrains. The bench fills slots around a pattern area P (P of
8, of 2^SlotBits - 8 and of a slot in the middle) with records, raises
``retrain`` with P, and requires exactly 133 transactions to ``ready``, at
most 6,700 cycles, the pattern in slots P to P + 7, every other record
unchanged, bits 30 and 31 of ``capture_status`` clear from the cycle after
``retrain`` to the end, and the training count one higher at the end. A
``retrain`` while a burst runs must be ignored. Between two trainings the
bench moves the read data eye of the HyperRAM model (its eye shift) by
0.5 ns and by 1.0 ns, each way. The trained setting must then move by the
shift divided by the delay step, within 6 steps, and down for a later eye,
and every burst after the retrain must read back correctly, while a burst
after the move and before the retrain may fail. With the alternate shift of
the model set so that the first and the last passing setting of the clean
training meet the window on alternate reads only, those two settings must
fail, the run must shrink by 4 steps at each end and the setting must stay.
With one of the four reads at the last passing setting of a clean run whose
last - first is a multiple of 8 corrupted by the bench, that setting must
fail, the run must shrink by 4 steps at that end only and the setting must
move down by exactly 4 steps. With the first of the four reads at the setting after the
clean run passing and the other three corrupted by the bench, that setting
must fail. A run that forces every read of a training to fail must show
failed with first and last 127, no-edge 0 and the setting of the training
before, raise ``ready`` again with write requests taken and read requests
refused, and pass at the next retrain. A run that fails
only the verify reads must show failed with the first and last of its own
sweep and the setting of the training before.
Domain resets fall in the pattern write, the sweep, the move to the centre
and the verify reads of a retrain, and each must be followed by a first
training as after any reset. Every run checks bursts of 1, 32 and 64 records at
the first and last slots, the back-to-back rates against 140 MB/s, a read
without RWDS edges, and domain resets in mid-read and mid-write, each followed
by a request in the first cycle after the release, which must be ignored. The
resets fall on a word boundary while CK is low, where the device model has
nothing to report. The testbench also fails a run in which RWDS is not driven
at a data edge of a write (the pull-down would hide it), the capture reset
changes within 10 ns after or 20 ns before an RWDS clock edge, RESET# falls
while CS# is held only by its pull-up, or ``write_done`` is not one cycle
after chip select at the cell input, a ring-facing output pulses before
``ready`` first rises after a reset, or LOADN or MOVE changes while the
capture side is out of reset. A run with ``+corrupt_read`` and a run with 3
extra cycles must fail.

Window capture
~~~~~~~~~~~~~~

The window buffer holds 2,048 entries, each the eight samples and eight
markers that the selected channel gives at the subsystem ports in one core
cycle. ``window_capture`` sits inside ``shell_registers``, which decodes its
registers and passes it the channel, the start-on-event bit and the
pre-trigger depth P from ``WINDOW_CONTROL``. A write to ``WINDOW_CONTROL`` or
``WINDOW_COMMAND`` takes effect in the core cycle in which the shell
acknowledges it on the core bus.

You set ``WINDOW_CONTROL`` and then write 1 to ``WINDOW_COMMAND`` to arm the
capture. If that write takes effect in cycle a, every core cycle from a + 1
on writes one entry, circularly. The window starts in cycle s, which is the
first cycle after a in which the selected channel gives a boundary event
(when start on event is set) or the cycle in which a write of 2 to
``WINDOW_COMMAND`` takes effect, whichever comes first. The window is the
entries of cycles s - P to L = s + 2047 - P, so P entries come before the
start cycle and 2,048 - P from it on. Capture stops after the entry of cycle
L. Entries of cycle a and earlier are not written by this capture and are
undefined, which happens when the start comes P or fewer cycles after the
arm.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bit
     - Status
     - Shown in ``WINDOW_STATUS``
   * - 0
     - Armed
     - From cycle a + 1 to cycle L
   * - 1
     - Started
     - From cycle s + 1 until the next arm takes effect
   * - 2
     - Done
     - From cycle L + 2 until the next arm takes effect

A write of 1 while the capture is armed or done arms it again from the
cycle in which the write takes effect. The capture in progress or the
finished window is given up, and started and done are clear from the
following cycle. A write of 2 while the capture is not armed, or after the
window has started, is ignored, and so is any value other than 1 and 2.
Write ``WINDOW_CONTROL`` only while the capture is idle or done. A write
while it is armed changes the channel and the start-on-event bit from the
cycle in which it takes effect, and the depth counts as it stands in the
start cycle. A reset of the core domain clears
``WINDOW_CONTROL`` and the status and leaves the buffer contents undefined.

Window word w is word w mod 5 of window entry w div 5, in the format of the
window buffer, with entry 0 the oldest of the window. Word w is read at
register address ``0x810000 + w`` or by a window read frame at address w. A
read before the window is done gets the error response, and so does an
address at or above 10,240 and every write to a window word. A window read
is answered four core cycles after the shell takes the request, because the
division by five, the block RAM read and the word select are pipelined.

The buffer is a ``sram_2p`` of 2,048 x 136 bits in 16 DP16KD (2,048 x 9
each). Entries are written one cycle after their core cycle, through a
register behind the channel select. Port B reads only while the capture is
done, when port A writes nothing, so the two ports never meet on one
address and the ``no_rw_check`` attribute of ``sram_2p`` holds.
