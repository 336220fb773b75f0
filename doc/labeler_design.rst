Labeler and merger design
=========================

The label domain runs at 75 MHz and holds four blob labelers, one per head,
and the blob merger. Each labeler reads its head's run FIFO, joins the runs of
a line to those of the line before, and keeps the sums of every open
fragment. At the end of each line it reports seam-edge runs, unions of seam
fragments, flushes, closes and interior records to the merger as fragment
events. The merger waits until all four labelers have delivered the line,
unites the seam fragments that touch across a seam and writes the finished
records and a line-end entry into the record FIFO. The rules that the records
follow are those of the specification, sections Blob labeler and Blob merger.
This page describes how the hardware carries them out and where it had to make
a choice.

Ports
-----

The wrapper is ``label_domain`` in ``rtl/label``. Every port is in the label
clock, and ``reset`` is synchronous and active high.

=================  =====  =========================  =============================================
Port               Dir    Width                      Function
=================  =====  =========================  =============================================
clock              in     1                          Label clock
reset              in     1                          Domain reset, already synchronised
run_data           in     4 x 78                     Head word of each run FIFO, in the entry
                                                     format of the interface page
run_valid          in     4                          Head word is valid
run_read           out    4                          Pops the head word
record_write       out    1                          Writes record_data into the record FIFO
record_data        out    ``record_entry_t``         Record, or line-end entry with ``line_end``
                                                     set
record_full        in     1                          Record FIFO has fewer than two free entries
request            in     ``register_request_t``     Register request, valid for one clock
response           out    ``register_response_t``    One response per request, one clock later
merged_line        out    32                         Newest line the merger has finished
merged_valid       out    1                          At least one line has been finished
=================  =====  =========================  =============================================

The run FIFO word is taken when ``run_valid`` and ``run_read`` are both high,
so the ports fit the read side of ``async_fifo``. A labeler asks for a word
only while its two-word input queue has room and it is out of reset, and it
never drops a run. A record has ``line`` set to its close line, and the
line-end entry of line n has ``line`` set to n. The blob number of a record
is left at 0.

Record FIFO
~~~~~~~~~~~

The merger never waits for the record FIFO, so the host side can never stall
the labelers. ``record_full`` must be asserted whenever the FIFO has fewer
than two free entries (in ``async_fifo`` terms, ``write_full`` or
``write_level`` at or above the depth minus one). A record is written only
while ``record_full`` is low. A record that meets a high ``record_full`` is
dropped and counted. The line-end entry is written whatever ``record_full``
says, into the entry that the records leave free, and it carries the number
of records dropped since the line-end entry before it.

=================  =========================================================
Line-end field     Content
=================  =========================================================
``line_end``       1
``line``           Line number n
``record.blob``    Records of line n dropped at the record FIFO, saturating
                   at 65,535
Other bits         Zero
=================  =========================================================

The host interface adds the drop count to ``records_dropped``. A line-end
entry can only be lost if the reader takes no entry for a whole line while
the FIFO is short of room. Nothing is written while ``reset`` is high.

Labeler
-------

A labeler works on one line at a time in two parts: the sweep, which takes the
runs as they arrive, and the end of line, which starts when the end-of-line
entry has passed the sweep.

Sweep
~~~~~

The matcher keeps the previous line's runs in the run buffer, dark runs upward
from address 0 and bright runs downward from address 511 of the line's bank,
so each polarity has its own pointer. Runs of one polarity never touch each
other, so a two-pointer step per polarity finds every connected pair: the
previous run is skipped when it ends more than one column before the current
run starts, the current run is finished when the previous run starts more
than one column after it ends, and otherwise the pair touches and the one
that ends first moves on. Each step produces at most one token, which names
the touched previous run's label and says whether the current run ends with
it. A line of n runs against m previous runs takes at most n + m matcher
steps and at most n + m tokens.

A token carries the 4-bit slot of its run rather than the run word, and the
start and end of the previous run that it touches. The matcher writes every
run FIFO word into a 16-entry LUT RAM as it takes it, and R reads the word by
slot while it holds the token. At most eight runs sit between the matcher's
input queue and R (two input words, two queued tokens, one in I and three in
Q), and C reads nothing of the word, so a slot is never written again while a
token still names it. R passes the run's columns and sums on to C in the
operation word, with the touched run's columns.

