History memory design
=====================

The history path turns the four corrected pixel streams into one stitched row
per line in the SDRAM ring and cuts thumbnails from that ring for the host. It
is built as ``memory_domain`` in ``rtl/memory`` and has three parts: the
stitcher and history writer (``history_packer`` and ``history_writer``), the
SDRAM controller (``sdram_controller``) and the thumbnail cutter
(``thumbnail_cutter``). The packers run in the pixel domain at 100 MHz, and
everything else runs in the memory domain at 125 MHz. The ring layout, the
row format and the thumbnail windows are those of the specification,
sections Stitcher and history and Thumbnails.

Stitcher
--------

Each head has its own packer. It takes the head's ``history`` stream a clock
late, when ``history_x_start``, ``history_seam_left`` and
``history_seam_right`` of the line are valid, and forms pairs of 8-bit pixels
(``y >> 4``) on even stitched columns. A head whose first pixel lies on an odd
column pairs the odd pixel of one word with the even pixel of the next, and
sends its last pixel in one more pair after the line. Each byte is marked
when its column lies in the head's owned span, ``seam_left`` to
``seam_right - 1``, so the overlap is trimmed at the seams. The pairs are
shifted into a 64-bit word, which is complete with every byte in its lane
when the pair for lanes 6 and 7 arrives. Words with at least one marked byte
go into the history FIFO with their byte marks. A word carries no address,
because the words of a head come in column order from the first word of its
span.

Every line of a head is framed by a line start, which carries the line number
and the span, and a line end, which carries the blank mark of the line's last
word. The history FIFO is an ``async_fifo`` of 512 entries of 36 bits per
head, and each word or mark is written as two halves, the low half first.
The FIFO is read through the block RAM output register, so a half that
arrives at an empty FIFO reaches the writer one memory clock later than it
would without the register.

==========  =============  ================================================================
Entry       Mask (8 bits)  Data (64 bits)
==========  =============  ================================================================
Word        Byte marks     Stitched bytes 8w to 8w + 7, byte k in bits 8k + 7 to 8k
Line start  0              63:62 = 01, 59:46 ``seam_right``, 45:32 ``seam_left``, 31:0 line
Line end    0              63:62 = 10, 31:16 words dropped, 0 blank
==========  =============  ================================================================

A half holds four mask bits and 32 data bits, ``{mask[3:0], data[31:0]}``
then ``{mask[7:4], data[63:32]}``. A word is written only when the FIFO has
room for both halves. When a word must be dropped, the rest of its line is
dropped too, because the following words would land one word early. The
dropped words are counted and the count rides in the next line end that is
written, so ``WRITE_OVERRUNS`` also counts the words dropped while the memory
domain was in reset, once it is out of reset.

After a reset of either domain the FIFO keeps its write side full for about
seven pixel clocks, until the pointers have crossed. A FIFO that reports
full at a level below 508 halves is taken as held off rather than short of
room, and a line start that finds it so waits for up to 12 pixel clocks,
with the words and line end of its line queued behind it. A line that starts
in the first pixel clock after a reset is therefore written whole. If the
FIFO is still held off after 12 clocks, or a second word of the line arrives
while the first still waits, the start and the whole line are dropped as
above. This happens during a memory domain reset, which holds the FIFO off
for as long as it lasts.

History writer
--------------

The writer pairs the halves of each head into words and holds up to two words
per head. It writes one line at a time, in step on all four heads. The first
line start that reaches the front of any head opens the line, once nothing of
the last line is waiting for the controller. Each head then takes its line
start, writes its words from the first word of its span on, one word into a
slot of its own, and stops at its line end. A head whose front shows a line
start of another line takes no part in the line, and its columns are left as
they were. The four slots are taken in turn into a two-word queue in front of
the controller.

When every head has ended the line and every slot is empty, the writer fills
the rest of the row. It first writes zeros over the owned columns of every
head whose line end is blank. This covers a head that delivered no line as
well as one that lost lock within the line, whose words were already written.
It then writes from column ``W`` (``seam_right`` of head 3) to byte 16,383:
zeros, with the metadata word at word 1,958. Partial words at both ends of a
range get byte masks. The offsets in the metadata are taken from the spans,
``o_0 = seam_left_1 - 3968`` and ``o_c = seam_left_(c+1) - seam_left_c - 3840``,
and a head that took no part in the line is marked blank.

The line is then complete. ``HISTORY_LINE`` takes its number, and the first
line of the ring is the first line written after a memory reset or after any
line that does not follow its predecessor.

SDRAM map
---------

