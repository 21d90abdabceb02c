#!/usr/bin/env python3
"""Supply feed points of both levels for the IR-drop check."""

import argparse
import os
import re
import sys

from check_run import CheckError

NETS = ("VDD", "VSS")
PARTITION_MASTER = "vdp_partition"
PARTITION_PIN_LAYER = "Metal5"
TOP_PIN_LAYER = "TopMetal1"


def progress(text):
    print(f"ir_sources: {text}", flush=True)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = int(units.group(1))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
        return found.group(1) if found else ""

    # Via definitions by their layers
    vias = {}
    for name, layers in re.findall(r"^\s*-\s+(\S+)\s+.*?\+\s+LAYERS\s+(\S+\s+\S+\s+\S+)", section("VIAS"), re.M):
        vias[name] = layers.split()

    # Placed components
    components = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section("COMPONENTS"), re.M):
        components.append({"name": name, "master": master, "x": int(x), "y": int(y), "orientation": orientation})

    # Supply wires and vias
    wires, placed_vias = {}, {}
    for body in section("SPECIALNETS").split(";"):
        words = body.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in NETS:
            continue
        net_wires, net_vias = read_routing(words, path)
        wires[words[1]] = net_wires
        placed_vias[words[1]] = net_vias
    for net in NETS:
        if not wires.get(net):
            raise CheckError(f"{path} has no routed special net {net}")
    return {"path": path, "scale": scale, "die": tuple(int(value) for value in die.groups()),
            "vias": vias, "components": components, "wires": wires, "placed_vias": placed_vias}


def read_routing(words, path):
    # Walk the ROUTED and NEW paths: a layer, a width, points and via names
    wires, vias = [], []
    index = 0
    layer, width, last = None, 0, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
            layer, width = words[index + 1], int(words[index + 2])
            last = None
            index += 3
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width > 0:
                wires.append((layer, width, last, (x, y)))
            last = (x, y)
            index = close + 1
            continue
        if word == "+":
            if words[index + 1] in ("RECT", "POLYGON"):
                raise CheckError(f"{path}: supply {words[index + 1]} shapes are not read")
            index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 1
            continue
        if layer is not None and last is not None and word != "NEW":
            vias.append((word, last))
        index += 1
    return wires, vias


def wire_box(wire):
    # Special wires end flush with their points and extend half their width to each side
    layer, width, start, end = wire
    half = width // 2
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    raise CheckError(f"diagonal {layer} wire from {start} to {end}")


