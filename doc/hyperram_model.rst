HyperRAM device model
~~~~~~~~~~~~~~~~~~~~~

The top-level testbench connects the HyperRAM pins to ``hyperram_model``, a
64-Mbit x8 HyperRAM in fixed-latency mode. It follows the S27KL0641/S27KS0641
data sheet (Register space) and the S80KS2562 256 Mb HYPERRAM data sheet
(HyperBus transaction details, Configuration register 0, Hardware reset, AC
characteristics). It runs linear bursts with the RWDS byte mask and register
writes with zero latency. CR0 resets to 8F1Fh (latency code 6, fixed), so data
starts on the fifteenth CK cycle.

In a read, the model drives RWDS high from CS# falling to the end of the
command (in a write, only then), low through the latency, and then with the
data, the first byte on its rising edge. Each output changes tCKDS after the CK
edge that launches it, and DQ and RWDS float tCKDS after CS# rises. Unwritten
words read as X in Icarus and A5A5h in Verilator. A reset restores CR0 and CR1
and clears the array, as the data sheets tell the host to assume it lost.

Read data eye
^^^^^^^^^^^^^

With the eye on, each read data byte is valid at the pins only from 0.9 ns to
4.1 ns after the RWDS edge that it leaves with, which is the window of the
HyperRAM timing budget (tDSS and tDSH of 0.8 ns and 0.1 ns of board skew,
assumed). The simulated capture flops have no hold time, so the model closes
the window 0.232 ns early in their place, at 3.868 ns, which is the hold of
the slice flops and LUT RAM in the budget. A capture whose sampling point O
after the RWDS edge lies in 0.90 ns <= O < 3.868 ns then reads the byte, as
the budget's window gives. Outside the window DQ carries X in Icarus. In
Verilator, which has no X, it carries the inverse of the byte whose interval
the bit is in (from its RWDS edge to the next one), so a capture that samples
early or late in its own interval reads every bit wrong.

Each DQ bit can have its own skew, which moves its window later against
RWDS. The duty-cycle distortion moves every falling RWDS edge of read data
against its byte, later for a positive value. A negative value delays every
byte and every rising edge instead, because no edge can leave before its
launch. Either way the byte of the falling edge is sampled that much later
(or earlier) than the byte of the rising edge. A stuck bit reads low in every
read, as a DQ line shorted to ground would.

For a capture clock that passes a delay d and an insertion delay G, with a
delay q on every DQ input and no routes, bit b is read correctly while

0.90 + s(b) - min(0, c) <= d + G - q <= 3.868 + s(b) - max(0, c),

where s(b) is the skew of bit b and c the duty-cycle distortion. The read
capture training bench of the HyperRAM controller and the top-level training
cases predict their passing delay settings from this.

The eye can be moved against RWDS, which moves both edges of every bit's
window by the same amount, as a change of temperature or voltage would
between two trainings. A move set while the model runs takes effect at the
next memory read command, so no burst sees two positions. The testbench step
``hram_eye_shift`` (in ps) and the task ``move_eye`` (in ns) set it, and
``+hram_eye_shift_ns`` gives the position from the start. An alternate shift
moves the window by a further amount on every second memory read (the second,
fourth and so on since the start), so a capture within that amount of an edge
passes on one read and fails on the next. Register reads are not counted. The
model reports a position whose window would open before the RWDS edge or
close after 5 ns, alternate shift included. With a shift h and an alternate
shift a, bit b is read correctly in every read while

0.90 + h + max(0, a) + s(b) - min(0, c) <= d + G - q <= 3.868 + h + min(0, a) + s(b) - max(0, c),

and a setting that meets the bound for one of the two positions only passes
on alternate reads.

The eye is on unless a run turns it off, so every testbench that uses the
model reads wrong data from a capture outside the budget's window. The
model's self-test (``tb/unit/hyperram``) probes every bit 20 ps inside and
outside both edges of its window after each data edge, with skews of up to
2 ns, distortions of -0.2 to 0.3 ns, a stuck bit, drifting tCKDS and the
inverted form in Icarus. It must fail when the eye is off.

