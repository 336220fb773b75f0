Clock and reset plan
====================

A 40 MHz board oscillator drives a four-output fanout buffer, and each output goes to the dedicated
input of one of the four PLLs of the LFE5U-85F. The left and right PLLs make the edge clocks of the
LVDS receivers and the reference that is forwarded to the heads. Because every head runs from that
forwarded reference, its 80 MHz link clock is locked in frequency to the grabber, and only its phase
is unknown. Each lane is therefore aligned by its own DELAYF and a word aligner in fabric. The upper
PLLs make the pixel, label and memory clocks. The PHY supplies the receive clock of the RGMII port.

PLL settings
------------

Every PLL uses CLKOP as its feedback path. The settings are produced by ``scripts/pll_settings.sh``,
which runs ecppll for each PLL, refuses a result that misses a requested frequency, and writes the
localparams in rtl/clocks/pll_settings.svh. You include that file in the clock module and never edit
the numbers by hand.

=====  ==============  ========  =========  =======  =======  =========  =========  ============
PLL    Reference pin   CLKI_DIV  CLKFB_DIV  PFD      VCO      CLKOP_DIV  CLKOS_DIV  CLKOS phase
=====  ==============  ========  =========  =======  =======  =========  =========  ============
LL     W2, bank 6      1         7          40 MHz   560 MHz  2          14         0
LR     W25, bank 3     1         7          40 MHz   560 MHz  2          14         0
UL     A2, bank 0      2         5          20 MHz   600 MHz  6          8          0
UR     A24, bank 1     8         25         5 MHz    625 MHz  5          5          180 degrees
=====  ==============  ========  =========  =======  =======  =========  =========  ============

The SDRAM clock phase of 180 degrees (4.0 ns) comes from the SDRAM budget of the
I/O timing page. To change it, you set ``sdram_clock_phase`` in the script and run it again.

Note that ecppll writes a nonzero CLKOP_CPHASE for some outputs (2 for a divider of 5 or 6) instead
of the divider minus one that other tools use. The CLKOS phase is set relative to CLKOP, so the
value is kept as ecppll writes it.

Clocks
------

Every frequency below is met exactly by the dividers above.

==========================  ================================  =========  =======  ==================================================
Clock                       Source                            Frequency  VCO      Loads
==========================  ================================  =========  =======  ==================================================
edge_left, edge_right       PLL LL and LR CLKOP, ECLKSYNCB    280 MHz    560 MHz  IDDR71B only
link_left, link_right       CLKDIVF (DIV 3.5) of the edge     80 MHz     560 MHz  IDDR71B parallel side, lane aligners, link FIFO
                            clock                                                 write side
head_reference              PLL LL and LR CLKOS               40 MHz     560 MHz  ODDRX1F of head_reference_p
pixel                       PLL UL CLKOP                      100 MHz    600 MHz  Line aligner, flat field, defect detectors,
                                                                                  correlators, stitcher, encoder and trigger
label                       PLL UL CLKOS                      75 MHz     600 MHz  Labelers, merger
memory                      PLL UR CLKOP                      125 MHz    625 MHz  SDRAM controller, history writer, thumbnail cutter,
                                                                                  Ethernet transmit, register bus master
sdram_clock                 PLL UR CLKOS                      125 MHz    625 MHz  ODDRX1F of sdram_clock[1:0]
phy_rx                      rgmii_rx_clock on N21 (PCLKT2_0)  125 MHz    none     RGMII receive, receive frame FIFO write side
==========================  ================================  =========  =======  ==================================================

The LPF gives nextpnr the frequency of the four reference inputs (40 MHz) and of rgmii_rx_clock
(125 MHz). nextpnr derives the PLL outputs and the CLKDIVF output from them.

Each side has one ECLKSYNCB and one CLKDIVF that serve both of its heads. Their STOP and RST inputs
are driven only by the side's start-up sequence after PLL lock. Logic that serves one head must never
stop or reset them, because the other head of that side would lose its clock. For the same reason the
ALIGNWD input of CLKDIVF is tied low, and word alignment is done per lane in fabric.

Pixel and label come from one VCO but are treated as unrelated clocks. No path between any two
domains is timed as synchronous.

