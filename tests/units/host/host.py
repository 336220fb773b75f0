#!/usr/bin/env python3
# Host interface testbench, host side

import argparse
import bisect
import pickle
import random
import struct
import sys
import zlib
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fgmodel import datagram as dg  # noqa: E402
from fgmodel.types import Record  # noqa: E402

# Timing
CLOCK_PS = 8000
IN_RESET_LIMIT_PS = 64 * CLOCK_PS
RELEASE_LIMIT_PS = 64 * CLOCK_PS
WAIT_LIMIT_CLOCKS = 2500
FLUSH_LIMIT_PS = 20_000_000
GAP_BYTES = 12
LATE_LINES = 7
LINE_BYTE_TIMES = 4167
LINE_PS = 33_330_000
PORT_WAIT_LINES = 10

# A learnt MAC reaches the transmit path about 13 memory clocks after the frame's end on the wire (receive
# FIFO crossing, four clocks of judgement, commit, host_mac_known) and a datagram takes its MAC about 12
# clocks before its first byte, so a datagram may start some 25 clocks after the frame with either MAC.
# The margin allows five times that.
LEARN_MARGIN_PS = 1_000_000

# Device reset values and the testbench's fixed inputs
DEVICE_MAC = 0x0250_C2A4_4701
DEVICE_IP = 0xC0A8_0164
HOST_IP = 0xC0A8_0101
HOST_PORT = 0x4648
PLL_LOCKED = 0b1101
SDRAM_STATUS = 0b10
HISTORY_LINE = 0x0013_5799
WRITE_OVERRUNS = 0x0000_0321
BROADCAST = 0xFFFF_FFFF_FFFF

LINK_LEFT, LINK_RIGHT, PIXEL, LABEL, MEMORY, PHY_RX = range(6)
DOMAINS = ["link_left", "link_right", "pixel", "label", "memory", "phy_rx"]
DESTINATIONS = (LINK_LEFT, LINK_RIGHT, PIXEL, LABEL)

# Global and memory domain registers: name, writable mask (None for read-only), reset value
MEMORY_REGISTERS = {
    0x0000_0000: ("ID", None, 0x4647_5231),
    0x0000_0004: ("VERSION", None, 0x0001_0000),
    0x0000_0008: ("SESSION", None, None),
    0x0000_000C: ("DOMAIN_RESET", 0x2F, 0),
    0x0000_0010: ("DOMAIN_STATUS", None, None),
    0x0000_0014: ("LINE_NOW", None, None),
    0x0000_0018: ("RECORDS_SENT", None, None),
    0x0000_001C: ("RECORDS_DROPPED", None, None),
    0x0000_0020: ("STREAM_SEQUENCE", None, None),
    0x0000_0024: ("THUMBNAILS_DROPPED", None, None),
    0x0000_0030: ("MAC_HIGH", 0xFFFF, DEVICE_MAC >> 32),
    0x0000_0034: ("MAC_LOW", 0xFFFF_FFFF, DEVICE_MAC & 0xFFFF_FFFF),
    0x0000_0038: ("DEVICE_IP", 0xFFFF_FFFF, DEVICE_IP),
    0x0000_003C: ("HOST_IP", 0xFFFF_FFFF, HOST_IP),
    0x0000_0040: ("HOST_PORT", 0xFFFF, HOST_PORT),
    0x0000_0044: ("STREAM_CONTROL", 0x3, 1),
    0x0003_0000: ("THUMB_WIDTH", 0x1FF, 64),
    0x0003_0004: ("THUMB_HEIGHT", 0x1FF, 64),
    0x0003_0008: ("SDRAM_STATUS", None, SDRAM_STATUS),
    0x0003_000C: ("HISTORY_LINE", None, HISTORY_LINE),
    0x0003_0010: ("WRITE_OVERRUNS", None, WRITE_OVERRUNS),
    0x0004_0004: ("SETUP_STATUS_0", None, 0x22),
    0x0004_0034: ("SETUP_STATUS_3", None, 0x22),
    0x0004_0040: ("SETUP_DIVISOR", 0xFF, 67),
    0x0004_0080: ("FLASH_CONTROL", 0xFF01, 0x0300),
    0x0004_00C0: ("I2C_CONTROL", 0x3FF, 311),
}
ADDRESS = {name: address for address, (name, _, _) in MEMORY_REGISTERS.items()}


def destination_registers():
    """Listed registers of the four destination domains: address -> (domain, reset value)"""
    table = {}
    for head in range(4):
        base = 0x0001_0000 + 0x1000 * head
        link = LINK_LEFT if head < 2 else LINK_RIGHT
        for offset in (0x000, 0x004, 0x008):
            table[base + offset] = (link, 0)
        for offset, value in ((0x00C, 0), (0x010, 0x4000), (0x014, 200), (0x018, 200), (0x01C, 0x0B05),
                              (0x020, 0), (0x024, 0), (0x028, 0), (0x030, 0), (0x034, 0), (0x038, 0)):
            table[base + offset] = (PIXEL, value)
        for offset in (0x040, 0x044, 0x048):
            table[base + offset] = (LABEL, 0)
    for seam in range(3):
        base = 0x0002_0000 + 0x100 * seam
        for offset, value in ((0x000, 3), (0x004, 256), (0x008, 0x100), (0x00C, 3), (0x010, 16), (0x014, 9),
                              (0x018, 0), (0x01C, 0), (0x020, 0), (0x024, 0), (0x028, 0)):
            table[base + offset] = (PIXEL, value)
    for offset, value in ((0x000, 1), (0x004, 256), (0x010, 0), (0x014, 4), (0x018, 3300), (0x01C, 3333),
                          (0x020, 8), (0x024, 0), (0x028, 0), (0x02C, 0), (0x030, 100)):
        table[0x0002_1000 + offset] = (PIXEL, value)
    return table


DESTINATION_REGISTERS = destination_registers()

# One writable register of each destination domain, for tests that write
SCRATCH = {LINK_LEFT: 0x0001_0008, LINK_RIGHT: 0x0001_2008, PIXEL: 0x0001_0014, LABEL: 0x0001_0044}
UNLISTED = [0x0000_0002, 0x0000_0028, 0x0000_0048, 0x0000_1000, 0x0001_002C, 0x0001_004C, 0x0001_0050,
            0x0001_0FFC, 0x0001_4000, 0x0002_002C, 0x0002_0300, 0x0002_103C, 0x0003_0014, 0x0004_0008,
            0x0004_1000, 0xFFFF_FFFC]


def route(address):
    """Domain that holds a listed address, or None"""
    if address in MEMORY_REGISTERS:
        return MEMORY
    if address in DESTINATION_REGISTERS:
        return DESTINATION_REGISTERS[address][0]
    return None


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


# Frame building
def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ethernet(destination, source, ethertype, payload, bad_fcs=False):
    frame = destination.to_bytes(6, "big") + source.to_bytes(6, "big") + struct.pack(">H", ethertype) + payload
    frame += bytes(max(0, 60 - len(frame)))
    fcs = zlib.crc32(frame).to_bytes(4, "little")
    if bad_fcs:
        fcs = bytes([fcs[0] ^ 0x01]) + fcs[1:]
    return b"\x55" * 7 + b"\xd5" + frame + fcs


@dataclass
class Host:
    name: str
    mac: int
    ip: int
    port: int


def udp_frame(host, device_mac, device_ip, payload, port=dg.CONTROL_PORT, fault=None):
    """A host's UDP datagram to the device, with one optional fault"""
    udp_length = 8 + len(payload)
    if fault == "udp_length":
        udp_length += 2
    pseudo = struct.pack(">IIBBH", host.ip, device_ip, 0, 17, udp_length)
    udp = struct.pack(">HHHH", host.port, port, udp_length, 0) + payload
    checksum = (~ones_sum(pseudo + udp)) & 0xFFFF or 0xFFFF
    if fault == "udp_checksum":
        checksum ^= 0x0100
    if fault == "udp_zero_checksum":
        checksum = 0
    udp = udp[:6] + struct.pack(">H", checksum) + udp[8:]
    total = 20 + len(udp)
    if fault == "truncated":
        total += 16
    flags = 0x2000 if fault == "fragment" else 0x4000
    version = 0x46 if fault == "options" else 0x45
    header = struct.pack(">BBHHHBBHII", version, 0, total + (4 if fault == "options" else 0), 0x1234, flags, 64,
                         17, 0, host.ip, device_ip)
    if fault == "options":
        header += b"\x01\x01\x01\x00"
    checksum = (~ones_sum(header)) & 0xFFFF
    if fault == "ip_checksum":
        checksum ^= 0x0001
    header = header[:10] + struct.pack(">H", checksum) + header[12:]
    return ethernet(device_mac, host.mac, 0x0800, header + udp, bad_fcs=fault == "fcs")


def arp_frame(host, target_ip, operation=1, destination=BROADCAST, source=None):
    payload = struct.pack(">HHBBH", 1, 0x0800, 6, 4, operation) + host.mac.to_bytes(6, "big") \
        + host.ip.to_bytes(4, "big") + bytes(6) + target_ip.to_bytes(4, "big")
    return ethernet(destination, host.mac if source is None else source, 0x0806, payload)


# Thumbnail entries as the interface page lays them out
ENTRY_BYTES = 32
GROUP_ROW_BYTES = 1408
ENTRY_DROPPED = 0x02
ENTRY_HEADER = 0x03
HEADER_FIELDS = (("type", 0, 1), ("blob number", 4, 4), ("first line", 8, 4), ("x0", 12, 2), ("width", 14, 2),
                 ("height", 16, 2), ("first row", 18, 2), ("rows", 20, 2), ("bytes 1 to 3", 1, 3),
                 ("bytes 22 to 31", 22, 10))
DROPPED_FIELDS = (("type", 0, 1), ("reason", 1, 1), ("blob number", 4, 4), ("bytes 2 and 3", 2, 2),
                  ("bytes 8 to 31", 8, 24))


def dropped_entry(blob, reason):
    entry = bytearray(ENTRY_BYTES)
    entry[0] = ENTRY_DROPPED
    entry[1] = reason
    entry[4:8] = blob.to_bytes(4, "little")
    return bytes(entry)


def header_entry(blob, first_line, x0, width, height, first_row, rows):
    entry = bytearray(ENTRY_BYTES)
    entry[0] = ENTRY_HEADER
    entry[4:8] = blob.to_bytes(4, "little")
    entry[8:12] = first_line.to_bytes(4, "little")
    for offset, value in ((12, x0), (14, width), (16, height), (18, first_row), (20, rows)):
        entry[offset:offset + 2] = value.to_bytes(2, "little")
    return bytes(entry)


def group_key(data):
    """Blob number and first row that name a group on the wire"""
    blob = int.from_bytes(data[4:8], "little")
    if data[0] == ENTRY_HEADER:
        return ("rows", blob, int.from_bytes(data[18:20], "little"))
    return ("dropped", blob)


@dataclass
class FedGroup:
    """One group of thumbnail entries offered on the thumbnail port"""
    number: int
    data: bytes
    key: tuple
    armed: bool = False
    width: int = 0
    rows: int = 0
    last: bool = False


# Expectations
@dataclass
class Expected:
    """One operation of a command: what went out and what must come back"""
    opcode: int
    address: int
    data: int
    domain: object
    status: object = None
    value: object = None


@dataclass
class Answer:
    case: str
    kind: str
    host: Host
    request: int
    device_mac: int
    device_ip: int
    session: int = 0
    sequence: int = 0
    nonce: int = 0
    expected_session: int = 0
    expected_sequence: int = 0
    operations: list = field(default_factory=list)
    rule: tuple = None
    resend_of: int = None
    tag: str = ""


@dataclass
class Event:
    case: str
    kind: str
    domain: int = 0


class Device:
    """The checked protocol and the memory domain registers"""

    def __init__(self):
        self.session = 1
        self.held = set()
        self.reset_state()

    def reset_state(self):
        self.expected = 0
        self.kept = None
        self.registers = {address: reset for address, (_, mask, reset) in MEMORY_REGISTERS.items()
                          if mask is not None}

    @property
    def mac(self):
        return (self.registers[ADDRESS["MAC_HIGH"]] << 32) | self.registers[ADDRESS["MAC_LOW"]]

    @property
    def ip(self):
        return self.registers[ADDRESS["DEVICE_IP"]]

    def in_reset(self):
        bits = self.registers[ADDRESS["DOMAIN_RESET"]]
        return self.held | {domain for domain in DESTINATIONS if bits >> domain & 1}

    def handle(self, session, sequence):
        if session == self.session and sequence == self.expected:
            return "execute"
        if session == self.session and self.kept is not None and sequence == self.expected - 1:
            return "resend"
        return "refuse"


