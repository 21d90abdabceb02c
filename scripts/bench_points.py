#!/usr/bin/env python3
"""Top-level testbench runs at another transform length, outside the sign-off bench list."""

import argparse
import json
import os
import re
import shlex
import sys
import time

from check_run import CheckError, run

PACKAGE = "rtl/vdp_pkg.sv"
RECORDS_LINE = re.compile(r"beats (\d+), records received (\d+), dropped (\d+), cut by resets (\d+), wrong (\d+)"
                          r"(?:, lost (\d+))?")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)")


def progress(text):
    print(f"bench_points: {text}", flush=True)


def package_copy(points, work):
    # Set the transform length in a copy of the package, which stands in for the original
    with open(PACKAGE) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter int FFT_POINTS = \d+;", f"parameter int FFT_POINTS = {points};", text)
    if count != 1:
        raise CheckError(f"no FFT_POINTS parameter in {PACKAGE}")
    path = os.path.join(work, "vdp_pkg.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def plusargs_of(bench, name):
    # Take a run's plusargs from the sign-off list where it stands there, so seeds follow it
    entries = [entry for entry in bench["plusargs"] if f"+test={name}" in entry.split()]
    if len(entries) > 1:
        raise CheckError(f"{len(entries)} bench runs named {name}")
    return entries[0].split() if entries else [f"+test={name}"]


def read_log(path):
    figures = {}
    records = None
    verdict = "(no BENCH line)"
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            if line.startswith("BENCH "):
                verdict = line
            match = FIGURE_LINE.fullmatch(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            match = RECORDS_LINE.search(line)
            if match:
                records = {key: int(value) for key, value in
                           zip(("beats", "received", "dropped", "cut", "wrong", "lost"), match.groups()) if value}
    return figures, records, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, required=True)
    parser.add_argument("--design", default="designs/vdp_top.json")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a kit cell or macro")
    parser.add_argument("--run", action="append", default=[], help="run name, as in +test=NAME")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    results = []
    try:
        if not arguments.run:
            raise CheckError("no run named")
        with open(arguments.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        os.makedirs(arguments.work, exist_ok=True)
        package = package_copy(arguments.points, arguments.work)
        files = arguments.model + [package] + [path for path in design["files"] if path != PACKAGE] + bench["files"]
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"missing source {path}")
        progress(f"FFT_POINTS {arguments.points}, {len(files)} files, runs: {' '.join(arguments.run)}")

        for name in arguments.run:
            plusargs = plusargs_of(bench, name) + [f"+period_ns={period}"]
            command = shlex.split(arguments.simulator.format(
                top=bench["top"], files=" ".join(shlex.quote(path) for path in files),
                plusargs=" ".join(shlex.quote(arg) for arg in plusargs)))
            log_path = os.path.join(arguments.work, f"{name}.log")
            progress(f"{name}: {' '.join(plusargs)}")
            start = time.time()
            code = run(command, log_path, arguments.timeout, echo=("FIGURE", "BENCH", "records received"))
            wall = time.time() - start
            figures, records, verdict = read_log(log_path)
            passed = code == 0 and verdict == "BENCH PASS"
            results.append((name, passed, wall, figures, records, verdict))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"bench_points: cannot run: {error}", file=sys.stderr)
        print("bench_points: FAIL")
        return 2

    # Summary, one run a line
    print(f"\nFFT_POINTS {arguments.points}")
    for name, passed, wall, figures, records, verdict in results:
        counts = "no record line" if records is None else \
            "records {received}, dropped {dropped}, cut {cut}, wrong {wrong}".format(**records) + \
            (", lost {lost}".format(**records) if "lost" in records else "")
        shown = ", ".join(f"{key} {value}" for key, value in figures.items())
        print(f"  {name:18s} {'pass' if passed else 'FAIL'}  {wall:7.1f} s  {counts}{'; ' + shown if shown else ''}")
        if not passed:
            print(f"  {'':18s} {verdict}")
    failed = [name for name, passed, *_ in results if not passed]
    print(f"bench_points: {'FAIL, ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
