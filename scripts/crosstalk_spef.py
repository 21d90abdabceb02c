#!/usr/bin/env python3
# Coupling bound on extracted parasitics

import argparse
import json
import math
import re
import sys


class SpefError(Exception):
    pass


HEADER_KEYS = {
    '*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
    '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT',
}
CAP_UNITS = {'PF': 1e-12, 'FF': 1e-15}
FLOAT = re.compile(r'^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')


class Net:
    __slots__ = ('token', 'line', 'conn', 'ground', 'couplings', 'res')

    def __init__(self, token, line):
        self.token = token
        self.line = line
        self.conn = []
        self.ground = []
        self.couplings = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.name_map = {}
        self.ports = []
        self.nets = []
        self.by_token = {}
        self.pin_owner = {}
        self.cap_unit = None
        self._read()

    def _fail(self, number, text, reason):
        raise SpefError(f'{self.path}:{number}: {reason}: {text.strip()[:120]}')

    def _value(self, number, text, field):
        if not FLOAT.match(field):
            self._fail(number, text, 'not a plain number')
        return float(field)

    def _read(self):
        section = 'header'
        net = None
        with open(self.path) as stream:
            for number, text in enumerate(stream, 1):
                fields = text.split()
                if not fields:
                    continue
                key = fields[0]
                if key.startswith('//'):
                    continue
                if section == 'header':
                    if key in HEADER_KEYS:
                        self.header.append(text.rstrip('\n'))
                        if key == '*C_UNIT':
                            if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                                self._fail(number, text, 'unknown capacitance unit')
                            self.cap_unit = self._value(number, text, fields[1]) * CAP_UNITS[fields[2].upper()]
                        continue
                    if key == '*NAME_MAP':
                        section = 'name_map'
                        continue
                    if key == '*PORTS':
                        section = 'ports'
                        continue
                    if key == '*D_NET':
                        section = 'nets'
                    else:
                        self._fail(number, text, 'unknown header line')
                if section == 'name_map':
                    if key == '*PORTS':
                        section = 'ports'
                        continue
                    if key == '*D_NET':
                        section = 'nets'
                    elif len(fields) == 2 and key.startswith('*'):
                        self.name_map[key] = fields[1]
                        continue
                    else:
                        self._fail(number, text, 'unknown name map line')
                if section == 'ports':
                    if key == '*D_NET':
                        section = 'nets'
                    elif len(fields) >= 2 and fields[1] in ('I', 'O', 'B'):
                        self.ports.append(text.rstrip('\n'))
                        continue
                    else:
                        self._fail(number, text, 'unknown port line')
                if section == 'nets':
                    if key == '*D_NET':
                        if net is not None:
                            self._fail(number, text, 'net not closed by *END')
                        if len(fields) != 3:
                            self._fail(number, text, 'bad *D_NET line')
                        self._value(number, text, fields[2])
                        net = Net(fields[1], number)
                        if net.token in self.by_token:
                            self._fail(number, text, 'net listed twice')
                        self.by_token[net.token] = net
                        self.nets.append(net)
                        part = None
                    elif net is None:
                        self._fail(number, text, 'line outside a net')
                    elif key in ('*CONN', '*CAP', '*RES'):
                        part = key
                    elif key == '*END':
                        net = None
                    elif part == '*CONN' and key in ('*P', '*I'):
                        if len(fields) < 3 or fields[2] not in ('I', 'O', 'B'):
                            self._fail(number, text, 'bad connection line')
                        net.conn.append(text.rstrip('\n'))
                        if fields[1] in self.pin_owner:
                            self._fail(number, text, 'pin on two nets')
                        self.pin_owner[fields[1]] = net.token
                    elif part == '*CAP' and len(fields) == 3:
                        net.ground.append((fields[1], self._value(number, text, fields[2])))
                    elif part == '*CAP' and len(fields) == 4:
                        net.couplings.append((fields[1], fields[2], self._value(number, text, fields[3])))
                    elif part == '*RES' and len(fields) == 4:
                        self._value(number, text, fields[3])
                        net.res.append(text.rstrip('\n'))
                    else:
                        self._fail(number, text, 'unknown line in a net')
        if net is not None:
            raise SpefError(f'{self.path}: last net not closed by *END')
        if self.cap_unit is None:
            raise SpefError(f'{self.path}: no *C_UNIT')
        if not self.nets:
            raise SpefError(f'{self.path}: no nets')

    def name(self, token):
        return self.name_map.get(token, token).replace('\\', '')

    def owner(self, node):
        if node in self.pin_owner:
            return self.pin_owner[node]
        token, _, _ = node.rpartition(':')
        if token in self.by_token:
            return token
        raise SpefError(f'{self.path}: node {node} belongs to no net')


