Subsystem
---------

The subsystem (``awg_subsystem``) holds the four channels, an interpolator
behind each of them, the trigger conditioning and the register logic. The
channels and interpolators run on the core clock, each channel through its
own clock gate. The register logic runs on the core clock divided by two,
which the subsystem makes with one ``clock_divider``. The trigger
conditioning runs on the core clock without a gate, so a stopped channel
never holds up a trigger on another channel.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Register logic
     - ``awg_registers``
     - Divided clock, ``always_ff @(posedge clk_divided) if (enable)``
   * - Trigger conditioning
     - ``awg_trigger``
     - Core clock
   * - Channel c
     - ``awg_channel``
     - Gated core clock from the channel's ``clock_gate``
   * - Interpolator c
     - ``awg_interpolator``
     - Core clock

Cycles in this chapter are core cycles. Cycle j starts at rising edge j of
the core clock.

Trigger conditioning
~~~~~~~~~~~~~~~~~~~~

Each trigger pin passes a two-flop synchronizer, a glitch filter and an
edge select, all set by the pin's ``PIN_CONFIG`` register. The filter keeps
a filtered level and takes the synchronized level once it has differed from
the filtered level for M consecutive cycles, where M is the filter length
N, or 1 when N is 0. A pulse that lasts fewer than M cycles at the
synchronizer output is therefore dropped, and one that lasts M cycles or
more gives both of its edges. When the filtered level changes, the pin
gives a conditioned edge if the edge select allows that direction. The
filter runs whatever the edge select, so you can turn a pin on at any time
without getting a false edge from its current level.

Each condition of a channel selects its source with its own register,
``TRIGGER`` for condition 0 and ``TRIGGER_1`` for condition 1. A software
trigger counts for sources 1 to 6. ``SYNC_TRIGGER`` bit c raises it
for condition 0 of channel c and bit c + 4 for condition 1, so source 1 is
the software trigger alone and sources 2 to 6 take the software trigger as
well as their pins. A pin edge and a software trigger of one condition in
the same cycle are one candidate of that condition. The channel takes a
candidate of condition k in the next cycle when both of these hold:

* At least holdoff k has passed since the channel's last taken trigger of
  either condition. Holdoff k is the field of that condition's register, or
  16 when the field is below 16. A candidate in cycle c is taken in cycle
  c + 1 when c + 1 - t0 is at least holdoff k, where t0 is the last cycle in
  which the channel took a trigger of either condition. An ignored candidate
  does not restart the window. After a reset no window is open, so the
  first candidate is taken, of one condition or of both in one cycle, and
  it opens the window for both.
* The channel's clock gate is open in the taken cycle, so that the channel
  sees the pulse. A trigger for a stopped channel is dropped and does not
  start a holdoff.

Candidates of both conditions in the same cycle are judged against the same
t0, each with its own holdoff. When both pass, both are taken in the same
cycle, which becomes the new t0. A pin edge selected by both conditions, or
a ``SYNC_TRIGGER`` write with bits c and c + 4 set, therefore gives both
conditions in one cycle when both holdoffs have passed, and only the
condition whose holdoff has passed when they differ. Because the window is
shared, any two taken cycles of a channel are at least 16 cycles apart, which
the read-ahead of the sequencer and the trace budget rely on.

The taken triggers are one-cycle pulses on the channel's two-bit ``trigger``
input, bit k for condition k, and the taken cycle is the cycle t of the
playback rules. All four channels and both conditions share the pin
conditioning, so a pin edge gives the same t on every channel and every
condition that selects that pin and passes its holdoff.

Trigger latency
~~~~~~~~~~~~~~~

Let k be the clock edge at which the first synchronizer flop takes the new
pin level, and let a be the time from the pin edge to edge k. The trigger
is taken in cycle t = k + M + 2, so the time from the pin edge to the start
of cycle t is a + (M + 2) x 25 ns at 40 MHz. When the pin edge meets the
setup time of edge k, a lies between the setup time and 25 ns plus the
setup time. A pin edge inside the setup and hold window of edge k can be
taken at edge k or at edge k + 1, which adds one cycle.

