#!/usr/bin/env python3
"""Area and power by class of a finished layout."""

import argparse
import csv
import json
import os
import re
import sys
import time

from check_run import CheckError

STAGE_ORDER = ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt", "6_final", "eco"]
EXCLUDED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ENDCAP")
FILL_MASTER = re.compile(r"fill|decap|tap")
PLACEMENT_STAGES = ("3_3_place_gp", "3_4_place_resized")
LATE_REPAIR_STAGES = ("4_1_cts", "5_1_grt")

CLASS_LABELS = {
    "flops": "Flip-flops and latches",
    "clock_gates": "Clock gates",
    "clock_tree": "Clock-tree buffers",
    "reset_tree": "Reset-tree buffers",
    "design_repair": "Design repair",
    "setup_repair": "Setup repair",
    "hold_repair": "Hold repair",
    "eco": "ECO",
    "antenna": "Antenna diodes",
    "tie": "Tie cells",
    "scan_glue": "Scan glue",
    "logic": "Logic",
}

# Class of each cell, first rule that matches
# Each rule: class, master pattern, name pattern, stages of first presence (None for any).
RULES = [
    ("flops", r"sg13g2_s?dfrbpq?_\d+", None, None),
    ("flops", r"sg13g2_dllrq_\d+", None, None),
    ("clock_gates", r"sg13g2_s?lgcp_\d+", None, None),
    ("tie", r"sg13g2_tie(lo|hi)", None, None),
    ("antenna", r"sg13g2_antennanp", None, None),
    ("eco", None, r".*", ("eco",)),
    ("clock_tree", None, r"clkbuf_.*", LATE_REPAIR_STAGES),
    ("clock_tree", None, r"clock_trunk_.*", ("4_1_cts",)),
    ("clock_tree", None, r"u_partition\d+_clock_branch", ("4_1_cts",)),
    ("clock_tree", None, r"clock_gate_feed_buffer_\d+", ("4_1_cts",)),
    ("clock_tree", None, r"scan_clk_port\d*", ("4_1_cts",)),
    ("clock_tree", None, r"scan_branch_clk_[a-z]+\d*", ("4_1_cts",)),
    ("clock_tree", None, r"scan_delay_clk_[a-z]+\d*", ("4_1_cts",)),
    ("clock_tree", r"sg13g2_inv_\d+", r".*__\d+", ("4_1_cts",)),
    ("reset_tree", None, r"reset_tree_.*", ("4_1_cts",)),
    ("scan_glue", None, r"scan_(in|out)_buffer_\d+|scan_out_gate_\d+", PLACEMENT_STAGES),
    ("hold_repair", None, r"hold\d+", LATE_REPAIR_STAGES),
    ("hold_repair", None, r"crossing_delay\d*", ("4_1_cts",)),
    ("design_repair", None, r"(input|output|fanout|load_slew|max_cap|max_length|wire)\d+",
     PLACEMENT_STAGES + LATE_REPAIR_STAGES),
    ("design_repair", None, r"(rebuffer|split|remap|clone|gate_clone)\d+", PLACEMENT_STAGES),
    ("setup_repair", None, r"(rebuffer|split|remap|clone|gate_clone|sizeup)\d+", ("2_floorplan",) + LATE_REPAIR_STAGES),
    ("logic", None, r".*", ("1_synth",)),
]
COMPILED_RULES = [(cls, re.compile(master) if master else None, re.compile(name) if name else None, stages)
                  for cls, master, name, stages in RULES]

POWER_GROUPS = [
    ("clock_tree", "Clock tree (buffers and gates)", ("clock_tree", "clock_gates")),
    ("registers", "Registers", ("flops",)),
    ("logic", "Logic", ("logic",)),
    ("macros", "SRAMs, macros and partitions", ("sram", "partition")),
    ("reset_tree", "Reset tree", ("reset_tree",)),
    ("repair", "Repair buffers", ("design_repair", "setup_repair", "hold_repair", "eco")),
    ("others", "Others (tie, antenna, scan glue, fill)", ("tie", "antenna", "scan_glue", "fill")),
]

PARTITION_UNITS = {
    "u_corner_turn": "corner turn and bank mux",
    "u_read_sequencer": "read sequencer",
    "u_window_weight": "window",
    "u_ssb_window": "SSB former",
    "u_power_log": "power and log",
    "u_centroid_divider": "centroid divider",
    "u_gate_tags": "gate tags",
    "result": "result registers (result_*)",
    "partition": "partition-level registers",
}
CLOCK_PINS = {"CLK", "A_CLK", "clk_dsp"}
NUMBER = re.compile(r"[-+]?[\d,]*\.?\d+")


