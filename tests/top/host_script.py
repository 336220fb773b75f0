#!/usr/bin/env python3
"""Top-level testbench host"""

import argparse
import json
import re
import struct
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fgmodel import datagram, link, thumbnails  # noqa: E402
from fgmodel.blobs import BlobPipeline  # noqa: E402
from fgmodel.chain import Dumps, Settings, load_labeler, record_key, run_pixels  # noqa: E402
from fgmodel.runfile import read_case, write_case  # noqa: E402
from fgmodel.pixel import UNITY_COEFFICIENT  # noqa: E402
from fgmodel.stitcher import ROW_BYTES, History  # noqa: E402
from fgmodel.types import HEADS, HEAD_PIXELS, Record  # noqa: E402
from fgmodel.web import Web, load_case  # noqa: E402

# Addresses
HOST_MAC = bytes.fromhex("020000000001")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 50000
STANDBY_MAC = bytes.fromhex("020000000002")
STANDBY_IP = bytes([192, 168, 1, 2])
STANDBY_PORT = 50001
HOST_SECOND_MAC = bytes.fromhex("020000000011")
STATION_MAC = bytes.fromhex("020000000003")
STATION_IP = bytes([192, 168, 1, 3])
DEVICE_MAC = bytes.fromhex("0250C2A44701")
DEVICE_IP = bytes([192, 168, 1, 100])
BROADCAST = b"\xff" * 6

# Registers
ID, VERSION, SESSION = 0x000, 0x004, 0x008
DOMAIN_RESET, DOMAIN_STATUS, LINE_NOW = 0x00C, 0x010, 0x014
MAC_HIGH, MAC_LOW, DEVICE_IP_REGISTER, HOST_IP_REGISTER, HOST_PORT_REGISTER = 0x030, 0x034, 0x038, 0x03C, 0x040
STREAM_CONTROL = 0x044
RECORDS_SENT, RECORDS_DROPPED, STREAM_SEQUENCE, THUMBNAILS_DROPPED = 0x018, 0x01C, 0x020, 0x024
HEAD_BASE, SEAM_BASE, PIXEL_BASE, MEMORY_BASE = 0x1_0000, 0x2_0000, 0x2_1000, 0x3_0000
LINK_STATUS, LINK_RETRAINS, LANE_DELAY, MISSED_LINES = 0x000, 0x004, 0x008, 0x00C
SEAM_GAIN, OVERFLOW_LINES, HEAD_STATUS = 0x010, 0x024, 0x028
COEF_ADDRESS, COEF_DATA_LOW, COEF_DATA_HIGH = 0x030, 0x034, 0x038
PEAK_LABELS, WORST_LINE_CYCLES = 0x040, 0x044
OFFSET_TARGET, OFFSET_APPLIED, WINDOWS_ACCEPTED, WINDOWS_HELD = 0x018, 0x01C, 0x024, 0x028
TRIGGER_CONTROL, ENCODER_POSITION, TRIGGERS_SENT, STROBE_WIDTH = 0x010, 0x024, 0x028, 0x030
BOARD_BASE = 0x4_0000
SETUP_DIVISOR, FLASH_CONTROL, FLASH_DATA = BOARD_BASE + 0x040, BOARD_BASE + 0x080, BOARD_BASE + 0x084
I2C_CONTROL, I2C_COMMAND = BOARD_BASE + 0x0C0, BOARD_BASE + 0x0C4

# Reset values of the read-write registers and of the fixed ones
RESET_VALUES = {
    ID: 0x4647_5231, VERSION: 0x0001_0000, DOMAIN_RESET: 0, 0x030: 0x0000_0250,
    0x034: 0xC2A4_4701, 0x038: 0xC0A8_0164, 0x03C: 0xC0A8_0101, 0x040: 0x0000_4648, 0x044: 1,
    PIXEL_BASE + 0x000: 1, PIXEL_BASE + 0x004: 256, PIXEL_BASE + TRIGGER_CONTROL: 0,
    PIXEL_BASE + 0x014: 4, PIXEL_BASE + 0x018: 3300, PIXEL_BASE + 0x01C: 3333,
    PIXEL_BASE + 0x020: 8, PIXEL_BASE + STROBE_WIDTH: 100,
    MEMORY_BASE + 0x000: 64, MEMORY_BASE + 0x004: 64,
}
for _head in range(HEADS):
    _base = HEAD_BASE + 0x1000 * _head
    RESET_VALUES.update({_base + SEAM_GAIN: 0x4000, _base + 0x014: 200, _base + 0x018: 200,
                         _base + 0x01C: 0x0B05, _base + 0x020: 0, _base + COEF_ADDRESS: 0,
                         _base + COEF_DATA_LOW: 0, _base + COEF_DATA_HIGH: 0})
for _seam in range(3):
    _base = SEAM_BASE + 0x100 * _seam
    RESET_VALUES.update({_base + 0x000: 3, _base + 0x004: 256, _base + 0x008: 0x100,
                         _base + 0x00C: 3, _base + 0x010: 16, _base + 0x014: 9, _base + 0x018: 0})
RESET_VALUES.update({SETUP_DIVISOR: 67, FLASH_CONTROL: 0x0300, FLASH_DATA: 0, I2C_CONTROL: 311, I2C_COMMAND: 0})
for _head in range(HEADS):
    RESET_VALUES[BOARD_BASE + 0x10 * _head + 4] = 0x22
UNLISTED = [0x0000_0028, 0x0000_0FFC, HEAD_BASE + 0x04C, SEAM_BASE + 0x02C, MEMORY_BASE + 0x014]

# Domain reset bits and a register behind each
DOMAINS = {"link_left": (0, HEAD_BASE + LINK_STATUS), "link_right": (1, HEAD_BASE + 0x2000 + LINK_STATUS),
           "pixel": (2, PIXEL_BASE + 0x000), "label": (3, HEAD_BASE + PEAK_LABELS), "phy_rx": (5, None)}

# Line tags restart at 0 after a pixel reset, and the testbench then counts on from 65,536
RESTARTED = 65536

# Blob numbers and stream datagrams count from 0 again after a memory reset, so
# each stretch between memory resets gets blob numbers of its own
EPOCH = 1 << 32

FLAG_WAIT, FLAG_SESSION, FLAG_SILENT, FLAG_OPEN, FLAG_OLD_SESSION = 1, 2, 4, 8, 16
REPLY_TIMEOUT_NS = 200_000
SILENCE_NS = 30_000
TRAINING_LINES = 2
ARP_PAUSE_US = 16

# Preamble, SFD and FCS around every frame, one byte every 8 ns. A learnt MAC
# reaches the stream within about 25 memory clocks of the teaching frame's last
# byte, and any datagram that starts within LEARN_MARGIN_PS of it may carry
# either MAC.
WIRE_OVERHEAD_BYTES = 12
BYTE_PS = 8_000
LEARN_MARGIN_PS = 1_000_000

# The requests after a phy_rx reset by bit 5 alone wait 20 us for an answer and are sent twice at
# most, so a device that never answers costs the run about 100 us
PHY_RX_ONCE_PAUSE_US = 20
PHY_RX_ONCE_TIMEOUT_NS = 20_000


def head_register(head, offset):
    return HEAD_BASE + 0x1000 * head + offset


def progress(text):
    print(f"[host] {text}", flush=True)


# Frames
def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(payload, source_mac=HOST_MAC, source_ip=HOST_IP, source_port=HOST_PORT):
    """Ethernet, IPv4 and UDP around a control datagram. The UDP checksum is
    filled in by the host model, which may patch the session first."""
    udp = struct.pack("!HHHH", source_port, datagram.CONTROL_PORT, 8 + len(payload), 0) + payload
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 0, 0x4000, 64, 17, 0,
                         source_ip, DEVICE_IP)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    frame = DEVICE_MAC + source_mac + b"\x08\x00" + header + udp
    return frame + bytes(max(0, 60 - len(frame)))


def arp_request(sender_mac=HOST_MAC, sender_ip=HOST_IP):
    body = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, sender_mac, sender_ip, bytes(6), DEVICE_IP)
    frame = BROADCAST + sender_mac + b"\x08\x06" + body
    return frame + bytes(60 - len(frame))


@dataclass
class Request:
    """One frame of the script and what its answer must show"""
    number: int
    kind: str
    frame: bytes
    flags: int
    note: str
    sequence: int = 0
    operations: list = field(default_factory=list)
    expect: dict = field(default_factory=dict)
    nonce: int = 0
    session_literal: int = None
    retries: int = 3
    timeout_ns: int = REPLY_TIMEOUT_NS


class Script:
    def __init__(self):
        self.items = []
        self.requests = []
        self.sequence = 0
        self.nonce = 0x5EED_0000_0000_0000

    def pause(self, microseconds):
        self.items.append(f"pause {int(microseconds * 1000)}")

    def line(self, tag):
        self.items.append(f"line {tag}")

    def note(self, text):
        self.items.append(f"note {text}")

    def add(self, request):
        self.requests.append(request)
        self.items.append(request)
        return request

    def arp(self, note="ARP request", sender_mac=HOST_MAC, sender_ip=HOST_IP):
        request = self.add(Request(len(self.requests), "arp", arp_request(sender_mac, sender_ip), FLAG_WAIT, note))
        request.expect["reply_to"] = [sender_mac.hex(), sender_ip.hex()]
        return request

    def open(self, note, standby=False, retries=3, timeout_ns=REPLY_TIMEOUT_NS):
        self.nonce += 0x1_0001
        payload = datagram.ControlDatagram(datagram.OPEN, 0, 0, nonce=self.nonce).pack()
        frame = udp_frame(payload, *((STANDBY_MAC, STANDBY_IP, STANDBY_PORT) if standby else ()))
        self.sequence = 0
        return self.add(Request(len(self.requests), "open", frame, FLAG_WAIT | FLAG_OPEN, note,
                                nonce=self.nonce, retries=retries, timeout_ns=timeout_ns))

    def command(self, operations, note, sequence=None, session=None, old_session=False,
                standby=False, magic=datagram.MAGIC, advance=True, retries=3, timeout_ns=REPLY_TIMEOUT_NS):
        """COMMAND of (opcode, address, data, expected data or None, expected status or None)"""
        if sequence is None:
            sequence = self.sequence
            if advance:
                self.sequence = (self.sequence + 1) & 0xFFFF
        packed = datagram.ControlDatagram(datagram.COMMAND, session or 0, sequence,
                                          [datagram.Operation(op[0], op[1], op[2]) for op in operations])
        payload = packed.pack()
        if magic != datagram.MAGIC:
            payload = struct.pack("<H", magic) + payload[2:]
        frame = udp_frame(payload, *((STANDBY_MAC, STANDBY_IP, STANDBY_PORT) if standby else ()))
        flags = FLAG_SILENT if magic != datagram.MAGIC else FLAG_WAIT
        if session is None:
            flags |= FLAG_OLD_SESSION if old_session else FLAG_SESSION
        request = Request(len(self.requests), "command", frame, flags, note, sequence, list(operations),
                          session_literal=session, retries=retries, timeout_ns=timeout_ns)
        return self.add(request)

    def resend(self, request, note):
        copy = Request(len(self.requests), request.kind, request.frame, request.flags, note,
                       request.sequence, request.operations, dict(request.expect),
                       session_literal=request.session_literal)
        copy.expect["replay_of"] = request.number
        return self.add(copy)

    def write(self, path):
        with open(path, "w") as handle:
            for item in self.items:
                if isinstance(item, str):
                    handle.write(item + "\n")
                    continue
                timeout = SILENCE_NS if item.flags & FLAG_SILENT else item.timeout_ns
                retries = 0 if item.flags & FLAG_SILENT else item.retries
                handle.write(f"frame {item.number} {item.flags} {timeout} {retries} {len(item.frame)}\n")
                handle.write(" ".join(f"{value:02x}" for value in item.frame) + "\n")
            handle.write("end\n")


def read(address, data=None, status=0):
    return (datagram.READ, address, 0, data, status)


def write(address, value, status=0):
    return (datagram.WRITE, address, value, None, status)


def chunks(items, size):
    return [items[index:index + size] for index in range(0, len(items), size)]


# Scenario
@dataclass
class Disturbance:
    kind: str
    line: int
    heads: tuple = ()
    lost: tuple = ()
    note: str = ""


def short_disturbances(first):
    """Events of the disturbed pass, which starts at line first"""
    return [
        Disturbance("gap_errors", 10, (2,), (), "8 bit errors on head 2 lane 1 in the idle words after line 10"),
        Disturbance("stall", 6, (), (), "host pauses 150 us before its next request"),
        Disturbance("slow", SLOW_LINE, (), (), "one transaction on every head's setup port, the flash and the "
                    "temperature sensor"),
        Disturbance("unplug", first + 4, (1,), tuple(range(first + 4, first + 9)),
                    "head 1 unplugged for lines 52 to 54, sends training words for 55 and 56"),
        Disturbance("line_errors", first + 12, (2,), tuple(range(first + 12, first + 15)),
                    "head 2 lane 2 corrupted from word 700 of line 60 until lock is lost, "
                    "training words for 61 and 62"),
        Disturbance("arp_station", first + 10, (), (), "ARP request from a third station in line 58, the stream "
                    "stays with the host"),
        Disturbance("arp_second_interface", first + 14, (), (), "ARP request from a second interface of the host "
                    "in line 62, the stream goes to it until the label reset request"),
        Disturbance("label", first + 20, (), (), "label domain reset during line 68"),
        Disturbance("link_right", first + 28, (2, 3), tuple(range(first + 28, first + 32)),
                    "link_right reset during line 76, heads 2 and 3 send training words for 77 to 79"),
        Disturbance("link_left", first + 38, (0, 1), tuple(range(first + 38, first + 42)),
                    "link_left reset during line 86, heads 0 and 1 send training words for 87 to 89"),
        Disturbance("phy_rx", first + 46, (), (), "phy_rx reset during line 94"),
    ]


# Slow interfaces. Each head answers a setup byte with its complement, the
# flash array repeats one page, and the sensor is an LM75-type part at 48h.
SLOW_LINE = 16
SETUP_BYTES = {0: (0x53, 0xC4), 1: (0xA6, 0x19), 2: (0x3C, 0xE7), 3: (0x81, 0x7E)}
SETUP_DIVISOR_DEFAULT = 67
FLASH_READ, FLASH_ADDRESS, FLASH_BYTES, FLASH_HALF_PERIOD = 0x03, 0x5A_C3FE, 4, 3
SENSOR, SENSOR_LIMIT_POINTER, SENSOR_LIMIT = 0x48, 3, (0x55, 0x80)
I2C_QUARTER_DEFAULT = 311
I2C_START, I2C_STOP, I2C_WRITE, I2C_READ_ACK, I2C_READ_NACK = 1, 2, 3, 4, 5
FAULTS = ("setup_divisor", "setup_spacing", "flash_clock", "i2c_divisor")


