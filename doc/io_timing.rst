I/O timing budgets
==================

Three external interfaces have timing that nextpnr cannot close on its own:
the head links, the SDRAM and the RGMII port. The configuration flash closes
by a wide margin and is given last. nextpnr times the fabric side of
every I/O register, but it knows nothing of the parts on the board, the cables
or the PCB. The budgets below add those parts to the FPGA's own figures.

No data sheet of the final board parts is in the project. Every figure that is
not derived here is marked *assumed* and names the kind of document it should
be taken from. When the parts are chosen, you replace each assumed figure with
the data sheet value and check that every slack stays positive.

Head links
----------

Each lane runs at 560 Mb/s, seven bits per 80 MHz link clock, so a unit
interval (UI) is 1 / 560 MHz = 1,786 ps. The heads derive their link clock
from the 40 MHz reference that the grabber forwards to them, so every lane
arrives exactly at the grabber's bit rate with a fixed but unknown phase.
Training removes the static part of that phase per lane with the lane's own
DELAYF, and the word aligner removes whole bits. Only the dynamic part of the
timing has to fit in the eye.

Eye budget
~~~~~~~~~~

The figures are peak to peak and are added linearly, which overstates the
closure of random jitter.

========================================  =========  ===================================================
Item                                      ps         Source
========================================  =========  ===================================================
Unit interval                             1,786      560 Mb/s
Transmitter output jitter of the head     250        assumed, 7:1 serializer data sheet
Cable, connector and ISI jitter           200        assumed, cable assembly data sheet
Head PLL wander against the receive PLL   200        assumed, both PLLs track one reference
Receive PLL jitter on the edge clock      150        assumed, ECP5 family data sheet, PLL output jitter
IDDR71B sampling window (setup + hold)    300        assumed, ECP5 family data sheet, 7:1 LVDS input
Closure                                   1,100
Open eye                                  686        1,786 - 1,100
Centering error, half a sweep step        100        2 taps either side of the centre
Drift after training                      200        assumed, +-100 ps over temperature and supply
Margin                                    386        +-193 ps about the sampling point
========================================  =========  ===================================================

The trainer locks only when the run of passing sweep points of every lane
has at least 6 points and every lane reads whole training words 10 taps
(250 ps) either side of its sampling point. The points are 100 ps apart, so
an open eye of 600 ps or more always holds 6 of them, and 10 taps either side
of their middle stay within the outer two. The budgeted eye of 686 ps is
therefore accepted with 86 ps to spare. An eye below 500 ps never holds 6
points, and such a head keeps retraining instead of locking without margin.

The trainer does not track drift. A lane that drifts out of its eye makes
word errors, the head is declared lost at 16 errors in 256 words, and it
retrains by itself. The drift allowance sets how far the lanes may move before
that happens.

Delay range
~~~~~~~~~~~

A DELAYF has 128 taps of about 25 ps (*assumed*, ECP5 family data sheet,
input delay), and the sweep visits taps 0 to 124 in steps of 4, which spans
3,100 ps or 1.74 UI. The trainer keeps the longest run of passing points, so
it needs one whole eye of at least 6 points inside the sweep. The eye that begins first in the
sweep begins within one UI, so it ends no later than 1 UI + 686 ps =
2,472 ps. That leaves 628 ps of the sweep unused, so the sweep still covers
a whole eye if the taps are as short as 20 ps.

Lane skew
~~~~~~~~~

The word aligner places each data lane within 3 bits either side of the clock
lane, measured after both DELAYFs. The two delays can differ by up to the
sweep span of 1.74 UI, so the skew that the head, cable and board may add
between a data lane and the clock lane of one head is guaranteed only up to
3 - 1.74 = 1.26 UI, which is +-2.25 ns.

======================================  ==========  ==========================================
Item                                    ns          Source
======================================  ==========  ==========================================
Head serializer lane-to-clock skew      +-0.4       assumed, 7:1 serializer data sheet
Cable pair-to-pair skew                 +-0.5       assumed, cable assembly data sheet
Board skew, five adjacent pairs         +-0.1       assumed, matched routing
Total                                   +-1.0
Tolerated                               +-2.25      derived above
======================================  ==========  ==========================================

