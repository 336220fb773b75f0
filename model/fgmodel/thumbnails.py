"""Thumbnail windows"""

from dataclasses import dataclass

from .types import FRAME_MAX

# A window may wait in the cutter's queue for LINK_WAIT_LINES (256) lines after its record, which
# reaches the wire within eight line times of its close.
RACE_LINES = 264


@dataclass
class Thumbnail:
    record: int
    x0: int
    y0: int
    width: int
    height: int
    pixels: object = None
    state: str = "cut"

    def text(self, offset=0):
        """Index line, with the byte offset of the pixels in the pixel file"""
        return f"{self.record} {self.x0} {self.y0} {self.width} {self.height} {self.state} {offset}\n"


def write(thumbnails, index_path, pixel_path):
    """Index lines in one file and the pixels of every cut thumbnail, row by row, in another"""
    offset = 0
    with open(index_path, "w") as index, open(pixel_path, "wb") as pixels:
        for thumbnail in thumbnails:
            index.write(thumbnail.text(offset if thumbnail.pixels is not None else -1))
            if thumbnail.pixels is not None:
                data = thumbnail.pixels.tobytes()
                pixels.write(data)
                offset += len(data)


def window(record, width, height):
    """Top-left corner (x0, y0) of the record's thumbnail"""
    centre_x = (record.x_min + record.x_max) >> 1
    last_line = record.first_line + record.line_count - 1
    centre_y = (record.first_line + last_line) >> 1
    x0 = ((centre_x - width // 2) >> 3) << 3
    x0 = min(max(x0, 0), FRAME_MAX - width)
    y0 = max(centre_y - height // 2, 0)
    return x0, y0


def cut(records, history, width, height, first_record=0):
    """One thumbnail per record, in record order

    A window whose last row lies beyond the web is never cut and is marked
    pending. Drops for link load are left to the testbench.
    """
    thumbnails = []
    for index, record in enumerate(records, first_record):
        x0, y0 = window(record, width, height)
        thumbnail = Thumbnail(index, x0, y0, width, height)
        last_row = y0 + height - 1
        if last_row >= history.lines:
            thumbnail.state = "pending"
        else:
            newest = max(record.close_line, last_row)
            rows = history.read(y0, height, min(newest, history.lines - 1), x0, width)
            if rows is None:
                thumbnail.state = "dropped"
            else:
                thumbnail.pixels = rows
        thumbnails.append(thumbnail)
    return thumbnails


def cut_before_reset(records, history, reset_line, width, height, first_record=0):
    """Thumbnails of the records that close before a pixel domain reset and of its flush records

    A window is cut only from the ring of its own line numbering. One whose
    last row was not written before the reset, or whose record was cut by the
    reset, is dropped. One that became due within RACE_LINES lines of the
    reset may be cut or dropped and is marked raced, with its pixels.
    """
    thumbnails = cut(records, history, width, height, first_record)
    for thumbnail, record in zip(thumbnails, records):
        due = max(record.close_line, thumbnail.y0 + height - 1)
        if record.reset_cut or thumbnail.state == "pending":
            thumbnail.state = "dropped"
            thumbnail.pixels = None
        elif thumbnail.state == "cut" and due > reset_line - RACE_LINES:
            thumbnail.state = "raced"
    return thumbnails
