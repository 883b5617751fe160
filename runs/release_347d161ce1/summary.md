# Release run of 347d161ce1

| Step | Result | Note |
|---|---|---|
| prerequisites | pass | 16 found: yosys, nextpnr-ecp5, ecppack, verilator, iverilog, python3, make, git, cc, pkg-config, rumur, gcc, numpy 2.4.6, pytest 9.2.0, pyftdi 0.57.2, C library libftdi1 1.5 |
| protocol models | pass | reg_crossing 854224 states, trace_ring 10078085 states, trace_ring_dating 17380703 states; 24 of 24 fault switches caught; 227 s |
| synth | pass | 127 DP16KD; 20392 LUT4; 112 MULT18X18D; 23769 TRELLIS_FF |
| utilization | pass | 88 instances in 9 units, 0 errors; total 30,356 LUT, 23,829 FF, 127 EBR, 112 MULT18X18D |
| lpf | pass | 53 port bits checked in 5 banks; 10 clocks checked against clocks.csv; 0 errors |
| pack | pass | TRELLIS_IO: 53/ 365 14%; DP16KD: 127/ 208 61%; MULT18X18D: 112/ 156 71%; TRELLIS_FF: 23740/ 83640 28%; TRELLIS_COMB: 31376/ 83640 37% |
| testbench full-length run | pass | 115 passed, 0 failed |
| testbench line coverage | pass | 2370 of 2386 RTL lines hit, 99.3% over 99 runs; 102 passed, 0 failed |
| testbench four-state run | pass | four-state: 20000 samples, 0 unknown, 4750 output changes; 1 passed, 0 failed |
| rate lines | pass | 12 lines in rates.txt |
| HyperRAM training sweep | pass | training: 106 passed, 0 failed in 45 s |
| netlist smoke test | pass | 11 passed, 0 failed |
| co-simulation | pass | 97 passed, 0 failed |
| trace drain rate | pass |  one byte per 60 MHz clock : 56696 records, 54.63 MB/s while playing, 137% of 40 MB/s; 40 MB/s : 56792 records, 37.30 MB/s while playing, 93% of 40 MB/s;  |
| pnr seed 1 | pass | fmax MHz: clk_core 66.33, clk_hram 135.12, clk_hram_90 252.65, clk_ref 346.14, clk_word 244.14, usb_clock 99.88, hram.phy.rwds_clock 316.46; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 31 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.198 to 3.395 ns to 37 registers, 0 failures; bitstream 1117555 bytes |
| pnr seed 2 | pass | fmax MHz: clk_core 66.02, clk_hram 128.07, clk_hram_90 262.88, clk_ref 255.56, clk_word 212.77, usb_clock 89.58, hram.phy.rwds_clock 316.06; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 31 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.16 to 3.052 ns to 37 registers, 0 failures; bitstream 1118219 bytes |
| pnr seed 3 | pass | fmax MHz: clk_core 68.31, clk_hram 127.57, clk_hram_90 245.94, clk_ref 266.52, clk_word 269.83, usb_clock 91.00, hram.phy.rwds_clock 365.50; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 31 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.523 to 3.142 ns to 37 registers, 0 failures; bitstream 1118825 bytes |
| pnr seed 4 | pass | fmax MHz: clk_core 67.81, clk_hram 125.77, clk_hram_90 247.65, clk_ref 272.41, clk_word 209.64, usb_clock 104.08, hram.phy.rwds_clock 390.32; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 31 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.203 to 3.148 ns to 37 registers, 0 failures; bitstream 1117704 bytes |

The run took 62 min 2 s from its start to this summary.