def setup_data(head):
    return BOARD_BASE + 0x10 * head


def setup_status(head):
    return BOARD_BASE + 0x10 * head + 4


def flash_page():
    return [(index * 167 + 29) & 0xFF for index in range(256)]


def sensor_steps():
    """Write the over-temperature limit, read it back after a repeated start, then address the
    sensor once more without a read"""
    write_address, read_address = SENSOR << 1, SENSOR << 1 | 1
    return [(I2C_START, 0), (I2C_WRITE, write_address), (I2C_WRITE, SENSOR_LIMIT_POINTER),
            (I2C_WRITE, SENSOR_LIMIT[0]), (I2C_WRITE, SENSOR_LIMIT[1]), (I2C_STOP, 0),
            (I2C_START, 0), (I2C_WRITE, write_address), (I2C_WRITE, SENSOR_LIMIT_POINTER),
            (I2C_START, 0), (I2C_WRITE, read_address), (I2C_READ_ACK, 0), (I2C_READ_NACK, 0), (I2C_STOP, 0),
            (I2C_START, 0), (I2C_WRITE, write_address), (I2C_STOP, 0)]


def slow_plan():
    """What the checker expects of the slow interfaces, whatever faults the script carries"""
    return {"setup_bytes": {str(head): list(values) for head, values in SETUP_BYTES.items()},
            "setup_divisor": SETUP_DIVISOR_DEFAULT, "flash_address": FLASH_ADDRESS, "flash_bytes": FLASH_BYTES,
            "flash_half_period": FLASH_HALF_PERIOD, "i2c_quarter": I2C_QUARTER_DEFAULT,
            "sensor_steps": sensor_steps()}


def derive_case(base, mode, lines=None):
    """Case for the run: the short case twice over, the second pass disturbed"""
    case = json.loads(json.dumps(base))
    if mode == "resets":
        if "disturbances" not in base:
            return case, [Disturbance("memory", 8, (), (), "memory domain reset in line 8 by a loss of PLL UR lock"),
                          Disturbance("pixel", 48, (), (), "pixel domain reset during line 48, seams at +16")]
        # A case may name its own events, and the heads of each miss its lost lines
        disturbances = [Disturbance(item["kind"], item["line"], tuple(item.get("heads", ())),
                                    tuple(item.get("lost", ())), item.get("note", ""))
                        for item in base["disturbances"]]
        add_missed(case, disturbances)
        return case, disturbances
    if mode != "short":
        if lines:
            case["lines"] = lines
        return case, []
    first = case["lines"]
    second = []
    for defect in base.get("defects", []):
        copy = json.loads(json.dumps(defect))
        copy["name"] = defect["name"] + "_again"
        copy["at"] = defect.get("at", 0) + first
        second.append(copy)
    case["defects"] = base.get("defects", []) + second
    case["lines"] = 2 * first + 8
    case["name"] = base.get("name", "case") + "_disturbed"
    disturbances = short_disturbances(first)
    add_missed(case, disturbances)
    return case, disturbances


def add_missed(case, disturbances):
    """Mark the lines that each disturbed head does not deliver as missed in the model"""
    outages = list(case.get("outages", []))
    for event in disturbances:
        for head in event.heads:
            if event.lost:
                outages.append({"head": head, "line": event.lost[0], "count": len(event.lost), "kind": "missed"})
    case["outages"] = outages


def coefficient_windows(mode):
    """Pixel ranges per head whose flat-field coefficients are loaded, the rest stay at unity"""
    if mode == "powerup":
        return {}
    if mode not in ("short", "smoke", "resets"):
        return None
    return {0: [(1984, 2016), (3952, 3984)], 1: [(112, 144), (3952, 3984)],
            2: [(112, 144), (3952, 3984)], 3: [(112, 144), (1472, 1504)]}


def run_model_reset(case, out, settings, coefficients, reset_line):
    """Both line numberings of a pixel domain reset, for the records and windows around it

    The head lines of each pass go to before/ and after/ as run files, and the
    stitched rows to history_before_reset.u8 and history_after_reset.u8. The
    checker steps the labeler model through them from where the device's flush
    entries met its labelers.
    """
    model = out / "model"
    history = History(model / "history_after_reset.u8")
    history_before = History(model / "history_before_reset.u8")
    try:
        result = run_pixels(Web(case), settings, coefficients, history=history, reset_line=reset_line,
                            history_before=history_before)
    finally:
        history.close()
        history_before.close()
    write_case(model / "before", result.lines[:result.after_reset])
    write_case(model / "after", result.lines[result.after_reset:])
    progress(f"model: {result.after_reset} lines before the pixel reset in line {reset_line}, "
             f"{len(result.lines) - result.after_reset} after it")


