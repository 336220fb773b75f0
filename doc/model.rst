Reference model
===============

The reference model is a bit-exact Python description of the frame grabber's
pixel path, from the raw head pixels to the run FIFO, the correlators, the
seam control and the stitched history. It generates a synthetic web from a
case file, runs it line by line through the chain, calls the labeler and
merger model for the records, cuts the thumbnails from the history and scores
the records against the web's ground truth. Every integer operation follows
the specification, and each line is computed as whole NumPy vectors, so a
full-width web of 10,000 lines takes about a minute and a half.

The testbenches take their stimulus and their expected values from the files
that the model writes. The RTL must match the records record for record, and
the per-unit dumps line for line.

Running a case
--------------

Run a case from the top of the repository:

.. code-block:: sh

   PYTHONPATH=model python3 -m fgmodel run tests/cases/webs/ci_short.json --out build/webs/ci_short

The command reports its progress every 1,000 lines and ends with the
probability of detection and the false-alarm count. It exits with status 2
if the labeler and merger model cannot be imported, after it has written
every file up to the run dumps. The flat-fielded pixels are written for
cases of 200 lines or fewer, and ``--pixels`` or ``--no-pixels`` overrides
this. Put the output folder under ``build/webs/``, because the generated webs
are never committed.

The unit tests run under pytest:

.. code-block:: sh

   python3 -m pytest -q model/tests

The chain test runs ``ci_short`` end to end in about two seconds.

Web cases
---------

A case is a JSON file in ``tests/cases/webs/``. Ground truth lives in web
coordinates (cross-web column and line). Pixel j of head c sees web column
``3840 c + o_0 + ... + o_(c-1) + j``, where the o are the true seam offsets of
that line. The raw pixel is

.. code-block:: text

   raw = clamp(floor(dark_j + gain_j * head_gain_c * lamp_c(line) * lamp * web(column, line) + noise + 0.5), 0, 4095)

where the web is ``level * brightness(line) * (1 + texture * t + grain * g)``,
t is a smooth random texture, g is uniform grain in -1 to 1, and each defect
multiplies the web by ``1 - strength`` (dark) or ``1 + strength`` (bright) on
its pixels. The random streams are seeded from the case, so a case always
gives the same web.

==============  =========================================================================
Key             Meaning
==============  =========================================================================
name            Case name, equal to the file name
description     What the case shows
seed            Seed of every random stream
lines           Lines in the web, counted from 0
web             ``level`` (0.6), ``texture`` (0.02), ``grain`` (0.035), ``correlation``
                of the texture from line to line (0.995), ``smoothing`` width (8)
sensor          ``lamp`` (3,000 counts), ``noise`` (2.5), ``dark`` range of each head's
                dark level (60 to 120), ``dark_spread`` (3.0), ``prnu`` (0.01),
                ``vignetting`` (0.1), ``head_gain`` of each head (1.0)
offsets         Per seam, a list of ``[line, offset]`` points. The true offset is
                linear between points and rounded, so a slow ramp moves one column at a
                time, and two points on consecutive lines make a jump
registers       Register settings, described below
outages         ``head``, ``line``, ``count`` and ``kind``. A ``missed`` outage leaves the
                head locked and idle for ``count`` lines. A ``lost`` outage stops the
                head for ``count`` lines, and the head then sends training words for two
                more line times, which are missing too
plain           ``[first, last]`` line spans with no texture and no grain
plain_web       True for a plain web on every line
lamp_steps      ``head``, ``line`` and ``factor``, applied from that line on
web_steps       ``line`` and ``factor`` for the whole web, for example a darker roll
pixel_reset     Line during which the pixel domain is reset, described below
defects         Defect entries, described below
==============  =========================================================================

Register settings are given as ``heads`` (one object for all heads or a
list of four), ``seams`` (one object or a list of three) and the keys
``reference_head``, ``line_deadline``, ``thumb_width`` and ``thumb_height``.
Head keys are ``seam_gain``, ``dark_threshold``, ``bright_threshold``,
``rate_normal`` and ``rate_defect``. Seam keys are ``automatic_offset``,
``automatic_gain``, ``window_lines``, ``min_energy``, ``margin_shift``,
``gain_step``, ``gain_tolerance_shift`` and ``offset_target``. Anything not
given keeps its reset value from the interface page.

