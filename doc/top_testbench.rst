Top-level testbench
===================

The top-level testbench runs ``frame_grabber_top`` as it is placed on the
board: its pins, its four PLLs and its I/O cells, under Verilator 5 with the
ECP5 primitive models of ``sim/ecp5``. Four head models send synthetic webs
from the reference model over the 7:1 links at 560 Mb/s a pair, two SDRAM
device models hold the history, a PHY and host model controls the device over
RGMII, and every datagram that leaves the device is captured and checked
against the model after the run. Each head's setup port, the configuration
flash and a temperature sensor on the board I2C bus are modelled at their
pins as well.

==============================================  ================================================================
File                                            Contents
==============================================  ================================================================
``tests/top/tb_top.sv``                         40 MHz oscillator, heads, SDRAM devices, PHY and host, encoder,
                                                trigger monitor, debug dumps, four-state check
``tests/top/head_model.sv``                     One line-scan head: trigger decoder and link transmitter
``tests/top/rgmii_host.sv``                     RGMII PHY with the host's request script and the capture
``tests/top/fifo_monitor.sv``                   Peak and reset checks, bound into every ``async_fifo``
``tests/models/sdram_model.sv``                 One x32 SDRAM device, shared with the memory testbench
``tests/models/setup_port_model.sv``            Setup UART of one head
``tests/models/spi_flash_model.sv``             SPI NOR flash with the read data command
``tests/models/i2c_sensor_model.sv``            LM75-type temperature sensor at I2C address 48h
``tests/top/host_script.py``                    Case, model run, head words, host requests, and the checks
``tests/top/run.sh``                            Runner for every mode below
``tests/top/listed_misses.txt``                 Checks that are known to fail, per mode
``tests/top/start_values.py``                   Marks the netlist flip-flops whose register has an initial value
``tests/cases/webs/powerup.json``               Web of the power-up runs
``tests/cases/webs/pixel_reset_plus16.json``    Web of the resets run, seams at +16
``tests/cases/webs/left_reference_stop.json``   Web of the resets run that stops PLL LL's reference, with its
                                                event and the lines that heads 0 and 1 miss
==============================================  ================================================================

Running the testbench
---------------------

You run every mode from the top of the checkout. Build products and logs go
to ``build/top/<mode>``, or to the folder in ``TOP_BUILD``. Each run prints
its progress and ends with a line ``N passed, N failed``, and it exits
non-zero on any failure.

============================================================================================  ==================================================================
Command                                                                                       Run
============================================================================================  ==================================================================
``tests/top/run.sh short``                                                                    CI run, ``make top-short``. The short case twice over, the
                                                                                              second pass disturbed, at the bit level
``tests/top/run.sh powerup``                                                                  CI run after the short run, ``make powerup``. The short run's
                                                                                              program from random register values on four seeds
``tests/top/run.sh long``                                                                     Release run of a full case, ``make full``. Coefficients are
                                                                                              written straight into the RAMs, triggers come from the encoder
``tests/top/run.sh resets``                                                                   Memory and pixel domain resets alone, mid-traffic, with the
                                                                                              seams at +16. ``make resets`` also runs it on
                                                                                              ``left_reference_stop``. Outside CI
``tests/top/run.sh coverage``                                                                 ``make coverage``. The short run built with ``--coverage-line``,
                                                                                              line coverage of every RTL file and in total, against 90%
``tests/top/run.sh xcheck``                                                                   CI run, ``make xcheck``. Four-state run in Icarus Verilog, no
                                                                                              unknown output after reset
``tests/top/run.sh netlist``                                                                  ``make netlist``. Smoke test of the synthesized netlist
``tests/top/run.sh xnetlist``                                                                 ``make xnetlist``, outside CI. Four-state run of the synthesized
                                                                                              netlist in Icarus Verilog from an unknown start
============================================================================================  ==================================================================

The short run takes five to six minutes of wall time, of which about two
minutes are the Verilator build. Verilator is called with ``-O3``, the C++ is
compiled with ``-O2`` and ``-j`` over every core, and the model runs on one
thread. The SDRAM devices add about a quarter to the simulation: on a host
with a load of about 20, the short run took 250 s with them and 218 s without
them, of which the simulation was 189 s and 154 s. At loads of 25 to 48 it
took 6 to 7 minutes. The slow interface models add 2% to 14% to the
simulation. Run side by side on one host, the simulations without them
(f7ae308) and with them took 180 s and 205 s, and in a second pair 198 s and
203 s. ``make top-short`` with two build jobs took 323 s (build 113 s,
simulation 208 s) at f7ae308 with a load of about 10, and 377 s (149 s,
227 s) at 2205701 with a load of about 30.

Normal operation
----------------

A short run goes through the following steps. The simulated times are those
of the current design.

1. The oscillator starts, the PLLs lock and the power-on reset of 1,024
   memory clocks ends. The heads start sending training words once the
   forwarded reference is steady, and every link locks within 40 us.
2. The host sends an ARP request and opens a session. It reads every register
   that has a fixed reset value and five unlisted addresses.
3. The host replays the protocol cases of the next section.
4. The host writes the registers that the model's ``registers.txt`` lists and
   reads each back, then loads the flat-field coefficients, reads the link
   status of every head, and enables the internal trigger last.
5. The device takes 104 lines at 30,000 lines a second (``INTERNAL_PERIOD``
   3,333). Lines 0 to 47 are the short case ``ci_short`` as it is. Lines 48 to
   95 repeat its defects with the disturbances of the table below, two of
   which are ARP requests from other stations, and lines 96 to 103 are plain
   web.
6. After the last line the host reads the final counters. It then resets
   the phy_rx domain by DOMAIN_RESET bit 5 alone and opens a new session
   (see Reset by bit 5 alone), and the run ends 50 us after the host's last
   answer.

The host finds the current line from the trigger frames that it decodes on
head 0's trigger pair, so every disturbance lands in the line the scenario
names.

=============  =====================================================================================
Line           Disturbance
=============  =====================================================================================
6              The host pauses for 150 us before its next request
10             8 single bit errors on head 2, lane 1, in the idle training words after the line. The
               host later reads 8 word errors in ``LINK_STATUS``, and the head stays locked
16             The host starts one transaction on every head's setup port, the flash and the
               temperature sensor (see Slow interfaces), which ends in line 50
52             Head 1 is unplugged for lines 52 to 54, its lanes stop. It is plugged in again
               with training words for lines 55 and 56, and it must lock again by itself
58             A third station sends an ARP request for ``DEVICE_IP`` (see Stream destination)
60             Head 2, lane 2, gets a bit error in every fourth word from word 700 of the line until
               the link is lost, then training words for lines 61 and 62
62             A second interface of the host sends an ARP request with ``HOST_IP`` as its sender
               (see Stream destination)
68             Label domain reset, in mid-traffic
76             link_right reset, mid-line. Heads 2 and 3 send training words for lines 77 to 79
86             link_left reset, mid-line. Heads 0 and 1 send training words for lines 87 to 89
94             phy_rx reset
=============  =====================================================================================

