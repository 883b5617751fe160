holm-awg specification
======================

The holm-awg subsystem plays arbitrary waveforms on four channels. Each
channel steps through a sequence table whose entries name segments of its
waveform memory, splices the segments into one unbroken stream of four
samples per 40 MHz core cycle (160 MS/s) and interpolates that stream by two
to eight samples per cycle (320 MS/s). Segments start on a word boundary and
can be any length from 64 to 16,384 samples, so a splice can fall in any of
the four lanes of a word. Triggers from four pins or from software jump
between entries with a fixed latency.

The subsystem RTL (``rtl/core``) is written for silicon. Every SRAM, clock
gate and clock divider in it is instantiated through a technology wrapper,
and the FPGA shell (``rtl/fpga``) maps those wrappers to block RAM and clock
enables on an LFE5U-85F-8BG756. The shell adds the clocks, the bridge to a
dual 14-bit DAC board over 19 LVDS pairs, the HyperRAM trace store and the
USB host port. The ports and registers are given in the interface
specification. This document gives the data formats, the playback rules and
the figures that verification needs.

Data formats
------------

Waveform word
~~~~~~~~~~~~~

A waveform word holds four consecutive samples and eight check bits. Sample 0
is the earliest and takes lane 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - Sample 0
   * - 31:16
     - Sample 1
   * - 47:32
     - Sample 2
   * - 63:48
     - Sample 3
   * - 71:64
     - Check bits 7 to 0

A stored sample is a 16-bit two's complement value whose bit 0 is the marker
of that sample. The channel clears bit 0 before the interpolator, so the
filter sees a 16-bit value with a zero LSB and the marker travels beside it.
The 15 remaining bits still exceed the 14 bits of the DAC. A waveform file
for this device therefore carries one marker bit per sample in the sample
word itself.

SECDED code
~~~~~~~~~~~

Waveform words, sequence table entries and history words use one (72,64)
Hsiao code. Check bit *j* is the even parity of the data bits whose
check-matrix column has row *j* set, and check bit *j* itself has the unit
column with only row *j* set. The data columns have odd weight: data bits 0
to 55 take the 56 weight-3 columns, and data bits 56 to 63 take the first
eight weight-5 columns, each group in lexicographic order of the set rows
(row 0 first). The first columns are therefore ``0x07``, ``0x0b``, ``0x13``
and the last is ``0x67``. The matrix is built once in the model
(``model/awg/secded.py``) and written into the RTL package ``secded_pkg`` by
``scripts/gen_secded.py``.

The decoder forms the syndrome as the received check bits XOR the check
bits recomputed from the received data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - Zero
     - No error
   * - Equal to a data or check column
     - Single error, the data bit is corrected and counted
   * - Any other value
     - Uncorrectable, the data bits pass as read and the double-error flag is set

Sequence table entry
~~~~~~~~~~~~~~~~~~~~

An entry is one 64-bit payload protected by the same code. The table holds
280 entries, so the entry index is 9 bits wide in every field and register,
and entries 0 to 279 can be named anywhere an index is allowed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - The entry can be played
   * - 2:1
     - ``mode_0``
     - Action on trigger condition 0 (0 none, 1 jump, 2 branch at end, 3 reserved)
   * - 4:3
     - ``mode_1``
     - Action on trigger condition 1, coded as ``mode_0``
   * - 16:5
     - ``start_word``
     - First waveform word of the segment
   * - 30:17
     - ``length_minus_one``
     - Segment length in samples minus one (63 to 16,383)
   * - 42:31
     - ``passes``
     - Number of passes (1 to 4,095), or 0 to repeat until a trigger or STOP
   * - 51:43
     - ``successor``
     - Entry after the last pass, or 511 to end the sequence
   * - 60:52
     - ``jump_target``
     - Entry started by a trigger
   * - 63:61
     - reserved
     - Must be 0

Both trigger conditions share the jump target, so the two modes decide only
when the target starts. The segment occupies words
``start_word`` to ``start_word + ceil(length / 4) - 1``, and the last word
holds 1 to 4 valid samples. Samples beyond the length in the last word are
never played.

Trace records
~~~~~~~~~~~~~

Trace records are 32 bits wide. A boundary record is written for every
boundary of every channel, and a triggered boundary or an ECC result rides in
that record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Boundary record
     - Extension record
   * - 31
     - 0
     - 1
   * - 30:29
     - Channel
     - Channel
   * - 28:26
     - Event code
     - Upper timestamp bits 40:12
   * - 25:17
     - Entry that starts, the entry that ended for codes 5 and 7, or the entry with the error for code 6
     -
   * - 16:15
     - Splice offset, the lane of the new segment's first sample
     -
   * - 14:13
     - ECC flags, bit 13 corrected error, bit 14 uncorrectable error
     -
   * - 12
     - Trigger condition of a start, jump or branch, 0 for other codes
     -
   * - 11:0
     - Timestamp bits 11:0
     -

