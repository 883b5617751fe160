# Release run of ed588b7879

| Step | Result | Note |
|---|---|---|
| synth | pass | 125 DP16KD; 21001 LUT4; 112 MULT18X18D; 23424 TRELLIS_FF |
| utilization | pass | 86 instances in 9 units, 0 errors; total 30,830 LUT, 23,501 FF, 125 EBR, 112 MULT18X18D |
| lpf | pass | 53 port bits checked in 5 banks; 10 clocks checked against clocks.csv; 0 errors |
| pack | pass | TRELLIS_IO: 53/ 365 14%; DP16KD: 125/ 208 60%; MULT18X18D: 112/ 156 71%; TRELLIS_FF: 23395/ 83640 27%; TRELLIS_COMB: 31701/ 83640 37% |
| testbench full-length run | pass | 71 passed, 0 failed |
| testbench line coverage | pass | 2319 of 2356 RTL lines hit, 98.4% over 58 runs; 61 passed, 0 failed |
| testbench four-state run | pass | four-state: 20000 samples, 0 unknown, 3200 output changes; 1 passed, 0 failed |
| rate lines | pass | 12 lines in rates.txt |
| HyperRAM training sweep | pass | training: 91 passed, 0 failed in 15 s |
| netlist smoke test | pass | 7 passed, 0 failed |
| pnr seed 1 | pass | fmax MHz: clk_core 66.63, clk_hram 124.97, clk_hram_90 299.94, clk_ref 255.89, clk_word 223.31, usb_clock 85.40, hram.phy.rwds_clock 383.44; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.161 to 3.392 ns to 37 registers, 0 failures; bitstream 1117550 bytes |
| pnr seed 2 | pass | fmax MHz: clk_core 65.52, clk_hram 130.45, clk_hram_90 283.45, clk_ref 310.95, clk_word 270.93, usb_clock 86.56, hram.phy.rwds_clock 372.86; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.162 to 3.529 ns to 37 registers, 0 failures; bitstream 1116648 bytes |
| pnr seed 3 | pass | fmax MHz: clk_core 60.01, clk_hram 111.66, clk_hram_90 216.54, clk_ref 313.19, clk_word 197.28, usb_clock 86.35, hram.phy.rwds_clock 308.45; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.365 to 3.529 ns to 37 registers, 0 failures; bitstream 1135006 bytes |
| pnr seed 4 | pass | fmax MHz: clk_core 65.38, clk_hram 124.30, clk_hram_90 308.26, clk_ref 270.78, clk_word 191.28, usb_clock 93.55, hram.phy.rwds_clock 325.73; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.293 to 3.13 ns to 37 registers, 0 failures; bitstream 1118537 bytes |