Each domain reset is one request: the host reads ``LINE_NOW``, writes the
domain's bit in ``DOMAIN_RESET``, reads ``DOMAIN_STATUS`` and a register of
the domain (status 1), clears the bit, and reads the domain's register twelve
times in a row. The phy_rx domain has no register. Its request sets bit 5,
reads ``DOMAIN_STATUS`` and writes 0, which has no effect on bit 5, because
the bit clears itself. The reset can be over before ``DOMAIN_STATUS`` is
read, so that read is not judged. The next request carries the old session
and must be refused with the next session and sequence 0, which for the
phy_rx domain is what shows that the reset took place. The host then opens a new
session and reads ``SESSION`` and ``DOMAIN_STATUS``, and after the phy_rx
reset also ``DOMAIN_RESET``.

The lines that a head does not deliver are marked missing in the case that the
model runs, so the model's records already hold the blank lines, held
correlation windows and split blobs that the device must produce. The label
domain reset is the one disturbance that the model's case does not describe,
because its records depend on the line at which the labelers start again.
The checker takes that line from the device, as Resets, Records around each
reset describes.

Heads
-----

A head measures the period of its forwarded ``head_reference`` and derives its
word time (half the period) and bit time (a fourteenth) from it, so it follows
the device's reference as a real head does. It decodes every trigger frame
(start bit, 16-bit tag from bit 0, even parity, stop bit, 100 ns bits) and
sends the header word and 2,048 pixel words of the line that the tag names at
its next word boundary, and training words at all other times. Lane n carries
word bits 7n+6 to 7n, first bit first, and the clock lane sends ``1100011``.

The link words are made by ``fgmodel.link`` from the model's ``head<c>.u16``
and written to ``build/top/<mode>/head<c>.words``, 2,049 big-endian words per
line. A line that the model marks missing is written as zeros, and the head
sends training words in its place.

Each head has its own timing, given as ``+head<h>_timing=`` with nine numbers:
the word phase in bits and in ps after the reference edge, the wander
amplitude in ps and its period in us, and the skews of data lanes 0 to 3 and
of the clock lane in ps.

=====  ==========  ========================  ==============================
Head   Word phase  Lane skews 0, 1, 2, 3, C  Wander
=====  ==========  ========================  ==============================
0      2 bits      0, 446, 893, 446, 0 ps    150 ps, 1,500 us, every head
1      5 bits      893, 0, 446, 0, 446 ps
2      8 bits      446, 893, 0, 893, 893 ps
3      11 bits     0, 0, 893, 446, 446 ps
=====  ==========  ========================  ==============================

The skews are whole quarters of a bit (1,786 ps), and the heads differ in
their word phase by whole bits. This is done on purpose, to keep the run
short. Verilator pays for every time step in which anything changes, and with
every lane on a time of its own the run is about four times slower. You can
set any other timing for a long run.

A head that is plugged in again, or whose link was lost, sends training words
for two line times before it answers triggers again. The model makes the same
assumption (two training lines after an outage). The device needs about
1,700 link clocks of clean training words to lock, more than the 617 idle
words between two lines at 30,000 lines a second.

SDRAM devices
-------------

Two instances of ``tests/models/sdram_model.sv`` sit at the SDRAM pins as
devices A (``sdram_dq[31:0]``) and B (``sdram_dq[63:32]``), with the shared
command and address bus and one clock pin each. Every timing and protocol
rule of the model is on, with the figures of the Memory domain testbench
page and the device's own power-up wait of 100 us. The clock reaches each
device 3.5 ns after the CLKOS edge of PLL UR (3.0 ns clock to pad and 0.5 ns
of flight), so it lags the memory clock by 7.5 ns in all, and the 0.5 ns
flight of the read data is added to tAC and tOH. Commands and write data have
no delay at the pins. The model's error count goes into the summary, and any
error fails the run. The devices drive read words at the CAS latency that
the Memory domain testbench page gives. With the controller's default
``READ_LATENCY`` of 5 every word is captured a clock late, and all 18
thumbnails of the short run differ from the model (blob 0 starts with 0x70
where the model has 0x73). With ``READ_LATENCY`` 4 all 18 match.

PHY and host
------------

The PHY model sends the receive clock at 125 MHz plus 100 ppm against the
oscillator, with a triangular phase wander of 300 ps over 700 us on top.
Receive data change a quarter period ahead of each clock edge, as from a PHY
with its receive clock delay on. Transmit data are sampled 2 ns after each
edge of ``rgmii_tx_clock``, as the PHY's own transmit delay does.

``host_script.py prepare`` writes the host's requests to ``frames.txt``. The
host model sends them one after another, fills in the session of the last
acknowledged OPEN where the script asks for it, recomputes the UDP checksum
and the FCS, waits for each answer, and resends a request unchanged after
200 us without one. Every frame from the device goes to ``capture.txt`` with
its time.

=====================  ===========================================================
Script line            Meaning
=====================  ===========================================================
``pause <ns>``         Wait
``line <tag>``         Wait until the trigger frame of that line has been seen
``note <text>``        Copy the text into the capture
``frame``              A frame, then its bytes. The line carries ``<n> <flags>
                       <timeout> <retries> <length>``. Flags: 1 wait for an
                       answer, 2 put in the current session, 4 expect no answer,
                       8 an OPEN whose acknowledgement sets the session, 16 put
                       in the session before the last OPEN
``end``                End of the script
=====================  ===========================================================

Flat-field coefficients
-----------------------

The coefficient RAMs start at unity. The short run loads 64 coefficients of
each head over the register bus (``COEF_ADDRESS``, ``COEF_DATA_LOW``,
``COEF_DATA_HIGH``), in the windows that the seam and interior defects cross,
and the model runs with exactly these coefficients and unity elsewhere. A
register access takes about 0.55 us through the bridge, so the 32,768 writes
of a full load would add about 20 ms of simulated time, which is an hour of
wall time. The long run writes the full coefficients of the model straight
into the RAMs with ``+backdoor_coefficients=<prefix>``, which the build
enables with the define ``BACKDOOR_COEFFICIENTS``. The runner prints every
option that a run uses.

What is checked
---------------

==================================  ================================================================
Check                               Rule
==================================  ================================================================
Records                             Every record of every datagram against the model's
                                    ``records.txt``, as a multiset per close line, with every field
                                    but the blob number. Records that the device reports as dropped
                                    late may be missing, and then their number must equal the count
                                    reported in the datagrams and in ``RECORDS_DROPPED``
Blob numbers                        Count up from 0 in order of arrival, gaps only for records
                                    reported dropped
Stream datagrams                    Version, type, length, entries, sequence from 0 without gaps
Control answers                     Type, session, sequence, count, opcode and address echo of
                                    every answer, against a running copy of the session rules
Replay                              A repeated request gets the kept response, byte for byte, and
                                    the operation is not executed again
Refusals                            A future sequence, a foreign session and the delayed write of
                                    the first host after a standby host opened are refused with the
                                    expected pair
