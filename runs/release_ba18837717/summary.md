# Release run of ba18837717

| Step | Result | Note |
|---|---|---|
| synth | pass | 125 DP16KD; 20327 LUT4; 112 MULT18X18D; 23663 TRELLIS_FF |
| utilization | pass | 86 instances in 9 units, 0 errors; total 30,112 LUT, 23,740 FF, 125 EBR, 112 MULT18X18D |
| lpf | pass | 53 port bits checked in 5 banks; 10 clocks checked against clocks.csv; 0 errors |
| pack | pass | TRELLIS_IO: 53/ 365 14%; DP16KD: 125/ 208 60%; MULT18X18D: 112/ 156 71%; TRELLIS_FF: 23634/ 83640 28%; TRELLIS_COMB: 31217/ 83640 37% |
| testbench full-length run | pass | 90 passed, 0 failed |
| testbench line coverage | pass | 2332 of 2367 RTL lines hit, 98.5% over 77 runs; 80 passed, 0 failed |
| testbench four-state run | pass | four-state: 20000 samples, 0 unknown, 3200 output changes; 1 passed, 0 failed |
| rate lines | pass | 12 lines in rates.txt |
| HyperRAM training sweep | pass | training: 91 passed, 0 failed in 17 s |
| netlist smoke test | pass | 7 passed, 0 failed |
| pnr seed 1 | pass | fmax MHz: clk_core 67.87, clk_hram 127.02, clk_hram_90 245.94, clk_ref 259.13, clk_word 236.91, usb_clock 86.64, hram.phy.rwds_clock 377.93; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.346 to 3.29 ns to 37 registers, 0 failures; bitstream 1113533 bytes |
| pnr seed 2 | pass | fmax MHz: clk_core 67.02, clk_hram 134.90, clk_hram_90 278.86, clk_ref 275.63, clk_word 222.22, usb_clock 93.90, hram.phy.rwds_clock 325.73; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.198 to 3.249 ns to 37 registers, 0 failures; bitstream 1109672 bytes |
| pnr seed 3 | pass | fmax MHz: clk_core 65.55, clk_hram 129.67, clk_hram_90 273.82, clk_ref 286.53, clk_word 236.57, usb_clock 94.22, hram.phy.rwds_clock 358.42; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.16 to 3.216 ns to 37 registers, 0 failures; bitstream 1110061 bytes |
| pnr seed 4 | pass | fmax MHz: clk_core 68.51, clk_hram 134.01, clk_hram_90 276.55, clk_ref 248.82, clk_word 265.11, usb_clock 90.87, hram.phy.rwds_clock 325.73; nextpnr printed no hold or minimum-delay violation; shell_timing: 26 passed, 0 failed; hram_timing: 16 passed, 0 failed; io_registers: 44 passed, 0 failed; TXE# legs 1.151 to 3.205 ns to 37 registers, 0 failures; bitstream 1110845 bytes |
