FPGA shell
----------

The shell puts the subsystem on the LFE5U-85F-8BG756. PLL A makes the core
clock and the 280 MHz bit clock from one 560 MHz VCO, and the bit clock runs
the 19 ODDR71B gearboxes of the DAC lanes through the edge-clock network of
banks 6 and 7. CLKDIVF divides the bit clock by 3.5 into the 80 MHz word
clock. The DAC bridge moves every core word of eight samples per channel into
two word-clock words with a fixed latency. PLL B makes the HyperRAM clocks,
and the USB bridge chip supplies the host port clock. The top level is
``awg_top`` in ``rtl/fpga/awg_top.sv``, and its ports are given in the
interface specification.

Figures marked *(assumed)* are not taken from a data sheet of the parts, and
you must check them against the parts before you rely on the margins. The
symbol u stands for one VCO period of PLL A, 1/560 MHz = 1.786 ns, which is
also one bit on the DAC lanes.

Clock plan
~~~~~~~~~~

.. csv-table::
   :file: clocks.csv
   :header-rows: 1

``doc/clocks.csv`` is the only source of these figures.
``scripts/gen_lpf.py`` writes a ``FREQUENCY`` statement for every row into
``constraints/awg.lpf``. nextpnr-ecp5 reads ``FREQUENCY PORT`` and
``FREQUENCY NET`` alike and constrains the net of that name, so the ports use
``PORT`` and the internal clocks use ``NET`` with the name that the netlist
gives them. Every run log must show one ``constraining clock net`` line per
row.

.. list-table::
   :header-rows: 1

   * - PLL
     - Placement
     - Settings
   * - PLL A
     - ``EHXPLL_UL``, fed by ``clk_ref`` on its own input pin
     - CLKI_DIV 1, CLKFB_DIV 28, feedback CLKOP. CLKOP divide 2 (clk_bit), CLKOS divide 14 (clk_core), CLKOS2 and CLKOS3 divide 14 with coarse phase +4 and +5 and fine phase 6 (4.75u and 5.75u)
   * - PLL B
     - ``EHXPLL_UR``, next to the HyperRAM bank, fed over the clock network
     - CLKI_DIV 1, CLKFB_DIV 10, feedback CLKOP. CLKOP divide 6 (clk_hram), CLKOS divide 6 with coarse phase +1 and fine phase 4 (1.5 VCO periods, 90 degrees)

A coarse phase step is one VCO period and a fine step is one eighth of it,
so fine phase 4 adds half a VCO period and fine phase 6 three quarters. The zero-phase coarse setting of an
output is its divider minus one, which gives ``CLKOS2_CPHASE`` 17 and
``CLKOS3_CPHASE`` 18. Both values lie inside the ranges that nextpnr-ecp5
and ecppack accept, as the earlier settings of 16 and 19 did.

The bit clock leaves CLKOP through ``ECLKBRIDGECS`` into the bridge
``ECLKSYNCB``, which nextpnr places at ``BRGECLKSYNC1`` and promotes to ECLK1
of both bank 6 and bank 7. ``CLKDIVF`` takes that edge clock. The bridge comes
before the synchronizer, which is the order that nextpnr-ecp5 maps to its
bridge synchronizer. The other order was not tried. The two phase-sampling clocks pass through ``DCCA`` buffers,
because each drives a single flop and would otherwise be routed in the fabric,
which would move the sampling point by the route delay.

Word-clock start-up
~~~~~~~~~~~~~~~~~~~

The core period is seven bit-clock periods and CLKDIVF divides by 3.5, so a
core period holds exactly two word-clock periods. The bit-clock cycle in which
the edge clock restarts therefore selects one of seven word-clock phases W, u
apart, relative to the core edge. The phase check accepts only W = 5u. When
it fails, a pulse on the ``ALIGNWD`` input of CLKDIVF swallows one bit-clock
cycle, which moves W by 2u. Because 2 and 7 have no common factor, seven slips
visit every phase, and from any start the sequence reaches 5u after at most
six slips.

The sequencer in ``awg_clocks`` runs on ``clk_core`` flops and starts when
the core reset is released, which follows the lock of PLL A.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Action
   * - Settle
     - 64
     - STOP and the CLKDIVF reset stay asserted from the core reset
   * - Release divider
     - 8
     - The CLKDIVF reset is released while the edge clock is stopped
   * - Start
     - 32
     - STOP is released on the rising core edge
   * - Check
     - 64
     - The phase window must be seen in every cycle. The first cycle without it starts a slip.
   * - Slip
     - 16
     - One ``ALIGNWD`` pulse is sent, and the sequence returns to the check
   * - Done
     - 
     - ``word_phase_ok`` is set and releases the word-domain reset

A wrong phase fails in the first cycle of its check, because the samples have
settled during the start or the slip. A start-up that passes at the first
attempt therefore takes 168 core cycles (4.20 us) after the core reset, each
slip adds 17 cycles, and the worst case of six slips takes 270 cycles
(6.75 us). ``startup_attempts`` counts the checks, so it reads 1 to 7 after a
normal start-up, and it saturates at 15. Together with the PLL lock bits and
``word_phase_ok`` it is read in ``CLOCK_STATUS``. If the slips have no
effect, the sequence repeats without end and the word domain stays in reset,
so the DAC pins stay low and the forwarded clock is stopped. You see that
case as bit 2 of ``CLOCK_STATUS`` clear with 15 attempts.

ALIGNWD pulse
^^^^^^^^^^^^^

