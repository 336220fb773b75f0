Label domain testbench
======================

The label domain testbench drives ``label_domain`` (the four blob labelers
and the blob merger) from run FIFO dumps and checks its record FIFO against
the labeler and merger model. It is a Verilator testbench
(``tests/units/label/tb_label_domain.sv``) with a Python checker
(``tests/units/label/compare.py``), and ``tests/units/label/run.sh`` builds it
once and runs every case.

Running it
----------

You run the short set from the repository root::

   bash tests/units/label/run.sh

It takes about 100 seconds on a 15-core machine, including the Verilator
build, because the cases run in parallel, one per core. Every case prints one line
as it finishes, and the script ends with the worst-line figures and
``N passed, N failed``. It exits non-zero on any failure. The long set adds the 9,000-line streak, stalled
runs of the long seam cases and 200 random webs of 96 lines, and it takes
about three minutes on a loaded 15-core machine::

   bash tests/units/label/run.sh --long

Everything is written to ``build/units/label``. For a case named X you find
the simulator output in ``runs/X.log``, the captured record FIFO in
``runs/X.capture`` and the checker's verdict in ``runs/X.compare``.

How a case runs
---------------

The model turns each case into four run files (``runs0.txt`` to
``runs3.txt``) and the expected records (``records.txt``), as described in
the labeler model guide, section Running it. The testbench loads each run
file into a FIFO model that shows its head entry on ``run_data`` with
``run_valid`` and removes it on a clock where ``run_valid`` and ``run_read``
are both high, as the run FIFO in the label domain does. A shown entry stays
shown until it is read. The testbench drives ``record_full`` as the record
FIFO's flag for fewer than two free entries. A record written while it is
high is an error, and a line-end entry written while it is high is taken,
because it uses the entry that is held back for it. It also drives
``record_none_free``, the flag for a full FIFO, which it raises only with
``+no_room_after``. A line end that the merger reaches while this flag is high
must not be written, and the testbench records it in the capture as skipped.
A line end written into the full FIFO, or one held back while an entry is
free, is an error.

When the last line end has been written, the testbench waits 200 clocks for
stray entries and reads ``PEAK_LABELS``, ``WORST_LINE_CYCLES`` and
``SLOT_OVERFLOWS`` of every head through the register port. A register read
must answer within 64 clocks with status 0.

====================  ==================================================================
Plusarg               Effect
====================  ==================================================================
``+case=DIR``         Folder that holds the four run files
``+capture=FILE``     Text file that receives every record FIFO entry
``+stall=P``          After a read, a gap of 1 to 16 clocks follows with P % chance
``+full=P``           ``record_full`` rises with P % chance in each clock
``+full_hold=P``      ``record_full`` stays high with P % chance in each clock (75)
                      while it is high
``+line_period=N``    The entries of the k-th line are shown from clock k N on
``+no_room_after=K``  After the K-th line end, both flags stay high until the merger
                      has reached ``+no_room_lines`` more line ends, as if the stream
                      read nothing
``+no_room_lines=M``  Line ends that meet the full FIFO (0, never full)
``+reset_entries=K``  Reset is asserted after K record FIFO entries
``+reset_cycles=N``   Clocks that reset is held, at power-on too (16)
``+after=DIR``        Case that is fed after that reset
``+show_in_reset``    Entries are shown while reset is held
``+idle_limit=N``     The case fails after N clocks without a read or a write (200,000)
``+seed=S``           Seed of the stalls and the backpressure
====================  ==================================================================

What is checked
---------------

The checker decodes each record with the record layout of the interface
page and compares the ``Record.text()`` lines with the model's records, as a
multiset for each close line. The label numbers and the order of records
within one close line are free. Every record that arrives must be one of the
model's, and the records of a line that are missing must number exactly the
drop count in the ``blob`` field of that line's line-end entry. A line-end
entry that follows skipped ones must count the missing records of those lines
as well. A case that is run without backpressure (no ``--drops-allowed``)
fails on any drop. It also checks the following:

* The line-end entries and the skipped line ends together name the lines of
  the case, in order, and none is missing.
* No record comes between the line end before a skipped one and the skipped
  one, and a skipped line whose drops no later line-end entry carries fails.
* Every record sits between the line end of the line before its close line
  and the line end of its close line.
* Reserved record bits are zero.
* ``SLOT_OVERFLOWS`` equals the model's count for each head.
* ``PEAK_LABELS`` lies between 1 and the model's figure (0 when the head had
  no run). The model holds a label for two lines after its close, so you
  should read its figure only as a bound.
* ``WORST_LINE_CYCLES`` is not zero.
* The testbench saw no run FIFO read and no record write while reset was
  held, no record written while ``record_full`` was high, no line end written
  while ``record_none_free`` was high, and a register read
  in the first clock after every reset ended with status 0 and data 0.