Dropped requests                    A request with a wrong magic gets no answer
Reset values                        Every register with a fixed reset value, status 2 at unlisted
                                    addresses
Domain resets                       ``DOMAIN_STATUS`` showing the reset, status 1 during it, then
                                    only status 0, session advanced, stale request refused,
                                    ``DOMAIN_STATUS`` clear afterwards. For the phy_rx reset only the
                                    session, and ``DOMAIN_RESET`` bit 5 and ``DOMAIN_STATUS`` bit 13
                                    read 0 in the new session (``phy_rx_reset_release``)
Reset by bit 5 alone                The COMMAND answered with status 0 in the old session, the OPEN
                                    and the read after it answered, ``SESSION`` advanced twice, bit 5
                                    and bit 13 clear (``phy_rx_reset_once``)
Counters                            ``RECORDS_SENT``, ``RECORDS_DROPPED`` (0), ``STREAM_SEQUENCE``,
                                    ``LINE_NOW``, and per head ``MISSED_LINES``, ``SEAM_GAIN``,
                                    ``OVERFLOW_LINES`` and lock, per seam ``OFFSET_APPLIED``,
                                    ``WINDOWS_ACCEPTED`` and ``WINDOWS_HELD``, all against the model
Word errors                         8 injected, 8 counted
Links                               Every head locked before the trigger and at the end
Lock level                          In a run that stops a PLL's reference, the lock level of both
                                    heads of that side is low 1 ns after the PLL's lock falls
Frames                              FCS, IP checksum and lengths of every frame from the device
Stream headers                      Destination MAC of every stream datagram by the learning rule at
                                    the moment it starts, destination ``HOST_IP`` and ``HOST_PORT``,
                                    the device's MAC and IP address and source port 18,024. Each ARP
                                    window of lines 58 and 62 holds a datagram (``stream_header``,
                                    see Stream destination)
ARP replies                         Every ARP request answered by a reply from the device's MAC and IP
                                    address, sent to the MAC and IP address of the station that asked
Thumbnails                          Every thumbnail group against the window of its record, cut
                                    by ``fgmodel.thumbnails`` from the model's history, byte for
                                    byte, with the header fields and the row order. A window whose
                                    last row was never played must not come, and one that the model
                                    finds overwritten must come as a reason 1 drop. Other drops fail
                                    the short run. Groups for a blob without a record fail
SDRAM                               No timing or protocol error from either device model
Crossing FIFOs                      No transfer accepted at a port from the third clock of the far
                                    side's reset on, and nothing held at a release (see below)
Record FIFO                         Every entry that the merger writes is read unchanged and in
                                    order, and line ends come for every line up to the last one
                                    played but those that met a full FIFO. Each line end carries
                                    the records that the merger dropped since the one before
                                    (see below)
Seams                               No seam moves by more than one column between two line ends of
                                    its head
Latency                             Every record on the wire before the trigger of its close line
                                    plus 8
Heads                               Every head sent exactly the lines that the model has from it,
                                    and decoded every trigger frame
Trigger                             Frames well formed and equal on all four pairs, one strobe per
                                    trigger
Slow interfaces                     Bytes, framing and clock rates at the setup, flash and I2C pins,
                                    and the board register reads (see below)
==================================  ================================================================

The testbench also prints, for each reset, how many clocks of the domain
passed between its reset release and the first register request that reached
it.

Stream destination
~~~~~~~~~~~~~~~~~~

The device sends its stream datagrams to the MAC that it learns from the
host, by the rule of the interface page (Stream datagrams). The checker
applies that rule to the frames that the capture shows the host sending, each
from the moment its last byte has left the PHY model, and follows the writes
of the address registers, each of which takes effect between its request and
its answer. A memory reset brings the address registers back to their reset
values and forgets the learnt MAC. A datagram starts a preamble, its bytes
and its FCS ahead of its capture time.

A datagram that starts less than 1 us after such a change may carry the
target from before or after it. The learnt MAC reaches the transmit path
about 12 memory clocks after the teaching frame's last byte (the receive
MAC's verdict, the frame FIFO's pointer crossing, the four clocks of the
judgement and the commit), and the transmit arbiter loads the address about
10 clocks before the preamble leaves. These 22 clocks take 176 ns, and the
margin leaves more than five times that, so that it does not rest on the
depth of the pipeline. Datagrams do come that close. In the short run at
a5ba432 one starts 189 ns after a request of the slow interfaces in line 38,
where the MAC does not change.

The frames of the script carry the same address as their Ethernet source and
ARP sender hardware address, so the run does not tell the two apart, and the
host unit testbench does. Every stream datagram of the first pass goes to
``HOST_MAC``, which the host's UDP requests teach again and again, so the
disturbed pass adds two ARP requests, each 16 us into its line, away from the
datagrams that leave near every trigger.

==========  ========================  ==============  ==============================================
Line        Sender MAC                Sender IP       Stream afterwards
==========  ========================  ==============  ==============================================
58          ``02:00:00:00:00:03``     192.168.1.3     Stays with ``HOST_MAC``
62          ``02:00:00:00:00:11``     ``HOST_IP``     Goes to ``02:00:00:00:00:11`` until the label
                                                      reset request of line 68 teaches ``HOST_MAC``
==========  ========================  ==============  ==============================================

Both must be answered by an ARP reply to their sender. No host frame is sent
between the two requests nor between the second one and the label reset, and
each window, from 1 us after its request to the next frame of the host, must
hold at least one stream datagram, or ``stream_header`` fails. At a5ba432 the
first window held 2 datagrams in 132 us and the second 5 in 185 us.

The broadcast MAC is checked but not yet reached. No mode writes
``HOST_IP``, and in ``make resets`` at a5ba432 (``pixel_reset_plus16``) the
first datagram after the memory reset left after the host's next request had
taught ``HOST_MAC`` again, so all 14 datagrams of that run went to
``HOST_MAC``.

Reset by bit 5 alone
~~~~~~~~~~~~~~~~~~~~

Every control request reaches the device through the phy_rx domain, so the
host cannot clear a bit that holds that domain in reset. DOMAIN_RESET bit 5
therefore resets the domain once and clears itself (interface page, Register
map). After the final counters the host sends one COMMAND with the single
write DOMAIN_RESET = 20h, which must be answered with status 0 in the old
session. About 20 us later it opens a new session and reads ``SESSION``,
``DOMAIN_RESET`` (0) and ``DOMAIN_STATUS`` (bit 13 clear). These two
requests wait 20 us for an answer and are sent twice at most, so a device
that stays locked costs the run about 100 us, and every time-out and missing
answer fails ``phy_rx_reset_once`` rather than stopping the run. The case
comes last because nothing after it could be answered on such a device.

Crossing FIFOs
~~~~~~~~~~~~~~