def run_model(case, out, windows, pixels=False):
    """The model chain with the coefficients the device will hold"""
    model = out / "model"
    model.mkdir(parents=True, exist_ok=True)
    web = Web(case)
    settings = Settings.from_case(case.get("registers", {}))
    true = web.coefficients()
    coefficients = np.array(true) if windows is None else np.full_like(true, UNITY_COEFFICIENT)
    if windows is not None:
        for head, ranges in windows.items():
            for low, high in ranges:
                coefficients[head, low:high] = true[head, low:high]
    for head in range(HEADS):
        with open(model / f"coefficients{head}.hex", "w") as handle:
            handle.write("".join(f"{int(word):09x}\n" for word in coefficients[head]))
    with open(model / "registers.txt", "w") as handle:
        handle.write("".join(f"{address:08x} {data:08x}\n" for address, data in settings.writes()))

    progress(f"model: {web.name}, {web.lines} lines, {len(web.defects)} defects")
    dumps = Dumps(model, pixels)
    history = History(model / "history.u8")
    try:
        result = run_pixels(web, settings, coefficients, dumps, history)
    finally:
        dumps.close()
        history.close()
    records = sorted(load_labeler()(result.lines), key=record_key)
    write_case(model / "lines", result.lines)
    with open(model / "records.txt", "w") as handle:
        handle.write("".join(record.text() + "\n" for record in records))
    cuts = thumbnails.cut(records, history, settings.thumb_width, settings.thumb_height)
    thumbnails.write(cuts, model / "thumbnails.txt", model / "thumbnails.u8")
    summary = {"lines": web.lines, "missed_lines": result.missed_lines,
               "overflow_lines": result.overflow_lines, "windows_accepted": result.windows_accepted,
               "windows_held": result.windows_held, "final_offsets": list(result.final_offsets),
               "final_gains": list(result.final_gains), "records": len(records),
               "thumb_width": settings.thumb_width, "thumb_height": settings.thumb_height,
               "thumbnails_cut": sum(cut.state == "cut" for cut in cuts)}
    (model / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    progress(f"model: {len(records)} records, {summary['thumbnails_cut']} thumbnails of "
             f"{settings.thumb_width} x {settings.thumb_height}, missed lines {result.missed_lines}")
    return settings, coefficients, summary


def write_head_words(out, lines, played=None):
    """Link words of every line a head delivers, zeros for a line it does not"""
    present = np.loadtxt(out / "model" / "present.txt", dtype=int, ndmin=2)
    if played is not None:
        present[played:] = 0
    for head in range(HEADS):
        raw = np.fromfile(out / "model" / f"head{head}.u16", dtype="<u2").reshape(-1, HEAD_PIXELS)
        words = np.zeros((lines, link.WORDS_PER_LINE), dtype=">u4")
        for line in range(lines):
            if present[line, head]:
                words[line] = link.line_words(line, raw[line])
        words.tofile(out / f"head{head}.words")


def write_schedule(out, case, disturbances):
    rows = []
    for outage in case.get("outages", []):
        if outage.get("kind") == "lost":
            rows.append(f"unplug {outage['head']} {outage['line']} {outage['line'] + outage.get('count', 1) - 1}")
    for event in disturbances:
        if event.kind == "unplug":
            rows.append(f"unplug {event.heads[0]} {event.lost[0]} {event.lost[0] + 2}")
        elif event.kind == "line_errors":
            rows.append(f"errors {event.heads[0]} {event.line} 2 700 64 4")
        elif event.kind == "gap_errors":
            rows.append(f"errors {event.heads[0]} {event.line} 1 2100 8 40")
    (out / "schedule.txt").write_text("".join(row + "\n" for row in rows))


# Host requests
def build_script(out, mode, settings, coefficients, windows, disturbances, lines, backdoor, faults=()):
    script = Script()
    script.pause(40)
    script.note("power-up done")
    script.arp()
    script.open("first open")

    # values kept from configuration, read ahead of any write
    if mode == "powerup":
        kept = [read(SESSION), read(THUMBNAILS_DROPPED)]
        for seam in range(3):
            kept += [read(SEAM_BASE + 0x100 * seam + OFFSET_TARGET), read(SEAM_BASE + 0x100 * seam + OFFSET_APPLIED)]
        script.command(kept, "power-up values").expect["power_up"] = True

    # reset values, identity and unlisted addresses
    checks = [read(address, value) for address, value in sorted(RESET_VALUES.items())]
    checks += [read(SESSION), read(DOMAIN_STATUS)] + [read(address, status=2) for address in UNLISTED]
    for part in chunks(checks, 64):
        script.command(part, "reset values")

    if mode == "short":
        # replay, stale and refused requests
        target = head_register(3, COEF_ADDRESS)
        unity_low, unity_high = UNITY_COEFFICIENT & 0xFFFFFFFF, UNITY_COEFFICIENT >> 32
        first = script.command([write(target, 4000), write(target + 4, unity_low), write(target + 8, unity_high),
                                read(target, 4001)], "store one unity coefficient")
        script.resend(first, "same request again, answered from the kept response")
        script.command([read(target, 4001)], "address moved once, so the repeat was not executed")
        script.command([read(ID, RESET_VALUES[ID])], "sequence from the future is refused",
                       sequence=(script.sequence + 5) & 0xFFFF, advance=False)
        script.command([read(ID, RESET_VALUES[ID])], "foreign session is refused",
                       session=0x7777, sequence=script.sequence, advance=False)
        script.command([read(ID)], "wrong magic is dropped", magic=0x1234, advance=False)
        delayed = [write(PIXEL_BASE + STROBE_WIDTH, 111)]
        script.command([read(ID, RESET_VALUES[ID])], "device still in step")

        # host protocol hazard: a standby host opens while a write is delayed
        script.open("standby host opens", standby=True)
        script.command(delayed, "delayed write of the first host arrives with the old session",
                       old_session=True, sequence=script_sequence_of(script, -1))
        script.command([write(PIXEL_BASE + STROBE_WIDTH, 222), read(PIXEL_BASE + STROBE_WIDTH, 222)],
                       "standby host writes", standby=True)
        script.open("first host opens again")

    # model registers and coefficients
    register_ops = []
    for address, value in settings.writes():
        register_ops += [write(address, value), read(address, value)]
    register_ops += [write(STREAM_CONTROL, 3), read(STREAM_CONTROL, 3)]
    for part in chunks(register_ops, 64):
        script.command(part, "model registers")
    if windows is not None:
        coefficient_ops = []
        for head, ranges in windows.items():
            for low, high in ranges:
                coefficient_ops.append(write(head_register(head, COEF_ADDRESS), low))
                for index in range(low, high):
                    word = int(coefficients[head][index])
                    coefficient_ops += [write(head_register(head, COEF_DATA_LOW), word & 0xFFFFFFFF),
                                        write(head_register(head, COEF_DATA_HIGH), word >> 32)]
                coefficient_ops.append(read(head_register(head, COEF_ADDRESS), high))
        for part in chunks(coefficient_ops, 64):
            script.command(part, "coefficients")
    elif not backdoor:
        raise SystemExit("host_script: a full coefficient load needs +backdoor_coefficients")

    # links up, then the trigger last
    script.pause(60)
    status = []
    for head in range(HEADS):
        status += [read(head_register(head, LINK_STATUS)), read(head_register(head, LINK_RETRAINS)),
                   read(head_register(head, LANE_DELAY))]
    script.command(status, "link status before the trigger")
    # The long run takes its triggers from the encoder, the others from the internal period
    trigger = 0x11 if mode == "long" else 0x10
    script.command([write(PIXEL_BASE + TRIGGER_CONTROL, trigger), read(PIXEL_BASE + TRIGGER_CONTROL, trigger)],
                   "trigger on")

    # disturbances in line order
    for event in sorted(disturbances, key=lambda item: item.line):
        if event.kind == "stall":
            script.line(event.line)
            script.pause(150)
            script.command([read(LINE_NOW), read(RECORDS_SENT)], "poll after a host stall")
        elif event.kind == "left_reference":
            # The loss of lock resets link_left, which advances the session
            script.line(event.line + 1)
            stale = script.command([read(ID)], "stale request after the left reference stopped")
            stale.expect["session_advanced"] = True
            script.open("open after the left reference stopped")
            script.command([read(head_register(head, LINK_STATUS)) for head in range(HEADS)]
                           + [read(DOMAIN_STATUS), read(LINE_NOW)], "link status after the left reference stopped")
        elif event.kind == "gap_errors":
            script.line(event.line + 3)
            script.command([read(head_register(2, LINK_STATUS)), read(head_register(2, LINK_RETRAINS))],
                           "word errors of head 2")
        elif event.kind == "memory":
            script.line(event.line + 2)
            stale = script.command([read(ID)], "stale request after the memory reset")
            stale.expect["memory_reset"] = True
            script.open("open after the memory reset")
            memory_ops = [read(SESSION), read(DOMAIN_STATUS)]
            for address, value in settings.writes():
                if address >= MEMORY_BASE:
                    memory_ops += [write(address, value), read(address, value)]
            memory_ops += [write(STREAM_CONTROL, 3), read(STREAM_CONTROL, 3)]
            script.command(memory_ops, "memory registers again after the memory reset")
        elif event.kind == "slow":
            script.line(event.line)
            slow_interfaces(script, faults)
        elif event.kind in ("arp_station", "arp_second_interface"):
            # Send mid-line, away from the line-end datagrams that leave near each trigger
            script.line(event.line)
            script.pause(ARP_PAUSE_US)
            if event.kind == "arp_station":
                request = script.arp("ARP request from a third station", STATION_MAC, STATION_IP)
                request.expect["stream_window"] = HOST_MAC.hex()
            else:
                request = script.arp("ARP request from a second interface of the host", HOST_SECOND_MAC, HOST_IP)
                request.expect["stream_window"] = HOST_SECOND_MAC.hex()
        elif event.kind in DOMAINS:
            bit, register = DOMAINS[event.kind]
            script.line(event.line)
            ops = [read(LINE_NOW), write(DOMAIN_RESET, 1 << bit), read(DOMAIN_STATUS)]
            if register is not None:
                ops.append(read(register, status=1))
            ops.append(write(DOMAIN_RESET, 0))
            if register is not None:
                ops += [read(register, status=None) for _ in range(12)]
            ops += [read(DOMAIN_STATUS), read(LINE_NOW)]
            reset = script.command(ops, f"{event.kind} reset")
            reset.expect["domain_reset"] = event.kind
            script.command([read(ID)], f"stale request after the {event.kind} reset")
            script.open(f"open after the {event.kind} reset")
            reads = [read(SESSION), read(DOMAIN_STATUS)]
            if event.kind == "phy_rx":
                reads.append(read(DOMAIN_RESET, 0))
            request = script.command(reads, f"session after the {event.kind} reset")
            if event.kind == "phy_rx":
                request.expect["released"] = "phy_rx_reset_release"
            if event.kind == "pixel":
                restart_pixel(script, settings, trigger)

    # final counters once the last line has gone through, after a pixel reset once the straddling
    # defects of the new numbering have closed
    if any(event.kind == "pixel" for event in disturbances):
        lines = RESTARTED + 36
    script.line(lines - 1)
    script.pause(200)
    final = [read(LINE_NOW), read(RECORDS_SENT), read(RECORDS_DROPPED), read(STREAM_SEQUENCE),
             read(PIXEL_BASE + TRIGGERS_SENT), read(PIXEL_BASE + ENCODER_POSITION)]
    for head in range(HEADS):
        final += [read(head_register(head, offset)) for offset in
                  (LINK_STATUS, LINK_RETRAINS, MISSED_LINES, SEAM_GAIN, OVERFLOW_LINES, WORST_LINE_CYCLES)]
    for seam in range(3):
        final += [read(SEAM_BASE + 0x100 * seam + offset) for offset in
                  (OFFSET_APPLIED, WINDOWS_ACCEPTED, WINDOWS_HELD)]
    if mode == "powerup":
        final.append(read(THUMBNAILS_DROPPED))
    script.command(final, "final counters")
    if mode == "short":
        phy_rx_reset_once(script)
    script.write(out / "frames.txt")
    return script


def phy_rx_reset_once(script):
    """Bit 5 of DOMAIN_RESET written alone must reset the phy_rx domain once and let the host back in"""
    name = "phy_rx_reset_once"
    reset = script.command([write(DOMAIN_RESET, 1 << DOMAINS["phy_rx"][0])], "phy_rx reset by bit 5 alone")
    reset.expect.update(session_after=True, name=name)
    script.pause(PHY_RX_ONCE_PAUSE_US)
    request = script.open("open after bit 5 alone", retries=1, timeout_ns=PHY_RX_ONCE_TIMEOUT_NS)
    request.expect["name"] = name
    request = script.command([read(SESSION), read(DOMAIN_RESET, 0), read(DOMAIN_STATUS)],
                             "session and reset state after bit 5 alone", retries=1,
                             timeout_ns=PHY_RX_ONCE_TIMEOUT_NS)
    request.expect.update(released=name, name=name)


def restart_pixel(script, settings, trigger):
    """Set the pixel registers up again after their reset and start the trigger"""
    ops = []
    for address, value in settings.writes():
        if address < MEMORY_BASE:
            ops += [write(address, value), read(address, value)]
    ops += [write(PIXEL_BASE + TRIGGER_CONTROL, trigger), read(PIXEL_BASE + TRIGGER_CONTROL, trigger)]
    for part in chunks(ops, 64):
        script.command(part, "pixel registers again after the pixel reset")


def slow_command(script, operations, note):
    request = script.command(operations, note)
    request.expect["slow"] = True
    return request


def i2c_pause(code, quarter):
    """Microseconds for a command to end: nine bits of four quarters and a closing
    quarter for a byte, six quarters for a start or a stop, with a tenth and 5 us spare"""
    quarters = 37 if code >= I2C_WRITE else 6
    return quarters * (quarter + 1) * 0.008 * 1.1 + 5.0


def slow_interfaces(script, faults):
    """Two bytes to every head's setup port, a flash read and a sensor register written and read back"""
    divisor = 65 if "setup_divisor" in faults else SETUP_DIVISOR_DEFAULT
    first = [write(setup_data(head), SETUP_BYTES[head][0]) for head in range(HEADS)]
    second = [write(setup_data(head), SETUP_BYTES[head][1]) for head in range(HEADS)]
    status = [read(setup_status(head)) for head in range(HEADS)]
    settings = [write(SETUP_DIVISOR, divisor), read(SETUP_DIVISOR, divisor)]
    if "setup_spacing" in faults:
        slow_command(script, settings + first + status, "first setup byte to every head")
        script.pause(150)
        slow_command(script, second, "second setup byte to every head")
    else:
        slow_command(script, settings + first + second + status, "two setup bytes to every head")

    # Read data command, three address bytes and one dummy byte for each byte read
    control = (0 if "flash_clock" in faults else FLASH_HALF_PERIOD) << 8
    sent = [FLASH_READ] + list(FLASH_ADDRESS.to_bytes(3, "big")) + [0] * FLASH_BYTES
    slow_command(script, [write(FLASH_CONTROL, control | 1), read(FLASH_CONTROL, control | 1),
                          write(FLASH_DATA, sent[0])], "flash selected, read command")
    for value in sent[1:]:
        slow_command(script, [read(FLASH_DATA), write(FLASH_DATA, value)], "flash byte")
    slow_command(script, [read(FLASH_DATA), write(FLASH_CONTROL, control), read(FLASH_CONTROL, control)],
                 "flash released")

    # One I2C command a request, each after the one before has ended
    quarter = 100 if "i2c_divisor" in faults else I2C_QUARTER_DEFAULT
    operations = [write(I2C_CONTROL, quarter), read(I2C_CONTROL, quarter)]
    for code, data in sensor_steps():
        slow_command(script, operations + [read(I2C_COMMAND), write(I2C_COMMAND, code << 8 | data)],
                     f"I2C command {code}")
        operations = []
        script.pause(i2c_pause(code, quarter))
    slow_command(script, [read(I2C_COMMAND)], "I2C bus released")

    # The heads' answers, then an empty receive FIFO
    operations = []
    for head in range(HEADS):
        operations += [read(setup_data(head)) for _ in range(3)] + [read(setup_status(head))]
    slow_command(script, operations, "setup answers of every head")


def script_sequence_of(script, step):
    return (script.sequence + step) & 0xFFFF


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    base = load_case(arguments.case)
    case, disturbances = derive_case(base, arguments.mode, arguments.lines)
    played = min(arguments.play_lines or case["lines"], case["lines"])
    (out / "case.json").write_text(json.dumps(case, indent=1) + "\n")
    windows = coefficient_windows(arguments.mode)
    settings, coefficients, summary = run_model(case, out, windows, arguments.pixels)
    for event in disturbances:
        if event.kind == "pixel":
            run_model_reset(case, out, settings, coefficients, event.line)
    write_head_words(out, case["lines"], played)
    write_schedule(out, case, disturbances)
    (out / "flash.hex").write_text("".join(f"{value:02x}\n" for value in flash_page()))
    faults = arguments.fault or []
    for fault in faults:
        progress(f"fault planted in the host script: {fault}")
    plusargs = [f"+memory_reset_line={event.line}" for event in disturbances if event.kind == "memory"]
    plusargs += ["+heads_follow_restart"] if any(event.kind == "pixel" for event in disturbances) else []
    plusargs += [f"+left_reference_stop_line={event.line}" for event in disturbances
                 if event.kind == "left_reference"]
    (out / "plusargs.txt").write_text(" ".join(plusargs) + "\n")
    script = build_script(out, arguments.mode, settings, coefficients, windows, disturbances, played,
                          arguments.backdoor, faults)
    # Only a loaded link may drop a thumbnail, which the short runs never load
    drops = [datagram.DROP_LINK_FULL, datagram.DROP_QUEUE_FULL] if arguments.mode == "long" else []
    plan = {"mode": arguments.mode, "lines": played, "model_lines": case["lines"], "backdoor": arguments.backdoor,
            "thumbnail_drops": drops,
            "slow": slow_plan() if any(event.kind == "slow" for event in disturbances) else None,
            "disturbances": [event.__dict__ for event in disturbances],
            "requests": [{"number": item.number, "kind": item.kind, "note": item.note, "flags": item.flags,
                          "sequence": item.sequence, "nonce": item.nonce, "session": item.session_literal,
                          "operations": [list(op) for op in item.operations], "expect": item.expect}
                         for item in script.requests]}
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    loads = 0 if windows is None else sum(high - low for ranges in windows.values() for low, high in ranges)
    progress(f"prepared {played} of {case['lines']} lines for the heads, {len(script.requests)} requests, "
             f"{loads} coefficients over the register bus, {len(disturbances)} disturbances")
    for event in disturbances:
        progress(f"disturbance at line {event.line}: {event.note}")
    return 0


# Checking
MISSES = ROOT / "tests" / "top" / "listed_misses.txt"


def listed_misses(mode):
    """Names of the checks known to fail in a mode, from the list file"""
    names = {}
    for text in MISSES.read_text().splitlines():
        words = text.split(maxsplit=2)
        if words and not words[0].startswith("#") and words[0] == mode:
            names[words[1]] = words[2] if len(words) > 2 else ""
    return names


class Checker:
    def __init__(self, mode=None):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.misses = listed_misses(mode) if mode else {}
        self.seen = set()
        self.mode = mode
        self.named = {}
        self.unnamed_failures = 0
        self.grouped_failures = 0

    def check(self, ok, text, name=None):
        if name is None and not ok:
            self.unnamed_failures += 1
        elif name is not None and name not in self.misses:
            self.named[name] = self.named.get(name, True) and bool(ok)
        if name in self.misses:
            self.seen.add(name)
            if ok:
                self.failed += 1
                print(f"[check] FAIL listed miss {name} now passes, take it off {MISSES.name}: {text}", flush=True)
            else:
                self.missed += 1
                print(f"[check] LISTED MISS {name}: {text}", flush=True)
            return ok
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"[check] FAIL {name + ': ' if name else ''}{text}", flush=True)
        return ok

    def grouped(self, name, function, *arguments):
        """Run a group of unnamed checks and give the group one verdict under a name"""
        failures = self.unnamed_failures
        result = function(*arguments)
        self.grouped_failures += self.unnamed_failures - failures
        self.named[name] = self.named.get(name, True) and self.unnamed_failures == failures
        return result

    def unseen(self):
        for name in sorted(set(self.misses) - self.seen):
            self.check(False, f"listed miss {name} was never checked")

    def info(self, text):
        print(f"[check] {text}", flush=True)


def parse_frame(data):
    """Kind and payload of a frame from the device"""
    if len(data) < 42:
        return "short", None
    ethertype = struct.unpack_from("!H", data, 12)[0]
    if ethertype == 0x0806:
        return "arp", data[14:42]
    if ethertype != 0x0800 or data[23] != 17:
        return "other", None
    header_length = (data[14] & 0x0F) * 4
    total = struct.unpack_from("!H", data, 16)[0]
    if header_length != 20 or checksum(data[14:34]) != 0:
        return "bad_ip", None
    source_port, _, udp_length, _ = struct.unpack_from("!HHHH", data, 34)
    payload = data[42:34 + udp_length]
    if total != 20 + udp_length or len(payload) != udp_length - 8:
        return "bad_length", None
    if source_port == datagram.CONTROL_PORT:
        return "control", payload
    if source_port == datagram.STREAM_PORT:
        return "stream", payload
    return "other", None


def read_capture(path):
    events = []
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] == "rx":
                events.append(("rx", int(words[1]), int(words[2]), bytes.fromhex(words[4]) if len(words) > 4 else b""))
            elif words[0] == "tx":
                events.append(("tx", int(words[1]), int(words[2]), int(words[3]), int(words[4])))
            elif words[0] in ("timeout", "unexpected"):
                events.append((words[0], int(words[1]), int(words[2])))
            elif words[0] == "end":
                events.append(("end", int(words[1])))
            elif words[0] == "bad":
                events.append(("bad", int(words[1])))
    return events


