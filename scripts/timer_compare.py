#!/usr/bin/env python3
"""Setup slack of one clock's worst endpoints in three timers"""

import argparse
import hashlib
import json
import os
import re
import sys

# Reports give four decimals, the timers' files six.
TOLERANCE_NS = 0.00006


class CompareError(Exception):
    pass


def progress(message):
    print(f"timer_compare: {message}", flush=True)


def read_lines(path, what):
    if not os.path.isfile(path):
        raise CompareError(f"missing {what} {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().rstrip("\n").split("\n")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_timer(path, what):
    """{endpoint: (slack, arrival, required, startpoint)} from timer_endpoints.tcl."""
    lines = read_lines(path, what)
    if lines[0] != "endpoint\tslack_ns\tarrival_ns\trequired_ns\tstartpoint":
        raise CompareError(f"{path} does not begin with the endpoint table's header")
    closing = lines[-1].split("\t")
    if closing[0] != "end" or len(closing) != 2 or not closing[1].isdigit():
        raise CompareError(f"{path} does not end with its 'end' line")
    ends = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split("\t")
        if len(words) != 5:
            raise CompareError(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            ends[words[0]] = (float(words[1]), float(words[2]), float(words[3]), words[4])
        except ValueError:
            raise CompareError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not ends or len(ends) != int(closing[1]):
        raise CompareError(f"{path} lists {len(ends)} endpoints and its 'end' line {closing[1]}")
    return ends


def read_signoff(path):
    """{endpoint: (slack, startpoint)} of setup and output setup checks from the sign-off's sta.tsv."""
    lines = read_lines(path, "sign-off fact file")
    if lines[-1] != "end":
        raise CompareError(f"{path} does not end with its 'end' line")
    ends = {}
    for line in lines:
        words = line.split("\t")
        if words[0] != "slack" or words[1] != "max" or words[2] not in ("setup", "output setup"):
            continue
        slack = float(words[4])
        if words[5] not in ends or slack < ends[words[5]][0]:
            ends[words[5]] = (slack, words[6])
    if not ends:
        raise CompareError(f"{path} has no setup slack")
    return ends


def report_group(path, group):
    """(endpoint pin, slack) of each path of one group in the sign-off's setup report."""
    lines = read_lines(path, "sign-off setup report")
    found = []
    current = None
    last_pin = None
    taken = False
    for line in lines:
        if line.startswith("Startpoint: "):
            current = None
            last_pin = None
            taken = False
        elif line.startswith("Path Group: "):
            current = line[len("Path Group: "):].strip()
        pin = re.search(r"\s[\^v]\s+(\S+)\s+\([^)]*\)\s*$", line)
        if pin:
            last_pin = pin.group(1)
        # The arrival time stands twice in a path, first where the data reaches the endpoint.
        if line.strip().endswith("data arrival time") and current == group and not taken:
            found.append([last_pin, None])
            taken = True
        slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if slack and current == group:
            if not found or found[-1][1] is not None:
                raise CompareError(f"{path}: a slack of group {group} without its path")
            found[-1][1] = float(slack.group(1))
    if not found or any(slack is None for _, slack in found):
        raise CompareError(f"{path}: no complete path of group {group}")
    return found


def check_views(sta_tcl, report_json, liberty, spef):
    """The sign-off's session must have read the same Liberty files and SPEF."""
    text = "\n".join(read_lines(sta_tcl, "sign-off timing script"))
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef_line = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    units = re.search(r"set_cmd_units -time ns -capacitance (\S+)", text)
    if not libs or not spef_line or not units:
        raise CompareError(f"{sta_tcl}: cannot find the Liberty list, the SPEF or the units of its SDC")
    inputs = json.loads("\n".join(read_lines(report_json, "sign-off report"))).get("inputs", {})
    signoff_digests = []
    for path in re.findall(r'"([^"]+)"', libs.group(1)):
        if os.path.isfile(path):
            signoff_digests.append(digest(path))
            continue
        recorded = [value for key, value in inputs.items() if path.endswith("/" + key)]
        if len(recorded) != 1:
            raise CompareError(f"the sign-off's Liberty {path} is gone and report.json holds no digest of it")
        signoff_digests.append(recorded[0])
    ours = [digest(path) for path in liberty]
    if sorted(ours) != sorted(signoff_digests):
        raise CompareError("the Liberty files differ from those that the sign-off's timing session read")
    if not os.path.isfile(spef_line.group(1)) or digest(spef_line.group(1)) != digest(spef):
        raise CompareError(f"the SPEF {spef} is not the one that the sign-off read ({spef_line.group(1)})")
    return units.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the mode and corner")
    parser.add_argument("--report-json", required=True, help="the level's report.json")
    parser.add_argument("--opensta", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that the two sessions read")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc-capacitance", required=True, help="capacitance unit that the sessions read the SDC in")
    parser.add_argument("--clock", default="clk_dsp")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--output", required=True, help="RST table to write")
    args = parser.parse_args()

    try:
        units = check_views(os.path.join(args.signoff, "sta.tcl"), args.report_json, args.liberty, args.spef)
        if units != args.sdc_capacitance:
            raise CompareError(f"the sign-off wrote its SDC in {units} and the sessions read it in {args.sdc_capacitance}")
        progress(f"same Liberty and SPEF as the sign-off, its SDC written and read in ns and {units}")
        signoff = read_signoff(os.path.join(args.signoff, "sta.tsv"))
        opensta = read_timer(args.opensta, "OpenSTA endpoints")
        layout = read_timer(args.layout, "layout tool endpoints")
        if set(opensta) != set(layout):
            raise CompareError(f"OpenSTA lists {len(opensta)} endpoints of {args.clock} and the layout tool "
                               f"{len(layout)}, {len(set(opensta) ^ set(layout))} not in both")
        missing = [end for end in opensta if end not in signoff]
        if missing:
            raise CompareError(f"{len(missing)} endpoints have no setup slack in sta.tsv, such as {missing[0]}")

        # The sign-off's report and its fact file must agree on the paths that the report shows.
        for end, slack in report_group(os.path.join(args.signoff, "setup.rpt"), args.clock):
            if end not in signoff or abs(signoff[end][0] - slack) > TOLERANCE_NS:
                raise CompareError(f"setup.rpt gives {end} {slack:+.4f} ns, sta.tsv "
                                   f"{signoff.get(end, ('none',))[0]}")

        ranked = {}
        for name, slacks in (("sign-off", {end: signoff[end][0] for end in opensta}),
                             ("OpenSTA", {end: value[0] for end, value in opensta.items()}),
                             ("layout tool", {end: value[0] for end, value in layout.items()})):
            ranked[name] = sorted(slacks, key=lambda end: (slacks[end], end))
        if len(ranked["OpenSTA"]) < args.count:
            raise CompareError(f"fewer than {args.count} endpoints of {args.clock}")
        chosen = []
        for name in ranked:
            for end in ranked[name][:args.count]:
                if end not in chosen:
                    chosen.append(end)
        chosen.sort(key=lambda end: (signoff[end][0], end))
    except CompareError as error:
        print(f"timer_compare: FAIL {error}")
        return 1

    every = list(opensta)
    spread = {
        "OpenSTA - sign-off": [opensta[end][0] - signoff[end][0] for end in every],
        "layout tool - sign-off": [layout[end][0] - signoff[end][0] for end in every],
        "layout tool - OpenSTA": [layout[end][0] - opensta[end][0] for end in every],
    }
    header = ["Endpoint", "Startpoint", "Sign-off", "OpenSTA", "Layout tool",
              "OpenSTA - sign-off", "Layout - sign-off", "Layout - OpenSTA"]
    rows = []
    for end in chosen:
        base, ours, theirs = signoff[end][0], opensta[end][0], layout[end][0]
        rows.append([end, opensta[end][3], f"{base:+.4f}", f"{ours:+.4f}", f"{theirs:+.4f}",
                     f"{ours - base:+.4f}", f"{theirs - base:+.4f}", f"{theirs - ours:+.4f}"])

    print(f"{'endpoint':58s} {'sign-off':>9s} {'OpenSTA':>9s} {'layout':>9s} {'sta-so':>8s} {'lay-so':>8s} {'lay-sta':>8s}")
    for row in rows:
        print(f"{row[0]:58s} {row[2]:>9s} {row[3]:>9s} {row[4]:>9s} {row[5]:>8s} {row[6]:>8s} {row[7]:>8s}")
    for name, values in spread.items():
        progress(f"{name}: {min(values):+.6f} to {max(values):+.6f} ns over {len(values)} endpoints of {args.clock}")

    out = [".. list-table::", "   :header-rows: 1", "   :widths: 30 22 8 8 8 8 8 8", ""]
    for row in [header] + rows:
        cells = [f"``{cell}``" if index < 2 and row is not header else cell for index, cell in enumerate(row)]
        out.append(f"   * - {cells[0]}")
        out.extend(f"     - {cell}" for cell in cells[1:])
    out += ["", f"Over all {len(every)} endpoints of group {args.clock}, in ns:", "",
            ".. list-table::", "   :header-rows: 1", "", "   * - Difference", "     - Least", "     - Most"]
    for name, values in spread.items():
        out += [f"   * - {name}", f"     - {min(values):+.6f}", f"     - {max(values):+.6f}"]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")
    progress(f"{len(rows)} endpoints compared, table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
