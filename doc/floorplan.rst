Floorplan
=========

The four heads enter the LFE5U-85F on its two sides, heads 0 and 1 in bank 6
on the left and heads 2 and 3 in bank 3 on the right, and each head's
pipeline runs from its link receiver through its pixel path and run FIFO to
its labeler without touching the other side. The floorplan keeps each of
these pipelines on the half of the die next to its bank, so that its wide
buses stay short. Everything that joins the heads, or that serves the SDRAM
and Ethernet banks at the top and upper right, is left to the placer.

Regions
-------

``constraints/floorplan.py`` makes two rectangular regions on the tile grid
of the device, which runs from column 0 to 126 and from row 0 to 95.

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
======  ==============  ========  ===================================================

Column 63 belongs to neither region. The cells that are not named above are
free to go anywhere, inside the regions too. They are the seam 1-2 correlator,
which reads heads 1 and 2 and so belongs to neither side, the line aligner,
the seam control, the encoder and trigger, the register blocks, the merger,
the crossings other than the run FIFOs, the memory domain, the host interface
and the clock logic.

A cell is matched by the start of its hierarchical name. When a half gets no
cell, the script stops the run with an error, because that happens only when
the hierarchy names have changed and the floorplan no longer applies. You
update the patterns in ``SIDES`` whenever you rename one of the instances in
the table.

Why this split
--------------

Each head's link FIFO, pixel path, run FIFO and labeler carry one head's data
alone, and every path between the two sides passes through a unit that is
left free (the line aligner, the seam 1-2 correlator, the merger or the
memory domain). Placing each side's heads in its own half therefore stretches
no path between the sides and keeps the wide buses of a head (the 78-bit run
FIFO entries and the 187-bit fragment events) within one half. The seam 0-1 and 2-3 correlators read two heads of one side, so they
join that side.

In the fifth full place and route (``runs/pnr_fifth.md``) the regions cut
router2's overused wires at every iteration, from 25,299 to 14,883 at the
fewest. The design has not routed with or without them. In that run HeAP
placed the free merger at the top right, the memory domain at the top left
next to banks 0 and 7, and the host across the right side below bank 2. No
region for these units has been tried.

Running it
----------

``scripts/pnr.sh`` passes the script to nextpnr with ``--pre-place`` on every
run, so ``make pnr`` and ``make seeds`` always apply it. The script prints the
number of cells that it placed in each half, which you find in
``nextpnr.log``. The placement map (``placement.png``) shows the two halves in
the colours of their units.