def check(arguments):
    out = Path(arguments.out)
    plan = json.loads((out / "plan.json").read_text())
    checker = Checker(plan["mode"])
    summary = json.loads((out / "model" / "summary.json").read_text())
    requests = {item["number"]: item for item in plan["requests"]}
    capture = out / "capture.txt"
    if not checker.check(capture.exists(), f"no capture file {capture}"):
        return finish(checker)
    events = read_capture(capture)
    checker.check(any(event[0] == "end" for event in events), "the host script did not reach its end")

    # pair every answer with the request sent last
    answers = defaultdict(list)
    sessions_sent = {}
    streams = []
    stream_frames = []
    current = None
    bad_frames = 0
    cut_frames = 0
    sent_at = {}
    memory_reset = testbench_figure(out, "memory_reset_ps", -1.0)
    for event in events:
        if event[0] == "tx":
            current = event[2]
            sessions_sent[current] = event[4]
            sent_at[current] = event[1]
        elif event[0] == "rx":
            _, time, good, data = event
            if not good and 0 <= time - memory_reset < 5_000_000:
                cut_frames += 1
                continue
            if not good:
                bad_frames += 1
                continue
            kind, payload = parse_frame(data)
            if kind == "stream":
                streams.append((time, payload))
                stream_frames.append((time, data))
            elif kind in ("control", "arp"):
                answers[current].append((time, kind, payload, data))
            else:
                bad_frames += 1
        elif event[0] == "timeout":
            name = requests[event[2]]["expect"].get("name")
            checker.check(False, f"request {event[2]} ({requests[event[2]]['note']}) timed out once", name=name)
        elif event[0] == "unexpected":
            checker.check(False, f"request {event[2]} ({requests[event[2]]['note']}) was answered")
        elif event[0] == "bad":
            bad_frames += 1
    checker.check(bad_frames == 0, f"{bad_frames} frames from the device with a bad FCS, preamble or header",
                  name="frames")
    if cut_frames:
        checker.info(f"{cut_frames} frames cut by the memory reset, as the transmit clock stopped")

    state = checker.grouped("control", check_control, checker, plan, requests, answers, sessions_sent)
    if plan["mode"] == "powerup":
        check_power_up(checker, requests, answers, state, summary)
        check_pixels(checker, out, plan)
    check_slow(checker, out, plan, requests, answers)
    exclusions = state["exclusions"]
    arrivals, groups, dropped, skipped = checker.grouped("stream", check_stream, checker, streams, memory_reset)
    state["dropped"] = dropped
    check_stream_header(checker, out, requests, events, answers, stream_frames, memory_reset)
    arrivals_sent = list(arrivals)
    memory_line = next((event["line"] for event in plan["disturbances"] if event["kind"] == "memory"), None)
    if memory_line is not None:
        checker.check(memory_reset >= 0, "the memory reset did not happen")
        state["closes_lost"] = (memory_line - 8, memory_line + 1)
        checker.info(f"memory reset in line {memory_line}: records that close in lines {memory_line - 8} to "
                     f"{memory_line + 1} are left out on both sides, because the record FIFO and the datagram "
                     f"buffers drop them")
    boundary = None
    missing_lines = Counter()
    if "pixel_reset" in state:
        boundary = check_pixel_reset(checker, out, plan, summary, state, arrivals, groups, dropped, memory_line,
                                     memory_reset, skipped)
    elif "label_reset" in state:
        missing_lines = check_label_reset(checker, out, plan, arrivals, dropped)
        check_thumbnails(checker, out, plan, summary, arrivals, groups, memory_line, memory_reset, skipped)
    else:
        records = [record for _, record in arrivals]
        missing_lines = checker.grouped("records", compare_records, checker, out, records, exclusions, plan,
                                        state.get("closes_lost"), dropped)
        checker.grouped("thumbnails", check_thumbnails, checker, out, plan, summary, arrivals, groups, memory_line,
                        memory_reset, skipped)
    # The counters are read between the request and its answer, and datagrams go on meanwhile
    answered = state.get("final_time", float("inf"))
    asked = sent_at.get(state.get("final_number"), answered)
    bounds = {}
    for name, moment in (("low", asked), ("high", answered)):
        records_then = [record for time, record in arrivals_sent if time < moment
                        and (memory_line is None or record.blob >= EPOCH)]
        streams_then = [(time, payload) for time, payload in streams if time < moment]
        bounds[name] = (len(records_then), final_stream_count(streams_then, memory_reset))
    checker.grouped("counters", check_counters, checker, plan, summary, state, bounds)
    triggers = checker.grouped("testbench", check_testbench, checker, out, plan)
    if triggers and boundary is not None:
        # Time the new numbering from its own triggers, and leave the flush's records to its own bound
        number = next(item for item, request in requests.items() if request["expect"].get("domain_reset") == "pixel")
        cut = answers[number][0][0]
        shift = min((index for index, time in triggers.items() if time > cut), default=0)
        arrivals = [(time, record) for time, record in arrivals if record.blob < boundary and time < cut] + \
                   [(time, replace(record, first_line=record.first_line + shift)) for time, record in arrivals
                    if record.blob >= boundary]
    if triggers:
        checker.grouped("latency", check_latency, checker, triggers, arrivals)
        check_rates(checker, out, plan, triggers, groups, state.get("final") or {})
    checker.grouped("crossing_fifos", check_fifos, checker, out, plan)
    checker.grouped("record_fifo", check_record_fifo, checker, out, plan, state, skipped, missing_lines)
    return finish(checker)


# Standard mode of the I2C-bus specification, in ns
I2C_STANDARD = {"period": 10_000.0, "low": 4_700.0, "high": 4_000.0, "start hold": 4_000.0,
                "start setup": 4_700.0, "stop setup": 4_000.0, "bus free": 4_700.0, "data setup": 250.0}
I2C_FIGURES = ("period", "low", "high", "start hold", "start setup", "stop setup", "bus free", "data setup",
               "data hold")


def answered_operations(answers, number):
    """Operations of the RESPONSE to a request, none when it has no such answer"""
    replies = answers.get(number, [])
    try:
        answer = datagram.ControlDatagram.unpack(replies[0][2]) if replies and replies[0][1] == "control" else None
    except ValueError:
        answer = None
    return answer.operations if answer is not None and answer.kind == datagram.RESPONSE else []


def check_slow(checker, out, plan, requests, answers):
    """Setup ports, flash and sensor, at the pins and in the register reads"""
    slow = plan.get("slow")
    if not slow:
        return
    log = out / "simulation.log"
    pins = [text.split()[1:] for text in (log.read_text().splitlines() if log.exists() else [])
            if text.startswith("[pins] ")]
    checker.info(f"slow interfaces: {len(pins)} pin records from the models")

    # Register reads of the slow requests in order, None for a failed or missing one
    reads = defaultdict(list)
    for number in sorted(requests):
        request = requests[number]
        if not request["expect"].get("slow"):
            continue
        operations = answered_operations(answers, number)
        for index, op in enumerate(request["operations"]):
            if op[0] == datagram.READ:
                got = operations[index] if index < len(operations) else None
                reads[op[1]].append(got.data if got is not None and got.status == 0 else None)
    check_setup(checker, slow, pins, reads)
    check_flash(checker, slow, pins, reads)
    check_sensor(checker, slow, pins, reads)


def hexes(values):
    return " ".join("--" if value is None else f"{value:02x}" for value in values)


def check_setup(checker, slow, pins, reads):
    bit_ns = 16 * (slow["setup_divisor"] + 1) * 8.0
    for head in range(HEADS):
        written = slow["setup_bytes"][str(head)]
        frames = [(float(start), int(value, 16), int(stop), float(bit) / 1000.0)
                  for kind, number, start, value, stop, bit in (row for row in pins if row[0] == "setup_out")
                  if int(number) == head]
        heard = [value for _, value, _, _ in frames]
        checker.check(heard == written and all(stop for _, _, stop, _ in frames),
                      f"head {head}: setup bytes {hexes(heard)} at the pins with stop bits "
                      f"{[stop for _, _, stop, _ in frames]}, written {hexes(written)}", name="setup_bytes_out")

        # Bit time of 16 (SETUP_DIVISOR + 1) memory clocks, so 115,200 baud within 3%
        bits = [bit for _, _, _, bit in frames]
        checker.check(bits and all(abs(bit - bit_ns) <= 0.002 * bit_ns and abs(1e9 / bit / 115_200 - 1) <= 0.03
                                   for bit in bits),
                      f"head {head}: setup bit times {[round(bit, 1) for bit in bits]} ns, expected {bit_ns:.1f} ns",
                      name="setup_bit_time")
        if bits:
            checker.info(f"head {head}: setup frames at {min(bits):.1f} to {max(bits):.1f} ns a bit, "
                         f"{1e9 / max(bits):,.0f} baud")

        # A frame that follows another gets a second stop bit, so starts are 11 bits apart
        spacing = (frames[1][0] - frames[0][0]) / 1000.0 / bit_ns if len(frames) > 1 else 0.0
        checker.check(abs(spacing - 11.0) <= 0.02, f"head {head}: second frame {spacing:.3f} bit times after the "
                      f"first, expected 11", name="setup_second_stop")

        # The answers in order, an empty read, and the status before and after
        data = reads[setup_data(head)]
        status = reads[setup_status(head)]
        expected = [0x100 | (~value & 0xFF) for value in written]
        got = [None if value is None else value & 0x1FF for value in data]
        checker.check(len(got) == 3 and got[:2] == expected and got[2] is not None and not got[2] & 0x100
                      and status == [0x02, 0x22],
                      f"head {head}: SETUP_DATA read {hexes(got)}, expected {hexes(expected)} and bit 8 clear, "
                      f"SETUP_STATUS {hexes(status)}, expected 02 22", name="setup_bytes_in")


def check_flash(checker, slow, pins, reads):
    cycles = [row[1:] for row in pins if row[0] == "flash"]
    address = slow["flash_address"]
    command = [FLASH_READ] + list(address.to_bytes(3, "big")) + [0] * slow["flash_bytes"]
    if not checker.check(len(cycles) == 1, f"flash: {len(cycles)} chip select cycles, expected 1",
                         name="flash_command"):
        cycles = [["0", "0", "-", "-", "0", "0", "0", "0", "-1"]]
    _, _, mosi, miso, period_low, period_high, high_low, low_low, errors = cycles[0]
    checker.check(mosi == "".join(f"{value:02x}" for value in command) and errors == "0",
                  f"flash: MOSI {mosi}, expected {hexes(command).replace(' ', '')}, {errors} mode 0 errors",
                  name="flash_command")

    # A period of 2 (h + 1) memory clocks with a high and a low half of h + 1,
    # and h of 1 or more on the board
    period = 2 * (slow["flash_half_period"] + 1) * 8.0
    figures = [float(value) / 1000.0 for value in (period_low, period_high, high_low, low_low)]
    checker.check(abs(figures[0] - period) <= 0.1 and abs(figures[1] - period) <= 0.1
                  and min(figures[2:]) >= period / 2 - 0.1 and figures[0] >= 32.0,
                  f"flash clock period {figures[0]:.1f} to {figures[1]:.1f} ns, high {figures[2]:.1f} ns, low "
                  f"{figures[3]:.1f} ns, expected {period:.1f} ns", name="flash_clock")
    checker.info(f"flash clock at {1e3 / max(figures[0], 1e-3):.1f} MHz, MISO {miso}")

    # Each read shows the byte before, with busy and the dropped flag clear
    data = reads[FLASH_DATA]
    page = flash_page()
    wanted = [page[(address + index) & 0xFF] for index in range(slow["flash_bytes"])]
    received = [None if value is None else value & 0xFF for value in data[4:]]
    checker.check(len(data) == len(command) and all(value is not None and not value & 0x300 for value in data)
                  and received == wanted,
                  f"flash: FLASH_DATA read {hexes(data)}, expected bits 8 and 9 clear and the bytes "
                  f"{hexes(wanted)}", name="flash_data")


def check_sensor(checker, slow, pins, reads):
    steps = slow["sensor_steps"]
    events = [row[2] for row in pins if row[0] == "i2c"]
    expected = []
    sent = iter(SENSOR_LIMIT)
    for code, value in steps:
        if code == I2C_START:
            expected.append("Sr" if expected and expected[-1] != "P" else "S")
        elif code == I2C_STOP:
            expected.append("P")
        elif code == I2C_WRITE:
            expected.append(f"{value:02x}+")
        else:
            expected.append(f"{next(sent):02x}{'+' if code == I2C_READ_ACK else '-'}")
    checker.check(events == expected, f"I2C at the sensor: {' '.join(events)}, expected {' '.join(expected)}",
                  name="i2c_sequence")

    # Standard mode at the default divisor, and SDA moved a quarter after SCL falls
    rows = [row[1:] for row in pins if row[0] == "i2c_timing"]
    quarter = (slow["i2c_quarter"] + 1) * 8.0
    limits = dict(I2C_STANDARD, **{"data hold": quarter - 8.0})
    if checker.check(len(rows) == 1, "I2C: no timing record from the sensor", name="i2c_timing"):
        figures = dict(zip(I2C_FIGURES, (float(value) for value in rows[0][:-1])))
        short = [f"{name} {figures[name]:,.1f} ns under {limit:,.1f}" for name, limit in limits.items()
                 if not figures[name] >= limit or figures[name] > 1e12]
        checker.check(not short and rows[0][-1] == "0", f"I2C timing: {', '.join(short) or 'within limits'}, "
                      f"{rows[0][-1]} starts or stops inside a byte", name="i2c_timing")
        checker.info("I2C at the sensor: " + ", ".join(f"{name} {figures[name]:,.0f} ns" for name in I2C_FIGURES))

    # I2C_COMMAND before each command, and after the last
    data = reads[I2C_COMMAND]
    if not checker.check(len(data) == len(steps) + 1 and None not in data,
                         f"I2C_COMMAND read {len(data)} times, expected {len(steps) + 1}", name="i2c_status"):
        return
    owned = False
    received = 0
    flags = []
    held = []
    for index, value in enumerate(data):
        flags.append(value >> 8 & 0xF == (8 if owned else 0))
        if index == len(steps):
            held.append(value & 0xFF == received)
            break
        code = steps[index][0]
        if index > 0 and steps[index - 1][0] in (I2C_READ_ACK, I2C_READ_NACK):
            expected_byte = SENSOR_LIMIT[0] if steps[index - 1][0] == I2C_READ_ACK else SENSOR_LIMIT[1]
            checker.check(value & 0xFF == expected_byte, f"I2C_COMMAND read {value:#05x} after a read command, "
                          f"expected byte {expected_byte:02x}", name="i2c_read_bytes")
            received = expected_byte
        else:
            held.append(value & 0xFF == received)
        owned = code != I2C_STOP
    checker.check(all(flags), f"I2C_COMMAND bits 11:8 {[value >> 8 & 0xF for value in data]}, expected not busy, "
                  f"acknowledged and owned from each start to its stop", name="i2c_status")
    checker.check(all(held), f"I2C_COMMAND bits 7:0 {hexes([value & 0xFF for value in data])}, expected the byte "
                  f"of the last read command at every read", name="i2c_received_held")


def check_fifos(checker, out, plan):
    """Verdicts and peaks of the crossing FIFO monitors in the simulation log"""
    log = out / "simulation.log"
    text = log.read_text() if log.exists() else ""
    verdicts = [line.split() for line in text.splitlines() if line.startswith("[fifo] check ")]
    if plan["mode"] == "smoke":
        return
    if not checker.check(verdicts, "no crossing FIFO monitor reported"):
        return
    for _, _, name, count in verdicts:
        short = name.replace("tb_top.dut.", "").replace(".monitor", "")
        checker.check(count == "0", f"{short}: {count} transfers with the far side in reset or entries at a release",
                      name=f"fifo:{short}")
    # Count the accesses that the units made in the first clock after a release
    for line in text.splitlines():
        if line.startswith("[fifo] first "):
            name, *figures = line.split()[2:]
            writes, first_writes, taken, reads, first_reads = (int(figure) for figure in figures)
            short = name.replace("tb_top.dut.", "").replace(".monitor", "")
            checker.info(f"FIFO {short}: a write in the first clock after {first_writes} of {writes} write "
                         f"releases ({taken} taken), a read after {first_reads} of {reads} read releases")
    for line in text.splitlines():
        if line.startswith("[fifo]") and ": peak " in line:
            name, figures = line[len("[fifo] "):].split(": peak ")
            peak, depth = int(figures.split()[0]), int(figures.split()[2].rstrip(","))
            # The record FIFO may fill in a burst, and check_record_fifo judges it
            if ".record_fifo." not in name:
                checker.check(peak < depth, f"{name} reached its depth of {depth}")
            checker.info(f"FIFO {name.replace('tb_top.dut.', '').replace('.monitor', '')}: peak {peak} of {depth}")


