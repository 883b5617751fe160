Channel datapath
----------------

Each channel (``awg_channel``) decides every funnel word four cycles before
the word leaves the funnel. The decision is a select among four decoded
descriptors that the sequencer already holds, so no table read and no ECC
decoder sits in the loop that carries the lane offset and the pass position
from one word to the next. The words then flow through a fixed pipeline in
which the waveform SRAM is read and decoded, and the funnel merges the
unconsumed samples of the previous word with the new word and, at a
boundary, with the first word of the next segment.

Pipeline
~~~~~~~~

The table follows the word W[n] from its decision to the ``stream`` port.
Every word passes every stage, whatever its kind.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - n - 4
     - Decision
     - The trigger taken in this cycle is seen. The sequencer selects the next entry among the held descriptors, updates the pass position and the lane offset, and registers the word control, the waveform read and the event fields.
   * - n - 3
     - Read
     - The waveform SRAM gets the registered address and enable. The head word is taken from its head buffer into the pipeline.
   * - n - 2
     - Decode
     - The SECDED decoder corrects the SRAM output, and the decoded body word and its flags are registered.
   * - n - 1
     - Merge
     - The funnel merges the unconsumed samples, the body word and the head word into four lanes, collects the ECC flags of the pass and registers the result with its event.
   * - n
     - Output
     - ``stream`` shows W[n], and ``event_*``, ``corrected``, ``uncorrectable`` and ``table_error`` belong to it.

A taken trigger therefore reaches the funnel output after exactly D = 4
cycles. A jump cut or the armed start puts word 0 of the target, already
decoded in its head buffer, into all four lanes of W[t + 4], and word 1 is
addressed in cycle t + 2 for W[t + 5]. The path is the same at every lane
offset and in every channel, because no stage waits on data.

Head words
~~~~~~~~~~

H is the number of words of a new segment that the funnel takes from a head
buffer before the waveform SRAM delivers the rest. The reader issues at most
one read per output word, in the read stage of that word. Within a pass
every output word needs exactly one new body word. The boundary word needs
the last word of the ending segment (the tail word) whenever the tail has
more samples than the offset left in the unconsumed register, and in the
same merge it needs word 0 of the next segment. The tail word uses the read
of the boundary word, so word 0 must come from a head buffer, and word 1 is
read in the slot of the following word. H is therefore 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Head words per candidate (H)
     - 1
   * - Trigger cut delay (D)
     - 4 cycles
   * - First waveform word read for a new segment
     - ``start_word + 1``
   * - History words per entry written by COMMIT
     - 4, of which the channel reads word 0

A 65-sample loop at lane 0 shows why one head word is enough. The segment
has 17 words and plays in 16.25 cycles, but the reader fetches only words 1
to 16, so it needs 16 reads in at least 16 output words and never falls
behind. Words 1 to 3 of each history entry stay spare, so H can grow to 4 if
a later pipeline needs more decision cycles.

Funnel
~~~~~~

The funnel keeps the lane offset of the current segment and the last word
that it took. For an output lane *l* of a word inside a pass, the sample
comes from the body word at lane (*l* - offset) mod 4 when *l* is at least
the offset, and from the held word at the same lane otherwise. A boundary
word with a tail of *r* samples (0 to 3) fills lanes 0 to *r* - 1 this way
and lanes *r* to 3 from the head word, rotated by *r*. The new offset is
*r*, and the head word becomes the held word. A cut, the armed start and a
STOP use *r* = 0. Lanes that follow the end of a sequence, a table error or
a STOP carry the idle sample.

Decision
~~~~~~~~

The sequencer counts the whole words left in the pass and keeps the residue
(the samples of the pass in its last word) and a flag that the next word is
the boundary word. At the boundary it chooses by the rules of the playback
section. Note that a jump has priority over a boundary that falls in the
same word, so a cut at the end of a pass writes one jump record only.

Each condition's trigger bit is matched against its own mode of the current
entry, and the matches of the two conditions are merged into one jump hit
and one branch hit before the select, so the second condition adds no stage
to the decision. The sequencer also picks the condition that the record will
name, by the priority table of the playback section, and keeps the condition
of a counted branch in a flag beside the pending-branch flag until the
branch takes effect.

.. list-table::
   :header-rows: 1

   * - Event at the decision
     - New entry taken from
     - Descriptors after it
   * - Armed start
     - Successor slot (entry 0)
     - Successor's target moves to the current target
   * - Successor, or a branch counted earlier in the pass
     - Successor slot
     - Successor's target moves to the current target
   * - Loop
     - Current
     - Unchanged, the sequential head is reloaded for the last pass
   * - Jump, or a branch trigger in the boundary's own decision cycle
     - Current target slot
     - All reloaded
   * - Branch trigger before the boundary
     - None yet
     - The current target is copied into the successor slot and its head into the sequential head, and the successor's target (K) is reloaded

The branch-at-end deadline follows from the decision cycle. The boundary
word W[e] is decided in cycle e - 4, so a branch trigger taken in cycle
e - D or earlier is seen by that decision and counts for the pass. A trigger
taken in e - D itself selects the current target directly. A trigger taken
later is seen by the decisions of the next pass.

Read-ahead
~~~~~~~~~~

The sequencer holds four descriptors and three head buffers, each with a
valid bit.

.. list-table::
   :header-rows: 1

   * - Slot
     - Holds
   * - Current
     - The entry that owns the words being decided
   * - Successor
     - The current entry's successor, or J once a branch has counted
   * - Current target
     - The current entry's jump target
   * - Successor target
     - The successor's jump target
   * - Sequential head
     - Word 0 of the current entry while passes remain, else of the successor
   * - Current target head
     - Word 0 of the current target
   * - Successor target head
     - Word 0 of the successor target

