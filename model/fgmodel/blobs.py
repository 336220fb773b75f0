"""Labelers and merger of the four heads"""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

from .labeler import Labeler
from .merger import Merger
from .types import HEADS, HeadLine, LineEnd


@dataclass(frozen=True)
class LineStatistics:
    line: int
    labels: tuple
    slots: tuple
    blobs: int
    reset_cut: bool = False


@dataclass(frozen=True)
class Summary:
    peak_labels: tuple
    peak_slots: tuple
    peak_blobs: int
    slot_overflows: tuple


def check_seams(heads):
    line = heads[0].end.line
    if len(heads) != HEADS:
        raise ValueError(f"line {line}: {len(heads)} heads")
    for head, head_line in enumerate(heads):
        if head_line.end.line != line:
            raise ValueError(f"line {line}: head {head} delivered line {head_line.end.line}")
    if heads[0].end.seam_left != 0:
        raise ValueError(f"line {line}: head 0 seam_left is {heads[0].end.seam_left}")
    for head in range(HEADS - 1):
        if heads[head].end.seam_right != heads[head + 1].end.seam_left:
            raise ValueError(f"line {line}: seam {head} differs between heads {head} and {head + 1}")


class BlobPipeline:
    """The four labelers and the merger.

    With after_reset, the pipeline starts as after a label domain reset, so
    fragments on the first line carry reset_cut.
    """

    def __init__(self, after_reset=False):
        self.labelers = [Labeler(head, after_reset=after_reset) for head in range(HEADS)]
        self.merger = Merger()
        self.statistics = []

    def merge(self, line, results):
        records = self.merger.step(line, results)
        self.statistics.append(LineStatistics(
            line=line,
            labels=tuple(labeler.labels_in_use for labeler in self.labelers),
            slots=tuple(labeler.slots_in_use for labeler in self.labelers),
            blobs=self.merger.blobs_in_use,
            reset_cut=any(result.flush_line for result in results),
        ))
        return records

    def step(self, heads):
        check_seams(heads)
        results = [labeler.step(head_line) for labeler, head_line in zip(self.labelers, heads)]
        return self.merge(heads[0].end.line, results)

    def flush(self, cut_line, ahead=None, partial=None, seams=None, first_unnumbered=None):
        """Records of the flush entry that follows a pixel domain reset.

        cut_line is R, the line that the reset cut off, as the flush entry
        carries it. ahead gives, per head, the whole lines that its labeler took
        after the last line that the pipeline stepped, and partial the runs that
        it took of its line in progress. A labeler without a line number ends
        the lines from first_unnumbered, which the entry gives as a count and
        which is R + 1 when the run encoder wrote no line since the label
        domain reset. seams are the (seam_left, seam_right) pairs of the flush
        entries, used by a labeler that has no seam positions yet.
        """
        ahead = ahead or [[] for _ in range(HEADS)]
        partial = partial or [[] for _ in range(HEADS)]
        flush_line = cut_line + 1
        unnumbered = flush_line if first_unnumbered is None else first_unnumbered
        results = [{} for _ in range(HEADS)]
        for head, labeler in enumerate(self.labelers):
            for head_line in ahead[head]:
                results[head][head_line.end.line] = labeler.step(head_line)

        # end each labeler's own lines up to R, then the empty flush line
        for head, labeler in enumerate(self.labelers):
            start = labeler.line_in_progress
            if start is None:
                if partial[head]:
                    raise ValueError(f"head {head}: runs taken without a line number")
                start = unnumbered
            if not 0 <= start <= flush_line:
                raise ValueError(f"head {head}: line {start} in progress past the flush line {flush_line}")
            positions = labeler.previous_seams or (seams[head] if seams else None)
            if positions is None:
                raise ValueError(f"head {head}: the flush needs seam positions")
            for line in range(start, flush_line + 1):
                runs = partial[head] if line == start else []
                end = LineEnd(line, False, False, *positions)
                results[head][line] = labeler.step(HeadLine(end, list(runs)), flushing=True,
                                                   flush_line=line == flush_line)
            labeler.restart()

        # merge the lines in order
        records = []
        for line in range(min(min(lines) for lines in results), flush_line + 1):
            if any(line not in lines for lines in results):
                raise ValueError(f"line {line} is missing from a labeler at the flush")
            records.extend(self.merge(line, [lines[line] for lines in results]))
        return records

    def number(self, lines):
        """Take the line-number entries that follow a label domain reset, one line per head"""
        for labeler, line in zip(self.labelers, lines):
            labeler.number(line)

    def run(self, lines):
        records = []
        for heads in lines:
            records.extend(self.step(heads))
        return records

    def summary(self):
        return Summary(
            peak_labels=tuple(labeler.peak_labels for labeler in self.labelers),
            peak_slots=tuple(labeler.peak_slots for labeler in self.labelers),
            peak_blobs=self.merger.peak_blobs,
            slot_overflows=tuple(labeler.slot_overflows for labeler in self.labelers),
        )


def records_by_numbering(lines, statistics=None, pixel_resets=()):
    """Records of a run of lines, one list for each line numbering, blob numbers left at 0.

    A pixel domain reset falls before each index of pixel_resets, with the
    labelers between lines, so it cuts off the line after the last one stepped. Its flush records end the list of the numbering
    before it, and the line numbers start again from 0 after it.
    """
    pipeline = BlobPipeline()
    numberings = []
    previous = 0
    for index in sorted(pixel_resets):
        records = pipeline.run(lines[previous:index])
        cut_line = lines[index - 1][0].end.line + 1 if index > previous else 0
        numberings.append(records + pipeline.flush(cut_line))
        previous = index
    numberings.append(pipeline.run(lines[previous:]))
    if statistics is not None:
        statistics.extend(pipeline.statistics)
    return numberings


def label_and_merge(lines, statistics=None, pixel_resets=()):
    """Records of a run of consecutive lines, blob numbers left at 0.

    Pass a list as statistics to receive one LineStatistics per line.
    """
    return [record for records in records_by_numbering(lines, statistics, pixel_resets)
            for record in records]


def record_key(record):
    return (record.close_line, record.text())


def write_records(path, records):
    with open(path, "w") as handle:
        for record in sorted(records, key=record_key):
            handle.write(record.text() + "\n")


def main(arguments=None):
    from .runfile import read_case, read_sketch, write_case

    parser = argparse.ArgumentParser(description="Run the labeler and merger model on run-level cases")
    parser.add_argument("cases", nargs="+", type=Path,
                        help="sketch files or folders holding runs0.txt to runs3.txt")
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args(arguments)

    for case in options.cases:
        if case.is_dir():
            lines = read_case(case)
        else:
            lines = read_sketch(case).head_lines()
        folder = options.output / case.stem
        folder.mkdir(parents=True, exist_ok=True)
        if not case.is_dir():
            write_case(folder, lines)

        pipeline = BlobPipeline()
        records = pipeline.run(lines)
        write_records(folder / "records.txt", records)
        summary = pipeline.summary()
        print(f"{case.stem}: {len(lines)} lines, {len(records)} records, "
              f"peak labels {max(summary.peak_labels)}, peak slots {max(summary.peak_slots)}, "
              f"peak blobs {summary.peak_blobs}, slot overflows {sum(summary.slot_overflows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
