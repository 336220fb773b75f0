# Blob labeler rules

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fgmodel.labeler import LEFT_SIDE, RIGHT_SIDE, Labeler  # noqa: E402
from fgmodel.runfile import frame_seams  # noqa: E402
from fgmodel.types import HeadLine, LineEnd, Run  # noqa: E402

S0, S1, S2 = frame_seams((0, 0, 0))[0]


def head_line(head, line, runs, offsets=(0, 0, 0), blank=False, overflow=False):
    seams, width = frame_seams(offsets)
    bounds = [0] + seams + [width]
    end = LineEnd(line, blank, overflow, bounds[head], bounds[head + 1])
    return HeadLine(end, [Run(pol, start, end, 10 * (end - start + 1), end - start + 1)
                          for pol, start, end in runs])


def feed(labeler, rows, first=0, **options):
    """Step a labeler through lines first, first + 1, ... and return its results"""
    return [labeler.step(head_line(labeler.head, first + index, runs, **options))
            for index, runs in enumerate(rows)]


def records(results):
    return [event.record for result in results for event in result.records]


# connectivity
def test_diagonal_runs_connect():
    labeler = Labeler(1)
    found = records(feed(labeler, [[(0, 5000, 5001)], [(0, 5002, 5003)], []]))
    assert len(found) == 1
    assert found[0].area == 4 and found[0].line_count == 2


def test_runs_two_columns_apart_stay_apart():
    labeler = Labeler(1)
    found = records(feed(labeler, [[(0, 5000, 5001)], [(0, 5003, 5004)], []]))
    assert sorted(record.area for record in found) == [2, 2]


def test_polarities_stay_apart():
    labeler = Labeler(2)
    found = records(feed(labeler, [[(0, 9000, 9003)], [(1, 9000, 9003)], []]))
    assert sorted(record.polarity for record in found) == [0, 1]


def test_record_fields_of_closed_fragment():
    labeler = Labeler(2)
    results = feed(labeler, [[(0, 9000, 9003)], [(0, 8998, 9001)], [(0, 9002, 9002)], []], first=40)
    assert [len(result.records) for result in results] == [0, 0, 0, 1]
    record = results[3].records[0].record
    assert (record.first_line, record.line_count, record.close_line) == (40, 3, 43)
    assert (record.x_min, record.x_max, record.area) == (8998, 9003, 9)
    assert (record.intensity_sum, record.contrast_sum) == (90, 9)
    assert record.heads == 0b0100 and record.polarity == 0
    assert not (record.clipped or record.run_overflow or record.merge_overflow)


def test_blank_line_closes_every_fragment():
    labeler = Labeler(0)
    results = feed(labeler, [[(0, 100, 101), (1, 200, 201)]])
    results.append(labeler.step(head_line(0, 1, [], blank=True)))
    assert len(results[1].records) == 2


def test_union_joins_fragments_and_frees_one_label():
    labeler = Labeler(1)
    results = feed(labeler, [[(0, 5000, 5000), (0, 5004, 5004)], [(0, 5000, 5004)], []])
    assert len(records(results)) == 1
    assert records(results)[0].area == 7
    assert labeler.labels_in_use == 2


# seam-edge runs
@pytest.mark.parametrize("end, edge", [(S1 - 4, True), (S1 - 5, False)])
def test_right_edge_margin(end, edge):
    labeler = Labeler(1)
    result = feed(labeler, [[(0, end - 5, end)]])[0]
    assert bool(result.new_seams) == edge
    assert [event.side for event in result.edge_runs] == ([RIGHT_SIDE] if edge else [])


@pytest.mark.parametrize("start, edge", [(S0 + 3, True), (S0 + 4, False)])
def test_left_edge_margin(start, edge):
    labeler = Labeler(1)
    result = feed(labeler, [[(0, start, start + 5)]])[0]
    assert bool(result.new_seams) == edge
    assert [event.side for event in result.edge_runs] == ([LEFT_SIDE] if edge else [])


def test_edge_margins_use_previous_line_seams():
    # seam 0 moves right by one: the left edge takes the larger position of the two lines
    labeler = Labeler(1)
    labeler.step(head_line(1, 0, []))
    result = labeler.step(head_line(1, 1, [(0, S0 + 4, S0 + 4)], offsets=(1, 0, 0)))
    assert result.edge_runs

    # seam 0 moves left by one: the right edge of head 0 takes the smaller position
    labeler = Labeler(0)
    labeler.step(head_line(0, 0, []))
    result = labeler.step(head_line(0, 1, [(0, S0 - 5, S0 - 4)], offsets=(-1, 0, 0)))
    assert [event.side for event in result.edge_runs] == [RIGHT_SIDE]
    result = labeler.step(head_line(0, 2, [(0, S0 - 11, S0 - 6)], offsets=(-1, 0, 0)))
    assert not result.edge_runs


