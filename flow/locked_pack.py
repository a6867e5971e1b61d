# ============================================================================
# locked_pack.py
# Packer and BEL record around the floorplan steps
# ============================================================================

"""Run by nextpnr with --run on both sides of the floorplan's pre-place step.

On an unpacked design it runs the packer. On a packed one it writes every
bound cell's BEL into the NEXTPNR_BEL attribute, which nextpnr itself
records only when it places, so that the written netlist holds the lock's
location constraints.
"""

# The cell map's iterator is not itself iterable, so it is read in a loop
cells = []
for _, cell in ctx.cells:  # noqa: F821
    cells.append(cell)

if any(cell.type == "LUT4" for cell in cells):
    if not ctx.pack():  # noqa: F821
        raise RuntimeError("locked_pack: the packer failed")
else:
    bound = [cell for cell in cells if cell.bel is not None]
    for cell in bound:
        cell.setAttr("NEXTPNR_BEL", str(cell.bel))
    print(f"locked_pack: BEL recorded for {len(bound)} bound cells")
