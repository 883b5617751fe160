Splice check
============

The splice check plays a sequence file on the prototype and compares what
comes back with the bit-exact model. It loads and commits the file as the
``load`` command does, plays it in one or more runs, drains the trace ring
after each run and runs the model on the triggers that the trace shows were
taken. Every trace event and record of a run is compared with the model, and
window captures started on boundary events compare the output samples around
the splices, sample for sample. A boundary passes only when the model shows
that its samples would have told a wrong splice from the right one (see
Observable boundaries). The check plans further runs until every goal of
Coverage and repeated runs is met or cannot be reached. It reports one line
per compared boundary and ends with a summary line and an exit status.

On a board the trigger pins are driven by other equipment at times that no
program schedules, and the cycle of a register write is not observable. The
check therefore takes every time it needs from the trace itself. It is the
module ``holm_awg.check`` of the host library and the ``check`` command of
the bench program, and it runs on either transport of the host guide (Host
library and bench program, Transports).

Cycles in this document are trace timestamps of the run in question, which
are also the model's cycles (see Time origin). Output word n is the model's
interpolator output of funnel word W[n], the eight outputs y[8n] to
y[8n + 7] with their markers, as the bit-exact model's stream file gives them.

A run
-----

Each run takes the steps below. The first run is preceded by the load, and
every run by the plan of its windows (see Coverage and repeated runs).

1. Set the ``CHANNEL_ENABLE`` bits of the played channels (bits are never
   cleared). Before the first run only, write the sequence file and COMMIT
   every channel it describes, as the host guide gives (Sequence files).
2. Issue ``SYNC_STOP`` to all four channels and read ``STATUS`` of each until
   it shows neither armed nor playing. Every described channel must show
   ``COMMIT_PASSED``, or the run fails (see Lost records and time-outs).
3. Write 0 to ``TRACE_CONTROL``, read ``TRACE_WRITE_POINTER`` until two reads
   10 us apart give the same value (trace chapter, Read capture retrain), and
   bring the host's ring position to that value. Before the first run the
   records in between belong to an earlier capture, so the check skips them
   with a ``TRACE_READ_POINTER`` write. Before a later run the drain of the
   previous run has already reached it. The check then follows the trace ring
   procedure until ``ring_reset`` and the read time-out bit are clear and the
   capture is trained, and reads the four ``TRACE_DROPPED`` counters and the
   core cycle counter C3 (``CYCLE_LOW``, then ``CYCLE_HIGH``). Every run does
   this with a ``TraceReader`` of its own, made in this step with origin 0
   and the library's defaults.
4. Write 1 to ``TRACE_CONTROL``. The timestamp is 0 in the next core cycle.
5. When the plan has a start window, configure and arm it on the lead channel
   (see Window start). Issue ``SYNC_RUN`` to every played channel in one
   write. Then read ``STATUS`` and ``BOUNDARY_COUNT`` of the lead channel
   until ``STATUS`` shows armed or playing or the count reads 1 or more, for
   at most the play time, and start the software triggers when this wait
   ends (see Trigger sources).
6. Take the windows of the run's plan one after another (see Window start),
   reading each once it is done.
7. Once the play time has passed, issue ``SYNC_STOP`` to every played
   channel. When a window is being read at that time, the read is paused
   between two bursts for the stop. A window that has started is waited
   for and read. A window that is still armed and not started is abandoned
   with a write of 2 to ``WINDOW_COMMAND`` and a wait for done, because
   ``WINDOW_CONTROL`` may be written only while the capture is idle or done.
8. Read ``TRACE_CONTROL``, which must still read 1, write 0 to it, wait for
   the write pointer as in step 3 and drain the ring with the run's reader.
   Read ``TRACE_DROPPED`` again, then the core cycle counter C8 and
   ``STATUS`` of every described channel.
9. Reconstruct the triggers, run the model and make the comparisons.

Because each run makes its reader afresh with the library's defaults, the
drain of every run, not only the first, follows the drain rule of the host
guide (Special cases, Long captures). The reader retrains the read capture
before its first trace read, checks every batch of records with a retrain
before it acknowledges the batch, and reads a batch again when the check
finds the setting that it was read at too near an edge of the new eye. Capture
is off during the drain, so these retrains drop no record. The run's drain
line in the report gives the checks, the batches read again and the records
released without a check (see Report).

In the wait of step 5 the count is not used when the response to the
``SYNC_RUN`` was lost, because the channel clears it only when it arms and
it may still hold the count of the previous run. A channel that a pin has
already started, or even ended, ends the wait through its count. The
software triggers start only after the wait, so that their first write finds
the channels armed, and the schedule then stands in the same relation to
the channels' start in every run, whichever channel has the windows.

``SYNC_RUN`` is sent once, without the port's resend after a lost
response, because a channel that has already ended accepts a second RUN,
arms again and clears its ``BOUNDARY_COUNT``. When its response is lost, the
run goes on, and the trace shows whether the channel started. Every other
write of the check is resent as usual. A resent ``SYNC_TRIGGER`` is one
more trigger, which the trace shows like any other, and the remaining
writes are idempotent.

The stability wait of step 3 also keeps every played channel idle for at
least 10 us before timestamp 0, so every output word from timestamp 0 on is
made from idle samples until the channel starts, as the model's history
before its cycle 0 is.

Time origin
-----------

Model cycle 0 is trace timestamp 0, the core cycle after the ``TRACE_CONTROL``
write of step 4 takes effect (trace chapter, Timestamp and capture control).
The model case of a run therefore has ``trace_start`` 0, and a trace event
and a model event of the same boundary carry the same cycle. The event
decoder of the host library is used with origin 0.