Global networks
~~~~~~~~~~~~~~~

Nine clocks use the device's primary (global) clock networks. Only networks 0 to 7 reach the clock
inputs of block RAMs and multipliers, and nextpnr hands out networks first to the clocks that it
buffers itself. A ninth clock that needs one of networks 0 to 7 then gets none, and nextpnr leaves
it unrouted without an error. The pixel clock was that clock in every earlier full run. The four
clocks that drive only fabric and I/O registers (the two slow side clocks, the SDRAM clock phase and
the PHY receive clock) are therefore buffered by a DCCA in the RTL, so that nextpnr serves them
after the pixel, label, memory and two link clocks. ``scripts/global_check.py`` reads the log of
every place and route and fails when a promoted clock has no global network.

Clock domain crossings
----------------------

Every crossing uses one of the mechanisms in the table. A crossing path must end at the first stage
of a synchronizer, which is the ``first`` register of a ``sync_bits`` cell, or at the asynchronous
set of either stage of a ``reset_sync``. Its routed delay must be at most one period of the faster
of its two clocks (8.0 ns for every crossing that touches memory or phy_rx). That bound keeps the
bits of a Gray pointer within one source cycle of each other, and it keeps a held bus settled before
the toggle or level that qualifies it, which is launched at least one source clock after the bus.
nextpnr ignores false-path constraints, so ``scripts/cdc_check.py`` checks each crossing on the
routed report.

==============================  =====================  ============  ==========================================
Crossing                        From                   To            Synchronizer
==============================  =====================  ============  ==========================================
Link FIFO per head              link_left, link_right  pixel         Gray pointers and the far reset through
                                                                     two flip-flops each way (512 words, 1 EBR)
Link lock status                link_left, link_right  pixel         One independent bit per head through two
                                                                     flip-flops, cleared by the receiver's reset
                                                                     leaf without a link clock edge
Run FIFO per head               pixel                  label         Gray pointers and the far reset through
                                                                     two flip-flops each way (1,024 runs)
Label reset to run encoders     label                  pixel         One bit through two flip-flops, shared by
                                                                     the four encoders so that they drop the
                                                                     same lines
History FIFO per head section   pixel                  memory        Gray pointers and the far reset through
                                                                     two flip-flops each way
Line number                     pixel                  memory        Toggle handshake (``sync_value``), value
                                                                     held stable until acknowledged
Record FIFO                     label                  memory        Gray pointers and the far reset through
                                                                     two flip-flops each way. The dropped-record
                                                                     count rides in each line-end entry.
Receive frame FIFO              phy_rx                 memory        Gray pointers and the far reset through
                                                                     two flip-flops each way
Register bus bridge             memory                 link_left,    Four-phase request and acknowledge levels
                                                       link_right,   through two flip-flops. Address, data and
                                                       pixel, label  answer held stable while a level is up.
Domain reset status             every domain           memory        One independent bit per domain, from the
                                                                     domain's status copy, through two flip-flops
Encoder and trigger inputs      pins                   pixel         Two flip-flops, then a glitch filter
PLL lock status                 pins                   memory        One independent bit per PLL through two
                                                                     flip-flops
Domain reset                    PLL lock, memory       every domain  Asynchronous assertion, release through two
                                                                     flip-flops in the destination domain and
                                                                     two levels of copies
Side start-up sequence          head_reference         link          ``link_sync`` in the link domain releases
                                                                     the link reset after the sequence that
                                                                     starts ECLKSYNCB, CLKDIVF and the IDDR71Bs
==============================  =====================  ============  ==========================================

The slow inputs of the memory domain are pins rather than crossings, and the I/O timing page
budgets them. The head serial-in pairs and the I2C SCL and SDA pins pass two flip-flops, and the
UART samples eight ticks after a start edge and the I2C master a quarter period after it sees SCL
high. Flash MISO has no synchronizer, because the flash answers the clock that the memory domain
makes and MISO is taken half a flash clock period after that clock rises.

Line number
~~~~~~~~~~~

