#!/usr/bin/env python3
# Pin plan generator and checker

import argparse
import csv
import io
import json
import os
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE_PATH = ROOT / 'constraints' / 'pinplan.csv'
LPF_PATH = ROOT / 'constraints' / 'frame_grabber.lpf'
RST_PATH = ROOT / 'doc' / 'pin_plan.rst'
DEVICE = 'LFE5U-85F'
PACKAGE = 'CABGA554'

PORTS = [
    ('head_data_p', 'in', 16), ('head_data_n', 'in', 16),
    ('head_clock_p', 'in', 4), ('head_clock_n', 'in', 4),
    ('head_reference_p', 'out', 4), ('head_reference_n', 'out', 4),
    ('head_trigger_p', 'out', 4), ('head_trigger_n', 'out', 4),
    ('head_serial_out_p', 'out', 4), ('head_serial_out_n', 'out', 4),
    ('head_serial_in_p', 'in', 4), ('head_serial_in_n', 'in', 4),
    ('reference_left', 'in', 1), ('reference_right', 'in', 1),
    ('reference_upper_left', 'in', 1), ('reference_upper_right', 'in', 1),
    ('sdram_dq', 'inout', 64), ('sdram_dqm', 'out', 8), ('sdram_address', 'out', 12),
    ('sdram_bank', 'out', 2), ('sdram_cs_n', 'out', 1), ('sdram_ras_n', 'out', 1),
    ('sdram_cas_n', 'out', 1), ('sdram_we_n', 'out', 1), ('sdram_cke', 'out', 1),
    ('sdram_clock', 'out', 2),
    ('rgmii_rx_clock', 'in', 1), ('rgmii_rx_control', 'in', 1), ('rgmii_rx_data', 'in', 4),
    ('rgmii_tx_clock', 'out', 1), ('rgmii_tx_control', 'out', 1), ('rgmii_tx_data', 'out', 4),
    ('phy_mdc', 'out', 1), ('phy_mdio', 'inout', 1), ('phy_reset_n', 'out', 1),
    ('phy_interrupt_n', 'in', 1),
    ('encoder_a', 'in', 1), ('encoder_b', 'in', 1), ('encoder_z', 'in', 1), ('trigger_in', 'in', 1),
    ('strobe_out', 'out', 2), ('i2c_scl', 'inout', 1), ('i2c_sda', 'inout', 1),
    ('status_led', 'out', 4),
    ('flash_cs_n', 'out', 1), ('flash_mosi', 'out', 1), ('flash_miso', 'in', 1),
]
BUSES = {name for name, _, width in PORTS if width > 1 or name.startswith('head_')}

STANDARD_VCCIO = {'LVDS': '2.5', 'LVCMOS25': '2.5', 'LVCMOS33': '3.3'}
DIFFERENTIAL = {'LVDS'}
SIDE_BANKS = {2, 3, 6, 7}
ATTRIBUTE_VALUES = {
    'DIFFRESISTOR': {'100'},
    'PULLMODE': {'UP', 'DOWN', 'NONE'},
    'DRIVE': {'4', '8', '12', '16'},
    'SLEWRATE': {'FAST', 'SLOW'},
}
COLUMNS = ['port', 'bit', 'pin', 'bank', 'io_type', 'direction', 'attributes', 'notes']

# Dedicated input functions, matched against the package database
PIN_FUNCTION = {
    'reference_left': 'LLC_GPLL0T_IN',
    'reference_right': 'LRC_GPLL0T_IN',
    'reference_upper_left': 'ULC_GPLL1T_IN',
    'reference_upper_right': 'URC_GPLL1T_IN',
    'rgmii_rx_clock': 'PCLKT2_0',
    'flash_cs_n': 'CSSPIN',
    'flash_mosi': 'MOSI',
    'flash_miso': 'MISO',
}
CLOCK_PORTS = [
    ('reference_left', 40.0), ('reference_right', 40.0),
    ('reference_upper_left', 40.0), ('reference_upper_right', 40.0),
    ('rgmii_rx_clock', 125.0),
]
HEAD_BANK = {0: 6, 1: 6, 2: 3, 3: 3}
SYSCONFIG = 'SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE;'

