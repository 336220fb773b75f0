Place and route flow
====================

The frame grabber is placed and routed with nextpnr-ecp5 on the LFE5U-85F-7BG554 from the netlist
that ``make synth`` writes. One run places and routes the design, checks every clock for setup and
hold, checks every clock domain crossing against its bound, draws the placement and packs the
bitstream. A release needs the committed seed and at least one of three other seeds to pass.

Running the flow
----------------

You run the committed seed with ``make pnr`` and the sweep of four seeds with ``make seeds``. Both
read ``build/synth/frame_grabber.json`` and run synthesis first when it is out of date. Placement
of the whole design takes about 40 minutes, and routing takes longer while the device is nearly
full. The four seeds of the sweep run side by side with one core each and need about 2.5 GB of
memory each. The scripts can also be called directly::

   bash scripts/pnr.sh build/synth/frame_grabber.json build/pnr 1
   bash scripts/seeds.sh build/synth/frame_grabber.json build/seeds

The committed seed is the number in ``constraints/seed``. The sweep runs it together with the first
three of the seeds 11, 23, 37 and 41 that differ from it.

====================================  ============================================================
Output                                Contents
====================================  ============================================================
``nextpnr.log``                       Full nextpnr log, with the timing report after routing
``nextpnr.version``                   Version of nextpnr that made the run
``report.json``                       Fmax of each clock and the worst path of each clock pair
``frame_grabber.config``              Routed design in Trellis text form
``frame_grabber.bit``                 Bitstream from ecppack
``placement.csv``, ``placement.png``  Tile of every placed cell, and a map of the units
``summary.md`` (sweep only)           One row a seed with the Fmax of every clock and the hold result
====================================  ============================================================

Carry chains
------------

