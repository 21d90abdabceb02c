#!/usr/bin/env python3
# Crosstalk bound on the routed layouts of both levels

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time

LEVELS = ('vdp_partition', 'vdp_top')
CLASSES = ('clock_trunk', 'clock_leaf', 'reset_trunk', 'reset_leaf')
SCOPES = ('flat', 'vdp_partition', 'vdp_top')
PARTITIONS = ('u_partition0', 'u_partition1', 'u_partition2', 'u_partition3')
BOUNDED = ','.join(CLASSES)
MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')
CLOCKS = {'func': ('clk_dsp', 'clk_bf', 'clk_apb'), 'shift': ('scan_clk',)}
LEVEL_CLOCKS = {'vdp_partition': {'func': ('clk_dsp',), 'shift': ('scan_clk',)}}
# Skew, insertion at partition registers, insertion at top registers, ns
# Under the bound the limits are the requirements' own, without the 50 ps that the nominal
# clock-tree check keeps under each insertion limit.
TREE_LIMITS = {'clk_dsp': (0.7, 5.0, 3.0), 'clk_bf': (0.5, 2.7, 2.7), 'clk_apb': (0.5, 2.7, 2.7),
               'scan_clk': (0.5, 2.7, 2.7)}
RECOVERY_FLOOR = 1.0
REMOVAL_FLOOR = 0.2
# Reset classes that each session must report
RESET_CLASSES = {
    ('flat', 'func'): ['clk_dsp synchronizer, top', 'clk_bf synchronizer, top', 'clk_apb synchronizer, top',
                       'clk_apb power-on synchronizer', 'clk_dsp synchronizer, partitions'],
    ('flat', 'shift'): ['rst_n, top registers', 'rst_n, partition registers'],
    ('vdp_partition', 'func'): ['rst_n, partition registers'],
    ('vdp_partition', 'shift'): ['rst_n, partition registers'],
    ('vdp_top', 'func'): ['clk_dsp synchronizer, top', 'clk_bf synchronizer, top', 'clk_apb synchronizer, top',
                          'clk_apb power-on synchronizer', 'clk_dsp synchronizer, partition pins'],
    ('vdp_top', 'shift'): ['rst_n, top registers', 'rst_n, partition pins'],
}
GATING_CLASSES = {'flat': ['top gates', 'partition gates'], 'vdp_partition': ['partition gates'],
                  'vdp_top': ['top gates']}
SCOPE_TITLE = {'flat': 'flat, both levels', 'vdp_partition': 'vdp_partition alone',
               'vdp_top': 'vdp_top alone, partition views'}

CHECK_LINE = re.compile(r'^(clk_dsp|clk_bf|clk_apb|scan_clk)\s+(setup|hold|recovery|removal)\s+(\S+)\s+(.*)$')
GATING_LINE = re.compile(r'^gating\s+(.+? gates)\s+setup\s+(\S+)\s+\d+ of\s+\d+\s*(\S*)\s+hold\s+(\S+)\s+\d+ of\s+\d+\s*(\S*)')
RESET_LINE = re.compile(r'^reset\s+(.+?)\s+recovery\s+(\S+)\s+removal\s+(\S+)\s*$')
TREE_LINE = re.compile(r'^tree\s+(.+?)\s+pins\s+(\d+)\s+farthest\s+(\S+)\s+nearest\s+(\S+)\s*$')
INSERTION_LINE = re.compile(r'^(clk_dsp|clk_bf|clk_apb|scan_clk)\s+(partition|top)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$')
SKEW_LINE = re.compile(r'^(clk_dsp|clk_bf|clk_apb|scan_clk)\s+both\s+(\d+)\s+(\S+)\s+(\S+)\s+-\s+(\S+)\s+skew (\S+)')
BOUNDARY_LINE = re.compile(r'^crosstalk_nets: wrote .* (\d+) not found\)')
VERDICT_LINE = re.compile(r'^flat_timing: (PASS|FAIL|INCOMPLETE)')
UNANNOTATED_LINE = re.compile(r'^Found (\d+) unannotated drivers')
START = time.monotonic()


def progress(text):
    print(f'crosstalk [{time.monotonic() - START:6.0f} s] {text}', flush=True)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Check:
    def __init__(self):
        self.reasons = []
        self.lines = []

    def fail(self, reason):
        self.reasons.append(reason)
        self.say(f'FAIL {reason}')

    def say(self, text=''):
        self.lines.append(text)
        print(text, flush=True)


def run(command, log, env=None, timeout=None):
    # Run one tool session into its log; return its exit code, or 'timeout'
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            return 'timeout'
    return result.returncode


def liberty_thresholds(path):
    # Slew thresholds of the standard cells, which set the glitch threshold and the full swing
    values = {}
    with open(path) as stream:
        head = stream.read(20000)
    for key in ('slew_lower_threshold_pct_rise', 'slew_lower_threshold_pct_fall',
                'slew_upper_threshold_pct_rise', 'slew_upper_threshold_pct_fall', 'slew_derate_from_library',
                'nom_voltage'):
        match = re.search(rf'\b{key}\s*:\s*([0-9.]+)', head)
        if not match:
            raise ValueError(f'{path} gives no {key}')
        values[key] = float(match.group(1))
    return values


def parse_session(log):
    # Figures of one timing session's log
    figures = {'checks': {}, 'gating': {}, 'reset': {}, 'tree': {}, 'insertion': {}, 'skew': {},
               'verdict': None, 'failures': [], 'unannotated': [], 'boundary_missing': 0}
    if not os.path.isfile(log):
        return figures
    with open(log) as stream:
        for text in stream:
            text = text.rstrip('\n')
            match = CHECK_LINE.match(text)
            if match:
                figures['checks'][(match.group(1), match.group(2))] = (number(match.group(3)), match.group(4))
                continue
            match = GATING_LINE.match(text)
            if match:
                figures['gating'][match.group(1)] = {'setup': (number(match.group(2)), match.group(3)),
                                                     'hold': (number(match.group(4)), match.group(5))}
                continue
            match = RESET_LINE.match(text)
            if match:
                figures['reset'][match.group(1)] = {'recovery': number(match.group(2)),
                                                    'removal': number(match.group(3))}
                continue
            match = TREE_LINE.match(text)
            if match:
                figures['tree'][match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                                   float(match.group(4)))
                continue
            match = INSERTION_LINE.match(text)
            if match:
                figures['insertion'][(match.group(1), match.group(2))] = {
                    'sinks': int(match.group(3)), 'late': number(match.group(6)), 'limit': number(match.group(7))}
                continue
            match = SKEW_LINE.match(text)
            if match:
                figures['skew'][match.group(1)] = {'sinks': int(match.group(2)), 'skew': number(match.group(6)),
                                                   'limit': number(match.group(5))}
                continue
            match = BOUNDARY_LINE.match(text)
            if match:
                figures['boundary_missing'] = int(match.group(1))
                continue
            match = VERDICT_LINE.match(text)
            if match:
                figures['verdict'] = match.group(1)
                continue
            match = UNANNOTATED_LINE.match(text)
            if match:
                figures['unannotated'].append(int(match.group(1)))
                continue
            if text.startswith('flat_timing: FAIL ') or text.startswith('flat_timing: cannot'):
                figures['failures'].append(text)
    return figures