The ECP5 high-speed I/O technical note (7:1 LVDS receive, word alignment)
states that each ``ALIGNWD`` pulse rotates the 7-bit word by two bits, one
edge-clock cycle, and that seven pulses pass through all seven alignments.
The pulse width and the clock that samples the pin were not found in the
documents read for this project. The shell therefore drives ``ALIGNWD`` the
way the vendor's alignment logic does, as a pulse of one word-clock cycle
from a flop on ``clk_word``. The slip request leaves the sequencer as a core
toggle, which passes a two-flop synchronizer in the word domain, because
during the search a word edge can fall on the core edge. The synchronizer
only decides in which word cycle the pulse is sent. The pulse must arrive
within one word period (D_align <= 12.5 ns) so that it is taken exactly once.

Phase check
^^^^^^^^^^^

A word-clock toggle (``word_toggle``) is sampled by two flops clocked by
PLL A CLKOS2 and CLKOS3, which rise 4.75u and 5.75u after every core edge. The
toggle changes at every word edge, and the two word edges of a core cycle are
7u apart, so at most one of them falls between the samplers, and it does
exactly when the two samples differ. Both samples are static, and each passes
a two-flop synchronizer into the core domain before they are compared.

Let W be the time of the first word edge after a core edge, as seen at the
fabric flops, and D_s the delay from that edge to the toggle at the samplers
(clock-to-output and route). The check passes when 4.75u < W + D_s <= 5.75u,
a window of one u, so exactly one of the seven phases passes for every D_s.
In simulation D_s and the insertion delays are zero, only W = 5u passes, and
its toggle change is a quarter u (0.446 ns) after the early sampler. The
window sits a quarter u later than a centred one because the routed D_s of
this placement is about half a u (0.79 to 0.93 ns), which then puts the
board's toggle change near the middle of the window.

On the board the passing phase stays 5u when D_s, together with the extra
insertion delay of the CLKDIVF path (which no tool in this flow reports),
keeps clear of both sampler edges by the clock uncertainty of 0.30 ns
*(assumed)*. The late edge gives 5u + D_s <= 5.75u - 0.30 ns, that is
D_s <= 1.04 ns, and the early edge gives 5u + D_s >= 4.75u + 0.30 ns, which
holds for any D_s >= 0. A larger offset
moves the passing phase to 4u. The start-up then still settles on one phase,
but the latency is one u shorter than the figure below, and an offset within
0.30 ns of 1.339 ns can let either phase pass. The routed D_s is bounded at
1.04 ns for this reason.

No document read gives the insertion delay of the edge clock or of the
``CLKDIVF`` path. The pages of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note that could be read give only the ``ALIGNWD`` rotation, and no
copy of the ECP5 and ECP5-5G Family Data Sheet could be found. The Trellis
database of speed grade 8 has no entry for ``ECLKBRIDGECS``, ``ECLKSYNCB``
or ``CLKDIVF``. nextpnr-ecp5 gives ``ECLKBRIDGECS``, ``ECLKSYNCB`` and the
edge clock tree no delay, starts the word clock at the ``CLKDIVF`` output
with no insertion, and treats STOP, the ``CLKDIVF`` reset and ``ALIGNWD`` as
end points without a clock, whose arrivals ``scripts/check_shell_timing.py``
bounds.
The passing phase on the board therefore rests on the assumed 0.30 ns and
on an insertion offset that no figure read bounds.

Routed delays of the start-up
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slips search every phase, so the cycle in which STOP is released no
longer decides the final phase, and the STOP release only has to settle
within a core period (D_stop <= 25 ns). The CLKDIVF reset is released 8 core
cycles before STOP, while the edge clock is stopped, so D_reset <= 25 ns as
well. ``constraints/shell_place.py`` still keeps the cells of ``awg_clocks``
beside the bridge synchronizer at X0/Y46, which also keeps the ``ALIGNWD``
and sampler routes short. Every place and route of the full design passes
it with ``--pre-place``, followed by ``constraints/floorplan.py``, which locks
the 26 DP16KD and 28 MULT18X18D of each channel to its own quarter of the
die (see the Full design place and route run record).

``scripts/check_shell_timing.py`` reads the nextpnr report written with
``--detailed-timing-report`` and the run log, and checks every bound of this
chapter. It fails when a net or log line it needs is missing.

Transfer from 40 to 80 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side registers the two selected channels, already cut to 14 bits, and
a toggle that changes with every core cycle. At every word edge the word side
compares the toggle with its copy from the previous edge. When the two agree,
that edge was the second of its core cycle, so a flop marks the next edge as
the first (edge A). Edge A loads outputs 0 to 3 into the lanes, and the next
edge (edge B) loads outputs 4 to 7 from the same core register. The copy and
the marking flop have no reset, so a reset of the word domain alone cannot
change which edge takes which half. No FIFO lies in this path, and its
latency is fixed by the start-up phase.

The bounds below follow from the phase window, with D_s between 0 and
1.04 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Earliest edge A
     - 4.75u - 1.04 ns
     - 7.44 ns
   * - Latest edge A
     - 5.75u
     - 10.27 ns
   * - Latest edge B
     - 10.27 ns + 7u
     - 22.77 ns
   * - Next core edge
     - 14u
     - 25.00 ns
   * - Clock uncertainty, PLL jitter and global skew
     - *(assumed)*
     - 0.30 ns
   * - Setup at edge A, with D_x the routed core-to-word delay
     - 7.44 - D_x - 0.30
     - 7.14 ns - D_x
   * - Hold at edge B, with the shortest clock-to-output of a slice flop,
       0.329 ns in the Trellis database of speed grade 8
     - 25.00 + 0.329 - 22.77 - 0.30
     - 2.26 ns

D_x is bounded at 4.5 ns, which leaves 2.64 ns of setup slack at the edge of
the window. The shell run record gives the routed figures. The check takes
D_x as the largest arrival at a data, clock-enable or select pin of a
word-side flop of the bridge in the detailed nextpnr report. That report does
not name the launching clock of each arrival, so the figure also covers the
word-launched paths into the same flops and can only overstate D_x. The
``Max delay posedge clk_core -> posedge clk_word`` line of the log is not
used, because it also counts the core reset into the word reset flops.

