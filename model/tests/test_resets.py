# Records across domain resets

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fgmodel.blobs import BlobPipeline, records_by_numbering  # noqa: E402
from fgmodel.chain import run_case  # noqa: E402
from fgmodel.labeler import Labeler  # noqa: E402
from fgmodel.runfile import Sketch, span_lines as draw  # noqa: E402
from fgmodel.thumbnails import cut_before_reset  # noqa: E402
from fgmodel.types import HeadLine, LineEnd, Record, Run  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
S0, S1 = 3968, 7808


def texts(records):
    return sorted((record.close_line, record.heads, record.first_line, record.line_count, record.area,
                   record.reset_cut) for record in records)


# A dark bar inside head 1 and a bright one across seam 0, on lines 2 to 9, with the reset before line 6
BARS = [(line, pol, x0, x1) for line in range(2, 10)
        for pol, x0, x1 in ((0, 5000, 5003), (1, S0 - 3, S0 + 2))]


def test_flush_closes_every_open_blob_with_the_mark():
    lines = draw(0, 12, *BARS)
    before, after = records_by_numbering(lines[:6] + lines, pixel_resets=[6])

    # both bars close on line 6, the line in progress, marked
    assert texts(before) == [(6, 0b0010, 2, 4, 16, True), (6, 0b0011, 2, 4, 24, True)]

    # the web sent again from line 0 joins nothing from before the reset
    assert texts(after) == [(10, 0b0010, 2, 8, 32, False), (10, 0b0011, 2, 8, 48, False)]


def test_flush_marks_only_what_it_closes():
    short = [(line, 0, 6000, 6001) for line in (2, 3)]
    lines = draw(0, 9, *BARS, *short)
    before, _ = records_by_numbering(lines[:6] + lines[:10], pixel_resets=[6])
    closed = [record for record in before if record.x_min == 6000]
    assert [(record.close_line, record.reset_cut) for record in closed] == [(4, False)]


def test_record_flag_is_bit_20():
    record = Record(heads=1, polarity=0, clipped=False, run_overflow=False, merge_overflow=False,
                    first_line=7, line_count=2, x_min=1, x_max=2, area=3, intensity_sum=4,
                    contrast_sum=5, reset_cut=True)
    packed = record.pack(9)
    assert int.from_bytes(packed, "little") >> 20 & 0xFFF == 1
    assert Record.unpack(packed) == Record(**{**record.__dict__, "blob": 9})
    assert record.text().split()[5] == "0001"


def runs_of(lines, line, head):
    return lines[line][head].runs


def test_partial_line_counts_its_taken_runs():
    lines = draw(0, 9, *BARS)
    pipeline = BlobPipeline()
    pipeline.run(lines[:6])

    # head 1 had taken its runs of line 6, whose end was lost in the reset
    partial = [[], runs_of(lines, 6, 1), [], []]
    records = pipeline.flush(6, partial=partial)
    assert texts(records) == [(7, 0b0010, 2, 5, 20, True), (7, 0b0011, 2, 5, 27, True)]


def test_each_labeler_ends_its_own_lines():
    lines = draw(0, 9, *BARS)
    pipeline = BlobPipeline()
    pipeline.run(lines[:5])

    # heads 0 to 2 took line 5, head 3 had taken part of it, and the reset cut off line 6
    ahead = [[lines[5][head]] for head in range(3)] + [[]]
    partial = [[], [], [], runs_of(lines, 5, 3)]
    records = pipeline.flush(6, ahead=ahead, partial=partial)
    assert texts(records) == [(6, 0b0010, 2, 4, 16, True), (6, 0b0011, 2, 4, 24, True)]
    assert [(entry.line, entry.reset_cut) for entry in pipeline.statistics][-3:] == [
        (5, False), (6, False), (7, True)]

    # the next line is line 0 of the new numbering
    pipeline.run(draw(0, 2))


def test_lines_lost_in_the_run_fifo_end_empty():
    lines = draw(0, 9, *BARS)
    pipeline = BlobPipeline()
    pipeline.run(lines[:5])

    # the run FIFOs held lines 5 and 6 when the reset cut off line 7
    records = pipeline.flush(7)
    assert texts(records) == [(5, 0b0010, 2, 3, 12, True), (5, 0b0011, 2, 3, 18, True)]
    assert [(entry.line, entry.reset_cut) for entry in pipeline.statistics][-4:] == [
        (5, False), (6, False), (7, False), (8, True)]


def test_flush_with_nothing_taken_ends_the_flush_line():
    pipeline = BlobPipeline(after_reset=True)
    assert pipeline.flush(40, seams=[(0, S0), (S0, S1), (S1, 11648), (11648, 15616)]) == []
    assert [(entry.line, entry.reset_cut) for entry in pipeline.statistics] == [(41, True)]

    # the labelers then expect line 0
    lines = draw(0, 2, (0, 0, 100, 101), (1, 0, 100, 101))
    assert [record.first_line for record in pipeline.run(lines)] == [0]