def read_net_data(path):
    data = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        for text in stream:
            fields = text.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise ValueError(f'{path}: bad line {text.strip()[:80]}')
            data[fields[0]] = dict(zip(header, fields))
    return data


def slew(value):
    return None if value in ('-', '') else float(value)


def with_share(value, total):
    return f'{value:9.1f} ({value / total if total else 0.0:5.1%})'


def reset_clock(title, mode):
    # The clock that captures a reset class: its synchronizer's, or scan_clk in shift
    if mode == 'shift':
        return 'scan_clk'
    first = title.split()[0]
    return first if first.startswith('clk_') else 'clk_dsp'


class CrosstalkCheck:
    def __init__(self, arguments):
        self.arguments = arguments
        self.work = os.path.abspath(arguments.work)
        self.check = Check()
        self.sessions = {}
        self.coupling = {}
        self.slews = {}
        self.net_data = {}
        self.arrival_cache = {}

    # Prove that the timer reads late paths from one set of files and early ones from another
    def prove_min_max(self):
        progress('proving on a small hierarchical case that the timer takes late arrivals from one set of '
                 'parasitics and early ones from another')
        results = {}
        for read in ('max', 'min', 'scene', 'flags'):
            env = dict(os.environ, MINMAX_READ=read, MINMAX_CASES=os.path.join(self.arguments.project, 'tests', 'cases'),
                       MINMAX_LIBERTY=os.path.join(self.arguments.stdcell_dir, 'sg13g2_stdcell_slow_1p08V_125C.lib'))
            log = os.path.join(self.work, f'minmax_{read}.log')
            code = run([self.arguments.sta, '-no_init', '-no_splash', '-exit', '-threads', '1',
                        os.path.join(self.arguments.project, 'scripts', 'crosstalk_minmax.tcl')], log, env, 300)
            with open(log) as stream:
                for text in stream:
                    match = re.match(r'^crosstalk_minmax: (\w+) (\S+) late (\S+) early (\S+)', text)
                    if match:
                        results[(read, match.group(2))] = (float(match.group(3)), float(match.group(4)))
            if code != 0:
                self.check.fail(f'the min/max proof session ({read}) ended with {code}, see {log}')
                return False
        pins = sorted({pin for _, pin in results})
        if len(pins) != 4 or any((read, pin) not in results for read in ('max', 'min', 'scene', 'flags') for pin in pins):
            self.check.fail('the min/max proof gave no arrival at some capture pin')
            return False
        proven = True
        flags_right = True
        for pin in pins:
            late_max = results[('max', pin)][0]
            early_min = results[('min', pin)][1]
            late, early = results[('scene', pin)]
            late_flags, early_flags = results[('flags', pin)]
            apart = late_max - results[('min', pin)][0] > 0.01
            same = abs(late - late_max) < 1e-6 and abs(early - early_min) < 1e-6
            flags_right = flags_right and abs(late_flags - late_max) < 1e-6 and abs(early_flags - early_min) < 1e-6
            self.check.say(f'  {pin:22s} late {late:.4f} ns (max set alone {late_max:.4f}), '
                           f'early {early:.4f} ns (min set alone {early_min:.4f}); '
                           f'read_spef -max/-min gives {late_flags:.4f} and {early_flags:.4f}')
            if not apart or not same:
                proven = False
        self.check.say('  read_spef -max/-min per file: ' + ('the same' if flags_right else
                       'wrong, it keeps only the last file of each side, so the sessions name two sets and a scene'))
        if not proven:
            self.check.fail('the timer does not take late paths from the late set and early paths from the early set')
        return proven

    # Extract each level with coupling and find its net classes
    def extract(self):
        arguments = self.arguments
        liberty = [os.path.join(arguments.stdcell_dir, 'sg13g2_stdcell_slow_1p08V_125C.lib'),
                   f'{arguments.sram_lib}_slow_1p08V_125C.lib']
        classes_script = arguments.net_classes if os.path.isfile(arguments.net_classes) else arguments.fallback_classes
        progress(f'net classes by {os.path.relpath(classes_script, arguments.project)}')
        block_reset_pins = ''
        for level, database, sdc in (('vdp_partition', arguments.partition_odb, arguments.partition_sdc),
                                     ('vdp_top', arguments.top_odb, arguments.top_sdc)):
            level_liberty = list(liberty)
            if level == 'vdp_top':
                level_liberty.append(os.path.join(arguments.partition_views, 'vdp_partition_slow.lib'))
            env = dict(os.environ, CROSSTALK_ODB=database, CROSSTALK_RULES=arguments.rules,
                       CROSSTALK_OUTPUT=os.path.join(self.work, level), CROSSTALK_CLASSES_SCRIPT=classes_script,
                       CROSSTALK_LIBERTY=' '.join(level_liberty), CROSSTALK_SDC=sdc, CROSSTALK_CC_MODEL=str(arguments.cc_model),
                       NET_CLASSES_BLOCK_RESET_PINS=block_reset_pins)
            progress(f'extracting {level} from {database}')
            log = os.path.join(self.work, f'extract_{level}.log')
            code = run([arguments.layout_tool, '-no_init', '-exit', '-threads', str(arguments.layout_threads),
                        os.path.join(arguments.project, 'scripts', 'crosstalk_extract.tcl')], log, env,
                       arguments.session_timeout)
            if code != 0:
                self.check.fail(f'extraction of {level} ended with {code}, see {log}')
                return False
            for suffix in ('.spef', '.v', '_classes.tsv', '_boundary.tsv'):
                if not os.path.isfile(os.path.join(self.work, level + suffix)):
                    self.check.fail(f'extraction of {level} wrote no {level}{suffix}')
                    return False
            counts = {name: 0 for name in CLASSES}
            with open(os.path.join(self.work, f'{level}_classes.tsv')) as stream:
                for text in stream:
                    fields = text.rstrip('\n').split('\t')
                    if len(fields) != 2 or fields[0] not in counts:
                        self.check.fail(f'{level} classes: not CLASS<TAB>NET: {text.strip()[:80]}')
                        return False
                    counts[fields[0]] += 1
            self.check.say(f'  {level}: ' + ', '.join(f'{name} {count}' for name, count in counts.items()))
            for name, count in counts.items():
                if count == 0:
                    self.check.fail(f'{level} has no {name} nets')
            if classes_script != arguments.fallback_classes:
                self.compare_classes(level, env)
            # The partition's reset ports are the reset pins of its instances at the top
            if level == 'vdp_partition':
                ports = self.spef_ports(os.path.join(self.work, 'vdp_partition.spef'))
                with open(os.path.join(self.work, 'vdp_partition_classes.tsv')) as stream:
                    block_reset_pins = ' '.join(sorted(
                        fields[1] for fields in (text.rstrip('\n').split('\t') for text in stream)
                        if fields[0].startswith('reset_') and fields[1] in ports))
                self.check.say(f'  vdp_partition reset ports, reset pins of its instances at the top: {block_reset_pins}')
        return not self.check.reasons

    # Compare the flow's classes with the check's own query, for the record
    def compare_classes(self, level, env):
        own = os.path.join(self.work, f'{level}_own')
        env = dict(env, CROSSTALK_OUTPUT=own, CROSSTALK_CLASSES_SCRIPT=self.arguments.fallback_classes,
                   CROSSTALK_CLASSES_ONLY='1')
        log = os.path.join(self.work, f'classes_{level}.log')
        code = run([self.arguments.layout_tool, '-no_init', '-exit', '-threads', str(self.arguments.layout_threads),
                    os.path.join(self.arguments.project, 'scripts', 'crosstalk_extract.tcl')], log, env,
                   self.arguments.session_timeout)
        if code != 0 or not os.path.isfile(f'{own}_classes.tsv'):
            self.check.fail(f'the check\'s own class query on {level} ended with {code}, see {log}')
            return

        def read(path):
            with open(path) as stream:
                return {tuple(text.rstrip('\n').split('\t')[::-1]) for text in stream if text.strip()}

        flow = read(os.path.join(self.work, f'{level}_classes.tsv'))
        check = read(f'{own}_classes.tsv')
        if flow == check:
            self.check.say(f'  {level}: the check\'s own class query finds the same nets')
            return
        for title, nets in (('only the flow\'s query', flow - check), ('only the check\'s own query', check - flow)):
            counts = {}
            for name, net_class in nets:
                counts.setdefault(net_class, []).append(name)
            for net_class, names in sorted(counts.items()):
                self.check.say(f'  {level}: {len(names)} {net_class} nets found by {title}, '
                               f'such as {", ".join(sorted(names)[:3])}')

    @staticmethod
    def spef_ports(path):
        ports = set()
        with open(path) as stream:
            section = False
            for text in stream:
                if text.startswith('*PORTS'):
                    section = True
                    continue
                if text.startswith('*D_NET'):
                    break
                if section and text.strip():
                    ports.add(text.split()[0].replace('\\', ''))
        return ports

    # Run tasks on the cores, each once every task that it needs has succeeded
    # A task is a command with its log, or a call in this process; a failed fatal task stops them all.
    def schedule(self, tasks):
        pending = {task['name']: task for task in tasks}
        titles = {task['name']: task['title'] for task in tasks}
        for task in tasks:
            unknown = [need for need in task['needs'] if need not in pending]
            if unknown:
                raise ValueError(f'task {task["name"]} needs an unknown task {unknown[0]}')
        running = {}
        results = {}
        stop = False
        while pending or running:
            for name, task in list(pending.items()):
                failed = [need for need in task['needs'] if results.get(need) is False]
                if failed or stop:
                    results[name] = False
                    del pending[name]
                    if not stop:
                        self.check.say(f'  {task["title"]}: not run, since {titles[failed[0]]} failed')
            ready = sorted((task for task in pending.values() if all(results.get(need) for need in task['needs'])),
                           key=lambda task: (task['priority'], task['name']))
            for task in ready:
                if 'call' in task:
                    del pending[task['name']]
                    try:
                        results[task['name']] = bool(task['call']())
                    except (OSError, ValueError) as error:
                        self.check.fail(f'{task["title"]}: {error}')
                        results[task['name']] = False
                    continue
                if len(running) >= self.arguments.cores:
                    break
                del pending[task['name']]
                stream = open(task['log'], 'w')
                process = subprocess.Popen(task['command'], stdout=stream, stderr=subprocess.STDOUT,
                                           env=task.get('env'))
                running[task['name']] = (task, process, stream, time.monotonic())
            if not running:
                if pending and not any(all(results.get(need) for need in task['needs']) for task in pending.values()):
                    raise ValueError('tasks wait on each other: ' + ', '.join(sorted(pending)))
                continue
            time.sleep(0.5)
            for name, (task, process, stream, started) in list(running.items()):
                elapsed = time.monotonic() - started
                code = process.poll()
                if code is None and elapsed > self.arguments.session_timeout:
                    process.kill()
                    process.wait()
                    code = 'timeout'
                if code is None:
                    continue
                stream.close()
                del running[name]
                ok = task['finish'](code)
                results[name] = ok
                progress(f'  {task["title"]}: ended with {code} after {elapsed:.0f} s')
                if not ok and task.get('fatal'):
                    stop = True
                    for _, process_other, stream_other, _ in running.values():
                        process_other.kill()
                        process_other.wait()
                        stream_other.close()
                    running.clear()
                    break
        return results

    def session_finish(self, key, log):
        def finish(code):
            if code == 'timeout':
                self.check.fail(f'{" ".join(key)}: timed out after {self.arguments.session_timeout} s, see {log}')
                return False
            if code not in (0, 1):
                self.check.fail(f'{" ".join(key)}: session ended with {code}, see {log}')
                return False
            return True
        return finish

    def tool_finish(self, title, log):
        def finish(code):
            if code == 0:
                return True
            reasons = []
            if os.path.isfile(log):
                with open(log) as stream:
                    reasons = [text[len('crosstalk_spef: FAIL '):].strip() for text in stream
                               if text.startswith('crosstalk_spef: FAIL')]
            if reasons:
                for reason in reasons:
                    self.check.fail(f'{title}: {reason}')
            else:
                self.check.fail(f'{title} ended with {code}, see {log}')
            return False
        return finish

    def session_env(self, scope, bound, mode, corner):
        arguments = self.arguments
        env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_PROJECT=arguments.project,
                   FLAT_STDCELL_DIR=arguments.stdcell_dir, FLAT_SRAM_LIB=arguments.sram_lib,
                   FLAT_LEVEL=scope, FLAT_CLOCK_TREE='1',
                   FLAT_TOP_NETLIST=os.path.join(self.work, 'vdp_top.v'),
                   FLAT_PARTITION_NETLIST=os.path.join(self.work, 'vdp_partition.v'),
                   FLAT_PARTITION_VIEW_DIR=arguments.partition_views,
                   FLAT_CLOCK_ARRIVALS=self.path('arrivals', scope, bound, mode, corner))
        for level, key in (('vdp_top', 'TOP'), ('vdp_partition', 'PARTITION')):
            if bound == 'nominal':
                env[f'FLAT_{key}_SPEF'] = os.path.join(self.work, f'{level}.spef')
            else:
                env[f'FLAT_{key}_SPEF'] = os.path.join(self.work, f'{level}_{bound}_{corner}_max.spef')
                env[f'FLAT_{key}_SPEF_MIN'] = os.path.join(self.work, f'{level}_{bound}_{corner}_min.spef')
        if bound == 'nominal':
            env['FLAT_REPORT_SCRIPT'] = os.path.join(arguments.project, 'scripts', 'crosstalk_nets.tcl')
            env['CROSSTALK_NETS'] = os.path.join(self.work, 'flat_boundary_nets.txt') if scope == 'flat' else 'all'
            env['CROSSTALK_NET_DATA'] = self.path('nets', scope, mode, corner)
            driver = self.port_driver('vdp_top' if scope == 'flat' else scope, mode)
            if driver:
                env['CROSSTALK_PORT_DRIVER'] = driver
        return env

    def path(self, kind, *key, suffix='tsv'):
        return os.path.join(self.work, f'{kind}_{"_".join(key)}.{suffix}')

    def port_driver(self, design, mode):
        # The driving cell that the level's constraints give every input, which holds a port's net
        path = os.path.join(self.arguments.project, 'constraints', f'{design}_{mode}.sdc')
        with open(path) as stream:
            for text in stream:
                match = re.match(r'^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]', text)
                if match:
                    return f'{match.group(1)} {match.group(2)}'
        return None

    # Nets whose slews a flat session gives apart from the level alone: each partition's port nets and
    # the top's nets at the partition pins
    def write_boundary(self):
        names = []
        for level, kind in (('vdp_top', 'block'), ('vdp_partition', 'port')):
            with open(os.path.join(self.work, f'{level}_boundary.tsv')) as stream:
                for text in stream:
                    fields = text.rstrip('\n').split('\t')
                    if len(fields) != 2:
                        raise ValueError(f'{level}_boundary.tsv: not KIND<TAB>NET: {text.strip()[:80]}')
                    if fields[0] != kind:
                        continue
                    name = fields[1].replace('\\', '')
                    if level == 'vdp_top':
                        names.append(name)
                    else:
                        names += [f'{instance}/{name}' for instance in PARTITIONS]
        with open(os.path.join(self.work, 'flat_boundary_nets.txt'), 'w') as stream:
            stream.write(''.join(f'{name}\n' for name in sorted(set(names))))
        self.check.say(f'  flat sessions give the slews of {len(set(names))} nets at the partition boundary')

    # Merge the slews of one level's nets at one corner over both modes and every session that times it
    # A net that switches in any of them takes its slowest and fastest slew over those; it is quiet for
    # the delay bound where it holds a constant in each. A net that holds one constant in all of them
    # never switches, while one held apart by each mode (scan_en, test_mode) changes between the
    # modes, so a glitch counts it at the fastest slew that the timer gives it.
    def merge_slews(self, level, corner):
        merged = {}
        records = {}
        sources = [(scope, mode) for scope in (level, 'flat') for mode in MODES]
        for scope, mode in sources:
            path = self.path('nets', scope, mode, corner)
            if not os.path.isfile(path):
                self.check.fail(f'{scope} nominal {mode} {corner}: no net data {path}')
                return False
            for name, entry in read_net_data(path).items():
                if scope == 'flat':
                    head, slash, tail = name.partition('/')
                    if level == 'vdp_partition':
                        if not slash or head not in PARTITIONS:
                            continue
                        name = tail
                    elif slash:
                        continue
                elif name not in records or mode == 'func':
                    records[name] = entry
                fastest = slew(entry['slew_fastest'])
                slowest = slew(entry['slew_slowest'])
                item = merged.setdefault(name, {'slowest': None, 'fastest': None, 'fastest_any': None,
                                                'values': set()})
                item['values'].add(entry['value'])
                if fastest is None:
                    continue
                if item['fastest_any'] is None or fastest < item['fastest_any']:
                    item['fastest_any'] = fastest
                if entry['value'] != 'X':
                    continue
                item['slowest'] = slowest if item['slowest'] is None else max(item['slowest'], slowest)
                item['fastest'] = fastest if item['fastest'] is None else min(item['fastest'], fastest)
        with open(self.path('slews', level, corner), 'w') as stream:
            stream.write('net\tslowest\tfastest\tquiet\n')
            for name, item in sorted(merged.items()):
                if item['slowest'] is None:
                    stream.write(f'{name}\t-\t-\t1\n')
                else:
                    stream.write(f'{name}\t{item["slowest"]:.6g}\t{item["fastest"]:.6g}\t0\n')
        self.slews[(level, corner)] = merged
        self.net_data[(level, corner)] = records
        return True

    # Time every session, the nominal ones first, since their slews set the factors of the bound
    def time_sessions(self):
        arguments = self.arguments
        python = [sys.executable, os.path.join(arguments.project, 'scripts', 'crosstalk_spef.py')]
        python_env = dict(os.environ, OMP_NUM_THREADS='1', OPENBLAS_NUM_THREADS='1')
        sta = [arguments.sta, '-no_init', '-no_splash', '-exit', '-threads', '1',
               os.path.join(arguments.project, 'scripts', 'flat_timing.tcl')]
        scope_levels = {'flat': LEVELS, 'vdp_partition': ('vdp_partition',), 'vdp_top': ('vdp_top',)}
        tasks = []
        for level in LEVELS:
            log = os.path.join(self.work, f'prepare_{level}.log')
            tasks.append({'name': f'prepare {level}', 'title': f'reading the extraction of {level}', 'priority': 0,
                          'needs': [], 'fatal': True, 'log': log, 'env': python_env,
                          'command': python + ['--spef', os.path.join(self.work, f'{level}.spef'),
                                               '--classes', os.path.join(self.work, f'{level}_classes.tsv'),
                                               '--summary', os.path.join(self.work, f'{level}_coupling.json'),
                                               '--keep', os.path.join(self.work, f'{level}_arrays.pickle')],
                          'finish': self.tool_finish(f'{level} extraction', log)})
        plan = [(scope, 'nominal', mode, corner) for scope in SCOPES for corner in CORNERS for mode in MODES]
        plan += [(scope, 'class', mode, corner) for scope in SCOPES for corner in CORNERS for mode in MODES]
        plan += [('flat', 'all', mode, corner) for corner in CORNERS for mode in MODES]
        for key in plan:
            scope, bound, mode, corner = key
            log = self.path('sta', *key, suffix='log')
            needs = [] if bound == 'nominal' else [f'transform {level} {corner}' for level in scope_levels[scope]]
            priority = (1 if bound == 'nominal' else 3) + (scope != 'flat')
            tasks.append({'name': ' '.join(key), 'title': ' '.join(key), 'priority': priority, 'needs': needs,
                          'log': log, 'command': sta, 'env': self.session_env(*key),
                          'finish': self.session_finish(key, log)})
        for level in LEVELS:
            for corner in CORNERS:
                tasks.append({'name': f'slews {level} {corner}', 'title': f'slews of {level} at {corner}',
                              'priority': 0, 'needs': [f'{scope} nominal {mode} {corner}'
                                                       for scope in (level, 'flat') for mode in MODES],
                              'call': lambda level=level, corner=corner: self.merge_slews(level, corner)})
                log = os.path.join(self.work, f'transform_{level}_{corner}.log')
                tasks.append({'name': f'transform {level} {corner}', 'priority': 0, 'log': log, 'env': python_env,
                              'title': f'bounded parasitics of {level} at {corner}',
                              'needs': [f'prepare {level}', f'slews {level} {corner}'],
                              'command': python + ['--arrays', os.path.join(self.work, f'{level}_arrays.pickle'),
                                                   '--classes', os.path.join(self.work, f'{level}_classes.tsv'),
                                                   '--corner', f'{corner}={self.path("slews", level, corner)}',
                                                   '--bound', f'class={BOUNDED}', '--bound', 'all=all',
                                                   '--out', os.path.join(self.work, level),
                                                   '--statistics', self.path('factors', level, corner,
                                                                             suffix='json')],
                              'finish': self.tool_finish(f'bounding {level} at {corner}', log)})
        progress(f'reading both extractions and timing {len(plan)} sessions, {arguments.cores} tasks at a time')
        results = self.schedule(tasks)
        for level in LEVELS:
            with open(os.path.join(self.work, f'prepare_{level}.log')) as stream:
                for text in stream:
                    if 'couplings of' in text:
                        self.check.say(f'  {level}: {text[len("crosstalk_spef: "):].strip()}')
        if not results.get('prepare vdp_partition') or not results.get('prepare vdp_top'):
            return False
        with open(os.path.join(self.work, 'vdp_partition_coupling.json')) as stream:
            self.coupling['vdp_partition'] = json.load(stream)
        with open(os.path.join(self.work, 'vdp_top_coupling.json')) as stream:
            self.coupling['vdp_top'] = json.load(stream)

        for key in plan:
            log = self.path('sta', *key, suffix='log')
            figures = parse_session(log)
            if results.get(' '.join(key)):
                self.sessions[key] = figures
                if figures['verdict'] is None:
                    self.check.fail(f'{" ".join(key)}: session gave no verdict, see {log}')
                for text in figures['failures']:
                    if 'problems, mode' not in text:
                        self.check.fail(f'{" ".join(key)}: {text[len("flat_timing: "):]}')

        # Every set of parasitics must annotate the nets that the extraction as read by the timer does
        reference = self.sessions.get(('flat', 'nominal', 'func', 'slow'), {}).get('unannotated')
        if not reference:
            self.check.fail('the nominal flat session reported no parasitic annotation')
            return True
        for key, figures in self.sessions.items():
            if not figures['unannotated'] or max(figures['unannotated']) > reference[0]:
                self.check.fail(f'{" ".join(key)}: unannotated drivers {figures["unannotated"]} against '
                                f'{reference[0]} on the extraction as read')
        self.check.say(f'  unannotated drivers: {reference[0]} in the nominal flat session, at most that in every session')
        for mode in MODES:
            for corner in CORNERS:
                figures = self.sessions.get(('flat', 'nominal', mode, corner), {})
                if figures.get('boundary_missing'):
                    self.check.fail(f'flat nominal {mode} {corner}: {figures["boundary_missing"]} boundary nets '
                                    f'not found by the timer')
        return True

    # Clock pin latencies of one session, by clock, edge and pin
    def arrivals(self, key):
        if key not in self.arrival_cache:
            path = self.path('arrivals', *key)
            table = {}
            if os.path.isfile(path):
                with open(path) as stream:
                    header = stream.readline().rstrip('\n').split('\t')
                    for text in stream:
                        fields = text.rstrip('\n').split('\t')
                        entry = dict(zip(header, fields))
                        if len(fields) != len(header) or number(entry['early']) is None \
                                or number(entry['late']) is None:
                            self.check.fail(f'{path}: bad line {text.strip()[:80]}')
                            continue
                        table[(entry['clock'], entry['edge'], entry['pin'])] = (
                            entry['level'], entry['kind'], float(entry['early']), float(entry['late']))
            else:
                self.check.fail(f'{" ".join(key)}: no clock pin arrivals {path}')
            self.arrival_cache[key] = table
        return self.arrival_cache[key]

    # Pair each clock pin's bounded latencies with its nominal ones
    def paired_arrivals(self, scope, bound, mode, corner):
        nominal = self.arrivals((scope, 'nominal', mode, corner))
        bounded = self.arrivals((scope, bound, mode, corner))
        if not nominal or not bounded:
            return None
        if set(nominal) != set(bounded):
            self.check.fail(f'{scope} {bound} {mode} {corner}: {len(set(nominal) ^ set(bounded))} clock pins differ '
                            f'between the nominal and the bounded session')
            return None
        return {pin: (nominal[pin], bounded[pin]) for pin in nominal}

    # Largest crosstalk spread of each clock over its register clock pins
    # The spread is the bound's late less early latency less the nominal one; setup and recovery lose
    # it, since the timer's common path pessimism removal gives it back for the two edges of a setup
    # check as for the one edge of a hold check. SRAM and partition clock pins capture too, so they count.
    def spreads(self, scope, bound, mode, corner):
        paired = self.paired_arrivals(scope, bound, mode, corner)
        if paired is None:
            return None
        result = {}
        for (clock, _, pin), ((_, _, nominal_early, nominal_late), (_, _, early, late)) in paired.items():
            spread = (late - early) - (nominal_late - nominal_early)
            if clock not in result or spread > result[clock][0]:
                result[clock] = (max(spread, 0.0), pin)
        return result

    # Judge the class bound at each scope and corner
    def judge_timing(self):
        check = self.check
        for scope in SCOPES:
            check.say()
            check.say(f'Class bound (clock and reset nets at factors from their slews), {SCOPE_TITLE[scope]}')
            check.say(f'  setup and recovery lose the capture clock\'s largest crosstalk spread; hold and removal '
                      f'keep the timer\'s pessimism removal')
            check.say(f'  {"corner":6s} {"mode":5s} {"check":9s} {"clock or class":42s} {"timer_ns":>9s} '
                      f'{"spread_ns":>9s} {"slack_ns":>9s}  endpoint')
            for corner in CORNERS:
                for mode in MODES:
                    figures = self.sessions.get((scope, 'class', mode, corner))
                    if figures is None:
                        check.fail(f'{scope} class {mode} {corner}: no session figures')
                        continue
                    spreads = self.spreads(scope, 'class', mode, corner)
                    if spreads is None:
                        check.fail(f'{scope} class {mode} {corner}: no crosstalk spread of the clocks')
                        continue
                    clocks = LEVEL_CLOCKS.get(scope, CLOCKS)[mode]
                    for clock in clocks:
                        for name in ('setup', 'recovery', 'hold', 'removal'):
                            spread = spreads.get(clock, (0.0, ''))[0] if name in ('setup', 'recovery') else None
                            self.judge_slack(scope, mode, corner, name, clock, figures['checks'].get((clock, name)),
                                             spread)
                    gate_spread = max((spreads.get(clock, (0.0, ''))[0] for clock in clocks), default=0.0)
                    for title in GATING_CLASSES[scope]:
                        entry = figures['gating'].get(title)
                        for name in ('setup', 'hold'):
                            self.judge_slack(scope, mode, corner, name, f'gating, {title}',
                                             entry[name] if entry else None, gate_spread if name == 'setup' else None)
                    for title in RESET_CLASSES[(scope, mode)]:
                        entry = figures['reset'].get(title)
                        clock = reset_clock(title, mode)
                        for name in ('recovery', 'removal'):
                            value = entry[name] if entry else None
                            spread = spreads.get(clock, (0.0, ''))[0] if name == 'recovery' else None
                            self.judge_slack(scope, mode, corner, name, f'reset {title}',
                                             None if value is None else (value, ''), spread)
                    spread_text = ', '.join(f'{clock} {spreads[clock][0]:.3f} ns at {spreads[clock][1]}'
                                            for clock in clocks if clock in spreads)
                    check.say(f'  {corner:6s} {mode:5s} spread: {spread_text}; gates take the largest')
            self.judge_trees(scope)

    def judge_slack(self, scope, mode, corner, name, title, entry, spread=None):
        label = f'  {corner:6s} {mode:5s} {name:9s} {title:42s}'
        if entry is None or entry[0] is None:
            self.check.say(f'{label} {"-":>9s}  missing')
            self.check.fail(f'{scope} {mode} {corner}: no {name} figure for {title}')
            return
        timer, endpoint = entry
        slack = timer - (spread or 0.0)
        verdict = '' if slack >= 0 else '  FAIL'
        spread_text = f'{spread:9.3f}' if spread is not None else f'{"-":>9s}'
        self.check.say(f'{label} {timer:9.3f} {spread_text} {slack:9.3f}  {endpoint}{verdict}')
        if slack < 0:
            self.check.fail(f'{scope} {mode} {corner}: {name} {slack:.3f} ns on {title}')

    # Judge skew and insertion under the class bound
    # Skew moves each register's nominal mid arrival later by its own late increment for the latest
    # and earlier by its own early increment for the earliest; insertion is the latest late bounded
    # arrival with the derate, against the limit itself.
    def judge_trees(self, scope):
        check = self.check
        check.say(f'  Clock trees under the class bound, {SCOPE_TITLE[scope]}')
        check.say(f'  {"corner":6s} {"mode":5s} {"clock":8s} {"figure":22s} {"sinks":>6s} {"value_ns":>9s} '
                  f'{"limit_ns":>9s}  verdict')
        levels = {'flat': ('partition', 'top'), 'vdp_partition': ('partition',), 'vdp_top': ('top',)}[scope]
        for corner in CORNERS:
            for mode in MODES:
                paired = self.paired_arrivals(scope, 'class', mode, corner)
                if paired is None:
                    check.fail(f'{scope} class {mode} {corner}: no clock pin arrivals to measure the trees')
                    continue
                for clock in LEVEL_CLOCKS.get(scope, CLOCKS)[mode]:
                    skew_limit, partition_limit, top_limit = TREE_LIMITS[clock]
                    sinks = [(pin, nominal, bounded) for (pin_clock, _, pin), (nominal, bounded) in paired.items()
                             if pin_clock == clock and nominal[1] == 'register']
                    for level in levels:
                        if clock in ('clk_bf', 'clk_apb') and level == 'partition':
                            continue
                        limit = partition_limit if level == 'partition' else top_limit
                        lates = [(bounded[3], pin) for pin, nominal, bounded in sinks if nominal[0] == level]
                        if not lates:
                            check.fail(f'{scope} {mode} {corner}: no {clock} registers at {level} level')
                            continue
                        late, pin = max(lates)
                        verdict = 'met' if late <= limit else 'FAIL'
                        check.say(f'  {corner:6s} {mode:5s} {clock:8s} {"insertion, " + level:22s} {len(lates):6d} '
                                  f'{late:9.3f} {limit:9.3f}  {verdict} {pin}')
                        if verdict == 'FAIL':
                            check.fail(f'{scope} {mode} {corner}: {clock} insertion {late:.3f} ns at {level} '
                                       f'registers against {limit} ns')
                    if not sinks:
                        check.fail(f'{scope} {mode} {corner}: no {clock} registers for the skew')
                        continue
                    latest = max(((nominal[2] + nominal[3]) / 2 + bounded[3] - nominal[3], pin)
                                 for pin, nominal, bounded in sinks)
                    earliest = min(((nominal[2] + nominal[3]) / 2 - (nominal[2] - bounded[2]), pin)
                                   for pin, nominal, bounded in sinks)
                    middle = [(nominal[2] + nominal[3]) / 2 for _, nominal, _ in sinks]
                    skew = latest[0] - earliest[0]
                    verdict = 'met' if skew <= skew_limit else 'FAIL'
                    check.say(f'  {corner:6s} {mode:5s} {clock:8s} {"skew, bounded":22s} {len(sinks):6d} {skew:9.3f} '
                              f'{skew_limit:9.3f}  {verdict} (latest {latest[0]:.3f} {latest[1]}, '
                              f'earliest {earliest[0]:.3f} {earliest[1]})')
                    check.say(f'  {corner:6s} {mode:5s} {clock:8s} {"skew, nominal":22s} {len(sinks):6d} '
                              f'{max(middle) - min(middle):9.3f} {skew_limit:9.3f}  for the record')
                    if verdict == 'FAIL':
                        check.fail(f'{scope} {mode} {corner}: {clock} bounded skew {skew:.3f} ns against {skew_limit} ns')

    # Report the nominal figures, and the bound on every net
    def report_figures(self):
        check = self.check
        check.say()
        check.say('Nominal wires (coupling as ground), flat, reset classes against the floors (for the record)')
        check.say(f'  {"mode":5s} {"reset class":38s} {"recovery_slow":>13s} {"removal_fast":>13s}')
        for mode in MODES:
            slow = self.sessions.get(('flat', 'nominal', mode, 'slow'), {}).get('reset', {})
            fast = self.sessions.get(('flat', 'nominal', mode, 'fast'), {}).get('reset', {})
            for title in RESET_CLASSES[('flat', mode)]:
                recovery = slow.get(title, {}).get('recovery')
                removal = fast.get(title, {}).get('removal')
                if recovery is None or removal is None:
                    check.fail(f'flat nominal {mode}: no recovery or removal figure for {title}')
                    continue
                notes = []
                if recovery < RECOVERY_FLOOR:
                    notes.append(f'recovery under the {RECOVERY_FLOOR} ns floor')
                if removal < REMOVAL_FLOOR:
                    notes.append(f'removal under the {REMOVAL_FLOOR} ns floor')
                check.say(f'  {mode:5s} {title:38s} {recovery:13.3f} {removal:13.3f}  {", ".join(notes) or "floors met"}')
        for mode in MODES:
            for corner in CORNERS:
                tree = self.sessions.get(('flat', 'nominal', mode, corner), {}).get('tree', {})
                for title, (pins, farthest, nearest) in tree.items():
                    check.say(f'  {mode:5s} {corner:4s} tree {title:33s} farthest {farthest:.3f} nearest {nearest:.3f}')
        check.say('  Clock trees on nominal wires, flat, registers of both edges (for the record)')
        for corner in CORNERS:
            for mode in MODES:
                figures = self.sessions.get(('flat', 'nominal', mode, corner), {})
                for (clock, level), entry in sorted(figures.get('insertion', {}).items()):
                    check.say(f'  {corner:6s} {mode:5s} {clock:8s} insertion, {level:9s} {entry["sinks"]:6d} '
                              f'{entry["late"]:9.3f} {entry["limit"]:9.3f}')
                for clock, entry in sorted(figures.get('skew', {}).items()):
                    check.say(f'  {corner:6s} {mode:5s} {clock:8s} skew, mid arrivals   {entry["sinks"]:6d} '
                              f'{entry["skew"]:9.3f} {entry["limit"]:9.3f}')
        check.say()
        check.say('Every net bounded, flat, worst figures (not judged); setup loses the crosstalk spread as above')
        check.say(f'  {"corner":6s} {"mode":5s} {"check":6s} {"clock":8s} {"timer_ns":>9s} {"spread_ns":>9s} '
                  f'{"slack_ns":>9s}  endpoint')
        for corner in CORNERS:
            for mode in MODES:
                figures = self.sessions.get(('flat', 'all', mode, corner))
                if figures is None:
                    check.fail(f'flat all-nets bound {mode} {corner}: no session figures')
                    continue
                spreads = self.spreads('flat', 'all', mode, corner) or {}
                for name in ('setup', 'hold'):
                    for clock in CLOCKS[mode]:
                        entry = figures['checks'].get((clock, name))
                        if entry is None or entry[0] is None:
                            check.fail(f'flat all-nets bound {mode} {corner}: no {name} figure for {clock}')
                            continue
                        slack, endpoint = entry
                        spread = spreads.get(clock, (0.0, ''))[0] if name == 'setup' else 0.0
                        spread_text = f'{spread:9.3f}' if name == 'setup' else f'{"-":>9s}'
                        check.say(f'  {corner:6s} {mode:5s} {name:6s} {clock:8s} {slack:9.3f} {spread_text} '
                                  f'{slack - spread:9.3f}  {endpoint}')

    # Report how much coupling each factor took, by class of the victim
    def report_factors(self):
        check = self.check
        check.say()
        check.say('Coupling factors: late k = 1 + min(2, 2 tv/ta), early k = 1 - min(2, 2 tv/ta), tv the victim\'s '
                  'slowest and ta the aggressor\'s fastest pin slew at the corner, merged over both modes and every '
                  'session of the level')
        check.say(f'  {"level":13s} {"corner":6s} {"bound":5s} {"class":11s} {"coupling_fF":>11s} {"k>2_late":>8s} '
                  f'{"largest_k":>9s} {"quiet_aggr_fF":>17s} {"quiet_victim_fF":>17s} {"no_slew_fF":>10s} '
                  f'{"uncounted_fF":>17s}')
        for level in LEVELS:
            for corner in CORNERS:
                path = self.path('factors', level, corner, suffix='json')
                if not os.path.isfile(path):
                    check.fail(f'{level} {corner}: no factor statistics {path}')
                    continue
                with open(path) as stream:
                    statistics = json.load(stream)[corner]
                for bound, classes in statistics['bounds'].items():
                    for name, figures in classes.items():
                        total = figures['coupling_ff']
                        share = figures['above_two_ff'] / total if total else 0.0
                        check.say(f'  {level:13s} {corner:6s} {bound:5s} {name:11s} {total:11.1f} {share:8.1%} '
                                  f'{figures["largest_late"]:9.2f} {with_share(figures["quiet_aggressor_ff"], total)} '
                                  f'{with_share(figures["quiet_victim_ff"], total)} {figures["unknown_ff"]:10.1f} '
                                  f'{with_share(figures["uncounted_ff"], total)}')
                check.say(f'  {level} {corner}: {statistics["unknown_nets"]} nets of the extraction have no slew '
                          f'from the timer and take the limits')
        check.say('  k>2_late: share of the coupling whose aggressor is more than twice as fast as the victim '
                  '(2 tv/ta > 1); quiet_aggr_fF: coupling at factor 1 against an aggressor that holds a constant in '
                  'each mode; quiet_victim_fF: at factor 1 on a victim that does; no_slew_fF: at the limits for want '
                  'of a slew; uncounted_fF: early factors below zero at nodes held at zero')

    # Peak glitch on every class net: charge sharing as a screen, then the holding driver
    def judge_glitch(self):
        check = self.check
        thresholds = liberty_thresholds(os.path.join(self.arguments.stdcell_dir, 'sg13g2_stdcell_slow_1p08V_125C.lib'))
        threshold = min(thresholds['slew_lower_threshold_pct_rise'], thresholds['slew_lower_threshold_pct_fall']) / 100
        swing = (min(thresholds['slew_upper_threshold_pct_rise'], thresholds['slew_upper_threshold_pct_fall'])
                 - max(thresholds['slew_lower_threshold_pct_rise'], thresholds['slew_lower_threshold_pct_fall'])) / 100
        swing /= thresholds['slew_derate_from_library']
        check.say()
        check.say(f'Glitch on quiet clock and reset nets, threshold {threshold:.0%} of the supply: '
                  f'slew_lower_threshold_pct of {os.path.basename(self.arguments.stdcell_dir)}/'
                  f'sg13g2_stdcell_slow_1p08V_125C.lib (revision of the kit)')
        check.say(f'  Screen V*Cc/(Cc+Cg), the larger of both corners. Over it: sum of Cc_i/(Cc+Cg) * (tau/t_i) * '
                  f'(1 - exp(-t_i/tau)) at the fast corner, tau = (R_drive + R_wire) * (Cc + Cg), t_i = the '
                  f'aggressor\'s fastest slew / {swing:.2f}')
        for level in LEVELS:
            nets = self.coupling[level]['class_nets']
            records = {corner: self.net_data.get((level, corner), {}) for corner in CORNERS}
            fast_slews = self.slews.get((level, 'fast'), {})
            worst = {}
            over = []
            failed = []
            table = {}
            quiet_aggressors = 0
            unknown_aggressors = 0
            no_driver = 0
            for name, entry in nets.items():
                cc = entry['cc_ff']
                grounds = {}
                for corner in CORNERS:
                    victim = records[corner].get(name)
                    if victim is None:
                        check.fail(f'{level} {corner}: no timing data for class net {name}')
                        break
                    grounds[corner] = entry['cg_wire_ff'] + float(victim['receiver_capacitance']) * 1000.0
                if len(grounds) != len(CORNERS):
                    continue
                screen = max(cc / (cc + ground) if cc + ground > 0 else 0.0 for ground in grounds.values())
                estimate = None
                if screen > threshold:
                    resistance = slew(records['fast'][name]['drive_resistance'])
                    if resistance is None:
                        no_driver += 1
                    else:
                        total = cc + grounds['fast']
                        tau = (resistance + entry['r_wire_ohm'] / 1000.0) * total * 1e-3
                        estimate = 0.0
                        for aggressor, value in entry['aggressors'].items():
                            item = fast_slews.get(aggressor)
                            if item is not None and len(item['values']) == 1 and item['values'] != {'X'}:
                                quiet_aggressors += 1
                                continue
                            fastest = None if item is None else item['fastest']
                            if fastest is None and item is not None:
                                fastest = item['fastest_any']
                            if fastest is None:
                                unknown_aggressors += 1
                                share = 1.0
                            else:
                                edge = fastest / swing
                                share = 1.0 if edge <= 0 or tau <= 0 else tau / edge * (1.0 - math.exp(-edge / tau))
                            estimate += value / total * share
                glitch = screen if estimate is None else min(screen, estimate)
                if screen > threshold:
                    over.append((name, entry['class'], screen, estimate))
                    if glitch > threshold:
                        failed.append((name, entry['class'], screen, estimate))
                table[name] = (screen, estimate, glitch)
                current = worst.get(entry['class'])
                if current is None or glitch > current[1]:
                    worst[entry['class']] = (name, glitch, screen, estimate, cc)
            check.say(f'  {level}: {len(nets)} class nets, {len(over)} over the screen, {len(failed)} still over '
                      f'with the holding driver; {no_driver} over the screen without a known drive resistance; '
                      f'{quiet_aggressors} couplings of nets over the screen to aggressors that never switch (0), '
                      f'{unknown_aggressors} to aggressors without a slew (taken at the screen)')
            for name, net_class, screen, estimate in sorted(failed, key=lambda item: -min(item[2], item[3] or 9))[:10]:
                text = 'no holding driver known' if estimate is None else f'holding driver {estimate:.1%}'
                check.say(f'    over: {name} ({net_class}) screen {screen:.1%}, {text}')
            for net_class in CLASSES:
                if net_class not in worst:
                    check.fail(f'{level}: no glitch figure for {net_class}')
                    continue
                name, glitch, screen, estimate, cc = worst[net_class]
                estimate_text = '-' if estimate is None else f'{estimate:.1%}'
                counted = sum(1 for item in over if item[1] == net_class)
                still = sum(1 for item in failed if item[1] == net_class)
                check.say(f'    worst {net_class:11s} {glitch:6.1%} of the supply, margin {threshold - glitch:6.1%} '
                          f'(Cc {cc:.2f} fF, screen {screen:.1%}, holding driver {estimate_text}) {name}; '
                          f'{counted} over the screen, {still} still over')
            for net_class in CLASSES:
                members = [item for item in failed if item[1] == net_class]
                counted = sum(1 for item in over if item[1] == net_class)
                if not members:
                    continue
                name, _, screen, estimate = max(members, key=lambda item: min(item[2], item[3] or item[2]))
                glitch = screen if estimate is None else min(screen, estimate)
                check.fail(f'{level}: {len(members)} of {counted} {net_class} nets over the screen stay over '
                           f'the {threshold:.0%} glitch threshold, worst {name} {glitch:.1%}')
            path = os.path.join(self.work, f'glitch_{level}.tsv')
            with open(path, 'w') as stream:
                stream.write('net\tclass\tcc_ff\tscreen\tholding_driver\tglitch\tverdict\n')
                for name, entry in sorted(nets.items()):
                    if name not in table:
                        continue
                    screen, estimate, glitch = table[name]
                    verdict = 'over' if glitch > threshold else 'under'
                    stream.write(f'{name}\t{entry["class"]}\t{entry["cc_ff"]:.3f}\t{screen:.4f}\t'
                                 f'{"-" if estimate is None else f"{estimate:.4f}"}\t{glitch:.4f}\t{verdict}\n')
            check.say(f'    every class net: {path}')

    # Record the most coupled clock and reset nets with their largest aggressors
    def report_record(self):
        check = self.check
        check.say()
        check.say('Most coupled class nets, with slowest (victim) and fastest (aggressor) slews at the slow corner')
        for level in LEVELS:
            nets = self.coupling[level]['class_nets']
            records = self.net_data.get((level, 'slow'), {})
            slews = self.slews.get((level, 'slow'), {})
            for family in ('clock', 'reset'):
                members = [(entry['cc_ff'], name) for name, entry in nets.items() if entry['class'].startswith(family)]
                check.say(f'  {level}, {family} nets by total coupling')
                for cc, name in sorted(members, reverse=True)[:self.arguments.record_count]:
                    entry = nets[name]
                    receiver = float(records.get(name, {}).get('receiver_capacitance', 0.0))
                    ratio = cc / (cc + entry['cg_wire_ff'] + receiver * 1000.0)
                    check.say(f'    {name} ({entry["class"]}): Cc {cc:.2f} fF, Cc/(Cc+Cg) {ratio:.1%}, '
                              f'driver {records.get(name, {}).get("cell", "-")}, slowest slew '
                              f'{self.ns(slews.get(name, {}).get("slowest"))}')
                    aggressors = sorted(entry['aggressors'].items(), key=lambda item: -item[1])[:3]
                    for aggressor, value in aggressors:
                        check.say(f'      {aggressor}: {value:.2f} fF, fastest slew '
                                  f'{self.ns(slews.get(aggressor, {}).get("fastest"))}')

    @staticmethod
    def ns(value):
        return 'none (quiet)' if value is None else f'{value:.3f} ns'

    def execute(self):
        os.makedirs(self.work, exist_ok=True)

        # Start from an empty folder, so that no figure of an earlier run is read
        for name in os.listdir(self.work):
            path = os.path.join(self.work, name)
            if os.path.isfile(path):
                os.remove(path)
        check = self.check
        for path, what in ((self.arguments.partition_odb, 'partition layout'), (self.arguments.top_odb, 'top layout'),
                           (self.arguments.rules, 'extraction rules'),
                           (os.path.join(self.arguments.partition_views, 'vdp_partition_slow.lib'), 'partition view'),
                           (os.path.join(self.arguments.partition_views, 'vdp_partition_fast.lib'), 'partition view')):
            if not os.path.isfile(path):
                check.fail(f'missing {what} {path}')
        if check.reasons:
            return self.finish()
        if not self.prove_min_max():
            return self.finish()
        if not self.extract():
            return self.finish()
        try:
            self.write_boundary()
            if not self.time_sessions():
                return self.finish()
        except (OSError, ValueError) as error:
            check.fail(f'timing sessions: {error}')
            return self.finish()
        self.judge_timing()
        self.report_figures()
        try:
            self.report_factors()
            self.judge_glitch()
            self.report_record()
        except (OSError, ValueError, KeyError) as error:
            check.fail(f'factors, glitch and record: {error}')
        return self.finish()

    def finish(self):
        elapsed = time.monotonic() - START
        with open(os.path.join(self.work, 'report.txt'), 'w') as stream:
            stream.write('\n'.join(self.check.lines) + '\n')
        if self.check.reasons:
            print(f'check_crosstalk: FAIL ({len(self.check.reasons)} reasons: '
                  + '; '.join(self.check.reasons)
                  + f') after {elapsed:.0f} s', flush=True)
            return 1
        print(f'check_crosstalk: PASS after {elapsed:.0f} s', flush=True)
        return 0


