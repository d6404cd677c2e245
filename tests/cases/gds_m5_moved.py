import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
m5 = layout.find_layer(50, 0)
if m5 is None or top.shapes(m5).is_empty():
    raise SystemExit("%s has no M5 shape in its top cell" % gds)

# one M5 wire of the top cell, moved one M5 pitch towards the middle of the die so that the outline stays
shape = next(iter(top.shapes(m5).each()))
before = shape.dbbox()
step = 0.048 if before.center().x < top.dbbox().center().x else -0.048
shape.transform(pya.DTrans(step, 0.0))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(moved, options)
print("wrote %s with the M5 shape at %s moved %+.3f um in x to %s" % (moved, before, step, shape.dbbox()))
