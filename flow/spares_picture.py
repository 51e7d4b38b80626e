#!/usr/bin/env python3
# ==============================================================================
# spares_picture.py: layout picture with the spare groups marked
# ==============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

GDS, DEF, IMAGE = sys.argv[1:4]

# Metal layers of the picture and their colours; the groups' marker on a
# layer of its own.
SHOWN = {(68, 20): 0x4060c0, (69, 20): 0x40a040, (70, 20): 0xc0c040, (71, 20): 0xc08040, (235, 4): 0x808080}
MARKER = (250, 0)
MARKER_COLOUR = 0xff2020
MARKER_HALF = 22.0


def fail(text):
    print(f"spares_picture: FAIL {text}")
    sys.exit(1)


# Group centres, as the mean of their cells' places in the DEF
units = 1000.0
groups = {}
inside = False
for line in open(DEF):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"\s*-\s+(spare_\w+?_\d+)_\w+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            groups.setdefault(match.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
if not groups:
    fail(f"no spare groups in {DEF}")

view = lay.LayoutView()
view.load_layout(GDS, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(db.LayerInfo(*MARKER, "spares"))
for points in groups.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    top.shapes(marker).insert(db.DBox(x - MARKER_HALF, y - MARKER_HALF, x + MARKER_HALF, y + MARKER_HALF))

view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in SHOWN or key == MARKER
    if node.visible:
        colour = MARKER_COLOUR if key == MARKER else SHOWN[key]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if key == MARKER else 2
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(IMAGE, 1200, 903)
print(f"spares_picture: {len(groups)} spare groups marked in {IMAGE}")
