# Register burst rate at the bridge pins

The case `host_burst_rate` powers up the whole design (`awg_top`) in the top-level testbench and sends two 256-word register read requests (length byte 0) through the USB bridge model, whose stall settings are left at 0. The first reads the table words of channel 0 (0x010400 to 0x0104FF), which are write-only, read 0 with status 0 and have no read side effect. The subsystem space holds no 256 consecutive readable registers, and the subsystem port answers every address in the same cycle, so these words time the subsystem path like any other register. The second reads the shell space from `SHELL_ID` (0x800000 to 0x8000FF). Only 21 registers are mapped there, so 235 of its words get the error response (status 1), which the shell gives one cycle after the request, as it does for a mapped shell register. Two of the words, `TRACE_STATUS` and `HRAM_CAPTURE`, go through the trace control crossing to `clk_hram`.

The `burst_rate` step of `tb/awg_tb.sv` takes four edges from the bridge model's byte counts: the edge at which the FPGA reads the first and the last request byte, and the edge at which it writes the first and the last response byte. The per-word figure is the time from the last request byte (the CRC high byte) to the first response byte, divided by 256. The step checks the read data against the register map's power-up values, with volatile fields masked. It fails if an edge is missing, if the link is busy when the burst starts, or if the bridge holds RXF# high during the request or TXE# high from the end of the request to the last response byte. Its RATE lines are printed by the runner.

You run it with:

```
python3 tb/run.py host_burst_rate
```

The run used the RTL of `347d161` with the testbench code and case that are committed with this record, and Verilator 5.046, in its own `TB_BUILD` folder on three cores. A run of this case alone took 1 min 40 s, of which 97 s was the Verilator build (97 to 108 s over four builds) and 2 to 3 s the case. The whole short set with this case passed on the same binary (`103 passed, 0 failed`, 5 min 10 s on three cores).

```
PASS host_burst_rate (2 s, log .../short/host_burst_rate/sim.log)
  host_burst_rate: RATE register burst: subsystem 256 words, 300.545 ns per word, 76939.488 ns (4616 usb_clock cycles) from the last request byte to the first response byte
  host_burst_rate: RATE register burst: subsystem on the bus 94.241 us from the first request byte to the last response byte, request 9 bytes in 133.344 ns, response 1031 bytes in 17.168 us
  host_burst_rate: RATE register burst: shell 256 words, 201.644 ns per word, 51620.796 ns (3097 usb_clock cycles) from the last request byte to the first response byte
  host_burst_rate: RATE register burst: shell on the bus 68.922 us from the first request byte to the last response byte, request 9 bytes in 133.344 ns, response 1031 bytes in 17.168 us
```

## Results

| Figure | Subsystem (table words) | Shell space |
|---|---|---|
| Last request byte to first response byte | 76,939.488 ns, 4,616 cycles | 51,620.796 ns, 3,097 cycles |
| Per word | 300.545 ns (13.31 MB/s) | 201.644 ns (19.84 MB/s) |
| Per word in steady state | 18 cycles, 300.024 ns | 12 cycles, 200.016 ns |
| First request byte to last response byte | 94.241 µs (368.1 ns per word, 10.87 MB/s) | 68.922 µs (269.2 ns per word, 14.86 MB/s) |
| Request, 9 bytes | 133.344 ns | 133.344 ns |
| Response, 1,031 bytes | 17.168 µs | 17.168 µs |
| Status | 0 | 1 |

The unit bench figures of the Throughput section of the host port chapter (423 ns and 273 ns per word) included the bus time of a 64-word frame and a model subsystem that answered later than the real one, so they are not comparable with the per-word figures above.

A copy of the testbench with a probe on the crossing toggles and the core bus, built apart and not kept, showed where the cycles go. With `usb_clock` at 60 MHz and `clk_core` at 40 MHz the access loop locks to a whole number of `usb_clock` cycles. A shell word takes 12 cycles (63 ns to `bus_request`, 25 ns to `bus_acknowledge`, 62 ns back to the frame engine and 50 ns to the next request). A subsystem word takes 18, because `bus_acknowledge` follows `bus_request` by 5 core cycles instead of 1. The rest is fixed per burst: 4 cycles from the last request byte to the first access, the last access's own answer and 6 cycles to the first response byte. The first subsystem word takes 19 cycles, and `TRACE_STATUS` and `HRAM_CAPTURE` take 21 each.

| Burst | Cycles | Made of |
|---|---|---|
| Subsystem | 4,616 | 4 + 19 + 254 x 18 + 15 + 6 |
| Shell | 3,097 | 4 + 253 x 12 + 2 x 21 + 9 + 6 |

Moving the phase of `usb_clock` against `clk_core` in 25 steps of 0.667 ns before the bursts gave 300.415 to 300.740 ns per word (4,614 to 4,619 cycles) and 201.644 to 201.839 ns per word (3,097 to 3,100 cycles), so the phase changes a burst by at most 5 cycles.

## Failing inputs

The step was run on edited copies of the case's stimulus, and each one failed:

| Edit | Result |
|---|---|
| Bridge stalls of 10% on both flags | `FAIL host_burst_rate: 2 errors, first: register burst subsystem: the bridge held RXF# high at 0 edges of the request and TXE# high at 569 edges after it` |
| Receive stalls of 50% | `... the bridge held RXF# high at 9 edges of the request and TXE# high at 0 edges after it` |
| Bridge clock stopped before the bursts | `... status 255, expected 0`, then `no bridge edge found for the first request byte` and the other three edges |
| A raw frame still queued at the start | `... the bridge still holds 9 bytes to the FPGA and 0 to the host` |
| Word 0 expected as 1 | `... register burst subsystem 010400 word 0: 00000000, expected 00000001 under mask ffffffff` |

## What was not checked

- The bridge model's clock runs at 16.668 ns, because its half period of 8.3335 ns is rounded to 8.334 ns at the 1 ps precision of the testbench. The cycle counts are exact, and the figures in ns are 0.008% above those of a 16.6667 ns clock.
- Only the 3:2 clock ratio was run. A drifted `usb_clock` and a real bridge chip's latencies were not.
- Write bursts, window reads and a subsystem fenced after a time-out were not timed. The shell answers a fenced access in the same cycle as a shell register, which was read from the RTL and not measured.
- The netlist and the routed design were not run.