Withheld read
^^^^^^^^^^^^^

The model can withhold RWDS in one memory read, as a strobe lost on the
board would, so that the controller's read time-out fires. From a chosen
word of the burst on, RWDS stays low and DQ still carries each byte at its
edge, so the read capture sees no edge and stores no word. The words before
it are sent as usual. Register reads are never withheld and are not
counted.

You choose the read with the task ``withhold_read(ahead, from_word)``,
where ``ahead`` counts memory reads from the call (1 is the next one) and
``from_word`` is the first word of the burst without an edge (0 by
default). A later call replaces an armed read, and ``ahead`` 0 disarms it.
``+hram_withhold_read=<n>`` arms the n-th memory read since time zero,
which counts the reads of the first training too, and
``+hram_withhold_word=<k>`` gives its first withheld word. The model prints
the arming and, when CS# rises, the read's number, its length in words and
its CS# times, which it also keeps in ``withheld_read``,
``withheld_start_time`` and ``withheld_end_time`` (-1 until then) for the
testbench. ``reads_withheld`` counts the withheld reads. A withheld read is
no protocol error and does not count in ``error_count``.

The testbench steps ``hram_withhold`` and ``hram_withheld`` of the test
plan call the task and check what the controller made of the read. A read
of the first training or of a retrain counts like any other, so a retrain
started with no burst in flight reads its sweep setting s (a multiple of 4)
in reads s + 1 to s + 4 after the pattern write, and its verify reads are
reads 129 to 132 at four reads per setting.

Plusargs
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+hram_tckds_ns=<ns>``
     - tCKDS, 3.0 ns by default (the task ``set_tckds`` changes it)
   * - ``+hram_tckds_min_ns``, ``_max_ns``, ``_drift_ns_per_us``
     - tCKDS sweeps between the limits, from the minimum at time zero
   * - ``+hram_trwr_cs_high``, ``+hram_reset_keeps_array``
     - CS# stays high for tRWR, and the array survives a reset
   * - ``+hram_eye=<0|1>``
     - Read data eye off or on (on by default)
   * - ``+hram_eye_invert``
     - The inverted byte outside the window in Icarus too
   * - ``+hram_eye_open_ns``, ``+hram_eye_close_ns``, ``+hram_capture_hold_ns``
     - Window edges, 0.9 and 4.1 ns, and the early close, 0.232 ns
   * - ``+hram_eye_shift_ns=<ns>``
     - Eye moved later against RWDS by this much (earlier when negative), 0 by default
   * - ``+hram_eye_alternate_ns=<ns>``
     - Eye moved by this much more on every second memory read, 0 by default
   * - ``+hram_dq<b>_skew_ns=<ns>``
     - Skew of DQ bit b (0 to 7), 0 to 2 ns
   * - ``+hram_rwds_dcd_ns=<ns>``
     - Duty-cycle distortion of RWDS in reads, -1 to 1 ns
   * - ``+hram_dq_stuck_low=<b>``
     - DQ bit b reads low
   * - ``+hram_withhold_read=<n>``, ``+hram_withhold_word=<k>``
     - RWDS withheld from word k (0 by default) of the n-th memory read since time zero

Checks
^^^^^^

Every violation prints ``HYPERRAM ERROR:`` and increments ``error_count``,
which fails your case. The checks cover tCSM (4 us), tCSHI (10 ns), tIS and tIH
(1 ns), tRWR (40 ns, from the third command clock to the end of the first
latency count), tRP, tRH and tRPH (200, 200 and 400 ns), transfers during
reset, CS# edges with CK high, short commands, register accesses of other than
one word, reserved fields, wrapped bursts, bursts past the array, contention,
eye settings out of range and, in Icarus, unknown inputs. The limits are
parameters with assumed values. Verilator ORs the drivers, so there contention
shows only as a 1 against a 0. The model leaves out variable latency, wrapped
and hybrid bursts, deep power down, hybrid sleep, refresh, the power-up time
and CK#.
