Host interface
==============

The host interface (``host_domain``) joins the gigabit PHY to the rest of
the frame grabber. Frames from the PHY are received in the phy_rx domain,
checked and passed to the memory domain through the receive frame FIFO.
Everything else runs in the memory domain at 125 MHz: the ARP responder,
the IPv4 and UDP layers, the control protocol, the register bus master with
its router, the global and memory domain registers, the record stream and
the transmit path. Register accesses reach the other four domains through
one clock-crossing bridge each. The datagram formats and the register map
are in the interface page.

Receive path
------------

Each RGMII data bit and the control bit pass through an IDDRX1F clocked by
``rgmii_rx_clock``. The PHY must add the receive clock delay (RGMII-ID), so
the data is centred on both edges. The rising edge gives the low nibble and
RX_DV, the falling edge the high nibble and RX_DV XOR RX_ER. The receiver
accepts any number of preamble bytes before the SFD and computes the CRC over
the whole frame, the FCS included, which leaves the residue ``0xDEBB20E3`` on
a good frame.

Four bytes are held back in a delay line, so the FCS never enters the FIFO.
The FIFO entry is 10 bits: an end flag, a good flag and a byte. At the end of
every frame one end marker is written, a clock after the last byte, from
checks registered while the frame ended. Its good flag is set only if the CRC
residue is right, RX_ER was never asserted and the frame holds 64 to 1,522
bytes. A frame that lost a byte because the FIFO was full (for example while
the memory domain was in reset) is marked bad. When the FIFO is full at the
end of a frame, the marker is owed and written before any byte of the next
frame, so two frames are never joined.

The memory side reads one entry every clock into a register and never
stalls. It tracks the byte position, latches each header field on its last
byte and sums the IPv4 header and the UDP datagram with its pseudo-header as
it goes. The addresses are compared 16 or 32 bits at a time as their bytes
arrive. Nothing is acted on until the good end marker. Four clocks after the marker the frame is
judged, and a clock later it is committed. The next frame changes no field
that the judgement uses before its sixth byte.

===========================  ================================================================
Frame                        Accepted when
===========================  ================================================================
ARP request                  EtherType 0x0806, destination MAC ours or broadcast, hardware type
                             1, protocol type 0x0800, lengths 6 and 4, operation 1, target IP
                             equal to ``DEVICE_IP``
Control datagram             EtherType 0x0800, destination MAC ours, version 4 with a 20-byte
                             header, good header checksum, not fragmented, protocol 17,
                             destination IP ours, destination port 18,023, UDP length equal to
                             the IP total length less 20, UDP checksum good or zero, payload
                             under 1,024 bytes, and a free request slot
===========================  ================================================================

Every other frame is ignored. This includes IP options, fragments, VLAN tags
and broadcasts to UDP.

The payload of a control datagram is written into one of two 1 KiB request
slots of one block RAM as it arrives. A slot is committed with its length and
the source MAC, IP address and port, and it is freed when the control
protocol has decided its answer, for a COMMAND after its last operation. Datagrams are served in arrival order. When both slots
are full, a new datagram is dropped and the host sends it again on its
time-out.

The destination MAC of the stream is learnt from the sender MAC of a good ARP
request, or from the Ethernet source of an IPv4 frame with a good header,
whose sender IP is ``HOST_IP``, as the interface page (Stream datagrams)
gives. ``HOST_IP`` is compared with both senders a clock ahead of the verdict,
and the address that the MAC was learnt for is kept, so a write of another
``HOST_IP`` sends the stream to the broadcast MAC until the new host is heard.

Control protocol
----------------

The control protocol handles one datagram at a time. It reads the 24-byte
header from the request slot and drops the datagram without an answer if the
magic is not 0x4647, the version is not 1, or the type, count and length do
not agree. An OPEN must have a count of 0 and a length of 24. A COMMAND must
have a count of 64 or less and a length of ``24 + 12 x count``. The rules of
the interface page then decide the outcome.

