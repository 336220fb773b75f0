Floorplan
=========

The four heads enter the LFE5U-85F on its two sides, heads 0 and 1 in bank 6
on the left and heads 2 and 3 in bank 3 on the right, and each head's
pipeline runs from its link receiver through its pixel path and run FIFO to
its labeler without touching the other side. The floorplan keeps each of
these pipelines on the half of the die next to its bank, so that its wide
buses stay short. The units that join the heads (the merger, the seam 1-2
correlator and the pixel units that serve all four heads) sit in a band
between the halves, the memory domain below the SDRAM banks in the middle of
the top edge, and the host next to the Ethernet bank. This follows the
requirements' rule that each camera's pipeline sits near its own side while
the merger and the SDRAM controller sit between them.

Regions
-------

``constraints/floorplan.py`` makes five rectangular regions on the tile grid
of the device, which runs from column 0 to 126 and from row 0 (top) to 95.
Regions overlap, and a region bounds only the cells given to it. Every other
cell is free to go anywhere.

======  ==============  ========  ===================================================
Region  Columns, rows   Bank      Cells held
======  ==============  ========  ===================================================
left    0-62, 0-95      6         Link receivers of heads 0 and 1 (``g_head[0]``,
                                  ``g_head[1]``), their pixel pipelines
                                  (``pixel.g_head[0..1]``), run FIFOs
                                  (``crossing.g_run[0..1]``), labelers
                                  (``label.head[0..1]``) and the seam 0-1 correlator
                                  (``seam_correlators.g_seam[0]``)
right   64-126, 0-95    3         The same units of heads 2 and 3 and the seam 2-3
                                  correlator (``seam_correlators.g_seam[2]``)
middle  44-82, 20-95    4         Merger and label registers (``label.merger``,
                                  ``label.registers``), seam 1-2 correlator, record
                                  FIFO (``crossing.record_fifo``), and the pixel
                                  registers, seam control, line aligner and encoder
                                  and trigger (``pixel.registers``, ``pixel.seams``,
                                  ``pixel.aligner``, ``pixel.trigger``)
memory  42-84, 0-30     0, 1      History writer and packers, SDRAM controller and
                                  thumbnail cutter (``memory``)
host    84-126, 0-40    2, 1      Host interface (``host``)
======  ==============  ========  ===================================================

The SDRAM pins run along the whole top edge and down the left edge (bank 7),
so no region can be next to all of them. Device A's data in bank 7 at column
0 and device B's upper bytes in bank 1 at columns 83 to 116 lie outside the
memory region, and their I/O registers reach the controller over longer
routes. The routed run must report the worst memory-clock path at those I/O
registers.

A cell is matched by the start of its hierarchical name. When a region gets
no cell, the script stops the run with an error, because that happens only
when the hierarchy names have changed and the floorplan no longer applies.
You update the patterns in ``UNITS`` whenever you rename one of the instances
in the table.

Why this split
--------------

Each head's link FIFO, pixel path, run FIFO and labeler carry one head's data
alone, and every path between the two sides passes through a unit of the
middle band (the line aligner, the seam 1-2 correlator or the merger) or the
memory domain. Placing each side's heads in its own half therefore stretches
no path between the sides and keeps the wide buses of a head (the 78-bit run
FIFO entries and the 187-bit fragment events) within one half. The seam 0-1
and 2-3 correlators read two heads of one side, so they join that side.

In the fifth and sixth full runs (``runs/pnr_fifth.md``, ``runs/pnr_sixth.md``)
only the two halves were set. HeAP placed the free merger at the top right
and the memory domain at the top left next to banks 0 and 7, and router2's
overuse gathered just right of the split, where pixel heads 2 and 3 were
pressed against the region edge by the free units (``runs/pnr_cause.md``).
The middle band and the two top regions hold those units in place.

Checking it
-----------

``scripts/pnr.sh`` passes the script to nextpnr with ``--pre-place`` on every
run, so ``make pnr`` and ``make seeds`` always apply it. After placement,
``scripts/floorplan_check.py`` reads ``placement.csv`` and fails the run when
the centroid of heads 0 and 1 is not on the left half, that of heads 2 and 3
not on the right half, or that of the merger or the SDRAM controller not in
the middle third of the columns (42 to 84). The placement map
(``placement.png``) shows the regions in the colours of their units.
