import pya

# PIN SHAPES TO DRAWING
# Only the design's own cell is changed; the macros' and cells' layouts stay as the kit has them.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
if copied == 0:
    raise SystemExit("no pin shapes on datatype 16 in " + top.name)
# Without write times the same layout gives the same file, which the release's checksums need.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("pins: %d shapes copied to the drawing datatype in %s" % (copied, top.name))