The timestamp counts core cycles from the start of trace capture, and a
boundary is dated by the cycle in which the word holding the new segment's
first sample leaves the funnel. The ECC flags report the errors found in the
words played by the pass that the boundary closes. An extension record
carries timestamp bits 40:12 and is written before a channel's next boundary
record whenever those bits have changed since that channel's last stored
record. An extension is also forced before a channel's next stored record
after any dropped record, after a HyperRAM reset and at trace start, and the
request stays pending until the extension itself has been stored. A dropped record of any channel forces an extension on every
channel, and a boundary record whose forced extension was dropped is dropped
too. A host therefore never dates a stored record from a stale upper value.
Records of several channels in one cycle are stored in channel order.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
   * - 0
     - Start, entry 0 begins after an armed trigger
   * - 1
     - Loop, the same entry begins another pass
   * - 2
     - Successor, the last pass ended
   * - 3
     - Jump, a trigger cut the current entry
   * - 4
     - Branch, a branch-at-end trigger took effect at the end of the pass
   * - 5
     - End, the successor was 511
   * - 6
     - Table error, the next entry has an uncorrectable error
   * - 7
     - Stop, the host stopped playback

Host frames
~~~~~~~~~~~

The host port exchanges byte frames with the USB FIFO bridge. Multi-byte
fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request frame
     - Response frame
   * - 0
     - Sync, ``0xA5``
     - Sync, ``0xA5``
   * - 1
     - Opcode
     - Opcode with bit 7 set
   * - 2
     - Tag, echoed in the response
     - Tag
   * - 3
     - Length in 32-bit words, 0 meaning 256
     - Status, 0 for success
   * - 4 to 6
     - Word address
     - Length in 32-bit words of the payload that follows, 0 meaning none
   * - 7 onwards
     - Payload of a write, then CRC
     - Payload, then CRC

The CRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final XOR) over every byte after the sync byte
and before the CRC, sent low byte first. Note that the response length field
is one byte at offset 4 and the payload starts at offset 5.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
   * - ``0x01``
     - Register write, Length words to consecutive addresses
   * - ``0x02``
     - Register read, Length words from consecutive addresses
   * - ``0x03``
     - Trace read, up to Length records from the ring
   * - ``0x04``
     - Window read, Length words from window buffer word Address

A status of 1 means that at least one access of the burst got an error
response, and read data of such an access is 0. A trace read is answered
with status 0 and the records that the upload FIFO holds, up to Length and
at most 255, possibly none, and a window read makes one register read per word at
``0x810000 + Address``. Status 2 is not sent by this build. A read of 256 words is answered with a length
byte of 0 followed by 256 words, and a write is answered with a length byte
of 0 and no payload.

The parser hunts for the sync byte. After a frame with a bad CRC, an opcode outside 1 to 4 or an inter-byte gap of more than 65,536 ``clk_usb`` cycles, it drops
the frame without a response, counts it and hunts again from the next byte.
A host that gets no response within 10 ms sends the frame again, so register
writes must be idempotent at the application level.

DAC lanes
~~~~~~~~~

Each DAC takes four 14-bit samples in every 80 MHz word, on eight data lanes
of seven bits, a marker lane and, for one DAC, the forwarded clock lane. The
14-bit sample is bits 15:2 of the interpolator output, in two's complement.
Within a word, sample 0 is the earliest. Each lane sends bit D0 of its
ODDR71B first.

.. list-table::
   :header-rows: 1

   * - Lane
     - D0 to D6
   * - Data 2s (s = 0 to 3)
     - Sample s bits 13 to 7
   * - Data 2s + 1
     - Sample s bits 6 to 0
   * - Marker
     - Markers of samples 0 to 3, then 0, 0, 0
   * - Forwarded clock
     - 1, 1, 0, 0, 0, 1, 1

A core cycle gives eight interpolator outputs per channel. Outputs 0 to 3
leave in the first word clock cycle of the core cycle and outputs 4 to 7 in
the second. The test-pattern mode replaces the samples of both DACs, as
given in the interface specification.

Window buffer
~~~~~~~~~~~~~

The window buffer holds 2,048 entries of one channel's eight output samples
and their eight markers (16K samples). A window read returns five 32-bit
words per entry: words 0 to 3 hold samples 2k (bits 15:0) and 2k + 1
(bits 31:16), and word 4 holds the markers in bits 7:0 with sample 0 in
bit 0.

Playback
--------

