#!/usr/bin/env python3
"""Worst paths of a release build, as an RST fragment"""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("vdp_partition", "vdp_top")
CLASSES = ("setup", "hold", "recovery", "removal")

# The sign-off's fact file names the role of every endpoint; these roles make up each class.
TSV_ROLES = {
    "setup": ("max", ("setup", "output setup")),
    "hold": ("min", ("hold", "output hold")),
    "recovery": ("max", ("recovery",)),
    "removal": ("min", ("removal",)),
}

# Every clock gate stands behind vdp_clock_gate, whose cell is u_gate; its enable pin is GATE.
GATE_ENABLE = re.compile(r"(^|[./])u_gate/GATE$")

# Reports give four decimals, the fact file six.
TOLERANCE_NS = 0.00006

PIN_LINE = re.compile(r"(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
TIME_LINE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(\S.*?)\s*$")
EDGE_TEXT = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
GATING_LINE = re.compile(r"^gating\s+(.+?)\s+setup\s+(-?\d+\.\d+)\s+\d+ of\s+\d+\s+(\S+)"
                         r"\s+hold\s+(-?\d+\.\d+)\s+\d+ of\s+\d+\s+(\S+)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class BuildError(Exception):
    pass


def progress(message):
    print(f"release_paths: {message}", file=sys.stderr, flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise BuildError(f"missing {what} {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def clock_pin_time(line):
    match = PIN_LINE.search(line)
    if match:
        return float(match.group(1)), match.group(3)
    return None


def table_rows(lines):
    """(time, text, line) for every row of a path's table that carries a time."""
    rows = []
    for line in lines:
        pin = PIN_LINE.search(line)
        if pin:
            rows.append((float(pin.group(1)), "pin", pin.group(3), line))
            continue
        timed = TIME_LINE.search(line)
        if timed:
            rows.append((float(timed.group(2)), "text", timed.group(3), line))
    return rows


def launch_arrival(rows, startpoint, is_port):
    """Clock arrival at the startpoint after its edge, with the row it was read from."""
    edges = [row for row in rows if row[1] == "text" and EDGE_TEXT.match(row[2])]
    if not edges:
        return None, "not counted (no clock edge, a max or min delay ignoring latency)", None
    edge_time = edges[0][0]
    if is_port:
        external = [index for index, row in enumerate(rows) if row[2] == "input external delay"]
        if not external:
            raise BuildError(f"input port {startpoint} without an input external delay row")
        before = [row for row in rows[:external[0]]
                  if row[1] == "pin" or row[2].startswith("clock network delay")]
        if not before:
            return 0.0, "ideal, at the port", None
        row = before[-1]
        where = f"at reference pin {row[2]}" if row[1] == "pin" else row[2]
        return row[0] - edge_time, where, row[3]
    for row in rows:
        if row[1] == "pin" and row[2].startswith(startpoint + "/"):
            return row[0] - edge_time, row[2], row[3]
    raise BuildError(f"no clock pin row for startpoint {startpoint}")


def capture_arrival(rows):
    """Clock arrival at the endpoint's clock pin (or reference pin) after the capturing edge."""
    edges = [row for row in rows if row[1] == "text" and EDGE_TEXT.match(row[2])]
    if not edges:
        return None, "not counted (no clock edge, a max or min delay ignoring latency)", None
    edge_time = edges[0][0]
    clocked = [row for row in rows if row[1] == "pin" or row[2].startswith("clock network delay")]
    if not clocked:
        return 0.0, "ideal", None
    row = clocked[-1]
    return row[0] - edge_time, row[2], row[3]


def parse_report(path):
    """Every path of a report_checks report, with its class and clock arrivals."""
    text = read_text(path, "timing report")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    head = blocks[0].strip()
    if head and any(not line.startswith("[WARNING") for line in head.splitlines()):
        raise BuildError(f"{path}: text ahead of the first path: {head.splitlines()[0][:80]}")
    paths = []
    for block in blocks[1:]:
        lines = block.rstrip("\n").split("\n")
        fields = {}
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            found = [(index, line) for index, line in enumerate(lines) if line.startswith(key + ": ")]
            if len(found) != 1:
                raise BuildError(f"{path}: a path without exactly one '{key}' line, after {lines[0]}")
            index, line = found[0]
            value = line[len(key) + 2:].strip()
            # The description stands on the same line or on the next one.
            if key in ("Startpoint", "Endpoint"):
                match = re.match(r"^(\S+)\s*(\(.*\))?$", value)
                if not match:
                    raise BuildError(f"{path}: cannot read '{line}'")
                name, description = match.group(1), match.group(2)
                if description is None:
                    following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                    if not following.startswith("("):
                        raise BuildError(f"{path}: no description after '{line}'")
                    description = following
                fields[key] = (name, description, index)
            else:
                fields[key] = value
        slack_rows = [SLACK_LINE.match(line) for line in lines]
        slack_rows = [match for match in slack_rows if match]
        arrival_at = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        required_at = [index for index, line in enumerate(lines) if line.strip().endswith("data required time")]
        if len(slack_rows) != 1 or not arrival_at or not required_at:
            raise BuildError(f"{path}: path to {fields['Endpoint'][0]} is cut short (no slack, arrival or required time)")
        start_name, start_description, start_index = fields["Startpoint"]
        end_name, end_description, end_index = fields["Endpoint"]
        group, path_type = fields["Path Group"], fields["Path Type"]
        if path_type not in ("max", "min"):
            raise BuildError(f"{path}: path type {path_type} to {end_name}")
        if "recovery check" in end_description:
            check = "recovery"
        elif "removal check" in end_description:
            check = "removal"
        else:
            # A clock gate's enable (a clock gating check) counts as setup or hold, as in sta.tsv.
            check = "setup" if path_type == "max" else "hold"
        first_arrival = arrival_at[0]
        first_required = required_at[0]
        arrival_rows = table_rows(lines[:first_arrival])
        required_rows = table_rows(lines[first_arrival + 1:first_required])
        data_pins = [row[2] for row in arrival_rows if row[1] == "pin"]
        if not data_pins or not (data_pins[-1] == end_name or data_pins[-1].startswith(end_name + "/")):
            raise BuildError(f"{path}: the path to {end_name} does not end at one of its pins")
        launch, launch_where, launch_line = launch_arrival(arrival_rows, start_name, "input port" in start_description)
        capture, capture_where, capture_line = capture_arrival(required_rows)
        slack_line = [line for line in lines if SLACK_LINE.match(line)][0]
        excerpt = [lines[start_index], lines[start_index + 1] if start_description and not lines[start_index].rstrip().endswith(")") else None,
                   lines[end_index], lines[end_index + 1] if not lines[end_index].rstrip().endswith(")") else None,
                   f"Path Group: {group}", launch_line, capture_line, slack_line]
        paths.append({
            "start": start_name, "end": data_pins[-1], "group": group, "check": check,
            "slack": float(slack_rows[0].group(1)),
            "launch": launch, "launch_where": launch_where,
            "capture": capture, "capture_where": capture_where,
            "excerpt": [line for line in excerpt if line],
        })
    return paths


def read_facts(path):
    """Least slack of each class from the sign-off's fact file, which must be complete."""
    text = read_text(path, "fact file")
    lines = text.rstrip("\n").split("\n")
    if not lines or lines[-1] != "end":
        raise BuildError(f"{path} does not end with its 'end' line")
    least = {}
    worst = {}
    gating = {}
    for line in lines:
        words = line.split("\t")
        if words[0] == "slack":
            if len(words) < 7:
                raise BuildError(f"{path}: cannot read '{line[:80]}'")
            key = (words[1], words[2])
            try:
                slack = float(words[4])
            except ValueError:
                raise BuildError(f"{path}: cannot read '{line[:80]}'")
            if key not in least or slack < least[key][0]:
                least[key] = (slack, words[5], words[6])
            # A clock gate's enable: setup on the late side, hold on the early side.
            if GATE_ENABLE.search(words[5]) and words[2] in ("setup", "hold"):
                if words[1] not in gating or slack < gating[words[1]][0]:
                    gating[words[1]] = (slack, words[5], words[6])
        elif words[0] == "worst":
            worst[words[1]] = float(words[2])
    if set(worst) != {"max", "min"}:
        raise BuildError(f"{path} has no worst slack of both sides")
    by_class = {}
    for check, (side, roles) in TSV_ROLES.items():
        found = [least[(side, role)] for role in roles if (side, role) in least]
        by_class[check] = min(found) if found else None
    # Every level has clock gates, so a fact file without both sides of their enables is cut short.
    if set(gating) != {"max", "min"}:
        raise BuildError(f"{path} has no {' or '.join(side for side in ('max', 'min') if side not in gating)} "
                         f"check on a clock gate's enable (u_gate/GATE)")
    return by_class, worst, gating


def git(*arguments):
    try:
        result = subprocess.run(["git", "-C", PROJECT_DIR] + list(arguments), capture_output=True, check=False)
    except OSError as error:
        raise BuildError(f"cannot run git: {error}")
    if result.returncode != 0:
        raise BuildError(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def check_commit(build, commit):
    """Hold the sign-off's recorded hashes of the project's own inputs to the files of the commit."""
    try:
        full = git("rev-parse", "--verify", "--quiet", commit + "^{commit}").decode().strip()
    except BuildError:
        raise BuildError(f"commit {commit} is not in the repository of this script")
    for level in LEVELS:
        report = json.loads(read_text(os.path.join(build, "signoff", level, "report.json"), "sign-off report"))
        inputs = report.get("inputs")
        if not isinstance(inputs, dict):
            raise BuildError(f"{level}: the sign-off report lists no inputs")
        # Build products and kit files are not in the repository.
        tracked = sorted(path for path in inputs
                         if not path.startswith(("build/", "/", "..")))
        if not tracked:
            raise BuildError(f"{level}: the sign-off report lists no input from the repository")
        differing = [path for path in tracked
                     if hashlib.sha256(git("show", f"{full}:{path}")).hexdigest() != inputs[path]]
        if differing:
            raise BuildError(f"{level}: {len(differing)} of {len(tracked)} sign-off inputs differ from commit "
                             f"{commit}, such as {', '.join(differing[:3])}")
        progress(f"{level}: {len(tracked)} sign-off inputs equal to commit {commit}")


def timed_scenes(level_dir):
    """(mode, corner) pairs that the sign-off's slack check names."""
    report = json.loads(read_text(os.path.join(level_dir, "report.json"), "sign-off report"))
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise BuildError(f"{level_dir}/report.json has no slack check")
    scenes = []
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and (parts[1], parts[2]) not in scenes:
            scenes.append((parts[1], parts[2]))
    if not scenes:
        raise BuildError(f"{level_dir}/report.json names no mode and corner in its slack check")
    folders = sorted(os.path.relpath(folder, os.path.join(level_dir, "timing"))
                     for folder in glob.glob(os.path.join(level_dir, "timing", "*", "*")) if os.path.isdir(folder))
    unlisted = [folder for folder in folders if tuple(folder.split(os.sep)) not in scenes]
    if unlisted:
        raise BuildError(f"{level_dir}: timing folders that the slack check does not name: {', '.join(unlisted)}")
    return scenes


def worst_paths(level_dir, mode, corner):
    folder = os.path.join(level_dir, "timing", mode, corner)
    paths = parse_report(os.path.join(folder, "setup.rpt")) + parse_report(os.path.join(folder, "hold.rpt"))
    facts, worst, gating = read_facts(os.path.join(folder, "sta.tsv"))
    chosen = {}
    for check in CLASSES:
        candidates = [path for path in paths if path["check"] == check]
        fact = facts[check]
        if not candidates:
            if fact is not None:
                raise BuildError(f"{folder}: the fact file has {check} paths ({fact[0]:+.4f} ns) and the report none")
            chosen[check] = None
            continue
        best = min(candidates, key=lambda path: path["slack"])
        if fact is not None and best["slack"] > fact[0] + TOLERANCE_NS:
            # The report holds the worst paths of each path group only, so a class's worst endpoint
            # can sit in a group whose listed paths are all worse (a maximum delay from a port, say).
            # The row then comes from the fact file alone, and says so.
            chosen[check] = {"start": fact[2], "end": fact[1], "slack": fact[0], "from_facts": True,
                             "launch": None, "launch_where": "not in the report", "capture": None,
                             "capture_where": "not in the report", "excerpt": []}
            continue
        if fact is None or abs(fact[0] - best["slack"]) > TOLERANCE_NS:
            raise BuildError(f"{folder}: worst {check} {best['slack']:+.4f} ns in the report, "
                             f"{'none' if fact is None else f'{fact[0]:+.6f} ns'} in the fact file")
        chosen[check] = best
    # The least slack of each side must be among the paths read.
    for side, pair in (("max", ("setup", "recovery")), ("min", ("hold", "removal"))):
        read = [chosen[check]["slack"] for check in pair if chosen[check]]
        if not read or abs(min(read) - worst[side]) > TOLERANCE_NS:
            raise BuildError(f"{folder}: worst {side} slack {worst[side]:+.6f} ns is not among the report's paths")
    return chosen, gating


def flat_worst(path):
    text = read_text(path, "flat timing log")
    header = False
    verdict = None
    rows = []
    gating = []
    for line in text.splitlines():
        if re.match(r"^clock\s+check\s+slack_ns\s+worst endpoint", line):
            header = True
            continue
        match = re.match(r"^(\S+)\s+(setup|hold|recovery|removal)\s+(\S+)\s+(.*)$", line)
        if header and match:
            clock, check, slack, rest = match.groups()
            if slack == "-":
                continue
            if slack == "EMPTY":
                rows.append((check, None, clock, rest))
                continue
            try:
                rows.append((check, float(slack), clock, rest))
            except ValueError:
                raise BuildError(f"{path}: cannot read '{line}'")
        verdict_match = re.match(r"^flat_timing: (PASS|FAIL|INCOMPLETE)\b(.*)$", line)
        if verdict_match:
            verdict = verdict_match.group(1) + verdict_match.group(2)
        gating_match = GATING_LINE.match(line)
        if gating_match:
            group, setup, setup_pin, hold, hold_pin = gating_match.groups()
            gating.append((group, float(setup), setup_pin, float(hold), hold_pin))
        elif line.startswith("gating "):
            raise BuildError(f"{path}: cannot read '{line[:80]}'")
    if not header or not rows:
        raise BuildError(f"{path} has no table of worst endpoints")
    if not gating:
        raise BuildError(f"{path} has no line on the clock gates' enables")
    if verdict is None:
        raise BuildError(f"{path} has no verdict line (cut short?)")
    worst = {}
    for check in CLASSES:
        found = [row for row in rows if row[0] == check]
        empty = [row for row in found if row[1] is None]
        if empty:
            worst[check] = empty[0]
        elif found:
            worst[check] = min(found, key=lambda row: row[1])
        else:
            worst[check] = None
    return worst, verdict, gating


def literal(lines):
    return ["::", ""] + ["   " + line.rstrip() for line in lines] + [""]


def arrival_text(value, where):
    if value is None:
        return where
    if where.startswith("at reference pin"):
        return f"{value:.4f} (reference pin)"
    return f"{value:.4f}"


def escape(text):
    return text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def list_table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def fragment(build, command, commit, run):
    out = [f".. Generated by scripts/release_paths.py from the {run} of commit {commit}; edit the script, not this text.", "",
           f"This part is generated by ``scripts/release_paths.py`` (``{command}``, where ``BUILD`` is that run's "
           f"``build/`` folder) from the sign-off's timing reports and the flat check's logs of the {run} of "
           f"commit ``{commit}``.",
           "Each sign-off row is the worst path of its class in ``setup.rpt`` (setup, and recovery in path "
           "group asynchronous) or ``hold.rpt`` (hold and removal), and its slack equals the least slack "
           "of that class in the sign-off's ``sta.tsv``; where those reports list no path to that endpoint, "
           "the row comes from ``sta.tsv`` alone and says so. Setup and hold include output ports and "
           "maximum delay paths. Clock arrivals are the clock's arrival at the startpoint's and the "
           "endpoint's clock pin (at an input or output port, at the reference pin) less the time of its edge, "
           "in ns. The gating rows are the least slack of the enables of every clock gate (``u_gate/GATE``) "
           "in ``sta.tsv``, setup on the late side and hold on the early side; the setup and hold rows count "
           "them too.", ""]
    for level in LEVELS:
        level_dir = os.path.join(build, "signoff", level)
        scenes = timed_scenes(level_dir)
        for mode, corner in scenes:
            progress(f"{level} {mode} {corner}")
            chosen, gating = worst_paths(level_dir, mode, corner)
            out += [f".. rubric:: {level}, {mode}, {corner}", ""]
            rows = []
            for check in CLASSES:
                path = chosen[check]
                if path is None:
                    rows.append([check, "none", "no path of this class in the report or in sta.tsv", "", "", ""])
                    continue
                rows.append([check, f"{path['slack']:+.4f}", f"``{escape(path['start'])}``", f"``{escape(path['end'])}``",
                             arrival_text(path["launch"], path["launch_where"]),
                             arrival_text(path["capture"], path["capture_where"])])
            for side, check in (("max", "gating setup"), ("min", "gating hold")):
                slack, end, start = gating[side]
                rows.append([check, f"{slack:+.4f}", f"``{escape(start)}``", f"``{escape(end)}``",
                             "from ``sta.tsv``", "from ``sta.tsv``"])
            out += list_table(["Check", "Slack (ns)", "Startpoint", "Endpoint", "Launch clock (ns)", "Capture clock (ns)"],
                              rows, [8, 9, 30, 30, 9, 9])
            for check in CLASSES:
                path = chosen[check]
                if path is None:
                    continue
                if path.get("from_facts"):
                    out.append(f"Worst {check}: ``setup.rpt`` and ``hold.rpt`` list no path to "
                               f"``{escape(path['end'])}``, because they give each path group's worst paths "
                               f"only; its slack, endpoint and startpoint come from ``sta.tsv``.")
                    out.append("")
                    continue
                out.append(f"Worst {check}, from ``timing/{mode}/{corner}/{'setup' if check in ('setup', 'recovery') else 'hold'}.rpt``:")
                out.append("")
                out += literal(path["excerpt"])
    logs = sorted(glob.glob(os.path.join(build, "checks", "flat", "*.log")))
    if not logs:
        raise BuildError(f"no flat timing log in {build}/checks/flat")
    out += [".. rubric:: Flat timing over both levels", "",
            "The flat check's logs give the worst endpoint of each check for each clock, without "
            "startpoint or clock arrivals. The worst of each class over every clock of the session, then "
            "the worst enable of each group of clock gates (the clock column names the group):", ""]
    rows = []
    for log in logs:
        progress(f"flat {os.path.basename(log)}")
        worst, verdict, gating = flat_worst(log)
        session = os.path.splitext(os.path.basename(log))[0].replace("_", ", ")
        for check in CLASSES:
            row = worst[check]
            if row is None:
                rows.append([session, check, "none", "", "no path of this class in the log"])
            elif row[1] is None:
                rows.append([session, check, "EMPTY", row[2], escape(row[3])])
            else:
                rows.append([session, check, f"{row[1]:+.3f}", row[2], f"``{escape(row[3])}``"])
        for group, setup, setup_pin, hold, hold_pin in gating:
            rows.append([session, "gating setup", f"{setup:+.3f}", escape(group), f"``{escape(setup_pin)}``"])
            rows.append([session, "gating hold", f"{hold:+.3f}", escape(group), f"``{escape(hold_pin)}``"])
        rows.append([session, "verdict", "", "", escape(verdict.strip())])
    out += list_table(["Session", "Check", "Slack (ns)", "Clock", "Endpoint"], rows, [12, 8, 8, 8, 50])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", metavar="BUILD", help="build folder with signoff/ and checks/flat/")
    parser.add_argument("--commit", required=True, help="commit that the build was made from, such as aeeb461")
    parser.add_argument("--run", required=True, help="run that made the build, such as 'release run'")
    parser.add_argument("--output", "-o", help="RST file to write (default: standard output)")
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    # Name the build by its commit and run, never by a folder of the machine that ran it
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        parser.error(f"--commit {args.commit}: give a commit hash")
    if "/" in args.run or not args.run.strip():
        parser.error(f"--run '{args.run}': give the run's name, not a path")
    command = f"scripts/release_paths.py BUILD --commit {args.commit} --run {shlex.quote(args.run)}"
    if args.output:
        output = os.path.abspath(args.output)
        if os.path.commonpath([output, PROJECT_DIR]) != PROJECT_DIR:
            parser.error(f"--output {args.output} is outside the project; leave it out to print the text")
        command += f" -o {os.path.relpath(output, PROJECT_DIR)}"
    try:
        check_commit(build, args.commit)
        text = fragment(build, command, args.commit, args.run)
    except BuildError as error:
        print(f"release_paths: FAIL {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
        progress(f"wrote {args.output}")
    else:
        sys.stdout.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
