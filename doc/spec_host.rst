Host port
---------

The host port connects the USB FIFO bridge chip to the register bus. It runs
on the bridge's 60 MHz ``usb_clock`` and hands each register access to the
``clk_core`` domain through the register crossing of the clock-domain
protocols. In the ``usb_clock`` domain, ``host_fifo`` drives the bridge pins
and ``host_frame`` parses request frames, checks their CRC, runs their
register bursts and sends the responses. ``host_crossing`` carries one access
at a time to the core side, where it becomes a request on the core register
bus. ``host_supervisor`` watches ``usb_clock`` from the core domain and holds
the USB domain in reset while the clock is missing. ``shell_registers`` sits
outside ``host_port`` in the core domain, decodes the bus and either answers
from the shell registers or forwards the access to the subsystem register
port.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``host_fifo``
     - ``usb_clock``
     - Bridge pins, 4-byte receive and send buffers, bus turnaround
   * - ``host_frame``
     - ``usb_clock``
     - Frame parser, CRC, 256-word burst buffer (one DP16KD), responses
   * - ``host_crossing``
     - Both
     - Register crossing on ``toggle_crossing`` (request and acknowledge
       toggles with held bundles, end resets), access engine, dropped-frame
       count
   * - ``host_supervisor``
     - Both
     - Heartbeat in ``usb_clock``, clock-loss detection and hold in
       ``clk_core``
   * - ``shell_registers``
     - ``clk_core``
     - Shell registers, forwarding to the subsystem register port

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``usb_clock``
     - in
     - 1
     - Bridge CLKOUT, 60 MHz
   * - ``usb_rst_n``
     - in
     - 1
     - Reset source of the USB domain besides clock loss, asynchronous, 1 when unused
   * - ``usb_data_in``, ``usb_data_out``
     - in, out
     - 8 each
     - Bridge data bus as seen at the pins
   * - ``usb_data_drive``
     - out
     - 1
     - Fabric copy of the data-bus enable, for the benches
   * - ``usb_data_release``
     - out
     - 8
     - Released state of each data pin, from its own tristate register in the PIO
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - Bridge flags
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - Bridge strobes
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1 each
     - Core clock and core reset
   * - ``bus_request``
     - out
     - 1
     - Core register request, held until acknowledged or withdrawn by the access time-out
   * - ``bus_write``, ``bus_address``, ``bus_write_data``
     - out
     - 1, 24, 32
     - Held with ``bus_request``
   * - ``bus_acknowledge``
     - in
     - 1
     - High for one ``clk_core`` cycle per request
   * - ``bus_read_data``, ``bus_error``
     - in
     - 32, 1
     - Valid with ``bus_acknowledge``
   * - ``usb_clock_lost``
     - out
     - 1
     - The supervisor holds the USB domain in reset (also from power-on until the clock runs)
   * - ``dropped_frames``, ``clock_loss_count``
     - out
     - 16 each
     - Counters for ``HOST_STATUS``, core domain, wrapping, cleared by the core reset
   * - ``usb_domain_rst_n``
     - out
     - 1
     - Reset of the USB domain (board reset or clock-loss hold), released on ``usb_clock``, for the upload FIFO of the trace path
   * - ``upload_available``
     - in
     - 11
     - Records in the upload FIFO as the ``usb_clock`` side sees them
   * - ``upload_data``
     - in
     - 32
     - Head record of the upload FIFO
   * - ``upload_take``
     - out
     - 1
     - Removes the head record, one ``usb_clock`` cycle per record

On the core bus, ``bus_request`` rises with its bundle and stays high until
the cycle in which ``bus_acknowledge`` is high. It falls at the end of that
cycle, and the responder must not take a request in the next cycle. The one
exception is the access time-out of the register crossing, which drops
``bus_request`` without an acknowledge. A request that falls before its
acknowledge is withdrawn, and the responder must not acknowledge it. An
acknowledge in the cycle after the withdrawal, which a responder sets before
it can see the request fall, is ignored by the crossing.
``shell_registers`` answers a shell address (bit 23 set) one cycle after the
request. It forwards any other address to the subsystem port, raising
``reg_request`` at the end of a ``reg_phase`` cycle, sampling
``reg_acknowledge`` only in ``reg_phase`` cycles and dropping the request at
the end of the acknowledging phase cycle. When a subsystem or trace control
access is withdrawn, ``shell_registers`` keeps ``reg_request`` or
``control_request`` up until that port answers, drops the answer and counts
the time-out in ``HOST_TIMEOUTS``. Until the answer comes, it answers every
new access to that port with the error response one cycle after the request,
and it serves its own registers as usual. ``DAC_CONTROL`` and
``DAC_PATTERN`` reset to 0. The status inputs pass through two flops. They
are ``clk_core`` signals already, and the start-up attempt count arrives as
a Gray count, so a read while it changes returns the old or the new count.

