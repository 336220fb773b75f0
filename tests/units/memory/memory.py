#!/usr/bin/env python3
"""Memory domain stimulus and checker"""

import argparse
import json
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fgmodel import thumbnails  # noqa: E402
from fgmodel.pixel import geometry  # noqa: E402
from fgmodel.stitcher import METADATA, ROW_BYTES  # noqa: E402
from fgmodel.types import Record  # noqa: E402

HEADS = 4
ROW_WORDS = 2048
RING = 4096
MAX_SOURCES = 64
GROUP_BYTES = 1408
MEMORY_CLOCK_NS = 8.0


# Model output

def load_model(folder, with_pixels=True):
    """Rows, seams, records and, when asked, the pixels of every line of a model run"""
    folder = Path(folder)
    history = np.fromfile(folder / "history.u8", dtype=np.uint8).reshape(-1, ROW_BYTES)
    lines = history.shape[0]
    offsets = []
    for text in (folder / "seams.txt").read_text().split("\n"):
        if text.strip():
            fields = [int(value) for value in text.split()]
            offsets.append(tuple(fields[1:4]))
    pixels = np.zeros((lines, HEADS, 4096), dtype=np.uint16)
    blank = np.zeros((lines, HEADS), dtype=bool)
    for head in range(HEADS if with_pixels else 0):
        with open(folder / f"pixels{head}.txt") as handle:
            for text in handle:
                fields = text.split()
                line = int(fields[0])
                blank[line, head] = fields[1] == "1"
                if not blank[line, head]:
                    pixels[line, head] = [int(value, 16) for value in fields[2:]]
    records = [parse_record(text) for text in (folder / "records.txt").read_text().split("\n") if text.strip()]
    return dict(history=history, offsets=offsets, pixels=pixels, blank=blank, records=records, lines=lines)


def parse_record(text):
    fields = text.split()
    flags = fields[5]
    return Record(heads=int(fields[4], 16), polarity=int(fields[3]), clipped=flags[0] == "1",
                  run_overflow=flags[1] == "1", merge_overflow=flags[2] == "1",
                  first_line=int(fields[1]), line_count=int(fields[2]), x_min=int(fields[6]),
                  x_max=int(fields[7]), area=int(fields[8]), intensity_sum=int(fields[9]),
                  contrast_sum=int(fields[10]))


def record_entry(record, line_end=False, line=0, drops=0):
    """Record FIFO entry: line end flag, line and the 256-bit record"""
    if line_end:
        value = Record(0, 0, False, False, False, 0, 0, 0, 0, 0, 0, 0).pack(blob=drops)
        return (1 << 288) | ((line & 0xFFFFFFFF) << 256) | int.from_bytes(value, "little")
    value = int.from_bytes(record.pack(blob=0), "little")
    return ((record.close_line & 0xFFFFFFFF) << 256) | value


# Stimulus

