import os
import pya

# pin shapes stream to datatype 251, which the deck does not read, so a copy carries them on the drawn metal
layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
copied = 0
for layer in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pins = layout.find_layer(layer, 251)
    if pins is None:
        continue
    metal = layout.layer(layer, 0)
    for shape in top.shapes(pins).each():
        top.shapes(metal).insert(shape.polygon)
        copied += 1
if copied == 0:
    raise SystemExit("no pin shapes in " + os.environ["GDS"])

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["METAL_GDS"], save_options)
print("wrote %s: %d pin shapes on the drawn metal" % (os.environ["METAL_GDS"], copied))