Bridge interface
~~~~~~~~~~~~~~~~

The bridge is a 245-style synchronous FIFO. The FPGA registers every strobe
and samples every flag and the data bus on the rising edge of
``usb_clock``. The bridge takes a byte from the FPGA at a rising edge where
TXE# and WR# are both low, and gives the FPGA the byte it drives at a rising
edge where RXF# and RD# are both low. RD# while RXF# is high and WR# while
TXE# is high are ignored by the bridge. The FPGA follows these rules, which a
bridge model can check cycle by cycle.

* OE# falls at an edge, and RD# falls at the next edge at the earliest. RD#
  is low only while OE# is low.
* The FPGA drives the data bus only after OE# has been high for one whole
  cycle, and OE# falls only after the FPGA has released the bus for one whole
  cycle. WR# is low only while the FPGA drives.
* A byte offered while TXE# is high is held, with WR# low, until an edge at
  which TXE# is low. The next byte follows at the next edge.
* RD# is held high while the receive buffer could not take two more bytes.
* SIWU# is low for exactly one cycle after the last byte of every response,
  with RD#, WR# and OE# high and the bus released. The bridge is assumed to
  send its buffered bytes at once on this pulse.
* The FPGA leaves read mode when it has response bytes and TXE# was low at
  the previous edge. When TXE# is low at the edge at which OE# rises, the
  first byte is written at the third edge. Otherwise the FPGA waits, and can
  read again first, until an edge at which TXE# is low, and writes the first
  byte at the third edge after it. From the edge at which the FPGA releases
  the bus, the first byte is read at the third edge.
* After a reset of the USB domain ends, the first byte is read at the fourth
  edge, because the flag is registered and OE# leads RD# by one cycle.

TXE# is the only flag used in logic straight from its pin, because the byte
that is taken at an edge decides the byte driven after it. RXF# and the data
bus go only into the input registers of their PIOs.

Timing at 60 MHz
^^^^^^^^^^^^^^^^

Every register on a bridge pin sits in the PIO of its pin. RD#, WR#, OE#,
SIWU# and the data bus leave from output registers, and each data pin has a
tristate register of its own. RXF# and the data bus enter input registers
behind a fixed delay of 127 steps (``DELAYG`` in mode ``USER_DEFINED``, the
largest setting). TXE# passes the zero-hold delay (``DELAYG`` in mode
``SCLK_ZEROHOLD``, 59 steps) into the fabric, where it only selects, in the
last LUT in front of each register that it reaches, between the next values
for a taken and a held byte. Those next values come from registered state
alone. The pad registers are reset by ``usb_pad_reset``, a flop in
``host_port`` that is set with the USB domain reset and released on the same
``usb_clock`` edge, so no LUT sits on their reset net.

Every figure in the next table is assumed. The bridge figures are typical of
245-style bridge chips, because no data sheet of the bridge was read. The
FPGA figures are for speed grade 8 at LVCMOS33, and the section on their
sources below gives, figure by figure, what the documents and the timing
data read for this project say. Each must be replaced by the data sheet
values of the parts on the board.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure (assumed)
     - Min
     - Max
   * - T
     - ``usb_clock`` period
     - 16.67 ns
     -
   * - t_co
     - Bridge clock to RXF#, TXE# and data
     - 1.0 ns
     - 7.15 ns
   * - t_oe, t_oz
     - Bridge OE# to data driven, to data released
     - 1.0 ns
     - 7.15 ns
   * - t_su, t_h
     - Bridge setup and hold of RD#, WR#, OE#, SIWU# and data
     - 8.0 ns, 0.0 ns
     -
   * - t_b
     - Board trace, clock and each signal
     - 0.2 ns
     - 0.5 ns
   * - t_cko
     - FPGA clock pin to output pin, output register in the PIO
     - 2.5 ns
     - 5.5 ns
   * - t_en, t_dis
     - FPGA clock pin to data pin driven, to data pin released, tristate
       register in the PIO
     - 2.5 ns
     - 6.0 ns
   * - t_isu, t_ih
     - FPGA input register setup and hold at the pins, no input delay
     - 0.0 ns, 2.7 ns
     -
   * - t_step
     - Delay step, 25 ps with 30% either way, or 2.7 ns / 59 if the 59
       steps of the zero-hold mode remove the whole of t_ih
     - 17.5 ps
     - 45.8 ps
   * - t_del
     - Delay of RXF# and data, 127 steps
     - 2.223 ns
     - 5.812 ns
   * - t_delt
     - Delay of TXE#, 59 steps
     - 1.0325 ns
     - 2.7 ns
   * - t_dsu, t_dh
     - Input register setup and hold at the pins with the delay
     - t_isu + t_del, t_ih - t_del
     -

