#!/usr/bin/env python3
# Coupling bound on extracted parasitics

import argparse
import json
import math
import pickle
import re
import sys

import numpy

HEADER_KEYS = {
    '*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
    '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT',
}
CAP_UNITS = {'PF': 1e-12, 'FF': 1e-15}
RES_UNITS = {'OHM': 1.0, 'KOHM': 1e3}
FLOAT = re.compile(r'^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')
# The victim's own edge bounds how far an aggressor moves it, up to twice the coupling charge
FACTOR_LIMIT = 2.0
OTHER = 'other'


class SpefError(Exception):
    pass


class Net:
    __slots__ = ('token', 'conn', 'ground', 'couplings', 'res', 'resistance')

    def __init__(self, token):
        self.token = token
        self.conn = []
        self.ground = []
        self.couplings = []
        self.res = []
        self.resistance = 0.0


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
        self.res_unit = 1.0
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
        part = None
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
                        elif key == '*R_UNIT':
                            if len(fields) != 3 or fields[2].upper() not in RES_UNITS:
                                self._fail(number, text, 'unknown resistance unit')
                            self.res_unit = self._value(number, text, fields[1]) * RES_UNITS[fields[2].upper()]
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
                if key == '*D_NET':
                    if net is not None:
                        self._fail(number, text, 'net not closed by *END')
                    if len(fields) != 3:
                        self._fail(number, text, 'bad *D_NET line')
                    self._value(number, text, fields[2])
                    net = Net(fields[1])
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
                    net.resistance += self._value(number, text, fields[3])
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


def pin_name(spef, token):
    instance, colon, pin = token.rpartition(':')
    if not colon:
        return spef.name(token)
    return f'{spef.name(instance)}/{pin}'


class Layout:
    # The parasitics as arrays: nodes with their grounded capacitance, and couplings between nodes

    def __init__(self, spef, couplings, classes):
        self.path = spef.path
        self.cap_unit = spef.cap_unit
        self.head = '\n'.join(spef.header) + '\n\n'
        if spef.name_map:
            self.head += '*NAME_MAP\n' + ''.join(f'{token} {name}\n' for token, name in spef.name_map.items()) + '\n'
        if spef.ports:
            self.head += '*PORTS\n' + '\n'.join(spef.ports) + '\n\n'
        self.tokens = [net.token for net in spef.nets]
        self.names = [spef.name(net.token) for net in spef.nets]
        index = {token: number for number, token in enumerate(self.tokens)}
        self.classes = [classes.get(name, OTHER) for name in self.names]
        self.resistance_ohm = numpy.array([net.resistance * spef.res_unit for net in spef.nets])
        self.conn = ['\n'.join(['*CONN', *net.conn]) for net in spef.nets]
        self.res = ['\n'.join(['*RES', *net.res]) if net.res else '' for net in spef.nets]

        # Number every node, each net's grounded nodes first
        node_index = {}
        node_names = []
        node_owner = []
        ground = []
        self.net_nodes = []
        for number, net in enumerate(spef.nets):
            nodes = []
            for node, cap in net.ground:
                if node not in node_index:
                    node_index[node] = len(node_names)
                    node_names.append(node)
                    node_owner.append(number)
                    ground.append(0.0)
                    nodes.append(node_index[node])
                ground[node_index[node]] += cap
            self.net_nodes.append(nodes)
        side_a = []
        side_b = []
        for node_a, owner_a, node_b, owner_b, _ in couplings:
            for node, owner, side in ((node_a, owner_a, side_a), (node_b, owner_b, side_b)):
                if node not in node_index:
                    node_index[node] = len(node_names)
                    node_names.append(node)
                    node_owner.append(index[owner])
                    ground.append(0.0)
                    self.net_nodes[index[owner]].append(node_index[node])
                side.append(node_index[node])
        self.node_names = node_names
        self.node_owner = numpy.array(node_owner, dtype=numpy.int64)
        self.ground = numpy.array(ground)
        self.node_a = numpy.array(side_a, dtype=numpy.int64)
        self.node_b = numpy.array(side_b, dtype=numpy.int64)
        self.cap = numpy.array([coupling[4] for coupling in couplings])
        self.owner_a = self.node_owner[self.node_a] if len(couplings) else numpy.zeros(0, dtype=numpy.int64)
        self.owner_b = self.node_owner[self.node_b] if len(couplings) else numpy.zeros(0, dtype=numpy.int64)

    def write(self, path, ground):
        with open(path, 'w') as stream:
            stream.write(self.head)
            for number, token in enumerate(self.tokens):
                nodes = self.net_nodes[number]
                values = ground[nodes]
                lines = [f'*D_NET {token} {values.sum():.6g}', self.conn[number], '*CAP']
                lines += [f'{position} {self.node_names[node]} {value:.6g}'
                          for position, (node, value) in enumerate(zip(nodes, values.tolist()), 1)]
                if self.res[number]:
                    lines.append(self.res[number])
                lines.append('*END')
                stream.write('\n'.join(lines) + '\n\n')


