#!/usr/bin/env python3
"""Figures of the top-level testbench's stop runs against their targets."""

import argparse
import json
import os
import re
import sys

from check_run import CheckError, run

# Figure, comparison and target of each run, a target in words naming another figure of the run
TARGETS = {
    "stop_restart": [
        ("stops_clk_bf", ">=", 60),
        ("stops_clk_dsp", ">=", 60),
        ("stop_window_cycles", "<=", 40000),
        ("records_checked", ">=", 1),
        ("records_lost", "==", 0),
        ("records_repeated", "==", 0),
        ("records_wrong", "==", 0),
        ("fifo_overflows", "==", 0),
        ("stop_acknowledge_cycles", "<=", 90),
        ("stop_longest_ns", "<=", 900),
        ("stops_at_longest", ">=", 1),
        ("emission_frozen_ns", "<=", "emission_frozen_bound_ns"),
    ],
    "stop_edges": [
        ("edge_overflows_single", "==", 0),
        ("edge_drops_at_duty", "==", 0),
        ("edge_past_ns", ">", 909),
        ("edge_overflows_past", "==", 1),
        ("edge_stops_at_longest", ">=", 1),
        ("edge_frozen_ns", "<=", "emission_frozen_bound_ns"),
        ("edge_overflows_back_to_back", "==", 0),
        ("edge_acknowledge_cycles", "<=", 90),
        ("edge_records_checked", ">=", 1),
        ("edge_records_lost", "==", 0),
        ("edge_records_repeated", "==", 0),
        ("edge_records_wrong", "==", 0),
    ],
}

# Figures printed without a target
REPORTED = {
    "stop_restart": ["stop_running_cycles", "emission_frozen_bound_ns"],
    "stop_edges": ["edge_ready_window", "edge_ready_high_at_duty", "edge_ready_high_below", "edge_drops_below",
                   "edge_running_cycles", "emission_frozen_bound_ns"],
}

COMPARE = {">=": lambda a, b: a >= b, "<=": lambda a, b: a <= b, "==": lambda a, b: a == b, ">": lambda a, b: a > b}


def progress(text):
    print(f"stop_restart: {text}", flush=True)


def build(arguments):
    # Find the runs in the bench description
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    entries = {}
    for test in arguments.test:
        found = [entry for entry in bench["plusargs"] if f"+test={test}" in entry.split()]
        if len(found) != 1:
            raise CheckError(f"{len(found)} bench runs named {test} in {arguments.design}")
        entries[test] = found[0]
    period = design["clocks"][0]["period_ns"]
    files = design["files"] + arguments.model + bench["files"]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # Build the bench as the sign-off bench check does
    progress(f"building {bench['top']} from {len(files)} files")
    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", objects] + [f"+define+{name}" for name in arguments.define] + files
    if run(command, os.path.join(arguments.work, "build.log"), arguments.build_timeout) != 0:
        raise CheckError(f"bench build failed, see {arguments.work}/build.log")
    return os.path.join(objects, f"V{bench['top']}"), entries, period


def run_test(arguments, binary, entry, period, test):
    # Run it from the project root, with the clock period last
    log_path = os.path.join(arguments.work, f"{test}.log")
    command = [binary] + entry.split() + [f"+period_ns={period}"]
    progress(f"running {' '.join(command[1:])}")
    run(command, log_path, arguments.run_timeout, echo=("FIGURE", "BENCH"))
    return log_path


def read_figures(log_path):
    # Take the FIGURE lines and the last line of the bench's own
    figures = {}
    verdict = "(no bench line)"
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.strip()
            if line.startswith("BENCH "):
                verdict = line
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
            if not match:
                raise CheckError(f"unparsed figure line: {line}")
            name = match.group(1)
            if name in figures:
                raise CheckError(f"figure {name} printed twice")
            figures[name] = int(match.group(2))
    return figures, verdict


def compare(test, log_path):
    # Compare the figures of one run with their targets
    figures, verdict = read_figures(log_path)
    progress(f"{test} run: {len(figures)} figures in {log_path}, bench says: {verdict}")
    failures = [] if verdict == "BENCH PASS" else [f"{test} bench run"]
    for name, comparison, target in TARGETS[test]:
        if name not in figures:
            raise CheckError(f"no line 'FIGURE {name} N' in {log_path}")
        if isinstance(target, str):
            if target not in figures:
                raise CheckError(f"no line 'FIGURE {target} N' in {log_path}")
            target = figures[target]
        value = figures[name]
        met = COMPARE[comparison](value, target)
        print(f"  {name:28s} {value:8d}   target {comparison} {target:<6d} {'met' if met else 'MISSED'}")
        if not met:
            failures.append(name)
    for name in REPORTED[test]:
        if name not in figures:
            raise CheckError(f"no line 'FIGURE {name} N' in {log_path}")
        print(f"  {name:28s} {figures[name]:8d}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/vdp_top.json")
    parser.add_argument("--test", action="append", choices=sorted(TARGETS),
                        help="bench run to check, stop_restart unless given, may be repeated")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a kit cell or macro")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", default="build/checks/stop_restart")
    parser.add_argument("--log", action="append", help="read the figures from this run log, without building, "
                        "one for each --test")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.test = arguments.test or ["stop_restart"]

    failures = []
    try:
        if arguments.log:
            if len(arguments.log) != len(arguments.test):
                raise CheckError(f"{len(arguments.log)} logs for {len(arguments.test)} runs")
            logs = arguments.log
        else:
            binary, entries, period = build(arguments)
            logs = [run_test(arguments, binary, entries[test], period, test) for test in arguments.test]
        for test, log_path in zip(arguments.test, logs):
            if not os.path.isfile(log_path):
                raise CheckError(f"missing run log {log_path}")
            failures += compare(test, log_path)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"stop_restart: cannot run: {error}", file=sys.stderr)
        print("stop_restart: FAIL")
        return 2

    if failures:
        print(f"stop_restart: FAIL, missed: {', '.join(failures)}")
        return 1
    print("stop_restart: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
