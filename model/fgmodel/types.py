"""Shared model types"""

from dataclasses import dataclass, field

HEADS = 4
HEAD_PIXELS = 4096
HEAD_PITCH = 3840
FRAME_MAX = 15664
RUNS_PER_LINE = 512
SEAM_SLOTS = 64
BLOB_LINES = 4096
SLOT_REUSE_LINES = 3


@dataclass(frozen=True)
class Run:
    pol: int
    start: int
    end: int
    isum: int
    csum: int


@dataclass(frozen=True)
class LineEnd:
    line: int
    blank: bool
    overflow: bool
    seam_left: int
    seam_right: int


@dataclass
class HeadLine:
    """One head's runs of one line, as read from its run FIFO"""
    end: LineEnd
    runs: list = field(default_factory=list)


@dataclass(frozen=True)
class Record:
    heads: int
    polarity: int
    clipped: bool
    run_overflow: bool
    merge_overflow: bool
    first_line: int
    line_count: int
    x_min: int
    x_max: int
    area: int
    intensity_sum: int
    contrast_sum: int
    blob: int = 0
    reset_cut: bool = False

    @property
    def close_line(self):
        if self.clipped:
            return self.first_line + self.line_count - 1
        return self.first_line + self.line_count

    def pack(self, blob=None):
        number = self.blob if blob is None else blob
        value = 0x01
        value |= 1 << 8
        value |= (self.heads & 0xF) << 12
        value |= (self.polarity & 1) << 16
        value |= int(self.clipped) << 17
        value |= int(self.run_overflow) << 18
        value |= int(self.merge_overflow) << 19
        value |= int(self.reset_cut) << 20
        value |= (number & 0xFFFFFFFF) << 32
        value |= (self.first_line & 0xFFFFFFFF) << 64
        value |= (self.line_count & 0x1FFF) << 96
        value |= (self.x_min & 0x3FFF) << 112
        value |= (self.x_max & 0x3FFF) << 128
        value |= (self.area & 0x3FFFFFF) << 144
        value |= (self.intensity_sum & ((1 << 38) - 1)) << 176
        value |= (self.contrast_sum & ((1 << 38) - 1)) << 214
        return value.to_bytes(32, "little")

    @classmethod
    def unpack(cls, data):
        value = int.from_bytes(data, "little")
        if value & 0xFF != 0x01 or (value >> 8) & 0xF != 1:
            raise ValueError("not a version 1 blob record")
        return cls(
            heads=(value >> 12) & 0xF,
            polarity=(value >> 16) & 1,
            clipped=bool((value >> 17) & 1),
            run_overflow=bool((value >> 18) & 1),
            merge_overflow=bool((value >> 19) & 1),
            reset_cut=bool((value >> 20) & 1),
            blob=(value >> 32) & 0xFFFFFFFF,
            first_line=(value >> 64) & 0xFFFFFFFF,
            line_count=(value >> 96) & 0x1FFF,
            x_min=(value >> 112) & 0x3FFF,
            x_max=(value >> 128) & 0x3FFF,
            area=(value >> 144) & 0x3FFFFFF,
            intensity_sum=(value >> 176) & ((1 << 38) - 1),
            contrast_sum=(value >> 214) & ((1 << 38) - 1),
        )

    def text(self):
        """Canonical text line, without the blob number, for record comparison"""
        return (f"{self.close_line} {self.first_line} {self.line_count} "
                f"{self.polarity} {self.heads:x} {int(self.clipped)}{int(self.run_overflow)}"
                f"{int(self.merge_overflow)}{int(self.reset_cut)} {self.x_min} {self.x_max} {self.area} "
                f"{self.intensity_sum} {self.contrast_sum}")
