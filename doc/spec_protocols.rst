Clock-domain protocols
----------------------

Two protocols in the shell have ordering and replay rules that cross clock
domains: the register transaction between ``clk_usb`` and ``clk_core``, and
the trace ring in HyperRAM with its pointers. Each was model-checked with
rumur before its RTL was written, at the smallest size at which requests
collide. The models are in ``formal/``, and ``make model`` runs them through
``formal/run.sh`` outside CI. The script also turns on every fault switch in
the models and fails unless each fault is caught. This section gives the
rules that the RTL must implement, the figures it uses, what each model
leaves out and the testbench cases that came from the counterexamples.

Protocol figures
~~~~~~~~~~~~~~~~

Every synchronizer named in this section is two flops deep, and every reset
is asserted asynchronously and released through a two-flop synchronizer on
the clock of the logic it resets.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Reason
   * - Heartbeat toggle period
     - 4 ``clk_usb`` cycles per level
     - Each level lasts 66.7 ns, more than two ``clk_core`` periods, so the
       supervisor sees every edge at any phase of the two clocks.
   * - Clock-loss timeout
     - 64 ``clk_core`` cycles (1.6 µs) without a heartbeat edge
     - The nominal edge spacing is 2.7 core cycles, so any ``clk_usb`` above
       2.5 MHz counts as running, and a stopped clock is found far inside
       the host's 10 ms retry time.
   * - Heartbeat edges before the USB reset is released
     - 16, none more than 64 ``clk_core`` cycles apart
     - The clock must have run steadily for 64 cycles (1.07 µs at 60 MHz)
       before the host port leaves reset, which costs nothing against the
       retry time.
   * - Skew between the clears of the two ends of a crossing
     - At most 10 ns
     - Less than one ``clk_usb`` period, so no synchronizer can carry an
       edge of a cleared toggle into its second flop before its own end is
       cleared.
   * - Trace ring position width
     - 22 bits
     - The ring holds 2,097,152 records (64 Mbit of 32-bit records), and the
       extra bit tells a full ring from an empty one.

Register transaction
~~~~~~~~~~~~~~~~~~~~

The host port in the ``clk_usb`` domain turns each word of a register burst
into one access. A single access is outstanding at a time, and it crosses to
the ``clk_core`` domain as a toggle with a held bundle.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - Signal
     - Domain
     - Reset
     - Meaning
   * - ``reg_req_toggle``
     - ``clk_usb``
     - Crossing
     - Inverted once per access
   * - ``reg_req_bundle``
     - ``clk_usb``
     - Crossing
     - Address (24 bits), write flag, write data (32 bits)
   * - ``reg_ack_toggle``
     - ``clk_core``
     - Crossing
     - Inverted once per completed access
   * - ``reg_resp_bundle``
     - ``clk_core``
     - Crossing
     - Read data (32 bits), error flag
   * - ``core_end_ready``
     - ``clk_core``
     - Crossing
     - Output of the core end's release synchronizer, synchronized into
       ``clk_usb`` by two flops of the USB end
   * - ``usb_heartbeat``
     - ``clk_usb``
     - Power-on only
     - Toggles every 4 ``clk_usb`` cycles
   * - ``usb_hold``
     - ``clk_core``
     - Power-on only
     - Clock supervisor output, a reset source of the ``clk_usb`` domain

Normal operation
^^^^^^^^^^^^^^^^

An access runs as follows.

1. The USB end loads ``reg_req_bundle`` and inverts ``reg_req_toggle`` in
   the same ``clk_usb`` cycle. It must hold the bundle unchanged until the
   access completes.
2. The core end passes the toggle through its synchronizer and compares the
   second flop with a ``req_seen`` flop. A difference is a new request. It is
   taken only while the access engine is idle, and in the cycle it is taken
   the engine captures the bundle and ``req_seen`` is updated.
3. The access engine makes the access on the subsystem register port (with
   ``reg_request`` held until ``reg_acknowledge``) or on a shell register.
   When the access ends, or when its time-out expires, it loads
   ``reg_resp_bundle`` and inverts ``reg_ack_toggle`` in the same
   ``clk_core`` cycle. The core end must hold the response bundle until it
   takes the next request.
4. The USB end passes the acknowledge toggle through its synchronizer. When
   the second flop equals ``reg_req_toggle``, the response bundle is stable
   and is read in that cycle. The next access can start in the following
   ``clk_usb`` cycle.

The USB end starts an access only while its own end is out of reset and the
synchronized ``core_end_ready`` is set. Otherwise it answers at once with the
error response (status 1 in the response frame and read data 0), and no
access is made. After a reset, ``core_end_ready`` reaches the USB end at most
3 ``clk_core`` and 3 ``clk_usb`` periods (125 ns) after both reset sources
are clear, unless the engine is still finishing a dropped access. The host
port checks a frame's CRC before its first access, so a read frame reaches
the crossing at least 9 ``clk_usb`` cycles (150 ns) after its first byte, and
the first frame after a reset of the ``clk_usb`` domain alone completes
normally.

Resets of one side
^^^^^^^^^^^^^^^^^^

Both ends of the crossing are reset together. Each end is cleared by the OR
of the two domains' reset sources and released through its own synchronizer
once both sources are clear. The USB end consists of the request toggle and
bundle and the acknowledge and ready synchronizers. The core end consists of
the request synchronizer, ``req_seen``, the acknowledge toggle and the
response bundle. The surviving side therefore clears its copy of the toggles
whenever the other side is reset, and both toggles leave reset at 0.

The access engine belongs to the ``clk_core`` domain and is reset only by the
core reset. If the crossing is reset while the engine has a subsystem access
in flight, the engine finishes that access or gives it up at its time-out,
and then discards the response without inverting the acknowledge toggle. The
core end stays in reset until the engine is idle, so a new request never
waits behind a dropped one, and it waits at most the time-out.