The model arms every channel at its cycle 0, while the board arms a channel 5
or 8 cycles after its RUN cycle (Channel datapath, Read-ahead), which comes
later and which no register read dates. The difference is never seen in the
compared outputs, for two reasons. Both the model and the board play the idle
sample until the channel's start, with a filter history of idle samples. And
the model is given only triggers that the trace shows were taken while the
channel was armed, so no trigger acts in the model before the board's start.
The check infers nothing about the RUN cycle, and none of its rules depends
on it.

Because capture starts before RUN, every event of the run is dated at or
after timestamp 0, and the ``capture_start`` cycle discards nothing that the
comparison needs.

Triggers from the trace
-----------------------

The check gives the model, for each played channel and each condition, the
trigger cycles below, taken from the channel's events of the run in cycle
order. The condition is bit 12 of the record. H(k) is the holdoff of
condition k from the sequence file, or 16 when it is below 16.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Trigger given to the model
   * - Start (0), jump (3)
     - Cycle e - 4 of the record's condition, because the cut delay D is 4
       cycles for both conditions (Playback, Triggers)
   * - Branch (4)
     - Cycle max(p - 3, t + H(k)) of the record's condition k, where p is the
       cycle of the channel's previous event and t the channel's previous
       trigger given to the model (no bound when there is none). The branch
       fails the run when this cycle is after e - 4
   * - Any other code
     - None

The taken cycle of a branch trigger is not recorded, but any cycle from
p - 3 to e - 4 acts on the pass that ends at e, because a trigger taken in
cycle t acts through the entry that owns lane 3 of W[t + 3], and every such
cycle gives the same samples. A cycle in e - D itself starts the target at
the pass's own splice offset, exactly as a branch counted earlier does. The
rule takes the earliest cycle that the holdoff allows. The board's own
trigger came no earlier, so every later trigger of the channel is still at
least its holdoff after the one given, and the model takes it. After the
model has run, its trigger files must show every given trigger as taken.
A given trigger that the model ignores fails the run.

When both conditions are taken in one cycle, the record names one condition
and the check gives the model that one alone. By the priority table of the
playback rules (Playback, Triggers), the outcome and the condition in the
record follow from the winning condition, and the other trigger of that
cycle changes nothing, so the model's output is the same.

A taken trigger that changes nothing leaves no record. That is a trigger in
no trigger mode, on an idle channel, on a channel that is not yet armed, one
that meets a branch already counted, and a counted branch that a jump drops
with its pass. Such a trigger still opens the holdoff window, but leaving it
out only spaces the given triggers further apart, so the model still takes
each of them. A trigger whose effect falls at or after the compare end (see
Comparisons) is not needed either. The one effect of a trigger that leaves
another code is a jump or branch into an entry with an uncorrectable error,
which gives a table-error record. Sequence files inject no errors, so the
model never gives a table error or an ECC flag, and such a record is a
difference.

Window alignment
----------------

A window captured with start on event and pre-trigger depth P, started on an
event of cycle s, holds the output of core cycles s - P to s + 2047 - P
(Trace path and window capture, Window capture). The window entry of cycle c
holds output word c - 7 (Co-simulation, Alignment with the model), so
window entry i holds model output word n below.

.. code-block:: text

   n = s - P + i - 7

Window samples 8i to 8i + 7 are compared with outputs 0 to 7 of line n of
the model's stream file for that channel, and the markers likewise. s is the
record's timestamp, because the window starts in the cycle in which the
channel gives the event on its event ports, and the record is dated by that
cycle.

An entry is compared when all of these hold:

* It is among the entries read (``entries``, from entry 0).
* Its cycle s - P + i is s or later, or, when the arm cycle a is known (in
  co-simulation only), later than a. On a board the arm cycle is not known,
  so the P entries before s are read but never compared.
* Its output word n lies from 0 to the compare end of the run minus 1.

The span of a boundary with event cycle e is output words e - 1 to e + 8,
which are window entries e - s + P + 6 to e - s + P + 15. It holds the last
word of the ending pass, the boundary word, the first four words of the new
pass and the four output words that the 27-tap filter still draws from
them. A boundary is compared when every entry of its span is compared, and
passes when every sample and marker of its span equals the model's.

A window covers the boundary it starts on (entries P + 6 to P + 15) and every
other boundary whose span falls in its compared entries, a boundary one cycle
before s included. A jump, or any other cut, inside a window is compared like
any other sample, because the cut's trigger is given to the model at its
exact cycle.

Window start
------------

The start-on-event capture starts on the first event of the channel after the
arm, whatever its code. The check never assumes which boundary that is. It
makes one of two kinds of window and finds the start boundary as follows.

A start window is armed on the lead channel in step 5, before the run's
``SYNC_RUN``, so its first event after the arm is its start. It is then
waited for and read like any window. The window starts on the channel's
first event of the run, which must be a start. A channel that shows no event
within the play time is left to step 7.

A counted window is armed on a channel that is already playing. The check
reads ``BOUNDARY_COUNT`` of the channel until it reads at least M - 1 for the
window's lead M (see Coverage and repeated runs), and then makes these
four accesses in this order, sent as one transport write with the responses
read afterwards, so that they fall within a few microseconds:

1. Read ``BOUNDARY_COUNT`` (n1).
2. Write 1 to ``WINDOW_COMMAND`` (arm).
3. Read ``WINDOW_STATUS``.
4. Read ``BOUNDARY_COUNT`` (n2).

``BOUNDARY_COUNT`` counts every boundary event of the channel from the start
event on, which is the same pulse that starts a window. When n2 equals n1, no
event came between the two reads, so the window starts on boundary n1 + 1 of
the channel in this run, the start being boundary 1. When n2 differs, the
check repeats the four accesses, up to 8 times in all. After the eighth the
window is not identified, and the check abandons it with a write of 2 to
``WINDOW_COMMAND`` and reads ``WINDOW_STATUS`` until it shows done, so that
the next window's ``WINDOW_CONTROL`` write finds the capture done. The
window is not read, because its start cycle is not known. The
``WINDOW_STATUS`` read keeps the second count
read at least one request frame after the arm, later than the few core
cycles by which the count follows an event (Subsystem, Register port timing).
The four accesses are idempotent, so the set is sent again as a whole when a
response is lost.

