# Floorplan, run by nextpnr before placement

import re

# Each side's two heads keep their link receivers, pixel pipelines, run FIFOs,
# labelers and outer correlator on their own half of the die, next to their
# LVDS bank. The middle correlator, the merger, memory and host are left free.
HALVES = {
    "left": (0, 0, 62, 95),
    "right": (64, 0, 126, 95),
}
SIDES = [
    ("left", re.compile(r"^(g_head\[[01]\]\.|pixel\.g_head\[[01]\]\.|label\.head\[[01]\]\.|crossing\.g_run\[[01]\]\.|seam_correlators\.g_seam\[0\]\.)")),
    ("right", re.compile(r"^(g_head\[[23]\]\.|pixel\.g_head\[[23]\]\.|label\.head\[[23]\]\.|crossing\.g_run\[[23]\]\.|seam_correlators\.g_seam\[2\]\.)")),
]

# Make the regions
for name, (x0, y0, x1, y1) in HALVES.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain the cells of each side
counts = {name: 0 for name in HALVES}
for cell_name, cell in ctx.cells:
    for region, pattern in SIDES:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break
print("floorplan: " + ", ".join(f"{count} cells on the {region} half" for region, count in counts.items()))
if min(counts.values()) == 0:
    raise SystemExit("floorplan: a half has no cells, the cell names have changed")
