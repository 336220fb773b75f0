#!/usr/bin/env python3
# Pin plan check tests

import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'scripts' / 'pinplan.py'
TABLE = ROOT / 'constraints' / 'pinplan.csv'
WORK = ROOT / 'build' / 'pins' / 'test'


def run(*arguments, environment=None):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                            env=environment)
    return result.returncode, result.stdout + result.stderr


def read_rows():
    with open(TABLE, newline='') as handle:
        return list(csv.DictReader(handle))


def write_rows(path, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def find(rows, port, bit=''):
    for row in rows:
        if row['port'] == port and row['bit'] == str(bit):
            return row
    raise KeyError(f'{port}[{bit}] not in the table')


# Table faults
def wrong_bank(rows):
    find(rows, 'sdram_dq', 0)['bank'] = '0'


def lvds_output_on_c_pin(rows):
    find(rows, 'head_trigger_p', 0)['pin'] = 'P6'
    find(rows, 'head_trigger_n', 0)['pin'] = 'N4'


def voltage_mix(rows):
    find(rows, 'phy_mdc')['io_type'] = 'LVCMOS25'


def duplicate_pin(rows):
    find(rows, 'flash_miso')['pin'] = find(rows, 'flash_mosi')['pin']


def wrong_complement(rows):
    find(rows, 'head_data_n', 0)['pin'] = 'T2'


def reference_off_pll_pin(rows):
    find(rows, 'reference_right')['pin'] = 'W24'


def missing_bit(rows):
    rows.remove(find(rows, 'sdram_address', 11))


def clock_not_in_middle(rows):
    for suffix in ('_p', '_n'):
        data, clock = find(rows, 'head_data' + suffix, 0), find(rows, 'head_clock' + suffix, 0)
        data['pin'], clock['pin'] = clock['pin'], data['pin']


def lvds_input_without_termination(rows):
    find(rows, 'head_serial_in_p', 2)['attributes'] = ''


# LPF faults
def lpf_moved_pin(text):
    return re.sub(r'LOCATE COMP "sdram_cke" SITE "\w+";', 'LOCATE COMP "sdram_cke" SITE "B23";', text)


def lpf_unknown_standard(text):
    return text.replace('IOBUF PORT "head_data_p[0]" IO_TYPE=LVDS ', 'IOBUF PORT "head_data_p[0]" IO_TYPE=LVDS25 ')


def lpf_missing_frequency(text):
    return text.replace('FREQUENCY PORT "rgmii_rx_clock" 125.0 MHz;\n', '')


TABLE_CASES = [
    ('wrong bank', wrong_bank, 'is in bank 7, table says bank 0'),
    ('LVDS output on a C pin', lvds_output_on_c_pin, 'true LVDS output needs an A pin'),
    ('2.5 V and 3.3 V in one bank', voltage_mix, 'bank 2 mixes VCCIO levels'),
    ('duplicate pin', duplicate_pin, 'used more than once'),
    ('complement on a foreign pin', wrong_complement, 'is not the complement'),
    ('PLL reference off its input', reference_off_pll_pin, 'must be on the LRC_GPLL0T_IN pin'),
    ('missing port bit', missing_bit, 'port sdram_address: expected bits 0 to 11'),
    ('clock pair out of the middle', clock_not_in_middle, 'clock in the middle'),
    ('LVDS input without termination', lvds_input_without_termination, 'needs DIFFRESISTOR=100'),
]
LPF_CASES = [
    ('LPF pin edited by hand', lpf_moved_pin, 'sdram_cke located at B23'),
    ('LPF standard LVDS25', lpf_unknown_standard, 'unknown IO_TYPE LVDS25'),
    ('LPF without the RXC frequency', lpf_missing_frequency, 'FREQUENCY of rgmii_rx_clock'),
]


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def report(name, good, detail=''):
        nonlocal passed, failed
        passed += good
        failed += not good
        print(f'{"PASS" if good else "FAIL"} {name}' + (f' ({detail})' if detail and not good else ''))

    # Check the committed files
    print('checking the committed pin plan')
    code, output = run('check')
    report('committed table, LPF and page', code == 0, output.strip().splitlines()[-1] if output else 'no output')

    # Check every broken table
    for name, fault, message in TABLE_CASES:
        print(f'checking broken copy: {name}')
        rows = read_rows()
        fault(rows)
        base = WORK / name.replace(' ', '_').replace('.', '')
        table, lpf, rst = (base.with_suffix(suffix) for suffix in ('.csv', '.lpf', '.rst'))
        write_rows(table, rows)
        run('generate', '--table', str(table), '--lpf', str(lpf), '--rst', str(rst))
        code, output = run('check', '--table', str(table), '--lpf', str(lpf), '--rst', str(rst))
        report(name, code == 1 and message in output, f'exit {code}, expected "{message}"')

    # Check every broken LPF
    for name, fault, message in LPF_CASES:
        print(f'checking broken copy: {name}')
        base = WORK / name.replace(' ', '_')
        lpf = base.with_suffix('.lpf')
        original = (ROOT / 'constraints' / 'frame_grabber.lpf').read_text()
        broken = fault(original)
        if broken == original:
            report(name, False, 'fault did not change the LPF')
            continue
        lpf.write_text(broken)
        code, output = run('check', '--lpf', str(lpf))
        report(name, code == 1 and message in output, f'exit {code}, expected "{message}"')

    # Check that a missing database fails
    print('checking without the package database')
    environment = dict(os.environ, TRELLIS_DB=str(WORK / 'no_database'))
    code, output = run('check', environment=environment)
    report('missing package database', code == 2 and 'could not run' in output, f'exit {code}')

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