Windows are taken one at a time. A window is read once done and before the
next is armed, and the next arm comes after the read, so no two windows of a
run share a cycle.

Comparisons
-----------

The compare end E of a run is the cycle of its stop records, which the one
``SYNC_STOP`` of step 7 gives every playing channel in one cycle. When the
run has no stop record, E is the larger of the last event's cycle plus 64
and the last output word of any read window plus 1.

Every channel that started in the run must end it with a stop record of
cycle E or with an end record (code 5) as its last event. Any other last
event fails the run with ``run R channel C failure no end record``. A channel that goes idle without a
record, or whose stop record is lost, therefore fails even when nothing
below E differs. An end record below E is compared with the model's event
list like any other event, so a board that ends early or late differs from
the model.

The model runs E cycles
with the case built as in the co-simulation tests: every described channel
with its idle value, holdoffs, segments and whole table, and the triggers
above, ``trace_start`` 0 and no dropped records. The model does not model
STOP, and every output word below E is made before the stop takes effect,
so nothing from E on is compared.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Comparison
     - Rule
   * - Events
     - The run's events below E equal the model's event list, all seven
       columns, as sorted lists. Every event at E or later is a stop record
       of cycle E
   * - Records
     - The run's records, from the first on, equal the records that the
       model stores, one for one. Every further record is an extension or a
       stop record
   * - Windows
     - Every compared window entry equals the model's output word. A
       difference in a boundary span fails that boundary, and a difference
       outside every span fails the window
   * - COMMIT
     - The ``COMMIT_RESULT`` of every described channel equals the model's

Observable boundaries
---------------------

A window can only show a splice fault that changes the samples. A wrong lane
offset at the head of a constant segment, for example, gives the same
samples as the right one. For every boundary of the run the model therefore
computes the span of a set of wrong splices and compares each with the span
of the right splice. The boundary is observable when every wrong splice
differs from the right one in at least one sample or marker of the span
(output words e - 1 to e + 8). Otherwise it is unobservable, and its line
names the wrong splices that its span cannot tell from the right one.

Each wrong splice changes the model's stream of funnel words at a few stream
positions and keeps every other position. Let p = 4e + O be the stream
position of the first sample after the boundary, s the start word of the
entry that the new pass plays and s' that of the pass that ends.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Wrong splice
     - Stream
   * - Shift d, for d from -3 to 3 but not 0, at a start, loop, successor,
       jump or branch
     - Every position p + i of the new pass, for i from 0 to the number of
       samples that the pass plays minus 1, holds waveform sample 4s + i + d
       instead of 4s + i. This is the funnel taking the pass at a wrong lane
       offset
   * - Shift d at an end, d above 0
     - Positions p to p + d - 1 hold waveform samples 4s' + N to 4s' + N +
       d - 1, N being the length of the ending pass, instead of idle. The
       idle starts d places late
   * - Shift d at an end, d below 0
     - Positions p + d to p - 1 hold the idle sample. The idle starts -d
       places early
   * - Stale sample j, for j from 0 to 3, at a start, and at a loop,
       successor, jump or branch whose new entry differs from the ending
       pass's entry
     - Position p + j holds waveform sample 4s' + j, or the idle sample at a
       start, as a head buffer that kept the word it held for the ending pass
       would give

Waveform addresses wrap at 16,384 samples, and every waveform word that the
sequence file does not write holds 0, as in the model. The idle sample is
the channel's idle value with bit 0 clear. Samples are compared as stored,
with the marker in bit 0, and the spans are computed with the model's
interpolator, whose output word n depends on stream positions 4n - 26 to
4n + 3. A boundary whose new pass plays the entry of the ending pass has no
stale alternative, because a head buffer that is not refilled then holds the
right word. Table errors and stops are not judged, and neither is a boundary
whose span does not lie in the model's cycles.

The model package's ``awg.observe`` makes this judgement (``python3 -m
awg.observe CASE OUTDIR``). It writes ``observable.txt`` beside the model's
other outputs, with one line per event of the case: the cycle, channel, code
and offset, then 1 for observable, 0 for unobservable or ``-`` for not
judged, and after a 0 the names of the wrong splices that the span cannot
tell (``shift -3`` to ``shift 3``, ``stale 0`` to ``stale 3``).

A compared boundary takes its judgement from the model's event of the same
channel and cycle. One that the model does not have, which fails the event
comparison anyway, is judged observable. An unobservable boundary is never
passed and meets no goal, but a difference in its span fails it like any
other boundary. Writing a sequence that can be checked gives the rules in
the terms of the sequence file.

Lost records and time-outs
--------------------------

A run in which any record may be missing fails, and its line names the cause.
Its triggers cannot be recovered from an incomplete trace and its windows
cannot be dated, so none of its comparisons is made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause, over the run from step 3 to the end of step 8
     - Line
   * - Difference of ``TRACE_DROPPED`` c not 0
     - ``run R failure records dropped channel C N``
   * - Ring reset seen by the trace reader
     - ``run R failure ring resets N``
   * - Read time-out bit seen by the trace reader
     - ``run R failure read time-outs N``
   * - Records discarded by a resynchronization of the reader (a ring reset,
       a read time-out or a lost ``TRACE_READ_POINTER`` response)
     - ``run R failure records discarded N``
   * - Records that the reader released without an eye check, to free the
       room of a retrain in a full ring
     - ``run R failure records released without a check N``
   * - Boundary records without an extension of their channel
     - ``run R failure undated records N``
   * - ``TRACE_CONTROL`` reads 0 in step 8 (a core reset)
     - ``run R failure capture disabled``
   * - A core reset: a described channel without ``COMMIT_PASSED`` in step 2
       or 8, or C8 below C3 + E
     - ``run R failure core reset``
   * - Failed read capture training, or a trace reader error
     - ``run R failure trace TEXT``