Forwarded reference
~~~~~~~~~~~~~~~~~~~

The reference is what keeps this budget static. Because every head runs at
exactly the grabber's frequency, no lane slips by a bit over time, the link
FIFO needs no elastic margin for a frequency offset, and one training holds
until a loss. Jitter of the reference that is slower than the bandwidth of
both PLLs moves the head and the receiver together and cancels. Only the part
that the two PLLs follow differently reaches the eye, which is the wander term
of the table. The reference leaves through an ODDRX1F on a true LVDS output,
and its own phase at the head does not matter.

SDRAM
-----

The SDRAM runs at 125 MHz (8 ns) with CAS latency 3. Commands, address, data
and byte masks leave through output registers clocked by the memory clock.
Both ``sdram_clock`` pins leave through an ODDRX1F clocked by PLL UR CLKOS, so
the SDRAM clock at the pins lags the memory clock by the CLKOS phase, called
phi below. Read data returns to input registers clocked by the memory clock.
A READ taken on SDRAM clock edge n drives its word from tAC after edge
n + 2 until tOH after edge n + 3, which the data sheets give as available by
edge n + 3. The controller captures it two memory clocks after the clock edge
that sent edge n + 2, so the capture edge is 16 ns after that edge and 32 ns
(``READ_LATENCY`` 4) after the memory clock edge that launched the READ.

Assumed figures
~~~~~~~~~~~~~~~

=======================================  ===========  =================================================
Figure                                   Value        Source
=======================================  ===========  =================================================
SDRAM clock to data out (tAC), CL 3      5.4 ns max   assumed, 256 Mb SDR SDRAM data sheet, 143 MHz grade
SDRAM data out hold (tOH)                2.5 ns min   assumed, same
SDRAM input setup (tIS, tDS)             1.5 ns       assumed, same
SDRAM input hold (tIH, tDH)              0.8 ns       assumed, same
FPGA clock to pad of sdram_clock         2.5-3.5 ns   assumed, ECP5 family data sheet, ODDRX1F output
FPGA output skew, data or command to     +-0.5 ns     assumed, ECP5 family data sheet, banks 0, 1, 7
sdram_clock
FPGA input setup, pin referenced         1.5 ns       assumed, ECP5 family data sheet, SDR input
FPGA input hold, pin referenced          1.5 ns       assumed, same
Flight time, clock and data              0.5 ns       assumed, about 75 mm of PCB trace
Flight time, command and address         0.5-1.0 ns   assumed, two loads on one bus
=======================================  ===========  =================================================

Output timing
~~~~~~~~~~~~~

A command, address or write data word launched at memory clock edge 0 is
taken by the SDRAM on the SDRAM clock edge at phi. It must be stable from the
setup time before that edge until the hold time after it, and it changes
again at 8 ns. Command and address can arrive up to 0.5 ns later than the
clock because of their longer flight, and data up to 0.1 ns earlier.

===============  ===================================================  ===============
Check            Condition                                            phi
===============  ===================================================  ===============
Setup            phi - 0.5 (skew) - 0.5 (flight) - 1.5 >= 0           at least 2.5 ns
Hold             8 - phi - 0.5 (skew) - 0.1 (flight) - 0.8 >= 0       at most 6.6 ns
===============  ===================================================  ===============

Read capture
~~~~~~~~~~~~

Take memory clock edge 0 as the edge that sends SDRAM clock edge n + 2. That
SDRAM clock edge reaches the SDRAM at phi plus the clock to pad plus the clock
flight. The data that it launches is
valid at the FPGA pins after tAC and the data flight, and it stays valid until
tOH after the next SDRAM clock edge.