def read_slews(path, layout):
    # Slowest and fastest pin slew of each net at one corner, and whether it never switches
    count = len(layout.names)
    slowest = numpy.full(count, numpy.nan)
    fastest = numpy.full(count, numpy.nan)
    quiet = numpy.zeros(count, dtype=bool)
    known = numpy.zeros(count, dtype=bool)
    index = {name: number for number, name in enumerate(layout.names)}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['net', 'slowest', 'fastest', 'quiet']:
            raise SpefError(f'{path}: header is not net, slowest, fastest, quiet')
        for number, text in enumerate(stream, 2):
            fields = text.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[3] not in ('0', '1'):
                raise SpefError(f'{path}:{number}: not a slew line: {text.strip()[:120]}')
            net = index.get(fields[0])
            if net is None:
                continue
            known[net] = True
            quiet[net] = fields[3] == '1'
            if not quiet[net]:
                for array, field in ((slowest, fields[1]), (fastest, fields[2])):
                    if not FLOAT.match(field):
                        raise SpefError(f'{path}:{number}: a switching net without a slew: {text.strip()[:120]}')
                    array[net] = float(field)
    return {'slowest': slowest, 'fastest': fastest, 'quiet': quiet, 'known': known}


def side_ratio(slews, victim, aggressor):
    # Twice the victim's slowest slew over the aggressor's fastest, at most the limit
    # A net that the timing sessions did not see takes the limit on either side, and a quiet net
    # (a constant, or no slew at all) moves nothing and is moved by nothing.
    ratio = numpy.full(len(victim), FACTOR_LIMIT)
    both = slews['known'][victim] & slews['known'][aggressor] \
        & ~slews['quiet'][victim] & ~slews['quiet'][aggressor]
    with numpy.errstate(divide='ignore', invalid='ignore'):
        measured = 2.0 * slews['slowest'][victim[both]] / slews['fastest'][aggressor[both]]
    measured[numpy.isnan(measured)] = FACTOR_LIMIT
    ratio[both] = numpy.minimum(FACTOR_LIMIT, measured)
    ratio[slews['known'][victim] & slews['quiet'][victim]] = 0.0
    ratio[slews['known'][aggressor] & slews['quiet'][aggressor]] = 0.0
    ratio[victim == aggressor] = 0.0
    return ratio


