# Whole chain on the short case

import json
import sys
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fgmodel.chain import Dumps, LabelerMissing, Settings, load_labeler, run_case, run_pixels  # noqa: E402
from fgmodel.pixel import UNITY_COEFFICIENT  # noqa: E402
from fgmodel.web import Web, load_case  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "webs"
SHORT = CASES / "ci_short.json"


class FlatWeb:
    """Every head sees one value per line, with chosen heads absent"""

    def __init__(self, levels, absent=()):
        self.levels = levels
        self.lines = len(levels)
        self.absent = set(absent)

    def rows(self):
        for line, level in enumerate(self.levels):
            present = np.array([(line, head) not in self.absent for head in range(4)])
            raw = np.full((4, 4096), level, dtype=np.uint16)
            raw[~present] = 0
            yield line, raw, present


def unity():
    return np.full((4, 4096), UNITY_COEFFICIENT, dtype=np.int64)


def test_first_line_loads_and_blank_line_keeps_background():
    levels = [1000, 700, 700, 700, 790]
    web = FlatWeb(levels, absent={(1, 2), (2, 2), (3, 2)})
    result = run_pixels(web, Settings(), unity())
    assert all(not head.runs for head in result.lines[0])

    # every live head sees the drop as one dark run over its owned span
    line = result.lines[1]
    assert [len(head.runs) for head in line] == [1, 1, 0, 1]
    assert line[2].end.blank and not line[2].end.overflow
    assert (line[1].runs[0].start, line[1].runs[0].end) == (3968, 7807)
    assert line[0].runs[0].csum == 300 * 3968

    # the blank head reloads its background on its first line back
    assert not result.lines[4][2].runs and not result.lines[4][2].end.blank
    assert result.missed_lines == [0, 0, 3, 0]


def test_seam_positions_in_line_ends():
    settings = Settings.from_case({"seams": {"offset_target": 2}})
    result = run_pixels(FlatWeb([1000] * 4), settings, unity())
    ends = [[head.end for head in line] for line in result.lines]
    assert [(end.seam_left, end.seam_right) for end in ends[0]] == [
        (0, 3969), (3969, 7810), (7810, 11651), (11651, 15619)]
    assert ends[3][3].seam_right == 15616 + 3 * 2


@pytest.mark.parametrize("reset_line", [3, 20, 25])
def test_pixel_reset_keeps_seams_continuous(tmp_path, reset_line):
    settings = Settings.from_case({"seams": {"offset_target": 16}})
    dumps = Dumps(tmp_path, pixels=False)
    try:
        result = run_pixels(FlatWeb([1000] * 30), settings, unity(), dumps, reset_line=reset_line)
    finally:
        dumps.close()
    assert result.after_reset == reset_line and len(result.lines) == reset_line + 30

    # every applied offset moves by at most one column from one started line to the next
    rows = [[int(value) for value in row.split()] for row in (tmp_path / "seams.txt").read_text().splitlines()]
    assert [row[0] for row in rows] == list(range(reset_line + 1)) + list(range(30))
    for before, after in zip(rows, rows[1:]):
        assert all(abs(b - a) <= 1 for a, b in zip(before[1:4], after[1:4])), (before, after)
    assert result.final_offsets == (16, 16, 16)

    # the first line after the reset reloads the background, so it has no runs
    assert [line[0].end.line for line in result.lines[reset_line - 1:reset_line + 1]] == [reset_line - 1, 0]
    assert not any(head.runs for head in result.lines[reset_line])


def test_register_writes():
    case = load_case(SHORT)
    writes = Settings.from_case(case["registers"]).writes()
    assert (0x0002_0004, 16) in writes and (0x0002_0210, 64) in writes
    assert (0x0003_0000, 32) in writes and (0x0003_0004, 16) in writes
    assert Settings.from_case({"seams": {"offset_target": -16}}).writes()[0] == (0x0002_0018, 0x30)
    assert Settings().writes() == []


def test_short_case_pixel_path():
    case = load_case(SHORT)
    web = Web(case)
    started = time.monotonic()
    result = run_pixels(web, Settings.from_case(case["registers"]), web.coefficients())
    assert time.monotonic() - started < 30
    assert result.lines[30][3].end.blank and not result.lines[30][3].runs
    assert result.missed_lines == [0, 0, 0, 1]
    assert sum(result.overflow_lines) == 0
    held = [(window.seam, window.last_line) for window in result.windows if window.held]
    assert held == [(2, 31)]
    assert all(window.peak_shift == 0 for window in result.windows if window.accepted)
    assert result.final_gains[2] < 16384 < result.final_gains[3]


def test_short_case_end_to_end(tmp_path):
    try:
        load_labeler()
    except LabelerMissing as error:
        pytest.skip(f"labeler and merger model not present: {error}")
    started = time.monotonic()
    summary = run_case(SHORT, tmp_path, progress=lambda text: None)
    assert time.monotonic() - started < 60
    for name in ["head0.u16", "present.txt", "coefficients3.hex", "registers.txt", "runs2.txt",
                 "pixels1.txt", "correlator.txt", "seams.txt", "history.u8", "records.txt",
                 "thumbnails.txt", "thumbnails.u8", "truth.json", "stats.json"]:
        assert (tmp_path / name).stat().st_size > 0, name
    assert (tmp_path / "history.u8").stat().st_size == 48 * 16384
    assert (tmp_path / "head3.u16").stat().st_size == 48 * 4096 * 2

    # one clean record per defect, and nothing else
    stats = json.loads((tmp_path / "stats.json").read_text())
    assert stats["defects"] == 7 and stats["clean_defects"] == 7
    assert stats["false_alarms"] == 0
    records = (tmp_path / "records.txt").read_text().splitlines()
    assert len(records) == summary["records"] == 7
    u_shape = [line for line in records if line.split()[4] == "7"]
    assert len(u_shape) == 1
    thumbnails = (tmp_path / "thumbnails.txt").read_text().splitlines()
    assert len(thumbnails) == 7 and all(line.split()[5] == "cut" for line in thumbnails)
    assert (tmp_path / "thumbnails.u8").stat().st_size == 7 * 32 * 16


def test_missing_labeler_fails_the_command_line(tmp_path, monkeypatch):
    import fgmodel.chain as chain
    from fgmodel.__main__ import main

    monkeypatch.setattr(chain, "LABELER_MODULES", ("no_such_module",))
    assert main(["run", str(SHORT), "--out", str(tmp_path), "--no-pixels"]) == 2
    assert (tmp_path / "runs0.txt").exists() and not (tmp_path / "records.txt").exists()
