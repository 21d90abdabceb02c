#!/usr/bin/env python3
"""The figures of several runs of make check-crosstalk side by side, as a reStructuredText table.

Each argument is NAME=REPORT, REPORT being the check's report.txt. The figures are the flat ones
under the class bound at the slow corner (setup and hold also at the fast corner), the two levels'
setup alone, and the glitch screen's count and worst net. A figure that a report does not give
stops the script with FAIL, so the table never holds a gap that reads as a pass.
"""

import re
import sys

SETUP = re.compile(r'\s+(slow|fast)\s+(func|shift)\s+(setup|hold)\s+(clk_dsp|clk_bf|scan_clk)\s+(-?[\d.]+)\s+\S+\s+(-?[\d.]+)')
TREE = re.compile(r'\s+slow\s+(?:func|shift)\s+(clk_dsp|clk_bf|scan_clk)\s+(insertion, partition|insertion, top|skew, bounded)\s+\d+\s+([\d.]+)')
STAY = re.compile(r'FAIL vdp_\w+: (\d+) of \d+ \w+ nets over the screen stay over the 20% glitch threshold')
WORST = re.compile(r'\s+worst (clock_trunk|clock_leaf|reset_trunk|reset_leaf)\s+([\d.]+)% of the supply')
NOMINAL = re.compile(r'\s+slow\s+shift\s+scan_clk\s+(insertion, partition|insertion, top|skew, mid arrivals)\s+\d+\s+([\d.]+)')

ROWS = [
    ('setup, clk_dsp, flat', ('flat', 'slow', 'func', 'setup', 'clk_dsp')),
    ('setup, clk_dsp, top alone', ('top', 'slow', 'func', 'setup', 'clk_dsp')),
    ('setup, clk_dsp, partition alone', ('partition', 'slow', 'func', 'setup', 'clk_dsp')),
    ('setup, clk_bf', ('flat', 'slow', 'func', 'setup', 'clk_bf')),
    ('hold, slow', ('hold', 'slow')),
    ('hold, fast', ('hold', 'fast')),
    ('hold, clk_bf, fast', ('flat', 'fast', 'func', 'hold', 'clk_bf')),
    ('clk_dsp skew', ('tree', 'clk_dsp', 'skew, bounded')),
    ('clk_bf skew', ('tree', 'clk_bf', 'skew, bounded')),
    ('scan_clk skew', ('tree', 'scan_clk', 'skew, bounded')),
    ('scan_clk insertion, partition', ('tree', 'scan_clk', 'insertion, partition')),
    ('scan_clk insertion, top', ('tree', 'scan_clk', 'insertion, top')),
    ('clk_dsp insertion, top', ('tree', 'clk_dsp', 'insertion, top')),
    ('glitch: nets over 20%', ('glitch', 'count')),
    ('glitch: worst net, %', ('glitch', 'worst')),
    ('nominal scan_clk, partition', ('nominal', 'insertion, partition')),
    ('nominal scan_clk, top', ('nominal', 'insertion, top')),
    ('nominal scan_clk skew', ('nominal', 'skew, mid arrivals')),
]


def fail(message):
    print(f'crosstalk_table: FAIL {message}')
    sys.exit(1)


def read(path):
    figures = {}
    scope = None
    section = None
    stay = 0
    worst = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    for line in lines:
        if line.startswith('Class bound'):
            scope = 'partition' if 'vdp_partition alone' in line else 'top' if 'vdp_top alone' in line else 'flat'
            section = 'class'
            continue
        if line.startswith('Nominal wires') or line.startswith('Every net') or line.startswith('Coupling factors'):
            section = 'nominal' if line.startswith('Nominal wires') else None
            continue
        if line.startswith('Glitch on quiet'):
            section = 'glitch'
            continue
        if section == 'class':
            match = SETUP.match(line)
            if match:
                corner, mode, check, clock, _, slack = match.groups()
                figures.setdefault((scope, corner, mode, check, clock), float(slack))
                if scope == 'flat' and check == 'hold':
                    key = ('hold', corner)
                    figures[key] = min(figures.get(key, float(slack)), float(slack))
                continue
            match = TREE.match(line)
            if match and scope == 'flat':
                figures.setdefault(('tree', match.group(1), match.group(2)), float(match.group(3)))
        elif section == 'nominal':
            match = NOMINAL.match(line)
            if match:
                figures.setdefault(('nominal', match.group(1)), float(match.group(2)))
        elif section == 'glitch':
            match = STAY.match(line)
            if match:
                stay += int(match.group(1))
            match = WORST.match(line)
            if match:
                worst.append(float(match.group(2)))
    if len(worst) != 8:
        fail(f'{path}: {len(worst)} worst-net lines of the glitch screen, not 8 (4 classes at 2 levels)')
    figures[('glitch', 'count')] = stay
    figures[('glitch', 'worst')] = max(worst)
    return figures


def main():
    if len(sys.argv) < 2:
        fail('usage: crosstalk_table.py NAME=REPORT ...')
    runs = []
    for argument in sys.argv[1:]:
        name, equals, path = argument.partition('=')
        if not equals or not name or not path:
            fail(f'not NAME=REPORT: {argument}')
        runs.append((name, read(path)))
    for title, key in ROWS:
        for name, figures in runs:
            if key not in figures:
                fail(f'{name}: no figure for {title}')
    print('.. list-table::')
    print('   :header-rows: 1')
    print('')
    print('   * - Figure')
    for name, _ in runs:
        print(f'     - {name}')
    for title, key in ROWS:
        print(f'   * - {title}')
        for name, figures in runs:
            value = figures[key]
            if isinstance(value, int):
                text = f'{value:d}'
            elif key[0] == 'glitch':
                text = f'{value:.1f}'
            else:
                text = f'{value:.3f}'
            print(f'     - {text}'.replace('- -', '- \\-'))


if __name__ == '__main__':
    main()
