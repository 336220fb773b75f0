"""Overlap correlator and seam control"""

from dataclasses import dataclass

import numpy as np

from .types import HEADS, HEAD_PITCH

SEAMS = HEADS - 1
MAX_SHIFT = 16
SHIFTS = np.arange(-MAX_SHIFT, MAX_SHIFT + 1)
TAPS = np.arange(17, 240)
OVERLAP = 256
GAIN_MIN = 8192
GAIN_MAX = 32767
GAIN_UNITY = 0x4000
UPDATE_DELAY = 2

# head-pixel index of A(3840 + j + s) for every shift and tap
_TAP_INDEX = TAPS[None, :] + SHIFTS[:, None]


@dataclass(frozen=True)
class SeamSettings:
    automatic_offset: bool = True
    automatic_gain: bool = True
    window_lines: int = 256
    min_energy: int = 0x100
    margin_shift: int = 3
    gain_step: int = 16
    gain_tolerance_shift: int = 9


class Correlator:
    """Sums of one seam over the lines of a window"""

    def __init__(self):
        self.clear()

    def clear(self):
        self.products = np.zeros(len(SHIFTS), dtype=np.int64)
        self.left_sums = np.zeros(len(SHIFTS), dtype=np.int64)
        self.right_sum = 0
        self.blank = False

    def add(self, left, right):
        """Add one line of head c (left) and head c + 1 (right), None when blank"""
        if left is None or right is None:
            self.blank = True
            return
        overlap_a = np.asarray(left[HEAD_PITCH:], dtype=np.int64)
        overlap_b = np.asarray(right[:OVERLAP], dtype=np.int64)

        # first differences, a[k] is a(3841 + k) and b[k] is b(1 + k)
        a = np.diff(overlap_a)
        b = np.diff(overlap_b)
        self.products += (a[_TAP_INDEX - 1] * b[TAPS - 1]).sum(axis=1)
        self.left_sums += overlap_a[_TAP_INDEX].sum(axis=1)
        self.right_sum += int(overlap_b[TAPS].sum())


def pick_peak(products):
    """Peak shift, its energy and the runner-up at least two shifts away"""
    values = [int(value) for value in products]
    order = sorted(range(len(values)),
                   key=lambda index: (-values[index], abs(SHIFTS[index]), SHIFTS[index]))
    best = order[0]
    peak_shift = int(SHIFTS[best])
    runner_up = max(values[index] for index in range(len(values))
                    if abs(int(SHIFTS[index]) - peak_shift) >= 2)
    return peak_shift, values[best], runner_up


def accept(peak, runner_up, settings):
    return (peak > 0 and peak >= settings.min_energy * 65536
            and peak - runner_up >= peak >> settings.margin_shift)


def gain_change(seam, reference, left_sum, right_sum, settings):
    """Head whose seam gain this seam steps, and the signed step, 0 within the tolerance"""
    tolerance = left_sum >> settings.gain_tolerance_shift
    if reference <= seam:
        head = seam + 1
        if right_sum > left_sum + tolerance:
            return head, -settings.gain_step
        if right_sum < left_sum - tolerance:
            return head, settings.gain_step
        return head, 0
    head = seam
    if left_sum > right_sum + tolerance:
        return head, -settings.gain_step
    if left_sum < right_sum - tolerance:
        return head, settings.gain_step
    return head, 0


@dataclass(frozen=True)
class Window:
    seam: int
    last_line: int
    held: bool
    accepted: bool
    peak_shift: int
    peak: int
    runner_up: int
    target: int
    gain_left: int
    gain_right: int

    def text(self):
        return (f"{self.seam} {self.last_line} {int(self.accepted)} {int(self.held)} "
                f"{self.peak_shift} {self.peak} {self.runner_up} {self.target} "
                f"{self.gain_left} {self.gain_right}")


class SeamControl:
    """Offset targets, applied offsets and seam gains of the four heads"""

    def __init__(self, seam_settings, targets, gains, reference_head):
        self.targets = [0] * SEAMS
        self.applied = [0] * SEAMS
        self.reset()
        self.configure(seam_settings, targets, gains, reference_head)

    def reset(self):
        """Pixel domain reset. The targets and applied offsets keep their values."""
        self.settings = [SeamSettings()] * SEAMS
        self.gains = [GAIN_UNITY] * HEADS
        self.reference = 1
        self.correlators = [Correlator() for _ in range(SEAMS)]
        self.pending = {}
        self.accepted = [0] * SEAMS
        self.held = [0] * SEAMS

    def configure(self, seam_settings, targets, gains, reference_head):
        """Register writes of the host. A target of None is not written."""
        self.settings = list(seam_settings)
        for seam, value in enumerate(targets):
            if value is not None:
                self.targets[seam] = int(value)
        self.gains = [int(value) for value in gains]
        self.reference = reference_head

    def start_line(self, line):
        """Apply updates due on this line, then slew each offset by one column"""
        for kind, index, value in self.pending.pop(line, []):
            if kind == "target":
                self.targets[index] = value
            else:
                self.gains[index] = value
        for seam in range(SEAMS):
            step = (self.targets[seam] > self.applied[seam]) - (self.targets[seam] < self.applied[seam])
            self.applied[seam] += step
        return tuple(self.applied), tuple(self.gains)

    def add_line(self, ys):
        for seam in range(SEAMS):
            self.correlators[seam].add(ys[seam], ys[seam + 1])

    def end_line(self, line):
        """Evaluate every window that ends on this line"""
        windows = []
        for seam in range(SEAMS):
            settings = self.settings[seam]
            if (line + 1) % settings.window_lines:
                continue
            windows.append(self._evaluate(seam, line, settings))
            self.correlators[seam].clear()
        return windows

    def _evaluate(self, seam, line, settings):
        correlator = self.correlators[seam]
        target = self.targets[seam]
        gains = {seam: self.gains[seam], seam + 1: self.gains[seam + 1]}
        updates = self.pending.setdefault(line + UPDATE_DELAY, [])

        # hold the window when either head was blank
        if correlator.blank:
            self.held[seam] += 1
            return Window(seam, line, True, False, 0, 0, 0, target, gains[seam], gains[seam + 1])

        peak_shift, peak, runner_up = pick_peak(correlator.products)
        accepted = accept(peak, runner_up, settings)
        if not accepted:
            self.held[seam] += 1
            return Window(seam, line, False, False, peak_shift, peak, runner_up,
                          target, gains[seam], gains[seam + 1])
        self.accepted[seam] += 1

        # update target and the far head's seam gain
        if settings.automatic_offset:
            target = peak_shift
            updates.append(("target", seam, target))
        if settings.automatic_gain:
            left_sum = int(correlator.left_sums[peak_shift + MAX_SHIFT])
            head, step = gain_change(seam, self.reference, left_sum, correlator.right_sum, settings)
            if step:
                gains[head] = min(max(gains[head] + step, GAIN_MIN), GAIN_MAX)
                updates.append(("gain", head, gains[head]))
        return Window(seam, line, False, True, peak_shift, peak, runner_up,
                      target, gains[seam], gains[seam + 1])
