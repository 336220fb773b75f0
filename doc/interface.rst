Interface
=========

This page gives everything that can be seen at the pins and through the
register bus of the frame grabber: the head link words, the internal streams
that the units exchange, the register map, and the control and stream
datagrams. The function behind each stream is given in the specification.
Every multi-byte field on the network is little-endian, and bit 0 is the
least significant bit.

Top-level ports
---------------

The top module is ``frame_grabber_top``. Pins, banks and I/O standards are
listed in the pin plan, which is generated from ``constraints/pinplan.csv``.

=========================  =====  =====  ==================================================
Port                       Dir    Width  Function
=========================  =====  =====  ==================================================
head_data_p/n              in     16     Four 560 Mb/s data lanes per head, lane = 4 h + n
head_clock_p/n             in     4      7:1 link clock of each head (pattern 1100011)
head_reference_p/n         out    4      40 MHz reference forwarded to each head
head_trigger_p/n           out    4      Trigger frames to each head
head_serial_out_p/n        out    4      Setup UART to each head
head_serial_in_p/n         in     4      Setup UART from each head
reference_left             in     1      40 MHz, PLL LL
reference_right            in     1      40 MHz, PLL LR
reference_upper_left       in     1      40 MHz, PLL UL
reference_upper_right      in     1      40 MHz, PLL UR
sdram_dq                   inout  64     Device A on [31:0], device B on [63:32]
sdram_dqm                  out    8      Byte masks, [3:0] device A
sdram_address              out    12     Shared by both devices
sdram_bank                 out    2      Shared
sdram_cs_n                 out    1      Shared
sdram_ras_n                out    1      Shared
sdram_cas_n                out    1      Shared
sdram_we_n                 out    1      Shared
sdram_cke                  out    1      Shared
sdram_clock                out    2      One clock per device
rgmii_rx_clock             in     1      PHY receive clock, 125 MHz
rgmii_rx_control           in     1
rgmii_rx_data              in     4
rgmii_tx_clock             out    1      125 MHz, edge-aligned, PHY adds the delay
rgmii_tx_control           out    1
rgmii_tx_data              out    4
phy_mdc                    out    1      2.5 MHz management clock
phy_mdio                   inout  1
phy_reset_n                out    1
phy_interrupt_n            in     1
encoder_a, encoder_b       in     1      Quadrature encoder
encoder_z                  in     1      Index, counted only
trigger_in                 in     1      External line trigger, rising edge
strobe_out                 out    2      Lamp strobes, one pulse per line
i2c_scl, i2c_sda           inout  1      Board I2C, open drain
status_led                 out    4      Link lock of heads 0 to 3
flash_cs_n                 out    1      Configuration flash, clock on the configuration
                                         clock pin through USRMCLK
flash_mosi                 out    1
flash_miso                 in     1
=========================  =====  =====  ==================================================

Head link
---------

Each head sends one 28-bit word per 80 MHz link clock over four data lanes.
Lane n carries word bits ``7n+6`` down to ``7n``, bit ``7n+6`` first on the
wire. The clock lane sends ``1100011`` in the same bit slots, so its first
bit slot marks the word boundary.

=======  ==========  ======================================================
Bits     Name        Meaning
=======  ==========  ======================================================
27       valid       Word belongs to a line
26       header      First word of a line
25       training    Idle training word
24       parity      Makes the XOR of all 28 bits zero
23:12    pixel_odd   Pixel 2i+1 of the line (12 bits)
11:0     pixel_even  Pixel 2i of the line (12 bits)
=======  ==========  ======================================================

A line is one header word followed by 2,048 pixel words with no gap. In a
header word, bits 15:0 carry the 16-bit line tag and bits 23:16 the head
status byte. Every other word is the training word ``28'h35A3C96``, whose
four lane slices (``0010110``, ``1111001``, ``1101000``, ``0011010`` for lanes 0
to 3) differ from each other and from every rotation of themselves. A word
with valid and training both set, or header set without valid, is a word
error, and so is a parity error.

A head that has lost its link, or that is plugged in, may send lines at
once. The receiver then trains on the training words in the line gaps and
locks with the same margin as on clean training words, but it takes up to 8
line times instead of about 2,000 link clocks. A head should therefore send
only training words for two line times before it answers a trigger, so that
its lines are not lost while it trains. A pixel word with a parity error is
passed on as it is, and only the loss rule of the specification acts on it.

The trigger pair idles low. A trigger frame is a start bit (high), the 16-bit
line tag least significant bit first, an even parity bit over the tag, and a
stop bit (low), with a bit time of 10 pixel clocks (100 ns). A head starts
the line that the tag names at its next word boundary after the stop bit.

The setup link of each head is a UART, 8N1, least significant bit first, at
115,200 baud. The serial-out pair idles high. The grabber passes bytes
between the head and the SETUP registers unchanged, so the setup commands are
those of the head. A head must accept 114,890 baud, the rate of the default
SETUP_DIVISOR, and its bytes are received correctly when its rate is within
3% of the grabber's.

Internal streams
----------------

These streams connect the units. They are not visible at the pins, but the
unit testbenches drive and check them, so their formats are fixed here.