def couplings_once(spef):
    # Count a coupling listed under both of its nets once, and check that both listings agree
    listings = {}
    for net in spef.nets:
        for node_a, node_b, cap in net.couplings:
            key = (node_a, node_b) if node_a <= node_b else (node_b, node_a)
            entry = listings.setdefault(key, {})
            entry[net.token] = entry.get(net.token, 0.0) + cap
    couplings = []
    mismatches = []
    for (node_a, node_b), entry in listings.items():
        owner_a = spef.owner(node_a)
        owner_b = spef.owner(node_b)
        for token in entry:
            if token not in (owner_a, owner_b):
                raise SpefError(f'{spef.path}: coupling {node_a} {node_b} listed under a third net {spef.name(token)}')
        values = list(entry.values())
        if len(values) == 2 and not math.isclose(values[0], values[1], rel_tol=1e-4, abs_tol=1e-9):
            mismatches.append((node_a, node_b, values))
        couplings.append((node_a, owner_a, node_b, owner_b, max(values)))
    if mismatches:
        node_a, node_b, values = mismatches[0]
        raise SpefError(f'{spef.path}: {len(mismatches)} couplings differ between their two listings, '
                        f'first {node_a} {node_b} {values}')
    return couplings


def write_bound(spef, couplings, factor_of, path):
    # Replace each coupling by a grounded capacitance at each end, its net's factor times its value
    extra = {}
    for node_a, owner_a, node_b, owner_b, cap in couplings:
        if owner_a == owner_b:
            factor_a = factor_b = 1.0
        else:
            factor_a = factor_of(owner_a)
            factor_b = factor_of(owner_b)
        if factor_a:
            extra.setdefault(owner_a, {})
            extra[owner_a][node_a] = extra[owner_a].get(node_a, 0.0) + factor_a * cap
        if factor_b:
            extra.setdefault(owner_b, {})
            extra[owner_b][node_b] = extra[owner_b].get(node_b, 0.0) + factor_b * cap
    with open(path, 'w') as stream:
        stream.write('\n'.join(spef.header) + '\n\n')
        if spef.name_map:
            stream.write('*NAME_MAP\n')
            stream.write(''.join(f'{token} {name}\n' for token, name in spef.name_map.items()))
            stream.write('\n')
        if spef.ports:
            stream.write('*PORTS\n' + '\n'.join(spef.ports) + '\n\n')
        for net in spef.nets:
            ground = {}
            for node, cap in net.ground:
                ground[node] = ground.get(node, 0.0) + cap
            for node, cap in extra.get(net.token, {}).items():
                ground[node] = ground.get(node, 0.0) + cap
            total = sum(ground.values())
            lines = [f'*D_NET {net.token} {total:.6g}', '*CONN', *net.conn, '*CAP']
            lines += [f'{index} {node} {cap:.6g}' for index, (node, cap) in enumerate(ground.items(), 1)]
            if net.res:
                lines += ['*RES', *net.res]
            lines.append('*END')
            stream.write('\n'.join(lines) + '\n\n')


def pin_name(spef, token):
    instance, colon, pin = token.rpartition(':')
    if not colon:
        return spef.name(token)
    return f'{spef.name(instance)}/{pin}'