BANK_PLACE = {0: 'top left', 1: 'top right', 2: 'right upper', 3: 'right lower',
              4: 'bottom right', 6: 'left lower', 7: 'left upper', 8: 'bottom left'}
BANK_USE = {
    0: 'SDRAM device A byte 3, command and address, both SDRAM clocks, PLL UL reference',
    1: 'SDRAM device B data and masks, PLL UR reference',
    2: 'RGMII and PHY management',
    3: 'Heads 2 and 3, PLL LR reference',
    4: 'Encoder, trigger, strobes, I2C, status LEDs',
    6: 'Heads 0 and 1, PLL LL reference',
    7: 'SDRAM device A bytes 0 to 2',
    8: 'Configuration flash',
}

Site = namedtuple('Site', 'bank row col pio function dqs')
Row = namedtuple('Row', 'line port bit pin bank io_type direction attributes notes')


class PlanError(Exception):
    pass


def load_package():
    root = os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database')
    path = Path(root) / 'ECP5' / DEVICE / 'iodb.json'
    if not path.is_file():
        raise PlanError(f'package database not found at {path} (set TRELLIS_DB)')
    database = json.loads(path.read_text())
    metadata = {(m['row'], m['col'], m['pio']): m for m in database['pio_metadata']}
    sites = {}
    for pin, place in database['packages'][PACKAGE].items():
        meta = metadata[(place['row'], place['col'], place['pio'])]
        sites[pin] = Site(meta['bank'], place['row'], place['col'], place['pio'],
                          meta.get('function', ''), meta.get('dqs', ''))
    return sites


def read_table(path):
    rows, errors = [], []
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise PlanError(f'{path}: header must be {",".join(COLUMNS)}')
        for number, fields in enumerate(reader, start=2):
            if not fields or all(not field.strip() for field in fields):
                continue
            if len(fields) != len(COLUMNS):
                errors.append(f'line {number}: expected {len(COLUMNS)} fields, found {len(fields)}')
                continue
            port, bit, pin, bank, io_type, direction, attributes, notes = (f.strip() for f in fields)
            try:
                bit = int(bit) if bit else None
                bank = int(bank)
            except ValueError:
                errors.append(f'line {number}: bit and bank must be integers')
                continue
            parsed = {}
            for word in attributes.split():
                key, _, value = word.partition('=')
                if key not in ATTRIBUTE_VALUES or value not in ATTRIBUTE_VALUES[key]:
                    errors.append(f'line {number}: {port}: unsupported attribute {word}')
                parsed[key] = value
            rows.append(Row(number, port, bit, pin, bank, io_type, direction, parsed, notes))
    return rows, errors


def name_of(row):
    return row.port if row.bit is None else f'{row.port}[{row.bit}]'


def is_complement(row):
    return row.io_type in DIFFERENTIAL and row.port.endswith('_n')


def pair_index(sites):
    # Number the A/B and C/D pairs of each side bank in package order
    index = {}
    for bank in SIDE_BANKS:
        pairs = sorted((site.row, site.pio, pin) for pin, site in sites.items()
                       if site.bank == bank and site.pio in 'AC')
        for position, (_, _, pin) in enumerate(pairs):
            index[pin] = position
    return index


