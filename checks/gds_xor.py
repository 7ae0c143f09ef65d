# flat XOR of two layouts, layer by layer, in tiles; first and second are
# set by klayout -rd, and threads (4) and tile (um, 50) may be
import sys
import time

import pya

start = time.time()
threads = int(globals().get("threads", 4))
tile = float(globals().get("tile", 50))

layouts = []
for path in (first, second):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    print(f"read {path} in {time.time() - start:.0f} s")

errors = 0
if layouts[0].dbu != layouts[1].dbu:
    print(f"FAIL xor: database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
    sys.exit(1)
tops = [layout.top_cell() for layout in layouts]
if tops[0].name != tops[1].name:
    print(f"error: top cells differ, {tops[0].name} and {tops[1].name}")
    errors += 1
if tops[0].bbox() != tops[1].bbox():
    print(f"error: extents differ, {tops[0].dbbox()} and {tops[1].dbbox()}")
    errors += 1
if tops[0].bbox().empty():
    print(f"error: {first} holds no shapes")
    errors += 1

# every layer of either layout; a layer missing from one compares with nothing
layers = sorted({(info.layer, info.datatype) for layout in layouts
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})

processor = pya.TilingProcessor()
processor.dbu = layouts[0].dbu
processor.tile_size(tile, tile)
processor.threads = threads
differences = []
for number, (layer, datatype) in enumerate(layers):
    for name, layout, top in zip("ab", layouts, tops):
        processor.input(f"{name}{number}", top.begin_shapes_rec(layout.layer(layer, datatype)))
    differences.append(pya.Region())
    processor.output(f"x{number}", differences[-1])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("xor")

differing = 0
for (layer, datatype), region in zip(layers, differences):
    region.merge()
    area = region.area() * layouts[0].dbu ** 2
    print(f"layer {layer}/{datatype}: {region.count()} differing shapes, {area:.6f} um2")
    differing += region.count() > 0

seconds = time.time() - start
if errors or differing:
    print(f"FAIL xor: {differing} of {len(layers)} layers differ, {errors} other differences, {seconds:.0f} s")
    sys.exit(1)
print(f"xor: {len(layers)} layers alike, {seconds:.0f} s")
