#!/usr/bin/env python3
# Coupling bound on hand-written parasitics

import json
import os
import subprocess
import sys
import tempfile

HEADER = '''*SPEF "ieee 1481-1999"
*DESIGN "bound_case"
*DATE ""
*VENDOR ""
*PROGRAM "hand"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 victim
*2 both_listed
*3 one_listed
*4 u_driver
*5 u_load
*6 bus\\[0\\]

*PORTS
in I
'''

# The victim couples 2 fF to both_listed, listed under both nets, and 3 fF to one_listed, listed under
# the victim only; bus[0] couples 1 fF to one_listed, listed under bus[0] only.
NETS = '''
*D_NET *1 10
*CONN
*I *4:X O *D sg13g2_buf_1
*I *5:A I *D sg13g2_buf_1
*CAP
1 *1:1 1
2 *5:A 4
3 *1:1 *2:1 2
4 *5:A *3:1 3
*RES
1 *4:X *1:1 10
2 *1:1 *5:A 10
*END

*D_NET *2 7
*CONN
*P in I
*CAP
1 *2:1 5
2 *2:1 *1:1 2
*RES
1 in *2:1 10
*END

*D_NET *3 11
*CONN
*I *5:X O *D sg13g2_buf_1
*CAP
1 *3:1 7
*RES
1 *5:X *3:1 10
*END

*D_NET *6 4
*CONN
*I *4:A I *D sg13g2_buf_1
*CAP
1 *6:1 3
2 *6:1 *3:1 1
*RES
1 *6:1 *4:A 10
*END
'''

# Slowest and fastest slew of each net, ns; bus[0] never switches
SLEWS = '''net\tslowest\tfastest\tquiet
victim\t0.2\t0.1\t0
both_listed\t0.1\t0.05\t0
one_listed\t0.9\t0.8\t0
bus[0]\t-\t-\t1
'''

# Grounded capacitance of each net, fF, in the late and early files of the class bound (victim
# bounded) and of the bound on every net. Against both_listed the victim takes the limits, 3 and -1,
# and its node *1:1 is held at zero early with 1 fF uncounted; against one_listed it takes 1.5 and
# 0.5. Without a slew of one_listed the victim takes the limits against it too.
EXPECTED = {
    'class': {'max': {'*1': 15.5, '*2': 7, '*3': 11, '*6': 4}, 'min': {'*1': 5.5, '*2': 7, '*3': 11, '*6': 4}},
    'all': {'max': {'*1': 15.5, '*2': 11, '*3': 17, '*6': 4}, 'min': {'*1': 5.5, '*2': 3, '*3': 5, '*6': 4}},
    'unknown': {'max': {'*1': 20}, 'min': {'*1': 1}},
}
EXPECTED_STATISTICS = {'coupling_ff': 5, 'above_two_ff': 2, 'largest_late': 3, 'smallest_early': -1,
                       'uncounted_ff': 1}


def totals(path):
    result = {}
    with open(path) as stream:
        for text in stream:
            fields = text.split()
            if fields and fields[0] == '*D_NET':
                result[fields[1]] = float(fields[2])
    return result


def without_coupling(text):
    lines = []
    section = None
    for line in text.split('\n'):
        if line.startswith('*'):
            section = line.split()[0]
        elif section == '*CAP' and len(line.split()) == 4:
            continue
        lines.append(line)
    return '\n'.join(lines)


def transform(folder, text, classes, slews=SLEWS):
    spef = os.path.join(folder, 'case.spef')
    with open(spef, 'w') as stream:
        stream.write(text)
    with open(os.path.join(folder, 'classes.tsv'), 'w') as stream:
        stream.write(classes)
    with open(os.path.join(folder, 'slews.tsv'), 'w') as stream:
        stream.write(slews)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'crosstalk_spef.py'),
               '--spef', spef, '--classes', os.path.join(folder, 'classes.tsv'), '--out', os.path.join(folder, 'case'),
               '--corner', f'slow={os.path.join(folder, "slews.tsv")}', '--bound', 'class=clock_leaf',
               '--bound', 'all=all', '--statistics', os.path.join(folder, 'statistics.json')]
    return subprocess.run(command, capture_output=True, text=True)


