# Floorplan, run by nextpnr before placement

import re

# Each side's two heads keep their link receivers, pixel pipelines, run FIFOs,
# labelers and outer correlator on their own side of the die, next to their
# LVDS bank. The merger, the middle correlator, the record FIFO and the SDRAM
# controller sit in a band of columns between the sides. The regions do not
# overlap, because HeAP did not finish its first iteration in an hour with
# overlapping ones. The memory domain's other units, the host and the pixel
# units shared by all heads are left to the placer.
REGIONS = {
    "left": (0, 0, 54, 95),
    "middle": (55, 0, 71, 95),
    "right": (72, 0, 126, 95),
}
UNITS = [
    ("left", re.compile(r"^(g_head\[[01]\]\.|pixel\.g_head\[[01]\]\.|label\.head\[[01]\]\.|crossing\.g_run\[[01]\]\.|seam_correlators\.g_seam\[0\]\.)")),
    ("right", re.compile(r"^(g_head\[[23]\]\.|pixel\.g_head\[[23]\]\.|label\.head\[[23]\]\.|crossing\.g_run\[[23]\]\.|seam_correlators\.g_seam\[2\]\.)")),
    ("middle", re.compile(r"^(label\.merger\.|seam_correlators\.g_seam\[1\]\.|crossing\.record_fifo\.|memory\.controller\.)")),
]

# Make the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain the logic cells of each unit. I/O registers of a unit are packed
# into IOLOGIC cells at their pins, and a region must never hold those.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in LOGIC:
        continue
    for region, pattern in UNITS:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break
print("floorplan: " + ", ".join(f"{count} cells in the {region} region" for region, count in counts.items()))
if min(counts.values()) == 0:
    raise SystemExit("floorplan: a region has no cells, the cell names have changed")