Records that the reader discarded were read again and are probably whole,
but the check does not trust a run in which the reader had to resynchronize.
A batch that an eye check sends back is different. The reader reads it again
at the new setting and checks it like any other batch, so every record that
the run keeps has passed a check, and the run does not fail. The drain line
of the run counts such batches, and the summary adds them up.

A core reset clears the records still held in the record FIFO without a
count, the drop counters, ``TRACE_CONTROL``, the cycle counter and every
COMMIT result. The cycle counter runs at least C3 + E cycles from step 3
to its read in step 8, and restarts from 0 at a reset, so a reset at any
time in between leaves C8 below C3 + E. The ``COMMIT_PASSED`` reads of
step 2 find a reset between two runs, before it can leave a channel that
never arms.

A window fails with ``run R window W failure timed out`` when it shows
started but not done 5 ms after the check first saw it started. It fails with
``run R window W failure not started`` when, after ``SYNC_STOP``, the
channel's ``BOUNDARY_COUNT`` is above n1 (or, for a start window, 1 or more)
and ``WINDOW_STATUS`` still does not show started. A window whose channel
gave no event after the arm is abandoned without failing, and so is a start
window in a run whose ``SYNC_RUN`` response was lost, because its count is
then not used.

Coverage and repeated runs
--------------------------

The check sets goals for every played channel from the model's events of all
runs so far. A boundary counts for the goals when it is observable, comes
within the play time (its cycle e is below the play time in core cycles,
4,000 for the 100 us of the simulation) and has its span below its run's
compare end (e is at most E - 9). A boundary after the play time is still
compared when a window holds it, but a run reaches it only while a window
read holds up the stop, and a counted window cannot wait for it. The
boundary index is the position among the channel's events of its run, the
start being 1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Goal
     - Met when
   * - Started
     - The channel has started in some run
   * - Index k, for every k from 1 to K (16 by default) at which some run has
       a boundary of the channel that counts
     - Boundary k of the channel is compared in some run and is observable
       there
   * - Class (offset, residue), for every pair that a boundary of the channel
       that counts reaches in some run
     - An observable boundary of that class is compared in some run

The residue of a boundary is the length of the ending entry modulo 4 for a
loop, successor, branch or end, whose pass ended where its length ends, and
none (``-``) for a start, jump, table error or stop. Starts and jumps always
have offset 0, because a cut and the armed start use a tail of 0 samples.

Every goal keeps a count of the windows aimed at it. The aimed goal of a
channel is its first unmet goal with fewer than two aimed windows, in this
order: started, the index goals by index, then the class goals by the lowest
index at which a boundary of the class that counts occurred in any run, then
by offset and residue. Its lead index L is 1 for started, k for index k and
that lowest index for a class.

The plan of a run has one target per played channel with an aimed goal. The
channels are taken in the order of the number of earlier runs they led,
fewest first, then by channel number, and the first is the run's lead
channel. The lead channel's target is a start window when L is 1, or when in
some run a boundary that counts and meets the goal came no more than
(entries - P - 16) cycles after the channel's start, so that a window started
on the start reaches it. Every other target is a counted window. Its lead M
is not L itself but the lowest index whose boundary came no more than
(entries - P - 16) cycles before boundary L, in the first run in which
boundary L counts and meets the goal. A window that starts there, or some
boundaries later because the count is polled, still holds boundary L. Only
the lead channel can have a start window, because the capture must be armed
before the run's one ``SYNC_RUN``. Windows are taken in plan order while the
play time lasts.

After each run the goals are recomputed. A window counts against its goal
when it was taken (read, not identified or abandoned) and the goal is still
unmet after the run's comparisons. A window that the play time left untaken
does not count. A goal with two aimed windows that is still unmet cannot be
reached, and the reason in its line follows from the outcome of the last of
them. A channel whose counted windows were not identified in two runs gets
no further counted window, so a goal of that channel that needs one cannot
be reached either.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Why the goal was not covered
     - Reason in the goal line
   * - The last aimed window was compared without an observable boundary of
       the goal, because the channel did not play it again in that run
     - ``not reached again``
   * - The last aimed window was not identified in 8 attempts
     - ``window not identified``
   * - The last aimed window was abandoned, because the channel gave no
       event after the arm or did not count to M - 1 in the play time
     - ``not reached in the play time``
   * - A counted window is needed on a channel whose counted windows were
       not identified in two runs
     - ``counted windows not identified``
   * - The ``runs`` argument stopped the check first
     - ``run limit R``
   * - A run failed
     - ``check failed``

The check ends after the first run that fails, when no played channel has an
aimed goal left, or after the number of runs that the ``runs`` argument
gives. Goals still unmet at the end are listed with their reasons, and the
verdict is incomplete unless a run failed or a case of Sequences that cannot
be checked applies.

Every run takes the window of its lead channel, and that window is aimed at a
goal with fewer than two aimed windows, which it either meets or counts
against. A goal is therefore aimed at by at most two windows, and a check
makes at most two runs for each goal that it can set. A channel has at most
2 + K + 4Q goals, Q being the number of different length residues (length
modulo 4) among the valid entries of its table: started, K index goals, the
class (0, ``-``) of starts and jumps, and four offsets for each residue. The
bound on runs is therefore

.. code-block:: text

   B = 2 (2 + K + 4 Q0) + 2 (2 + K + 4 Q1) + ...   over the played channels

which the summary line prints. With K = 16 a channel with all four residues
adds 68 runs. The bound covers the worst case in which every goal is found in
a run of its own and needs both of its windows. The check ends far earlier
when the goals are met, usually after one run per played channel in
co-simulation, where a run takes one window. When ``runs`` is given below B,
the check makes at most ``runs`` runs.