.. list-table::
   :header-rows: 1

   * - Filter length N
     - Taken cycle t
     - Pin edge to the start of cycle t
   * - 0 or 1
     - k + 3
     - a + 75 ns
   * - 2
     - k + 4
     - a + 100 ns
   * - 3
     - k + 5
     - a + 125 ns
   * - 4
     - k + 6
     - a + 150 ns
   * - 5
     - k + 7
     - a + 175 ns
   * - 6
     - k + 8
     - a + 200 ns
   * - 7
     - k + 9
     - a + 225 ns
   * - 8
     - k + 10
     - a + 250 ns
   * - 9
     - k + 11
     - a + 275 ns
   * - 10
     - k + 12
     - a + 300 ns
   * - 11
     - k + 13
     - a + 325 ns
   * - 12
     - k + 14
     - a + 350 ns
   * - 13
     - k + 15
     - a + 375 ns
   * - 14
     - k + 16
     - a + 400 ns
   * - 15
     - k + 17
     - a + 425 ns

The stages are the two synchronizer flops (edges k and k + 1), the filter,
whose level changes at edge k + M + 1 together with the registered edge,
and the taken-trigger flop at edge k + M + 2. A software trigger is counted
in the ``reg_phase`` cycle of its pulse and taken in the cycle after it, as
the register timing below shows.

The two conditions have the same stages, so these figures hold for
condition 1 exactly as for condition 0, on every channel. From the taken
cycle on the latency is the same for every trigger of either condition. In jump
mode and at the armed start, the first target word leaves the funnel in
cycle t + 4 with its boundary event, and its lane 0 sample leaves the
interpolator unfiltered as output 5 of the word in cycle t + 12.

Interpolator
~~~~~~~~~~~~

The interpolator takes the funnel word W[n] in cycle n and gives the eight
outputs y[8n] to y[8n + 7] in cycle n + 7. The latency is the same for
every word and every channel. The even outputs pass this pipeline, and the
odd outputs and the markers wait in a delay line of the same length.

.. list-table::
   :header-rows: 1

   * - Register written at the end of cycle
     - Content
   * - n
     - Input word with bit 0 cleared, its markers, and the four earlier words
   * - n + 1
     - 28 pre-added pairs x[k - r] + x[k - 13 + r], 17 bits each
   * - n + 2
     - 28 products with the 18-bit coefficients, 35 bits each
   * - n + 3
     - Four sums per output, the rounding constant 2^16 added to the product of pair 6
   * - n + 4
     - Two sums per output
   * - n + 5
     - Full sum shifted right by 17 bits
   * - n + 6
     - Saturated output word and markers

Each product takes one MULT18X18D, 28 per interpolator and 112 in all. The
multiplier columns sit away from the logic that sums their products, so
the products and each of the three adder levels have their own register.
The out-of-context run record of the interpolator gives its size and
speed.

After a core reset the history holds zeros, which is the model's
interpolation with an idle sample of 0. While a channel's clock is stopped,
the interpolator takes the zero word instead of the channel's frozen
output, as the clock gate section gives.

Register port timing
~~~~~~~~~~~~~~~~~~~~

The register logic captures ``reg_request`` and its bundle at the end of
each cycle without ``reg_phase``, and the divided-clock flops read only
that copy. The channel state and the channel pulses reach them the same
way, with the pulses of the two cycles before each divided-clock edge
added up. This keeps a core-clock value that changes at a divided-clock
edge away from the flops of that edge. In silicon the divided clock is a
flop output, so without the copies a simulation of the silicon version
would take the new value where the FPGA version takes the old one.