def check_record_fifo(checker, out, plan, state, skipped, missing_lines):
    """Every record FIFO entry out in order, every line end, and the drops counted exactly"""
    path = out / "testbench.txt"
    figures = {}
    dropped_in_line = Counter()
    for text in (path.read_text().splitlines() if path.exists() else []):
        words = text.split()
        if words[0] == "dropped_in_line":
            dropped_in_line[int(words[1])] += int(words[2])
        elif words[0].startswith("record_"):
            figures[words[0]] = [int(word) for word in words[1:]]
    if plan["mode"] == "smoke":
        return
    if not checker.check(all(name in figures for name in ("record_fifo", "record_line_ends", "record_drops")),
                         "no record FIFO figures in the testbench summary"):
        return
    written, read, lost, wrong, queued, cleared, refused = figures["record_fifo"]
    ends_written, ends_read, first_end, last_end, out_of_order, skipped_ends, held_back = figures["record_line_ends"]
    merger_drops, late_drops, count_faults, drops_before_last = figures["record_drops"]
    checker.info(f"record FIFO: {written} entries written, {read} read, {queued} still queued, {cleared} cleared "
                 f"and {refused} refused by resets")
    checker.info(f"records dropped: {merger_drops} by the merger with the FIFO full, {late_drops} late by the stream")
    if plan["mode"] == "resets":
        checker.info("the domain resets clear the record FIFO, so its entries and drops are not judged")
        return

    # Entries and line ends through the FIFO
    checker.check(lost == 0 and wrong == 0, f"record FIFO: {lost} entries written and never read, "
                  f"{wrong} read that were never written")
    checker.check(written == read + queued + cleared, f"record FIFO: {written} entries written, {read} read, "
                  f"{queued} still queued and {cleared} cleared by resets")
    checker.check(out_of_order == 0, f"{out_of_order} line ends not for the line after the one before, "
                  f"or after lines whose line ends met a full FIFO")
    checker.check(held_back == 0, f"{held_back} line ends not written with room in the record FIFO")
    checker.check(ends_written >= ends_read and last_end == plan["lines"] - 1,
                  f"last line end read for line {last_end}, last line played {plan['lines'] - 1}")
    checker.info(f"line ends: {ends_written} written, {ends_read} read, lines {first_end} to {last_end}, "
                 f"{skipped_ends} skipped at a full FIFO with their drops carried on the next")

    # Drop counts, from the merger to the register and the blob numbers
    drops = merger_drops + late_drops
    checker.check(count_faults == 0, f"{count_faults} line ends carry a drop count other than the merger's")
    checker.check(state.get("dropped", 0) == drops, f"{state.get('dropped', 0)} records reported dropped in the "
                  f"datagrams, {drops} dropped")
    final = state.get("final") or {}
    checker.check(final.get(RECORDS_DROPPED) == drops, f"RECORDS_DROPPED {final.get(RECORDS_DROPPED)}, "
                  f"{drops} dropped")
    checker.check(len(skipped) == drops_before_last, f"{len(skipped)} blob numbers skipped, {drops_before_last} "
                  f"records dropped ahead of the last record kept")
    if drops_before_last < drops:
        checker.info(f"{drops - drops_before_last} records dropped after the last record kept leave no gap")
    lines = sorted(set(dropped_in_line) | {line for line, count in missing_lines.items() if count})
    differ = [line for line in lines if dropped_in_line[line] != missing_lines.get(line, 0)]
    checker.check(not differ, "model records missing and records dropped differ in lines " +
                  ", ".join(f"{line} ({missing_lines.get(line, 0)} and {dropped_in_line[line]})"
                            for line in differ[:8]))
    checker.info(f"{drops} records dropped in {len(lines)} lines, each line's drops equal to its missing model "
                 f"records" if not differ else f"{drops} records dropped in {len(lines)} lines")


def check_rates(checker, out, plan, triggers, groups, final):
    """Line, pixel, SDRAM and thumbnail rates of the run, and the worst label line"""
    figures = {}
    for text in (out / "testbench.txt").read_text().splitlines():
        words = text.split()
        if words[0] not in ("trigger", "dropped_in_line"):
            figures[words[0]] = [float(word) for word in words[1:]]
    long_run = plan["mode"] == "long"
    times = [triggers[index] for index in sorted(triggers)]
    line_rate = (len(times) - 1) / ((times[-1] - times[0]) * 1e-12) if len(times) > 1 else 0.0
    checker.info(f"line rate {line_rate:,.0f} lines a second over {len(times)} triggers")
    if long_run:
        checker.check(abs(line_rate - 30_000) < 30, f"line rate {line_rate:.0f}, expected 30,000")
    for head, period in enumerate(figures.get("head_reference_ps", [])):
        checker.info(f"head {head}: two pixels every {period / 2:.0f} ps, {4e6 / period:.1f} Mpx/s")
    written, read_back = figures.get("sdram_bytes", [0, 0])
    seconds = len(times) / line_rate if line_rate else 0.0
    if seconds:
        write_rate = written / plan["lines"] * line_rate / 1e6
        checker.info(f"SDRAM writes {written:,.0f} bytes, {written / plan['lines']:,.0f} for each of the "
                     f"{plan['lines']} lines, {write_rate:.1f} MB/s at the line rate")
        checker.info(f"SDRAM reads {read_back:,.0f} bytes, {read_back / seconds / 1e6:.1f} MB/s over the "
                     f"{len(times)} lines")
        if long_run:
            checker.check(write_rate >= 468.0, f"SDRAM writes at {write_rate:.1f} MB/s, below 468 MB/s")
    rows = [(time, item) for time, item in groups if isinstance(item, datagram.ThumbnailRows)]
    sent = sum(len(item.data) for _, item in rows)
    if len(rows) > 1:
        span = (rows[-1][0] - rows[0][0]) * 1e-12
        checker.info(f"thumbnail pixels on the wire {sent:,} bytes, {sent / span / 1e6:.1f} MB/s from the first "
                     f"group to the last")

    # The labelers count their own worst line, and the testbench times the merger from the last
    # labeler's line end event to the line end record. Together they bound the spacing of line ends.
    line, latency = figures.get("worst_label_line", [-1, 0])
    checker.info(f"worst label line {line:.0f}: {latency:.0f} label clocks from its first run read to its "
                 f"line end record, a latency that counts in the record latency")
    labeler = [final[head_register(head, WORST_LINE_CYCLES)] for head in range(HEADS)
               if head_register(head, WORST_LINE_CYCLES) in final]
    merge_line, merger = figures.get("worst_merge_line", [-1, -1])
    if labeler:
        checker.info(f"WORST_LINE_CYCLES of the labelers {labeler}, against 2,500")
    if merger >= 0:
        checker.info(f"worst merger line {merge_line:.0f}: {merger:.0f} label clocks from the last labeler's "
                     f"line end to the line end record")
    if long_run and 0 < latency <= 2500:
        checker.check(True, "worst label line within 2,500 clocks from first run to line end")
    elif long_run:
        checker.check(labeler and merger >= 0 and max(labeler) + merger <= 2500,
                      f"worst labeler line {max(labeler) if labeler else None} and worst merger line {merger} "
                      f"clocks add up to more than 2,500 or were not measured")


def check_testbench(checker, out, plan):
    """The testbench's own figures: trigger frames, strobes and the lines the heads sent"""
    path = out / "testbench.txt"
    if not checker.check(path.exists(), f"no testbench summary {path}"):
        return
    figures = {}
    triggers = {}
    for text in path.read_text().splitlines():
        words = text.split()
        if words[0] == "trigger":
            triggers[int(words[1])] = int(words[2])
        elif words[0] != "dropped_in_line":
            figures[words[0]] = [int(word) for word in words[1:]]
    checker.check(figures["trigger_faults"] == [0], f"{figures['trigger_faults'][0]} malformed or unequal trigger frames")
    checker.check(figures.get("sdram_errors") == [0], f"SDRAM device models report {figures.get('sdram_errors')} "
                  f"timing or protocol errors")
    if plan["mode"] != "smoke":
        check_seams(checker, out)
    checker.check(figures["strobes"] == figures["triggers"], f"{figures['strobes'][0]} strobes for "
                  f"{figures['triggers'][0]} triggers")
    checker.check(figures["head_trigger_errors"] == [0] * HEADS, f"heads saw bad trigger frames "
                  f"{figures['head_trigger_errors']}")
    if any(event["kind"] == "left_reference" for event in plan["disturbances"]):
        checker.check(figures.get("side_lock_falls", [0])[0] >= 1, "PLL LL never lost lock")
        checker.check(figures.get("lock_levels_late") == [0], f"the lock level of a side outlived its PLL's lock "
                      f"{figures.get('lock_levels_late')} times")
    played = plan["lines"]
    restarted = any(event["kind"] == "pixel" for event in plan["disturbances"])
    for event in plan["disturbances"]:
        if event["kind"] == "pixel":
            played = event["line"] + 1
    present = np.loadtxt(out / "model" / "present.txt", dtype=int, ndmin=2)[:played]
    expected = [int(value) for value in present.sum(axis=0)]
    if restarted:
        # the heads play the web again from line 0 after the pixel reset
        checker.check(all(sent >= wanted for sent, wanted in zip(figures["lines_sent"], expected)),
                      f"heads sent {figures['lines_sent']} lines, the model expects {expected} before the reset")
    else:
        checker.check(figures["lines_sent"] == expected, f"heads sent {figures['lines_sent']} lines, "
                      f"the model expects {expected}")
    return triggers


def check_seams(checker, out):
    """No seam offset moves by more than one column between a head's consecutive line ends

    The log gives seam c (between heads c and c + 1) in stitched columns as head
    c's right edge, which also moves with every seam to its left, so the steps
    of the seams to the left are taken off.
    """
    path = out / "seams.txt"
    if not checker.check(path.exists(), f"no seam log {path}"):
        return
    rights = defaultdict(list)
    lines = defaultdict(list)
    for text in path.read_text().splitlines():
        head, line, _, _, right = (int(word) for word in text.split())
        rights[head].append(right)
        lines[head].append(line)
    count = min(len(rights[head]) for head in range(HEADS))
    jumps = []
    for index in range(1, count):
        moved_left = 0
        for seam in range(3):
            moved = rights[seam][index] - rights[seam][index - 1]
            if abs(moved - moved_left) > 1:
                jumps.append(f"seam {seam} moved {moved - moved_left:+d} columns at line {lines[seam][index]}")
            moved_left = moved
    for text in jumps[:6]:
        checker.info(text)
    checker.check(count > 1 and not jumps, f"{len(jumps)} seam steps of more than one column in {count} line ends",
                  name="seam_jump")


def check_latency(checker, triggers, arrivals):
    """Every record on the wire before the trigger of its close line plus 8"""
    late = 0
    worst = 0.0
    for time, record in arrivals:
        start = triggers.get(record.close_line)
        limit = triggers.get(record.close_line + 8)
        if start is None:
            continue
        if limit is not None and time > limit:
            late += 1
        worst = max(worst, (time - start) / 33_333_333.0)
    checker.check(late == 0, f"{late} records reached the wire more than eight line times after their close")
    checker.info(f"slowest record left {worst:.2f} line times after the start of its close line")


def check_control(checker, plan, requests, answers, sessions_sent):
    """Replies against a running copy of the session rules"""
    session = 1
    expected = 0
    kept = None
    state = {"exclusions": [], "final": None, "link_reads": {}}
    for number in sorted(requests):
        request = requests[number]
        replies = answers.get(number, [])
        name = request["expect"].get("name")
        note = f"request {number} ({request['note']})"
        if request["flags"] & FLAG_SILENT:
            checker.check(not replies, f"{note}: answered, must be dropped")
            continue
        if not checker.check(len(replies) == 1, f"{note}: {len(replies)} answers, expected one", name=name):
            continue
        _, kind, payload, data = replies[0]
        if request["kind"] == "arp":
            # The reply goes to the station that asked, whatever its IP address
            mac, ip = (bytes.fromhex(value) for value in request["expect"].get("reply_to", (HOST_MAC.hex(),
                                                                                              HOST_IP.hex())))
            checker.check(kind == "arp" and payload[6:8] == b"\x00\x02" and payload[8:14] == DEVICE_MAC
                          and payload[14:18] == DEVICE_IP and payload[18:24] == mac and payload[24:28] == ip
                          and data[0:6] == mac and data[6:12] == DEVICE_MAC,
                          f"{note}: not an ARP reply from the device to {mac.hex(':')} at {ip_text(ip)}, "
                          f"got one to {data[0:6].hex(':')}, target {payload[18:24].hex(':')} at "
                          f"{ip_text(payload[24:28])}")
            continue
        if not checker.check(kind == "control", f"{note}: answer is not a control datagram"):
            continue
        try:
            answer = datagram.ControlDatagram.unpack(payload)
        except ValueError as error:
            checker.check(False, f"{note}: {error}")
            continue

        if request["kind"] == "open":
            session += 1
            expected = 0
            kept = None
            first = "opened" not in state
            state["opened"] = True
            ok = checker.check(answer.kind == datagram.OPEN_ACK and answer.nonce == request["nonce"]
                               and answer.session == session and answer.sequence == 0,
                               f"{note}: OPEN_ACK session {answer.session} nonce {answer.nonce:x}, "
                               f"expected session {session}", name=name or ("open_session" if first else None))
            # Follow the device's session from a wrong one, so that the fault fails this check alone
            if not ok and answer.kind == datagram.OPEN_ACK and answer.nonce == request["nonce"]:
                session = answer.session
            continue

        # a memory reset or a lost PLL lock advances the session without a request
        if request["expect"].get("memory_reset") or request["expect"].get("session_advanced"):
            session += 1
            expected = 0
            kept = None

        # the session the host model put in
        sent = sessions_sent.get(number)
        sequence = request["sequence"]
        if sent == session and sequence == expected:
            outcome = "execute"
        elif sent == session and sequence == (expected - 1) & 0xFFFF and kept is not None:
            outcome = "replay"
        else:
            outcome = "refuse"

        if outcome == "refuse":
            checker.check(answer.kind == datagram.REFUSED and answer.session == sent
                          and answer.sequence == sequence and answer.expected_session == session
                          and answer.expected_sequence == expected,
                          f"{note}: expected REFUSED with ({session}, {expected}), got type {answer.kind:#x} "
                          f"({answer.expected_session}, {answer.expected_sequence})")
            continue
        if outcome == "replay":
            checker.check(answer.kind == datagram.RESPONSE and answer.pack() == kept,
                          f"{note}: repeat not answered with the kept response")
            continue

        ok = checker.check(answer.kind == datagram.RESPONSE and answer.session == session
                           and answer.sequence == sequence and len(answer.operations) == len(request["operations"]),
                           f"{note}: expected RESPONSE ({session}, {sequence}), got type {answer.kind:#x} "
                           f"({answer.session}, {answer.sequence})", name=name)
        expected = (expected + 1) & 0xFFFF
        kept = answer.pack()
        if not ok:
            continue
        check_operations(checker, note, request, answer, session, state)
        if request["expect"].get("released"):
            check_released(checker, note, request, answer)
        if request["note"] == "final counters":
            state["final_time"] = replies[0][0]
            state["final_number"] = number

        # a domain reset advances the session once the command is done
        if request["expect"].get("domain_reset") or request["expect"].get("session_after"):
            session += 1
            expected = 0
            kept = None
        if request["expect"].get("domain_reset"):
            check_reset(checker, note, request, answer, state, plan)
    return state