Trigger sources
---------------

The check writes the pins and trigger registers from the sequence file and
never drives a pin on a board. Pin triggers come from the bench, and the
check recovers their cycles from the trace like any other trigger.

A condition whose source is ``software`` (1) gets software triggers from the
check. The check writes ``SYNC_TRIGGER`` every trigger period (5 us by
default) from step 5 until ``SYNC_STOP``, the j-th write (from 0) raising
condition 0 when j mod 3 is 0, condition 1 when it is 1 and both conditions
when it is 2, on every played channel that has that condition on the
software source. A write with no bit set is skipped. Write 0 goes out when
the wait of step 5 ends, and write j is due j trigger periods later. Every
run uses the same schedule, so a channel plays alike in every run where the
host's timing repeats (in co-simulation to within a cycle or two), whichever
channel has the run's windows. A boundary that one run reaches is then
reached again when a later run aims a window at it. Give another
``trigger_period`` to cut passes at other positions. Conditions with sources
2 to 6 accept software triggers too, but the check raises none for them.

The play time (``play``) runs from step 4. It is at most 60 ms. At the worst
legal record rate of 18.86 million records per second the ring of 2,097,152
records fills in 111.2 ms without a trace read during play. The stop can
follow the play time by one window burst in flight and the stop write
itself, each with up to three attempts of 10 ms, so it is issued by 110 ms
at the latest. A sequence that plays longer is stopped, only what it
played is checked, and the run's line ``run R stopped at cycle E with channels
C ...`` says so. The timestamp range of 2^41 cycles is far beyond it.

Sequences that cannot be checked
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - A played channel none of whose conditions can trigger: both sources
       ``none``, or only pins whose edge is ``off``, or in co-simulation only
       pins without pulses
     - Not checkable before any run, named
   * - A described channel whose COMMIT fails as the model's does
     - Not checkable, named. A result that differs from the model's fails
   * - A played channel that starts in no run
     - Not checkable after the last run, named
   * - A played channel that started but has no boundary that counts for the
       goals in any run, every one being unobservable, after the play time
       or too near the compare end
     - Not checkable after the last run, with ``not checkable channel C has
       no boundary that counts for the goals``
   * - A boundary whose span cannot tell a wrong splice from the right one
       (Observable boundaries), a constant segment head for example
     - Listed as unobservable. It is never passed and meets no goal
   * - A goal unmet after the last run, for example a boundary at which no
       window can be started and which no earlier window reaches
     - Incomplete, one line per unmet goal with its reason
   * - A window whose start is not identified in 8 attempts
     - Listed. It covers nothing and does not fail
   * - Events, records and outputs at or after the compare end, the stop
       records themselves included
     - Not compared, because the model does not model STOP
   * - Both conditions taken in one cycle, a trigger cut inside a window or
       between an arm and the wanted boundary, a branch whose taken cycle is
       not recorded
     - Checked, as given under Triggers from the trace and Window start

Report
------

The report is a list of lines in the order run, then window, then boundary
by channel and cycle, followed by the goal lines and the summary. Fields are
separated by one space, and ``-`` stands for none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line
     - Fields
   * - Boundary
     - ``run R channel C boundary I cycle E EVENT entry A next B offset O
       residue Q window S pass``, or ending in ``fail word N output K read
       V/M model V/M`` with the first differing output of the span (lowest
       word, then lowest output) as signed sample and marker, or ending in
       ``unobservable`` followed by ``shift`` and the shifts d, then
       ``stale`` and the samples j, of the wrong splices that the span
       cannot tell, each group left out when empty (``unobservable shift 1
       2 3``)
   * - Window
     - ``run R window W channel C start S boundary I entries F to L
       compared``, or ``... not identified``, ``... abandoned``, or a failure
       as under Lost records and time-outs. A difference outside every span
       adds ``run R window W failure word N output K read V/M model V/M``
   * - Event or record difference
     - ``run R event missing LINE``, ``run R event unexpected LINE`` (LINE in
       the seven columns of the event list), ``run R record I read XXXXXXXX
       model XXXXXXXX``
   * - Trigger and end
     - ``run R channel C failure trigger condition K cycle T ignored by the
       model``, ``... branch at cycle E follows from no trigger``, ``...
       trigger recovery cycle T`` (co-simulation) and ``run R channel C
       failure no end record``
   * - Goal
     - ``goal channel C started not met, REASON``, ``goal channel C boundary
       I not covered, REASON``, ``goal channel C offset O residue Q not
       covered, REASON``, with a reason of Coverage and repeated runs
   * - Run
     - ``run R stopped at cycle E with channels C ...`` when channels were
       still playing at ``SYNC_STOP``, and ``run R ended at cycle E``
       otherwise, or ``run R ended`` in a run that failed for lost records
   * - Drain
     - ``run R drain eye checks N, batches read again M (X records), records
       released without a check U``, from the counts of the run's reader,
       after the run line of every run whose ring was drained
   * - Not checkable
     - ``not checkable REASON``
   * - Summary, always last
     - ``summary VERDICT, R runs of at most B, W windows, N boundaries
       compared, F failed, U unobservable, V events compared, D other
       failures, G of T goals met, X batches read again``

In the summary, B is the bound on runs of Coverage and repeated runs, or
the ``runs`` argument when that is lower, N counts every boundary line (F of
them failed and U unobservable, the rest passed), D the failure lines that
are not boundary lines, and X the batches that the eye checks of all runs
sent back to be read again.

