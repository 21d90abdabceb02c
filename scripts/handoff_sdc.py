#!/usr/bin/env python3
"""Hand-off SDC cleaning and comparison"""

import argparse
import re
import sys

# Commands that write_sdc gives one port at a time
PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis",
                 "set_input_transition")
PORT_OBJECT = re.compile(r"^(?P<command>.*) \[get_ports \{(?P<port>[^}]*)\}\]$")
FORBIDDEN = ("source ", "clock_tree_built", "at_mean_arrival", "mean_clock_arrival", "/opt/signoff")


def progress(message):
    print(f"handoff_sdc: {message}", flush=True)


def natural(name):
    """Sort key of a port name, by base name and then bit index."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def wrap(names, width=100):
    """Names joined by spaces, broken into continued lines of about width characters."""
    lines = [""]
    for name in names:
        if lines[-1] and len(lines[-1]) + len(name) + 1 > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {name}" if lines[-1] else name
    return " \\\n    ".join(lines)


def clean(raw_path, output_path, header):
    """Drop the banners and repeated lines, and join per-port commands into one per setting."""
    # Join the continued lines of each command
    lines = []
    with open(raw_path) as handle:
        for line in handle:
            line = line.strip()
            if lines and lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1].rstrip() + " " + line
            else:
                lines.append(line)

    commands = []
    groups = {}
    seen = set()
    for line in lines:
        if not line or line.startswith("#"):
            continue
        if any(word in line for word in FORBIDDEN):
            raise SystemExit(f"handoff_sdc: FAIL {raw_path} still holds '{line}'")
        if line in seen:
            continue
        seen.add(line)
        match = PORT_OBJECT.match(line)
        if match and line.split()[0] in PORT_COMMANDS:
            key = match.group("command")
            if key not in groups:
                groups[key] = []
                commands.append(("group", key))
            groups[key].append(match.group("port"))
        else:
            commands.append(("line", line))

    with open(output_path, "w") as handle:
        for text in header:
            handle.write(f"# {text}\n")
        handle.write("\n")
        for kind, text in commands:
            if kind == "line":
                handle.write(text + "\n")
            else:
                names = sorted(groups[text], key=natural)
                handle.write(f"{text} [get_ports {{{wrap(names)}}}]\n")
    progress(f"wrote {output_path}: {len(commands)} commands from {len(lines)} lines")


def read_table(path):
    """{(corner, kind, name, check): (slack, endpoint)} from a table of handoff_timing.tcl."""
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(maxsplit=5)
            if len(fields) != 6:
                continue
            corner, kind, name, check, slack, endpoint = fields
            table[(corner, kind, name, check)] = (float(slack), endpoint.strip())
    if not table:
        raise SystemExit(f"handoff_sdc: FAIL no figures in {path}")
    return table


def compare(reference_path, handoff_path, label, tolerance):
    """Fail on any figure that differs between the two readings."""
    reference = read_table(reference_path)
    handoff = read_table(handoff_path)
    differences = []
    for key in sorted(set(reference) | set(handoff)):
        if key not in handoff:
            differences.append(f"{' '.join(key)}: missing with the hand-off SDC")
        elif key not in reference:
            differences.append(f"{' '.join(key)}: only with the hand-off SDC")
        else:
            (slack_a, end_a), (slack_b, end_b) = reference[key], handoff[key]
            if abs(slack_a - slack_b) > tolerance or end_a != end_b:
                differences.append(f"{' '.join(key)}: {slack_a:.4f} at {end_a} with the project's SDC, "
                                   f"{slack_b:.4f} at {end_b} with the hand-off SDC")

    # Summarize the worst path of each clock
    for key in sorted(reference):
        if key[1] == "clock":
            slack, endpoint = reference[key]
            progress(f"{label} {key[0]:4} {key[2]:8} {key[3]:8} {slack:8.4f}  {endpoint}")
    for line in differences[:20]:
        progress(f"{label} differs: {line}")
    if differences:
        progress(f"FAIL {label}: {len(differences)} of {len(reference)} figures differ")
        return 1
    progress(f"PASS {label}: all {len(reference)} figures equal (clocks and ports, three corners)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    cleaning = commands.add_parser("clean")
    cleaning.add_argument("--raw", required=True)
    cleaning.add_argument("--output", required=True)
    cleaning.add_argument("--header", action="append", default=[])
    comparing = commands.add_parser("compare")
    comparing.add_argument("--reference", required=True)
    comparing.add_argument("--handoff", required=True)
    comparing.add_argument("--label", required=True)
    comparing.add_argument("--tolerance", type=float, default=0.00005)
    arguments = parser.parse_args()

    if arguments.action == "clean":
        clean(arguments.raw, arguments.output, arguments.header)
        return 0
    return compare(arguments.reference, arguments.handoff, arguments.label, arguments.tolerance)


if __name__ == "__main__":
    sys.exit(main())