class Run:
    def __init__(self, name, start_line=1000, drain_ns=60000, limit_ns=5e6, seed=1, ppm=100):
        self.name = name
        self.ppm = ppm
        self.start_line = start_line
        self.drain_ns = drain_ns
        self.limit_ns = limit_ns
        self.random = random.Random(seed)
        self.frames = bytearray()
        self.network = []
        self.records = []
        self.sent = []
        self.items = []
        self.answer_count = 0
        self.cases = []
        self.case = "start"
        self.device = Device()
        self.entries = []
        self.sweeps = []
        self.pairs = []
        self.unique = 0x5A00_0000
        self.record_number = 0
        self.session_after = False
        self.final_outputs = None
        self.groups = []
        self.thumbnail_script = []
        self.thumbnail_bytes = bytearray()
        self.sent_frames = []
        self.host_ip_writes = []
        self.mac_windows = []

    # Script steps
    def begin(self, case):
        self.case = case
        if case not in self.cases:
            self.cases.append(case)
        self.network.append(f"mark {case}")

    def send(self, frame, error_index=-1):
        index = len(self.sent)
        self.network.append(f"send {len(self.frames)} {len(frame)} {error_index}")
        self.frames += frame
        self.sent.append(self.case)
        self.sent_frames.append((bytes(frame), error_index, self.device.mac))
        return index

    def watch_destination(self, index, mac):
        """Stream datagrams must leave between frame index and the next frame sent, with only mac allowed"""
        self.mac_windows.append((self.case, index, mac))

    def await_answers(self, count=None, timeout_ns=200000):
        count = self.answer_count if count is None else count
        self.network.append(f"await {count} {timeout_ns}")

    def wait(self, nanoseconds):
        self.network.append(f"wait {nanoseconds}")

    def wait_line(self, line):
        self.network.append(f"wait_line {line & 0xFFFF_FFFF:x}")

    def expect(self, answer):
        self.items.append(answer)
        self.answer_count += 1
        return self.answer_count - 1

    def event(self, kind, domain=0):
        self.items.append(Event(self.case, kind, domain))

    def hold(self, domain):
        self.network.append(f"hold {domain}")
        self.event("hold", domain)
        if domain == MEMORY:
            self.device.session += 1
            self.device.reset_state()
        else:
            if domain not in self.device.in_reset():
                self.device.session += 1
                self.device.expected = 0
                self.device.kept = None
            self.device.held.add(domain)

    def release(self, domain):
        self.network.append(f"release {domain}")
        self.event("release", domain)
        self.device.held.discard(domain)

    def mute(self, domain, on=True):
        self.network.append(f"{'mute' if on else 'unmute'} {domain}")
        self.event("mute" if on else "unmute", domain)

    def fresh(self):
        self.unique += 0x101
        return self.unique & 0xFFFF_FFFF

    # Host requests
    def arp(self, host, target_ip=None, operation=1, answered=True, source=None):
        target_ip = self.device.ip if target_ip is None else target_ip
        index = self.send(arp_frame(host, target_ip, operation, source=source))
        if answered:
            self.expect(Answer(self.case, "arp", host, index, self.device.mac, self.device.ip))
            self.await_answers()
        else:
            self.wait(8000)
        return index

    def open(self, host, nonce=None, session=0, sequence=0, wait=True):
        nonce = self.random.getrandbits(64) if nonce is None else nonce
        payload = dg.ControlDatagram(dg.OPEN, session, sequence, nonce=nonce).pack()
        index = self.send(udp_frame(host, self.device.mac, self.device.ip, payload))
        self.device.session += 1
        self.device.expected = 0
        self.device.kept = None
        self.expect(Answer(self.case, "open_ack", host, index, self.device.mac, self.device.ip,
                           session=self.device.session, sequence=0, nonce=nonce))
        if wait:
            self.await_answers()
        return nonce

    def command(self, host, operations, session=None, sequence=None, wait=True, rule=None, tag="",
                port=None, fault=None):
        """Send a COMMAND of (opcode, address, data) operations and expect the protocol's answer"""
        device = self.device
        session = device.session if session is None else session
        sequence = (device.expected if sequence is None else sequence) & 0xFFFF
        request = dg.ControlDatagram(dg.COMMAND, session, sequence,
                                     [dg.Operation(opcode, address, data) for opcode, address, data in operations])
        sender = host if port is None else Host(host.name, host.mac, host.ip, port)
        index = self.send(udp_frame(sender, device.mac, device.ip, request.pack(), fault=fault))
        outcome = device.handle(session, sequence)
        if outcome == "execute":
            expected = [self.execute(opcode, address, data) for opcode, address, data in operations]
            answer = Answer(self.case, "response", sender, index, device.mac, device.ip, session=session,
                            sequence=sequence, operations=expected, rule=rule, tag=tag)
            device.expected += 1
            device.kept = self.expect(answer)
        elif outcome == "resend":
            kept = self.items_answer(device.kept)
            self.expect(Answer(self.case, "response", sender, index, device.mac, device.ip, session=kept.session,
                               sequence=kept.sequence, operations=kept.operations, resend_of=device.kept, tag=tag))
        else:
            self.expect(Answer(self.case, "refused", sender, index, device.mac, device.ip, session=session,
                               sequence=sequence, expected_session=device.session,
                               expected_sequence=device.expected & 0xFFFF, tag=tag))
        if wait:
            self.await_answers()
        return outcome

    def send_command(self, host, operations, session, sequence):
        """A COMMAND whose answer is expected later with expect_refused"""
        request = dg.ControlDatagram(dg.COMMAND, session, sequence,
                                     [dg.Operation(opcode, address, data) for opcode, address, data in operations])
        return self.send(udp_frame(host, self.device.mac, self.device.ip, request.pack()))

    def expect_refused(self, host, index, session, sequence):
        device = self.device
        self.expect(Answer(self.case, "refused", host, index, device.mac, device.ip, session=session,
                           sequence=sequence, expected_session=device.session,
                           expected_sequence=device.expected & 0xFFFF))

    def items_answer(self, number):
        return [item for item in self.items if isinstance(item, Answer)][number]

    def execute(self, opcode, address, data):
        """Outcome of one operation on the device as it stands"""
        device = self.device
        domain = route(address)
        if opcode not in (dg.READ, dg.WRITE) or domain is None:
            return Expected(opcode, address, data, None, status=dg.STATUS_NO_REGISTER)
        if domain != MEMORY:
            if domain in device.in_reset():
                status = dg.STATUS_IN_RESET
            else:
                status = None
            return Expected(opcode, address, data, domain, status=status)
        name, mask, _ = MEMORY_REGISTERS[address]
        if opcode == dg.WRITE:
            if mask is not None:
                before = device.in_reset()
                device.registers[address] = data & mask
                if name == "HOST_IP":
                    self.host_ip_writes.append((self.answer_count, data & mask))
                if name == "DOMAIN_RESET":
                    for domain in sorted(device.in_reset() - before):
                        self.event("register_hold", domain)
                    if device.in_reset() - before:
                        self.session_after = True

                    # Bit 5 resets phy_rx once, which advances the session, and then clears itself
                    if data >> PHY_RX & 1:
                        self.session_after = True
                    for domain in sorted(before - device.in_reset()):
                        self.event("register_release", domain)
            return Expected(opcode, address, data, MEMORY, status=dg.STATUS_DONE)
        if name == "SESSION":
            value = device.session
        elif name == "DOMAIN_STATUS":
            value = PLL_LOCKED | sum(1 << (8 + domain) for domain in device.in_reset())
        elif name in ("LINE_NOW", "RECORDS_SENT", "RECORDS_DROPPED", "STREAM_SEQUENCE", "THUMBNAILS_DROPPED"):
            value = name
        elif mask is not None:
            value = device.registers[address]
        else:
            value = MEMORY_REGISTERS[address][2]
        return Expected(opcode, address, data, MEMORY, status=dg.STATUS_DONE, value=value)

    def command_and_settle(self, host, operations, **options):
        """A command whose DOMAIN_RESET writes may advance the session once it is answered"""
        self.session_after = False
        outcome = self.command(host, operations, **options)
        if self.session_after:
            self.device.session += 1
            self.device.expected = 0
            self.device.kept = None
            self.device.registers[ADDRESS["DOMAIN_RESET"]] &= ~(1 << PHY_RX)
            self.wait(2000)
        return outcome

    def dropped(self, host, payload, fault=None, port=dg.CONTROL_PORT, error_index=-1, destination=None):
        """A datagram that must be dropped without an answer"""
        device_mac, device_ip = self.device.mac, self.device.ip
        if destination is not None:
            device_mac, device_ip = destination
        self.send(udp_frame(host, device_mac, device_ip, payload, port=port, fault=fault), error_index)
        self.wait(8000)

    # Record stream
    def push_record(self, record):
        self.records.append("record " + " ".join(f"{word:08x}" for word in
                                                 struct.unpack("<8I", record.pack(blob=0))[::-1]))
        self.entries.append(("record", record))

    def push_armed_record(self, record):
        """A record that the FIFO shows in the first clock after the next memory reset"""
        self.records.append("armed_record " + " ".join(f"{word:08x}" for word in
                                                       struct.unpack("<8I", record.pack(blob=0))[::-1]))
        self.entries.append(("record", record))

    def line_end(self, line):
        self.records.append(f"line_end {line & 0xFFFF_FFFF:x}")
        self.entries.append(("line_end", line & 0xFFFF_FFFF))

    def records_wait_line(self, line):
        self.records.append(f"wait_line {line & 0xFFFF_FFFF:x}")

    def make_record(self, close_line, clipped=False, line_count=None):
        draw = self.random
        line_count = draw.randint(1, 4096) if line_count is None else line_count
        first = (close_line - line_count + (1 if clipped else 0)) & 0xFFFF_FFFF
        x_min = draw.randint(0, 15000)
        self.record_number += 1
        return Record(heads=draw.randint(1, 15), polarity=draw.randint(0, 1), clipped=clipped,
                      run_overflow=draw.random() < 0.1, merge_overflow=draw.random() < 0.1, first_line=first,
                      line_count=line_count, x_min=x_min, x_max=min(15663, x_min + draw.randint(0, 600)),
                      area=draw.randint(1, (1 << 26) - 1), intensity_sum=(self.record_number << 8) | 0x5A,
                      contrast_sum=draw.getrandbits(38))

    # Thumbnail port
    def queue_group(self, data, gap=0, armed=False, width=0, rows=0):
        number = len(self.groups)
        dropped = int(data[0] == ENTRY_DROPPED)
        last = int(data[0] == ENTRY_HEADER and int.from_bytes(data[18:20], "little") + rows
                   == int.from_bytes(data[16:18], "little"))
        self.thumbnail_script.append(f"{'armed' if armed else 'group'} {number} {len(self.thumbnail_bytes)} "
                                     f"{len(data)} {dropped} {last} {gap}")
        self.thumbnail_bytes += data
        self.groups.append(FedGroup(number, bytes(data), group_key(data), armed, width, rows, bool(last)))

    def thumbnail(self, blob, width, height, first_line=None, x0=None, gap=0, split=None, armed=False):
        """Queue a thumbnail as groups of a header and its rows, each group whole in one datagram"""
        draw = self.random
        first_line = draw.getrandbits(32) if first_line is None else first_line
        x0 = 8 * draw.randint(0, (15664 - width) // 8) if x0 is None else x0
        rows = [bytes(draw.getrandbits(8) for _ in range(width)) for _ in range(height)]
        sizes = list(split or [])
        first = 0
        while first < height:
            count = min(sizes.pop(0) if sizes else GROUP_ROW_BYTES // width, height - first)
            data = b"".join(rows[first:first + count])
            data += bytes(-len(data) % ENTRY_BYTES)
            self.queue_group(header_entry(blob, first_line, x0, width, height, first, count) + data, gap=gap,
                             armed=armed, width=width, rows=count)
            first += count

    def thumbnail_dropped(self, blob, reason, gap=0):
        self.queue_group(dropped_entry(blob, reason), gap=gap)

    def thumbnails_wait_line(self, line):
        self.thumbnail_script.append(f"wait_line {line & 0xFFFF_FFFF:x}")

    def thumbnails_wait(self, nanoseconds):
        self.thumbnail_script.append(f"wait {nanoseconds}")

    def thumbnails_drain(self, timeout_ns=2_000_000):
        self.thumbnail_script.append(f"drain {timeout_ns}")

    def wire_lines(self, first_group, records=0):
        """Line times that the groups from first_group on and some records take on the link, one datagram
        a group"""
        byte_times = sum(90 + len(group.data) for group in self.groups[first_group:]) + 32 * records
        return -(-byte_times // LINE_BYTE_TIMES)

    # Files for the testbench
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "frames.hex", "w") as file:
            data = self.frames.hex()
            for start in range(0, len(data), 64):
                chunk = data[start:start + 64]
                file.write(" ".join(chunk[index:index + 2] for index in range(0, len(chunk), 2)) + "\n")
        (folder / "network.txt").write_text("\n".join(self.network) + "\n")
        (folder / "records.txt").write_text("\n".join(self.records) + "\n")
        if self.groups:
            with open(folder / "thumbnails.hex", "w") as file:
                data = self.thumbnail_bytes.hex()
                for start in range(0, len(data), 64):
                    chunk = data[start:start + 64]
                    file.write(" ".join(chunk[index:index + 2] for index in range(0, len(chunk), 2)) + "\n")
            (folder / "thumbnails.txt").write_text("\n".join(self.thumbnail_script) + "\n")
        with open(folder / "registers.txt", "w") as file:
            for address, (domain, value) in sorted(DESTINATION_REGISTERS.items()):
                file.write(f"{domain} {address:08x} {value:08x}\n")
        (folder / "plusargs.txt").write_text(
            f"+run={folder} +registers={folder / 'registers.txt'} +start_line={self.start_line & 0xFFFF_FFFF:x} "
            f"+drain_ns={self.drain_ns} +limit_ns={self.limit_ns} +ppm={self.ppm}\n")
        self.final_outputs = (self.device.registers[ADDRESS["THUMB_WIDTH"]],
                              self.device.registers[ADDRESS["THUMB_HEIGHT"]],
                              int(self.device.registers[ADDRESS["STREAM_CONTROL"]] & 3 == 3),
                              self.device.registers[ADDRESS["DOMAIN_RESET"]])
        state = {key: value for key, value in self.__dict__.items()
                 if key not in ("frames", "network", "records", "random", "device", "thumbnail_script",
                                "thumbnail_bytes")}
        with open(folder / "expected.pickle", "wb") as file:
            pickle.dump(state, file)


HOST_1 = Host("host 1", 0x0200_0000_0011, HOST_IP, 50001)
HOST_2 = Host("host 2", 0x0200_0000_0022, 0xC0A8_0102, 50002)
HOST_1_MOVED = Host("host 1 on a second MAC", 0x0200_0000_0033, HOST_IP, 50001)
RELAY_MAC = 0x0200_0000_0044


def read(address):
    return (dg.READ, address, 0)


def write(address, data):
    return (dg.WRITE, address, data)


# Scenarios
def scenario_control(run):
    device = run.device

    run.begin("arp_reply")
    run.arp(HOST_1)
    run.arp(HOST_2)

    # Ask for another address, then send a reply instead of a request
    run.arp(HOST_1, target_ip=0xC0A8_0177, answered=False)
    run.arp(HOST_1, operation=2, answered=False)

    run.begin("open")
    run.open(HOST_1, session=0x1234_5678, sequence=0x4321)
    run.command(HOST_1, [read(ADDRESS["SESSION"])])

    # Send the same OPEN twice, the copy ends the session that the first opened
    nonce = run.open(HOST_1)
    stale = device.session
    run.open(HOST_1, nonce=nonce)
    run.command(HOST_1, [read(ADDRESS["SESSION"])], session=stale, sequence=0)
    run.command(HOST_1, [read(ADDRESS["SESSION"])])

    run.begin("global_registers")
    run.command(HOST_1, [read(address) for address in MEMORY_REGISTERS])

    # Write reserved bits and read-only registers, then put the settings back
    run.command(HOST_1, [write(ADDRESS["HOST_PORT"], 0x1234_ABCD), write(ADDRESS["STREAM_CONTROL"], 0xFFFF_FFFF),
                         write(ADDRESS["THUMB_WIDTH"], 128), write(ADDRESS["THUMB_HEIGHT"], 32),
                         write(ADDRESS["ID"], 0x1111_1111), write(ADDRESS["LINE_NOW"], 0x2222_2222),
                         write(ADDRESS["SDRAM_STATUS"], 0x3333_3333), write(ADDRESS["DOMAIN_RESET"], 0x10)]
                + [read(address) for address in MEMORY_REGISTERS])
    run.command(HOST_1, [write(ADDRESS["HOST_PORT"], HOST_PORT), write(ADDRESS["STREAM_CONTROL"], 1),
                         write(ADDRESS["THUMB_WIDTH"], 256), write(ADDRESS["THUMB_HEIGHT"], 1),
                         read(ADDRESS["HOST_PORT"]), read(ADDRESS["STREAM_CONTROL"]),
                         read(ADDRESS["THUMB_WIDTH"]), read(ADDRESS["THUMB_HEIGHT"])])

    run.begin("destination_registers")
    addresses = sorted(DESTINATION_REGISTERS)

    # Read every listed register, then write and read back in each domain and in a mix
    for start in range(0, len(addresses), 64):
        run.command(HOST_1, [read(address) for address in addresses[start:start + 64]])
    for domain in DESTINATIONS:
        listed = [address for address in addresses if DESTINATION_REGISTERS[address][0] == domain]
        chosen = run.random.sample(listed, min(10, len(listed)))
        operations = [write(address, run.fresh()) for address in chosen] + [read(address) for address in chosen]
        run.command(HOST_1, operations)
    mixed = []
    for _ in range(32):
        address = run.random.choice(addresses)
        mixed.append(write(address, run.fresh()) if run.random.random() < 0.5 else read(address))
    run.command(HOST_1, mixed + [read(address) for address in run.random.sample(addresses, 32)])

    run.begin("unlisted_addresses")
    run.command(HOST_1, [read(address) for address in UNLISTED] + [write(address, run.fresh()) for address in UNLISTED])

    run.begin("operation_count")
    run.command(HOST_1, [])
    operations = [write(SCRATCH[PIXEL], run.fresh())] + [read(run.random.choice(addresses)) for _ in range(62)] \
        + [read(ADDRESS["ID"])]
    run.command(HOST_1, operations)

    run.begin("repeat_resends_kept")
    operations = [write(SCRATCH[domain], run.fresh()) for domain in DESTINATIONS] \
        + [read(SCRATCH[domain]) for domain in DESTINATIONS]
    run.command(HOST_1, operations)

    # Repeat from the same port, another port and another host with other contents
    run.command(HOST_1, operations, sequence=(device.expected - 1) & 0xFFFF)
    run.command(HOST_1, operations, sequence=(device.expected - 1) & 0xFFFF, port=50011)
    run.command(HOST_2, [write(SCRATCH[PIXEL], run.fresh())], sequence=(device.expected - 1) & 0xFFFF)
    run.command(HOST_1, [read(SCRATCH[domain]) for domain in DESTINATIONS])

    run.begin("refused")
    probe = [write(SCRATCH[LABEL], run.fresh())]
    session, expected = device.session, device.expected
    for pair in ((session, expected + 1), (session, expected - 2), (session - 1, expected), (session + 1, expected),
                 (0xFFFF_FFFF, 0xFFFF), (0, 0)):
        run.command(HOST_1, probe, session=pair[0], sequence=pair[1] & 0xFFFF)

    # Refusals keep the kept response
    run.command(HOST_1, probe, sequence=(expected - 1) & 0xFFFF)
    run.command(HOST_1, probe + [read(SCRATCH[LABEL])])

    # Try the last sequence of a fresh session and the old session after an OPEN
    run.open(HOST_1)
    run.command(HOST_1, probe, sequence=0xFFFF)
    run.command(HOST_1, probe, session=device.session - 1, sequence=expected)
    run.command(HOST_1, [read(SCRATCH[LABEL])])

    run.begin("malformed_dropped")

    # Spoil the datagram, the IP and UDP headers, the frame and the addresses in turn
    good = dg.ControlDatagram(dg.COMMAND, device.session, device.expected, [dg.Operation(dg.WRITE, SCRATCH[PIXEL],
                                                                                         run.fresh())])
    packed = good.pack()
    count_65 = dg.ControlDatagram(dg.COMMAND, device.session, device.expected,
                                  [dg.Operation(dg.WRITE, SCRATCH[PIXEL], run.fresh())] * 64)
    packed_65 = count_65.pack()
    packed_65 = packed_65[:10] + struct.pack("<H", 65) + packed_65[12:] + dg.Operation(dg.WRITE, SCRATCH[PIXEL],
                                                                                         run.fresh()).pack()
    open_packed = dg.ControlDatagram(dg.OPEN, 0, 0, nonce=7).pack()
    variants = [
        b"\x46\x47" + packed[2:],
        packed[:3] + b"\x02" + packed[4:],
        packed[:2] + b"\x82" + packed[3:],
        packed[:2] + b"\x03" + packed[3:],
        packed + b"\x00",
        packed[:-1],
        packed[:10] + struct.pack("<H", 2) + packed[12:],
        packed_65,
        open_packed[:10] + struct.pack("<H", 1) + open_packed[12:] + bytes(12),
        open_packed + b"\x00",
    ]
    for payload in variants:
        run.dropped(HOST_1, payload)
    for fault in ("ip_checksum", "udp_checksum", "fcs", "fragment", "options", "udp_length", "truncated"):
        run.dropped(HOST_1, packed, fault=fault)
    run.dropped(HOST_1, packed, error_index=8 + 42 + 10)
    run.dropped(HOST_1, packed, port=dg.STREAM_PORT)
    run.dropped(HOST_1, packed, destination=(device.mac, device.ip + 1))
    run.dropped(HOST_1, packed, destination=(device.mac ^ 0x10, device.ip))

    # Show that nothing ran and that a UDP checksum of 0 is accepted
    run.command(HOST_1, [(operation.opcode, operation.address, operation.data) for operation in good.operations]
                + [read(ADDRESS["SESSION"])])
    run.command(HOST_1, [read(ADDRESS["ID"])], fault="udp_zero_checksum")

    run.begin("two_hosts")
    run.open(HOST_1, wait=False)
    run.open(HOST_2, wait=False)
    run.await_answers()
    run.command(HOST_1, [write(SCRATCH[PIXEL], run.fresh())], session=device.session - 1, sequence=0)
    run.command(HOST_2, [write(SCRATCH[PIXEL], run.fresh()), read(SCRATCH[PIXEL])])

    run.begin("murphi_open_keeps_session")
    register = SCRATCH[PIXEL]
    run.open(HOST_1)
    late = device.session

    # Handle host 2's OPEN before host 1's delayed write
    run.open(HOST_2)
    run.command(HOST_1, [write(register, 1)], session=late, sequence=0)
    run.command(HOST_2, [write(register, 2)])
    run.command(HOST_2, [read(register)])

    run.begin("murphi_reset_keeps_session")
    run.open(HOST_1)
    stale = device.session

    # Reset the pixel domain while host 1's write is in flight
    run.hold(PIXEL)
    run.wait(3000)
    run.command(HOST_1, [write(register, 1)], session=stale, sequence=0)
    run.release(PIXEL)
    run.wait(2000)
    run.open(HOST_1)
    run.command(HOST_1, [read(register), read(ADDRESS["SESSION"])])

    run.begin("murphi_ignores_nonce")

    # Open, fail and open again with a new nonce, then use the first session as the mutant host would
    earlier = run.open(HOST_1, wait=False)
    earlier_session = device.session
    run.open(HOST_1, nonce=earlier ^ 0x5555, wait=False)
    run.await_answers()
    run.command(HOST_1, [write(register, 1)], session=earlier_session, sequence=0)
    run.command(HOST_1, [write(register, 3), read(register)])

    run.begin("murphi_sequence_wraps_trace")

    # Replay the trace with its sequence numbers taken literally
    run.open(HOST_1)
    session = device.session
    run.command(HOST_1, [write(register, 1)])
    run.command(HOST_1, [write(register, 1)], sequence=0)
    run.command(HOST_1, [write(register, 1)])
    run.command(HOST_1, [write(register, 1)], session=session, sequence=0)
    run.command(HOST_1, [read(register)])

    run.begin("destination_timeout")
    run.mute(PIXEL)
    run.command(HOST_1, [read(SCRATCH[PIXEL])], rule=("timeout", PIXEL))
    run.mute(PIXEL, on=False)
    run.wait(2000)
    run.command(HOST_1, [write(SCRATCH[PIXEL], run.fresh()), read(SCRATCH[PIXEL]), read(ADDRESS["ID"])])

    run.begin("address_change")

    # Move the IP address, then the MAC address, and try the old ones
    new_ip = 0xC0A8_01C8
    run.command(HOST_1, [write(ADDRESS["DEVICE_IP"], new_ip), read(ADDRESS["DEVICE_IP"])])
    run.arp(HOST_1, target_ip=new_ip)
    run.arp(HOST_1, target_ip=DEVICE_IP, answered=False)
    run.dropped(HOST_1, dg.ControlDatagram(dg.COMMAND, device.session, device.expected,
                                           [dg.Operation(dg.READ, ADDRESS["ID"])]).pack(),
                destination=(device.mac, DEVICE_IP))
    new_mac = 0x0250_C2A4_47AA
    run.command(HOST_1, [write(ADDRESS["MAC_LOW"], new_mac & 0xFFFF_FFFF), read(ADDRESS["MAC_LOW"])])
    run.dropped(HOST_1, dg.ControlDatagram(dg.COMMAND, device.session, device.expected,
                                           [dg.Operation(dg.READ, ADDRESS["ID"])]).pack(),
                destination=(DEVICE_MAC, new_ip))
    run.command(HOST_1, [write(ADDRESS["MAC_LOW"], DEVICE_MAC & 0xFFFF_FFFF), write(ADDRESS["DEVICE_IP"], DEVICE_IP)])
    run.command(HOST_1, [read(ADDRESS["MAC_LOW"]), read(ADDRESS["DEVICE_IP"]), read(ADDRESS["LINE_NOW"])])

    run.records.append("wait 1")


def sweep_operations(domain):
    listed = [address for address, (owner, _) in sorted(DESTINATION_REGISTERS.items()) if owner == domain]
    return [read(listed[index % len(listed)]) for index in range(24)]


SWEEP_STEPS = 42
SWEEP_START_NS = 900
SWEEP_STEP_NS = 8.1


def scenario_resets(run):
    device = run.device
    run.arp(HOST_1)
    run.open(HOST_1)

    # Memory reset between two groups of records
    run.begin("reset_advances_session_memory")
    first = run.start_line + 1
    plan = {first: [run.make_record(first) for _ in range(12)], first + 5: [run.make_record(first + 5)
                                                                           for _ in range(8)]}
    feed_lines(run, first - 1, first + 7, plan)
    run.command(HOST_1, [write(ADDRESS["THUMB_WIDTH"], 128), read(ADDRESS["SESSION"])])
    stale = (device.session, device.expected)

    # Reset the memory domain between the two groups, let the second go out before host 1 speaks again, then
    # use the old pair
    run.wait_line(first + 3)
    run.watch_destination(len(run.sent) - 1, BROADCAST)
    run.hold(MEMORY)
    run.wait(1000)
    run.release(MEMORY)
    run.wait_line(first + 7)
    run.arp(HOST_1)
    run.command(HOST_1, [read(ADDRESS["ID"])], session=stale[0], sequence=stale[1])
    run.open(HOST_1)
    run.command(HOST_1, [read(ADDRESS["SESSION"]), read(ADDRESS["THUMB_WIDTH"]), read(ADDRESS["DOMAIN_STATUS"])])
    run.wait_line(first + 8)
    run.command(HOST_1, [read(ADDRESS["RECORDS_SENT"]), read(ADDRESS["STREAM_SEQUENCE"])])

    for domain in DESTINATIONS:
        name = DOMAINS[domain]
        register = SCRATCH[domain]

        run.begin(f"in_reset_status_{name}")
        run.command(HOST_1, [write(register, run.fresh()), read(register)])
        run.hold(domain)
        run.wait(2000)
        run.open(HOST_1)

        # Time a read in reset against a read of ID
        for _ in range(4):
            baseline = run.answer_count
            run.command(HOST_1, [read(ADDRESS["ID"])])
            run.pairs.append((run.case, baseline, run.answer_count))
            run.command(HOST_1, [read(register)])
        run.command(HOST_1, [write(register, run.fresh()), read(ADDRESS["DOMAIN_STATUS"])])
        run.command(HOST_1, sweep_operations(domain)[:16] + [write(register, run.fresh()) for _ in range(16)])

        # Release and read back, the writes in reset must have no effect
        run.release(domain)
        run.wait(2000)
        run.command(HOST_1, [read(register), read(ADDRESS["DOMAIN_STATUS"])])

        run.begin(f"first_after_release_{name}")

        # Sweep the release across the arrival of one access
        for step in range(SWEEP_STEPS):
            run.hold(domain)
            run.wait(2000)
            run.open(HOST_1)
            run.sweeps.append((run.case, domain, run.answer_count))
            run.command(HOST_1, sweep_operations(domain), rule=("release", domain), wait=False)
            run.wait(round(SWEEP_START_NS + step * SWEEP_STEP_NS, 1))
            run.release(domain)
            run.await_answers()
        run.command(HOST_1, [read(register)])

        run.begin(f"reset_mid_command_{name}")
        operations = []
        for _ in range(32):
            operations += [write(register, run.fresh()), read(register)]
        run.command(HOST_1, operations, rule=("enter", domain), wait=False)
        stale = (device.session, device.expected)
        waiting = run.send_command(HOST_2, [write(register, run.fresh())], *stale)

        # Reset the domain a few accesses into the command, the session advances after the answer and
        # the command waiting behind it is refused
        run.wait(3000)
        run.hold(domain)
        run.expect_refused(HOST_2, waiting, *stale)
        run.await_answers()
        run.release(domain)
        run.wait(2000)
        run.command(HOST_1, [read(register)], session=stale[0], sequence=stale[1])
        run.open(HOST_1)
        run.command(HOST_1, [read(register)])

    run.begin("overlapping_resets")

    # Reset label while pixel is still held
    run.hold(PIXEL)
    run.wait(2000)
    run.open(HOST_1)
    run.command(HOST_1, [read(ADDRESS["SESSION"])])
    stale = (device.session, device.expected)
    run.hold(LABEL)
    run.wait(2000)
    run.command(HOST_1, [read(ADDRESS["SESSION"])], session=stale[0], sequence=stale[1])
    run.release(PIXEL)
    run.wait(2000)
    run.release(LABEL)
    run.wait(2000)
    run.open(HOST_1)
    run.command(HOST_1, [read(ADDRESS["SESSION"]), read(ADDRESS["DOMAIN_STATUS"])])

    for domain in (LINK_LEFT, LINK_RIGHT, PIXEL, LABEL, PHY_RX):
        run.begin(f"reset_advances_session_{DOMAINS[domain]}")
        run.command(HOST_1, [read(ADDRESS["SESSION"])])
        stale = (device.session, device.expected)

        # Reset the domain, then send the next and the last pair of the old session
        run.hold(domain)
        run.wait(3000)
        if domain == PHY_RX:
            run.dropped(HOST_1, dg.ControlDatagram(dg.COMMAND, device.session, 0,
                                                   [dg.Operation(dg.WRITE, SCRATCH[PIXEL], run.fresh())]).pack())
        run.release(domain)
        run.wait(3000)
        run.command(HOST_1, [write(SCRATCH[PIXEL], run.fresh())], session=stale[0], sequence=stale[1])
        run.command(HOST_1, [read(ADDRESS["SESSION"])], session=stale[0], sequence=stale[1] - 1)
        run.open(HOST_1)
        run.command(HOST_1, [read(ADDRESS["SESSION"]), read(ADDRESS["DOMAIN_STATUS"])])

    for domain in DESTINATIONS:
        run.begin(f"reset_advances_session_register_{DOMAINS[domain]}")
        register = SCRATCH[domain]
        run.command(HOST_1, [write(register, run.fresh())])

        # Hold the domain through DOMAIN_RESET, open again and release it
        run.command_and_settle(HOST_1, [write(ADDRESS["DOMAIN_RESET"], 1 << domain)])
        run.command(HOST_1, [read(ADDRESS["SESSION"])], session=device.session - 1, sequence=2)
        run.open(HOST_1)
        run.command(HOST_1, [read(ADDRESS["DOMAIN_RESET"]), read(ADDRESS["DOMAIN_STATUS"]), read(register)])
        run.command(HOST_1, [write(ADDRESS["DOMAIN_RESET"], 0)])
        run.wait(2000)
        run.command(HOST_1, [read(register), read(ADDRESS["DOMAIN_STATUS"]), read(ADDRESS["SESSION"])])

    # Bit 5 alone, then a new session once the phy_rx domain is back. Nothing follows, because a
    # device that holds the bit can no longer be reached.
    run.begin("phy_rx_reset_once")
    run.command_and_settle(HOST_1, [write(ADDRESS["DOMAIN_RESET"], 1 << PHY_RX)])
    run.wait(20000)
    run.open(HOST_1)
    run.command(HOST_1, [read(ADDRESS["SESSION"]), read(ADDRESS["DOMAIN_RESET"]), read(ADDRESS["DOMAIN_STATUS"])])


def feed_lines(run, first, last, plan, pause_ns=2000, armed=None):
    """Write the records that close on each line early in the next line, then its line end"""
    for line in range(first, last + 1):
        run.records_wait_line(line + 1)
        run.records.append(f"wait {pause_ns}")
        for record in plan.get(line, []):
            run.push_record(record)
        run.line_end(line)
        if armed and line in armed:
            run.push_armed_record(armed[line])


def scenario_stream(run):
    start = run.start_line
    plan = {}

    # Records of each line close on that line, some clipped, one long late
    counts = [0, 1, 3, 45, 46, 0, 12, 90, 2, 0, 5, 44, 1, 7, 0, 0, 91, 20]
    for offset, count in enumerate(counts):
        line = start + offset
        plan[line] = [run.make_record(line, clipped=index % 7 == 3) for index in range(count)]
        if count == 7:
            plan[line].append(run.make_record(line - 30))

    disabled = start + 20
    for line in (disabled, disabled + 1, disabled + 2):
        plan[line] = [run.make_record(line) for _ in range(5)]
    moved = disabled + 7
    for line in (moved + 1, moved + 2, moved + 3):
        plan[line] = [run.make_record(line) for _ in range(4)]
    burst = moved + 8
    plan[burst] = [run.make_record(burst, clipped=index % 97 == 5) for index in range(2048)]
    plan[burst + 10] = [run.make_record(burst + 10) for _ in range(6)]
    learn = burst + 20
    for line in range(learn, learn + 32):
        plan[line] = [run.make_record(line) for _ in range(3)]
    feed_lines(run, start, learn + 31, plan)

    run.begin("stream_lines")
    run.arp(HOST_1)
    run.open(HOST_1)
    run.command(HOST_1, [read(ADDRESS["STREAM_SEQUENCE"]), read(ADDRESS["RECORDS_SENT"]),
                         read(ADDRESS["STREAM_CONTROL"])])

    # Stream off while three lines of records are read
    run.wait_line(disabled)
    run.begin("stream_disable")
    run.command(HOST_1, [write(ADDRESS["STREAM_CONTROL"], 0)], tag="disable")
    run.wait_line(disabled + 4)
    run.command(HOST_1, [write(ADDRESS["STREAM_CONTROL"], 1)], tag="enable")

    # Stream to another port for three lines
    run.begin("stream_destination")
    run.wait_line(moved)
    run.command(HOST_1, [write(ADDRESS["HOST_PORT"], 0x5000)], tag="port")
    run.wait_line(moved + 5)
    run.command(HOST_1, [write(ADDRESS["HOST_PORT"], HOST_PORT)], tag="port")

    # Burst of 2,048 closes on one line with control traffic on the link
    run.begin("burst_2048")
    run.wait_line(burst + 1)
    for _ in range(24):
        run.await_answers(run.answer_count - 1)
        run.command(HOST_1, [read(ADDRESS["ID"])] * 16, wait=False)
        run.wait(8000)
    run.await_answers()
    run.wait_line(burst + 17)

    # Read the counters once the link is quiet
    run.begin("stream_counters")
    run.command(HOST_1, [read(ADDRESS["RECORDS_SENT"]), read(ADDRESS["RECORDS_DROPPED"]),
                         read(ADDRESS["STREAM_SEQUENCE"]), read(ADDRESS["THUMBNAILS_DROPPED"])])

    # Host 2 asks for the device while records stream, and host 1 keeps quiet for four lines
    run.wait_line(learn)
    run.begin("arp_other_host")
    run.watch_destination(run.arp(HOST_2), HOST_1.mac)
    run.wait_line(learn + 4)

    # HOST_IP asks from a second sender MAC behind a third Ethernet source, and the stream must follow the
    # sender MAC. The reply goes to the sender MAC too, as ARP replies do.
    run.begin("arp_host_moved")
    run.watch_destination(run.arp(HOST_1_MOVED, source=RELAY_MAC), HOST_1_MOVED.mac)
    run.wait_line(learn + 8)

    # Point HOST_IP at host 2, let host 2 teach its MAC, then point it back
    run.begin("host_ip_written")
    run.command(HOST_1, [write(ADDRESS["HOST_IP"], HOST_2.ip)], tag="host_ip")
    run.watch_destination(len(run.sent) - 1, BROADCAST)
    run.wait_line(learn + 11)
    run.watch_destination(run.arp(HOST_2), HOST_2.mac)
    run.wait_line(learn + 14)
    run.command(HOST_1, [write(ADDRESS["HOST_IP"], HOST_IP)], tag="host_ip")
    run.watch_destination(len(run.sent) - 1, BROADCAST)
    run.wait_line(learn + 17)
    run.command(HOST_1, [read(ADDRESS["HOST_IP"])])
    run.watch_destination(len(run.sent) - 1, HOST_1.mac)

    # Write HOST_IP with its own value, then move it away and back with no frame from HOST_IP between. The
    # write back comes from host 1 while HOST_IP is host 2's, so it teaches nothing.
    run.wait_line(learn + 20)
    run.begin("host_ip_restored")
    run.command(HOST_1, [write(ADDRESS["HOST_IP"], HOST_IP)], tag="host_ip")
    run.watch_destination(len(run.sent) - 1, HOST_1.mac)
    run.wait_line(learn + 23)
    run.command(HOST_1, [write(ADDRESS["HOST_IP"], HOST_2.ip)], tag="host_ip")
    run.watch_destination(len(run.sent) - 1, BROADCAST)
    run.wait_line(learn + 26)
    run.command(HOST_1, [write(ADDRESS["HOST_IP"], HOST_IP)], tag="host_ip")
    run.watch_destination(len(run.sent) - 1, HOST_1.mac)
    run.wait_line(learn + 30)


def scenario_thumbnails(run):
    start = run.start_line
    plan = defaultdict(list)
    control = ADDRESS["STREAM_CONTROL"]
    counter = ADDRESS["THUMBNAILS_DROPPED"]

    run.begin("thumbnail_sizes")
    run.arp(HOST_1)
    run.open(HOST_1)
    run.command(HOST_1, [read(control), read(counter), write(control, 3), read(control)])

    # Queue every shape, the largest first, with dropped entries between them
    sizes = start + 2
    run.thumbnails_wait_line(sizes)
    run.thumbnail(0xFFFF_FFFF, 256, 256, first_line=0xFFFF_FFFF, x0=15664 - 256)
    run.thumbnail_dropped(0, 1, gap=2)
    run.thumbnail(0x0000_1001, 8, 1, first_line=0, x0=15664 - 8, gap=1)
    run.thumbnail(0x0000_1002, 64, 64, gap=3)
    run.thumbnail_dropped(0x8000_0001, 2)
    run.thumbnail(0x0000_1003, 8, 256, x0=0)
    run.thumbnail(0x0000_1004, 24, 100, gap=1)
    run.thumbnail(0x0000_1005, 136, 3, gap=2)
    run.thumbnail_dropped(0xFFFF_FFFE, 3, gap=1)
    run.thumbnail(0x0000_1006, 256, 1)
    run.thumbnail(0x0000_1007, 248, 9, gap=1)
    run.thumbnail(0x0000_1008, 128, 32)
    run.thumbnail(0x0000_1009, 16, 88, gap=2)
    run.thumbnail(0x0000_100A, 32, 20, split=[1, 7, 12])
    run.thumbnails_drain()
    for line in range(sizes, sizes + 20):
        plan[line] = [run.make_record(line) for _ in range(3)]

    # Fill the link with thumbnails while records arrive at 40 a line, then in a burst of 600
    load = sizes + run.wire_lines(0) + 8
    first_load_group = len(run.groups)
    run.thumbnails_wait_line(load)
    for number in range(22):
        run.thumbnail(0x0000_2000 + number, 64, 64, gap=number % 2)
    for line in range(load, load + 12):
        plan[line] = [run.make_record(line) for _ in range(40)]
        if line % 4 == 1:
            plan[line].insert(20, run.make_record(line - 9))
    plan[load + 12] = [run.make_record(load + 3)]
    burst = load + 13
    plan[burst] = [run.make_record(burst, clipped=index % 50 == 7) for index in range(600)]
    run.thumbnails_drain()
    run.wait_line(load)
    run.begin("records_first_load")
    run.wait_line(burst + 1)
    run.begin("records_first_burst")

    # Records while one full group trickles in over seven lines
    slow = load + max(run.wire_lines(first_load_group, 480 + 600), 20) + 6
    run.thumbnails_wait_line(slow)
    run.thumbnail(0x0000_2800, 16, 88, gap=40)
    run.thumbnails_drain()
    for line in range(slow, slow + 6):
        plan[line] = [run.make_record(line) for _ in range(8)]
    run.wait_line(slow)
    run.begin("records_first_slow_group")

    # Thumbnails off for four lines while groups are offered and records go on
    off = slow + 11
    run.wait_line(off)
    run.begin("thumbnails_disable")
    run.command(HOST_1, [write(control, 1), read(control)])
    run.thumbnails_wait_line(off + 1)
    for number in range(10):
        run.thumbnail(0x0000_3000 + number, 64, 8, gap=number % 3)
    for line in range(off, off + 5):
        plan[line] = [run.make_record(line) for _ in range(5)]
    run.wait_line(off + 4)
    run.command(HOST_1, [write(control, 3), read(control)])
    run.thumbnails_drain()

    # Stream off with thumbnails on
    quiet = off + 8
    run.wait_line(quiet)
    run.begin("stream_off_thumbnails")
    run.command(HOST_1, [write(control, 2)], tag="disable")
    run.thumbnails_wait_line(quiet + 1)
    for number in range(6):
        run.thumbnail(0x0000_4000 + number, 128, 8, gap=number % 2)
    for line in range(quiet, quiet + 3):
        plan[line] = [run.make_record(line) for _ in range(4)]
    run.wait_line(quiet + 3)
    run.command(HOST_1, [write(control, 3)], tag="enable")
    run.thumbnails_drain()

    # Read the counter while slow dropped entries come in, and try to write it
    count = quiet + 6
    run.wait_line(count)
    run.begin("thumbnail_count")
    run.thumbnails_wait_line(count)
    for number in range(12):
        run.thumbnail_dropped(0x0000_5000 + number, 1 + number % 3, gap=24)
        if number % 4 == 1:
            run.thumbnail(0x0000_5100 + number, 32, 4)
    run.thumbnails_drain()
    for _ in range(8):
        run.command(HOST_1, [read(counter)])
        run.wait(3000)
    run.command(HOST_1, [write(counter, 0x1234), read(counter)])

    # Reset the memory domain in the middle of a slow group, and offer a group and a record in the first
    # clock after
    reset = count + 4
    run.wait_line(reset)
    run.begin("reset_mid_thumbnail")
    run.thumbnails_wait_line(reset)
    run.thumbnail(0x0000_6000, 256, 256, gap=7)
    run.thumbnail(0x0000_6001, 64, 16, armed=True)
    run.thumbnails_wait(3000)
    run.thumbnail_dropped(0x0000_6002, 2)
    run.thumbnail(0x0000_6003, 64, 64, gap=1)
    run.thumbnails_drain()
    run.wait(20000)
    run.hold(MEMORY)
    run.wait(1000)
    run.release(MEMORY)
    run.wait(3000)
    run.arp(HOST_1)
    run.open(HOST_1)
    run.command(HOST_1, [read(control), read(counter), read(ADDRESS["STREAM_SEQUENCE"])])
    run.wait(10000)
    run.command(HOST_1, [read(counter), write(control, 3), read(control)])
    for line in range(reset + 2, reset + 5):
        plan[line] = [run.make_record(line) for _ in range(6)]
    run.wait_line(reset + 6)
    run.command(HOST_1, [read(counter)])

    # Let the unit take groups with thumbnails off, then reset it while it holds them
    held = reset + 8
    run.wait_line(held)
    run.begin("reset_held_groups")
    run.command(HOST_1, [write(control, 1)])
    run.thumbnails_wait_line(held + 1)
    for number in range(4):
        run.thumbnail(0x0000_7000 + number, 64, 8)
    run.thumbnails_drain()
    run.wait_line(held + 2)
    run.hold(MEMORY)
    run.wait(1000)
    run.release(MEMORY)
    run.wait(3000)
    run.arp(HOST_1)
    run.open(HOST_1)
    run.command(HOST_1, [write(control, 3), read(control), read(counter)])
    run.thumbnails_wait_line(held + 3)
    run.thumbnail(0x0000_7100, 64, 8)
    run.thumbnails_drain()

    # Read every counter once the link is quiet
    last = held + 6
    run.wait_line(last)
    run.begin("thumbnail_counters")
    run.command(HOST_1, [read(ADDRESS["RECORDS_SENT"]), read(ADDRESS["RECORDS_DROPPED"]),
                         read(ADDRESS["STREAM_SEQUENCE"]), read(counter), read(control)])
    feed_lines(run, start, last, plan, armed={reset - 1: run.make_record(reset, line_count=3)})


def scenario_wrap(run, count=65536):
    device = run.device
    run.begin("murphi_sequence_wraps")
    register = SCRATCH[PIXEL]
    run.arp(HOST_1)
    run.open(HOST_1)
    first = [write(register, 1)]
    session = device.session
    run.command(HOST_1, first)
    run.command(HOST_1, first, sequence=0)

    # Run the session to its last sequence with two commands in flight
    for sequence in range(1, count):
        run.command(HOST_1, [read(ADDRESS["ID"])], wait=False)
        if sequence % 2 == 0:
            run.await_answers(run.answer_count - 1, timeout_ns=100000)
    run.await_answers()

    # Deliver the late copy of sequence 0, then repeat the last one
    run.command(HOST_1, first, session=session, sequence=0)
    run.command(HOST_1, [read(ADDRESS["ID"])], sequence=count - 1)
    run.command(HOST_1, [read(ADDRESS["ID"])], sequence=1)
    run.open(HOST_1)
    run.command(HOST_1, [read(register), read(ADDRESS["SESSION"])])
    run.records.append("wait 1")


def build(name, wrap_count):
    if name == "control":
        run = Run(name, start_line=1000)
        scenario_control(run)
    elif name == "resets":
        run = Run(name, start_line=0x7FFF_FFF0, limit_ns=2e7, ppm=-100)
        scenario_resets(run)
    elif name == "stream":
        run = Run(name, start_line=0xFFFF_FFF8, drain_ns=100000, limit_ns=2e7)
        scenario_stream(run)
    elif name == "thumbnails":
        run = Run(name, start_line=0x0100_0000, drain_ns=150000, limit_ns=3e7, seed=5)
        scenario_thumbnails(run)
    elif name == "wrap":
        run = Run(name, start_line=5, limit_ns=1e9)
        scenario_wrap(run, wrap_count)
    else:
        raise SystemExit(f"unknown run {name}")
    return run


# Captured logs
@dataclass
class Frame:
    start: int
    end: int
    start_line: int
    end_line: int
    data: bytes
    number: int = 0

    @property
    def body(self):
        return self.data[8:-4]


@dataclass
class Log:
    frames: list = field(default_factory=list)
    sent: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    pushes: list = field(default_factory=list)
    pops: list = field(default_factory=list)
    flushes: list = field(default_factory=list)
    lost: list = field(default_factory=list)
    marks: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    phy_reset: list = field(default_factory=list)
    timeouts: list = field(default_factory=list)
    offers: dict = field(default_factory=dict)
    takes: dict = field(default_factory=dict)
    aborts: dict = field(default_factory=dict)
    thumb_counts: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)


def read_log(path):
    log = Log()
    for text in open(path):
        words = text.split()
        if not words:
            continue
        kind = words[0]
        if kind == "frame":
            log.frames.append(Frame(int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                    bytes.fromhex(words[6]) if len(words) > 6 else b"", len(log.frames)))
        elif kind == "sent":
            log.sent.append((int(words[2]), int(words[3]), int(words[4])))
        elif kind == "request":
            log.requests.append(dict(domain=int(words[1]), time=int(words[2]), write=int(words[3]),
                                     address=int(words[4], 16), data=int(words[5], 16), status=int(words[6]),
                                     answer=int(words[7], 16), muted=int(words[8])))
        elif kind == "reset":
            log.resets.append((int(words[1]), int(words[2]), int(words[3])))
        elif kind == "push":
            log.pushes.append((int(words[1]), int(words[2]), int(words[3]), int(words[4])))
        elif kind == "pop":
            log.pops.append((int(words[1]), int(words[2]), int(words[3])))
        elif kind == "flush":
            log.flushes.append((int(words[1]), int(words[2])))
        elif kind == "lost":
            log.lost.append((int(words[1]), int(words[2])))
        elif kind == "mark":
            log.marks.append((words[1], int(words[2])))
        elif kind == "error":
            log.errors.append((words[1], int(words[2]), " ".join(words[3:])))
        elif kind == "outputs":
            log.outputs.append(tuple(int(word) for word in words[1:]))
        elif kind == "phy_reset_n":
            log.phy_reset.append((int(words[1]), int(words[2])))
        elif kind == "timeout":
            log.timeouts.append(int(words[1]))
        elif kind == "thumb_offer":
            log.offers[int(words[1])] = int(words[2])
        elif kind == "thumb_take":
            log.takes[int(words[1])] = (int(words[2]), int(words[3]), int(words[4]))
        elif kind == "thumb_abort":
            log.aborts[int(words[1])] = (int(words[2]), int(words[3]))
        elif kind == "thumb_count":
            log.thumb_counts.append((int(words[2]), int(words[1])))
        elif kind == "summary":
            log.summary[words[1]] = [int(word) for word in words[2:]]
        else:
            raise ValueError(f"unparsed line in {path}: {text.strip()}")
    return log


# Frame parsing
def parse_frame(frame):
    """Ethernet, ARP, IPv4 and UDP fields of a captured frame, or a list of faults"""
    body = frame.body
    fields = {"destination": int.from_bytes(body[0:6], "big"), "source": int.from_bytes(body[6:12], "big"),
              "ethertype": struct.unpack(">H", body[12:14])[0]}
    if fields["ethertype"] == 0x0806:
        fields["arp"] = body[14:42]
        return fields
    if fields["ethertype"] != 0x0800 or len(body) < 42:
        return fields
    ip = body[14:34]
    version, _, total, _, flags, ttl, protocol, _, source, destination = struct.unpack(">BBHHHBBHII", ip)
    fields.update(ip_version=version, ip_total=total, ip_flags=flags, ttl=ttl, protocol=protocol,
                  ip_source=source, ip_destination=destination, ip_checksum_ok=ones_sum(ip) == 0xFFFF)
    udp = body[34:14 + total]
    if len(udp) >= 8:
        source_port, destination_port, length, checksum = struct.unpack(">HHHH", udp[:8])
        pseudo = struct.pack(">IIBBH", source, destination, 0, 17, length)
        fields.update(source_port=source_port, destination_port=destination_port, udp_length=length,
                      udp_checksum=checksum, udp_checksum_ok=checksum == 0 or ones_sum(pseudo + udp) == 0xFFFF,
                      payload=bytes(udp[8:]))
    return fields


def teaching(data, error_index, device_mac):
    """MAC and sender IP that a frame sent to the device offers as the stream's destination, or None"""
    frame = Frame(0, 0, 0, 0, data)
    body = frame.body
    if error_index >= 0 or zlib.crc32(body).to_bytes(4, "little") != data[-4:]:
        return None
    fields = parse_frame(frame)

    # ARP request to any destination and for any target gives its sender MAC
    if fields["ethertype"] == 0x0806:
        arp = fields["arp"]
        if arp[:8] != bytes.fromhex("0001080006040001"):
            return None
        return int.from_bytes(arp[8:14], "big"), int.from_bytes(arp[14:18], "big")

    # IPv4 to our MAC with a 20-byte header and a good checksum gives its Ethernet source
    if fields["ethertype"] != 0x0800 or fields["destination"] != device_mac or len(body) < 34:
        return None
    if body[14] != 0x45 or ones_sum(body[14:34]) != 0xFFFF:
        return None
    return fields["source"], int.from_bytes(body[26:30], "big")


def is_stream(frame):
    fields = frame.fields
    return fields.get("source_port") == dg.STREAM_PORT and fields.get("protocol") == 17


class Checker:
    def __init__(self, folder, broken=None):
        self.folder = folder
        with open(folder / "expected.pickle", "rb") as file:
            self.expected = pickle.load(file)
        self.log = read_log(folder / "events.txt")
        self.broken = broken
        self.failures = []
        self.notes = []
        self.figures = {}
        self.sweep_steps = {}
        self.thumbnail_reads = []
        self.groups = self.expected.get("groups", [])
        for frame in self.log.frames:
            frame.fields = parse_frame(frame)

        # A frame that a memory reset cuts short is left out, as the PHY would drop it
        resets = [time for domain, level, time in self.log.resets if domain == MEMORY and level == 1]
        self.cut_frames = [frame for frame in self.log.frames
                           if any(frame.start <= time <= frame.end for time in resets)]
        self.log.frames = [frame for frame in self.log.frames if frame not in self.cut_frames]
        for frame in self.cut_frames:
            self.notes.append(f"frame of {len(frame.data)} bytes at {frame.start / 1e6:.3f} us cut by a memory "
                              "reset, left out")
        self.break_input()

    def fail(self, case, check, message):
        self.failures.append((case, check, message))

    def case_at(self, time):
        case = "start"
        for name, mark in self.log.marks:
            if mark <= time:
                case = name
        return case

    # Planted faults, one per check, to show that each check can fail
    def break_input(self):
        log, broken = self.log, self.broken
        if broken is None:
            return
        answers = [frame for frame in log.frames if not is_stream(frame)]
        streams = [frame for frame in log.frames if is_stream(frame)]

        def rewrite(frame, offset, value):
            data = bytearray(frame.data)
            data[8 + offset] ^= value
            body = bytes(data[8:-4])
            frame.data = bytes(data[:-4]) + zlib.crc32(body).to_bytes(4, "little")
            frame.fields = parse_frame(frame)

        if broken == "wire":
            frame = log.frames[len(log.frames) // 2]
            frame.data = frame.data[:-1] + bytes([frame.data[-1] ^ 0x40])
        elif broken == "headers":
            frame = answers[len(answers) // 2]
            rewrite(frame, 22, 0x01)
        elif broken == "arp":
            frame = next(frame for frame in answers if frame.fields["ethertype"] == 0x0806)
            rewrite(frame, 14 + 17, 0x01)
        elif broken.startswith("answers:"):
            case = broken.split(":", 1)[1]
            numbers = [number for number, item in enumerate(self.expected["items"])
                       if isinstance(item, Answer) and item.case == case and item.kind != "arp"]
            if not numbers:
                return
            frame = self.match_answers(quiet=True)[self.answer_index(numbers[0])]
            if frame is not None:
                rewrite(frame, 42 + 2, 0x01)
        elif broken == "destinations":
            log.requests.pop(len(log.requests) // 2)
        elif broken == "reset_timing":
            _, _, measured = self.expected["pairs"][0]
            frame = self.match_answers(quiet=True)[measured]
            if frame is not None:
                frame.start += 2 * IN_RESET_LIMIT_PS
        elif broken == "release":
            case, domain, number = self.expected["sweeps"][0]
            item = [item for item in self.expected["items"] if isinstance(item, Answer)][number]
            sent = log.sent[item.request][1]
            released = self.release_time(domain, sent)
            request = next(request for request in log.requests if request["domain"] == domain
                           and request["time"] >= sent)
            request["time"] = released - 1000
        elif broken == "stream_headers":
            rewrite(streams[len(streams) // 2], 42 + 4, 0x01)
        elif broken == "host_mac":
            rewrite(streams[len(streams) // 2], 5, 0x01)
        elif broken == "host_mac:window":
            # Take every datagram out of the first watched window
            _, index, _ = self.expected["mac_windows"][0]
            begin, end = log.sent[index][1], log.sent[index + 1][0]
            log.frames = [frame for frame in log.frames if not (is_stream(frame) and begin <= frame.start < end)]
        elif broken == "stream_records":
            frame = next(frame for frame in streams if len(frame.fields["payload"]) >= 80)
            rewrite(frame, 42 + 16 + 20, 0x01)
        elif broken == "latency":
            for frame in streams:
                frame.end_line = (frame.end_line + 8) & 0xFFFF_FFFF
        elif broken == "dropped":
            frame = max(streams, key=lambda frame: struct.unpack_from("<I", frame.fields["payload"], 8)[0])
            rewrite(frame, 42 + 9, 0x40)
        elif broken == "drain":
            log.summary["longest_wait"][0] = WAIT_LIMIT_CLOCKS + 1
        elif broken == "tb":
            log.errors.append(("tb", 0, "planted"))
        elif broken == "outputs":
            last = log.outputs[-1]
            log.outputs.append((last[0] + 1, last[1] + 8) + last[2:])
        elif broken == "phy":
            log.summary["mdc"][1] -= 1000
        elif broken == "thumbnail_entries":
            frame = next(frame for frame in streams if len(frame.fields["payload"]) > 16
                         and frame.fields["payload"][16] == ENTRY_HEADER)
            rewrite(frame, 42 + 16 + 12, 0x08)
        elif broken == "thumbnail_groups":
            # Send a datagram that opens with a thumbnail group a second time
            frame = next(frame for frame in streams if len(frame.fields["payload"]) > 16
                         and frame.fields["payload"][16] in (ENTRY_HEADER, ENTRY_DROPPED))
            copy = Frame(log.frames[-1].end + 1_000_000, log.frames[-1].end + 13_000_000, frame.start_line,
                         frame.end_line, frame.data, len(log.frames))
            copy.fields = parse_frame(copy)
            log.frames.append(copy)
        elif broken == "thumbnail_reset":
            armed = next(group.number for group in self.groups if group.armed)
            log.takes.pop(armed, None)
        elif broken not in ("stream_flush", "records_first", "thumbnail_latency", "thumbnails_off",
                            "thumbnail_count"):
            raise SystemExit(f"unknown planted fault {broken}")

    def answer_index(self, item_number):
        return sum(1 for item in self.expected["items"][:item_number] if isinstance(item, Answer))

    # Matching of answers to requests
    def match_answers(self, quiet=False):
        """Actual answer frame for each expected answer, in order, None where missing"""
        items = [item for item in self.expected["items"] if isinstance(item, Answer)]
        actual = [frame for frame in self.log.frames if not is_stream(frame)]
        matched = []
        position = 0
        for item in items:
            if item.request >= len(self.log.sent):
                matched.append(None)
                continue
            sent_end = self.log.sent[item.request][1]
            while position < len(actual) and actual[position].start < sent_end:
                if not quiet:
                    self.fail(self.case_at(actual[position].start), "answers",
                              f"unexpected answer at {actual[position].start / 1e6:.3f} us")
                position += 1
            if position < len(actual):
                matched.append(actual[position])
                position += 1
            else:
                matched.append(None)
        for frame in actual[position:]:
            if not quiet:
                self.fail(self.case_at(frame.start), "answers", f"unexpected answer at {frame.start / 1e6:.3f} us")
        return matched

    # Wire and headers of every frame
    def check_wire(self):
        previous = None
        for frame in self.log.frames:
            case = self.case_at(frame.start)
            data = frame.data
            if data[:8] != b"\x55" * 7 + b"\xd5":
                self.fail(case, "wire", f"frame at {frame.start} ps: preamble {data[:8].hex()}")
            if len(data) - 8 < 64 or len(data) - 8 > 1518:
                self.fail(case, "wire", f"frame at {frame.start} ps: {len(data) - 8} bytes")
            if zlib.crc32(data[8:-4]).to_bytes(4, "little") != data[-4:]:
                self.fail(case, "wire", f"frame at {frame.start} ps: bad FCS")
            if previous is not None and frame.start - previous.end < GAP_BYTES * CLOCK_PS:
                self.fail(case, "wire", f"frame at {frame.start} ps: gap of {(frame.start - previous.end) // CLOCK_PS}"
                                        " bytes")
            previous = frame
        for check, time, message in self.log.errors:
            if check == "wire":
                self.fail(self.case_at(time), "wire", message)

    def check_headers(self, frame, case, destination_mac, destination_ip, destination_port, source_port,
                      device_mac, device_ip, payload_length=None):
        fields = frame.fields
        problems = []
        if fields["destination"] != destination_mac:
            problems.append(f"Ethernet destination {fields['destination']:012x}")
        if fields["source"] != device_mac:
            problems.append(f"Ethernet source {fields['source']:012x}")
        if fields["ethertype"] != 0x0800:
            problems.append(f"ethertype {fields['ethertype']:04x}")
        elif "payload" not in fields:
            problems.append("no UDP header")
        else:
            if fields["ip_version"] != 0x45 or fields["protocol"] != 17 or fields["ttl"] == 0:
                problems.append("IPv4 version, protocol or TTL")
            if fields["ip_flags"] & 0x3FFF or fields["ip_flags"] & 0x2000:
                problems.append("IPv4 fragment")
            if not fields["ip_checksum_ok"]:
                problems.append("IPv4 header checksum")
            if fields["ip_total"] != fields["udp_length"] + 20 or 14 + fields["ip_total"] > len(frame.body):
                problems.append("IPv4 or UDP length")
            if len(frame.body) > 60 and len(frame.body) != 14 + fields["ip_total"]:
                problems.append("frame longer than its datagram")
            if fields["ip_source"] != device_ip or fields["ip_destination"] != destination_ip:
                problems.append(f"IPv4 addresses {fields['ip_source']:08x} to {fields['ip_destination']:08x}")
            if fields["source_port"] != source_port or fields["destination_port"] != destination_port:
                problems.append(f"UDP ports {fields['source_port']} to {fields['destination_port']}")
            if not fields["udp_checksum_ok"]:
                problems.append("UDP checksum")
            if payload_length is not None and len(fields["payload"]) != payload_length:
                problems.append(f"UDP payload of {len(fields['payload'])} bytes")
        for problem in problems:
            self.fail(case, "headers", f"frame at {frame.start / 1e6:.3f} us: {problem}")
        return not problems

    # Control answers
    def check_answers(self):
        items = self.expected["items"]
        matched = self.match_answers()
        destination_values = {domain: {} for domain in DESTINATIONS}
        in_reset = set()
        muted = set()
        self.executed = []
        self.answer_frames = matched
        answers = [item for item in items if isinstance(item, Answer)]
        payloads = {}
        number = 0
        for item in items:
            if isinstance(item, Event):
                if item.kind in ("hold", "register_hold"):
                    in_reset.add(item.domain)
                    destination_values.get(item.domain, {}).clear()
                elif item.kind in ("release", "register_release"):
                    in_reset.discard(item.domain)
                elif item.kind == "mute":
                    muted.add(item.domain)
                elif item.kind == "unmute":
                    muted.discard(item.domain)
                continue
            frame = matched[number]
            number += 1
            case = item.case
            if frame is None:
                self.fail(case, "answers", f"no answer to request {item.request} ({item.kind})")
                continue
            if item.kind == "arp":
                self.check_arp(frame, item)
                continue
            fields = frame.fields
            if not self.check_headers(frame, case, item.host.mac, item.host.ip, item.host.port, dg.CONTROL_PORT,
                                      item.device_mac, item.device_ip):
                continue
            payload = fields["payload"]
            payloads[number - 1] = payload
            try:
                answer = dg.ControlDatagram.unpack(payload)
            except ValueError as problem:
                self.fail(case, "answers", f"answer to request {item.request}: {problem}")
                continue
            problems = []
            kind = {"open_ack": dg.OPEN_ACK, "response": dg.RESPONSE, "refused": dg.REFUSED}[item.kind]
            if answer.kind != kind:
                problems.append(f"type 0x{answer.kind:02x}, expected 0x{kind:02x}")
            if (answer.session, answer.sequence) != (item.session, item.sequence):
                problems.append(f"pair ({answer.session}, {answer.sequence}), expected ({item.session}, "
                                f"{item.sequence})")
            if payload[12:16] != bytes(4):
                problems.append("reserved bytes 12 to 15 not zero")
            if item.kind == "open_ack" and answer.kind == dg.OPEN_ACK:
                if answer.nonce != item.nonce:
                    problems.append(f"nonce {answer.nonce:016x}, expected {item.nonce:016x}")
                if answer.operations:
                    problems.append("OPEN_ACK with operations")
            if item.kind == "refused" and answer.kind == dg.REFUSED:
                if (answer.expected_session, answer.expected_sequence) != (item.expected_session,
                                                                           item.expected_sequence):
                    problems.append(f"expected pair ({answer.expected_session}, {answer.expected_sequence}), "
                                    f"expected ({item.expected_session}, {item.expected_sequence})")
                if payload[22:24] != bytes(2) or answer.operations:
                    problems.append("REFUSED with reserved bytes or operations")
            if item.kind == "response" and answer.kind == dg.RESPONSE:
                if item.resend_of is not None:
                    original = payloads.get(item.resend_of)
                    if original is not None and payload != original:
                        problems.append(f"resent response differs from the kept one of request "
                                        f"{answers[item.resend_of].request}")
                else:
                    problems += self.check_operations(item, answer, payload, frame, destination_values, muted)
            for problem in problems:
                self.fail(case, "answers", f"answer to request {item.request}: {problem}")
        for time in self.log.timeouts:
            self.notes.append(f"{self.case_at(time)}: an await timed out at {time / 1e6:.3f} us")

    def check_arp(self, frame, item):
        fields = frame.fields
        problems = []
        if fields["ethertype"] != 0x0806:
            self.fail(item.case, "arp", f"answer to request {item.request} is not ARP")
            return
        expected = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + item.device_mac.to_bytes(6, "big") \
            + item.device_ip.to_bytes(4, "big") + item.host.mac.to_bytes(6, "big") + item.host.ip.to_bytes(4, "big")
        if fields["arp"] != expected:
            problems.append(f"ARP body {fields['arp'].hex()}, expected {expected.hex()}")
        if fields["destination"] != item.host.mac or fields["source"] != item.device_mac:
            problems.append("Ethernet addresses")
        for problem in problems:
            self.fail(item.case, "arp", f"answer to request {item.request}: {problem}")

    def check_operations(self, item, answer, payload, frame, values, muted):
        problems = []
        expected = item.operations
        if len(answer.operations) != len(expected):
            return [f"{len(answer.operations)} operations, expected {len(expected)}"]
        statuses = [operation.status for operation in answer.operations]
        if item.rule is not None:
            kind = item.rule[0]
            text = "".join(str(status) for status in statuses)
            if kind == "release" and (not set(text) <= {"0", "1"} or "01" in text):
                problems.append(f"statuses {text} are not in-reset ones followed by done ones")
            if kind == "enter" and (not set(text) <= {"0", "1"} or "10" in text):
                problems.append(f"statuses {text} are not done ones followed by in-reset ones")
            if kind == "timeout" and text != "3":
                problems.append(f"status {text}, expected 3")
        request_time = self.log.sent[item.request]
        for position, (operation, want) in enumerate(zip(answer.operations, expected)):
            where = f"operation {position}"
            if (operation.opcode, operation.address) != (want.opcode, want.address):
                problems.append(f"{where}: opcode {operation.opcode} address {operation.address:08x}")
            if payload[24 + 12 * position + 2:24 + 12 * position + 4] != bytes(2):
                problems.append(f"{where}: reserved bytes not zero")
            status = want.status
            if status is None and item.rule is None:
                status = dg.STATUS_TIMEOUT if want.domain in muted else dg.STATUS_DONE
            if item.rule is None and operation.status != status:
                problems.append(f"{where} at {want.address:08x}: status {operation.status}, expected {status}")
                continue
            if want.domain in DESTINATIONS:
                if operation.status == dg.STATUS_IN_RESET:
                    values[want.domain].clear()
                if operation.status in (dg.STATUS_DONE, dg.STATUS_TIMEOUT, dg.STATUS_IN_RESET):
                    self.executed.append(dict(case=item.case, domain=want.domain, write=want.opcode == dg.WRITE,
                                              address=want.address, data=want.data, status=operation.status,
                                              sent=request_time[1], answered=frame.start, result=operation.data))
                if operation.status == dg.STATUS_DONE:
                    if want.opcode == dg.WRITE:
                        values[want.domain][want.address] = want.data
                    else:
                        value = values[want.domain].get(want.address, DESTINATION_REGISTERS[want.address][1])
                        if operation.data != value:
                            problems.append(f"{where} at {want.address:08x}: read {operation.data:08x}, "
                                            f"expected {value:08x}")
                elif want.opcode == dg.WRITE and operation.status == dg.STATUS_TIMEOUT:
                    values[want.domain][want.address] = want.data
            elif want.domain == MEMORY and want.opcode == dg.READ and operation.status == dg.STATUS_DONE:
                if want.value == "THUMBNAILS_DROPPED":
                    self.thumbnail_reads.append((item.case, operation.data, request_time[0], frame.start))
                else:
                    problems += self.check_memory_read(where, want, operation.data, request_time, frame)
            elif want.domain is None and operation.status == dg.STATUS_NO_REGISTER:
                self.executed.append(dict(case=item.case, domain=None, write=want.opcode == dg.WRITE,
                                          address=want.address, data=want.data, status=operation.status,
                                          sent=request_time[1], answered=frame.start, result=0))
        return problems

    def check_memory_read(self, where, want, value, request_time, frame):
        expected = want.value
        if expected == "LINE_NOW":
            low, high = request_time[2] - 1, frame.start_line
            if not 0 <= signed32(value - low) <= signed32(high - low):
                return [f"{where}: LINE_NOW {value}, expected {low} to {high}"]
            return []
        if isinstance(expected, str):
            counts = self.counts_before(frame.start)
            if expected not in counts:
                return []
            if value != counts[expected]:
                return [f"{where}: {expected} {value}, expected {counts[expected]}"]
            return []
        if value != expected:
            return [f"{where} at {want.address:08x}: read {value:08x}, expected {expected:08x}"]
        return []

    # Register accesses seen by the destination blocks
    def check_destinations(self):
        queues = {domain: [request for request in self.log.requests if request["domain"] == domain]
                  for domain in DESTINATIONS}
        resets = defaultdict(list)
        for domain, level, time in self.log.resets:
            if level == 1:
                resets[domain].append(time)
        for operation in self.executed:
            domain = operation["domain"]
            case = operation["case"]
            if domain is None:
                for queue in queues.values():
                    if queue and queue[0]["address"] == operation["address"] \
                            and queue[0]["write"] == operation["write"]:
                        queue.pop(0)
                        break
                continue
            queue = queues[domain]
            head = queue[0] if queue else None
            same = head is not None and head["address"] == operation["address"] \
                and head["write"] == operation["write"] and (not head["write"] or head["data"] == operation["data"])
            if operation["status"] == dg.STATUS_DONE:
                if not same:
                    self.fail(case, "destinations", f"{DOMAINS[domain]} did not see the access to "
                                                    f"{operation['address']:08x} that completed")
                    continue
                queue.pop(0)
                if not head["write"] and head["answer"] != operation["result"]:
                    self.fail(case, "destinations", f"read of {operation['address']:08x} returned "
                                                    f"{operation['result']:08x}, the block answered "
                                                    f"{head['answer']:08x}")
            elif operation["status"] == dg.STATUS_TIMEOUT:
                if same:
                    queue.pop(0)
            elif same and head["time"] >= operation["sent"]:
                # An access may reach a block that enters reset before it answers
                if any(0 <= time - head["time"] <= 200_000 for time in resets[domain]):
                    queue.pop(0)
        for domain, queue in queues.items():
            for request in queue:
                self.fail(self.case_at(request["time"]), "destinations",
                          f"{DOMAINS[domain]} saw a {'write' if request['write'] else 'read'} of "
                          f"{request['address']:08x} at {request['time'] / 1e6:.3f} us that no answer accounts for")
        for check, time, message in self.log.errors:
            if check == "destinations":
                self.fail(self.case_at(time), "destinations", message)

    # Timing of accesses to a domain in reset and after its release
    def check_reset_timing(self):
        matched = self.answer_frames
        for case, baseline, measured in self.expected["pairs"]:
            times = []
            for number in (baseline, measured):
                frame = matched[number]
                item = [item for item in self.expected["items"] if isinstance(item, Answer)][number]
                if frame is None:
                    break
                times.append(frame.start - self.log.sent[item.request][1])
            if len(times) != 2:
                self.fail(case, "reset_timing", "a timed answer is missing")
                continue
            extra = times[1] - times[0]
            self.figures.setdefault(case, []).append(extra)
            if extra > IN_RESET_LIMIT_PS:
                self.fail(case, "reset_timing", f"access in reset took {extra / CLOCK_PS:.1f} memory clocks "
                                                "longer than a memory register read")

    def release_time(self, domain, after):
        for reset_domain, level, time in self.log.resets:
            if reset_domain == domain and level == 0 and time > after:
                return time
        return None

    def check_release(self):
        items = [item for item in self.expected["items"] if isinstance(item, Answer)]
        cases = []
        for case, domain, number in self.expected["sweeps"]:
            frame = self.answer_frames[number]
            item = items[number]
            if frame is None:
                continue
            sent = self.log.sent[item.request][1]
            released = self.release_time(domain, sent)
            answer = dg.ControlDatagram.unpack(frame.fields["payload"])
            statuses = [operation.status for operation in answer.operations]
            first_done = statuses.index(0) if 0 in statuses else None
            if first_done is None or first_done == 0:
                self.fail(case, "release", f"release at {released} ps gave statuses "
                                           f"{''.join(map(str, statuses))}, so no access met the release")
                continue
            self.sweep_steps.setdefault(case, []).append(first_done)
            if case not in cases:
                cases.append(case)
            requests = [request for request in self.log.requests
                        if request["domain"] == domain and sent <= request["time"] <= frame.start]
            if requests and released is not None:
                first = requests[0]["time"]
                self.figures.setdefault(case, []).append(first - released)
                if first < released:
                    self.fail(case, "release", "the block saw an access before its reset was released")
                if first - released > RELEASE_LIMIT_PS:
                    self.fail(case, "release", f"first access reached the block {(first - released) / 1000:.0f} ns "
                                               "after the release")
            if len(requests) != len(statuses) - first_done:
                self.fail(case, "release", f"{len(requests)} accesses reached the block, "
                                           f"{len(statuses) - first_done} completed")

        # The sweep must carry the release across the arrival of an access
        for case in cases:
            if len(set(self.sweep_steps[case])) < 2:
                self.fail(case, "release", "every release step gave the same first completed access, so no "
                                           "access arrived just after a release")

    # Record stream
    def stream_epochs(self):
        starts = [0] + [time for domain, level, time in self.log.resets if domain == MEMORY and level == 1]
        return starts

    def counts_before(self, time):
        epoch = max(start for start in self.stream_epochs() if start <= time)
        sent = dropped = datagrams = 0
        for frame in self.streams:
            if epoch <= frame.start < time and frame.datagram is not None:
                datagrams += 1
                sent += len(frame.indices)
        for _, pop_time in self.drop_times:
            if epoch <= pop_time < time:
                dropped += 1
        return {"RECORDS_SENT": sent, "RECORDS_DROPPED": dropped, "STREAM_SEQUENCE": datagrams}

    def prepare_stream(self):
        log = self.log
        entries = self.expected["entries"]
        self.streams = [frame for frame in log.frames if is_stream(frame)]
        identity = {}
        for index, (kind, record) in enumerate(entries):
            if kind == "record":
                identity[record.intensity_sum] = index
        self.identity = identity
        for frame in self.streams:
            frame.datagram = None
            payload = frame.fields.get("payload", b"")
            try:
                frame.datagram = dg.StreamDatagram.unpack(payload)
            except ValueError as problem:
                self.fail(self.case_at(frame.start), "stream_headers", f"datagram at {frame.start} ps: {problem}")
                continue
            if payload[14:16] != bytes(2):
                self.fail(self.case_at(frame.start), "stream_headers", "reserved header bytes not zero")
        self.sent_in = {}
        self.wire_groups = []
        for frame in self.streams:
            frame.indices = []
            frame.record_entries = []
            frame.record_positions = []
            frame.groups = []
            if frame.datagram is None:
                continue
            received = frame.datagram.entries
            position = 0
            while position < len(received):
                entry = received[position]
                if entry[0] == ENTRY_DROPPED:
                    frame.groups.append((position, entry))
                    position += 1
                    continue
                if entry[0] == ENTRY_HEADER:
                    count = -(-int.from_bytes(entry[14:16], "little") * int.from_bytes(entry[20:22], "little")
                              // ENTRY_BYTES)
                    if position + count >= len(received):
                        self.fail(self.case_at(frame.start), "thumbnail_groups",
                                  f"datagram {frame.datagram.sequence}: the rows of a thumbnail header at entry "
                                  f"{position} run past the end of the datagram")
                    frame.groups.append((position, b"".join(received[position:position + 1 + count])))
                    position += 1 + count
                    continue
                if entry[0] != dg.ENTRY_RECORD:
                    self.fail(self.case_at(frame.start), "thumbnail_entries",
                              f"datagram {frame.datagram.sequence}: entry {position} of type 0x{entry[0]:02x} outside "
                              "a thumbnail group")
                    position += 1
                    continue
                frame.record_entries.append(entry)
                frame.record_positions.append(position)
                position += 1
                try:
                    record = Record.unpack(entry)
                except ValueError as problem:
                    self.fail(self.case_at(frame.start), "stream_records", str(problem))
                    frame.indices.append(None)
                    continue
                index = identity.get(record.intensity_sum)
                frame.indices.append(index)
                if index is not None:
                    if index in self.sent_in:
                        self.fail(self.case_at(frame.start), "stream_records", f"record {index} sent twice")
                    self.sent_in[index] = frame
            for position, data in frame.groups:
                self.wire_groups.append((frame, position, data))

        # Stream off between the answer that disables it and the request that enables it
        windows = []
        items = [item for item in self.expected["items"] if isinstance(item, Answer)]
        start = None
        for number, item in enumerate(items):
            if item.tag == "disable" and self.answer_frames[number] is not None:
                start = self.log.sent[item.request][0]
            if item.tag == "enable" and start is not None:
                windows.append((start, self.answer_frames[number].end if self.answer_frames[number] else
                                self.log.sent[item.request][1]))
                start = None
        self.disabled_windows = windows
        self.drop_times = []
        self.discarded = set()
        for index, time, _ in log.pops:
            if entries[index][0] != "record" or index in self.sent_in:
                continue
            if any(start <= time <= end for start, end in windows):
                self.discarded.add(index)
            else:
                self.drop_times.append((index, time))

    def check_stream(self):
        log = self.log
        entries = self.expected["entries"]
        pops = log.pops
        epochs = self.stream_epochs()

        # Plant a lost line end behind a record that went out in a short datagram
        if self.broken == "stream_flush":
            line_ends = [position for position, pop in enumerate(pops) if position > 0
                         and entries[pop[0]][0] == "line_end" and pops[position - 1][0] in self.sent_in
                         and len(self.sent_in[pops[position - 1][0]].indices) < dg.STREAM_ENTRIES]
            pops.pop(line_ends[len(line_ends) // 3])
        pop_position = {index: position for position, (index, _, _) in enumerate(pops)}
        pop_of = {index: (time, line) for index, time, line in pops}

        # Blob numbers count every record read since the last memory reset
        blob = {}
        for number, start in enumerate(epochs):
            end = epochs[number + 1] if number + 1 < len(epochs) else 1 << 62
            counter = 0
            for index, time, _ in pops:
                if start <= time < end and entries[index][0] == "record":
                    blob[index] = counter
                    counter += 1

        # Headers: sequence from 0 in each epoch, IP and port as the registers say, the MAC is checked apart
        for number, start in enumerate(epochs):
            end = epochs[number + 1] if number + 1 < len(epochs) else 1 << 62
            sequence = 0
            for frame in self.streams:
                if not start <= frame.start < end or frame.datagram is None:
                    continue
                case = self.case_at(frame.start)
                if frame.datagram.sequence != sequence:
                    self.fail(case, "stream_headers", f"datagram sequence {frame.datagram.sequence}, "
                                                      f"expected {sequence}")
                sequence = frame.datagram.sequence + 1
                if not frame.datagram.entries:
                    self.fail(case, "stream_headers", "datagram without entries")
                port = self.stream_setting(frame, "port", HOST_PORT, 0xFFFF)
                host_ip = self.stream_setting(frame, "host_ip", HOST_IP, 0xFFFF_FFFF)
                self.check_headers(frame, case, frame.fields["destination"],
                                   host_ip if host_ip is not None else frame.fields.get("ip_destination"),
                                   port if port is not None else frame.fields.get("destination_port"),
                                   dg.STREAM_PORT, DEVICE_MAC, DEVICE_IP)

        # Records: content, numbering and order
        previous = -1
        epoch = 0
        for frame in self.streams:
            if frame.datagram is None:
                continue
            case = self.case_at(frame.start)
            if max(start for start in epochs if start <= frame.start) != epoch:
                epoch = max(start for start in epochs if start <= frame.start)
                previous = -1
            for entry, index in zip(frame.record_entries, frame.indices):
                if index is None:
                    self.fail(case, "stream_records", "a record that was never written")
                    continue
                record = entries[index][1]
                if index not in blob:
                    self.fail(case, "stream_records", f"record {index} sent but never read from the FIFO")
                    continue
                if entry != record.pack(blob=blob[index]):
                    self.fail(case, "stream_records", f"record {index} differs: {entry.hex()}")
                if index <= previous:
                    self.fail(case, "stream_records", f"record {index} out of order after {previous}")
                previous = index

        # Every entry written is read or lost to a reset
        pushed, popped, lost_count = log.summary.get("records", [0, 0, 0])
        if pushed != popped + lost_count:
            self.fail("tb", "drain", f"{pushed} FIFO entries written, {popped} read, {lost_count} lost to resets")

        # Datagram boundaries: 45 entries or a line end, and sent promptly
        for frame in self.streams:
            if frame.datagram is None or None in frame.indices or not frame.indices:
                continue
            case = self.case_at(frame.start)
            positions = [pop_position.get(index) for index in frame.indices]
            if None in positions:
                continue
            between = [pops[position] for position in range(positions[0], positions[-1])
                       if entries[pops[position][0]][0] == "line_end"]
            if between:
                self.fail(case, "stream_flush", f"datagram {frame.datagram.sequence} holds records across a line end")
            if len(frame.indices) < dg.STREAM_ENTRIES and not self.beside_groups(frame):
                trigger = None
                for position in range(positions[-1] + 1, len(pops)):
                    index = pops[position][0]
                    if entries[index][0] == "line_end":
                        trigger = pops[position]
                        break
                    if index in self.sent_in:
                        break
                if trigger is None:
                    self.fail(case, "stream_flush", f"datagram {frame.datagram.sequence} of {len(frame.indices)} "
                                                    "entries was not ended by a line end")
                    continue
                ready = trigger[1]
            else:
                ready = pop_of[frame.indices[-1]][0]
            if frame.start - ready > FLUSH_LIMIT_PS:
                self.fail(case, "stream_flush", f"datagram {frame.datagram.sequence} left "
                                                f"{(frame.start - ready) / 1e6:.1f} us after it was complete")

        # A line end after placed records always sends them
        for position, (index, time, _) in enumerate(pops):
            if entries[index][0] != "line_end" or position == 0:
                continue
            before = pops[position - 1][0]
            if entries[before][0] == "record" and before in self.sent_in:
                frame = self.sent_in[before]
                if frame.indices[-1] != before:
                    self.fail(self.case_at(time), "stream_flush", f"line end after record {before} did not end "
                                                                  "its datagram")

        # Latency: sent within the close line plus 7, dropped only when late
        worst = None
        for index, frame in self.sent_in.items():
            record = entries[index][1]
            close = record.close_line & 0xFFFF_FFFF
            age = signed32(frame.end_line - close)
            worst = age if worst is None else max(worst, age)
            if age > LATE_LINES:
                self.fail(self.case_at(frame.start), "latency", f"record {index} closed on line {close} left on "
                                                                f"line {frame.end_line}")
        self.figures["latest_line_after_close"] = worst
        for index, time in self.drop_times:
            record = entries[index][1]
            line = pop_of[index][1]
            if signed32(line - (record.close_line & 0xFFFF_FFFF)) < LATE_LINES:
                self.fail(self.case_at(time), "latency", f"record {index} dropped on line {line}, "
                                                         f"{signed32(line - record.close_line)} lines after its close")

        # records_dropped: the running total lies between the drops read before each datagram was ready and
        # those read before the next record was sent
        drop_positions = sorted(pop_position[index] for index, _ in self.drop_times)
        for number, start in enumerate(epochs):
            end = epochs[number + 1] if number + 1 < len(epochs) else 1 << 62
            frames = [frame for frame in self.streams if start <= frame.start < end and frame.datagram is not None
                      and frame.indices and None not in frame.indices]

            # Datagrams of thumbnails alone carry drops too, which count from the next record datagram on
            others = [frame for frame in self.streams if start <= frame.start < end and frame.datagram is not None
                      and not frame.indices]
            total = 0
            for position, frame in enumerate(frames):
                total += frame.datagram.records_dropped
                total += sum(other.datagram.records_dropped for other in others
                             if (frames[position - 1].start if position else -1) < other.start < frame.start)
                last = pop_position[frame.indices[-1]]
                following = pop_position[frames[position + 1].indices[0]] if position + 1 < len(frames) else 1 << 62
                low = sum(1 for drop in drop_positions if start <= pops[drop][1] < end and drop < last)
                high = sum(1 for drop in drop_positions if start <= pops[drop][1] < end and drop < following)
                if not low <= total <= high:
                    self.fail(self.case_at(frame.start), "dropped",
                              f"datagram {frame.datagram.sequence}: {total} drops reported so far, "
                              f"{low} to {high} expected")
        self.figures["records"] = (len(self.sent_in), len(self.drop_times), len(self.discarded))
        tally = defaultdict(lambda: [0, 0, 0])
        dropped = {index for index, _ in self.drop_times}
        for index, time, _ in pops:
            if entries[index][0] == "record":
                slot = 0 if index in self.sent_in else 1 if index in dropped else 2
                tally[self.case_at(time)][slot] += 1
        self.record_tally = dict(tally)

        # Records read while the stream is off are never sent
        for start, end in self.disabled_windows:
            for frame in self.streams:
                if start + FLUSH_LIMIT_PS < frame.start < end:
                    self.fail(self.case_at(frame.start), "stream_records", "datagram sent while the stream is off")

        # The FIFO read side keeps draining
        longest = self.log.summary.get("longest_wait", [0, 0])
        self.figures["longest_wait_clocks"] = longest[0]
        if longest[0] > WAIT_LIMIT_CLOCKS:
            self.fail(self.case_at(longest[1]), "drain", f"record_valid stayed high for {longest[0]} clocks "
                                                         "without a read")

    def beside_groups(self, frame):
        """A datagram with records may end early when a thumbnail group goes with it or in the next one"""
        if frame.groups:
            return True
        later = [other for other in self.streams if other.start > frame.start and other.datagram is not None]
        return bool(later) and bool(later[0].groups)

    def stream_setting(self, frame, tag, value, mask):
        """Register written by the commands with this tag, as in force when the datagram left, None while it was
        changing"""
        items = [item for item in self.expected["items"] if isinstance(item, Answer)]
        for number, item in enumerate(items):
            if item.tag != tag or item.kind != "response":
                continue
            begin = self.log.sent[item.request][0]
            answer = self.answer_frames[number]
            end = answer.end if answer is not None else begin
            if frame.start < begin:
                return value
            if frame.start < end:
                return None
            value = item.operations[0].data & mask
        return value

    # Destination MAC of the stream, learnt from the frames sent
    def learning_changes(self):
        """Changes of the learning state as (start, settle, kind, value, reason). A datagram that starts between
        start and settle may carry the destination from before or after."""
        log = self.log
        spans = []
        for domain in (MEMORY, PHY_RX):
            begin = None
            for reset_domain, level, time in log.resets:
                if reset_domain == domain and level == 1 and begin is None:
                    begin = time
                elif reset_domain == domain and level == 0 and begin is not None:
                    spans.append((begin, time))
                    begin = None
            if begin is not None:
                spans.append((begin, 1 << 62))
        changes = []
        for index, sent in enumerate(self.expected["sent_frames"][:len(log.sent)]):
            offer = teaching(*sent)
            if offer is None:
                continue
            start, end, _ = log.sent[index]

            # Whether a frame next to a reset of the receive logic is learnt is left open
            if any(begin - LEARN_MARGIN_PS <= end and start <= release + LEARN_MARGIN_PS for begin, release in spans):
                changes.append((end, end + LEARN_MARGIN_PS, "maybe", offer,
                                f"frame {index} next to a memory or phy_rx reset"))
            else:
                changes.append((end, end + LEARN_MARGIN_PS, "teach", offer, None))
        for domain, level, time in log.resets:
            if domain == MEMORY and level == 1:
                changes.append((time, time, "clear", None, None))

        # A HOST_IP write takes effect after its own request frame was judged, so it sorts after that frame
        answers = [item for item in self.expected["items"] if isinstance(item, Answer)]
        for number, value in self.expected["host_ip_writes"]:
            request, answer = answers[number].request, self.answer_frames[number]
            if request < len(log.sent):
                changes.append((log.sent[request][1], answer.end if answer is not None else 1 << 62, "host_ip",
                                value, None))
        return sorted(changes, key=lambda change: change[0])

    def prepare_destinations(self):
        """Destinations after each change, from states of (learnt MAC, address it was learnt for, HOST_IP)"""
        self.learning = self.learning_changes()
        self.learning_starts = [change[0] for change in self.learning]

        def destinations(states):
            return {mac if mac is not None and learnt_for == host_ip else BROADCAST
                    for mac, learnt_for, host_ip in states}

        def learn(states, mac, sender):
            return {(mac, sender, host_ip) if sender == host_ip else (old, learnt_for, host_ip)
                    for old, learnt_for, host_ip in states}

        states = {(None, None, HOST_IP)}
        reasons = ()
        self.learning_states = [(destinations(states), reasons)]
        for _, _, kind, value, reason in self.learning:
            if kind == "clear":
                after = {(None, None, HOST_IP)}
            elif kind == "host_ip":
                after = {(mac, learnt_for, value) for mac, learnt_for, _ in states}
            elif kind == "teach":
                after = learn(states, *value)
            else:
                after = states | learn(states, *value)
            if len(destinations(after)) == 1:
                reasons = ()
            elif kind == "maybe" and destinations(after) != destinations(states):
                reasons += (reason,)
            states = after
            self.learning_states.append((destinations(states), reasons))

    def allowed_destinations(self, time):
        """MACs that a datagram starting at time may carry, and the frames that left the choice open"""
        applied = bisect.bisect_right(self.learning_starts, time)
        first = min((number for number in range(applied) if self.learning[number][1] > time), default=applied)
        macs, reasons = set(), []
        for state_macs, state_reasons in self.learning_states[first:applied + 1]:
            macs |= state_macs
            reasons += [reason for reason in state_reasons if reason not in reasons]
        return macs, reasons

    def check_host_mac(self):
        log = self.log
        self.prepare_destinations()
        checked = defaultdict(int)
        either = 0
        free = []
        for frame in self.streams:
            if frame.datagram is None:
                continue
            macs, reasons = self.allowed_destinations(frame.start)
            destination = frame.fields["destination"]
            checked[destination] += 1
            if len(macs) > 1 and reasons:
                free.append((frame.start, destination, reasons))
            elif len(macs) > 1:
                either += 1
            if destination not in macs:
                self.fail(self.case_at(frame.start), "host_mac",
                          f"datagram {frame.datagram.sequence} at {frame.start / 1e6:.3f} us to {destination:012x}, "
                          f"expected {' or '.join(f'{mac:012x}' for mac in sorted(macs))}")
        self.figures["host_mac"] = (checked, either, free)

        # Every watched window must hold a datagram for which one MAC alone is allowed
        windows = []
        for case, index, mac in self.expected["mac_windows"]:
            if index + 1 > len(log.sent):
                self.fail(case, "host_mac", f"frame {index} that opens the window was never sent")
                continue
            begin = log.sent[index][1]
            end = log.sent[index + 1][0] if index + 1 < len(log.sent) else log.summary.get("end", [1 << 62])[0]
            inside = [frame for frame in self.streams if frame.datagram is not None and begin <= frame.start < end
                      and self.allowed_destinations(frame.start)[0] == {mac}]
            windows.append((case, mac, len(inside), (end - begin) / 1e6))
            if not inside:
                self.fail(case, "host_mac", f"no stream datagram with {mac:012x} alone allowed left between "
                                            f"{begin / 1e6:.3f} and {end / 1e6:.3f} us")
        self.figures["host_mac_windows"] = windows

    # Thumbnail entries
    def match_groups(self):
        """Fed group behind every group on the wire, by its bytes or else by its blob number and first row"""
        by_key = {group.key: group for group in self.groups}
        by_data = {group.data: group for group in self.groups}
        thumbnail_blobs = {group.key[1] for group in self.groups if group.key[0] == "rows"}
        self.sent_groups = defaultdict(list)
        self.unmatched = []
        self.host_drops = []
        self.stream_order = {id(frame): number for number, frame in enumerate(self.streams)}
        for frame, position, data in self.wire_groups:
            group = by_data.get(data) or by_key.get(group_key(data))
            if group is not None:
                self.sent_groups[group.number].append((frame, position, data))
            elif data[0] == ENTRY_DROPPED and group_key(data)[1] in thumbnail_blobs and data[1] in (1, 2, 3) \
                    and data[2:4] == bytes(2) and data[8:] == bytes(24):
                self.host_drops.append((frame, position, data))
            else:
                self.unmatched.append((frame, position, data))

    def entry_differences(self, group, data):
        problems = []
        fields = DROPPED_FIELDS if group.data[0] == ENTRY_DROPPED else HEADER_FIELDS
        for name, offset, size in fields:
            if data[offset:offset + size] != group.data[offset:offset + size]:
                problems.append(f"{name} 0x{data[offset:offset + size][::-1].hex()}, "
                                f"expected 0x{group.data[offset:offset + size][::-1].hex()}")
        if len(data) != len(group.data):
            problems.append(f"{len(data) // ENTRY_BYTES} entries, expected {len(group.data) // ENTRY_BYTES}")
        if group.data[0] == ENTRY_HEADER:
            size = group.width * group.rows
            rows, fed = data[ENTRY_BYTES:ENTRY_BYTES + size], group.data[ENTRY_BYTES:ENTRY_BYTES + size]
            if rows != fed:
                place = next((index for index, (one, two) in enumerate(zip(rows, fed)) if one != two), len(rows))
                problems.append(f"row byte {place} (row {place // group.width}, column {place % group.width}) "
                                f"differs")
            if any(data[ENTRY_BYTES + size:]):
                problems.append("padding after the rows is not zero")
        return problems

    def check_thumbnail_entries(self):
        self.match_groups()
        for number, sends in self.sent_groups.items():
            group = self.groups[number]
            for frame, position, data in sends:
                for problem in self.entry_differences(group, data):
                    self.fail(self.case_at(frame.start), "thumbnail_entries",
                              f"datagram {frame.datagram.sequence} entry {position}, group {number}: {problem}")
        for frame, position, data in self.unmatched:
            self.fail(self.case_at(frame.start), "thumbnail_entries",
                      f"datagram {frame.datagram.sequence} entry {position}: no group was fed with type "
                      f"0x{data[0]:02x} and key {group_key(data)}")

    def check_thumbnail_groups(self):
        log = self.log
        resets = [time for domain, level, time in log.resets if domain == MEMORY and level == 1]
        lost = discarded = 0
        paused = self.thumbnail_windows() + self.disabled_windows
        for group in self.groups:
            number = group.number
            sends = self.sent_groups.get(number, [])
            offer, take = log.offers.get(number), log.takes.get(number)

            # A group waits on the port for the groups and records ahead of it, never for ten line times
            if offer is not None:
                end = take[1] if take else log.aborts[number][1] if number in log.aborts else \
                    log.summary.get("end", [offer])[0]
                waited = end - offer - sum(max(0, min(end, stop) - max(offer, begin)) for begin, stop in paused)
                if waited > PORT_WAIT_LINES * LINE_PS:
                    self.fail(self.case_at(offer), "thumbnail_groups",
                              f"group {number} {group.key} waited {waited / 1e6:.1f} us on the port")
            if len(sends) > 1:
                self.fail(self.case_at(sends[1][0].start), "thumbnail_groups",
                          f"group {number} {group.key} sent {len(sends)} times")
            if number in log.aborts:
                continue
            if offer is None:
                self.fail("tb", "thumbnail_groups", f"group {number} {group.key} was never offered")
            elif take is None:
                self.fail(self.case_at(offer), "thumbnail_groups",
                          f"group {number} {group.key} offered at {offer / 1e6:.3f} us was never taken")
            elif not sends:
                if any(start - FLUSH_LIMIT_PS <= take[0] and take[1] <= end for start, end in self.disabled_windows):
                    discarded += 1
                    self.fail(self.case_at(take[1]), "thumbnail_groups",
                              f"group {number} {group.key} taken at {take[1] / 1e6:.3f} us with the stream off was "
                              "thrown away, not held")
                elif any(0 <= time - take[1] <= PORT_WAIT_LINES * LINE_PS for time in resets):
                    lost += 1
                else:
                    self.fail(self.case_at(take[1]), "thumbnail_groups",
                              f"group {number} {group.key} taken at {take[1] / 1e6:.3f} us was never sent")
        for frame, position, data in self.host_drops:
            self.notes.append(f"dropped entry for blob {group_key(data)[1]} reason {data[1]} made by the host")
        left = log.summary.get("thumbnails", [0, 0, 0, 0])
        if self.groups and left[3]:
            self.fail("tb", "thumbnail_groups", f"{left[3]} groups still waiting on the port at the end")

        # Order is not given by the interface page, so it is only noted
        taken = sorted((take[0], number) for number, take in log.takes.items() if self.sent_groups.get(number))
        order = [number for _, number in taken]
        wire = sorted(order, key=lambda number: (self.stream_order[id(self.sent_groups[number][0][0])],
                                                 self.sent_groups[number][0][1]))
        if order != wire:
            self.notes.append("thumbnail groups left in another order than they were taken")
        self.figures["thumbnail_groups"] = (len(self.groups), len(log.takes), len(self.sent_groups), len(log.aborts),
                                            lost, discarded)

    def check_records_first(self):
        log = self.log
        entries = self.expected["entries"]
        for frame in self.streams:
            if frame.groups and frame.record_positions and max(frame.record_positions) > frame.groups[0][0]:
                self.fail(self.case_at(frame.start), "records_first",
                          f"datagram {frame.datagram.sequence}: a record at entry {max(frame.record_positions)} "
                          f"follows the thumbnail entry at {frame.groups[0][0]}")

        # A record read before a group was taken must not leave after that group
        def place(frame, position):
            return self.stream_order[id(frame)], position

        sent = [(time, place(self.sent_in[index], self.sent_in[index].record_positions[
                    self.sent_in[index].indices.index(index)]), index)
                for index, time, _ in log.pops if entries[index][0] == "record" and index in self.sent_in]
        sent.sort()
        firsts = {number: place(*sends[0][:2]) for number, sends in self.sent_groups.items()}
        takes = {number: take[0] for number, take in log.takes.items()}
        if self.broken == "records_first" and sent and firsts:
            number = min(firsts, key=firsts.get)
            later = next((item for item in sent if item[1] > firsts[number]), None)
            if later is not None:
                takes[number] = later[0] + 1
        latest = []
        for _, where, index in sent:
            latest.append(max(latest[-1], (where, index)) if latest else (where, index))
        times = [time for time, _, _ in sent]
        bound = 0
        for number, where in firsts.items():
            if number not in takes:
                continue
            count = bisect.bisect_left(times, takes[number])
            bound += count > 0
            if count and latest[count - 1][0] > where:
                index = latest[count - 1][1]
                self.fail(self.case_at(takes[number]), "records_first",
                          f"record {index} read before group {number} was taken left after it")
        self.figures["records_first"] = (sum(1 for frame in self.streams if frame.groups and frame.indices), bound)

    def check_thumbnail_latency(self):
        log = self.log
        entries = self.expected["entries"]
        cases = [case for case in self.expected["cases"] if case.startswith("records_first")]
        if not cases:
            return
        waiting = sorted((log.offers[number], sends[0][0].start) for number, sends in self.sent_groups.items()
                         if number in log.offers)
        ages = []
        broken = self.broken == "thumbnail_latency"
        for index, time, line in log.pops:
            case = self.case_at(time)
            if entries[index][0] != "record" or case not in cases:
                continue
            close = entries[index][1].close_line & 0xFFFF_FFFF
            frame = self.sent_in.get(index)
            if frame is None and signed32(line - close) >= LATE_LINES:
                continue
            if frame is None:
                self.fail(case, "thumbnail_latency", f"record {index} closed on line {close} and read on line {line} "
                                                     "was not sent")
                continue
            end_line = frame.end_line + (8 if broken else 0)
            ages.append(signed32(end_line - close))
            if ages[-1] > LATE_LINES:
                self.fail(case, "thumbnail_latency", f"record {index} closed on line {close} left on line {end_line}")
            broken = False
            if not any(offer <= time < start for offer, start in waiting):
                self.fail(case, "thumbnail_latency", f"no thumbnail group was waiting when record {index} was read, "
                                                     "so the link was not loaded")
        if ages:
            self.figures["load_ages"] = (len(ages), max(ages))

    def thumbnail_windows(self):
        """Spans in which STREAM_CONTROL bit 1 is clear: from a memory reset or the answer that clears it, to the
        request that sets it"""
        items = [item for item in self.expected["items"] if isinstance(item, Answer)]
        events = [(time, 0) for domain, level, time in self.log.resets if domain == MEMORY and level == 0]
        for number, item in enumerate(items):
            if item.kind != "response" or item.resend_of is not None:
                continue
            for operation in item.operations:
                if operation.opcode == dg.WRITE and operation.address == ADDRESS["STREAM_CONTROL"]:
                    frame = self.answer_frames[number]
                    if operation.data >> 1 & 1:
                        events.append((self.log.sent[item.request][0], 1))
                    else:
                        events.append((frame.end if frame is not None else self.log.sent[item.request][1], 0))
        windows = []
        start = None
        for time, level in sorted(events):
            if level == 0 and start is None:
                start = time
            elif level == 1 and start is not None:
                windows.append((start, time))
                start = None
        if start is not None:
            windows.append((start, 1 << 62))
        return windows

    def check_thumbnails_off(self):
        log = self.log
        windows = self.thumbnail_windows()
        starts = {}
        if self.broken == "thumbnails_off":
            for begin, end in windows:
                after = next(((frame, number) for number, sends in sorted(self.sent_groups.items())
                              for frame, _, _ in sends[:1] if frame.start >= end and number in log.takes
                              and log.takes[number][0] >= begin), None)
                if after is not None and end < 1 << 62:
                    starts[id(after[0])] = (begin + end) // 2
                    break
        for begin, end in windows:
            for number, sends in self.sent_groups.items():
                for frame, _, _ in sends:
                    start = starts.get(id(frame), frame.start)
                    take = log.takes.get(number)
                    if begin <= start < end and (take is None or take[0] >= begin):
                        self.fail(self.case_at(start), "thumbnails_off",
                                  f"group {number} taken at {take[0] / 1e6 if take else 0:.3f} us was sent at "
                                  f"{start / 1e6:.3f} us with thumbnails off since {begin / 1e6:.3f} us")

            # The output to the cutter follows the register
            if not self.groups:
                continue
            before = [entry for entry in log.outputs if entry[0] <= begin]
            inside = [entry for entry in log.outputs if begin < entry[0] < end]
            if (before and before[-1][3]) or any(entry[3] for entry in inside):
                self.fail(self.case_at(begin), "thumbnails_off", f"thumbnails_enable set between "
                                                                 f"{begin / 1e6:.3f} and {end / 1e6:.3f} us")

        # Records go on while thumbnails are off
        entries = self.expected["entries"]
        for index, time, line in log.pops:
            if entries[index][0] != "record" or index in self.sent_in:
                continue
            if any(begin <= time < end for begin, end in windows) \
                    and not any(start <= time <= end for start, end in self.disabled_windows) \
                    and signed32(line - (entries[index][1].close_line & 0xFFFF_FFFF)) < LATE_LINES:
                self.fail(self.case_at(time), "thumbnails_off", f"record {index} read at {time / 1e6:.3f} us with "
                                                                "thumbnails off was not sent")

    def check_thumbnail_count(self):
        """THUMBNAILS_DROPPED is the cutter's count plus, for every memory reset, the thumbnails whose last group
        the unit had taken and not yet sent"""
        log = self.log
        resets = sorted(time for domain, level, time in log.resets if domain == MEMORY and level == 1)
        sent_at = {number: min(frame.start for frame, _, _ in sends) for number, sends in self.sent_groups.items()}
        losses = []
        for index, reset in enumerate(resets):
            before = resets[index - 1] if index else -1
            losses.append((reset, sum(1 for group in self.groups if group.last and group.number in log.takes
                                      and before < log.takes[group.number][1] < reset
                                      and not sent_at.get(group.number, reset) < reset)))
        counts = sorted(log.thumb_counts)

        def expected_at(time):
            cutter = ([value for moment, value in counts if moment <= time] or [0])[-1]
            return cutter + sum(count for moment, count in losses if moment <= time)

        reads = list(self.thumbnail_reads)
        if self.broken == "thumbnail_count" and reads:
            case, value, sent, answered = reads[-1]
            reads[-1] = (case, value + 1000, sent, answered)
        for case, value, sent, answered in reads:
            low, high = expected_at(sent), expected_at(answered)
            self.figures.setdefault("thumbnail_reads", []).append(value)
            if not low <= value <= high:
                self.fail(case, "thumbnail_count", f"THUMBNAILS_DROPPED read {value} at {answered / 1e6:.3f} us, "
                                                   f"expected {low} to {high}")
        self.figures["reset_losses"] = [count for _, count in losses]

    def check_thumbnail_reset(self):
        log = self.log
        for check, time, message in log.errors:
            if check == "thumbnail_reset":
                self.fail(self.case_at(time), "thumbnail_reset", message)
        releases = [time for domain, level, time in log.resets if domain == MEMORY and level == 0]
        for group in self.groups:
            if not group.armed:
                continue
            offer = log.offers.get(group.number)
            case = self.case_at(offer if offer is not None else 0)
            if offer not in releases:
                self.fail(case, "thumbnail_reset", f"group {group.number} was not offered on the clock where a "
                                                   "memory reset ends")
                continue
            take = log.takes.get(group.number)
            if take is None:
                self.fail(case, "thumbnail_reset", f"group {group.number} offered in the first clock after the reset "
                                                   "was never taken")
                continue
            self.figures["release_to_take"] = (take[0] - offer) // CLOCK_PS
            if len(self.sent_groups.get(group.number, [])) != 1:
                self.fail(case, "thumbnail_reset", f"group {group.number} offered in the first clock after the reset "
                                                   f"was sent {len(self.sent_groups.get(group.number, []))} times")
        for number, (taken, time) in log.aborts.items():
            if self.sent_groups.get(number):
                self.fail(self.case_at(time), "thumbnail_reset", f"group {number} cut by a memory reset after "
                                                                 f"{taken} bytes was sent")

        # A reset empties the unit, so nothing taken before it leaves after it
        resets = [time for domain, level, time in log.resets if domain == MEMORY and level == 1]
        for number, sends in self.sent_groups.items():
            take = log.takes.get(number)
            for frame, _, _ in sends:
                if take is not None and any(take[1] < time < frame.start for time in resets):
                    self.fail(self.case_at(frame.start), "thumbnail_reset",
                              f"group {number} taken at {take[1] / 1e6:.3f} us was sent after a memory reset at "
                              f"{frame.start / 1e6:.3f} us")

    # Pins that the host interface drives besides RGMII
    def check_phy(self):
        rises = [time for level, time in self.log.phy_reset if level == 1]
        falls = [time for level, time in self.log.phy_reset if level == 0 and time > 0]
        if len(rises) != 1 or falls and max(falls) > rises[0]:
            self.fail("phy", "phy", f"phy_reset_n rose {len(rises)} times and fell after it")
        mdc = self.log.summary.get("mdc", [0, 0, 0])
        if mdc[0] < 10 or mdc[1] != 200_000 or mdc[2] != 200_000:
            self.fail("phy", "phy", f"MDC half periods {mdc[1]} to {mdc[2]} ps over {mdc[0]} edges, "
                                    "expected 200,000 ps (2.5 MHz)")

    def check_outputs(self):
        expected = self.expected["final_outputs"]
        if not self.log.outputs:
            self.fail("outputs", "outputs", "no output values logged")
            return
        last = self.log.outputs[-1][1:]
        if tuple(last) != tuple(expected):
            self.fail("outputs", "outputs", f"thumb_width, thumb_height, thumbnails_enable and domain_reset_request "
                                            f"end as {last}, expected {expected}")

    def check_tb(self):
        for check, time, message in self.log.errors:
            if check not in ("wire", "destinations", "thumbnail_reset"):
                self.fail(self.case_at(time), "tb", message)
        if "end" not in self.log.summary:
            self.fail("tb", "tb", "the simulation did not finish")

    def run(self):
        self.answer_frames = self.match_answers(quiet=True)
        self.prepare_stream()
        self.check_wire()
        self.check_answers()
        self.check_destinations()
        self.check_reset_timing()
        self.check_release()
        self.check_stream()
        self.check_host_mac()
        self.check_thumbnail_entries()
        self.check_thumbnail_groups()
        self.check_records_first()
        self.check_thumbnail_latency()
        self.check_thumbnails_off()
        self.check_thumbnail_count()
        self.check_thumbnail_reset()
        self.check_phy()
        self.check_outputs()
        self.check_tb()


def report(checker, name):
    cases = list(checker.expected["cases"]) + ["phy", "outputs", "tb"]
    for case, _, _ in checker.failures:
        if case not in cases:
            cases.append(case)
    failed = defaultdict(list)
    for case, check, message in checker.failures:
        failed[case].append(f"[{check}] {message}")
    passed = 0
    for case in cases:
        figures = checker.figures.get(case)
        extra = ""
        if figures:
            extra = f" ({round(min(figures) / 1000)} to {round(max(figures) / 1000)} ns)"
        if failed[case]:
            print(f"[{name}] FAIL {case}{extra}")
            for message in failed[case][:6]:
                print(f"[{name}]     {message}")
            if len(failed[case]) > 6:
                print(f"[{name}]     and {len(failed[case]) - 6} more")
        else:
            passed += 1
            print(f"[{name}] PASS {case}{extra}")
    for case, steps in checker.sweep_steps.items():
        print(f"[{name}] {case}: accesses in reset before the first done one, per release step: "
              + " ".join(map(str, steps)))
    for note in checker.notes[:10]:
        print(f"[{name}] note: {note}")
    for case, (sent, dropped, discarded) in getattr(checker, "record_tally", {}).items():
        print(f"[{name}] records read during {case}: {sent} sent, {dropped} dropped late, {discarded} discarded "
              "with the stream off")
    if "host_mac" in checker.figures:
        checked, either, free = checker.figures["host_mac"]
        counts = ", ".join(f"{count} to {mac:012x}" for mac, count in sorted(checked.items()))
        print(f"[{name}] stream destination MAC: {sum(checked.values())} datagrams checked"
              + (f" ({counts})" if counts else "") + f", {either} within the learning margin, {len(free)} left free")
        for start, destination, reasons in free[:10]:
            print(f"[{name}]     datagram at {start / 1e6:.3f} us to {destination:012x} left free by "
                  + "; ".join(reasons))
    for case, mac, count, span in checker.figures.get("host_mac_windows", []):
        print(f"[{name}] {case}: {count} datagrams with {mac:012x} alone allowed in a window of {span:.1f} us")
    if checker.figures.get("latest_line_after_close") is not None:
        print(f"[{name}] latest record on the wire: close line + {checker.figures['latest_line_after_close']}")
    if checker.groups:
        fed, taken, sent, aborted, lost, discarded = checker.figures["thumbnail_groups"]
        print(f"[{name}] thumbnail groups: {fed} fed, {taken} taken whole, {sent} sent, {aborted} cut by a reset, "
              f"{lost} lost to a reset, {discarded} discarded with the stream off")
    if "records_first" in checker.figures and checker.groups:
        mixed, bound = checker.figures["records_first"]
        print(f"[{name}] datagrams with records and thumbnails: {mixed}, groups sent after a record was read: "
              f"{bound}")
    if "load_ages" in checker.figures:
        count, worst = checker.figures["load_ages"]
        print(f"[{name}] records read under thumbnail load: {count}, latest on the wire at close line + {worst}")
    if "release_to_take" in checker.figures:
        print(f"[{name}] group offered in the first clock after the memory reset taken "
              f"{checker.figures['release_to_take']} clocks later")
    if checker.figures.get("thumbnail_reads"):
        print(f"[{name}] THUMBNAILS_DROPPED read as " + " ".join(map(str, checker.figures["thumbnail_reads"])))
    if checker.figures.get("reset_losses"):
        print(f"[{name}] thumbnails the unit held at each memory reset: "
              + " ".join(map(str, checker.figures["reset_losses"])))
    if checker.log.summary.get("longest_wait"):
        print(f"[{name}] longest wait of a record FIFO entry for its read: "
              f"{checker.log.summary['longest_wait'][0]} memory clocks")
    print(f"{passed} passed, {len(cases) - passed} failed")
    return len(cases) - passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check", "cases"))
    parser.add_argument("run")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--wrap-count", type=int, default=65536)
    parser.add_argument("--break", dest="broken")
    parser.add_argument("--all", action="store_true", help="with cases: every case that the check reports")
    arguments = parser.parse_args()
    if arguments.action == "write":
        run = build(arguments.run, arguments.wrap_count)
        run.write(arguments.folder)
        print(f"[{arguments.run}] {len(run.sent)} frames, {run.answer_count} answers expected, "
              f"{len(run.entries)} record FIFO entries")
        return 0
    if arguments.action == "cases":
        with open(arguments.folder / "expected.pickle", "rb") as file:
            state = pickle.load(file)
        answered = {item.case for item in state["items"] if isinstance(item, Answer) and item.kind != "arp"}
        for case in state["cases"] + (["phy", "outputs", "tb"] if arguments.all else []):
            if case in answered or arguments.all:
                print(case)
        return 0
    checker = Checker(arguments.folder, arguments.broken)
    checker.run()
    if arguments.broken:
        check = arguments.broken.split(":")[0]
        hits = [failure for failure in checker.failures if failure[1] == check]
        if arguments.broken.startswith("answers:"):
            hits = [failure for failure in hits if failure[0] == arguments.broken.split(":", 1)[1]]
        print(f"[{arguments.run}] planted {arguments.broken}: {len(hits)} failures"
              + (f", first: {hits[0][2]}" if hits else ""))
        return 0 if hits else 1
    return 1 if report(checker, arguments.run) else 0


if __name__ == "__main__":
    sys.exit(main())
