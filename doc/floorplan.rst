Floorplan
=========

The four heads enter the LFE5U-85F on its two sides, heads 0 and 1 in bank 6
on the left and heads 2 and 3 in bank 3 on the right, and each head's
pipeline runs from its link receiver through its pixel path and run FIFO to
its labeler without touching the other side. The floorplan keeps each of
these pipelines on its own side of the die, next to its bank, so that its
wide buses stay short, and it holds the merger, the seam 1-2 correlator, the
record FIFO and the SDRAM controller in a band of columns between the sides.
This follows the requirements' rule that each camera's pipeline sits near its
own side while the merger and the SDRAM controller sit between them.

Regions
-------

``constraints/floorplan.py`` makes one rectangular region on the tile grid of
the device, which runs from column 0 to 126 and from row 0 (top) to 95. Only
logic cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW, DP16KD and MULT18X18D)
are constrained. Every other cell is free to go anywhere.

======  ==============  ========  ===================================================
Region  Columns, rows   Bank      Cells held
======  ==============  ========  ===================================================
middle  48-78, 0-95     0, 1, 4   Merger (``label.merger``), seam 1-2 correlator
                                  (``seam_correlators.g_seam[1]``), record FIFO
                                  (``crossing.record_fifo``) and SDRAM controller
                                  (``memory.controller``)
======  ==============  ========  ===================================================

The side pipelines have no region at present, so the placer decides their
side, and the floorplan check below fails when it splits a head across the die,
which every run of this floorplan has done. Side regions of 55 columns with a middle band
of 17, and the band of 17 alone, stopped the strict legalisation of both
placers on the netlist of f7ae308, and HeAP did not legalise the band of 31
either (``runs/pnr_ninth.md``). An earlier revision with five overlapping
regions stopped HeAP in its first iteration for over an hour on every seed
(``runs/pnr_seventh.md``). The history writer, the thumbnail cutter, the host
and the pixel units shared by all heads (registers, seam control, line
aligner, encoder and trigger) are left to the placer.

The SDRAM pins run along the whole top edge and down the left edge (bank 7),
so no region can be next to all of them. Device A's data in bank 7 at column
0 and device B's upper bytes in bank 1 at columns 83 to 116 reach the
controller over longer routes, and the routed run must report the worst
memory-clock path at those I/O registers.

A cell is matched by the start of its hierarchical name. When a region gets
no cell, the script stops the run with an error, because that happens only
when the hierarchy names have changed and the floorplan no longer applies.
You update the patterns in ``UNITS`` whenever you rename one of the instances
in the table.

Why this split
--------------

Each head's link FIFO, pixel path, run FIFO and labeler carry one head's data
alone, and every path between the two sides passes through the middle band (the seam
1-2 correlator or the merger), a shared pixel unit or the memory domain. Placing each side's heads in its own half therefore stretches
no path between the sides and keeps the wide buses of a head (the 78-bit run
FIFO entries and the 187-bit fragment events) within one half. The seam 0-1
and 2-3 correlators read two heads of one side, so they join that side.

In the fifth and sixth full runs (``runs/pnr_fifth.md``, ``runs/pnr_sixth.md``)
only the two halves were set. HeAP placed the free merger at the top right
and the memory domain at the top left next to banks 0 and 7, and router2's
overuse gathered just right of the split, where pixel heads 2 and 3 were
pressed against the region edge by the free units (``runs/pnr_cause.md``).
The middle band holds the merger and the controller between the sides and
leaves the right half's pipelines their own columns.

Checking it
-----------

``scripts/pnr.sh`` passes the script to nextpnr with ``--pre-place`` on every
run, so ``make pnr`` and ``make seeds`` always apply it. The script stops the
run when the pattern of any unit matches no cell, because a renamed unit would
otherwise be placed without its region.

After placement, ``scripts/floorplan_check.py`` reads ``placement.csv`` and
judges every unit on its own:

======================================  ==========================================================
Unit                                    Rule
======================================  ==========================================================
Link receiver, pixel head, run FIFO     At least 90% of its logic cells on its head's half of the
and labeler of each head                die (left of column 63 for heads 0 and 1)
Seam 0-1 and 2-3 correlators            The same, on the left and right half
Merger, seam 1-2 correlator, record     No cell outside columns 48 to 78, and the merger's and
FIFO, SDRAM controller                  controller's centroids in the middle third (42 to 84)
SDRAM controller                        Centroid in rows 0 to 31, next to the SDRAM pins
======================================  ==========================================================

``tests/flow/test_floorplan_check.py`` runs the check on made-up placements
that break each rule. The static placer without side regions splits heads
across the die and leaves a few dozen of the band's cells outside it, so every
run of this floorplan so far fails the check (``runs/pnr_tenth.md``). The
placement map (``placement.png``) shows each unit in its own colour.