A reset of the ``clk_core`` domain alone leaves the ``clk_usb`` domain and
the clock supervisor running. An access waiting in the USB end when its end
is cleared is answered with the error response. A reset of the ``clk_usb``
domain alone resets the frame engine, so the frame in progress gets no
response. The host resends it after 10 ms, as given under host frames.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Event
     - Host sees
     - Access
   * - Access while the core end is in reset or before ``core_end_ready``
       arrives
     - Error response
     - Not made
   * - Core reset after the core end took the access
     - Error response
     - Not made, or made and then undone by the reset
   * - Core reset after the acknowledge reached the USB end
     - Normal response
     - Made, then reset with the rest of the domain
   * - No acknowledge within the time-out
     - Error response
     - Not made, or made later by its late acknowledge
   * - USB reset or clock loss before the core end took the access
     - No response
     - Never made
   * - USB reset or clock loss after the core end took the access
     - No response
     - Made exactly once
   * - The target register's own domain is in reset
     - Error response from the engine
     - Not made

Access time-out
^^^^^^^^^^^^^^^

A responder that never acknowledges would hold the access engine, and with
it every later access, until a core reset. The engine therefore gives up an
access whose acknowledge has not come within 1,024 ``clk_core`` cycles of
raising ``bus_request``. The host port chapter derives the value. At the
time-out the engine drops ``bus_request`` without an acknowledge, and the
core end answers with the error response exactly as it answers an access
that failed. The request is withdrawn, and three rules keep its late
acknowledge from answering anything else.

* The engine takes an acknowledge only while ``bus_request`` is high, and an
  acknowledge in the last cycle before the time-out wins over it. An
  acknowledge in the cycle after the withdrawal, which the responder set
  before it could see the request fall, is dropped.
* A responder that sees its request fall before its acknowledge must not
  acknowledge it. ``shell_registers`` keeps the port request (``reg_request``
  or ``control_request``) up until that port answers, because the port
  needs it held, and drops the answer.
* Until that answer comes, the responder refuses every new access to the
  same port with the error response at once. A timed-out write therefore
  lands, if at all, before any later access to that port is made.

A timed-out access is reported as an error but can still be made by its
late acknowledge, as an access cut by a core reset can have been made
before it. The host must treat it like a write lost with its frame.

Clock loss
^^^^^^^^^^

The clock supervisor runs on ``clk_core`` and has only the power-on reset,
like ``usb_heartbeat`` and the 2-bit counter that divides it. It passes the
heartbeat through a synchronizer and a third flop for edge detection. While
the USB domain runs, a gap of 64 ``clk_core`` cycles without an edge
declares clock loss. The supervisor then sets ``usb_hold``, which asserts the
``clk_usb`` domain's reset asynchronously and with it the reset of the
crossing, and counts the event in ``HOST_STATUS``. The half-done transaction
is dropped as described above. While ``usb_hold`` is set, the supervisor
counts heartbeat edges, and a gap of 64 cycles restarts the count. The
sixteenth edge clears ``usb_hold``, and the ``clk_usb`` domain leaves reset
two ``clk_usb`` edges later.

The supervisor starts with ``usb_hold`` set, so the host port also leaves
power-on reset only after 16 heartbeat edges. Because the heartbeat and its
counter are outside the reset they control, the heartbeat keeps toggling
while the domain is held.

Register model
^^^^^^^^^^^^^^

``formal/reg_crossing.m`` models the frame engine, both ends of the
crossing with every synchronizer flop, the access engine, the shell decode
with its fence, the subsystem port with one register and the clock
supervisor. One rule is a ``clk_usb`` edge and one is a ``clk_core`` edge,
each updating every flop of its domain at once. The two clocks interleave
freely, the USB clock can stop and return at any point, and either reset
source can be asserted or released at any point. Every access of the host can
start in any cycle, including the first cycle after a reset ends. The
subsystem can answer in any core cycle after the shell passes it the access,
before or after the time-out or never, and it can answer with the error flag.
The time-out can fire in any core cycle in which ``bus_request`` is high and
``bus_acknowledge`` is low, which covers every value of the count and every
meeting of a late acknowledge with the next access.

The model checks these properties. A message that a state does not expect
stops the run with an error.

* Ownership: the request bundle is held and belongs to the outstanding access
  whenever the toggle differs from ``req_seen``, and the response bundle is
  held and belongs to it whenever the acknowledge toggle differs from its
  synchronized copy. A bundle read while it is not held is an error.
* Data: each response carries the tag of the outstanding access, and a write
  that gets a normal response is in the register unless a core reset has
  cleared it since.
* Exactly once: no access is taken or made twice, an access reported as done
  was made, and an access reported as not done was not made or was undone
  by a core reset.
* Order and single outstanding access: a request with no access outstanding
  and an acknowledge with nothing outstanding are errors, and with no access
  outstanding all six toggle copies agree.
* No transfer while the far end is in reset: an access accepted while the
  core end is in reset is an error.
* Late acknowledge: every acknowledge that the engine takes belongs to the
  request it holds, a subsystem request is never replaced before its
  acknowledge, a read returns the value of the last write reported done
  unless a reset or a timed-out write came between, and
  a timed-out write that lands late never lands after a later write was
  reported done. Only a timed-out access may be reported as an error and
  still be made.
* Deadlock: from every reachable state a register access can still complete
  and the USB domain can still leave reset (rumur liveness properties).

The model leaves out the following, and the rules above cover each.

* Widths. Data is one bit, one register stands for the register space, and
  tags alternate between two values. A burst is a sequence of single
  accesses, and framing and CRC are not modelled.
* Ports. Every access goes to the subsystem port. The shell's own registers,
  which it serves during a fence, and the trace control port, whose fence is
  the same as the subsystem's, are not modelled, and ``reg_phase`` is left to
  the free answer time of the subsystem.
* Timing. The clock-loss timeout is 2 core cycles and the release needs 2 heartbeat
  edges. Because the clocks interleave freely, these values only change when
  the supervisor acts, and 2 is the smallest value at which a gap restarts a
  count. The heartbeat toggles on every ``clk_usb`` edge.
* Metastability. A synchronizer flop samples the old or the new value, which
  the interleaving covers. The model does not check the synchronizer depth,
  and it passes with one flop as well.