def on_wire(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def to_partition(instance, die, x, y):
    # Undo the placement, for the orientations a partition may take
    width, height = die[2] - die[0], die[3] - die[1]
    local_x, local_y = x - instance["x"], y - instance["y"]
    orientation = instance["orientation"]
    if orientation == "FN":
        local_x = width - local_x
    elif orientation == "FS":
        local_y = height - local_y
    elif orientation == "S":
        local_x, local_y = width - local_x, height - local_y
    return die[0] + local_x, die[1] + local_y


def partition_drops(top, partition):
    scale = top["scale"]
    if partition["scale"] != scale:
        raise CheckError("the two DEFs have different database units")
    x0, y0, x1, y1 = partition["die"]
    width, height = x1 - x0, y1 - y0
    drop_vias = {name for name, layers in top["vias"].items()
                 if PARTITION_PIN_LAYER in layers and TOP_PIN_LAYER in layers}
    if not drop_vias:
        raise CheckError(f"the top DEF defines no {PARTITION_PIN_LAYER} to {TOP_PIN_LAYER} via")
    instances = sorted((c for c in top["components"] if c["master"] == PARTITION_MASTER), key=lambda c: c["name"])
    if not instances:
        raise CheckError(f"the top DEF places no {PARTITION_MASTER}")

    # Map every via stack over a partition into its own coordinates
    straps = {net: [wire_box(w) for w in partition["wires"][net] if w[0] == PARTITION_PIN_LAYER] for net in NETS}
    result = {}
    for instance in instances:
        if instance["orientation"] not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{instance['name']} is placed {instance['orientation']}; partitions are never rotated")
        box = (instance["x"], instance["y"], instance["x"] + width, instance["y"] + height)
        drops = {}
        for net in NETS:
            points = set()
            for name, (x, y) in top["placed_vias"][net]:
                if name not in drop_vias or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    continue
                local = to_partition(instance, partition["die"], x, y)
                if not on_wire(straps[net], *local):
                    raise CheckError(f"{net} via at ({x / scale:.3f}, {y / scale:.3f}) over {instance['name']} "
                                     f"meets no {net} {PARTITION_PIN_LAYER} strap of the partition")
                points.add(local)
            if not points:
                raise CheckError(f"no {net} via stack lands on {instance['name']}")
            drops[net] = sorted(points, key=lambda point: (point[1], point[0]))
        result[instance["name"]] = drops
    return result


def spread(points, width, scale):
    # Longest Metal5 run to its nearest feed, over every fed strap
    rows = {}
    for x, y in points:
        rows.setdefault(y, []).append(x)
    longest = 0.0
    for columns in rows.values():
        columns.sort()
        gaps = [columns[0], width - columns[-1]] + [(east - west) / 2 for west, east in zip(columns, columns[1:])]
        longest = max(longest, max(gaps))
    return len(rows), longest / scale


def check_instance(drops, partition, chosen):
    # The four instances get the same via pattern at different phases, so the instance was chosen by
    # running the ir check with each. Refuse it once another instance gets fewer via stacks on a net.
    scale = partition["scale"]
    width = partition["die"][2] - partition["die"][0]
    straps = {net: len({w[2][1] for w in partition["wires"][net] if w[0] == PARTITION_PIN_LAYER}) for net in NETS}
    if chosen not in drops:
        raise CheckError(f"no partition instance {chosen}")
    for name, nets in drops.items():
        for net in NETS:
            rows, longest = spread(nets[net], width, scale)
            progress(f"{name} {net}: {len(nets[net])} via stacks on {rows} of {straps[net]} straps, "
                     f"longest run to a feed {longest:.2f} um")
            if rows < straps[net]:
                progress(f"{name} {net}: {straps[net] - rows} {PARTITION_PIN_LAYER} straps get no via stack")
    failures = []
    for net in NETS:
        fewest = min(len(nets[net]) for nets in drops.values())
        if len(drops[chosen][net]) > fewest:
            failures.append(f"{chosen} gets {len(drops[chosen][net])} {net} via stacks, another instance {fewest}")
    return failures


def chip_straps(top, width, pitch, offset):
    # Horizontal TopMetal2 straps over the whole block, VDD and VSS alternating every half pitch
    scale = top["scale"]
    _, y0, _, y1 = top["die"]
    straps = {net: [] for net in NETS}
    centre = y0 + round(offset * scale)
    step = round(pitch * scale / 2)
    net_index = 0
    while centre + round(width * scale / 2) <= y1:
        straps[NETS[net_index % 2]].append(centre)
        centre += step
        net_index += 1
    return straps


def top_feeds(top, straps, width):
    scale = top["scale"]
    half = round(width * scale / 2)
    feeds = {}
    for net in NETS:
        columns = [wire_box(w) for w in top["wires"][net] if w[0] == TOP_PIN_LAYER and w[2][0] == w[3][0]]
        if not columns:
            raise CheckError(f"the top DEF has no vertical {TOP_PIN_LAYER} {net} straps")
        points = set()
        for y in straps[net]:
            for box in columns:
                if box[1] <= y - half and y + half <= box[3]:
                    points.add(((box[0] + box[2]) // 2, y))
        if not points:
            raise CheckError(f"no TopMetal2 {net} strap crosses a {TOP_PIN_LAYER} {net} strap")
        feeds[net] = sorted(points, key=lambda point: (point[1], point[0]))
        progress(f"top {net}: {len(straps[net])} TopMetal2 straps, {len(columns)} {TOP_PIN_LAYER} straps, "
                 f"{len(points)} TopVia2 drops")
    return feeds


def sources_text(header, note, layer, feeds, scale):
    lines = [header, *note, "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x / scale:.3f}, {y / scale:.3f}],' for x, y in feeds[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--instance", required=True, help="partition instance whose via stacks feed the partition")
    parser.add_argument("--chip-width", type=float, required=True, help="TopMetal2 strap width, um")
    parser.add_argument("--chip-pitch", type=float, required=True, help="TopMetal2 pitch of one net, um")
    parser.add_argument("--chip-offset", type=float, required=True,
                        help="first VDD strap centre above the block's south edge, um")
    parser.add_argument("--compare", action="store_true", help="compare with the output files, write nothing")
    arguments = parser.parse_args()

    try:
        for path in (arguments.top_def, arguments.partition_def):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        progress(f"reading {arguments.partition_def}")
        partition = read_def(arguments.partition_def)
        progress(f"reading {arguments.top_def}")
        top = read_def(arguments.top_def)
        scale = top["scale"]

        # Partition: the via stacks of one instance
        drops = partition_drops(top, partition)
        chosen = arguments.instance
        failures = check_instance(drops, partition, chosen)
        progress(f"taking the via stacks of {chosen}")

        # Top: TopVia2 drops of the chip grid
        straps = chip_straps(top, arguments.chip_width, arguments.chip_pitch, arguments.chip_offset)
        feeds = top_feeds(top, straps, arguments.chip_width)

        header = "# Generated by scripts/ir_sources.py (make ir-sources) from the final layouts; do not edit."
        texts = {
            arguments.partition_out: sources_text(
                header, [f"# TopMetal1 to {PARTITION_PIN_LAYER} via stacks of {chosen}, in the partition's own "
                         "coordinates"], PARTITION_PIN_LAYER, drops[chosen], scale),
            arguments.top_out: sources_text(
                header, [f"# TopVia2 drops of the chip grid: TopMetal2 straps {arguments.chip_width:g} um wide, "
                         f"{arguments.chip_pitch:g} um pitch per net,",
                         f"# VDD centred {arguments.chip_offset:g} um above the south edge, VSS half a pitch above "
                         "each VDD strap"], TOP_PIN_LAYER, feeds, scale),
        }
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"ir_sources: cannot run: {error}", file=sys.stderr)
        print("ir_sources: FAIL")
        return 2

    # Write, or compare with the committed files
    for path, text in texts.items():
        if not arguments.compare:
            if failures:
                break
            with open(path, "w") as handle:
                handle.write(text)
            progress(f"wrote {path}")
            continue
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
            continue
        with open(path) as handle:
            committed = handle.read().splitlines()
        generated = text.splitlines()
        if committed != generated:
            differing = sum(1 for a, b in zip(committed, generated) if a != b) + abs(len(committed) - len(generated))
            failures.append(f"{path} differs from the layouts in {differing} lines "
                            f"({len(committed)} committed, {len(generated)} generated)")
        else:
            progress(f"{path} matches the layouts")
    for failure in failures:
        print(f"ir_sources: FAIL {failure}")
    print(f"ir_sources: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