``fifo_monitor.sv`` is bound into every ``async_fifo`` of the design: the
link FIFOs, the run FIFOs, the history FIFOs, the record FIFO and the receive
frame FIFO. The near side of a FIFO learns of the far side's reset through a
two-flop synchroniser, so a transfer in the first two clocks of the far reset
is allowed. From the third clock on, a write taken on the write side while the
read side is in reset, or a read given on the read side while the write side
is in reset, fails the run. In the first clock after either side's release,
the write side must hold no entry and the read side must be empty. Every
monitor also counts the accesses that the units make in that first clock, and
the checker prints them. With ``+fifo_report`` every monitor also prints its peak level against its depth.
A FIFO at its depth fails the run, except the record FIFO, which the
specification lets fill in a burst.

The record FIFO is followed entry by entry instead. The testbench keeps every
entry that the merger writes in a queue and matches each entry read against
the oldest one. It counts the records that the merger drops because the FIFO
is full, and those that the record stream drops as late, per line. The
checker then requires the following:

* no entry lost, altered or read twice, and every entry written read or still
  queued at the end
* line ends for consecutive lines, up to the last line played, where a line
  may be missing only if the merger reached its line end with the FIFO full
  and wrote nothing
* no line end held back while the FIFO had a free entry
* every line end's drop count equal to the merger's drops since the line end
  written before it
* the records dropped by the merger and as late equal to ``RECORDS_DROPPED``,
  to the sum of the datagrams' ``records_dropped``, to the blob numbers
  skipped, and in every line to the model records that did not arrive

A line's drop count reaches the host with the next datagram, so a run must go
on until one follows its last drop, as the long runs do.

``+lose_record_write=<n>`` keeps the n-th write out of the FIFO while the
merger goes on, so that the check can be seen to fail on one lost entry.

Seams
~~~~~

Every line end entry that a run FIFO takes carries the head's first and last
owned stitched column. The testbench writes them to ``seams.txt``, and the
checker takes seam c as the last column of head c. That column also moves
with every seam to its left, so the checker takes off the step of seam c - 1
before it compares the step with one column. A pixel reset moves every
applied offset to 0 at once, which this check must catch while the
specification's rule for it is open.

Slow interfaces
~~~~~~~~~~~~~~~

The board registers reach the heads' setup ports, the configuration flash
and the board I2C bus, and the testbench has a model at the pins of each. The
flash clock has no port, so the flash model takes it from the ``MCLK`` net of
the USRMCLK model (in the netlist run it stays low). Neither the specification
nor the pin plan names a part on the I2C bus, so the testbench places an
LM75-type temperature sensor at address 48h.

==========================  =====================================================================
Model                       Behaviour
==========================  =====================================================================
Setup port, one per head    Samples the serial-out pair in the middle of each bit at 115,200 baud
                            and takes the bit time from the frame's last edge, which lies a
                            whole number of bits after the start edge. It answers every byte
                            with its complement, one bit time after the middle of the stop
                            bit. Heads 1 and 2 send 2% fast and 2% slow, and heads 0 and 3 at
                            115,200 baud
Flash                       Mode 0 read data command (03h) with a 24-bit address. Every 256-byte
                            page holds the bytes of ``flash.hex``, which ``host_script.py
                            prepare`` writes. MISO turns over at each falling edge of the clock
                            and is valid 8 ns later (7 ns output delay and 1 ns of board, both
                            assumed). It counts as a mode 0 error a clock that is high at either
                            chip select edge, a MOSI change while the clock is high, and a chip
                            select released inside a byte
Temperature sensor          Register pointer and two-byte registers, most significant byte first,
                            on the wired AND of the board pull-ups. It acknowledges its address
                            and every byte written, moves SDA 300 ns after SCL falls, never
                            stretches the clock, and times the bus
==========================  =====================================================================

In line 16 the host starts the following requests, one after another, while
the lines go on. The run sets every divisor to its reset value.

1. It writes SETUP_DIVISOR, two bytes to each head's SETUP_DATA and reads
   every SETUP_STATUS, all in one COMMAND.
2. It selects the flash through FLASH_CONTROL and sends the read data command,
   the address 5AC3FEh and four dummy bytes, one byte a COMMAND. Each COMMAND
   first reads FLASH_DATA, which then holds the byte that the previous
   transfer received.
3. It writes 55h 80h to the sensor's over-temperature limit (pointer 3), and
   after a stop and a start it sets the pointer again and reads the limit back
   after a repeated start. After the next stop it addresses the sensor once
   more and stops without a read. Each I2C command is one COMMAND that first reads
   I2C_COMMAND, and the host waits for the command to end: 37 quarters of an
   SCL period for a byte and 6 for a start or a stop, with a tenth and 5 us to
   spare.
4. It reads SETUP_DATA three times and SETUP_STATUS once for every head.

The requests take about 1.3 ms and end in line 55, well ahead of the label
reset in line 68. The models print every frame, chip select cycle and I2C
event as a ``[pins]`` line, which the checker reads from the simulation log.

=====================  ======================================================================
Check                  Pass condition
=====================  ======================================================================
setup_bytes_out        Each head hears the two bytes written to it, in order, with stop bits
                       high
setup_bit_time         Every frame's bit time is 16 (SETUP_DIVISOR + 1) memory clocks
                       (8,704 ns) within 0.2%, and within 3% of 115,200 baud
setup_second_stop      The second frame starts 11 bit times after the first, as a frame that
                       follows another gets a second stop bit
setup_bytes_in         SETUP_DATA returns the two complements with bit 8 set, then bit 8
                       clear. SETUP_STATUS reads 02h after the writes and 22h at the end
flash_command          One chip select cycle, with 03h, the address and the dummy bytes on
                       MOSI and no mode 0 error
flash_clock            A period of 2 (h + 1) memory clocks (64 ns at the reset value of h)
                       with halves of h + 1, and at least 32 ns, because you must use h of
                       1 or more on the board
flash_data             Bits 8 and 9 of every FLASH_DATA read are clear, and the last four
                       reads return the page's bytes from the address on
i2c_sequence           The sensor sees ``S 90+ 03+ 55+ 80+ P S 90+ 03+ Sr 91+ 55+ 80- P S 90+ P``,
                       where ``+`` is an acknowledge and ``-`` none
i2c_timing             The standard mode figures below, and no start or stop inside a byte
i2c_status             Bits 11:8 of I2C_COMMAND read 8h (bus owned) from each start to its
                       stop and 0 outside, so the bus is never busy when the next command
                       comes, every byte written is acknowledged and no command is dropped
i2c_read_bytes         Bits 7:0 read 55h after the read with an acknowledge and 80h after the
                       read without
i2c_received_held      Bits 7:0 hold the byte of the last read at every read, 0 before the
                       first, and 80h still after the address written last
=====================  ======================================================================

The I2C figures are the minima at the sensor's pins against the standard mode
of the I2C-bus specification. The default I2C_CONTROL of 311 gives a quarter of
2,496 ns, and the quarter in which the master releases SCL runs from the
moment it sees SCL high, which adds the three clocks of its synchroniser.
The run column comes from ``make top-short`` at 2205701.