Every decision that changes the entry, the pass or the pending branch drops
the reads in flight and marks the affected slots invalid. A refill engine
then issues one table read at a time in the order successor, current target,
successor target, and up to two history reads per cycle (one on each port)
in the order sequential head, current target head, successor target head.
A slot is valid three cycles after its read is issued. The successor target
waits for the successor, so the worst case, a jump that empties every slot,
is complete in the tenth cycle after the decision.

.. list-table::
   :header-rows: 1

   * - Cycle after the decision
     - Table port
     - History ports
   * - 1
     - Read successor
     - Read sequential head and current target head
   * - 4
     - Successor valid, read current target
     - Both heads valid, read successor target head
   * - 7
     - Current target valid, read successor target
     - Successor target head valid
   * - 10
     - Successor target valid
     -

Sixteen cycles are enough because every pass is at least 16 words long and
every taken trigger is at least 16 cycles after the previous one, of either
condition, because the two conditions share one holdoff window. The
refill after a natural boundary needs nothing for a trigger in the very next
cycle, because the successor's target and its head have moved into the
current target slots. A jump one cycle after a natural boundary restarts the
refill, and the next trigger and the next boundary are then at least 16
cycles away. For a branch counted at cycle t1, the load of K starts at t1 + 1.
If the boundary comes before K is loaded, the move leaves the current target
invalid and the refill after the boundary loads it, which ends no later than
t1 + 10. A second trigger that could reach K is taken at t1 + 16 or later.

After RUN the current slot holds a stand-in entry in its last pass whose
successor is entry 0, so arming is the same refill. ``armed`` rises when
entry 0, its jump target and both of their head words are valid, eight
cycles after the RUN cycle when entry 0 has a trigger mode and five cycles
after it otherwise. Entry 0's own
successor and target are read after the start, within the 16 cycles that
pass before its first boundary or the next trigger.

Errors and events
~~~~~~~~~~~~~~~~~

The ECC flags of a pass collect the body words and the head word that the
pass plays, the tail word included, and go into the event of the boundary
that closes the pass. A word is counted in the cycle in which its first
played sample leaves the funnel. The boundary word can carry two words with
errors, a tail word and a head word, while ``corrected`` and
``uncorrectable`` give one pulse per cycle. The second pulse then waits in
an 8-bit backlog counter and leaves in a later cycle, so the totals match
but a pulse can follow its word by a few cycles. A backlog that reaches 255
saturates.

A table read with an uncorrectable error marks its slot. Selecting a marked
slot ends the sequence with a table-error event that names that entry, and
the lanes from the new segment's first sample on carry the idle sample.
A corrected table read is not counted on any port.

Commands
~~~~~~~~

Commands and memory writes are acted on in ``reg_phase`` cycles only.

.. list-table::
   :header-rows: 1

   * - Request
     - Accepted when
     - Effect
   * - COMMIT
     - Not committing, arming, armed or playing
     - Clears ``written_since_commit`` and starts the sequence below
   * - RUN
     - Last COMMIT passed, nothing written since it started, not committing, arming, armed or playing
     - Starts arming
   * - STOP
     - Always
     - Cuts like a trigger, so W[s + 4] is idle and carries the stop record when the channel was playing, and when the sequence ends before W[s + 4], the end record is written and no stop record. A COMMIT in progress ends with neither pass nor fail.
   * - Memory write
     - Not arming, armed or playing
     - Writes the encoded word with ``memory_flip`` applied, and sets ``written_since_commit``

``playing`` stays high until the last word of the sequence has left the
funnel, so a write can never meet a waveform read of the pipeline. A write
that arrives while COMMIT runs is accepted and holds COMMIT for that cycle,
and RUN is then refused because the memories were written after the COMMIT
started.

COMMIT sequence
~~~~~~~~~~~~~~~

COMMIT first scans the table, one read per cycle, and records which entries
a reference may name (valid or uncorrectable). It then reads each entry
again, checks it in the order of the specification using that record, and
copies the four waveform codewords of a good valid entry into the history
SRAM, a read and a write per cycle. A failure stops the sequence at the
failing entry, and a failure of entry 0 is reported when the scan ends.
With V good valid entries and a table depth T, ``committing`` stays high for
the number of cycles below when COMMIT passes. It rises in the cycle after
the command.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Scan
     - T + 1
   * - Check, three per entry
     - 3T
   * - Copy, five per good valid entry
     - 5V
   * - Total
     - 4T + 1 + 5V, at most 2,521 for T = 280

A failure of entry 0 keeps ``committing`` high for T + 1 = 281 cycles. At
40 MHz the longest COMMIT takes 63.0 µs. During it every register read is
answered, a COMMIT or RUN is refused, STOP ends it with neither pass nor
fail, and a memory write is accepted as the command table says.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - DP16KD mode
     - Blocks
   * - Waveform SRAM
     - 4,096 x 72
     - 9-bit write port, 18-bit read port
     - 16
   * - Sequence table
     - 512 x 72, entries 0 to 279 used
     - 512 x 36, pseudo dual port
     - 2
   * - History SRAM
     - 2,048 x 72
     - 2,048 x 9, true dual port
     - 8
   * - Channel
     -
     -
     - 26

The history SRAM reaches 8 blocks only when the FPGA version of ``sram_2p``
lets Yosys ignore read-write collisions between its ports (the
``no_rw_check`` memory attribute). The channel never reads the history SRAM
while COMMIT writes it. Without the attribute Yosys keeps a second copy of
the array and the channel needs 34 blocks.
