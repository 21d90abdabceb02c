# GDS of a level against its outline

import os
import re

import pya

gds = os.environ["OUTLINE_GDS"]
lef = os.environ["OUTLINE_LEF"]
layer_map = os.environ["OUTLINE_MAP"]
level = os.environ["OUTLINE_LEVEL"]
print(f"check_gds_outline: {gds} against the outline in {lef}", flush=True)

# Take the outline from the view's SIZE
with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if not size:
    raise SystemExit(f"check_gds_outline: cannot run: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

# Find the GDS layers of the metals and cuts, which the level above routes against
wiring = set()
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and re.match(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|Cont)$", fields[0]):
            wiring.add(int(fields[2]))
if not wiring:
    raise SystemExit(f"check_gds_outline: cannot run: no metal layers in {layer_map}")

layout = pya.Layout()
layout.read(gds)
top = layout.cell(level)
if top is None:
    raise SystemExit(f"check_gds_outline: FAIL {gds} has no cell {level}")

# Check each layer's extent, and report the overhang of the others
failures = []
tolerance = 0.0005
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    info = layout.get_info(index)
    past = [box.left < -tolerance, box.bottom < -tolerance, box.right > width + tolerance, box.top > height + tolerance]
    if not any(past):
        continue
    text = f"layer {info.layer}/{info.datatype} reaches ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})"
    if info.layer in wiring:
        failures.append(text)
    else:
        print(f"check_gds_outline: note: {text}, a well or implant of the row-end cells", flush=True)

print(f"check_gds_outline: outline {width:.3f} x {height:.3f} um, cell extent {top.dbbox()}", flush=True)
for text in failures:
    print(f"check_gds_outline: {text} outside the outline", flush=True)
if failures:
    print(f"check_gds_outline: FAIL {level}: {len(failures)} wiring layers reach outside the outline", flush=True)
    raise SystemExit(1)
print(f"check_gds_outline: PASS {level}", flush=True)
