Budgets
-------

Trace records leave the four channels through per-channel queues and a
clock-crossing FIFO into a ring in the 64 Mbit HyperRAM, and the host reads
them back through a second FIFO to the USB bridge. The rates, depths and
margins of that path are set here, together with the block RAM count of the
whole design. Figures marked *(assumed)* are not taken from a data sheet of
the parts on the board, and you must check them against the parts before you
rely on the margins. Where
the arithmetic here differs from a figure of the requirements, the
requirements' figure is kept as the budget and the arithmetic is recorded
beside it.

The trace rates and the HyperRAM load below are derived from the formats.
The rates that the simulation measures at the pins are given in the run
record of the rate runs.

Trace record rate
~~~~~~~~~~~~~~~~~

Every boundary of every channel writes one 32-bit boundary record, in the
format given in the section on trace records. A channel also writes an
extension record before its next boundary record whenever timestamp bits
40:12 have changed, which happens at most once every 2^12 = 4,096 core cycles
while records are dense.

The shortest segment is 64 samples, which plays in 16 core cycles. The
holdoff counts from the last taken trigger of either condition, so a
64-sample entry in jump mode
that is cut every 17 cycles ends naturally after 16 cycles and is cut one
cycle later. That gives two boundaries in 17 cycles, which is the highest
legal rate. A trigger period of 16 cycles makes the cut coincide with the
natural end, and longer periods give fewer boundaries per cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Boundaries per channel
     - Records per second, four channels
     - Bandwidth
   * - Minimum segments, no triggers
     - 1 in 16 cycles
     - 10.0 million
     - 40.0 MB/s
   * - Worst legal case
     - 2 in 17 cycles
     - 18.82 million
     - 75.3 MB/s
   * - Extension records, upper bound
     - 1 in 4,096 cycles
     - 0.039 million
     - 0.16 MB/s

The worst legal case with its extension records writes 75.5 MB/s. The second
trigger condition adds no boundaries to it, because a channel's two
conditions share one holdoff window. The
requirements allow 80 MB/s for trace writes at the shortest segments, which
is the rate that 64-bit records would give there (10.0 million records of 8
bytes). The budget keeps the 80 MB/s allowance. The 32-bit record format
leaves 4.5 MB/s of it unused at the worst legal case.

HyperRAM load
~~~~~~~~~~~~~

The HyperRAM carries the trace writes and the upload reads. The upload rate
of 40 MB/s is the requirements' assumed figure for the USB bridge.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace writes
     - Upload reads
     - Load against 140 MB/s
   * - Minimum segments
     - 40.2 MB/s
     - 40 MB/s
     - 80.2 MB/s (57%)
   * - Worst legal case
     - 75.5 MB/s
     - 40 MB/s
     - 115.5 MB/s (82%)

The 140 MB/s usable figure is the requirements'. The arithmetic below checks
what it asks of the controller. An 8-bit bus at 100 MHz DDR moves 200 MB/s
while data flows. Each transaction costs 20 clocks besides its data:

.. list-table::
   :header-rows: 1

   * - Overhead
     - Clocks
   * - Command and address, 48 bits on 8 DDR lines
     - 3
   * - Initial latency, 6 clocks doubled in fixed-latency mode *(assumed)*
     - 12
   * - Read-write recovery with CS# high, 40 ns *(assumed)*
     - 4
   * - CS# setup and hold before and after the burst *(assumed)*
     - 1

A burst of B bytes then runs at 200 MB/s x (B/2) / (B/2 + 20).

.. list-table::
   :header-rows: 1

   * - Burst
     - Efficiency
     - Throughput
   * - 64 bytes
     - 61.5%
     - 123.1 MB/s
   * - 96 bytes
     - 70.6%
     - 141.2 MB/s
   * - 128 bytes
     - 76.2%
     - 152.4 MB/s
   * - 256 bytes
     - 86.5%
     - 173.0 MB/s