* Reset skew. Both ends of the crossing are cleared in one step, which is
  why the RTL must meet the 10 ns skew given above. The routed clear skew of
  every paired crossing is bounded by the shell check (Crossing clears in the
  shell chapter).

Its writer had to decide the following.

* The crossing reset is the OR of both reset sources, applied to both ends,
  rather than a message from one side to the other. A message would need its
  own crossing, which could itself be caught by a reset.
* The ``core_end_ready`` indication is needed only to keep the rule that no
  transfer is accepted while the logic behind the port is in reset. Without
  it, the request toggle waits in the USB end until the core end comes out of
  reset, and no other property fails.
* The access engine finishes a dropped subsystem access, and the core end
  stays in reset until it has. The model passes without that wait as well,
  because a new request is taken only by an idle engine. The wait is kept so
  that ``core_end_ready`` also means that no dropped access is left in the
  engine.
* The checker tracks which access the engine holds with a flag of its own,
  because the two-valued tag can match a dropped access to a later one.
* The supervisor has only the power-on reset and starts in hold, so a core
  reset alone never resets the host port, and the port never leaves any reset
  on an unqualified clock.
* A transaction lost with a USB reset gets no response. The host cannot tell
  whether a write in it was made, which is why the host frames require
  register writes to be idempotent.
* The time-out withdraws the request instead of leaving it up while the
  host is answered. Leaving it up would need no change to the shell, but
  every access, the shell registers included, would then fail until the late
  acknowledge or a core reset, and a silent subsystem could not be
  diagnosed.
* The fence refuses new accesses to the port at once instead of letting
  them wait for their own time-out, so a burst to a silent subsystem costs
  one time-out and not 256.
* The engine alone (dropping an acknowledge while ``bus_request`` is low) is
  not enough, because a late acknowledge can also arrive while the next
  request is up, and the shell alone is not enough, because its acknowledge
  can be one cycle behind the withdrawal. The model fails without either
  (the two fault switches below).

Register model results
^^^^^^^^^^^^^^^^^^^^^^

The figures below were measured with rumur v2025.02.02 on the project
machine (15 cores). The design run uses every core and the fault runs use
one thread, so that each counterexample is a shortest one. The times are the
range over three runs of ``formal/run.sh``. Before the access time-out and
the shell decode were added, the design run took 47,776 states (0.24 s).

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Run
     - States
     - Time
     - Result
   * - Design
     - 854,224 (5,659,340 rules fired)
     - 10.2 to 12.4 s
     - No error, both liveness properties hold
   * - ``FAULT_R5_USB``
     - 4,036
     - 0.03 to 0.04 s
     - Request with no access outstanding
   * - ``FAULT_R5_CORE``
     - 2,975
     - 0.02 s
     - Access accepted while the core end is in reset
   * - ``FAULT_R6``
     - 20
     - 0.01 to 0.03 s
     - The USB domain can never leave reset
   * - ``FAULT_NO_FENCE``
     - 88,905
     - 0.7 s
     - Acknowledge for another access
   * - ``FAULT_LATE_ACK_TAKEN``
     - 25,999
     - 0.15 to 0.17 s
     - Response bundle not held while its toggle is in flight

``FAULT_R5_USB`` keeps the core end running through a USB reset (review
finding R5). The shortest trace launches a read, lets the supervisor declare
clock loss while the toggle sits in the core's synchronizer, and the core
then takes the abandoned request. ``FAULT_R5_CORE`` keeps the USB end running
through a core reset. Its shortest trace starts an access on a stale
``core_end_ready`` while the core is in reset. With that check removed, the
same switch also fails on an acknowledge toggle that falls under the core
reset and looks like a response. ``FAULT_R6`` puts the heartbeat under the
USB reset (review finding R6). Because the supervisor starts in hold, the
port is stuck from power-on, and after a clock loss it is stuck in the same
way.

``FAULT_NO_FENCE`` lets the shell keep waiting for a withdrawn access, as
``shell_registers`` did before the time-out. The shortest trace starts a
read, times it out before the subsystem answers, lets the host start a
second read, and then has the subsystem answer the first one. The shell
passes that answer to the engine, which takes it for the second read.
``FAULT_LATE_ACK_TAKEN`` lets the core end take an acknowledge while
``bus_request`` is low. Its shortest trace has the subsystem answer in the
cycle in which the time-out fires. The host reads the error response, and
one cycle later the shell's acknowledge arrives and inverts the acknowledge
toggle a second time with no access outstanding.