The resolver takes one token a clock through six stages.

=======  =============================================================================
Stage    Work
=======  =============================================================================
I        Reads the label table entry of the touched label
Q        Three-entry queue. Each entry is patched with the label table write of every
         clock, and each entry is compared with the current root and the label in R
R        Resolves the label to its root and decides: load, union, new fragment or
         nothing. Keeps the current root (label, accumulator, seam and refused bits)
         and reads the run word by slot
X        Reads the accumulator of the root that is loaded or absorbed, or the run sums
         of a root of one line
M        Registers the accumulator word, or forms the word of a root of one line
C        Adds the word or the run into the accumulator of the current root, and lists
         the root for the end of line
=======  =============================================================================

The current root lives in registers in R and its accumulator in a register in
C, and both are written back only when another root takes their place. Runs
of one fragment therefore cost no table access, and a union costs one
accumulator read. When a seam fragment meets an interior one the seam fragment
survives. When two seam fragments meet, the current one survives and a UNION
event is queued for the end of line.

A run is added to the accumulator by its first token, which loads a root,
starts a new fragment or touches the current root, and never unites two roots.
C therefore adds two words at most, the accumulator and either the run or the
word of the united root. The token that finishes the run lists the root for
the end of line and checks it for the cut.

An accumulator that is written back reaches the table three clocks after the
decision that evicts it, and a load or union reads the accumulator table in
the clock after its own decision. A touching token whose root was evicted by
one of the two decisions just before it therefore waits in R for two clocks
or one, so that its read comes after the write, and M forwards nothing. Q
marks each word whose label is the root that the decision of the clock
evicts, in the same way as it settles the match bits. A token waits only when
its run touches a fragment that the line left one or two tokens before.

Label table writes are made one clock after R decides them. An entry that
waits in I or Q is patched with the write of each clock. Whether that write
names a queue word is settled a clock earlier, because the write can only name
the current root or the label in R, and Q compares every word with both
anyway. R does not compare labels at all. Q compares the label and parent of
each of its words with the current root and with the label in R, and when a
token enters R its match bits are combined with the decision that R takes in
the same clock (root changed, root absorbed, other root absorbed, root written
back). R therefore receives one bit that says whether the token's label or its
parent is the current root. A token that names the root written back in the
clock in which it enters R takes that root's word from the root registers,
because its table word may still lack the refused bit or the accumulator of a
promotion. A label that is not a root and whose parent is not the current root
is followed through the table, four clocks per step, because the table word is
registered before it is compared. No table write can be in flight during a
step, since R decides nothing while it follows a label. The current root is
kept from run to run, so this costs a few steps a line.

Side effects of R (run buffer and run sums write, first and last runs,
absorbed and seam label queues, free accumulators) and the list writes of C
are made one clock later from registers. New labels and accumulators come
from two spare registers each, filled from a fresh counter after reset and
from the free lists once the counters have run out.

End of line
~~~~~~~~~~~

When the end-of-line entry reaches R, the pipeline drains, the current root
and its accumulator are written back, and the following steps run in order.

1. Seam edges. The seam positions of the line arrive only in its end-of-line
   entry, so the runs are classified here. The first and last 16 runs of the
   line are kept in LUT RAM. Left-edge runs are a prefix of the line and
   right-edge runs a suffix, so one pass over these runs in column order
   finds them all. For each edge run the root of its stored label is found,
   a root that is neither a seam fragment nor refused takes a seam slot
   (NEW_SEAM) or is marked refused when all 64 slots are held, and EDGE_RUN
   events are sent for seam roots.
2. The queued UNION events are sent.
3. Close walk over the roots listed on the line before. A root that has no
   run on this line closes: a seam root sends CLOSE, an interior root sends
   RECORD unless its area is zero. The run limit mark of the line before is
   applied here to every root that spans that line. An interior root that
   has a run on this line and whose first line is n - 4095 is cut: it sends
   a clipped RECORD and goes on empty.
4. Flush walk over the seam roots that took runs on this line. Each sends
   FLUSH with the line's run limit mark and is emptied.
5. LINE_END is sent.