=====================================  ==================================================================
Request                                Answer
=====================================  ==================================================================
OPEN                                   OPEN_ACK with the new S, sequence 0, count 0 and the nonce echoed
COMMAND (S, E)                         RESPONSE with session S, the request's sequence and count, the
                                       operations with status and data, and zero in bytes 16 to 23
COMMAND (S, E-1), kept response held   The kept RESPONSE, byte for byte
Any other COMMAND                      REFUSED with the request's session and sequence in bytes 4 to 9,
                                       count 0, S in bytes 16 to 19 and the low 16 bits of E in bytes
                                       20 and 21
=====================================  ==================================================================

E has 17 bits. After sequence 65535 has executed, E stays at 65536, so every
further COMMAND of the session is refused until an OPEN or a reset. This
follows the rule that the model check of the host protocol fixed. A REFUSED
sent at E = 65536 carries 0 as the expected sequence.

Operations are executed in order through the register master, one at a time.
The response operation echoes the opcode and address, carries the status, and
holds the read data for a read or the written data for a write. A read that
does not complete with status 0 returns 0. An opcode other than 1 or 2
completes with status 2 and no access.

The response of the last executed COMMAND is kept in a 1 KiB block RAM with
its sequence and count, so a repeat is answered without executing again. An
answer goes to the MAC, IP address and port that the request came from. The
next request is taken only after the answer has left the transmit path.

S is 1 in the bitstream and has no reset. It advances on an OPEN, on every
rising edge of ``reset_event`` seen after two-flop synchronisation, and on
every assertion of ``memory_reset`` after the first release. The top level
must therefore hold ``memory_reset`` from configuration until the memory
clock runs, or S starts at 2. ``reset_event`` is a one-clock pulse in the memory
domain, made by the clock and reset unit each time another domain enters
reset, so a second domain entering reset while the first is still held
advances S again. Domains that enter reset within a few memory clocks of each
other may advance S only once. A
reset event that arrives while a request is being handled is applied after
its answer, as if the reset had come just after the request. E is cleared and
the kept response is discarded at the same time.

Register bus
------------

The register master takes one operation from the control protocol, waits two
clocks for the router to decode the address, then waits for the target to be
ready and sends the request. The router decodes in two registered steps, the
address ranges and then the target, and passes the request pulse on a clock
later from a register per target. It completes with the target's status, or with
status 3 when 64 memory clocks have passed since the operation started. A
response that arrives after a time-out is ignored, because the master only
listens in the state that follows its own request.

===============================  ============  ====================================
Address                          Target        Notes
===============================  ============  ====================================
0x0000_0000 to 0x0000_0FFF       memory        Global registers
0x0001_h000 + 0x000 to 0x00B     link_left     Heads 0 and 1
0x0001_h000 + 0x000 to 0x00B     link_right    Heads 2 and 3
0x0001_h000 + 0x00C to 0x03F     pixel
0x0001_h000 + 0x040 to 0x04F     label
0x0002_0000 to 0x0002_1FFF       pixel
0x0003_0000 to 0x0003_0FFF       memory        Memory domain registers
0x0004_0000 to 0x0004_0FFF       board         Setup UARTs, flash and I2C, memory domain
Unlisted or unaligned            none          Status 2 from the router, no access
===============================  ============  ====================================

The memory domain registers answer two clocks after the request, and the
router adds two clocks. They decode the address in two registered steps
while the master waits, so the decode is complete when the request pulse
arrives. The address must therefore be held from two clocks before the pulse,
which the register master does and a testbench of the memory registers must
do too. An unlisted address inside a block completes with status 2.

The board registers sit in the top level next to their pins, and the host
domain passes their request and response through. They decode the offset in
one registered step and answer a clock after the request, so the router and
the board block together answer within four clocks of the pulse.