Register testbench cases
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Stimulus and expected outcome
   * - ``reg_usb_loss_mid_request``
     - Stop ``clk_usb`` for 2 µs while a write toggle is in the core's
       synchronizer, in the access engine and in the acknowledge
       synchronizer (three runs). The write is made at most once and never
       after the USB domain leaves reset, no frame is answered twice, and the
       next access completes.
   * - ``reg_usb_reset_mid_request``
     - The same three points with a reset of the ``clk_usb`` domain alone
       while the clock runs.
   * - ``reg_core_reset_mid_request``
     - Reset the ``clk_core`` domain alone with an access in each of the
       same three points. The host gets the error response or, once the
       acknowledge has arrived, the normal one, and the access is never made
       after the reset.
   * - ``reg_access_during_core_reset``
     - Send a register frame while the ``clk_core`` domain is held in reset.
       The response has status 1 and read data 0, and no access is made.
   * - ``reg_first_cycle_after_core_reset``
     - Time a request to reach the USB end in the first ``clk_usb`` cycle
       after the core reset is released. It gets the error response or a
       normal one, never a repeated or lost access, and the next access
       completes normally.
   * - ``reg_first_cycle_after_usb_reset``
     - Send a frame whose first byte is read in the first ``clk_usb`` cycle
       after the USB reset ends. The access completes normally.
   * - ``reg_dropped_access_completes``
     - Reset the ``clk_usb`` domain while the access engine waits for
       ``reg_acknowledge`` on a write. The write is made once, no
       acknowledge toggle follows, and the next access waits until the
       engine is idle.
   * - ``reg_usb_clock_restart``
     - Stop ``clk_usb`` mid-frame, restart it 2% slow, and complete register
       accesses with no board reset while playback and trace continue.
       ``HOST_STATUS`` counts one loss event.
   * - ``reg_power_on_heartbeat``
     - After power-on, the host port leaves reset only after 16 heartbeat
       edges, and a clock that stops before the sixteenth edge keeps it in
       reset.
   * - ``reg_timeout_silent_subsystem``
     - Force the subsystem's ``reg_request`` input low, so that it never
       sees the request that the shell holds, and read ``SCRATCH``. The response has status 1 and read data 0 and comes
       1,024 core cycles after the access reached the core bus (about
       26 µs after the frame). A read of ``SHELL_ID`` then completes normally,
       a read of ``SCRATCH`` gets status 1 at once, ``HOST_TIMEOUTS`` reads 1,
       and a 256-word read of the subsystem answers within 0.2 ms with status
       1. After a core reset the next access completes normally and
       ``HOST_TIMEOUTS`` reads 0.
   * - ``reg_timeout_stale_acknowledge``
     - From ``FAULT_NO_FENCE``. Write a new value to ``SCRATCH`` with the
       subsystem's ``reg_request`` input forced low, and release the force
       1,200 core cycles after the access reached the core bus, so that the
       subsystem makes the write then and acknowledges it 4 cycles later.
       Send a read of ``SCRATCH`` so that it reaches the crossing in the
       first cycle after the time-out. The write gets
       status 1, the read gets status 1 and read data 0, and a read after
       the late acknowledge returns the new value, which the late write has
       made. No response is answered twice.
   * - ``reg_timeout_acknowledge_race``
     - From ``FAULT_LATE_ACK_TAKEN``. Read ``SCRATCH`` with the subsystem's
       ``reg_request`` input forced low, and release the force, with the
       request started on the fitting ``reg_phase``, so that
       ``bus_acknowledge`` is high in cycle 1,024 of ``bus_request`` (normal
       response with the register's value) and, in a second run, in cycle
       1,025 (status 1 and read data 0). In both runs the next access
       completes normally and no second response appears.

Trace ring
~~~~~~~~~~

Trace records are stored in a ring that fills the HyperRAM. The host owns
the read pointer, and a record becomes readable only once its HyperRAM write
has completed. Four pointers describe the ring. Each is a record position
counted modulo 2^22, and the slot of a position is its low 21 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pointer
     - Domain
     - Meaning
   * - Write position
     - ``clk_hram``
     - Position that the ring writer gives the next record
   * - Write pointer
     - ``clk_hram``
     - One past the last record whose HyperRAM write has completed. A Gray
       copy in ``clk_core`` is read as ``TRACE_WRITE_POINTER``.
   * - Read pointer
     - ``clk_hram``
     - First record that the host has not acknowledged, written by the host
       as ``TRACE_READ_POINTER``
   * - Upload pointer
     - ``clk_hram``
     - Next position that the read engine reads for the upload path

Measured as distances from the read pointer, the pointers always satisfy
read ≤ upload ≤ write pointer ≤ write position ≤ read + 2,097,152.

The trace registers (``TRACE_STATUS``, ``TRACE_STATUS_CLEAR``,
``TRACE_READ_POINTER``, ``TRACE_REWIND``, ``HRAM_CAPTURE``, ``HRAM_RETRAIN``,
``TRACE_WRITE_POINTER``) are reached
through the register crossing and then the control crossing from
``clk_core`` to ``clk_hram``, a toggle with a held bundle and a response. All
but ``TRACE_WRITE_POINTER`` are answered by the ``clk_hram`` domain, so their
outcome is ordered against its reset. While that domain is in reset, the core
end of the control crossing answers each of them with the error response.

Normal operation
^^^^^^^^^^^^^^^^

The record writer in the ``clk_core`` domain puts each channel's records
into the record FIFO to ``clk_hram``. The ring writer takes the record at the
head of that FIFO only while the write position is less than 2,097,152 ahead
of the read pointer. It gives the record the write position and queues its
HyperRAM write. Writes complete in order, and the write pointer advances when
a write completes, never when it is issued. While the ring is full the ring
writer waits, the record FIFO fills, and the record writer drops records.

The ring writer and the read engine also pause while the read capture of the
HyperRAM trains, from the release of a ``clk_hram`` reset until the first
training has passed, and for a retrain. An accepted ``HRAM_RETRAIN`` write is
first held, while both go on, until the record FIFO is down to the hold
level or the ring is full, and the pause runs from the end of the hold until
the training has passed. A burst already requested finishes first. Records
meanwhile wait in the record FIFO or are dropped as on a full ring, and the
ring keeps its pointers and contents through a retrain. After a failed
training the ring writer goes on and the read engine stays paused. While a
retrain is held, and after a retrain refused for room, the ring writer
leaves at least 16 slots free (it stops at 2,097,136 records ahead of the
read pointer). The flag of a refusal stays until a retrain is accepted or a
``clk_hram`` reset comes. The trace chapter gives the training, the retrain,
its hold and its pause.

The read engine reads the record at the upload pointer while the upload
pointer differs from the write pointer and the upload FIFO to ``clk_usb`` has
room for it and for the reads already in flight. The upload pointer advances
when the read is issued, and reads complete in order into the upload FIFO. A
trace read frame returns records from that FIFO.

The host reads records and then writes ``TRACE_READ_POINTER`` with the
position after the last record it received. An accepted write updates the
read pointer in one ``clk_hram`` cycle. If the new read pointer is ahead of
the upload pointer, the upload pointer moves to it, and a read in flight for
a position below the new read pointer is discarded when it returns, because
its slot can be rewritten before the data comes back.

Drops and timestamp extensions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Playback never waits for trace. The record writer is the only place where
records are dropped. It drops a record when the record FIFO is full (as the
writer sees it through the FIFO's Gray pointers) or while the ``clk_hram``
domain is in reset, and counts every dropped record in the channel's drop
counter.

The extension rules are those given for trace records. While an extension
is owed, the writer offers it before the channel's next boundary record. If
the extension is dropped, that boundary record is dropped and counted too,
because it could not be dated, and the extension stays owed.

Status bit and read-pointer writes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``ring_reset`` bit of ``TRACE_STATUS`` has the reset value 1 and is set
by every reset of the ``clk_hram`` domain, the power-on reset included. Only
a host write of 1 to ``TRACE_STATUS_CLEAR`` clears it. While it is set, a
write to ``TRACE_READ_POINTER`` gets the error response and leaves the read
pointer unchanged. The check is made in the ``clk_hram`` domain, in the
cycle that would write the read pointer, so no reset can fall between the
check and the update. A value outside the range from the read pointer to the
write pointer also gets the error response, which protects the ring from a
host fault.

Without this rule, a host that has read records 0 to 3,999 of the ring and
has seen ``ring_reset`` clear can lose the race with a reset. The ring
restarts at 0, ten records are written, and the late write of 4,000 makes
the occupancy (10 - 4,000) modulo 2,097,152, so two million stale records
look valid. With the rule, the write of 4,000 gets the error response.

The host follows this procedure.

1. Resynchronize. Write ``TRACE_REWIND``, then read ``TRACE_STATUS``. If
   ``ring_reset`` is set, write ``TRACE_STATUS_CLEAR`` and start this step
   again. Otherwise the read pointer in ``TRACE_STATUS`` is the position of
   the next record, and every record received below that position is valid,
   as in step 3. This keeps the records of a read-pointer write that the
   ring applied but whose response was lost. After a ring reset, records
   are undated until the first extension record arrives.
2. Read records with trace read frames.
3. Optionally read ``TRACE_STATUS``. If ``ring_reset`` is clear, the records
   received so far are valid. If it is set, discard the records received
   since the last validation and go to step 1.
4. Write ``TRACE_READ_POINTER``. If it is accepted, the records received so
   far are valid. If it gets the error response, go to step 1, and keep the
   records that step 3 had already found valid.

A host that starts, reconnects after an unplug or loses a trace read frame
(no response within 10 ms or a bad CRC) also goes to step 1.

Resets of one side
^^^^^^^^^^^^^^^^^^

A reset of the ``clk_hram`` domain alone empties the ring. All four pointers
return to 0, the HyperRAM write and read queues are cleared, ``ring_reset``
is set, and both ends of the record FIFO, the upload FIFO, the write pointer's
Gray crossing and the control crossing are cleared. Records in the record FIFO
and in the upload FIFO are lost with the ring and are not counted as
dropped, because ``ring_reset`` reports the loss. A control request waiting in
the control crossing gets the error response from the core end, and every
channel owes an extension.

A reset of the ``clk_usb`` domain alone (an unplug) clears both ends of the
upload FIFO, discards the read in flight when it returns and sets the upload
pointer to the read pointer. Records read but not acknowledged are therefore
read again. The rewind at the reset is not enough by itself, because a
``TRACE_READ_POINTER`` write that the core end had already taken is finished
after the USB reset and can move the read pointer past the rewound upload
pointer. ``TRACE_REWIND`` repeats the rewind on the host's request. Its write
clears both ends of the upload FIFO, discards the read in flight and sets the
upload pointer to the read pointer. The host writes it at every
resynchronization, when no trace read is running.

A reset of the ``clk_core`` domain alone clears both ends of the record
FIFO and the core end of the control crossing, and it clears
``trace_capture`` with its drop counters and ``TRACE_CONTROL``, so capture
stops until the host enables it again. Records in the record FIFO are lost
without a count. A write burst whose records were cleared from the FIFO
before the controller took them is not published, because the write
pointer advances only when a burst completes. The ring, its pointers and
``ring_reset`` are kept, so the host continues with step 1. A
``TRACE_READ_POINTER`` write that the ring applied just before the core
reset is answered with the error response if the reset reaches the crossing
before the answer has reached its ``clk_usb`` end, and with status 0 after
that, as the register crossing gives. After an error response the read of
``TRACE_STATUS`` in step 1 shows the new read pointer.

Trace model
^^^^^^^^^^^

``formal/trace_ring.m`` models one channel's record writer, the record FIFO,
the ring writer with a one-entry write queue, the read engine with one read
in flight, the upload FIFO, the control crossing and the host software with
the procedure above. The environment can reset either domain, change the
upper timestamp bits and show the record FIFO as full at any time, which
covers a stale view through its Gray pointers. Each action of the
``clk_hram`` domain is a rule of its own, so the actions of that domain can
happen in any order and after any delay.

The model runs in two configurations of the same file, because the ring with
record contents does not fit in the time limit at four slots.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 18 30

   * - Configuration
     - Ring
     - Record FIFO
     - Upload FIFO
     - Hold level, records per retrain
     - Records carry
   * - Ring
     - 4 slots
     - 2
     - 2
     - 1, at most 1
     - Position only
   * - Dating
     - 2 slots
     - 2
     - 1
     - 1, no bound
     - Position, kind and a two-valued upper timestamp

The model also carries the read capture training, the retrain and its hold.
Every reset of the ``clk_hram`` domain starts a first training with its
pattern at slot 0. The host can start a retrain from its run state at any
time, with no spacing, so also right after a training has passed or failed.
It reads the training count in ``HRAM_CAPTURE``, writes ``HRAM_RETRAIN`` with
it, polls ``HRAM_CAPTURE`` until done or failed, and then reads
``TRACE_STATUS`` as an access of its own, whose ``ring_reset`` tells it
whether a reset came in between. After an error response to the write it
reads ``TRACE_STATUS``, and with ``ring_reset`` clear it frees room by its
usual reads and read-pointer writes before it starts again. The response to
the write can be lost, and the host then sends the same write again.

In the ``clk_hram`` domain the write is accepted, ignored or refused as the
trace chapter gives, and a refusal for room sets the retrain-wanted flag. An
accepted write is held. During the hold the ring writer goes on but leaves
the pattern's slot free, and the read engine goes on unless the last
training failed. A write that arrives during the hold is ignored, as during
the training. The hold ends once the record FIFO holds at most the hold
level, or once the ring has no room for a record beside the pattern's slot.
The training then starts once no burst is outstanding, takes its pattern
slot at the write position, writes its pattern and ends with a pass or a
failure, which the environment chooses. Each step is a rule of its own, so
resets of the ``clk_hram`` domain, unplugs, host commands and records fall
between any two of them, the hold included. From the end of the hold the
ring writer and the read engine request nothing until the training ends.
After a pass both go on. After a failure the ring writer goes on, leaving
the pattern's slot free, and the read engine requests nothing until a
retrain passes.

The model has no time, so the ring configuration bounds the records of a
retrain instead of their rate. From the end of a hold to the end of its
training the record writer gives at most one record, which stands for the
1,317 records of the longest pause at the worst legal rate and the 3 of the
level's lag in the trace chapter. With a record FIFO of 2 and a hold level of
1, a training that starts at the level can fill the FIFO but never overflow
it, and one that starts with 2 records overflows it when its record arrives.
Outside that window records arrive with no bound, so the FIFO can be full
when a retrain is accepted, and the ring then writes it down during the
hold. The first training after a ``clk_hram`` reset starts on an empty FIFO
and is not bounded.

The model checks these properties.

* Pointers: the pointer order above holds in every state.
* Stale records: every position between the read pointer and the write
  pointer holds the record written to it since the last reset. A reset
  undefines every slot, so a stale slot is caught when it is read.
* Publication: every read returns the record of its own position.
* Upload FIFO: it never holds more than its depth, and an empty entry is
  never read.
* Order: the host receives the records in position order, with no gap or
  repeat, after every unplug and rewind. After a resynchronization the ring's
  read pointer is one that the host wrote or that a reset set.
* Ring resets: no record received after an unnoticed ring reset is ever
  found valid by step 3 or step 4.
* Dating (dating configuration): every boundary record that reaches the host
  follows an extension, and the upper timestamp bits of the host's reading
  equal those of the record.
* Retrain result: a host that sees done or failed and then ``ring_reset``
  clear must see the result of a training that ended after its write was
  applied.
* Retrain room: after a refusal for room, a read-pointer write that frees a
  slot is followed by no further refusal for room until a retrain is
  accepted or the ring is reset. After a failed training no retrain is
  refused for room, because no upload read could then free any.
* Retrain count (ring configuration): one retrain of the host, its resent
  writes included, starts at most one training.
* Retrain drops (ring configuration): the record FIFO never overflows from
  the end of a retrain's hold to the end of its training, unless the ring
  had no room beside the pattern's slot when the hold ended. This is the
  model's form of the rule that a retrain drops no record below a full ring.
* A response with no request outstanding is an error.
* Deadlock (ring configuration): from every reachable state the host can
  catch up, with all records acknowledged and the writer idle (a rumur
  liveness property).

The model leaves out the following.

* Sizes. The ring has 4 or 2 slots, positions count modulo 8 or 4, and one
  channel stands for four. The two-valued upper timestamp would hide an
  error that needs two changes of the upper bits, but every such error also
  has a shorter form with one change, which the search reaches.
* Frames. Records reach the host one at a time, and a lost frame is not
  modelled. The procedure covers it by resynchronizing.
* Crossings. The Gray FIFOs and the Gray write pointer are exact queues and
  counters, and a reset takes effect in one step. The register transaction
  between the host and the core is one request and response channel whose
  host leg is lost on a USB reset. Its own rules are those of the register
  model.
* The drop counter's value and the range check of read-pointer writes. The
  model's host never writes an out-of-range value, and the model asserts
  that the design never applies one.
* Bandwidth and HyperRAM timing, apart from the record bound of a retrain
  above. The ring compares the exact FIFO level with the hold level, and the
  lag of the level that it sees is part of the one record of the bound. The
  hold can end at any step in which its condition holds, not only the first.
* The training itself. Its reads, settings and window edges are one step
  that passes or fails, and the HyperRAM unit benches cover them.
* The pattern is one slot at model size, so a retrain needs one free slot
  instead of 16, and the retrain-wanted flag and the hold keep one free. The
  hold ends on a full ring when no slot is free beside the pattern's
  (fewer than 48 free in the design). The alignment to 8 slots is not
  modelled.
* Bit 25 (held) of ``HRAM_CAPTURE``. The host reads only done, failed and
  the count, and done and failed read 0 through the hold.
* The training count runs modulo 2 in the ring configuration, which tells
  the count before a training from the count after it, and writes with bit
  0 clear are not modelled. The dating configuration keeps no count, its
  host does not read one and its responses are never lost.
* The host's own policy. It does not read ``HRAM_CAPTURE`` after an error
  response, because in the model such an error comes only from a refusal or
  from a reset before the write was served, and ``TRACE_STATUS`` tells those
  apart. After seeing ``ring_reset`` set in step 3 the host resynchronizes
  at once instead of first polling for the first training, which changes
  nothing that the model checks, because the ring makes no upload read
  before that training has passed. It starts a retrain
  from its run state without reading ``ring_reset`` first, because the read
  of step 3 finds any reset since its last resynchronization. The 1 ms poll
  bound, the ``TRACE_CONTROL`` check and the rule after three failures are
  not modelled.
* A ``clk_core`` reset, which can make a write that gets the error response
  and stops capture until the host enables it again. Its clear of the
  record FIFO matters to the hold. In the ring configuration, whose records
  carry nothing, the state after such a clear is one that the model reaches
  by dropping the same records on arrival, so the model reaches the hold
  that then ends at once.
* The dating configuration writes the pattern and ends the training in one
  step. With the steps apart, an earlier version of the model without the
  count, the separate status read and the retrain-wanted flag took 193 s and
  18.9 million states in that configuration. Every retrain fault switch
  except ``FAULT_REFUSAL_AS_RESET`` runs in the ring configuration, which
  keeps the steps apart.
* The dating configuration bounds no record of a retrain and checks no
  progress property. With the hold and the writes after a failure it
  reaches 20.4 million states, and with the liveness proof it took 240 s on
  three threads, too close to the limit. The ring configuration proves
  progress. Nothing that the host or the ring waits for depends on what the
  records carry, so the proof is not repeated with timestamps.

Its writer had to decide the following.

* Records are dropped in one place only, the record writer, and the ring
  writer waits on a full ring. The ring then never overflows, and no drop
  needs to be reported back across a crossing.
* ``ring_reset`` is sticky, has reset value 1 and gates read-pointer writes
  inside the ``clk_hram`` domain.
* The host finds records valid only through a clear ``TRACE_STATUS`` read or
  an accepted read-pointer write.
* The model found two cases in the plan's unplug rewind, and both rules above
  answer them. A read-pointer write that the core end had taken before the
  unplug lands after the rewind, and the host then gets a record below the
  read pointer (``TRACE_REWIND`` at every resynchronization). A read in flight
  below a new read pointer returns a record written after it (the read is
  discarded).
* The model passes without the extension forced after a dropped boundary
  record, because an extension that was itself dropped stays owed and the
  writer is the only drop point. The rule of the trace record format is kept
  all the same.
* The two configurations are needed because the dating configuration at
  four slots passed 164 million states without finishing in 10 minutes, and
  at three slots its liveness proof did not finish in 6.7 minutes.
* The record FIFO keeps its 2 entries of the earlier model. With them, a
  hold level of 1 and one record per retrain are the only sizes at which the
  level is above 0, a training that starts at the level fits, and one that
  starts above it overflows. They keep the rule of the trace chapter that
  the level plus the records of a pause fit the FIFO. With a hold level of 2
  the model fails the retrain drops property, as ``FAULT_RETRAIN_NO_HOLD``
  does.

Trace model results
^^^^^^^^^^^^^^^^^^^

The figures come from one run of ``make model`` with rumur v2025.02.02 on
the project machine (15 cores, shared with other jobs), with
``FORMAL_THREADS=3``, so that the design runs used three threads, and with
the fault runs on one thread, as for the register model. Without
``FORMAL_THREADS`` the design runs use every core. Each design run finished
within half of the five-minute limit, and the whole run took about 5
minutes. Earlier runs of the dating configuration on a busier machine took
up to 146 s.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Run
     - States
     - Time
     - Result
   * - Ring
     - 10,078,085 (77,661,325 rules fired)
     - 118.8 s
     - No error, liveness holds
   * - Dating
     - 17,380,703 (161,169,625 rules fired)
     - 118.5 s
     - No error, no liveness property
   * - ``FAULT_R5_UPLOAD``
     - 7,025
     - 0.13 s
     - Upload entry read while empty
   * - ``FAULT_R5_HRAM``
     - 188
     - 0.01 s
     - Pointers out of order
   * - ``FAULT_RP_NO_CHECK``
     - 5,688
     - 0.10 s
     - Read pointer moved past the written records
   * - ``FAULT_RP_CHECK_IN_CORE``
     - 11,274
     - 0.19 s
     - Read pointer moved past the written records
   * - ``FAULT_EARLY_PUBLISH``
     - 48
     - 0.00 s
     - A position between the pointers holds no record
   * - ``FAULT_NO_REWIND``
     - 24,709
     - 0.38 s
     - Record out of order
   * - ``FAULT_PATTERN_AT_ZERO``
     - 5,606
     - 0.10 s
     - A position between the pointers holds no record
   * - ``FAULT_RETRAIN_NO_ROOM``
     - 28,166
     - 0.42 s
     - A position between the pointers holds no record
   * - ``FAULT_RETRAIN_NO_PAUSE``
     - 62
     - 0.01 s
     - A position between the pointers holds no record
   * - ``FAULT_RETRAIN_NO_DRAIN``
     - 35,623
     - 0.53 s
     - Record out of order
   * - ``FAULT_STATUS_LATE``
     - 5,010
     - 0.08 s
     - Result of an earlier training taken as the retrain's
   * - ``FAULT_NO_RETRAIN_WANTED``
     - 180,019
     - 2.93 s
     - Retrain refused again after the host made room
   * - ``FAULT_RETRAIN_NO_COUNT``
     - 5,837
     - 0.09 s
     - One retrain write started two trainings
   * - ``FAULT_RETRAIN_NO_HOLD``
     - 3,221
     - 0.05 s
     - Record FIFO overflow in a training below a full ring
   * - ``FAULT_HOLD_NO_RESERVE``
     - 27,486
     - 0.41 s
     - A position between the pointers holds no record
   * - ``FAULT_FAILED_NO_RESERVE``
     - 13,043
     - 0.21 s
     - Retrain refused for room after a failed training
   * - ``FAULT_NO_RESET_EXT`` (dating)
     - 50,678
     - 0.73 s
     - Record with no timestamp extension
   * - ``FAULT_EXT_NOT_PENDING`` (dating)
     - 74,418
     - 1.10 s
     - Record with no timestamp extension
   * - ``FAULT_REFUSAL_AS_RESET`` (dating)
     - 460,404
     - 7.01 s
     - Record with no timestamp extension

The switches re-introduce these faults and show each one found.

* ``FAULT_R5_UPLOAD`` clears only the USB end's read pointer when the upload
  FIFO is reset (review finding R5). In the shortest trace a ring reset sets
  that pointer back to 0 while the other end's write pointer stays, and the
  host reads an entry that was never written.
* ``FAULT_R5_HRAM`` leaves the read and upload pointers out of the HyperRAM
  reset (review finding R5). The write pointer returns to 0 behind them, so
  old ring contents would look new.
* ``FAULT_RP_NO_CHECK`` accepts read-pointer writes while ``ring_reset`` is
  set. The shortest trace is the case above with one record: the host takes
  record 0, the ring is reset, and the write of position 1 lands on an empty
  ring.
* ``FAULT_RP_CHECK_IN_CORE`` makes the check in the ``clk_core`` domain
  against a synchronized copy of ``ring_reset``. The write passes the check
  while the copy still shows the bit clear, and it lands on the ring that
  the reset has already emptied.
* ``FAULT_EARLY_PUBLISH`` advances the write pointer when a write is issued.
  The record is visible before its write has completed.
* ``FAULT_NO_REWIND`` leaves out ``TRACE_REWIND``. A read-pointer write in
  flight at an unplug lands after the reset's rewind, and the host gets
  record 0 when it expects record 1.
* ``FAULT_NO_RESET_EXT`` does not force an extension after a HyperRAM reset.
  The first record of the new ring is a boundary record that the host cannot
  date.
* ``FAULT_EXT_NOT_PENDING`` withdraws the extension request when the
  extension is dropped. The next boundary record is stored with no
  extension before it.
* ``FAULT_PATTERN_AT_ZERO`` writes the pattern of a retrain to slot 0, as
  the first training does. It overwrites a record of the running ring.
* ``FAULT_RETRAIN_NO_ROOM`` accepts a retrain on a full ring. The pattern
  slot is then the slot of the read pointer.
* ``FAULT_RETRAIN_NO_PAUSE`` lets the ring writer go on while a training
  runs. In the shortest trace a record written during the first training
  lands in the pattern slot, is published, and is then overwritten by the
  pattern.
* ``FAULT_RETRAIN_NO_DRAIN`` starts the training with an upload read in
  flight, whose record then comes back wrong.
* ``FAULT_STATUS_LATE`` clears done and failed when the training starts
  instead of when the write is accepted. While the retrain is held, the
  host's first poll after the answer still shows the old result, and its
  status read then finds ``ring_reset`` clear.
* ``FAULT_NO_RETRAIN_WANTED`` lets the ring writer refill the room after a
  refusal. In the shortest trace the ring is full, the retrain is refused,
  the host writes the read pointer one record on, the ring writer takes
  that slot, and the next retrain is refused again.
* ``FAULT_RETRAIN_NO_COUNT`` ignores the count that the write carries. A
  training fails, the host retrains, the retrain fails too, and the response
  is lost. The resent write then starts a second training.
* ``FAULT_REFUSAL_AS_RESET`` is a host that takes a refused retrain for a
  ring reset without reading ``TRACE_STATUS``. It forgets the timestamp
  extension it holds, and the boundary records at its read pointer can no
  longer be dated, although the ring lost none of them.
* ``FAULT_RETRAIN_NO_HOLD`` starts the training at the acceptance, whatever
  the record FIFO holds, as release 1.4 did. In the shortest trace two
  records arrive during the first training, which fails, and the ring
  writer takes neither. The host resynchronizes, reads the count and
  writes ``HRAM_RETRAIN``, which is accepted with the FIFO full and the ring
  empty. The training starts, and the next record finds the FIFO full.
* ``FAULT_HOLD_NO_RESERVE`` lets the ring writer take the pattern's slot
  during the hold. In the shortest trace the first training fails, and the
  ring writer, which goes on after the failure, fills three of the four
  slots. The host's retrain is accepted with one slot free, the ring writer
  takes it during the hold, the hold ends on the full ring, and the pattern
  slot at the write position is the slot of the read pointer, whose record
  the pattern overwrites.
* ``FAULT_FAILED_NO_RESERVE`` lets the ring writer fill the pattern's room
  after a failed training. In the shortest trace the first training fails
  with records in the FIFO, the ring writer fills all four slots, and the
  host's retrain is refused for room. No upload read follows a failure, so
  the host could free no room, and only a ``clk_hram`` reset would end the
  state. The deadlock property does not see it for that reason, so the
  refusal itself is the error.

Trace testbench cases
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Stimulus and expected outcome
   * - ``trace_rp_write_after_hram_reset``
     - The host reads records and ``TRACE_STATUS`` (clear). Reset the
       ``clk_hram`` domain alone, let ten records be written, and then write
       the old read pointer. The write gets the error response, ``ring_reset``
       reads 1, and after resynchronization the host receives the new records
       from position 0 with no stale record.
   * - ``trace_rp_write_meets_hram_reset``
     - Sweep a ``clk_hram`` reset across a read-pointer write in 10 ns
       steps. The write is either applied before the reset (and the ring is
       then empty) or rejected, never applied after it.
   * - ``trace_unplug_mid_upload``
     - Reset the ``clk_usb`` domain while a trace read frame is being sent
       and again while reads are in flight. After resynchronization the host
       receives every record from its last acknowledged position, in order,
       with none missing.
   * - ``trace_unplug_with_rp_write``
     - Reset the ``clk_usb`` domain while a read-pointer write is in flight
       to the ``clk_hram`` domain. After ``TRACE_REWIND`` the first record
       the host receives is the one at the read pointer that
       ``TRACE_STATUS`` reports.
   * - ``trace_rp_write_passes_read``
     - Hold a HyperRAM read in flight while a read-pointer write moves past
       its position and the ring writer refills the slot. The returned data
       is discarded, and the host never receives it.
   * - ``trace_hram_reset_mid_capture``
     - Reset the ``clk_hram`` domain alone with records in the record FIFO,
       the write queue, the read queue and the upload FIFO. The ring is empty
       afterwards, ``ring_reset`` is 1, every channel's first stored record is
       an extension, and playback is not disturbed.
   * - ``trace_publish_after_write``
     - Delay HyperRAM write completion in the memory model.
       ``TRACE_WRITE_POINTER`` and the upload never show a record before its
       write has completed.
   * - ``trace_ring_full_drops``
     - Let the ring fill with no read-pointer writes while four channels
       play. Playback continues, every dropped record is counted, and after
       the host frees the ring each channel's first stored record is an
       extension.
   * - ``trace_extension_dropped``
     - Fill the record FIFO at the moment the upper timestamp bits change,
       so that the extension is dropped. Every stored record is dated
       correctly by the model's reading of the ring.
   * - ``trace_start_extension``
     - After trace start the first stored record of each channel is an
       extension.