The controller must therefore issue trace writes and upload reads in bursts
of at least 96 bytes (24 records) to reach 140 MB/s. The budget uses bursts
of 128 bytes for writes and 256 bytes for upload reads.

The ring holds 8 MB, which is 2,097,152 records. Note that the worst legal
case writes faster than the upload reads, so a host that keeps up with the
upload still loses ground at 35.5 MB/s. The ring then fills in 0.24 s, after
which records are dropped and counted. At minimum segments the trace rate
and the upload rate are almost equal, so you should not expect to upload a
long run of minimum segments without drops.

FIFO depths
~~~~~~~~~~~

The FIFOs are sized for the longest time that their reader can be held off.
A HyperRAM transaction must end within the CS# maximum low time of 4 us
*(assumed, typical of HyperRAM parts)*, so that the memory can refresh. In
fixed-latency mode a refresh is hidden in the doubled initial latency and
adds no stall of its own. The longest stall seen by the trace writer is
therefore one transaction of 4 us followed by the 20 clocks of its own next
transaction, 4.2 us in all.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Worst stall
     - Needed
     - Chosen
   * - Per-channel event queue, LUT RAM
     - All four channels write a boundary and an extension record in one cycle, and the merge takes one record per cycle
     - 4 records
     - 16 records
   * - Trace records, ``clk_core`` to ``clk_hram``
     - A read capture retrain, 69.8 us at 18.86 million records per second (1,317 records), on top of the 720 records of the hold level and the 3 that its comparison lags by
     - 2,040 records
     - 2,048 records (4 EBR)
   * - Upload data, ``clk_hram`` to ``clk_usb``
     - 4.2 us at 40 MB/s (42 words), plus one 256-byte read burst in flight (64 words)
     - 106 words
     - 1,024 words (2 EBR)

A read capture retrain holds the trace FIFO for up to 69.8 us, far longer
than the memory's own stall of 4.2 us (80 records and a write burst being
assembled), and sets its size. The ring holds an accepted retrain until the
FIFO is down to 720 records, so a training that starts there has room for
1,325 records, and the trace FIFO of 2,048 records rides out the 69.8 us at
the worst legal rate with 8 entries to spare, however close together the
retrains come. A hold ends early only on a ring within 3,160 slots of full
(the trace chapter derives the retrain time, the hold level and the drop
table). A single retrain while the ring keeps up starts with
fewer than 64 records and leaves 667 entries free. A full trace FIFO drops
records and counts them, and playback never waits for it. When the host stops reading, the upload FIFO fills and the
HyperRAM reader stops, so no data is lost there.

Block RAM
~~~~~~~~~

The LFE5U-85F has 208 DP16KD blocks of 18 Kbit. The table counts them per
unit. Each memory is mapped in the DP16KD mode that needs the fewest blocks
for its width and depth.

.. list-table::
   :header-rows: 1

   * - Unit
     - Memory
     - Mode
     - Per channel
     - Total
   * - Waveform SRAM
     - 4,096 x 72
     - 1,024 x 18, 4 wide and 4 deep
     - 16
     - 64
   * - Sequence table
     - 512 x 72, entries 0 to 279 used
     - 512 x 36, 2 wide
     - 2
     - 8
   * - History SRAM
     - 2,048 x 72, one read-write and one read port
     - 2,048 x 9, 8 wide
     - 8
     - 32
   * - Window buffer
     - 2,048 x 136 (eight samples and eight markers)
     - 2,048 x 9, 16 wide
     -
     - 16
   * - Trace FIFO
     - 2,048 x 32
     - 2,048 x 9, 4 wide
     -
     - 4
   * - Upload FIFO
     - 1,024 x 32
     - 1,024 x 18, 2 wide
     -
     - 2
   * - DAC bridge
     - Phase-locked transfer in registers, the plan's reserve
     -
     -
     - 4
   * - HyperRAM controller
     - Read and write staging, the plan's reserve
     -
     -
     - 4
   * - USB bridge and register file
     - Host frame buffer of 256 x 32 and the FIFO bridge buffers
     -
     -
     - 2
   * - Total
     -
     -
     -
     - 136 of 208 (65%)

