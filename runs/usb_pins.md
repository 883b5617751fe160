# USB bridge pins in the PIO

The timing at 60 MHz in the host port chapter of the specification assumes an
output register in the PIO of every strobe and data pin, an output-enable
register per data pin and the fixed zero-hold delay on every bridge input. Up
to commit `eff4a66` every one of these registers was a fabric flop and no
bridge input had a delay cell. Commit `9017f2c` moves them into the PIO, and
commit `14efff1` adds the routed-netlist check of the pad registers and the
TXE# measurement to `make pnr`. The figures below come from `make synth` and
one `make pnr SEED=1` of commit `14efff1` in a clean clone (static placer,
Yosys 0.69, nextpnr-ecp5 0.11.1), and from
`scripts/check_io_registers.py` on the kept routed netlist of seed 1 of
`eff4a66`.

## Cause and fix

On `eff4a66` the check finds no IOLOGIC at any USB pin and no pad reset net:

```
io_registers: FAIL pad reset host.usb_pad_reset: 0 nets of that name, one expected
io_registers: FAIL usb_rd_n         X87/Y0/PIOA    no IOLOGIC at X87/Y0, so no output register
io_registers: FAIL usb_txe_n        X85/Y0/PIOB    no IOLOGIC at X85/Y0, so no zero-hold delay into the fabric
io_registers: 30 passed, 15 failed
```

`host_fifo` now instantiates `OFS1P3BX` for RD#, WR#, OE#, SIWU# and each
data pin's output enable, `OFS1P3DX` for the data bus, and `IFS1P3BX` and
`IFS1P3DX` behind `DELAYG` for RXF# and the data bus. `awg_top` puts a `BB`
on each data pin. TXE# passes the same delay into the fabric, where one
instantiated `LUT4` per register bit selects between next values computed
for a taken and a held byte. A first version kept the two next values apart
with a `keep` attribute only, and synthesis of `host_fifo` alone still put a
second LUT behind TXE# on SIWU# and on the fabric copy of the bus enable, so
the selects are instantiated. The pad registers reset from their own flop in
`host_port`, released on the same edge as the USB domain.

The small routed design of the post-route self-test showed that nextpnr-ecp5
builds the delay with 0 steps when the netlist carries `DEL_VALUE` beside
`DEL_MODE "SCLK_ZEROHOLD"`, as read_slang always writes it. The RTL therefore
gives the 59 steps of the mode again. The netlist smoke test first failed to
build, because Verilator refused the installed `TRELLIS_IO` model that the
`BB` pads now map to, and it has a model of its own since `7b2e817`.

## Pads

| Pins | Sites | `eff4a66` seed 1 | `14efff1` seed 1 |
|---|---|---|---|
| `usb_rd_n`, `usb_wr_n` | X87/Y0 PIOA, PIOB | No IOLOGIC | Output register, set |
| `usb_oe_n`, `usb_siwu_n` | X89/Y0 PIOA, PIOB | No IOLOGIC | Output register, set |
| `usb_data[0]`, `[1]` | X76/Y0 PIOA, PIOB | No IOLOGIC | Input and output registers, reset, output-enable register, set, 59-step delay |
| `usb_data[2]`, `[3]` | X78/Y0 PIOA, PIOB | No IOLOGIC | The same |
| `usb_data[4]`, `[5]` | X80/Y0 PIOA, PIOB | No IOLOGIC | The same |
| `usb_data[6]`, `[7]` | X83/Y0 PIOA, PIOB | No IOLOGIC | The same |
| `usb_rxf_n` | X85/Y0 PIOA | No IOLOGIC | Input register, set, 59-step delay |
| `usb_txe_n` | X85/Y0 PIOB | No IOLOGIC | 59-step delay into the fabric |
| 19 DAC outputs | X0, Y14 to Y83 | `ODDR71B` | `ODDR71B` |
| `hram_ck`, `hram_ck_n`, `hram_cs_n`, `hram_dq[7:0]` | X126, Y23 to Y32 | `ODDRX1F` | `ODDRX1F` |
| Pad reset `host.usb_pad_reset` | | Absent | Flop, LSR of the 13 USB pad IOLOGIC only |