The two devices share command, address and bank pins and act as one 64-bit
device of 4 banks, 4,096 rows and 512 columns. Byte k of a 64-bit word is on
``sdram_dq[8k+7:8k]`` and masked by ``sdram_dqm[k]``, so device A (DQ 31:0)
holds bytes 0 to 3 of every word and device B bytes 4 to 7.

============================  ==================================================
Item                          Mapping
============================  ==================================================
Line n                        Row ``n mod 4096`` of all four banks
Stitched byte x of the line   Bank ``x / 4096``, column ``(x mod 4096) / 8``,
                              byte lane ``x mod 8``
Word address w (11 bits)      Bank ``w[10:9]``, column ``w[8:0]``
============================  ==================================================

SDRAM controller
----------------

After reset the controller holds the bus idle with CKE high for
``POWER_UP_CLOCKS``, precharges all banks, gives eight auto refreshes and
loads the mode register with burst length 1, sequential bursts, CAS latency 3
and write bursts of the programmed length. ``SDRAM_STATUS`` bit 0 is then set.
Every access is one word, so a WRITE or READ can go out on every clock to any
open bank.

The controller serves one kind of access at a time, with every bank
precharged between them:

* Writes. The row of the writer's line is opened in banks 0 to 3 in turn,
  and a WRITE goes out on every clock that the writer has a word. The row is
  closed when a refresh is due and no word waits, when two refreshes are due,
  when a read waits and the writer has no word and no backlog, or when the
  writer moves to another row.
* Reads. One segment of a thumbnail row, 1 to 32 words in one row of one
  bank, is opened, read and precharged. A request is seen a clock after it
  is made.
* Refreshes. An auto refresh is owed every ``REFRESH_INTERVAL`` clocks
  (7.8 us), and owed refreshes go out whenever all banks are precharged.

Writes come first. A read is taken only while the writer has no backlog, and
writes become urgent when a head holds 64 words, while the writer fills the
end of a row, or when a word has waited 255 clocks. They stay urgent until
every head holds 8 words or fewer. The writer compares the levels of the
history FIFOs a clock before it sets or clears the urgency, so the urgency
follows a level two clocks after it crosses a limit. A read segment waits
while writes are urgent, and an urgent write waits at most for one read
segment (38 clocks at 32 words) and one refresh. A row is never open longer
than two refresh intervals, which keeps tRAS far below its maximum.

The timing figures are assumed for a -6 or -7 speed 256 Mbit part at
125 MHz and rounded up to whole clocks. They are parameters, which you set
from the data sheet of the chosen part.

==================  =======  ==========================================
Parameter           Default  Meaning
==================  =======  ==========================================
POWER_UP_CLOCKS     25,000   200 us power-up wait, testbenches shorten it
REFRESH_INTERVAL    975      Clocks per owed refresh (7.8 us)
INIT_REFRESHES      8        Auto refreshes before the mode register
T_RCD               3        Activate to READ or WRITE (20 ns, assumed)
T_RP                3        Precharge to the next command (20 ns, assumed)
T_RAS               6        Activate to precharge (42 ns, assumed)
T_RC                9        Activate to activate, one bank (63 ns, assumed)
T_RRD               2        Activate to activate, two banks (14 ns, assumed)
T_WR                2        Last write word to precharge (assumed)
T_RFC               9        Auto refresh to the next command (70 ns, assumed)
T_MRD               2        Mode register to the next command (assumed)
CAS_LATENCY         3        Assumed for the part at 125 MHz
READ_LATENCY        4        Launch of a READ to capture of its word
==================  =======  ==========================================

Commands, address, bank, byte masks, CKE and write data leave through
flip-flops marked ``syn_useioff``, which nextpnr packs into the I/O logic, and
read data is captured the same way. ``READ_LATENCY`` is CAS latency plus one,
the capture edge that the I/O timing budgets page sets with the SDRAM clock
phase. The tristate enable of ``sdram_dq`` comes from a fabric flip-flop,
because nextpnr places an inverter in front of the tristate input of an
inferred buffer and then cannot pack the enable. The bus is therefore driven
from the last activate of a write row, three clocks before the first WRITE,
until the precharge, and never while read data is due. While a write row is
open, the address, bank, byte mask and data registers follow the writer's
offer in every clock, and only the command depends on the handshake. In the
other states the address and bank registers are loaded in every clock with
those of the next command that the state can give, in IDLE the row and bank
of the access that would be taken. A decision then sets only the command
and the next state. The devices ignore address, bank, mask and data without
a command, so the pins may change between commands.