Each bridge crosses into its destination with a four-phase handshake. On the
memory side the request fields are held in a register, and the request level
rises a clock after them. The destination synchronises the level and the
fields with ``sync_bits``, gives its register block one request pulse, waits
for the response, holds the answer for a clock and then raises the
acknowledge level. The memory side synchronises the acknowledge and the
answer the same way, takes the answer and lowers its request. The
destination then lowers the acknowledge. Every destination clock is slower
than the memory clock, so the fields are settled for at least 8 ns before
the level that qualifies them changes.

The memory side takes a request whenever it is idle, even in the first
clock after a release, and judges the destination's reset only on a view
that is current. Its synchroniser of the destination's reset holds "in
reset" for two clocks after a memory release and lags a destination release
by up to four clocks, so the bridge answers status 1 only if the view still
reads "in reset" at the fourth clock after the take. The clock plan (Register
bridge resets) gives both first requests clock by clock.

=====================================  ====================================================
Case                                   Bridge behaviour
=====================================  ====================================================
Destination out of reset               The destination arms whenever it sees the request
                                       level low, and disarms when it takes a request.
                                       The memory side raises a request only once it
                                       sees the destination armed and out of reset. A
                                       request from before a destination reset is never
                                       served. One cut off by a memory reset may be
                                       served once, and the destination then drops its
                                       answer instead of raising the acknowledge.
First request after a memory release   Taken at once. The level rises two clocks later
                                       than usual, when the synchronisers are current,
                                       and the access completes with status 0.
First request after a destination      Taken at once. The level rises two to five clocks
release                                later than usual, once the destination's arming
                                       has crossed, and the access completes with
                                       status 0.
Destination in reset when the request  Status 1 in the fifth clock after the take.
arrives                                Nothing crosses.
Destination enters reset during an     Status 1 as soon as the memory side sees the reset,
access                                 and the request level is lowered. A request whose
                                       level has not yet risen gets it no earlier than the
                                       fifth clock after the take.
Register block does not answer         The destination answers status 3 after 24 of its
                                       clocks.
=====================================  ====================================================

A label access whose block answers in 8 label clocks takes 33 memory clocks
from the master's start to its done, so the slowest allowed answer (16 label
clocks) takes about 46, inside the master's 64. A label block that never
answers completes with status 3 from its bridge after 58 memory clocks, so
the bridge's own time-out comes first. A time-out means that the outcome is
unknown, because a write may still have been done. A memory domain register
access takes 9 clocks.

Record stream
-------------

The record stream reads the record FIFO one entry at a time. It copies the
head entry into a register, adds 7 (6 for a clipped record) to the close line
and compares the result with ``LINE_NOW``. A record for which ``LINE_NOW`` has
reached its close line plus 7 is dropped and counted in ``RECORDS_DROPPED``
and in ``records_dropped`` of the next datagram. Otherwise it is numbered and
written into the datagram being filled, one 32-bit word per clock. Judging a
record takes 5 clocks and placing one 9, so the stream drops up to 833 late
records in a line time at 30,000 lines per second.

Every record read from the FIFO takes the next blob number, the dropped ones
too, so a host sees a gap in the numbers where records were dropped. The blob
number and the drop counters are updated a clock after the read, while the
head register still holds the entry. With the stream disabled
(``STREAM_CONTROL`` bit 0 clear) records are read, numbered and discarded
without being counted.

Two datagram buffers of 64 entry places share a 1,024 x 32-bit block RAM. One
is being filled while the other waits for, or is on, the wire. The filling
buffer is handed over when it holds 45 entries, or at a line-end entry when
it holds at least one record. A hand-over is made a clock after it is found
due. It waits until the other buffer has been sent, and meanwhile the records
behind it stay in the record FIFO, where late ones are still dropped. The datagram's sequence and ``records_dropped``
are fixed at the hand-over, and ``RECORDS_SENT`` counts the records handed
over. The labelers are never stalled, because a record waits only in the
record FIFO and is dropped there once it is late.