def progress(text):
    print(f"area_power: {text}", flush=True)


def read_table(path, header):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    rows = []
    seen_header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if not seen_header:
                if fields != header:
                    raise CheckError(f"{path}:{number}: header {fields}, expected {header}")
                seen_header = True
                continue
            if len(fields) != len(header) or not all(fields):
                raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
            rows.append((number, fields))
    if not seen_header:
        raise CheckError(f"{path} has no header line")
    if not rows:
        raise CheckError(f"{path} has no data lines")
    return rows


def read_stage(path):
    cells = {}
    for number, (name, master, cell_type, area) in read_table(path, ["instance", "master", "type", "area_um2"]):
        try:
            cells[name] = (master, cell_type, float(area))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed area {area}")
    return cells


def read_liberty_cells(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty {path}")
        with open(path) as handle:
            found = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)
        if not found:
            raise CheckError(f"{path} defines no cells")
        names.update(found)
    return names


def first_stages(stages):
    first = {}
    for stage, cells in stages:
        for name in cells:
            first.setdefault(name, stage)
    return first


def classify(name, master, cell_type, first_stage):
    if cell_type in EXCLUDED_TYPES or FILL_MASTER.search(master):
        return "fill"
    if cell_type.startswith("BLOCK"):
        return "partition" if master == "vdp_partition" else "sram"
    for cls, master_pattern, name_pattern, stages in COMPILED_RULES:
        if master_pattern and not master_pattern.fullmatch(master):
            continue
        if name_pattern and not name_pattern.fullmatch(name):
            continue
        if stages and first_stage not in stages:
            continue
        return cls
    raise CheckError(f"instance {name} ({master}, first present at {first_stage}) is of no known class")


def path_unit(name, level):
    if level == "vdp_top":
        if re.match(r"u_\w+\.", name):
            return name.split(".")[0]
        return None
    found = re.match(r"u_transform\.g_points\d+\.u_stage(\d+)\.g_twiddle\.u_twiddle\.", name)
    if found:
        return f"u_transform.u_stage{found.group(1)}.u_twiddle"
    found = re.match(r"u_transform\.g_points\d+\.u_stage(\d+)\.", name)
    if found:
        return f"u_transform.u_stage{found.group(1)}"
    if re.match(r"u_\w+\.", name):
        return name.split(".")[0]
    return None


def register_unit(name, level):
    unit = path_unit(name, level)
    # The partition's result registers take their clock through a gate at the partition's level.
    if level == "vdp_partition" and unit == "u_result_gate":
        return "result"
    if unit:
        return unit
    if level == "vdp_partition":
        return "result" if name.startswith("result_") else "partition"
    return "top level"


def unit_label(unit):
    if unit in PARTITION_UNITS:
        return PARTITION_UNITS[unit]
    found = re.fullmatch(r"u_transform\.u_stage(\d+)(\.u_twiddle)?", unit)
    if found:
        return f"transform stage {found.group(1)}" + (" twiddle multiplier" if found.group(2) else "")
    return unit


