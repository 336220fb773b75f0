Crossing port testbench
=======================

The crossing port testbench (``tb_first_access``) resets each clock domain
alone while traffic runs through every port that crosses into or out of it,
and makes an access at each port in the first clock after the release. It
holds one copy of every kind of crossing FIFO and one register bridge per
destination domain, all clocked and reset as in the design. It runs under
Verilator with the synchronizer skew model of the clock plan (``SYNC_SKEW``
of 6 ns and ``SYNC_WINDOW`` of 0.5 ns), next to the crossing block and bridge
testbenches. You run all three from the top of the repository with:

.. code-block:: sh

   tests/units/crossing/run.sh

The runner builds the testbench twice, on the RTL and on copies with the
planted faults below, runs 40 resets of each domain (400 with ``--long``),
prints the cover figures and the checks, and ends with ``N passed, N
failed``. A listed miss is printed and left out of the tally. Build products
go to ``build/units/crossing``. The first-access part takes about two minutes
on two cores, most of it in the two Verilator builds.

Ports
-----

Each FIFO is an ``async_fifo`` with the width, depth, output register and
clocks of its instance in the design. It is driven at its own ports, not
through the unit that holds it, so the link receiver, the history packer and
the RGMII receiver are not part of this testbench.

===================  =====  =====  ========  ===========  ===========
Port                 Width  Depth  Out reg.  Write clock  Read clock
===================  =====  =====  ========  ===========  ===========
``link_left_fifo``   29     512    no        link_left    pixel
``link_right_fifo``  29     512    no        link_right   pixel
``run_fifo``         78     1,024  no        pixel        label
``history_fifo``     36     512    yes       pixel        memory
``record_fifo``      229    512    no        label        memory
``frame_fifo``       10     16     no        phy_rx       memory
===================  =====  =====  ========  ===========  ===========

The four bridges share the memory clock and the memory reset, as in the host
domain, and each has its own destination: ``bridge_link_left``,
``bridge_link_right``, ``bridge_pixel`` and ``bridge_label``. A model
destination answers every request three of its clocks later with status 0
and a value made from the request's fields.

The clocks run at 12,500.0 and 12,507.3 ps (the two link domains), 10,000 ps
(pixel), 13,331 ps (label), 7,919 ps (memory) and 8,000.8 ps (phy_rx), so
the edges of every pair of domains drift past each other. Each domain's reset
goes through its own ``reset_sync``.

Traffic and resets
------------------

A write is attempted in three clocks of four and a read in every other clock,
at random, and every write carries its own tag. The memory side of each
bridge makes one access after another with gaps of 0 to 12 clocks.

The domains are reset one at a time in ``DOMAIN_RESET`` order, with memory
fifth. Each reset starts at a random moment in the traffic and is held for 10
to 22 clocks of its domain, and the traffic then runs for 120 label clocks
before the next one. The minimum leaves time for the request made four memory
clocks into a destination reset, which a bridge answers in the fifth clock
after it takes it, to end before the release, so that the first request after
the release can be made. The testbench makes these accesses around each
release:

* A write in every clock of the write reset, in the first write clock after
  it and in the first write clock after each read release.
* A read in every clock of the read reset, in the first read clock after it
  and in the first read clock after each write release.
* A bridge request in every clock of the memory reset and in the first memory
  clock after it.
* A bridge request in the first memory clock after each destination release,
  and one request four memory clocks into each destination reset.

The first clock after a release is the first edge of the port's clock at
which the port's own reset input is sampled low, after an edge at which it was
high. The accesses are triggered from the port's reset input too, so a
registered reset tree of any depth between the synchronizer and the port
leaves the checks valid. The cover figures count, for every release, whether
the access was made in exactly that clock. For each bridge they also give the
shortest and longest number of memory clocks from the take to the response,
for each kind of request, where a response in the clock after the take counts
as one.

Checks
------

Each FIFO has three checks and each bridge four, named after the port (for
example ``history_fifo.read_release`` and ``bridge_pixel.memory_first``). The
rules come from the specification (Clock domains and resets) and the
interface page (Meeting requests): no port accepts a transfer while the logic
behind it is in reset, a FIFO is empty on release, a register access to a
domain in reset completes with status 1, and a register access in the first
cycle after a domain reset ends completes normally.