EVENT is the event name of the trace records (start, loop, successor, jump,
branch, end, table_error, stop). The entry and next columns follow from the
record and the channel's previous event of the run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Code
     - Entry (ending)
     - Next
   * - 0
     - ``-``
     - Record entry
   * - 1 to 4
     - Next entry of the previous event
     - Record entry
   * - 5
     - Record entry
     - ``-``
   * - 6
     - Next entry of the previous event
     - Record entry (the entry with the error)

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Verdict
     - When
   * - 0
     - ``pass``
     - Every comparison passed, no run failed, every goal was met and nothing
       was found not checkable. Unobservable boundaries may be listed
   * - 1
     - ``fail``
     - Any difference, lost record, trigger failure or window failure, or an
       error that stopped the check (transport, model, sequence file)
   * - 3
     - ``incomplete`` or ``not checkable``
     - No failure, but a goal was unmet after the last run (incomplete) or a
       case of the table above applies (not checkable, which wins)

The program's status 2 stands, as for every command, for no transport or a
usage error, and the ``check`` command also gives it for an argument out of
range (see The program).

Library
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Argument of ``check_sequence(port, sequence, ...)``
     - Meaning
   * - ``port``
     - ``HostPort`` on an open transport
   * - ``sequence``
     - ``Sequence`` from ``load_sequence``, or the path of a sequence file
   * - ``channels=None``
     - Described channels to play, every described channel by default
   * - ``runs=None``
     - Most runs, at least 1. By default the bound B of Coverage and
       repeated runs
   * - ``play=None``
     - Play time of a run in seconds, above 0 and at most 0.06. By default
       100 us with the simulation transport and 10 ms otherwise
   * - ``trigger_period=5e-6``
     - Seconds between software triggers
   * - ``depth=0``
     - Pre-trigger depth P, 0 to 2,032, because a window must hold the
       span of its start boundary
   * - ``entries=2048``
     - Entries read from each window, P + 16 to 2,048
   * - ``boundaries=16``
     - K of the index goals, at least 1
   * - ``pulses=None``
     - Co-simulation only, see below
   * - ``directory=None``
     - Folder for each run's model case, model outputs, event list, records
       and windows, and ``report.txt``. A temporary folder by default
   * - ``model=None``
     - Folder of the model package, the repository's ``model`` by default
   * - ``progress=None``
     - Called with one line of text at each step of a run

An argument out of range, a channel that the file does not describe, pulses
without the simulation transport and a folder without the model package
raise ``CheckArgumentError``, a ``ValueError``, before anything is written to
the device. An error of the transport or the model raises from the call. A
failure found in a run is recorded in the report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field of ``CheckReport``
     - Content
   * - ``status``, ``verdict``
     - 0, 1 or 3 and its verdict word, as in the table above
   * - ``passed``
     - ``status == 0``
   * - ``checkable``
     - False when a not-checkable case applies
   * - ``coverage_met``
     - Every goal met
   * - ``boundaries``
     - ``BoundaryResult`` of every compared boundary, in report order
   * - ``windows``, ``goals``
     - ``WindowResult`` and ``Goal`` of every window and goal
   * - ``failures``, ``reasons``
     - The failure lines and the not-checkable reasons
   * - ``runs``, ``bound``
     - Runs made, and the most runs that the check would make (B, or
       ``runs`` when lower)
   * - ``rereads``, ``reread_records``, ``unchecked``
     - Batches read again after an eye check, their records, and records
       released without a check, over all drains
   * - ``lines()``, ``summary``
     - Every report line with the summary last, and the summary line

``BoundaryResult`` has ``run``, ``channel``, ``index``, ``cycle``, ``event``,
``entry`` and ``next_entry`` (None for ``-``), ``offset``, ``residue`` (None
for ``-``), ``window_start``, ``verdict`` (``pass``, ``fail`` or
``unobservable``), ``passed`` (the verdict is ``pass``), ``unobservable``
(the names of the wrong splices that the span cannot tell, ``shift 1`` for
example, empty for an observable boundary) and ``difference``, which is None
or a ``Difference`` with ``word``, ``output``, ``read`` and ``model``, each of
the last two a (sample, marker) pair. ``WindowResult`` has ``run``,
``number``, ``channel``, ``kind`` (``start`` or ``counted``), ``start`` and
``boundary`` (None when not identified), the first and last compared entry
and ``outcome`` (``compared``, ``not identified``, ``abandoned``, ``timed
out``, ``not started``, ``start misidentified``, or ``read, not compared``
in a run that failed for lost records). ``Goal`` has ``channel``, ``kind``
(``started``, ``index``, ``class``), ``index``, ``offset``, ``residue``,
``met``, ``aimed`` (the windows that counted against it) and ``reason`` (None,
or the reason of its goal line).

The model runs as ``python3 -m awg.expect`` and ``python3 -m awg.observe`` in
separate processes with the model folder on its Python path, so the check
needs NumPy, while the rest of the library does not.

The program
-----------

``check FILE [options]`` runs the check with the arguments of the library and
prints the progress lines as it goes, then the report lines. It exits with
the report's status. An argument that the library refuses with
``CheckArgumentError``, a ``--pulses`` file that cannot be read as JSON, and
``--pulses`` without ``--sim`` exit with the usage status 2 before anything
is written to the device, with one ``error:`` line. In ``shell``, a check
with status 1, 2 or 3 counts as a failed command.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Argument
   * - ``-c C ...``
     - ``channels``
   * - ``--runs N``, ``--play TIME``, ``--trigger-period TIME``
     - ``runs`` (the bound B by default), ``play``, ``trigger_period``, times
       as for ``wait``
   * - ``--depth P``, ``--entries N``, ``--boundaries K``
     - ``depth``, ``entries``, ``boundaries``
   * - ``--pulses FILE``
     - ``pulses``, read from a JSON file, with ``--sim`` only
   * - ``--out DIR``, ``--model DIR``
     - ``directory``, ``model``

Co-simulation
-------------

With the simulation transport the check runs the same steps and adds what the
simulation can show. It starts the transport's bus log before the load.

