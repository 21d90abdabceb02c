#!/usr/bin/env python3
"""Tracks that the trunks' routing rule takes across a cut line of a routed DEF."""

import argparse
import math
import re
import sys

# Preferred direction and pitch (um) of the signal layers, from the flow's track setup
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}


def fail(message):
    print(f"trunk_tracks: FAIL {message}")
    sys.exit(1)


def read_classes(path, wanted):
    nets = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] in wanted:
                nets.add(fields[1])
    if not nets:
        fail(f"no nets of {', '.join(wanted)} in {path}")
    return nets


def segments(path, nets):
    """Yield (net, layer, x1, y1, x2, y2, units) for every routed wire segment, in DEF units."""
    units = None
    in_nets = False
    net = None
    layer = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            match = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)", text)
            if not match:
                continue
            layer = match.group(1)
            if layer not in LAYERS:
                continue
            points = point.findall(text)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None:
                    yield net, layer, previous[0], previous[1], x, y, units
                previous = (x, y)
    if units is None:
        fail(f"no UNITS in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--cut", required=True, help="h Y X0 X1 or v X Y0 Y1, in um")
    parser.add_argument("--spacing", type=float, default=0.42)
    parser.add_argument("--width", type=float, default=0.40, help="trunk width, um")
    parser.add_argument("--default-width", type=float, default=0.20, help="a default wire's width, um")
    parser.add_argument("--name", default="cut")
    args = parser.parse_args()

    trunks = read_classes(args.classes, {"clock_trunk", "reset_trunk"})
    kind, position, low, high = args.cut.split()
    position, low, high = float(position), float(low), float(high)
    crossing_layers = [name for name, (direction, _) in LAYERS.items() if direction == ("V" if kind == "h" else "H")]

    # Collect the crossings of the cut by layer
    crossings = {name: [] for name in crossing_layers}
    for net, layer, x1, y1, x2, y2, units in segments(args.def_path, trunks):
        if layer not in crossings:
            continue
        if kind == "h":
            across, along1, along2 = x1 / units, y1 / units, y2 / units
            if x1 != x2:
                continue
        else:
            across, along1, along2 = y1 / units, x1 / units, x2 / units
            if y1 != y2:
                continue
        if min(along1, along2) <= position <= max(along1, along2) and low <= across <= high:
            crossings[layer].append((across, net in trunks))

    # Count the tracks that the trunks' wires block on each side
    total_wires = sum(len(items) for items in crossings.values())
    if total_wires == 0:
        fail(f"no wire crosses {args.cut}")
    # A default neighbour's centre must stand this far from the trunk's centre
    reach = args.width / 2 + args.spacing + args.default_width / 2
    print(f"{'cut':<24} {'layer':<7} {'wires':>6} {'trunks':>7} {'trunk tracks':>13} {'tracks':>7}")
    for layer in crossing_layers:
        pitch = LAYERS[layer][1]
        available = int(math.floor((high - low) / pitch))
        blocked = set()
        trunk_count = 0
        for across, is_trunk in crossings[layer]:
            if not is_trunk:
                continue
            trunk_count += 1
            center = round((across - low) / pitch)
            for offset in range(-math.ceil(reach / pitch), math.ceil(reach / pitch) + 1):
                if abs(offset * pitch) < reach:
                    blocked.add(center + offset)
        print(f"{args.name:<24} {layer:<7} {len(crossings[layer]):>6} {trunk_count:>7} {len(blocked):>13} {available:>7}")


if __name__ == "__main__":
    main()