A full datagram is 1,456 bytes of payload and takes 1,522 clocks on the wire
with the headers, preamble, FCS and gap. A record placed in a buffer waits at
most for the other buffer (1,530 clocks), one ARP reply (84), one control
response (858) and its own datagram (1,530), about 4,000 clocks or 32 us. That
is less than the 33.3 us line time at 30,000 lines per second, so a record
placed before ``LINE_NOW`` reaches its close line plus 7 is on the wire before
``LINE_NOW`` reaches its close line plus 8. The sustained rate is about 123
records per line time at 30,000 lines per second, less the header of the
part-filled datagram sent at each line end. A burst is held by the record
FIFO and sent over the following 7 line times, so up to about 860 records of
one line can go out, provided the record FIFO holds them.

A pixel domain reset starts the line numbers again from 0, so the close lines
of the records that are still to come from before it, and those of the
records that the flush of the labelers makes, cannot be compared with
``LINE_NOW``. The stream keeps a flag (``numbering_stale``) that is set at
the rise of the pixel domain's in-reset bit and cleared when the stream takes
a line-end entry with ``reset_cut`` set, or while the label domain's in-reset
bit is high, because that reset empties the record FIFO. Every flush gives
exactly one such entry, so the flag never outlives the flush. While the flag is set, no record is judged late, and every record that
is read asks for its thumbnail with a mark that makes the cutter drop the
window with reason 1. The rise itself is passed to the cutter
(``numbering_cut``), which counts line numberings in three bits and stamps
each window with the numbering of its record, or the one before when the flag
was set. A window whose stamp differs from the count when it reaches the head
of the queue is dropped with reason 1, so every window that the cutter has
not read at the rise is dropped. Eight pixel resets while one window waits
would bring the count round to its stamp.

Thumbnail groups
~~~~~~~~~~~~~~~~

The thumbnail port takes the cutter's groups into a staging ring of 512
words of 32 bits, four bytes to a word. The size of every whole group, in
entries, goes into a table of 16 places. ``thumbnail_ready`` comes from a
register. It is low in reset, and low while the ring has fewer than 12 free
words or the table has a single free place. The fill is counted in registers
three clocks behind the port, and the margin gives the bytes taken in that
time their room.

A datagram holds either records or thumbnail groups, never both. Groups are
copied from the ring into the filling buffer, one word a clock, only while
that buffer holds no record, no record waits at the head of the record FIFO,
and ``STREAM_CONTROL`` bits 0 and 1 are both set. Whole groups are copied in
the order in which they arrived, as long as each fits in the 45 entries. The
datagram is handed over once no waiting group fits and the other buffer has
been sent, so groups gather in one datagram while the link is busy and leave
at once while it is idle. A group's place in the ring is freed when its
datagram is handed over.

A record that reaches the head of the FIFO stops the copy. The groups already
copied stay in the ring, the filling buffer is emptied, and the record is
placed a few clocks later. A record therefore waits behind at most one
datagram on the wire, which may be a full thumbnail datagram of 1,522 clocks.
That is the term for the other buffer in the bound above, so the record
latency holds at any thumbnail load. During a burst of records no thumbnail
datagram is handed over. The groups wait in the ring and then in the cutter,
whose reason 2 drop applies once a window is 256 lines late.

=========================  ===================================================================
``STREAM_CONTROL``         Thumbnail port
=========================  ===================================================================
Bits 0 and 1 set           Groups are taken, copied and sent as described above, and
                           ``thumbnails_enable`` is high
Bit 0 or bit 1 clear       Groups are taken until the ring is full and then held at the port.
                           None is copied, and they are sent once both bits are set again.
                           ``thumbnails_enable`` is low, so records ask for no thumbnail
=========================  ===================================================================

No group is ever thrown away, so a thumbnail is lost only in the cutter or
at a memory reset. ``RECORDS_SENT`` counts only record entries, while
``STREAM_SEQUENCE`` counts every datagram. The cutter's groups must be whole
entries, at most 45 of them, as the history memory design states. A longer
group would never fit and would stop the port.