The plan's total was 138, with 24 blocks for trace capture where this count
needs 22. The table of 280 entries still fits the two blocks of each
channel, so the count is unchanged and 72 blocks remain free.

Note that the FPGA version of ``sram_2p`` marks its array ``no_rw_check``.
Its ports never read and write one address in the same cycle, because the
history SRAM is written only during COMMIT. Without the attribute, Yosys must
return the old word on port B when port A writes the same address, which
DP16KD does not guarantee across its ports. It then keeps a second copy of the
array (its memory mapping report gives two replicates for ports), and the
history SRAM needs 16 blocks per channel instead of 8. The utilization
records in ``runs/`` give the count that the whole design reaches.

Utilization by unit
~~~~~~~~~~~~~~~~~~~

The requirements estimate the LUTs, block RAMs and multipliers of each unit.
You measure the same units in the full design with ``make utilization``. It
synthesizes ``awg_top`` a second time from the sources and ``synth_ecp5``
settings of ``make synth``, with the hierarchy kept by
``read_slang --keep-hierarchy`` and ``synth_ecp5 -noflatten``. The front end
then writes one module per instance, named after its instance path, so every
instance keeps its own cells. ``scripts/unit_utilization.py`` adds up the
instances of each unit as the table below assigns them and writes
``build/flow/utilization/units.md``. It fails on an instance that the table
does not assign, on an assigned instance that the netlist lacks and on a cell
type that it does not know, so no cell is left out unseen.

A LUT is counted as nextpnr-ecp5 counts LUT positions before packing: one per
``LUT4``, two per ``CCU2C`` and six per ``TRELLIS_DPR16X4``, four for the data
and two for the write port. The ``TRELLIS_COMB`` figure of the place-and-route
records also holds the carry feed cells that the packer inserts, so it is
higher. No optimization crosses an instance boundary in this run, so its
totals are a little above those of ``make synth``. The report gives both, and
the script fails when the two runs differ in block RAM, multipliers or LUT RAM,
or by more than 10% in LUTs or flip-flops.

In the table, c is the channel, and a name that begins with a dot lies below
``subsystem.g_channel[c].channel_unit``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances below ``awg_top`` (module)
   * - Sequencer x4
     - ``subsystem.g_channel[c].channel_unit`` (``awg_channel``, its own logic), ``.sequencer``
       (``awg_channel_sequencer``), ``.commit`` (``awg_channel_commit``), ``.table_memory``
       (``sram_1rw``), ``.table_decoder`` (``secded_decoder``)
   * - Funnel and splice x4
     - ``.funnel`` (``awg_channel_funnel``, its own logic),
       ``.history_memory`` (``sram_2p``), ``.sequencer.history_a_decoder`` and
       ``.sequencer.history_b_decoder`` (``secded_decoder``)
   * - Waveform SRAM with ECC x4
     - ``.wave_memory`` (``sram_1rw``), ``.encoder``
       (``secded_encoder``), ``.funnel.wave_decoder`` (``secded_decoder``)
   * - Interpolator x4
     - ``subsystem.g_channel[c].interpolator`` (``awg_interpolator``)
   * - DAC bridge and gearboxes
     - ``bridge`` (``dac_bridge``), ``dac_lanes`` (``lvds_lanes``)
   * - Trace capture
     - ``capture`` (``trace_capture``), ``trace`` (``trace_path``) with ``record_fifo``,
       ``upload_fifo``, ``control``, ``pointer`` and ``ring``, ``registers.window``
       (``window_capture``) with its ``buffer`` (``sram_2p``)
   * - HyperRAM controller
     - ``hram`` (``hram_controller``), ``hram.phy`` (``hram_phy``)
   * - USB bridge, register file and reset sequencing
     - ``host`` (``host_port``) with ``supervisor``, ``fifo``, ``frame`` and ``crossing``,
       ``registers`` (``shell_registers``, its own logic), ``subsystem.registers``
       (``awg_registers``), ``subsystem.divider`` (``clock_divider``), ``resets``
       (``awg_resets``) with its four synchronizers, ``clocks`` (``awg_clocks``) and the top
       level's own cells
   * - Trigger conditioning and channel sync
     - ``subsystem.trigger_conditioning`` (``awg_trigger``), ``subsystem`` (``awg_subsystem``,
       its own logic), ``subsystem.g_channel[c].gate`` (``clock_gate``)

