"""Pixel path, labeling and outputs of a whole web"""

import importlib
import json
import time
from dataclasses import dataclass, field
from pathlib import Path

from . import stats, thumbnails
from .correlator import SEAMS, SeamControl, SeamSettings
from .pixel import Detector, LineAligner, Thresholds, encode_runs, flat_field, geometry, \
    split_coefficients
from .stitcher import History, stitch_row
from .types import HEADS, HeadLine, LineEnd
from .web import Web, load_case

HEAD_BASE = 0x0001_0000
SEAM_BASE = 0x0002_0000
PIXEL_BASE = 0x0002_1000
MEMORY_BASE = 0x0003_0000
LABELER_MODULES = ("blobs", "merger", "labeler")
SMALL_CASE_LINES = 200
HEX = [f"{value:03x}" for value in range(4096)]


class LabelerMissing(RuntimeError):
    pass


def load_labeler():
    """The label_and_merge function of the labeler and merger model"""
    for name in LABELER_MODULES:
        try:
            module = importlib.import_module(f"fgmodel.{name}")
        except ModuleNotFoundError as error:
            if error.name == f"fgmodel.{name}":
                continue
            raise
        if hasattr(module, "label_and_merge"):
            return module.label_and_merge
    raise LabelerMissing("no label_and_merge in fgmodel.blobs, fgmodel.merger or fgmodel.labeler")


def _per_unit(value, count):
    if isinstance(value, list):
        if len(value) != count:
            raise ValueError(f"expected {count} register sets, got {len(value)}")
        return value
    return [value or {}] * count


@dataclass
class Settings:
    """Register values that a case sets before its web starts"""
    seam_gains: list = field(default_factory=lambda: [0x4000] * HEADS)
    thresholds: list = field(default_factory=lambda: [Thresholds()] * HEADS)
    seams: list = field(default_factory=lambda: [SeamSettings()] * SEAMS)
    targets: list = field(default_factory=lambda: [0] * SEAMS)
    reference_head: int = 1
    line_deadline: int = 256
    thumb_width: int = 64
    thumb_height: int = 64

    @classmethod
    def from_case(cls, registers):
        settings = cls()
        heads = _per_unit(registers.get("heads"), HEADS)
        settings.seam_gains = [int(head.get("seam_gain", 0x4000)) for head in heads]
        settings.thresholds = [Thresholds(head.get("dark_threshold", 200),
                                          head.get("bright_threshold", 200),
                                          head.get("rate_normal", 5),
                                          head.get("rate_defect", 11)) for head in heads]
        seams = _per_unit(registers.get("seams"), SEAMS)
        settings.seams = [SeamSettings(seam.get("automatic_offset", True),
                                       seam.get("automatic_gain", True),
                                       seam.get("window_lines", 256),
                                       seam.get("min_energy", 0x100),
                                       seam.get("margin_shift", 3),
                                       seam.get("gain_step", 16),
                                       seam.get("gain_tolerance_shift", 9)) for seam in seams]
        settings.targets = [int(seam.get("offset_target", 0)) for seam in seams]
        settings.reference_head = registers.get("reference_head", 1)
        settings.line_deadline = registers.get("line_deadline", 256)
        settings.thumb_width = registers.get("thumb_width", 64)
        settings.thumb_height = registers.get("thumb_height", 64)
        for seam in settings.seams:
            if not 16 <= seam.window_lines <= 4096:
                raise ValueError("window_lines must lie within 16 to 4,096")
        if settings.thumb_width % 8 or not 8 <= settings.thumb_width <= 256:
            raise ValueError("thumb_width must be a multiple of 8 within 8 to 256")
        return settings

    def writes(self):
        """Register writes (address, data) that differ from the reset values"""
        default = Settings()
        writes = []

        def put(address, value, reset):
            if value != reset:
                writes.append((address, value & 0xFFFFFFFF))

        for head in range(HEADS):
            base = HEAD_BASE + 0x1000 * head
            mine, reset = self.thresholds[head], default.thresholds[head]
            put(base + 0x010, self.seam_gains[head], default.seam_gains[head])
            put(base + 0x014, mine.dark, reset.dark)
            put(base + 0x018, mine.bright, reset.bright)
            put(base + 0x01C, mine.rate_defect << 8 | mine.rate_normal,
                reset.rate_defect << 8 | reset.rate_normal)
        for seam in range(SEAMS):
            base = SEAM_BASE + 0x100 * seam
            mine, reset = self.seams[seam], default.seams[seam]
            put(base + 0x000, int(mine.automatic_offset) | int(mine.automatic_gain) << 1,
                int(reset.automatic_offset) | int(reset.automatic_gain) << 1)
            put(base + 0x004, mine.window_lines, reset.window_lines)
            put(base + 0x008, mine.min_energy, reset.min_energy)
            put(base + 0x00C, mine.margin_shift, reset.margin_shift)
            put(base + 0x010, mine.gain_step, reset.gain_step)
            put(base + 0x014, mine.gain_tolerance_shift, reset.gain_tolerance_shift)
            put(base + 0x018, self.targets[seam] & 0x3F, default.targets[seam] & 0x3F)
        put(PIXEL_BASE + 0x000, self.reference_head, default.reference_head)
        put(PIXEL_BASE + 0x004, self.line_deadline, default.line_deadline)
        put(MEMORY_BASE + 0x000, self.thumb_width, default.thumb_width)
        put(MEMORY_BASE + 0x004, self.thumb_height, default.thumb_height)
        return writes