The walks are pipelined at one root a clock, with every block RAM output
registered before it addresses the next table. C is idle in the walks and
forms the word that a walk writes back. A root that goes on keeps its word
and gets the run limit mark, and a flush empties the sums and keeps the
first line, polarity and seen bit. The cut is judged on the registered word
in C, and a cut word is emptied in the same way by a clear of the register
that takes it, so the compare stays off the adders. Events leave through a
single output register, which takes a new event only once the merger has
taken the one before. A walk that emits an event for every root therefore
runs at one root every two clocks, and those waits are not counted in
``WORST_LINE_CYCLES``. Each list holds a root at most
once, because a root is listed by the first run that reaches it on a line,
which the accumulator's seen bit (the parity of the last line with a run)
tells.

Tables
~~~~~~

First lines are kept as the labeler's own line index modulo 4,096, which is
enough because interior fragments are cut at 4,096 lines and seam fragments
are emptied every line. Last lines follow from the walk that reports them, so
an event carries the line number once and the first line as an age counted
back from it. Only roots that span two lines need accumulators, as the section
Accumulators for fragments of two lines explains, so 512 accumulators serve
the 2,048 labels. The previous line's runs are stored with columns counted
from the lowest column that the head can own with every offset at -16 (0,
3,952, 7,776 and 11,600), which fits 12 bits.

=========================  ================  ============  =============================
Table                      Words x bits      Storage       Use
=========================  ================  ============  =============================
Run buffer                 1,024 x 35        2 EBR         Runs of this and the last line
Run sums                   1,024 x 49        3 EBR         Polarity and sums of those runs
Label table                2,048 x 14        2 EBR         Root flag, seam, refused, link
Accumulators               512 x 139         4 EBR         Area, box, first line, sums
Root lists                 1,024 x 11        1 EBR         Roots of this and the last line
Free labels                2,048 x 11        2 EBR         Returned labels
Free accumulators          512 x 9           1 EBR         Returned accumulators
Absorbed labels            1,024 x 14        1 EBR         Waiting two lines
Seam labels                64 x 14           LUT RAM       Waiting three lines
Seam unions                64 x 22           LUT RAM       UNION events of the line
Flush list                 64 x 11           LUT RAM       Seam roots of the line
First and last runs        2 x 16 x 40       LUT RAM       Seam-edge classification
Run words                  16 x 77           LUT RAM       Runs between matcher and R
=========================  ================  ============  =============================

One labeler uses 16 EBR.

Every block RAM of the label domain is a ``label_ram``. A read of the address
that is written in the same clock returns an unknown word, as DP16KD does
across its two ports, so synthesis builds no bypass around the RAM. The design
never uses such a word. The label table word that I receives is patched with
the write of the clock in which it was read, and R holds a token whose
accumulator was evicted in the two clocks before it until the write has been
made. The run buffer, the run sums and the root lists are read in one bank and
written in the other during the sweep and are not written in the walks, the
walks read and write different roots, and the FIFO heads are fetched only from
written entries. In the merger every table is read and written in different
states, and the map and held-event words read in the clock of a write are
never used. If you add a user, you must keep to one of these rules or patch
the word yourself.

Label recycling
~~~~~~~~~~~~~~~

An interior label that closes is free at once, because only the runs of the
line before named it and the close walk was their last use. An interior label
absorbed on line n is queued with its line and freed once line n + 2 has
started, when no stored run can name it. A seam label that closes or is
absorbed on line n is freed, and its slot returned, once line n + 3 has
started. A labeler starts line n + 3 only after the merger has finished line
n + 1, so the merger has forgotten the label by then. The queues are emptied
one label every other clock outside the walks.

The seam-label queue holds 64 labels, because a seam label keeps its slot
until it leaves the queue. The union queue holds 64 unions, and one line
makes at most 63, since every seam union absorbs one of at most 64 seam
fragments. Neither queue can fill, so the resolver waits only for room in the
absorbed-label queue. The free lists hold every label and accumulator, and the
absorbed labels are written only while there is room, so none of these five
queues checks a write against a full queue.

Worst line
~~~~~~~~~~