Data from the bridge reaches the FPGA pin between t_co + t_b(min) - t_b(max)
and t_co + t_b(max) - t_b(min) after the clock edge at the FPGA pin, which
is 0.7 ns to 7.45 ns. Data from the FPGA reaches the bridge between
t_b(min) + t_cko + t_b(min) and t_b(max) + t_cko + t_b(max) after the edge at
the bridge, which is 2.9 ns to 6.5 ns.

Sources of the FPGA figures
"""""""""""""""""""""""""""

The documents searched for these figures are the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, the ECP5 and ECP5-5G Family Data
Sheet and the ECP5 and ECP5-5G sysI/O Usage Guide. Only some pages of the
technical note could be read: the timing constraints of the generic DDR
interfaces (section 5.13, among them 5.13.2.2, Receive Aligned Interface,
and 5.13.3.1, Transmit Centered Interfaces), the DDR memory interfaces
(section 6) and the word alignment of the 7:1 LVDS receive interface. For
every interface figure those pages refer you to the External Switching
Characteristics section of the family data sheet, and no copy of that data
sheet could be found. Of the sysI/O Usage Guide only the opening pages were
found. None of these gives a figure of the table for any speed grade.

The Trellis database of speed grade 8, which nextpnr-ecp5 reads, gives the
legs inside the PIO from the clock pin of the IOLOGIC. It does not give the
insertion delay I of the clock from the ``usb_clock`` pin to the IOLOGIC,
nor any delay through ``DELAYG``, so it gives no pin figure either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Documents read
     - Trellis database, speed grade 8
   * - t_cko
     - Not given
     - Output register (``OREG``) clock to IOLDO 1.018 ns, LVCMOS33 output
       buffer 1.819 ns to 2.193 ns, so I + 2.837 ns to I + 3.211 ns
   * - t_en, t_dis
     - Not given
     - Tristate register (``TSREG``) clock to IOLTO 0.763 ns, LVCMOS33
       output enable to pad 2.113 ns to 2.542 ns, so I + 2.876 ns to
       I + 3.305 ns
   * - t_isu, t_ih
     - Not given
     - LVCMOS33 input buffer 0.921 ns to 0.970 ns, input register
       (``IREG``) setup 0.317 ns and hold 0.258 ns
   * - t_del and its step
     - Not given, nor what the zero-hold mode leaves of setup and hold
     - No delay. The IOLOGIC holds the setting as a 7-bit ``DEL_VALUE``
       (0 to 127 steps), and ``OUTDEL`` and ``WAIT_FOR_EDGE`` are its only
       other delay bits. The 59 steps are the count that the packer of
       nextpnr-ecp5 writes for ``SCLK_ZEROHOLD``, which the RTL gives again

nextpnr-ecp5 times none of these figures. It ignores the pad side of every
IOLOGIC, gives its fabric pins 0.10 ns of setup, no hold and 0.50 ns from
clock to output, and gives the primary clock network no insertion delay.

One ``usb_clock`` network clocks the input and the output registers, so the
database legs tie the assumed figures together through I. The assumed t_ih
of 2.7 ns needs I = 2.7 - 0.258 + 0.921 = 3.363 ns, or more if the input
path has a leg that the database does not list. With that I the output
register gives t_cko up to 3.363 + 3.211 = 6.574 ns and the tristate
register gives t_en and t_dis up to 3.363 + 3.305 = 6.668 ns, beyond the
assumed maxima of 5.5 ns and 6.0 ns. The assumed figures therefore do not
agree with each other. The tables below keep the assumed figures and add
the rows that follow from this I, which is the worse case for every output
and turnaround path.

Slack
"""""

