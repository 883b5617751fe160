# Start-up placement for nextpnr-ecp5, passed with --pre-place

# Keep the start-up sequencer next to the bridge ECLKSYNCB at X0/Y46
# The STOP release must arrive within 25 ns of its core edge (one clk_core period), and the placer
# does not pull cells towards an asynchronous pin on its own.
ctx.createRectangularRegion("startup", 2, 36, 14, 56)

constrained = 0
for name, cell in ctx.cells:
    if name.startswith("clocks.") and cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
        ctx.constrainCellToRegion(name, "startup")
        constrained += 1

print(f"shell_place: {constrained} cells of awg_clocks in the start-up region")
if constrained == 0:
    raise RuntimeError("shell_place: no cell of awg_clocks found, the netlist names have changed")