The first bit of output 0 of a core word leaves the pins 22u + W after the
core edge at which the subsystem presents that word. With W = 5u that is 27u
(48.214 ns) at every start-up, and output 4 leaves 7u later. The tests
require this one latency at every start phase. The count includes the
gearbox latency of the ``ODDR71B`` simulation model. No document read gives
the latency of the real cell, so on the board the figure can differ by whole
bit periods, by the same amount on every lane and at every start-up.

DAC bridge and lanes
~~~~~~~~~~~~~~~~~~~~

``dac_bridge`` selects the channels of ``DAC_CONTROL``, cuts each output to
bits 15:2 and packs the lanes as given in the section on DAC lanes. In ramp
mode one counter serves both DACs. It restarts at 0 when ramp mode is entered
and adds 8 per core cycle. In constant mode every sample is ``DAC_PATTERN``.
Test patterns carry no markers, and mode 3 acts as normal mode.

``lvds_lanes`` holds the 19 ``ODDR71B`` gearboxes. Their SCLK is
``clk_word``, their ECLK is the bridged edge clock, and their reset is the
word-domain reset, which keeps every lane low until the phase check passes.
The forwarded clock passes the same gearbox with the constant word 1100011,
so the word alignment that the DAC board takes from it holds for every lane
whatever the gearbox latency is.

Resets
~~~~~~

``awg_resets`` filters the reset button on ``clk_ref``. The button must be
stable for 16 reference cycles (1.6 us) to change the board reset, and the
filter flops start from their power-up values, so power-up gives one board
reset. The board reset holds both PLLs in reset. Every domain reset is
asserted at once and released through three flops on its own clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released on
   * - core
     - Board reset, PLL A not locked
     - ``clk_core``
   * - word
     - Core reset, ``word_phase_ok`` clear
     - ``clk_word``
   * - hram
     - Board reset, PLL B not locked
     - ``clk_hram``
   * - usb
     - Board reset. The host port adds its own hold while the USB clock is lost.
     - ``usb_clock``

At power-up the order is: board reset, usb release, PLL lock, core release,
hram release after PLL B lock, word-clock start-up, word release three word
cycles after ``word_phase_ok``. The host port itself leaves reset only after
16 heartbeat edges of its clock supervisor.