TXE# reaches its registers through the routed legs L from the delay cell to
the register input: the route into the LUT, the LUT and the route on to the
register, or the route alone for the flop that samples TXE#. nextpnr-ecp5
gives neither the pad delays nor the insertion delay of the clock, so only
these fabric legs are measured, with nextpnr's 0.18 ns for a LUT, and every
register behind them is taken to see the pad and the clock as the PIO input
register does, with t_isu and t_ih.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
     - Hold slack
   * - RXF# and data into the PIO input register, 127 steps of 17.5 ps
     - 16.67 - 7.45 - 0.0 - 2.223 = 6.998 ns
     - 0.7 - (2.7 - 2.223) = 0.223 ns
   * - The same, 127 steps of 25 ps
     - 16.67 - 7.45 - 0.0 - 3.175 = 6.045 ns
     - 0.7 - (2.7 - 3.175) = 1.175 ns
   * - The same, 127 steps of 45.8 ps
     - 16.67 - 7.45 - 0.0 - 5.812 = 3.408 ns
     - 0.7 - (2.7 - 5.812) = 3.812 ns
   * - The same without the input delay
     - 16.67 - 7.45 - 0.0 = 9.22 ns
     - 0.7 - 2.7 = -2.0 ns
   * - TXE# to the pad and fabric registers, 59 steps of 17.5 ps and the
       routed legs L
     - 16.667 - 7.45 - 1.0325 - 0.0 - L = 8.1845 - L
     - 0.7 + 1.0325 + L - 2.7 = L - 0.9675
   * - The same, 59 steps of 25 ps
     - 16.667 - 7.45 - 1.475 - 0.0 - L = 7.742 - L
     - 0.7 + 1.475 + L - 2.7 = L - 0.525
   * - The same, 59 steps of 45.8 ps
     - 16.667 - 7.45 - 2.7 - 0.0 - L = 6.517 - L
     - 0.7 + 2.7 + L - 2.7 = L + 0.7
   * - TXE# on seed 1 of commit ``ecc5197``, L from 1.346 to 3.290 ns,
       the worse step of each
     - 6.517 - 3.290 = 3.227 ns
     - 1.346 - 0.9675 = 0.3785 ns
   * - Strobes and data from the PIO output register
     - 16.67 - 8.0 - 6.5 = 2.17 ns
     - 2.9 - 0.0 = 2.9 ns
   * - The same with t_cko up to 6.574 ns
     - 16.67 - 8.0 - (0.5 + 6.574 + 0.5) = 1.096 ns
     - 2.9 - 0.0 = 2.9 ns

The bridge's minimum clock-to-out of 1.0 ns contradicts the FPGA's input
hold of 2.7 ns without a delay. The bridge figure is kept, and the hold is
met by the input delay on every bridge input, at the cost of that delay in
setup. The output path is the tightest, so every strobe, the data bus and
its output enables sit in PIO registers. A fabric flop would add an assumed
2 ns of routing and leave about 0.2 ns, or less than nothing with t_cko up
to 6.574 ns.

No document read gives the step. The bitstream holds no delay setting but
``DEL_VALUE``, so the zero-hold mode that nextpnr-ecp5 builds is 59 steps
of the same delay line as any other setting. If those 59 steps remove the
whole input hold of 2.7 ns, a step is 45.8 ps. At the nominal 25 ps they
move the hold only to 1.225 ns, which would leave RXF# and the data bus -0.525 ns
of hold at the bridge's minimum clock-to-out, and -0.9675 ns at 17.5 ps.
The budget therefore takes any step from 17.5 ps to 45.8 ps. At 127 steps
the input registers keep positive hold for a step above 2.0 / 127 =
15.75 ps and positive setup below 9.22 / 127 = 72.6 ps, which contains that
range. Slack is linear in the step, so the rows above at the two ends of
the range bound every step between them. The smallest margin is the hold
of 0.223 ns at 17.5 ps. TXE# keeps 59 steps, because 127 steps of 45.8 ps
would leave it 3.405 - L of setup, less than nothing for a leg of 3.5 ns.
The family data sheet, or a measurement on the board, must still give the
step.