def test_labeler_without_a_line_number_ends_the_entry_lines():
    lines = draw(30, 33, (30, 0, 100, 101), (31, 0, 100, 101))
    pipeline = BlobPipeline(after_reset=True)

    # head 0 took its line-number entry and the runs of line 30, the others took nothing
    pipeline.labelers[0].number(30)
    seams = [(end.seam_left, end.seam_right) for end in (head.end for head in lines[0])]
    records = pipeline.flush(31, partial=[lines[0][0].runs, [], [], []], seams=seams, first_unnumbered=30)
    assert [(record.first_line, record.close_line, record.reset_cut) for record in records] == [
        (30, 31, True)]
    assert [(entry.line, entry.reset_cut) for entry in pipeline.statistics] == [
        (30, False), (31, False), (32, True)]


def test_second_flush_without_a_line_between():
    lines = draw(0, 9, *BARS)
    pipeline = BlobPipeline()
    pipeline.run(lines[:6])
    pipeline.flush(6)
    count = len(pipeline.statistics)

    # the encoder kept R = 0, so the labelers end line 0 and the flush line 1
    assert pipeline.flush(0) == []
    assert [(entry.line, entry.reset_cut) for entry in pipeline.statistics[count:]] == [
        (0, False), (1, True)]
    pipeline.run(draw(0, 1))


def seam_line(line, seam_run):
    runs = [Run(0, S0 - 2, S0 - 1, 10, 10)] if seam_run else []
    return HeadLine(LineEnd(line, False, False, 0, S0), runs)


def test_slots_are_timed_in_lines_taken():
    labeler = Labeler(0, slots=1)
    for line in (100, 101):
        labeler.step(seam_line(line, True))

    # the slot of the fragment closed by the flush is free from the third line after it
    labeler.step(seam_line(102, False), flushing=True)
    labeler.step(seam_line(103, False), flushing=True)
    labeler.restart()
    taken = [bool(labeler.step(seam_line(line, seam_run)).new_seams)
             for line, seam_run in enumerate((True, False, True, True))]
    assert taken == [False, False, True, False]
    assert labeler.slot_overflows == 1


def test_label_reset_marks_fragments_of_the_first_line():
    lines = draw(40, 46, (40, 0, 100, 103), (41, 0, 100, 103), (43, 0, 200, 201))
    pipeline = BlobPipeline(after_reset=True)
    records = pipeline.run(lines)
    assert [(record.first_line, record.reset_cut) for record in records] == [(40, True), (43, False)]




def test_label_reset_over_three_line_ends():
    speck = [(line, 0, 6000, 6001) for line in (105, 106)]
    lines = draw(48, 112, *[(line, 0, 5000, 5003) for line in range(50, 110)], *speck)

    # the encoders drop lines 100 to 102 and number line 103 ahead of its runs, so only the
    # blob that has a run on line 103 is marked
    pipeline = BlobPipeline()
    pipeline.number([103] * 4)
    records = pipeline.run(lines[103 - 48:])
    assert sorted((record.first_line, record.line_count, record.reset_cut) for record in records) == [
        (103, 7, True), (105, 2, False)]


def bar_lines(last, x0, x1):
    sketch = Sketch()
    sketch.set_lines(0, last)
    sketch.rect(0, 0, last, x0, x1)
    return sketch.head_lines()


def test_cut_on_a_flush_line_inside_a_head():
    lines = bar_lines(4095, 5000, 5001)
    pipeline = BlobPipeline()
    pipeline.run(lines[:4095])
    records = pipeline.flush(4095, partial=[[], runs_of(lines, 4095, 1), [], []])
    assert [(record.first_line, record.line_count, record.clipped, record.reset_cut)
            for record in records] == [(0, 4096, True, True)]


def test_cut_on_a_flush_line_across_a_seam():
    lines = bar_lines(4095, S0 - 2, S0 + 1)
    for taken in ([1], [0, 1]):
        pipeline = BlobPipeline()
        pipeline.run(lines[:4095])
        partial = [runs_of(lines, 4095, head) if head in taken else [] for head in range(4)]
        records = pipeline.flush(4095, partial=partial)
        assert [(record.first_line, record.line_count, record.clipped, record.reset_cut)
                for record in records] == [(0, 4096, True, True)], taken


def test_reset_case_records_and_thumbnails(tmp_path):
    summary = run_case(ROOT / "tests" / "cases" / "webs" / "pixel_reset_offsets.json", tmp_path,
                       progress=lambda text: None)
    records = (tmp_path / "records.txt").read_text().splitlines()
    assert summary["records"] == len(records)
    flushed = [text for text in records if text.split()[5][3] == "1"]
    assert flushed and all(int(text.split()[0]) == 24 for text in flushed)
    index = [line.split() for line in (tmp_path / "thumbnails.txt").read_text().splitlines()]
    assert all(index[records.index(text)][5] == "dropped" for text in flushed)


def test_thumbnails_before_a_reset():
    class Ring:
        lines = 100

        def read(self, first, count, newest, column, width):
            return [[0] * width] * count

    def record(close, flag=False):
        return Record(1, 0, False, False, False, close - 4, 4, 100, 103, 16, 1, 1, reset_cut=flag)

    cuts = cut_before_reset([record(30), record(303), record(299, True), record(93)], Ring(), 300, 16, 8)
    assert [thumbnail.state for thumbnail in cuts] == ["cut", "dropped", "dropped", "raced"]
