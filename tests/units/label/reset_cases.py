#!/usr/bin/env python3
"""Write the label unit cases around a domain reset, with the model's records"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fgmodel.blobs import BlobPipeline  # noqa: E402
from fgmodel.runfile import Sketch, format_head_line, read_sketch, span_lines as draw  # noqa: E402
from fgmodel.types import HEADS  # noqa: E402

S0 = 3968


class Recorder(BlobPipeline):
    """Pipeline that keeps each merger line end with its mark and records"""

    def __init__(self, **options):
        super().__init__(**options)
        self.ends = []

    def merge(self, line, results):
        records = super().merge(line, results)
        self.ends.append((line, self.statistics[-1].reset_cut, records))
        return records


class Case:
    """Run FIFO rows of the four heads, stepped through the model as they are written"""

    def __init__(self, name, after_reset=False):
        self.name = name
        self.rows = [[] for _ in range(HEADS)]
        self.pipeline = Recorder(after_reset=after_reset)

    def lines(self, lines):
        for heads in lines:
            for head, head_line in enumerate(heads):
                self.rows[head] += format_head_line(head_line)
        self.pipeline.run(lines)

    def number(self, line, heads=range(HEADS)):
        for head in heads:
            self.rows[head].append(f"N {line}")
            self.pipeline.labelers[head].number(line)

    def flush(self, cut_line, count, seams, ahead=None, partial=None):
        """Flush entries on every head, after the whole lines of ahead and the runs of partial"""
        ahead = ahead or [[] for _ in range(HEADS)]
        partial = partial or [[] for _ in range(HEADS)]
        for head in range(HEADS):
            for head_line in ahead[head]:
                self.rows[head] += format_head_line(head_line)
            self.rows[head] += [f"R {run.pol} {run.start} {run.end} {run.isum} {run.csum}"
                                for run in partial[head]]
            self.rows[head].append(f"F {cut_line} {count} {seams[head][0]} {seams[head][1]}")
        self.pipeline.flush(cut_line, ahead, partial, seams, first_unnumbered=cut_line + 1 - count)

    def write(self, folder):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for head in range(HEADS):
            (folder / f"runs{head}.txt").write_text("\n".join(self.rows[head]) + "\n")
        ends, records = [], []
        for line, mark, line_records in self.pipeline.ends:
            ends.append(f"{line} {int(mark)} {len(line_records)}")
            records += sorted(record.text() for record in line_records)
        (folder / "line_ends.txt").write_text("\n".join(ends) + "\n")
        (folder / "records.txt").write_text("".join(text + "\n" for text in records))
        flushed = sum(int(text.split()[5][3]) for text in records)
        print(f"  {self.name}: {len(ends)} line ends, {len(records)} records, {flushed} with reset_cut")


def seams_of(heads):
    return [(head_line.end.seam_left, head_line.end.seam_right) for head_line in heads]


# A dark bar inside head 1 and a bright one across seam 0, on lines 2 to 9
BARS = [(line, pol, x0, x1) for line in range(2, 10) for pol, x0, x1 in ((0, 5000, 5003), (1, S0 - 3, S0 + 2))]


def cases(sketches):
    lines = draw(0, 12, *BARS, (3, 0, 9000, 9001), (4, 0, 9000, 9001))
    seams = seams_of(lines[0])

    # the reset falls between lines, then the web starts again from line 0
    case = Case("flush_between_lines")
    case.lines(lines[:6])
    case.flush(6, 7, seams)
    case.lines(lines[:8])
    yield case

    # head 1 took the runs of line 6, and heads 0 to 2 line 5 while head 3 took part of it
    case = Case("flush_partial_lines")
    case.lines(lines[:5])
    ahead = [[lines[5][head]] for head in range(3)] + [[]]
    partial = [[], [], [], lines[5][3].runs]
    case.flush(6, 7, seams, ahead=ahead, partial=partial)
    case.lines(lines[:4])
    yield case

    # the run FIFOs lost lines 5 and 6, and the reset cut off line 7
    case = Case("flush_lost_lines")
    case.lines(lines[:5])
    case.flush(7, 8, seams)
    case.lines(lines[:3])
    yield case

    # a flush with nothing taken ends the flush line alone, and a second flush at once
    case = Case("flush_nothing_taken", after_reset=True)
    case.flush(40, 0, seams)
    case.flush(0, 1, seams)
    case.lines(lines[:6])
    yield case

    # head 0 took its line-number entry and part of line 30, the others nothing
    later = draw(30, 36, (30, 0, 100, 101), (31, 0, 100, 101), (33, 0, 700, 703), (34, 0, 700, 703))
    case = Case("flush_without_line_numbers", after_reset=True)
    case.number(30, heads=[0])
    case.flush(31, 2, seams, partial=[later[0][0].runs, [], [], []])
    case.lines(lines[:4])
    yield case

    # a label reset dropped lines 100 to 102 under a streak
    streak = draw(103, 114, *[(line, 0, 5000, 5003) for line in range(103, 110)],
                  *[(line, 1, S0 - 2, S0 + 1) for line in range(103, 108)], (105, 0, 6000, 6001))
    case = Case("label_reset_streak")
    case.number(103)
    case.lines(streak)
    yield case

    # a flush on the fourth line of the closes case, with 512 roots open on every head
    closes = read_sketch(sketches / "worst_line_closes.txt").head_lines()
    case = Case("flush_worst_line_closes")
    case.lines(closes[:4])
    case.flush(4, 5, seams_of(closes[0]), partial=[heads.runs for heads in closes[4]])
    case.lines(closes[:6])
    yield case

    # a second flush entry right behind the first, taken while other heads still walk their roots
    case = Case("flush_twice_closes")
    case.lines(closes[:4])
    case.flush(4, 5, seams_of(closes[0]), partial=[heads.runs for heads in closes[4]])
    case.flush(0, 1, seams_of(closes[0]))
    case.lines(closes[:6])
    yield case


def cut_cases():
    """Blobs cut at the 4,096-line limit on a line of a flush"""
    for name, x0, x1, taken in (("flush_cut_inside_head", 5000, 5001, [1]),
                                ("flush_cut_across_seam", S0 - 2, S0 + 1, [0, 1]),
                                ("flush_cut_one_side", S0 - 2, S0 + 1, [1])):
        sketch = Sketch()
        sketch.set_lines(0, 4095)
        sketch.rect(0, 0, 4095, x0, x1)
        lines = sketch.head_lines()
        case = Case(name)
        case.lines(lines[:4095])
        partial = [lines[4095][head].runs if head in taken else [] for head in range(HEADS)]
        case.flush(4095, 4096, seams_of(lines[0]), partial=partial)
        case.lines(lines[:3])
        yield case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sketches", required=True, help="folder with worst_line_closes.txt")
    parser.add_argument("--cuts", action="store_true", help="also write the 4,096-line cut cases")
    options = parser.parse_args()
    for case in cases(Path(options.sketches)):
        case.write(options.folder)
    if options.cuts:
        for case in cut_cases():
            case.write(options.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