def compare(folder, bound, expected):
    failures = 0
    for side, values in expected.items():
        found = totals(os.path.join(folder, f'case_{bound}_slow_{side}.spef'))
        for token, value in values.items():
            ok = abs(found.get(token, -1) - value) < 1e-6
            print(f'crosstalk_spef_test: {bound} {side} {token} {found.get(token)} fF, '
                  f'expected {value} {"ok" if ok else "FAIL"}')
            failures += not ok
    return failures


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        # Count each coupling once, at the factor of each end's net from the two slews
        result = transform(folder, HEADER + NETS, 'clock_leaf\tvictim\n')
        print(result.stdout, end='')
        if result.returncode != 0:
            print('crosstalk_spef_test: FAIL the good case did not transform')
            failures += 1
        else:
            failures += compare(folder, 'class', EXPECTED['class'])
            failures += compare(folder, 'all', EXPECTED['all'])
            with open(os.path.join(folder, 'statistics.json')) as stream:
                figures = json.load(stream)['slow']['bounds']['class']['clock_leaf']
            for key, value in EXPECTED_STATISTICS.items():
                ok = abs(figures[key] - value) < 1e-6
                print(f'crosstalk_spef_test: class clock_leaf {key} {figures[key]}, expected {value} '
                      f'{"ok" if ok else "FAIL"}')
                failures += not ok

        # Take the limits against a net without slews
        result = transform(folder, HEADER + NETS, 'clock_leaf\tvictim\n',
                           '\n'.join(line for line in SLEWS.split('\n') if not line.startswith('one_listed')))
        if result.returncode != 0:
            print('crosstalk_spef_test: FAIL the case without a slew did not transform')
            failures += 1
        else:
            failures += compare(folder, 'class', EXPECTED['unknown'])

        # Fail on a line that is not understood, on a bound net missing from the file and on no coupling
        bad_cases = {
            'unknown line': (HEADER + NETS.replace('*RES\n1 *5:X', '*INDUC\n1 *5:X *3:1 2\n*RES\n1 *5:X'),
                             'clock_leaf\tvictim\n'),
            'triplet value': (HEADER + NETS.replace('1 *3:1 7', '1 *3:1 6:7:8'), 'clock_leaf\tvictim\n'),
            'listings differ': (HEADER + NETS.replace('2 *2:1 *1:1 2', '2 *2:1 *1:1 2.5'), 'clock_leaf\tvictim\n'),
            'class net missing': (HEADER + NETS, 'clock_leaf\tno_such_net\n'),
            'no coupling': (HEADER + without_coupling(NETS), 'clock_leaf\tvictim\n'),
            'slew line': (HEADER + NETS, 'clock_leaf\tvictim\n', SLEWS.replace('0.9\t0.8\t0', '0.9\t0.8')),
            'switching net without a slew': (HEADER + NETS, 'clock_leaf\tvictim\n',
                                             SLEWS.replace('0.9\t0.8\t0', '-\t-\t0')),
        }
        for name, (text, classes, *slews) in bad_cases.items():
            result = transform(folder, text, classes, *slews)
            failed = result.returncode != 0 and 'crosstalk_spef: FAIL' in result.stdout
            reason = [line for line in result.stdout.splitlines() if 'FAIL' in line]
            print(f'crosstalk_spef_test: {name}: {"refused" if failed else "ACCEPTED, FAIL"} '
                  f'{reason[0] if reason else ""}')
            failures += not failed
    print(f'crosstalk_spef_test: {"PASS" if failures == 0 else f"FAIL ({failures})"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