def check_table(rows, sites):
    errors = []
    by_name = {}
    pin_owner = defaultdict(list)

    # Check each row against the package
    for row in rows:
        label = f'line {row.line}: {name_of(row)}'
        if name_of(row) in by_name:
            errors.append(f'{label}: listed twice')
        by_name[name_of(row)] = row
        pin_owner[row.pin].append(name_of(row))
        if row.io_type not in STANDARD_VCCIO:
            errors.append(f'{label}: unknown I/O standard {row.io_type}')
        if row.direction not in ('in', 'out', 'inout'):
            errors.append(f'{label}: unknown direction {row.direction}')
        site = sites.get(row.pin)
        if site is None:
            errors.append(f'{label}: pin {row.pin} does not exist in {PACKAGE}')
            continue
        if site.bank != row.bank:
            errors.append(f'{label}: pin {row.pin} is in bank {site.bank}, table says bank {row.bank}')
        wanted = PIN_FUNCTION.get(row.port)
        if wanted and wanted not in site.function.split('/'):
            errors.append(f'{label}: must be on the {wanted} pin, {row.pin} is "{site.function or "plain I/O"}"')

    # Check pin use
    for pin, names in sorted(pin_owner.items()):
        if len(names) > 1:
            errors.append(f'pin {pin} used more than once: {", ".join(names)}')

    # Check the port list
    known = {name for name, _, _ in PORTS}
    for name, direction, width in PORTS:
        bits = sorted(row.bit for row in rows if row.port == name and row.bit is not None)
        scalars = [row for row in rows if row.port == name and row.bit is None]
        if name in BUSES:
            if bits != list(range(width)) or scalars:
                errors.append(f'port {name}: expected bits 0 to {width - 1}, found {bits or "none"}')
        elif len(scalars) != 1 or bits:
            errors.append(f'port {name}: expected exactly one scalar row')
        for row in rows:
            if row.port == name and row.direction != direction:
                errors.append(f'line {row.line}: {name_of(row)}: direction {row.direction}, port list says {direction}')
    for row in rows:
        if row.port not in known:
            errors.append(f'line {row.line}: {row.port} is not a port of frame_grabber_top')

    # Check differential pairs
    for row in rows:
        if row.io_type not in DIFFERENTIAL or row.pin not in sites:
            continue
        label = f'line {row.line}: {name_of(row)}'
        site = sites[row.pin]
        if is_complement(row):
            true_name = name_of(row._replace(port=row.port[:-2] + '_p'))
            if true_name not in by_name:
                errors.append(f'{label}: complement row without {true_name}')
            continue
        if not row.port.endswith('_p'):
            errors.append(f'{label}: differential port name must end in _p')
            continue
        if site.pio not in 'AC':
            errors.append(f'{label}: differential input or output must be on an A or C pin, {row.pin} is PIO {site.pio}')
        if row.direction == 'out':
            if site.pio != 'A' or site.bank not in SIDE_BANKS:
                errors.append(f'{label}: true LVDS output needs an A pin in bank 2, 3, 6 or 7, '
                              f'{row.pin} is PIO {site.pio} in bank {site.bank}')
            if 'DIFFRESISTOR' in row.attributes:
                errors.append(f'{label}: DIFFRESISTOR on an output')
        else:
            if row.attributes.get('DIFFRESISTOR') != '100':
                errors.append(f'{label}: LVDS input needs DIFFRESISTOR=100')
            if site.bank not in SIDE_BANKS:
                errors.append(f'{label}: on-chip differential termination exists only in banks 2, 3, 6 and 7')
        complement_pio = {'A': 'B', 'C': 'D'}.get(site.pio)
        complement_name = name_of(row._replace(port=row.port[:-2] + '_n'))
        complement = by_name.get(complement_name)
        if complement is None:
            errors.append(f'{label}: no row for {complement_name}')
        elif complement.pin in sites:
            other = sites[complement.pin]
            if (other.row, other.col, other.pio) != (site.row, site.col, complement_pio):
                errors.append(f'line {complement.line}: {complement_name}: {complement.pin} is not the complement '
                              f'of {row.pin} (PIO {site.pio} at R{site.row}C{site.col})')
            if complement.io_type != row.io_type or complement.direction != row.direction:
                errors.append(f'line {complement.line}: {complement_name}: standard or direction differs from {name_of(row)}')

    # Check one VCCIO per bank
    voltages = defaultdict(lambda: defaultdict(list))
    for row in rows:
        if row.io_type in STANDARD_VCCIO:
            voltages[row.bank][STANDARD_VCCIO[row.io_type]].append(name_of(row))
    for bank, levels in sorted(voltages.items()):
        if len(levels) > 1:
            detail = '; '.join(f'{volts} V: {", ".join(names[:3])}{" ..." if len(names) > 3 else ""}'
                               for volts, names in sorted(levels.items()))
            errors.append(f'bank {bank} mixes VCCIO levels ({detail})')

    # Check head lanes sit in a contiguous run with the clock in the middle
    index = pair_index(sites)
    for head, bank in HEAD_BANK.items():
        lanes = [by_name.get(f'head_data_p[{head * 4 + lane}]') for lane in range(2)]
        lanes += [by_name.get(f'head_clock_p[{head}]')]
        lanes += [by_name.get(f'head_data_p[{head * 4 + lane}]') for lane in range(2, 4)]
        others = [by_name.get(f'head_{kind}_p[{head}]') for kind in ('reference', 'trigger', 'serial_out', 'serial_in')]
        if None in lanes + others or any(row.pin not in sites for row in lanes + others):
            continue
        for row in lanes + others:
            if row.bank != bank:
                errors.append(f'line {row.line}: {name_of(row)}: head {head} belongs in bank {bank}')
        positions = [index.get(row.pin) for row in lanes]
        if None in positions:
            continue
        ordered = sorted(positions)
        if ordered != list(range(ordered[0], ordered[0] + 5)) or positions[2] != ordered[2]:
            errors.append(f'head {head}: link pairs must be five adjacent pairs with the clock in the middle, '
                          f'pair positions are data {positions[:2] + positions[3:]} clock {positions[2]}')
    return errors