A line of N runs against M runs of the line before, whose roots number R,
takes about N + M clocks for the sweep, R clocks for the close walk, the
flush walk, the seam-edge pass and about 60 clocks of pipeline fill and
drain. For N = M = R = 512 this is 1,024 + 512 + 60, about 1,600 clocks of the
2,500 of a line at 30,000 lines a second. The WORST_LINE_CYCLES register
counts the clocks from the first entry of a line to its LINE_END, leaving out
clocks in which the labeler waits for runs or for the merger.

The unit testbench (``bash tests/units/label/run.sh``) runs two worst lines
on all four heads, with the records matched to the model. The figures below
are from that run at commit 441fd80.

==================================================  =================  ==========  ======
Case                                                WORST_LINE_CYCLES  Line ends   Budget
                                                                       apart
==================================================  =================  ==========  ======
512 runs, each bridging two of 512 isolated runs    1,588              1,590       2,500
above (``worst_line_unions``)
512 isolated runs under 512 isolated runs that all  1,585              2,405       2,500
close (``worst_line_closes``)
==================================================  =================  ==========  ======

The first case makes 511 unions from 1,023 touches on each head, the second
closes 512 fragments and sends 512 records on each head. Line ends apart is
the spacing of the merger's line ends when the lines are fed as fast as they
are read. The merger passes at most one record a clock, so the 2,048 records
of the closes case and its scan keep it busy for about 2,410 clocks.

Line lag
~~~~~~~~

A labeler may start line n + 3 only once the merger has finished line n + 1,
so it runs at most two lines ahead of the merger. While it waits, its runs
collect in the run FIFO, which holds 1,024 runs, two worst lines. The merger
finishes a line in a few hundred clocks unless the line closes many blobs,
so the wait lasts a fraction of a line and never fills the FIFO while the
lines of the heads carry their usual load.

Entries after a reset
~~~~~~~~~~~~~~~~~~~~~

The run encoder keeps R, the line after the last line that it ended, through
its reset, and its reset loads a flush entry that carries R ahead of anything
else in its output. The entry waits for room like any line end. The labeler
therefore never needs to know how many clocks the pixel side's reset takes to
reach the encoder or the FIFO: the flush entry is ordered with the runs, and
everything that the labeler reads after it belongs to the new numbering. The
run FIFO shows full for five write clocks after its write side's reset, until
its read side has seen the reset and cleared its pointer, so the flush entry
cannot be lost to the FIFO's own reset.

After a label domain reset the encoders drop every line that met it and write
a line-number entry ahead of the first line that they keep. They see the label
reset through one synchronizer in the pixel domain that all four share, not
through their own run FIFOs, so all four keep the same first line.

The labeler reads its run FIFO through an entry sequencer in front of the
matcher. The sequencer keeps the labeler's line number: the line after the
last end-of-line entry that it passed, or the line of a line-number entry,
which it takes from the FIFO without passing it on. Runs and end-of-line
entries pass unchanged, except for two bits that the sequencer sets in the
end-of-line word and the labeler takes with the line:

=========  ================  ==================================================
Bit        Name              Meaning
=========  ================  ==================================================
13         ``flush``         A line that a flush entry ends
12         ``flush_line``    The flush line R + 1
11         ``numbered``      The first line after a line-number entry
=========  ================  ==================================================

On a flush entry the sequencer holds the entry at the FIFO's head and passes
one end-of-line word for each line from the labeler's line number to R + 1,
with ``flush`` set and line R + 1 marked ``flush_line``. A labeler without a
line number starts at R + 1 less the entry's ``unnumbered`` count. Only the
word of the flush line removes the entry from the FIFO. The sequencer then
sets the line number to 0. The matcher sees ordinary line ends, so the runs
of line n(h) that it already holds are ended with the first word, and every
further line has no runs.

For a line with ``flush`` set, the labeler keeps the seam positions of the line
before, when it has any, in place of those of the word. Every FLUSH, CLOSE and
RECORD event of such a line carries ``reset_cut``, and the LINE_END of the
flush line does too. For a line with ``numbered`` set, the labeler keeps the
line's index and marks every FLUSH, CLOSE and RECORD of a root whose first
line is that index with ``reset_cut``, for the 4,095 lines that follow. A root
with a run on the numbered line has that first line, and one made later
cannot, so the mark reaches exactly the fragments that can have begun before
the reset.

