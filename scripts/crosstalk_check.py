#!/usr/bin/env python3
# Crosstalk bound on the routed layouts of both levels

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

LEVELS = ('vdp_partition', 'vdp_top')
CLASSES = ('clock_trunk', 'clock_leaf', 'reset_trunk', 'reset_leaf')
BOUNDED = ','.join(CLASSES)
MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')
CLOCKS = {'func': ('clk_dsp', 'clk_bf', 'clk_apb'), 'shift': ('scan_clk',)}
LEVEL_CLOCKS = {'vdp_partition': {'func': ('clk_dsp',), 'shift': ('scan_clk',)}}
# Skew, insertion at partition registers, insertion at top registers, ns
TREE_LIMITS = {'clk_dsp': (0.7, 5.0, 3.0), 'clk_bf': (0.5, 2.7, 2.7), 'clk_apb': (0.5, 2.7, 2.7),
               'scan_clk': (0.5, 2.7, 2.7)}
INSERTION_MARGIN = 0.05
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
BOUND_SKEW_LINE = re.compile(r'^(clk_dsp|clk_bf|clk_apb|scan_clk)\s+all\s+(\d+)\s+(\S+)\s+(\S+)\s+-\s+(\S+)\s+bound skew (\S+)')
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
               'bound_skew': {}, 'verdict': None, 'failures': [], 'unannotated': []}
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
            match = BOUND_SKEW_LINE.match(text)
            if match:
                figures['bound_skew'][match.group(1)] = {
                    'sinks': int(match.group(2)), 'early': number(match.group(3)), 'late': number(match.group(4)),
                    'limit': number(match.group(5)), 'skew': number(match.group(6))}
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