======================  ==========================================================================
Check                   Pass condition
======================  ==========================================================================
``write_release``       No write is taken in a clock with the write reset asserted. At the first
                        clock after each write release ``write_level`` is 0. A write was attempted
                        in the first clock after every write release and every read release
``read_release``        No word is given from the second clock of the read reset on. At the first
                        clock after each read release ``read_valid`` is low and ``read_level`` is
                        0. A read was attempted in the first clock after every read release and
                        every write release
``words``               Every word read was taken, in order and once. A word may be missing only
                        if a reset of either side began after it was taken, or the read side was
                        in reset when it was taken. No word is read after the end of a reset that
                        began after it was taken. After 30 us without writes, every word that
                        may not be missing has been read
``memory_reset``        A request presented in a clock of the memory reset gets no response and
                        never reaches the destination. The request whose level was up when the
                        reset came may reach it once
``memory_first``        The request presented in the first memory clock after every memory release,
                        and held until the bridge is ready, completes with status 0 and the
                        destination's value, or with status 1 while the destination is itself in
                        reset
``destination_reset``   No request reaches the destination from the second clock of its reset on.
                        Each request that reaches it is the access in flight, once, sent after
                        its last reset began. Every access completes within 200 memory clocks with
                        status 0 and the destination's value, or with status 1 and 0 when a
                        destination reset met it, and the request made four clocks into a
                        destination reset completes with status 1 and never reaches it
``destination_first``   The request presented in the first memory clock after every destination
                        release completes with status 0 and the destination's value
======================  ==========================================================================

A FIFO's head word and the destination's request pulse are registered, so a
word shown or a pulse given in the clock in which the reset is asserted is the
last of the old traffic and is allowed. The same holds for a bridge response
in the first clock of the memory reset.

Results
-------

The run of ``tests/units/crossing/run.sh`` at 3ed7ece passed all 18 FIFO
checks and all 16 bridge checks, with no listed miss, and caught all four
planted faults. The crossing unit as a whole gave 62 passed and 0 failed in
62 s on two cores. Each side of every port saw 41 releases (40
resets and the release at power-on), and the access was made in the first
clock after every one of them.

===================  ==========  ===================================  ==========
FIFO                 Words read  Writes taken in the first clock      Checks
===================  ==========  ===================================  ==========
``link_left_fifo``   22,905      0 of 41, and 0 of 41 after a read    3 passed
                                 release
``link_right_fifo``  22,840      0 of 41, 0 of 41                     3 passed
``run_fifo``         17,853      0 of 41, 0 of 41                     3 passed
``history_fifo``     29,257      0 of 41, 0 of 41                     3 passed
``record_fifo``      25,193      0 of 41, 0 of 41                     3 passed
``frame_fifo``       28,683      0 of 41, 0 of 41                     3 passed
===================  ==========  ===================================  ==========

No write side takes a word in the first clock after either release. It shows
full there, which the specification allows, so a word taken in that clock is
never seen by the ``words`` check.

Every bridge answered the first request after each of the 40 memory resets
and 41 destination releases with status 0 and the destination's value. The
first request after the power-on release met destinations still in reset and
got status 1 in the fifth clock, as the clock plan gives (Register bridge
resets), and so did every request made four clocks into a destination reset.
The table gives the clocks from the take to the response.

=====================  ========  ===========  ================  ===================
Bridge                 Answered  Any request  After a memory    After a destination
                                              release           release
=====================  ========  ===========  ================  ===================
``bridge_link_left``   2,249     3 to 20      5 to 21           22 to 23
``bridge_link_right``  2,245     4 to 20      5 to 21           22 to 23
``bridge_pixel``       2,528     3 to 17      5 to 18           19 to 20
``bridge_label``       2,145     3 to 21      5 to 22           23 to 24
=====================  ========  ===========  ================  ===================

The first column of clocks counts every other request, including those that a
reset ended with status 1, which the bridge answers in the third clock after
the take at the earliest once the level is up. The slowest first request
after a destination release took two to three clocks longer than the slowest
of these, and after a memory release at most one. The 5 at the low end of
the memory release column is the status 1 at power-on.