Words and cycles
~~~~~~~~~~~~~~~~

The funnel delivers one word of four samples per core cycle, and W[n] is the
word that leaves the funnel in cycle n. Before a channel starts and after its
sequence ends, every lane carries the idle sample, the channel's
``IDLE_VALUE`` register with bit 0 cleared. Between those points the stream
is the concatenation of the segment passes in play order, packed into lanes
with no gap. The splice offset of a boundary is the lane that holds the new
segment's first sample.

The sequence always starts at entry 0. After each pass the next entry is
chosen as follows.

.. list-table::
   :header-rows: 1

   * - Condition at the end of a pass
     - Next entry
     - Trace event
   * - A branch-at-end trigger counted for this pass
     - Jump target
     - Branch
   * - ``passes`` is 0, or passes remain
     - The same entry
     - Loop
   * - Last pass, ``successor`` below 511
     - Successor
     - Successor
   * - Last pass, ``successor`` is 511
     - Idle from the next sample on
     - End

A jump or branch target starts its first pass, and so does a successor.

Triggers
~~~~~~~~

Each channel has two trigger conditions, 0 and 1. Condition 0 takes its
source from the channel's ``TRIGGER`` register and condition 1 from
``TRIGGER_1``, and each register also holds its condition's holdoff. The pin
conditioning (edge select and glitch filter) is shared by the channels and
the conditions. A conditioned trigger of a condition is *taken* in a core
cycle t. The two conditions of a channel share one holdoff window: a pulse
of condition k is ignored when it comes fewer than holdoff k cycles (at
least 16) after the last cycle in which the channel took a trigger of either
condition, whatever the effect of that trigger was. Both conditions can be
taken in the same cycle, and that cycle then starts the window once. Any two
cycles in which a channel takes a trigger are therefore at least 16 cycles
apart.

The trigger cut delay D is 4 cycles for both conditions. A trigger taken in
cycle t acts at word t + D, and the entry that owns lane 3 of W[t + D - 1]
decides what happens, through its ``mode_0`` for condition 0 and its
``mode_1`` for condition 1.

.. list-table::
   :header-rows: 1

   * - State or mode of that entry
     - Effect
   * - Channel armed, not started
     - W[t + D] starts entry 0 at lane 0, for a trigger of either condition
   * - Jump mode
     - W[t + D] starts the jump target at lane 0, and the rest of the current pass is not played
   * - Branch-at-end mode
     - The current pass ends into the jump target instead of its normal next entry
   * - No trigger mode, or the channel idle
     - None

The latency from a taken trigger to the first target sample at the funnel is
therefore exactly D cycles in jump mode and at the armed start, for every
lane offset, every channel and both conditions. A branch-at-end trigger
counts for a pass if it is taken no later than cycle e - D, where W[e] holds
the first sample after that pass. A later trigger acts on the entry that
owns lane 3 of W[t + D - 1], in that entry's own mode, which is the next pass
of the same entry or the entry that follows. This rule also covers a pass
that has just begun: a trigger taken one cycle after a natural boundary acts
on the new entry. When a jump cut falls exactly where a pass ends, one jump
record is written and no loop or successor record.

When both conditions are taken in one cycle, or a trigger comes while a
branch is already counted for the pass, the outcome follows from the modes
of the deciding entry by the rules below. The first row that matches
applies. A jump wins over a branch because it cuts the pass at W[t + D],
while a branch waits for the end of the pass. Bit 12 of the start, jump or
branch record names the condition that caused it.

.. list-table::
   :header-rows: 1

   * - Triggers taken at the decision
     - Outcome
     - Condition in the record
   * - Either or both, channel armed
     - Start
     - 0 when condition 0 is taken, else 1
   * - Either or both, and a taken condition's mode is jump
     - Jump, and a branch counted for the pass is dropped with the pass
     - The lowest taken condition in jump mode
   * - Either or both, and a branch is already counted for the pass
     - None, the counted branch stands
     - The condition of the counted branch, in the branch record
   * - Either or both, and a taken condition's mode is branch at end
     - The branch is counted, or taken at once in the boundary's own decision cycle
     - The lowest taken condition in branch-at-end mode
   * - Any other
     - None
     -

The same rules hold in the boundary's own decision cycle e - D, the last
cycle in which a branch still counts. There a jump on one condition and a
branch on the other give a jump at W[e], so the samples of the ending pass
that W[e] would have carried are not played, and the target starts at
lane 0. A branch alone in that cycle lets the pass finish and starts the
target at the pass's own splice offset. When that offset is 0 the two give
the same samples, and only the record tells them apart.