With ``pixel_reset`` set to a line R, the pixel domain is reset once line R
has started, as the pixel testbench does it. Line R is lost, but the seam step
it took is kept. The host then writes the case's registers again, leaving out
a target of 0 as ``registers.txt`` does, and the web is sent once more from
line 0. The run dumps, ``seams.txt`` and ``correlator.txt`` hold both passes,
with line R in ``seams.txt``. The head inputs, the history and the summary
hold the second pass only, and the rows of the first pass go to
``history_before_reset.u8``. The records of both passes are made, with the
flush of the reset between them, as the specification states in Records
across a domain reset. The model takes the usual case, in which the
labelers have finished line R - 1 and hold no run of line R, so every blob
that is open at the reset closes on line R with ``reset_cut``. The
detection statistics score the second pass only.

The labeler and merger model takes the other cases through
``BlobPipeline.flush(cut_line, ahead, partial, seams, first_unnumbered)``.
``cut_line`` is the R of the flush entry, ``ahead`` holds, per head, the whole
lines that a labeler took beyond the lines that the pipeline has stepped,
``partial`` the runs that it took of its line in progress, ``seams`` the seam
positions of the flush entries, and ``first_unnumbered`` the line S from
which a labeler without a line number ends its lines.
``BlobPipeline.number(lines)`` takes the line-number entries that follow a
label domain reset, and ``BlobPipeline(after_reset=True)`` starts as after one,
marking the fragments of its first line. A testbench takes all of these from
the run FIFO entries that the labelers read.

A defect entry has a ``name``, a ``pol`` (``dark`` or ``bright``), a
``strength`` (0.5 dark, 0.4 bright), an optional ``group`` for the
statistics and a list of ``shapes``. All its shapes form one truth defect.
``repeat`` (``count``, ``lines``, ``columns``) copies the entry with a shift,
each copy being a defect of its own. An entry ``{"include": case, "shift":
lines}`` takes the defects of another case, moved down by the shift.

==========  ===================================================================================
Shape       Fields
==========  ===================================================================================
rect        ``x``, ``y``, ``height`` and either ``width`` or ``x_end``
ellipse     Centre ``x`` and ``y``, radii ``rx`` and ``ry``
polyline    ``points`` as ``[x, y]`` pairs and ``width`` in columns. A segment of at most one
            column per line stays 8-connected and one run wide
specks      ``points``, single pixels, or squares of ``size``
comb        A band (``x``, ``y``, ``width``, ``height``) that grows a row of ``specks``
            single-pixel specks two columns apart right of its edge every ``period`` lines.
            The next line widens the band over them, so each speck is first a fragment of
            its own and is then absorbed
==========  ===================================================================================

A column can be a number or an expression evaluated with the true offsets:
``s1+5`` is five columns right of the position of seam 1-2 (the first column
owned by head 2), ``h2-40`` is 40 columns left of head 2's first pixel, and
``w-20`` is 20 columns left of the frame's right edge. It is evaluated on the
shape's first line, or on every line when the shape has ``"follow": true``.
``y`` values are lines, and a defect must lie within lines 1 to the last, so
that line 0 loads a clean background.

The ``burst`` pattern replaces the shapes with ``count`` specks per head
(512), ``step`` columns apart (2), on line ``y`` of the ``heads`` listed. They
are bunched at the ``end`` or the ``start`` of each head's owned span
(``place``), or start at the column ``from``. With ``height`` each speck is a
vertical line. Every speck is a truth defect of its own.

Output files
------------

========================  ============================================================================
File                      Contents
========================  ============================================================================
head<c>.u16               Raw pixels of head c, 4,096 little-endian 16-bit values per line for every
                          line, zero on lines the head did not deliver
present.txt               One line per line number: four flags, 1 where the head delivered the line
coefficients<c>           ``.hex``, 4,096 lines of 9 hex digits, the 36-bit flat-field coefficients
registers.txt             ``address data`` pairs in hex, the writes to make before the web starts,
                          coefficients excluded. Only values that differ from reset are listed