def bound_files(layout, slews, bounded, statistics_classes):
    # Ground every coupling at its side's factor; hold a node that would fall below zero at zero
    scale = layout.cap_unit / 1e-15
    ratio_a = side_ratio(slews, layout.owner_a, layout.owner_b)
    ratio_b = side_ratio(slews, layout.owner_b, layout.owner_a)
    ratio_a[~bounded[layout.owner_a]] = 0.0
    ratio_b[~bounded[layout.owner_b]] = 0.0
    nodes = len(layout.node_names)
    grounds = {}
    for side, sign in (('max', 1.0), ('min', -1.0)):
        ground = layout.ground.copy()
        ground += numpy.bincount(layout.node_a, weights=(1.0 + sign * ratio_a) * layout.cap, minlength=nodes)
        ground += numpy.bincount(layout.node_b, weights=(1.0 + sign * ratio_b) * layout.cap, minlength=nodes)
        grounds[side] = ground

    # Count, by the victim's class, the coupling at each kind of factor
    classes = numpy.array(layout.classes)
    statistics = {}
    below = grounds['min'] < 0.0
    for name in statistics_classes:
        figures = {'coupling_ff': 0.0, 'above_two_ff': 0.0, 'quiet_aggressor_ff': 0.0, 'quiet_victim_ff': 0.0,
                   'unknown_ff': 0.0, 'largest_late': 1.0, 'smallest_early': 1.0, 'uncounted_ff': 0.0}
        for victim, aggressor, ratio in ((layout.owner_a, layout.owner_b, ratio_a),
                                         (layout.owner_b, layout.owner_a, ratio_b)):
            mask = bounded[victim] & (classes[victim] == name) & (victim != aggressor)
            cap = layout.cap[mask] * scale
            kept = ratio[mask]
            figures['coupling_ff'] += float(cap.sum())
            figures['above_two_ff'] += float(cap[kept > 1.0].sum())
            quiet_aggressor = slews['known'][aggressor[mask]] & slews['quiet'][aggressor[mask]]
            quiet_victim = slews['known'][victim[mask]] & slews['quiet'][victim[mask]]
            unknown = ~slews['known'][aggressor[mask]] | ~slews['known'][victim[mask]]
            figures['quiet_aggressor_ff'] += float(cap[quiet_aggressor & ~quiet_victim].sum())
            figures['quiet_victim_ff'] += float(cap[quiet_victim].sum())
            figures['unknown_ff'] += float(cap[unknown & ~quiet_aggressor & ~quiet_victim].sum())
            if len(kept):
                figures['largest_late'] = max(figures['largest_late'], 1.0 + float(kept.max()))
                figures['smallest_early'] = min(figures['smallest_early'], 1.0 - float(kept.max()))
        owners = layout.node_owner[below]
        figures['uncounted_ff'] = float(-grounds['min'][below][classes[owners] == name].sum() * scale)
        statistics[name] = figures
    grounds['min'][below] = 0.0
    return grounds, statistics


def coupling_summary(spef, layout, classes):
    # Coupling, grounded wire capacitance, wire resistance, pins and aggressors of every class net, in fF
    scale = spef.cap_unit / 1e-15
    wanted = {}
    summary = {}
    for number, net in enumerate(spef.nets):
        name = layout.names[number]
        if name not in classes:
            continue
        wanted[number] = name
        pins = []
        for line in net.conn:
            fields = line.split()
            cell = fields[fields.index('*D') + 1] if '*D' in fields else ''
            pins.append([pin_name(spef, fields[1]), fields[2], cell])
        summary[name] = {'class': classes[name], 'cg_wire_ff': sum(cap for _, cap in net.ground) * scale,
                         'r_wire_ohm': float(layout.resistance_ohm[number]), 'cc_ff': 0.0, 'aggressors': {},
                         'pins': pins}
    for owner_a, owner_b, cap in zip(layout.owner_a.tolist(), layout.owner_b.tolist(), layout.cap.tolist()):
        if owner_a == owner_b:
            continue
        for victim, aggressor in ((owner_a, owner_b), (owner_b, owner_a)):
            if victim in wanted:
                entry = summary[wanted[victim]]
                entry['cc_ff'] += cap * scale
                other = layout.names[aggressor]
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