===================  ==============================================  ============
Point                Sum                                             ns
===================  ==============================================  ============
Data valid, latest   phi + 3.5 + 0.5 + 5.4 + 0.5                     phi + 9.9
Data held, earliest  phi + 2.5 + 0.5 + 8 + 2.5 + 0.5                 phi + 14.0
Window at the pins                                                   4.1
Needed by the FPGA   setup 1.5 + hold 1.5                            3.0
===================  ==============================================  ============

With the capture edge at 16 ns, setup needs 16 - (phi + 9.9) >= 1.5, so
phi <= 4.6 ns, and hold needs (phi + 14.0) - 16 >= 1.5, so phi >= 3.5 ns.

Clock phase
~~~~~~~~~~~

The read window (3.5 to 4.6 ns) lies inside the output window (2.5 to
6.6 ns), so the read capture sets the phase. The CLKOS phase of PLL UR moves
in steps of 0.2 ns, and 4.0 ns is the step nearest the middle of the read
window.

===================  =============  =====================
Setting              Value          Slack
===================  =============  =====================
sdram_clock phase    4.0 ns, 180°   20 steps of 0.2 ns
Output setup                        1.5 ns
Output hold                         2.6 ns
Read setup                          0.6 ns
Read hold                           0.5 ns
===================  =============  =====================

``scripts/pll_settings.sh`` sets this phase (``sdram_clock_phase=180``) in
``rtl/clocks/pll_settings.svh``. With a phase of 0, no memory clock edge falls
inside the read window less the FPGA's setup and hold (11.4 to 12.5 ns), and
the output hold at the SDRAM fails by 1.4 ns.

The read slack of about 0.5 ns either side is the smallest of the three
interfaces, and it rests on the assumed clock to pad spread of 1.0 ns. If the
data sheets widen it, the input delay of the ECP5 data pins can shift the
capture window, and the phase is then chosen again from this table.

RGMII
-----

The RGMII port moves four bits on each edge of a 125 MHz clock, so each bit
is valid for 4 ns. Both directions rely on the delays inside the PHY (RGMII-ID
mode), which is an *assumed* PHY setting. The design leaves ``phy_mdio``
released and never writes a PHY register, so the PHY's strap pins must select
this mode. The limits come from the RGMII specification, version 2.0, and are
assumed to be the ones that the chosen PHY meets.

Transmit
~~~~~~~~

``rgmii_tx_clock`` leaves through an ODDRX1F clocked by the memory clock
with the data and control, which leave through ODDRX1F on the same clock, so
the clock edges coincide with the data edges at the pins. The PHY delays the
clock internally by about 2 ns and samples in the middle of the bit. The only
requirement at the PHY pins is the skew between clock and data.

==========================================  ===========  ==========================================
Item                                        ns           Source
==========================================  ===========  ==========================================
Output skew, ODDRX1F to ODDRX1F, bank 2     +-0.3        assumed, ECP5 family data sheet
Board mismatch, clock to data               +-0.05       assumed, traces matched within 8 mm
Total at the PHY pins                       +-0.35
Allowed (TskewT)                            +-0.5        RGMII specification 2.0
Margin                                      0.15
==========================================  ===========  ==========================================

Receive
~~~~~~~

The PHY delays ``rgmii_rx_clock`` internally, so at the FPGA pins the data
is valid at least TsetupR before and TholdR after each clock edge. The clock
enters on PCLKT2_0 and the data through IDDRX1F.

==========================================  ===========  ==========================================
Item                                        ns           Source
==========================================  ===========  ==========================================
Data valid before the clock (TsetupR)       1.0          assumed, RGMII specification 2.0, internal
                                                         delay
Data valid after the clock (TholdR)         1.0          assumed, same
Board mismatch, clock to data               +-0.05       assumed, traces matched within 8 mm
IDDRX1F setup, pin referenced               0.6          assumed, ECP5 family data sheet, generic
                                                         DDRX1 input with the clock on a PCLK pin
IDDRX1F hold, pin referenced                0.6          assumed, same
Setup slack                                 0.35         1.0 - 0.05 - 0.6
Hold slack                                  0.35         1.0 - 0.05 - 0.6
==========================================  ===========  ==========================================