def coupling_summary(spef, couplings, classes):
    # Coupling, grounded wire capacitance, pins and aggressors of every class net, in fF
    scale = spef.cap_unit / 1e-15
    wanted = {}
    summary = {}
    for net in spef.nets:
        name = spef.name(net.token)
        if name not in classes:
            continue
        wanted[net.token] = name
        pins = []
        for line in net.conn:
            fields = line.split()
            cell = fields[fields.index('*D') + 1] if '*D' in fields else ''
            pins.append([pin_name(spef, fields[1]), fields[2], cell])
        summary[name] = {'class': classes[name], 'cg_wire_ff': sum(cap for _, cap in net.ground) * scale,
                         'cc_ff': 0.0, 'aggressors': {}, 'pins': pins}
    for node_a, owner_a, node_b, owner_b, cap in couplings:
        if owner_a == owner_b:
            continue
        for victim, aggressor in ((owner_a, owner_b), (owner_b, owner_a)):
            if victim in wanted:
                entry = summary[wanted[victim]]
                entry['cc_ff'] += cap * scale
                other = spef.name(aggressor)
                entry['aggressors'][other] = entry['aggressors'].get(other, 0.0) + cap * scale
    return summary


def read_classes(path):
    classes = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            if not text.strip():
                continue
            fields = text.rstrip('\n').split('\t')
            if len(fields) != 2 or not fields[1]:
                raise SpefError(f'{path}:{number}: not CLASS<TAB>NET: {text.strip()}')
            classes[fields[1]] = fields[0]
    return classes


def main():
    parser = argparse.ArgumentParser(description='Write late and early SPEF files with coupling counted as ground '
                                                 'capacitance at a factor.')
    parser.add_argument('--spef', required=True)
    parser.add_argument('--classes', required=True, help='file of CLASS<TAB>NET lines')
    parser.add_argument('--bound', action='append', default=[], metavar='NAME=CLASSES|all',
                        help='bound to write: NAME and the comma-separated classes whose nets it bounds, or all')
    parser.add_argument('--out', required=True, help='prefix of the written files: PREFIX_NAME_max.spef and _min.spef')
    parser.add_argument('--late-factor', type=float, default=2.0)
    parser.add_argument('--early-factor', type=float, default=0.0)
    parser.add_argument('--summary', help='JSON file of the class nets\' coupling and aggressors')
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.classes)
        print(f'crosstalk_spef: reading {arguments.spef}', flush=True)
        spef = Spef(arguments.spef)
        couplings = couplings_once(spef)
        scale = spef.cap_unit / 1e-15
        total_cc = sum(cap for *_, cap in couplings) * scale
        total_ground = sum(cap for net in spef.nets for _, cap in net.ground) * scale
        print(f'crosstalk_spef: {len(spef.nets)} nets, {len(couplings)} couplings of {total_cc:.1f} fF, '
              f'grounded {total_ground:.1f} fF', flush=True)
        if not couplings:
            raise SpefError(f'{arguments.spef}: no coupling capacitance')
        names = {net.token: spef.name(net.token) for net in spef.nets}
        missing = sorted(set(classes) - set(names.values()))
        if missing:
            raise SpefError(f'{len(missing)} class nets are not in {arguments.spef}, first {missing[0]}')
        for bound in arguments.bound:
            name, _, which = bound.partition('=')
            if which == 'all':
                bounded = None
            else:
                wanted = set(which.split(','))
                bounded = {token for token, net_name in names.items() if classes.get(net_name) in wanted}
                if not bounded:
                    raise SpefError(f'bound {name}: no nets of {which}')
            for side, factor in (('max', arguments.late_factor), ('min', arguments.early_factor)):
                def factor_of(token, bounded=bounded, factor=factor):
                    return factor if bounded is None or token in bounded else 1.0
                path = f'{arguments.out}_{name}_{side}.spef'
                write_bound(spef, couplings, factor_of, path)
                print(f'crosstalk_spef: wrote {path} ({name}, factor {factor:g} on '
                      f'{"every net" if bounded is None else f"{len(bounded)} nets"})', flush=True)
        if arguments.summary:
            summary = coupling_summary(spef, couplings, classes)
            with open(arguments.summary, 'w') as stream:
                json.dump({'spef': arguments.spef, 'nets': len(spef.nets), 'couplings': len(couplings),
                           'coupling_ff': total_cc, 'ground_ff': total_ground, 'class_nets': summary}, stream)
            print(f'crosstalk_spef: wrote {arguments.summary}', flush=True)
    except (SpefError, OSError) as error:
        print(f'crosstalk_spef: FAIL {error}', flush=True)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
