#!/usr/bin/env python3
"""Top Liberty view against flat timing"""

import argparse
import re
import sys

# The view may read a port's slack higher than flat timing by at most OPTIMISTIC_NS: its
# clock-to-output arcs of 0.70 to 4.70 ns came out 13 to 56 ps shorter than flat timing, as the
# layout tool characterised them. It may read lower by at most PESSIMISTIC_NS: its input arcs hold
# the 5% late derate of the SDC that the views are written with, up to 0.50 ns at slow on the
# beamformer inputs, whose setup arcs reach 9.5 ns. Flat timing reads the same Liberty revision as
# the views.
OPTIMISTIC_NS = 0.075
PESSIMISTIC_NS = 0.52

PORT_GROUPS = ("bf_", "apb_", "spectrum_", "pm_", "scan_")

# Figures that only one reading has, with the reason
ONLY_MODEL = [(re.compile(r"^scan_out\[([0-9]|1[0-5])\] to clk_dsp (setup|hold)$"),
               "partition chain ends, which test_mode holds low inside the partitions where the view cannot see it")]
ONLY_FLAT = [(re.compile(r"^(rst_n|pm_stop_req) from clk_\w+ hold$"),
              "removal and hold from asynchronous inputs, which the views' SDC cuts")]


def progress(message):
    print(f"liberty_compare: {message}", flush=True)


def read_table(path):
    """{'port direction clock check': slack}, with recovery and removal taken as setup and hold."""
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            port, direction, clock, check, slack = fields
            check = {"recovery": "setup", "removal": "hold"}.get(check, check)
            table[f"{port} {direction} {clock} {check}"] = float(slack)
    if not table:
        raise SystemExit(f"liberty_compare: FAIL no figures in {path}")
    return table


def explained(key, rules):
    return next((reason for pattern, reason in rules if pattern.match(key)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    flat = read_table(arguments.flat)
    model = read_table(arguments.model)
    failures = []

    # Account for the figures of one reading alone
    for keys, rules, reading in ((set(model) - set(flat), ONLY_MODEL, "view"),
                                 (set(flat) - set(model), ONLY_FLAT, "flat timing")):
        reasons = {}
        for key in sorted(keys):
            reason = explained(key, rules)
            if reason is None:
                failures.append(f"{key}: only in the {reading}")
            else:
                reasons[reason] = reasons.get(reason, 0) + 1
        for reason, count in reasons.items():
            progress(f"{arguments.corner}: {count} figures only in the {reading}, not compared: {reason}")

    # Compare each port's worst slack against each clock, by port group
    groups = {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        port, direction, clock, check = key.split()
        prefix = next((name for name in PORT_GROUPS if port.startswith(name)), re.sub(r"\[\d+\]$", "", port))
        group = f"{prefix} {direction} {check}"
        low, high = groups.get(group, (difference, difference))
        groups[group] = (min(low, difference), max(high, difference))
        if difference > OPTIMISTIC_NS or difference < -PESSIMISTIC_NS:
            failures.append(f"{key}: view {model[key]:.4f} ns, flat {flat[key]:.4f} ns ({difference:+.4f})")
    progress(f"{arguments.corner}: view minus flat slack, by port group (ns)")
    for group, (low, high) in sorted(groups.items()):
        progress(f"{arguments.corner}:   {group:22} {low:+.3f} to {high:+.3f}")

    for failure in failures[:20]:
        progress(f"{arguments.corner}: {failure}")
    compared = len(set(flat) & set(model))
    if failures:
        progress(f"FAIL {arguments.corner}: {len(failures)} of {compared} figures outside "
                 f"-{PESSIMISTIC_NS} to +{OPTIMISTIC_NS} ns or unaccounted for")
        return 1
    progress(f"PASS {arguments.corner}: {compared} figures within -{PESSIMISTIC_NS} to +{OPTIMISTIC_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
