# Floorplan, run by nextpnr before placement

import re

# Each side's two heads keep their link receivers, pixel pipelines, run FIFOs,
# labelers and outer correlator on their own half of the die, next to their
# LVDS bank. The merger, the middle correlator, the record FIFO and the pixel
# units that serve all four heads sit in a band between the halves, the memory
# domain below banks 0 and 1 and centred on the middle, and the host next to
# bank 2. Regions overlap, and a region bounds only the cells given to it.
REGIONS = {
    "left": (0, 0, 62, 95),
    "right": (64, 0, 126, 95),
    "middle": (44, 20, 82, 95),
    "memory": (42, 0, 84, 30),
    "host": (84, 0, 126, 40),
}
UNITS = [
    ("left", re.compile(r"^(g_head\[[01]\]\.|pixel\.g_head\[[01]\]\.|label\.head\[[01]\]\.|crossing\.g_run\[[01]\]\.|seam_correlators\.g_seam\[0\]\.)")),
    ("right", re.compile(r"^(g_head\[[23]\]\.|pixel\.g_head\[[23]\]\.|label\.head\[[23]\]\.|crossing\.g_run\[[23]\]\.|seam_correlators\.g_seam\[2\]\.)")),
    ("middle", re.compile(r"^(label\.merger\.|label\.registers\.|seam_correlators\.g_seam\[1\]\.|crossing\.record_fifo\."
                          r"|pixel\.(registers|seams|aligner|trigger)\.)")),
    ("memory", re.compile(r"^memory\.")),
    ("host", re.compile(r"^host\.")),
]

# Make the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain the cells of each unit
counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    for region, pattern in UNITS:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break
print("floorplan: " + ", ".join(f"{count} cells in the {region} region" for region, count in counts.items()))
if min(counts.values()) == 0:
    raise SystemExit("floorplan: a region has no cells, the cell names have changed")