Every USB pad register of `14efff1` has `SRMODE ASYNC`, `GSR DISABLED`,
`usb_clock` on CLK and a constant clock enable. The check ends with
`io_registers: 44 passed, 0 failed`.

## TXE# legs

`scripts/usb_route_delays.py` wrote these routed legs from the delay cell to
the registers that TXE# reaches, each with the 0.05 ns route from the pad to
the IOLOGIC and nextpnr's 0.18 ns per LUT.

| Registers | Count | LUTs | L (ns) |
|---|---:|---:|---|
| Fabric flop that samples TXE# | 1 | 0 | 1.169 |
| Fabric flops of the bus state, write side and send buffer | 18 | 1 | 1.277 to 2.280 |
| Data output registers in the PIO | 8 | 1 | 2.623 to 3.146 |
| Output-enable registers in the PIO | 8 | 1 | 2.710 to 2.999 |
| WR# and SIWU# output registers | 2 | 1 | 2.968, 3.383 |

With the budget's bounds of 0.525 ns and 7.742 ns, the TXE# row leaves
7.742 - 3.383 = 4.359 ns of setup and 1.169 - 0.525 = 0.644 ns of hold.

## Clocks and resources

| Figure | `eff4a66` seed 1 | `14efff1` seed 1 |
|---|---:|---:|
| `clk_core` (MHz, target 40) | 67.09 | 66.38 |
| `clk_hram` (MHz, target 100) | 134.52 | 129.40 |
| `clk_word` (MHz, target 80) | 222.52 | 210.08 |
| `usb_clock` (MHz, target 60) | 120.05 | 88.95 |
| LUT (TRELLIS_COMB) | 31,364 | 31,417 |
| FF | 23,336 | 23,326 |
| SIOLOGIC | 0 | 14 |

The shell and HyperRAM routed-delay checks pass (26 and 10 bounds), nextpnr
reports no hold violation, and the run took 12 min 23 s. The `usb_clock`
critical path now runs from the register crossing through the receive count
into the OE# register at X89/Y0, 11.24 ns with 8.23 ns of routing, because
the read-room decision ends in a pad register on the top edge.

## Tests

| Test | `14efff1` | `be3da7a` |
|---|---|---|
| Host unit benches with the shell fence and the planted crossing faults | Pass | Pass |
| Equivalence proof of `host_fifo` against its fabric-register reference | Does not elaborate | Pass in 8 s, fails on both planted faults |
| Pad reset proof and pin contention bench of the host unit target | Not yet written | Pass, the planted faults caught |
| Primitive model bench, Verilator and Icarus | Pass | Pass |
| Short testbench set (`TB_BUILD=build/usb_impl_tb bash tb/run.sh`) | 57 of 57 | 61 of 61 |
| Four-state run (Icarus) | No unknown output in 20,000 samples | Not run |
| Netlist smoke test | Fails to build the bench | 7 of 7 |
| Flow-check self-tests (`tests/flow`) | Not run | 71 passed |

Commit `be3da7a` carries the HyperRAM capture training and the host tests
that other commits added after `14efff1`. At `14efff1` the miter of the
equivalence proof still had the ports of the old `host_fifo` and no `LUT4`
model, and a copy of it with `usb_pad_reset`, `usb_data_release` and a
`LUT4` model passed and failed with the taken and held inputs of the selects
swapped. The proof of `be3da7a` is its own update of the miter. The two
turnaround cases of the short set see no contention, with 15.668 ns as the
least gap before a write at a bridge output delay of 1.0 ns.

## Not checked

Only seed 1 was routed. The pin figures themselves are assumed and no tool
checks them, and the assumed hold of the zero-hold delay does not agree with
the assumed delay step, as the budget says. The host port out of context
(`make -C tb/unit/host ooc`) was not run, because nextpnr places a delay
cell only at a top-level pin.