def located(rows):
    return [row for row in rows if not is_complement(row)]


def lpf_text(rows):
    out = io.StringIO()
    out.write('# Generated by scripts/pinplan.py from constraints/pinplan.csv, do not edit\n')
    out.write(f'# {DEVICE}, {PACKAGE}\n\n')
    out.write('# Configuration bank\n')
    out.write(SYSCONFIG + '\n\n')
    out.write('# Input clocks\n')
    for port, frequency in CLOCK_PORTS:
        out.write(f'FREQUENCY PORT "{port}" {frequency:.1f} MHz;\n')
    groups = [
        ('Heads 0 and 1, bank 6', lambda r: r.port.startswith('head_') and r.bank == 6),
        ('Heads 2 and 3, bank 3', lambda r: r.port.startswith('head_') and r.bank == 3),
        ('PLL references', lambda r: r.port.startswith('reference_')),
        ('SDRAM', lambda r: r.port.startswith('sdram_')),
        ('RGMII and PHY management', lambda r: r.port.startswith(('rgmii_', 'phy_'))),
        ('Encoder, trigger, strobes, I2C and LEDs', lambda r: r.bank == 4),
        ('Configuration flash', lambda r: r.bank == 8),
    ]
    written = set()
    for title, select in groups:
        chosen = [row for row in located(rows) if select(row) and name_of(row) not in written]
        if not chosen:
            continue
        out.write(f'\n# {title}\n')
        for row in chosen:
            written.add(name_of(row))
            settings = ' '.join([f'IO_TYPE={row.io_type}'] + [f'{k}={v}' for k, v in row.attributes.items()])
            out.write(f'LOCATE COMP "{name_of(row)}" SITE "{row.pin}";\n')
            out.write(f'IOBUF PORT "{name_of(row)}" {settings};\n')
    leftover = [row for row in located(rows) if name_of(row) not in written]
    if leftover:
        raise PlanError(f'no LPF group for {", ".join(name_of(row) for row in leftover)}')
    return out.getvalue()


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def termination(row):
    if row.io_type in DIFFERENTIAL:
        return '100 ohm differential' if row.direction == 'in' else 'far end'
    parts = []
    if row.attributes.get('PULLMODE', 'NONE') != 'NONE':
        parts.append('pull-' + row.attributes['PULLMODE'].lower())
    if 'DRIVE' in row.attributes:
        parts.append(f'{row.attributes["DRIVE"]} mA {row.attributes.get("SLEWRATE", "").lower()}'.strip())
    return ', '.join(parts) or 'none'


