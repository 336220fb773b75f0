"""Run FIFO dumps and run-level sketches"""

import bisect
import re
from collections import defaultdict
from pathlib import Path

from .types import HEAD_PITCH, HEADS, HEAD_PIXELS, RUNS_PER_LINE, HeadLine, LineEnd, Run

OWN_MARGIN = 128
OFFSET_LIMIT = 16
POLARITIES = {"dark": 0, "bright": 1}
MASK_CHARACTERS = {".": None, "d": 0, "b": 1}


# Run FIFO dump
def format_head_line(head_line):
    text = [f"R {run.pol} {run.start} {run.end} {run.isum} {run.csum}" for run in head_line.runs]
    end = head_line.end
    text.append(f"L {end.line} {int(end.blank)} {int(end.overflow)} {end.seam_left} {end.seam_right}")
    return text


def write_runs(path, head_lines):
    with open(path, "w") as handle:
        for head_line in head_lines:
            handle.write("\n".join(format_head_line(head_line)) + "\n")


def read_runs(path):
    head_lines = []
    runs = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields:
                continue
            try:
                values = [int(field) for field in fields[1:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: not a decimal entry: {text.strip()}") from None
            if fields[0] == "R" and len(values) == 5:
                runs.append(Run(*values))
            elif fields[0] == "L" and len(values) == 5:
                line, blank, overflow, seam_left, seam_right = values
                if blank not in (0, 1) or overflow not in (0, 1):
                    raise ValueError(f"{path}:{number}: blank and overflow must be 0 or 1")
                end = LineEnd(line, bool(blank), bool(overflow), seam_left, seam_right)
                head_lines.append(HeadLine(end, runs))
                runs = []
            else:
                raise ValueError(f"{path}:{number}: unknown entry: {text.strip()}")
    if runs:
        raise ValueError(f"{path}: runs after the last end-of-line entry")
    return head_lines


def write_case(folder, lines):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for head in range(HEADS):
        write_runs(folder / f"runs{head}.txt", [heads[head] for heads in lines])


def read_case(folder):
    folder = Path(folder)
    files = [read_runs(folder / f"runs{head}.txt") for head in range(HEADS)]
    if len({len(head_lines) for head_lines in files}) != 1:
        raise ValueError(f"{folder}: heads carry different numbers of lines")
    return [list(heads) for heads in zip(*files)]


# Pixel values of sketched defects
class PeriodicSum:
    """Sums of (multiplier x column + phase) mod modulus over column ranges, for every phase"""

    def __init__(self, multiplier, modulus):
        self.modulus = modulus
        self.prefix = []
        for phase in range(modulus):
            sums = [0]
            for column in range(modulus):
                sums.append(sums[-1] + (multiplier * column + phase) % modulus)
            self.prefix.append(sums)

    def below(self, phase, columns):
        prefix = self.prefix[phase % self.modulus]
        whole, part = divmod(columns, self.modulus)
        return whole * prefix[self.modulus] + prefix[part]

    def between(self, phase, start, end):
        return self.below(phase, end + 1) - self.below(phase, start)


INTENSITY_SPREAD = PeriodicSum(37, 256)
CONTRAST_SPREAD = PeriodicSum(13, 200)


def pixel_value(line, column, pol):
    spread = (column * 37 + line * 11) % 256
    return 3000 + spread if pol else 200 + spread


def contrast_value(line, column, pol):
    return 1 + (column * 13 + line * 7 + pol * 50) % 200


def frame_seams(offsets):
    """Seam positions s_0 to s_2 and the frame width for one line's applied offsets"""
    starts = [0]
    for offset in offsets:
        starts.append(starts[-1] + HEAD_PITCH + offset)
    seams = [start + OWN_MARGIN for start in starts[1:]]
    return seams, starts[-1] + HEAD_PIXELS


class Sketch:
    """A run-level web drawn from rectangles, combs and small masks in stitched columns"""

    def __init__(self, name="sketch"):
        self.name = name
        self.first = 0
        self.last = 0
        self.offset_lines = [0]
        self.offset_values = [(0, 0, 0)]
        self.spans = defaultdict(list)
        self.blanks = set()
        self.expectations = []

    # geometry
    def set_lines(self, first, last):
        self.first, self.last = first, last

    def set_offsets(self, line, offsets):
        if any(abs(offset) > OFFSET_LIMIT for offset in offsets):
            raise ValueError(f"offsets {offsets} beyond +-{OFFSET_LIMIT}")
        index = bisect.bisect_left(self.offset_lines, line)
        if index < len(self.offset_lines) and self.offset_lines[index] == line:
            self.offset_values[index] = tuple(offsets)
        else:
            self.offset_lines.insert(index, line)
            self.offset_values.insert(index, tuple(offsets))

    def offsets(self, line):
        index = bisect.bisect_right(self.offset_lines, line) - 1
        return self.offset_values[max(index, 0)]

    def seams(self, line):
        return frame_seams(self.offsets(line))

    def column(self, text, line):
        """Column from a number, or from s0 to s2 or w (frame width) with an optional shift"""
        match = re.fullmatch(r"(?:(s[0-2]|w)([+-]\d+)?|(\d+))", text)
        if not match:
            raise ValueError(f"bad column {text!r}")
        base, shift, number = match.groups()
        if number is not None:
            return int(number)
        seams, width = self.seams(line)
        value = width if base == "w" else seams[int(base[1])]
        return value + int(shift or 0)

    # drawing
    def span(self, line, pol, x0, x1):
        self.spans[line].append((pol, x0, x1))

    def rect(self, pol, first, last, x0, x1):
        for line in range(first, last + 1):
            self.span(line, pol, x0, x1)

    def comb(self, pol, first, last, step, x0, count, pitch, width=1, shift=0):
        for position, line in enumerate(range(first, last + 1, step)):
            for index in range(count):
                start = x0 + position * shift + index * pitch
                self.span(line, pol, start, start + width - 1)

    def mask(self, line, column, rows):
        for row_number, row in enumerate(rows):
            x = 0
            while x < len(row):
                pol = MASK_CHARACTERS[row[x]]
                end = x
                while end + 1 < len(row) and row[end + 1] == row[x]:
                    end += 1
                if pol is not None:
                    self.span(line + row_number, pol, column + x, column + end)
                x = end + 1

    def blank(self, head, first, last):
        for line in range(first, last + 1):
            self.blanks.add((head, line))

    # run encoder
    def merged_spans(self, line, width):
        merged = []
        for pol, x0, x1 in sorted(self.spans.get(line, []), key=lambda span: (span[1], span[2])):
            x0, x1 = max(x0, 0), min(x1, width - 1)
            if x0 > x1:
                continue
            if merged and merged[-1][0] == pol and x0 <= merged[-1][2] + 1:
                merged[-1][2] = max(merged[-1][2], x1)
            elif merged and x0 <= merged[-1][2]:
                raise ValueError(f"{self.name}: line {line}: dark and bright overlap at {x0}")
            else:
                merged.append([pol, x0, x1])
        return merged

    def head_lines(self):
        lines = []
        previous_offsets = None
        for line in range(self.first, self.last + 1):
            offsets = self.offsets(line)
            if previous_offsets is not None:
                if any(abs(a - b) > 1 for a, b in zip(offsets, previous_offsets)):
                    raise ValueError(f"{self.name}: an offset moves by more than one column at line {line}")
            previous_offsets = offsets
            seams, width = frame_seams(offsets)
            bounds = [0] + seams + [width]
            spans = self.merged_spans(line, width)
            heads = []
            for head in range(HEADS):
                left, right = bounds[head], bounds[head + 1]
                blank = (head, line) in self.blanks
                runs = []
                if not blank:
                    for pol, x0, x1 in spans:
                        start, end = max(x0, left), min(x1, right - 1)
                        if start <= end:
                            runs.append(make_run(line, pol, start, end))
                overflow = len(runs) > RUNS_PER_LINE
                end_entry = LineEnd(line, blank, overflow, left, right)
                heads.append(HeadLine(end_entry, runs[:RUNS_PER_LINE]))
            lines.append(heads)
        return lines


def make_run(line, pol, start, end):
    length = end - start + 1
    isum = (3000 if pol else 200) * length + INTENSITY_SPREAD.between(line * 11, start, end)
    csum = length + CONTRAST_SPREAD.between(line * 7 + pol * 50, start, end)
    return Run(pol, start, end, isum, csum)


def draw(sketch, keyword, arguments, block, line_shift, column_shift):
    def line(index):
        return int(arguments[index]) + line_shift

    def column(index, at_line):
        return sketch.column(arguments[index], at_line) + column_shift

    if keyword == "rect":
        first, last = line(1), line(2)
        sketch.rect(POLARITIES[arguments[0]], first, last, column(3, first), column(4, first))
    elif keyword == "comb":
        first, last = line(1), line(2)
        numbers = [int(value) for value in arguments[5:]]
        sketch.comb(POLARITIES[arguments[0]], first, last, int(arguments[3]), column(4, first),
                    *numbers)
    elif keyword == "mask":
        first = line(0)
        sketch.mask(first, column(1, first), block)


def parse_sketch(text, name="sketch"):
    """Build a Sketch from its text form, described in the labeler model guide"""
    sketch = Sketch(name)
    rows = text.splitlines()
    repeat = (1, 0, 0)
    index = 0
    while index < len(rows):
        number = index + 1
        words = rows[index].split("#", 1)[0].split()
        index += 1
        if not words:
            continue
        try:
            keyword, arguments = words[0], words[1:]
            if keyword == "lines":
                sketch.set_lines(int(arguments[0]), int(arguments[1]))
            elif keyword == "offsets":
                sketch.set_offsets(int(arguments[0]), [int(value) for value in arguments[1:4]])
            elif keyword == "blank":
                sketch.blank(int(arguments[0]), int(arguments[1]), int(arguments[2]))
            elif keyword == "expect":
                sketch.expectations.append((number, arguments))
            elif keyword == "repeat":
                repeat = (int(arguments[0]), int(arguments[1]), int(arguments[2]))
            elif keyword in ("rect", "comb", "mask"):
                block = []
                if keyword == "mask":
                    while index < len(rows) and re.fullmatch(r"[.db]+", rows[index].strip()):
                        block.append(rows[index].strip())
                        index += 1
                    if not block:
                        raise ValueError("mask without rows")
                count, line_step, column_step = repeat
                for step in range(count):
                    draw(sketch, keyword, arguments, block, step * line_step, step * column_step)
                repeat = (1, 0, 0)
            else:
                raise ValueError(f"unknown keyword {keyword!r}")
        except (IndexError, KeyError, ValueError, TypeError) as error:
            raise ValueError(f"{name}:{number}: {error}") from None
    return sketch


def read_sketch(path):
    path = Path(path)
    return parse_sketch(path.read_text(), path.stem)


def span_lines(first, last, *spans):
    """Head lines of lines first to last holding the single-line spans (line, pol, x0, x1)"""
    sketch = Sketch()
    sketch.set_lines(first, last)
    for line, pol, x0, x1 in spans:
        sketch.span(line, pol, x0, x1)
    return sketch.head_lines()