def prepare(arguments, classes):
    # Read the extraction, check it and keep it as arrays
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
    names = {spef.name(net.token) for net in spef.nets}
    missing = sorted(set(classes) - names)
    if missing:
        raise SpefError(f'{len(missing)} class nets are not in {arguments.spef}, first {missing[0]}')
    layout = Layout(spef, couplings, classes)
    if arguments.summary:
        summary = coupling_summary(spef, layout, classes)
        with open(arguments.summary, 'w') as stream:
            json.dump({'spef': arguments.spef, 'nets': len(spef.nets), 'couplings': len(couplings),
                       'coupling_ff': total_cc, 'ground_ff': total_ground, 'class_nets': summary}, stream)
        print(f'crosstalk_spef: wrote {arguments.summary}', flush=True)
    return layout


def main():
    parser = argparse.ArgumentParser(description='Write late and early SPEF files with each coupling counted as '
                                                 'ground capacitance at factors from the slews of its two nets.')
    parser.add_argument('--spef', help='extraction to read')
    parser.add_argument('--classes', required=True, help='file of CLASS<TAB>NET lines')
    parser.add_argument('--summary', help='JSON file of the class nets\' coupling and aggressors')
    parser.add_argument('--keep', help='file to keep the extraction in as arrays, read again by --arrays')
    parser.add_argument('--arrays', help='arrays kept by --keep, read in place of --spef')
    parser.add_argument('--corner', action='append', default=[], metavar='NAME=SLEWS',
                        help='corner and its file of net, slowest and fastest slew and quiet flag')
    parser.add_argument('--bound', action='append', default=[], metavar='NAME=CLASSES|all',
                        help='bound to write: NAME and the comma-separated classes whose nets it bounds, or all')
    parser.add_argument('--out', help='prefix of the written files: PREFIX_BOUND_CORNER_max.spef and _min.spef')
    parser.add_argument('--statistics', help='JSON file of the coupling at each kind of factor')
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.classes)
        if arguments.arrays:
            with open(arguments.arrays, 'rb') as stream:
                layout = pickle.load(stream)
        elif arguments.spef:
            layout = prepare(arguments, classes)
        else:
            raise SpefError('neither --spef nor --arrays given')
        if arguments.keep:
            with open(arguments.keep, 'wb') as stream:
                pickle.dump(layout, stream, protocol=pickle.HIGHEST_PROTOCOL)
            print(f'crosstalk_spef: kept the arrays in {arguments.keep}', flush=True)
        if arguments.corner and not arguments.out:
            raise SpefError('--corner needs --out')
        statistics = {}
        for corner in arguments.corner:
            corner_name, _, path = corner.partition('=')
            slews = read_slews(path, layout)
            unknown = int((~slews['known']).sum())
            print(f'crosstalk_spef: {corner_name}: slews of {int(slews["known"].sum())} nets, '
                  f'{int((slews["known"] & slews["quiet"]).sum())} of them quiet, {unknown} nets without slews',
                  flush=True)
            statistics[corner_name] = {'unknown_nets': unknown, 'bounds': {}}
            for bound in arguments.bound:
                name, _, which = bound.partition('=')
                if which == 'all':
                    bounded = numpy.ones(len(layout.names), dtype=bool)
                    listed = sorted(set(which.split(',')) | set(layout.classes))
                else:
                    wanted = set(which.split(','))
                    bounded = numpy.array([net_class in wanted for net_class in layout.classes])
                    if not bounded.any():
                        raise SpefError(f'bound {name}: no nets of {which}')
                    listed = sorted(wanted)
                listed = [item for item in listed if item != 'all']
                grounds, figures = bound_files(layout, slews, bounded, listed)
                statistics[corner_name]['bounds'][name] = figures
                for side in ('max', 'min'):
                    path = f'{arguments.out}_{name}_{corner_name}_{side}.spef'
                    layout.write(path, grounds[side])
                    print(f'crosstalk_spef: wrote {path} ({name}, {int(bounded.sum())} nets bounded)', flush=True)
        if arguments.statistics:
            with open(arguments.statistics, 'w') as stream:
                json.dump(statistics, stream, indent=1)
    except (SpefError, OSError) as error:
        print(f'crosstalk_spef: FAIL {error}', flush=True)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
