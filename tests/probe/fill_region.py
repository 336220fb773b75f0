# Fill region for routability probes, never used on the product

import os

# Take the narrowest band of columns around the middle of the die that gives the target fill
# of LUT or flip-flop sites, whichever is fuller
target = float(os.environ["PROBE_FILL"])
keep_free = ("DP16KD", "MULT18X18D") if os.environ.get("PROBE_FREE_BLOCKS") == "1" else ()
# Loop plainly over ctx.cells, its iterator cannot feed a comprehension
logic = flip_flops = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB":
        logic += 1
    elif cell.type == "TRELLIS_FF":
        flip_flops += 1
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        x = ctx.getBelLocation(bel).x
        sites[x] = sites.get(x, 0) + 1
columns = sorted(sites)
middle = columns[len(columns) // 2]
left = right = middle
while sum(sites[x] for x in range(left, right + 1) if x in sites) * target < max(logic, flip_flops):
    if left > columns[0]:
        left -= 1
    if right < columns[-1]:
        right += 1
    if left == columns[0] and right == columns[-1]:
        break
inside = sum(sites[x] for x in range(left, right + 1) if x in sites)

# Constrain every cell but the free ones to the band
ctx.createRectangularRegion("band", left, 0, right, 95)
constrained = 0
for name, cell in ctx.cells:
    if cell.type in keep_free or cell.bel is not None:
        continue
    ctx.constrainCellToRegion(name, "band")
    constrained += 1
print(f"probe: columns {left} to {right}, {logic} COMB and {flip_flops} FF on {inside} sites each "
      f"({100 * logic / inside:.1f}% and {100 * flip_flops / inside:.1f}%), {constrained} cells constrained")
