# Release run of 790cde87b9

| Step | Result | Note |
|---|---|---|
| prerequisites | pass | 13 found: yosys, nextpnr-ecp5, ecppack, verilator, iverilog, python3, make, git, rumur, gcc, numpy 2.4.6, pytest 9.2.0, pyftdi 0.57.2 |
| protocol models | pass | reg_crossing 854224 states, trace_ring 4944191 states, trace_ring_dating 14663917 states; 21 of 21 fault switches caught; 227 s |
| synth | pass | 127 DP16KD; 20303 LUT4; 112 MULT18X18D; 23763 TRELLIS_FF |
| utilization | pass | 88 instances in 9 units, 0 errors; total 30,353 LUT, 23,826 FF, 127 EBR, 112 MULT18X18D |
| lpf | pass | 53 port bits checked in 5 banks; 10 clocks checked against clocks.csv; 0 errors |
| pack | pass | TRELLIS_IO: 53/ 365 14%; DP16KD: 127/ 208 61%; MULT18X18D: 112/ 156 71%; TRELLIS_FF: 23734/ 83640 28%; TRELLIS_COMB: 31287/ 83640 37% |
| testbench full-length run | pass | 111 passed, 0 failed |
| testbench line coverage | pass | 2359 of 2376 RTL lines hit, 99.3% over 95 runs; 98 passed, 0 failed |
| testbench four-state run | pass | four-state: 20000 samples, 0 unknown, 4750 output changes; 1 passed, 0 failed |
| rate lines | pass | 12 lines in rates.txt |
| HyperRAM training sweep | pass | training: 104 passed, 0 failed in 41 s |
| netlist smoke test | pass | 11 passed, 0 failed |
| co-simulation | pass | 71 passed, 0 failed |
| trace drain rate | pass |  one byte per 60 MHz clock : 56696 records, 54.64 MB/s while playing, 137% of 40 MB/s; 40 MB/s : 56792 records, 37.30 MB/s while playing, 93% of 40 MB/s;  |
| pnr seed 1 | pass | fmax MHz: clk_core 65.94, clk_hram 123.46, clk_hram_90 290.36, clk_ref 269.98, clk_word 207.30, usb_clock 99.07, hram.phy.rwds_clock 368.46; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 28 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.176 to 3.175 ns to 37 registers, 0 failures; bitstream 1116832 bytes |
| pnr seed 2 | pass | fmax MHz: clk_core 66.94, clk_hram 125.68, clk_hram_90 291.55, clk_ref 253.87, clk_word 246.00, usb_clock 96.50, hram.phy.rwds_clock 376.51; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 28 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.16 to 3.175 ns to 37 registers, 0 failures; bitstream 1116933 bytes |
| pnr seed 3 | pass | fmax MHz: clk_core 65.65, clk_hram 128.65, clk_hram_90 275.48, clk_ref 249.94, clk_word 210.48, usb_clock 97.88, hram.phy.rwds_clock 375.09; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 28 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.213 to 3.162 ns to 37 registers, 0 failures; bitstream 1116585 bytes |
| pnr seed 4 | pass | fmax MHz: clk_core 65.07, clk_hram 129.58, clk_hram_90 299.22, clk_ref 260.48, clk_word 223.31, usb_clock 100.27, hram.phy.rwds_clock 381.39; nextpnr printed no hold or minimum-delay violation. It lists hold paths only when their slack is negative, so no positive worst slack is available; shell_timing: 28 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.318 to 3.436 ns to 37 registers, 0 failures; bitstream 1118395 bytes |

The run took 60 min 42 s from its start to this summary.