``THUMBNAILS_DROPPED`` is the cutter's ``thumbnails_dropped`` count plus the
thumbnails that the unit held at memory resets, summed in a register. As each
group is taken, its header tells whether it is the last group of its
thumbnail, where the first row and the rows of the group add up to the
height. That flag is kept beside the group's size, summed for the groups
copied into the filling buffer and passed to the queued datagram at its
hand-over. The unit counts the thumbnails whose last group it has taken and
not yet sent, up by one as such a group is taken and down by the queued
datagram's count when that datagram has been passed to the MAC. A reset adds
this count to a total that has no reset. The cutter counts a thumbnail as
settled in the clock where the unit takes its last byte, so a thumbnail is
counted once, on one side or the other.

Transmit path
-------------

The transmit arbiter starts a frame only when the MAC is idle, and then picks
an ARP reply first, a control answer second and a stream datagram last. The
addresses and the length of the picked source are loaded a clock after the
pick, and the total length is folded into the first step of the checksum, so
the frame starts as many clocks after the pick as before. A
frame is never interrupted. The IPv4 header has no options, the DF flag set,
a TTL of 64, an identification that counts IPv4 frames, and a header checksum
computed in five clocks before the frame starts. The UDP checksum is 0.
Control answers leave from port 18,023 and stream datagrams from port 18,024
to ``HOST_IP`` and ``HOST_PORT``. The ARP reply is padded to 60 bytes.

The 42 header bytes are loaded into a shift register when the frame starts,
and the payload is fetched from the source by address, two clocks ahead,
because a block RAM's output is registered once more before it is used.

The MAC delays the byte stream by eight clocks and sends the preamble and SFD
in that time, then the frame, then the FCS. At least 12 idle byte times follow
every frame. The source must supply one byte every clock from the first to
the last, which the arbiter always does. Each data bit and the control bit
leave through an ODDRX1F, low nibble first, and ``rgmii_tx_clock`` is
forwarded edge-aligned through an ODDRX1F driven with 1 and 0. The PHY must
add the transmit clock delay.

PHY management
--------------

``phy_mdc`` runs at 2.5 MHz and ``phy_mdio`` is left released, so no PHY
register is read or written. ``phy_reset_n`` is held low for
``PHY_RESET_CLOCKS`` memory clocks after configuration and is not touched by
any later reset. The default of 1,250,000 is 10 ms at 125 MHz, which is too
long for simulation, so testbenches set a few clocks.

Ports
-----

All ports are in the memory domain unless the table says otherwise.

=========================  =====  ====================  ==================================================
Port                       Dir    Width or type         Function
=========================  =====  ====================  ==================================================
memory_clock               in     1                     125 MHz
memory_reset               in     1                     Synchronous, held from configuration
phy_rx_clock               in     1                     The ``rgmii_rx_clock`` pin
phy_rx_reset               in     1                     Synchronous to ``phy_rx_clock``
rgmii_rx_control           in     1                     Pin, phy_rx domain
rgmii_rx_data              in     4                     Pins, phy_rx domain
rgmii_tx_clock             out    1                     Pin, from ODDRX1F
rgmii_tx_control           out    1                     Pin, from ODDRX1F
rgmii_tx_data              out    4                     Pins, from ODDRX1F
phy_mdc                    out    1                     2.5 MHz
phy_mdio                   inout  1                     Released
phy_reset_n                out    1                     Low for ``PHY_RESET_CLOCKS`` after configuration
record_data                in     ``record_entry_t``    Record FIFO word, valid with ``record_valid``
record_valid               in     1                     Record FIFO not empty
record_read                out    1                     Takes the word, registered
thumbnail_valid            in     1                     A group byte is offered
thumbnail_data             in     8                     The byte
thumbnail_last             in     1                     Last byte of a group
thumbnail_ready            out    1                     The byte is taken, from a register
line_now_gray              in     32                    Gray-coded line number, memory domain
domain_reset_request       out    6                     ``DOMAIN_RESET`` bits, bit 4 always 0
domain_in_reset            in     6                     Asynchronous, ``DOMAIN_STATUS`` order
pll_locked                 in     4                     Asynchronous, LL, LR, UL, UR
reset_event                in     1                     Memory-domain pulse when a domain enters reset
sdram_status               in     2                     ``SDRAM_STATUS``
history_line               in     32                    ``HISTORY_LINE``
write_overruns             in     32                    ``WRITE_OVERRUNS``
thumbnails_dropped         in     32                    The cutter's count of lost requests
thumb_width                out    9                     ``THUMB_WIDTH``
thumb_height               out    9                     ``THUMB_HEIGHT``
thumbnails_enable          out    1                     ``STREAM_CONTROL`` bits 0 and 1 both set
link_left_clock, _reset    in     1, 1                  Destination clock and synchronous reset
link_left_request          out    request structure     link_left domain
link_left_response         in     response structure    link_left domain
link_right_*               --     as link_left          link_right domain
pixel_*                    --     as link_left          pixel domain
label_*                    --     as link_left          label domain
=========================  =====  ====================  ==================================================