The table follows one access. The requester raises ``reg_request`` at the
end of a ``reg_phase`` cycle, which starts cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``reg_phase``
     - Port
     - Inside the subsystem
   * - 0
     - 0
     - ``reg_request`` and the bundle held
     - Request captured at the end of the cycle
   * - 1
     - 1
     - Held
     - Access made at the divided-clock edge that ends the cycle
   * - 2
     - 0
     - ``reg_acknowledge`` high, ``reg_read_data`` valid
     - Command, memory write or software trigger on the channel inputs
   * - 3
     - 1
     - ``reg_acknowledge`` high, sampled by the requester, which drops or replaces the request at the end
     - The channel acts on its command or write, and the software trigger is counted
   * - 4
     - 0
     - ``reg_acknowledge`` low
     - ``refused`` from the channel, software trigger taken (t = 4)
   * - 5
     - 1
     - A request presented at the end of cycle 3 is held
     - Next access made at the end of the cycle

An access therefore takes four cycles from request to the sampled
acknowledge, and a requester that keeps ``reg_request`` high with a new
bundle gets one access every four cycles. A request that stays high after
its acknowledge is not taken twice, because the register logic takes no
access at the edge that ends the acknowledge. ``reg_error`` is high with the
acknowledge of an access to an unmapped address or a write to a read-only
register, and the shell answers accesses made while the subsystem is in
reset.

``SYNC_RUN``, ``SYNC_TRIGGER`` and ``SYNC_STOP`` drive the inputs of every
selected channel from the same access, so the channels act in the same
cycle 3 and a software trigger is taken in the same cycle 4 on all of them,
for each condition whose holdoff has passed.
``CYCLE_LOW`` returns the number of the cycle that makes the access
(cycle 1 above), counted from the first cycle after the core reset. The
counter advances by two at every divided-clock edge, so you always read an
even value.

Register behaviour
~~~~~~~~~~~~~~~~~~

A ``TABLE`` or ``WAVE`` low word is held in its own register per channel
and kind. The high word writes the entry or word named by its own address,
with the payload formed by the high word and the low word held last for
that kind, whichever address that low word named. A low word held at reset
is 0.

A new ``IDLE_VALUE`` is in the idle lanes of the stream from W[c + 3] on,
c being cycle 0 of the write in the register port timing above.

The ``INJECT`` arm bits select the next waveform write (bit 16) or table
write (bit 17). The flip mask has bit A set and, with bit 15, bit B. A bit
number of 72 or more flips nothing. The mask goes out with every high-word
write of an armed kind. An arm is cleared two divided-clock cycles after
that write unless the channel refused the write, so a refused write keeps
the arm for the next one. A write to ``INJECT`` in the same cycle as the
clear wins.

The counters take the channel's pulses. ``CORRECTED_COUNT`` and
``UNCORRECTABLE_COUNT`` start at 0 after a core reset and stop at
``0xFFFFFFFF``. ``BOUNDARY_COUNT`` counts boundary events, wraps, and is
cleared when the channel raises ``armed`` after a RUN, so it counts from
the start event on.

``STATUS`` bits 0 to 4 and 8 show the channel outputs, sampled as given
above. Bit 5 is set by a refusal in the channel or in the register logic,
bit 6 by an uncorrectable played word and bit 7 by a table error. Writing 1
to bit 5, 6 or 7 of ``STATUS_CLEAR`` clears that bit, and an event in the
same divided-clock cycle keeps it set.

The register logic refuses these requests itself, sets ``REFUSED`` and
passes nothing to the channel:

* A COMMIT, RUN or STOP (from ``COMMAND``, ``SYNC_RUN`` or ``SYNC_STOP``),
  or a ``TABLE`` or ``WAVE`` word of either half, to a channel whose
  ``CHANNEL_ENABLE`` bit is 0. The other channel registers are written as
  usual.
* Clearing a ``CHANNEL_ENABLE`` bit of a busy channel. The bit stays 1 and
  the other bits of the write take effect. A channel is busy while it shows
  committing, armed or playing, and from a RUN passed to it until it shows
  armed or playing, refuses the RUN or gets a STOP.

Clock gates
~~~~~~~~~~~