Nothing is shared between the labelers. Each ends its own lines, and every
labeler ends the same lines because the four flush entries carry the same R
and the four sequencers the same line numbers. The flush lines count as lines
for the line lag, so a labeler may wait for the merger between them. A line
without runs costs the drain, the seam-edge pass and the close walk of the
roots listed on the line before, at one root a clock and one event every two
clocks. The merger's scan then sets the pace, and empty flush lines end about
290 clocks apart (``flush_lost_lines`` of the label unit testbench).

Accumulators for fragments of two lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A root gets an accumulator only once its fragment spans two lines. A fragment
that starts on line n is a single run, because a run that touches nothing on
line n - 1 cannot be joined to another run of line n until line n + 1. Its
area, x_min, x_max and first line follow from that run's start, end and line,
and its polarity and sums (24 bits each) are kept in the run sums, written at
the run's slot whenever the run buffer is written. The run buffer word stays
as it is (start, end, label). The bound frees 8 EBR a labeler against an
accumulator for every root, and the labeler sends the same events and
records.

The top bit of a root's link marks a root of one line, and bits 9 to 0 then
hold the run slot (bank and slot) of its run. Otherwise bits 8 to 0 hold the
accumulator index. A root of one line is never a parent, because the decision
that absorbs a root into a root of one line gives the survivor an accumulator
first, as below. When a token touches a root of one line, the columns that
the token carries are those of the root's only run.

=========================================  ==============================================
Decision on a root of one line P           Action
=========================================  ==============================================
Load (first touch of a run)                P is promoted: it takes a spare accumulator,
                                           and X reads the run sums at P's slot in
                                           place of an accumulator. M forms P's word
                                           from the token's columns and the run sums.
                                           P is dirty, so its eviction writes the new
                                           root word
Union, current root K survives             X reads P's run sums, and C adds P's word
                                           into K. No accumulator is freed
Union, P survives (P is a seam root, K     P takes K's accumulator index, which is then
interior)                                  not freed. P's own sums are empty, because a
                                           seam root of one line was flushed on its line
New fragment                               The new root is of one line. Its eviction
                                           writes the label table only
=========================================  ==============================================