A longer run of 400 resets a domain at 3ed7ece
(``tb_first_access_ports/sim +cases=400 +verilator+seed+1``, 181 s) passed
all 34 checks, with the access made in the first clock after each of the 401
releases of every side. Its clock ranges matched the table but for 19 to 21
clocks after a pixel release.

Listed misses
~~~~~~~~~~~~~

``tests/units/crossing/listed_misses.txt`` names the checks that are known to
fail, one line each with its cause, and a listed check that passes fails the
run. The list is empty. The ``memory_first`` and ``destination_first`` checks
of the four bridges were listed until the bridge waited for a current view of
the destination's reset before it answered status 1.

Planted faults
~~~~~~~~~~~~~~

``tests/units/crossing/plant.py`` copies ``async_fifo.sv`` and
``register_bridge.sv`` into ``build/units/crossing/planted``, rewrites one line
for each fault and declares a switch for it, so one build holds all four and
the plusarg ``+plant_<name>`` turns one on. The script fails when a line that
it rewrites is not found exactly once. The runner runs each fault with 8
resets a domain and requires every named check to fail. To see a failure
yourself, run ``build/units/crossing/tb_first_access_planted/sim
+plant_fifo_write_in_reset`` after the runner has built it.

===============================  ===================================================  ==========================
Fault                            Change                                               Checks that must fail
===============================  ===================================================  ==========================
``fifo_write_in_reset``          ``write_full`` ignores the write side's own reset    ``write_release`` and
                                                                                      ``words`` of every FIFO
``fifo_read_in_reset``           ``read_valid`` is high throughout the read reset     ``read_release`` and
                                                                                      ``words`` of every FIFO
``bridge_memory_in_reset``       The memory side takes a request during its reset     ``memory_reset`` of every
                                                                                      bridge
``bridge_destination_in_reset``  The destination request follows the memory side's    ``destination_reset`` of
                                 raw level while the destination is in reset          every bridge
===============================  ===================================================  ==========================

Top level
---------

``fifo_monitor.sv`` of the top-level testbench counts, for each FIFO, the
releases of each side and the accesses that the design's own units make in
the first clock after them, and ``host_script.py`` prints the counts. The
top-level run cannot line a release up with an access at most ports, because
the unit behind each of them is idle when its reset ends:

* A link receiver writes nothing until it has trained again after a link
  reset.
* The pixel domain writes runs and history only once a triggered line has
  arrived, and the merger writes a record only at a line end.
* The RGMII receiver writes a frame's bytes only after the next preamble.
* The labelers, the history writer and the record stream read only while
  their FIFO shows a word, and it is empty after the release.
* The register master reaches a bridge 25 to 33 destination clocks after a
  release at the earliest, because every access comes from a control
  datagram.

The line aligner and the memory side of the receive frame FIFO do read in the
first clock. In ``make resets`` at cbdf7cd (2,177 passed, 0 failed) the line
aligner read each of the four link FIFOs in the first pixel clock after both
pixel releases (power-on and the reset in line 48), and the receive frame
FIFO was read in the first memory clock after both memory releases. No other
port saw an access in its first clock. In ``make
top-short`` at cbdf7cd (2,490 passed, 0 failed) the only such accesses were
the same reads at power-on. The label, link_left, link_right and phy_rx
resets of that run met no access in their first clock.

What is not checked
-------------------

* The link receiver, the history packer and the RGMII receiver around their
  FIFOs, and the margin of two entries that the crossing block keeps on the
  record FIFO.
* Two domains reset together, and a reset that ends while the other side of
  the same port is in reset, except at power-on.
* A write taken in the first clock after a release, because the RTL never
  takes one there.
* The ``ready`` output of a bridge during its memory reset. It is high,
  because the idle state is the reset state, and no request is taken.
* A memory reset of fewer than eleven clocks. Every reset here lasts longer,
  and the bridge testbench covers resets of four to six clocks.
* A bound on the time that a first request waits, other than the 200 clocks
  within which every access must complete. The clocks are reported only.