@dataclass
class PixelResult:
    lines: list
    windows: list
    missed_lines: list
    overflow_lines: list
    windows_accepted: list
    windows_held: list
    final_offsets: tuple
    final_gains: tuple
    history: object = None
    after_reset: int = 0


class Dumps:
    """Per-unit files of the pixel path"""

    def __init__(self, out, pixels):
        out.mkdir(parents=True, exist_ok=True)
        self.raw = [open(out / f"head{head}.u16", "wb") for head in range(HEADS)]
        self.runs = [open(out / f"runs{head}.txt", "w") for head in range(HEADS)]
        self.pixels = [open(out / f"pixels{head}.txt", "w") for head in range(HEADS)] if pixels else []
        self.present = open(out / "present.txt", "w")
        self.seams = open(out / "seams.txt", "w")
        self.correlator = open(out / "correlator.txt", "w")

    def inputs(self, raw, present):
        self.present.write(" ".join(str(int(flag)) for flag in present) + "\n")
        for head in range(HEADS):
            self.raw[head].write(raw[head].astype("<u2").tobytes())

    def seam_state(self, line, offsets, gains):
        self.seams.write(f"{line} {' '.join(map(str, offsets))} {' '.join(map(str, gains))}\n")

    def line(self, line, ys, head_lines, offsets, gains):
        self.seam_state(line, offsets, gains)
        for head in range(HEADS):
            end = head_lines[head].end
            dump = self.runs[head]
            for run in head_lines[head].runs:
                dump.write(f"R {run.pol} {run.start} {run.end} {run.isum} {run.csum}\n")
            dump.write(f"L {end.line} {int(end.blank)} {int(end.overflow)} "
                       f"{end.seam_left} {end.seam_right}\n")
            if self.pixels:
                values = "" if ys[head] is None else " " + " ".join([HEX[v] for v in ys[head].tolist()])
                self.pixels[head].write(f"{line} {int(ys[head] is None)}{values}\n")

    def window(self, window):
        self.correlator.write(window.text() + "\n")

    def close(self):
        for handle in self.raw + self.runs + self.pixels + [self.present, self.seams, self.correlator]:
            handle.close()


def run_pixels(web, settings, coefficients, dumps=None, history=None, progress=None, reset_line=None,
               history_before=None):
    """Run every line through the aligner, flat field, detector, correlators and stitcher.

    With reset_line, the pixel domain is reset once that line has started, the
    host writes the case's registers again, and the web is sent once more from
    line 0. The lines delivered before the reset stay in the result, and their
    history rows go to history_before.
    """
    if reset_line is not None and not 0 <= reset_line < web.lines:
        raise ValueError(f"the pixel domain reset must fall in lines 0 to {web.lines - 1}")
    offsets_field = [split_coefficients(coefficients[head]) for head in range(HEADS)]
    seams = SeamControl(settings.seams, settings.targets, settings.seam_gains,
                        settings.reference_head)
    lines, windows = [], []
    after_reset = 0
    started = time.monotonic()

    for stop in ([reset_line] if reset_line is not None else []) + [None]:
        detectors = [Detector() for _ in range(HEADS)]
        aligner = LineAligner()
        overflow_lines = [0] * HEADS

        for line, raw, present in web.rows():
            blank, first = aligner.start(line, present)
            offsets, gains = seams.start_line(line)
            geo = geometry(offsets)

            # lose the line in the reset, its seam step stays
            if line == stop:
                if dumps is not None:
                    dumps.seam_state(line, offsets, gains)
                break
            if stop is None and dumps is not None:
                dumps.inputs(raw, present)

            # correct, classify and encode each head
            ys, head_lines = [], []
            for head in range(HEADS):
                end = dict(line=line, blank=blank[head], seam_left=geo.seam_left(head),
                           seam_right=geo.seam_right(head))
                if blank[head]:
                    ys.append(None)
                    head_lines.append(HeadLine(LineEnd(overflow=False, **end)))
                    continue
                offset, gain = offsets_field[head]
                y = flat_field(raw[head], offset, gain, gains[head])
                code, contrast = detectors[head].classify(y, first[head], settings.thresholds[head])
                runs, overflow = encode_runs(code, y, contrast, geo, head)
                overflow_lines[head] += overflow
                ys.append(y)
                head_lines.append(HeadLine(LineEnd(overflow=overflow, **end), runs))
            lines.append(head_lines)

            # correlate the overlaps and write the history row into the ring of this numbering
            seams.add_line(ys)
            ring = history if stop is None else history_before
            if ring is not None:
                ring.write(line, stitch_row(line, ys, geo))
            if dumps is not None:
                dumps.line(line, ys, head_lines, offsets, gains)
            for window in seams.end_line(line):
                windows.append(window)
                if dumps is not None:
                    dumps.window(window)

            if progress and (line + 1) % 1000 == 0:
                progress(f"line {line + 1} of {web.lines}, {time.monotonic() - started:.1f} s")

        # reset the domain and write the case's registers again, a target of 0 is not written
        if stop is not None:
            if progress:
                progress(f"pixel domain reset in line {stop}, offsets kept at {seams.applied}")
            seams.reset()
            seams.configure(settings.seams, [target or None for target in settings.targets],
                            settings.seam_gains, settings.reference_head)
            after_reset = len(lines)

    return PixelResult(lines, windows, aligner.missed, overflow_lines, seams.accepted,
                       seams.held, tuple(seams.applied), tuple(seams.gains), after_reset=after_reset)


