# Placement dump, run by nextpnr before routing

import os

with open(os.environ["PLACEMENT_CSV"], "w") as handle:
    handle.write("cell,type,x,y,z\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name},{cell.type},{location.x},{location.y},{location.z}\n")