======================================  ===========  ============
Figure                                  Limit, ns    Run, ns
======================================  ===========  ============
SCL period (100 kHz)                    10,000       10,008
SCL low                                 4,700        4,992
SCL high                                4,000        5,016
Start hold                              4,000        4,992
Repeated start setup                    4,700        5,016
Stop setup                              4,000        5,016
Bus free between a stop and a start     4,700        21,720
Data setup                              250          2,496
Data hold, a quarter less one clock     2,488        2,496
======================================  ===========  ============

Note that the period meets 100 kHz only through the synchroniser's three
clocks. Four quarters alone last 9,984 ns (100.16 kHz).

Every check of the table was seen to fail once on a bad input:
``i2c_received_held`` on an I2C master that returned its shift register
(beeab25), and the others planted with the options below in two runs at
2205701, which together carried every fault of the table. The model faults are plusargs, which you give in ``TOP_OPTIONS``, and
the faults of the host's requests are options of ``host_script.py prepare``,
which you give in ``TOP_PREPARE_OPTIONS``. The plan that the checker reads
keeps the expected values in both cases. For example:

.. code-block:: sh

   TOP_OPTIONS="+fault_head_answer +fault_flash_answer" \
   TOP_PREPARE_OPTIONS="--fault setup_divisor" tests/top/run.sh short

==========================  ===================================================  ======================
Fault                       Change                                               Check that fails
==========================  ===================================================  ======================
``+fault_setup_listener``   Head 1's model hears head 2's serial-out pair        setup_bytes_out
``--fault setup_divisor``   SETUP_DIVISOR 65                                     setup_bit_time
``--fault setup_spacing``   The second bytes are written 150 us after the first  setup_second_stop
``+fault_head_answer``      Head 2 answers with bit 4 of the complement flipped  setup_bytes_in
``+fault_flash_mode``       The flash takes MOSI on the falling edge             flash_command
``--fault flash_clock``     FLASH_CONTROL half period 0 (62.5 MHz)               flash_clock
``+fault_flash_answer``     Bit 0 of the second byte read is flipped             flash_data
``+fault_sensor_address``   The sensor answers at 49h                            i2c_sequence, i2c_status
``--fault i2c_divisor``     I2C_CONTROL 100                                      i2c_timing
``+fault_sensor_answer``    Bit 2 of the second byte read is flipped             i2c_read_bytes
==========================  ===================================================  ======================

Listed misses
~~~~~~~~~~~~~

``tests/top/listed_misses.txt`` names, per mode, the checks that are known to
fail, each with its reason. The checker prints a listed check that fails as
``LISTED MISS`` and does not count it, and it fails the run when a listed
check passes or is never made, so the list stays true.

Other modes
-----------

Power-up run
  ``run.sh powerup`` checks what the device holds after configuration,
  before the host has written anything, when every register without an
  initial value starts from an arbitrary value, as a flip-flop without one
  may on the device. It plays ``tests/cases/webs/powerup.json`` (12 lines and
  four defects, two of them across a seam) once for each seed in
  ``TOP_SEEDS``, with ``+verilator+rand+reset+2`` and
  ``+verilator+seed+<n>``. Every variable without an initial value, in the
  design and in the SDRAM devices, then starts from a random value of its
  own. The default seeds 2, 3, 6 and 8 are those of 1 to 8 whose start
  values, taken together, fail each check from ``open_session`` to
  ``frames`` below on a design whose reset synchronisers have no initial
  value. The run takes the short run's program, which is built with
  ``--x-initial unique`` and starts from zero unless it is given these
  options. It builds the program first when it is missing or older than a
  source, so CI runs it after the short run in the same stage.

  The host opens a session once the heads have locked. Its first command
  reads SESSION, THUMBNAILS_DROPPED, and OFFSET_TARGET and OFFSET_APPLIED of
  every seam, and the next two read every reset value. It then writes the
  model's registers, loads no coefficient and starts the trigger, and after
  the last line it reads the final counters and THUMBNAILS_DROPPED again. The
  model runs the case with the unity coefficient at every pixel. The SDRAM
  devices count their errors instead of stopping the simulation at the first
  (``+verilator+error+limit+100000``), so every check is made on every seed.

  Every check of the short run applies, and the checker gives one verdict for
  each name of the table below. The runner then lists the failed names of
  each seed and ends with the checks of all seeds added up.

  The run checks the header of every stream datagram, but it plays neither
  ARP request of Stream destination. The power-on reset clears the flag
  that marks a MAC as learnt, and the host's first ARP request is answered
  before the trigger is enabled, so no datagram can leave with a MAC taken
  from a start value. A datagram that did would fail ``stream_header`` all
  the same. The two windows test the learning rule, which does not depend
  on the start values, and the short run plays them on the same program.
  In every seed the 12 lines of the power-up case send 6 datagrams, all to
  ``HOST_MAC``.

  ======================  ==================================================================
  Name                    Pass condition
  ======================  ==================================================================
  open_session            The first OPEN_ACK carries session 2
  session_register        SESSION reads 2 in the first command
  thumbnails_dropped      THUMBNAILS_DROPPED reads 0 in the first command and at the end
  offset_target           OFFSET_TARGET of every seam reads 0 in the first command
  offset_applied          OFFSET_APPLIED of every seam reads 0 in the first command, and
                          equals the model's at the end
  unity_coefficients      The corrected pixels of every head and line (``+dump_pixels``) equal
                          the model's
  frames                  No frame from the device has a bad FCS, preamble or header
  control, stream,        The checks of the same kind in What is checked, as one group each.
  stream_header,          The SDRAM devices' errors count in ``testbench``, and ``fifo``
  records, thumbnails,    holds the crossing FIFO monitors
  counters, testbench,
  latency, seam_jump,
  fifo, crossing_fifos,
  record_fifo
  other                   Every other check
  ======================  ==================================================================

  Four seeds take about 100 s of wall time once the program is built, 22 to
  25 s each for 858 us of simulated time, and a build adds about 70 s.

Long run
  ``run.sh long`` plays the first ``TOP_LINES`` lines (5,000 by default) of
  ``tests/cases/webs/full_web.json`` (11,400 lines), or of the case in
  ``TOP_CASE``, at the bit level, with the full coefficients written through
  the RAMs and without the disturbances of the short run. The model runs the
  whole case. The outages of the case are played by the heads. Triggers come
  from the encoder, which turns from 600 us on at one count every 8,333.333
  ns, four counts a line (``TRIGGER_DIVIDER`` 4), so lines come at 30,000 a
  second. ``THUMB_WIDTH`` and ``THUMB_HEIGHT`` stay at 64, so the thumbnail
  stream is held at the link's limit, and thumbnails dropped with reason 2 or 3
  are allowed. The run prints the line rate, the pixel rate of each head, the
  SDRAM write and read rates, the thumbnail bytes on the wire, the slowest
  record, the label line figures and the peak of every crossing FIFO against
  its depth. It fails on a line rate more than 30 lines a second off, SDRAM
  writes below 468 MB/s, a label line over its budget, a FIFO other than the
  record FIFO at its depth, or a record FIFO entry or drop not accounted for.
  Thumbnails still queued when the run ends, behind the last one that
  arrived, are counted and not failed.

  A label line is within its budget when the time from its first run read to
  its line end record is at most 2,500 label clocks. That time is a latency,
  so a line over it is judged by its work instead: the labelers' largest
  ``WORST_LINE_CYCLES`` plus the worst merger line, timed from the last
  labeler's line end event to the line end record, must be at most 2,500.
  The two worsts may come from different lines, so the sum is a bound on the
  spacing of line ends. ``TOP_THREADS`` sets Verilator's threads and
  ``TOP_TIMEOUT`` the wall-time limit in seconds (3,600 by default). At 25 to
  35 us of simulated time a second, 5,000 lines take one and a half to two
  hours. On a host whose load is one to four times its cores, the run made
  13 to 45 lines a minute (7 to 25 us a second) on one thread, and two
  threads halved that, so keep ``TOP_THREADS`` at 1 on a shared host. The
  runs made so far are recorded in ``runs/long_run.md``.