def rst_text(rows, sites):
    size = defaultdict(int)
    for site in sites.values():
        size[site.bank] += 1
    used = defaultdict(int)
    vccio = {}
    for row in rows:
        used[row.bank] += 1
        vccio[row.bank] = STANDARD_VCCIO.get(row.io_type, '?')

    out = io.StringIO()
    out.write('.. Generated by scripts/pinplan.py from constraints/pinplan.csv, do not edit\n\n')
    out.write('Pin plan\n========\n\n')
    out.write(f'The frame grabber uses {len(rows)} of the {len(sites)} user pins of the {DEVICE} in the '
              f'{PACKAGE} package. The four heads take the two large 2.5 V banks on the left and right '
              'sides, because only those banks have true LVDS drivers, on-chip differential termination '
              'and 7:1 input gearing. Every other bank runs at 3.3 V.\n\n')
    out.write('You change a pin in constraints/pinplan.csv and then run ``scripts/pinplan.py generate``, '
              'which writes constraints/frame_grabber.lpf and this page. ``scripts/pinplan.py check`` '
              'reads the package database of the installed Trellis tools (or ``$TRELLIS_DB``) and fails '
              'on any broken rule below.\n\n')

    out.write('Placement\n---------\n\n')
    out.write('Each head takes nine adjacent pairs of its bank. From the lowest pair they carry the '
              'reference (A/B pair), data 0, data 1, the clock, data 2, data 3, the trigger (A/B pair), '
              'serial in and serial out (A/B pair). The four data pairs and the clock pair are '
              'adjacent with the clock in the middle, which keeps the lane skew low. Heads 0 and 2 '
              'start at the first pair of their bank and heads 1 and 3 one pair after the end of the '
              'first head. The PLL reference of the side is at the far end of the bank, and its '
              'complement pin (W3 or W24) is left free.\n\n')
    out.write('SDRAM bytes 0 and 1 sit with their masks in one DQS group each of bank 7 (LDQ17 and '
              'LDQ41). Bank 7 has 32 pins, so byte 2 is split between the two groups, and byte 3 '
              'with its mask is placed in bank 0 next to the shared command and address bus. Device B '
              'fills bank 1 one byte at a time, each byte followed by its mask. Bank 0 is full apart '
              'from A3, the complement of the PLL UL input.\n\n')
    out.write('The flash uses the SPI configuration pins of bank 8: CSSPIN (AA2) for flash_cs_n, '
              'D0/MOSI (AE2) for flash_mosi and D1/MISO (AD2) for flash_miso. The flash clock is the '
              'dedicated configuration clock pin, reached through USRMCLK, so it is not a port. The LPF '
              'sets MASTER_SPI_PORT=DISABLE because USRMCLK does not work with the master SPI port '
              'enabled.\n\n')
    out.write('The board has no debug UART. Every status of the design can be read on the register bus '
              'over the control port, and a UART driven from those registers could not help while that '
              'port is down, so its two pins would only add logic. D7 (AA1) and D6 (AB1) are left '
              'unused.\n\n')
    out.write('Synthesis and place and route\n-----------------------------\n\n')
    out.write('The standard of the head pairs is written LVDS, the IO_TYPE name that nextpnr knows. '
              'nextpnr 0.11 aborts on LVDS25. nextpnr also cannot place a second port on the '
              'complement pin of a pair and rejects an unconstrained port, so you must delete the '
              '_n ports from the netlist after synthesis (``delete -port frame_grabber_top/head_*_n`` '
              'after ``synth_ecp5``). The pair buffer drives and receives the complement pin itself.\n\n')
    out.write('nextpnr accepts a differential output on a C pin without a message, although only the '
              'A/B pair has a true LVDS driver. That rule is enforced by this check alone.\n\n')
    out.write('Banks\n-----\n\n')
    body = [[bank, BANK_PLACE.get(bank, ''), f'{vccio.get(bank, "-")} V', used[bank], size[bank],
             size[bank] - used[bank], BANK_USE.get(bank, '')] for bank in sorted(size)]
    out.write(rst_table(['Bank', 'Place', 'VCCIO', 'Used', 'Pins', 'Free', 'Use'], body))

    out.write('\nRules\n-----\n\n')
    out.write('The check applies these rules, taken from the ECP5 and ECP5-5G sysIO Usage Guide (TN1262) '
              'and the package database:\n\n')
    rules = [
        f'Every pin exists in {PACKAGE}, its bank agrees with the database, and no pin is used twice.',
        'Every port of frame_grabber_top is present with its full width and its direction.',
        'A differential pair is located on its true pin (A or C). The complement row names the B or D pin '
        'of the same PIO site and no other signal uses it.',
        'A true LVDS output is placed on an A pin in bank 2, 3, 6 or 7.',
        'An LVDS input has DIFFRESISTOR=100 and is placed in bank 2, 3, 6 or 7, where on-chip '
        'termination exists.',
        'A bank has one VCCIO. LVDS and LVCMOS25 count as 2.5 V, LVCMOS33 as 3.3 V, and a bank '
        'with both levels fails.',
        'The PLL references sit on the dedicated PLL inputs (LLC_GPLL0T_IN, LRC_GPLL0T_IN, '
        'ULC_GPLL1T_IN, URC_GPLL1T_IN) and rgmii_rx_clock on PCLKT2_0.',
        'The flash chip select, MOSI and MISO use the CSSPIN, D0/MOSI and D1/MISO pins of bank 8.',
        'Each head sits in its bank (6 for heads 0 and 1, 3 for heads 2 and 3), and its four data '
        'pairs and clock pair are five adjacent pairs with the clock in the middle.',
        'The LPF locates and configures exactly the rows of the table.',
    ]
    out.write(''.join(f'* {rule}\n' for rule in rules))
    out.write('\nThe IDDR71B, DELAYF and ODDRX1F placements are not checked here. They are proven by '
              'placing and routing a test top with nextpnr on these constraints.\n')

    out.write('\nPins\n----\n\n')
    out.write('A differential pair is shown on one line with its true and complement pins. Only the '
              'true pin is located in the LPF.\n\n')
    by_name = {name_of(row): row for row in rows}
    body = []
    for row in located(rows):
        name, pins = name_of(row), row.pin
        if row.io_type in DIFFERENTIAL:
            complement = by_name.get(name_of(row._replace(port=row.port[:-2] + '_n')))
            name = f'{name} / _n'
            pins = f'{row.pin} / {complement.pin if complement else "?"}'
        body.append([name, pins, row.bank, f'{STANDARD_VCCIO.get(row.io_type, "?")} V', row.io_type,
                     termination(row), row.notes])
    out.write(rst_table(['Port', 'Pin', 'Bank', 'VCCIO', 'Standard', 'Termination', 'Notes'], body))
    return out.getvalue()