def check_released(checker, note, request, answer):
    """DOMAIN_RESET bit 5 cleared by itself and the phy_rx domain out of reset"""
    values = {op[1]: got.data for op, got in zip(request["operations"], answer.operations) if got.status == 0}
    bits, status = values.get(DOMAIN_RESET), values.get(DOMAIN_STATUS)
    checker.check(bits is not None and status is not None and not bits >> 5 & 1 and not status >> 13 & 1,
                  f"{note}: DOMAIN_RESET {bits if bits is None else hex(bits)}, DOMAIN_STATUS "
                  f"{status if status is None else hex(status)}, expected bit 5 and bit 13 clear",
                  name=request["expect"]["released"])


def check_operations(checker, note, request, answer, session, state):
    name = request["expect"].get("name")
    for index, (op, got) in enumerate(zip(request["operations"], answer.operations)):
        opcode, address, data, want, status = op
        where = f"{note}: operation {index} at {address:#010x}"
        checker.check(got.opcode == opcode and got.address == address, f"{where}: echoed fields differ", name=name)
        if status is not None:
            checker.check(got.status == status, f"{where}: status {got.status}, expected {status}", name=name)
        if want is not None and got.status == 0:
            checker.check(got.data == want, f"{where}: read {got.data:#x}, expected {want:#x}", name=name)
        if opcode == datagram.WRITE and got.status == 0:
            checker.check(got.data == data, f"{where}: write echo {got.data:#x}, expected {data:#x}", name=name)
        if address == SESSION and got.status == 0:
            checker.check(got.data == session, f"{where}: SESSION {got.data}, expected {session}", name=name)
    if request["note"] == "final counters":
        state["final"] = {op[1]: got.data for op, got in zip(request["operations"], answer.operations)}
    if request["note"] == "word errors of head 2":
        state["gap_link_status"] = answer.operations[0].data
    if request["note"] == "link status before the trigger":
        state["before_trigger"] = {op[1]: got.data for op, got in zip(request["operations"], answer.operations)}


def check_power_up(checker, requests, answers, state, summary):
    """Values kept from configuration, read by the first command after the first OPEN"""
    number = next(number for number, request in requests.items() if request["expect"].get("power_up"))
    values = {}
    for op, got in zip(requests[number]["operations"], answered_operations(answers, number)):
        values[op[1]] = got.data if got.status == 0 else None

    def shown(address):
        value = values.get(address)
        return "not read" if value is None else f"{value:#x}"

    checker.check(values.get(SESSION) == 2, f"SESSION {shown(SESSION)} before any write, expected 2 after the "
                  f"first OPEN", name="session_register")
    checker.check(values.get(THUMBNAILS_DROPPED) == 0, f"THUMBNAILS_DROPPED {shown(THUMBNAILS_DROPPED)} before "
                  f"any write, expected 0", name="thumbnails_dropped")
    for seam in range(3):
        for name, offset in (("offset_target", OFFSET_TARGET), ("offset_applied", OFFSET_APPLIED)):
            address = SEAM_BASE + 0x100 * seam + offset
            checker.check(values.get(address) == 0, f"seam {seam}: {name.upper()} {shown(address)} before any "
                          f"write, expected 0", name=name)
    # The offsets may move only with the model's, and no thumbnail of the run may be lost
    final = state.get("final") or {}
    for seam in range(3):
        applied = final.get(SEAM_BASE + 0x100 * seam + OFFSET_APPLIED)
        applied = None if applied is None else (applied & 0x3F) - (64 if applied & 0x20 else 0)
        checker.check(applied == summary["final_offsets"][seam], f"seam {seam}: OFFSET_APPLIED {applied} at the "
                      f"end, model {summary['final_offsets'][seam]}", name="offset_applied")
    checker.check(final.get(THUMBNAILS_DROPPED) == 0, f"THUMBNAILS_DROPPED {final.get(THUMBNAILS_DROPPED)} "
                  f"at the end, expected 0 with every thumbnail sent", name="thumbnails_dropped")


def read_pixel_dump(path):
    """Lines of a corrected pixel dump by line number, and the line numbers seen more than once"""
    lines = {}
    repeated = set()
    for text in (path.read_text().splitlines() if path.exists() else []):
        words = text.split()
        if len(words) < 2:
            continue
        line = int(words[0])
        if line in lines:
            repeated.add(line)
        lines[line] = words[1:]
    return lines, repeated


def check_pixels(checker, out, plan):
    """Corrected pixels of every head and line against the model's, which uses only unity coefficients"""
    for head in range(HEADS):
        model, _ = read_pixel_dump(out / "model" / f"pixels{head}.txt")
        device, repeated = read_pixel_dump(out / f"pixels{head}.txt")
        wrong_lines = []
        columns = set()
        for line in range(plan["lines"]):
            want, got = model.get(line), device.get(line)
            if want is None or got is None or len(want) != len(got):
                wrong_lines.append(line)
                continue
            differ = [index - 1 for index in range(1, len(want)) if want[index] != got[index]]
            if differ or want[0] != got[0]:
                wrong_lines.append(line)
                columns.update(differ)
        shown = ", ".join(f"{column} ({device[line][column + 1] if line in device else '--'} for "
                          f"{model[line][column + 1]})" for line in wrong_lines[-1:] if line in model
                          for column in sorted(columns)[:6] if column + 1 < len(model[line]))
        checker.check(not wrong_lines and not repeated and model,
                      f"head {head}: corrected pixels differ from the model's in {len(wrong_lines)} of "
                      f"{plan['lines']} lines, at {len(columns)} pixels" + (f" ({shown})" if shown else "") +
                      (f", lines {sorted(repeated)[:4]} came twice" if repeated else ""),
                      name="unity_coefficients")
    checker.info(f"corrected pixels of {HEADS} heads compared with the model over {plan['lines']} lines")


def check_reset(checker, note, request, answer, state, plan):
    """Statuses around a domain reset and the lines it may touch"""
    domain = request["expect"]["domain_reset"]
    operations = answer.operations
    line_before, line_after = operations[0].data, operations[-1].data
    event = next(item for item in plan["disturbances"] if item["kind"] == domain)
    checker.check(line_before == event["line"], f"{note}: reset landed in line {line_before}, "
                  f"the scenario needs line {event['line']}")
    in_reset = operations[2].data
    bit = DOMAINS[domain][0]

    # Bit 5 clears by itself, possibly before DOMAIN_STATUS is read, so the phy_rx reset shows
    # only in the session and its release is checked after the next OPEN
    if domain != "phy_rx":
        checker.check(in_reset >> (8 + bit) & 1, f"{note}: DOMAIN_STATUS {in_reset:#x} does not show the domain "
                      f"in reset")
    if DOMAINS[domain][1] is not None:
        statuses = [item.status for item in operations[5:17]]
        first_done = statuses.index(0) if 0 in statuses else None
        checker.check(first_done is not None and all(value == 1 for value in statuses[:first_done])
                      and all(value == 0 for value in statuses[first_done:]),
                      f"{note}: statuses after the release {statuses}, expected ones then zeros")
        checker.info(f"{domain}: {first_done} accesses answered 'in reset' after the release was written, "
                     f"then every access completed")
    if domain != "phy_rx":
        checker.check(not operations[-2].data >> 8 & 0x3F, f"{note}: a domain still in reset after the release "
                      f"({operations[-2].data:#x})")
    if domain == "pixel":
        state["pixel_reset"] = line_before
        checker.info(f"pixel reset in line {line_before}: line numbers start again at 0, and the records of "
                     f"both numberings are compared with the model, the flush between them included")
    if domain == "label":
        state["label_reset"] = (line_before, line_after)
        checker.info(f"label reset in lines {line_before} to {line_after}: the records before it, and those "
                     f"from the line-number entries after it, are compared with the model")


def testbench_figure(out, name, default):
    path = out / "testbench.txt"
    for text in (path.read_text().splitlines() if path.exists() else []):
        words = text.split()
        if words and words[0] == name:
            return float(words[1])
    return default


def ip_text(address):
    return ".".join(str(value) for value in address)


def read_script_frames(path):
    """Frame bytes of every request of the host script, by request number"""
    frames = {}
    words = path.read_text().split("\n") if path.exists() else []
    for index, text in enumerate(words):
        fields = text.split()
        if fields[:1] == ["frame"]:
            frames[int(fields[1])] = bytes.fromhex(words[index + 1].replace(" ", ""))
    return frames


@dataclass(frozen=True)
class StreamTarget:
    """What the stream header follows: the learnt MAC and the address it was learnt for, and the address registers"""
    mac: bytes = None
    learnt_for: bytes = None
    host_ip: bytes = HOST_IP
    host_port: int = RESET_VALUES[HOST_PORT_REGISTER]
    device_mac: bytes = DEVICE_MAC
    device_ip: bytes = DEVICE_IP

    def destination(self):
        return self.mac if self.mac is not None and self.learnt_for == self.host_ip else BROADCAST

    def header(self):
        return (self.destination(), self.device_mac, self.device_ip, self.host_ip, datagram.STREAM_PORT,
                self.host_port)


def taught_mac(frame, target):
    """The MAC that a frame teaches under the learning rule, or None

    A good ARP request whatever its target and destination teaches its sender
    MAC, and an IPv4 frame to the device's MAC with a good header and checksum
    its Ethernet source, when its sender IP is HOST_IP.
    """
    if len(frame) < 42:
        return None
    ethertype = struct.unpack_from("!H", frame, 12)[0]
    if ethertype == 0x0806:
        hardware, protocol, hardware_length, protocol_length, operation = struct.unpack_from("!HHBBH", frame, 14)
        if (hardware, protocol, hardware_length, protocol_length, operation) == (1, 0x0800, 6, 4, 1) \
                and frame[28:32] == target.host_ip:
            return frame[22:28]
    elif ethertype == 0x0800:
        if frame[0:6] == target.device_mac and frame[14] == 0x45 and checksum(frame[14:34]) == 0 \
                and frame[26:30] == target.host_ip:
            return frame[6:12]
    return None


def stream_target_changes(out, requests, events, answers, memory_reset):
    """Moments at which the stream header may change, as (earliest, latest, step, request number)

    A frame from the host teaches when its last byte has arrived. A register
    write takes effect between the request and its answer. A memory reset puts
    the registers back to their reset values and forgets the learnt MAC.
    """
    frames = read_script_frames(out / "frames.txt")
    changes = []
    for event in events:
        if event[0] == "tx" and event[2] in frames:
            frame = frames[event[2]]
            end = event[1] + (len(frame) + WIRE_OVERHEAD_BYTES) * BYTE_PS

            def learn(target, frame=frame):
                mac = taught_mac(frame, target)
                return target if mac is None else replace(target, mac=mac, learnt_for=target.host_ip)
            changes.append((end, end, learn, event[2]))
    sent = {event[2]: event[1] for event in reversed(events) if event[0] == "tx"}
    addresses = {MAC_HIGH, MAC_LOW, DEVICE_IP_REGISTER, HOST_IP_REGISTER, HOST_PORT_REGISTER}
    for number, request in requests.items():
        replies = answers.get(number, [])
        for op, got in zip(request["operations"], answered_operations(answers, number)):
            if op[0] != datagram.WRITE or op[1] not in addresses or got.status != 0 or number not in sent:
                continue

            def write(target, address=op[1], value=op[2]):
                if address == MAC_HIGH:
                    return replace(target, device_mac=(value & 0xFFFF).to_bytes(2, "big") + target.device_mac[2:])
                if address == MAC_LOW:
                    return replace(target, device_mac=target.device_mac[:2] + value.to_bytes(4, "big"))
                if address == DEVICE_IP_REGISTER:
                    return replace(target, device_ip=value.to_bytes(4, "big"))
                if address == HOST_PORT_REGISTER:
                    return replace(target, host_port=value & 0xFFFF)
                return replace(target, host_ip=value.to_bytes(4, "big"))
            changes.append((sent[number], replies[0][0], write, number))
    if memory_reset >= 0:
        changes.append((memory_reset, memory_reset, lambda target: StreamTarget(), None))
    return sorted(changes, key=lambda change: change[0])


def check_stream_header(checker, out, requests, events, answers, stream_frames, memory_reset=-1.0):
    """Destination and source of every stream datagram against the learning rule at the datagram's start

    A datagram that starts within LEARN_MARGIN_PS after a change may carry the
    target from before it or after it.
    """
    name = "stream_header"
    changes = stream_target_changes(out, requests, events, answers, memory_reset)
    targets = [StreamTarget()]
    for change in changes:
        targets.append(change[2](targets[-1]))

    # Every datagram against the targets that its start allows
    starts = []
    ambiguous = 0
    destinations = Counter()
    for time, data in stream_frames:
        start = time - (len(data) + WIRE_OVERHEAD_BYTES) * BYTE_PS
        starts.append(start)
        begun = sum(change[0] <= start for change in changes)
        settled = next((index for index, change in enumerate(changes) if change[1] + LEARN_MARGIN_PS > start),
                       len(changes))
        allowed = targets[min(settled, begun):begun + 1]
        ambiguous += len(set(allowed)) > 1
        header = (data[0:6], data[6:12], data[26:30], data[30:34], struct.unpack_from("!H", data, 34)[0],
                  struct.unpack_from("!H", data, 36)[0])
        destinations[data[0:6].hex(":")] += 1
        wanted = " or ".join(f"{target.header()[0].hex(':')} {ip_text(target.host_ip)}:{target.host_port}"
                             for target in dict.fromkeys(allowed))
        checker.check(any(header == target.header() for target in allowed),
                      f"stream datagram starting at {start:.0f} ps went to {header[0].hex(':')} "
                      f"{ip_text(header[3])}:{header[5]} from {header[1].hex(':')} {ip_text(header[2])}:{header[4]}, "
                      f"expected {wanted} from the device's addresses and port {datagram.STREAM_PORT}", name=name)
    checker.info(f"stream headers: {len(stream_frames)} datagrams to " +
                 ", ".join(f"{count} {mac}" for mac, count in sorted(destinations.items())) +
                 f", {ambiguous} of them within {LEARN_MARGIN_PS / 1e6:.0f} us after a change, where either "
                 f"target passes")

    # Each window that the script opens holds a datagram, and the rule gives the MAC it names
    for number, request in sorted(requests.items()):
        wanted = request["expect"].get("stream_window")
        if wanted is None:
            continue
        own = [index for index, change in enumerate(changes) if change[3] == number]
        if not checker.check(own, f"request {number} ({request['note']}) was never sent", name=name):
            continue
        opened = changes[own[-1]][1] + LEARN_MARGIN_PS
        closed = next((change[0] for change in changes[own[-1] + 1:]), float("inf"))
        mac = targets[own[-1] + 1].destination()
        inside = sum(opened <= start < closed for start in starts)
        checker.check(mac == bytes.fromhex(wanted) and inside > 0,
                      f"after request {number} ({request['note']}): {inside} stream datagrams from {opened:.0f} to "
                      f"{closed:.0f} ps, while the rule gives {mac.hex(':')}, the script "
                      f"expects {bytes.fromhex(wanted).hex(':')}", name=name)
        checker.info(f"after request {number} ({request['note']}): {inside} stream datagrams to "
                     f"{mac.hex(':')} in the {(closed - opened) / 1e6:.1f} us up to the next frame")


