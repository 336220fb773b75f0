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

Clock domain crossings
----------------------

Every crossing uses one of the mechanisms below. A Gray-coded pointer or a held bus must reach its
destination within one period of the destination clock in the routed design. nextpnr ignores
false-path constraints, so this bound is checked by a project script on the routed netlist.

=====================  ============  =====================================  ==================================================
From                   To            Mechanism                              Synchronizer
=====================  ============  =====================================  ==================================================
link_left, link_right  pixel         Link FIFO per head (512 words, 1 EBR)  Gray pointers through two flip-flops each way.
                                                                            Lock and loss status through two flip-flops.
pixel                  label         Run FIFO per head (1,024 runs)         Gray pointers through two flip-flops each way
pixel                  memory        History FIFO per head section          Gray pointers through two flip-flops each way
label                  memory        Record FIFO, thumbnail request FIFO    Gray pointers through two flip-flops each way
phy_rx                 memory        Receive frame FIFO                     Gray pointers through two flip-flops each way
memory                 every domain  Register bus bridge                    Four-phase request and acknowledge levels
                                                                            through two flip-flops. Address and data are
                                                                            held stable from before the request rises
                                                                            until the acknowledge is seen.
pins                   pixel         Encoder and trigger inputs             Two flip-flops, then a glitch filter
PLL lock               every domain  Domain reset                           Asynchronous assertion, release through two
                                                                            flip-flops in the destination domain
head_reference         link          Side start-up sequence                 The sequence that releases ECLKSYNCB, CLKDIVF
                                                                            and the IDDR71Bs runs on the 40 MHz side clock
                                                                            and releases the link reset through a reset
                                                                            synchroniser in the link domain
=====================  ============  =====================================  ==================================================

Resets
------

Each domain has its own synchronous reset. It is asserted asynchronously and released through a
synchronizer in that domain. A reset comes from power-on, from the domain's PLL losing lock, or from
the domain's own bit in the reset register. PLL LL resets link_left and PLL LR resets link_right.
PLL UL feeds both pixel and label, so losing its lock resets both together, which is the union of
their two rows below. PLL UR resets memory. The phy_rx domain has no PLL and is reset only by
power-on and its register bit. The edge clocks carry no logic and have no reset.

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