.. list-table::
   :header-rows: 1

   * - Reset of one domain
     - What it does
   * - core
     - Comes from a loss of lock of PLL A. The subsystem, the shell registers, the host port's core side and the bridge's core side restart, the start-up sequence runs again and settles on the same phase, and the word domain is held with it. The usb and hram domains keep running. Both ends of the register crossing are reset together, so an access while the core end is in reset gets the error response (status 1), and an access after the core end is ready again completes normally, as the protocol chapter gives under register transaction. A subsystem or trace control access that the crossing had already given up at its time-out is dropped with the rest, the shell's fence and ``HOST_TIMEOUTS`` are cleared, and the first access after the release reaches the subsystem.
   * - word
     - Comes from a start-up retry. The lanes and the gearboxes are cleared and every DAC pin is low, the forwarded clock included. The word clock keeps running. The first word after the release carries the correct half, and the latency from the core edge to the pins is the same as before (the testbench checks two such resets in mid-traffic at every start phase).
   * - hram
     - Comes from a loss of lock of PLL B. The HyperRAM controller, the ring and both ``clk_hram`` ends of the trace crossings restart, the ring is emptied and ``ring_reset`` is set, as the trace ring rules give. The controller trains its read capture again before the ring takes a record. Playback and the register bus continue, and a trace control access meanwhile gets the error response.
   * - usb
     - Comes from the host port's clock-loss hold. The host port's rules for the register crossing apply, and playback and trace continue.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Content
     - Mechanism
     - Depth
     - Routed delay bound
   * - core, word
     - Held samples and markers, core toggle
     - Phase-locked transfer of one VCO, with the start-up phase check
     - None
     - D_x <= 4.5 ns
   * - word, check samplers
     - ``word_toggle``
     - Sampled by design as a static pattern
     - 1
     - 0 <= D_s <= 1.04 ns
   * - check samplers, core
     - Early and late samples
     - Two-flop synchronizer of a static value
     - 2
     - 20 ns
   * - core, edge clock
     - ECLKSYNCB STOP
     - Released once, the slips then search every phase
     - ECLKSYNCB internal
     - D_stop <= 25 ns
   * - core, word
     - Slip request toggle
     - Two-flop synchronizer, then one ``ALIGNWD`` pulse from a word flop
     - 2
     - D_align <= 12.5 ns
   * - core, edge clock
     - CLKDIVF reset
     - Released while the edge clock is stopped
     - None
     - D_reset <= 25 ns
   * - core, shell registers
     - Start-up attempt count
     - Gray count of ``awg_clocks`` (``startup_attempts_gray``) that changes one bit per step, two capture flops in the shell registers, then converted to binary. Both ends run on ``clk_core``, so the path is also timed as a ``clk_core`` path.
     - 2
     - Arrival skew of the four bits < 25 ns, one ``clk_core`` period
   * - PLL lock, core
     - PLL A and PLL B lock
     - Two-flop synchronizer
     - 2
     - Asynchronous source, not timed
   * - reference, every domain
     - Board reset and domain reset sources
     - Asserted at once, released through a synchronizer
     - 3
     - Asynchronous assertion, not timed
   * - pin, reference
     - Reset button
     - Two-flop synchronizer and a 16-cycle filter
     - 2
     - Asynchronous source, not timed
   * - pins, core
     - Triggers
     - In the subsystem
     - Given by the subsystem
     - Asynchronous source, not timed
   * - usb, core and core, usb
     - Register request and response, dropped-frame count, heartbeat
     - Toggle with a held bundle (``toggle_crossing`` in ``host_crossing``), 4-bit Gray count of dropped frames in ``host_crossing``, heartbeat in ``host_supervisor``
     - 2 flops
     - usb to core <= one ``usb_clock`` period (16.7 ns), and each bit of the dropped-frame Gray count at its first synchronizer flop as well. Core to usb <= one ``clk_core`` period (25 ns)
   * - usb and core
     - Clear of the register crossing
     - OR of the clock-loss hold and the usb and core resets, released by two flops at each end
     - 2 flops
     - Skew between the ends <= 10 ns (``scripts/check_shell_timing.py``)
   * - RWDS capture, hram
     - HyperRAM read words, capture reset
     - Gray-pointer FIFO of 8 words in LUT RAM written on the RWDS falling edge, pointer through two flops. The capture reset changes only while the memory holds RWDS low.
     - 8 words, 2 flops
     - FIFO into ``clk_hram`` <= 10 ns, capture reset <= 20 ns, a trained capture offset inside 0.90 to 3.868 ns for every G of 1.0 to 2.5 ns (``scripts/check_hram_timing.py``)
   * - hram, DQ delay cells
     - LOADN and MOVE of the eight ``DELAYF``
     - Straight from two ``clk_hram`` flops. Each level is held at least two cycles and changes only while the capture side is held in reset. nextpnr-ecp5 times the pins against ``clk_hram_90``, the clock of their IOLOGIC, and a sample one cycle late changes nothing
     - None
     - Arrival at the cells <= 10 ns (``scripts/check_hram_timing.py``)
   * - core, hram
     - Trace records, and the running flag of each end
     - Gray-pointer FIFO of 2,048 x 32 in four DP16KD (``trace_fifo``)
     - 2,048 words, 2 flops
     - Write pointer Gray bus <= one ``clk_core`` period (25 ns)
   * - hram, core
     - Record FIFO read pointer
     - Gray pointer of the same FIFO
     - 2 flops
     - <= one ``clk_hram`` period (10 ns)
   * - hram, usb
     - Upload records, and the running flag of each end
     - Gray-pointer FIFO of 1,024 x 32 in two DP16KD (``trace_fifo``)
     - 1,024 words, 2 flops
     - Write pointer Gray bus <= one ``clk_hram`` period (10 ns)
   * - usb, hram
     - Upload FIFO read pointer
     - Gray pointer of the same FIFO
     - 2 flops
     - <= one ``usb_clock`` period (16.7 ns)
   * - hram, core
     - Ring write pointer for ``TRACE_WRITE_POINTER``
     - Gray counter that steps once per ``clk_hram`` cycle
     - 2 flops
     - <= one ``clk_hram`` period (10 ns)
   * - core, hram
     - Trace register request
     - Toggle with a held bundle (``toggle_crossing`` in ``trace_control``)
     - 2 flops
     - Bundle <= two ``clk_hram`` periods (20 ns)
   * - hram, core
     - Trace register answer
     - Toggle with a held bundle
     - 2 flops
     - Bundle <= two ``clk_core`` periods (50 ns)
   * - core and hram, usb and hram
     - Clears of the trace crossings
     - OR of the domain resets (and the rewind pulse for the upload FIFO), released by two flops at each end
     - 2 flops
     - Skew between the ends <= 10 ns (``scripts/check_shell_timing.py``)
   * - hram, core
     - ``clk_hram`` reset at the write pointer
     - Domain reset at the publication counter, trace clear at the core end
     - 2 flops
     - Skew between the ends <= 10 ns (``scripts/check_shell_timing.py``)
   * - hram, RWDS capture
     - ``clk_hram`` reset at the capture FIFO
     - Domain reset at the read side, ``capture_block`` set at once at the write side
     - None
     - Skew between the ends <= 10 ns (``scripts/check_shell_timing.py``)
   * - core, word
     - Core reset at the slip request
     - One net clears the core toggle and the word-side synchronizer
     - 2
     - Skew between the ends <= 10 ns (``scripts/check_shell_timing.py``)

The first seven rows are checked by ``scripts/check_shell_timing.py`` on
every routed run of the shell (D_s at the early and late sampler, the
``ALIGNWD`` route for D_align, and the skew from the earliest to the latest
arrival of the four Gray bits at the shell registers). The check fails when
any of the four Gray nets is missing from the report. The same script bounds
the trace path rows by the largest delay that nextpnr reports between the two
clocks of each direction, against the tightest bound of that direction (20 ns
from ``clk_core`` to ``clk_hram``, 10 ns from ``clk_hram`` to ``clk_core``
and to ``usb_clock``, and 16.7 ns from ``usb_clock`` to ``clk_hram``), and
the register crossing the same way (16.7 ns from ``usb_clock`` to
``clk_core`` and 25 ns from ``clk_core`` to ``usb_clock``). A
delay within that bound also keeps the skew of a Gray bus within it. The
two pointers of the record FIFO and the dropped-frame count are also bounded
bit by bit, from the launch flop to the first synchronizer flop, against the
tightest bound of their direction, and the check fails when any of their 12
or 4 Gray bits is missing, or when the log has no delay line for one of the
six directions. The delay and clock lines are read after the log's
``Routing complete.`` line, because nextpnr prints the same lines earlier
from its placement estimate, and a log without that line fails the check.
``make pnr`` runs both checks.