Resets
  ``run.sh resets`` plays ``tests/cases/webs/pixel_reset_plus16.json`` (72
  lines) with the seams at +16 from line 16 on. The testbench stops PLL UR's
  reference for 1 us, 10 us into line 8, so the memory domain is reset alone,
  because it has no bit in ``DOMAIN_RESET``. The SDRAM devices then start
  again from power-up with their array overwritten, as the controller does.
  The host waits two lines, sends a request with the old session, which must
  be refused, opens a new session and writes the memory registers again.
  Records that close from 8 lines before to 1 line after the reset line are
  left out on both sides, because the record FIFO and the datagram buffers
  drop them. Stream datagrams and blob numbers must start again from 0, frames
  cut by the stopped transmit clock are counted apart, a thumbnail of a record
  sent in the 8 lines before the reset may be missing, and a window that starts
  up to 8 lines after the reset line may be dropped with reason 1.

  A pixel reset follows in line 48, made as the short run's domain resets are.
  The host then writes the pixel registers again and starts the trigger. Line
  numbers start again at 0, and the heads follow them with
  ``+heads_follow_restart`` and send the web again from its first line. The
  host plays 36 lines of the new numbering, so the defects that straddle the
  seams close again after the reset. ``LINE_NOW`` and the model's counters are
  not compared after the reset, and each head must have sent at least the
  lines up to it. The run ends with 2,236 checks passed, 0 failed and no
  listed miss (``make resets`` at 81ea2c6 and cae3b19).

  ``make resets`` then plays ``tests/cases/webs/left_reference_stop.json`` (44
  lines) in the same mode. The case names its own event, and the heads that
  it disturbs miss the lines that it lists. The testbench stops PLL LL's
  reference for 10 us, 10 us into line 20, so PLL LL loses lock and its
  outputs stop: the left edge and link clocks and the forwarded reference of
  heads 0 and 1. The heads go on sending at their last period. The host waits
  for line 21, sends a request with the old session, which must be refused
  because the loss of lock reset link_left, opens a new session and reads the
  link status of every head. The model takes lines 20 to 23 of heads 0 and 1
  as missed, so the run checks that heads 2 and 3 deliver every line, that
  heads 0 and 1 are flagged and counted in ``MISSED_LINES`` exactly as the
  model counts them, that every record matches, and that all four heads are
  locked again at the end. The testbench also checks that the lock level of
  heads 0 and 1 is low 1 ns after PLL LL's lock falls. A PLL that loses lock
  stops its outputs, so the trainer's own lock register, which clears only at
  a link clock edge, may stay high until the side locks again, and the line
  aligner waits for those heads as long as their lock is high. At fd481ad
  with that check the run ended with 2,186 passed and 0 failed, in 510 s of
  wall time on one core.

Records around each reset
  The specification, section Records across a domain reset, defines every
  record that a pixel or label domain reset produces or loses. The device's
  records depend on where the reset met the labelers, which the model cannot
  know from the web alone, so the testbench logs it in ``testbench.txt``:

  ========================  ==================================================================
  Row                       Logged when
  ========================  ==================================================================
  ``flush_read``            A labeler takes a flush entry: head, R, the entry's count, the
                            last line end taken before it and the runs taken since
  ``number_read``           A labeler takes a line-number entry: head, line
  ``flush_line_end``        The record stream takes a line-end entry with ``reset_cut``:
                            line, the blob number reached and the drops it counts
  ``label_reset_line_end``  The label domain reset begins: the merger's last line-end
                            entry and the entries that the record FIFO holds
  ``numbering_stale``       The record stream's flag changes
  ========================  ==================================================================

  For the pixel reset of the resets run, the model runs the web with the
  reset (``run_model_reset`` in ``host_script.py``) and keeps the head lines
  of both passes. The checker needs exactly two flush entries on every head,
  the power-on one and the reset's, the same R on all four, and exactly two
  line-end entries with ``reset_cut``, the last one for line R + 1, and the
  record stream's flag must rise once and fall within 100 ns of the stream
  taking that entry. It steps
  the labeler model through the first pass up to the lowest line that a head
  had not ended, calls ``BlobPipeline.flush`` with each head's further lines
  and runs, and then steps the second pass. The flush line's line-end entry
  splits the stream: a record whose blob number lies below the number that
  the stream had reached there belongs to the numbering before the reset.

  For the label reset of the short run, the checker takes the line N of the
  line-number entries after the reset, which must be the same on all four
  heads, and starts a labeler model with ``BlobPipeline.number`` at N.

  ============  ====================================================================================
  Reset         Rule of the comparison
  ============  ====================================================================================
  Pixel         For each numbering and close line, every model record must arrive and every
                record received must be a model record, with ``reset_cut``. Only records that
                close past the lines played, or in the memory reset's lines, are left out.
                The windows of the numbering before the reset are cut from its own ring and
                follow ``cut_before_reset``: a window that was not read in time must come as a
                reason 1 drop, and one due within 264 lines of the reset may come either way
  Label         Model records that close up to the merger's last line end before the reset must
                arrive, except at most as many as the record FIFO held. Those of the line that
                the merger was writing may arrive or not. Every record of the model started at N
                must arrive, ``reset_cut`` included
  Memory        Records that close from 8 lines before to 1 line after the reset line are left
                out on both sides, as before
  ============  ====================================================================================

  No record may arrive twice, and the blob numbers must run from 0 after a
  memory reset and without a gap across a pixel or label reset, apart from
  the drops reported in the datagrams. The rule of the specification for the
  memory reset, a lost set compared with the model rather than a window of
  lines, is not built yet.