def main():
    parser = argparse.ArgumentParser(description='Bound crosstalk on the routed layouts of both levels.')
    parser.add_argument('--project', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--partition-odb', required=True)
    parser.add_argument('--top-odb', required=True)
    parser.add_argument('--partition-sdc', default='')
    parser.add_argument('--top-sdc', default='')
    parser.add_argument('--partition-views', required=True, help='folder of the partition\'s timing views')
    parser.add_argument('--stdcell-dir', required=True)
    parser.add_argument('--sram-lib', required=True, help='SRAM Liberty path up to the corner')
    parser.add_argument('--rules', required=True)
    parser.add_argument('--layout-tool', required=True)
    parser.add_argument('--sta', required=True)
    parser.add_argument('--net-classes', required=True, help='the flow\'s net class script, used when it exists')
    parser.add_argument('--fallback-classes', required=True)
    parser.add_argument('--cores', type=int, default=8)
    parser.add_argument('--layout-threads', type=int, default=4)
    parser.add_argument('--session-timeout', type=int, default=1800)
    parser.add_argument('--cc-model', type=int, default=10)
    parser.add_argument('--record-count', type=int, default=5)
    arguments = parser.parse_args()
    arguments.project = os.path.abspath(arguments.project)
    return CrosstalkCheck(arguments).execute()


if __name__ == '__main__':
    sys.exit(main())
