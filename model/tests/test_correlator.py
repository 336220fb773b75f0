# Overlap correlator and seam control

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fgmodel.correlator import (SHIFTS, Correlator, SeamControl, SeamSettings,  # noqa: E402
                                accept, gain_change, pick_peak)

WINDOW = 16


def overlap_pair(rng, shift, noise=2.0, level=1800, grain=60, gain=1.0):
    """Head c and head c + 1 lines that see one textured web, head c + 1 moved by shift"""
    web = level + rng.uniform(-grain, grain, 8192)
    left = web[:4096] + rng.normal(0, noise, 4096)
    right = gain * web[3840 + shift:3840 + shift + 4096] + rng.normal(0, noise, 4096)
    return (np.clip(np.rint(left), 0, 4095).astype(np.int64),
            np.clip(np.rint(right), 0, 4095).astype(np.int64))


def four_heads(rng, gains=(1.0, 1.0, 1.0, 1.0), level=1800, grain=60):
    """Lines of four heads at zero offsets that see one textured web"""
    web = level + rng.uniform(-grain, grain, 16384)
    return [np.clip(np.rint(gain * web[3840 * head:3840 * head + 4096] + rng.normal(0, 2.0, 4096)),
                    0, 4095).astype(np.int64) for head, gain in enumerate(gains)]


def correlate(lines):
    correlator = Correlator()
    for left, right in lines:
        correlator.add(left, right)
    return correlator


def test_sums_by_hand():
    left = np.zeros(4096, dtype=np.int64)
    right = np.zeros(4096, dtype=np.int64)
    left[3840 + 100] = 10     # a(3940) = 10, a(3941) = -10
    right[100] = 3            # b(100) = 3, b(101) = -3
    correlator = correlate([(left, right)])
    products = dict(zip(SHIFTS.tolist(), correlator.products.tolist()))
    assert products[0] == 10 * 3 + (-10) * (-3)
    assert products[1] == (-10) * 3
    assert products[-1] == 10 * (-3)
    assert products[5] == 0
    assert correlator.left_sums.tolist() == [10] * 33
    assert correlator.right_sum == 3


@pytest.mark.parametrize("shift", [-16, -7, 0, 5, 16])
def test_finds_known_shift(shift):
    rng = np.random.default_rng(100 + shift)
    correlator = correlate([overlap_pair(rng, shift) for _ in range(WINDOW)])
    peak_shift, peak, runner_up = pick_peak(correlator.products)
    assert peak_shift == shift
    assert accept(peak, runner_up, SeamSettings(min_energy=16))


def test_plain_web_is_not_accepted():
    rng = np.random.default_rng(3)
    lines = [overlap_pair(rng, 4, grain=0) for _ in range(256)]
    peak_shift, peak, runner_up = pick_peak(correlate(lines).products)
    assert not accept(peak, runner_up, SeamSettings())


def test_ties_go_to_small_then_negative_shift():
    flat = np.zeros(33, dtype=np.int64)
    assert pick_peak(flat) == (0, 0, 0)
    twin = flat.copy()
    twin[16 - 3] = twin[16 + 3] = 50
    assert pick_peak(twin)[0] == -3
    twin[16 + 2] = 50
    assert pick_peak(twin)[0] == 2


def test_runner_up_skips_neighbours():
    values = np.zeros(33, dtype=np.int64)
    values[16] = 1000
    values[17] = 990
    values[16 - 2] = 100
    assert pick_peak(values) == (0, 1000, 100)
    settings = SeamSettings(min_energy=0, margin_shift=3)
    assert accept(1000, 875, settings)
    assert not accept(1000, 876, settings)
    assert not accept(0, -5, settings)


def test_min_energy():
    settings = SeamSettings(min_energy=2, margin_shift=3)
    assert accept(2 * 65536, 0, settings)
    assert not accept(2 * 65536 - 1, 0, settings)


# seam gain direction

@pytest.mark.parametrize("seam, reference, left, right, expected", [
    (1, 1, 1000, 1100, (2, -16)),   # far head right of the reference, too bright
    (1, 1, 1000, 900, (2, 16)),
    (1, 1, 1000, 1001, (2, 0)),     # inside the tolerance of 1000 >> 9
    (0, 1, 1100, 1000, (0, -16)),   # far head left of the reference, too bright
    (0, 1, 900, 1000, (0, 16)),
    (2, 1, 1000, 1100, (3, -16)),
    (0, 0, 1000, 1100, (1, -16)),
    (2, 3, 1000, 1100, (2, 16)),
    (2, 3, 1100, 1000, (2, -16)),
])
def test_gain_step_direction(seam, reference, left, right, expected):
    assert gain_change(seam, reference, left, right, SeamSettings()) == expected