Three assignments need a word. The decoded head buffers, which the plan counts
in the funnel and splice, are held in the sequencer module and count there,
and so does the COMMIT engine. The window capture counts as trace capture,
because the plan's 24 trace blocks include the 16 of the window buffer. The
word-clock start-up sequence in ``awg_clocks`` counts as reset sequencing,
because the word-domain reset is held until the sequence has put the word
clock in phase.

The figures of a run, with the commit that they come from, are in the run
record of utilization by unit (``runs/utilization.md``).

The later netlist drop of the requirements, the second trigger condition and
the table of 280 entries, may grow the sequencers by at most a tenth, and the
image must close again on the same pins and clocks. The base is the sequencer
unit of release 1.0 as ``make utilization`` measures it, 9,522 LUTs for the
four sequencers with their COMMIT engines and table decoders, so the limit
is 10,474 LUTs. Its block RAM stays at 8 blocks for the four tables. The pin
and bank plan (``doc/pins.csv``), the pin lines of the LPF and the clock
table (``doc/clocks.csv``) stay those of release 1.0.

HyperRAM timing
~~~~~~~~~~~~~~~

The controller runs on ``clk_hram`` at 100 MHz and drives CK, CK# and CS# from
it through ``ODDRX1F`` cells. Write data and the command leave through
``ODDRX1F`` cells on ``clk_hram_90``, so each byte leaves 2.5 ns after a CK
edge and its eye is centred on the next one. Every one of these pins leaves
through the same kind of cell, so its clock-to-pad delay cancels, and so does
any latency of the cell in whole cycles as long as it is the same in every
cell. The Trellis database of speed grade 8 gives 0.739 ns to 0.743 ns from
the clock of ``ODDRX1F`` to its output and 1.441 ns to 1.734 ns through the
LVCMOS18 output buffer, and nextpnr-ecp5 times neither. No document read
gives the latency. The pages of the ECP5 and ECP5-5G High-Speed I/O
Interface technical note that could be read do not describe the generic X1
DDR output, and the database has only the clock-to-output arc, which does
not say on which clock edge D0 and D1 are taken. The controller covers 0 to
2 such cycles, as the output cell latency rules of the HyperRAM controller
give. Every pin of the interface sits
in DQS group ``RDQ29`` of bank 2, as the pin and bank plan gives.

.. list-table::
   :header-rows: 1

   * - Write path (FPGA to HyperRAM)
     - Setup (ns)
     - Hold (ns)
   * - Half period at 100 MHz DDR, data centred on CK
     - 2.50
     - 2.50
   * - Input setup and hold, tIS and tIH *(assumed)*
     - -1.00
     - -1.00
   * - Output skew between DQ and CK in one DQS group, with the skew of the two primary clocks *(assumed)*
     - -0.30
     - -0.30
   * - Board skew between DQ and CK *(assumed)*
     - -0.10
     - -0.10
   * - Margin
     - 1.10
     - 1.10

Read data is captured by RWDS itself. RWDS passes the input delay cell of its
pin (``DELAYG``, 64 steps) and a ``DCCA`` onto a primary clock, whose rising
edge captures the first byte of each word in slice flops and whose falling
edge writes the word into LUT RAM. Each DQ input passes a ``DELAYF``, whose
delay q the controller trains after every reset of its domain (read capture
training in the trace chapter). The sampling point then lies O after each
RWDS edge at the pins, with