``scripts/synth.sh`` maps every adder and comparator wider than four bits with the project's own
carry map, ``scripts/carry_map.v``, instead of the stock one. nextpnr adds a feed-in cell to every
chain whose first carry input has a net, a constant included, and a feed-out cell to every chain
whose last carry output has one. On the netlist of commit 182edbb that was 2,490 cells of 4,980
logic sites for 1,239 chains, and every chain paid for both. The project's map makes the carry in
with the first half cell of the chain, from the ALU's carry input, and rebuilds each carry out in
one LUT from its sum bit and its two operand bits, so no chain reads a carry output from the
fabric. ``scripts/carry_ends.py`` then leaves the first carry input and the last carry output of
every chain unconnected. It stops with an error on a chain whose first half reads its carry
input, because such a chain would then take whatever carry arrives from the next slice. The whole
design packs into 63,645 TRELLIS_COMB instead of 67,057 (the sources of commit 182edbb, synthesized
with the stock map and with the project's map).

``make carry-map`` (part of ``make test``) synthesizes every kind of ALU that the design uses at
odd and even widths, proves the result equal to its source with the chain ends left free, and
checks that nextpnr adds no feed cell. A copy of the map that rebuilds the carry from the wrong sum
bit must fail the proof.

Settings
--------

nextpnr is called with ``--85k --package CABGA554 --speed 7`` and the LPF of the pin plan. The LPF
constrains the four 40 MHz references and the 125 MHz RGMII receive clock, and nextpnr derives every
PLL and CLKDIVF output from them. ``--report`` with ``--detailed-timing-report`` writes the JSON
report that the checks read.

The placer, the router and their thread count are read from ``constraints/pnr_options``, one
argument a line, so every run of the flow uses the same settings. You can point the variable
``PNR_OPTIONS`` at another file for a trial run. The committed options select the static placer and
router2 with three threads. The static placer leaves fewer logic tiles full than HeAP (44 to 46% of
the used tiles against 49 to 51%) and legalises the middle band, which HeAP does not on the present
netlist, and HeAP's ``--placer-heap-beta`` does not bound the fill of a tile
(``runs/pnr_ninth.md``).

``scripts/route_watch.py`` runs beside nextpnr, writes the overuse of each router2 iteration to
``overuse.csv`` and stops nextpnr once 15 iterations have passed without a new fewest count of
overused wires or total overuse. The run then fails like any run that did not route. Routing has
ended when any line after router2's last iteration holds ``Router2 time``, ``Routing complete`` or
``ERROR``, because nextpnr prints its timing report after the marker. The watcher fails the run when
it cannot find the nextpnr process that writes the log.

``constraints/floorplan.py`` is the floorplan, which nextpnr runs before placement with
``--pre-place``. It holds the merger, the middle correlator, the record FIFO and the SDRAM
controller in a band of columns between the sides, and the Floorplan page gives the region, the
per-unit check after placement and the reasons for them. No run with it has routed so far.

The flow never passes ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. Without them nextpnr
ends with an error when a clock misses its frequency or a hold check fails, but it still writes the
report and the routed design. ``scripts/pnr.sh`` then runs every check and ecppack, so you see all
results of a failing run, and exits non-zero if nextpnr, a check or ecppack failed.

Timing check
------------

``scripts/timing_check.py REPORT [LOG]`` compares the achieved Fmax of every clock with the clock
plan. It also fails when nextpnr constrained a clock at a frequency other than the plan's, which
catches a PLL setting that no longer matches the plan.

=====================  =========  ============================  =====================================
Clock                  Frequency  nextpnr net                   Timed paths
=====================  =========  ============================  =====================================
edge_left, edge_right  280 MHz    ``edge_clock[0]``, ``[1]``    None, IDDR71B only (untimed)
link_left, link_right  80 MHz     ``link_clock[0]``, ``[1]``    Lane aligners, link FIFO write side
head_reference         40 MHz     ``clocks.side_slow[0]``,      Start-up sequence of each side
                                  ``[1]``
pixel                  100 MHz    ``pixel_clock``               Pixel domain
label                  75 MHz     ``label_clock``               Labelers and merger
memory                 125 MHz    ``memory_clock``              Host interface, register master
sdram_clock            125 MHz    ``clocks.sdram_phase_clock``  None, ODDRX1F only (untimed)
phy_rx                 125 MHz    ``rgmii_rx_clock``            RGMII receive
=====================  =========  ============================  =====================================

nextpnr does not time the clock pins of IDDR71B and ODDRX1F, so the edge clocks and the SDRAM
clock appear in no path report. For these clocks the check only confirms, from the line ``Derived
frequency constraint`` of the log, that nextpnr derived them at the plan frequency, and it lists them
as untimed. Their timing is set by the I/O timing budgets. Any other clock that is missing from the
report fails, and so does a clock in the report that the plan does not name.

nextpnr 0.11 checks hold on every register input after routing, for paths within one clock and
between related clocks. It prints nothing about hold when there is no violation. A violation is
printed as a count (``N Hold/min time violations``) followed by up to ten paths, each headed
``ERROR: Hold/min time violation for clock ...`` or ``for path ... -> ...``, and nextpnr exits
non-zero. The report JSON has no hold figures. The check therefore reads the log after the line
``Routing complete.`` and requires the timing report and the closing line of nextpnr to be there.
Because a silent log is the only sign of a pass, the check also requires ``nextpnr.version`` beside
the log to name a 0.11 release, the version that has been seen to flag a hold violation. With any
other version the check fails until that version has been seen to do the same.

Note that nextpnr does not analyse hold between unrelated clocks. All clocks of this design are
unrelated (pixel and label share a VCO but are treated as unrelated), so hold across a crossing is not
checked. A two-flop synchronizer does not depend on it.

Crossing check
--------------

``scripts/cdc_check.py REPORT [LOG]`` checks every crossing of the routed report against the crossing
table of the Clock and reset plan, as that page describes under Checking the crossings. It needs the
``detailed_net_timings`` section that ``--detailed-timing-report`` adds, and it fails without it.

Global network and floorplan checks
-----------------------------------

``scripts/global_check.py LOG`` fails when nextpnr promoted a clock to a global network but did not
route it on one, because nextpnr then leaves the clock unrouted and still reports success (see
Global networks in the Clock and reset plan). It fails on the logs of every full run before the
fix, where the pixel clock had no network. ``scripts/floorplan_check.py CSV`` reads the placement
and fails when the centroid of heads 0 and 1 is not on the left half, that of heads 2 and 3 not on
the right half, or that of the merger or the SDRAM controller not in the middle third of the
columns (42 to 84). It fails on the placement of the fifth run, where the merger sat at column 106
and the controller at column 23.

Placement picture
-----------------

nextpnr runs ``scripts/placement_dump.py`` after placement, which writes the tile of every placed
cell to ``placement.csv``. ``scripts/placement_map.py CSV PNG`` then draws every used tile in the
colour of the unit with the most cells in it, with the cell count of each unit in the legend. Cells
that nextpnr renamed while packing, such as carry cells, are drawn grey. The picture is 762 pixels
wide and must stay under 100 KiB. The converter comes from the Debian package librsvg2-bin, which you
install with ``apt-get install librsvg2-bin``.
