#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import sys


# Cells that pass a signal on unchanged, from A to X
BUFFER_CELLS = ("sg13g2_buf", "sg13g2_dlygate")


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_floorplan: {text}", flush=True)


# Flow settings

# Kit and flow folders when the environment gives none, as in the Makefile
KIT_DEFAULTS = {"PDK_ROOT": "/opt/pdk", "FLOW_HOME": "/opt/orfs/flow"}


def read_config(path):
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path))))

    def read(config):
        with open(config) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                # Read included settings, such as the generated outline, where they stand
                included = re.match(r"^-?include\s+(\S+)$", line)
                if included:
                    read(included.group(1).replace("$(PROJECT_DIR)", project))
                    continue
                match = pattern.match(line)
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in settings:
                    continue
                settings[name] = value.strip()

    read(path)

    def expand(text, depth=0):
        if depth > 10:
            return text
        def replace(match):
            key = match.group(1)
            if key in settings:
                return expand(settings[key], depth + 1)
            return os.environ.get(key, KIT_DEFAULTS.get(key, match.group(0)))
        return re.sub(r"\$\(([A-Za-z_0-9]+)\)", replace, text)

    return {name: expand(value) for name, value in settings.items()}


# LEF cell sizes and classes

def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not cells:
        raise CheckError("no cells in the LEF files")
    return cells


# DEF sections

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "special_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=place.group(4))
        design["components"][unescape(words[1])] = component

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
               "placed": bool(place)}
        if place and layer:
            offsets = [int(value) for value in layer.groups()[1:]]
            pin["x"] = (int(place.group(2)) + (offsets[0] + offsets[2]) / 2) / scale
            pin["y"] = (int(place.group(3)) + (offsets[1] + offsets[3]) / 2) / scale
        design["pins"][unescape(words[1])] = pin

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", entry)
        if not rect:
            continue
        hard = "PARTIAL" not in entry and "SOFT" not in entry
        design["blockages"].append((tuple(int(value) / scale for value in rect.groups()), hard))

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        # Take the connections only, ahead of the routing that a routed DEF adds after the first '+'
        connections = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]):
            connections.append((unescape(instance), unescape(pin)))
        design["nets"][unescape(words[1])] = connections

    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+\d+", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


# Geometry helpers

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def cell_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Checks

def check_macros(design, cells, settings, level, failures):
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    expected = int(settings.get("MACRO_COUNT", "4"))
    progress(f"{len(macros)} macros, {expected} expected")
    if len(macros) != expected:
        failures.append(f"macros: {len(macros)} found, {expected} expected")
    allowed = {"vdp_partition": {"N", "FS"}, "vdp_top": {"N"}}[level]
    die = design["die"]
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["orient"] not in allowed:
            failures.append(f"macro {name} has orientation {component['orient']}, allowed {sorted(allowed)}")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {component['status']}, not fixed")
        box = cell_box(component, cells)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macro {name} lies outside the die")
        boxes[name] = box
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]) > 0:
                failures.append(f"macros {first} and {second} overlap")
    return macros, boxes


def check_keepouts(design, cells, settings, level, stage, macros, boxes, failures):
    hard = [box for box, is_hard in design["blockages"] if is_hard]
    if level == "vdp_top":
        # Plain channels between the partitions
        limit = float(settings["PARTITION_CHANNEL"])
        ordered = sorted(boxes.values())
        for west, east in zip(ordered, ordered[1:]):
            width = east[0] - west[2]
            progress(f"channel at x {west[2]:.2f}: {width:.2f} um")
            if width > limit + 1e-3:
                failures.append(f"channel at x {west[2]:.2f} is {width:.2f} um wide, over {limit:.0f} um")
            channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
            if width > 0 and not any(overlap(channel, blockage) >= 0.999 * overlap(channel, channel) for blockage in hard):
                failures.append(f"channel at x {west[2]:.2f} is not kept plain by a blockage")
        return
    halo_pins = float(settings["SRAM_HALO_PINS"])
    halo_side = float(settings["SRAM_HALO_SIDE"])
    halo_end = float(settings["SRAM_HALO_END"])
    for name, box in sorted(boxes.items()):
        pins_south = macros[name]["orient"] == "N"
        below = halo_pins if pins_south else halo_side
        above = halo_side if pins_south else halo_pins
        wanted = (max(design["die"][0], box[0] - halo_end), max(design["die"][1], box[1] - below),
                  min(design["die"][2], box[2] + halo_end), min(design["die"][3], box[3] + above))
        covered = any(blockage[0] <= wanted[0] + 1e-3 and blockage[1] <= wanted[1] + 1e-3 and
                      blockage[2] >= wanted[2] - 1e-3 and blockage[3] >= wanted[3] - 1e-3
                      for blockage in hard)
        if not covered:
            failures.append(f"keep-out: no blockage covers the halo of {name}")
        # Global placement leaves cells across blockage edges until legalization
        if stage == "global":
            continue
        for other, component in design["components"].items():
            if other in macros or component["status"] == "UNPLACED":
                continue
            if component["master"] not in cells:
                continue
            if overlap(cell_box(component, cells), wanted) > 1e-6:
                failures.append(f"keep-out: cell {other} lies in the halo of {name}")
                break
    progress(f"halos checked on {len(boxes)} macros" + (", cells not yet legalized" if stage == "global" else ""))

    # Channels N and S keep rows
    ordered = sorted(boxes.values(), key=lambda box: -box[1])
    for label, upper, lower in (("N", ordered[0], ordered[1]), ("S", ordered[2], ordered[3])):
        rows = [row for row in design["rows"] if lower[3] <= row[1] < upper[1]]
        progress(f"channel {label}: {len(rows)} rows between the strips")
        if not rows:
            failures.append(f"channel {label} has no rows")