def record_key(record):
    return record.close_line, record.text()


def run_case(case_path, out, pixels=None, progress=print):
    """Generate a case's web, run the chain and write every output file"""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    case = load_case(case_path)
    web = Web(case)
    settings = Settings.from_case(case.get("registers", {}))
    coefficients = web.coefficients()
    progress(f"{web.name}: {web.lines} lines, {len(web.defects)} defects")

    # write the testbench inputs
    for head in range(HEADS):
        with open(out / f"coefficients{head}.hex", "w") as handle:
            handle.write("".join(f"{int(word):09x}\n" for word in coefficients[head]))
    with open(out / "registers.txt", "w") as handle:
        handle.write("".join(f"{address:08x} {data:08x}\n" for address, data in settings.writes()))
    truth = web.truth()
    (out / "truth.json").write_text(json.dumps(truth, indent=1) + "\n")

    # run the pixel path
    if pixels is None:
        pixels = web.lines <= SMALL_CASE_LINES
    dumps = Dumps(out, pixels)
    history = History(out / "history.u8")
    history_before = History(out / "history_before_reset.u8") if "pixel_reset" in case else None
    try:
        result = run_pixels(web, settings, coefficients, dumps, history, progress,
                            reset_line=case.get("pixel_reset"), history_before=history_before)
    finally:
        dumps.close()
        history.close()
        if history_before is not None:
            history_before.close()
    pixel_seconds = time.monotonic() - started
    summary = {"case": web.name, "lines": web.lines, "pixel_path_seconds": round(pixel_seconds, 1),
               "missed_lines": result.missed_lines, "overflow_lines": result.overflow_lines,
               "windows_accepted": result.windows_accepted, "windows_held": result.windows_held,
               "final_offsets": list(result.final_offsets), "final_gains": list(result.final_gains),
               "runs": sum(len(head.runs) for line in result.lines for head in line)}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    progress(f"pixel path done in {pixel_seconds:.1f} s, {summary['runs']} runs")

    # label, merge and cut thumbnails
    load_labeler()
    from .blobs import records_by_numbering
    resets = [result.after_reset] if result.after_reset else []
    numberings = [sorted(records, key=record_key)
                  for records in records_by_numbering(result.lines, pixel_resets=resets)]
    records = [record for numbering in numberings for record in numbering]
    with open(out / "records.txt", "w") as handle:
        handle.write("".join(record.text() + "\n" for record in records))
    if resets:
        flushed = sum(record.reset_cut for record in numberings[0])
        progress(f"{len(numberings[0])} records before the reset, {flushed} of them cut by it")
    progress(f"{len(records)} records")

    # cut the thumbnails of each numbering from its own ring
    cuts = []
    if resets:
        cuts = thumbnails.cut_before_reset(numberings[0], history_before, result.after_reset,
                                           settings.thumb_width, settings.thumb_height)
    cuts += thumbnails.cut(numberings[-1], history, settings.thumb_width, settings.thumb_height,
                           first_record=len(cuts))
    thumbnails.write(cuts, out / "thumbnails.txt", out / "thumbnails.u8")

    # score against the ground truth
    report = stats.score(truth["defects"], numberings[-1], web.lines,
                         [defect.spans for defect in web.defects])
    (out / "stats.json").write_text(json.dumps(report, indent=1) + "\n")
    summary.update(records=len(records), total_seconds=round(time.monotonic() - started, 1),
                   probability_of_detection=report["probability_of_detection"],
                   false_alarms=report["false_alarms"])
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    progress(f"Pd {report['probability_of_detection']}, {report['false_alarms']} false alarms, "
             f"{summary['total_seconds']} s in all")
    return summary