def check_stream(checker, streams, memory_reset=-1.0):
    """Datagram numbers from 0, and blob numbers that skip only dropped records"""
    records = []
    groups = []
    sequence = 0
    next_blob = 0
    allowance = 0
    dropped = 0
    epoch = 0
    skipped = set()
    for time, payload in streams:
        try:
            unpacked = datagram.StreamDatagram.unpack(payload)
            items = datagram.parse_entries(unpacked.entries)
        except ValueError as error:
            checker.check(False, f"stream datagram at {time} ps: {error}")
            continue
        if 0 <= memory_reset < time and epoch == 0:
            checker.info(f"stream datagram {unpacked.sequence} at {time} ps is the first after the memory reset, "
                         f"so datagrams and blob numbers start again from 0")
            epoch, sequence, next_blob, allowance = 1, 0, 0, 0
        checker.check(unpacked.sequence == sequence, f"stream datagram {unpacked.sequence}, expected {sequence}")
        sequence = unpacked.sequence + 1
        dropped += unpacked.records_dropped
        allowance += unpacked.records_dropped
        for item in items:
            if isinstance(item, (datagram.ThumbnailHeader, datagram.ThumbnailDropped)):
                item = replace(item, blob=item.blob + epoch * EPOCH)
            if not isinstance(item, Record):
                groups.append((time, item))
                continue
            gap = item.blob - next_blob
            checker.check(0 <= gap <= allowance, f"blob {item.blob} follows {next_blob - 1} "
                          f"with {allowance} dropped records to account for")
            skipped.update(blob + epoch * EPOCH for blob in range(next_blob, item.blob))
            allowance -= max(gap, 0)
            next_blob = item.blob + 1
            records.append((time, replace(item, blob=item.blob + epoch * EPOCH)))
    checker.info(f"{len(streams)} stream datagrams, {len(records)} records, {dropped} reported dropped")
    return records, groups, dropped, skipped


class PlayedHistory(History):
    """The model's stitched rows, read back under its ring rule, cut to the lines played"""

    def __init__(self, path, lines):
        self.path = Path(path)
        rows = np.memmap(self.path, dtype=np.uint8, mode="r").reshape(-1, ROW_BYTES)
        self.lines = min(lines, rows.shape[0])
        self.rows = rows


def thumbnail_parts(groups):
    """Headers with their rows, and dropped entries, by blob number in order of arrival"""
    parts = defaultdict(list)
    pending = None
    for _, item in groups:
        if isinstance(item, datagram.ThumbnailHeader):
            pending = item
        elif isinstance(item, datagram.ThumbnailRows):
            parts[pending.blob].append(("cut", pending, item.data))
            pending = None
        elif isinstance(item, datagram.ThumbnailDropped):
            parts[item.blob].append(("dropped", item.reason, None))
    return parts


def check_thumbnails(checker, out, plan, summary, arrivals, groups, memory_line=None, memory_reset=-1.0,
                     skipped=(), history_name="history.u8", reset_line=None):
    """Every thumbnail against the model's history, cut at the window of the record it belongs to

    At a memory reset the ring and the staging ring are lost. A thumbnail of a
    record sent in the eight line times before it may then not come, and a window
    that starts up to eight lines after the reset line may be dropped with reason 1.
    """
    line_ps = 33_333_333.0
    width, height = summary["thumb_width"], summary["thumb_height"]
    history = PlayedHistory(out / "model" / history_name, plan["lines"])
    allowed = set(plan.get("thumbnail_drops", []))
    parts = thumbnail_parts(groups)
    figures = Counter()

    # A long run ends with thumbnails still queued behind the last one that arrived
    last_part = max(parts, default=-1)
    for time, record in arrivals:
        if reset_line is None:
            expected = thumbnails.cut([record], history, width, height)[0]
        else:
            expected = thumbnails.cut_before_reset([record], history, reset_line, width, height)[0]
        got = parts.pop(record.blob, [])
        where = f"thumbnail of blob {record.blob} (close line {record.close_line}, window at " \
                f"x {expected.x0} line {expected.y0})"
        lost = memory_line is not None and record.blob < EPOCH and 0 <= memory_reset - time < 8 * line_ps
        if memory_line is not None and record.blob >= EPOCH and expected.y0 <= memory_line + 8 \
                and expected.state == "cut" and [part[1] for part in got] == [datagram.DROP_WINDOW_OVERWRITTEN]:
            figures["dropped 1 after the memory reset"] += 1
            continue
        if lost and not got:
            figures["lost at the memory reset"] += 1
            continue
        if expected.state == "raced" and [part[1] for part in got] == [datagram.DROP_WINDOW_OVERWRITTEN]:
            figures["dropped 1 within 264 lines of the pixel reset"] += 1
            continue
        if expected.state == "pending":
            figures["pending"] += 1
            checker.check(not got, f"{where}: sent, but its last row {expected.y0 + height - 1} was never written")
            continue
        reasons = [part[1] for part in got if part[0] == "dropped"]
        if reasons:
            figures[f"dropped {reasons[0]}"] += 1
            wanted = {datagram.DROP_WINDOW_OVERWRITTEN} if expected.state == "dropped" else allowed
            checker.check(len(got) == 1 and reasons[0] in wanted,
                          f"{where}: dropped with reason {reasons[0]}, the model gives {expected.state}")
            continue
        if not checker.check(expected.state in ("cut", "raced"),
                             f"{where}: cut, the model drops it as overwritten"):
            continue
        if not got and record.blob > last_part and plan["mode"] == "long":
            figures["still queued at the end"] += 1
            continue
        if not checker.check(got, f"{where}: never arrived"):
            continue
        rows = []
        next_row = 0
        for _, header, data in got:
            checker.check((header.first_line, header.x0, header.width, header.height, header.first_row) ==
                          (expected.y0 & 0xFFFFFFFF, expected.x0, width, height, next_row),
                          f"{where}: header line {header.first_line} x {header.x0} size {header.width} x "
                          f"{header.height} first row {header.first_row}, expected row {next_row}")
            next_row = header.first_row + header.rows
            rows.append(data)
        data = b"".join(rows)
        model = expected.pixels.tobytes()
        if record.blob == last_part and plan["mode"] == "long" and model.startswith(data):
            figures["cut off by the end of the run"] += 1
            continue
        differ = next((index for index, (a, b) in enumerate(zip(data, model)) if a != b), min(len(data), len(model)))
        first = f", first at byte {differ} (0x{data[differ]:02x} for 0x{model[differ]:02x})" \
            if differ < min(len(data), len(model)) else ""
        if checker.check(data == model, f"{where}: {len(data)} bytes, "
                         f"{sum(a != b for a, b in zip(data, model))} differ from the model's {len(model)}{first}"):
            figures["matched"] += 1
    # A record dropped late still asked for its thumbnail, which has no window to compare with
    figures["for records dropped late"] = sum(blob in skipped for blob in parts)
    for blob in sorted(set(parts) - set(skipped)):
        checker.check(False, f"thumbnail entries for blob {blob}, which had no record")
    checker.info(f"thumbnails of {width} x {height}: {figures['matched']} match the model byte for byte, "
                 f"{figures['pending']} wait for rows past the run, " +
                 ", ".join(f"{count} {name}" for name, count in sorted(figures.items())
                           if name.startswith(("dropped", "lost", "for", "still", "cut")) and count))
    checker.check(figures["matched"] > 0 or not arrivals, "no thumbnail matched")


def read_reset_entries(out):
    """The flush and line-number entries that the testbench saw the labelers take"""
    entries = defaultdict(list)
    path = out / "testbench.txt"
    for text in (path.read_text().splitlines() if path.exists() else []):
        words = text.split()
        if words and words[0] in ("flush_read", "number_read", "flush_line_end", "label_reset_line_end",
                                  "numbering_stale"):
            entries[words[0]].append([float(word) if "." in word else int(word) for word in words[1:]])
    return entries


def check_pixel_reset(checker, out, plan, summary, state, arrivals, groups, dropped, memory_line, memory_reset,
                      skipped):
    """Every record and window of both numberings around a pixel reset

    The labeler model is stepped from where each head's flush entry met its
    labeler, as the testbench logged it. The flush line's line-end entry splits
    the stream: records with lower blob numbers belong to the numbering before
    the reset.
    """
    # The power-on flush comes first, and the pixel reset's is the last one of each head
    entries = read_reset_entries(out)
    ends = entries["flush_line_end"]
    counts = Counter(flush[0] for flush in entries["flush_read"])
    checker.check(sorted(counts.values()) == [2] * HEADS, f"flush entries taken by heads 0 to 3: "
                  f"{[counts[head] for head in range(HEADS)]}, expected two each")
    flushes = sorted({flush[0]: flush for flush in sorted(entries["flush_read"], key=lambda row: row[-1])}.values())
    if not checker.check(len(ends) == 2, f"{len(ends)} line-end entries with reset_cut left the record FIFO, "
                         f"expected exactly 2, one for each flush"):
        return None
    line_end, blob_count, drops, end_time = max(ends, key=lambda row: row[-1])
    epoch = 1 if 0 <= memory_reset < end_time else 0
    boundary = epoch * EPOCH + blob_count + drops
    cut_lines = {flush[1] for flush in flushes}
    if not checker.check(len(cut_lines) == 1 and len(flushes) == HEADS,
                         f"the flush entries carry R of {sorted(cut_lines)}, expected one value"):
        return None
    cut_line = cut_lines.pop()
    checker.check(line_end == cut_line + 1, f"the flush line's line-end entry has line {line_end}, "
                  f"expected R + 1 = {cut_line + 1}")

    # The record stream's flag rises with the pixel reset and falls at the flush line's line end
    changes = entries["numbering_stale"]
    rises = [time for value, time in changes if value == 1]
    falls = [time for value, time in changes if value == 0]
    checker.check(len(rises) == 1 and len(falls) == 1 and rises[0] < falls[0]
                  and 0 <= falls[0] - end_time < 100_000,
                  f"the record stream's flag changed {changes}, expected one rise and a fall within "
                  f"100 ns of the flush line's line end at {end_time:.0f} ps")

    # step the model from the device's flush positions
    before = read_case(out / "model" / "before")
    after = read_case(out / "model" / "after")
    ends_taken = [flush[3] for flush in flushes]
    runs_taken = [flush[4] for flush in flushes]
    pipeline = BlobPipeline()
    lowest = min(end + 1 for end in ends_taken)
    old = pipeline.run(before[:lowest])
    ahead = [before[lowest:end + 1] for end in ends_taken]
    ahead = [[heads[head] for heads in lines] for head, lines in enumerate(ahead)]
    if not checker.check(all(not taken or end + 1 < len(before) for end, taken in zip(ends_taken, runs_taken)),
                         f"runs taken of a line that the model's first pass does not hold: {runs_taken}"):
        return None
    partial = [before[end + 1][head].runs[:taken] if taken else []
               for head, (end, taken) in enumerate(zip(ends_taken, runs_taken))]
    old += pipeline.flush(cut_line, ahead, partial, first_unnumbered=cut_line + 1 - flushes[0][2])
    played_after = sum(1 for text in (out / "testbench.txt").read_text().splitlines()
                       if text.startswith("trigger ") and float(text.split()[2]) > end_time)
    new = pipeline.run(after[:plan["lines"]])
    checker.info(f"flush entries with R {cut_line}: line ends taken {ends_taken}, runs taken {runs_taken}; "
                 f"model records {len(old)} before the reset, {sum(r.reset_cut for r in old)} of them "
                 f"reset_cut, and {len(new)} after it; blob {boundary} starts the new numbering")

    # records per numbering and close line, the drops counted on the line ends
    closes_lost = state.get("closes_lost")
    expected = defaultdict(Counter)
    got = defaultdict(Counter)
    left_out = 0
    for numbering, records in enumerate((old, new)):
        for record in records:
            close = record.close_line
            if close >= (plan["lines"] if numbering == 0 else played_after) or (
                    numbering == 0 and closes_lost and closes_lost[0] <= close <= closes_lost[1]):
                left_out += 1
                continue
            expected[numbering, close][record.text()] += 1
    for _, record in arrivals:
        numbering = int(record.blob >= boundary)
        close = record.close_line
        if numbering == 0 and closes_lost and closes_lost[0] <= close <= closes_lost[1]:
            continue
        got[numbering, close][record.text()] += 1
    matched = 0
    lost = 0
    for key in sorted(set(expected) | set(got)):
        missing = expected[key] - got[key]
        extra = got[key] - expected[key]
        matched += sum((expected[key] & got[key]).values())
        lost += sum(missing.values())
        for text in missing.elements() if not dropped else []:
            checker.check(False, f"numbering {key[0]} close line {key[1]}: model record not received: {text}")
        for text in extra.elements():
            checker.check(False, f"numbering {key[0]} close line {key[1]}: device record not in the model: {text}")
    if dropped:
        checker.check(lost == dropped, f"{lost} model records not received, {dropped} reported dropped")
    flagged = sum(record.reset_cut for _, record in arrivals)
    checker.check(matched > 0, "no record matched")
    checker.info(f"{matched} records of both numberings match the model, {flagged} of them with reset_cut; "
                 f"{left_out} model records close past the {played_after} lines played after the reset or in "
                 f"the memory reset's lines")

    # windows of each numbering from its own ring
    old_arrivals = [(time, record) for time, record in arrivals if record.blob < boundary]
    new_arrivals = [(time, record) for time, record in arrivals if record.blob >= boundary]
    old_groups, new_groups, blob = [], [], None
    for time, item in groups:
        blob = getattr(item, "blob", blob)
        (old_groups if blob < boundary else new_groups).append((time, item))
    check_thumbnails(checker, out, plan, summary, old_arrivals, old_groups, memory_line, memory_reset, skipped,
                     history_name="history_before_reset.u8", reset_line=state["pixel_reset"])
    check_thumbnails(checker, out, plan, summary, new_arrivals, new_groups, skipped=skipped,
                     history_name="history_after_reset.u8")
    return boundary