``make pnr`` measures L on every register that TXE# reaches and fails if L
leaves 0.9675 ns to 6.517 ns or if TXE# passes more than one LUT
(``scripts/usb_route_delays.py``, which writes ``usb_route_delays.json`` in
the run folder). The lower bound is the hold at 17.5 ps a step and the
upper bound the setup at 45.8 ps. On seed 1 of commit ``ecc5197``
TXE# reaches 37 registers. They are the data and output-enable registers of
the eight data pins and the registers of WR# and SIWU#, all in the PIO, 18
fabric flops behind one LUT each, and the flop that samples TXE#, which has
no LUT and the shortest leg. nextpnr's own setup of 0.10 ns at the data
inputs of the IOLOGIC is not part of L and is covered by the setup slack,
and so is the rest of the Trellis database's 0.113 ns at the output
register and 0.155 ns at the tristate register.

At a turnaround, the FPGA drives the bus only from the edge after the one at
which OE# rises, and the bridge drives it only after OE# falls. Counted from
the clock edge at the bridge, OE# rises at the bridge at most t_b + t_cko +
t_b = 6.5 ns after it, the bridge has released the bus by 6.5 + t_oz =
13.65 ns, which reaches the FPGA pin by 14.15 ns, and the FPGA drives its
pin no earlier than T + t_b + t_en(min) = 19.37 ns. The other way, the FPGA
has released its pin at most t_b + t_dis(max) = 6.5 ns after the edge, which
reaches the bridge by 7.0 ns, OE# falls at the bridge no earlier than T +
t_b + t_cko(min) + t_b = 19.57 ns, and the bridge drives no earlier than
19.57 + t_oe(min) = 20.57 ns. Neither direction can contend, with 5.2 ns and
13.6 ns to spare. With t_cko up to 6.574 ns and t_dis up to 6.668 ns, OE#
rises at the bridge by 7.574 ns, the bus reaches the FPGA released by
7.574 + 7.15 + 0.5 = 15.224 ns, and the FPGA pin is released by 7.168 ns and
seen so at the bridge by 7.668 ns, which leaves 4.146 ns and 12.902 ns. Each
tristate register switches on the same edge as the data register of its
pin, so these figures hold for every data pin.

Tools check what is placed and routed, not the pin figures. ``make pnr``
fails unless ``scripts/check_io_registers.py`` finds every register of this
section in the IOLOGIC of its pin, with its set or reset value, a delay
of 127 steps on RXF# and each data pin and of 59 steps on TXE#,
``usb_clock``, the pad reset flop and
a constant clock enable, and unless the TXE# legs meet their bounds. nextpnr
does not time the pins themselves.

Throughput
^^^^^^^^^^

The bus moves one byte per cycle in each direction inside a burst, which is
60 MB/s, and each change of direction costs two idle cycles. A 256-word read
response is 1,031 bytes and takes about 17.2 µs on the bus. The assumed USB
upload rate of 40 MB/s is below the bus rate, so the bridge and not the pins
limits an upload. Register bursts are limited by the crossing instead. At
the pins of the whole design, a 256-word register read burst takes 300.5 ns
per word from the subsystem and 201.6 ns per word from the shell registers,
measured from the last request byte to the first response byte (13.3 MB/s
and 19.8 MB/s). Each word is 18 or 12 ``usb_clock`` cycles, because the
access loop locks to whole USB cycles at 60 MHz against the 40 MHz core. The
figures come from the testbench case ``host_burst_rate``, which the Register
burst rate at the bridge pins run record gives.

Frame engine
~~~~~~~~~~~~

The frame engine takes the request frame of the host frames section byte by
byte. It computes CRC-16/CCITT-FALSE over every byte after the sync byte and
compares the two received CRC bytes, low byte first, with its result. A write
payload is stored in the burst buffer while it arrives, and no register access
is made until the CRC has passed, so a frame with a bad CRC changes nothing.

A register write or read burst then runs as single 32-bit accesses with
incrementing addresses that wrap at 24 bits. An access that gets an error
response does not stop the burst. Its read data is 0, and the response status
becomes 1. Read data is collected in the burst buffer and sent after the
header, because the status is known only at the end of the burst.

