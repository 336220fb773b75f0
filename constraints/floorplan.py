# Floorplan, run by nextpnr before placement

import re

# The merger, the middle correlator, the record FIFO and the SDRAM controller
# sit in a band of columns between the camera sides. Every other unit is left
# to the placer, which puts each side's heads next to their LVDS bank. Side
# regions of 55 columns and a middle band of 17 stopped both placers' strict
# legalisation on the netlist of f7ae308, and a band of 31 columns legalises
# with the static placer.
# A reset leaf goes with the unit that it serves, and the leaves of the merger
# and the SDRAM controller are named here because they sit beside their units.
REGIONS = {
    "middle": (48, 0, 78, 95),
}
UNITS = [
    ("middle", "merger", re.compile(r"^label\.merger\.")),
    ("middle", "merger leaves", re.compile(r"^label\.(merger|lists)_leaf\.")),
    ("middle", "seam 1-2 correlator", re.compile(r"^seam_correlators\.g_seam\[1\]\.")),
    ("middle", "record FIFO", re.compile(r"^crossing\.record_fifo\.")),
    ("middle", "SDRAM controller", re.compile(r"^memory\.(controller|controller_leaf)\.")),
]

# Make the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain the logic cells of each unit. I/O registers of a unit are packed
# into IOLOGIC cells at their pins, and a region must never hold those.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
counts = {unit: 0 for _, unit, _ in UNITS}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in LOGIC:
        continue
    for region, unit, pattern in UNITS:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[unit] += 1
            break
print("floorplan: " + ", ".join(f"{count} cells of the {unit}" for unit, count in counts.items()))

# Stop on a pattern that matches nothing, because then a unit was renamed and
# would be placed without its region
missing = [unit for unit, count in counts.items() if count == 0]
if missing:
    raise SystemExit("floorplan: no cell of the " + ", ".join(missing) + ", the cell names have changed")
