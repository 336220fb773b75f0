"""Blob labeler model"""

from collections import deque
from dataclasses import dataclass
from itertools import count

from .types import BLOB_LINES, HEADS, SEAM_SLOTS, SLOT_REUSE_LINES, Record

RIGHT_EDGE_MARGIN = 4
LEFT_EDGE_MARGIN = 3
LEFT_SIDE = 0
RIGHT_SIDE = 1

# A label closed or absorbed on line n is counted in use through line n + 2.
LABEL_HOLD_LINES = 3


@dataclass
class Sums:
    pol: int
    area: int = 0
    x_min: int = 0
    x_max: int = 0
    first_line: int | None = None
    last_line: int | None = None
    isum: int = 0
    csum: int = 0
    heads: int = 0
    clipped: bool = False
    run_overflow: bool = False
    merge_overflow: bool = False
    reset_cut: bool = False

    def add_run(self, run, line, head):
        length = run.end - run.start + 1
        if self.area == 0:
            self.x_min, self.x_max = run.start, run.end
        else:
            self.x_min = min(self.x_min, run.start)
            self.x_max = max(self.x_max, run.end)
        self.area += length
        self.first_line = line if self.first_line is None else min(self.first_line, line)
        self.last_line = line if self.last_line is None else max(self.last_line, line)
        self.isum += run.isum
        self.csum += run.csum
        self.heads |= 1 << head

    def add(self, other):
        if other.area:
            if self.area == 0:
                self.x_min, self.x_max = other.x_min, other.x_max
            else:
                self.x_min = min(self.x_min, other.x_min)
                self.x_max = max(self.x_max, other.x_max)
        for name, pick in (("first_line", min), ("last_line", max)):
            mine, theirs = getattr(self, name), getattr(other, name)
            if theirs is not None:
                setattr(self, name, theirs if mine is None else pick(mine, theirs))
        self.area += other.area
        self.isum += other.isum
        self.csum += other.csum
        self.heads |= other.heads
        self.clipped |= other.clipped
        self.run_overflow |= other.run_overflow
        self.merge_overflow |= other.merge_overflow
        self.reset_cut |= other.reset_cut

    def after_cut(self):
        """Empty sums for the part that follows a 4,096-line cut"""
        return Sums(pol=self.pol, merge_overflow=self.merge_overflow)

    def record(self, last_line=None, clipped=False, reset_cut=False):
        last = self.last_line if last_line is None else last_line
        return Record(
            heads=self.heads,
            polarity=self.pol,
            clipped=clipped,
            run_overflow=self.run_overflow,
            merge_overflow=self.merge_overflow,
            first_line=self.first_line,
            line_count=last - self.first_line + 1,
            x_min=self.x_min,
            x_max=self.x_max,
            area=self.area,
            intensity_sum=self.isum,
            contrast_sum=self.csum,
            reset_cut=self.reset_cut or reset_cut,
        )


def find_root(node):
    """Root of a union-find node with a parent field, compressing the path"""
    root = node
    while root.parent is not None:
        root = root.parent
    while node.parent is not None and node.parent is not root:
        node.parent, node = root, node.parent
    return root


class Fragment:
    __slots__ = ("number", "head", "sums", "parent", "seam", "slot", "no_slot")

    def __init__(self, number, head, pol):
        self.number = number
        self.head = head
        self.sums = Sums(pol=pol)
        self.parent = None
        self.seam = False
        self.slot = None
        self.no_slot = False

    def root(self):
        return find_root(self)

    def __repr__(self):
        return f"Fragment({self.head}:{self.number})"


# Labeler to merger events
@dataclass(frozen=True)
class NewSeam:
    fragment: Fragment


@dataclass(frozen=True)
class EdgeRun:
    fragment: Fragment
    side: int
    pol: int
    start: int
    end: int


@dataclass(frozen=True)
class Union:
    absorbed: Fragment
    survivor: Fragment


@dataclass(frozen=True)
class Flush:
    fragment: Fragment
    sums: Sums


