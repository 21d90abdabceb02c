# GDS of a level against its outline

import os
import re
import xml.etree.ElementTree as ElementTree

import pya

gds = os.environ["OUTLINE_GDS"]
lef = os.environ["OUTLINE_LEF"]
layer_file = os.environ["OUTLINE_LAYERS"]
level = os.environ["OUTLINE_LEVEL"]
print(f"check_gds_outline: {gds} against the outline in {lef}", flush=True)

# Take the outline from the view's SIZE
with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if not size:
    raise SystemExit(f"check_gds_outline: cannot run: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

# Name the layers from the kit's layer properties
names = {}
for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and re.match(r"^\d+/\d+", source):
        names[source.split("@")[0].strip()] = name
if not names:
    raise SystemExit(f"check_gds_outline: cannot run: no layer names in {layer_file}")

layout = pya.Layout()
layout.read(gds)
top = layout.cell(level)
if top is None:
    raise SystemExit(f"check_gds_outline: FAIL {gds} has no cell {level}")

# Hold every layer to the outline, wells and implants as well as wiring
failures = []
tolerance = 0.0005
layers = 0
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    layers += 1
    info = layout.get_info(index)
    number = f"{info.layer}/{info.datatype}"
    past = {"west": -box.left, "south": -box.bottom, "east": box.right - width, "north": box.top - height}
    beyond = [f"{distance:.3f} um past the {edge} edge" for edge, distance in past.items() if distance > tolerance]
    if beyond:
        failures.append(f"layer {names.get(number, 'unnamed')} {number} reaches "
                        f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}), " + ", ".join(beyond))

print(f"check_gds_outline: outline {width:.3f} x {height:.3f} um, {layers} layers, cell extent {top.dbbox()}",
      flush=True)
for text in failures:
    print(f"check_gds_outline: {text}", flush=True)
if failures:
    print(f"check_gds_outline: FAIL {level}: {len(failures)} layers reach outside the outline", flush=True)
    raise SystemExit(1)
print(f"check_gds_outline: PASS {level}", flush=True)