The pixel domain's line number (``line_now``) is read in the memory domain, where ``LINE_NOW`` and
the late-record test of the record stream use it. It does not step by one. A pixel reset clears it,
and the line aligner moves it past every line that no head delivered, so a Gray code would change
in several bits at once and could be sampled as a line that never existed. It therefore crosses in
``sync_value``, a toggle handshake. The pixel side loads the Gray code of the line number into a
holding register, toggles its request a clock later and changes nothing until the memory side has
acknowledged. The memory side takes the held value through two flip-flops when it sees the toggle,
so it only ever samples a value that has been stable for at least one pixel clock. A new line
number waits for the transfer in progress and then its own, so the copy trails the pixel domain by
at most about 6 pixel and 8 memory clocks (under 130 ns).

The copy leaves the crossing block in the memory clock, still in Gray code because the host decodes
it. The host's own two flip-flops on it are then a delay within one domain. They and the decoded
``line_now`` have no reset, so the host's copy stays right through a memory reset.

The handshake registers take their initial values at configuration and are never reset. A reset on
either side therefore cannot change the held value or a toggle while the other side samples them.

* A pixel reset makes the pixel side send zero, which is the line number of a pixel domain in reset.
  The next transfer after release carries the new line, so the memory side sees the old line, then
  zero, then the new lines, and never a mixture.
* A memory reset does not stop the handshake. The copy keeps following the pixel domain, so it is
  right in the first memory clock after the reset ends. No memory logic in reset reads it, so no
  port takes a transfer while the logic behind it is in reset.
* With both in reset, both rules hold at once.

A Gray pointer that is held off during a reset and brought back in step afterwards was the other
choice. It needs a reset handshake of its own and still fails on a jump without a reset, so the
handshake was chosen.

Other multi-bit values
~~~~~~~~~~~~~~~~~~~~~~

Every other value that crosses through ``sync_bits`` is safe for one of the reasons below.

=================================  ===============================================================
Value                              Why a sample cannot be wrong
=================================  ===============================================================
FIFO Gray pointers                 They step by one per clock. A reset returns a pointer to zero,
                                   and the far side decodes the pointer a clock after its reset
                                   flag has crossed (see FIFO resets)
Lock, PLL and domain reset status  Each bit has its own meaning and is used alone
Encoder and trigger inputs         Four separate pins, each filtered on its own
Register bridge address and data   Held from a clock before the request level rises until the
                                   acknowledge is seen. Not reset, so a memory reset cannot change
                                   them while the level falls
Register bridge answer             Held from a clock before the acknowledge level rises until the
                                   request falls. Not reset, so a destination reset cannot change
                                   it while the acknowledge falls
Dropped-record count               Carried in the record FIFO's line-end entry, not synchronized
MISSED_LINES and other counters    Read through the register bridge, so they cross as its answer
=================================  ===============================================================

Register bridge resets
~~~~~~~~~~~~~~~~~~~~~~

The memory side of a bridge sees the destination's reset through
``destination_reset_sync``, a two-flop synchronizer that the memory reset sets to "in reset". Its
view can be stale in one direction only. For two clocks after a memory release it still holds the
reset value, and after a destination release it reads "in reset" until the release has crossed,
which takes up to four memory clocks: the routed delay of at most one memory period, a first stage
that resolves a clock late, and the two stages. A view that reads "out of reset" does no harm when
it is stale, because the destination side serves only a level that it sees after it has armed.

The bridge therefore takes a request whenever it is idle, so ``ready`` is simply its idle state. It
counts the clocks since the take in ``settle`` and answers status 1 only if its view still reads
"in reset" at the fourth edge after the take. If the request is taken at edge t, that view shows
the destination as it was at some moment between edges t and t + 2. The request level rises as
soon as the view reads "out of reset" and the destination side shows ``armed`` and no
acknowledge.

=====================================  ===============================================================
Destination from edge t to t + 2       Outcome of a request taken at edge t
=====================================  ===============================================================
In reset throughout                    Status 1, registered at edge t + 4, so the response is valid in
                                       the fifth clock after the take. Nothing crosses
Out of reset throughout                The request is sent and completes with the destination's answer
Released or reset within those clocks  Either of the two. The destination takes the request only after
                                       it has armed out of reset
=====================================  ===============================================================