runs<c>.txt               The run FIFO of head c, one entry a line, described below
pixels<c>.txt             Optional. ``line blank`` and then the 4,096 flat-fielded pixels in hex
seams.txt                 ``line o0 o1 o2 g0 g1 g2 g3``: applied offsets and seam gains of each line
correlator.txt            One line per evaluated window, described below
history.u8                Stitched rows of every line, 16,384 bytes each, as written to the ring
history_before_reset.u8   The rows of the lines before a pixel reset, in the same form
records.txt               One ``Record.text()`` line per record, sorted by close line, then by text,
                          within each line numbering, those from before a pixel reset first
thumbnails.txt            One index line per record's thumbnail, described below
thumbnails.u8             The pixels of every cut thumbnail, row after row
truth.json                Defects, outages, true offset changes, lamp and web steps, plain spans
stats.json                Detection statistics, described below
summary.json              Counters (missed and overflow lines, windows accepted and held, final
                          offsets and gains), record count and run times
========================  ============================================================================

Run dump
  A run is ``R pol start end isum csum`` and an end of line is
  ``L line blank overflow seam_left seam_right``, all in decimal, in FIFO
  order. A blank line has its ``L`` entry only. The fields are those of the
  run FIFO entry in the interface page.

Correlator dump
  ``seam last_line accepted held peak_shift peak runner_up target gain_c
  gain_c+1``. ``held`` is 1 when either head was blank in the window, and the
  peak fields are then zero. ``target`` and the two gains are the values the
  window leaves, which take effect from line ``last_line + 2``.

Thumbnails
  Each index line is ``record x0 y0 width height state offset``, where
  ``record`` is the line of the record in ``records.txt``, counted from 0.
  The ``height`` rows of ``width`` bytes of a ``cut`` thumbnail start at byte
  ``offset`` of ``thumbnails.u8``. A ``pending`` thumbnail has rows past the
  end of the web and is never cut, and a ``dropped`` one had its first row
  overwritten in the ring, or, before a pixel reset, was not read in time.
  Both have an offset of -1. A ``raced`` window became due in the 264 lines
  before a pixel reset, so it may arrive whole or as a reason 1 drop, and its
  pixels are given. Drops for link load are not modelled, so the testbench
  must receive each thumbnail or its thumbnail-dropped entry.

Truth
  Each defect has ``id``, ``name``, ``group``, ``polarity``, ``first_line``,
  ``last_line``, ``x_min``, ``x_max``, ``area`` and ``visible_area``, the
  pixels that a head owned and delivered. Outages list the lines of no signal
  and the training lines after them.

Detection statistics
--------------------

A record matches a truth defect of the same polarity when its box, grown by
one column and one line, meets one of the defect's pixels. Each record then
belongs to the defect whose box it overlaps best. A defect is detected when a
record matches it. It is clean when it owns exactly one record that is not
clipped, with any clipped pieces ahead of it, and their areas add up to at
most twice its visible area. It is split when it owns more than one such
record, and merged when it owns none or is swamped by a larger record.
Records that match no defect are false alarms. Defects with no visible pixel
are left out and counted as hidden.

``stats.json`` gives, overall and per group, the defects, hidden, detected,
clean, split and merged counts, the probability of detection, the range of
area ratios of clean defects, and the last line of a missed or unclean
defect. It also gives the false alarms, per 1,000 lines and per 500-line bin
of close lines.

Model conventions
-----------------

The model makes these choices where the specification leaves room:

* At the start of a case the applied offsets are 0 and the backgrounds are 0.
  At the start of a line, updates due on that line are applied first and the
  applied offsets then move one column towards their targets, so the applied
  offset of line 0 is already one column off zero when the target is not.
* A head's first non-blank line after a reset or after a blank line carries
  ``first`` and reloads its background.
* A window that is not accepted counts in ``WINDOWS_HELD``, whether it was
  held for a blank head or rejected.
* ``OFFSET_TARGET`` is written as a 6-bit two's complement value (-16 is
  ``0x30``).
* The metadata of a history row holds the line number little-endian in bytes
  15,664 to 15,667, the applied offsets as signed bytes in 15,668 to 15,670,
  and the blank marks in byte 15,671 with bit c for head c.