The register crossing is bounded by one period of its launching clock, as
the Gray pointers of the trace rows are. From ``usb_clock`` to ``clk_core``
the tightest need is the dropped-frame count, whose Gray code can change at
every ``usb_clock`` edge, so its bits must arrive within one ``usb_clock``
period (16.7 ns) for the core end to read the old or the new count. The
request bundle needs less: the core end reads it at the edge after the
second synchronizer flop has taken the toggle, at least two ``clk_core``
periods (50 ns) after the toggle reached the first flop. Each heartbeat level
lasts 4 ``usb_clock`` cycles (66.7 ns). From ``clk_core`` to ``usb_clock``
the response bundle is read at the edge after the second flop of the
acknowledge synchronizer, at least two ``usb_clock`` periods (33.3 ns) after
the toggle reached the first flop, so one ``clk_core`` period (25 ns) keeps
it settled. The other paths of both directions, the toggles, the ready flag
and the clear of the crossing, are single bits into synchronizers or clear
pins, and the skew of the clear has its own row.

The shell registers convert the captured Gray count g to the binary count b
as b3 = g3, b2 = b3 XOR g2, b1 = b2 XOR g1 and b0 = b1 XOR g0. Because the
count and its capture share ``clk_core``, a read while the count changes
returns the old or the new count with either code. The Gray code keeps that
true if the capture is ever clocked by another domain, and
``tb/unit/host/startup_gray_tb.sv`` checks that every step changes one bit
from 0 to the saturated 15.

Crossing clears
^^^^^^^^^^^^^^^

Each paired crossing is cleared from one point, where the clear paths of its
two ends part. At the register crossing, the trace crossings between
``clk_core`` and ``clk_hram`` and the upload FIFO, that point is the OR gate
of the crossing clear. It clears one release flop at each end through the
flop's asynchronous input, and each release flop drives the clear pins of its
end through an inverter. A ``clk_hram`` reset also clears both ends of the
write pointer and of the capture FIFO. It reaches one end directly on the
domain reset net and the other through a release flop, which is the core
release flop of the trace clear at the write pointer and ``capture_block`` at
the write side of the capture FIFO. The slip request of the start-up sequencer
has both ends on the core reset net.

``scripts/check_shell_timing.py`` takes from the detailed nextpnr report the
arrival at every clear pin of each end and at the asynchronous input of each
release flop on the way, and adds them up from the point where the paths
part. The skew is the latest clear of one end less the earliest clear of the
other, taken both ways, and it must not exceed the protocol chapter's 10 ns.
``--crossing-reset-skew-max`` sets another limit. The check fails when a net or
release flop that it names is missing from the report. The names are those of
the routed netlist, in which synthesis has merged the twin release flops of
each end, and the release flops of ``trace_control`` (in its
``toggle_crossing``), the record FIFO and the
core end of ``trace_pointer`` into one flop per end. If a change renames one
of them, the check fails until you bring the table in the script up to date.
The Crossing clears run record gives the figures of every seed.

The figure covers the routes and inverters from the common point to every
clear pin. The clock of the flop that drives the common point plays no part,
because any delay before that point reaches both ends alike, and neither do
the clocks of the release flops, because they are cleared asynchronously.
nextpnr times a path after a release flop from that flop's clock edge, with a
clock-to-output of 0.395 ns at speed 8, and the check puts the asynchronous
clear-to-output delay of the flop in its place. nextpnr does not model that
delay, so it is taken as 0 to 2 ns *(assumed)*, the same for every slice
flop. It cancels where both ends pass one release flop, and it counts in full
at the write pointer and the capture FIFO, where only one end does. Where the
common point is a gate fed by two domain resets, nextpnr lists one arrival per
launching clock without naming the clock. The check compares like with like
on a net that both ends share, and it takes the whole range of both arrivals
where the ends start on different nets, so the write pointer figure is an upper
bound. The release of a clear is not bounded, because each end leaves it on
its own clock and the protocol chapter gives the order in which the ends may
run again. nextpnr's delay model of speed grade 8 is the only corner.

In normal operation ``capture_enable`` also clears the capture FIFO.
``capture_block`` then clears the write side at once and holds the read side
at zero from the next ``clk_hram`` edge for as long as the clear lasts, while
the memory holds RWDS low. The read side is thus cleared about one
``clk_hram`` period after the write side, but it samples no pointer from that
edge on, so the 10 ns limit is not applied to this clear.
``scripts/check_hram_timing.py`` bounds its route at 20 ns. The DAC bridge has no paired clear, because its
half select has no reset and the word reset clears only the lanes.

Pin and bank plan
~~~~~~~~~~~~~~~~~

.. csv-table::
   :file: pins.csv
   :header-rows: 1

``doc/pins.csv`` is the only source of the LPF. ``scripts/gen_lpf.py`` checks
it against the Trellis database of the LFE5U-85F in the CABGA756 package and
fails on a pin outside the package, a bank that disagrees with the database,
two voltages in one bank, an LVDS port off a true pair A pin or with its B pin
taken, a pin used twice, a top-level port bit without a pin, a bank 8 pin and
a port outside the banks of its interface. It also checks that ``clk_ref``
sits on a PLL input, ``usb_clock`` on a PCLK input, and the HyperRAM pins in
one DQS group with RWDS on its DQS pin. ``tests/cases/pins_bad.csv`` shows it
failing. nextpnr-ecp5 calls the LVDS standard ``LVDS``, and the generator
writes that name for ``LVDS25``.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Use
   * - 0
     - 3.3 V
     - Reference clock, reset button, triggers
   * - 1
     - 3.3 V
     - USB bridge
   * - 2
     - 1.8 V
     - HyperRAM
   * - 3 and 4
     - 
     - Unused
   * - 6
     - 2.5 V
     - DAC A and the forwarded clock
   * - 7
     - 2.5 V
     - DAC B
   * - 8
     - 
     - Configuration

The database gives these facts that the plan relies on.

* Bank 6 has 16 bonded A/B pairs (rows 47 to 92) and bank 7 has 12 (rows 11
  to 44), as the plan assumed. nextpnr places ODDR71B only at A or C
  positions, and true LVDS outputs use the A pin with B as its complement.