def check_label_reset(checker, out, plan, arrivals, dropped):
    """Every record around a label reset

    The records that close up to the merger's last line end before the reset
    must arrive, except as many as the record FIFO held when the reset emptied
    it. Those of the line that the merger was writing may arrive or not. From
    the line-number entries on, the labeler model starts as the device's
    labelers do, and every record must arrive, reset_cut included.
    """
    # The power-on reset is logged first
    entries = read_reset_entries(out)
    if not checker.check(len(entries["label_reset_line_end"]) == 2,
                         f"{len(entries['label_reset_line_end'])} label resets logged, expected 2"):
        return Counter()
    last_end, held, reset_time = max(entries["label_reset_line_end"], key=lambda row: row[-1])
    numbers = [entry for entry in entries["number_read"] if entry[2] > reset_time]
    first = {}
    for head, line, _ in numbers:
        first.setdefault(head, line)
    if not checker.check(sorted(first) == list(range(HEADS)) and len(set(first.values())) == 1,
                         f"line-number entries after the label reset: {first}, expected one line on every head"):
        return Counter()
    resumed = first[0]
    checker.check(resumed > last_end + 1, f"the labelers resumed at line {resumed}, not after the merger's "
                  f"line {last_end + 1}")

    # the model before the reset, and the model started from the line-number entries
    lines = read_case(out / "model" / "lines")
    model = BlobPipeline()
    old = model.run(lines)
    pipeline = BlobPipeline()
    pipeline.number([resumed] * HEADS)
    new = pipeline.run(lines[resumed:])

    expected_must = defaultdict(Counter)
    expected_free = Counter()
    for record in old:
        if record.close_line <= last_end:
            expected_must[record.close_line][record.text()] += 1
        elif record.close_line == last_end + 1:
            expected_free[record.text()] += 1
    for record in new:
        if record.close_line < plan["lines"]:
            expected_must[record.close_line][record.text()] += 1
    got = defaultdict(Counter)
    for _, record in arrivals:
        got[record.close_line][record.text()] += 1

    matched = lost = 0
    missing_before = 0
    missing_lines = Counter()
    for close in sorted(set(expected_must) | set(got)):
        wanted = expected_must[close]
        have = got[close]
        if close == last_end + 1:
            spare = have - wanted
            checker.check(not (spare - expected_free), f"close line {close}: device records of the line the "
                          f"merger was writing that are not in the model: {sorted((spare - expected_free).elements())}")
            have = have - spare
        missing = wanted - have
        extra = have - wanted
        matched += sum((wanted & have).values())
        if close <= last_end:
            missing_before += sum(missing.values())
        else:
            lost += sum(missing.values())
            missing_lines[close] = sum(missing.values())
            for text in missing.elements() if not dropped else []:
                checker.check(False, f"close line {close}: model record not received: {text}")
        for text in extra.elements():
            checker.check(False, f"close line {close}: device record not in the model: {text}")
    checker.check(missing_before <= held, f"{missing_before} records of lines up to {last_end} missing, the record "
                  f"FIFO held {held} at the reset")
    if dropped:
        checker.check(lost <= dropped, f"{lost} model records not received, {dropped} reported dropped")
    flagged = sum(record.reset_cut for _, record in arrivals)
    checker.info(f"label reset after the merger's line {last_end}, labelers resumed at line {resumed}: "
                 f"{matched} records match the model, {flagged} with reset_cut, {missing_before} lost in the "
                 f"record FIFO of {held} held")
    return missing_lines


def compare_records(checker, out, records, exclusions, plan, closes_lost=None, dropped=0):
    model = []
    for text in (out / "model" / "records.txt").read_text().splitlines():
        if text.strip():
            model.append(text.strip())

    def span(text):
        close, first = int(text.split()[0]), int(text.split()[1])
        return first, close

    def excluded(text):
        first, close = span(text)
        if closes_lost and closes_lost[0] <= close <= closes_lost[1]:
            return True
        return close >= plan["lines"] or any(first <= high and close >= low for low, high in exclusions)

    expected = defaultdict(Counter)
    got = defaultdict(Counter)
    skipped_model = skipped_device = 0
    for text in model:
        if excluded(text):
            skipped_model += 1
        else:
            expected[span(text)[1]][text] += 1
    for record in records:
        text = record.text()
        if excluded(text):
            skipped_device += 1
        else:
            got[record.close_line][text] += 1
    for low, high in exclusions:
        checker.info(f"excluded lines {low} to {high}: {skipped_model} model and {skipped_device} device records")

    # Records that the device reports as dropped late may be missing, and only those
    matched = 0
    missing_lines = Counter()
    for close in sorted(set(expected) | set(got)):
        missing = expected[close] - got[close]
        extra = got[close] - expected[close]
        matched += sum((expected[close] & got[close]).values())
        missing_lines[close] = sum(missing.values())
        for text in missing.elements() if not dropped else []:
            checker.check(False, f"close line {close}: model record not received: {text}")
        for text in extra.elements():
            checker.check(False, f"close line {close}: device record not in the model: {text}")
    if dropped:
        lost = sum(missing_lines.values())
        lines = ", ".join(f"{count} of line {close}" for close, count in sorted(missing_lines.items()) if count)
        checker.check(lost == dropped, f"{lost} model records not received, {dropped} reported dropped ({lines})")
        checker.info(f"{lost} model records not received and {dropped} reported dropped: {lines}")
    checker.check(matched > 0, "no record matched")
    checker.info(f"{matched} records match the model, record for record")
    return missing_lines


def final_stream_count(streams, memory_reset):
    """Stream datagrams since the last memory reset"""
    if memory_reset < 0:
        return len(streams)
    return sum(time > memory_reset for time, _ in streams)


def check_counters(checker, plan, summary, state, bounds):
    final = state.get("final")
    if not checker.check(final is not None, "final counters were not read"):
        return
    (records_low, streams_low), (records_high, streams_high) = bounds["low"], bounds["high"]
    checker.check(records_low <= final[RECORDS_SENT] <= records_high, f"RECORDS_SENT {final[RECORDS_SENT]}, "
                  f"received {records_low} before the request and {records_high} before its answer")
    checker.check(final[RECORDS_DROPPED] == state.get("dropped", 0), f"RECORDS_DROPPED {final[RECORDS_DROPPED]}, "
                  f"{state.get('dropped', 0)} reported in the datagrams")
    checker.check(streams_low <= final[STREAM_SEQUENCE] <= streams_high, f"STREAM_SEQUENCE {final[STREAM_SEQUENCE]}, "
                  f"received {streams_low} datagrams before the request and {streams_high} before its answer")
    if "pixel_reset" in state:
        checker.info("the pixel registers were reset, so LINE_NOW and the model's counters are not compared")
        return
    checker.check(final[LINE_NOW] == plan["lines"] - 1, f"LINE_NOW {final[LINE_NOW]}, last line {plan['lines'] - 1}")
    if plan["lines"] != plan["model_lines"]:
        checker.info(f"only the first {plan['lines']} of {plan['model_lines']} model lines were played, "
                     f"so the model's counters are not compared")
        return
    for head in range(HEADS):
        missed = final[head_register(head, MISSED_LINES)]
        checker.check(missed == summary["missed_lines"][head],
                      f"head {head}: MISSED_LINES {missed}, model {summary['missed_lines'][head]}")
        gain = final[head_register(head, SEAM_GAIN)]
        checker.check(gain == summary["final_gains"][head], f"head {head}: SEAM_GAIN {gain:#x}, "
                      f"model {summary['final_gains'][head]:#x}")
        overflow = final[head_register(head, OVERFLOW_LINES)]
        checker.check(overflow == summary["overflow_lines"][head], f"head {head}: OVERFLOW_LINES {overflow}")
        checker.check(final[head_register(head, LINK_STATUS)] & 1, f"head {head}: not locked at the end")
    for seam in range(3):
        base = SEAM_BASE + 0x100 * seam
        applied = final[base + OFFSET_APPLIED] & 0x3F
        applied = applied - 64 if applied & 0x20 else applied
        checker.check(applied == summary["final_offsets"][seam], f"seam {seam}: OFFSET_APPLIED {applied}")
        checker.check(final[base + WINDOWS_ACCEPTED] == summary["windows_accepted"][seam],
                      f"seam {seam}: WINDOWS_ACCEPTED {final[base + WINDOWS_ACCEPTED]}, "
                      f"model {summary['windows_accepted'][seam]}")
        checker.check(final[base + WINDOWS_HELD] == summary["windows_held"][seam],
                      f"seam {seam}: WINDOWS_HELD {final[base + WINDOWS_HELD]}, model {summary['windows_held'][seam]}")
    if "gap_link_status" in state:
        errors = state["gap_link_status"] >> 16
        checker.check(errors == 8, f"head 2: {errors} word errors counted, 8 injected")
    before = state.get("before_trigger", {})
    for head in range(HEADS):
        status = before.get(head_register(head, LINK_STATUS), 0)
        checker.check(status & 1, f"head {head}: not locked when the trigger was enabled ({status:#x})")


PIN_GROUPS = ("head_reference", "head_trigger", "head_serial_out", "sdram_command", "rgmii_tx", "phy", "phy_mdio",
              "bank4", "bank8", "sdram_dq")


def check_known(arguments):
    """Four-state netlist run: no unknown pin sample, and no unknown bit in the session and the drop count"""
    out = Path(arguments.out)
    plan = json.loads((out / "plan.json").read_text())
    checker = Checker("xnetlist")

    # The testbench's count of unknown samples for each pin group
    log = out / "simulation.log"
    text = log.read_text() if log.exists() else ""
    totals = re.findall(r"^\[xcheck\] (?:PASS|FAIL): (\d+) unknown or floating values in (\d+) samples$", text, re.M)
    checker.check(totals and int(totals[-1][1]) > 0, "the testbench reported no pin samples", name="pins:samples")
    counts = dict(re.findall(r"^\[xcheck\] (\w+) unknown in (\d+ of \d+) samples$", text, re.M))
    for group in PIN_GROUPS:
        checker.check(group not in counts, f"{group} unknown in {counts.get(group)} samples", name=f"pins:{group}")
    requests = {item["number"]: item for item in plan["requests"]}
    capture = out / "capture.txt"
    if not checker.check(capture.exists(), f"no capture file {capture}", name="answers"):
        return finish(checker)

    # The first frame after each request, with the offsets of its unknown bytes
    answers = {}
    current = None
    for text in capture.read_text().splitlines():
        words = text.split()
        if words[:1] == ["tx"]:
            current = int(words[2])
        elif words[:1] == ["rx"] and current is not None and current not in answers and len(words) > 4:
            unknown = set()
            for word in words[5:]:
                if word.startswith("unknown="):
                    unknown = {int(offset) for offset in word[len("unknown="):].split(",")}
            answers[current] = (bytes.fromhex(words[4]), unknown)
    missing = [number for number in sorted(requests) if number not in answers]
    checker.check(not missing, f"requests {missing} got no answer", name="answers")
    for number in sorted(answers):
        checker.info(f"request {number} ({requests[number]['note']}): {len(answers[number][1])} unknown bytes "
                     f"in an answer of {len(answers[number][0])}")

    # A field of the control payload, which starts after 42 bytes of headers
    def field(number, offset, name, wanted):
        data, unknown = answers.get(number, (b"", set()))
        place = range(42 + offset, 42 + offset + 4)
        if len(data) < place.stop:
            checker.check(False, f"{name}: request {number} got no answer that holds it", name=name)
            return
        value = int.from_bytes(data[place.start:place.stop], "little")
        blind = sorted(set(place) & unknown)
        checker.check(not blind and value == wanted, f"{name}: {'unknown in bytes ' + str(blind) if blind else value}"
                      f", expected {wanted}", name=name)

    opens = [number for number, request in requests.items() if request["kind"] == "open"]
    kept = [number for number, request in requests.items() if request["expect"].get("power_up")]
    if not checker.check(opens and kept, "the script holds no OPEN or no power-up read", name="answers"):
        return finish(checker)
    field(opens[0], 4, "open_session_known", 2)
    operations = [op[1] for op in requests[kept[0]]["operations"]]
    field(kept[0], 24 + 12 * operations.index(SESSION) + 8, "session_known", 2)
    field(kept[0], 24 + 12 * operations.index(THUMBNAILS_DROPPED) + 8, "thumbnails_dropped_known", 0)
    return finish(checker)


def finish(checker):
    checker.unseen()
    if checker.mode in ("powerup", "xnetlist"):
        # One verdict for each family of names, such as the FIFO monitors' fifo:<port>
        verdicts = {}
        for name, ok in checker.named.items():
            family = name.split(":")[0]
            verdicts[family] = verdicts.get(family, True) and ok
        verdicts["other"] = checker.unnamed_failures == checker.grouped_failures
        for name, ok in verdicts.items():
            print(f"[check] {name}: {'passed' if ok else 'FAILED'}", flush=True)
    if checker.missed:
        print(f"[check] {checker.missed} listed misses", flush=True)
    print(f"{checker.passed} passed, {checker.failed} failed", flush=True)
    return 1 if checker.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Requests and checks of the top-level testbench")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--case", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--mode", choices=("short", "long", "smoke", "resets", "powerup"), default="short")
    make.add_argument("--lines", type=int, help="lines of the model run")
    make.add_argument("--play-lines", type=int, help="lines the heads deliver, the first of the model run")
    make.add_argument("--backdoor", action="store_true")
    make.add_argument("--pixels", action="store_true", help="also dump the model's corrected pixels")
    make.add_argument("--fault", action="append", choices=FAULTS,
                      help="write a slow interface register as the checker does not expect")
    verify = commands.add_parser("check")
    verify.add_argument("--out", required=True)
    known = commands.add_parser("known", help="check the answers of a four-state run for unknown fields")
    known.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"prepare": prepare, "check": check, "known": check_known}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