Trigger pins have no bench to drive them, so ``pulses`` gives, per pin, the
cycles (trace timestamps of each run) in which the pin's triggers are to be
taken, as a JSON object such as ``{"0": [200, 900], "2": [410]}``. A pulsed
pin must have the rising edge. Right after step 4 the check schedules every
pulse as the co-simulation tests do: a pulse to be taken in cycle t is
driven at core cycle C0 + t - 3 - max(N, 1) for N + 2 cycles, N being the
pin's filter length and C0 the core cycle of timestamp 0, so that it is
taken in cycle t of every run. A pulse whose pin change would not lie in
the future is left out and listed, and only the pulses driven are given to
the model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Addition
     - Rule
   * - Timestamp 0
     - C0 is the acknowledge cycle of the last ``TRACE_CONTROL`` write with
       bit 0 set in the bus log, plus 1 (Co-simulation, Alignment with the
       model)
   * - Arm cycle
     - a is the acknowledge cycle of the window's arm write minus C0. The
       window must start on the channel's first event after a, or the window
       fails with ``failure start misidentified``. The P entries before s are
       compared from cycle a + 1 on
   * - Exact triggers
     - For a channel on which neither condition has the software source and
       at least one has a pin source (2 to 6), the model gets the taken
       cycles of the driven pulses of those pins from the channel's start
       trigger on, instead of the triggers from the trace. The trigger
       latency, the branch deadline and the holdoff are then checked by the
       event and window comparisons. A channel with a software condition
       keeps the triggers from the trace for both conditions, because a
       software trigger that leaves no record still opens the holdoff
       window that both conditions share, and the model would take a pin
       pulse that the board held off
   * - Trigger recovery
     - On a channel with exact triggers, every start or jump trigger
       recovered from the trace must be a driven pulse of a pin of the
       record's condition that the model took, and the interval p - 3 to
       e - 4 of every branch must hold one, or the run fails with ``run R
       channel C failure trigger recovery cycle T``
   * - Faults
     - The transport's ``faults()`` must be empty at the end, or the check
       fails with ``failure simulation FAULTS``

Software triggers stay recovered from the trace in co-simulation as well,
because no document relates the acknowledge cycle of a ``SYNC_TRIGGER`` write
in the bus log to the taken cycle.

Limits
------

On a board the trigger latency, the branch deadline and the holdoff are not
checked, because the taken cycles come from the trace that they would
explain. Which pulse starts a channel is not checked on either transport,
because the arming cycle is not observable. The window and its comparison
stop at the subsystem's sample ports, so the DAC bridge and pins are not
covered. The STOP that ends a run is not compared. Each window read moves
10,240 words over the host port, so on a board a run takes few windows, and
sequences whose boundaries come faster than the four accesses of a counted
window reach only what their start windows hold. The goals are set from
every run, also from runs in which the channel had no window. On a board the
host's timing of the software triggers varies between runs, so a goal that
only one run reached may not be reached again by the windows aimed at it,
and it then ends the check incomplete with ``not reached again``. The
observability judgement covers the wrong splices of its table only. Another
fault that leaves the span unchanged is not found at that boundary.

Writing a sequence that can be checked
--------------------------------------

Every boundary of your sequence can be checked when each segment that a
boundary enters shows at once where it starts, and each end shows where the
idle begins. In the terms of the sequence file:

* Give every segment a head that changes. A segment whose first 20 samples
  or so are constant, or repeat every two or three samples, hides a shift of
  the same size, so its entries' boundaries are unobservable. Ramps with a
  step of 2 or more and sines of a few periods have no such head. Keep in
  mind that bit 0 of a sample is its marker.
* Make the first four samples of every entry differ, one by one, from those
  of each entry that a successor, branch or jump leaves for it, and those of
  entry 0 from the idle sample. Where they agree, the stale sample of that
  lane is hidden.
* End a sequence on a sample that differs from the idle sample, and make the
  samples that follow the last segment in waveform memory differ from it
  too. A last segment with nothing after it is followed by words that read
  0, so give such a channel an idle value other than 0, or place a short
  segment behind the last one.

Constant segments can stay in a sequence when you need them. Their
boundaries are listed as unobservable, and the rest is checked. A channel
with no observable boundary at all is not checkable. Checking one run of
the model with ``python3 -m awg.observe`` shows which boundaries are
unobservable before you go to the bench.

A check against the simulation
------------------------------

This section follows one check of ``tests/cases/cosim/check_residues.json``
on the Verilator simulation of ``awg_top``. Channel 0 of that file splices
65, 66, 67 and 64-sample entries, so every length residue meets every lane
offset, and software triggers of condition 0 jump and of condition 1 branch.
Channel 1 plays 69 to 72-sample entries and ends. You build the harness
once and then run the check with the bench program:

.. code-block:: text

   python3 tb/cosim/build.py --output BUILD/model
   PYTHONPATH=host python3 -m holm_awg --sim --sim-binary BUILD/model/Vcosim_tb \
       --sim-dir OUT/sim check tests/cases/cosim/check_residues.json --out OUT

The progress lines come first, one or more for each step of a run:

.. code-block:: text

   loaded: channel 0 COMMIT passed, channel 1 COMMIT passed
   run 1: capture started at 654.3 us, plan start window on channel 0 lead 1 for started, counted window on channel 1 lead 1 for started
   run 1: SYNC_STOP at 803.5 us
   run 1: window 1 on channel 0 read
   run 1: drained 379 records, 376 events at 4447.4 us, eye checks 1, batches read again 0
   run 1: model of 5969 cycles
   run 2: capture started at 4470.2 us, plan start window on channel 1 lead 1 for boundary 1
   run 2: SYNC_STOP at 4619.5 us
   run 2: window 2 on channel 1 read
   run 2: drained 379 records, 376 events at 8263.4 us, eye checks 1, batches read again 0
   run 2: model of 5973 cycles