Pixel stream (pixel domain, one per head)
  ``valid``, ``start`` (first word of a line), ``end`` (last word), ``line``
  (32 bits, on the start word), ``blank`` (the head delivered no line,
  held for a whole substituted line), ``first`` (the head's first non-blank
  line after a pixel domain reset, a background reload or a blank line), and ``pixel_even``, ``pixel_odd``
  (12 bits each). A blank line is one word with ``start``, ``end`` and
  ``blank`` set and no pixels. A normal line is 2,048 words. The stream
  has no ready signal, and every consumer must take one word per clock.

Seam state (pixel domain)
  Per seam c (0 to 2): ``offset_applied`` (signed 6 bits) for the current
  line, updated only between lines. Per head: ``seam_gain`` (18 bits,
  Q4.14) for the current line. The owned spans and stitched columns of the
  specification follow from these values.

Run FIFO entry (pixel to label, 78 bits, one FIFO per head, 1,024 entries)
  ==========  =====  ===================================================
  Bits        Field  Meaning
  ==========  =====  ===================================================
  77          kind   0 = run, 1 = end of line or line-number entry
  76          pol    Run: 0 dark, 1 bright. Otherwise 1 for a line-number
                     entry
  75:62       start  Run: first stitched column
  61:48       end    Run: last stitched column
  47:24       isum   Run: sum of corrected pixels
  23:0        csum   Run: sum of contrast
  ==========  =====  ===================================================

  An end-of-line entry carries instead: bits 75:44 the line number, bit 43
  blank, bit 42 run overflow, bits 41:28 the head's left seam position
  ``seam_left`` (stitched column of the head's first owned column), bits
  27:14 the right seam position ``seam_right`` (first column owned by the
  next head), bit 13 ``flush``, bits 12:0 ``unnumbered`` in a flush entry,
  and zeros elsewhere. For head 0, ``seam_left`` is 0, and for head 3,
  ``seam_right`` is the frame width.

  The first entry that a run encoder writes after a pixel domain reset is a
  flush entry: an end-of-line entry with ``flush`` set, the line number R of
  the line that the reset cut off, ``blank`` and ``overflow`` clear, and the
  head's seam positions for the applied offsets. ``unnumbered`` is R + 1 - S,
  the count of lines before the flush line that a labeler without a line
  number ends, and 0 when the encoder wrote no line since the label domain's
  last reset. The first entry that an encoder writes ahead of the runs of a
  line after a label domain reset is a line-number entry: bits 77:76 are 11,
  bits 75:44 the line number N, and the rest zero. Both entries wait for room
  like any line end and are never dropped. The specification, section
  Records across a domain reset, states the values of R, S and N and what the
  labelers do with these entries.

  A labeler reads two entries ahead of its line, so it takes a line-number
  entry within a few clocks of its arrival, and ``unnumbered`` is small
  wherever it is used. The encoder saturates it at 8,191.

Fragment events (label domain, one stream per labeler to the merger)
  An event is the 188-bit ``fragment_event_t`` structure of the package
  ``fg_pkg``. The kinds share one layout, and each kind uses only some of
  its fields. A field that a kind does not use carries no meaning.

  =======  ==============  ====================================================
  Bits     Field           Meaning
  =======  ==============  ====================================================
  187      reset_cut       FLUSH, CLOSE and RECORD: the fragment has a run on a
                           line ended by a flush entry, or on the line of a
                           line-number entry. LINE_END: the flush line
  186:184  kind            Event kind, see below
  183:173  label           Label of the fragment
  172:141  line            Line number n of the event. UNION: bits 151:141
                           (line bits 10:0) carry the surviving label
  140:117  area            Pixels
  116:103  x_min           Leftmost stitched column. EDGE_RUN: first column of
                           the run
  102:89   x_max           Rightmost stitched column. EDGE_RUN: last column of
                           the run
  88:77    age             First line of the fragment counted back from line n,
                           0 to 4,095
  76:41    isum            Sum of corrected pixel values
  40:5     csum            Sum of contrasts
  4        pol             0 dark, 1 bright
  3        side            EDGE_RUN: 0 left seam, 1 right seam
  2        clipped         RECORD: cut at the 4,096-line limit
  1        run_overflow    Record flag
  0        merge_overflow  Record flag
  =======  ==============  ====================================================

  =========  ====  ====================================================
  Kind       Code  Fields used
  =========  ====  ====================================================
  NEW_SEAM   1     label
  EDGE_RUN   2     label, x_min, x_max, pol, side
  UNION      3     label (absorbed), surviving label in line bits 10:0
  FLUSH      4     label, line, sums, reset_cut
  CLOSE      5     label, reset_cut
  RECORD     6     line, sums, clipped, reset_cut
  LINE_END   7     line, reset_cut
  =========  ====  ====================================================

  The sums are area, x_min, x_max, age, isum, csum, pol, run_overflow and
  merge_overflow. The first line of a FLUSH or RECORD is ``line - age``. The
  last line of a FLUSH is ``line``, and that of a RECORD is ``line - 1``, or
  ``line`` when ``clipped`` is set, so a cut record has an age of 4,095. The
  heads of a FLUSH or RECORD are those of the labeler that sends it. Every event of
  line k comes before the LINE_END of line k, in this order: NEW_SEAM and
  EDGE_RUN in run order, UNION in the order made, then FLUSH, CLOSE and
  RECORD in any order.

Record FIFO (label to memory)
  256-bit record entries in the blob record layout below without the blob
  number, plus a line-end entry after the records of each line. The host
  interface numbers the records. The merger never waits for this FIFO. It
  writes a record only while at least two entries are free, and it drops and
  counts any other record. A line-end entry holds its own line number in
  ``line`` and, in its ``blob`` field, the records dropped since the previous
  line-end entry was written. The host interface adds that count to
  ``records_dropped`` and to the blob number, so those drops show as a gap
  after the line's records. A line end that finds the FIFO full is not
  written. That line wrote no record, and its drops are carried by the next
  line-end entry, whose ``line`` is a later line.
  The line-end entry of a flush line has ``reset_cut`` (bit 20) set, and the
  record stream then sends the datagram that it is filling. When that line
  end is not written, the mark is carried with the drops by the next
  line-end entry.

Thumbnail stream (memory domain to host interface)
  ``thumbnail_valid``, ``thumbnail_data`` (8 bits), ``thumbnail_last`` and
  ``thumbnail_ready``. A byte moves in a clock with both ``valid`` and
  ``ready`` set, byte 0 of an entry first. The bytes come in groups, each a
  thumbnail header with its rows or one thumbnail-dropped entry, 32 to 1,440
  bytes and a whole number of entries, and ``last`` marks the last byte of a
  group. The host interface places each group whole in one datagram.

Blob record
-----------

A record is 32 bytes. It is sent with byte i holding bits 8i+7 to 8i.

=========  ===============  ==========================================================
Bits       Field            Meaning
=========  ===============  ==========================================================
7:0        type             0x01
11:8       version          1
15:12      heads            Bit c set if head c contributed pixels
16         polarity         0 dark, 1 bright
17         clipped          Cut at the 4,096-line limit, the defect goes on in the next record
18         run_overflow     A line that the blob spans hit the run limit of its head
19         merge_overflow   A seam fragment found no seam slot and was closed as interior
20         reset_cut        A pixel or label domain reset cut the blob, see the specification,
                            section Records across a domain reset
31:21      reserved         Zero
63:32      blob             Blob number, from 0 after a memory reset. Dropped records keep
                            their numbers, so a drop shows as a gap
95:64      first_line       First line of the blob
108:96     line_count       Lines spanned, 1 to 4,096
111:109    reserved         Zero
125:112    x_min            Leftmost stitched column
127:126    reserved         Zero
141:128    x_max            Rightmost stitched column
143:142    reserved         Zero
169:144    area             Pixels in the blob
175:170    reserved         Zero
213:176    intensity_sum    Sum of corrected pixel values
251:214    contrast_sum     Sum of absolute differences from the background
255:252    reserved         Zero
=========  ===============  ==========================================================

The close line of a record is ``first_line + line_count`` for a closed blob
and ``first_line + line_count - 1`` for a clipped one.

Address resolution
------------------

The device answers an ARP request (hardware type 1, protocol type 0x0800,
lengths 6 and 4, operation 1) for ``DEVICE_IP`` that comes to its MAC or to
the broadcast MAC. The reply (operation 2) gives the device's MAC and
``DEVICE_IP`` as sender and the request's sender MAC and IP as target, and
it goes to the request's sender MAC. It is padded to 60 bytes.

Control datagrams
-----------------

The control port is UDP 18,023 (0x4647). Every datagram starts with a
24-byte header.

=======  =====  ===========  =================================================
Offset   Size   Field        Meaning
=======  =====  ===========  =================================================
0        2      magic        0x4647
2        1      type         Request: 0x01 OPEN, 0x02 COMMAND.
                             Response: 0x81 OPEN_ACK, 0x82 RESPONSE, 0x83 REFUSED
3        1      version      1
4        4      session
8        2      sequence
10       2      count        Operations that follow, at most 64
12       4      reserved     Zero
16       8      nonce        OPEN and OPEN_ACK: the host's nonce.
                             REFUSED: expected session in bytes 16 to 19 and
                             expected sequence in bytes 20 and 21
=======  =====  ===========  =================================================

An operation, in a COMMAND and in its RESPONSE, is 12 bytes.

=======  =====  ========  ============================================================
Offset   Size   Field     Meaning
=======  =====  ========  ============================================================
0        1      opcode    1 read, 2 write
1        1      status    Response only: 0 done, 1 domain in reset, 2 no register,
                          3 time-out. Zero in a request
2        2      reserved  Zero
4        4      address   Byte address, a multiple of 4
8        4      data      Write data, or read data in the response
=======  =====  ========  ============================================================

In a RESPONSE, a write echoes its data, a failed read returns 0, and bytes 16
to 23 of the header are zero. An opcode other than 1 or 2 completes with
status 2, data 0 and no access. A write to a read-only register completes with status
0 and has no effect. An address outside the router's ranges gives status 2 in
any state. An unlisted address inside a range that crosses to the link, pixel
or label domain gives status 1 while that domain is in reset and status 2
otherwise. OPEN_ACK and REFUSED carry a count of 0. Once sequence 65,535 has been executed, a REFUSED carries 0
as the expected sequence, and the host must open a new session.

The device holds a session number S, an expected sequence E and the response
to sequence E-1. It handles one request at a time.

==========================================  ====================================================
Request                                     Outcome
==========================================  ====================================================
OPEN with any session and sequence          S is advanced, E is set to 0 and the kept response is
                                            discarded. OPEN_ACK carries the new S, E = 0 and the
                                            nonce
COMMAND with session S and sequence E       Operations are executed in order. The RESPONSE is
                                            kept and E is advanced
COMMAND with session S and sequence E-1     Nothing is executed. The kept response is sent again
COMMAND with any other session or sequence  Nothing is executed. REFUSED carries the request's
                                            pair and the expected pair
Reset of any clock domain                   S is advanced, E is set to 0 and the kept response is
                                            discarded. Domains that enter reset within a few
                                            memory clocks of each other may advance S only once
==========================================  ====================================================

E is held in 17 bits. After sequence 65,535 has been executed, E stays at
65,536, so every further COMMAND of that session is refused until an OPEN or a
reset, and a late copy of sequence 0 can never run twice. A host that has the
response to sequence 65,535 opens a new session. An OPEN always advances S,
even when it is a late copy of one already handled. A kept response is sent
to the address and port that repeated the request. S is 1 after power-on and
is never reset otherwise. A host must open a
session, accept only the OPEN_ACK that echoes its nonce, keep one COMMAND in
flight, and resend it unchanged on a time-out. A REFUSED with another session
means that device state was lost, and the host must open a new session and
set up its registers again. A datagram with a wrong magic, version, type,
length or count is dropped without an answer.

Stream datagrams
----------------

Records and thumbnails are sent from UDP port 18,024 to the host address and
port in the registers. Every stream datagram starts with a 16-byte header
and holds whole 32-byte entries.

The Ethernet destination of the stream is the host's MAC. The device learns
it from a frame with a good FCS that is either an ARP request (hardware type
1, protocol type 0x0800, lengths 6 and 4, operation 1) whose sender IP is
``HOST_IP``, which gives its sender MAC, or an IPv4 frame to the device's MAC
with a 20-byte header, a good header checksum and the source IP ``HOST_IP``,
which gives its Ethernet source. The last such frame sets the MAC, whatever
its target IP, protocol or port. ARP requests and datagrams from any other
address leave it as it is. Until a MAC is learnt after a memory reset, and
while ``HOST_IP`` holds another address than the one that the MAC was learnt
for, the stream goes to the broadcast MAC. Writing ``HOST_IP`` back to that
address sends the stream to the learnt MAC again.

=======  =====  ===============  ============================================
Offset   Size   Field            Meaning
=======  =====  ===============  ============================================
0        2      magic            0x4647
2        1      type             0x10
3        1      version          1
4        4      sequence         Stream datagram number, from 0 after a memory reset
8        4      records_dropped  Records dropped since the previous datagram
12       2      entries          Entries that follow
14       2      reserved         Zero
=======  =====  ===============  ============================================

=====  ======================  =============================================================
Type   Entry                   Layout
=====  ======================  =============================================================
0x01   Blob record             As above, 32 bytes
0x02   Thumbnail dropped       Bytes 4 to 7 blob number, byte 1 reason (1 window overwritten or
                               cut off by a pixel reset, 2 link full, 3 queue full), the rest zero
0x03   Thumbnail header        Bytes 4 to 7 blob number, 8 to 11 first row of the window (y0),
                               12 and 13 x0, 14 and 15 width, 16 and 17 height, 18 and 19
                               first row in this datagram, 20 and 21 rows in this datagram,
                               the rest zero
=====  ======================  =============================================================

A thumbnail header is followed by its rows, which are raw pixel bytes with no
type byte. The rows are packed back to back, width bytes each, and the group
of header and rows is padded with zeros to a whole entry. A group never spans
two datagrams, so it holds at most 44 row entries, and a thumbnail taller than
that is sent as several groups whose headers give the first row and the row
count. A thumbnail-dropped entry is a group of its own. Groups leave in the
order in which the memory domain cut them, and the host reads the entry type
only at the start of a group.

A datagram carries at most 45 entries (1,440 bytes of entries, 1,456 bytes of
UDP payload). Records and thumbnails never share a datagram. Records are
sent ahead of thumbnails, and a datagram with records is sent at the end of
every line even when it is not full. Thumbnail groups are packed, in the
order cut, into datagrams of their own while no record waits. Such a
datagram is handed over once no waiting group fits in it and the datagram
before it has been sent. A record that has not been placed in a
datagram when the current line reaches its close line plus 7 is dropped and
counted in ``records_dropped`` of the next datagram and in the register
``RECORDS_DROPPED``.

Records that the merger drops at a full record FIFO are counted in the same
two places, once the line-end entry that carries them is read. That is
normally the line-end entry of their close line, so their blob numbers are
skipped right after the records of that line. Their count is in
``records_dropped`` of the next datagram handed over after the one that the
carrying line end sends. When a line end found the FIFO full, its line has
no line-end entry and sent no record, and you see its drops as a gap after
the records of the next line whose line-end entry was written. The rest of
the stream does not depend on line-end entries: no datagram waits for a
missing one, because its line has no record to send, the late rule compares
each record's close line with ``LINE_NOW``, and thumbnails are asked for by
the records themselves.

Lost thumbnails
---------------

A record asks for a thumbnail when it is read while ``STREAM_CONTROL`` bits
0 and 1 are both set. Every thumbnail that is asked for either reaches you
whole or is counted once in ``THUMBNAILS_DROPPED``. A lost thumbnail is
normally reported by one thumbnail-dropped entry that carries its own blob
number and the reason, and no entry names a blob that did not ask for a
thumbnail. In two cases the thumbnail is only counted and no entry is sent:

* Queue full. While all 128 places of the cutter's queue are in use, a
  request that does not follow the blob numbers of the waiting reason 3
  drops gets no entry. This goes on until a place is free.
* Memory reset. A thumbnail whose last group has not been passed whole to
  the MAC when the memory domain enters reset is counted at the reset. You
  see the reset as a new session and a stream sequence that starts again at
  0. Groups of such a thumbnail that left before the reset stay incomplete.

Thumbnails lost without an entry are therefore the growth of
``THUMBNAILS_DROPPED`` less the dropped entries that you received. Note that
a dropped entry that was made but lost in a memory reset is in the count too.

While ``STREAM_CONTROL`` bit 0 or bit 1 is clear, the thumbnail groups that
were asked for earlier are held, and they are sent once both bits are set.
A window that waited too long by then is dropped with an entry of reason 1
or 2. Records read with bit 0 clear are thrown away and ask for no
thumbnail, so the stream never loses a thumbnail silently while it is off.

Register map
------------

Registers are 32 bits wide at byte addresses. A read of a reserved bit
returns 0. Each register lives in the clock domain given, and an access to a
domain that is in reset completes with status 1 and no effect. An access to
an address that is not listed completes with status 2.

Global registers (base 0x0000_0000, memory domain)

=======  ====================  ====  ===========  ==================================================
Offset   Name                  Acc   Reset        Function
=======  ====================  ====  ===========  ==================================================
0x000    ID                    RO    0x4647_5231  Design identifier
0x004    VERSION               RO    0x0001_0000  Major 31:16, minor 15:0
0x008    SESSION               RO    1            Current session number
0x00C    DOMAIN_RESET          RW    0            Bit set holds a domain in reset: 0 link_left,
                                                  1 link_right, 2 pixel, 3 label. Bit 5 resets
                                                  phy_rx once, as below
0x010    DOMAIN_STATUS         RO    --           3:0 PLL LL, LR, UL, UR locked. 13:8 domain in
                                                  reset, in DOMAIN_RESET order, 4 memory
0x014    LINE_NOW              RO    0            Line being received (pixel domain copy)
0x018    RECORDS_SENT          RO    0
0x01C    RECORDS_DROPPED       RO    0            Records dropped, late or at the record FIFO
0x020    STREAM_SEQUENCE       RO    0            Next stream datagram number
0x024    THUMBNAILS_DROPPED    RO    0            Thumbnails asked for that will not arrive
                                                  whole, as in Lost thumbnails. Cleared only
                                                  at configuration, never by a reset
0x030    MAC_HIGH              RW    0x0000_0250  MAC address bits 47:32
0x034    MAC_LOW               RW    0xC2A4_4701  MAC address bits 31:0
0x038    DEVICE_IP             RW    0xC0A8_0164  192.168.1.100
0x03C    HOST_IP               RW    0xC0A8_0101  Stream destination
0x040    HOST_PORT             RW    0x0000_4648  Stream destination port
0x044    STREAM_CONTROL        RW    1            0 stream enable, 1 thumbnails enable.
                                                  With bit 0 clear, records are taken and
                                                  discarded. With either bit clear, records
                                                  ask for no thumbnail, and thumbnail groups
                                                  are held and sent once both are set
=======  ====================  ====  ===========  ==================================================

Every control request reaches the device through the phy_rx domain, so bit 5
of ``DOMAIN_RESET`` does not hold that domain. Writing 1 to it resets phy_rx
once. The bit reads 1 until 16 memory clocks after ``DOMAIN_STATUS`` bit 13
first shows phy_rx in reset, then it clears itself and the domain leaves
reset through its own synchroniser. Writing 0 to bit 5 has no effect.
Datagrams that arrive meanwhile are lost, the RESPONSE to the request that
set the bit is still sent, and S advances, so the host opens a new session.

Head registers (base 0x0001_0000 + 0x1000 h, head h = 0 to 3)

=======  ====================  ====  ===========  ======  ==========================================
Offset   Name                  Acc   Reset        Domain  Function
=======  ====================  ====  ===========  ======  ==========================================
0x000    LINK_STATUS           RO    0            link    0 locked, 1 training, 2 lost,
                                                          10:8 clock lane slip, 31:16 word errors
0x004    LINK_RETRAINS         RO    0            link    Completed trainings
0x008    LANE_DELAY            RO    0            link    Four 7-bit DELAYF taps, lane n at 8n
0x00C    MISSED_LINES          RO    0            pixel   Lines substituted by a blank line
0x010    SEAM_GAIN             RW    0x4000       pixel   Q4.14 gain, used from the next line
0x014    DARK_THRESHOLD        RW    200          pixel   12 bits
0x018    BRIGHT_THRESHOLD      RW    200          pixel   12 bits
0x01C    BACKGROUND_RATES      RW    0x0B05       pixel   3:0 normal rate, 11:8 defect rate
0x020    DETECT_CONTROL        RW    0            pixel   Bit 0 written as 1 reloads the background
                                                          from the next line (self-clearing)
0x024    OVERFLOW_LINES        RO    0            pixel   Lines that hit the run limit
0x028    HEAD_STATUS           RO    0            pixel   Status byte of the last header
0x030    COEF_ADDRESS          RW    0            pixel   Pixel index 0 to 4,095, auto-increments
                                                          after each COEF_DATA_HIGH write and
                                                          wraps from 4,095 to 0
0x034    COEF_DATA_LOW         RW    0            pixel   Coefficient bits 31:0
0x038    COEF_DATA_HIGH        RW    0            pixel   Coefficient bits 35:32, the write stores
                                                          the whole coefficient
0x040    PEAK_LABELS           RO    0            label   Most labels in use at once
0x044    WORST_LINE_CYCLES     RO    0            label   Most label cycles for one line
0x048    SLOT_OVERFLOWS        RO    0            label   Fragments that found no seam slot
=======  ====================  ====  ===========  ======  ==========================================

The coefficient RAM is loaded with the unity coefficient ``36'h000400000``
(offset 0, gain 65,536) at configuration, and a domain reset leaves it as it
is.

Seam registers (base 0x0002_0000 + 0x100 c, seam c = 0 to 2, pixel domain)

=======  ====================  ====  ==========  ==================================================
Offset   Name                  Acc   Reset       Function
=======  ====================  ====  ==========  ==================================================
0x000    SEAM_CONTROL          RW    3           0 automatic offset, 1 automatic gain
0x004    WINDOW_LINES          RW    256         Lines per correlation window, 16 to 4,096
0x008    MIN_ENERGY            RW    0x100       Peak must reach MIN_ENERGY x 65,536
0x00C    MARGIN_SHIFT          RW    3           Peak must exceed the runner-up by peak >> MARGIN_SHIFT
0x010    GAIN_STEP             RW    16          Seam gain step, Q4.14
0x014    GAIN_TOLERANCE_SHIFT  RW    9           Sums must differ by more than sum >> shift
0x018    OFFSET_TARGET         RW    0           Signed 6 bits (-16 is 0x30), from the host or
                                                 the correlator
0x01C    OFFSET_APPLIED        RO    0           Signed 6 bits
0x020    LAST_PEAK             RO    0           7:0 peak shift (signed), 8 accepted
0x024    WINDOWS_ACCEPTED      RO    0
0x028    WINDOWS_HELD          RO    0
=======  ====================  ====  ==========  ==================================================

OFFSET_TARGET and OFFSET_APPLIED take their reset value of 0 at
configuration only. A pixel domain reset leaves both as they are, so the seams
do not move when you reset the pixel domain, and a target written before the
reset is still approached one column a line after it.

Other pixel domain registers (base 0x0002_1000)

=======  ====================  ====  ==========  ==================================================
Offset   Name                  Acc   Reset       Function
=======  ====================  ====  ==========  ==================================================
0x000    REFERENCE_HEAD        RW    1           Head whose seam gain the correlators never change
0x004    LINE_DEADLINE         RW    256         Pixel clocks to wait for the other heads' headers
0x010    TRIGGER_CONTROL       RW    0           1:0 source (0 internal, 1 encoder, 2 trigger_in),
                                                 4 enable
0x014    TRIGGER_DIVIDER       RW    4           Encoder counts per line
0x018    TRIGGER_MIN_PERIOD    RW    3,300       Pixel clocks, closer triggers are suppressed
0x01C    INTERNAL_PERIOD       RW    3,333       Pixel clocks per line in internal mode
0x020    FILTER_LENGTH         RW    8           Pixel clocks an input must be stable
0x024    ENCODER_POSITION      RO    0           Signed 32-bit count, four per encoder period
0x028    TRIGGERS_SENT         RO    0
0x02C    TRIGGERS_SUPPRESSED   RO    0
0x030    STROBE_WIDTH          RW    100         Pixel clocks
=======  ====================  ====  ==========  ==================================================

Memory domain registers (base 0x0003_0000)

=======  ====================  ====  ==========  ==================================================
Offset   Name                  Acc   Reset       Function
=======  ====================  ====  ==========  ==================================================
0x000    THUMB_WIDTH           RW    64          Multiple of 8, 8 to 256
0x004    THUMB_HEIGHT          RW    64          1 to 256
0x008    SDRAM_STATUS          RO    0           0 initialised, 1 history writes running
0x00C    HISTORY_LINE          RO    0           Last line written to the ring
0x010    WRITE_OVERRUNS        RO    0           History words dropped for want of bandwidth
=======  ====================  ====  ==========  ==================================================

Board registers (base 0x0004_0000, memory domain)

=============  ====================  ====  ==========  ==============================================
Offset         Name                  Acc   Reset       Function
=============  ====================  ====  ==========  ==============================================
0x000 + 0x10h  SETUP_DATA            RW    --          Write: 7:0 byte queued for head h. Read: takes
                                                       the oldest byte received from head h, 7:0 the
                                                       byte, 8 set when a byte was taken
0x004 + 0x10h  SETUP_STATUS          RO    0x22        Setup link status of head h, see below
0x040          SETUP_DIVISOR         RW    67          7:0 memory clocks per sixteenth of a bit, less
                                                       one, for all four heads
0x080          FLASH_CONTROL         RW    0x0300      0 chip select asserted (``flash_cs_n`` low),
                                                       15:8 memory clocks per half period of the flash
                                                       clock, less one
0x084          FLASH_DATA            RW    0           Write: 7:0 byte to send, starts a transfer.
                                                       Read: 7:0 byte received by the last transfer,
                                                       8 busy, 9 write dropped
0x0C0          I2C_CONTROL           RW    311         9:0 memory clocks per quarter of an SCL period,
                                                       less one
0x0C4          I2C_COMMAND           RW    0           Write: 10:8 command, 7:0 byte to write. Read:
                                                       7:0 byte received by the last read, 8 busy,
                                                       9 no acknowledge to the last write, 10 command
                                                       dropped, 11 bus owned (from a start to a stop)
=============  ====================  ====  ==========  ==============================================

=====  ==================  =======================================================
Bit    SETUP_STATUS        Meaning
=====  ==================  =======================================================
0      transmit_full       The transmit FIFO holds 16 bytes
1      receive_empty       The receive FIFO is empty
2      framing_error       A byte arrived with a low stop bit and was dropped
3      overrun             A byte arrived while the receive FIFO was full and was
                           dropped
4      transmit_overflow   A byte was written while the transmit FIFO was full
                           and was dropped
5      transmit_idle       The transmit FIFO is empty and the line is idle
=====  ==================  =======================================================

Bits 2 to 4 of SETUP_STATUS, bit 9 of FLASH_DATA and bit 10 of I2C_COMMAND
are sticky. An event sets them, and the read that returns them clears them.
A repeated control request gets the kept response, so a flag is never lost
to a retry.

====  ============================================================================
Code  I2C command
====  ============================================================================
0     Release. Stops the command in progress and releases SCL and SDA
1     Start, or a repeated start when the bus is owned. Leaves SCL and SDA low
2     Stop. Leaves the bus released
3     Write bits 7:0, most significant bit first, and read the acknowledge
4     Read a byte and acknowledge it
5     Read a byte and send no acknowledge, for the last byte of a read
6, 7  No effect
====  ============================================================================

The divisors set the rates of the three interfaces. A setup UART bit lasts 16 (SETUP_DIVISOR + 1) memory clocks. The
flash clock runs in SPI mode 0, with a period of 2 (half period + 1) memory
clocks, which is 15.6 MHz by default. A flash command is a sequence of byte
transfers between a write of FLASH_CONTROL with bit 0 set and one with bit 0
clear. An SCL period lasts at least 4 (I2C_CONTROL + 1) memory clocks, which
is 100 kHz by default, and longer while a slave stretches the clock.
I2C_CONTROL must be at least 15, and 83 or more keeps the low time of fast
mode (400 kHz).

Meeting requests
----------------

Requests that meet on one register, one buffer or one memory have the
outcomes below. Where a row says that the order is free, a testbench must
accept either order.

============================================  =============================================================
Case                                          Outcome
============================================  =============================================================
Write and read of one address in one          The operations run one at a time in datagram order, and each
COMMAND, or in successive COMMANDs            completes before the next starts. A read returns the value of
                                              every earlier write. The thresholds and SEAM_GAIN read back the
                                              written value at once, although the datapath takes it only at
                                              the next line start. A correlator step made after the write
                                              changes what SEAM_GAIN reads. DETECT_CONTROL reads 0
Coefficient write during a line               The coefficient is stored between two pixel pairs. Pixels of
                                              that index read after the store use it. Which pixel of the
                                              current line first sees it is free
SEAM_GAIN or thresholds written in a line     Latched at the next line start, never mid-line
OFFSET_TARGET written by the host while the   The later write wins. The correlator writes only at a window
correlator updates it                         end, in the cycle after the window is evaluated
SEAM_GAIN written by the host while the       The later write wins, and a host write in the same clock as a
correlator steps it                           correlator step wins over the step
Register access to a domain in reset          Completes with status 1 and no effect, within 64 memory
                                              clocks. The bridge answers at most five memory clocks after it
                                              takes the access. An access that the domain's release meets
                                              within two memory clocks of the take may complete either way,
                                              and the domain takes it only after its release
Write that meets the start of a reset of its  Status 0 means that the write was done before the reset.
domain                                        Status 1 means that it may or may not have been done. Either
                                              way the domain's registers hold their reset values afterwards.
                                              Only the coefficient RAM, which a reset leaves as it is, can
                                              keep such a write, so you write the coefficient again after
                                              any status other than 0
Access that times out (status 3)              The outcome is unknown, and a write may have been done. You
                                              read the register back
Write to DOMAIN_RESET followed by accesses    The later accesses to that domain complete with status 1
to that domain in the same COMMAND
Domain reset during a COMMAND                 The COMMAND runs to its end and its RESPONSE carries the old
                                              session. The session advances before the next request is
                                              taken and the kept response is discarded, so a repeat of that
                                              COMMAND is refused with the new session. A memory domain reset
                                              drops a COMMAND that has not been answered
Register access in the first cycle after a    Completes with status 0. The bridge takes it at once and sends
domain reset ends                             it when its view of the domain's reset is current and the
                                              domain's side has armed. That is two memory clocks later than
                                              for a settled bridge after a memory reset, and two to five
                                              later after a reset of the register's own domain
Repeated or stale control request             As in the control datagram table
Two hosts sending at once                     Requests are served in arrival order. The last OPEN owns the
                                              session
Control datagram while both request slots     Dropped without an answer. The host sends it again on its
are full                                      time-out
ARP reply, control answer and stream          A frame is never interrupted. When the MAC is idle, an ARP
datagram ready at once                        reply goes first, a control answer second and a stream
                                              datagram last
Record and thumbnail group for one datagram   A datagram holds records or groups, never both. A record that
                                              reaches the head of the record FIFO stops the copy of groups,
                                              and the groups already copied stay in the staging ring and are
                                              sent later. A record waits for at most one datagram on the wire
Thumbnail read of a line being written        A thumbnail is cut only once its last line has been written,
                                              so the order of the two accesses never matters
History write and thumbnail read              The SDRAM serves one kind of access at a time. A read segment
                                              is taken only while the history writer has no backlog, and an
                                              urgent write waits at most for one read segment of up to 32
                                              words (38 memory clocks) and one refresh
Refresh due during writes or reads            The refresh goes out once all banks are precharged. A row is
                                              never open for longer than two refresh intervals
SETUP_DATA written while the transmit FIFO    The byte is dropped and SETUP_STATUS bit 4 is set. The bus never
is full                                       waits
Byte received while the receive FIFO is full  The byte is dropped and SETUP_STATUS bit 3 is set
SETUP_DATA read while the receive FIFO is     Returns bit 8 clear and takes nothing
empty
Sticky flag set in the clock of the read      The read returns the old value and the flag stays set for the
that clears it                                next read
SETUP_DIVISOR written during a byte           The new rate applies from the next tick, to every head, so bytes
                                              in flight are corrupted. Change it while every transmitter is
                                              idle and no head is sending
FLASH_DATA written while busy                 The byte is dropped and FLASH_DATA bit 9 is set. The bus never
                                              waits
FLASH_CONTROL written while busy              Takes effect at once. The transfer goes on, so a chip select
                                              released mid-byte cuts the flash command. Wait for busy to clear
I2C_COMMAND written while busy                The command is dropped and bit 10 is set, except a release, which
                                              stops the command in progress at once
Memory domain reset                           Both FIFOs of every head are emptied and every flag cleared. The
                                              serial-out pairs idle high, ``flash_cs_n`` goes high and SCL and
                                              SDA are released. A write or erase that the flash has started
                                              goes on inside the flash
============================================  =============================================================

Full FIFOs and buffers
~~~~~~~~~~~~~~~~~~~~~~

The thumbnail cutter and the record stream wait for room. Every other writer
drops data when its FIFO is full, and the table gives where the loss is
counted or marked.

============================  ===================================================================
FIFO or buffer                When it is full
============================  ===================================================================
Link FIFO (512 words)         The word is dropped and a loss marker is written ahead of the next
                              word, so the line aligner closes the broken line
Run staging RAM and line end  Runs, or the whole line, are dropped rather than stall the pixel
queue                         stream
Run FIFO (1,024 runs)         A run is dropped and its line is marked run overflow
                              (``OVERFLOW_LINES``). A line end waits for room, so the labeler
                              never loses line framing
History FIFO                  A word is written only with room for both halves. A dropped word
                              drops the rest of its line too, and the words are counted in
                              ``WRITE_OVERRUNS``
Record FIFO (512 entries)     The merger writes a record only while two entries are free. Other
                              records are dropped and counted on the next line-end entry, which
                              adds them to ``RECORDS_DROPPED`` and leaves a gap in the blob
                              numbers. The line end may take the last entry, so the FIFO can
                              reach its depth. A line end that finds it full is not written,
                              and its drops ride on the next line-end entry. No entry written is
                              lost
Datagram buffers (two)        The filling buffer waits for the other to be sent, and the records
                              behind it wait in the record FIFO, where late ones are dropped
Thumbnail request queue       The request gets a thumbnail-dropped entry with reason 3
(128 items)
Thumbnail staging ring (512   ``thumbnail_ready`` is low and the cutter holds its group. A window
words, 16 groups)             that the link cannot take within 256 lines of becoming due is
                              dropped with reason 2
Receive frame FIFO            The frame that loses a byte is marked bad and dropped. Its end
                              marker is written before the next frame, so two frames are never
                              joined
============================  ===================================================================