.. list-table::
   :header-rows: 1

   * - Request
     - Status
     - Response length byte
     - Payload
   * - Register write (``0x01``), all accesses done
     - 0
     - 0
     - None
   * - Register write, at least one error response
     - 1
     - 0
     - None
   * - Register read (``0x02``)
     - 0 or 1
     - Length byte of the request
     - Length words, 0 meaning 256
   * - Trace read (``0x03``)
     - 0
     - n, the number of records sent
     - n records from the upload FIFO
   * - Window read (``0x04``)
     - 0 or 1
     - Length byte of the request
     - Length words, 0 meaning 256

A trace read makes no register access. When its CRC has passed, the engine
fixes n as the smallest of the requested length, the ``upload_available``
level at that moment and 255. Records that arrive while the response is sent
stay in the FIFO for the next frame. The limit of 255 keeps the length byte
unambiguous, because a length byte of 0 means an empty trace response, so you
should ask for at most 255 records. The engine takes one record from the FIFO
as it starts to send each one and never takes more than n.

A window read runs like a register read burst at bus address
``0x810000`` plus the frame's word address, incrementing and wrapping at 24
bits, so it reaches the window buffer through the register crossing. An
opcode outside ``0x01`` to ``0x04`` is dropped as soon
as it is read, because the frame length of an unknown opcode is not known,
and the hunt starts again at the next byte. A 256-word read answers with
length byte 0 followed by 256 words, because the one-byte field cannot hold
256. You can tell it from an empty response by the opcode and the status.

The engine drops a frame and counts it in ``dropped_frames`` for a bad CRC,
an unknown opcode or an inter-byte gap. A gap is counted in ``usb_clock``
cycles between the edges at which two bytes of one frame are taken. A gap of
65,536 cycles is accepted, and at 65,537 cycles the frame is dropped and the
late byte is the first byte of the new hunt. The engine counts the gap where
the byte leaves the receive buffer. Inside a frame that buffer is empty
unless bytes queued while a response was being sent, and then the count can
be up to 4 cycles shorter than at the pins. A frame lost to a reset of the USB
domain or a clock loss is not counted as dropped.

The dropped-frame count crosses to the core domain as a 4-bit Gray counter
beside the register crossing and is summed into ``dropped_frames`` there.
The Gray counter and its core-side copies are cleared together with the two
ends of the register crossing.

Register crossing
~~~~~~~~~~~~~~~~~

``host_crossing`` implements the register transaction of the clock-domain
protocols with the figures given there. Its toggles, bundles, synchronizers
and end resets are those of ``toggle_crossing``, the module that the trace
register crossing uses too, with the USB end as its source and the core end
as its destination. Each end is cleared by the OR of the two domains' reset
sources and released by a two-flop synchronizer on its own clock. The core
end's synchronizer advances only while ``bus_request`` is low (its
``release_hold`` input), so a dropped access finishes before the end leaves
reset.

.. list-table::
   :header-rows: 1

   * - Protocol signal
     - RTL signal
     - Reset by
   * - ``reg_req_toggle``, ``reg_req_bundle``
     - ``request_toggle``, ``request_held`` in ``toggle_crossing``
     - USB end
   * - ``reg_ack_toggle``, ``reg_resp_bundle``
     - ``acknowledge_toggle``, ``response_held`` in ``toggle_crossing``
     - Core end
   * - ``core_end_ready``
     - ``destination_running``, synchronized into ``ready_sync``
       in ``toggle_crossing``
     - Core end, USB end
   * - ``req_seen``
     - ``request_seen`` in ``toggle_crossing``
     - Core end
   * - ``usb_heartbeat``
     - ``usb_heartbeat`` in ``host_supervisor``
     - Configuration only
   * - ``usb_hold``
     - ``hold`` in ``host_supervisor``, ``usb_clock_lost``
     - Configuration only
   * - Access engine
     - ``bus_request`` and its bundle in ``host_crossing``
     - Core reset

Each end keeps two copies of its last release flop. One drives the reset
pins of the end and the other is read by logic, so the reset net feeds only
reset pins. The protocol chapter leaves the following open, and the RTL
decides it as shown.

* The USB domain reset source is ``usb_hold`` OR the new ``usb_rst_n``
  input. The protocol model has a separate USB reset source, so the port
  needs an input for it. If you tie it to 1, a clock loss is the only reset
  of the USB domain alone.