def test_first_line_uses_its_own_seams():
    labeler = Labeler(1)
    result = labeler.step(head_line(1, 7, [(0, S0 + 4, S0 + 4)], offsets=(1, 0, 0)))
    assert result.edge_runs
    labeler = Labeler(1)
    result = labeler.step(head_line(1, 7, [(0, S0 + 5, S0 + 5)], offsets=(1, 0, 0)))
    assert not result.edge_runs


def test_outer_heads_have_one_edge():
    width = frame_seams((0, 0, 0))[1]
    assert Labeler(0).edge_sides(Run(0, 0, 0, 0, 0), (0, S0), (0, S0)) == []
    assert Labeler(3).edge_sides(Run(0, width - 1, width - 1, 0, 0), (S2, width), (S2, width)) == []


def test_run_on_both_edges_reports_both():
    labeler = Labeler(1)
    result = feed(labeler, [[(0, S0, S1 - 1)]])[0]
    assert len(result.new_seams) == 1
    assert sorted(event.side for event in result.edge_runs) == [LEFT_SIDE, RIGHT_SIDE]


# seam slots
def test_slots_go_in_column_order():
    labeler = Labeler(1, slots=2)
    result = feed(labeler, [[(0, S0, S0), (0, S1 - 3, S1 - 3), (0, S1 - 1, S1 - 1)], []])
    assert [event.fragment.sums.area for event in result[0].new_seams] == [0, 0]
    assert [event.start for event in result[0].edge_runs] == [S0, S1 - 3]
    found = records(result)
    assert len(found) == 1 and found[0].merge_overflow and found[0].x_min == S1 - 1
    assert labeler.slot_overflows == 1


def test_closed_slot_is_free_from_line_n_plus_3():
    labeler = Labeler(1, slots=1)
    # line 10 takes the slot, the fragment closes on line 11
    results = feed(labeler, [[(0, S0, S0)], [], [(0, S0, S0)], [], [(0, S0, S0)], []], first=10)
    assert len(results[0].new_seams) == 1 and len(results[1].closes) == 1
    assert not results[2].new_seams
    assert results[3].records[0].record.merge_overflow
    assert len(results[4].new_seams) == 1


def test_absorbed_slot_is_free_from_line_n_plus_3():
    labeler = Labeler(1, slots=2)
    results = feed(labeler, [
        [(0, S0, S0), (0, S0 + 2, S0 + 2)],      # line 0: two seam fragments
        [(0, S0, S0 + 2)],                       # line 1: joined, one slot freed
        [(0, S0, S0)],
        [(0, S0, S0), (0, S0 + 2, S0 + 2)],      # line 3: a new fragment finds no slot
        [(0, S0, S0), (0, S0 + 5, S0 + 5)],
    ])
    assert len(results[0].new_seams) == 2
    assert len(results[1].unions) == 1
    assert not results[3].new_seams
    assert labeler.slot_overflows == 1

    labeler = Labeler(1, slots=2)
    results = feed(labeler, [
        [(0, S0, S0), (0, S0 + 2, S0 + 2)],
        [(0, S0, S0 + 2)],
        [(0, S0, S0)],
        [(0, S0, S0)],
        [(0, S0, S0), (0, S0 + 2, S0 + 2)],      # line 4: the freed slot is taken
    ])
    assert len(results[4].new_seams) == 1 and labeler.slot_overflows == 0


def test_fragment_without_slot_never_retries():
    labeler = Labeler(1, slots=1)
    results = feed(labeler, [
        [(0, S0, S0), (0, S1 - 2, S1 - 1)],      # the right-hand fragment finds no slot
        [(0, S1 - 2, S1 - 1)],                   # the slot is free again from line 4
        [(0, S1 - 2, S1 - 1)],
        [(0, S1 - 2, S1 - 1)],
        [(0, S1 - 2, S1 - 1)],
        [],
    ])
    assert all(not result.new_seams for result in results[1:])
    found = records(results)
    assert len(found) == 1 and found[0].merge_overflow and found[0].line_count == 5


def test_slots_are_taken_after_the_line_unions():
    labeler = Labeler(1, slots=2)
    results = feed(labeler, [
        [(0, S0, S0 + 20)],                                      # S takes a slot
        [(0, S0 + 12, S0 + 20)],
        [(0, S0 + 5, S0 + 8), (0, S0 + 12, S0 + 20)],            # A is interior
        # A reaches the left edge and a later run joins it to S, B reaches the right edge
        [(0, S0, S0 + 6), (0, S0 + 8, S0 + 20), (0, S1 - 2, S1 - 1)],
        [],
    ])
    seam = results[0].new_seams[0].fragment
    line = results[3]
    assert not line.unions
    assert [(event.fragment, event.side, event.start) for event in line.edge_runs] == [
        (seam, LEFT_SIDE, S0), (line.new_seams[0].fragment, RIGHT_SIDE, S1 - 2)]
    assert len(line.new_seams) == 1
    assert labeler.slot_overflows == 0
    assert len(results[4].closes) == 2 and not records(results)