A read request is taken in IDLE on the controller's own waiting flag. The
cutter counts a taken segment a clock after the accept, and it withdraws a
request only in the three clocks after an accept, while the controller is
still reading. A request that has waited is therefore still offered when the
controller is back in IDLE.

Bandwidth
~~~~~~~~~

The table gives the bus time of the worst line at 30,000 lines per second,
with thumbnail reads at the 110 MB/s that the Ethernet link can carry. A
thumbnail row of 64 pixels is one segment of 8 words.

==================================  ==================================  =======
Item per line                       Derivation                          Clocks
==================================  ==================================  =======
Write words                         2,048 words, 3 seam words and the   2,052
                                    first tail word written twice
Opening and closing write rows      16 visits of 9 + 4 clocks           208
Refreshes                           5 x 9                               45
Refreshes that end a visit          5 x 13                              65
Thumbnail reads                     57.3 segments of 8 words, 8 + 6     802
Total                                                                   3,172
Available                                                               4,167
Margin                                                                  995 (24%)
==================================  ==================================  =======

The number of visits follows from the urgency rule. A visit that a backlog
starts drains every head to 8 words, and a head gathers 56 words again in no
less than 280 clocks at the pixel domain's full rate, while a word held back
by reads starts a visit after 255 clocks. With no reads waiting the controller
stays on the write row and has no visit cost. A head that loses lock within a
line adds the rewrite of its span, at most 510 words, to that line only.

Thumbnail cutter
----------------

Every record that the record stream takes from the record FIFO asks for a
thumbnail. The cutter watches the FIFO's read side, skips line end entries,
and numbers the records from 0 after a memory reset exactly as the record
stream does, so a thumbnail carries the blob number of its record, late
records included. It places the window as the specification says, with
``THUMB_WIDTH`` and ``THUMB_HEIGHT`` taken when the record arrives, and
writes it into a queue of 128 items in the third clock after the record is
taken. An item is 108 bits wide and is written in one clock, so the cutter
keeps up with a record in every clock, although the record stream takes one
at most every five. While ``thumbnails_enable`` is low, records ask for
nothing. The host interface sets it only while ``STREAM_CONTROL`` bits 0 and
1 are both set.

Windows may fill 112 items of the queue. A request that finds no room for its
window is dropped with reason 3, and so is every request that arrives while
such drops wait. Drops with consecutive blob numbers are gathered into one
run, which enters the queue as a single item once there is room for a window,
and every blob of the run gets its own dropped entry. A request whose blob
number does not follow the run (because the merger dropped records between
them, or thumbnails were off for a while) closes the run into one of the 16
items kept for runs and starts a new run. When all 128 items are in use, the
run cannot be closed. The request is then lost and only counted, and so is
every later one that does not follow the run, until an item is free. A run
therefore never spans a gap, and no entry names a blob that asked for no
thumbnail.

The window at the head of the queue is judged against the ring:

===============================================  =========================
Condition                                        Outcome
===============================================  =========================
Row y0 is older than the first line of the       Dropped, reason 1
ring, or within ``OVERWRITE_MARGIN`` (64) lines
of being overwritten
Last row not yet written                         Waits
Last row not written after ``ROW_WAIT_LINES``    Dropped, reason 1
(1,024) more lines
Waited more than ``LINK_WAIT_LINES`` (256)       Dropped, reason 2
lines since its last row was written and more
than 256 lines since its record arrived
Otherwise                                        Cut
===============================================  =========================

The cutter judges a window on the ring as it stood two clocks earlier. A
window whose judgement falls in the clock after a line is completed waits one
more clock, so that it is always judged with that line in the ring.

The margin keeps the rows of a window from being overwritten while it is cut.
The model drops a window only when its first row is already overwritten, so
the two differ only for windows between 4,032 and 4,095 lines old, which no
record produces. A window waits in the queue while the link is busy, and the
reason 2 drop gives up on one that the link could not take within 256 lines
of becoming due, which is the later of its last row and its record. Each
item carries the count of completed lines (16 bits) at the time it was
queued for that purpose. The window of a long blob is centred on the blob,
so its last row can be far older than its record, and it is cut as long as
its rows are in the ring.

The ``thumbnails_dropped`` count goes up by one a clock after each dropped
entry starts and after each request lost for want of an item. The cutter
also keeps the number of open requests, those taken and not yet settled. A
request is settled by its dropped entry, by its loss, or when the host
interface takes the last byte of the last group of its window. In the clock
after a reset starts, the open requests are added to the count, which has no
reset of its own. It therefore counts every request that will not leave the
cutter whole, since configuration.

