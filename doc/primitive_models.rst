ECP5 primitive models
=====================

The models in ``sim/ecp5`` stand in for the ECP5 primitives when you simulate the
top level or the synthesized netlist. They cover the clock and I/O primitives that
the RTL instantiates, and the block RAM (DP16KD) and multiplier (MULT18X18D) that
``synth_ecp5`` maps memories and products to. Each model has the module name, port
list, port order, parameter names and parameter defaults of the black box that Yosys
uses for ``synth_ecp5`` (``cells_bb.v``, and for DP16KD the empty module in
``cells_sim.v``), so the same instantiation is synthesized against the Yosys cell
and simulated against the model. ``tests/prims/check_interface.py`` compares the two
on every run.

Using the models
----------------

Add every file of ``sim/ecp5`` to the simulator command line. The models declare
``timeunit 1ps`` and ``timeprecision 1fs``, which represents a 280 MHz edge clock and
a 560 Mb/s bit period with an error below 1 fs per edge. Verilator needs
``--timing``, and it reports TIMESCALEMOD unless your own modules also carry a time
unit, so either give them one or pass ``--timescale 1ps/1fs``.

.. code-block:: sh

   verilator --binary --timing --top-module tb_top sim/ecp5/*.sv rtl/... tb/...
   iverilog -g2012 -s tb_top sim/ecp5/*.sv rtl/... tb/...

Three compile-time defines change a modelled figure:

=========================  =======  ==============================================
Define                     Default  Effect
=========================  =======  ==============================================
``ECP5_PLL_LOCK_CYCLES``   32       Stable reference periods before LOCK rises
``ECP5_DELAY_TAP_PS``      25.0     Delay of one DELAYF or DELAYG tap in ps
``ECP5_IDDR71B_Q6_FIRST``  unset    Puts the first received bit on Q6, not Q0
=========================  =======  ==============================================

The PLL frequency attributes (``FREQUENCY_PIN_CLKI`` and the others that ecppll
writes) must be given as attributes, ``(* FREQUENCY_PIN_CLKI="40" *)``, and not as
parameters. They are not parameters of the Yosys black box, so slang refuses them as
parameter overrides, and simulators ignore attributes.

Modelled primitives
-------------------

=============================  =====================================================
Primitive                      Behaviour
=============================  =====================================================
EHXPLLL                        Frequency and phase locked to CLKI, LOCK, RST, STDBY
ECLKSYNCB                      Edge clock gate that stops without a runt pulse
CLKDIVF                        DIV "2.0" and "3.5", RST, ALIGNWD slip
IDDR71B                        7:1 deserializer, DDR capture on ECLK, word on SCLK
DELAYF                         128-tap input delay, MOVE, DIRECTION, LOADN, CFLAG
DELAYG                         Fixed input delay of DEL_VALUE taps
ODDRX1F, IDDRX1F               x1 DDR output and input registers
DP16KD                         18 Kbit block RAM at x1 to x36, byte enables, write
                               modes, NOREG and OUTREG, CE, OCE, RST, CSDECODE,
                               INITVAL
MULT18X18D                     Signed and unsigned 18 x 18 product with input,
                               pipeline and output registers
USRMCLK                        Drives the net ``MCLK``, which stands for the
                               configuration clock pin, from USRMCLKI, and
                               releases it while USRMCLKTS is high. A testbench
                               reads the net by its hierarchical name
DCCA                           Primary clock buffer, CLKO follows CLKI while CE
                               is high
GSR, SGSR, PUR                 Empty stubs with the right ports and parameters
=============================  =====================================================

PLL
~~~

The model follows the divider arrangement of the ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide (TN1263). With feedback from output X (FEEDBK_PATH "CLKOP",
"CLKOS", "CLKOS2", "CLKOS3" or their ``INT_`` forms) the VCO runs at

   f_vco = f_CLKI x CLKFB_DIV x X_DIV / CLKI_DIV

and every enabled output runs at f_vco divided by its own DIV with a 50% duty cycle.
The feedback output rises with CLKI, which is the zero static phase error of an ideal
loop. Every other output lags it by (CPHASE - CPHASE_fb) + (FPHASE - FPHASE_fb) / 8
VCO periods, taken modulo its own period. ecppll and Diamond both write CPHASE with a
constant offset for every output, and only the difference is used.

The outputs are not free-running. The model measures every CLKI period, re-anchors
the VCO phase on every CLKI rising edge and spaces the output edges by the last
measured period, so the outputs follow a drifting reference and keep no phase error
from one reference edge to the next.

LOCK (and INTLOCK) rises on the CLKI edge that completes 32 consecutive periods, each
within 1% of the one before, which is 33 periods after the first edge. LOCK falls on
a period that differs by more than 1%, 1.5 measured periods after the last edge when
CLKI stops, and at once when RST is asserted with PLLRST_ENA "ENABLED" or STDBY with
STDBY_ENABLE "ENABLED". While LOCK is low the outputs are held low. An output that
is high when lock is lost finishes its high phase first, so no short pulse is
produced. After RST or STDBY is released the lock count starts again.

REFCLK is a copy of CLKI, and CLKINTFB is a copy of the feedback output. CLKFB is not
used, because the loop is assumed to be closed as FEEDBK_PATH says.

Edge clock, divider and 7:1 gearing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow the ECP5 and ECP5-5G High-Speed I/O Interface guide (TN1265), sections
Edge Clocks and PLL, and its description of the 7:1 video receiver (BW_ALIGN).

ECLKSYNCB passes ECLKI while STOP is low. STOP is retimed on two falling edges of
ECLKI, so the gate only changes while ECLKI is low and ECLKO never carries a runt
pulse.

CLKDIVF with DIV "2.0" divides by two. With DIV "3.5" the output is high for four
ECLK half cycles and low for three, so it toggles alternately on rising and falling
ECLK edges (7.14 ns high and 5.36 ns low at 280 MHz). RST holds CDIVX low, and the
first rising ECLK edge after RST is released drives CDIVX high. A rising edge on
ALIGNWD, sampled on a rising ECLK edge, holds CDIVX for one ECLK period.

IDDR71B captures D on both edges of ECLK. On each rising SCLK edge it presents the
seven bits received during the previous SCLK period, so a bit reaches Q one SCLK
period after it is captured. The first received bit of the word is on Q0 and the
last on Q6. A transmitter that sends each 7-bit word MSB first therefore gives
{Q0, Q1, Q2, Q3, Q4, Q5, Q6} as the word. Each rising edge on ALIGNWD (sampled on
SCLK) moves the word boundary two bits later, so seven pulses visit every alignment,
as TN1265 describes for the 7:1 receiver. RST clears the word and the alignment.

Note that ALIGNWD of CLKDIVF and ALIGNWD of IDDR71B act independently in the model. If
you pulse both, the word moves by four bits. The frame grabber uses neither.

Delays
~~~~~~

DELAYF delays A by tap x 25 ps with transport delay, so a pulse shorter than the
delay still passes. The tap starts at DEL_VALUE when DEL_MODE is "USER_DEFINED" and
at 0 otherwise. Each rising edge of MOVE adds one tap with DIRECTION low and removes
one with DIRECTION high, and the tap stays within 0 to 127. A falling edge of LOADN
reloads DEL_VALUE, and MOVE is ignored while LOADN is low. CFLAG is high at tap 127
with DIRECTION low and at tap 0 with DIRECTION high. DELAYG is a fixed delay of
DEL_VALUE taps. No fixed insertion delay is added at tap 0.

x1 DDR registers
~~~~~~~~~~~~~~~~

ODDRX1F samples D0 and D1 on the rising edge of SCLK. Q shows D0 from that edge and
D1 from the following falling edge, so D0 = 1 and D1 = 0 forward SCLK in phase.
IDDRX1F samples D on the rising edge (Q0) and on the falling edge (Q1) and presents
both on the next rising edge, so Q0 holds the earlier bit. RST clears both.

Block RAM
~~~~~~~~~

The DP16KD model follows the ECP5 and ECP5-5G Memory Usage Guide (TN1264), sections
on the sysMEM EBR and the DP16KD primitive. The memory is 2,048 bytes of nine bits,
and each port sees it at its own DATA_WIDTH:

==========  ======  ===================  ==========================  =====================
DATA_WIDTH  Words   Word address         Byte enables                Data pins
==========  ======  ===================  ==========================  =====================
1           16,384  AD13 to AD0          none                        DI0, DO0
2           8,192   AD13 to AD1          none                        DI1 to DI0
4           4,096   AD13 to AD2          none                        DI3 to DI0
9           2,048   AD13 to AD3          none                        DI8 to DI0
18          1,024   AD13 to AD4          AD1 (DI17 to DI9), AD0      DI17 to DI0
                                         (DI8 to DI0)
36          512     ADA13 to ADA5        ADA3 to ADA0, one a byte    DIB and DIA written,
                    (write), ADB13 to                                DOB and DOA read
                    ADB5 (read)
==========  ======  ===================  ==========================  =====================

Address bits below the word address that are not byte enables are ignored. The
x18 word w holds bytes 2w (bits 8 to 0) and 2w + 1, and the x36 word holds four
consecutive bytes with DIA8 to DIA0 in the lowest. x36 is pseudo dual-port only, the
way Yosys maps a PDPW16KD. Both widths are then 36, port A writes {DIB, DIA} and
port B reads {DOB, DOA}.

A port acts on the rising edge of its clock (the falling edge with CLKAMUX or
CLKBMUX "INV") when CE is high and CS2 to CS0 equal its CSDECODE. With WE high it
writes the enabled bytes, and with WE low it reads. During a write the port's own
output follows WRITEMODE:

==================  ========================================================
WRITEMODE           Output during a write
==================  ========================================================
NORMAL              Unchanged
WRITETHROUGH        The word as written, with bytes not enabled as they were
READBEFOREWRITE     The word before the write
==================  ========================================================

With REGMODE "NOREG" the output changes on the edge that reads, one clock after
the address. "OUTREG" adds a register that loads on every edge with OCE high, which
gives two clocks. RST clears the output and the register. With RESETMODE "SYNC" it
acts on the clock edge, and with "ASYNC" at once and for as long as it is high. RST
never changes the contents and never blocks a write. A port with CE low or a chip
select that does not match keeps its output.

At x36 the whole 36-bit output, the DOA half included, is latched and registered
on the read clock CLKB and enabled by OCEB. The model does the same: port A's
latch and register are unused at x36, and CLKA only writes. The sources are these:

* The vendor primitive for this mode, PDPW16KD, has a single read clock (CLKR) and
  a single output enable (OCER) for all 36 bits (ECP5 and ECP5-5G Memory Usage
  Guide, section on the pseudo dual-port RAM).
* nextpnr-ecp5 lowers a PDPW16KD onto the DP16KD site with CLKW on CLKA, CLKR on
  CLKB and OCER on OCEB only, and it copies REGMODE into both REGMODE_A and
  REGMODE_B (the ECP5 packer's PDPW16KD conversion, and the nextpnr change "ecp5:
  Copy REGMODE in PDP mode to both A and B ports"). Its timing model puts every
  output pin of a DP16KD with DATA_WIDTH_A 36 in the CLKB domain, and OCEA in the
  CLKA domain (ECP5 port clocking of DP16KD).
* The Trellis database, in the bits of its EBR tiles, holds REGMODE_A and
  REGMODE_B as one bit each, and a mode PDPW16KD with DATA_WIDTH_R 36. It says
  nothing about the clock of either register.
* A 512 x 36 ``ram_sdp_registered`` of commit f7ae308, with a 75 MHz write clock
  and a 125 MHz read clock and one flip-flop on the read clock behind it, was
  synthesized alone (``synth_ecp5``) and placed and routed with ``nextpnr-ecp5
  --85k --package CABGA554 --speed 7 --threads 1``, its ports left unplaced. The
  configuration sets mode PDPW16KD with both REGMODE bits at OUTREG, and the
  timing report clocks the path from DOA3 (0.86 ns clock to output) on the read
  clock.

No source states what OCEA does at x36. PDPW16KD has no pin for it and
nextpnr's own lowering leaves it unconnected, while ``ram_sdp_registered``
drives it with the read side's ``output_enable``. nextpnr then times that net
against CLKA, the write clock, so it shows up as a crossing from the read
domain into the write domain in the routed timing, although the model gives
OCEA no effect at x36. Silicon behaviour of both halves has not been checked on a
board.

The two tools also disagree about which output pins carry the low half of the
word. Yosys maps an inferred 36-bit memory with DO[17:0] on DOA (its ECP5
block RAM map), and nextpnr's PDPW16KD lowering puts DO[17:0] on DOB.
The model and ``ram_sdp_registered`` follow Yosys, which is what every
inferred x36 memory of the design uses.

A read on one port of an address that the other port writes on the same edge returns
the old contents, because the model writes with nonblocking assignments. Yosys treats
this case as undefined and adds its own bypass logic around the RAM, so a
synthesized netlist does not depend on it.

INITVAL_00 to INITVAL_3F hold sixteen x18 words each in 20-bit slots. Slot i of
INITVAL_nn (bits 20i + 17 to 20i) is word 16 nn + i, and the two upper bits of each
slot are ignored.

Multiplier
~~~~~~~~~~

The MULT18X18D model follows the ECP5 and ECP5-5G sysDSP Usage Guide (TN1267). P is
the 36-bit product of A and B. SIGNEDA high makes A two's complement and SIGNEDA low
makes it unsigned, and SIGNEDB does the same for B, so a mixed product is also
exact. SIGNEDP is SIGNEDA or SIGNEDB. Five registers can be placed in the path:

=========  ====================  ============================================
Register   Holds                 Parameters
=========  ====================  ============================================
Input A    A and SIGNEDA         REG_INPUTA_CLK, REG_INPUTA_CE, REG_INPUTA_RST
Input B    B and SIGNEDB         REG_INPUTB_CLK, REG_INPUTB_CE, REG_INPUTB_RST
Input C    C                     REG_INPUTC_CLK, REG_INPUTC_CE, REG_INPUTC_RST
Pipeline   Product and SIGNEDP   REG_PIPELINE_CLK, _CE, _RST
Output     Product and SIGNEDP   REG_OUTPUT_CLK, _CE, _RST
=========  ====================  ============================================

A register whose CLK is "NONE" is bypassed. Otherwise it loads on the rising edge of
the selected CLK0 to CLK3 while the selected CE0 to CE3 is high, and the selected
RST0 to RST3 clears it, on the clock edge with RESETMODE "SYNC" and at once with
"ASYNC". The latency is the number of registers in the path, so the correlators'
multipliers, with input and output registers on CLK0, give the product two clocks
after the operands. ROA, ROB, SROA and SROB show A and B after their input
registers, and ROC shows C after its own.

Assumptions
-----------

The following figures could not be confirmed from the Lattice documents and are
choices of the model. Verification that depends on them must say so.

================================  ==============================================
Item                              Modelled value
================================  ==============================================
IDDR71B bit order                 First received bit on Q0 (define to flip)
DELAYF tap                        25 ps per tap, 128 taps, no insertion delay
DELAYF DIRECTION                  Low adds delay, high removes it
PLL lock time                     33 reference periods from the first CLKI edge
PLL unlock                        1% period step, or 1.5 periods without an edge
ECLKSYNCB STOP latency            Two falling ECLKI edges
IDDR71B, IDDRX1F latency          One SCLK period from capture to Q
Output duty                       50% for every divider, odd ones included
DP16KD x1, x2 and x4 layout       The eight low bits of each byte, the lowest
                                  address in the lowest bits
DP16KD same-edge collision        A read on the other port returns old data
DP16KD chip select                A port that is not selected holds its output
DP16KD RST with OUTREG            Clears the output latch and the register
DP16KD unused DO pins             Low below x18
MULT18X18D sign controls          Registered with their operand
================================  ==============================================

Not modelled
------------

* Dynamic phase adjustment (PHASESEL, PHASEDIR, PHASESTEP, PHASELOADREG), the output
  enables ENCLKOP to ENCLKOS3, PLLWAKESYNC, the trim parameters and OUTDIVIDER_MUX.
  ecppll ties ENCLKOP low while its outputs run, so the model ignores the enables.
* Loop dynamics. Lock is a count of stable periods, and a change in the reference
  period moves the outputs at the next CLKI edge, with no slew or jitter.
* Setup and hold of the I/O registers. Data that changes on the sampling edge is
  captured with whatever value the simulator has at that moment.
* Delay modes other than "USER_DEFINED" (factory delays), and any temperature or
  voltage variation of the tap.
* GSR and PUR, which only keep their ports. The models start with every register
  at 0.
* ODDR71B and OSHX2A.
* For DP16KD, GSR and the release timing of ASYNC_RESET_RELEASE (the release acts
  at once), two ports writing the same bits on one edge (the later assignment
  wins), and INIT_DATA "DYNAMIC". Mixed widths below x9, x36 with any other width,
  a write through port B at x36 and the pin inversion parameters (the ``*MUX``
  parameters other than CLKAMUX and CLKBMUX) stop the simulation with a "mode not
  modelled" message.
* For MULT18X18D, the shift cascade. SOURCEA or SOURCEB high stops the simulation,
  and so do MULT_BYPASS, HIGHSPEED_CLK, CAS_MATCH_REG and SOURCEB_MODE away from
  their defaults. CLK0_DIV to CLK3_DIV are accepted and have no effect.
* ALU54B, MULT9X9D and PDPW16KD. Yosys maps a pseudo dual-port memory to DP16KD at
  x36, so PDPW16KD does not appear in its netlists.

Differential buffers
--------------------

No buffer model is needed. In the ECP5 flow a differential input or output is an
ordinary top-level port with IO_TYPE=LVDS in the LPF, and the complement pin is
implied (ECP5 and ECP5-5G sysI/O Usage Guide, TN1262), so the testbench drives only
the true side of each pair.

Tests
-----

Run ``tests/prims/run.sh`` to build and run every test under Verilator, or add
``--icarus`` to use Icarus Verilog. Build products go to ``build/prims``. The runner
prints each test's progress and ends with ``N passed, N failed``, and it exits
non-zero on any failure. ``run.sh --mutate`` builds each testbench with ``BREAK``
defined, which plants one wrong expectation, and passes only if every test then
fails.

==================  ===========================================================
Test                Checks
==================  ===========================================================
check_interface     Ports, order, directions, parameters and defaults of every
                    model against the Yosys ECP5 black boxes of ``cells_bb.v``
                    and ``cells_sim.v``
tb_ehxplll          Every output within 0.1% of f_vco / DIV, CPHASE and FPHASE,
                    lock time, lock kept through a 0.2% drift with the outputs
                    following, unlock on a 5% step, on a stopped reference, on RST
                    and on STDBY, no runt pulse at stop
tb_eclksyncb        40 asynchronous stops and restarts, no runt pulse
tb_clkdivf          DIV "2.0" and "3.5" periods, 4:3 half-cycle pattern, RST,
                    one-cycle ALIGNWD slip
tb_delayf           Tap size, MOVE in both directions, saturation, CFLAG, LOADN,
                    transport of short pulses, DELAYG
tb_iddr71b          560 Mb/s lane with 300 ps edge jitter through DELAYF into
                    IDDR71B, clocked by EHXPLLL, ECLKSYNCB and CLKDIVF. A sweep of
                    all 128 taps must show two failing windows where expected, one
                    bit of extra latency across each, and after centring and
                    ALIGNWD the transmitted words in order
tb_ddrx1            ODDRX1F to IDDRX1F loopback of random pairs, D0 to Q0 order,
                    forwarded clock phase
tb_dp16kd           4,000 random cycles each on eight configurations (x1, x2, x4,
                    x9 and x18 in the three write modes, x36, OUTREG with random
                    OCE, byte enables, writes on both ports) against a word-level
                    reference, with a third of the reads on the address being
                    written. Directed INITVAL layout at x18 and x9, CSDECODE on
                    both ports, CE, synchronous and asynchronous RST, and a port
                    on the falling edge
tb_mult18x18d       144 corner and 2,000 random products in all four sign
                    combinations, unregistered, with input and output registers
                    (two clocks) and with every register (three clocks). CE and
                    asynchronous RST of the pipeline register, and input
                    registers on a second, slower clock with CE and synchronous
                    RST
==================  ===========================================================