* DAC A uses the pairs of rows 53, 59, 62, 65, 71, 74, 77, 80 and 83 and the
  clock uses row 68. DAC B uses rows 14 to 38. The pairs with PCLK, GPLL or
  VREF functions are left free.
* No package pin is a dedicated input of two PLLs. ``clk_ref`` sits in bank 0
  on B3 (``ULC_GPLL1T_IN``), the dedicated input of the upper-left PLL, which
  is PLL A. PLL B takes ``clk_ref`` over the primary clock network.
* ``usb_clock`` sits on A18 (``PCLKT1_0``) in bank 1 with the rest of the USB
  bridge, which leaves bank 0 to the reference, the button and the triggers.

HyperRAM pins
^^^^^^^^^^^^^

All 13 HyperRAM pins sit in DQS group ``RDQ29`` of bank 2 at 1.8 V (LVCMOS18).
RWDS is on the group's DQS pin K31, CK and CK# on the true pair of row 23
(F31, E32) so that a differential standard can be used later, and DQ, CS# and
RESET# on the rest of the group. CS# has a pull-up and RWDS a pull-down. The
pull-up holds CS# high while the ``clk_hram`` domain is in reset, because the
controller then releases the pin. The HyperRAM timing budget belongs to the
controller.

DAC lane timing budget
~~~~~~~~~~~~~~~~~~~~~~

The lanes run at 560 Mb/s, a bit period of 1.786 ns. The forwarded clock
leaves through the same gearboxes, so clock and data edges leave the FPGA
aligned and the DAC board samples each bit against the forwarded clock. DAC B
has no clock pair of its own and is timed against the clock in bank 6, so it
also carries the skew between the edge clocks of the two banks. No data sheet
of the DAC was read, and no document read gives any ECP5 figure of the
table. The pages of the ECP5 and ECP5-5G High-Speed I/O Interface technical
note that could be read refer you to the External Switching Characteristics
section of the ECP5 and ECP5-5G Family Data Sheet, of which no copy could be
found. Their only transmit figure is an example in the section on clock-to-out
constraints for transmit interfaces, 0.16 ns either side of the clock for the
X2 aligned transmit interface at 400 MHz, an interface of another gearing,
which is not used here. The Trellis database of speed grade 8 gives the LVDS
output buffer as 0.957 ns to 0.959 ns for every pin and has no entry for
``ODDR71B`` or the edge clock tree, and nextpnr-ecp5 ignores the output side
of the IOLOGIC, so neither gives a skew.

.. list-table::
   :header-rows: 1

   * - Item
     - DAC A
     - DAC B
   * - Bit period
     - 1.786 ns
     - 1.786 ns
   * - ODDR71B lane-to-lane output skew in one bank *(assumed)*
     - 0.200 ns
     - 0.200 ns
   * - Skew between the bank 6 and bank 7 edge clocks *(assumed)*
     - 
     - 0.300 ns
   * - PLL output jitter, peak to peak *(assumed)*
     - 0.100 ns
     - 0.100 ns
   * - Package skew *(assumed)*
     - 0.050 ns
     - 0.050 ns
   * - Board skew, pairs matched in length *(assumed)*
     - 0.100 ns
     - 0.100 ns
   * - DAC setup time *(assumed)*
     - 0.250 ns
     - 0.250 ns
   * - DAC hold time *(assumed)*
     - 0.250 ns
     - 0.250 ns
   * - Remaining eye
     - 0.836 ns
     - 0.536 ns

Every item is a total width, and the remaining eye is the bit period less
their sum. With these figures both DACs close with margin. The two figures
that decide the result are the lane skew of the 7:1 gearbox and the DAC's
sampling window, and both must be taken from the data sheets once the DAC part
is chosen. The external figures used here (560 Mb/s, 19 pairs at 2.5 V on
the left side) agree with each other and with the clock plan, since 80 MHz
times 7 bits is 560 Mb/s and 280 MHz on both edges is the same rate.

Floorplan
~~~~~~~~~

Three scripts run in nextpnr-ecp5 with ``--pre-place`` before placement, in
the order of ``PLACEMENT`` in the Makefile: ``constraints/shell_place.py``,
``constraints/floorplan.py`` and ``constraints/hram_place.py``. The floorplan
script locks every block RAM and multiplier of the four channels to a site,
and the other two hold small groups of shell cells in regions beside the
clock and I/O cells that they serve. The static placer places everything
else. Each script stops nextpnr when it finds none of its cells, and the
floorplan script also when a channel has other than 26 DP16KD or an
interpolator phase other than 7 MULT18X18D, so a netlist whose names have
changed cannot be placed without them.

Coordinates are those of the nextpnr grid, 127 columns by 96 rows, with X
counted from the left edge and Y from the top edge. The LFE5U-85F has its
multipliers in rows Y10, Y34 and Y58 and its block RAM in rows Y22, Y46, Y70
and Y82, with 52 sites in each row.

Channel quarters
^^^^^^^^^^^^^^^^

A channel has 26 DP16KD, exactly half of a block RAM row, and 28
MULT18X18D, two more than half of a multiplier row. Each channel therefore
takes one half of a block RAM row and one half of a multiplier row, that is
the first or the last 26 sites of the row in X order. The two multipliers
that a half row lacks come from the middle row Y34, at the sites of the same
half that lie nearest to the centre of the channel's half row, so the top and
the bottom channel of one side share that half of Y34.

.. list-table::
   :header-rows: 1

   * - Channel
     - Quarter
     - DP16KD sites
     - MULT18X18D sites
   * - 0
     - Top left
     - Y22, left 26
     - Y10, left 26, and 2 in the left half of Y34
   * - 1
     - Top right
     - Y22, right 26
     - Y10, right 26, and 2 in the right half of Y34
   * - 2
     - Bottom left
     - Y70, left 26
     - Y58, left 26, and 2 in the left half of Y34
   * - 3
     - Bottom right
     - Y70, right 26
     - Y58, right 26, and 2 in the right half of Y34