A cut window is read row by row, in one segment per bank that the row
touches, into a read buffer of 512 words, as far ahead as the buffer allows.
Its entries are sent in groups. A group is a thumbnail header and the row
entries that follow it, at most 44, so it fits in one datagram. Rows are
packed back to back, ``THUMB_WIDTH`` bytes each, and the group is padded with
zeros to a whole entry, as the interface page describes. A group holds
``floor(1408 / THUMB_WIDTH)`` rows, and its header gives the first row of the
group within the thumbnail and the number of rows. A dropped entry is a group
of its own.

Thumbnail stream
~~~~~~~~~~~~~~~~

The cutter sends its entries to the record stream of the host interface as
bytes, byte 0 of an entry first, one byte per clock at most.

=================  =====  ==============================================================
Signal             Dir    Function
=================  =====  ==============================================================
thumbnail_valid    out    A byte is offered
thumbnail_data     out    The byte
thumbnail_last     out    Last byte of a group, which must go into one datagram
thumbnail_ready    in     The byte is taken in a clock with ``thumbnail_valid`` set
=================  =====  ==============================================================

A group is 32 to 1,440 bytes, always a whole number of entries. The record
stream places a group whole in one datagram, behind the records.

Registers and resets
--------------------

The memory domain registers are held by the host interface, which takes
these values from ``memory_domain``:

==================  ======================================================================
Register            Source
==================  ======================================================================
SDRAM_STATUS        Bit 0 once the initialisation is done, bit 1 while a history line has
                    been completed within the last 2^20 memory clocks (8.4 ms)
HISTORY_LINE        Number of the last completed line
WRITE_OVERRUNS      Sum of the words dropped in the packers
THUMBNAILS_DROPPED  ``thumbnails_dropped`` output, plus the thumbnails that the host
                    interface held at each memory reset
==================  ======================================================================

A memory domain reset empties the history FIFOs, the queue and the read
buffer, restarts the SDRAM initialisation and the blob numbering, and
forgets the ring, so windows of lines from before the reset are dropped with
reason 1. The requests that were open are counted in ``thumbnails_dropped``. The packers drop their words while the memory domain is in reset. A
pixel domain reset empties the history FIFOs too. The line whose words were
lost is completed with what was written, and the line numbers then start
again from 0, which starts a new ring.

Ports
-----

==========================  ===  ====================  ====================================================
Port                        Dir  Width                 Function
==========================  ===  ====================  ====================================================
pixel_clock, pixel_reset    in   1                     Pixel domain clock and synchronous reset
history[h]                  in   ``pixel_word_t``      Corrected stream of head h
history_x_start[h]          in   14                    X_h of the line, valid from the clock after start
history_seam_left[h]        in   14                    First owned column of the line
history_seam_right[h]       in   14                    First column owned by the next head (W for head 3)
clock, reset                in   1                     Memory clock and synchronous reset
record_taken                in   1                     The record stream takes the record FIFO's head entry
record                      in   ``record_entry_t``    Record FIFO head entry
thumb_width                 in   9                     ``THUMB_WIDTH``
thumb_height                in   9                     ``THUMB_HEIGHT``
thumbnails_enable           in   1                     Records ask for thumbnails
sdram_status                out  2                     ``SDRAM_STATUS``
history_line                out  32                    ``HISTORY_LINE``
write_overruns              out  32                    ``WRITE_OVERRUNS``
thumbnails_dropped          out  32                    Requests lost in the cutter
thumbnail_*                 --   --                    Thumbnail stream above
sdram_*                     --   --                    SDRAM pins of the interface page
==========================  ===  ====================  ====================================================

The parameters of ``memory_domain`` are ``POWER_UP_CLOCKS`` and
``READ_LATENCY`` of the controller.

Inside the domain the writer and the cutter reach the controller through two
ports. A write is taken in a clock with ``write_valid`` and ``write_ready``.
``write_row`` changes only while no write is offered, and stays so for two
clocks after it changes, because the controller compares it with the open row
through a register. A read segment is taken in a clock with ``read_valid``
and ``read_ready``, and its words come back in order with
``read_data_valid``, which must always be accepted. The cutter keeps
``read_valid`` up with the same segment for one clock after it is taken,
which the controller ignores.