A branch taken into an entry J makes J the next entry, so a trigger that
arrives once J has started must reach J's own jump target with the same
latency D. The shared holdoff window guarantees that such a trigger is at
least 16 cycles after the branch trigger, whichever conditions the two
triggers belong to.

Errors
~~~~~~

A single-bit error in a played waveform or history word is corrected and
counted. An uncorrectable waveform or history word passes its data bits as
read, sets the channel's error status and is flagged in the ECC bits of the
trace record for its pass. The counters and flags count each played word
once, whichever path decoded it, and a word counts as played when any of its
samples is played.

A single-bit error in a table entry is corrected. The played-word counters
and the ECC flags count waveform and history words only. If the entry
that a boundary or trigger would start has an uncorrectable error, the
channel plays the idle sample from that point, records a table-error event
naming that entry and sets its error status.

The error injection register flips one or two chosen codeword bits in the
next waveform or table write, after the check bits are computed.

Commit and run
~~~~~~~~~~~~~~

COMMIT reads the whole table, checks it and copies the first four codewords
of each valid entry's segment, as stored, into the history SRAM. It fails,
with the first failing entry and reason in ``COMMIT_RESULT``, when any of
these holds:

* Entry 0 is not valid, or has an uncorrectable error.
* A valid entry has a length below 64 or above 16,384 samples, or a
  segment that does not end inside the 4,096-word memory.
* A valid entry has a non-zero reserved field, or ``mode_0`` or ``mode_1``
  of 3.
* A valid entry names a successor (other than 511) or, with a trigger mode
  set, a jump target that is not below the table depth or names an entry
  that is not valid.

.. list-table::
   :header-rows: 1

   * - Reason
     - Failure
   * - 0
     - None, COMMIT passed
   * - 1
     - Entry 0 is not valid
   * - 2
     - Length below 64 or above 16,384 samples
   * - 3
     - Segment does not end inside the waveform memory
   * - 4
     - Successor or jump target not below the table depth
   * - 5
     - Successor or jump target names an entry that is not valid
   * - 6
     - Non-zero reserved field, or ``mode_0`` or ``mode_1`` of 3
   * - 7
     - Entry 0 has an uncorrectable error

An entry with an uncorrectable error does not fail COMMIT, unless it is entry
0 (reason 7), and ends the sequence at playback as described above. A
reference to such an entry passes. Entries are checked in index order, and
within an entry the checks run in the order length, memory range, reserved
fields, successor and jump target, each index being checked for range before
validity. The first failure is reported.

The table depth is 280. A successor from 280 to 510, or a jump target from
280 to 511 in an entry with a trigger mode, fails with reason 4 at the entry
that names it. The ``TABLE`` words of entries 280 and above are not mapped,
so a write to one gets the error response and writes nothing. Entries 256 to
279 are ordinary entries in every role, as jump targets, successors and
looping entries alike.

RUN arms a channel whose last COMMIT passed. RUN is refused while a COMMIT
runs, after a failed COMMIT, and while the memories have been written since
the last COMMIT started. Memory writes and COMMIT are refused while the
channel is armed or playing. A refused command or write sets the sticky
``REFUSED`` status bit and changes nothing else. The channel shows ``ARMED``
once entry 0's candidates and head buffers are loaded, and a trigger taken
before then is ignored. STOP returns the channel to idle from any state and
writes a stop record if it was playing.

Interpolator
------------

The interpolator doubles the rate with a 27-tap half-band filter. With the
input samples x[k] (bit 0 cleared) and the outputs y[j], the odd outputs are
delayed inputs and the even outputs use seven symmetric coefficient pairs.

.. math::

   y[2k+1] = x[k-6]

   y[2k] = \mathrm{sat}_{16}\left(\left\lfloor \frac{\sum_{r=0}^{6} C_r
   \left(x[k-r] + x[k-13+r]\right) + 2^{16}}{2^{17}} \right\rfloor\right)

The coefficients C_r are 18-bit signed integers, the filter taps scaled by
2^17 at an interpolation gain of two. C_0 to C_6 are 242, -919, 2473, -5548,
11425, -24327 and 82221, written by ``scripts/gen_halfband.py``. The sum is kept to full precision. The group
delay is 13 output samples, so y[2k + 13] equals x[k]. Output y[j] carries the
marker of input sample floor((j - 13) / 2), so each marker lands on the two
outputs of its own input sample. Input word n gives outputs y[8n] to
y[8n + 7], and the output word leaves the interpolator a fixed number of
cycles after its input word.

.. include:: spec_channel.rst

.. include:: spec_subsystem.rst

.. include:: spec_shell.rst

.. include:: spec_host.rst

.. include:: spec_protocols.rst

.. include:: spec_budgets.rst

.. include:: spec_trace.rst