If the PHY's internal delays are left off, neither direction has a window.
The transmit data would change on the sampling edge, and the receive data
would arrive edge-aligned against a 1.2 ns requirement. The strap setting is
therefore part of the board design, and you check it at bring-up before the
link is used.

Encoder, trigger and PHY management
-----------------------------------

The encoder inputs and ``trigger_in`` are asynchronous. Each passes two
flip-flops in the pixel domain and a filter that lets a new level through
only after it has held for ``FILTER_LENGTH`` pixel clocks (8 at reset, 80 ns).
From that rule the limits at the pins follow:

==========================================  ======================  ==========================
Limit                                       At ``FILTER_LENGTH`` 8  Rule
==========================================  ======================  ==========================
Shortest level of A, B, Z or trigger_in     90 ns                   (``FILTER_LENGTH`` + 1)
                                                                    pixel clocks
Shortest time from an edge of A to an edge  20 ns                   2 pixel clocks, so that
of B                                                                both never change together
Highest encoder count rate                  22 million counts/s     two counts per shortest
                                                                    level
Count rate needed at 30,000 lines a second  120,000 counts/s        ``TRIGGER_DIVIDER`` 4
==========================================  ======================  ==========================

A glitch shorter than ``FILTER_LENGTH`` pixel clocks is removed. The rise and
fall times and the noise of the encoder cable are *assumed* to be short
against 80 ns, and you raise ``FILTER_LENGTH`` if they are not.

``phy_mdc`` runs at 2.5 MHz (a 400 ns period) from a counter of the memory
clock, and ``phy_mdio`` is released, so the management interface has no
timing to budget in this release. The strobes, the status LEDs and
``phy_reset_n`` are driven from fabric registers, and nothing on the board
samples them against a clock, so they need no budget either.

Configuration flash
-------------------

The flash clock leaves through USRMCLK on the configuration clock pin, and
MISO is registered in the memory clock that lowers the flash clock. A bit
the flash sends after one falling edge is therefore taken one whole flash
clock period T later, when the next falling edge is launched. The flash
clock period is 2 (h + 1) memory clocks, where h is FLASH_CONTROL bits 15:8.

==========================================  ===========  ==========================================
Item                                        ns           Source
==========================================  ===========  ==========================================
Memory clock to the configuration clock     10.0         assumed, ECP5 family data sheet, USRMCLK
pin through USRMCLK                                      path with its routing
Flash clock low to output valid (tCLQV)     7.0          assumed, SPI NOR flash data sheet
Board, both ways                            1.0          assumed, traces under 80 mm
MISO pin to register, with setup            3.5          assumed, ECP5 family data sheet, LVCMOS33
                                                         input without an input register
Needed                                      21.5
T at the default h = 3                      64.0         2 x 4 x 8 ns
Setup slack                                 42.5         64.0 - 21.5
T at h = 1                                  32.0         slack 10.5
==========================================  ===========  ==========================================

The sample is taken in the same memory clock that launches the falling edge,
so the hold slack is the sum of the minimum clock path and the flash's output
hold, both above zero. h = 0 (62.5 MHz) leaves no setup slack and is for
simulation only, so you must use h of 1 or more on the board. The flash
deselect time (50 ns, *assumed*, SPI NOR flash data sheet) needs at least one
other register access between the write that clears FLASH_CONTROL bit 0 and
the write that sets it again, because one register access takes at least six
memory clocks (48 ns).

The setup UARTs and I2C are asynchronous to the memory clock and slow. The
UART receiver tolerates a rate error of 3% (board testbench,
``uart_receive_tolerance``), and the I2C master times the SCL high phase only
from the moment SCL is seen high, so a slow rise through the pull-up shortens
no phase.

What is not checked
-------------------

nextpnr reports the fabric paths to and from every I/O register, but not the
pin-referenced figures above. The assumed FPGA figures of the tables therefore
stand in for a vendor timing report, which the project does not run. None of
these budgets has been measured on hardware.