==================  ====  ======  =====================================================
Port                From  Width   Function
==================  ====  ======  =====================================================
write_valid         W     1       A write is offered
write_ready         C     1       The write is taken
write_row           W     12      Row, the line number modulo 4,096
write_address       W     11      Word address in the row (bank and column)
write_data          W     64      Word
write_mask          W     8       Byte k is written when bit k is set
write_urgent        W     1       The writer has a backlog, reads wait
read_valid          T     1       A segment is asked for
read_ready          C     1       The segment is taken
read_row            T     12      Row
read_bank           T     2       Bank
read_column         T     9       First column
read_count          T     6       Words, 1 to 32, within the row
read_data_valid     C     1       A word of a segment
read_data           C     64      The word
==================  ====  ======  =====================================================

Register stages
---------------

The memory clock is closed out of context at 167 MHz, a third above its
125 MHz, so that the domain keeps a margin once it is placed with the rest
of the design. Decisions that drive many flip-flops are therefore formed
from registers that hold their parts a clock ahead. None of these registers
changes the timing at the ports of the domain, except on the SDRAM address
and bank pins between commands, as the controller section says. Between the
units, only the cutter's read request changes, because it stays up for a
clock after it is taken.

==========================  ==========  ==================================================
Register                    Unit        Contents
==========================  ==========  ==================================================
Paired kind flags           Writer      Data, line start, line end of a word, decoded as
                                        its high half arrives
Front kind flags            Writer      The same flags of each head's front word, with both
                                        outcomes of the consume decision formed ahead
``line_match``              Writer      The front word's line equals the line, a clock
                                        after a start is seen
Head state flags            Writer      Waiting, active and done as three flags
``front_line``              Writer      Line of each front word, and the first head with a
                                        start, selected when a line opens
Fill range registers        Writer      First and last masks and the last word of every
                                        range, from the spans, and the used steps shifted
                                        along with the step
``fill_complete``           Writer      Set as the step moves past the tail
``entry_rest``              Cutter      Bytes 1 to 20 of the entry being sent, loaded as
                                        byte 0 leaves and shifted a byte at a time
``row_lane``                Cutter      One-hot byte lane of a row byte, zero outside the
                                        rows
``last_byte``               Cutter      Last byte of a window and of its group, set a byte
                                        ahead
``buffer_empty``            Cutter      Read buffer empty, formed with the pointer after
                                        the read pointer
``read_taken``              Cutter      A segment was taken in the last clock
``issue_left``              Cutter      Rows of the window still to be asked for
``edge_limit``              Cutter      Centre at which a window's corner reaches the right
                                        limit, so the clamp compares beside the subtraction
``power_done``              Controller  Last clock of the power-up wait
==========================  ==========  ==================================================

Several wide compares and decisions (the line compare of a waiting start,
the consume decision, the byte steps and window decision of the cutter and
the fetch compare of the history FIFO) are built from small functions that
carry the ``keep`` attribute. Yosys then cannot merge them into chains of LUTs that are longer
than the function needs.

Memories
--------

==============================  =========================  ===========  ===
Memory                          Words x bits               Cell         EBR
==============================  =========================  ===========  ===
History FIFO, per head          512 x 36 (256 words)       DP16KD       4
Thumbnail queue                 128 x 108                  DP16KD       3
Thumbnail read buffer           512 x 64                   DP16KD       2
Writer slots and queues         flip-flops                 --           0
Total                                                                   9
==============================  =========================  ===========  ===

Every block RAM of the domain is read through its output register
(``ram_sdp_registered``). Without the register a DP16KD word appears about
5 ns after the clock, which leaves too little of the memory clock period for
the logic behind it. In the thumbnail queue and read buffer the register
takes the place of the fabric register that used to follow the RAM, so their
timing is unchanged. No RAM of the domain reads a word in the clock that
writes it, so no collision logic is built.

The history FIFO holds 256 words, half of a head's line. Its fill stays far
below that, because the writer takes a head back to 8 words once it holds 64,
and a head gathers at most 0.2 words a memory clock while the writer waits for
a read segment, a refresh and the reopening of its row.

Model of the SDRAM
------------------

``tests/models/sdram_model.sv`` is a behavioural model of one x32 device for
testbenches. It keeps four banks of 4,096 rows of 512 columns, takes the
commands on the rising clock edge, and models CAS latency 2 or 3, burst
lengths 1 to 8 and full page, single-word writes, byte masks with a read
latency of two clocks, and the read data hold (tOH) and access time (tAC) at
the pins. It reports with ``$error`` every command before the
power-up wait, any access to a closed bank, an activate of an open bank, a
violation of tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC and tMRD, a refresh with a
bank open, a mode register load before the initial refreshes, and a gap
between refreshes longer than eight intervals. Auto precharge and interleaved
bursts are reported as not modelled. The functions ``peek`` and ``poke``
give testbenches the array.