A capture that lacks the testbench's closing line, or that has a line the
checker cannot parse, fails. After a reset the capture is split in two. The
part before it must match the first case up to its last line end, and any
records of the line that was cut short must be among that line's expected
records. The part after it must match the second case in full.

Cases
-----

=================================  =====================================================
Case                               Stimulus
=================================  =====================================================
Directed sketches                  Every sketch of ``tests/cases/labeler``, fed
                                   without pauses. The 9,000-line streak runs only
                                   in the long set
Directed sketches, stalled         The sketches of up to about 1,000 lines again, with
                                   30 % stalls and 20 % record FIFO backpressure
Directed sketches, held            Three sketches with ``record_full`` high for about
                                   100 clocks at a time, so that many records are
                                   dropped and counted
Random webs                        Seeded random webs of ``reference_cc.random_case``,
                                   32 lines each, with stalls and backpressure varied
                                   by seed. Some start at line 65,520 or
                                   4,294,967,200, so that line numbers wrap their low
                                   16 bits or come near the 32-bit limit
``worst_line_unions``              Blocks of three lines of 512 runs on every head and
                                   one empty line. In the second and third line of a
                                   block all runs but one touch two runs of the line
                                   before, and in the second the 511 contacts unite
                                   different fragments
``worst_line_closes``              512 isolated runs on every head and line, so all
                                   2,048 fragments of the line before close
No room                            ``back_to_back_full_lines`` with the FIFO full
                                   across two line ends, the 256-line random web from
                                   line 4,000 with stalls and three, and the random
                                   web from line 65,520 with five that cross line
                                   65,536
``reset_during_record_burst``      Reset after 1,000 records of
                                   ``back_to_back_full_lines``, then a random web
                                   from line 70,000
``reset_during_lines``             Reset after 40 entries of ``label_reuse_seam``,
                                   with stalls, then ``u_shape_two_seams``
Checker cases                      A capture with a record removed, one with a record
                                   moved behind its line end, one with a drop count
                                   that does not match, one with a counted drop
                                   without backpressure, a WORST_LINE_CYCLES budget
                                   of 20 and a latency of 100 clocks. From the
                                   no-room run of the random web from line 4,000, a
                                   capture whose first line end after a skipped one
                                   carries no drops, and one with a skipped line end
                                   removed. The checker must refuse all eight
=================================  =====================================================

Worst lines
-----------

The two worst-line cases check three figures against the line time of 2,500
label clocks (30,000 lines a second at 75 MHz):

=========================  ======  ==========================================================
Figure                     Limit   Measured on
=========================  ======  ==========================================================
``WORST_LINE_CYCLES``      2,500   The register of every head, in both runs
Line-end spacing           2,500   The run without pauses, from the third line end on
First run to line end      5,000   The run fed one line every 2,500 clocks
=========================  ======  ==========================================================

``WORST_LINE_CYCLES`` is the labeler's own loop. The line-end spacing shows
that the labelers and the merger together keep up with a line every 2,500
clocks when the lines are always there. The first-run-to-line-end figure is
the record latency inside the label domain, from the first run FIFO read of
a line on any head to the clock on which the merger writes its line end. The
budgets page allows it two line times. Fed one line every 2,500 clocks, the
spacing also depends on how long the line before took, so it is printed for
that run but not judged.

=====================  ==================  ==============  ===========  ===========
Case                   WORST_LINE_CYCLES   Line ends       First run    PEAK_LABELS
                                           apart, unpaced  to line end
=====================  ==================  ==============  ===========  ===========
worst_line_unions      1,588               1,590           1,894        513
worst_line_closes      1,585               2,405           3,456        2,048
=====================  ==================  ==============  ===========  ===========

The figures are the largest of the four heads in ``bash
tests/units/label/run.sh`` at commit 441fd80. With 2,048 closes in one
line, the merger writes 2,048 records at one a clock after the labelers have
delivered the line, followed by its 256-clock scan, so that line ends about
3,460 clocks after its first run.

What is not checked
-------------------

* The ``line`` field of a record entry is not compared, and neither is the
  blob number, which the host interface fills in.
* A register access while the domain is in reset is answered by the register
  bridge and is not tested here.
* Run FIFO depth and overflow are not modelled. The FIFO model holds the
  whole case, so the labelers never see a full FIFO from the pixel side.
* Runs of a line are shown all at once, not spread over the line as the run
  encoder sends them.
* Line numbers that wrap past 2^32 are not tested, because the model does
  not wrap them.
* ``record_full`` is a random flag, not a FIFO model, and
  ``record_none_free`` is raised only in the no-room windows. The count of
  free entries behind them is not modelled, so the testbench does not show
  that a full FIFO at a line end follows from the stream reading nothing. The
  top-level testbench sees that with the real FIFO.