Reset checks seen to fail
  Each check that came with the reset trees was seen to fail once on a wrong
  reset:

  * The stopped-reference run with the receiver's lock level taken straight
    from the trainer, as before the fix, prints ``FAIL lock level of side 0
    still 11 1 ns after its PLL lost lock`` and ends with 2,185 passed and 1
    failed (fd481ad, the RTL given through ``TOP_RTL_DIR``).
  * ``make reset-loads`` on the netlist of 0c01765 with the 196 loads of the
    line aligner's leaf moved onto the pixel root fails with ``pixel
    pixel_reset at depth 0 drives 196 pins that are not copies``.
  * ``tests/reset_tree/run.sh`` synthesizes the copy probe with one leaf's
    loads on its branch and on the domain reset, and the depth check refuses
    both (Reset tree page, Keeping the copies).

  Before the lock check was added, the same run without the fix passed with
  2,184 checks: the aligner's wait did not overflow a link FIFO, so no
  record, count or line differed. The lock check is what catches the fault
  in this run.

Coverage
  ``run.sh coverage`` builds the short run with ``--coverage-line``, runs it,
  and reads ``coverage.dat`` with ``verilator_coverage --write-info``. A line
  is a line that Verilator gives a coverage point, which is one per statement
  block. The run prints the share of covered lines per RTL file and in total,
  lists the RTL files without a coverage point (not elaborated, or without
  statements), and fails below 90%.

Four-state run
  ``run.sh xcheck`` compiles the RTL, the primitive models and the testbench
  with Icarus Verilog 13 (``iverilog -g2012``) and plays the start of the
  short run in four-state logic. The host sends only its first three requests
  (ARP, OPEN and the reads of every reset value), and the heads send training
  words until they lock. The last domain reset is released at 9.0 us, and
  from 10 us on the testbench samples the groups below every 100 ns. The run
  ends 5 us after the host's last answer, at 89 us, which takes 80 to 90 s of
  wall time.

  ===================  ==============================================================
  Group                Signals
  ===================  ==============================================================
  Head pins            ``head_reference``, ``head_trigger``, ``head_serial_out``
  SDRAM                Command, address, bank, DQM, CKE and clocks, and DQ when driven
  Host pins            RGMII transmit, MDC, MDIO, ``phy_reset_n``
  Other pins           Strobes, I2C, LEDs, flash and UART
  Resets               Every domain reset, ``domain_in_reset``, ``domain_reset_request``
  Clock status         ``pll_locked``, ``reset_event``
  Links                Lock, training, loss, and the link FIFO handshakes
  FIFOs                Run and record FIFO handshakes and flags
  Line                 ``line_now``
  Register bus         ``valid`` of every request and response between the domains
  ===================  ==============================================================

  An unknown or floating value in any group fails the run, and so do a host
  script that does not finish and a design that Icarus cannot compile. The log
  shows the first three unknown samples of each group and a count per group::

    [xcheck] 10000000 ps: line_now is 00000000000000000000000000000000xxxxxxxx...
    [xcheck] line_now unknown in 790 of 790 samples
    [xcheck] FAIL: 790 unknown or floating values in 790 samples

  These lines come from a copy of ``line_aligner.sv`` without the reset of
  ``line_now``, which is how the check was seen to fail. When Icarus refuses a
  construct or stops on one of its internal assertions, the runner prints each
  place as ``[top] refused <file>:<line>: <kind>: <source line>``. Its notes on
  constant selects in ``always_comb`` only widen a sensitivity list and are not
  counted. Icarus Verilog 13 rejects the constructs of the following table,
  which the RTL and the testbench must avoid.

  ========================================================  ==================================================
  Refused construct                                         Form that Icarus accepts
  ========================================================  ==================================================
  Assignment pattern with member names                      Positional pattern or one field at a time
  Member of an unpacked array element (``stage[3].valid``)  Copy the element to a struct variable, or change
                                                            it in a function that returns it
  Select after a variable index (``taps[head][3]``)         Select the row into a variable first, or pass the
                                                            row to a function
  Variable index into a struct member (``s.distance[h]``)   Copy the member to a packed array
  Enum-typed ternary assigned to an enum variable           ``if`` and ``else``
  ``localparam string`` set from a ternary                  Untyped ``localparam``
  Unpacked array returned by a function, as a parameter     Flat vector read with ``+:``
  Unpacked array or ``ref`` argument of a subroutine        Packed array, return value, or the module variable
                                                            read in place
  ``wait`` on a queue's ``size()`` in an automatic task     Poll the queue on a clock edge
  ========================================================  ==================================================

  The first runs stopped on refused lines of the memory and host RTL. Once
  those were rewritten, the run found one fault: the SDRAM address and bank
  pins were unknown from the release of the memory reset until the first
  precharge and mode commands, which come after the 200 us power-up wait,
  because ``sdram_controller`` did not reset their registers. It resets them
  now, and the run passes with no unknown value in 790 samples.

Netlist smoke test
  ``run.sh netlist`` simulates the synthesized netlist in place of the RTL.
  It reads ``build/synth/frame_grabber.json``, or the file that
  ``TOP_NETLIST`` names, hides its internal names and writes it back to
  Verilog with Yosys. The logic cells (LUT4, CCU2C, TRELLIS_FF,
  TRELLIS_DPR16X4) are simulated with ``cells_sim.v`` and ``simcells.v`` of
  the Yosys installation, and every other primitive, DP16KD and MULT18X18D
  included, with the models of ``sim/ecp5``. The runner copies
  ``cells_sim.v`` into the build folder without its empty DP16KD. Verilator
  is called with ``--x-assign 0``, so the undefined INITVAL bits of the LUT
  RAMs read as zero, and with ``-fno-dfg``, which shortens the conversion of
  the netlist by about a fifth.

  The heads deliver the first 24 lines of the short case, and the run checks
  the records that close in them, every control answer, the stream
  numbering, ``RECORDS_SENT`` and ``LINE_NOW``. The model's other counters
  cover all 48 lines and are not compared. Because the names are hidden, you
  can follow a failing netlist run only at the pins. To look inside, remove
  ``rename -hide`` from the runner, which about doubles the size of the C++.

  The netlist of 115,000 cells (192 DP16KD, 49 MULT18X18D) takes the
  following wall times on a 15-core host that other jobs share:

  ==============================  ============
  Step                            Wall time
  ==============================  ============
  Yosys and the model run         0.5 min
  Verilator conversion            6 to 6.5 min
  C++ build                       5.5 to 8 min
  Simulation to 1.58 ms           4.5 to 5.5 min
  Total                           17 to 21 min
  ==============================  ============