Buffers
-------

===================  ==========================  ==============  ==========================================
Buffer               Size                        Cell            Why this size
===================  ==========================  ==============  ==========================================
Receive frame FIFO   16 entries of 10 bits       LUT RAM         Both sides run at 125 MHz and the reader
                                                                 never stalls, so only the synchroniser
                                                                 delay and the clock offset build up
Request slots        2 x 1,024 bytes             1 DP16KD        A COMMAND of 64 operations is 792 bytes,
                                                                 and one request can wait while one runs
Kept response        1,024 bytes                 1 DP16KD        792 bytes of operations at most
Datagram buffers     2 x 64 entries of 32 bytes  2 DP16KD        45 entries are used in each
Thumbnail staging    512 words of 32 bits        1 DP16KD        A group of 45 entries (360 words) waits
                                                                 whole while the next one starts
Group sizes          16 entries of 7 bits        LUT RAM         Up to 15 groups wait. Many small dropped
                                                                 entries fill it before the ring, and the
                                                                 port then waits for a hand-over
Transmit header      42 bytes                    Flip-flops      Loaded once per frame
===================  ==========================  ==============  ==========================================

No buffer of the host reads a word in the clock that writes it, so none
needs the collision logic that Yosys puts behind a ``ram_sdp`` output. That
logic took 52 LUTs and 75 flip-flops for a 512 x 32 buffer and put a LUT
between the block RAM output and its register. Every host buffer in block
RAM is a ``ram_sdp_registered`` instance, read through the DP16KD output
register. That register replaces the fabric register that took each word, so
a read still takes two clocks, and the word leaves the RAM 0.8 ns after the
clock instead of 5 ns.

Resets
------

Every memory domain block restarts on ``memory_reset``. The request slots,
the kept response, the stream buffers, the thumbnail staging ring and both
FIFO read sides are empty on release, ``STREAM_SEQUENCE`` and the blob numbers count from 0 again, and the
registers take their reset values. S is kept and advances, and so is
``THUMBNAILS_DROPPED``, which grows by the thumbnails that were lost.

A reset of phy_rx empties the receive frame FIFO, and the memory side drops
the frame it was parsing. The memory registers clear ``DOMAIN_RESET`` bit 5
16 memory clocks after ``domain_in_reset`` bit 5 rises, so a write of that
bit resets phy_rx once and never cuts off the path of the write that would
clear it. The bit reads 1 only until then. A frame that was cut by either reset is marked bad
by its end marker and is never acted on.

A reset of a destination domain makes its bridge answer status 1 as
described above, and it advances S through ``reset_event``.

Checking the design
-------------------

The unit is lint-clean under ``verilator --lint-only -Wall`` with the ECP5
simulation models of IDDRX1F and ODDRX1F. The unused parameters of
``fg_pkg`` must be waived for the lint to pass. Out-of-context timing is
recorded in the run record of the host interface.