@dataclass(frozen=True)
class Close:
    fragment: Fragment
    reset_cut: bool = False


@dataclass(frozen=True)
class RecordEvent:
    record: Record


@dataclass
class LabelerLine:
    """Events of one head for one line, grouped in merger order"""
    line: int
    blank: bool
    new_seams: list
    edge_runs: list
    unions: list
    flushes: list
    closes: list
    records: list
    flush_line: bool = False


def check_runs(head, head_line):
    end = head_line.end
    if end.blank and head_line.runs:
        raise ValueError(f"head {head} line {end.line}: blank line carries runs")
    previous = None
    for run in head_line.runs:
        if run.pol not in (0, 1) or run.start > run.end:
            raise ValueError(f"head {head} line {end.line}: bad run {run}")
        if run.start < end.seam_left or run.end >= end.seam_right:
            raise ValueError(f"head {head} line {end.line}: run {run} outside owned columns "
                             f"{end.seam_left} to {end.seam_right - 1}")
        if previous is not None:
            if run.start <= previous.end:
                raise ValueError(f"head {head} line {end.line}: runs out of column order")
            if run.start == previous.end + 1 and run.pol == previous.pol:
                raise ValueError(f"head {head} line {end.line}: runs {previous} and {run} "
                                 "are not maximal")
        previous = run