Each channel's ``clock_gate`` takes its ``CHANNEL_ENABLE`` bit as
``enable_next`` and the subsystem's ``scan_enable``. The channel's flops
and memory accesses are qualified by the gate's ``enable`` output, so the
silicon gate and the FPGA clock enable give the same behaviour.

A ``CHANNEL_ENABLE`` write made at the end of cycle 1 (the register timing
above) changes ``enable_next`` in cycle 2, and the gate registers it at the
end of cycle 2. When the bit goes to 0, the channel's last clock edge is
the one that ends cycle 2. When it goes to 1, the first clock edge is the
one that ends cycle 3.

A stopped channel keeps its state, and its outputs keep the values of its
last clock edge. The subsystem hides them from the cycle after the first
missing edge:

.. list-table::
   :header-rows: 1

   * - Output
     - While hidden
   * - Interpolator input
     - The zero word, with no markers
   * - ``event_valid``
     - 0
   * - ``refused``, ``corrected``, ``uncorrectable``, ``table_error``, ``armed`` rise
     - Not counted
   * - ``trigger``
     - Not taken

For a disable made at the end of cycle 1, the interpolator takes the zero
word from cycle 4 on. The output words of cycles 4 to 10 belong to words
the channel made before, the words of cycles 11 to 14 carry the decay of
the filter, and the output is zero with no markers from cycle 15 on. After
an enable at the end of cycle 1, the channel's word of cycle 4 is the
first one taken again. Because a busy channel cannot be disabled, the
channel is idle on both sides of the gap.

Core reset
~~~~~~~~~~

The core reset (``rst_n``) is asserted asynchronously and released
synchronously to ``clk``. It clears the control state of the subsystem:

* The divider restarts, and the first cycle after the release is a
  ``reg_phase`` cycle. A request raised at the end of that cycle is taken
  at the end of cycle 2.
* Every register returns to its reset value: ``CHANNEL_ENABLE`` to
  ``0xF`` and all other registers, held low words, arms, counters, sticky
  bits and ``CYCLE_LOW`` to 0. ``PIN_CONFIG`` 0 turns every pin off, and
  ``TRIGGER`` and ``TRIGGER_1`` of 0 select no source.
* The synchronizers, filters and filtered levels go to 0, and each
  channel's shared holdoff counter to its end, so the first candidate after
  the reset is taken.
* The interpolator histories and output registers go to 0. The output
  registers stay at 0 for the first five cycles after the release, while
  the pipeline refills from the cleared history, so the outputs are 0 until
  the first channel words arrive 7 cycles later.
* Each channel goes idle, clears its COMMIT result and its written flag.

The data registers below have no reset, which keeps them off the core reset
net. They hold old or unknown values after the release.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers without a reset
     - Why the old value is never seen
   * - Interpolator
     - Pre-adders, products, adder levels, rounded sum, and the delay line of
       the odd outputs and markers
     - Refilled while the output registers are held at 0
   * - Channel sequencer
     - Segment descriptors, word and pass counters, lane offset, table and
       head words in flight, and the read address
     - Each is read only under a valid bit, issue bit, run state or funnel
       control that the reset clears, and is loaded before that is set
   * - Funnel
     - Decoded body word and the previous word
     - Merged only under the funnel control, which the reset clears
   * - COMMIT engine
     - Entry under check
     - Loaded in the state before the one that reads it

The waveform, table and history SRAM contents survive, but RUN is refused
until a COMMIT has passed again. The gates follow ``CHANNEL_ENABLE``
during the reset, so every channel runs from the first cycle after it.

The divided clock stops while ``rst_n`` is low, so the divided-clock flops
are cleared by the falling edge of ``rst_n`` alone. A simulation of the
silicon version must therefore drive ``rst_n`` high and then low. A
two-state simulator that starts with ``rst_n`` low sees no falling edge and
leaves those flops at their initial value. The FPGA version clocks them
during the reset and has no such limit.