* An access made while the core end is held by a dropped access gets the
  error response at once and is not made. The host repeats it like any other
  failed access.
* The response to an access whose end is cleared while it waits is the error
  response with read data 0, the same as for an access refused at the start.
* The clear of the crossing is one combinational OR that reaches both ends.
  The protocol chapter's bound of 10 ns between the clears of the two ends must be
  met by the routing of that net. nextpnr does not time it as a clear, so
  ``scripts/check_shell_timing.py`` bounds it on every routed run (Crossing
  clears in the shell chapter).
* Every path of the crossing from ``usb_clock`` to ``clk_core`` must arrive
  within one ``usb_clock`` period (16.7 ns), each bit of the dropped-frame
  Gray count included, and every path from ``clk_core`` to ``usb_clock``
  within one ``clk_core`` period (25 ns). The shell chapter derives both
  bounds (Clock crossings), and ``scripts/check_shell_timing.py`` checks
  them on every routed run.

Access time-out
^^^^^^^^^^^^^^^

The access engine counts the cycles in which ``bus_request`` is high. If
``bus_acknowledge`` has not come by the 1,024th cycle, the engine drops
``bus_request`` at the end of that cycle, and the core end loads the error
response with read data 0 and inverts the acknowledge toggle in the same
cycle, as for any answer. An acknowledge in the 1,024th cycle itself is a
normal answer, so the two never meet. An acknowledge that comes later finds
``bus_request`` low and is dropped. The frame engine sees an error response
(status 1, read data 0) and goes on with the next word of the burst.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Core cycles
     - Time at 40 MHz
   * - Subsystem access, from ``bus_request`` to ``bus_acknowledge`` (one
       cycle to reach ``reg_phase``, the 4-cycle port access, one cycle to
       register the answer)
     - 6 or 7
     - 175 ns
   * - Window word (read four cycles after the shell takes it)
     - about 6
     - 150 ns
   * - Trace register across ``clk_hram`` at 100 MHz and back (estimated from
       the synchronizer depths, not measured)
     - about 10
     - 250 ns
   * - COMMIT write (the COMMIT then runs for up to 2,521 cycles with
       ``committing`` set, outside the access)
     - 6 or 7
     - 175 ns
   * - Time-out
     - 1,024
     - 25.6 µs
   * - 256-word burst in which every word times out
     - 256 x 1,024 plus the crossing
     - 6.7 ms
   * - 256-word burst to a subsystem that never answers (one time-out, then
       255 refusals at the shell's rate of 201.6 ns per word)
     - 
     - 77 µs

The time-out is about 100 times the longest legal access, so no legal access
comes near it, and it is short enough that a 256-word burst in which every
word times out still answers within 6.7 ms, inside the host's 10 ms retry. A
time-out longer than the 2,521 cycles of a COMMIT would have put that burst
at 16 ms, beyond the retry, and is not needed, because a COMMIT write is
acknowledged before the COMMIT runs. The time-out also bounds a dropped
access. If the crossing is cleared while the engine waits, the core end
stays in reset until ``bus_request`` falls, which is now at most 1,024 cycles
after the access started.

A timed-out access is not undone. The subsystem or the trace ring can still
make it when its late answer comes, and the shell's fence makes sure that
this happens before any later access to the same port is made, so a late
write can never land on top of a newer one. The host cannot tell from the
error response whether a timed-out write was made, which is one more reason
for the idempotent writes of the host frames.

Clock loss and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The heartbeat toggles every 4 ``usb_clock`` cycles. The supervisor sees
every edge as long as each level lasts longer than one ``clk_core`` period,
which holds for any ``usb_clock`` below 160 MHz at a 40 MHz core.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk_core`` cycles
     - Time at 40 MHz core, 60 MHz USB
   * - Loss declared after the last ``usb_clock`` edge
     - 64 after the last seen heartbeat edge
     - 1.60 µs to 1.68 µs
   * - Heartbeat edges needed for release
     - 16, no gap of 64 cycles
     - 61 to 64 ``usb_clock`` cycles, 1.02 µs to 1.07 µs
   * - ``usb_hold`` clears after the sixteenth edge
     - 2 to 3
     - 50 ns to 75 ns
   * - USB domain leaves reset
     - 2 ``usb_clock`` edges after ``usb_hold`` clears
     - 33 ns
   * - Accesses accepted again
     - Both ends released and ``core_end_ready`` synchronized
     - At most 125 ns after ``usb_hold`` clears

After the clock returns, the host port therefore accepts accesses again
within 1.27 µs at 60 MHz, or 1.29 µs if the clock comes back 2% slow. The same
release applies after power-on, because the supervisor starts in hold. A
clock that stops before the sixteenth edge keeps the port in reset, and a
clock slower than 2.5 MHz never releases it. ``clock_loss_count`` counts
every change from running to hold, and the hold from power-on is not
counted.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of the USB domain alone (from ``usb_rst_n`` or a clock loss) resets
``host_fifo``, ``host_frame`` and both ends of the crossing. The bridge pins
go to their idle levels with the bus released. The frame in progress and
the bytes in the 4-byte receive buffer are lost, and the frame gets no
response. Bytes still in the bridge stay there and are read after the
release, and the engine hunts through them for the next sync byte. An access
that the core end had already taken is finished once by the core side, its
response is discarded, and the core end stays in reset until it has
finished. The counters, the shell registers, the subsystem and the
supervisor keep running.

A reset of the core domain alone clears both ends of the crossing, the core
bus master, the counters and the shell registers. The frame engine keeps its
state. An access waiting in the USB end gets the error response, and accesses
that start before ``core_end_ready`` returns get the error response at once.
The outcomes for every point of a transaction are those of the protocol
chapter's table.

Verification
~~~~~~~~~~~~

The unit benches in ``tb/unit/host`` run in Verilator with a bridge model
that follows the rules and figures above and reports every rule it sees
broken. The model drives each data pin from that pin's own output and
output-enable registers and reports an enable that differs from the fabric
copy in ``host_fifo``. ``make`` in that folder runs them, shows the frame and port benches
failing on corrupted response bytes, the time-out bench failing on a
responder that answers a withdrawn request, and the start-up count bench
failing when it watches the binary count. ``make mutants`` plants six
crossing faults in copies of the RTL, and the port or time-out bench must
catch each.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
     - Result
   * - ``host_frame_tb``
     - CRC check value, single and burst writes and reads with random flag
       stalls, a 256-word burst with address wrap, error status, bad CRC with
       resync, unknown opcode, trace reads of fewer and more records than
       available, of none and of 256 (answered with 255), window reads with an
       error word and with an address wrap, gaps of 65,536 and 65,537 cycles
     - Pass
   * - ``host_port_tb``
     - Shell and subsystem registers, trace and window reads through the port,
       every register case of the protocol chapter, clock restarts at 2% slow and 5% fast, a core reset release
       swept over 30 points across a request, a silent subsystem answered
       with status 1 after the time-out
     - Pass
   * - ``host_timeout_tb``
     - ``host_port`` against a bus responder that follows the withdrawal
       rule: a read and a write held off past the time-out, a frame queued in
       the first USB cycle after the time-out, a burst whose second word
       follows at once, answers in cycle 1,024 (normal) and 1,025 (dropped),
       a late answer to the first word of a burst, a dropped access that ends
       by time-out, a core reset during the wait
     - Pass
   * - ``host_port_tb`` with ``+shell_fence`` (``make port_fence``)
     - The real ``shell_registers`` with a subsystem that answers after the
       time-out or never: shell registers served and subsystem accesses
       refused at once during the wait, ``HOST_TIMEOUTS``, the late write
       made before the next access
     - Pass. With the fence taken out of ``shell_registers`` the
       same run fails five checks, among them the refusal during the wait.
   * - ``startup_gray_tb``
     - ``awg_clocks`` with every slip ignored: the Gray count steps by one
       bit from 0 to 15 and decodes with the shell's conversion
     - Pass
   * - Planted faults
     - USB reset that leaves the crossing running, heartbeat under the hold,
       core end released under a dropped access, USB end ignoring
       ``core_end_ready``, no access time-out, an acknowledge taken after the
       request was withdrawn
     - Each caught

The benches cover the host port and ``shell_registers`` with a behavioural
subsystem port. The pin figures above are simulated only as cycle
behaviour, the 10 ns clear skew is checked in the routed delays and not in
simulation, and the behaviour of a real bridge was not checked.