def check_lpf(text, rows):
    errors = []
    statements = []
    for number, line in enumerate(text.splitlines(), start=1):
        code = line.split('#', 1)[0].strip()
        if not code:
            continue
        if not code.endswith(';'):
            errors.append(f'LPF line {number}: statement must end in ";": {code}')
            continue
        statements.append((number, code[:-1].split()))

    locates, buffers, frequencies = {}, {}, {}
    for number, words in statements:
        unquote = [word.strip('"') for word in words]
        if words[:2] == ['LOCATE', 'COMP'] and len(words) == 5 and words[3] == 'SITE':
            locates[unquote[2]] = unquote[4]
        elif words[:2] == ['IOBUF', 'PORT'] and len(words) >= 4:
            buffers[unquote[2]] = dict(word.partition('=')[::2] for word in words[3:])
        elif words[:2] == ['FREQUENCY', 'PORT'] and len(words) == 5 and words[4] == 'MHz':
            frequencies[unquote[2]] = float(words[3])
        elif words[0] == 'SYSCONFIG':
            pass
        else:
            errors.append(f'LPF line {number}: unparsed statement: {" ".join(words)}')

    # Compare the LPF with the table
    expected = {name_of(row): row for row in located(rows)}
    for name, row in expected.items():
        if locates.get(name) != row.pin:
            errors.append(f'LPF: {name} located at {locates.get(name, "nowhere")}, table says {row.pin}')
        settings = dict(row.attributes, IO_TYPE=row.io_type)
        if buffers.get(name) != settings:
            errors.append(f'LPF: IOBUF of {name} is {buffers.get(name)}, table says {settings}')
    for name in sorted(set(locates) | set(buffers)):
        if name not in expected:
            errors.append(f'LPF: {name} is not a located row of the table')
    for name, settings in buffers.items():
        if settings.get('IO_TYPE') not in STANDARD_VCCIO:
            errors.append(f'LPF: {name} has unknown IO_TYPE {settings.get("IO_TYPE")}')
    for port, frequency in CLOCK_PORTS:
        if frequencies.get(port) != frequency:
            errors.append(f'LPF: FREQUENCY of {port} is {frequencies.get(port)}, expected {frequency} MHz')
    return errors


