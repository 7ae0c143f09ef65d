# A picture of a patch: the placed cells in grey, the patch's cells in yellow,
# and the wires of its nets by layer, in a window of the die.
# klayout -zz -r patch_picture.py -rd def_file=D -rd lefs="L ..." -rd nets=FILE
#   -rd cells="PATTERN ..." -rd window="x0 y0 x1 y1" -rd out=PNG
import fnmatch
import re

import pya

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

sizes = {}
for lef in lefs.split():
    for match in re.finditer(r"MACRO (\S+)(.*?)END \1", open(lef).read(), re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

x0, y0, x1, y1 = (float(value) for value in window.split())
patterns = cells.split()
patch_nets = set(line.strip() for line in open(nets) if line.strip())

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("patch")
layers = {name: layout.layer(index, 0) for index, name in
          enumerate(["cells", "patch", "M1", "M2", "M3", "M4", "M5", "M6", "M7"], 1)}

# cells
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    if x > x1 * units or y > y1 * units or x + width * units < x0 * units or y + height * units < y0 * units:
        continue
    box = pya.Box(x, y, x + int(width * units), y + int(height * units))
    plain = name.replace("\\", "")
    lit = any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)
    top.shapes(layers["patch" if lit else "cells"]).insert(box)

# the patch's wires, each segment as drawn, half a width past its ends
widths = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 32, "M6": 32, "M7": 40}
section = text[text.index("\nNETS"):text.index("END NETS")]
for block in re.split(r"\n(?=\s*- )", section):
    words = block.split()
    if len(words) < 2 or words[1] not in patch_nets:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        parts = path.split()
        layer = parts[0]
        if layer not in widths:
            continue
        half = widths[layer] // 2
        path = re.sub(r"RECT\s*\([^)]*\)", "", path)
        points = []
        x = y = 0
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", path):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            box = pya.Box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
            top.shapes(layers[layer]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colors = {"cells": 0x404040, "patch": 0xf0d000, "M1": 0x3060ff, "M2": 0x00c0ff, "M3": 0x30ff30,
          "M4": 0xff60ff, "M5": 0xff3030, "M6": 0xffa000, "M7": 0xffffff}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "cells" else 0
    properties.width = 1 if name == "cells" else 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 1600, int(1600 * (y1 - y0) / (x1 - x0)))