def prepare(arguments):
    model = load_model(arguments.model)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    first, last = [int(value) for value in arguments.sources.split(":")] if arguments.sources else (0, model["lines"])
    sources = list(range(first, min(last, model["lines"])))[:MAX_SOURCES]
    lost = {}
    for text in arguments.lost or []:
        head, line, word = [int(value) for value in text.split(":")]
        lost[(line, head)] = word

    # Write the sources and their pixel words
    words = np.zeros((len(sources), HEADS, ROW_WORDS), dtype=np.uint32)
    with open(out / "sources.txt", "w") as handle:
        for index, source in enumerate(sources):
            geo = geometry(model["offsets"][source])
            for head in range(HEADS):
                pixels = model["pixels"][source, head]
                blank = int(model["blank"][source, head])
                lost_word = -1
                if (source, head) in lost:
                    blank, lost_word = 0, lost[(source, head)]
                    pixels = model["pixels"][source - 1, head]
                words[index, head] = pixels[1::2].astype(np.uint32) << 12 | pixels[0::2]
                handle.write(f"{index} {head} {geo.starts[head]} {geo.seams[head]} {geo.seams[head + 1]} "
                             f"{blank} {lost_word}\n")
    with open(out / "pixels.hex", "w") as handle:
        handle.write("".join(f"{value:06x}\n" for value in words.reshape(-1)))

    # Schedule the line numbers, sources, periods and word rates
    schedule = []
    line = arguments.first_line
    for row in range(arguments.lines):
        if arguments.restart is not None and row == arguments.restart:
            line = 0
        schedule.append((line, row % len(sources), arguments.period, int(arguments.density == "full")))
        line += 1
    with open(out / "lines.txt", "w") as handle:
        handle.write("".join(f"{line} {source} {period} {density}\n" for line, source, period, density in schedule))

    # Take the model's records, moved to the first line, and draw more
    entries = []
    shift = arguments.first_line
    if arguments.model_records:
        rows_of = {line: row for row, (line, _, _, _) in enumerate(schedule)}
        for record in model["records"]:
            moved = Record(**{**record.__dict__, "first_line": record.first_line + shift})
            row = rows_of.get(moved.close_line + 1)
            if row is None:
                continue
            entries.append((row, generator.randrange(0, 2000), moved))
    for row in range(arguments.draw_from, arguments.lines if arguments.draw_until is None else arguments.draw_until):
        line = schedule[row][0]
        for _ in range(arguments.draw):
            entries.append((row, generator.randrange(0, arguments.delay), draw_record(generator, line, arguments)))
    for row, count in arguments.burst or []:
        line = schedule[row][0]
        for _ in range(count):
            entries.append((row, arguments.spacing - 1, draw_record(generator, line, arguments)))
    for row, low, high, count in arguments.old or []:
        line = schedule[row][0]
        for _ in range(count):
            arguments.lag = (low, high)
            entries.append((row, 1000, draw_record(generator, line, arguments)))
    if arguments.long_blob:
        row, first, count = arguments.long_blob
        entries.append((row, 100, Record(2, 0, False, False, False, schedule[0][0] + first, count, 5000, 5040,
                                         20000, 2000000, 300000)))
    if arguments.clipped is not None:
        line = schedule[arguments.clipped][0]
        entries.append((arguments.clipped, 10, Record(1, 0, True, False, False, max(line - 4095, 0), 4096,
                                                       15000, 15663, 9000, 123456, 6789)))
    entries.sort(key=lambda entry: entry[0])
    with open(out / "records.txt", "w") as handle:
        for row, delay, record in entries:
            handle.write(f"{row} {delay} {record_entry(record):073x}\n")

            # Add line-end entries, whose drop counts the cutter adds to the numbers
            if generator.random() < arguments.line_ends:
                drops = generator.choice((0, 0, 1, 3))
                handle.write(f"{row} {arguments.spacing - 1} "
                             f"{record_entry(None, True, schedule[row][0], drops):073x}\n")

    # Dump every row written, and one on each side left untouched
    rows = sorted({line % RING for line, _, _, _ in schedule} | {(schedule[0][0] - 1) % RING,
                                                                   (schedule[-1][0] + 1) % RING}
                  | set(arguments.untouched or []))
    if len(rows) > arguments.dump_limit:
        keep = set(rows[:arguments.dump_limit // 2]) | set(rows[-arguments.dump_limit // 2:])
        keep |= {(schedule[0][0] - 1) % RING, (schedule[-1][0] + 1) % RING}
        rows = sorted(keep)
    (out / "dump.txt").write_text("".join(f"{row}\n" for row in rows))

    setup = dict(model=str(Path(arguments.model).resolve()), sources=sources, schedule=schedule, rows=rows,
                 width=arguments.thumb[0], height=arguments.thumb[1], untouched=arguments.untouched or [],
                 lost={f"{line}:{head}": word for (line, head), word in lost.items()})
    (out / "setup.json").write_text(json.dumps(setup) + "\n")
    print(f"{out.name}: {len(schedule)} lines from {len(sources)} sources, {len(entries)} records, "
          f"{len(rows)} rows to dump")


def draw_record(generator, line, arguments):
    """A small blob whose window lies in written lines, at a drawn column, edges included"""
    lag = generator.randrange(arguments.lag[0], arguments.lag[1] + 1)
    count = generator.randrange(1, 12)
    first = max(line - lag - count, 0)
    choice = generator.random()
    if choice < 0.1:
        x_min = generator.randrange(0, 40)
    elif choice < 0.2:
        x_min = generator.randrange(15550, 15650)
    elif choice < 0.4:
        x_min = 4096 * generator.randrange(1, 4) - generator.randrange(0, 80)
    else:
        x_min = generator.randrange(0, 15600)
    x_max = min(x_min + generator.randrange(0, 40), 15663)
    return Record(heads=1 << min(x_min // 3900, 3), polarity=generator.randrange(2), clipped=False,
                  run_overflow=False, merge_overflow=False, first_line=first, line_count=count, x_min=x_min,
                  x_max=x_max, area=generator.randrange(1, 400), intensity_sum=generator.randrange(1 << 20),
                  contrast_sum=generator.randrange(1 << 16))


# Checker

class Ring:
    """The rows that the ring holds, for the model's thumbnail cutter"""

    def __init__(self, rows, first, last):
        self.rows = rows
        self.first = first
        self.lines = last + 1

    def read(self, first, count, newest, column, width):
        if not (self.first <= first and first + count - 1 <= newest < self.lines and newest - first < RING):
            return None
        if any(line not in self.rows for line in range(first, first + count)):
            return None
        return np.array([self.rows[line][column:column + width] for line in range(first, first + count)])


def expected_groups(blob, thumbnail):
    """Entries of one thumbnail as the stream sends them, group by group"""
    groups = []
    if thumbnail.state == "dropped":
        entry = bytearray(32)
        entry[0], entry[1] = 0x02, 1
        entry[4:8] = blob.to_bytes(4, "little")
        return [("dropped", bytes(entry))]
    per_group = GROUP_BYTES // thumbnail.width
    for first_row in range(0, thumbnail.height, per_group):
        rows = min(per_group, thumbnail.height - first_row)
        header = bytearray(32)
        header[0] = 0x03
        header[4:8] = blob.to_bytes(4, "little")
        header[8:12] = (thumbnail.y0 & 0xFFFFFFFF).to_bytes(4, "little")
        header[12:14] = thumbnail.x0.to_bytes(2, "little")
        header[14:16] = thumbnail.width.to_bytes(2, "little")
        header[16:18] = thumbnail.height.to_bytes(2, "little")
        header[18:20] = first_row.to_bytes(2, "little")
        header[20:22] = rows.to_bytes(2, "little")
        body = bytearray(thumbnail.pixels[first_row:first_row + rows].tobytes())
        body += bytes(-len(body) % 32)
        groups.append(("cut", bytes(header) + bytes(body)))
    return groups


def read_events(folder):
    events = []
    for text in (folder / "events.txt").read_text().split("\n"):
        if text.strip():
            fields = text.split()
            events.append((fields[0], [int(value, 16) if fields[0] == "A" and index in (1, 3) else int(value)
                                       for index, value in enumerate(fields[1:])]))
    return events


def read_groups(folder):
    groups, truncated = [], []
    for text in (folder / "thumbnails.txt").read_text().split("\n"):
        fields = text.split()
        if not fields:
            continue
        if fields[0] == "G":
            groups.append((int(fields[1]), int(fields[2]), bytes(int(value, 16) for value in fields[3:])))
        elif fields[0] == "X":
            truncated.append((int(fields[1]), int(fields[2]), int(fields[3], 16) if len(fields) > 3 else 0))
    return groups, truncated


def read_rows(folder):
    rows = {}
    with open(folder / "rows.txt") as handle:
        for text in handle:
            fields = text.split()
            data = bytearray()
            for word in fields[1:]:
                data += int(word, 16).to_bytes(8, "little")
            rows[int(fields[0])] = np.frombuffer(bytes(data), dtype=np.uint8)
    return rows


def fill_row(row):
    """The pattern that the testbench puts into a row before the run"""
    data = bytearray()
    for bank in range(4):
        for column in range(512):
            for half in range(2):
                value = 0xA5C35A3C ^ ((row & 0xFFF) << 20 | bank << 18 | column << 9 | half << 8)
                data += value.to_bytes(4, "little")
    return np.frombuffer(bytes(data), dtype=np.uint8)


def check(arguments):
    folder = Path(arguments.folder)
    name = arguments.name or folder.name
    broken = arguments.break_check
    setup = json.loads((folder / "setup.json").read_text())
    model = load_model(setup["model"], with_pixels=False)
    sources = setup["sources"]
    schedule = setup["schedule"]
    results = {}
    notes = []

    def verdict(check_name, problems):
        results[check_name] = problems

    # Gather the testbench checks
    log = (folder / "sim.log").read_text() if (folder / "sim.log").exists() else ""
    finished = "[tb] finished" in log
    for text in log.split("\n"):
        if text.startswith("[tb] check "):
            check_name, count = text[len("[tb] check "):].split(": ")
            errors = int(count.split()[0])
            messages = [line for line in log.split("\n") if line.startswith(f"ERROR {check_name}:")]
            if check_name == "protocol":
                messages = [line for line in log.split("\n") if "device_" in line and "%Error" in line
                            or line.startswith("[") and "device_" in line][:5]
            verdict(check_name, [f"{errors} errors"] + messages[:5] if errors else [])
    if not finished:
        verdict("setup", ["the simulation did not finish"] + log.strip().split("\n")[-5:])

    events = read_events(folder)
    groups, truncated = read_groups(folder) if (folder / "thumbnails.txt").exists() else ([], [])

    # Find the lines cut by a reset
    reset_cycles = [values[0] for kind, values in events if kind == "Q"]
    release_cycles = [values[0] for kind, values in events if kind == "q"]
    pixel_resets = [values[0] for kind, values in events if kind == "P"]
    starts = [(values[0], values[1], values[2]) for kind, values in events if kind == "S"]
    completions = [(values[0], values[1]) for kind, values in events if kind == "H"]
    cut_rows = set()
    for moment in reset_cycles + pixel_resets:
        before = [row for cycle, _, row in starts if cycle <= moment]
        if before:
            cut_rows.add(before[-1])

    # Build the expected row of every complete line
    def expected_row(row_index):
        line, source_index, _, _ = schedule[row_index]
        data = model["history"][sources[source_index]].copy()
        data[METADATA:METADATA + 4] = np.frombuffer((line & 0xFFFFFFFF).to_bytes(4, "little"), np.uint8)
        return data

    # Build the ring of each span between memory resets
    start_cycle = {row: cycle for cycle, _, row in starts}
    rings = []
    for epoch in range(len(reset_cycles) + 1):
        low = release_cycles[epoch - 1] if epoch > 0 and epoch - 1 < len(release_cycles) else -1
        high = reset_cycles[epoch] if epoch < len(reset_cycles) else float("inf")
        content, first, previous, last = {}, None, None, None
        for row_index, (line, _, _, _) in enumerate(schedule):
            cycle = start_cycle.get(row_index)
            if cycle is None or not low < cycle < high:
                continue
            if row_index in cut_rows:
                previous = None
                continue
            if previous is None or line != previous + 1:
                first, content = line, {}
            content[line] = expected_row(row_index)
            previous = last = line
        rings.append(Ring(content, first if first is not None else 0, last if last is not None else -1))

    # Compare the history rows with the model
    problems = []
    if (folder / "rows.txt").exists():
        dumped = read_rows(folder)
        expected_rows = {}
        for row_index, (line, _, _, _) in enumerate(schedule):
            ring_row = line % RING
            if row_index in cut_rows:
                expected_rows[ring_row] = None
            else:
                expected_rows[ring_row] = (line, expected_row(row_index))
        untouched = {(schedule[0][0] - 1) % RING, (schedule[-1][0] + 1) % RING} | set(setup["untouched"])
        untouched -= set(expected_rows)
        for row in untouched:
            expected_rows[row] = (None, fill_row(row))
        if broken in ("history", "seam", "metadata"):
            row = min(row for row, value in expected_rows.items() if value and value[0] is not None)
            line, data = expected_rows[row]
            data = data.copy()
            geo = geometry(model["offsets"][sources[schedule[0][1]]])
            column = {"history": 6000, "seam": geo.seams[2], "metadata": METADATA}[broken]
            data[column] ^= 0x01
            expected_rows[row] = (line, data)
        checked = 0
        for row, value in sorted(expected_rows.items()):
            if value is None or row not in setup["rows"]:
                continue
            if row not in dumped:
                problems.append(f"row {row} was not dumped")
                continue
            line, data = value
            checked += 1
            wrong = np.flatnonzero(dumped[row] != data)
            if len(wrong):
                column = int(wrong[0])
                where = "metadata" if column >= METADATA else f"bank {column // 4096} column {column % 4096 // 8}"
                done = [moment for moment, value in completions if value == line]
                problems.append(f"row {row} (line {line}, completed at cycle {done[-1] if done else 'never'}): "
                                f"{len(wrong)} bytes differ, first at byte {column} ({where}, byte lane "
                                f"{column % 8}): 0x{dumped[row][column]:02x}, expected 0x{data[column]:02x}")
        notes.append(f"{checked} rows compared")
    else:
        problems.append("no rows.txt")
    verdict("history", problems)

    # Number the records as the cutter does
    problems = []
    width, height = setup["width"], setup["height"]
    record_lines = [text.split() for text in (folder / "records.txt").read_text().split("\n") if text.strip()]
    taken = [(values[0], values[1]) for kind, values in events if kind == "T"]
    enabled = [values[0] for kind, values in events if kind == "E"]
    epochs = [[]]
    numbers = [0]
    for cycle, index in taken:
        while len(epochs) <= sum(1 for moment in reset_cycles if moment <= cycle):
            epochs.append([])
            numbers.append(0)
        if index < 0:
            continue
        value = int(record_lines[index][2], 16)
        raw = (value & ((1 << 256) - 1)).to_bytes(32, "little")
        if value >> 288:
            numbers[-1] += int.from_bytes(raw[4:8], "little")
            continue
        asked = not enabled or any(moment <= cycle for moment in enabled
                                   if moment > max([0] + [m for m in reset_cycles if m <= cycle]))
        epochs[-1].append((cycle, Record.unpack(raw), numbers[-1], asked))
        numbers[-1] += 1

    # A window that is still waiting at the end holds up every later one,
    # unless its first row is already gone, in which case it is dropped
    expected = []
    blocked = 0
    for epoch_index, taken_records in enumerate(epochs):
        final = epoch_index == len(epochs) - 1
        ring = rings[min(epoch_index, len(rings) - 1)]
        asked = [item for item in taken_records if item[3]]
        cuts = thumbnails.cut([record for _, record, _, _ in asked], ring, width, height)
        waiting = False
        for thumbnail, (cycle, record, blob, _) in zip(cuts, asked):
            if thumbnail.state == "pending" and thumbnail.y0 < ring.first:
                thumbnail.state = "dropped"

            # The model judges a window at its record's close line, the
            # cutter when the record arrives, which matters for a late record
            newest = max([line for moment, line in completions if moment <= cycle] or [-1])
            if thumbnail.state == "cut" and newest - thumbnail.y0 >= RING:
                thumbnail.state = "dropped"
                thumbnail.pixels = None
            if waiting:
                thumbnail.state = "pending"
                blocked += final
            waiting |= thumbnail.state == "pending"
            expected.append(dict(epoch=epoch_index, blob=blob, thumbnail=thumbnail, taken=cycle, final=final))

    if broken == "thumbnail":
        for item in expected:
            if item["thumbnail"].state == "cut":
                item["thumbnail"].pixels = item["thumbnail"].pixels.copy()
                item["thumbnail"].pixels[0, 0] ^= 0x10
                break
    if broken == "thumbnail_header":
        for item in expected:
            if item["thumbnail"].state == "cut":
                item["thumbnail"].x0 += 8
                break
    if broken == "dropped":
        for item in expected:
            if item["thumbnail"].state == "dropped":
                item["thumbnail"].state = "pending"
                break

    # Check that every entry names a blob that asked for a thumbnail, and at most once
    def epoch_of(cycle):
        return sum(1 for moment in reset_cycles if moment <= cycle)

    asked_blobs = [{blob for _, _, blob, asked in taken_records if asked} for taken_records in epochs]
    named = set()
    for first_cycle, _, got in groups:
        epoch = epoch_of(first_cycle)
        blob = int.from_bytes(got[4:8], "little")
        if epoch >= len(asked_blobs) or blob not in asked_blobs[epoch]:
            problems.append(f"group of type 0x{got[0]:02x} at cycle {first_cycle} names blob {blob}, which asked "
                            "for no thumbnail")
        elif got[0] == 0x02 or int.from_bytes(got[18:20], "little") == 0:
            if (epoch, blob) in named:
                problems.append(f"blob {blob} has a second dropped entry or thumbnail at cycle {first_cycle}")
            named.add((epoch, blob))

    # Walk the stream in order, epoch by epoch
    received = list(groups)
    position = 0
    first_release = release_cycles[0] if release_cycles else None
    cut_windows = []
    states = {"cut": 0, "dropped": 0, "pending": 0}
    queue_drops = 0
    lost_only = 0
    for item in expected:
        thumbnail = item["thumbnail"]
        states[thumbnail.state] += 1
        if thumbnail.state == "pending":
            continue
        wanted = expected_groups(item["blob"], thumbnail)

        # With every item of the queue in use a request is lost and only
        # counted, so nothing names its blob
        if arguments.queue_full and item["final"] and queue_drops:
            got = received[position][2] if position < len(received) else None
            if got is None or int.from_bytes(got[4:8], "little") != item["blob"]:
                lost_only += 1
                continue

        # A request that found the queue full is dropped with reason 3, and
        # one that the link could not take in time with reason 2
        if (arguments.queue_full or arguments.link_full) and position < len(received):
            got = received[position][2]
            reason = 3 if arguments.queue_full else 2
            if len(got) == 32 and got[:2] == bytes((0x02, reason)) \
                    and int.from_bytes(got[4:8], "little") == item["blob"]:
                queue_drops += 1
                position += 1
                continue
        for group_index, (kind, data) in enumerate(wanted):
            if position >= len(received):
                if item["final"]:
                    problems.append(f"blob {item['blob']}: {kind} entry missing")
                break
            first_cycle, last_cycle, got = received[position]
            if not item["final"] and first_release is not None and first_cycle >= first_release:
                break
            if got != data:
                if not item["final"]:
                    break
                if got[0] == 0x02 and kind == "cut":
                    problems.append(f"blob {item['blob']}: dropped with reason {got[1]} at cycle {first_cycle}, "
                                    f"expected a cut of {len(data)} bytes")
                    position += 1
                    continue
                differ = next((index for index in range(min(len(got), len(data))) if got[index] != data[index]),
                              min(len(got), len(data)))
                problems.append(f"blob {item['blob']} group {group_index} ({kind}): {len(got)} bytes, expected "
                                f"{len(data)}, first difference at byte {differ} "
                                f"(0x{got[differ] if differ < len(got) else 0:02x} for "
                                f"0x{data[differ] if differ < len(data) else 0:02x}), sent at cycle {first_cycle}")
                position += 1
                continue
            position += 1
    for first_cycle, _, got in received[position:]:
        problems.append(f"unexpected group of {len(got)} bytes at cycle {first_cycle}, type 0x{got[0]:02x}, "
                        f"blob {int.from_bytes(got[4:8], 'little')}")
    if truncated and not reset_cycles:
        problems.append(f"{len(truncated)} groups cut short")

    # Check THUMBNAILS_DROPPED: every dropped entry, every request lost
    # without one, and at each reset every request that had not settled
    count_events = [values for kind, values in events if kind == "C"]
    entries_of = [0] * len(epochs)
    settled_of = [0] * len(epochs)
    for first_cycle, _, got in groups:
        epoch = min(epoch_of(first_cycle), len(epochs) - 1)
        if got[0] == 0x02:
            entries_of[epoch] += 1
            settled_of[epoch] += 1
        elif int.from_bytes(got[18:20], "little") + int.from_bytes(got[20:22], "little") \
                == int.from_bytes(got[16:18], "little"):
            settled_of[epoch] += 1
    for first_cycle, _, kind in truncated:
        if kind == 0x02:
            epoch = min(epoch_of(first_cycle), len(epochs) - 1)
            entries_of[epoch] += 1
            settled_of[epoch] += 1
    reset_lost = sum(sum(1 for item in epochs[epoch] if item[3]) - settled_of[epoch]
                     for epoch in range(len(epochs) - 1))
    if broken == "lost":
        lost_only += 1
    wanted_count = sum(entries_of) + reset_lost + lost_only
    if not count_events:
        problems.append("THUMBNAILS_DROPPED was not logged")
    elif count_events[-1][1] != wanted_count:
        problems.append(f"THUMBNAILS_DROPPED {count_events[-1][1]}, expected {wanted_count}: {sum(entries_of)} "
                        f"dropped entries, {reset_lost} requests lost to resets, {lost_only} lost without an entry")
    notes.append(f"THUMBNAILS_DROPPED {count_events[-1][1] if count_events else '?'}: {sum(entries_of)} dropped "
                 f"entries, {reset_lost} requests lost to resets, {lost_only} lost without an entry")
    if arguments.queue_full and queue_drops == 0:
        problems.append("no request found the queue full")
    if arguments.link_full and queue_drops == 0:
        problems.append("no window was dropped for a full link")
    if broken == "dropped" and states["dropped"] == 0:
        problems.append("no dropped entry to break")
    full = ""
    if arguments.queue_full or arguments.link_full:
        full = f"{queue_drops} of them dropped for a full {'queue' if arguments.queue_full else 'link'}, "
    notes.append(f"thumbnails: {states['cut']} cut, {full}{states['dropped']} dropped, "
                 f"{states['pending'] - blocked} never due and {blocked} behind them")
    verdict("thumbnails", problems[:8] + ([f"... {len(problems) - 8} more"] if len(problems) > 8 else []))

    # Check that each window is read only after its last line, and time it
    problems = []
    taken_of = {(item["epoch"], item["blob"]): item["taken"] for item in expected}
    for first_cycle, last_cycle, got in groups:
        if got[0] != 0x03:
            continue
        epoch = sum(1 for moment in release_cycles if moment < first_cycle)
        blob = int.from_bytes(got[4:8], "little")
        window = thumbnails.Thumbnail(blob, int.from_bytes(got[12:14], "little"), int.from_bytes(got[8:12], "little"),
                                      int.from_bytes(got[14:16], "little"), int.from_bytes(got[16:18], "little"))
        cut_windows.append(dict(blob=blob, thumbnail=window, taken=taken_of.get((epoch, blob), 0),
                                group=int.from_bytes(got[18:20], "little"), first=first_cycle, last=last_cycle))
    if broken == "order":
        completions = [(cycle + 2000, line) for cycle, line in completions]
    reads = [values for kind, values in events if kind == "D"]
    if cut_windows and release_cycles:
        first_final = next((index for index, window in enumerate(cut_windows)
                            if window["first"] > release_cycles[-1]), len(cut_windows))
        cut_windows = cut_windows[first_final:]
        reads = [values for values in reads if values[0] > release_cycles[-1]]
    read_position = 0
    latencies = []
    for window in cut_windows:
        if window["group"] != 0:
            continue
        thumbnail = window["thumbnail"]
        last_row = thumbnail.y0 + thumbnail.height - 1
        done = [cycle for cycle, line in completions if line == last_row]
        if not done:
            problems.append(f"blob {window['blob']}: line {last_row} never completed")
            continue
        completed = done[-1] if len([1 for c in done if c <= window["first"]]) == 0 else \
            max(cycle for cycle in done if cycle <= window["first"])
        rows = {line % RING for line in range(thumbnail.y0, last_row + 1)}
        columns = set()
        for column in range(thumbnail.x0 // 8, (thumbnail.x0 + thumbnail.width - 1) // 8 + 1):
            columns.add((column * 8 // 4096, column % 512))
        words = thumbnail.height * thumbnail.width // 8
        own = reads[read_position:read_position + words]
        read_position += words
        stray = [values for values in own if values[2] not in rows or (values[1], values[3]) not in columns]
        if len(own) < words or stray:
            problems.append(f"blob {window['blob']}: its {words} READs are not the next ones at the pins"
                            + (f", READ of bank {stray[0][1]} row {stray[0][2]} column {stray[0][3]} at "
                               f"cycle {stray[0][0]}" if stray else ""))
            break
        first_read = own[0][0]
        if first_read <= completed:
            problems.append(f"blob {window['blob']}: first READ at cycle {first_read} (row {own[0][2]}, "
                            f"bank {own[0][1]}), before line {last_row} completed at cycle {completed}")
        due = max(completed, window["taken"])
        latencies.append((window["first"] - due, window["last"] - due, window["blob"]))
    if read_position != len(reads) and not problems:
        problems.append(f"{len(reads) - read_position} READs at the pins belong to no window sent")
    if broken == "order" and not cut_windows:
        problems.append("no window to break")
    verdict("order", problems + results.get("order", []))
    if latencies:
        worst_first = max(latencies)
        worst_last = max(latencies, key=lambda item: item[1])
        notes.append(f"thumbnail latency from due to first byte: worst {worst_first[0]} clocks "
                     f"({worst_first[0] * MEMORY_CLOCK_NS / 1000:.1f} us, blob {worst_first[2]}), to last byte "
                     f"of the first group: worst {worst_last[1]} clocks "
                     f"({worst_last[1] * MEMORY_CLOCK_NS / 1000:.1f} us)")

    # Check line completions and throughput
    problems = list(results.get("bandwidth", []))
    complete_lines = [line for row_index, (line, _, _, _) in enumerate(schedule) if row_index not in cut_rows]
    completed_lines = [line for _, line in completions]
    if reset_cycles or pixel_resets:
        missing = [line for line in complete_lines[-5:] if line not in completed_lines]
    else:
        missing = [line for line in complete_lines if line not in completed_lines]
    if missing:
        problems.append(f"{len(missing)} lines never completed, first {missing[0]}")
    if not reset_cycles and not pixel_resets and len(starts) > 2:
        spans = []
        for cycle, line, _ in starts:
            done = [moment for moment, value in completions if value == line and moment >= cycle]
            if done:
                spans.append(done[0] - cycle)
        if spans:
            period = schedule[0][2] * 10.0 / MEMORY_CLOCK_NS
            notes.append(f"line start to completion: {min(spans)} to {max(spans)} clocks, line time "
                         f"{period:.0f} clocks")
    thumbnail_bytes = sum(len(group[2]) for group in groups)
    if groups:
        span = groups[-1][1] - groups[0][0] + 1
        last_start = starts[-1][0] if starts else groups[-1][1]
        during = [group for group in groups if group[0] < last_start]
        text = f"thumbnail stream: {thumbnail_bytes} bytes in {span} clocks ({thumbnail_bytes / span * 125:.1f} MB/s)"
        if during and last_start > groups[0][0]:
            rate = sum(len(group[2]) for group in during) / (during[-1][1] - during[0][0] + 1) * 125
            text += f", {rate:.1f} MB/s while lines were written"
        notes.append(text)
    verdict("bandwidth", problems)

    for line in notes:
        print(f"  {name}: {line}")
    for text in log.split("\n"):
        if text.startswith("[tb] WRITE_OVERRUNS") or text.startswith("[tb] memory reset released") \
                or "groups," in text:
            print(f"  {name}: {text[5:]}")
    failed = 0
    for check_name in arguments.checks.split(","):
        problems = results.get(check_name)
        if problems is None:
            problems = ["check did not run"]
        if problems:
            failed += 1
            print(f"FAIL {name}:{check_name}")
            for text in problems[:6]:
                print(f"    {text}")
        else:
            print(f"PASS {name}:{check_name}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("model")
    make.add_argument("out")
    make.add_argument("--sources", help="first:last model lines to use as sources")
    make.add_argument("--lines", type=int, required=True)
    make.add_argument("--first-line", type=int, default=0)
    make.add_argument("--restart", type=int, help="row from which the line numbers start again at 0")
    make.add_argument("--period", type=int, default=2700, help="pixel clocks from line start to line start")
    make.add_argument("--density", choices=("link", "full"), default="link")
    make.add_argument("--model-records", action="store_true")
    make.add_argument("--draw", type=int, default=0, help="drawn records per line")
    make.add_argument("--draw-from", type=int, default=0)
    make.add_argument("--delay", type=int, default=1500, help="most clocks between two drawn records")
    make.add_argument("--draw-until", type=int)
    make.add_argument("--burst", type=int, nargs=2, action="append", metavar=("ROW", "COUNT"))
    make.add_argument("--spacing", type=int, default=1, help="clocks between the records of a burst")
    make.add_argument("--lag", type=int, nargs=2, default=(20, 60))
    make.add_argument("--old", type=int, nargs=4, action="append", metavar=("ROW", "LOW", "HIGH", "COUNT"),
                      help="records at ROW whose windows lie LOW to HIGH lines back")
    make.add_argument("--long-blob", type=int, nargs=3, metavar=("ROW", "FIRST", "COUNT"),
                      help="a record taken at ROW of a blob of COUNT lines from line FIRST")
    make.add_argument("--clipped", type=int, help="row at which a clipped 4,096-line record is taken")
    make.add_argument("--lost", action="append", help="head:line:word, a head lost within the line")
    make.add_argument("--untouched", type=int, action="append", help="a row that must keep its fill")
    make.add_argument("--line-ends", type=float, default=0.3,
                      help="chance of a line end after a record, half of them with dropped records")
    make.add_argument("--thumb", type=int, nargs=2, default=(64, 64))
    make.add_argument("--dump-limit", type=int, default=4200)
    make.add_argument("--seed", type=int, default=1)
    verify = commands.add_parser("check")
    verify.add_argument("folder")
    verify.add_argument("--name")
    verify.add_argument("--checks",
                        default="history,thumbnails,order,protocol,registers,reset,bandwidth,setup,read_words")
    verify.add_argument("--break", dest="break_check", default="")
    verify.add_argument("--queue-full", action="store_true", help="a request may find the queue full")
    verify.add_argument("--link-full", action="store_true", help="a window may wait too long for the link")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