class CrosstalkCheck:
    def __init__(self, arguments):
        self.arguments = arguments
        self.work = os.path.abspath(arguments.work)
        self.check = Check()
        self.sessions = {}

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
            for suffix in ('.spef', '.v', '_classes.tsv'):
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

    # Write the bounded parasitics of each level
    def transform(self):
        progress('writing the bounded parasitics of both levels')
        commands = {}
        for level in LEVELS:
            commands[level] = [sys.executable, os.path.join(self.arguments.project, 'scripts', 'crosstalk_spef.py'),
                               '--spef', os.path.join(self.work, f'{level}.spef'),
                               '--classes', os.path.join(self.work, f'{level}_classes.tsv'),
                               '--bound', f'class={BOUNDED}', '--bound', 'all=all',
                               '--out', os.path.join(self.work, level),
                               '--summary', os.path.join(self.work, f'{level}_coupling.json')]
        with concurrent.futures.ThreadPoolExecutor(len(commands)) as pool:
            futures = {level: pool.submit(run, command, os.path.join(self.work, f'transform_{level}.log'), None,
                                          self.arguments.session_timeout)
                       for level, command in commands.items()}
        for level, future in futures.items():
            log = os.path.join(self.work, f'transform_{level}.log')
            with open(log) as stream:
                for text in stream:
                    if text.startswith('crosstalk_spef: FAIL'):
                        self.check.fail(f'{level}: {text[len("crosstalk_spef: FAIL "):].strip()}')
                    elif 'couplings of' in text:
                        self.check.say(f'  {level}: {text[len("crosstalk_spef: "):].strip()}')
            if future.result() != 0 and not self.check.reasons:
                self.check.fail(f'bounding the parasitics of {level} ended with {future.result()}, see {log}')
        return not self.check.reasons

    # Net lists for the timing sessions: every class net and its aggressors
    def write_net_lists(self):
        self.coupling = {}
        for level in LEVELS:
            with open(os.path.join(self.work, f'{level}_coupling.json')) as stream:
                self.coupling[level] = json.load(stream)
            names = set(self.coupling[level]['class_nets'])
            for entry in self.coupling[level]['class_nets'].values():
                names.update(entry['aggressors'])
            with open(os.path.join(self.work, f'{level}_nets.txt'), 'w') as stream:
                stream.write(''.join(f'{name}\n' for name in sorted(names)))

    def session_env(self, scope, bound, mode, corner):
        arguments = self.arguments
        env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_PROJECT=arguments.project,
                   FLAT_STDCELL_DIR=arguments.stdcell_dir, FLAT_SRAM_LIB=arguments.sram_lib,
                   FLAT_LEVEL=scope, FLAT_CLOCK_TREE='0' if bound == 'all' else '1',
                   FLAT_TOP_NETLIST=os.path.join(self.work, 'vdp_top.v'),
                   FLAT_PARTITION_NETLIST=os.path.join(self.work, 'vdp_partition.v'),
                   FLAT_PARTITION_VIEW_DIR=arguments.partition_views)
        for level, key in (('vdp_top', 'TOP'), ('vdp_partition', 'PARTITION')):
            if bound == 'nominal':
                env[f'FLAT_{key}_SPEF'] = os.path.join(self.work, f'{level}.spef')
            else:
                env[f'FLAT_{key}_SPEF'] = os.path.join(self.work, f'{level}_{bound}_max.spef')
                env[f'FLAT_{key}_SPEF_MIN'] = os.path.join(self.work, f'{level}_{bound}_min.spef')
        if bound == 'class':
            env['FLAT_BOUND_SKEW'] = '1'
        if scope != 'flat':
            env['FLAT_REPORT_SCRIPT'] = os.path.join(arguments.project, 'scripts', 'crosstalk_nets.tcl')
            env['CROSSTALK_NETS'] = os.path.join(self.work, f'{scope}_nets.txt')
            env['CROSSTALK_NET_DATA'] = os.path.join(self.work, f'nets_{scope}_{mode}_{corner}.tsv')
            driver = self.port_driver(scope, mode)
            if driver:
                env['CROSSTALK_PORT_DRIVER'] = driver
        return env

    def port_driver(self, scope, mode):
        # The driving cell that the level's constraints give every input, which holds a port's net
        path = os.path.join(self.arguments.project, 'constraints', f'{scope}_{mode}.sdc')
        with open(path) as stream:
            for text in stream:
                match = re.match(r'^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]', text)
                if match:
                    return f'{match.group(1)} {match.group(2)}'
        return None

    # Time every session, the flat ones first since they take longest
    def time_sessions(self):
        plan = []
        for bound in ('class', 'all', 'nominal'):
            for mode in MODES:
                for corner in CORNERS:
                    plan.append(('flat', bound, mode, corner))
        for scope in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    plan.append((scope, 'class', mode, corner))
        progress(f'timing {len(plan)} sessions, {self.arguments.cores} at a time')
        script = os.path.join(self.arguments.project, 'scripts', 'flat_timing.tcl')

        def session(key):
            scope, bound, mode, corner = key
            log = os.path.join(self.work, f'sta_{scope}_{bound}_{mode}_{corner}.log')
            started = time.monotonic()
            code = run([self.arguments.sta, '-no_init', '-no_splash', '-exit', '-threads', '1', script], log,
                       self.session_env(*key), self.arguments.session_timeout)
            progress(f'  {scope} {bound} {mode} {corner}: ended with {code} after {time.monotonic() - started:.0f} s')
            return code

        with concurrent.futures.ThreadPoolExecutor(self.arguments.cores) as pool:
            codes = dict(zip(plan, pool.map(session, plan)))
        for key, code in codes.items():
            scope, bound, mode, corner = key
            log = os.path.join(self.work, f'sta_{scope}_{bound}_{mode}_{corner}.log')
            figures = parse_session(log)
            self.sessions[key] = figures
            if code == 'timeout':
                self.check.fail(f'{scope} {bound} {mode} {corner}: timed out after {self.arguments.session_timeout} s')
            elif code not in (0, 1) or figures['verdict'] is None:
                self.check.fail(f'{scope} {bound} {mode} {corner}: session ended with {code} and no verdict, see {log}')
            for text in figures['failures']:
                if 'problems, mode' not in text:
                    self.check.fail(f'{scope} {bound} {mode} {corner}: {text[len("flat_timing: "):]}')

        # Every set of parasitics must annotate the nets that the extraction as read by the timer does
        reference = self.sessions.get(('flat', 'nominal', 'func', 'slow'), {}).get('unannotated')
        if not reference:
            self.check.fail('the nominal flat session reported no parasitic annotation')
            return
        for key, figures in self.sessions.items():
            if not figures['unannotated'] or max(figures['unannotated']) > reference[0]:
                self.check.fail(f'{" ".join(key)}: unannotated drivers {figures["unannotated"]} against '
                                f'{reference[0]} on the extraction as read')
        self.check.say(f'  unannotated drivers: {reference[0]} in the nominal flat session, at most that in every session')

    # Judge the class bound at each scope
    def judge_timing(self):
        check = self.check
        for scope in ('flat',) + LEVELS:
            check.say()
            check.say(f'Class bound (clock and reset nets late x2, early x0), {SCOPE_TITLE[scope]}')
            check.say(f'  {"mode":5s} {"check":9s} {"clock or class":38s} {"slack_ns":>9s}  endpoint')
            for mode in MODES:
                clocks = LEVEL_CLOCKS.get(scope, CLOCKS)[mode]
                for corner, checks in (('slow', ('setup', 'recovery')), ('fast', ('hold', 'removal'))):
                    figures = self.sessions.get((scope, 'class', mode, corner))
                    if figures is None:
                        continue
                    for clock in clocks:
                        for name in checks:
                            self.judge_slack(scope, mode, corner, name, clock, figures['checks'].get((clock, name)))
                    gating = 'setup' if corner == 'slow' else 'hold'
                    for title in GATING_CLASSES[scope]:
                        entry = figures['gating'].get(title)
                        self.judge_slack(scope, mode, corner, f'{gating}', f'gating, {title}',
                                         entry[gating] if entry else None)
                    reset_check = 'recovery' if corner == 'slow' else 'removal'
                    for title in RESET_CLASSES[(scope, mode)]:
                        entry = figures['reset'].get(title)
                        value = entry[reset_check] if entry else None
                        self.judge_slack(scope, mode, corner, reset_check, f'reset {title}',
                                         None if value is None else (value, ''))
            self.judge_trees(scope)

    def judge_slack(self, scope, mode, corner, name, title, entry):
        label = f'  {mode:5s} {name:9s} {title:38s}'
        if entry is None or entry[0] is None:
            self.check.say(f'{label} {"-":>9s}  missing')
            self.check.fail(f'{scope} {mode} {corner}: no {name} figure for {title}')
            return
        slack, endpoint = entry
        verdict = '' if slack >= 0 else '  FAIL'
        self.check.say(f'{label} {slack:9.3f}  {endpoint}{verdict}')
        if slack < 0:
            self.check.fail(f'{scope} {mode} {corner}: {name} {slack:.3f} ns on {title}')

    def judge_trees(self, scope):
        check = self.check
        check.say(f'  Clock trees under the class bound, slow corner, {SCOPE_TITLE[scope]}')
        check.say(f'  {"clock":8s} {"figure":22s} {"sinks":>6s} {"value_ns":>9s} {"limit_ns":>9s}  verdict')
        levels = {'flat': ('partition', 'top'), 'vdp_partition': ('partition',), 'vdp_top': ('top',)}[scope]
        for mode in MODES:
            figures = self.sessions.get((scope, 'class', mode, 'slow'))
            if figures is None:
                continue
            for clock in LEVEL_CLOCKS.get(scope, CLOCKS)[mode]:
                skew_limit, partition_limit, top_limit = TREE_LIMITS[clock]
                for level in levels:
                    if clock in ('clk_bf', 'clk_apb') and level == 'partition':
                        continue
                    limit = partition_limit if level == 'partition' else top_limit
                    entry = figures['insertion'].get((clock, level))
                    if entry is None or entry['late'] is None:
                        check.fail(f'{scope} {mode}: no insertion of {clock} at {level} registers')
                        continue
                    allowed = limit - INSERTION_MARGIN
                    verdict = 'met' if entry['late'] <= allowed else 'FAIL'
                    check.say(f'  {clock:8s} {"insertion, " + level:22s} {entry["sinks"]:6d} {entry["late"]:9.3f} '
                              f'{limit:9.3f}  {verdict} (at most {allowed:.3f})')
                    if verdict == 'FAIL':
                        check.fail(f'{scope}: {clock} insertion {entry["late"]:.3f} ns at {level} registers '
                                   f'against {limit} ns less {INSERTION_MARGIN * 1000:.0f} ps')
                entry = figures['bound_skew'].get(clock)
                if entry is None or entry['skew'] is None:
                    check.fail(f'{scope} {mode}: no bounded skew of {clock}')
                    continue
                verdict = 'met' if entry['skew'] <= skew_limit else 'FAIL'
                check.say(f'  {clock:8s} {"skew, bounded":22s} {entry["sinks"]:6d} {entry["skew"]:9.3f} '
                          f'{skew_limit:9.3f}  {verdict} (early {entry["early"]:.3f}, late {entry["late"]:.3f})')
                if verdict == 'FAIL':
                    check.fail(f'{scope}: {clock} bounded skew {entry["skew"]:.3f} ns against {skew_limit} ns')
                entry = figures['skew'].get(clock)
                if entry is not None:
                    check.say(f'  {clock:8s} {"skew, mid arrivals":22s} {entry["sinks"]:6d} {entry["skew"]:9.3f} '
                              f'{entry["limit"]:9.3f}  for the record')

    # Report the nominal reset figures against their floors, and the all-nets bound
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
        check.say()
        check.say('Every net bounded (all couplings late x2, early x0), flat, worst figures (not judged)')
        for mode in MODES:
            for corner, name in (('slow', 'setup'), ('fast', 'hold')):
                figures = self.sessions.get(('flat', 'all', mode, corner))
                if figures is None:
                    continue
                found = [(figures['checks'][(clock, name)], clock) for clock in CLOCKS[mode]
                         if (clock, name) in figures['checks'] and figures['checks'][(clock, name)][0] is not None]
                if not found:
                    check.fail(f'flat all-nets bound {mode} {corner}: no {name} figure')
                    continue
                for (slack, endpoint), clock in sorted(found):
                    check.say(f'  {mode:5s} {corner:4s} {name:5s} {clock:8s} {slack:9.3f}  {endpoint}')

    # Peak glitch by charge sharing on every class net, refined by the holding driver where it is over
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
        check.say(f'  Full-swing transition = Liberty slew / {swing:.2f} ({swing:.0%} of the swing between the slew thresholds)')
        self.net_data = {}
        for level in LEVELS:
            for corner in CORNERS:
                merged = {}
                for mode in MODES:
                    path = os.path.join(self.work, f'nets_{level}_{mode}_{corner}.tsv')
                    if not os.path.isfile(path):
                        check.fail(f'{level} {mode} {corner}: no net data {path}')
                        continue
                    for name, entry in read_net_data(path).items():
                        fast = slew(entry['slew_fast'])
                        slow_value = slew(entry['slew_slow'])
                        previous = merged.get(name)
                        capacitance = entry['receiver_capacitance']
                        record = {'driver': entry['driver'], 'cell': entry['cell'],
                                  'resistance': slew(entry['drive_resistance']),
                                  'slew_fast': fast, 'slew_slow': slow_value,
                                  'receiver_capacitance': None if capacitance == '-' else float(capacitance),
                                  'receiver_slew': slew(entry['receiver_slew'])}
                        if previous is None:
                            merged[name] = record
                            continue
                        # Take the fastest transition over both modes, and the slowest for the record
                        if fast is not None and (previous['slew_fast'] is None or fast < previous['slew_fast']):
                            previous['slew_fast'] = fast
                        if slow_value is not None and (previous['slew_slow'] is None or slow_value > previous['slew_slow']):
                            previous['slew_slow'] = slow_value
                        if record['receiver_slew'] is not None and (previous['receiver_slew'] is None
                                                                    or record['receiver_slew'] > previous['receiver_slew']):
                            previous['receiver_slew'] = record['receiver_slew']
                self.net_data[(level, corner)] = merged

        for level in LEVELS:
            nets = self.coupling[level]['class_nets']
            worst = {}
            over = []
            failed = []
            table = {}
            quiet_aggressors = 0
            for name, entry in nets.items():
                cc = entry['cc_ff']
                ratios = []
                refined = []
                for corner in CORNERS:
                    data = self.net_data.get((level, corner), {})
                    victim = data.get(name)
                    if victim is None or victim['receiver_capacitance'] is None:
                        check.fail(f'{level} {corner}: no timing data for class net {name}')
                        break
                    cg = entry['cg_wire_ff'] + victim['receiver_capacitance'] * 1000.0
                    ratios.append(cc / (cc + cg) if cc + cg > 0 else 0.0)
                    fastest = None
                    for aggressor in entry['aggressors']:
                        record = data.get(aggressor)
                        value = None if record is None else record['slew_fast']
                        if value is None or value <= 0:
                            if corner == 'slow':
                                quiet_aggressors += 1
                            continue
                        fastest = value if fastest is None else min(fastest, value)
                    if victim['resistance'] is not None and fastest is not None:
                        transition = fastest / swing
                        refined.append(victim['resistance'] * cc * 1e-3 / transition)
                    else:
                        refined.append(None)
                if len(ratios) != len(CORNERS):
                    continue
                sharing = max(ratios)
                glitch = sharing
                closer = None
                if sharing > threshold:
                    if None in refined:
                        closer = None
                    else:
                        closer = max(refined)
                        glitch = min(sharing, closer)
                    over.append((name, entry['class'], sharing, closer))
                    if closer is None or glitch > threshold:
                        failed.append((name, entry['class'], sharing, closer))
                table[name] = (sharing, closer, None if sharing > threshold and closer is None else glitch)
                current = worst.get(entry['class'])
                if current is None or glitch > current[1]:
                    worst[entry['class']] = (name, glitch, sharing, cc)
            check.say(f'  {level}: {len(nets)} class nets, {len(over)} over the threshold by charge sharing, '
                      f'{len(failed)} still over with the holding driver; {quiet_aggressors} aggressor couplings '
                      f'without a transition (constant in both modes) are taken as quiet')
            for name, net_class, sharing, closer in sorted(over, key=lambda item: -item[2])[:10]:
                text = 'no holding driver known' if closer is None else f'holding driver {closer:.1%}'
                check.say(f'    over: {name} ({net_class}) charge sharing {sharing:.1%}, {text}')
            for net_class in CLASSES:
                if net_class not in worst:
                    check.fail(f'{level}: no glitch figure for {net_class}')
                    continue
                name, glitch, sharing, cc = worst[net_class]
                check.say(f'    worst {net_class:11s} {glitch:6.1%} of the supply, margin {threshold - glitch:6.1%} '
                          f'(Cc {cc:.2f} fF, charge sharing {sharing:.1%}) {name}')
            for net_class in CLASSES:
                members = [item for item in failed if item[1] == net_class]
                if not members:
                    continue
                name, _, sharing, closer = max(members, key=lambda item: min(item[2], item[3] or item[2]))
                text = 'no holding driver known' if closer is None else f'{min(sharing, closer):.1%}'
                check.fail(f'{level}: {len(members)} {net_class} nets over the {threshold:.0%} glitch threshold, '
                           f'worst {name} {text}')
            path = os.path.join(self.work, f'glitch_{level}.tsv')
            with open(path, 'w') as stream:
                stream.write('net\tclass\tcc_ff\tcharge_sharing\tholding_driver\tglitch\tverdict\n')
                for name, entry in sorted(nets.items()):
                    if name not in table:
                        continue
                    sharing, closer, glitch = table[name]
                    verdict = 'over' if glitch is None or glitch > threshold else 'under'
                    stream.write(f'{name}\t{entry["class"]}\t{entry["cc_ff"]:.3f}\t{sharing:.4f}\t'
                                 f'{"-" if closer is None else f"{closer:.4f}"}\t'
                                 f'{"-" if glitch is None else f"{glitch:.4f}"}\t{verdict}\n')
            check.say(f'    every class net: {path}')

    # Record the most coupled clock and reset nets and the share of coupling from faster aggressors
    def report_record(self):
        check = self.check
        check.say()
        check.say('Most coupled class nets, slew at the slow corner, fastest driver transition over both modes')
        for level in LEVELS:
            nets = self.coupling[level]['class_nets']
            data = self.net_data.get((level, 'slow'), {})
            for family in ('clock', 'reset'):
                members = [(entry['cc_ff'], name) for name, entry in nets.items() if entry['class'].startswith(family)]
                check.say(f'  {level}, {family} nets by total coupling')
                for cc, name in sorted(members, reverse=True)[:self.arguments.record_count]:
                    entry = nets[name]
                    victim = data.get(name, {})
                    receiver = victim.get('receiver_capacitance') or 0.0
                    ratio = cc / (cc + entry['cg_wire_ff'] + receiver * 1000.0)
                    victim_slew = victim.get('slew_fast')
                    check.say(f'    {name} ({entry["class"]}): Cc {cc:.2f} fF, Cc/(Cc+Cg) {ratio:.1%}, '
                              f'driver {victim.get("cell", "-")} slew {self.ns(victim_slew)}')
                    aggressors = sorted(entry['aggressors'].items(), key=lambda item: -item[1])[:3]
                    for aggressor, value in aggressors:
                        record = data.get(aggressor, {})
                        check.say(f'      {aggressor}: {value:.2f} fF, slew {self.ns(record.get("slew_fast"))}')
            for corner in CORNERS:
                data = self.net_data.get((level, corner), {})
                for family in ('clock', 'reset'):
                    total = 0.0
                    faster = 0.0
                    for name, entry in nets.items():
                        if not entry['class'].startswith(family):
                            continue
                        victim_slew = data.get(name, {}).get('slew_fast')
                        for aggressor, value in entry['aggressors'].items():
                            total += value
                            aggressor_slew = data.get(aggressor, {}).get('slew_fast')
                            if victim_slew is not None and aggressor_slew is not None and aggressor_slew < victim_slew:
                                faster += value
                    share = faster / total if total else 0.0
                    check.say(f'  {level}, {corner}: {share:.1%} of the {family} nets\' coupling ({total:.0f} fF) '
                              f'is to aggressors faster than the victim')

    @staticmethod
    def ns(value):
        return '-' if value is None else f'{value:.3f} ns'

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
        if not self.transform():
            return self.finish()
        self.write_net_lists()
        self.time_sessions()
        self.judge_timing()
        self.report_figures()
        try:
            self.judge_glitch()
            self.report_record()
        except (OSError, ValueError, KeyError) as error:
            check.fail(f'glitch and record: {error}')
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
