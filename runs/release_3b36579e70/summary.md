# Release run of 3b36579e70

| Step | Result | Note |
|---|---|---|
| prerequisites | pass | 13 found: yosys, nextpnr-ecp5, ecppack, verilator, iverilog, python3, make, git, rumur, gcc, numpy 2.4.6, pytest 9.2.0, pyftdi 0.57.2 |
| protocol models | pass | reg_crossing 854224 states, trace_ring 4944191 states, trace_ring_dating 14663917 states; 21 of 21 fault switches caught; 225 s |
| synth | pass | 125 DP16KD; 20391 LUT4; 112 MULT18X18D; 23752 TRELLIS_FF |
| utilization | pass | 88 instances in 9 units, 0 errors; total 30,329 LUT, 23,815 FF, 125 EBR, 112 MULT18X18D |
| lpf | pass | 53 port bits checked in 5 banks; 10 clocks checked against clocks.csv; 0 errors |
| pack | pass | TRELLIS_IO: 53/ 365 14%; DP16KD: 125/ 208 60%; MULT18X18D: 112/ 156 71%; TRELLIS_FF: 23723/ 83640 28%; TRELLIS_COMB: 31353/ 83640 37% |
| testbench full-length run | pass | 109 passed, 0 failed |
| testbench line coverage | pass | 2359 of 2376 RTL lines hit, 99.3% over 93 runs; 96 passed, 0 failed |
| testbench four-state run | pass | four-state: 20000 samples, 0 unknown, 4750 output changes; 1 passed, 0 failed |
| rate lines | pass | 12 lines in rates.txt |
| HyperRAM training sweep | pass | training: 104 passed, 0 failed in 33 s |
| netlist smoke test | pass | 11 passed, 0 failed |
| co-simulation | pass | ======================= 44 passed in 1186.01s (0:19:46) ======================== |
| trace drain rate | pass |  one byte per 60 MHz clock : 56716 records, 57.96 MB/s while playing, 145% of 40 MB/s; 40 MB/s : 56780 records, 39.02 MB/s while playing, 98% of 40 MB/s;  |
| pnr seed 1 | pass | fmax MHz: clk_core 66.30, clk_hram 135.54, clk_hram_90 294.46, clk_ref 264.06, clk_word 214.45, usb_clock 92.62, hram.phy.rwds_clock 379.94; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.371 to 3.075 ns to 37 registers, 0 failures; bitstream 1113762 bytes |
| pnr seed 2 | pass | fmax MHz: clk_core 68.60, clk_hram 128.78, clk_hram_90 290.70, clk_ref 267.74, clk_word 242.19, usb_clock 89.89, hram.phy.rwds_clock 341.53; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.342 to 2.944 ns to 37 registers, 0 failures; bitstream 1113200 bytes |
| pnr seed 3 | pass | fmax MHz: clk_core 66.32, clk_hram 130.02, clk_hram_90 289.69, clk_ref 290.02, clk_word 229.15, usb_clock 96.13, hram.phy.rwds_clock 372.86; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.167 to 3.186 ns to 37 registers, 0 failures; bitstream 1114003 bytes |
| pnr seed 4 | pass | fmax MHz: clk_core 66.37, clk_hram 128.01, clk_hram_90 289.18, clk_ref 267.52, clk_word 238.38, usb_clock 97.96, hram.phy.rwds_clock 378.21; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.295 to 3.309 ns to 37 registers, 0 failures; bitstream 1113227 bytes |

The run took 67 min 33 s from its start to this summary.
