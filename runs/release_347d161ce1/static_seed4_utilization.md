# Utilization, static_seed4

| Resource | Cell | Used | Device | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 31,376 | 83,640 | 37.5% |
| FF | TRELLIS_FF | 23,740 | 83,640 | 28.4% |
| EBR | DP16KD | 127 | 208 | 61.1% |
| Multiplier | MULT18X18D | 112 | 156 | 71.8% |
| I/O | TRELLIS_IO | 53 | 365 | 14.5% |
| Distributed RAM write port | TRELLIS_RAMW | 69 | 10,455 | 0.7% |
| PLL | EHXPLLL | 2 | 4 | 50.0% |
| I/O logic, left and right sides (IOLOGIC) | IOLOGIC | 31 | 224 | 13.8% |
| I/O logic, top and bottom sides (SIOLOGIC) | SIOLOGIC | 14 | 141 | 9.9% |
| Clock divider | CLKDIVF | 1 | 4 | 25.0% |
| Edge clock sync | ECLKSYNCB | 1 | 10 | 10.0% |