A reset that the memory side sees after the request level has risen still ends the access with
status 1 at once, because a view that changes to "in reset" after reading "out of reset" is never
stale.

The destination side arms whenever it sees the level low and disarms when it takes a request. It
takes the request fields with the request pulse and holds them until the access ends. A level that
falls while an access runs there can only have been lowered by a memory reset, so that access ends
without an acknowledge and its answer is dropped. A new level may already be up by then, and the
destination side takes it as soon as it is idle, so a new request never collects an old answer.
The destination must see the level low for this, and it does: the level stays low from the first
edge of the memory reset until two clocks after the release, at least six memory clocks (48 ns),
against a destination period of at most 13.3 ns.

In both tables below the request is taken at edge 1, and the destination is out of reset and idle.

=========  ======================================================================================
Edge       First request after a memory release, presented in the first clock of the release
=========  ======================================================================================
1          The request is taken and its fields are held. The synchronizers' first stages sample
           the destination's reset, ``armed`` and the acknowledge for the first time
2          The view still holds the reset values (in reset, not armed), so the bridge waits
3          The view is current and the request level rises, two clocks later than for a request
           to a bridge whose view is settled. After a memory reset of fewer than about ten clocks
           ``armed`` can take up to four more clocks to show, and the level waits for it. The
           destination takes the request once it has ended any access that the reset cut off
=========  ======================================================================================

=========  ======================================================================================
Edge       First request after a destination release, taken at the first memory edge after the
           destination's reset input falls
=========  ======================================================================================
1          The request is taken. The view reads "in reset"
3 to 5     The view reads "out of reset". Meanwhile the destination side arms at its first edge
           after the release, and ``armed`` crosses in two to three memory clocks after its routed
           delay
3 to 6     The request level rises once ``armed`` is seen, two to five clocks later than for a
           request to a settled bridge, at the destination clocks of this design
=========  ======================================================================================

A first request therefore waits two clocks after a memory release and two to five after a
destination release, and a request to a domain in reset gets status 1 four clocks later than it
would from a settled view.

The held request, the held answer, their synchronizers and the destination's copy of the request
fields have no reset. They change only when a new request or answer is loaded, which the levels
guard, so a reset on either side cannot change them while the other side samples them. An earlier
version cleared each held bus in reset, which let the far side take fields in flight.

FIFO resets
~~~~~~~~~~~

An ``async_fifo`` whose write side is reset clears its Gray pointer at the first write clock of the
reset, so the read side can sample a mixed pointer. The reset flag was raised no later than that
clock and crosses in its own synchronizer, within the routed bound. The flag is the reset tree's
leaf that resets the FIFO end itself, so it always rises before the pointer clears. The mixed pointer is decoded
into a register a clock after it leaves its synchronizer, and by then the flag has blocked the read
side, even when the flag's first stage resolves a clock late. The same holds for a read reset seen
by the write side. Note that the margin shrinks to the flip-flop's resolution window when the
destination is the faster clock and the flag's delay reaches the full bound, because the bound is
then one destination period. Routed delays of a few nanoseconds keep it wide.

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

``scripts/pnr.sh`` runs nextpnr with ``--detailed-timing-report`` and then ``scripts/cdc_check.py
REPORT LOG``. The check reads every net of the report whose driver and load are in different
domains. Each such load must be a synchronizer stage of the table, named by its cell, and its routed
net delay must be within the bound. The check fails on a crossing that ends anywhere else, on a
crossing of the report that no row of its table takes, on a row that the report does not contain,
and on a clock that the plan does not name. It also checks the longest path of each pair of clocks
against the same bound, and against the ``Max delay`` lines that the log prints after routing.
Paths from a register to an output pad, and from an input pad to a register of any clock but
pixel, are timed by the I/O budgets and only counted. A report without its detailed section, or a
log without the timing after routing, fails.

nextpnr names the second stage of a ``reset_sync`` after a net that its output drives (for example
``clocks.pixel_reset``), so the check accepts an asynchronous set in the clock and reset block under
such a name. The read data of a FIFO's storage is not a crossing in the report, because nextpnr
does not time a RAM from its write clock to its read port.

