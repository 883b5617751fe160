# HyperRAM read capture training, synthesis and place and route

This record covers commit `0671608`, whose RTL is that of `7bc4191`: the DQ inputs of the HyperRAM PHY pass `DELAYF` cells that the controller trains after every `clk_hram` reset, and RWDS passes a `DELAYG` of 64 steps. It was built in a clone of that commit with Yosys 0.69 (`make synth`) and nextpnr-ecp5 0.11.1 (`make pnr SEED=1`, static placer, the three placement scripts), and the controller was placed alone on its pins on seeds 1 to 4 with `make ooc SEED=n` in `tb/unit/hram`. Synthesis and place and route of seed 1 took 18 min 54 s, 10 min 22 s of it in the router.

## Cause

The read capture worked only while the sampling offset O = d + R + G - D stayed in 0.90 to 3.868 ns, and the insertion delay G of the RWDS clock network, which no tool in this flow reports, was assumed to be 1.0 to 2.5 ns. The routed margins were about 0.19 ns, and a board whose G lay outside the window would have read wrong data without any report. The controller now reads a pattern at 32 settings of a trained DQ delay q and centres q in the passing run, so G only has to lie in the range that training covers, which `scripts/check_hram_timing.py` computes from the routed delays of every run.

## Packing and timing

nextpnr puts each `DELAYF` with the `ODDRX1F` of its pin into one IOLOGIC, as it did with the `DELAYG` before (mode `IDDRX1_ODDRX1`, `DELAY.DEL_VALUE` 0), and the RWDS IOLOGIC carries 64 steps. LOADN and MOVE of all eight cells are the nets `hram.phy.delay_loadn` and `hram.phy.delay_step`, each driven by one `TRELLIS_FF` and nothing else, and DIRECTION is on the packer's constant-0 net. The design uses 31 IOLOGIC, as before.

```
Info: IOLOGIC component hram.phy.dq_lane[3].dq_delay connected to PIO Bel X126/Y26/PIOB
Info: Max frequency for clock                '$glbnet$clk_hram': 124.97 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_hram_90': 299.94 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             'hram.phy.rwds_clock': 383.44 MHz (PASS at 100.00 MHz)
hram_timing: DQ delay cells with ODDRX1F in their IOLOGIC  8 of 8                       bound 8                      PASS
hram_timing: DQ LOADN                                      hram.phy.delay_loadn from TRELLIS_FF bound one TRELLIS_FF, no logic PASS
hram_timing: DQ DIRECTION                                  constant 0                   bound constant 0             PASS
hram_timing: covered G, step 17.5 ps                       0.229 to 3.241 ns            bound 1 to 2.5 ns            PASS
hram_timing: covered G, step 25.0 ps                       -0.081 to 3.591 ns           bound 1 to 2.5 ns            PASS
hram_timing: covered G, step 32.5 ps                       -0.321 to 3.801 ns           bound 1 to 2.5 ns            PASS
hram_timing: 16 passed, 0 failed
```

Every clock of the full design meets its target on seed 1 (`clk_core` 66.63, `clk_word` 223.31 and `usb_clock` 85.40 MHz), nextpnr reports no hold violation, and the shell check (26 bounds), the HyperRAM check (16) and the I/O register check (44 pins) pass. The `clk_hram` critical path now runs from a block RAM output of the record FIFO through the new pattern select into `write_word`, 8.00 ns of which 4.26 ns are the block RAM's clock to output. LOADN and MOVE reach the delay cells within 2.42 ns, against the 10 ns bound.

| Seed | Placement | `clk_hram` (MHz) | D, routed (ns) | q at G 1.0 and 2.5 ns (steps) | G covered at 17.5, 25 and 32.5 ps (ns) |
|---|---|---:|---|---|---|
| 1 | Alone on the pins, at 133.33 MHz | 160.38 | 0.438 to 1.201 | 36, 84 | 0.233 to 3.277, -0.077 to 3.627, -0.317 to 3.837 |
| 2 | Alone on the pins | 172.12 | 0.404 to 1.277 | 36, 88 | 0.309 to 3.243, -0.001 to 3.593, -0.241 to 3.803 |
| 3 | Alone on the pins | 171.53 | 0.505 to 1.281 | 32, 84 | 0.314 to 3.344, 0.004 to 3.694, -0.236 to 3.904 |
| 4 | Alone on the pins | 168.18 | 0.518 to 1.277 | 36, 84 | 0.309 to 3.357, -0.001 to 3.707, -0.241 to 3.917 |
| 1 | Full design, at 100 MHz | 124.97 | 0.402 to 1.197 | 36, 88 | 0.229 to 3.241, -0.081 to 3.591, -0.321 to 3.801 |

R is 1.378 ns in every run. `make timing_fault` in `tb/unit/hram` moves the RWDS route of seed 1 alone 3 ns later and the check fails it (`covered G, step 25.0 ps: -3.077 to 0.627 ns, bound 1 to 2.5 ns`).

## Before and after

| Item | Before (`eff4a66`, full design, seed 1) | After (`0671608`, full design, seed 1) |
|---|---|---|
| DQ input delay | `DELAYG`, 0 steps | `DELAYF`, trained |
| RWDS input delay | 8 steps | 64 steps |
| G for which the capture works | 0.809 to 2.815 ns with no margin (alone on the pins, seed 1 of `c52c815`) | 0.229 to 3.241 ns at the worst step error, with 0.35 ns kept each side |
| `clk_hram` | 134.52 MHz | 124.97 MHz |
| LUT (TRELLIS_COMB), FF | 31,364, 23,336 | 31,701, 23,395 |
| `ready` after a `clk_hram` reset | 2.2 us | 22.1 to 23.8 us (unit bench) |

The LUT and FF figures of the after column also hold the USB pin registers that landed between the two commits.

## Failures on the way

The first unit bench run of the controller read the pattern only once and reported every later setting as passing, because the judge step did not hand back to the read step. The bench caught it by its count of 5 transactions where 36 are due. A flop that holds DIRECTION at 0 does not survive synthesis, because Yosys folds a flop with a constant input into that constant even with a `keep` attribute, so DIRECTION is tied to 0 and the check requires the constant. With the model's data eye switched on, settings of 120 steps and more failed although the window allowed them, because the first `DELAYF` model used an intra-assignment delay, which Verilator runs in the waiting process and which then loses the edges that come within the delay. The model now gives every edge its own process, as the `DELAYG` model does, and the `DCCA` model's insertion delay works the same way.

## Not checked

G, the 25 ps step and the behaviour of `DELAYF` are not taken from a document read for this project, and there has been no board run. Only seed 1 of the full design was routed. `make ooc UNIT=hram_controller` was not run, because out of context nextpnr refuses a delay cell away from a pin, and the unit was placed on its own pins instead. The 0.35 ns allowance for drift, duty-cycle distortion and jitter is assumed, and nothing retrains the capture until PLL B loses lock.