Within its half row a channel's block RAM runs from left to right as four
history blocks, the 16 waveform blocks, the two table blocks and the other
four history blocks. The multipliers follow phase by phase from the left, so
the last two of phase 3 take the sites in Y34. The block RAM row of a channel
lies 12 rows from its multiplier row, and its memories and filter share one
band of the die. Rows Y46 and Y82 and the rest of Y34 are left to the placer
for the shell.

The locks are needed because neither placer spreads the four channels over
these rows on its own. On the netlist of commit ``3f7f479`` the static placer,
which legalises block RAM and multipliers only once their overlap is below
15%, stopped at a block RAM overlap of 15.2% and never went on to the logic.
The heap placer kept the logic close to the fixed pins on the left and top
edges and filled about 44% of the die, and router2 still had 19,345 overused
wires at its ninth iteration. With the locks the static placer spreads the
logic over the whole die, and the floorplan runs of commit ``f8cc229``
routed in 7 min 18 s to 9 min 29 s. The Full design place and route run
record gives these runs.

The quarters take no account of the DAC pins, because ``DAC_CONTROL`` can
send any two of the four channels to the DACs. The transfer into the word
domain is bounded in the routed delays instead (D_x <= 4.5 ns), and seeds 1
to 4 of commit ``eff4a66`` reach at most 2.43 to 2.78 ns.

Start-up and capture regions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Region
     - Script
     - Columns
     - Rows
     - Cells
     - Beside
   * - ``startup``
     - ``shell_place.py``
     - X2 to X14
     - Y36 to Y56
     - Every LUT and flop of ``awg_clocks`` (instance ``clocks``)
     - ``ECLKBRIDGECS``, the bridge ``ECLKSYNCB`` and ``CLKDIVF`` at X0/Y46
   * - ``hram_capture``
     - ``hram_place.py``
     - X120 to X125
     - Y20 to Y35
     - Capture flops ``rise_byte``, LUT RAM FIFO ``slot`` and its write pointer (``write_count``, ``write_gray``) of ``hram.phy``
     - DQS group ``RDQ29``, pins at X126, Y23 to Y32

The start-up sequencer drives the STOP input of the bridge synchronizer, the
CLKDIVF reset and ``ALIGNWD``, and the placer does not pull cells towards an
asynchronous pin on its own. Without the region it put the sequencer at
X53/Y26, and the STOP release arrived 6.05 to 6.83 ns after its core edge
(Shell place and route run record, whole design before commit ``a07f7e0``).
A first region of X1 to X8 and Y40 to Y52 left the heap placer no legal slice
for the falling-edge STOP flop, so the region was widened to its present
size. Those three routes now have wide bounds (25 ns, 25 ns and 12.5 ns), but
the region also holds the word toggle and both phase samplers, whose route
has the tightest bound of the shell. On seeds 1 to 4 of commit ``eff4a66`` it
is 0.71 to 0.97 ns against 1.04 ns.

The read capture of the HyperRAM works while the sampling offset O lies in
0.90 to 3.868 ns (HyperRAM timing in the Budgets chapter), and O falls with
the route from a DQ delay cell to its capture flop or LUT RAM, so the spread
of those routes narrows the run of DQ delay settings that training can
centre in. The region holds them within a few
columns of the pins. With the controller placed alone on its pins (HyperRAM
controller place and route run record, RTL of commit ``c52c815``), the
longest DQ route to a capture load on seeds 1 to 4 fell from 1.473 ns without
the region to 1.430 ns with it. A narrower region of X122 to X125 and Y22 to
Y33 moved the worst margin by only 0.003 ns on the netlist of commit
``e2cd7f9``, so the wider one was kept. In the full design the routes are
0.402 to 1.197 ns on seed 1 of commit ``0671608``, the first with the trained
capture.

Pin sides
^^^^^^^^^

The board puts the LVDS pairs on the left side, which faces the DAC
connector, and the pin and bank plan above gives every pin. The table shows
where each interface meets the die and what holds its logic near the pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side, bank, VCCIO
     - Pins on the grid
     - Logic at the pins
   * - DAC A, 8 data pairs, marker pair and forwarded clock pair
     - Left, bank 6, 2.5 V
     - X0, pairs of rows Y53 to Y83, clock on Y68
     - ``ODDR71B`` in the IOLOGIC of each pin, edge clock ECLK1 of the bank from the bridge at X0/Y46, start-up region
   * - DAC B, 8 data pairs and marker pair
     - Left, bank 7, 2.5 V
     - X0, pairs of rows Y14 to Y38
     - The same, ECLK1 of bank 7
   * - HyperRAM
     - Right, bank 2, 1.8 V
     - X126, Y23 to Y32, DQS group ``RDQ29``
     - ``ODDRX1F``, ``DELAYF`` on DQ and ``DELAYG`` on RWDS in the IOLOGIC, capture region, PLL B at X125/Y4 (``EHXPLL_UR``)
   * - USB bridge
     - Top, bank 1, 3.3 V
     - ``usb_clock`` on ``PCLKT1_0`` (A18)
     - ``IFS1P3BX``, ``IFS1P3DX``, ``OFS1P3BX`` and ``OFS1P3DX`` pad registers and ``DELAYG`` in the ``SIOLOGIC`` of every bridge pin
   * - Triggers, reference clock, reset button
     - Top, bank 0, 3.3 V
     - ``clk_ref`` on B3 (``ULC_GPLL1T_IN``)
     - PLL A at X1/Y4 (``EHXPLL_UL``) on the dedicated input of ``clk_ref``