The first run arms a start window on channel 0 before its ``SYNC_RUN``, and
its plan also names a counted window on channel 1. In the simulation a run
takes only its first window, because reading 2,048 entries takes about
3.5 ms of simulated time against the default play time of 100 us. The stop
is issued between two bursts of that read, one burst (about 85 us in the
simulation) after the play time, so the runs stop near cycle 6,000. Both
channels start on the first software trigger, in cycle 158 of both runs,
so channel 1 plays in run 2 as it did in run 1. It has unmet goals after
run 1 and has led no run, so it leads the second, and its start window
reaches all of its boundaries.

The report follows. Its 139 boundary lines are shortened here:

.. code-block:: text

   run 1 stopped at cycle 5969 with channels 0
   run 1 drain eye checks 1, batches read again 0 (0 records), records released without a check 0
   run 1 window 1 channel 0 start 158 boundary 1 entries 0 to 2047 compared
   run 1 channel 0 boundary 1 cycle 158 start entry - next 0 offset 0 residue - window 1 pass
   run 1 channel 0 boundary 2 cycle 174 loop entry 0 next 0 offset 1 residue 1 window 1 pass
   run 1 channel 0 boundary 3 cycle 190 successor entry 0 next 1 offset 2 residue 1 window 1 pass
   ...
   run 1 channel 0 boundary 8 cycle 273 successor entry 2 next 3 offset 2 residue 3 window 1 unobservable shift 1 2 3
   run 1 channel 0 boundary 9 cycle 289 loop entry 3 next 3 offset 2 residue 0 window 1 unobservable shift 1 2 3
   ...
   run 1 channel 0 boundary 14 cycle 369 branch entry 3 next 0 offset 2 residue 0 window 1 pass
   ...
   run 2 stopped at cycle 5973 with channels 0
   run 2 drain eye checks 1, batches read again 0 (0 records), records released without a check 0
   run 2 window 2 channel 1 start 158 boundary 1 entries 0 to 2047 compared
   ...
   run 2 channel 1 boundary 10 cycle 316 end entry 3 next - offset 1 residue 0 window 2 pass
   summary pass, 2 runs of at most 136, 2 windows, 139 boundaries compared, 0 failed, 59 unobservable, 750 events compared, 0 other failures, 38 of 38 goals met, 0 batches read again

The program exits with status 0. Channel 0 was still playing at the stop
and channel 1 had ended, so the stop records of channel 0 set the compare
end, and every event below it was compared, 750 in the two runs. Entry 3 of
channel 0 plays a constant 64-sample segment, so every boundary into it is
unobservable. The boundary out of it (the branch at cycle 369) is observable
and passes. The bound of 136 runs comes from two channels whose entries have
all four length residues, 2 (2 + 16 + 16) each. ``OUT`` holds
``report.txt``, the bus log and, for each run, the board's event list
(``board_events.txt``), its records (``board_records.txt``), one file per
window read, the model case with the triggers recovered from the trace, the
model's outputs and ``observable.txt``.

When one sample is wrong, the boundary whose span holds it fails and names
the first differing output. In a run of ``example_sequence.json`` in which
bit 4 of output 3 of window entry 10 was flipped on the host side after the
read, the report gave the line below and the program exited with status 1:

.. code-block:: text

   run 1 channel 0 boundary 1 cycle 222 start entry - next 0 offset 0 residue - window 1 fail word 225 output 3 read -6384/0 model -6400/0

With the end record of channel 1 removed from the decoded trace instead,
the run failed with ``run 1 channel 1 failure no end record`` and ``run 1
event missing 151 1 5 1 2 0 0``. Both runs were made with the earlier plan
of runs, in which channel 0 started in cycle 222, and were not repeated
with this one.

The table lists the checks made on the simulation with the harness of one
build. The times are wall-clock times of one check each, with two checks
side by side on three cores.

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 20 16

   * - Sequence file
     - Options
     - Runs
     - Verdict
     - Time
   * - ``check_residues.json``
     - defaults
     - 2
     - pass
     - 49 s
   * - ``example_sequence.json``
     - defaults
     - 2
     - pass, 4 unobservable
     - 47 s
   * - ``example_sequence.json``
     - ``--pulses`` on pin 0 at cycle 300, ``--runs 3``
     - 2
     - pass, 4 unobservable
     - 58 s
   * - ``check_trigger_phase.json``
     - defaults
     - 2
     - pass, 61 unobservable
     - 54 s
   * - ``playback.json``
     - ``--pulses`` with the pin pulses of the playback test
     - 6
     - incomplete
     - 105 s
   * - ``worst_rate.json``
     - ``--pulses`` on pin 0 every 17 cycles from cycle 300 to 3,883
     - 3
     - not checkable
     - 82 s

``example_sequence.json`` and ``check_trigger_phase.json`` end complete in
two runs, one per channel. Their unobservable boundaries are those into and
out of their constant segments (the 64-sample flat of channel 0 and, in
``check_trigger_phase.json``, the 72-sample flat of channel 1) and the end of
channel 0 of ``example_sequence.json``, whose last segment is followed by
words that read 0, the channel's idle value. The pin pulse at cycle 300
branches channel 0 into its flat, so that run has a branch in place of the
jump. ``playback.json`` ends incomplete with ``goal channel 2 offset 1
residue 1 not covered, window not identified``. The only boundary of that
class is the end of channel 2 at cycle 2,970, beyond the reach of a start
window, and its boundaries come 16 to 50 cycles apart, so the two counted
windows aimed at it were not identified. ``worst_rate.json`` is not
checkable, because channel 2 plays a constant segment and so has no
observable boundary (``not checkable channel 2 has no boundary that counts
for the goals``). Nothing differed from the model in any of these runs.