The per-net delay is the routing from the launching cell to the synchronizer. Every crossing in the
RTL goes from a register straight to its synchronizer, so that delay plus one clock-to-output time
is the whole path. A crossing through logic is seen at its last net. It fails if that net ends at a
register that is not a synchronizer, and otherwise the longest path of its pair of clocks, which
is checked against the same bound, bounds it too.

The script keeps its own copy of the table, with the cell names. Its self-test, run by ``make
docs`` in about four seconds, checks that both tables name the same crossings, passes a hand-made
report excerpt (``tests/cases/cdc/``) and fails eleven broken copies of it, each with its own
message.

The crossing block and the register bridge have unit testbenches (``tests/units/crossing/run.sh``).
They are built with ``SYNC_SKEW`` and ``SYNC_WINDOW`` defined. Each input bit of every synchronizer
then arrives after its own delay of up to 6 ns, bit 0 the slowest, so a multi-bit change sampled in
flight shows as a mixed value and a single-bit level is the last to arrive. A bit that changed within
0.5 ns of a clock edge resolves to either value at random. The memory clock runs at 7,919 ps against
the pixel clock's 10,000 ps.

The crossing testbench runs each reset case 40 times mid-traffic at random phases. Every memory
clock it checks that the line number it receives was held by the pixel side within the last 250 ns.
It also checks that the run and record FIFOs show not-ready while their far side is in reset (three
clocks allowed for the reset to cross), are not ready in their own reset and the first clock after
it, and deliver their words in order.

=====================================  ==============================  ==============================
Case (40 trials each)                  Gray crossing of 182edbb        Handshake
=====================================  ==============================  ==============================
Pixel reset alone                      24 wrong samples                0
Memory reset alone                     0                               0
Pixel and memory reset together        22 wrong samples                0
Label reset alone                      0                               0
Pixel and label reset together         30 wrong samples                0
Line number jump of 1,000, no reset    89 wrong samples                0
=====================================  ==============================  ==============================

The bridge testbench makes 40 plain accesses to a pixel-clocked destination, then 160 with a
destination reset half a clock after the acknowledge rises, and 160 with a memory reset half a clock
after the request rises. It checks every answer against the destination's and every request that
reaches the destination against those sent. A fourth case, shown after the table, makes 160
accesses with a memory reset of four to six clocks half a clock after the request rises, each
followed by an access in the first clock after the release.

===============================================  ==========================  =====================
Case                                             Bridge of 182edbb           Held through reset
===============================================  ==========================  =====================
Plain accesses (40)                              0 wrong                     0 wrong
Destination reset after the acknowledge (160)    51 wrong answers            0
Memory reset after the request (160)             101 requests never sent     0
===============================================  ==========================  =====================

At 0c8becf the destination side did not end an access whose level had fallen, and the access in
the first clock after the release could take the answer of the access that the reset cut off.

=========================================  ===================  ===================
Short memory reset, then a first access    Bridge of 0c8becf    Bridge of 3ed7ece
=========================================  ===================  ===================
160 trials, as ``run.sh`` runs it          1 wrong answer       0
1,600 trials, seeds 1, 2 and 3             20, 37, 31 wrong     0, 0, 0
=========================================  ===================  ===================

A third testbench makes an access at every FIFO and bridge port in the first clock after each
domain's release, as the Crossing port testbench page describes.

Resets
------

Each domain has its own synchronous reset. It is asserted asynchronously and released through a
synchronizer in that domain. A reset comes from power-on, from the domain's PLL losing lock, or from
the domain's own bit in the reset register (``DOMAIN_RESET``). The power-on reset holds every domain
for 1,024 memory clocks after configuration. Every synchronizer and copy starts set at
configuration, so each domain is in reset before its first clock edge. A register that has no reset
but can change a value kept from configuration (the coefficient writes, the seam offset updates, the
session count and the lost-thumbnail counts) also starts clear. The register bits are registered in
the memory domain before they reach a reset, so no decode glitch can reset a domain.

