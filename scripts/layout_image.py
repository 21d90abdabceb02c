# Layout picture of the top with its partitions

import os
import re

import pya

TRUNK_COLOUR = 0xff00e5ff


def trunk_wires(path):
    """DEF text, units, die and the wire segments, in microns, of every net that touches a clock_trunk cell."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for entry in nets.split(";"):
        if not re.search(r"\( clock_trunk\S* \w+ \)", entry) or "+ ROUTED" not in entry:
            continue
        routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
        for piece in re.split(r"\bNEW\b", routing):
            piece = re.sub(r"RECT \( [^)]* \)", "", piece)
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
                if previous is not None:
                    segments.append((previous, point))
                previous = point
    return text, units, die, segments


def draw_segments(buffer, segments, offset_x, offset_y, die, resolution, width=2):
    """Draw each segment as a band of about 2 width + 1 pixels."""
    for (x1, y1), (x2, y2) in segments:
        steps = int(max(abs(x2 - x1), abs(y2 - y1)) / resolution) + 1
        for step in range(steps + 1):
            x = x1 + (x2 - x1) * step / steps + offset_x - die[0]
            y = y1 + (y2 - y1) * step / steps + offset_y - die[1]
            column = int(x / resolution)
            row = buffer.height() - 1 - int(y / resolution)
            for delta_row in range(-width, width + 1):
                for delta_column in range(-width, width + 1):
                    if 0 <= column + delta_column < buffer.width() and 0 <= row + delta_row < buffer.height():
                        buffer.set_pixel(column + delta_column, row + delta_row, TRUNK_COLOUR)


level_picture = os.environ["LAYOUT_LEVEL_PNG"]
level_def = os.environ["LAYOUT_DEF"]
partition_picture = os.environ.get("LAYOUT_PARTITION_PNG", "")
resolution = float(os.environ["LAYOUT_RESOLUTION"])
picture = os.environ["LAYOUT_PNG"]
print(f"layout_image: {level_picture} at {resolution} um a pixel", flush=True)

# Find the die and the clock trunk in the level's DEF
text, units, die, trunk = trunk_wires(level_def)
image = pya.PixelBuffer.read_png(level_picture)
print(f"layout_image: clock trunk of {len(trunk)} wire segments", flush=True)

# Paste the partition's picture over each partition of the top's, and draw its trunk there
# Both pictures cover their outline exactly at the same scale, so a point maps to pixel x / resolution.
if partition_picture:
    partition_die, partition_trunk = trunk_wires(os.environ["LAYOUT_PARTITION_DEF"])[2:]
    partitions = re.findall(r"^\s*- (\S+) vdp_partition \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    if len(partitions) != 4:
        raise SystemExit(f"layout_image: expected 4 partitions in {level_def}, found {len(partitions)}")
    partition = pya.PixelBuffer.read_png(partition_picture)
    for name, x, y, orientation in partitions:
        if orientation != "N":
            raise SystemExit(f"layout_image: {name} stands in {orientation}; only R0 is drawn")
        left = int((float(x) / units - die[0]) / resolution)
        first_row = image.height() - int((float(y) / units - die[1]) / resolution) - partition.height()
        for row in range(partition.height()):
            if not 0 <= first_row + row < image.height():
                continue
            for column in range(partition.width()):
                if 0 <= left + column < image.width():
                    image.set_pixel(left + column, first_row + row, partition.pixel(column, row))
        draw_segments(image, partition_trunk, float(x) / units - partition_die[0], float(y) / units - partition_die[1],
                      die, resolution)
        print(f"layout_image: {name} at pixel ({left}, {first_row})", flush=True)

# Draw the level's own trunk over its cells
draw_segments(image, trunk, 0.0, 0.0, die, resolution)

image.write_png(picture)
if not os.path.getsize(picture):
    raise SystemExit(f"layout_image: {picture} is empty")
print(f"layout_image: wrote {picture} ({image.width()} x {image.height()})", flush=True)