O = d + R + G - D - q,

where d is the RWDS delay cell, R the route from it to the ``DCCA``, G the
insertion delay of the primary clock network and D the route from a DQ delay
cell to a capture flop or LUT RAM. tCKDS moves RWDS and DQ together, so it does
not enter O.

At the pins, DQ is valid from 0.9 ns to 4.1 ns after each RWDS edge (the
skew tDSS and tDSH of 0.8 ns and a board skew of 0.1 ns, both *(assumed)*).
The slice flops and the LUT RAM write need no setup and at most 0.232 ns of
hold in the speed-8 data of the Trellis database (0.213 ns to 0.232 ns at a
flop data input, 0.169 ns to 0.224 ns at a LUT RAM data input), so the
capture works while 0.90 ns <= O <= 3.868 ns. nextpnr-ecp5 gives the
``DCCA`` and the primary clock network no delay and gives no delay through
``DELAYG`` or ``DELAYF``, and the Trellis database holds no delay for them
either. No document read gives G, the delay step or the duty cycle of the
RWDS clock, so all three are assumed. Training takes the place of a known
G. For a given G, the settings that keep every capture load inside the
window are

d + R + G - Dmax - 0.90 >= q >= d + R + G - Dmin - 3.868,

a range of 2.968 ns less the spread of D. Training sees this range on the
grid of its sweep (every 4 steps from 0 to 124) and sets q to the centre of
the passing run. A value of G is covered when that run spans at least W = 32
steps and its centre keeps M = 0.35 ns to both ends of the range. M is the
allowance for what training cannot see: 0.20 ns of drift of G and of the
delay cells after training *(assumed)*, 0.10 ns of duty-cycle distortion of
the RWDS clock, which moves the falling-edge capture *(assumed)*, and 0.05 ns
of clock jitter *(assumed)*. At the nominal step, W is the shortest run whose
centre keeps M from the run's measured ends alone, because the centre lies
within 2 steps of the middle. The step is taken at 25 ps *(assumed)* and
30% either way, and the same step is assumed for d.

No document read gives the step of ``DELAYF`` or ``DELAYG``, their range or
how ``DELAYF`` takes LOADN, MOVE and DIRECTION. The pages of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note that could be read do not
include its description of the input delay, and no copy of the ECP5 and
ECP5-5G Family Data Sheet could be found. The Trellis database holds the
setting in the IOLOGIC of the pin as a 7-bit ``DEL_VALUE``, so the range is
0 to 127 steps, which covers the sweep up to 124 steps and the 64 RWDS
steps. nextpnr-ecp5 packs each ``DELAYF`` into the IOLOGIC of its pin and
times LOADN, MOVE and DIRECTION as register inputs of that IOLOGIC against
its clock, which is ``clk_hram_90`` from the ``ODDRX1F`` of the same pin,
with 0.10 ns of setup and no hold. Whether the cell takes them on that
clock, on another or without one is not known. A move is a MOVE pulse two
``clk_hram`` cycles long, so a cell that stepped on every clock edge while
MOVE is high, rather than once per pulse, would take two or more steps per
move. The sweep would then reach the end of the 127 steps halfway, at half
the resolution, and the covered ranges below would no longer hold.

The table gives the routed figures of the controller placed alone on its
pins and of the full design, each from commit ``0671608``, whose RTL is
that of ``7bc4191`` (see the run record of the read capture training), with
the capture cells held beside the pins by ``constraints/hram_place.py``.