The bridge synchronizer at X0/Y46 lies between bank 7 (rows 11 to 44) and
bank 6 (rows 47 to 92) and drives the edge clock of both, so one bit clock
serves both DACs. The triggers and
the reset button are asynchronous inputs that pass two-flop synchronizers,
and their logic has no region.

The host port has no region either. Every register on a USB pin sits in the
I/O logic of its pad (``SIOLOGIC`` on the top side), with the fixed input
delay on RXF#, TXE# and the data inputs, so the pins fix its placement.
Only the fabric logic behind TXE# is left to the placer, and make pnr bounds
its routed legs, as the timing at 60 MHz in the Host port chapter gives.
``scripts/check_io_registers.py`` fails a routed run in which a USB, DAC or
HyperRAM output register is not in its pad.

Placement picture
^^^^^^^^^^^^^^^^^

.. figure:: ../runs/full_design_static_seed1_placement.png
   :alt: Static placement of the full design on seed 1 of commit 790cde8

   Placement of ``awg_top`` on seed 1 of commit ``790cde8`` (release 1.4), static placer
   with the three scripts

The picture is seed 1 of the release run of commit ``790cde8``, written by ``make pnr SEED=1``
through ``scripts/flow_report.py``. Every grid tile is drawn as a square of
6 pixels, X to the right and Y downwards as in the tables above. Blue tiles
hold logic, purple ones distributed RAM, green ones block RAM, red ones
multipliers, orange ones I/O and magenta ones clock cells, and a darker tile
holds more cells. You can see the channel rows in Y10, Y22, Y58 and Y70, the
pairs of multipliers in Y34, the block RAM of the shell in Y46, the DAC pins
down the left edge, the HyperRAM pins on the right edge, the USB and trigger
pins on the top edge and the logic
spread over the whole width. The purple cluster right of the centre holds
the event queues of ``trace_capture``, 60 of the 69 distributed RAM write
ports. Every ``make pnr`` run writes the same picture into its
``records`` folder, so you can compare a new placement with this one.

Simulation models
~~~~~~~~~~~~~~~~~

``tb/primitives`` holds behavioural models of every ECP5 primitive that the
shell instantiates. The table gives those of the clock and DAC path.
``ODDRX1F``, ``DELAYG`` and ``DELAYF`` are described in the trace chapter,
and ``DELAYG`` also takes the ``SCLK_ZEROHOLD`` mode of the USB inputs as 59
steps of the assumed 25 ps. The pad registers ``IFS1P3BX``, ``IFS1P3DX``,
``OFS1P3BX`` and ``OFS1P3DX`` are flops with a clock enable and an
asynchronous set or clear, ``BB`` and ``TRELLIS_IO`` are bidirectional pads
and ``LUT4`` is a four-input lookup table. ``DP16KD`` and ``MULT18X18D``
serve the netlist smoke test. They are written from the
documented behaviour and run in Verilator 5 with ``--timing`` and in Icarus
Verilog 13.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``EHXPLLL``
     - Measures the CLKI period, runs a VCO from CLKI_DIV, CLKFB_DIV and the feedback divider, and makes each output from its divider, coarse phase and fine phase. LOCK rises 16 reference periods after the reset is released. The VCO process wakes only at the half periods that change an output and steps the time through the others with the delay and 1 ps rounding of a wake at each, so every edge, and the stop at the first half period after RST, falls on the same picosecond as with a wake at every half period. A reset shorter than the gap to the next output change would restart the VCO late, which the filtered board reset never gives.
   * - ``ECLKSYNCB``
     - Takes STOP through two falling-edge stages, so the output starts and stops while ECLKI is low
   * - ``CLKDIVF``
     - Divides by 3.5 (high for 4 half periods, low for 3) or by 2. After its reset it starts on a rising CLKI edge. ``ALIGNWD`` is taken on rising CLKI edges, and each pulse holds the count for one CLKI cycle while CDIVX is low, which moves every later edge one CLKI cycle later. A pulse longer than one CDIVX cycle is reported as not modelled.
   * - ``ODDR71B``
     - Takes D0 to D6 on the SCLK rising edge, loads them on the next ECLK edge and sends D0 first, one bit per ECLK edge
   * - ``ECLKBRIDGECS``, ``DCCA``
     - Clock multiplexer, and a clock buffer whose enable changes while the clock is low

No document read describes ``ECLKSYNCB``, ``CLKDIVF`` or ``ODDR71B``
beyond the ``ALIGNWD`` rotation, so the behaviour in this table is assumed.

You select the word-clock start phase of a simulation with plusargs of the
``CLKDIVF`` model. ``+clkdivf_first_delay=N`` delays the first start after a
reset by N extra bit-clock cycles and ``+clkdivf_delay=N`` delays every later
start (and the first one too when ``+clkdivf_first_delay`` is absent). N runs
from 0 to 6, and each extra cycle moves the word clock by 2u, so the seven
values give the seven phases. With both plusargs at 0 the rising-edge release
gives a word phase of 4u. ``+clkdivf_ignore_align`` makes the model ignore
``ALIGNWD``, so that no slip takes effect.

``scripts/shell_tb.sh`` runs ``tb/shell/tb_dac_path.sv`` in both simulators
at every first-start delay, with two word-domain resets in mid-traffic and
the ramp and constant patterns. Every run must pass the check at 5u after the
number of attempts that its delay gives, and all 14 runs must show the same
latency. A run with ``+clkdivf_ignore_align`` must keep the word domain in
reset. The testbench decodes all 19 lanes at the pins and checks every
sample, marker and half against the core word that carried it, and that the
latency does not change. The script also builds the testbench with
``tb/shell/old_window.sv``, which moves the samplers back to 3.5u and 6.5u,
and that run must fail because phase 4u passes.