def check_pins(design, settings, level, boxes, failures):
    die = design["die"]
    sides = {"north": set(), "south": set(), "east": set(), "west": set()}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"] or "x" not in pin:
            failures.append(f"pin {name} is not placed")
            continue
        distances = {"north": die[3] - pin["y"], "south": pin["y"] - die[1],
                     "east": die[2] - pin["x"], "west": pin["x"] - die[0]}
        sides[min(distances, key=distances.get)].add(name)
    progress("pins by side: " + ", ".join(f"{side} {len(names)}" for side, names in sides.items()))
    if level == "vdp_partition":
        for side in ("south", "east", "west"):
            if sides[side]:
                failures.append(f"pins on the {side} edge: {sorted(sides[side])[:5]}")
        clock = design["pins"].get("clk_dsp")
        west_margin = min(box[0] for box in boxes.values()) if boxes else die[2]
        if not clock or "x" not in clock or clock["x"] >= west_margin:
            failures.append("clk_dsp is not above the west margin")
    else:
        rules = {"bf_*": "west", "spectrum_*": "east", "apb_*": "north", "clk_dsp": "north"}
        for pattern, side in rules.items():
            for name in design["pins"]:
                base = name.split("[")[0]
                if fnmatch.fnmatch(base, pattern) and name not in sides[side] and design["pins"][name]["placed"]:
                    failures.append(f"pin {name} is not on the {side} edge")


def check_utilization(design, cells, settings, level, macros, stage, failures):
    blocked = [box for box, is_hard in design["blockages"] if is_hard]
    row_height = None
    row_area = 0.0
    for x, y, width in design["rows"]:
        if row_height is None:
            master = next((cells[c["master"]]["size"][1] for c in design["components"].values()
                           if cells.get(c["master"], {}).get("class") == "CORE"), 3.78)
            row_height = master
        box = (x, y, x + width, y + row_height)
        row_area += width * row_height - sum(overlap(box, blockage) for blockage in blocked)
    cell_area = 0.0
    for name, component in design["components"].items():
        if name in macros:
            continue
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"no LEF size for {component['master']}")
        if cell["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP") or "decap" in component["master"] \
                or "fill" in component["master"]:
            continue
        cell_area += cell["size"][0] * cell["size"][1]
    if row_area <= 0:
        raise CheckError("no row area")
    utilization = 100.0 * cell_area / row_area
    target = float(settings.get("UTILIZATION_TARGET", "52"))
    progress(f"cell area {cell_area:.0f} um2 over free row area {row_area:.0f} um2: "
             f"utilization {utilization:.1f}% ({stage}, target {target:.0f}% final)")
    if level != "vdp_partition":
        return
    if stage == "final" and abs(utilization - target) > 2.0:
        failures.append(f"utilization {utilization:.1f}% is off the target {target:.0f}% by over 2 points")
    if stage in ("global", "placed") and not target - 15.0 <= utilization <= target:
        failures.append(f"placed utilization {utilization:.1f}% leaves no room to reach {target:.0f}% "
                        f"(expected {target - 15:.0f} to {target:.0f}% before the tree and repair)")