The word of a root of one line has area ``end - start + 1``, x_min ``start``
and x_max ``end`` (plus the head's column base), first line n - 1 for a run
of the line before and n for one of this line, as the bank of the slot tells,
sums and polarity from the run sums, the seen bit of the run's line and no
marks. A seam root of one line has been flushed, so its word is empty apart
from polarity and first line, except in the flush walk of its own line.

The walks read the run buffer and the run sums at the root's slot in the clock
in which they would read the accumulator, so their pipelines keep their
length. The run buffer's read port is free outside the sweep. M registers the
run's columns beside the word, and its area, x_min and x_max are formed from
them after the register, for the event only, because the block RAM output
leaves no time for the adders. The word that C forms for such a root lacks
the columns, which is safe because it is never written back. A root of one
line of line n - 1 that is still of one line in the close walk of line n has
no run on line n, so it closes: an interior one sends RECORD with its word
(age 1, ``run_overflow`` from the mark of line n - 1), and a seam one sends
CLOSE with empty sums. Its label is freed as usual, and no accumulator. The
flush walk sends the word of a seam root of one line and writes nothing back.

The cut list and its walk are gone. Every root that took a run on line n and
was not created on it was listed on line n - 1, so the close walk of line n
reads it anyway. The close walk checks the cut there and sends the clipped
RECORD. The record's ``run_overflow`` is the stored mark with the marks of
lines n - 1 and n, because the fragment has runs on both. The word is written
back emptied and without a run limit mark, because the part after the cut
starts on line n + 1 and the model keeps no mark across a cut. A cut record
leaves among the close events of the line, which the merger allows. The
labeler cases ``cut_at_run_limit`` and ``cut_after_run_limit`` cut a streak
on a line at the run limit and on the line after one.

At most 512 accumulators are taken at once. During the sweep of line n an
accumulator belongs to a root that has a run on line n - 1, or is on its way
back to the free list from such a root absorbed on line n, and line n - 1 has
at most 512 runs. The close walk of line n returns those of the roots that
close before line n + 1 starts. Every root of line n - 1 has a run of its own,
so when line n starts there are at least as many free accumulators as roots
of one line to promote, and the spare registers refill one a clock. The
resolver still holds a promotion while no spare accumulator is ready, but the
bound means that this never happens. The case ``accumulators_full`` takes all
512 on heads 0 and 3 and then takes them again from the free list.

The sweep, the close walk and the flush walk keep their clocks, and the cut
walk's fill and drain go, so the worst lines take 1,588 and 1,585 clocks
where they took 1,589 and 1,588. ``worst_line_closes`` takes no accumulator,
and ``worst_line_unions`` takes one a head.

The bound alone frees less than it seems. Halving the accumulators saves 4
blocks a labeler, but a fragment's intensity and contrast sums are not closed
forms of its columns and must be kept for two lines of runs, which costs 3
blocks (1,024 x 49 at 1,024 x 18). Putting them in the run buffer word
instead gives 1,024 x 84, 5 blocks against 2 + 3, so nothing is gained there.
Adding the start and end to the run sums (1,024 x 72, 4 blocks) would spare
the token its columns at one more block a labeler, so the token carries them.
The bound with the run sums saves one block a labeler, and removing the cut
list one more, 8 in all.

=============================  ==================  ====================  =========
Memory, per labeler            Words x bits        EBR, accumulator for  EBR now
                                                   every root
=============================  ==================  ====================  =========
Run buffer                     1,024 x 35          2                     2
Run sums                       1,024 x 49          0                     3
Label table                    2,048 x 14          2                     2
Accumulators                   1,024 x 140,        8                     4
                               now 512 x 139
Root lists                     1,024 x 11          1                     1
Cut list                       512 x 11, now none  1                     0
Free labels                    2,048 x 11          2                     2
Free accumulators              1,024 x 10,         1                     1
                               now 512 x 9
Absorbed labels                1,024 x 14          1                     1
Total                                              18                    16
=============================  ==================  ====================  =========

Merger
------

The merger collects the events of line n from the four labelers in any order,
one a clock, straight from their output registers. NEW_SEAM gives the
fragment a node of its head (64 per head) and a blob of its own. The node and
blob numbers are taken from the free lists and counters in the clock in which
the event is picked, so that only registers address the tables when they are
written. EDGE_RUN events are stored per seam side with their node.
FLUSH adds the sums into the fragment's blob. UNION and CLOSE events are held
per head. RECORD events go straight into the record FIFO, one a clock, which is
allowed because every record of line n has close line n and the line-end
entry of line n - 1 has already been written. Such a record takes its first
line from the event's line and age, and its heads from the labeler's number.
Once all four LINE_END events
are in, the merger forms the contacts of each seam for lines (n, n),
(n, n - 1) and (n - 1, n), applies the held unions, then the held closes, and then scans all
256 node and blob numbers in one pass: it points every node straight at its
root, retires the nodes that closed or were absorbed, frees the absorbed blob
numbers and cuts the blobs that reached 4,096 lines. Last it writes the
line-end entry.

The scan is a three-stage pipeline that takes one number a clock. The first
stage reads the node flags, the node's blob and the blob state, the second
reads the blob's link word, and the third retires the node and frees a dead
blob in place. A node whose blob is not a root, or a blob that is due for a
cut, leaves the pipeline for a find or a cut, and the scan then restarts at
the next number. The scan of a line therefore takes 258 clocks plus about
four clocks per union of the line and six per cut.

The mark of a blob is a bit of its sums. A FLUSH with ``reset_cut`` adds it
with the rest of the sums, a union keeps the mark of either blob, and a blob
emitted or cut with the mark set gives its record ``reset_cut``. The part
after a cut starts without the mark. A CLOSE is held with its mark in the
held closes. A marked CLOSE that empties its blob marks the record, and one
that leaves fragments open reads the blob's sums and writes them back with
the mark, a few clocks that only the lines of a flush spend.
RECORD events keep their own flag. A LINE_END with ``reset_cut`` marks the
line-end entry. The merger needs nothing else for the flush: its lines come in
the usual order, every blob closes by the flush line, and the contacts of line
0 after it find the flush line's seam-edge lists empty.

Blobs are a union-find by rank over 256 blob numbers, kept apart from the
nodes so that a fragment can retire while its blob stays open. A blob holds
its sums and the count of its open fragments, and it is emitted when the
count reaches zero. Parent, rank and count share one LUT RAM word that is read
at a single register-held address, so a find takes two clocks a step and ends
with the root's word in hand.

A blob keeps its first line modulo 4,096 and no last line. Every fragment of
a blob has its last FLUSH on or before the line before the one on which the
blob closes, and the fragment that closes last had its FLUSH on that line, so
the last line of a closed blob is the line before its close, and that of a
cut blob is the line of the cut. No open blob is older than 4,095 lines, so a
union takes the first line that lies further back from the current line, and
a record gets its first line by counting the age back from the current line.

Every node and blob table is a LUT RAM with one write port and one read port
at a register-held address, and every write carries a whole word. The node
flags (valid, retire) and the blob state (dead, filled, first line) are
therefore written in full wherever they change. A blob that closes or is
freed has its state cleared, so the scan never acts on an old number. LUT RAM
has no reset, so the merger spends its first 256 clocks after a reset
clearing the node flags and blob states. Blob links and states are written a
clock after the state that decides the write, to keep the state decode off
the write enables of their LUT RAM. This is safe because no state uses a
blob's link or state in the clock after the one that wrote it.

=========================  ================  ============  =============================
Table                      Words x bits      Storage       Use
=========================  ================  ============  =============================
Label to node map          8,192 x 6         3 EBR         Node of each head's label
Blob sums                  256 x 150         5 EBR         Sums and reset mark of each blob
Seam-edge runs             512 x 35          1 EBR         Two lines of six lists
Held unions and closes     512 x 23          1 EBR         Per head and line, with the
                                                           reset mark of a CLOSE
Node flags                 256 x 2           LUT RAM       Valid, retire
Node blob                  256 x 8           LUT RAM       Blob of each node
Blob link                  256 x 20          LUT RAM       Parent, rank, open fragments
Blob state                 256 x 14          LUT RAM       Dead, filled, first line
Free nodes and blobs       4 x 64 x 6,       LUT RAM       Returned numbers, fresh ones
                           256 x 8                         are counted out first
=========================  ================  ============  =============================

The map is never cleared, and a node does not keep its label. A labeler sends
events only for seam fragments, and only after the NEW_SEAM that wrote the
label's map word. That NEW_SEAM always finds a free node and blob number,
because the merger retires a fragment's node on the line on which the
fragment closes or is absorbed, while the labeler gives the seam slot out
again three lines later. Every valid node of a head therefore holds a seam
slot of its labeler, and there are 64 of each. A map word is still used
only when the node it names is valid. A lookup takes four clocks, because the
map word is registered before it addresses the node tables. The held unions
and closes of each head are counted in a register that follows the head
number one clock late, so the merger spends one clock on each change of
head. The work per line is one clock per event,
a few clocks per contact pair and union, and the 258-clock scan, so it does
not grow with the number of runs. A line that closes 512 interior fragments
on every head passes 2,048 records and takes the merger about 2,410 clocks,
which is within the line time.

Registers
---------

Each head has three read-only registers at its head base (0x0001_0000 plus
0x1000 per head). Any other address of the label range answers status 2.

======  ==================  ======================================================
Offset  Name                Function
======  ==================  ======================================================
0x040   PEAK_LABELS         Most labels in use at a line end: roots with runs on
                            the line plus labels closed or absorbed on it and on
                            the two lines before
0x044   WORST_LINE_CYCLES   Most clocks of one line, as counted above
0x048   SLOT_OVERFLOWS      Fragments that found no seam slot
======  ==================  ======================================================

Choices
-------

The hardware follows the specification, which gives out seam slots at the end
of the line because the seam positions arrive only in the end-of-line entry.
Two details are left to the hardware. Columns outside the span that a head
can own alias in the run buffer. Only the first and last 16 runs of a line are
classified as seam-edge runs, which holds every edge run while the seams move
by at most three columns a line. A pixel domain reset alone keeps the
applied offsets. The line that it cuts short has still taken its step, so a
seam can move by two steps from the last line before the reset to the first
line after it, but that first line has no runs of its own.