def cone_units(level, classes, cells, pins_path, logic_names):
    """Attribute logic cells to units by the endpoints of their forward cones."""
    drivers, sinks = {}, {}
    inputs_of, outputs_of = {}, {}
    ports = 0
    for number, (inst, pin, direction, net) in read_table(pins_path, ["instance", "pin", "direction", "net"]):
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            raise CheckError(f"{pins_path}:{number}: unparsed direction {direction}")
        if net == "-":
            continue
        if inst == "PORT":
            ports += 1
            if direction == "INPUT":
                drivers.setdefault(net, []).append(("PORT", pin))
            else:
                sinks.setdefault(net, []).append(("PORT", pin))
            continue
        if inst not in classes:
            raise CheckError(f"{pins_path}:{number}: instance {inst} is not in the final stage")
        if direction == "OUTPUT":
            outputs_of.setdefault(inst, []).append(net)
        else:
            inputs_of.setdefault(inst, []).append(net)
            sinks.setdefault(net, []).append((inst, pin))
    progress(f"{level}: {len(sinks)} nets with loads, {ports} ports read for the cones")

    # Index the endpoints: registers, clock gates, macro input pins and output ports
    sequential = {"flops", "clock_gates", "sram", "partition"}
    endpoint_index, endpoint_units = {}, []

    def endpoint(inst, pin):
        if inst == "PORT":
            key, unit = ("PORT", pin), "output ports"
        elif classes[inst] in ("flops", "clock_gates"):
            key, unit = inst, register_unit(inst, level)
        elif classes[inst] == "sram":
            key, unit = (inst, pin), register_unit(inst, level)
        else:
            key, unit = (inst, pin), "partition inputs"
        if key not in endpoint_index:
            endpoint_index[key] = len(endpoint_units)
            endpoint_units.append(unit)
        return endpoint_index[key]

    # Graph of the combinational cells, with the endpoints each feeds at once
    successors, direct = {}, {}
    for inst, nets in outputs_of.items():
        if classes[inst] in sequential or classes[inst] == "fill":
            continue
        following, bits = [], 0
        for net in nets:
            for sink, pin in sinks.get(net, []):
                if sink == "PORT" or classes[sink] in sequential:
                    if pin in CLOCK_PINS:
                        continue
                    bits |= 1 << endpoint(sink, pin)
                elif classes[sink] != "fill":
                    following.append(sink)
        successors[inst] = following
        direct[inst] = bits

    # Collect each cone's endpoints, deepest first
    reach = {}
    for start in logic_names:
        if start in reach or start not in successors:
            continue
        on_stack = {start}
        stack = [(start, iter(successors[start]))]
        while stack:
            node, following = stack[-1]
            for successor in following:
                if successor in reach:
                    continue
                if successor in on_stack:
                    raise CheckError(f"combinational loop through {successor}")
                on_stack.add(successor)
                stack.append((successor, iter(successors.get(successor, []))))
                break
            else:
                bits = direct.get(node, 0)
                for successor in successors.get(node, []):
                    bits |= reach[successor]
                reach[node] = bits
                on_stack.discard(node)
                stack.pop()

    # Count each cone's endpoints by unit
    masks = {}
    for index, unit in enumerate(endpoint_units):
        masks[unit] = masks.get(unit, 0) | (1 << index)
    units, spans = {}, {}
    for name in logic_names:
        bits = reach.get(name, 0)
        counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        if not counts:
            units[name] = "no endpoint"
            spans[name] = 0
            continue
        units[name] = sorted(counts, key=lambda unit: (-counts[unit], unit))[0]
        spans[name] = len(counts)
    progress(f"{level}: {len(endpoint_units)} endpoints in {len(masks)} units, {len(reach)} cones")
    return units, spans, len(endpoint_units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vdp_partition", "vdp_top"])
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--build-name", required=True,
                        help="the build's name in the report, such as the run and commit that made it")
    parser.add_argument("--stage", action="append", required=True, help="NAME=instance table of a flow stage")
    parser.add_argument("--pins", required=True, help="pin table of the final stage")
    parser.add_argument("--slack", required=True, help="cell slack table of the final netlist")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--partition-report", help="sign-off's report.json of the partition, for the top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True, help="folder for the .rst, .csv and .json")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()
    started = time.time()

    try:
        report = run(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"area_power: cannot run: {error}", file=sys.stderr)
        print(f"area_power: FAIL ({arguments.level})")
        return 2
    progress(f"{arguments.level}: written {report} in {time.time() - started:.1f} s")
    print(f"area_power: PASS ({arguments.level})")
    return 0