class Labeler:
    """One head's labeler.

    With after_reset, fragments that have a run on the first line taken carry
    reset_cut, as after a label domain reset.
    """

    def __init__(self, head, slots=SEAM_SLOTS, after_reset=False):
        self.head = head
        self.numbers = count()
        self.previous = []
        self.previous_line = None
        self.previous_seams = None
        self.first_line = None
        self.index = 0
        self.mark_new = after_reset
        self.slot_free_from = [0] * slots
        self.released = deque([0] * LABEL_HOLD_LINES, maxlen=LABEL_HOLD_LINES)
        self.labels_in_use = 0
        self.slots_in_use = 0
        self.peak_labels = 0
        self.peak_slots = 0
        self.slot_overflows = 0

    # Slots are timed in lines taken rather than line numbers, which start again after a pixel reset.
    def take_slot(self):
        for index, free_from in enumerate(self.slot_free_from):
            if free_from is not None and free_from <= self.index:
                self.slot_free_from[index] = None
                return index
        return None

    def free_slot(self, fragment):
        self.slot_free_from[fragment.slot] = self.index + SLOT_REUSE_LINES
        fragment.slot = None

    @property
    def taken(self):
        """True once the labeler has taken a line end since its reset or the last flush line"""
        return self.first_line is not None

    @property
    def line_in_progress(self):
        return None if self.previous_line is None else self.previous_line + 1

    def edge_sides(self, run, seams, previous_seams):
        sides = []
        if self.head > 0:
            left = max(seams[0], previous_seams[0])
            if run.start <= left + LEFT_EDGE_MARGIN:
                sides.append(LEFT_SIDE)
        if self.head < HEADS - 1:
            right = min(seams[1], previous_seams[1])
            if run.end >= right - RIGHT_EDGE_MARGIN:
                sides.append(RIGHT_SIDE)
        return sides

    def unite(self, first, second, result):
        survivor, absorbed = first, second
        if absorbed.seam and not survivor.seam:
            survivor, absorbed = absorbed, survivor
        absorbed.parent = survivor
        survivor.sums.add(absorbed.sums)
        survivor.no_slot |= absorbed.no_slot
        if absorbed.seam:
            result.unions.append(Union(absorbed, survivor))
            self.free_slot(absorbed)
        return survivor

    def number(self, line):
        """Take a line-number entry, written after a label domain reset ahead of line's runs"""
        if self.previous:
            raise ValueError(f"head {self.head}: a line number with fragments open")
        self.previous_line = line - 1
        self.mark_new = True

    def step(self, head_line, flushing=False, flush_line=False):
        """Events of one line.

        With flushing, the line is one that a pixel reset's flush entry ends,
        and flush_line marks the last of them.
        """
        end = head_line.end
        line = end.line
        if self.previous_line is not None and line != self.previous_line + 1:
            raise ValueError(f"head {self.head}: line {line} follows line {self.previous_line}")
        seams = (end.seam_left, end.seam_right)
        if flushing and self.previous_seams is not None:
            seams = self.previous_seams
        previous_seams = seams if self.previous_seams is None else self.previous_seams
        if not flushing:
            check_runs(self.head, head_line)
        result = LabelerLine(line, end.blank, [], [], [], [], [], [], flush_line)
        released = 0

        # connect runs to the previous line
        current = []
        previous = self.previous
        pointer = 0
        for run in head_line.runs:
            while pointer < len(previous) and previous[pointer][0].end < run.start - 1:
                pointer += 1
            found = []
            index = pointer
            while index < len(previous) and previous[index][0].start <= run.end + 1:
                other, fragment = previous[index]
                if other.pol == run.pol:
                    root = fragment.root()
                    if root not in found:
                        found.append(root)
                index += 1

            if found:
                fragment = found[0]
                for other in found[1:]:
                    fragment = self.unite(fragment, other, result)
                    released += 1
            else:
                fragment = Fragment(next(self.numbers), self.head, run.pol)
                fragment.sums.reset_cut = self.mark_new

            fragment.sums.add_run(run, line, self.head)
            if end.overflow:
                fragment.sums.run_overflow = True
            current.append((run, fragment))

        # Take seam slots only after the line's unions, in column order of the edge runs, as the
        # labeler learns the seam positions from the end-of-line entry.
        for run, fragment in current:
            sides = self.edge_sides(run, seams, previous_seams)
            if not sides:
                continue
            root = fragment.root()
            if not root.seam and not root.no_slot:
                slot = self.take_slot()
                if slot is None:
                    root.no_slot = True
                    root.sums.merge_overflow = True
                    self.slot_overflows += 1
                else:
                    root.seam = True
                    root.slot = slot
                    result.new_seams.append(NewSeam(root))
            if root.seam:
                for side in sides:
                    result.edge_runs.append(EdgeRun(root, side, run.pol, run.start, run.end))

        live = {}
        for _, fragment in current:
            live.setdefault(fragment.root(), None)

        # close fragments with no run on this line
        closing = {}
        for _, fragment in previous:
            root = fragment.root()
            if root not in live:
                closing.setdefault(root, None)
        for fragment in closing:
            released += 1
            if fragment.seam:
                result.closes.append(Close(fragment, reset_cut=flushing))
                self.free_slot(fragment)
            elif fragment.sums.area:
                result.records.append(RecordEvent(fragment.sums.record(reset_cut=flushing)))

        # mark what a flush line ends, cuts included
        if flushing:
            for fragment in live:
                fragment.sums.reset_cut = True

        # flush seam fragments and cut long interior ones
        for fragment in live:
            if fragment.seam:
                result.flushes.append(Flush(fragment, fragment.sums))
                fragment.sums = Sums(pol=fragment.sums.pol, merge_overflow=fragment.no_slot)
            elif fragment.sums.first_line <= line - (BLOB_LINES - 1):
                result.records.append(RecordEvent(fragment.sums.record(line, clipped=True)))
                fragment.sums = fragment.sums.after_cut()

        # count labels and slots in use
        self.released.append(released)
        self.labels_in_use = len(live) + sum(self.released)
        self.slots_in_use = sum(1 for free_from in self.slot_free_from
                                if free_from is None or free_from > self.index)
        self.peak_labels = max(self.peak_labels, self.labels_in_use)
        self.peak_slots = max(self.peak_slots, self.slots_in_use)

        self.previous = current
        self.previous_line = line
        self.previous_seams = seams
        if self.first_line is None:
            self.first_line = line
        self.mark_new = False
        self.index += 1
        return result

    def restart(self):
        """Expect line 0 next, as the pixel domain numbers its lines again after the flush line"""
        if self.previous:
            raise ValueError(f"head {self.head}: fragments open after the flush line")
        self.previous_line = -1
        self.first_line = None
