# the first M2 shape of the top cell moved 4 nm east; layout_file and out are set by klayout -rd
import pya

layout = pya.Layout()
layout.read(layout_file)
top = layout.top_cell()
metal2 = layout.find_layer(20, 0)
shape = next(iter(top.shapes(metal2).each()))
before = str(shape)
shape.transform(pya.DTrans(0.004, 0))
print(f"{top.name} M2 shape moved 4 nm east: {before} to {shape}")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