.. list-table::
   :header-rows: 1

   * - Read path (HyperRAM to FPGA), ns
     - Alone, seed 1
     - Alone, seed 2
     - Alone, seed 3
     - Alone, seed 4
     - Full design, seed 1
   * - d, 64 steps of 25 ps *(assumed)*
     - 1.600
     - 1.600
     - 1.600
     - 1.600
     - 1.600
   * - R, routed
     - 1.378
     - 1.378
     - 1.378
     - 1.378
     - 1.378
   * - D, routed, shortest to longest of 16 capture loads
     - 0.438 to 1.201
     - 0.404 to 1.277
     - 0.505 to 1.281
     - 0.518 to 1.277
     - 0.402 to 1.197
   * - Trained q at G of 1.0 and 2.5 ns, nominal step, in steps
     - 36 and 84
     - 36 and 88
     - 32 and 84
     - 36 and 84
     - 36 and 88
   * - G covered, step 17.5 ps
     - 0.233 to 3.277
     - 0.309 to 3.243
     - 0.314 to 3.344
     - 0.309 to 3.357
     - 0.229 to 3.241
   * - G covered, step 25 ps
     - -0.077 to 3.627
     - -0.001 to 3.593
     - 0.004 to 3.694
     - -0.001 to 3.707
     - -0.081 to 3.591
   * - G covered, step 32.5 ps
     - -0.317 to 3.837
     - -0.241 to 3.803
     - -0.236 to 3.904
     - -0.241 to 3.917
     - -0.321 to 3.801

The assumed G of 1.0 to 2.5 ns lies inside every covered range, with at
least 0.686 ns of room below it and 0.741 ns above it, both at the
short step. The 64 RWDS steps put it there. With the 8 steps of the build
before training, every range would start 1.4 ns higher, at 1.32 ns on seed 1
alone at the nominal step, because q can only delay DQ and so cannot move O
later.

What training leaves resting on assumed figures is the eye at the pins
(tDSS, tDSH and the board skew), the step of the delay cells within 30% of
25 ps, the behaviour of ``DELAYF`` as the trace chapter gives it, and the
allowance M. The hold of the capture cells is the speed-8 figure of the
Trellis database, which no document read confirms. G only has to lie in the
covered range. Drift after training is covered only by M until the next
training, which follows every reset of the ``clk_hram`` domain and every
retrain that the host starts with ``HRAM_RETRAIN``.
``scripts/check_hram_timing.py`` reads the routed delays of every run and
fails it unless each of the three covered ranges contains 1.0 to 2.5 ns. It
also fails a run in which a DQ delay cell is not packed into the IOLOGIC of
its pin with its ``ODDRX1F``, LOADN or MOVE of the eight cells is not one
net driven by a ``TRELLIS_FF``, or DIRECTION is not the constant 0.
The capture clock runs only during reads. The capture side is held in reset
outside the data of a read, and its Gray write pointer crosses into
``clk_hram`` through two flops, as the clock crossing table of the shell
chapter gives.

.. list-table::
   :header-rows: 1

   * - Control timing
     - Figure
     - Clocks at 100 MHz
   * - CS# maximum low time, tCSM *(assumed)*
     - 4 us
     - 400
   * - CS# high between transactions, tCSHI *(assumed)*
     - 10 ns
     - 1
   * - Read-write recovery, tRWR *(assumed)*
     - 40 ns
     - 4
   * - Initial latency, fixed mode, latency code 6 *(assumed)*
     - 120 ns
     - 12
   * - RESET# low time, tRP *(assumed)*
     - 200 ns
     - 20
   * - RESET# fall to CS# fall, tRPH *(assumed)*
     - 400 ns
     - 40

The latency count starts with the third command clock, so the first data
clock is the fifteenth. A transaction of n records keeps CS# low for 16 + 2n
clocks, one of them a spare clock after the last CK pulse, and CS# then stays
high for at least 4 clocks, which meets tCSHI and tRWR at once. The longest
burst of 64 records keeps CS# low for 1.44 us, and tCSM would allow 192
records. A write of 32 records therefore costs 20 clocks besides its data and
a read 22 to 25, as the unit testbench measures at 0 to 2 extra clocks of
output cell latency, against the 20 of the load arithmetic above. After a
domain reset the controller keeps RESET# high for 8 clocks, holds it low for
100 clocks and waits 200 clocks from its fall before the first CS#.