def test_tolerance_is_strict():
    settings = SeamSettings(gain_tolerance_shift=4)
    assert gain_change(1, 1, 1600, 1700, settings) == (2, 0)
    assert gain_change(1, 1, 1600, 1701, settings) == (2, -16)
    assert gain_change(1, 1, 1600, 1499, settings) == (2, 16)


# seam control

def control(window=WINDOW, targets=(0, 0, 0), gains=(16384,) * 4, reference=1, **options):
    settings = [SeamSettings(window_lines=window, min_energy=16, **options)] * 3
    return SeamControl(settings, targets, gains, reference)


def test_slew_one_column_per_line():
    seams = control(targets=(5, -3, 0))
    applied = [seams.start_line(line)[0] for line in range(7)]
    assert [offsets[0] for offsets in applied] == [1, 2, 3, 4, 5, 5, 5]
    assert [offsets[1] for offsets in applied] == [-1, -2, -3, -3, -3, -3, -3]


def test_target_takes_effect_two_lines_after_window():
    rng = np.random.default_rng(11)
    seams = control()
    history = []
    for line in range(WINDOW + 4):
        offsets, _ = seams.start_line(line)
        history.append(offsets[1])
        left, right = overlap_pair(rng, 3)
        seams.add_line([left, left, right, right])
        windows = seams.end_line(line)
        if line == WINDOW - 1:
            assert windows[1].accepted and windows[1].peak_shift == 3
    assert history[WINDOW] == 0
    assert history[WINDOW + 1:WINDOW + 4] == [1, 2, 3]


def test_blank_head_holds_window():
    rng = np.random.default_rng(12)
    seams = control(targets=(2, 2, 2))
    for line in range(WINDOW):
        seams.start_line(line)
        left, right = overlap_pair(rng, 7, gain=1.1)
        ys = [left, right, left, right]
        if line == 5:
            ys[1] = None
        seams.add_line(ys)
        windows = seams.end_line(line)
    assert [window.held for window in windows] == [True, True, False]
    assert windows[2].accepted and windows[2].peak_shift == 7
    for line in range(WINDOW, WINDOW + 20):
        offsets, gains = seams.start_line(line)
    assert offsets == (2, 2, 7)
    assert gains == (16384, 16384, 16384, 16384 - 16)
    assert seams.held == [1, 1, 0] and seams.accepted == [0, 0, 1]


def test_plain_web_holds_offset_and_gain():
    rng = np.random.default_rng(13)
    seams = control(window=64, targets=(4, 4, 4))
    for line in range(256):
        seams.start_line(line)
        left, right = overlap_pair(rng, -9, grain=0, gain=1.2)
        seams.add_line([left, right, left, right])
        seams.end_line(line)
    offsets, gains = seams.start_line(256)
    assert offsets == (4, 4, 4) and gains == (16384,) * 4
    assert seams.accepted == [0, 0, 0] and seams.held == [4, 4, 4]


def test_gain_limits():
    rng = np.random.default_rng(14)
    seams = control(gains=(16384, 16384, 32760, 8200), gain_step=64)
    for line in range(WINDOW):
        seams.start_line(line)
        seams.add_line(four_heads(rng, gains=(1.0, 1.0, 0.8, 1.2)))
        seams.end_line(line)
    seams.start_line(WINDOW)
    _, gains = seams.start_line(WINDOW + 1)
    assert gains[2] == 32767 and gains[3] == 8192


def test_manual_offset_leaves_target():
    rng = np.random.default_rng(15)
    seams = control(targets=(1, 1, 1), automatic_offset=False)
    for line in range(WINDOW + 3):
        offsets, _ = seams.start_line(line)
        left, right = overlap_pair(rng, 6)
        seams.add_line([left, right, left, right])
        seams.end_line(line)
    assert offsets == (1, 1, 1)


def test_reset_keeps_offsets_and_targets():
    seams = control(targets=(16, -16, 16), gains=(20000,) * 4)
    for line in range(20):
        seams.start_line(line)
    seams.reset()
    assert seams.targets == [16, -16, 16] and seams.gains == [16384] * 4
    assert seams.correlators[0].right_sum == 0 and not seams.pending

    # a target the host does not write again stays as it was
    seams.configure([SeamSettings()] * 3, (None, 3, None), (16384,) * 4, 1)
    applied = [seams.start_line(line)[0] for line in range(4)]
    assert applied == [(16, -15, 16), (16, -14, 16), (16, -13, 16), (16, -12, 16)]
