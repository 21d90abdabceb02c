#!/usr/bin/env python3
"""Partition utilization and the channels between partitions, from a DEF."""

import argparse
import os
import re
import sys

from check_run import CheckError

EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")


def progress(text):
    print(f"utilization_channels: {text}", flush=True)


def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\2[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{kind} {name} in {path} has no SIZE")
            cell_class = re.search(r"\bCLASS\s+([^;]+);", body)
            entry = {"size": (float(size.group(1)), float(size.group(2))),
                     "class": " ".join(cell_class.group(1).split()) if cell_class else ""}
            (cells if kind == "MACRO" else sites)[name] = entry
    if not cells or not sites:
        raise CheckError("the LEF files hold no cells or no sites")
    return cells, sites


def read_def(path, cells, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError("DEF has no UNITS")
    scale = float(units.group(1))

    def section(name):
        found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return (int(found.group(1)), found.group(2)) if found else (0, "")

    # Rows as boxes in microns
    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        if site not in sites or int(count_y) != 1:
            raise CheckError(f"row on site {site} is not a single row of a known site")
        width = int(count_x) * int(step_x) / scale
        rows.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + sites[site]["size"][1]))

    # Placed components with their masters' boxes and halos
    count, body = section("COMPONENTS")
    components = []
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"unparsed component: {entry.strip()[:80]}")
        master = words[2]
        if master not in cells:
            raise CheckError(f"no LEF for {master}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        box = None
        if place:
            width, height = cells[master]["size"]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            box = (x, y, x + width, y + height)
        components.append({"name": words[1].replace("\\", ""), "master": master, "box": box,
                           "halo": [int(value) / scale for value in halo.groups()] if halo else [0.0] * 4})
    if len(components) != count:
        raise CheckError(f"{len(components)} components read, the DEF declares {count}")

    # Hard placement blockages
    blockages = []
    for entry in section("BLOCKAGES")[1].split(";"):
        if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append(tuple(int(value) / scale for value in rect))
    return rows, components, blockages


def free_row_area(rows, obstacles):
    # A site that an obstacle touches is lost to placement, so each obstacle takes whole row widths
    total = 0.0
    for x0, y0, x1, y1 in rows:
        spans = sorted((max(x0, box[0]), min(x1, box[2])) for box in obstacles
                       if box[1] < y1 and box[3] > y0 and box[0] < x1 and box[2] > x0)
        blocked, reach = 0.0, x0
        for start, end in spans:
            start = max(start, reach)
            if end > start:
                blocked += end - start
                reach = end
        total += (x1 - x0 - blocked) * (y1 - y0)
    return total


def check_partition(rows, components, blockages, cells, arguments, failures):
    macros = [c for c in components if cells[c["master"]]["class"].startswith("BLOCK")]
    obstacles = list(blockages)
    for macro in macros:
        if macro["box"] is None:
            raise CheckError(f"macro {macro['name']} is not placed")
        left, bottom, right, top = macro["halo"]
        box = macro["box"]
        obstacles.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    row_area = free_row_area(rows, obstacles)
    if row_area <= 0.0:
        raise CheckError("no free row area")

    # Standard-cell area, clock and repair buffers in, fill, taps and decaps out
    cell_area, skipped = 0.0, 0
    for component in components:
        cell = cells[component["master"]]
        if component in macros:
            continue
        if cell["class"] in EXCLUDED_CLASSES or re.search(r"fill|decap|tap", component["master"]):
            skipped += 1
            continue
        cell_area += cell["size"][0] * cell["size"][1]
    utilization = 100.0 * cell_area / row_area
    progress(f"{len(macros)} macros, {len(blockages)} hard blockages, {skipped} fill, tap and decap cells left out")
    progress(f"standard cells {cell_area:.0f} um2 over free rows {row_area:.0f} um2: utilization {utilization:.2f}%")
    if utilization > arguments.limit:
        failures.append(f"utilization {utilization:.2f}% is above {arguments.limit:.1f}%")


def check_channels(components, arguments, failures):
    partitions = sorted((c for c in components if c["master"] == "vdp_partition"), key=lambda c: c["name"])
    names = [c["name"] for c in partitions]
    if names != [f"u_partition{index}" for index in range(4)]:
        raise CheckError(f"partition instances {names}, expected u_partition0 to u_partition3")
    if any(c["box"] is None for c in partitions):
        raise CheckError("a partition is not placed")

    # Measure each gap between neighbours along the row
    row = sorted(partitions, key=lambda c: c["box"][0])
    for west, east in zip(row, row[1:]):
        width = east["box"][0] - west["box"][2]
        facing = min(west["box"][3], east["box"][3]) - max(west["box"][1], east["box"][1])
        progress(f"channel {west['name']} to {east['name']}: {width:.2f} um wide, {facing:.2f} um long")
        if facing <= 0.0:
            failures.append(f"{west['name']} and {east['name']} do not face each other")
        if width < 0.0 or width > arguments.channel_limit:
            failures.append(f"channel {west['name']} to {east['name']} is {width:.2f} um, "
                            f"limit 0 to {arguments.channel_limit:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vdp_partition", "vdp_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=52.0, help="highest partition utilization, percent")
    parser.add_argument("--channel-limit", type=float, default=30.0, help="widest channel, um")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in [arguments.def_file, *arguments.lef]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        progress(f"reading {len(arguments.lef)} LEF files and {arguments.def_file}")
        cells, sites = read_lef(arguments.lef)
        rows, components, blockages = read_def(arguments.def_file, cells, sites)
        progress(f"{len(components)} components, {len(rows)} rows")
        if arguments.level == "vdp_partition":
            if not rows:
                raise CheckError("DEF has no rows")
            check_partition(rows, components, blockages, cells, arguments, failures)
        else:
            check_channels(components, arguments, failures)
    except (CheckError, OSError, ValueError) as error:
        print(f"utilization_channels: cannot run: {error}", file=sys.stderr)
        print("utilization_channels: FAIL")
        return 2

    for failure in failures:
        print(f"utilization_channels: FAIL {failure}")
    print(f"utilization_channels: {'FAIL' if failures else 'PASS'} ({arguments.level})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