def test_flushes_carry_merge_overflow_after_a_refused_union():
    labeler = Labeler(1, slots=1)
    results = feed(labeler, [
        [(0, S0, S0 + 1), (0, S0 + 3, S0 + 4)],      # the second fragment finds no slot
        [(0, S0, S0 + 4)],                           # and joins the seam fragment
        [(0, S0, S0 + 1)],
        [],
    ])
    assert labeler.slot_overflows == 1
    assert [result.flushes[0].sums.merge_overflow for result in results[1:3]] == [True, True]


def test_union_of_seam_and_interior_keeps_seam():
    labeler = Labeler(1)
    results = feed(labeler, [[(0, S0 + 1, S0 + 1), (0, S0 + 10, S0 + 10)],
                             [(0, S0 + 1, S0 + 10)], []])
    assert len(results[0].new_seams) == 1
    assert not results[1].unions
    assert results[1].flushes[0].sums.area == 11
    assert len(results[2].closes) == 1 and not records(results)


# flushes
def test_first_flush_carries_interior_sums():
    labeler = Labeler(1)
    results = feed(labeler, [[(0, S0 + 10, S0 + 12)], [(0, S0 + 5, S0 + 11)],
                             [(0, S0 + 1, S0 + 6)], [(0, S0 + 2, S0 + 3)], []], first=100)
    assert not results[0].flushes and not results[1].flushes
    first_flush = results[2].flushes[0].sums
    assert (first_flush.first_line, first_flush.last_line, first_flush.area) == (100, 102, 16)
    second_flush = results[3].flushes[0].sums
    assert (second_flush.first_line, second_flush.area, second_flush.x_min) == (103, 2, S0 + 2)
    assert len(results[4].closes) == 1 and not results[4].flushes


def test_run_overflow_marks_fragments_on_the_line():
    labeler = Labeler(2)
    results = feed(labeler, [[(0, 9000, 9001)], [(0, 9000, 9001), (0, 9500, 9500)]], overflow=False)
    results.append(labeler.step(head_line(2, 2, [(0, 9000, 9001)], overflow=True)))
    results += feed(labeler, [[(0, 9000, 9001)], []], first=3)
    found = sorted(records(results), key=lambda record: record.x_min)
    assert [record.run_overflow for record in found] == [True, False]


# 4,096-line cut of interior fragments
def streak(labeler, lines, first=0):
    runs = [(0, 9000, 9001)]
    return [labeler.step(head_line(labeler.head, first + index, runs if index < lines else []))
            for index in range(lines + 1)]


def test_interior_cut_at_4096_lines():
    labeler = Labeler(2)
    found = records(streak(labeler, 5000, first=10))
    assert [(record.first_line, record.line_count, record.clipped) for record in found] == [
        (10, 4096, True), (4106, 904, False)]
    assert found[0].close_line == 4105 and found[1].close_line == 5010
    assert found[0].area == 8192 and found[1].area == 1808


def test_cut_on_last_line_leaves_no_empty_record():
    labeler = Labeler(2)
    found = records(streak(labeler, 4096))
    assert [(record.first_line, record.line_count, record.clipped) for record in found] == [
        (0, 4096, True)]


def test_merge_overflow_survives_a_cut():
    labeler = Labeler(1, slots=0)
    results = [labeler.step(head_line(1, line, [(0, S0, S0 + 1)] if line < 4200 else []))
               for line in range(4201)]
    found = records(results)
    assert [(record.clipped, record.merge_overflow) for record in found] == [(True, True), (False, True)]


# label bookkeeping
def test_labels_held_two_lines_after_close():
    labeler = Labeler(2)
    feed(labeler, [[(0, 9000, 9000), (0, 9002, 9002), (0, 9004, 9004)]])
    counts = []
    for line in range(1, 5):
        labeler.step(head_line(2, line, []))
        counts.append(labeler.labels_in_use)
    assert counts == [3, 3, 3, 0]
    assert labeler.peak_labels == 3


# malformed input
@pytest.mark.parametrize("runs, message", [
    ([(0, 9005, 9006), (0, 9000, 9001)], "column order"),
    ([(0, 9000, 9001), (0, 9002, 9003)], "not maximal"),
    ([(0, S1 - 1, S1)], "outside owned columns"),
    ([(2, 9000, 9001)], "bad run"),
])
def test_malformed_runs_are_refused(runs, message):
    with pytest.raises(ValueError, match=message):
        Labeler(2).step(head_line(2, 0, runs))


def test_line_numbers_must_follow_on():
    labeler = Labeler(2)
    labeler.step(head_line(2, 5, []))
    with pytest.raises(ValueError, match="follows"):
        labeler.step(head_line(2, 7, []))


def test_blank_line_with_runs_is_refused():
    with pytest.raises(ValueError, match="blank"):
        Labeler(2).step(head_line(2, 0, [(0, 9000, 9001)], blank=True))