The synchronizer's output is the root of the domain's reset tree. It drives a branch copy per
floorplan region, and each branch drives the leaf copies of its units, each leaf at most 256 loads.
A copy is set at once by its parent and released one clock after it, so every unit of a domain
leaves reset two clocks after the root, at the same edge. A status copy at leaf depth feeds the
domain's bit of ``DOMAIN_STATUS``. The copies are set asynchronously by a parent in their own
clock, so their set inputs are not crossings. The Reset tree page places the copies, traces every
crossing through a reset and lists the registers that keep a reset.

==========  ===================================================================================
Domain      Held in reset while
==========  ===================================================================================
link_left   PLL LL is unlocked, the left start-up sequence has not finished, power-on, bit 0
link_right  PLL LR is unlocked, the right start-up sequence has not finished, power-on, bit 1
pixel       PLL UL is unlocked, power-on, bit 2
label       PLL UL is unlocked, power-on, bit 3
memory      PLL UR is unlocked, power-on
phy_rx      Power-on, bit 5, which clears itself 16 memory clocks after the domain's status bit rises
==========  ===================================================================================

PLL UL feeds both pixel and label, so losing its lock resets both together, which is the union of
their two rows below. The memory domain has no register bit, because the register bus runs in it.
The phy_rx domain has no PLL, and its bit clears itself, because every request that could clear it
arrives through phy_rx. The edge clocks carry no logic and have no reset.

Three rules govern what a reset of one domain alone does to the others:

* A FIFO or handshake whose far side is in reset shows not-ready on its near side. It drops what it
  held and is empty when the reset is released.
* A register access to a domain in reset completes with an error response and never hangs the bus.
* The session counter of the host link is cleared only at power-on. It advances on a reset of any
  domain, so the host sees every loss of device state and a request from before the reset is refused.

The table gives the effect of each domain reset, alone, on every domain. You test each row in
mid-traffic and make a register access in the first cycle after the reset is released.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Reset
     - link_left
     - link_right
     - pixel
     - label
     - memory
     - phy_rx
   * - link_left
     - Receivers of heads 0 and 1 lose lock. They retrain by themselves after release.
     - None
     - Link FIFOs of heads 0 and 1 show empty and are flushed. Heads 0 and 1 count as lost, so their
       sections are flagged and missed lines counted, while heads 2 and 3 go on.
     - Flagged blank lines arrive for heads 0 and 1.
     - Register accesses to link_left return an error. The session counter advances.
     - None
   * - link_right
     - None
     - Receivers of heads 2 and 3 lose lock. They retrain by themselves after release.
     - Link FIFOs of heads 2 and 3 show empty and are flushed. Heads 2 and 3 count as lost, while
       heads 0 and 1 go on.
     - Flagged blank lines arrive for heads 2 and 3.
     - Register accesses to link_right return an error. The session counter advances.
     - None
   * - pixel
     - Link FIFOs of heads 0 and 1 show not-ready, so received words are dropped. The receivers keep
       their lock.
     - As link_left, for heads 2 and 3.
     - Every pixel register but OFFSET_TARGET and OFFSET_APPLIED returns to its reset value, and no
       line triggers go out to the heads.
     - Run FIFOs show empty and are flushed.
     - History FIFOs show empty and are flushed. Register accesses to pixel return an error. The
       session counter advances.
     - None
   * - label
     - None
     - None
     - Run FIFOs show not-ready, and the defect detectors drop their runs instead of stalling.
     - Label tables and accumulators are cleared.
     - Record and thumbnail request FIFOs show empty and are flushed. Register accesses to label
       return an error. The session counter advances.
     - None
   * - memory
     - Bridge requests stop. A request in flight is dropped.
     - Bridge requests stop. A request in flight is dropped.
     - History FIFOs show not-ready and history lines are dropped. Bridge requests stop.
     - Record and thumbnail request FIFOs show not-ready, so records are dropped and the merger does
       not stall. Bridge requests stop.
     - The SDRAM controller and host link restart. The session counter keeps its value and advances.
     - The receive frame FIFO shows not-ready and received frames are dropped.
   * - phy_rx
     - None
     - None
     - None
     - None
     - The receive frame FIFO shows empty and is flushed. Register accesses to phy_rx return an error.
       The session counter advances.
     - The RGMII receiver restarts on the next frame.