def run(arguments):
    level = arguments.level

    # Read the stage tables in flow order
    stages = []
    for entry in arguments.stage:
        stage, _, path = entry.partition("=")
        if stage not in STAGE_ORDER or not path:
            raise CheckError(f"stage {entry} is not NAME=FILE with a known stage name")
        progress(f"{level}: reading stage {stage} from {path}")
        stages.append((stage, read_stage(path)))
    names = [stage for stage, _ in stages]
    expected = STAGE_ORDER[:7] + (["eco"] if level == "vdp_top" else [])
    if names != expected:
        raise CheckError(f"stages {names}, expected {expected}")
    first = first_stages(stages)
    final_stage, final = stages[-1]
    floorplan = dict(stages)["2_floorplan"]
    synthesis = dict(stages)["1_synth"]

    # Check every master against the Liberty files
    known = read_liberty_cells(arguments.liberty)
    unknown = sorted({master for master, _, _ in final.values() if master not in known})
    if unknown:
        raise CheckError(f"masters of {final_stage} without Liberty: {' '.join(unknown[:10])}")

    # Classify every instance of the final stage
    classes = {name: classify(name, final[name][0], final[name][1], first[name]) for name in final}
    summary = {}
    for name, cls in classes.items():
        entry = summary.setdefault(cls, [0, 0.0])
        entry[0] += 1
        entry[1] += final[name][2]
    standard = {cls: entry for cls, entry in summary.items() if cls in CLASS_LABELS}
    standard_cells = sum(entry[0] for entry in standard.values())
    standard_area = sum(entry[1] for entry in standard.values())
    progress(f"{level}: {len(final)} instances in {final_stage}, {standard_cells} standard cells, "
             f"{standard_area:.0f} um2")

    # Count the inserted cells by rule
    rule_counts = {}
    for name, cls in classes.items():
        if cls in ("fill", "sram", "partition", "logic", "flops", "clock_gates"):
            continue
        key = (cls, name_pattern(name), first[name])
        entry = rule_counts.setdefault(key, [0, 0.0, set()])
        entry[0] += 1
        entry[1] += final[name][2]
        entry[2].add(re.sub(r"^sg13g2_|_\d+$", "", final[name][0]))

    # Attribute logic, flops and clock gates to units
    logic_names = [name for name, cls in classes.items() if cls == "logic"]
    pathless = [name for name in logic_names if path_unit(name, level) is None]
    cone_unit, cone_span, endpoint_count = cone_units(level, classes, final, arguments.pins, pathless)
    unit_table = {}
    # Unit and kind of every logic cell, register and clock gate, for the power by unit
    member_unit = {}

    def unit_entry(unit):
        return unit_table.setdefault(unit, {"logic_cells": 0, "logic_area": 0.0, "cone_cells": 0, "multi_unit": 0,
                                            "flops": 0, "flop_area": 0.0, "clock_gates": 0, "clock_gate_area": 0.0})

    for name in logic_names:
        unit = path_unit(name, level)
        if unit is None:
            unit = cone_unit[name]
            entry = unit_entry(unit)
            entry["cone_cells"] += 1
            if cone_span[name] > 1:
                entry["multi_unit"] += 1
        else:
            entry = unit_entry(unit)
        entry["logic_cells"] += 1
        entry["logic_area"] += final[name][2]
        member_unit[name] = (unit, "logic_mw")
    for name, cls in classes.items():
        if cls == "flops":
            unit = register_unit(name, level)
            entry = unit_entry(unit)
            entry["flops"] += 1
            entry["flop_area"] += final[name][2]
            member_unit[name] = (unit, "flop_mw")
        elif cls == "clock_gates":
            unit = register_unit(name, level)
            entry = unit_entry(unit)
            entry["clock_gates"] += 1
            entry["clock_gate_area"] += final[name][2]
            member_unit[name] = (unit, "clock_gate_mw")

    # Measure the resizing of logic since synthesis
    resizing = {"grown": [0, 0.0, 0.0], "shrunk": [0, 0.0, 0.0], "same area": [0, 0.0, 0.0]}
    floorplan_resized = [0, 0.0]
    for name in logic_names:
        if name not in floorplan:
            raise CheckError(f"logic cell {name} is missing from 2_floorplan")
        before, after = floorplan[name][2], final[name][2]
        kind = "grown" if after > before + 1e-6 else "shrunk" if after < before - 1e-6 else "same area"
        resizing[kind][0] += 1
        resizing[kind][1] += before
        resizing[kind][2] += after
        if synthesis[name][0] != floorplan[name][0]:
            floorplan_resized[0] += 1
            floorplan_resized[1] += floorplan[name][2] - synthesis[name][2]

    # Sum the area of cells with setup slack to spare
    slack_rows = read_table(arguments.slack, ["instance", "master", "outputs", "constrained", "worst_slack_ns"])
    slack = {}
    for number, (name, master, outputs, constrained, worst) in slack_rows:
        if name not in final:
            raise CheckError(f"{arguments.slack}:{number}: {name} is not in {final_stage}")
        if master != final[name][0]:
            raise CheckError(f"{arguments.slack}:{number}: {name} is {master} in the netlist and "
                             f"{final[name][0]} in {final_stage}")
        if worst in ("unconstrained", "none"):
            slack[name] = worst
        else:
            try:
                slack[name] = float(worst)
            except ValueError:
                raise CheckError(f"{arguments.slack}:{number}: unparsed slack {worst}")
    thresholds = (1.0, 0.5)
    spare = {}
    not_in_netlist = {}
    for name, cls in classes.items():
        if cls not in CLASS_LABELS:
            continue
        entry = spare.setdefault(cls, {"cells": 0, "area": 0.0, "unconstrained": 0, "unconstrained_area": 0.0,
                                       **{f"over_{value}": [0, 0.0] for value in thresholds}})
        entry["cells"] += 1
        entry["area"] += final[name][2]
        if name not in slack:
            if cls != "antenna":
                raise CheckError(f"{name} ({final[name][0]}) is not in the netlist that was timed")
            not_in_netlist[cls] = not_in_netlist.get(cls, 0) + 1
            continue
        value = slack[name]
        if value in ("unconstrained", "none"):
            entry["unconstrained"] += 1
            entry["unconstrained_area"] += final[name][2]
            continue
        drive = re.search(r"_(\d+)$", final[name][0])
        if not drive or int(drive.group(1)) <= 1:
            continue
        for threshold in thresholds:
            if value > threshold:
                entry[f"over_{threshold}"][0] += 1
                entry[f"over_{threshold}"][1] += final[name][2]

    # Sum the workload power by group
    power_rows = read_table(arguments.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    by_class = {}
    total = [0.0] * 4
    for number, (name, master, *values) in power_rows:
        if name not in final:
            raise CheckError(f"{arguments.power}:{number}: {name} is not in {final_stage}")
        if master != final[name][0]:
            raise CheckError(f"{arguments.power}:{number}: {name} is {master}, {final[name][0]} in {final_stage}")
        try:
            watts = [float(value) for value in values]
        except ValueError:
            raise CheckError(f"{arguments.power}:{number}: unparsed power {values}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            raise CheckError(f"{arguments.power}:{number}: {name} total {watts[3]} is not the sum of its parts")
        if name in member_unit:
            unit, kind = member_unit[name]
            unit_entry(unit)[kind] = unit_entry(unit).get(kind, 0.0) + watts[3] * 1e3
        entry = by_class.setdefault(classes[name], [0] + [0.0] * 4)
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += watts[index] * 1e3
            total[index] += watts[index] * 1e3
    missing = sorted(set(final) - {fields[0] for _, fields in power_rows})
    if missing:
        raise CheckError(f"{len(missing)} instances of {final_stage} are not in {arguments.power}, such as {missing[0]}")
    groups = []
    for key, label, members in POWER_GROUPS:
        values = [0] + [0.0] * 4
        for cls in members:
            for index, value in enumerate(by_class.get(cls, [0] + [0.0] * 4)):
                values[index] += value
        groups.append((key, label, values))
    for entry in unit_table.values():
        for kind in ("logic_mw", "flop_mw", "clock_gate_mw"):
            entry.setdefault(kind, 0.0)
    table_total = sum(values[4] for _, _, values in groups)
    if abs(table_total - total[3]) > arguments.tolerance_mw:
        raise CheckError(f"power groups add up to {table_total:.4f} mW, the instances to {total[3]:.4f} mW")

    # Check the total against the sign-off's own figure
    with open(arguments.report) as handle:
        signoff_report = json.load(handle)
    signoff_total = float(signoff_report["figures"]["power_mw"])
    power_note = ""
    partition_power = 0.0
    partitions = summary.get("partition", [0, 0.0])[0]
    if level == "vdp_top":
        if not arguments.partition_report:
            raise CheckError("the top needs --partition-report for the partitions' share of the total")
        with open(arguments.partition_report) as handle:
            partition_power = float(json.load(handle)["figures"]["power_mw"])
        power_note = (f"The sign-off's total of the top ({signoff_total:.3f} mW) counts each of the {partitions} "
                      f"partition instances at the partition's own figure ({partition_power:.3f} mW), which "
                      f"the top's instance table gives as zero.")
    expected_total = total[3] + partitions * partition_power
    if abs(expected_total - signoff_total) > arguments.tolerance_mw:
        raise CheckError(f"instances give {expected_total:.4f} mW, the sign-off's report {signoff_total:.4f} mW")
    corner = ""
    for item in signoff_report["checks"]["power"]["items"]:
        if item.get("name") == "total":
            corner = item.get("text", "")
    if not corner:
        raise CheckError(f"{arguments.report} names no run for its power total")
    progress(f"{level}: power {total[3]:.3f} mW in {len(power_rows)} instances, sign-off {signoff_total:.3f} mW")

    result = {
        "generator": "scripts/area_power.py",
        "level": level,
        "build": arguments.build_name,
        "final_stage": final_stage,
        "standard_cells": {"cells": standard_cells, "area_um2": round(standard_area, 2)},
        "classes": {cls: {"cells": entry[0], "area_um2": round(entry[1], 2)} for cls, entry in summary.items()},
        "patterns": [{"class": cls, "pattern": pattern, "first_stage": stage,
                      "masters": " ".join(sorted(entry[2])) if len(entry[2]) <= 4 else f"{len(entry[2])} masters",
                      "cells": entry[0], "area_um2": round(entry[1], 2)}
                     for (cls, pattern, stage), entry in sorted(rule_counts.items())],
        "units": {unit: {key: round(value, 4 if key.endswith("_mw") else 2) if isinstance(value, float) else value
                         for key, value in entry.items()}
                  for unit, entry in sorted(unit_table.items())},
        "cone_endpoints": endpoint_count,
        "resizing": {kind: {"cells": values[0], "area_before_um2": round(values[1], 2),
                            "area_after_um2": round(values[2], 2)} for kind, values in resizing.items()},
        "floorplan_resizing": {"cells": floorplan_resized[0], "area_change_um2": round(floorplan_resized[1], 2)},
        "slack_spare": {cls: {"cells": entry["cells"], "area_um2": round(entry["area"], 2),
                              "over_1ns_cells": entry["over_1.0"][0], "over_1ns_area_um2": round(entry["over_1.0"][1], 2),
                              "over_0p5ns_cells": entry["over_0.5"][0],
                              "over_0p5ns_area_um2": round(entry["over_0.5"][1], 2),
                              "unconstrained_cells": entry["unconstrained"],
                              "unconstrained_area_um2": round(entry["unconstrained_area"], 2),
                              "not_in_netlist": not_in_netlist.get(cls, 0)} for cls, entry in spare.items()},
        "power_mw": {key: {"cells": values[0], "internal": round(values[1], 4), "switching": round(values[2], 4),
                           "leakage": round(values[3], 5), "total": round(values[4], 4)} for key, _, values in groups},
        "power_total_mw": round(total[3], 4),
        "signoff_power_mw": round(signoff_total, 4),
        "partition_power_mw": round(partition_power, 4),
        "power_run": corner,
    }
    os.makedirs(arguments.output, exist_ok=True)
    base = os.path.join(arguments.output, level)
    with open(base + ".json", "w") as handle:
        json.dump(result, handle, indent=1)
    write_csv(base + ".csv", result)
    write_rst(base + ".rst", result, groups, power_note)
    print_patterns(result)
    return f"{base}.rst, .csv and .json"


def name_pattern(name):
    if re.match(r"u_\w+\.", name):
        return "u_*.*"
    return re.sub(r"\d+", "N", name)


def print_patterns(result):
    for row in result["patterns"]:
        progress(f"{result['level']}: pattern {row['class']:<14} {row['pattern']:<34} {row['first_stage']:<18} "
                 f"{row['masters']:<24} {row['cells']:6d} {row['area_um2']:10.0f} um2")


def write_csv(path, result):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["# generated by scripts/area_power.py", result["level"], result["build"]])
        writer.writerow(["table", "key", "cells", "area_um2", "value"])
        for cls, entry in result["classes"].items():
            writer.writerow(["class", cls, entry["cells"], entry["area_um2"], ""])
        for row in result["patterns"]:
            writer.writerow(["pattern", f"{row['class']}:{row['pattern']}:{row['first_stage']}",
                             row["cells"], row["area_um2"], ""])
        for unit, entry in result["units"].items():
            writer.writerow(["unit_logic", unit, entry["logic_cells"], entry["logic_area"], entry["multi_unit"]])
            writer.writerow(["unit_flops", unit, entry["flops"], entry["flop_area"], ""])
            writer.writerow(["unit_clock_gates", unit, entry["clock_gates"], entry["clock_gate_area"], ""])
        for kind, entry in result["resizing"].items():
            writer.writerow(["resizing", kind, entry["cells"], entry["area_after_um2"],
                             round(entry["area_after_um2"] - entry["area_before_um2"], 2)])
        for cls, entry in result["slack_spare"].items():
            writer.writerow(["slack_over_1ns", cls, entry["over_1ns_cells"], entry["over_1ns_area_um2"], ""])
            writer.writerow(["slack_over_0p5ns", cls, entry["over_0p5ns_cells"], entry["over_0p5ns_area_um2"], ""])
            writer.writerow(["slack_unconstrained", cls, entry["unconstrained_cells"], entry["unconstrained_area_um2"], ""])
        for key, entry in result["power_mw"].items():
            writer.writerow(["power_mw", key, entry["cells"], "", entry["total"]])
        writer.writerow(["power_mw", "total", "", "", result["power_total_mw"]])


def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.rjust(width) if NUMBER.fullmatch(cell) else cell.ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, result, groups, power_note):
    level, classes = result["level"], result["classes"]
    standard = result["standard_cells"]
    title = f"Area and power of {level}"
    out = [title, "=" * len(title), "",
           f".. Generated by scripts/area_power.py from {result['build']}.", "",
           f"These figures come from {result['build']}, final stage ``{result['final_stage']}``. "
           f"The standard cells of {level} cover {standard['area_um2']:,.0f} um2 in {standard['cells']:,} cells, "
           "fill cells excluded. SRAM macros and partition instances are listed apart and are not in that area.", ""]

    # Area by class
    out += ["Area by class", "-------------", ""]
    rows = []
    for cls, label in CLASS_LABELS.items():
        entry = classes.get(cls, {"cells": 0, "area_um2": 0.0})
        rows.append([label, f"{entry['cells']:,}", f"{entry['area_um2']:,.0f}",
                     f"{100.0 * entry['area_um2'] / standard['area_um2']:.1f}"])
    rows.append(["Standard cells", f"{standard['cells']:,}", f"{standard['area_um2']:,.0f}", "100.0"])
    for cls, label in (("sram", "SRAM macros (apart)"), ("partition", "Partition instances (apart)"),
                       ("fill", "Fill cells (excluded)")):
        if cls in classes:
            rows.append([label, f"{classes[cls]['cells']:,}", f"{classes[cls]['area_um2']:,.0f}", "-"])
    out += [table(["Class", "Cells", "Area (um2)", "Share (%)"], rows), ""]

    # Pattern table
    out += ["Inserted cells", "--------------", "",
            "Each inserted cell is classed by its master, its name and the first stage whose database holds it. "
            "Design repair is what the flow added at global placement and resizing, setup repair what it added "
            "at the floorplan, the clock tree and global routing under its timing-repair names, and hold repair "
            "the hold buffers and the crossing delays. Cells that the ECO added are its own class.", ""]
    rows = [[CLASS_LABELS[row["class"]], f"``{row['pattern']}``", row["first_stage"], row["masters"],
             f"{row['cells']:,}", f"{row['area_um2']:,.0f}"] for row in result["patterns"]]
    out += [table(["Class", "Name", "First stage", "Masters", "Cells", "Area (um2)"], rows), ""]
    rules = [[CLASS_LABELS[cls], f"``{master}``" if master else "-", f"``{name}``" if name else "-",
              " ".join(stages) if stages else "any"] for cls, master, name, stages in RULES]
    out += ["The rules below are tried in order, and the first that matches gives the class.", "",
            table(["Class", "Master", "Name", "First stage"], rules), ""]

    # Units
    out += ["Logic and registers by unit", "---------------------------", ""]
    if level == "vdp_top":
        cone_cells = sum(entry["cone_cells"] for entry in result["units"].values())
        out += ["Logic cells of the top carry their module path in their names and are counted by that path. "
                "A cell without a path goes to the unit that holds most of the endpoints of its forward cone "
                f"({cone_cells:,} cells here). Registers and clock gates are counted by their names.", ""]
    else:
        out += ["Logic cells of the partition have generic names, so each is counted in the unit that holds most "
                "of the endpoints of its forward cone: the registers, clock gates, SRAM input pins and output "
                f"ports that it reaches through combinational cells ({result['cone_endpoints']:,} endpoints). "
                "Registers and clock gates are counted by their names.", ""]
    rows = []
    for unit, entry in result["units"].items():
        rows.append([unit_label(unit), f"{entry['logic_cells']:,}", f"{entry['logic_area']:,.0f}",
                     f"{entry['multi_unit']:,}", f"{entry['flops']:,}", f"{entry['flop_area']:,.0f}",
                     f"{entry['clock_gates']:,}"])
    sums = [sum(entry[key] for entry in result["units"].values())
            for key in ("logic_cells", "logic_area", "multi_unit", "flops", "flop_area", "clock_gates")]
    rows.append(["Total", f"{sums[0]:,}", f"{sums[1]:,.0f}", f"{sums[2]:,}", f"{sums[3]:,}", f"{sums[4]:,.0f}",
                 f"{sums[5]:,}"])
    out += [table(["Unit", "Logic cells", "Logic (um2)", "Several units", "Flops", "Flops (um2)", "Clock gates"],
                  rows), "",
            "Several units counts the logic cells whose cone reaches endpoints of more than one unit.", ""]

    # Resizing
    out += ["Resizing of logic", "-----------------", "",
            "The logic cells are compared between the floorplan database (2_floorplan) and the final one.", ""]
    rows = []
    for kind, entry in result["resizing"].items():
        rows.append([kind, f"{entry['cells']:,}", f"{entry['area_before_um2']:,.0f}", f"{entry['area_after_um2']:,.0f}",
                     f"{entry['area_after_um2'] - entry['area_before_um2']:+,.0f}"])
    out += [table(["Change", "Cells", "Floorplan (um2)", "Final (um2)", "Difference (um2)"], rows), ""]
    floorplan = result["floorplan_resizing"]
    out += [f"The floorplan's own setup repair had already resized {floorplan['cells']:,} of these cells from "
            f"synthesis (1_synth), by {floorplan['area_change_um2']:+,.0f} um2.", ""]

    # Slack
    out += ["Cells with setup slack to spare", "-------------------------------", "",
            "OpenSTA timed the final netlist in the func mode at the slow corner (1.08 V, 125 C) with the "
            "sign-off's extraction. A cell counts when its worst setup slack over its output pins is above the "
            "limit and its drive strength is above 1 (_2 to _16). Cells whose output pins no constrained path "
            "passes are counted apart. In the func mode, scan_en, scan_in and test_mode are held by case "
            "analysis, so the buffers on those nets, the scan glue and the tie cells are unconstrained.", "",
            "The clock-tree and reset-tree rows give the slack that OpenSTA reports on those buffers' pins. "
            "These buffers are sized for slew and insertion delay, so a large slack there does not mark them "
            "for downsizing.", ""]
    rows = []
    for cls, label in CLASS_LABELS.items():
        entry = result["slack_spare"].get(cls)
        if not entry:
            continue
        rows.append([label, f"{entry['cells']:,}", f"{entry['over_1ns_cells']:,}", f"{entry['over_1ns_area_um2']:,.0f}",
                     f"{entry['over_0p5ns_cells']:,}", f"{entry['over_0p5ns_area_um2']:,.0f}",
                     f"{entry['unconstrained_cells']:,}", f"{entry['unconstrained_area_um2']:,.0f}"])
    keys = ("cells", "over_1ns_cells", "over_1ns_area_um2", "over_0p5ns_cells", "over_0p5ns_area_um2",
            "unconstrained_cells", "unconstrained_area_um2")
    sums = [sum(entry[key] for entry in result["slack_spare"].values()) for key in keys]
    rows.append(["Total"] + [f"{value:,.0f}" for value in sums])
    out += [table(["Class", "Cells", "> 1 ns", "> 1 ns (um2)", "> 0.5 ns", "> 0.5 ns (um2)", "Unconstrained",
                   "Unconstrained (um2)"], rows), ""]
    absent = {cls: entry["not_in_netlist"] for cls, entry in result["slack_spare"].items() if entry["not_in_netlist"]}
    if absent:
        out += [", ".join(f"{count:,} {CLASS_LABELS[cls].lower()}" for cls, count in absent.items())
                + " are not in the netlist that was timed and have no slack.", ""]

    # Power
    out += ["Workload power", "--------------", "",
            f"The power is the sign-off's per-instance figure from the workload run ({result['power_run']}).", ""]
    rows = []
    for key, label, values in groups:
        shown = [round(value, 4) + 0.0 for value in values[1:]]
        rows.append([label, f"{values[0]:,}", f"{shown[0]:.3f}", f"{shown[1]:.3f}", f"{shown[2]:.4f}",
                     f"{shown[3]:.3f}", f"{100.0 * values[4] / result['power_total_mw']:.1f}"])
    out += [table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                  rows + [["Total", "", "", "", "", f"{result['power_total_mw']:.3f}", "100.0"]]), ""]
    if power_note:
        out += [power_note, ""]
    out += ["Workload power by unit", "----------------------", "",
            "Logic cells, registers and clock gates are counted in the units given above; the clock and reset "
            "trees, repair buffers and SRAMs are in the groups above only.", ""]
    rows = []
    for unit, entry in result["units"].items():
        unit_total = entry["logic_mw"] + entry["flop_mw"] + entry["clock_gate_mw"]
        rows.append([unit_label(unit), f"{entry['logic_mw']:.3f}", f"{entry['flop_mw']:.3f}",
                     f"{entry['clock_gate_mw']:.3f}", f"{unit_total:.3f}"])
    sums = [sum(entry[key] for entry in result["units"].values()) for key in ("logic_mw", "flop_mw", "clock_gate_mw")]
    rows.append(["Total", f"{sums[0]:.3f}", f"{sums[1]:.3f}", f"{sums[2]:.3f}", f"{sum(sums):.3f}"])
    out += [table(["Unit", "Logic (mW)", "Registers (mW)", "Clock gates (mW)", "Total (mW)"], rows), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