def generate(arguments):
    sites = load_package()
    rows, errors = read_table(arguments.table)
    if errors:
        raise PlanError('\n'.join(errors))
    Path(arguments.lpf).write_text(lpf_text(rows))
    print(f'wrote {arguments.lpf}')
    Path(arguments.rst).write_text(rst_text(rows, sites))
    print(f'wrote {arguments.rst}')
    return 0


def check(arguments):
    sites = load_package()
    print(f'package database: {len(sites)} pins in {PACKAGE}')
    rows, errors = read_table(arguments.table)
    print(f'table {arguments.table}: {len(rows)} rows')
    errors += check_table(rows, sites)
    if arguments.lpf:
        text = Path(arguments.lpf).read_text()
        print(f'LPF {arguments.lpf}: checking against the table')
        errors += check_lpf(text, rows)
    if arguments.rst:
        if Path(arguments.rst).read_text() != rst_text(rows, sites):
            errors.append(f'{arguments.rst} is out of date, run scripts/pinplan.py generate')
    for error in errors:
        print(f'FAIL {error}')
    if errors:
        print(f'pin check failed with {len(errors)} errors')
        return 1
    print('pin check passed')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Generate and check the frame grabber pin plan.')
    commands = parser.add_subparsers(dest='command', required=True)
    make = commands.add_parser('generate', help='write the LPF and the pin plan page from the table')
    make.add_argument('--table', default=str(TABLE_PATH))
    make.add_argument('--lpf', default=str(LPF_PATH))
    make.add_argument('--rst', default=str(RST_PATH))
    verify = commands.add_parser('check', help='check the table and the LPF against the package database')
    verify.add_argument('--table', default=str(TABLE_PATH))
    verify.add_argument('--lpf', default=str(LPF_PATH), help='empty to skip')
    verify.add_argument('--rst', default=str(RST_PATH), help='empty to skip')
    arguments = parser.parse_args()
    try:
        return generate(arguments) if arguments.command == 'generate' else check(arguments)
    except (PlanError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f'FAIL {error}')
        print('pin check could not run')
        return 2


if __name__ == '__main__':
    sys.exit(main())