Four-state netlist run
  ``run.sh xnetlist`` plays the start of the power-up run on the
  synthesized netlist in Icarus Verilog 13, from an unknown start. It reads
  ``build/synth/frame_grabber.json``, or the file that ``TOP_NETLIST``
  names, and writes it back to Verilog as the netlist smoke test does.

  On the device a flip-flop starts at its REGSET value, and the TRELLIS_FF
  model of the Yosys cell library does the same (``initial Q = srval``).
  Synthesis sets REGSET from a register's initial value, but also from its
  reset value, and to RESET where the register has neither, and the netlist
  keeps no ``init`` attribute. The runner therefore takes the initial values
  from the RTL. Yosys reads and flattens the RTL and lists every register
  with an ``init`` attribute, and ``start_values.py`` marks each flip-flop
  whose output is a bit of such a register with the parameter
  ``KNOWN_START``. It fails when a marked flip-flop's REGSET differs from the
  initial value. The runner copies the cell library into the build folder
  without its empty DP16KD and gives TRELLIS_FF that parameter, so a marked
  flip-flop starts at REGSET and every other one starts unknown. Icarus
  takes a set or reset that is high from the start as a rising edge at time
  0, which would set every asynchronous flip-flop at once, so the copied
  model ignores the events of time 0. A reset synchroniser without an
  initial value therefore stays unknown until the first edge of its clock,
  as it would on a device without one. Note that the library's flip-flop
  takes an unknown clock enable or synchronous reset as false, as the RTL
  run does. LUT RAM contents start from their INITVAL,
  unknown where synthesis left it undefined. DP16KD, MULT18X18D and the
  clock and I/O primitives come from ``sim/ecp5``, and the block RAM output
  registers start at zero.

  The heads, the PHY and the host play the pins of the power-up run up to
  the host's fourth request: ARP, OPEN, the read of the values kept from
  configuration and the first read of the reset values. The SDRAM devices
  are left out, as in the four-state run of the RTL. From 10 us on, the
  testbench samples the pin groups of that run every 100 ns. The netlist
  has no complement pins, so only the heads' true pins are sampled, and
  MDIO is a group of its own. The host model marks every received byte that
  carried an unknown bit, and ``host_script.py known`` judges the pin groups
  and the answers.

  ==========================  ================================================================
  Name                        Pass condition
  ==========================  ================================================================
  pins:<group>                No unknown or floating sample in the group, and at least one
                              sample in all (``pins:samples``)
  answers                     Every request of the script has an answer
  open_session_known          The session of the first OPEN_ACK is known and is 2
  session_known               SESSION in the first command is known and reads 2
  thumbnails_dropped_known    THUMBNAILS_DROPPED in the first command is known and reads 0
  ==========================  ================================================================

  The run fails on a failed name, on a host script that does not finish,
  and when the netlist is missing, a tool fails or Icarus cannot compile
  the design. The design never drives MDIO, so the netlist has it as an
  input and the testbench's pull-up holds it high.

  Icarus takes 27 to 45 minutes to compile the netlist of 115,000 cells,
  most of it in elaboration, and ``vvp`` loads it in about two minutes and
  then plays about 10 us of the run a minute. A run takes 36 to 57 minutes
  of wall time, so it stays outside CI and is part of ``make full``.

Options
-------

=============================================================================  ==============================================================
Option                                                                         Effect
=============================================================================  ==============================================================
``+timeout_us=<us>``                                                           Fail when the host script has not ended by then
``+progress_us=<us>``                                                          Progress line period (simulated time, lines, records)
``+phy_ppm=<ppm>``                                                             Receive clock offset, 100 by default
``+phy_wander_ps``, ``_us``                                                    Receive clock phase wander and its period
``+oscillator_ppm=<ppm>``                                                      Offset of the 40 MHz oscillator
``+head<h>_timing=<nine numbers>`` Head timing, see Heads
``+heads_on_us=<us>``                                                          Keep the heads unpowered until then
``+encoder_counts=<n>``                                                        Encoder steps forward, then a quarter of them back
``+encoder_period_ns=<ns>``, ``+encoder_start_us=<us>``                        Time per encoder step (400) and start of the turning (30)
``+memory_reset_line=<n>``                                                     Stop PLL UR's reference for 1 us, 10 us into line n
``+fifo_report``                                                               Print the peak of every crossing FIFO
``+lose_record_write=<n>``                                                     Keep the n-th write out of the record FIFO (planted fault)
``+seam_log=<file>``                                                           Write the seams of every line end
``+heads_follow_restart``                                                      A tag far below the last line starts the web again
``+backdoor_coefficients=<pre>``                                               Write ``<pre><h>.hex`` into the coefficient RAMs (long runs)
``+dump_runs=<prefix>``                                                        Write every run FIFO entry in the model's ``runs<h>.txt`` form
``+dump_pixels=<prefix>``                                                      Write the corrected pixels of every head to ``<prefix><h>.txt``
                                                                                in the model's ``pixels<h>.txt`` form
``+xcheck_us=<us>``                                                            Start the four-state check
``+summary=<file>``                                                            Write the testbench figures that the checker reads
``+flash_image=<file>``                                                        Bytes of the flash page, one hex byte a line (the runner's
                                                                               ``flash.hex``)
``+fault_<name>``                                                              Plant a model fault, see Slow interfaces
``TOP_CASE``, ``TOP_LINES``                                                    Case file and line count of a run
``TOP_OPTIONS``                                                                Extra options for the simulation, ahead of the runner's own
``TOP_PREPARE_OPTIONS``                                                        Extra options for ``host_script.py prepare`` (``--pixels``,
                                                                               ``--fault``)
``TOP_RTL_DIR``, ``TOP_EXTRA_FILES`` Another RTL tree, and extra source files
``TOP_BUILD``, ``TOP_THREADS``, ``TOP_TIMEOUT``                                Build folder, Verilator threads, wall-time limit in seconds
=============================================================================  ==============================================================

What is not checked
-------------------

* The SDRAM output timing at the pins, which the devices see without delay,
  and the SDRAM in the four-state run, which leaves the devices out.
* The PHY's own 10 ms reset (``phy_reset_n``). The PHY model answers at once.
* The external trigger source, and ``ENCODER_POSITION``. Only the long run
  takes its triggers from the encoder.
* A register access in the very first clock after a reset ends. The bridge
  cannot be reached that early from the pins, so the run reports the real
  distance in clocks. At the FIFO ports only the line aligner and the receive
  frame FIFO's reader make an access in the first clock after their release,
  because every other unit is idle then. The crossing port testbench makes
  the first access at every port (see the Crossing port testbench page).
* The records lost in a memory reset are bounded by a window of lines, not
  compared as a set with the model.
* A pixel reset that meets the labelers in the middle of a line, a second
  pixel reset during a flush and a label reset longer than the line-end queue
  run only in the label and pixel unit testbenches. The top-level resets meet
  the labelers between lines.
* The reset rule at handshakes that are not an ``async_fifo``, such as the
  register bridge and the thumbnail stream. Only the register statuses and
  the records and thumbnails around each reset show them here. The crossing
  port testbench checks the register bridges.
* The link_left, link_right, label and phy_rx resets run in the short run,
  and the memory and pixel resets only in the resets mode, outside CI.
* Jitter on the lanes, and lane timing off the quarter-bit grid in the short
  run.
* One transaction on each slow interface at the reset divisors. Overflows,
  sticky flags, clock stretching, a release, the flash at other clock rates
  and a memory reset during a transfer are left to the board testbench. The
  serial-in pair of an unplugged head stays driven high.
* The pin timing of the flash and I2C lines on the board (USRMCLK delay, I2C
  rise times). The flash model sees its clock and MOSI without delay.