def trace_chains(design, cells, settings, failures):
    # Index pins to nets
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    components = design["components"]

    def reach(net):
        # Loads of a net in true polarity, through the buffers, hold delay cells and inverter pairs
        # that repair put on it
        loads, pending, seen = [], [(net, 0)], set()
        while pending:
            current, parity = pending.pop()
            if current is None or (current, parity) in seen:
                continue
            seen.add((current, parity))
            for instance, pin in design["nets"].get(current, []):
                master = components.get(instance, {}).get("master", "")
                if master.startswith(BUFFER_CELLS) and pin == "A":
                    pending.append((pin_net.get((instance, "X")), parity))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    pending.append((pin_net.get((instance, "Y")), 1 - parity))
                elif parity == 0 and not (instance != "PIN" and pin in ("X", "Y", "Q", "Q_N")):
                    loads.append((instance, pin))
        return loads

    def source_port(net):
        # Port behind a net, back through buffers, inverters, clock gates and the clock muxes' functional input
        for _ in range(64):
            if net is None:
                return None
            ports = [p for i, p in design["nets"].get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            drivers = [(i, components.get(i, {}).get("master", "")) for i, p in design["nets"].get(net, [])
                       if p in ("X", "Y", "GCLK")]
            if len(drivers) != 1:
                return None
            instance, master = drivers[0]
            if "lgcp" in master:
                net = pin_net.get((instance, "CLK"))
            elif "mux2" in master:
                net = pin_net.get((instance, "A0"))
            elif master.startswith((*BUFFER_CELLS, "sg13g2_inv")):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdfrbp")}
    sync_first = settings.get("SCAN_SYNC_FIRST", "").split()
    chain_map = {}
    for entry in settings.get("SCAN_CHAIN_MAP", "").split():
        clock, index = entry.split(":")
        chain_map[int(index)] = clock
    if not chain_map:
        raise CheckError("SCAN_CHAIN_MAP is not set")

    stitched = set()
    for index, clock in sorted(chain_map.items()):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            failures.append(f"chain {index}: scan_in[{index}] is not connected")
            continue
        loads = reach(start)
        members = []
        while True:
            scan_loads = [i for i, p in loads if p == "SCD" and i in scan_flops]
            if len(scan_loads) != 1:
                break
            flop = scan_loads[0]
            if flop in stitched:
                failures.append(f"chain {index}: {flop} is in two chains or a loop")
                break
            stitched.add(flop)
            members.append(flop)
            loads = reach(pin_net.get((flop, "Q")))
        gates = [i for i, p in loads if p == "A" and components.get(i, {}).get("master", "").startswith("sg13g2_and2")
                 and ("PIN", f"scan_out[{index}]") in reach(pin_net.get((i, "X")))]
        ends_at_port = bool(gates)
        if gates:
            if source_port(pin_net.get((gates[0], "B"))) != "test_mode":
                failures.append(f"chain {index}: the output gate is not enabled by test_mode")
        if not members or not ends_at_port:
            failures.append(f"chain {index}: broken after {len(members)} flops (no path to scan_out[{index}])")
            continue
        roots = {source_port(pin_net.get((flop, "CLK"))) for flop in members}
        if roots != {clock}:
            failures.append(f"chain {index}: clocks {sorted(str(root) for root in roots)}, expected {clock}")
        if any(fnmatch.fnmatch(members[-1], pattern) for pattern in sync_first):
            failures.append(f"chain {index}: ends on synchronizer first stage {members[-1]}")
        progress(f"chain {index} on {clock}: {len(members)} flops")
    missing = scan_flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_(dfrbp|dfrbpq)_", component["master"])]
    if plain:
        failures.append(f"{len(plain)} flops were not swapped to scan flops, such as {plain[0]}")
    progress(f"{len(stitched)} of {len(scan_flops)} scan flops on {len(chain_map)} chains")


def check_layers(design, settings, level, failures):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_allowed = {"vdp_partition": "Metal5", "vdp_top": "TopMetal1"}[level]
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    progress(f"routing layers {low} to {high}, limit {top_allowed}")
    if high != top_allowed:
        failures.append(f"MAX_ROUTING_LAYER is {high}, expected {top_allowed}")
    if low not in order or order.index(low) > order.index(high if high in order else top_allowed):
        failures.append(f"MIN_ROUTING_LAYER {low} is not below {high}")
    limit = order.index(top_allowed)
    for name, pin in design["pins"].items():
        if pin["layer"] in order and order.index(pin["layer"]) > limit:
            failures.append(f"pin {name} on {pin['layer']} above {top_allowed}")
    for layer in sorted(design["special_layers"]):
        if layer in order and order.index(layer) > limit:
            failures.append(f"supply wires on {layer} above {top_allowed}")
    progress("supply layers: " + " ".join(sorted(design["special_layers"], key=lambda l: order.index(l)
                                                    if l in order else 99)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vdp_partition", "vdp_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["global", "placed", "final"], default="placed")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in [arguments.def_file, arguments.config, *arguments.lef]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        progress(f"reading {arguments.config}")
        settings = read_config(arguments.config)
        progress(f"reading {len(arguments.lef)} LEF files")
        cells = read_lef(arguments.lef)
        progress(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        progress(f"{len(design['components'])} instances, {len(design['pins'])} pins, {len(design['rows'])} rows")
        macros, boxes = check_macros(design, cells, settings, arguments.level, failures)
        check_keepouts(design, cells, settings, arguments.level, arguments.stage, macros, boxes, failures)
        check_pins(design, settings, arguments.level, boxes, failures)
        check_utilization(design, cells, settings, arguments.level, macros, arguments.stage, failures)
        trace_chains(design, cells, settings, failures)
        check_layers(design, settings, arguments.level, failures)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error!r}", file=sys.stderr)
        print("check_floorplan: FAIL")
        return 2

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
